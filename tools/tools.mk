# ------------------------------------------------------------------
# tools.mk : commands of the synthesis, layout and check tools
# ------------------------------------------------------------------

TOOLS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# ==================================================================
# Synthesis
# ==================================================================

# $(SYNTH_RUN) reads SYNTH_TOP, SYNTH_RTL, SYNTH_LIBS, SYNTH_SDC,
# SYNTH_DONT_USE, SYNTH_THREADS, SYNTH_NETLIST, SYNTH_STAGES and
# SYNTH_REPORTS from the environment.
SYNTH_RUN       = gatesyn $(TOOLS_DIR)/synth.tcl
SYNTH_TOP_RUN   = gatesyn $(TOOLS_DIR)/synth_top.tcl
SYNTH_REFERENCE = gatesyn ref --threads 4 --top

# ==================================================================
# Layout
# ==================================================================

export OPENROAD_EXE = /usr/local/bin/laypnr
PNR_RUN         = $(OPENROAD_EXE) -exit -no_init -threads 4

# Hook after detailed routing, with the layout tool's routed repair
PNR_ROUTE_HOOK  = $(TOOLS_DIR)/route_repair.tcl

# Hook of the ECO stages, so that estimates on global routes follow the
# extraction rules
PNR_ESTIMATE_HOOK = $(TOOLS_DIR)/eco_estimate.tcl

# Wiring check of the metal-only ECO stage, on the nets of the patch
PNR_WIRING_HOOK = $(TOOLS_DIR)/eco_wiring.tcl

# $(call PNR_GRT_WITHIN_TRACKS,log) exits 0 only when the router's last
# GRT-9010 line in the log says that every overflowing gcell edge still has
# free tracks. A missing log, or a log without that line, fails.
PNR_GRT_WITHIN_TRACKS = test -s $(1) && grep 'GRT-9010' $(1) | tail -1 | grep -q 'all have free tracks'

# Each sample log must give the verdict after its name: a log whose last
# GRT-9010 line has free tracks passes, and one whose line has none, one
# without the line and a missing log fail.
ifndef grt_gate_samples
grt_gate_samples := $(TOOLS_DIR)/grt_gate

.PHONY: grt-gate-test
grt-gate-test:
	@status=0; for entry in free:pass full:fail none:fail missing:fail; do \
	  log=$(grt_gate_samples)/$${entry%%:*}.log; \
	  if $(call PNR_GRT_WITHIN_TRACKS,$$log); then verdict=pass; else verdict=fail; fi; \
	  if [ $$verdict = $${entry#*:} ]; then echo "grt gate $${entry%%:*}: $$verdict as expected"; \
	  else echo "FAIL grt gate $${entry%%:*}: $$verdict, expected $${entry#*:}"; status=1; fi; \
	done; exit $$status
endif

# Pictures come from OpenROAD, because the layout tool draws none.
PICTURE_RUN     = QT_QPA_PLATFORM=offscreen openroad -exit -no_init

# Slack against the port budgets is read in OpenROAD's timer, which the
# sign-off runs. The layout tool picks another register for the budgets
# and times it from the early clock, 21.6 ps apart on spare_out[0].
STA_RUN         = openroad -exit -no_init -no_splash -threads 4

# ==================================================================
# Simulation
# ==================================================================

SIM_RUN         = poppy sim

# Gate netlists: zero-delay cells from an unknown start, include files
# from the run folder, and the top module's name follows.
SIM_GATE_RUN    = poppy sim -nospecify --timescale 1ns/1ps --threads 4 +incdir+. --top

# ==================================================================
# Equivalence
# ==================================================================

eq_comma := ,
eq_space := $(eq_empty) $(eq_empty)

# $(call EQ_JOB,folder,top,libraries,clock) writes folder/job.yaml.
# The inputs must lie one folder below the real working folder.
define EQ_JOB
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: '$(2)'" \
	  "verilog_design2_top: '$(2)'" \
	  "liberty_files: [$(subst $(eq_space),$(eq_comma) ,$(strip $(patsubst %,'%',$(3))))]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: ['$(4)']" \
	  "constants: {scan_en: 0}" \
	  "hints: ['in/stages']" \
	  "budget_wall_s: 600" \
	  "report_json: report.json" \
	  "log_file: eqcheck.log" > $(1)/job.yaml
endef
EQ_RUN          = eqcheck --config job.yaml
