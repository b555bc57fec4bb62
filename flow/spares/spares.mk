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

# Change that took spares, and the metal patch of each level. Both
# partition revisions take the one partition patch. With no change, the
# report fails on any used spare.
SPARES_CHANGE          ?=
SPARES_PATCHES          = $(SPARES_ROOT)/eco/$(SPARES_CHANGE)
SPARES_PORT_PATCH      ?= $(SPARES_PATCHES)/mbm_port.patch
SPARES_PORT_REVB_PATCH ?= $(SPARES_PATCHES)/mbm_port.patch
SPARES_TOP_PATCH       ?= $(SPARES_PATCHES)/mbm_top.patch
SPARES_TOP_REVB_PATCH  ?= $(SPARES_PATCHES)/mbm_top_revb.patch
spares_change           = $(if $(SPARES_CHANGE),--change $(SPARES_CHANGE) --patch $(1))

# The netlist gives only the cell count that the top's spare share is
# taken of, that of the top synthesis, which both revisions are built from.
SPARES_TOP_NETLIST   ?= $(TOP_BUILD)/mbm_top.synth.v

# Parasitics at SS from each level's sign-off run, which make signoff
# runs first
SPARES_PORT_SPEF      ?= $(SPARES_ROOT)/build/signoff/mbm_port/parasitics/SS.spef
SPARES_PORT_REVB_SPEF ?= $(SPARES_ROOT)/build/signoff/mbm_port_revb/parasitics/SS.spef
SPARES_TOP_SPEF       ?= $(SPARES_ROOT)/build/signoff/mbm_top/parasitics/SS.spef
SPARES_TOP_REVB_SPEF  ?= $(SPARES_ROOT)/build/signoff/mbm_top_revb/parasitics/SS.spef

# Constraints of the same sign-off runs, func mode at SS, whose budget
# register the timing session must pick too
SPARES_PORT_REFERENCE      ?= $(SPARES_ROOT)/build/signoff/mbm_port/timing/func/SS/effective.sdc
SPARES_PORT_REVB_REFERENCE ?= $(SPARES_ROOT)/build/signoff/mbm_port_revb/timing/func/SS/effective.sdc
SPARES_TOP_REFERENCE       ?= $(SPARES_ROOT)/build/signoff/mbm_top/timing/func/SS/effective.sdc
SPARES_TOP_REVB_REFERENCE  ?= $(SPARES_ROOT)/build/signoff/mbm_top_revb/timing/func/SS/effective.sdc

# Views of the partition that each top revision takes
SPARES_TOP_VIEWS      ?= $(PORT_BUILD)/views
SPARES_TOP_REVB_VIEWS ?= $(PORT_REVB_BUILD)/views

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
# $(call spares_report,level,DEF,LEFs,libraries,constraints,report options,SPEF,sign-off constraints)
define spares_report
	rm -rf $(SPARES_BUILD)/$(1) && mkdir -p $(SPARES_BUILD)/$(1)
	@SLACK_OUT=$(SPARES_BUILD)/$(1) SLACK_DEF=$(strip $(2)) SLACK_LEFS="$(3)" SLACK_LIBS="$(4)" SLACK_SDC=$(strip $(5)) \
	  SLACK_SPEF=$(strip $(7)) SLACK_REFERENCE=$(strip $(8)) \
	  $(STA_RUN) $(SPARES_DIR)/endpoint_slack.tcl > $(SPARES_BUILD)/$(1)/timing.log 2>&1 \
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

.PHONY: spare-check spare-check-port spare-check-top spare-check-port-revb spare-check-top-revb spare-drop-test \
        spare-use-test

# ==================================================================
# Levels and revisions
# ==================================================================

spare-check-port: $(SPARES_PORT_DEF)
	$(call spares_report,mbm_port,$(SPARES_PORT_DEF),$(spares_port_lefs),$(PORT_SS_LIBS),$(PORT_SDC), \
	  $(call spares_change,$(SPARES_PORT_PATCH)),$(SPARES_PORT_SPEF),$(SPARES_PORT_REFERENCE))

spare-check-top: $(SPARES_TOP_DEF)
	$(call spares_report,mbm_top,$(SPARES_TOP_DEF),$(spares_top_lefs), \
	  $(spares_top_libs),$(TOP_SDC),--synth-netlist $(SPARES_TOP_NETLIST) $(call spares_change,$(SPARES_TOP_PATCH)), \
	  $(SPARES_TOP_SPEF),$(SPARES_TOP_REFERENCE))

# Revision B is held to the spare list of revision A, so each runs after
# its revision A report.
spares_port_b_base := --base $(SPARES_BUILD)/mbm_port/spares.tsv
spares_top_b_base  := --base $(SPARES_BUILD)/mbm_top/spares.tsv

spare-check-port-revb: $(SPARES_PORT_REVB_DEF)
	$(call spares_report,mbm_port_revb,$(SPARES_PORT_REVB_DEF),$(spares_port_lefs), \
	  $(PORT_SS_LIBS),$(PORT_REVB_SDC),$(spares_port_b_base) $(call spares_change,$(SPARES_PORT_REVB_PATCH)), \
	  $(SPARES_PORT_REVB_SPEF),$(SPARES_PORT_REVB_REFERENCE))

