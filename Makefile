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
include formal/formal.mk
include flow/checks/checks.mk
include flow/eco/eco.mk
include flow/grade_1ghz.mk
-include flow/grade_1ghz_revb.mk
-include flow/grade_1ghz_checks.mk
-include model/murphi/model.mk

.DEFAULT_GOAL := help
.PHONY: help ci function early signoff release reva-checks revb-checks depth-check

help:
	@echo "make ci                checks run on every landing"
	@echo "make function          bench, mutants and coverage of both levels"
	@echo "make port-gpl          partition through global placement and equivalence"
	@echo "make early             early sign-off of both levels"
	@echo "make signoff           both grades: signoff-900 and signoff-1ghz"
	@echo "make signoff-900       layouts of both levels and revisions, whole sign-off and checks"
	@echo "make signoff-1ghz      1 GHz grade of both levels and revisions, whole sign-off and checks"
	@echo "make release           make signoff under the release bars of each grade, then both hand-offs"
	@echo "make top-place         top level through placement"
	@echo "make port-revb-final   partition revision B as an ECO on revision A"
	@echo "make top-revb-final    top level revision B as an ECO on revision A"
	@echo "make handoff           hand-off files of both levels and revisions"
	@echo "make eco               metal patch on a released layout (ECO_LEVEL, ECO_START, ECO_PATCH)"
	@echo "make eco-trial-LEVEL   trial patch and its sign-off checks (layouts of v1.4)"
	@echo "make eco-reject-check  the ECO stage refuses bad patches (layouts of v1.4)"
	@echo "make scan-check        scan shift through every chain of both levels"
	@echo "make xprop-check       control outputs known after reset, both levels"
	@echo "make replay-check      seeded random runs on RTL and the routed top, equal digests"
	@echo "make hier-checks       flat timing, clock, Vt, utilization, channel and IR checks"
	@echo "make reva-checks       scan, reset, replay and hierarchy checks of revision A"
	@echo "make revb-checks       the same checks of revision B"
	@echo "make spare-check       spare clusters, reach and slack of both levels and revisions"
	@echo "make model             protocol models (outside CI)"
	@echo "make depth-check       bench runs at look-ahead depths 2 and 6"
	@echo "make formal-store      proof of the queue store's demand read wait"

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
# partition flow writes from its routed layout in a few minutes. An early
# run reads its own database in place of the configuration's files.
early: port-gpl port-views top-synth
	signoff run signoff/mbm_port.toml --early $(PORT_BUILD)/results/3_3_place_gp.def --out $(BUILD)/signoff/early_port
	signoff run signoff/mbm_top.toml --early $(TOP_BUILD)/mbm_top.synth.v -D port_build=build/mbm_port \
	  --out $(BUILD)/signoff/early_top

# ==================================================================
# Whole sign-off of both grades
# ==================================================================

# Every check runs whatever the verdict of the one before, and the target
# fails if any of them failed. Each run is a recipe line of its own and
# a failure leaves a mark, because make -n runs every line that starts a
# sub-make, and one shell line would start the whole sign-off.
grade_900_levels  := mbm_port mbm_port_revb mbm_top mbm_top_revb
grade_1ghz_levels := mbm_port_1ghz mbm_port_1ghz_revb mbm_top_1ghz mbm_top_1ghz_revb
grade_900_checks  := reva-checks revb-checks spare-check
grade_1ghz_checks := checks-1ghz spare-check-1ghz

# signoff_mark starts the list of a target's failures, and
# signoff_verdict fails the target if anything is on it.
signoff_failed  = $(BUILD)/$@.failed
signoff_mark    = mkdir -p $(BUILD)/signoff && rm -f $(signoff_failed)
signoff_verdict = test ! -e $(signoff_failed) || { echo "FAIL $@: $$(cat $(signoff_failed) | tr '\n' ' ')"; exit 1; }

# Release bars, one grade at a time. A grade with a pending row on any of
# its levels runs without them and is not signed off, so that the other
# grade is still judged by them and its hand-off is still gathered.
# $(call grade_pending,levels,checks) lists the pending rows that name a
# level or one of the grade's own checks.
grade_pending = $(shell $(PYTHON) flow/grade_pending.py --pending tb/pending \
                  --checks $(2) -- $(1))

