# ==============================================================================
#  checks.mk : equivalence, own simulations and the landing checks
# ==============================================================================

CHECKS         := build/checks
PLACED_NETLIST := $(FLOW)/place/pcr.v
CHAINS         := $(FLOW)/scan/chains.txt

# kit cells from their functional models, flops switching one time unit
# after their clock edge so that buffered and gated clocks cause no race
KIT_MODELS  := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
CELL_MODELS := +define+FUNCTIONAL +define+UNIT_DELAY=\#1 $(KIT_MODELS)/primitives.v \
               -v $(KIT_MODELS)/sky130_fd_sc_hd.v $(addprefix -v ,$(SRAM_MODELS))

# $(call file_list,FILE,WORDS): a simulator's file list, one word a line
file_list = mkdir -p $(dir $(1)) && printf '%s\n' $(foreach word,$(2),'$(word)') > $(1)

# ------------------------------------------------------------------------------
#  Equivalence
# ------------------------------------------------------------------------------

# The placed netlist, after the scan swap and stitching, is proved equal to
# the RTL in functional mode. Scan is held off and the scan outputs leave
# both designs, since the chains end at them.
EQUIV         := $(CHECKS)/equiv
EQUIV_CLOCKS  := core_clk evt_clk cfg_clk scan_clk
EQUIV_RESETS  := core_rst_n evt_rst_n cfg_rst_n
EQUIV_HOLD    := scan_en scan_mode
EQUIV_REMOVED := scan_out

$(EQUIV)/inputs:
	@mkdir -p $@

equiv-inputs: $(PLACE_DB) $(SRAM_LIBS) | $(EQUIV)/inputs
	$(call reference,$(EQUIV)/inputs/ref.v,$(EQUIV)/reference.log) || { tail -5 $(EQUIV)/reference.log; false; }
	rm -rf $(EQUIV)/inputs/stages
	cp -r $(SYNTH)/stages $(EQUIV)/inputs/stages
	tclsh scripts/remove_ports.tcl $(PLACED_NETLIST) $(EQUIV)/inputs/pcr.v $(EQUIV_REMOVED)

equiv: equiv-inputs
	$(file >$(EQUIV)/pcr.yaml,$(call proof_job,pcr.v,pcr))
	cd $(realpath $(EQUIV)) && $(call prove,pcr.yaml,pcr.log) \
	    || { tail -8 pcr.log; echo "equiv: the placed netlist is not proved equal to the RTL"; false; }
	@$(call proof_verdict,$(EQUIV)/pcr.log)

# One NAND gate of the placed netlist becomes a NOR gate, which the proof
# must find. Only a verdict of not equivalent passes, not a proof that gave
# no answer.
equiv-bad: equiv-inputs
	awk '!done && /^ *sky130_fd_sc_hd__nand2_1 / { sub(/nand2_1/, "nor2_1"); done = 1 } { print }' \
	    $(EQUIV)/inputs/pcr.v > $(EQUIV)/inputs/bad.v
	@test "$$(diff $(EQUIV)/inputs/pcr.v $(EQUIV)/inputs/bad.v | grep -c '^>')" = 1 \
	    || { echo "equiv-bad: no gate was changed"; false; }
	$(file >$(EQUIV)/bad.yaml,$(call proof_job,bad.v,bad))
	@cd $(realpath $(EQUIV)); status=0; $(call prove,bad.yaml,bad.log) || status=$$?; \
	if [ $$status -eq 1 ]; then \
	    grep -h 'suspect' bad.log | head -2; echo "equiv-bad: the changed gate was found, as it must be"; \
	else \
	    tail -3 bad.log; echo "equiv-bad: exit $$status, where a difference must be found"; false; \
	fi

# ------------------------------------------------------------------------------
#  Scan shift simulation
# ------------------------------------------------------------------------------

# Every chain of the placed netlist shifts a pattern from scan_in to scan_out
# in exactly its length in scan_clk cycles. The lengths come from the scan
# step, and together they must hold every scan flop of the netlist.
SCAN_SIM := $(CHECKS)/scan

