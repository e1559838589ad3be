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
  output logic [7:0]  held_draws
);

  logic        skid_valid;
  logic        skid_full;
  logic [63:0] skid_data;

  // Ready comes from its own copy of the skid flop
  assign fq_ready = rst_n && !skid_full;
  assign fine_accept = fq_valid && !skid_valid;
  assign fine_stall = fq_valid && skid_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      skid_full <= 1'b0;
    end else if (!out_valid || out_ready) begin
      out_valid <= skid_valid || fine_accept;
      skid_valid <= 1'b0;
      skid_full <= 1'b0;
    end else if (fine_accept) begin
      skid_valid <= 1'b1;
      skid_full <= 1'b1;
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
