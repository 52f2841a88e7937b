=======================
Vryheid-PCR integration
=======================

-------
1 Block
-------

Vryheid-PCR is delivered as one hardened block, ``pcr``, in sky130hd, built
at LANES = 4. It holds 26,468 cells after synthesis, 29,852 cells in the
final netlist without fill and taps, and eight SRAM macros (run S5), and has
no partition below it. The ports
and their behaviour are specified in Vryheid-PCR interface, and the
design in Vryheid-PCR specification.

Each figure names the run that made it. The layout's figures come from run
S5, a whole ``make signoff`` from a clean checkout, and from the make
targets of section 8 on its database. The release run S6 built the same
layout and gave the same figures.

The outline is listed below.

==================  ========================  ==========================
Item                Value                     Source
==================  ========================  ==========================
Die                 2,580.6 x 1,729.92 um     pcr.lef, make read-views
Core                2,560.36 x 1,708.16 um    run S5
Core margin         10.12 um (x), 10.88 um    run S5
                    (y)
Utilization         45.00% (cells, taps and   run S5, make check-final
                    macros over the core)
Signal layers       met1 to met4              run S5
Supply layers       met4 and met5 straps,     run S5
                    met1 rails
==================  ========================  ==========================

The abstract blocks met1 to met4 over the whole block and met5 only where
its straps run. Nothing of the chip may cross the block on met1 to met4.

------
2 Pins
------

Every signal pin sits on its edge in the 120 um gap between the macro
groups (north and south) or in the central channel between the macro rows
(west and east). The pins by edge are listed below (make read-views on
run S5). Positions run along the edge from the
south-west corner.

=====  =====  ================  =====  ================================================
Edge   Layer  Span (um)         Pins   Ports
=====  =====  ================  =====  ================================================
west   met3   902.7 to 1,110.1  72     evt_clk, evt_rst_n, evt_valid[3:0],
                                       evt_data[63:0], evt_frame, evt_symbol
east   met3   798.7 to 929.2    98     slot_valid, slot_data[95:0], slot_ready
north  met2   1,240.8 to        100    ptg_valid, ptg_x[10:0], ptg_y[10:0], cfg_clk,
              1,340.2                  cfg_rst_n, cfg_req, cfg_we, cfg_addr[7:0],
                                       cfg_wdata[31:0], cfg_ack, cfg_rdata[31:0]
south  met2   1,240.8 to        21     core_clk, core_rst_n, scan_clk, scan_mode,
              1,273.5                  scan_en, scan_in[7:0], scan_out[7:0]
=====  =====  ================  =====  ================================================

Each pin is drawn on its metal's pin and drawing layers in the GDS, so that
a wire of the chip that ends on it meets metal. The LEF gives each pin's
antenna areas.

------------------
3 Supply and drop
------------------

3.1 Grid
~~~~~~~~

The block has one supply, VDD and VSS. Its grid is listed below. The met5
straps run from the west to the east die edge and cross the macros, where
they land on the SRAMs' met4 supply rings. The met4 straps stop at each
macro's 10 um halo.

=========  ==========  =========  ==========  =====================================
Layer      Width (um)  Pitch      Direction   Use
                       (um)
=========  ==========  =========  ==========  =====================================
met1       0.48        5.44       east-west   rails of the cell rows
met4       1.6         27.14      north-      straps, VDD and VSS alternating
                                  south
met5       1.6         27.2       east-west   straps, 62 VDD and 63 VSS, fed at
                                              both ends
=========  ==========  =========  ==========  =====================================

The chip feeds the block at the west and east ends of its met5 straps, and
nowhere else. The abstract gives each strap end as a supply pin of 1.6 x
1.6 um on met5, 124 for VDD and 126 for VSS (make views), and blocks the
rest of each strap. The drop of section 3.2 holds when every strap end is
fed.

3.2 Static drop
~~~~~~~~~~~~~~~

The specification allows 3% of the supply as static drop on each rail,
from the chip's supply to the worst cell. The block's own drop, with ideal
supplies at all 250 strap ends, the workload's power and each SRAM counted
at 4 mW (an estimate, since the SRAM views are typical only), is listed
below (run S5). The rest of the budget is left to the chip's grid up to the
strap ends.

====  =========  =======  ====================  ===============  ================
Rail  Drop (mV)  Drop     Worst at              Share of the 3%  Left to the chip
                                                budget
====  =========  =======  ====================  ===============  ================
VDD   4.75       0.264%   u_map[3] (990.6,      8.8%             2.74%
                          1,465.0)
VSS   4.67       0.259%   u_hist[0] (1,578.2,   8.6%             2.74%
                          288.2)
====  =========  =======  ====================  ===============  ================

The block takes 84.1 mW on the workload run (run S5), an estimate for the
same reason.

--------
4 Clocks
--------

4.1 Clocks and drivers
~~~~~~~~~~~~~~~~~~~~~~

