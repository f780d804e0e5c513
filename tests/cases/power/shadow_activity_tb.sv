`timescale 1ns/1ps

module shadow_activity_tb;
  import pmu_pkg::GROUPS, pmu_pkg::COUNTERS, pmu_pkg::COUNT_WIDTH;

  localparam int SIZE = COUNTERS / GROUPS;
  localparam int STAGES = SIZE / 2;

  pmu_tile_tb bench ();

  logic [GROUPS-1:0] enable;
  logic [GROUPS-1:0] load;
  logic [GROUPS-1:0] reset;
  logic [GROUPS-1:0] shift;
  logic [GROUPS-1:0] acc_enable;
  logic [GROUPS-1:0] gated_clock;
  logic [SIZE*COUNT_WIDTH-1:0] shadows [GROUPS];
  logic [SIZE*COUNT_WIDTH-1:0] previous [GROUPS];
  logic [SIZE-1:0] upper_enable [GROUPS];
  logic [SIZE-1:0] upper_carry [GROUPS];
  logic [SIZE-1:0] upper_load [GROUPS];
  logic [SIZE-1:0] upper_reset [GROUPS];
  logic [SIZE-1:0] upper_clock [GROUPS];
  logic ring_shift;
  logic header_beat;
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
  int drains;
  int ring_shifts;
  int shared_shifts;
  int lost_shifts;
  int upper_open [GROUPS];
  int upper_pulses [GROUPS];
  int upper_carries [GROUPS];
  int upper_loads [GROUPS];
  int upper_resets [GROUPS];
  int upper_idle [GROUPS];
  int upper_unknown [GROUPS];
  int upper_outside [GROUPS];
  int upper_missed [GROUPS];

  // probes into the tile, read only
  assign ring_shift = bench.dut.u_ring.shift;
  assign header_beat = bench.dut.u_ring.send_own && bench.dut.u_ring.own_index == '0;
  assign scan_en = bench.dut.scan_en;

`define PROBE_GROUP(g) \
  assign enable[g] = bench.dut.u_group``g.shadow_enable; \
  assign load[g] = bench.dut.u_group``g.load_q; \
  assign reset[g] = bench.dut.u_group``g.rst_q; \
  assign shift[g] = bench.dut.u_group``g.shift; \
  assign acc_enable[g] = bench.dut.u_group``g.acc_enable; \
  assign gated_clock[g] = bench.dut.u_group``g.shadow_clk; \
  for (genvar j = 0; j < SIZE; j++) begin : g_slice``g \
    assign shadows[g][COUNT_WIDTH*j +: COUNT_WIDTH] = bench.dut.u_group``g.shadow[j]; \
    assign upper_enable[g][j] = bench.dut.u_group``g.g_slice[j].u_slice.u_upper_gate.enable; \
    assign upper_carry[g][j] = bench.dut.u_group``g.g_slice[j].u_slice.carry; \
    assign upper_load[g][j] = bench.dut.u_group``g.g_slice[j].u_slice.load_q; \
    assign upper_reset[g][j] = bench.dut.u_group``g.g_slice[j].u_slice.rst; \
    assign upper_clock[g][j] = bench.dut.u_group``g.g_slice[j].u_slice.upper_clk; \
    always @(posedge upper_clock[g][j]) \
      if (upper_clock[g][j] === 1'b1) \
        upper_pulses[g]++; \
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
    drains = 0;
    ring_shifts = 0;
    shared_shifts = 0;
    lost_shifts = 0;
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
      upper_open[g] = 0;
      upper_pulses[g] = 0;
      upper_carries[g] = 0;
      upper_loads[g] = 0;
      upper_resets[g] = 0;
      upper_idle[g] = 0;
      upper_unknown[g] = 0;
      upper_outside[g] = 0;
      upper_missed[g] = 0;
    end
  end

  // The gate's latch holds the enable of the low phase, so the value read at
  // the rising edge, before this edge's updates, decides whether it pulses.
  always @(posedge bench.clk) begin
    cycles++;
    if (header_beat === 1'b1)
      drains++;
    if (ring_shift === 1'b1)
      ring_shifts++;
    if ($countones(shift) > 1)
      shared_shifts++;
    if (ring_shift === 1'b1 && $countones(shift) == 0)
      lost_shifts++;
    if (ring_shift === 1'b0 && $countones(shift) != 0)
      lost_shifts++;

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
        else if (shift[g] === 1'b1)
          shifts[g]++;
        else
          idle[g]++;
      end

      for (int j = 0; j < SIZE; j++) begin
        if (upper_enable[g][j] !== 1'b0 && upper_enable[g][j] !== 1'b1)
          upper_unknown[g]++;
        if (upper_enable[g][j] === 1'b1 || scan_en === 1'b1) begin
          upper_open[g]++;
          if (acc_enable[g] !== 1'b1)
            upper_outside[g]++;
          if (upper_reset[g][j] === 1'b1)
            upper_resets[g]++;
          else if (upper_load[g][j] === 1'b1)
            upper_loads[g]++;
          else if (upper_carry[g][j] === 1'b1)
            upper_carries[g]++;
          else
            upper_idle[g]++;
        end else if (upper_carry[g][j] === 1'b1 || upper_load[g][j] === 1'b1 || upper_reset[g][j] === 1'b1) begin
          upper_missed[g]++;
        end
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
    int upper_open_sum;
    int carry_sum;
    int upper_load_sum;
    int upper_reset_sum;
    int failures;

    open_sum = 0;
    move_sum = 0;
    changed_sum = 0;
    bits_sum = 0;
    upper_open_sum = 0;
    carry_sum = 0;
    upper_load_sum = 0;
    upper_reset_sum = 0;
    failures = 0;

    // shadow gates
    for (int g = 0; g < GROUPS; g++) begin
      $display("SHADOW group %0d cycles %0d open %0d pulses %0d reset %0d loads %0d shifts %0d idle %0d unknown %0d changed %0d bits %0d",
               g, cycles, open[g], pulses[g], resets[g], loads[g], shifts[g], idle[g], unknown[g], changed[g], bits[g]);
      open_sum += open[g];
      move_sum += loads[g] + shifts[g];
      changed_sum += changed[g];
      bits_sum += bits[g];
    end
    $display("SHADOW tile cycles %0d open %0d moves %0d changed %0d bits %0d time_ns %0.3f",
             cycles, open_sum, move_sum, changed_sum, bits_sum, $realtime);
    if (open_sum > 0 && cycles > 0)
      $display("SHADOW share open %0.1f%% of cycles, moving %0.1f%% of open cycles, changing %0.1f%% of open cycles",
               100.0 * open_sum / (GROUPS * cycles), 100.0 * move_sum / open_sum, 100.0 * changed_sum / open_sum);
    $display("SHADOW drain drains %0d ring_shifts %0d shifts_per_group_per_drain %0d shared %0d lost %0d",
             drains, ring_shifts, STAGES, shared_shifts, lost_shifts);

    // upper accumulator gates, summed over the counters of each group
    for (int g = 0; g < GROUPS; g++) begin
      $display("SHADOW upper group %0d edges %0d open %0d pulses %0d carry %0d load %0d reset %0d idle %0d missed %0d unknown %0d outside %0d share %0.2f%%",
               g, SIZE * cycles, upper_open[g], upper_pulses[g], upper_carries[g], upper_loads[g], upper_resets[g],
               upper_idle[g], upper_missed[g], upper_unknown[g], upper_outside[g], cycles > 0 ? 100.0 * upper_open[g] / (SIZE * cycles) : 0.0);
      upper_open_sum += upper_open[g];
      carry_sum += upper_carries[g];
      upper_load_sum += upper_loads[g];
      upper_reset_sum += upper_resets[g];
    end
    if (upper_open_sum > 0 && cycles > 0)
      $display("SHADOW upper share open %0.2f%% of edges, of open edges carry %0.1f%% load %0.1f%% reset %0.1f%%",
               100.0 * upper_open_sum / (COUNTERS * cycles), 100.0 * carry_sum / upper_open_sum,
               100.0 * upper_load_sum / upper_open_sum, 100.0 * upper_reset_sum / upper_open_sum);

    // rules
    if (cycles == 0 || drains == 0) begin
      $display("SHADOW FAIL no cycles or no drain were counted");
      failures++;
    end
    if (shared_shifts != 0 || lost_shifts != 0) begin
      $display("SHADOW FAIL %0d edges shift more than one group, and %0d shift no group or a group without the ring",
               shared_shifts, lost_shifts);
      failures++;
    end
    for (int g = 0; g < GROUPS; g++) begin
      if (open[g] == 0 || pulses[g] != open[g]) begin
        $display("SHADOW FAIL group %0d shadow gate pulses %0d against %0d open edges", g, pulses[g], open[g]);
        failures++;
      end
      if (idle[g] != 0) begin
        $display("SHADOW FAIL group %0d shadow gate open on %0d edges without its own load, shift or reset", g, idle[g]);
        failures++;
      end
      if (shifts[g] != drains * STAGES) begin
        $display("SHADOW FAIL group %0d shifted %0d times in %0d drains, not %0d", g, shifts[g], drains, drains * STAGES);
        failures++;
      end
      if (upper_open[g] == 0 || upper_pulses[g] != upper_open[g]) begin
        $display("SHADOW FAIL group %0d upper gate pulses %0d against %0d open edges", g, upper_pulses[g], upper_open[g]);
        failures++;
      end
      if (upper_missed[g] != 0) begin
        $display("SHADOW FAIL group %0d upper gates closed on %0d edges with a carry, load or reset", g, upper_missed[g]);
        failures++;
      end
      if (upper_loads[g] != SIZE * loads[g] || upper_resets[g] != SIZE * resets[g]) begin
        $display("SHADOW FAIL group %0d upper gates opened for %0d loads and %0d resets, not %0d and %0d",
                 g, upper_loads[g], upper_resets[g], SIZE * loads[g], SIZE * resets[g]);
        failures++;
      end
      if (upper_idle[g] != 0) begin
        $display("SHADOW FAIL group %0d upper gates open on %0d edges without a carry, load or reset", g, upper_idle[g]);
        failures++;
      end
      if (upper_outside[g] != 0) begin
        $display("SHADOW FAIL group %0d upper gates open on %0d edges while the accumulator gate is closed", g, upper_outside[g]);
        failures++;
      end
    end
    if (failures == 0)
      $display("SHADOW PASS");
    else
      $display("SHADOW FAIL %0d rules failed", failures);
  end

endmodule
