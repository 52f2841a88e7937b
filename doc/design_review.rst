=========================
Vryheid-PCR design review
=========================

The plan of this design was reviewed before any design work by reviewers who
had no part in it and were given only the requirements and the plan. They
worked concrete cases through it and reported only faults that they could
show, each with its failing case. The plan was fixed for each finding, and no
requirement was eased. The findings are listed below with the test or run
that covers each. The scan structures were also walked, and no fault was found
there.

===  ==============================================  ========  ============================================  ==================
No.  Failing case                                    Severity  Fix                                           Covered by
===  ==============================================  ========  ============================================  ==================
1    The second slot beat held metrics 8 to 15 and   serious   Each beat carries eight metrics in [87:0]     slots, with guard
     the 16-bit guard count, 8 x 11 + 16 = 104 bits            and one byte of the guard count in [95:88].   counts above 255
     on a 96-bit port.
2    The 16-word FIFO was not read during the roll   serious   The FIFO is read each cycle and the weight    roll
     (264 cycles, 220 words at 62.5 MHz), so about             lanes take each word. An update queue feeds
     204 words a frame were dropped with their                 the map side and discards only map updates
     symbol strobes, and the weight lanes starved.             when full, and dropped words keep their
                                                               strobes.
3    A read captured at edge t cannot see writes     serious   Forwarding takes the updates issued at t-1    forwarding, on RTL
     captured at t, yet forwarding used the writes             and t-2, newer first, and a rolled word is    and netlists with
     at t+1 and t+2, one of them the update's own.             cleared two edges after its read.             the kit's SRAM
     Pixel P issued at cycles 0 and 2 read c and                                                             model
     wrote c+1 instead of c+2.
4    Only the roll cleared a map field, so the       serious   A 1,024-cycle initialization walk zeroes      reset_all, from
     first two frames after core reset counted on              each map and history word after core reset,   random memory
     power-up contents, and fits 1 to 5 read                   and map updates are discarded until it ends.  contents
     history slots that no roll had written.
5    At LANES = 3, merging and splitting within one  serious   The distributor takes events in order across  saturation, and
     four-lane word issued three events and then               word boundaries.                              lanes3 in the
     one, an ingest ratio of 0.67.                                                                           project's
                                                                                                             regression
6    With the write pointer at 12 and the read       serious   Each side clears its pointer on its own       reset_evt,
     pointer at 9, evt_rst_n alone made the read               reset and, through a detector, on the other   reset_core
     side see 23 words and replay stale entries.               side's reset. The minimum reset lengths
     The mirror case overwrote unread words.                   cover the release in the other domain.
7    With both slot banks waiting for slot_ready,    serious   A symbol that opens while its bank still      slots, with
     symbol n+2 was summed into the unsent symbol n            waits is discarded whole and counted.         slot_ready low
     of the same parity.                                                                                     across three
                                                                                                             symbols
8    The Gaussian fit took the log of 0 on a zero    minor     The fit is used only with three non-zero      fit
     count, divided by zero on a flat or saturated             points, an interior peak and a negative
     window, formed 0/0 on a lost spot and lacked              denominator, and the centroid stands
     an outer point at the window edge.                        otherwise. Below the window floor the centre
                                                               is kept and nothing is reported.
9    An idealized tree from the south gap reached    serious   Offsets are early only, the tree is built     clock-tree script
     gated sinks at 3.1 to 3.26 ns at the slow                 for 3.1 ns at each sink, clock gates sit at   (insertion, skew,
     corner, which left no room for a late offset              branch level and branches run in channels.    offsets)
     under 3.5 ns. The macros block met1 to met4
     and any buffer over them.
10   Port 1 has addr1 and csb1 on the east face and  minor     Each face is reached through a named          CI floorplan check
     four addr1 bits at the south-east corner, so              channel, the floorplan script assigns pin
     turning the read port to the channel left most            groups to channels, and met4 straps stop at
     read-address bits on the far side.                        the macro halos.
11   Taps add about 50,000 um2, which moved          minor     The core is sized from cells, taps and        utilization script
     utilization to 46.1%, and the unit table                  macros (2,665 x 1,775 um), and the unit
     summed to 35,950 cells.                                   table sums to 37,000.
