# ------------------------------------------------------------------
# eco.mk : metal-only ECO stage and its trials
# ------------------------------------------------------------------

# Read after the level makefiles, whose views, settings and released
# layouts it uses.
ECO_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
ECO_FLOW := $(ECO_ROOT)/flow/eco
ECO_LYT  := $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt

ECO_LEVEL ?=
ECO_START ?=
ECO_PATCH ?=
ECO_START_GDS ?= $(ECO_START:.def=.gds)
ECO_OUT   ?= $(ECO_ROOT)/build/eco/$(ECO_LEVEL)

eco_levels := mbm_port mbm_port_revb mbm_top mbm_top_revb
eco_build   = $(ECO_OUT)

# ==================================================================
# Views, routing layers and GDS merge of each level
# ==================================================================

eco_cell_lefs := $(filter-out %/fakeram_256x64.lef,$(PORT_LEFS))

eco_lefs_mbm_port      := $(PORT_TECH_LEF) $(PORT_LEFS)
eco_lefs_mbm_port_revb := $(eco_lefs_mbm_port)

# The partition that a top takes, its LEF and GDS, can be a patched one.
ECO_PORT_VIEWS ?= $(if $(filter mbm_top_revb,$(ECO_LEVEL)),$(TOP_REVB_PORT_VIEWS),$(TOP_PORT_VIEWS))
ECO_PORT_GDS   ?= $(if $(filter mbm_top_revb,$(ECO_LEVEL)),$(TOP_REVB_PORT_GDS),$(TOP_PORT_GDS))

eco_lefs_mbm_top        = $(PORT_TECH_LEF) $(eco_cell_lefs) $(ECO_PORT_VIEWS)/mbm_port.lef
eco_lefs_mbm_top_revb   = $(eco_lefs_mbm_top)

eco_config_mbm_port      := $(PORT_FLOW)/config.mk
eco_config_mbm_port_revb := $(PORT_FLOW)/config.mk
eco_config_mbm_top       := $(TOP_FLOW)/config.mk
eco_config_mbm_top_revb  := $(TOP_FLOW)/config.mk

# The patch is routed within the layers that the level's flow routes in.
eco_setting = $(if $(eco_config_$(ECO_LEVEL)),,$(error ECO FAIL ECO_LEVEL must be one of $(eco_levels)))$(or \
                $(shell sed -n 's/^export $(1) *= *//p' $(eco_config_$(ECO_LEVEL))),$(error $(1) not found in $(eco_config_$(ECO_LEVEL))))

# The GDS is merged by the flow's own step, from the patched DEF, with the
# partition's released GDS at the top.
eco_gds_mbm_port      = DESIGN_CONFIG=$(PORT_FLOW)/config.mk PORT_BUILD=$(eco_build)
eco_gds_mbm_port_revb = $(eco_gds_mbm_port) SDC_FILE=$(PORT_REVB_SDC)
eco_gds_mbm_top       = DESIGN_CONFIG=$(TOP_FLOW)/config.mk TOP_BUILD=$(eco_build) \
                        PORT_VIEWS=$(ECO_PORT_VIEWS) TOP_PORT_GDS=$(ECO_PORT_GDS)
eco_gds_mbm_top_revb  = $(eco_gds_mbm_top) SDC_FILE=$(TOP_REVB_SDC)

eco_gds_flow = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile $(eco_gds_$(ECO_LEVEL)) \
                 RESULTS_DIR=$(eco_build)/results LOG_DIR=$(eco_build)/logs \
                 REPORTS_DIR=$(eco_build)/reports OBJECTS_DIR=$(eco_build)/objects \
                 FLOW_HOME=$(FLOW_HOME) OPENROAD_EXE=$(OPENROAD_EXE)

.PHONY: eco eco-trial-mbm_port eco-trial-mbm_top eco-trial-mbm_top_revb eco-trial-spare-output \
        eco-reject-check

# ==================================================================
# Stage
# ==================================================================

eco_env = ECO_LEFS="$(eco_lefs_$(ECO_LEVEL))" ECO_NETS=$(eco_build)/scratch/nets.txt \
          ECO_PORTS=$(eco_build)/scratch/ports.txt

