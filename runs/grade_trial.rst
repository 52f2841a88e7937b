==============================
90 MHz grade: trial and levers
==============================

The grade is release 1.1's function with core_clk at 11.111 ns. Before any
fix was chosen, two layouts were timed at that period: release 1.1's routed
layout as it is (run N4, ``make grade-paths-release``), and a trial that
takes release 1.1's RTL unchanged through synthesis at 11.111 ns, the
release's floorplan with 1.1's core, scan, placement, the clock tree,
routing and the repair stage (run N1, ``make grade-paths-placed
grade-paths``). Run N5 is the same flow once the pins were taken from 1.1's
table (section 5), and its layout is the grade's. Both runs time func mode at
ss_100C_1v60 with the SDC of the grade (constraints/pcr90_func.sdc), OCV,
uncertainty, scan flops and clock gates in. The placed trial is timed with
placement parasitics and ideal clocks, both routed layouts with the
extraction and the scene set-up that follow sign-off (flow/signoff_timing.tcl,
the timer of runs/timer_correlation.rst). scripts/path_groups.tcl reports the
worst setup path of each group that the grade's plan names.

1 Path groups
-------------

The table gives the worst setup slack of each group, in ns.

==============  ==================================================  ===========  ===========  ===========  ===========
Group           Endpoints                                           1.1 at       Trial,       Trial,       Grade,
                                                                    11.111 (N4)  placed (N1)  routed (N1)  routed (N5)
==============  ==================================================  ===========  ===========  ===========  ===========
weight_square   weight lanes' square_x, square_y                    -1.248       +1.001       +0.784       +0.776
weight_count    weight lanes' weight_value                          -1.240       +0.968       +0.631       +0.901
window_tree     window_sums                                         -0.341       +1.894       +1.255       +1.640
update_newer    forward_newer.D, the update loop's own register     +7.396       +6.550       +6.593       +6.472
update_loop     newer_count.D, the increment inside the loop        +0.863       +2.802       +2.384       +2.622
update_din0     map macros' din0                                    -0.004       +1.755       +1.472       +1.518
slot_ready      registers behind slot_ready (6.0 ns budget)         -0.082       +1.427       +0.810       +0.920
slot_outputs    slot_valid, slot_data (5.3 ns budget)               +3.500       +4.328       +3.399       +3.482
pointing        ptg_* (6.7 ns budget)                               +1.320       +2.287       +1.470       +1.472
core_reset      release from u_core_rst_sync.stage_2                +0.205       +4.045       +2.707       +3.080
fit             registers of the spot fit                           -1.164       +1.075       +0.861       +0.847
hist_read       history read data, half period                      +3.069       +3.001       +3.461       +3.768
map_read        map read data, half period                          +3.555       +3.777       +3.635       +3.631
any             every path                                          -1.248       +0.962       +0.631       +0.776
==============  ==================================================  ===========  ===========  ===========  ===========