# Spare flops, by their instance names alone, are in no chain.
SPARE_FLOPS := sky130_fd_sc_hd__sdf[a-z0-9_]* spare_i[0-9][0-9]_dff[0-9] 

chain_lengths = awk 'NR > 1 { printf "+length%d=%d\n", $$1, $$3 + $(2) * ($$1 == 0) }' $(CHAINS) >> $(1)

scan-sim: $(PLACE_DB)
	@flops=$$(grep '^ *sky130_fd_sc_hd__sdf' $(PLACED_NETLIST) | grep -vc '$(SPARE_FLOPS)'); \
	spares=$$(grep '^ *sky130_fd_sc_hd__sdf' $(PLACED_NETLIST) | grep -c '$(SPARE_FLOPS)'); \
	chained=$$(awk 'NR > 1 { total += $$3 } END { print total }' $(CHAINS)); \
	echo "scan-sim: $$flops scan flops, $$chained in chains, $$spares spare flops passed over"; test "$$flops" -eq "$$chained"
	@$(call file_list,$(SCAN_SIM)/files.f,$(CELL_MODELS) $(PLACED_NETLIST) scripts/scan_shift_tb.sv)
	@$(call chain_lengths,$(SCAN_SIM)/files.f,0)
	$(call simulate,$(SCAN_SIM)/files.f,scan_shift_tb,1,$(SCAN_SIM)/sim.log) \
	    || { grep -v 'Reading\|Writing' $(SCAN_SIM)/sim.log | tail -12; false; }
	@grep -E '^chain|^SCAN' $(SCAN_SIM)/sim.log
	@grep -q '^SCAN PASS' $(SCAN_SIM)/sim.log

# the same shift with chain 0 taken one flop longer than it is, which must fail
scan-sim-bad: $(PLACE_DB)
	@$(call file_list,$(SCAN_SIM)-bad/files.f,$(CELL_MODELS) $(PLACED_NETLIST) scripts/scan_shift_tb.sv)
	@$(call chain_lengths,$(SCAN_SIM)-bad/files.f,1)
	@if $(call simulate,$(SCAN_SIM)-bad/files.f,scan_shift_tb,1,$(SCAN_SIM)-bad/sim.log) \
	        && grep -q '^SCAN PASS' $(SCAN_SIM)-bad/sim.log; then \
	    echo "scan-sim-bad: a wrong chain length passed"; false; \
	else \
	    grep -E '^chain 0|^SCAN' $(SCAN_SIM)-bad/sim.log; echo "scan-sim-bad: failed as it must"; \
	fi

# ------------------------------------------------------------------------------
#  Four-state simulation after reset
# ------------------------------------------------------------------------------

# The RTL in four states: after all resets at their minimum length no control
# output (slot_valid, ptg_valid, cfg_ack, scan_out) may be unknown, through
# register reads, events and backpressure.
XSIM := $(CHECKS)/xsim

xsim:
	@$(call file_list,$(XSIM)/files.f,$(CELL_MODELS) $(RTL) scripts/reset_x_tb.sv)
	$(call simulate,$(XSIM)/files.f,reset_x_tb,1,$(XSIM)/sim.log) \
	    || { grep -v 'warning' $(XSIM)/sim.log | tail -12; false; }
	@grep -E '^after reset|^XSIM' $(XSIM)/sim.log
	@grep -q '^XSIM PASS' $(XSIM)/sim.log

# A copy of the RTL whose register bridge loses the reset of cfg_ack must fail.
xsim-bad:
	@rm -rf $(XSIM)-bad && mkdir -p $(XSIM)-bad/rtl && cp $(RTL) $(XSIM)-bad/rtl/
	@sed -i '0,/^ *cfg_ack *<= *1.b0;/{//d}' $(XSIM)-bad/rtl/cfg_bridge.sv
	@! cmp -s rtl/cfg_bridge.sv $(XSIM)-bad/rtl/cfg_bridge.sv || { echo "xsim-bad: the reset of cfg_ack was not found"; false; }
	@$(call file_list,$(XSIM)-bad/files.f,$(CELL_MODELS) $(addprefix $(XSIM)-bad/,$(RTL)) scripts/reset_x_tb.sv)
	@if $(call simulate,$(XSIM)-bad/files.f,reset_x_tb,1,$(XSIM)-bad/sim.log) \
	        && grep -q '^XSIM PASS' $(XSIM)-bad/sim.log; then \
	    echo "xsim-bad: an unreset cfg_ack passed"; false; \
	else \
	    grep -E '^XSIM' $(XSIM)-bad/sim.log; echo "xsim-bad: failed as it must"; \
	fi

