# ------------------------------------------------------------------
# patched.mk : release 1.3 layouts and reference netlists
# ------------------------------------------------------------------

# Read after eco.mk, whose stage builds every layout here from the 1.2
# layout of the same level and revision.
PATCHED_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PATCHED_BUILD   := $(PATCHED_ROOT)/build/eco
REFERENCE_BUILD := $(PATCHED_ROOT)/build/reference

PATCHED_PORT      := $(PATCHED_BUILD)/mbm_port
PATCHED_PORT_REVB := $(PATCHED_BUILD)/mbm_port_revb
PATCHED_TOP       := $(PATCHED_BUILD)/mbm_top
PATCHED_TOP_REVB  := $(PATCHED_BUILD)/mbm_top_revb

# Metal patches of the change
ECO_CHANGE_DIR ?= eco/credit_overrun
patched_change := $(abspath $(ECO_CHANGE_DIR))

# The base flow reads the 1.2 snapshot where it must, so the 1.3 sources
# are named here by their place in rtl/ and flow/constraints/.
PATCHED_PORT_SDC   := $(PATCHED_ROOT)/flow/constraints/mbm_port.sdc
PATCHED_TOP_SDC    := $(PATCHED_ROOT)/flow/constraints/mbm_top.sdc
REFERENCE_PORT_RTL := $(addprefix $(PATCHED_ROOT)/rtl/,$(notdir $(PORT_RTL)))
REFERENCE_TOP_RTL  := $(addprefix $(PATCHED_ROOT)/rtl/,$(notdir $(TOP_RTL)))

patched_stamps   := $(PATCHED_BUILD)/stamps
reference_stamps := $(REFERENCE_BUILD)/stamps

# A stamp holds the hash of a step's inputs and settings, and is written
# only when that hash changes, so a step reruns on changed content alone.
# Stamps are written under make -n too, as in port.mk.
define patched_stamp
	+@mkdir -p $(@D)
	+@{ sha256sum $(1) | sed 's| .*/| |'; echo '$(2)'; } | sha256sum > $@.new
	+@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef

# The stage's trials write into the same folders, so a layout folder that
# holds another patch loses its stamp and is patched again.
# $(call patched_layout_stamp,inputs,settings,patch,layout folder)
define patched_layout_stamp
	+@cmp -s $(3) $(4)/reports/change.patch || rm -f $@
	$(call patched_stamp,$(1) $(3),$(2))
endef

.PHONY: reference reference-port reference-top patched patched-port patched-port-revb \
        patched-top patched-top-revb

# ==================================================================
# Reference synthesis of the 1.3 RTL
# ==================================================================

$(reference_stamps)/mbm_port.sha: FORCE
	$(call patched_stamp,$(REFERENCE_PORT_RTL) $(TOOLS_DIR)/synth.tcl $(PATCHED_PORT_SDC),$(PORT_SS_LIBS) $(PORT_SYNTH_DONT_USE))

$(REFERENCE_BUILD)/mbm_port/mbm_port.v: $(reference_stamps)/mbm_port.sha
	@mkdir -p $(@D)
	rm -rf $(@D)/stages
	SYNTH_TOP=mbm_port SYNTH_RTL="$(REFERENCE_PORT_RTL)" SYNTH_LIBS="$(PORT_SS_LIBS)" \
	  SYNTH_SDC=$(PATCHED_PORT_SDC) SYNTH_DONT_USE="$(PORT_SYNTH_DONT_USE)" SYNTH_THREADS=4 \
	  SYNTH_NETLIST=$@.new SYNTH_STAGES=$(@D)/stages SYNTH_REPORTS=$(@D) \
	  $(SYNTH_RUN) > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; exit 1; }
	mv $@.new $@

reference-port: $(REFERENCE_BUILD)/mbm_port/mbm_port.v

# The partition is a black box whose timing comes from the patched
# partition's views, as the top's own synthesis reads the released ones.
$(reference_stamps)/mbm_top.sha: $(PATCHED_PORT)/views/mbm_port.lef FORCE
	$(call patched_stamp,$(REFERENCE_TOP_RTL) $(TOOLS_DIR)/synth_top.tcl $(PATCHED_TOP_SDC) \
	  $(PATCHED_PORT)/views/mbm_port_slow.lib,$(TOP_SS_LIBS) $(TOP_SYNTH_DONT_USE))

$(REFERENCE_BUILD)/mbm_top/mbm_top.v: $(reference_stamps)/mbm_top.sha
	@mkdir -p $(@D)
	rm -rf $(@D)/stages
	SYNTH_RTL="$(REFERENCE_TOP_RTL)" SYNTH_LIBS="$(TOP_SS_LIBS)" SYNTH_PORT_LIB=$(PATCHED_PORT)/views/mbm_port_slow.lib \
	  SYNTH_SDC=$(PATCHED_TOP_SDC) SYNTH_DONT_USE="$(TOP_SYNTH_DONT_USE)" SYNTH_THREADS=4 \
	  SYNTH_NETLIST=$@.new SYNTH_STAGES=$(@D)/stages SYNTH_REPORTS=$(@D) \
	  $(SYNTH_TOP_RUN) > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; exit 1; }
	mv $@.new $@

reference-top: $(REFERENCE_BUILD)/mbm_top/mbm_top.v

reference: reference-port reference-top

# ==================================================================
# Patch stage runner
# ==================================================================

