# ==============================================================================
#  fix.mk : release 1.6, filter gain held for the whole fit
# ==============================================================================

# ------------------------------------------------------------------------------
#  Sources
# ------------------------------------------------------------------------------

# Release 1.6 is release 1.3's sources with the bring-up patches of
# release 1.4, which release 1.5 keeps, and the filter gain patches, applied
# to a copy. The RTL patch takes the gain once per fit and sets the ID
# version to 0x04, and the bench patch serves gain writes through the fit.
FIX         := build/fix
FIX_SRC     := $(FIX)/src
FIX_PATCHES := eco/bringup_rtl.patch eco/bringup_bench.patch eco/filter_gain_rtl.patch eco/filter_gain_bench.patch
FIX_DESIGN  := $(FIX_SRC)/design.json

$(FIX_SRC)/inputs.sha: FORCE $(SPARE_DESIGN)
	$(call stamp,$@,$(FIX_PATCHES) $(SPARE_SRC)/inputs.sha)

$(FIX_DESIGN): $(FIX_SRC)/inputs.sha
	rm -rf $(FIX_SRC)/rtl $(FIX_SRC)/tb $(FIX_SRC)/doc
	cp -r $(SPARE_SRC)/rtl $(SPARE_SRC)/tb $(SPARE_SRC)/doc $(FIX_SRC)/
	for patch in $(FIX_PATCHES); do patch -s -p1 -d $(FIX_SRC) --no-backup-if-mismatch < $$patch || exit 1; done
	sed 's#"$(SPARE_SRC)/#"$(FIX_SRC)/#' $(SPARE_DESIGN) > $@.new
	@! grep -q '"$(SPARE_SRC)/' $@.new || { echo "fix-src: design.json still names $(SPARE_SRC)"; false; }
	mv $@.new $@

fix-src: $(FIX_DESIGN)

fix-bench: $(FIX_DESIGN)
	tclsh scripts/run_bench.tcl --design $(FIX_DESIGN) --out $(FIX)/bench --threads $(THREADS) \
	    --models "$(BENCH_MODELS:tb/%=$(FIX_SRC)/tb/%) $(FIX_SRC)/tb/cells/sky130_fd_sc_hd__conb_1.v"

# A copy of release 1.6's tracker whose products read the live gain, as in
# releases 1.0 to 1.5, must fail the fit run on a centre that takes the old
# gain on one axis and the new one on the other.
FIX_BAD := $(FIX)/bench-bad

fix-bench-bad: $(FIX_DESIGN)
	@mkdir -p $(FIX_BAD)
	@sed "s/signed'(20'(gain_held))/signed'(20'(gain))/" $(FIX_SRC)/rtl/spot_fit.sv > $(FIX_BAD)/spot_fit.sv
	@! cmp -s $(FIX_SRC)/rtl/spot_fit.sv $(FIX_BAD)/spot_fit.sv || { echo "fix-bench-bad: the gain copy at the product was not found"; false; }
	@if tclsh scripts/run_bench.tcl --design $(FIX_DESIGN) --out $(FIX_BAD) --threads $(THREADS) \
	        --models "$(BENCH_MODELS:tb/%=$(FIX_SRC)/tb/%) $(FIX_SRC)/tb/cells/sky130_fd_sc_hd__conb_1.v" --run test=fit \
	        --replace $(FIX_SRC)/rtl/spot_fit.sv=$(FIX_BAD)/spot_fit.sv > $(FIX_BAD)/summary.txt; then \
	    cat $(FIX_BAD)/summary.txt; echo "fix-bench-bad: a filter that reads the gain for each axis passed"; false; \
	elif ! grep -q "x takes gain" $(FIX_BAD)/summary.txt; then \
	    cat $(FIX_BAD)/summary.txt; echo "fix-bench-bad: the run failed without a mixed gain"; false; \
	else \
	    grep -E "^(PASS|FAIL)|MISMATCH" $(FIX_BAD)/summary.txt | head -5; echo "fix-bench-bad: failed as it must"; \
	fi

.PHONY: fix-src fix-bench fix-bench-bad

include fix/broken.mk

# ------------------------------------------------------------------------------
#  Work folder
# ------------------------------------------------------------------------------

# Laid out afresh as release 1.3 is: release 1.3's settings, spare islands,
# skew schedule and repair, and release 1.1's pin table, in a folder of its
# own whose rtl/ and tb/ are the copy above.
FIX_ROOT  := $(FIX)/root
FIX_SETUP := $(FIX_ROOT)/flow/settings.tcl

