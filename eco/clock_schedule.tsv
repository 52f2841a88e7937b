# ==============================================================================
#  clock_schedule.tsv : core_clk skew schedule and its candidate groups
# ==============================================================================
# Figures written by scripts/schedule_paths.tcl (make schedule) from build/eco/finish/pcr.odb
# at ss_100C_1v60 with extracted parasitics; realized offsets from make check-clocks.
# group	sinks (clock pin patterns)	early offset (ns)	path that would need it	setup slack at ss without the offset (ns)	realized (ns)
sram_read	u_map*.u_macro/clk1 u_hist*.u_macro/clk1	none	u_hist[1].u_macro -> u_window_sum.old_value[14]$_DFF_P_/D	+4.162	+0.067
update_loop	g_bank*.u_map_update.read_data*/CLK g_bank*.u_map_update.write_*/CLK g_bank*.u_map_update.forward_*/CLK g_bank*.u_map_update.newer_count*/CLK g_bank*.u_map_update.older_count*/CLK	none	g_bank[2].u_map_update.forward_newer$_DFF_PP0_ -> u_map[2].u_macro/din0[5]	+1.978	+0.032
window_tree	u_window_sum.old_value*/CLK u_window_sum.add_*/CLK	none	u_window_sum.add_column[13]$_DFF_PP0_ -> u_window_sum.window_sums[508]$_DFFE_PP_/D	+1.735	-0.067
