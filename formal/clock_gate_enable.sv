// ---------------------------------------------------------------------------
// clock_gate_enable.sv : the kit's clock gate as a clock enable
// ---------------------------------------------------------------------------
// The cell latches ENA | SE while CLK is low and passes CLK while the latch
// holds a one, so a register on GCLK sees a rising edge exactly at those
// rising edges of CLK that end a cycle in which ENA | SE was high. The
// proofs keep the cell as a black box and scripts/formal_read_hold.py then
// turns every register clocked by its GCLK into a register on CLK that loads
// only when ENA | SE is high. That is the cell's behaviour for an enable
// that settles within the low phase, which the gates' timing checks cover.
// The script stops where a GCLK drives anything but register clocks, or a
// gate's CLK is not the unit's clock.

(* blackbox *)
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);
endmodule
