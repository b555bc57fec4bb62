# ------------------------------------------------------------------
# grade_1ghz_checks.mk : project checks, spares and hand-off, 1 GHz
# ------------------------------------------------------------------

# Read after grade_1ghz.mk and the level makefiles. Every check runs in a
# sub-make with the grade's folders, constraints and limits on the command
# line, so the 900 MHz checks keep their defaults.

# Revision B layouts and constraints
GRADE_PORT_REVB_BUILD ?= $(GRADE_ROOT)/build/mbm_port_1ghz_revb
GRADE_TOP_REVB_BUILD  ?= $(GRADE_ROOT)/build/mbm_top_1ghz_revb
GRADE_PORT_REVB_SDC   ?= $(GRADE_ROOT)/flow/constraints/mbm_port_1ghz_revb.sdc
GRADE_TOP_REVB_SDC    ?= $(GRADE_ROOT)/flow/constraints/mbm_top_1ghz_revb.sdc

# ==================================================================
# Sign-off runs and limits
# ==================================================================

# The whole runs of signoff-1ghz. Any of them can be pointed at a run of
# some groups alone, which holds the files that the checks read.
CHECKS_1GHZ_PORT_SIGNOFF      ?= $(BUILD)/signoff/mbm_port_1ghz
CHECKS_1GHZ_TOP_SIGNOFF       ?= $(BUILD)/signoff/mbm_top_1ghz
CHECKS_1GHZ_PORT_REVB_SIGNOFF ?= $(BUILD)/signoff/mbm_port_1ghz_revb
CHECKS_1GHZ_TOP_REVB_SIGNOFF  ?= $(BUILD)/signoff/mbm_top_1ghz_revb

grade_limits := CHECKS_PORT_LIMITS=$(GRADE_ROOT)/signoff/mbm_port_1ghz.limits.toml \
                CHECKS_TOP_LIMITS=$(GRADE_ROOT)/signoff/mbm_top_1ghz.limits.toml

# The replay bench runs at the grade's period
grade_design := $(GRADE_ROOT)/designs/mbm_top_1ghz.json

.PHONY: checks-1ghz checks-1ghz-reva checks-1ghz-revb spare-check-1ghz spare-outputs-1ghz \
        handoff-1ghz handoff-1ghz-reva handoff-1ghz-revb eco-trial-mbm_top_1ghz eco-slack-mbm_top_1ghz

# ==================================================================
# Scan, reset, replay and hierarchy checks
# ==================================================================

# The tests decide on file dates, so their netlists are written again
# from the layouts on every run.
# $(call grade_checks,partition layout,top layout,partition run,top run,top constraints,suffix)
define grade_checks
	@$(signoff_mark) && rm -rf $(BUILD)/tests_1ghz$(6)/netlist
	$(MAKE) --no-print-directory -f $(GRADE_ROOT)/tests/tests.mk -k scan-check xprop-check replay-check \
	  PORT_BUILD=$(1) TOP_BUILD=$(2) TESTS_BUILD=$(BUILD)/tests_1ghz$(6) REPLAY_DESIGN=$(grade_design) \
	  || echo tests >> $(signoff_failed)
	$(MAKE) --no-print-directory -f $(GRADE_ROOT)/flow/checks/checks.mk -k hier-checks \
	  CHECKS_BUILD=$(BUILD)/checks_1ghz$(6) CHECKS_PORT_SIGNOFF=$(3) CHECKS_TOP_SIGNOFF=$(4) \
	  CHECKS_PORT_LEF=$(1)/views/mbm_port.lef HIER_SDC=$(5) $(grade_limits) \
	  || echo hier-checks >> $(signoff_failed)
	@$(signoff_verdict)
endef

checks-1ghz-reva:
	$(call grade_checks,$(GRADE_PORT_BUILD),$(GRADE_TOP_BUILD),$(CHECKS_1GHZ_PORT_SIGNOFF),$(CHECKS_1GHZ_TOP_SIGNOFF),$(GRADE_TOP_SDC),)

checks-1ghz-revb:
	$(call grade_checks,$(GRADE_PORT_REVB_BUILD),$(GRADE_TOP_REVB_BUILD),$(CHECKS_1GHZ_PORT_REVB_SIGNOFF),$(CHECKS_1GHZ_TOP_REVB_SIGNOFF),$(GRADE_TOP_REVB_SDC),_revb)

# Both revisions are checked whatever the verdict of the first.
checks-1ghz:
	@$(signoff_mark)
	$(MAKE) --no-print-directory checks-1ghz-reva || echo checks-1ghz-reva >> $(signoff_failed)
	$(MAKE) --no-print-directory checks-1ghz-revb || echo checks-1ghz-revb >> $(signoff_failed)
	@$(signoff_verdict)

# ==================================================================
# Spare report
# ==================================================================

# The grade's layouts carry no metal patch, so the report runs with no
# change and fails on any spare in use.
SPARES_1GHZ_BUILD ?= $(BUILD)/spares_1ghz

