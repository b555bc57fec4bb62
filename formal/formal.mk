# ------------------------------------------------------------------
# formal.mk : bank wait proof of the queue store
# ------------------------------------------------------------------

FORMAL_ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FORMAL_BUILD ?= $(FORMAL_ROOT)/build/formal
FORMAL_STORE ?= rtl/mbm_queue_store.sv

.PHONY: formal-store

# ==================================================================
# Demand read wait
# ==================================================================

# Both tasks must pass. FORMAL_STORE can name another store source, such
# as one taken from an earlier release, relative to the project root.
# Yosys's abc can hang on a long TMPDIR when TERM is unset, so the job
# runs with TMPDIR=/tmp.
formal-store:
	mkdir -p $(FORMAL_BUILD)
	cd $(FORMAL_ROOT) && STORE_RTL=$(FORMAL_STORE) TMPDIR=/tmp \
	  sby -f -j 4 --prefix $(FORMAL_BUILD)/bank_wait formal/bank_wait.sby prove reach
