// APB register file and the pclk half of the configuration handshake.
// A request goes out whenever the handshake is idle, carrying every register,
// so the clk side is refreshed continuously. A write is applied in the cycle
// a request is launched and completes once that round has been acknowledged.
// STAT_VALUE reads wait for a round in the same way, and take its snapshot.
module lqp_apb_regs (
  input  logic         pclk,
  input  logic         presetn,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  // Byte lanes and reserved fields are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  output logic         cfg_req,
  input  logic         cfg_ack,
  output logic [95:0]  cfg_draw_table,
  output logic [3:0]   cfg_credits,
  output logic [7:0]   cfg_timeout,
  output logic         cfg_merge_en,
  output logic [5:0]   cfg_stat_sel,
  output logic         cfg_flush_toggle,
  output logic         cfg_resync,

  input  logic [31:0]  ret_stat_value,
  input  logic [7:0]   ret_draw_busy,
  input  logic         ret_cfg_live
);

  localparam logic [31:0] ID_VALUE = 32'h4C51_5001;

  localparam logic [9:0] ADDR_ID         = 10'h000;
  localparam logic [9:0] ADDR_CTRL       = 10'h001;
  localparam logic [9:0] ADDR_CREDITS    = 10'h002;
  localparam logic [9:0] ADDR_TIMEOUT    = 10'h003;
  localparam logic [9:0] ADDR_STAT_SEL   = 10'h004;
  localparam logic [9:0] ADDR_STAT_VALUE = 10'h005;
  localparam logic [9:0] ADDR_STATUS     = 10'h006;

  // Handshake
  logic ack_sync;
  logic idle;
  logic round_end;
  logic first_done;

  lqp_sync u_ack_sync (
    .clk   (pclk),
    .rst_n (presetn),
    .d     (cfg_ack),
    .q     (ack_sync)
  );

  assign idle = !cfg_req && !ack_sync;
  assign round_end = cfg_req && ack_sync;

  // Address decode
  logic [9:0] index;
  logic       access;
  logic       is_draw;
  logic       writable;
  logic       mapped;
  logic       error;
  logic       needs_round;

  assign index = apb_paddr[11:2];
  assign access = apb_psel && apb_penable;
  assign is_draw = index[9:3] == 7'h08;
  assign writable = is_draw || (index == ADDR_CTRL) || (index == ADDR_CREDITS) ||
                    (index == ADDR_TIMEOUT) || (index == ADDR_STAT_SEL);
  assign mapped = writable || (index == ADDR_ID) || (index == ADDR_STAT_VALUE) ||
                  (index == ADDR_STATUS);
  assign error = !mapped || (apb_pwrite && !writable);
  assign needs_round = !error && (apb_pwrite || (index == ADDR_STAT_VALUE));

  // Transfer state
  logic waiting;
  logic done;
  logic launch_transfer;
  logic launch_write;

  assign launch_transfer = access && needs_round && !waiting && !done && idle;
  assign launch_write = launch_transfer && apb_pwrite;

  // The first round after presetn is marked with cfg_resync, so the clk side
  // takes the reset FLUSH toggle without sending a flush.
  always_ff @(posedge pclk) begin
    if (!presetn) begin
      cfg_req    <= 1'b0;
      cfg_resync <= 1'b1;
      first_done <= 1'b0;
      waiting    <= 1'b0;
      done       <= 1'b0;
    end else begin
      if (idle) begin
        cfg_req <= 1'b1;
      end else if (round_end) begin
        cfg_req    <= 1'b0;
        cfg_resync <= 1'b0;
        first_done <= 1'b1;
      end

      if (launch_transfer) begin
        waiting <= 1'b1;
      end else if (waiting && round_end) begin
        waiting <= 1'b0;
        done    <= 1'b1;
      end else if (apb_pready) begin
        done <= 1'b0;
      end
    end
  end

  // Registers
  logic [11:0] draw [8];

  always_ff @(posedge pclk) begin
    if (!presetn) begin
      cfg_credits      <= 4'd4;
      cfg_timeout      <= 8'd32;
      cfg_merge_en     <= 1'b0;
      cfg_stat_sel     <= '0;
      cfg_flush_toggle <= 1'b0;
      for (int d = 0; d < 8; d++) begin
        draw[d] <= '0;
      end
    end else if (launch_write) begin
      if (index == ADDR_CTRL) begin
        cfg_flush_toggle <= cfg_flush_toggle ^ apb_pwdata[0];
        cfg_merge_en     <= apb_pwdata[1];
      end
      if (index == ADDR_CREDITS) begin
        cfg_credits <= apb_pwdata[3:0];
      end
      if (index == ADDR_TIMEOUT) begin
        cfg_timeout <= apb_pwdata[7:0];
      end
      if (index == ADDR_STAT_SEL) begin
        cfg_stat_sel <= apb_pwdata[5:0];
      end
      if (is_draw) begin
        draw[index[2:0]] <= {apb_pwdata[13:12], apb_pwdata[10:8], apb_pwdata[6:0]};
      end
    end
  end

  always_comb begin
    for (int d = 0; d < 8; d++) begin
      cfg_draw_table[12*d +: 12] = draw[d];
    end
  end

  // Snapshot from the clk side
  logic [31:0] snapshot_value;
  logic [7:0]  snapshot_busy;
  logic        snapshot_live;

  always_ff @(posedge pclk) begin
    if (!presetn) begin
      snapshot_value <= '0;
      snapshot_busy  <= '0;
      snapshot_live  <= 1'b0;
    end else if (round_end) begin
      snapshot_value <= ret_stat_value;
      snapshot_busy  <= ret_draw_busy;
      snapshot_live  <= ret_cfg_live;
    end
  end

  // Response
  always_comb begin
    apb_prdata = '0;
    if (is_draw) begin
      apb_prdata[13:12] = draw[index[2:0]][11:10];
      apb_prdata[10:8] = draw[index[2:0]][9:7];
      apb_prdata[6:0] = draw[index[2:0]][6:0];
    end
    case (index)
      ADDR_ID:         apb_prdata = ID_VALUE;
      ADDR_CTRL:       apb_prdata[1] = cfg_merge_en;
      ADDR_CREDITS:    apb_prdata[3:0] = cfg_credits;
      ADDR_TIMEOUT:    apb_prdata[7:0] = cfg_timeout;
      ADDR_STAT_SEL:   apb_prdata[5:0] = cfg_stat_sel;
      ADDR_STAT_VALUE: apb_prdata = snapshot_value;
      ADDR_STATUS:     apb_prdata[8:0] = {snapshot_live, snapshot_busy};
      default:         ;
    endcase
  end

  assign apb_pready = access && first_done && (!needs_round || done);
  assign apb_pslverr = apb_pready && error;

endmodule
