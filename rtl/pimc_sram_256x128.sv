// ---------------------------------------------------------------------------
// pimc_sram_256x128.sv : single-port 256x128 SRAM with read capture
// ---------------------------------------------------------------------------

module pimc_sram_256x128 (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  logic [127:0] macro_rdata;
  logic         read_pending;

  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (macro_rdata)
  );

  // The macro drives unknown data after a cycle without a read, so the word
  // is taken only in the cycle after a read and held until the next one.
  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= ce & ~we;
    end
  end

  // The word has no reset, so the load condition stays inside: the gate
  // also opens in reset, and the word must then hold.
  logic capture_clock;

  pimc_clock_gate u_capture_gate (
    .clk     (clk),
    .enable  (rst | read_pending),
    .scan_en (scan_en),
    .gclk    (capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    if (read_pending) begin
      rdata <= macro_rdata;
    end
  end

endmodule
