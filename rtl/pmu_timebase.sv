module pmu_timebase (
  input  logic        tref_clk,
  input  logic        tref_rst_n,
  input  logic        clk,
  output logic [63:0] time_value,
  output logic        time_valid
);

  // reference reset, both edges synchronized
  logic tref_reset_n;

  pmu_sync u_sync_reset (
    .clk (tref_clk),
    .d   (tref_rst_n),
    .q   (tref_reset_n)
  );

  // time counter on tref_clk
  // valid drops one cycle before the clear and comes back two cycles after the
  // restart, so the clk side never sees valid across the jump to zero
  logic        clear_q;
  logic        restart_q;
  logic        valid_q;
  logic [63:0] count_q;
  logic [63:0] count_next;
  logic [63:0] gray_q;

  assign count_next = clear_q ? 64'd0 : count_q + 64'd1;

  always_ff @(posedge tref_clk) begin
    clear_q <= ~tref_reset_n;
    restart_q <= clear_q;
    valid_q <= tref_reset_n & ~clear_q & ~restart_q;
    count_q <= count_next;
    gray_q <= count_next ^ (count_next >> 1);
  end

  // gray code and valid into clk
  logic [63:0] gray_sync;
  logic        valid_sync;

  for (genvar i = 0; i < 64; i++) begin : g_sync_time
    pmu_sync u_sync (
      .clk (clk),
      .d   (gray_q[i]),
      .q   (gray_sync[i])
    );
  end

  pmu_sync u_sync_valid (
    .clk (clk),
    .d   (valid_q),
    .q   (valid_sync)
  );

  // gray decode, bytes first
  logic [63:0] partial;
  logic [63:0] partial_q;
  logic        valid_partial_q;
  logic [63:0] binary;
  logic [63:0] time_q;
  logic        time_valid_q;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      partial[8*b+7] = gray_sync[8*b+7];
      for (int i = 6; i >= 0; i--) begin
        partial[8*b+i] = partial[8*b+i+1] ^ gray_sync[8*b+i];
      end
    end
  end

  // then the parity of the bytes above
  always_comb begin
    logic upper;
    upper = 1'b0;
    for (int b = 7; b >= 0; b--) begin
      for (int i = 0; i < 8; i++) begin
        binary[8*b+i] = partial_q[8*b+i] ^ upper;
      end
      upper = upper ^ partial_q[8*b];
    end
  end

  always_ff @(posedge clk) begin
    partial_q <= partial;
    valid_partial_q <= valid_sync;
    time_q <= binary;
    time_valid_q <= valid_partial_q;
  end

  assign time_value = time_q;
  assign time_valid = time_valid_q;

endmodule
