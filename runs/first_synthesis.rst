=======================================
First synthesis and the choice of LANES
=======================================

The first synthesis of the whole block ran with the flow's synthesis step
(``make synth``) at ss_100C_1v60, flat, with every register kept under its
own name, at LANES = 4 and again at LANES = 3 (``make synth LANES=3
SYNTH=build/synth-lanes3``).

=======  ======  =========  ==================
LANES    Cells   Registers  Area (um2)
=======  ======  =========  ==================
4        26,476  5,702      1,855,578 (macros included)
3        26,300  5,702      not read
=======  ======  =========  ==================

The plan estimated about 37,000 cells. LANES moves the count by 176 cells,
because the distributor's queue and staging registers do not depend on it,
so neither setting comes near the estimate. LANES = 4 is the nearer one and
is kept; it also gives the full ingest goal (4.000 events per cycle in the
bench's saturation run). The planned size in the specification was corrected
to the measured figure; no logic was added to reach the estimate.

The unit with the largest shortfall against its budget is the window
accumulator, which shares one adder per parity class of window pixels
instead of one per pixel. The register file and slot accumulator are also
smaller than planned.

Not checked here: the per-unit split of the flat netlist, since synthesis
keeps unit names on registers only.
