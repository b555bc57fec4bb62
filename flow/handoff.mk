# ------------------------------------------------------------------
# handoff.mk : hand-off views of both levels and revisions
# ------------------------------------------------------------------

# Read after the flows of both levels and revisions, whose layouts it gathers.
HANDOFF_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
HANDOFF_DIR  ?= $(HANDOFF_ROOT)/build/handoff

# ==================================================================
# Inputs
# ==================================================================

# Layout folders of each revision and level
HANDOFF_REVA_PORT ?= $(PORT_BUILD)
HANDOFF_REVA_TOP  ?= $(TOP_BUILD)
HANDOFF_REVB_PORT ?= $(PORT_REVB_BUILD)
HANDOFF_REVB_TOP  ?= $(TOP_REVB_BUILD)

# Sign-off run folders, which give the parasitics, the constraints with
# each mode resolved, and the timing reports.
HANDOFF_REVA_PORT_SIGNOFF ?= $(HANDOFF_ROOT)/build/signoff/mbm_port
HANDOFF_REVA_TOP_SIGNOFF  ?= $(HANDOFF_ROOT)/build/signoff/mbm_top
HANDOFF_REVB_PORT_SIGNOFF ?= $(HANDOFF_ROOT)/build/signoff/mbm_port_revb
HANDOFF_REVB_TOP_SIGNOFF  ?= $(HANDOFF_ROOT)/build/signoff/mbm_top_revb

HANDOFF_REVA_PORT_SDC ?= $(HANDOFF_ROOT)/flow/constraints/mbm_port.sdc
HANDOFF_REVA_TOP_SDC  ?= $(TOP_SDC)
HANDOFF_REVB_TOP_SDC  ?= $(TOP_REVB_SDC)

# Flat timing of each revision, from the hierarchy checks
HANDOFF_REVA_FLAT ?= $(HANDOFF_ROOT)/build/checks/hier_timing.txt
HANDOFF_REVB_FLAT ?= $(HANDOFF_ROOT)/build/checks_revb/hier_timing.txt

# Spare lists, from the spare report of each level and revision
HANDOFF_SPARES ?= $(HANDOFF_ROOT)/build/spares

handoff_run = $(PYTHON) $(HANDOFF_ROOT)/flow/handoff.py

# ==================================================================
# Files of one level
# ==================================================================

handoff_corners := slow fast typ
handoff_modes   := func shift

# $(call handoff_files,level,layout folder,sign-off folder)
handoff_files = \
  $(1).gds=$(2)/results/6_final.gds \
  $(1).v=$(2)/results/6_final.v \
  $(1).lef=$(2)/views/$(1).lef \
  $(foreach corner,$(handoff_corners),$(1)_$(corner).lib=$(2)/views/$(1)_$(corner).lib) \
  $(foreach corner,SS FF,$(1)_$(corner).spef=$(3)/parasitics/$(corner).spef) \
  $(foreach mode,$(handoff_modes),$(1)_$(mode).sdc=$(3)/timing/$(mode)/SS/effective.sdc) \
  $(foreach mode,$(handoff_modes),$(foreach corner,SS FF,$(foreach check,setup hold, \
    timing/$(mode)_$(corner)_$(check).rpt=$(3)/timing/$(mode)/$(corner)/$(check).rpt)))

# The spare list must come from the report of the delivered layout.
handoff_spares = $(HANDOFF_SPARES)/$(2)$(if $(filter revb,$(1)),_revb)/spares.tsv

# $(call handoff_level,revision,level,layout folder,sign-off folder,constraints[,more files])
handoff_level = $(handoff_run) --out $(HANDOFF_DIR)/$(1)/$(2) --report $(4)/report.json \
                  --layout $(3)/results/6_final.def --constraints $(5) \
                  --spare-list $(2)_spares.tsv=$(handoff_spares) $(call handoff_files,$(2),$(3),$(4)) $(6)

