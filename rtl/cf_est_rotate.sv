module cf_est_rotate #(
  parameter int STEP = 0
) (
  input  logic signed [18:0] x_in,
  input  logic signed [18:0] y_in,
  output logic signed [18:0] x_out,
  output logic signed [18:0] y_out
);

  logic signed [18:0] x_shifted;
  logic signed [18:0] y_shifted;

  assign x_shifted = x_in >>> STEP;
  assign y_shifted = y_in >>> STEP;

  always_comb begin
    if (y_in[18]) begin
      x_out = x_in - y_shifted;
      y_out = y_in + x_shifted;
    end else begin
      x_out = x_in + y_shifted;
      y_out = y_in - x_shifted;
    end
  end

endmodule
