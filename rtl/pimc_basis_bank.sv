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
  output logic [NUM_CAND-1:0][35:0]     bank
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

  always_ff @(posedge bank_clk) begin
    for (int g = 0; g < NUM_GROUPS; g++) begin
      bank[4*g]     <= basis[g];
      bank[4*g + 1] <= bank[4*g];
      bank[4*g + 2] <= bank[4*g + 1];
      bank[4*g + 3] <= bank[4*g + 2];
    end
  end

endmodule
