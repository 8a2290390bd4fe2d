// ---------------------------------------------------------------------------
// pimc_activity_tb.sv : the locked bench with an activity dump
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

module pimc_activity_tb;

  pimc_tb bench ();

  // +vcd=FILE dumps the design under test, +vcd_depth=N limits the levels
  // (1 keeps a flat netlist's nets and leaves out the cell models).
  initial begin
    string path;
    int    depth;
    depth = 0;
    void'($value$plusargs("vcd_depth=%d", depth));
    if ($value$plusargs("vcd=%s", path)) begin
      $dumpfile(path);
      $dumpvars(depth, bench.dut);
    end
  end

endmodule