SIGNOFF_RELEASE ?=
grade_args = $(if $(SIGNOFF_RELEASE),$(if $(call grade_pending,$(1),$(2)),,--release))

SIGNOFF_ARGS_900  ?= $(call grade_args,$(grade_900_levels),$(grade_900_checks))
SIGNOFF_ARGS_1GHZ ?= $(call grade_args,$(grade_1ghz_levels),$(grade_1ghz_checks))

# The configurations of a group are judged side by side, four threads
# each, and the partitions before the tops, whose levels check reads the
# partition runs. Each run's output is shown once it ends, and each run
# that fails is noted.
SIGNOFF_JOBS ?= 4

# The tops of the two grades take turns: four top sign-offs at once ran
# out of memory on a 48 GB machine, and the kernel stopped a routing check
# of one. signoff_tops holds a lock on the build folder around its group.
# $(call signoff_tops,arguments,configurations)
signoff_tops = mkdir -p $(BUILD)/signoff && flock $(BUILD)/signoff/tops.lock sh -c '$(subst ','"'"',$(call signoff_group,$(1),$(2)))'

# $(call signoff_group,arguments,configurations)
signoff_group = pids=; \
	for config in $(2); do \
	  signoff run signoff/$$config.toml -j $(SIGNOFF_JOBS) $(1) --out $(BUILD)/signoff/$$config \
	    > $(BUILD)/signoff/$$config.log 2>&1 & \
	  pids="$$pids $$config:$$!"; \
	done; \
	for entry in $$pids; do \
	  wait $${entry\#*:} || echo $${entry%%:*} >> $(signoff_failed); \
	  cat $(BUILD)/signoff/$${entry%%:*}.log; \
	done

# A project check that fails counts as open, not failed, where
# tb/pending holds a row with its target as the key. Such a row
# leaves its grade not signed off.
# $(call project_open,target)
project_open = { grep -q '^$(1) ' tb/pending 2>/dev/null && echo "OPEN $(1): listed in tb/pending"; } \
               || echo $(1) >> $(signoff_failed)

.PHONY: signoff-900 signoff-1ghz grade-status

# 900 MHz grade: both levels and revisions, each revision B level with
# its frozen check against revision A, and the project's checks.
signoff-900: port-final top-final port-revb-final top-revb-final
	@$(signoff_mark)
	@$(call signoff_group,$(SIGNOFF_ARGS_900),mbm_port mbm_port_revb)
	@$(call signoff_tops,$(SIGNOFF_ARGS_900),mbm_top mbm_top_revb)
	$(MAKE) --no-print-directory reva-checks || $(call project_open,reva-checks)
	$(MAKE) --no-print-directory revb-checks || $(call project_open,revb-checks)
	$(MAKE) --no-print-directory spare-check || $(call project_open,spare-check)
	@$(signoff_verdict)

# 1 GHz grade: both levels and revisions, each revision B level with its
# frozen check against the grade's revision A, and the project's checks.
signoff-1ghz: port-1ghz top-1ghz port-1ghz-revb top-1ghz-revb
	@$(signoff_mark)
	@$(call signoff_group,$(SIGNOFF_ARGS_1GHZ),mbm_port_1ghz mbm_port_1ghz_revb)
	@$(call signoff_tops,$(SIGNOFF_ARGS_1GHZ),mbm_top_1ghz mbm_top_1ghz_revb)
	$(MAKE) --no-print-directory checks-1ghz || $(call project_open,checks-1ghz)
	$(MAKE) --no-print-directory spare-check-1ghz || $(call project_open,spare-check-1ghz)
	@$(signoff_verdict)

# The two grades are built and judged side by side, each whatever the
# verdict of the other, and each grade's output is shown once it ends.
# Each grade's own steps stay in order, as in a run of one grade.
signoff:
	@$(signoff_mark)
	mkdir -p $(BUILD)/signoff; for grade in 900 1ghz; do \
	  $(MAKE) --no-print-directory signoff-$$grade > $(BUILD)/signoff/grade_$$grade.log 2>&1 \
	    || echo signoff-$$grade >> $(signoff_failed) & \
	done; wait; cat $(BUILD)/signoff/grade_900.log $(BUILD)/signoff/grade_1ghz.log
	@$(MAKE) --no-print-directory grade-status
	@$(signoff_verdict)

# Whether each grade ran under the release bars
grade_state = $(if $(call grade_pending,$(1),$(2)),not signed off (pending rows $(call grade_pending,$(1),$(2))),$(if $(SIGNOFF_RELEASE),release bars,no release bars))

grade-status:
	@echo "grade 900 MHz: $(call grade_state,$(grade_900_levels),$(grade_900_checks))"
	@echo "grade 1 GHz: $(call grade_state,$(grade_1ghz_levels),$(grade_1ghz_checks))"

# A release holds each grade to the sign-off command's release bars, under
# which no item may stand open, unless the grade has pending rows, and
# then gathers the hand-off files of both grades.
release:
	@$(signoff_mark)
	$(MAKE) --no-print-directory signoff SIGNOFF_RELEASE=1 || echo signoff >> $(signoff_failed)
	$(MAKE) --no-print-directory handoff || echo handoff >> $(signoff_failed)
	$(MAKE) --no-print-directory handoff-1ghz || echo handoff-1ghz >> $(signoff_failed)
	@$(MAKE) --no-print-directory grade-status SIGNOFF_RELEASE=1
	@$(signoff_verdict)

# ==================================================================
# Project checks of the 900 MHz grade
# ==================================================================

# The tests decide on file dates, so their netlists are written again
# from the layouts on every run.
reva-checks:
	@$(signoff_mark) && rm -rf $(BUILD)/tests_reva/netlist
	$(MAKE) --no-print-directory -f tests/tests.mk -k scan-check xprop-check replay-check \
	  PORT_BUILD=$(PORT_BUILD) TOP_BUILD=$(TOP_BUILD) TESTS_BUILD=$(BUILD)/tests_reva \
	  || echo tests >> $(signoff_failed)
	$(MAKE) --no-print-directory -f flow/checks/checks.mk -k hier-checks CHECKS_BUILD=$(BUILD)/checks \
	  CHECKS_PORT_SIGNOFF=$(BUILD)/signoff/mbm_port CHECKS_TOP_SIGNOFF=$(BUILD)/signoff/mbm_top \
	  CHECKS_PORT_LEF=$(PORT_BUILD)/views/mbm_port.lef HIER_SDC=$(TOP_SDC) \
	  || echo hier-checks >> $(signoff_failed)
	@$(signoff_verdict)

# Revision B has the scan chains and registers of revision A, and is
# checked by the same scripts on its own layouts and sign-off runs.
revb-checks:
	@$(signoff_mark) && rm -rf $(BUILD)/tests_revb/netlist
	$(MAKE) --no-print-directory port-revb-compare || echo port-revb-compare >> $(signoff_failed)
	$(MAKE) --no-print-directory -f tests/tests.mk -k scan-check xprop-check replay-check \
	  PORT_BUILD=$(PORT_REVB_BUILD) TOP_BUILD=$(TOP_REVB_BUILD) TESTS_BUILD=$(BUILD)/tests_revb \
	  || echo tests >> $(signoff_failed)
	$(MAKE) --no-print-directory -f flow/checks/checks.mk -k hier-checks CHECKS_BUILD=$(BUILD)/checks_revb \
	  CHECKS_PORT_SIGNOFF=$(BUILD)/signoff/mbm_port_revb CHECKS_TOP_SIGNOFF=$(BUILD)/signoff/mbm_top_revb \
	  CHECKS_PORT_LEF=$(PORT_REVB_BUILD)/views/mbm_port.lef HIER_SDC=$(TOP_REVB_SDC) \
	  || echo hier-checks >> $(signoff_failed)
	@$(signoff_verdict)

# ==================================================================
# Project tests
# ==================================================================

depth-check:
	tests/depth_check.sh

# ==================================================================
# Landing checks
# ==================================================================

ci: grt-gate-test formal-store function port-gpl early early-1ghz
