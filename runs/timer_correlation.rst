==============================================
Flow timer against sign-off, runs T1 to T5
==============================================

Sign-off times the routed pcr layout with OpenROAD, one mode and corner to
a session, on wires that OpenROAD extracts afresh. On the release 1.0
layout the repair stage on the routed layout (``flow/eco.tcl``) read the
worst func setup at ss_100C_1v60 0.286 ns under sign-off's. A functional
ECO that closes timing on the flow's own timer needs the two to agree
within 50 ps at ss_100C_1v60 for setup and ff_n40C_1v95 for hold, in func
and in shift. The cause was the router's extraction. The new timer set-up
``flow/signoff_timing.tcl`` has OpenROAD extract the wires and now agrees
with sign-off within 2.2 ps on every figure.

1 Runs
======

Every run read the routed layout of release 1.0 as it stands in the build
folder, which no run built again. The runs are listed below.

=====  =======  ==========================================================================
Run    Commit   What was run
=====  =======  ==========================================================================
T1     803d5e3  ``signoff run signoff/pcr.toml -j 4 --only slack --out
                build/signoff/timer-slack``, sign-off's slack check alone, 108 s
T2     025b5c6  the repair stage's log and reports of the release 1.0 build
                (``build/flow/eco``), read as they stand and not run again
T3     803d5e3  scratch sessions in the router's timer on ``build/flow/eco/pcr.odb``,
                whose scripts were not kept (section 2)
T4     06f609a  ``make timer-compare THREADS=4
                TIMER_SIGNOFF=build/signoff/timer-slack/report.json``, 30 s, and again
                at 6915dd3 with the same output
T5     06f609a  the same with ``TIMER_TOLERANCE=0.0001``, and with ``TIMER_DB`` naming a
                missing file
=====  =======  ==========================================================================

Between 025b5c6 and 803d5e3 no constraint, stage script or sign-off setting
changed.

2 Cause
=======

The two set-ups were compared item by item. Both read the same cell
Liberty at each corner and the SRAMs' typical view at every corner (the
flow's copy only lacks the 0.04 ns slew limit of the address pins). Both
read the same SDC files, which set the derates themselves, 5% early and
late on cells and wires and 10% on the SRAM cells. Both propagate every
clock, pair the max rules with ss_100C_1v60 and the min rules with
ff_n40C_1v95, and give the cuts the kit's nominal resistance. They differ
in two ways. Sign-off times each corner in a session of its own, where the
repair stage loads both corners and both modes at once, and sign-off
extracts with OpenROAD, where the repair stage uses the router's own
extraction.

The sessions of T3 separated the two, as the table below shows.

===================================================  =============  ==============
Session of T3, on the repair database                Setup func ss  Paths named
===================================================  =============  ==============
sign-off's SPEF, ss alone                            +0.984 ns      +0.984, +1.023
sign-off's SPEF files in the repair stage's set-up   +0.984 ns      not reported
of both corners and both modes
router's extraction, ss alone                        +0.698 ns      +0.765, +0.698
router's extraction without the cut resistances,     +0.698 ns      +0.765, +0.698
ss alone
OpenROAD's extraction without the cut resistances,   +0.983 ns      +0.983, +1.023
ss alone
===================================================  =============  ==============

The paths named are center_x[1] to square_x[20] of lane 0, then
square_y[6] to weight_value[3] of lane 1. With sign-off's SPEF files the
repair stage's own two-corner set-up gave all eight slack figures within
3 ps of T1. With the router's extraction a session of one corner gave
exactly the figures of T2. Loading several corners at once, the derates,
the SRAM derates, the clock propagation and the SDC's port budgets (whose
reference registers were the same in both) therefore account for nothing
measurable. Via resistance does not matter either, because the router's
extraction wrote the same SPEF with and without the cut resistances, and
OpenROAD's moved the worst slack by under 1 ps without them. The router's
extraction has settings and older engines of its own, and none of them
came closer to sign-off than 0.146 ns (pcr tool integration, section 4).

The router's extraction and OpenROAD's, both with the max rules on the same
31,141 nets, are set side by side below.

=======================================  ==========  ==========  ======
Quantity                                 Router      OpenROAD    Ratio
=======================================  ==========  ==========  ======
total capacitance                        347.6 pF    326.1 pF    1.066
grounded capacitance                     240.0 pF    204.0 pF    1.176
coupling capacitance                     107.6 pF    122.1 pF    0.881
capacitance, median of the nets' ratios                          1.22
capacitance of the 12,998 nets under                             1.32
2 fF in OpenROAD's extraction
total resistance                         3.686 Mohm  3.800 Mohm  0.970
=======================================  ==========  ==========  ======

The short nets thus carry about a fifth more load, and the long ones about
the same. On square_y[6] to weight_value[3] the clock reaches the launching
register 46 ps earlier in T2 than in T1 and the capturing one 49 ps
earlier, which cancels. The data path takes 11.414 ns in T2 against
11.095 ns in T1. Each of its 32 stages is 1 to 6% slower (3% at the
median), on a higher load. The first stages from each report follow.

