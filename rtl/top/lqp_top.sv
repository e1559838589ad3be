// Ludwigite-QP top level with its four slices
module lqp_top
  import lqp_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  pclk,
  input  logic                  presetn,

  input  logic                  rast_valid,
  output logic                  rast_ready,
  input  logic [255:0]          rast_data,
  input  logic                  rtex_valid,
  output logic                  rtex_ready,
  input  logic [63:0]           rtex_data,

  output logic                  disp0_valid,
  output logic [63:0]           disp0_data,
  input  logic                  disp0_credit,
  input  logic                  wret0_valid,
  output logic                  wret0_ready,
  input  logic [39:0]           wret0_data,
  output logic                  ssel0_valid,
  input  logic                  ssel0_ready,
  output logic [95:0]           ssel0_data,

  output logic                  disp1_valid,
  output logic [63:0]           disp1_data,
  input  logic                  disp1_credit,
  input  logic                  wret1_valid,
  output logic                  wret1_ready,
  input  logic [39:0]           wret1_data,
  output logic                  ssel1_valid,
  input  logic                  ssel1_ready,
  output logic [95:0]           ssel1_data,

  output logic                  disp2_valid,
  output logic [63:0]           disp2_data,
  input  logic                  disp2_credit,
  input  logic                  wret2_valid,
  output logic                  wret2_ready,
  input  logic [39:0]           wret2_data,
  output logic                  ssel2_valid,
  input  logic                  ssel2_ready,
  output logic [95:0]           ssel2_data,

  output logic                  disp3_valid,
  output logic [63:0]           disp3_data,
  input  logic                  disp3_credit,
  input  logic                  wret3_valid,
  output logic                  wret3_ready,
  input  logic [39:0]           wret3_data,
  output logic                  ssel3_valid,
  input  logic                  ssel3_ready,
  output logic [95:0]           ssel3_data,

  input  logic [11:0]           apb_paddr,
  input  logic                  apb_psel,
  input  logic                  apb_penable,
  input  logic                  apb_pwrite,
  input  logic [31:0]           apb_pwdata,
  output logic [31:0]           apb_prdata,
  output logic                  apb_pready,
  output logic                  apb_pslverr,

  input  logic                  scan_en,
  input  logic                  test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [TOP_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [TOP_CHAINS-1:0] scan_out
);

  // Resets
  logic core_rst_n;
  logic apb_rst_n;

  lqp_reset_sync u_core_reset (
    .clk         (clk),
    .async_rst_n (rst_n),
    .test_mode   (test_mode),
    .rst_n       (core_rst_n)
  );

  lqp_reset_sync u_apb_reset (
    .clk         (pclk),
    .async_rst_n (presetn),
    .test_mode   (test_mode),
    .rst_n       (apb_rst_n)
  );

  // Handshake outputs drop with the reset pins themselves, so they are low
  // from the moment a reset starts without a path through the reset tree.
  logic rast_ready_ungated;
  logic rtex_ready_ungated;
  logic apb_ready_ungated;

  assign rast_ready = rast_ready_ungated && rst_n;
  assign rtex_ready = rtex_ready_ungated && rst_n;
  assign apb_pready = apb_ready_ungated && presetn;

  // Configuration crossing
  logic         cfg_req;
  logic         cfg_ack;
  logic [95:0]  req_draw_table;
  logic [3:0]   req_credits;
  logic [7:0]   req_timeout;
  logic         req_merge_en;
  logic [5:0]   req_stat_sel;
  logic         req_flush_toggle;
  logic         req_resync;
  logic [31:0]  ret_stat_value;
  logic [7:0]   ret_draw_busy;
  logic         ret_cfg_live;

  logic         cfg_live;
  logic [95:0]  draw_table;
  logic [3:0]   cfg_credits;
  logic [7:0]   cfg_timeout;
  logic         cfg_merge_en;
  logic         cfg_flush;
  logic [3:0]   stat_sel;
  logic [127:0] slice_stat_value;
  logic [31:0]  slice_draw_busy;
  logic [7:0]   queue_draw_busy;

  lqp_apb_regs u_apb_regs (
    .pclk             (pclk),
    .presetn          (apb_rst_n),
    .apb_paddr        (apb_paddr),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_ready_ungated),
    .apb_pslverr      (apb_pslverr),
    .cfg_req          (cfg_req),
    .cfg_ack          (cfg_ack),
    .cfg_draw_table   (req_draw_table),
    .cfg_credits      (req_credits),
    .cfg_timeout      (req_timeout),
    .cfg_merge_en     (req_merge_en),
    .cfg_stat_sel     (req_stat_sel),
    .cfg_flush_toggle (req_flush_toggle),
    .cfg_resync       (req_resync),
    .ret_stat_value   (ret_stat_value),
    .ret_draw_busy    (ret_draw_busy),
    .ret_cfg_live     (ret_cfg_live)
  );

  lqp_cfg_cdc u_cfg_cdc (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .test_mode        (test_mode),
    .cfg_req          (cfg_req),
    .cfg_ack          (cfg_ack),
    .req_draw_table   (req_draw_table),
    .req_credits      (req_credits),
    .req_timeout      (req_timeout),
    .req_merge_en     (req_merge_en),
    .req_stat_sel     (req_stat_sel),
    .req_flush_toggle (req_flush_toggle),
    .req_resync       (req_resync),
    .ret_stat_value   (ret_stat_value),
    .ret_draw_busy    (ret_draw_busy),
    .ret_cfg_live     (ret_cfg_live),
    .cfg_live         (cfg_live),
    .draw_table       (draw_table),
    .cfg_credits      (cfg_credits),
    .cfg_timeout      (cfg_timeout),
    .cfg_merge_en     (cfg_merge_en),
    .cfg_flush        (cfg_flush),
    .stat_sel         (stat_sel),
    .slice_stat_value (slice_stat_value),
    .slice_draw_busy  (slice_draw_busy),
    .queue_draw_busy  (queue_draw_busy)
  );

  // Quad path
  logic         word_fire;
  logic [255:0] word_data;
  logic [23:0]  word_ranks;
  logic [1:0]   rate_words_added;
  logic [3:0]   slice_pops;
  logic [3:0]   quad_valid;
  logic [255:0] quad_data;
  logic [7:0]   quad_rank;
  logic [3:0]   fq_valid;
  logic [3:0]   fq_ready;
  logic [255:0] fq_data;
  logic [7:0]   input_draws;
  logic         flush_fired;
  logic [3:0]   slice_flush;

  lqp_rast_in u_rast_in (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .test_mode        (test_mode),
    .cfg_live         (cfg_live),
    .rast_valid       (rast_valid),
    .rast_ready       (rast_ready_ungated),
    .rast_data        (rast_data),
    .rate_words_added (rate_words_added),
    .slice_pops       (slice_pops),
    .cfg_flush        (cfg_flush),
    .word_fire        (word_fire),
    .word_data        (word_data),
    .word_ranks       (word_ranks),
    .held_draws       (input_draws),
    .flush_fired      (flush_fired)
  );

  lqp_rate_unit u_rate_unit (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .test_mode        (test_mode),
    .cfg_live         (cfg_live),
    .draw_table       (draw_table),
    .rtex_valid       (rtex_valid),
    .rtex_ready       (rtex_ready_ungated),
    .rtex_data        (rtex_data),
    .word_fire        (word_fire),
    .word_data        (word_data),
    .word_ranks       (word_ranks),
    .rate_words_added (rate_words_added),
    .quad_valid       (quad_valid),
    .quad_data        (quad_data),
    .quad_rank        (quad_rank)
  );

  lqp_distributor u_distributor (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_mode   (test_mode),
    .slice_pops  (slice_pops),
    .flush_fired (flush_fired),
    .slice_flush (slice_flush),
    .quad_valid  (quad_valid),
    .quad_data   (quad_data),
    .quad_rank   (quad_rank),
    .fq_valid    (fq_valid),
    .fq_ready    (fq_ready),
    .fq_data     (fq_data)
  );

  lqp_queue_busy u_queue_busy (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .input_draws (input_draws),
    .word_fire   (word_fire),
    .word_data   (word_data),
    .fq_valid    (fq_valid),
    .fq_ready    (fq_ready),
    .fq_data     (fq_data),
    .draw_busy   (queue_draw_busy)
  );

  // Slices

  lqp_slice u_slice0 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .fq_valid     (fq_valid[0]),
    .fq_ready     (fq_ready[0]),
    .fq_data      (fq_data[63:0]),
    .cfg_credits  (cfg_credits),
    .cfg_timeout  (cfg_timeout),
    .cfg_merge_en (cfg_merge_en),
    .cfg_flush    (slice_flush[0]),
    .stat_sel     (stat_sel),
    .stat_value   (slice_stat_value[31:0]),
    .draw_busy    (slice_draw_busy[7:0]),
    .disp_valid   (disp0_valid),
    .disp_data    (disp0_data),
    .disp_credit  (disp0_credit),
    .wret_valid   (wret0_valid),
    .wret_ready   (wret0_ready),
    .wret_data    (wret0_data),
    .ssel_valid   (ssel0_valid),
    .ssel_ready   (ssel0_ready),
    .ssel_data    (ssel0_data),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[0*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out     (scan_out[0*SLICE_CHAINS +: SLICE_CHAINS])
  );

  lqp_slice u_slice1 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .fq_valid     (fq_valid[1]),
    .fq_ready     (fq_ready[1]),
    .fq_data      (fq_data[127:64]),
    .cfg_credits  (cfg_credits),
    .cfg_timeout  (cfg_timeout),
    .cfg_merge_en (cfg_merge_en),
    .cfg_flush    (slice_flush[1]),
    .stat_sel     (stat_sel),
    .stat_value   (slice_stat_value[63:32]),
    .draw_busy    (slice_draw_busy[15:8]),
    .disp_valid   (disp1_valid),
    .disp_data    (disp1_data),
    .disp_credit  (disp1_credit),
    .wret_valid   (wret1_valid),
    .wret_ready   (wret1_ready),
    .wret_data    (wret1_data),
    .ssel_valid   (ssel1_valid),
    .ssel_ready   (ssel1_ready),
    .ssel_data    (ssel1_data),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[1*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out     (scan_out[1*SLICE_CHAINS +: SLICE_CHAINS])
  );

  lqp_slice u_slice2 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .fq_valid     (fq_valid[2]),
    .fq_ready     (fq_ready[2]),
    .fq_data      (fq_data[191:128]),
    .cfg_credits  (cfg_credits),
    .cfg_timeout  (cfg_timeout),
    .cfg_merge_en (cfg_merge_en),
    .cfg_flush    (slice_flush[2]),
    .stat_sel     (stat_sel),
    .stat_value   (slice_stat_value[95:64]),
    .draw_busy    (slice_draw_busy[23:16]),
    .disp_valid   (disp2_valid),
    .disp_data    (disp2_data),
    .disp_credit  (disp2_credit),
    .wret_valid   (wret2_valid),
    .wret_ready   (wret2_ready),
    .wret_data    (wret2_data),
    .ssel_valid   (ssel2_valid),
    .ssel_ready   (ssel2_ready),
    .ssel_data    (ssel2_data),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[2*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out     (scan_out[2*SLICE_CHAINS +: SLICE_CHAINS])
  );

  lqp_slice u_slice3 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .fq_valid     (fq_valid[3]),
    .fq_ready     (fq_ready[3]),
    .fq_data      (fq_data[255:192]),
    .cfg_credits  (cfg_credits),
    .cfg_timeout  (cfg_timeout),
    .cfg_merge_en (cfg_merge_en),
    .cfg_flush    (slice_flush[3]),
    .stat_sel     (stat_sel),
    .stat_value   (slice_stat_value[127:96]),
    .draw_busy    (slice_draw_busy[31:24]),
    .disp_valid   (disp3_valid),
    .disp_data    (disp3_data),
    .disp_credit  (disp3_credit),
    .wret_valid   (wret3_valid),
    .wret_ready   (wret3_ready),
    .wret_data    (wret3_data),
    .ssel_valid   (ssel3_valid),
    .ssel_ready   (ssel3_ready),
    .ssel_data    (ssel3_data),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[3*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out     (scan_out[3*SLICE_CHAINS +: SLICE_CHAINS])
  );

  // Stitching fills in the top's own chains after placement
  assign scan_out[TOP_CHAINS-1:4*SLICE_CHAINS] = '0;

endmodule
