// ---------------------------------------------------------------------------
// pimc_nlms.sv : update schedule, step shifts and discard tags
// ---------------------------------------------------------------------------

module pimc_nlms
  import pimc_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,
  input  logic [3:0]                    slot_phase,
  input  logic                          slot_even,
  input  logic [4:0]                    cfg_mu,
  input  logic [NUM_GROUPS-1:0][4:0]    power_exp,

  input  logic [K-1:0][4:0]             lane_cand,
  input  logic [K-1:0]                  lane_active,
  input  logic [K-1:0]                  lane_upd_en,

  input  logic                          res_valid,
  input  logic [31:0]                   res_e,
  input  logic                          res_even,
  input  logic                          tag_valid,
  input  logic                          tag_frozen,

  output logic [K-1:0]                  update_capture,
  output logic [K-1:0]                  update_run,
  output logic [31:0]                   update_error,
  output logic [K-1:0][5:0]             update_shift,
  output logic                          update_discard
);

  // ---------------------------------------------------------------------------
  // Update sample n
  // ---------------------------------------------------------------------------
  // Lanes, groups and MU are taken in slot n, the exponents p_g(n) in
  // phases 0 to 2 of slot n+1, and the update runs in slot n+2. The run
  // flag rises in phase 8 of slot n+1, where the lanes load their first
  // operands.
  logic [4:0]                mu;
  logic [K-1:0]              enable;
  logic [K-1:0][2:0]         group;

  logic select_enable;
  logic select_clk;

  assign select_enable = rst | ((slot_phase == 4'd3) & slot_even);

  pimc_clock_gate u_select_gate (
    .clk     (clk),
    .enable  (select_enable),
    .scan_en (scan_en),
    .gclk    (select_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      mu             <= '0;
      update_capture <= '0;
    end else begin
      if (slot_phase == 4'd0 && slot_even) begin
        mu <= cfg_mu;
      end
      update_capture <= '0;
      if (slot_phase == 4'd3 && slot_even) begin
        for (int k = 0; k < K; k++) begin
          update_capture[k] <= lane_active[k] & lane_upd_en[k];
        end
      end
    end
  end

  always_ff @(posedge select_clk) begin
    if (rst) begin
      enable <= '0;
      group  <= '0;
    end else begin
      for (int k = 0; k < K; k++) begin
        enable[k] <= lane_active[k] & lane_upd_en[k];
        group[k]  <= lane_cand[k][4:2];
      end
    end
  end

  // Step shifts of an odd slot, a few lanes per phase. P_0 moves at the end
  // of phase 3, so every shift is formed by then.
  localparam int SHIFT_UNITS = (K + 3) / 4;

  logic [SHIFT_UNITS-1:0][5:0] step_shift;

  // The shifts load in phases 0 to 2 of an odd slot. The gate opens in
  // phases 0 to 3 of it, which needs no more than a two-bit decode.
  logic shift_enable;
  logic shift_clk;

  assign shift_enable = rst | ((slot_phase[3:2] == 2'd0) & ~slot_even);

  pimc_clock_gate u_shift_gate (
    .clk     (clk),
    .enable  (shift_enable),
    .scan_en (scan_en),
    .gclk    (shift_clk)
  );

  always_ff @(posedge shift_clk) begin
    if (rst) begin
      update_shift <= '0;
    end else begin
      for (int k = 0; k < K; k++) begin
        if (slot_phase == 4'(k / SHIFT_UNITS)) begin
          update_shift[k] <= step_shift[k % SHIFT_UNITS];
        end
      end
    end
  end

  always_comb begin
    for (int u = 0; u < SHIFT_UNITS; u++) begin
      logic [2:0] unit_group;
      logic [5:0] shift;
      unit_group = '0;
      for (int k = u; k < K; k += SHIFT_UNITS) begin
        if (slot_phase == 4'(k / SHIFT_UNITS)) begin
          unit_group = group[k];
        end
      end
      shift         = 6'(mu) + 6'(power_exp[unit_group]);
      step_shift[u] = (shift > 6'd35) ? 6'd35 : shift;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      update_run <= '0;
    end else if (slot_phase == 4'd7) begin
      update_run <= slot_even ? '0 : enable;
    end
  end

  // ---------------------------------------------------------------------------
  // Residual and discard tag of sample n
  // ---------------------------------------------------------------------------
  logic tag_even;

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_even       <= 1'b0;
      update_discard <= 1'b0;
    end else begin
      if (res_valid) begin
        tag_even <= res_even;
      end
      if (tag_valid && tag_even) begin
        update_discard <= tag_frozen;
      end
    end
  end

  logic error_enable;
  logic error_clk;

  assign error_enable = rst | (res_valid & res_even);

  pimc_clock_gate u_error_gate (
    .clk     (clk),
    .enable  (error_enable),
    .scan_en (scan_en),
    .gclk    (error_clk)
  );

  always_ff @(posedge error_clk) begin
    if (res_valid && res_even) begin
      update_error <= res_e;
    end
  end

endmodule
