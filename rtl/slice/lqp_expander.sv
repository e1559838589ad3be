// Warp-return expander.
// Returns are taken one at a time, their map rows are read and the returned
// lane mask is applied slot by slot. Each cycle one fine quad becomes a sample
// select beat, in slot order and row-major inside the coarse quad, and fine
// quads or slots with no written sample are skipped. The next row is read as
// soon as the current warp has loaded its last slot, and a row is freed when
// its last beat leaves, or right after the read when nothing is left to send.
// Beats go through a two-entry output buffer whose spare entry is bypassed
// when empty, so that ssel_ready only pops the buffer and expansion runs on
// the registered room flag.
module lqp_expander (
  input  logic          clk,
  input  logic          rst_n,

  input  logic          wret_valid,
  output logic          wret_ready,
  input  logic [39:0]   wret_data,

  output logic          ssel_valid,
  input  logic          ssel_ready,
  output logic [95:0]   ssel_data,

  output logic          map_read_request,
  output logic [5:0]    map_read_row,
  input  logic          map_read_grant,
  input  logic [1023:0] map_read_data,

  output logic          row_free,
  output logic [5:0]    row_free_row,
  output logic [2:0]    row_free_draw,

  output logic          return_taken,
  output logic          beat_taken
);

  function automatic logic [1:0] axis_log2(input logic [1:0] field);
    return (field == 2'd3) ? 2'd2 : field;
  endfunction

  // Return register
  logic        return_valid;
  logic        accept_ready;
  logic        accept_ready_pin;
  logic        accept;
  logic [5:0]  return_row;
  logic [31:0] return_lanes;
  logic        return_discard;

  // Row read from the map
  logic        data_valid;
  logic        data_take;
  logic        data_start;
  logic [5:0]  data_row;
  logic [31:0] data_lanes;

  // Warp being expanded
  logic [5:0]  warp_row;
  logic [31:0] warp_lanes;
  logic [2:0]  warp_draw;
  logic [1:0]  warp_x_log2;
  logic [1:0]  warp_y_log2;
  logic [1:0]  warp_samples_log2;
  logic [6:0]  warp_tile_x;
  logic [6:0]  warp_tile_y;
  logic [7:0]  slots_left;

  // Current slot
  logic        slot_valid;
  logic [2:0]  slot_index;
  logic [63:0] slot_cover;
  logic [3:0]  slot_qx;
  logic [3:0]  slot_qy;
  logic [15:0] quads_left;

  // Output buffer
  logic        out_valid;
  logic        out_held;
  logic [7:0]  out_held_group;
  logic        out_next;
  logic [67:0] out_data;
  logic        out_last;
  logic        spare_valid;
  logic [67:0] spare_data;
  logic        room;
  logic        out_load;
  logic [67:0] beat_data;
  logic [67:0] load_data;
  logic        generate_beat;

  assign accept = wret_valid & accept_ready;
  assign wret_ready = accept_ready_pin & rst_n;
  assign room = ~spare_valid;
  assign generate_beat = slot_valid & room;

  // Slots of the row just read that keep a written sample
  logic [7:0] slots_found;
  logic [2:0] read_draw;
  logic [1:0] read_x_log2;
  logic [1:0] read_y_log2;

  assign read_draw = map_read_data[91:89];
  assign read_x_log2 = axis_log2(map_read_data[93:92]);
  assign read_y_log2 = axis_log2(map_read_data[95:94]);

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      slots_found[k] = 1'b0;
      for (int l = 0; l < 4; l++) begin
        if (data_lanes[4*k+l] && (|map_read_data[128*k+73+4*l+:4])) begin
          slots_found[k] = map_read_data[128*k];
        end
      end
    end
  end

  // Beat of the next fine quad
  logic [3:0]  quad;
  logic [15:0] quads_after;
  logic [15:0] samples;
  logic [19:0] pixel_lanes;
  logic        final_quad;
  logic        final_beat;

  always_comb begin
    quad = '0;
    for (int f = 15; f >= 0; f--) begin
      if (quads_left[f]) begin
        quad = 4'(f);
      end
    end
    quads_after = quads_left;
    quads_after[quad] = 1'b0;
  end

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      logic [2:0] pixel_x;
      logic [2:0] pixel_y;
      logic       coarse_x;
      logic       coarse_y;
      logic [3:0] pixel_index;
      logic [3:0] bit_index;
      pixel_x = {quad[1:0], p[0]};
      pixel_y = {quad[3:2], p[1]};
      coarse_x = 1'(pixel_x >> warp_x_log2);
      coarse_y = 1'(pixel_y >> warp_y_log2);
      pixel_index = 4'((({1'b0, pixel_y} & ((4'd1 << warp_y_log2) - 4'd1)) << warp_x_log2) + ({1'b0, pixel_x} & ((4'd1 << warp_x_log2) - 4'd1)));
      for (int s = 0; s < 4; s++) begin
        bit_index = 4'((pixel_index << warp_samples_log2) + 4'(s));
        samples[4*p+s] = (s < (1 << warp_samples_log2)) & slot_cover[{coarse_y, coarse_x, bit_index}];
      end
      pixel_lanes[5*p+:5] = (|samples[4*p+:4]) ? {slot_index, coarse_y, coarse_x} : 5'd0;
    end
  end

  assign final_quad = (quads_after == 16'd0);
  assign final_beat = final_quad & (slots_left == 8'd0);

  // Slot loads
  logic         slot_frees;
  logic         free_last;
  logic         continue_warp;
  logic [7:0]   slots_open;
  logic [31:0]  load_lanes;
  logic [1:0]   load_x_log2;
  logic [1:0]   load_y_log2;
  logic [2:0]   next_index;
  logic [127:0] next_slot;
  logic [63:0]  next_cover;
  logic [15:0]  next_quads;
  logic [7:0]   slots_remaining;

  assign slot_frees = ~slot_valid | (room & final_quad);
  assign continue_warp = generate_beat & final_quad & (slots_left != 8'd0);
  assign free_last = out_held & ssel_ready & out_last;

  // A warp with nothing to send skips the slot register. It waits while a
  // last beat sits at the output, because that beat may free its own row in
  // the same cycle, and ssel_ready is kept off this path.
  assign data_take = data_valid & ((slots_found != 8'd0) ? slot_frees & ~continue_warp : ~(out_held & out_last));

  assign data_start = data_take & (slots_found != 8'd0);
  assign slots_open = data_start ? slots_found : slots_left;
  assign load_lanes = data_start ? data_lanes : warp_lanes;
  assign load_x_log2 = data_start ? read_x_log2 : warp_x_log2;
  assign load_y_log2 = data_start ? read_y_log2 : warp_y_log2;

  always_comb begin
    next_index = '0;
    for (int k = 7; k >= 0; k--) begin
      if (slots_open[k]) begin
        next_index = 3'(k);
      end
    end
  end

  assign next_slot = map_read_data[128*next_index+:128];

  always_comb begin
    next_quads = '0;
    for (int l = 0; l < 4; l++) begin
      next_cover[16*l+:16] = load_lanes[4*next_index+l] ? next_slot[9+16*l+:16] : 16'd0;
      for (int ly = 0; ly < 2; ly++) begin
        for (int lx = 0; lx < 2; lx++) begin
          int fx;
          int fy;
          fx = (load_x_log2 == 2'd2) ? 2*(l%2)+lx : ((load_x_log2 == 2'd1) ? (l%2) : 0);
          fy = (load_y_log2 == 2'd2) ? 2*(l/2)+ly : ((load_y_log2 == 2'd1) ? (l/2) : 0);
          if (load_lanes[4*next_index+l] && next_slot[73+4*l+2*ly+lx]) begin
            next_quads[4*fy+fx] = 1'b1;
          end
        end
      end
    end
  end

  assign slots_remaining = (data_start || continue_warp) ? slots_open & ~(8'd1 << next_index) : slots_left;

  // Map read
  // The map output holds the current row until the next read, so the next
  // row is read only once no slot of the current one is left to load.
  assign map_read_request = return_valid & ~(data_valid & ~data_take) & (slots_remaining == 8'd0);
  assign map_read_row = return_row;

  // Return and read stages
  // Both ready copies reset to 0, so wret_ready rises from its flop a cycle
  // after the reset ends, and the release never reaches the pin.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_valid <= 1'b0;
      accept_ready <= 1'b0;
      accept_ready_pin <= 1'b0;
      data_valid <= 1'b0;
    end else begin
      return_valid <= accept | (return_valid & ~map_read_grant);
      accept_ready <= ~(accept | (return_valid & ~map_read_grant));
      accept_ready_pin <= ~(accept | (return_valid & ~map_read_grant));
      data_valid <= map_read_grant | (data_valid & ~data_take);
    end
  end

  // The return register loads while it is empty, whether or not a return is
  // offered, so that each wret_data pin drives a single flop and wret_valid
  // stays off the enables. Discard clears every lane at the read.
  always_ff @(posedge clk) begin
    if (accept_ready) begin
      return_row <= wret_data[lqp_pkg::WR_WARP+:6];
      return_lanes <= wret_data[lqp_pkg::WR_LANES+:32];
      return_discard <= wret_data[lqp_pkg::WR_DISCARD];
    end
    if (map_read_grant) begin
      data_row <= return_row;
      data_lanes <= return_discard ? 32'd0 : return_lanes;
    end
  end

  // Warp header
  always_ff @(posedge clk) begin
    if (data_start) begin
      warp_row <= data_row;
      warp_lanes <= data_lanes;
      warp_draw <= read_draw;
      warp_x_log2 <= read_x_log2;
      warp_y_log2 <= read_y_log2;
      warp_samples_log2 <= (map_read_data[97:96] == 2'd3) ? 2'd2 : map_read_data[97:96];
      warp_tile_x <= map_read_data[104:98];
      warp_tile_y <= map_read_data[111:105];
    end
  end

  // Slot register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= 1'b0;
      slots_left <= '0;
    end else if (continue_warp || data_start) begin
      slot_valid <= 1'b1;
      slots_left <= slots_remaining;
    end else if (generate_beat && final_quad) begin
      slot_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (continue_warp || data_start) begin
      slot_index <= next_index;
      slot_cover <= next_cover;
      slot_qx <= next_slot[4:1];
      slot_qy <= next_slot[8:5];
      quads_left <= next_quads;
    end else if (generate_beat) begin
      quads_left <= quads_after;
    end
  end

  // Output buffer
  // out_valid and accept_ready_pin drive only the pins' reset gates, and
  // their copies serve the logic inside, so that the layout can size them.
  assign beat_data = {pixel_lanes,
                      samples,
                      slot_qy + {2'd0, quad[3:2]},
                      slot_qx + {2'd0, quad[1:0]},
                      warp_tile_y,
                      warp_tile_x,
                      warp_draw,
                      warp_row,
                      final_beat};

  assign out_load = ~out_held | ssel_ready;
  assign out_next = out_load ? spare_valid | generate_beat : out_held;
  assign out_last = out_data[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_held <= 1'b0;
      out_held_group <= '0;
      spare_valid <= 1'b0;
    end else begin
      out_valid <= out_next;
      out_held <= out_next;
      out_held_group <= {8{out_next}};
      spare_valid <= ~ssel_ready & (spare_valid | (generate_beat & out_held));
    end
  end

  // Each group of nine data bits has its own copy of the held flag, so that
  // ssel_ready drives a few gates and not the whole word. The data may change
  // while the output is empty.
  assign load_data = spare_valid ? spare_data : beat_data;

  always_ff @(posedge clk) begin
    for (int b = 0; b < 68; b++) begin
      if (ssel_ready || !out_held_group[b / 9]) begin
        out_data[b] <= load_data[b];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (generate_beat) begin
      spare_data <= beat_data;
    end
  end

  assign ssel_valid = out_valid & rst_n;
  assign ssel_data = {28'd0, out_data};

  // Counter events
  assign return_taken = accept;
  assign beat_taken = out_held & ssel_ready;

  // Row release
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_free <= 1'b0;
    end else begin
      row_free <= free_last | (data_take & ~data_start);
    end
  end

  // The row is picked by the held last beat, not by its pop, to keep
  // ssel_ready off these bits. Rows of empty warps wait for that beat anyway.
  always_ff @(posedge clk) begin
    if (out_held && out_last) begin
      row_free_row <= out_data[lqp_pkg::SS_WARP+:6];
      row_free_draw <= out_data[lqp_pkg::SS_DRAW+:3];
    end else begin
      row_free_row <= data_row;
      row_free_draw <= read_draw;
    end
  end

endmodule
