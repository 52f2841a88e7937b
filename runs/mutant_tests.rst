=====================================
Mutant tests after the whole sign-off
=====================================

Run S2 caught 25 of the 30 mutants of the draw over all modules, against a
bar of 26. Each of its five survivors was given a better test, and the
testbench gained a scan shift run, a random start before the first reset of
the reset runs, core resets during a roll and during the initialization
walk, and two new cases in run fit. The RTL, the draw and the bars were not
changed. Run B2 (``signoff run signoff/pcr.toml -j 6 --only
lock,design,bench,coverage,mutants``, commit d47c8fd) then caught 26 of 30::

    PASS  bench        18 of 18 items passed, 858 s
    PASS  coverage     3 of 3 items passed, 859 s
    FAIL  mutants      2 of 3 items passed, 1628 s
            fail pending/all: nothing fails under the pending row pcr:mutants:all: remove the row

The only failure was the pending row, which was then removed. Run B3
repeated the same checks at commit f2cf723 and passed all five::

    PASS  mutants      2 of 2 items passed, 1628 s
    SIGNOFF PARTIAL pcr (not signed off): 5 passed; not run: gatesim, ...

1 Scan shift run
~~~~~~~~~~~~~~~~

The bench allows twelve runs, so run ``shift`` took the place of the second
``reset_all`` run and runs the whole reset_all sequence after its scan part.
With scan_mode low it drives random scan_in for 64 scan_clk cycles and
expects scan_out low. It then raises scan_mode and scan_en, runs scan_clk at
40 ns and drives a 32-bit LFSR pattern of its own into each scan_in for
1,280 cycles. A chain's length is taken as the first delay, from 0 to 1,024
cycles, at which scan_out repeats its pattern, and every later bit must
match at that delay. design.json now gives scan_clk's period as 40.0 ns,
since the bench check fails a clock that a run toggles with no stated
period.

The gate-level runs of the sign-off command drive scan_en from the bench
like any other port of the RTL. The hold of scan_en at 0 under [[inserted]]
is applied by the equivalence checks, whose reports say "compared only
with scan_en = 0". The gate-level runs G1 and G2 (``--only gatesim``)
passed on both netlists from every start and found the lengths below, which
are those of the scan step's chain report.

=====================  ====================================
Design                 Chain lengths found (chains 0 to 7)
=====================  ====================================
RTL                    0 on every chain
files.synth            0 on every chain
final netlist          824, 824, 824, 824, 824, 823, 692, 67
=====================  ====================================

The two [[mutants.keep]] entries for the scan gates were removed. The draw
now holds two mutants in them, and run shift catches both::

    9,all,caught,"test=shift,seed=2",rtl/pcr_scan_in_gate.sv:11: u_scan_in_gate[4].scan_in stuck at 0 ...
    19,all,caught,"test=shift,seed=2",rtl/pcr_scan_out_gate.sv:11: u_cfg_clk_mux.scan_mode stuck at 0 at pin A ...

The survivor of S2, scan_mode held at 0 at scan input gate 2, left the draw
with that change. A copy of pcr.sv with that fault fails the shift run::

    MISMATCH scan chain 2: scan_out does not repeat scan_in at any delay up to 1024 cycles

2 Resets from a random start
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Runs reset_core, reset_evt, reset_cfg, reset_all and shift now hold every
reset pin high from time 0 and run the design from the simulator's start
state for 400 to 4,000 core_clk cycles. Traffic, frame strobes, random
slot_ready and register accesses that the model does not follow leave the
map, history, FIFO, slot banks, roll and register bridge in an arbitrary
state when the first reset falls. All 25 registers are then read back at
their reset values during the walk. Run reset_core ends with a frame of spot
counts and a core reset 40 to 220 cycles into its roll, a second core reset
60 to 950 cycles into the walk after it, the register read-back and two spot
frames checked against the model.

3 Window row select
~~~~~~~~~~~~~~~~~~~

Run fit moves the window to an even column origin with a one-pixel frame and
then fits nine pixels on odd window rows, with unequal neighbours along x,
exactly against the model. The case checks which bank each class reads in
that layout. The row-select survivor passes it, as the analysis in section 5
expects, while the same fault applied also to the column and value selects
fails run fit at 27 us, on one of its first fits.

