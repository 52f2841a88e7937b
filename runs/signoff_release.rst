===========================================
Release sign-off, runs S5 and S6
===========================================

Run S5 is ``make signoff SIGNOFF_ARGS=--record`` from a clean clone of
commit 8985562 into an empty build folder, at six threads. It rebuilt every
stage from synthesis through the repair stage on the routed layout to GDS
and the hand-off views, ran the whole sign-off and wrote its figures to
runs/signoff.csv, then ran the project's own checks. It took 56 minutes of
wall time while a CI run shared the machine.

Run S6 is the release run: ``make signoff SIGNOFF_ARGS=--release`` from a
clean clone of commit 025b5c6 (release 1.0) into an empty build folder, at
six threads, 58 minutes of wall time. Between the two commits only the
repair stage's untaken branch, documents and run records changed. S6 built
the same layout: every figure of its sign-off, clock check, final check,
read-back and scan shift equals that of S5, and its record check compared
them with runs/signoff.csv. A release run of 8985562 itself was started
after S5 and stopped when that commit changed; it decided nothing.

The sign-off command ended S5 with::

    PASS  mutants      2 of 2 items passed, 3122 s
    SIGNOFF PASS pcr: 29 passed; not applicable: frozen, rebuilt, levels,
    faults, record

and the summary of make signoff was::

    PASS signoff-run
    PASS check-clocks
    PASS check-final
    PASS read-views
    PASS scan-sim-final
    PASS xsim
    MISS lanes3 (listed miss, not part of the sign-off)

S6 ended with::

    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS pcr: 30 passed; not applicable: frozen, rebuilt, levels,
    faults

and the same make signoff summary as S5. The record check is not
applicable in a run that records, as S5 did. The repair stage
on the routed layout found setup +0.698 ns at ss, hold +0.089 ns at ff and
no slew or load miss, and repaired nothing. The clock check, schedule,
read-back and chain figures of S5 equal those of the same layout built in
the working folder at six threads, figure for figure.

Worst paths
-----------

The worst path of each kind, from the sign-off command's timing reports of
S5, is listed below.

==================  ============  ===================================  ===================================  =========
Check               Corner        Startpoint                           Endpoint                             Slack
==================  ============  ===================================  ===================================  =========
setup, func         ss_100C_1v60  u_spot_fit.center_x[1]               g_lane[0].u_weight_lane              +0.984 ns
                                                                       .square_x[20]
setup, shift        ss_100C_1v60  core_rst_n                           u_evt_fifo.u_core_running_sync       +17.401 ns
                                                                       .sync_stage[0]
recovery, shift     ss_100C_1v60  core_rst_n                           u_slot_accum.metric_step[125]        +13.233 ns
hold, func          ff_n40C_1v95  u_slot_accum.symbol_delay[0]         u_slot_accum.symbol_delay[1]         +0.083 ns
hold, shift         ff_n40C_1v95  u_slot_accum.symbol_delay[0]         u_slot_accum.symbol_delay[1]         +0.083 ns
output hold, func   ff_n40C_1v95  u_slot_out.slot_data[62]             slot_data[62]                        +0.273 ns
removal, func       ff_n40C_1v95  u_cfg_rst_sync.stage_2               u_cfg_bridge.cfg_rdata[8]            +0.124 ns
==================  ============  ===================================  ===================================  =========

The candidate groups of the skew schedule keep no offset, because no path
that one would serve fails. The worst setup path from each group at ss with
extracted parasitics, and the group's realized position against the mean of
the other sinks (``make schedule`` on the layout of S5), are listed below.

===========  ==============================  =====================================  =========  ==========
Group        Startpoint                      Endpoint                               Slack      Realized
===========  ==============================  =====================================  =========  ==========
sram_read    u_hist[1].u_macro (dout1)       u_window_sum.old_value[14]             +4.162 ns  0.065 ns
                                                                                               early
update_loop  g_bank[2].u_map_update          u_map[2].u_macro/din0[5]               +1.972 ns  0.033 ns
             .forward_newer                                                                    early
