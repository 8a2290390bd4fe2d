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
  input  logic [K-1:0]                  estimate_active,
  input  logic signed [K-1:0][37:0]     product,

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
  // The lanes deliver w.i*b.i, w.q*b.q, w.i*b.q and w.q*b.i in phases 6, 7,
  // 8 and the cycle after phase 8. Each is summed over the lanes in that
  // cycle and accumulated in the next. The estimate is complete two cycles
  // after phase 8, and the residual register keeps its old place one cycle
  // later.
  logic       part_enable;
  logic       real_load;
  logic       real_subtract;
  logic [3:0] stage;

  always_ff @(posedge clk) begin
    if (rst) begin
      part_enable   <= 1'b0;
      real_load     <= 1'b0;
      real_subtract <= 1'b0;
      stage         <= '0;
      res_valid     <= 1'b0;
    end else begin
      part_enable   <= (slot_phase == 4'd5) | (slot_phase == 4'd6) | (slot_phase == 4'd7) | (slot_phase == 4'd8);
      real_load     <= slot_phase == 4'd6;
      real_subtract <= slot_phase == 4'd7;
      stage         <= {stage[2:0], slot_phase == 4'd8};
      res_valid     <= stage[3];
    end
  end

  always_ff @(posedge clk) begin
    if (slot_phase == 4'd8) begin
      res_r     <= rx_sample;
      res_index <= slot_index;
    end
  end

  // ---------------------------------------------------------------------------
  // Lane sum and accumulators
  // ---------------------------------------------------------------------------
  logic signed [NUM_PARTS-1:0][39:0] part;
  logic signed [43:0]                part_total;
  logic signed [43:0]                estimate_i;
  logic signed [43:0]                estimate_q;

  always_ff @(posedge clk) begin
    if (part_enable) begin
      for (int p = 0; p < NUM_PARTS; p++) begin
        logic signed [39:0] sum;
        sum = '0;
        for (int k = GROUP_SIZE * p; k < GROUP_SIZE * (p + 1) && k < K; k++) begin
          sum = sum + (estimate_active[k] ? 40'(signed'(product[k])) : 40'sd0);
        end
        part[p] <= sum;
      end
    end
  end

  always_comb begin
    part_total = '0;
    for (int p = 0; p < NUM_PARTS; p++) begin
      part_total = part_total + 44'(signed'(part[p]));
    end
  end

  // The rounding half of rnd(est, 20) is the start value of both sums.
  always_ff @(posedge clk) begin
    if (real_load) begin
      estimate_i <= 44'sd524288 + part_total;
    end else if (real_subtract) begin
      estimate_i <= estimate_i - part_total;
    end
    if (stage[0]) begin
      estimate_q <= 44'sd524288 + part_total;
    end else if (stage[1]) begin
      estimate_q <= estimate_q + part_total;
    end
  end

  // ---------------------------------------------------------------------------
  // Subtract and saturate
  // ---------------------------------------------------------------------------
  logic signed [23:0] error_i;
  logic signed [23:0] error_q;
  logic               clip_i;
  logic               clip_q;

  assign error_i = 24'(signed'(res_r[15:0]))  - 24'(signed'(estimate_i[42:20]));
  assign error_q = 24'(signed'(res_r[31:16])) - 24'(signed'(estimate_q[42:20]));
  assign clip_i  = (error_i > 24'sd32767) | (error_i < -24'sd32768);
  assign clip_q  = (error_q > 24'sd32767) | (error_q < -24'sd32768);

  always_ff @(posedge clk) begin
    if (stage[3]) begin
      res_e[15:0]  <= clip_i ? {error_i[23], {15{~error_i[23]}}} : error_i[15:0];
      res_e[31:16] <= clip_q ? {error_q[23], {15{~error_q[23]}}} : error_q[15:0];
      res_sat      <= clip_q | clip_i;
    end
  end

endmodule
