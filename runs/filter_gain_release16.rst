================================================
Release 1.6, one filter gain per fit, X31 to S22
================================================

Release 1.6 is release 1.5's function with the filter's gain taken once per
fit (Vryheid-PCR specification, section 18), synthesized and laid out
afresh as release 1.3 is. Its runs are X31 (the metal-only stage's cone
comparison, tried first), B4 and B5 (the new bench sweep on release 1.5's
RTL and on release 1.6's), X32 and X33 (the layout, and its rebuild from a
clean clone), O1 (its own checks), S21 (its whole sign-off, with --record),
S22 (the same with the release bars) and L10 (the landing checks).

1 Cause
=======

One multiplier forms both products of the filter. It registers the x
product at the end of STEP_FILTER_Y and the y product one cycle later, at
the end of STEP_HOLD_X, and in releases 1.0 to 1.5 each product read the
live value min(FILTER_GAIN, 16). A write of FILTER_GAIN that the core
serves at the edge that registers the x product therefore filters x with
the old gain and y with the new one. Interface section 9.1, case 18,
allows the old or the new value for the whole fit, and specification 6.6
filters both axes with one g. The fault as first seen: centre (962, 1000),
measured position (928, 958), gain 14 and then 9, and the report, CENTER
and the next frame's weights all took (932, 976), with x = 962 + ((14 *
-34) >>> 4) on the old gain and y = 1000 + ((9 * -42) >>> 4) on the new
one. Only (942, 976) or (932, 963) are allowed.

The other fields that an operation of several cycles reads were read in
the RTL for the same fault. WINDOW_FLOOR is compared with the total at one
edge (floor_checked, at the floor step), and the made flags of WINDOW_TOTAL
and FIT_STATUS come from fit_made, which is that decision carried to
STEP_LAST. hist_shift is read once for each word of a roll, and the word's
four history values and the window sums' newest frame all come from the
one registered hist_write_data, so a write during a roll takes effect from
one word on, as case 17 allows. Neither needed a change.

2 Fix
=====

eco/filter_gain_rtl.patch copies the clamped gain into five flops,
gain_held, at the end of STEP_FILTER_X and feeds both products from the
copy. The copy has no reset: each fit loads it one step before its first
use, and the product register's value before then is never read. The same
patch moves the ID version to 0x04 on the tie cells of section 16.3.

A metal-only change on release 1.3's layout was tried first. Run X31 is the
metal-only stage's cone comparison (``make METAL=build/mtry
METAL_PATCHES="eco/bringup_rtl.patch eco/bringup_bench.patch
eco/filter_gain_rtl.patch" build/mtry/cones/patch.tcl`` on the work tree of
commit 45dd9c1). Synthesis onto the spare masters gave 44,774 cells, and
the comparison found the version ties and then stopped at the first product
bit whose cone the copy changes::

    cones: 1191 spare cells left out of the release netlist, 2 version ties moved
    cones: version bit 1 moves from HI to LO of u_pcr_regs.u_version.g_bit[1].u_tie
    cones: version bit 2 moves from LO to HI of u_pcr_regs.u_version.g_bit[2].u_tie
    rectify failed at endpoint u_spot_fit.filter_product[12]$_DFF_P_ D
      File "/work/main/spare/cones.py", line 185, in forced
    StopIteration

Every bit of the 20-bit product depends on all five gain bits through the
multiplier's partial products, so no one-pin mend per endpoint exists, and
a copy of the multiplier's cone would take far more gates than the islands
near the tracker hold. Release 1.6 is therefore laid out afresh (fix/fix.mk).

3 Bench
=======

eco/filter_gain_bench.patch adds a sweep to the fit run. A 3x3 spot moves
one pixel a frame on both axes, each frame carries two FILTER_GAIN writes
aimed 38 edges apart, and the gain steps through 14, 9 and 4. The bench
plans the strobe slot and both request times from its prediction of the
bridge's capture cycle, checks that each request rose as planned and was
acknowledged one to four cfg_clk cycles after the aimed edge, and learns
the strobe-to-report latency again from each report. The model keeps each
fit's sums and previous centre and fits again with every gain that the
register held during the fit. A report or CENTER that takes one gain on x
and another on y fails. A frame counts towards the sweep only when its
three candidates differ on both axes and both axes used the Gaussian fit,
and the run fails unless every edge from 66 before the report to the report
is hit.

