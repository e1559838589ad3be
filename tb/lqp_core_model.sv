// Shader core as seen from one dispatch, return and sample select port
module lqp_core_model
  import lqp_model::*;
(
  input  logic        clk,
  input  logic [1:0]  core_index,
  input  logic        rst_n,
  input  logic        disp_valid,
  input  logic [63:0] disp_data,
  output logic        disp_credit,
  output logic        wret_valid,
  input  logic        wret_ready,
  output logic [39:0] wret_data,
  input  logic        ssel_valid,
  output logic        ssel_ready
);

  // Warps held by the core
  longint now;
  int beat_count;
  logic [5:0] warp_number;
  logic [31:0] warp_lanes;
  logic [39:0] returns [$];
  longint return_due [$];
  longint credit_due [$];

  logic        return_valid;
  logic [39:0] return_data;

  initial begin
    now = 0;
    beat_count = 0;
    warp_number = '0;
    warp_lanes = '0;
    disp_credit = 1'b0;
    return_valid = 1'b0;
    return_data = '0;
    ssel_ready = 1'b0;
  end

  function automatic logic [39:0] make_return(logic [5:0] warp, logic [31:0] lanes);
    logic [39:0] record;
    logic [31:0] mask;
    case (core_setting[core_index].mask_mode)
      MASK_ALL: mask = '1;
      MASK_RANDOM: mask = lanes & random32();
      MASK_ONE_LANE: mask = 32'h1 << (random32() % 32);
      default: mask = lanes;
    endcase
    record = '0;
    record[5:0] = warp;
    record[37:6] = mask;
    record[38] = chance(core_setting[core_index].discard_percent);
    return record;
  endfunction

  // In reset the core offers a return that must not be taken
  assign wret_valid = rst_n ? return_valid : core_setting[core_index].offer_in_reset;
  assign wret_data = rst_n ? return_data : {34'h0, 6'h3f};

  always @(posedge clk) begin
    core_setting_t setting;
    setting = core_setting[core_index];
    now <= now + 1;
    if (!rst_n) begin
      beat_count = 0;
      returns.delete();
      return_due.delete();
      credit_due.delete();
      disp_credit <= 1'b0;
      return_valid <= 1'b0;
      ssel_ready <= 1'b1;
    end else begin
      // Collect dispatch beats
      if (disp_valid) begin
        if (disp_data[0]) begin
          beat_count = 0;
          warp_number = disp_data[6:1];
          warp_lanes = '0;
        end
        warp_lanes[beat_count * 4 +: 4] = disp_data[10:7];
        beat_count++;
        if (beat_count == 8) begin
          returns.push_back(make_return(warp_number, warp_lanes));
          return_due.push_back(now + random_range(setting.return_delay_min, setting.return_delay_max));
          credit_due.push_back(now + random_range(setting.credit_delay_min, setting.credit_delay_max));
          beat_count = 0;
        end
      end

      // Credits are kept a cycle apart so that each pulse stands alone. A stray pulse
      // is driven here so that the block samples it at the edge of cycle stray_credit_cycle.
      if (setting.stray_credit_cycle == cycle + 1) begin
        disp_credit <= 1'b1;
      end else if (disp_credit) begin
        disp_credit <= 1'b0;
      end else if (setting.spurious_credits > 0) begin
        disp_credit <= 1'b1;
        core_setting[core_index].spurious_credits--;
      end else if (!setting.hold_credits && credit_due.size() > 0 && credit_due[0] <= now) begin
        void'(credit_due.pop_front());
        disp_credit <= 1'b1;
      end else begin
        disp_credit <= 1'b0;
      end

      // Returns in dispatch order
      if (return_valid && wret_ready) begin
        void'(returns.pop_front());
        void'(return_due.pop_front());
      end
      if (return_valid && !wret_ready) begin
        return_valid <= 1'b1;
      end else if (!setting.hold_returns && returns.size() > 0 && return_due[0] <= now &&
                   !chance(setting.return_gap_percent)) begin
        return_valid <= 1'b1;
        return_data <= returns[0];
      end else begin
        return_valid <= 1'b0;
      end

      ssel_ready <= !chance(setting.select_stall_percent);
      stats[core_index].core_held = returns.size();
    end
  end

endmodule
