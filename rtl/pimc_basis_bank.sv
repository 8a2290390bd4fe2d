// ---------------------------------------------------------------------------
// pimc_basis_bank.sv : memory taps 0 to 3 of the six groups
// ---------------------------------------------------------------------------

module pimc_basis_bank
  import pimc_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,
  input  logic [3:0]                    slot_phase,
  input  logic                          clearing,
  input  logic [NUM_GROUPS-1:0][35:0]   basis,
  output logic [NUM_CAND-1:0][17:0]     bank_half
);

  // The bank shifts in phase 2 of every slot. While the memories are cleared
  // it shifts every cycle, which fills it with the zero bases that the
  // generator holds after reset, so the taps need no reset of their own.
  logic shift_enable;
  logic bank_clk;

  assign shift_enable = rst | clearing | (slot_phase == 4'd2);

  pimc_clock_gate u_shift_gate (
    .clk     (clk),
    .enable  (shift_enable),
    .scan_en (scan_en),
    .gclk    (bank_clk)
  );

  logic [NUM_CAND-1:0][35:0] bank;

  always_ff @(posedge bank_clk) begin
    for (int g = 0; g < NUM_GROUPS; g++) begin
      bank[4*g]     <= basis[g];
      bank[4*g + 1] <= bank[4*g];
      bank[4*g + 2] <= bank[4*g + 1];
      bank[4*g + 3] <= bank[4*g + 2];
    end
  end

  // Half offered to the lanes
  // The lanes take I in phases 3 and 6 and Q in phases 4 and 5, so the
  // bank offers the Q halves in phases 4 and 5 alone.
  logic offer_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      offer_q <= 1'b0;
    end else begin
      offer_q <= (slot_phase == 4'd3) | (slot_phase == 4'd4);
    end
  end

  always_comb begin
    for (int c = 0; c < NUM_CAND; c++) begin
      bank_half[c] = offer_q ? bank[c][35:18] : bank[c][17:0];
    end
  end

endmodule