The clocks are listed below. The three functional clocks are asynchronous
to one another, and scan_clk clocks every flop in shift mode. Every clock
pin was timed with a sky130_fd_sc_hd__clkbuf_8 driving it, every data input
with a sky130_fd_sc_hd__buf_2 and every output with a 20 fF load.

========  =====  =========  ===========  ===========  ===================================
Clock     Edge   Period     Setup        Modes        Tree
                            uncertainty
========  =====  =========  ===========  ===========  ===================================
core_clk  south  13.333 ns  0.40 ns      func         mux and clock gates at the south
                                                      gap, trunks up the central gap,
                                                      splits, branches and leaves
                                                      placed in the channels
evt_clk   west   16.000 ns  0.48 ns      func         local tree beside the event FIFO
cfg_clk   north  50.000 ns  0.40 ns      func         local tree in the north gap
scan_clk  south  40.000 ns  0.40 ns      shift        own repeaters to the three clock
                                                      muxes, then each domain's tree
========  =====  =========  ===========  ===========  ===================================

4.2 Insertion at the boundary
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Insertion is counted from the block's clock pin to each register and SRAM
clock pin, with the 5% derate (early 0.95, late 1.05) and extracted
parasitics. The earliest is the least early arrival, the latest the
greatest late arrival, and the mean is taken over each sink's midpoint
between the two. The chip balances its clocks against the mean. The
figures (make check-clocks, run S5) are listed below.

========  ============  ==============  ============  ===========  =========================
Clock     Corner        Earliest (ns)   Latest (ns)   Mean (ns)    Sinks
========  ============  ==============  ============  ===========  =========================
core_clk  ss_100C_1v60  2.229           2.989         2.679        4,959 (16 SRAM clock pins)
core_clk  tt_025C_1v80  1.223           1.623         1.466        4,959
core_clk  ff_n40C_1v95  0.813           1.076         0.973        4,959
evt_clk   ss_100C_1v60  1.542           1.829         1.680        692
evt_clk   tt_025C_1v80  0.837           0.993         0.913        692
evt_clk   ff_n40C_1v95  0.560           0.664         0.611        692
cfg_clk   ss_100C_1v60  1.480           1.645         1.563        67
cfg_clk   tt_025C_1v80  0.786           0.875         0.831        67
cfg_clk   ff_n40C_1v95  0.508           0.566         0.537        67
========  ============  ==============  ============  ===========  =========================

The SRAM clock pins arrive at 2.59 to 2.92 ns at ss_100C_1v60, and the
skew among the core_clk sinks is 0.525 ns there (make check-clocks, run
S5). No sink group carries a scheduled offset (section 4.3). In shift mode
scan_clk reaches the three clock muxes through repeaters of its own, with
delay cells that bring the three domains within about 0.2 ns of one another
on the tree stage's estimate, and sign-off times shift mode at every corner.

4.3 Skew schedule
~~~~~~~~~~~~~~~~~

The specification names three candidate groups for an early clock offset.
No path from them fails at ss_100C_1v60, so none has an offset, and the
chip sees one balanced core_clk tree. Their figures (make schedule, run
S5) are listed below.

===========  ===================================  =================  ===============
Group        Worst setup path from the group      Slack, no offset   Realized offset
===========  ===================================  =================  ===============
sram_read    u_hist[1] read data to the window    +4.162 ns          +0.065 ns
             unit's old_value register
update_loop  forward_newer of map bank 2 to       +1.972 ns          +0.033 ns
             din0 of u_map[2]
window_tree  add_column of the window unit to     +1.735 ns          -0.071 ns
             window sum 508
===========  ===================================  =================  ===============

--------
5 Resets
--------

5.1 Sequence
~~~~~~~~~~~~

Each domain has its own active-low reset pin, which is asserted
asynchronously and released through a two-flop synchronizer on its own
clock. The clocks must run while a reset is low. At power-up all three pins
are held low together for at least 200 ns, which serves every domain. After
a core reset the block clears its map and history banks in an
initialization walk of 1,024 core_clk cycles (13.7 us). Events reach the
weight lanes and the slot metrics from the first word, but are counted in
the map only after the walk. The minimum low time of each pin is listed
below.

==========  =======  ================================================================
Reset       Minimum  Reason
==========  =======  ================================================================
core_rst_n  200 ns   four cfg_clk periods, enough for the FIFO's write-side detector
                     and the bridge's cfg side to see it
evt_rst_n   64 ns    four evt_clk periods, enough for the FIFO's read-side detector
cfg_rst_n   200 ns   four cfg_clk periods
==========  =======  ================================================================

In scan_mode the synchronizers are bypassed, and each pin resets its domain
directly.

5.2 Reset of one domain
~~~~~~~~~~~~~~~~~~~~~~~

A reset of one domain leaves the other two running. What the ports show
during and after it is listed below. No port accepts a transfer while the
logic behind it is in reset.

