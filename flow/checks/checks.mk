# ------------------------------------------------------------------
# checks.mk : hierarchy timing, clock and target checks
# ------------------------------------------------------------------

CHECKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
include $(CHECKS_ROOT)/tools/tools.mk

FLOW_HOME    ?= /opt/orfs/flow
PYTHON       ?= python3

CHECKS_DIR   := $(CHECKS_ROOT)/flow/checks
CHECKS_BUILD ?= $(CHECKS_ROOT)/build/checks

# ==================================================================
# Inputs
# ==================================================================

# Sign-off output folders of both levels. Each input can be pointed
# elsewhere on make's command line, such as at the flow's results.
CHECKS_PORT_SIGNOFF ?= $(CHECKS_ROOT)/build/signoff/mbm_port
CHECKS_TOP_SIGNOFF  ?= $(CHECKS_ROOT)/build/signoff/mbm_top

HIER_PORT_NETLIST ?= $(CHECKS_PORT_SIGNOFF)/layout/final.v
HIER_TOP_NETLIST  ?= $(CHECKS_TOP_SIGNOFF)/layout/final.v
HIER_PORT_SPEF_SS ?= $(CHECKS_PORT_SIGNOFF)/parasitics/SS.spef
HIER_PORT_SPEF_FF ?= $(CHECKS_PORT_SIGNOFF)/parasitics/FF.spef
HIER_TOP_SPEF_SS  ?= $(CHECKS_TOP_SIGNOFF)/parasitics/SS.spef
HIER_TOP_SPEF_FF  ?= $(CHECKS_TOP_SIGNOFF)/parasitics/FF.spef
HIER_SDC          ?= $(CHECKS_ROOT)/flow/constraints/mbm_top.sdc

CHECKS_TOP_DEF     ?= $(CHECKS_TOP_SIGNOFF)/layout/final.def
CHECKS_PORT_LEF    ?= $(CHECKS_ROOT)/build/mbm_port/views/mbm_port.lef
CHECKS_PORT_REPORT ?= $(CHECKS_PORT_SIGNOFF)/report.json
CHECKS_TOP_REPORT  ?= $(CHECKS_TOP_SIGNOFF)/report.json

# Limits of each level, which give the IR split its level shares
CHECKS_PORT_LIMITS ?= $(CHECKS_ROOT)/signoff/mbm_port.limits.toml
CHECKS_TOP_LIMITS  ?= $(CHECKS_ROOT)/signoff/mbm_top.limits.toml

# ==================================================================
# Libraries
# ==================================================================

