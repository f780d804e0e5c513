module record_ram_equal_check (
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
  logic [63:0] mutant_read_data;
  logic start = 1'b1;
  logic [127:0] word_equal;

  formal_clock u_clock (
    .clk(clk)
  );

  pmu_record_ram u_written (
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

  pmu_record_ram_mutant u_mutant (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .write_enable(write_enable),
    .write_address(write_address),
    .write_data(write_data),
    .read_enable(read_enable),
    .read_address(read_address),
    .read_data(mutant_read_data)
  );

  always_ff @(posedge clk)
    start <= 1'b0;

  for (genvar i = 0; i < 128; i++) begin : g_word
    assign word_equal[i] = u_written.u_macro.memory[i] == u_mutant.u_macro.memory[i];
  end

  // any start state, the same in both
  always_comb begin
    if (start) begin
      assume (&word_equal);
      assume (read_data == mutant_read_data);
    end
  end

  // the memories stay equal, so that the proof is inductive
  always_comb begin
    memory_equal: assert (&word_equal);
    read_data_equal: assert (read_data == mutant_read_data);
  end

endmodule
