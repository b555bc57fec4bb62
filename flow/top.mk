# ------------------------------------------------------------------
# top.mk : top level from synthesis to placement
# ------------------------------------------------------------------

TOP_ROOT   := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(TOP_ROOT)/tools/tools.mk

FLOW_HOME  ?= /opt/orfs/flow
PYTHON     ?= python3

TOP_BUILD  ?= $(TOP_ROOT)/build/mbm_top
TOP_FLOW   := $(TOP_ROOT)/flow/mbm_top
TOP_SDC    := $(TOP_ROOT)/flow/constraints/mbm_top.sdc
TOP_PLAN   := $(TOP_ROOT)/flow/floorplan/floorplan.py

# Partition abstract: outline and pins from its floorplan, LEF and timing
# views from its placed layout.
TOP_PORT_VIEWS ?= $(TOP_ROOT)/build/mbm_port/views
TOP_PORT_PLAN ?= $(TOP_ROOT)/build/mbm_port/floorplan.json
TOP_PORT_LEF  := $(TOP_PORT_VIEWS)/mbm_port.lef
TOP_PORT_SLOW := $(TOP_PORT_VIEWS)/mbm_port_slow.lib
TOP_PORT_FAST := $(TOP_PORT_VIEWS)/mbm_port_fast.lib
TOP_PORT_GDS  ?= $(TOP_ROOT)/build/mbm_port/results/6_final.gds

# Sources of the layout. The partition's RTL is read for its ports alone.
TOP_RTL    ?= $(addprefix $(TOP_ROOT)/rtl/, \
                mbm_pkg.sv mbm_clock_gate.sv mbm_sync.sv mbm_reset_sync.sv mbm_reset_gate.sv \
                mbm_arbiter.sv mbm_crossbar.sv mbm_spill.sv mbm_apb_regs.sv \
                mbm_port.sv mbm_top.sv)

# A speed grade passes its own sources and spare points
TOP_BASE_RTL            ?= $(TOP_RTL)
TOP_BASE_SPARE_CLUSTERS ?= $(TOP_ROOT)/flow/spares/clusters.py

# After detailed routing the spare flops' clocks are moved, and then the
# routed repair runs. TOP_ROUTE_INPUTS names the files that the hook reads.
TOP_ROUTE_HOOK   := $(TOP_ROOT)/flow/spares/route_post.tcl
TOP_ROUTE_INPUTS := $(TOP_ROOT)/flow/spares/spare_clock.tcl $(PNR_ROUTE_HOOK)

top_results := $(TOP_BUILD)/results
top_logs    := $(TOP_BUILD)/logs
top_stamps  := $(TOP_BUILD)/stamps

# ==================================================================
# Libraries and cells
# ==================================================================

top_asap7 := $(FLOW_HOME)/platforms/asap7/lib/NLDM
TOP_SS_LIBS := $(foreach vt,LVT RVT SLVT, \
                 $(top_asap7)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                 $(top_asap7)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                 $(top_asap7)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
                 $(top_asap7)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
                 $(top_asap7)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)

# Flops without a scan twin stay out but for the reset synchronizers,
# which the RTL instantiates. Scan flops come only from the swap.
TOP_NO_SCAN_TWIN   := DFFHQx4* DFFLQx4*
TOP_SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* $(TOP_NO_SCAN_TWIN)
TOP_FLOW_DONT_USE  := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFASRHQNx1* $(TOP_NO_SCAN_TWIN)

# ==================================================================
# Stage runner
# ==================================================================

top_flow = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
             DESIGN_CONFIG=$(TOP_FLOW)/config.mk TOP_BUILD=$(TOP_BUILD) \
             PORT_VIEWS=$(TOP_PORT_VIEWS) \
             RESULTS_DIR=$(top_results) LOG_DIR=$(top_logs) REPORTS_DIR=$(TOP_BUILD)/reports \
             OBJECTS_DIR=$(TOP_BUILD)/objects \
             POST_DETAIL_ROUTE_TCL=$(TOP_ROUTE_HOOK) ROUTE_REPAIR_TCL=$(PNR_ROUTE_HOOK) \
             TOP_PORT_GDS=$(TOP_PORT_GDS) SPARE_CLUSTERS=$(TOP_BASE_SPARE_CLUSTERS) \
             FLOW_HOME=$(FLOW_HOME) OPENROAD_EXE=$(OPENROAD_EXE) \
             'DONT_USE_CELLS=$(TOP_FLOW_DONT_USE)'