===  ==============================================  ========  ============================================  ==================

A second reading of the plan found four further cases, listed below. Each
held for the plan and was fixed in the design.

===  ==============================================  ========  ============================================  ==========
No.  Failing case                                    Severity  Fix                                           Covered by
===  ==============================================  ========  ============================================  ==========
12   The symbol strobe carries no parity. After a    serious   evt_symbol marks the first word of a symbol.  reset_core
     core reset that ends inside an odd symbol, the            The open parity toggles at each strobe and
     accumulator starts at parity 0 and closes the             reloads from any valid event, and nothing is
     wrong bank at each strobe from then on.                   sent until it is loaded and a whole symbol
                                                               has been received.
13   A reset of one domain clears FIFO and bridge    serious   The running domain samples the other          reset_evt,
     state asynchronously, so at one edge of the               domain's reset with a two-stage detector,     reset_cfg
     running domain some flops see the old value               which blocks it before a three-stage pointer
     and some the new.                                         synchronizer can deliver a mixed value. The
                                                               bridge's hold registers are not reset, and
                                                               the cfg side's acknowledge synchronizer
                                                               resets to busy.
14   Overflow of the 11-bit slot metrics was         serious   Metrics saturate at 2,047 and the guard       slots
     undefined, and a plain adder wraps, so the                count at 65,535, also when several lanes add
     brightest slot reads low (137 events of weight            to one slot in one cycle.
     15 give 2,055, read as 7).
15   A discarded symbol left no trace in the output  serious   Two all-zero beats are sent in place of each  slots
     stream, so the decoder lost symbol alignment.             discarded symbol, in symbol order.
===  ==============================================  ========  ============================================  ==========

Every bench run named above passes on the RTL and, in the sign-off run, on
the synthesized and final netlists. One finding is only partly covered. The
lanes3 run (the saturation run at LANES = 3) reaches 2.47 events a cycle, a
ratio of 0.82, because its words hit the four banks in a random order and an
issue group that spans two words can then hold two pixels of one bank. The
block is built with LANES = 4, where the ratio is 1.00, and this shortfall
is listed as open.

The clock tree was later rebuilt: it is now placed to its leaves, and the
clock gates sit beside the mux at the south gap with trunk buffers of their
own (specification section 9.3). That change was reviewed in the same way,
against the requirements and the specification alone, and the cases below
were found. None of them fails on the release layout.

===  ==============================================  ========  ============================================  ================
No.  Failing case                                    Severity  Fix                                           Covered by
===  ==============================================  ========  ============================================  ================
16   The balance cannot reach its 0.2 ns window.     serious   Not made in release 1.0. Finer delay steps,   clock check at
     Its smallest delay cell is 0.30 ns, so a                  pads at leaf inputs and a second balance on   each corner on
     branch that needs less than 0.15 ns stays                 the routed layout are the next changes. The   the routed
     early, and a branch whose own latest sink lies            clock check fails make signoff on any routed  layout (0.525
     within 0.30 ns of the latest is refused. On               layout over 0.6 ns.                           ns, run S6)
     the tree stage's estimate the sinks span 0.420
     ns, and routing moved single sinks by -0.221
     to +0.150 ns, so the budget reaches about 0.79
     ns against 0.6 ns.
17   A scheduled offset of more than about 1.28 ns   minor     Not made, since no group has an offset. A     clock check
     on a gated group would tap the gate's own                 gated group's tap must stop at the gate's     (offsets within
     output net at the south gap and load it with              trunk output.                                 150 ps)
     up to 1,044 um of wire, which moves the window
     sinks to 3.85 ns, over the 3.5 ns cap.
18   Section 9.3 gave five buffer levels for free    minor     Corrected: four levels for free sinks and     document
     sinks. They pass four (trunk, split, branch,              five for gated ones, each with a delay cell
     leaf), and gated sinks five.                              where the balance placed one.
===  ==============================================  ========  ============================================  ================

