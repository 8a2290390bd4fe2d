// ---------------------------------------------------------------------------
// pimc_monitor.sv : divergence monitor, checkpoints and restore
// ---------------------------------------------------------------------------

module pimc_monitor
  import pimc_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst,
  input  logic                                scan_en,

  // slot timing
  input  logic                                slot_start,
  input  logic [3:0]                          slot_phase,
  input  logic [31:0]                         slot_index,

  // settings
  input  logic                                cfg_host_freeze,
  input  logic [15:0]                         cfg_bound,
  input  logic [7:0]                          cfg_ratio,
  input  logic [19:0]                         cfg_coef_limit,
  input  logic [4:0]                          cfg_mon_window_log2,
  input  logic [15:0]                         cfg_ckpt_interval,

  // residual and tags
  input  logic                                res_valid,
  input  logic [31:0]                         res_e,
  input  logic [31:0]                         res_r,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]                         res_index,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                                tag_valid,
  output logic                                tag_frozen,
  output logic                                tag_trip,
  output logic                                tag_parity,

  // lanes
  input  logic [K-1:0][39:0]                  lane_coef,
  input  logic [K-1:0][39:0]                  lane_staging,
  input  logic [K-1:0][4:0]                   lane_cand,
  input  logic [K-1:0]                        lane_active,
  output logic [K-1:0]                        lane_stage_we,
  output logic [39:0]                         lane_stage_data,
  output logic [K-1:0]                        lane_restore,
  output logic [K-1:0]                        lane_host_we,
  output logic [39:0]                         lane_host_data,
  output logic                                drop_outgoing,

  // selector
  input  logic                                swap_busy,
  input  logic                                result_waiting,
  input  logic                                swap_command_valid,
  input  logic                                swap_command_write,
  input  logic [4:0]                          swap_command_word,
  input  logic [3:0]                          swap_command_lane,
  output logic                                restore_now,
  output logic                                decision_hold,
  output logic                                ckpt_active,

  // host window
  input  logic                                coef_request,
  input  logic                                coef_write,
  input  logic [7:0]                          coef_word,
  input  logic                                coef_part,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]                         coef_write_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                                coef_done,
  output logic [31:0]                         coef_read_data,
  input  logic                                refused_clear,
  input  logic                                res_sat,
  input  logic                                saturated_clear,

  // status
  output logic [23:0]                         monitor_status,
  output logic [15:0]                         trip_count,
  output logic [1:0]                          last_trip,

  output logic                                monitor_clear_done
);

  // ---------------------------------------------------------------------------
  // Phase decode
  // ---------------------------------------------------------------------------
  logic phase_3;
  logic phase_5;
  logic phase_6;
  logic phase_7;
  logic phase_8;
  logic phase_low;
  logic phase_high;
  logic host_slot;

  assign phase_3    = slot_phase == 4'd3;
  assign phase_5    = slot_phase == 4'd5;
  assign phase_6    = slot_phase == 4'd6;
  assign phase_7    = slot_phase == 4'd7;
  assign phase_8    = slot_phase == 4'd8;
  assign phase_low  = slot_phase <= 4'd3;
  assign phase_high = (slot_phase >= 4'd4) & (slot_phase <= 4'd7);
  assign host_slot  = phase_8 | (slot_phase == 4'hF);

  // ---------------------------------------------------------------------------
  // Window end of the starting slot
  // ---------------------------------------------------------------------------
  logic [19:0] window_mask;
  logic        window_end_now;

  always_comb begin
    for (int i = 0; i < 20; i++) begin
      window_mask[i] = 5'(i) < cfg_mon_window_log2;
    end
  end

  assign window_end_now = ((slot_index[19:0] & window_mask) == 20'd0) & (slot_index != 32'd0);

  // ---------------------------------------------------------------------------
  // Per-slot records, indexed by sample parity
  // ---------------------------------------------------------------------------
  logic [1:0]       host_freeze_slot;
  logic [1:0][15:0] bound_slot;
  logic [1:0]       window_end_slot;
  logic [1:0]       window_id_slot;
  logic [1:0]       coef_trip_slot;
  logic             window_id;
  logic [1:0]       end_history;
  logic [31:0]      upcoming_index;
  logic             limit_on;
  logic [19:0]      limit_less;
  logic             first_slot;
  logic             frozen_known;
  logic             slot_clock;

  pimc_clock_gate u_slot_gate (
    .clk     (clk),
    .enable  (rst | slot_start),
    .scan_en (scan_en),
    .gclk    (slot_clock)
  );

  always_ff @(posedge slot_clock) begin
    if (rst) begin
      host_freeze_slot <= '0;
      bound_slot       <= {2{16'hFFFF}};
      window_end_slot  <= '0;
      window_id_slot   <= '0;
      window_id        <= 1'b0;
      end_history      <= '0;
      limit_on         <= 1'b0;
      limit_less       <= '0;
      upcoming_index   <= '0;
      first_slot       <= 1'b1;
      decision_hold    <= 1'b0;
    end else begin
      host_freeze_slot[slot_index[0]] <= cfg_host_freeze;
      bound_slot[slot_index[0]]       <= cfg_bound;
      window_end_slot[slot_index[0]]  <= window_end_now;
      window_id_slot[slot_index[0]]   <= window_id ^ window_end_now;
      window_id                       <= window_id ^ window_end_now;
      end_history                     <= {end_history[0], window_end_now};
      limit_on                        <= cfg_coef_limit != 20'd0;
      limit_less                      <= cfg_coef_limit - 20'd1;
      upcoming_index                  <= slot_index + 32'd1;
      first_slot                      <= 1'b0;
      decision_hold                   <= frozen_known;
    end
  end

  // ---------------------------------------------------------------------------
  // Coefficient limit, a few lanes a cycle from phase 3
  // ---------------------------------------------------------------------------
  localparam int CHECK_LANES = (K + 4) / 5;
  localparam int CHECK_STEPS = (K + CHECK_LANES - 1) / CHECK_LANES;

  logic [2:0] check_step;
  logic       check_run;
  logic       check_hit;
  logic       coef_over;

  assign check_step = 3'(slot_phase - 4'd3);
  assign check_run  = (slot_phase >= 4'd3) & (slot_phase < 4'(3 + CHECK_STEPS));

  // |w| >= L is v + s > L - 1, with v the ones' complement magnitude and s
  // the sign, so only a carry chain is needed per part.
  function automatic logic limit_reached(input logic [19:0] value, input logic [19:0] bound_less);
    logic [19:0] folded;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [20:0] total;
    /* verilator lint_on UNUSEDSIGNAL */
    folded = value[19] ? ~value : value;
    total  = {1'b0, folded} + {1'b0, ~bound_less} + 21'(value[19]);
    return total[20];
  endfunction

  always_comb begin
    check_hit = 1'b0;
    for (int j = 0; j < CHECK_LANES; j++) begin
      logic [39:0] word;
      logic        active;
      word   = '0;
      active = 1'b0;
      for (int s = 0; s < CHECK_STEPS; s++) begin
        if (s * CHECK_LANES + j < K && check_step == 3'(s)) begin
          word   = lane_coef[s * CHECK_LANES + j];
          active = lane_active[s * CHECK_LANES + j];
        end
      end
      if (active && (limit_reached(word[19:0], limit_less) || limit_reached(word[39:20], limit_less))) begin
        check_hit = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      coef_over      <= 1'b0;
      coef_trip_slot <= '0;
    end else begin
      if (check_run) begin
        coef_over <= (coef_over & ~phase_3) | (check_hit & limit_on);
      end
      if (phase_8) begin
        coef_trip_slot[slot_index[0]] <= coef_over;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Trip and freeze at the residual
  // ---------------------------------------------------------------------------
  logic        bound_hit;
  logic        ratio_pending;
  logic        trip_hit;
  logic        frozen_before;
  logic        trip_taken;
  logic [2:0]  freeze_left;
  logic [1:0]  trip_kind;
  logic [3:0]  trip_age;
  logic        latest_parity;
  logic        frozen_now;
  logic        restore_begin;

  // |e| > B is v + s > B, as for the coefficient limit
  function automatic logic bound_exceeded(input logic [15:0] value, input logic [15:0] bound);
    logic [15:0] folded;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [16:0] total;
    /* verilator lint_on UNUSEDSIGNAL */
    folded = value[15] ? ~value : value;
    total  = {1'b0, folded} + {1'b0, ~bound} + 17'(value[15]);
    return total[16];
  endfunction

  assign bound_hit = bound_exceeded(res_e[15:0], bound_slot[res_index[0]]) |
                     bound_exceeded(res_e[31:16], bound_slot[res_index[0]]);

  assign trip_hit      = bound_hit | ratio_pending | coef_trip_slot[res_index[0]];
  assign frozen_before = host_freeze_slot[res_index[0]] | (freeze_left != 3'd0);
  assign trip_taken    = res_valid & trip_hit & ~frozen_before;
  // The last slot's index is one below upcoming_index.
  assign latest_parity = slot_start ? slot_index[0] : ~upcoming_index[0];

  // trip_age counts slots from the trip sample to the latest slot, and
  // stops at 8. A trip at N - 1 or N is not yet known at slot N.
  assign frozen_known  = cfg_host_freeze | ((trip_age >= 4'd1) & (trip_age <= 4'd6));
  assign frozen_now    = cfg_host_freeze | (trip_age <= 4'd7);
  assign restore_begin = slot_start & (trip_age == 4'd1);

  always_comb begin
    if (bound_hit) begin
      trip_kind = 2'd1;
    end else if (ratio_pending) begin
      trip_kind = 2'd2;
    end else begin
      trip_kind = 2'd3;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_valid <= 1'b0;
      trip_age  <= 4'd8;
    end else begin
      tag_valid <= res_valid;
      if (trip_taken) begin
        trip_age <= (latest_parity == res_index[0]) ? 4'd0 : 4'd1;
      end else if (slot_start && trip_age != 4'd8) begin
        trip_age <= trip_age + 4'd1;
      end
    end
  end

  // Residual tags and trip record
  logic trip_clock;

  pimc_clock_gate u_trip_gate (
    .clk     (clk),
    .enable  (rst | res_valid),
    .scan_en (scan_en),
    .gclk    (trip_clock)
  );

  always_ff @(posedge trip_clock) begin
    if (rst) begin
      tag_frozen  <= 1'b0;
      tag_trip    <= 1'b0;
      tag_parity  <= 1'b0;
      freeze_left <= '0;
      trip_count  <= '0;
      last_trip   <= '0;
    end else begin
      tag_frozen <= frozen_before | trip_hit;
      tag_trip   <= trip_taken;
      tag_parity <= res_index[0];
      if (trip_taken) begin
        freeze_left <= 3'd7;
        trip_count  <= trip_count + 16'd1;
        last_trip   <= trip_kind;
      end else if (freeze_left != 3'd0) begin
        freeze_left <= freeze_left - 3'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Window power sums
  // ---------------------------------------------------------------------------
  // One squarer takes r.i, r.q, e.i and e.q in turn from the residual cycle,
  // so P_rx is final three cycles after it and P_res five. Its operand stays
  // on e.q until the next residual, so the squarer is idle while no product
  // is taken.
  logic [2:0]  power_step;
  logic        power_first;
  logic        summed_parity;
  logic [15:0] square_operand;
  logic [47:0] square_parts_q;
  logic [31:0] square;
  logic [51:0] receive_power;
  logic [51:0] residual_power;
  logic [51:0] power_base;
  logic [51:0] power_next;
  logic        power_to_receive;
  logic        parts_load;
  logic        square_load;
  logic        residual_load;

  // A 16-bit square as three byte products, summed in the next cycle
  function automatic logic [47:0] square_parts(input logic [15:0] value);
    logic signed [7:0]  high;
    logic        [7:0]  low;
    logic        [14:0] high_high;
    logic signed [16:0] high_low;
    logic        [15:0] low_low;
    high      = value[15:8];
    low       = value[7:0];
    high_high = high * high;
    high_low  = high * $signed({1'b0, low});
    low_low   = low * low;
    return {high_high, high_low, low_low};
  endfunction

  function automatic logic [31:0] square_sum(input logic [47:0] parts);
    return {1'b0, parts[47:33], 16'd0} + {{6{parts[32]}}, parts[32:16], 9'd0} + {16'd0, parts[15:0]};
  endfunction

  always_comb begin
    case (power_step)
      3'd1:    square_operand = res_r[31:16];
      3'd2:    square_operand = res_e[15:0];
      3'd3:    square_operand = res_e[31:16];
      default: square_operand = res_valid ? res_r[15:0] : res_e[31:16];
    endcase
  end

  assign parts_load       = res_valid | ((power_step >= 3'd1) & (power_step <= 3'd3));
  assign square_load      = (power_step >= 3'd1) & (power_step <= 3'd4);
  assign power_to_receive = (power_step == 3'd2) | (power_step == 3'd3);
  assign residual_load    = (power_step == 3'd4) | (power_step == 3'd5);
  assign power_base       = power_to_receive ? receive_power : residual_power;
  assign power_next       = ((power_first && (power_step == 3'd2 || power_step == 3'd4)) ? 52'd0 : power_base) +
                            52'(square);

  always_ff @(posedge clk) begin
    if (rst) begin
      power_step    <= '0;
      power_first   <= 1'b0;
      summed_parity <= 1'b0;
    end else begin
      if (res_valid) begin
        power_step   <= 3'd1;
        power_first  <= window_end_slot[res_index[0]];
      end else if (power_step != 3'd0) begin
        power_step <= (power_step == 3'd5) ? 3'd0 : power_step + 3'd1;
      end
      if (power_step == 3'd3) begin
        summed_parity <= tag_parity;
      end
    end
  end

  // Square and sum registers, each on its own steps
  logic parts_clock;
  logic square_clock;
  logic receive_clock;
  logic residual_clock;

  pimc_clock_gate u_parts_gate (
    .clk     (clk),
    .enable  (rst | parts_load),
    .scan_en (scan_en),
    .gclk    (parts_clock)
  );

  pimc_clock_gate u_square_gate (
    .clk     (clk),
    .enable  (rst | square_load),
    .scan_en (scan_en),
    .gclk    (square_clock)
  );

  pimc_clock_gate u_receive_gate (
    .clk     (clk),
    .enable  (rst | power_to_receive),
    .scan_en (scan_en),
    .gclk    (receive_clock)
  );

  pimc_clock_gate u_residual_gate (
    .clk     (clk),
    .enable  (rst | residual_load),
    .scan_en (scan_en),
    .gclk    (residual_clock)
  );

  always_ff @(posedge parts_clock) begin
    if (rst) begin
      square_parts_q <= '0;
    end else begin
      square_parts_q <= square_parts(square_operand);
    end
  end

  always_ff @(posedge square_clock) begin
    if (rst) begin
      square <= '0;
    end else begin
      square <= square_sum(square_parts_q);
    end
  end

  always_ff @(posedge receive_clock) begin
    if (rst) begin
      receive_power <= '0;
    end else begin
      receive_power <= power_next;
    end
  end

  always_ff @(posedge residual_clock) begin
    if (rst) begin
      residual_power <= '0;
    end else begin
      residual_power <= power_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Window ratio
  // ---------------------------------------------------------------------------
  // RATIO * P_rx is formed two ratio bits a cycle, most significant first, in
  // carry-save form, and 16 * P_res is subtracted in the last step. The
  // comparison for window end m starts once slot m has started and P_rx holds
  // sample m - 1, and ends by the residual of sample m. P_res reaches the
  // final adder only in the last step, so the adder rests while the sums
  // move.
  logic        compare_request;
  logic        compare_parity;
  logic [7:0]  compare_ratio;
  logic        compare_go;
  logic        compare_load;
  logic        compare_final;
  logic [2:0]  compare_step;
  logic [61:0] compare_sum;
  logic [61:2] compare_carry;
  logic [61:0] step_sum;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [61:0] step_carry;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [61:0] final_sum;
  logic [61:0] final_carry;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [61:0] final_total;
  /* verilator lint_on UNUSEDSIGNAL */

  assign compare_go    = compare_request & (summed_parity != compare_parity) & (compare_step == 3'd0);
  assign compare_load  = compare_go | ((compare_step >= 3'd1) & (compare_step <= 3'd3));
  assign compare_final = compare_step == 3'd4;

  function automatic logic [61:0] majority(input logic [61:0] a, input logic [61:0] b, input logic [61:0] c);
    return (a & b) | (a & c) | (b & c);
  endfunction

  always_comb begin
    logic [61:0] shifted_sum;
    logic [61:0] shifted_carry;
    logic [61:0] term_high;
    logic [61:0] term_low;
    logic [61:0] first_sum;
    logic [61:0] first_carry;
    logic [61:0] residual_term;
    shifted_sum   = compare_go ? 62'd0 : compare_sum << 2;
    shifted_carry = compare_go ? 62'd0 : {compare_carry, 2'd0} << 2;
    term_high     = compare_ratio[7] ? 62'(receive_power) << 1 : 62'd0;
    term_low      = compare_ratio[6] ? 62'(receive_power) : 62'd0;
    first_sum     = shifted_sum ^ shifted_carry ^ term_high;
    first_carry   = majority(shifted_sum, shifted_carry, term_high) << 1;
    step_sum      = first_sum ^ first_carry ^ term_low;
    step_carry    = majority(first_sum, first_carry, term_low) << 1;
    residual_term = ~(62'(residual_power & {52{compare_final}}) << 4);
    final_sum     = compare_sum ^ {compare_carry, 2'd0} ^ residual_term;
    final_carry   = (majority(compare_sum, {compare_carry, 2'd0}, residual_term) << 1) | 62'd1;
  end

  assign final_total = final_sum + final_carry;

  always_ff @(posedge clk) begin
    if (rst) begin
      compare_request <= 1'b0;
      compare_parity  <= 1'b0;
      compare_ratio   <= '0;
      compare_step    <= '0;
      ratio_pending   <= 1'b0;
    end else begin
      if (slot_start && window_end_now && cfg_ratio != 8'd0) begin
        compare_request <= 1'b1;
        compare_parity  <= slot_index[0];
        compare_ratio   <= cfg_ratio;
      end else if (compare_go) begin
        compare_request <= 1'b0;
      end
      if (compare_load) begin
        compare_ratio <= compare_ratio << 2;
      end
      if (compare_go) begin
        compare_step <= 3'd1;
      end else if (compare_step != 3'd0) begin
        compare_step <= compare_final ? 3'd0 : compare_step + 3'd1;
      end
      if (res_valid) begin
        ratio_pending <= 1'b0;
      end
      if (compare_final) begin
        ratio_pending <= final_total[61];
      end
    end
  end

  // Carry-save sum
  logic compare_clock;

  pimc_clock_gate u_compare_gate (
    .clk     (clk),
    .enable  (rst | compare_load),
    .scan_en (scan_en),
    .gclk    (compare_clock)
  );

  always_ff @(posedge compare_clock) begin
    if (rst) begin
      compare_sum   <= '0;
      compare_carry <= '0;
    end else begin
      compare_sum   <= step_sum;
      compare_carry <= step_carry[61:2];
    end
  end

  // ---------------------------------------------------------------------------
  // Checkpoint due
  // ---------------------------------------------------------------------------
  // ckpt_count is the index of the next slot modulo interval_used, the
  // interval in use. The two change only together, so no slot ever judges
  // one interval by the count of another.
  logic [15:0] ckpt_count;
  logic [15:0] interval_used;
  logic        ckpt_due;

  assign ckpt_due = (ckpt_count == 16'd0) & ~first_slot & (interval_used != 16'd0);

  function automatic logic [15:0] count_step(input logic [15:0] count, input logic [15:0] interval);
    return (count + 16'd1 >= interval) ? 16'd0 : count + 16'd1;
  endfunction

  // ---------------------------------------------------------------------------
  // Sample index modulo a new checkpoint interval
  // ---------------------------------------------------------------------------
  // A new interval is divided into the index of the next slot by a serial
  // division, two bits a cycle, in steps 0 to 15, while the interval in use
  // and its count go on. Slots that start meanwhile are counted and added to
  // the rest in steps 16 to 18, one a cycle; a slot that starts in one of
  // these steps is added in the same step. At the end of step 18 the new
  // interval and its rest replace the interval in use and its count.
  //
  // With C the access cycle of the write, the division starts in C + 1 and
  // step 18 is cycle C + 20, so the first slot that uses the new interval
  // starts in C + 21 or later. A slot starts at most every nine cycles, so at
  // most two slots start in C + 1 to C + 17 and at most three in C + 1 to
  // C + 20: the three added steps always leave no slot start uncounted, and
  // two bits hold the count.
  localparam logic [4:0] DIVIDE_LAST = 5'd15;
  localparam logic [4:0] DIVIDE_TAKE = 5'd18;

  logic [15:0] interval_next;
  logic        divide_busy;
  logic [4:0]  divide_step;
  logic [31:0] divide_bits;
  logic [15:0] divide_rest;
  logic [15:0] rest_first;
  logic [15:0] rest_second;
  logic [1:0]  divide_starts;
  logic        divide_start;
  logic        divide_adding;
  logic        divide_add;
  logic        divide_take;
  logic [15:0] rest_added;

  assign divide_start  = ~divide_busy & (cfg_ckpt_interval != interval_used);
  assign divide_adding = divide_busy & (divide_step > DIVIDE_LAST);
  assign divide_add    = divide_adding & ((divide_starts != 2'd0) | slot_start);
  assign divide_take   = divide_busy & (divide_step == DIVIDE_TAKE);
  assign rest_first    = divide_bit(divide_rest, divide_bits[31], interval_next);
  assign rest_second   = divide_bit(rest_first, divide_bits[30], interval_next);
  assign rest_added    = divide_add ? count_step(divide_rest, interval_next) : divide_rest;

  function automatic logic [15:0] divide_bit(input logic [15:0] rest, input logic bit_in, input logic [15:0] divisor);
    logic [16:0] shifted;
    shifted = {rest, bit_in};
    if (shifted >= {1'b0, divisor}) begin
      shifted = shifted - {1'b0, divisor};
    end
    return shifted[15:0];
  endfunction

  // Divider registers, idle between interval changes. Outside a division
  // the gate is shut, so the steps below run only while divide_busy is set.
  logic divide_clock;

  pimc_clock_gate u_divide_gate (
    .clk     (clk),
    .enable  (rst | divide_start | divide_busy),
    .scan_en (scan_en),
    .gclk    (divide_clock)
  );

  always_ff @(posedge divide_clock) begin
    if (rst) begin
      divide_busy   <= 1'b0;
      interval_next <= '0;
      divide_step   <= '0;
      divide_bits   <= '0;
      divide_rest   <= '0;
      divide_starts <= '0;
    end else if (divide_start) begin
      divide_busy   <= 1'b1;
      interval_next <= cfg_ckpt_interval;
      divide_step   <= '0;
      divide_bits   <= upcoming_index;
      divide_rest   <= '0;
      divide_starts <= {1'b0, slot_start};
    end else begin
      divide_busy <= ~divide_take;
      divide_step <= divide_step + 5'd1;
      if (divide_adding) begin
        divide_rest   <= rest_added;
        divide_starts <= divide_starts + {1'b0, slot_start} - {1'b0, divide_add};
      end else begin
        divide_bits   <= {divide_bits[29:0], 2'd0};
        divide_rest   <= rest_second;
        divide_starts <= divide_starts + {1'b0, slot_start};
      end
    end
  end

  // Interval in use and its count: the count steps at every slot start, and
  // takes the new rest, with the slot starting in that cycle added, at the
  // end of step 18.
  logic count_clock;

  pimc_clock_gate u_count_gate (
    .clk     (clk),
    .enable  (rst | slot_start | divide_take),
    .scan_en (scan_en),
    .gclk    (count_clock)
  );

  always_ff @(posedge count_clock) begin
    if (rst) begin
      interval_used <= '0;
      ckpt_count    <= '0;
    end else if (divide_take) begin
      interval_used <= interval_next;
      ckpt_count    <= rest_added;
    end else begin
      ckpt_count    <= count_step(ckpt_count, interval_used);
    end
  end

  // ---------------------------------------------------------------------------
  // Checkpoint ring
  // ---------------------------------------------------------------------------
  // A complete entry is assigned to the first window that starts after it,
  // and is rated at the start of slot end + 2 of that window.
  logic [7:0] good;
  logic [7:0] complete;
  logic [7:0] assigned_current;
  logic [7:0] assigned_previous;
  logic [2:0] newest_current;
  logic [2:0] newest_previous;
  logic [2:0] last_complete;
  logic [2:0] newest_good;
  logic [2:0] last_written;
  logic [1:0] window_dirty;
  logic       rate_now;
  logic       window_clean;
  logic [7:0] good_after;
  logic [2:0] newest_after;
  logic [7:0] keep;
  logic       current_waits;
  logic       previous_waits;
  logic       starting_waits;
  logic [2:0] next_entry;
  logic       ckpt_start;
  logic       ckpt_finish;
  logic [2:0] ckpt_entry;
  logic [3:0] ckpt_offset;

  assign rate_now     = slot_start & end_history[1];
  assign window_clean = ~window_dirty[~window_id];

  always_comb begin
    good_after   = good;
    newest_after = newest_good;
    if (rate_now && window_clean && assigned_previous != 8'd0) begin
      good_after   = good | assigned_previous;
      newest_after = newest_previous;
    end
  end

  // The next checkpoint skips the newest good entry and, for each window
  // still to be rated, the newest entry complete at its start. A window
  // that starts in this slot takes last_complete. assigned_previous is
  // empty at every window end, because a window is at least 16 slots long.
  assign current_waits  = assigned_current[newest_current];
  assign previous_waits = assigned_previous[newest_previous] & ~rate_now;
  assign starting_waits = window_end_now & complete[last_complete] & ~assigned_current[last_complete];

  always_comb begin
    keep                  = '0;
    keep[newest_after]    = 1'b1;
    keep[newest_current]  = keep[newest_current] | current_waits;
    keep[newest_previous] = keep[newest_previous] | previous_waits;
    keep[last_complete]   = keep[last_complete] | starting_waits;
  end

  // Three kept entries at most, so one of the next four is free.
  always_comb begin
    next_entry = last_written + 3'd4;
    for (int step = 3; step >= 1; step--) begin
      if (!keep[last_written + 3'(step)]) begin
        next_entry = last_written + 3'(step);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      good              <= 8'h01;
      complete          <= '0;
      assigned_current  <= '0;
      assigned_previous <= '0;
      newest_current    <= '0;
      newest_previous   <= '0;
      last_complete     <= '0;
      newest_good       <= '0;
      last_written      <= '0;
      window_dirty      <= '0;
    end else begin
      good        <= good_after;
      newest_good <= newest_after;
      if (rate_now) begin
        complete          <= complete & ~assigned_previous;
        assigned_previous <= '0;
        window_dirty[~window_id] <= 1'b0;
      end
      if (slot_start && window_end_now) begin
        assigned_previous <= assigned_current;
        newest_previous   <= newest_current;
        assigned_current  <= complete & ~assigned_current;
        newest_current    <= last_complete;
      end
      if (trip_taken) begin
        window_dirty[window_id_slot[res_index[0]]] <= 1'b1;
        if (window_end_slot[res_index[0]]) begin
          window_dirty[~window_id_slot[res_index[0]]] <= 1'b1;
        end
      end
      if (ckpt_start) begin
        good[next_entry]              <= 1'b0;
        complete[next_entry]          <= 1'b0;
        assigned_current[next_entry]  <= 1'b0;
        assigned_previous[next_entry] <= 1'b0;
        last_written                  <= next_entry;
      end
      if (ckpt_finish) begin
        complete[ckpt_entry] <= 1'b1;
        last_complete        <= ckpt_entry;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Checkpoint engine
  // ---------------------------------------------------------------------------
  logic [7:0] ckpt_base;
  logic       ckpt_ended;

  // A checkpoint due in the slot after the last one ended gives way to a
  // waiting scan result. At an interval of 1 or 13 a checkpoint would
  // otherwise start in every slot that could take the result.
  assign ckpt_start  = slot_start & ckpt_due & ~ckpt_active & ~swap_busy & ~frozen_known &
                       ~(ckpt_ended & result_waiting);
  assign ckpt_finish = ckpt_active & (ckpt_offset == 4'd12) & phase_7;

  function automatic logic [7:0] entry_base(input logic [2:0] entry);
    return 8'(24 * (32'(entry) + 1));
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      ckpt_active <= 1'b0;
      ckpt_ended  <= 1'b0;
      ckpt_offset <= '0;
      ckpt_entry  <= '0;
      ckpt_base   <= '0;
    end else begin
      if (ckpt_finish) begin
        ckpt_ended <= 1'b1;
      end else if (slot_start) begin
        ckpt_ended <= 1'b0;
      end
      if (restore_begin || ckpt_finish) begin
        ckpt_active <= 1'b0;
      end else if (ckpt_start) begin
        ckpt_active <= 1'b1;
        ckpt_offset <= '0;
        ckpt_entry  <= next_entry;
        ckpt_base   <= entry_base(next_entry);
      end else if (ckpt_active && phase_8) begin
        ckpt_offset <= ckpt_offset + 4'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Restore sequence
  // ---------------------------------------------------------------------------
  logic       restore_copy;
  logic       reload_pending;
  logic [2:0] restore_offset;
  logic [7:0] restore_base;
  logic [7:0] restore_base_now;

  assign restore_now      = restore_begin | restore_copy;
  assign restore_base_now = restore_copy ? restore_base : entry_base(newest_after);
  assign drop_outgoing    = restore_now;

  always_ff @(posedge clk) begin
    if (rst) begin
      restore_copy   <= 1'b0;
      reload_pending <= 1'b0;
      restore_offset <= '0;
      restore_base   <= '0;
    end else begin
      if (restore_begin) begin
        restore_copy   <= 1'b1;
        restore_offset <= '0;
        restore_base   <= entry_base(newest_after);
      end else if (restore_copy && phase_8) begin
        restore_offset <= restore_offset + 3'd1;
        if (restore_offset == 3'd5) begin
          restore_copy   <= 1'b0;
          reload_pending <= 1'b1;
        end
      end
      if (slot_start && reload_pending) begin
        reload_pending <= 1'b0;
      end
    end
  end

  always_comb begin
    for (int k = 0; k < K; k++) begin
      lane_restore[k] = slot_start & reload_pending & lane_active[k];
    end
  end

  // Read data of the coefficient SRAM, bits 39:0 in use
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] ck_rdata;
  /* verilator lint_on UNUSEDSIGNAL */

  // ---------------------------------------------------------------------------
  // Post-reset clearing
  // ---------------------------------------------------------------------------
  logic [5:0] clear_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      clear_count        <= '0;
      monitor_clear_done <= 1'b0;
    end else if (!monitor_clear_done) begin
      clear_count <= clear_count + 6'd1;
      if (clear_count == 6'd47) begin
        monitor_clear_done <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Lane word select
  // ---------------------------------------------------------------------------
  // One select serves the checkpoint (phases 5 and 6, words 2j and 2j + 1)
  // and the host read of a live word held in a lane.
  logic [4:0]   ckpt_word_low;
  logic [4:0]   select_word;
  logic [K-1:0] select_hit;
  logic [39:0]  select_coef;

  assign ckpt_word_low = {ckpt_offset - 4'd1, 1'b0};
  assign select_word   = phase_6 ? (ckpt_word_low | 5'd1) : phase_5 ? ckpt_word_low : coef_word[4:0];

  always_comb begin
    select_coef = '0;
    for (int k = 0; k < K; k++) begin
      select_hit[k] = lane_active[k] & (lane_cand[k] == select_word);
      if (select_hit[k]) begin
        select_coef = select_coef | lane_coef[k];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Host window
  // ---------------------------------------------------------------------------
  logic         host_busy;
  logic         host_start;
  logic         host_live;
  logic [K-1:0] host_lane_hit;
  logic         host_in_lane;
  logic         host_refuse;
  logic         host_sram_write;
  logic         host_sram_read;
  logic [19:0]  host_hold_i;
  logic [1:0]   host_read_pipe;
  logic         host_part_latched;
  logic         refused;
  logic         saturated;
  logic [19:0]  read_part;
  logic         hold_load;
  logic         read_load;

  assign host_start    = coef_request & ~host_busy & host_slot & monitor_clear_done;
  assign host_live     = coef_word < 8'd24;
  assign host_lane_hit = select_hit & {K{host_live}};
  assign host_in_lane  = |host_lane_hit;

  assign host_refuse     = coef_write & coef_part & host_live & ~frozen_now;
  assign host_sram_write = host_start & coef_write & coef_part & ~host_refuse;
  assign host_sram_read  = host_start & ~coef_write & ~host_in_lane;
  assign lane_host_data  = {coef_write_data[19:0], host_hold_i};
  assign hold_load       = host_start & coef_write & ~coef_part;
  assign read_load       = (host_start & ~coef_write) | host_read_pipe[1];

  always_comb begin
    for (int k = 0; k < K; k++) begin
      lane_host_we[k] = host_sram_write & host_lane_hit[k];
    end
  end

  function automatic logic [19:0] part_select(input logic [39:0] word, input logic part);
    return part ? word[39:20] : word[19:0];
  endfunction

  assign coef_read_data = {{12{read_part[19]}}, read_part};

  always_ff @(posedge clk) begin
    if (rst) begin
      host_busy         <= 1'b0;
      host_read_pipe    <= '0;
      host_part_latched <= 1'b0;
      coef_done         <= 1'b0;
      refused           <= 1'b0;
    end else begin
      coef_done      <= 1'b0;
      host_read_pipe <= {host_read_pipe[0], host_sram_read};
      if (host_start) begin
        host_part_latched <= coef_part;
        host_busy         <= 1'b1;
        if (!host_sram_read) begin
          coef_done <= 1'b1;
        end
      end
      if (host_read_pipe[1]) begin
        coef_done <= 1'b1;
      end
      if (coef_done) begin
        host_busy <= 1'b0;
      end
      if (host_start && host_refuse) begin
        refused <= 1'b1;
      end else if (refused_clear) begin
        refused <= 1'b0;
      end
    end
  end

  // Host words
  logic hold_clock;
  logic read_clock;

  pimc_clock_gate u_hold_gate (
    .clk     (clk),
    .enable  (rst | hold_load),
    .scan_en (scan_en),
    .gclk    (hold_clock)
  );

  pimc_clock_gate u_read_gate (
    .clk     (clk),
    .enable  (rst | read_load),
    .scan_en (scan_en),
    .gclk    (read_clock)
  );

  always_ff @(posedge hold_clock) begin
    if (rst) begin
      host_hold_i <= '0;
    end else begin
      host_hold_i <= coef_write_data[19:0];
    end
  end

  always_ff @(posedge read_clock) begin
    if (rst) begin
      read_part <= '0;
    end else if (host_read_pipe[1]) begin
      read_part <= part_select(ck_rdata[39:0], host_part_latched);
    end else if (host_start && !coef_write && !host_sram_read) begin
      read_part <= part_select(select_coef, coef_part);
    end
  end

  // A residual that saturates in the clearing cycle keeps the flag set.
  always_ff @(posedge clk) begin
    if (rst) begin
      saturated <= 1'b0;
    end else if (res_valid && res_sat) begin
      saturated <= 1'b1;
    end else if (saturated_clear) begin
      saturated <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Checkpoint word capture
  // ---------------------------------------------------------------------------
  logic        ckpt_clock;
  logic [39:0] ckpt_lane_word;
  logic        ckpt_in_lane;

  pimc_clock_gate u_ckpt_gate (
    .clk     (clk),
    .enable  (ckpt_active | rst),
    .scan_en (scan_en),
    .gclk    (ckpt_clock)
  );

  always_ff @(posedge ckpt_clock) begin
    if (rst) begin
      ckpt_lane_word <= '0;
      ckpt_in_lane   <= 1'b0;
    end else if (phase_5 || phase_6) begin
      ckpt_lane_word <= select_coef;
      ckpt_in_lane   <= |select_hit;
    end
  end

  // ---------------------------------------------------------------------------
  // Coefficient SRAM port
  // ---------------------------------------------------------------------------
  logic        ck_ce;
  logic        ck_we;
  logic [7:0]  ck_addr;
  logic [63:0] ck_wdata;
  logic [4:0]  restore_word;
  logic [4:0]  ckpt_word;
  logic [39:0] swap_write_word;

  assign restore_word = {restore_begin ? 3'd0 : restore_offset, slot_phase[2], slot_phase[0]};
  assign ckpt_word    = ckpt_word_low | {4'd0, slot_phase[0]};

  always_comb begin
    swap_write_word = '0;
    for (int k = 0; k < K; k++) begin
      if (swap_command_lane == 4'(k)) begin
        swap_write_word = lane_staging[k];
      end
    end
  end

  always_comb begin
    ck_ce    = 1'b0;
    ck_we    = 1'b0;
    ck_addr  = '0;
    ck_wdata = '0;
    if (!monitor_clear_done) begin
      ck_ce   = 1'b1;
      ck_we   = 1'b1;
      ck_addr = {2'd0, clear_count};
    end else if (restore_now && (phase_low || phase_high)) begin
      ck_ce = 1'b1;
      if (slot_phase[1]) begin
        ck_we    = 1'b1;
        ck_addr  = {3'd0, restore_word};
        ck_wdata = {24'd0, ck_rdata[39:0]};
      end else begin
        ck_addr = restore_base_now + {3'd0, restore_word};
      end
    end else if (phase_low) begin
      if (swap_command_valid) begin
        ck_ce    = 1'b1;
        ck_we    = swap_command_write;
        ck_addr  = {3'd0, swap_command_word};
        ck_wdata = {24'd0, swap_write_word};
      end
    end else if (phase_high) begin
      if (ckpt_active && ckpt_offset != 4'd0) begin
        ck_ce = 1'b1;
        if (slot_phase[1]) begin
          ck_we    = 1'b1;
          ck_addr  = ckpt_base + {3'd0, ckpt_word};
          ck_wdata = {24'd0, ckpt_in_lane ? ckpt_lane_word : ck_rdata[39:0]};
        end else begin
          ck_addr = {3'd0, ckpt_word};
        end
      end
    end else if (host_sram_write || host_sram_read) begin
      ck_ce    = 1'b1;
      ck_we    = host_sram_write;
      ck_addr  = coef_word;
      ck_wdata = {24'd0, coef_write_data[19:0], host_hold_i};
    end
  end

  pimc_sram_256x64 u_ck (
    .clk   (clk),
    .rst   (rst),
    .ce    (ck_ce),
    .we    (ck_we),
    .addr  (ck_addr),
    .wdata (ck_wdata),
    .rdata (ck_rdata)
  );

  // ---------------------------------------------------------------------------
  // Staging loads
  // ---------------------------------------------------------------------------
  logic [1:0] swap_read_pipe;
  logic [3:0] swap_lane_pipe [2];
  logic       restore_load;
  logic [1:0] word_pipe;
  logic       stage_clock;

  assign restore_load = restore_now & (phase_low | phase_high) & slot_phase[1];

  always_ff @(posedge clk) begin
    if (rst) begin
      swap_read_pipe    <= '0;
      swap_lane_pipe[0] <= '0;
      swap_lane_pipe[1] <= '0;
      lane_stage_we     <= '0;
    end else begin
      swap_read_pipe    <= {swap_read_pipe[0], phase_low & ~restore_now & swap_command_valid & ~swap_command_write};
      swap_lane_pipe[0] <= swap_command_lane;
      swap_lane_pipe[1] <= swap_lane_pipe[0];
      for (int k = 0; k < K; k++) begin
        lane_stage_we[k] <= (swap_read_pipe[1] & (swap_lane_pipe[1] == 4'(k))) |
                            (restore_load & lane_active[k] & (lane_cand[k] == restore_word));
      end
    end
  end

  // Staging word. The SRAM word changes only in the cycle after a read, so
  // the copy is taken one cycle later, and once after reset, when the word
  // may still be the one from before it.
  always_ff @(posedge clk) begin
    if (rst) begin
      word_pipe <= 2'b10;
    end else begin
      word_pipe <= {word_pipe[0], ck_ce & ~ck_we};
    end
  end

  pimc_clock_gate u_stage_gate (
    .clk     (clk),
    .enable  (rst | word_pipe[1]),
    .scan_en (scan_en),
    .gclk    (stage_clock)
  );

  always_ff @(posedge stage_clock) begin
    if (rst) begin
      lane_stage_data <= '0;
    end else begin
      lane_stage_data <= ck_rdata[39:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Status
  // ---------------------------------------------------------------------------
  logic restoring;

  assign restoring = (trip_age >= 4'd2) & (trip_age <= 4'd7);

  assign monitor_status = {good, 5'd0, newest_good, 1'b0, saturated, ckpt_active, 2'd0, refused, restoring, frozen_now};

endmodule
