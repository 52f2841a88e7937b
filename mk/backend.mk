# ==============================================================================
#  backend.mk : pcr clock tree, routing, finish and hand-off views
# ==============================================================================

# ------------------------------------------------------------------------------
#  Stages
# ------------------------------------------------------------------------------

# The thread count is a setting of each stage, so that a run with another
# count is made again rather than taken for the same.
CTS_DB      := $(FLOW)/cts/pcr.odb
ROUTE_DB    := $(FLOW)/route/pcr.odb
FINISH_DB   := $(FLOW)/finish/pcr.odb
GDS         := $(FLOW)/finish/pcr.gds
SCHEDULE    := flow/clock_schedule.tsv
LATE_COMMON := $(FLOW_COMMON) flow/modes.tcl

# The tree follows the schedule's groups, sinks and offsets alone, so that
# new figures in the table rebuild nothing.
SCHEDULE_OFFSETS := $(FLOW)/cts/schedule.tsv

$(SCHEDULE_OFFSETS): FORCE
	@mkdir -p $(@D)
	@grep -v '^#' $(SCHEDULE) | cut -f1-3 > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(FLOW)/cts/inputs.sha: FORCE $(PLACE_DB) $(SCHEDULE_OFFSETS)
	$(call stamp,$@,$(PLACE_DB) $(LATE_COMMON) flow/cts.tcl $(SCHEDULE_OFFSETS) $(SDC_FILES) $(SRAM_LIBS),THREADS=$(THREADS))

$(CTS_DB): $(FLOW)/cts/inputs.sha
	$(call lay_out,flow/cts.tcl,$(FLOW)/cts/cts.log)
	@cat $(FLOW)/cts/slack.rpt

# The global route keeps a database of its own, so that the detailed route
# can be run again from it.
GLOBAL_DB   := $(FLOW)/route/global.odb

$(FLOW)/route/global.sha: FORCE $(CTS_DB)
	$(call stamp,$@,$(CTS_DB) $(LATE_COMMON) flow/route.tcl flow/decap.tcl $(SDC_FILES),THREADS=$(THREADS))

$(GLOBAL_DB): $(FLOW)/route/global.sha
	ROUTE_STEP=global $(call lay_out,flow/route.tcl,$(FLOW)/route/global.log)
	@cat $(FLOW)/route/slack_global.rpt

$(FLOW)/route/inputs.sha: FORCE $(GLOBAL_DB)
	$(call stamp,$@,$(GLOBAL_DB) $(LATE_COMMON) flow/route.tcl $(SDC_FILES),THREADS=$(THREADS))

$(ROUTE_DB): $(FLOW)/route/inputs.sha
	ROUTE_STEP=detailed $(call lay_out,flow/route.tcl,$(FLOW)/route/detailed.log)
	@cat $(FLOW)/route/slack.rpt

# Repair on the routed layout with extracted parasitics; the stage passes
# the layout on unchanged when nothing misses, and says so in its log.
ECO_DB      := $(FLOW)/eco/pcr.odb

$(FLOW)/eco/inputs.sha: FORCE $(ROUTE_DB)
	$(call stamp,$@,$(ROUTE_DB) $(LATE_COMMON) flow/eco.tcl $(SDC_FILES),THREADS=$(THREADS))

$(ECO_DB): $(FLOW)/eco/inputs.sha
	$(call lay_out,flow/eco.tcl,$(FLOW)/eco/eco.log)
	@grep "^eco:" $(FLOW)/eco/eco.log

$(FLOW)/finish/inputs.sha: FORCE $(ECO_DB)
	$(call stamp,$@,$(ECO_DB) $(FLOW_COMMON) flow/finish.tcl flow/merge_gds.py,THREADS=$(THREADS))

$(FINISH_DB): $(FLOW)/finish/inputs.sha
	$(call lay_out,flow/finish.tcl,$(FLOW)/finish/finish.log)
	@grep "^merge_gds" $(FLOW)/finish/finish.log

