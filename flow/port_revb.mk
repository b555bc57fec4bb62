# ------------------------------------------------------------------
# port_revb.mk : port partition revision B, ECO to views
# ------------------------------------------------------------------

# Read after port.mk, whose revision A layout and settings it starts from.
PORT_REVB_ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

PORT_REVB_BUILD    ?= $(PORT_REVB_ROOT)/build/mbm_port_revb
PORT_REVB_ECO      := $(PORT_FLOW)/eco_revb.tcl
PORT_REVB_LEGALIZE := $(PORT_REVB_ROOT)/flow/eco/legalize.tcl
PORT_REVB_CHECK    ?= $(PORT_REVB_ROOT)/build/signoff/mbm_port_revb_check

# Constraints of revision B. A speed grade passes its own.
PORT_REVB_SDC      := $(PORT_REVB_ROOT)/flow/constraints/mbm_port_revb.sdc
PORT_REVB_BASE_SDC ?= $(PORT_REVB_SDC)

port_revb_results := $(PORT_REVB_BUILD)/results
port_revb_logs    := $(PORT_REVB_BUILD)/logs
port_revb_reports := $(PORT_REVB_BUILD)/reports
port_revb_stamps  := $(PORT_REVB_BUILD)/stamps

# Routing layers and the routed hold margin come from the partition's
# layout settings, so that the ECO routes and repairs as the flow did.
port_revb_setting = $(or $(shell sed -n 's/^export $(1) *= *//p' $(PORT_FLOW)/config.mk),$(error $(1) not found in $(PORT_FLOW)/config.mk))

port_revb_flow = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
              DESIGN_CONFIG=$(PORT_FLOW)/config.mk PORT_BUILD=$(PORT_REVB_BUILD) \
              RESULTS_DIR=$(port_revb_results) LOG_DIR=$(port_revb_logs) REPORTS_DIR=$(port_revb_reports) \
              OBJECTS_DIR=$(PORT_REVB_BUILD)/objects SDC_FILE=$(PORT_REVB_BASE_SDC) \
              PORT_SDC_FILE=$(PORT_BASE_SDC) \
              FLOW_HOME=$(FLOW_HOME) OPENROAD_EXE=$(OPENROAD_EXE) \
              'DONT_USE_CELLS=$(PORT_FLOW_DONT_USE)'

port_revb_sdc = printf 'set ::clock_tree_built 1\nsource %s\n' $(PORT_REVB_BASE_SDC) > $(port_revb_results)/$(1).sdc

.PHONY: port-revb-eco port-revb-gds port-revb-views port-revb-timing port-revb-final port-revb-check \
        port-revb-compare

# ==================================================================
# ECO on the routed revision A layout
# ==================================================================

# Stages decide on the stamps of their scripts and constraints, as in
# port.mk, and on the dates of the layouts they read.
$(port_revb_stamps)/eco.sha: FORCE
	$(call port_stamp,$(PORT_REVB_ECO) $(PORT_REVB_LEGALIZE) $(PORT_REVB_BASE_SDC) $(PORT_BASE_SDC), \
	  $(foreach setting,ROUTED_HOLD_MARGIN MIN_ROUTING_LAYER MIN_CLK_ROUTING_LAYER MAX_ROUTING_LAYER, \
	    $(setting)=$(call port_revb_setting,$(setting))))

# The ECO writes its layout as the fill stage of the revision B folder,
# so that the flow's final report and GDS steps take it from there.
$(port_revb_results)/6_1_fill.odb: $(port_revb_stamps)/eco.sha $(results)/6_final.gds
	@mkdir -p $(port_revb_results) $(port_revb_logs) $(port_revb_reports)
	rm -f $@ $(port_revb_reports)/6_eco_drc.rpt
	ECO_START=$(results)/6_final.odb ECO_RESULT=$@.new SDC_FILE=$(PORT_REVB_BASE_SDC) \
	  ECO_REPORT=$(port_revb_reports)/6_eco.rpt ECO_DRC=$(port_revb_reports)/6_eco_drc.rpt ECO_SPEF=$(port_revb_results)/6_eco.spef \
	  ECO_HOLD_MARGIN=$(call port_revb_setting,ROUTED_HOLD_MARGIN) \
	  MIN_ROUTING_LAYER=$(call port_revb_setting,MIN_ROUTING_LAYER) \
	  MIN_CLK_ROUTING_LAYER=$(call port_revb_setting,MIN_CLK_ROUTING_LAYER) \
	  MAX_ROUTING_LAYER=$(call port_revb_setting,MAX_ROUTING_LAYER) \
	  SLOW_LIBS="$(PORT_SS_LIBS)" FAST_LIBS="$(PORT_FF_LIBS)" PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  $(PNR_RUN) $(PORT_REVB_ECO) > $(port_revb_logs)/6_eco.log 2>&1 || { tail -20 $(port_revb_logs)/6_eco.log; exit 1; }
	$(call port_revb_sdc,6_1_fill)
	$(call port_revb_sdc,6_final)
	mv $@.new $@
	@cat $(port_revb_reports)/6_eco.rpt

