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

# A copy of the patched register file that loads WINDOW_TOTAL only after a
# fit that was made must fail the fit run.
eco-bench-bad: $(ECO_DESIGN)
	@mkdir -p $(ECO)/bench-bad
	@sed 's/end else if (fit_done) begin/end else if (fit_done \&\& fit_made) begin/' $(ECO_SRC)/rtl/pcr_regs.sv > $(ECO)/bench-bad/pcr_regs.sv
	@! cmp -s $(ECO_SRC)/rtl/pcr_regs.sv $(ECO)/bench-bad/pcr_regs.sv || { echo "eco-bench-bad: the load of WINDOW_TOTAL was not found"; false; }
	@if tclsh scripts/run_bench.tcl --design $(ECO_DESIGN) --out $(ECO)/bench-bad --threads $(THREADS) \
	        --models "$(BENCH_MODELS:tb/%=$(ECO_SRC)/tb/%)" --run test=fit \
	        --replace $(ECO_SRC)/rtl/pcr_regs.sv=$(ECO)/bench-bad/pcr_regs.sv > $(ECO)/bench-bad/summary.txt; then \
	    cat $(ECO)/bench-bad/summary.txt; echo "eco-bench-bad: a register that misses fits below the floor passed"; false; \
	else \
	    grep -E "^(PASS|FAIL)|MISMATCH" $(ECO)/bench-bad/summary.txt; echo "eco-bench-bad: failed as it must"; \
	fi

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

.PHONY: eco-src eco-bench eco-bench-bad eco-synth

# ------------------------------------------------------------------------------
#  Cones
# ------------------------------------------------------------------------------

# the changed and new registers' cones, against the routed release netlist
ECO_CONES := $(ECO)/cones/patch.tcl

$(ECO)/cones/inputs.sha: FORCE $(ECO_NETLIST) $(FINISH_DB)
	$(call stamp,$@,eco/cones.py $(SLOW_LIB) $(FLOW)/finish/pcr.v $(ECO_NETLIST))

$(ECO_CONES): $(ECO)/cones/inputs.sha
	python3 eco/cones.py $(SLOW_LIB) $(FLOW)/finish/pcr.v $(ECO_NETLIST) $@ > $(ECO)/cones/cones.log
	@head -1 $(ECO)/cones/cones.log

# ------------------------------------------------------------------------------
#  Layout
# ------------------------------------------------------------------------------

# The patch is placed and routed on the release's routed database before
# fill, repaired, then filled and streamed.
ECO_APPLY_DB  := $(ECO)/apply/pcr.odb
ECO_REPAIR_DB := $(ECO)/repair/pcr.odb
ECO_FINAL_DB  := $(ECO)/finish/pcr.odb
ECO_GDS       := $(ECO)/finish/pcr.gds
ECO_CHAINS    := $(ECO)/apply/chains.txt

$(ECO)/apply/inputs.sha: FORCE $(ECO_CONES) $(ECO_DB) $(CHAINS)
	$(call stamp,$@,$(ECO_CONES) $(ECO_DB) $(CHAINS) $(LATE_COMMON) eco/apply.tcl,THREADS=$(THREADS))

$(ECO_APPLY_DB): $(ECO)/apply/inputs.sha
	$(call lay_out,eco/apply.tcl,$(ECO)/apply/apply.log)
	@grep "^eco:" $(ECO)/apply/apply.log | grep -v "^eco: removed"

$(ECO)/repair/inputs.sha: FORCE $(ECO_APPLY_DB)
	$(call stamp,$@,$(ECO_APPLY_DB) $(FLOW_COMMON) flow/signoff_timing.tcl flow/extract_rc.tcl eco/repair.tcl $(SDC_FILES),THREADS=$(THREADS))

$(ECO_REPAIR_DB): $(ECO)/repair/inputs.sha
	$(call lay_out,eco/repair.tcl,$(ECO)/repair/repair.log)
	@grep "^eco:" $(ECO)/repair/repair.log

$(ECO)/finish/inputs.sha: FORCE $(ECO_REPAIR_DB)
	$(call stamp,$@,$(ECO_REPAIR_DB) $(FLOW_COMMON) eco/finish.tcl flow/merge_gds.py,THREADS=$(THREADS))

$(ECO_FINAL_DB): $(ECO)/finish/inputs.sha
	$(call lay_out,eco/finish.tcl,$(ECO)/finish/finish.log)
	@grep "^merge_gds" $(ECO)/finish/finish.log

$(ECO)/finish/pcr.def $(ECO)/finish/pcr.v $(ECO_GDS) $(ECO_CHAINS): $(ECO_FINAL_DB)

eco-cones:  $(ECO_CONES)
eco-apply:  $(ECO_APPLY_DB)
eco-repair: $(ECO_REPAIR_DB)
eco-finish: $(ECO_FINAL_DB)

.PHONY: eco-cones eco-apply eco-repair eco-finish

# ------------------------------------------------------------------------------
#  Frozen table
# ------------------------------------------------------------------------------

