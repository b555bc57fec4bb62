# ------------------------------------------------------------------
# top_revb.mk : top-level revision B as an ECO on revision A
# ------------------------------------------------------------------

TOP_REVB_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
ifndef TOP_FLOW
include $(TOP_REVB_ROOT)/flow/top.mk
endif

TOP_REVB_BUILD    ?= $(TOP_REVB_ROOT)/build/mbm_top_revb
TOP_REVB_FLOW     := $(TOP_REVB_ROOT)/flow/mbm_top_revb
TOP_REVB_SDC      := $(TOP_REVB_ROOT)/flow/constraints/mbm_top_revb.sdc
TOP_REVB_PLAN     := $(TOP_REVB_ROOT)/flow/floorplan/floorplan_revb.py
TOP_REVB_LEGALIZE := $(TOP_REVB_ROOT)/flow/eco/legalize.tcl

# Partitions of revision B
TOP_REVB_PORT_VIEWS ?= $(PORT_REVB_BUILD)/views
TOP_REVB_PORT_GDS   ?= $(PORT_REVB_BUILD)/results/6_final.gds

top_revb_results := $(TOP_REVB_BUILD)/results
top_revb_logs    := $(TOP_REVB_BUILD)/logs
top_revb_reports := $(TOP_REVB_BUILD)/reports
top_revb_plan    := $(TOP_REVB_BUILD)/floorplan/floorplan.tcl
top_revb_stamps  := $(TOP_REVB_BUILD)/stamps

# ==================================================================
# ECO settings
# ==================================================================

# Repeaters of the AXI4 nets, the longest spine leg one drives, and the
# rows of the spine's edge over which they are spread
TOP_REVB_REPEATER_CELL := BUFx6f_ASAP7_75t_L
TOP_REVB_REPEATER_SPAN := 200
TOP_REVB_REPEATER_ROWS := 16

# Setup margin of the dispatch outputs, in ps, for the mean clock arrival
# of the whole hierarchy
TOP_REVB_DISPATCH_MARGIN := 110

# ==================================================================
# Stage runners
# ==================================================================

top_revb_env = SLOW_LIBS="$(TOP_SS_LIBS) $(TOP_REVB_PORT_VIEWS)/mbm_port_slow.lib" \
               FAST_LIBS="$(subst _SS_,_FF_,$(TOP_SS_LIBS)) $(TOP_REVB_PORT_VIEWS)/mbm_port_fast.lib" \
               ECO_SDC=$(TOP_REVB_SDC) MBM_SCAN_FREE=1 FLOW_HOME=$(FLOW_HOME) \
               DONT_USE_CELLS='$(TOP_FLOW_DONT_USE)' FLOORPLAN_PLAN=$(top_revb_plan) \
               RESULTS_DIR=$(top_revb_results) REPORTS_DIR=$(top_revb_reports) \
               REPORT=$(top_revb_reports)/eco_ports.rpt PNR_ESTIMATE_HOOK=$(PNR_ESTIMATE_HOOK) \
               ECO_REPEATER_CELL=$(TOP_REVB_REPEATER_CELL) ECO_REPEATER_SPAN=$(TOP_REVB_REPEATER_SPAN) \
               ECO_REPEATER_ROWS=$(TOP_REVB_REPEATER_ROWS) ECO_DISPATCH_MARGIN=$(TOP_REVB_DISPATCH_MARGIN)

# $(call top_revb_stage,script,input odb,log name)
top_revb_stage = STAGE_ODB=$(2) $(top_revb_env) $(PNR_RUN) $(TOP_REVB_FLOW)/$(1) > $(top_revb_logs)/$(3).log 2>&1 \
                 || { tail -30 $(top_revb_logs)/$(3).log; exit 1; }

top_revb_flow = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                DESIGN_CONFIG=$(TOP_FLOW)/config.mk TOP_BUILD=$(TOP_REVB_BUILD) \
                PORT_VIEWS=$(TOP_REVB_PORT_VIEWS) SDC_FILE=$(TOP_REVB_SDC) \
                RESULTS_DIR=$(top_revb_results) LOG_DIR=$(top_revb_logs) REPORTS_DIR=$(top_revb_reports) \
                OBJECTS_DIR=$(TOP_REVB_BUILD)/objects TOP_PORT_GDS=$(TOP_REVB_PORT_GDS) \
                FLOW_HOME=$(FLOW_HOME) OPENROAD_EXE=$(OPENROAD_EXE) \
                'DONT_USE_CELLS=$(TOP_FLOW_DONT_USE)'