# ==================================================================
# Views of the top
# ==================================================================

handoff_top_libs = $(if $(filter slow,$(1)),$(TOP_SS_LIBS),$(subst _SS_,$(if $(filter fast,$(1)),_FF_,_TT_),$(TOP_SS_LIBS)))

# Written as the partition's are, each corner in a session of its own and
# with the partition's view of the same corner and revision.
# $(call handoff_top_views,top layout folder,partition views,constraints)
define handoff_top_views
$(1)/views/mbm_top.lef: $(1)/results/6_final.gds $(2)/mbm_port.lef $(3) $(TOP_FLOW)/views.tcl
	rm -rf $(1)/views.new && mkdir -p $(1)/views.new $(1)/logs
	$(foreach corner,$(handoff_corners), \
	  STAGE_ODB=$(1)/results/6_final.odb SDC_FILE=$(3) VIEW_CORNER=$(corner) VIEW_DIR=$(1)/views.new \
	    PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	    VIEW_LIBS="$(call handoff_top_libs,$(corner)) $(2)/mbm_port_$(corner).lib" \
	    $(PNR_RUN) $(TOP_FLOW)/views.tcl > $(1)/logs/views_$(corner).log 2>&1 \
	    || { tail -20 $(1)/logs/views_$(corner).log; exit 1; };)
	$(foreach view,mbm_top.lef $(foreach corner,$(handoff_corners),mbm_top_$(corner).lib), \
	  test -s $(1)/views.new/$(view) || { echo "missing view $(view)"; exit 1; };)
	rm -rf $(1)/views && mv $(1)/views.new $(1)/views
endef

$(eval $(call handoff_top_views,$(HANDOFF_REVA_TOP),$(HANDOFF_REVA_PORT)/views,$(HANDOFF_REVA_TOP_SDC)))
$(eval $(call handoff_top_views,$(HANDOFF_REVB_TOP),$(HANDOFF_REVB_PORT)/views,$(HANDOFF_REVB_TOP_SDC)))

# ==================================================================
# Targets
# ==================================================================

.PHONY: handoff handoff-reva handoff-revb handoff-reva-port handoff-reva-top handoff-revb-port handoff-revb-top

handoff-reva-port: $(HANDOFF_REVA_PORT)/results/6_final.gds $(HANDOFF_REVA_PORT)/views/mbm_port.lef
	$(call handoff_level,reva,mbm_port,$(HANDOFF_REVA_PORT),$(HANDOFF_REVA_PORT_SIGNOFF),$(HANDOFF_REVA_PORT_SDC))

handoff-reva-top: $(HANDOFF_REVA_TOP)/views/mbm_top.lef
	$(call handoff_level,reva,mbm_top,$(HANDOFF_REVA_TOP),$(HANDOFF_REVA_TOP_SIGNOFF),$(HANDOFF_REVA_TOP_SDC), \
	  timing/flat_timing.txt=$(HANDOFF_REVA_FLAT))

handoff-revb-port: $(HANDOFF_REVB_PORT)/results/6_final.gds $(HANDOFF_REVB_PORT)/views/mbm_port.lef
	$(call handoff_level,revb,mbm_port,$(HANDOFF_REVB_PORT),$(HANDOFF_REVB_PORT_SIGNOFF),$(PORT_REVB_SDC))

handoff-revb-top: $(HANDOFF_REVB_TOP)/views/mbm_top.lef
	$(call handoff_level,revb,mbm_top,$(HANDOFF_REVB_TOP),$(HANDOFF_REVB_TOP_SIGNOFF),$(HANDOFF_REVB_TOP_SDC), \
	  timing/flat_timing.txt=$(HANDOFF_REVB_FLAT))

handoff-reva: handoff-reva-port handoff-reva-top
handoff-revb: handoff-revb-port handoff-revb-top
handoff: handoff-reva handoff-revb
