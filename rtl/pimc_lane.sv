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
  input  logic [NUM_CAND-1:0][17:0]     bank_half,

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
  output logic                          estimate_active,
  output logic signed [37:0]            product
);

  // ---------------------------------------------------------------------------
  // Control state on the free clock
  // ---------------------------------------------------------------------------
  logic swapped;
  logic land_on_staging;
  logic capture_pending;

  // The sum masks the products of a lane that was idle when the slot took
  // its basis, so an idle lane needs no flush.
  always_ff @(posedge clk) begin
    if (rst) begin
      estimate_active <= 1'b0;
    end else if (slot_phase == 4'd3) begin
      estimate_active <= lane_active;
    end
  end

  // Strobes are decoded one phase ahead and qualified by the lane's own
  // state, which keeps the wide slot phase fan-out off the adder paths.
  logic gradient_load;
  logic gradient_add;
  logic gradient_subtract;
  logic delta_i_load;
  logic delta_q_load;
  logic land_strobe;

  always_ff @(posedge clk) begin
    if (rst) begin
      gradient_load       <= 1'b0;
      gradient_add        <= 1'b0;
      gradient_subtract   <= 1'b0;
      delta_i_load        <= 1'b0;
      delta_q_load        <= 1'b0;
      land_strobe         <= 1'b0;
    end else begin
      gradient_load       <= update_run & ((slot_phase == 4'd1) | (slot_phase == 4'd3));
      gradient_add        <= update_run & (slot_phase == 4'd2);
      gradient_subtract   <= update_run & (slot_phase == 4'd4);
      delta_i_load        <= update_run & (slot_phase == 4'd3);
      delta_q_load        <= update_run & (slot_phase == 4'd5);
      land_strobe         <= update_run & (slot_phase == 4'd6);
    end
  end

  // Multiplier windows of the next cycle: estimate operands load in phases 3
  // to 6, update operands in phases 8 to 2 and in idle cycles. Nothing takes
  // the product of a phase-7 load, so the operands hold in phase 7.
  logic estimate_window;
  logic update_window;
  logic stage_load;
  logic product_load;

  always_ff @(posedge clk) begin
    if (rst) begin
      estimate_window <= 1'b0;
      update_window   <= 1'b0;
    end else begin
      estimate_window <= (slot_phase >= 4'd2) & (slot_phase <= 4'd5);
      update_window   <= (slot_phase < 4'd2) | (slot_phase > 4'd6);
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

  // The capture takes Q in phase 4 and I in phase 6, when the bank offers
  // each half.
  always_ff @(posedge clk) begin
    if (rst) begin
      capture_pending <= 1'b0;
    end else if (update_capture) begin
      capture_pending <= 1'b1;
    end else if (slot_phase == 4'd6) begin
      capture_pending <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Clock gates
  // ---------------------------------------------------------------------------
  // The update banks are split by the phases in which they load. Each gate
  // opens in its bank's load cycles and in reset, and the banks keep their
  // load conditions because they have no reset value to take. The strobes
  // stay qualified by the flags of the former shared update gate, which
  // keeps every load as it was for any order of the inputs.
  logic update_open;
  logic operand_enable;
  logic stage_enable;
  logic product_enable;
  logic basis_high_enable;
  logic basis_low_enable;
  logic gradient_enable;
  logic delta_i_enable;
  logic delta_q_enable;
  logic coef_enable;
  logic operand_clk;
  logic stage_clk;
  logic product_clk;
  logic basis_high_clk;
  logic basis_low_clk;
  logic gradient_clk;
  logic delta_i_clk;
  logic delta_q_clk;
  logic coef_clk;

  assign operand_enable    = rst | (estimate_window & (lane_active | estimate_active)) | (update_window & update_run);
  assign stage_enable      = rst | stage_load;
  assign product_enable    = rst | product_load;
  assign basis_high_enable = rst | update_capture;
  assign basis_low_enable  = rst | capture_pending;
  assign update_open       = update_capture | capture_pending | update_run;
  assign gradient_enable   = rst | (update_open & (gradient_load | gradient_add | gradient_subtract));
  assign delta_i_enable    = rst | (update_open & delta_i_load);
  assign delta_q_enable    = rst | (update_open & delta_q_load);
  assign coef_enable       = rst | lane_host_we | lane_restore | lane_swap | lane_stage_we | land_strobe;

  pimc_clock_gate u_operand_gate (
    .clk     (clk),
    .enable  (operand_enable),
    .scan_en (scan_en),
    .gclk    (operand_clk)
  );

  pimc_clock_gate u_stage_gate (
    .clk     (clk),
    .enable  (stage_enable),
    .scan_en (scan_en),
    .gclk    (stage_clk)
  );

  pimc_clock_gate u_product_gate (
    .clk     (clk),
    .enable  (product_enable),
    .scan_en (scan_en),
    .gclk    (product_clk)
  );

  pimc_clock_gate u_basis_high_gate (
    .clk     (clk),
    .enable  (basis_high_enable),
    .scan_en (scan_en),
    .gclk    (basis_high_clk)
  );

  pimc_clock_gate u_basis_low_gate (
    .clk     (clk),
    .enable  (basis_low_enable),
    .scan_en (scan_en),
    .gclk    (basis_low_clk)
  );

  pimc_clock_gate u_gradient_gate (
    .clk     (clk),
    .enable  (gradient_enable),
    .scan_en (scan_en),
    .gclk    (gradient_clk)
  );

  pimc_clock_gate u_delta_i_gate (
    .clk     (clk),
    .enable  (delta_i_enable),
    .scan_en (scan_en),
    .gclk    (delta_i_clk)
  );

  pimc_clock_gate u_delta_q_gate (
    .clk     (clk),
    .enable  (delta_q_enable),
    .scan_en (scan_en),
    .gclk    (delta_q_clk)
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
  // The bank holds its words and the lane its candidate from phase 3 to
  // phase 6, so the estimate operands are taken from the bank directly.
  logic [17:0] selected;
  logic [35:0] update_basis;

  always_comb begin
    selected = '0;
    for (int c = 0; c < NUM_CAND; c++) begin
      selected = selected | (bank_half[c] & {18{lane_cand == 5'(c)}});
    end
  end

  always_ff @(posedge basis_high_clk) begin
    if (update_capture) begin
      update_basis[35:18] <= selected;
    end
  end

  always_ff @(posedge basis_low_clk) begin
    if (capture_pending && slot_phase == 4'd6) begin
      update_basis[17:0] <= selected;
    end
  end

  // ---------------------------------------------------------------------------
  // Shared two-stage multiplier
  // ---------------------------------------------------------------------------
  // Update products issue in phases 0 to 3 and estimate products in phases
  // 4 to 7. The operand registers are loaded one cycle ahead, so the phase-0
  // operands are loaded in phase 8 and in every idle cycle. They load only
  // for a product that the gradient or the sum takes, which keeps the
  // multiplier still in the other cycles. The two stages follow the operand
  // loads one and two cycles later.
  logic signed [17:0] operand_basis;
  logic signed [19:0] operand_factor;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_load   <= 1'b0;
      product_load <= 1'b0;
    end else begin
      stage_load   <= operand_enable;
      product_load <= stage_load;
    end
  end

  always_ff @(posedge operand_clk) begin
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
        operand_basis  <= selected;
        operand_factor <= lane_coef[19:0];
      end
      4'd4: begin
        operand_basis  <= selected;
        operand_factor <= lane_coef[39:20];
      end
      4'd5: begin
        operand_basis  <= selected;
        operand_factor <= lane_coef[19:0];
      end
      4'd6: begin
        operand_basis  <= selected;
        operand_factor <= lane_coef[39:20];
      end
      default: begin
        operand_basis  <= update_basis[17:0];
        operand_factor <= 20'(signed'(update_error[15:0]));
      end
    endcase
  end

  // Stage one recodes the factor in radix 4, selects ten partial products
  // and compresses them to a sum and a carry word. Stage two adds the two.
  // Every partial product has its sign bit inverted, and the constant row
  // takes back the 2^19 that this adds to each of them.
  localparam int          ROWS      = 10;
  localparam logic [37:0] ROW_CONST = 38'h1555580000;

  logic [ROWS:0][37:0] rows;
  logic [37:0]         product_sum;
  logic [37:0]         product_carry;

  always_comb begin
    logic [37:0] negate_bits;
    negate_bits = '0;
    for (int j = 0; j < ROWS; j++) begin
      logic [2:0]  digit;
      logic        negate;
      logic        twice;
      logic        zero;
      logic [19:0] magnitude;
      logic [19:0] partial;
      digit       = {operand_factor[2*j+1], operand_factor[2*j], (j == 0) ? 1'b0 : operand_factor[(2*j+19) % 20]};
      negate      = digit[2] & ~(digit[1] & digit[0]);
      zero        = (digit == 3'b000) | (digit == 3'b111);
      twice       = (digit == 3'b011) | (digit == 3'b100);
      magnitude   = twice ? {operand_basis[17], operand_basis, 1'b0} : 20'(operand_basis);
      magnitude   = zero ? 20'd0 : magnitude;
      partial     = negate ? ~magnitude : magnitude;
      partial[19] = ~partial[19];
      rows[j]     = 38'(partial) << (2 * j);
      negate_bits[2*j] = negate;
    end
    rows[ROWS] = ROW_CONST | negate_bits;
  end

  // Carry-save tree of five full-adder levels
  function automatic logic [75:0] compress(input logic [37:0] a,
                                           input logic [37:0] b,
                                           input logic [37:0] c);
    logic [37:0] sum;
    logic [37:0] carry;
    sum   = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, sum};
  endfunction

  logic [8:0][37:0] level_sum;
  logic [8:0][37:0] level_carry;

  assign {level_carry[0], level_sum[0]} = compress(rows[0], rows[1], rows[2]);
  assign {level_carry[1], level_sum[1]} = compress(rows[3], rows[4], rows[5]);
  assign {level_carry[2], level_sum[2]} = compress(rows[6], rows[7], rows[8]);
  assign {level_carry[3], level_sum[3]} = compress(level_sum[0], level_carry[0], level_sum[1]);
  assign {level_carry[4], level_sum[4]} = compress(level_carry[1], level_sum[2], level_carry[2]);
  assign {level_carry[5], level_sum[5]} = compress(level_sum[3], level_carry[3], level_sum[4]);
  assign {level_carry[6], level_sum[6]} = compress(level_carry[4], rows[9], rows[10]);
  assign {level_carry[7], level_sum[7]} = compress(level_sum[5], level_carry[5], level_sum[6]);
  assign {level_carry[8], level_sum[8]} = compress(level_sum[7], level_carry[7], level_carry[6]);

  always_ff @(posedge stage_clk) begin
    product_sum   <= level_sum[8];
    product_carry <= level_carry[8];
  end

  always_ff @(posedge product_clk) begin
    product <= product_sum + product_carry;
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

  always_ff @(posedge gradient_clk) begin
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

  always_ff @(posedge delta_i_clk) begin
    if (delta_i_load) begin
      delta_i <= delta_next;
    end
  end

  always_ff @(posedge delta_q_clk) begin
    if (delta_q_load) begin
      delta_q <= delta_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Coefficient and staging registers
  // ---------------------------------------------------------------------------
  // The add, its saturation and the discard select close in one cycle.
  // Each register has its own adder, which keeps the target select out of
  // the loop.
  logic [39:0] coef_landed;
  logic [39:0] staging_landed;
  logic        keep_coef;
  logic        keep_staging;

  assign coef_landed[19:0]     = pimc_add_sat20(lane_coef[19:0], delta_i);
  assign coef_landed[39:20]    = pimc_add_sat20(lane_coef[39:20], delta_q);
  assign staging_landed[19:0]  = pimc_add_sat20(lane_staging[19:0], delta_i);
  assign staging_landed[39:20] = pimc_add_sat20(lane_staging[39:20], delta_q);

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
      lane_coef <= coef_landed;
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
      lane_staging <= staging_landed;
    end
  end

endmodule
