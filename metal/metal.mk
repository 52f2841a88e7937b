# ==============================================================================
#  metal.mk : release 1.4, metal-only change on release 1.3
# ==============================================================================

# ------------------------------------------------------------------------------
#  Sources
# ------------------------------------------------------------------------------

# Release 1.4 is release 1.3's sources with the bring-up patches of eco/,
# applied to a copy. The copy's design description names the copy. The
# bench keeps twelve runs: the run registers also takes the new functions.
METAL         := build/metal
METAL_SRC     := $(METAL)/src
METAL_PATCHES := eco/bringup_rtl.patch $(wildcard eco/bringup_bench.patch)
METAL_DESIGN  := $(METAL_SRC)/design.json
METAL_RTL     := $(PROBE_RTL:$(PROBE_SRC)/%=$(METAL_SRC)/%)

$(METAL_SRC)/inputs.sha: FORCE $(SPARE_DESIGN)
	$(call stamp,$@,$(METAL_PATCHES) $(SPARE_SRC)/inputs.sha)

$(METAL_DESIGN): $(METAL_SRC)/inputs.sha
	rm -rf $(METAL_SRC)/rtl $(METAL_SRC)/tb $(METAL_SRC)/doc
	cp -r $(SPARE_SRC)/rtl $(SPARE_SRC)/tb $(SPARE_SRC)/doc $(METAL_SRC)/
	for patch in $(METAL_PATCHES); do patch -s -p1 -d $(METAL_SRC) --no-backup-if-mismatch < $$patch || exit 1; done
	sed 's#"$(SPARE_SRC)/#"$(METAL_SRC)/#' $(SPARE_DESIGN) > $@.new
	@! grep -q '"$(SPARE_SRC)/' $@.new || { echo "metal-src: design.json still names $(SPARE_SRC)"; false; }
	mv $@.new $@

metal-src: $(METAL_DESIGN)

metal-bench: $(METAL_DESIGN)
	tclsh scripts/run_bench.tcl --design $(METAL_DESIGN) --out $(METAL)/bench --threads $(THREADS) \
	    --models "$(BENCH_MODELS:tb/%=$(METAL_SRC)/tb/%) $(METAL_SRC)/tb/cells/sky130_fd_sc_hd__conb_1.v"

.PHONY: metal-src metal-bench

# ------------------------------------------------------------------------------
#  Synthesis onto the spare cells
# ------------------------------------------------------------------------------

# As for the probe: the islands' logic masters alone, so that every gate of
# the change has a spare of its own function.
METAL_SYNTH   := $(METAL)/synth
METAL_NETLIST := $(METAL_SYNTH)/pcr.v

$(METAL_SYNTH)/inputs.sha: FORCE $(METAL_DESIGN) | sram-views
	$(call stamp,$@,$(METAL_RTL) $(SDC_FILES) tools/synth.tcl tools/tools.mk spare/settings.tcl $(SRAM_LIBS) $(SRAM_LEFS),LANES=$(LANES) CELLS=$(PROBE_CELLS))

$(METAL_NETLIST): RTL := $(METAL_RTL)
$(METAL_NETLIST): $(METAL_SYNTH)/inputs.sha
	@mkdir -p $(METAL_SYNTH)
	$(call synthesize,$@,$(METAL_SYNTH),$(METAL_SYNTH)/synth.log,$(PROBE_CELLS)) || { tail -20 $(METAL_SYNTH)/synth.log; exit 1; }
	@grep "^cells" $(METAL_SYNTH)/results.rpt

metal-synth: $(METAL_NETLIST)

# The synthesis is proved equal to release 1.4's RTL in functional mode.
METAL_EQUIV := $(METAL)/equiv

$(METAL_EQUIV)/inputs/ref.v: RTL := $(METAL_RTL)
$(METAL_EQUIV)/inputs/ref.v: $(METAL_DESIGN) $(SRAM_LIBS)
	@mkdir -p $(@D)
	$(call reference,$@,$(METAL_EQUIV)/reference.log) || { tail -5 $(METAL_EQUIV)/reference.log; false; }

metal-equiv-synth: $(METAL_EQUIV)/inputs/ref.v $(METAL_NETLIST)
	rm -rf $(METAL_EQUIV)/inputs/stages
	cp -r $(METAL_SYNTH)/stages $(METAL_EQUIV)/inputs/stages
	tclsh scripts/remove_ports.tcl $(METAL_NETLIST) $(METAL_EQUIV)/inputs/pcr.v $(EQUIV_REMOVED)
	$(file >$(METAL_EQUIV)/synth.yaml,$(call proof_job,pcr.v,synth))
	cd $(realpath $(METAL_EQUIV)) && $(call prove,synth.yaml,synth.log) \
	    || { tail -8 synth.log; echo "metal-equiv-synth: the change's synthesis is not proved equal to release 1.4's RTL"; false; }
	@$(call proof_verdict,$(METAL_EQUIV)/synth.log)

