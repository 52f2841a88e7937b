# ==============================================================================
#  probe.mk : metal-only stage and its probe on release 1.3
# ==============================================================================

# ------------------------------------------------------------------------------
#  Sources
# ------------------------------------------------------------------------------

# The probe is release 1.3's sources with one RTL patch: the ID version
# moves to 0x03 and two small changes, at the slot output and in the
# register file, need new gates and registers. It is never released.
PROBE        := $(SPARE)/probe
PROBE_SRC    := $(PROBE)/src
PROBE_PATCH  := spare/probe_rtl.patch
PROBE_DESIGN := $(PROBE_SRC)/design.json
PROBE_RTL    := $(patsubst %,$(PROBE_SRC)/%,$(sort $(filter %_pkg.sv,$(RTL) rtl/pcr_version.sv)) \
                    $(sort $(filter-out %_pkg.sv,$(RTL) rtl/pcr_version.sv)))

$(PROBE_SRC)/inputs.sha: FORCE $(SPARE_DESIGN)
	$(call stamp,$@,$(PROBE_PATCH) $(SPARE_SRC)/inputs.sha)

$(PROBE_DESIGN): $(PROBE_SRC)/inputs.sha
	rm -rf $(PROBE_SRC)/rtl $(PROBE_SRC)/tb $(PROBE_SRC)/doc
	cp -r $(SPARE_SRC)/rtl $(SPARE_SRC)/tb $(SPARE_SRC)/doc $(PROBE_SRC)/
	patch -s -p1 -d $(PROBE_SRC) --no-backup-if-mismatch < $(PROBE_PATCH)
	sed 's#"$(SPARE_SRC)/#"$(PROBE_SRC)/#' $(SPARE_DESIGN) > $@.new
	@! grep -q '"$(SPARE_SRC)/' $@.new || { echo "probe-src: design.json still names $(SPARE_SRC)"; false; }
	mv $@.new $@

probe-src: $(PROBE_DESIGN)

.PHONY: probe-src

# ------------------------------------------------------------------------------
#  Synthesis onto the spare cells
# ------------------------------------------------------------------------------

# Synthesis may use the logic masters of the islands' cells alone, so that
# every gate of the change has a spare of its own function; the delay cell
# and the diode are left to repair. Synthesis makes plain flops: a new
# register must be a dfrtp, whose scan twin is the island's flop, and the
# set and unreset flops stay allowed for the registers that the layout
# already has.
PROBE_SYNTH   := $(PROBE)/synth
PROBE_NETLIST := $(PROBE_SYNTH)/pcr.v
PROBE_CELLS   := $(patsubst %__sdfrtp_1,%__dfrtp_1,$(sort $(shell awk '/^set spare_rows/,/^}/ { \
                     if ($$2 ~ /^sky130_/ && $$1 !~ /^(dly|diode)[0-9]/) print $$2 }' spare/settings.tcl))) \
                 sky130_fd_sc_hd__dfstp_1 sky130_fd_sc_hd__dfxtp_1

$(PROBE_SYNTH)/inputs.sha: FORCE $(PROBE_DESIGN) | sram-views
	$(call stamp,$@,$(PROBE_RTL) $(SDC_FILES) tools/synth.tcl tools/tools.mk spare/settings.tcl $(SRAM_LIBS) $(SRAM_LEFS),LANES=$(LANES) CELLS=$(PROBE_CELLS))

$(PROBE_NETLIST): RTL := $(PROBE_RTL)
$(PROBE_NETLIST): $(PROBE_SYNTH)/inputs.sha
	@test -n "$(filter %__conb_1 %__dfrtp_1,$(PROBE_CELLS))" || { echo "probe-synth: no spare masters in spare/settings.tcl"; false; }
	@mkdir -p $(PROBE_SYNTH)
	$(call synthesize,$@,$(PROBE_SYNTH),$(PROBE_SYNTH)/synth.log,$(PROBE_CELLS)) || { tail -20 $(PROBE_SYNTH)/synth.log; exit 1; }
	@grep "^cells" $(PROBE_SYNTH)/results.rpt

probe-synth: $(PROBE_NETLIST)

.PHONY: probe-synth

# ------------------------------------------------------------------------------
#  Cones
# ------------------------------------------------------------------------------

# the change's cones against release 1.3's final netlist, whose version
# ties are first moved as the change's synthesis has them
PROBE_CONES   := $(PROBE)/cones/patch.tcl
SPARE_FINAL   := $(SPARE_FLOW)/finish/pcr.odb
SPARE_NETLIST := $(SPARE_FLOW)/finish/pcr.v

# the islands' inverter, which serves a net whose complement the layout has
PROBE_INVERTER := $(shell awk '$$1 == "inv0" { print $$2 }' spare/settings.tcl)

$(PROBE)/cones/inputs.sha: FORCE $(PROBE_NETLIST) spare-finish
	$(call stamp,$@,spare/cones.py eco/cones.py $(SLOW_LIB) $(SPARE_NETLIST) $(PROBE_NETLIST),INVERTER=$(PROBE_INVERTER))

