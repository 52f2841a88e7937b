=========
Run table
=========

Each row is a run that decided something. The stage is the last one the run
reached. Timing is at ss_100C_1v60 for setup and at the worse of
ss_100C_1v60 and ff_n40C_1v95 for hold, from the flow's own timer up to
detailed routing and from sign-off after it. Area is standard-cell area
without fill or taps. Runs H1 and K1 read the layout of R2 and S2, and
run H2 that of S6, and built nothing, so their timing stands in their
records. Runs T1 to T5 read the layout of release 1.0 and built nothing.
T2 is the repair stage's own timer on it, and T4 the timer set-up that
follows sign-off. Runs E1 to E3 and S7 are of the ECO of release 1.1 and
of its sign-off configuration ``pcr_eco``, each with ``--only``; run S8 is
the whole ``make signoff`` of both releases, whose second line gives
release 1.1. Runs N1 to N6 are of the 90 MHz grade (``pcr90``), timed at
11.111 ns: N4 times release 1.1's layout at that period and builds nothing,
N1 and N5 time with the repair stage's timer, which follows sign-off, and
N3 was stopped after five checks once the outline check had failed on N1's
pins. N5's overflow is two tracks over the adjusted capacity on two gcell
edges that still have free tracks. Runs S9 and S10 are release runs of all
three, whose lines give releases 1.0, 1.1 and 1.2; S10 is the one that
signed off 1.2. Runs D2 and D3 are bench runs of the grade's patched model
on its RTL and synthesized netlist, and build no layout. Run L1 is CI's
landing checks from a clean clone, timed on a quiet machine, L2 the same
beside other runs and L3 on a quiet machine with release 1.3's steps, L4
with release 1.4's steps beside run S15, L5 the same beside run S17, L6 the same beside run X27, L7 the same on a quiet machine, L8 the same with release 1.5's count steps beside run S18, and L9 the same beside runs S19 and S20. Runs V1 to V4 are of release 1.3 (``pcr_spare``);
V1 to V3 ran on a work tree over the commit named, and V3 reached the scan
stage alone, to count islands. Runs S11 and S12 are sign-off of V4's layout,
whole and with --record, and S13 is the release run of all four, whose
lines give releases 1.0 to 1.3; it signed off 1.3. Runs M1 to M7 are of the metal-only stage on its
probe, M7 at a forced hold margin of 0.5 ns; M1 to M5 ran on work trees,
and their timing stands in their record. Runs X1 to X28 are of release
1.4's metal-only stage (``pcr_metal``), timed by the stage's own timer;
X12 is the first that wrote its database, X14, X23 and X24 ran through
make, X25 to X28 ran X24's script by hand on edited cone files and were
not kept, and the others are in their record. Run S14 is sign-off's layout,
timing and logic checks on X14's layout, S15 the whole sign-off of X23's,
S16 sign-off with --record on X24's layout, which wrote the rows of
``pcr_metal``, and S17 the release run of all five, which signed off 1.0 to
1.3 again and failed 1.4 on electrical alone. Run X29 is release 1.5's
metal-only stage through make, timed by its own timer, and its layout is
the one that ``pcr_metal`` now builds. Run S18, sign-off with --record on
X29's layout, was cut off when its session ended and left no record.
Run X30 is the same stage again through make at c494c11, with its repeat
drill.
Run S19 is the release run of all five at c494c11, which signed off 1.0
to 1.3 again and failed 1.5 on time-outs of its bench builds alone, its
electrical check passing. Run S20 is sign-off of 1.5 alone with --release
at 9bbb4c0, stopped at its session's end before its bench builds had
ended, with no verdict. Run X31 is the metal-only stage's cone
comparison of release 1.6's change, which stopped in the filter's
multiplier. Runs B4 and B5 are the bench with release 1.6's gain sweep on
release 1.5's RTL, where its fit run fails, and on release 1.6's. Run X32
is release 1.6's layout (``pcr_fix``), timed by the repair stage's timer,
X33 the same layout rebuilt in a clean clone, O1 its own checks as make
signoff's first chain runs them, and S21 its whole sign-off with --record,
which wrote the rows of ``pcr_fix``, and S22 its sign-off with --release in
a clean clone. Run L10 is the landing checks with release 1.6's steps
beside S21, and L11 and L12 the same on a machine that ran nothing else. Run S23
is the release run of all five at bb3aa0a, which signed off 1.0 to 1.3
again and 1.6, whose line is the last.
Each run's record is named in the last column.

