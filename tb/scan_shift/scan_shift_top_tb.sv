// Scan shift of the top netlist with its four slice netlists
`timescale 1ns/1ps
module scan_shift_top_tb;

  localparam int CHAINS = lqp_pkg::TOP_CHAINS;

  `include "scan_shift_harness.svh"

  // Shift mode, with both resets released and the functional inputs low
  lqp_top dut (
    .clk          (clk),
    .rst_n        (1'b1),
    .pclk         (pclk),
    .presetn      (1'b1),
    .scan_en      (1'b1),
    .test_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .rast_valid   (1'b0),
    .rast_data    ('0),
    .rast_ready   (),
    .rtex_valid   (1'b0),
    .rtex_data    ('0),
    .rtex_ready   (),
    .disp0_credit (1'b0),
    .disp0_valid  (),
    .disp0_data   (),
    .disp1_credit (1'b0),
    .disp1_valid  (),
    .disp1_data   (),
    .disp2_credit (1'b0),
    .disp2_valid  (),
    .disp2_data   (),
    .disp3_credit (1'b0),
    .disp3_valid  (),
    .disp3_data   (),
    .wret0_valid  (1'b0),
    .wret0_data   ('0),
    .wret0_ready  (),
    .wret1_valid  (1'b0),
    .wret1_data   ('0),
    .wret1_ready  (),
    .wret2_valid  (1'b0),
    .wret2_data   ('0),
    .wret2_ready  (),
    .wret3_valid  (1'b0),
    .wret3_data   ('0),
    .wret3_ready  (),
    .ssel0_ready  (1'b0),
    .ssel0_valid  (),
    .ssel0_data   (),
    .ssel1_ready  (1'b0),
    .ssel1_valid  (),
    .ssel1_data   (),
    .ssel2_ready  (1'b0),
    .ssel2_valid  (),
    .ssel2_data   (),
    .ssel3_ready  (1'b0),
    .ssel3_valid  (),
    .ssel3_data   (),
    .apb_psel     (1'b0),
    .apb_penable  (1'b0),
    .apb_pwrite   (1'b0),
    .apb_paddr    ('0),
    .apb_pwdata   ('0),
    .apb_prdata   (),
    .apb_pready   (),
    .apb_pslverr  ()
  );

endmodule
