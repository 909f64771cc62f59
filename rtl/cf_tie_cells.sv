module cf_tie_cells #(
  parameter int WIDTH = 8,
  parameter logic [WIDTH-1:0] VALUE = '0
) (
  output logic [WIDTH-1:0] value
);

  // one kept tie cell a bit, so that a new value is a metal change
  for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_bit
    if (VALUE[bit_index]) begin : g_high
      sg13g2_tiehi u_tie (
        .L_HI (value[bit_index])
      );
    end else begin : g_low
      sg13g2_tielo u_tie (
        .L_LO (value[bit_index])
      );
    end
  end

endmodule
