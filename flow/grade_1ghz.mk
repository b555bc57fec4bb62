# ------------------------------------------------------------------
# grade_1ghz.mk : 1 GHz speed grade of both levels
# ------------------------------------------------------------------

# The grade runs the level makefiles in sub-makes with its own build
# folders, settings, constraints and don't-use lists. The 900 MHz base
# flow reads the same makefiles with their defaults, so nothing here can
# reach its layouts. The grade starts from the release 1.3 sources, and
# the release 1.2 netlist and DEF checks do not apply to it.
GRADE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

GRADE_PORT_BUILD ?= $(GRADE_ROOT)/build/mbm_port_1ghz
GRADE_TOP_BUILD  ?= $(GRADE_ROOT)/build/mbm_top_1ghz
GRADE_PORT_FLOW  := $(GRADE_ROOT)/flow/mbm_port_1ghz
GRADE_TOP_FLOW   := $(GRADE_ROOT)/flow/mbm_top_1ghz
GRADE_PORT_SDC   := $(GRADE_ROOT)/flow/constraints/mbm_port_1ghz.sdc
GRADE_TOP_SDC    := $(GRADE_ROOT)/flow/constraints/mbm_top_1ghz.sdc

GRADE_PORT_RTL := $(addprefix $(GRADE_ROOT)/rtl/, \
                    mbm_pkg.sv mbm_sram_256x64.sv mbm_clock_gate.sv mbm_sync.sv \
                    mbm_ingress.sv mbm_queue_store.sv mbm_lookahead.sv mbm_backoff.sv \
                    mbm_egress.sv mbm_port.sv)
GRADE_TOP_RTL  := $(addprefix $(GRADE_ROOT)/rtl/, \
                    mbm_pkg.sv mbm_clock_gate.sv mbm_sync.sv mbm_reset_sync.sv mbm_reset_gate.sv \
                    mbm_arbiter.sv mbm_crossbar.sv mbm_spill.sv mbm_apb_regs.sv \
                    mbm_port.sv mbm_top.sv)

# ==================================================================
# Cells
# ==================================================================

# Synthesis keeps the 900 MHz lists. Flops without a scan twin stay out.
GRADE_PORT_SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DFFASRHQNx1*
GRADE_TOP_SYNTH_DONT_USE  := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4*

# Repair may size the scan flops that the swap after the floorplan put
# in, and swap their threshold voltage, so that a late register gets a
# faster master. Clock gates keep the RTL's master.
# The weak xp gates stay out as in the 900 MHz lists, but the HB delay
# cells are free for hold repair, which pads a path with less area per
# picosecond with them than with buffer chains.
grade_weak_cells := *x1p*_ASAP7* A2O1A1*xp*_ASAP7* AOI*xp*_ASAP7* FILLERxp*_ASAP7* HAxp*_ASAP7* \
                    INVxp*_ASAP7* MAJIxp*_ASAP7* NAND*xp*_ASAP7* NOR*xp*_ASAP7* O2A1O1*xp*_ASAP7* \
                    OAI*xp*_ASAP7* XNOR2xp*_ASAP7* XOR2xp*_ASAP7*
GRADE_PORT_FLOW_DONT_USE := $(grade_weak_cells) ICG* DFFHQx4* DFFLQx4* DFFASRHQNx1*
GRADE_TOP_FLOW_DONT_USE  := $(grade_weak_cells) ICG* DFFASRHQNx1* DFFHQx4* DFFLQx4*

# ==================================================================
# Level runners
# ==================================================================

grade_port_make = $(MAKE) --no-print-directory -f $(GRADE_ROOT)/flow/port.mk \
                    PORT_BUILD=$(GRADE_PORT_BUILD) PORT_FLOW=$(GRADE_PORT_FLOW) \
                    PORT_SDC=$(GRADE_PORT_SDC) PORT_BASE_SDC=$(GRADE_PORT_SDC) \
                    'PORT_BASE_RTL=$(GRADE_PORT_RTL)' \
                    PORT_BASE_SPARE_CLUSTERS=$(GRADE_ROOT)/flow/spares/clusters.py \
                    PORT_GRT_GATE=tracks \
                    'PORT_HOOK_SCRIPTS=$(GRADE_ROOT)/flow/mbm_port/repair_steps.tcl $(GRADE_ROOT)/flow/mbm_port/area_recovery.tcl $(GRADE_ROOT)/flow/mbm_port/cts_post.tcl $(GRADE_ROOT)/flow/mbm_port/grt_pre.tcl' \
                    'PORT_SYNTH_DONT_USE=$(GRADE_PORT_SYNTH_DONT_USE)' \
                    'PORT_FLOW_DONT_USE=$(GRADE_PORT_FLOW_DONT_USE)'

