# ==============================================================================
#  timer.mk : flow timer against sign-off's figures
# ==============================================================================

# ------------------------------------------------------------------------------
#  Comparison
# ------------------------------------------------------------------------------

# Times a database as it stands and builds nothing, so that a run at another
# thread count leaves the stages' stamps alone. TIMER_SIGNOFF may name a
# sign-off report.json, whose slack figures the timer's must then meet
# within TIMER_TOLERANCE (0.050 ns).
TIMER_DB  ?= $(ECO_DB)
TIMER_DIR := $(FLOW)/timer

timer-compare:
	@test -f $(TIMER_DB) || { echo "timer-compare: no database $(TIMER_DB)"; false; }
	@if [ -n "$(TIMER_SIGNOFF)" ]; then test -f $(TIMER_SIGNOFF) || { echo "timer-compare: no report $(TIMER_SIGNOFF)"; false; }; fi
	@mkdir -p $(TIMER_DIR)
	TIMER_DB=$(TIMER_DB) TIMER_SIGNOFF=$(TIMER_SIGNOFF) TIMER_TOLERANCE=$(TIMER_TOLERANCE) \
	    $(call lay_out,scripts/timer_compare.tcl,$(TIMER_DIR)/compare.log) \
	    || { grep "^timer:" $(TIMER_DIR)/compare.log; false; }
	@grep "^timer:" $(TIMER_DIR)/compare.log

.PHONY: timer-compare
