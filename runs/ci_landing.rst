==========================
Landing checks timed (L1)
==========================

Run L1 is ``bash .ci/run`` on a clean clone of commit 76885e6, with an
empty HOME and an empty build folder, on a quiet machine after the release
run S10. It is the first landing run with the grade's bench patch and the
step grade-bench-bad. Every step passed, in 1,720 s (28.7 min), under the
35 minutes allowed. The summary:

::

    PASS  place                   18 s
    PASS  equiv                   11 s
    PASS  equiv-bad               59 s
    PASS  ci-early                50 s
    PASS  check-floorplan          0 s
    PASS  check-floorplan-bad      0 s
    PASS  scan-sim                 1 s
    PASS  scan-sim-bad             0 s
    PASS  xsim                     1 s
    PASS  xsim-bad                 0 s
    PASS  grade-place             15 s
    PASS  grade-equiv              8 s
    PASS  grade-ci-early          51 s
    PASS  grade-check-floorplan     0 s
    PASS  grade-bench-bad         96 s
    PASS  ci-function           1720 s
    all steps in 1720 s
    16 passed, 0 failed

The function checks run in the background from the start, so their time is
the run's time. The grade's mutants take the longest (1,719 s, release
1.0's 1,334 s), and its bench with the patched model passed 18 of 18 items:

::

    == release 1.1 and the 90 MHz grade
    PASS  bench        18 of 18 items passed, 888 s
    PASS  mutants      2 of 2 items passed, 1719 s
    SIGNOFF PARTIAL pcr90 (not signed off): 5 passed; not run: gatesim, ...

The steps that CI leaves out (layout, whole sign-off, gate-level runs) ran
in the release run S10.

Release 1.3 in the landing checks (L2)
--------------------------------------

Run L2 is ``bash .ci/run`` on a clean clone of commit fb20f49, with an
empty HOME, beside sign-off run S11 and a run of the metal-only stage. It
adds release 1.3's flow through placement, the equivalence of its placed
netlist with its RTL and of its synthesized netlist with release 1.1's RTL
(with its bad input), its early sign-off and floorplan check, its scan
shift, the spare check on the placed layout and the bad inputs of the
spare, chain and decap checks. Every step passed, in 1,759 s (29.3 min),
under the 45 minutes allowed. The new steps took 177 s of it; the function
checks in the background set the time. The summary's new lines:

::

    PASS  spare-place             30 s
    PASS  spare-equiv              8 s
    PASS  spare-equiv-release      8 s
    PASS  spare-equiv-release-bad    64 s
    PASS  spare-ci-early          59 s
    PASS  spare-check-floorplan     1 s
    PASS  spare-scan-sim           1 s
    PASS  spare-check-islands-placed     0 s
    PASS  spare-check-islands-bad     3 s
    PASS  spare-check-chains-bad     1 s
    PASS  spare-check-decap-bad     3 s
    PASS  ci-function           1759 s
    all steps in 1759 s
    27 passed, 0 failed

Run L3 is the same on a clean clone of commit 44a8f01, with an empty HOME,
on a quiet machine after the release run S13. Every step passed, in
1,794 s (29.9 min), under the 45 minutes allowed; release 1.3's eleven
steps took 191 s of the steps run in turn, and the function checks in the
background set the time::

    PASS  spare-place                     34 s
    PASS  spare-equiv                      9 s
    PASS  spare-equiv-release              9 s
    PASS  spare-equiv-release-bad         66 s
    PASS  spare-ci-early                  60 s
    PASS  spare-check-floorplan            1 s
    PASS  spare-scan-sim                   1 s
    PASS  spare-check-islands-placed       0 s
    PASS  spare-check-islands-bad          3 s
    PASS  spare-check-chains-bad           1 s
    PASS  spare-check-decap-bad            3 s
    PASS  ci-function                   1794 s
    all steps in 1794 s
    27 passed, 0 failed

Run L4 is the same on a clean clone of commit d5011ac, with an empty HOME,
with release 1.4's five steps: its bench on its RTL, its synthesis onto
the spare cells, the proof of that synthesis against its RTL, the count of
its cells against the committed budget on release 1.3's placed netlist, and
six of the sixteen broken copies of its new logic, each of which must fail
the bench. It ran beside run S15, whose bench builds kept two cores busy.
Every step passed, in 1,909 s (31.8 min), under the 45 minutes allowed;
release 1.4's steps took 533 s of the steps run in turn, and the function
checks in the background set the time::

    PASS  metal-bench                    236 s
    PASS  metal-synth                      7 s
    PASS  metal-equiv-synth                9 s
    PASS  metal-count                     27 s
    PASS  metal-bench-broken-ci          254 s
    PASS  ci-function                   1909 s
    all steps in 1909 s
    32 passed, 0 failed

The later commits of the landing change documents, run records and the
header of metal/spare_table.tsv, which no CI step reads.

Run L5 is the same on a clean clone of commit 88b3401, with an empty HOME,
beside the release run S17, whose layout stages and sign-off runs kept
four to ten cores busy. Between d5011ac and 88b3401 the metal-only stage's
script, its make file's recipes, the table of free spares, the pending
list, runs/signoff.csv, documents and run records changed; no CI step runs
the stage. Every step passed, in 1,824 s (30.4 min), under the 45 minutes
allowed; release 1.4's steps took 577 s of the steps run in turn::

    PASS  metal-bench                    263 s
    PASS  metal-synth                      8 s
    PASS  metal-equiv-synth                9 s
    PASS  metal-count                     26 s
    PASS  metal-bench-broken-ci          271 s
    PASS  ci-function                   1823 s
    all steps in 1823 s
    32 passed, 0 failed

Run L6 is the same on a clean clone of commit 97f6710, with an empty HOME
(``env -i PATH=$PATH HOME=<empty folder> .ci/run``), beside the metal-only
stage's hand run X27 at six threads for part of its time. Between 88b3401
and 97f6710 only documents and run records changed. Every step passed, in
1,769 s (29.5 min), under the 45 minutes allowed; release 1.4's steps took
474 s::

    PASS  metal-bench                    193 s
    PASS  metal-synth                      7 s
    PASS  metal-equiv-synth                9 s
    PASS  metal-count                     25 s
    PASS  metal-bench-broken-ci          240 s
    PASS  ci-function                   1769 s
    all steps in 1769 s
    32 passed, 0 failed

Run L7 is the same on a clean clone of commit 20ebc85, on a quiet machine.
Between 97f6710 and 20ebc85 only documents and run records changed. Every
step passed, in 1,844 s (30.7 min), under the 45 minutes allowed::

    PASS  metal-count                     23 s
    PASS  metal-bench-broken-ci          243 s
    PASS  ci-function                   1844 s
    all steps in 1844 s
    32 passed, 0 failed

Run L8 is the same on a clean clone of commit 1930f24, with an empty HOME,
beside the metal-only sign-off run S18 at six threads, which ran to the end
of that session and left no record. Between 20ebc85 and 1930f24 the
metal-only stage's script, its repeater planner, its make file, the
budget's counter and the spare check changed, and CI gained the repeater
count's replan and its bad input (``metal-count-replan``,
``metal-count-bad``). Every step passed, in 2,063 s (34.4 min), under the 45
minutes allowed: 34 passed, 0 failed. The per-step times of that run were
not kept.

