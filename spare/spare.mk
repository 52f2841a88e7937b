# ==============================================================================
#  spare.mk : release 1.3, spare islands and metal-only changes
# ==============================================================================

# ------------------------------------------------------------------------------
#  Sources
# ------------------------------------------------------------------------------

# Release 1.3 starts from release 1.1's sources: the release's files patched
# with the window total ECO, then with the version patch, which puts the ID
# version field behind tie cells and gives the bench a model of the tie
# cell. The copy's design description names the copy and the new file.
SPARE         := build/spare
SPARE_SRC     := $(SPARE)/src
SPARE_PATCHES := spare/version_rtl.patch spare/version_bench.patch
SPARE_DESIGN  := $(SPARE_SRC)/design.json

$(SPARE_SRC)/inputs.sha: FORCE
	$(call stamp,$@,$(ECO_PATCHES) $(SPARE_PATCHES) $(ECO_ORIGINAL))

$(SPARE_DESIGN): $(SPARE_SRC)/inputs.sha
	rm -rf $(SPARE_SRC)/rtl $(SPARE_SRC)/tb $(SPARE_SRC)/doc
	cp -r rtl tb doc $(SPARE_SRC)/
	for patch in $(ECO_PATCHES) $(SPARE_PATCHES); do patch -s -p1 -d $(SPARE_SRC) --no-backup-if-mismatch < $$patch || exit 1; done
	sed -E 's#"(rtl|tb|doc)/#"$(SPARE_SRC)/\1/#; s#^( *)"tb"#\1"$(SPARE_SRC)/tb"#' design.json \
	    | sed -E 's#^( *)"($(SPARE_SRC)/rtl/)pcr_regs.sv",#\1"\2pcr_version.sv",\n\1"\2pcr_regs.sv",#' > $@.new
	@grep -q 'rtl/pcr_version.sv' $@.new || { echo "spare-src: the register file was not found in design.json"; false; }
	mv $@.new $@

spare-src: $(SPARE_DESIGN)

spare-bench: $(SPARE_DESIGN)
	tclsh scripts/run_bench.tcl --design $(SPARE_DESIGN) --out $(SPARE)/bench --threads $(THREADS) \
	    --models "$(BENCH_MODELS:tb/%=$(SPARE_SRC)/tb/%) $(SPARE_SRC)/tb/cells/sky130_fd_sc_hd__conb_1.v"

.PHONY: spare-src spare-bench

# ------------------------------------------------------------------------------
#  Work folder
# ------------------------------------------------------------------------------

# As for the 90 MHz grade, the release's flow scripts run from a folder of
# their own, in which rtl/ and tb/ are the copy above and flow/settings.tcl
# is the release's settings followed by release 1.3's and by release 1.1's
# pin table. The skew schedule is 1.3's own table and the repair on the
# routed layout uses the sign-off-matched timer, as the grade's does.
SPARE_ROOT  := $(SPARE)/root
SPARE_SETUP := $(SPARE_ROOT)/flow/settings.tcl
SPARE_LINKS := Makefile mk tools scripts tests signoff eco grade spare metal fix doc

