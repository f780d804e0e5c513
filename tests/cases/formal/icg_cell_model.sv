// behavioural model for formal work only, written from the cell's function
module ICGx2_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latch;

  // transparent while CLK is low
  always_latch begin
    if (!CLK)
      enable_latch = ENA | SE;
  end

  assign GCLK = CLK & enable_latch;

endmodule
