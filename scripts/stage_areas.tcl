# ==============================================================================
#  stage_areas.tcl : standard-cell area of each stage's database
# ==============================================================================

source flow/settings.tcl

# AREAS_DB names the database and AREAS_LABEL its stage. Fill, decap, taps and
# macros are left out; scripts/check_floorplan.tcl counts hold buffers on
# the final layout.
read_db $::env(AREAS_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set area 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[string match *tapvpwrvgnd* [$master getName]] || [string match *__fill_* [$master getName]] || [string match *__decap_* [$master getName]]} continue
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    incr cells
}
puts [format "areas %-13s %7d cells %10.1f um2  %s" $::env(AREAS_LABEL) $cells $area $::env(AREAS_DB)]