# The exceptions of the frozen check are written from one run of the patch
# and committed, so that a later run that removes or adds other cells fails
# the check rather than widening it.
ECO_FROZEN := signoff/pcr_eco_frozen.toml

eco-frozen-table: $(ECO_APPLY_DB)
	@{ echo '# generated by make eco-frozen-table from $(ECO)/apply/removed.txt and added.txt'; \
	   echo; \
	   echo '[frozen]'; \
	   echo 'start  = "$(ECO)/start/pcr.def"'; \
	   echo 'keep   = ["pins", "outline", "placement", "clock_tree"]'; \
	   echo 'except = ['; \
	   grep -v '^eco_' $(ECO)/apply/added.txt | tr -d '\\' | sed 's/.*/    "&",/'; \
	   cut -d' ' -f1 $(ECO)/apply/removed.txt | tr -d '\\' | sort | sed 's/.*/    "&",/'; \
	   echo ']'; \
	   echo "reason = \"the patch's $$(grep -vc '^eco_' $(ECO)/apply/added.txt) registers join the core clock tree as new sinks, and the $$(wc -l < $(ECO)/apply/removed.txt) gates and buffers of the read-data cones that the patch replaces are removed\""; \
	} > $(ECO_FROZEN)
	@echo "eco-frozen-table: wrote $(ECO_FROZEN)"

.PHONY: eco-frozen-table

# ------------------------------------------------------------------------------
#  Own checks on the ECO layout
# ------------------------------------------------------------------------------

# The release's checks, run on the ECO's database, netlist, chains and RTL.
ECO_CLOCKS := $(ECO)/clocks

eco-check-clocks: $(ECO_FINAL_DB)
	@mkdir -p $(ECO_CLOCKS)
	@failed=0; for corner in $(CORNERS); do \
	    CHECK_CORNER=$$corner CHECK_DB=$(ECO_FINAL_DB) CHECK_REPORTS=$(ECO_CLOCKS) \
	        $(call lay_out,scripts/check_clocks.tcl,$(ECO_CLOCKS)/$$corner.log) || failed=1; \
	    grep -E "^(check|clock|schedule) " $(ECO_CLOCKS)/$$corner.log; \
	done; test $$failed = 0

# the realized offsets and group paths of the ECO layout, as its own table
ECO_SCHEDULE := eco/clock_schedule.tsv

eco-schedule: $(ECO_FINAL_DB)
	@mkdir -p $(ECO_CLOCKS) $(ECO)/schedule
	@rm -f $(ECO_CLOCKS)/schedule_ss_100C_1v60.tsv
	@CHECK_CORNER=ss_100C_1v60 CHECK_DB=$(ECO_FINAL_DB) CHECK_REPORTS=$(ECO_CLOCKS) \
	    $(call lay_out,scripts/check_clocks.tcl,$(ECO_CLOCKS)/ss_100C_1v60.log) \
	    || echo "eco-schedule: the clock check fails at ss_100C_1v60; its offsets are taken all the same"
	SCHEDULE_DB=$(ECO_FINAL_DB) SCHEDULE_CLOCKS=$(ECO_CLOCKS) SCHEDULE_REPORTS=$(ECO)/schedule \
	    $(call lay_out,scripts/schedule_paths.tcl,$(ECO)/schedule/schedule.log)
	@grep "^schedule" $(ECO)/schedule/schedule.log

eco-schedule-table: eco-schedule
	cp $(ECO)/schedule/clock_schedule.tsv $(ECO_SCHEDULE)

eco-check-final: $(ECO_FINAL_DB)
	@mkdir -p $(ECO)/final
	CHECK_FINAL=1 CHECK_DB=$(ECO_FINAL_DB) $(call lay_out,scripts/check_floorplan.tcl,$(ECO)/final/check_floorplan.log)
	@grep "^check" $(ECO)/final/check_floorplan.log

eco-scan-sim-final: $(ECO_FINAL_DB)
	@flops=$$(grep -c '^ *sky130_fd_sc_hd__sdf' $(ECO)/finish/pcr.v); \
	chained=$$(awk 'NR > 1 { total += $$3 } END { print total }' $(ECO_CHAINS)); \
	echo "eco-scan-sim-final: $$flops scan flops, $$chained in chains"; test "$$flops" -eq "$$chained"
	@$(call file_list,$(ECO)/scan/files.f,$(CELL_MODELS) $(ECO)/finish/pcr.v scripts/scan_shift_tb.sv)
	@awk 'NR > 1 { printf "+length%d=%d\n", $$1, $$3 }' $(ECO_CHAINS) >> $(ECO)/scan/files.f
	$(call simulate,$(ECO)/scan/files.f,scan_shift_tb,1,$(ECO)/scan/sim.log) \
	    || { grep -v 'Reading\|Writing' $(ECO)/scan/sim.log | tail -12; false; }
	@grep -E '^chain|^SCAN' $(ECO)/scan/sim.log
	@grep -q '^SCAN PASS' $(ECO)/scan/sim.log

