// Top-level testbench of lqp_top
`timescale 1ns / 1ps

module lqp_tb;
  import lqp_model::*;

  // Clocks and resets
  logic clk;
  logic pclk;
  logic rst_n;
  logic presetn;

  // Rasterizer and rate source
  logic         rast_valid;
  logic         rast_ready;
  logic [255:0] rast_data;
  logic         rtex_valid;
  logic         rtex_ready;
  logic [63:0]  rtex_data;

  // Cores
  logic        disp_valid [4];
  logic [63:0] disp_data [4];
  logic        disp_credit [4];
  logic        wret_valid [4];
  logic        wret_ready [4];
  logic [39:0] wret_data [4];
  logic        ssel_valid [4];
  logic        ssel_ready [4];
  logic [95:0] ssel_data [4];

  // APB and test
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        scan_en;
  logic        test_mode;

  lqp_top dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .pclk         (pclk),
    .presetn      (presetn),
    .rast_valid   (rast_valid),
    .rast_ready   (rast_ready),
    .rast_data    (rast_data),
    .rtex_valid   (rtex_valid),
    .rtex_ready   (rtex_ready),
    .rtex_data    (rtex_data),
    .disp0_valid  (disp_valid[0]),
    .disp0_data   (disp_data[0]),
    .disp0_credit (disp_credit[0]),
    .disp1_valid  (disp_valid[1]),
    .disp1_data   (disp_data[1]),
    .disp1_credit (disp_credit[1]),
    .disp2_valid  (disp_valid[2]),
    .disp2_data   (disp_data[2]),
    .disp2_credit (disp_credit[2]),
    .disp3_valid  (disp_valid[3]),
    .disp3_data   (disp_data[3]),
    .disp3_credit (disp_credit[3]),
    .wret0_valid  (wret_valid[0]),
    .wret0_ready  (wret_ready[0]),
    .wret0_data   (wret_data[0]),
    .wret1_valid  (wret_valid[1]),
    .wret1_ready  (wret_ready[1]),
    .wret1_data   (wret_data[1]),
    .wret2_valid  (wret_valid[2]),
    .wret2_ready  (wret_ready[2]),
    .wret2_data   (wret_data[2]),
    .wret3_valid  (wret_valid[3]),
    .wret3_ready  (wret_ready[3]),
    .wret3_data   (wret_data[3]),
    .ssel0_valid  (ssel_valid[0]),
    .ssel0_ready  (ssel_ready[0]),
    .ssel0_data   (ssel_data[0]),
    .ssel1_valid  (ssel_valid[1]),
    .ssel1_ready  (ssel_ready[1]),
    .ssel1_data   (ssel_data[1]),
    .ssel2_valid  (ssel_valid[2]),
    .ssel2_ready  (ssel_ready[2]),
    .ssel2_data   (ssel_data[2]),
    .ssel3_valid  (ssel_valid[3]),
    .ssel3_ready  (ssel_ready[3]),
    .ssel3_data   (ssel_data[3]),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      ('0),
    .scan_out     ()
  );

  // Cores and their scoreboards
  for (genvar k = 0; k < 4; k++) begin : core
    lqp_core_model model (
      .clk         (clk),
      .core_index  (2'(k)),
      .rst_n       (rst_n),
      .disp_valid  (disp_valid[k]),
      .disp_data   (disp_data[k]),
      .disp_credit (disp_credit[k]),
      .wret_valid  (wret_valid[k]),
      .wret_ready  (wret_ready[k]),
      .wret_data   (wret_data[k]),
      .ssel_valid  (ssel_valid[k]),
      .ssel_ready  (ssel_ready[k])
    );

    lqp_slice_checker scoreboard (
      .clk         (clk),
      .rst_n       (rst_n),
      .slice_index (2'(k)),
      .disp_valid  (disp_valid[k]),
      .disp_data   (disp_data[k]),
      .disp_credit (disp_credit[k]),
      .wret_valid  (wret_valid[k]),
      .wret_ready  (wret_ready[k]),
      .wret_data   (wret_data[k]),
      .ssel_valid  (ssel_valid[k]),
      .ssel_ready  (ssel_ready[k]),
      .ssel_data   (ssel_data[k])
    );
  end

  // Open warps of the packer, as in the design's own sizing
`ifdef LQP_OPEN_WARPS
  localparam int OPEN_WARPS = `LQP_OPEN_WARPS;
`else
  localparam int OPEN_WARPS = 2;
