# ==============================================================================
#  finish.tcl : pcr fill, final database, netlist and GDS
# ==============================================================================

source flow/settings.tcl
source flow/procs.tcl

read_db build/flow/eco/pcr.odb
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
#  Fill
# ------------------------------------------------------------------------------

# Plain fill only: decap cells put in after routing can break the spacing
# to wires that already pass over their rows.
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -verbose
check_supply_pins $block

write_db build/flow/finish/pcr.odb
write_def build/flow/finish/pcr.def
write_verilog build/flow/finish/pcr.v

# ------------------------------------------------------------------------------
#  GDS
# ------------------------------------------------------------------------------

# KLayout merges the DEF with the kit's cell and SRAM layouts.
set sram_gds [lmap master $sram_masters { string cat $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$master.gds }]
set cell_gds $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
puts [exec klayout -zz -r flow/merge_gds.py \
    -rd tech=$platform_dir/sky130hd.lyt \
    -rd lefs=[join [list $tech_lef $cell_lef {*}$sram_lefs]] \
    -rd def_file=build/flow/finish/pcr.def \
    -rd cells=[join [list $cell_gds {*}$sram_gds]] \
    -rd top=pcr \
    -rd out=build/flow/finish/pcr.gds 2>@ stderr]
