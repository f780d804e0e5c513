module record_ram_check (
  input logic        rst_n,
  input logic        scan_en,
  input logic        write_enable,
  input logic [6:0]  write_address,
  input logic [63:0] write_data,
  input logic        read_enable,
  input logic [6:0]  read_address
);

  logic clk;
  logic [63:0] read_data;
  logic [63:0] ungated_read_data;
  logic start = 1'b1;
  logic [127:0] word_equal;

  formal_clock u_clock (
    .clk(clk)
  );

  pmu_record_ram u_ram (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .write_enable(write_enable),
    .write_address(write_address),
    .write_data(write_data),
    .read_enable(read_enable),
    .read_address(read_address),
    .read_data(read_data)
  );

  // the same macro with both clock pins on the ungated clock
  fakeregfile_128x64 u_ungated (
    .wclk(clk),
    .rclk(clk),
    .wen_in(write_enable),
    .ren_in(read_enable),
    .waddr_in(write_address),
    .raddr_in(read_address),
    .wdata_in(write_data),
    .wmask_in({64{1'b1}}),
    .rdata_out(ungated_read_data)
  );

  always_ff @(posedge clk)
    start <= 1'b0;

  for (genvar i = 0; i < 128; i++) begin : g_word
    assign word_equal[i] = u_ram.u_macro.memory[i] == u_ungated.memory[i];
  end

  // any start state, the same in both macros
  always_comb begin
    if (start) begin
      assume (&word_equal);
      assume (read_data == ungated_read_data);
    end
  end

  always_comb begin
    write_gate_memory: assert (&word_equal);
    read_gate_data: assert (read_data == ungated_read_data);
  end

  // both gates closed on an edge with both ports idle and out of reset
  logic write_toggle;
  logic read_toggle;
  logic write_toggle_seen;
  logic read_toggle_seen;
  logic idle_seen;

  always_ff @(posedge u_ram.write_clk)
    write_toggle <= !write_toggle;

  always_ff @(posedge u_ram.read_clk)
    read_toggle <= !read_toggle;

  always_ff @(posedge clk) begin
    write_toggle_seen <= write_toggle;
    read_toggle_seen <= read_toggle;
    idle_seen <= rst_n && !scan_en && !write_enable && !read_enable;
  end

  always_comb begin
    gates_closed_seen: cover (!start && idle_seen && write_toggle == write_toggle_seen && read_toggle == read_toggle_seen);
  end

endmodule
