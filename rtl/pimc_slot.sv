// ---------------------------------------------------------------------------
// pimc_slot.sv : stream accept, slot phases and residual queue
// ---------------------------------------------------------------------------

module pimc_slot (
  input  logic        clk,
  input  logic        rst,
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
  logic       accept;
  logic       engine_free_next;
  logic       pop;
  logic [2:0] outstanding;
  logic       credit;
  logic       slot_busy;

  assign accept = stream_ready & s_rx_tvalid & s_tx_tvalid;
  assign pop    = m_res_tvalid & m_res_tready;

  assign engine_free_next = (slot_phase == 4'd7) |
                            (((slot_phase == 4'd8) | (slot_phase == PHASE_IDLE)) & ~accept);

  // Beats accepted and not yet sent, counted after this cycle's transfer out.
  assign credit = (outstanding - 3'(pop)) < 3'(DEPTH);

  always_ff @(posedge clk) begin
    if (rst) begin
      stream_ready <= 1'b0;
    end else begin
      stream_ready <= s_rx_tvalid & s_tx_tvalid & engine_free_next & credit & clear_done;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding + 3'(accept) - 3'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      rx_sample <= s_rx_tdata;
      tx_sample <= s_tx_tdata;
    end
  end

  // ---------------------------------------------------------------------------
  // Slot phases and sample index
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_phase   <= PHASE_IDLE;
      slot_start   <= 1'b0;
      slot_busy    <= 1'b0;
      slot_index   <= '0;
      sample_count <= '0;
    end else begin
      slot_start <= accept;
      if (accept) begin
        slot_phase   <= 4'd0;
        slot_busy    <= 1'b1;
        slot_index   <= sample_count;
        sample_count <= sample_count + 32'd1;
      end else if (slot_phase == 4'd8) begin
        slot_phase <= PHASE_IDLE;
        slot_busy  <= 1'b0;
      end else if (slot_busy) begin
        slot_phase <= slot_phase + 4'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Residual stage
  // ---------------------------------------------------------------------------
  // One register stage carries the residuals from the branches while the
  // monitors' flags for the same sample arrive.
  logic        stage_valid;
  logic [63:0] stage_data;
  logic [1:0]  stage_sat;
  logic        stage_even;
  logic [7:0]  stage_user;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= res_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (res_valid) begin
      stage_data <= {res_e1, res_e0};
      stage_sat  <= {res_sat1, res_sat0};
      stage_even <= res_even;
    end
  end

  assign stage_user = {1'b0, stage_even, tag_trip, stage_sat, tag_frozen};

  // ---------------------------------------------------------------------------
  // Output queue
  // ---------------------------------------------------------------------------
  // Entry 0 is the m_res output register. Entries move down on a transfer,
  // and a new beat fills the first free entry.
  logic [DEPTH-1:0]       queue_valid;
  logic [DEPTH-1:0][71:0] queue_entry;
  logic [2:0]             queue_count;
  logic [2:0]             write_position;

  always_comb begin
    queue_count = '0;
    for (int i = 0; i < DEPTH; i++) begin
      queue_count = queue_count + 3'(queue_valid[i]);
    end
  end

  assign write_position = queue_count - 3'(pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_valid <= '0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        queue_valid[i] <= 3'(i) < (write_position + 3'(stage_valid));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (stage_valid && write_position == 3'(i)) begin
        queue_entry[i] <= {stage_user, stage_data};
      end else if (pop && i < DEPTH - 1) begin
        queue_entry[i] <= queue_entry[i+1];
      end
    end
  end

  assign m_res_tvalid = queue_valid[0];
  assign m_res_tdata  = queue_entry[0][63:0];
  assign m_res_tuser  = queue_entry[0][71:64];

endmodule
