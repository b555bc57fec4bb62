# ------------------------------------------------------------------
# base.mk : release 1.2 base layouts against their hashes
# ------------------------------------------------------------------

ifndef BASE_HASHES

BASE_DIR    := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BASE_HASHES := $(BASE_DIR)/release_1_2.sha256
BASE_BUILD  ?= $(abspath $(BASE_DIR)/../build/base)

# $(call base_hash_check,key,file,pass name) compares the full SHA-256 of
# file with the line of key in the release 1.2 list, and writes
# $(BASE_BUILD)/pass name.pass only on a match.
define base_hash_check
	@mkdir -p $(BASE_BUILD) && rm -f $(BASE_BUILD)/$(3).pass
	@expected=$$(awk '$$2 == "$(1)" { print $$1 }' $(BASE_HASHES)); \
	test -n "$$expected" || { echo "BASE FAIL $(1): no line in $(BASE_HASHES)"; exit 1; }; \
	test -s $(2) || { echo "BASE FAIL $(1): $(2) is missing"; exit 1; }; \
	actual=$$(sha256sum < $(2) | cut -c1-64); \
	if [ "$$actual" != "$$expected" ]; then \
	  echo "BASE FAIL $(1): $(2) hashes to $$actual, release 1.2 to $$expected"; exit 1; \
	fi; \
	echo "$$actual  $(2)" > $(BASE_BUILD)/$(3).pass; \
	echo "BASE PASS $(1)"
endef

.PHONY: base-check
base-check: base-check-mbm_port base-check-mbm_port_revb base-check-mbm_top base-check-mbm_top_revb

endif