==========  ============================================================================
Reset       Effect at the ports
==========  ============================================================================
core_rst_n  slot_valid and ptg_valid are low, and so is cfg_ack, apart from an
            acknowledge raised before the reset (Vryheid-PCR interface, section 8).
            The event FIFO is emptied and events are ignored. A register request that
            is pending is served after the reset, so a write lands in the reset
            registers and a read returns a value from after the reset. The slot stream
            starts again with both banks empty, and the centre is (992, 992).
evt_rst_n   The words in the FIFO are lost whole, with their strobes. A lost frame
            strobe merges two frames in the map. A lost symbol strobe changes the slot
            stream as Vryheid-PCR specification, section 10.2, gives. The core keeps
            running.
cfg_rst_n   cfg_ack is low. An access that the core has seen completes whole, and one
            that it has not seen is dropped whole. The registers are not changed.
==========  ============================================================================

--------------
6 Port budgets
--------------

Each port is registered at its pin, and its budget is the external delay
that the chip may use, counted from the block's mean clock arrival at its
registers (Vryheid-PCR interface, section 2). The timing models were read
back around a wrapper with these budgets applied from the reference
register that the hand-off SDC names, and the margins that remain are
listed below (make read-views on the views issued again in run H3, layout
of run S5). Setup is given at ss_100C_1v60 and hold at ff_n40C_1v95, the
worse corner for each. The models were written without the drivers of
section 4.1, so that the chip's own drivers count in full and none is
counted twice.

==========================================  ========  =========  =======  ============  ===========
Ports                                       Clock     Direction  Budget   Setup margin  Hold margin
==========================================  ========  =========  =======  ============  ===========
evt_valid, evt_data, evt_frame, evt_symbol  evt_clk   in         7.2 ns   +6.167 ns     +0.195 ns
slot_ready                                  core_clk  in         6.0 ns   +2.143 ns     +0.174 ns
slot_valid, slot_data                       core_clk  out        5.3 ns   +5.669 ns     +0.181 ns
ptg_valid, ptg_x, ptg_y                     core_clk  out        6.7 ns   +3.444 ns     +0.408 ns
cfg_req, cfg_we, cfg_addr, cfg_wdata        cfg_clk   in         27.5 ns  +20.059 ns    +0.178 ns
cfg_ack, cfg_rdata                          cfg_clk   out        27.5 ns  +19.840 ns    +0.389 ns
==========================================  ========  =========  =======  ============  ===========

The models carry the 5% derate of the block in every arc, clock-to-output
and clock insertion included (late arcs x1.05, early arcs x0.95), so the
chip must hold the block's instance at a derate of 1.0 (for example
``set_timing_derate -cell_delay 1.0`` on it) to avoid derating the block
twice. The SPEF of each corner comes from the same OpenROAD extraction and
rules as sign-off's. These views were written by flow/views.tcl as of
commit c7a266c; the views of releases 1.0 and 1.1 written before it came
from the router's own extraction, about a fifth more capacitance, and
lacked the derate in those arcs (runs/handoff_derates.rst).

Each model holds a clock-to-output arc for all 153 outputs of the table, setup and
hold arcs for the 98 inputs that reach a register, and the insertion,
pulse width and period of core_clk, evt_clk and cfg_clk. It holds no arc
for cfg_wdata[31:17], which no register reads. Each reset pin has one
setup arc, which stands for its 12 ns bound, and no hold arc, since its
release is synchronized.

These models describe mode func and have no arc for the scan ports. Each
corner also has a model of mode shift (section 8.1), read back in the same
way with every port held to 16.0 ns on scan_clk. The least margins of the
shift models are +13.233 ns of setup at ss_100C_1v60 and +0.110 ns of hold
at ff_n40C_1v95, both on the data inputs (make read-views, run H3).
scan_en and scan_mode have no arc in them, since shift mode holds both
at 1.

------
7 Scan
------

Every flop is a scan flop, stitched into eight chains by placement. No
chain crosses a clock domain, and the SRAMs are not on the chains. The
chains are listed below (scan step of the current layout, shifted end to
end on the final netlist by make scan-sim-final, run S5). Chain i enters
at scan_in[i] and leaves at scan_out[i].

=======  ========  ==============
Chain    Domain    Flops
=======  ========  ==============
0 to 4   core_clk  824 each
5        core_clk  823
6        evt_clk   692
7        cfg_clk   67
=======  ========  ==============

A shift is made as follows:

1. Hold core_clk, evt_clk and cfg_clk still and every reset pin high.
2. Set scan_mode to 1. The three clock muxes then pass scan_clk, and the
   reset synchronizers pass their pins straight through.
3. Set scan_en to 1, which makes each flop take its scan input and opens the
   clock gates, and clock scan_clk at up to 25 MHz. Each chain takes
   scan_in[i] at each rising edge and shows its last flop on scan_out[i], so
   a chain of n flops is loaded in n edges.

scan_mode is static and must be 0 in functional operation, where every
scan_out pin is held low. Sign-off times shift mode alone: capture cycles
(scan_en at 0 under scan_mode at 1) are not timed, and no test patterns are
part of the hand-off.

