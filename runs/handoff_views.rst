=====================================
Hand-off views and their read-back
=====================================

Run H1 made the hand-off views from the current layout (run R2/S2) with
``make views`` at commit 7c0fad3 and read them back with ``make
read-views`` and ``make read-views-bad``. The layout itself was not built
again.

Two views were not fit to hand over. The only SDC was for mode func, and
it sourced the common constraints file and the sign-off command's SDC
procedures that find the reference registers, so it could not be read
away from this project. Each mode now gets its own file, written after
those procedures have run on the slow corner's wires, so that the
reference pins stand in it by name. The
abstract blocked all of met5 over the die and gave every strap, whole, as
a supply pin. Its met5 blockage is now the 125 straps, and each supply
pin is the pair of 1.6 x 1.6 um strap ends at the west and east edges,
where the grid is fed (124 for VDD, 126 for VSS).

================  ========================================  ===========================================
View              Before                                    After
================  ========================================  ===========================================
SDC               pcr.sdc, func only, sources two files     pcr_func.sdc and pcr_shift.sdc, no source
LEF, met5         whole die blocked, every strap a pin      straps blocked, strap ends as pins
Timing models     not read back                             read around a wrapper at each corner
GDS               copied, not read back                     read against the abstract
================  ========================================  ===========================================

The stand-alone SDCs time the hand-off netlist and SPEF exactly as the
project's SDCs do: at ss_100C_1v60, func gives +0.744 ns setup and
+0.461 ns hold with either, and shift +13.555 ns and +0.528 ns.

What was read
~~~~~~~~~~~~~

Every read ran in a session of its own and passed. A warning or error of
any read fails the target, except the two codes that the script names
(the netlist is linked from Liberty alone, and the model's scan outputs
have no timing group).

==========================  ===========================================================================
Read                        Result
==========================  ===========================================================================
pcr.v with the kit's        30,230 cells, 8 SRAMs, no fill, tap or decap cell
Liberty, each corner
pcr_<corner>.spef           every driver with a load has parasitics; 238 drivers without a load
                            (tie cells, unused carry outputs, antenna loads) have none
pcr_func.sdc, each corner   3 clocks; setup +0.744, +4.482, +5.175 ns and hold +0.461, +0.231, +0.120 ns
                            at ss, tt and ff
pcr_shift.sdc, each corner  scan_clk; setup +13.555, +18.095, +18.665 ns and hold +0.528, +0.231,
                            +0.120 ns
pcr.lef with each model     LEF, Liberty and netlist agree on all 291 ports and their directions;
                            outline 2,580.6 x 1,729.92 um; VDD and VSS as supply pins
port budgets on each model  every group meets setup and hold at every corner (integration datasheet,
                            section 6)
pcr.gds against pcr.lef     top cell pcr with the LEF's outline, 512 cells none empty, 4 + 4 SRAMs,
                            293,085 fill and 35,231 tap cells, all 293 pins labelled on their layer
                            over drawn pin shapes
==========================  ===========================================================================

The read-back times with the flow's own extraction. At ss_100C_1v60 its
setup figures lie under sign-off's (run S2) by 0.25 ns in func (+0.744
against +0.998 ns) and by 0.10 ns in shift; at tt and ff, and for hold,
the two agree within 55 ps. The worst func path of the read-back ends at a
weight lane's square_x register.

The timing models hold, at each corner, a clock-to-output arc for all 153
outputs of slot_valid, slot_data, ptg_valid, ptg_x, ptg_y, cfg_ack and
cfg_rdata; setup and hold arcs for the 98 inputs that reach a register;
and the clock attribute, insertion (minimum and maximum clock tree path),
pulse width and period of core_clk, evt_clk and cfg_clk. They lack:

* any arc of cfg_wdata[31:17], which no register reads (allowed in sign-off),
* any arc of scan_clk, scan_mode, scan_en, scan_in and scan_out, since the
  models describe mode func alone,
* a hold arc of the three resets, whose one setup arc stands for the 12 ns
  bound of each.

Failing cases
~~~~~~~~~~~~~

``make read-views-bad`` reads three bad copies, and each read fails::

    read netlist ss_100C_1v60 func: FAIL read_sdc: [WARNING STA-0366] port 'slot_stall' not found. Near it: slot_ready slot_valid slot_data[0].
    read model ss_100C_1v60: FAIL the model lacks slot_valid clock-to-output from core_clk
    read gds: FAIL outline (0,0;2580.6,1729.92) differs from the LEF's 2600.6 x 1729.92
    read-views-bad: each read failed as it must

Not checked
~~~~~~~~~~~

No chip top was built around the abstract, so the met5 feed and the pin
access were read but not routed to. The hand-off GDS is a copy of the
finish stage's GDS, which sign-off's decks judged in run S2; it was not
run through DRC or LVS again. No timing model of shift mode was written.
The views will be made and read again on the final layout.
