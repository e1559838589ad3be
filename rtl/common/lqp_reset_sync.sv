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

  // Bypass in test mode so the tester controls reset directly
  assign rst_n = test_mode ? async_rst_n : stages[1];

endmodule
