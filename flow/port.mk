# ------------------------------------------------------------------
# port.mk : port partition from synthesis to placement
# ------------------------------------------------------------------

PORT_ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(PORT_ROOT)/tools/tools.mk

FLOW_HOME  ?= /opt/orfs/flow
PYTHON     ?= python3

PORT_BUILD ?= $(PORT_ROOT)/build/mbm_port
PORT_FLOW  := $(PORT_ROOT)/flow/mbm_port
PORT_SDC   := $(PORT_ROOT)/flow/constraints/mbm_port.sdc
PORT_PLAN  := $(PORT_ROOT)/flow/floorplan/floorplan.py
PORT_CHECK := $(PORT_ROOT)/flow/check_layout.py

PORT_RTL   ?= $(addprefix $(PORT_ROOT)/rtl/, \
                mbm_pkg.sv mbm_sram_256x64.sv mbm_clock_gate.sv mbm_sync.sv \
                mbm_ingress.sv mbm_queue_store.sv mbm_lookahead.sv mbm_backoff.sv \
                mbm_egress.sv mbm_port.sv)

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
PORT_LEFS  := $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
              $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef
PORT_TECH_LEF := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef

# Flops without a scan twin stay out, and scan flops come only from the
# swap after the floorplan. The platform list is restated for the layout
# because the platform overwrites DONT_USE_CELLS unless make is given it.
PORT_NO_SCAN_TWIN := DFFHQx4* DFFLQx4* DFFASRHQNx1*
PORT_SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* $(PORT_NO_SCAN_TWIN)
PORT_FLOW_DONT_USE  := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* $(PORT_NO_SCAN_TWIN)

# ==================================================================
# Stage runner
# ==================================================================

port_flow = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
              DESIGN_CONFIG=$(PORT_FLOW)/config.mk PORT_BUILD=$(PORT_BUILD) \
              RESULTS_DIR=$(results) LOG_DIR=$(logs) REPORTS_DIR=$(PORT_BUILD)/reports \
              OBJECTS_DIR=$(PORT_BUILD)/objects \
              FLOW_HOME=$(FLOW_HOME) OPENROAD_EXE=$(OPENROAD_EXE) \
              'DONT_USE_CELLS=$(PORT_FLOW_DONT_USE)'

port_def = STAGE_ODB=$(results)/$(1).odb STAGE_DEF=$(results)/$(1).def \
             $(PNR_RUN) $(PORT_FLOW)/write_def.tcl > $(logs)/$(1)_def.log 2>&1

# A stamp holds the hash of a stage's inputs and settings, and is written
# only when that hash changes, so a stage reruns on changed content alone.
define port_stamp
	@mkdir -p $(stamps)
	@{ sha256sum $(1) | sed 's| .*/| |'; echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef

.PHONY: port-synth port-floorplan port-gpl port-place port-views port-picture port-clean FORCE
FORCE:

# ==================================================================
# Synthesis
# ==================================================================

$(stamps)/synth.sha: FORCE
	$(call port_stamp,$(PORT_RTL) $(TOOLS_DIR)/synth.tcl $(PORT_SDC),$(PORT_SS_LIBS) $(PORT_SYNTH_DONT_USE))

$(results)/1_synth.odb: $(stamps)/synth.sha
	@mkdir -p $(results) $(logs) $(PORT_BUILD)/synth
	rm -rf $(PORT_BUILD)/synth/stages
	SYNTH_TOP=mbm_port SYNTH_RTL="$(PORT_RTL)" SYNTH_LIBS="$(PORT_SS_LIBS)" \
	  SYNTH_SDC=$(PORT_SDC) SYNTH_DONT_USE="$(PORT_SYNTH_DONT_USE)" SYNTH_THREADS=4 \
	  SYNTH_NETLIST=$(PORT_BUILD)/synth/mbm_port.v SYNTH_STAGES=$(PORT_BUILD)/synth/stages \
	  SYNTH_REPORTS=$(PORT_BUILD)/synth \
	  $(SYNTH_RUN) > $(logs)/1_synth_netlist.log 2>&1 || { tail -30 $(logs)/1_synth_netlist.log; exit 1; }
	cp $(PORT_BUILD)/synth/mbm_port.v $(results)/1_2_yosys.v
	cp $(PORT_SDC) $(results)/1_2_yosys.sdc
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
	$(call port_stamp,$(stamps)/floorplan.sha $(PORT_FLOW)/scan_stitch.tcl $(PORT_FLOW)/config.mk,)

$(results)/3_3_place_gp.odb: $(stamps)/gpl.sha $(results)/2_floorplan.odb
	$(port_flow) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(call port_def,3_3_place_gp)

$(PORT_BUILD)/checks/gpl.pass: $(results)/3_3_place_gp.odb $(PORT_FLOW)/check_gpl.tcl $(PORT_CHECK)
	@mkdir -p $(dir $@)
	for mode in func shift; do \
	  STAGE_ODB=$< SDC_FILE=$(PORT_SDC) FLOORPLAN_PLAN=$(PORT_BUILD)/floorplan.tcl \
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
	  -o $(port_eq)/in/ref.v $(PORT_RTL) > $(logs)/eq_reference.log 2>&1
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
	STAGE_ODB=$@ SDC_FILE=$(PORT_SDC) REPORT=$(PORT_BUILD)/reports/3_place_timing.rpt \
	  SLOW_LIBS="$(PORT_SS_LIBS)" PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  $(PNR_RUN) $(PORT_FLOW)/report_timing.tcl > $(logs)/3_place_timing.log 2>&1
	head -6 $(PORT_BUILD)/reports/3_place_timing.rpt
	$(PYTHON) $(PORT_CHECK) --level mbm_port --def $(results)/3_place.def \
	  --plan $(PORT_BUILD)/floorplan.json --config $(PORT_FLOW)/config.mk \
	  --lef $(PORT_LEFS) --stage detailed

port-place: $(results)/3_place.odb

# ==================================================================
# Views for the top and a picture
# ==================================================================

$(PORT_BUILD)/views/mbm_port.lef: $(results)/3_place.odb
	@mkdir -p $(dir $@)
	STAGE_ODB=$< SDC_FILE=$(PORT_SDC) VIEW_CORNER=fast VIEW_DIR=$(dir $@) \
	  VIEW_LIBS="$(PORT_FF_LIBS)" PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  $(PNR_RUN) $(PORT_FLOW)/views.tcl > $(logs)/views_fast.log 2>&1
	STAGE_ODB=$< SDC_FILE=$(PORT_SDC) VIEW_CORNER=slow VIEW_DIR=$(dir $@) \
	  VIEW_LIBS="$(PORT_SS_LIBS)" PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  $(PNR_RUN) $(PORT_FLOW)/views.tcl > $(logs)/views_slow.log 2>&1

port-views: $(PORT_BUILD)/views/mbm_port.lef

$(PORT_BUILD)/mbm_port.png: $(results)/3_place.odb
	STAGE_DEF=$(results)/3_place.def PICTURE=$@ PICTURE_LEFS="$(PORT_TECH_LEF) $(PORT_LEFS)" \
	  $(PICTURE_RUN) $(PORT_FLOW)/picture.tcl > $(logs)/picture.log 2>&1
	test -s $@

port-picture: $(PORT_BUILD)/mbm_port.png

port-clean:
	rm -rf $(PORT_BUILD)
