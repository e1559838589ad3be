// Reference model of the block, used by the testbench as its scoreboard
package lqp_model;

  // Error and check bookkeeping
  int errors = 0;
  longint cycle = 0;
  bit judging = 0;
  int credit_limit = 4;
  int latency_bound = 0;
  int family_checks [string];
  int family_errors [string];

  function automatic void check(string family, bit ok, string message);
    if (!family_checks.exists(family)) begin
      family_checks[family] = 0;
      family_errors[family] = 0;
    end
    family_checks[family]++;
    if (!ok) begin
      family_errors[family]++;
      errors++;
      if (errors <= 40)
        $display("ERROR cycle %0d [%s] %s", cycle, family, message);
    end
  endfunction

  // Random numbers, the same in every simulator
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic void seed_random(int seed);
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);
    if (random_state == 0)
      random_state = 1;
  endfunction

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[47:16];
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low)
      return low;
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(random32() % 100) < percent;
  endfunction

  // Core behaviour, set by the tests
  typedef struct {
    int return_delay_min;
    int return_delay_max;
    int credit_delay_min;
    int credit_delay_max;
    int return_gap_percent;
    int select_stall_percent;
    int discard_percent;
    int mask_mode;
    bit hold_returns;
    bit hold_credits;
    bit offer_in_reset;
    int spurious_credits;
    longint stray_credit_cycle;
  } core_setting_t;

  localparam int MASK_COVERED = 0;
  localparam int MASK_ALL = 1;
  localparam int MASK_RANDOM = 2;
  localparam int MASK_ONE_LANE = 3;

  core_setting_t core_setting [4];

  function automatic void default_cores();
    for (int k = 0; k < 4; k++) begin
      core_setting[k].return_delay_min = 16;
      core_setting[k].return_delay_max = 24;
      core_setting[k].credit_delay_min = 4;
      core_setting[k].credit_delay_max = 8;
      core_setting[k].return_gap_percent = 0;
      core_setting[k].select_stall_percent = 0;
      core_setting[k].discard_percent = 0;
      core_setting[k].mask_mode = MASK_COVERED;
      core_setting[k].hold_returns = 0;
      core_setting[k].hold_credits = 0;
      core_setting[k].offer_in_reset = 1;
      core_setting[k].spurious_credits = 0;
      core_setting[k].stray_credit_cycle = -1;
    end
  endfunction

  // Per-slice results, published by the slice checkers
  typedef struct {
    longint warps_dispatched;
    longint warps_partial;
    longint lanes_dispatched;
    longint quads_dispatched;
    longint warps_returned;
    longint beats_sent;
    longint latency_checked;
    int latency_worst;
    int rows_peak;
    int rows_in_use;
    int credits_peak;
    int outstanding;
    int expected_beats;
    int core_held;
  } slice_stats_t;

  slice_stats_t stats [4];

  // Shading rate arithmetic
  function automatic int axis_log2(logic [1:0] field);
    return (field == 2'd3) ? 2 : int'(field);
  endfunction

  function automatic int combine_axis(logic [2:0] op, int a, int b);
    case (op)
      3'd1: return b;
      3'd2: return (a < b) ? a : b;
      3'd3: return (a > b) ? a : b;
      3'd4: return (a + b > 2) ? 2 : a + b;
      default: return a;
    endcase
  endfunction

  function automatic logic [3:0] combine(logic [2:0] op, logic [3:0] a, logic [3:0] b);
    int x;
    int y;
    x = combine_axis(op, axis_log2(a[1:0]), axis_log2(b[1:0]));
    y = combine_axis(op, axis_log2(a[3:2]), axis_log2(b[3:2]));
    return {y[1:0], x[1:0]};
  endfunction

  function automatic logic [3:0] clamp(logic [3:0] rate, int samples_log2);
    int x;
    int y;
    x = axis_log2(rate[1:0]);
    y = axis_log2(rate[3:2]);
    if (x == 2 && y == 0)
      x = 1;
    if (y == 2 && x == 0)
      y = 1;
    while (x + y + samples_log2 > 4) begin
      if (x >= y)
        x--;
      else
        y--;
    end
    return {y[1:0], x[1:0]};
  endfunction

  function automatic int draw_samples_log2(logic [31:0] draw_entry);
    return axis_log2(draw_entry[13:12]);
  endfunction

  function automatic logic [3:0] shading_rate(logic [31:0] draw_entry, logic [3:0] prim_rate,
                                              logic [3:0] texel_rate);
    logic [3:0] first;
    logic [3:0] second;
    first = combine(draw_entry[6:4], draw_entry[3:0], prim_rate);
    second = combine(draw_entry[10:8], first, texel_rate);
    return clamp(second, draw_samples_log2(draw_entry));
  endfunction

  // Coarse quad as it leaves the partial-quad buffer
  class coarse_quad;
    int tile_x;
    int tile_y;
    int draw;
    int prim;
    logic [3:0] rate;
    int width;
    int height;
    int samples_log2;
    int qx;
    int qy;
    logic [15:0] coverage [4];
    longint order;
    longint last_accept;
    longint arrival [4][4];

    function new();
      for (int lane = 0; lane < 4; lane++)
        coverage[lane] = '0;
      for (int y = 0; y < 4; y++)
        for (int x = 0; x < 4; x++)
          arrival[y][x] = -1;
    endfunction

    function logic [3:0] lanes();
      logic [3:0] mask;
      for (int lane = 0; lane < 4; lane++)
        mask[lane] = (coverage[lane] != 0);
      return mask;
    endfunction

    function bit full();
      logic [15:0] all;
      all = (1 << (width * height * (1 << samples_log2))) - 1;
      for (int lane = 0; lane < 4; lane++)
        if (coverage[lane] != all)
          return 0;
      return 1;
    endfunction

    function bit overlaps(int other_qx, int other_qy, int other_width, int other_height);
      return (qx < other_qx + other_width) && (other_qx < qx + width) &&
             (qy < other_qy + other_height) && (other_qy < qy + height);
    endfunction

    function bit overlaps_quad(coarse_quad other);
      return tile_x == other.tile_x && tile_y == other.tile_y &&
             overlaps(other.qx, other.qy, other.width, other.height);
    endfunction

    // Fine-quad coverage into lane coverage
    function void add(int fine_qx, int fine_qy, logic [15:0] samples_covered, longint arrival_order);
      int fx;
      int fy;
      int samples;
      fx = fine_qx - qx;
      fy = fine_qy - qy;
      samples = 1 << samples_log2;
      for (int p = 0; p < 4; p++) begin
        int ax;
        int ay;
        int lane;
        int bit_base;
        ax = 2 * fx + (p & 1);
        ay = 2 * fy + (p >> 1);
        lane = (ay / height) * 2 + (ax / width);
        bit_base = ((ay % height) * width + (ax % width)) * samples;
        for (int s = 0; s < samples; s++)
          if (samples_covered[p * 4 + s])
            coverage[lane][bit_base + s] = 1'b1;
      end
      arrival[fy][fx] = arrival_order;
    endfunction

    function string describe();
      return $sformatf("tile (%0d,%0d) draw %0d rate %h prim %0d at (%0d,%0d) lanes %b cov %h_%h_%h_%h",
                       tile_x, tile_y, draw, rate, prim, qx, qy, lanes(),
                       coverage[3], coverage[2], coverage[1], coverage[0]);
    endfunction
  endclass

  // Expected sample select beat
  class select_beat;
    logic [95:0] data;
    longint arrival [4];
    longint last_accept;
  endclass

  // Expansion of one returned slot under its four-bit lane mask
  function automatic void expand(coarse_quad quad, int slot, logic [3:0] lane_mask, int warp,
                                 ref select_beat beats [$]);
    int samples;
    samples = 1 << quad.samples_log2;
    for (int fy = 0; fy < quad.height; fy++) begin
      for (int fx = 0; fx < quad.width; fx++) begin
        logic [15:0] written;
        logic [19:0] lane_field;
        select_beat beat;
        beat = new();
        written = '0;
        lane_field = '0;
        for (int p = 0; p < 4; p++) begin
          int ax;
          int ay;
          int lane;
          int bit_base;
          ax = 2 * fx + (p & 1);
          ay = 2 * fy + (p >> 1);
          lane = (ay / quad.height) * 2 + (ax / quad.width);
          bit_base = ((ay % quad.height) * quad.width + (ax % quad.width)) * samples;
          beat.arrival[p] = -1;
          if (lane_mask[lane]) begin
            for (int s = 0; s < samples; s++)
              if (quad.coverage[lane][bit_base + s])
                written[p * 4 + s] = 1'b1;
          end
          if (written[p * 4 +: 4] != 0) begin
            lane_field[p * 5 +: 5] = 5'(slot * 4 + lane);
            beat.arrival[p] = quad.arrival[fy][fx];
          end
        end
        if (written != 0) begin
          beat.data = '0;
          beat.data[6:1] = 6'(warp);
          beat.data[9:7] = 3'(quad.draw);
          beat.data[16:10] = 7'(quad.tile_x);
          beat.data[23:17] = 7'(quad.tile_y);
          beat.data[27:24] = 4'(quad.qx + fx);
          beat.data[31:28] = 4'(quad.qy + fy);
          beat.data[47:32] = written;
          beat.data[67:48] = lane_field;
          beat.last_accept = quad.last_accept;
          beats.push_back(beat);
        end
      end
    end
  endfunction

  // Partial-quad buffer and packer input of one slice
  class slice_model;
    int index;
    bit started;
    logic [63:0] rate_word;
    bit entry_valid [128];
    coarse_quad entry [128];
    coarse_quad pending [$];
    longint emitted;
    longint arrivals;
    longint fine_accepted;

    function new(int slice_index);
      index = slice_index;
      clear();
    endfunction

    function void clear();
      started = 0;
      rate_word = '0;
      for (int e = 0; e < 128; e++)
        entry_valid[e] = 0;
      pending.delete();
      fine_accepted = 0;
      emitted = 0;
    endfunction

    function void emit(coarse_quad quad);
      quad.order = emitted;
      emitted++;
      pending.push_back(quad);
    endfunction

    function void emit_entry(int e);
      emit(entry[e]);
      entry_valid[e] = 0;
    endfunction

    function void walk();
      for (int e = 0; e < 128; e++)
        if (entry_valid[e])
          emit_entry(e);
    endfunction

    function int open_entries();
      int count;
      count = 0;
      for (int e = 0; e < 128; e++)
        count += entry_valid[e];
      return count;
    endfunction

    function void take(logic [63:0] fine, logic [31:0] draw_entry, longint accept_cycle);
      int samples_log2;
      logic [3:0] rate;
      logic [15:0] samples_covered;
      int qx;
      int qy;
      int width;
      int height;
      int base_qx;
      int base_qy;
      int texel;
      coarse_quad quad;

      fine_accepted++;
      samples_log2 = draw_samples_log2(draw_entry);
      qx = int'(fine[37:34]);
      qy = int'(fine[41:38]);
      texel = (qy >> 2) * 4 + (qx >> 2);
      rate = shading_rate(draw_entry, fine[9:6], rate_word[texel * 4 +: 4]);
      samples_covered = '0;
      for (int p = 0; p < 4; p++)
        for (int s = 0; s < (1 << samples_log2); s++)
          samples_covered[p * 4 + s] = fine[42 + p * 4 + s];
      width = 1 << rate[1:0];
      height = 1 << rate[3:2];
      base_qx = qx & ~(width - 1);
      base_qy = qy & ~(height - 1);

      if (samples_covered != 0) begin
        int own;
        quad = new();
        quad.tile_x = int'(fine[26:20]);
        quad.tile_y = int'(fine[33:27]);
        quad.draw = int'(fine[5:3]);
        quad.prim = int'(fine[19:10]);
        quad.rate = rate;
        quad.width = width;
        quad.height = height;
        quad.samples_log2 = samples_log2;
        quad.qx = base_qx;
        quad.qy = base_qy;
        own = texel * 8 + ((qy & 3) / height) * (4 / width) + (qx & 3) / width;
        if (width == 1 && height == 1)
          own = -1;

        // Step 1: older overlapping entries of the texel leave first
        for (int e = texel * 8; e < texel * 8 + 8; e++) begin
          if (e != own && entry_valid[e] &&
              entry[e].overlaps(base_qx, base_qy, width, height) &&
              (entry[e].prim != quad.prim || entry[e].draw != quad.draw ||
               entry[e].rate != quad.rate))
            emit_entry(e);
        end

        if (own < 0) begin
          quad.add(qx, qy, samples_covered, arrivals);
          quad.last_accept = accept_cycle;
          emit(quad);
        end else begin
          // Step 2: own entry holds another primitive, draw or rate
          if (entry_valid[own] &&
              (entry[own].prim != quad.prim || entry[own].draw != quad.draw ||
               entry[own].rate != quad.rate))
            emit_entry(own);

          // Step 3: merge coverage
          if (!entry_valid[own]) begin
            entry[own] = quad;
            entry_valid[own] = 1;
          end
          entry[own].add(qx, qy, samples_covered, arrivals);
          entry[own].last_accept = accept_cycle;

          // Step 4: a complete coarse quad leaves at once
          if (entry[own].full())
            emit_entry(own);
        end
      end
      arrivals++;

      if (fine[2])
        walk();
    endfunction
  endclass

  // Top level: rate queue, draw table and the four slices
  class block_model;
    slice_model slices [4];
    logic [63:0] rate_queue [$];
    logic [31:0] draw_table [8];
    longint dropped_quads;

    function new();
      for (int k = 0; k < 4; k++)
        slices[k] = new(k);
      for (int d = 0; d < 8; d++)
        draw_table[d] = '0;
      dropped_quads = 0;
    endfunction

    function void reset_core();
      rate_queue.delete();
      waiting_words.delete();
      waiting_cycles.delete();
      for (int k = 0; k < 4; k++)
        slices[k].clear();
    endfunction

    function void reset_registers();
      for (int d = 0; d < 8; d++)
        draw_table[d] = '0;
    endfunction

    function void rate_word(logic [63:0] word);
      rate_queue.push_back(word);
      advance();
    endfunction

    // A word waits in the input stage until the rate words of its tile starts are in
    logic [255:0] waiting_words [$];
    longint waiting_cycles [$];

    function int tile_starts(logic [255:0] word);
      int count;
      count = 0;
      for (int s = 0; s < 4; s++)
        count += (word[64 * s] && word[64 * s + 1]);
      return count;
    endfunction

    function void advance();
      while (waiting_words.size() > 0 && rate_queue.size() >= tile_starts(waiting_words[0])) begin
        take_word(waiting_words.pop_front(), waiting_cycles.pop_front());
      end
    endfunction

    function void rast_word(logic [255:0] word, longint accept_cycle);
      waiting_words.push_back(word);
      waiting_cycles.push_back(accept_cycle);
      advance();
    endfunction

    function void take_word(logic [255:0] word, longint accept_cycle);
      for (int s = 0; s < 4; s++) begin
        logic [63:0] fine;
        int slice;
        fine = word[64 * s +: 64];
        if (fine[0]) begin
          slice = int'({fine[27], fine[20]});
          if (fine[1]) begin
            slices[slice].started = 1;
            if (rate_queue.size() > 0)
              slices[slice].rate_word = rate_queue.pop_front();
          end
          if (slices[slice].started)
            slices[slice].take(fine, draw_table[fine[5:3]], accept_cycle);
          else
            dropped_quads++;
        end
      end
    endfunction

    function void flush();
      for (int k = 0; k < 4; k++)
        slices[k].walk();
    endfunction
  endclass

  block_model model;

endpackage
