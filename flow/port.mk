# ------------------------------------------------------------------
# port.mk : port partition from synthesis to GDS and views
# ------------------------------------------------------------------

PORT_ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(PORT_ROOT)/tools/tools.mk

FLOW_HOME  ?= /opt/orfs/flow
PYTHON     ?= python3

PORT_BUILD ?= $(PORT_ROOT)/build/mbm_port
PORT_FLOW  := $(PORT_ROOT)/flow/mbm_port
PORT_PLAN  := $(PORT_ROOT)/flow/floorplan/floorplan.py
PORT_CHECK := $(PORT_ROOT)/flow/check_layout.py

# Sources of the layout
PORT_SDC   := $(PORT_ROOT)/flow/constraints/mbm_port.sdc
PORT_RTL   ?= $(addprefix $(PORT_ROOT)/rtl/, \
                mbm_pkg.sv mbm_sram_256x64.sv mbm_clock_gate.sv mbm_sync.sv \
                mbm_ingress.sv mbm_queue_store.sv mbm_lookahead.sv mbm_backoff.sv \
                mbm_egress.sv mbm_port.sv)

# A speed grade passes its own constraints, sources and spare points
PORT_BASE_SDC            ?= $(PORT_SDC)
PORT_BASE_RTL            ?= $(PORT_RTL)
PORT_BASE_SPARE_CLUSTERS ?= $(PORT_ROOT)/flow/spares/clusters.py

# Scripts that the hooks source, counted in the stamps of the stages
# after placement
PORT_HOOK_SCRIPTS ?= $(PORT_ROOT)/flow/mbm_port/repair_steps.tcl $(PORT_ROOT)/flow/mbm_port/area_recovery.tcl

results    := $(PORT_BUILD)/results
logs       := $(PORT_BUILD)/logs
stamps     := $(PORT_BUILD)/stamps

# ==================================================================
# Libraries and cells
# ==================================================================

