// Quad distributor.
// Each slice has an eight-entry FIFO that takes up to four quads a cycle in
// slot order. Room is reserved when a word leaves the input stage, so the
// quads still in the rate unit always find a free entry. A register stage per
// slice, placed at that slice's north edge, drives fq_valid and fq_data.
module lqp_distributor
  import lqp_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  input  logic         word_fire,
  input  logic [11:0]  slice_quads,
  output logic [15:0]  slice_room,

  input  logic         quad_valid,
  input  logic [255:0] quad_data,
  input  logic [7:0]   quad_rank,

  output logic [3:0]   fq_valid,
  input  logic [3:0]   fq_ready,
  output logic [255:0] fq_data
);

  for (genvar k = 0; k < 4; k++) begin : g_slice
    logic [63:0] entry [8];
    logic [2:0]  write_ptr;
    logic [2:0]  read_ptr;
    logic [3:0]  count;
    logic [3:0]  room;
    logic [2:0]  writes;
    logic [7:0]  entry_load;
    logic [63:0] entry_next [8];
    logic        pop;
    logic        stage_valid;
    logic [63:0] stage_data;

    // Writes in slot order, each at the write pointer plus its rank
    always_comb begin
      logic       for_slice;
      logic [2:0] target;

      writes = '0;
      entry_load = '0;
      for (int e = 0; e < 8; e++) begin
        entry_next[e] = quad_data[63:0];
      end
      for (int s = 0; s < 4; s++) begin
        for_slice = quad_data[64*s + FQ_VALID] &&
               ({quad_data[64*s + FQ_TILE_Y], quad_data[64*s + FQ_TILE_X]} == 2'(k));
        target = write_ptr + {1'b0, quad_rank[2*s +: 2]};
        if (for_slice) begin
          entry_load[target] = quad_valid;
          entry_next[target] = quad_data[64*s +: 64];
          writes = writes + {2'd0, quad_valid};
        end
      end
    end

    for (genvar e = 0; e < 8; e++) begin : g_entry
      logic        entry_clk;
      logic [63:0] stored;

      lqp_clock_gate u_gate (
        .clk         (clk),
        .enable      (entry_load[e]),
        .test_enable (test_mode),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        stored <= entry_next[e];
      end

      assign entry[e] = stored;
    end

    // Pointers and reserved room
    logic [3:0] room_taken;

    assign pop = (count != '0) && (!stage_valid || fq_ready[k]);
    assign room_taken = room - {1'b0, slice_quads[3*k +: 3]} + {3'd0, pop};

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_ptr <= '0;
        read_ptr  <= '0;
        count     <= '0;
        room      <= 4'd8;
      end else begin
        write_ptr <= write_ptr + writes;
        read_ptr  <= read_ptr + {2'd0, pop};
        count     <= count + {1'b0, writes} - {3'd0, pop};
        room      <= word_fire ? room_taken : room + {3'd0, pop};
      end
    end

    assign slice_room[4*k +: 4] = room;

    // Register stage at the slice
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stage_valid <= 1'b0;
      end else if (!stage_valid || fq_ready[k]) begin
        stage_valid <= count != '0;
      end
    end

    always_ff @(posedge clk) begin
      if (pop) begin
        stage_data <= entry[read_ptr];
      end
    end

    assign fq_valid[k] = stage_valid && rst_n;
    assign fq_data[64*k +: 64] = stage_data;
  end

endmodule
