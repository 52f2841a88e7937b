# ==============================================================================
#  Makefile : pcr build, from RTL through placement
# ==============================================================================

SHELL   := /bin/bash
LANES   ?= 4
THREADS ?= 6

# make alone builds every result: layout, GDS, hand-off views, clock check
.DEFAULT_GOAL := all

include tools/tools.mk

# ------------------------------------------------------------------------------
#  Kit views
# ------------------------------------------------------------------------------

KIT_LIB   := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SRAM_DIR  := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
PLATFORM  := $(FLOW_HOME)/platforms/sky130hd
SRAMS     := sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_1kbyte_1rw1r_8x1024_8

SLOW_LIB  := $(KIT_LIB)/sky130_fd_sc_hd__ss_100C_1v60.lib
FAST_LIB  := $(KIT_LIB)/sky130_fd_sc_hd__ff_n40C_1v95.lib
TECH_LEF  := $(PLATFORM)/lef/sky130_fd_sc_hd.tlef
CELL_LEF  := $(PLATFORM)/lef/sky130_fd_sc_hd_merged.lef

# Run-time copies of the SRAM views. The Liberty loses the 0.04 ns slew limit
# on address and mask pins, which no cell meets, and each LEF input pin gains
# an antenna gate area, which the kit's LEF lacks.
VIEWS     := build/flow/views
SRAM_LIBS := $(SRAMS:%=$(VIEWS)/%_TT_1p8V_25C.lib)
SRAM_LEFS := $(SRAMS:%=$(VIEWS)/%.lef)
SRAM_MODELS := $(SRAMS:%=$(SRAM_DIR)/verilog/%.v)

$(VIEWS)/%_TT_1p8V_25C.lib: $(SRAM_DIR)/lib/%_TT_1p8V_25C.lib
	@mkdir -p $(@D)
	sed -e '/^ *max_transition *: *0\.04 *;/d' $< > $@

$(VIEWS)/%.lef: $(SRAM_DIR)/lef/%.lef
	@mkdir -p $(@D)
	awk '/^ *PIN /{pin=$$2} /DIRECTION INPUT/{print; print "      ANTENNAGATEAREA 0.06 ;"; next} {print}' $< > $@

sram-views: $(SRAM_LIBS) $(SRAM_LEFS)

# ------------------------------------------------------------------------------
#  Stamps
# ------------------------------------------------------------------------------

# A stage reruns when the content of its inputs changes. Each stage has a
# stamp holding the hashes of its inputs and settings; the stamp is rewritten
# only when that list changes, so its date moves only then.
# $(call stamp,FILE,INPUTS,SETTINGS)
define stamp
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2); echo '$(3)'; } > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "inputs changed: $(1)"; fi
endef

.PHONY: FORCE
.DELETE_ON_ERROR:
FORCE:

# ------------------------------------------------------------------------------
#  Synthesis
# ------------------------------------------------------------------------------

