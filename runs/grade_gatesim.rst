==================================================
90 MHz grade: reset_evt at gate level (N6, D1)
==================================================

The whole sign-off run of the grade (N6, ``signoff run signoff/pcr90.toml
--record``, commit 63d8aad, 53 min) passed 28 checks and failed one,
gatesim, on two of its 24 items:

::

    FAIL  gatesim      22 of 24 items passed
        fail synth/test=reset_evt: fails from seed2: BENCH FAIL: 2 mismatches in run reset_evt, after: [60828.4 ns]
             MISMATCH bench: word at 59724.4 ns: two resets may lose words of one symbol
        fail final/test=reset_evt: fails from seed2: (the same)

    [61692.4 ns] MISMATCH beats at 60716.4 ns, symbol 48 bank 0:
        expected 5 54 3 3 2 3 3 2 3 2 3 1 2 1 4 3 guard 29 (or 152 other outcomes)
        seen     7 88 3 4 4 7 5 1 3 3 6 2 5 4 8 4 guard 46

Every other run passed on both netlists from every start, reset_evt from
seeds 1 and 3 and from all ones too, and the bench passed on the RTL.

1 Cause
-------

The run reset_evt pulses evt_rst_n in traffic, six times at random points
and 26 times a few words apart across the crossing of one word. The model
marks the words that a reset may lose as a group, and it takes the words
lost in one symbol as one run of words: its outcomes are the symbol's
certain sums plus every word of the symbol's possible losses outside one
run. When words of two reset groups fall into one symbol it reports "two
resets may lose words of one symbol", and the beats that follow cannot be
judged. The first line of each failure above is that report.

Run D1 swept the random start of the sign-off's own gate-level build and of
an RTL build of the bench (scripts/run_bench.tcl) over Verilator seeds,
with reset_evt alone.

==================================  ==========  ==========  ==================
Build, core_clk period              Starts      Passed      Two resets in one
                                                            symbol
==================================  ==========  ==========  ==================
synthesized netlist, 11.111 ns      200         131         69
synthesized netlist, 13.333 ns      200         200         0
RTL, 11.111 ns                      100         95          5
RTL, 13.333 ns                      100         100         0
==================================  ==========  ==========  ==================

No start failed for any other reason. At 13.333 ns the stimulus never puts
two reset groups into one symbol; at 11.111 ns the same run, timed in
core_clk cycles and FIFO sampling, does so from some starts, on the RTL as
on the netlists. RTL seed 31 gives the same stimulus and the same beats as
sign-off's gate-level seed 2.

2 Check of the beats
--------------------

A scratch copy of the model, outside the project, printed for each symbol
the lower bound of its sums (the words no reset can lose) and the upper
bound (every word that a reset may lose kept, the words sampled while the
reset pin was low taken away). For symbol 48 of seed 31 these are:

::

    DIAG lower bound (certain only):  5 44 1 3 1 3 2 1 3 2 3 1 1 1 4 2 guard 24
    DIAG upper bound (all that may stay):  7 103 3 4 4 7 5 2 3 3 6 2 5 4 8 4 guard 50
    seen     7 88 3 4 4 7 5 1 3 3 6 2 5 4 8 4 guard 46

In each of the five RTL cases every metric and the guard count seen lie
within these bounds, so the block lost words of the two groups and counted
no word that was not sent. No replayed FIFO word (design review case 6) or
merged symbol beyond those bounds was found. The bounds do not prove that
the lost words form the runs that the hardware can lose, which the locked
model would have to decide.

3 Disposition
-------------

The bench is locked for the grade and its model cannot judge this case, so
the two items stand in tb/pending as ``pcr90:gatesim:*/test=reset_evt``
with this reason, and the grade's sign-off is OPEN on them alone. The
release's own bench and the RTL bench of the grade pass. A model that
takes each reset group's lost words as a run of its own would judge these
starts; that is a change to the locked bench, not made here.

4 Closure
---------

The interface specification now states the case (section 4.3), and the
grade's bench carries one patch to its model, which takes each reset
group's lost words as a run of its own. Runs D2 and D3 and the release run
S10 close the two items, and tb/pending no longer lists them
(runs/grade_reset_groups.rst).