checks_nldm := $(FLOW_HOME)/platforms/asap7/lib/NLDM
checks_vts  := LVT RVT SLVT
checks_seq   = $(foreach vt,$(checks_vts),$(CHECKS_BUILD)/liberty/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
checks_libs  = $(foreach vt,$(checks_vts), \
                 $(checks_nldm)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
                 $(checks_nldm)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
                 $(checks_nldm)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
                 $(checks_nldm)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz) \
               $(call checks_seq,$(1)) $(checks_nldm)/fakeram_256x64.lib

# The kit's clock gate passes its clock only under a condition on the
# enable, so the timer leaves the gated registers without a clock. A
# run-time copy drops that condition from the clock-to-output arc, as
# sign-off does.
$(CHECKS_BUILD)/liberty/%.lib: $(checks_nldm)/%.lib
	@mkdir -p $(@D)
	awk '/timing_type : combinational/ { arc = 1; print; next } \
	     arc && /when : "\(ENA\) \+ \(!ENA \* SE\)"/ { arc = 0; next } \
	     { arc = 0; print }' $< > $@.new
	mv $@.new $@

.PHONY: hier-timing hier-clock vt-mix port-utilization top-channels ir-split target-checks hier-checks FORCE
FORCE:

# ==================================================================
# Flat timing sessions, one mode and corner each
# ==================================================================

HIER_MODES   := func shift
HIER_CORNERS := SS FF
hier_sessions := $(foreach mode,$(HIER_MODES),$(foreach corner,$(HIER_CORNERS),$(CHECKS_BUILD)/hier/$(mode)_$(corner)))

hier_mode   = $(word 1,$(subst _, ,$*))
hier_corner = $(word 2,$(subst _, ,$*))

# A session always runs again, and a failed one leaves no summary.
$(CHECKS_BUILD)/hier/%/slack.tsv: $(call checks_seq,SS) $(call checks_seq,FF) FORCE
	rm -rf $(@D) && mkdir -p $(@D)
	SIGNOFF_MODE=$(hier_mode) HIER_CORNER=$(hier_corner) HIER_OUT=$(@D) \
	  HIER_LIBS="$(strip $(call checks_libs,$(hier_corner)))" \
	  HIER_TOP=mbm_top HIER_PORT_MASTER=mbm_port HIER_PORT_COUNT=8 HIER_SRAM=fakeram_256x64 \
	  HIER_PORT_NETLIST=$(HIER_PORT_NETLIST) HIER_TOP_NETLIST=$(HIER_TOP_NETLIST) \
	  HIER_PORT_SPEF=$(HIER_PORT_SPEF_$(hier_corner)) HIER_TOP_SPEF=$(HIER_TOP_SPEF_$(hier_corner)) \
	  HIER_SDC=$(HIER_SDC) \
	  $(PNR_RUN) $(CHECKS_DIR)/hier_timing.tcl > $(@D)/session.log 2>&1 \
	  || { rm -f $@; tail -20 $(@D)/session.log; exit 1; }

hier-timing: $(addsuffix /slack.tsv,$(hier_sessions))
	$(PYTHON) $(CHECKS_DIR)/hier_report.py timing --sessions $(hier_sessions) \
	  --out $(CHECKS_BUILD)/hier_timing.txt

# Insertion and skew are held at the slow corner of the functional mode
hier-clock: $(CHECKS_BUILD)/hier/func_SS/slack.tsv $(CHECKS_BUILD)/hier/func_FF/slack.tsv
	$(PYTHON) $(CHECKS_DIR)/hier_report.py clock --judge $(CHECKS_BUILD)/hier/func_SS \
	  --report $(CHECKS_BUILD)/hier/func_FF --clocks clk pclk --out $(CHECKS_BUILD)/hier_clock.txt

# ==================================================================
# Targets of the specification
# ==================================================================

checks_vt = $(PYTHON) $(CHECKS_DIR)/targets.py vt --port-netlist $(HIER_PORT_NETLIST) \
              --top-netlist $(HIER_TOP_NETLIST) --out $(CHECKS_BUILD)/vt_mix.txt

checks_utilization = $(PYTHON) $(CHECKS_DIR)/targets.py utilization --port-report $(CHECKS_PORT_REPORT) \
                       --out $(CHECKS_BUILD)/port_utilization.txt

checks_channels = $(PYTHON) $(CHECKS_DIR)/targets.py channels --top-def $(CHECKS_TOP_DEF) \
                    --port-lef $(CHECKS_PORT_LEF) --out $(CHECKS_BUILD)/top_channels.txt

checks_ir = $(PYTHON) $(CHECKS_DIR)/targets.py ir --port-report $(CHECKS_PORT_REPORT) \
              --top-report $(CHECKS_TOP_REPORT) --port-limits $(CHECKS_PORT_LIMITS) \
              --top-limits $(CHECKS_TOP_LIMITS) --out $(CHECKS_BUILD)/ir_split.txt

vt-mix:
	$(checks_vt)

port-utilization:
	$(checks_utilization)

top-channels:
	$(checks_channels)

ir-split:
	$(checks_ir)

# Every target check runs, and the group fails if any of them failed.
target-checks:
	@status=0; \
	$(checks_vt) || status=1; \
	$(checks_utilization) || status=1; \
	$(checks_channels) || status=1; \
	$(checks_ir) || status=1; \
	exit $$status

hier-checks: hier-timing hier-clock target-checks
