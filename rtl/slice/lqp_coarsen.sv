// Coarse position, entry number and lane coverage of a fine quad.
// The coarse quad's origin is the fine position rounded down to the rate, and
// its entry is the rate texel times 8 plus its place in the texel. Each
// covered sample moves to the lane of its coarse pixel, at bit
// (row * X + column) * S + sample within that pixel.
module lqp_coarsen
  import lqp_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic [63:0] in_data,
  input  logic [7:0]  upstream_draws,

  output logic        f1_valid,
  input  logic        f1_ready,
  output logic        f1_live,
  output logic        f1_tile_last,
  output logic        f1_coarse,
  output logic [2:0]  f1_draw,
  output logic [3:0]  f1_rate,
  output logic [1:0]  f1_samples,
  output logic [9:0]  f1_prim,
  output logic [6:0]  f1_tile_x,
  output logic [6:0]  f1_tile_y,
  output logic [3:0]  f1_qx,
  output logic [3:0]  f1_qy,
  output logic [6:0]  f1_entry,
  output logic [15:0] f1_footprint,
  output logic [63:0] f1_cover,
  output logic [15:0] f1_full,
  output logic [7:0]  held_draws
);

  function automatic logic [1:0] axis_log2(input logic [1:0] field);
    return (field == 2'd3) ? 2'd2 : field;
  endfunction

  // Record fields
  logic [1:0]  x_log2;
  logic [1:0]  y_log2;
  logic [1:0]  samples_log2;
  logic [3:0]  qx;
  logic [3:0]  qy;
  logic [15:0] coverage;

  assign x_log2 = axis_log2(in_data[FQ_RATE +: 2]);
  assign y_log2 = axis_log2(in_data[FQ_RATE+2 +: 2]);
  assign samples_log2 = axis_log2(in_data[FQ_SAMPLES +: 2]);
  assign qx = in_data[FQ_QX +: 4];
  assign qy = in_data[FQ_QY +: 4];

  always_comb begin
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      coverage[bit_index] = in_data[FQ_COVER+bit_index] && ((bit_index % 4) < (1 << samples_log2));
    end
  end

  // Coarse origin and place in the texel
  logic [3:0]  x_low;
  logic [3:0]  y_low;
  logic [3:0]  origin_x;
  logic [3:0]  origin_y;
  logic [1:0]  offset_x;
  logic [1:0]  offset_y;
  logic [2:0]  place;
  logic [15:0] footprint;

  assign x_low = (4'd1 << x_log2) - 4'd1;
  assign y_low = (4'd1 << y_log2) - 4'd1;
  assign origin_x = qx & ~x_low;
  assign origin_y = qy & ~y_low;
  assign offset_x = qx[1:0] & x_low[1:0];
  assign offset_y = qy[1:0] & y_low[1:0];
  assign place = (3'(qy[1:0] >> y_log2) << (2'd2 - x_log2)) | 3'(qx[1:0] >> x_log2);

  always_comb begin
    for (int index = 0; index < 16; index++) begin
      footprint[index] = (2'(index % 4) & ~x_low[1:0]) == origin_x[1:0] &&
                         (2'(index / 4) & ~y_low[1:0]) == origin_y[1:0];
    end
  end

  // Lane coverage
  logic [63:0] lane_cover;
  logic [15:0] full;

  always_comb begin
    logic [2:0] pixel_x;
    logic [2:0] pixel_y;
    logic [1:0] lane;
    logic [3:0] inner;
    logic [5:0] position;
    lane_cover = '0;
    for (int pixel = 0; pixel < 4; pixel++) begin
      pixel_x = {offset_x, 1'b0} + 3'(pixel % 2);
      pixel_y = {offset_y, 1'b0} + 3'(pixel / 2);
      lane = {1'(pixel_y >> y_log2), 1'(pixel_x >> x_log2)};
      inner = (4'(pixel_y & y_low[2:0]) << x_log2) | 4'(pixel_x & x_low[2:0]);
      for (int sample = 0; sample < 4; sample++) begin
        position = (6'(inner) << samples_log2) + 6'(sample);
        if (position < 6'd16 && coverage[pixel*4+sample]) begin
          lane_cover[{lane, position[3:0]}] = 1'b1;
        end
      end
    end
  end

  // One bit for each sample of a coarse pixel, at most 16
  always_comb begin
    logic [2:0] total;
    total = 3'(x_log2) + 3'(y_log2) + 3'(samples_log2);
    full = (total >= 3'd4) ? 16'hffff : 16'((17'd1 << (5'd1 << total)) - 17'd1);
  end

  // F1 register
  assign in_ready = !f1_valid || f1_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      f1_valid <= 1'b0;
    end else if (in_ready) begin
      f1_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid && in_ready) begin
      f1_live <= in_data[FQ_VALID] && |coverage;
      f1_tile_last <= in_data[FQ_VALID] && in_data[FQ_TILE_LAST];
      f1_coarse <= x_log2 != 2'd0 || y_log2 != 2'd0;
      f1_draw <= in_data[FQ_DRAW +: 3];
      f1_rate <= {y_log2, x_log2};
      f1_samples <= samples_log2;
      f1_prim <= in_data[FQ_PRIM +: 10];
      f1_tile_x <= in_data[FQ_TILE_X +: 7];
      f1_tile_y <= in_data[FQ_TILE_Y +: 7];
      f1_qx <= origin_x;
      f1_qy <= origin_y;
      f1_entry <= {qy[3:2], qx[3:2], place};
      f1_footprint <= footprint;
      f1_cover <= lane_cover;
      f1_full <= full;
    end
  end

  always_comb begin
    held_draws = upstream_draws;
    if (f1_valid && f1_live) begin
      held_draws[f1_draw] = 1'b1;
    end
  end

endmodule
