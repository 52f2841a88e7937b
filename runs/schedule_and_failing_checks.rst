===============================================
Skew schedule candidates and own-check failures
===============================================

Run K1 measured the skew schedule's candidate groups and the clock
insertion at the block's pins on the current layout (run R2/S2), with
``make check-clocks`` and ``make schedule`` at commit 7c0fad3, and ran the
failing cases of the clock check and of the final check. The layout was
not built again.

Schedule
~~~~~~~~

The schedule was an empty table, so the three candidate groups of the
specification were not in it. They now stand in flow/clock_schedule.tsv
with their sink patterns and the offset none, which the tree builds
nothing for and the clock check measures. ``make schedule`` times the
final database at ss_100C_1v60 with the clock check's parasitics and
finds the worst setup path from each group's sinks:

===========  =====  ================================================================  ==========  ==========
Group        Sinks  Worst setup path                                                  Slack (ns)  Realized
                                                                                                  (ns)
===========  =====  ================================================================  ==========  ==========
sram_read    8      u_hist[3].u_macro to u_window_sum.old_value[27], D                +4.403      +0.078
update_loop  312    g_bank[2].u_map_update.forward_newer to u_map[2].u_macro, din0    +1.777      -0.015
window_tree  105    u_window_sum.add_column[16] to u_window_sum.window_sums[959], D   +1.961      +0.037
===========  =====  ================================================================  ==========  ==========

No path fails, so no group takes an offset. The realized figure is each
group's mean insertion below that of the other sinks, which the tree
gives without any offset.

The tree's stamp now reads only the table's first three columns (group,
sinks, offset), so that new figures in the table rebuild nothing. The
tree step's new reading of rows without an offset was checked on the
table by itself; the tree was not built with it.

Insertion at the block's pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clock check now prints, for each functional clock and corner, the
earliest early and latest late arrival and the mean of each sink's
midpoint, over register and SRAM clock pins. At ss_100C_1v60::

    clock core_clk: insertion 2.698 to 3.440 ns, mean 3.075 ns over 4959 sinks (16 SRAM clock pins)
    clock evt_clk: insertion 1.743 to 1.981 ns, mean 1.860 ns over 692 sinks (0 SRAM clock pins)
    clock cfg_clk: insertion 1.192 to 1.325 ns, mean 1.259 ns over 67 sinks (0 SRAM clock pins)

The figures of every corner are in the integration datasheet, section 4.2.

Failing cases
~~~~~~~~~~~~~

Each case runs the check on a bad input, and each failed as it must.

=============================  ==========================================  ==================================
Target                         Bad input                                   Verdict
=============================  ==========================================  ==================================
check-clocks-bad               skew limit 50 ps                            skew FAIL, 0.459 ns
check-clocks-schedule-bad      sram_read asks 0.30 ns early, never built   offsets FAIL, 0.078 ns realized
check-clocks-insertion-bad     insertion cap 3.0 ns                        insertion FAIL, 3.440 ns
check-final-bad                40 % utilization, square core, hold         utilization, aspect and hold_cells
                               buffers under 0.1 %                         FAIL
=============================  ==========================================  ==================================

The lines of each::

    check skew: FAIL 0.459 ns over 4959 sinks outside the schedule (limit 0.050), 2.981 to 3.440 ns, mean 3.229
    check offsets: FAIL 1 scheduled of 3 groups, within 0.150 ns sram_read realized 0.078 for 0.300
    check insertion: FAIL 3.440 ns at g_lane[2].u_weight_lane.square_x[11]$_DFF_P_/CLK (limit 3.000), 4959 sinks, SRAM clock pins 3.037 to 3.365 ns
    check aspect: FAIL 1: core width over height 1.499, not 1.000
    check utilization: FAIL 1: 44.88 %, not 40 % within 1 points
    check hold_cells: FAIL 1: 0.27 % of cell area, limit 0.10 %

With the table's own rows, the clock check passes at every corner, and
check-final passes with the hold buffers now judged there too (182
buffers, 0.27 % of cell area). The hold slack that an offset would leave
at the fast corner is not reported, since no group has one.