window_tree  u_window_sum.add_column[13]     u_window_sum.window_sums[508]          +1.735 ns  0.071 ns
                                                                                               late
===========  ==============================  =====================================  =========  ==========

Figures
-------

The figures of S5 and S6 against the targets are listed below, with those
of the baseline S3.

=======================================  ===============  ===============  ===============
Figure                                   Target           S3 (31151bd)     S5 and S6
=======================================  ===============  ===============  ===============
setup slack, ss, both modes              0 or more        +0.998 ns        +0.984 ns
hold slack, ff                           0 or more        +0.115 ns        +0.083 ns
core_clk insertion, ss, every sink       3.5 ns (build    3.440 ns         2.989 ns
                                         target 3.1)
SRAM clock pins, ss                      3.5 ns           3.04-3.37 ns     2.59-2.92 ns
skew outside the schedule, ss            0.6 ns           0.459 ns         0.525 ns
scheduled offsets                        within 150 ps    none             none
hold buffers                             under 8%         0.27%            0.10% (76)
utilization                              45%, 3:2         44.88%, 1.499    45.00%, 1.499
die area                                 4.48e6 um2       4.464e6 um2      4.464e6 um2
global route overflow                    none             42 tracks        0
static IR drop, VDD and VSS              3% per rail      0.26%, 0.26%     0.26%, 0.26%
power on the workload (estimate)         none             81.5 mW          84.1 mW
mutants, all modules                     26 of 30         25 of 30         26 of 30
mutants, control logic                   14 of 20         18 of 20         18 of 20
line and branch coverage                 90%, 90%         99.58%, 97.82%   99.58%, 98.37%
ingest per lane (LANES = 4)              1.0              1.00             1.00
frame boundary to new centre             512 cycles       334              334
DRC, LVS, antenna                        clean            clean            clean
sign-off verdict                         PASS             OPEN (mutants)   PASS
=======================================  ===============  ===============  ===============

What stays open: the lanes3 run measures 2.472 events a cycle at LANES = 3
(ratio 0.82), a listed miss of a setting that the block does not support;
the routed tree is not balanced again, so its skew rests on the placement's
estimate (0.525 ns of 0.6 ns); and every figure on an SRAM path rests on the
typical-only Liberty of the macros.

Run S8 (commit b33d1f3, ``make signoff SIGNOFF_ARGS=--release`` from a
clean checkout, runs/eco_window_total.rst) rebuilt release 1.0 from its
unchanged RTL, testbench and stage scripts before the ECO of release 1.1.
It ended ``SIGNOFF PASS pcr: 30 passed`` with the figures above to the last
digit (setup +0.983537 ns, hold +0.083439 ns, cell area 348,126 um2, power
84.13 mW), and the record check against runs/signoff.csv passed.

Run S9 (commit 74d2f34, ``make signoff THREADS=6 SIGNOFF_ARGS=--release``
from a clean clone into an empty build folder, 102 min) is the release run
of release 1.2 and rebuilt all three layouts: release 1.0 and then the ECO
of 1.1, and beside them the 90 MHz grade from synthesis. Releases 1.0 and
1.1 ended as in S8, to the last digit (``SIGNOFF PASS pcr: 30 passed``,
setup +0.983537 ns, hold +0.083439 ns; ``SIGNOFF PASS pcr_eco: 31
passed``, setup +0.973667 ns, hold +0.081847 ns, 222 cells added, 0 moved,
830 nets rerouted), and the record check passed for each. The grade gave
the figures of its run N6 to the last digit, passed its record check and
28 other checks, and failed gatesim on the two reset_evt items that
tb/pending lists (runs/grade_gatesim.rst):

::

    FAIL  gatesim      22 of 24 items passed, 3004 s
    SIGNOFF FAIL pcr90 (not signed off): 29 passed; failed: gatesim; not applicable: frozen, rebuilt, levels, faults

With --release no item may stay open, so the listed items fail the run;
without it the same items leave the grade OPEN (run N6 with tb/pending).
Every own check passed on all three layouts, the grade's outline check
against release 1.1's abstract among them, and the lanes3 run printed its
listed miss. The summary of make signoff:

