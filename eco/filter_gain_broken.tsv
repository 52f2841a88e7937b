# Broken copies of release 1.6's bring-up logic and gain copy: a sed expression on one file of the patched RTL, and the bench run that must fail on the copy
name	file	sed	run	reason
lane_off_rotated	evt_fifo.sv	s/read_word.event_valid & ~lane_off;/read_word.event_valid \& ~{lane_off[2:0], lane_off[3]};/	registers	bit i of lane_off takes lane i+1 out of service
lane_off_weights_only	pcr.sv	/u_evt_fifo (/,/);/ s/(lane_off)/(4'd0)/; s/(word_valid & word_event_valid\[lane\])/(word_valid \& word_event_valid[lane] \& ~lane_off[lane])/	registers	only the weight lanes drop the lanes out of service, the map counts them
lane_off_map_only	pcr.sv	/u_evt_fifo (/,/);/ s/(lane_off)/(4'd0)/; /u_lane_dist (/,/);/ s/(word_event_valid)/(word_event_valid \& ~lane_off)/	registers	only the map drops the lanes out of service, slot metrics and parity take them
lane_off_not_reset	pcr_regs.sv	s/lane_off     <= 4'd0;/lane_off     <= lane_off;/	registers	lane_off keeps its value through a core reset
lane_off_from_shift_bits	pcr_regs.sv	s/lane_off   <= reg_wdata\[7:4\];/lane_off   <= reg_wdata[3:0];/	registers	lane_off is written from the bits of hist_shift
lane_off_map_ahead	pcr.sv	s/^  logic \[3:0\]        lane_off;$/&\n  logic [3:0]        lane_off_late;\n  always_ff @(posedge core_clk_root) lane_off_late <= lane_off;/; /u_evt_fifo (/,/);/ s/(lane_off)/(lane_off_late)/; /u_lane_dist (/,/);/ s/(word_event_valid)/(word_event_valid \& ~lane_off)/	registers	the map takes a new value before the weight lanes, so one word is split between consumers
lane_off_split_lanes	evt_fifo.sv	s/^  fifo_word_t  read_word;$/&\n  logic [3:0]  lane_off_late;\n  always_ff @(posedge core_clk) lane_off_late <= lane_off;/; s/read_word.event_valid & ~lane_off;/read_word.event_valid \& ~{lane_off[3:2], lane_off_late[1:0]};/	registers	lanes 0 and 1 take a new value a cycle after lanes 2 and 3, so one word is split between lanes
lane_off_after_ack	evt_fifo.sv	s/^  fifo_word_t  read_word;$/&\n  logic [31:0][3:0] lane_off_delay;\n  always_ff @(posedge core_clk) lane_off_delay <= {lane_off_delay[30:0], lane_off};/; s/read_word.event_valid & ~lane_off;/read_word.event_valid \& ~lane_off_delay[31];/	registers	a new value applies 32 cycles after the write, to words that leave the FIFO after cfg_ack rose
fit_status_unmasked	pcr_regs.sv	s/{fit_y_gauss & fit_made, fit_x_gauss & fit_made, fit_made}/{fit_y_gauss, fit_x_gauss, fit_made}/	registers	the Gaussian flags of an earlier fit survive a fit below the floor
fit_status_made_only	pcr_regs.sv	/fit_status <= '0;/,/end else if/ s/(fit_done)/(fit_done \&\& fit_made)/	registers	FIT_STATUS is loaded only at the end of a fit that is made
fit_status_swapped	pcr_regs.sv	s/{fit_y_gauss & fit_made, fit_x_gauss & fit_made, fit_made}/{fit_x_gauss \& fit_made, fit_y_gauss \& fit_made, fit_made}/	registers	x_gauss and y_gauss swapped
fit_status_at_07	pcr_regs.sv	s/ADDR_FIT_STATUS      = 8'h06;/ADDR_FIT_STATUS      = 8'h07;/	registers	FIT_STATUS decoded at 0x07, so 0x06 reads 0
fit_status_not_reset	pcr_regs.sv	s/fit_status <= '0;/fit_status <= fit_status;/	registers	FIT_STATUS keeps its value through a core reset
fit_status_x_from_y	spot_fit.sv	s/assign fit_x_gauss = gauss_x.use_fit;/assign fit_x_gauss = gauss_y.use_fit;/	registers	x_gauss taken from the y axis
control_read_narrow	pcr_regs.sv	s/{24'd0, lane_off, 4'd0}/'0/	registers	CONTROL reads back hist_shift alone, without lane_off
version_unchanged	pcr_regs.sv	s/\.VALUE (8'h04)/.VALUE (8'h03)/	registers	the ID version field stays at 0x03
gain_copy_each_cycle	spot_fit.sv	/^    if (step == STEP_FILTER_X) begin$/{N;s/STEP_FILTER_X) begin\n      gain_held <= gain;/STEP_FILTER_X || 1'b1) begin\n      gain_held <= gain;/}	fit	the gain copy follows the register in every cycle, so the two products can take different gains
gain_copy_late	spot_fit.sv	/^    if (step == STEP_FILTER_X) begin$/{N;s/STEP_FILTER_X) begin\n      gain_held <= gain;/STEP_FILTER_Y) begin\n      gain_held <= gain;/}	fit	the gain is copied a step late, so the x product takes the copy of the fit before
