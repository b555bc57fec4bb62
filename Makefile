# ------------------------------------------------------------------
# Makefile : message buffer manager build, flow and checks
# ------------------------------------------------------------------

ROOT   := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD  := $(ROOT)/build

include tools/tools.mk
include flow/port.mk
include flow/top.mk
include tests/tests.mk
include flow/checks/checks.mk
-include model/murphi/model.mk

.DEFAULT_GOAL := help
.PHONY: help ci function early signoff depth-check

help:
	@echo "make ci            checks run on every landing"
	@echo "make function      bench, mutants and coverage of both levels"
	@echo "make port-gpl      partition through global placement and equivalence"
	@echo "make early         early sign-off of both levels"
	@echo "make signoff       both levels to GDS and their whole sign-off"
	@echo "make top-place     top level through placement"
	@echo "make scan-check    scan shift through every chain of both levels"
	@echo "make xprop-check   control outputs known after reset, both levels"
	@echo "make hier-checks   flat timing, clock, Vt, utilization, channel and IR checks"
	@echo "make model         protocol models (outside CI)"
	@echo "make depth-check   two-stream workload at look-ahead depths 2 and 6"

# ==================================================================
# Function
# ==================================================================

SIGNOFF_FUNCTION := lock,design,bench,mutants,coverage

function:
	signoff run signoff/mbm_top.toml --only $(SIGNOFF_FUNCTION) --out $(BUILD)/signoff/ci_top
	signoff run signoff/mbm_port.toml --only $(SIGNOFF_FUNCTION) --out $(BUILD)/signoff/ci_port

# ==================================================================
# Early sign-off
# ==================================================================

# The top's early run times the partitions by their views, which the
# partition flow writes from its routed layout in a few minutes.
early: port-gpl port-views top-synth
	signoff run signoff/mbm_port.toml --early $(PORT_BUILD)/results/3_3_place_gp.def --out $(BUILD)/signoff/early_port
	signoff run signoff/mbm_top.toml --early $(TOP_BUILD)/mbm_top.synth.v --out $(BUILD)/signoff/early_top

# ==================================================================
# Whole sign-off of both levels
# ==================================================================

# Every check runs whatever the verdict of the one before, and the target
# fails if any of them failed.
signoff: port-final top-final
	@status=0; \
	signoff run signoff/mbm_port.toml --out $(BUILD)/signoff/mbm_port || status=1; \
	signoff run signoff/mbm_top.toml --out $(BUILD)/signoff/mbm_top || status=1; \
	$(MAKE) --no-print-directory -k scan-check xprop-check hier-checks || status=1; \
	exit $$status

# ==================================================================
# Project tests
# ==================================================================

depth-check:
	tests/depth_check.sh

# ==================================================================
# Landing checks
# ==================================================================

ci: function port-gpl early
