=====================================
Spare islands and decap, release 1.3
=====================================

Runs V1 to V4 built release 1.3's layout (make spare-finish, six threads)
from release 1.1's sources with the version patch, in 1.1's core and with
1.1's pins. Each stage of the flow took seconds to two minutes, so every
change below was judged on a full layout or, for the islands alone, on the
scan stage's count.

1 Decap and the repair after routing (V1, V2)
----------------------------------------------

V1 put decap into every free site at the end of the global route step, as
planned, and routed clean (no overflow, no DRC or antenna marker). The
repair stage on the routed layout then found 9 slew or load misses,
inserted one buffer and resized one cell, and its legalization found no
free site for them::

    [WARNING DPL-9537] On the routed layout 24382 cell(s) moved over 12 rows,
    decap_68711 by 1719.2 um, since no place was free nearer.
    eco: before setup +0.958 ns at ss, hold +0.105 ns at ff, 9 slew or load misses
    eco: after  setup +0.428 ns at ss, hold +0.105 ns at ff, 3 slew or load misses

The stage now records every cell's master before it repairs, takes out the
decap within 10 um of each new or resized cell, and locks every other cell
during legalization (flow/procs.tcl, make_room_for_repairs; used by the
repair stage only where the settings name decap). V2::

    repair: 2 new or resized cells, 35 decap cells taken out beside them
    eco: after  setup +0.958 ns at ss, hold +0.105 ns at ff, 0 slew or load misses

2 Coverage (V2, V3)
-------------------

V2 had 84 islands: 54 from the staggered grid (pitch 175 um) and 30 added
where a sample of the sites (every fourth row, every 10 um) lay beyond
200 um. The spare check, which judges every site exactly per row, failed
it::

    check coverage: FAIL 60: row at y 1716.32: x 556.37 to 574.77, 41 sites, worst 209.41 um; ...
    figure reach: worst site 209.41 um from spare_i57, at (565.57, 1717.68); 741 of 2110222 sites beyond 200.0 um

The uncovered sites were slivers at the top and bottom rows of the edge
channels, beside the macros' corners, and along a few diagonals between
islands, all between the sampled rows. The island step now judges every
site exactly, the same way (V3), and reached full coverage with 97
islands. With the first island mix (three tie cells, a buf_8, a two-drive
inverter, NAND and NOR, 111 um2) that is 11,021 um2, 3.04% of the
standard-cell area, over the 3% bound.

3 Island mix and pitch (V4)
---------------------------

The island's far corner counts against the 200 um, so a narrower island
reaches farther. The island lost its third tie cell and took a buf_6 for
the buf_8 (104 um2, about 21 um wide), and the grid pitch was measured at
the scan stage:

=========  =======  ==========  ==========
Pitch      Islands  Spare area  Share
=========  =======  ==========  ==========
165 um     94       9,981 um2   2.77%
175 um     91       9,701 um2   2.69%
185 um     105      11,154 um2  3.08%
=========  =======  ==========  ==========

A pitch of 175 um leaves 25 um of the reach for the island and its step
off the grid point, and 185 um leaves too little, so the added islands
outnumber the grid's saving. V4 (commit 558c4cc) has 91 islands, 54 on
the grid and 37 added, eight of them with a second flop near the register
region. The review's estimate of 45 to 75 islands counted the distance to
an island's centre and did not count the edge channels under and over the
macros, which the grid cannot reach.

The final layout passed every rule of the spare check
(make spare-check-islands)::

    check islands: PASS 91 islands, each with tie0, dff0, inv0, nand0, nor0, aoi0, tie1, oai0, mux0, xor0, buf0, dly0, diode0; 8 also with dff1
    check coverage: PASS 2110222 sites within 200.0 um of a whole island; worst site 199.69 um from spare_i35, at (1394.95, 926.16)
    check ties: PASS 2224 spare inputs on 182 tie nets, each low output driving its own island alone
    check outputs: PASS 1100 outputs open
    check area: PASS 9700.6 um2 of 359987.8 um2, 2.69 % (limits 1.5 % to 3.0 %)
    check version: PASS eight ties read 0x02
    check decap: PASS 154981 cells, 1851469.5 um2, clear of 91 islands by 5.0 um and of 8 channels

4 Figures
---------

The figures of the four runs are listed below. Setup and hold are the
repair stage's, on the timer that follows sign-off.

===  =======  =====================  ==========  =============  ==========  ==========
Run  Islands  Spare area             Decap       Setup at ss    Hold at ff  Reach
===  =======  =====================  ==========  =============  ==========  ==========
V1   84       9,542 um2              154,846     +0.428 ns      +0.105 ns   not judged
V2   84       9,542 um2 (2.65%)      154,846     +0.958 ns      +0.105 ns   209.41 um
V3   97       11,021 um2 (3.04%)     not built   not built      not built   200 um
V4   91       9,701 um2 (2.69%)      154,981     +0.880 ns      +0.096 ns   199.69 um
===  =======  =====================  ==========  =============  ==========  ==========

V4's utilization is 45.27% (make spare-check-final). Its clock check
(make spare-check-clocks) gives 2.935 ns of insertion and
0.450 ns of skew at ss_100C_1v60, with 118 hold buffers (0.14% of the
cell area), and no group of the schedule needs an offset.

5 Sign-off (S11, S12)
---------------------

S11 ran ``signoff run signoff/pcr_spare.toml -j 6`` on V4's layout, beside
other runs (1 h 20 min). Every check passed but the record, since
runs/signoff.csv had no row for pcr_spare yet::

    PASS  constrained  19 of 19 items passed
    PASS  mutants      2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for pcr_spare: run once with --record, and commit it
    SIGNOFF FAIL pcr_spare (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

Its figures are listed below.

===========================================  ======================
Figure                                       S11
===========================================  ======================
Setup, func, ss_100C_1v60                    +0.884 ns
Setup (recovery), shift, ss_100C_1v60        +13.351 ns
Hold, ff_n40C_1v95                           +0.095 ns
Utilization                                  45.27%
Static IR drop                               0.26% (4.75 mV)
Power on the workload (estimate)             84.4 mW
Coverage, lines and branches                 99.59%, 98.39%
Mutants caught, drawn and control            26 of 30, 18 of 20
Gate-level runs                              24 of 24
Ingest per lane, frame boundary to centre    1.0, 334 cycles
===========================================  ======================

The spare flops, whose clock is tied low, passed the constrained, clocks
and crossings checks with no entry in the configuration. The four
surviving mutants are those of releases 1.0 and 1.1 (5, 8, 25, 29), and no
mutant was drawn in the version wrapper. S12 ran the checks that give the
recorded figures with --record, on the same layout, and wrote the
``pcr_spare`` rows of runs/signoff.csv.
