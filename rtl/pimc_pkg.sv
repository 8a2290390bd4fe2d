// ---------------------------------------------------------------------------
// pimc_pkg.sv : sizes and helpers of the canceller
// ---------------------------------------------------------------------------

package pimc_pkg;

  // -------------------------------------------------------------------------
  // Sizes
  // -------------------------------------------------------------------------
  localparam int K           = 6;
  localparam int NUM_CAND    = 24;
  localparam int NUM_GROUPS  = 6;
  localparam int NUM_RB      = 273;

  // -------------------------------------------------------------------------
  // Saturation helpers
  // -------------------------------------------------------------------------
  function automatic logic [21:0] pimc_sat_s22(input logic signed [35:0] value);
    if (value > 36'sd2097151) begin
      return 22'h1FFFFF;
    end else if (value < -36'sd2097152) begin
      return 22'h200000;
    end else begin
      return value[21:0];
    end
  endfunction

  function automatic logic [19:0] pimc_add_sat20(input logic signed [19:0] coef,
                                                 input logic signed [21:0] delta);
    logic signed [22:0] sum;
    sum = 23'(coef) + 23'(delta);
    if (sum > 23'sd524287) begin
      return 20'h7FFFF;
    end else if (sum < -23'sd524288) begin
      return 20'h80000;
    end else begin
      return sum[19:0];
    end
  endfunction

endpackage