grade_top_make = $(MAKE) --no-print-directory -f $(GRADE_ROOT)/flow/top.mk \
                   TOP_BUILD=$(GRADE_TOP_BUILD) TOP_FLOW=$(GRADE_TOP_FLOW) TOP_SDC=$(GRADE_TOP_SDC) \
                   TOP_PORT_VIEWS=$(GRADE_PORT_BUILD)/views TOP_PORT_PLAN=$(GRADE_PORT_BUILD)/floorplan.json \
                   TOP_PORT_GDS=$(GRADE_PORT_BUILD)/results/6_final.gds \
                   'TOP_BASE_RTL=$(GRADE_TOP_RTL)' \
                   TOP_BASE_SPARE_CLUSTERS=$(GRADE_ROOT)/flow/spares/clusters.py \
                   'TOP_SYNTH_DONT_USE=$(GRADE_TOP_SYNTH_DONT_USE)' \
                   'TOP_FLOW_DONT_USE=$(GRADE_TOP_FLOW_DONT_USE)'

.PHONY: port-1ghz top-1ghz

# port-1ghz-STAGE and top-1ghz-STAGE run the level's STAGE target, such
# as place, cts, route, final or views.
port-1ghz-%:
	+$(grade_port_make) port-$*

top-1ghz-%:
	+$(grade_top_make) top-$*

port-1ghz: port-1ghz-final
top-1ghz: port-1ghz-final
	+$(grade_top_make) top-final

# ==================================================================
# Setup slack by class of path
# ==================================================================

# Flat timing of the grade's routed layouts on the flow's own wires, one
# session at SS in func mode, with every endpoint below CLASS_SLACK_PS
# put in a class. GRADE_CLASS_SDC and CLASS_PORT_LOSS let revision B's
# budgets and its AXI4 wires be read on revision A's layout.
GRADE_CLASS_SDC  ?= $(GRADE_TOP_SDC)
GRADE_CLASS_OUT  ?= $(GRADE_TOP_BUILD)/classes
CLASS_SLACK_PS   ?= 50
CLASS_PORT_LOSS  ?=

.PHONY: grade-classes
grade-classes:
	+$(MAKE) --no-print-directory -f $(GRADE_ROOT)/flow/checks/checks.mk $(GRADE_CLASS_OUT)/hier/func_SS/slack.tsv \
	  CHECKS_BUILD=$(GRADE_CLASS_OUT) HIER_SDC=$(GRADE_CLASS_SDC) \
	  HIER_PORT_NETLIST=$(GRADE_PORT_BUILD)/results/6_final.v HIER_TOP_NETLIST=$(GRADE_TOP_BUILD)/results/6_final.v \
	  HIER_PORT_SPEF_SS=$(GRADE_PORT_BUILD)/results/6_final.spef HIER_TOP_SPEF_SS=$(GRADE_TOP_BUILD)/results/6_final.spef \
	  HIER_EXTRA=$(GRADE_ROOT)/flow/timing/path_classes.tcl CLASS_SLACK_PS=$(CLASS_SLACK_PS) \
	  'CLASS_PORT_LOSS=$(CLASS_PORT_LOSS)'
	$(PYTHON) $(GRADE_ROOT)/flow/timing/path_classes.py $(GRADE_CLASS_OUT)/hier/func_SS/path_classes.tsv

# Partition and top parts of the paths that cross a partition pin in one
# cycle, for the budget table of the integration notes
GRADE_BOUNDARY_OUT ?= $(GRADE_TOP_BUILD)/boundary

.PHONY: grade-boundary
grade-boundary:
	+$(MAKE) --no-print-directory -f $(GRADE_ROOT)/flow/checks/checks.mk $(GRADE_BOUNDARY_OUT)/hier/func_SS/slack.tsv \
	  CHECKS_BUILD=$(GRADE_BOUNDARY_OUT) HIER_SDC=$(GRADE_TOP_SDC) \
	  HIER_PORT_NETLIST=$(GRADE_PORT_BUILD)/results/6_final.v HIER_TOP_NETLIST=$(GRADE_TOP_BUILD)/results/6_final.v \
	  HIER_PORT_SPEF_SS=$(GRADE_PORT_BUILD)/results/6_final.spef HIER_TOP_SPEF_SS=$(GRADE_TOP_BUILD)/results/6_final.spef \
	  HIER_EXTRA=$(GRADE_ROOT)/flow/timing/boundary_paths.tcl
	$(PYTHON) $(GRADE_ROOT)/flow/timing/boundary_budgets.py --paths $(GRADE_BOUNDARY_OUT)/hier/func_SS/boundary \
	  --period 1000 --uncertainty 33

# ==================================================================
# Early sign-off of the grade
# ==================================================================

# As make early: the partition on its placed DEF, the top on its
# synthesized netlist with the grade's partition views.
.PHONY: early-1ghz
early-1ghz: port-1ghz-gpl port-1ghz-views top-1ghz-synth
	signoff run signoff/mbm_port_1ghz.toml --early $(GRADE_PORT_BUILD)/results/3_3_place_gp.def \
	  --out $(GRADE_ROOT)/build/signoff/early_port_1ghz
	signoff run signoff/mbm_top_1ghz.toml --early $(GRADE_TOP_BUILD)/mbm_top.synth.v \
	  --out $(GRADE_ROOT)/build/signoff/early_top_1ghz
