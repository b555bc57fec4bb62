# ------------------------------------------------------------------
# spares.mk : spare report of both levels and revisions
# ------------------------------------------------------------------

# Read after the flows of both levels and revisions, whose layouts it reads.
SPARES_ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
SPARES_DIR   := $(SPARES_ROOT)/flow/spares
SPARES_BUILD ?= $(SPARES_ROOT)/build/spares

SPARES_PICTURE_WIDTH ?= 2400

# ==================================================================
# Inputs
# ==================================================================

# Routed layouts of each level and revision
SPARES_PORT_DEF      ?= $(PORT_BUILD)/results/6_final.def
SPARES_PORT_REVB_DEF ?= $(PORT_REVB_BUILD)/results/6_final.def
SPARES_TOP_DEF       ?= $(TOP_BUILD)/results/6_final.def
SPARES_TOP_REVB_DEF  ?= $(TOP_REVB_BUILD)/results/6_final.def

# Revision B of the top is an ECO on revision A, so both revisions share
# one synthesized netlist.
SPARES_TOP_NETLIST   ?= $(TOP_BUILD)/mbm_top.synth.v

# Parasitics at SS from each level's sign-off run, which make signoff
# runs first
SPARES_PORT_SPEF      ?= $(SPARES_ROOT)/build/signoff/mbm_port/parasitics/SS.spef
SPARES_PORT_REVB_SPEF ?= $(SPARES_ROOT)/build/signoff/mbm_port_revb/parasitics/SS.spef
SPARES_TOP_SPEF       ?= $(SPARES_ROOT)/build/signoff/mbm_top/parasitics/SS.spef
SPARES_TOP_REVB_SPEF  ?= $(SPARES_ROOT)/build/signoff/mbm_top_revb/parasitics/SS.spef

# Partition views that each top revision was built with
SPARES_TOP_VIEWS      ?= $(TOP_PORT_VIEWS)
SPARES_TOP_REVB_VIEWS ?= $(TOP_REVB_PORT_VIEWS)

spares_cell_lefs   := $(PORT_TECH_LEF) $(filter-out %/fakeram_256x64.lef,$(PORT_LEFS))
spares_port_lefs   := $(PORT_TECH_LEF) $(PORT_LEFS)
spares_top_lefs     = $(spares_cell_lefs) $(SPARES_TOP_VIEWS)/mbm_port.lef
spares_top_libs     = $(TOP_SS_LIBS) $(SPARES_TOP_VIEWS)/mbm_port_slow.lib
spares_top_b_lefs   = $(spares_cell_lefs) $(SPARES_TOP_REVB_VIEWS)/mbm_port.lef
spares_top_b_libs   = $(TOP_SS_LIBS) $(SPARES_TOP_REVB_VIEWS)/mbm_port_slow.lib

# ==================================================================
# Report of one level
# ==================================================================

# The timing session gives the setup slack and place of every endpoint
# at the slow corner in func mode, on the sign-off run's wires. The report writes
# the spare list even when a target fails, and the picture is drawn from
# its marks, so a failed level still leaves its picture.
# $(call spares_report,level,DEF,LEFs,libraries,constraints,report options,SPEF)
define spares_report
	rm -rf $(SPARES_BUILD)/$(1) && mkdir -p $(SPARES_BUILD)/$(1)
	@SLACK_OUT=$(SPARES_BUILD)/$(1) SLACK_DEF=$(strip $(2)) SLACK_LEFS="$(3)" SLACK_LIBS="$(4)" SLACK_SDC=$(strip $(5)) \
	  SLACK_SPEF=$(strip $(7)) \
	  $(PNR_RUN) $(SPARES_DIR)/endpoint_slack.tcl > $(SPARES_BUILD)/$(1)/timing.log 2>&1 \
	  || { tail -20 $(SPARES_BUILD)/$(1)/timing.log; echo "FAIL spare-check $(1): timing session failed"; exit 1; }
	@status=0; \
	$(PYTHON) $(SPARES_DIR)/spare_report.py --level $(1) --def $(strip $(2)) --lef $(3) \
	  --endpoints $(SPARES_BUILD)/$(1)/endpoints.tsv --clocks $(SPARES_BUILD)/$(1)/register_clocks.tsv \
	  --out $(SPARES_BUILD)/$(1) $(6) || status=1; \
	if test -s $(SPARES_BUILD)/$(1)/marks.txt; then \
	  PICTURE_LEFS="$(3)" STAGE_DEF=$(strip $(2)) SPARE_MARKS=$(SPARES_BUILD)/$(1)/marks.txt \
	    PICTURE=$(SPARES_BUILD)/$(1)/spares.png PICTURE_WIDTH=$(SPARES_PICTURE_WIDTH) \
	    $(PICTURE_RUN) -gui $(SPARES_DIR)/spare_picture.tcl > $(SPARES_BUILD)/$(1)/picture.log 2>&1 \
	    && test -s $(SPARES_BUILD)/$(1)/spares.png \
	    || { tail -5 $(SPARES_BUILD)/$(1)/picture.log; echo "FAIL spare-check $(1): no picture"; status=1; }; \
	fi; \
	exit $$status
