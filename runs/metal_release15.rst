===============================================
Release 1.5, closing the metal-only change, X29
===============================================

Release 1.5 is release 1.4's function, RTL, bench and ID version (0x03) on
the same metal spin of release 1.3, in which no base layer differs, with the
layout of the change closed (Vryheid-PCR specification, sections 17.6 and
17.7). Run X29 is ``make metal-stage THREADS=6`` at commit 5e0ea12, which
took 97 s on release 1.3's database after ``make metal-base-check`` had
found it equal to the digest of release run S13's layout. Configuration
``pcr_metal`` now builds this layout. Release 1.4's layout (run X24) is
rebuilt by ``make metal-stage THREADS=6`` in a clone of commit c21b80f, and
runs/metal_release14.rst keeps its runs.

1 Cause
=======

Release 1.4 left two nets by the register bridge over the slew or load
limit at ss. Write-data bit 7 drove the spare delay cell spare_i85_dly0,
whose output carried about 600 um to lane_off[3]'s write mux spare_i25_mux0
(2.02 ns against 1.5 ns on X24's timer), and the select of that mux came
from the CONTROL decode's nand2_1 ``_28805_`` (1.68 ns). The stage of
release 1.4 handed out its three kinds of repeater (buffer, inverter pair,
delay cell) net by net after the first route, each within 140 to 200 um of
its driver. The buffers, delay cells and inverters of islands 34, 76, 85 and
42, the four nearest to the bridge, therefore went to the first nets that
reached them, although stronger spares farther away could have served those
nets, and nothing near was left for the last two.

The release 1.5 plan review found two more faults in that approach
(findings R1 and R3, design review cases 41 and 43). The 1x logic gates
still free in the islands allow only 45 to 50 fF at ss, half a delay cell's
101 fF, so handing them out before delay cells would not have closed the
two nets. The count made before layout estimated 17 repeaters from
places guessed before the stage's assignment, while the stage used 21,
because it counted the same free spares for overlapping regions and an
inverter pair as one.

2 Fix
=====

The stage now plans the repeaters of the whole change at once, before the
first route, on its own assignment of the change's cells (metal/repeaters.py,
Vryheid-PCR specification, section 17.6). The load of every net of the
change is estimated at ss from the places of its pins at 0.19 fF/um, and a
net over 85% of its driver's maximum load gets a chain of free spares. The
nets with the farthest loads are planned first. Among the chains of a net,
the one with the fewest stages is taken, then the one of the strongest
kinds, then the one with the shortest wire. The kinds are ranked by the
maximum capacitance of the slow corner's Liberty, in the classes of section
17.6, as the stage printed them::

    metal: repeaters: kinds by drive at the slow corner: buf0 495.3 fF, inv0 209.7 fF, dly0 100.7 fF, nand0 93.4 fF, nor0 50.4 fF, xor0 45.8 fF, aoi0 44.9 fF, oai0 47.6 fF
    metal: 75 nets of the change counted for repeaters
    metal: repeaters: 22 nets over their driver's reach, 22 served, 0 short; repeaters buf0 14, inv0 3, dly0 6, nor0 1
    metal: 22 nets repeated before the first route

Write-data bit 7 now drives spare_i35_buf0, 218 um from its flop, and that
buf_6 carries 745 um to spare_i25_mux0. The CONTROL decode's nand2_1
``_28805_`` keeps its near loads and drives spare_i34_dly0 for the far
select. The one logic gate of the plan is spare_i76_nor0, driven through B
with A on its island's LO tie. It feeds spare_i34_inv0 in the chain of net
``_10954_``, which runs from read-data bit 6's nand4_1 ``_32544_`` to the
read mux spare_i88_mux0.

Three rules guard the gate repeaters (findings R2, R4 and R5). The stage's
list of spares in use has a sixth column, tied, which names the side pins
that a gate repeater keeps on its island's tie (A=LO for spare_i76_nor0).
The stage guard, the spare check (scripts/check_spares.tcl) and the budget
judge read that column. A chain that holds a logic gate never carries a
scan data pin. After the first route every chain is timed at ss, and a
chain under +0.2 ns of setup is taken out and its net planned again.

3 Run X29
=========

