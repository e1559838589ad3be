// Rasterizer input stage.
// We capture the 256-bit word next to the pins in a two-entry skid buffer
// behind a registered rast_ready, and pass it to a second skid buffer where
// the fire decision is made. A word leaves only when the credits held here
// cover its tile starts (rate words) and its quads (FIFO entries of each
// slice), and the rate unit and the distributor hand the credits back as
// they use them. After a core reset, each slice's quads are dropped up to
// its first tile_first quad.
module lqp_rast_in
  import lqp_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         cfg_live,

  input  logic         rast_valid,
  output logic         rast_ready,
  input  logic [255:0] rast_data,

  input  logic [1:0]   rate_words_added,
  input  logic [3:0]   slice_pops,
  input  logic         cfg_flush,

  output logic         word_fire,
  output logic [255:0] word_data,
  output logic [23:0]  word_ranks,
  output logic [7:0]   held_draws,
  output logic         flush_fired
);

  // Pin stage
  // Words move on only against the registered ready of the decision stage,
  // which keeps the fire decision off the pin stage's paths.
  logic         pin_ready_q;
  logic [1:0]   pin_count;
  logic [1:0]   pin_count_next;
  logic         pin_write_index;
  logic         pin_read_index;
  logic [255:0] pin_entry [2];
  logic [255:0] pin_head;
  logic         pin_push;
  logic         pin_pop;
  logic         ready_q;

  assign pin_push = rast_valid && pin_ready_q;
  assign pin_pop = (pin_count != 2'd0) && ready_q;
  assign rast_ready = pin_ready_q;

  always_comb begin
    pin_count_next = pin_count;
    if (pin_push && !pin_pop) begin
      pin_count_next = pin_count + 2'd1;
    end else if (pin_pop && !pin_push) begin
      pin_count_next = pin_count - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_count       <= '0;
      pin_write_index <= 1'b0;
      pin_read_index  <= 1'b0;
      pin_ready_q     <= 1'b0;
    end else begin
      pin_count   <= pin_count_next;
      pin_ready_q <= cfg_live && (pin_count_next != 2'd2);
      if (pin_push) begin
        pin_write_index <= !pin_write_index;
      end
      if (pin_pop) begin
        pin_read_index <= !pin_read_index;
      end
    end
  end

  for (genvar e = 0; e < 2; e++) begin : g_pin_entry
    logic         entry_clk;
    logic [255:0] stored;

    lqp_clock_gate u_gate (
      .clk         (clk),
      .enable      (pin_push && (pin_write_index == 1'(e))),
      .test_enable (test_mode),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= rast_data;
    end

    assign pin_entry[e] = stored;
  end

  assign pin_head = pin_entry[pin_read_index];

  // Decision stage occupancy
  logic [1:0] count;
  logic [1:0] count_next;
  logic       push;
  logic       pop;

  assign push = pin_pop;
  assign pop = word_fire;

  always_comb begin
    count_next = count;
    if (push && !pop) begin
      count_next = count + 2'd1;
    end else if (pop && !push) begin
      count_next = count - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count   <= '0;
      ready_q <= 1'b0;
    end else begin
      count   <= count_next;
      ready_q <= count_next != 2'd2;
    end
  end

  // Tile starts and quads for each slice
  function automatic logic [14:0] summary(input logic [255:0] word);
    logic [2:0]  starts;
    logic [11:0] quads;
    logic [1:0]  slice;
    logic        valid;

    starts = '0;
    quads = '0;
    for (int s = 0; s < 4; s++) begin
      slice = {word[64*s + FQ_TILE_Y], word[64*s + FQ_TILE_X]};
      valid = word[64*s + FQ_VALID];
      starts = starts + {2'd0, valid && word[64*s + FQ_TILE_FIRST]};
      for (int k = 0; k < 4; k++) begin
        quads[3*k +: 3] = quads[3*k +: 3] + {2'd0, valid && (slice == 2'(k))};
      end
    end
    return {starts, quads};
  endfunction

  // Queue places of the tile starts
  // Bits 3:0 mark the slices whose tile starts in the word and bits 11:4
  // give each one's place among the word's starts. Bits 15:12 mark the
  // slots whose texel comes from a start in the word, and bits 23:16 give
  // that start's place. The rate unit adds its queue head to the places.
  function automatic logic [23:0] start_ranks(input logic [255:0] word);
    logic [1:0] slice [4];
    logic [3:0] start;
    logic [1:0] place [4];
    logic [3:0] load;
    logic [7:0] latest;
    logic [3:0] from_queue;
    logic [7:0] texel_rank;

    for (int s = 0; s < 4; s++) begin
      slice[s] = {word[64*s + FQ_TILE_Y], word[64*s + FQ_TILE_X]};
      start[s] = word[64*s + FQ_VALID] && word[64*s + FQ_TILE_FIRST];
    end

    place[0] = '0;
    for (int s = 1; s < 4; s++) begin
      place[s] = place[s-1] + {1'b0, start[s-1]};
    end

    load = '0;
    latest = '0;
    for (int k = 0; k < 4; k++) begin
      for (int s = 0; s < 4; s++) begin
        if (start[s] && (slice[s] == 2'(k))) begin
          load[k] = 1'b1;
          latest[2*k +: 2] = place[s];
        end
      end
    end

    from_queue = '0;
    texel_rank = '0;
    for (int s = 0; s < 4; s++) begin
      for (int j = 0; j <= s; j++) begin
        if (start[j] && (slice[j] == slice[s])) begin
          from_queue[s] = 1'b1;
          texel_rank[2*s +: 2] = place[j];
        end
      end
    end
    return {texel_rank, from_queue, latest, load};
  endfunction

  // Summaries are taken from each pin entry before the read select, so the
  // wide select and the long wire to the decision stage carry no logic.
  logic [14:0] pin_head_summary;
  logic [23:0] pin_head_ranks;

  assign pin_head_summary = pin_read_index ? summary(pin_entry[1]) : summary(pin_entry[0]);
  assign pin_head_ranks = pin_read_index ? start_ranks(pin_entry[1]) : start_ranks(pin_entry[0]);

  // Decision stage entries
  // The head word has its own register and its summary is worked out on the
  // way in, so the fire decision starts at flops and only reaches a few
  // enables. The second entry is written only while the head stays.
  logic         head_clk;
  logic         second_clk;
  logic [255:0] head;
  logic [255:0] second;
  logic [14:0]  head_summary;
  logic [14:0]  second_summary;
  logic [23:0]  head_ranks;
  logic [23:0]  second_ranks;

  lqp_clock_gate u_head_gate (
    .clk         (clk),
    .enable      ((pop && (count == 2'd2 || push)) || (push && count == 2'd0)),
    .test_enable (test_mode),
    .gated_clk   (head_clk)
  );

  lqp_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (push && count == 2'd1 && !pop),
    .test_enable (test_mode),
    .gated_clk   (second_clk)
  );

  always_ff @(posedge head_clk) begin
    if (count == 2'd2) begin
      head         <= second;
      head_summary <= second_summary;
      head_ranks   <= second_ranks;
    end else begin
      head         <= pin_head;
      head_summary <= pin_head_summary;
      head_ranks   <= pin_head_ranks;
    end
  end

  always_ff @(posedge second_clk) begin
    second         <= pin_head;
    second_summary <= pin_head_summary;
    second_ranks   <= pin_head_ranks;
  end

  assign word_ranks = head_ranks;

  // Start-up drop
  logic [11:0] dropped;
  logic [3:0]  started;
  logic [3:0]  started_next;

  always_comb begin
    logic [3:0] seen;
    logic [1:0] slice;
    logic       quad_valid;

    seen = started;
    word_data = head;
    dropped = '0;
    for (int s = 0; s < 4; s++) begin
      slice = {head[64*s + FQ_TILE_Y], head[64*s + FQ_TILE_X]};
      quad_valid = head[64*s + FQ_VALID];
      if (quad_valid && head[64*s + FQ_TILE_FIRST]) begin
        seen[slice] = 1'b1;
      end
      if (quad_valid && !seen[slice]) begin
        word_data[64*s + FQ_VALID] = 1'b0;
        dropped[3*slice +: 3] = dropped[3*slice +: 3] + 3'd1;
      end
    end
    started_next = seen;
  end

  // Credits
  // Pops are registered on arrival, because the distributor lies a few
  // hundred microns away. The rate unit's count of added words comes from its
  // own flop and is used as it arrives, so a rate word sent with its tile's
  // first quad is still in time. Room is taken for every quad of the word,
  // and the dropped ones are handed back a cycle later to keep the drop logic
  // off the fire path. The checks count the returns of the cycle too, to keep
  // the credit loops short.
  logic [3:0]  pops_return;
  logic [11:0] drop_return;
  logic [2:0]  rate_credit;
  logic [3:0]  room [4];
  logic [3:0]  room_kept [4];
  logic [3:0]  room_taken [4];
  logic [2:0]  rate_kept;
  logic [2:0]  rate_taken;
  logic        room_ok;

  // Returns are summed ahead of the fire decision, which then only picks
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      room_kept[k] = room[k] + {3'd0, pops_return[k]} + {1'b0, drop_return[3*k +: 3]};
      room_taken[k] = room_kept[k] - {1'b0, head_summary[3*k +: 3]};
    end
    rate_kept = rate_credit + {1'b0, rate_words_added};
    rate_taken = rate_kept - head_summary[14:12];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pops_return  <= '0;
      drop_return  <= '0;
      rate_credit  <= '0;
      for (int k = 0; k < 4; k++) begin
        room[k] <= 4'd8;
      end
    end else begin
      pops_return  <= slice_pops;
      drop_return  <= word_fire ? dropped : '0;
      rate_credit  <= word_fire ? rate_taken : rate_kept;
      for (int k = 0; k < 4; k++) begin
        room[k] <= word_fire ? room_taken[k] : room_kept[k];
      end
    end
  end

  always_comb begin
    room_ok = 1'b1;
    for (int k = 0; k < 4; k++) begin
      if ({1'b0, head_summary[3*k +: 3]} > room_kept[k]) begin
        room_ok = 1'b0;
      end
    end
  end

  assign word_fire = (count != 2'd0) && room_ok && (head_summary[14:12] <= rate_kept);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started <= '0;
    end else if (word_fire) begin
      started <= started_next;
    end
  end

  // Draws of the held words
  function automatic logic [7:0] word_draws(input logic [255:0] word);
    logic [7:0] draws;

    draws = '0;
    for (int s = 0; s < 4; s++) begin
      if (word[64*s + FQ_VALID]) begin
        draws[word[64*s + FQ_DRAW +: 3]] = 1'b1;
      end
    end
    return draws;
  endfunction

  always_comb begin
    held_draws = '0;
    for (int e = 0; e < 2; e++) begin
      if (pin_count == 2'd2 || (pin_count == 2'd1 && pin_read_index == 1'(e))) begin
        held_draws = held_draws | word_draws(pin_entry[e]);
      end
    end
    if (count != 2'd0) begin
      held_draws = held_draws | word_draws(head);
    end
    if (count == 2'd2) begin
      held_draws = held_draws | word_draws(second);
    end
  end

  // Flush behind the held words
  // A flush applies after every word held here when it arrives. We count
  // those words down as they fire and then tell the distributor, which waits
  // for their quads in its own queues.
  logic       flush_waiting;
  logic [2:0] flush_words;
  logic [2:0] flush_words_now;

  assign flush_words_now = {1'b0, pin_count} + {1'b0, count} - {2'd0, word_fire};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_waiting <= 1'b0;
      flush_words   <= '0;
      flush_fired   <= 1'b0;
    end else if (cfg_flush) begin
      flush_waiting <= flush_words_now != 3'd0;
      flush_words   <= flush_words_now;
      flush_fired   <= flush_words_now == 3'd0;
    end else begin
      flush_fired <= flush_waiting && word_fire && flush_words == 3'd1;
      if (flush_waiting && word_fire) begin
        flush_waiting <= flush_words != 3'd1;
        flush_words   <= flush_words - 3'd1;
      end
    end
  end

endmodule