# ------------------------------------------------------------------------------
#  Testbench in Verilator
# ------------------------------------------------------------------------------

# Every run of design.json, for quick local regressions; sign-off runs them
# too. The kit cells that the RTL instantiates come from tb/cells.
BENCH_MODELS := $(sort $(wildcard tb/cells/*.v)) $(SRAM_MODELS)

bench:
	tclsh scripts/run_bench.tcl --out $(CHECKS)/bench --threads $(THREADS) --models "$(BENCH_MODELS)"

# The saturation run on a copy of the RTL whose default is three lanes.
LANES3 := $(CHECKS)/lanes3

# The run passes as a simulation; its goal is an ingest of at least one
# event per lane and cycle, three a cycle.
lanes3:
	@mkdir -p $(LANES3)
	sed 's/parameter int LANES = [0-9]*/parameter int LANES = 3/' rtl/pcr.sv > $(LANES3)/pcr.sv
	@grep -q 'parameter int LANES = 3' $(LANES3)/pcr.sv || { echo "lanes3: no LANES parameter in rtl/pcr.sv"; false; }
	set -o pipefail; tclsh scripts/run_bench.tcl --out $(LANES3) --threads $(THREADS) --models "$(BENCH_MODELS)" \
	    --replace rtl/pcr.sv=$(LANES3)/pcr.sv --run test=saturation --lanes 3 | tee $(LANES3)/summary.txt
	@awk '/FIGURE ingest_events_per_cycle/ { found = 1; rate = $$NF } \
	    END { if (!found) { print "lanes3: no ingest figure"; exit 1 } \
	          printf "lanes3: %.3f events a cycle, ratio %.2f against 1.0\n", rate, rate / 3; exit !(rate >= 3) }' $(LANES3)/summary.txt

# ------------------------------------------------------------------------------
#  Landing checks
# ------------------------------------------------------------------------------

# Mutants joined the function checks once the bench passed, and coverage at
# RTL freeze. Release 1.1's sources and bench are those of the 90 MHz grade,
# so the grade's configuration runs them once for both, beside release 1.0's.
FUNCTION_CHECKS := lock,design,bench,coverage,mutants

ci-function: grade-src
	@mkdir -p $(CHECKS)
	@signoff run signoff/pcr.toml -j $(THREADS) --only $(FUNCTION_CHECKS) --out build/signoff/ci-function \
	    > $(CHECKS)/ci-function.txt 2>&1 & release=$$!; \
	signoff run signoff/pcr90.toml -j $(THREADS) --only $(FUNCTION_CHECKS) --out build/signoff/ci-function-grade \
	    > $(CHECKS)/ci-function-grade.txt 2>&1; grade=$$?; \
	wait $$release; release=$$?; \
	echo "== release 1.0"; cat $(CHECKS)/ci-function.txt; \
	echo "== release 1.1 and the 90 MHz grade"; cat $(CHECKS)/ci-function-grade.txt; \
	test $$release = 0 -a $$grade = 0

ci-early: $(FLOW)/place/pcr.def
	signoff run signoff/pcr.toml -j $(THREADS) --early $(FLOW)/place/pcr.def --out build/signoff/ci-early

# The function checks take most of the time and share nothing with the
# other steps, so they run in the background from the start, into a log of
# their own, while the other steps run in turn; the grade's sources are
# copied first, since both read them. Each step runs even after one has
# failed. The summary ends with the count of steps, which is also
# kept in $(CHECKS)/ci-summary.txt.
CI_STEPS := place equiv equiv-bad ci-early check-floorplan check-floorplan-bad \
            scan-sim scan-sim-bad xsim xsim-bad \
            grade-place grade-equiv grade-ci-early grade-check-floorplan grade-bench-bad \
            spare-place spare-equiv spare-equiv-release spare-equiv-release-bad spare-ci-early \
            spare-check-floorplan spare-scan-sim spare-check-islands-placed spare-check-islands-bad \
            spare-check-chains-bad spare-check-decap-bad \
            fix-place fix-equiv fix-ci-early fix-check-floorplan fix-bench fix-bench-bad fix-bench-broken-ci

ci:
	@mkdir -p $(CHECKS) && rm -f $(CHECKS)/ci-summary.txt
	@$(MAKE) --no-print-directory grade-src
	@begin=$$(date +%s); \
	$(MAKE) --no-print-directory ci-function > $(CHECKS)/ci-function.log 2>&1 & function=$$!; \
	passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    echo "==== $$step"; start=$$(date +%s); \
	    if $(MAKE) --no-print-directory $$step; then verdict=PASS; passed=$$((passed + 1)); \
	    else verdict=FAIL; failed=$$((failed + 1)); fi; \
	    printf '%-5s %-28s %5d s\n' $$verdict $$step $$(($$(date +%s) - start)) >> $(CHECKS)/ci-summary.txt; \
	done; \
	echo "==== ci-function (log $(CHECKS)/ci-function.log)"; \
	if wait $$function; then verdict=PASS; passed=$$((passed + 1)); else verdict=FAIL; failed=$$((failed + 1)); fi; \
	cat $(CHECKS)/ci-function.log; \
	printf '%-5s %-28s %5d s\n' $$verdict ci-function $$(($$(date +%s) - begin)) >> $(CHECKS)/ci-summary.txt; \
	echo "all steps in $$(($$(date +%s) - begin)) s" >> $(CHECKS)/ci-summary.txt; \
	echo "$$passed passed, $$failed failed" >> $(CHECKS)/ci-summary.txt; \
	echo "==== summary"; cat $(CHECKS)/ci-summary.txt; \
	test $$failed -eq 0

.PHONY: equiv-inputs equiv equiv-bad scan-sim scan-sim-bad xsim xsim-bad bench lanes3 ci-function ci-early ci

# ------------------------------------------------------------------------------
#  Whole sign-off
# ------------------------------------------------------------------------------

# The routed layout against the floorplan targets (utilization, outline and
# hold buffers)
check-final: $(FINISH_DB)
	@mkdir -p $(CHECKS)/final
	CHECK_FINAL=1 CHECK_DB=$(FINISH_DB) $(call lay_out,scripts/check_floorplan.tcl,$(CHECKS)/final/check_floorplan.log)
	@grep "^check" $(CHECKS)/final/check_floorplan.log

# The same check with a utilization target of 40 %, a square core and a
# hold-buffer limit of 0.1 % must fail on each of the three.
check-final-bad: $(FINISH_DB)
	@mkdir -p $(CHECKS)/final
	@if CHECK_FINAL=1 CHECK_DB=$(FINISH_DB) CHECK_UTILIZATION=0.40 CHECK_ASPECT=1.0 CHECK_MAX_HOLD_SHARE=0.001 \
	        $(call lay_out,scripts/check_floorplan.tcl,$(CHECKS)/final/bad.log); then \
	    echo "check-final-bad: the check passed wrong limits"; false; \
	else \
	    grep "^check" $(CHECKS)/final/bad.log; \
	    test $$(grep -cE "^check (aspect|utilization|hold_cells): FAIL" $(CHECKS)/final/bad.log) = 3 \
	        || { echo "check-final-bad: not every one of the three failed"; false; }; \
	    echo "check-final-bad: failed as it must"; \
	fi

# From a clean checkout: every stage to GDS and the hand-off views of each
# configuration, its whole sign-off, then the project's own checks on it.
# Each step runs even after a failure. The lanes3 run judges LANES = 3,
# which the block does not support: it runs and reports, as a listed miss,
# but does not decide the sign-off.
SIGNOFF_STEPS := signoff-run check-clocks check-final read-views scan-sim-final xsim \
                 eco-signoff-run eco-check-clocks eco-check-final eco-read-views eco-scan-sim-final eco-xsim
LISTED_MISSES := lanes3
SIGNOFF_ARGS  ?=

# The command ends with status 0 on an open item too, so the verdict line
# decides.
signoff-run: layout
	@mkdir -p $(CHECKS)
	set -o pipefail; signoff run signoff/pcr.toml -j $(THREADS) $(SIGNOFF_ARGS) | tee $(CHECKS)/signoff-run.txt
	@grep -q '^SIGNOFF PASS' $(CHECKS)/signoff-run.txt || { echo "signoff-run: no SIGNOFF PASS"; false; }

eco-signoff-run: eco-layout
	@mkdir -p $(CHECKS)
	set -o pipefail; signoff run signoff/pcr_eco.toml -j $(THREADS) $(SIGNOFF_ARGS) | tee $(CHECKS)/eco-signoff-run.txt
	@grep -q '^SIGNOFF PASS' $(CHECKS)/eco-signoff-run.txt || { echo "eco-signoff-run: no SIGNOFF PASS"; false; }

# release 1.6's sign-off, and its own checks
FIX_RUN_STEPS   = $(filter %-signoff-run,$(FIX_SIGNOFF_STEPS))
FIX_CHECK_STEPS = $(filter-out %-signoff-run,$(FIX_SIGNOFF_STEPS))

# The step lists run in three chains side by side, each chain one step at
# a time. Release 1.6's sign-off builds the largest bench and is the longest
# step, so it is a chain of its own, which starts as soon as its layout is
# built, with SIGNOFF_JOBS cores. Releases 1.0 and 1.1 make the second chain
# and the grade, release 1.3 and its probe the third. Release 1.6's own
# checks read only its layout and sources, so they close the second chain,
# which is the shorter one. The outline checks compare the grade's, 1.3's
# and 1.6's abstracts with 1.1's and run after every chain has ended.
RELEASE_CHAIN := SIGNOFF_STEPS FIX_CHECK_STEPS
GRADE_CHAIN   := GRADE_SIGNOFF_STEPS SPARE_SIGNOFF_STEPS
FIX_CHAIN     := FIX_RUN_STEPS
SIGNOFF_LISTS := SIGNOFF_STEPS GRADE_SIGNOFF_STEPS SPARE_SIGNOFF_STEPS FIX_RUN_STEPS FIX_CHECK_STEPS
SIGNOFF_LOGS  := $(CHECKS)/signoff

# Stamps and set-up rules run on every make. Two makes that run the same one
# at once can leave a stamp half written, and then rebuild a layout that the
# other chain is reading. The targets that more than one chain reaches (the
# SRAM views, 1.1's sources, 1.3's sources and layout, and 1.6's layout)
# are therefore built first, in one make. Afterwards each chain takes the
# ones that another chain evaluates as built (make -o), so that every stamp
# is run by one chain alone, and nothing that a chain reads is rebuilt or
# removed under it. Release 1.6's work folder reaches 1.3's sources, so it
# goes with 1.6's own checks. If the shared build fails, the chains run one
# after another, so that each step still builds what it needs and gets its
# own verdict. A step without a verdict line, as from a chain that was
# killed, fails.
SIGNOFF_SHARED := sram-views eco-src spare-finish fix-layout
RELEASE_BUILT   = $(FIX_SETUP)
GRADE_BUILT     = $(ECO_DESIGN) $(SPARE_DESIGN)
FIX_BUILT       = fix-layout

signoff-shared: $(SIGNOFF_SHARED)

# $(call signoff_steps,STEPS,SUMMARY[,OPTIONS]): each step in turn, made
# with OPTIONS, its verdict appended to SUMMARY and each failure counted in
# the shell variable failed
signoff_steps = for step in $(1); do \
	    echo "==== $$step"; \
	    if $(MAKE) --no-print-directory $(3) $$step; then verdict=PASS; else verdict=FAIL; failed=$$((failed + 1)); fi; \
	    echo "$$verdict $$step" >> $(2); \
	done

# $(call signoff_chain,LISTS[,BUILT]): the step lists in turn, each into a
# summary of its own, with the targets BUILT taken as built; the status
# fails if a step failed
signoff_chain = ( failed=0; \
	$(foreach list,$(1),$(call signoff_steps,$($(list)),$(SIGNOFF_LOGS)/$(list).txt,$(addprefix -o ,$(2)));) \
	test $$failed -eq 0 )

signoff:
	@rm -rf $(SIGNOFF_LOGS) && mkdir -p $(SIGNOFF_LOGS) && rm -f $(CHECKS)/signoff-summary.txt
	@cd $(SIGNOFF_LOGS) && touch shared.txt $(SIGNOFF_LISTS:%=%.txt)
	@failed=0; \
	$(call signoff_steps,signoff-shared,$(SIGNOFF_LOGS)/shared.txt); \
	if [ $$failed -eq 0 ]; then \
	    $(call signoff_chain,$(GRADE_CHAIN),$(GRADE_BUILT)) > $(SIGNOFF_LOGS)/grade.log 2>&1 & grade=$$!; \
	    $(call signoff_chain,$(FIX_CHAIN),$(FIX_BUILT)) > $(SIGNOFF_LOGS)/fix.log 2>&1 & fix=$$!; \
	    $(call signoff_chain,$(RELEASE_CHAIN),$(RELEASE_BUILT)) || failed=1; \
	    wait $$grade || failed=1; \
	    wait $$fix || failed=1; \
	    echo "==== grade, release 1.3 and probe chain (log $(SIGNOFF_LOGS)/grade.log)"; cat $(SIGNOFF_LOGS)/grade.log || failed=1; \
	    echo "==== release 1.6 sign-off chain (log $(SIGNOFF_LOGS)/fix.log)"; cat $(SIGNOFF_LOGS)/fix.log || failed=1; \
	else \
	    $(call signoff_chain,$(SIGNOFF_LISTS)) || failed=1; \
	fi; \
	$(foreach list,$(SIGNOFF_LISTS),for step in $($(list)); do \
	    grep -qxE "(PASS|FAIL) $$step" $(SIGNOFF_LOGS)/$(list).txt \
	        || { echo "FAIL $$step (no verdict)" >> $(SIGNOFF_LOGS)/$(list).txt; failed=1; }; \
	done;) \
	cat $(SIGNOFF_LOGS)/shared.txt $(SIGNOFF_LISTS:%=$(SIGNOFF_LOGS)/%.txt) > $(CHECKS)/signoff-summary.txt || failed=1; \
	$(call signoff_steps,$(GRADE_AFTER_STEPS) $(SPARE_AFTER_STEPS) $(FIX_AFTER_STEPS),$(CHECKS)/signoff-summary.txt); \
	for step in $(LISTED_MISSES); do \
	    echo "==== $$step"; \
	    if $(MAKE) --no-print-directory $$step; then verdict="PASS"; else verdict="MISS"; fi; \
	    echo "$$verdict $$step (listed miss, not part of the sign-off)" >> $(CHECKS)/signoff-summary.txt; \
	done; \
	echo "==== summary"; cat $(CHECKS)/signoff-summary.txt; \
	test $$failed -eq 0

.PHONY: check-final check-final-bad signoff-run signoff-shared signoff

# The same shift on the final netlist, after the tree, repair and routing
# have rebuilt cells on the chains.
FINAL_NETLIST := $(FLOW)/finish/pcr.v

scan-sim-final: $(FINISH_DB)
	@$(call file_list,$(SCAN_SIM)-final/files.f,$(CELL_MODELS) $(FINAL_NETLIST) scripts/scan_shift_tb.sv)
	@$(call chain_lengths,$(SCAN_SIM)-final/files.f,0)
	$(call simulate,$(SCAN_SIM)-final/files.f,scan_shift_tb,1,$(SCAN_SIM)-final/sim.log) \
	    || { grep -v 'Reading\|Writing' $(SCAN_SIM)-final/sim.log | tail -12; false; }
	@grep -E '^chain|^SCAN' $(SCAN_SIM)-final/sim.log
	@grep -q '^SCAN PASS' $(SCAN_SIM)-final/sim.log

.PHONY: scan-sim-final
