# ==============================================================================
#  compare_outline.tcl : outline and pins of two abstract LEFs
# ==============================================================================

# tclsh scripts/compare_outline.tcl REFERENCE.lef LEF
# Passes when both abstracts have the same size, origin and foreign
# offset, and the same pins with the same direction, use, layers and
# shapes. Antenna figures and blockages may differ.
if {[llength $argv] != 2} { error "usage: compare_outline.tcl REFERENCE.lef LEF" }
lassign $argv reference candidate

# ------------------------------------------------------------------------------
#  Reading
# ------------------------------------------------------------------------------

# outline lines and pins of one macro: dict with keys outline and pins
proc read_abstract {file} {
    set channel [open $file]
    set lines [split [read $channel] \n]
    close $channel
    set outline {}
    set pins {}
    set pin ""
    set layer ""
    set in_port 0
    set macros 0
    foreach line $lines {
        set line [string trim $line]
        if {$pin eq ""} {
            if {[regexp {^MACRO (\S+)} $line -> name]} { incr macros; lappend outline "MACRO $name" }
            if {[regexp {^(SIZE|ORIGIN|FOREIGN|CLASS|SYMMETRY|SITE) } $line]} { lappend outline [regsub -all {\s+} $line " "] }
            if {[regexp {^PIN (\S+)$} $line -> pin]} { dict set pins $pin {} }
            continue
        }
        if {$line eq "END $pin"} { set pin ""; set in_port 0; continue }
        if {[regexp {^(DIRECTION|USE) } $line]} { dict lappend pins $pin [regsub -all {\s+} $line " "]; continue }
        if {$line eq "PORT"} { set in_port 1; set layer ""; continue }
        if {$line eq "END" && $in_port} { set in_port 0; continue }
        if {!$in_port} continue
        if {[regexp {^LAYER (\S+)} $line -> layer]} continue
        if {[regexp {^(RECT|POLYGON) (.*);$} $line -> shape points]} {
            set numbers [lmap value $points { format %.3f $value }]
            dict lappend pins $pin "$layer $shape $numbers"
            continue
        }
        error "compare_outline: $file: unread line in pin $pin: $line"
    }
    if {$macros != 1} { error "compare_outline: $file holds $macros macros, not one" }
    if {![llength $outline] || ![dict size $pins]} { error "compare_outline: $file has no outline or no pins" }
    dict create outline $outline pins [dict map {name items} $pins { lsort $items }]
}

# ------------------------------------------------------------------------------
#  Comparison
# ------------------------------------------------------------------------------

set old [read_abstract $reference]
set new [read_abstract $candidate]
set faults {}

if {[dict get $old outline] ne [dict get $new outline]} {
    lappend faults "outline: [join [dict get $old outline] {, }] against [join [dict get $new outline] {, }]"
}
set old_pins [dict get $old pins]
set new_pins [dict get $new pins]
foreach name [lsort [dict keys $old_pins]] {
    if {![dict exists $new_pins $name]} { lappend faults "pin $name: missing"; continue }
    if {[dict get $old_pins $name] ne [dict get $new_pins $name]} {
        lappend faults "pin $name: [join [dict get $old_pins $name] {, }] against [join [dict get $new_pins $name] {, }]"
    }
}
foreach name [lsort [dict keys $new_pins]] {
    if {![dict exists $old_pins $name]} { lappend faults "pin $name: new" }
}

set shapes [tcl::mathop::+ {*}[lmap {name items} $old_pins { llength $items }]]
if {[llength $faults]} {
    foreach fault [lrange $faults 0 19] { puts "check outline: FAIL $fault" }
    puts "check outline: FAIL [llength $faults] differences against [file tail $reference]"
    exit 1
}
puts "check outline: PASS [lindex [dict get $new outline] [lsearch -glob [dict get $new outline] SIZE*]], [dict size $new_pins] pins and their $shapes items equal to $reference"
