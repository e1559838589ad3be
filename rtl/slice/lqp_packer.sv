// Coarse-quad packer.
// A quad joins the open warp of its draw, rate and tile, or opens one in a
// free set with the lowest free map row, and the P0 loop makes at most one
// close a cycle from narrow registered state. P1 writes each quad's dispatch
// record and lane footprint into its set's staging registers. A closed warp is
// handed over two cycles later, once its last staging write has landed, as one
// map-row write and one dispatch-buffer load.
module lqp_packer (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     test_mode,

  input  logic                     cq_valid,
  output logic                     cq_ready,
  input  logic                     cq_quad,
  input  logic                     cq_close_all,
  input  logic [2:0]               cq_draw,
  input  logic [3:0]               cq_rate,
  input  logic [1:0]               cq_samples,
  input  logic [6:0]               cq_tile_x,
  input  logic [6:0]               cq_tile_y,
  input  logic [3:0]               cq_qx,
  input  logic [3:0]               cq_qy,
  input  logic [63:0]              cq_cover,
  input  logic [39:0]              cq_prim,

  input  logic [7:0]               cfg_timeout,

  input  logic                     load_room,
  output logic                     load_valid,
  output logic [5:0]               load_row,
  output logic [20:0]              load_header,
  output logic [7:0]               load_present,
  output logic [8*52-1:0]          load_beats,

  output logic                     map_write,
  output logic [5:0]               map_write_row,
  output logic [1023:0]            map_write_data,

  input  logic                     row_free,
  input  logic [5:0]               row_free_row,

  output logic                     quad_packed,
  output logic                     warp_closed,
  output logic                     warp_timeout,
  output logic [2:0]               close_draw,
  output logic [7:0]               open_draws
);

  localparam int SETS = lqp_pkg::OPEN_WARPS;
  localparam int SET_BITS = (SETS > 1) ? $clog2(SETS) : 1;
  localparam int KEY_BITS = 21;
  localparam int STAGE_BITS = 128;

  // Key layout {tile_y, tile_x, rate, draw}
  function automatic logic [KEY_BITS-1:0] make_key(input logic [2:0] draw,
                                                   input logic [3:0] rate,
                                                   input logic [6:0] tile_x,
                                                   input logic [6:0] tile_y);
    return {tile_y, tile_x, rate, draw};
  endfunction

  function automatic logic [1:0] axis_log2(input logic [1:0] field);
    return (field == 2'd3) ? 2'd2 : field;
  endfunction

  // Fine quads of the tile covered by a coarse quad
  function automatic logic [255:0] footprint(input logic [3:0] qx,
                                             input logic [3:0] qy,
                                             input logic [3:0] rate);
    logic [15:0] columns;
    logic [15:0] rows;
    logic [1:0]  x_log2;
    logic [1:0]  y_log2;
    x_log2 = axis_log2(rate[1:0]);
    y_log2 = axis_log2(rate[3:2]);
    for (int i = 0; i < 16; i++) begin
      columns[i] = (4'(i) >= qx) && (5'(i) < ({1'b0, qx} + (5'd1 << x_log2)));
      rows[i] = (4'(i) >= qy) && (5'(i) < ({1'b0, qy} + (5'd1 << y_log2)));
    end
    for (int y = 0; y < 16; y++) begin
      for (int x = 0; x < 16; x++) begin
        footprint[y*16+x] = rows[y] & columns[x];
      end
    end
  endfunction

  // Fine quads touched by one lane, 2x2 local grid
  function automatic logic [3:0] lane_quads(input logic [15:0] coverage,
                                            input logic [3:0] rate,
                                            input logic [1:0] samples_log2);
    int width;
    int height;
    int count;
    int index;
    width = 1 << axis_log2(rate[1:0]);
    height = 1 << axis_log2(rate[3:2]);
    count = 1 << ((samples_log2 == 2'd3) ? 2'd2 : samples_log2);
    lane_quads = '0;
    for (int ry = 0; ry < 4; ry++) begin
      for (int rx = 0; rx < 4; rx++) begin
        for (int s = 0; s < 4; s++) begin
          index = (ry*width+rx)*count+s;
          if (rx < width && ry < height && s < count && index < 16 && coverage[index[3:0]]) begin
            lane_quads[(ry/2)*2+(rx/2)] = 1'b1;
          end
        end
      end
    end
  endfunction

  // Input skid buffer
  logic                skid_valid;
  logic                skid_quad;
  logic                skid_close_all;
  logic [KEY_BITS-1:0] skid_key;
  logic [1:0]          skid_samples;
  logic [3:0]          skid_qx;
  logic [3:0]          skid_qy;
  logic [63:0]         skid_cover;
  logic [39:0]         skid_prim;

  // P0 entry
  logic                entry_valid;
  logic                entry_quad;
  logic                entry_close_all;
  logic [KEY_BITS-1:0] entry_key;
  logic [1:0]          entry_samples;
  logic [3:0]          entry_qx;
  logic [3:0]          entry_qy;
  logic [63:0]         entry_cover;
  logic [39:0]         entry_prim;
  logic [255:0]        entry_foot;

  // Open-warp sets
  logic [SETS-1:0]     set_valid;
  logic [SETS-1:0]     set_full;
  logic [SETS-1:0]     set_expired;
  logic [KEY_BITS-1:0] set_key [SETS];
  logic [1:0]          set_samples [SETS];
  logic [3:0]          set_count [SETS];
  logic [5:0]          set_row [SETS];
  logic [7:0]          set_idle [SETS];
  wire  [255:0]        set_overlap [SETS];

  // Map-row free list
  logic [63:0]         free_rows;
  logic [5:0]          next_row;
  logic                row_ready;

  // Close pipeline
  logic                close_ready;
  logic                close1_valid;
  logic [SET_BITS-1:0] close1_set;
  logic [5:0]          close1_row;
  logic [KEY_BITS-1:0] close1_key;
  logic [1:0]          close1_samples;
  logic [3:0]          close1_count;
  logic                close2_valid;
  logic [SET_BITS-1:0] close2_set;
  logic [5:0]          close2_row;
  logic [KEY_BITS-1:0] close2_key;
  logic [1:0]          close2_samples;
  logic [3:0]          close2_count;

  // P1 stage
  logic                write_valid;
  logic [SET_BITS-1:0] write_set;
  logic [2:0]          write_slot;
  logic [15:0]         write_quads;
  logic [3:0]          write_qx;
  logic [3:0]          write_qy;
  logic [63:0]         write_cover;
  logic [39:0]         write_prim;

  logic [7:0]          idle_limit;

  // Entry against each set, built a cycle ahead
  logic [SETS-1:0]     key_equal;
  logic [SETS-1:0]     foot_meets;

  // P0 decision
  logic [SETS-1:0]     key_hit;
  logic [SETS-1:0]     conflict;
  logic [SETS-1:0]     victim;
  logic [SETS-1:0]     filling;
  logic [SETS-1:0]     candidate;
  logic [SETS-1:0]     close_onehot;
  logic [SETS-1:0]     open_onehot;
  logic [SETS-1:0]     target;
  logic                waiting_quad;
  logic                walking;
  logic                any_hit;
  logic                any_conflict;
  logic                any_free;
  logic                place;
  logic                open_set;
  logic                close_now;
  logic                entry_done;
  logic [SET_BITS-1:0] close_index;
  logic [SET_BITS-1:0] target_index;
  logic [2:0]          target_slot;

  assign waiting_quad = entry_valid & entry_quad;
  assign walking = entry_valid & ~entry_quad & entry_close_all;

  always_comb begin
    for (int s = 0; s < SETS; s++) begin
      key_hit[s] = set_valid[s] & ~set_full[s] & key_equal[s];
      conflict[s] = waiting_quad & set_valid[s] & ~key_hit[s] & foot_meets[s];
    end
  end

  assign any_hit = |key_hit;
  assign any_conflict = |conflict;
  assign any_free = ~&set_valid;
  assign place = waiting_quad & ~any_conflict & (any_hit | (any_free & row_ready));
  assign open_set = place & ~any_hit;

  // Lowest free set
  always_comb begin
    open_onehot = '0;
    for (int s = SETS - 1; s >= 0; s--) begin
      if (!set_valid[s]) begin
        open_onehot = '0;
        open_onehot[s] = 1'b1;
      end
    end
  end

  // Fullest set, lowest on a tie
  always_comb begin
    for (int s = 0; s < SETS; s++) begin
      victim[s] = waiting_quad & ~any_conflict & ~any_hit & ~any_free;
      for (int t = 0; t < SETS; t++) begin
        if (t < s && set_count[t] >= set_count[s]) begin
          victim[s] = 1'b0;
        end
        if (t > s && set_count[t] > set_count[s]) begin
          victim[s] = 1'b0;
        end
      end
    end
  end

  // The eighth quad closes its warp in the cycle it joins, so that a single
  // set at 1x1 can open its next warp on the following quad.
  always_comb begin
    for (int s = 0; s < SETS; s++) begin
      filling[s] = waiting_quad & ~any_conflict & key_hit[s] & (set_count[s] == 4'd7);
    end
  end

  always_comb begin
    for (int s = 0; s < SETS; s++) begin
      candidate[s] = set_valid[s] & (set_full[s] | filling[s] | (set_expired[s] & ~(waiting_quad & key_hit[s])) | conflict[s] | victim[s] | walking);
    end
  end

  // Lowest candidate closes, a timed-out one first
  // At 1x1 a full warp is ready to close every time the dispatch buffer frees,
  // so without the preference a lone warp of another draw would never time out.
  logic [SETS-1:0] expired_candidate;
  logic [SETS-1:0] preferred;

  always_comb begin
    for (int s = 0; s < SETS; s++) begin
      expired_candidate[s] = set_valid[s] & set_expired[s] & ~(waiting_quad & key_hit[s]);
    end
  end

  assign preferred = (|expired_candidate) ? expired_candidate : candidate;

  always_comb begin
    close_onehot = '0;
    close_index = '0;
    for (int s = SETS - 1; s >= 0; s--) begin
      if (preferred[s]) begin
        close_onehot = '0;
        close_onehot[s] = close_ready;
        close_index = SET_BITS'(s);
      end
    end
  end

  assign close_now = |close_onehot;

  always_comb begin
    target = any_hit ? key_hit : open_onehot;
    target_index = '0;
    target_slot = '0;
    for (int s = 0; s < SETS; s++) begin
      if (target[s]) begin
        target_index = SET_BITS'(s);
        target_slot = any_hit ? set_count[s][2:0] : 3'd0;
      end
    end
  end

  // A close-all entry is done once no set stays open, which can be in the
  // cycle its own quad fills and closes the last set.
  assign entry_done = (place & (~entry_close_all | (((set_valid | target) & ~close_onehot) == '0))) |
                      (walking & ((set_valid & ~close_onehot) == '0));

  // Input skid buffer and P0 entry
  logic                entry_free;
  logic                cq_fire;
  logic                load_from_skid;
  logic                load_from_queue;
  logic [255:0]        next_foot;
  logic [KEY_BITS-1:0] next_key;

  assign cq_ready = rst_n & ~skid_valid;
  assign cq_fire = cq_valid & cq_ready;
  assign entry_free = ~entry_valid | entry_done;
  assign load_from_skid = entry_free & skid_valid;
  assign load_from_queue = entry_free & ~skid_valid & cq_fire;
  assign next_foot = skid_valid ? footprint(skid_qx, skid_qy, skid_key[6:3]) : footprint(cq_qx, cq_qy, cq_rate);
  assign next_key = skid_valid ? skid_key : make_key(cq_draw, cq_rate, cq_tile_x, cq_tile_y);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else if (cq_fire && !entry_free) begin
      skid_valid <= 1'b1;
    end else if (entry_free) begin
      skid_valid <= 1'b0;
    end
  end

  // Entry, skid and P1 data load under clock gates, which keeps the wide
  // load enables of the P0 decision off the flops.
  logic skid_clk;
  logic entry_clk;
  logic write_clk;

  lqp_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (cq_fire & ~entry_free),
    .test_enable (test_mode),
    .gated_clk   (skid_clk)
  );

  lqp_clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (load_from_skid | load_from_queue),
    .test_enable (test_mode),
    .gated_clk   (entry_clk)
  );

  lqp_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (place),
    .test_enable (test_mode),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_quad <= cq_quad;
    skid_close_all <= cq_close_all;
    skid_key <= make_key(cq_draw, cq_rate, cq_tile_x, cq_tile_y);
    skid_samples <= cq_samples;
    skid_qx <= cq_qx;
    skid_qy <= cq_qy;
    skid_cover <= cq_cover;
    skid_prim <= cq_prim;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
      entry_quad <= 1'b0;
    end else if (entry_free) begin
      entry_valid <= load_from_skid | load_from_queue;
      entry_quad <= skid_valid ? skid_quad : cq_quad;
    end else if (place) begin
      entry_quad <= 1'b0;
    end
  end

  always_ff @(posedge entry_clk) begin
    if (skid_valid) begin
      entry_close_all <= skid_close_all;
      entry_samples <= skid_samples;
      entry_qx <= skid_qx;
      entry_qy <= skid_qy;
      entry_cover <= skid_cover;
      entry_prim <= skid_prim;
    end else begin
      entry_close_all <= cq_close_all;
      entry_samples <= cq_samples;
      entry_qx <= cq_qx;
      entry_qy <= cq_qy;
      entry_cover <= cq_cover;
      entry_prim <= cq_prim;
    end
    entry_key <= next_key;
    entry_foot <= next_foot;
  end

  // Timeout threshold, TIMEOUT of 0 acts as 1
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_limit <= 8'd0;
    end else begin
      idle_limit <= (cfg_timeout == 8'd0) ? 8'd0 : cfg_timeout - 8'd1;
    end
  end

  // Set state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      set_valid <= '0;
      set_full <= '0;
      set_expired <= '0;
      for (int s = 0; s < SETS; s++) begin
        set_count[s] <= '0;
        set_idle[s] <= '0;
      end
    end else begin
      for (int s = 0; s < SETS; s++) begin
        if (close_onehot[s]) begin
          set_valid[s] <= 1'b0;
          set_full[s] <= 1'b0;
          set_expired[s] <= 1'b0;
          set_count[s] <= '0;
          set_idle[s] <= '0;
        end else if (place && target[s]) begin
          set_valid[s] <= 1'b1;
          set_full[s] <= any_hit & (set_count[s] == 4'd7);
          set_expired[s] <= 1'b0;
          set_count[s] <= any_hit ? set_count[s] + 4'd1 : 4'd1;
          set_idle[s] <= '0;
        end else if (set_valid[s]) begin
          set_expired[s] <= set_idle[s] >= idle_limit;
          if (set_idle[s] != 8'hff) begin
            set_idle[s] <= set_idle[s] + 8'd1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SETS; s++) begin
      if (open_set && open_onehot[s]) begin
        set_key[s] <= entry_key;
        set_samples[s] <= entry_samples;
        set_row[s] <= next_row;
      end
    end
  end

  // Overlap maps, one clock gate a set
  // A set that is not valid is being opened, so its own valid bit picks the
  // load value and the hit decision stays off these 256 flops.
  for (genvar s = 0; s < SETS; s++) begin : g_overlap
    logic         overlap_clk;
    logic [255:0] overlap;

    lqp_clock_gate u_gate (
      .clk         (clk),
      .enable      (place & target[s]),
      .test_enable (test_mode),
      .gated_clk   (overlap_clk)
    );

    always_ff @(posedge overlap_clk) begin
      overlap <= set_valid[s] ? overlap | entry_foot : entry_foot;
    end

    assign set_overlap[s] = overlap;
  end

  // Key and overlap matches of the next entry
  // A new entry is compared with the sets as they will be after this cycle's
  // open or join, so that P0 reads one registered bit a set. An entry that
  // stays has placed nothing, which leaves its matches as they were.
  logic                meets_entry;
  logic                same_key;
  logic [SETS-1:0]     meets_set;
  logic [SETS-1:0]     equal_set;

  assign meets_entry = |(entry_foot & next_foot);
  assign same_key = entry_key == next_key;

  always_comb begin
    for (int s = 0; s < SETS; s++) begin
      meets_set[s] = |(set_overlap[s] & next_foot);
      equal_set[s] = set_key[s] == next_key;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SETS; s++) begin
      if (entry_free) begin
        if (open_set && open_onehot[s]) begin
          key_equal[s] <= same_key;
          foot_meets[s] <= meets_entry;
        end else begin
          key_equal[s] <= equal_set[s];
          foot_meets[s] <= meets_set[s] | (place & key_hit[s] & meets_entry);
        end
      end
    end
  end

  // Row free list
  // Both next-row choices are built before the open decision is known, which
  // keeps the 64-bit search out of the P0 loop.
  logic        freed;
  logic [5:0]  freed_row;
  logic [63:0] free_taken;
  logic [63:0] free_kept;
  logic [63:0] freed_mask;
  logic [5:0]  lowest_taken;
  logic [5:0]  lowest_kept;

  // Lowest set bit of 64, by groups of eight
  function automatic logic [5:0] lowest_row(input logic [63:0] rows);
    logic [7:0] groups;
    logic [2:0] group;
    logic [7:0] members;
    logic [2:0] member;
    for (int g = 0; g < 8; g++) begin
      groups[g] = |rows[8*g+:8];
    end
    group = '0;
    for (int g = 7; g >= 0; g--) begin
      if (groups[g]) begin
        group = 3'(g);
      end
    end
    members = rows[8*group+:8];
    member = '0;
    for (int m = 7; m >= 0; m--) begin
      if (members[m]) begin
        member = 3'(m);
      end
    end
    return {group, member};
  endfunction

  always_comb begin
    freed_mask = '0;
    freed_mask[freed_row] = freed;
    free_kept = free_rows | freed_mask;
    free_taken = free_kept;
    free_taken[next_row] = 1'b0;
    lowest_taken = lowest_row(free_taken);
    lowest_kept = lowest_row(free_kept);
  end

  // Freed rows wait a cycle, which keeps the expander out of the row search
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      freed <= 1'b0;
    end else begin
      freed <= row_free;
    end
  end

  always_ff @(posedge clk) begin
    freed_row <= row_free_row;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_rows <= '1;
      next_row <= '0;
      row_ready <= 1'b1;
    end else if (open_set) begin
      free_rows <= free_taken;
      next_row <= lowest_taken;
      row_ready <= |free_taken;
    end else begin
      free_rows <= free_kept;
      next_row <= lowest_kept;
      row_ready <= |free_kept;
    end
  end

  // Dispatch room two cycles ahead
  assign close_ready = load_room & ~close1_valid & ~close2_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      close1_valid <= 1'b0;
      close2_valid <= 1'b0;
    end else begin
      close1_valid <= close_now;
      close2_valid <= close1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (close_now) begin
      close1_set <= close_index;
      close1_row <= set_row[close_index];
      close1_key <= set_key[close_index];
      close1_samples <= set_samples[close_index];
      close1_count <= filling[close_index] ? 4'd8 : set_count[close_index];
    end
    if (close1_valid) begin
      close2_set <= close1_set;
      close2_row <= close1_row;
      close2_key <= close1_key;
      close2_samples <= close1_samples;
      close2_count <= close1_count;
    end
  end

  // P1 register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= place;
    end
  end

  // Lane footprint of the entry, off the P0 loop
  logic [15:0] entry_quads;

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      entry_quads[4*l+:4] = lane_quads(entry_cover[16*l+:16], entry_key[6:3], entry_samples);
    end
  end

  always_ff @(posedge write_clk) begin
    write_set <= target_index;
    write_slot <= target_slot;
    write_quads <= entry_quads;
    write_qx <= entry_qx;
    write_qy <= entry_qy;
    write_cover <= entry_cover;
    write_prim <= entry_prim;
  end

  // P1 slot record {prim, lane quads, cover, qy, qx}
  logic [3:0]            write_lanes;
  logic [39:0]           write_beat_prim;
  logic [9:0]            helper_prim;
  logic [STAGE_BITS-1:0] write_record;

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      write_lanes[l] = |write_quads[4*l+:4];
    end
    helper_prim = write_prim[9:0];
    for (int l = 3; l >= 0; l--) begin
      if (write_lanes[l]) begin
        helper_prim = write_prim[10*l+:10];
      end
    end
    for (int l = 0; l < 4; l++) begin
      write_beat_prim[10*l+:10] = write_lanes[l] ? write_prim[10*l+:10] : helper_prim;
    end
  end

  assign write_record = {write_beat_prim, write_quads, write_cover, write_qy, write_qx};

  // Staging sets, one clock gate a slot
  wire [STAGE_BITS-1:0] stage_record [SETS][8];

  for (genvar s = 0; s < SETS; s++) begin : g_set
    for (genvar k = 0; k < 8; k++) begin : g_slot
      logic                  slot_clk;
      logic                  slot_load;
      logic [STAGE_BITS-1:0] record;

      assign slot_load = write_valid & (write_set == SET_BITS'(s)) & (write_slot == 3'(k));

      lqp_clock_gate u_gate (
        .clk         (clk),
        .enable      (slot_load),
        .test_enable (test_mode),
        .gated_clk   (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        record <= write_record;
      end

      assign stage_record[s][k] = record;
    end
  end

  // Hand-over of a closed warp
  logic [STAGE_BITS-1:0] close_record [8];
  logic [38:0]           row_header;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      close_record[k] = stage_record[close2_set][k];
    end
  end

  assign row_header = {16'd0, close2_key[20:7], close2_samples, close2_key[6:0]};

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      load_present[k] = 4'(k) < close2_count;
      load_beats[52*k+:52] = {close_record[k][127:88],
                              close_record[k][7:4],
                              close_record[k][3:0],
                              |close_record[k][87:84],
                              |close_record[k][83:80],
                              |close_record[k][79:76],
                              |close_record[k][75:72]};
      map_write_data[128*k+:128] = {(k == 0) ? row_header : 39'd0,
                                    close_record[k][87:72],
                                    close_record[k][71:8],
                                    close_record[k][7:4],
                                    close_record[k][3:0],
                                    load_present[k]};
    end
  end

  assign load_valid = close2_valid;
  assign load_row = close2_row;
  assign load_header = close2_key;
  assign map_write = close2_valid;
  assign map_write_row = close2_row;

  // Counter and busy outputs
  always_comb begin
    open_draws = '0;
    for (int s = 0; s < SETS; s++) begin
      if (set_valid[s]) begin
        open_draws[set_key[s][2:0]] = 1'b1;
      end
    end
    if (entry_valid && entry_quad) begin
      open_draws[entry_key[2:0]] = 1'b1;
    end
    if (skid_valid && skid_quad) begin
      open_draws[skid_key[2:0]] = 1'b1;
    end
  end

  assign quad_packed = place;
  assign warp_closed = close_now;
  assign warp_timeout = close_now & set_expired[close_index] & ~set_full[close_index] & ~filling[close_index] & ~conflict[close_index] & ~victim[close_index] & ~walking;
  assign close_draw = set_key[close_index][2:0];

endmodule
