// ---------------------------------------------------------------------------
// pimc_slot.sv : stream accept, slot phases and residual queue
// ---------------------------------------------------------------------------

module pimc_slot (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        clear_done,

  input  logic [63:0] s_rx_tdata,
  input  logic        s_rx_tvalid,
  input  logic [63:0] s_tx_tdata,
  input  logic        s_tx_tvalid,
  output logic        stream_ready,

  output logic        slot_start,
  output logic [3:0]  slot_phase,
  output logic [31:0] slot_index,
  output logic [31:0] sample_count,
  output logic [63:0] rx_sample,
  output logic [63:0] tx_sample,

  input  logic        res_valid,
  input  logic [31:0] res_e0,
  input  logic [31:0] res_e1,
  input  logic        res_sat0,
  input  logic        res_sat1,
  input  logic        res_even,
  input  logic [1:0]  tag_frozen,
  input  logic [1:0]  tag_trip,

  output logic [63:0] m_res_tdata,
  output logic [7:0]  m_res_tuser,
  output logic        m_res_tvalid,
  input  logic        m_res_tready
);

  localparam logic [3:0] PHASE_IDLE = 4'hF;
  localparam int         DEPTH      = 4;

  // ---------------------------------------------------------------------------
  // Accept
  // ---------------------------------------------------------------------------
  // The port valids reach only the ready register and the few slot state
  // flops through accept. The sample words load whenever the ready is high,
  // because a source holds its valid up to the transfer, and no slot reads
  // them between phase 8 and the next accept.
  logic       both_valid;
  logic       accept;
  logic       pop;
  logic [2:0] outstanding;
  logic       engine_free;
  logic       credit;
  logic       slot_busy;

  assign both_valid = s_rx_tvalid & s_tx_tvalid;
  assign accept     = stream_ready & both_valid;
  assign pop        = m_res_tvalid & m_res_tready;

  // The engine is free in the accept cycle unless that cycle starts a slot.
  assign engine_free = (slot_phase == 4'd7) |
                       (((slot_phase == 4'd8) | (slot_phase == PHASE_IDLE)) & ~stream_ready);

  // Beats accepted and not yet sent, counted after this cycle's transfer out.
  assign credit = (outstanding < 3'(DEPTH)) | pop;

  always_ff @(posedge clk) begin
    if (rst) begin
      stream_ready <= 1'b0;
    end else begin
      stream_ready <= both_valid & engine_free & credit & clear_done;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      outstanding <= '0;
    end else if (accept && !pop) begin
      outstanding <= outstanding + 3'd1;
    end else if (pop && !accept) begin
      outstanding <= outstanding - 3'd1;
    end
  end

  // Sample words and the slot index load only in an accept cycle, so they
  // share a gate that opens with the ready register.
  logic accept_enable;
  logic accept_clk;

  assign accept_enable = rst | stream_ready;

  pimc_clock_gate u_accept_gate (
    .clk     (clk),
    .enable  (accept_enable),
    .scan_en (scan_en),
    .gclk    (accept_clk)
  );

  always_ff @(posedge accept_clk) begin
    if (stream_ready) begin
      rx_sample <= s_rx_tdata;
      tx_sample <= s_tx_tdata;
    end
  end

  // ---------------------------------------------------------------------------
  // Slot phases and sample index
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_phase <= PHASE_IDLE;
      slot_start <= 1'b0;
      slot_busy  <= 1'b0;
    end else begin
      slot_start <= accept;
      if (accept) begin
        slot_phase <= 4'd0;
        slot_busy  <= 1'b1;
      end else if (slot_phase == 4'd8) begin
        slot_phase <= PHASE_IDLE;
        slot_busy  <= 1'b0;
      end else if (slot_busy) begin
        slot_phase <= slot_phase + 4'd1;
      end
    end
  end

  always_ff @(posedge accept_clk) begin
    if (rst) begin
      slot_index <= '0;
    end else if (accept) begin
      slot_index <= sample_count;
    end
  end

  // The count moves in phase 0, well before the next accept copies it.
  logic count_enable;
  logic count_clk;

  assign count_enable = rst | slot_start;

  pimc_clock_gate u_count_gate (
    .clk     (clk),
    .enable  (count_enable),
    .scan_en (scan_en),
    .gclk    (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (rst) begin
      sample_count <= '0;
    end else if (slot_start) begin
      sample_count <= sample_count + 32'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Output queue
  // ---------------------------------------------------------------------------
  // The m_res output register holds the oldest beat and a ring of three
  // entries holds the others, so only the output register and the ring
  // pointers depend on m_res_tready. A residual enters the ring when it is
  // formed, and the monitors' flags follow into the same entry one cycle
  // later. An entry read in that cycle takes the flags from the ports.
  localparam int RING = DEPTH - 1;

  logic [RING-1:0][63:0] ring_data;
  logic [RING-1:0][2:0]  ring_status;
  logic [RING-1:0][3:0]  ring_tags;
  logic [1:0]            write_pointer;
  logic [1:0]            tag_pointer;
  logic                  tag_pending;
  logic [1:0]            read_pointer;
  logic [1:0]            ring_count;
  logic                  ring_empty;
  logic                  output_valid;
  logic [71:0]           output_entry;
  logic                  output_load;
  logic                  output_fill;
  logic [3:0]            read_tags;
  logic [2:0]            read_status;

  assign ring_empty  = ring_count == 2'd0;
  assign output_load = ~output_valid | pop;
  assign output_fill = output_load & ~ring_empty;

  // Ring writes
  logic ring_enable;
  logic ring_clk;

  assign ring_enable = rst | res_valid;

  pimc_clock_gate u_ring_gate (
    .clk     (clk),
    .enable  (ring_enable),
    .scan_en (scan_en),
    .gclk    (ring_clk)
  );

  always_ff @(posedge ring_clk) begin
    if (res_valid) begin
      ring_data[write_pointer]   <= {res_e1, res_e0};
      ring_status[write_pointer] <= {res_even, res_sat1, res_sat0};
    end
  end

  always_ff @(posedge clk) begin
    if (tag_pending) begin
      ring_tags[tag_pointer] <= {tag_trip, tag_frozen};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      tag_pointer   <= '0;
      tag_pending   <= 1'b0;
    end else begin
      tag_pending <= res_valid;
      if (res_valid) begin
        write_pointer <= (write_pointer == 2'(RING - 1)) ? 2'd0 : write_pointer + 2'd1;
        tag_pointer   <= write_pointer;
      end
    end
  end

  // Ring reads
  always_ff @(posedge clk) begin
    if (rst) begin
      read_pointer <= '0;
    end else if (output_fill) begin
      read_pointer <= (read_pointer == 2'(RING - 1)) ? 2'd0 : read_pointer + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ring_count <= '0;
    end else if (res_valid && !output_fill) begin
      ring_count <= ring_count + 2'd1;
    end else if (!res_valid && output_fill) begin
      ring_count <= ring_count - 2'd1;
    end
  end

  // The only entry can be the one whose flags are still on the ports.
  assign read_status = ring_status[read_pointer];
  assign read_tags   = (tag_pending && ring_count == 2'd1) ? {tag_trip, tag_frozen}
                                                           : ring_tags[read_pointer];

  // Output register
  always_ff @(posedge clk) begin
    if (rst) begin
      output_valid <= 1'b0;
    end else if (output_load) begin
      output_valid <= ~ring_empty;
    end
  end

  // The output word can load only while the ring holds a beat.
  logic output_enable;
  logic output_clk;

  assign output_enable = rst | ~ring_empty;

  pimc_clock_gate u_output_gate (
    .clk     (clk),
    .enable  (output_enable),
    .scan_en (scan_en),
    .gclk    (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (output_fill) begin
      output_entry <= {1'b0, read_status[2], read_tags[3:2], read_status[1:0], read_tags[1:0],
                       ring_data[read_pointer]};
    end
  end

  assign m_res_tvalid = output_valid;
  assign m_res_tdata  = output_entry[63:0];
  assign m_res_tuser  = output_entry[71:64];

endmodule
