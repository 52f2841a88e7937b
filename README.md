# Vryheid-PCR

Vryheid-PCR is the photon-counting array receiver with spot tracking of the
ground optical terminal ASIC. It takes four lanes of SPAD events a cycle,
counts them per pixel of a 32x32 array in four SRAM map banks, rolls each
frame into four history banks, fits and filters the spot centre over the last
four frames, and weights every event by its distance from that centre into
sixteen PPM slot metrics per symbol. Slot metrics leave east as two 96-bit
beats, the centre leaves north, and registers sit behind a four-phase port.
The block is one flat hardened level, `pcr`, in sky130hd at 75 MHz, with
about 27,000 cells and eight SRAM macros, signed off in modes `func` and
`shift`. Release 1.1 adds the read-only register WINDOW_TOTAL, as an ECO on
the routed database of release 1.0. Release 1.2 is the 90 MHz grade: 1.1's
function with core_clk at 11.111 ns, synthesized and laid out afresh in
1.1's outline, with 1.1's pins. Release 1.3 is the 75 MHz block for the
chip's next mask set: 1.1's function, outline and pins, laid out afresh
with 91 islands of spare cells, ID version bits on tie cells and decap, and
a scripted stage that makes a functional fix in metal alone. Release 1.4 is
the first such fix: lane switch-off and the register FIT_STATUS, made on
1.3's routed database with 63 spare cells and new wiring alone. Release 1.5
is the same fix with its layout closed, on 64 spare cells. Release 1.6 is
release 1.5's function with one correction: the filter takes FILTER_GAIN
once per fit, where releases 1.0 to 1.5 could filter x and y with different
gains. It is synthesized and laid out afresh with release 1.3's spare
islands, in 1.1's outline and with 1.1's pins, and needs a full mask set.

![Routed layout of pcr, release 1.6 (run X32)](doc/pcr_fix_layout.png)

*Release 1.6, the whole die, with its 91 spare islands highlighted (run X32, make fix-picture).*

## Targets and results

Seven releases stand, and five are signed off: 1.0 to 1.3 and 1.6.
Release 1.0 is commit 025b5c6,
frozen: its RTL, testbench and scripts are unchanged since, and `make` still builds its
database as released. Release 1.1 is commit b33d1f3: the register
WINDOW_TOTAL and the ID version 0x02, as an ECO on the routed database of
1.0 (eco/, runs/eco_window_total.rst). Release 1.2 is commit 96ffef5, the
90 MHz grade `pcr90` (signoff/pcr90.toml, grade/): release 1.1's RTL
unchanged, synthesized at 11.111 ns and laid out in 1.1's outline with
1.1's pins (runs/grade_trial.rst), with one patch to the bench's model that
judges two event resets in one symbol (runs/grade_reset_groups.rst).
Release 1.3 is commit 83ece2d, `pcr_spare` (signoff/pcr_spare.toml,
spare/): release 1.1's RTL with the version field on tie cells, laid out
afresh in 1.1's outline with 1.1's pins, 91 spare islands and decap
(runs/spare_islands.rst), and a metal-only stage proven on a probe patch
(runs/probe_metal_only.rst). The release run S13, `make signoff
SIGNOFF_ARGS=--release` from a clean checkout of 83ece2d
(runs/signoff_release.rst), rebuilt every layout and gave **SIGNOFF PASS**
for all four, `pcr` (signoff/pcr.toml), `pcr_eco` (signoff/pcr_eco.toml),
`pcr90` and `pcr_spare`, in modes func and shift at ss_100C_1v60,
tt_025C_1v80 and ff_n40C_1v95, with every own check passing on all four
layouts and on the probe. Releases 1.0 to 1.2 gave the figures of S10 to
the last digit, and were signed off before in runs S8 to S10. Release 1.4,
`pcr_metal` (signoff/pcr_metal.toml, metal/, eco/bringup_*.patch), is the
metal-only change of 1.3 (runs/metal_release14.rst): every cell of 1.3
stays, fill and decap included, and the masks li1, mcon and met1 to met4
with their vias change. It is not signed off: run S15, the whole sign-off of
run X23's layout, passed 29 checks and left electrical open on seven nets
that the change loads over the slew or load limit at ss; run X24 repeats
five of them with spare delay cells, and two stay over the limit. Run S16
wrote `pcr_metal`'s rows into runs/signoff.csv. Release 1.5, `pcr_metal`
from commit 5e0ea12 on, keeps release 1.4's function, RTL, bench and ID
version 0x03 on the same metal spin and closes its layout with repeaters
planned over the whole change on 24 free spares, so that run X29 leaves no
net over the slew or load limit (runs/metal_release15.rst). Release 1.6,
`pcr_fix` (signoff/pcr_fix.toml, fix/, eco/filter_gain_*.patch), is
release 1.5's function with the filter gain taken once per fit and ID
version 0x04, synthesized and laid out afresh as 1.3 is, with 1.3's spare
islands, in 1.1's outline and with 1.1's pins (run X32,
runs/filter_gain_release16.rst). Each figure below names its run, and runs/README.rst has the run table. Figures on SRAM
paths rest on the macros' typical-only Liberty and are estimates.

