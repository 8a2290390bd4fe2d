// ---------------------------------------------------------------------------
// pimc_sum.sv : lane sum, rounding and residual register
// ---------------------------------------------------------------------------

module pimc_sum
  import pimc_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,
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
  // cycle and accumulated in the next. One accumulator serves both parts.
  // The real part is final after phase 8 and leaves it as a saturated error
  // in the next cycle, while the imaginary part accumulates. The residual
  // register keeps its old place two cycles after the imaginary part.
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

  // ---------------------------------------------------------------------------
  // Clock gates
  // ---------------------------------------------------------------------------
  // The reset opens every gate, and the banks behind them have no reset
  // value, so each keeps its load condition and takes nothing during reset.
  logic sample_enable;
  logic part_gate_enable;
  logic estimate_enable;
  logic error_enable;
  logic result_enable;
  logic sample_clk;
  logic part_clk;
  logic estimate_clk;
  logic error_clk;
  logic result_clk;

  assign sample_enable    = rst | (slot_phase == 4'd8);
  assign part_gate_enable = rst | part_enable;
  assign estimate_enable  = rst | real_load | stage[0] | real_subtract | stage[1];
  assign error_enable     = rst | stage[0];
  assign result_enable    = rst | stage[3];

  pimc_clock_gate u_sample_gate (
    .clk     (clk),
    .enable  (sample_enable),
    .scan_en (scan_en),
    .gclk    (sample_clk)
  );

  pimc_clock_gate u_part_gate (
    .clk     (clk),
    .enable  (part_gate_enable),
    .scan_en (scan_en),
    .gclk    (part_clk)
  );

  pimc_clock_gate u_estimate_gate (
    .clk     (clk),
    .enable  (estimate_enable),
    .scan_en (scan_en),
    .gclk    (estimate_clk)
  );

  pimc_clock_gate u_error_gate (
    .clk     (clk),
    .enable  (error_enable),
    .scan_en (scan_en),
    .gclk    (error_clk)
  );

  pimc_clock_gate u_result_gate (
    .clk     (clk),
    .enable  (result_enable),
    .scan_en (scan_en),
    .gclk    (result_clk)
  );

  always_ff @(posedge sample_clk) begin
    if (slot_phase == 4'd8) begin
      res_r     <= rx_sample;
      res_index <= slot_index;
    end
  end

  // ---------------------------------------------------------------------------
  // Lane sum and accumulator
  // ---------------------------------------------------------------------------
  logic signed [NUM_PARTS-1:0][39:0] part;
  logic signed [43:0]                estimate;

  always_ff @(posedge part_clk) begin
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

  // The rounding half of rnd(est, 20) is the start value of both sums. A
  // subtraction inverts every part and adds one for each, and the start
  // value is chosen behind the adders, where its select is not late.
  logic signed [43:0] estimate_start;
  logic signed [43:0] estimate_step;

  always_comb begin
    estimate_start = 44'sd524288;
    estimate_step  = estimate;
    if (real_subtract) begin
      estimate_step = estimate_step + 44'(NUM_PARTS);
    end
    for (int p = 0; p < NUM_PARTS; p++) begin
      estimate_start = estimate_start + 44'(signed'(part[p]));
      estimate_step  = estimate_step + 44'(signed'(part[p] ^ {40{real_subtract}}));
    end
  end

  always_ff @(posedge estimate_clk) begin
    if (real_load || stage[0]) begin
      estimate <= estimate_start;
    end else if (real_subtract || stage[1]) begin
      estimate <= estimate_step;
    end
  end

  // ---------------------------------------------------------------------------
  // Subtract and saturate
  // ---------------------------------------------------------------------------
  // The real part is taken in the cycle after phase 8 and held until the
  // imaginary part joins it.
  logic signed [15:0] error_receive;
  logic signed [23:0] error;
  logic               clip;
  logic        [15:0] error_saturated;
  logic        [15:0] error_i;
  logic               clip_i;

  assign error_receive   = stage[0] ? res_r[15:0] : res_r[31:16];
  assign error           = 24'(error_receive) - 24'(signed'(estimate[42:20]));
  assign clip            = (error > 24'sd32767) | (error < -24'sd32768);
  assign error_saturated = clip ? {error[23], {15{~error[23]}}} : error[15:0];

  always_ff @(posedge error_clk) begin
    if (stage[0]) begin
      error_i <= error_saturated;
      clip_i  <= clip;
    end
  end

  always_ff @(posedge result_clk) begin
    if (stage[3]) begin
      res_e[15:0]  <= error_i;
      res_e[31:16] <= error_saturated;
      res_sat      <= clip | clip_i;
    end
  end

endmodule
