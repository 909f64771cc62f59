module cf_reset_sync (
  input  logic clk,
  input  logic raw_n,
  output logic rst
);

  logic first_n;
  logic second_n;

  // the synchroniser stages are the reset source and have no reset of their own
  always_ff @(posedge clk) begin
    first_n <= raw_n;
    second_n <= first_n;
  end

  // fan-out
  always_ff @(posedge clk) begin
    rst <= ~second_n;
  end

endmodule
