# ------------------------------------------------------------------
# Makefile : message buffer manager build, flow and checks
# ------------------------------------------------------------------

ROOT   := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD  := $(ROOT)/build

include tools/tools.mk
include flow/port.mk
include flow/port_revb.mk
include flow/top.mk
include flow/top_revb.mk
include flow/spares/spares.mk
include flow/handoff.mk
include tests/tests.mk
include flow/checks/checks.mk
include flow/eco/eco.mk
-include model/murphi/model.mk

.DEFAULT_GOAL := help
.PHONY: help ci function early signoff release revb-checks depth-check

help:
	@echo "make ci                checks run on every landing"
	@echo "make function          bench, mutants and coverage of both levels"
	@echo "make port-gpl          partition through global placement and equivalence"
	@echo "make early             early sign-off of both levels"
	@echo "make signoff           both levels and both revisions to GDS, whole sign-off"
	@echo "make release           make signoff under the release bars, then make handoff"
	@echo "make top-place         top level through placement"
	@echo "make port-revb-final   partition revision B as an ECO on revision A"
	@echo "make top-revb-final    top level revision B as an ECO on revision A"
	@echo "make handoff           hand-off files of both levels and revisions"
	@echo "make eco               metal patch on a released layout (ECO_LEVEL, ECO_START, ECO_PATCH)"
	@echo "make eco-trial-LEVEL   trial patch and its sign-off checks, LEVEL mbm_port, mbm_top or mbm_top_revb"
	@echo "make eco-reject-check  the ECO stage refuses bad patches and nets rerouted outside the patch"
	@echo "make scan-check        scan shift through every chain of both levels"
	@echo "make xprop-check       control outputs known after reset, both levels"
	@echo "make replay-check      seeded random runs on RTL and routed top, equal digests"
	@echo "make hier-checks       flat timing, clock, Vt, utilization, channel and IR checks"
	@echo "make revb-checks       the same scan, reset and hierarchy checks on revision B"
	@echo "make spare-check       spare clusters, reach and slack of both levels and revisions"
	@echo "make model             protocol models (outside CI)"
	@echo "make depth-check       two-stream workload at look-ahead depths 2 and 6"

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
SIGNOFF_ARGS ?=

signoff: port-final top-final port-revb-final top-revb-final
	@status=0; \
	signoff run signoff/mbm_port.toml $(SIGNOFF_ARGS) --out $(BUILD)/signoff/mbm_port || status=1; \
	signoff run signoff/mbm_top.toml $(SIGNOFF_ARGS) --out $(BUILD)/signoff/mbm_top || status=1; \
	signoff run signoff/mbm_port_revb.toml $(SIGNOFF_ARGS) --out $(BUILD)/signoff/mbm_port_revb || status=1; \
	signoff run signoff/mbm_top_revb.toml $(SIGNOFF_ARGS) --out $(BUILD)/signoff/mbm_top_revb || status=1; \
	$(MAKE) --no-print-directory -k scan-check xprop-check replay-check hier-checks || status=1; \
	$(MAKE) --no-print-directory revb-checks || status=1; \
	$(MAKE) --no-print-directory spare-check || status=1; \
	exit $$status

# A release holds every level to the sign-off command's release bars,
# under which no item may stand open, and then gathers the hand-off files.
release:
	$(MAKE) --no-print-directory signoff SIGNOFF_ARGS=--release
	$(MAKE) --no-print-directory handoff

# Revision B has the scan chains and registers of revision A, and is
# checked by the same scripts on its own layouts and sign-off runs.
revb-checks:
	@status=0; \
	$(MAKE) --no-print-directory port-revb-compare || status=1; \
	$(MAKE) --no-print-directory -f tests/tests.mk -k scan-check xprop-check replay-check \
	  PORT_BUILD=$(PORT_REVB_BUILD) TOP_BUILD=$(TOP_REVB_BUILD) TESTS_BUILD=$(BUILD)/tests_revb || status=1; \
	$(MAKE) --no-print-directory -f flow/checks/checks.mk -k hier-checks CHECKS_BUILD=$(BUILD)/checks_revb \
	  CHECKS_PORT_SIGNOFF=$(BUILD)/signoff/mbm_port_revb CHECKS_TOP_SIGNOFF=$(BUILD)/signoff/mbm_top_revb \
	  CHECKS_PORT_LEF=$(PORT_REVB_BUILD)/views/mbm_port.lef HIER_SDC=$(TOP_REVB_SDC) || status=1; \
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
