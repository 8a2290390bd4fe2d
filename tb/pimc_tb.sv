// ---------------------------------------------------------------------------
// pimc_tb.sv : top-level self-checking testbench
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

module pimc_tb;

  // ===========================================================================
  // Limits
  // ===========================================================================
  localparam int  LATENCY          = 16;
  localparam int  FORM_OFFSET      = 14;
  localparam int  QUEUE_BEATS      = 4;
  localparam int  RESET_GRACE      = 3;
  localparam int  CLEAR_CYCLES     = 256;
  localparam int  READY_FIRST      = 258;
  localparam int  READY_LAST       = 270;
  localparam int  CORE_RESET_MIN   = 16;
  localparam int  REG_RESET_MIN    = 128;
  localparam int  REG_ACCEPT_LAST  = 8;
  localparam int  LIMIT_REGISTER   = 8;
  localparam int  LIMIT_CK         = 10;
  localparam int  LIMIT_SP         = 100;
  localparam int  FREEZE_LIMIT     = 8;
  localparam int  FREEZE_SAMPLES   = 8;
  localparam int  WATCHDOG_CYCLES  = 20000;
  localparam real REG_PERIOD_NS    = 4.069010;

  localparam logic [11:0] ADDR_MU            = 12'h005;
  localparam logic [31:0] RESET_MU           = 32'h8;
  localparam logic [11:0] ADDR_MON_WINDOW    = 12'h007;
  localparam logic [11:0] ADDR_CKPT_INTERVAL = 12'h008;
  localparam logic [11:0] ADDR_GROUP_ENABLE  = 12'h009;
  localparam logic [11:0] ADDR_GROUP_FORCE   = 12'h00A;
  localparam logic [11:0] ADDR_PRIORITY      = 12'h00B;
  localparam logic [11:0] ADDR_RELEASE0      = 12'h012;
  localparam logic [11:0] GROUP_STRIDE       = 12'h004;
  localparam logic [11:0] ADDR_BR_CONTROL    = 12'h040;
  localparam logic [11:0] ADDR_BOUND         = 12'h041;
  localparam logic [11:0] ADDR_COEF_LIMIT    = 12'h043;
  localparam logic [11:0] ADDR_BR_STATUS     = 12'h044;
  localparam logic [11:0] ADDR_TRIP_COUNT    = 12'h045;
  localparam logic [11:0] ADDR_SELECTION     = 12'h046;
  localparam logic [11:0] ADDR_LAST_TRIP     = 12'h047;
  localparam logic [11:0] ADDR_LANE0         = 12'h050;
  localparam logic [11:0] BRANCH_STRIDE      = 12'h040;
  localparam logic [11:0] ADDR_SP0           = 12'h400;
  localparam logic [11:0] SP_STRIDE          = 12'h400;
  localparam logic [11:0] ADDR_CK0           = 12'hC00;
  localparam logic [11:0] CK_STRIDE          = 12'h200;

  // ===========================================================================
  // Ports
  // ===========================================================================
  logic        clk         = 1'b0;
  logic        rst_n       = 1'b0;
  logic        reg_clk     = 1'b0;
  logic        reg_rst_n   = 1'b0;
  logic [63:0] s_rx_tdata  = '0;
  logic        s_rx_tvalid = 1'b0;
  logic        s_rx_tready;
  logic [63:0] s_tx_tdata  = '0;
  logic        s_tx_tvalid = 1'b0;
  logic        s_tx_tready;
  logic [63:0] s_fft_tdata  = '0;
  logic [8:0]  s_fft_tuser  = '0;
  logic        s_fft_tlast  = 1'b0;
  logic        s_fft_tvalid = 1'b0;
  logic        s_fft_tready;
  logic [63:0] m_res_tdata;
  logic [7:0]  m_res_tuser;
  logic        m_res_tvalid;
  logic        m_res_tready = 1'b1;
  logic        reg_req   = 1'b0;
  logic        reg_we    = 1'b0;
  logic [11:0] reg_addr  = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        scan_en   = 1'b0;
  logic [7:0]  scan_in   = '0;
  logic [7:0]  scan_out;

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

  // ===========================================================================
  // Run state
  // ===========================================================================
  string       case_name    = "";
  int          seed         = 0;
  bit          stalls       = 1'b0;
  real         clk_period   = 0.904224;
  real         reg_offset   = 1.7;
  int unsigned random_state = 32'h2545_f491;
  bit          failed       = 1'b0;
  longint      cycle        = 0;
  longint      progress     = 0;
  string       waiting_on   = "start";

  function automatic void fail(string message);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL: %s (clk cycle %0d, %0t)", message, cycle, $time);
    end
    $finish;
  endfunction

  function automatic void note(string message);
    if (!failed)
      $display("%s", message);
  endfunction

  function automatic int unsigned random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic logic [63:0] random_data();
    return {random_word(), random_word()};
  endfunction

  function automatic void bump();
    progress = cycle;
  endfunction

  // ===========================================================================
  // Program
  // ===========================================================================
  typedef enum int {
    CMD_WR, CMD_RD, CMD_SMP, CMD_FFT, CMD_PAR, CMD_END, CMD_DRAIN, CMD_WAIT, CMD_RESET
  } command_t;

  localparam int DOMAIN_CORE = 1;
  localparam int DOMAIN_REG  = 2;
  localparam int DOMAIN_BOTH = 3;

  command_t    command_kind[$];
  logic [63:0] command_first[$];
  logic [63:0] command_second[$];
  logic [63:0] command_third[$];
  bit          command_flag[$];
  int          command_line[$];

  logic [63:0] expect_data[$];
  logic [7:0]  expect_user[$];
  int          expect_line[$];
  int          expect_next = 0;

  function automatic bit is_space(byte c);
    return c == 8'h20 || c == 8'h09 || c == 8'h0d || c == 8'h0a;
  endfunction

  function automatic string trim_line(string line);
    int last = line.len() - 1;
    while (last >= 0 && is_space(line.getc(last)))
      last--;
    return last < 0 ? "" : line.substr(0, last);
  endfunction

  function automatic void split_line(string line, ref string tokens[$]);
    int start = -1;
    int stop  = line.len();
    bit blank;
    tokens.delete();
    for (int i = 0; i < line.len(); i++)
      if (line.getc(i) == "#") begin
        stop = i;
        break;
      end
    for (int i = 0; i <= stop; i++) begin
      blank = i == stop || is_space(line.getc(i));
      if (blank && start >= 0) begin
        tokens.push_back(line.substr(start, i - 1));
        start = -1;
      end else if (!blank && start < 0)
        start = i;
    end
  endfunction

  function automatic bit parse_hex(string text, output logic [63:0] value);
    int first = 0;
    int digits = 0;
    value = '0;
    if (text.len() > 2 && text.getc(0) == "0" && (text.getc(1) == "x" || text.getc(1) == "X"))
      first = 2;
    for (int i = first; i < text.len(); i++) begin
      byte        c;
      logic [3:0] nibble;
      c = text.getc(i);
      if (c == "_")
        continue;
      if (c >= "0" && c <= "9")
        nibble = 4'(int'(c) - "0");
      else if (c >= "a" && c <= "f")
        nibble = 4'(int'(c) - "a" + 10);
      else if (c >= "A" && c <= "F")
        nibble = 4'(int'(c) - "A" + 10);
      else
        return 1'b0;
      if (digits == 16 && value[63:60] != 4'h0)
        return 1'b0;
      value  = {value[59:0], nibble};
      digits = digits + 1;
    end
    return digits > 0;
  endfunction

  function automatic bit parse_numbers(ref string tokens[$], input int first, input int count,
                                       output logic [63:0] values[3]);
    values = '{default: '0};
    for (int i = 0; i < count; i++)
      if (!parse_hex(tokens[first + i], values[i]))
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic void add_command(command_t kind, logic [63:0] a, logic [63:0] b,
                                      logic [63:0] c, bit flag, int line);
    command_kind.push_back(kind);
    command_first.push_back(a);
    command_second.push_back(b);
    command_third.push_back(c);
    command_flag.push_back(flag);
    command_line.push_back(line);
  endfunction

  function automatic bit read_program(string path);
    int          file;
    int          line_number = 0;
    bit          in_block = 1'b0;
    string       line;
    string       tokens[$];
    logic [63:0] values[3];

    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      return 1'b0;
    end

    while ($fgets(line, file) > 0) begin
      string op;
      int    args;
      bit    good;
      good = 1'b1;
      line_number++;
      line = trim_line(line);
      split_line(line, tokens);
      if (tokens.size() == 0)
        continue;
      op   = tokens[0];
      args = tokens.size() - 1;

      if (op == "wr" && args == 2 && parse_numbers(tokens, 1, 2, values))
        add_command(CMD_WR, values[0], values[1], '0, 1'b0, line_number);
      else if (op == "rd" && args == 3 && parse_numbers(tokens, 1, 3, values))
        add_command(CMD_RD, values[0], values[1], values[2], 1'b0, line_number);
      else if (op == "smp" && args == 2 && parse_numbers(tokens, 1, 2, values))
        add_command(CMD_SMP, values[0], values[1], '0, 1'b0, line_number);
      else if (op == "fft" && args == 3 && parse_numbers(tokens, 1, 3, values) &&
               values[0] < 64'h200 && values[1] < 64'h2)
        add_command(CMD_FFT, values[0], values[1], values[2], 1'b0, line_number);
      else if (op == "par" && !in_block && (args == 0 || (args == 1 && tokens[1] == "nocheck"))) begin
        add_command(CMD_PAR, '0, '0, '0, args == 1, line_number);
        in_block = 1'b1;
      end else if (op == "end" && in_block && args == 0) begin
        add_command(CMD_END, '0, '0, '0, 1'b0, line_number);
        in_block = 1'b0;
      end else if (op == "drain" && !in_block && args == 0)
        add_command(CMD_DRAIN, '0, '0, '0, 1'b0, line_number);
      else if (op == "wait" && !in_block && args == 1 && parse_numbers(tokens, 1, 1, values))
        add_command(CMD_WAIT, values[0], '0, '0, 1'b0, line_number);
      else if (op == "reset" && (args == 2 || (args == 3 && in_block)) &&
               parse_numbers(tokens, 2, args - 1, values) && values[0] > 0) begin
        int domain;
        domain = 0;
        if (tokens[1] == "core")
          domain = DOMAIN_CORE;
        else if (tokens[1] == "reg")
          domain = DOMAIN_REG;
        else if (tokens[1] == "both")
          domain = DOMAIN_BOTH;
        good = domain != 0;
        if (good)
          add_command(CMD_RESET, 64'(domain), values[0], values[1], args == 3, line_number);
      end else
        good = 1'b0;

      if (!good) begin
        fail($sformatf("%s line %0d cannot be parsed: %s", path, line_number, line));
        return 1'b0;
      end
    end
    $fclose(file);

    if (in_block) begin
      fail($sformatf("%s ends inside a par block", path));
      return 1'b0;
    end
    if (command_kind.size() == 0) begin
      fail($sformatf("%s holds no command", path));
      return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic bit read_expected(string path);
    int          file;
    int          line_number = 0;
    string       line;
    string       tokens[$];
    logic [63:0] values[3];

    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      return 1'b0;
    end
    while ($fgets(line, file) > 0) begin
      line_number++;
      line = trim_line(line);
      split_line(line, tokens);
      if (tokens.size() == 0)
        continue;
      if (tokens.size() != 2 || !parse_numbers(tokens, 0, 2, values) || values[1] > 64'hff) begin
        fail($sformatf("%s line %0d cannot be parsed: %s", path, line_number, line));
        return 1'b0;
      end
      expect_data.push_back(values[0]);
      expect_user.push_back(values[1][7:0]);
      expect_line.push_back(line_number);
    end
    $fclose(file);
    return 1'b1;
  endfunction

  // ===========================================================================
  // Core domain monitor
  // ===========================================================================
  bit     core_checks      = 1'b0;
  int     core_low_edges   = 0;
  int     core_high_edges  = 0;
  int     core_resets      = 0;

  bit     sample_taken     = 1'b0;
  bit     fft_taken        = 1'b0;
  int     fft_ready_run    = 0;
  bit     fft_ready_before = 1'b0;
  longint fft_rise_cycle   = 0;
  longint fft_fall_cycle   = 0;
  realtime clk_rise_time   = 0;
  realtime clk_step        = 0;

  longint accept_cycle[$];
  int     accept_index[$];
  bit     accept_check[$];
  int     accept_block[$];
  int     sample_index     = 0;

  bit          head_seen           = 1'b0;
  longint      last_residual_taken = -1000;
  bit          residual_stalled    = 1'b0;
  logic [63:0] residual_data_held  = '0;
  logic [7:0]  residual_user_held  = '0;

  bit     previous_rx_valid = 1'b0;
  bit     previous_tx_valid = 1'b0;
  bit     previous_rx_ready = 1'b0;

  bit     rx_held          = 1'b0;
  bit     rx_ready_seen    = 1'b0;
  bit     fft_held         = 1'b0;
  bit     fft_ready_seen   = 1'b0;

  bit     trip_active[2]   = '{1'b0, 1'b0};
  int     trip_sample[2]   = '{0, 0};
  int     trips_seen       = 0;
  int     freeze_measured  = 0;
  int     freeze_latency   = 0;
  int     latency_max      = 0;
  int     beats_compared   = 0;

  int     block_id         = 0;
  bit     block_check      = 1'b1;
  bit     keep_residuals   = 1'b0;
  logic [7:0] kept_user[int];
  bit     watch_fft        = 1'b0;
  longint fft_falls[$];
  longint block_first[int];
  longint block_last[int];
  int     block_beats[int];

  function automatic bit core_in_reset();
    return !rst_n && core_low_edges > RESET_GRACE;
  endfunction

  function automatic bit core_clearing();
    return rst_n && core_high_edges < READY_FIRST;
  endfunction

  function automatic bit core_ready();
    return rst_n && core_high_edges > READY_LAST;
  endfunction

  function automatic void flush_samples();
    accept_cycle.delete();
    accept_index.delete();
    accept_check.delete();
    accept_block.delete();
    sample_index        = 0;
    head_seen           = 1'b0;
    last_residual_taken = -1000;
    residual_stalled    = 1'b0;
    trip_active         = '{1'b0, 1'b0};
  endfunction

  // Status bits are judged once per beat, when its TVALID first rises.
  function automatic void first_valid();
    longint accepted = accept_cycle[0];
    int     index    = accept_index[0];
    int     latency  = int'(cycle - accepted);
    bit     queue_empty = last_residual_taken <= accepted + longint'(FORM_OFFSET);

    if (m_res_tuser[7])
      fail($sformatf("sample %0d: m_res_tuser bit 7 is set (%02x)", index, m_res_tuser));
    if (m_res_tuser[6] != !index[0])
      fail($sformatf("sample %0d: update flag is %0d", index, m_res_tuser[6]));

    for (int branch = 0; branch < 2; branch++) begin
      bit trip;
      bit frozen;
      bit frozen_window;
      trip          = m_res_tuser[4 + branch];
      frozen        = m_res_tuser[branch];
      frozen_window = trip_active[branch] && index - trip_sample[branch] < FREEZE_SAMPLES;
      if (trip) begin
        trips_seen++;
        if (!frozen)
          fail($sformatf("sample %0d: RX%0d trip flag without the frozen flag (tuser %02x)",
                         index, branch, m_res_tuser));
        if (frozen_window)
          fail($sformatf("sample %0d: RX%0d trip taken while frozen by the trip at sample %0d",
                         index, branch, trip_sample[branch]));
        if (queue_empty) begin
          int delay;
          delay = int'(cycle - (accepted + longint'(FORM_OFFSET)));
          freeze_measured++;
          if (delay > freeze_latency)
            freeze_latency = delay;
          if (delay > FREEZE_LIMIT)
            fail($sformatf("sample %0d: RX%0d frozen status seen %0d cycles after the residual was formed (limit %0d)",
                           index, branch, delay, FREEZE_LIMIT));
        end
        trip_active[branch] = 1'b1;
        trip_sample[branch] = index;
      end else if (frozen_window && !frozen) begin
        fail($sformatf("sample %0d: RX%0d not frozen %0d samples after its trip at sample %0d",
                       index, branch, index - trip_sample[branch], trip_sample[branch]));
      end
    end

    if (latency < LATENCY)
      fail($sformatf("sample %0d: residual offered %0d cycles after accept, before %0d",
                     index, latency, LATENCY));
    if (queue_empty && latency != LATENCY)
      fail($sformatf("sample %0d: residual offered %0d cycles after accept with the output queue empty, expected %0d",
                     index, latency, LATENCY));
    if (latency > latency_max)
      latency_max = latency;

    if (accept_check[0]) begin
      int block;
      block = accept_block[0];
      if (!block_beats.exists(block)) begin
        block_beats[block] = 0;
        block_first[block] = cycle;
      end
      block_beats[block] = block_beats[block] + 1;
      block_last[block]  = cycle;
    end
  endfunction

  function automatic void residual_taken();
    int index = accept_index[0];
    if (keep_residuals)
      kept_user[index] = m_res_tuser;
    if (accept_check[0]) begin
      if (expect_next >= expect_data.size())
        fail($sformatf("sample %0d: residual %016x %02x beyond the %0d lines of the expected file",
                       index, m_res_tdata, m_res_tuser, expect_data.size()));
      else if (m_res_tdata !== expect_data[expect_next] || m_res_tuser !== expect_user[expect_next])
        fail($sformatf("residual mismatch at beat %0d (sample %0d, expected line %0d): expected %016x %02x, got %016x %02x",
                       expect_next, index, expect_line[expect_next], expect_data[expect_next],
                       expect_user[expect_next], m_res_tdata, m_res_tuser));
      expect_next++;
      beats_compared++;
    end
    void'(accept_cycle.pop_front());
    void'(accept_index.pop_front());
    void'(accept_check.pop_front());
    void'(accept_block.pop_front());
    head_seen           = 1'b0;
    last_residual_taken = cycle;
  endfunction

  always @(posedge clk) begin
    bit rx_go;
    bit tx_go;
    bit fft_go;
    bit residual_go;

    cycle = cycle + 1;
    if (!rst_n) begin
      core_low_edges  = core_low_edges + 1;
      core_high_edges = 0;
      if (core_low_edges > RESET_GRACE)
        core_checks = 1'b1;
    end else begin
      core_low_edges = 0;
      if (core_high_edges < 32'h4000_0000)
        core_high_edges = core_high_edges + 1;
    end

    rx_go       = s_rx_tvalid === 1'b1 && s_rx_tready === 1'b1;
    tx_go       = s_tx_tvalid === 1'b1 && s_tx_tready === 1'b1;
    fft_go      = s_fft_tvalid === 1'b1 && s_fft_tready === 1'b1;
    residual_go = m_res_tvalid === 1'b1 && m_res_tready === 1'b1;

    sample_taken = rx_go && tx_go;
    fft_taken    = fft_go;
    if (fft_go || s_fft_tready !== 1'b1)
      fft_ready_run = 0;
    else
      fft_ready_run = fft_ready_run + 1;
    if (s_fft_tready === 1'b1 && !fft_ready_before)
      fft_rise_cycle = cycle;
    if (s_fft_tready !== 1'b1 && fft_ready_before) begin
      fft_fall_cycle = cycle;
      if (watch_fft)
        fft_falls.push_back(cycle);
    end
    fft_ready_before = s_fft_tready === 1'b1;
    clk_step         = $realtime - clk_rise_time;
    clk_rise_time    = $realtime;

    if (sample_taken || fft_go || residual_go)
      bump();

    if (core_checks) begin
      if ($isunknown({s_rx_tready, s_tx_tready, s_fft_tready, m_res_tvalid}) && !(!rst_n && core_low_edges <= RESET_GRACE))
        fail($sformatf("unknown stream control: s_rx_tready %b s_tx_tready %b s_fft_tready %b m_res_tvalid %b",
                       s_rx_tready, s_tx_tready, s_fft_tready, m_res_tvalid));

      if (!rst_n) begin
        flush_samples();
        rx_held        = 1'b1;
        rx_ready_seen  = 1'b0;
        fft_held       = 1'b1;
        fft_ready_seen = 1'b0;
        if (core_in_reset() && (s_rx_tready || s_tx_tready || s_fft_tready || m_res_tvalid))
          fail($sformatf("stream handshake active %0d cycles into a core reset: s_rx_tready %b s_tx_tready %b s_fft_tready %b m_res_tvalid %b",
                         core_low_edges, s_rx_tready, s_tx_tready, s_fft_tready, m_res_tvalid));
      end else begin

        // Ready window after a core reset
        if (core_clearing() && (s_rx_tready || s_tx_tready || s_fft_tready))
          fail($sformatf("stream ready in cycle %0d after rst_n rose, before cycle %0d",
                         core_high_edges, READY_FIRST));
        if (core_clearing() && m_res_tvalid)
          fail($sformatf("m_res_tvalid in cycle %0d after rst_n rose", core_high_edges));
        if (s_rx_tready)
          rx_ready_seen = 1'b1;
        if (s_fft_tready)
          fft_ready_seen = 1'b1;
        if (!rx_ready_seen && !(s_rx_tvalid && s_tx_tvalid))
          rx_held = 1'b0;
        if (!fft_ready_seen && !s_fft_tvalid)
          fft_held = 1'b0;
        if (core_high_edges == READY_LAST + 1) begin
          if (rx_held && !rx_ready_seen)
            fail($sformatf("s_rx_tready not high by cycle %0d after rst_n rose, with both valids held", READY_LAST));
          if (fft_held && !fft_ready_seen)
            fail($sformatf("s_fft_tready not high by cycle %0d after rst_n rose, with s_fft_tvalid held", READY_LAST));
        end

        // Receive and transmit accept
        if (s_rx_tready !== s_tx_tready)
          fail($sformatf("s_rx_tready %b and s_tx_tready %b differ", s_rx_tready, s_tx_tready));
        if (s_rx_tready && previous_rx_ready)
          fail("s_rx_tready high in two consecutive cycles");
        if (s_rx_tready && !(previous_rx_valid && previous_tx_valid))
          fail($sformatf("s_rx_tready high without both valids in the previous cycle (rx %0d, tx %0d)",
                         previous_rx_valid, previous_tx_valid));
        if (sample_taken) begin
          accept_cycle.push_back(cycle);
          accept_index.push_back(sample_index);
          accept_check.push_back(block_check);
          accept_block.push_back(block_id);
          sample_index = sample_index + 1;
          if (accept_cycle.size() > QUEUE_BEATS)
            fail($sformatf("sample %0d accepted with %0d residuals outstanding",
                           sample_index - 1, accept_cycle.size() - 1));
        end

        // Residual stream
        if (residual_stalled) begin
          if (m_res_tvalid !== 1'b1)
            fail("m_res_tvalid fell before the beat was taken");
          else if (m_res_tdata !== residual_data_held || m_res_tuser !== residual_user_held)
            fail($sformatf("m_res payload changed while stalled: %016x %02x became %016x %02x",
                           residual_data_held, residual_user_held, m_res_tdata, m_res_tuser));
        end
        if (m_res_tvalid) begin
          if ($isunknown({m_res_tdata, m_res_tuser}))
            fail($sformatf("unknown residual payload %016x %02x", m_res_tdata, m_res_tuser));
          if (accept_cycle.size() == 0)
            fail($sformatf("residual beat %016x %02x with no accepted sample", m_res_tdata, m_res_tuser));
          else begin
            if (!head_seen) begin
              first_valid();
              head_seen = 1'b1;
            end
            if (residual_go)
              residual_taken();
          end
        end
        residual_stalled   = m_res_tvalid === 1'b1 && m_res_tready !== 1'b1;
        residual_data_held = m_res_tdata;
        residual_user_held = m_res_tuser;
      end
    end

    previous_rx_valid = s_rx_tvalid;
    previous_tx_valid = s_tx_tvalid;
    previous_rx_ready = s_rx_tready === 1'b1;

    if (cycle - progress > longint'(WATCHDOG_CYCLES))
      fail($sformatf("no progress for %0d cycles, waiting on %s", WATCHDOG_CYCLES, waiting_on));
  end

  // ===========================================================================
  // Register domain monitor
  // ===========================================================================
  bit          reg_checks      = 1'b0;
  int          reg_low_edges   = 0;
  int          reg_high_edges  = 0;
  int          reg_resets      = 0;
  bit          reg_ack_seen    = 1'b0;
  logic [31:0] reg_rdata_seen  = '0;
  bit          previous_req    = 1'b0;
  bit          previous_ack    = 1'b0;
  logic [31:0] previous_rdata  = '0;
  bit          ack_read        = 1'b0;
  int          ack_wait        = 0;
  int          ack_limit       = LIMIT_REGISTER;
  bit          req_in_clearing = 1'b0;
  int          ack_wait_max[3] = '{0, 0, 0};
  bit          rdata_cleared   = 1'b0;
  longint      request_cycle   = 0;
  bit          request_on_edge = 1'b0;
  int          requests_seen   = 0;

  function automatic int access_class(logic [11:0] address);
    if (address >= 12'hc00)
      return 2;
    if (address >= 12'h400)
      return 1;
    return 0;
  endfunction

  function automatic int class_limit(int kind);
    case (kind)
      1:       return LIMIT_SP;
      2:       return LIMIT_CK;
      default: return LIMIT_REGISTER;
    endcase
  endfunction

  always @(posedge reg_clk) begin
    bit ack;
    bit req;

    if (!reg_rst_n) begin
      reg_low_edges  = reg_low_edges + 1;
      reg_high_edges = 0;
      if (reg_low_edges > RESET_GRACE)
        reg_checks = 1'b1;
    end else begin
      reg_low_edges = 0;
      if (reg_high_edges < 32'h4000_0000)
        reg_high_edges = reg_high_edges + 1;
    end

    ack = reg_ack === 1'b1;
    req = reg_req;
    if (ack != previous_ack)
      bump();

    if (reg_checks) begin
      if ($isunknown(reg_ack) && !(!reg_rst_n && reg_low_edges <= RESET_GRACE))
        fail("reg_ack is unknown");
      if (!reg_rst_n) begin
        if (reg_low_edges > RESET_GRACE && ack)
          fail($sformatf("reg_ack high %0d cycles into a register reset", reg_low_edges));
        if (reg_low_edges > RESET_GRACE)
          rdata_cleared = 1'b1;
        ack_wait = 0;
      end else begin
        if (req && !previous_req) begin
          ack_limit       = class_limit(access_class(reg_addr));
          req_in_clearing = !rst_n || core_high_edges < CLEAR_CYCLES;
          ack_wait        = 0;
          request_cycle   = cycle;
          requests_seen   = requests_seen + 1;
          request_on_edge = $realtime - clk_rise_time < 0.001 ||
                            clk_rise_time + clk_step - $realtime < 0.001;
        end
        if (ack && !previous_ack) begin
          int kind;
          kind = access_class(reg_addr);
          if (!req)
            fail("reg_ack rose with no request");
          if (ack_wait > ack_limit)
            fail($sformatf("register access to 0x%03x acknowledged after %0d reg_clk cycles, limit %0d",
                           reg_addr, ack_wait, ack_limit));
          if (ack_wait > ack_wait_max[kind])
            ack_wait_max[kind] = ack_wait;
          if (req_in_clearing && !(rst_n && core_high_edges >= CLEAR_CYCLES))
            fail($sformatf("access to 0x%03x requested during a core reset acknowledged before the memories were cleared",
                           reg_addr));
          if (!reg_we && $isunknown(reg_rdata))
            fail($sformatf("unknown reg_rdata %08x from 0x%03x", reg_rdata, reg_addr));
          ack_read = !reg_we;
        end
        if (!ack && previous_ack && req && previous_req && reg_high_edges > 1)
          fail("reg_ack fell while reg_req was held");
        if (ack && previous_ack && ack_read && reg_rdata !== previous_rdata)
          fail($sformatf("reg_rdata changed from %08x to %08x while reg_ack was high", previous_rdata, reg_rdata));
        if (req && !ack) begin
          if (core_ready() && reg_high_edges >= REG_ACCEPT_LAST)
            ack_wait = ack_wait + 1;
          else
            ack_wait = 0;
        end
      end

      // Read data from a register reset until the first acknowledge
      if (ack)
        rdata_cleared = 1'b0;
      else if (rdata_cleared && reg_rdata !== 32'h0)
        fail($sformatf("reg_rdata %08x after a register reset and before any acknowledge, expected 0", reg_rdata));
    end

    if (ack && !previous_ack)
      reg_rdata_seen = reg_rdata;
    reg_ack_seen   = ack;
    previous_req   = req;
    previous_ack   = ack;
    previous_rdata = reg_rdata;
  end

  // ===========================================================================
  // Register host
  // ===========================================================================
  int reads_checked = 0;

  // Raise the request at the current negative edge when it is free, so a caller
  // that has just released a reset presents its access in the next cycle.
  task automatic host_raise(bit write, logic [11:0] address, logic [31:0] data);
    waiting_on = "reg_ack low before a new request";
    while (reg_ack_seen || !reg_rst_n)
      @(negedge reg_clk);
    reg_we    = write;
    reg_addr  = address;
    reg_wdata = data;
    reg_req   = 1'b1;
  endtask

  task automatic host_wait_ack(output bit aborted);
    aborted = 1'b0;
    waiting_on = $sformatf("reg_ack for 0x%03x", reg_addr);
    do
      @(negedge reg_clk);
    while (!reg_ack_seen && reg_rst_n);
    if (!reg_rst_n) begin
      reg_req = 1'b0;
      aborted = 1'b1;
    end
  endtask

  task automatic host_finish();
    reg_req = 1'b0;
    waiting_on = "reg_ack to fall";
    do
      @(negedge reg_clk);
    while (reg_ack_seen && reg_rst_n);
    bump();
  endtask

  task automatic register_access(bit write, logic [11:0] address, logic [31:0] data,
                                 output logic [31:0] value, output bit aborted);
    @(negedge reg_clk);
    host_raise(write, address, data);
    host_wait_ack(aborted);
    value = reg_rdata_seen;
    if (!aborted)
      host_finish();
  endtask

  task automatic register_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] value;
    bit          aborted;
    register_access(1'b1, address, data, value, aborted);
    if (aborted)
      fail($sformatf("write to 0x%03x cut by a register reset", address));
  endtask

  task automatic register_read(logic [11:0] address, output logic [31:0] value);
    bit aborted;
    register_access(1'b0, address, '0, value, aborted);
    if (aborted)
      fail($sformatf("read of 0x%03x cut by a register reset", address));
  endtask

  task automatic wait_reg_ready();
    while (!(reg_rst_n && reg_high_edges >= REG_ACCEPT_LAST)) begin
      bump();
      @(negedge reg_clk);
    end
  endtask

  // A register reset cuts the host too, which repeats the access afterwards.
  // Reads that overlap a core reset inside a nocheck block are not judged.
  task automatic program_register(int index, bit nocheck);
    logic [31:0] value;
    bit          aborted;
    int          resets_before;
    bit          write = command_kind[index] == CMD_WR;

    do begin
      resets_before = core_resets;
      register_access(write, command_first[index][11:0], command_second[index][31:0], value, aborted);
      if (aborted)
        wait_reg_ready();
    end while (aborted && !failed);

    if (!write && !(nocheck && core_resets != resets_before)) begin
      reads_checked++;
      if ((value & command_third[index][31:0]) !== command_second[index][31:0])
        fail($sformatf("rd 0x%03x (program line %0d): expected %08x under mask %08x, got %08x",
                       command_first[index][11:0], command_line[index], command_second[index][31:0],
                       command_third[index][31:0], value));
    end
  endtask

  // ===========================================================================
  // Stream drivers
  // ===========================================================================
  // Inputs change at the falling edge of their clock and the monitors sample
  // at the rising edge, so zero-delay netlists see no race with the bench.
  logic [63:0] stream_rx[$];
  logic [63:0] stream_tx[$];
  logic [8:0]  stream_fft_rb[$];
  bit          stream_fft_last[$];
  logic [63:0] stream_fft_data[$];
  int          stream_regs[$];
  int          stream_resets[$];
  bit          block_nocheck = 1'b0;
  int          block_line    = 0;
  bit          gaps_off      = 1'b0;
  bit          withdraw      = 1'b0;
  longint      block_start   = 0;

  function automatic int receive_gap();
    if (!stalls || gaps_off || random_word() % 3 != 0)
      return 0;
    return int'(random_word() % 12);
  endfunction

  function automatic int transmit_gap();
    if (!stalls || gaps_off || random_word() % 2 != 0)
      return 0;
    return int'(random_word() % 24);
  endfunction

  function automatic int fft_gap();
    if (!stalls || gaps_off || random_word() % 3 != 0)
      return 0;
    return int'(random_word() % 8);
  endfunction

  task automatic drive_samples();
    int n = 0;
    int rx_wait = receive_gap();
    int tx_wait = transmit_gap();

    while (n < stream_rx.size() && !withdraw && !failed) begin
      if (!s_rx_tvalid) begin
        if (rx_wait == 0) begin
          s_rx_tdata  = stream_rx[n];
          s_rx_tvalid = 1'b1;
        end else
          rx_wait--;
      end
      if (!s_tx_tvalid) begin
        if (tx_wait == 0) begin
          s_tx_tdata  = stream_tx[n];
          s_tx_tvalid = 1'b1;
        end else
          tx_wait--;
      end
      waiting_on = $sformatf("sample %0d of block at program line %0d to be accepted", n, block_line);
      @(negedge clk);
      if (sample_taken) begin
        n++;
        s_rx_tvalid = 1'b0;
        s_tx_tvalid = 1'b0;
        if (stalls) begin
          s_rx_tdata = random_data();
          s_tx_tdata = random_data();
        end
        rx_wait = receive_gap();
        tx_wait = transmit_gap();
      end
    end
    s_rx_tvalid = 1'b0;
    s_tx_tvalid = 1'b0;
  endtask

  task automatic drive_fft();
    int n = 0;
    int gap = fft_gap();

    while (n < stream_fft_rb.size() && !withdraw && !failed) begin
      if (!s_fft_tvalid) begin
        if (gap == 0) begin
          s_fft_tdata  = stream_fft_data[n];
          s_fft_tuser  = stream_fft_rb[n];
          s_fft_tlast  = stream_fft_last[n];
          s_fft_tvalid = 1'b1;
        end else
          gap--;
      end
      waiting_on = $sformatf("FFT beat %0d of block at program line %0d to be accepted", n, block_line);
      @(negedge clk);
      if (fft_taken) begin
        n++;
        s_fft_tvalid = 1'b0;
        if (stalls) begin
          s_fft_tdata = random_data();
          s_fft_tuser = 9'(random_word());
          s_fft_tlast = random_word() % 2 == 0;
        end
        gap = fft_gap();
      end
    end
    s_fft_tvalid = 1'b0;
  endtask

  task automatic drive_registers();
    foreach (stream_regs[i]) begin
      if (withdraw || failed)
        break;
      program_register(stream_regs[i], block_nocheck);
    end
  endtask

  // Output backpressure, on in the runs given a seed
  initial begin
    forever begin
      @(negedge clk);
      if (!stalls)
        m_res_tready = 1'b1;
      else begin
        int stall;
        stall = 0;
        if (random_word() % 64 == 0)
          stall = int'(random_word() % 48);
        else if (random_word() % 4 == 0)
          stall = 1 + int'(random_word() % 3);
        m_res_tready = stall == 0;
        for (int i = 1; i < stall; i++)
          @(negedge clk);
      end
    end
  end

  // ===========================================================================
  // Resets
  // ===========================================================================
  realtime core_rise_time = 0;
  realtime reg_rise_time  = 0;

  task automatic core_reset_pulse(int length);
    rst_n = 1'b0;
    core_resets++;
    repeat (length) begin
      bump();
      @(negedge clk);
    end
    rst_n = 1'b1;
    core_rise_time = $realtime;
  endtask

  task automatic reg_reset_pulse(int length);
    reg_rst_n = 1'b0;
    reg_resets++;
    repeat (length) begin
      bump();
      @(posedge reg_clk);
    end
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    reg_rise_time = $realtime;
  endtask

  task automatic wait_core_ready();
    while (!core_ready()) begin
      bump();
      @(negedge clk);
    end
  endtask

  task automatic program_reset(int index, bit in_block);
    int domain = int'(command_first[index]);
    int length = int'(command_second[index]);
    fork
      if (domain != DOMAIN_REG) begin
        core_reset_pulse(length);
        if (in_block && block_nocheck)
          withdraw = 1'b1;
      end
      if (domain != DOMAIN_CORE)
        reg_reset_pulse(length);
    join
    if (domain != DOMAIN_REG)
      wait_core_ready();
    if (domain != DOMAIN_CORE)
      wait_reg_ready();
    @(negedge clk);
  endtask

  task automatic drive_resets();
    foreach (stream_resets[i]) begin
      int     index;
      longint start;
      index = stream_resets[i];
      start = block_start + longint'(command_third[index]);
      while (cycle < start && !failed) begin
        bump();
        @(negedge clk);
      end
      program_reset(index, 1'b1);
    end
  endtask

  // ===========================================================================
  // Program player
  // ===========================================================================
  task automatic clear_streams();
    stream_rx.delete();
    stream_tx.delete();
    stream_fft_rb.delete();
    stream_fft_last.delete();
    stream_fft_data.delete();
    stream_regs.delete();
    stream_resets.delete();
  endtask

  task automatic add_to_streams(int index);
    case (command_kind[index])
      CMD_SMP: begin
        stream_rx.push_back(command_first[index]);
        stream_tx.push_back(command_second[index]);
      end
      CMD_FFT: begin
        stream_fft_rb.push_back(command_first[index][8:0]);
        stream_fft_last.push_back(command_second[index][0]);
        stream_fft_data.push_back(command_third[index]);
      end
      CMD_WR, CMD_RD:
        stream_regs.push_back(index);
      CMD_RESET:
        stream_resets.push_back(index);
      default:
        fail($sformatf("program line %0d: command not allowed inside par", command_line[index]));
    endcase
  endtask

  task automatic run_block(bit nocheck, int line);
    block_id++;
    block_nocheck = nocheck;
    block_check   = !nocheck;
    block_line    = line;
    withdraw      = 1'b0;
    block_start   = cycle;
    fork
      drive_samples();
      drive_fft();
      drive_registers();
      drive_resets();
    join
    withdraw = 1'b0;
    bump();
  endtask

  task automatic drain();
    waiting_on = "drain: residuals, s_fft_tready and clearing";
    while (!failed && !(accept_cycle.size() == 0 && fft_ready_run >= 2 && core_ready()))
      @(negedge clk);
    bump();
  endtask

  task automatic run_program();
    int index = 0;
    while (index < command_kind.size() && !failed) begin
      @(negedge clk);
      case (command_kind[index])
        CMD_WR, CMD_RD:
          program_register(index, 1'b0);
        CMD_SMP, CMD_FFT: begin
          clear_streams();
          add_to_streams(index);
          run_block(1'b0, command_line[index]);
        end
        CMD_PAR: begin
          int first;
          first = index;
          clear_streams();
          index++;
          while (command_kind[index] != CMD_END) begin
            add_to_streams(index);
            index++;
          end
          run_block(command_flag[first], command_line[first]);
        end
        CMD_DRAIN:
          drain();
        CMD_WAIT:
          repeat (int'(command_first[index])) begin
            bump();
            @(negedge clk);
          end
        CMD_RESET:
          program_reset(index, 1'b0);
        default:
          fail($sformatf("program line %0d: unexpected command", command_line[index]));
      endcase
      index++;
    end
  endtask

  // ===========================================================================
  // Register transfer reset tests
  // ===========================================================================
  task automatic expect_register(logic [11:0] address, logic [31:0] value, string context_text);
    logic [31:0] got;
    register_read(address, got);
    reads_checked++;
    if (got !== value)
      fail($sformatf("%s: 0x%03x reads %08x, expected %08x", context_text, address, got, value));
  endtask

  // Unchecked traffic for the reset tests, whose residuals have no model
  task automatic load_samples(int count);
    clear_streams();
    for (int i = 0; i < count; i++) begin
      stream_rx.push_back(random_data());
      stream_tx.push_back(random_data());
    end
  endtask

  task automatic settle();
    waiting_on = "residuals after a reset test";
    while (!failed && accept_cycle.size() != 0)
      @(negedge clk);
    bump();
  endtask

  // A write whose request is held past its acknowledge must not be performed
  // again after rst_n, so the register keeps its reset value.
  task automatic test_held_request();
    bit aborted;
    note("reset test: rst_n with reg_req held after the acknowledge of a write");
    @(negedge reg_clk);
    host_raise(1'b1, ADDR_MU, 32'h15);
    host_wait_ack(aborted);
    @(negedge clk);
    core_reset_pulse(CORE_RESET_MIN);
    wait_core_ready();
    repeat (20)
      @(negedge reg_clk);
    host_finish();
    expect_register(ADDR_MU, RESET_MU, "write held across rst_n");
  endtask

  task automatic measure_transfer(output int length);
    longint start;
    logic [31:0] value;
    bit aborted;
    @(negedge clk);
    start = cycle;
    register_access(1'b1, ADDR_MU, 32'h3, value, aborted);
    length = int'(cycle - start);
  endtask

  // An acknowledge seen before the clearing after the reset ended belongs to
  // a write performed before the reset, which the reset then undoes. A later
  // acknowledge belongs to a write performed after the clearing.
  task automatic test_core_reset_sweep(int length);
    note($sformatf("reset test: rst_n in each of %0d clk cycles of a register write", length + 3));
    for (int offset = 0; offset <= length + 2 && !failed; offset++) begin
      logic [31:0] value;
      logic [31:0] expected;
      logic [31:0] got;
      bit          aborted;
      bit          ack_early;
      int          resets_before;

      value     = 32'h10 + 32'(offset % 16);
      ack_early = 1'b0;

      register_write(ADDR_MU, 32'h2);
      @(negedge reg_clk);
      resets_before = core_resets;
      host_raise(1'b1, ADDR_MU, value);
      fork
        begin
          host_wait_ack(aborted);
          ack_early = core_resets == resets_before || !(rst_n && core_high_edges >= CLEAR_CYCLES);
          host_finish();
        end
        begin
          repeat (offset)
            @(negedge clk);
          core_reset_pulse(CORE_RESET_MIN);
        end
      join
      wait_core_ready();
      register_read(ADDR_MU, got);
      expected = ack_early ? RESET_MU : value;
      if (offset == 0 && got !== value)
        fail($sformatf("rst_n with the request: MU reads %08x, the held write %08x was lost", got, value));
      if (got !== expected)
        fail($sformatf("rst_n %0d cycles into a write acknowledged %s the clearing: MU reads %08x, expected %08x",
                       offset, ack_early ? "before the end of" : "after", got, expected));
      register_write(ADDR_MU, 32'h4);
      repeat (40)
        @(negedge clk);
      expect_register(ADDR_MU, 32'h4, $sformatf("write after rst_n at offset %0d", offset));
    end
  endtask

  task automatic test_reg_reset_sweep(int length);
    note($sformatf("reset test: reg_rst_n in each of %0d clk cycles of a register write", length + 3));
    for (int offset = 0; offset <= length + 2 && !failed; offset++) begin
      logic [31:0] value;
      logic [31:0] got;
      bit          aborted;
      bit          ack_before;

      value      = 32'h10 + 32'(offset % 16);
      aborted    = 1'b0;
      ack_before = 1'b0;

      register_write(ADDR_MU, 32'h2);
      @(negedge reg_clk);
      host_raise(1'b1, ADDR_MU, value);
      fork
        begin
          host_wait_ack(aborted);
          if (!aborted)
            host_finish();
        end
        begin
          repeat (offset)
            @(negedge clk);
          ack_before = reg_ack_seen;
          reg_reset_pulse(REG_RESET_MIN);
        end
      join
      wait_reg_ready();
      register_read(ADDR_MU, got);
      if (got !== 32'h2 && got !== value)
        fail($sformatf("reg_rst_n %0d cycles into a write: MU reads %08x, expected %08x or %08x",
                       offset, got, 32'h2, value));
      if (ack_before && got !== value)
        fail($sformatf("reg_rst_n %0d cycles into a write after its acknowledge: MU reads %08x, expected %08x",
                       offset, got, value));
      register_write(ADDR_MU, 32'h4);
      repeat (40)
        @(negedge clk);
      expect_register(ADDR_MU, 32'h4, $sformatf("write after reg_rst_n at offset %0d", offset));
    end
  endtask

  // Hold a sample and an FFT beat (RB above 272, so it has no effect) from
  // inside a core reset, so that the ready window is measured, and present a
  // write in the first register cycle after the later reset rises. The beats
  // start after the reset has taken effect, because a transfer in the cycles
  // before may legally be accepted and lost.
  task automatic test_first_access(bit core, bit register, int core_length, logic [31:0] value);
    bit    aborted;
    string which;
    if (core && register)
      which = "core and register";
    else if (core)
      which = "core";
    else
      which = "register";
    note($sformatf("reset test: write in the first cycle after a %s reset", which));
    @(negedge clk);
    clear_streams();
    if (core) begin
      stream_rx.push_back(64'h0);
      stream_tx.push_back(64'h0);
      stream_fft_rb.push_back(9'h1ff);
      stream_fft_last.push_back(1'b0);
      stream_fft_data.push_back(64'h0);
    end else
      load_samples(60);
    block_check = 1'b0;
    withdraw    = 1'b0;
    gaps_off    = core;
    fork
      begin
        if (core)
          repeat (RESET_GRACE + 1)
            @(negedge clk);
        fork
          drive_samples();
          drive_fft();
        join
      end
      begin
        fork
          if (core)
            core_reset_pulse(core_length);
          if (register)
            reg_reset_pulse(REG_RESET_MIN);
        join
        if (!register || core_rise_time > reg_rise_time)
          @(negedge reg_clk);
        host_raise(1'b1, ADDR_MU, value);
        host_wait_ack(aborted);
        host_finish();
      end
    join
    gaps_off = 1'b0;
    wait_core_ready();
    expect_register(ADDR_MU, value, "write presented in the first cycle after the reset");
    settle();
  endtask

  task automatic reset_tests();
    int length;
    block_check = 1'b0;
    test_held_request();
    measure_transfer(length);
    test_core_reset_sweep(length);
    test_reg_reset_sweep(length);
    test_first_access(1'b1, 1'b0, CORE_RESET_MIN, 32'h0b);
    test_first_access(1'b0, 1'b1, CORE_RESET_MIN, 32'h0c);
    test_first_access(1'b1, 1'b1, CORE_RESET_MIN, 32'h0d);
    test_first_access(1'b1, 1'b1, 700, 32'h0e);
  endtask

  // Random traffic before the first reset, so that reset is tested from an
  // arbitrary state rather than from power-up.
  task automatic scramble();
    int length = 200 + int'(random_word() % 600);
    note($sformatf("reset test: %0d cycles of random traffic before the first reset", length));
    rst_n     = 1'b1;
    reg_rst_n = 1'b1;
    fork
      begin
        repeat (length) begin
          @(negedge clk);
          bump();
          if (sample_taken || !s_rx_tvalid) begin
            s_rx_tdata  = random_data();
            s_tx_tdata  = random_data();
            s_rx_tvalid = random_word() % 2 == 0;
            s_tx_tvalid = s_rx_tvalid;
          end
          if (fft_taken || !s_fft_tvalid) begin
            s_fft_tdata  = random_data();
            s_fft_tuser  = 9'(random_word());
            s_fft_tlast  = random_word() % 4 == 0;
            s_fft_tvalid = random_word() % 2 == 0;
          end
        end
      end
      while (reg_rst_n && !failed) begin
        @(negedge reg_clk);
        if (!reg_rst_n)
          break;
        if (!reg_req && !reg_ack_seen) begin
          reg_we    = random_word() % 2 == 0;
          reg_addr  = 12'(random_word() % 12'h100);
          reg_wdata = random_word();
          reg_req   = 1'b1;
        end else if (reg_req && reg_ack_seen)
          reg_req = 1'b0;
      end
      begin
        repeat (length - int'(random_word() % 40))
          @(negedge clk);
        reg_rst_n = 1'b0;
      end
    join
    s_rx_tvalid  = 1'b0;
    s_tx_tvalid  = 1'b0;
    s_fft_tvalid = 1'b0;
    reg_req      = 1'b0;
  endtask

  // ===========================================================================
  // Scan edge test
  // ===========================================================================
  // The scan takes GROUP_FORCE as it stands in its last cycle, two cycles
  // before s_fft_tready rises again. Each trial moves the window-ending beat
  // by one clk cycle against a GROUP_FORCE write, so that the write lands
  // around that cycle. The cycle in which the write lands is found from a
  // spectrum read, which drops s_fft_tready two cycles after its own access
  // cycle: both go through the same crossing, so they land a fixed number of
  // cycles after the reg_clk edge that takes the request.
  localparam int SCAN_EDGE_TRIALS = 12;
  localparam int SCAN_EDGE_LEAD   = 61;

  task automatic idle_register_port();
    repeat (6)
      @(negedge reg_clk);
  endtask

  task automatic end_window_beat(output longint taken);
    s_fft_tdata  = 64'h0100_0100_0100_0100;
    s_fft_tuser  = 9'd0;
    s_fft_tlast  = 1'b1;
    s_fft_tvalid = 1'b1;
    waiting_on = "window-ending beat";
    do
      @(negedge clk);
    while (!fft_taken && !failed);
    taken        = cycle;
    s_fft_tvalid = 1'b0;
    s_fft_tlast  = 1'b0;
  endtask

  task automatic wait_scan_end();
    waiting_on = "end of the scan";
    while (!failed && !(s_fft_tready === 1'b1 && fft_ready_run >= 2))
      @(negedge clk);
  endtask

  task automatic run_idle_samples(int count);
    clear_streams();
    for (int i = 0; i < count; i++) begin
      stream_rx.push_back(64'h0);
      stream_tx.push_back(64'h0);
    end
    block_check = 1'b0;
    withdraw    = 1'b0;
    drive_samples();
    settle();
  endtask

  task automatic scan_edge_trial(int shift, output int margin, output bit decided);
    logic [31:0] value;
    longint      read_request;
    longint      read_fall;
    longint      write_request;
    longint      write_land;
    longint      scan_rise;
    bit          write_on_edge;
    bit          read_on_edge;
    bit          expect_forced;
    longint      beat_cycle;

    core_reset_pulse(CORE_RESET_MIN);
    wait_core_ready();
    idle_register_port();

    // Landing offset of a request, from a spectrum read on an idle port
    register_read(ADDR_SP0, value);
    read_request = request_cycle;
    read_on_edge = request_on_edge;
    read_fall    = fft_fall_cycle;
    if (read_fall <= read_request)
      fail($sformatf("scan edge: s_fft_tready did not fall for the spectrum read requested in cycle %0d",
                     read_request));
    idle_register_port();

    // Window-ending beat, then the write
    @(negedge reg_clk);
    repeat (shift)
      @(negedge clk);
    end_window_beat(beat_cycle);
    repeat (SCAN_EDGE_LEAD)
      @(negedge reg_clk);
    register_write(ADDR_GROUP_FORCE, 32'h1);
    write_request = request_cycle;
    write_on_edge = request_on_edge;
    write_land    = read_fall - 2 + (write_request - read_request);

    wait_scan_end();
    scan_rise = fft_rise_cycle;

    // Decision and switch on idle samples
    run_idle_samples(40);

    margin        = int'(scan_rise - 3 - write_land);
    decided       = !write_on_edge && !read_on_edge;
    expect_forced = margin >= 0;
    for (int branch = 0; branch < 2; branch++) begin
      logic [31:0] expected;
      expected = expect_forced ? 32'h0101 : 32'h0;
      register_read(ADDR_SELECTION + BRANCH_STRIDE * 12'(branch), value);
      reads_checked++;
      if (decided && value !== expected)
        fail($sformatf("scan edge: GROUP_FORCE set %0d cycles before the last scan cycle (negative: after), RX%0d SELECTION reads %08x, expected %08x",
                       margin, branch, value, expected));
    end
    if (decided)
      note($sformatf("scan edge: shift %0d, GROUP_FORCE set %0d cycles before the last scan cycle", shift, margin));
    else
      note($sformatf("scan edge: shift %0d, request on a clk edge, not judged", shift));
  endtask

  task automatic scan_edge_test();
    bit at_edge = 1'b0;
    bit past_edge = 1'b0;
    note("scan edge test: GROUP_FORCE written around the last cycle of a scan");
    for (int shift = 0; shift < SCAN_EDGE_TRIALS && !failed; shift++) begin
      int margin;
      bit decided;
      scan_edge_trial(shift, margin, decided);
      if (decided && margin == 0)
        at_edge = 1'b1;
      if (decided && margin == -1)
        past_edge = 1'b1;
    end
    if (!failed && !at_edge)
      fail("scan edge: no GROUP_FORCE write was set in the last scan cycle");
    if (!failed && !past_edge)
      fail("scan edge: no GROUP_FORCE write was set in the cycle after the scan");
  endtask

  // ===========================================================================
  // Result replaced at the end of a scan
  // ===========================================================================
  // A waiting result (group 0) is replaced by the next scan (group 1). The
  // first sample after both is accepted around the last scan cycle: a slot
  // started by a sample accepted in that cycle or later takes the new
  // result alone, and one accepted earlier takes the old result and then
  // the new one. s_fft_tready rises two cycles after the last scan cycle,
  // and the monitor sees an accept one cycle after it happens.
  localparam int RESULT_EDGE_TRIALS = 6;
  localparam int RESULT_EDGE_LEAD   = 280;

  task automatic result_edge_trial(int shift, output int margin);
    logic [31:0] value;
    longint      beat_cycle;
    longint      accept_seen;
    logic [31:0] expected;

    core_reset_pulse(CORE_RESET_MIN);
    wait_core_ready();
    register_write(ADDR_GROUP_FORCE, 32'h1);
    end_window_beat(beat_cycle);
    wait_scan_end();
    register_write(ADDR_GROUP_FORCE, 32'h2);
    idle_register_port();

    end_window_beat(beat_cycle);
    repeat (RESULT_EDGE_LEAD + shift)
      @(negedge clk);
    s_rx_tdata  = '0;
    s_tx_tdata  = '0;
    s_rx_tvalid = 1'b1;
    s_tx_tvalid = 1'b1;
    block_check = 1'b0;
    waiting_on  = "result edge: first sample";
    do
      @(negedge clk);
    while (!sample_taken && !failed);
    accept_seen = cycle;
    s_rx_tvalid = 1'b0;
    s_tx_tvalid = 1'b0;
    wait_scan_end();
    margin = int'(accept_seen - (fft_rise_cycle - 2));
    run_idle_samples(40);

    expected = margin >= 0 ? 32'h0202 : 32'h0203;
    for (int branch = 0; branch < 2; branch++) begin
      register_read(ADDR_SELECTION + BRANCH_STRIDE * 12'(branch), value);
      reads_checked++;
      if (value !== expected)
        fail($sformatf("result edge: first sample accepted %0d cycles after the last scan cycle, RX%0d SELECTION reads %08x, expected %08x",
                       margin, branch, value, expected));
    end
    note($sformatf("result edge: shift %0d, first sample accepted %0d cycles after the last scan cycle", shift, margin));
  endtask

  task automatic result_edge_test();
    bit at_edge = 1'b0;
    bit before_edge = 1'b0;
    note("result edge test: a replaced result and the first sample at the end of the scan");
    for (int shift = 0; shift < RESULT_EDGE_TRIALS && !failed; shift++) begin
      int margin;
      result_edge_trial(shift, margin);
      if (margin == 0)
        at_edge = 1'b1;
      if (margin == -1)
        before_edge = 1'b1;
    end
    if (!failed && !at_edge)
      fail("result edge: no first sample was accepted in the last scan cycle");
    if (!failed && !before_edge)
      fail("result edge: no first sample was accepted in the cycle before the last scan cycle");
  endtask

  // ===========================================================================
  // Spectrum read during a scan
  // ===========================================================================
  // The read waits for the scan, and its data must be that of the finished
  // access, not the early acknowledge of a window access.
  task automatic scan_read_test();
    longint beat_cycle;
    longint request;
    note("scan read test: spectrum baseline read while a scan runs");
    core_reset_pulse(CORE_RESET_MIN);
    wait_core_ready();
    register_write(ADDR_SP0 + 12'h00B, 32'h1357_9BDF);
    idle_register_port();
    end_window_beat(beat_cycle);
    expect_register(ADDR_SP0 + 12'h00B, 32'h1357_9BDF, "baseline read during a scan");
    request = request_cycle;
    if (!failed && fft_rise_cycle <= request)
      fail("scan read test: the scan had ended before the read was requested");
    wait_scan_end();
  endtask

  // ===========================================================================
  // Wide baselines
  // ===========================================================================
  // RBs 6 and 7 share SP word 3. Every baseline has bit 19 set, and the write
  // of RB 7 and the scan both rewrite the whole word, so RB 6 must come
  // through both unchanged.
  localparam int          WIDE_RB           = 6;
  localparam logic [31:0] WIDE_BASELINES[4] = '{32'hC3A8_5E71, 32'h9E0C_B35A,
                                                32'h7F5A_9C3E, 32'h2B18_F6D4};

  task automatic baseline_check(string context_text);
    for (int branch = 0; branch < 2; branch++)
      for (int pair = 0; pair < 2; pair++)
        expect_register(ADDR_SP0 + SP_STRIDE * 12'(branch) + 12'(2 * (WIDE_RB + pair) + 1),
                        WIDE_BASELINES[2 * branch + pair],
                        $sformatf("%s, SP%0d RB %0d", context_text, branch, WIDE_RB + pair));
  endtask

  task automatic wide_baseline_test();
    longint beat_cycle;
    note("wide baseline test: baselines with bit 19 set on both RBs of one word, through a scan");
    core_reset_pulse(CORE_RESET_MIN);
    wait_core_ready();
    for (int branch = 0; branch < 2; branch++)
      for (int pair = 0; pair < 2; pair++)
        register_write(ADDR_SP0 + SP_STRIDE * 12'(branch) + 12'(2 * (WIDE_RB + pair) + 1),
                       WIDE_BASELINES[2 * branch + pair]);
    baseline_check("wide baseline written");
    idle_register_port();
    end_window_beat(beat_cycle);
    wait_scan_end();
    baseline_check("wide baseline after a scan");
  endtask

  // ===========================================================================
  // Coefficient reads in a sustained stream
  // ===========================================================================
  // A coefficient access takes phase 8 of a slot. With samples back to back
  // the slot engine is never idle, so each read must still be acknowledged
  // within its limit. The words read are among the 48 that the clearing
  // sets to zero.
  localparam logic [11:0] COEF_WORDS[4] = '{12'hC00, 12'hC5F, 12'hE03, 12'hE5E};

  task automatic stream_read_test();
    bit stream_over = 1'b0;
    note("stream read test: coefficient reads among back-to-back samples");
    core_reset_pulse(CORE_RESET_MIN);
    wait_core_ready();
    clear_streams();
    for (int i = 0; i < 120; i++) begin
      stream_rx.push_back(64'h0);
      stream_tx.push_back(64'h0);
    end
    block_check = 1'b0;
    withdraw    = 1'b0;
    fork
      begin
        drive_samples();
        stream_over = 1'b1;
      end
      begin
        repeat (40)
          @(negedge clk);
        foreach (COEF_WORDS[i])
          expect_register(COEF_WORDS[i], 32'h0, "coefficient read among back-to-back samples");
        if (!failed && stream_over)
          fail("stream read test: the stream ended before the last read");
      end
    join
    settle();
  endtask

  // ===========================================================================
  // Coefficient holding register across a read
  // ===========================================================================
  // An I write of RX1 word 40 is followed by a read of the I part of word 30
  // that carries other write data, and then by the Q write. Only the I write
  // may load the holding register, so the word must read back as written.
  localparam logic [11:0] HOLD_WORD  = 12'hE50;
  localparam logic [11:0] HOLD_READ  = 12'hE3C;
  localparam logic [19:0] HOLD_I     = 20'h9C3A5;
  localparam logic [19:0] HOLD_Q     = 20'h2B6E1;
  localparam logic [31:0] HOLD_OTHER = 32'h0005_1D47;

  task automatic hold_read_test();
    logic [31:0] value;
    bit          aborted;
    note("hold test: RX1 I part read with write data between an I write and its Q write");
    core_reset_pulse(CORE_RESET_MIN);
    wait_core_ready();
    register_write(HOLD_WORD, 32'(HOLD_I));
    register_access(1'b0, HOLD_READ, HOLD_OTHER, value, aborted);
    if (aborted)
      fail("hold test: read cut by a register reset");
    reads_checked++;
    if (value !== 32'h0)
      fail($sformatf("hold test: 0x%03x read with write data %08x reads %08x, expected 0",
                     HOLD_READ, HOLD_OTHER, value));
    register_write(HOLD_WORD + 12'h1, 32'(HOLD_Q));
    expect_register(HOLD_WORD, {{12{HOLD_I[19]}}, HOLD_I}, "hold test: I part after a read between I and Q writes");
    expect_register(HOLD_WORD + 12'h1, {{12{HOLD_Q[19]}}, HOLD_Q}, "hold test: Q part");
  endtask

  // ===========================================================================
  // Residual saturated flag at the access cycle
  // ===========================================================================
  // A request taken by the reg_clk edge after clk edge c is performed in the
  // cycle that ends at clk edge c + 5, and the residual of a sample accepted
  // at edge A is formed in the cycle that ends at A + 14, so the two meet at
  // c - A = 9. Each trial starts at a reg_clk edge near the middle of a clk
  // cycle and presents the access to the sixth reg_clk edge after it, close
  // to 27 clk cycles later, so one more cycle of delay before the samples
  // lowers c - A by exactly one.
  localparam int          FLAG_SAME   = 9;
  localparam int          FLAG_SPREAD = 2;
  localparam int          FLAG_EDGES  = 6;
  localparam int          FLAG_DELAY  = 5;
  localparam logic [63:0] TX0_FULL    = 64'h0000_0000_0000_7FFF;

  task automatic read_flags(string context_text);
    logic [31:0] value;
    for (int branch = 0; branch < 2; branch++) begin
      register_read(ADDR_BR_STATUS + BRANCH_STRIDE * 12'(branch), value);
      reads_checked++;
      if (value[6] !== 1'b0)
        fail($sformatf("%s: RX%0d BR_STATUS reads %08x, residual saturated set", context_text, branch, value));
    end
  endtask

  // Candidate 0 at 0.5 on both branches, which are frozen, so a full-scale TX0
  // sample followed by a receive word of -1 saturates.
  task automatic flag_setup();
    longint beat_cycle;
    core_reset_pulse(CORE_RESET_MIN);
    wait_core_ready();
    register_write(ADDR_GROUP_FORCE, 32'h1);
    idle_register_port();
    end_window_beat(beat_cycle);
    wait_scan_end();
    run_idle_samples(12);
    for (int branch = 0; branch < 2; branch++) begin
      expect_register(ADDR_LANE0 + BRANCH_STRIDE * 12'(branch), 32'h100, "flag test: candidate 0 in lane 0");
      register_write(ADDR_BR_CONTROL + BRANCH_STRIDE * 12'(branch), 32'h1);
      register_write(ADDR_CK0 + CK_STRIDE * 12'(branch), 32'h4_0000);
      register_write(ADDR_CK0 + CK_STRIDE * 12'(branch) + 12'h1, 32'h0);
    end
    read_flags("flag test: before the first saturation");
  endtask

  task automatic clipping_samples(int branch, output longint accepted);
    block_check = 1'b0;
    s_rx_tdata  = '0;
    s_tx_tdata  = TX0_FULL;
    s_rx_tvalid = 1'b1;
    s_tx_tvalid = 1'b1;
    waiting_on  = "flag test: reference sample";
    do
      @(negedge clk);
    while (!sample_taken && !failed);
    s_rx_tdata = branch == 0 ? 64'h0000_0000_0000_8000 : 64'h0000_8000_0000_0000;
    s_tx_tdata = '0;
    waiting_on = "flag test: saturating sample";
    do
      @(negedge clk);
    while (!sample_taken && !failed);
    accepted    = cycle;
    s_rx_tvalid = 1'b0;
    s_tx_tvalid = 1'b0;
    s_rx_tdata  = '0;
  endtask

  task automatic flag_trial(int branch, bit read_kind, int delay, output int turn, output bit judged);
    logic [11:0] status;
    logic [31:0] value;
    longint      start;
    longint      accepted;
    bit          aborted;
    bit          expected;
    real         phase;
    string       kind;
    string       place;

    status = ADDR_BR_STATUS + BRANCH_STRIDE * 12'(branch);
    kind   = read_kind ? "read" : "clearing write";
    for (int other = 0; other < 2; other++)
      register_write(ADDR_BR_STATUS + BRANCH_STRIDE * 12'(other), 32'h40);
    read_flags($sformatf("flag test: before a trial on RX%0d", branch));
    idle_register_port();

    waiting_on = "flag test: reg_clk edge between clk edges";
    do begin
      @(posedge reg_clk);
      phase = ($realtime - clk_rise_time) / clk_step;
    end while (phase < 0.25 || phase >= 0.75);
    start = cycle;
    fork
      begin
        @(negedge clk);
        repeat (delay - int'(cycle - start))
          @(negedge clk);
        clipping_samples(branch, accepted);
      end
      begin
        repeat (FLAG_EDGES - 1)
          @(posedge reg_clk);
        @(negedge reg_clk);
        host_raise(!read_kind, status, 32'h40);
      end
    join
    host_wait_ack(aborted);
    if (aborted)
      fail("flag test: access cut by a register reset");
    value = reg_rdata_seen;
    host_finish();
    turn   = int'(request_cycle - accepted);
    judged = !request_on_edge;
    place  = judged ? "" : " on a clk edge, not judged";
    settle();
    if (!read_kind)
      register_read(status, value);
    reads_checked++;

    expected = read_kind ? turn > FLAG_SAME : turn <= FLAG_SAME;
    if (judged && value[6] !== expected)
      fail($sformatf("flag test: RX%0d %s taken %0d clk cycles after the saturating sample, residual saturated reads %0d, expected %0d",
                     branch, kind, turn, value[6], expected));
    note($sformatf("flag test: RX%0d %s taken %0d clk cycles after the saturating sample%s, flag %0d",
                   branch, kind, turn, place, value[6]));
  endtask

  task automatic flag_edge_test();
    note("flag test: residual saturated flag against reads and clearing writes at the access cycle");
    flag_setup();
    for (int branch = 0; branch < 2 && !failed; branch++)
      for (int read_kind = 0; read_kind < 2 && !failed; read_kind++) begin
        bit    seen[int];
        string kind;
        kind = read_kind ? "read" : "clearing write";
        for (int delay = FLAG_DELAY; delay <= FLAG_DELAY + 2 * FLAG_SPREAD && !failed; delay++) begin
          int turn;
          bit judged;
          flag_trial(branch, read_kind[0], delay, turn, judged);
          if (judged)
            seen[turn] = 1'b1;
        end
        for (int turn = FLAG_SAME - FLAG_SPREAD; turn <= FLAG_SAME + FLAG_SPREAD && !failed; turn++)
          if (!seen.exists(turn))
            fail($sformatf("flag test: no RX%0d %s judged %0d clk cycles after the saturating sample",
                           branch, kind, turn));
      end
  endtask

  // ===========================================================================
  // Settings written around a slot start
  // ===========================================================================
  // A trial starts at a reg_clk edge near the middle of a clk cycle. It raises
  // one sample's valids DELAY cycles later, which is accepted two cycles after
  // that on an idle slot engine, and presents the write to the sixth reg_clk
  // edge, 27 clk cycles after the start. The access cycle then falls
  // TIMED_TURN - DELAY cycles after the accept. A write whose access cycle is
  // A(n) or earlier is used by slot n.
  localparam int ACCESS_OFFSET = 5;
  localparam int TIMED_EDGES   = 6;
  localparam int TIMED_TURN    = 30;

  longint timed_raise = 0;

  task automatic send_sample(logic [63:0] rx, logic [63:0] tx);
    @(negedge clk);
    block_check = 1'b0;
    s_rx_tdata  = rx;
    s_tx_tdata  = tx;
    s_rx_tvalid = 1'b1;
    s_tx_tvalid = 1'b1;
    waiting_on  = "single sample";
    do
      @(negedge clk);
    while (!sample_taken && !failed);
    s_rx_tvalid = 1'b0;
    s_tx_tvalid = 1'b0;
  endtask

  task automatic run_samples(logic [63:0] rx, int count);
    @(negedge clk);
    clear_streams();
    for (int i = 0; i < count; i++) begin
      stream_rx.push_back(rx);
      stream_tx.push_back(64'h0);
    end
    block_check = 1'b0;
    withdraw    = 1'b0;
    drive_samples();
    settle();
  endtask

  task automatic timed_write(logic [11:0] address, logic [31:0] data, int turn_wanted,
                             logic [63:0] rx, output longint accepted, output longint access);
    longint start;
    real    phase;
    bit     aborted;
    int     delay = TIMED_TURN - turn_wanted;

    idle_register_port();
    waiting_on = "reg_clk edge between clk edges";
    do begin
      @(posedge reg_clk);
      phase = ($realtime - clk_rise_time) / clk_step;
    end while (phase < 0.25 || phase >= 0.75);
    start       = cycle;
    block_check = 1'b0;
    fork
      begin
        @(negedge clk);
        repeat (delay - int'(cycle - start))
          @(negedge clk);
        s_rx_tdata  = rx;
        s_tx_tdata  = 64'h0;
        s_rx_tvalid = 1'b1;
        s_tx_tvalid = 1'b1;
        timed_raise = cycle;
        waiting_on  = "sample against a timed write";
        do
          @(negedge clk);
        while (!sample_taken && !failed);
        accepted    = cycle;
        s_rx_tvalid = 1'b0;
        s_tx_tvalid = 1'b0;
      end
      begin
        repeat (TIMED_EDGES - 1)
          @(posedge reg_clk);
        @(negedge reg_clk);
        host_raise(1'b1, address, data);
        host_wait_ack(aborted);
        if (aborted)
          fail($sformatf("timed write to 0x%03x cut by a register reset", address));
        host_finish();
      end
    join
    access = request_cycle + ACCESS_OFFSET;
    if (request_on_edge)
      fail($sformatf("timed write to 0x%03x requested on a clk edge", address));
  endtask

  // Rising reg_clk edges, numbered, with the clk cycle and clk edge before each
  longint  reg_edges      = 0;
  realtime reg_edge_time  = 0;
  realtime reg_edge_step  = 0;
  longint  reg_edge_cycle = 0;
  realtime reg_edge_clk   = 0;

  always @(posedge reg_clk) begin
    reg_edges      = reg_edges + 1;
    reg_edge_step  = $realtime - reg_edge_time;
    reg_edge_time  = $realtime;
    reg_edge_cycle = cycle;
    reg_edge_clk   = clk_rise_time;
  end

  // Called at a falling reg_clk edge, so the next rising edge is reg_edges + 1
  task automatic placed_access(bit write, logic [11:0] address, logic [31:0] data, longint number,
                               output logic [31:0] value);
    bit aborted;

    waiting_on = $sformatf("reg_clk edge %0d for an access to 0x%03x", number, address);
    while (!failed && reg_edges + 1 < number)
      @(negedge reg_clk);
    if (reg_edges + 1 != number || reg_ack_seen)
      fail($sformatf("access to 0x%03x cannot be placed on reg_clk edge %0d", address, number));
    host_raise(write, address, data);
    host_wait_ack(aborted);
    if (aborted)
      fail($sformatf("placed access to 0x%03x cut by a register reset", address));
    value = reg_rdata_seen;
    host_finish();
  endtask

  function automatic string turn_text(int turn);
    return turn < 0 ? $sformatf("%0d", turn) : $sformatf("+%0d", turn);
  endfunction

  // A ?: between literals of unequal length comes out space-padded inside
  // $sformatf arguments in Verilator, so messages pick words through this.
  function automatic string choose(bit condition, string when_true, string when_false);
    return condition ? when_true : when_false;
  endfunction

  function automatic string slot_side(int turn);
    return choose(turn <= 0, "used by its slot", "not used by its slot");
  endfunction

  // ===========================================================================
  // Bound at the slot start
  // ===========================================================================
  // BOUND is cleared around the accept of a sample whose residual is 1 + 1j
  // on idle lanes, so that sample or the next one trips.
  localparam int BOUND_FIRST = -2;
  localparam int BOUND_LAST  = 14;

  task automatic bound_trial(int branch, int turn_wanted, output int turn);
    logic [11:0] base;
    logic [63:0] rx;
    logic [7:0]  expected[2];
    longint      accepted;
    longint      access;
    int          index;
    bit          used;

    base = BRANCH_STRIDE * 12'(branch);
    rx   = branch == 0 ? 64'h0000_0000_0001_0001 : 64'h0001_0001_0000_0000;
    core_reset_pulse(CORE_RESET_MIN);
    wait_core_ready();
    index = int'(random_word() % 16);
    run_samples(64'h0, index);

    kept_user.delete();
    keep_residuals = 1'b1;
    timed_write(ADDR_BOUND + base, 32'h0, turn_wanted, rx, accepted, access);
    send_sample(rx, 64'h0);
    settle();
    keep_residuals = 1'b0;

    turn = int'(access - accepted);
    used = turn <= 0;
    for (int step = 0; step < 2; step++) begin
      bit trip;
      trip = step == 0 ? used : !used;
      expected[step] = {1'b0, !(index[0] ^ step[0]), 6'h0};
      expected[step][branch] = 1'b1;
      expected[step][4 + branch] = trip;
      if (step == 0 && !used)
        expected[step][branch] = 1'b0;
      if (!kept_user.exists(index + step))
        fail($sformatf("bound edge: no residual kept for sample %0d", index + step));
      else if (kept_user[index + step] !== expected[step])
        fail($sformatf("bound edge: RX%0d BOUND cleared in access cycle A(%0d)%s (%s), sample %0d m_res_tuser %02x, expected %02x",
                       branch, index, turn_text(turn), slot_side(turn), index + step,
                       kept_user[index + step], expected[step]));
    end
  endtask

  task automatic bound_edge_test();
    note("bound edge test: BOUND cleared in each cycle around the start of a slot");
    for (int branch = 0; branch < 2 && !failed; branch++) begin
      bit seen[int];
      for (int wanted = BOUND_FIRST; wanted <= BOUND_LAST && !failed; wanted++) begin
        int turn;
        bound_trial(branch, wanted, turn);
        seen[turn] = 1'b1;
      end
      for (int turn = BOUND_FIRST; turn <= BOUND_LAST && !failed; turn++)
        if (!seen.exists(turn))
          fail($sformatf("bound edge: no RX%0d write landed in A(n)%s", branch, turn_text(turn)));
    end
  endtask

  // ===========================================================================
  // Decision settings at the slot start
  // ===========================================================================
  // Every group is admitted and a result with group 4 alone over waits. The
  // sample that takes it meets a write of RELEASE_5, GROUP_ENABLE or PRIORITY.
  // Group 5 holds no lane, so a nonzero RELEASE_5 releases it, and PRIORITY
  // with group 5 first moves candidates 20 to 23 into lanes 2 to 5.
  localparam int          DECISION_FIRST  = -3;
  localparam int          DECISION_LAST   = 10;
  localparam logic [31:0] PRIORITY_FIVE   = 32'h23445;
  localparam logic [31:0] KEPT_SELECTION  = 32'h103F;
  localparam logic [31:0] FREED_SELECTION = 32'h101F;

  task automatic decision_trial(int setting, int turn_wanted, output int turn);
    logic [11:0] address;
    logic [31:0] data;
    longint      beat_cycle;
    longint      accepted;
    longint      access;
    bit          used;
    string       name;

    case (setting)
      0: begin
        address = ADDR_RELEASE0 + GROUP_STRIDE * 12'd5;
        data    = 32'h7FFFF;
        name    = "RELEASE_5";
      end
      1: begin
        address = ADDR_GROUP_ENABLE;
        data    = 32'h1F;
        name    = "GROUP_ENABLE";
      end
      default: begin
        address = ADDR_PRIORITY;
        data    = PRIORITY_FIVE;
        name    = "PRIORITY";
      end
    endcase

    core_reset_pulse(CORE_RESET_MIN);
    wait_core_ready();
    register_write(ADDR_GROUP_FORCE, 32'h3F);
    idle_register_port();
    end_window_beat(beat_cycle);
    wait_scan_end();
    run_samples(64'h0, 12 + int'(random_word() % 8));
    register_write(ADDR_GROUP_FORCE, 32'h10);
    idle_register_port();
    end_window_beat(beat_cycle);
    wait_scan_end();

    timed_write(address, data, turn_wanted, 64'h0, accepted, access);
    run_samples(64'h0, 10);

    turn = int'(access - accepted);
    used = turn <= 0;
    for (int branch = 0; branch < 2 && !failed; branch++) begin
      logic [11:0] base;
      logic [31:0] value;
      logic [31:0] expected;
      base     = BRANCH_STRIDE * 12'(branch);
      expected = used && setting != 2 ? FREED_SELECTION : KEPT_SELECTION;
      register_read(ADDR_SELECTION + base, value);
      reads_checked++;
      if (value !== expected)
        fail($sformatf("decision edge: %s written in access cycle A(N)%s (%s), RX%0d SELECTION reads %08x, expected %08x",
                       name, turn_text(turn), slot_side(turn), branch, value, expected));
      if (setting == 2)
        for (int lane = 2; lane < 6; lane += 3) begin
          expected = used ? 32'h112 + 32'(lane) : 32'h100 + 32'(lane);
          register_read(ADDR_LANE0 + base + 12'(lane), value);
          reads_checked++;
          if (value !== expected)
            fail($sformatf("decision edge: %s written in access cycle A(N)%s (%s), RX%0d LANE_%0d reads %08x, expected %08x",
                           name, turn_text(turn), slot_side(turn), branch, lane, value, expected));
        end
    end
  endtask

  task automatic decision_edge_test();
    note("decision edge test: RELEASE_5, GROUP_ENABLE and PRIORITY written around the slot that takes a result");
    for (int setting = 0; setting < 3 && !failed; setting++) begin
      bit seen[int];
      for (int wanted = DECISION_FIRST; wanted <= DECISION_LAST && !failed; wanted++) begin
        int turn;
        decision_trial(setting, wanted, turn);
        seen[turn] = 1'b1;
      end
      for (int turn = DECISION_FIRST; turn <= DECISION_LAST && !failed; turn++)
        if (!seen.exists(turn))
          fail($sformatf("decision edge: no write of setting %0d landed in A(N)%s", setting, turn_text(turn)));
    end
  endtask

  // ===========================================================================
  // Checkpoint interval at the slot start
  // ===========================================================================
  // A CKPT_INTERVAL write with access cycle C is used by sample n only when
  // A(n) >= C + 20, and it must never hold the stream. The interval goes from
  // 0 or 40 to 2 around the accept of an even sample n, with n mod 40 = 14 one
  // after the last checkpoint of 40 has ended, so the first new checkpoint
  // starts at n if n uses the write and at n + 2 if not. A write of 2 over 2
  // must leave the checkpoints of 2 where they were. BR_STATUS bit 5 after
  // samples n, n + 1 and n + 2 shows where the checkpoints started.
  localparam int CKPT_EDGE_FIRST = -6;
  localparam int CKPT_EDGE_LAST  = 26;
  localparam int CKPT_SWITCH     = 20;
  localparam int CKPT_NEW        = 2;
  localparam int CKPT_WRITING    = 12;
  localparam int CKPT_RESET      = 1024;

  function automatic void ckpt_starts(ref int interval[$], ref int starts[$]);
    starts.delete();
    foreach (interval[n])
      if (interval[n] != 0 && n != 0 && n % interval[n] == 0 &&
          (starts.size() == 0 || n > starts[starts.size() - 1] + CKPT_WRITING))
        starts.push_back(n);
  endfunction

  // BR_STATUS bit 5 as shown in a phase of a slot
  function automatic bit ckpt_in_progress(ref int starts[$], input int slot, input int phase);
    foreach (starts[i])
      if (slot >= starts[i] && slot <= starts[i] + CKPT_WRITING &&
          !(slot == starts[i] + CKPT_WRITING && phase == 8))
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic ckpt_trial(int old_interval, int offset_wanted, output int offset, output bit used);
    longint accepted;
    longint access;
    longint free;
    int     index;
    int     interval[$];
    int     starts[$];

    core_reset_pulse(CORE_RESET_MIN);
    wait_core_ready();
    register_write(ADDR_CKPT_INTERVAL, 32'(old_interval));
    idle_register_port();
    if (old_interval == 40)
      index = 14 + old_interval * int'(random_word() % 3);
    else if (old_interval == 0)
      index = 2 + 2 * int'(random_word() % 16);
    else
      index = 1 + int'(random_word() % 32);
    run_samples(64'h0, index);
    for (int n = 0; n < index; n++)
      interval.push_back(old_interval);

    // An idle slot engine takes the sample two cycles after it is raised
    timed_write(ADDR_CKPT_INTERVAL, CKPT_NEW, -offset_wanted, 64'h0, accepted, access);
    offset = int'(accepted - access);
    used   = offset >= CKPT_SWITCH;
    free   = timed_raise + 2;
    if (accepted != free)
      fail($sformatf("checkpoint edge: CKPT_INTERVAL %0d to %0d, sample %0d free to go in C%s accepted in C%s",
                     old_interval, CKPT_NEW, index, turn_text(int'(free - access)), turn_text(offset)));

    for (int step = 0; step < 3 && !failed; step++) begin
      int sample;
      sample = index + step;
      if (step > 0) begin
        send_sample(64'h0, 64'h0);
        accepted = cycle;
      end
      interval.push_back(accepted >= access + CKPT_SWITCH ? CKPT_NEW : old_interval);
      settle();
      ckpt_starts(interval, starts);
      for (int branch = 0; branch < 2 && !failed; branch++) begin
        logic [31:0] value;
        bit          expected;
        expected = ckpt_in_progress(starts, sample, 8);
        register_read(ADDR_BR_STATUS + BRANCH_STRIDE * 12'(branch), value);
        reads_checked++;
        if (value[5] !== expected)
          fail($sformatf("checkpoint edge: CKPT_INTERVAL %0d to %0d, sample %0d accepted in C%s (%s), RX%0d checkpoint in progress reads %0d after sample %0d, expected %0d",
                         old_interval, CKPT_NEW, index, turn_text(offset),
                         choose(used, "uses the write", "keeps the old interval"), branch, value[5],
                         sample, expected));
      end
    end
  endtask

  task automatic ckpt_edge_test();
    int from_values[3] = '{0, 40, CKPT_NEW};
    note("checkpoint edge test: CKPT_INTERVAL written from 6 cycles after to 26 cycles before the accept of a sample");
    foreach (from_values[from]) begin
      bit seen[int];
      bit used_seen;
      bit kept_seen;
      used_seen = 1'b0;
      kept_seen = 1'b0;
      for (int wanted = CKPT_EDGE_FIRST; wanted <= CKPT_EDGE_LAST && !failed; wanted++) begin
        int offset;
        bit used;
        ckpt_trial(from_values[from], wanted, offset, used);
        seen[offset] = 1'b1;
        used_seen |= used;
        kept_seen |= !used;
      end
      for (int offset = CKPT_EDGE_FIRST; offset <= CKPT_EDGE_LAST && !failed; offset++)
        if (!seen.exists(offset))
          fail($sformatf("checkpoint edge: from CKPT_INTERVAL %0d no sample was accepted in C%s",
                         from_values[from], turn_text(offset)));
      if (!failed && !(used_seen && kept_seen))
        fail($sformatf("checkpoint edge: from CKPT_INTERVAL %0d no write landed on %s side of C + %0d",
                       from_values[from], choose(used_seen, "the late", "the early"), CKPT_SWITCH));
    end
  endtask

  // ===========================================================================
  // Checkpoint interval in a sustained stream
  // ===========================================================================
  // Samples go back to back in five legs of 90 while CKPT_INTERVAL is
  // rewritten, and each accept must follow the one before by exactly 9
  // cycles. Two reg_clk periods are close to nine clk periods, so within a leg
  // the register port meets a slot in two phases only, four apart, one for
  // each family of reg_clk edges (even and odd). Each leg starts against
  // reg_clk so that five legs bring a new value and the value in use to every
  // phase of a slot.
  //
  // In simulation the periods round to 0.904 and 4.070 ns, so the reg_clk
  // edges slide against clk by 4 ps a slot. Accesses are therefore placed on
  // numbered reg_clk edges, whose clk cycles are worked out from the two
  // periods, and a leg starts only where neither family of edges crosses a
  // clk edge before the leg ends.
  //
  // A new value is placed so that a checkpoint of the old or the new interval
  // falls due one sample before the first sample that uses it, or at that
  // sample. BR_STATUS is read among the samples, of RX0 and RX1 in turn: in
  // slots s and s + 12 of every predicted checkpoint start s, in a slot where
  // the rule and an outcome not yet ruled out read differently, and in every
  // fourth slot besides. In the end the reads must have told every start from
  // one a sample earlier or later, and every change of interval from one that
  // comes a sample earlier or later. Starts in a chain of back-to-back
  // checkpoints are left out of that, because bit 5 falls there only in phase
  // 8, which is never read.
  localparam int SWEEP_LEGS         = 5;
  localparam int SWEEP_WRITES       = 4;
  localparam int SWEEP_SAMPLES      = 90;
  localparam int SWEEP_SLOTS        = SWEEP_LEGS * SWEEP_SAMPLES;
  localparam int SWEEP_EDGES_APART  = 8;
  localparam int SWEEP_MARGIN_PS    = 20;
  localparam int SWEEP_SEARCH_EDGES = 600;

  // Value and first sample that uses each write
  localparam int SWEEP_VALUE[SWEEP_LEGS][SWEEP_WRITES] = '{
    '{  25,   25,  37,  37},
    '{   0,    0,  13,  13},
    '{  13,  100,  40,  40},
    '{1024, 1024,  25,  25},
    '{  25,   37,  37,   0}};
  localparam int SWEEP_FIRST_USE[SWEEP_LEGS][SWEEP_WRITES] = '{
    '{ 26,  38,  75,  86},
    '{148, 158, 170, 178},
    '{200, 234, 241, 260},
    '{320, 335, 351, 358},
    '{365, 400, 430, 444}};

  // Lower phase of each leg's pair {y, y + 4}, taken along 0, 4, 8, 3, 7, 2, 6, 1, 5
  localparam int SWEEP_PAIR[SWEEP_LEGS] = '{0, 8, 7, 6, 5};

  localparam int PLAN_WRITE = 0;
  localparam int PLAN_READ  = 1;

  typedef logic [SWEEP_SLOTS-1:0] cover_t;

  longint sweep_accept[$];
  int     sweep_starts[$];
  cover_t sweep_cover;
  bit     sweep_new[SWEEP_LEGS * SWEEP_WRITES];
  longint sweep_write_edge[SWEEP_LEGS * SWEEP_WRITES];
  longint sweep_write_access[SWEEP_LEGS * SWEEP_WRITES];
  cover_t alt_cover[$];
  int     alt_group[$];
  string  alt_text[$];

  longint reference_edge;
  longint reference_ps;
  longint reference_cycle;
  longint reference_clk_ps;
  longint clk_period_ps;
  longint reg_period_ps;

  longint sweep_edge;
  longint sweep_request[2];
  int     sweep_phase[2];
  int     sweep_reader;
  int     sweep_first;
  longint sweep_start;
  int     sweep_last_value;
  longint sweep_last_access;
  longint plan_edge[$];
  int     plan_kind[$];
  int     plan_item[$];
  int     read_slot[$];

  function automatic int modulo9(longint value);
    return int'(((value % 9) + 9) % 9);
  endfunction

  function automatic longint picoseconds(realtime value);
    return longint'(value * 1000.0);
  endfunction

  // Clk cycle of a rising reg_clk edge, from the reference edge of the leg
  function automatic longint edge_offset(longint number);
    return reference_ps + (number - reference_edge) * reg_period_ps - reference_clk_ps;
  endfunction

  function automatic longint edge_request(longint number);
    return reference_cycle + edge_offset(number) / clk_period_ps;
  endfunction

  function automatic bit edge_clear(longint number);
    longint rest = edge_offset(number) % clk_period_ps;
    return rest >= SWEEP_MARGIN_PS && rest <= clk_period_ps - SWEEP_MARGIN_PS;
  endfunction

  // Both edges of a slot keep their phase and stay clear of clk edges
  function automatic bit sweep_steady(longint first, longint count);
    for (longint step = 0; step < count; step++)
      if (!edge_clear(first + step) ||
          edge_request(first + step) - 9 * (step / 2) != edge_request(first + step % 2))
        return 1'b0;
    return 1'b1;
  endfunction

  // Interval in use at each sample, with one change moved by shift samples
  function automatic void sweep_intervals(int moved, int shift, ref int interval[$]);
    int value = CKPT_RESET;
    interval.delete();
    for (int n = 0; n < SWEEP_SLOTS; n++) begin
      for (int index = 0; index < SWEEP_LEGS * SWEEP_WRITES; index++)
        if (sweep_new[index] &&
            SWEEP_FIRST_USE[index / SWEEP_WRITES][index % SWEEP_WRITES] + (index == moved ? shift : 0) == n)
          value = SWEEP_VALUE[index / SWEEP_WRITES][index % SWEEP_WRITES];
      interval.push_back(value);
    end
  endfunction

  function automatic cover_t sweep_cover_of(ref int starts[$]);
    cover_t covered = '0;
    foreach (starts[i])
      for (int slot = starts[i]; slot <= starts[i] + CKPT_WRITING && slot < SWEEP_SLOTS; slot++)
        covered[slot] = 1'b1;
    return covered;
  endfunction

  // Other outcomes that the reads must rule out, grouped by what they stand for
  task automatic sweep_alternatives();
    int interval[$];
    int moved[$];
    int group = 0;

    alt_cover.delete();
    alt_group.delete();
    alt_text.delete();
    foreach (sweep_starts[i]) begin
      bit chained;
      chained = (i > 0 && sweep_starts[i - 1] == sweep_starts[i] - CKPT_WRITING - 1) ||
                (i + 1 < sweep_starts.size() && sweep_starts[i + 1] == sweep_starts[i] + CKPT_WRITING + 1);
      for (int shift = -1; shift <= 1 && !chained; shift += 2) begin
        moved = sweep_starts;
        moved[i] = sweep_starts[i] + shift;
        alt_cover.push_back(sweep_cover_of(moved));
        alt_group.push_back(group);
        alt_text.push_back($sformatf("a checkpoint at sample %0d from one at %0d", sweep_starts[i], moved[i]));
        group++;
      end
    end
    foreach (sweep_new[index])
      if (sweep_new[index]) begin
        for (int shift = -1; shift <= 1; shift += 2) begin
          sweep_intervals(index, shift, interval);
          ckpt_starts(interval, moved);
          alt_cover.push_back(sweep_cover_of(moved));
          alt_group.push_back(group);
        end
        alt_text.push_back($sformatf("the write of %0d first used by sample %0d from one used a sample earlier or later",
                                     SWEEP_VALUE[index / SWEEP_WRITES][index % SWEEP_WRITES],
                                     SWEEP_FIRST_USE[index / SWEEP_WRITES][index % SWEEP_WRITES]));
        group++;
      end
  endtask

  function automatic bit sweep_parts(int alternative, int slot);
    return alt_cover[alternative][slot] != sweep_cover[slot];
  endfunction

  function automatic bit group_told(int group);
    foreach (alt_group[a])
      if (alt_group[a] == group) begin
        foreach (read_slot[i])
          if (sweep_parts(a, read_slot[i]))
            return 1'b1;
        foreach (plan_kind[i])
          if (plan_kind[i] == PLAN_READ && sweep_parts(a, plan_item[i]))
            return 1'b1;
      end
    return 1'b0;
  endfunction

  function automatic longint sweep_accept_cycle(int sample);
    return sweep_start + 9 * longint'(sample - sweep_first);
  endfunction

  // Number of the edge of one family with its access cycle in a window, or -1
  function automatic longint family_edge(int family, longint low, longint high);
    longint access = sweep_request[family] + ACCESS_OFFSET;
    longint steps  = 0;
    while (access + 9 * steps < low)
      steps++;
    return access + 9 * steps <= high ? sweep_edge + family + 2 * steps : -1;
  endfunction

  function automatic longint read_edge(int slot);
    longint accepted = sweep_accept_cycle(slot);
    return family_edge(sweep_reader, accepted + 3, accepted + 9);
  endfunction

  function automatic bit plan_free(longint number);
    if (number < 0)
      return 1'b0;
    foreach (plan_edge[i])
      if (number > plan_edge[i] - SWEEP_EDGES_APART && number < plan_edge[i] + SWEEP_EDGES_APART)
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic void plan_add(longint number, int kind, int item);
    int at = 0;
    while (at < plan_edge.size() && plan_edge[at] < number)
      at++;
    plan_edge.insert(at, number);
    plan_kind.insert(at, kind);
    plan_item.insert(at, item);
  endfunction

  function automatic bit plan_read(int slot);
    longint number = read_edge(slot);
    if (!plan_free(number))
      return 1'b0;
    plan_add(number, PLAN_READ, slot);
    return 1'b1;
  endfunction

  // Writes on alternate edges for each kind, then pairs of reads that fix
  // each start, then reads that rule out what is still open, then the rest
  task automatic sweep_plan(int leg);
    int last     = sweep_first + SWEEP_SAMPLES - 1;
    int count[2] = '{1, 0};

    plan_edge.delete();
    plan_kind.delete();
    plan_item.delete();
    for (int write = 0; write < SWEEP_WRITES; write++) begin
      int     index;
      int     family;
      longint accepted;
      index    = leg * SWEEP_WRITES + write;
      family   = count[sweep_new[index]] % 2;
      count[sweep_new[index]]++;
      accepted = sweep_accept_cycle(SWEEP_FIRST_USE[leg][write]);
      sweep_write_edge[index] = family_edge(family, accepted - CKPT_SWITCH - 8, accepted - CKPT_SWITCH);
      if (!plan_free(sweep_write_edge[index]))
        fail($sformatf("checkpoint stream: leg %0d, the write of %0d used from sample %0d meets another access",
                       leg, SWEEP_VALUE[leg][write], SWEEP_FIRST_USE[leg][write]));
      plan_add(sweep_write_edge[index], PLAN_WRITE, index);
    end

    foreach (sweep_starts[i])
      for (int shift = 0; shift < 2; shift++) begin
        int     early;
        int     late;
        longint edges[2];
        early = sweep_starts[i] - shift;
        late  = sweep_starts[i] + CKPT_WRITING + shift;
        if (early > sweep_first && late <= last) begin
          edges[0] = read_edge(early);
          edges[1] = read_edge(late);
          if (plan_free(edges[0]) && plan_free(edges[1]) && edges[1] - edges[0] >= SWEEP_EDGES_APART) begin
            plan_add(edges[0], PLAN_READ, early);
            plan_add(edges[1], PLAN_READ, late);
            break;
          end
        end
      end

    for (int group = 0; group < alt_text.size(); group++)
      if (!group_told(group)) begin
        bit placed;
        placed = 1'b0;
        foreach (alt_group[a])
          if (alt_group[a] == group)
            for (int slot = sweep_first + 1; slot <= last && !placed; slot++)
              if (sweep_parts(a, slot))
                placed = plan_read(slot);
      end

    for (int slot = sweep_first + 1; slot <= last; slot++)
      void'(plan_read(slot));
  endtask

  // A leg starts on the first pair of edges that stays steady to its end, and
  // an idle slot engine takes the first sample two cycles after it is raised.
  task automatic sweep_align(int leg);
    int behind;

    // The reference edge must itself be clear of clk, or its cycle is in doubt
    idle_register_port();
    clk_period_ps = picoseconds(clk_step);
    reg_period_ps = picoseconds(reg_edge_step);
    do begin
      @(negedge reg_clk);
      reference_edge   = reg_edges;
      reference_ps     = picoseconds(reg_edge_time);
      reference_cycle  = reg_edge_cycle;
      reference_clk_ps = picoseconds(reg_edge_clk);
    end while (!edge_clear(reference_edge));

    sweep_edge = reference_edge + 2;
    while (!failed && !sweep_steady(sweep_edge, 2 * (SWEEP_SAMPLES + 6))) begin
      sweep_edge++;
      if (sweep_edge > reference_edge + SWEEP_SEARCH_EDGES)
        fail($sformatf("checkpoint stream: reg_clk periods of %0d ps and clk periods of %0d ps leave no steady leg of %0d samples",
                       reg_period_ps, clk_period_ps, SWEEP_SAMPLES));
    end
    for (int family = 0; family < 2; family++)
      sweep_request[family] = edge_request(sweep_edge + family);

    // The edge four phases behind the other takes SWEEP_PAIR
    behind = modulo9(sweep_request[1] - sweep_request[0]) == 4 ? 0 : 1;
    sweep_first = sweep_accept.size();
    sweep_start = sweep_request[1] + 3;
    while (modulo9(sweep_request[behind] + ACCESS_OFFSET - sweep_start - 1) != SWEEP_PAIR[leg])
      sweep_start++;
    for (int family = 0; family < 2; family++)
      sweep_phase[family] = modulo9(sweep_request[family] + ACCESS_OFFSET - sweep_start - 1);
    sweep_reader = sweep_phase[0] >= 2 ? 0 : 1;
  endtask

  task automatic sweep_stream(int count);
    longint previous = 0;
    int     taken = 0;

    while (!failed && cycle < sweep_start - 2)
      @(negedge clk);
    block_check = 1'b0;
    s_rx_tdata  = 64'h0;
    s_tx_tdata  = 64'h0;
    s_rx_tvalid = 1'b1;
    s_tx_tvalid = 1'b1;
    while (taken < count && !failed) begin
      waiting_on = $sformatf("sample %0d of a sustained stream", sweep_accept.size());
      @(negedge clk);
      if (sample_taken) begin
        longint expected;
        expected = taken == 0 ? sweep_start : previous + 9;
        if (cycle != expected)
          fail($sformatf("checkpoint stream: sample %0d accepted in cycle %0d, expected %0d",
                         sweep_accept.size(), cycle, expected));
        previous = cycle;
        sweep_accept.push_back(cycle);
        taken++;
      end else if (taken > 0 && cycle >= previous + 9)
        fail($sformatf("checkpoint stream: no sample accepted 9 cycles after sample %0d, which came in C%s of the write of CKPT_INTERVAL %0d",
                       sweep_accept.size() - 1, turn_text(int'(previous - sweep_last_access)),
                       sweep_last_value));
    end
    s_rx_tvalid = 1'b0;
    s_tx_tvalid = 1'b0;
  endtask

  task automatic sweep_check_edge(longint number);
    if (request_cycle != edge_request(number))
      fail($sformatf("checkpoint stream: reg_clk edge %0d took its request in cycle %0d, worked out as %0d",
                     number, request_cycle, edge_request(number)));
  endtask

  task automatic sweep_write(int index);
    logic [31:0] value;
    sweep_last_value  = SWEEP_VALUE[index / SWEEP_WRITES][index % SWEEP_WRITES];
    sweep_last_access = edge_request(sweep_write_edge[index]) + ACCESS_OFFSET;
    placed_access(1'b1, ADDR_CKPT_INTERVAL, 32'(sweep_last_value), sweep_write_edge[index], value);
    sweep_check_edge(sweep_write_edge[index]);
    sweep_write_access[index] = request_cycle + ACCESS_OFFSET;
  endtask

  task automatic sweep_read(longint number);
    logic [31:0] value;
    logic [31:0] expected;
    longint      access;
    int          branch;
    int          slot;
    int          phase;

    branch = read_slot.size() % 2;
    placed_access(1'b0, ADDR_BR_STATUS + BRANCH_STRIDE * 12'(branch), 32'h0, number, value);
    sweep_check_edge(number);
    reads_checked++;
    access = request_cycle + ACCESS_OFFSET;
    slot   = sweep_accept.size() - 1;
    while (slot > 0 && sweep_accept[slot] + 2 > access)
      slot--;
    phase = int'(access - sweep_accept[slot] - 2);
    read_slot.push_back(slot);

    // Entry 0 stays the newest good one, since no monitor window ends
    expected = 32'h10000 | 32'(ckpt_in_progress(sweep_starts, slot, phase)) << 5;
    if (value !== expected) begin
      int interval[$];
      int last;
      last = -1;
      foreach (sweep_starts[i])
        if (sweep_starts[i] <= slot)
          last = sweep_starts[i];
      sweep_intervals(-1, 0, interval);
      fail($sformatf("checkpoint stream: RX%0d BR_STATUS reads %08x in phase %0d of slot %0d, expected %08x, with CKPT_INTERVAL %0d in use and the last checkpoint start predicted at sample %0d",
                     branch, value, phase, slot, expected, interval[slot], last));
    end
  endtask

  task automatic ckpt_stream_test();
    int         interval[$];
    int         value       = CKPT_RESET;
    logic [8:0] new_phases  = '0;
    logic [8:0] same_phases = '0;

    core_reset_pulse(CORE_RESET_MIN);
    wait_core_ready();
    sweep_last_value  = CKPT_RESET;
    sweep_last_access = 0;
    sweep_accept.delete();
    read_slot.delete();
    foreach (sweep_new[index]) begin
      sweep_new[index] = SWEEP_VALUE[index / SWEEP_WRITES][index % SWEEP_WRITES] != value;
      value = SWEEP_VALUE[index / SWEEP_WRITES][index % SWEEP_WRITES];
    end
    sweep_intervals(-1, 0, interval);
    ckpt_starts(interval, sweep_starts);
    sweep_cover = sweep_cover_of(sweep_starts);
    sweep_alternatives();
    note($sformatf("checkpoint stream test: %0d back-to-back samples in %0d legs, %0d CKPT_INTERVAL writes, %0d checkpoints",
                   SWEEP_SLOTS, SWEEP_LEGS, SWEEP_LEGS * SWEEP_WRITES, sweep_starts.size()));

    for (int leg = 0; leg < SWEEP_LEGS && !failed; leg++) begin
      sweep_align(leg);
      sweep_plan(leg);
      fork
        sweep_stream(SWEEP_SAMPLES);
        begin
          @(negedge reg_clk);
          foreach (plan_edge[i])
            if (!failed) begin
              if (plan_kind[i] == PLAN_WRITE)
                sweep_write(plan_item[i]);
              else
                sweep_read(plan_edge[i]);
            end
        end
      join
      settle();

      // Each write is first used by its planned sample
      for (int write = 0; write < SWEEP_WRITES && !failed; write++) begin
        int index;
        int first_use;
        int phase;
        index     = leg * SWEEP_WRITES + write;
        first_use = sweep_first;
        while (sweep_accept[first_use] < sweep_write_access[index] + CKPT_SWITCH)
          first_use++;
        if (first_use != SWEEP_FIRST_USE[leg][write])
          fail($sformatf("checkpoint stream: the write of %0d in cycle %0d goes to sample %0d, planned for %0d",
                         SWEEP_VALUE[leg][write], sweep_write_access[index], first_use,
                         SWEEP_FIRST_USE[leg][write]));
        phase = modulo9(sweep_write_access[index] - sweep_start - 1);
        if (sweep_new[index])
          new_phases[phase] = 1'b1;
        else
          same_phases[phase] = 1'b1;
      end
    end

    if (!failed && (new_phases != 9'h1FF || same_phases != 9'h1FF))
      fail($sformatf("checkpoint stream: writes met phases %03x with a new value and %03x with the value in use, expected 1ff",
                     new_phases, same_phases));
    plan_edge.delete();
    plan_kind.delete();
    plan_item.delete();
    for (int group = 0; group < alt_text.size() && !failed; group++)
      if (!group_told(group))
        fail($sformatf("checkpoint stream: the reads cannot tell %s", alt_text[group]));
    note($sformatf("checkpoint stream test: %0d reads of BR_STATUS", read_slot.size()));
  endtask

  // ===========================================================================
  // Short checkpoint interval
  // ===========================================================================
  // Lanes hold group 0 and every RELEASE_g is at its largest value. A result
  // asking for group 5 is made to wait just before the first checkpoint
  // start n0 >= 12, which goes ahead of it. The result is then taken at
  // N = n0 + 13, where a checkpoint due at an interval of 1 or 13 gives way,
  // and the swap engine holds off checkpoints up to N + 8.
  localparam int          GROUP0_SAMPLES   = 12;
  localparam int          INTERVAL_LAST    = 13;
  localparam int          SWITCH_OFFSET    = 4;
  localparam int          SWAP_LAST        = 8;
  localparam logic [31:0] RELEASE_LARGEST  = 32'h7FFFF;
  localparam logic [31:0] GROUP0_SELECTION = 32'h0101;
  localparam logic [31:0] GROUP5_SELECTION = 32'h2020;

  task automatic interval_expect(int interval, int sample, logic [11:0] offset, logic [31:0] mask,
                                 logic [31:0] expected, string name);
    for (int branch = 0; branch < 2 && !failed; branch++) begin
      logic [31:0] value;
      register_read(offset + BRANCH_STRIDE * 12'(branch), value);
      reads_checked++;
      if ((value & mask) !== expected)
        fail($sformatf("short interval: CKPT_INTERVAL %0d, RX%0d %s reads %08x after sample %0d, expected %08x",
                       interval, branch, name, value & mask, sample, expected));
    end
  endtask

  task automatic interval_trial(int interval);
    longint beat_cycle;
    int     start;
    int     taken;
    int     next;

    start = (GROUP0_SAMPLES + interval - 1) / interval * interval;
    taken = start + CKPT_WRITING + 1;
    next  = (taken + SWAP_LAST + interval) / interval * interval;

    core_reset_pulse(CORE_RESET_MIN);
    wait_core_ready();
    register_write(ADDR_GROUP_FORCE, 32'h1);
    idle_register_port();
    end_window_beat(beat_cycle);
    wait_scan_end();
    run_samples(64'h0, GROUP0_SAMPLES);

    for (int group = 0; group < 6; group++)
      register_write(ADDR_RELEASE0 + GROUP_STRIDE * 12'(group), RELEASE_LARGEST);
    register_write(ADDR_GROUP_FORCE, 32'h20);
    register_write(ADDR_CKPT_INTERVAL, 32'(interval));
    expect_register(ADDR_CKPT_INTERVAL, 32'(interval), $sformatf("short interval: CKPT_INTERVAL %0d", interval));
    if (start > GROUP0_SAMPLES)
      run_samples(64'h0, start - GROUP0_SAMPLES);
    idle_register_port();
    end_window_beat(beat_cycle);
    wait_scan_end();

    // Bits 3 and 5 of BR_STATUS: result waiting, checkpoint in progress
    interval_expect(interval, start - 1, ADDR_BR_STATUS, 32'h28, 32'h08, "BR_STATUS bits 5 and 3");
    for (int n = start; n <= next && !failed; n++) begin
      run_samples(64'h0, 1);
      if (n == start || n == taken - 1)
        interval_expect(interval, n, ADDR_BR_STATUS, 32'h28, n == start ? 32'h28 : 32'h08,
                        "BR_STATUS bits 5 and 3");
      else if (n == taken || n == taken + SWAP_LAST || n == next - 1 || n == next)
        interval_expect(interval, n, ADDR_BR_STATUS, 32'h28, n == next ? 32'h20 : 32'h00,
                        "BR_STATUS bits 5 and 3");
      else if (n == taken + SWITCH_OFFSET - 1 || n == taken + SWITCH_OFFSET) begin
        bit switched;
        switched = n == taken + SWITCH_OFFSET;
        interval_expect(interval, n, ADDR_SELECTION, 32'hFFFF_FFFF,
                        switched ? GROUP5_SELECTION : GROUP0_SELECTION, "SELECTION");
        interval_expect(interval, n, ADDR_LANE0, 32'hFFFF_FFFF, switched ? 32'h114 : 32'h100, "LANE_0");
      end
    end
  endtask

  task automatic interval_field_test();
    logic [31:0] written[6] = '{32'h0, 32'h1, 32'h1_000D, 32'h1_0000, 32'hE, 32'hFFFF};
    logic [31:0] expected[6] = '{32'h0, 32'h1, 32'hD, 32'h0, 32'hE, 32'hFFFF};
    foreach (written[i]) begin
      register_write(ADDR_CKPT_INTERVAL, written[i]);
      expect_register(ADDR_CKPT_INTERVAL, expected[i],
                      $sformatf("short interval: CKPT_INTERVAL written %08x", written[i]));
    end
  endtask

  task automatic interval_floor_test();
    note("short interval test: CKPT_INTERVAL 1 to 13 with a result waiting behind checkpoints");
    for (int interval = 1; interval <= INTERVAL_LAST && !failed; interval++)
      interval_trial(interval);
    if (!failed)
      interval_field_test();
  endtask

  // ===========================================================================
  // Checkpoint ring
  // ===========================================================================
  // At MON_WINDOW_LOG2 7 and an interval of 14 to 20 the ring returns to an
  // entry sooner than any checkpoint is rated. A reference of the ring follows
  // the samples, and before each checkpoint the RX0 live word of candidate 0,
  // which is in no lane, is set to a tag under the host freeze with the stream
  // idle, so that the entries and the restore can be told apart.
  localparam int          RING_ENTRIES      = 8;
  localparam int          RING_REACH        = 4;
  localparam int          RING_INTERVAL_MIN = 14;
  localparam int          RING_LOG2         = 7;
  localparam int          RING_WINDOWS      = 5;
  localparam int          RING_TAG          = 32'h100;
  localparam int          RING_TRIP         = 3;
  localparam logic [63:0] RING_TRIP_RX      = 64'h0000_0000_B1E0_4E20;

  localparam int ENTRY_EMPTY     = 0;
  localparam int ENTRY_WRITING   = 1;
  localparam int ENTRY_COMPLETE  = 2;
  localparam int ENTRY_GOOD      = 3;
  localparam int ENTRY_REJECTED  = 4;
  localparam int ENTRY_ABANDONED = 5;

  int ring_state[RING_ENTRIES];
  int ring_start[RING_ENTRIES];
  int ring_done[RING_ENTRIES];
  int ring_tag[RING_ENTRIES];
  int ring_log2;
  int ring_interval;
  int ring_newest_good;
  int ring_last;
  int ring_writing;
  int ring_writing_start;
  int ring_window_start;
  int ring_waiting;
  int ring_ended_first[$];
  int ring_ended_last[$];
  int ring_ended_waiting[$];
  int ring_trips[$];
  int ring_trip;
  int ring_restored;

  function automatic void ring_clear(int log2, int interval);
    for (int entry = 0; entry < RING_ENTRIES; entry++) begin
      ring_state[entry] = ENTRY_EMPTY;
      ring_start[entry] = -1;
      ring_done[entry]  = -1;
      ring_tag[entry]   = 0;
    end
    ring_state[0]      = ENTRY_GOOD;
    ring_log2          = log2;
    ring_interval      = interval;
    ring_newest_good   = 0;
    ring_last          = 0;
    ring_writing       = -1;
    ring_writing_start = 0;
    ring_window_start  = 0;
    ring_waiting       = -1;
    ring_ended_first.delete();
    ring_ended_last.delete();
    ring_ended_waiting.delete();
    ring_trips.delete();
    ring_trip     = -1;
    ring_restored = -1;
  endfunction

  function automatic int ring_newest_complete();
    int newest = -1;
    for (int entry = 0; entry < RING_ENTRIES; entry++)
      if ((ring_state[entry] == ENTRY_COMPLETE || ring_state[entry] == ENTRY_GOOD ||
           ring_state[entry] == ENTRY_REJECTED) &&
          (newest < 0 || ring_start[entry] > ring_start[newest]))
        newest = entry;
    return newest;
  endfunction

  // Kept entries: the newest good one, the one that the window in progress
  // will rate, the one of a window that ended and is not rated yet, and in
  // the first slot of a window the newest complete one.
  function automatic bit ring_kept(int entry, bit window_first);
    if (entry == ring_newest_good || entry == ring_waiting)
      return 1'b1;
    foreach (ring_ended_waiting[i])
      if (entry == ring_ended_waiting[i])
        return 1'b1;
    return window_first && entry == ring_newest_complete();
  endfunction

  // Only a checkpoint that completed during the window now ending is rated by
  // the next one, so an older newest entry waits for no rating.
  function automatic int ring_next_waiting();
    int newest = ring_newest_complete();
    if (newest >= 0 && ring_state[newest] == ENTRY_COMPLETE && ring_done[newest] + 1 > ring_window_start)
      return newest;
    return -1;
  endfunction

  // Slot n of the reference, in the order of a slot: ratings, window end,
  // restore, checkpoint start, trip, completion.
  function automatic void ring_slot(int n, int tag, bit trip);
    int size = 1 << ring_log2;
    bit frozen;

    for (int i = ring_ended_last.size() - 1; i >= 0; i--)
      if (ring_ended_last[i] + 2 == n) begin
        bit clean;
        int newest;
        clean  = 1'b1;
        newest = -1;
        foreach (ring_trips[t])
          if (ring_trips[t] >= ring_ended_first[i] && ring_trips[t] <= ring_ended_last[i])
            clean = 1'b0;
        for (int entry = 0; entry < RING_ENTRIES; entry++)
          if (ring_state[entry] == ENTRY_COMPLETE && ring_done[entry] + 1 <= ring_ended_first[i]) begin
            ring_state[entry] = clean ? ENTRY_GOOD : ENTRY_REJECTED;
            if (clean && (newest < 0 || ring_start[entry] > ring_start[newest]))
              newest = entry;
          end
        if (newest >= 0 && ring_start[newest] > ring_start[ring_newest_good])
          ring_newest_good = newest;
        ring_ended_first.delete(i);
        ring_ended_last.delete(i);
        ring_ended_waiting.delete(i);
      end

    if (n != 0 && n % size == 0) begin
      ring_ended_first.push_back(ring_window_start);
      ring_ended_last.push_back(n);
      ring_ended_waiting.push_back(ring_waiting);
      ring_waiting      = ring_next_waiting();
      ring_window_start = n;
    end

    if (ring_trip >= 0 && n == ring_trip + 2) begin
      ring_restored = ring_newest_good;
      if (ring_writing >= 0) begin
        ring_state[ring_writing] = ENTRY_ABANDONED;
        ring_writing = -1;
      end
    end

    frozen = ring_trip >= 0 && ring_trip <= n - 2 && n < ring_trip + FREEZE_SAMPLES;
    if (ring_interval != 0 && n != 0 && n % ring_interval == 0 && ring_writing < 0 && !frozen) begin
      int entry;
      entry = -1;
      for (int step = 1; step <= RING_REACH && entry < 0; step++)
        if (!ring_kept((ring_last + step) % RING_ENTRIES, n % size == 0))
          entry = (ring_last + step) % RING_ENTRIES;
      if (entry < 0) begin
        fail($sformatf("ring: reference keeps entries %0d to %0d at the checkpoint of sample %0d",
                       (ring_last + 1) % RING_ENTRIES, (ring_last + RING_REACH) % RING_ENTRIES, n));
        return;
      end
      ring_state[entry]  = ENTRY_WRITING;
      ring_start[entry]  = n;
      ring_tag[entry]    = tag;
      ring_last          = entry;
      ring_writing       = entry;
      ring_writing_start = n;
    end

    if (trip) begin
      ring_trips.push_back(n);
      ring_trip = n;
    end

    if (ring_writing >= 0 && n == ring_writing_start + CKPT_WRITING) begin
      ring_state[ring_writing] = ENTRY_COMPLETE;
      ring_done[ring_writing]  = n;
      ring_writing = -1;
    end
  endfunction

  function automatic logic [7:0] ring_good();
    logic [7:0] good = '0;
    for (int entry = 0; entry < RING_ENTRIES; entry++)
      good[entry] = ring_state[entry] == ENTRY_GOOD;
    return good;
  endfunction

  task automatic ring_tag_word(int tag);
    register_write(ADDR_BR_CONTROL, 32'h1);
    register_write(ADDR_CK0, 32'(tag));
    register_write(ADDR_CK0 + 12'h1, 32'h0);
    register_write(ADDR_BR_CONTROL, 32'h0);
  endtask

  task automatic ring_samples(logic [63:0] rx, int first, int count, int tag, bit trip);
    run_samples(rx, count);
    for (int n = first; n < first + count; n++)
      ring_slot(n, tag, trip);
  endtask

  task automatic ring_status(int sample);
    for (int branch = 0; branch < 2 && !failed; branch++) begin
      logic [31:0] value;
      register_read(ADDR_BR_STATUS + BRANCH_STRIDE * 12'(branch), value);
      reads_checked++;
      if (value[23:16] !== ring_good() || value[10:8] !== 3'(ring_newest_good))
        fail($sformatf("ring: CKPT_INTERVAL %0d at MON_WINDOW_LOG2 %0d, RX%0d BR_STATUS reads good entries %02x and newest %0d after sample %0d, expected %02x and %0d",
                       ring_interval, ring_log2, branch, value[23:16], value[10:8], sample,
                       ring_good(), ring_newest_good));
    end
  endtask

  task automatic ring_test();
    int interval;
    int total;
    int n;

    interval = RING_INTERVAL_MIN + int'(random_word() % 7);
    total    = RING_WINDOWS << RING_LOG2;
    note($sformatf("ring test: CKPT_INTERVAL %0d at MON_WINDOW_LOG2 %0d over %0d samples, then a bound trip on RX0",
                   interval, RING_LOG2, total));
    core_reset_pulse(CORE_RESET_MIN);
    wait_core_ready();
    register_write(ADDR_MON_WINDOW, RING_LOG2);
    register_write(ADDR_CKPT_INTERVAL, 32'(interval));
    ring_clear(RING_LOG2, interval);

    n = 0;
    while (n < total && !failed) begin
      ring_tag_word(RING_TAG + n);
      ring_samples(64'h0, n, interval, RING_TAG + n, 1'b0);
      n += interval;
      ring_status(n - 1);
    end

    // Bound trip while the checkpoint of sample n is written
    register_write(ADDR_BOUND, 32'd100);
    ring_tag_word(RING_TAG + n);
    ring_samples(64'h0, n, RING_TRIP, RING_TAG + n, 1'b0);
    ring_samples(RING_TRIP_RX, n + RING_TRIP, 1, RING_TAG + n, 1'b1);
    ring_samples(64'h0, n + RING_TRIP + 1, FREEZE_SAMPLES, RING_TAG + n, 1'b0);
    if (!failed && ring_restored < 0)
      fail("ring: the reference took no restore");
    if (!failed)
      expect_register(ADDR_CK0, 32'(ring_tag[ring_restored]),
                      $sformatf("ring: RX0 live word 0 after the trip at sample %0d, restored from entry %0d",
                                n + RING_TRIP, ring_restored));
    for (int entry = 0; entry < RING_ENTRIES && !failed; entry++)
      if (ring_state[entry] != ENTRY_EMPTY)
        expect_register(ADDR_CK0 + 12'(2 * 24 * (entry + 1)), 32'(ring_tag[entry]),
                        $sformatf("ring: RX0 entry %0d, word 0", entry));
  endtask

  // ===========================================================================
  // Requests held through a register reset
  // ===========================================================================
  // The host raises a request and keeps it up while reg_rst_n falls in a given
  // reg_clk cycle of the transfer and for the whole reset, and drops it only
  // after reg_ack. Something changes the state inside the reset, so that the
  // result shows on which side of it the access was performed.
  localparam int HELD_EVENT_NONE   = 0;
  localparam int HELD_EVENT_CLIP   = 1;
  localparam int HELD_EVENT_BEAT   = 2;
  localparam int HELD_EVENT_DELAY  = 200;
  localparam int HELD_ACK_LIMIT    = REG_ACCEPT_LAST + LIMIT_SP + 2;
  localparam int BEAT_SHADOW       = 8;
  localparam int BEAT_POWER        = 256;
  localparam logic [63:0] BEAT_DATA = 64'h0000_0000_0000_0100;

  longint held_beat_cycle = 0;

  task automatic held_beat(int rb);
    @(negedge clk);
    s_fft_tdata  = BEAT_DATA;
    s_fft_tuser  = 9'(rb);
    s_fft_tlast  = 1'b0;
    s_fft_tvalid = 1'b1;
    waiting_on = "FFT beat inside a register reset";
    do
      @(negedge clk);
    while (!fft_taken && !failed);
    held_beat_cycle = cycle;
    s_fft_tvalid = 1'b0;
  endtask

  task automatic transfer_edges(bit write, logic [11:0] address, logic [31:0] data, output int edges);
    @(negedge reg_clk);
    host_raise(write, address, data);
    edges = 0;
    waiting_on = $sformatf("reg_ack for 0x%03x", address);
    do begin
      @(negedge reg_clk);
      edges++;
    end while (!reg_ack_seen && !failed);
    host_finish();
  endtask

  task automatic held_request(bit write, logic [11:0] address, logic [31:0] data, int edges,
                              int length, int event_kind, int rb,
                              output logic [31:0] value, output longint fall, output bit accepted);
    int requests_before;
    int waited;

    @(negedge reg_clk);
    requests_before = requests_seen;
    host_raise(write, address, data);
    repeat (edges)
      @(negedge reg_clk);
    if (reg_ack_seen)
      fail($sformatf("held request: 0x%03x acknowledged before reg_clk cycle %0d of its transfer", address, edges));
    fall     = cycle;
    accepted = requests_seen != requests_before;
    fork
      reg_reset_pulse(length);
      begin
        repeat (HELD_EVENT_DELAY)
          @(negedge clk);
        if (event_kind == HELD_EVENT_CLIP) begin
          longint clipped;
          clipping_samples(0, clipped);
        end else if (event_kind == HELD_EVENT_BEAT)
          held_beat(rb);
      end
    join

    waited = 0;
    waiting_on = $sformatf("reg_ack for 0x%03x held through reg_rst_n", address);
    while (!reg_ack_seen && !failed) begin
      @(negedge reg_clk);
      waited++;
      if (waited > HELD_ACK_LIMIT)
        fail($sformatf("held request: 0x%03x held through reg_rst_n from cycle %0d of its transfer not acknowledged %0d reg_clk cycles after the reset",
                       address, edges, HELD_ACK_LIMIT));
    end
    value = reg_rdata_seen;
    host_finish();
    settle();
  endtask

  // Report scenario: a clearing write of the RX0 residual saturated flag, and a
  // read of it, with a saturated residual inside the reset. Only a reset that
  // falls after the access cycle has a known outcome here.
  task automatic held_flag_trial(bit read_kind, int edges, int length);
    logic [31:0] value;
    longint      fall;
    longint      accepted_at;
    bit          accepted;
    bit          performed;
    bit          expected;
    string       kind;

    kind = choose(read_kind, "read", "clearing write");
    register_write(ADDR_BR_STATUS, 32'h40);
    if (!read_kind) begin
      clipping_samples(0, accepted_at);
      settle();
    end
    held_request(!read_kind, ADDR_BR_STATUS, 32'h40, edges, length, HELD_EVENT_CLIP, 0,
                 value, fall, accepted);
    performed = accepted && fall >= request_cycle + ACCESS_OFFSET + (request_on_edge ? 1 : 0);
    if (!read_kind) begin
      register_read(ADDR_BR_STATUS, value);
      reads_checked++;
    end
    expected = !read_kind;
    if (performed && value[6] !== expected)
      fail($sformatf("held request: reg_rst_n in reg_clk cycle %0d of a %s of RX0 BR_STATUS, after its access cycle, residual saturated reads %0d, expected %0d",
                     edges, kind, value[6], expected));
    note($sformatf("held request: RX0 BR_STATUS %s, reg_rst_n in reg_clk cycle %0d%s, flag %0d",
                   kind, edges, choose(performed, " after the access cycle", ""), value[6]));
  endtask

  // Spectrum power field of one RB, with an FFT beat inside the reset that
  // adds BEAT_POWER to it. s_fft_tready is low while a host spectrum access is
  // performed, so its falls away from the beat count the performances.
  task automatic held_spectrum_trial(bit read_kind, int edges, int length, int rb);
    logic [11:0] address;
    logic [31:0] preset;
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] expected;
    longint      fall;
    longint      performed_at;
    bit          accepted;
    int          performed;
    string       kind;
    string       side;

    kind    = choose(read_kind, "read", "write");
    address = ADDR_SP0 + 12'(2 * rb);
    preset  = 32'h1000 + (random_word() & 32'hFFF);
    data    = preset + 32'h3000;
    register_write(address, preset);
    idle_register_port();

    fft_falls.delete();
    watch_fft = 1'b1;
    held_request(!read_kind, address, data, edges, length, HELD_EVENT_BEAT, rb,
                 value, fall, accepted);
    watch_fft = 1'b0;

    performed    = 0;
    performed_at = 0;
    foreach (fft_falls[i])
      if (!(fft_falls[i] >= held_beat_cycle && fft_falls[i] <= held_beat_cycle + BEAT_SHADOW)) begin
        performed++;
        performed_at = fft_falls[i];
      end
    if (performed != 1)
      fail($sformatf("held request: reg_rst_n in reg_clk cycle %0d of a spectrum %s, the access was performed %0d times",
                     edges, kind, performed));

    if (read_kind)
      expected = performed_at < held_beat_cycle ? preset : preset + BEAT_POWER;
    else begin
      register_read(address, value);
      expected = performed_at < held_beat_cycle ? data + BEAT_POWER : data;
    end
    reads_checked++;
    side = choose(performed_at < held_beat_cycle, "before", "after");
    if (value !== expected)
      fail($sformatf("held request: reg_rst_n in reg_clk cycle %0d of a spectrum %s performed %s the reset, RB %0d power reads %08x, expected %08x",
                     edges, kind, side, rb, value, expected));
    note($sformatf("held request: spectrum %s, reg_rst_n in reg_clk cycle %0d, performed %s the reset",
                   kind, edges, side));
  endtask

  task automatic held_reset_test();
    int length;
    int edges;
    int rb;

    length = REG_RESET_MIN + int'(random_word() % 16);
    note($sformatf("held request test: reg_req held through a reg_rst_n of %0d reg_clk cycles", length));
    flag_setup();
    for (int read_kind = 0; read_kind < 2 && !failed; read_kind++) begin
      transfer_edges(!read_kind[0], ADDR_BR_STATUS, 32'h0, edges);
      for (int cut = 0; cut < edges && !failed; cut++)
        held_flag_trial(read_kind[0], cut, length);
    end

    rb = int'(random_word() % 273);
    for (int read_kind = 0; read_kind < 2 && !failed; read_kind++) begin
      transfer_edges(1'b0, ADDR_SP0 + 12'(2 * rb), 32'h0, edges);
      for (int cut = 0; cut < edges && !failed; cut++)
        held_spectrum_trial(read_kind[0], cut, length, rb);
    end
  endtask

  // ===========================================================================
  // Coefficient limit edges
  // ===========================================================================
  // Candidate 0 holds lane 0 of RX0. While the host freeze holds, one part of
  // its live word is written as +m or -m and the other as 0, and COEF_LIMIT
  // is set to m - 1, m or m + 1. All-zero samples give no update, so the
  // coefficient stays as written and the first sample after the freeze trips
  // exactly when m reaches the limit. The restore then loads entry 0, which
  // is cleared, and checkpoints are off so that it stays the newest good
  // entry.
  localparam int          LIMIT_SAMPLES       = 10;
  localparam logic [19:0] LIMIT_MAGNITUDES[4] = '{20'h2A5C4, 20'h2A5C5, 20'h2A5C6, 20'h2A5C7};

  task automatic limit_trial(bit part, logic [19:0] value, logic [19:0] limit, inout int trips);
    logic [19:0] magnitude;
    logic [7:0]  user;
    bit          expected;
    int          first;
    string       trial;

    magnitude = value[19] ? -value : value;
    expected  = magnitude >= limit;
    trial     = $sformatf("limit test: %s part %05x, COEF_LIMIT %05x", choose(part, "Q", "I"), value, limit);

    register_write(ADDR_BR_CONTROL, 32'h1);
    register_write(ADDR_COEF_LIMIT, 32'(limit));
    register_write(ADDR_CK0, part ? 32'h0 : 32'(value));
    register_write(ADDR_CK0 + 12'h1, part ? 32'(value) : 32'h0);
    register_write(ADDR_BR_CONTROL, 32'h0);

    first = sample_index;
    kept_user.delete();
    keep_residuals = 1'b1;
    run_samples(64'h0, LIMIT_SAMPLES);
    keep_residuals = 1'b0;

    for (int index = first; index < first + LIMIT_SAMPLES && !failed; index++) begin
      bit trip_wanted;
      trip_wanted = expected && index == first;
      if (!kept_user.exists(index))
        fail($sformatf("%s: no residual kept for sample %0d", trial, index));
      user = kept_user[index];
      if (user[4] !== trip_wanted || user[5] !== 1'b0)
        fail($sformatf("%s: sample %0d m_res_tuser %02x, RX0 trip flag expected %0d",
                       trial, index, user, trip_wanted));
    end

    if (expected)
      trips++;
    expect_register(ADDR_TRIP_COUNT, 32'(trips), trial);
    if (expected)
      expect_register(ADDR_LAST_TRIP, 32'h3, trial);
  endtask

  task automatic limit_edge_test();
    longint beat_cycle;
    int     trips = 0;
    note("limit test: RX0 COEF_LIMIT one below, at and one above either part of lane 0");
    core_reset_pulse(CORE_RESET_MIN);
    wait_core_ready();
    register_write(ADDR_CKPT_INTERVAL, 32'h0);
    register_write(ADDR_GROUP_FORCE, 32'h1);
    idle_register_port();
    end_window_beat(beat_cycle);
    wait_scan_end();
    run_idle_samples(12);
    expect_register(ADDR_LANE0, 32'h100, "limit test: candidate 0 in lane 0");
    expect_register(ADDR_TRIP_COUNT, 32'h0, "limit test: before the first trial");

    for (int part = 0; part < 2 && !failed; part++)
      foreach (LIMIT_MAGNITUDES[i])
        for (int sign = 0; sign < 2 && !failed; sign++)
          for (int step = -1; step <= 1 && !failed; step++) begin
            logic [19:0] value;
            value = sign ? -LIMIT_MAGNITUDES[i] : LIMIT_MAGNITUDES[i];
            limit_trial(part[0], value, LIMIT_MAGNITUDES[i] + 20'(step), trips);
          end
    note($sformatf("limit test: %0d trips taken", trips));
  endtask

  // ===========================================================================
  // Main
  // ===========================================================================
  initial begin
    string path;

    if (!$value$plusargs("case=%s", case_name))
      fail("no +case=NAME given");
    if ($value$plusargs("seed=%d", seed)) begin
      stalls       = 1'b1;
      random_state = 32'h9e37_79b9 ^ (32'(seed) * 32'h85eb_ca6b);
      if (random_state == 0)
        random_state = 32'h2545_f491;
      reg_offset = real'(random_word() % 4069) / 1000.0;
    end
    void'($value$plusargs("period_ns=%f", clk_period));
    if (clk_period <= 0.0)
      fail("bad +period_ns");

    // Clocks
    fork
      forever begin
        #(clk_period / 2.0) clk = ~clk;
      end
      begin
        #(reg_offset);
        forever begin
          #(REG_PERIOD_NS / 2.0) reg_clk = ~reg_clk;
        end
      end
    join_none

    path = {"tests/cases/", case_name, ".prog"};
    if (!failed && read_program(path)) begin
      path = {"tests/cases/", case_name, ".res"};
      void'(read_expected(path));
    end
    note($sformatf("case %s: %0d commands, %0d expected residuals, clk %0.6f ns, seed %0d",
                   case_name, command_kind.size(), expect_data.size(), clk_period, seed));

    // Both resets at their minimum lengths
    if (!failed) begin
      if (case_name == "resets")
        scramble();
      fork
        begin
          @(negedge clk);
          core_reset_pulse(CORE_RESET_MIN);
        end
        reg_reset_pulse(REG_RESET_MIN);
      join
      wait_core_ready();
      wait_reg_ready();
    end

    if (!failed)
      run_program();

    // Residuals still in flight, then an idle tail that would show a stray beat
    waiting_on = "residuals at the end of the program";
    while (!failed && accept_cycle.size() != 0)
      @(negedge clk);
    repeat (100)
      @(negedge clk);
    if (!failed && expect_next != expect_data.size())
      fail($sformatf("%0d of %0d expected residuals arrived", expect_next, expect_data.size()));

    if (!failed && case_name == "stalls") begin
      bound_edge_test();
      ckpt_edge_test();
    end
    if (!failed && case_name == "restore") begin
      ring_test();
      ckpt_stream_test();
    end
    if (!failed && case_name == "resets") begin
      reset_tests();
      held_reset_test();
    end
    if (!failed && case_name == "groups") begin
      decision_edge_test();
      interval_floor_test();
    end
    if (!failed && case_name == "spectrum") begin
      scan_edge_test();
      result_edge_test();
      scan_read_test();
      wide_baseline_test();
    end
    if (!failed && case_name == "regs") begin
      stream_read_test();
      hold_read_test();
    end
    if (!failed && case_name == "sticky")
      flag_edge_test();
    if (!failed && case_name == "extremes")
      limit_edge_test();

    if (!failed) begin
      if (case_name == "workload") begin
        int  best;
        real interval;
        best = -1;
        foreach (block_beats[block])
          if (best < 0 || block_beats[block] > block_beats[best])
            best = block;
        if (best < 0 || block_beats[best] < 2)
          fail("workload: no sustained block to measure");
        else begin
          interval = real'(block_last[best] - block_first[best]) / real'(block_beats[best] - 1);
          note($sformatf("FIGURE sample_interval_cycles %0.2f", interval));
          note($sformatf("FIGURE latency_cycles %0d", latency_max));
        end
      end
      if (freeze_measured > 0)
        note($sformatf("FIGURE freeze_latency_cycles %0d", freeze_latency));
      note($sformatf("FIGURE cycles %0d", cycle));
      note($sformatf("%0d residuals compared, %0d reads checked, %0d trips, largest latency %0d, acknowledge waits %0d/%0d/%0d reg_clk cycles (register/SP/CK)",
                     beats_compared, reads_checked, trips_seen, latency_max,
                     ack_wait_max[0], ack_wait_max[1], ack_wait_max[2]));
      note("BENCH PASS");
    end
    $finish;
  end

endmodule