Release 1.1's layout misses by the amounts that the grade's plan predicted
(square -1.248 against about -1.24, window tree -0.341, din0 -0.004,
slot_ready -0.082), and the fit, which the plan did not list, misses by
1.164 ns (u_spot_fit.total[1] to total[16], the window total's adder). The
trial meets every group. Its worst path, +0.631 ns, runs from the square
registers to weight_value through the distance sum and the fifteen
threshold compares. In the grade's layout (N5) the worst path, +0.776 ns,
is the square itself, from the centre registers.

2 Cause
-------

Release 1.1 was synthesized for 13.333 ns and was met there with 0.21 ns to
spare by synthesis's own estimate, so its adders and sizes were chosen for
area wherever 13.333 ns allowed. At 11.111 ns synthesis keeps the same
operator structure (the square is still a 22-bit sum of seven rows, from
the one's-complement form of the RTL) but sizes the square's rows up,
builds its 13- and 14-bit sums in their fast forms where 1.1 took the small
ones, and takes the square's output from 10.567 to 10.286 ns in its
estimate. In release 1.1 the worst path from slot_ready runs through
slot_out's bank release to slot_accum.bank_oldest, 3.770 ns from the pin to
D through an and-gate chain and two rebuffers; in the trial that path is
rebuilt, and the worst one ends at a slot_data register, 2.897 ns from the
pin to D.

The log lines behind it:

::

    1.1:   [FLOW-040] 27010 cells, 5720 of them registers, area 1857466.9; the clock of 13.33 ns is met with 0.21 ns to spare
    grade: [FLOW-040] 28328 cells, 5720 of them registers, area 1865844.9; the clock of 11.11 ns is met with 0.001 ns to spare
    repair (N1): eco: before setup +0.631 ns at ss, hold +0.085 ns at ff, 0 slew or load misses
    repair (N1): eco: nothing to repair; the routed layout is passed on unchanged

3 Levers
--------

Every group closes with the first lever, synthesis and placement at the new
period. No RTL change and no scheduled offset is needed, so the grade's RTL
is release 1.1's RTL byte for byte and the grade's function is 1.1's by
construction. The plan's RTL changes for the weight lanes' square and the
update loop were planned for the case that synthesis could not carry them;
the trial shows that it can, with +0.784 ns on the square and +6.593 ns on
forward_newer.D, and the grade does not take them. The skew schedule's
three candidate groups are measured at every corner in
runs/grade_schedule.rst; none needs an offset.

4 Area
------

The grade keeps release 1.1's core (2,560.36 x 1,708.16 um), so each square
micron of cells raises its utilization. The table gives the standard-cell
area without fill and taps after each stage (make grade-areas, run N5).

==========================  ============  ============  ============
Stage                       Release 1.0   Grade (N5)    Difference
                            (um2)         (um2)         (um2)
==========================  ============  ============  ============
Synthesis and scan swap     315,405.0     325,803.7     +10,398.7
Placement and its repair    329,901.4     343,902.3     +14,000.9
Clock tree and its repair   347,245.5     362,596.5     +15,351.0
Routing (hold, antennas)    348,126.4     363,889.0     +15,762.6
Repair after routing        348,126.4     363,889.0     +15,762.6
==========================  ============  ============  ============

Release 1.1 ends at 349,078.5 um2 (952 um2 of ECO logic over 1.0), so the
grade spends 14,810 um2 more than 1.1. By lever: synthesis at the new
period about 9,450 um2 (the scan netlist's growth less the ECO's own
cells), placement repair 3,600 um2 and the tree and its repair 1,350 um2
more than in 1.0, and routing's hold and antenna cells 410 um2 more. Hold
buffers are 109 cells (447 um2, 0.12%) against 76 in 1.1, and repair after
routing adds nothing. Utilization is 45.36% against 45.03%: the grade uses
0.34 of the one point that its area budget allows (a point is 43,735 um2 of
this core). The trial N1, whose pins were placed freely, ended at
358,195 um2 and 45.23%.

5 Pins
------

Run N1 placed its pins with the release's own pin placer, which orders the
pins of each edge region by the netlist, so the grade's pins came out at
other places than 1.1's. ``make grade-check-outline``, which compares the
grade's abstract with 1.1's, failed:

::

    check outline: FAIL pin cfg_rdata[16]: ... met2 RECT 1261.480 1729.435 1261.620 1729.920 against ... met2 RECT 1265.160 1729.435 1265.300 1729.920
    check outline: FAIL 265 differences against pcr.lef

The sign-off run started on N1's layout (N3) was stopped after its first
five checks. The floorplan now takes every signal pin from a table of 1.1's
pins (grade/pins.tcl, written by ``make grade-pin-table`` from 1.1's
abstract), drawn on the database with 1.1's exact shapes; a first attempt
with place_pin moved each pin's ends by 2 nm on shapes of an odd number of
database units, which the check also caught. Run N5 rebuilt the grade from
the floorplan on, and its abstract equals 1.1's:

::

    check outline: PASS SIZE 2580.6 BY 1729.92 ;, 293 pins and their 1127 items equal to build/eco/handoff/pcr.lef

6 What was not run
------------------

The trial's RTL alternatives (distance terms computed at the centre's
hand-over, compares moved into the issue cycle) were not written, since no
path needs them. The figures on SRAM paths (update_din0, hist_read,
map_read) rest on the macros' typical-only Liberty and are estimates.
