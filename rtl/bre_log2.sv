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

  logic                     found;
  logic [EXPONENT_BITS-1:0] exponent;
  logic [WIDTH+5:0]         extended;
  logic [5:0]               fraction;
  logic                     found_q;
  logic [EXPONENT_BITS-1:0] exponent_q;
  logic [5:0]               fraction_q;

  // leading one
  always_comb begin
    found = 1'b0;
    exponent = '0;
    for (int i = 0; i < WIDTH; i++) begin
      if (value[i]) begin
        found = 1'b1;
        exponent = EXPONENT_BITS'(i);
      end
    end
  end

  // six bits below the leading one, zeros below bit 0
  assign extended = {value, 6'b0};
  assign fraction = 6'(extended >> exponent);

  always_ff @(posedge clock) begin
    found_q <= found;
    exponent_q <= exponent;
    fraction_q <= fraction;
  end

  assign nonzero = found_q;
  assign logarithm = {exponent_q, log2_fraction(fraction_q)};

endmodule
