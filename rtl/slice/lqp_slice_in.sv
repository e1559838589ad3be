// Slice input register with a two-entry skid buffer
module lqp_slice_in
  import lqp_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        fq_valid,
  output logic        fq_ready,
  input  logic [63:0] fq_data,

  output logic        out_valid,
  input  logic        out_ready,
  output logic [63:0] out_data,

  output logic        fine_accept,
  output logic        fine_stall,
  output logic [7:0]  held_draws,
  output logic [1:0]  held_quads
);

  logic        skid_valid;
  logic        room;
  logic        room_pin;
  logic [63:0] skid_data;

  // Room is the inverse of the skid flag, kept in two copies of its own so
  // that the pin has a flop to itself. Both reset to 0, so fq_ready rises a
  // cycle after the reset ends and the release never reaches the pin.
  assign fq_ready = rst_n && room_pin;
  assign fine_accept = fq_valid && room;
  assign fine_stall = fq_valid && !room;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      room <= 1'b0;
      room_pin <= 1'b0;
    end else if (!out_valid || out_ready) begin
      out_valid <= skid_valid || fine_accept;
      skid_valid <= 1'b0;
      room <= 1'b1;
      room_pin <= 1'b1;
    end else if (fine_accept) begin
      skid_valid <= 1'b1;
      room <= 1'b0;
      room_pin <= 1'b0;
    end
  end

  // Both registers take fq_data whether or not a quad is offered, so that
  // fq_valid stays off their enables. The valid flags say which word counts.
  always_ff @(posedge clk) begin
    if (!out_valid || out_ready) begin
      out_data <= skid_valid ? skid_data : fq_data;
    end
    if (!skid_valid) begin
      skid_data <= fq_data;
    end
  end

  assign held_quads = {1'b0, out_valid} + {1'b0, skid_valid};

  always_comb begin
    held_draws = '0;
    if (out_valid && out_data[FQ_VALID]) begin
      held_draws[out_data[FQ_DRAW +: 3]] = 1'b1;
    end
    if (skid_valid && skid_data[FQ_VALID]) begin
      held_draws[skid_data[FQ_DRAW +: 3]] = 1'b1;
    end
  end

endmodule