The 90 MHz grade's plan was reviewed in the same way, against the
requirements, the plan and the measured figures of release 1.1. Release
1.1's own cases, 19 to 22, stand in its patched documents (make eco-src).
Cases 23 to 28 were found in the grade's plan. Each was then measured on
release 1.1's layout timed at 11.111 ns (run N4), on the grade's trial (run
N1) and on its layout (run N5), and run through sign-off in run N6. Case 29
was found by the grade's sign-off (runs N6 and S9).

===  ==============================================  ========  ============================================  ==================
No.  Failing case                                    Severity  Fix                                           Covered by
===  ==============================================  ========  ============================================  ==================
23   The weight lanes' square misses by 1.248 ns     serious   Synthesis at 11.111 ns, with no RTL change:   path groups of N4
     on release 1.1's layout at 11.111 ns, and an              the square meets with +0.776 ns on the        and N5 (make
     early offset large enough would tap the                   grade's layout. No offset is built.           grade-paths),
     centre registers above the tree's earliest                                                              sign-off slack
     sink (2.229 ns).                                                                                        (N6), bench
24   The update loop feeds forward_newer back to     serious   The loop meets alone: forward_newer.D         path groups of N1
     itself, so an offset on its group gains                   +6.472 ns, newer_count.D +2.622 ns, din0      and N5, bench
     nothing for the loop, only for its exits to               +1.518 ns on the grade's layout. No RTL       runs
     din0 (-0.004 ns on release 1.1's layout).                 change and no offset.                         forwarding and
                                                                                                             workload
25   The port budgets were scaled with the period,   serious   The budgets stay 6.0, 5.3 and 6.7 ns.         sign-off port
     though pins and neighbours stay; at the chip's            slot_ready meets with +0.920 ns (-0.082 ns    timing (N6),
     budgets slot_ready misses by 0.082 ns on                  on 1.1's layout), the slot outputs with       model read-back
     release 1.1's layout.                                     +3.482 ns and ptg_* with +1.472 ns.           (grade-read-views)
26   A utilization of 47% would ease the 45%         serious   45% within one point, with 1.1's cell and     final utilization
     target in a fixed outline.                                tap area plus that point as the budget. The   check on the
                                                               grade uses 45.36% (+14,810 um2 over 1.1).     grade's layout
27   An 11.0 ns bound on the Gray pointers plus      moderate  The Gray pointers keep 6.0 ns; 11.0 ns        sign-off
     0.9 ns of clock spread passes the 11.111 ns               bounds only the store, handshake levels,      constrained and
     period.                                                   hold registers, detectors and reset inputs.   slack checks (N6)
28   The hand-off SPEF of releases 1.0 and 1.1       serious   The views are written from the sign-off-      read-views and
     comes from the router's extraction, about a               matched extraction, the derates are carried   read-views-bad,
     fifth more capacitance than sign-off's, and               into every clock-to-output and clock tree     eco-read-views,
     the models leave the 5% derate out of                     arc, and the read-back compares each model    grade-read-views
     clock-to-output and insertion arcs (0.34 ns               with the netlist's port timing. 1.0's and     (run H3)
     optimistic at outputs).                                   1.1's views are issued again.
29   At 11.111 ns run reset_evt puts the words of    moderate  The interface specification (section 4.3)     starts swept on
     two event resets into one symbol (69 of 200               states that each reset loses a run of its     RTL and netlist
     netlist starts, 5 of 100 RTL starts,                      own. The grade's bench patch makes the model  (run D2), make
     sign-off's seed 2 among them). The bench's                take each reset's words as a run of its own.  grade-bench-bad
     model took both resets' words as one run and              All 300 starts pass and judge the 74          (run D3), gatesim
     could not judge the beats, so gatesim failed.             two-reset symbols. No design fault.           (run S10)
30   The merged LEF gives decap class CORE, so the   serious   Decap is physical like fill in every script   check-final and
     floorplan check would count about 1.85 M um2              that measures these, known by its cell name,  read-views on V4,
     of decap as cells (87.60% against 45%), dilute            and the hand-off netlist leaves it out.       make
     the hold-buffer share and put decap into the                                                            spare-check-decap-bad
     hand-off netlist.
31   A spare scan flop with its clock tied low       serious   Spare flops, by the name spare_i* alone,      CI's flow to
     fails the flow's constraint check, stops the              join no chain, and those four steps pass      placement,
     scan stitching and fails the chain check and              over exactly them.                            spare-scan-sim,
     the scan simulation's flop count.                                                                       make
                                                                                                             spare-check-chains-bad
32   The ID value was an RTL constant folded into    serious   The version field comes from eight tie        make
     the read mux, so no driver of a version bit               cells, one per bit, kept with their nets      spare-equiv-release
     existed for metal to move.                                through synthesis and repair.                 and its bad input,
                                                                                                             spare-check-islands,
                                                                                                             probe-version
33   A change synthesized onto the whole kit (1.1's  serious   The stage synthesizes the patched RTL onto    the probe, a
     ECO was 188 cells) has gates of functions that            the islands' cells alone, then assigns        synthesized RTL
     no island holds, so mapping one gate to one               spares.                                       patch (runs M1 on)
     spare stops.
34   Decap put in after the clock tree leaves no     moderate  Decap goes in at the end of the global route  sign-off's antenna
     free sites for the global route's repair                  step, after its repairs and diodes. A repair  check (S11, S13),
     buffers and diodes, which are then legalized              after routing takes out the decap beside      repair log of V2
     far from their gates.                                     each repaired cell (V1 moved 24,382 cells     and V4
                                                               without it).
===  ==============================================  ========  ============================================  ==================

The lesser findings were measured too. The core reset's release from its
synchronizer meets with +3.080 ns on the grade's layout (+0.205 ns on
release 1.1's layout). No offset is built, so none costs hold at ff. The
half-period reads keep +3.768 ns (history) and +3.631 ns (map), estimates
on the SRAMs' typical-only Liberty.

The review of the spare-cell plan also asked for the spare area to lie
between 1.5% and 3% of the standard-cell area, for a diode in each island,
for the metal-only stage to start from the filled database and for tie
cells to keep their placement padding. Release 1.3 has 91 islands and
9,701 um2 of spares, 2.69% (run V4). The review estimated 45 to 75 islands
for the 200 um reach, counted to an island's centre. Counted to its far
corner, and with the edge channels under and over the macros, 91 are
needed (runs/spare_islands.rst).

The plan of release 1.4's metal-only change was reviewed in the same way,
against the requirements, the plan and release 1.3's layout. Its cases are
listed below, with the one that the stage's runs then found (case 40).

===  ==============================================  ========  ============================================  ==================
No.  Failing case                                    Severity  Fix                                           Covered by
===  ==============================================  ========  ============================================  ==================
35   lane_off as written first stops an update       serious   lane_off[i] is front-end lane i, gated into   runs lane_off on
     lane, a map-bank slot of the distributor, so              the word's event valid at the FIFO's output   RTL and on the
     it drops a quarter of the pixels while a stuck            register, so every consumer sees the lane as  metal netlist
     front-end lane still floods the slot metrics.             empty (four changed cones).                   (gatesim)
36   Seven changed read-data bits, copied whole as   serious   The patch ORs the new fields after the        metal/spare_budget.tsv,
     release 1.1's ECO was, need about 60 gates;               released read data, and the stage mends each  the cone report
     the register region has eight islands with one            changed pin where the change meets it: one    (make metal-cones),
     gate of each function.                                    mux a read-data bit, 33 gates in all against  make metal-count
                                                               284 for the whole copy. The count by
                                                               function and region is committed before the
                                                               stage.
37   The stage, the frozen start and the mask        serious   A committed digest of release 1.3's cells     make
     comparison take whatever make has just                    and base layers, written from release run     metal-base-check,
     rebuilt, so a changed script or tool would                S13's layout, is compared with the rebuild    metal-base-bad,
     give masks that no longer fit the silicon.                before the stage runs, and the masks of 1.4   metal-masks,
                                                               are compared with it.                         metal-masks-bad
38   The nearest chain beside the register bridge    moderate  Each new flop joins the nearest chain of its  metal-scan-sim-final,
     or the FIFO is a cfg_clk or evt_clk chain,                own domain, the stage writes the new chain    metal-check-final
     and the chain checks read release 1.3's chain             table, and the trace and the scan shift run   (trace),
     table.                                                    on the metal layout.                          metal-trace-bad
39   New resets hung on the bypass mux's output      moderate  Resets come from the nearest leaf of the      the stage's table
     cost shift recovery, and the stage repaired               core reset tree, never its root; recovery     of new sinks,
     hold at D pins alone.                                     and removal of each new reset pin are judged  sign-off timing
                                                               in both modes at ss and ff, and the stage's
                                                               hold repair takes D, SCD and new reset pins.
40   The read-data registers of the register bridge  serious   Buffers are handed out nearest first, pairs   closed in release
     have three islands within 200 um, with one                of spare inverters repeat a net where no      1.5 by X29's stage
     buffer, one mux and one inverter each, and the            buffer is near, and spare delay cells where   (runs/metal_release15.rst)
     weak gates of the read multiplexer miss the               neither is (7 misses to 2). A NAND form of a
     1.5 ns slew limit at ss beyond about 150 um.              write or read-data mux left 5 or 6 (X25 to
                                                               X28, not kept), so release 1.4 lists the
                                                               two. Release 1.5 plans the repeaters over
                                                               the whole change before the first route, on
                                                               stronger free spares farther away and one
                                                               NOR gate, and leaves no miss.
===  ==============================================  ========  ============================================  ==================

The plan of release 1.5, which closes the metal-only change, was reviewed in
the same way, against the requirements, release 1.4's run record, the spare
table, the stage's scripts and the slow corner's Liberty. Its findings R1 to
R5 are listed below as cases 41 to 45, and the fix of each was taken into
the plan.

===  ==============================================  ========  ============================================  ==================
No.  Failing case                                    Severity  Fix                                           Covered by
===  ==============================================  ========  ============================================  ==================
41   The 1x gates nor2_1, o21ai_1, xor2_1 and        serious   The kinds are ranked by the slow corner's     sign-off's
     a21oi_1 allow 45 to 50 fF at ss, half the                 maximum capacitance (buf_6, inv_2, then       electrical check
     delay cell's 101 fF. Write-data bit 7's net               dlygate4sd3_1 with nand2_1, then the 1x       on 1.5 (S19), the
     runs about 740 um and carries 136 fF, so a                gates), each stage drives only within the     repeater table
     repeater at the driver and one at the middle              reach of its own master, and a21oi_1 and      with segment loads
     leave about 67 fF on each gate, and the net               o21ai_1 are driven through B1. In X29         (runs/metal_release15_repeaters.tsv)
     still fails. The first draft handed these                 write-data bit 7 drives a buf_6 over 745 um.
     gates out before delay cells.
42   The stage stops on a spare in use with an       serious   A repeater gate keeps exactly the side pins   metal-check-spares
     input still on a tie, the spare check judges a            that its form names on its own island's tie   on 1.5 (X29),
     spare in use as logic with no tied input, and             at the non-controlling value. The stage's     metal-check-spares-bad,
     the budget has no rows for OAI or XOR gates,              list of spares in use names them in a sixth   metal-check-spares-repeater-bad
     so the first gate used as a repeater fails                column, tied (A=LO), and the stage guard,
     three of the project's own steps.                         the spare check and the budget judge read it
                                                               together.
43   Release 1.4's count estimated 17 repeaters      serious   The count is the repeater plan, run inside    metal-count-check
     from places guessed before assignment, while              the stage on its own assignment before the    on 1.5 (X29),
     the stage used 21. It counted the same free               first route, one spare for each use within    metal-count-replan,
     spares for up to three overlapping regions, an            each master's reach and a pair as two         metal-count-bad
     inverter pair as one, and a 200 um radius                 spares. A net that no chain serves stops the  (short in region
     beyond the 1x gates' reach.                               stage. X29 found 22 nets over their driver's  spare_i42)
                                                               reach and served all 22 with 24 spares.
44   The new flops' Q nets run hundreds of um and    serious   A chain of repeaters that holds a logic gate  metal-check-final
     take repeaters, and the next flop's scan input            never carries a scan data pin, so scan paths  (trace) and
     hangs on them. Both chain traces pass through             keep to buffers, inverters and delay cells.   metal-scan-sim-final
     buffers, inverters and delay cells alone, so              In X29 the one gate repeater,                 of every chain on
     chains 1 to 3 would fail the trace while the              spare_i76_nor0, carries a read-data bit       1.5 (X29),
     shift simulation passes.                                  alone.                                        metal-trace-bad
45   In release 1.4 one delay cell on the CONTROL    serious   Every chain is timed at ss after the first    the stage's
     decode's seven-load net took setup from +0.866            route and is taken out when the worst setup   refusal rule
     to +0.147 ns (a trial before X24), and three              slack through it falls under +0.2 ns on the   (X29), sign-off
     or four 1x stages on the select would cost                stage's timer. The decode's near loads stay   timing at ss (S19)
     more.                                                     on its own driver. X29 refused no chain, the  metal-repeat-drill
                                                               worst through a repeater being +1.378 ns.     (X30)
===  ==============================================  ========  ============================================  ==================

A fault found in the released RTL is listed below as case 46, with its fix
in release 1.6. The plan of release 1.6 was then reviewed in the same way,
against the requirements, the specification and the RTL change, and its
findings are cases 47 to 52.

===  ==============================================  ========  ============================================  ==================
No.  Failing case                                    Severity  Fix                                           Covered by
===  ==============================================  ========  ============================================  ==================
46   The filter's one multiplier registers the x     serious   The clamped gain is copied into five flops    fit run's gain
     product at the end of STEP_FILTER_Y and the y             at the end of STEP_FILTER_X, and both         sweep (B4 fails,
     product a cycle later, each with the live                 products use the copy (release 1.6).          B5 passes),
     gain. A FILTER_GAIN write served at the edge                                                            fix-bench-bad,
     between them, from 14 to 9 with centre (962,                                                            fix-bench-broken
     1000) and measurement (928, 958), gave (932,
     976) where (942, 976) or (932, 963) is
     allowed. Releases 1.0 to 1.5 have it.
47   Release 1.6 is a new layout, so a chip on       serious   None in make: release 1.6 carries 1.5's       metal-base-check
     release 1.3's base layers can carry only                  function in RTL, and the metal-only stage     and metal-base-bad
     release 1.5, whose stage, views and sign-off              and pcr_metal run at commit 45dd9c1. The      in make signoff
     make no longer builds. An edit of 1.3's                   digest check of 1.3's base layers stays in
     settings for 1.6 could change 1.3's rebuild               make signoff with its bad input, and the
     with no check failing.                                    README says that 1.5 is the metal spin.
48   Interface section 9.1, case 18, was stated      moderate  Interface section 11 gives release 1.6's ID   registers run on
     for every release, and no document gave                   (0x5043_0404), states that releases 1.0 to    1.6 (B5, S21)
     version 0x04. A write from 8 to 16 at the                 1.5 miss case 18, and gives the rule for
     split edge with both offsets at +64 moves the             software.
     centre by (+32, +64) on release 1.5.
49   The 90 MHz grade keeps the fault, with no       moderate  Listed with release 1.2 in the README and     listed item
     record.                                                   in interface section 11. No corrected grade
                                                               is released.
50   Release 1.6's outline, pins and spare places    moderate  pcr_fix keeps pins and outline against 1.3's  sign-off's frozen
     had no named check, so a pin moved 20 um                  final layout in its [frozen] table, and the   check (S21),
     would pass sign-off and the floorplan check.              own checks of 1.3 run on 1.6's layout.        fix-check-outline,
                                                                                                             fix-table-check
51   A write whose old and new gains give the same   minor     The sweep counts a frame only when its        the sweep's own
     centre on one axis (8 to 9 with d_y = +1) can             candidates differ on both axes and both       line (B5),
     mark the split edge as tested without showing             axes used the Gaussian fit.                   gain_copy_each_cycle
     the fault.                                                                                              and gain_copy_late
52   The sixteen broken copies of the bring-up       minor     The copies run on release 1.6's sources       fix-bench-broken,
     logic no longer run, although release 1.6                 (eco/filter_gain_broken.tsv, with the         fix-bench-broken-ci
     ships that logic.                                         version row set for 0x04).
===  ==============================================  ========  ============================================  ==================
