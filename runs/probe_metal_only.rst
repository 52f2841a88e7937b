====================================================
Metal-only probe on the release 1.3 layout, M1 to M7
====================================================

Release 1.3 proves its metal-only stage on a probe that is never released.
The probe is one RTL patch, ``spare/probe_rtl.patch``, applied to a copy of
1.3's sources under ``build/spare/probe/src``. It moves the ID version from
0x02 to 0x03 through the ``VALUE`` parameter of ``u_pcr_regs.u_version``,
and makes two small changes far apart on the die. In the register file, a
new register ``id_read`` marks each read of the ID register, and FRAMES
counts those reads as if they were frames. At the slot output on the east
edge, a new register ``beat_odd`` toggles with each beat taken, and the top
bit of every second beat is inverted.

1 The stage
===========

Synthesis of the probe RTL may use the islands' logic masters alone, with
conb_1 and the plain flops: every other kit cell is barred
(``make probe-synth``, 44,595 cells against 26,328 for 1.3). The change's
new registers come out as dfrtp_1, whose scan twin is the island flop.
``spare/cones.py`` runs release 1.1's comparison (``eco/cones.py``) on a
copy of 1.3's final netlist whose version tie already has the probe's
connection and which holds no spare cell. It also ends a copy where the
layout has the complement of a net, through one spare inverter.
``spare/metal.tcl`` then works on 1.3's final database, fill and decap
included, in four steps:

- It moves the version net of bit 0 from LO to HI of the same tie cell.
- It gives each gate the nearest free spare of its master and improves that
  choice by moves and swaps, weighting nets on paths of under 3 ns of slack
  and nets of weak drivers.
- It connects each new register's clock to the nearest leaf of the core
  clock tree and its reset to the nearest reset net of its module. SCD and
  SCE stay tied low.
- It removes the tie connections of the used pins, routes the touched nets
  again on met1 to met4, and repairs slew with spare buffers, hold with
  spare delay cells (section 5) and antennas with spare diodes, then writes
  ``build/spare/probe/final``.

2 Runs
======

The runs are listed below. No run was committed at the time. M1 and M2 ran
on a scratch copy of 1.3's final database; M3 to M6 ran from make on the
database that ``make spare-finish`` had just rebuilt, whose islands by then
held buf_6 and no longer buf_8.

=====  =========================================================================
Run    What was run, and what it showed
=====  =========================================================================
M1     nearest free spare for each of 15 gates and 2 flops; 15 slew or load
       misses, the worst behind spares 259 and 292 um from their pins
M2     moves and swaps on estimated wire length, and spare buffers on the
       missing nets: no miss left, timing unchanged
M3     ``make probe-signoff``: 14 gates; buffers chained across islands up to
       536 um from their drivers; ``slack`` and ``electrical`` failed,
       ``frozen`` and ``equiv`` passed
M4     copies end at complemented nets (11 gates), nets weighted by slack and
       drive; the stage stopped: no free buffer within 60 um of ``_34087_``
M5     an existing driver may take a buffer within the islands' 200 um reach;
       the stage read no miss, sign-off's ``electrical`` failed on
       ``spare_i42_nor0/Y``
M6     each extraction read under a new name (section 3); every check of
       ``--only frozen,equiv,timing`` passed, and so did the probe's own targets
M7     hold repair with spare delay cells, and ``make probe-hold-drill`` at a
       forced 0.5 ns margin: three delay cells, no cell added (section 5)
=====  =========================================================================

M3. The sign-off lines were::

    FAIL  slack  fail setup/func/ss_100C_1v60: -1.2301 ns (at least 0), slot_ready
          to u_slot_out.slot_data[95]$_DFFE_PP0P_/D
    FAIL  electrical  fail slew/func/ss_100C_1v60: 2 pins over; worst
          spare_i77_buf0/A 2.651 ns (at most 1.5)

The copy of the beat's top bit rebuilt the bank multiplexer from
``bank_guard`` with three a21oi and four o21ai, and each island has one of
each. The cells spread over five islands, and the buffers chained behind
them. The fix is in M4: that net's complement already stands in the layout
as ``_13082_``, so one spare inverter replaces the four gates. The slot
output's share of the change is now eight gates.

M4 to M5. ``_34087_``, a nand2_1 with five loads, could reach none of its
new loads within the islands. A spare driver still needs a buffer in its own
island, within 60 um; an existing driver takes the nearest free buffer within
200 um, which takes the change's loads off it.

3 The stage's timer
===================

