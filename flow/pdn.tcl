# ==============================================================================
#  pdn.tcl : pcr power grid
# ==============================================================================

source flow/settings.tcl
source flow/procs.tcl

foreach liberty $slow_liberty { read_liberty $liberty }
read_db build/flow/floorplan/pcr.odb
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
#  Supply nets
# ------------------------------------------------------------------------------

add_global_connection -net $power_net  -pin_pattern {^VPWR$} -power
add_global_connection -net $power_net  -pin_pattern {^VPB$}
add_global_connection -net $power_net  -pin_pattern {^vccd1$}
add_global_connection -net $ground_net -pin_pattern {^VGND$} -ground
add_global_connection -net $ground_net -pin_pattern {^VNB$}
add_global_connection -net $ground_net -pin_pattern {^vssd1$}
global_connect

set_voltage_domain -name CORE -power $power_net -ground $ground_net

# ------------------------------------------------------------------------------
#  Core grid
# ------------------------------------------------------------------------------

# Rails on met1, upright straps on met4 and flat straps on met5. The met5
# straps run to the west and east die edges, where their ends are the feed
# points, and cross the SRAMs; met4 stops at each SRAM's halo.
define_pdn_grid -name core_grid -voltage_domains CORE -pins met5
add_pdn_stripe -grid core_grid -layer met1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core_grid -layer met4 -width $met4_width -pitch $met4_pitch -offset $met4_offset
add_pdn_stripe -grid core_grid -layer met5 -width $met5_width -pitch $met5_pitch -offset $met5_offset \
    -extend_to_boundary
add_pdn_connect -grid core_grid -layers {met1 met4}
add_pdn_connect -grid core_grid -layers {met4 met5}

# ------------------------------------------------------------------------------
#  SRAM grid
# ------------------------------------------------------------------------------

# Each SRAM's vccd1 and vssd1 rings have upright met4 sides; the met5 straps
# that cross the macro drop vias onto them.
define_pdn_grid -name sram_grid -voltage_domains CORE -macro -cells $sram_masters \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -grid_over_boundary
add_pdn_connect -grid sram_grid -layers {met4 met5}

pdngen

# ------------------------------------------------------------------------------
#  Checks
# ------------------------------------------------------------------------------

# Every supply pin, the SRAMs' included, must be on its net and reach the grid.
check_supply_pins $block
check_power_grid -net $power_net
check_power_grid -net $ground_net

# ------------------------------------------------------------------------------
#  Feed points
# ------------------------------------------------------------------------------

# west and east ends of every met5 strap, as sign-off's power sources
set die [$block getDieArea]
set sources [open build/flow/pdn/power_sources.toml w]
foreach net_name [list $power_net $ground_net] {
    set points {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "met5"} continue
            if {[$sbox xMin] != [$die xMin] || [$sbox xMax] != [$die xMax]} continue
            set y [microns [expr {([$sbox yMin] + [$sbox yMax]) / 2}]]
            set inset [microns [expr {[$sbox getDY] / 2}]]
            lappend points [format {["met5", %.3f, %.3f]} $inset $y]
            lappend points [format {["met5", %.3f, %.3f]} [expr {[microns [$die xMax]] - $inset}] $y]
        }
    }
    puts $sources "sources.$net_name = \[\n    [join $points ",\n    "]\n\]"
}
close $sources

write_db build/flow/pdn/pcr.odb
write_def build/flow/pdn/pcr.def
