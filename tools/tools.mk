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

# $(call synthesize,NETLIST,REPORT_DIR,LOG)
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
	reports $(2) > $(3) 2>&1 \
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

# ------------------------------------------------------------------------------
#  Versions
# ------------------------------------------------------------------------------

tool_versions = { $(GATESYN) --version; $(LAYPNR) --version; $(POPPY) --version; $(EQCHECK) --version; }
