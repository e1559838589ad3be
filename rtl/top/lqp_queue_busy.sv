// Draws with quads in the top's queues.
// Each draw's quads are counted from the input stage's fire to the slices'
// take, which covers the rate unit and the distributor, and the draws of the
// words still held in the input stage are added. Fires and takes are
// registered before the counters to keep them off the handshake paths.
module lqp_queue_busy
  import lqp_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic [7:0]   input_draws,
  input  logic         word_fire,
  input  logic [255:0] word_data,
  input  logic [3:0]   fq_valid,
  input  logic [3:0]   fq_ready,
  input  logic [255:0] fq_data,

  output logic [7:0]   draw_busy
);

  // Registered fires and takes
  logic [3:0] fired;
  logic [2:0] fired_draw [4];
  logic [3:0] taken;
  logic [2:0] taken_draw [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fired <= '0;
      taken <= '0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        fired[s] <= word_fire && word_data[64*s + FQ_VALID];
        taken[s] <= fq_valid[s] && fq_ready[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      fired_draw[s] <= word_data[64*s + FQ_DRAW +: 3];
      taken_draw[s] <= fq_data[64*s + FQ_DRAW +: 3];
    end
  end

  // Quads of each draw between fire and take
  // The input stage's credits allow at most ten quads a slice between the
  // two, so six bits are enough.
  logic [5:0] queued [8];
  logic [7:0] busy_now;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int d = 0; d < 8; d++) begin
        queued[d] <= '0;
      end
    end else begin
      for (int d = 0; d < 8; d++) begin
        logic [5:0] added;
        logic [5:0] removed;

        added = '0;
        removed = '0;
        for (int s = 0; s < 4; s++) begin
          added = added + {5'd0, fired[s] && fired_draw[s] == 3'(d)};
          removed = removed + {5'd0, taken[s] && taken_draw[s] == 3'(d)};
        end
        queued[d] <= queued[d] + added - removed;
      end
    end
  end

  always_comb begin
    busy_now = input_draws;
    for (int d = 0; d < 8; d++) begin
      if (queued[d] != '0) begin
        busy_now[d] = 1'b1;
      end
    end
    for (int s = 0; s < 4; s++) begin
      if (fired[s]) begin
        busy_now[fired_draw[s]] = 1'b1;
      end
    end
  end

  // A slice shows a quad in its flags two cycles after the take, so the
  // flag is held two cycles here to overlap them.
  logic [7:0] busy_held;
  logic [7:0] busy_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_held <= '0;
      busy_last <= '0;
    end else begin
      busy_held <= busy_now;
      busy_last <= busy_held;
    end
  end

  assign draw_busy = busy_held | busy_last;

endmodule