$(PROBE_CONES): $(PROBE)/cones/inputs.sha
	@test -n "$(PROBE_INVERTER)" || { echo "probe-cones: no inv0 in spare/settings.tcl"; false; }
	python3 spare/cones.py $(SLOW_LIB) $(SPARE_NETLIST) $(PROBE_NETLIST) $@ $(PROBE_INVERTER) > $(PROBE)/cones/cones.log
	@grep -E "^cones: ([0-9]+ (registers|spare)|version)" $(PROBE)/cones/cones.log

probe-cones: $(PROBE_CONES)

.PHONY: probe-cones

# ------------------------------------------------------------------------------
#  Metal-only stage
# ------------------------------------------------------------------------------

# The stage runs in release 1.3's work folder, on its final database, and
# writes the probe's final database, DEF, netlist and GDS.
PROBE_METAL := $(PROBE)/metal
PROBE_FINAL := $(PROBE)/final
PROBE_DB    := $(PROBE_FINAL)/pcr.odb

$(PROBE_METAL)/inputs.sha: FORCE $(PROBE_CONES) spare-finish
	$(call stamp,$@,$(PROBE_CONES) $(SPARE_FINAL) spare/metal.tcl $(FLOW_COMMON) flow/signoff_timing.tcl flow/extract_rc.tcl flow/merge_gds.py $(SDC_FILES),THREADS=$(THREADS))

$(PROBE_DB): $(PROBE_METAL)/inputs.sha
	@mkdir -p $(PROBE_METAL) $(PROBE_FINAL)
	cd $(SPARE_ROOT) && METAL_CONES=$(CURDIR)/$(PROBE_CONES) METAL_DIR=$(CURDIR)/$(PROBE_METAL) METAL_FINAL=$(CURDIR)/$(PROBE_FINAL) \
	    $(call lay_out,spare/metal.tcl,$(CURDIR)/$(PROBE_METAL)/metal.log)
	@grep "^metal:" $(PROBE_METAL)/metal.log
	@grep "^merge_gds" $(PROBE_METAL)/metal.log

$(PROBE_FINAL)/pcr.def $(PROBE_FINAL)/pcr.v $(PROBE_FINAL)/pcr.gds: $(PROBE_DB)

probe-metal: $(PROBE_DB)

.PHONY: probe-metal

# ------------------------------------------------------------------------------
#  Hold drill
# ------------------------------------------------------------------------------

# The stage again on the probe, with a hold margin that the change's own
# endpoints miss at the fast corner, into folders of its own. Its log must
# show a spare delay cell used, hold at the margin or above on each
# repaired endpoint, setup at zero or above there and at each corner, and
# no cell added, moved or removed.
PROBE_DRILL        := $(PROBE)/hold-drill
PROBE_DRILL_MARGIN := 0.5
PROBE_DRILL_LOG    := $(PROBE_DRILL)/metal/metal.log

probe-hold-drill: $(PROBE_CONES) spare-finish
	@rm -rf $(PROBE_DRILL)
	@mkdir -p $(PROBE_DRILL)/metal $(PROBE_DRILL)/final
	cd $(SPARE_ROOT) && METAL_HOLD_MARGIN=$(PROBE_DRILL_MARGIN) METAL_CONES=$(CURDIR)/$(PROBE_CONES) \
	    METAL_DIR=$(CURDIR)/$(PROBE_DRILL)/metal METAL_FINAL=$(CURDIR)/$(PROBE_DRILL)/final \
	    $(call lay_out,spare/metal.tcl,$(CURDIR)/$(PROBE_DRILL_LOG))
	@grep -E "^metal: (hold|repaired|spare dly0|spare_i[0-9]+_dly0|after|change|.* stays under|[0-9]+ (endpoints|spare delay|cells|nets miss))" $(PROBE_DRILL_LOG)
	@awk -v margin=$(PROBE_DRILL_MARGIN) ' \
	    /^metal: hold margin / { if ($$4 + 0 != margin + 0) fault = fault " margin " $$4 } \
	    /^metal: [0-9]+ spare delay cells used for hold/ { delays = $$2 } \
	    /^metal: spare dly0 / { listed++ } \
	    /^metal: repaired / { repaired++; \
	        if ($$7 + 0 < margin + 0) fault = fault " hold " $$3; \
	        if ($$12 + 0 < 0) fault = fault " setup " $$3 } \
	    /^metal: after .* setup / { if ($$5 + 0 < 0) fault = fault " setup " $$3 } \
	    /^metal: [0-9]+ cells, none added, moved, resized or removed/ { frozen = 1 } \
	    END { \
	        if (delays < 1) fault = fault " no delay cell"; \
	        if (listed != delays) fault = fault " " listed " delay cells listed of " delays; \
	        if (repaired < 1) fault = fault " no repaired endpoint"; \
	        if (!frozen) fault = fault " no base-layer check"; \
	        if (fault != "") { print "probe-hold-drill:" fault; exit 1 } \
	        print "probe-hold-drill: " delays " spare delay cells, " repaired " endpoints at hold " margin " ns or above, setup at zero or above" }' \
	    $(PROBE_DRILL_LOG)