::

    T2   3  0.019  0.289  0.863   3.782 ^ g_lane[1].u_weight_lane.square_y[6]$_DFF_P_/Q
    T2   2  0.006  0.161  0.256   4.038 v _37842_/Y (sky130_fd_sc_hd__o22ai_1)
    T2   1  0.004  0.161  0.211   4.248 ^ _37843_/Y (sky130_fd_sc_hd__nor2_1)
    T1   3 17.4393 0.2713 0.8486  3.8137 ^ g_lane[1].u_weight_lane.square_y[6]$_DFF_P_/Q
    T1   2  5.4820 0.1539 0.2450  4.0587 v _37842_/Y (sky130_fd_sc_hd__o22ai_1)
    T1   1  3.6250 0.1532 0.2013  4.2600 ^ _37843_/Y (sky130_fd_sc_hd__nor2_1)

The columns are fanout, load (pF in T2, fF in T1), slew, delay and arrival
in ns. On center_x[1] to square_x[20] the data path is 0.241 ns longer in
T2 and the clock 25 ps earlier at launch, which leaves 0.219 ns.

3 Fix
=====

``flow/signoff_timing.tcl`` is sourced after read_db. It reads the ss and
ff cell Liberty and the SRAM views, writes a DEF of the layout as it stands
in the session, and has OpenROAD extract each corner from it with that
corner's rules (``flow/extract_rc.tcl``, about 14 s a corner). It reads
each SPEF under its corner's name, defines the scenes func_ss_100C_1v60,
func_ff_n40C_1v95, shift_ss_100C_1v60 and shift_ff_n40C_1v95, reads both
modes' constraints on the extracted wires and propagates the clocks. The
derates come from the constraints, as in sign-off. A stage that changes
the wiring must call ``extract_timer_corners`` again before it times, and
``report_timer_slacks`` prints the worst setup and hold of each scene.

``make timer-compare`` (``mk/timer.mk``, ``scripts/timer_compare.tcl``)
loads ``TIMER_DB``, by default the repair stage's database, and prints each
scene's worst slacks under sign-off's figure names, the five worst
endpoints of each check and scene, and full reports of them in
``build/flow/timer``. With ``TIMER_SIGNOFF`` naming a sign-off
report.json, it prints sign-off's figure and the difference beside each,
and fails when one differs by more than ``TIMER_TOLERANCE`` (0.050 ns by
default). It builds nothing, so that another thread count leaves the
stages' stamps alone, and it fails when the database or the report is
missing. In T5 it failed on 6 of the 8 figures at 0.1 ps and on the missing
database, as it must.

No existing stage script changed, so release 1.0 is built as before and its
repair stage still times with the router's extraction.

4 Results
=========

The figures of the flow's timer before (T2) and after (T4) are set beside
sign-off's (T1) below, in ns. A difference is the flow's figure less
sign-off's.

=====================================  ========  ========  ==========  ========  ==========
Figure                                 T1        T2        Difference  T4        Difference
=====================================  ========  ========  ==========  ========  ==========
setup, func, ss_100C_1v60              +0.984    +0.698    -0.286      +0.984    +0.001
path center_x[1] to square_x[20]       +0.984    +0.765    -0.219      +0.984    +0.001
path square_y[6] to weight_value[3]    +1.021    +0.698    -0.323      +1.023    +0.002
hold, func, ff_n40C_1v95               +0.083    +0.089    +0.006      +0.083    0.000
setup, shift, ss_100C_1v60             +13.233   +12.936   -0.297      +13.234   +0.002
hold, shift, ff_n40C_1v95              +0.083    +0.089    +0.006      +0.083    0.000
hold, func, ss_100C_1v60               +0.355    +0.376    +0.021      +0.355    0.000
hold, shift, ss_100C_1v60              +0.328    +0.218    -0.110      +0.330    +0.002
setup, func, ff_n40C_1v95              +5.230    +5.233    +0.003      +5.230    +0.001
setup, shift, ff_n40C_1v95             +18.579   +18.583   +0.004      +18.581   +0.002
=====================================  ========  ========  ==========  ========  ==========

In T4 the worst five setup endpoints at func ss_100C_1v60 are those of T1
in the same order, and so are the five worst hold endpoints at
ff_n40C_1v95. The shift hold at ss_100C_1v60, off by 0.110 ns in T2, is
the removal check of cfg_rst_n at the cfg reset synchronizer. Its reset
arrived 0.140 ns earlier in T2, 41 ps of it at the register that the input
delay counts from and 99 ps on the port and the four buffers behind it,
while the synchronizer's clock came 28 ps earlier. T4 ended with::

    timer: figure setup_slack_func_ss_100C_1v60_ns    +0.9841  sign-off  +0.9835  difference +0.0005  within
    timer: figure hold_slack_func_ff_n40C_1v95_ns     +0.0834  sign-off  +0.0834  difference -0.0000  within
    timer: figure setup_slack_shift_ss_100C_1v60_ns  +13.2341  sign-off +13.2326  difference +0.0015  within
    timer: figure hold_slack_shift_ff_n40C_1v95_ns    +0.0834  sign-off  +0.0834  difference -0.0000  within
    timer: every figure within 0.050 ns of sign-off

5 Open items
============

Only the release 1.0 layout was compared, and only at ss_100C_1v60 and
ff_n40C_1v95. The typical corner, which sign-off also times, has no scene
in the new set-up. Slew, load and fanout figures were not compared.

No repair has yet run on the new set-up, so it is untried whether
repair_timing and repair_design behave on wires that are read from a SPEF
of another tool. The repair stage, the clock check, the skew schedule and
the hand-off SPEF files and timing models still use the router's
extraction, because changing them would rebuild release 1.0. Their figures
therefore keep the bias of section 2, which is largest on short nets.

The remaining differences, at most 2.2 ps, were not traced further.
