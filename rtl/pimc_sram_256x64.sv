// ---------------------------------------------------------------------------
// pimc_sram_256x64.sv : single-port 256x64 SRAM with read capture
// ---------------------------------------------------------------------------

module pimc_sram_256x64 #(
  parameter bit HOLD = 1'b1
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [63:0]  wdata,
  output logic [63:0]  rdata
);

  logic [63:0]  macro_rdata;

  fakeram_256x64 u_macro (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (macro_rdata)
  );

  // The macro drives unknown data after a cycle without a read, so the word
  // is taken only in the cycle after a read and held until the next one.
  // Without HOLD the word passes straight through, for a reader that takes
  // it in the cycle after the read.
  if (HOLD) begin : gen_hold
    logic read_pending;

    always_ff @(posedge clk) begin
      if (rst) begin
        read_pending <= 1'b0;
      end else begin
        read_pending <= ce & ~we;
      end
    end

    always_ff @(posedge clk) begin
      if (read_pending) begin
        rdata <= macro_rdata;
      end
    end
  end else begin : gen_through
    assign rdata = macro_rdata;
  end

endmodule
