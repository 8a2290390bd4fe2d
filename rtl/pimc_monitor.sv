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
  input  logic [31:0]                         res_index,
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
  logic phase_4;
  logic phase_5;
  logic phase_8;
  logic phase_low;
  logic phase_high;
  logic host_slot;

  assign phase_3    = slot_phase == 4'd3;
  assign phase_4    = slot_phase == 4'd4;
  assign phase_5    = slot_phase == 4'd5;
  assign phase_8    = slot_phase == 4'd8;
  assign phase_low  = slot_phase <= 4'd3;
  assign phase_high = (slot_phase >= 4'd4) & (slot_phase <= 4'd7);
  assign host_slot  = phase_8 | (slot_phase == 4'hF);

  // ---------------------------------------------------------------------------
  // Window mask
  // ---------------------------------------------------------------------------
  logic [20:0] window_mask;

  always_comb begin
    for (int i = 0; i < 21; i++) begin
      window_mask[i] = 5'(i) < cfg_mon_window_log2;
    end
  end

  // ---------------------------------------------------------------------------
  // Per-slot records, indexed by sample parity
  // ---------------------------------------------------------------------------
  logic [1:0]   host_freeze_slot;
  logic [1:0]   coef_trip_slot;
  logic [K-1:0] coef_over;
  logic         last_slot_parity;

  always_ff @(posedge clk) begin
    if (rst) begin
      host_freeze_slot <= '0;
      coef_trip_slot   <= '0;
      coef_over        <= '0;
      last_slot_parity <= 1'b1;
    end else begin
      if (slot_start) begin
        host_freeze_slot[slot_index[0]] <= cfg_host_freeze;
        last_slot_parity                <= slot_index[0];
      end
      if (phase_3) begin
        for (int k = 0; k < K; k++) begin
          coef_over[k] <= lane_active[k] & (cfg_coef_limit != 20'd0) &
                          ((magnitude20(lane_coef[k][19:0]) >= cfg_coef_limit) |
                           (magnitude20(lane_coef[k][39:20]) >= cfg_coef_limit));
        end
      end
      if (phase_4) begin
        coef_trip_slot[slot_index[0]] <= |coef_over;
      end
    end
  end

  function automatic logic [19:0] magnitude20(input logic [19:0] value);
    return value[19] ? 20'(-value) : value;
  endfunction

  function automatic logic [16:0] magnitude16(input logic [15:0] value);
    return value[15] ? 17'(-{1'b1, value}) : {1'b0, value};
  endfunction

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
  logic        trip_window_parity;
  logic        trip_window_first;
  logic        trip_taken_late;
  logic        restore_begin;
  logic        restore_copy;
  logic        reload_pending;
  logic [1:0]  restore_wait;
  logic        latest_parity;

  assign bound_hit = (magnitude16(res_e[15:0]) > {1'b0, cfg_bound}) |
                     (magnitude16(res_e[31:16]) > {1'b0, cfg_bound});

  assign trip_hit      = bound_hit | ratio_pending | coef_trip_slot[res_index[0]];
  assign frozen_before = host_freeze_slot[res_index[0]] | (freeze_left != 3'd0);
  assign trip_taken    = res_valid & trip_hit & ~frozen_before;
  assign latest_parity = slot_start ? slot_index[0] : last_slot_parity;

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
      tag_valid    <= 1'b0;
      tag_frozen   <= 1'b0;
      tag_trip     <= 1'b0;
      tag_parity   <= 1'b0;
      freeze_left  <= '0;
      trip_count   <= '0;
      last_trip    <= '0;
      restore_wait <= '0;
    end else begin
      tag_valid <= res_valid;
      if (res_valid) begin
        tag_frozen <= frozen_before | trip_hit;
        tag_trip   <= trip_taken;
        tag_parity <= res_index[0];
        if (trip_taken) begin
          freeze_left <= 3'd7;
        end else if (freeze_left != 3'd0) begin
          freeze_left <= freeze_left - 3'd1;
        end
      end
      if (trip_taken) begin
        trip_count <= trip_count + 16'd1;
        last_trip  <= trip_kind;
      end

      // Restore starts two slots after the trip sample. The slot after it
      // may already have started when the trip becomes known.
      if (trip_taken) begin
        restore_wait <= (latest_parity == res_index[0]) ? 2'd2 : 2'd1;
      end else if (slot_start && restore_wait != 2'd0) begin
        restore_wait <= restore_wait - 2'd1;
      end
    end
  end

  // Window of a trip, for checkpoint goodness
  always_ff @(posedge clk) begin
    if (rst) begin
      trip_window_parity <= 1'b0;
      trip_window_first  <= 1'b0;
    end else if (res_valid) begin
      trip_window_parity <= res_index[cfg_mon_window_log2];
      trip_window_first  <= ((res_index[20:0] & window_mask) == 21'd0) &
                            ((res_index >> cfg_mon_window_log2) != 32'd0);
    end
  end

  // ---------------------------------------------------------------------------
  // Window power sums and ratio trip
  // ---------------------------------------------------------------------------
  logic [3:0]         power_step;
  logic               power_first;
  logic               power_last;
  logic [31:0]        sample_e;
  logic [31:0]        sample_r;
  logic [47:0]        parts_e;
  logic [47:0]        parts_r;
  logic [31:0]        square_e;
  logic [31:0]        square_r;
  logic [5:0]         square_high_e;
  logic [5:0]         square_high_r;
  logic [25:0]        residual_low;
  logic [25:0]        residual_high;
  logic [25:0]        receive_low;
  logic [25:0]        receive_high;
  logic               residual_carry;
  logic               receive_carry;
  logic [51:0]        residual_power;
  logic [51:0]        receive_power;
  logic [61:0]        compare_sum;
  logic [61:0]        compare_carry;
  logic               compare_low_carry;
  logic               compare_high_zero;
  logic               compare_high_one;
  logic [26:0]        residual_low_next;
  logic [26:0]        receive_low_next;

  assign residual_power = {residual_high, residual_low};
  assign receive_power  = {receive_high, receive_low};

  assign residual_low_next = {1'b0, residual_low} + {1'b0, square_e[25:0]};
  assign receive_low_next  = {1'b0, receive_low} + {1'b0, square_r[25:0]};

  // 62-bit sum of RATIO * P_rx and the complement of 16 * P_res, reduced to
  // two vectors in one cycle so that no carry chain spans the word.
  logic [61:0] product_terms [9];
  logic [61:0] level1 [6];
  logic [61:0] level2 [4];
  logic [61:0] level3 [3];
  logic [61:0] level4 [2];

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      product_terms[b] = cfg_ratio[b] ? (62'(receive_power) << b) : 62'd0;
    end
    product_terms[8] = ~(62'(residual_power) << 4);
    for (int i = 0; i < 3; i++) begin
      level1[2*i]     = product_terms[3*i] ^ product_terms[3*i+1] ^ product_terms[3*i+2];
      level1[2*i + 1] = majority(product_terms[3*i], product_terms[3*i+1], product_terms[3*i+2]) << 1;
    end
    for (int i = 0; i < 2; i++) begin
      level2[2*i]     = level1[3*i] ^ level1[3*i+1] ^ level1[3*i+2];
      level2[2*i + 1] = majority(level1[3*i], level1[3*i+1], level1[3*i+2]) << 1;
    end
    level3[0] = level2[0] ^ level2[1] ^ level2[2];
    level3[1] = majority(level2[0], level2[1], level2[2]) << 1;
    level3[2] = level2[3];
    level4[0] = level3[0] ^ level3[1] ^ level3[2];
    level4[1] = (majority(level3[0], level3[1], level3[2]) << 1) | 62'd1;
  end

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

  function automatic logic [61:0] majority(input logic [61:0] a, input logic [61:0] b, input logic [61:0] c);
    return (a & b) | (a & c) | (b & c);
  endfunction

  // Only the carry of the low half and the sign of the high half are kept.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] compare_low_sum;
  logic [30:0] compare_high_sum;
  logic [30:0] compare_high_sum_one;
  /* verilator lint_on UNUSEDSIGNAL */

  assign compare_low_sum      = {1'b0, compare_sum[30:0]} + {1'b0, compare_carry[30:0]};
  assign compare_high_sum     = compare_sum[61:31] + compare_carry[61:31];
  assign compare_high_sum_one = compare_sum[61:31] + compare_carry[61:31] + 31'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      power_step     <= '0;
      power_first    <= 1'b0;
      power_last     <= 1'b0;
      sample_e       <= '0;
      sample_r       <= '0;
      parts_e        <= '0;
      parts_r        <= '0;
      square_e       <= '0;
      square_r       <= '0;
      residual_low   <= '0;
      residual_high  <= '0;
      receive_low    <= '0;
      receive_high   <= '0;
      residual_carry <= 1'b0;
      receive_carry  <= 1'b0;
      ratio_pending  <= 1'b0;
      compare_sum    <= '0;
      compare_carry  <= '0;
      compare_low_carry <= 1'b0;
      compare_high_zero <= 1'b0;
      compare_high_one  <= 1'b0;
    end else begin
      if (res_valid) begin
        sample_e    <= res_e;
        sample_r    <= res_r;
        power_first <= (res_index[20:0] & window_mask) == 21'd0;
        power_last  <= (res_index[20:0] & window_mask) == window_mask;
        power_step  <= 4'd1;
        ratio_pending <= 1'b0;
      end else if (power_step != 4'd0) begin
        power_step <= (power_step == 4'd8) ? 4'd0 : power_step + 4'd1;
      end

      // squares of I, then Q, through split products
      if (power_step == 4'd1) begin
        parts_e <= square_parts(sample_e[15:0]);
        parts_r <= square_parts(sample_r[15:0]);
        if (power_first) begin
          residual_low  <= '0;
          residual_high <= '0;
          receive_low   <= '0;
          receive_high  <= '0;
        end
      end
      if (power_step == 4'd2) begin
        parts_e <= square_parts(sample_e[31:16]);
        parts_r <= square_parts(sample_r[31:16]);
      end
      if (power_step == 4'd2 || power_step == 4'd3) begin
        square_e <= square_sum(parts_e);
        square_r <= square_sum(parts_r);
      end

      // split accumulation, low half then high half with the carry
      if (power_step == 4'd3 || power_step == 4'd4) begin
        residual_low   <= residual_low_next[25:0];
        receive_low    <= receive_low_next[25:0];
        residual_carry <= residual_low_next[26];
        receive_carry  <= receive_low_next[26];
      end
      if (power_step == 4'd4 || power_step == 4'd5) begin
        residual_high <= residual_high + 26'(square_high_e) + 26'(residual_carry);
        receive_high  <= receive_high + 26'(square_high_r) + 26'(receive_carry);
      end

      // ratio comparison at the window end
      if (power_step == 4'd6) begin
        compare_sum   <= level4[0];
        compare_carry <= level4[1];
      end
      if (power_step == 4'd7) begin
        compare_low_carry <= compare_low_sum[31];
        compare_high_zero <= compare_high_sum[30];
        compare_high_one  <= compare_high_sum_one[30];
      end
      if (power_step == 4'd8) begin
        ratio_pending <= power_last & (cfg_ratio != 8'd0) &
                         (compare_low_carry ? compare_high_one : compare_high_zero);
      end
    end
  end

  // The high six bits of each square enter the high half one step later.
  always_ff @(posedge clk) begin
    if (rst) begin
      square_high_e <= '0;
      square_high_r <= '0;
    end else if (power_step == 4'd3 || power_step == 4'd4) begin
      square_high_e <= square_e[31:26];
      square_high_r <= square_r[31:26];
    end
  end

  // ---------------------------------------------------------------------------
  // Slot bookkeeping for windows and checkpoints
  // ---------------------------------------------------------------------------
  logic [31:0] next_index;
  logic [31:0] next_index_less2;
  logic        next_window_start;
  logic        next_window_end;
  logic        next_window_parity;
  logic        first_slot;
  logic [15:0] ckpt_count;
  logic        ckpt_due;

  assign next_index       = slot_index + 32'd1;
  assign next_index_less2 = slot_index - 32'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      next_window_start  <= 1'b1;
      next_window_end    <= 1'b0;
      next_window_parity <= 1'b0;
      first_slot         <= 1'b1;
    end else begin
      if (phase_4) begin
        next_window_start  <= (next_index[20:0] & window_mask) == 21'd0;
        next_window_end    <= ((next_index_less2[20:0] & window_mask) == 21'd0) &
                              ((next_index_less2 >> cfg_mon_window_log2) != 32'd0) &
                              (next_index >= 32'd2);
        next_window_parity <= ~next_index_less2[cfg_mon_window_log2];
      end
      if (slot_start) begin
        first_slot <= 1'b0;
      end
    end
  end

  assign ckpt_due = (ckpt_count == 16'd0) & ~first_slot & (cfg_ckpt_interval != 16'd0);

  // ---------------------------------------------------------------------------
  // Sample index modulo the checkpoint interval
  // ---------------------------------------------------------------------------
  // A new interval is applied to the index of the next slot by a serial
  // division, two bits a cycle. Slot starts are counted meanwhile and
  // added afterwards, one a cycle.
  logic [15:0] interval_used;
  logic [31:0] upcoming_index;
  logic        divide_busy;
  logic [3:0]  divide_step;
  logic [31:0] divide_bits;
  logic [15:0] divide_rest;
  logic [15:0] rest_first;
  logic [15:0] rest_second;
  logic [2:0]  catch_up;
  logic        catch_step;
  logic        divide_start;

  assign divide_start = ~divide_busy & (cfg_ckpt_interval != interval_used);
  assign catch_step   = ~divide_busy & ~divide_start & (catch_up != 3'd0);
  assign rest_first   = divide_bit(divide_rest, divide_bits[31], cfg_ckpt_interval);
  assign rest_second  = divide_bit(rest_first, divide_bits[30], cfg_ckpt_interval);

  function automatic logic [15:0] divide_bit(input logic [15:0] rest, input logic bit_in, input logic [15:0] divisor);
    logic [16:0] shifted;
    shifted = {rest, bit_in};
    if (shifted >= {1'b0, divisor}) begin
      shifted = shifted - {1'b0, divisor};
    end
    return shifted[15:0];
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      interval_used  <= '0;
      upcoming_index <= '0;
      divide_busy    <= 1'b0;
      divide_step    <= '0;
      divide_bits    <= '0;
      divide_rest    <= '0;
      catch_up       <= '0;
      ckpt_count     <= '0;
    end else begin
      if (slot_start) begin
        upcoming_index <= slot_index + 32'd1;
      end
      if (divide_start) begin
        interval_used <= cfg_ckpt_interval;
        divide_busy   <= 1'b1;
        divide_step   <= '0;
        divide_bits   <= upcoming_index;
        divide_rest   <= '0;
        catch_up      <= {2'd0, slot_start};
      end else begin
        if (divide_busy) begin
          divide_step <= divide_step + 4'd1;
          divide_bits <= {divide_bits[29:0], 2'd0};
          divide_rest <= rest_second;
          if (divide_step == 4'd15) begin
            divide_busy <= 1'b0;
            ckpt_count  <= rest_second;
          end
        end
        if (catch_step) begin
          ckpt_count <= (ckpt_count + 16'd1 >= cfg_ckpt_interval) ? 16'd0 : ckpt_count + 16'd1;
        end
        catch_up <= catch_up + {2'd0, slot_start} - {2'd0, catch_step};
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Checkpoint ring
  // ---------------------------------------------------------------------------
  logic [7:0]       good;
  logic [7:0]       complete;
  logic [7:0]       eligible_current;
  logic [7:0]       eligible_previous;
  logic [7:0][2:0]  rank;
  logic [2:0]       newest_good;
  logic [2:0]       last_written;
  logic [1:0]       window_dirty;
  logic             window_clean;
  logic             goodness_update;
  logic [7:0]       good_after;
  logic [2:0]       newest_after;
  logic [2:0]       newest_eligible;
  logic [2:0]       next_entry_step;
  logic [2:0]       next_entry;

  assign goodness_update = slot_start & next_window_end;
  assign window_clean    = ~window_dirty[next_window_parity];

  logic [7:0] eligible_newest;

  always_comb begin
    newest_eligible = 3'd0;
    for (int e = 0; e < 8; e++) begin
      eligible_newest[e] = eligible_previous[e];
      for (int x = 0; x < 8; x++) begin
        if (x != e && eligible_previous[x] && rank[x] < rank[e]) begin
          eligible_newest[e] = 1'b0;
        end
      end
    end
    for (int e = 0; e < 8; e++) begin
      if (eligible_newest[e]) begin
        newest_eligible = 3'(e);
      end
    end
  end

  always_comb begin
    good_after   = good;
    newest_after = newest_good;
    if (goodness_update && window_clean && eligible_previous != 8'd0) begin
      good_after   = good | eligible_previous;
      newest_after = newest_eligible;
    end
  end

  assign next_entry_step = last_written + 3'd1;
  assign next_entry      = (next_entry_step == newest_after) ? next_entry_step + 3'd1 : next_entry_step;

  // ---------------------------------------------------------------------------
  // Checkpoint engine
  // ---------------------------------------------------------------------------
  logic        ckpt_confirmed;
  logic        ckpt_parity;
  logic [3:0]  ckpt_offset;
  logic [2:0]  ckpt_entry;
  logic [7:0]  ckpt_base;
  logic        ckpt_start;
  logic        ckpt_confirm;
  logic        ckpt_cancel;
  logic        ckpt_finish;
  logic [2:0]  ckpt_entry_pending;

  assign ckpt_start   = slot_start & ckpt_due & ~ckpt_active & ~swap_busy & ~decision_hold & ~restore_begin;
  assign ckpt_confirm = ckpt_active & ~ckpt_confirmed & tag_valid & (tag_parity == ckpt_parity) & ~tag_frozen;
  assign ckpt_cancel  = ckpt_active & ~ckpt_confirmed & tag_valid & (tag_parity == ckpt_parity) & tag_frozen;
  assign ckpt_finish  = ckpt_active & ckpt_confirmed & (ckpt_offset == 4'd12) & (slot_phase == 4'd7);

  always_ff @(posedge clk) begin
    if (rst) begin
      ckpt_active        <= 1'b0;
      ckpt_confirmed     <= 1'b0;
      ckpt_parity        <= 1'b0;
      ckpt_offset        <= '0;
      ckpt_entry         <= '0;
      ckpt_entry_pending <= '0;
      ckpt_base          <= '0;
    end else begin
      if (restore_begin || ckpt_cancel || ckpt_finish) begin
        ckpt_active    <= 1'b0;
        ckpt_confirmed <= 1'b0;
      end else if (ckpt_start) begin
        ckpt_active        <= 1'b1;
        ckpt_confirmed     <= 1'b0;
        ckpt_parity        <= slot_index[0];
        ckpt_offset        <= '0;
        ckpt_entry_pending <= next_entry;
      end else begin
        if (ckpt_confirm) begin
          ckpt_confirmed <= 1'b1;
          ckpt_entry     <= ckpt_entry_pending;
          ckpt_base      <= entry_base(ckpt_entry_pending);
        end
        if (ckpt_active && phase_8) begin
          ckpt_offset <= ckpt_offset + 4'd1;
        end
      end
    end
  end

  function automatic logic [7:0] entry_base(input logic [2:0] entry);
    return 8'(24 * (32'(entry) + 1));
  endfunction

  // Ring state on the free clock
  always_ff @(posedge clk) begin
    if (rst) begin
      good              <= 8'h01;
      complete          <= 8'h01;
      eligible_current  <= 8'h00;
      eligible_previous <= 8'h00;
      newest_good       <= 3'd0;
      last_written      <= 3'd0;
      window_dirty      <= 2'b00;
      for (int e = 0; e < 8; e++) begin
        rank[e] <= 3'(e);
      end
    end else begin
      good        <= good_after;
      newest_good <= newest_after;
      if (goodness_update) begin
        window_dirty[next_window_parity] <= 1'b0;
      end
      if (slot_start && next_window_start) begin
        eligible_previous <= eligible_current;
        eligible_current  <= complete;
      end
      if (trip_taken_late) begin
        window_dirty[trip_window_parity] <= 1'b1;
        if (trip_window_first) begin
          window_dirty[~trip_window_parity] <= 1'b1;
        end
      end
      if (ckpt_confirm) begin
        good[ckpt_entry_pending]              <= 1'b0;
        complete[ckpt_entry_pending]          <= 1'b0;
        eligible_current[ckpt_entry_pending]  <= 1'b0;
        eligible_previous[ckpt_entry_pending] <= 1'b0;
        last_written                          <= ckpt_entry_pending;
        for (int e = 0; e < 8; e++) begin
          if (rank[e] < rank[ckpt_entry_pending]) begin
            rank[e] <= rank[e] + 3'd1;
          end
        end
        rank[ckpt_entry_pending] <= 3'd0;
      end
      if (ckpt_finish) begin
        complete[ckpt_entry] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      trip_taken_late <= 1'b0;
    end else begin
      trip_taken_late <= trip_taken;
    end
  end

  // ---------------------------------------------------------------------------
  // Restore sequence
  // ---------------------------------------------------------------------------
  logic [2:0] restore_offset;
  logic [7:0] restore_base;
  logic [7:0] restore_base_now;

  assign restore_begin    = slot_start & (restore_wait == 2'd1);
  assign restore_now      = restore_begin | restore_copy;
  assign restore_base_now = restore_copy ? restore_base : entry_base(newest_after);
  assign drop_outgoing    = restore_now;
  assign decision_hold    = cfg_host_freeze | (restore_wait != 2'd0) | restore_copy | reload_pending;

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
  // Host window
  // ---------------------------------------------------------------------------
  logic        host_busy;
  logic        host_start;
  logic        host_live;
  logic [K-1:0] host_lane_hit;
  logic        host_in_lane;
  logic [39:0] host_lane_word;
  logic        host_refuse;
  logic        host_sram_write;
  logic        host_sram_read;
  logic [19:0] host_hold_i;
  logic [1:0]  host_read_pipe;
  logic        host_part_latched;
  logic        frozen_now;
  logic        refused;

  assign frozen_now = cfg_host_freeze | (freeze_left != 3'd0);
  assign host_start = coef_request & ~host_busy & host_slot & monitor_clear_done;
  assign host_live  = coef_word < 8'd24;

  always_comb begin
    host_lane_word = '0;
    for (int k = 0; k < K; k++) begin
      host_lane_hit[k] = host_live & lane_active[k] & (lane_cand[k] == coef_word[4:0]);
      if (host_lane_hit[k]) begin
        host_lane_word = host_lane_word | lane_coef[k];
      end
    end
  end

  assign host_in_lane    = |host_lane_hit;
  assign host_refuse     = coef_write & coef_part & host_live & ~frozen_now;
  assign host_sram_write = host_start & coef_write & coef_part & ~host_refuse;
  assign host_sram_read  = host_start & ~coef_write & ~host_in_lane;
  assign lane_host_data  = {coef_write_data[19:0], host_hold_i};

  always_comb begin
    for (int k = 0; k < K; k++) begin
      lane_host_we[k] = host_sram_write & host_lane_hit[k];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      host_busy         <= 1'b0;
      host_hold_i       <= '0;
      host_read_pipe    <= '0;
      host_part_latched <= 1'b0;
      coef_done         <= 1'b0;
      coef_read_data    <= '0;
      refused           <= 1'b0;
    end else begin
      coef_done      <= 1'b0;
      host_read_pipe <= {host_read_pipe[0], host_sram_read};
      if (host_start) begin
        host_part_latched <= coef_part;
        if (host_sram_read) begin
          host_busy <= 1'b1;
        end else begin
          coef_done <= 1'b1;
          host_busy <= 1'b1;
          if (!coef_write) begin
            coef_read_data <= part_extend(host_lane_word, coef_part);
          end
          if (coef_write && !coef_part) begin
            host_hold_i <= coef_write_data[19:0];
          end
        end
      end
      if (host_read_pipe[1]) begin
        coef_done      <= 1'b1;
        coef_read_data <= part_extend(ck_rdata[39:0], host_part_latched);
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

  function automatic logic [31:0] part_extend(input logic [39:0] word, input logic part);
    logic [19:0] value;
    value = part ? word[39:20] : word[19:0];
    return {{12{value[19]}}, value};
  endfunction

  // ---------------------------------------------------------------------------
  // Checkpoint word capture
  // ---------------------------------------------------------------------------
  logic        ckpt_clock;
  logic [39:0] ckpt_lane_word [2];
  logic [1:0]  ckpt_in_lane;
  logic [4:0]  ckpt_word_low;

  assign ckpt_word_low = {ckpt_offset - 4'd1, 1'b0};

  pimc_clock_gate u_ckpt_gate (
    .clk     (clk),
    .enable  (ckpt_active | rst),
    .scan_en (scan_en),
    .gclk    (ckpt_clock)
  );

  logic [39:0] ckpt_lane_next [2];
  logic [1:0]  ckpt_hit_next;

  always_comb begin
    for (int j = 0; j < 2; j++) begin
      ckpt_lane_next[j] = '0;
      ckpt_hit_next[j]  = 1'b0;
      for (int k = 0; k < K; k++) begin
        if (lane_active[k] && lane_cand[k] == (ckpt_word_low | 5'(j))) begin
          ckpt_lane_next[j] = ckpt_lane_next[j] | lane_coef[k];
          ckpt_hit_next[j]  = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge ckpt_clock) begin
    if (rst) begin
      ckpt_lane_word[0] <= '0;
      ckpt_lane_word[1] <= '0;
      ckpt_in_lane      <= '0;
    end else if (phase_5) begin
      ckpt_lane_word[0] <= ckpt_lane_next[0];
      ckpt_lane_word[1] <= ckpt_lane_next[1];
      ckpt_in_lane      <= ckpt_hit_next;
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
        ck_ce   = 1'b1;
        ck_we   = swap_command_write;
        ck_addr = {3'd0, swap_command_word};
        ck_wdata = {24'd0, swap_write_word};
      end
    end else if (phase_high) begin
      if (ckpt_active && ckpt_offset != 4'd0) begin
        if (slot_phase[1]) begin
          ck_ce    = ckpt_confirmed;
          ck_we    = 1'b1;
          ck_addr  = ckpt_base + {3'd0, ckpt_word};
          ck_wdata = {24'd0, ckpt_in_lane[slot_phase[0]] ? ckpt_lane_word[slot_phase[0]] : ck_rdata[39:0]};
        end else begin
          ck_ce   = 1'b1;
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
  logic [1:0]  swap_read_pipe;
  logic [3:0]  swap_lane_pipe [2];
  logic        restore_load;
  logic [4:0]  restore_load_word;

  assign restore_load      = restore_now & (phase_low | phase_high) & slot_phase[1];
  assign restore_load_word = restore_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      swap_read_pipe    <= '0;
      swap_lane_pipe[0] <= '0;
      swap_lane_pipe[1] <= '0;
      lane_stage_we     <= '0;
      lane_stage_data   <= '0;
    end else begin
      swap_read_pipe    <= {swap_read_pipe[0], phase_low & ~restore_now & swap_command_valid & ~swap_command_write};
      swap_lane_pipe[0] <= swap_command_lane;
      swap_lane_pipe[1] <= swap_lane_pipe[0];
      lane_stage_data   <= ck_rdata[39:0];
      for (int k = 0; k < K; k++) begin
        lane_stage_we[k] <= (swap_read_pipe[1] & (swap_lane_pipe[1] == 4'(k))) |
                            (restore_load & lane_active[k] & (lane_cand[k] == restore_load_word));
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Status
  // ---------------------------------------------------------------------------
  logic restoring;

  assign restoring = (restore_wait != 2'd0) | restore_copy | reload_pending;

  assign monitor_status = {good, 5'd0, newest_good, 2'd0, ckpt_active, 2'd0, refused, restoring, frozen_now};

endmodule
