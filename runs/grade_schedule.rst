===========================
90 MHz grade: skew schedule
===========================

The schedule's candidate groups are those of the releases: the macros' read
clock pins, the update loop's registers and the window adder tree's
launching registers (grade/clock_schedule.tsv, written by ``make
grade-schedule-table``). An offset is planned only for a group that
launches a failing path, and is taken early from a group with slack to
give. The grade's layout (run N5) has no failing path at any corner
(runs/grade_trial.rst), so every planned offset is none and no offset is
built into the tree. The hold that an offset would cost at ff is therefore
zero for each group.

1 Table
-------

The table gives each group's worst setup path at ss_100C_1v60 without an
offset (``make grade-schedule``, run N5), the planned offset and the
realized one at each corner, which is the group's mean clock arrival
against the mean of all core_clk sinks outside the schedule (``make
grade-check-clocks``, run N5; positive is early). Each realized figure lies
within the 150 ps that the clock check allows for a group without an
offset.

===========  =====  ================================================  =======  =======  ======  ======  ======  =======
Group        Sinks  Worst setup path from the group                   Slack    Planned  Real.   Real.   Real.   Hold
                                                                      at ss    offset   ss      tt      ff      cost
===========  =====  ================================================  =======  =======  ======  ======  ======  =======
sram_read    8      u_map[3].u_macro ->                               +3.610   none     +0.066  +0.033  +0.023  none
                    g_bank[3].u_map_update.read_data[31]
update_loop  312    g_bank[3].u_map_update.forward_older ->           +1.400   none     +0.012  -0.003  -0.001  none
                    u_map[3].u_macro/din0[30]
window_tree  105    u_window_sum.add_column[1] ->                     +1.401   none     -0.081  -0.030  -0.017  none
                    u_window_sum.window_sums[646]
===========  =====  ================================================  =======  =======  ======  ======  ======  =======

2 Tree figures
--------------

The clock check reads these figures on the grade's routed layout (run N5).

==============================  ==================  ==================  ==================
Figure                          ss_100C_1v60        tt_025C_1v80        ff_n40C_1v95
==============================  ==================  ==================  ==================
core_clk insertion, all sinks   2.266 to 2.967 ns   1.248 to 1.631 ns   0.826 to 1.077 ns
SRAM clock pins                 2.538 to 2.903 ns   1.394 to 1.594 ns   0.927 to 1.053 ns
skew outside the schedule       0.463 ns            0.252 ns            0.164 ns
mean arrival                    2.632 ns            1.438 ns            0.954 ns
==============================  ==================  ==================  ==================

The latest sink is 2.967 ns at ss, 0.533 ns under the 3.5 ns cap, and the
skew is 0.463 ns of the 0.6 ns allowed. The tree is the release's, built by
the same script on the grade's placement, with 4,977 sinks.

3 Notes
-------

The realized figures are the tree's own spread, since no group is tapped
apart. The update loop's own register-to-register loop (forward_newer back
to newer_count and forward_newer) could not gain from an offset on its
group in any case, since both ends move together; at +2.622 ns
(newer_count.D) and +6.472 ns (forward_newer.D) it meets the period alone.
The figures on the read groups rest on the SRAMs' typical-only Liberty and
are estimates.
