===========================
Whole sign-off of the block
===========================

Run S1 was the first whole run of the sign-off command on the routed
layout, in modes func and shift at ss_100C_1v60, tt_025C_1v80 and
ff_n40C_1v95 (``signoff run signoff/pcr.toml -j 10``, 25 minutes). It ended
SIGNOFF FAIL with 27 checks passed and three failed::

    FAIL  structure    5 of 6 items passed, 19 s
            fail unread_input: 15 unread inputs not listed under [[allow]]
            what = "unread_input": cfg_wdata[17], cfg_wdata[18], ...
    FAIL  mutants      3 of 4 items passed, 1316 s
            fail all: 83.333 % (at least 85), 25 of 30 caught
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for pcr

The unread inputs are the write data bits above the widest register field
(17 bits); they are now listed under [[allow]] with that reason. The record
failed because no run had been recorded yet, so run S2 was made with
--record. The mutant draw's five survivors were read one by one:

======================================  ====================================================================================
Survivor                                Why no port shows it
======================================  ====================================================================================
slot_accum close_final never reset      clocked to 0 from a register held in reset during the two edges of the reset release
window_sum add_row bit 0 stuck at 0     the two banks it swaps present the same rows
roll_ctrl roll_write_addr never reset   the walk writes each map word four times
cfg_bridge read data bit 29 stuck at 0  only a counter past 2^29 sets that bit
scan_mode pin of one scan input gate    scan mode only; the scan shift simulation covers the gates
======================================  ====================================================================================

Two earlier survivors were caught by better runs before S1 (a long hold of
slot_ready that takes SYMBOL_DISCARDS past 2^17, and a weight probe at
exact distance codes). The remaining miss stands in signoff/pending.

Excerpts of S1, all other checks::

    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  crossings    9 of 9 items passed
    PASS  slack        48 of 48 items passed
    PASS  clocks       16 of 16 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          11 of 11 items passed
    PASS  ir           2 of 2 items passed
    PASS  goals        1 of 1 items passed
    figures: synth_cells=26468 core_area_um2=4.3735e+06 cell_area_um2=3.4295e+05
             power_mw=81.535 setup_slack_ns=0.99779 hold_slack_ns=0.11537
             ingest_per_lane=1 bench_report_cycles_max=334

Slack, power and the ingest figure rest on typical-only SRAM views at every
corner and are estimates on the SRAM paths. IR drop was 0.26% (4.65 mV) at
the workload's power with each SRAM counted at 4 mW.

Run S2 repeated the whole run at commit 2744de8 with the unread inputs
allowed, the mutant miss in signoff/pending and --record, which wrote
runs/signoff.csv. Its figures equal those of S1::

    OPEN  mutants      3 of 4 items passed, 1251 s
            fail all: 83.333 % (at least 85), 25 of 30 caught [open: ...]
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN pcr (not signed off): 28 passed; open: mutants; not
    applicable: frozen, rebuilt, levels, faults, record
