// ---------------------------------------------------------------------------
// pimc.sv : uplink PIM canceller top level
// ---------------------------------------------------------------------------

module pimc
  import pimc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_clk,
  input  logic        reg_rst_n,

  input  logic [63:0] s_rx_tdata,
  input  logic        s_rx_tvalid,
  output logic        s_rx_tready,

  input  logic [63:0] s_tx_tdata,
  input  logic        s_tx_tvalid,
  output logic        s_tx_tready,

  input  logic [63:0] s_fft_tdata,
  input  logic [8:0]  s_fft_tuser,
  input  logic        s_fft_tlast,
  input  logic        s_fft_tvalid,
  output logic        s_fft_tready,

  output logic [63:0] m_res_tdata,
  output logic [7:0]  m_res_tuser,
  output logic        m_res_tvalid,
  input  logic        m_res_tready,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]  scan_out
);

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------
  logic rst;
  logic reg_rst;

  pimc_reset_sync u_rst_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .rst   (rst)
  );

  pimc_reset_sync u_reg_rst_sync (
    .clk   (reg_clk),
    .rst_n (reg_rst_n),
    .rst   (reg_rst)
  );

  // Chains are stitched in the layout.
  assign scan_out = '0;

  // ---------------------------------------------------------------------------
  // Settings and status
  // ---------------------------------------------------------------------------
  logic                               clear_done;
  logic                               clear_done_next;
  logic                               delay_clear_done;
  logic                               clearing;
  logic [1:0]                         spectrum_clear_done;
  logic [1:0]                         monitor_clear_done;
  logic [31:0]                        sample_count;

  logic                               host_valid;
  logic                               host_write;
  logic [11:0]                        host_address;
  logic [31:0]                        host_write_data;
  logic                               host_done;
  logic [31:0]                        host_read_data;

  logic [9:0]                         cfg_delay;
  logic [4:0]                         cfg_mu;
  logic [7:0]                         cfg_window_symbols;
  logic [4:0]                         cfg_mon_window_log2;
  logic [15:0]                        cfg_ckpt_interval;
  logic [NUM_GROUPS-1:0]              cfg_group_enable;
  logic [NUM_GROUPS-1:0]              cfg_group_force;
  logic [NUM_GROUPS-1:0][8:0]         cfg_rb_lo;
  logic [NUM_GROUPS-1:0][8:0]         cfg_rb_hi;
  logic [NUM_GROUPS-1:0][31:0]        cfg_threshold;
  logic [1:0]                         cfg_host_freeze;
  logic [1:0][15:0]                   cfg_bound;
  logic [1:0][7:0]                    cfg_ratio;
  logic [1:0][19:0]                   cfg_coef_limit;
  logic [NUM_GROUPS-1:0]              group_enable_slot;
  logic [17:0]                        priority_slot;
  logic [NUM_GROUPS-1:0][19:0]        release_slot;

  logic [1:0][23:0]                   monitor_status;
  logic [1:0][15:0]                   trip_count;
  logic [1:0][1:0]                    last_trip;
  logic [1:0]                         result_waiting;
  logic [1:0]                         swap_busy;
  logic [1:0][NUM_GROUPS-1:0]         admitted;
  logic [1:0][NUM_GROUPS-1:0]         update_enable;
  logic [1:0][K-1:0][4:0]             lane_cand;
  logic [1:0][K-1:0]                  lane_active;
  logic [1:0]                         refused_clear;
  logic [1:0]                         saturated_clear;

  logic [1:0]                         spectrum_request;
  logic                               spectrum_write;
  logic [8:0]                         spectrum_rb;
  logic                               spectrum_field;
  logic [31:0]                        spectrum_write_data;
  logic [1:0]                         spectrum_done;
  logic [1:0][31:0]                   spectrum_read_data;

  logic [1:0]                         coef_request;
  logic                               coef_write;
  logic [7:0]                         coef_word;
  logic                               coef_part;
  logic [31:0]                        coef_write_data;
  logic [1:0]                         coef_done;
  logic [1:0][31:0]                   coef_read_data;

  assign clear_done_next = delay_clear_done & (&spectrum_clear_done) & (&monitor_clear_done);

  always_ff @(posedge clk) begin
    if (rst) begin
      clear_done <= 1'b0;
    end else begin
      clear_done <= clear_done_next;
    end
  end

  pimc_reg_cdc u_reg_cdc (
    .reg_clk         (reg_clk),
    .reg_rst         (reg_rst),
    .reg_req         (reg_req),
    .reg_we          (reg_we),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .clk             (clk),
    .rst             (rst),
    .clear_done      (clear_done),
    .host_valid      (host_valid),
    .host_write      (host_write),
    .host_address    (host_address),
    .host_write_data (host_write_data),
    .host_done       (host_done),
    .host_read_data  (host_read_data)
  );

  pimc_regs u_regs (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .host_valid          (host_valid),
    .host_write          (host_write),
    .host_address        (host_address),
    .host_write_data     (host_write_data),
    .host_done           (host_done),
    .host_read_data      (host_read_data),
    .clear_done          (clear_done),
    .slot_start          (slot_start),
    .sample_count        (sample_count),
    .cfg_delay           (cfg_delay),
    .cfg_mu              (cfg_mu),
    .cfg_window_symbols  (cfg_window_symbols),
    .cfg_mon_window_log2 (cfg_mon_window_log2),
    .cfg_ckpt_interval   (cfg_ckpt_interval),
    .cfg_group_enable    (cfg_group_enable),
    .cfg_group_force     (cfg_group_force),
    .cfg_rb_lo           (cfg_rb_lo),
    .cfg_rb_hi           (cfg_rb_hi),
    .cfg_threshold       (cfg_threshold),
    .group_enable_slot   (group_enable_slot),
    .priority_slot       (priority_slot),
    .release_slot        (release_slot),
    .cfg_host_freeze     (cfg_host_freeze),
    .cfg_bound           (cfg_bound),
    .cfg_ratio           (cfg_ratio),
    .cfg_coef_limit      (cfg_coef_limit),
    .monitor_status      (monitor_status),
    .trip_count          (trip_count),
    .last_trip           (last_trip),
    .result_waiting      (result_waiting),
    .swap_busy           (swap_busy),
    .admitted            (admitted),
    .update_enable       (update_enable),
    .lane_cand           (lane_cand),
    .lane_active         (lane_active),
    .refused_clear       (refused_clear),
    .saturated_clear     (saturated_clear),
    .spectrum_request    (spectrum_request),
    .spectrum_write      (spectrum_write),
    .spectrum_rb         (spectrum_rb),
    .spectrum_field      (spectrum_field),
    .spectrum_write_data (spectrum_write_data),
    .spectrum_done       (spectrum_done),
    .spectrum_read_data  (spectrum_read_data),
    .coef_request        (coef_request),
    .coef_write          (coef_write),
    .coef_word           (coef_word),
    .coef_part           (coef_part),
    .coef_write_data     (coef_write_data),
    .coef_done           (coef_done),
    .coef_read_data      (coef_read_data)
  );

  // ---------------------------------------------------------------------------
  // Slot engine
  // ---------------------------------------------------------------------------
  logic        stream_ready;
  logic        slot_start;
  logic [3:0]  slot_phase;
  logic [31:0] slot_index;
  logic [63:0] rx_sample;
  logic [63:0] tx_sample;

  logic [1:0]        res_valid;
  logic [1:0][31:0]  res_e;
  logic [1:0][31:0]  res_r;
  logic [1:0][31:0]  res_index;
  logic [1:0]        res_sat;
  logic [1:0]        tag_valid;
  logic [1:0]        tag_frozen;
  logic [1:0]        tag_trip;

  assign s_rx_tready = stream_ready;
  assign s_tx_tready = stream_ready;

  pimc_slot u_slot (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .clear_done   (clear_done),
    .s_rx_tdata   (s_rx_tdata),
    .s_rx_tvalid  (s_rx_tvalid),
    .s_tx_tdata   (s_tx_tdata),
    .s_tx_tvalid  (s_tx_tvalid),
    .stream_ready (stream_ready),
    .slot_start   (slot_start),
    .slot_phase   (slot_phase),
    .slot_index   (slot_index),
    .sample_count (sample_count),
    .rx_sample    (rx_sample),
    .tx_sample    (tx_sample),
    .res_valid    (res_valid[0]),
    .res_e0       (res_e[0]),
    .res_e1       (res_e[1]),
    .res_sat0     (res_sat[0]),
    .res_sat1     (res_sat[1]),
    .res_even     (~res_index[0][0]),
    .tag_frozen   (tag_frozen),
    .tag_trip     (tag_trip),
    .m_res_tdata  (m_res_tdata),
    .m_res_tuser  (m_res_tuser),
    .m_res_tvalid (m_res_tvalid),
    .m_res_tready (m_res_tready)
  );

  // ---------------------------------------------------------------------------
  // Reference path
  // ---------------------------------------------------------------------------
  logic [63:0]                      tx_delayed;
  logic [NUM_GROUPS-1:0][35:0]      basis;
  logic [NUM_GROUPS-1:0][4:0]       power_exp;

  pimc_delay u_delay (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .slot_phase (slot_phase),
    .slot_index (slot_index[8:0]),
    .cfg_delay  (cfg_delay),
    .tx_sample  (tx_sample),
    .tx_delayed (tx_delayed),
    .clearing   (clearing),
    .clear_done (delay_clear_done)
  );

  pimc_basis_gen u_basis_gen (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .slot_phase (slot_phase),
    .slot_start (slot_start),
    .tx_delayed (tx_delayed),
    .basis      (basis)
  );

  pimc_basis_power u_basis_power (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .slot_phase (slot_phase),
    .basis      (basis),
    .power_exp  (power_exp)
  );

  // ---------------------------------------------------------------------------
  // FFT return
  // ---------------------------------------------------------------------------
  logic [1:0] fft_ready_next;
  logic       fft_beat_valid;

  assign fft_beat_valid = s_fft_tvalid & s_fft_tready;

  always_ff @(posedge clk) begin
    if (rst) begin
      s_fft_tready <= 1'b0;
    end else begin
      s_fft_tready <= ~fft_beat_valid & fft_ready_next[0] & fft_ready_next[1] & clear_done_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Receive branches
  // ---------------------------------------------------------------------------
  // Both branches take their bases from one bank, since two banks with the
  // same inputs would hold the same words.
  logic [NUM_CAND-1:0][17:0] bank_half;

  pimc_basis_bank u_bank (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .slot_phase (slot_phase),
    .clearing   (clearing),
    .basis      (basis),
    .bank_half  (bank_half)
  );

  for (genvar b = 0; b < 2; b++) begin : gen_branch
    logic [K-1:0]                 estimate_active;
    logic signed [K-1:0][37:0]    product;
    logic [K-1:0][39:0]           lane_coef;
    logic [K-1:0][39:0]           lane_staging;
    logic [K-1:0]                 lane_upd_en;
    logic [K-1:0]                 lane_swap;
    logic [K-1:0]                 lane_stage_we;
    logic [39:0]                  lane_stage_data;
    logic [K-1:0]                 lane_restore;
    logic [K-1:0]                 lane_host_we;
    logic [39:0]                  lane_host_data;
    logic                         drop_outgoing;
    logic [K-1:0]                 update_capture;
    logic [K-1:0]                 update_run;
    logic [31:0]                  update_error;
    logic [K-1:0][5:0]            update_shift;
    logic                         update_discard;
    logic                         tag_parity;
    logic                         scan_done;
    logic [NUM_GROUPS-1:0]        scan_over;
    logic                         swap_command_valid;
    logic                         swap_command_write;
    logic [4:0]                   swap_command_word;
    logic [3:0]                   swap_command_lane;
    logic                         restore_now;
    logic                         decision_hold;
    logic                         ckpt_active;

    for (genvar k = 0; k < K; k++) begin : gen_lane
      pimc_lane u_lane (
        .clk             (clk),
        .rst             (rst),
        .scan_en         (scan_en),
        .slot_phase      (slot_phase),
        .bank_half       (bank_half),
        .lane_cand       (lane_cand[b][k]),
        .lane_active     (lane_active[b][k]),
        .update_capture  (update_capture[k]),
        .update_run      (update_run[k]),
        .update_error    (update_error),
        .update_shift    (update_shift[k]),
        .update_discard  (update_discard),
        .lane_swap       (lane_swap[k]),
        .lane_stage_we   (lane_stage_we[k]),
        .lane_stage_data (lane_stage_data),
        .lane_restore    (lane_restore[k]),
        .lane_host_we    (lane_host_we[k]),
        .lane_host_data  (lane_host_data),
        .drop_outgoing   (drop_outgoing),
        .lane_coef       (lane_coef[k]),
        .lane_staging    (lane_staging[k]),
        .estimate_active (estimate_active[k]),
        .product         (product[k])
      );
    end

    pimc_sum u_sum (
      .clk             (clk),
      .rst             (rst),
      .scan_en         (scan_en),
      .slot_phase      (slot_phase),
      .slot_index      (slot_index),
      .rx_sample       (rx_sample[32*b +: 32]),
      .estimate_active (estimate_active),
      .product         (product),
      .res_valid       (res_valid[b]),
      .res_e           (res_e[b]),
      .res_r           (res_r[b]),
      .res_index       (res_index[b]),
      .res_sat         (res_sat[b])
    );

    pimc_nlms u_nlms (
      .clk            (clk),
      .rst            (rst),
      .scan_en        (scan_en),
      .slot_phase     (slot_phase),
      .slot_even      (~slot_index[0]),
      .cfg_mu         (cfg_mu),
      .power_exp      (power_exp),
      .lane_cand      (lane_cand[b]),
      .lane_active    (lane_active[b]),
      .lane_upd_en    (lane_upd_en),
      .res_valid      (res_valid[b]),
      .res_e          (res_e[b]),
      .res_even       (~res_index[b][0]),
      .tag_valid      (tag_valid[b]),
      .tag_frozen     (tag_frozen[b]),
      .update_capture (update_capture),
      .update_run     (update_run),
      .update_error   (update_error),
      .update_shift   (update_shift),
      .update_discard (update_discard)
    );

    pimc_spectrum u_spectrum (
      .clk                 (clk),
      .rst                 (rst),
      .scan_en             (scan_en),
      .fft_beat_valid      (fft_beat_valid),
      .fft_data            (s_fft_tdata[32*b +: 32]),
      .fft_rb              (s_fft_tuser),
      .fft_last            (s_fft_tlast),
      .fft_ready_next      (fft_ready_next[b]),
      .cfg_window_symbols  (cfg_window_symbols),
      .cfg_group_enable    (cfg_group_enable),
      .cfg_group_force     (cfg_group_force),
      .cfg_rb_lo           (cfg_rb_lo),
      .cfg_rb_hi           (cfg_rb_hi),
      .cfg_threshold       (cfg_threshold),
      .spectrum_request    (spectrum_request[b]),
      .spectrum_write      (spectrum_write),
      .spectrum_rb         (spectrum_rb),
      .spectrum_field      (spectrum_field),
      .spectrum_write_data (spectrum_write_data),
      .spectrum_done       (spectrum_done[b]),
      .spectrum_read_data  (spectrum_read_data[b]),
      .scan_done           (scan_done),
      .scan_over           (scan_over),
      .spectrum_clear_done (spectrum_clear_done[b])
    );

    pimc_selector u_selector (
      .clk                (clk),
      .rst                (rst),
      .slot_start         (slot_start),
      .slot_phase         (slot_phase),
      .slot_index         (slot_index),
      .cfg_group_enable   (group_enable_slot),
      .cfg_priority       (priority_slot),
      .cfg_release        (release_slot),
      .scan_done          (scan_done),
      .scan_over          (scan_over),
      .lane_coef          (lane_coef),
      .tag_valid          (tag_valid[b]),
      .tag_frozen         (tag_frozen[b]),
      .tag_parity         (tag_parity),
      .restore_now        (restore_now),
      .decision_hold      (decision_hold),
      .ckpt_active        (ckpt_active),
      .swap_busy          (swap_busy[b]),
      .swap_command_valid (swap_command_valid),
      .swap_command_write (swap_command_write),
      .swap_command_word  (swap_command_word),
      .swap_command_lane  (swap_command_lane),
      .lane_cand          (lane_cand[b]),
      .lane_active        (lane_active[b]),
      .lane_upd_en        (lane_upd_en),
      .lane_swap          (lane_swap),
      .result_waiting     (result_waiting[b]),
      .admitted           (admitted[b]),
      .update_enable      (update_enable[b])
    );

    pimc_monitor u_monitor (
      .clk                 (clk),
      .rst                 (rst),
      .scan_en             (scan_en),
      .slot_start          (slot_start),
      .slot_phase          (slot_phase),
      .slot_index          (slot_index),
      .cfg_host_freeze     (cfg_host_freeze[b]),
      .cfg_bound           (cfg_bound[b]),
      .cfg_ratio           (cfg_ratio[b]),
      .cfg_coef_limit      (cfg_coef_limit[b]),
      .cfg_mon_window_log2 (cfg_mon_window_log2),
      .cfg_ckpt_interval   (cfg_ckpt_interval),
      .res_valid           (res_valid[b]),
      .res_e               (res_e[b]),
      .res_r               (res_r[b]),
      .res_index           (res_index[b]),
      .tag_valid           (tag_valid[b]),
      .tag_frozen          (tag_frozen[b]),
      .tag_trip            (tag_trip[b]),
      .tag_parity          (tag_parity),
      .lane_coef           (lane_coef),
      .lane_staging        (lane_staging),
      .lane_cand           (lane_cand[b]),
      .lane_active         (lane_active[b]),
      .lane_stage_we       (lane_stage_we),
      .lane_stage_data     (lane_stage_data),
      .lane_restore        (lane_restore),
      .lane_host_we        (lane_host_we),
      .lane_host_data      (lane_host_data),
      .drop_outgoing       (drop_outgoing),
      .swap_busy           (swap_busy[b]),
      .result_waiting      (result_waiting[b]),
      .swap_command_valid  (swap_command_valid),
      .swap_command_write  (swap_command_write),
      .swap_command_word   (swap_command_word),
      .swap_command_lane   (swap_command_lane),
      .restore_now         (restore_now),
      .decision_hold       (decision_hold),
      .ckpt_active         (ckpt_active),
      .coef_request        (coef_request[b]),
      .coef_write          (coef_write),
      .coef_word           (coef_word),
      .coef_part           (coef_part),
      .coef_write_data     (coef_write_data),
      .coef_done           (coef_done[b]),
      .coef_read_data      (coef_read_data[b]),
      .refused_clear       (refused_clear[b]),
      .res_sat             (res_sat[b]),
      .saturated_clear     (saturated_clear[b]),
      .monitor_status      (monitor_status[b]),
      .trip_count          (trip_count[b]),
      .last_trip           (last_trip[b]),
      .monitor_clear_done  (monitor_clear_done[b])
    );
  end

endmodule