::

    PASS signoff-run, check-clocks, check-final, read-views, scan-sim-final, xsim
    PASS eco-signoff-run, eco-check-clocks, eco-check-final, eco-read-views, eco-scan-sim-final, eco-xsim
    FAIL grade-signoff-run
    PASS grade-check-clocks, grade-check-final, grade-read-views, grade-scan-sim-final, grade-xsim
    PASS grade-check-outline
    MISS lanes3 (listed miss, not part of the sign-off)

Run S10 (commit 96ffef5, ``make signoff THREADS=6 SIGNOFF_ARGS=--release``
from a clean clone into an empty build folder, 109 min) is the release run
of release 1.2 and rebuilt all three layouts as S9 did. The grade's bench
now carries its model patch (runs/grade_reset_groups.rst) and tb/pending
is empty. All three configurations passed with no open item:

::

    SIGNOFF PASS pcr: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS pcr_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS pcr90: 30 passed; not applicable: frozen, rebuilt, levels, faults

Releases 1.0 and 1.1 ended as in S8 and S9, to the last digit (setup
+0.983537 ns and hold +0.083439 ns; setup +0.973667 ns and hold +0.081847
ns, 222 cells added, 0 moved, 830 nets rerouted). The grade gave the
figures of N6 and S9 to the last digit (setup +0.776284 ns at
ss_100C_1v60, hold +0.097683 ns at ff_n40C_1v95, IR drop 0.29%, 93.5 mW,
28,320 cells, utilization 45.36%), and each configuration passed its
record check. The grade's gate-level check passed all 24 items
(``reset_evt ... passes from seed1, seed2, seed3, ones`` on the
synthesized and the final netlist). Its mutant run caught 26 of 30 and 18
of 20, as in N6, with the same survivors (5, 8, 25, 29 and 99, 109;
runs/mutant_tests.rst). Every own check passed on all three layouts,
grade-bench-bad failed its bad FIFO as it must, and the lanes3 run printed
its listed miss. The summary of make signoff:

::

    PASS signoff-run, check-clocks, check-final, read-views, scan-sim-final, xsim
    PASS eco-signoff-run, eco-check-clocks, eco-check-final, eco-read-views, eco-scan-sim-final, eco-xsim
    PASS grade-signoff-run, grade-check-clocks, grade-check-final, grade-read-views, grade-scan-sim-final, grade-xsim
    PASS grade-bench-bad
    PASS grade-check-outline
    MISS lanes3 (listed miss, not part of the sign-off)

Run S13 (commit 83ece2d, ``make signoff THREADS=6 SIGNOFF_ARGS=--release``
from a clean clone into an empty build folder, 8,067 s or 134 min on a
machine with no other run) is the release run of release 1.3. It rebuilt
all four layouts, release 1.3's after the grade in the background chain,
and ran 1.3's own checks and the metal-only stage on its probe. All four
configurations passed with no open item:

::

    SIGNOFF PASS pcr: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS pcr_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS pcr90: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS pcr_spare: 30 passed; not applicable: frozen, rebuilt, levels, faults

Releases 1.0, 1.1 and 1.2 ended as in S10, to the last digit (setup
+0.98354, +0.97367 and +0.77628 ns, hold +0.083439, +0.081847 and
+0.097683 ns), so the scripts that release 1.3 changed leave them as
released. Release 1.3's final DEF is byte for byte that of run V4, and its
figures are S11's (setup +0.88395 ns, hold +0.095097 ns, 84.4 mW, 26,320
cells); its record check passed against the rows of S12. Its mutants
caught 26 of 30 and 18 of 20 with the survivors of 1.1. The probe's
metal-only stage gave M6's lines again::

    metal: version bit 0 moved from LO to HI of u_pcr_regs.u_version.g_bit[0].u_tie
    metal: 45 nets touched, wire length 2117.6 um before, 5282.9 um after, +3165.2 um added
    metal: 281676 cells, none added, moved, resized or removed
    metal: after  ff_n40C_1v95  setup +5.162 ns  hold +0.094 ns
    PASS  slack        48 of 48 items passed
    PASS  frozen       3 of 3 items passed
    PASS  equiv        6 of 6 items passed
            fail base_layers: 1 changes: probe_extra_buf (sky130_fd_sc_hd__buf_1 new at 10.12 10.88 R0)
    PROBE PASS: version 0x03, 3 ID reads counted
    probe-hold-drill: 3 spare delay cells, 3 endpoints at hold 0.5 ns or above, setup at zero or above

