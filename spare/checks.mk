# ==============================================================================
#  checks.mk : release 1.3 spare and version checks
# ==============================================================================

# ------------------------------------------------------------------------------
#  Spare islands
# ------------------------------------------------------------------------------

# Islands, reach, ties, open outputs, scan and clocks, spare area, the
# version ties and decap, run in release 1.3's folder; paths below are
# relative to it. The final layout must hold decap. The placed layout has
# none yet, and its check needs no route, for CI.
SPARE_CHECKS := build/checks/spares
SPARE_BAD    := $(SPARE_CHECKS)/bad

# $(call spare_check,DATABASE,LOG,SETTINGS): the verdict and figure lines, and
# the status of the check
spare_check = cd $(SPARE_ROOT) && { $(3) CHECK_DB=$(1) $(call lay_out,scripts/check_spares.tcl,$(2)) > /dev/null; \
	status=$$?; grep -E '^(check|figure|Error)' $(2); test $$status = 0; }

spare-check-islands: $(SPARE_SETUP) spare-finish
	@mkdir -p $(SPARE_ROOT)/$(SPARE_CHECKS)
	@$(call spare_check,build/flow/finish/pcr.odb,$(SPARE_CHECKS)/final.log,CHECK_FINAL=1)

spare-check-islands-placed: $(SPARE_SETUP) spare-place
	@mkdir -p $(SPARE_ROOT)/$(SPARE_CHECKS)
	@$(call spare_check,build/flow/place/pcr.odb,$(SPARE_CHECKS)/placed.log)

# Bad inputs, as copies of the placed layout with one fault each. Without
# the island at the core's centre the check must fail on coverage, with
# more sites beyond reach than the placed layout has; with one spare input
# moved onto a logic net it must fail on ties, and with decap beside an
# island and in a channel on decap, naming them. The placed layout itself,
# read against version 0x03, must fail on the version field.
beyond_reach = sed -n 's/^figure reach: .*; \([0-9]*\) of [0-9]* sites beyond.*/\1/p' $(1)

# $(call spare_fails,DATABASE,LOG,RULE,PATTERN[,SETTINGS]): the check fails,
# and so does RULE, with a fault that matches PATTERN
spare_fails = if $(5) CHECK_DB=$(1) $(call lay_out,scripts/check_spares.tcl,$(2)) > /dev/null; then \
	    echo "spare-check-islands-bad: $(1) passed"; exit 1; \
	fi; \
	grep '^check $(3):' $(2); \
	grep '^check $(3): FAIL' $(2) | grep -qE "$(4)" \
	    || { echo "spare-check-islands-bad: $(3) did not fail on $(1)"; exit 1; }

