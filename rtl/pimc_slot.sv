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

  always_ff @(posedge clk) begin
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

  // The count moves in phase 0, well before the next accept copies it.
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_index   <= '0;
      sample_count <= '0;
    end else begin
      if (accept) begin
        slot_index <= sample_count;
      end
      if (slot_start) begin
        sample_count <= sample_count + 32'd1;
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
  // and a new beat fills the first free entry. Both outcomes of every entry
  // are formed from registers, so m_res_tready only picks one of them.
  logic [DEPTH-1:0]       queue_valid;
  logic [DEPTH-1:0][71:0] queue_entry;
  logic [DEPTH-1:0]       valid_kept;
  logic [DEPTH-1:0]       valid_moved;
  logic [DEPTH-1:0][71:0] entry_kept;
  logic [DEPTH-1:0][71:0] entry_moved;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      logic fill_kept;
      logic fill_moved;
      logic valid_below;
      logic valid_above;
      valid_below = (i == 0) ? 1'b1 : queue_valid[(i+DEPTH-1) % DEPTH];
      valid_above = (i < DEPTH - 1) ? queue_valid[(i+1) % DEPTH] : 1'b0;
      fill_kept   = stage_valid & ~queue_valid[i] & valid_below;
      fill_moved  = stage_valid & ~valid_above & queue_valid[i];
      valid_kept[i]  = queue_valid[i] | fill_kept;
      valid_moved[i] = valid_above | fill_moved;
      entry_kept[i]  = fill_kept ? {stage_user, stage_data} : queue_entry[i];
      if (fill_moved) begin
        entry_moved[i] = {stage_user, stage_data};
      end else if (i < DEPTH - 1) begin
        entry_moved[i] = queue_entry[(i+1) % DEPTH];
      end else begin
        entry_moved[i] = queue_entry[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_valid <= '0;
    end else if (pop) begin
      queue_valid <= valid_moved;
    end else begin
      queue_valid <= valid_kept;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      queue_entry <= entry_moved;
    end else begin
      queue_entry <= entry_kept;
    end
  end

  assign m_res_tvalid = queue_valid[0];
  assign m_res_tdata  = queue_entry[0][63:0];
  assign m_res_tuser  = queue_entry[0][71:64];

endmodule