After the first route no net missed a slew or load limit and no chain fell
under +0.2 ns of setup, so no chain was refused and no repair round ran.
No spare delay cell was needed for hold and no diode for antennas. The
stage's log gave::

    metal: 0 nets break the antenna rule
    metal: 0 nets miss a slew or load limit after the first route
    metal: 151 nets touched, wire length 7878.7 um before, 34651.1 um after, +26772.4 um added
    metal: 281676 cells, none added, moved, resized or removed
    metal: after  ss_100C_1v60  setup +0.890 ns  hold +0.445 ns
    metal: after  ff_n40C_1v95  setup +5.173 ns  hold +0.094 ns
    metal: change ss_100C_1v60  setup +1.378 ns  hold +0.734 ns through its spares
    metal: change ff_n40C_1v95  setup +9.541 ns  hold +0.167 ns through its spares
    metal: 0 spare delay cells used for hold
    metal: verdict PASS

Setup and hold are the worst over both modes. The change uses 64 spares:
its 40 logic spares as in release 1.4 (7 flops, 11 muxes, 10 NAND, 6
inverters, 4 AND-OR-invert, 2 NOR) and 24 repeaters (14 buffers, 6 delay
cells, 3 inverters, 1 NOR). The 1,127 spare cells left free, the 182 tie
cells among them, are in metal/spare_table.tsv, issued again for release
1.5.

The layouts of release 1.4 and release 1.5 are compared below. The stage's
figures come from runs X24 and X29. The slews come from the repeater table
of section 4, which reads them at the loads of release 1.5's repeaters on
both layouts.

==============================================  ==================  ==================
Figure                                          1.4 (X24)           1.5 (X29)
==============================================  ==================  ==================
Nets over a slew or load limit at the end       2                   0
Worst slew at 1.5's repeater loads, ss          2.015 ns            1.194 ns
spare_i25_mux0/A0, write-data bit 7             2.015 ns            0.429 ns
spare_i25_mux0/S, select from the decode        1.682 ns            1.079 ns
Spares used                                     63                  64
Spares used as repeaters                        23: 12 buf_6, 7     24: 14 buf_6, 6
                                                dlygate4sd3_1, 2    dlygate4sd3_1, 3
                                                pairs of inv_2      inv_2, 1 nor2_1
Nets rerouted                                   150                 151
Setup slack, func, ss, stage's timer            +0.866 ns           +0.890 ns
Hold slack, ff, stage's timer                   +0.093 ns           +0.094 ns
==============================================  ==================  ==================