-------------------
8 Hand-off and runs
-------------------

8.1 Files
~~~~~~~~~

``make views`` writes the hand-off files into build/flow/handoff from the
final database. They are listed below.

=======================  ====================================================================
File                     Content
=======================  ====================================================================
pcr.gds                  the block merged with the kit's cells and the SRAM layouts, fill
                         included, with pins on the drawing layers too
pcr.lef                  abstract: outline, signal pins with layers, supply pins at the met5
                         strap ends, blockages on met1 to met4 and on the met5 straps
pcr_<corner>.lib         timing model of mode func at one corner, made in a session of its own
pcr_shift_<corner>.lib   timing model of mode shift at one corner, made in a session of its own
pcr.v                    netlist without fill and tap cells
pcr_<corner>.spef        parasitics at one corner
pcr_func.sdc,            constraints of each mode, which name only the block's ports and
pcr_shift.sdc            pins and source no other file
=======================  ====================================================================

The corners are ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95.

8.2 Targets
~~~~~~~~~~~

The make targets that write and check these files are listed below. Each
one fails on a fault, and each check has a failing case that must fail.

=======================================  ===========================================================
Target                                   Result
=======================================  ===========================================================
make views                               the files of section 8.1
make read-views                          each view read back in a fresh session: the netlist with
                                         each SPEF and SDC, the abstract with each model against the
                                         port budgets and against the netlist's port timing, the GDS
                                         against the abstract
make read-views-bad                      the same reads of an SDC that names a missing port, of a
                                         func and a shift model that lack output arcs, of a func
                                         model without its derates and of a wider outline, each of
                                         which must fail
make check-clocks                        insertion, skew, schedule offsets and hold buffers at each
                                         corner, and the insertion figures of section 4.2
make check-clocks-schedule-bad,          the clock check with an offset that was never built, and
make check-clocks-insertion-bad          with a cap of 3.0 ns, each of which must fail
make schedule                            the figures of section 4.3
make check-final, make check-final-bad   utilization, outline and hold buffers of the final layout,
                                         and the same with wrong limits, which must fail
make scan-sim-final                      the shift of section 7 on the final netlist
=======================================  ===========================================================

--------------
9 Known limits
--------------

The limits that the chip team must allow for are listed below.

=======================================  =========================================================================
Limit                                    Effect
=======================================  =========================================================================
SRAM views                               The SRAMs have a typical Liberty view alone, used at every corner with a
                                         10% derate. Every figure on an SRAM path, their power and the drop that
                                         counts them at 4 mW are estimates.
LANES                                    The block is built and signed off at LANES = 4. LANES = 3 is not
                                         supported: the lanes3 run reaches 2.47 events a cycle (ratio 0.82), a
                                         listed miss of that setting.
Sign-off                                 Run S5 ends SIGNOFF PASS at both modes and every corner, and every own
                                         check passes. Timing margins are modest at the fast corner: hold
                                         +0.083 ns inside the block, +0.189 ns at the ports (section 6).
Clock tree                               core_clk is not balanced after routing: the tree is balanced on the
                                         placement's estimate, and the routed skew is 0.525 ns of the 0.6 ns
                                         allowed (run S5).
Timing models                            The models carry the block's derate in every arc (section 6), so the
                                         chip holds the block's instance at a derate of 1.0. The shift models
                                         have no arc for scan_en and scan_mode (section 6).
=======================================  =========================================================================

--------------
10 Release 1.1
--------------

Release 1.1 adds the read-only register WINDOW_TOTAL at address 0x05 and
steps the ID version to 0x02 (Vryheid-PCR interface, register map). It is
an ECO on the routed database of release 1.0: outline, pins, power grid
and the place of every cell of 1.0 are unchanged, and the core_clk tree
differs only by 18 new sinks. Its views are written by ``make eco-views``
into ``build/eco/handoff`` with the names of section 8.1, and ``make
eco-read-views`` reads them back as section 8.2 describes. Every section
above holds for release 1.1 except the figures listed below (run S8, the
release run of both, and the make targets named, on its database).

==========================================  =======================  =======================
Figure                                      Release 1.0 (run S5)     Release 1.1 (run S8)
==========================================  =======================  =======================
ID register                                 0x5043_0104              0x5043_0204
Cells of the final netlist, without fill    29,852                   29,945
and taps
Utilization                                 45.00%                   45.03%
core_clk sinks                              4,959                    4,977
core_clk insertion at ss_100C_1v60,         2.229, 2.989, 2.679 ns   2.229, 2.989, 2.684 ns
earliest, latest, mean
core_clk insertion at tt_025C_1v80          1.223, 1.623, 1.466 ns   1.223, 1.658, 1.469 ns
core_clk insertion at ff_n40C_1v95          0.813, 1.076, 0.973 ns   0.813, 1.101, 0.974 ns
Setup inside the block, func, ss            +0.984 ns                +0.974 ns
Recovery inside the block, shift, ss        +13.233 ns               +12.108 ns
Hold inside the block, ff                   +0.083 ns                +0.082 ns
Port margins (section 6)                    as listed                within 20 ps of 1.0
Scan chain 3                                824 flops                842 flops
Power on the workload (estimate)            84.1 mW                  84.2 mW
==========================================  =======================  =======================