.PHONY: metal-synth metal-equiv-synth

# ------------------------------------------------------------------------------
#  Cones and spare budget
# ------------------------------------------------------------------------------

# The change's cones against release 1.3's final netlist. Each changed
# endpoint is first mended where the change meets it, with the islands'
# NAND, NOR, AND-OR-invert and mux cells, before a whole cone is copied.
METAL_CONES   := $(METAL)/cones/patch.tcl
METAL_MENDERS := $(foreach function,nand0 nor0 aoi0 mux0,$(shell awk '$$1 == "$(function)" { print $$2 }' spare/settings.tcl))

$(METAL)/cones/inputs.sha: FORCE $(METAL_NETLIST) spare-finish
	$(call stamp,$@,spare/cones.py eco/cones.py $(SLOW_LIB) $(SPARE_NETLIST) $(METAL_NETLIST),INVERTER=$(PROBE_INVERTER) MENDERS=$(METAL_MENDERS))

$(METAL_CONES): $(METAL)/cones/inputs.sha
	@test "$(words $(METAL_MENDERS))" = 4 || { echo "metal-cones: no nand0, nor0, aoi0 and mux0 in spare/settings.tcl"; false; }
	python3 spare/cones.py $(SLOW_LIB) $(SPARE_NETLIST) $(METAL_NETLIST) $@ $(PROBE_INVERTER) --rectify $(METAL_MENDERS) \
	    > $(METAL)/cones/cones.log
	@grep -E "^cones: ([0-9]+ (registers|spare)|version|changed|every)" $(METAL)/cones/cones.log

metal-cones: $(METAL_CONES)

# The change's cells by function and region against the free spares of
# release 1.3's table within their reach, with the repair allowances and
# the net budget of the stage; generated and committed before the stage
# runs. metal-budget-check compares a fresh count with the committed table.
METAL_BUDGET := metal/spare_budget.tsv

metal-budget: $(METAL_CONES)
	@mkdir -p $(METAL)/budget
	python3 metal/budget.py count $(METAL)/cones/patch.json $(SPARE_FLOW)/finish/pcr.def spare/spare_table.tsv \
	    $(METAL_COUNT_TABLE) $(METAL_BUDGET)

metal-budget-check: $(METAL_CONES)
	@mkdir -p $(METAL)/budget
	python3 metal/budget.py count $(METAL)/cones/patch.json $(SPARE_FLOW)/finish/pcr.def spare/spare_table.tsv \
	    $(METAL_COUNT_TABLE) $(METAL)/budget/spare_budget.tsv
	@diff <(grep -v '^#' $(METAL_BUDGET)) <(grep -v '^#' $(METAL)/budget/spare_budget.tsv) \
	    || { echo "metal-budget-check: the change's count differs from $(METAL_BUDGET)"; false; }
	@echo "metal-budget-check: the change's count equals $(METAL_BUDGET)"

# After the stage: spares used by function, and nets rerouted, within the
# committed budget. A copy of the budget with one spare fewer of a function
# that the stage used must fail.
metal-budget-used: $(METAL_DB)
	python3 metal/budget.py judge $(METAL_BUDGET) $(METAL_USED) $(METAL_STAGE)/nets.txt

metal-budget-used-bad: $(METAL_DB)
	@mkdir -p $(METAL)/budget-bad
	@function=$$(awk -F'\t' 'NR > 2 { sub(/[0-9]+$$/, "", $$1); print $$1; exit }' $(METAL_USED)); \
	awk -F'\t' -v OFS='\t' -v wanted="$$function" '$$1 != "kind" && $$3 == wanted && !done { $$5 = 0; done = 1 } { print }' \
	    $(METAL_BUDGET) > $(METAL)/budget-bad/spare_budget.tsv; \
	! cmp -s $(METAL_BUDGET) $(METAL)/budget-bad/spare_budget.tsv || { echo "metal-budget-used-bad: no budget row of $$function"; exit 1; }; \
	if python3 metal/budget.py judge $(METAL)/budget-bad/spare_budget.tsv $(METAL_USED) $(METAL_STAGE)/nets.txt; then \
	    echo "metal-budget-used-bad: a budget short of $$function passed"; exit 1; \
	fi; \
	echo "metal-budget-used-bad: failed as it must"

# For CI, which builds no routed layout: the change's cones against
# release 1.3's placed netlist, its cells counted by function against the
# committed budget.
METAL_COUNT := $(METAL)/count

