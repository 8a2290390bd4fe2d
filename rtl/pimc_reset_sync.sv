// ---------------------------------------------------------------------------
// pimc_reset_sync.sv : reset synchronizer for synchronous-reset domains
// ---------------------------------------------------------------------------

module pimc_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  // The domain's flip-flops have no asynchronous reset, so the reset is
  // asserted from the clock as well and reaches the domain two edges later.
  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= ~rst_n;
    stage2 <= stage1;
  end

  assign rst = stage2;

endmodule
