==============================
Scan inputs in functional mode
==============================

The first placed runs carried scan_in on the 16.0 ns budget that the
specification gives every port in both modes. In func the first flop of each
chain captures on core_clk (13.333 ns), so the budget cannot be met in one
cycle. The constraints gave these paths a second cycle with a multicycle
path, and the early sign-off run noted that a multicycle path inside one
clock needs a proof or a testbench assertion.

The flop ignores its scan input while scan_en is 0, but the kit's SCD
checks carry no condition on SCE, so the timer still times them. The fix
was structural: each chain now starts at an AND gate with scan_mode
(``u_scan_in_gate``), as it already ended at one (``u_scan_out_gate``). With
scan_mode held at 0 in func the scan ports start and end no path, and the
multicycle path was removed. Shift mode times the chains in full.

=========================  ============  ============
Figure                     Before        After
=========================  ============  ============
Placed core_clk WNS (ss)   +1.196 ns     +1.196 ns
Exceptions on scan_in      2 multicycle  none
Equivalence (placed)       equivalent    equivalent
Scan shift, eight chains   pass          pass
=========================  ============  ============
