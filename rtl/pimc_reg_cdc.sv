// ---------------------------------------------------------------------------
// pimc_reg_cdc.sv : register port front end and clock crossing
// ---------------------------------------------------------------------------

module pimc_reg_cdc (
  // register port, reg_clk domain
  input  logic        reg_clk,
  input  logic        reg_rst,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // access side, clk domain
  input  logic        clk,
  input  logic        rst,
  input  logic        clear_done,
  output logic        host_valid,
  output logic        host_write,
  output logic [11:0] host_address,
  output logic [31:0] host_write_data,
  input  logic        host_done,
  input  logic [31:0] host_read_data
);

  // ---------------------------------------------------------------------------
  // Front end, reg_clk
  // ---------------------------------------------------------------------------
  logic        pending;
  logic        cross_request;
  logic        ack_seen;
  logic        held_write;
  logic [11:0] held_address;
  logic [31:0] held_write_data;
  logic        held_sequence;
  logic        clock_ack;
  logic [31:0] held_read_data;
  logic        done_sequence;
  logic        done_sequence_seen;
  logic        raise;
  logic        accept;

  pimc_sync u_ack_sync (
    .clk (reg_clk),
    .d   (clock_ack),
    .q   (ack_seen)
  );

  pimc_sync u_sequence_sync (
    .clk (reg_clk),
    .d   (done_sequence),
    .q   (done_sequence_seen)
  );

  // A request that is still pending after a register reset raises the
  // crossing request again with the fields it was accepted with. No request
  // is accepted during the reset, because the sequence bit of an access that
  // the reset cut may not have crossed back yet.
  assign raise  = reg_req & ~reg_ack & ~cross_request & ~ack_seen;
  assign accept = raise & ~pending & ~reg_rst;

  // The pending flag has no reset, so that it survives a register reset. It
  // clears in any cycle with reg_req low, which the host gives after power-up.
  always_ff @(posedge reg_clk) begin
    pending <= reg_req & (pending | accept);
  end

  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      cross_request <= 1'b0;
      reg_ack       <= 1'b0;
      reg_rdata     <= '0;
    end else begin
      if (raise) begin
        cross_request <= 1'b1;
      end else if (cross_request && ack_seen) begin
        cross_request <= 1'b0;
        if (reg_req && pending) begin
          reg_ack   <= 1'b1;
          reg_rdata <= held_read_data;
        end
      end else if (reg_ack && !reg_req) begin
        reg_ack <= 1'b0;
      end
    end
  end

  // Held fields keep their value through either reset, because the other
  // domain may still be sampling them.
  always_ff @(posedge reg_clk) begin
    if (accept) begin
      held_write      <= reg_we;
      held_address    <= reg_addr;
      held_write_data <= reg_wdata;
      held_sequence   <= ~done_sequence_seen;
    end
  end

  // ---------------------------------------------------------------------------
  // Access side, clk
  // ---------------------------------------------------------------------------
  logic request_seen;
  logic busy;
  logic done_valid;
  logic free;
  logic repeated;
  logic start;
  logic ack_only;

  pimc_sync u_request_sync (
    .clk (clk),
    .d   (cross_request),
    .q   (request_seen)
  );

  // A request whose sequence bit matches the last access performed was
  // raised again by the front end, and is acknowledged without access.
  assign free     = request_seen & ~clock_ack & ~busy & clear_done;
  assign repeated = done_valid & (held_sequence == done_sequence);
  assign start    = free & ~repeated;
  assign ack_only = free & repeated;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy            <= 1'b0;
      done_valid      <= 1'b0;
      done_sequence   <= 1'b0;
      host_valid      <= 1'b0;
      host_write      <= 1'b0;
      host_address    <= '0;
      host_write_data <= '0;
    end else begin
      host_valid <= start;
      if (start) begin
        busy            <= 1'b1;
        done_valid      <= 1'b1;
        done_sequence   <= held_sequence;
        host_write      <= held_write;
        host_address    <= held_address;
        host_write_data <= held_write_data;
      end else if (host_done) begin
        busy <= 1'b0;
      end
    end
  end

  // The acknowledge level clears itself whenever the request is low, so it
  // needs no reset, and a reset of clk alone never repeats an access.
  always_ff @(posedge clk) begin
    clock_ack <= request_seen & (clock_ack | host_done | ack_only);
  end

  always_ff @(posedge clk) begin
    if (host_done) begin
      held_read_data <= host_read_data;
    end
  end

endmodule