Run L9 is the same on a clean clone of commit b52693a, with an empty HOME,
beside the last minutes of release run S19 and then, for 31 of its 41
minutes, beside sign-off of ``pcr_metal`` alone (run S20) at six threads;
the machine was not quiet. Between 1930f24 and b52693a the metal-only
stage's script gained the override of its repeater bar, its make file the
repeat drill, and documents and run records changed. Every step passed, in
2,430 s (40.5 min), under the 45 minutes allowed; release 1.5's steps
took::

    PASS  metal-bench                    506 s
    PASS  metal-synth                     11 s
    PASS  metal-equiv-synth               11 s
    PASS  metal-count                     35 s
    PASS  metal-count-replan               0 s
    PASS  metal-count-bad                  1 s
    PASS  metal-bench-broken-ci          487 s
    PASS  ci-function                   2430 s
    all steps in 2430 s
    34 passed, 0 failed


Run L10 is the same on a clean clone of commit 362e8b5, with an empty HOME,
beside release 1.6's sign-off S21 at nine cores for the whole of its 28
minutes; the machine was not quiet. Between b52693a and 362e8b5 CI dropped
the metal-only steps of releases 1.4 and 1.5 and took release 1.6's. A
first try on 0d177fc failed every step that runs in the grade's or release
1.3's work folder, since those folders did not yet link fix/, which the
Makefile now includes; 362e8b5 links it. Every step passed, in 1,659 s
(27.7 min), under the 45 minutes allowed; release 1.6's steps took::

    PASS  fix-place                       26 s
    PASS  fix-equiv                       20 s
    PASS  fix-ci-early                    49 s
    PASS  fix-check-floorplan              0 s
    PASS  fix-bench                      221 s
    PASS  fix-bench-bad                  263 s
    PASS  fix-bench-broken-ci            491 s
    PASS  ci-function                   1659 s
    all steps in 1659 s
    34 passed, 0 failed

