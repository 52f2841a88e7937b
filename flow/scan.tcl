# ==============================================================================
#  scan.tcl : pcr scan flops and chains stitched by place
# ==============================================================================

source flow/settings.tcl
source flow/procs.tcl

foreach liberty $slow_liberty { read_liberty $liberty }
read_db build/flow/pdn/pcr.odb
set block [ord::get_db_block]
set db    [ord::get_db]

# Spare islands, where the settings ask for them, are placed and fixed
# before the first placement.
if {[info exists spare_rows]} { source flow/spares.tcl }

# ------------------------------------------------------------------------------
#  Scan flops
# ------------------------------------------------------------------------------

# Each flop is replaced by the scan twin of its own drive strength, under
# its own name and with its own connections. The test enable joins scan_en
# at once; the test input waits for the chains.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    set twin [scan_twin [[$inst getMaster] getName]]
    if {$twin eq ""} continue
    replace_with_twin $block $inst [$db findMaster $twin] $scan_enable
    incr swapped
}
puts "scan: $swapped flops swapped for their scan twins"

set left [lmap inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [regexp {__(sdf|sdlclkp)} [$master getName]]} continue
    $inst getName
}]
if {[llength $left]} { error "scan: flops without a scan twin: [lrange $left 0 9]" }

# ------------------------------------------------------------------------------
#  First placement
# ------------------------------------------------------------------------------

source $platform_dir/setRC.tcl
global_placement -density $place_density

# ------------------------------------------------------------------------------
#  Chains
# ------------------------------------------------------------------------------

# Each flop belongs to the domain whose clock mux its clock pin reaches back
# through buffers, inverters and clock gates. Spare flops join no chain.
set members {}
foreach inst [$block getInsts] {
    if {![string match *sdf* [[$inst getMaster] getName]] || [spare_cell $inst]} continue
    set domain [clock_domain [$inst findITerm CLK]]
    if {$domain eq ""} { error "scan: [$inst getName] reaches no clock mux" }
    dict lappend members $domain $inst
}

set chains {}
foreach {domain root numbers} $scan_domains {
    set flops [dict get $members $domain]
    foreach number $numbers part [split_by_place $flops [llength $numbers]] {
        dict set chains $number [order_chain $part]
    }
}

set report [open build/flow/scan/chains.txt w]
puts $report [format "%-5s %-6s %6s  %-50s %s" chain domain flops first last]
foreach {domain root numbers} $scan_domains {
    foreach number $numbers {
        set chain [dict get $chains $number]
        stitch_chain $block $number $chain
        puts $report [format "%-5d %-6s %6d  %-50s %s" $number $domain [llength $chain] \
            [plain_name [lindex $chain 0]] [plain_name [lindex $chain end]]]
    }
}
close $report

global_connect
check_supply_pins $block

write_db build/flow/scan/pcr.odb
write_def build/flow/scan/pcr.def
write_verilog build/flow/scan/pcr.v
