# ============================================================================
# config.mk  ORFS settings of the top level
# ============================================================================

TOP_FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
REPO_DIR     := $(abspath $(TOP_FLOW_DIR)/../..)

export DESIGN_NAME     = dtlb_top
export DESIGN_NICKNAME = dtlb_top
export PLATFORM        = asap7

# ----------------------------------------------------------------------------
# Partition views
# ----------------------------------------------------------------------------
# LEF and one Liberty file per corner, written by generate_abstract in the
# build of each partition, one corner per session.
BANK_VIEWS    ?= $(REPO_DIR)/build/flow/dtlb_bank/results/asap7/dtlb_bank/base
REQRESP_VIEWS ?= $(REPO_DIR)/build/flow/dtlb_reqresp/results/asap7/dtlb_reqresp/base

# The top reads the partition abstracts without their M5 obstruction (route
# views, made by make top-views) and blocks M5 over them itself
# (partition_obstructions.tcl). The global router halves the capacity of M6
# over any M5 obstruction of a macro, to leave room for the fat vias where
# M6 meets M5, but does not halve it above the top's own obstructions. Over
# the partitions no via lands, and the halving cut the top's M6 supply from
# 1.11 to 0.67 million tracks. The detailed router, which does not halve
# M6, then works on the abstracts as delivered.
ROUTE_VIEWS    = $(REPO_DIR)/build/flow/dtlb_top/route_views
PARTITION_LEFS = $(ROUTE_VIEWS)/dtlb_bank.lef $(ROUTE_VIEWS)/dtlb_reqresp.lef
# From detailed routing on, the masters carry the abstracts as the
# partitions deliver them, M5 obstruction included (pre_detail_route.tcl),
# so that the routed and final databases hold the delivered abstracts.
export PARTITION_DELIVERED_LEFS = $(BANK_VIEWS)/dtlb_bank.lef $(REQRESP_VIEWS)/dtlb_reqresp.lef
PARTITION_SLOW_LIBS = $(BANK_VIEWS)/dtlb_bank_slow.lib $(REQRESP_VIEWS)/dtlb_reqresp_slow.lib
PARTITION_FAST_LIBS = $(BANK_VIEWS)/dtlb_bank_fast.lib $(REQRESP_VIEWS)/dtlb_reqresp_fast.lib

export ADDITIONAL_LEFS = $(PARTITION_LEFS)
export ADDITIONAL_LIBS = $(PARTITION_SLOW_LIBS)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
TOP_RTL ?= $(addprefix $(REPO_DIR)/rtl/, \
             dtlb_sync.sv \
             dtlb_clock_gate.sv \
             dtlb_ahb_slave.sv \
             dtlb_cdc_bridge.sv \
             dtlb_maintenance.sv \
             dtlb_l2_interface.sv \
             dtlb_top.sv)

export VERILOG_FILES      = $(TOP_RTL)
export SDC_FILE           = $(REPO_DIR)/constraints/dtlb_top.sdc
export TOP_SDC            = $(SDC_FILE)
export FLOW_SCRIPTS       = $(REPO_DIR)/flow/scripts
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export ASAP7_USE_VT       = LVT SLVT
export ADDER_MAP_FILE     =
export SYNTH_ARGS         = -noabc
export CORNER             = WC

