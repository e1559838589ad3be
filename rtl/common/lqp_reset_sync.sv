// Reset synchronizer, asynchronous assert and synchronous release
module lqp_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  input  logic test_mode,
  output logic rst_n
);

  logic [1:0] stages;

  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      stages <= '0;
    end else begin
      stages <= {stages[0], 1'b1};
    end
  end

  // Test-mode bypass
  // The bypass is built from kit cells because synthesis turned a plain mux
  // into an OA222 whose consensus term let the raw reset reach the domain's
  // registers even with test_mode held at 0.
  logic test_mode_n;

  INVx1_ASAP7_75t_R u_test_invert (
    .A (test_mode),
    .Y (test_mode_n)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (test_mode),
    .A2 (async_rst_n),
    .B1 (test_mode_n),
    .B2 (stages[1]),
    .Y  (rst_n)
  );

endmodule
