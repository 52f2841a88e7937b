# ==============================================================================
#  make_case.tcl : metal layout with a new register in the cfg_clk chain
# ==============================================================================

source flow/settings.tcl
source flow/procs.tcl

read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# the first spare flop in use, from the stage's list
set flop ""
set channel [open $::env(CASE_USED)]
foreach line [split [read $channel] \n] {
    set fields [split $line \t]
    if {[string match dff* [lindex $fields 0]]} { set flop [$block findInst [lindex $fields 2]]; break }
}
close $channel
if {$flop eq "" || $flop eq "NULL"} { error "make_case: no spare flop in use in $::env(CASE_USED)" }

# dont_touch lifted for each connection
proc move {iterm net} {
    set inst [$iterm getInst]
    set old [$iterm getNet]
    foreach object [list $inst $net $old] { if {$object ne "NULL"} { $object setDoNotTouch 0 } }
    $iterm disconnect
    $iterm connect $net
}

# the SCD pin that a net reaches, through buffers that repair put on it
proc scan_load {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCD"} { return $iterm }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![regexp {__buf_} [[$inst getMaster] getName]]} continue
        set load [scan_load [[$inst findITerm X] getNet]]
        if {$load ne ""} { return $load }
    }
    return ""
}

# out of its own chain: its successor takes its predecessor's output
set before [[$flop findITerm SCD] getNet]
set output [[$flop findITerm Q] getNet]
set next   [scan_load $output]
if {$next eq ""} { error "make_case: [$flop getName] feeds no SCD" }
move $next $before

# into the cfg_clk chain, between two of its neighbours
set link ""
foreach inst [$block getInsts] {
    if {![string match *__sdf* [[$inst getMaster] getName]] || [clock_domain [$inst findITerm CLK]] ne "cfg"} continue
    set load [scan_load [[$inst findITerm Q] getNet]]
    if {$load ne ""} { set link [list $inst $load]; break }
}
if {$link eq ""} { error "make_case: no link of the cfg_clk chain" }
lassign $link previous load
move [$flop findITerm SCD] [[$previous findITerm Q] getNet]
move $load $output

write_db $::env(CASE_DB)
puts "make_case: [plain_name $flop] moved into chain 7 between [plain_name $previous] and [plain_name [$load getInst]]"