eco-xsim: $(ECO_DESIGN)
	@$(call file_list,$(ECO)/xsim/files.f,$(CELL_MODELS) $(ECO_RTL) scripts/reset_x_tb.sv)
	$(call simulate,$(ECO)/xsim/files.f,reset_x_tb,1,$(ECO)/xsim/sim.log) \
	    || { grep -v 'warning' $(ECO)/xsim/sim.log | tail -12; false; }
	@grep -E '^after reset|^XSIM' $(ECO)/xsim/sim.log
	@grep -q '^XSIM PASS' $(ECO)/xsim/sim.log

# the same shift with chain 3 taken one flop shorter than the ECO makes it,
# which must fail
eco-scan-sim-bad: $(ECO_FINAL_DB)
	@$(call file_list,$(ECO)/scan-bad/files.f,$(CELL_MODELS) $(ECO)/finish/pcr.v scripts/scan_shift_tb.sv)
	@awk 'NR > 1 { printf "+length%d=%d\n", $$1, $$3 - ($$1 == 3) }' $(ECO_CHAINS) >> $(ECO)/scan-bad/files.f
	@if $(call simulate,$(ECO)/scan-bad/files.f,scan_shift_tb,1,$(ECO)/scan-bad/sim.log) \
	        && grep -q '^SCAN PASS' $(ECO)/scan-bad/sim.log; then \
	    echo "eco-scan-sim-bad: a wrong chain length passed"; false; \
	else \
	    grep -E '^chain 3|^SCAN' $(ECO)/scan-bad/sim.log; echo "eco-scan-sim-bad: failed as it must"; \
	fi

.PHONY: eco-check-clocks eco-schedule eco-schedule-table eco-check-final eco-scan-sim-final eco-xsim eco-scan-sim-bad

# ------------------------------------------------------------------------------
#  Hand-off views of release 1.1
# ------------------------------------------------------------------------------

ECO_VIEWS := VIEW_DB=$(ECO_FINAL_DB) VIEW_GDS=$(ECO_GDS) HANDOFF=$(ECO)/handoff READBACK=$(ECO)/readback

eco-views: $(ECO_FINAL_DB)
	$(MAKE) --no-print-directory views $(ECO_VIEWS)

eco-read-views: $(ECO_FINAL_DB)
	$(MAKE) --no-print-directory read-views $(ECO_VIEWS)

.PHONY: eco-views eco-read-views

# ------------------------------------------------------------------------------
#  Pictures
# ------------------------------------------------------------------------------

# the whole routed ECO layout, and the area of the patch with its cells
# highlighted
ECO_PICTURE      := $(ECO)/picture/routed.png
ECO_AREA_PICTURE := $(ECO)/picture/patch.png

$(ECO_PICTURE): $(ECO)/finish/pcr.def flow/picture.tcl
	@mkdir -p $(@D)
	PICTURE_DEF=$< PICTURE_IMAGE=$@ QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$(CURDIR)/$(@D) \
	    openroad -no_init -no_splash -gui -exit flow/picture.tcl > $(@D)/routed.log 2>&1
	@test -s $@ || { echo "no picture written: $(@D)/routed.log"; false; }

$(ECO_AREA_PICTURE): $(ECO)/finish/pcr.def flow/picture.tcl
	@mkdir -p $(@D)
	@box=$$(awk '/^eco: new cells within/ { printf "%d %d %d %d", $$5 - 40, $$6 - 40, $$7 + 40, $$8 + 40 }' $(ECO)/apply/apply.log); \
	test -n "$$box" || { echo "no area of the patch in $(ECO)/apply/apply.log"; exit 1; }; \
	PICTURE_DEF=$< PICTURE_IMAGE=$@ PICTURE_WIDTH=600 PICTURE_AREA="$$box" \
	    PICTURE_HIGHLIGHT="eco_* u_pcr_regs.window_* u_cfg_bridge.hold_rdata*" \
	    QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$(CURDIR)/$(@D) \
	    openroad -no_init -no_splash -gui -exit flow/picture.tcl > $(@D)/patch.log 2>&1
	@test -s $@ || { echo "no picture written: $(@D)/patch.log"; false; }

eco-picture: $(ECO_PICTURE) $(ECO_AREA_PICTURE)

.PHONY: eco-picture

# ------------------------------------------------------------------------------
#  Targets
# ------------------------------------------------------------------------------

eco-layout: eco-finish eco-views eco-check-clocks eco-picture

.PHONY: eco-layout

# the README's picture: the routed layout of the latest release, release
# 1.1, with its signal wiring, committed
doc/pcr_layout.png: $(ECO)/finish/pcr.def flow/picture.tcl
	@mkdir -p $(ECO)/picture
	PICTURE_DEF=$(ECO)/finish/pcr.def PICTURE_IMAGE=$@ PICTURE_WIRES=1 PICTURE_WIDTH=900 \
	    QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$(CURDIR)/$(ECO)/picture \
	    openroad -no_init -no_splash -gui -exit flow/picture.tcl > $(ECO)/picture/readme.log 2>&1
	@test -s $@ || { echo "no picture written: $(ECO)/picture/readme.log"; false; }

readme-picture: doc/pcr_layout.png

.PHONY: readme-picture
