// ---------------------------------------------------------------------------
// pimc_selector.sv : group decision, lane map and swap engine
// ---------------------------------------------------------------------------

module pimc_selector
  import pimc_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst,

  // slot timing
  input  logic                                slot_start,
  input  logic [3:0]                          slot_phase,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]                         slot_index,
  /* verilator lint_on UNUSEDSIGNAL */

  // settings
  input  logic [NUM_GROUPS-1:0]               cfg_group_enable,
  input  logic [17:0]                         cfg_priority,
  input  logic [NUM_GROUPS-1:0][19:0]         cfg_release,

  // scan result
  input  logic                                scan_done,
  input  logic [NUM_GROUPS-1:0]               scan_over,

  // lane coefficients
  input  logic [K-1:0][39:0]                  lane_coef,

  // monitor
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                                tag_valid,
  input  logic                                tag_frozen,
  input  logic                                tag_parity,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                                restore_now,
  input  logic                                decision_hold,
  input  logic                                ckpt_active,
  output logic                                swap_busy,
  output logic                                swap_command_valid,
  output logic                                swap_command_write,
  output logic [4:0]                          swap_command_word,
  output logic [3:0]                          swap_command_lane,

  // lane map
  output logic [K-1:0][4:0]                   lane_cand,
  output logic [K-1:0]                        lane_active,
  output logic [K-1:0]                        lane_upd_en,
  output logic [K-1:0]                        lane_swap,

  // status
  output logic                                result_waiting,
  output logic [NUM_GROUPS-1:0]               admitted,
  output logic [NUM_GROUPS-1:0]               update_enable
);

  // Lane k uses command position k + LANE_OFFSET of the twelve positions
  // in phases 0 to 3 of three slots, so small K leaves the early positions
  // free and gives the decision pipeline more time.
  localparam int LANE_OFFSET = 12 - K;

  // Lane 0 and rank 0 have nothing before them, so their counts are not
  // stored, and a lane's free rank is below K.
  localparam int RANK_BITS = $clog2(K);

  // ---------------------------------------------------------------------------
  // Phase decode
  // ---------------------------------------------------------------------------
  logic phase_1;
  logic phase_3;
  logic phase_5;
  logic phase_6;
  logic phase_7;
  logic phase_8;
  logic phase_low;

  assign phase_1   = slot_phase == 4'd1;
  assign phase_3   = slot_phase == 4'd3;
  assign phase_5   = slot_phase == 4'd5;
  assign phase_6   = slot_phase == 4'd6;
  assign phase_7   = slot_phase == 4'd7;
  assign phase_8   = slot_phase == 4'd8;
  assign phase_low = slot_phase <= 4'd3;

  // ---------------------------------------------------------------------------
  // Waiting scan result and take
  // ---------------------------------------------------------------------------
  logic [NUM_GROUPS-1:0] result_over;
  logic                  waiting_at_start;
  logic                  take;
  logic [3:0]            offset;
  logic                  switch_now;
  logic                  engine_end;

  // A decision is taken in phase 1, after a checkpoint that starts in the
  // same slot has raised ckpt_active. A trip found later cancels it through
  // the restore, and the result is then lost.
  assign take = phase_1 & waiting_at_start & result_waiting & ~swap_busy & ~ckpt_active &
                ~decision_hold & ~restore_now;

  assign switch_now = slot_start & swap_busy & (offset == 4'd4) & ~restore_now;
  assign engine_end = phase_8 & (offset == 4'd8);

  always_ff @(posedge clk) begin
    if (rst) begin
      result_over      <= '0;
      result_waiting   <= 1'b0;
      waiting_at_start <= 1'b0;
      swap_busy        <= 1'b0;
      offset           <= '0;
    end else begin
      if (slot_start) begin
        waiting_at_start <= result_waiting;
      end

      if (take) begin
        result_waiting <= 1'b0;
        swap_busy      <= 1'b1;
        offset         <= '0;
      end else if (swap_busy && phase_8) begin
        offset <= offset + 4'd1;
      end

      if (restore_now || engine_end) begin
        swap_busy <= 1'b0;
      end

      if (scan_done) begin
        result_over    <= scan_over;
        result_waiting <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Decision pipeline, phases 3 to 8 of slot N
  // ---------------------------------------------------------------------------
  logic                         deciding;
  logic [NUM_GROUPS-1:0]        decision_over;
  logic [K-1:0]                 lane_holds;
  logic [NUM_GROUPS-1:0]        admitted_next;
  logic [NUM_GROUPS-1:0]        update_next;
  logic [5:0][2:0]              rank_group;
  logic [5:0]                   rank_first;
  logic [NUM_CAND-1:0]          selected;
  logic [NUM_CAND-1:0]          in_lane;
  logic [K-1:0]                 stay;
  logic [K-1:1][RANK_BITS-1:0]  lane_rank;
  logic [5:0]                   rank_valid;
  logic [5:0][3:0]              rank_entering;
  logic [5:1][3:0]              rank_base;
  logic [K-1:0][4:0]            new_cand;
  logic [K-1:0]                 new_active;
  logic [K-1:0]                 new_update;

  assign deciding = swap_busy & (offset == 4'd0);

  always_comb begin
    for (int r = 0; r < 6; r++) begin
      rank_group[r] = cfg_priority[3*r +: 3];
      rank_first[r] = rank_group[r] <= 3'd5;
      for (int q = 0; q < r; q++) begin
        if (rank_group[q] == rank_group[r]) begin
          rank_first[r] = 1'b0;
        end
      end
    end
  end

  // stage 1: release test per lane, M_g >= RELEASE_g being true of some lane
  // of the group. |w| >= R is v + s > R - 1, with v the ones' complement
  // magnitude and s the sign.
  logic [NUM_GROUPS-1:0][19:0] release_less;
  logic [NUM_GROUPS-1:0]       release_zero;
  logic [K-1:0]                release_met_next;

  always_comb begin
    for (int g = 0; g < NUM_GROUPS; g++) begin
      release_less[g] = cfg_release[g] - 20'd1;
      release_zero[g] = cfg_release[g] == 20'd0;
    end
  end

  function automatic logic release_reached(input logic [19:0] value, input logic [19:0] bound_less);
    logic [19:0] folded;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [20:0] total;
    /* verilator lint_on UNUSEDSIGNAL */
    folded = value[19] ? ~value : value;
    total  = {1'b0, folded} + {1'b0, ~bound_less} + 21'(value[19]);
    return total[20];
  endfunction

  always_comb begin
    for (int k = 0; k < K; k++) begin
      logic [19:0] bound_less;
      bound_less = '0;
      for (int g = 0; g < NUM_GROUPS; g++) begin
        if (lane_cand[k][4:2] == 3'(g)) begin
          bound_less = release_less[g];
        end
      end
      release_met_next[k] = lane_active[k] &
                            (release_reached(lane_coef[k][19:0], bound_less) |
                             release_reached(lane_coef[k][39:20], bound_less));
    end
  end

  // stage 3: admitted and update
  logic [NUM_GROUPS-1:0] release_met_group;

  always_comb begin
    for (int g = 0; g < NUM_GROUPS; g++) begin
      release_met_group[g] = release_zero[g];
      for (int k = 0; k < K; k++) begin
        if (lane_holds[k] && lane_cand[k][4:2] == 3'(g)) begin
          release_met_group[g] = 1'b1;
        end
      end
    end
  end

  // stage 4: selected candidates
  logic [NUM_CAND-1:0] selected_next;
  logic [5:0][2:0]     ranks_before;
  logic [5:0]          admitted_rank;

  always_comb begin
    selected_next = '0;
    for (int r = 0; r < 6; r++) begin
      admitted_rank[r] = rank_first[r] & admitted_next[rank_group[r]];
    end
    for (int r = 0; r < 6; r++) begin
      ranks_before[r] = '0;
      for (int q = 0; q < r; q++) begin
        ranks_before[r] = ranks_before[r] + 3'(admitted_rank[q]);
      end
    end
    for (int r = 0; r < 6; r++) begin
      for (int m = 0; m < 4; m++) begin
        if (admitted_rank[r] && (5'(ranks_before[r]) * 5'd4 + 5'(m) < 5'(K))) begin
          selected_next[4*rank_group[r] + m] = 1'b1;
        end
      end
    end
  end

  always_comb begin
    for (int c = 0; c < NUM_CAND; c++) begin
      in_lane[c] = 1'b0;
      for (int k = 0; k < K; k++) begin
        if (lane_active[k] && lane_cand[k] == 5'(c)) begin
          in_lane[c] = 1'b1;
        end
      end
    end
  end

  // stage 5: entering candidates, kept lanes and ranks
  logic [K-1:0]       stay_next;
  logic [K-1:0][3:0]  free_rank_next;
  logic [5:0][3:0]    rank_entering_next;
  logic [5:0][3:0]    rank_before_next;
  logic [NUM_CAND-1:0] entering_next;

  always_comb begin
    entering_next = selected & ~in_lane;
    for (int k = 0; k < K; k++) begin
      stay_next[k] = lane_active[k] & selected[lane_cand[k]];
    end
    for (int k = 0; k < K; k++) begin
      free_rank_next[k] = '0;
      for (int j = 0; j < k; j++) begin
        free_rank_next[k] = free_rank_next[k] + {3'd0, ~stay_next[j]};
      end
    end
    for (int r = 0; r < 6; r++) begin
      rank_entering_next[r] = rank_valid[r] ? entering_next[4*rank_group[r] +: 4] : 4'd0;
    end
    for (int r = 0; r < 6; r++) begin
      rank_before_next[r] = '0;
      for (int q = 0; q < r; q++) begin
        rank_before_next[r] = rank_before_next[r] + 4'(rank_entering_next[q][0]) +
                              4'(rank_entering_next[q][1]) + 4'(rank_entering_next[q][2]) +
                              4'(rank_entering_next[q][3]);
      end
    end
  end

  // stage 6: entering candidates into freed and idle lanes. A free lane
  // takes the entering tap of a rank whose count before it leaves the
  // lane's free rank; the last rank that has one wins.
  logic [K-1:0][4:0] new_cand_next;
  logic [K-1:0]      new_fill_next;
  logic [K-1:0][3:0] free_rank;
  logic [5:0][3:0]   rank_before;

  always_comb begin
    free_rank[0] = '0;
    for (int k = 1; k < K; k++) begin
      free_rank[k] = 4'(lane_rank[k]);
    end
    rank_before[0] = '0;
    for (int r = 1; r < 6; r++) begin
      rank_before[r] = rank_base[r];
    end
  end

  always_comb begin
    for (int k = 0; k < K; k++) begin
      new_cand_next[k] = lane_cand[k];
      new_fill_next[k] = 1'b0;
      for (int r = 0; r < 6; r++) begin
        logic [2:0] pick;
        pick = nth_tap(rank_entering[r], free_rank[k] - rank_before[r]);
        if (!stay[k] && pick[2]) begin
          new_cand_next[k] = {rank_group[r], pick[1:0]};
          new_fill_next[k] = 1'b1;
        end
      end
    end
  end

  // Found flag and tap of the set bit that has index set bits below it
  function automatic logic [2:0] nth_tap(input logic [3:0] taps, input logic [3:0] index);
    logic [2:0] found;
    logic [3:0] count;
    found = '0;
    count = '0;
    for (int m = 0; m < 4; m++) begin
      if (taps[m] && count == index) begin
        found = {1'b1, 2'(m)};
      end
      count = count + 4'(taps[m]);
    end
    return found;
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      decision_over  <= '0;
      lane_holds     <= '0;
      admitted_next  <= '0;
      update_next    <= '0;
      rank_valid     <= '0;
      selected       <= '0;
      stay           <= '0;
      lane_rank      <= '0;
      rank_entering  <= '0;
      rank_base      <= '0;
      new_cand       <= '0;
      new_active     <= '0;
      new_update     <= '0;
    end else begin
      if (take) begin
        decision_over <= result_over;
      end
      if (deciding && phase_3) begin
        lane_holds <= release_met_next;
      end
      if (deciding && phase_5) begin
        admitted_next <= cfg_group_enable & (decision_over | (admitted & release_met_group));
        update_next   <= decision_over;
      end
      if (deciding && phase_6) begin
        selected   <= selected_next;
        rank_valid <= admitted_rank;
      end
      if (deciding && phase_7) begin
        stay          <= stay_next;
        for (int k = 1; k < K; k++) begin
          lane_rank[k] <= free_rank_next[k][RANK_BITS-1:0];
        end
        rank_entering <= rank_entering_next;
        for (int r = 1; r < 6; r++) begin
          rank_base[r] <= rank_before_next[r];
        end
      end
      if (deciding && phase_8) begin
        new_cand   <= new_cand_next;
        new_active <= stay | new_fill_next;
        for (int k = 0; k < K; k++) begin
          new_update[k] <= (stay[k] | new_fill_next[k]) & update_next[new_cand_next[k][4:2]];
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Switch and lane map
  // ---------------------------------------------------------------------------
  logic [K-1:0]      changed;
  logic [K-1:0]      entering_lane;
  logic [K-1:0]      outgoing;
  logic [K-1:0][4:0] outgoing_word;

  always_comb begin
    for (int k = 0; k < K; k++) begin
      changed[k]       = ~stay[k] & (lane_active[k] | new_active[k]);
      entering_lane[k] = ~stay[k] & new_active[k];
      lane_swap[k]     = switch_now & changed[k];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_cand     <= '0;
      lane_active   <= '0;
      lane_upd_en   <= '0;
      admitted      <= '0;
      update_enable <= '0;
      outgoing      <= '0;
      outgoing_word <= '0;
    end else if (switch_now) begin
      lane_cand     <= new_cand;
      lane_active   <= new_active;
      lane_upd_en   <= new_update;
      admitted      <= admitted_next;
      update_enable <= update_next;
      outgoing      <= lane_active & ~stay;
      outgoing_word <= lane_cand;
    end
  end

  // ---------------------------------------------------------------------------
  // Swap engine commands
  // ---------------------------------------------------------------------------
  logic       read_slot;
  logic       write_slot;
  logic [4:0] position;
  logic [3:0] command_lane;
  logic       command_in_range;

  assign read_slot  = (offset >= 4'd1) & (offset <= 4'd3);
  assign write_slot = (offset >= 4'd6) & (offset <= 4'd8);

  always_comb begin
    if (read_slot) begin
      position = {offset[2:0] - 3'd1, slot_phase[1:0]};
    end else begin
      position = {offset[2:0] - 3'd6, slot_phase[1:0]};
    end
  end

  assign command_in_range = position >= 5'(LANE_OFFSET);
  assign command_lane     = 4'(position - 5'(LANE_OFFSET));

  always_comb begin
    swap_command_valid = 1'b0;
    swap_command_write = write_slot;
    swap_command_word  = '0;
    swap_command_lane  = command_lane;
    for (int k = 0; k < K; k++) begin
      if (command_lane == 4'(k)) begin
        if (read_slot) begin
          swap_command_valid = entering_lane[k];
          swap_command_word  = new_cand[k];
        end else begin
          swap_command_valid = outgoing[k];
          swap_command_word  = outgoing_word[k];
        end
      end
    end
    if (!(swap_busy && phase_low && command_in_range && (read_slot || write_slot)) || restore_now) begin
      swap_command_valid = 1'b0;
    end
  end

endmodule