top_revb_sdc_after_tree = printf 'set ::clock_tree_built 1\nsource %s\n' $(TOP_REVB_SDC) > $(top_revb_results)/$(1).sdc

.PHONY: top-revb-floorplan top-revb-grt top-revb-repair top-revb-route top-revb-gds \
        top-revb-timing top-revb-picture top-revb-final top-revb-clean

# ==================================================================
# Stamps
# ==================================================================

# Each stage decides on the stamp of its scripts and settings, as in
# top.mk, and on the dates of the layouts it reads.
top_revb_scripts := $(TOP_REVB_FLOW)/load.tcl $(TOP_REVB_FLOW)/port_slack.tcl $(TOP_REVB_FLOW)/disturbance.tcl \
                $(PNR_ESTIMATE_HOOK) $(TOP_REVB_SDC)
top_revb_settings := $(TOP_REVB_REPEATER_CELL) $(TOP_REVB_REPEATER_SPAN) $(TOP_REVB_REPEATER_ROWS) \
                $(TOP_REVB_DISPATCH_MARGIN) $(TOP_FLOW_DONT_USE)

$(top_revb_stamps)/plan.sha: FORCE
	$(call top_stamp,$(TOP_REVB_PLAN) $(TOP_PLAN),)

$(top_revb_stamps)/grt.sha: FORCE
	$(call top_stamp,$(TOP_REVB_FLOW)/pins.tcl $(top_revb_scripts),$(top_revb_settings))

$(top_revb_stamps)/repair.sha: FORCE
	$(call top_stamp,$(TOP_REVB_FLOW)/repair.tcl $(TOP_REVB_LEGALIZE) $(top_revb_scripts),$(top_revb_settings))

$(top_revb_stamps)/route.sha: FORCE
	$(call top_stamp,$(TOP_REVB_FLOW)/route.tcl $(top_revb_scripts),$(top_revb_settings))

$(top_revb_stamps)/final.sha: FORCE
	$(call top_stamp,$(TOP_FLOW)/layer_rc.tcl,)

$(top_revb_stamps)/timing.sha: FORCE
	$(call top_stamp,$(TOP_FLOW)/report_timing.tcl $(TOP_REVB_SDC),)

$(top_revb_stamps)/ports.sha: FORCE
	$(call top_stamp,$(TOP_REVB_FLOW)/report_ports.tcl $(TOP_SDC) $(top_revb_scripts),$(top_revb_settings))

$(top_revb_stamps)/picture.sha: FORCE
	$(call top_stamp,$(TOP_FLOW)/picture.tcl,)

# ==================================================================
# Pin plan
# ==================================================================

# The AXI4 slots come from the floorplan of revision A, which the top's
# floorplan stage writes.
$(top_revb_plan): $(top_revb_stamps)/plan.sha $(top_results)/2_floorplan.odb
	@mkdir -p $(dir $@)
	$(PYTHON) $(TOP_REVB_PLAN) --base $(TOP_BUILD)/floorplan/floorplan.json --out $(dir $@)

top-revb-floorplan: $(top_revb_plan)

# ==================================================================
# AXI4 pins moved, global route of their nets
# ==================================================================

$(top_revb_results)/eco_2_grt.odb: $(top_revb_stamps)/grt.sha $(top_results)/6_final.gds $(TOP_REVB_PORT_VIEWS)/mbm_port.lef \
                                   $(top_revb_plan)
	@mkdir -p $(top_revb_results) $(top_revb_logs) $(top_revb_reports)
	rm -f $(top_revb_reports)/eco_ports.rpt
	$(call top_revb_stage,pins.tcl,$(top_results)/6_final.odb,eco_1_pins)

top-revb-grt: $(top_revb_results)/eco_2_grt.odb

# ==================================================================
# Repeaters and legalization
# ==================================================================

$(top_revb_results)/eco_3_repair.odb: $(top_revb_stamps)/repair.sha $(top_revb_results)/eco_2_grt.odb
	$(call top_revb_stage,repair.tcl,$(top_revb_results)/eco_2_grt.odb,eco_3_repair)

top-revb-repair: $(top_revb_results)/eco_3_repair.odb

# ==================================================================
# Detailed route and filler cells
# ==================================================================

$(top_revb_results)/eco_4_route.odb: $(top_revb_stamps)/route.sha $(top_revb_results)/eco_3_repair.odb
	$(call top_revb_stage,route.tcl,$(top_revb_results)/eco_3_repair.odb,eco_4_route)

