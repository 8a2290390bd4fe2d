// ---------------------------------------------------------------------------
// pimc_sum.sv : lane sum, rounding and residual register
// ---------------------------------------------------------------------------

module pimc_sum
  import pimc_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic [3:0]                    slot_phase,
  input  logic [31:0]                   slot_index,
  input  logic [31:0]                   rx_sample,
  input  logic signed [K-1:0][38:0]     est_i,
  input  logic signed [K-1:0][38:0]     est_q,

  output logic                          res_valid,
  output logic [31:0]                   res_e,
  output logic [31:0]                   res_r,
  output logic [31:0]                   res_index,
  output logic                          res_sat
);

  localparam int GROUP_SIZE = 4;
  localparam int NUM_PARTS  = (K + GROUP_SIZE - 1) / GROUP_SIZE;

  // ---------------------------------------------------------------------------
  // Pipeline timing
  // ---------------------------------------------------------------------------
  // The lanes finish the Q sum in the cycle after phase 8. The tree then
  // takes two cycles and the residual one more.
  logic [3:0] stage;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage     <= '0;
      res_valid <= 1'b0;
    end else begin
      stage     <= {stage[2:0], slot_phase == 4'd8};
      res_valid <= stage[3];
    end
  end

  always_ff @(posedge clk) begin
    if (slot_phase == 4'd8) begin
      res_r     <= rx_sample;
      res_index <= slot_index;
    end
  end

  // ---------------------------------------------------------------------------
  // Adder tree
  // ---------------------------------------------------------------------------
  logic signed [NUM_PARTS-1:0][40:0] part_i;
  logic signed [NUM_PARTS-1:0][40:0] part_q;
  logic signed [22:0]                rounded_i;
  logic signed [22:0]                rounded_q;

  always_ff @(posedge clk) begin
    if (stage[1]) begin
      for (int p = 0; p < NUM_PARTS; p++) begin
        logic signed [40:0] sum_i;
        logic signed [40:0] sum_q;
        sum_i = '0;
        sum_q = '0;
        for (int k = GROUP_SIZE * p; k < GROUP_SIZE * (p + 1) && k < K; k++) begin
          sum_i = sum_i + 41'(signed'(est_i[k]));
          sum_q = sum_q + 41'(signed'(est_q[k]));
        end
        part_i[p] <= sum_i;
        part_q[p] <= sum_q;
      end
    end
  end

  // The rounding half of rnd(est, 20) enters as one more operand.
  always_ff @(posedge clk) begin
    if (stage[2]) begin
      logic signed [43:0] total_i;
      logic signed [43:0] total_q;
      total_i = 44'sd524288;
      total_q = 44'sd524288;
      for (int p = 0; p < NUM_PARTS; p++) begin
        total_i = total_i + 44'(signed'(part_i[p]));
        total_q = total_q + 44'(signed'(part_q[p]));
      end
      rounded_i <= total_i[42:20];
      rounded_q <= total_q[42:20];
    end
  end

  // ---------------------------------------------------------------------------
  // Subtract and saturate
  // ---------------------------------------------------------------------------
  logic signed [23:0] error_i;
  logic signed [23:0] error_q;
  logic               clip_i;
  logic               clip_q;

  assign error_i = 24'(signed'(res_r[15:0]))  - 24'(rounded_i);
  assign error_q = 24'(signed'(res_r[31:16])) - 24'(rounded_q);
  assign clip_i  = (error_i > 24'sd32767) | (error_i < -24'sd32768);
  assign clip_q  = (error_q > 24'sd32767) | (error_q < -24'sd32768);

  always_ff @(posedge clk) begin
    if (stage[3]) begin
      res_e[15:0]  <= clip_i ? {error_i[23], {15{~error_i[23]}}} : error_i[15:0];
      res_e[31:16] <= clip_q ? {error_q[23], {15{~error_q[23]}}} : error_q[15:0];
      res_sat      <= clip_i | clip_q;
    end
  end

endmodule