metal-count: $(METAL_NETLIST) spare-place
	@mkdir -p $(METAL_COUNT)
	python3 spare/cones.py $(SLOW_LIB) $(SPARE_FLOW)/place/pcr.v $(METAL_NETLIST) $(METAL_COUNT)/patch.tcl $(PROBE_INVERTER) \
	    --rectify $(METAL_MENDERS) > $(METAL_COUNT)/cones.log
	@grep -E "^cones: [0-9]+ registers" $(METAL_COUNT)/cones.log
	python3 metal/budget.py tally $(METAL_COUNT)/patch.json spare/spare_table.tsv $(METAL_BUDGET)

.PHONY: metal-cones metal-budget metal-budget-check metal-budget-used metal-budget-used-bad metal-count

# ------------------------------------------------------------------------------
#  Metal-only stage
# ------------------------------------------------------------------------------

# The stage runs in release 1.3's work folder, on its final database, once
# that database has matched the committed digest of release 1.3's base
# layers, and writes release 1.4's final database, DEF, netlist, GDS, chain
# table and list of spares in use.
METAL_STAGE := $(METAL)/stage
METAL_FINAL := $(METAL)/final
METAL_DB    := $(METAL_FINAL)/pcr.odb
METAL_USED  := $(METAL_FINAL)/spares_used.tsv
METAL_CHAINS := $(METAL_FINAL)/chains.txt

$(METAL_STAGE)/inputs.sha: FORCE $(METAL_CONES) spare-finish
	$(call stamp,$@,$(METAL_CONES) $(SPARE_FINAL) $(SPARE_FLOW)/scan/chains.txt spare/metal.tcl metal/repeaters.py $(FLOW_COMMON) flow/signoff_timing.tcl flow/extract_rc.tcl flow/merge_gds.py $(SDC_FILES) metal/base_digest.py metal/base_digest.txt,THREADS=$(THREADS))

$(METAL_DB): $(METAL_STAGE)/inputs.sha
	$(MAKE) --no-print-directory metal-base-check
	@mkdir -p $(METAL_STAGE) $(METAL_FINAL)
	cd $(SPARE_ROOT) && METAL_RULES=release METAL_CONES=$(CURDIR)/$(METAL_CONES) METAL_DIR=$(CURDIR)/$(METAL_STAGE) \
	    METAL_FINAL=$(CURDIR)/$(METAL_FINAL) $(call lay_out,spare/metal.tcl,$(CURDIR)/$(METAL_STAGE)/metal.log)
	@grep -E "^metal: ([0-9]+ (nets|cells|spare)|version|chain|after|change|endpoint|spare )" $(METAL_STAGE)/metal.log
	@grep "^merge_gds" $(METAL_STAGE)/metal.log

$(METAL_FINAL)/pcr.def $(METAL_FINAL)/pcr.v $(METAL_FINAL)/pcr.gds $(METAL_USED) $(METAL_CHAINS): $(METAL_DB)

metal-stage: $(METAL_DB)

# The refusal of slow repeater chains, drilled: the stage run again into a
# folder of its own with the bar raised from +0.2 ns to +3.0 ns of setup at
# ss must take out at least one chain and name it.
METAL_REPEAT_DRILL := $(METAL)/repeat-drill

metal-repeat-drill: $(METAL_STAGE)/inputs.sha
	@mkdir -p $(METAL_REPEAT_DRILL)/final
	cd $(SPARE_ROOT) && METAL_RULES=release METAL_REPEAT_SETUP=3.0 METAL_CONES=$(CURDIR)/$(METAL_CONES) \
	    METAL_DIR=$(CURDIR)/$(METAL_REPEAT_DRILL) METAL_FINAL=$(CURDIR)/$(METAL_REPEAT_DRILL)/final \
	    $(call lay_out,spare/metal.tcl,$(CURDIR)/$(METAL_REPEAT_DRILL)/metal.log)
	@grep -E '^metal: .* refused on ' $(METAL_REPEAT_DRILL)/metal.log \
	    || { echo "metal-repeat-drill: no chain refused under +3.0 ns"; false; }
	@echo "metal-repeat-drill: $$(grep -cE '^metal: .* refused on ' $(METAL_REPEAT_DRILL)/metal.log) chains refused under +3.0 ns, as they must be"

.PHONY: metal-repeat-drill

# The stage keeps its database when the changed layout misses a limit, so
# that sign-off and the other checks can judge it; its verdict is judged
# here.
metal-stage-check: $(METAL_DB)
	@test -s $(METAL_STAGE)/verdict.txt || { echo "metal-stage-check: no verdict in $(METAL_STAGE)"; false; }
	@grep -E "^metal: (after|change|endpoint|[0-9]+ (cells|nets touched|spare delay))" $(METAL_STAGE)/metal.log
	@echo "metal-stage-check: $$(cat $(METAL_STAGE)/verdict.txt)"
	@grep -qx PASS $(METAL_STAGE)/verdict.txt

.PHONY: metal-stage metal-stage-check

include metal/digest.mk