`endif

  // Run settings
  string test_name;
  int seed;
  real period_ns;
  real pclk_phase_ns;

  // Called by each process that needs the settings, since initial blocks run in no fixed order
  bit settings_read = 0;

  function automatic void read_settings();
    if (settings_read)
      return;
    settings_read = 1;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.111;
    seed_random(seed * 7919 + test_name.len());
    pclk_phase_ns = 1.3 + 0.37 * real'((seed * 13 + test_name.len() * 5) % 23);
  endfunction

  // Halves are whole picoseconds that add up to the period
  initial begin
    int period_ps;
    real high_ns;
    real low_ns;
    read_settings();
    clk = 1'b0;
    period_ps = int'(period_ns * 1000.0);
    high_ns = real'(period_ps / 2) / 1000.0;
    low_ns = real'(period_ps - period_ps / 2) / 1000.0;
    #(low_ns);
    forever begin
      clk = 1'b1;
      #(high_ns);
      clk = 1'b0;
      #(low_ns);
    end
  end

  // The APB clock starts at an odd phase that moves from run to run
  initial begin
    read_settings();
    pclk = 1'b0;
    #(pclk_phase_ns);
    forever begin
      pclk = 1'b1;
      #5.0;
      pclk = 1'b0;
      #5.0;
    end
  end

  always @(negedge clk)
    cycle++;

  // ---------------------------------------------------------------
  // Stimulus streams
  // ---------------------------------------------------------------

  logic [63:0]  slice_stream [4][$];
  logic [63:0]  tile_rates [4][$];
  logic [255:0] word_queue [$];
  logic [63:0]  rate_queue_out [$];

  int  word_mode;
  int  fill_percent;
  int  rast_gap_percent;
  int  rtex_gap_percent;
  bit  junk_fields;
  logic [3:0] slot_mask;
  int  idle_slot_draw;
  bit  rast_hold;
  int  word_lookahead;
  int  tiles_started [4];
  int  open_tile_x [4];
  int  open_tile_y [4];
  int  open_tile_draw [4];
  int  open_tile_prim [4];
  bit  tile_open [4];

  longint accepted_quads [4];
  longint accept_cycle [4];
  longint accepted_words;
  longint rate_words_sent;

  localparam int WORDS_ONE_PER_SLICE = 0;
  localparam int WORDS_RANDOM = 1;

  function automatic logic [63:0] make_quad(bit first, bit last, int draw, logic [3:0] rate, int prim,
                                            int tile_x, int tile_y, int qx, int qy, logic [15:0] samples_covered);
    logic [63:0] fine;
    fine = '0;
    fine[0] = 1'b1;
    fine[1] = first;
    fine[2] = last;
    fine[5:3] = 3'(draw);
    fine[9:6] = rate;
    fine[19:10] = 10'(prim);
    fine[26:20] = 7'(tile_x);
    fine[33:27] = 7'(tile_y);
    fine[37:34] = 4'(qx);
    fine[41:38] = 4'(qy);
    fine[57:42] = samples_covered;
    if (junk_fields)
      fine[63:58] = 6'(random32());
    return fine;
  endfunction

  function automatic void next_tile(int slice, output int tile_x, output int tile_y);
    int n;
    n = tiles_started[slice];
    tiles_started[slice]++;
    tile_x = ((n % 64) * 2) + (slice & 1);
    tile_y = (((n / 64) % 64) * 2) + (slice >> 1);
  endfunction

  function automatic logic [63:0] uniform_rates(logic [3:0] rate);
    logic [63:0] word;
    for (int t = 0; t < 16; t++)
      word[t * 4 +: 4] = rate;
    return word;
  endfunction

  // A tile as a list of primitives, each a rectangle of fine quads
  typedef struct {
    int draw;
    logic [3:0] rate;
    int x0;
    int y0;
    int width;
    int height;
    int cover_mode;
    int order;
  } prim_t;

  localparam int COVER_FULL = 0;
  localparam int COVER_RANDOM = 1;
  localparam int COVER_MIXED = 2;
  localparam int COVER_HALF = 3;

  function automatic logic [15:0] pick_cover(int mode);
    logic [15:0] samples_covered;
    case (mode)
      COVER_FULL: samples_covered = 16'hffff;
      COVER_HALF: samples_covered = 16'h0f0f;
      COVER_RANDOM: samples_covered = 16'(random32());
      default: samples_covered = chance(60) ? 16'hffff : 16'(random32());
    endcase
    if (samples_covered == 0)
      samples_covered = 16'h0001;
    return samples_covered;
  endfunction

  function automatic void queue_tile(int slice, prim_t prims [$], logic [63:0] rates, bit close);
    logic [63:0] quads [$];
    int tile_x;
    int tile_y;
    int prim_base;
    next_tile(slice, tile_x, tile_y);
    prim_base = random_range(0, 900);
    foreach (prims[i]) begin
      int positions [$];
      for (int y = prims[i].y0; y < prims[i].y0 + prims[i].height && y < 16; y++)
        for (int x = prims[i].x0; x < prims[i].x0 + prims[i].width && x < 16; x++)
          positions.push_back(y * 16 + x);
      if (prims[i].order == 1)
        positions.shuffle();
      foreach (positions[j])
        quads.push_back(make_quad(0, 0, prims[i].draw, prims[i].rate, (prim_base + i) % 1024,
                                  tile_x, tile_y, positions[j] % 16, positions[j] / 16,
                                  pick_cover(prims[i].cover_mode)));
    end
    if (quads.size() == 0)
      return;
    quads[0][1] = 1'b1;
    if (close)
      quads[$][2] = 1'b1;
    foreach (quads[i])
      slice_stream[slice].push_back(quads[i]);
    tile_rates[slice].push_back(rates);
    tile_open[slice] = !close;
    open_tile_x[slice] = tile_x;
    open_tile_y[slice] = tile_y;
    open_tile_draw[slice] = prims[0].draw;
    open_tile_prim[slice] = (prim_base + prims.size()) % 1024;
  endfunction

  // Closes a tile that was left open, with one quad away from the rest
  function automatic void close_tile(int slice, int qx, int qy);
    if (!tile_open[slice])
      return;
    slice_stream[slice].push_back(make_quad(0, 1, open_tile_draw[slice], 4'h0, open_tile_prim[slice],
                                            open_tile_x[slice], open_tile_y[slice], qx, qy, 16'hffff));
    tile_open[slice] = 0;
  endfunction

  function automatic void full_tile(int slice, int draw, logic [3:0] prim_rate, logic [63:0] rates);
    prim_t prims [$];
    prim_t whole;
    whole.draw = draw;
    whole.rate = prim_rate;
    whole.x0 = 0;
    whole.y0 = 0;
    whole.width = 16;
    whole.height = 16;
    whole.cover_mode = COVER_FULL;
    whole.order = 0;
    prims.push_back(whole);
    queue_tile(slice, prims, rates, 1);
  endfunction

  function automatic prim_t random_prim(int draws, int cover_mode, bit large_prim);
    prim_t prim;
    prim.draw = random_range(0, draws - 1);
    prim.rate = 4'(random32());
    if (large_prim) begin
      prim.x0 = random_range(0, 3);
      prim.y0 = random_range(0, 3);
      prim.width = random_range(10, 16);
      prim.height = random_range(10, 16);
    end else begin
      prim.x0 = random_range(0, 15);
      prim.y0 = random_range(0, 15);
      prim.width = random_range(1, 8);
      prim.height = random_range(1, 8);
    end
    prim.cover_mode = cover_mode;
    prim.order = random_range(0, 1);
    return prim;
  endfunction

  function automatic void random_tile(int slice, int prim_count, int draws, int cover_mode, bit large_prim,
                                      bit random_rates);
    prim_t prims [$];
    logic [63:0] rates;
    for (int i = 0; i < prim_count; i++)
      prims.push_back(random_prim(draws, cover_mode, large_prim && i == 0));
    rates = random_rates ? {random32(), random32()} : 64'h0;
    queue_tile(slice, prims, rates, 1);
  endfunction

  function automatic int stream_quads();
    int count;
    count = 0;
    for (int k = 0; k < 4; k++)
      count += slice_stream[k].size();
    return count;
  endfunction

  // Packs waiting quads into rasterizer words, in slot order
  function automatic void build_word();
    logic [255:0] word;
    bit any;
    word = '0;
    any = 0;
    for (int s = 0; s < 4; s++) begin
      int slice;
      slice = -1;
      if (word_mode == WORDS_ONE_PER_SLICE) begin
        slice = s;
      end else if (slot_mask[s] && chance(fill_percent)) begin
        int start;
        start = random_range(0, 3);
        for (int i = 0; i < 4; i++)
          if (slice < 0 && slice_stream[(start + i) % 4].size() > 0)
            slice = (start + i) % 4;
      end
      if (slice >= 0 && slice_stream[slice].size() > 0) begin
        logic [63:0] fine;
        fine = slice_stream[slice].pop_front();
        if (fine[1])
          rate_queue_out.push_back(tile_rates[slice].pop_front());
        word[64 * s +: 64] = fine;
        any = 1;
      end else if (idle_slot_draw >= 0) begin
        word[64 * s +: 64] = {random32(), random32()} & ~64'h1;
        word[64 * s + 3 +: 3] = 3'(idle_slot_draw);
      end else if (junk_fields) begin
        word[64 * s +: 64] = {random32(), random32()} & ~64'h1;
      end
    end
    if (any)
      word_queue.push_back(word);
  endfunction

  function automatic void restart_streams();
    for (int k = 0; k < 4; k++) begin
      slice_stream[k].delete();
      tile_rates[k].delete();
      tile_open[k] = 0;
    end
    word_queue.delete();
    rate_queue_out.delete();
  endfunction

  initial begin
    word_mode = WORDS_ONE_PER_SLICE;
    fill_percent = 100;
    rast_gap_percent = 0;
    rtex_gap_percent = 0;
    junk_fields = 0;
    slot_mask = 4'hf;
    idle_slot_draw = -1;
    rast_hold = 0;
    word_lookahead = 4;
    accepted_words = 0;
    rate_words_sent = 0;
    rast_valid = 1'b0;
    rast_data = '0;
    rtex_valid = 1'b0;
    rtex_data = '0;
    for (int k = 0; k < 4; k++) begin
      tiles_started[k] = 0;
      tile_open[k] = 0;
      accepted_quads[k] = 0;
      accept_cycle[k] = -1;
    end
  end

  // Rasterizer and rate source drivers
  always @(posedge clk) begin
    if (rst_n && judging && rtex_valid && rtex_ready) begin
      model.rate_word(rtex_data);
      rate_words_sent++;
      void'(rate_queue_out.pop_front());
    end
    if (rst_n && judging && rast_valid && rast_ready) begin
      model.rast_word(rast_data, cycle);
      accepted_words++;
      for (int s = 0; s < 4; s++)
        if (rast_data[64 * s]) begin
          accepted_quads[{rast_data[64 * s + 27], rast_data[64 * s + 20]}]++;
          accept_cycle[{rast_data[64 * s + 27], rast_data[64 * s + 20]}] = cycle;
        end
      void'(word_queue.pop_front());
    end
    if (!judging) begin
      rast_valid <= 1'b0;
      rtex_valid <= 1'b0;
    end else begin
      while (word_queue.size() < word_lookahead && stream_quads() > 0)
        build_word();

      // A word once offered stays until taken, except across a reset
      if (!rst_n || !rast_valid || rast_ready) begin
        if (word_queue.size() > 0 && (!rst_n || (!rast_hold && !chance(rast_gap_percent)))) begin
          rast_valid <= 1'b1;
          rast_data <= word_queue[0];
        end else begin
          rast_valid <= 1'b0;
        end
      end
      if (!rst_n || !rtex_valid || rtex_ready) begin
        if (rate_queue_out.size() > 0 && (!rst_n || !chance(rtex_gap_percent))) begin
          rtex_valid <= 1'b1;
          rtex_data <= rate_queue_out[0];
        end else begin
          rtex_valid <= 1'b0;
        end
      end
    end
  end

  // Handshakes seen while their domain is in reset
  always @(posedge clk) begin
    if (!rst_n && judging) begin
      check("reset handshakes", !(rast_valid && rast_ready), "rasterizer word taken in reset");
      check("reset handshakes", !(rtex_valid && rtex_ready), "rate word taken in reset");
    end
  end

  always @(posedge pclk) begin
    if (!presetn && judging)
      check("reset handshakes", !(apb_psel && apb_penable && apb_pready), "APB transfer completed in reset");
  end

  // ---------------------------------------------------------------
  // APB master
  // ---------------------------------------------------------------

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_CREDITS = 12'h008;
  localparam logic [11:0] ADDR_TIMEOUT = 12'h00c;
  localparam logic [11:0] ADDR_STAT_SEL = 12'h010;
  localparam logic [11:0] ADDR_STAT_VALUE = 12'h014;
  localparam logic [11:0] ADDR_STATUS = 12'h018;
  localparam logic [11:0] ADDR_DRAW = 12'h100;

  int credits_value;
  logic [31:0] draw_value [8];
  bit apb_lost;

  initial begin
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    credits_value = 4;
    for (int d = 0; d < 8; d++)
      draw_value[d] = '0;
  end

  // One transfer, reported as lost when presetn cuts it
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                            output logic [31:0] read_data, output bit error, input bit at_once = 0);
    int waited;
    if (!at_once)
      @(posedge pclk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= write_data;
    @(posedge pclk);
    apb_penable <= 1'b1;
    waited = 0;
    apb_lost = 0;
    read_data = '0;
    error = 0;
    forever begin
      @(posedge pclk);
      if (!presetn) begin
        apb_lost = 1;
        break;
      end
      if (apb_pready) begin
        read_data = apb_prdata;
        error = apb_pslverr;
        break;
      end
      waited++;
      if (waited > 400) begin
        check("apb", 0, $sformatf("no ready for the access to %h", address));
        break;
      end
    end
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] value, input bit expect_error = 0);
    logic [31:0] unused;
    bit error;
    apb_access(1, address, value, unused, error);
    if (!apb_lost)
      check("apb", error == expect_error, $sformatf("write to %h: slave error %0d", address, error));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] value, input bit expect_error = 0);
    bit error;
    apb_access(0, address, '0, value, error);
    if (!apb_lost)
      check("apb", error == expect_error, $sformatf("read of %h: slave error %0d", address, error));
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] want, input logic [31:0] mask = '1);
    logic [31:0] value;
    apb_read(address, value);
    check("apb", (value & mask) == (want & mask),
          $sformatf("read of %h gave %h, expected %h", address, value, want & mask));
  endtask

  // Register writes that the model follows
  task automatic set_credits(int value);
    credit_limit = (value > credits_value) ? value : credits_value;
    apb_write(ADDR_CREDITS, 32'(value));
    credits_value = value;
    credit_limit = value;
  endtask

  task automatic set_timeout(int value);
    apb_write(ADDR_TIMEOUT, 32'(value));
  endtask

  function automatic logic [31:0] draw_word(logic [3:0] pipeline_rate, logic [2:0] op0, logic [2:0] op1,
                                            logic [1:0] samples_log2);
    return {18'h0, samples_log2, 1'b0, op1, 1'b0, op0, pipeline_rate};
  endfunction

  task automatic set_draw(int draw, logic [31:0] value);
    apb_write(ADDR_DRAW + 12'(4 * draw), value);
    draw_value[draw] = value & 32'h377f;
    model.draw_table[draw] = value & 32'h377f;
  endtask

  // The clk side acts on FLUSH before the write completes, so the model walks first
  task automatic flush();
    model.flush();
    apb_write(ADDR_CTRL, 32'h1);
  endtask

  task automatic read_counter(int slice, int code, output logic [31:0] value);
    apb_write(ADDR_STAT_SEL, 32'(slice * 16 + code));
    apb_read(ADDR_STAT_VALUE, value);
  endtask

  // ---------------------------------------------------------------
  // Resets and waits
  // ---------------------------------------------------------------

  task automatic clk_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // Both resets from the start, long enough for either clock
  task automatic power_on_reset();
    rst_n = 1'b0;
    presetn = 1'b0;
    judging = 0;
    credit_limit = 4;
    latency_bound = 0;
    default_cores();
    model = new();
    repeat (6) @(posedge pclk);
    #(0.3);
    presetn = 1'b1;
    clk_cycles(3);
    #(period_ns * 0.4);
    rst_n = 1'b1;
    judging = 1;
  endtask

  // The rasterizer restarts at a tile start and offers it at once
  function automatic void refill();
    for (int k = 0; k < 4; k++)
      random_tile(k, 1, 2, COVER_MIXED, 0, 1);
  endfunction

  // rst_n alone for exactly four clk edges, placed at a fraction of the cycle
  task automatic core_reset(real fraction, int length = 4, bit stray_quad = 0, bit restart = 1);
    @(posedge clk);
    #(period_ns * fraction);
    rst_n = 1'b0;
    restart_streams();
    model.reset_core();

    // A quad of slice 2 ahead of its first tile start must be dropped
    if (stray_quad)
      slice_stream[2].push_back(make_quad(0, 0, 1, 4'h0, 5, 4, 3, 3, 3, 16'hffff));
    if (restart)
      refill();
    repeat (length) @(posedge clk);
    #(period_ns * fraction);
    rst_n = 1'b1;
  endtask

  // presetn alone for four pclk edges, with an access in the first cycle after release
  task automatic apb_reset(real fraction, int length = 4, bit with_core = 0);
    logic [31:0] value;
    bit error;
    @(posedge pclk);
    #(10.0 * fraction);
    presetn = 1'b0;
    if (with_core) begin
      rst_n = 1'b0;
      restart_streams();
      model.reset_core();
      refill();
    end
    model.reset_registers();
    apb_psel = 1'b1;
    apb_penable = 1'b1;
    apb_pwrite = 1'b0;
    apb_paddr = ADDR_ID;
    credit_limit = (credits_value > 4) ? credits_value : 4;
    repeat (length) @(posedge pclk);
    #(10.0 * fraction);
    presetn = 1'b1;
    if (with_core)
      rst_n = 1'b1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = ADDR_ID;
    apb_access(0, ADDR_ID, '0, value, error, 1);
    check("apb", value == 32'h4c515001 && !error, $sformatf("ID after reset read %h", value));
    credits_value = 4;
    for (int d = 0; d < 8; d++)
      draw_value[d] = '0;
  endtask

  function automatic bit idle();
    if (word_queue.size() > 0 || stream_quads() > 0 || rast_valid || model.waiting_words.size() > 0)
      return 0;
    for (int k = 0; k < 4; k++) begin
      if (model.slices[k].pending.size() > 0)
        return 0;
      if (stats[k].expected_beats > 0 || stats[k].rows_in_use > 0 || stats[k].core_held > 0)
        return 0;
    end
    return 1;
  endfunction

  // Every word sent and taken by the model
  task automatic wait_sent(int limit);
    int waited;
    waited = 0;
    while ((stream_quads() > 0 || word_queue.size() > 0 || rast_valid || model.waiting_words.size() > 0) &&
           waited < limit) begin
      @(posedge clk);
      waited++;
    end
    check("drain", waited < limit, "stream not sent");
  endtask

  task automatic drain(int limit = 4000);
    int waited;
    waited = 0;
    while (!idle() && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    clk_cycles(20);
    if (!idle()) begin
      for (int k = 0; k < 4; k++)
        $display("  slice %0d: %0d to dispatch, %0d beats to select, %0d rows held, %0d returns in the core, %0d open entries",
                 k, model.slices[k].pending.size(), stats[k].expected_beats, stats[k].rows_in_use,
                 stats[k].core_held, model.slices[k].open_entries());
      $display("  %0d words and %0d quads still to send, %0d words wait for rate words", word_queue.size(),
               stream_quads(), model.waiting_words.size());
    end
    check("drain", idle(), $sformatf("block not idle %0d cycles after the last input", limit));
  endtask

  // STATUS from a snapshot taken after the call, since a STAT_VALUE read waits for a fresh one
  task automatic fresh_status(logic [31:0] want);
    logic [31:0] value;
    apb_read(ADDR_STAT_VALUE, value);
    apb_expect(ADDR_STATUS, want, 32'h1ff);
  endtask

  // Counters against the scoreboard, once the block is idle
  task automatic check_counters(bit with_status = 1);
    logic [31:0] value;
    for (int k = 0; k < 4; k++) begin
      read_counter(k, 0, value);
      check("counters", value == 32'(model.slices[k].fine_accepted),
            $sformatf("slice %0d fine quads accepted %0d, expected %0d", k, value, model.slices[k].fine_accepted));
      read_counter(k, 1, value);
      check("counters", value == 32'(model.slices[k].emitted),
            $sformatf("slice %0d coarse quads packed %0d, expected %0d", k, value, model.slices[k].emitted));
      read_counter(k, 2, value);
      check("counters", value == 32'(stats[k].warps_dispatched),
            $sformatf("slice %0d warps dispatched %0d, expected %0d", k, value, stats[k].warps_dispatched));
      read_counter(k, 3, value);
      check("counters", value == 32'(stats[k].warps_partial),
            $sformatf("slice %0d partial warps %0d, expected %0d", k, value, stats[k].warps_partial));
      read_counter(k, 5, value);
      check("counters", value == 32'(stats[k].lanes_dispatched),
            $sformatf("slice %0d covered lanes %0d, expected %0d", k, value, stats[k].lanes_dispatched));
      read_counter(k, 6, value);
      check("counters", value == 32'(stats[k].warps_returned),
            $sformatf("slice %0d warps returned %0d, expected %0d", k, value, stats[k].warps_returned));
      read_counter(k, 7, value);
      check("counters", value == 32'(stats[k].beats_sent),
            $sformatf("slice %0d select beats %0d, expected %0d", k, value, stats[k].beats_sent));
    end
    read_counter(1, 9, value);
    check("counters", value == 0, $sformatf("merge counter reads %0d", value));
    read_counter(2, 12, value);
    check("counters", value == 0, $sformatf("unused counter code reads %0d", value));
    if (with_status)
      apb_expect(ADDR_STATUS, 32'h100, 32'h1ff);
  endtask

  // ---------------------------------------------------------------
  // Tests
  // ---------------------------------------------------------------

  function automatic void set_all_cores(int return_min, int return_max, int credit_min, int credit_max);
    for (int k = 0; k < 4; k++) begin
      core_setting[k].return_delay_min = return_min;
      core_setting[k].return_delay_max = return_max;
      core_setting[k].credit_delay_min = credit_min;
      core_setting[k].credit_delay_max = credit_max;
    end
  endfunction

  // Fine quads and warps of each slice over a window
  task automatic measure_warp_rate(int warmup, int window, bit figures);
    longint quads_before [4];
    longint warps_before [4];
    longint lowest_quads;
    longint lowest_warps;
    clk_cycles(warmup);
    for (int k = 0; k < 4; k++) begin
      quads_before[k] = accepted_quads[k];
      warps_before[k] = stats[k].warps_dispatched;
    end
    clk_cycles(window);
    lowest_quads = 1 << 30;
    lowest_warps = 1 << 30;
    for (int k = 0; k < 4; k++) begin
      longint quads;
      longint warps;
      quads = accepted_quads[k] - quads_before[k];
      warps = stats[k].warps_dispatched - warps_before[k];
      if (quads < lowest_quads)
        lowest_quads = quads;
      if (warps < lowest_warps)
        lowest_warps = warps;
      check("warp rate", warps >= window / 8 - 1,
            $sformatf("slice %0d dispatched %0d warps in %0d cycles at 1x1", k, warps, window));
    end
    $display("SUMMARY warp rate: lowest slice %0d warps in %0d cycles", lowest_warps, window);
    if (figures) begin
      $display("FIGURE quads_per_kcycle %0d", lowest_quads * 1000 / window);
      $display("FIGURE warps_per_8_cycles %0.3f", real'(lowest_warps) * 8.0 / real'(window));
    end
  endtask

  // Sustained 1x1: throughput, a warp every 8 cycles, then the return path under load
  task automatic test_workload();
    longint steady_cycles;
    set_credits(15);
    set_timeout(32);
    set_draw(0, draw_word(4'h0, 3'd0, 3'd0, 2'd2));
    set_all_cores(12, 20, 2, 4);
    word_mode = WORDS_ONE_PER_SLICE;
    for (int t = 0; t < 10; t++)
      for (int k = 0; k < 4; k++)
        full_tile(k, 0, 4'h0, 64'h0);
    measure_warp_rate(300, 2000, 1);
    drain();
    steady_cycles = cycle;

    // One written lane a warp leaves the expander idle between returns, and a round
    // trip of exactly 16 cycles lines each return up with a closing warp
    set_all_cores(16, 16, 2, 4);
    for (int k = 0; k < 4; k++)
      core_setting[k].mask_mode = MASK_ONE_LANE;
    for (int t = 0; t < 8; t++)
      for (int k = 0; k < 4; k++)
        full_tile(k, 0, 4'h0, 64'h0);
    measure_warp_rate(200, 1600, 0);
    drain();

    // Warps of one quad each, closed by a timeout of one cycle
    set_timeout(1);
    rast_gap_percent = 85;
    for (int k = 0; k < 4; k++) begin
      prim_t prims [$];
      prim_t block;
      block.draw = 0;
      block.rate = 4'h0;
      block.x0 = 4;
      block.y0 = 4;
      block.width = 8;
      block.height = 8;
      block.cover_mode = COVER_MIXED;
      block.order = 1;
      prims.push_back(block);
      queue_tile(k, prims, 64'h0, 1);
    end
    drain();
    rast_gap_percent = 0;
    check_counters();
    $display("FIGURE cycles %0d", steady_cycles);
  endtask

  // Draw table with every combiner op, sample counts and clamp cases
  task automatic program_random_draws();
    for (int d = 0; d < 8; d++)
      set_draw(d, {random32()} & 32'hffff_ffff);
  endtask

  task automatic test_rates();
    logic [31:0] value;

    // Registers first
    apb_expect(ADDR_ID, 32'h4c515001);
    apb_expect(ADDR_CREDITS, 32'h4, 32'hf);
    apb_expect(ADDR_TIMEOUT, 32'd32, 32'hff);
    apb_read(12'h01c, value, 1);
    check("apb", value == 0, "unmapped address reads non-zero");
    apb_write(12'h120, 32'h5, 1);
    apb_write(ADDR_ID, 32'h1, 1);
    apb_write(ADDR_STATUS, 32'h1, 1);
    apb_expect(ADDR_ID, 32'h4c515001);
    set_draw(3, 32'hffff_ffff);
    apb_expect(ADDR_DRAW + 12'hc, 32'h377f, 32'hffff_ffff);
    apb_expect(ADDR_DRAW + 12'h00e, 32'h377f);
    apb_expect(ADDR_CTRL, 32'h0, 32'h1);
    apb_write(ADDR_CTRL, 32'h2);
    apb_expect(ADDR_CTRL, 32'h2, 32'h3);
    apb_write(ADDR_CTRL, 32'h0);
    apb_expect(ADDR_CTRL, 32'h0, 32'h3);
    set_credits(6);
    apb_expect(ADDR_CREDITS, 32'h6, 32'hf);
    set_timeout(24);
    apb_expect(ADDR_TIMEOUT, 32'd24, 32'hff);

    // The worked example: 2x2 mul 1x2 gives 2x4, min 4x4 keeps it, four samples clamp it to 2x2
    check("model", shading_rate(draw_word(4'h5, 3'd4, 3'd2, 2'd2), 4'h4, 4'ha) == 4'h5, "combiner example");
    check("model", clamp(4'h2, 0) == 4'h1, "clamp of 4x1");
    check("model", clamp(4'ha, 1) == 4'h9, "clamp of 4x4 at 2 samples");
    set_draw(0, draw_word(4'h5, 3'd4, 3'd2, 2'd2));
    for (int k = 0; k < 4; k++) begin
      prim_t prims [$];
      prim_t big;
      big.draw = 0;
      big.rate = 4'h4;
      big.x0 = 0;
      big.y0 = 0;
      big.width = 16;
      big.height = 16;
      big.cover_mode = COVER_MIXED;
      big.order = 0;
      prims.push_back(big);
      queue_tile(k, prims, uniform_rates(4'ha), 1);
    end
    drain();

    // Every op on both stages, every sample count
    for (int round = 0; round < 3; round++) begin
      for (int d = 0; d < 8; d++)
        set_draw(d, draw_word(4'(random32()), 3'((d + round * 3) % 8), 3'((d * 5 + round) % 8), 2'(d + round)));
      for (int t = 0; t < 2; t++)
        for (int k = 0; k < 4; k++)
          random_tile(k, random_range(2, 5), 8, COVER_MIXED, 1, 1);
      word_mode = WORDS_RANDOM;
      fill_percent = 80;
      drain();
    end
    check_counters();
  endtask

  // Back-pressure on every port
  task automatic test_backpressure();
    // The rate source may run 512 words ahead of the rasterizer
    begin
      longint words_before;
      longint words_seen;
      int quiet;
      set_draw(7, draw_word(4'h0, 3'd0, 3'd1, 2'd1));
      rast_hold = 1;
      word_lookahead = 1000;
      words_before = rate_words_sent;
      for (int t = 0; t < 140; t++)
        for (int k = 0; k < 4; k++) begin
          prim_t prims [$];
          prim_t single;
          single.draw = 7;
          single.rate = 4'h0;
          single.x0 = random_range(0, 15);
          single.y0 = random_range(0, 15);
          single.width = 1;
          single.height = 1;
          single.cover_mode = COVER_MIXED;
          single.order = 0;
          prims.push_back(single);
          queue_tile(k, prims, {random32(), random32()}, 1);
        end
      quiet = 0;
      words_seen = rate_words_sent;
      while (quiet < 100) begin
        @(posedge clk);
        quiet = (rate_words_sent == words_seen) ? quiet + 1 : 0;
        words_seen = rate_words_sent;
      end
      check("rate", rate_words_sent - words_before >= 512 && rate_words_sent - words_before <= 520,
            $sformatf("rate source ran %0d words ahead of a held rasterizer", rate_words_sent - words_before));
      rast_hold = 0;
      drain();
      word_lookahead = 4;
    end

    set_credits(3);
    set_timeout(16);
    for (int d = 0; d < 8; d++)
      set_draw(d, draw_word(4'(random32()), 3'(random_range(0, 4)), 3'(random_range(0, 4)), 2'(random_range(0, 2))));
    for (int k = 0; k < 4; k++) begin
      core_setting[k].spurious_credits = 2;
      core_setting[k].return_gap_percent = 40;
      core_setting[k].select_stall_percent = 50;
      core_setting[k].mask_mode = MASK_RANDOM;
      core_setting[k].discard_percent = 10;
    end
    set_all_cores(5, 60, 1, 40);
    clk_cycles(20);
    word_mode = WORDS_RANDOM;
    fill_percent = 70;
    rast_gap_percent = 30;
    rtex_gap_percent = 60;
    junk_fields = 1;
    for (int t = 0; t < 6; t++)
      for (int k = 0; k < 4; k++)
        random_tile(k, random_range(2, 4), 8, COVER_MIXED, t % 3 == 0, 1);

    // Cores keep their credits for a while
    clk_cycles(300);
    for (int k = 0; k < 4; k++)
      core_setting[k].hold_credits = 1;
    clk_cycles(400);
    for (int k = 0; k < 4; k++)
      core_setting[k].hold_credits = 0;

    // CREDITS at zero holds every dispatch
    clk_cycles(100);
    set_credits(0);
    clk_cycles(400);
    set_credits(2);
    drain(8000);
    rast_gap_percent = 0;
    rtex_gap_percent = 0;
    junk_fields = 0;

    // Stalled input where neighbouring quads need different sample counts
    // Fine quads of a one-sample 2x1 draw are mixed with 1x1 quads of a four-sample draw.
    // Every 1x1 quad fills the partial-quad queue one place, so the input is often held
    // with a coarse quad's completing fine quad in one of its two stages and a 1x1 quad
    // right behind it. One credit and slow returns keep the queue full.
    set_credits(1);
    set_timeout(255);
    set_draw(0, draw_word(4'h1, 3'd0, 3'd0, 2'd0));
    set_draw(1, draw_word(4'h0, 3'd0, 3'd0, 2'd2));
    for (int k = 0; k < 4; k++) begin
      core_setting[k].spurious_credits = 0;
      core_setting[k].return_gap_percent = 0;
      core_setting[k].select_stall_percent = 0;
      core_setting[k].mask_mode = MASK_COVERED;
      core_setting[k].discard_percent = 0;
    end
    set_all_cores(30, 40, 1, 2);
    word_mode = WORDS_ONE_PER_SLICE;
    for (int k = 0; k < 4; k++) begin
      alternating_tile(k, 0);
      alternating_tile(k, 1);
    end
    drain(20000);
    check_counters();
  endtask

  // 120 fine quads of draw 0 on the upper half and 1x1 quads of draw 1 on the lower half.
  // Order 0 takes one of each in turn, order 1 puts one 1x1 quad ahead of each coarse quad.
  function automatic void alternating_tile(int slice, int order);
    int tile_x;
    int tile_y;
    next_tile(slice, tile_x, tile_y);
    for (int i = 0; i < 120; i++) begin
      logic [63:0] upper;
      logic [63:0] lower;
      upper = make_quad(i == 0, 0, 0, 4'h0, 1, tile_x, tile_y, i % 16, i / 16, 16'hffff);
      lower = make_quad(0, i == 119, 1, 4'h0, 2, tile_x, tile_y, i % 16, 8 + i / 16, 16'hffff);
      if (order == 0) begin
        slice_stream[slice].push_back(upper);
        slice_stream[slice].push_back(lower);
      end else if (i % 2 == 0) begin
        upper[1] = 1'b0;
        lower[1] = i == 0;
        slice_stream[slice].push_back(lower);
        slice_stream[slice].push_back(upper);
      end else begin
        slice_stream[slice].push_back(upper);
        if (i == 119)
          slice_stream[slice].push_back(lower);
      end
    end
    tile_rates[slice].push_back(64'h0);
    tile_open[slice] = 0;
  endfunction

  // Every map row in use while the cores hold their returns
  task automatic test_map_rows();
    logic [31:0] value;

    // With every credit held the block fills exactly CREDITS warps into each core
    set_credits(5);
    set_timeout(8);
    set_draw(2, draw_word(4'h0, 3'd0, 3'd0, 2'd0));
    for (int k = 0; k < 4; k++) begin
      core_setting[k].hold_credits = 1;
      full_tile(k, 2, 4'h0, 64'h0);
    end
    word_mode = WORDS_ONE_PER_SLICE;
    clk_cycles(400);
    for (int k = 0; k < 4; k++)
      check("credits", stats[k].outstanding == 5,
            $sformatf("slice %0d holds %0d warps in its core with CREDITS 5 and every credit held", k,
                      stats[k].outstanding));
    for (int k = 0; k < 4; k++)
      core_setting[k].hold_credits = 0;
    drain();

    set_credits(15);
    set_timeout(8);
    set_draw(2, draw_word(4'h0, 3'd0, 3'd0, 2'd0));
    set_all_cores(4, 8, 2, 3);
    for (int k = 0; k < 4; k++)
      core_setting[k].hold_returns = 1;
    for (int t = 0; t < 3; t++)
      for (int k = 0; k < 4; k++)
        full_tile(k, 2, 4'h0, 64'h0);
    word_mode = WORDS_ONE_PER_SLICE;
    clk_cycles(1200);
    for (int k = 0; k < 4; k++)
      check("map rows", stats[k].rows_in_use == 64,
            $sformatf("slice %0d holds %0d rows with every return held", k, stats[k].rows_in_use));
    apb_expect(ADDR_STATUS, 32'h104, 32'h1ff);
    read_counter(0, 8, value);
    check("counters", value > 0, "no stalled input counted with every row in use");
    for (int k = 0; k < 4; k++)
      core_setting[k].hold_returns = 0;
    drain(8000);
    for (int k = 0; k < 4; k++)
      check("map rows", stats[k].rows_peak == 64, $sformatf("slice %0d peak rows %0d", k, stats[k].rows_peak));

    // A draw stays busy while its warps wait in a core, each draw in turn
    for (int d = 0; d < 8; d++) begin
      prim_t prims [$];
      prim_t block;
      int k;
      k = d % 4;
      set_draw(d, draw_word(4'h0, 3'd0, 3'd0, 2'd0));
      block.draw = d;
      block.rate = 4'h0;
      block.x0 = 0;
      block.y0 = 0;
      block.width = 8;
      block.height = 4;
      block.cover_mode = COVER_FULL;
      block.order = 0;
      prims.push_back(block);
      core_setting[k].hold_returns = 1;
      queue_tile(k, prims, 64'h0, 1);
      wait_sent(2000);
      clk_cycles(100);
      check("map rows", model.slices[k].pending.size() == 0,
            $sformatf("slice %0d has %0d quads undispatched with its returns held", k, model.slices[k].pending.size()));
      fresh_status(32'h100 | (32'h1 << d));
      core_setting[k].hold_returns = 0;
      drain();
      fresh_status(32'h100);
    end
    check_counters();
  endtask

  // Short traffic used between resets
  task automatic reset_traffic(int tiles);
    for (int t = 0; t < tiles; t++)
      for (int k = 0; k < 4; k++)
        random_tile(k, random_range(1, 3), 2, COVER_MIXED, 0, 1);
  endtask

  task automatic test_resets();
    real fractions [5] = '{0.1, 0.3, 0.5, 0.7, 0.9};
    logic [31:0] value;

    // Every counter of every slice reads 0 after power-on, before any input
    for (int k = 0; k < 4; k++)
      for (int code = 0; code < 10; code++) begin
        read_counter(k, code, value);
        check("counters", value == 0, $sformatf("slice %0d counter %0d reads %0d after power-on", k, code, value));
      end

    set_credits(2);
    set_timeout(12);
    set_draw(0, draw_word(4'h0, 3'd0, 3'd0, 2'd0));
    set_draw(1, draw_word(4'h5, 3'd3, 3'd4, 2'd2));
    word_mode = WORDS_RANDOM;
    fill_percent = 90;

    // An odd number of FLUSH writes leaves the request toggle set across the core resets
    flush();

    // rst_n alone mid-traffic, at several places in the cycle
    // The counters are read after each one, because an event in the last cycle before
    // the reset must not reach a counter that the reset has cleared.
    foreach (fractions[i]) begin
      reset_traffic(3);
      clk_cycles(60 + 37 * i);
      core_reset(fractions[i], 4, i % 2);
      reset_traffic(2);
      drain();
      check_counters();
    end

    // rst_n alone mid-traffic with the rasterizer idle afterwards
    // Accepted and stalled fine quads need input, so both counters of every slice read 0
    // after the reset, whatever was accepted or stalled in the cycles before it.
    foreach (fractions[i]) begin
      reset_traffic(2);
      clk_cycles(30 + 41 * i);
      core_reset(fractions[i], 4, 0, 0);
      clk_cycles(8);
      for (int k = 0; k < 4; k++) begin
        read_counter(k, 0, value);
        check("counters", value == 0, $sformatf("slice %0d counts %0d accepted quads after a reset with no input", k, value));
        read_counter(k, 8, value);
        check("counters", value == 0, $sformatf("slice %0d counts %0d stalled cycles after a reset with no input", k, value));
      end
      drain();
      check_counters();
    end

    // rst_n alone in each cycle around the timeout of a lone warp in every slice
    // In one of these the timeout is the last event before the reset, and the timeout
    // counter must still read 0 afterwards. The four lone quads share one rasterizer word,
    // so that each offset puts the reset one cycle later after every slice's timeout.
    set_timeout(1);
    word_mode = WORDS_ONE_PER_SLICE;
    for (int offset = 0; offset < 32; offset++) begin
      longint quads_before [4];
      int waited;
      for (int k = 0; k < 4; k++) begin
        int tile_x;
        int tile_y;
        next_tile(k, tile_x, tile_y);
        tile_rates[k].push_back(64'h0);
        quads_before[k] = accepted_quads[k];
        slice_stream[k].push_back(make_quad(1, 0, 0, 4'h0, 40 + offset, tile_x, tile_y, 0, 0, 16'hffff));
        tile_open[k] = 1;
        open_tile_x[k] = tile_x;
        open_tile_y[k] = tile_y;
        open_tile_draw[k] = 0;
        open_tile_prim[k] = 40 + offset;
      end
      waited = 0;
      while (waited < 200 && (accepted_quads[0] == quads_before[0] || accepted_quads[1] == quads_before[1] ||
                              accepted_quads[2] == quads_before[2] || accepted_quads[3] == quads_before[3])) begin
        @(posedge clk);
        waited++;
      end
      check("timeout", waited < 200, "lone quads not accepted before the reset");
      clk_cycles(offset);
      core_reset(fractions[offset % 5], 4, 0, 0);
      clk_cycles(8);
      for (int k = 0; k < 4; k++) begin
        read_counter(k, 4, value);
        check("counters", value == 0, $sformatf("slice %0d counts %0d timeouts after a reset %0d cycles after its lone quad",
                                                 k, value, offset));
      end
    end
    set_timeout(12);
    word_mode = WORDS_RANDOM;
    drain();
    check_counters();
    apb_expect(ADDR_CREDITS, 32'h2, 32'hf);
    apb_expect(ADDR_DRAW + 12'h4, draw_value[1], 32'h377f);

    // presetn alone mid-traffic, while draw 0 and the limits already hold their reset values
    set_credits(4);
    set_timeout(32);
    set_draw(1, 32'h0);
    set_draw(5, draw_word(4'h5, 3'd1, 3'd1, 2'd1));
    foreach (fractions[i]) begin
      for (int k = 0; k < 4; k++)
        random_tile(k, 2, 1, COVER_MIXED, 0, 1);
      clk_cycles(40 + 29 * i);
      apb_reset(fractions[i]);
      apb_expect(ADDR_DRAW + 12'h14, 32'h0);
      set_draw(5, draw_word(4'h5, 3'd1, 3'd1, 2'd1));
      drain();
    end
    apb_expect(ADDR_CREDITS, 32'h4, 32'hf);
    apb_expect(ADDR_TIMEOUT, 32'd32, 32'hff);

    // Both together
    foreach (fractions[i]) begin
      reset_traffic(2);
      clk_cycles(50 + 23 * i);
      apb_reset(fractions[i], 4, 1);
      apb_expect(ADDR_CREDITS, 32'h4, 32'hf);
      set_draw(1, draw_word(4'h5, 3'd3, 3'd4, 2'd2));
      reset_traffic(2);
      drain();
    end

    // rst_n alone in each cycle of a configuration transfer
    for (int offset = 0; offset < 72; offset++) begin
      int next_credits;
      next_credits = (offset % 4 == 0) ? 3 : 5;
      credit_limit = (next_credits > credits_value) ? next_credits : credits_value;
      fork
        apb_write(ADDR_CREDITS, 32'(next_credits));
        begin
          clk_cycles(offset);
          core_reset(fractions[offset % 5]);
        end
      join
      credits_value = next_credits;
      credit_limit = next_credits;
      apb_expect(ADDR_CREDITS, 32'(next_credits), 32'hf);
      for (int k = 0; k < 4; k++)
        random_tile(k, 1, 2, COVER_FULL, 0, 1);
      drain();
    end

    // presetn alone in each cycle of a configuration transfer, which loses the write
    for (int offset = 0; offset < 8; offset++) begin
      set_credits(7);
      fork
        apb_write(ADDR_CREDITS, 32'h3);
        begin
          repeat (offset) @(posedge pclk);
          apb_reset(fractions[offset % 5]);
        end
      join
      apb_expect(ADDR_CREDITS, 32'h4, 32'hf);
      set_credits(4);
      for (int k = 0; k < 4; k++)
        random_tile(k, 1, 1, COVER_FULL, 0, 1);
      drain();
    end
  endtask

  // An open warp that never fills still leaves
  task automatic test_timeout();
    logic [31:0] value;
    latency_bound = 0;
    set_credits(4);
    set_timeout(40);
    set_draw(0, draw_word(4'h0, 3'd0, 3'd0, 2'd2));
    set_draw(1, draw_word(4'h5, 3'd0, 3'd0, 2'd2));
    set_all_cores(20, 20, 2, 2);
    latency_bound = 40 + 20 + 64;

    // Three 1x1 quads, then nothing, in a tile that stays open
    begin
      int tile_x;
      int tile_y;
      next_tile(0, tile_x, tile_y);
      tile_rates[0].push_back(64'h0);
      for (int i = 0; i < 3; i++)
        slice_stream[0].push_back(make_quad(i == 0, 0, 0, 4'h0, 1, tile_x, tile_y, i, 0, 16'hffff));
      tile_open[0] = 1;
      open_tile_x[0] = tile_x;
      open_tile_y[0] = tile_y;
      open_tile_draw[0] = 0;
      open_tile_prim[0] = 2;
    end
    word_mode = WORDS_RANDOM;
    fill_percent = 100;
    clk_cycles(400);
    check("timeout", stats[0].beats_sent == 3, $sformatf("%0d of 3 lone quads selected", stats[0].beats_sent));

    // One 2x2 quad inside a long 1x1 stream of another draw
    begin
      int tile_x;
      int tile_y;
      int prim;
      next_tile(1, tile_x, tile_y);
      tile_rates[1].push_back(64'h0);
      prim = 0;
      for (int i = 0; i < 600; i++) begin
        int position;
        if (i % 8 == 0)
          prim++;
        position = 64 + (i % 192);
        slice_stream[1].push_back(make_quad(i == 0, 0, 0, 4'h0, prim, tile_x, tile_y, position % 16,
                                            position / 16, 16'hffff));
        if (i == 100)
          for (int f = 0; f < 4; f++)
            slice_stream[1].push_back(make_quad(0, 0, 1, 4'h0, 900, tile_x, tile_y, 4 + f % 2, 2 + f / 2,
                                                16'hffff));
      end
      tile_open[1] = 1;
      open_tile_x[1] = tile_x;
      open_tile_y[1] = tile_y;
      open_tile_draw[1] = 0;
      open_tile_prim[1] = 1000;
    end
    clk_cycles(1200);
    check("timeout", model.slices[1].pending.size() == 0, "quads of the long stream still undispatched");
    read_counter(0, 4, value);
    check("timeout", value >= 1, $sformatf("slice 0 counted %0d timeouts", value));

    // Each step of TIMEOUT delays a lone warp by exactly one cycle, and 0 acts as 1
    begin
      int settings [5] = '{1, 0, 2, 40, 41};
      longint delays [5];
      int tile_x;
      int tile_y;
      next_tile(3, tile_x, tile_y);
      tile_rates[3].push_back(64'h0);
      foreach (settings[i]) begin
        longint quads_before;
        longint warps_before;
        longint accepted_at;
        int waited;
        set_timeout(settings[i]);
        clk_cycles(20);
        quads_before = accepted_quads[3];
        warps_before = stats[3].warps_dispatched;
        slice_stream[3].push_back(make_quad(i == 0, 0, 0, 4'h0, 10 + i, tile_x, tile_y, i, 8, 16'hffff));
        waited = 0;
        while (accepted_quads[3] == quads_before && waited < 200) begin
          @(posedge clk);
          waited++;
        end
        accepted_at = cycle;
        while (stats[3].warps_dispatched == warps_before && waited < 400) begin
          @(posedge clk);
          waited++;
        end
        delays[i] = cycle - accepted_at;
      end
      tile_open[3] = 1;
      open_tile_x[3] = tile_x;
      open_tile_y[3] = tile_y;
      open_tile_draw[3] = 0;
      open_tile_prim[3] = 20;
      check("timeout", delays[1] == delays[0] && delays[2] == delays[0] + 1 && delays[4] == delays[3] + 1 &&
            delays[3] == delays[0] + 39,
            $sformatf("lone warp dispatched %0d, %0d, %0d, %0d and %0d cycles after its quad at TIMEOUT 1, 0, 2, 40 and 41",
                      delays[0], delays[1], delays[2], delays[3], delays[4]));
    end
    set_timeout(0);
    for (int k = 0; k < 4; k++)
      close_tile(k, 15, 15);
    clk_cycles(200);
    latency_bound = 0;
    drain();
    check_counters();
  endtask

  // Rate texels that differ under one large triangle
  task automatic test_alias();
    logic [63:0] rates;
    set_credits(4);
    set_timeout(20);
    set_draw(0, draw_word(4'h0, 3'd0, 3'd1, 2'd0));
    set_draw(1, draw_word(4'h0, 3'd0, 3'd1, 2'd2));
    rates = uniform_rates(4'h0);
    rates[3:0] = 4'h1;
    rates[7:4] = 4'h5;
    for (int k = 0; k < 4; k++)
      full_tile(k, k % 2, 4'h0, rates);
    word_mode = WORDS_RANDOM;
    fill_percent = 90;
    drain();

    // Random rate images under large primitives
    set_draw(2, draw_word(4'h5, 3'd1, 3'd2, 2'd1));
    set_draw(3, draw_word(4'h1, 3'd4, 3'd3, 2'd0));
    set_draw(4, draw_word(4'h4, 3'd2, 3'd4, 2'd2));
    for (int t = 0; t < 3; t++)
      for (int k = 0; k < 4; k++)
        random_tile(k, random_range(1, 2), 5, (t == 1) ? COVER_HALF : COVER_MIXED, 1, 1);
    drain();
    check_counters();
  endtask

  // Full-screen 2x1 and 2x2
  task automatic test_coarse();
    longint quads_before [4];
    string names [2] = '{"2x1", "2x2"};
    logic [3:0] rates [2] = '{4'h1, 4'h5};
    set_credits(15);
    set_timeout(32);
    set_all_cores(12, 20, 2, 4);
    word_mode = WORDS_ONE_PER_SLICE;
    for (int r = 0; r < 2; r++) begin
      longint lowest;
      set_draw(r, draw_word(rates[r], 3'd0, 3'd0, 2'd0));
      for (int t = 0; t < 8; t++)
        for (int k = 0; k < 4; k++)
          full_tile(k, r, 4'h0, 64'h0);
      clk_cycles(200);
      for (int k = 0; k < 4; k++)
        quads_before[k] = accepted_quads[k];
      clk_cycles(1000);
      lowest = 1 << 30;
      for (int k = 0; k < 4; k++)
        if (accepted_quads[k] - quads_before[k] < lowest)
          lowest = accepted_quads[k] - quads_before[k];
      $display("FIGURE quads_per_cycle_%s %0.3f", names[r], real'(lowest) / 1000.0);
      check("coarse rate", lowest >= 900, $sformatf("%0d fine quads in 1000 cycles at %s", lowest, names[r]));
      drain();
    end

    // One covered sample alone in one fine quad of each coarse quad, at 2x4 and 4x2 with two samples
    set_draw(2, draw_word(4'h9, 3'd0, 3'd0, 2'd1));
    set_draw(3, draw_word(4'h6, 3'd0, 3'd0, 2'd1));
    for (int n = 0; n < 16; n++)
      sparse_tile(n % 4, 2 + (n / 4) % 2, 1 + (n / 4) % 2, 2 - (n / 4) % 2, n / 8);
    drain();
    check_counters();
  endtask

  // Coarse quad c is trial part*32 + c, which picks the lone fine quad (trial / 8) and
  // its covered sample (trial % 8, as pixel and sample of a two-sample draw)
  function automatic void sparse_tile(int slice, int draw, int x_log2, int y_log2, int part);
    int tile_x;
    int tile_y;
    int width;
    int height;
    width = 1 << x_log2;
    height = 1 << y_log2;
    next_tile(slice, tile_x, tile_y);
    for (int n = 0; n < 256; n++) begin
      int c;
      int j;
      int trial;
      int qx;
      int qy;
      logic [15:0] samples_covered;
      c = n / 8;
      j = n % 8;
      trial = part * 32 + c;
      samples_covered = (j == trial / 8) ? 16'(1) << ((trial % 8) / 2 * 4 + trial % 2) : 16'hffff;
      qx = (c % (16 / width)) * width + j % width;
      qy = (c / (16 / width)) * height + j / width;
      slice_stream[slice].push_back(make_quad(n == 0, n == 255, draw, 4'h0, 1, tile_x, tile_y, qx, qy,
                                              samples_covered));
    end
    tile_rates[slice].push_back(64'h0);
    tile_open[slice] = 0;
  endfunction

  // One tile: lower sets held by draws 2 and up, the older warp (draw 0) at the position
  // in the set under test, then a draw 1 quad on the same fine quad whose warp fills.
  // A draw 0 quad elsewhere sits between the two, so the newer quad is compared with
  // the set's stored overlap map and not with the entry that is being placed.
  function automatic void overlap_trial(int slice, int position, int set);
    int tile_x;
    int tile_y;
    int others [$];
    logic [63:0] quads [$];
    next_tile(slice, tile_x, tile_y);
    for (int i = 1; i <= set + 8; i++)
      others.push_back((position + 17 * i) % 256);
    for (int j = 0; j < set; j++)
      quads.push_back(make_quad(0, 0, 2 + j, 4'h0, 10 + j, tile_x, tile_y, others[j] % 16, others[j] / 16,
                                16'hffff));
    quads.push_back(make_quad(0, 0, 0, 4'h0, 1, tile_x, tile_y, position % 16, position / 16, 16'hffff));
    quads.push_back(make_quad(0, 0, 0, 4'h0, 1, tile_x, tile_y, others[set] % 16, others[set] / 16,
                              16'hffff));
    quads.push_back(make_quad(0, 0, 1, 4'h0, 2, tile_x, tile_y, position % 16, position / 16, 16'hffff));
    for (int i = 1; i < 8; i++)
      quads.push_back(make_quad(0, 0, 1, 4'h0, 2, tile_x, tile_y, others[set + i] % 16, others[set + i] / 16,
                                16'hffff));
    quads[0][1] = 1'b1;
    quads[$][2] = 1'b1;
    foreach (quads[i])
      slice_stream[slice].push_back(quads[i]);
    tile_rates[slice].push_back(64'h0);
    tile_open[slice] = 0;
  endfunction

  // Overlapping primitives at mixed rates and draws
  task automatic test_overlap();
    set_credits(4);
    set_timeout(24);
    set_draw(0, draw_word(4'h0, 3'd1, 3'd0, 2'd2));
    set_draw(1, draw_word(4'h5, 3'd0, 3'd0, 2'd1));
    set_draw(2, draw_word(4'h0, 3'd1, 3'd3, 2'd0));
    set_all_cores(10, 40, 2, 10);
    word_mode = WORDS_RANDOM;
    fill_percent = 80;
    for (int t = 0; t < 6; t++) begin
      for (int k = 0; k < 4; k++) begin
        prim_t prims [$];
        for (int i = 0; i < 6; i++) begin
          prim_t prim;
          prim = random_prim(3, (t % 2) ? COVER_RANDOM : COVER_MIXED, 0);
          prim.x0 = random_range(0, 5);
          prim.y0 = random_range(0, 5);
          prim.width = random_range(2, 6);
          prim.height = random_range(2, 6);
          prims.push_back(prim);
        end
        queue_tile(k, prims, {random32(), random32()}, 1);
      end
    end
    drain();

    // Every fine-quad position against an older warp in every set
    set_credits(15);
    set_timeout(255);
    for (int d = 0; d < 8; d++)
      set_draw(d, draw_word(4'h0, 3'd0, 3'd0, 2'd2));
    set_all_cores(8, 16, 2, 4);
    word_mode = WORDS_ONE_PER_SLICE;
    for (int set = 0; set < OPEN_WARPS && set < 7; set++)
      for (int position = 0; position < 256; position++)
        for (int k = 0; k < 4; k++)
          overlap_trial(k, position, set);
    drain(40000);

    // Entries one and four fine quads wide, with a 1x1 quad of another draw beside or on them
    set_draw(0, draw_word(4'h4, 3'd0, 3'd0, 2'd2));
    set_draw(2, draw_word(4'h6, 3'd0, 3'd0, 2'd1));
    for (int n = 0; n < 96; n++) begin
      int t;
      int k;
      t = n / 8;
      k = (n / 2) % 4;
      if (n % 2 == 0)
        narrow_entry_tile(k, (t / 3) * 4 + t % 3, 2 * (t % 8));
      else
        wide_entry_tile(k, 4 * (t % 4), 2 * (t % 8), t);
    end
    drain();
    check_counters();
  endtask

  // A 1x2 entry, a 1x1 quad in the next column, then the entry's second fine quad
  function automatic void narrow_entry_tile(int slice, int qx, int qy);
    int tile_x;
    int tile_y;
    next_tile(slice, tile_x, tile_y);
    slice_stream[slice].push_back(make_quad(1, 0, 0, 4'h0, 1, tile_x, tile_y, qx, qy, 16'hffff));
    entry_spacers(slice, tile_x, tile_y, qx, qy);
    slice_stream[slice].push_back(make_quad(0, 0, 1, 4'h0, 2, tile_x, tile_y, qx + 1, qy, 16'hffff));
    slice_stream[slice].push_back(make_quad(0, 1, 0, 4'h0, 1, tile_x, tile_y, qx, qy + 1, 16'hffff));
    tile_rates[slice].push_back(64'h0);
    tile_open[slice] = 0;
  endfunction

  // Two 1x1 quads in another texel row let the new entry reach the buffer's flops, so the
  // quad that follows is compared with the stored entry and not with the one being written
  function automatic void entry_spacers(int slice, int tile_x, int tile_y, int qx, int qy);
    for (int i = 0; i < 2; i++)
      slice_stream[slice].push_back(make_quad(0, 0, 1, 4'h0, 3, tile_x, tile_y, qx + i, (qy + 8) % 16, 16'hffff));
  endfunction

  // A 4x2 entry after its first fine quad, a 1x1 quad of another draw on one of its
  // other fine quads, then the rest of the entry
  function automatic void wide_entry_tile(int slice, int qx, int qy, int trial);
    int tile_x;
    int tile_y;
    int spot;
    next_tile(slice, tile_x, tile_y);
    spot = 1 + trial % 7;
    slice_stream[slice].push_back(make_quad(1, 0, 2, 4'h0, 1, tile_x, tile_y, qx, qy, 16'hffff));
    entry_spacers(slice, tile_x, tile_y, qx, qy);
    slice_stream[slice].push_back(make_quad(0, 0, 1, 4'h0, 2, tile_x, tile_y, qx + spot % 4, qy + spot / 4,
                                            16'hffff));
    for (int i = 1; i < 8; i++)
      slice_stream[slice].push_back(make_quad(0, i == 7, 2, 4'h0, 1, tile_x, tile_y, qx + i % 4, qy + i / 4,
                                              16'hffff));
    tile_rates[slice].push_back(64'h0);
    tile_open[slice] = 0;
  endfunction

  // Draws with entries still in a partial-quad buffer
  function automatic logic [7:0] draws_in_buffers();
    logic [7:0] busy;
    busy = '0;
    for (int k = 0; k < 4; k++)
      for (int e = 0; e < 128; e++)
        if (model.slices[k].entry_valid[e])
          busy[model.slices[k].entry[e].draw] = 1'b1;
    return busy;
  endfunction

  // FLUSH in the middle of tiles
  task automatic test_flush();
    logic [31:0] status;
    set_credits(8);
    set_timeout(255);
    set_draw(0, draw_word(4'h0, 3'd1, 3'd0, 2'd2));
    set_draw(1, draw_word(4'h5, 3'd0, 3'd0, 2'd1));
    set_draw(2, draw_word(4'h0, 3'd1, 3'd3, 2'd0));
    set_all_cores(10, 40, 2, 4);
    word_mode = WORDS_RANDOM;
    fill_percent = 80;

    // Half a tile, FLUSH, then the rest
    for (int round = 0; round < 4; round++) begin
      logic [7:0] busy;
      for (int k = 0; k < 4; k++) begin
        prim_t prims [$];
        for (int i = 0; i < 4; i++)
          prims.push_back(random_prim(3, COVER_RANDOM, i == 0));
        queue_tile(k, prims, {random32(), random32()}, 0);
      end
      wait_sent(2000);
      clk_cycles(100);
      busy = draws_in_buffers();
      apb_read(ADDR_STATUS, status);
      check("flush", (status[7:0] & busy) == busy,
            $sformatf("DRAW_BUSY %b while the buffers hold draws %b", status[7:0], busy));
      flush();
      for (int k = 0; k < 4; k++)
        check("flush", model.slices[k].open_entries() == 0, "entries left after FLUSH");

      // With TIMEOUT at 255 only FLUSH lets the last warps go
      begin
        int waited;
        int left;
        waited = 0;
        left = 1;
        while (left > 0 && waited < 250) begin
          @(posedge clk);
          waited++;
          left = 0;
          for (int k = 0; k < 4; k++)
            left += model.slices[k].pending.size();
        end
        check("flush", left == 0, $sformatf("%0d quads not dispatched %0d cycles after FLUSH", left, waited));
      end
      for (int k = 0; k < 4; k++) begin
        prim_t prim;
        prim = random_prim(3, COVER_MIXED, 1);
        slice_stream[k].push_back(make_quad(0, 0, prim.draw, prim.rate, 1020, open_tile_x[k], open_tile_y[k],
                                            5, 5, 16'h00ff));
        slice_stream[k].push_back(make_quad(0, 0, prim.draw, prim.rate, 1020, open_tile_x[k], open_tile_y[k],
                                            4, 5, 16'hff00));
        close_tile(k, 15, 15);
      end
      drain();
    end

    // FLUSH with nothing buffered changes nothing
    flush();
    clk_cycles(50);
    check("flush", idle(), "FLUSH of an idle block left work behind");
    check_counters();
  endtask

  // Long random run
  task automatic test_random();
    set_credits(random_range(1, 15));
    set_timeout(random_range(1, 60));
    program_random_draws();
    for (int k = 0; k < 4; k++) begin
      core_setting[k].return_gap_percent = random_range(0, 40);
      core_setting[k].select_stall_percent = random_range(0, 40);
      core_setting[k].mask_mode = random_range(0, 3);
      core_setting[k].discard_percent = random_range(0, 10);
    end
    set_all_cores(random_range(1, 20), random_range(20, 80), 1, random_range(2, 30));
    junk_fields = 1;
    for (int round = 0; round < 6; round++) begin
      bit open_tiles;
      word_mode = random_range(0, 1);
      fill_percent = random_range(40, 100);
      rast_gap_percent = random_range(0, 30);
      rtex_gap_percent = random_range(0, 30);
      open_tiles = chance(40);
      for (int t = 0; t < 2; t++)
        for (int k = 0; k < 4; k++)
          random_tile(k, random_range(1, 6), 8, random_range(0, 2), chance(50), chance(80));

      // Limits change under traffic
      clk_cycles(random_range(50, 400));
      set_credits(random_range(1, 15));
      set_timeout(random_range(0, 60));

      // Some rounds end with half tiles, a FLUSH and the tiles' last quads
      if (open_tiles) begin
        for (int k = 0; k < 4; k++) begin
          prim_t prims [$];
          for (int i = 0; i < 3; i++)
            prims.push_back(random_prim(8, COVER_MIXED, i == 0));
          queue_tile(k, prims, {random32(), random32()}, 0);
        end
        wait_sent(4000);
        clk_cycles(100);
        flush();
        for (int k = 0; k < 4; k++)
          close_tile(k, random_range(0, 15), random_range(0, 15));
      end
      drain(8000);
      if (chance(50))
        program_random_draws();
    end
    rast_gap_percent = 0;
    rtex_gap_percent = 0;
    junk_fields = 0;
    check_counters();
  endtask

  // ---------------------------------------------------------------
  // Draws held behind a stalled slice, credits and reset release
  // ---------------------------------------------------------------

  // Beat 0 and credit pulse edges at each core port
  longint first_beat_cycles [4][$];
  longint credit_cycles [4][$];

  always @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (rst_n && disp_valid[k] && disp_data[k][0])
        first_beat_cycles[k].push_back(cycle);
      if (rst_n && disp_credit[k])
        credit_cycles[k].push_back(cycle);
    end
  end

  // Empty slots that name the idle-slot draw, as taken by the block
  longint idle_slots_taken;

  initial
    idle_slots_taken = 0;

  always @(posedge clk) begin
    if (rst_n && judging && rast_valid && rast_ready && idle_slot_draw >= 0)
      for (int s = 0; s < 4; s++)
        if (!rast_data[64 * s] && rast_data[64 * s + 3 +: 3] == 3'(idle_slot_draw))
          idle_slots_taken++;
  end

  function automatic void quiet_inputs();
    default_cores();
    word_mode = WORDS_RANDOM;
    fill_percent = 100;
    rast_gap_percent = 0;
    rtex_gap_percent = 0;
    junk_fields = 0;
  endfunction

  // An open tile that starts with 1x1 quads of draw 0 (primitive 1) in row-major order
  function automatic void open_draw0_tile(int slice, int count, output int tile_x, output int tile_y);
    next_tile(slice, tile_x, tile_y);
    tile_rates[slice].push_back(64'h0);
    for (int i = 0; i < count; i++)
      slice_stream[slice].push_back(make_quad(i == 0, 0, 0, 4'h0, 1, tile_x, tile_y, i % 16, i / 16, 16'hffff));
    tile_open[slice] = 1;
    open_tile_x[slice] = tile_x;
    open_tile_y[slice] = tile_y;
    open_tile_draw[slice] = 0;
    open_tile_prim[slice] = 1;
  endfunction

  function automatic bit draw_pending(int slice, int draw);
    foreach (model.slices[slice].pending[i])
      if (model.slices[slice].pending[i].draw == draw)
        return 1;
    return 0;
  endfunction

  // Draw 1's last four quads behind 16 words of draw 0, with the core holding its only credit.
  // Nearly all of it waits in the top's queues and the slice's input, so DRAW_BUSY[1] must
  // read 1 long after the rasterizer is done, and DRAW[1] is rewritten only once it clears.
  task automatic test_draw_busy_queue();
    int slice;
    int tile_x;
    int tile_y;
    int reads;
    logic [31:0] status;
    slice = 1;
    $display("PART draw_busy_queue from cycle %0d", cycle);
    quiet_inputs();
    set_credits(1);
    set_timeout(32);
    set_draw(0, 32'h000);
    set_draw(1, 32'h005);
    drain();

    core_setting[slice].hold_credits = 1;
    open_draw0_tile(slice, 64, tile_x, tile_y);
    for (int f = 0; f < 4; f++)
      slice_stream[slice].push_back(make_quad(0, 0, 1, 4'h0, 2, tile_x, tile_y, 8 + f % 2, 12 + f / 2, 16'hffff));
    wait_sent(2000);
    clk_cycles(600 + 64);
    check("draw busy", draw_pending(slice, 1), "draw 1's coarse quad left before the read, so nothing held it");
    apb_read(ADDR_STATUS, status);
    check("draw busy", status[1] == 1'b1,
          $sformatf("DRAW_BUSY %h 664 cycles after draw 1's last quad, which still waits for slice %0d",
                    status[7:0], slice));

    // The driver lets the core go and waits for the draw to clear before reprogramming it
    if (status[1]) begin
      core_setting[slice].hold_credits = 0;
      reads = 0;
      while (status[1] && reads < 200) begin
        apb_read(ADDR_STATUS, status);
        reads++;
      end
      check("draw busy", status[1] == 1'b0, $sformatf("DRAW_BUSY[1] still set after %0d reads", reads));
    end
    set_draw(1, 32'h00a);
    core_setting[slice].hold_credits = 0;
    close_tile(slice, 15, 15);
    drain();
    check_counters();
  endtask

  // The same stall with three partial 2x2 entries of draw 1 last, first in slice 2 alone and
  // then in all four slices at once. The last quads of each held slice still wait in the top's
  // queues when FLUSH is written, so each slice's walk must follow them in, with the tiles open.
  task automatic test_flush_queue();
    logic [3:0] held_rounds [2] = '{4'b0100, 4'b1111};
    $display("PART flush_queue from cycle %0d", cycle);
    quiet_inputs();
    set_timeout(32);
    set_draw(0, 32'h000);
    set_draw(1, 32'h005);

    foreach (held_rounds[r]) begin
      logic [3:0] held;
      longint flushed_at;
      logic [31:0] status;
      int lead_quads;
      held = held_rounds[r];
      set_credits(1);
      drain();

      // With all four held, each word carries one quad of every slice, so the input stage's
      // words hold fewer quads of each. 50 quads of draw 0 leave the last 11 of every slice
      // in the top (full distributor queue and one word), against 26 of slice 2 alone with 65.
      word_mode = (held == 4'b1111) ? WORDS_ONE_PER_SLICE : WORDS_RANDOM;
      lead_quads = (held == 4'b1111) ? 50 : 65;
      for (int k = 0; k < 4; k++)
        if (held[k]) begin
          int tile_x;
          int tile_y;
          core_setting[k].hold_credits = 1;
          open_draw0_tile(k, lead_quads, tile_x, tile_y);
          for (int i = 0; i < 3; i++)
            slice_stream[k].push_back(make_quad(0, 0, 1, 4'h0, 2, tile_x, tile_y, 8 + 2 * i, 12, 16'hffff));
        end
      wait_sent(2000);
      clk_cycles(600);
      for (int k = 0; k < 4; k++)
        if (held[k])
          check("flush", model.slices[k].open_entries() == 3,
                $sformatf("slice %0d has %0d partial entries before FLUSH, expected 3", k,
                          model.slices[k].open_entries()));

      // FLUSH, then release
      flush();
      flushed_at = cycle;
      clk_cycles(64);
      for (int k = 0; k < 4; k++)
        core_setting[k].hold_credits = 0;
      set_credits(4);

      status = 32'h2;
      while (status[1] && cycle - flushed_at < 6000) begin
        clk_cycles(100);
        apb_read(ADDR_STATUS, status);
      end
      check("flush", status[1] == 1'b0,
            $sformatf("DRAW_BUSY[1] still set %0d cycles after FLUSH, with slices %b held and their tiles open",
                      cycle - flushed_at, held));
      for (int k = 0; k < 4; k++)
        if (held[k])
          check("flush", model.slices[k].pending.size() == 0,
                $sformatf("%0d coarse quads of slice %0d not dispatched %0d cycles after FLUSH, with slices %b held",
                          model.slices[k].pending.size(), k, cycle - flushed_at, held));

      for (int k = 0; k < 4; k++)
        close_tile(k, 15, 15);
      drain();
    end
    check_counters();
  endtask

  // A lone quad that opens and closes its own tile, so that its warp leaves at the tile end
  task automatic lone_warp(int slice, int prim, output longint accepted_at);
    int tile_x;
    int tile_y;
    longint quads_before;
    int waited;
    next_tile(slice, tile_x, tile_y);
    tile_rates[slice].push_back(64'h0);
    quads_before = accepted_quads[slice];
    slice_stream[slice].push_back(make_quad(1, 1, 0, 4'h0, prim, tile_x, tile_y, 5, 6, 16'hffff));
    waited = 0;
    while (accepted_quads[slice] == quads_before && waited < 200) begin
      @(posedge clk);
      waited++;
    end
    check("credits", waited < 200, $sformatf("lone quad of slice %0d not accepted", slice));
    accepted_at = accept_cycle[slice];
  endtask

  task automatic wait_first_beats(int slice, int count, int limit);
    int waited;
    waited = 0;
    while (first_beat_cycles[slice].size() < count && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    check("credits", first_beat_cycles[slice].size() >= count,
          $sformatf("slice %0d sent %0d warps in %0d cycles, expected %0d", slice,
                    first_beat_cycles[slice].size(), limit, count));
  endtask

  // CREDITS at 1 and a stray pulse one edge before, or at, the edge of the first warp's beat 0
  // (edge N). The core keeps the real credit, so the second warp must wait for a pulse after N.
  // Edge N is found from a first lone warp, whose beat 0 follows its quad by a fixed delay.
  task automatic test_stray_credit();
    int slice;
    int offsets [2] = '{-1, 0};
    longint accepted_at;
    longint delay;
    slice = 3;
    $display("PART stray_credit from cycle %0d", cycle);
    quiet_inputs();
    word_mode = WORDS_ONE_PER_SLICE;
    set_credits(1);
    set_timeout(8);
    set_draw(0, 32'h000);
    drain();

    first_beat_cycles[slice].delete();
    lone_warp(slice, 30, accepted_at);
    wait_first_beats(slice, 1, 400);
    delay = (first_beat_cycles[slice].size() > 0) ? first_beat_cycles[slice][0] - accepted_at : 0;
    drain();

    foreach (offsets[i]) begin
      longint stray_at;
      longint edge_n;
      longint credit_at;
      string place;
      place = (offsets[i] < 0) ? "N-1" : "N";
      first_beat_cycles[slice].delete();
      credit_cycles[slice].delete();
      core_setting[slice].hold_credits = 1;
      lone_warp(slice, 31 + i, accepted_at);
      stray_at = accepted_at + delay + offsets[i];
      check("credits", stray_at > cycle + 1, $sformatf("stray pulse for edge %s placed too late", place));
      core_setting[slice].stray_credit_cycle = stray_at;
      wait_first_beats(slice, 1, 400);
      edge_n = (first_beat_cycles[slice].size() > 0) ? first_beat_cycles[slice][0] : -1;
      check("credits", edge_n == accepted_at + delay,
            $sformatf("lone warp's beat 0 %0d cycles after its quad, %0d before", edge_n - accepted_at, delay));

      lone_warp(slice, 40 + i, accepted_at);
      clk_cycles(200);
      check("credits", credit_cycles[slice].size() == 1 && credit_cycles[slice][0] == edge_n + offsets[i],
            $sformatf("stray pulse not seen alone at edge %s", place));
      check("credits", first_beat_cycles[slice].size() == 1,
            $sformatf("second warp sent %0d cycles after the first with CREDITS 1, a stray pulse at edge %s and the real credit held",
                      (first_beat_cycles[slice].size() > 1) ? first_beat_cycles[slice][1] - edge_n : 0, place));

      core_setting[slice].stray_credit_cycle = -1;
      core_setting[slice].hold_credits = 0;
      wait_first_beats(slice, 2, 400);
      credit_at = -1;
      for (int j = 0; j < credit_cycles[slice].size(); j++)
        if (credit_at < 0 && credit_cycles[slice][j] > edge_n)
          credit_at = credit_cycles[slice][j];
      if (first_beat_cycles[slice].size() > 1)
        check("credits", credit_at > edge_n && first_beat_cycles[slice][1] > credit_at,
              $sformatf("second warp's beat 0 at edge N+%0d, ahead of any credit pulse after edge N",
                        first_beat_cycles[slice][1] - edge_n));
      drain();
    end
    check_counters();
  endtask

  // Handshake outputs at the first four clk edges after rst_n rises. The core side leaves
  // reset at the second edge and wretK_ready rises from its own flop a cycle later.
  task automatic test_reset_ready();
    real fractions [5] = '{0.1, 0.3, 0.5, 0.7, 0.9};
    $display("PART reset_ready from cycle %0d", cycle);
    quiet_inputs();
    set_credits(4);
    set_timeout(16);
    set_draw(0, 32'h000);
    set_draw(1, 32'h005);
    foreach (fractions[i]) begin
      reset_traffic(1);
      clk_cycles(20 + 9 * i);
      core_reset(fractions[i], 4, 0, 0);
      for (int count = 1; count <= 4; count++) begin
        @(posedge clk);
        for (int k = 0; k < 4; k++) begin
          check("reset release", wret_ready[k] == (count == 4),
                $sformatf("wret%0d_ready %b at clk edge %0d after rst_n rose at %.1f of the cycle", k,
                          wret_ready[k], count, fractions[i]));
          check("reset release", !disp_valid[k] && !ssel_valid[k],
                $sformatf("disp%0d_valid %b, ssel%0d_valid %b at clk edge %0d after rst_n rose", k,
                          disp_valid[k], k, ssel_valid[k], count));
        end
      end
      reset_traffic(1);
      drain();
    end
    check_counters();
  endtask

  // Words with two quads of draws 0 and 1 and two empty slots that carry draw 7, with every
  // pair of slots empty in turn. Draw 7 is never sent, so its DRAW_BUSY bit must read 0 at
  // every STATUS read, while the words keep coming and after they stop.
  task automatic test_draw_busy_idle();
    logic [3:0] masks [4] = '{4'b0011, 4'b1100, 4'b0101, 4'b1010};
    int unused_draw;
    unused_draw = 7;
    $display("PART draw_busy_idle from cycle %0d", cycle);
    quiet_inputs();
    set_credits(4);
    set_timeout(16);
    set_draw(0, 32'h000);
    set_draw(1, 32'h005);
    drain();
    fresh_status(32'h100);

    foreach (masks[m]) begin
      longint start_cycle;
      longint last_read;
      longint widest_gap;
      longint idle_slots;
      int reads;
      bit used_seen;
      slot_mask = masks[m];
      idle_slot_draw = unused_draw;
      for (int t = 0; t < 2; t++)
        for (int k = 0; k < 4; k++)
          full_tile(k, (k + t) % 2, 4'h0, 64'h0);

      // Read STATUS while the words flow
      start_cycle = cycle;
      last_read = cycle;
      widest_gap = 0;
      idle_slots = idle_slots_taken;
      reads = 0;
      used_seen = 0;
      while ((stream_quads() > 0 || word_queue.size() > 0) && cycle - start_cycle < 20000) begin
        logic [31:0] status;
        clk_cycles(random_range(0, 12));
        apb_read(ADDR_STATUS, status);
        reads++;
        if (cycle - last_read > widest_gap)
          widest_gap = cycle - last_read;
        last_read = cycle;
        used_seen |= status[0] | status[1];
        check("draw busy idle", status[unused_draw] == 1'b0,
              $sformatf("DRAW_BUSY %b at read %0d with slots %b valid, draw %0d only in the empty slots",
                        status[7:0], reads, masks[m], unused_draw));
      end
      idle_slots = idle_slots_taken - idle_slots;
      check("draw busy idle", reads >= 20 && used_seen && idle_slots >= 500,
            $sformatf("slots %b valid: %0d STATUS reads, draws 0 and 1 seen busy %0d, %0d empty slots of draw %0d taken",
                      masks[m], reads, used_seen, idle_slots, unused_draw));
      $display("  slots %b valid: %0d STATUS reads over %0d cycles, widest gap %0d cycles", masks[m], reads,
               cycle - start_cycle, widest_gap);

      slot_mask = 4'hf;
      idle_slot_draw = -1;
      drain();
      fresh_status(32'h100);
    end
    check_counters();
  endtask

  // ---------------------------------------------------------------
  // Lone samples, entry draws and FLUSH into a stalled buffer
  // ---------------------------------------------------------------

  // Coarse quad c runs trial c % (4 * W * H * S): its fine quad trial / (4 * S) covers only
  // pixel (trial / S) % 4 and sample trial % S, and its other fine quads are full
  function automatic void lone_sample_tile(int slice, int draw, int x_log2, int y_log2, int samples_log2);
    int tile_x;
    int tile_y;
    int width;
    int height;
    int samples;
    int fine_count;
    width = 1 << x_log2;
    height = 1 << y_log2;
    samples = 1 << samples_log2;
    fine_count = width * height;
    next_tile(slice, tile_x, tile_y);
    for (int c = 0; c < 256 / fine_count; c++) begin
      int trial;
      trial = c % (4 * samples * fine_count);
      for (int j = 0; j < fine_count; j++) begin
        int n;
        int qx;
        int qy;
        logic [15:0] samples_covered;
        n = c * fine_count + j;
        qx = (c % (16 / width)) * width + j % width;
        qy = (c / (16 / width)) * height + j / width;
        samples_covered = 16'hffff;
        if (j == trial / (4 * samples))
          samples_covered = 16'(1) << (((trial / samples) % 4) * 4 + trial % samples);
        slice_stream[slice].push_back(make_quad(n == 0, n == 255, draw, 4'h0, 1, tile_x, tile_y, qx, qy,
                                                samples_covered));
      end
    end
    tile_rates[slice].push_back(64'h0);
    tile_open[slice] = 0;
  endfunction

  // A lane that holds one sample of one pixel at 2x1 and 1x2, with two and four samples.
  // Each slice takes one tile of each of the four draws.
  task automatic test_lone_sample();
    $display("PART lone_sample from cycle %0d", cycle);
    quiet_inputs();
    word_mode = WORDS_ONE_PER_SLICE;
    set_credits(4);
    set_timeout(32);
    set_draw(4, draw_word(4'h1, 3'd0, 3'd0, 2'd1));
    set_draw(5, draw_word(4'h1, 3'd0, 3'd0, 2'd2));
    set_draw(6, draw_word(4'h4, 3'd0, 3'd0, 2'd1));
    set_draw(7, draw_word(4'h4, 3'd0, 3'd0, 2'd2));
    drain();
    for (int n = 0; n < 16; n++) begin
      int draw;
      draw = 4 + n / 4;
      lone_sample_tile(n % 4, draw, (draw < 6) ? 1 : 0, (draw < 6) ? 0 : 1, 1 + draw % 2);
    end
    drain();
    check_counters();
  endtask

  // Fine quad of a 2x1 entry, by texel and place
  function automatic int entry_qx(int entry);
    return ((entry / 8) % 4) * 4 + (entry % 2) * 2;
  endfunction

  function automatic int entry_qy(int entry);
    return ((entry / 8) / 4) * 4 + (entry % 8) / 2;
  endfunction

  // Every entry number in turn holds the only quad of its draw, a partial 2x1 quad, just
  // after a quad of draw 0 opened the next place of its texel. Slice k takes entry
  // 4 * round + k with draw 4 + k, so one STATUS read covers four entries.
  task automatic test_draw_busy_entry();
    $display("PART draw_busy_entry from cycle %0d", cycle);
    quiet_inputs();
    word_mode = WORDS_ONE_PER_SLICE;
    set_credits(4);
    set_timeout(16);
    set_draw(0, 32'h001);
    for (int k = 0; k < 4; k++)
      set_draw(4 + k, 32'h001);
    drain();

    for (int round = 0; round < 32; round++) begin
      logic [31:0] value;
      logic [31:0] status;
      for (int k = 0; k < 4; k++) begin
        int entry;
        int neighbour;
        int tile_x;
        int tile_y;
        entry = 4 * round + k;
        neighbour = (entry & ~7) | ((entry + 1) & 7);
        next_tile(k, tile_x, tile_y);
        tile_rates[k].push_back(64'h0);
        slice_stream[k].push_back(make_quad(1, 0, 0, 4'h0, 1, tile_x, tile_y, entry_qx(neighbour),
                                            entry_qy(neighbour), 16'h0001));
        slice_stream[k].push_back(make_quad(0, 0, 4 + k, 4'h0, 2, tile_x, tile_y, entry_qx(entry),
                                            entry_qy(entry), 16'h0001));
        tile_open[k] = 1;
        open_tile_x[k] = tile_x;
        open_tile_y[k] = tile_y;
        open_tile_draw[k] = 0;
        open_tile_prim[k] = 1;
      end
      wait_sent(2000);
      clk_cycles(20);
      for (int k = 0; k < 4; k++)
        check("draw busy entry", model.slices[k].open_entries() == 2 && model.slices[k].entry_valid[4 * round + k],
              $sformatf("slice %0d holds %0d entries, expected entry %0d and its neighbour", k,
                        model.slices[k].open_entries(), 4 * round + k));

      apb_read(ADDR_STAT_VALUE, value);
      apb_read(ADDR_STATUS, status);
      for (int k = 0; k < 4; k++)
        check("draw busy entry", status[4 + k] == 1'b1,
              $sformatf("DRAW_BUSY %b while draw %0d waits alone in entry %0d of slice %0d", status[7:0], 4 + k,
                        4 * round + k, k));
      for (int k = 0; k < 4; k++)
        close_tile(k, 15, 15);
      drain();
    end
    fresh_status(32'h100);
    check_counters();
  endtask

  // Entry 62 (texel 7, place 6) opens as a 2x1 entry just after a complete 1x2 entry at
  // another place of texel 7, and its stored rate sets the footprint that later quads of the
  // texel meet. A 1x1 quad of draw 3 then lands beside the entry, where place 6 would sit at
  // 1x2 (trial 0), or on the entry (trial 1), ahead of the entry's second fine quad. Only
  // trial 1 may send the entry out early.
  task automatic test_entry_rate();
    $display("PART entry_rate from cycle %0d", cycle);
    quiet_inputs();
    word_mode = WORDS_ONE_PER_SLICE;
    set_credits(4);
    set_timeout(16);
    set_draw(1, draw_word(4'h4, 3'd0, 3'd0, 2'd0));
    set_draw(2, draw_word(4'h1, 3'd0, 3'd0, 2'd0));
    set_draw(3, draw_word(4'h0, 3'd0, 3'd0, 2'd0));

    for (int trial = 0; trial < 2; trial++) begin
      for (int k = 0; k < 4; k++) begin
        int tile_x;
        int tile_y;
        int column;
        next_tile(k, tile_x, tile_y);
        tile_rates[k].push_back(64'h0);
        column = 12 + (k + trial) % 4;

        // 1x2 entry, complete at once
        slice_stream[k].push_back(make_quad(1, 0, 1, 4'h0, 1, tile_x, tile_y, column, 4, 16'hffff));
        slice_stream[k].push_back(make_quad(0, 0, 1, 4'h0, 1, tile_x, tile_y, column, 5, 16'hffff));

        // First half of entry 62, then two quads elsewhere so that it reaches the flops
        slice_stream[k].push_back(make_quad(0, 0, 2, 4'h0, 2, tile_x, tile_y, 12, 7, 16'hffff));
        for (int i = 0; i < 2; i++)
          slice_stream[k].push_back(make_quad(0, 0, 3, 4'h0, 3, tile_x, tile_y, i, 0, 16'hffff));

        // 1x1 quad off or on the entry, then its second half and the tile end
        slice_stream[k].push_back(make_quad(0, 0, 3, 4'h0, 3, tile_x, tile_y, trial ? 13 : 14, trial ? 7 : 6,
                                            16'hffff));
        slice_stream[k].push_back(make_quad(0, 0, 2, 4'h0, 2, tile_x, tile_y, 13, 7, 16'hffff));
        slice_stream[k].push_back(make_quad(0, 1, 3, 4'h0, 3, tile_x, tile_y, 0, 15, 16'hffff));
        tile_open[k] = 0;
      end
    end
    drain();
  endtask

  // FLUSH into stalled buffers. CREDITS at 0 stops the walk of a 64-entry tile end in every
  // slice, so three lone 2x2 quads of the next tile wait in the slice's input stages when the
  // FLUSH pulse arrives. The walk must follow them in, with their tile still open.
  task automatic test_flush_stall();
    longint warps_before [4];
    longint flushed_at;
    int left;
    $display("PART flush_stall from cycle %0d", cycle);
    quiet_inputs();
    word_mode = WORDS_ONE_PER_SLICE;
    set_credits(4);
    set_timeout(32);
    set_draw(0, 32'h005);
    set_draw(1, 32'h005);
    drain();

    set_credits(0);
    for (int k = 0; k < 4; k++) begin
      int tile_x;
      int tile_y;
      warps_before[k] = stats[k].warps_dispatched;
      next_tile(k, tile_x, tile_y);
      tile_rates[k].push_back(64'h0);
      for (int c = 0; c < 64; c++)
        slice_stream[k].push_back(make_quad(c == 0, c == 63, 0, 4'h0, 1, tile_x, tile_y, (c % 8) * 2, (c / 8) * 2,
                                            16'h1111));
      next_tile(k, tile_x, tile_y);
      tile_rates[k].push_back(64'h0);
      for (int i = 0; i < 3; i++)
        slice_stream[k].push_back(make_quad(i == 0, 0, 1, 4'h0, 2, tile_x, tile_y, 8 + 2 * i, 12, 16'hffff));
      tile_open[k] = 1;
      open_tile_x[k] = tile_x;
      open_tile_y[k] = tile_y;
      open_tile_draw[k] = 1;
      open_tile_prim[k] = 2;
    end
    wait_sent(2000);
    clk_cycles(200);
    for (int k = 0; k < 4; k++)
      check("flush", stats[k].warps_dispatched == warps_before[k] && model.slices[k].pending.size() == 64 &&
                     model.slices[k].open_entries() == 3,
            $sformatf("slice %0d before FLUSH: %0d warps sent with CREDITS 0, %0d quads to dispatch, %0d entries",
                      k, stats[k].warps_dispatched - warps_before[k], model.slices[k].pending.size(),
                      model.slices[k].open_entries()));

    // FLUSH, then release
    flush();
    flushed_at = cycle;
    set_credits(4);
    left = 1;
    while (left > 0 && cycle - flushed_at < 3000) begin
      clk_cycles(50);
      left = 0;
      for (int k = 0; k < 4; k++)
        left += model.slices[k].pending.size();
    end
    for (int k = 0; k < 4; k++)
      check("flush", model.slices[k].pending.size() == 0,
            $sformatf("%0d coarse quads of slice %0d not dispatched %0d cycles after a FLUSH that met its stalled buffer, tile open",
                      model.slices[k].pending.size(), k, cycle - flushed_at));

    for (int k = 0; k < 4; k++)
      close_tile(k, 15, 15);
    drain();
    check_counters();
  endtask

  // ---------------------------------------------------------------
  // Run control
  // ---------------------------------------------------------------

  task automatic finish_run();
    for (int k = 0; k < 4; k++)
      $display("SUMMARY slice %0d: %0d warps, %0d partial, %0d quads, %0d returns, %0d select beats, peak rows %0d, peak credits %0d, return latency worst %0d over %0d",
               k, stats[k].warps_dispatched, stats[k].warps_partial, stats[k].quads_dispatched,
               stats[k].warps_returned, stats[k].beats_sent, stats[k].rows_peak, stats[k].credits_peak,
               stats[k].latency_worst, stats[k].latency_checked);
    foreach (family_checks[family])
      $display("SUMMARY %-17s %0d checks, %0d errors", family, family_checks[family], family_errors[family]);
    $display("SUMMARY test %s seed %0d: %0d cycles, %0d words, %0d rate words, %0d quads dropped ahead of a tile start",
             test_name, seed, cycle, accepted_words, rate_words_sent, model.dropped_quads);
    if (errors == 0 && family_checks.size() > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  initial begin
    read_settings();
    rst_n = 1'b0;
    presetn = 1'b0;
    #1;
    power_on_reset();
    case (test_name)
      "workload": test_workload();
      "rates": test_rates();
      "backpressure": begin
        test_backpressure();
        test_stray_credit();
      end
      "map_rows": begin
        test_map_rows();
        test_draw_busy_queue();
      end
      "reset": begin
        test_resets();
        test_reset_ready();
      end
      "timeout": begin
        test_timeout();
        test_draw_busy_idle();
      end
      "alias": begin
        test_alias();
        test_draw_busy_entry();
        test_entry_rate();
      end
      "coarse_rate": begin
        test_coarse();
        test_lone_sample();
      end
      "overlap": test_overlap();
      "flush": begin
        test_flush();
        test_flush_queue();
        test_flush_stall();
      end
      "random": test_random();
      "draw_busy_queue": test_draw_busy_queue();
      "flush_queue": test_flush_queue();
      "stray_credit": test_stray_credit();
      "reset_ready": test_reset_ready();
      "draw_busy_idle": test_draw_busy_idle();
      "lone_sample": test_lone_sample();
      "draw_busy_entry": test_draw_busy_entry();
      "entry_rate": test_entry_rate();
      "flush_stall": test_flush_stall();
      default: check("bench", 0, $sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  // Watchdog
  initial begin
    #1;
    while (cycle < 200000)
      @(posedge clk);
    check("bench", 0, $sformatf("watchdog: test %s still running after %0d cycles", test_name, cycle));
    finish_run();
  end

endmodule
