============================================================
Window total ECO on the release 1.0 layout, E1 to E3, S7, S8
============================================================

Release 1.1 adds the read-only register WINDOW_TOTAL (address 0x05) and
steps the ID version to 0x02. The release 1.0 RTL, testbench and scripts
are unchanged; the change is three patches in ``eco/`` that make applies to
a copy under ``build/eco/src``, and a scripted stage on the routed 1.0
database before fill (``build/flow/eco/pcr.odb``), which is also the start
of the frozen check (written as ``build/eco/start/pcr.def``).

1 The stage
===========

``eco/cones.py`` compares the routed 1.0 netlist with the synthesis of the
patched RTL by function. Every register output, macro output and input
port gets one random 8,192-bit word in both, and each net's word is
simulated through the Liberty functions of its gates. It found 18 changed
register pins, the D inputs of ``u_cfg_bridge.hold_rdata`` bits 0 to 16 and
31, and 18 new registers (``u_pcr_regs.window_total[16:0]`` and
``window_fit_made``). Their cones are copied down to nets that the layout
already carries: 170 gates. ``eco/apply.tcl`` creates them on the routed
database, makes the new registers scan flops, connects each wide source
(clock, reset, scan enable) to the nearest buffer of its tree, joins the new
flops to scan chain 3, legalizes them with every start cell locked, sweeps
the 129 cells of the replaced read-data cones and routes the touched nets
incrementally. ``eco/repair.tcl`` repairs with start cells held
(dont_touch and locked), and ``eco/finish.tcl`` fills and streams the GDS.

2 Runs
======

The runs are listed below. Each was followed by sign-off checks with
``--only`` and an output folder of its own.

=====  =======  =======================================================================
Run    Commit   What was run, and what it showed
=====  =======  =======================================================================
E1     6e84fb9  cones compared with the 1.0 synthesis netlist; ``equiv`` and ``rtl``
                failed: 14 of the 18 read-data registers differed
E2     bd89a57  cones compared with the routed 1.0 netlist; ``equiv``, ``rtl``,
                ``frozen`` and ``slack`` passed; 316 cells added, 1,123 nets rerouted
E3     7c1e9e9  repair on the timer that follows sign-off, antennas repaired on the
                detailed wires alone; every check of groups logic, layout, timing and
                decks passed (``--only logic,layout,timing,decks,goals``, 1,067 s)
S7     6231942  ``signoff run signoff/pcr_eco.toml --only bench,size,placement,
                routing,slack,constrained,exceptions,power,goals --record`` on the E3
                layout: wrote the 20 ``pcr_eco`` rows of runs/signoff.csv
S8     b33d1f3  ``make signoff THREADS=6 SIGNOFF_ARGS=--release`` from a clean
                checkout into an empty build folder (6,953 s, its first 50 minutes
                beside a CI run): release 1.0 and then the ECO rebuilt, SIGNOFF PASS
                for both, every own check on both layouts passed
=====  =======  =======================================================================

E1. The first cone copy reused nets of the layout by their names in the 1.0
synthesis netlist. Repair on the 1.0 layout had remapped gates under their
old names (the routed netlist holds 577 ``remap`` cells), so a reused name
could carry another function there. Equivalence named the registers::

    fail registers: 14 of 5720 registers' next states differ from the
    synthesised netlist: u_cfg_bridge.hold_rdata[0], ...[10], ...[12], ...

The fix compares with the routed netlist itself, whose nets are what the
copy connects to. E2 found the same 18 pins and 170 gates, and equivalence
passed.

E2 to E3. E2 ran antenna repair over the whole die's global routes, which
found 325 faults that the 1.0 wires do not have and put in 130 diodes, and
its global route used no layer cuts, so the incremental route overflowed
and rerouted neighbours. E3 uses the release's cuts (met1 and met2 0.10)
and checks antennas on the detailed wires first: none broke the rule, so no
diode was added. E3 also repairs on the timer of ``flow/signoff_timing.tcl``
(runs/timer_correlation.rst). Its figures before repair were +0.974 ns
setup and +0.082 ns hold; sign-off then read +0.974 ns and +0.082 ns.

3 Figures
=========

The table below sets release 1.0 (runs S6 and S8) beside release 1.1 (run
S8, the same layout as E3 and S7). Timing is sign-off's, insertion and skew
the clock check's at ss_100C_1v60 unless a corner is named.