# The stage's count of repeaters: before its first route, on its own
# assignment of the change, each net that would overload its driver at ss
# is given a chain of free spares (metal/repeaters.py), and a net without
# one stops the stage. The table and the setup it was planned from are
# committed, so that the planner's bad input runs without a layout:
# release 1.4's assignment with the logic-gate repeaters barred must come
# out short in the register bridge's region.
METAL_COUNT_TABLE := metal/repeater_count.tsv
METAL_COUNT_SETUP := metal/repeater_setup.json
METAL_BRIDGE      := spare_i34 spare_i42 spare_i76 spare_i85

metal-count-table: $(METAL_DB)
	cp $(METAL_STAGE)/repeater_count.tsv $(METAL_COUNT_TABLE)
	cp $(METAL_STAGE)/count_setup.json $(METAL_COUNT_SETUP)

metal-count-check: $(METAL_DB)
	@diff -q $(METAL_STAGE)/count_setup.json $(METAL_COUNT_SETUP) > /dev/null \
	    || { echo "metal-count-check: the stage's count setup differs from $(METAL_COUNT_SETUP)"; false; }
	@diff $(METAL_STAGE)/repeater_count.tsv $(METAL_COUNT_TABLE) \
	    || { echo "metal-count-check: the stage's count differs from $(METAL_COUNT_TABLE)"; false; }
	@echo "metal-count-check: the stage's count equals $(METAL_COUNT_TABLE), $$(awk -F'\t' 'NR > 2' $(METAL_COUNT_TABLE) | wc -l) nets"

# the committed setup planned again gives the committed table
metal-count-replan:
	@mkdir -p $(METAL)/count-replan
	python3 metal/repeaters.py $(METAL_COUNT_SETUP) $(SLOW_LIB) $(METAL)/count-replan/plan.tcl \
	    --table $(METAL)/count-replan/repeater_count.tsv > $(METAL)/count-replan/plan.log
	@grep 'served' $(METAL)/count-replan/plan.log
	@diff $(METAL)/count-replan/repeater_count.tsv $(METAL_COUNT_TABLE) \
	    || { echo "metal-count-replan: the plan of $(METAL_COUNT_SETUP) differs from $(METAL_COUNT_TABLE)"; false; }

metal-count-bad:
	@mkdir -p $(METAL)/count-bad
	@if python3 metal/repeaters.py $(METAL_COUNT_SETUP) $(SLOW_LIB) $(METAL)/count-bad/plan.tcl --kinds old \
	        > $(METAL)/count-bad/plan.log; then \
	    echo "metal-count-bad: the count without logic-gate repeaters was not short"; exit 1; \
	fi
	@grep 'served\|SHORT' $(METAL)/count-bad/plan.log
	@grep 'SHORT in region' $(METAL)/count-bad/plan.log | grep -qE ' ($(subst $(space),|,$(METAL_BRIDGE))):' \
	    || { echo "metal-count-bad: the count was not short in the register bridge's region"; false; }
	@echo "metal-count-bad: short in the register bridge's region, as it must be"

.PHONY: metal-count-table metal-count-check metal-count-replan metal-count-bad

# ------------------------------------------------------------------------------
#  Own checks on release 1.4
# ------------------------------------------------------------------------------

# The release's checks, run in release 1.3's folder (its settings, clock
# schedule and constraints) on release 1.4's database, netlist, RTL, chain
# table and list of spares in use.
METAL_CHECKS := $(METAL)/checks
metal_in_root = cd $(SPARE_ROOT) && CHECK_DB=$(CURDIR)/$(METAL_DB)

metal-check-clocks: $(METAL_DB)
	@mkdir -p $(METAL_CHECKS)/clocks
	@failed=0; for corner in $(CORNERS); do \
	    ( $(metal_in_root) CHECK_CORNER=$$corner CHECK_REPORTS=$(CURDIR)/$(METAL_CHECKS)/clocks \
	        $(call lay_out,scripts/check_clocks.tcl,$(CURDIR)/$(METAL_CHECKS)/clocks/$$corner.log) ) || failed=1; \
	    grep -E "^(check|clock|schedule) " $(METAL_CHECKS)/clocks/$$corner.log; \
	done; test $$failed = 0

# The floorplan check with the chains traced on the final layout: each
# chain from its scan input to its scan output, every flop in a chain of its
# own domain, the spares in use counted as flops.
metal-check-final: $(METAL_DB)
	@mkdir -p $(METAL_CHECKS)/final
	@( $(metal_in_root) CHECK_FINAL=1 CHECK_TRACE=1 CHECK_SPARES_USED=$(CURDIR)/$(METAL_USED) \
	    $(call lay_out,scripts/check_floorplan.tcl,$(CURDIR)/$(METAL_CHECKS)/final/check_floorplan.log) ) \
	    || { grep "^check" $(METAL_CHECKS)/final/check_floorplan.log; false; }
	@grep "^check" $(METAL_CHECKS)/final/check_floorplan.log