# Scan enable left free in the flow, so that shift paths are repaired too
export SCAN_EN_FREE       = 1

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PARTITION_SLOW_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PARTITION_FAST_LIBS)

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The outline is derived from the partition masters before the floorplan is
# initialized (pre_floorplan.tcl sets DIE_AREA and CORE_AREA).
export PRE_FLOORPLAN_TCL  = $(TOP_FLOW_DIR)/pre_floorplan.tcl
export POST_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/post_floorplan.tcl
export IO_CONSTRAINTS     = $(TOP_FLOW_DIR)/pins.tcl
export PDN_TCL            = $(TOP_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL       = $(TOP_FLOW_DIR)/bumps.tcl

export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export IO_PLACER_H       = M4 M6
export IO_PLACER_V       = M5

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export PLACE_DENSITY           = 0.55
export HOLD_SLACK_MARGIN       = 10
export SCAN_CHAINS             = core_clk 1 fabric_clk 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export SCAN_GROUP_BY_GATE      = 1
# Port buffers are BUFx2. With the HB delay cells free, buffer_ports took
# HB3xp67 for 943 of the 959 port buffers, about 60 ps on every req_,
# refill_ and resp_ port.
export BUFFER_PORTS_ARGS       = -buffer_cell BUFx2_ASAP7_75t_L
export POST_RESIZE_TCL         = $(TOP_FLOW_DIR)/post_resize.tcl
# The maint_ nets run from the top's strips to three or four banks, up to
# 173 um, and came out of routing up to 10% over the slew limit at SS on
# the drivers that placement had sized against its estimate (run C1, 16
# pins, worst 0.352 ns). Placement and the ECO repair against 80% of it.
export SLEW_MARGIN             = 20

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# pre_cts.tcl builds the core_clk H-tree and hands the tree builder only the
# local net of the top's registers, fabric_clk and the gated nets below
# them. post_cts.tcl pads the local tree to the partitions' pin arrival plus
# their own tree latency, less what routing adds to the local tree, then
# repairs timing.
export HTREE_BUFFER           = BUFx12f_ASAP7_75t_L
export HTREE_PAD_BUFFER       = BUFx4_ASAP7_75t_L
export HTREE_BALANCE_BUFFER   = BUFx2_ASAP7_75t_L
export TOP_PARTITION_LATENCY ?= 250
export TOP_LOCAL_ROUTE_ALLOWANCE ?= 25
export PRE_CTS_TCL            = $(TOP_FLOW_DIR)/pre_cts.tcl
export POST_CTS_TCL           = $(TOP_FLOW_DIR)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export MIN_CLK_ROUTING_LAYER  = M6
export SKIP_REPORT_METRICS    = 1

# Views of placed partitions carry every register's clock load on their
# core_clk pin and no tree, which slows the taps by hundreds of ps. With
# such views, 0 here routes the top without repairing the paths that this
# makes up.
export TOP_REPAIR_TIMING     ?= 1

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
export FASTROUTE_TCL          = $(TOP_FLOW_DIR)/fastroute.tcl
export PRE_GLOBAL_ROUTE_TCL   = $(TOP_FLOW_DIR)/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL  = $(TOP_FLOW_DIR)/post_global_route.tcl
export PRE_DETAIL_ROUTE_TCL   = $(TOP_FLOW_DIR)/pre_detail_route.tcl
export GLOBAL_ROUTE_ARGS      = -congestion_iterations 20 -congestion_report_iter_step 5 -verbose

# Timing is repaired after the tree only, because pre_global_route.tcl
# relies on the global route stage changing no net.
export SKIP_INCREMENTAL_REPAIR = 1

# Detailed routing stops after 30 passes. Violations left at the inner
# corner then stand in the final database and its report instead of
# holding the run for hours.
export DETAILED_ROUTE_END_ITERATION = 30

# The kit has no antenna rules and no diode cell. The stock repair then
# only drops the congested global routes (EST-0005).
export SKIP_ANTENNA_REPAIR          = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# ----------------------------------------------------------------------------
# Finishing
# ----------------------------------------------------------------------------
export PRE_FINAL_REPORT_TCL   = $(TOP_FLOW_DIR)/pre_final_report.tcl
export POST_FINAL_REPORT_TCL  = $(TOP_FLOW_DIR)/post_final_report.tcl

# The partition GDS come from their final databases, reqresp's after its
# timing ECO. The SRAM inside them has no layout in the platform and stays
# an empty cell.
REQRESP_FINAL ?= $(REPO_DIR)/build/flow/dtlb_reqresp/results/asap7/dtlb_reqresp/eco
PARTITION_GDS ?= $(BANK_VIEWS)/6_final.gds $(REQRESP_FINAL)/6_final.gds
export ADDITIONAL_GDS  = $(PARTITION_GDS)
export GDS_ALLOW_EMPTY = fakeram_32x46|DFFHQN[VH][24].*