.PHONY: probe-hold-drill

# ------------------------------------------------------------------------------
#  Sign-off
# ------------------------------------------------------------------------------

# The frozen table against release 1.3's final layout, the layout's netlist
# against the probe's synthesis, and timing. The command ends with status 0
# for a partial run, so the verdict line decides.
PROBE_SIGNOFF := build/signoff/probe

probe-signoff: $(PROBE_DB)
	@mkdir -p $(PROBE)
	set -o pipefail; signoff run signoff/pcr_probe.toml -j $(THREADS) --only frozen,equiv,timing --out $(PROBE_SIGNOFF) \
	    | tee $(PROBE)/signoff.txt
	@grep -qE '^SIGNOFF (PASS|PARTIAL)' $(PROBE)/signoff.txt || { echo "probe-signoff: no SIGNOFF PASS or PARTIAL"; false; }
	@! grep -qE '^(FAIL|ERROR) ' $(PROBE)/signoff.txt || { echo "probe-signoff: a check failed"; false; }
	@for check in frozen equiv slack; do \
	    grep -qE "^PASS +$$check " $(PROBE)/signoff.txt || { echo "probe-signoff: $$check did not pass"; exit 1; }; \
	done

# The probe's final DEF with one buffer more, placed over a fill cell, must
# fail the frozen check: a metal-only change adds no cell.
PROBE_BAD := $(PROBE)/frozen-bad

probe-frozen-bad: $(PROBE_DB)
	@mkdir -p $(PROBE_BAD)
	@awk '/^COMPONENTS [0-9]+ ;/ { print "COMPONENTS " $$2 + 1 " ;"; inside = 1; next } \
	    inside && !added && /sky130_fd_sc_hd__fill_[0-9]+ .*\+ PLACED/ { \
	        place = $$0; sub(/.*\+ PLACED/, "+ PLACED", place); \
	        print "    - probe_extra_buf sky130_fd_sc_hd__buf_1 " place; added = 1 } \
	    { print } END { if (!added) exit 1 }' $(PROBE_FINAL)/pcr.def > $(PROBE_BAD)/pcr.def \
	    || { echo "probe-frozen-bad: no fill cell found to place the buffer on"; false; }
	@grep -q 'probe_extra_buf' $(PROBE_BAD)/pcr.def || { echo "probe-frozen-bad: the buffer is not in the DEF"; false; }
	@sed 's#"$(PROBE_FINAL)/pcr.def"#"$(PROBE_BAD)/pcr.def"#' signoff/pcr_probe.toml > $(PROBE_BAD)/pcr_probe.toml
	@grep -q '"$(PROBE_BAD)/pcr.def"' $(PROBE_BAD)/pcr_probe.toml || { echo "probe-frozen-bad: the DEF was not replaced"; false; }
	@if signoff run $(PROBE_BAD)/pcr_probe.toml -j $(THREADS) --only frozen --out $(PROBE_SIGNOFF)-frozen-bad \
	        > $(PROBE_BAD)/signoff.txt 2>&1; then \
	    cat $(PROBE_BAD)/signoff.txt; echo "probe-frozen-bad: a layout with an added buffer passed"; false; \
	else \
	    grep -iE 'frozen|probe_extra_buf|^SIGNOFF' $(PROBE_BAD)/signoff.txt; \
	    grep -q '^SIGNOFF FAIL' $(PROBE_BAD)/signoff.txt || { echo "probe-frozen-bad: the run did not fail on the check"; false; }; \
	    echo "probe-frozen-bad: failed as it must"; \
	fi

.PHONY: probe-signoff probe-frozen-bad

# ------------------------------------------------------------------------------
#  Version read-back
# ------------------------------------------------------------------------------

# The probe's final netlist, with the kit's cell models, is reset and its ID
# register read over the register port: the version must read 0x03 and
# FRAMES must count each ID read.
PROBE_SIM := $(PROBE)/version

# $(call probe_bench,NETLIST,FOLDER): the simulator ends with status 1 on
# the bench's error, so the verdict line decides, after the reads are shown
probe_bench = $(call file_list,$(2)/files.f,$(CELL_MODELS) $(1) spare/probe_tb.sv) \
	&& { $(call simulate,$(2)/files.f,probe_tb,1,$(2)/sim.log); true; } \
	&& grep -E '^(read|MISMATCH|PROBE)' $(2)/sim.log; grep -q '^PROBE PASS' $(2)/sim.log

probe-version: $(PROBE_FINAL)/pcr.v
	@$(call probe_bench,$<,$(PROBE_SIM))

# the same bench on release 1.3's final netlist, version 0x02 and no count
probe-version-bad: spare-finish
	@if $(call probe_bench,$(SPARE_NETLIST),$(PROBE_SIM)-bad); then \
	    echo "probe-version-bad: release 1.3's netlist passed the probe's bench"; false; \
	else \
	    echo "probe-version-bad: failed as it must"; \
	fi

.PHONY: probe-version probe-version-bad