# A copy of the layout with one new register taken out of its chain and
# put into the cfg_clk chain must fail the trace, naming that register.
METAL_TRACE_BAD := $(METAL_CHECKS)/trace-bad

metal-trace-bad: $(METAL_DB)
	@mkdir -p $(METAL_TRACE_BAD)
	@$(metal_in_root) CASE_DB=$(CURDIR)/$(METAL_TRACE_BAD)/pcr.odb CASE_USED=$(CURDIR)/$(METAL_USED) \
	    $(call lay_out,tests/cases/trace_bad/make_case.tcl,$(CURDIR)/$(METAL_TRACE_BAD)/make_case.log)
	@grep '^make_case' $(METAL_TRACE_BAD)/make_case.log
	@flop=$$(sed -n 's/^make_case: \([^ ]*\) moved into chain.*/\1/p' $(METAL_TRACE_BAD)/make_case.log); \
	test -n "$$flop" || { echo "metal-trace-bad: no moved register in the case's log"; exit 1; }; \
	if ( cd $(SPARE_ROOT) && CHECK_DB=$(CURDIR)/$(METAL_TRACE_BAD)/pcr.odb CHECK_FINAL=1 CHECK_TRACE=1 \
	        CHECK_SPARES_USED=$(CURDIR)/$(METAL_USED) \
	        $(call lay_out,scripts/check_floorplan.tcl,$(CURDIR)/$(METAL_TRACE_BAD)/check.log) > /dev/null ); then \
	    echo "metal-trace-bad: a core register in the cfg_clk chain passed"; exit 1; \
	fi; \
	grep '^check scan_chains' $(METAL_TRACE_BAD)/check.log; \
	grep '^check scan_chains: FAIL' $(METAL_TRACE_BAD)/check.log | grep -qF "chain 7 (cfg) holds $$flop" \
	    || { echo "metal-trace-bad: the trace did not name $$flop in chain 7"; exit 1; }; \
	echo "metal-trace-bad: failed as it must"

# Every chain of the final netlist shifts in exactly its new length; the
# flops that the chains hold are every scan flop but the free spares.
metal-scan-sim-final: $(METAL_DB)
	@free=$$(grep '^ *sky130_fd_sc_hd__sdf' $(METAL_FINAL)/pcr.v | grep '$(SPARE_FLOPS)' | awk '{ print $$2 }' \
	    | grep -cvxF -f <(awk -F'\t' 'NR > 2 { print $$3 }' $(METAL_USED))); \
	flops=$$(grep -c '^ *sky130_fd_sc_hd__sdf' $(METAL_FINAL)/pcr.v); \
	chained=$$(awk 'NR > 1 { total += $$3 } END { print total }' $(METAL_CHAINS)); \
	echo "metal-scan-sim-final: $$flops scan flops, $$free free spare flops, $$chained in chains"; \
	test "$$((flops - free))" -eq "$$chained"
	@$(call file_list,$(METAL_CHECKS)/scan/files.f,$(CELL_MODELS) $(METAL_FINAL)/pcr.v scripts/scan_shift_tb.sv)
	@awk 'NR > 1 { printf "+length%d=%d\n", $$1, $$3 }' $(METAL_CHAINS) >> $(METAL_CHECKS)/scan/files.f
	$(call simulate,$(METAL_CHECKS)/scan/files.f,scan_shift_tb,1,$(METAL_CHECKS)/scan/sim.log) \
	    || { grep -v 'Reading\|Writing' $(METAL_CHECKS)/scan/sim.log | tail -12; false; }
	@grep -E '^chain|^SCAN' $(METAL_CHECKS)/scan/sim.log
	@grep -q '^SCAN PASS' $(METAL_CHECKS)/scan/sim.log

# four states from reset on release 1.4's RTL
metal-xsim: $(METAL_DESIGN)
	@$(call file_list,$(METAL_CHECKS)/xsim/files.f,$(CELL_MODELS) $(METAL_RTL) scripts/reset_x_tb.sv)
	$(call simulate,$(METAL_CHECKS)/xsim/files.f,reset_x_tb,1,$(METAL_CHECKS)/xsim/sim.log) \
	    || { grep -v 'warning' $(METAL_CHECKS)/xsim/sim.log | tail -12; false; }
	@grep -E '^after reset|^XSIM' $(METAL_CHECKS)/xsim/sim.log
	@grep -q '^XSIM PASS' $(METAL_CHECKS)/xsim/sim.log

.PHONY: metal-check-clocks metal-check-final metal-trace-bad metal-scan-sim-final metal-xsim

# ------------------------------------------------------------------------------
#  Spares after the change
# ------------------------------------------------------------------------------