$(SPARE_SETUP): $(SPARE_DESIGN) FORCE
	@mkdir -p $(SPARE_ROOT)/flow $(SPARE_ROOT)/constraints $(SPARE_ROOT)/build
	@for name in $(SPARE_LINKS); do ln -sfn $(CURDIR)/$$name $(SPARE_ROOT)/$$name; done
	@ln -sfn $(CURDIR)/$(SPARE_SRC)/rtl $(SPARE_ROOT)/rtl
	@ln -sfn $(CURDIR)/$(SPARE_SRC)/tb $(SPARE_ROOT)/tb
	@ln -sfn $(CURDIR)/$(SPARE_DESIGN) $(SPARE_ROOT)/design.json
	@for file in $(filter-out flow/settings.tcl flow/clock_schedule.tsv flow/eco.tcl,$(wildcard flow/*)); do \
	    ln -sfn $(CURDIR)/$$file $(SPARE_ROOT)/$$file; \
	done
	@ln -sfn $(CURDIR)/spare/clock_schedule.tsv $(SPARE_ROOT)/flow/clock_schedule.tsv
	@ln -sfn $(CURDIR)/grade/repair.tcl $(SPARE_ROOT)/flow/eco.tcl
	$(call grade_copy,constraints/pcr_common.sdc,$(SPARE_ROOT)/constraints/pcr_common.sdc)
	$(call grade_copy,constraints/pcr_func.sdc,$(SPARE_ROOT)/constraints/pcr_func.sdc)
	$(call grade_copy,constraints/pcr_shift.sdc,$(SPARE_ROOT)/constraints/pcr_shift.sdc)
	@cat flow/settings.tcl spare/settings.tcl grade/pins.tcl > $(SPARE)/settings.tcl
	$(call grade_copy,$(SPARE)/settings.tcl,$@)

spare-root: $(SPARE_SETUP)

# a stage of the release's flow, run in release 1.3's folder: make
# spare-place, spare-finish, spare-views and so on
SPARE_MAKE = $(MAKE) --no-print-directory -C $(SPARE_ROOT) THREADS=$(THREADS)
SPARE_FLOW := $(SPARE_ROOT)/build/flow

spare-%: $(SPARE_SETUP)
	$(SPARE_MAKE) $*

.PHONY: spare-root

include spare/checks.mk
include spare/probe.mk

# ------------------------------------------------------------------------------
#  Decap against utilization
# ------------------------------------------------------------------------------

# Release 1.3's placed layout with decap put into its free sites, as the
# global route step does, must pass the floorplan check's utilization with
# decap taken as fill, and fail it with decap counted as logic.
SPARE_DECAP_CASE := build/checks/decap_bad

spare-check-decap-bad: spare-place
	@mkdir -p $(SPARE_ROOT)/$(SPARE_DECAP_CASE)
	@cd $(SPARE_ROOT) && CASE_DB=$(SPARE_DECAP_CASE)/pcr.odb \
	    $(call lay_out,tests/cases/decap_bad/make_case.tcl,$(SPARE_DECAP_CASE)/make_case.log)
	@grep "^decap:" $(SPARE_ROOT)/$(SPARE_DECAP_CASE)/make_case.log
	@cd $(SPARE_ROOT) && CHECK_DB=$(SPARE_DECAP_CASE)/pcr.odb \
	    $(call lay_out,scripts/check_floorplan.tcl,$(SPARE_DECAP_CASE)/as_fill.log) \
	    || { echo "spare-check-decap-bad: the floorplan check fails with decap taken as fill"; false; }
	@grep "^check utilization" $(SPARE_ROOT)/$(SPARE_DECAP_CASE)/as_fill.log
	@if ( cd $(SPARE_ROOT) && CHECK_DB=$(SPARE_DECAP_CASE)/pcr.odb CHECK_DECAP_AS_LOGIC=1 \
	        $(call lay_out,scripts/check_floorplan.tcl,$(SPARE_DECAP_CASE)/as_logic.log) ); then \
	    echo "spare-check-decap-bad: decap counted as logic passed utilization"; false; \
	elif ! grep -q "^check utilization: FAIL" $(SPARE_ROOT)/$(SPARE_DECAP_CASE)/as_logic.log; then \
	    grep "^check" $(SPARE_ROOT)/$(SPARE_DECAP_CASE)/as_logic.log; echo "spare-check-decap-bad: failed, but not on utilization"; false; \
	else \
	    grep "^check utilization" $(SPARE_ROOT)/$(SPARE_DECAP_CASE)/as_logic.log; echo "spare-check-decap-bad: failed as it must"; \
	fi

.PHONY: spare-check-decap-bad

# ------------------------------------------------------------------------------
#  Equivalence with release 1.1
# ------------------------------------------------------------------------------

# Release 1.3's synthesized netlist, tie cells and all, is proved equal to
# release 1.1's RTL in functional mode. With spare-equiv, which proves the
# same netlist equal to 1.3's RTL, this makes 1.3's RTL equal to 1.1's.
# Reference texts of the RTL cannot stand on the netlist side of a proof.
SPARE_RELEASE_EQUIV := $(SPARE)/equiv-release
SPARE_SYNTH_NETLIST := $(SPARE_FLOW)/synth/pcr.v

$(SPARE_RELEASE_EQUIV)/inputs/ref.v: RTL := $(ECO_RTL)
$(SPARE_RELEASE_EQUIV)/inputs/ref.v: $(ECO_DESIGN) $(SRAM_LIBS)
	@mkdir -p $(@D)
	$(call reference,$@,$(SPARE_RELEASE_EQUIV)/reference.log) || { tail -5 $(SPARE_RELEASE_EQUIV)/reference.log; false; }

spare-equiv-release: $(SPARE_RELEASE_EQUIV)/inputs/ref.v spare-synth
	rm -rf $(SPARE_RELEASE_EQUIV)/inputs/stages
	cp -r $(SPARE_FLOW)/synth/stages $(SPARE_RELEASE_EQUIV)/inputs/stages
	tclsh scripts/remove_ports.tcl $(SPARE_SYNTH_NETLIST) $(SPARE_RELEASE_EQUIV)/inputs/pcr.v $(EQUIV_REMOVED)
	$(file >$(SPARE_RELEASE_EQUIV)/release.yaml,$(call proof_job,pcr.v,release))
	cd $(realpath $(SPARE_RELEASE_EQUIV)) && $(call prove,release.yaml,release.log) \
	    || { tail -8 release.log; echo "spare-equiv-release: release 1.3's netlist is not proved equal to release 1.1's RTL"; false; }
	@$(call proof_verdict,$(SPARE_RELEASE_EQUIV)/release.log)

# The same netlist with version bit 0 moved to its tie cell's high output,
# as a metal change would make it, must be found different.
spare-equiv-release-bad: spare-equiv-release
	sed -e '/u_version.g_bit\[0\].u_tie /,/);/{s/\.HI(/.SWAP(/; s/\.LO(/.HI(/; s/\.SWAP(/.LO(/}' \
	    $(SPARE_RELEASE_EQUIV)/inputs/pcr.v > $(SPARE_RELEASE_EQUIV)/inputs/bad.v
	@test "$$(diff $(SPARE_RELEASE_EQUIV)/inputs/pcr.v $(SPARE_RELEASE_EQUIV)/inputs/bad.v | grep -c '^>')" = 2 \
	    || { echo "spare-equiv-release-bad: version bit 0 was not moved"; false; }
	$(file >$(SPARE_RELEASE_EQUIV)/bad.yaml,$(call proof_job,bad.v,bad))
	@cd $(realpath $(SPARE_RELEASE_EQUIV)); status=0; $(call prove,bad.yaml,bad.log) || status=$$?; \
	if [ $$status -eq 1 ]; then \
	    $(call proof_verdict,bad.log); echo "spare-equiv-release-bad: the moved version bit was found, as it must be"; \
	else \
	    tail -3 bad.log; echo "spare-equiv-release-bad: exit $$status, where a difference must be found"; false; \
	fi

.PHONY: spare-equiv-release spare-equiv-release-bad

# ------------------------------------------------------------------------------
#  Picture
# ------------------------------------------------------------------------------

# the README's picture of release 1.3: the routed layout with the spare
# islands highlighted, committed
doc/pcr_spare_layout.png: $(SPARE_FLOW)/finish/pcr.def flow/picture.tcl
	@mkdir -p $(SPARE)/picture
	PICTURE_DEF=$(SPARE_FLOW)/finish/pcr.def PICTURE_IMAGE=$@ PICTURE_WIDTH=900 PICTURE_HIGHLIGHT='spare_i*' \
	    QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$(CURDIR)/$(SPARE)/picture \
	    openroad -no_init -no_splash -gui -exit flow/picture.tcl > $(SPARE)/picture/readme.log 2>&1
	@test -s $@ || { echo "no picture written: $(SPARE)/picture/readme.log"; false; }

spare-picture: doc/pcr_spare_layout.png

.PHONY: spare-picture

# ------------------------------------------------------------------------------
#  Outline and pins
# ------------------------------------------------------------------------------

# Release 1.3 takes release 1.1's slot in the chip: its abstract must have
# 1.1's outline and every pin where 1.1 has it. The check's bad input is
# make grade-check-outline-bad.
SPARE_LEF := $(SPARE_FLOW)/handoff/pcr.lef

spare-check-outline: spare-lef eco-views
	tclsh scripts/compare_outline.tcl $(RELEASE_LEF) $(SPARE_LEF)

.PHONY: spare-check-outline

# ------------------------------------------------------------------------------
#  Sign-off
# ------------------------------------------------------------------------------

# Release 1.3's layout and views, the whole sign-off of pcr_spare, then the
# project's own checks on it: the release's checks, the spare and version
# checks with their bad inputs, decap against utilization, equivalence with
# release 1.1, the rebuilt base layers against the digest of the layout that
# was taped out, with a moved cell, which must fail, and the metal-only
# stage on its probe.
spare-signoff-run: spare-layout
	@mkdir -p $(CHECKS)
	set -o pipefail; signoff run signoff/pcr_spare.toml -j $(THREADS) $(SIGNOFF_ARGS) | tee $(CHECKS)/spare-signoff-run.txt
	@grep -q '^SIGNOFF PASS' $(CHECKS)/spare-signoff-run.txt || { echo "spare-signoff-run: no SIGNOFF PASS"; false; }

SPARE_SIGNOFF_STEPS := spare-signoff-run spare-check-clocks spare-check-final spare-read-views \
                       spare-scan-sim-final spare-xsim spare-check-islands spare-check-islands-bad \
                       spare-check-chains-bad spare-check-decap-bad spare-equiv-release spare-equiv-release-bad \
                       spare-table-check spare-table-check-bad metal-base-check metal-base-bad \
                       probe-signoff probe-frozen-bad probe-version probe-version-bad probe-hold-drill
SPARE_AFTER_STEPS   := spare-check-outline

.PHONY: spare-signoff-run

# ------------------------------------------------------------------------------
#  Landing checks
# ------------------------------------------------------------------------------

# sign-off's constraint and tap checks on release 1.3's placed DEF
spare-ci-early: spare-place
	signoff run signoff/pcr_spare.toml -j $(THREADS) --early $(SPARE_FLOW)/place/pcr.def --out build/signoff/spare-ci-early

.PHONY: spare-ci-early

# ------------------------------------------------------------------------------
#  Spare table in the hand-off
# ------------------------------------------------------------------------------

# The table is issued with the views from the final database and read back
# against the committed table, row by row.
SPARE_TABLE := $(SPARE_FLOW)/handoff/spare_table.tsv

# $(call table_rows,FILE): the rows of a table without its comment lines
table_rows = grep -v '^\#' $(1)

$(SPARE_TABLE): $(SPARE_FLOW)/finish/pcr.odb scripts/spare_table.tcl
	@mkdir -p $(@D)
	cd $(SPARE_ROOT) && TABLE_FILE=$(CURDIR)/$@ $(call lay_out,scripts/spare_table.tcl,build/flow/handoff/spare_table.log)

spare-table-check: spare-finish $(SPARE_TABLE)
	@$(call table_rows,$(SPARE_TABLE)) | diff -q - <($(call table_rows,spare/spare_table.tsv)) > /dev/null \
	    || { echo "spare-table-check: the final layout's spares differ from spare/spare_table.tsv"; false; }
	@echo "spare-table-check: $$($(call table_rows,$(SPARE_TABLE)) | tail -n +2 | wc -l) spares as in spare/spare_table.tsv"

# A copy of the committed table with one spare moved a site east must fail.
spare-table-check-bad: spare-finish $(SPARE_TABLE)
	@mkdir -p $(SPARE)/table-bad
	@awk 'BEGIN { FS = OFS = "\t" } $$2 == "spare_i10_nand0" { $$5 = sprintf("%.3f", $$5 + 0.46) } { print }' \
	    spare/spare_table.tsv > $(SPARE)/table-bad/spare_table.tsv
	@! cmp -s spare/spare_table.tsv $(SPARE)/table-bad/spare_table.tsv || { echo "spare-table-check-bad: spare_i10_nand0 was not found"; false; }
	@if $(call table_rows,$(SPARE_TABLE)) | diff -q - <($(call table_rows,$(SPARE)/table-bad/spare_table.tsv)) > /dev/null; then \
	    echo "spare-table-check-bad: a moved spare passed"; false; \
	else \
	    echo "spare-table-check-bad: failed as it must"; \
	fi

.PHONY: spare-table-check spare-table-check-bad
