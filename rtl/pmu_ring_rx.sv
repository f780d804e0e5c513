module pmu_ring_rx
  import pmu_pkg::RING_DEPTH, pmu_pkg::RING_INDEX_WIDTH;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_valid,
  input  logic        ring_last,
  input  logic [63:0] ring_data,
  output logic        ring_credit,
  output logic        beat_valid,
  output logic        beat_last,
  output logic [63:0] beat_data,
  input  logic        beat_pop,
  output logic        snapshot_received,
  output logic [31:0] last_drain
);

  // input buffer, written straight from the ring
  logic [64:0]            entry_q [RING_DEPTH];
  logic [RING_INDEX_WIDTH-1:0] write_index_q;
  logic [RING_INDEX_WIDTH-1:0] read_index_q;
  logic [RING_INDEX_WIDTH:0]   used_q;
  logic                   credit_q;

  always_ff @(posedge clk) begin
    if (ring_valid) begin
      entry_q[write_index_q] <= {ring_last, ring_data};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index_q <= '0;
      read_index_q <= '0;
      used_q <= '0;
      credit_q <= 1'b0;
    end else begin
      if (ring_valid) begin
        write_index_q <= (write_index_q == RING_INDEX_WIDTH'(RING_DEPTH - 1)) ? '0 : write_index_q + 1'b1;
      end
      if (beat_pop) begin
        read_index_q <= (read_index_q == RING_INDEX_WIDTH'(RING_DEPTH - 1)) ? '0 : read_index_q + 1'b1;
      end
      used_q <= used_q + {{RING_INDEX_WIDTH{1'b0}}, ring_valid} - {{RING_INDEX_WIDTH{1'b0}}, beat_pop};
      credit_q <= beat_pop;
    end
  end

  assign ring_credit = credit_q;
  assign beat_valid = (used_q != '0);
  assign beat_last = entry_q[read_index_q][64];
  assign beat_data = entry_q[read_index_q][63:0];

  // packets and drain time, seen at the ring input
  logic        arrived_q;
  logic        arrived_last_q;
  logic [2:0]  packet_q;
  logic        draining_q;
  logic [31:0] drain_cycles_q;
  logic [31:0] last_drain_q;
  logic        final_beat;

  assign final_beat = arrived_q & arrived_last_q & (packet_q == 3'd7);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrived_q <= 1'b0;
      arrived_last_q <= 1'b0;
      packet_q <= 3'd0;
      draining_q <= 1'b0;
      drain_cycles_q <= 32'd0;
      last_drain_q <= 32'd0;
    end else begin
      arrived_q <= ring_valid;
      arrived_last_q <= ring_last;
      if (arrived_q && arrived_last_q) begin
        packet_q <= packet_q + 3'd1;
      end
      if (!draining_q) begin
        draining_q <= arrived_q;
        drain_cycles_q <= 32'd1;
      end else begin
        draining_q <= ~final_beat;
        drain_cycles_q <= drain_cycles_q + 32'd1;
      end
      if (final_beat) begin
        last_drain_q <= drain_cycles_q + 32'd1;
      end
    end
  end

  assign snapshot_received = final_beat;
  assign last_drain = last_drain_q;

endmodule