grade_spares = $(MAKE) --no-print-directory SPARES_BUILD=$(SPARES_1GHZ_BUILD) SPARES_CHANGE= \
  SPARES_PORT_DEF=$(GRADE_PORT_BUILD)/results/6_final.def \
  SPARES_PORT_REVB_DEF=$(GRADE_PORT_REVB_BUILD)/results/6_final.def \
  SPARES_TOP_DEF=$(GRADE_TOP_BUILD)/results/6_final.def \
  SPARES_TOP_REVB_DEF=$(GRADE_TOP_REVB_BUILD)/results/6_final.def \
  SPARES_PORT_SPEF=$(CHECKS_1GHZ_PORT_SIGNOFF)/parasitics/SS.spef \
  SPARES_PORT_REVB_SPEF=$(CHECKS_1GHZ_PORT_REVB_SIGNOFF)/parasitics/SS.spef \
  SPARES_TOP_SPEF=$(CHECKS_1GHZ_TOP_SIGNOFF)/parasitics/SS.spef \
  SPARES_TOP_REVB_SPEF=$(CHECKS_1GHZ_TOP_REVB_SIGNOFF)/parasitics/SS.spef \
  SPARES_PORT_REFERENCE=$(CHECKS_1GHZ_PORT_SIGNOFF)/timing/func/SS/effective.sdc \
  SPARES_PORT_REVB_REFERENCE=$(CHECKS_1GHZ_PORT_REVB_SIGNOFF)/timing/func/SS/effective.sdc \
  SPARES_TOP_REFERENCE=$(CHECKS_1GHZ_TOP_SIGNOFF)/timing/func/SS/effective.sdc \
  SPARES_TOP_REVB_REFERENCE=$(CHECKS_1GHZ_TOP_REVB_SIGNOFF)/timing/func/SS/effective.sdc \
  SPARES_TOP_VIEWS=$(GRADE_PORT_BUILD)/views SPARES_TOP_REVB_VIEWS=$(GRADE_PORT_REVB_BUILD)/views \
  SPARES_TOP_NETLIST=$(GRADE_TOP_BUILD)/mbm_top.synth.v \
  PORT_SDC=$(GRADE_PORT_SDC) PORT_REVB_SDC=$(GRADE_PORT_REVB_SDC) \
  TOP_SDC=$(GRADE_TOP_SDC) TOP_REVB_SDC=$(GRADE_TOP_REVB_SDC)

# In the grade spare_out[0] carries the credit-drop pulse of the RTL and
# spare_out[3:1] stay on tie-low cells, whose outputs a later patch can
# leave open. The sign-off's equivalence proves the pulse's function, so
# this reads only the drivers in each partition's routed netlist.
SPARE_OUTPUT_NETLISTS ?= $(GRADE_PORT_BUILD)/results/6_final.v $(GRADE_PORT_REVB_BUILD)/results/6_final.v

spare_ties := .L(spare_out[1]) .L(spare_out[2]) .L(spare_out[3])

spare-outputs-1ghz:
	@status=0; \
	for netlist in $(SPARE_OUTPUT_NETLISTS); do \
	  if ! test -s $$netlist; then echo "FAIL spare-outputs-1ghz: $$netlist is missing"; status=1; continue; fi; \
	  ties=$$(grep -Eo '\.[HL]\(spare_out\[[0-3]\]\)' $$netlist | sort | tr '\n' ' ' | sed 's/ $$//'); \
	  drivers=$$(grep -Ec '\.(Y|QN)\(spare_out\[0\]\)' $$netlist); \
	  pulse=$$(grep -Ec 'u_ingress\.status_credit_drop' $$netlist); \
	  if test "$$ties" = "$(spare_ties)" && test "$$drivers" = 1 && test "$$pulse" -ge 1; then \
	    echo "PASS spare-outputs-1ghz: $$netlist drives spare_out[0] from logic and ties spare_out[3:1] low"; \
	  else \
	    echo "FAIL spare-outputs-1ghz: $$netlist has ties '$$ties', $$drivers logic drivers of spare_out[0]" \
	         "and $$pulse lines of the credit-drop flop"; \
	    status=1; \
	  fi; \
	done; \
	exit $$status

# Revision B's reports read revision A's spare lists, so the order holds.
spare-check-1ghz:
	@status=0; \
	for level in port top port-revb top-revb; do \
	  $(grade_spares) spare-check-$$level || status=1; \
	done; \
	$(MAKE) --no-print-directory spare-outputs-1ghz || status=1; \
	exit $$status

# ==================================================================
# Hand-off
# ==================================================================

# The hand-off of each level records the verdict of the sign-off run it
# was taken from, whether or not the grade is signed off. The top's views
# are written into the grade's layout folders, as for the 900 MHz grade.
HANDOFF_1GHZ_DIR ?= $(BUILD)/handoff_1ghz

