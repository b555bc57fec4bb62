# ====================================================================
# model.mk : Murphi protocol models and their broken variants
# ====================================================================

MURPHI_SRC      := model/murphi
MURPHI_OUT      := build/murphi
RUMUR           ?= rumur
RUMUR_FLAGS     ?= --deadlock-detection stuck --threads 4
# One thread gives the shortest counterexample, the same on every run.
RUMUR_VARIANT   ?= --deadlock-detection stuck --threads 1
MURPHI_CC       ?= cc
MURPHI_CFLAGS   ?= -O2 -mcx16
MURPHI_TIMEOUT  ?= 300

MURPHI_MODELS   := mbm_messages mbm_dispatch

# A variant sets one switch of its model to 1 and must be caught.
mbm_messages_VARIANTS := \
  SPEC_POP_AT_COMMIT \
  BUG_NO_QUOTA \
  BUG_RELEASE_AT_ARRIVAL \
  BUG_CLEAR_AT_READ \
  BUG_WRITE_ERROR_FREE \
  BUG_ENABLE_GATES_ALL \
  BUG_REFILL_BEHIND

mbm_dispatch_VARIANTS := \
  SPEC_SPILL_IN_FLIGHT \
  SPEC_SPILL_IN_REFILL \
  SPEC_SPILL_BACK_TO_BACK \
  SPEC_SPILL_AT_OUTCOME \
  BUG_NO_REFILL_COPY \
  BUG_NO_EPOCH \
  BUG_TAKE_STALE_GRANT \
  BUG_NEXT_VALID_EARLY

MURPHI_PASS   := $(MURPHI_MODELS:%=$(MURPHI_OUT)/%.pass)
MURPHI_CAUGHT := $(foreach m,$(MURPHI_MODELS),$(foreach v,$($(m)_VARIANTS),$(MURPHI_OUT)/$(m).$(v).caught))

.PHONY: model model-cases model-clean

model: $(MURPHI_PASS) $(MURPHI_CAUGHT)
	@echo "model: $(words $(MURPHI_PASS)) models pass, $(words $(MURPHI_CAUGHT)) broken variants caught"

# Counterexamples as directed test cases
model-cases: $(MURPHI_CAUGHT)
	$(foreach m,$(MURPHI_MODELS),$(foreach v,$($(m)_VARIANTS),\
	  python3 $(MURPHI_SRC)/trace_case.py $(m) $(v) $(MURPHI_OUT)/$(m).$(v).log tests/cases &&)) true

model-clean:
	rm -rf $(MURPHI_OUT)

# --------------------------------------------------------------------
# Correct models
# --------------------------------------------------------------------

$(MURPHI_OUT)/%.pass: $(MURPHI_SRC)/%.m $(MURPHI_SRC)/model.mk
	@mkdir -p $(MURPHI_OUT)
	@rm -f $@
	$(RUMUR) -q $(RUMUR_FLAGS) -o $(MURPHI_OUT)/$*.c $<
	$(MURPHI_CC) $(MURPHI_CFLAGS) -o $(MURPHI_OUT)/$* $(MURPHI_OUT)/$*.c -lpthread
	@status=0; timeout $(MURPHI_TIMEOUT) $(MURPHI_OUT)/$* > $(MURPHI_OUT)/$*.log 2>&1 || status=$$?; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(MURPHI_OUT)/$*.log; then \
	  echo "FAIL $*: verifier exit $$status, see $(MURPHI_OUT)/$*.log"; exit 1; \
	fi; \
	echo "PASS $*: $$(grep -E 'states, .* rules fired' $(MURPHI_OUT)/$*.log | sed 's/^[[:space:]]*//')"
	@touch $@

# --------------------------------------------------------------------
# Broken variants
# --------------------------------------------------------------------

# The variant must end in a reported error; a timeout or a clean run fails.
define murphi_variant
$(MURPHI_OUT)/$(1).$(2).caught: $(MURPHI_SRC)/$(1).m $(MURPHI_SRC)/model.mk
	@mkdir -p $(MURPHI_OUT)
	@rm -f $$@
	sed -e 's/^\( *$(2) *: *\)0;/\11;/' -e 's/^\( *INTERNAL_CHECKS *: *\)1;/\10;/' $$< > $(MURPHI_OUT)/$(1).$(2).m
	@grep -q '^ *$(2) *: *1;' $(MURPHI_OUT)/$(1).$(2).m || { echo "FAIL $(1).$(2): switch not found"; exit 1; }
	$(RUMUR) -q $(RUMUR_VARIANT) -o $(MURPHI_OUT)/$(1).$(2).c $(MURPHI_OUT)/$(1).$(2).m
	$(MURPHI_CC) $(MURPHI_CFLAGS) -o $(MURPHI_OUT)/$(1).$(2) $(MURPHI_OUT)/$(1).$(2).c -lpthread
	@status=0; timeout $(MURPHI_TIMEOUT) $(MURPHI_OUT)/$(1).$(2) > $(MURPHI_OUT)/$(1).$(2).log 2>&1 || status=$$$$?; \
	if [ $$$$status -ne 1 ] || ! grep -q "error(s) found" $(MURPHI_OUT)/$(1).$(2).log; then \
	  echo "FAIL $(1).$(2): broken variant not caught (exit $$$$status)"; exit 1; \
	fi; \
	echo "CAUGHT $(1).$(2): $$$$(awk '/error trace for/ {f = 1; next} f && NF {print; exit} /violated/ {print; exit}' $(MURPHI_OUT)/$(1).$(2).log | sed 's/^[[:space:]]*//')"
	@touch $$@
endef

$(foreach m,$(MURPHI_MODELS),$(foreach v,$($(m)_VARIANTS),$(eval $(call murphi_variant,$(m),$(v)))))
