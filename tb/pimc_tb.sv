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

  localparam logic [11:0] ADDR_MU          = 12'h005;
  localparam logic [31:0] RESET_MU         = 32'h8;
  localparam logic [11:0] ADDR_GROUP_FORCE = 12'h00A;
  localparam logic [11:0] ADDR_SELECTION   = 12'h046;
  localparam logic [11:0] BRANCH_STRIDE    = 12'h040;
  localparam logic [11:0] ADDR_SP0         = 12'h400;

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
    if (s_fft_tready !== 1'b1 && fft_ready_before)
      fft_fall_cycle = cycle;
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
    s_fft_tdata  = 64'h0100_0100_0100_0100;
    s_fft_tuser  = 9'd0;
    s_fft_tlast  = 1'b1;
    s_fft_tvalid = 1'b1;
    waiting_on = "scan edge: window-ending beat";
    do
      @(negedge clk);
    while (!fft_taken && !failed);
    s_fft_tvalid = 1'b0;
    s_fft_tlast  = 1'b0;
    repeat (SCAN_EDGE_LEAD)
      @(negedge reg_clk);
    register_write(ADDR_GROUP_FORCE, 32'h1);
    write_request = request_cycle;
    write_on_edge = request_on_edge;
    write_land    = read_fall - 2 + (write_request - read_request);

    waiting_on = "scan edge: end of the scan";
    while (!failed && !(s_fft_tready === 1'b1 && fft_ready_run >= 2))
      @(negedge clk);
    scan_rise = fft_rise_cycle;

    // Decision and switch on idle samples
    clear_streams();
    for (int i = 0; i < 40; i++) begin
      stream_rx.push_back(64'h0);
      stream_tx.push_back(64'h0);
    end
    block_check = 1'b0;
    withdraw    = 1'b0;
    drive_samples();
    settle();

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

    if (!failed && case_name == "resets")
      reset_tests();
    if (!failed && case_name == "spectrum")
      scan_edge_test();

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
