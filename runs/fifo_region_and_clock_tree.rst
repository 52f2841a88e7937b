=====================================
Event FIFO region and the placed tree
=====================================

Run R3 (commit 1f1d0ba, six threads, ``make layout``) is the first layout
with the event FIFO's strip region and the clock tree placed to its leaves.
It is compared with run S3, the whole ``make signoff`` from a clean checkout
of commit 31151bd, whose layout is that of runs R2 and S2.

FIFO region
-----------

The FIFO's square region at density 0.5 held only the 787 cells that carry
the unit's name, its registers. The read multiplexers and write enables
that synthesis leaves unnamed spread around the square, and global routing
of S3 ended with 42 tracks of overflow on 35 gcell edges, every one at the
west edge beside the region (tightest gcell (207.0, 814.2) at 114%).

The floorplan now traces the netlist from the 592 storage registers forward
to the next registers and back to the registers before them, which finds
1,099 cells of logic, and puts them in the region too. The region is a strip
along the west edge over 0.8 of the central channel's height at density
0.25 (220 x 549 um), the shape that the earlier trial had shown to route
(ingress_region_trial.rst). Global routing now ends with no overflow, at
the committed layer adjustments (0.10, 0.10, 0, 0 on met1 to met4).

The global route's congestion report marks every overflowing gcell edge.
Those of S3 are drawn on its placement (fifo_region_before.png, white
crosses at the square region on the west edge); R3 leaves none
(fifo_region_after.png, with the strip). Both pictures come from
flow/picture.tcl with PICTURE_MARKERS set to the report.

====================================  ================  ================
Global route                          S3 (square)       R3 (strip)
====================================  ================  ================
overflow of the first routes          6,023 tracks      6,391 tracks
overflow at the end                   42 tracks, 35     0
                                      edges
tightest gcell                        (207.0, 814.2)    (1421.4, 662.4)
                                      114%              114%
die above 100%                        0.5%              0.2%
wire length                           2,503,643 um      2,466,142 um
setup slack after repair (ss)         +0.615 ns         +0.748 ns
detailed route DRC                    0                 0
====================================  ================  ================

Clock tree
----------

In S3 the latest core_clk sink was at 3.440 ns at ss on the routed layout,
against the specification's build target of 3.1 ns. The clock path to it
ran mux (0.46 ns), a trunk buffer (0.55 ns over 1,432 um), a split (0.77 ns
over 1,219 um with six loads), a branch buffer, and then three levels that
the tree builder made under a branch net of 379 sinks (0.36, 0.43 and
0.41 ns). Branch groups from k-means held 44 to 745 sinks, so the builder
made one to three levels of its own, and the balance padded every other
branch up to the deepest one.

The tree is now placed to its leaves (flow/cts.tcl): leaf buffers over
groups of at most 16 sinks within 250 um, branch buffers over at most eight
leaves within 600 um, and splits over at most six branches within 1,200 um,
each group cut from the placement along the longer side of its box. Four
attempts led there; the figures are the latest sink at ss on the tree
stage's estimate, and after routing with extracted parasitics where routed.

=========================================  ============  ============  ==============================
Attempt                                    Tree stage    Routed        What limited it
=========================================  ============  ============  ==============================
S3: tree builder below k-means branches    3.49 ns       3.440 ns      three builder levels under
                                                                       large branches
1: own leaves and branches, gates at the   3.46 ns       not routed    a window leaf of 20 sinks over
   centre                                                              1,300 um, then the gate (0.82
                                                                       ns into its splits)
2: gates moved halfway to their branches   3.48 ns       not routed    the gate still drove 550 um
3: gates beside the mux, each with its     3.05 ns       3.127 ns,     clkbuf_8 leaves of 20 sinks
   own trunk buffers                                     skew 0.651    (0.50 ns); k-means splits of
                                                                       up to ten branches
4: clkbuf_16 leaves of 16, balanced        2.99 ns       3.003 ns,     kept
   splits of six, a gate trunk for every                 skew 0.531
   three splits, balance window 0.2 ns
=========================================  ============  ============  ==============================

The gate is the weakest driver of the tree, so it now sits beside the mux at
the south gap and drives one short net to its trunk buffers. A window-sum
sink passes mux, gate, trunk, split, branch and leaf; a free sink one stage
fewer, so free branches carry delay cells. The balance also no longer pads
a branch whose own latest sink would then pass the latest of all, which had
made the padding run away in attempt 1.

Moving the gates to the south gap left their test enables at the end of
long scan_en nets behind the weak inverters that placement repair had
given it. Case analysis holds scan_en constant in the functional mode, so
the flow's repair did not see the slew, and sign-off's electrical check
failed with 1.62 ns at u_regs_clk_gate.u_gate/SCE (limit 1.5 ns). A
replacement that split only the long nets left 2.24 ns on 173 scan enable
pins once repair had shrunk its buffers. scan_en now gets its own placed
tree of leaves, branches and splits, held as built, and sign-off's slack
and electrical checks pass (``signoff run --only slack,electrical``).

Figures of R3 (``make check-clocks`` on the routed layout with extracted
parasitics; sign-off figures from ``--only slack,electrical``):

============================  ==========  ==========
Figure                        S3          R3
============================  ==========  ==========
core_clk insertion, ss        3.440 ns    3.003 ns
SRAM clock pins, ss           3.04-3.37   2.58-2.93
skew outside the schedule     0.459 ns    0.531 ns
largest clock pin slew, ss    0.200 ns    0.215 ns
hold buffers                  182, 0.27%  69, 0.09%
sign-off setup (ss)           +0.998 ns   +1.008 ns
sign-off hold (ff)            +0.115 ns   +0.082 ns
============================  ==========  ==========

Skew rose by 72 ps. The tree stage balances on the placement's estimate,
and routing moved the earliest free branch 0.3 ns away from it. The routed
layout is not balanced again.