The summary of make signoff:

::

    PASS signoff-run, check-clocks, check-final, read-views, scan-sim-final, xsim
    PASS eco-signoff-run, eco-check-clocks, eco-check-final, eco-read-views, eco-scan-sim-final, eco-xsim
    PASS grade-signoff-run, grade-check-clocks, grade-check-final, grade-read-views, grade-scan-sim-final, grade-xsim
    PASS grade-bench-bad
    PASS spare-signoff-run, spare-check-clocks, spare-check-final, spare-read-views, spare-scan-sim-final, spare-xsim
    PASS spare-check-islands, spare-check-islands-bad, spare-check-chains-bad, spare-check-decap-bad
    PASS spare-equiv-release, spare-equiv-release-bad, spare-table-check, spare-table-check-bad
    PASS probe-signoff, probe-frozen-bad, probe-version, probe-version-bad, probe-hold-drill
    PASS grade-check-outline, spare-check-outline
    MISS lanes3 (listed miss, not part of the sign-off)

The frozen check's bad input and probe-version-bad are bad inputs: their
PASS means that the check failed on them as it must.

Release run of release 1.4, run S17
===================================

Run S17 (commit c21b80f, ``make signoff THREADS=6 SIGNOFF_ARGS=--release``
from a clean clone into an empty build folder, 15,141 s or 252 min, beside
CI's run L5 for half an hour) is the release run of release 1.4. It
rebuilt all five layouts, release 1.3's and then release 1.4's metal-only
stage in the background chain, and ran every own check. Releases 1.0 to
1.3 passed with no open item, and ``pcr_metal`` failed on electrical alone:

::

    SIGNOFF PASS pcr: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS pcr_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS pcr90: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS pcr_spare: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF FAIL pcr_metal (not signed off): 30 passed; failed: electrical; not applicable: rebuilt, levels, faults

    FAIL  electrical   15 of 19 items passed
            fail slew/func/ss_100C_1v60: 11 pins over; worst spare_i25_mux0/A0 2.005 ns (at most 1.5), spare_i85_dly0/X 2.003 ns (at most 1.499)
            fail capacitance/func/ss_100C_1v60: 2 pins over; worst spare_i85_dly0/X 136 fF (at most 100.7), _28805_/Y 107.2 fF (at most 93.39)
            (the same two in shift mode)
    PASS  record       22 of 22 items passed

With --release the pending row of electrical does not turn the verdict to
OPEN; the two nets are those of run X24 (runs/metal_release14.rst). Releases
1.0 to 1.3 ended as in S13, to the last digit (setup +0.98354, +0.97367,
+0.77628 and +0.88395 ns, hold +0.083439, +0.081847, +0.097683 and
+0.095097 ns), and release 1.3's final DEF is byte for byte that of S13.
Release 1.4's final DEF is byte for byte that of X24 in the work tree.
Its figures: cells added, removed, resized and moved 0, 154 nets rerouted
(frozen); setup +0.869 ns (func) and +13.348 ns (shift) at ss, hold
+0.093 ns at ff; clock latency 3.014 ns, skew 0.477 ns, clock pin slew
119.7 ps; lines 99.59%, branches 98.42%; gate-level runs 24 of 24;
mutants 26 of 30 and 19 of 20; IR drop 0.26%; 84.4 mW (an estimate);
DRC, LVS and antennas clean; its record check passed against S16's rows.

The summary of make signoff, which ended with status 2:

::

    PASS signoff-run, check-clocks, check-final, read-views, scan-sim-final, xsim
    PASS eco-signoff-run, eco-check-clocks, eco-check-final, eco-read-views, eco-scan-sim-final, eco-xsim
    PASS grade-signoff-run, grade-check-clocks, grade-check-final, grade-read-views, grade-scan-sim-final, grade-xsim
    PASS grade-bench-bad
    PASS spare-signoff-run, spare-check-clocks, spare-check-final, spare-read-views, spare-scan-sim-final, spare-xsim
    PASS spare-check-islands, spare-check-islands-bad, spare-check-chains-bad, spare-check-decap-bad
    PASS spare-equiv-release, spare-equiv-release-bad, spare-table-check, spare-table-check-bad
    PASS probe-signoff, probe-frozen-bad, probe-version, probe-version-bad, probe-hold-drill
    FAIL metal-signoff-run
    FAIL metal-stage-check
    PASS metal-check-clocks, metal-check-final, metal-read-views, metal-scan-sim-final, metal-xsim
    PASS metal-base-check, metal-base-bad, metal-masks, metal-masks-bad
    PASS metal-budget-check, metal-budget-used, metal-budget-used-bad
    PASS metal-check-spares, metal-check-spares-bad, metal-trace-bad
    PASS metal-table-check, metal-table-check-bad, metal-equiv-synth, metal-bench-broken
    PASS grade-check-outline, spare-check-outline
    MISS lanes3 (listed miss, not part of the sign-off)

Every bad input failed as it must: metal-base-bad (``base-check: FAIL
differs from the digest of release 1.3, run S13 in 1 row, cell total``),
metal-masks-bad (poly), metal-budget-used-bad (``budget: FAIL buf 12 used
of 0``), metal-check-spares-bad (``check ties: FAIL 1: spare_i00_inv0/A is
on net2000``), metal-trace-bad (``chain 7 (cfg) holds spare_i25_dff0 of
domain 'core'``), metal-table-check-bad, and the sixteen broken copies of
the new logic (``metal-bench-broken: all 16 broken copies fail their
runs``), besides those of releases 1.1 to 1.3. The two failures are the
listed misses of tb/pending: sign-off's electrical check and the stage's
own verdict on the same two nets.

Release run of release 1.5, run S19
===================================

Run S19 (commit c494c11, ``make signoff THREADS=6 SIGNOFF_ARGS=--release``
from a clean clone into an empty build folder) is the first release run of
release 1.5 and the first with make signoff's three chains. It took
13,271 s (221 min), over the three hours aimed at, and did not sign off
release 1.5. The shared build (the SRAM views, 1.1's and 1.3's sources,
1.3's layout and 1.5's metal-only layout) took 8 minutes. After it, the
chain of 1.0, 1.1 and 1.5's own checks took 200 minutes (sign-off of
``pcr`` 70 and of ``pcr_eco`` 94), the chain of the grade, 1.3 and its
probe 206 (sign-off of ``pcr90`` 91 and of ``pcr_spare`` 100), and the
chain of ``pcr_metal``'s sign-off 211; the outline checks and the listed
miss took the last 3 minutes (times from the step logs' dates). The three
chains ran nearly as long as one another, and the gain over S17's 252
minutes in turn was 31 minutes. Releases 1.0 to 1.3 passed as before::

    SIGNOFF PASS pcr: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS pcr_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS pcr90: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS pcr_spare: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF FAIL pcr_metal (not signed off): 23 passed; failed: bench, coverage, mutants, gatesim, power, ir, goals, record; not applicable: rebuilt, levels, faults

Their setup slacks (+0.983537, +0.973667, +0.776284 and +0.883952 ns) and
hold slacks (+0.083439, +0.081847, +0.097683 and +0.095097 ns) are S17's to
the last digit, and every figure that runs/signoff.csv holds for the four
equals the run's at the file's six digits (20, 20, 21 and 20 figures).
Release 1.3's layout matched the digest of S13 (``base-check: PASS 281676
components in 632 rows and 35 base layers as in the digest of release 1.3,
run S13, no metal changed``), and release 1.5's final DEF is byte for byte
that of run X30 in the work tree.

