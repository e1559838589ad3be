// clk half of the configuration handshake.
// On each rising edge of the synchronized request we take the whole bundle,
// wait for the slices' registered counters to follow the new STAT_SEL, and
// then raise the acknowledge with a fresh snapshot held behind it. The first
// capture after a core reset sets cfg_live. A change of the FLUSH toggle in a
// later capture sends one cfg_flush pulse towards the slices.
module lqp_cfg_cdc (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  input  logic         cfg_req,
  output logic         cfg_ack,
  input  logic [95:0]  req_draw_table,
  input  logic [3:0]   req_credits,
  input  logic [7:0]   req_timeout,
  input  logic         req_merge_en,
  input  logic [5:0]   req_stat_sel,
  input  logic         req_flush_toggle,
  input  logic         req_resync,

  output logic [31:0]  ret_stat_value,
  output logic [7:0]   ret_draw_busy,
  output logic         ret_cfg_live,

  output logic         cfg_live,
  output logic [95:0]  draw_table,
  output logic [3:0]   cfg_credits,
  output logic [7:0]   cfg_timeout,
  output logic         cfg_merge_en,
  output logic         cfg_flush,
  output logic [3:0]   stat_sel,
  input  logic [127:0] slice_stat_value,
  input  logic [31:0]  slice_draw_busy,
  input  logic [7:0]   queue_draw_busy
);

  // The snapshot waits a few cycles after a capture, so the slices'
  // registered counters and our own select register have followed the new
  // STAT_SEL. The count leaves room for a slice that adds a stage.
  localparam logic [2:0] SETTLE = 3'd4;

  logic req_sync;
  logic req_seen;
  logic capture;

  lqp_sync u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (cfg_req),
    .q     (req_sync)
  );

  assign capture = req_sync && !req_seen;

  // Configuration copy
  logic       bank_clk;
  logic [1:0] stat_slice;
  logic       flush_toggle;

  lqp_clock_gate u_bank_gate (
    .clk         (clk),
    .enable      (capture || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (bank_clk)
  );

  always_ff @(posedge bank_clk) begin
    if (!rst_n) begin
      draw_table   <= '0;
      cfg_credits  <= '0;
      cfg_timeout  <= '0;
      cfg_merge_en <= 1'b0;
      stat_sel     <= '0;
      stat_slice   <= '0;
      flush_toggle <= 1'b0;
    end else begin
      draw_table   <= req_draw_table;
      cfg_credits  <= req_credits;
      cfg_timeout  <= req_timeout;
      cfg_merge_en <= req_merge_en;
      stat_sel     <= req_stat_sel[3:0];
      stat_slice   <= req_stat_sel[5:4];
      flush_toggle <= req_flush_toggle;
    end
  end

  // Handshake and flush
  logic       settling;
  logic [2:0] settle_count;
  logic       snapshot;

  assign snapshot = settling && (settle_count == SETTLE);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_seen     <= 1'b0;
      cfg_ack      <= 1'b0;
      cfg_live     <= 1'b0;
      cfg_flush    <= 1'b0;
      settling     <= 1'b0;
      settle_count <= '0;
    end else begin
      req_seen  <= req_sync;
      cfg_flush <= capture && cfg_live && !req_resync && (req_flush_toggle != flush_toggle);

      if (capture) begin
        cfg_live     <= 1'b1;
        settling     <= 1'b1;
        settle_count <= '0;
      end else if (snapshot) begin
        settling <= 1'b0;
      end else if (settling) begin
        settle_count <= settle_count + 3'd1;
      end

      if (snapshot) begin
        cfg_ack <= 1'b1;
      end else if (!req_sync) begin
        cfg_ack <= 1'b0;
      end
    end
  end

  // Counter select and snapshot
  logic [31:0] picked_value;
  logic [7:0]  busy_any;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      picked_value   <= '0;
      busy_any       <= '0;
      ret_stat_value <= '0;
      ret_draw_busy  <= '0;
      ret_cfg_live   <= 1'b0;
    end else begin
      picked_value <= slice_stat_value[32*stat_slice +: 32];
      busy_any     <= slice_draw_busy[7:0] | slice_draw_busy[15:8] |
                      slice_draw_busy[23:16] | slice_draw_busy[31:24] | queue_draw_busy;
      if (snapshot) begin
        ret_stat_value <= picked_value;
        ret_draw_busy  <= busy_any;
        ret_cfg_live   <= cfg_live;
      end
    end
  end

endmodule
