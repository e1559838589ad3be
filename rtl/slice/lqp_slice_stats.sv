// Slice counters and per-draw busy flags
module lqp_slice_stats (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [3:0]  stat_sel,
  output logic [31:0] stat_value,
  output logic [7:0]  draw_busy,

  input  logic        fine_accept,
  input  logic        fine_stall,
  input  logic        quad_packed,
  input  logic        warp_sent,
  input  logic        warp_partial,
  input  logic        warp_timeout,
  input  logic        beat_valid,
  input  logic [3:0]  beat_lanes,
  input  logic        warp_returned,
  input  logic        select_beat,

  input  logic [7:0]  entry_draw_busy,
  input  logic [7:0]  open_draws,
  input  logic        warp_closed,
  input  logic [2:0]  close_draw,
  input  logic        row_free,
  input  logic [2:0]  row_free_draw
);

  localparam int COUNTERS = 10;

  logic [31:0] count [COUNTERS];
  logic [2:0]  lanes_covered;
  logic [2:0]  increment [COUNTERS];
  logic [2:0]  increment_held [COUNTERS];

  assign lanes_covered = beat_valid ? 3'(beat_lanes[0]) + 3'(beat_lanes[1]) + 3'(beat_lanes[2]) + 3'(beat_lanes[3]) : 3'd0;

  // Counter codes
  assign increment[0] = {2'd0, fine_accept};
  assign increment[1] = {2'd0, quad_packed};
  assign increment[2] = {2'd0, warp_sent};
  assign increment[3] = {2'd0, warp_partial};
  assign increment[4] = {2'd0, warp_timeout};
  assign increment[5] = lanes_covered;
  assign increment[6] = {2'd0, warp_returned};
  assign increment[7] = {2'd0, select_beat};
  assign increment[8] = {2'd0, fine_stall};
  assign increment[9] = 3'd0;

  // Events are registered before the adders because fq_valid arrives late in
  // the cycle and would otherwise ride the 32-bit carry chain.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < COUNTERS; i++) begin
        increment_held[i] <= '0;
        count[i] <= '0;
      end
    end else begin
      for (int i = 0; i < COUNTERS; i++) begin
        increment_held[i] <= increment[i];
        count[i] <= count[i] + 32'(increment_held[i]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stat_value <= '0;
    end else if (stat_sel < 4'(COUNTERS)) begin
      stat_value <= count[stat_sel];
    end else begin
      stat_value <= '0;
    end
  end

  // Warps between close and row free, by draw
  logic [6:0] in_flight [8];
  logic [7:0] flight_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int d = 0; d < 8; d++) begin
        in_flight[d] <= '0;
      end
    end else begin
      for (int d = 0; d < 8; d++) begin
        if (warp_closed && close_draw == 3'(d) && !(row_free && row_free_draw == 3'(d))) begin
          in_flight[d] <= in_flight[d] + 7'd1;
        end else if (!(warp_closed && close_draw == 3'(d)) && row_free && row_free_draw == 3'(d) && in_flight[d] != 7'd0) begin
          in_flight[d] <= in_flight[d] - 7'd1;
        end
      end
    end
  end

  always_comb begin
    for (int d = 0; d < 8; d++) begin
      flight_busy[d] = in_flight[d] != 7'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      draw_busy <= '0;
    end else begin
      draw_busy <= entry_draw_busy | open_draws | flight_busy;
    end
  end

endmodule
