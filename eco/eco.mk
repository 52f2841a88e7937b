# ==============================================================================
#  eco.mk : window total ECO on the routed release 1.0 layout
# ==============================================================================

# ------------------------------------------------------------------------------
#  Sources
# ------------------------------------------------------------------------------

# The release's RTL, testbench, model and documents are copied under build/
# and patched there, so the release's own files never change. The copy's
# design description points at the patched files.
ECO          := build/eco
ECO_SRC      := $(ECO)/src
ECO_PATCHES  := eco/window_total_rtl.patch $(wildcard eco/window_total_bench.patch eco/window_total_doc.patch)
ECO_ORIGINAL := $(sort $(wildcard rtl/*.sv tb/*.sv tb/*.svh tb/cells/*.v doc/*.rst)) design.json
ECO_DESIGN   := $(ECO_SRC)/design.json
ECO_RTL      := $(patsubst %,$(ECO_SRC)/%,$(RTL))

$(ECO_SRC)/inputs.sha: FORCE
	$(call stamp,$@,$(ECO_PATCHES) $(ECO_ORIGINAL))

$(ECO_DESIGN): $(ECO_SRC)/inputs.sha
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/doc
	cp -r rtl tb doc $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) --no-backup-if-mismatch < $$patch || exit 1; done
	sed -E 's#"(rtl|tb|doc)/#"$(ECO_SRC)/\1/#; s#^( *)"tb"#\1"$(ECO_SRC)/tb"#' design.json > $@.new
	mv $@.new $@

eco-src: $(ECO_DESIGN)

# ------------------------------------------------------------------------------
#  Testbench
# ------------------------------------------------------------------------------

eco-bench: $(ECO_DESIGN)
	tclsh scripts/run_bench.tcl --design $(ECO_DESIGN) --out $(ECO)/bench --threads $(THREADS) \
	    --models "$(BENCH_MODELS:tb/%=$(ECO_SRC)/tb/%)"

# ------------------------------------------------------------------------------
#  Synthesis
# ------------------------------------------------------------------------------

ECO_SYNTH   := $(ECO)/synth
ECO_NETLIST := $(ECO_SYNTH)/pcr.v

$(ECO_SYNTH)/inputs.sha: FORCE $(ECO_DESIGN) | sram-views
	$(call stamp,$@,$(ECO_RTL) $(SDC_FILES) tools/synth.tcl tools/tools.mk $(SRAM_LIBS) $(SRAM_LEFS),LANES=$(LANES))

$(ECO_NETLIST): RTL := $(ECO_RTL)
$(ECO_NETLIST): $(ECO_SYNTH)/inputs.sha
	@mkdir -p $(ECO_SYNTH)
	$(call synthesize,$@,$(ECO_SYNTH),$(ECO_SYNTH)/synth.log) || { tail -20 $(ECO_SYNTH)/synth.log; exit 1; }
	@grep "^cells" $(ECO_SYNTH)/results.rpt

eco-synth: $(ECO_NETLIST)

.PHONY: eco-src eco-bench eco-synth
