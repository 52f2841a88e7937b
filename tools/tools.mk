# ==============================================================================
#  tools.mk : command lines of the team's tools
# ==============================================================================

# ------------------------------------------------------------------------------
#  Programs
# ------------------------------------------------------------------------------

GATESYN ?= gatesyn
LAYPNR  ?= laypnr
POPPY   ?= poppy
EQCHECK ?= eqcheck

# ------------------------------------------------------------------------------
#  Synthesis
# ------------------------------------------------------------------------------

# A constraint that names nothing is only a warning to synthesis and to the
# router's timer; the recipes below turn it into a failure.
synthesis_unmatched = \[SDC-002\].*(nothing is named|names nothing)
layout_unmatched    = \[WARNING STA-[0-9]+\] .*( not found\.|does nothing)

# $(call synthesize,NETLIST,REPORT_DIR,LOG[,CELLS]): with CELLS, synthesis
# may use those kit cells alone
synthesize = $(GATESYN) --run-record $(2)/run.json tools/synth.tcl \
	top pcr \
	lanes $(LANES) \
	rtl "$(RTL)" \
	models "$(SRAM_MODELS)" \
	libs "$(SLOW_LIB) $(SRAM_LIBS)" \
	lefs "$(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS)" \
	sdc constraints/pcr_func.sdc \
	sdc_dir /opt/signoff \
	threads $(THREADS) \
	netlist $(1) \
	reports $(2) $(if $(4),cells "$(4)") > $(3) 2>&1 \
	&& { ! grep -E '$(synthesis_unmatched)' $(3) || { echo "constraints name nothing: $(3)"; false; }; }

# ------------------------------------------------------------------------------
#  Layout
# ------------------------------------------------------------------------------

# $(call lay_out,SCRIPT,LOG): runs one stage script of flow/ in a fresh session
lay_out = $(LAYPNR) -exit -no_splash -threads $(THREADS) -log $(2) $(1) > /dev/null 2>&1 \
	&& { ! grep -E '$(layout_unmatched)' $(2) || { echo "constraints name nothing: $(2)"; false; }; } \
	|| { tail -5 $(2); false; }

# ------------------------------------------------------------------------------
#  Simulation and equivalence
# ------------------------------------------------------------------------------

# $(call simulate,FILELIST,TOP,SEED,LOG)
simulate = $(POPPY) sim -f $(1) --top $(2) --seed $(3) > $(4) 2>&1

# $(call prove,JOB,LOG): the job file lists the reference, the netlist and the clocks
prove = $(EQCHECK) --config $(1) > $(2) 2>&1

# $(call reference,REFERENCE,LOG): the RTL as the reference of a proof, as
# one flat module of word-level cells, without the ports of EQUIV_REMOVED
reference = $(GATESYN) ref --top pcr -G LANES=$(LANES) \
	$(addprefix --lib ,$(SLOW_LIB) $(SRAM_LIBS)) \
	$(addprefix -v ,$(SRAM_MODELS)) \
	$(addprefix --remove-port ,$(EQUIV_REMOVED)) \
	--findings $(1).findings -o $(1) $(RTL) > $(2) 2>&1

# $(call proof_job,NETLIST,NAME): proof of inputs/NETLIST against
# inputs/ref.v, run in the job's own folder with the stages of synthesis as
# hints
#
# spot_fit selects from its ten-entry window arrays with four-bit indexes,
# which the reference reads as x past the tenth entry. Only golden_x
# dont_care lets the netlist give any value there, and it needs free
# registers, so the run starts from all three resets at once. With several
# clocks the control rule is off, so glitches and crossings are left to
# sign-off's crossing check.
comma := ,
empty :=
space := $(empty) $(empty)
yaml_list = [$(subst $(space),$(comma)$(space),$(patsubst %,'%',$(1)))]
yaml_map  = {$(subst =,: ,$(subst $(space),$(comma)$(space),$(foreach name,$(1),$(name)=$(2))))}

define proof_job
input_paths:
  - ['inputs/ref.v', 'inputs/ref.v.boxes']
  - ['inputs/$(1)', 'inputs/ref.v.boxes']
verilog_design1_top: 'pcr'
verilog_design2_top: 'pcr'
liberty_files: $(call yaml_list,$(realpath $(SLOW_LIB) $(SRAM_LIBS)))
mode: replace
reset: $(call yaml_map,$(EQUIV_RESETS),0)
reset_cycles: 4
constants: $(call yaml_map,$(EQUIV_HOLD),0)
clock: $(call yaml_list,$(EQUIV_CLOCKS))
control_rule: off
golden_x: dont_care
coarse_cells: true
hints: ['inputs/stages']
threads: $(THREADS)
budget_wall_s: 1800
report_json: '$(2).json'
log_file: '$(2).detail.log'
endef

# the verdict line of a proof's log
proof_verdict = grep -h 'Verdict:' $(1) | sed 's/.*Verdict: //' | cut -c1-400

# ------------------------------------------------------------------------------
#  Versions
# ------------------------------------------------------------------------------

tool_versions = { $(GATESYN) --version; $(LAYPNR) --version; $(POPPY) --version; $(EQCHECK) --version; }

# ------------------------------------------------------------------------------
#  Presence
# ------------------------------------------------------------------------------

# a check that can't run fails: every tool must be on PATH
tool-check:
	@for tool in $(GATESYN) $(LAYPNR) $(POPPY) $(EQCHECK); do \
	    command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done

.PHONY: tool-check
