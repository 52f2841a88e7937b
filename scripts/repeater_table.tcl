# ==============================================================================
#  repeater_table.tcl : repeaters of a metal-only change, with slew and load
# ==============================================================================

# Run in release 1.3's work folder. TABLE_DB names the layout, TABLE_FILE
# the table to write. With TABLE_USED (the stage's list of spares in use)
# each repeater gets a row: the net it repeats, its master, island and
# form, its output wire and load, the worst slew at the pins it drives and
# the worst setup slack through it. With TABLE_PINS (a file of pin names)
# the worst slew at each of those pins is written instead, to read the same
# loads on another layout.

source flow/settings.tcl
source flow/procs.tcl

read_db $::env(TABLE_DB)
set block [ord::get_db_block]
set timer_dir [file dirname $::env(TABLE_FILE)]/timer
file mkdir $timer_dir
source flow/signoff_timing.tcl
source $platform_dir/setRC.tcl

# worst slew over the scenes, which the slow corner sets
proc pin_slew {name} {
    set pins [get_pins -quiet $name]
    if {![llength $pins]} { return "-" }
    format %.3f [get_property $pins slew_max]
}

set channel [open $::env(TABLE_FILE) w]

# ------------------------------------------------------------------------------
#  Slews at named pins
# ------------------------------------------------------------------------------

proc write_slews {channel} {
    set names [open $::env(TABLE_PINS)]
    foreach name [split [string trim [read $names]] \n] {
        puts $channel "$name\t[pin_slew $name]"
    }
    close $names
}

# ------------------------------------------------------------------------------
#  Repeaters
# ------------------------------------------------------------------------------

set ss_scenes [lsearch -all -inline [timer_scenes] *ss_*]
proc worst_setup {pin} {
    set slack inf
    foreach scene $::ss_scenes {
        foreach path [find_timing_paths -path_delay max -scenes $scene -through [get_pins $pin]] {
            set slack [expr {min($slack, [get_property $path slack])}]
        }
    }
    format %+.3f $slack
}

proc write_repeaters {channel} {
    set used [open $::env(TABLE_USED)]
    set rows 0
    puts $channel [join {net stage function island tied output_um load_ff slew_out_ns worst_load_pin slew_load_ns setup_ss_ns} \t]
    foreach line [split [read $used] \n] {
        set fields [split $line \t]
        if {[llength $fields] != 6 || ![string match "repeater of *" [lindex $fields 3]]} continue
        lassign $fields function island name use distance tied
        set inst [$::block findInst $name]
        if {$inst eq "NULL"} { error "repeater_table: $name is not in the layout" }
        set output ""
        foreach iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { set output $iterm } }
        if {$output eq "" || [$output getNet] eq "NULL"} { error "repeater_table: $name drives no net" }
        set net [$output getNet]
        set wire [$net getWire]
        set length [expr {$wire eq "NULL" ? 0.0 : [microns [$wire getLength]]}]
        set load [expr {1000.0 * [get_property [get_nets -of_objects [get_pins $name/[[$output getMTerm] getName]]] capacitance]}]
        set worst_pin "-"
        set worst_slew -1
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
            set slew [pin_slew $pin]
            if {$slew ne "-" && $slew > $worst_slew} { set worst_slew $slew; set worst_pin $pin }
        }
        puts $channel [join [list [string range $use 12 end] $name $function $island $tied [format %.1f $length] [format %.1f $load] \
            [pin_slew $name/[[$output getMTerm] getName]] $worst_pin [format %.3f $worst_slew] \
            [worst_setup $name/[[$output getMTerm] getName]]] \t]
        incr rows
    }
    close $used
    if {!$rows} { error "repeater_table: no repeater in $::env(TABLE_USED)" }
    puts "repeater_table: $rows repeaters written to $::env(TABLE_FILE)"
}

if {[info exists ::env(TABLE_PINS)]} {
    write_slews $channel
    puts "repeater_table: slews written to $::env(TABLE_FILE)"
} else {
    write_repeaters $channel
}
close $channel