# Release 1.3's spare check on release 1.4, version 0x03, with the spares in
# use taken from the stage's list; every other spare must still be free.
metal-check-spares: $(METAL_DB)
	@mkdir -p $(METAL_CHECKS)/spares
	@( $(metal_in_root) CHECK_FINAL=1 CHECK_VERSION=0x03 CHECK_SPARES_USED=$(CURDIR)/$(METAL_USED) \
	    $(call lay_out,scripts/check_spares.tcl,$(CURDIR)/$(METAL_CHECKS)/spares/final.log) > /dev/null ); \
	status=$$?; grep -E '^(check|figure|Error)' $(METAL_CHECKS)/spares/final.log; test $$status = 0

# A copy with one input of a free spare moved off its tie onto a logic net
# must fail on ties, naming that pin.
metal-check-spares-bad: $(METAL_DB)
	@mkdir -p $(METAL_CHECKS)/spares-bad
	@$(metal_in_root) CASE_FAULT=tie CASE_SOURCE=$(CURDIR)/$(METAL_DB) CASE_USED=$(CURDIR)/$(METAL_USED) \
	    CASE_DB=$(CURDIR)/$(METAL_CHECKS)/spares-bad/tie.odb \
	    $(call lay_out,tests/cases/spare_bad/make_case.tcl,$(CURDIR)/$(METAL_CHECKS)/spares-bad/make_tie.log)
	@grep '^make_case' $(METAL_CHECKS)/spares-bad/make_tie.log
	@pin=$$(sed -n 's/^make_case: \([^ ]*\) moved onto net.*/\1/p' $(METAL_CHECKS)/spares-bad/make_tie.log); \
	test -n "$$pin" || { echo "metal-check-spares-bad: no moved input in the case's log"; exit 1; }; \
	if ( cd $(SPARE_ROOT) && CHECK_DB=$(CURDIR)/$(METAL_CHECKS)/spares-bad/tie.odb CHECK_FINAL=1 CHECK_VERSION=0x03 \
	        CHECK_SPARES_USED=$(CURDIR)/$(METAL_USED) \
	        $(call lay_out,scripts/check_spares.tcl,$(CURDIR)/$(METAL_CHECKS)/spares-bad/tie.log) > /dev/null ); then \
	    echo "metal-check-spares-bad: a free spare off its tie passed"; exit 1; \
	fi; \
	grep '^check ties' $(METAL_CHECKS)/spares-bad/tie.log; \
	grep '^check ties: FAIL' $(METAL_CHECKS)/spares-bad/tie.log | grep -qF "$$pin is on" \
	    || { echo "metal-check-spares-bad: ties did not fail on $$pin"; exit 1; }; \
	echo "metal-check-spares-bad: failed as it must"

# A copy with the driven input of the first gate repeater moved onto its
# island's low tie net must fail on spares in use, naming that pin.
metal-check-spares-repeater-bad: $(METAL_DB)
	@mkdir -p $(METAL_CHECKS)/spares-bad
	@$(metal_in_root) CASE_FAULT=repeater CASE_SOURCE=$(CURDIR)/$(METAL_DB) CASE_USED=$(CURDIR)/$(METAL_USED) \
	    CASE_DB=$(CURDIR)/$(METAL_CHECKS)/spares-bad/repeater.odb \
	    $(call lay_out,tests/cases/spare_bad/make_case.tcl,$(CURDIR)/$(METAL_CHECKS)/spares-bad/make_repeater.log)
	@grep '^make_case' $(METAL_CHECKS)/spares-bad/make_repeater.log
	@pin=$$(sed -n 's/^make_case: \([^ ]*\) moved onto net.*/\1/p' $(METAL_CHECKS)/spares-bad/make_repeater.log); \
	test -n "$$pin" || { echo "metal-check-spares-repeater-bad: no moved input in the case's log"; exit 1; }; \
	if ( cd $(SPARE_ROOT) && CHECK_DB=$(CURDIR)/$(METAL_CHECKS)/spares-bad/repeater.odb CHECK_FINAL=1 CHECK_VERSION=0x03 \
	        CHECK_SPARES_USED=$(CURDIR)/$(METAL_USED) \
	        $(call lay_out,scripts/check_spares.tcl,$(CURDIR)/$(METAL_CHECKS)/spares-bad/repeater.log) > /dev/null ); then \
	    echo "metal-check-spares-repeater-bad: a gate repeater with its driven input on a tie passed"; exit 1; \
	fi; \
	grep '^check in_use' $(METAL_CHECKS)/spares-bad/repeater.log; \
	grep '^check in_use: FAIL' $(METAL_CHECKS)/spares-bad/repeater.log | grep -qF "$$pin is on tie net" \
	    || { echo "metal-check-spares-repeater-bad: spares in use did not fail on $$pin"; exit 1; }; \
	echo "metal-check-spares-repeater-bad: failed as it must"