The chip team can tell the releases apart by the ID register. A shift
through chain 3 takes 842 scan_clk cycles in release 1.1.

--------------------------------
11 Release 1.2, the 90 MHz grade
--------------------------------

Release 1.2 is release 1.1's function with core_clk at 90 MHz (11.111 ns),
for a chip whose PLL runs that fast (Vryheid-PCR specification, section
15). Its RTL is release 1.1's RTL unchanged, and so are its ports, pin
positions, outline, register map and ID register: the chip places it in
the slot of release 1.1, and cannot tell the two apart by the ID register.
Its abstract was compared with 1.1's, shape by shape, by ``make
grade-check-outline``. The grade is synthesized and laid out afresh at the
new period, so its cells, wiring and tree are its own. Its views are
written by ``make grade-views`` into ``build/grade/root/build/flow/handoff``
with the names of section 8.1, from commit c7a266c's scripts as for the
other releases, and ``make grade-read-views`` reads them back against the
budgets of section 6 at 11.111 ns. The grade's sign-off configuration is
``pcr90`` (signoff/pcr90.toml). Release 1.2 is signed off: run S10, make
signoff with --release from a clean checkout of commit 96ffef5, gave
SIGNOFF PASS for pcr90 in modes func and shift at every corner, with every
own check passing on its layout. Its testbench is release 1.1's with one
patch to the model, which judges two event resets within one symbol as
Vryheid-PCR interface, section 4.3, specifies (runs/grade_reset_groups.rst).

The items below stay listed with release 1.2, each with its record in
runs/.

- LANES = 3 is not a supported setting. Its ingest is 2.472 events a
  cycle, a ratio of 0.82 (make lanes3).
- The clock tree is balanced on the placement's estimate and not again
  after routing. The routed skew is 0.463 ns of the 0.6 ns allowed.
- The ECO stage of release 1.1 caps the new loads of each buffer only on
  the clock, so the reset bypass mux and one scan enable leaf took all 18
  new flops. Every limit holds, and the rule is to change for a next ECO.
- The grade's global routing ends 2 tracks over the adjusted capacity on 2
  gcell edges that still have free tracks. Detailed routing is clean.
- Figures on SRAM paths rest on the macros' typical-only Liberty and are
  estimates.

Every section above holds for release 1.2 except the figures listed below
(run N5 for the layout and the make targets named, runs N6 and S10 for
sign-off).

==========================================  ==========================================
Figure                                      Release 1.2
==========================================  ==========================================
core_clk                                    11.111 ns, setup uncertainty 0.40 ns
Crossing and reset bounds                   11.0 ns; Gray pointers 6.0 ns
Cells after synthesis                       28,320
Cells of the final netlist, without fill    33,172
and taps
Utilization                                 45.36%
core_clk sinks                              4,977
Scheduled offsets                           none
Hold buffers                                109 cells, 0.12% of cell area
Setup inside the block, func, ss            +0.776 ns
Setup inside the block, shift, ss           +14.356 ns (recovery of the reset)
Hold inside the block, ff                   +0.098 ns
Power on the workload (estimate)            93.5 mW
==========================================  ==========================================

Insertion at the boundary, counted as in section 4.2 (make
grade-check-clocks, run N5), is listed below.

========  ============  ==============  ============  ===========
Clock     Corner        Earliest (ns)   Latest (ns)   Mean (ns)
========  ============  ==============  ============  ===========
core_clk  ss_100C_1v60  2.266           2.967         2.632
core_clk  tt_025C_1v80  1.248           1.631         1.438
core_clk  ff_n40C_1v95  0.826           1.077         0.954
evt_clk   ss_100C_1v60  1.525           1.814         1.662
evt_clk   tt_025C_1v80  0.827           0.979         0.900
evt_clk   ff_n40C_1v95  0.551           0.653         0.600
cfg_clk   ss_100C_1v60  1.415           1.636         1.553
cfg_clk   tt_025C_1v80  0.753           0.878         0.833
cfg_clk   ff_n40C_1v95  0.486           0.573         0.543
========  ============  ==============  ============  ===========

The SRAM clock pins arrive at 2.538 to 2.903 ns at ss_100C_1v60, and the
skew among the core_clk sinks is 0.463 ns there. No group of the schedule
needs an offset, and each group's realized spread at every corner is in
runs/grade_schedule.rst.

The port budgets are those of section 6, since the neighbours' wires and
clock-to-output do not shrink with the period. The margins that the
grade's models leave against them (make grade-read-views, run N5) are
listed below, setup at ss_100C_1v60 and hold at ff_n40C_1v95.

