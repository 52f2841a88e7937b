# ==============================================================================
#  grade.mk : 90 MHz speed grade of release 1.1
# ==============================================================================

# ------------------------------------------------------------------------------
#  Sources
# ------------------------------------------------------------------------------

# The grade starts from release 1.1's sources: the release's files patched
# with the window total ECO, then with the grade's own patches, in a copy
# under build/. Its design description names the copy, the grade's SDC and
# the new period. The one bench patch lets the model judge two event resets
# in one symbol, which the grade's timing brings about.
GRADE         := build/grade
GRADE_SRC     := $(GRADE)/src
GRADE_PATCHES := $(sort $(wildcard grade/*_rtl.patch grade/*_bench.patch))
GRADE_DESIGN  := $(GRADE_SRC)/design.json
GRADE_RTL     := $(patsubst %,$(GRADE_SRC)/%,$(RTL))

$(GRADE_SRC)/inputs.sha: FORCE
	$(call stamp,$@,$(ECO_PATCHES) $(GRADE_PATCHES) $(ECO_ORIGINAL))

$(GRADE_DESIGN): $(GRADE_SRC)/inputs.sha
	rm -rf $(GRADE_SRC)/rtl $(GRADE_SRC)/tb $(GRADE_SRC)/doc
	cp -r rtl tb doc $(GRADE_SRC)/
	for patch in $(ECO_PATCHES) $(GRADE_PATCHES); do patch -s -p1 -d $(GRADE_SRC) --no-backup-if-mismatch < $$patch || exit 1; done
	sed -E 's#"(rtl|tb|doc)/#"$(GRADE_SRC)/\1/#; s#^( *)"tb"#\1"$(GRADE_SRC)/tb"#' design.json \
	    | sed -E 's#"constraints/pcr_func.sdc"#"constraints/pcr90_func.sdc"#; s#("(period|target)_ns": )13\.333#\111.111#' > $@.new
	@grep -q '"period_ns": 11.111' $@.new || { echo "grade-src: core_clk's period was not found in design.json"; false; }
	mv $@.new $@

grade-src: $(GRADE_DESIGN)

.PHONY: grade-src

# ------------------------------------------------------------------------------
#  Testbench
# ------------------------------------------------------------------------------

GRADE_MODELS = $(BENCH_MODELS:tb/%=$(GRADE_SRC)/tb/%)

grade-bench: $(GRADE_DESIGN)
	tclsh scripts/run_bench.tcl --design $(GRADE_DESIGN) --out $(GRADE)/bench --threads $(THREADS) \
	    --models "$(GRADE_MODELS)"

# A copy of the event FIFO whose read side never sees evt_rst_n replays the
# words left in it after each event reset. It must fail run reset_evt from
# random start 31 on the RTL, a start that puts two event resets into one
# symbol at 11.111 ns, with beats that the model judges wrong.
GRADE_BAD := $(GRADE)/bench-bad

grade-bench-bad: $(GRADE_DESIGN)
	@mkdir -p $(GRADE_BAD)
	@sed 's/^    \.d     (evt_rst_n),$$/    .d     (1'"'"'b1),/' $(GRADE_SRC)/rtl/evt_fifo.sv > $(GRADE_BAD)/evt_fifo.sv
	@! cmp -s $(GRADE_SRC)/rtl/evt_fifo.sv $(GRADE_BAD)/evt_fifo.sv || { echo "grade-bench-bad: the read side's reset detector was not found"; false; }
	@if tclsh scripts/run_bench.tcl --design $(GRADE_DESIGN) --out $(GRADE_BAD) --threads $(THREADS) \
	        --models "$(GRADE_MODELS)" --run test=reset_evt --start 31 \
	        --replace $(GRADE_SRC)/rtl/evt_fifo.sv=$(GRADE_BAD)/evt_fifo.sv > $(GRADE_BAD)/summary.txt; then \
	    cat $(GRADE_BAD)/summary.txt; echo "grade-bench-bad: a FIFO that replays words after an event reset passed"; false; \
	elif ! grep -q "MISMATCH beats" $(GRADE_BAD)/summary.txt; then \
	    cat $(GRADE_BAD)/summary.txt; echo "grade-bench-bad: the run failed without a beat mismatch"; false; \
	else \
	    grep -E "^(PASS|FAIL)|MISMATCH" $(GRADE_BAD)/summary.txt; echo "grade-bench-bad: failed as it must"; \
	fi

.PHONY: grade-bench grade-bench-bad

# ------------------------------------------------------------------------------
#  Work folder
# ------------------------------------------------------------------------------

# The grade runs the release's flow scripts from a folder of its own, in
# which rtl/ is the grade's copy of the sources and flow/settings.tcl is the
# release's settings followed by the grade's and by its pin table. Four files differ from the
# release's: constraints/pcr_func.sdc is a copy of the grade's SDC
# (synthesis reads SDCs only from real folders), flow/clock_schedule.tsv is
# the grade's schedule and flow/eco.tcl its repair on the sign-off-matched
# timer. Every other file is a link to the project's own, and build/ inside
# the folder holds the grade's stages.
GRADE_ROOT  := $(GRADE)/root
GRADE_SETUP := $(GRADE_ROOT)/flow/settings.tcl
GRADE_LINKS := Makefile mk tools scripts tests signoff eco grade spare metal fix doc

# $(call grade_copy,FROM,TO): a real copy, replaced only when its content
# changes, so that its date moves only then
grade_copy = @cmp -s $(1) $(2) || { rm -f $(2); cp $(1) $(2); }

$(GRADE_SETUP): $(GRADE_DESIGN) FORCE
	@mkdir -p $(GRADE_ROOT)/flow $(GRADE_ROOT)/constraints $(GRADE_ROOT)/build
	@for name in $(GRADE_LINKS); do ln -sfn $(CURDIR)/$$name $(GRADE_ROOT)/$$name; done
	@ln -sfn $(CURDIR)/$(GRADE_SRC)/rtl $(GRADE_ROOT)/rtl
	@ln -sfn $(CURDIR)/$(GRADE_SRC)/tb $(GRADE_ROOT)/tb
	@ln -sfn $(CURDIR)/$(GRADE_DESIGN) $(GRADE_ROOT)/design.json
	@for file in $(filter-out flow/settings.tcl flow/clock_schedule.tsv flow/eco.tcl,$(wildcard flow/*)); do \
	    ln -sfn $(CURDIR)/$$file $(GRADE_ROOT)/$$file; \
	done
	@ln -sfn $(CURDIR)/grade/clock_schedule.tsv $(GRADE_ROOT)/flow/clock_schedule.tsv
	@ln -sfn $(CURDIR)/grade/repair.tcl $(GRADE_ROOT)/flow/eco.tcl
	$(call grade_copy,constraints/pcr_common.sdc,$(GRADE_ROOT)/constraints/pcr_common.sdc)
	$(call grade_copy,constraints/pcr_shift.sdc,$(GRADE_ROOT)/constraints/pcr_shift.sdc)
	$(call grade_copy,constraints/pcr90_func.sdc,$(GRADE_ROOT)/constraints/pcr_func.sdc)
	@cat flow/settings.tcl grade/settings.tcl grade/pins.tcl > $(GRADE)/settings.tcl
	$(call grade_copy,$(GRADE)/settings.tcl,$@)

grade-root: $(GRADE_SETUP)

# a stage of the release's flow, run in the grade's folder: make grade-place,
# grade-finish, grade-views and so on
GRADE_MAKE = $(MAKE) --no-print-directory -C $(GRADE_ROOT) THREADS=$(THREADS)

grade-%: $(GRADE_SETUP)
	$(GRADE_MAKE) $*

.PHONY: grade-root

# ------------------------------------------------------------------------------
#  Path groups
# ------------------------------------------------------------------------------

# The worst setup path of each group that the grade's plan names, on the
# placed trial (placement parasitics, ideal clocks), on the routed grade and
# on release 1.1's routed layout timed at the grade's period, each at
# ss_100C_1v60 in func mode.
GRADE_FLOW := $(GRADE_ROOT)/build/flow

# $(call grade_paths,DATABASE,REPORTS)
grade_paths = mkdir -p $(GRADE_ROOT)/$(2) && cd $(GRADE_ROOT) && PATHS_DB=$(1) PATHS_REPORTS=$(2) \
	$(call lay_out,scripts/path_groups.tcl,$(2)/paths.log) && grep '^paths' $(2)/paths.log

grade-paths-placed: grade-place
	@$(call grade_paths,build/flow/place/pcr.odb,build/flow/paths/placed)

grade-paths: grade-finish
	@$(call grade_paths,build/flow/finish/pcr.odb,build/flow/paths/routed)

grade-paths-release: $(ECO_FINAL_DB) $(GRADE_SETUP)
	@$(call grade_paths,$(CURDIR)/$(ECO_FINAL_DB),build/flow/paths/release)

.PHONY: grade-paths-placed grade-paths grade-paths-release

# ------------------------------------------------------------------------------
#  Outline and pins
# ------------------------------------------------------------------------------

# The grade takes release 1.1's slot in the chip: its abstract must have
# 1.1's outline and every pin where 1.1 has it.
GRADE_LEF   := $(GRADE_FLOW)/handoff/pcr.lef
RELEASE_LEF := $(ECO)/handoff/pcr.lef

grade-check-outline: grade-lef eco-views
	tclsh scripts/compare_outline.tcl $(RELEASE_LEF) $(GRADE_LEF)

# A copy of the grade's abstract with slot_ready moved 0.34 um north must fail.
grade-check-outline-bad: grade-lef eco-views
	@mkdir -p $(GRADE)/outline-bad
	@awk '/^  PIN slot_ready$$/ { pin = 1 } pin && /^ *RECT / { $$3 += 0.34; $$5 += 0.34; $$0 = "        " $$0; pin = 0 } { print }' \
	    $(GRADE_LEF) > $(GRADE)/outline-bad/pcr.lef
	@! cmp -s $(GRADE_LEF) $(GRADE)/outline-bad/pcr.lef || { echo "grade-check-outline-bad: slot_ready was not found"; false; }
	@if tclsh scripts/compare_outline.tcl $(RELEASE_LEF) $(GRADE)/outline-bad/pcr.lef; then \
	    echo "grade-check-outline-bad: a moved pin passed"; false; \
	else \
	    echo "grade-check-outline-bad: failed as it must"; \
	fi

.PHONY: grade-check-outline grade-check-outline-bad

# ------------------------------------------------------------------------------
#  Sign-off
# ------------------------------------------------------------------------------

# The grade's layout and views, the whole sign-off of pcr90, then the
# project's own checks on the grade: the clock check at three corners, the
# floorplan targets on the final layout, the views read back against the
# port budgets, the scan shift on the final netlist, the four-state reset
# run, and the bench's bad input. make signoff runs these beside release 1.0
# and 1.1, and the outline check after both.
grade-signoff-run: grade-layout
	@mkdir -p $(CHECKS)
	set -o pipefail; signoff run signoff/pcr90.toml -j $(THREADS) $(SIGNOFF_ARGS) | tee $(CHECKS)/grade-signoff-run.txt
	@grep -q '^SIGNOFF PASS' $(CHECKS)/grade-signoff-run.txt || { echo "grade-signoff-run: no SIGNOFF PASS"; false; }

GRADE_SIGNOFF_STEPS := grade-signoff-run grade-check-clocks grade-check-final grade-read-views \
                       grade-scan-sim-final grade-xsim grade-bench-bad
GRADE_AFTER_STEPS   := grade-check-outline

.PHONY: grade-signoff-run

# ------------------------------------------------------------------------------
#  Landing checks
# ------------------------------------------------------------------------------

# sign-off's constraint and tap checks on the grade's placed DEF
grade-ci-early: grade-place
	signoff run signoff/pcr90.toml -j $(THREADS) --early $(GRADE_FLOW)/place/pcr.def --out build/signoff/grade-ci-early

.PHONY: grade-ci-early

# ------------------------------------------------------------------------------
#  Area by stage
# ------------------------------------------------------------------------------

# Standard-cell area after each stage of the grade and of release 1.0, and
# of release 1.1, so that the area that each lever spends can be read off.
AREA_STAGES := scan place cts route finish

grade-areas: grade-finish $(ECO_FINAL_DB)
	@mkdir -p $(GRADE)/areas
	@for stage in $(AREA_STAGES); do \
	    ( cd $(GRADE_ROOT) && AREAS_DB=build/flow/$$stage/pcr.odb AREAS_LABEL=grade-$$stage \
	        $(call lay_out,scripts/stage_areas.tcl,$(CURDIR)/$(GRADE)/areas/grade_$$stage.log) ) || exit 1; \
	    AREAS_DB=$(FLOW)/$$stage/pcr.odb AREAS_LABEL=1.0-$$stage \
	        $(call lay_out,scripts/stage_areas.tcl,$(GRADE)/areas/release_$$stage.log) || exit 1; \
	done
	@AREAS_DB=$(ECO_FINAL_DB) AREAS_LABEL=1.1-finish $(call lay_out,scripts/stage_areas.tcl,$(GRADE)/areas/eco_finish.log)
	@grep -h '^areas' $(GRADE)/areas/*.log | sort -k2,2

.PHONY: grade-areas

# ------------------------------------------------------------------------------
#  Pin table
# ------------------------------------------------------------------------------

# Every signal pin of release 1.1's abstract, by name, layer and shape. The
# table is generated from 1.1's hand-off LEF and committed, so that the
# grade's floorplan places each pin where 1.1 has it without waiting for
# 1.1's layout.
GRADE_PINS := grade/pins.tcl

grade-pin-table: eco-views
	@{ echo '# generated by make grade-pin-table from the abstract of release 1.1 ($(RELEASE_LEF))'; \
	   echo; \
	   echo 'set pin_positions {'; \
	   awk '/^  PIN / { pin = $$2; use = "" } pin != "" && /^    USE / { use = $$2 } \
	        pin != "" && /^      LAYER / { layer = $$2 } \
	        pin != "" && use != "POWER" && use != "GROUND" && /^ *RECT / { printf "    %-16s %s %s %s %s %s\n", pin, layer, $$2, $$3, $$4, $$5 } \
	        /^  END / { pin = "" }' $(RELEASE_LEF); \
	   echo '}'; \
	} > $(GRADE_PINS)
	@echo "grade-pin-table: $$(grep -c '^    ' $(GRADE_PINS)) pins written to $(GRADE_PINS)"

.PHONY: grade-pin-table

# ------------------------------------------------------------------------------
#  Picture
# ------------------------------------------------------------------------------

# the README's picture: the grade's routed layout with its signal wiring,
# committed
doc/pcr90_layout.png: $(GRADE_FLOW)/finish/pcr.def flow/picture.tcl
	@mkdir -p $(GRADE)/picture
	PICTURE_DEF=$(GRADE_FLOW)/finish/pcr.def PICTURE_IMAGE=$@ PICTURE_WIRES=1 PICTURE_WIDTH=900 \
	    QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$(CURDIR)/$(GRADE)/picture \
	    openroad -no_init -no_splash -gui -exit flow/picture.tcl > $(GRADE)/picture/readme.log 2>&1
	@test -s $@ || { echo "no picture written: $(GRADE)/picture/readme.log"; false; }

grade-picture: doc/pcr90_layout.png

.PHONY: grade-picture
