# ==============================================================================
#  settings.tcl : release 1.3 settings over the release's
# ==============================================================================

# ------------------------------------------------------------------------------
#  Floorplan
# ------------------------------------------------------------------------------

# core of release 1.1, so that release 1.3 keeps its outline and pins
set core_size {2560.36 1708.16}

# ------------------------------------------------------------------------------
#  Spare islands
# ------------------------------------------------------------------------------

# Every spare instance name starts so; the scan stitching, the chain checks
# and the constraint check pass over spare flops by this name alone.
set spare_pattern      spare_i*

# every standard-cell site within this Manhattan distance of a whole island
set spare_reach        200.0

# Islands stand on a staggered grid: rows of islands spare_pitch apart, and
# islands twice that apart along a row, offset by spare_pitch on every other
# row. The pitch leaves 25 um of the reach for the island's own size and
# for a move off a macro halo or a tap.
set spare_pitch        175.0

# Islands within this distance of the register region get a second flop.
set spare_register_reach 350.0

# An island fills two rows. Each entry: function name, master, tie cell
# whose low output feeds its inputs. The mix follows the functions that the
# netlist uses most and those that a metal fix needs: a register bit, the
# inverting gates, a mux, an exclusive-or, a strong buffer for a new long
# net, a delay cell for hold and a diode for antennas.
set spare_rows {
    {
        tie0  sky130_fd_sc_hd__conb_1        -
        dff0  sky130_fd_sc_hd__sdfrtp_1      tie0
        inv0  sky130_fd_sc_hd__inv_2         tie0
        nand0 sky130_fd_sc_hd__nand2_1       tie0
        nor0  sky130_fd_sc_hd__nor2_1        tie0
        aoi0  sky130_fd_sc_hd__a21oi_1       tie0
    }
    {
        tie1  sky130_fd_sc_hd__conb_1        -
        oai0  sky130_fd_sc_hd__o21ai_1       tie1
        mux0  sky130_fd_sc_hd__mux2_1        tie1
        xor0  sky130_fd_sc_hd__xor2_1        tie1
        buf0  sky130_fd_sc_hd__buf_6         tie1
        dly0  sky130_fd_sc_hd__dlygate4sd3_1 tie1
        diode0 sky130_fd_sc_hd__diode_2      tie1
    }
}

# the second flop of an island near the register region, on its first row
set spare_register_extra {
    dff1  sky130_fd_sc_hd__sdfrtp_1      tie0
}

# ------------------------------------------------------------------------------
#  Decap
# ------------------------------------------------------------------------------

# Decap fills free sites at the end of the global route, widest first, and
# keeps this far from spare islands and out of the channels between macros.
set decap_masters {
    sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6
    sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3
}
set decap_island_clearance 5.0