The new registers took the same spare flops, clock leaves and chain links
as in X24, since the assignment is release 1.4's (the stage's
``new_flops.txt``). Recovery and removal of every new reset pin, and hold at
its data and scan data pins, in both modes at ss and ff, are listed below
(the stage's ``new_registers.txt``, worst over the seven registers).

======  ======  ============  ===========  ============  ===============
Mode    Corner  Recovery      Removal      Hold at D     Hold at SCD
======  ======  ============  ===========  ============  ===============
func    ss      +5.410 ns     +4.041 ns    +1.904 ns     +0.578 ns
func    ff      +10.306 ns    +1.371 ns    +0.534 ns     +0.104 ns
shift   ss      +14.731 ns    +5.091 ns    +1.904 ns     +0.578 ns
shift   ff      +20.453 ns    +1.779 ns    +0.534 ns     +0.104 ns
======  ======  ============  ===========  ============  ===============

The lane gating's paths, to the four event-valid registers at the FIFO's
output, before and after the stage (worst over the scenes, the stage's
log) are these:

==========================  =====================  =====================
Endpoint                    Setup                  Hold
==========================  =====================  =====================
word_event_valid[0]/D       +7.137 -> +4.601 ns    +0.235 -> +0.640 ns
word_event_valid[1]/D       +7.282 -> +5.173 ns    +0.213 -> +0.647 ns
word_event_valid[2]/D       +6.573 -> +3.670 ns    +0.222 -> +0.614 ns
word_event_valid[3]/D       +5.645 -> +4.128 ns    +0.224 -> +0.476 ns
==========================  =====================  =====================

The worst read-data pin went from +5.936 to +1.378 ns of setup
(``_32390_/B1``, behind spare_i76_dly0), against +1.922 ns in X24.

4 Repeaters
===========

runs/metal_release15_repeaters.tsv lists the 24 repeaters, one row for each
stage, with its output wire, its load, the worst slew at its loads and the
worst setup at ss through it. It was written by ``make metal-repeater-table
METAL_14_DB=...`` (scripts/repeater_table.tcl) from X29's layout and, for
its last column, from release 1.4's final database in the clone of release
run S17. Slews are the worst over the timer's scenes, which ss sets. The
rows that matter most are listed below.

===========================  ==============  =========  =========  =================  =========  ==========
Net                          Repeater        Wire (um)  Load (fF)  Worst load pin     Slew (ns)  Setup (ns)
===========================  ==============  =========  =========  =================  =========  ==========
u_cfg_bridge.reg_wdata[7]    spare_i35_buf0  745.4      135.2      spare_i25_mux0/A0  0.429      +8.718
``_07197_`` (``_28805_``)    spare_i34_dly0  365.7      72.2       spare_i25_mux0/S   1.079      +3.811
``_10954_``                  spare_i76_nor0  74.2       18.0       spare_i34_inv0/A   0.634      +2.902
``_10954_``                  spare_i34_inv0  562.7      95.2       spare_i88_mux0/A0  0.684      +2.902
``_21287_``                  spare_i42_dly0  352.2      80.2       spare_i76_nand0/A  1.194      +4.279
``_07198_`` (``_28806_``)    spare_i41_buf0  1636.3     323.3      spare_i88_mux0/S   1.060      +3.251
``_10799_``                  spare_i76_dly0  319.0      53.7       spare_i41_mux0/A0  0.810      +1.378
===========================  ==============  =========  =========  =================  =========  ==========

The largest load, 323.3 fF on spare_i41_buf0, is the seven far selects of
the CONTROL decode's inverter ``_28806_``, within buf_6's 495 fF. The worst
slew, 1.194 ns, is at spare_i76_nand0/A behind spare_i42_dly0. The worst
setup through a repeater is +1.378 ns, through spare_i76_dly0, and every
chain is above +0.2 ns. The nor2_1 stage drives 18.0 fF, within its 50 fF.

5 Checks
========

The project's own checks listed below ran on X29's layout and passed, and
every bad input among them failed as it must.

================================  =====================================================
Target                            Result
================================  =====================================================
metal-stage-check                 verdict PASS
metal-check-clocks                core_clk insertion 2.937 ns at ss (limit 3.5 ns),
                                  skew 0.452 ns outside the schedule (limit 0.6 ns),
                                  clock pin slew 0.142 ns at most at tt
metal-check-final                 chain trace with lengths 827 828 830 830 827 826 692
                                  67, 5,727 scan flops, each chain in one domain, 92
                                  free spare flops passed over
metal-trace-bad                   fails on spare_i25_dff0 moved into chain 7 (cfg)
metal-scan-sim-final              8 chains shifted, SCAN PASS
metal-xsim                        control outputs known after reset, XSIM PASS
metal-check-spares                64 spares in use, none with an open output, and 1
                                  gate repeater with exactly its listed side pins on
                                  its own island's ties
metal-check-spares-bad            fails on ties with spare_i00_inv0/A moved onto
                                  net2000
metal-check-spares-repeater-bad   fails on spares in use with spare_i76_nor0/B moved
                                  onto spare_i76_tie0_low (new)
metal-base-bad                    fails on a copy of the base with one cell moved
metal-masks                       li1, mcon, met1 to met4 and their vias changed, cells
                                  and base layers as in the digest of S13
metal-masks-bad                   fails on poly
metal-budget-check                the change's count equals metal/spare_budget.tsv
metal-budget-used                 64 spares and 151 nets within the budget
metal-budget-used-bad             fails on cells nand, 10 used of 3
metal-count-check                 the stage's count equals metal/repeater_count.tsv,
                                  22 nets
metal-count-replan                the committed setup planned again gives the
                                  committed table
metal-count-bad                   21 of 22 nets served with the logic-gate kinds
                                  barred, 1 short in region spare_i42 (new)
metal-repeat-drill                3 chains refused under a bar of +3.0 ns (run X30,
                                  below) (new)
metal-table-check                 1,127 free spare cells as in metal/spare_table.tsv
metal-table-check-bad             fails on spare_i18_nand0 listed as free
================================  =====================================================

The budget judge gave these rows for the repeaters and repairs::

    budget: repeater buf     14 used of  14
    budget: repeater dly      6 used of   6
    budget: repeater inv      3 used of   3
    budget: repeater nor      1 used of   1
    budget: hold     dly      0 used of  16
    budget: antenna  diode    0 used of  17
    budget: nets     151 rerouted of 323
    budget: PASS 64 spares and 151 nets within the budget

The two new bad inputs ended as follows. Region spare_i42 is the register
bridge's::

    check in_use: FAIL 1: spare_i76_nor0/B is on tie net spare_i76_tie0_low but not listed as tied
    repeaters: SHORT in region spare_i42: 1 nets without a chain of free spares: _10954_

A subset of sign-off's checks (frozen, electrical, slack, corners, routing,
antenna, clocks and placement) was run on X29's layout before sign-off
proper, as a trial and not as a numbered run. Every check passed but one
item of electrical, the pending row that tb/pending held for release 1.4's
two nets, under which nothing was left to fail::

    fail pending/*: nothing fails under the pending row pcr_metal:electrical: remove the row

Both rows of release 1.4 were then removed from tb/pending, which is now
empty.

6 Failed or unchecked
=====================

Nothing failed in X29 itself, and the one item that failed in the trial
subset of sign-off is given in section 5. The items below were not checked,
or were checked only in part.

- The plan used no nand2_1, xor2_1, a21oi_1 or o21ai_1 as a repeater and no
  HI tie net, so no layout has them. The spare check's rules for those forms
  ran only on a test copy of release 1.4's layout, edited by hand in a
  scratch folder.
- The refusal of a chain under +0.2 ns of setup never fired in X29. Its
  drill (run X30, section 7) shows it firing only with the bar raised to
  +3.0 ns, so a refusal at the released bar of +0.2 ns has not been seen on
  a real layout.
- The count is an estimate from the places of the pins, at 0.19 fF/um and
  an 85% margin. It is judged afterwards by the stage's own timer and by
  sign-off, and not by itself.
- The count before assignment still prints four groups short of free spares
  within 200 um (``make metal-budget-check``). The stage's own assignment
  does not see them as a shortage, so the line is for information only, and
  the count that stops the stage is the repeater plan::

      budget: 4 of 15 groups short of free spares within 200 um: g_lane[2] mux 6 needed, 2 within 200 um, all within 353 um; u_lane_dist dff 4 needed, 2 within 200 um, all within 229 um; u_pcr_regs nand 7 needed, 2 within 200 um, all within 309 um; u_spot_fit nand 3 needed, 1 within 200 um, all within 278 um

7 Run X30, the stage again and its repeat drill
===============================================

Run X30 is ``make metal-stage THREADS=6`` and then ``make
metal-repeat-drill THREADS=6`` at commit c494c11, in the work tree, into an
empty build folder. Between 5e0ea12 and c494c11 the stage's script gained
only the METAL_REPEAT_SETUP override of the bar, which the stage itself
does not set. The stage repeated X29: the same 22 nets with the same 24
repeaters, 151 nets touched, +26,772.4 um of wire, setup +0.890 ns at ss,
hold +0.094 ns at ff, verdict PASS.

The drill runs the same stage into a folder of its own
(build/metal/repeat-drill) with the bar raised from +0.2 ns to +3.0 ns of
setup at ss, and must refuse at least one chain and name it. It refused the
three chains with less than +3.0 ns through them, took 5 minutes, and
ended as it must::

    metal: spare_i76_dly0 refused on _10799_: setup +1.378 ns at ss through it, under +3.000 ns
    metal: spare_i76_nor0 -> spare_i34_inv0 refused on _10954_: setup +2.902 ns at ss through it, under +3.000 ns
    metal: spare_i85_dly0 refused on _10905_: setup +2.111 ns at ss through it, under +3.000 ns
    metal-repeat-drill: 3 chains refused under +3.0 ns, as they must be

With their spares barred, the plans of the three repair rounds found no
other chain for _10954_ and _10799_ (``SHORT in region spare_i42`` and
``spare_i76``), _10905_ was within its limits without a repeater, and the
drill's layout ended with 2 nets over a slew or load limit and the verdict
FAIL. That layout is the drill's alone and is not used.

8 Release run S19
=================

The release run S19 at commit c494c11 (runs/signoff_release.rst) rebuilt
release 1.5's layout byte for byte as in X30 and judged it with sign-off.
Electrical passed at every corner in both modes, 19 of 19 items (worst
slew at ss 0.9017 ns against 1.5 ns, at an SRAM address pin, and no pin
over its load), and so did frozen (0 cells added, removed, resized or
moved, 152 nets rerouted), equivalence, slack (setup +0.894 ns func and
+13.344 ns shift at ss, hold +0.094 ns at ff), clocks, DRC, LVS, antennas
and routing: 23 checks. Every own check of release 1.5 in make signoff
passed, with its bad inputs and the repeat drill failing as they must.

``pcr_metal`` is still not signed off. Its bench, coverage, gate-level,
power, IR drop and mutant checks failed because every build of release
1.4's bench, one C++ file of about 18.9 MB, ran past sign-off's 60-minute
time-out beside the other chains' builds, and goals and record failed for
want of the bench's figures. The configuration now sets patience = 5
(commit 9bbb4c0). Run S20, sign-off of release 1.5 alone with it, built
its first two benches in 65 and 67 minutes, within the new time-out, and
was stopped at the end of its session with no verdict
(runs/signoff_release.rst). A release run with it is still to be made.

