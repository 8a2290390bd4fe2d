// ---------------------------------------------------------------------------
// nlms_release.sv : proof unit for the NLMS control against release 2.0
// ---------------------------------------------------------------------------
// With RELEASE = 1 the unit takes pimc_nlms_release, release 2.0's NLMS
// control (commit 437d019), which scripts/formal_read_hold.py writes from
// the repository under that name. Release 2.0 has no scan_en, and the
// present unit has it held at 0, as in functional operation. Every other
// input is free.

module pimc_nlms_release_proof
  import pimc_pkg::*;
#(
  parameter bit RELEASE = 1'b0
) (
  input  logic                          clk,
  input  logic                          rst,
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

  if (RELEASE) begin : gen_unit
    pimc_nlms_release u_nlms (.*);
  end else begin : gen_unit
    pimc_nlms u_nlms (.scan_en (1'b0), .*);
  end

endmodule