spare-check-top-revb: $(SPARES_TOP_REVB_DEF)
	$(call spares_report,mbm_top_revb,$(SPARES_TOP_REVB_DEF),$(spares_top_b_lefs), \
	  $(spares_top_b_libs),$(TOP_REVB_SDC),--synth-netlist $(SPARES_TOP_NETLIST) $(spares_top_b_base) \
	  $(call spares_change,$(SPARES_TOP_REVB_PATCH)),$(SPARES_TOP_REVB_SPEF),$(SPARES_TOP_REVB_REFERENCE))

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
# and this target passes only when that report fails on its reach. The
# cluster's flops leave the mean clock arrival, so the copy can pick
# another budget register than the sign-off run, and none is compared.
SPARES_DROP_CLUSTER ?= c03
spares_drop := $(SPARES_BUILD)/drop_$(SPARES_DROP_CLUSTER)

spare-drop-test: $(SPARES_PORT_DEF)
	rm -rf $(spares_drop) && mkdir -p $(spares_drop)
	$(PYTHON) $(SPARES_ROOT)/tests/spares/drop_cluster.py --def $(SPARES_PORT_DEF) \
	  --cluster $(SPARES_DROP_CLUSTER) --out $(spares_drop)/layout.def
	@if $(MAKE) --no-print-directory spare-check-port SPARES_PORT_DEF=$(spares_drop)/layout.def \
	    SPARES_PORT_REFERENCE= SPARES_BUILD=$(spares_drop); then \
	  echo "FAIL spare-drop-test: the report passed without cluster $(SPARES_DROP_CLUSTER)"; exit 1; \
	fi
	@grep -E '^Reach +<= [0-9.]+ um +[0-9.]+ um +FAIL$$' $(spares_drop)/mbm_port/report.txt \
	  || { echo "FAIL spare-drop-test: the report failed, but not on its reach"; exit 1; }
	@echo "PASS spare-drop-test: the partition report fails on its reach without cluster $(SPARES_DROP_CLUSTER)"

# ==================================================================
# Report on a partition with one cluster used up
# ==================================================================

# A test patch takes every spare of c07 in a copy of the release 1.2
# partition, connections only. The report must list the 19 spares as
# used by the change, give the reach of the layout without c07, and fail
# once a spare line is taken out of the patch or one is added. The copy is
# timed on the flow's own parasitics, which no sign-off run has read, so
# there is no budget register to compare with.
SPARES_USE_DEF   ?= $(PORT_BUILD)/results/6_final.def
SPARES_USE_SPEF  ?= $(PORT_BUILD)/results/6_final.spef
spares_use       := $(SPARES_BUILD)/use_c07
spares_use_patch := $(SPARES_ROOT)/tests/spares/use_c07.patch
spares_use_run    = $(PYTHON) $(SPARES_DIR)/spare_report.py --level mbm_port --lef $(spares_port_lefs) \
                      --endpoints $(spares_use)/mbm_port/endpoints.tsv --clocks $(spares_use)/mbm_port/register_clocks.tsv

spare-use-test: $(SPARES_USE_DEF)
	rm -rf $(spares_use) && mkdir -p $(spares_use)
	$(PYTHON) $(SPARES_ROOT)/tests/spares/use_spares.py --def $(SPARES_USE_DEF) --patch $(spares_use_patch) \
	  --out $(spares_use)/layout.def
	-$(MAKE) --no-print-directory spare-check-port SPARES_BUILD=$(spares_use) SPARES_PORT_DEF=$(spares_use)/layout.def \
	  SPARES_PORT_SPEF=$(SPARES_USE_SPEF) SPARES_PORT_REFERENCE= SPARES_CHANGE=use_test SPARES_PORT_PATCH=$(spares_use_patch)
	@test "$$(grep -c '	c07	.*	used	use_test$$' $(spares_use)/mbm_port/spares.tsv)" = 19 \
	  && test "$$(grep -c '	used	' $(spares_use)/mbm_port/spares.tsv)" = 19 \
	  || { echo "FAIL spare-use-test: the spare list does not give the 19 spares of c07 as used by use_test"; exit 1; }
	@grep -Eq '^Used spares named by the patch .* PASS$$' $(spares_use)/mbm_port/report.txt \
	  || { echo "FAIL spare-use-test: the report does not match the patch to the layout"; exit 1; }

# Same reach as the layout without c07
	$(PYTHON) $(SPARES_ROOT)/tests/spares/drop_cluster.py --def $(SPARES_USE_DEF) --cluster c07 \
	  --out $(spares_use)/drop.def
	-$(spares_use_run) --def $(spares_use)/drop.def --out $(spares_use)/drop
	@test "$$(grep -E '^Reach +[0-9]' $(spares_use)/mbm_port/report.txt)" = "$$(grep -E '^Reach +[0-9]' $(spares_use)/drop/report.txt)" \
	  || { echo "FAIL spare-use-test: c07 used up still counts for reach"; exit 1; }

# Patch and layout that disagree
	grep -v spare_c07_flop1 $(spares_use_patch) > $(spares_use)/short.patch
	{ cat $(spares_use_patch); echo "spare spare_c06_inv0 A=_07674_"; } > $(spares_use)/long.patch
	@for patch in short long; do \
	  if $(spares_use_run) --def $(spares_use)/layout.def --out $(spares_use)/$$patch \
	      --change use_test --patch $(spares_use)/$$patch.patch > /dev/null; then \
	    echo "FAIL spare-use-test: the report passed with the $$patch patch"; exit 1; \
	  fi; \
	  grep -Eq '^Used spares named by the patch .* FAIL$$' $(spares_use)/$$patch/report.txt \
	    || { echo "FAIL spare-use-test: the report failed, but not on the $$patch patch"; exit 1; }; \
	done
	@echo "PASS spare-use-test: c07 used up is listed, out of reach, and held to its patch"