=====  ===============  =======  ========  =====  ========  ==========  =====  ==========  ==========================
Run    Stage            Commit   WNS (ns)  TNS    Hold      Overflow    DRC    Area (um2)  Record
=====  ===============  =======  ========  =====  ========  ==========  =====  ==========  ==========================
F1     synthesis        9d957ae  n/a       n/a    n/a       n/a         n/a    n/a         first_synthesis.rst
P1     placement        9d957ae  +1.30     0      n/a       n/a         n/a    n/a         first_synthesis.rst
P2     placement        e999e52  +1.20     0      n/a       n/a         n/a    n/a         scan_input_gate.rst
B1     bench            97a8744  n/a       n/a    n/a       n/a         n/a    n/a         slot_bank_release.rst
C1     clock tree       e999e52  +1.15     0      +0.102    n/a         n/a    n/a         clock_tree_and_routing.rst
R1     global route     e999e52  +0.60     0      +0.12     48 tracks   n/a    n/a         clock_tree_and_routing.rst
R2     detailed route   e999e52  +0.62     0      +0.120    n/a         0      342,950     clock_tree_and_routing.rst
S1     sign-off, whole  d8b4b3a  +0.998    0      +0.115    n/a         0      342,950     signoff_whole.rst
S2     sign-off, whole  2744de8  +0.998    0      +0.115    n/a         0      342,950     signoff_whole.rst
H1     hand-off views   7c0fad3  n/a       n/a    n/a       n/a         n/a    n/a         handoff_views.rst
K1     clock check      7c0fad3  n/a       n/a    n/a       n/a         n/a    342,953     schedule_and_failing_checks.rst
G1     gate-level runs  e04e357  n/a       n/a    n/a       n/a         n/a    n/a         mutant_tests.rst
B2     bench, mutants   d47c8fd  n/a       n/a    n/a       n/a         n/a    n/a         mutant_tests.rst
B3     bench, mutants   f2cf723  n/a       n/a    n/a       n/a         n/a    n/a         mutant_tests.rst
G2     gate-level runs  f2cf723  n/a       n/a    n/a       n/a         n/a    n/a         mutant_tests.rst
S3     make signoff     31151bd  +0.998    0      +0.115    42 tracks   0      342,950     signoff_baseline.rst
R3     detailed route   1f1d0ba  +0.758    0      +0.105    0           0      348,106     fifo_region_and_clock_tree.rst
S4     make signoff     9f25930  +1.008    0      +0.082    0           1      348,106     signoff_new_layout.rst
S5     make signoff     8985562  +0.984    0      +0.083    0           0      348,126     signoff_release.rst
S6     make signoff     025b5c6  +0.984    0      +0.083    0           0      348,126     signoff_release.rst
H2     hand-off views   c2a3625  n/a       n/a    n/a       n/a         n/a    n/a         shift_models.rst
T1     sign-off, slack  803d5e3  +0.984    0      +0.083    n/a         n/a    n/a         timer_correlation.rst
T2     repair stage     025b5c6  +0.698    0      +0.089    n/a         n/a    n/a         timer_correlation.rst
T3     timer sessions   803d5e3  n/a       n/a    n/a       n/a         n/a    n/a         timer_correlation.rst
T4     timer compare    06f609a  +0.984    0      +0.083    n/a         n/a    n/a         timer_correlation.rst
T5     timer compare    06f609a  n/a       n/a    n/a       n/a         n/a    n/a         timer_correlation.rst
E1     ECO, sign-off    6e84fb9  +0.957    0      +0.075    n/a         n/a    n/a         eco_window_total.rst
E2     ECO, sign-off    bd89a57  +0.973    0      +0.080    n/a         n/a    n/a         eco_window_total.rst
E3     ECO, sign-off    7c1e9e9  +0.974    0      +0.082    n/a         0      349,080     eco_window_total.rst
S7     ECO, record      6231942  +0.974    0      +0.082    n/a         n/a    349,079     eco_window_total.rst
S8     make signoff     b33d1f3  +0.984    0      +0.083    0           0      348,126     signoff_release.rst
       (1.0 and 1.1)             +0.974    0      +0.082    0           0      349,079     eco_window_total.rst
N4     timer, 1.1       606898e  -1.248    n/a    n/a       n/a         n/a    349,079     grade_trial.rst
       at 11.111 ns
