==================================================
Release 1.4, the metal-only change, X1 to X28
==================================================

Release 1.4 makes lane switch-off and FIT_STATUS in metal alone on release
1.3's routed, filled and decapped database (Vryheid-PCR specification,
section 17). Every run below ran ``spare/metal.tcl`` in release 1.3's work
folder, at six threads, on the database that make had rebuilt and that
``make metal-base-check`` had found equal to the digest of release run
S13's layout (``base-check: PASS 281676 components in 632 rows and 35 base
layers``). X1 to X12, X14, X23 and X24 ran through ``make metal-stage``;
X13 and X15 to X22 ran the same script by hand into folders of their own,
with the clock check of ``make metal-check-clocks`` on each at tt and ss,
while sign-off read the layout that make had built. No run was committed at
the time; X24's script is commit 2a6ba0f. X25 to X28 ran X24's script
(X27 and X28 a copy of it) by hand on edited cone files (section 3),
without the clock check.

1 Cones
=======

Synthesis of release 1.4's RTL onto the islands' masters gave 44,051 cells
(``make metal-synth``). Release 1.3's cone comparison then copied 284 gates
for 7 registers: the patch ORs the new fields after the released read data,
but synthesis folds each new field into the read multiplexer, so no net of
the new netlist carries the released word and every changed read-data bit
and lane took its whole cone back to the registers (18 to 51 gates each).
``spare/cones.py`` now mends a changed pin where the change meets it
(section 17.3 of the specification). With the forms n | g, n & ~(a & b),
n | (a & b) and their kin, 40 gates remained (X1 to X6); with g ? a : n
added, 33 gates (X7 on): one mux for each of the seven read-data bits, an
inverter and an AND-OR-invert gate for each lane, four muxes for lane_off's
writes, ten NAND and two NOR gates and two inverters for FIT_STATUS's loads
and its address.

2 Runs
======

The runs are listed below. "Misses" counts the nets over a slew or load
limit after the stage's last buffer round, as its own timer read them.

=====  =========================================================================
Run    What was run, and what it showed
=====  =========================================================================
X1     release 1.3's probe rules, a buffer in the driver's island: 21 nets
       missed after the first route, and the stage stopped: the nearest free
       buffer to ``_28806_`` (the CONTROL address decode, inv_1) was 349 um
       away
X2     stopped at once: the rules' variable was overwritten by a loop of the
       timer set-up, so the new flops kept their scan pins tied; renamed
X3     buffer half way to the loads: stopped, no free buffer within 200 um of
       the middle of lane_off[0]
X4     buffer nearest the driver first: stopped on ``_07198_``, the decode's
       net, with no free buffer within 200 um
X5     nets without a buffer reported, not stopped on: 15 misses after three
       rounds. A fresh session on X5's DEF read 47 pins over the limit, and
       not those of the buffered lane_off nets, which the stage still showed:
       a scene defined again under its name is added, and the old one stays
       timed on its old wires
X6     limits read on the named scenes alone: 9 misses
X7     one mux for each read-data bit; weights by the driver's strength
       (16 for drive 0 and 1, 8 for drive 2): 9 misses, the lane_off flops
       moved west and their muxes took long wires from the bridge's
       write-data registers
X8     a weak driver's wire past 120 um costs fifty times its excess in the
       spare choice: 7 misses, worst 1.88 ns
X9     buffers handed out nearest first over all missing nets: 8 misses
X10    the nets still missing routed again at three times the spacing: no net
       fewer, and the router's own antenna cure put a diode in over fill
       (``GRT-0015 Inserted 1 diodes``); the stage's base check stopped it
       (``metal: FILLER_322_2715 was removed``, ``antload3 was added``). The
       spacing round was taken out
X11    as X9 with the stage writing its database and a verdict of its own:
       the router again put a diode in over fill, and the base check stopped
       the stage
X12    the detailed route under the release rules with ``-bridge_antennas``,
       which cures antennas with metal alone: no cell added, 8 misses
