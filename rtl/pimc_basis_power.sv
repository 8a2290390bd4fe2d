// ---------------------------------------------------------------------------
// pimc_basis_power.sv : leaky basis power and step exponents
// ---------------------------------------------------------------------------

module pimc_basis_power
  import pimc_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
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
  logic       square_phase;
  logic       power_phase;
  logic       average_phase;
  logic [2:0] square_group;
  logic [2:0] average_group;

  assign square_phase  = (slot_phase >= 4'd1) & (slot_phase <= 4'd6);
  assign power_phase   = (slot_phase >= 4'd2) & (slot_phase <= 4'd7);
  assign average_phase = (slot_phase >= 4'd3) & (slot_phase <= 4'd8);
  assign square_group  = 3'(slot_phase - 4'd1);
  assign average_group = 3'(slot_phase - 4'd3);

  // ---------------------------------------------------------------------------
  // Basis power q_g
  // ---------------------------------------------------------------------------
  logic signed [17:0] basis_i;
  logic signed [17:0] basis_q;
  logic signed [35:0] square_i;
  logic signed [35:0] square_q;
  logic signed [37:0] square_sum;
  logic signed [37:0] square_rounded;
  logic        [19:0] power;

  always_comb begin
    basis_i = '0;
    basis_q = '0;
    for (int g = 0; g < NUM_GROUPS; g++) begin
      if (square_group == 3'(g)) begin
        basis_i = basis[g][17:0];
        basis_q = basis[g][35:18];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (square_phase) begin
      square_i <= basis_i * basis_i;
      square_q <= basis_q * basis_q;
    end
  end

  assign square_sum     = 38'(square_i) + 38'(square_q);
  assign square_rounded = (square_sum + 38'sd32768) >>> 16;

  always_ff @(posedge clk) begin
    if (power_phase) begin
      power <= (square_rounded > 38'sd1048575) ? 20'hFFFFF : square_rounded[19:0];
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
      if (average_group == 3'(g)) begin
        average_old = average[g];
      end
    end
  end

  assign difference = $signed({1'b0, power}) - $signed({1'b0, average_old});
  assign step       = 20'((difference + 21'sd32) >>> 6);

  always_ff @(posedge clk) begin
    if (rst) begin
      average <= '0;
    end else if (average_phase) begin
      for (int g = 0; g < NUM_GROUPS; g++) begin
        if (average_group == 3'(g)) begin
          average[g] <= average_old + step;
        end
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