$(FLOW)/finish/pcr.def $(FLOW)/finish/pcr.v $(GDS): $(FINISH_DB)

# ------------------------------------------------------------------------------
#  Hand-off views
# ------------------------------------------------------------------------------

# Each view follows the final database by date, which the finish stage
# writes only when its inputs change. Another layout's views are made and
# read by the same targets, with VIEW_DB, VIEW_GDS, HANDOFF and READBACK
# given on the command line.
HANDOFF    := $(FLOW)/handoff
VIEW_DB    := $(FINISH_DB)
VIEW_GDS   := $(GDS)
CORNERS    := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
MODES      := func shift
VIEW_SCRATCH = $(if $(filter $(FLOW)/handoff,$(HANDOFF)),$(FLOW)/model,$(HANDOFF)/model)
write_view  = VIEW_DB=$(VIEW_DB) VIEW_DIR=$(HANDOFF) VIEW_SCRATCH=$(VIEW_SCRATCH) $(call lay_out,flow/views.tcl,$(1))

$(HANDOFF)/pcr.gds: $(VIEW_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/pcr.lef: $(VIEW_DB) flow/views.tcl
	@mkdir -p $(@D)
	VIEW=lef $(call write_view,$(HANDOFF)/lef.log)
	@grep "^lef:" $(HANDOFF)/lef.log

$(HANDOFF)/pcr.v: $(VIEW_DB) flow/views.tcl
	@mkdir -p $(@D)
	VIEW=netlist $(call write_view,$(HANDOFF)/netlist.log)

# Each mode's constraints stand alone: the reference pins of the port
# budgets are found on the slow corner's wires and written out.
$(HANDOFF)/pcr_%.sdc: $(HANDOFF)/pcr_ss_100C_1v60.spef flow/views.tcl $(SDC_FILES)
	VIEW=sdc MODE=$* $(call write_view,$(HANDOFF)/sdc_$*.log)
	@grep "^sdc:" $(HANDOFF)/sdc_$*.log

# each corner extracted by OpenROAD from a DEF, as sign-off extracts it
$(HANDOFF)/pcr_%.spef: $(VIEW_DB) flow/views.tcl flow/extract_rc.tcl
	@mkdir -p $(@D)
	VIEW=spef CORNER=$* $(call write_view,$(HANDOFF)/spef_$*.log)
	@grep "^spef:" $(HANDOFF)/spef_$*.log

# One timing model for each mode and corner, each in a session of its own,
# with the derates put into its clock-to-output and clock tree arcs. The
# model as written stays in the scratch folder.
FUNC_MODELS  := $(CORNERS:%=$(HANDOFF)/pcr_%.lib)
SHIFT_MODELS := $(CORNERS:%=$(HANDOFF)/pcr_shift_%.lib)

$(FUNC_MODELS): $(HANDOFF)/pcr_%.lib: $(HANDOFF)/pcr_%.spef flow/views.tcl $(SDC_FILES)
	VIEW=lib MODE=func CORNER=$* $(call write_view,$(HANDOFF)/lib_$*.log)
	@grep "^lib:" $(HANDOFF)/lib_$*.log

$(SHIFT_MODELS): $(HANDOFF)/pcr_shift_%.lib: $(HANDOFF)/pcr_%.spef flow/views.tcl $(SDC_FILES)
	VIEW=lib MODE=shift CORNER=$* $(call write_view,$(HANDOFF)/lib_shift_$*.log)
	@grep "^lib:" $(HANDOFF)/lib_shift_$*.log

gds:     $(HANDOFF)/pcr.gds
lef:     $(HANDOFF)/pcr.lef
netlist: $(HANDOFF)/pcr.v
sdc:     $(MODES:%=$(HANDOFF)/pcr_%.sdc)
spef:    $(CORNERS:%=$(HANDOFF)/pcr_%.spef)
lib:     $(FUNC_MODELS) $(SHIFT_MODELS)
views:   gds lef netlist sdc spef lib

# ------------------------------------------------------------------------------
#  Read-back of the views
# ------------------------------------------------------------------------------

# The views are read back as the chip team will read them, each in a fresh
# session: the netlist with the kit's Liberty, one corner's SPEF and one
# mode's SDC; the abstract with each timing model of each mode around a
# wrapper, against that mode's port budgets and the netlist's port timing;
# and the GDS against the abstract. A warning or error of any read fails
# it. The netlist reads come first, since the model reads take their
# reference latencies and port timing.
READBACK  := $(FLOW)/readback
read_view  = READ_DIR=$(HANDOFF) READ_REPORTS=$(READBACK) $(call lay_out,scripts/read_views.tcl,$(1))

read-views: views
	@mkdir -p $(READBACK)
	@failed=0; \
	for mode in $(MODES); do for corner in $(CORNERS); do \
	    log=$(READBACK)/netlist_$${corner}_$$mode.log; \
	    READ_STEP=netlist READ_CORNER=$$corner READ_MODE=$$mode $(call read_view,$$log) || failed=1; \
	    grep -E "^read (netlist|model)" $$log; \
	done; done; \
	for mode in $(MODES); do for corner in $(CORNERS); do \
	    log=$(READBACK)/model_$$corner.log; \
	    test $$mode = func || log=$(READBACK)/model_$${corner}_$$mode.log; \
	    READ_STEP=model READ_CORNER=$$corner READ_MODE=$$mode $(call read_view,$$log) || failed=1; \
	    grep -E "^read (netlist|model)" $$log; \
	done; done; \
	klayout -zz -r scripts/read_gds.py -rd gds=$(HANDOFF)/pcr.gds -rd lef=$(HANDOFF)/pcr.lef > $(READBACK)/gds.log 2>&1 || failed=1; \
	grep "^read gds" $(READBACK)/gds.log; \
	test $$failed = 0

# $(call strip_arcs,PIN,MODEL,COPY): a copy of a model without the timing
# groups of the pins whose names start with PIN
strip_arcs = awk -v name='pin("$(1)' 'index($$0, name) { pin = 1 } \
	pin && /^ *timing\(\) *\{/ { skip = 1; depth = 0 } \
	skip { depth += gsub(/\{/, "{"); depth -= gsub(/\}/, "}"); if (depth == 0) skip = 0; next } \
	pin && /^    \}$$/ { pin = 0 } { print }' $(2) > $(3)

# Five reads of bad copies must each fail: the netlist with a func SDC that
# names a port the block lacks, the abstract with a func model whose
# slot_valid has lost its arcs, with a shift model whose scan_out has lost
# them and with the func model as written, without the derates in its
# clock-to-output and clock tree arcs, and the GDS against an abstract
# 20 um wider. The model steps need the netlist reads of read-views first.
read-views-bad: views
	@mkdir -p $(READBACK)
	@{ cat $(HANDOFF)/pcr_func.sdc; echo 'set_input_delay 1.0 -clock [get_clocks {core_clk}] [get_ports {slot_stall}]'; } > $(READBACK)/bad_func.sdc
	@$(call strip_arcs,slot_valid,$(HANDOFF)/pcr_ss_100C_1v60.lib,$(READBACK)/bad_model.lib)
	@$(call strip_arcs,scan_out,$(HANDOFF)/pcr_shift_ss_100C_1v60.lib,$(READBACK)/bad_shift_model.lib)
	@cp $(VIEW_SCRATCH)/pcr_ss_100C_1v60/pcr_ss_100C_1v60.lib $(READBACK)/bad_derate_model.lib
	@! cmp -s $(HANDOFF)/pcr_ss_100C_1v60.lib $(READBACK)/bad_derate_model.lib \
	    || { echo "read-views-bad: the model as written already equals the hand-off model"; false; }
	@sed 's/^  SIZE \([0-9.]*\) BY/  SIZE 2600.6 BY/' $(HANDOFF)/pcr.lef > $(READBACK)/bad_outline.lef
	@failed=0; \
	if READ_STEP=netlist READ_CORNER=ss_100C_1v60 READ_MODE=func READ_SDC=$(READBACK)/bad_func.sdc \
	        $(call read_view,$(READBACK)/bad_sdc.log) > /dev/null; then \
	    echo "read-views-bad: an SDC that names a missing port was read"; failed=1; \
	else grep "^read netlist.*FAIL" $(READBACK)/bad_sdc.log; fi; \
	if READ_STEP=model READ_CORNER=ss_100C_1v60 READ_MODEL=$(READBACK)/bad_model.lib \
	        $(call read_view,$(READBACK)/bad_model.log) > /dev/null; then \
	    echo "read-views-bad: a model without the arcs of slot_valid was read"; failed=1; \
	else grep "^read model.*FAIL" $(READBACK)/bad_model.log; fi; \
	if READ_STEP=model READ_CORNER=ss_100C_1v60 READ_MODE=shift READ_MODEL=$(READBACK)/bad_shift_model.lib \
	        $(call read_view,$(READBACK)/bad_shift_model.log) > /dev/null; then \
	    echo "read-views-bad: a shift model without the arcs of scan_out was read"; failed=1; \
	else grep "^read model.*FAIL" $(READBACK)/bad_shift_model.log; fi; \
	if READ_STEP=model READ_CORNER=ss_100C_1v60 READ_MODEL=$(READBACK)/bad_derate_model.lib \
	        $(call read_view,$(READBACK)/bad_derate_model.log) > /dev/null; then \
	    echo "read-views-bad: a model without the derates in its clock-to-output arcs was read"; failed=1; \
	else grep "^read model.*FAIL" $(READBACK)/bad_derate_model.log; fi; \
	if klayout -zz -r scripts/read_gds.py -rd gds=$(HANDOFF)/pcr.gds -rd lef=$(READBACK)/bad_outline.lef \
	        > $(READBACK)/bad_gds.log 2>&1; then \
	    echo "read-views-bad: a GDS was read against a wrong outline"; failed=1; \
	else grep "^read gds.*FAIL" $(READBACK)/bad_gds.log; fi; \
	test $$failed = 0 && echo "read-views-bad: each read failed as it must"

# ------------------------------------------------------------------------------
#  Picture
# ------------------------------------------------------------------------------

ROUTED_PICTURE := $(FLOW)/picture/routed.png

$(ROUTED_PICTURE): $(FLOW)/finish/pcr.def flow/picture.tcl
	@mkdir -p $(@D)
	PICTURE_DEF=$< PICTURE_IMAGE=$@ QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$(CURDIR)/$(FLOW)/picture \
	    openroad -no_init -no_splash -gui -exit flow/picture.tcl > $(FLOW)/picture/routed.log 2>&1
	@test -s $@ || { echo "no picture written: $(FLOW)/picture/routed.log"; false; }

picture-routed: $(ROUTED_PICTURE)

# ------------------------------------------------------------------------------
#  Clock check
# ------------------------------------------------------------------------------

# insertion, skew, schedule and hold cells on the routed layout, one corner
# a session
check-clocks: $(FINISH_DB)
	@mkdir -p $(FLOW)/clocks
	@failed=0; for corner in $(CORNERS); do \
	    CHECK_CORNER=$$corner $(call lay_out,scripts/check_clocks.tcl,$(FLOW)/clocks/$$corner.log) || failed=1; \
	    grep -E "^(check|clock|schedule) " $(FLOW)/clocks/$$corner.log; \
	done; test $$failed = 0

# The same check with a skew limit of 50 ps must fail.
check-clocks-bad: $(FINISH_DB)
	@mkdir -p $(FLOW)/clocks
	@if CHECK_CORNER=ss_100C_1v60 CHECK_MAX_SKEW=0.05 $(call lay_out,scripts/check_clocks.tcl,$(FLOW)/clocks/bad.log); then \
	    echo "check-clocks-bad: the check passed a skew limit of 50 ps"; false; \
	else \
	    grep "^check" $(FLOW)/clocks/bad.log; echo "check-clocks-bad: failed as it must"; \
	fi

# A copy of the schedule whose sram_read row asks for 0.30 ns early, which
# was never built, must fail at ss_100C_1v60.
check-clocks-schedule-bad: $(FINISH_DB)
	@mkdir -p $(FLOW)/clocks
	@awk 'BEGIN { FS = OFS = "\t" } $$1 == "sram_read" { $$3 = "0.30" } { print }' $(SCHEDULE) > $(FLOW)/clocks/bad_schedule.tsv
	@grep -q '^sram_read	[^	]*	0.30' $(FLOW)/clocks/bad_schedule.tsv || { echo "check-clocks-schedule-bad: no sram_read row"; false; }
	@if CHECK_CORNER=ss_100C_1v60 CHECK_SCHEDULE=$(FLOW)/clocks/bad_schedule.tsv \
	        $(call lay_out,scripts/check_clocks.tcl,$(FLOW)/clocks/bad_schedule.log); then \
	    echo "check-clocks-schedule-bad: the check passed an offset that was never built"; false; \
	else \
	    grep -E "^(check|schedule) " $(FLOW)/clocks/bad_schedule.log; echo "check-clocks-schedule-bad: failed as it must"; \
	fi

# The same check with an insertion cap of 3.0 ns must fail at ss_100C_1v60.
check-clocks-insertion-bad: $(FINISH_DB)
	@mkdir -p $(FLOW)/clocks
	@if CHECK_CORNER=ss_100C_1v60 CHECK_MAX_INSERTION=3.0 \
	        $(call lay_out,scripts/check_clocks.tcl,$(FLOW)/clocks/bad_insertion.log); then \
	    echo "check-clocks-insertion-bad: the check passed an insertion cap of 3.0 ns"; false; \
	else \
	    grep "^check" $(FLOW)/clocks/bad_insertion.log; echo "check-clocks-insertion-bad: failed as it must"; \
	fi

# ------------------------------------------------------------------------------
#  Skew schedule
# ------------------------------------------------------------------------------

# The worst setup path from each group of the schedule at ss_100C_1v60,
# with the offsets that the clock check realizes there, written as a new
# copy of the table. The clock check runs first for its parasitics and
# offsets, and its verdict is left to make check-clocks.
schedule: $(FINISH_DB)
	@mkdir -p $(FLOW)/clocks $(FLOW)/schedule
	@rm -f $(FLOW)/clocks/schedule_ss_100C_1v60.tsv
	@CHECK_CORNER=ss_100C_1v60 $(call lay_out,scripts/check_clocks.tcl,$(FLOW)/clocks/ss_100C_1v60.log) \
	    || echo "schedule: the clock check fails at ss_100C_1v60; its offsets are taken all the same"
	$(call lay_out,scripts/schedule_paths.tcl,$(FLOW)/schedule/schedule.log)
	@grep "^schedule" $(FLOW)/schedule/schedule.log

# the committed table takes the new figures
schedule-table: schedule
	cp $(FLOW)/schedule/clock_schedule.tsv $(SCHEDULE)

# ------------------------------------------------------------------------------
#  Targets
# ------------------------------------------------------------------------------

cts:          $(CTS_DB)
global-route: $(GLOBAL_DB)
route:        $(ROUTE_DB)
eco:          $(ECO_DB)
finish:       $(FINISH_DB)
layout:       finish views check-clocks picture-routed

.PHONY: cts global-route route eco finish layout picture-routed gds lef netlist sdc spef lib views read-views read-views-bad
.PHONY: check-clocks check-clocks-bad check-clocks-schedule-bad check-clocks-insertion-bad schedule schedule-table
