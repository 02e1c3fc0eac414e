# ============================================================================
# config.mk  ORFS settings for the request/response partition
# ============================================================================

PROJECT_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export DESIGN_NAME             = dtlb_reqresp
export DESIGN_NICKNAME         = dtlb_reqresp

include $(PROJECT_ROOT)/flow/partition.mk

export VERILOG_FILES           = $(addprefix $(PROJECT_ROOT)/rtl/, \
                                   dtlb_clock_gate.sv \
                                   dtlb_replay_buffer.sv dtlb_bank_arbiter.sv \
                                   dtlb_response_crossbar.sv dtlb_miss_queue.sv \
                                   dtlb_reqresp.sv)
export SDC_FILE                = $(PROJECT_ROOT)/constraints/dtlb_reqresp.sdc

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Drawn about 90 um square, because the crossbars between the request side,
# the bank slots and the response side run mostly east-west. In a 117 x 69 um
# outline the horizontal layers M2 and M4 were 97% and 91% used at placement
# and overflowed, with M5 at 35%. Square, they are 69% and 50%.
export CORE_UTILIZATION        = 50
export CORE_ASPECT_RATIO       = 1.0

# ----------------------------------------------------------------------------
# Wire estimates
# ----------------------------------------------------------------------------
export LAYER_PARASITICS_FILE   = $(DESIGN_DIR)/layer_rc.tcl

# ----------------------------------------------------------------------------
# Repair margin
# ----------------------------------------------------------------------------
# Setup is repaired 40 ps beyond zero at global routing, because routed
# setup fell 40 ps below the global route in run R4. After the tree the
# margin is 0, because 40 ps there took over 50 minutes for a third of the
# 1,094 endpoints. Global routing repairs the worst 30% of endpoints.
export SETUP_SLACK_MARGIN      = 40
export CTS_SETUP_MARGIN        = 0
export TNS_END_PERCENT         = 30
# The global-route repair stops after 250 moves. In run R5 it stayed at
# -11.3 ps on lookup_vpn[117] from its 150th move on, while each further ten
# took up to 20 minutes and gained under 1% of the TNS.
export GRT_REPAIR_MAX_ITERATIONS = 250
# The resizer ends only the current endpoint at that bound, then gives each
# further endpoint of its TNS share one more move. In run C10 the first 250
# moves, all on the worst endpoint, took the global route from -51.9 ps to
# -4.8 ps and its TNS from -14,895 ps to -270 ps; the next 263 moves, one
# an endpoint, gained no worst slack and took the TNS to -38 ps in about
# two hours, and 229 endpoints were still to come. The
# global-route repair therefore works on the worst endpoint alone, which
# makes the 250 moves its whole length.
export GRT_REPAIR_TNS_END_PERCENT = 0

# ----------------------------------------------------------------------------
# Hold repair after the tree
# ----------------------------------------------------------------------------
# Each request pin drives only its port's two request entries, so its
# input buffer is fast, and the -30 ps minimum needed 73 ps of padding at
# worst, 3,308 BUFx2 in all. They filled the strip between the request pins and the
# logic, and global routing overflowed there (791, run C8). Hold repair
# after the tree may therefore use the HB delay cells, which give about
# four times the delay of a BUFx2 in 1.4 times its area.
export HOLD_DELAY_CELLS        = */HB*xp67_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Slew margin
# ----------------------------------------------------------------------------
# reqresp repairs slew 20% below the limit, where the other levels use 10%.
# Routed at 10%, four scan-enable pins reached 326 ps in sign-off against the
# 320 ps limit, about 13% above the global route's estimate (run C16). At
# 20% the routed database passes sign-off's slew check (run C17b).
export SLEW_MARGIN             = 20
