// ---------------------------------------------------------------------------
// monitor_read_hold.sv : proof unit for the monitor's coefficient SRAM word
// ---------------------------------------------------------------------------
// The checkpoint SRAM wrapper (pimc_sram_256x64 with HOLD) takes the macro's
// word in the cycle after a read and holds it. Two proofs use this unit
// (scripts/formal_read_hold.py, make formal):
//
// - The property bound into the monitor below: every cycle in which the
//   monitor uses that word follows a read two cycles earlier, outside reset.
//   Where it holds, the held word and the macro's word of the cycle before
//   are the same at every use.
// - A miter of the unit with MUTANT = 0 against the unit with MUTANT = 1,
//   whose monitor copy (pimc_monitor_mutant, written by the script) holds a
//   changed copy of the wrapper. Every output and the macro's pins are
//   compared, with one macro answer for both.
//
// The lanes take lane_stage_data only under lane_stage_we (pimc_lane, the
// staging load), so the unit passes it on as lane_stage_taken, zero while no
// lane takes it.
//
// The unit is the slot engine and one monitor, wired as in the top level,
// with the block's clear done formed as there: it rises a cycle after every
// clear, this monitor's included, has ended. Every other input is free, and
// so is the macro's read data; the first cycle is a reset cycle. The kit's
// clock gate is a clock enable here (formal/clock_gate_enable.sv), so every
// gated bank of the slot engine and monitor loads only when its gate opens.

module pimc_monitor_read_proof
  import pimc_pkg::*;