X13    where no buffer is free near a driver, two free spare inverters repeat
       the net (one within 140 um of the driver, one at the loads): 5 misses
X14    X13 through make. Sign-off's layout and timing checks on it (run S14)
       failed ``clocks`` besides ``electrical``: lane_off[0]'s flop stood
       384 um from the nearest leaf of the register file's gated clock, and
       the leaf's pins reached 163.65 ps of slew at tt against 150 ps
X15    new registers pulled to their clock leaves at the weight of a weak
       driver: 7 misses, clock slew 153 ps at tt (``make``'s clock check on
       the layout); X16 the same at four times that weight, stopped
X17    X16 without the cost of a long output on the new flops: clock slew
       142 ps, but the read muxes went west and setup fell to -0.857 ns
X18    twice the weight, with that cost: as X15
X19    four times, the flops' outputs at a light weight: clock slew 142 ps,
       setup +0.862 ns, 9 misses; two lane_off flops shared an island and
       its one buffer
X20    a second long net driven from one island costs as one far beyond
       reach: 6 misses, but lane_off[1] went 320 um from its leaves (153 ps)
X21    each new register confined to spare flops within 120 um of a leaf of
       its own clock tree: clock slew 142 ps, 11 misses
X22    X21 with at most one new register in each island, the most confined
       first: clock slew 142 ps, skew 0.462 ns, insertion 2.947 ns, setup
       +0.865 ns, hold +0.095 ns, 7 misses, worst 2.29 ns
