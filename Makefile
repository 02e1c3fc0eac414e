# ============================================================================
# Makefile  Build, test and sign-off entry points
# ============================================================================

SHELL   := /bin/bash
LEVELS  := dtlb_bank dtlb_reqresp dtlb_top
SIGNOFF ?= signoff
BUILD   := build

.PHONY: all ci bench model signoff clean-ci

all: signoff

# ----------------------------------------------------------------------------
# Testbench and function checks
# ----------------------------------------------------------------------------
bench:
	$(SIGNOFF) run signoff/dtlb_top.toml --only lock,design,bench --out $(BUILD)/signoff/bench

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
ci:
	bash scripts/ci.sh

# ----------------------------------------------------------------------------
# Sign-off of every level, rebuilt from the checkout (hours, outside CI)
# ----------------------------------------------------------------------------
signoff:
	bash scripts/signoff.sh

# ----------------------------------------------------------------------------
# Early sign-off of constraints and taps, before routing
# ----------------------------------------------------------------------------
# The partitions are judged on their placed databases (globally placed in
# CI), the top on its synthesized netlist.
FLOW_RESULTS = $(BUILD)/flow/$(1)/results/asap7/$(1)/base
FLOW_PLACED  = $(firstword $(wildcard $(call FLOW_RESULTS,$(1))/3_place.odb $(call FLOW_RESULTS,$(1))/3_3_place_gp.odb))

early-bank:
	$(SIGNOFF) run signoff/dtlb_bank.toml --out $(BUILD)/signoff/early_bank --early $(call FLOW_PLACED,dtlb_bank)

early-reqresp:
	$(SIGNOFF) run signoff/dtlb_reqresp.toml --out $(BUILD)/signoff/early_reqresp --early $(call FLOW_PLACED,dtlb_reqresp)

early-top: top-synth
	$(SIGNOFF) run signoff/dtlb_top.toml --out $(BUILD)/signoff/early_top --early $(call FLOW_RESULTS,dtlb_top)/1_2_yosys.v

.PHONY: early-bank early-reqresp early-top

# ----------------------------------------------------------------------------
# SLVT and hold-buffer shares, start utilization
# ----------------------------------------------------------------------------
# Each level is read at its latest stage, final if there is one, else
# placed. The final results of the top and of reqresp are those of their
# timing ECOs.
FINAL_VARIANT_dtlb_top     = eco
FINAL_VARIANT_dtlb_reqresp = eco
FINAL_RESULTS = $(BUILD)/flow/$(1)/results/asap7/$(1)/$(or $(FINAL_VARIANT_$(1)),base)
FLOW_LATEST   = $(firstword $(wildcard $(call FINAL_RESULTS,$(1))/6_final.odb) $(call FLOW_PLACED,$(1)))

# The start utilization is judged on the placed database as well.
check-cells-%:
	CHECK_ODB=$(call FLOW_LATEST,dtlb_$*) openroad -no_init -exit scripts/check_cells.tcl
	CHECK_START=1 CHECK_ODB=$(call FLOW_PLACED,dtlb_$*) openroad -no_init -exit scripts/check_cells.tcl

# The check must reject the bank with every cell swapped to SLVT
check-cells-case:
	CHECK_ODB=$(call FLOW_PLACED,dtlb_bank) CASE_ODB=$(BUILD)/all_slvt.odb \
	    openroad -no_init -exit tests/cases/all_slvt.tcl
	if CHECK_ODB=$(BUILD)/all_slvt.odb openroad -no_init -exit scripts/check_cells.tcl > $(BUILD)/all_slvt.log; then \
	    echo "check_cells passed an all-SLVT bank"; exit 1; fi
	grep '^FAIL slvt_share' $(BUILD)/all_slvt.log

.PHONY: check-cells-case

# ----------------------------------------------------------------------------
# reqresp's views after its timing ECO
# ----------------------------------------------------------------------------
# make reqresp-views writes them from the routed database, or from the
# placed one in CI. The build writes them from the ECO's final database.
reqresp-eco-views:
	$(MAKE) --no-print-directory reqresp-views REQRESP_VIEW_ODB=$(REQRESP_ECO)/6_final.odb

.PHONY: reqresp-eco-views

-include model/Makefile.model
-include flow/Makefile.flow
-include flow/Makefile.top
include scripts/Makefile.flat
include scripts/Makefile.checks
include flow/Makefile.handoff