| Target | Limit | 1.0 (S6, S8, S9, S10) | 1.1 (S8, S9, S10) | 1.2, 90 MHz (N5, N6, S10) | 1.3, spares (V4, S11, S13) | 1.4, metal-only (X24, S16, S17) | 1.5, metal-only (X29, S19) | 1.6, one gain per fit (X32, S21, S22, S23) |
|---|---|---|---|---|---|---|---|---|
| core_clk period | 13.333 ns; 11.111 ns for 1.2 | 13.333 ns | 13.333 ns | 11.111 ns | 13.333 ns | 13.333 ns | 13.333 ns | 13.333 ns |
| core_clk setup at ss_100C_1v60, OCV 5%, uncertainty 0.40 ns | slack >= 0 | +0.984 ns (func), +13.233 ns (shift, recovery of the reset) | +0.974 ns (func), +12.108 ns (shift, the same recovery) | +0.776 ns (func), +14.356 ns (shift, the same recovery) | +0.884 ns (func), +13.351 ns (shift, the same recovery) | +0.869 ns (func), +13.348 ns (shift, the same recovery) | +0.894 ns (func), +13.344 ns (shift, the same recovery) (S19) | +1.258 ns (func), +14.042 ns (shift, the same recovery) (S21) |
| hold at ff_n40C_1v95, both modes | slack >= 0 | +0.083 ns | +0.082 ns | +0.098 ns | +0.095 ns | +0.093 ns (S16) | +0.094 ns (S19) | +0.113 ns (S21) |
| evt_clk, cfg_clk, scan_clk setup and hold, port budgets (slot_ready 6.0, slot out 5.3, ptg 6.7 ns) | met | met; margins in doc/integration.rst | met; within 20 ps of 1.0 | met; slot_ready +0.919 ns at the model (doc/integration.rst, section 11) | met; models read back (make spare-read-views) | met; models read back (make metal-read-views) | | met (S21); models read back (make fix-read-views) |
| crossing and reset bounds | 12.0 ns; 11.0 ns for 1.2, Gray pointers 6.0 ns | met | met | met | met | met | | met (S21) |
| core_clk insertion at every sink, macros included | <= 3.5 ns (built for 3.1) | 2.989 ns at ss | 2.989 ns at ss | 2.967 ns at ss | 2.935 ns at ss | 2.947 ns at ss, new sinks included (make metal-check-clocks) | 2.937 ns at ss, new sinks included (make metal-check-clocks) | 3.000 ns at ss (make fix-check-clocks) |
| core_clk skew excluding the schedule | <= 0.6 ns | 0.525 ns at ss | 0.525 ns at ss | 0.463 ns at ss | 0.450 ns at ss | 0.462 ns at ss | 0.452 ns at ss | 0.467 ns at ss |
| scheduled offsets realized | within 150 ps | no offset needed (flow/clock_schedule.tsv) | no offset needed (eco/clock_schedule.tsv) | no offset needed (grade/clock_schedule.tsv, runs/grade_schedule.rst) | no offset needed (spare/clock_schedule.tsv) | no offset needed (spare/clock_schedule.tsv) | no offset needed (spare/clock_schedule.tsv) | no offset needed (spare/clock_schedule.tsv) |
| hold buffers | < 8% of cell area | 0.10% (76 cells) | 0.10% (76 cells) | 0.12% (109 cells) | 0.14% (118 cells) | 0.14% (118 cells); no spare delay cell needed for hold, 7 repeat nets for slew | 0.14% (118 cells); no spare delay cell needed for hold, 6 repeat nets for slew | 0.09% (76 cells) |
| utilization, aspect, die area | 45% (+-1 point), 3:2, <= 4.48e6 um2 | 45.00%, 4.464e6 um2 | 45.03%, 4.464e6 um2 | 45.36%, 4.464e6 um2 | 45.27%, 4.464e6 um2 | 45.27%, 4.464e6 um2 | 45.27%, 4.464e6 um2 (make metal-check-final) | 45.30%, 4.464e6 um2 (make fix-check-final) |
| outline and pins of 1.1 | equal | n/a | n/a | equal (make grade-check-outline) | equal (make spare-check-outline) | equal (frozen against 1.3) | cells and base layers equal to 1.3's (make metal-masks) | equal (make fix-check-outline); pins and outline of 1.3 by sign-off's frozen check (S21) |
| signal and grid layers | met1-met4, met4-met5 | met1-met4, met4-met5 | met1-met4, met4-met5 | met1-met4, met4-met5 | met1-met4, met4-met5 | met1-met4, met4-met5 | met1-met4, met4-met5 | met1-met4, met4-met5 |
| static IR drop per rail, SRAMs at 4 mW | <= 3% | 0.26% | 0.26% | 0.29% | 0.26% | 0.26% | not measured: the activity build of S19 timed out | 0.26% (S21) |
| global route overflow | none | 0 | 0 | 2 tracks over the adjusted capacity on 2 edges with free tracks; detailed routing clean | 0 | n/a; no router violation | n/a; no router violation | 2 tracks over the adjusted capacity on 2 edges, none short of tracks; detailed routing clean |
| ingest per update lane; events per second | >= 1.0; 360 M for 1.2 | 1.00 (LANES = 4) | 1.00 | 1.00; 360 M events/s | 1.00 | 1.00 | 1.00 | 1.00 (S21) |
| frame boundary to new centre | <= 512 cycles | 334 cycles | 334 cycles | 334 cycles | 334 cycles | 334 cycles | 334 cycles | 334 cycles (S21) |
| size (estimate about 37,000) | <= 74,000 | 26,468 cells | 27,002 cells | 28,320 cells | 26,320 cells | 1.3's cells; 63 spares put to use | 1.3's cells; 64 spares put to use | 26,557 cells (S21) |
| DRC, LVS, antennas, routing | clean | clean | clean | clean | clean | clean | clean (S19) | clean (S21) |
| power on the workload | none | 84.1 mW (estimate) | 84.2 mW (estimate) | 93.5 mW at 90 MHz (estimate) | 84.4 mW (estimate) | 84.4 mW (estimate, S16) | not measured: the activity build of S19 timed out | 84.6 mW (estimate, S21) |
| bench, coverage, equivalence, crossings | pass | pass; lines 99.58%, branches 98.37% | pass; lines 99.59%, branches 98.38% | pass; lines 99.59%, branches 98.38% | pass; lines 99.59%, branches 98.39%; RTL equal to 1.1's (make spare-equiv-release) | pass, twelve runs with the new functions in registers; lines 99.59%, branches 98.42%; synthesis onto spares equal to 1.4's RTL (make metal-equiv-synth) | bench and coverage as 1.4, whose RTL and bench it keeps; not run on 1.5 by sign-off, whose builds timed out in S19; equivalence and crossings pass (S19) | pass, twelve runs with the gain sweep in run fit; lines 99.59%, branches 98.43% (S21) |
| gate-level runs | pass | pass | pass | pass, 24 of 24, with the grade's bench patch (runs/grade_reset_groups.rst) | pass, 24 of 24 | pass, 24 of 24 | not run: the builds of S19 timed out | pass, 24 of 24 (S21) |
| mutants caught | 26 of 30, 14 of 20 | 26 of 30, 18 of 20 | 26 of 30, 18 of 20 | 26 of 30, 18 of 20 | 26 of 30, 18 of 20 | 26 of 30, 19 of 20; 16 broken copies of the new logic all caught | as 1.4, whose RTL and bench it keeps | 26 of 30, 19 of 20; 18 broken copies all caught (make fix-bench-broken) |
| scan shift of every chain, four-state reset | pass | pass (8 chains, 824 to 67 flops) | pass (chain 3 842 flops) | pass (8 chains, 827 to 67 flops) | pass (8 chains, 827 to 67 flops; the 99 spare flops in none) | pass (8 chains, 826 to 830 core flops; the 7 new flops in chains 1 to 3) | pass (8 chains, 826 to 830 core flops; make metal-scan-sim-final, make metal-xsim) | pass (8 chains, 829 to 67 flops; make fix-scan-sim-final, make fix-xsim) |
| ECO: cells added, moved; nets rerouted | <= 282, 0; <= 854 | n/a | 222, 0; 830 | n/a | n/a | 0, 0; 154 (S17; at most 404) | 0, 0; 151 (X29; at most 323) | n/a |
| spare islands, cells | every site within 200 um of a whole island | n/a | n/a | n/a | 91 islands, 1,191 cells; worst site 199.69 um (make spare-check-islands) | 63 spares used; 946 left free and 182 ties (metal/spare_table.tsv of c21b80f) | 64 spares used; 1,127 cells left free, the 182 ties included (metal/spare_table.tsv) | 91 islands, 1,191 cells as 1.3's table (make fix-check-islands, make fix-table-check); worst site 199.69 um |
| spare area | 1.5% to 3% of cell area | n/a | n/a | n/a | 9,701 um2, 2.69% | as 1.3 | as 1.3 | 9,701 um2, 2.69% |
| decap | out of utilization, hold share and netlist | n/a | n/a | n/a | 154,981 cells, 1.85e6 um2 | as 1.3 | as 1.3 | 154,814 cells, 1.85e6 um2 |
| metal-only stage on the probe | base layers, pins, outline frozen; one new cell fails | n/a | n/a | n/a | frozen, equivalence and timing pass (+0.720 ns, +0.094 ns), 17 spares; one new cell fails frozen (run M6) | the stage on the release: frozen and equivalence pass; 2 nets over the slew or load limit (listed) | the stage on the release: 0 nets over the slew or load limit, 24 repeaters planned before the first route, verdict PASS (X29); sign-off's electrical check passes at every corner in both modes (S19) | n/a; 1.3's probe stands for the same islands |

