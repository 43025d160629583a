module bre_log2 #(
  parameter int WIDTH = 33,
  localparam int EXPONENT_BITS = $clog2(WIDTH)
) (
  input  logic                     clock,
  input  logic [WIDTH-1:0]         value,
  output logic                     nonzero,
  output logic [EXPONENT_BITS+5:0] logarithm
);

  `include "bre_log2_table.svh"

  logic [WIDTH-1:0]         above;
  logic [WIDTH-1:0]         leading;
  logic [WIDTH+5:0]         extended;
  logic [EXPONENT_BITS-1:0] exponent;
  logic [5:0]               fraction;
  logic                     found_q;
  logic [EXPONENT_BITS-1:0] exponent_q;
  logic [5:0]               fraction_q;

  // leading one, one-hot, so that the exponent and the six bits below it are plain and-or trees
  assign above[WIDTH-1] = 1'b0;

  for (genvar i = 0; i < WIDTH - 1; i++) begin : above_slice
    assign above[i] = |value[WIDTH-1:i+1];
  end

  assign leading = value & ~above;
  assign extended = {value, 6'b0};

  always_comb begin
    exponent = '0;
    fraction = '0;
    for (int i = 0; i < WIDTH; i++) begin
      exponent = exponent | ({EXPONENT_BITS{leading[i]}} & EXPONENT_BITS'(i));
      fraction = fraction | ({6{leading[i]}} & extended[i+:6]);
    end
  end

  always_ff @(posedge clock) begin
    found_q <= |value;
    exponent_q <= exponent;
    fraction_q <= fraction;
  end

  assign nonzero = found_q;
  assign logarithm = {exponent_q, log2_fraction(fraction_q)};

endmodule
