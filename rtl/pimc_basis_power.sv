// ---------------------------------------------------------------------------
// pimc_basis_power.sv : leaky basis power and step exponents
// ---------------------------------------------------------------------------

module pimc_basis_power
  import pimc_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,
  input  logic [3:0]                    slot_phase,
  input  logic [NUM_GROUPS-1:0][35:0]   basis,
  output logic [NUM_GROUPS-1:0][4:0]    power_exp
);

  // ---------------------------------------------------------------------------
  // Schedule
  // ---------------------------------------------------------------------------
  // Group g is squared in phase g+1, its power q_g is formed in phase g+2
  // and the average P_g moves in phase g+3, so every P_g of the sample is
  // final at the end of phase 8.
  logic                  square_phase;
  logic                  power_phase;
  logic [NUM_GROUPS-1:0] square_select;
  logic [NUM_GROUPS-1:0] average_select;

  assign square_phase = |square_select;
  assign power_phase  = (slot_phase >= 4'd2) & (slot_phase <= 4'd7);

  // One-hot group selects, decoded a phase ahead. A running slot steps
  // through phases 0 to 8 without a gap.
  always_ff @(posedge clk) begin
    if (rst) begin
      square_select  <= '0;
      average_select <= '0;
    end else begin
      for (int g = 0; g < NUM_GROUPS; g++) begin
        square_select[g]  <= slot_phase == 4'(g);
        average_select[g] <= slot_phase == 4'(g + 2);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Basis power q_g
  // ---------------------------------------------------------------------------
  logic signed [17:0] basis_i;
  logic signed [17:0] basis_q;
  logic signed [35:0] square_i;
  logic signed [35:0] square_q;
  logic        [35:0] square_sum;
  logic        [19:0] square_rounded;
  logic        [19:0] power;

  always_comb begin
    basis_i = '0;
    basis_q = '0;
    for (int g = 0; g < NUM_GROUPS; g++) begin
      basis_i = basis_i | (basis[g][17:0] & {18{square_select[g]}});
      basis_q = basis_q | (basis[g][35:18] & {18{square_select[g]}});
    end
  end

  // The squares have no reset, so they keep their load condition behind
  // the gate and hold through the reset cycles.
  logic square_clk;

  pimc_clock_gate u_square_gate (
    .clk     (clk),
    .enable  (rst | square_phase),
    .scan_en (scan_en),
    .gclk    (square_clk)
  );

  always_ff @(posedge square_clk) begin
    if (square_phase) begin
      square_i <= basis_i * basis_i;
      square_q <= basis_q * basis_q;
    end
  end

  // Two squares of 18-bit parts stay below 2^35, so q_g never reaches the
  // 20-bit saturation and none is built.
  assign square_sum     = 36'(square_i) + 36'(square_q);
  assign square_rounded = 20'((square_sum + 36'd32768) >> 16);

  always_ff @(posedge clk) begin
    if (power_phase) begin
      power <= square_rounded;
    end
  end

  // ---------------------------------------------------------------------------
  // Leaky average P_g
  // ---------------------------------------------------------------------------
  logic [NUM_GROUPS-1:0][19:0] average;
  logic        [19:0]          average_old;
  logic signed [20:0]          difference;
  logic        [19:0]          step;

  always_comb begin
    average_old = '0;
    for (int g = 0; g < NUM_GROUPS; g++) begin
      average_old = average_old | (average[g] & {20{average_select[g]}});
    end
  end

  assign difference = $signed({1'b0, power}) - $signed({1'b0, average_old});
  assign step       = 20'((difference + 21'sd32) >>> 6);

  // Each average has its own gate, open in the phase of its group.
  for (genvar g = 0; g < NUM_GROUPS; g++) begin : gen_average
    logic average_clk;

    pimc_clock_gate u_average_gate (
      .clk     (clk),
      .enable  (rst | average_select[g]),
      .scan_en (scan_en),
      .gclk    (average_clk)
    );

    always_ff @(posedge average_clk) begin
      if (rst) begin
        average[g] <= '0;
      end else begin
        average[g] <= average_old + step;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Step exponents
  // ---------------------------------------------------------------------------
  always_comb begin
    for (int g = 0; g < NUM_GROUPS; g++) begin
      power_exp[g] = '0;
      for (int b = 1; b < 20; b++) begin
        if (average[g][b]) begin
          power_exp[g] = 5'(b);
        end
      end
    end
  end

endmodule