==============================================  ==============  ===============
Figure                                          1.0 (S6, S8)    1.1 (S8)
==============================================  ==============  ===============
setup, func, ss_100C_1v60                       +0.984 ns       +0.974 ns
recovery, shift, ss_100C_1v60                   +13.233 ns      +12.108 ns
hold, ff_n40C_1v95, func and shift              +0.083 ns       +0.082 ns
core_clk insertion, latest sink                 2.989 ns        2.989 ns
core_clk skew outside the schedule              0.525 ns        0.525 ns
core_clk skew at tt_025C_1v80 / ff_n40C_1v95    0.272 / 0.178   0.306 / 0.203
core_clk sinks                                  4,959           4,977
hold buffers                                    76 (0.10 %)     76 (0.10 %)
cell area                                       348,126 um2     349,080 um2
utilization                                     45.00 %         45.03 %
power on the workload (estimate)                84.13 mW        84.24 mW
lines, branches covered                         99.58, 98.37 %  99.59, 98.38 %
mutants caught, all and control                 26/30, 18/20    26/30, 18/20
cells added, removed, resized, moved            n/a             222, 129, 0, 0
nets rerouted                                   n/a             830
==============================================  ==============  ===============

Causes of the figures that moved:

- Setup lost 10 ps on center_x[1] to square_x[20]. Its data path is the
  same to the picosecond; the launch clock arrives 8 ps later, at the split
  of the fit clock gate's tree (+4.9 ps) and at a pad of the core trunk
  (+3.5 ps), whose wires the router rerouted around the patch.
- Hold at ff is now set by the removal check of the new flops' reset
  (u_core_rst_sync.stage_2 to u_pcr_regs.window_total[14]/RESET_B,
  +0.082 ns). Each new flop adds a load to a leaf of the free core_clk
  tree, at most four to a leaf, so its clock arrives late.
- The same loads make the new flops the latest sinks at tt and ff
  (window_total[13], 1.658 ns and 1.101 ns), which raises the skew there.
  At ss the latest sink and the skew are unchanged.
- Shift-mode slack lost 1.125 ns on the recovery path from core_rst_n to the
  slot accumulator's flops. The new flops' resets hang on the output net of
  the core reset's scan bypass mux (a mux2_1), which in 1.0 drove one buffer
  of the reset tree and so looked like a net of few loads to the stage.
  With 18 more reset pins and their wire, that mux takes 1.067 ns where it
  took 0.309 ns, and the buffer after it 0.584 ns where it took 0.250 ns.
  The path keeps +12.108 ns of slack on the 40 ns scan_clk, and in func
  mode the reset comes through the same mux with more than a period to
  spare, but the connection is poor: section 4 lists it.
- The 222 added cells are the 188 of the patch and 34 buffers of repair on
  the long new nets (70 slew and load misses before it). Scan chain 3 holds
  842 flops, 18 more than in 1.0.

The ECO's goals were written after E2, from the size of the patch rather
than from a layout: 188 cells and 427 touched nets give at most 282 added
cells (one repair buffer or diode for every two cells), no moved cell and at
most 854 rerouted nets (one neighbour for every touched net). E2 would have
missed the first and the last; E3 meets all three.

The patch's area is drawn in eco_window_total.png: the copied read
multiplexer lies near the register bridge in the north, and the new
registers near the spot fit's total, 570 um south, with their read wires
between.

4 Release run and what stays open
=================================

Run S8 rebuilt release 1.0 unchanged (its figures equal S6's) and then the
ECO, and ended with these lines::

    SIGNOFF PASS pcr: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS pcr_eco: 31 passed; not applicable: rebuilt, levels, faults
    PASS frozen 5 of 5 items passed
    PASS goals 5 of 5 items passed
    PASS record 22 of 22 items passed
    check insertion: PASS 2.989 ns at u_window_sum.old_value[24]$_DFF_P_/CLK (limit 3.500), 4977 sinks
    check skew: PASS 0.525 ns over 4977 sinks outside the schedule (limit 0.600)
    chain 3: 842 flops, 129 bits compared at scan_out
    SCAN PASS: 8 chains shifted

Open after 1.1:

- The stage connects a new pin to the nearest buffered copy of its source
  only where the source net has more than 16 loads, and caps new loads per
  copy only on the clock. The reset's bypass mux therefore took all 18 new
  reset pins (section 3), and one scan enable leaf took all 18 new scan
  enable pins (42 loads on it now, 24 in 1.0). Both pass every limit. The next ECO should treat any
  net that feeds a buffer tree as a tree, and cap the new loads of each
  leaf as it does for the clock.
- None of the 50 mutants that sign-off drew falls in the new logic, so the
  mutant figures do not test it. Four broken copies of the register (a
  load only when the fit is made, the old ID version, a load one cycle
  late, no reset) were each seen to fail the bench on scratch copies. The
  first of them is ``make eco-bench-bad``, which fails run fit with
  ``MISMATCH WINDOW_TOTAL after a fit: expected 00000230, seen 80000104``
  (at commit b4f04d4); the other three were run by hand only.
- The timed reads of run fit rest on two constants of the design's timing
  (the bridge captures a read three core cycles after its request is first
  sampled, and a fit below the floor ends 47 cycles before a made one). A
  change to the bridge or the fit's schedule needs them updated.
- The hand-off SPEF and timing models of both releases come from the
  router's extraction, whose bias runs/timer_correlation.rst gives.
