=====================================================
90 MHz grade: two event resets in one symbol (D2, D3)
=====================================================

Runs N6 and S9 left the grade open on gatesim reset_evt from seed 2 on
both netlists, where the locked model stops with "two resets may lose
words of one symbol" (runs/grade_gatesim.rst). The interface
specification, section 4.3, now states what the slot port shows in that
case: each event reset loses one run of consecutive words, set by its own
edges and independent of the other, and the symbol's sums cover every
word outside both runs.

The grade's bench takes one patch for this, grade/reset_groups_bench.patch,
applied to its copy of the bench after release 1.1's patches. It changes
only the model's symbol record. The record keeps the reset group of each
word that may be lost, and its outcomes are the certain sums plus, for each
group on its own, the sums of that group's words outside one run that
covers all of its surely lost words. The report "two resets may lose words
of one symbol" is gone; the stimulus, the checks, the runs and every other
report are as before. Releases 1.0 and 1.1 keep the locked bench.

1 Starts swept (D2)
-------------------

Run D2 repeats run D1 at commit 96ffef5 with three copies of the grade's
bench: the locked one (release 1.1's patches only), the patched one, and a
scratch copy of the patched one, outside the project, with two display
lines that print each symbol record holding two or more reset groups and
whether its beats are checked. The RTL builds are scripts/run_bench.tcl's;
the netlist builds use sign-off's own gate-level build command for the
grade's synthesized netlist (its flattened netlist and cell models, from
run S9's folder) with the model file changed and without sign-off's probe
module, which only prints figures of the clocks and the reset when a run
ends. Every start is run reset_evt alone, ``+verilator+rand+reset+2
+verilator+seed+N`` for N from 1.

==================================  ======  =============  ==============  ===============
Build, core_clk period              Starts  Locked passed  Patched passed  Two groups in
                                                                           one symbol,
                                                                           judged
==================================  ======  =============  ==============  ===============
synthesized netlist, 11.111 ns      200     131            200             69
synthesized netlist, 13.333 ns      200     200            200             0
RTL, 11.111 ns                      100     95             100             5
RTL, 13.333 ns                      100     100            100             0
==================================  ======  =============  ==============  ===============

The locked bench's figures are run D1's, start for start, and each of its
74 failures is the report "two resets may lose words of one symbol". In
each of these 74 starts the patched model builds one symbol record with
two groups (symbol 48, bank 0, 57 words that may be lost, 26,010
outcomes), checks its beats against those outcomes, and passes. The RTL
starts are 31, 71, 84, 88 and 99. Sign-off's seed 2 on the netlist reads:

::

    locked   [60828.4 ns] MISMATCH bench: word at 59724.4 ns: two resets may lose words of one symbol
             [61692.4 ns] MISMATCH beats at 60716.4 ns, symbol 48 bank 0:
             BENCH FAIL: 2 mismatches in run reset_evt
    scratch  DIAG symbol record with 2 reset groups, 57 words that may be lost, 26010 outcomes
             DIAG closed symbol 48 bank 0 checked 1
    patched  BENCH PASS

At 13.333 ns no start puts two groups into one symbol, and the locked and
patched benches print the same log for every start, line for line, apart
from the simulator's closing lines (the bench file's path and the wall
time). The same holds at 11.111 ns for each of the 226 starts with one
group at most, which shows that with one group the outcomes are the former
ones. The scratch copy's logs equal the patched bench's in all 600 starts
once its display lines are taken out. No start failed on the patched
bench, so no fault of the design was found.

Sign-off's own gate-level check, ``signoff run signoff/pcr90.toml --only
lock,gatesim`` on run N5's netlists with the patched bench, then passed
all 24 items, reset_evt from seed 2 on both netlists among them. It failed
on one item more, because tb/pending still held the grade's row:

::

    FAIL  gatesim      24 of 25 items passed, 891 s
        fail pending/*/test=reset_evt: nothing fails under the pending row pcr90:gatesim:*/test=reset_evt: remove the row

The row was then removed.

2 Bad input (D3)
----------------

``make grade-bench-bad`` (grade/grade.mk) builds the grade's RTL bench
with a copy of the event FIFO in which the read side's reset detector is
tied high, so the read side never sees evt_rst_n and replays the words
left in storage after each event reset (design review case 6). It runs
reset_evt from random start 31, one of the five RTL starts above with two
groups in symbol 48, and must fail with a beat mismatch. It failed with 30
beat mismatches, the symbol with two groups among them:

::

    [53196.4 ns] MISMATCH beats at 52226.8 ns, symbol 40 bank 0:
    ...
    [61692.4 ns] MISMATCH beats at 60716.4 ns, symbol 48 bank 0:
        expected 6 69 3 3 2 4 3 2 3 3 3 1 3 1 4 3 guard 32 (or 26009 other outcomes)
        seen     7 113 3 5 5 9 6 1 3 3 8 3 5 5 12 4 guard 57
    FAIL  test=reset_evt              1 s  build/grade/bench-bad/run.test=reset_evt.log
    grade-bench-bad: failed as it must

The same start passes on the unchanged FIFO (D2). The mutant also fails
symbols with one reset group, so it shows that the two-group outcomes
reject replayed words, not that they catch a fault that only two groups
expose.

3 Mutants and sign-off (S10)
----------------------------

The release run S10 (commit 96ffef5, runs/signoff_release.rst) ran the
grade's whole sign-off with the patched bench and tb/pending empty, under
--release. gatesim passed all 24 items, reset_evt from every start on both
netlists among them, and pcr90 ended with SIGNOFF PASS. The mutant run
caught what it caught in N6, with the same survivors:

::

    PASS  gatesim      24 of 24 items passed, 2948 s
    PASS  mutants      2 of 2 items passed, 3195 s
        all 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent, 1 set aside)
        control 90 % (at least 70), 18 of 20 caught (1 others proved equivalent, 2 set aside)
    SIGNOFF PASS pcr90: 30 passed; not applicable: frozen, rebuilt, levels, faults

The survivors are 5, 8, 25 and 29 of the whole draw and 99 and 109 of the
control draw, each in RTL that the patch does not touch. No mutant of the
model itself was drawn; the bad FIFO of section 2 is the patch's own
failing case.
