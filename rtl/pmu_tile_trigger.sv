module pmu_tile_trigger
  import pmu_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      trig,
  input  logic                      trig_skip,
  input  logic                      draining,
  input  logic                      wrap,
  output logic                      take,
  output logic                      load_q,
  output logic [SEQUENCE_WIDTH-1:0] sequence_number,
  output logic [SKIP_WIDTH-1:0]     skip_count,
  output logic                      overflow,
  output logic [SEQUENCE_WIDTH-1:0] header_sequence,
  output logic [SKIP_WIDTH-1:0]     header_skip,
  output logic                      header_overflow
);

  logic trig_q;
  logic trig_skip_q;
  logic draining_q;
  logic busy;
  logic skip;

  // t2 at the tile edge
  always_ff @(posedge clk) begin
    if (rst) begin
      trig_q <= 1'b0;
      trig_skip_q <= 1'b0;
      draining_q <= 1'b0;
    end else begin
      trig_q <= trig;
      trig_skip_q <= trig_skip;
      draining_q <= draining;
    end
  end

  // take or skip
  // draining_q covers a trigger in the cycle in which the last own beat is still on the ring output
  assign busy = draining | draining_q | load_q;
  assign take = trig_q & !trig_skip_q & !busy;
  assign skip = trig_skip_q | (trig_q & busy);

  // t3 copy for the header and the ring node
  always_ff @(posedge clk) begin
    if (rst)
      load_q <= 1'b0;
    else
      load_q <= take;
  end

  // header fields, copied and cleared on the load edge
  // a wrap seen in the load cycle comes from an add before the load edge, so it joins this header
  always_ff @(posedge clk) begin
    if (rst) begin
      header_sequence <= '0;
      header_skip <= '0;
      header_overflow <= 1'b0;
    end else if (load_q) begin
      header_sequence <= sequence_number;
      header_skip <= skip_count;
      header_overflow <= overflow | wrap;
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      sequence_number <= '0;
    else if (load_q)
      sequence_number <= sequence_number + 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst)
      skip_count <= '0;
    else if (load_q)
      skip_count <= SKIP_WIDTH'(skip);
    else if (skip && skip_count != '1)
      skip_count <= skip_count + 1'b1;
  end

  // overflow since the last load
  always_ff @(posedge clk) begin
    if (rst)
      overflow <= 1'b0;
    else if (load_q)
      overflow <= 1'b0;
    else if (wrap)
      overflow <= 1'b1;
  end

endmodule
