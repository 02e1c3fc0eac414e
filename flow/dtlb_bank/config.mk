# ============================================================================
# config.mk  ORFS settings for the bank partition
# ============================================================================

PROJECT_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export DESIGN_NAME             = dtlb_bank
export DESIGN_NICKNAME         = dtlb_bank

include $(PROJECT_ROOT)/flow/partition.mk

export VERILOG_FILES           = $(addprefix $(PROJECT_ROOT)/rtl/, \
                                   dtlb_sram.sv dtlb_clock_gate.sv dtlb_tag_cam.sv \
                                   dtlb_priority_select.sv dtlb_plru.sv \
                                   dtlb_bank_datapath.sv dtlb_bank.sv)
export SDC_FILE                = $(PROJECT_ROOT)/constraints/dtlb_bank.sdc

export ADDITIONAL_LEFS         = $(PLATFORM_DIR)/lef/fakeram_32x46.lef
export ADDITIONAL_LIBS         = $(PLATFORM_DIR)/lib/NLDM/fakeram_32x46.lib

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Drawn about 49 um wide and 100 um tall
export CORE_UTILIZATION        = 54
export CORE_ASPECT_RATIO       = 2.04

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
# The platform ships no layout of the SRAM. Its cell stays empty in the GDS,
# and sign-off reads it as a black box.
export GDS_ALLOW_EMPTY         = fakeram_32x46

# ----------------------------------------------------------------------------
# Repair margin
# ----------------------------------------------------------------------------
# Setup is repaired 20 ps beyond zero after the tree and at global
# routing, because routed setup fell 12 ps below the global route in run R2.
export SETUP_SLACK_MARGIN      = 20
