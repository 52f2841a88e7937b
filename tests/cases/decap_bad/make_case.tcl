# ==============================================================================
#  make_case.tcl : placed release 1.3 layout with decap in its free sites
# ==============================================================================

# The floorplan check must count this decap as fill. Read with decap
# counted as logic, the same layout must fail utilization.
source flow/settings.tcl
source flow/procs.tcl

read_db build/flow/place/pcr.odb
set block [ord::get_db_block]
source flow/decap.tcl
write_db $::env(CASE_DB)
