// ---------------------------------------------------------------------------
// pimc_reset_x_tb.sv : four-state check of control outputs after reset
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

module pimc_reset_x_tb;

  localparam real CORE_PERIOD     = 0.904224;
  localparam real REGISTER_PERIOD = 4.069010;

  logic        clk;
  logic        rst_n;
  logic        reg_clk;
  logic        reg_rst_n;
  logic [63:0] s_rx_tdata;
  logic        s_rx_tvalid;
  logic        s_rx_tready;
  logic [63:0] s_tx_tdata;
  logic        s_tx_tvalid;
  logic        s_tx_tready;
  logic [63:0] s_fft_tdata;
  logic [8:0]  s_fft_tuser;
  logic        s_fft_tlast;
  logic        s_fft_tvalid;
  logic        s_fft_tready;
  logic [63:0] m_res_tdata;
  logic [7:0]  m_res_tuser;
  logic        m_res_tvalid;
  logic        m_res_tready;
  logic        reg_req;
  logic        reg_we;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  integer      failures;
  integer      cycle;

  pimc dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_rst_n),
    .s_rx_tdata   (s_rx_tdata),
    .s_rx_tvalid  (s_rx_tvalid),
    .s_rx_tready  (s_rx_tready),
    .s_tx_tdata   (s_tx_tdata),
    .s_tx_tvalid  (s_tx_tvalid),
    .s_tx_tready  (s_tx_tready),
    .s_fft_tdata  (s_fft_tdata),
    .s_fft_tuser  (s_fft_tuser),
    .s_fft_tlast  (s_fft_tlast),
    .s_fft_tvalid (s_fft_tvalid),
    .s_fft_tready (s_fft_tready),
    .m_res_tdata  (m_res_tdata),
    .m_res_tuser  (m_res_tuser),
    .m_res_tvalid (m_res_tvalid),
    .m_res_tready (m_res_tready),
    .reg_req      (reg_req),
    .reg_we       (reg_we),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Clocks
  initial begin
    clk = 1'b0;
    forever #(CORE_PERIOD / 2.0) clk = ~clk;
  end

  initial begin
    reg_clk = 1'b0;
    #0.37;
    forever #(REGISTER_PERIOD / 2.0) reg_clk = ~reg_clk;
  end

  // Control outputs that must be known, and payload while it is valid. The
  // scan outputs show the last flop of each chain, which may hold datapath
  // state without reset, so they are left out in functional mode.
  function automatic bit control_unknown();
    return $isunknown({s_rx_tready, s_tx_tready, s_fft_tready, m_res_tvalid, reg_ack});
  endfunction

  function automatic bit payload_unknown();
    return m_res_tvalid && $isunknown({m_res_tdata, m_res_tuser});
  endfunction

  integer beats;

  always @(posedge clk) begin
    if (rst_n && m_res_tvalid && m_res_tready)
      beats <= beats + 1;
  end

  // Offered beats are taken on the ready edge
  always @(posedge clk) begin
    if (s_rx_tvalid && s_rx_tready) begin
      s_rx_tdata <= s_rx_tdata + 64'h0001_0002_0003_0004;
      s_tx_tdata <= s_tx_tdata + 64'h0004_0003_0002_0001;
    end
  end

  // Stimulus and check
  initial begin
    failures     = 0;
    rst_n        = 1'b0;
    reg_rst_n    = 1'b0;
    s_rx_tdata   = '0;
    s_rx_tvalid  = 1'b0;
    s_tx_tdata   = '0;
    s_tx_tvalid  = 1'b0;
    s_fft_tdata  = '0;
    s_fft_tuser  = '0;
    s_fft_tlast  = 1'b0;
    s_fft_tvalid = 1'b0;
    m_res_tready = 1'b1;
    reg_req      = 1'b0;
    reg_we       = 1'b0;
    reg_addr     = '0;
    reg_wdata    = '0;
    scan_en      = 1'b0;
    scan_in      = '0;

    // Both resets at their minimum lengths
    repeat (128) @(posedge reg_clk);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge reg_clk);
    reg_rst_n = 1'b1;

    // Clearing, then a short stream
    beats = 0;
    for (cycle = 0; cycle < 400; cycle++) begin
      @(negedge clk);
      if (cycle == 300) begin
        s_rx_tvalid = 1'b1;
        s_tx_tvalid = 1'b1;
      end
      if (cycle >= 8 && (control_unknown() || payload_unknown())) begin
        failures++;
        if (failures <= 10)
          $display("XCHECK unknown output %0d cycles after rst_n: tready %b %b %b valid %b tuser %b data %h ack %b scan_out %b",
                   cycle, s_rx_tready, s_tx_tready, s_fft_tready, m_res_tvalid, m_res_tuser, m_res_tdata, reg_ack, scan_out);
      end
    end

    if (beats == 0) begin
      failures++;
      $display("XCHECK no residual beat left the block");
    end

    if (failures == 0 && !control_unknown())
      $display("XCHECK PASS");
    else
      $error("XCHECK FAIL: %0d cycles with an unknown control output", failures);
    $finish;
  end

endmodule