spare-check-islands-bad: $(SPARE_SETUP) spare-place
	@mkdir -p $(SPARE_ROOT)/$(SPARE_BAD)
	@cd $(SPARE_ROOT) && for fault in island tie decap; do \
	    CASE_FAULT=$$fault CASE_DB=$(SPARE_BAD)/$$fault.odb \
	        $(call lay_out,tests/cases/spare_bad/make_case.tcl,$(SPARE_BAD)/make_$$fault.log) || exit 1; \
	    grep '^make_case' $(SPARE_BAD)/make_$$fault.log; \
	done
	@$(call spare_check,build/flow/place/pcr.odb,$(SPARE_BAD)/placed.log) > /dev/null || true
	@cd $(SPARE_ROOT) && $(call spare_fails,$(SPARE_BAD)/island.odb,$(SPARE_BAD)/island.log,coverage,row at y); \
	placed=$$($(call beyond_reach,$(SPARE_BAD)/placed.log)); \
	missing=$$($(call beyond_reach,$(SPARE_BAD)/island.log)); \
	test -n "$$placed" && test "$$missing" -gt "$$placed" \
	    || { echo "spare-check-islands-bad: $$missing sites beyond reach without the island, $$placed with it"; exit 1; }; \
	echo "spare-check-islands-bad: $$missing sites beyond reach without the island, $$placed with it"
	@cd $(SPARE_ROOT) && pin=$$(sed -n 's/^make_case: \([^ ]*\) moved onto net.*/\1/p' $(SPARE_BAD)/make_tie.log); \
	test -n "$$pin" || { echo "spare-check-islands-bad: no moved input in $(SPARE_BAD)/make_tie.log"; exit 1; }; \
	$(call spare_fails,$(SPARE_BAD)/tie.odb,$(SPARE_BAD)/tie.log,ties,$$pin is on)
	@cd $(SPARE_ROOT) && $(call spare_fails,$(SPARE_BAD)/decap.odb,$(SPARE_BAD)/decap.log,decap,decap_case_island at); \
	grep '^check decap: FAIL' $(SPARE_BAD)/decap.log | grep -q 'decap_case_channel at' \
	    || { echo "spare-check-islands-bad: decap in a channel passed"; exit 1; }
	@cd $(SPARE_ROOT) && $(call spare_fails,build/flow/place/pcr.odb,$(SPARE_BAD)/version.log,version,not 0x03,CHECK_VERSION=0x03)
	@echo "spare-check-islands-bad: failed as it must"

.PHONY: spare-check-islands spare-check-islands-placed spare-check-islands-bad

# ------------------------------------------------------------------------------
#  Scan chains
# ------------------------------------------------------------------------------

# The floorplan check passes over spare flops by name. A copy of the placed
# layout with one flop of chain 0 bypassed must still fail it, naming that
# flop.
SPARE_CHAIN_BAD := $(SPARE_CHECKS)/chain-bad

spare-check-chains-bad: $(SPARE_SETUP) spare-place
	@mkdir -p $(SPARE_ROOT)/$(SPARE_CHAIN_BAD)
	@cd $(SPARE_ROOT) && CASE_DB=$(SPARE_CHAIN_BAD)/pcr.odb CASE_FLOP=$(SPARE_CHAIN_BAD)/flop.txt \
	    $(call lay_out,tests/cases/chain_bad/make_case.tcl,$(SPARE_CHAIN_BAD)/make_case.log)
	@grep '^make_case' $(SPARE_ROOT)/$(SPARE_CHAIN_BAD)/make_case.log
	@cd $(SPARE_ROOT) && flop=$$(cat $(SPARE_CHAIN_BAD)/flop.txt); \
	if CHECK_DB=$(SPARE_CHAIN_BAD)/pcr.odb $(call lay_out,scripts/check_floorplan.tcl,$(SPARE_CHAIN_BAD)/check.log) > /dev/null; then \
	    echo "spare-check-chains-bad: a flop out of its chain passed"; exit 1; \
	fi; \
	grep '^check scan_chains' $(SPARE_CHAIN_BAD)/check.log; \
	test -n "$$flop" && grep '^check scan_chains: FAIL' $(SPARE_CHAIN_BAD)/check.log | grep -qF "$$flop is in no chain" \
	    || { echo "spare-check-chains-bad: the chain check did not name $$flop"; exit 1; }; \
	echo "spare-check-chains-bad: failed as it must"

.PHONY: spare-check-chains-bad

# ------------------------------------------------------------------------------
#  Spare table
# ------------------------------------------------------------------------------

# Every spare cell of the final layout with its place, for metal-only
# changes; generated and committed.
spare-table: $(SPARE_SETUP) spare-finish
	@mkdir -p $(SPARE_ROOT)/$(SPARE_CHECKS)
	@cd $(SPARE_ROOT) && TABLE_FILE=$(CURDIR)/spare/spare_table.tsv \
	    $(call lay_out,scripts/spare_table.tcl,$(SPARE_CHECKS)/table.log)
	@grep '^spare_table' $(SPARE_ROOT)/$(SPARE_CHECKS)/table.log

.PHONY: spare-table
