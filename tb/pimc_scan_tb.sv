// ---------------------------------------------------------------------------
// pimc_scan_tb.sv : scan shift through every chain of a netlist
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

module pimc_scan_tb;

  localparam int  CHAINS       = 8;
  localparam int  LONGEST      = 4096;
  localparam real SHIFT_PERIOD = 10.0;

  logic        clk;
  logic        reg_clk;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;
  logic [63:0] m_res_tdata;
  logic [7:0]  m_res_tuser;
  logic        m_res_tvalid;
  logic        s_rx_tready;
  logic        s_tx_tready;
  logic        s_fft_tready;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  integer expected_length [CHAINS];
  integer measured_length [CHAINS];
  integer failures;
  integer cycle;
  integer chain;
  integer given;

  // Both chain clocks run together in shift mode
  pimc dut (
    .clk          (clk),
    .rst_n        (1'b1),
    .reg_clk      (reg_clk),
    .reg_rst_n    (1'b1),
    .s_rx_tdata   (64'h0),
    .s_rx_tvalid  (1'b0),
    .s_rx_tready  (s_rx_tready),
    .s_tx_tdata   (64'h0),
    .s_tx_tvalid  (1'b0),
    .s_tx_tready  (s_tx_tready),
    .s_fft_tdata  (64'h0),
    .s_fft_tuser  (9'h0),
    .s_fft_tlast  (1'b0),
    .s_fft_tvalid (1'b0),
    .s_fft_tready (s_fft_tready),
    .m_res_tdata  (m_res_tdata),
    .m_res_tuser  (m_res_tuser),
    .m_res_tvalid (m_res_tvalid),
    .m_res_tready (1'b1),
    .reg_req      (1'b0),
    .reg_we       (1'b0),
    .reg_addr     (12'h0),
    .reg_wdata    (32'h0),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  initial begin
    clk     = 1'b0;
    reg_clk = 1'b0;
    forever begin
      #(SHIFT_PERIOD / 2.0);
      clk     = ~clk;
      reg_clk = ~reg_clk;
    end
  end

  // Pattern source, one LFSR per chain
  logic [15:0] lfsr [CHAINS];

  function automatic logic [15:0] lfsr_next(input logic [15:0] value);
    return {value[14:0], value[15] ^ value[13] ^ value[12] ^ value[10]};
  endfunction

  // History of what went in, to compare with what comes out
  logic history [CHAINS][LONGEST + 64];

  initial begin
    failures = 0;
    scan_en  = 1'b1;
    scan_in  = '0;

    for (chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), given)) begin
        $error("SCAN no expected length for chain %0d (+length%0d=N)", chain, chain);
        $finish;
      end
      expected_length[chain] = given;
      if (expected_length[chain] < 1 || expected_length[chain] > LONGEST) begin
        $error("SCAN length of chain %0d out of range: %0d", chain, expected_length[chain]);
        $finish;
      end
      measured_length[chain] = -1;
      lfsr[chain] = 16'h1 + 16'(chain * 977);
    end

    // Flush with zeros so that every flop is known
    for (cycle = 0; cycle < LONGEST + 16; cycle++) begin
      @(negedge clk);
    end

    // A single one, then zeros: its arrival gives each chain's length
    begin
      logic [7:0] rest;
      @(negedge clk);
      rest    = scan_out;
      scan_in = 8'hFF;
      for (cycle = 1; cycle <= LONGEST + 8; cycle++) begin
        @(posedge clk);
        #1;
        for (chain = 0; chain < CHAINS; chain++) begin
          if (measured_length[chain] == -1 && $isunknown(scan_out[chain])) begin
            measured_length[chain] = -2;
          end else if (measured_length[chain] == -1 && scan_out[chain] != rest[chain]) begin
            measured_length[chain] = cycle;
          end
        end
        @(negedge clk);
        scan_in = 8'h00;
      end
    end

    for (chain = 0; chain < CHAINS; chain++) begin
      if (measured_length[chain] != expected_length[chain]) begin
        failures++;
        $display("SCAN chain %0d: length %0d, expected %0d", chain, measured_length[chain], expected_length[chain]);
      end
    end

    // Pseudo-random shift: each chain's output is its input delayed by its
    // length, and inverted once per stage, because the scan flop drives QN.
    for (cycle = 0; cycle < LONGEST + 1024; cycle++) begin
      @(negedge clk);
      for (chain = 0; chain < CHAINS; chain++) begin
        lfsr[chain]      = lfsr_next(lfsr[chain]);
        scan_in[chain]   = lfsr[chain][0];
        history[chain][cycle % (LONGEST + 64)] = lfsr[chain][0];
      end
      @(posedge clk);
      #1;
      for (chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= expected_length[chain]) begin
          logic sent;
          logic want;
          sent = history[chain][(cycle - expected_length[chain] + 1) % (LONGEST + 64)];
          want = sent ^ logic'(expected_length[chain] % 2);
          if (scan_out[chain] !== want) begin
            failures++;
            if (failures <= 10)
              $display("SCAN chain %0d cycle %0d: out %b, expected %b", chain, cycle, scan_out[chain], want);
          end
        end
      end
    end

    if (failures == 0)
      $display("SCAN PASS: 8 chains, lengths %0d %0d %0d %0d %0d %0d %0d %0d",
               measured_length[0], measured_length[1], measured_length[2], measured_length[3],
               measured_length[4], measured_length[5], measured_length[6], measured_length[7]);
    else
      $error("SCAN FAIL: %0d mismatches", failures);
    $finish;
  end

endmodule
