// Revision ties

module revision_ties #(
  parameter logic [15:0] VALUE = 16'h0001
) (
  output logic [15:0] value
);

  // Place both ties of every bit
  // The tie that a bit does not use stays placed without a load, so that a metal change can
  // move the bit's net to it.
  for (genvar i = 0; i < 16; i++) begin : g_bit
    logic high;
    logic low;

    TIEHIx1_ASAP7_75t_L u_high (
      .H (high)
    );

    TIELOx1_ASAP7_75t_L u_low (
      .L (low)
    );

    assign value[i] = VALUE[i] ? high : low;
  end

endmodule
