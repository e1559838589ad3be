// Partial-quad buffer.
// Fine quads at a coarse rate gather their coverage in one entry per coarse
// quad of the tile, held one lane per SRAM, with valid, draw and rate in flops.
// Each quad first sends out the older entries of its texel that overlap it,
// then merges into its own entry at F2 and writes it back at F3. A full entry,
// or one displaced by another primitive, draw or rate, goes to the packer queue.
// At the end of a tile, and on a flush, every valid entry is walked out in
// entry order and a close-all marker follows.
module lqp_pq_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        cfg_flush,

  input  logic        f1_valid,
  output logic        f1_ready,
  input  logic        f1_live,
  input  logic        f1_tile_last,
  input  logic        f1_coarse,
  input  logic [2:0]  f1_draw,
  input  logic [3:0]  f1_rate,
  input  logic [1:0]  f1_samples,
  input  logic [9:0]  f1_prim,
  input  logic [6:0]  f1_tile_x,
  input  logic [6:0]  f1_tile_y,
  input  logic [3:0]  f1_qx,
  input  logic [3:0]  f1_qy,
  input  logic [6:0]  f1_entry,
  input  logic [15:0] f1_footprint,
  input  logic [63:0] f1_cover,
  input  logic [15:0] f1_full,
  input  logic [7:0]  upstream_draws,
  input  logic [1:0]  upstream_quads,

  output logic        cq_valid,
  input  logic        cq_ready,
  output logic        cq_quad,
  output logic        cq_close_all,
  output logic [2:0]  cq_draw,
  output logic [3:0]  cq_rate,
  output logic [1:0]  cq_samples,
  output logic [6:0]  cq_tile_x,
  output logic [6:0]  cq_tile_y,
  output logic [3:0]  cq_qx,
  output logic [3:0]  cq_qy,
  output logic [63:0] cq_cover,
  output logic [39:0] cq_prim,

  output logic [7:0]  entry_draw_busy
);

  localparam int ENTRIES = 128;
  localparam int LANE_BITS = 26;
  localparam int META_BITS = 17;
  localparam int DATA_BITS = 4 * LANE_BITS + META_BITS;
  localparam int QUEUE_DEPTH = 4;
  localparam int PAYLOAD_BITS = 137;

  function automatic logic [1:0] axis_log2(input logic [1:0] field);
    return (field == 2'd3) ? 2'd2 : field;
  endfunction

  // Fine quads of a texel inside an X x Y block at (x, y)
  function automatic logic [15:0] block_mask(input logic [1:0] x,
                                             input logic [1:0] y,
                                             input logic [1:0] x_log2,
                                             input logic [1:0] y_log2);
    logic [2:0] column;
    logic [2:0] row;
    for (int i = 0; i < 16; i++) begin
      column = 3'(i % 4);
      row = 3'(i / 4);
      block_mask[i] = (column >= {1'b0, x}) && (column < {1'b0, x} + (3'd1 << x_log2)) &&
                      (row >= {1'b0, y}) && (row < {1'b0, y} + (3'd1 << y_log2));
    end
  endfunction

  // Top-left fine quad of an entry within its texel, {y, x}
  function automatic logic [3:0] place_origin(input logic [2:0] place,
                                              input logic [3:0] rate);
    logic [1:0] x_log2;
    logic [1:0] y_log2;
    logic [2:0] column;
    logic [2:0] row;
    x_log2 = axis_log2(rate[1:0]);
    y_log2 = axis_log2(rate[3:2]);
    column = place & ((3'd4 >> x_log2) - 3'd1);
    row = place >> (2'd2 - x_log2);
    place_origin = {2'(row << y_log2), 2'(column << x_log2)};
  endfunction

  function automatic logic [2:0] lowest8(input logic [7:0] bits);
    lowest8 = '0;
    for (int index = 7; index >= 0; index--) begin
      if (bits[index]) begin
        lowest8 = 3'(index);
      end
    end
  endfunction

  function automatic logic [3:0] lowest16(input logic [15:0] bits);
    lowest16 = '0;
    for (int index = 15; index >= 0; index--) begin
      if (bits[index]) begin
        lowest16 = 4'(index);
      end
    end
  endfunction

  function automatic logic [15:0] place_footprint(input logic [2:0] place,
                                                  input logic [3:0] rate);
    logic [3:0] origin;
    origin = place_origin(place, rate);
    return block_mask(origin[1:0], origin[3:2], axis_log2(rate[1:0]), axis_log2(rate[3:2]));
  endfunction

  // Entry state
  logic [ENTRIES-1:0] entry_valid;
  logic [2:0]         entry_draw [ENTRIES];
  logic [3:0]         entry_rate [ENTRIES];

  // F2 operation
  logic        f2_valid;
  logic        f2_emit;
  logic        f2_mark;
  logic        f2_close;
  logic        f2_quad;
  logic        f2_coarse;
  logic [6:0]  f2_entry;
  logic [15:0] f2_footprint;
  logic [2:0]  f2_draw;
  logic [3:0]  f2_rate;
  logic [1:0]  f2_samples;
  logic [9:0]  f2_prim;
  logic [6:0]  f2_tile_x;
  logic [6:0]  f2_tile_y;
  logic [3:0]  f2_qx;
  logic [3:0]  f2_qy;
  logic [63:0] f2_cover;
  logic [15:0] f2_full;

  // Write back and the write before it
  logic                       f3_write;
  logic [6:0]                 f3_addr;
  logic [DATA_BITS-1:0]       f3_data;
  logic                       last_write;
  logic [6:0]                 last_addr;
  logic [DATA_BITS-1:0]       last_data;

  // Walk and tile
  logic        tile_walk;
  logic        flush_pending;
  logic        flush_now;
  logic [6:0]  tile_x;
  logic [6:0]  tile_y;

  // Packer queue
  logic [PAYLOAD_BITS-1:0] queue [QUEUE_DEPTH];
  logic [1:0]              queue_head;
  logic [1:0]              queue_tail;
  logic [2:0]              queue_count;
  logic                    queue_full;
  logic                    push;
  logic                    pop;
  logic [PAYLOAD_BITS-1:0] push_data;

  // SRAM ports
  logic                   read_enable;
  logic [6:0]             read_addr;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]            read_data [4];
  /* verilator lint_on UNUSEDSIGNAL */

  assign queue_full = (queue_count == 3'(QUEUE_DEPTH));

  // The F2 operation holds while the queue is full. The test ignores what the
  // operation would push so that the stall comes straight from flops.
  logic stall;
  logic advance;

  assign stall = f2_valid && queue_full;
  assign advance = f2_valid && !queue_full;

  // Entries of the waiting quad's texel
  logic [3:0]  texel;
  logic [7:0]  near_overlap;
  logic [7:0]  overlap;
  logic [2:0]  overlap_place;
  logic        hazard;

  assign texel = f1_entry[6:3];

  always_comb begin
    for (int place = 0; place < 8; place++) begin
      near_overlap[place] = entry_valid[{texel, 3'(place)}] &&
                            |(place_footprint(3'(place), entry_rate[{texel, 3'(place)}]) & f1_footprint);
      overlap[place] = near_overlap[place] && !(f1_coarse && f1_entry[2:0] == 3'(place));
    end
  end

  assign overlap_place = lowest8(overlap);

  // A coarse quad still at F2 may change an entry of this texel when it
  // leaves, so we wait a cycle instead of trusting the flops
  assign hazard = f2_valid && f2_coarse &&
                  f2_entry[6:3] == texel &&
                  !(f1_coarse && f2_entry[2:0] == f1_entry[2:0]) &&
                  (|(f2_footprint & f1_footprint) || near_overlap[f2_entry[2:0]]);

  // Lowest valid entry for the walk, found texel first to keep it shallow
  logic [15:0] texel_any;
  logic [2:0]  texel_lowest [16];
  logic [3:0]  walk_texel;
  logic        walk_found;
  logic [6:0]  walk_entry;
  logic        walk_wait;
  logic        walking;

  always_comb begin
    for (int group = 0; group < 16; group++) begin
      texel_any[group] = |entry_valid[group*8 +: 8];
      texel_lowest[group] = lowest8(entry_valid[group*8 +: 8]);
    end
  end

  assign walk_texel = lowest16(texel_any);
  assign walk_entry = {walk_texel, texel_lowest[walk_texel]};
  assign walk_found = |texel_any;
  assign walk_wait = f2_valid && f2_coarse;
  assign walking = tile_walk || flush_pending;

  // A 1x1 tile end with nothing buffered carries the close-all itself, so a
  // separate marker does not cost an input cycle at every tile.
  logic last_alone;

  assign last_alone = f1_tile_last && !f1_coarse && !walk_found && !walk_wait;

  // Issue
  logic       issue_emit;
  logic       issue_mark;
  logic       issue_quad;
  logic [6:0] emit_entry;

  always_comb begin
    issue_emit = 1'b0;
    issue_mark = 1'b0;
    issue_quad = 1'b0;
    f1_ready = 1'b0;
    emit_entry = walk_entry;
    if (!stall) begin
      if (walking) begin
        if (!walk_wait) begin
          issue_emit = walk_found;
          issue_mark = !walk_found;
        end
      end else if (f1_valid) begin
        if (!f1_live) begin
          f1_ready = 1'b1;
        end else if (!hazard) begin
          if (|overlap) begin
            issue_emit = 1'b1;
            emit_entry = {texel, overlap_place};
          end else begin
            issue_quad = 1'b1;
            f1_ready = 1'b1;
          end
        end
      end
    end
  end

  // Reads are enabled whenever an issue is possible, which keeps the issue
  // decision off the enable pin. A read that nothing takes is harmless.
  always_comb begin
    if (stall) begin
      read_enable = f2_emit || f2_coarse;
      read_addr = f2_entry;
    end else begin
      read_enable = walking || f1_valid;
      read_addr = issue_emit ? emit_entry : f1_entry;
    end
  end

  // Walk and flush requests
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_walk <= 1'b0;
      flush_pending <= 1'b0;
    end else begin
      if (issue_mark) begin
        tile_walk <= 1'b0;
      end else if (f1_ready && f1_tile_last && !(issue_quad && last_alone)) begin
        tile_walk <= 1'b1;
      end
      if (flush_now) begin
        flush_pending <= 1'b1;
      end else if (issue_mark) begin
        flush_pending <= 1'b0;
      end
    end
  end

  // Flush behind the input stages
  // A flush pulse comes once the quads sent before it have entered the
  // slice, but up to three of them can still sit in the input register, its
  // skid entry and F1. The walk waits until those have been taken here, so
  // that they leave with it.
  logic [1:0] flush_ahead;
  logic [1:0] flush_ahead_now;
  logic       flush_waiting;
  logic       f1_take;

  assign f1_take = f1_valid && f1_ready;
  assign flush_ahead_now = upstream_quads + {1'b0, f1_valid && !f1_ready};
  assign flush_now = (cfg_flush && flush_ahead_now == 2'd0) ||
                     (flush_waiting && !cfg_flush && flush_ahead == 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_waiting <= 1'b0;
      flush_ahead <= '0;
    end else if (cfg_flush) begin
      flush_waiting <= flush_ahead_now != 2'd0;
      flush_ahead <= flush_ahead_now;
    end else if (flush_waiting) begin
      flush_waiting <= flush_ahead != 2'd0;
      flush_ahead <= flush_ahead - {1'b0, f1_take};
    end
  end

  always_ff @(posedge clk) begin
    if (issue_quad) begin
      tile_x <= f1_tile_x;
      tile_y <= f1_tile_y;
    end
  end

  // F2 register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      f2_valid <= 1'b0;
    end else if (!stall) begin
      f2_valid <= issue_emit || issue_mark || issue_quad;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      f2_emit <= issue_emit;
      f2_mark <= issue_mark;
      f2_quad <= issue_quad;
      f2_coarse <= issue_quad && f1_coarse;
      f2_close <= issue_quad && last_alone;
      f2_entry <= issue_emit ? emit_entry : f1_entry;
      f2_footprint <= f1_footprint;
      f2_draw <= f1_draw;
      f2_rate <= f1_rate;
      f2_samples <= f1_samples;
      f2_prim <= f1_prim;
      f2_tile_x <= issue_quad ? f1_tile_x : tile_x;
      f2_tile_y <= issue_quad ? f1_tile_y : tile_y;
      f2_qx <= f1_qx;
      f2_qy <= f1_qy;
      f2_cover <= f1_cover;
      f2_full <= f1_full;
    end
  end

  // Lane stores
  // Lane words hold {prim, coverage}, and lane 0 also {qy, qx, rate, draw, samples}
  logic [63:0] write_word [4];

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      write_word[lane] = 64'(f3_data[lane*LANE_BITS +: LANE_BITS]);
    end
    write_word[0][LANE_BITS +: META_BITS] = f3_data[4*LANE_BITS +: META_BITS];
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    lqp_pq_ram u_ram (
      .clk          (clk),
      .read_enable  (read_enable),
      .read_addr    (read_addr),
      .read_data    (read_data[lane]),
      .write_enable (f3_write),
      .write_addr   (f3_addr),
      .write_data   (write_word[lane]),
      .write_mask   ({64{1'b1}})
    );
  end

  // Forwarding
  // The SRAM returns old data when it is written in the cycle of the read,
  // so the write that left F3 on the read edge is forwarded as well as the
  // one in F3 now. A stalled F2 reads again on every edge to keep this true.
  logic [DATA_BITS-1:0] stored;
  logic [DATA_BITS-1:0] current;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      stored[lane*LANE_BITS +: LANE_BITS] = read_data[lane][LANE_BITS-1:0];
    end
    stored[4*LANE_BITS +: META_BITS] = read_data[0][LANE_BITS +: META_BITS];
    if (f3_write && f3_addr == f2_entry) begin
      current = f3_data;
    end else if (last_write && last_addr == f2_entry) begin
      current = last_data;
    end else begin
      current = stored;
    end
  end

  // Merge and decide
  logic        own_valid;
  logic [1:0]  old_samples;
  logic [2:0]  old_draw;
  logic [3:0]  old_rate;
  logic [3:0]  old_qx;
  logic [3:0]  old_qy;
  logic        keep;
  logic        displace;
  logic        full_merged;
  logic        full_alone;
  logic        complete;
  logic [63:0] old_cover;
  logic [39:0] old_prim;
  logic [63:0] new_cover;

  assign own_valid = entry_valid[f2_entry];
  assign {old_qy, old_qx, old_rate, old_draw, old_samples} = current[4*LANE_BITS +: META_BITS];

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      old_cover[lane*16 +: 16] = current[lane*LANE_BITS +: 16];
      old_prim[lane*10 +: 10] = current[lane*LANE_BITS+16 +: 10];
    end
  end

  assign keep = f2_coarse && own_valid && old_draw == f2_draw && old_rate == f2_rate &&
                old_prim[9:0] == f2_prim;
  assign displace = f2_coarse && own_valid && !keep;

  always_comb begin
    full_merged = 1'b1;
    full_alone = 1'b1;
    for (int lane = 0; lane < 4; lane++) begin
      full_merged &= &(old_cover[lane*16 +: 16] | f2_cover[lane*16 +: 16] | ~f2_full);
      full_alone &= &(f2_cover[lane*16 +: 16] | ~f2_full);
    end
  end

  assign complete = f2_coarse && !displace && (keep ? full_merged : full_alone);
  assign new_cover = (keep ? old_cover : 64'd0) | f2_cover;

  // Queue payload {quad, close_all, draw, rate, samples, tile_y, tile_x, qy, qx, prim, cover}
  logic use_old;

  assign use_old = f2_emit || displace;
  assign push = advance && (f2_emit || f2_mark || (f2_quad && !f2_coarse) || displace || complete);

  always_comb begin
    if (f2_mark) begin
      push_data = {1'b0, 1'b1, 135'd0};
    end else if (use_old) begin
      push_data = {1'b1, 1'b0, old_draw, old_rate, old_samples,
                   f2_tile_y, f2_tile_x, old_qy, old_qx, old_prim, old_cover};
    end else begin
      push_data = {1'b1, f2_close, f2_draw, f2_rate, f2_samples,
                   f2_tile_y, f2_tile_x, f2_qy, f2_qx, {4{f2_prim}}, new_cover};
    end
  end

  // Entry flops
  // An emitted entry is cleared as it issues, so neither the walk nor the
  // overlap test has to mask the entry that is still at F2.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else begin
      if (issue_emit) begin
        entry_valid[emit_entry] <= 1'b0;
      end
      if (advance && f2_coarse) begin
        entry_valid[f2_entry] <= !complete;
      end
    end
  end

  // Draw and rate are clocked one texel at a time
  logic [15:0] texel_clock;

  for (genvar group = 0; group < 16; group++) begin : g_texel
    lqp_clock_gate u_gate (
      .clk         (clk),
      .enable      (advance && f2_coarse && f2_entry[6:3] == 4'(group)),
      .test_enable (test_mode),
      .gated_clk   (texel_clock[group])
    );

    for (genvar place = 0; place < 8; place++) begin : g_place
      logic [2:0] draw;
      logic [3:0] rate;

      always_ff @(posedge texel_clock[group]) begin
        if (f2_entry[2:0] == 3'(place)) begin
          draw <= f2_draw;
          rate <= f2_rate;
        end
      end

      assign entry_draw[group*8+place] = draw;
      assign entry_rate[group*8+place] = rate;
    end
  end

  // Write back
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      f3_write <= 1'b0;
      last_write <= 1'b0;
    end else begin
      f3_write <= advance && f2_coarse;
      if (f3_write) begin
        last_write <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      f3_addr <= f2_entry;
      for (int lane = 0; lane < 4; lane++) begin
        f3_data[lane*LANE_BITS +: LANE_BITS] <= {f2_prim, new_cover[lane*16 +: 16]};
      end
      f3_data[4*LANE_BITS +: META_BITS] <= {f2_qy, f2_qx, f2_rate, f2_draw, f2_samples};
    end
    if (f3_write) begin
      last_addr <= f3_addr;
      last_data <= f3_data;
    end
  end

  // Packer queue
  logic [QUEUE_DEPTH-1:0] queue_clock;

  assign pop = cq_valid && cq_ready;

  for (genvar slot = 0; slot < QUEUE_DEPTH; slot++) begin : g_queue
    lqp_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && queue_tail == 2'(slot)),
      .test_enable (test_mode),
      .gated_clk   (queue_clock[slot])
    );

    logic [PAYLOAD_BITS-1:0] payload;

    always_ff @(posedge queue_clock[slot]) begin
      payload <= push_data;
    end

    assign queue[slot] = payload;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end else begin
      if (push) begin
        queue_tail <= queue_tail + 2'd1;
      end
      if (pop) begin
        queue_head <= queue_head + 2'd1;
      end
      queue_count <= queue_count + 3'(push) - 3'(pop);
    end
  end

  assign cq_valid = rst_n && queue_count != 3'd0;
  assign {cq_quad, cq_close_all, cq_draw, cq_rate, cq_samples, cq_tile_y, cq_tile_x,
          cq_qy, cq_qx, cq_prim, cq_cover} = queue[queue_head];

  // Draws held
  logic [7:0] draws_now;

  always_comb begin
    draws_now = upstream_draws;
    for (int index = 0; index < ENTRIES; index++) begin
      if (entry_valid[index]) begin
        draws_now[entry_draw[index]] = 1'b1;
      end
    end
    if (f2_valid && f2_quad) begin
      draws_now[f2_draw] = 1'b1;
    end
    if (f2_valid && f2_emit) begin
      draws_now[entry_draw[f2_entry]] = 1'b1;
    end
    for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
      if (3'(slot) < queue_count && queue[2'(queue_head + 2'(slot))][PAYLOAD_BITS-1]) begin
        draws_now[queue[2'(queue_head + 2'(slot))][PAYLOAD_BITS-3 -: 3]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_draw_busy <= '0;
    end else begin
      entry_draw_busy <= draws_now;
    end
  end

endmodule
