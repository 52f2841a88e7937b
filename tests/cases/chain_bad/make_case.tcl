# ==============================================================================
#  make_case.tcl : placed release 1.3 layout with one flop out of its chain
# ==============================================================================

# The middle flop of chain 0 is bypassed: its successor's SCD moves onto
# the net that feeds the flop's own SCD, which is then left open. The flop
# stays a scan flop in no chain, and its name is written to CASE_FLOP.
source flow/settings.tcl
source flow/procs.tcl

read_db build/flow/place/pcr.odb
set block [ord::get_db_block]

# SCD pins on a net, looking through the buffers that repair puts in
proc scan_inputs {net} {
    set found {}
    if {$net eq "NULL"} { return $found }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {__(clk)?(buf|inv)_|__dlygate|__dlymetal} [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} { lappend found {*}[scan_inputs [$output getNet]] }
            }
        } elseif {[[$iterm getMTerm] getName] eq "SCD"} {
            lappend found $iterm
        }
    }
    return $found
}

# chain 0 from its input gate, flop by flop
set chain {}
set net [[[$block findInst "u_scan_in_gate\[0\].u_gate"] findITerm X] getNet]
while {[llength [set next [scan_inputs $net]]] == 1} {
    set inst [[lindex $next 0] getInst]
    if {$inst in $chain} { error "make_case: chain 0 loops" }
    lappend chain $inst
    set net [[$inst findITerm Q] getNet]
}
if {[llength $chain] < 3} { error "make_case: chain 0 holds [llength $chain] flops" }

set flop      [lindex $chain [expr {[llength $chain] / 2}]]
set successor [lindex $chain [expr {[llength $chain] / 2 + 1}]]
set feed      [[$flop findITerm SCD] getNet]
[$successor findITerm SCD] disconnect
[$successor findITerm SCD] connect $feed
[$flop findITerm SCD] disconnect

write_db $::env(CASE_DB)
set file [open $::env(CASE_FLOP) w]
puts $file [plain_name $flop]
close $file
puts "make_case: [plain_name $flop] bypassed in chain 0 of [llength $chain] flops, [plain_name $successor] fed in its place"