# The flow's filler stage reads the routed layout under its own names
$(top_revb_results)/5_route.odb: $(top_revb_results)/eco_4_route.odb
	cp $< $(top_revb_results)/5_2_route.odb
	$(call top_revb_sdc_after_tree,5_1_grt)
	$(top_revb_flow) do-5_3_fillcell do-5_route do-5_route.sdc \
	  > $(top_revb_logs)/5_route_make.log 2>&1 || { tail -30 $(top_revb_logs)/5_route_make.log; exit 1; }

top-revb-route: $(top_revb_results)/5_route.odb

# ==================================================================
# Final database, parasitics and the GDS with the partitions merged
# ==================================================================

$(top_revb_results)/6_final.gds: $(top_revb_stamps)/final.sha $(top_revb_results)/5_route.odb $(TOP_REVB_PORT_GDS)
	$(top_revb_flow) do-finish > $(top_revb_logs)/6_final_make.log 2>&1 || { tail -30 $(top_revb_logs)/6_final_make.log; exit 1; }
	$(top_revb_flow) do-gds > $(top_revb_logs)/6_gds_make.log 2>&1 || { tail -30 $(top_revb_logs)/6_gds_make.log; exit 1; }
	test -s $(top_revb_results)/6_final.def
	test -s $@

top-revb-gds: $(top_revb_results)/6_final.gds

# ==================================================================
# Timing, interface slack and a picture
# ==================================================================

$(top_revb_reports)/6_final_timing_%.rpt: $(top_revb_stamps)/timing.sha $(top_revb_results)/6_final.gds
	STAGE_ODB=$(top_revb_results)/6_final.odb SDC_FILE=$(TOP_REVB_SDC) REPORT=$@ FLOW_HOME=$(FLOW_HOME) \
	  TIMING_LIBS="$(if $(filter fast,$*),$(subst _SS_,_FF_,$(TOP_SS_LIBS)) $(TOP_REVB_PORT_VIEWS)/mbm_port_fast.lib,$(TOP_SS_LIBS) $(TOP_REVB_PORT_VIEWS)/mbm_port_slow.lib)" \
	  PARASITICS=extracted \
	  $(PNR_RUN) $(TOP_FLOW)/report_timing.tcl > $(top_revb_logs)/6_final_timing_$*.log 2>&1 \
	  || { tail -30 $(top_revb_logs)/6_final_timing_$*.log; exit 1; }

# Interface slack of revision A under both budgets, then of revision B
top_revb_ports = STAGE_ODB=$(1) $(top_revb_env) ECO_SDC=$(2) STAGE_NAME=$(3) REPORT=$(top_revb_reports)/ports.rpt \
                 $(PNR_RUN) $(TOP_REVB_FLOW)/report_ports.tcl > $(top_revb_logs)/$(3).log 2>&1 \
                 || { tail -30 $(top_revb_logs)/$(3).log; exit 1; }

$(top_revb_reports)/ports.rpt: $(top_revb_stamps)/ports.sha $(top_revb_results)/6_final.gds
	rm -f $@
	$(call top_revb_ports,$(top_results)/6_final.odb,$(TOP_SDC),ports_a_budget_a)
	$(call top_revb_ports,$(top_results)/6_final.odb,$(TOP_REVB_SDC),ports_a_budget_b)
	$(call top_revb_ports,$(top_revb_results)/6_final.odb,$(TOP_REVB_SDC),ports_b_budget_b)

top-revb-timing: $(top_revb_reports)/6_final_timing_slow.rpt $(top_revb_reports)/6_final_timing_fast.rpt $(top_revb_reports)/ports.rpt

$(TOP_REVB_BUILD)/mbm_top_revb.png: $(top_revb_stamps)/picture.sha $(top_revb_results)/6_final.gds
	STAGE_DEF=$(top_revb_results)/6_final.def PICTURE=$@ \
	  TECH_LEF=$(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	  CELL_LEFS="$(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef) $(TOP_REVB_PORT_VIEWS)/mbm_port.lef" \
	  $(PICTURE_RUN) $(TOP_FLOW)/picture.tcl > $(top_revb_logs)/picture.log 2>&1

top-revb-picture: $(TOP_REVB_BUILD)/mbm_top_revb.png

top-revb-final: top-revb-gds top-revb-timing top-revb-picture

top-revb-clean:
	rm -rf $(TOP_REVB_BUILD)
