# ==============================================================================
#  extract_rc.tcl : pcr wire parasitics of one corner
# ==============================================================================

source flow/settings.tcl

# OpenROAD's own extraction, from the routed DEF named by EXTRACT_DEF, with
# the rules file EXTRACT_RULES, written to EXTRACT_SPEF.
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs { read_lef $lef }
read_def $::env(EXTRACT_DEF)

# The rules hold no via resistance, so the cuts get the kit's nominal ohms.
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF)