eco:
	@case " $(eco_levels) " in *" $(ECO_LEVEL) "*) ;; \
	  *) echo "ECO FAIL ECO_LEVEL must be one of $(eco_levels)"; exit 1;; esac
	@for input in "$(ECO_START)" "$(ECO_START_GDS)" "$(ECO_PATCH)" $(eco_lefs_$(ECO_LEVEL)); do \
	  test -s "$$input" || { echo "ECO FAIL input '$$input' is missing"; exit 1; }; \
	done
	rm -rf $(eco_build)
	mkdir -p $(eco_build)/results $(eco_build)/reports $(eco_build)/logs $(eco_build)/scratch
	cp $(ECO_PATCH) $(eco_build)/reports/change.patch

	@echo "eco: $(ECO_LEVEL) from $(ECO_START)"
	$(eco_env) ECO_START_DEF=$(ECO_START) ECO_PATCH=$(ECO_PATCH) \
	  ECO_MIN_LAYER=$(call eco_setting,MIN_ROUTING_LAYER) ECO_MAX_LAYER=$(call eco_setting,MAX_ROUTING_LAYER) \
	  ECO_GUIDE=$(eco_build)/scratch/route.guide ECO_DRC=$(eco_build)/reports/route_drc.rpt \
	  ECO_WIRING_HOOK=$(PNR_WIRING_HOOK) ECO_SCRATCH_DEF=$(eco_build)/scratch/scratch.def \
	  $(PNR_RUN) $(ECO_FLOW)/apply.tcl > $(eco_build)/logs/apply.log 2>&1 \
	  || { grep -h '^ECO FAIL' $(eco_build)/logs/apply.log || tail -20 $(eco_build)/logs/apply.log; exit 1; }
	grep '^eco:' $(eco_build)/logs/apply.log

	$(PYTHON) $(ECO_FLOW)/splice.py --start $(ECO_START) --scratch $(eco_build)/scratch/scratch.def \
	  --nets $(eco_build)/scratch/nets.txt --ports $(eco_build)/scratch/ports.txt \
	  --out $(eco_build)/results/6_final.def
	$(PYTHON) $(ECO_FLOW)/compare.py def --start $(ECO_START) --patched $(eco_build)/results/6_final.def \
	  --nets $(eco_build)/scratch/nets.txt --ports $(eco_build)/scratch/ports.txt \
	  --report $(eco_build)/reports/nets.txt
	$(eco_env) ECO_PATCHED_DEF=$(eco_build)/results/6_final.def ECO_VERIFY_DRC=$(eco_build)/reports/verify_drc.rpt \
	  ECO_PATCHED_ODB=$(eco_build)/results/6_final.odb ECO_PATCHED_NETLIST=$(eco_build)/results/6_final.v \
	  $(PNR_RUN) $(ECO_FLOW)/verify.tcl > $(eco_build)/logs/verify.log 2>&1 \
	  || { grep -h '^ECO FAIL' $(eco_build)/logs/verify.log || tail -20 $(eco_build)/logs/verify.log; exit 1; }
	grep '^eco:' $(eco_build)/logs/verify.log

	$(eco_gds_flow) do-gds > $(eco_build)/logs/gds.log 2>&1 || { tail -20 $(eco_build)/logs/gds.log; exit 1; }
	test -s $(eco_build)/results/6_final.gds
	$(PYTHON) $(ECO_FLOW)/compare.py gds --start $(ECO_START_GDS) --patched $(eco_build)/results/6_final.gds \
	  --def $(ECO_START) --lyt $(ECO_LYT) --report $(eco_build)/reports/masks.txt
	@echo "eco: patched DEF and GDS in $(eco_build)/results"

# ==================================================================
# Trials
# ==================================================================

# Each trial is judged by the sign-off command, one check to a run, with
# a [frozen] table whose start is the released layout of that revision.
ECO_TRIAL_CHECKS := frozen equiv routing timing drc

