// One-warp dispatch buffer.
// A closed warp is loaded whole and leaves as eight beats on consecutive
// cycles once fewer than CREDITS warps are outstanding at the core. The buffer
// takes the next warp in the cycle that its last beat moves to the output
// register, so back-to-back warps leave with no gap.
module lqp_dispatch
  import lqp_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            test_mode,

  input  logic [3:0]      cfg_credits,

  input  logic            load_valid,
  input  logic [5:0]      load_row,
  input  logic [20:0]     load_header,
  input  logic [7:0]      load_present,
  input  logic [8*52-1:0] load_beats,
  output logic            load_room,

  output logic            disp_valid,
  output logic [63:0]     disp_data,
  input  logic            disp_credit,

  output logic            warp_sent,
  output logic            warp_partial,
  output logic            beat_loaded,
  output logic [3:0]      beat_lanes
);

  logic            full;
  logic            sending;
  logic [2:0]      beat;
  logic [3:0]      outstanding;
  logic            start;
  logic            last_beat;
  logic            credit_returned;

  logic            buffer_clk;
  logic [5:0]      buffer_row;
  logic [20:0]     buffer_header;
  logic [7:0]      buffer_present;
  logic [8*52-1:0] buffer_beats;

  logic            out_valid;
  logic [63:0]     out_data;

  assign start = full & ~sending & (outstanding < cfg_credits);
  assign last_beat = sending & (beat == 3'd7);

  // Room for a load two cycles from now
  assign load_room = ~full | (sending & (beat >= 3'd5));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      full <= 1'b0;
      sending <= 1'b0;
      beat <= '0;
    end else begin
      if (load_valid) begin
        full <= 1'b1;
      end else if (last_beat) begin
        full <= 1'b0;
      end
      if (start) begin
        sending <= 1'b1;
        beat <= 3'd1;
      end else if (last_beat) begin
        sending <= 1'b0;
        beat <= '0;
      end else if (sending) begin
        beat <= beat + 3'd1;
      end
    end
  end

  // Credits in use
  // The credit pulse is registered at the pin, so a freed warp counts one
  // cycle later, which keeps the port off the send decision. A pulse counts
  // only while some warp whose beat 0 was sampled at an earlier edge has no
  // pulse yet. outstanding also holds the warp whose beat 0 is on the pins,
  // and the pulse registered a cycle ago has not been taken off yet.
  logic first_on_pins;
  logic credit_owed;

  assign first_on_pins = out_valid & out_data[DB_FIRST];
  assign credit_owed = outstanding > ({3'd0, first_on_pins} + {3'd0, credit_returned});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_returned <= 1'b0;
    end else begin
      credit_returned <= disp_credit & credit_owed;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= '0;
    end else if (start && !credit_returned) begin
      outstanding <= outstanding + 4'd1;
    end else if (!start && credit_returned) begin
      outstanding <= outstanding - 4'd1;
    end
  end

  // Warp buffer
  lqp_clock_gate u_gate (
    .clk         (clk),
    .enable      (load_valid),
    .test_enable (test_mode),
    .gated_clk   (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    buffer_row <= load_row;
    buffer_header <= load_header;
    buffer_present <= load_present;
    buffer_beats <= load_beats;
  end

  // Beat assembly
  logic [2:0]  index;
  logic [51:0] slot;
  logic [24:0] header_bits;
  logic [4:0]  header_field;

  assign index = start ? 3'd0 : beat;
  assign slot = buffer_present[index] ? buffer_beats[52*index+:52] : 52'd0;
  assign header_bits = {4'd0, buffer_header};
  assign header_field = (index < 3'd5) ? header_bits[5*index+:5] : 5'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_data <= '0;
    end else begin
      out_valid <= start | sending;
      if (start || sending) begin
        out_data <= {header_field, slot[51:12], slot[11:8], slot[7:4], slot[3:0], buffer_row, start};
      end
    end
  end

  assign disp_valid = out_valid & rst_n;
  assign disp_data = out_data;

  // Counter events, taken before the output register so that it drives
  // only the pins
  assign beat_loaded = start | sending;
  assign beat_lanes = slot[3:0];

  assign warp_sent = start;
  assign warp_partial = start & ~buffer_present[7];

endmodule