patched_stage   := $(wildcard $(ECO_FLOW)/*.tcl $(ECO_FLOW)/*.py $(ECO_FLOW)/*.mk) $(PNR_WIRING_HOOK)
patched_results := 6_final.def 6_final.gds 6_final.odb 6_final.v

# The stage empties its folder first, but a run that stops after writing
# the GDS would leave it newer than the stamp, so a failure removes it.
# $(call patched_eco,level,start DEF,patch,layout folder[,partition folder])
define patched_eco
	$(MAKE) --no-print-directory eco ECO_LEVEL=$(1) ECO_START=$(2) ECO_PATCH=$(3) ECO_OUT=$(4) \
	  $(if $(5),ECO_PORT_VIEWS=$(5)/views ECO_PORT_GDS=$(5)/results/6_final.gds) \
	  || { rm -f $(4)/results/6_final.gds; exit 1; }
	@for result in $(patched_results); do \
	  test -s $(4)/results/$$result \
	    || { echo "FAIL $(1): the stage wrote no results/$$result"; rm -f $(4)/results/6_final.gds; exit 1; }; \
	done
endef

# ==================================================================
# Partition, both revisions
# ==================================================================

# The same patch goes on each revision's own 1.2 layout, and each start
# passes its base check before it is read. The start GDS stays out of the
# stamps, because the stage reads it only for the mask report and a
# rebuilt base writes a new date into it.
$(patched_stamps)/mbm_port.sha: FORCE | base-check-mbm_port
	$(call patched_layout_stamp,$(results)/6_final.def $(patched_stage) \
	  $(PORT_FLOW)/config.mk,mbm_port,$(patched_change)/mbm_port.patch,$(PATCHED_PORT))

$(PATCHED_PORT)/results/6_final.gds: $(patched_stamps)/mbm_port.sha
	$(call patched_eco,mbm_port,$(results)/6_final.def,$(patched_change)/mbm_port.patch,$(PATCHED_PORT))

$(patched_stamps)/mbm_port_revb.sha: FORCE | base-check-mbm_port_revb
	$(call patched_layout_stamp,$(port_revb_results)/6_final.def $(patched_stage) \
	  $(PORT_FLOW)/config.mk,mbm_port_revb,$(patched_change)/mbm_port.patch,$(PATCHED_PORT_REVB))

$(PATCHED_PORT_REVB)/results/6_final.gds: $(patched_stamps)/mbm_port_revb.sha
	$(call patched_eco,mbm_port_revb,$(port_revb_results)/6_final.def,$(patched_change)/mbm_port.patch,$(PATCHED_PORT_REVB))

# Views for the tops, from the patched database
$(patched_stamps)/mbm_port_views.sha: $(patched_stamps)/mbm_port.sha FORCE
	$(call patched_stamp,$< $(PORT_FLOW)/views.tcl $(PATCHED_PORT_SDC),$(PORT_SS_LIBS))

$(PATCHED_PORT)/views/mbm_port.lef: $(patched_stamps)/mbm_port_views.sha $(PATCHED_PORT)/results/6_final.gds
	$(call port_views,$(PATCHED_PORT),$(PATCHED_PORT_SDC))

$(patched_stamps)/mbm_port_revb_views.sha: $(patched_stamps)/mbm_port_revb.sha FORCE
	$(call patched_stamp,$< $(PORT_FLOW)/views.tcl $(PORT_REVB_SDC),$(PORT_SS_LIBS))

$(PATCHED_PORT_REVB)/views/mbm_port.lef: $(patched_stamps)/mbm_port_revb_views.sha $(PATCHED_PORT_REVB)/results/6_final.gds
	$(call port_views,$(PATCHED_PORT_REVB),$(PORT_REVB_SDC))

patched-port: $(PATCHED_PORT)/results/6_final.gds $(PATCHED_PORT)/views/mbm_port.lef
patched-port-revb: $(PATCHED_PORT_REVB)/results/6_final.gds $(PATCHED_PORT_REVB)/views/mbm_port.lef

# ==================================================================
# Top, both revisions
# ==================================================================

# Each top takes the patched partition of its own revision for the LEF
# and the GDS merge. Revision B is patched on its own 1.2 layout, never
# on a patched revision A.
$(patched_stamps)/mbm_top.sha: $(PATCHED_PORT)/views/mbm_port.lef FORCE | base-check-mbm_top
	$(call patched_layout_stamp,$(top_results)/6_final.def $(patched_stage) \
	  $(TOP_FLOW)/config.mk $(PATCHED_PORT)/views/mbm_port.lef $(PATCHED_PORT)/results/6_final.gds, \
	  mbm_top,$(patched_change)/mbm_top.patch,$(PATCHED_TOP))

$(PATCHED_TOP)/results/6_final.gds: $(patched_stamps)/mbm_top.sha
	$(call patched_eco,mbm_top,$(top_results)/6_final.def,$(patched_change)/mbm_top.patch,$(PATCHED_TOP),$(PATCHED_PORT))

$(patched_stamps)/mbm_top_revb.sha: $(PATCHED_PORT_REVB)/views/mbm_port.lef FORCE | base-check-mbm_top_revb
	$(call patched_layout_stamp,$(top_revb_results)/6_final.def $(patched_stage) \
	  $(TOP_FLOW)/config.mk $(PATCHED_PORT_REVB)/views/mbm_port.lef $(PATCHED_PORT_REVB)/results/6_final.gds, \
	  mbm_top_revb,$(patched_change)/mbm_top_revb.patch,$(PATCHED_TOP_REVB))

$(PATCHED_TOP_REVB)/results/6_final.gds: $(patched_stamps)/mbm_top_revb.sha
	$(call patched_eco,mbm_top_revb,$(top_revb_results)/6_final.def,$(patched_change)/mbm_top_revb.patch,$(PATCHED_TOP_REVB),$(PATCHED_PORT_REVB))

patched-top: $(PATCHED_TOP)/results/6_final.gds
patched-top-revb: $(PATCHED_TOP_REVB)/results/6_final.gds

patched: patched-port patched-port-revb patched-top patched-top-revb