asap7_lib  := $(FLOW_HOME)/platforms/asap7/lib/NLDM
PORT_SS_LIBS := $(foreach vt,LVT RVT SLVT, \
                  $(asap7_lib)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                  $(asap7_lib)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                  $(asap7_lib)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
                  $(asap7_lib)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
                  $(asap7_lib)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
                $(asap7_lib)/fakeram_256x64.lib
PORT_FF_LIBS := $(subst _SS_,_FF_,$(PORT_SS_LIBS))
PORT_TT_LIBS := $(subst _SS_,_TT_,$(PORT_SS_LIBS))
PORT_LEFS  := $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
              $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef
PORT_TECH_LEF := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef

# Flops without a scan twin stay out, and scan flops come only from the
# swap after the floorplan. The platform list is restated for the layout
# because the platform overwrites DONT_USE_CELLS unless make is given it.
# The weak xp gates stay out of the layout too, but the HB delay cells
# are free for hold repair, which pads a path with less area per
# picosecond with them than with buffers and keeps the partition in its
# utilization band.
PORT_NO_SCAN_TWIN := DFFHQx4* DFFLQx4* DFFASRHQNx1*
PORT_WEAK_CELLS   := *x1p*_ASAP7* A2O1A1*xp*_ASAP7* AOI*xp*_ASAP7* FILLERxp*_ASAP7* HAxp*_ASAP7* \
                     INVxp*_ASAP7* MAJIxp*_ASAP7* NAND*xp*_ASAP7* NOR*xp*_ASAP7* O2A1O1*xp*_ASAP7* \
                     OAI*xp*_ASAP7* XNOR2xp*_ASAP7* XOR2xp*_ASAP7*
PORT_SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* $(PORT_NO_SCAN_TWIN)
PORT_FLOW_DONT_USE  := $(PORT_WEAK_CELLS) SDF* ICG* $(PORT_NO_SCAN_TWIN)

# ==================================================================
# Stage runner
# ==================================================================

port_flow = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
              DESIGN_CONFIG=$(PORT_FLOW)/config.mk PORT_BUILD=$(PORT_BUILD) \
              RESULTS_DIR=$(results) LOG_DIR=$(logs) REPORTS_DIR=$(PORT_BUILD)/reports \
              OBJECTS_DIR=$(PORT_BUILD)/objects POST_DETAIL_ROUTE_TCL=$(PNR_ROUTE_HOOK) \
              SDC_FILE=$(PORT_BASE_SDC) PORT_SDC_FILE=$(PORT_BASE_SDC) \
              SPARE_CLUSTERS=$(PORT_BASE_SPARE_CLUSTERS) \
              FLOW_HOME=$(FLOW_HOME) OPENROAD_EXE=$(OPENROAD_EXE) \
              'DONT_USE_CELLS=$(PORT_FLOW_DONT_USE)'

port_def = STAGE_ODB=$(results)/$(1).odb STAGE_DEF=$(results)/$(1).def \
             $(PNR_RUN) $(PORT_FLOW)/write_def.tcl > $(logs)/$(1)_def.log 2>&1

# After the tree, the stage constraints read the SDC again, so that the
# port budgets count from the register nearest the mean clock arrival of
# the layout at hand. A written SDC keeps the reference register of the
# stage that wrote it, and OpenSTA cannot replace such a delay later.
port_sdc_after_tree = printf 'set ::clock_tree_built 1\nsource %s\n' $(PORT_BASE_SDC) > $(results)/$(1).sdc

# $(call port_timing,stage,corner,libraries,parasitics)
port_timing = STAGE_ODB=$(results)/$(1).odb SDC_FILE=$(PORT_BASE_SDC) \
                REPORT=$(PORT_BUILD)/reports/$(1)_timing_$(2).rpt TIMING_CORNER=$(2) \
                TIMING_LIBS="$(3)" PARASITICS=$(4) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
                $(PNR_RUN) $(PORT_FLOW)/report_timing.tcl > $(logs)/$(1)_timing_$(2).log 2>&1 \
              || { tail -20 $(logs)/$(1)_timing_$(2).log; exit 1; }; \
              sed -n 2,12p $(PORT_BUILD)/reports/$(1)_timing_$(2).rpt

# A stamp holds the hash of a stage's inputs and settings, and is written
# only when that hash changes, so a stage reruns on changed content alone.
# Stamps are written under make -n as well, because make would otherwise
# take every stamp as new and list the whole flow.
define port_stamp
	+@mkdir -p $(@D)
	+@{ sha256sum $(1) | sed 's| .*/| |'; echo '$(2)'; } | sha256sum > $@.new
	+@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef

.PHONY: port-synth port-floorplan port-gpl port-place port-cts port-route port-gds port-views \
        port-final port-picture port-clean FORCE
FORCE:

# ==================================================================
# Synthesis
# ==================================================================

$(stamps)/synth.sha: FORCE
	$(call port_stamp,$(PORT_BASE_RTL) $(TOOLS_DIR)/synth.tcl $(PORT_BASE_SDC),$(PORT_SS_LIBS) $(PORT_SYNTH_DONT_USE))

$(results)/1_synth.odb: $(stamps)/synth.sha
	@mkdir -p $(results) $(logs) $(PORT_BUILD)/synth
	rm -rf $(PORT_BUILD)/synth/stages
	SYNTH_TOP=mbm_port SYNTH_RTL="$(PORT_BASE_RTL)" SYNTH_LIBS="$(PORT_SS_LIBS)" \
	  SYNTH_SDC=$(PORT_BASE_SDC) SYNTH_DONT_USE="$(PORT_SYNTH_DONT_USE)" SYNTH_THREADS=4 \
	  SYNTH_NETLIST=$(PORT_BUILD)/synth/mbm_port.v SYNTH_STAGES=$(PORT_BUILD)/synth/stages \
	  SYNTH_REPORTS=$(PORT_BUILD)/synth \
	  $(SYNTH_RUN) > $(logs)/1_synth_netlist.log 2>&1 || { tail -30 $(logs)/1_synth_netlist.log; exit 1; }
	cp $(PORT_BUILD)/synth/mbm_port.v $(results)/1_2_yosys.v
	cp $(PORT_BASE_SDC) $(results)/1_2_yosys.sdc
	$(port_flow) do-1_synth

port-synth: $(results)/1_synth.odb

# ==================================================================
# Floorplan, scan swap, macros, taps and power grid
# ==================================================================

$(stamps)/floorplan.sha: $(stamps)/synth.sha FORCE
	$(call port_stamp,$(stamps)/synth.sha $(PORT_PLAN) $(PORT_FLOW)/config.mk \
	  $(PORT_FLOW)/pins.tcl $(PORT_FLOW)/scan_swap.tcl $(PORT_FLOW)/macros.tcl \
	  $(PORT_FLOW)/pdn.tcl,$(PORT_FLOW_DONT_USE))

$(results)/2_floorplan.odb: $(stamps)/floorplan.sha $(results)/1_synth.odb
	$(PYTHON) $(PORT_PLAN) --level mbm_port --netlist $(results)/1_2_yosys.v \
	  --libs $(PORT_SS_LIBS) --out $(PORT_BUILD)
	$(port_flow) do-floorplan
	$(call port_def,2_floorplan)

port-floorplan: $(results)/2_floorplan.odb

# ==================================================================
# Global placement with the scan stitch
# ==================================================================

$(stamps)/gpl.sha: $(stamps)/floorplan.sha FORCE
	$(call port_stamp,$(stamps)/floorplan.sha $(PORT_FLOW)/scan_stitch.tcl $(PORT_FLOW)/config.mk \
	  $(PORT_ROOT)/flow/spares/spares.tcl $(PORT_BASE_SPARE_CLUSTERS),)

$(results)/3_3_place_gp.odb: $(stamps)/gpl.sha $(results)/2_floorplan.odb
	$(port_flow) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(call port_def,3_3_place_gp)

$(stamps)/checks.sha: FORCE
	$(call port_stamp,$(PORT_FLOW)/check_gpl.tcl $(PORT_CHECK) $(PORT_BASE_SDC),)

$(PORT_BUILD)/checks/gpl.pass: $(stamps)/checks.sha $(results)/3_3_place_gp.odb
	@mkdir -p $(dir $@)
	for mode in func shift; do \
	  STAGE_ODB=$(results)/3_3_place_gp.odb SDC_FILE=$(PORT_BASE_SDC) FLOORPLAN_PLAN=$(PORT_BUILD)/floorplan.tcl \
	    SLOW_LIBS="$(PORT_SS_LIBS)" CHECK_MODE=$$mode \
	    $(PNR_RUN) $(PORT_FLOW)/check_gpl.tcl > $(logs)/3_3_check_$$mode.log 2>&1 \
	    || { grep -A3 '^FAIL' $(logs)/3_3_check_$$mode.log | head -40; exit 1; }; \
	done
	$(PYTHON) $(PORT_CHECK) --level mbm_port --def $(results)/3_3_place_gp.def \
	  --plan $(PORT_BUILD)/floorplan.json --config $(PORT_FLOW)/config.mk \
	  --lef $(PORT_LEFS) --stage global
	touch $@

# ==================================================================
# Equivalence of the stitched netlist
# ==================================================================

port_eq = $(shell realpath -m $(PORT_BUILD)/eq)

$(PORT_BUILD)/eq/pass: $(results)/3_3_place_gp.odb
	rm -rf $(port_eq) && mkdir -p $(port_eq)/in
	STAGE_ODB=$< NETLIST=$(port_eq)/in/net.v \
	  $(PNR_RUN) $(PORT_FLOW)/eq_netlist.tcl > $(logs)/eq_netlist.log 2>&1
	$(SYNTH_REFERENCE) mbm_port $(addprefix --lib ,$(PORT_SS_LIBS)) --remove-port scan_out \
	  -o $(port_eq)/in/ref.v $(PORT_BASE_RTL) > $(logs)/eq_reference.log 2>&1
	cp -r $(PORT_BUILD)/synth/stages $(port_eq)/in/stages
	$(call EQ_JOB,$(port_eq),mbm_port,$(PORT_SS_LIBS),clk)
	cd $(port_eq) && $(EQ_RUN) > $(logs)/eq.log 2>&1 || { tail -20 $(logs)/eq.log; exit 1; }
	touch $@

port-gpl: $(PORT_BUILD)/checks/gpl.pass $(PORT_BUILD)/eq/pass

# ==================================================================
# Repair and detailed placement
# ==================================================================

$(stamps)/place.sha: $(stamps)/gpl.sha FORCE
	$(call port_stamp,$(stamps)/gpl.sha $(PORT_FLOW)/config.mk,)

$(results)/3_place.odb: $(stamps)/place.sha $(results)/3_3_place_gp.odb
	$(port_flow) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(call port_def,3_place)
	@$(call port_timing,3_place,slow,$(PORT_SS_LIBS),placement)
	$(PYTHON) $(PORT_CHECK) --level mbm_port --def $(results)/3_place.def \
	  --plan $(PORT_BUILD)/floorplan.json --config $(PORT_FLOW)/config.mk \
	  --lef $(PORT_LEFS) --stage detailed

port-place: $(results)/3_place.odb

# ==================================================================
# Clock tree and repair at both corners
# ==================================================================

$(stamps)/cts.sha: $(stamps)/place.sha FORCE
	$(call port_stamp,$(stamps)/place.sha $(PORT_FLOW)/config.mk $(PORT_FLOW)/cts_pre.tcl \
	  $(PORT_FLOW)/cts_post.tcl $(PORT_BASE_SDC) $(PORT_HOOK_SCRIPTS),)

$(results)/4_cts.odb: $(stamps)/cts.sha $(results)/3_place.odb
	$(port_flow) do-cts > $(logs)/4_cts_make.log 2>&1 || { tail -30 $(logs)/4_cts_make.log; exit 1; }
	$(call port_sdc_after_tree,4_cts)
	$(call port_def,4_cts)
	@$(call port_timing,4_cts,slow,$(PORT_SS_LIBS),clock_tree)
	@$(call port_timing,4_cts,fast,$(PORT_FF_LIBS),clock_tree)

port-cts: $(results)/4_cts.odb

# ==================================================================
# Global route, detailed route and filler cells
# ==================================================================

$(stamps)/route.sha: $(stamps)/cts.sha FORCE
	$(call port_stamp,$(stamps)/cts.sha $(PORT_FLOW)/config.mk $(PORT_FLOW)/grt_pre.tcl $(PNR_ROUTE_HOOK) \
	  $(PORT_HOOK_SCRIPTS),)

# Global route writes a congestion report only where gcell edges overflow,
# so a stage that leaves one fails and its database is set aside. With
# PORT_GRT_GATE at tracks, edges over the adjusted capacity pass as long as
# none is above its real tracks. The router also writes a report every
# fifth extra iteration (congestion-N.rpt) of a route that it then goes on
# improving, so only the final reports of the first route and of the
# incremental routes after each repair count.
PORT_GRT_GATE ?= capacity

$(results)/5_1_grt.odb: $(stamps)/route.sha $(results)/4_cts.odb
	rm -f $(PORT_BUILD)/reports/congestion*.rpt
	$(port_flow) do-5_1_grt > $(logs)/5_1_grt_make.log 2>&1 || { tail -30 $(logs)/5_1_grt_make.log; exit 1; }
	@if ls $(PORT_BUILD)/reports/congestion*.rpt 2> /dev/null | grep -qv '/congestion-[0-9]*\.rpt$$'; then \
	  if [ "$(PORT_GRT_GATE)" = tracks ] && $(call PNR_GRT_WITHIN_TRACKS,$(logs)/5_1_grt.log); then \
	    echo "global route: edges over the adjusted capacity, none above its real tracks"; \
	  else \
	    mv $@ $(results)/5_1_grt-overflow.odb; \
	    echo "FAIL global route overflow, see $(PORT_BUILD)/reports/congestion.rpt"; exit 1; \
	  fi; \
	fi
	$(call port_sdc_after_tree,5_1_grt)
	$(call port_def,5_1_grt)
	@$(call port_timing,5_1_grt,slow,$(PORT_SS_LIBS),global_route)
	@$(call port_timing,5_1_grt,fast,$(PORT_FF_LIBS),global_route)

$(results)/5_route.odb: $(results)/5_1_grt.odb
	$(port_flow) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc \
	  > $(logs)/5_route_make.log 2>&1 || { tail -30 $(logs)/5_route_make.log; exit 1; }
	$(call port_def,5_2_route)
	$(call port_def,5_route)
	@$(call port_timing,5_route,slow,$(PORT_SS_LIBS),extracted)
	@$(call port_timing,5_route,fast,$(PORT_FF_LIBS),extracted)
	$(PYTHON) $(PORT_CHECK) --level mbm_port --def $(results)/5_route.def \
	  --plan $(PORT_BUILD)/floorplan.json --config $(PORT_FLOW)/config.mk \
	  --lef $(PORT_LEFS) --stage routed

port-route: $(results)/5_route.odb

# ==================================================================
# Final database, netlist, parasitics and GDS
# ==================================================================

$(results)/6_final.gds: $(results)/5_route.odb
	$(port_flow) do-finish > $(logs)/6_final_make.log 2>&1 || { tail -30 $(logs)/6_final_make.log; exit 1; }
	$(port_flow) do-gds > $(logs)/6_gds_make.log 2>&1 || { tail -30 $(logs)/6_gds_make.log; exit 1; }
	test -s $(results)/6_final.def

port-gds: $(results)/6_final.gds

# ==================================================================
# Views for the top
# ==================================================================

# Each corner is written in a session of its own, into a scratch folder,
# and the set replaces the views only once every corner is written.
# $(call port_views,layout folder,constraints)
define port_views
	rm -rf $(1)/views.new && mkdir -p $(1)/views.new
	$(foreach corner,slow fast typ, \
	  STAGE_ODB=$(1)/results/6_final.odb SDC_FILE=$(2) VIEW_CORNER=$(corner) \
	    VIEW_DIR=$(1)/views.new PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	    VIEW_LIBS="$(PORT_$(if $(filter slow,$(corner)),SS,$(if $(filter fast,$(corner)),FF,TT))_LIBS)" \
	    $(PNR_RUN) $(PORT_FLOW)/views.tcl > $(1)/logs/views_$(corner).log 2>&1 \
	    || { tail -20 $(1)/logs/views_$(corner).log; exit 1; };)
	for view in mbm_port.lef mbm_port_slow.lib mbm_port_fast.lib mbm_port_typ.lib; do \
	  test -s $(1)/views.new/$$view || { echo "missing view $$view"; exit 1; }; \
	done
	rm -rf $(1)/views && mv $(1)/views.new $(1)/views
endef

$(stamps)/views.sha: $(stamps)/route.sha FORCE
	$(call port_stamp,$(stamps)/route.sha $(PORT_FLOW)/views.tcl $(PORT_BASE_SDC),)

$(PORT_BUILD)/views/mbm_port.lef: $(stamps)/views.sha $(results)/6_final.gds
	$(call port_views,$(PORT_BUILD),$(PORT_BASE_SDC))

port-views: $(PORT_BUILD)/views/mbm_port.lef

# ==================================================================
# Whole partition
# ==================================================================

port-final: port-gds port-views port-picture

# ==================================================================
# Picture
# ==================================================================

$(PORT_BUILD)/mbm_port.png: $(results)/6_final.gds
	STAGE_DEF=$(results)/6_final.def PICTURE=$@ PICTURE_LEFS="$(PORT_TECH_LEF) $(PORT_LEFS)" \
	  $(PICTURE_RUN) $(PORT_FLOW)/picture.tcl > $(logs)/picture.log 2>&1
	test -s $@

port-picture: $(PORT_BUILD)/mbm_port.png

port-clean:
	rm -rf $(PORT_BUILD)

