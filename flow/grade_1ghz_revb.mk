# ------------------------------------------------------------------
# grade_1ghz_revb.mk : revision B of the 1 GHz grade
# ------------------------------------------------------------------

# Revision B of the grade is the ECO of port_revb.mk and top_revb.mk on
# the grade's routed revision A. The sub-makes take the level runners of
# grade_1ghz.mk, so revision A is read with exactly its own settings and
# stamps, and add the revision B folders and constraints on top.
GRADE_PORT_REVB_BUILD ?= $(GRADE_ROOT)/build/mbm_port_1ghz_revb
GRADE_TOP_REVB_BUILD  ?= $(GRADE_ROOT)/build/mbm_top_1ghz_revb
GRADE_TOP_REVB_FLOW   := $(GRADE_ROOT)/flow/mbm_top_1ghz_revb
GRADE_PORT_REVB_SDC   := $(GRADE_ROOT)/flow/constraints/mbm_port_1ghz_revb.sdc
GRADE_TOP_REVB_SDC    := $(GRADE_ROOT)/flow/constraints/mbm_top_1ghz_revb.sdc

# ==================================================================
# ECO settings
# ==================================================================

# Setup margin of the dispatch outputs, in ps, for the mean clock arrival
# of the whole hierarchy. Flat timing of the grade reads these outputs
# 14 ps below the top's own timing, against 79 ps at 900 MHz, because the
# partitions' registers are clocked close to the top's. A margin of 110 ps
# resized 646 cells where 40 ps resized 171 and still left 36 ps flat.
GRADE_TOP_REVB_DISPATCH_MARGIN := 40

# ==================================================================
# Level runners
# ==================================================================

# GRADE_REVB_HOLD_A=1 takes revision A's routed layouts and partition
# views as they stand, so that revision B can be derived from a trial
# while the settings of revision A move on. Without it, a changed setting
# of revision A rebuilds revision A first.
grade_revb_hold = $(if $(GRADE_REVB_HOLD_A),$(addprefix -o ,$(GRADE_PORT_BUILD)/results/6_final.gds \
                    $(GRADE_PORT_BUILD)/views/mbm_port.lef $(GRADE_PORT_BUILD)/mbm_port.png \
                    $(GRADE_TOP_BUILD)/results/6_final.gds $(GRADE_TOP_BUILD)/results/2_floorplan.odb))

grade_port_revb_make = $(grade_port_make) -f $(GRADE_ROOT)/flow/port_revb.mk $(grade_revb_hold) \
                         PORT_REVB_BUILD=$(GRADE_PORT_REVB_BUILD) \
                         PORT_REVB_SDC=$(GRADE_PORT_REVB_SDC) PORT_REVB_BASE_SDC=$(GRADE_PORT_REVB_SDC)

grade_top_revb_make = $(grade_top_make) -f $(GRADE_ROOT)/flow/top_revb.mk $(grade_revb_hold) \
                        TOP_REVB_BUILD=$(GRADE_TOP_REVB_BUILD) TOP_REVB_FLOW=$(GRADE_TOP_REVB_FLOW) \
                        TOP_REVB_SDC=$(GRADE_TOP_REVB_SDC) \
                        TOP_REVB_PORT_VIEWS=$(GRADE_PORT_REVB_BUILD)/views \
                        TOP_REVB_PORT_GDS=$(GRADE_PORT_REVB_BUILD)/results/6_final.gds \
                        TOP_REVB_DISPATCH_MARGIN=$(GRADE_TOP_REVB_DISPATCH_MARGIN)

.PHONY: port-1ghz-revb top-1ghz-revb port-1ghz-revb-check

# port-1ghz-revb-STAGE and top-1ghz-revb-STAGE run the level's revision
# B target, such as eco, gds, views or compare in the partition and
# grt, repair, route, gds or timing at the top.
port-1ghz-revb-%:
	+$(grade_port_revb_make) port-revb-$*

top-1ghz-revb-%:
	+$(grade_top_revb_make) top-revb-$*

port-1ghz-revb: $(if $(GRADE_REVB_HOLD_A),,port-1ghz-final)
	+$(grade_port_revb_make) port-revb-final

top-1ghz-revb: $(if $(GRADE_REVB_HOLD_A),,top-1ghz) port-1ghz-revb
	+$(grade_top_revb_make) top-revb-final

# The partition's own check target names the 900 MHz configuration, so
# the grade runs the same groups here with its own.
port-1ghz-revb-check: port-1ghz-revb
	signoff run signoff/mbm_port_1ghz_revb.toml --only $(PORT_REVB_CHECK_GROUPS) \
	  --out $(GRADE_ROOT)/build/signoff/mbm_port_1ghz_revb_check

# ==================================================================
# Flat timing of revision B
# ==================================================================

# The hierarchy checks' flat timing and clock, as make revb-checks runs
# them, on the flow results of the grade's revision B, then the flat
# slack at SS of the port groups that revision B changes. The flow
# extracts one set of wires, which serves both corners, as in sign-off.
GRADE_REVB_FLAT := $(GRADE_TOP_REVB_BUILD)/checks

grade_revb_layouts = HIER_PORT_NETLIST=$(GRADE_PORT_REVB_BUILD)/results/6_final.v \
                     HIER_TOP_NETLIST=$(GRADE_TOP_REVB_BUILD)/results/6_final.v \
                     HIER_SDC=$(GRADE_TOP_REVB_SDC)
grade_revb_spef    = HIER_PORT_SPEF$(1)=$(GRADE_PORT_REVB_BUILD)/results/6_final.spef \
                     HIER_TOP_SPEF$(1)=$(GRADE_TOP_REVB_BUILD)/results/6_final.spef

.PHONY: flat-1ghz-revb

flat-1ghz-revb:
	@mkdir -p $(GRADE_REVB_FLAT) && rm -f $(GRADE_REVB_FLAT)/failed
	+$(MAKE) --no-print-directory -f $(GRADE_ROOT)/flow/checks/checks.mk -k hier-timing hier-clock \
	  CHECKS_BUILD=$(GRADE_REVB_FLAT) $(grade_revb_layouts) $(call grade_revb_spef,_SS) $(call grade_revb_spef,_FF) \
	  || touch $(GRADE_REVB_FLAT)/failed
	rm -rf $(GRADE_REVB_FLAT)/ports && mkdir -p $(GRADE_REVB_FLAT)/ports
	HIER_TIMING=$(CHECKS_DIR)/hier_timing.tcl SIGNOFF_MODE=func HIER_CORNER=SS HIER_OUT=$(GRADE_REVB_FLAT)/ports \
	  HIER_LIBS="$(strip $(let CHECKS_BUILD,$(GRADE_REVB_FLAT),$(call checks_libs,SS)))" \
	  HIER_TOP=mbm_top HIER_PORT_MASTER=mbm_port HIER_PORT_COUNT=8 HIER_SRAM=fakeram_256x64 \
	  $(grade_revb_layouts) $(call grade_revb_spef,) \
	  $(PNR_RUN) $(GRADE_TOP_REVB_FLOW)/flat_ports.tcl > $(GRADE_REVB_FLAT)/ports/session.log 2>&1 \
	  || { tail -20 $(GRADE_REVB_FLAT)/ports/session.log; exit 1; }
	cat $(GRADE_REVB_FLAT)/ports/ports.tsv
	@test ! -e $(GRADE_REVB_FLAT)/failed || { echo "FAIL flat-1ghz-revb: see $(GRADE_REVB_FLAT)/hier_timing.txt"; exit 1; }
