// =============================================================================
//  cfg_bridge.sv : register access handshake from cfg_clk to core_clk
// =============================================================================

module cfg_bridge (
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  output logic        reg_strobe,
  output logic        reg_write,
  output logic [7:0]  reg_addr,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata
);

  // ---------------------------------------------------------------------------
  //  cfg side, cfg_clk
  // ---------------------------------------------------------------------------

  typedef enum logic [1:0] {
    IDLE,
    BUSY,
    DONE
  } cfg_state_t;

  cfg_state_t  cfg_state;
  logic        req_in;
  logic        req_level;
  logic        ack_level;
  logic        ack_seen;
  logic        hold_we;
  logic [7:0]  hold_addr;
  logic [31:0] hold_wdata;
  logic [31:0] hold_rdata;

  // request pin
  always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      req_in <= 1'b0;
    end else begin
      req_in <= cfg_req;
    end
  end

  // Resets to 1, so after a cfg reset the side waits until the core has
  // dropped an acknowledge left from before the reset.
  pcr_sync_bit #(
    .STAGES      (2),
    .RESET_VALUE (1'b1)
  ) u_ack_sync (
    .clk   (cfg_clk),
    .rst_n (cfg_rst_n),
    .d     (ack_level),
    .q     (ack_seen)
  );

  // The master holds we, addr and wdata while cfg_req is high, so the pins
  // are captured straight into the hold registers. These have no reset, to
  // keep an access that the core already serves intact through a cfg reset.
  always_ff @(posedge cfg_clk) begin
    if (cfg_state == IDLE && req_in && !ack_seen) begin
      hold_we    <= cfg_we;
      hold_addr  <= cfg_addr;
      hold_wdata <= cfg_wdata;
    end
  end

  // four-phase handshake
  always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      cfg_state <= IDLE;
      req_level <= 1'b0;
      cfg_ack   <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      case (cfg_state)
        IDLE: begin
          if (req_in && !ack_seen) begin
            req_level <= 1'b1;
            cfg_state <= BUSY;
          end
        end
        BUSY: begin
          if (ack_seen) begin
            req_level <= 1'b0;
            cfg_ack   <= 1'b1;
            cfg_rdata <= hold_rdata;
            cfg_state <= DONE;
          end
        end
        default: begin
          if (!req_in) begin
            cfg_ack   <= 1'b0;
            cfg_state <= IDLE;
          end
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  //  core side, core_clk
  // ---------------------------------------------------------------------------

  logic req_seen;

  pcr_sync_bit #(
    .STAGES      (2),
    .RESET_VALUE (1'b0)
  ) u_req_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (req_level),
    .q     (req_seen)
  );

  // register access, one strobe per request
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      reg_strobe <= 1'b0;
      reg_write  <= 1'b0;
      reg_addr   <= '0;
      reg_wdata  <= '0;
    end else begin
      reg_strobe <= req_seen & ~ack_level & ~reg_strobe;
      if (req_seen && !ack_level && !reg_strobe) begin
        reg_write <= hold_we;
        reg_addr  <= hold_addr;
        reg_wdata <= hold_wdata;
      end
    end
  end

  // acknowledge once the read data is held
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ack_level <= 1'b0;
    end else if (reg_strobe) begin
      ack_level <= 1'b1;
    end else if (!req_seen) begin
      ack_level <= 1'b0;
    end
  end

  // No reset, so that a core reset never changes it under a cfg side that
  // has just seen the acknowledge.
  always_ff @(posedge core_clk) begin
    if (reg_strobe) begin
      hold_rdata <= reg_write ? 32'd0 : reg_rdata;
    end
  end

endmodule
