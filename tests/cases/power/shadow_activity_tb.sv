`timescale 1ns/1ps

module shadow_activity_tb;
  import pmu_pkg::GROUPS, pmu_pkg::COUNTERS, pmu_pkg::COUNT_WIDTH;

  localparam int SIZE = COUNTERS / GROUPS;

  pmu_tile_tb bench ();

  logic [GROUPS-1:0] enable;
  logic [GROUPS-1:0] load;
  logic [GROUPS-1:0] reset;
  logic [GROUPS-1:0] gated_clock;
  logic [SIZE*COUNT_WIDTH-1:0] shadows [GROUPS];
  logic [SIZE*COUNT_WIDTH-1:0] previous [GROUPS];
  logic shift;
  logic scan_en;

  int cycles;
  int open [GROUPS];
  int pulses [GROUPS];
  int resets [GROUPS];
  int loads [GROUPS];
  int shifts [GROUPS];
  int idle [GROUPS];
  int unknown [GROUPS];
  int changed [GROUPS];
  longint bits [GROUPS];

  // probes into the tile, read only
  assign shift = bench.dut.shift;
  assign scan_en = bench.dut.scan_en;

`define PROBE_GROUP(g) \
  assign enable[g] = bench.dut.u_group``g.shadow_enable; \
  assign load[g] = bench.dut.u_group``g.load_q; \
  assign reset[g] = bench.dut.u_group``g.rst_q; \
  assign gated_clock[g] = bench.dut.u_group``g.shadow_clk; \
  for (genvar j = 0; j < SIZE; j++) begin : g_shadow``g \
    assign shadows[g][COUNT_WIDTH*j +: COUNT_WIDTH] = bench.dut.u_group``g.shadow[j]; \
  end

  `PROBE_GROUP(0)
  `PROBE_GROUP(1)
  `PROBE_GROUP(2)
  `PROBE_GROUP(3)
  `PROBE_GROUP(4)
  `PROBE_GROUP(5)
  `PROBE_GROUP(6)
  `PROBE_GROUP(7)

  initial begin
    cycles = 0;
    for (int g = 0; g < GROUPS; g++) begin
      open[g] = 0;
      pulses[g] = 0;
      resets[g] = 0;
      loads[g] = 0;
      shifts[g] = 0;
      idle[g] = 0;
      unknown[g] = 0;
      changed[g] = 0;
      bits[g] = 0;
    end
  end

  // The gate's latch holds the enable of the low phase, so the value read at
  // the rising edge, before this edge's updates, decides whether it pulses.
  always @(posedge bench.clk) begin
    cycles++;
    for (int g = 0; g < GROUPS; g++) begin
      previous[g] = shadows[g];
      if (enable[g] !== 1'b0 && enable[g] !== 1'b1)
        unknown[g]++;
      if (enable[g] === 1'b1 || scan_en === 1'b1) begin
        open[g]++;
        if (reset[g] === 1'b1)
          resets[g]++;
        else if (load[g] === 1'b1)
          loads[g]++;
        else if (shift === 1'b1)
          shifts[g]++;
        else
          idle[g]++;
      end
    end
  end

  // shadows after the edge
  always @(negedge bench.clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      if (shadows[g] !== previous[g]) begin
        changed[g]++;
        bits[g] += $countones(shadows[g] ^ previous[g]);
      end
    end
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_pulse
    always @(posedge gated_clock[g])
      if (gated_clock[g] === 1'b1)
        pulses[g]++;
  end

  final begin
    int open_sum;
    int move_sum;
    int changed_sum;
    longint bits_sum;
    bit consistent;
    open_sum = 0;
    move_sum = 0;
    changed_sum = 0;
    bits_sum = 0;
    consistent = cycles > 0;
    for (int g = 0; g < GROUPS; g++) begin
      $display("SHADOW group %0d cycles %0d open %0d pulses %0d reset %0d loads %0d shifts %0d idle %0d unknown %0d changed %0d bits %0d",
               g, cycles, open[g], pulses[g], resets[g], loads[g], shifts[g], idle[g], unknown[g], changed[g], bits[g]);
      open_sum += open[g];
      move_sum += loads[g] + shifts[g];
      changed_sum += changed[g];
      bits_sum += bits[g];
      if (pulses[g] != open[g] || open[g] == 0)
        consistent = 1'b0;
    end
    $display("SHADOW tile cycles %0d open %0d moves %0d changed %0d bits %0d time_ns %0.3f",
             cycles, open_sum, move_sum, changed_sum, bits_sum, $realtime);
    if (open_sum > 0)
      $display("SHADOW share open %0.1f%% of cycles, moving %0.1f%% of open cycles, changing %0.1f%% of open cycles",
               100.0 * open_sum / (GROUPS * cycles), 100.0 * move_sum / open_sum, 100.0 * changed_sum / open_sum);
    if (consistent)
      $display("SHADOW PASS");
    else
      $display("SHADOW FAIL gate pulses and enables disagree, or nothing was counted");
  end

endmodule
