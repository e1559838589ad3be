// Scan shift of one slice netlist
`timescale 1ns/1ps
module scan_shift_slice_tb;

  localparam int CHAINS = lqp_pkg::SLICE_CHAINS;

  `include "scan_shift_harness.svh"

  // Shift mode, with the reset released and the functional inputs low
  lqp_slice dut (
    .clk          (clk),
    .rst_n        (1'b1),
    .scan_en      (1'b1),
    .test_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .cfg_flush    (1'b0),
    .cfg_merge_en (1'b0),
    .cfg_credits  ('0),
    .cfg_timeout  ('0),
    .stat_sel     ('0),
    .stat_value   (),
    .fq_valid     (1'b0),
    .fq_data      ('0),
    .fq_ready     (),
    .disp_credit  (1'b0),
    .disp_valid   (),
    .disp_data    (),
    .wret_valid   (1'b0),
    .wret_data    ('0),
    .wret_ready   (),
    .ssel_ready   (1'b0),
    .ssel_valid   (),
    .ssel_data    (),
    .draw_busy    ()
  );

endmodule