==========================================  ========  =========  =======  ============  ===========
Ports                                       Clock     Direction  Budget   Setup margin  Hold margin
==========================================  ========  =========  =======  ============  ===========
evt_valid, evt_data, evt_frame, evt_symbol  evt_clk   in         7.2 ns   +6.217 ns     +0.209 ns
slot_ready                                  core_clk  in         6.0 ns   +0.919 ns     +0.310 ns
slot_valid, slot_data                       core_clk  out        5.3 ns   +3.432 ns     +0.195 ns
ptg_valid, ptg_x, ptg_y                     core_clk  out        6.7 ns   +1.360 ns     +0.312 ns
cfg_req, cfg_we, cfg_addr, cfg_wdata        cfg_clk   in         27.5 ns  +20.354 ns    +0.168 ns
cfg_ack, cfg_rdata                          cfg_clk   out        27.5 ns  +19.587 ns    +0.393 ns
==========================================  ========  =========  =======  ============  ===========

The shift models leave +14.355 ns of setup at ss_100C_1v60 and +0.093 ns of
hold at ff_n40C_1v95, both on the data inputs. A shift through chain 3
takes 827 scan_clk cycles, and every core chain holds 826 or 827 flops.
The frame timeline of the specification, section 12.4, is counted in core
cycles and holds, so the new centre reaches the weight lanes 3.71 us after
the frame boundary at 90 MHz.

-------------------------------------------
12 Release 1.3, spare cells for metal fixes
-------------------------------------------

Release 1.3 is release 1.1's function, register map and ID value 0x02 at
75 MHz, laid out afresh with spare cells, tie cells for the ID version and
decap, so that a functional fix after tape-out can be made in metal alone
(Vryheid-PCR specification, section 16). Its ports, pin positions and
outline are release 1.1's: ``make spare-check-outline`` compares its
abstract with 1.1's shape by shape (293 pins equal). The chip places it in
the slot of release 1.1 and reads the same ID register, 0x5043_0204. Its
sign-off configuration is ``pcr_spare`` (signoff/pcr_spare.toml), with the
limits of ``pcr``. Release 1.3 is signed off: run S13, make signoff with
--release from a clean checkout of commit 83ece2d, gave SIGNOFF PASS for
pcr_spare in modes func and shift at every corner, with every own check
passing on its layout.

``make spare-views`` writes its views into
``build/spare/root/build/flow/handoff`` with the names of section 8.1, and
``make spare-read-views`` reads them back as section 8.2 describes. The
netlist holds the spare cells and leaves out fill, decap and taps. The
hand-off adds spare_table.tsv, the island, cell, function, master and place
of every spare, which ``make spare-table-check`` reads back against the
committed spare/spare_table.tsv.

