// Scoreboard for one slice's dispatch, return and sample select ports
module lqp_slice_checker (
  input logic        clk,
  input logic        rst_n,
  input logic [1:0]  slice_index,
  input logic        disp_valid,
  input logic [63:0] disp_data,
  input logic        disp_credit,
  input logic        wret_valid,
  input logic        wret_ready,
  input logic [39:0] wret_data,
  input logic        ssel_valid,
  input logic        ssel_ready,
  input logic [95:0] ssel_data
);
  import lqp_model::*;

  // Statistics, compared with the block's own counters
  longint warps_dispatched;
  longint warps_partial;
  longint lanes_dispatched;
  longint quads_dispatched;
  longint warps_returned;
  longint beats_sent;
  longint latency_checked;
  int latency_worst;
  int rows_peak;
  int credits_peak;

  // Dispatch state
  int beat_count;
  bit first_beat;
  logic [63:0] beats [8];
  int outstanding;
  bit row_busy [64];
  coarse_quad row_quads [64][8];
  int rows_in_use;

  // Return and select state
  select_beat expected [$];
  int expected_warps [$];
  int beats_left [$];
  bit latency_armed;
  longint latency_start;

  longint last_arrival [int];

  initial begin
    clear_counts();
    clear_state();
  end

  function automatic void clear_counts();
    warps_dispatched = 0;
    warps_partial = 0;
    lanes_dispatched = 0;
    quads_dispatched = 0;
    warps_returned = 0;
    beats_sent = 0;
    latency_checked = 0;
    latency_worst = 0;
    rows_peak = 0;
    credits_peak = 0;
  endfunction

  function automatic void clear_state();
    beat_count = 0;
    outstanding = 0;
    rows_in_use = 0;
    for (int r = 0; r < 64; r++)
      row_busy[r] = 0;
    expected.delete();
    expected_warps.delete();
    beats_left.delete();
    latency_armed = 0;
    last_arrival.delete();
  endfunction

  function automatic void publish();
    stats[slice_index].warps_dispatched = warps_dispatched;
    stats[slice_index].warps_partial = warps_partial;
    stats[slice_index].lanes_dispatched = lanes_dispatched;
    stats[slice_index].quads_dispatched = quads_dispatched;
    stats[slice_index].warps_returned = warps_returned;
    stats[slice_index].beats_sent = beats_sent;
    stats[slice_index].latency_checked = latency_checked;
    stats[slice_index].latency_worst = latency_worst;
    stats[slice_index].rows_peak = rows_peak;
    stats[slice_index].rows_in_use = rows_in_use;
    stats[slice_index].credits_peak = credits_peak;
    stats[slice_index].outstanding = outstanding;
    stats[slice_index].expected_beats = expected.size();
  endfunction

  function automatic string name();
    return $sformatf("slice %0d", slice_index);
  endfunction

  function automatic void free_row(int warp);
    if (row_busy[warp]) begin
      row_busy[warp] = 0;
      rows_in_use--;
    end
  endfunction

  // Whole warp, once its eighth beat is in
  function automatic void take_warp();
    logic [24:0] header;
    int warp;
    int draw;
    logic [3:0] rate;
    int tile_x;
    int tile_y;
    int quads;
    bit empty_seen;
    longint previous_order;
    slice_model slice;

    slice = model.slices[slice_index];
    for (int k = 0; k < 5; k++)
      header[k * 5 +: 5] = beats[k][63:59];
    draw = int'(header[2:0]);
    rate = header[6:3];
    tile_x = int'(header[13:7]);
    tile_y = int'(header[20:14]);
    warp = int'(beats[0][6:1]);
    check("beat format", header[24:21] == 0, $sformatf("%s warp %0d header reserved bits %h", name(), warp, header[24:21]));
    for (int k = 5; k < 8; k++)
      check("beat format", beats[k][63:59] == 0, $sformatf("%s warp %0d beat %0d header bits not 0", name(), warp, k));

    check("map rows", !row_busy[warp], $sformatf("%s warp %0d dispatched while its row is still in use", name(), warp));
    if (!row_busy[warp]) begin
      row_busy[warp] = 1;
      rows_in_use++;
      if (rows_in_use > rows_peak)
        rows_peak = rows_in_use;
    end

    quads = 0;
    empty_seen = 0;
    previous_order = -1;
    for (int k = 0; k < 8; k++) begin
      logic [3:0] lanes;
      int qx;
      int qy;
      int prim;
      int match;
      lanes = beats[k][10:7];
      qx = int'(beats[k][14:11]);
      qy = int'(beats[k][18:15]);
      prim = int'(beats[k][28:19]);
      row_quads[warp][k] = null;
      if (lanes == 0) begin
        empty_seen = 1;
        continue;
      end
      check("beat format", !empty_seen, $sformatf("%s warp %0d slot %0d holds a quad after an empty slot", name(), warp, k));
      for (int l = 1; l < 4; l++)
        check("beat format", int'(beats[k][19 + 10 * l +: 10]) == prim,
              $sformatf("%s warp %0d slot %0d lane %0d primitive differs", name(), warp, k, l));
      match = -1;
      foreach (slice.pending[i]) begin
        coarse_quad quad;
        quad = slice.pending[i];
        if (quad.tile_x == tile_x && quad.tile_y == tile_y && quad.draw == draw && quad.rate == rate &&
            quad.qx == qx && quad.qy == qy && quad.prim == prim && quad.lanes() == lanes) begin
          match = i;
          break;
        end
      end
      check("packing", match >= 0,
            $sformatf("%s warp %0d slot %0d: no such coarse quad expected (tile (%0d,%0d) draw %0d rate %h prim %0d at (%0d,%0d) lanes %b); %0d pending, first: %s",
                      name(), warp, k, tile_x, tile_y, draw, rate, prim, qx, qy, lanes, slice.pending.size(),
                      slice.pending.size() > 0 ? slice.pending[0].describe() : "none"));
      if (match >= 0) begin
        coarse_quad quad;
        quad = slice.pending[match];
        for (int i = 0; i < match; i++)
          check("ordering", !slice.pending[i].overlaps_quad(quad),
                $sformatf("%s warp %0d slot %0d overtakes an older overlapping quad: %s", name(), warp, k,
                          slice.pending[i].describe()));
        check("packing", quad.order > previous_order,
              $sformatf("%s warp %0d slot %0d out of packing order", name(), warp, k));
        previous_order = quad.order;
        slice.pending.delete(match);
        row_quads[warp][k] = quad;
        quads++;
        lanes_dispatched += $countones(lanes);
      end
    end
    check("packing", quads > 0, $sformatf("%s warp %0d dispatched with no quad", name(), warp));
    warps_dispatched++;
    quads_dispatched += quads;
    if (quads < 8)
      warps_partial++;
  endfunction

  // Return accepted: queue the beats that the return must give
  function automatic void take_return(logic [39:0] record);
    int warp;
    select_beat beats_of_warp [$];
    warp = int'(record[5:0]);
    warps_returned++;
    check("returns", row_busy[warp], $sformatf("%s return of warp %0d that is not outstanding", name(), warp));
    if (!row_busy[warp])
      return;
    if (!record[38]) begin
      for (int k = 0; k < 8; k++)
        if (row_quads[warp][k] != null)
          expand(row_quads[warp][k], k, record[6 + 4 * k +: 4], warp, beats_of_warp);
    end
    if (beats_of_warp.size() == 0) begin
      free_row(warp);
      return;
    end
    beats_of_warp[$].data[0] = 1'b1;
    if (expected.size() == 0 && ssel_ready) begin
      latency_armed = 1;
      latency_start = cycle;
    end
    foreach (beats_of_warp[i])
      expected.push_back(beats_of_warp[i]);
    expected_warps.push_back(warp);
    beats_left.push_back(beats_of_warp.size());
  endfunction

  function automatic void take_select(logic [95:0] data);
    select_beat want;
    int warp;
    beats_sent++;
    check("select beats", expected.size() > 0, $sformatf("%s select beat with none expected: %h", name(), data));
    if (expected.size() == 0)
      return;
    want = expected.pop_front();
    warp = expected_warps[0];
    check("select beats", data[67:0] == want.data[67:0] && data[95:68] == 0,
          $sformatf("%s warp %0d select beat\n    seen     %h\n    expected %h", name(), warp, data, want.data));

    // Pixel order against arrival
    for (int p = 0; p < 4; p++) begin
      if (want.arrival[p] >= 0) begin
        int key;
        key = ((int'(want.data[23:17]) * 128 + int'(want.data[16:10])) * 32 +
               int'(want.data[31:28]) * 2 + p / 2) * 32 + int'(want.data[27:24]) * 2 + p % 2;
        if (last_arrival.exists(key))
          check("ordering", want.arrival[p] > last_arrival[key],
                $sformatf("%s pixel of quad (%0d,%0d) selected out of arrival order", name(),
                          want.data[27:24], want.data[31:28]));
        last_arrival[key] = want.arrival[p];
      end
    end

    if (latency_bound > 0)
      check("timeout", cycle - want.last_accept <= latency_bound,
            $sformatf("%s quad (%0d,%0d) selected %0d cycles after it was accepted (bound %0d)", name(),
                      want.data[27:24], want.data[31:28], cycle - want.last_accept, latency_bound));

    beats_left[0]--;
    if (beats_left[0] == 0) begin
      free_row(warp);
      void'(expected_warps.pop_front());
      void'(beats_left.pop_front());
    end
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      if (judging) begin
        check("reset handshakes", !disp_valid, $sformatf("%s dispatch valid in reset", name()));
        check("reset handshakes", !(wret_valid && wret_ready), $sformatf("%s warp return accepted in reset", name()));
        check("reset handshakes", !(ssel_valid && ssel_ready), $sformatf("%s select beat sent in reset", name()));
      end
      clear_state();
      clear_counts();
    end else if (judging) begin
      // Return first, so a warp whose predecessor ends this cycle is not timed
      if (wret_valid && wret_ready)
        take_return(wret_data);

      // Return to first select, under a ready consumer and no other expansion
      if (latency_armed) begin
        if (!ssel_ready)
          latency_armed = 0;
        else if (ssel_valid) begin
          int latency;
          latency = int'(cycle - latency_start);
          latency_checked++;
          if (latency > latency_worst)
            latency_worst = latency;
          assert (latency <= 5)
            check("return latency", 1, "");
          else
            check("return latency", 0, $sformatf("%s first select beat %0d cycles after the return", name(), latency));
          latency_armed = 0;
        end else if (cycle - latency_start >= 5) begin
          assert (0)
          else
            check("return latency", 0, $sformatf("%s no select beat within 5 cycles of a return", name()));
          latency_armed = 0;
        end
      end

      if (ssel_valid && ssel_ready)
        take_select(ssel_data);

      // Dispatch beats and credits
      // A pulse at the edge of a warp's beat 0 counts for an older warp only, so it is
      // applied after the credit check of that beat and before the new warp is counted.
      first_beat = 0;
      if (disp_valid) begin
        if (beat_count == 0) begin
          check("beat format", disp_data[0], $sformatf("%s dispatch beat without first outside a warp", name()));
          check("credits", outstanding < credit_limit,
                $sformatf("%s warp sent with %0d outstanding and CREDITS %0d", name(), outstanding, credit_limit));
          first_beat = 1;
        end else begin
          check("beat format", !disp_data[0], $sformatf("%s first set on beat %0d", name(), beat_count));
          check("beat format", disp_data[6:1] == beats[0][6:1], $sformatf("%s warp number changes inside a warp", name()));
        end
        beats[beat_count] = disp_data;
        beat_count++;
        if (beat_count == 8) begin
          take_warp();
          beat_count = 0;
        end
      end else begin
        check("beat format", beat_count == 0, $sformatf("%s warp broken after %0d beats", name(), beat_count));
        beat_count = 0;
      end
      if (disp_credit && outstanding > 0)
        outstanding--;
      if (first_beat) begin
        outstanding++;
        if (outstanding > credits_peak)
          credits_peak = outstanding;
      end
    end
    publish();
  end

endmodule
