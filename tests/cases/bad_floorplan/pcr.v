// =============================================================================
//  pcr.v : small netlist for the bad floorplan case
// =============================================================================

module pcr (core_clk, evt_clk, cfg_clk, scan_clk, scan_mode, scan_en, scan_in, scan_out,
            evt_data, slot_valid, ptg_valid, cfg_req);
  input        core_clk;
  input        evt_clk;
  input        cfg_clk;
  input        scan_clk;
  input        scan_mode;
  input        scan_en;
  input  [7:0] scan_in;
  output [7:0] scan_out;
  input  [1:0] evt_data;
  output       slot_valid;
  output       ptg_valid;
  input        cfg_req;

  wire       core_root;
  wire       evt_root;
  wire       cfg_root;
  wire [7:0] head;
  wire [7:0] tail;
  wire       core_q;

  sky130_fd_sc_hd__mux2_4 \u_core_clk_mux.u_mux (.A0(core_clk), .A1(scan_clk), .S(scan_mode), .X(core_root));
  sky130_fd_sc_hd__mux2_4 \u_evt_clk_mux.u_mux  (.A0(evt_clk),  .A1(scan_clk), .S(scan_mode), .X(evt_root));
  sky130_fd_sc_hd__mux2_4 \u_cfg_clk_mux.u_mux  (.A0(cfg_clk),  .A1(scan_clk), .S(scan_mode), .X(cfg_root));

  sky130_fd_sc_hd__and2_2 \u_scan_in_gate[0].u_gate  (.A(scan_mode), .B(scan_in[0]), .X(head[0]));
  sky130_fd_sc_hd__and2_2 \u_scan_in_gate[1].u_gate  (.A(scan_mode), .B(scan_in[1]), .X(head[1]));
  sky130_fd_sc_hd__and2_2 \u_scan_in_gate[2].u_gate  (.A(scan_mode), .B(scan_in[2]), .X(head[2]));
  sky130_fd_sc_hd__and2_2 \u_scan_in_gate[3].u_gate  (.A(scan_mode), .B(scan_in[3]), .X(head[3]));
  sky130_fd_sc_hd__and2_2 \u_scan_in_gate[4].u_gate  (.A(scan_mode), .B(scan_in[4]), .X(head[4]));
  sky130_fd_sc_hd__and2_2 \u_scan_in_gate[5].u_gate  (.A(scan_mode), .B(scan_in[5]), .X(head[5]));
  sky130_fd_sc_hd__and2_2 \u_scan_in_gate[6].u_gate  (.A(scan_mode), .B(scan_in[6]), .X(head[6]));
  sky130_fd_sc_hd__and2_2 \u_scan_in_gate[7].u_gate  (.A(scan_mode), .B(scan_in[7]), .X(head[7]));

  // chain 0 runs from a core_clk flop into an evt_clk flop
  sky130_fd_sc_hd__sdfxtp_1 core_flop_0 (.CLK(core_root), .D(evt_data[0]), .SCD(head[0]), .SCE(scan_en), .Q(core_q));
  sky130_fd_sc_hd__sdfxtp_1 evt_flop_0  (.CLK(evt_root),  .D(evt_data[1]), .SCD(core_q),     .SCE(scan_en), .Q(tail[0]));

  sky130_fd_sc_hd__sdfxtp_1 core_flop_1 (.CLK(core_root), .D(cfg_req),     .SCD(head[1]), .SCE(scan_en), .Q(tail[1]));
  sky130_fd_sc_hd__sdfxtp_1 core_flop_2 (.CLK(core_root), .D(tail[1]),     .SCD(head[2]), .SCE(scan_en), .Q(tail[2]));
  sky130_fd_sc_hd__sdfxtp_1 core_flop_3 (.CLK(core_root), .D(tail[2]),     .SCD(head[3]), .SCE(scan_en), .Q(tail[3]));
  sky130_fd_sc_hd__sdfxtp_1 core_flop_4 (.CLK(core_root), .D(tail[3]),     .SCD(head[4]), .SCE(scan_en), .Q(tail[4]));
  sky130_fd_sc_hd__sdfxtp_1 core_flop_5 (.CLK(core_root), .D(tail[4]),     .SCD(head[5]), .SCE(scan_en), .Q(tail[5]));
  sky130_fd_sc_hd__sdfxtp_1 evt_flop_6  (.CLK(evt_root),  .D(evt_data[0]), .SCD(head[6]), .SCE(scan_en), .Q(tail[6]));
  sky130_fd_sc_hd__sdfxtp_1 cfg_flop_7  (.CLK(cfg_root),  .D(cfg_req),     .SCD(head[7]), .SCE(scan_en), .Q(tail[7]));

  sky130_fd_sc_hd__and2_2 \u_scan_out_gate[0].u_gate (.A(scan_mode), .B(tail[0]), .X(scan_out[0]));
  sky130_fd_sc_hd__and2_2 \u_scan_out_gate[1].u_gate (.A(scan_mode), .B(tail[1]), .X(scan_out[1]));
  sky130_fd_sc_hd__and2_2 \u_scan_out_gate[2].u_gate (.A(scan_mode), .B(tail[2]), .X(scan_out[2]));
  sky130_fd_sc_hd__and2_2 \u_scan_out_gate[3].u_gate (.A(scan_mode), .B(tail[3]), .X(scan_out[3]));
  sky130_fd_sc_hd__and2_2 \u_scan_out_gate[4].u_gate (.A(scan_mode), .B(tail[4]), .X(scan_out[4]));
  sky130_fd_sc_hd__and2_2 \u_scan_out_gate[5].u_gate (.A(scan_mode), .B(tail[5]), .X(scan_out[5]));
  sky130_fd_sc_hd__and2_2 \u_scan_out_gate[6].u_gate (.A(scan_mode), .B(tail[6]), .X(scan_out[6]));
  sky130_fd_sc_hd__and2_2 \u_scan_out_gate[7].u_gate (.A(scan_mode), .B(tail[7]), .X(scan_out[7]));

  sky130_fd_sc_hd__buf_2 slot_driver (.A(tail[5]), .X(slot_valid));
  sky130_fd_sc_hd__buf_2 ptg_driver  (.A(tail[4]), .X(ptg_valid));

  sky130_sram_1kbyte_1rw1r_32x256_8 \u_map[0].u_macro  ();
  sky130_sram_1kbyte_1rw1r_32x256_8 \u_map[1].u_macro  ();
  sky130_sram_1kbyte_1rw1r_32x256_8 \u_map[2].u_macro  ();
  sky130_sram_1kbyte_1rw1r_32x256_8 \u_map[3].u_macro  ();
  sky130_sram_1kbyte_1rw1r_8x1024_8 \u_hist[0].u_macro ();
  sky130_sram_1kbyte_1rw1r_8x1024_8 \u_hist[1].u_macro ();
  sky130_sram_1kbyte_1rw1r_8x1024_8 \u_hist[2].u_macro ();
  sky130_sram_1kbyte_1rw1r_8x1024_8 \u_hist[3].u_macro ();

endmodule
