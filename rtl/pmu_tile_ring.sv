module pmu_tile_ring
  import pmu_pkg::GROUPS, pmu_pkg::BEAT_WIDTH, pmu_pkg::RING_DEPTH, pmu_pkg::RING_INDEX_WIDTH, pmu_pkg::RING_COUNT_WIDTH;
#(
  parameter int COUNTERS = pmu_pkg::COUNTERS
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  start,
  input  logic [BEAT_WIDTH-1:0] header,
  input  logic [BEAT_WIDTH-1:0] group_heads [GROUPS],
  output logic [GROUPS-1:0]     group_shift,
  output logic                  draining,
  input  logic                  ring_in_valid,
  input  logic                  ring_in_last,
  input  logic [BEAT_WIDTH-1:0] ring_in_data,
  output logic                  ring_in_credit,
  output logic                  ring_out_valid,
  output logic                  ring_out_last,
  output logic [BEAT_WIDTH-1:0] ring_out_data,
  input  logic                  ring_out_credit
);

  localparam int BEATS = COUNTERS / 2;
  localparam int INDEX_WIDTH = 6;
  localparam int STAGES = COUNTERS / (2 * GROUPS);
  localparam int STAGE_WIDTH = $clog2(STAGES + 1);

  typedef enum logic [1:0] {
    BOUNDARY,
    OWN,
    UPSTREAM
  } mode_t;

  mode_t mode_q;
  logic [BEAT_WIDTH-1:0] buffer_data [RING_DEPTH];
  logic buffer_last [RING_DEPTH];
  logic [RING_INDEX_WIDTH-1:0] write_index;
  logic [RING_INDEX_WIDTH-1:0] read_index;
  logic [RING_COUNT_WIDTH-1:0] buffer_count;
  logic head_valid;
  logic [BEAT_WIDTH-1:0] head_data;
  logic head_last;
  logic credit_in_q;
  logic [RING_COUNT_WIDTH-1:0] credit_count;
  logic credit_ok;
  logic [INDEX_WIDTH-1:0] own_index;
  logic own_pending;
  logic own_last;
  logic out_own_q;
  logic send_own;
  logic forward;
  logic send;
  logic shift;
  logic [GROUPS-1:0] group_q;
  logic [STAGE_WIDTH-1:0] stage_q;
  logic [BEAT_WIDTH-1:0] chain_head;

  // input buffer, written straight from the ring
  always_ff @(posedge clk) begin
    if (ring_in_valid) begin
      buffer_data[write_index] <= ring_in_data;
      buffer_last[write_index] <= ring_in_last;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_index <= '0;
      read_index <= '0;
      buffer_count <= '0;
    end else begin
      write_index <= write_index + RING_INDEX_WIDTH'(ring_in_valid);
      read_index <= read_index + RING_INDEX_WIDTH'(forward);
      buffer_count <= buffer_count + RING_COUNT_WIDTH'(ring_in_valid) - RING_COUNT_WIDTH'(forward);
    end
  end

  assign head_valid = buffer_count != '0;
  assign head_data = buffer_data[read_index];
  assign head_last = buffer_last[read_index];

  // one credit back upstream for each beat that leaves the buffer
  always_ff @(posedge clk) begin
    if (rst)
      ring_in_credit <= 1'b0;
    else
      ring_in_credit <= forward;
  end

  // credits toward the downstream node
  // a returned credit is spent in the cycle after it reaches the pin, which keeps the round trip of a
  // hop at four cycles, the depth of the buffer
  always_ff @(posedge clk) begin
    if (rst)
      credit_in_q <= 1'b0;
    else
      credit_in_q <= ring_out_credit;
  end

  always_ff @(posedge clk) begin
    if (rst)
      credit_count <= RING_COUNT_WIDTH'(RING_DEPTH);
    else
      credit_count <= credit_count + RING_COUNT_WIDTH'(credit_in_q) - RING_COUNT_WIDTH'(send);
  end

  assign credit_ok = credit_count != '0 || credit_in_q;

  // own packet
  assign own_pending = draining && own_index == '0;
  assign own_last = own_index == INDEX_WIDTH'(BEATS);

  always_comb begin
    send_own = 1'b0;
    forward = 1'b0;
    case (mode_q)
      BOUNDARY: begin
        if (own_pending)
          send_own = credit_ok;
        else
          forward = credit_ok & head_valid;
      end
      OWN:
        send_own = credit_ok;
      UPSTREAM:
        forward = credit_ok & head_valid;
      default: begin
        send_own = 1'b0;
        forward = 1'b0;
      end
    endcase
  end

  assign send = send_own | forward;
  assign shift = send_own && own_index != '0;
  assign group_shift = group_q & {GROUPS{shift}};

  // group being drained, one-hot, and its chain stage
  always_ff @(posedge clk) begin
    if (rst || start) begin
      group_q <= GROUPS'(1);
      stage_q <= '0;
    end else if (shift && stage_q == STAGE_WIDTH'(STAGES - 1)) begin
      group_q <= {group_q[GROUPS-2:0], group_q[GROUPS-1]};
      stage_q <= '0;
    end else if (shift) begin
      stage_q <= stage_q + 1'b1;
    end
  end

  always_comb begin
    chain_head = '0;
    for (int g = 0; g < GROUPS; g++)
      chain_head = chain_head | (group_heads[g] & {BEAT_WIDTH{group_q[g]}});
  end

  always_ff @(posedge clk) begin
    if (rst)
      mode_q <= BOUNDARY;
    else if (send_own && own_last)
      mode_q <= BOUNDARY;
    else if (send_own)
      mode_q <= OWN;
    else if (forward && head_last)
      mode_q <= BOUNDARY;
    else if (forward)
      mode_q <= UPSTREAM;
  end

  always_ff @(posedge clk) begin
    if (rst)
      own_index <= '0;
    else if (start)
      own_index <= '0;
    else if (send_own)
      own_index <= own_index + 1'b1;
  end

  // draining until the last own beat has been sent
  always_ff @(posedge clk) begin
    if (rst)
      draining <= 1'b0;
    else if (start)
      draining <= 1'b1;
    else if (ring_out_valid && ring_out_last && out_own_q)
      draining <= 1'b0;
  end

  // output register
  always_ff @(posedge clk) begin
    if (rst) begin
      ring_out_valid <= 1'b0;
      ring_out_last <= 1'b0;
      out_own_q <= 1'b0;
    end else begin
      ring_out_valid <= send;
      ring_out_last <= send_own ? own_last : forward & head_last;
      out_own_q <= send_own;
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      ring_out_data <= '0;
    else if (send_own)
      ring_out_data <= own_index == '0 ? header : chain_head;
    else if (forward)
      ring_out_data <= head_data;
  end

endmodule
