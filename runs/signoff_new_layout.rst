===============================================
Whole sign-off of the new layout, run S4
===============================================

Run S4 is a ``make signoff`` from a clean clone of commit 9f25930 into an
empty build folder, at six threads: the first whole sign-off of the layout
of run R3 (the FIFO's strip region, the placed clock tree and the scan_en
tree). It took 42.8 minutes of wall time. The own checks passed (clock
check, final utilization and hold buffers, read-back of the hand-off views,
scan shift on the final netlist, four-state reset simulation), and lanes3
reported its listed miss. The sign-off command ended SIGNOFF FAIL:

::

    FAIL  drc          3 of 4 items passed, 1881 s
            fail rule/npc.2: 1 of 'npc.2 : min. npc spacing, should be manually
            merged if less than : 0.27um' at (1010.24, 983.04) in pcr
    OPEN  mutants      3 of 4 items passed, 2359 s
    FAIL  record       21 of 22 items passed, 0 s
            fail power_mw: 84.126, recorded as 81.535 (within 1.63)
    SIGNOFF FAIL pcr (not signed off): 27 passed; failed: drc, record; open:
    mutants

The DRC marker lies where an o21ai_1 abuts an and2_0, the same pair of
cells as the npc.2 marker of run S1 with o21ai_0. The and2_0 cells now get
the placement padding too (commit b2b0192), and sign-off's DRC check passes
on the rebuilt layout (``signoff run --only drc``, 18 minutes).

Power rose from 81.5 to 84.1 mW, which the record check compares with
runs/signoff.csv within 2%. The placed clock tree has more buffers at its
leaves, and scan_en now has a buffer tree of its own. The next whole run
records the new figure with --record. The mutants stay open until the
bench's new tests join (mutant_tests.rst).

The figures of S4 against those of S3:

============================  ==============  ==============
Figure                        S3              S4
============================  ==============  ==============
setup slack, ss               +0.998 ns       +1.008 ns
hold slack                    +0.115 ns       +0.082 ns
core_clk insertion, ss        3.440 ns        3.003 ns
skew outside the schedule     0.459 ns        0.531 ns
hold buffers                  182, 0.27%      69, 0.09%
standard-cell area            342,950 um2     348,110 um2
wire length (sign-off)        1.843e6 um      1.816e6 um
power on the workload         81.5 mW         84.1 mW
global route overflow         42 tracks       0
============================  ==============  ==============
