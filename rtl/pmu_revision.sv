module pmu_revision #(
  parameter logic [7:0] VALUE = 8'h00
) (
  output logic [7:0] revision
);

  // Each bit has a tie-high and a tie-low cell, and its net is on the one
  // that VALUE names, so that a change of metal alone can move it to the other.
  for (genvar i = 0; i < 8; i++) begin : g_bit
    logic high;
    logic low;

    TIEHIx1_ASAP7_75t_R u_high (
      .H(high)
    );

    TIELOx1_ASAP7_75t_R u_low (
      .L(low)
    );

    if (VALUE[i]) begin : g_high
      assign revision[i] = high;
    end else begin : g_low
      assign revision[i] = low;
    end
  end

endmodule