A metal-only release of this block keeps every cell of release 1.3 where it
is, fill and decap included, and changes only the wiring and vias on met1
to met4 (and the connections to the tie cells in the base layers' wiring).
Its abstract and pins stay those of release 1.3. It sets the ID version by
moving, for each changed bit, one connection from one output of that bit's
tie cell to the other, so the chip can tell it apart by the ID register.
``make probe-metal`` makes such a change from an RTL patch, and the probe
of release 1.3 (not released) shows it with version 0x03
(runs/probe_metal_only.rst).

Every section above holds for release 1.3 except the figures listed below
(run V4 for the layout and the make targets named, runs S11 and S13 for
sign-off).

==========================================  ==========================================
Figure                                      Release 1.3
==========================================  ==========================================
ID register                                 0x5043_0204
Spare islands                               91, 8 of them with a second flop
Spare cells                                 1,191 (91 of each of 13 functions, 8 more
                                            flops)
Spare area                                  9,701 um2, 2.69% of the cell area
Worst site to its nearest whole island      199.69 um (limit 200 um)
Decap                                       154,981 cells, 1,851,470 um2, outside
                                            utilization
Utilization                                 45.27%
core_clk sinks                              4,977
Scheduled offsets                           none
Hold buffers                                118 cells, 0.14% of cell area
Setup inside the block, func, ss            +0.884 ns
Recovery inside the block, shift, ss        +13.351 ns
Hold inside the block, ff                   +0.095 ns
Power on the workload (estimate)            84.4 mW
Static IR drop per rail (estimate)          0.26%
==========================================  ==========================================

Insertion at the boundary, counted as in section 4.2 (make
spare-check-clocks, run V4), is listed below.

========  ============  ==============  ============  ===========
Clock     Corner        Earliest (ns)   Latest (ns)   Mean (ns)
========  ============  ==============  ============  ===========
core_clk  ss_100C_1v60  2.248           2.935         2.602
core_clk  tt_025C_1v80  1.237           1.602         1.421
core_clk  ff_n40C_1v95  0.819           1.060         0.943
evt_clk   ss_100C_1v60  1.460           1.767         1.608
evt_clk   tt_025C_1v80  0.792           0.958         0.873
evt_clk   ff_n40C_1v95  0.527           0.641         0.583
cfg_clk   ss_100C_1v60  1.134           1.287         1.210
cfg_clk   tt_025C_1v80  0.602           0.682         0.643
cfg_clk   ff_n40C_1v95  0.394           0.445         0.420
========  ============  ==============  ============  ===========

The SRAM clock pins arrive at 2.546 to 2.821 ns at ss_100C_1v60, and the
skew among the core_clk sinks is 0.450 ns there. No group of the schedule
needs an offset (spare/clock_schedule.tsv).

The items listed with release 1.2 stay listed with release 1.3, but for
the grade's routing, and release 1.3 adds those of the Vryheid-PCR
specification, section 16.7.

--------------------------------------------
13 Releases 1.4 and 1.5, a metal-only change
--------------------------------------------

Release 1.4 is release 1.3 with lane switch-off (CONTROL[7:4]) and the
register FIT_STATUS (address 0x06), made in metal alone for a metal spin of
release 1.3's mask set (Vryheid-PCR specification, section 17). Release 1.5
is the same change with its layout closed (Vryheid-PCR specification,
section 17.6). It has release 1.4's function, RTL and register map, given
in Vryheid-PCR interface, section 10, and the chip tells both apart from
release 1.3 by the ID register, 0x5043_0304 (version 0x03). Every cell of
release 1.3 stays where it is, fill and decap included, so the outline, the
pins and the abstract are release 1.3's, and sign-off's frozen check keeps
base layers, pins and outline against release 1.3's final layout. The
sign-off configuration is ``pcr_metal`` (signoff/pcr_metal.toml), with the
limits of ``pcr``, and it builds release 1.5's layout.

Software written for an earlier release must write CONTROL[7:4] as 0, since
ones there now take front-end lanes out of service. A lane out of service
drops its events for every consumer, so the map and the slot metrics then
count the other lanes alone.

For the chip, release 1.5 differs from release 1.4 only in the wiring of the
metal layers. Its function, pins, outline, ID version and classes of masks
are release 1.4's, and no base layer differs. The change's long nets are
repeated by free spare buffers, inverters, delay cells and one NOR gate,
planned over the whole change, so the metal masks must be taken from release
1.5's GDS and not from release 1.4's.

The masks of the metal spin are listed below (``make metal-masks``, which
compares the GDS layer by layer with the digest of release 1.3's release run
S13). Wells, diffusion, implants, poly, licon, via4 and met5 are unchanged.

=================  ================================================
Masks              Layers
=================  ================================================
Changed            li1 (pins and labels), mcon, met1, via, met2,
                   via2, met3, via3, met4
Unchanged          every other layer of the GDS
=================  ================================================

The spares of release 1.5 are listed below (run X29, ``make
metal-budget-used`` and ``make metal-table-check``). The spares left free
for a later change are in metal/spare_table.tsv, issued again for release
1.5.

==============  =====  ======================================================
Spares          Cells  Functions
==============  =====  ======================================================
Change's logic  40     7 flops, 11 muxes, 10 NAND, 6 inverters, 4 AND-OR-
                       invert, 2 NOR, as in release 1.4
Repeaters       24     14 buffers, 6 delay cells, 3 inverters, 1 NOR
Left free       1,127  every function, the 182 tie cells included
==============  =====  ======================================================

``make metal-views`` writes the views from release 1.5's database into
``build/metal/handoff`` with the names of section 8.1, and adds
spare_table.tsv, the spares that stay free, and masks.txt, the list of
masks above.
``make metal-read-views`` reads them back as section 8.2 describes. The
netlist holds every spare, used or not, and leaves out fill, decap and taps.

The new flops join the core chains, so the chains have the lengths listed
below in releases 1.4 and 1.5 (``make metal-check-final`` on run X29, and
``make metal-scan-sim-final`` shifts each).

=====  =======  ======
Chain  Domain   Flops
=====  =======  ======
0      core     827
1      core     828
2      core     830
3      core     830
4      core     827
5      core     826
6      evt      692
7      cfg      67
=====  =======  ======

The figures of release 1.5's layout are listed below, from run X29 (the
metal-only stage, on its own timer) and the make targets named.

==========================================  ==============================
Figure                                      Release 1.5
==========================================  ==============================
Cells added, moved, resized or removed      none (X29)
Nets over the slew or load limit at ss      0 (X29)
Worst slew at a repeater's loads at ss      1.194 ns, limit 1.5 ns (make
                                            metal-repeater-table)
Setup slack, func, ss_100C_1v60             +0.890 ns (X29)
Hold slack, ff_n40C_1v95, both modes        +0.094 ns (X29)
core_clk insertion at ss_100C_1v60          2.937 ns at most (make
                                            metal-check-clocks)
core_clk skew outside the schedule at ss    0.452 ns (make
                                            metal-check-clocks)
Clock pin slew at tt_025C_1v80              0.142 ns at most (make
                                            metal-check-clocks)
Nets rerouted                               151 (X29); 152 by sign-off's
                                            frozen check (S19)
Sign-off's electrical check                 pass at every corner in both
                                            modes (S19)