N1     detailed route   606898e  +0.631    0      +0.085    0           0      358,195     grade_trial.rst
N2     sign-off, slack  606898e  +0.630    0      +0.084    n/a         n/a    358,195     grade_trial.rst
N3     sign-off, whole  af90934  n/a       n/a    n/a       n/a         n/a    358,195     grade_trial.rst
H3     hand-off views   c7a266c  n/a       n/a    n/a       n/a         n/a    n/a         handoff_derates.rst
N5     detailed route   2e93ee5  +0.776    0      +0.098    2 tracks    0      363,889     grade_trial.rst
N6     sign-off, whole  63d8aad  +0.776    0      +0.098    n/a         0      363,889     grade_gatesim.rst
S9     make signoff     74d2f34  +0.984    0      +0.083    0           0      348,126     signoff_release.rst
       (1.0, 1.1, 1.2)           +0.974    0      +0.082    0           0      349,079     eco_window_total.rst
                                 +0.776    0      +0.098    2 tracks    0      363,889     grade_gatesim.rst
D2     bench, starts    96ffef5  n/a       n/a    n/a       n/a         n/a    n/a         grade_reset_groups.rst
D3     bench, bad FIFO  96ffef5  n/a       n/a    n/a       n/a         n/a    n/a         grade_reset_groups.rst
S10    make signoff     96ffef5  +0.984    0      +0.083    0           0      348,126     signoff_release.rst
       (1.0, 1.1, 1.2)           +0.974    0      +0.082    0           0      349,079     eco_window_total.rst
                                 +0.776    0      +0.098    2 tracks    0      363,889     grade_reset_groups.rst
L1     landing checks   76885e6  n/a       n/a    n/a       n/a         n/a    n/a         ci_landing.rst
V1     finish, 1.3      c0a7695  +0.428    0      +0.105    0           0      n/a         spare_islands.rst
V2     finish, 1.3      c0a7695  +0.958    0      +0.105    0           0      n/a         spare_islands.rst
V3     scan, 1.3        c0a7695  n/a       n/a    n/a       n/a         n/a    n/a         spare_islands.rst
V4     finish, 1.3      558c4cc  +0.880    0      +0.096    0           0      359,988     spare_islands.rst
L2     landing checks   fb20f49  n/a       n/a    n/a       n/a         n/a    n/a         ci_landing.rst
S11    sign-off, whole  558c4cc  +0.884    0      +0.095    n/a         0      359,988     spare_islands.rst
M1-M5  metal-only       558c4cc  n/a       n/a    n/a       n/a         0      n/a         probe_metal_only.rst
M6     metal-only       65b1f51  +0.720    0      +0.094    n/a         0      n/a         probe_metal_only.rst
M7     hold drill       76037c0  +0.695    0      +0.096    n/a         0      n/a         probe_metal_only.rst
S12    1.3, record      60f400c  +0.884    0      +0.095    n/a         n/a    359,988     spare_islands.rst
S13    make signoff     83ece2d  +0.984    0      +0.083    0           0      348,126     signoff_release.rst
       (1.0 to 1.3)              +0.974    0      +0.082    0           0      349,079     eco_window_total.rst
                                 +0.776    0      +0.098    2 tracks    0      363,889     grade_reset_groups.rst
                                 +0.884    0      +0.095    0           0      359,988     spare_islands.rst
L3     landing checks   44a8f01  n/a       n/a    n/a       n/a         n/a    n/a         ci_landing.rst
X12    metal-only, 1.4  work     +0.858    0      +0.070    n/a         0      n/a         metal_release14.rst
X14    metal-only, 1.4  work     +0.861    0      +0.070    n/a         0      n/a         metal_release14.rst
S14    1.4, layout      work     +0.865    0      +0.070    n/a         0      359,988     metal_release14.rst
X23    metal-only, 1.4  038de7d  +0.865    0      +0.095    n/a         0      n/a         metal_release14.rst
S15    1.4, whole       6d1c119  +0.868    0      +0.095    n/a         0      359,988     metal_release14.rst
L4     landing checks   d5011ac  n/a       n/a    n/a       n/a         n/a    n/a         ci_landing.rst
X24    metal-only, 1.4  2a6ba0f  +0.866    0      +0.093    n/a         0      n/a         metal_release14.rst
S16    1.4, record      4138e01  +0.869    0      +0.093    n/a         n/a    359,988     metal_release14.rst
L5     landing checks   88b3401  n/a       n/a    n/a       n/a         n/a    n/a         ci_landing.rst
S17    make signoff     c21b80f  +0.984    0      +0.083    0           0      348,126     signoff_release.rst
       (1.0 to 1.4)              +0.974    0      +0.082    0           0      349,079     eco_window_total.rst
                                 +0.776    0      +0.098    2 tracks    0      363,889     grade_reset_groups.rst
                                 +0.884    0      +0.095    0           0      359,988     spare_islands.rst
                                 +0.869    0      +0.093    n/a         0      359,988     metal_release14.rst