# $(call eco_signoff,level) runs every check whatever the verdict of the
# one before, and fails if any of them failed.
eco_signoff = status=0; \
	for check in $(ECO_TRIAL_CHECKS); do \
	  signoff run signoff/trials/$(1)_eco.toml -j 4 --only $$check --out $(BUILD)/signoff/eco_$(1)_$$check \
	    > $(BUILD)/signoff/eco_$(1)_$$check.log 2>&1 || status=1; \
	  tail -1 $(BUILD)/signoff/eco_$(1)_$$check.log; \
	done; \
	exit $$status

# Flat timing of the patched top with the released partitions
# $(call eco_hier,level,partition sign-off,partition LEF,constraints)
eco_hier = $(MAKE) --no-print-directory -f flow/checks/checks.mk -k hier-timing hier-clock \
	  CHECKS_BUILD=$(BUILD)/checks_eco_$(1) CHECKS_TOP_SIGNOFF=$(BUILD)/signoff/eco_$(1)_timing \
	  CHECKS_PORT_SIGNOFF=$(2) CHECKS_PORT_LEF=$(3) HIER_SDC=$(4)

eco-trial-mbm_port:
	$(MAKE) --no-print-directory eco ECO_LEVEL=mbm_port ECO_START=$(results)/6_final.def \
	  ECO_PATCH=eco/trials/mbm_port.patch ECO_OUT=$(BUILD)/eco/trial_mbm_port
	@mkdir -p $(BUILD)/signoff
	@$(call eco_signoff,mbm_port)

eco-trial-mbm_top:
	$(MAKE) --no-print-directory eco ECO_LEVEL=mbm_top ECO_START=$(top_results)/6_final.def \
	  ECO_PATCH=eco/trials/mbm_top.patch ECO_OUT=$(BUILD)/eco/trial_mbm_top
	@mkdir -p $(BUILD)/signoff
	@status=0; ( $(call eco_signoff,mbm_top) ) || status=1; \
	$(call eco_hier,mbm_top,$(BUILD)/signoff/mbm_port,$(TOP_PORT_LEF),$(TOP_SDC)) || status=1; \
	exit $$status

# A spare flop and a spare output: spare_in[1] registered and driven
# out on spare_out[1], through a moved port and a tie left open. The
# function changes, so only the frozen check judges it.
eco-trial-spare-output:
	$(MAKE) --no-print-directory eco ECO_LEVEL=mbm_port ECO_START=$(results)/6_final.def \
	  ECO_PATCH=eco/trials/mbm_port_spare_output.patch ECO_OUT=$(BUILD)/eco/trial_spare_output
	@mkdir -p $(BUILD)/signoff
	signoff run signoff/trials/mbm_port_spare_output_eco.toml -j 4 --only frozen \
	  --out $(BUILD)/signoff/eco_spare_output_frozen > $(BUILD)/signoff/eco_spare_output_frozen.log 2>&1 \
	  || { tail -5 $(BUILD)/signoff/eco_spare_output_frozen.log; exit 1; }
	@tail -2 $(BUILD)/signoff/eco_spare_output_frozen.log

# Revision B's partition has the layout of revision A, so its flat timing
# can also read revision A's partition sign-off run.
ECO_REVB_PORT_SIGNOFF ?= $(BUILD)/signoff/mbm_port_revb

eco-trial-mbm_top_revb:
	$(MAKE) --no-print-directory eco ECO_LEVEL=mbm_top_revb ECO_START=$(top_revb_results)/6_final.def \
	  ECO_PATCH=eco/trials/mbm_top_revb.patch ECO_OUT=$(BUILD)/eco/trial_mbm_top_revb
	@mkdir -p $(BUILD)/signoff
	@status=0; ( $(call eco_signoff,mbm_top_revb) ) || status=1; \
	$(call eco_hier,mbm_top_revb,$(ECO_REVB_PORT_SIGNOFF),$(TOP_REVB_PORT_VIEWS)/mbm_port.lef,$(TOP_REVB_SDC)) \
	  || status=1; \
	exit $$status

# ==================================================================
# Slack through the moved pins, before and after
# ==================================================================

# Setup at SS and hold at FF in both modes, from the sign-off timing runs
# of the start and of the patched layout. Each session must count the port
# budgets from the register that its sign-off run counted them from.
# $(call eco_patch_slack,level,top,constraints,start run,patched run,patch,extra libraries)
eco_slack_libs = $(strip $(call checks_libs,$(1)) $(2))