#(
  parameter bit MUTANT = 1'b0
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       scan_en,
  input  logic                       other_clears_done,
  input  logic [63:0]                s_rx_tdata,
  input  logic                       s_rx_tvalid,
  input  logic [63:0]                s_tx_tdata,
  input  logic                       s_tx_tvalid,
  input  logic                       m_res_tready,
  input  logic                       slot_res_valid,
  input  logic [31:0]                res_e0,
  input  logic [31:0]                res_e1,
  input  logic                       res_sat0,
  input  logic                       res_sat1,
  input  logic                       res_even,
  input  logic [1:0]                 slot_tag_frozen,
  input  logic [1:0]                 slot_tag_trip,
  input  logic                       cfg_host_freeze,
  input  logic [15:0]                cfg_bound,
  input  logic [7:0]                 cfg_ratio,
  input  logic [19:0]                cfg_coef_limit,
  input  logic [4:0]                 cfg_mon_window_log2,
  input  logic [15:0]                cfg_ckpt_interval,
  input  logic                       res_valid,
  input  logic [31:0]                res_e,
  input  logic [31:0]                res_r,
  input  logic [31:0]                res_index,
  input  logic [K-1:0][39:0]         lane_coef,
  input  logic [K-1:0][39:0]         lane_staging,
  input  logic [K-1:0][4:0]          lane_cand,
  input  logic [K-1:0]               lane_active,
  input  logic                       swap_busy,
  input  logic                       result_waiting,
  input  logic                       swap_command_valid,
  input  logic                       swap_command_write,
  input  logic [4:0]                 swap_command_word,
  input  logic [3:0]                 swap_command_lane,
  input  logic                       coef_request,
  input  logic                       coef_write,
  input  logic [7:0]                 coef_word,
  input  logic                       coef_part,
  input  logic [31:0]                coef_write_data,
  input  logic                       refused_clear,
  input  logic                       res_sat,
  input  logic                       saturated_clear,
  output logic                       stream_ready,
  output logic [63:0]                m_res_tdata,
  output logic [7:0]                 m_res_tuser,
  output logic                       m_res_tvalid,
  output logic                       tag_valid,
  output logic                       tag_frozen,
  output logic                       tag_trip,
  output logic                       tag_parity,
  output logic [K-1:0]               lane_stage_we,
  output logic [39:0]                lane_stage_taken,
  output logic [K-1:0]               lane_restore,
  output logic [K-1:0]               lane_host_we,
  output logic [39:0]                lane_host_data,
  output logic                       drop_outgoing,
  output logic                       restore_now,
  output logic                       decision_hold,
  output logic                       ckpt_active,
  output logic                       coef_done,
  output logic [31:0]                coef_read_data,
  output logic [23:0]                monitor_status,
  output logic [15:0]                trip_count,
  output logic [1:0]                 last_trip
);

  logic        slot_start;
  logic [3:0]  slot_phase;
  logic [31:0] slot_index;
  logic [31:0] sample_count;
  logic [63:0] rx_sample;
  logic [63:0] tx_sample;
  logic        monitor_clear_done;
  logic        clear_done;
  logic [39:0] lane_stage_data;

  // The first cycle is a reset cycle.
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (rst);
    end
  end

  // Clear done of the top level: the delay line, both spectra and the other
  // branch's monitor are free here.
  always_ff @(posedge clk) begin
    if (rst) begin
      clear_done <= 1'b0;
    end else begin
      clear_done <= other_clears_done & monitor_clear_done;
    end
  end

  pimc_slot u_slot (
    .clk (clk), .rst (rst), .scan_en (scan_en), .clear_done (clear_done),
    .s_rx_tdata (s_rx_tdata), .s_rx_tvalid (s_rx_tvalid),
    .s_tx_tdata (s_tx_tdata), .s_tx_tvalid (s_tx_tvalid), .stream_ready (stream_ready),
    .slot_start (slot_start), .slot_phase (slot_phase), .slot_index (slot_index),
    .sample_count (sample_count), .rx_sample (rx_sample), .tx_sample (tx_sample),
    .res_valid (slot_res_valid), .res_e0 (res_e0), .res_e1 (res_e1), .res_sat0 (res_sat0),
    .res_sat1 (res_sat1), .res_even (res_even), .tag_frozen (slot_tag_frozen),
    .tag_trip (slot_tag_trip), .m_res_tdata (m_res_tdata), .m_res_tuser (m_res_tuser),
    .m_res_tvalid (m_res_tvalid), .m_res_tready (m_res_tready)
  );

  if (MUTANT) begin : gen_unit
    pimc_monitor_mutant u_mon (.*);
  end else begin : gen_unit
    pimc_monitor u_mon (.*);
  end

  // The lanes take the staging word only under their staging enable.
  assign lane_stage_taken = (|lane_stage_we) ? lane_stage_data : 40'd0;

  // Invariants that the induction needs: a slot runs, and the ready rises,
  // only after this monitor's clear has ended.
  always_comb begin
    if (started) begin
      assert (!clear_done || monitor_clear_done);
      assert (!stream_ready || monitor_clear_done);
      assert (slot_phase == 4'hF || monitor_clear_done);
    end
  end

endmodule

// ---------------------------------------------------------------------------
// Invariants of the slot engine, bound into it: the phase runs from 0 to 8
// while a slot is busy and rests at the idle code otherwise, and the output
// ring's pointers name one of its entries.
// ---------------------------------------------------------------------------
module pimc_slot_phase_check (
  input logic       clk,
  input logic [3:0] slot_phase,
  input logic       slot_busy,
  input logic [1:0] write_pointer,
  input logic [1:0] tag_pointer,
  input logic [1:0] read_pointer
);

  logic checking = 1'b0;

  always_ff @(posedge clk) begin
    checking <= 1'b1;
  end

  always_comb begin
    if (checking) begin
      assert (slot_busy == (slot_phase != 4'hF));
      assert (slot_phase <= 4'd8 || slot_phase == 4'hF);
      // The ring pointers stay within its three entries.
      assert (write_pointer <= 2'd2);
      assert (tag_pointer <= 2'd2);
      assert (read_pointer <= 2'd2);
    end
  end

endmodule

bind pimc_slot pimc_slot_phase_check u_phase_check (
  .clk (clk), .slot_phase (slot_phase), .slot_busy (slot_busy),
  .write_pointer (write_pointer), .tag_pointer (tag_pointer), .read_pointer (read_pointer)
);

// ---------------------------------------------------------------------------
// The property, bound into every monitor
// ---------------------------------------------------------------------------
// A use is a cycle whose write data comes from the read word (restore copy
// and checkpoint copy), a cycle whose word the staging load takes a cycle
// later (swap read and restore load), or the cycle of a host read's result.
// The cases are taken wider than the RTL's own conditions, which makes the
// property stronger, never weaker.
module pimc_monitor_read_check (
  input logic       clk,
  input logic       rst,
  input logic       ck_ce,
  input logic       ck_we,
  input logic [3:0] slot_phase,
  input logic       restore_now,
  input logic       ckpt_active,
  input logic [3:0] ckpt_offset,
  input logic [1:0] swap_read_pipe,
  input logic [1:0] host_read_pipe
);

  logic [1:0] captured = 2'b00;
  logic       checking = 1'b0;
  logic       in_slot;
  logic       in_high;
  logic       use_word;

  // captured[1]: the wrapper took the macro's word at the last edge, that
  // is, a read stood two cycles ago outside reset. The first cycle's state
  // is that from before the reset, so checks start a cycle later.
  always_ff @(posedge clk) begin
    captured <= {captured[0], ck_ce & ~ck_we & ~rst};
    checking <= 1'b1;
  end

  assign in_slot  = slot_phase <= 4'd7;
  assign in_high  = (slot_phase >= 4'd4) & in_slot;
  assign use_word = (restore_now & in_slot & slot_phase[1]) |
                    (ckpt_active & (ckpt_offset != 4'd0) & in_high & slot_phase[1]) |
                    swap_read_pipe[1] | host_read_pipe[1];

  always_comb begin
    if (checking && use_word) begin
      assert (captured[1]);
    end
  end

endmodule

bind pimc_monitor pimc_monitor_read_check u_read_check (
  .clk (clk), .rst (rst), .ck_ce (ck_ce), .ck_we (ck_we), .slot_phase (slot_phase),
  .restore_now (restore_now), .ckpt_active (ckpt_active), .ckpt_offset (ckpt_offset),
  .swap_read_pipe (swap_read_pipe), .host_read_pipe (host_read_pipe)
);

// ---------------------------------------------------------------------------
// The macro: its read data is free in every cycle. The output is a net with
// no driver, which the proof scripts turn into a free input; an undriven
// variable would read as unknown and be folded away.
// ---------------------------------------------------------------------------
module fakeram_256x64 (
  output wire  [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);
endmodule
