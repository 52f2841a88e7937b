# ==============================================================================
#  run_bench.tcl : build the testbench in Verilator and run it
# ==============================================================================

package require json

# Words: --out DIR, --threads N, --models "FILES", --replace RTL=COPY (a copy
# that takes the place of one RTL file), --run NAME (only the runs whose
# plusargs hold NAME), --lanes N (the number that the runs must report),
# --design FILE (another design description, such as the ECO's), --start N
# (a random start state from Verilator seed N, as sign-off's gate-level runs
# take it).
set options [dict create --out build/checks/bench --threads 4 --models {} --replace {} --run {} --lanes {} \
    --design design.json --start {}]
foreach {key value} $argv {
    if {![dict exists $options $key]} {
        puts stderr "run_bench: unknown option $key"
        exit 2
    }
    dict set options $key $value
}
set out [dict get $options --out]
file mkdir $out

set channel [open [dict get $options --design]]
set design [json::json2dict [read $channel]]
close $channel
set bench [dict get $design bench]

# ------------------------------------------------------------------------------
#  Sources
# ------------------------------------------------------------------------------

set sources {}
foreach source [dict get $design files] {
    foreach {original copy} [split [dict get $options --replace] =] {
        if {$source eq $original} { set source $copy }
    }
    lappend sources $source
}
lappend sources {*}[dict get $bench files]

set includes [lmap folder [concat [dict get $design inc] [dict get $bench inc]] { string cat -I $folder }]
set timescale 1ns/1ps
if {[dict exists $bench timescale]} { set timescale [dict get $bench timescale] }

# the first clock's period, which every run gets last, as sign-off gives it
set period [dict get [lindex [dict get $design clocks] 0] period_ns]

# ------------------------------------------------------------------------------
#  Build
# ------------------------------------------------------------------------------

# A quick build without optimization: the runs take seconds, the compiler
# takes minutes at -O1 on the whole design.
set threads [dict get $options --threads]
set build [list verilator --binary --timing --timescale $timescale \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
    -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
    --top-module [dict get $bench top] --Mdir $out/obj -o bench -j $threads \
    --output-split 20000 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    {*}$includes {*}[dict get $options --models] {*}$sources]

puts "run_bench: building [dict get $bench top] in $out"
set started [clock seconds]
if {[catch {exec {*}$build > $out/build.log 2>@1} problem]} {
    puts [exec tail -20 $out/build.log]
    puts "run_bench: the build failed, see $out/build.log"
    exit 1
}
puts "run_bench: built in [expr {[clock seconds] - $started}] s"

# ------------------------------------------------------------------------------
#  Runs
# ------------------------------------------------------------------------------

set runs [dict get $bench plusargs]
if {[dict get $options --run] ne ""} {
    set runs [lmap plusargs $runs { if {[string first [dict get $options --run] $plusargs] < 0} continue; set plusargs }]
}
if {[llength $runs] == 0} {
    puts "run_bench: no run matches [dict get $options --run]"
    exit 1
}

set passed 0
set failed 0
foreach plusargs $runs {
    set name [string map {+ {} { } ,} $plusargs]
    set log $out/run.$name.log
    set started [clock seconds]
    set start {}
    if {[dict get $options --start] ne ""} {
        set start [list +verilator+rand+reset+2 +verilator+seed+[dict get $options --start]]
    }
    set status [catch {exec timeout 300 $out/obj/bench +verilator+seed+1 {*}$plusargs +period_ns=$period {*}$start > $log 2>@1}]

    # Pass: exit 0, BENCH PASS as the last line of the bench, no failure or
    # error printed. The simulator's own closing lines begin with "- ".
    set channel [open $log]
    set lines [split [string trimright [read $channel]] \n]
    close $channel
    set last [lindex [lsearch -all -inline -not -regexp $lines {^- |^\s*$}] end]
    set verdict PASS
    if {$status || $last ne "BENCH PASS"
            || [llength [lsearch -all -regexp $lines {BENCH FAIL|%Error|Assertion failed}]]} {
        set verdict FAIL
    }

    # a run that reports its lanes must report the number asked for
    set lanes [dict get $options --lanes]
    set reported [lsearch -inline -regexp $lines {^FIGURE update_lanes }]
    if {$lanes ne "" && [lindex $reported 2] ne $lanes} {
        puts "run_bench: $name reports [expr {$reported eq "" ? "no lanes" : "[lindex $reported 2] lanes"}], not $lanes"
        set verdict FAIL
    }

    foreach line [lsearch -all -inline -regexp $lines {^FIGURE }] { puts "  $name: $line" }
    if {$verdict eq "FAIL"} {
        foreach line [lrange [lsearch -all -inline -regexp $lines {BENCH FAIL|%Error|MISMATCH}] 0 2] { puts "  $name: $line" }
    }
    puts [format "%-5s %-24s %4d s  %s" $verdict $name [expr {[clock seconds] - $started}] $log]
    if {$verdict eq "PASS"} { incr passed } else { incr failed }
}

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
