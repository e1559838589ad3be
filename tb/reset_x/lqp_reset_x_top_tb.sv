// Four-state reset check of lqp_top
module lqp_reset_x_top_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import lqp_pkg::*;

  localparam realtime PCLK_PERIOD = 10.0;

  // Clocks and resets
  logic clk;
  logic pclk = 1'b0;
  logic rst_n;
  logic presetn;

  always #(PCLK_PERIOD / 2) pclk = ~pclk;

  // Idle inputs
  logic                  rast_valid = 1'b0;
  logic [255:0]          rast_data = '0;
  logic                  rtex_valid = 1'b0;
  logic [63:0]           rtex_data = '0;
  logic [3:0]            disp_credit = '0;
  logic [3:0]            wret_valid = '0;
  logic [39:0]           wret_data [4] = '{default: '0};
  logic [3:0]            ssel_ready = '1;
  logic [11:0]           apb_paddr = '0;
  logic                  apb_psel = 1'b0;
  logic                  apb_penable = 1'b0;
  logic                  apb_pwrite = 1'b0;
  logic [31:0]           apb_pwdata = '0;
  logic                  scan_en = 1'b0;
  logic                  test_mode = 1'b0;
  logic [TOP_CHAINS-1:0] scan_in = '0;

  // Outputs
  logic                  rast_ready;
  logic                  rtex_ready;
  logic [3:0]            disp_valid;
  logic [63:0]           disp_data [4];
  logic [3:0]            wret_ready;
  logic [3:0]            ssel_valid;
  logic [95:0]           ssel_data [4];
  logic [31:0]           apb_prdata;
  logic                  apb_pready;
  logic                  apb_pslverr;
  logic [TOP_CHAINS-1:0] scan_out;

  lqp_top u_top (
    .*,
    .disp0_valid  (disp_valid[0]),
    .disp0_data   (disp_data[0]),
    .disp0_credit (disp_credit[0]),
    .wret0_valid  (wret_valid[0]),
    .wret0_ready  (wret_ready[0]),
    .wret0_data   (wret_data[0]),
    .ssel0_valid  (ssel_valid[0]),
    .ssel0_ready  (ssel_ready[0]),
    .ssel0_data   (ssel_data[0]),
    .disp1_valid  (disp_valid[1]),
    .disp1_data   (disp_data[1]),
    .disp1_credit (disp_credit[1]),
    .wret1_valid  (wret_valid[1]),
    .wret1_ready  (wret_ready[1]),
    .wret1_data   (wret_data[1]),
    .ssel1_valid  (ssel_valid[1]),
    .ssel1_ready  (ssel_ready[1]),
    .ssel1_data   (ssel_data[1]),
    .disp2_valid  (disp_valid[2]),
    .disp2_data   (disp_data[2]),
    .disp2_credit (disp_credit[2]),
    .wret2_valid  (wret_valid[2]),
    .wret2_ready  (wret_ready[2]),
    .wret2_data   (wret_data[2]),
    .ssel2_valid  (ssel_valid[2]),
    .ssel2_ready  (ssel_ready[2]),
    .ssel2_data   (ssel_data[2]),
    .disp3_valid  (disp_valid[3]),
    .disp3_data   (disp_data[3]),
    .disp3_credit (disp_credit[3]),
    .wret3_valid  (wret_valid[3]),
    .wret3_ready  (wret_ready[3]),
    .wret3_data   (wret_data[3]),
    .ssel3_valid  (ssel_valid[3]),
    .ssel3_ready  (ssel_ready[3]),
    .ssel3_data   (ssel_data[3])
  );

  // Control outputs
  // The data buses, apb_prdata and scan_out carry no control and are not
  // checked. apb_pslverr is only defined while apb_pready is 1, so it is
  // checked from release on, as a status output.
  localparam int OUTPUTS = 16;

  logic [31:0] values [OUTPUTS];

  assign values[0] = 32'(rast_ready);
  assign values[1] = 32'(rtex_ready);
  for (genvar k = 0; k < 4; k++) begin : g_core
    assign values[2 + k] = 32'(disp_valid[k]);
    assign values[6 + k] = 32'(wret_ready[k]);
    assign values[10 + k] = 32'(ssel_valid[k]);
  end
  assign values[14] = 32'(apb_pready);
  assign values[15] = 32'(apb_pslverr);

  // Minimum reset lengths from the interface specification, section Resets.
  // Both resets are held for the longer of the two.
  localparam int PRESET_CYCLES = 4;

  lqp_reset_x_drive #(
    .OUTPUTS      (OUTPUTS),
    .RESET_CYCLES (4),
    .AFTER_CYCLES (400)
  ) u_drive (
    .clk    (clk),
    .values (values)
  );

  // Edges seen in reset
  int clk_edges = 0;
  int pclk_edges = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      clk_edges++;
    end
  end

  always @(posedge pclk) begin
    if (!presetn) begin
      pclk_edges++;
    end
  end

  // Sequence
  // Both resets are released together on a falling edge of pclk, which is
  // away from every rising edge of clk.
  int preset_cycles;
  int failures;
  realtime released;
  realtime ready_at = -1.0;

  always @(rast_ready) begin
    if (!u_drive.in_reset && rast_ready === 1'b1 && ready_at < 0.0) begin
      ready_at = $realtime - released;
    end
  end

  initial begin
    if (!$value$plusargs("preset_cycles=%d", preset_cycles)) begin
      preset_cycles = PRESET_CYCLES;
    end

    u_drive.describe(0, "rast_ready", 1'b1);
    u_drive.describe(1, "rtex_ready", 1'b1);
    for (int k = 0; k < 4; k++) begin
      u_drive.describe(2 + k, $sformatf("disp%0d_valid", k), 1'b1);
      u_drive.describe(6 + k, $sformatf("wret%0d_ready", k), 1'b1);
      u_drive.describe(10 + k, $sformatf("ssel%0d_valid", k), 1'b1);
    end
    u_drive.describe(14, "apb_pready", 1'b1);
    u_drive.describe(15, "apb_pslverr", 1'b0);

    // A sender may leave the data of an idle input at any value
    if ($test$plusargs("idle_data_x")) begin
      rast_data = 'x;
      rtex_data = 'x;
      wret_data = '{default: 'x};
      apb_paddr = 'x;
      apb_pwrite = 1'bx;
      apb_pwdata = 'x;
      scan_in = 'x;
    end

    // The resets start unknown and fall shortly after time 0, so that the
    // synchronizers see a falling edge as at power-up.
    u_drive.start_reset();
    rst_n = 1'b0;
    presetn = 1'b0;

    if (u_drive.reset_cycles > 0 || preset_cycles > 0) begin
      wait (clk_edges >= u_drive.reset_cycles && pclk_edges >= preset_cycles);
      @(negedge pclk);
    end else begin
      // Both lengths are 0 here, so this is the quarter-cycle release of the slice
      u_drive.hold_reset();
    end
    rst_n = 1'b1;
    presetn = 1'b1;
    u_drive.end_reset();
    released = $realtime;

    u_drive.check_after(failures);
    $display("reset-x lqp_top: %0d outputs, %0d failed, reset %0d clk and %0d pclk cycles, %0d cycles after release",
             OUTPUTS, failures, clk_edges, pclk_edges, u_drive.after_cycles);
    if (ready_at >= 0.0) begin
      $display("reset-x rast_ready rose %0.1f ns after release", ready_at);
    end else begin
      $display("reset-x rast_ready stayed low after release");
    end
    u_drive.finish(failures);
  end

endmodule