Run B4 is the fit run of the patched bench on release 1.5's RTL (the
simulator at -O0 through scripts/run_bench.tcl, work tree of 45dd9c1). It
failed, on the write served three edges before ptg_valid::

    MISMATCH report for frame 158 (strobe at 1022924.4 ns), FILTER_GAIN 9 then 4 then 14
    during its fit: expected (789, 670) with gain 9 or (758, 646) with gain 4 or (820, 695)
    with gain 14 on both axes, seen (758, 695): x takes gain 4 and y gain 14;
    previous centre (733, 627), measured (833, 705)
    BENCH FAIL: 1 mismatches in run fit

Run B5 is the same bench on release 1.6's RTL. All twelve runs passed, and
the sweep's own line was::

    FILTER_GAIN writes during fits: 68 aimed, 34 frames judged, served at 67 of the 67 edges
    from 66 before the report to the report; new gain up to 5 edges before it, old from 4,
    0 frames mixed

The fit run took 7 s of the twelve runs' 44 s at -O0 on a loaded machine
(38 s for the same bench without the sweep), against sign-off's aim of 40 s
for all runs together, which sign-off's optimized build runs faster. The
registers run's check of the ID now expects version 0x04.

Weaknesses of the sweep, listed: the edge that serves each write is
predicted from the request time and the bridge's timing, and the
acknowledge check would not see a one-cycle shift of the bridge. The fit's
start is taken as 66 edges before the report, three more than the fit
takes, so a fit longer than that would leave its first edges unswept. With
two writes in a fit the model accepts any of the three gains that the
register held, and it also accepts the old gain for a write served during
the roll. The run uses one seed and one clock phase.

4 Layout
========

Run X32 is ``make fix-layout THREADS=6`` on the work tree of commit
45dd9c1, 2 min 45 s. Synthesis gave 26,565 cells. The repair stage's timer
ended at +1.004 ns of setup (func, ss). Global routing ended with 2 tracks
over the adjusted capacity on 2 gcell edges and no edge short of tracks,
and detailed routing and the antenna check were clean. The own checks on
its final layout::

    check insertion: PASS 3.000 ns at u_pcr_regs.weight_threshold[179]$_DFFE_PP0P_/CLK (limit 3.500), 4989 sinks
    check skew: PASS 0.467 ns over 4989 sinks outside the schedule (limit 0.600)
    check offsets: PASS 0 scheduled of 3 groups, within 0.150 ns
    check hold_cells: PASS 76 buffers, 315 um2 of 361144 um2, 0.09 % (limit 8.00 %)
    check utilization: PASS 45.30 %
    check version: PASS eight ties read 0x04
    check coverage: PASS 2110222 sites within 200.0 um of a whole island; worst site 199.69 um
    fix-table-check: 1191 spares as in spare/spare_table.tsv
    check outline: PASS SIZE 2580.6 BY 1729.92 ;, 293 pins and their 1127 items equal to build/eco/handoff/pcr.lef
    SCAN PASS: 8 chains shifted
    XSIM PASS: control outputs known in 54397 samples after reset

The chains hold 829 flops each in chains 0 to 4, 828 in chain 5, 692 in
chain 6 and 67 in chain 7. Sign-off's frozen check alone (``--only
frozen``) passed 2 of 2 items on it: pins and outline equal to release
1.3's final layout.

Run O1 is the tail of make signoff's first chain, release 1.6's own
checks, run one after another with ``make -o build/fix/root/flow/settings.tcl
STEP THREADS=6`` as make signoff runs them, on X32's layout from the work
tree of commit 8ed66a7. Each passed: fix-check-clocks, fix-check-final,
fix-read-views, fix-scan-sim-final, fix-xsim, fix-check-islands,
fix-table-check and fix-bench-broken, whose eighteen copies each failed
their run::

    FAILED  version_unchanged: +test=registers fails on the copy with 4 mismatches (the ID version field stays at 0x03)
    FAILED  gain_copy_each_cycle: +test=fit fails on the copy with 1 mismatches (the gain copy follows the register in every cycle, ...)
    FAILED  gain_copy_late: +test=fit fails on the copy with 49 mismatches (the gain is copied a step late, ...)
    fix-bench-broken: all 18 broken copies fail their runs

The sixteen copies of the bring-up logic failed with 3 to 222 mismatches
each. gain_copy_each_cycle is caught by one frame alone (frame 157, seen
with gain 14 on x and gain 9 on y), so one frame of the sweep shows the
split that this copy makes, which is listed as a weakness of the sweep.

