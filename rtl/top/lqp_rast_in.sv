// Rasterizer input stage.
// We capture the 256-bit word next to the pins in a two-entry skid buffer
// behind a registered rast_ready, and pass it to a second skid buffer near
// the rate unit and the distributor. A word leaves that decision stage only
// when the rate unit holds a rate word for each tile it starts and every
// slice FIFO has room for its quads. After a core reset, each slice's quads
// are dropped up to its first tile_first quad.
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

  input  logic [2:0]   rate_words_held,
  input  logic [15:0]  slice_room,

  output logic         word_fire,
  output logic [255:0] word_data,
  output logic [11:0]  slice_quads
);

  // Pin stage
  // Words move on only against the registered ready of the decision stage.
  // The two stages lie a few hundred microns apart, and the fire decision
  // could not make the round trip in one cycle.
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

    starts = '0;
    quads = '0;
    for (int s = 0; s < 4; s++) begin
      slice = {word[64*s + FQ_TILE_Y], word[64*s + FQ_TILE_X]};
      if (word[64*s + FQ_VALID]) begin
        quads[3*slice +: 3] = quads[3*slice +: 3] + 3'd1;
        if (word[64*s + FQ_TILE_FIRST]) begin
          starts = starts + 3'd1;
        end
      end
    end
    return {starts, quads};
  endfunction

  // Summaries are taken from each pin entry before the read select, so the
  // wide select and the long wire to the decision stage carry no logic.
  logic [14:0] pin_head_summary;

  assign pin_head_summary = pin_read_index ? summary(pin_entry[1]) : summary(pin_entry[0]);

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
    end else begin
      head         <= pin_head;
      head_summary <= pin_head_summary;
    end
  end

  always_ff @(posedge second_clk) begin
    second         <= pin_head;
    second_summary <= pin_head_summary;
  end

  // Start-up drop
  logic [3:0] started;
  logic [3:0] started_next;

  always_comb begin
    logic [3:0] seen;
    logic [1:0] slice;
    logic       quad_valid;

    seen = started;
    word_data = head;
    slice_quads = '0;
    for (int s = 0; s < 4; s++) begin
      slice = {head[64*s + FQ_TILE_Y], head[64*s + FQ_TILE_X]};
      quad_valid = head[64*s + FQ_VALID];
      if (quad_valid && head[64*s + FQ_TILE_FIRST]) begin
        seen[slice] = 1'b1;
      end
      if (quad_valid && !seen[slice]) begin
        word_data[64*s + FQ_VALID] = 1'b0;
      end
      if (quad_valid && seen[slice]) begin
        slice_quads[3*slice +: 3] = slice_quads[3*slice +: 3] + 3'd1;
      end
    end
    started_next = seen;
  end

  // Leave only with rate words and FIFO room
  // Room is checked against the quad counts before the drop. They can only
  // be larger, and right after a reset the FIFOs are empty anyway.
  logic room_ok;

  always_comb begin
    room_ok = 1'b1;
    for (int k = 0; k < 4; k++) begin
      if ({1'b0, head_summary[3*k +: 3]} > slice_room[4*k +: 4]) begin
        room_ok = 1'b0;
      end
    end
  end

  assign word_fire = (count != 2'd0) && room_ok && (head_summary[14:12] <= rate_words_held);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started <= '0;
    end else if (word_fire) begin
      started <= started_next;
    end
  end

endmodule
