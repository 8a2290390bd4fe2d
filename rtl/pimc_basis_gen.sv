// ---------------------------------------------------------------------------
// pimc_basis_gen.sv : third, fifth and seventh order tap-0 bases
// ---------------------------------------------------------------------------

module pimc_basis_gen
  import pimc_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic [3:0]                    slot_phase,
  input  logic [63:0]                   tx_delayed,
  output logic [NUM_GROUPS-1:0][35:0]   basis
);

  // ---------------------------------------------------------------------------
  // Rounding helpers
  // ---------------------------------------------------------------------------
  function automatic logic [17:0] round_sat_signed(input logic signed [37:0] value,
                                                   input int                 shift);
    logic signed [37:0] rounded;
    rounded = (value + (38'sd1 <<< (shift - 1))) >>> shift;
    if (rounded > 38'sd131071) begin
      return 18'h1FFFF;
    end else if (rounded < -38'sd131072) begin
      return 18'h20000;
    end else begin
      return rounded[17:0];
    end
  endfunction

  function automatic logic [17:0] round_sat_unsigned(input logic signed [37:0] value,
                                                     input int                 shift);
    logic signed [37:0] rounded;
    rounded = (value + (38'sd1 <<< (shift - 1))) >>> shift;
    if (rounded > 38'sd262143) begin
      return 18'h3FFFF;
    end else if (rounded < 38'sd0) begin
      return 18'h00000;
    end else begin
      return rounded[17:0];
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Schedule
  // ---------------------------------------------------------------------------
  // The word read in phase 1 is held from phase 3. Magnitude squares are
  // formed in phases 3 and 4, two multipliers per branch issue in phases 5
  // to 8, and the last results land in phase 0 of the next slot, two
  // phases before the bank takes them.
  logic issue_square;
  logic issue_magnitude;
  logic issue_third_q;
  logic issue_fifth_i;
  logic issue_fifth_q;
  logic finish_fourth;
  logic finish_third_q;
  logic finish_fifth_i;
  logic finish_fifth_q;
  logic pipe_valid;

  assign issue_square    = slot_phase == 4'd3;
  assign issue_magnitude = slot_phase == 4'd4;
  assign finish_fourth   = slot_phase == 4'd6;
  assign finish_third_q  = slot_phase == 4'd7;
  assign finish_fifth_i  = slot_phase == 4'd8;
  assign finish_fifth_q  = (slot_phase == 4'd0) & pipe_valid;

  // Operand selects one cycle ahead of the multipliers
  always_ff @(posedge clk) begin
    if (rst) begin
      issue_third_q <= 1'b0;
      issue_fifth_i <= 1'b0;
      issue_fifth_q <= 1'b0;
      pipe_valid    <= 1'b0;
    end else begin
      issue_third_q <= slot_phase == 4'd5;
      issue_fifth_i <= slot_phase == 4'd6;
      issue_fifth_q <= slot_phase == 4'd7;
      if (issue_square) begin
        pipe_valid <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Per transmit branch
  // ---------------------------------------------------------------------------
  for (genvar t = 0; t < 2; t++) begin : gen_tx
    logic signed [15:0] x_i;
    logic signed [15:0] x_q;
    logic signed [31:0] square_i;
    logic signed [31:0] square_q;
    logic signed [32:0] magnitude_sum;
    logic        [17:0] a2;
    logic        [17:0] a4;

    assign x_i = tx_delayed[32*t +: 16];
    assign x_q = tx_delayed[32*t + 16 +: 16];

    // a2 from the sum of squares
    always_ff @(posedge clk) begin
      if (issue_square) begin
        square_i <= x_i * x_i;
        square_q <= x_q * x_q;
      end
    end

    assign magnitude_sum = 33'(square_i) + 33'(square_q);

    always_ff @(posedge clk) begin
      if (issue_magnitude) begin
        a2 <= round_sat_unsigned(38'(magnitude_sum), 14);
      end
    end

    // Multiplier A: a2*a2, x.q*a2, x.i*a4, x.q*a4
    // Multiplier B: x.i*a2, b3.i*a4, b3.q*a4
    logic signed [18:0] a_multiplicand;
    logic        [17:0] a_multiplier;
    logic signed [18:0] b_multiplicand;
    logic        [17:0] b_multiplier;
    logic signed [28:0] a_low;
    logic signed [28:0] a_high;
    logic signed [28:0] b_low;
    logic signed [28:0] b_high;
    logic signed [37:0] a_product;
    logic signed [37:0] b_product;
    logic               issue_any;

    assign issue_any = (slot_phase == 4'd5) | (slot_phase == 4'd6) |
                       (slot_phase == 4'd7) | (slot_phase == 4'd8);

    always_comb begin
      if (issue_fifth_i) begin
        a_multiplicand = 19'(x_i);
        b_multiplicand = 19'(signed'(basis[t][17:0]));
      end else if (issue_fifth_q) begin
        a_multiplicand = 19'(x_q);
        b_multiplicand = 19'(signed'(basis[t][35:18]));
      end else if (issue_third_q) begin
        a_multiplicand = 19'(x_q);
        b_multiplicand = 19'(x_i);
      end else begin
        a_multiplicand = {1'b0, a2};
        b_multiplicand = 19'(x_i);
      end
      a_multiplier = (issue_fifth_i | issue_fifth_q) ? a4 : a2;
      b_multiplier = (issue_fifth_i | issue_fifth_q) ? a4 : a2;
    end

    always_ff @(posedge clk) begin
      if (issue_any) begin
        a_low  <= a_multiplicand * $signed({1'b0, a_multiplier[8:0]});
        a_high <= a_multiplicand * $signed({1'b0, a_multiplier[17:9]});
        b_low  <= b_multiplicand * $signed({1'b0, b_multiplier[8:0]});
        b_high <= b_multiplicand * $signed({1'b0, b_multiplier[17:9]});
      end
    end

    assign a_product = 38'(a_low) + (38'(a_high) <<< 9);
    assign b_product = 38'(b_low) + (38'(b_high) <<< 9);

    always_ff @(posedge clk) begin
      if (finish_fourth) begin
        a4 <= round_sat_unsigned(a_product, 16);
      end
    end

    // Results go straight into the tap-0 basis word of each group
    always_ff @(posedge clk) begin
      if (rst) begin
        basis[t]     <= '0;
        basis[2 + t] <= '0;
        basis[4 + t] <= '0;
      end else begin
        if (finish_fourth) begin
          basis[t][17:0] <= round_sat_signed(b_product, 15);
        end
        if (finish_third_q) begin
          basis[t][35:18] <= round_sat_signed(a_product, 15);
        end
        if (finish_fifth_i) begin
          basis[2 + t][17:0] <= round_sat_signed(a_product, 15);
          basis[4 + t][17:0] <= round_sat_signed(b_product, 16);
        end
        if (finish_fifth_q) begin
          basis[2 + t][35:18] <= round_sat_signed(a_product, 15);
          basis[4 + t][35:18] <= round_sat_signed(b_product, 16);
        end
      end
    end
  end

endmodule