# The spares that stay free, with their places, for a later change;
# generated and committed, issued with the views and read back.
METAL_TABLE := metal/spare_table.tsv

$(METAL)/handoff/spare_table.tsv: $(METAL_DB) scripts/spare_table.tcl
	@mkdir -p $(@D)
	cd $(SPARE_ROOT) && TABLE_DB=../../metal/final/pcr.odb TABLE_USED=$(CURDIR)/$(METAL_USED) TABLE_RELEASE=1.5 \
	    TABLE_FILE=$(CURDIR)/$@ $(call lay_out,scripts/spare_table.tcl,$(CURDIR)/$(METAL)/handoff/spare_table.log)

metal-table: $(METAL)/handoff/spare_table.tsv
	cp $< $(METAL_TABLE)

metal-table-check: $(METAL)/handoff/spare_table.tsv
	@$(call table_rows,$<) | diff -q - <($(call table_rows,$(METAL_TABLE))) > /dev/null \
	    || { echo "metal-table-check: the free spares of release 1.4 differ from $(METAL_TABLE)"; false; }
	@echo "metal-table-check: $$($(call table_rows,$<) | tail -n +2 | wc -l) free spare cells as in $(METAL_TABLE)"

# the committed table with one used spare put back must fail
metal-table-check-bad: $(METAL)/handoff/spare_table.tsv
	@mkdir -p $(METAL)/table-bad
	@awk -F'\t' 'NR > 2 && $$1 ~ /^(nand|nor|inv|aoi|oai|mux|xor)0$$/ { print $$2 "\t" $$3; exit }' $(METAL_USED) > $(METAL)/table-bad/used.txt
	@test -s $(METAL)/table-bad/used.txt || { echo "metal-table-check-bad: no gate in use"; false; }
	@{ $(call table_rows,$(METAL_TABLE)); grep -F "$$(cut -f2 $(METAL)/table-bad/used.txt)	" spare/spare_table.tsv; } \
	    > $(METAL)/table-bad/spare_table.tsv
	@if $(call table_rows,$<) | diff -q - $(METAL)/table-bad/spare_table.tsv > /dev/null; then \
	    echo "metal-table-check-bad: a spare in use passed as free"; false; \
	else \
	    echo "metal-table-check-bad: $$(cut -f2 $(METAL)/table-bad/used.txt) listed as free fails, as it must"; \
	fi

.PHONY: metal-check-spares metal-check-spares-bad metal-check-spares-repeater-bad metal-table metal-table-check metal-table-check-bad

# ------------------------------------------------------------------------------
#  Hand-off views of release 1.4
# ------------------------------------------------------------------------------

# The views of release 1.3's targets, made in release 1.3's folder from
# release 1.4's database, with the table of free spares and the list of
# changed masks, each read back.
METAL_HANDOFF := $(METAL)/handoff
METAL_VIEWS   := VIEW_DB=$(CURDIR)/$(METAL_DB) VIEW_GDS=$(CURDIR)/$(METAL_FINAL)/pcr.gds \
                 HANDOFF=$(CURDIR)/$(METAL_HANDOFF) READBACK=$(CURDIR)/$(METAL)/readback

metal-views: $(METAL_DB) $(METAL_HANDOFF)/spare_table.tsv metal-masks
	$(SPARE_MAKE) views $(METAL_VIEWS)
	cp $(METAL_MASKS)/masks.txt $(METAL_HANDOFF)/masks.txt

metal-read-views: metal-views metal-table-check
	$(SPARE_MAKE) read-views $(METAL_VIEWS)
	@diff -q $(METAL_HANDOFF)/masks.txt $(METAL_MASKS)/masks.txt > /dev/null \
	    || { echo "metal-read-views: the issued mask list differs from the comparison's"; false; }
	@grep -i 'changed masks' $(METAL_HANDOFF)/masks.txt

.PHONY: metal-views metal-read-views

# ------------------------------------------------------------------------------
#  Picture
# ------------------------------------------------------------------------------

# the README's pictures of the metal-only release: the routed layout, and
# the region of the register bridge at about 1 um a pixel, with the spares
# of the change's logic, its repeaters and the nets that it rerouted
# highlighted, committed
METAL_BRIDGE_AREA := 650 650 1500 1300

metal_picture = PICTURE_DEF=$(METAL_FINAL)/pcr.def PICTURE_IMAGE=$(1) PICTURE_WIDTH=$(2) $(if $(3),PICTURE_AREA="$(3)") \
	    PICTURE_NETS=$(METAL_STAGE)/nets.txt \
	    PICTURE_HIGHLIGHT="$$(awk -F'\t' 'NR > 2 && $$4 !~ /^repeater of / { printf "%s ", $$3 }' $(METAL_USED))" \
	    PICTURE_REPEATERS="$$(awk -F'\t' 'NR > 2 && $$4 ~ /^repeater of / { printf "%s ", $$3 }' $(METAL_USED))" \
	    QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$(CURDIR)/$(METAL)/picture \
	    openroad -no_init -no_splash -gui -exit flow/picture.tcl > $(METAL)/picture/$(notdir $(1)).log 2>&1 \
	    && test -s $(1) || { echo "no picture written: $(METAL)/picture/$(notdir $(1)).log"; false; }

