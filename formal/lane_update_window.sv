// ---------------------------------------------------------------------------
// lane_update_window.sv : proof unit for a lane and its sum
// ---------------------------------------------------------------------------
// One lane of a branch with the sum that reads its products, for the
// proof on the lane's update window (the mutant that holds update_window
// at 1). The other five lanes' products and estimate flags are free inputs
// of the sum. The lane's own gradient takes its products inside the lane.
//
// The lane's update strobes, error, shift and discard flag come from the
// NLMS control, fed by the sum's residual as in the top level, because the
// update run flag changes only at the end of phase 7 and the lane's loads
// rely on that. Lane 0 of the schedule is this lane; the NLMS control's
// other inputs are free.
//
// The slot phase comes from a generator that makes the slot engine's
// sequence (Specification, Section 3.2): idle code after reset, phase 0 in
// the cycle after an accept, phases 0 to 8 in turn, and the idle code after
// phase 8 unless that cycle accepts again. An accept can fall only in an
// idle cycle or in phase 8, as in pimc_slot, where the ready register rises
// only after phase 7 or in an idle cycle. The generator keeps the slot
// engine's stream and queue state out of the proof. The sample word and the
// slot index are free, which covers every value the slot engine can give.

module pimc_lane_window_proof
  import pimc_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,
  input  logic                          accept,
  input  logic [31:0]                   slot_index,
  input  logic [31:0]                   rx_sample,
  input  logic [NUM_CAND-1:0][17:0]     bank_half,
  input  logic [4:0]                    lane_cand,
  input  logic                          lane_active,
  input  logic [4:0]                    cfg_mu,
  input  logic [NUM_GROUPS-1:0][4:0]    power_exp,
  input  logic [K-1:1][4:0]             other_cand,
  input  logic [K-1:1]                  other_lane_active,
  input  logic [K-1:0]                  lane_upd_en,
  input  logic                          tag_valid,
  input  logic                          tag_frozen,
  input  logic                          lane_swap,
  input  logic                          lane_stage_we,
  input  logic [39:0]                   lane_stage_data,
  input  logic                          lane_restore,
  input  logic                          lane_host_we,
  input  logic [39:0]                   lane_host_data,
  input  logic                          drop_outgoing,
  input  logic [K-1:1]                  other_active,
  input  logic signed [K-1:1][37:0]     other_product,
  output logic [39:0]                   lane_coef,
  output logic [39:0]                   lane_staging,
  output logic                          estimate_active,
  output logic                          res_valid,
  output logic [31:0]                   res_e,
  output logic [31:0]                   res_r,
  output logic [31:0]                   res_index,
  output logic                          res_sat
);

  localparam logic [3:0] PHASE_IDLE = 4'hF;

  logic [3:0]               slot_phase;
  logic signed [37:0]       product;
  logic [K-1:0]             sum_active;
  logic signed [K-1:0][37:0] sum_product;
  logic [K-1:0]             update_capture_all;
  logic [K-1:0]             update_run_all;
  logic [K-1:0][5:0]        update_shift_all;
  logic                     update_capture;
  logic                     update_run;
  logic [31:0]              update_error;
  logic [5:0]               update_shift;
  logic                     update_discard;

  // The first cycle is a reset cycle.
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (rst);
    end
  end

  // Slot phases
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_phase <= PHASE_IDLE;
    end else if (accept && (slot_phase == 4'd8 || slot_phase == PHASE_IDLE)) begin
      slot_phase <= 4'd0;
    end else if (slot_phase == 4'd8) begin
      slot_phase <= PHASE_IDLE;
    end else if (slot_phase != PHASE_IDLE) begin
      slot_phase <= slot_phase + 4'd1;
    end
  end

  // Update schedule
  pimc_nlms u_nlms (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .slot_phase     (slot_phase),
    .slot_even      (~slot_index[0]),
    .cfg_mu         (cfg_mu),
    .power_exp      (power_exp),
    .lane_cand      ({other_cand, lane_cand}),
    .lane_active    ({other_lane_active, lane_active}),
    .lane_upd_en    (lane_upd_en),
    .res_valid      (res_valid),
    .res_e          (res_e),
    .res_even       (~res_index[0]),
    .tag_valid      (tag_valid),
    .tag_frozen     (tag_frozen),
    .update_capture (update_capture_all),
    .update_run     (update_run_all),
    .update_error   (update_error),
    .update_shift   (update_shift_all),
    .update_discard (update_discard)
  );

  assign update_capture = update_capture_all[0];
  assign update_run     = update_run_all[0];
  assign update_shift   = update_shift_all[0];

  pimc_lane u_lane (.*);

  assign sum_active  = {other_active, estimate_active};
  assign sum_product = {other_product, product};

  pimc_sum u_sum (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .slot_phase      (slot_phase),
    .slot_index      (slot_index),
    .rx_sample       (rx_sample),
    .estimate_active (sum_active),
    .product         (sum_product),
    .res_valid       (res_valid),
    .res_e           (res_e),
    .res_r           (res_r),
    .res_index       (res_index),
    .res_sat         (res_sat)
  );

  // Pipeline of the changed lane beside the lane as written
  pimc_lane_window_check u_window_check (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .update_run        (update_run),
    .lane_active       (lane_active),
    .estimate_active   (estimate_active),
    .estimate_window   (u_lane.estimate_window),
    .operand_enable    (u_lane.operand_enable),
    .stage_load        (u_lane.stage_load),
    .product_load      (u_lane.product_load),
    .gradient_enable   (u_lane.gradient_enable),
    .gradient_take     (u_lane.gradient_load | u_lane.gradient_add |
                        u_lane.gradient_subtract),
    .part_gate_enable  (u_sum.part_gate_enable),
    .part_enable       (u_sum.part_enable)
  );

endmodule

// ---------------------------------------------------------------------------
// The changed lane's multiplier pipeline, run beside the lane as written
// ---------------------------------------------------------------------------
// update_window feeds only the operand gate's enable, and through
// stage_load and product_load the enables of the stage and product gates.
// Nothing else reads the three pipeline registers or those flags, and each
// loads a value fixed by the phase and by registers outside the pipeline.
// So the changed lane differs from the lane as written only in its
// pipeline, for as long as no product in which the two differ is taken.
// The check rebuilds the changed lane's three enables and keeps one flag
// per register that is set where exactly one of the two lanes loads, and
// cleared where both load from registers that agree. A product that the
// gradient or the sum takes must not be flagged. Where that holds, the
// gradient, the coefficients and the sum agree in every cycle, and with
// them every output of the unit. A gate loads where ENA | SE is high, as in
// the clock gate model.
module pimc_lane_window_check (
  input logic clk,
  input logic rst,
  input logic scan_en,
  input logic update_run,
  input logic lane_active,
  input logic estimate_active,
  input logic estimate_window,
  input logic operand_enable,
  input logic stage_load,
  input logic product_load,
  input logic gradient_enable,
  input logic gradient_take,
  input logic part_gate_enable,
  input logic part_enable
);

  logic window_changed;
  logic enable_changed;
  logic stage_changed;
  logic product_changed;
  logic operand_load;
  logic stage_gate;
  logic product_gate;
  logic operand_load_changed;
  logic stage_gate_changed;
  logic product_gate_changed;

  // Both lanes start from the same state.
  logic operand_differs = 1'b0;
  logic stage_differs   = 1'b0;
  logic product_differs = 1'b0;

  // Changed lane's flags
  always_ff @(posedge clk) begin
    if (rst) begin
      window_changed  <= 1'b0;
      stage_changed   <= 1'b0;
      product_changed <= 1'b0;
    end else begin
      window_changed  <= 1'b1;
      stage_changed   <= enable_changed;
      product_changed <= stage_changed;
    end
  end

  assign enable_changed = rst | (estimate_window & (lane_active | estimate_active)) | (window_changed & update_run);

  // Gate enables of both lanes
  assign operand_load         = operand_enable | scan_en;
  assign stage_gate           = rst | stage_load | scan_en;
  assign product_gate         = rst | product_load | scan_en;
  assign operand_load_changed = enable_changed | scan_en;
  assign stage_gate_changed   = rst | stage_changed | scan_en;
  assign product_gate_changed = rst | product_changed | scan_en;

  always_ff @(posedge clk) begin
    if (operand_load != operand_load_changed) begin
      operand_differs <= 1'b1;
    end else if (operand_load) begin
      operand_differs <= 1'b0;
    end
    if (stage_gate != stage_gate_changed) begin
      stage_differs <= 1'b1;
    end else if (stage_gate) begin
      stage_differs <= operand_differs;
    end
    if (product_gate != product_gate_changed) begin
      product_differs <= 1'b1;
    end else if (product_gate) begin
      product_differs <= stage_differs;
    end
  end

  // No flagged product is taken.
  always_comb begin
    if ((gradient_enable | scan_en) & gradient_take) begin
      assert (!product_differs);
    end
    if ((part_gate_enable | scan_en) & part_enable & estimate_active) begin
      assert (!product_differs);
    end
  end

endmodule