# Stages after the tree read the constraints again with the tree flag set,
# so that the port budgets keep their reference pins.
top_sdc_after_tree = printf 'set ::clock_tree_built 1\nsource %s\n' $(TOP_SDC) > $(top_results)/$(1).sdc

top_def = STAGE_ODB=$(top_results)/$(1).odb STAGE_DEF=$(top_results)/$(1).def \
            $(PNR_RUN) $(TOP_FLOW)/write_def.tcl > $(top_logs)/$(1)_def.log 2>&1

# A stamp holds the hash of a stage's inputs and settings, and is written
# only when that hash changes, so a stage reruns on changed content alone.
# Stamps are written under make -n too, as in port.mk.
define top_stamp
	+@mkdir -p $(@D)
	+@{ sha256sum $(1) | sed 's| .*/| |'; echo '$(2)'; } | sha256sum > $@.new
	+@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef

.PHONY: top-synth top-floorplan top-place top-cts top-route top-gds top-final top-timing top-final-timing top-picture top-clean FORCE
FORCE:

# ==================================================================
# Synthesis
# ==================================================================

# The layout settings count too, because the flow's synthesis stage writes
# the constraints as its environment reads them, and the later stages
# start from that copy.
$(top_stamps)/synth.sha: FORCE
	$(call top_stamp,$(TOP_BASE_RTL) $(TOOLS_DIR)/synth_top.tcl $(TOP_SDC) $(TOP_PORT_SLOW) $(TOP_FLOW)/config.mk,$(TOP_SS_LIBS) $(TOP_SYNTH_DONT_USE))

$(TOP_BUILD)/mbm_top.synth.v: $(top_stamps)/synth.sha
	@mkdir -p $(top_logs) $(TOP_BUILD)/synth
	rm -rf $(TOP_BUILD)/synth/stages
	SYNTH_RTL="$(TOP_BASE_RTL)" SYNTH_LIBS="$(TOP_SS_LIBS)" SYNTH_PORT_LIB=$(TOP_PORT_SLOW) \
	  SYNTH_SDC=$(TOP_SDC) SYNTH_DONT_USE="$(TOP_SYNTH_DONT_USE)" SYNTH_THREADS=4 \
	  SYNTH_NETLIST=$@.new SYNTH_STAGES=$(TOP_BUILD)/synth/stages \
	  SYNTH_REPORTS=$(TOP_BUILD)/synth \
	  $(SYNTH_TOP_RUN) > $(top_logs)/1_synth_netlist.log 2>&1 || { tail -30 $(top_logs)/1_synth_netlist.log; exit 1; }
	mv $@.new $@

$(top_results)/1_synth.odb: $(TOP_BUILD)/mbm_top.synth.v
	@mkdir -p $(top_results)
	cp $< $(top_results)/1_2_yosys.v
	cp $(TOP_SDC) $(top_results)/1_2_yosys.sdc
	$(top_flow) do-1_synth

top-synth: $(top_results)/1_synth.odb

# ==================================================================
# Floorplan, scan swap, partitions, power grid and keep-outs
# ==================================================================

$(top_stamps)/floorplan.sha: $(top_stamps)/synth.sha FORCE
	$(call top_stamp,$(top_stamps)/synth.sha $(TOP_PLAN) $(TOP_PORT_PLAN) $(TOP_PORT_LEF) $(TOP_FLOW)/config.mk \
	  $(TOP_FLOW)/pins.tcl $(TOP_FLOW)/scan_swap.tcl $(TOP_FLOW)/partitions.tcl \
	  $(TOP_FLOW)/pdn.tcl $(TOP_FLOW)/blockages.tcl $(TOP_FLOW)/dont_use.tcl,$(TOP_FLOW_DONT_USE))

# The floorplan reads the copy of the netlist in results
$(top_results)/2_floorplan.odb: $(top_stamps)/floorplan.sha $(top_results)/1_synth.odb
	$(PYTHON) $(TOP_PLAN) --level mbm_top --netlist $(top_results)/1_2_yosys.v \
	  --libs $(TOP_SS_LIBS) $(TOP_PORT_SLOW) --partition $(TOP_PORT_PLAN) --out $(TOP_BUILD)/floorplan
	$(top_flow) do-floorplan
	$(call top_def,2_floorplan)

top-floorplan: $(top_results)/2_floorplan.odb

# ==================================================================
# Placement with the scan stitch
# ==================================================================

$(top_stamps)/place.sha: $(top_stamps)/floorplan.sha FORCE
	$(call top_stamp,$(top_stamps)/floorplan.sha $(TOP_FLOW)/port_regions.tcl $(TOP_FLOW)/scan_stitch.tcl \
	  $(TOP_FLOW)/repair_place.tcl $(TOP_FLOW)/config.mk $(TOP_ROOT)/flow/spares/spares.tcl \
	  $(TOP_BASE_SPARE_CLUSTERS),)

