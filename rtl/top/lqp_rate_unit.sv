// Rate word ring and rate combiner.
// Rate words are kept in a 512-word ring split over two single-port banks
// (even and odd ring addresses), and a four-word prefetch queue in front of
// it serves up to four tile starts in one cycle. Each slice keeps the rate
// word of its current tile. A departing word is registered once more here,
// and for every quad we pick the texel, apply the draw's two combiner ops and
// the sample clamp, and register the result. Words added to the queue go back
// to the input stage as credits.
module lqp_rate_unit
  import lqp_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         cfg_live,
  input  logic [95:0]  draw_table,

  input  logic         rtex_valid,
  output logic         rtex_ready,
  input  logic [63:0]  rtex_data,

  input  logic         word_fire,
  input  logic [255:0] word_data,
  input  logic [23:0]  word_ranks,
  output logic [1:0]   rate_words_added,

  output logic [3:0]   quad_valid,
  output logic [255:0] quad_data,
  output logic [7:0]   quad_rank
);

  // Rate word input register
  logic        ready_q;
  logic        in_valid;
  logic [63:0] in_word;
  logic        take;

  assign take = rtex_valid && ready_q;
  assign rtex_ready = ready_q;

  // Taken every cycle with no enable, to keep the pin path short. Only a
  // cycle with in_valid set uses it.
  always_ff @(posedge clk) begin
    in_word <= rtex_data;
  end

  // Ring pointers and prefetch queue state
  logic [8:0]  write_addr;
  logic [8:0]  read_addr;
  logic [9:0]  stored;
  logic [9:0]  stored_next;
  logic [1:0]  in_flight;
  logic        in_flight_bank;
  logic        ring_select;
  logic [2:0]  queued;
  logic [63:0] queue [4];
  logic [2:0]  room;
  logic [2:0]  queued_next;
  logic        bypass;
  logic        write_ram;
  logic        read_first;
  logic        read_second;
  logic [1:0]  read_count;

  // The queue's free places are kept in a register of their own (room), so
  // the read decision starts at flops.

  // A word goes straight to the queue when the ring holds nothing older
  assign bypass = in_valid && (stored == '0) && (in_flight == '0) && (queued != 3'd4);
  assign write_ram = in_valid && !bypass;

  // Reads stay in ring order and give way to the write on their bank
  assign read_first = (stored != '0) && (room != '0) && !(write_ram && (write_addr[0] == read_addr[0]));
  assign read_second = read_first && (stored >= 10'd2) && (room >= 3'd2) && !(write_ram && (write_addr[0] != read_addr[0]));
  assign read_count = {1'b0, read_first} + {1'b0, read_second};

  // Every outcome is worked out ahead of the read decision, which only picks
  // one. The steps are written bit by bit, because synthesis folds written
  // sums back into a single adder behind the choice.
  function automatic logic [9:0] step_up(input logic [9:0] value);
    logic carry;

    carry = 1'b1;
    for (int i = 0; i < 10; i++) begin
      step_up[i] = value[i] ^ carry;
      carry = carry & value[i];
    end
  endfunction

  function automatic logic [9:0] step_down(input logic [9:0] value);
    logic borrow;

    borrow = 1'b1;
    for (int i = 0; i < 10; i++) begin
      step_down[i] = value[i] ^ borrow;
      borrow = borrow & !value[i];
    end
  endfunction

  logic [9:0] stored_up;
  logic [9:0] stored_down;
  logic [8:0] pairs_down;
  logic [9:0] stored_down_two;

  assign stored_up = step_up(stored);
  assign stored_down = step_down(stored);
  assign pairs_down = 9'(step_down({1'b0, stored[9:1]}));
  assign stored_down_two = {pairs_down[8:0], stored[0]};

  always_comb begin
    case ({write_ram, read_count})
      3'b100:  stored_next = stored_up;
      3'b001:  stored_next = stored_down;
      3'b010:  stored_next = stored_down_two;
      3'b110:  stored_next = stored_down;
      default: stored_next = stored;
    endcase
  end

  // Banks
  logic [63:0] bank_data [2];

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic       bank_write;
    logic       bank_read;
    logic [7:0] bank_addr;

    assign bank_write = write_ram && (write_addr[0] == 1'(b));
    assign bank_read = (read_first && (read_addr[0] == 1'(b))) || (read_second && (read_addr[0] != 1'(b)));

    always_comb begin
      if (bank_write) begin
        bank_addr = write_addr[8:1];
      end else if (read_addr[0] == 1'(b)) begin
        bank_addr = read_addr[8:1];
      end else begin
        // Second word of the pair
        bank_addr = read_addr[8:1] + 8'(read_addr[0]);
      end
    end

    lqp_rate_ram u_ram (
      .clk        (clk),
      .enable     (bank_write || bank_read),
      .write      (bank_write),
      .addr       (bank_addr),
      .write_data (in_word),
      .read_data  (bank_data[b])
    );
  end

  // Word stage
  // The departing word is registered here, in the north-west, after its
  // climb from the input corner. The queue pop, the texel select and the
  // first op all start from this copy, so no logic rides on the long wire.
  logic         word_stage_clk;
  logic         word_stage_valid;
  logic [255:0] word_stage;
  logic [23:0]  word_stage_ranks;

  lqp_clock_gate u_word_stage_gate (
    .clk         (clk),
    .enable      (word_fire),
    .test_enable (test_mode),
    .gated_clk   (word_stage_clk)
  );

  always_ff @(posedge word_stage_clk) begin
    word_stage       <= word_data;
    word_stage_ranks <= word_ranks;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_stage_valid <= 1'b0;
    end else begin
      word_stage_valid <= word_fire;
    end
  end

  // Tile starts in the staged word
  logic [2:0] tile_starts;

  always_comb begin
    tile_starts = '0;
    for (int s = 0; s < 4; s++) begin
      if (word_stage[64*s + FQ_VALID] && word_stage[64*s + FQ_TILE_FIRST]) begin
        tile_starts = tile_starts + 3'd1;
      end
    end
  end

  // Queue update
  // Pops only move the head pointer, so the queue words never wait on them.
  logic [1:0]  queue_head;
  logic [1:0]  queue_tail;
  logic [2:0]  pop_count;
  logic [1:0]  append_count;
  logic [63:0] append_first;
  logic [63:0] append_second;

  assign queue_tail = queue_head + queued[1:0];
  assign queued_next = queued - pop_count + {1'b0, append_count};
  assign pop_count = word_stage_valid ? tile_starts : 3'd0;
  assign append_count = bypass ? 2'd1 : in_flight;
  // Nothing is in flight whenever a word is bypassed. The select has its own
  // flop because it fans out to the whole word.
  assign append_first = ring_select ? bank_data[in_flight_bank] : in_word;
  assign append_second = bank_data[!in_flight_bank];

  for (genvar i = 0; i < 4; i++) begin : g_queue
    logic        first_here;
    logic        second_here;
    logic        word_clk;
    logic [63:0] word;

    assign first_here = (append_count != 2'd0) && (queue_tail == 2'(i));
    assign second_here = (append_count == 2'd2) && (queue_tail + 2'd1 == 2'(i));

    lqp_clock_gate u_gate (
      .clk         (clk),
      .enable      (first_here || second_here),
      .test_enable (test_mode),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word <= first_here ? append_first : append_second;
    end

    assign queue[i] = word;
  end

  // rtex_ready stops at 509 stored words, because the input register, a word
  // accepted in the same cycle and one write under way still need their
  // places in the ring. The registered count is compared, not the next one,
  // to keep the ring update off this path.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q        <= 1'b0;
      in_valid       <= 1'b0;
      write_addr     <= '0;
      read_addr      <= '0;
      stored         <= '0;
      in_flight      <= '0;
      in_flight_bank <= 1'b0;
      ring_select    <= 1'b0;
      queued         <= '0;
      room           <= 3'd4;
      queue_head     <= '0;
    end else begin
      ready_q        <= cfg_live && (stored < 10'd509);
      in_valid       <= take;
      write_addr     <= write_addr + {8'd0, in_valid};
      read_addr      <= read_addr + {7'd0, read_count} + {8'd0, bypass};
      stored         <= stored_next;
      in_flight      <= read_count;
      in_flight_bank <= read_addr[0];
      ring_select    <= read_count != '0;
      queued         <= queued_next;
      room           <= 3'd4 - queued_next - {1'b0, read_count};
      queue_head     <= queue_head + pop_count[1:0];
    end
  end

  // Words added to the queue, returned to the input stage as credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rate_words_added <= '0;
    end else begin
      rate_words_added <= append_count;
    end
  end

  // Rate word of each quad
  logic [63:0] current [4];
  logic [63:0] current_next [4];
  logic [3:0]  current_load;
  logic [3:0]  texel [4];

  always_comb begin
    logic [1:0] slice;
    logic [3:0] position;

    current_load = word_stage_ranks[3:0];
    for (int k = 0; k < 4; k++) begin
      current_next[k] = queue[queue_head + word_stage_ranks[4 + 2*k +: 2]];
    end
    for (int s = 0; s < 4; s++) begin
      slice = {word_stage[64*s + FQ_TILE_Y], word_stage[64*s + FQ_TILE_X]};

      // Texel first, then the word, to keep the wide select off the path
      position = {word_stage[64*s + FQ_QY + 2 +: 2], word_stage[64*s + FQ_QX + 2 +: 2]};
      if (word_stage_ranks[12 + s]) begin
        texel[s] = queue[queue_head + word_stage_ranks[16 + 2*s +: 2]][4*position +: 4];
      end else begin
        texel[s] = current[slice][4*position +: 4];
      end
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_current
    logic        current_clk;
    logic [63:0] word;

    lqp_clock_gate u_gate (
      .clk         (clk),
      .enable      (word_stage_valid && current_load[k]),
      .test_enable (test_mode),
      .gated_clk   (current_clk)
    );

    always_ff @(posedge current_clk) begin
      word <= current_next[k];
    end

    assign current[k] = word;
  end

  // Combiner
  function automatic logic [1:0] axis(input logic [1:0] value);
    return (value == 2'd3) ? 2'd2 : value;
  endfunction

  function automatic logic [1:0] combine(input logic [2:0] op, input logic [1:0] a, input logic [1:0] b);
    logic [2:0] sum;

    sum = {1'b0, a} + {1'b0, b};
    case (op)
      OP_REPLACE: return b;
      OP_MIN:     return (a < b) ? a : b;
      OP_MAX:     return (a > b) ? a : b;
      OP_MUL:     return (sum > 3'd2) ? 2'd2 : sum[1:0];
      default:    return a;
    endcase
  endfunction

  // First op ahead of stage A
  logic [3:0] first_rate [4];
  logic [2:0] second_op [4];
  logic [1:0] samples [4];

  always_comb begin
    logic [11:0] draw;

    for (int s = 0; s < 4; s++) begin
      draw = draw_table[12*word_stage[64*s + FQ_DRAW +: 3] +: 12];
      first_rate[s][1:0] = combine(draw[6:4], axis(draw[1:0]), axis(word_stage[64*s + FQ_RATE +: 2]));
      first_rate[s][3:2] = combine(draw[6:4], axis(draw[3:2]), axis(word_stage[64*s + FQ_RATE + 2 +: 2]));
      second_op[s] = draw[9:7];
      samples[s] = axis(draw[11:10]);
    end
  end

  // Stage A
  logic        stage_a_valid;
  logic        stage_a_clk;
  logic [53:0] stage_a_fields [4];
  logic [3:0]  stage_a_rate [4];
  logic [3:0]  stage_a_texel [4];
  logic [2:0]  stage_a_op [4];
  logic [1:0]  stage_a_samples [4];

  lqp_clock_gate u_stage_a_gate (
    .clk         (clk),
    .enable      (word_stage_valid),
    .test_enable (test_mode),
    .gated_clk   (stage_a_clk)
  );

  always_ff @(posedge stage_a_clk) begin
    for (int s = 0; s < 4; s++) begin
      stage_a_fields[s]  <= {word_stage[64*s + FQ_PRIM +: 48], word_stage[64*s +: 6]};
      stage_a_rate[s]    <= first_rate[s];
      stage_a_texel[s]   <= texel[s];
      stage_a_op[s]      <= second_op[s];
      stage_a_samples[s] <= samples[s];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_a_valid <= 1'b0;
    end else begin
      stage_a_valid <= word_stage_valid;
    end
  end

  // Second op and clamp
  logic [255:0] combined;

  always_comb begin
    logic [1:0] x;
    logic [1:0] y;

    for (int s = 0; s < 4; s++) begin
      x = combine(stage_a_op[s], stage_a_rate[s][1:0], axis(stage_a_texel[s][1:0]));
      y = combine(stage_a_op[s], stage_a_rate[s][3:2], axis(stage_a_texel[s][3:2]));

      // Clamp
      if (x == 2'd2 && y == 2'd0) begin
        x = 2'd1;
      end else if (y == 2'd2 && x == 2'd0) begin
        y = 2'd1;
      end

      // This is the halving loop worked out for each sample count. At 4
      // samples no axis can stay at 4, and at 2 samples only 4x4 is too
      // large and loses x first.
      if (stage_a_samples[s] == 2'd2) begin
        x = (x == 2'd2) ? 2'd1 : x;
        y = (y == 2'd2) ? 2'd1 : y;
      end else if (stage_a_samples[s] == 2'd1 && x == 2'd2 && y == 2'd2) begin
        x = 2'd1;
      end

      combined[64*s +: 64] = {4'd0, stage_a_samples[s], stage_a_fields[s][53:6], y, x, stage_a_fields[s][5:0]};
    end
  end

  // Place of each quad among the word's quads for its slice
  logic [7:0] rank;

  always_comb begin
    logic [1:0] slice;
    logic [1:0] seen [4];

    for (int k = 0; k < 4; k++) begin
      seen[k] = '0;
    end
    // Stage A leaves out the four rate bits, so the tile fields sit four places lower
    for (int s = 0; s < 4; s++) begin
      slice = {stage_a_fields[s][FQ_TILE_Y - 4], stage_a_fields[s][FQ_TILE_X - 4]};
      rank[2*s +: 2] = seen[slice];
      if (stage_a_fields[s][FQ_VALID]) begin
        seen[slice] = seen[slice] + 2'd1;
      end
    end
  end

  // Stage B: combined quads
  logic stage_b_clk;

  lqp_clock_gate u_stage_b_gate (
    .clk         (clk),
    .enable      (stage_a_valid),
    .test_enable (test_mode),
    .gated_clk   (stage_b_clk)
  );

  always_ff @(posedge stage_b_clk) begin
    quad_data <= combined;
    quad_rank <= rank;
  end

  // One valid copy per slice FIFO, to split the fan-out
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quad_valid <= '0;
    end else begin
      quad_valid <= {4{stage_a_valid}};
    end
  end

endmodule
