// ---------------------------------------------------------------------------
// pimc_lane.sv : one coefficient lane of the canceller
// ---------------------------------------------------------------------------

module pimc_lane
  import pimc_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,

  input  logic [3:0]                    slot_phase,
  input  logic [NUM_CAND-1:0][35:0]     bank,

  input  logic [4:0]                    lane_cand,
  input  logic                          lane_active,

  input  logic                          update_capture,
  input  logic                          update_run,
  input  logic [31:0]                   update_error,
  input  logic [5:0]                    update_shift,
  input  logic                          update_discard,

  input  logic                          lane_swap,
  input  logic                          lane_stage_we,
  input  logic [39:0]                   lane_stage_data,
  input  logic                          lane_restore,
  input  logic                          lane_host_we,
  input  logic [39:0]                   lane_host_data,
  input  logic                          drop_outgoing,

  output logic [39:0]                   lane_coef,
  output logic [39:0]                   lane_staging,
  output logic signed [38:0]            est_i,
  output logic signed [38:0]            est_q
);

  // ---------------------------------------------------------------------------
  // Control state on the free clock
  // ---------------------------------------------------------------------------
  logic active_current;
  logic active_previous;
  logic swapped;
  logic land_on_staging;

  always_ff @(posedge clk) begin
    if (rst) begin
      active_current  <= 1'b0;
      active_previous <= 1'b0;
    end else if (slot_phase == 4'd3) begin
      active_current  <= lane_active;
      active_previous <= active_current;
    end
  end

  // Strobes are decoded one phase ahead and qualified by the lane's own
  // state, which keeps the wide slot phase fan-out off the adder paths.
  logic estimate_busy;
  logic estimate_i_load;
  logic estimate_i_subtract;
  logic estimate_q_load;
  logic estimate_q_add;
  logic gradient_load;
  logic gradient_add;
  logic gradient_subtract;
  logic delta_i_load;
  logic delta_q_load;
  logic land_strobe;

  assign estimate_busy = active_current | active_previous;

  always_ff @(posedge clk) begin
    if (rst) begin
      estimate_i_load     <= 1'b0;
      estimate_i_subtract <= 1'b0;
      estimate_q_load     <= 1'b0;
      estimate_q_add      <= 1'b0;
      gradient_load       <= 1'b0;
      gradient_add        <= 1'b0;
      gradient_subtract   <= 1'b0;
      delta_i_load        <= 1'b0;
      delta_q_load        <= 1'b0;
      land_strobe         <= 1'b0;
    end else begin
      estimate_i_load     <= estimate_busy & (slot_phase == 4'd5);
      estimate_i_subtract <= estimate_busy & (slot_phase == 4'd6);
      estimate_q_load     <= estimate_busy & (slot_phase == 4'd7);
      estimate_q_add      <= estimate_busy & (slot_phase == 4'd8);
      gradient_load       <= update_run & ((slot_phase == 4'd1) | (slot_phase == 4'd3));
      gradient_add        <= update_run & (slot_phase == 4'd2);
      gradient_subtract   <= update_run & (slot_phase == 4'd4);
      delta_i_load        <= update_run & (slot_phase == 4'd3);
      delta_q_load        <= update_run & (slot_phase == 4'd5);
      land_strobe         <= update_run & (slot_phase == 4'd6);
    end
  end

  // An update lands on the staging register when the lane swapped after
  // its update sample, because staging then holds the outgoing coefficient.
  always_ff @(posedge clk) begin
    if (rst) begin
      swapped         <= 1'b0;
      land_on_staging <= 1'b0;
    end else begin
      if (lane_swap) begin
        swapped <= 1'b1;
      end else if (update_capture) begin
        swapped <= 1'b0;
      end
      if (update_run && slot_phase == 4'd1) begin
        land_on_staging <= swapped;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Clock gates
  // ---------------------------------------------------------------------------
  logic datapath_enable;
  logic update_enable;
  logic coef_enable;
  logic datapath_clk;
  logic update_clk;
  logic coef_clk;

  assign datapath_enable = rst | lane_active | active_current | active_previous | update_run;
  assign update_enable   = rst | update_capture | update_run;
  assign coef_enable     = rst | lane_host_we | lane_restore | lane_swap | lane_stage_we | land_strobe;

  pimc_clock_gate u_datapath_gate (
    .clk     (clk),
    .enable  (datapath_enable),
    .scan_en (scan_en),
    .gclk    (datapath_clk)
  );

  pimc_clock_gate u_update_gate (
    .clk     (clk),
    .enable  (update_enable),
    .scan_en (scan_en),
    .gclk    (update_clk)
  );

  pimc_clock_gate u_coef_gate (
    .clk     (clk),
    .enable  (coef_enable),
    .scan_en (scan_en),
    .gclk    (coef_clk)
  );

  // ---------------------------------------------------------------------------
  // Candidate select and basis registers
  // ---------------------------------------------------------------------------
  logic [35:0] selected;
  logic [35:0] estimate_basis;
  logic [35:0] update_basis;

  always_comb begin
    selected = '0;
    for (int c = 0; c < NUM_CAND; c++) begin
      selected = selected | (bank[c] & {36{lane_cand == 5'(c)}});
    end
  end

  // An idle lane latches a zero basis, so its estimate flushes to zero.
  always_ff @(posedge datapath_clk) begin
    if (slot_phase == 4'd3) begin
      estimate_basis <= selected & {36{lane_active}};
    end
  end

  always_ff @(posedge update_clk) begin
    if (update_capture) begin
      update_basis <= estimate_basis;
    end
  end

  // ---------------------------------------------------------------------------
  // Shared two-stage multiplier
  // ---------------------------------------------------------------------------
  // Update products issue in phases 0 to 3 and estimate products in phases
  // 4 to 7. The operand registers are loaded one cycle ahead, so the phase-0
  // operands are loaded in phase 8 and in every idle cycle.
  logic signed [17:0] operand_basis;
  logic signed [19:0] operand_factor;
  logic signed [28:0] product_low;
  logic signed [27:0] product_high;
  logic signed [37:0] product;

  always_ff @(posedge datapath_clk) begin
    case (slot_phase)
      4'd0: begin
        operand_basis  <= update_basis[35:18];
        operand_factor <= 20'(signed'(update_error[31:16]));
      end
      4'd1: begin
        operand_basis  <= update_basis[17:0];
        operand_factor <= 20'(signed'(update_error[31:16]));
      end
      4'd2: begin
        operand_basis  <= update_basis[35:18];
        operand_factor <= 20'(signed'(update_error[15:0]));
      end
      4'd3: begin
        operand_basis  <= selected[17:0] & {18{lane_active}};
        operand_factor <= lane_coef[19:0];
      end
      4'd4: begin
        operand_basis  <= estimate_basis[35:18];
        operand_factor <= lane_coef[39:20];
      end
      4'd5: begin
        operand_basis  <= estimate_basis[35:18];
        operand_factor <= lane_coef[19:0];
      end
      4'd6: begin
        operand_basis  <= estimate_basis[17:0];
        operand_factor <= lane_coef[39:20];
      end
      default: begin
        operand_basis  <= update_basis[17:0];
        operand_factor <= 20'(signed'(update_error[15:0]));
      end
    endcase
  end

  // Stage one forms the products with the low and high halves of the factor,
  // stage two adds them.
  always_ff @(posedge datapath_clk) begin
    product_low  <= operand_basis * $signed({1'b0, operand_factor[9:0]});
    product_high <= operand_basis * $signed(operand_factor[19:10]);
    product      <= 38'(product_low) + (38'(product_high) <<< 10);
  end

  // ---------------------------------------------------------------------------
  // Estimate accumulators
  // ---------------------------------------------------------------------------
  logic signed [38:0] product_wide;

  assign product_wide = 39'(product);

  always_ff @(posedge datapath_clk) begin
    if (rst) begin
      est_i <= '0;
      est_q <= '0;
    end else begin
      if (estimate_i_load) begin
        est_i <= product_wide;
      end else if (estimate_i_subtract) begin
        est_i <= est_i - product_wide;
      end
      if (estimate_q_load) begin
        est_q <= product_wide;
      end else if (estimate_q_add) begin
        est_q <= est_q + product_wide;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Update term, step shift and rounding
  // ---------------------------------------------------------------------------
  logic signed [34:0] gradient;
  logic signed [35:0] gradient_shifted;
  logic signed [35:0] gradient_rounded;
  logic signed [21:0] delta_next;
  logic signed [21:0] delta_i;
  logic signed [21:0] delta_q;

  always_ff @(posedge update_clk) begin
    if (gradient_load) begin
      gradient <= product[34:0];
    end else if (gradient_add) begin
      gradient <= gradient + product[34:0];
    end else if (gradient_subtract) begin
      gradient <= gradient - product[34:0];
    end
  end

  // rnd(h, s) is ((h >>> (s-1)) + 1) >>> 1, taken here as
  // (({h, 0} >>> s) + 1) >>> 1 so that a zero shift passes h unchanged.
  assign gradient_shifted = $signed({gradient, 1'b0}) >>> update_shift;
  assign gradient_rounded = (gradient_shifted + 36'sd1) >>> 1;
  assign delta_next       = pimc_sat_s22(gradient_rounded);

  always_ff @(posedge update_clk) begin
    if (delta_i_load) begin
      delta_i <= delta_next;
    end
    if (delta_q_load) begin
      delta_q <= delta_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Coefficient and staging registers
  // ---------------------------------------------------------------------------
  // The add, its saturation and the discard select close in one cycle.
  logic [39:0] land_target;
  logic [39:0] land_value;
  logic        keep_coef;
  logic        keep_staging;

  assign land_target = land_on_staging ? lane_staging : lane_coef;

  assign land_value[19:0]  = pimc_add_sat20(land_target[19:0], delta_i);
  assign land_value[39:20] = pimc_add_sat20(land_target[39:20], delta_q);

  assign keep_coef    = land_strobe & ~update_discard & ~land_on_staging;
  assign keep_staging = land_strobe & ~update_discard & land_on_staging & ~drop_outgoing;

  always_ff @(posedge coef_clk) begin
    if (rst) begin
      lane_coef <= '0;
    end else if (lane_host_we) begin
      lane_coef <= lane_host_data;
    end else if (lane_restore || lane_swap) begin
      lane_coef <= lane_staging;
    end else if (keep_coef) begin
      lane_coef <= land_value;
    end
  end

  always_ff @(posedge coef_clk) begin
    if (rst) begin
      lane_staging <= '0;
    end else if (lane_stage_we) begin
      lane_staging <= lane_stage_data;
    end else if (lane_swap) begin
      lane_staging <= lane_coef;
    end else if (keep_staging) begin
      lane_staging <= land_value;
    end
  end

endmodule