Setup slack by sign-off, func, ss           +0.894 ns (S19)
Hold slack by sign-off, ff, both modes      +0.094 ns (S19)
==========================================  ==============================

Release 1.5 is not yet signed off. In its release run S19 sign-off's
bench, coverage, gate-level, mutant, power and IR drop checks had no result,
since every build of the bench ran past the tools' time-out
(runs/signoff_release.rst); every other check passed.

Release 1.4 is not signed off and is replaced by release 1.5 in
``pcr_metal``. Two nets that its change loads stay over the slew or load
limit at ss_100C_1v60 (worst 2.02 ns against 1.5 ns, run X24), both on the
path of a CONTROL write to lane_off[3]. Its layout is rebuilt from commit
c21b80f (runs/metal_release14.rst), and release 1.5's record is
runs/metal_release15.rst. The make targets of this section run at commit
45dd9c1, where make signoff still builds release 1.5 (section 14).

---------------------------------------
14 Release 1.6, one filter gain per fit
---------------------------------------

Release 1.6 is release 1.5's function, register map and ports with the
filter's gain taken once per fit (Vryheid-PCR specification, section 18).
Releases 1.0 to 1.5, the 90 MHz grade among them, filter x and y with
different gains when a FILTER_GAIN write is served at the edge that
registers the filter's x product, and software that drives them writes
FILTER_GAIN only while no fit runs (Vryheid-PCR interface, section 11).
Release 1.6 reads 0x5043_0404 from the ID register.

Release 1.6 is laid out afresh, so it needs a full mask set. A chip already
made on release 1.3's base layers keeps the fault, and its metal spin stays
release 1.5, which is rebuilt at commit 45dd9c1 (section 13). Release 1.6
keeps release 1.3's 91 spare islands in the same places, so that its own
later fixes can be made in metal alone, and its ports, pin positions and
outline are release 1.1's: ``make fix-check-outline`` compares its abstract
with 1.1's shape by shape, and sign-off's frozen check compares its pins
and outline with release 1.3's final layout. Its sign-off configuration is
``pcr_fix`` (signoff/pcr_fix.toml), with the limits of ``pcr``. Release
1.6 is signed off: run S23, make signoff with --release from a clean
checkout of commit bb3aa0a, gave SIGNOFF PASS for pcr_fix in modes func and
shift at every corner, with every own check passing on its layout.

``make fix-views`` writes its views into ``build/fix/root/build/flow/handoff``
with the names of section 8.1, and ``make fix-read-views`` reads them back
as section 8.2 describes. The hand-off spare table equals release 1.3's
committed spare/spare_table.tsv row by row (``make fix-table-check``).

The chains have the lengths listed below (``make fix-check-final`` on run
X32, and ``make fix-scan-sim-final`` shifts each).

=====  =======  ======
Chain  Domain   Flops
=====  =======  ======
0      core     829
1      core     829
2      core     829
3      core     829
4      core     829
5      core     828
6      evt      692
7      cfg      67
=====  =======  ======

Insertion at the boundary, counted as in section 4.2 (``make
fix-check-clocks``, run X32), is listed below.

========  ============  ==============  ============  ===========
Clock     Corner        Earliest (ns)   Latest (ns)   Mean (ns)
========  ============  ==============  ============  ===========
core_clk  ss_100C_1v60  2.292           3.000         2.709
core_clk  tt_025C_1v80  1.254           1.646         1.481
core_clk  ff_n40C_1v95  0.830           1.089         0.981
evt_clk   ss_100C_1v60  1.586           1.845         1.717
evt_clk   tt_025C_1v80  0.863           1.001         0.933
evt_clk   ff_n40C_1v95  0.577           0.669         0.624
cfg_clk   ss_100C_1v60  1.159           1.286         1.222
cfg_clk   tt_025C_1v80  0.613           0.681         0.647
cfg_clk   ff_n40C_1v95  0.399           0.444         0.421
========  ============  ==============  ============  ===========

The SRAM clock pins arrive at 2.680 to 2.970 ns at ss_100C_1v60, and the
skew among the 4,989 core_clk sinks is 0.467 ns there. No group of the
schedule needs an offset (spare/clock_schedule.tsv).

The figures of release 1.6 are listed below, from its sign-off run S21, which
S23 repeated figure for figure, and the make targets named on run X32's
layout.

==========================================  ==========================================
Figure                                      Release 1.6
==========================================  ==========================================
ID register                                 0x5043_0404
Cells after synthesis                       26,557 (S21)
Utilization                                 45.30% (make fix-check-final)
core_clk sinks                              4,989
Hold buffers                                76 cells, 0.09% of cell area
Setup inside the block, func, ss            +1.258 ns (S21)
Recovery inside the block, shift, ss        +14.042 ns (S21)
Hold inside the block, ff                   +0.113 ns (S21)
Power on the workload (estimate)            84.6 mW (S21)
Static IR drop per rail (estimate)          0.26% (S21)
==========================================  ==========================================