4 Weight lanes off the quarter grid
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the random start, run reset_evt no longer caught mutant 7 (bit 6 of
square_x dropped from the distance sum of lane 1), which its old random
traffic had caught by chance. The weight probes of run fit sat on centres
on the quarter-pixel grid, where each squared offset is a multiple of 256
and bits 7 to 0 of the squares never reach the distance code. Because
dx = 64x - center_x, bits 6 to 0 of dx^2 are the same for every pixel. Two
new probes place the centroid of three pixels (128 counts) at 53/64 and
17/64 of a pixel from a pixel centre, then at 57/64 and 15/64, which sets
bits 5 and 6 of dx^2 and of dy^2 on every probe pixel. Mutant 7 is now
caught in run fit.

5 Survivors that remain
~~~~~~~~~~~~~~~~~~~~~~~

The four survivors of B2 change no output under any input that the
specification allows. The lost resets and the row select were also tried on
copies of the RTL, and every reset run and run fit passed with them.

==========================================  ===========================================================================
Survivor                                    Cause at signal level
==========================================  ===========================================================================
slot_accum close_final never reset          Its flop loads close_stage at every core_clk edge. close_stage is held at 0
                                            by core_rst_sync_n, which falls asynchronously and rises only at the
                                            second edge after core_rst_n rises. At least that edge loads
                                            close_final with 0 while bank_waiting and bank_oldest are still held, so
                                            both designs leave reset with close_final at 0, however short the
                                            reset. Only in scan_mode, where the synchronizer is bypassed, could a
                                            reset with no clock edge show the fault, and the specification
                                            requires running clocks and at least 200 ns of reset.
window_sum add_row bit 0 stuck at 0         Class 3 takes its row from source_row[{~window_y[0], 0}] in place of
                                            source_row[{~window_y[0], ~window_x[0]}], which differs only when
                                            window_x[0] is 0. Then x_half, row_offset, column_offset and newest_hit
                                            are equal for the two banks, and rows of older frames come from the
                                            shared tag_row, so source_row is equal for both banks in every cycle.
                                            The row select depends on addresses alone, and no count changes it.
roll_ctrl roll_write_addr never reset       In reset its flop loads init_next[7:0], which is 1, so the walk clears
                                            word 1 twice, then 2 to 255 and 0 onward. Word 0 is cleared at steps
                                            256, 512 and 768, and step 1023 reloads the address to 0 as in the RTL.
                                            No event reaches the map during the walk and frame strobes are ignored,
                                            so the map and every register are equal when init_busy falls.
cfg_bridge read data bit 29 stuck at 0      Only the five counters can read 1 in bit 29 (ID reads 0 there and no
                                            field is wider than 17 bits). The fastest, UPDATE_DISCARDS, gains at
                                            most four a word, 250 million a second at the full word rate, so 2^29
                                            counts take 2.1 s of operation. The sign-off simulator runs about
                                            650 us of the RTL a second, so one run would take close to an hour
                                            against the limit of 40 s, and a write can only clear a counter.
==========================================  ===========================================================================

6 Results
~~~~~~~~~

Run G1 (``--only gatesim`` on the bench of commit e04e357, before the
off-grid probes) passed 24 of 24 items in 699 s, and run G2 on the bench of
commit f2cf723 passed 24 of 24 in 818 s. Bench times are those of the
sign-off command's simulator as printed in its logs. They move with the
load of the machine: run slots, which did not change, took 3.1 s in S2,
3.6 s in B2 and 4.5 s in B3, where all runs took 9.1 s.

=================================  ==========================  ==========================
Figure                             S2 (2744de8)                B2 (d47c8fd)
=================================  ==========================  ==========================
Mutants, all modules               25 of 30                    26 of 30
Mutants, control logic             18 of 20                    18 of 20
Scan gates in the draw             kept out                    2 drawn, both caught
Line and branch coverage           99.58%, 97.82%              99.58%, 98.37%
Bench runs                         12                          12
Bench time, all runs               6.0 s                       7.4 s
Gate-level runs                    pass (S2)                   pass (G1, G2)
=================================  ==========================  ==========================

The whole sign-off was not rerun, so the layout checks stand at S2. The
draw of control logic keeps its two survivors of S2 (a bit of the queue's
pixel write enable and a bank_oldest value), which the bar of 14 allows.
