// ---------------------------------------------------------------------------
// pimc_regs.sv : settings, status and memory windows
// ---------------------------------------------------------------------------

module pimc_regs
  import pimc_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst,
  input  logic                                scan_en,

  // host access from the crossing
  input  logic                                host_valid,
  input  logic                                host_write,
  input  logic [11:0]                         host_address,
  input  logic [31:0]                         host_write_data,
  output logic                                host_done,
  output logic [31:0]                         host_read_data,

  // datapath status
  input  logic                                clear_done,
  input  logic                                slot_start,
  input  logic [31:0]                         sample_count,

  // shared settings
  output logic [9:0]                          cfg_delay,
  output logic [4:0]                          cfg_mu,
  output logic [7:0]                          cfg_window_symbols,
  output logic [4:0]                          cfg_mon_window_log2,
  output logic [15:0]                         cfg_ckpt_interval,
  output logic [NUM_GROUPS-1:0]               cfg_group_enable,
  output logic [NUM_GROUPS-1:0]               cfg_group_force,
  output logic [NUM_GROUPS-1:0][8:0]          cfg_rb_lo,
  output logic [NUM_GROUPS-1:0][8:0]          cfg_rb_hi,
  output logic [NUM_GROUPS-1:0][31:0]         cfg_threshold,

  // decision settings, as at the start of the slot
  output logic [NUM_GROUPS-1:0]               group_enable_slot,
  output logic [17:0]                         priority_slot,
  output logic [NUM_GROUPS-1:0][19:0]         release_slot,

  // branch settings
  output logic [1:0]                          cfg_host_freeze,
  output logic [1:0][15:0]                    cfg_bound,
  output logic [1:0][7:0]                     cfg_ratio,
  output logic [1:0][19:0]                    cfg_coef_limit,

  // branch status
  input  logic [1:0][23:0]                    monitor_status,
  input  logic [1:0][15:0]                    trip_count,
  input  logic [1:0][1:0]                     last_trip,
  input  logic [1:0]                          result_waiting,
  input  logic [1:0]                          swap_busy,
  input  logic [1:0][NUM_GROUPS-1:0]          admitted,
  input  logic [1:0][NUM_GROUPS-1:0]          update_enable,
  input  logic [1:0][K-1:0][4:0]              lane_cand,
  input  logic [1:0][K-1:0]                   lane_active,
  output logic [1:0]                          refused_clear,
  output logic [1:0]                          saturated_clear,

  // spectrum windows
  output logic [1:0]                          spectrum_request,
  output logic                                spectrum_write,
  output logic [8:0]                          spectrum_rb,
  output logic                                spectrum_field,
  output logic [31:0]                         spectrum_write_data,
  input  logic [1:0]                          spectrum_done,
  input  logic [1:0][31:0]                    spectrum_read_data,

  // coefficient windows
  output logic [1:0]                          coef_request,
  output logic                                coef_write,
  output logic [7:0]                          coef_word,
  output logic                                coef_part,
  output logic [31:0]                         coef_write_data,
  input  logic [1:0]                          coef_done,
  input  logic [1:0][31:0]                    coef_read_data
);

  // ---------------------------------------------------------------------------
  // Access decode
  // ---------------------------------------------------------------------------
  logic        access;
  logic        access_write;
  logic [11:0] access_address;
  logic [31:0] access_data;
  logic        branch_space;
  logic        branch;
  logic [5:0]  branch_offset;
  logic        shared_space;
  logic        spectrum_space;
  logic        coef_space;
  logic        window_branch;
  logic        window_in_range;

  assign shared_space    = access_address < 12'h040;
  assign branch_space    = (access_address >= 12'h040) & (access_address < 12'h0C0);
  assign branch          = access_address[7];
  assign branch_offset   = access_address[5:0];
  assign spectrum_space  = (access_address >= 12'h400) & (access_address < 12'hC00);
  assign coef_space      = access_address >= 12'hC00;
  assign window_branch   = spectrum_space ? access_address[11] : access_address[9];
  assign window_in_range = spectrum_space ? (access_address[9:1] < 9'(NUM_RB)) : (access_address[8:1] < 8'd216);

  // The crossing holds the request fields until the access is done.
  assign access_write   = host_write;
  assign access_address = host_address;
  assign access_data    = host_write_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      access <= 1'b0;
    end else begin
      access <= host_valid;
    end
  end

  // ---------------------------------------------------------------------------
  // Settings
  // ---------------------------------------------------------------------------
  // Settings load only on a host write to their own address, so each bank
  // sits behind a clock gate whose enable is the write decode. A group
  // register has a gate of its own and needs no hold path.
  logic                        shared_write;
  logic                        branch_write;
  logic [17:0]                 cfg_priority;
  logic [NUM_GROUPS-1:0][19:0] cfg_release;

  assign shared_write = access & access_write & shared_space;
  assign branch_write = access & access_write & branch_space;

  // Shared settings
  logic shared_enable;
  logic shared_clk;

  assign shared_enable = rst | shared_write;

  pimc_clock_gate u_shared_gate (
    .clk     (clk),
    .enable  (shared_enable),
    .scan_en (scan_en),
    .gclk    (shared_clk)
  );

  always_ff @(posedge shared_clk) begin
    if (rst) begin
      cfg_delay           <= 10'd1;
      cfg_mu              <= 5'd8;
      cfg_window_symbols  <= 8'd1;
      cfg_mon_window_log2 <= 5'd10;
      cfg_ckpt_interval   <= 16'd1024;
      cfg_group_enable    <= 6'h3F;
      cfg_group_force     <= 6'h00;
      cfg_priority        <= 18'h2C688;
    end else begin
      case (access_address[5:0])
        6'h04: cfg_delay           <= clamp_delay(access_data[9:0]);
        6'h05: cfg_mu              <= access_data[4:0];
        6'h06: cfg_window_symbols  <= (access_data[7:0] == 8'd0) ? 8'd1 : access_data[7:0];
        6'h07: cfg_mon_window_log2 <= clamp_window(access_data[4:0]);
        6'h08: cfg_ckpt_interval   <= access_data[15:0];
        6'h09: cfg_group_enable    <= access_data[5:0];
        6'h0A: cfg_group_force     <= access_data[5:0];
        6'h0B: cfg_priority        <= access_data[17:0];
        default: begin
        end
      endcase
    end
  end

  // Group settings
  for (genvar g = 0; g < NUM_GROUPS; g++) begin : gen_group
    logic        range_enable;
    logic        threshold_enable;
    logic        release_enable;
    logic        range_clk;
    logic        threshold_clk;
    logic        release_clk;
    logic [8:0]  rb_lo;
    logic [8:0]  rb_hi;
    logic [31:0] threshold;
    logic [19:0] release_level;

    assign range_enable     = rst | (shared_write & (access_address[5:0] == 6'(16 + 4 * g)));
    assign threshold_enable = rst | (shared_write & (access_address[5:0] == 6'(17 + 4 * g)));
    assign release_enable   = rst | (shared_write & (access_address[5:0] == 6'(18 + 4 * g)));

    pimc_clock_gate u_range_gate (
      .clk     (clk),
      .enable  (range_enable),
      .scan_en (scan_en),
      .gclk    (range_clk)
    );

    pimc_clock_gate u_threshold_gate (
      .clk     (clk),
      .enable  (threshold_enable),
      .scan_en (scan_en),
      .gclk    (threshold_clk)
    );

    pimc_clock_gate u_release_gate (
      .clk     (clk),
      .enable  (release_enable),
      .scan_en (scan_en),
      .gclk    (release_clk)
    );

    always_ff @(posedge range_clk) begin
      if (rst) begin
        rb_lo <= 9'd0;
        rb_hi <= 9'd272;
      end else begin
        rb_lo <= access_data[8:0];
        rb_hi <= access_data[24:16];
      end
    end

    always_ff @(posedge threshold_clk) begin
      if (rst) begin
        threshold <= 32'hFFFF_FFFF;
      end else begin
        threshold <= access_data;
      end
    end

    always_ff @(posedge release_clk) begin
      if (rst) begin
        release_level <= 20'd0;
      end else begin
        release_level <= access_data[19:0];
      end
    end

    assign cfg_rb_lo[g]     = rb_lo;
    assign cfg_rb_hi[g]     = rb_hi;
    assign cfg_threshold[g] = threshold;
    assign cfg_release[g]   = release_level;
  end

  // Branch settings
  for (genvar b = 0; b < 2; b++) begin : gen_branch
    logic        branch_enable;
    logic        branch_clk;
    logic        host_freeze;
    logic [15:0] bound;
    logic [7:0]  ratio;
    logic [19:0] coef_limit;

    assign branch_enable = rst | (branch_write & (branch == 1'(b)) & (branch_offset[5:2] == 4'd0));

    pimc_clock_gate u_branch_gate (
      .clk     (clk),
      .enable  (branch_enable),
      .scan_en (scan_en),
      .gclk    (branch_clk)
    );

    always_ff @(posedge branch_clk) begin
      if (rst) begin
        host_freeze <= 1'b0;
        bound       <= 16'hFFFF;
        ratio       <= 8'd0;
        coef_limit  <= 20'd0;
      end else begin
        case (branch_offset[1:0])
          2'd0: host_freeze <= access_data[0];
          2'd1: bound       <= access_data[15:0];
          2'd2: ratio       <= access_data[7:0];
          2'd3: coef_limit  <= access_data[19:0];
        endcase
      end
    end

    assign cfg_host_freeze[b] = host_freeze;
    assign cfg_bound[b]       = bound;
    assign cfg_ratio[b]       = ratio;
    assign cfg_coef_limit[b]  = coef_limit;
  end

  function automatic logic [9:0] clamp_delay(input logic [9:0] value);
    if (value == 10'd0) begin
      return 10'd1;
    end else if (value > 10'd512) begin
      return 10'd512;
    end else begin
      return value;
    end
  endfunction

  function automatic logic [4:0] clamp_window(input logic [4:0] value);
    if (value < 5'd4) begin
      return 5'd4;
    end else if (value > 5'd20) begin
      return 5'd20;
    end else begin
      return value;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Decision settings
  // ---------------------------------------------------------------------------
  // A decision reads its settings in phases 3 to 8 of its slot, so they are
  // taken at every slot start while a scan result waits in either branch.
  logic decision_enable;
  logic decision_clk;

  assign decision_enable = rst | (slot_start & (|result_waiting));

  pimc_clock_gate u_decision_gate (
    .clk     (clk),
    .enable  (decision_enable),
    .scan_en (scan_en),
    .gclk    (decision_clk)
  );

  always_ff @(posedge decision_clk) begin
    if (rst) begin
      group_enable_slot <= 6'h3F;
      priority_slot     <= 18'h2C688;
      release_slot      <= '0;
    end else begin
      group_enable_slot <= cfg_group_enable;
      priority_slot     <= cfg_priority;
      release_slot      <= cfg_release;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      refused_clear <= '0;
    end else begin
      refused_clear <= '0;
      if (branch_write && branch_offset == 6'h04 && access_data[2]) begin
        refused_clear[branch] <= 1'b1;
      end
    end
  end

  // The saturation flag clears in the access cycle itself.
  assign saturated_clear[0] = branch_write & (branch_offset == 6'h04) & access_data[6] & ~branch;
  assign saturated_clear[1] = branch_write & (branch_offset == 6'h04) & access_data[6] & branch;

  // ---------------------------------------------------------------------------
  // Memory windows
  // ---------------------------------------------------------------------------
  logic window_start;

  assign window_start = access & (spectrum_space | coef_space) & window_in_range;

  assign spectrum_write      = access_write;
  assign spectrum_rb         = access_address[9:1];
  assign spectrum_field      = access_address[0];
  assign spectrum_write_data = access_data;
  assign coef_write          = access_write;
  assign coef_word           = access_address[8:1];
  assign coef_part           = access_address[0];
  assign coef_write_data     = access_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      spectrum_request <= '0;
      coef_request     <= '0;
    end else begin
      if (window_start && spectrum_space) begin
        spectrum_request[window_branch] <= 1'b1;
      end
      if (window_start && coef_space) begin
        coef_request[window_branch] <= 1'b1;
      end
      for (int b = 0; b < 2; b++) begin
        if (spectrum_done[b]) begin
          spectrum_request[b] <= 1'b0;
        end
        if (coef_done[b]) begin
          coef_request[b] <= 1'b0;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Read data and completion
  // ---------------------------------------------------------------------------
  logic [31:0] register_data;
  logic [31:0] branch_data [2];

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      branch_data[b] = '0;
      case (branch_offset)
        6'h00: branch_data[b] = {31'd0, cfg_host_freeze[b]};
        6'h01: branch_data[b] = {16'd0, cfg_bound[b]};
        6'h02: branch_data[b] = {24'd0, cfg_ratio[b]};
        6'h03: branch_data[b] = {12'd0, cfg_coef_limit[b]};
        6'h04: branch_data[b] = {8'd0, monitor_status[b] | {19'd0, swap_busy[b], result_waiting[b], 3'd0}};
        6'h05: branch_data[b] = {16'd0, trip_count[b]};
        6'h06: branch_data[b] = {18'd0, update_enable[b], 2'd0, admitted[b]};
        6'h07: branch_data[b] = {30'd0, last_trip[b]};
        default: begin
        end
      endcase
      for (int k = 0; k < K; k++) begin
        if (branch_offset == 6'(16 + k)) begin
          branch_data[b] = {23'd0, lane_active[b][k], 3'd0, lane_cand[b][k]};
        end
      end
    end
  end

  always_comb begin
    register_data = '0;
    case (access_address[5:0])
      6'h00: register_data = 32'h5049_4D43;
      6'h01: register_data = 32'(K);
      6'h02: register_data = {31'd0, clear_done};
      6'h03: register_data = sample_count;
      6'h04: register_data = {22'd0, cfg_delay};
      6'h05: register_data = {27'd0, cfg_mu};
      6'h06: register_data = {24'd0, cfg_window_symbols};
      6'h07: register_data = {27'd0, cfg_mon_window_log2};
      6'h08: register_data = {16'd0, cfg_ckpt_interval};
      6'h09: register_data = {26'd0, cfg_group_enable};
      6'h0A: register_data = {26'd0, cfg_group_force};
      6'h0B: register_data = {14'd0, cfg_priority};
      default: begin
      end
    endcase
    for (int g = 0; g < NUM_GROUPS; g++) begin
      if (access_address[5:0] == 6'(16 + 4 * g)) begin
        register_data = {7'd0, cfg_rb_hi[g], 7'd0, cfg_rb_lo[g]};
      end
      if (access_address[5:0] == 6'(17 + 4 * g)) begin
        register_data = cfg_threshold[g];
      end
      if (access_address[5:0] == 6'(18 + 4 * g)) begin
        register_data = {12'd0, cfg_release[g]};
      end
    end
    if (!shared_space) begin
      register_data = branch_space ? branch_data[branch] : 32'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      host_done <= 1'b0;
    end else begin
      host_done <= 1'b0;
      if (access && !window_start) begin
        host_done <= 1'b1;
      end
      for (int b = 0; b < 2; b++) begin
        if (spectrum_done[b] && spectrum_request[b]) begin
          host_done <= 1'b1;
        end
        if (coef_done[b] && coef_request[b]) begin
          host_done <= 1'b1;
        end
      end
    end
  end

  // The read data loads only when an access or a window completes.
  logic read_enable;
  logic read_clk;

  assign read_enable = rst | access | (|(spectrum_done & spectrum_request)) | (|(coef_done & coef_request));

  pimc_clock_gate u_read_gate (
    .clk     (clk),
    .enable  (read_enable),
    .scan_en (scan_en),
    .gclk    (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (rst) begin
      host_read_data <= '0;
    end else begin
      if (access && !window_start) begin
        host_read_data <= access_write ? 32'd0 : register_data;
      end
      for (int b = 0; b < 2; b++) begin
        if (spectrum_done[b] && spectrum_request[b]) begin
          host_read_data <= spectrum_write ? 32'd0 : spectrum_read_data[b];
        end
        if (coef_done[b] && coef_request[b]) begin
          host_read_data <= coef_write ? 32'd0 : coef_read_data[b];
        end
      end
    end
  end

endmodule