Run X33 is ``make fix-layout THREADS=6`` in the clean clone of commit
362e8b5 that the landing run L10 had used, 6 min 28 s. Its final DEF and
netlist are equal to X32's byte for byte, and its GDS is equal to X32's
record by record but for the date fields of the library and structure
records.

5 Sign-off
==========

Run S21 is ``signoff run signoff/pcr_fix.toml -j 9 --record --out
build/signoff/s21`` on X32's layout, from commit 0d177fc, 111 minutes
(6,662 s), beside the landing run L10 for its first 28 minutes. --record
writes ``pcr_fix``'s rows into runs/signoff.csv, and the command refuses it
together with --release ("CI and releases compare figures with the record;
write it in a run of your own"), so the record check had nothing to judge.
The bench's builds took about 40 minutes each, inside the 100 minutes that
patience = 5 allows. It ended::

    PASS  frozen       2 of 2 items passed, 187 s
    PASS  bench        18 of 18 items passed, 5325 s
    PASS  coverage     3 of 3 items passed, 5375 s
    PASS  gatesim      24 of 24 items passed, 5446 s
    PASS  mutants      2 of 2 items passed, 5540 s
    PASS  power        5 of 5 items passed, 6557 s
    PASS  ir           2 of 2 items passed, 6662 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    figures: bench_cycles=5515 ... synth_cells=26557 die_area_um2=4.4642e+06 cell_area_um2=3.6114e+05
    wire_length_um=1.8319e+06 power_mw=84.613 period_ns=13.333 setup_slack_ns=1.2579 hold_slack_ns=0.1134 ...
    SIGNOFF PASS pcr_fix: 30 passed; not applicable: rebuilt, levels, faults, record

Its figures against release 1.3's (S13, ``pcr_spare``) are listed below.

==========================================  ====================  ====================
Figure                                      Release 1.3 (S13)     Release 1.6 (S21)
==========================================  ====================  ====================
Setup, func, ss_100C_1v60                   +0.884 ns             +1.258 ns
Recovery, shift, ss_100C_1v60               +13.351 ns            +14.042 ns
Hold, ff_n40C_1v95, both modes              +0.095 ns             +0.113 ns
Cells after synthesis                       26,320                26,557
Cell area                                   359,988 um2           361,144 um2
Clock pin slew at tt_025C_1v80              not listed            112.9 ps
Clock skew by sign-off                      not listed            0.420 ns
Static IR drop, worst rail                  0.26%                 0.26%
Power on the workload (estimate)            84.4 mW               84.6 mW
Coverage, lines and branches                99.59%, 98.39%        99.59%, 98.43%
Mutants caught                              26 of 30, 18 of 20    26 of 30, 19 of 20
Gate-level runs                             24 of 24              24 of 24
DRC, LVS, antennas, routing                 clean                 clean
==========================================  ====================  ====================

The worst setup path is now in the weight lanes (square_y to weight_value
of lane 3), and the worst hold path is the update pipeline's newer_count to
older_count of bank 3. The mutants that survive (4, 7, 25 and 30 over all
modules, 109 in control logic) are the ones that runs/mutant_tests.rst
explains for the earlier releases, and none is in the gain copy or the
bring-up logic. The bench's twelve runs took 8.1 s in sign-off's own build.
The frozen check found 0 changes of pins and outline against release 1.3's
final layout.

Run S22 is ``signoff run signoff/pcr_fix.toml -j 14 --release --out
build/signoff/s22`` in the clean clone of L10 and X33, pulled to commit
0ce8b4f (which holds S21's rows), after ``make spare-finish fix-layout
THREADS=6`` there left the DEF of X32 unchanged, 79 minutes (4,718 s) on an
otherwise quiet machine. Every figure equals S21's, and the record check
compared them with the committed rows::

    PASS  gatesim      24 of 24 items passed, 4520 s
    PASS  power        5 of 5 items passed, 4547 s
    PASS  ir           2 of 2 items passed, 4710 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS pcr_fix: 31 passed; not applicable: rebuilt, levels, faults

6 What is open
==============

Run S23, ``make signoff`` with --release from a clean checkout of commit
bb3aa0a, signed off release 1.6 with releases 1.0 to 1.3
(runs/signoff_release.rst). The 90 MHz grade keeps the fault, and no
corrected grade is released.
