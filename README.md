# Vryheid-PCR

Vryheid-PCR is the photon-counting array receiver with spot tracking of the
ground optical terminal ASIC. It takes four lanes of SPAD events a cycle,
counts them per pixel of a 32x32 array in four SRAM map banks, rolls each
frame into four history banks, fits and filters the spot centre over the last
four frames, and weights every event by its distance from that centre into
sixteen PPM slot metrics per symbol. Slot metrics leave east as two 96-bit
beats, the centre leaves north, and registers sit behind a four-phase port.
The block is one flat hardened level, `pcr`, in sky130hd at 75 MHz, with
about 26,500 cells and eight SRAM macros, signed off in modes `func` and
`shift`.

![Routed layout of pcr](doc/pcr_layout.png)

## Targets and results

Each figure names the run that gave it; runs/README.rst has the run table.
Figures on SRAM paths rest on the macros' typical-only Liberty and are
estimates.

Run S2 is the whole sign-off run recorded in runs/signoff.csv (commit
2744de8 with signoff/pending); the clock figures come from `make
check-clocks` on the same layout (run R2 in runs/README.rst).

| Target | Limit | Measured | Run |
|---|---|---|---|
| core_clk setup at ss_100C_1v60, OCV 5%, uncertainty 0.40 ns | slack >= 0 | +0.998 ns, both modes | S2 |
| hold at ff_n40C_1v95 and ss_100C_1v60 | slack >= 0 | +0.115 ns | S2 |
| evt_clk, cfg_clk, scan_clk setup and hold, port budgets | met | met (slack, clocks, sdc pass) | S2 |
| core_clk insertion at every sink, macros included | <= 3.5 ns | 3.440 ns at ss (SRAM pins 3.04 to 3.37 ns) | R2 |
| core_clk skew excluding the schedule | <= 0.6 ns | 0.459 ns at ss | R2 |
| scheduled offsets realized | within 150 ps | no offset needed: three candidate groups, worst path +1.777 ns without one | R2 |
| hold buffers | < 8% of cell area | 0.27% (182 cells) | R2 |
| utilization, aspect | 45%, 3:2 | 44.88%, core 2,560.4 x 1,708.2 um | S2 |
| signal and grid layers | met1-met4, met4-met5 | met1-met4, met4-met5 | S2 |
| static IR drop per rail, SRAMs at 4 mW | <= 3% | 0.26% (4.65 mV) | S2 |
| ingest per update lane | >= 1.0 | 1.00 (4.000 events a cycle, LANES = 4) | S2 |
| frame boundary to new centre | <= 512 cycles | 334 cycles | S2 |
| size (estimate about 37,000) | <= 74,000 | 26,468 cells | S2 |
| DRC, LVS, antennas, routing | clean | clean | S2 |
| power on the workload | none | 81.5 mW (estimate: typical SRAM views) | S2 |
| bench, coverage, gate-level runs, equivalence, crossings | pass | pass | S2 |
| mutants caught | 26 of 30, 14 of 20 | 25 of 30 (open), 18 of 20 | S2 |

## Status

The design is **not signed off**: the sign-off command ends SIGNOFF OPEN.
Every check passes except the mutant bar, 25 of 30 mutants caught against
26 (signoff/pending gives the five survivors; none changes a port in
functional operation). Further open items, listed in runs/:

- The tree misses its own build target of 3.1 ns insertion (3.44 ns at ss);
  the 3.5 ns cap holds by 60 ps.
- Global routing shows about 48 tracks of overflow over the adjusted
  capacity at the event FIFO on the west edge; no edge lacks physical tracks
  and detailed routing is clean.
- At LANES = 3 the in-order distributor reaches 2.47 events a cycle (ratio
  0.82) on words that hit four distinct banks in random order, because its
  issue groups span words (`make lanes3`). LANES = 3 is not a supported
  setting; the block is built and signed off at LANES = 4.
- Figures on SRAM paths rest on typical-only Liberty and are estimates.

RTL freeze: the RTL of commit 2744de8 is frozen. Later RTL changes need a
reason from a report, a review or a failing test. The design is flat, so
the sign-off command's flat timing is the block's timing; there is no
hierarchy to time apart.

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
(lock, design, bench), the flow through placement, equivalence of the placed
scan netlist with the RTL and its failing case, the early sign-off on the
placed DEF, the floorplan and scan check with its failing case, the scan
shift simulation and the four-state reset simulation, each with a failing
case. Other targets:

| Target | Result |
|---|---|
| `make place` | synthesis, floorplan, power grid, scan, placement |
| `make layout` | clock tree, routing, fill, GDS, hand-off views, clock check |
| `make views` | GDS, LEF, Liberty per corner, netlist, SPEF per corner, SDC per mode in build/flow/handoff |
| `make read-views` | every hand-off view read back in a fresh session, with the port budgets against the timing models |
| `make schedule` | the worst setup path from each skew schedule group, and the table's figures |
| `make read-views-bad`, `make check-clocks-bad`, `make check-clocks-schedule-bad`, `make check-clocks-insertion-bad`, `make check-final-bad` | each own check on a bad input, which must fail |
| `make bench` | the twelve bench runs in Verilator |
| `make lanes3` | the saturation run at LANES = 3 |
| `make signoff` | everything from a clean checkout to GDS, then the whole sign-off and the project's own checks (clock check, final utilization, outline and hold buffers, read-back of the hand-off views, scan shift on the final netlist, four-state reset simulation, LANES = 3 run) |

Make build/ a link to a folder outside the checkout before building.

## Documents

- doc/specification.rst: the specification, with floorplan and clocking
- doc/interface.rst: ports, registers and concurrent requests
- doc/integration.rst: the datasheet for the chip team: outline, pins, supply,
  clocks, resets, port budgets, scan and hand-off files
- doc/design_review.rst: the review table