doc/pcr_metal_layout.png: $(METAL_FINAL)/pcr.def flow/picture.tcl
	@mkdir -p $(METAL)/picture
	$(call metal_picture,$@,900,)

doc/pcr_metal_bridge.png: $(METAL_FINAL)/pcr.def flow/picture.tcl
	@mkdir -p $(METAL)/picture
	$(call metal_picture,$@,1000,$(METAL_BRIDGE_AREA))

metal-picture: doc/pcr_metal_layout.png doc/pcr_metal_bridge.png

.PHONY: metal-picture

# ------------------------------------------------------------------------------
#  Sign-off
# ------------------------------------------------------------------------------

# The whole sign-off of pcr_metal, then the project's own checks on release
# 1.4: the release's checks, the digest and mask checks, the spare and
# budget checks, the chain trace, the bench's broken copies and every bad
# input.
metal-layout: metal-stage metal-views metal-check-clocks

metal-signoff-run: metal-layout
	@mkdir -p $(CHECKS)
	set -o pipefail; signoff run signoff/pcr_metal.toml -j $(THREADS) $(SIGNOFF_ARGS) | tee $(CHECKS)/metal-signoff-run.txt
	@grep -q '^SIGNOFF PASS' $(CHECKS)/metal-signoff-run.txt || { echo "metal-signoff-run: no SIGNOFF PASS"; false; }

METAL_SIGNOFF_STEPS := metal-signoff-run metal-stage-check metal-check-clocks metal-check-final metal-read-views metal-scan-sim-final \
                       metal-xsim metal-base-check metal-base-bad metal-masks metal-masks-bad metal-budget-check \
                       metal-budget-used metal-budget-used-bad metal-count-check metal-count-replan metal-count-bad metal-repeat-drill \
                       metal-check-spares metal-check-spares-bad metal-check-spares-repeater-bad metal-trace-bad \
                       metal-table-check metal-table-check-bad \
                       metal-equiv-synth metal-bench-broken

.PHONY: metal-layout metal-signoff-run

include metal/broken.mk

# ------------------------------------------------------------------------------
#  Table of repeaters
# ------------------------------------------------------------------------------

# The record's table of repeaters: each stage with its wire, its load and
# the slews at ss, and the slew at the same load pins on release 1.4's
# layout, which a build of commit c21b80f gives (METAL_14_DB names its
# final database). Generated and committed.
METAL_REPEATER_TABLE := runs/metal_release15_repeaters.tsv
METAL_14_DB ?=

metal-repeater-table: $(METAL_DB)
	@test -s "$(METAL_14_DB)" || { echo "metal-repeater-table: METAL_14_DB names no database of release 1.4"; false; }
	@mkdir -p $(METAL)/repeaters
	cd $(SPARE_ROOT) && TABLE_DB=$(CURDIR)/$(METAL_DB) TABLE_USED=$(CURDIR)/$(METAL_USED) TABLE_FILE=$(CURDIR)/$(METAL)/repeaters/after.tsv \
	    $(call lay_out,scripts/repeater_table.tcl,$(CURDIR)/$(METAL)/repeaters/after.log)
	awk -F'\t' 'NR > 1 && $$9 != "-" { print $$9 }' $(METAL)/repeaters/after.tsv > $(METAL)/repeaters/pins.txt
	cd $(SPARE_ROOT) && TABLE_DB=$(abspath $(METAL_14_DB)) TABLE_PINS=$(CURDIR)/$(METAL)/repeaters/pins.txt \
	    TABLE_FILE=$(CURDIR)/$(METAL)/repeaters/before.tsv \
	    $(call lay_out,scripts/repeater_table.tcl,$(CURDIR)/$(METAL)/repeaters/before.log)
	{ echo "# generated by make metal-repeater-table (scripts/repeater_table.tcl) from release 1.5's layout and, for slew_load_14_ns, release 1.4's"; \
	  awk -F'\t' -v OFS='\t' 'FNR == NR { before[$$1] = $$2; next } FNR == 1 { print $$0, "slew_load_14_ns"; next } \
	      { print $$0, ($$9 in before ? before[$$9] : "-") }' $(METAL)/repeaters/before.tsv $(METAL)/repeaters/after.tsv; } \
	    > $(METAL_REPEATER_TABLE)
	@column -t -s '	' $(METAL_REPEATER_TABLE) | cut -c1-200

.PHONY: metal-repeater-table
