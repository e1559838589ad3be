// Four-state reset check of lqp_slice
module lqp_reset_x_slice_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import lqp_pkg::*;

  // Clock and reset
  logic clk;
  logic rst_n;

  // Idle inputs
  logic                    fq_valid = 1'b0;
  logic [63:0]             fq_data = '0;
  logic [3:0]              cfg_credits = 4'd4;
  logic [7:0]              cfg_timeout = 8'd32;
  logic                    cfg_merge_en = 1'b0;
  logic                    cfg_flush = 1'b0;
  logic [3:0]              stat_sel = '0;
  logic                    disp_credit = 1'b0;
  logic                    wret_valid = 1'b0;
  logic [39:0]             wret_data = '0;
  logic                    ssel_ready = 1'b1;
  logic                    scan_en = 1'b0;
  logic                    test_mode = 1'b0;
  logic [SLICE_CHAINS-1:0] scan_in = '0;

  // Outputs
  logic                    fq_ready;
  logic [31:0]             stat_value;
  logic [7:0]              draw_busy;
  logic                    disp_valid;
  logic [63:0]             disp_data;
  logic                    wret_ready;
  logic                    ssel_valid;
  logic [95:0]             ssel_data;
  logic [SLICE_CHAINS-1:0] scan_out;

  lqp_slice u_slice (.*);

  // Control outputs
  // The data buses and scan_out carry no control and are not checked.
  localparam int OUTPUTS = 6;

  logic [31:0] values [OUTPUTS];

  assign values[0] = 32'(fq_ready);
  assign values[1] = 32'(disp_valid);
  assign values[2] = 32'(wret_ready);
  assign values[3] = 32'(ssel_valid);
  assign values[4] = 32'(draw_busy);
  assign values[5] = stat_value;

  // Minimum reset length from the interface specification, section Resets
  lqp_reset_x_drive #(
    .OUTPUTS      (OUTPUTS),
    .RESET_CYCLES (4),
    .AFTER_CYCLES (64)
  ) u_drive (
    .clk    (clk),
    .values (values)
  );

  // Sequence
  int failures;

  initial begin
    u_drive.describe(0, "fq_ready", 1'b1);
    u_drive.describe(1, "disp_valid", 1'b1);
    u_drive.describe(2, "wret_ready", 1'b1);
    u_drive.describe(3, "ssel_valid", 1'b1);
    u_drive.describe(4, "draw_busy", 1'b0);
    u_drive.describe(5, "stat_value", 1'b0);

    // A sender may leave the data of an idle input at any value
    if ($test$plusargs("idle_data_x")) begin
      fq_data = 'x;
      wret_data = 'x;
      scan_in = 'x;
    end

    // Reset from an unknown level, as at power-up
    u_drive.start_reset();
    rst_n = 1'b0;
    u_drive.hold_reset();
    rst_n = 1'b1;
    u_drive.end_reset();

    u_drive.check_after(failures);
    $display("reset-x lqp_slice: %0d outputs, %0d failed, reset %0d clk cycles, %0d cycles after release",
             OUTPUTS, failures, u_drive.reset_cycles, u_drive.after_cycles);
    u_drive.finish(failures);
  end

endmodule