fix-bench-bad failed as it must, on the mixed centre of frame 158 (x with
gain 4, y with gain 14), and each of the eight broken copies failed its
run, gain_copy_each_cycle with 1 mismatch and gain_copy_late with 49 in
the fit run. The function checks of release 1.0 and of the grade passed,
bench, coverage and mutants, with survivors 5, 8, 25, 29, 99 and 109 in
both.

Run L11 is the same on a clean clone of commit b8042b2, with an empty HOME,
on a machine that ran nothing else. Between 362e8b5 and b8042b2 only
documents, run records, tools/README.rst and runs/signoff.csv changed.
Every step passed, in 1,823 s (30.4 min), under the 45 minutes allowed;
release 1.6's steps took::

    PASS  fix-place                       27 s
    PASS  fix-equiv                       20 s
    PASS  fix-ci-early                    47 s
    PASS  fix-check-floorplan              0 s
    PASS  fix-bench                      359 s
    PASS  fix-bench-bad                  397 s
    PASS  fix-bench-broken-ci            504 s
    PASS  ci-function                   1823 s
    all steps in 1823 s
    34 passed, 0 failed

The run took longer than L10 beside S21, and its bench builds longer than
L10's, although nothing else ran; the cause was not looked into.


Run L12 is the same on a clean clone of commit e677054, with an empty HOME,
started 12 minutes after the release run S23 had ended, with nothing else
running. Between b8042b2 and e677054 only documents and run records
changed. Every step passed, in 2,497 s (41.6 min); release 1.6's steps
took::

    PASS  fix-place                       39 s
    PASS  fix-equiv                       22 s
    PASS  fix-ci-early                    64 s
    PASS  fix-check-floorplan              1 s
    PASS  fix-bench                      443 s
    PASS  fix-bench-bad                  503 s
    PASS  fix-bench-broken-ci            744 s
    PASS  ci-function                   2497 s
    all steps in 2497 s
    34 passed, 0 failed

The same checks of nearly the same commit took longer in each of L10, L11
and L12 (1,659, 1,823 and 2,497 s). Release 1.6's bench was built in 188,
327 and 407 s, and the function checks' coverage of release 1.0 and the
grade ended at 1,307 and 1,657 s in L10, 702 and 925 s in L11, and 1,754
and 2,118 s in L12. The cause was not looked into.