RTL       ?= $(sort $(filter %_pkg.sv,$(wildcard rtl/*.sv))) $(sort $(filter-out %_pkg.sv,$(wildcard rtl/*.sv)))
SDC_FILES := constraints/pcr_common.sdc constraints/pcr_func.sdc constraints/pcr_shift.sdc
SYNTH     := build/flow/synth
NETLIST   := $(SYNTH)/pcr.v

$(SYNTH)/inputs.sha: FORCE | sram-views
	$(call stamp,$@,$(RTL) $(SDC_FILES) tools/synth.tcl tools/tools.mk $(SRAM_LIBS) $(SRAM_LEFS),LANES=$(LANES) RTL=$(RTL))

$(NETLIST): $(SYNTH)/inputs.sha
	@mkdir -p $(SYNTH)
	$(call synthesize,$@,$(SYNTH),$(SYNTH)/synth.log) || { tail -20 $(SYNTH)/synth.log; exit 1; }
	@grep "^cells" $(SYNTH)/results.rpt

synth: $(NETLIST)

# ------------------------------------------------------------------------------
#  Layout stages
# ------------------------------------------------------------------------------

# Each stage reads the database of the one before and writes its own, with a
# DEF beside it for the open tools.
FLOW          := build/flow
FLOW_COMMON   := flow/settings.tcl flow/procs.tcl tools/tools.mk
FLOORPLAN_DB  := $(FLOW)/floorplan/pcr.odb
PDN_DB        := $(FLOW)/pdn/pcr.odb
SCAN_DB       := $(FLOW)/scan/pcr.odb
PLACE_DB      := $(FLOW)/place/pcr.odb
PICTURE       := $(FLOW)/picture/pcr.png

# A stamp depends on the stage before it, so that stage is brought up to
# date first; the stage itself depends on its stamp alone.
$(FLOW)/floorplan/inputs.sha: FORCE $(NETLIST)
	$(call stamp,$@,$(NETLIST) $(FLOW_COMMON) flow/floorplan.tcl $(SDC_FILES) $(SRAM_LIBS) $(SRAM_LEFS))
$(FLOW)/pdn/inputs.sha: FORCE $(FLOORPLAN_DB)
	$(call stamp,$@,$(FLOORPLAN_DB) $(FLOW_COMMON) flow/pdn.tcl)
$(FLOW)/scan/inputs.sha: FORCE $(PDN_DB)
	$(call stamp,$@,$(PDN_DB) $(FLOW_COMMON) flow/scan.tcl flow/spares.tcl)
$(FLOW)/place/inputs.sha: FORCE $(SCAN_DB)
	$(call stamp,$@,$(SCAN_DB) $(FLOW_COMMON) flow/place.tcl $(SDC_FILES))
$(FLOW)/picture/inputs.sha: FORCE $(PLACE_DB)
	$(call stamp,$@,$(FLOW)/place/pcr.def flow/settings.tcl flow/picture.tcl)

$(FLOORPLAN_DB): $(FLOW)/floorplan/inputs.sha
	$(call lay_out,flow/floorplan.tcl,$(FLOW)/floorplan/floorplan.log)

# The feed points follow the die, so sign-off's list is compared with them.
$(PDN_DB): $(FLOW)/pdn/inputs.sha
	$(call lay_out,flow/pdn.tcl,$(FLOW)/pdn/pdn.log)
	@sed -n '/^sources\.VDD/,$$p' signoff/pcr.toml | cmp -s - $(FLOW)/pdn/power_sources.toml \
	    || echo "warning: power.sources in signoff/pcr.toml differ from $(FLOW)/pdn/power_sources.toml"

$(SCAN_DB): $(FLOW)/scan/inputs.sha
	$(call lay_out,flow/scan.tcl,$(FLOW)/scan/scan.log)
	@cat $(FLOW)/scan/chains.txt

$(PLACE_DB): $(FLOW)/place/inputs.sha
	$(call lay_out,flow/place.tcl,$(FLOW)/place/place.log)
	@cat $(FLOW)/place/slack.rpt

$(FLOW)/place/pcr.def: $(PLACE_DB)

# the picture is drawn by OpenROAD itself, which needs no display offscreen
$(PICTURE): $(FLOW)/picture/inputs.sha
	QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$(CURDIR)/$(FLOW)/picture \
	    openroad -no_init -no_splash -gui -exit flow/picture.tcl > $(FLOW)/picture/picture.log 2>&1
	@test -s $@ || { echo "no picture written: $(FLOW)/picture/picture.log"; false; }

floorplan: $(FLOORPLAN_DB)
pdn:       $(PDN_DB)
scan:      $(SCAN_DB)
place:     $(PLACE_DB)
picture:   $(PICTURE)

# ------------------------------------------------------------------------------
#  Checks
# ------------------------------------------------------------------------------

# sign-off's constraint and tap checks on the placed DEF
early: $(FLOW)/place/pcr.def
	signoff run signoff/pcr.toml --early $(FLOW)/place/pcr.def

# the placed design and the flow's settings against the floorplan and scan targets
check-floorplan: $(PLACE_DB)
	$(call lay_out,scripts/check_floorplan.tcl,$(FLOW)/check_floorplan.log)
	@grep "^check" $(FLOW)/check_floorplan.log

# The same check on a small placed case with known faults must fail.
check-floorplan-bad:
	@mkdir -p $(FLOW)/bad
	$(call lay_out,tests/cases/bad_floorplan/make_case.tcl,$(FLOW)/bad/make_case.log)
	@if CHECK_DB=$(FLOW)/bad/pcr.odb $(call lay_out,scripts/check_floorplan.tcl,$(FLOW)/bad/check.log); then \
	    echo "check-floorplan-bad: the check passed a bad floorplan"; false; \
	else \
	    grep "^check" $(FLOW)/bad/check.log; echo "check-floorplan-bad: failed as it must"; \
	fi

.PHONY: sram-views synth floorplan pdn scan place picture early check-floorplan check-floorplan-bad

include mk/backend.mk
include mk/checks.mk
include mk/timer.mk
include eco/eco.mk
include grade/grade.mk
include spare/spare.mk
include metal/digest.mk
include fix/fix.mk

all: layout eco-layout grade-layout spare-layout fix-layout

.PHONY: all
