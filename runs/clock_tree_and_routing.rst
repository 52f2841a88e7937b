==========================
Clock tree and routing
==========================

The first clock trees came from the stock tree builder on the placed
database. It moved the core_clk mux from the south gap to the die centre,
cloned it 13 times and built a binary tree of nine to ten levels, which
reached 3.65 ns at ss (placement estimate) against the 3.5 ns cap. The flow
now places the upper levels itself (flow/cts.tcl): the mux stays at the
south gap, four clkbuf_16 trunks run up the central gap to the clock gates
and splits at the centre, and branch buffers sit at the centres of groups of
up to 300 sinks in the channels. The tree builder makes only the leaf level
under each branch net. Early branches are padded with clock delay cells.

=====================================  =========  =========
Tree (ss, late with derate)            min (ns)   max (ns)
=====================================  =========  =========
stock builder, mux moved and cloned    3.17       3.66
own trunk, gates as sinks              3.46       6.54
branches and quarters, one trunk       2.69       3.55
four parallel trunks (kept)            2.52       3.37
=====================================  =========  =========

The first sign-off run of the routed layout (timing, layout and deck checks)
failed shift mode: hold -1.31 ns, removal -1.00 ns and port skew 1.75 ns,
because under scan_clk the evt_clk and cfg_clk trees arrived 1.6 and 2.2 ns
ahead of the core tree. scan_clk now has its own repeaters to each clock mux,
with delay cells at the mux inputs, and the three domains arrive within
0.1 ns in shift mode. A second fault came from reading the shift SDC before
its timing scenes existed, which left its port delays at 0 and made hold
repair add 2.5 ns on slot_ready; scenes are now defined before each SDC is
read. The same run found one npc.2 marker in DRC where an o21ai_0 abutted an
and2_0, and that cell now gets the placement padding of conb_1.

Global routing with the closing notes' layer adjustments (0.45, 0.35, 0.15,
0.15) overflowed by 635 tracks at the event FIFO region on the west edge.
The kept adjustments (0.10, 0.10, 0, 0) leave about 48 tracks over the
adjusted capacity there, with no edge short of physical tracks, and detailed
routing is clean. This overflow is still open: the FIFO's read multiplexers
carry no unit name and fall outside the placement region sized for it.

Figures of the kept layout (flow's own timer at each stage; sign-off on the
final layout in the record of the whole sign-off run):

================  ========  =====  ==========  ==========  =====  =======
Stage             WNS (ns)  TNS    Hold (ns)   Overflow    DRC    Util.
================  ========  =====  ==========  ==========  =====  =======
place             +1.20     0      n/a         n/a         n/a    44.7 %
cts, repaired     +1.15     0      +0.102      n/a         n/a    44.8 %
global route      +0.60     0      +0.12       48 tracks   n/a    44.8 %
detailed route    +0.62     0      +0.120      n/a         0      44.8 %
================  ========  =====  ==========  ==========  =====  =======

The project's clock check (``make check-clocks``) on the routed layout with
extracted parasitics:

============  ==============  =============  =========  ==========
Corner        Insertion max   SRAM pins      Skew       Pin slew
============  ==============  =============  =========  ==========
ss_100C_1v60  3.440 ns        3.04-3.37 ns   0.459 ns   0.200 ns
tt_025C_1v80  1.897 ns        1.65-1.85 ns   0.293 ns   0.125 ns
ff_n40C_1v95  1.249 ns        1.09-1.21 ns   0.200 ns   0.092 ns
============  ==============  =============  =========  ==========

Hold buffers: 182 cells, 927 um2 of 342,953 um2 (0.27 %). No core_clk setup
path fails at ss on the built tree, so the skew schedule holds no group. The
offset mechanism was tried on a scratch copy with one row (the map macros'
clk1 pins 0.30 ns early), which realized 0.333 ns and passed the check; the
row was not kept. Insertion meets the 3.5 ns cap by 60 ps but misses the
tree's own build target of 3.1 ns: the latest sinks, the window unit's read
address registers beside the history macros, are about 1,000 um from the
clock gates at the centre.