endef

.PHONY: spare-check spare-check-port spare-check-top spare-check-port-revb spare-check-top-revb spare-drop-test

# ==================================================================
# Levels and revisions
# ==================================================================

spare-check-port: $(SPARES_PORT_DEF)
	$(call spares_report,mbm_port,$(SPARES_PORT_DEF),$(spares_port_lefs),$(PORT_SS_LIBS),$(PORT_SDC),,$(SPARES_PORT_SPEF))

spare-check-top: $(SPARES_TOP_DEF)
	$(call spares_report,mbm_top,$(SPARES_TOP_DEF),$(spares_top_lefs), \
	  $(spares_top_libs),$(TOP_SDC),--synth-netlist $(SPARES_TOP_NETLIST),$(SPARES_TOP_SPEF))

# Revision B is held to the spare list of revision A, so each runs after
# its revision A report.
spares_port_b_base := --base $(SPARES_BUILD)/mbm_port/spares.tsv
spares_top_b_base  := --base $(SPARES_BUILD)/mbm_top/spares.tsv

spare-check-port-revb: $(SPARES_PORT_REVB_DEF)
	$(call spares_report,mbm_port_revb,$(SPARES_PORT_REVB_DEF),$(spares_port_lefs), \
	  $(PORT_SS_LIBS),$(PORT_REVB_SDC),$(spares_port_b_base),$(SPARES_PORT_REVB_SPEF))

spare-check-top-revb: $(SPARES_TOP_REVB_DEF)
	$(call spares_report,mbm_top_revb,$(SPARES_TOP_REVB_DEF),$(spares_top_b_lefs), \
	  $(spares_top_b_libs),$(TOP_REVB_SDC),--synth-netlist $(SPARES_TOP_NETLIST) $(spares_top_b_base),$(SPARES_TOP_REVB_SPEF))

# Every level is reported, and the target fails if any of them failed.
spare-check:
	@status=0; \
	$(MAKE) --no-print-directory spare-check-port || status=1; \
	$(MAKE) --no-print-directory spare-check-top || status=1; \
	$(MAKE) --no-print-directory spare-check-port-revb || status=1; \
	$(MAKE) --no-print-directory spare-check-top-revb || status=1; \
	exit $$status

# ==================================================================
# Report on a partition without one cluster
# ==================================================================

# The partition report runs on a copy of its layout without one cluster,
# and this target passes only when that report fails on its reach.
SPARES_DROP_CLUSTER ?= c03
spares_drop := $(SPARES_BUILD)/drop_$(SPARES_DROP_CLUSTER)

spare-drop-test: $(SPARES_PORT_DEF)
	rm -rf $(spares_drop) && mkdir -p $(spares_drop)
	$(PYTHON) $(SPARES_ROOT)/tests/spares/drop_cluster.py --def $(SPARES_PORT_DEF) \
	  --cluster $(SPARES_DROP_CLUSTER) --out $(spares_drop)/layout.def
	@if $(MAKE) --no-print-directory spare-check-port SPARES_PORT_DEF=$(spares_drop)/layout.def \
	    SPARES_BUILD=$(spares_drop); then \
	  echo "FAIL spare-drop-test: the report passed without cluster $(SPARES_DROP_CLUSTER)"; exit 1; \
	fi
	@grep -E '^Reach +<= [0-9.]+ um +[0-9.]+ um +FAIL$$' $(spares_drop)/mbm_port/report.txt \
	  || { echo "FAIL spare-drop-test: the report failed, but not on its reach"; exit 1; }
	@echo "PASS spare-drop-test: the partition report fails on its reach without cluster $(SPARES_DROP_CLUSTER)"
