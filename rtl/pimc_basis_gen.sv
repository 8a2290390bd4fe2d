// ---------------------------------------------------------------------------
// pimc_basis_gen.sv : third, fifth and seventh order tap-0 bases
// ---------------------------------------------------------------------------

module pimc_basis_gen
  import pimc_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,
  input  logic [3:0]                    slot_phase,
  input  logic                          slot_start,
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
  // The word read in phase 1 is valid from phase 3 to phase 0 of the next
  // slot. Three multipliers issue the 18 products in phases 3 to 0.
  //
  //   phase   multiplier 0    multiplier 1    multiplier 2
  //   3                       x.i0 * x.i0     x.q0 * x.q0
  //   4                       x.i1 * x.i1     x.q1 * x.q1
  //   5       a2.0 * a2.0     x.i0 * a2.0     x.q0 * a2.0
  //   6       a2.1 * a2.1     x.i1 * a2.1     x.q1 * a2.1
  //   7       b3.i0 * a4.0    x.i0 * a4.0     x.q0 * a4.0
  //   8       b3.q0 * a4.0    x.i1 * a4.1     x.q1 * a4.1
  //   0       b3.i1 * a4.1    b3.q1 * a4.1
  //
  // Each product is rounded in the next phase, so the last bases land at
  // the end of phase 1, before the bank takes them in phase 2. Group g is
  // rewritten only after the basis power has read it in phase g+1.
  //
  // Phase 0 can follow an idle gap, so its flag is the slot start, held off
  // until a first slot has filled the pipeline.
  logic [8:3] at_phase;
  logic       issue_last;
  logic       finish_last;
  logic       pipe_valid;

  assign issue_last = slot_start & pipe_valid;

  // Phase flags decoded one cycle ahead
  always_ff @(posedge clk) begin
    if (rst) begin
      at_phase    <= '0;
      finish_last <= 1'b0;
      pipe_valid  <= 1'b0;
    end else begin
      for (int p = 3; p <= 8; p++) begin
        at_phase[p] <= slot_phase == 4'(p - 1);
      end
      finish_last <= issue_last;
      if (at_phase[3]) begin
        pipe_valid <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Clock gates
  // ---------------------------------------------------------------------------
  // Each bank is clocked only in its load phase. Registers without a reset
  // keep their load condition as well, so the clock of the reset cycles
  // leaves them unchanged.
  logic issue_any;
  logic product_clk;
  logic a2_clk_0;
  logic a2_clk_1;
  logic phase6_clk;
  logic phase7_clk;
  logic phase8_clk;
  logic last_clk;
  logic finish_clk;

  assign issue_any = at_phase[3] | at_phase[4] | at_phase[5] | at_phase[6] | at_phase[7] | at_phase[8] |
                     issue_last;

  pimc_clock_gate u_product_gate (
    .clk     (clk),
    .enable  (rst | issue_any),
    .scan_en (scan_en),
    .gclk    (product_clk)
  );

  pimc_clock_gate u_a2_gate_0 (
    .clk     (clk),
    .enable  (rst | at_phase[4]),
    .scan_en (scan_en),
    .gclk    (a2_clk_0)
  );

  pimc_clock_gate u_a2_gate_1 (
    .clk     (clk),
    .enable  (rst | at_phase[5]),
    .scan_en (scan_en),
    .gclk    (a2_clk_1)
  );

  pimc_clock_gate u_phase6_gate (
    .clk     (clk),
    .enable  (rst | at_phase[6]),
    .scan_en (scan_en),
    .gclk    (phase6_clk)
  );

  pimc_clock_gate u_phase7_gate (
    .clk     (clk),
    .enable  (rst | at_phase[7]),
    .scan_en (scan_en),
    .gclk    (phase7_clk)
  );

  pimc_clock_gate u_phase8_gate (
    .clk     (clk),
    .enable  (rst | at_phase[8]),
    .scan_en (scan_en),
    .gclk    (phase8_clk)
  );

  pimc_clock_gate u_last_gate (
    .clk     (clk),
    .enable  (rst | issue_last),
    .scan_en (scan_en),
    .gclk    (last_clk)
  );

  pimc_clock_gate u_finish_gate (
    .clk     (clk),
    .enable  (rst | finish_last),
    .scan_en (scan_en),
    .gclk    (finish_clk)
  );

  // ---------------------------------------------------------------------------
  // Operands
  // ---------------------------------------------------------------------------
  logic [1:0][18:0] x_i;
  logic [1:0][18:0] x_q;
  logic [1:0][18:0] b3_i;
  logic [1:0][18:0] b3_q;
  logic [1:0][17:0] a2;
  logic [1:0][17:0] a4;
  logic [1:0][18:0] a2_factor;
  logic [1:0][18:0] a4_factor;

  // Operands extended to 19 bits
  for (genvar t = 0; t < 2; t++) begin : gen_tx
    assign x_i[t]       = 19'($signed(tx_delayed[32*t +: 16]));
    assign x_q[t]       = 19'($signed(tx_delayed[32*t + 16 +: 16]));
    assign b3_i[t]      = 19'($signed(basis[t][17:0]));
    assign b3_q[t]      = 19'($signed(basis[t][35:18]));
    assign a2_factor[t] = {1'b0, a2[t]};
    assign a4_factor[t] = {1'b0, a4[t]};
  end

  // ---------------------------------------------------------------------------
  // Shared multipliers
  // ---------------------------------------------------------------------------
  // Each product is taken as an unsigned low half and a signed high half of
  // the multiplier and summed in the rounding phase. The high half is signed
  // so that a transmit part can square itself.
  logic [2:0][18:0]        multiplicand;
  logic [2:0][18:0]        multiplier;
  logic [2:0][28:0]        product_low;
  logic [2:0][28:0]        product_high;
  logic signed [2:0][37:0] product;

  // The phase flags are one-hot, so the operands are AND-OR selects.
  assign multiplicand[0] = ({19{at_phase[5]}} & a2_factor[0]) |
                           ({19{at_phase[6]}} & a2_factor[1]) |
                           ({19{at_phase[7]}} & b3_i[0]) |
                           ({19{at_phase[8]}} & b3_q[0]) |
                           ({19{issue_last}} & b3_i[1]);
  assign multiplicand[1] = ({19{at_phase[3] | at_phase[5] | at_phase[7]}} & x_i[0]) |
                           ({19{at_phase[4] | at_phase[6] | at_phase[8]}} & x_i[1]) |
                           ({19{issue_last}} & b3_q[1]);
  assign multiplicand[2] = ({19{at_phase[3] | at_phase[5] | at_phase[7]}} & x_q[0]) |
                           ({19{at_phase[4] | at_phase[6] | at_phase[8]}} & x_q[1]);

  assign multiplier[0] = ({19{at_phase[5]}} & a2_factor[0]) |
                         ({19{at_phase[6]}} & a2_factor[1]) |
                         ({19{at_phase[7] | at_phase[8]}} & a4_factor[0]) |
                         ({19{issue_last}} & a4_factor[1]);
  assign multiplier[1] = ({19{at_phase[3]}} & x_i[0]) |
                         ({19{at_phase[4]}} & x_i[1]) |
                         ({19{at_phase[5]}} & a2_factor[0]) |
                         ({19{at_phase[6]}} & a2_factor[1]) |
                         ({19{at_phase[7]}} & a4_factor[0]) |
                         ({19{at_phase[8] | issue_last}} & a4_factor[1]);
  assign multiplier[2] = ({19{at_phase[3]}} & x_q[0]) |
                         ({19{at_phase[4]}} & x_q[1]) |
                         ({19{at_phase[5]}} & a2_factor[0]) |
                         ({19{at_phase[6]}} & a2_factor[1]) |
                         ({19{at_phase[7]}} & a4_factor[0]) |
                         ({19{at_phase[8]}} & a4_factor[1]);

  always_ff @(posedge product_clk) begin
    if (issue_any) begin
      for (int m = 0; m < 3; m++) begin
        product_low[m]  <= $signed(multiplicand[m]) * $signed({1'b0, multiplier[m][8:0]});
        product_high[m] <= $signed(multiplicand[m]) * $signed(multiplier[m][18:9]);
      end
    end
  end

  always_comb begin
    for (int m = 0; m < 3; m++) begin
      product[m] = 38'($signed(product_low[m])) + (38'($signed(product_high[m])) <<< 9);
    end
  end

  // ---------------------------------------------------------------------------
  // Magnitude a2
  // ---------------------------------------------------------------------------
  // The sum is taken in phases 4 and 5 alone, so its operands are held at
  // zero in the other phases to keep the adder and rounding still.
  logic               magnitude_taken;
  logic signed [37:0] magnitude_sum;
  logic        [17:0] magnitude;

  assign magnitude_taken = at_phase[4] | at_phase[5];
  assign magnitude_sum   = (product[1] & {38{magnitude_taken}}) + (product[2] & {38{magnitude_taken}});
  assign magnitude       = round_sat_unsigned(magnitude_sum, 14);

  always_ff @(posedge a2_clk_0) begin
    if (at_phase[4]) begin
      a2[0] <= magnitude;
    end
  end

  always_ff @(posedge a2_clk_1) begin
    if (at_phase[5]) begin
      a2[1] <= magnitude;
    end
  end

  // ---------------------------------------------------------------------------
  // Results
  // ---------------------------------------------------------------------------
  always_ff @(posedge phase6_clk) begin
    if (at_phase[6]) begin
      a4[0] <= round_sat_unsigned(product[0], 16);
    end
  end

  always_ff @(posedge phase7_clk) begin
    if (at_phase[7]) begin
      a4[1] <= round_sat_unsigned(product[0], 16);
    end
  end

  // Group g = 2*o + t holds order o of transmit branch t, as {Q, I}.
  logic [35:0] group0;
  logic [35:0] group1;
  logic [35:0] group2;
  logic [35:0] group3;
  logic [17:0] group4_i;
  logic [17:0] group4_q;
  logic [35:0] group5;

  assign basis = {group5, group4_q, group4_i, group3, group2, group1, group0};

  always_ff @(posedge phase6_clk) begin
    if (rst) begin
      group0 <= '0;
    end else begin
      group0 <= {round_sat_signed(product[2], 15), round_sat_signed(product[1], 15)};
    end
  end

  always_ff @(posedge phase7_clk) begin
    if (rst) begin
      group1 <= '0;
    end else begin
      group1 <= {round_sat_signed(product[2], 15), round_sat_signed(product[1], 15)};
    end
  end

  always_ff @(posedge phase8_clk) begin
    if (rst) begin
      group2   <= '0;
      group4_i <= '0;
    end else begin
      group2   <= {round_sat_signed(product[2], 15), round_sat_signed(product[1], 15)};
      group4_i <= round_sat_signed(product[0], 16);
    end
  end

  always_ff @(posedge last_clk) begin
    if (rst) begin
      group3   <= '0;
      group4_q <= '0;
    end else begin
      group3   <= {round_sat_signed(product[2], 15), round_sat_signed(product[1], 15)};
      group4_q <= round_sat_signed(product[0], 16);
    end
  end

  // Product 1 is rounded at 16 bits only for the Q part of b7 on the second
  // branch, taken in phase 1, so that rounding sees it only then.
  logic [37:0] finish_product;

  assign finish_product = product[1] & {38{finish_last}};

  always_ff @(posedge finish_clk) begin
    if (rst) begin
      group5 <= '0;
    end else begin
      group5 <= {round_sat_signed(finish_product, 16), round_sat_signed(product[0], 16)};
    end
  end

endmodule