## Status

Release 1.6 (`pcr_fix`) mends a fault that releases 1.0 to 1.5 carry, the
90 MHz grade among them: a FILTER_GAIN write that the core serves at the
edge that registers the filter's x product filters x with the old gain and
y with the new one (Vryheid-PCR interface, section 11, which gives the rule
for software on those releases). Release 1.6 is **signed off**: its
release run S23, `make signoff SIGNOFF_ARGS=--release` from a clean
checkout of commit bb3aa0a (runs/signoff_release.rst, 146 minutes),
rebuilt every layout and gave **SIGNOFF PASS** for `pcr_fix` in modes func
and shift at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, 31 checks with
record among them, beside SIGNOFF PASS for `pcr`, `pcr_eco`, `pcr90` and
`pcr_spare`. Every own check passed on all five layouts and on the probe,
every bad input failed as it must, the eighteen broken copies of 1.6 among
them, and every figure of 1.6 equals that of its sign-off runs S21 (with
--record, runs/filter_gain_release16.rst) and S22.
A chip on release 1.3's base layers keeps the fault, since release 1.6
needs a full mask set, and its metal spin stays release 1.5.

From commit 0d177fc on, make, make signoff and CI no longer build the
metal-only change of releases 1.4 and 1.5 (metal/metal.mk and the scripts
and tables that it names, signoff/pcr_metal.toml, eco/bringup_broken.tsv),
whose function release 1.6 carries in its RTL. Those files stay in the tree
and run at commit 45dd9c1, where `make metal-stage` rebuilds release 1.5's
layout and make signoff runs `pcr_metal`'s sign-off; release 1.4's layout is
rebuilt at commit c21b80f. Release 1.3's base digest check (metal/digest.mk)
stays in make signoff.

