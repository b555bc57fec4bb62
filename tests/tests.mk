# ------------------------------------------------------------------
# tests.mk : scan, reset and replay checks on routed netlists
# ------------------------------------------------------------------

TESTS_ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(TESTS_ROOT)/tools/tools.mk

FLOW_HOME   ?= /opt/orfs/flow
PYTHON      ?= python3
PORT_BUILD  ?= $(TESTS_ROOT)/build/mbm_port
TOP_BUILD   ?= $(TESTS_ROOT)/build/mbm_top
TESTS_BUILD ?= $(TESTS_ROOT)/build/tests

tests_dir     := $(TESTS_ROOT)/tests
gate_netlists := $(TESTS_BUILD)/netlist
port_netlist  := $(gate_netlists)/mbm_port.v
top_netlist   := $(gate_netlists)/mbm_top.v
sram_model    := $(TESTS_ROOT)/tb/fakeram_256x64_model.sv

gate_common = --macro-model $(sram_model) --simulator '$(SIM_GATE_RUN)' --flow-home $(FLOW_HOME)

.PHONY: scan-check scan-check-port scan-check-top xprop-check xprop-check-port xprop-check-top replay-check

# ==================================================================
# Routed netlists
# ==================================================================

$(port_netlist): $(PORT_BUILD)/results/6_final.odb
	PNR_RUN='$(PNR_RUN)' $(tests_dir)/gate/final_netlist.sh $(PORT_BUILD)/results $@

$(top_netlist): $(TOP_BUILD)/results/6_final.odb
	PNR_RUN='$(PNR_RUN)' $(tests_dir)/gate/final_netlist.sh $(TOP_BUILD)/results $@

# ==================================================================
# Scan shift through every chain
# ==================================================================

# The top's two reset synchronizers keep flops with an asynchronous
# clear, which have no scan twin, and test_mode bypasses them.
SCAN_PORT_RULES := --chains 4 --limit 2000
SCAN_TOP_RULES  := --chains 37 --limit 2000 --block-chains 4 --chain-clock 36=pclk \
                   --unscanned 'u_core_reset_sync.stage*' --unscanned 'u_apb_reset_sync.stage*'

scan-check: scan-check-port scan-check-top

scan-check-port: $(port_netlist)
	$(PYTHON) $(tests_dir)/scan/scan_check.py --top mbm_port --netlist $(port_netlist) \
	  --clock clk $(SCAN_PORT_RULES) $(gate_common) --out $(TESTS_BUILD)/scan/mbm_port

scan-check-top: $(port_netlist) $(top_netlist)
	$(PYTHON) $(tests_dir)/scan/scan_check.py --top mbm_top --netlist $(top_netlist) --netlist $(port_netlist) \
	  --clock clk --clock pclk $(SCAN_TOP_RULES) $(gate_common) --out $(TESTS_BUILD)/scan/mbm_top

# ==================================================================
# Control outputs known after reset
# ==================================================================

xprop-check: xprop-check-port xprop-check-top

xprop-check-port: $(port_netlist)
	$(PYTHON) $(tests_dir)/xprop/xprop_check.py --top mbm_port --netlist $(port_netlist) \
	  --bench $(tests_dir)/xprop/xprop_port_tb.sv --clock clk=tb_clock $(gate_common) \
	  --out $(TESTS_BUILD)/xprop/mbm_port

xprop-check-top: $(port_netlist) $(top_netlist)
	$(PYTHON) $(tests_dir)/xprop/xprop_check.py --top mbm_top --netlist $(top_netlist) --netlist $(port_netlist) \
	  --bench $(tests_dir)/xprop/xprop_top_tb.sv --clock clk=tb_clock --clock pclk=tb_pclock $(gate_common) \
	  --out $(TESTS_BUILD)/xprop/mbm_top

# ==================================================================
# Seeded runs replayed on the routed top
# ==================================================================

# Both forms run with the gate-level simulator command, so that they share
# one time scale and start from the same unknown state. The bench's clock
# period comes from the design file, which a speed grade names here.
REPLAY_SEEDS  := 3 11
REPLAY_DESIGN ?= $(TESTS_ROOT)/design.json

replay-check: $(port_netlist) $(top_netlist)
	$(PYTHON) $(tests_dir)/replay/replay_check.py --netlist $(top_netlist) --netlist $(port_netlist) \
	  --design $(REPLAY_DESIGN) --test random $(addprefix --seed ,$(REPLAY_SEEDS)) $(gate_common) \
	  --out $(TESTS_BUILD)/replay
