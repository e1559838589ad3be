// Quad packer slice: partial-quad buffer, packer, dispatch, map and expander
module lqp_slice (
  input  logic                             clk,
  input  logic                             rst_n,

  input  logic                             fq_valid,
  output logic                             fq_ready,
  input  logic [63:0]                      fq_data,

  input  logic [3:0]                       cfg_credits,
  input  logic [7:0]                       cfg_timeout,
  input  logic                             cfg_merge_en,
  input  logic                             cfg_flush,

  input  logic [3:0]                       stat_sel,
  output logic [31:0]                      stat_value,
  output logic [7:0]                       draw_busy,

  output logic                             disp_valid,
  output logic [63:0]                      disp_data,
  input  logic                             disp_credit,

  input  logic                             wret_valid,
  output logic                             wret_ready,
  input  logic [39:0]                      wret_data,

  output logic                             ssel_valid,
  input  logic                             ssel_ready,
  output logic [95:0]                      ssel_data,

  input  logic                             scan_en,
  input  logic                             test_mode,
  input  logic [lqp_pkg::SLICE_CHAINS-1:0] scan_in,
  output logic [lqp_pkg::SLICE_CHAINS-1:0] scan_out
);

  // Chains are stitched in the layout, and the merge comes with the final
  // revision, so these inputs have no load here.
  logic unused_inputs;

  assign unused_inputs = ^{cfg_merge_en, scan_en, scan_in};
  assign scan_out = '0;

  // Configuration inputs
  // These are registered at the pins to meet the port budget. They are static
  // between draws and the flush is a pulse, so one more cycle is harmless.
  logic [3:0] credits;
  logic [7:0] timeout;
  logic       flush;
  logic [3:0] counter_select;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= '0;
      timeout <= '0;
      flush <= 1'b0;
      counter_select <= '0;
    end else begin
      credits <= cfg_credits;
      timeout <= cfg_timeout;
      flush <= cfg_flush;
      counter_select <= stat_sel;
    end
  end

  // F0 input stage
  logic        in_valid;
  logic        in_ready;
  logic [63:0] in_data;
  logic        fine_accept;
  logic        fine_stall;
  logic [7:0]  input_draws;
  logic [1:0]  input_quads;

  lqp_slice_in u_slice_in (
    .clk         (clk),
    .rst_n       (rst_n),
    .fq_valid    (fq_valid),
    .fq_ready    (fq_ready),
    .fq_data     (fq_data),
    .out_valid   (in_valid),
    .out_ready   (in_ready),
    .out_data    (in_data),
    .fine_accept (fine_accept),
    .fine_stall  (fine_stall),
    .held_draws  (input_draws),
    .held_quads  (input_quads)
  );

  // F1 coarse position and lane map
  logic        f1_valid;
  logic        f1_ready;
  logic        f1_live;
  logic        f1_tile_last;
  logic        f1_coarse;
  logic [2:0]  f1_draw;
  logic [3:0]  f1_rate;
  logic [1:0]  f1_samples;
  logic [9:0]  f1_prim;
  logic [6:0]  f1_tile_x;
  logic [6:0]  f1_tile_y;
  logic [3:0]  f1_qx;
  logic [3:0]  f1_qy;
  logic [6:0]  f1_entry;
  logic [15:0] f1_footprint;
  logic [63:0] f1_cover;
  logic [15:0] f1_full;
  logic [7:0]  coarsen_draws;

  lqp_coarsen u_coarsen (
    .clk            (clk),
    .rst_n          (rst_n),
    .in_valid       (in_valid),
    .in_ready       (in_ready),
    .in_data        (in_data),
    .upstream_draws (input_draws),
    .f1_valid       (f1_valid),
    .f1_ready       (f1_ready),
    .f1_live        (f1_live),
    .f1_tile_last   (f1_tile_last),
    .f1_coarse      (f1_coarse),
    .f1_draw        (f1_draw),
    .f1_rate        (f1_rate),
    .f1_samples     (f1_samples),
    .f1_prim        (f1_prim),
    .f1_tile_x      (f1_tile_x),
    .f1_tile_y      (f1_tile_y),
    .f1_qx          (f1_qx),
    .f1_qy          (f1_qy),
    .f1_entry       (f1_entry),
    .f1_footprint   (f1_footprint),
    .f1_cover       (f1_cover),
    .f1_full        (f1_full),
    .held_draws     (coarsen_draws)
  );

  // F2 and F3 partial-quad buffer
  logic        cq_valid;
  logic        cq_ready;
  logic        cq_quad;
  logic        cq_close_all;
  logic [2:0]  cq_draw;
  logic [3:0]  cq_rate;
  logic [1:0]  cq_samples;
  logic [6:0]  cq_tile_x;
  logic [6:0]  cq_tile_y;
  logic [3:0]  cq_qx;
  logic [3:0]  cq_qy;
  logic [63:0] cq_cover;
  logic [39:0] cq_prim;
  logic [7:0]  entry_draw_busy;

  lqp_pq_buffer u_pq_buffer (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .cfg_flush       (flush),
    .f1_valid        (f1_valid),
    .f1_ready        (f1_ready),
    .f1_live         (f1_live),
    .f1_tile_last    (f1_tile_last),
    .f1_coarse       (f1_coarse),
    .f1_draw         (f1_draw),
    .f1_rate         (f1_rate),
    .f1_samples      (f1_samples),
    .f1_prim         (f1_prim),
    .f1_tile_x       (f1_tile_x),
    .f1_tile_y       (f1_tile_y),
    .f1_qx           (f1_qx),
    .f1_qy           (f1_qy),
    .f1_entry        (f1_entry),
    .f1_footprint    (f1_footprint),
    .f1_cover        (f1_cover),
    .f1_full         (f1_full),
    .upstream_draws  (coarsen_draws),
    .upstream_quads  (input_quads),
    .cq_valid        (cq_valid),
    .cq_ready        (cq_ready),
    .cq_quad         (cq_quad),
    .cq_close_all    (cq_close_all),
    .cq_draw         (cq_draw),
    .cq_rate         (cq_rate),
    .cq_samples      (cq_samples),
    .cq_tile_x       (cq_tile_x),
    .cq_tile_y       (cq_tile_y),
    .cq_qx           (cq_qx),
    .cq_qy           (cq_qy),
    .cq_cover        (cq_cover),
    .cq_prim         (cq_prim),
    .entry_draw_busy (entry_draw_busy)
  );

  // P0 and P1 packer
  logic            load_room;
  logic            load_valid;
  logic [5:0]      load_row;
  logic [20:0]     load_header;
  logic [7:0]      load_present;
  logic [8*52-1:0] load_beats;
  logic            map_write;
  logic [5:0]      map_write_row;
  logic [1023:0]   map_write_data;
  logic            row_free;
  logic [5:0]      row_free_row;
  logic [2:0]      row_free_draw;
  logic            quad_packed;
  logic            warp_closed;
  logic            warp_timeout;
  logic [2:0]      close_draw;
  logic [7:0]      open_draws;

  lqp_packer u_packer (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .cq_valid       (cq_valid),
    .cq_ready       (cq_ready),
    .cq_quad        (cq_quad),
    .cq_close_all   (cq_close_all),
    .cq_draw        (cq_draw),
    .cq_rate        (cq_rate),
    .cq_samples     (cq_samples),
    .cq_tile_x      (cq_tile_x),
    .cq_tile_y      (cq_tile_y),
    .cq_qx          (cq_qx),
    .cq_qy          (cq_qy),
    .cq_cover       (cq_cover),
    .cq_prim        (cq_prim),
    .cfg_timeout    (timeout),
    .load_room      (load_room),
    .load_valid     (load_valid),
    .load_row       (load_row),
    .load_header    (load_header),
    .load_present   (load_present),
    .load_beats     (load_beats),
    .map_write      (map_write),
    .map_write_row  (map_write_row),
    .map_write_data (map_write_data),
    .row_free       (row_free),
    .row_free_row   (row_free_row),
    .quad_packed    (quad_packed),
    .warp_closed    (warp_closed),
    .warp_timeout   (warp_timeout),
    .close_draw     (close_draw),
    .open_draws     (open_draws)
  );

  // D dispatch
  logic       warp_sent;
  logic       warp_partial;
  logic       beat_loaded;
  logic [3:0] beat_lanes;

  lqp_dispatch u_dispatch (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .cfg_credits  (credits),
    .load_valid   (load_valid),
    .load_row     (load_row),
    .load_header  (load_header),
    .load_present (load_present),
    .load_beats   (load_beats),
    .load_room    (load_room),
    .disp_valid   (disp_valid),
    .disp_data    (disp_data),
    .disp_credit  (disp_credit),
    .warp_sent    (warp_sent),
    .warp_partial (warp_partial),
    .beat_loaded  (beat_loaded),
    .beat_lanes   (beat_lanes)
  );

  // Write-back map
  logic            map_read_request;
  logic [5:0]      map_read_row;
  logic            map_read_grant;
  logic [1023:0]   map_read_data;

  lqp_map u_map (
    .clk          (clk),
    .write        (map_write),
    .write_row    (map_write_row),
    .write_data   (map_write_data),
    .read_request (map_read_request),
    .read_row     (map_read_row),
    .read_grant   (map_read_grant),
    .read_data    (map_read_data)
  );

  // R0 to R3 expander
  logic return_taken;
  logic beat_taken;

  lqp_expander u_expander (
    .clk              (clk),
    .rst_n            (rst_n),
    .wret_valid       (wret_valid),
    .wret_ready       (wret_ready),
    .wret_data        (wret_data),
    .ssel_valid       (ssel_valid),
    .ssel_ready       (ssel_ready),
    .ssel_data        (ssel_data),
    .map_read_request (map_read_request),
    .map_read_row     (map_read_row),
    .map_read_grant   (map_read_grant),
    .map_read_data    (map_read_data),
    .row_free         (row_free),
    .row_free_row     (row_free_row),
    .row_free_draw    (row_free_draw),
    .return_taken     (return_taken),
    .beat_taken       (beat_taken)
  );

  // Counters and busy flags
  lqp_slice_stats u_stats (
    .clk             (clk),
    .rst_n           (rst_n),
    .stat_sel        (counter_select),
    .stat_value      (stat_value),
    .draw_busy       (draw_busy),
    .fine_accept     (fine_accept),
    .fine_stall      (fine_stall),
    .quad_packed     (quad_packed),
    .warp_sent       (warp_sent),
    .warp_partial    (warp_partial),
    .warp_timeout    (warp_timeout),
    .beat_valid      (beat_loaded),
    .beat_lanes      (beat_lanes),
    .warp_returned   (return_taken),
    .select_beat     (beat_taken),
    .entry_draw_busy (entry_draw_busy),
    .open_draws      (open_draws),
    .warp_closed     (warp_closed),
    .close_draw      (close_draw),
    .row_free        (row_free),
    .row_free_draw   (row_free_draw)
  );

endmodule