In M5 the stage's timer gave +0.540 ns setup and no slew miss, and sign-off
gave +0.722 ns and ``spare_i42_nor0/Y`` at 1.558 ns against 1.479 ns. Both
timers read the same DEF and the same SPEF, yet a fresh run of the timer on
the written database agreed with sign-off. ``_32862_/Y`` drives a net to which
the change added a load, and its slew read 0.442 ns in the stage and
0.516 ns in the fresh run. The timer keeps the parasitics that it
first read under a SPEF name for nets that it had already timed, even
after ``read_spef -name`` with that name reads a new file.
``extract_timer_corners`` in ``flow/signoff_timing.tcl`` reads every
extraction under the corner's name, so any second call in one run of the
tool has this fault. The metal stage now reads each extraction under a new name and
points the scenes at it. In M6 its figures then matched sign-off's to within
4 ps.

4 Figures
=========

The spares that M6 used are listed below, with each one's distance from the
centre of the pins that it joins.

========  =========  =============================  ========
Function  Island     Serves                         Distance
========  =========  =============================  ========
dff0      spare_i76  ``u_pcr_regs.id_read``         103.5 um
nor0      spare_i42  D of ``id_read``               183.8 um
nor0      spare_i34  FRAMES increment (OR)           51.0 um
inv0      spare_i34  FRAMES increment (OR)          109.6 um
buf0      spare_i42  slew of ``metal__38970_``        5.0 um
dff0      spare_i38  ``u_slot_out.beat_odd``         77.9 um
nand0     spare_i38  toggle of ``beat_odd``         101.7 um
oai0      spare_i38  toggle of ``beat_odd``         122.2 um
buf0      spare_i38  slew of ``beat_odd``             5.5 um
inv0      spare_i30  complement of ``_13082_``       75.4 um
xor0      spare_i30  marked top bit                 101.2 um
buf0      spare_i30  slew of the marked bit           3.7 um
nand0     spare_i30  D of ``skid_data[95]``          37.4 um
oai0      spare_i30  D of ``skid_data[95]``          70.0 um
aoi0      spare_i30  D of ``slot_data[95]``         127.1 um
oai0      spare_i22  D of ``slot_data[95]``         213.0 um
buf0      spare_i22  slew of ``_12620_``            148.3 um
========  =========  =============================  ========

The stage's summary lines were::

    metal: version bit 0 moved from LO to HI of u_pcr_regs.u_version.g_bit[0].u_tie
    metal: 45 nets touched, wire length 2117.6 um before, 5282.9 um after, +3165.2 um added
    metal: 281676 cells, none added, moved, resized or removed
    metal: 0 nets break the antenna rule

The table below sets the stage's timer on 1.3's final database beside the
same timer and sign-off on the probe's final database. The worst path
through the change's spares is +0.724 ns of setup at ss and +0.359 ns of
hold at ff.

=================  ===============  ===============  ==============
Figure             1.3, stage       probe, stage     probe, sign-off
=================  ===============  ===============  ==============
Setup, ss          +0.880 ns        +0.724 ns        +0.720 ns
Hold, ss           +0.461 ns        +0.459 ns        n/a
Setup, ff          +5.177 ns        +5.162 ns        n/a
Hold, ff           +0.096 ns        +0.094 ns        +0.094 ns
Slew or load       0                0                0
Cells              281,676          281,676          n/a
=================  ===============  ===============  ==============

``make probe-signoff`` printed::

    PASS  electrical   19 of 19 items passed, 63 s
    PASS  slack        48 of 48 items passed, 64 s
    PASS  frozen       3 of 3 items passed, 69 s
    PASS  equiv        6 of 6 items passed, 85 s
    SIGNOFF PARTIAL pcr_probe (not signed off): 10 passed; not run: lock, ...

``make probe-frozen-bad`` adds one buf_1 over a fill cell in a copy of the
probe's DEF, and failed as it must::

    FAIL  frozen       2 of 3 items passed, 62 s
            fail base_layers: 1 changes: probe_extra_buf (sky130_fd_sc_hd__buf_1 new at 10.12 10.88 R0)

``make probe-version`` simulates the probe's final netlist with the kit's
cell models. It reads ID at 0x5043_0304 three times, and FRAMES at 1, 2
and 3 after those reads (``PROBE PASS``). ``make probe-version-bad`` runs the
same bench on 1.3's final netlist, and fails as it must with six mismatches
(ID 0x5043_0204, FRAMES 0).

5 Hold repair, M7
=================

The stage now repairs hold. After the route and the slew repair it finds,
at ff_n40C_1v95 in both modes, every endpoint under the hold margin that
is a D pin on a net that the change touched or ends a path through its
spares. Each takes the nearest free dly0 (dlygate4sd3_1) of an island: the
delay cell's input leaves its tie for the D pin's net, and the D pin moves
to a new net ``metal_hold_N`` from the delay cell's output. The touched
nets are routed again and timed on a fresh extraction name, for up to
three rounds. An endpoint left under the margin, or an endpoint of the
change under it that is no D pin, fails the stage by name; so does setup
under zero at a repaired endpoint. The margin is 0.03 ns, as in the flow's repair stages, and
``METAL_HOLD_MARGIN`` overrides it.