X23    X22 through make: release 1.4's layout until X24
X24    where no buffer or inverter pair is free near a driver, a free spare
       delay cell repeats the change's loads: the one nearest to the driver
       within 140 um, or, where the farthest load is over 280 um away, the
       one nearest to the middle of the wire within 200 um. Two trials by
       hand came first: delay cells next to the driver alone left 5 misses
       (two of them delay cells carrying 500 to 600 um), and with the middle
       as the last resort 3 (worst 1.88 ns). A third trial, handing out the
       delay cells nearest first over all nets as the buffers are, left 3
       misses and took setup to +0.147 ns, since a delay cell went onto the
       seven-load net of the CONTROL decode, and was not kept. X24 through
       make: 2 misses, worst 2.02 ns, setup +0.866 ns, hold +0.093 ns (the
       stage's timer), 150 nets rerouted, 63 spares. Release 1.4's layout
=====  =========================================================================

3 What stays over the limit
===========================

Seven nets stayed over the slew or load limit on X22's and X23's layout,
each an existing weak gate that the change loads from a spare more than
about 150 um away, where no buffer and no pair of inverters was left near
the driver. The worst was FIFO lane 1's net at 2.29 ns against 1.5 ns. X13
left five, but put a new flop out of its clock leaves' reach, which the
clock slew limit does not allow. X24 repeats five of the seven with spare
delay cells, which every island has and which hold repair had not needed,
and two stay over the limit:

======================  ===============  =========  ===================================
Driver                  Cell             Slew (ss)  Load of the change
======================  ===============  =========  ===================================
spare_i85_dly0          dlygate4sd3_1    2.02 ns    lane_off[3]'s write mux, spare_i25
                        (repeats         (0.14 pF,  at (891, 887), about 600 um away
                        reg_wdata[7])    0.10 max)
_28805_ (CONTROL)       nand2_1          1.68 ns    the same mux's select
======================  ===============  =========  ===================================

lane_off[3]'s flop stands in island 26 at (1239, 884), within reach of its
clock leaf, but its write mux went to island 25, 350 um west, since the
seven read-data muxes had taken the free muxes around the register bridge
(metal/spare_budget.tsv counts 2 free muxes within 200 um where lane 2's
region needs 6). Both nets then cross about 600 um from the bridge, and no
buffer, delay cell or inverter is free within 200 um of the bridge's
write-data registers or of the middle of the wire. The X23 table of the
seven drivers, for the record (three cells corrected from the final DEF:
the write-data registers are sdfrtp_1, ``_24089_`` is a nor2_1 and
``_28805_`` the CONTROL decode's nand2_1):

======================  ===============  ===================================
Driver                  Cell             Load of the change
======================  ===============  ===================================
_31662_ (FIFO lane 1)   nand4_1          inverter of the lane's mend
reg_wdata[4]            sdfrtp_1         lane_off[0]'s write mux
reg_wdata[7]            sdfrtp_1         lane_off[3]'s write mux
_41853_ (fit's end)     and2_1           FIT_STATUS load gates
_24089_ (fit's end)     nor2_1           FIT_STATUS load gates
_28805_ (CONTROL)       nand2_1          lane_off's write muxes
_32544_ (read bit 6)    nand4_1          read-data mux
======================  ===============  ===================================

The misses gather near two places where the change lands together, and
the island mix there was short within the reach of release 1.4's repair.
The read-data registers of the register bridge (around 1,150 to
1,260 um by 1,100 to 1,150 um) have three islands within 200 um, and the
event FIFO's output register at the west edge one within 150 um. Each
island has one buffer, one mux and one inverter, while the change needs
seven read-data muxes and four lane mends there, and the read multiplexer's
gates (nor3_1, nand4_1 and the like) miss the 1.5 ns limit at ss beyond
about 150 um of wire. Three well-founded kinds of attempt within metal
alone (the choice of spares by drive strength and reach, X7 and X8; buffers
and inverter pairs handed out nearest first, X9 and X13; wider spacing, X10)
brought the count from 21 to 5, and the clock slew limit then took it back
to 7 (X15 to X22). A fourth, spare delay cells as repeaters (X24), took it
to 2. A fifth, lane_off[3]'s write mux as three NAND functions on spare
OR-AND-invert cells, or a read-data mux so as to free a mux by the bridge
for it (X25 to X28, below), cleared the two but left 5 or 6 others. The two
misses of X24 stay listed (design review case 40); no cell was added or
moved to close them. Release 1.5 showed that the island mix was not the
limit. Planning the repeaters over the whole change before the first route
found stronger free spares farther away, and one NOR gate, and closed both
nets in metal alone (run X29, runs/metal_release15.rst).

A fifth kind of attempt, the write mux of lane_off[3] in another form,
ran by hand on the script of commit 2a6ba0f (runs X25 to X28, each
into a folder of its own under build/, not through make). The cone file
that make had generated was copied and its line for ``_59237_`` (mux2_1,
A0 write-data bit 7, A1 lane_off[3], select ``_28805_``) replaced by three
NAND functions on spare OR-AND-invert cells (o21ai_1, with A1 and A2 joined,
so that Y = ~(A1 & B1)), which the change used nowhere and which every
island has free; ``_28806_``, the inverter on ``_28805_``'s output, gives
the select's other polarity::

    {{_59237_u_} sky130_fd_sc_hd__o21ai_1 {A1 {{drive} {_28806_} {Y}} A2 {{drive} {_28806_} {Y}} B1 {{drive} {u_cfg_bridge.reg_wdata[7]$_DFFE_PP0P_} {Q}} Y {{new} {_20943_u}}}}
    {{_59237_v_} sky130_fd_sc_hd__o21ai_1 {A1 {{new} {u_pcr_regs.lane_off[3]}} A2 {{new} {u_pcr_regs.lane_off[3]}} B1 {{drive} {_28805_} {Y}} Y {{new} {_20943_v}}}}
    {{_59237_} sky130_fd_sc_hd__o21ai_1 {A1 {{new} {_20943_u}} A2 {{new} {_20943_u}} B1 {{new} {_20943_v}} Y {{new} {_20943_}}}}

X26 did the same to lane_off[0]'s write mux ``_59234_`` as well. X25 to X28
were judged by the stage's own verdict and timer only; sign-off did not run on
them, and no equivalence was run on the edited cone files.

=====  ==========================  ======  ==========  ========  =======
Run    Write muxes as NAND forms   Misses  Worst slew  Setup ss  Hold ff
=====  ==========================  ======  ==========  ========  =======
X24    none (released layout)      2       2.02 ns     +0.866    +0.093
X25    lane_off[3]                 5       2.85 ns     +0.877    +0.095
X26    lane_off[3], lane_off[0]    6       3.06 ns     +0.043    +0.094
X27    lane_off[3], X24's choices  5       2.96 ns     +0.872    +0.095
X28    read bit 5, X24's choices   5       2.31 ns     +0.872    +0.093
=====  ==========================  ======  ==========  ========  =======

The three cells of X25 went to islands 76, 34 and 26 (the last next to the
flop), and the two nets of X24 left the list, but the choice of every
other cell moved with them: the CONTROL decode's inverted select
``_07198_`` took two more pins, and the pair of spare inverters that repeats
it at island 34 went to 0.31 pF against 0.21 pF (2.17 ns at eleven pins);
write-data bit 4's delay cell at island 76 reached 2.85 ns; and the new
NAND at island 34 carried about 350 um to the one at the flop (2.38 ns).
X26 added a third net of the same kind and a path through the change at
+0.043 ns.

X27 asked whether the other choices alone had moved. It ran X25's cone file
on a copy of the script with a block after the moves and swaps that kept
each choice of X24's ``spares_used.tsv`` whose spare has the cell's master
(39 cells) and gave the three new cells the nearest free spare of their
master (islands 76, 34 and 26, as in X25). Five nets still missed, worst
2.96 ns: the two new nets, from the NAND by the bridge and the one at island
34 to the one by the flop, took in the first repair round the spare buffer
of island 76 and the delay cell of island 26, which X24 had given to
lane_off[1]'s net and to another, and the repairs that followed moved in
turn: write-data bit 4 to island 33's inverter, lane_off[1]'s net to island
34's delay cell (2.96 ns, 0.20 pF against 0.10 pF) and the inverted select
``_07198_`` to island 34's inverter (0.31 pF against 0.21 pF). The cause is the
same short supply of repeaters within 200 um of the bridge: a form of the
write mux in three cells adds two long nets that need repeaters from it.

X28 turned it round: lane_off[1]'s read-data mux ``_rectify5_`` (select
``_28806_``, at island 42 in X24) took the NAND form, on the OR-AND-invert
cells of islands 76, 85 and 42, and lane_off[3]'s write mux took island 42's
mux, about 110 um from write-data bit 7 and 330 um from its flop, with X24's
other 38 choices kept (the same copy of the script; the four choices were
given in its table by hand). The two nets of X24 left the list, as in X25,
and five others missed, worst 2.31 ns: the new net from island 76 to island
42 took island 76's spare buffer in the first repair round, lane_off[1]'s
net then went to island 34's delay cell (2.31 ns, 0.16 pF against 0.10 pF),
and the inverted select ``_07198_`` to island 34's inverter again (0.30 pF).
Setup stayed at +0.872 ns and hold at +0.093 ns.

None of X25 to X28 was kept: X24 stays release 1.4's layout, with its two
misses listed. Each of them cleared the two nets and left five or six
others, because every spare buffer, delay cell and inverter of islands 76,
85, 42 and 34, the islands nearest to the bridge, is in use in X24, and a
new form adds at least one net there that needs one.

Timing after X24, from the stage's own timer: setup +0.866 ns (func, ss),
hold +0.093 ns (ff); through the change's spares +1.922 ns and +0.373 ns.
No endpoint of the change needed a spare delay cell for hold.

4 Release 1.4's layout, X24
===========================

The new registers and their connections are listed below (the stage's
``new_flops.txt``). Each joined a chain of the core domain between two
neighbours.

==================  ==============  =====  ==========================================
Register            Spare           Chain  Clock leaf
==================  ==============  =====  ==========================================
fit_status[0]       spare_i35_dff0  3      core clock
fit_status[1]       spare_i85_dff0  3      core clock
fit_status[2]       spare_i25_dff0  1      core clock
lane_off[0]         spare_i34_dff0  2      register file's gated clock
lane_off[1]         spare_i76_dff1  2      register file's gated clock
lane_off[2]         spare_i42_dff1  3      register file's gated clock
lane_off[3]         spare_i26_dff0  2      register file's gated clock
==================  ==============  =====  ==========================================

Recovery and removal of every new reset pin, and hold at its data and
scan data pins, in both modes at ss and ff, are listed below (the
stage's ``new_registers.txt``; worst over the seven registers). Every reset
comes from a leaf of the core reset tree and none from the bypass mux's
output net.

======  ======  ============  ===========  ============  ===============
Mode    Corner  Recovery      Removal      Hold at D     Hold at SCD
======  ======  ============  ===========  ============  ===============
func    ss      +5.425 ns     +4.044 ns    +1.783 ns     +0.577 ns
func    ff      +10.311 ns    +1.372 ns    +0.497 ns     +0.103 ns
shift   ss      +14.750 ns    +5.090 ns    +1.783 ns     +0.577 ns
shift   ff      +20.460 ns    +1.779 ns    +0.497 ns     +0.103 ns
======  ======  ============  ===========  ============  ===============

The lane gating's paths, to the four event-valid registers at the FIFO's
output, lost setup to the new gates and the long lane_off nets and gained
hold (worst over the scenes, before and after the stage):

==========================  =====================  =====================
Endpoint                    Setup                  Hold
==========================  =====================  =====================
word_event_valid[0]/D       +7.137 -> +4.956 ns    +0.235 -> +0.597 ns
word_event_valid[1]/D       +7.282 -> +3.769 ns    +0.213 -> +0.604 ns
word_event_valid[2]/D       +6.573 -> +5.090 ns    +0.222 -> +0.561 ns
word_event_valid[3]/D       +5.645 -> +4.099 ns    +0.224 -> +0.476 ns
==========================  =====================  =====================

Lane 1's path carries the delay cell that repeats its mend (+4.565 ns on
X23). The worst read-data pin went from +5.936 to +1.922 ns of setup. The
spares used by function against the budget set before the stage
(``make metal-budget-used``):

========  ====  ======
Function  Used  Budget
========  ====  ======
dff       7     7
mux       11    11
nand      10    10
inv       10    40
aoi       4     4
nor       2     2
buf       12    17
dly       7     16
diode     0     17
nets      150   404
========  ====  ======

The budget of delay cells was set for hold, and X24 uses its seven delay
cells to repeat nets for slew: with the 12 buffers and the 2 pairs of
inverters, 21 repeaters stand against the 17 buffers (or pairs) budgeted
for slew and load, over that budget, which ``make metal-budget-used`` does
not see, since it judges each function alone.
With one spare fewer of the first function used, the same judge fails
(``make metal-budget-used-bad``: ``budget: FAIL buf 12 used of 0``, the
first row of the list being a buffer). The masks that differ from the
digest are li1, mcon, met1, via, met2, via2, met3, via3 and met4
(``make metal-masks``); a copy of the GDS with one poly shape more fails
on poly (``make metal-masks-bad``). The chain trace on the final layout
passes, and a copy with spare_i25_dff0 moved into the cfg_clk chain fails
it (``check scan_chains: FAIL 1: chain 7 (cfg) holds spare_i25_dff0 of
domain 'core'``).

5 Sign-off
==========

Run S14 ran sign-off's layout, timing and logic checks on X14's layout
(``--only`` with every group but the function checks): 21 passed, and
``clocks`` and ``electrical`` failed::

    FAIL  electrical   15 of 19 items passed
            fail slew/func/ss_100C_1v60: 25 pins over; worst _31674_/Y 2.599 ns (at most 1.488)
            fail capacitance/func/ss_100C_1v60: 5 pins over; worst _41853_/X 157.1 fF (at most 98.89)
    FAIL  clocks       14 of 16 items passed
            fail slew/func/tt_025C_1v80: 163.65 ps (at most 150), spare_i33_dff0/CLK; 17 of 5727 pins over
    PASS  frozen       3 of 3 items passed

Its figures: cells added, removed, resized and moved 0, 184 nets rerouted,
utilization 45.27%, setup +0.865 ns (func, ss), hold +0.070 ns (ff),
IR drop 0.26%, 84.4 mW (estimate), DRC, LVS and antennas clean. The
clock failure led to runs X15 to X22.

Run S15 is the whole sign-off of X23's layout, from commit 6d1c119's work
tree (about 2 h 40 min, beside the landing run L4; each of its bench builds took
about 45 minutes at -O1, since the bench's runs now make one initial block
of about 300,000 lines of C++: sign-off's build of 1.4's bench writes
one C++ file of 18.7 MB, in which the register port's task cfg_access is
inlined 11,342 times). A trial build with the simulator's no-inline
directive on cfg_access, cfg_read, cfg_write and expect_register was
refused (``%Error-IMPURE ... External variable referenced by non-inlined
function/task``), since the tasks drive the bench's port signals; the
bench was left as it is. It ended::

    OPEN  electrical   15 of 19 items passed
            fail slew/func/ss_100C_1v60: 37 pins over; worst _31662_/Y 2.288 ns (at most 1.488)
            fail capacitance/func/ss_100C_1v60: 7 pins over; worst u_cfg_bridge.reg_wdata[4]$_DFFE_PP0P_/Q 157.2 fF (at most 115.4)
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for pcr_metal: run once with --record, and commit it
    SIGNOFF FAIL pcr_metal (not signed off): 29 passed; failed: record; open: electrical

Every other check passed: frozen (cells added, removed, resized and moved
0; 149 nets rerouted), equivalence with the synthesis onto spares and with
release 1.4's RTL, bench (twelve runs), coverage (lines 99.59%, branches
98.42%), gate-level runs (24 of 24), mutants (26 of 30 and 19 of 20; the
survivors change u_slot_accum.close_final, u_cfg_bridge.hold_rdata[29],
u_window_sum.add_row, u_roll_ctrl.roll_write_addr and
u_slot_accum.bank_oldest, none in the new logic), slack (setup +0.868 ns func
and +13.347 ns shift at ss, hold +0.095 ns at ff), clocks (clock latency
3.014 ns, skew 0.476 ns, clock pin slew 119.7 ps), DRC, LVS, antennas,
IR drop (0.26%) and power (84.4 mW, an estimate).

Run S16 is sign-off with --record on X24's layout (``signoff run
signoff/pcr_metal.toml -j 6 --only
bench,size,placement,routing,slack,exceptions,constrained,power,goals
--record``, from the work tree of commit 2a6ba0f, 47 minutes; the rows were
committed in 4138e01). Its nine groups passed and it wrote 20 figures of
``pcr_metal`` into runs/signoff.csv::

    figures: bench_cycles=5515 ... synth_cells=44043 ... cell_area_um2=3.5999e+05
    wire_length_um=1.8684e+06 power_mw=84.419 period_ns=13.333 setup_slack_ns=0.86922
    hold_slack_ns=0.093041 timed_endpoints=30167 ...
    SIGNOFF PARTIAL pcr_metal (not signed off): 9 passed; not applicable: record; ...

A first start of the same command on X23's layout was stopped after its
slack group, once X24 had left fewer misses, so that the rows come from the
layout that is released.

Run S17, the release run of commit c21b80f (runs/signoff_release.rst),
rebuilt X24's layout byte for byte and ended ``SIGNOFF FAIL pcr_metal (not
signed off): 30 passed; failed: electrical``: the same two nets (worst
2.005 ns at spare_i25_mux0/A0, 136 fF at spare_i85_dly0/X), 154 nets
rerouted, setup +0.869 ns, hold +0.093 ns, record passed against S16's
rows, and every own check of release 1.4 but the stage's verdict passed.