define eco_patch_slack
	@mkdir -p $(BUILD)/eco/$(1)/reports/slack
	@for mode in func shift; do for corner in SS FF; do \
	  side=$$(test $$corner = SS && echo setup || echo hold); \
	  for run in start:$(4) patched:$(5); do \
	    name=$${run%%:*}; folder=$${run#*:}; \
	    SIGNOFF_MODE=$$mode SLACK_SIDE=$$side SLACK_TOP=$(2) SLACK_SDC=$(3) SLACK_PATCH=$(6) \
	      SLACK_LIBS="$(call eco_slack_libs,$${corner},$(7))" \
	      SLACK_DATABASE=$$folder/layout/final.odb SLACK_SPEF=$$folder/parasitics/$$corner.spef \
	      SLACK_REFERENCE=$$folder/timing/$$mode/$$corner/effective.sdc \
	      SLACK_OUT=$(BUILD)/eco/$(1)/reports/slack/$${name}_$${mode}_$$corner.tsv \
	      $(STA_RUN) $(ECO_FLOW)/patch_slack.tcl > $(BUILD)/eco/$(1)/logs/slack_$${name}_$${mode}_$$corner.log 2>&1 \
	      || { tail -20 $(BUILD)/eco/$(1)/logs/slack_$${name}_$${mode}_$$corner.log; exit 1; }; \
	  done; \
	  echo "$$mode $$corner $$side (ps), start and patched:"; \
	  paste $(BUILD)/eco/$(1)/reports/slack/start_$${mode}_$$corner.tsv \
	    $(BUILD)/eco/$(1)/reports/slack/patched_$${mode}_$$corner.tsv | cut -f1,2,4; \
	done; done
endef

.PHONY: eco-slack-mbm_port eco-slack-mbm_top eco-slack-mbm_top_revb

eco-slack-mbm_port: $(call checks_seq,SS) $(call checks_seq,FF)
	$(call eco_patch_slack,mbm_port,mbm_port,$(PORT_SDC),$(BUILD)/signoff/mbm_port,$(BUILD)/signoff/eco_mbm_port_timing,eco/trials/mbm_port.patch,)

eco-slack-mbm_top: $(call checks_seq,SS) $(call checks_seq,FF)
	$(call eco_patch_slack,mbm_top,mbm_top,$(TOP_SDC),$(BUILD)/signoff/mbm_top,$(BUILD)/signoff/eco_mbm_top_timing,eco/trials/mbm_top.patch,$$(test $$corner = SS && echo $(TOP_PORT_SLOW) || echo $(TOP_PORT_FAST)))

eco-slack-mbm_top_revb: $(call checks_seq,SS) $(call checks_seq,FF)
	$(call eco_patch_slack,mbm_top_revb,mbm_top,$(TOP_REVB_SDC),$(BUILD)/signoff/mbm_top_revb,$(BUILD)/signoff/eco_mbm_top_revb_timing,eco/trials/mbm_top_revb.patch,$$(test $$corner = SS && echo $(TOP_REVB_PORT_VIEWS)/mbm_port_slow.lib || echo $(TOP_REVB_PORT_VIEWS)/mbm_port_fast.lib))

# ==================================================================
# Routed estimate of the credit overrun paths
# ==================================================================

# The top patch on the routed release 1.2 top, with the patched
# partition's views, timed on the sign-off's parasitics at SS and FF
# through the moved pins. It decided that STATUS bit 7 needs no extra
# register stage (runs/credit_overrun_timing.rst).
ECO_ESTIMATE := $(BUILD)/eco/estimate_mbm_top

.PHONY: eco-estimate-credit-overrun

eco-estimate-credit-overrun: $(call checks_seq,SS) $(call checks_seq,FF)
	$(MAKE) --no-print-directory eco ECO_LEVEL=mbm_top ECO_START=$(top_results)/6_final.def \
	  ECO_PATCH=eco/credit_overrun/mbm_top.patch ECO_OUT=$(ECO_ESTIMATE)
	@mkdir -p $(BUILD)/signoff
	signoff run signoff/trials/mbm_top_credit_estimate.toml -j 4 --only timing \
	  --out $(BUILD)/signoff/estimate_top_timing > $(BUILD)/signoff/estimate_top_timing.log 2>&1 \
	  || { tail -5 $(BUILD)/signoff/estimate_top_timing.log; exit 1; }
	@mkdir -p $(ECO_ESTIMATE)/reports/slack
	@for side in setup hold; do \
	  corner=$$(test $$side = setup && echo SS || echo FF); \
	  SIGNOFF_MODE=func SLACK_SIDE=$$side SLACK_TOP=mbm_top SLACK_SDC=$(TOP_SDC) \
	    SLACK_PATCH=eco/credit_overrun/mbm_top.patch \
	    SLACK_LIBS="$$(test $$corner = SS && echo $(call checks_libs,SS) $(ROOT)/build/eco/mbm_port/views/mbm_port_slow.lib \
	                                      || echo $(call checks_libs,FF) $(ROOT)/build/eco/mbm_port/views/mbm_port_fast.lib)" \
	    SLACK_DATABASE=$(BUILD)/signoff/estimate_top_timing/layout/final.odb \
	    SLACK_SPEF=$(BUILD)/signoff/estimate_top_timing/parasitics/$$corner.spef \
	    SLACK_REFERENCE=$(BUILD)/signoff/estimate_top_timing/timing/func/$$corner/effective.sdc \
	    SLACK_OUT=$(ECO_ESTIMATE)/reports/slack/$$side.tsv \
	    $(STA_RUN) $(ECO_FLOW)/patch_slack.tcl > $(ECO_ESTIMATE)/logs/slack_$$side.log 2>&1 \
	    || { tail -20 $(ECO_ESTIMATE)/logs/slack_$$side.log; exit 1; }; \
	done
	@echo "setup at SS and hold at FF (ps), func mode:"
	@paste $(ECO_ESTIMATE)/reports/slack/setup.tsv $(ECO_ESTIMATE)/reports/slack/hold.tsv | cut -f1,2,4

# ==================================================================
# Slack through the pins of the release patches
# ==================================================================

# Setup at SS and hold at FF in both modes through every pin that a
# release patch changes, from the sign-off timing run of each patched
# level. The paths are new, so there is no start run to compare with.
# $(call eco_change_slack,level,top,constraints,patch,extra SS library,extra FF library)
define eco_change_slack
	@mkdir -p $(BUILD)/eco/$(1)/reports/slack $(BUILD)/eco/$(1)/logs
	@for mode in func shift; do for corner in SS FF; do \
	  side=$$(test $$corner = SS && echo setup || echo hold); \
	  extra=$$(test $$corner = SS && echo $(5) || echo $(6)); \
	  SIGNOFF_MODE=$$mode SLACK_SIDE=$$side SLACK_TOP=$(2) SLACK_SDC=$(3) SLACK_PATCH=$(4) \
	    SLACK_LIBS="$(call checks_libs,$${corner}) $$extra" \
	    SLACK_DATABASE=$(BUILD)/signoff/$(1)/layout/final.odb SLACK_SPEF=$(BUILD)/signoff/$(1)/parasitics/$$corner.spef \
	    SLACK_REFERENCE=$(BUILD)/signoff/$(1)/timing/$$mode/$$corner/effective.sdc \
	    SLACK_OUT=$(BUILD)/eco/$(1)/reports/slack/$${mode}_$$corner.tsv \
	    $(STA_RUN) $(ECO_FLOW)/patch_slack.tcl > $(BUILD)/eco/$(1)/logs/slack_$${mode}_$$corner.log 2>&1 \
	    || { tail -20 $(BUILD)/eco/$(1)/logs/slack_$${mode}_$$corner.log; exit 1; }; \
	done; done
	@echo "$(1): setup at SS and hold at FF (ps), func then shift"
	@paste $(BUILD)/eco/$(1)/reports/slack/func_SS.tsv $(BUILD)/eco/$(1)/reports/slack/func_FF.tsv \
	  $(BUILD)/eco/$(1)/reports/slack/shift_SS.tsv $(BUILD)/eco/$(1)/reports/slack/shift_FF.tsv | cut -f1,2,4,6,8
endef

.PHONY: eco-slack-credit-overrun

eco-slack-credit-overrun: $(call checks_seq,SS) $(call checks_seq,FF)
	$(call eco_change_slack,mbm_port,mbm_port,$(PORT_SDC),eco/credit_overrun/mbm_port.patch,,)
	$(call eco_change_slack,mbm_port_revb,mbm_port,$(PORT_REVB_SDC),eco/credit_overrun/mbm_port.patch,,)
	$(call eco_change_slack,mbm_top,mbm_top,$(TOP_SDC),eco/credit_overrun/mbm_top.patch,$(ROOT)/build/eco/mbm_port/views/mbm_port_slow.lib,$(ROOT)/build/eco/mbm_port/views/mbm_port_fast.lib)
	$(call eco_change_slack,mbm_top_revb,mbm_top,$(TOP_REVB_SDC),eco/credit_overrun/mbm_top_revb.patch,$(ROOT)/build/eco/mbm_port_revb/views/mbm_port_slow.lib,$(ROOT)/build/eco/mbm_port_revb/views/mbm_port_fast.lib)

# ==================================================================
# Rejected patches
# ==================================================================

# The stage must refuse a patch that takes a cell other than an unused
# spare or names a net that the layout lacks, and the comparison must
# refuse a net rerouted outside the patch. Each case passes only when the
# stage or the comparison fails. The last case reads the spare output
# trial, which also moves a port.
ECO_REJECT_PATCHES := tests/cases/eco_not_spare.patch tests/cases/eco_unknown_net.patch \
                      tests/cases/eco_open_logic.patch tests/cases/eco_port_two_drivers.patch
ECO_REJECT_OUT     := $(BUILD)/eco/reject
eco_trial_port     := $(BUILD)/eco/trial_spare_output

eco-reject-check:
	@rm -rf $(ECO_REJECT_OUT) && mkdir -p $(ECO_REJECT_OUT)
	@for patch in $(ECO_REJECT_PATCHES); do \
	  case=$$(basename $$patch .patch); \
	  if $(MAKE) --no-print-directory eco ECO_LEVEL=mbm_port ECO_START=$(results)/6_final.def \
	       ECO_PATCH=$$patch ECO_OUT=$(ECO_REJECT_OUT)/$$case > $(ECO_REJECT_OUT)/$$case.log 2>&1; then \
	    echo "FAIL eco-reject-check: $$patch was accepted"; exit 1; \
	  fi; \
	  grep -q '^ECO FAIL' $(ECO_REJECT_OUT)/$$case.log \
	    || { echo "FAIL eco-reject-check: $$patch stopped without a reason, see $(ECO_REJECT_OUT)/$$case.log"; exit 1; }; \
	  echo "refused $$patch: $$(grep -h -m1 '^ECO FAIL' $(ECO_REJECT_OUT)/$$case.log)"; \
	done
	@test -s $(eco_trial_port)/results/6_final.def \
	  || { echo "FAIL eco-reject-check: no spare output trial, run make eco-trial-spare-output first"; exit 1; }
	@$(PYTHON) tests/eco/move_net.py --def $(eco_trial_port)/results/6_final.def \
	  --nets $(eco_trial_port)/scratch/nets.txt --out $(ECO_REJECT_OUT)/moved_net.def
	@if $(PYTHON) $(ECO_FLOW)/compare.py def --start $(results)/6_final.def --patched $(ECO_REJECT_OUT)/moved_net.def \
	     --nets $(eco_trial_port)/scratch/nets.txt --ports $(eco_trial_port)/scratch/ports.txt \
	     --report $(ECO_REJECT_OUT)/moved_net.txt > /dev/null; then \
	  echo "FAIL eco-reject-check: a net rerouted outside the patch was accepted"; exit 1; \
	fi
	@grep -q '^FAIL .* outside the patch rerouted' $(ECO_REJECT_OUT)/moved_net.txt \
	  || { echo "FAIL eco-reject-check: the moved net was refused for another reason"; exit 1; }
	@echo "refused a net rerouted outside the patch: $$(grep -m1 '^FAIL' $(ECO_REJECT_OUT)/moved_net.txt)"
	@echo "PASS eco-reject-check"
