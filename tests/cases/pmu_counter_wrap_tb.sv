`timescale 1ns/1ps

module pmu_counter_wrap_tb;

  localparam int WIDTH = 10;

  logic clk;
  logic rst;
  logic load;
  logic [1:0] inc;
  logic [WIDTH-1:0] count;
  logic carry;
  logic wrap;
  logic upper_clk;
  logic upper_enable;

  // the upper bits' clock gate, as the slice enables it
  always_latch begin
    if (!clk)
      upper_enable = carry | load | rst;
  end

  assign upper_clk = clk & upper_enable;

  pmu_counter #(.WIDTH(WIDTH)) dut (
    .clk(clk),
    .upper_clk(upper_clk),
    .rst(rst),
    .load(load),
    .inc(inc),
    .count(count),
    .carry(carry),
    .wrap(wrap)
  );

  logic [WIDTH-1:0] expected_count;
  logic expected_wrap;
  bit checking;
  int errors;
  int wraps;
  int loads_on_wrap;
  int cycle;

  initial begin
    clk = 1'b0;
    forever #1 clk = ~clk;
  end

  // model, updated on the same edge as the counter
  always @(posedge clk) begin
    logic [WIDTH:0] sum;
    cycle++;
    if (checking && (count !== expected_count || wrap !== expected_wrap)) begin
      errors++;
      $display("BENCH FAIL cycle %0d: count %0d wrap %b, expected %0d wrap %b", cycle, count, wrap, expected_count,
               expected_wrap);
    end
    if (wrap === 1'b1 && load === 1'b1)
      loads_on_wrap++;
    if (rst) begin
      expected_count = '0;
      expected_wrap = 1'b0;
      checking = 1'b1;
    end else if (load) begin
      expected_count = WIDTH'(inc);
      expected_wrap = 1'b0;
    end else begin
      sum = {1'b0, expected_count} + (WIDTH + 1)'(inc);
      expected_count = sum[WIDTH-1:0];
      expected_wrap = sum[WIDTH];
      if (sum[WIDTH])
        wraps++;
    end
  end

  task automatic drive(int cycles, int load_chance, int reset_chance, bit peak);
    repeat (cycles) begin
      @(negedge clk);
      inc = peak ? 2'd3 : 2'($urandom_range(0, 3));
      load = ($urandom_range(0, 99) < load_chance);
      rst = ($urandom_range(0, 99) < reset_chance);
    end
  endtask

  initial begin
    errors = 0;
    wraps = 0;
    loads_on_wrap = 0;
    cycle = 0;
    checking = 1'b0;
    expected_count = '0;
    expected_wrap = 1'b0;
    rst = 1'b1;
    load = 1'b0;
    inc = 2'd0;
    repeat (3) @(negedge clk);
    rst = 1'b0;

    // free running, wrapping many times
    drive(8000, 0, 0, 1'b0);

    // restart by load, also in the cycle after a wrap
    drive(2000, 3, 0, 1'b0);
    for (int n = 0; n < 40; n++) begin
      drive(1, 0, 0, 1'b1);
      while (!expected_wrap) begin
        @(negedge clk);
        inc = 2'd3;
        load = 1'b0;
      end
      load = 1'b1;
      inc = 2'($urandom_range(0, 3));
    end

    // reset over a wrap and with load
    drive(1000, 5, 2, 1'b0);
    drive(200, 50, 10, 1'b1);

    @(negedge clk);
    load = 1'b0;
    rst = 1'b0;
    repeat (2) @(negedge clk);
    if (wraps < 50 || loads_on_wrap < 20) begin
      errors++;
      $display("BENCH FAIL %0d wraps, %0d loads on a wrap", wraps, loads_on_wrap);
    end
    if (errors != 0) begin
      $display("BENCH FAIL %0d errors", errors);
      $error("bench failed");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

  initial begin
    #100000;
    $display("BENCH FAIL watchdog");
    $error("watchdog");
    $finish;
  end

endmodule
