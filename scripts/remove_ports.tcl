# ==============================================================================
#  remove_ports.tcl : netlist copy with some outputs made internal
# ==============================================================================

# The ports leave the module's port list and their declarations become wires,
# so the cells that drove them stay in the copy.
lassign $argv source copy
set ports [lrange $argv 2 end]
if {$copy eq "" || [llength $ports] == 0} {
    puts stderr "usage: tclsh scripts/remove_ports.tcl NETLIST COPY PORT.."
    exit 2
}

set channel [open $source]
set text [read $channel]
close $channel

# ------------------------------------------------------------------------------
#  Port list
# ------------------------------------------------------------------------------

if {![regexp -indices {module\s+\S+\s*\(([^;]*)\);} $text -> list_range]} {
    puts stderr "remove_ports: no module header in $source"
    exit 1
}
lassign $list_range first last
set names [lmap name [split [string range $text $first $last] ","] { string trim $name }]
set kept [lmap name $names { if {$name in $ports} continue; set name }]
if {[llength $names] - [llength $kept] != [llength $ports]} {
    puts stderr "remove_ports: $source lacks some of the ports $ports"
    exit 1
}
set text [string replace $text $first $last "[join $kept ",\n    "]"]

# ------------------------------------------------------------------------------
#  Declarations
# ------------------------------------------------------------------------------

foreach port $ports {
    set pattern "\n(\\s*)output(\\s+(\\\[\[^\]\]*\\\])?\\s*)[string map {\[ \\\[ \] \\\]} $port]\\s*;"
    if {![regsub $pattern $text "\n\\1wire\\2$port;" text]} {
        puts stderr "remove_ports: no output declaration of $port"
        exit 1
    }
}

set channel [open $copy w]
puts -nonewline $channel $text
close $channel
puts "remove_ports: $copy without [join $ports {, }]"