``pcr_metal`` failed on time-outs alone. Every build of release 1.4's
bench, which release 1.5 keeps, ran past sign-off's 60-minute time-out::

    ERROR coverage     1 of 2 items passed, 3710 s
            error run: make had not finished after 60 minutes (patience = 3 triples every time-out); see .../pcr_metal/coverage/line0/compile.log
    ERROR bench        0 of 1 items passed, 7310 s
    ERROR gatesim      0 of 2 items passed, 7445 s
    ERROR power        0 of 1 items passed, 11003 s
    ERROR ir           0 of 1 items passed, 11003 s
    ERROR mutants      0 of 1 items passed, 12645 s
    ERROR goals        1 of 2 items passed, 0 s
    FAIL  record       13 of 14 items passed, 0 s
            fail measured: 8 recorded figures were not measured: bench_cycles, bench_ingest_events_per_cycle, ...

(the same error for the bench, the two gate-level builds, the activity run
of power and IR drop, and the mutants' first build; goals and record
failed for want of the bench's figures). That bench builds one C++ file of
about 18.9 MB (runs/metal_release14.rst, run S15), which took about 45
minutes alone at -O1. In S19 its builds started beside the benches of
``pcr`` and ``pcr90``, whose chains started at the same moment, and none
ended within the hour. S17, in which the configurations ran one after
another, built the same bench within the time-out.

Every other check of ``pcr_metal`` passed on release 1.5's layout. Above
all, electrical passed at every corner in both modes (19 of 19 items; at
ss, worst slew 0.9017 ns at u_map[3].u_macro/addr1[0], against 1.5 ns, and
worst load 24.38 fF at ``_24090_/Y``, against 29.31 fF), where S17 failed
it on two nets of release 1.4. Its figures: cells added, removed, resized
and moved 0, 152 nets rerouted (frozen); setup +0.894 ns (func) and
+13.344 ns (shift) at ss, hold +0.094 ns at ff; clock latency 3.014 ns,
skew 0.481 ns, clock pin slew 119.7 ps; DRC, LVS, antennas and routing
clean; equivalence with the synthesis onto spares and with release 1.4's
RTL.

The summary of make signoff, which ended with status 2, had every step
but one PASS::

    PASS signoff-shared
    PASS signoff-run, check-clocks, check-final, read-views, scan-sim-final, xsim
    PASS eco-signoff-run, eco-check-clocks, eco-check-final, eco-read-views, eco-scan-sim-final, eco-xsim
    PASS grade-signoff-run, grade-check-clocks, grade-check-final, grade-read-views, grade-scan-sim-final, grade-xsim
    PASS grade-bench-bad
    PASS spare-signoff-run, spare-check-clocks, spare-check-final, spare-read-views, spare-scan-sim-final, spare-xsim
    PASS spare-check-islands, spare-check-islands-bad, spare-check-chains-bad, spare-check-decap-bad
    PASS spare-equiv-release, spare-equiv-release-bad, spare-table-check, spare-table-check-bad
    PASS probe-signoff, probe-frozen-bad, probe-version, probe-version-bad, probe-hold-drill
    FAIL metal-signoff-run
    PASS metal-stage-check, metal-check-clocks, metal-check-final, metal-read-views, metal-scan-sim-final, metal-xsim
    PASS metal-base-check, metal-base-bad, metal-masks, metal-masks-bad
    PASS metal-budget-check, metal-budget-used, metal-budget-used-bad
    PASS metal-count-check, metal-count-replan, metal-count-bad, metal-repeat-drill
    PASS metal-check-spares, metal-check-spares-bad, metal-check-spares-repeater-bad, metal-trace-bad
    PASS metal-table-check, metal-table-check-bad, metal-equiv-synth, metal-bench-broken
    PASS grade-check-outline, spare-check-outline
    MISS lanes3 (listed miss, not part of the sign-off)

Every bad input failed as it must: metal-base-bad (``base-check: FAIL
differs from the digest of release 1.3, run S13 in 1 row, cell total``),
metal-masks-bad (poly), metal-budget-used-bad (``budget: FAIL cells nand
10 used of 3``), metal-check-spares-bad (``check ties: FAIL 1:
spare_i00_inv0/A is on net2000, driven by rebuffer2000/X, not
spare_i00_tie0/LO``), metal-check-spares-repeater-bad (``check in_use:
FAIL 1: spare_i76_nor0/B is on tie net spare_i76_tie0_low but not listed as
tied``), metal-count-bad (``repeaters: SHORT in region spare_i42: 1 nets
without a chain of free spares: _10954_``), metal-trace-bad (``chain 7
(cfg) holds spare_i25_dff0 of domain 'core'``), metal-table-check-bad, the
repeat drill (``metal-repeat-drill: 3 chains refused under +3.0 ns, as they
must be``) and the sixteen broken copies of the new logic
(``metal-bench-broken: all 16 broken copies fail their runs``), besides
those of releases 1.1 to 1.3.

From commit 9bbb4c0 ``pcr_metal``'s configuration sets patience = 5, which
gives each of its tools five times the base time-out (100 minutes for a
bench build) and changes no bar.

Run S20 is ``signoff run signoff/pcr_metal.toml -j 6 --release`` alone, at
commit 9bbb4c0 on S19's build, with its own output folder; CI's run L9 ran
beside it for its first 31 minutes. Sign-off built the bench two builds at
a time. The first two, the gate-level build of the synthesis netlist and
the mutants' first build, took 65 and 67 minutes from their C++ files
(05:19 to 06:24 and 05:20 to 06:27), within the new time-out; the bench
and the final netlist's gate-level build followed, with coverage and
activity still waiting. The run was stopped after 98 minutes, at the end of
its session, with eight checks passed (lock, design, size, structure,
crossings, antenna, placement, frozen) and no verdict.

Two things stay open. No release run has signed off release 1.5 yet. And
at six sign-off cores ``pcr_metal``'s bench builds alone come in waves of
two builds of about an hour each, at least three waves before its mutants
run, so its sign-off alone takes over three hours on this machine, and the
three chains of make signoff cannot end within the three hours aimed at
until those builds run more of them at once or in less time.

Release run of release 1.6, run S23
===================================

Run S23 (commit bb3aa0a, ``make signoff THREADS=6 SIGNOFF_ARGS=--release``
from a clean clone into an empty build folder, 8,747 s or 146 min on a
machine with no other run) is the release run of release 1.6 and the first
make signoff with ``pcr_fix`` in it. The shared build (the SRAM views, 1.1's
and 1.3's sources, 1.3's layout and 1.6's layout) took 4 minutes. After it,
the chain of 1.0, 1.1 and 1.6's own checks took 117 minutes (sign-off of
``pcr`` 47 and of ``pcr_eco`` 57), the chain of the grade, 1.3 and its
probe 130 (sign-off of ``pcr90`` 60 and of ``pcr_spare`` 58), and the chain
of ``pcr_fix``'s sign-off 140; the outline checks and the listed miss took
the last 2 minutes (times from the step logs' dates). No build of any bench
ran into its time-out. All five configurations passed with no open item::

    SIGNOFF PASS pcr: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS pcr_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS pcr90: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS pcr_spare: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS pcr_fix: 31 passed; not applicable: rebuilt, levels, faults

Releases 1.0 to 1.3 ended as in S19, to the last digit (setup +0.983537,
+0.973667, +0.776284 and +0.883952 ns, hold +0.083439, +0.081847,
+0.097683 and +0.095097 ns), and each passed its record check. Release
1.3's layout matched the digest of S13 (``make metal-base-check``).
Release 1.6's final DEF is byte for byte that of X32 in the work tree and
of X33, and every figure of its sign-off equals S21's and S22's; its record
check passed against S21's rows (22 of 22 items). Its own checks gave O1's
lines again::

    check insertion: PASS 3.000 ns at u_pcr_regs.weight_threshold[179]$_DFFE_PP0P_/CLK (limit 3.500), 4989 sinks, SRAM clock pins 2.680 to 2.970 ns
    check skew: PASS 0.467 ns over 4989 sinks outside the schedule (limit 0.600), 2.534 to 3.000 ns, mean 2.844
    check hold_cells: PASS 76 buffers, 315 um2 of 361144 um2, 0.09 % (limit 8.00 %)
    check utilization: PASS 45.30 %
    SCAN PASS: 8 chains shifted
    XSIM PASS: control outputs known in 54397 samples after reset
    check version: PASS eight ties read 0x04
    fix-table-check: 1191 spares as in spare/spare_table.tsv
    fix-bench-broken: all 18 broken copies fail their runs
    check outline: PASS SIZE 2580.6 BY 1729.92 ;, 293 pins and their 1127 items equal to build/eco/handoff/pcr.lef

The figures of release 1.6 from S23 are listed below with those of S21.

=======================================  ===============  ===============  ===============
Figure                                   Target           S21 (0d177fc)    S23 (bb3aa0a)
=======================================  ===============  ===============  ===============
setup slack, func, ss                    0 or more        +1.257851 ns     +1.257851 ns
setup slack, shift, ss                   0 or more        +14.041921 ns    +14.041921 ns
hold slack, ff                           0 or more        +0.1134 ns       +0.1134 ns
lines, branches                          90%, 90%         99.59%, 98.43%   99.59%, 98.43%
mutants, all and control                 26/30, 14/20     26/30, 19/20     26/30, 19/20
gate-level runs                          all              24 of 24         24 of 24
static IR drop per rail                  3%               0.26%            0.26%
power on the workload (estimate)         none             84.6 mW          84.6 mW
cells after synthesis                    none             26,557           26,557
DRC, LVS, antenna, routing               clean            clean            clean
=======================================  ===============  ===============  ===============

The summary of make signoff, which ended with status 0:

::

    PASS signoff-shared
    PASS signoff-run, check-clocks, check-final, read-views, scan-sim-final, xsim
    PASS eco-signoff-run, eco-check-clocks, eco-check-final, eco-read-views, eco-scan-sim-final, eco-xsim
    PASS grade-signoff-run, grade-check-clocks, grade-check-final, grade-read-views, grade-scan-sim-final, grade-xsim
    PASS grade-bench-bad
    PASS spare-signoff-run, spare-check-clocks, spare-check-final, spare-read-views, spare-scan-sim-final, spare-xsim
    PASS spare-check-islands, spare-check-islands-bad, spare-check-chains-bad, spare-check-decap-bad
    PASS spare-equiv-release, spare-equiv-release-bad, spare-table-check, spare-table-check-bad
    PASS metal-base-check, metal-base-bad
    PASS probe-signoff, probe-frozen-bad, probe-version, probe-version-bad, probe-hold-drill
    PASS fix-signoff-run, fix-check-clocks, fix-check-final, fix-read-views, fix-scan-sim-final, fix-xsim
    PASS fix-check-islands, fix-table-check, fix-bench-broken
    PASS grade-check-outline, spare-check-outline, fix-check-outline
    MISS lanes3 (listed miss, not part of the sign-off)

Every bad input failed as it must: grade-bench-bad (the FIFO blind to
evt_rst_n fails reset_evt), 1.3's island, chain, decap, equivalence and
table checks on their bad inputs, metal-base-bad, probe-frozen-bad
(``SIGNOFF FAIL pcr_probe (not signed off): 0 passed; failed: frozen``),
probe-version-bad, and the eighteen broken copies of release 1.6. The
lanes3 run printed its listed miss (``lanes3: 2.472 events a cycle, ratio
0.82 against 1.0``). ``make fix-bench-bad``, release 1.5's filter under
the gain sweep, is not a step of make signoff; CI runs it (L10, L11).

Releases 1.4 and 1.5 are no longer built by make signoff and were not run.
What stays open is listed in the README: the 90 MHz grade keeps the filter
gain fault, and the weaknesses of the gain sweep stand as in
runs/filter_gain_release16.rst.
