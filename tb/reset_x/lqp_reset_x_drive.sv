// Clock, reset phases and verdict of one reset-x testbench
module lqp_reset_x_drive #(
  parameter int      OUTPUTS = 1,
  parameter realtime CLK_PERIOD = 1.111,
  parameter int      RESET_CYCLES = 4,
  parameter int      AFTER_CYCLES = 64,
  parameter realtime RESET_START = 0.1
) (
  output logic        clk = 1'b0,
  input  logic [31:0] values [OUTPUTS]
);

  timeunit 1ns;
  timeprecision 1ps;

  always #(CLK_PERIOD / 2) clk = ~clk;

  // Lengths, which a run may override
  int reset_cycles;
  int after_cycles;

  initial begin
    if (!$value$plusargs("reset_cycles=%d", reset_cycles)) begin
      reset_cycles = RESET_CYCLES;
    end
    if (!$value$plusargs("after_cycles=%d", after_cycles)) begin
      after_cycles = AFTER_CYCLES;
    end
  end

  logic in_reset = 1'b1;
  logic checking = 1'b0;

  lqp_reset_x_monitor #(
    .OUTPUTS (OUTPUTS)
  ) u_monitor (
    .clk      (clk),
    .in_reset (in_reset),
    .checking (checking),
    .values   (values)
  );

  function automatic void describe(int index, string name, bit is_handshake);
    u_monitor.describe(index, name, is_handshake);
  endfunction

  // Reset phases
  // The testbench changes its resets right after start_reset and right before
  // end_reset, in the same time step, so the monitor sees both together.
  task automatic start_reset();
    #(RESET_START);
    checking = 1'b1;
  endtask

  task automatic hold_reset();
    if (reset_cycles > 0) begin
      repeat (reset_cycles) @(posedge clk);
      @(negedge clk);
    end else begin
      #(CLK_PERIOD / 4);
    end
  endtask

  task automatic end_reset();
    in_reset = 1'b0;
  endtask

  // Checking after release, then the count of failed outputs
  task automatic check_after(output int failures);
    repeat (after_cycles) @(posedge clk);
    @(negedge clk);
    checking = 1'b0;
    failures = u_monitor.report();
  endtask

  task automatic finish(int failures);
    if (failures != 0) begin
      $error("RESET X FAIL");
    end else begin
      $display("RESET X PASS");
    end
    $finish;
  endtask

endmodule