Releases 1.0 to 1.3 are **signed off** (runs S13 and S17, and again S19 and S23,
SIGNOFF PASS for `pcr`, `pcr_eco`, `pcr90` and `pcr_spare`; 1.0 to 1.2 also
S10, 1.0 and 1.1 S8 and S9). Release 1.4 is **not signed off**: sign-off's
electrical check stays open on two nets of run X24's layout (release run
S17). Release 1.5 is **not signed off**: in its release run S19
(runs/signoff_release.rst) sign-off's electrical check passed at every
corner in both modes with 22 other checks, but every build of its bench
(one C++ file of about 18.9 MB, which release 1.6's bench shares) ran past
the 60-minute time-out, so bench, coverage, gate-level runs, mutants, power,
IR drop, goals and record had no result. `pcr_metal` and `pcr_fix` set
patience = 5 (100 minutes for such a build).

The layouts of 1.0 and 1.1 are unchanged; their hand-off views were issued again from commit
c7a266c (run H3), with the SPEF from sign-off's own extraction and the
block's derate in every model arc (runs/handoff_derates.rst). Open and
listed items, recorded in runs/:

- 1.2: the grade's bench is release 1.1's with one patch to the model
  (grade/reset_groups_bench.patch). At 11.111 ns the reset_evt run puts the
  words of two event resets into one symbol from some random starts (69 of
  200 on the netlist, 5 of 100 on the RTL), which the released model could
  not judge. The patched model takes each reset's lost words as a run of
  its own, as the interface specification (section 4.3) states, and every
  start passes (runs D2 and D3, runs/grade_reset_groups.rst). Releases 1.0
  and 1.1 keep the locked bench.
- 1.2: no RTL change and no scheduled offset was needed; synthesis at
  11.111 ns closes every path that release 1.1's layout misses at that
  period (runs/grade_trial.rst). The grade's global routing ends 2 tracks
  over the adjusted capacity on two gcell edges that still have free
  tracks; detailed routing is clean.
- At LANES = 3 the in-order distributor reaches 2.472 events a cycle
  (ratio 0.82) on words that hit four distinct banks in random order,
  because its issue groups span words (`make lanes3`, a listed miss that
  make signoff prints). LANES = 3 is not a supported setting; the block is
  built and signed off at LANES = 4.
- The clock tree is balanced on the placement's estimate and not again
  after routing; its routed skew is 0.525 ns of the 0.6 ns allowed in 1.0
  and 1.1 and 0.463 ns in 1.2. The review of the rebuilt tree
  (doc/design_review.rst, cases 16 to 18) shows that the balance's coarse
  delay steps and the routing's spread could together pass 0.6 ns on
  another layout; the clock check in make signoff fails such a layout.
- Four mutants survive in each release (runs/mutant_tests.rst gives the
  cause of each at signal level); the bar of 26 of 30 is met. None of the
  drawn mutants falls in the new logic of 1.1, which four broken copies of
  the register test instead (runs/eco_window_total.rst).
- The ECO of 1.1 connected the 18 new flops' resets to the reset bypass mux
  itself, which in 1.0 drove one buffer of the reset tree, and their scan
  enables to one leaf of the scan enable tree. Every limit holds, but the
  shift-mode recovery path from core_rst_n lost 1.125 ns (+12.108 ns left);
  runs/eco_window_total.rst gives the rule to change for a next ECO.
- The repair stage of release 1.0 still times with the router's own
  extraction (runs/timer_correlation.rst); those of the ECO and the grade
  use the set-up that follows sign-off.
- Figures on SRAM paths rest on typical-only Liberty and are estimates.
- 1.3: 91 spare islands cover every site within 200 um, against the plan's
  estimate of 45 to 75, because the reach is counted to an island's far
  corner and the edge channels under and over the macros need islands of
  their own (runs/spare_islands.rst). Each island holds one cell of each
  function, so the probe took one spare 213 um from its pins.
- 1.3: the metal-only stage repaired slew with spare buffers on the probe.
  No hold or antenna fault arose at the real margins. Its hold repair with
  spare delay cells ran in a drill at a 0.5 ns margin (make
  probe-hold-drill, run M7); its antenna repair with spare diodes has not
  run, and its own guard that no cell was added or moved has not been seen
  to fail (sign-off's frozen check has, on the probe with one cell more). The probe ran sign-off's frozen, equivalence
  and timing checks and its own ID read-back only (runs/probe_metal_only.rst).
- 1.4: two nets that the metal-only change loads stay over the slew or
  load limit at ss (worst 2.02 ns against 1.5 ns, run X24): write-data bit
  7 of the register bridge, repeated by a spare delay cell that carries
  about 600 um to lane_off[3]'s write mux, and that mux's select from the
  CONTROL decode. The mux stands 350 um from its flop, since the read-data
  muxes took the free muxes near the bridge, and no spare buffer, delay
  cell or inverter is left within 200 um of it. Twenty-three stage runs
  brought the count from 21 to 5 and the clock slew limit at the new flops
  set it at 7; spare delay cells as repeaters took it to 2 (X24;
  runs/metal_release14.rst, design review case 40). Lane_off[3]'s write
  mux, or a read-data mux to free a mux by the bridge for it, as three
  NAND functions on spare OR-AND-invert cells cleared the two, but the new
  nets took repeaters that others needed, and five or six nets stayed over
  the limit (hand runs X25 to X28, not kept). With
  X24's repeaters, 21 stand against the 17 budgeted for slew and load.
  Release 1.5 closes both nets (run X29).
- 1.4: the count of the change before layout (metal/spare_budget.tsv)
  shows four groups short of free spares within 200 um of where they are
  needed. The metal-only stage's guard that no cell was added or moved
  failed twice, on a diode that the router's own antenna cure put over
  fill (runs X10, X11); the router now cures antennas with metal alone.
- 1.5: the repeater plan used no nand2_1, xor2_1, a21oi_1 or o21ai_1 and no
  HI tie net, so no layout has them, and the spare check's rules for those
  forms ran only on a test copy of 1.4's layout. The refusal of a chain
  under +0.2 ns of setup never fired in X29 and has no bad input yet. The
  count of repeaters is an estimate from the places of the pins (0.19 fF/um,
  85% margin), judged afterwards by the stage's own timer and by sign-off.
  The count before assignment (metal/spare_budget.tsv) still shows four
  groups short of free spares within 200 um, for information only, since the
  count that stops the stage is the repeater plan (runs/metal_release15.rst).
- 1.6: the fit run's sweep predicts the edge that serves each write from
  the request time and the bridge's timing, and its acknowledge check would
  not see a one-cycle shift of the bridge. It takes the fit's start as 66
  edges before the report, three more than the fit takes, so a longer fit
  would leave its first edges unswept. With two writes in one fit the model
  accepts any of the three gains that the register held, and it accepts
  the old gain for a write served during the roll. One seed and one clock
  phase are run, and a gain copy loaded in every cycle fails the fit run on
  one frame alone (run O1, runs/filter_gain_release16.rst).
- 1.6: the twelve bench runs took 44 s at -O0 on a loaded machine (38 s
  without the gain sweep, run B5), against the 40 s that sign-off asks of
  all runs together; sign-off's own build ran them in 8.1 s (S21).
- 1.6: global routing ends 2 tracks over the adjusted capacity on 2 gcell
  edges, none short of tracks; detailed routing is clean (run X32).
- 1.2: the 90 MHz grade keeps the filter gain fault, and no corrected
  grade is released.
- The timer set-up that follows sign-off does not refresh its parasitics
  when one session extracts twice. The metal-only stage reads each
  extraction under a name of its own; a repair stage's line after a repair
  may show the timing before it. Of the releases, only 1.1's ECO repaired
  after routing with that set-up, and sign-off, which times each layout
  afresh, read the same figures on it (S8), so no signed-off figure rests
  on such a line.

RTL freeze: the RTL of commit 2744de8 is frozen and unchanged since, and it
is the locked RTL of release 1.0. Release 1.1 changes it only by the
patches in eco/, applied to a copy under build/, release 1.2 uses 1.1's
copy as it is, and release 1.3 adds one patch of its own to that copy
(spare/version_rtl.patch), proved equal to 1.1's RTL. Release 1.4 adds
eco/bringup_rtl.patch to 1.3's copy, and its synthesis onto the spare
cells is proved equal to that RTL (make metal-equiv-synth at commit
45dd9c1). Release 1.5 uses 1.4's RTL unchanged. Release 1.6 adds
eco/filter_gain_rtl.patch after 1.4's patch, and sign-off proves its
netlists equal to that RTL. The design is flat, so the sign-off command's flat
timing is the block's timing; there is no hierarchy to time apart.

## Tools

The project needs these installed tools: the `signoff` command (the
project's sign-off; only SIGNOFF PASS is signed off), the team's synthesis,
layout, simulation and equivalence tools, OpenROAD, Verilator, KLayout and
the sky130A kit with its SRAM macros. tools/ holds every command line of the
team's tools and tools/README.rst gives their versions and which tool runs
each step. Layout scripts are in flow/, constraints in constraints/, and the
project's own checks in scripts/.

## Test command

    bash .ci/run

This is what CI runs. It calls `make ci`: the sign-off function checks
(lock, design, bench, coverage, mutants) of release 1.0 and of the grade,
whose sources are release 1.1's and whose bench is 1.1's with the grade's
model patch, side by side in the background; meanwhile the flow through
placement, equivalence of the placed scan netlist with the RTL and its
failing case, the early sign-off on the placed DEF, the floorplan and scan
check with its failing case, the scan shift simulation and the four-state
reset simulation, each with a failing case, the grade's placement,
equivalence, early sign-off and floorplan check, the grade's bench on a
FIFO blind to evt_rst_n, which must fail, and release 1.3's placement,
equivalence with its RTL and with 1.1's RTL (and a moved version bit, which
must fail), early sign-off, floorplan check, scan shift and spare check,
with the bad inputs of the spare, chain and decap checks, and release 1.6's
placement, equivalence with its RTL, early sign-off, floorplan check and
bench, its fit run on a tracker whose products read the live gain, which
must fail on a mixed centre, and eight broken copies of its bring-up logic
and gain copy, which must each fail their run. A clean clone of 362e8b5
with an empty HOME passed all 34 steps in 1,659 s (27.7 min), beside
release 1.6's sign-off S21 at nine cores (run L10, runs/ci_landing.rst),
and a clean clone of b8042b2 passed them in 1,823 s (30.4 min) on a
machine that ran nothing else (run L11). Most of it is the grade's
coverage and mutants.

Other targets:

| Target | Result |
|---|---|
| `make place` | synthesis, floorplan, power grid, scan, placement |
| `make layout` | clock tree, routing, repair on the routed layout, fill, GDS, hand-off views, clock check |
| `make views` | GDS, LEF, Liberty per corner and mode, netlist, SPEF per corner, SDC per mode in build/flow/handoff |
| `make read-views` | every hand-off view read back in a fresh session, with the port budgets against the timing models |
| `make schedule`, `make schedule-table` | the worst setup path from each skew schedule group, and the committed table's figures (flow/clock_schedule.tsv) |
| `make eco` | the repair stage on the routed layout (flow/eco.tcl), which says in its log when it repairs nothing |
| `make read-views-bad`, `make check-clocks-bad`, `make check-clocks-schedule-bad`, `make check-clocks-insertion-bad`, `make check-final-bad` | each own check on a bad input, which must fail |
| `make bench` | the twelve bench runs in Verilator |
| `make lanes3` | the saturation run at LANES = 3 |
| `make eco-layout` | the ECO of release 1.1 on 1.0's routed database: patched sources, synthesis, cone copy, placement and routing, repair, fill, GDS, views, clock check and pictures in build/eco |
| `make eco-bench-bad` | the fit run on a copy of the 1.1 register file that loads WINDOW_TOTAL only after a made fit, which must fail |
| `make eco-bench`, `make eco-read-views`, `make eco-check-final`, `make eco-scan-sim-final`, `make eco-xsim` | the release's checks on the ECO's sources and layout |
| `make eco-frozen-table` | the frozen check's exceptions (signoff/pcr_eco_frozen.toml) from a run of the ECO |
| `make timer-compare` | the flow's timer set-up that follows sign-off, against a sign-off report |
| `make grade-layout` | the 90 MHz grade in build/grade/root: release 1.1's sources, synthesis at 11.111 ns, the release's flow with 1.1's core and pins, repair on the sign-off-matched timer, GDS, views, clock check |
| `make grade-paths`, `make grade-paths-placed`, `make grade-paths-release` | the worst path of each group of the grade's plan on the grade's routed and placed layouts and on 1.1's layout at 11.111 ns |
| `make grade-check-outline`, `make grade-check-outline-bad` | the grade's abstract against 1.1's outline and pins, and a copy with one pin moved, which must fail |
| `make grade-read-views`, `make grade-check-final`, `make grade-scan-sim-final`, `make grade-xsim`, `make grade-schedule`, `make grade-areas` | the release's checks on the grade, and its area after each stage |
| `make grade-pin-table` | grade/pins.tcl from 1.1's abstract |
| `make grade-bench` | the twelve bench runs on the grade's RTL, with the grade's bench patch (grade/reset_groups_bench.patch) |
| `make grade-bench-bad` | run reset_evt from random start 31 on a copy of the event FIFO whose read side never sees evt_rst_n, which must fail |
| `make spare-layout` | release 1.3 in build/spare/root: release 1.1's sources with the version patch, the release's flow with 1.1's core and pins, spare islands before placement, decap after the global route's repairs, GDS, views, clock check |
| `make spare-check-islands`, `make spare-check-islands-bad` | the spare rules on the final layout (islands, reach, ties, open outputs, no spare on a clock or chain, spare area, version ties, decap), and four bad copies, which must fail |
| `make spare-check-chains-bad`, `make spare-check-decap-bad` | the chain check on a flop left out of its chain, and the floorplan check with decap counted as logic, which must fail |
| `make spare-equiv-release`, `make spare-equiv-release-bad` | 1.3's netlist proved equal to 1.1's RTL, and the same with version bit 0 moved, which must fail |
| `make spare-table`, `make spare-table-check`, `make spare-table-check-bad` | spare/spare_table.tsv from the final layout, the hand-off table read back against it, and a copy with one spare moved, which must fail |
| `make spare-check-outline`, `make spare-picture` | 1.3's abstract against 1.1's outline and pins, and the README's picture |
| `make probe-metal`, `make probe-signoff`, `make probe-frozen-bad`, `make probe-version`, `make probe-version-bad` | the metal-only stage on the probe patch (spare/probe_rtl.patch, not released), its frozen, equivalence and timing sign-off, the probe with one new cell, which must fail frozen, and the ID read-back on the probe and on 1.3, which must fail |
| `make fix-layout` | release 1.6 in build/fix/root: release 1.3's sources with the bring-up and filter gain patches, the flow of release 1.3 with its spare islands and 1.1's core and pins, GDS, views, clock check |
| `make fix-bench`, `make fix-bench-bad` | the twelve bench runs on release 1.6's RTL, and the fit run on a tracker whose products read the live gain, which must fail |
| `make fix-bench-broken`, `make fix-bench-broken-ci` | the eighteen broken copies of eco/filter_gain_broken.tsv, and the eight that CI runs, each of which must fail its run |
| `make fix-check-clocks`, `make fix-check-final`, `make fix-read-views`, `make fix-scan-sim-final`, `make fix-xsim`, `make fix-check-islands`, `make fix-table-check`, `make fix-check-outline`, `make fix-picture` | release 1.6's own checks: clocks, final floorplan, views read back, scan shift, four-state reset, spare islands with the version ties at 0x04, the spare table against release 1.3's, the abstract against 1.1's, and the README's picture |
| `make metal-base-check`, `make metal-base-bad` | release 1.3's rebuilt base layers against the committed digest (metal/base_digest.txt), and a copy with one cell moved, which must fail |
| metal-only targets | `make metal-stage`, `make metal-bench-broken`, the metal-only release's checks and the rest of metal/metal.mk run at commit 45dd9c1, where the Makefile includes it |
| `make signoff` | everything from a clean checkout to GDS: one make builds what several configurations share (the SRAM views, 1.1's and 1.3's sources, 1.3's layout and 1.6's layout), then three chains run side by side: 1.0 and the ECO of 1.1 followed by release 1.6's own checks; the grade followed by release 1.3 with its base digest check and its probe; and release 1.6's sign-off, with SIGNOFF_JOBS cores (default THREADS). Each runs the whole sign-off of its configurations (SIGNOFF_ARGS passes options such as --record) and the project's own checks on each layout (clock check, final utilization, outline and hold buffers, read-back of the hand-off views, scan shift on the final netlist, four-state reset simulation, the grade's bench on a FIFO blind to evt_rst_n, 1.3's spare, table, version and decap checks with their bad inputs, its equivalence with 1.1's RTL, the metal-only probe, and 1.6's spare, table and broken-copy checks); then the grade's, 1.3's and 1.6's outlines against 1.1's and the LANES = 3 run as a listed miss |

Make build/ a link to a folder outside the checkout before building.

## Documents

- doc/specification.rst: the specification, with floorplan and clocking
- doc/interface.rst: ports, registers and concurrent requests
- doc/integration.rst: the datasheet for the chip team: outline, pins, supply,
  clocks, resets, port budgets, scan and hand-off files
- doc/design_review.rst: the review table
- Release 1.1 patches these documents (eco/window_total_doc.patch); make
  eco-src writes the patched copies to build/eco/src/doc
- The 90 MHz grade is section 15 of the specification, section 11 of the
  integration datasheet and cases 23 to 28 of the review
- Release 1.3, spare cells and metal-only changes, is section 16 of the
  specification, section 12 of the integration datasheet and cases 30 to 34
  of the review
- Releases 1.4 and 1.5, the metal-only change, are section 17 of the
  specification, section 13 of the integration datasheet and cases 35 to 45
  of the review
- Release 1.6, one filter gain per fit, is section 18 of the specification,
  section 11 of the interface, section 14 of the integration datasheet and
  cases 46 to 52 of the review