$(top_results)/3_place.odb: $(top_stamps)/place.sha $(top_results)/2_floorplan.odb
	$(top_flow) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(call top_def,3_3_place_gp)
	$(top_flow) do-3_4_place_resized do-3_5_place_dp do-3_place.sdc
	STAGE_ODB=$(top_results)/3_5_place_dp.odb STAGE_SDC=$(top_results)/3_place.sdc \
	  STAGE_OUT=$(top_results)/3_6_place_repair.odb SLOW_LIBS="$(TOP_SS_LIBS) $(TOP_PORT_SLOW)" \
	  DONT_USE_CELLS='$(TOP_FLOW_DONT_USE)' FLOW_HOME=$(FLOW_HOME) MBM_SCAN_FREE=1 \
	  $(PNR_RUN) $(TOP_FLOW)/repair_place.tcl > $(top_logs)/3_6_place_repair.log 2>&1 \
	  || { tail -30 $(top_logs)/3_6_place_repair.log; exit 1; }
	cp $(top_results)/3_6_place_repair.odb $(top_results)/3_place.odb
	$(call top_def,3_place)

top-place: $(top_results)/3_place.odb

# ==================================================================
# Clock tree, then setup and hold repair on the built tree
# ==================================================================

$(top_stamps)/cts.sha: $(top_stamps)/place.sha FORCE
	$(call top_stamp,$(top_stamps)/place.sha $(TOP_FLOW)/clock_trunk.tcl $(TOP_FLOW)/post_cts.tcl \
	  $(TOP_FLOW)/config.mk $(TOP_SDC) $(TOP_PORT_FAST),)

$(top_results)/4_cts.odb: $(top_stamps)/cts.sha $(top_results)/3_place.odb
	$(top_flow) do-4_1_cts do-4_cts > $(top_logs)/4_cts_make.log 2>&1 || { tail -30 $(top_logs)/4_cts_make.log; exit 1; }
	$(call top_sdc_after_tree,4_cts)
	$(call top_def,4_cts)

top-cts: $(top_results)/4_cts.odb

# ==================================================================
# Global route, detailed route and filler cells
# ==================================================================

$(top_stamps)/route.sha: $(top_stamps)/cts.sha FORCE
	$(call top_stamp,$(top_stamps)/cts.sha $(TOP_FLOW)/config.mk $(TOP_ROUTE_HOOK) $(TOP_ROUTE_INPUTS),)

# Global route stops on overflow, so a finished stage has none.
$(top_results)/5_1_grt.odb: $(top_stamps)/route.sha $(top_results)/4_cts.odb
	$(top_flow) do-5_1_grt > $(top_logs)/5_1_grt_make.log 2>&1 || { tail -30 $(top_logs)/5_1_grt_make.log; exit 1; }
	$(call top_sdc_after_tree,5_1_grt)
	$(call top_def,5_1_grt)

$(top_results)/5_route.odb: $(top_results)/5_1_grt.odb
	$(top_flow) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc \
	  > $(top_logs)/5_route_make.log 2>&1 || { tail -30 $(top_logs)/5_route_make.log; exit 1; }
	$(call top_def,5_2_route)
	$(call top_def,5_route)

top-route: $(top_results)/5_route.odb

# ==================================================================
# Final database, parasitics and the GDS with the partitions merged
# ==================================================================

$(top_stamps)/final.sha: $(top_stamps)/route.sha FORCE
	$(call top_stamp,$(top_stamps)/route.sha $(TOP_PORT_GDS) $(TOP_FLOW)/layer_rc.tcl,)

$(top_results)/6_final.gds: $(top_stamps)/final.sha $(top_results)/5_route.odb
	$(top_flow) do-finish > $(top_logs)/6_final_make.log 2>&1 || { tail -30 $(top_logs)/6_final_make.log; exit 1; }
	$(top_flow) do-gds > $(top_logs)/6_gds_make.log 2>&1 || { tail -30 $(top_logs)/6_gds_make.log; exit 1; }
	test -s $(top_results)/6_final.def
	test -s $@

top-gds: $(top_results)/6_final.gds

top-final: top-gds top-picture top-final-timing

# ==================================================================
# Timing at placement and a picture
# ==================================================================

$(top_stamps)/timing.sha: FORCE
	$(call top_stamp,$(TOP_FLOW)/report_timing.tcl $(TOP_SDC),)