``make probe-hold-drill`` runs the stage on the probe at a margin of
0.5 ns, into ``build/spare/probe/hold-drill``, and reads its log. Three
endpoints of the change were under the margin, and one round mended them::

    metal: hold margin 0.500 ns at ff_n40C_1v95, 3 endpoints of the change under it
    metal: spare_i26_dly0 delays u_pcr_regs.increment\[16\]$_DFF_PP0_/D, 134.6 um away
    metal: spare_i38_dly0 delays spare_i38_dff0/D, 12.6 um away
    metal: spare_i30_dly0 delays u_slot_out.skid_data\[95\]$_DFFE_PP0P_/D, 69.6 um away
    metal: 0 endpoints of the change under the hold margin after delay round 1
    metal: 0 nets miss a slew or load limit after delay round 1
    metal: 49 nets touched, wire length 2136.3 um before, 5619.7 um after, +3483.3 um added
    metal: 281676 cells, none added, moved, resized or removed
    metal: repaired u_pcr_regs.increment\[16\]$_DFF_PP0_/D hold +0.359 -> +0.912 ns, setup +10.350 -> +8.595 ns
    metal: repaired spare_i38_dff0/D hold +0.369 -> +0.750 ns, setup +5.564 -> +4.277 ns
    metal: repaired u_slot_out.skid_data\[95\]$_DFFE_PP0P_/D hold +0.438 -> +0.791 ns, setup +3.132 -> +1.930 ns
    metal: 3 spare delay cells used for hold
    probe-hold-drill: 3 spare delay cells, 3 endpoints at hold 0.5 ns or above, setup at zero or above

``make probe-metal`` at the default margin gave M6's lines unchanged, with
two lines more::

    metal: hold margin 0.030 ns at ff_n40C_1v95, 0 endpoints of the change under it
    metal: 0 spare delay cells used for hold

=================  ===============  ===============
Figure             M6, 0.03 ns      M7 drill, 0.5 ns
=================  ===============  ===============
Setup, ss          +0.724 ns        +0.695 ns
Hold, ss           +0.459 ns        +0.459 ns
Setup, ff          +5.162 ns        +5.155 ns
Hold, ff           +0.094 ns        +0.096 ns
Change, ff hold    +0.359 ns        +0.675 ns
Spare delay cells  0                3
Nets touched       45               49
Slew or load       0                0
Cells              281,676          281,676
=================  ===============  ===============

Setup at ss fell by 29 ps at ``slot_data[95]``, which took no delay cell:
its a21oi spare at spare_i30 is 17 ps slower, on the same load, after the
delay round's routes. The cause was not traced further.

Both runs were made with ``make -o spare-finish -o
build/spare/probe/cones/patch.tcl``, so that make rebuilt neither 1.3's
layout, then read by a sign-off run, nor the probe's sources and cones.
Their stamps had gone stale: doc pages, ``spare/probe_rtl.patch`` and
``spare/cones.py`` changed after M6. Both runs used M6's cones. In a scratch
folder the current patch gave the probe's RTL and bench unchanged, and the
current ``spare/cones.py`` gave a ``patch.tcl`` identical to M6's.

6 Failed or unchecked
=====================

The following were failed, left out or not checked:

- Sign-off ran the ``frozen``, ``equiv`` and timing checks alone. Checks
  ``rtl``, ``routing``, ``antenna``, ``drc``, ``lvs``, ``gatesim`` and
  ``bench`` did not run on the probe. The router's DRC report and the
  stage's antenna check were empty.
- The probe copy's own bench (``pcr_tb``) was not run. It still expects
  version 0x02 and FRAMES counting frames alone, so it would fail on the
  probe.
- No simulation drives slot beats, so the inverted top bit rests on
  ``equiv`` alone.
- Hold repair has run only in the drill, at a forced 0.5 ns margin; at
  0.03 ns no endpoint of the change needs it. Neither a second delay round
  nor the stage's failure on a miss left after three rounds has run. The
  drill's layout had no sign-off run, equivalence or simulation.
- At 0.5 ns the release's own endpoints under the margin (ff hold
  +0.096 ns) are left as they are, by design; the stage does not count
  them. Removal at reset pins on touched reset nets is not held to the
  margin, only to zero through the corner checks.
- Antenna repair with spare diodes is written, but no fault arose, so it
  has never run.
- Two spares lie beyond the islands' 200 um reach from the pins they join:
  the slot output's o21ai at spare_i22 (213 um) and the buffer of
  ``_12620_`` (148 um from its driver). Each island has one cell of each
  function, and the nearer ones were taken.
- The fault of section 3 is still in ``flow/signoff_timing.tcl``, which
  this work does not change. It touches every script that extracts twice
  in one run of the tool, among them ``grade/repair.tcl``'s figures after
  repair.
- The probe's targets call ``make spare-finish``, so a probe run started
  during a rebuild of 1.3 runs the flow beside it. M7 passed ``-o``
  instead, so its make runs did not bring the probe's stamps up to date;
  they are still stale.
