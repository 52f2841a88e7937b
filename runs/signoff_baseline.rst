==============================
Baseline: make signoff, run S3
==============================

Run S3 is the first ``make signoff`` as one command, from a clean clone of
commit 31151bd into an empty build folder, at six threads. It rebuilt every
stage from synthesis to GDS and the hand-off views, ran the whole sign-off
(``signoff run signoff/pcr.toml -j 6``) and then the project's own checks.
It took 38.6 minutes of wall time, of which the sign-off command took about
36. Its layout is the one of runs R2 and S2, and every figure that S2
printed came out the same.

The sign-off command ended SIGNOFF OPEN with 29 checks passing and the
mutants open:

::

    OPEN  mutants      3 of 4 items passed, 2096 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved
            equivalent, 1 set aside)
    SIGNOFF OPEN pcr (not signed off): 29 passed; open: mutants; not
    applicable: frozen, rebuilt, levels, faults

Figures of the run:

==============================  ==============================================
Figure                          S3
==============================  ==============================================
setup slack, ss, both modes     +0.998 ns
hold slack, ff and ss           +0.115 ns
core_clk insertion, ss          3.440 ns (SRAM clock pins 3.04 to 3.37 ns)
skew outside the schedule       0.459 ns
hold buffers                    182 cells, 0.27% of cell area
utilization                     44.88%, core 2,560.4 x 1,708.2 um
die area                        4.464e6 um2 (goal at most 4.48e6)
power on the workload           81.5 mW (estimate, typical SRAM views)
ingest per lane                 1.00 (LANES = 4)
frame boundary to new centre    334 cycles
global route overflow           42 tracks on 35 edges at the event FIFO
==============================  ==============================================

Two steps of ``make signoff`` reported PASS where they should not have. The
sign-off command ends with status 0 on SIGNOFF OPEN, so the step that runs
it passed, and the lanes3 step passed as a simulation although it measured
2.472 events a cycle against a goal of three. Both steps now judge their
figures: signoff-run needs the line SIGNOFF PASS, and lanes3 needs three
events a cycle (it now fails, a listed miss of the unsupported setting).

Notes that the sign-off command printed and that stay open as notes: the
rtl check compares 74 of 17,623 points (the weight lanes' squared
distances) on 20,000 random cycles rather than by proof, the DRC and LVS
checks take the SRAMs as black boxes, and no bench run toggled scan_clk.
