# ==============================================================================
#  finish.tcl : window total ECO fill, final database and GDS
# ==============================================================================

source flow/settings.tcl
source flow/procs.tcl

set finish_dir build/eco/finish
file mkdir $finish_dir

read_db build/eco/repair/pcr.odb
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
#  Fill
# ------------------------------------------------------------------------------

filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -verbose
check_supply_pins $block

write_db $finish_dir/pcr.odb
write_def $finish_dir/pcr.def
write_verilog $finish_dir/pcr.v

# ------------------------------------------------------------------------------
#  GDS
# ------------------------------------------------------------------------------

set sram_gds [lmap master $sram_masters { string cat $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$master.gds }]
set cell_gds $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
puts [exec klayout -zz -r flow/merge_gds.py \
    -rd tech=$platform_dir/sky130hd.lyt \
    -rd lefs=[join [list $tech_lef $cell_lef {*}$sram_lefs]] \
    -rd def_file=$finish_dir/pcr.def \
    -rd cells=[join [list $cell_gds {*}$sram_gds]] \
    -rd top=pcr \
    -rd out=$finish_dir/pcr.gds 2>@ stderr]
