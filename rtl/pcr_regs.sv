// =============================================================================
//  pcr_regs.sv : register file, configuration and status counters
// =============================================================================

module pcr_regs #(
  parameter int LANES = 4
) (
  input  logic              clk,
  input  logic              config_clk,
  input  logic              rst_n,
  input  logic              reg_strobe,
  input  logic              reg_write,
  input  logic [7:0]        reg_addr,
  input  logic [31:0]       reg_wdata,
  output logic [31:0]       reg_rdata,
  input  logic [3:0]        fifo_drops,
  input  logic [2:0]        update_discards,
  input  logic              frame_overrun,
  input  logic              symbol_discard,
  input  logic              frame_done,
  input  logic [10:0]       center_x,
  input  logic [10:0]       center_y,
  output logic [3:0]        hist_shift,
  output logic [4:0]        filter_gain,
  output logic [16:0]       window_floor,
  output logic [14:0][15:0] weight_threshold
);

  // ---------------------------------------------------------------------------
  //  Register map
  // ---------------------------------------------------------------------------

  localparam logic [7:0] ADDR_ID              = 8'h00;
  localparam logic [7:0] ADDR_CONTROL         = 8'h01;
  localparam logic [7:0] ADDR_FILTER_GAIN     = 8'h02;
  localparam logic [7:0] ADDR_WINDOW_FLOOR    = 8'h03;
  localparam logic [7:0] ADDR_CENTER          = 8'h04;
  localparam logic [7:0] ADDR_FIFO_DROPS      = 8'h08;
  localparam logic [7:0] ADDR_UPDATE_DISCARDS = 8'h09;
  localparam logic [7:0] ADDR_FRAME_OVERRUNS  = 8'h0A;
  localparam logic [7:0] ADDR_SYMBOL_DISCARDS = 8'h0B;
  localparam logic [7:0] ADDR_FRAMES          = 8'h0C;
  localparam logic [7:0] ADDR_THRESHOLD       = 8'h10;

  localparam logic [31:0] ID_VALUE = {16'h5043, 8'h01, 8'(LANES)};

  localparam int COUNTERS = 5;

  // ---------------------------------------------------------------------------
  //  Configuration registers, config_clk
  // ---------------------------------------------------------------------------

  // config_clk only runs in a cycle with reg_strobe and reg_write high, so
  // the address alone selects the register that is written.
  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      hist_shift   <= 4'd0;
      filter_gain  <= 5'd8;
      window_floor <= 17'd64;
    end else begin
      if (reg_addr == ADDR_CONTROL) begin
        hist_shift <= reg_wdata[3:0];
      end
      if (reg_addr == ADDR_FILTER_GAIN) begin
        filter_gain <= reg_wdata[4:0];
      end
      if (reg_addr == ADDR_WINDOW_FLOOR) begin
        window_floor <= reg_wdata[16:0];
      end
    end
  end

  // thresholds reset to 16 (i + 1)^2
  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < 15; index++) begin
        weight_threshold[index] <= 16'(16 * (index + 1) * (index + 1));
      end
    end else begin
      for (int index = 0; index < 15; index++) begin
        if (reg_addr == ADDR_THRESHOLD + 8'(index)) begin
          weight_threshold[index] <= reg_wdata[15:0];
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  //  Status counters, clk
  // ---------------------------------------------------------------------------

  // Increments are registered on entry, because update_discards may come
  // straight from logic. An event is counted one cycle late, never lost.
  logic [COUNTERS-1:0][3:0]  increment;
  logic [COUNTERS-1:0][31:0] counter;
  logic [COUNTERS-1:0][32:0] counter_sum;
  logic [COUNTERS-1:0]       counter_clear;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      increment <= '0;
    end else begin
      increment[0] <= fifo_drops;
      increment[1] <= {1'b0, update_discards};
      increment[2] <= {3'b000, frame_overrun};
      increment[3] <= {3'b000, symbol_discard};
      increment[4] <= {3'b000, frame_done};
    end
  end

  // a clearing write keeps the increment of its own cycle
  always_comb begin
    for (int index = 0; index < COUNTERS; index++) begin
      counter_clear[index] = reg_strobe & reg_write & (reg_addr == ADDR_FIFO_DROPS + 8'(index));
      counter_sum[index]   = {1'b0, counter[index]} + {29'd0, increment[index]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      counter <= '0;
    end else begin
      for (int index = 0; index < COUNTERS; index++) begin
        if (counter_clear[index]) begin
          counter[index] <= {28'd0, increment[index]};
        end else if (counter_sum[index][32]) begin
          counter[index] <= 32'hFFFF_FFFF;
        end else begin
          counter[index] <= counter_sum[index][31:0];
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  //  Read data
  // ---------------------------------------------------------------------------

  always_comb begin
    reg_rdata = '0;
    case (reg_addr)
      ADDR_ID:              reg_rdata = ID_VALUE;
      ADDR_CONTROL:         reg_rdata[3:0] = hist_shift;
      ADDR_FILTER_GAIN:     reg_rdata[4:0] = filter_gain;
      ADDR_WINDOW_FLOOR:    reg_rdata[16:0] = window_floor;
      ADDR_CENTER:          reg_rdata = {5'd0, center_y, 5'd0, center_x};
      ADDR_FIFO_DROPS:      reg_rdata = counter[0];
      ADDR_UPDATE_DISCARDS: reg_rdata = counter[1];
      ADDR_FRAME_OVERRUNS:  reg_rdata = counter[2];
      ADDR_SYMBOL_DISCARDS: reg_rdata = counter[3];
      ADDR_FRAMES:          reg_rdata = counter[4];
      default: begin
        if (reg_addr >= ADDR_THRESHOLD && reg_addr < ADDR_THRESHOLD + 8'd15) begin
          reg_rdata[15:0] = weight_threshold[reg_addr[3:0]];
        end
      end
    endcase
  end

endmodule
