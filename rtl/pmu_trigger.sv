module pmu_trigger (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        trig_in,
  input  logic        trig_enable,
  input  logic        timer_enable,
  input  logic [31:0] interval,
  input  logic        software_trigger,
  input  logic        snapshot_received,
  input  logic [63:0] time_value,
  input  logic        time_valid,
  output logic [7:0]  tile_take,
  output logic [7:0]  tile_skip,
  output logic        in_flight,
  output logic [63:0] take_time,
  output logic        take_time_valid,
  output logic [31:0] take_number,
  output logic [31:0] snap_count,
  output logic [31:0] skip_count,
  output logic        skip_event
);

  // interval timer
  logic [31:0] remaining_q;
  logic        timer_q;
  logic        expiry;

  assign expiry = timer_enable & (remaining_q[31:1] == 31'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      remaining_q <= 32'd0;
      timer_q <= 1'b0;
    end else begin
      timer_q <= expiry;
      if (!timer_enable || expiry) begin
        remaining_q <= interval;
      end else begin
        remaining_q <= remaining_q - 32'd1;
      end
    end
  end

  // decision
  // trig_in goes straight into the decision registers, one pair per tile, so
  // that the shadows load four edges after the pin in every tile
  logic       in_flight_q;
  logic       trigger;
  logic       take;
  logic       skip;
  logic [7:0] tile_take_q;
  logic [7:0] tile_skip_q;
  logic       take_q;
  logic       skip_q;

  assign trigger = trig_enable & (trig_in | software_trigger | timer_q);
  assign take = trigger & ~in_flight_q;
  assign skip = trigger & in_flight_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_take_q <= 8'd0;
      tile_skip_q <= 8'd0;
      take_q <= 1'b0;
      skip_q <= 1'b0;
      in_flight_q <= 1'b0;
    end else begin
      tile_take_q <= {8{take}};
      tile_skip_q <= {8{skip}};
      take_q <= take;
      skip_q <= skip;
      in_flight_q <= take | (in_flight_q & ~snapshot_received);
    end
  end

  // snapshot tag
  // sampled while idle, so it holds the values of the decision edge
  logic [63:0] take_time_q;
  logic        take_time_valid_q;
  logic [31:0] take_number_q;
  logic [31:0] snap_count_q;
  logic [31:0] skip_count_q;

  always_ff @(posedge clk) begin
    if (!in_flight_q) begin
      take_time_q <= time_value;
      take_time_valid_q <= time_valid;
      take_number_q <= snap_count_q;
    end
  end

  // counts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snap_count_q <= 32'd0;
      skip_count_q <= 32'd0;
    end else begin
      snap_count_q <= snap_count_q + {31'd0, take_q};
      skip_count_q <= skip_count_q + {31'd0, skip_q & ~&skip_count_q};
    end
  end

  assign tile_take = tile_take_q;
  assign tile_skip = tile_skip_q;
  assign in_flight = in_flight_q;
  assign take_time = take_time_q;
  assign take_time_valid = take_time_valid_q;
  assign take_number = take_number_q;
  assign snap_count = snap_count_q;
  assign skip_count = skip_count_q;
  assign skip_event = skip_q;

endmodule
