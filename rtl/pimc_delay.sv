// ---------------------------------------------------------------------------
// pimc_delay.sv : transmit delay ring in two SRAMs
// ---------------------------------------------------------------------------

module pimc_delay (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic [3:0]  slot_phase,
  input  logic [8:0]  slot_index,
  input  logic [9:0]  cfg_delay,
  input  logic [63:0] tx_sample,

  output logic [63:0] tx_delayed,
  output logic        clearing,
  output logic        clear_done
);

  // ---------------------------------------------------------------------------
  // Clearing after reset
  // ---------------------------------------------------------------------------
  logic [7:0] clear_address;

  always_ff @(posedge clk) begin
    if (rst) begin
      clearing      <= 1'b1;
      clear_done    <= 1'b0;
      clear_address <= '0;
    end else if (clearing) begin
      clear_address <= clear_address + 8'd1;
      if (clear_address == 8'hFF) begin
        clearing   <= 1'b0;
        clear_done <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Schedule
  // ---------------------------------------------------------------------------
  // x(n) is written in phase 0 at ring address n, and x(n + 1 - D) is read
  // in phase 1. D is taken at the start of the slot, and D = 512 wraps to 0.
  logic       write_phase;
  logic       read_phase;
  logic [8:0] write_address;
  logic [8:0] read_address;

  assign write_phase   = slot_phase == 4'd0;
  assign read_phase    = slot_phase == 4'd1;
  assign write_address = slot_index;

  always_ff @(posedge clk) begin
    if (write_phase) begin
      read_address <= 9'(10'(slot_index) + 10'd1 - cfg_delay);
    end
  end

  // ---------------------------------------------------------------------------
  // Ring halves
  // ---------------------------------------------------------------------------
  logic [1:0]       ram_ce;
  logic             ram_we;
  logic [1:0][7:0]  ram_address;
  logic [63:0]      ram_wdata;
  logic [1:0][63:0] ram_rdata;

  assign ram_we    = clearing | write_phase;
  assign ram_wdata = clearing ? 64'd0 : tx_sample;

  always_comb begin
    for (int half = 0; half < 2; half++) begin
      ram_ce[half] = clearing |
                     (write_phase & (write_address[0] == 1'(half))) |
                     (read_phase & (read_address[0] == 1'(half)));
      if (clearing) begin
        ram_address[half] = clear_address;
      end else if (write_phase) begin
        ram_address[half] = write_address[8:1];
      end else begin
        ram_address[half] = read_address[8:1];
      end
    end
  end

  pimc_sram_256x64 #(
    .HOLD (1'b0)
  ) u_dl0 (
    .clk   (clk),
    .rst   (rst),
    .ce    (ram_ce[0]),
    .we    (ram_we),
    .addr  (ram_address[0]),
    .wdata (ram_wdata),
    .rdata (ram_rdata[0])
  );

  pimc_sram_256x64 #(
    .HOLD (1'b0)
  ) u_dl1 (
    .clk   (clk),
    .rst   (rst),
    .ce    (ram_ce[1]),
    .we    (ram_we),
    .addr  (ram_address[1]),
    .wdata (ram_wdata),
    .rdata (ram_rdata[1])
  );

  // Read capture
  // The word is taken from the half that was read, in the cycle after the
  // read, and held until the next read. The generator reads it in phases 3
  // to 8 only. The capture register has no reset, so it keeps its load
  // condition behind the gate and holds through the reset cycles.
  logic read_pending;
  logic capture_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= read_phase & ~clearing;
    end
  end

  pimc_clock_gate u_capture_gate (
    .clk     (clk),
    .enable  (rst | read_pending),
    .scan_en (scan_en),
    .gclk    (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    if (read_pending) begin
      tx_delayed <= read_address[0] ? ram_rdata[1] : ram_rdata[0];
    end
  end

endmodule