grade_handoff = $(MAKE) --no-print-directory HANDOFF_DIR=$(HANDOFF_1GHZ_DIR) \
  HANDOFF_REVA_PORT=$(GRADE_PORT_BUILD) HANDOFF_REVA_TOP=$(GRADE_TOP_BUILD) \
  HANDOFF_REVB_PORT=$(GRADE_PORT_REVB_BUILD) HANDOFF_REVB_TOP=$(GRADE_TOP_REVB_BUILD) \
  HANDOFF_REVA_PORT_SIGNOFF=$(CHECKS_1GHZ_PORT_SIGNOFF) HANDOFF_REVA_TOP_SIGNOFF=$(CHECKS_1GHZ_TOP_SIGNOFF) \
  HANDOFF_REVB_PORT_SIGNOFF=$(CHECKS_1GHZ_PORT_REVB_SIGNOFF) HANDOFF_REVB_TOP_SIGNOFF=$(CHECKS_1GHZ_TOP_REVB_SIGNOFF) \
  HANDOFF_REVA_PORT_SDC=$(GRADE_PORT_SDC) HANDOFF_REVA_TOP_SDC=$(GRADE_TOP_SDC) \
  HANDOFF_REVB_TOP_SDC=$(GRADE_TOP_REVB_SDC) PORT_REVB_SDC=$(GRADE_PORT_REVB_SDC) \
  HANDOFF_REVA_FLAT=$(BUILD)/checks_1ghz/hier_timing.txt HANDOFF_REVB_FLAT=$(BUILD)/checks_1ghz_revb/hier_timing.txt \
  HANDOFF_SPARES=$(SPARES_1GHZ_BUILD) TOP_FLOW=$(GRADE_TOP_FLOW)

handoff-1ghz-reva:
	+$(grade_handoff) handoff-reva

handoff-1ghz-revb:
	+$(grade_handoff) handoff-revb

# Both revisions are gathered whatever the outcome of the first.
handoff-1ghz:
	@status=0; \
	$(MAKE) --no-print-directory handoff-1ghz-reva || status=1; \
	$(MAKE) --no-print-directory handoff-1ghz-revb || status=1; \
	exit $$status

# ==================================================================
# Metal-only ECO trial
# ==================================================================

# An arbiter net of the grade's own top netlist taken through two spare
# inverters, with the grade's partition views and GDS. The stage reads
# the level's routing layers and GDS settings from the grade's flow.
ECO_1GHZ_TRIAL := $(BUILD)/eco/trial_1ghz_top

eco_1ghz_signoff = $(BUILD)/signoff/eco_checks_1ghz_top

eco-trial-mbm_top_1ghz:
	$(MAKE) --no-print-directory eco ECO_LEVEL=mbm_top ECO_START=$(GRADE_TOP_BUILD)/results/6_final.def \
	  ECO_PATCH=eco/trials/mbm_top_1ghz.patch ECO_OUT=$(ECO_1GHZ_TRIAL) TOP_FLOW=$(GRADE_TOP_FLOW) \
	  ECO_PORT_VIEWS=$(GRADE_PORT_BUILD)/views ECO_PORT_GDS=$(GRADE_PORT_BUILD)/results/6_final.gds
	@mkdir -p $(BUILD)/signoff
	@status=0; \
	for check in $(ECO_TRIAL_CHECKS); do \
	  signoff run signoff/trials/mbm_top_1ghz_eco.toml -j 4 --only $$check --out $(eco_1ghz_signoff)_$$check \
	    > $(eco_1ghz_signoff)_$$check.log 2>&1 || status=1; \
	  tail -1 $(eco_1ghz_signoff)_$$check.log; \
	done; \
	$(MAKE) --no-print-directory -f flow/checks/checks.mk -k hier-timing hier-clock \
	  CHECKS_BUILD=$(BUILD)/checks_1ghz_eco CHECKS_TOP_SIGNOFF=$(eco_1ghz_signoff)_timing \
	  CHECKS_PORT_SIGNOFF=$(CHECKS_1GHZ_PORT_SIGNOFF) CHECKS_PORT_LEF=$(GRADE_PORT_BUILD)/views/mbm_port.lef \
	  HIER_SDC=$(GRADE_TOP_SDC) || status=1; \
	exit $$status

# Setup at SS and hold at FF through the moved pins, from the timing runs
# of the routed top and of the trial
eco_1ghz_port_libs = $$(test $$corner = SS && echo $(GRADE_PORT_BUILD)/views/mbm_port_slow.lib \
                                           || echo $(GRADE_PORT_BUILD)/views/mbm_port_fast.lib)

eco-slack-mbm_top_1ghz: $(call checks_seq,SS) $(call checks_seq,FF)
	$(call eco_patch_slack,trial_1ghz_top,mbm_top,$(GRADE_TOP_SDC),$(CHECKS_1GHZ_TOP_SIGNOFF),$(eco_1ghz_signoff)_timing,eco/trials/mbm_top_1ghz.patch,$(eco_1ghz_port_libs))