$(top_stamps)/picture.sha: FORCE
	$(call top_stamp,$(TOP_FLOW)/picture.tcl,)

$(TOP_BUILD)/reports/3_place_timing.rpt: $(top_stamps)/timing.sha $(top_results)/3_place.odb
	@mkdir -p $(dir $@)
	STAGE_ODB=$(top_results)/3_place.odb SDC_FILE=$(TOP_SDC) REPORT=$@ TIMING_LIBS="$(TOP_SS_LIBS) $(TOP_PORT_SLOW)" \
	  FLOW_HOME=$(FLOW_HOME) PARASITICS=placement \
	  $(PNR_RUN) $(TOP_FLOW)/report_timing.tcl > $(top_logs)/3_place_timing.log 2>&1 \
	  || { tail -30 $(top_logs)/3_place_timing.log; exit 1; }

# Routed timing at each corner, on extracted wires
$(TOP_BUILD)/reports/6_final_timing_%.rpt: $(top_stamps)/timing.sha $(top_results)/6_final.gds
	@mkdir -p $(dir $@)
	STAGE_ODB=$(top_results)/6_final.odb SDC_FILE=$(TOP_SDC) REPORT=$@ FLOW_HOME=$(FLOW_HOME) \
	  TIMING_LIBS="$(if $(filter fast,$*),$(subst _SS_,_FF_,$(TOP_SS_LIBS)) $(TOP_PORT_FAST),$(TOP_SS_LIBS) $(TOP_PORT_SLOW))" \
	  PARASITICS=extracted \
	  $(PNR_RUN) $(TOP_FLOW)/report_timing.tcl > $(top_logs)/6_final_timing_$*.log 2>&1 \
	  || { tail -30 $(top_logs)/6_final_timing_$*.log; exit 1; }

top-timing: $(TOP_BUILD)/reports/3_place_timing.rpt
top-final-timing: $(TOP_BUILD)/reports/6_final_timing_slow.rpt $(TOP_BUILD)/reports/6_final_timing_fast.rpt

$(TOP_BUILD)/mbm_top.png: $(top_stamps)/picture.sha $(top_results)/6_final.gds
	STAGE_DEF=$(top_results)/6_final.def PICTURE=$@ \
	  TECH_LEF=$(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	  CELL_LEFS="$(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef) $(TOP_PORT_LEF)" \
	  $(PICTURE_RUN) $(TOP_FLOW)/picture.tcl > $(top_logs)/picture.log 2>&1

top-picture: $(TOP_BUILD)/mbm_top.png

top-clean:
	rm -rf $(TOP_BUILD)

# ==================================================================
# Congestion of a saved stage, by region and layer
# ==================================================================

# $(TOP_BUILD)/congestion/STAGE.txt and .png from a global route of
# results/STAGE.odb, kept with its overflow
$(TOP_BUILD)/congestion/%.txt: $(top_results)/%.odb $(TOP_FLOW)/global_route.tcl $(TOP_FLOW)/congestion.py
	@mkdir -p $(dir $@)
	STAGE_ODB=$< GUIDE_FILE=$(TOP_BUILD)/congestion/$*.guide CONGESTION_FILE=$(TOP_BUILD)/congestion/$*.rpt \
	  SDC_FILE=$(TOP_SDC) TIMING_LIBS="$(TOP_SS_LIBS) $(TOP_PORT_SLOW)" FLOW_HOME=$(FLOW_HOME) \
	  $(if $(filter 3_%,$*),,TREE_BUILT=1) \
	  $(PNR_RUN) $(TOP_FLOW)/global_route.tcl > $(TOP_BUILD)/congestion/$*.log 2>&1 \
	  || { tail -30 $(TOP_BUILD)/congestion/$*.log; exit 1; }
	$(PYTHON) $(TOP_FLOW)/congestion.py --guides $(TOP_BUILD)/congestion/$*.guide \
	  --plan $(TOP_BUILD)/floorplan/floorplan.json --report $@.new --picture $(TOP_BUILD)/congestion/$*.png \
	  --overflow $(TOP_BUILD)/congestion/$*.rpt --title "global route of $*" > /dev/null
	sed -n '/GRT-0096/,/Total wirelength/p' $(TOP_BUILD)/congestion/$*.log >> $@.new
	grep -h 'GRT-9010\|GRT-9011' $(TOP_BUILD)/congestion/$*.log >> $@.new || true
	mv $@.new $@

.PRECIOUS: $(TOP_BUILD)/congestion/%.txt
top-congestion-%: $(TOP_BUILD)/congestion/%.txt
	@cat $<

