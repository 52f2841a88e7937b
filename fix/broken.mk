# ==============================================================================
#  broken.mk : broken copies of release 1.6's bring-up logic and gain copy
# ==============================================================================

# ------------------------------------------------------------------------------
#  Broken copies
# ------------------------------------------------------------------------------

# Each row of the table is a sed expression on one file of the patched RTL
# and the bench run that must fail on the copy. A row whose expression
# leaves the file unchanged, whose copy does not build or whose run passes
# fails the target. The rows are independent and one compile job each, so
# make -j runs them side by side. A copy's compiled bench is removed after
# its run, and its logs are kept.
FIX_BROKEN        := $(FIX)/broken
FIX_BROKEN_TABLE  := eco/filter_gain_broken.tsv
FIX_BROKEN_ROWS   := $(shell awk -F '\t' '!/^\#/ && $$1 != "name" && NF { print $$1 }' $(FIX_BROKEN_TABLE))
FIX_BROKEN_MODELS := $(BENCH_MODELS:tb/%=$(FIX_SRC)/tb/%) $(FIX_SRC)/tb/cells/sky130_fd_sc_hd__conb_1.v

$(FIX_BROKEN)/%/verdict: $(FIX_DESIGN) $(FIX_BROKEN_TABLE) FORCE
	@rm -rf $(@D) && mkdir -p $(@D)
	@awk -F '\t' -v name='$*' '$$1 == name' $(FIX_BROKEN_TABLE) > $(@D)/row.tsv
	@IFS='	' read -r name file expression run reason < $(@D)/row.tsv; \
	original=$(FIX_SRC)/rtl/$$file; \
	copy=$(@D)/$$file; \
	if [ ! -f "$$original" ]; then \
	    echo "ERROR   $*: no rtl/$$file in $(FIX_SRC)"; \
	elif ! sed -e "$$expression" $$original > $$copy 2> $(@D)/sed.log; then \
	    echo "ERROR   $*: sed fails on rtl/$$file: $$(head -1 $(@D)/sed.log)"; \
	elif cmp -s $$original $$copy; then \
	    echo "ERROR   $*: the expression leaves rtl/$$file unchanged"; \
	else \
	    tclsh scripts/run_bench.tcl --design $(FIX_DESIGN) --out $(@D)/bench --threads 1 \
	        --models "$(FIX_BROKEN_MODELS)" --run test=$$run --replace $$original=$$copy > $(@D)/summary.txt 2>&1; \
	    rm -rf $(@D)/bench/obj; \
	    verdict=$$(grep -E "^(PASS|FAIL) +test=$$run " $(@D)/summary.txt); \
	    mismatches=$$(sed -n 's/^BENCH FAIL: \([0-9]*\) mismatches.*/\1/p' $(@D)/bench/run.test=$$run.log 2> /dev/null); \
	    case "$$verdict" in \
	        FAIL*) echo "FAILED  $*: +test=$$run fails on the copy with $$mismatches mismatches ($$reason)" ;; \
	        PASS*) echo "PASSED  $*: +test=$$run passes on the copy ($$reason)" ;; \
	        *)     echo "ERROR   $*: +test=$$run did not run on the copy, see $(@D)/summary.txt" ;; \
	    esac; \
	fi > $@

# One line per copy, and every copy must fail its run. The copies build
# side by side, THREADS at a time, also when make itself runs without -j.
# CI runs eight of them, one for each kind of fault of the table.
FIX_BROKEN_CI := lane_off_rotated lane_off_weights_only lane_off_not_reset fit_status_unmasked \
                 fit_status_at_07 control_read_narrow gain_copy_each_cycle gain_copy_late

# $(call broken_copies,TARGET,ROWS)
broken_copies = test -n "$(2)" || { echo "$(1): no rows in $(FIX_BROKEN_TABLE)"; false; }; \
	$(MAKE) --no-print-directory -j$(THREADS) $(patsubst %,$(FIX_BROKEN)/%/verdict,$(2)) || exit 1; \
	cat $(patsubst %,$(FIX_BROKEN)/%/verdict,$(2)); \
	awk '!/^FAILED / { bad++ } END { exit bad > 0 || NR != $(words $(2)) }' $(patsubst %,$(FIX_BROKEN)/%/verdict,$(2)) \
	    || { echo "$(1): a broken copy did not fail its run"; false; }; \
	echo "$(1): all $(words $(2)) broken copies fail their runs"

fix-bench-broken: $(FIX_DESIGN)
	@$(call broken_copies,$@,$(FIX_BROKEN_ROWS))

fix-bench-broken-ci: $(FIX_DESIGN)
	@test -z "$(filter-out $(FIX_BROKEN_ROWS),$(FIX_BROKEN_CI))" || { echo "$@: $(filter-out $(FIX_BROKEN_ROWS),$(FIX_BROKEN_CI)) not in $(FIX_BROKEN_TABLE)"; false; }
	@$(call broken_copies,$@,$(FIX_BROKEN_CI))

.PHONY: fix-bench-broken fix-bench-broken-ci
