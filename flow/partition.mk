# ============================================================================
# partition.mk  ORFS settings shared by the hardened partitions
# ============================================================================

export PLATFORM                = asap7
export FLOW_SCRIPTS            = $(PROJECT_ROOT)/flow/scripts

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 0
export CORNER                  = WC
export ASAP7_USE_VT            = LVT SLVT
export ADDER_MAP_FILE          =
export SYNTH_ARGS              = -noabc

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------
# Standard cells first, so that the session units are ps and fF
export CORNERS                 = slow fast
export SLOW_LIB_FILES          = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES          = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The SDC leaves scan_en free when this is set, so that the flow also
# repairs the shift paths. Sign-off holds it by mode.
export SCAN_EN_FREE            = 1

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
export CORE_MARGIN             = 1.0
export PRE_FLOORPLAN_TCL       = $(FLOW_SCRIPTS)/scan_replace.tcl
export MACRO_PLACEMENT_TCL     = $(FLOW_SCRIPTS)/sram_place.tcl
export PDN_TCL                 = $(FLOW_SCRIPTS)/pdn.tcl
export POST_PDN_TCL            = $(DESIGN_DIR)/pins.tcl
export MIN_ROUTING_LAYER       = M2
export MAX_ROUTING_LAYER       = M5
export MACRO_ROWS_HALO_X       = 2
export MACRO_ROWS_HALO_Y       = 2

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export SCAN_CHAINS             = core_clk 2
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export POST_RESIZE_TCL         = $(FLOW_SCRIPTS)/place_repair.tcl
export PLACE_DENSITY_LB_ADDON  = 0.20

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# Timing is repaired in POST_CTS_TCL once the port delays follow the tree.
# SDC_FILE is unset by then, so the path is passed as PARTITION_SDC.
export PARTITION_SDC           = $(SDC_FILE)
export PRE_CTS_TCL             = $(FLOW_SCRIPTS)/pre_cts.tcl
export POST_CTS_TCL            = $(FLOW_SCRIPTS)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING  = 1
export HOLD_SLACK_MARGIN       = 10
# Trees are built without the tree builder's spacing rule, as at the top.
# The builder puts the rule on the root net of every subtree, and the bank's
# detailed route of run R5 stayed at 11 violations from its fifth pass, nine
# of them in the tag array on two such nets and on a signal net between them.
export CTS_ARGS                = -sink_clustering_enable -repair_clock_nets -apply_ndr none

# Slew and capacitance are repaired 10% below their limits, because the
# bank's routed database left two pins 1% over the FF slew limit. Each level
# sets its own SETUP_SLACK_MARGIN (ps), because setup fell from the global
# route to the routed database by 12 ps on the bank in run R2 and by 40 ps on
# reqresp in run R4.
export SLEW_MARGIN             = 10
export CAP_MARGIN              = 10

# ----------------------------------------------------------------------------
# Routing and finishing
# ----------------------------------------------------------------------------
export PRE_GLOBAL_ROUTE_TCL    = $(FLOW_SCRIPTS)/pre_global_route.tcl
export GRT_LAYER_ADJUSTMENTS  ?= M2 0.25 M3 0.25 M4 0.25 M5 0.25
export POST_GLOBAL_ROUTE_TCL   = $(FLOW_SCRIPTS)/post_global_route.tcl
export POST_FINAL_REPORT_TCL   = $(FLOW_SCRIPTS)/post_final_report.tcl
