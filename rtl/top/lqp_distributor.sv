// Quad distributor.
// Each slice has an eight-entry FIFO that takes up to four quads a cycle in
// slot order. The input stage reserves room before a word leaves it, and
// every pop goes back to it as a credit. A two-entry register
// stage per slice, placed at that slice's north edge, drives fq_valid and
// fq_data, and pops from the FIFO depend on its occupancy alone.
module lqp_distributor
  import lqp_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  output logic [3:0]   slice_pops,
  input  logic         flush_fired,
  output logic [3:0]   slice_flush,

  input  logic [3:0]   quad_valid,
  input  logic [255:0] quad_data,
  input  logic [7:0]   quad_rank,

  output logic [3:0]   fq_valid,
  input  logic [3:0]   fq_ready,
  output logic [255:0] fq_data
);

  // Words fired before a flush have their quads in the FIFOs three cycles
  // after the input stage reports the last of them.
  logic [2:0] flush_delay;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_delay <= '0;
    end else begin
      flush_delay <= {flush_delay[1:0], flush_fired};
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_slice
    logic [63:0] entry [8];
    logic [7:0]  write_slot;
    logic [7:0]  write_turn;
    logic [2:0]  read_ptr;
    logic [3:0]  count;
    logic [2:0]  writes;
    logic [7:0]  entry_load;
    logic [63:0] entry_next [8];
    logic        pop;

    // Writes in slot order
    // Entry e takes the slot whose rank is e less the write pointer. The
    // pointer is kept one-hot, so no adder lies ahead of the wide selects.
    always_comb begin
      logic [3:0] for_slice;
      logic [3:0] hit;

      writes = '0;
      for (int s = 0; s < 4; s++) begin
        for_slice[s] = quad_data[64*s + FQ_VALID] &&
                       ({quad_data[64*s + FQ_TILE_Y], quad_data[64*s + FQ_TILE_X]} == 2'(k));
        writes = writes + {2'd0, for_slice[s] && quad_valid[k]};
      end

      // At most one slot hits an entry, so the select is a plain AND-OR
      for (int e = 0; e < 8; e++) begin
        entry_next[e] = '0;
        for (int s = 0; s < 4; s++) begin
          hit[s] = for_slice[s] && write_slot[3'(e) - {1'b0, quad_rank[2*s +: 2]}];
          entry_next[e] = entry_next[e] | ({64{hit[s]}} & quad_data[64*s +: 64]);
        end
        entry_load[e] = quad_valid[k] && (hit != '0);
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

    // Output stage
    // The stage holds up to two quads, so the FIFO pops on the stage's own
    // count and fq_ready reaches only the count and two clock gate enables.
    // The gates are named stage_* to keep them in the band at the slice.
    logic [1:0]  stage_count;
    logic [63:0] stage_data;
    logic [63:0] stage_spare;
    logic        stage_take;
    logic        stage_load;
    logic        stage_spare_load;
    logic        stage_clk;
    logic        stage_spare_clk;

    assign write_turn = 8'(({write_slot, write_slot} << writes) >> 8);
    assign pop = (count != '0) && !stage_count[1];
    assign stage_take = fq_ready[k] && (stage_count != 2'd0);
    assign stage_load = (pop && (stage_count == 2'd0)) || (stage_take && (pop || stage_count[1]));
    assign stage_spare_load = pop && (stage_count == 2'd1) && !stage_take;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_slot <= 8'd1;
        read_ptr   <= '0;
        count      <= '0;
      end else begin
        write_slot <= write_turn;
        read_ptr   <= read_ptr + {2'd0, pop};
        count      <= count + {1'b0, writes} - {3'd0, pop};
      end
    end

    // Pops leave as they happen. The input stage registers them on arrival,
    // and a later flop here would lengthen the credit loop.
    assign slice_pops[k] = pop;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stage_count <= '0;
      end else begin
        stage_count <= stage_count + {1'b0, pop} - {1'b0, stage_take};
      end
    end

    lqp_clock_gate stage_gate (
      .clk         (clk),
      .enable      (stage_load),
      .test_enable (test_mode),
      .gated_clk   (stage_clk)
    );

    lqp_clock_gate stage_spare_gate (
      .clk         (clk),
      .enable      (stage_spare_load),
      .test_enable (test_mode),
      .gated_clk   (stage_spare_clk)
    );

    always_ff @(posedge stage_clk) begin
      stage_data <= stage_count[1] ? stage_spare : entry[read_ptr];
    end

    always_ff @(posedge stage_spare_clk) begin
      stage_spare <= entry[read_ptr];
    end

    assign fq_valid[k] = (stage_count != 2'd0) && rst_n;
    assign fq_data[64*k +: 64] = stage_data;

    // Flush behind the queued quads
    // The slice gets its flush pulse once every quad queued here for it at
    // that point has been taken.
    logic       flush_waiting;
    logic [3:0] flush_quads;
    logic [3:0] flush_quads_now;

    assign flush_quads_now = count + {2'd0, stage_count} - {3'd0, stage_take};

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        flush_waiting  <= 1'b0;
        flush_quads    <= '0;
        slice_flush[k] <= 1'b0;
      end else if (flush_delay[2]) begin
        flush_waiting  <= flush_quads_now != 4'd0;
        flush_quads    <= flush_quads_now;
        slice_flush[k] <= flush_quads_now == 4'd0;
      end else begin
        slice_flush[k] <= flush_waiting && stage_take && flush_quads == 4'd1;
        if (flush_waiting && stage_take) begin
          flush_waiting <= flush_quads != 4'd1;
          flush_quads   <= flush_quads - 4'd1;
        end
      end
    end
  end

endmodule