port-revb-eco: $(port_revb_results)/6_1_fill.odb

# ==================================================================
# Final database, netlist, parasitics and GDS
# ==================================================================

$(port_revb_results)/6_final.gds: $(port_revb_results)/6_1_fill.odb
	$(port_revb_flow) do-6_report > $(port_revb_logs)/6_final_make.log 2>&1 || { tail -30 $(port_revb_logs)/6_final_make.log; exit 1; }
	$(port_revb_flow) do-gds > $(port_revb_logs)/6_gds_make.log 2>&1 || { tail -30 $(port_revb_logs)/6_gds_make.log; exit 1; }
	test -s $(port_revb_results)/6_final.def
	test -s $(port_revb_results)/6_final.v
	test -s $@

port-revb-gds: $(port_revb_results)/6_final.gds

# ==================================================================
# Views for the top
# ==================================================================

$(port_revb_stamps)/views.sha: FORCE
	$(call port_stamp,$(PORT_FLOW)/views.tcl $(PORT_REVB_BASE_SDC) $(PORT_BASE_SDC),)

$(PORT_REVB_BUILD)/views/mbm_port.lef: $(port_revb_stamps)/views.sha $(port_revb_results)/6_final.gds
	$(call port_views,$(PORT_REVB_BUILD),$(PORT_REVB_BASE_SDC))

port-revb-views: $(PORT_REVB_BUILD)/views/mbm_port.lef

# ==================================================================
# Routed timing at each corner
# ==================================================================

$(port_revb_stamps)/timing.sha: FORCE
	$(call port_stamp,$(PORT_FLOW)/report_timing.tcl $(PORT_REVB_BASE_SDC) $(PORT_BASE_SDC),)

$(port_revb_reports)/6_final_timing_%.rpt: $(port_revb_stamps)/timing.sha $(port_revb_results)/6_final.gds
	STAGE_ODB=$(port_revb_results)/6_final.odb SDC_FILE=$(PORT_REVB_BASE_SDC) REPORT=$@ TIMING_CORNER=$* \
	  TIMING_LIBS="$(if $(filter fast,$*),$(PORT_FF_LIBS),$(PORT_SS_LIBS))" PARASITICS=extracted \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  $(PNR_RUN) $(PORT_FLOW)/report_timing.tcl > $(port_revb_logs)/6_final_timing_$*.log 2>&1 \
	  || { rm -f $@; tail -20 $(port_revb_logs)/6_final_timing_$*.log; exit 1; }
	sed -n 2,8p $@

port-revb-timing: $(port_revb_reports)/6_final_timing_slow.rpt $(port_revb_reports)/6_final_timing_fast.rpt

port-revb-final: port-final port-revb-gds port-revb-views port-revb-timing

# ==================================================================
# Sign-off checks of the change
# ==================================================================

# The groups that judge an ECO on the layout, without the simulations,
# the decks and power, which take most of a whole run.
PORT_REVB_CHECK_GROUPS := lock,frozen,slack,clocks,electrical,placement,routing

port-revb-check: port-revb-final
	signoff run signoff/mbm_port_revb.toml --only $(PORT_REVB_CHECK_GROUPS) --out $(PORT_REVB_CHECK)

# ==================================================================
# Placement, pins and outline against revision A
# ==================================================================

# Sign-off's frozen check starts from revision A's netlist here, so the
# two layouts are compared as files. Any difference fails, and then the
# frozen check must start from revision A's DEF.
PORT_REVB_START_DEF ?= $(results)/6_final.def

port-revb-compare: $(port_revb_results)/6_final.gds
	@if cmp -s $(PORT_REVB_START_DEF) $(port_revb_results)/6_final.def; then \
	  echo "PASS port-revb-compare: the DEF of revision B equals that of revision A"; \
	else \
	  echo "FAIL port-revb-compare: $(port_revb_results)/6_final.def differs from $(PORT_REVB_START_DEF)"; \
	  exit 1; \
	fi
