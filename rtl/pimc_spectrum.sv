// ---------------------------------------------------------------------------
// pimc_spectrum.sv : residual spectrum accumulation and window scan
// ---------------------------------------------------------------------------

module pimc_spectrum
  import pimc_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst,
  input  logic                                scan_en,

  // FFT return beat
  input  logic                                fft_beat_valid,
  input  logic [31:0]                         fft_data,
  input  logic [8:0]                          fft_rb,
  input  logic                                fft_last,
  output logic                                fft_ready_next,

  // settings
  input  logic [7:0]                          cfg_window_symbols,
  input  logic [NUM_GROUPS-1:0]               cfg_group_enable,
  input  logic [NUM_GROUPS-1:0]               cfg_group_force,
  input  logic [NUM_GROUPS-1:0][8:0]          cfg_rb_lo,
  input  logic [NUM_GROUPS-1:0][8:0]          cfg_rb_hi,
  input  logic [NUM_GROUPS-1:0][31:0]         cfg_threshold,

  // host window
  input  logic                                spectrum_request,
  input  logic                                spectrum_write,
  input  logic [8:0]                          spectrum_rb,
  input  logic                                spectrum_field,
  input  logic [31:0]                         spectrum_write_data,
  output logic                                spectrum_done,
  output logic [31:0]                         spectrum_read_data,

  // scan result
  output logic                                scan_done,
  output logic [NUM_GROUPS-1:0]               scan_over,

  output logic                                spectrum_clear_done
);

  localparam int LAST_WORD = (NUM_RB - 1) / 2;
  localparam int SCAN_END  = 2 * LAST_WORD + 7;

  // ---------------------------------------------------------------------------
  // Controller state
  // ---------------------------------------------------------------------------
  typedef enum logic [1:0] {
    OP_IDLE,
    OP_BEAT,
    OP_HOST
  } op_t;

  op_t         op;
  logic [1:0]  op_step;
  logic        op_free_next;
  logic        start_beat;
  logic        start_host;
  logic        start_scan;
  logic        scan_pending;
  logic        scan_active;
  logic [8:0]  scan_step;
  logic [7:0]  clear_count;
  logic [7:0]  symbol_count;
  logic        window_end;
  logic        beat_counted;

  assign op_free_next = (op == OP_IDLE) | (op_step == 2'd3);
  assign start_beat   = fft_beat_valid;
  assign start_scan   = spectrum_clear_done & op_free_next & scan_pending & ~start_beat;
  assign start_host   = spectrum_clear_done & op_free_next & ~scan_pending & ~scan_active & ~start_beat &
                        spectrum_request & ~spectrum_done & (op != OP_HOST);
  // A beat beyond the last RB has no effect, and its TLAST ends no symbol.
  assign beat_counted = fft_last & (fft_rb < 9'(NUM_RB));
  assign window_end   = beat_counted & (symbol_count + 8'd1 >= cfg_window_symbols);

  always_ff @(posedge clk) begin
    if (rst) begin
      op                  <= OP_IDLE;
      op_step             <= '0;
      scan_pending        <= 1'b0;
      scan_active         <= 1'b0;
      scan_step           <= '0;
      clear_count         <= '0;
      spectrum_clear_done <= 1'b0;
      symbol_count        <= '0;
    end else begin
      if (!spectrum_clear_done) begin
        clear_count <= clear_count + 8'd1;
        if (clear_count == 8'(LAST_WORD)) begin
          spectrum_clear_done <= 1'b1;
        end
      end

      if (start_beat) begin
        op      <= OP_BEAT;
        op_step <= '0;
      end else if (start_host) begin
        op      <= OP_HOST;
        op_step <= '0;
      end else if (op != OP_IDLE) begin
        op_step <= op_step + 2'd1;
        if (op_step == 2'd3) begin
          op <= OP_IDLE;
        end
      end

      if (start_beat && beat_counted) begin
        if (window_end) begin
          symbol_count <= '0;
          scan_pending <= 1'b1;
        end else begin
          symbol_count <= symbol_count + 8'd1;
        end
      end

      if (start_scan) begin
        scan_pending <= 1'b0;
        scan_active  <= 1'b1;
        scan_step    <= '0;
      end else if (scan_active) begin
        scan_step <= scan_step + 9'd1;
        if (scan_step == 9'(SCAN_END)) begin
          scan_active <= 1'b0;
        end
      end
    end
  end

  // The top registers the ready and adds the beat of the current cycle, so
  // this term leaves out the beat. A beat is offered only when its read can
  // follow in the next cycle, and never while a host access or the scan is
  // due.
  assign fft_ready_next = spectrum_clear_done & ~scan_pending & ~scan_active & ~spectrum_request &
                          (op_free_next | ((op != OP_IDLE) & (op_step == 2'd2)));

  // ---------------------------------------------------------------------------
  // Beat and host operands
  // ---------------------------------------------------------------------------
  // The beat is registered as it arrives, and both parts are squared in the
  // next cycle, so that no multiplier hangs on the stream port.
  logic        data_clock;
  logic [15:0] beat_i;
  logic [15:0] beat_q;
  logic [8:0]  op_rb;
  logic        op_rb_valid;
  logic        op_field;
  logic        op_write;
  logic [43:0] square_terms_i;
  logic [43:0] square_terms_q;
  logic [23:0] beat_power;
  logic [31:0] field_next;

  // The gate opens in every cycle in which a beat may arrive, so that its
  // enable comes from registers only: the gate is clocked ahead of the
  // registers behind it, and an enable from the stream port missed setup.
  // Only the operands are behind it now, but the enable keeps its operation
  // and scan terms, so that a beat in any cycle loads as it did before.
  logic beat_may_arrive;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_may_arrive <= 1'b0;
    end else begin
      beat_may_arrive <= fft_ready_next;
    end
  end

  pimc_clock_gate u_data_gate (
    .clk     (clk),
    .enable  (rst | beat_may_arrive | spectrum_request | (op != OP_IDLE) | scan_active | scan_pending),
    .scan_en (scan_en),
    .gclk    (data_clock)
  );

  // Squares, power and field each load in one step of an operation, so
  // each bank has its own gate and its step as the enable.
  logic square_step;
  logic power_step;
  logic field_step;
  logic square_clock;
  logic power_clock;
  logic field_clock;

  assign square_step = (op == OP_BEAT) & (op_step == 2'd0);
  assign power_step  = (op == OP_BEAT) & (op_step == 2'd1);
  assign field_step  = op_step == 2'd2;

  pimc_clock_gate u_square_gate (
    .clk     (clk),
    .enable  (rst | square_step),
    .scan_en (scan_en),
    .gclk    (square_clock)
  );

  pimc_clock_gate u_power_gate (
    .clk     (clk),
    .enable  (rst | power_step),
    .scan_en (scan_en),
    .gclk    (power_clock)
  );

  pimc_clock_gate u_field_gate (
    .clk     (clk),
    .enable  (rst | field_step),
    .scan_en (scan_en),
    .gclk    (field_clock)
  );

  logic [127:0] sp_rdata;
  logic [31:0]  old_field;
  logic [31:0]  beat_field;
  logic [32:0]  power_sum;

  // The power adder sees the read word only in a beat, so that scan and
  // host reads leave it still.
  assign old_field  = field_of(sp_rdata, op_rb[0], op_field);
  assign beat_field = old_field & {32{op == OP_BEAT}};
  assign power_sum  = {1'b0, beat_field} + {9'd0, beat_power};

  always_ff @(posedge data_clock) begin
    if (rst) begin
      beat_i      <= '0;
      beat_q      <= '0;
      op_rb       <= '0;
      op_rb_valid <= 1'b0;
      op_field    <= 1'b0;
      op_write    <= 1'b0;
    end else if (start_beat) begin
      beat_i      <= fft_data[15:0];
      beat_q      <= fft_data[31:16];
      op_rb       <= fft_rb;
      op_rb_valid <= fft_rb < 9'(NUM_RB);
      op_field    <= 1'b0;
      op_write    <= 1'b1;
    end else if (start_host) begin
      op_rb       <= spectrum_rb;
      op_rb_valid <= 1'b1;
      op_field    <= spectrum_field;
      op_write    <= spectrum_write;
    end
  end

  // The squares are formed apart from the register. With the call inside
  // the register's assignment, the simulator dropped the high byte of the
  // signed cross product.
  logic [43:0] square_next_i;
  logic [43:0] square_next_q;

  assign square_next_i = square_parts(beat_i);
  assign square_next_q = square_parts(beat_q);

  always_ff @(posedge square_clock) begin
    if (rst) begin
      square_terms_i <= '0;
      square_terms_q <= '0;
    end else begin
      square_terms_i <= square_next_i;
      square_terms_q <= square_next_q;
    end
  end

  always_ff @(posedge power_clock) begin
    if (rst) begin
      beat_power <= '0;
    end else begin
      beat_power <= 24'(({1'b0, square_sum(square_terms_i)} + {1'b0, square_sum(square_terms_q)} + 33'd128) >> 8);
    end
  end

  always_ff @(posedge field_clock) begin
    if (rst) begin
      field_next <= '0;
    end else if (op == OP_BEAT) begin
      field_next <= power_sum[32] ? 32'hFFFF_FFFF : power_sum[31:0];
    end else if (op_write) begin
      field_next <= spectrum_write_data;
    end else begin
      field_next <= old_field;
    end
  end

  // A 16-bit square as three byte products, summed in the next cycle. Bit 1
  // of a square is always zero and the cross product fits in 16 bits, so
  // those bits are not stored. Bit 0 of the low product is dropped as well,
  // because with bit 1 at zero in both squares it never carries into the
  // rounded power.
  function automatic logic [43:0] square_parts(input logic [15:0] value);
    logic signed [7:0]  high;
    logic        [7:0]  low;
    logic        [14:0] high_high;
    logic signed [16:0] high_low;
    logic        [15:0] low_low;
    high      = value[15:8];
    low       = value[7:0];
    high_high = high * high;
    high_low  = high * $signed({1'b0, low});
    low_low   = low * low;
    return {high_high[14:2], high_high[0], high_low[15:0], low_low[15:2]};
  endfunction

  function automatic logic [31:0] square_sum(input logic [43:0] terms);
    logic [14:0] high_high;
    logic [16:0] high_low;
    logic [15:0] low_low;
    high_high = {terms[43:31], 1'b0, terms[30]};
    high_low  = {terms[29], terms[29:14]};
    low_low   = {terms[13:0], 2'b00};
    return {1'b0, high_high, 16'd0} + {{6{high_low[16]}}, high_low, 9'd0} + {16'd0, low_low};
  endfunction

  function automatic logic [31:0] field_of(input logic [127:0] word, input logic odd, input logic baseline);
    return word[{odd, baseline, 5'd0} +: 32];
  endfunction

  // Read data is the field register of the host operation.
  assign spectrum_read_data = field_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      spectrum_done <= 1'b0;
    end else begin
      spectrum_done <= (op == OP_HOST) & (op_step == 2'd3);
    end
  end

  // ---------------------------------------------------------------------------
  // Scan
  // ---------------------------------------------------------------------------
  // Word j is read at scan step 2j and written back at 2j + 3. The excess of
  // RB 2j is formed at 2j + 2 and that of RB 2j + 1 at 2j + 3, and each is
  // added in the next step.
  logic [7:0]  scan_word;
  logic        scan_read;
  logic        scan_write;
  logic        scan_excess;
  logic        scan_add;
  logic [8:0]  excess_rb;
  logic [31:0] excess;
  logic [31:0] excess_power;
  logic [31:0] excess_baseline;

  assign scan_read   = scan_active & ~scan_step[0] & (scan_step <= 9'(2 * LAST_WORD));
  assign scan_write  = scan_active & scan_step[0] & (scan_step >= 9'd3) & (scan_step <= 9'(2 * LAST_WORD + 3));
  assign scan_excess = scan_active & (scan_step >= 9'd2) & (scan_step <= 9'(2 * LAST_WORD + 3));
  assign scan_add    = scan_active & (scan_step >= 9'd3) & (scan_step <= 9'(2 * LAST_WORD + 4));
  assign scan_word   = scan_write ? 8'((scan_step - 9'd3) >> 1) : 8'(scan_step >> 1);

  // The excess compare and subtract see the read word only in a scan.
  logic scan_clock;

  assign excess_power    = (scan_step[0] ? sp_rdata[95:64] : sp_rdata[31:0]) & {32{scan_active}};
  assign excess_baseline = (scan_step[0] ? sp_rdata[127:96] : sp_rdata[63:32]) & {32{scan_active}};

  // The scan registers load only from the scan's start to its end, so
  // their gate opens while a scan is due or running.
  pimc_clock_gate u_scan_gate (
    .clk     (clk),
    .enable  (rst | scan_pending | scan_active),
    .scan_en (scan_en),
    .gclk    (scan_clock)
  );

  always_ff @(posedge scan_clock) begin
    if (rst) begin
      excess_rb <= '0;
      excess    <= '0;
    end else if (scan_excess) begin
      excess_rb <= scan_step - 9'd2;
      excess    <= (excess_power > excess_baseline) ? excess_power - excess_baseline : 32'd0;
    end
  end

  // Each group sum starts at -(256 * THRESHOLD) - 1, so the group is over
  // its threshold when the sum ends non-negative. The carry out of the low
  // 32 bits enters the high bits one step later.
  logic [NUM_GROUPS-1:0][31:0] total_low;
  logic [NUM_GROUPS-1:0][9:0]  total_high;
  logic [NUM_GROUPS-1:0]       total_carry;
  logic [NUM_GROUPS-1:0]       in_range;

  always_comb begin
    for (int g = 0; g < NUM_GROUPS; g++) begin
      in_range[g] = (cfg_rb_lo[g] <= excess_rb) & (excess_rb <= cfg_rb_hi[g]);
    end
  end

  always_ff @(posedge scan_clock) begin
    if (rst) begin
      total_low   <= '0;
      total_high  <= '0;
      total_carry <= '0;
    end else if (start_scan) begin
      for (int g = 0; g < NUM_GROUPS; g++) begin
        total_low[g]   <= {~cfg_threshold[g][23:0], 8'hFF};
        total_high[g]  <= {2'b11, ~cfg_threshold[g][31:24]};
        total_carry[g] <= 1'b0;
      end
    end else if (scan_active) begin
      for (int g = 0; g < NUM_GROUPS; g++) begin
        total_high[g] <= total_high[g] + 10'(total_carry[g]);
        if (scan_add && in_range[g]) begin
          {total_carry[g], total_low[g]} <= {1'b0, total_low[g]} + {1'b0, excess};
        end else begin
          total_carry[g] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      scan_done <= 1'b0;
      scan_over <= '0;
    end else begin
      scan_done <= scan_active & (scan_step == 9'(SCAN_END));
      if (scan_active && scan_step == 9'(SCAN_END)) begin
        for (int g = 0; g < NUM_GROUPS; g++) begin
          scan_over[g] <= cfg_group_enable[g] & (cfg_group_force[g] | ~total_high[g][9]);
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Spectrum SRAM port
  // ---------------------------------------------------------------------------
  logic         sp_ce;
  logic         sp_we;
  logic [7:0]   sp_addr;
  logic [127:0] sp_wdata;
  logic [127:0] merged_word;

  // The field is picked by a case rather than a variable part-select. Such
  // a write elaborates into a select with a negative start, which netlist
  // simulation takes at offset zero, and the three upper fields were lost.
  always_comb begin
    merged_word = sp_rdata;
    case ({op_rb[0], op_field})
      2'd0:    merged_word[31:0]   = field_next;
      2'd1:    merged_word[63:32]  = field_next;
      2'd2:    merged_word[95:64]  = field_next;
      default: merged_word[127:96] = field_next;
    endcase
  end

  always_comb begin
    sp_ce    = 1'b0;
    sp_we    = 1'b0;
    sp_addr  = '0;
    sp_wdata = '0;
    if (!spectrum_clear_done) begin
      sp_ce   = 1'b1;
      sp_we   = 1'b1;
      sp_addr = clear_count;
    end else if (scan_read) begin
      sp_ce   = 1'b1;
      sp_addr = scan_word;
    end else if (scan_write) begin
      sp_ce    = 1'b1;
      sp_we    = 1'b1;
      sp_addr  = scan_word;
      sp_wdata = {sp_rdata[127:96], 32'd0, sp_rdata[63:32], 32'd0};
    end else if (op != OP_IDLE && op_rb_valid) begin
      sp_addr = op_rb[8:1];
      if (op_step == 2'd0) begin
        sp_ce = 1'b1;
      end else if (op_step == 2'd3) begin
        sp_ce    = op_write;
        sp_we    = 1'b1;
        sp_wdata = merged_word;
      end
    end
  end

  pimc_sram_256x128 u_sp (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .ce      (sp_ce),
    .we      (sp_we),
    .addr    (sp_addr),
    .wdata   (sp_wdata),
    .rdata   (sp_rdata)
  );

endmodule