X25    metal-only, 1.4  work     +0.877    0      +0.095    n/a         0      n/a         metal_release14.rst
X26    metal-only, 1.4  work     +0.043    0      +0.094    n/a         0      n/a         metal_release14.rst
X27    metal-only, 1.4  work     +0.872    0      +0.095    n/a         0      n/a         metal_release14.rst
X28    metal-only, 1.4  work     +0.872    0      +0.093    n/a         0      n/a         metal_release14.rst
L7     landing checks   20ebc85  n/a       n/a    n/a       n/a         n/a    n/a         ci_landing.rst
L8     landing checks   1930f24  n/a       n/a    n/a       n/a         n/a    n/a         ci_landing.rst
L9     landing checks   b52693a  n/a       n/a    n/a       n/a         n/a    n/a         ci_landing.rst
L6     landing checks   97f6710  n/a       n/a    n/a       n/a         n/a    n/a         ci_landing.rst
X29    metal-only, 1.5  5e0ea12  +0.890    0      +0.094    n/a         0      n/a         metal_release15.rst
X30    metal-only, 1.5  c494c11  +0.890    0      +0.094    n/a         0      n/a         metal_release15.rst
S19    make signoff     c494c11  +0.984    0      +0.083    0           0      348,126     signoff_release.rst
       (1.0 to 1.5)              +0.974    0      +0.082    0           0      349,079     eco_window_total.rst
                                 +0.776    0      +0.098    2 tracks    0      363,889     grade_reset_groups.rst
                                 +0.884    0      +0.095    0           0      359,988     spare_islands.rst
                                 +0.894    0      +0.094    n/a         0      359,988     metal_release15.rst
S20    1.5, release     9bbb4c0  n/a       n/a    n/a       n/a         n/a    n/a         signoff_release.rst
X31    metal cones,1.6  45dd9c1  n/a       n/a    n/a       n/a         n/a    n/a         filter_gain_release16.rst
B4     bench, 1.5 RTL   45dd9c1  n/a       n/a    n/a       n/a         n/a    n/a         filter_gain_release16.rst
B5     bench, 1.6 RTL   45dd9c1  n/a       n/a    n/a       n/a         n/a    n/a         filter_gain_release16.rst
X32    layout, 1.6      45dd9c1  +1.004    0      +0.131    2 tracks    0      361,144     filter_gain_release16.rst
X33    layout, 1.6      362e8b5  +1.004    0      +0.131    2 tracks    0      361,144     filter_gain_release16.rst
O1     own checks, 1.6  8ed66a7  n/a       n/a    n/a       n/a         n/a    n/a         filter_gain_release16.rst
S21    1.6, record      0d177fc  +1.258    0      +0.113    n/a         0      361,144     filter_gain_release16.rst
S22    1.6, release     0ce8b4f  +1.258    0      +0.113    n/a         0      361,144     filter_gain_release16.rst
L11    landing checks   b8042b2  n/a       n/a    n/a       n/a         n/a    n/a         ci_landing.rst
L10    landing checks   362e8b5  n/a       n/a    n/a       n/a         n/a    n/a         ci_landing.rst
S23    make signoff     bb3aa0a  +0.984    0      +0.083    0           0      348,126     signoff_release.rst
       (1.0 to 1.3,              +0.974    0      +0.082    0           0      349,079     eco_window_total.rst
       1.6)                      +0.776    0      +0.098    2 tracks    0      363,889     grade_reset_groups.rst
                                 +0.884    0      +0.095    0           0      359,988     spare_islands.rst
                                 +1.258    0      +0.113    2 tracks    0      361,144     filter_gain_release16.rst
L12    landing checks   e677054  n/a       n/a    n/a       n/a         n/a    n/a         ci_landing.rst
=====  ===============  =======  ========  =====  ========  ==========  =====  ==========  ==========================

The figures of the last recorded sign-off run are in signoff.csv, which the
sign-off command writes with --record.