$(FIX_SETUP): $(FIX_DESIGN) FORCE
	@mkdir -p $(FIX_ROOT)/flow $(FIX_ROOT)/constraints $(FIX_ROOT)/build
	@for name in $(SPARE_LINKS); do ln -sfn $(CURDIR)/$$name $(FIX_ROOT)/$$name; done
	@ln -sfn $(CURDIR)/$(FIX_SRC)/rtl $(FIX_ROOT)/rtl
	@ln -sfn $(CURDIR)/$(FIX_SRC)/tb $(FIX_ROOT)/tb
	@ln -sfn $(CURDIR)/$(FIX_DESIGN) $(FIX_ROOT)/design.json
	@for file in $(filter-out flow/settings.tcl flow/clock_schedule.tsv flow/eco.tcl,$(wildcard flow/*)); do \
	    ln -sfn $(CURDIR)/$$file $(FIX_ROOT)/$$file; \
	done
	@ln -sfn $(CURDIR)/spare/clock_schedule.tsv $(FIX_ROOT)/flow/clock_schedule.tsv
	@ln -sfn $(CURDIR)/grade/repair.tcl $(FIX_ROOT)/flow/eco.tcl
	$(call grade_copy,constraints/pcr_common.sdc,$(FIX_ROOT)/constraints/pcr_common.sdc)
	$(call grade_copy,constraints/pcr_func.sdc,$(FIX_ROOT)/constraints/pcr_func.sdc)
	$(call grade_copy,constraints/pcr_shift.sdc,$(FIX_ROOT)/constraints/pcr_shift.sdc)
	@mkdir -p $(FIX)
	@cat flow/settings.tcl spare/settings.tcl grade/pins.tcl > $(FIX)/settings.tcl
	$(call grade_copy,$(FIX)/settings.tcl,$@)

fix-root: $(FIX_SETUP)

# a stage of the release's flow, run in release 1.6's folder: make
# fix-place, fix-finish, fix-views and so on
FIX_MAKE = $(MAKE) --no-print-directory -C $(FIX_ROOT) THREADS=$(THREADS)
FIX_FLOW := $(FIX_ROOT)/build/flow

fix-%: $(FIX_SETUP)
	$(FIX_MAKE) $*

.PHONY: fix-root

# ------------------------------------------------------------------------------
#  Spare islands and table
# ------------------------------------------------------------------------------

# Islands, reach, ties, spare area, decap and the version ties, which read
# 0x04, on the final layout. The islands stand where release 1.3 has them,
# so the final layout's table of spares must equal release 1.3's committed
# table row by row.
FIX_CHECKS := build/checks/spares
FIX_TABLE  := $(FIX_FLOW)/handoff/spare_table.tsv

fix-check-islands: $(FIX_SETUP) fix-finish
	@mkdir -p $(FIX_ROOT)/$(FIX_CHECKS)
	@cd $(FIX_ROOT) && { CHECK_FINAL=1 CHECK_VERSION=0x04 CHECK_DB=build/flow/finish/pcr.odb \
	    $(call lay_out,scripts/check_spares.tcl,$(FIX_CHECKS)/final.log) > /dev/null; \
	    status=$$?; grep -E '^(check|figure|Error)' $(FIX_CHECKS)/final.log; test $$status = 0; }

$(FIX_TABLE): $(FIX_FLOW)/finish/pcr.odb scripts/spare_table.tcl
	@mkdir -p $(@D)
	cd $(FIX_ROOT) && TABLE_FILE=$(CURDIR)/$@ TABLE_RELEASE=1.6 $(call lay_out,scripts/spare_table.tcl,build/flow/handoff/spare_table.log)

fix-table-check: fix-finish $(FIX_TABLE)
	@$(call table_rows,$(FIX_TABLE)) | diff -q - <($(call table_rows,spare/spare_table.tsv)) > /dev/null \
	    || { echo "fix-table-check: the final layout's spares differ from spare/spare_table.tsv"; false; }
	@echo "fix-table-check: $$($(call table_rows,$(FIX_TABLE)) | tail -n +2 | wc -l) spares as in spare/spare_table.tsv"

.PHONY: fix-check-islands fix-table-check

# ------------------------------------------------------------------------------
#  Outline, pins and picture
# ------------------------------------------------------------------------------

# Release 1.6 takes release 1.1's slot in the chip, as 1.3 does.
FIX_LEF := $(FIX_FLOW)/handoff/pcr.lef

fix-check-outline: fix-lef eco-views
	tclsh scripts/compare_outline.tcl $(RELEASE_LEF) $(FIX_LEF)

# the README's picture of release 1.6, with the spare islands highlighted
doc/pcr_fix_layout.png: $(FIX_FLOW)/finish/pcr.def flow/picture.tcl
	@mkdir -p $(FIX)/picture
	PICTURE_DEF=$(FIX_FLOW)/finish/pcr.def PICTURE_IMAGE=$@ PICTURE_WIDTH=900 PICTURE_HIGHLIGHT='spare_i*' \
	    QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$(CURDIR)/$(FIX)/picture \
	    openroad -no_init -no_splash -gui -exit flow/picture.tcl > $(FIX)/picture/readme.log 2>&1
	@test -s $@ || { echo "no picture written: $(FIX)/picture/readme.log"; false; }

fix-picture: doc/pcr_fix_layout.png

.PHONY: fix-check-outline fix-picture

# ------------------------------------------------------------------------------
#  Sign-off
# ------------------------------------------------------------------------------

# Release 1.6's layout and views, the whole sign-off of pcr_fix, then the
# project's own checks on it. Sign-off builds the bench once for each of
# its function checks, and those builds are its longest steps, so it can be
# given more jobs than the flow's thread count.
SIGNOFF_JOBS ?= $(THREADS)

fix-signoff-run: fix-layout
	@mkdir -p $(CHECKS)
	set -o pipefail; signoff run signoff/pcr_fix.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) | tee $(CHECKS)/fix-signoff-run.txt
	@grep -q '^SIGNOFF PASS' $(CHECKS)/fix-signoff-run.txt || { echo "fix-signoff-run: no SIGNOFF PASS"; false; }

FIX_SIGNOFF_STEPS := fix-signoff-run fix-check-clocks fix-check-final fix-read-views fix-scan-sim-final fix-xsim \
                     fix-check-islands fix-table-check fix-bench-broken
FIX_AFTER_STEPS   := fix-check-outline

.PHONY: fix-signoff-run

# sign-off's constraint and tap checks on release 1.6's placed DEF
fix-ci-early: fix-place
	signoff run signoff/pcr_fix.toml -j $(THREADS) --early $(FIX_FLOW)/place/pcr.def --out build/signoff/fix-ci-early

.PHONY: fix-ci-early
