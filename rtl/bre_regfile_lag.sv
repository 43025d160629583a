module bre_regfile_lag #(
  parameter int ENTRIES = 32
) (
  input  logic             clock,
  input  logic             reset_n,
  input  logic             scan_en,

  input  logic             start_valid,
  input  logic [5:0]       start_entry,
  input  logic [3:0]       start_shift,
  input  logic             start_restart,
  input  logic [47:0]      estimate,
  input  logic [47:0]      previous,

  output logic             lag_valid,
  output logic [5:0]       lag_entry,
  output logic [3:0]       lag_shift,
  output logic             lag_restart,
  output logic [ENTRIES-1:0] lag_select,
  output logic [3:0][24:0] lag
);

  // the products are summed modulo 2^25, which holds every lag product exactly
  localparam int WIDTH = 25;

  // each row's sign bit is inverted, which adds 2^12 at the row's weight to each of the twelve
  // rows of two products; this constant takes them back
  localparam logic [WIDTH-1:0] CORRECTION = WIDTH'(-((2**13 + 2**15 + 2**17 + 2**19 + 2**21 + 2**23)));

  // flips the sign of every digit
  localparam logic [17:0] NEGATE = 18'b100100100100100100;

  // radix-4 booth digits of a 12-bit multiplier, digit i in bits 3i+2 to 3i as
  // {negative, double, single}
  function automatic logic [17:0] booth_digits(input logic [11:0] multiplier);
    logic [12:0] extended;
    extended = {multiplier, 1'b0};
    for (int i = 0; i < 6; i++) begin
      booth_digits[3*i+2] = extended[2*i+2];
      booth_digits[3*i+1] = (extended[2*i+:3] == 3'b100) || (extended[2*i+:3] == 3'b011);
      booth_digits[3*i] = extended[2*i+1] ^ extended[2*i];
    end
  endfunction

  // six partial product rows of a 12-bit multiplicand, row i in bits WIDTH i and up. A
  // negative digit takes the complement, and its +1 goes into a free low bit of the next row;
  // the last row's +1 is left to the caller.
  function automatic logic [6*WIDTH-1:0] booth_rows(input logic [17:0] digits, input logic [11:0] multiplicand);
    logic [12:0] magnitude;
    logic [12:0] row;
    booth_rows = '0;
    for (int i = 0; i < 6; i++) begin
      magnitude = ({13{digits[3*i]}} & {multiplicand[11], multiplicand})
                | ({13{digits[3*i+1]}} & {multiplicand, 1'b0});
      row = magnitude ^ {13{digits[3*i+2]}};
      for (int k = 0; k < 13; k++) begin
        booth_rows[WIDTH*i+2*i+k] = (k == 12) ? !row[k] : row[k];
      end
      if (i > 0) begin
        booth_rows[WIDTH*i+2*i-2] = digits[3*i-1];
      end
    end
  endfunction

  // {carry, sum}
  function automatic logic [2*WIDTH-1:0] carry_save(input logic [WIDTH-1:0] x, input logic [WIDTH-1:0] y, input logic [WIDTH-1:0] z);
    logic [WIDTH-2:0] carry;
    carry = (x[WIDTH-2:0] & y[WIDTH-2:0]) | (x[WIDTH-2:0] & z[WIDTH-2:0]) | (y[WIDTH-2:0] & z[WIDTH-2:0]);
    carry_save = {carry, 1'b0, x ^ y ^ z};
  endfunction

  // carry-save trees
  function automatic logic [2*WIDTH-1:0] reduce_four(input logic [4*WIDTH-1:0] rows);
    logic [2*WIDTH-1:0] first;
    first = carry_save(rows[0+:WIDTH], rows[WIDTH+:WIDTH], rows[2*WIDTH+:WIDTH]);
    reduce_four = carry_save(first[0+:WIDTH], first[WIDTH+:WIDTH], rows[3*WIDTH+:WIDTH]);
  endfunction

  function automatic logic [2*WIDTH-1:0] reduce_thirteen(input logic [13*WIDTH-1:0] rows);
    logic [8*WIDTH-1:0] first;
    logic [6*WIDTH-1:0] second;
    logic [4*WIDTH-1:0] third;
    for (int g = 0; g < 4; g++) begin
      first[2*WIDTH*g+:2*WIDTH] = carry_save(rows[3*WIDTH*g+:WIDTH], rows[3*WIDTH*g+WIDTH+:WIDTH], rows[3*WIDTH*g+2*WIDTH+:WIDTH]);
    end
    for (int g = 0; g < 2; g++) begin
      second[2*WIDTH*g+:2*WIDTH] = carry_save(first[3*WIDTH*g+:WIDTH], first[3*WIDTH*g+WIDTH+:WIDTH], first[3*WIDTH*g+2*WIDTH+:WIDTH]);
    end
    second[4*WIDTH+:2*WIDTH] = carry_save(first[6*WIDTH+:WIDTH], first[7*WIDTH+:WIDTH], rows[12*WIDTH+:WIDTH]);
    for (int g = 0; g < 2; g++) begin
      third[2*WIDTH*g+:2*WIDTH] = carry_save(second[3*WIDTH*g+:WIDTH], second[3*WIDTH*g+WIDTH+:WIDTH], second[3*WIDTH*g+2*WIDTH+:WIDTH]);
    end
    reduce_thirteen = reduce_four(third);
  endfunction

  // two products of 12-bit values, rows ordered by weight
  function automatic logic [2*WIDTH-1:0] sum_of_products(input logic [17:0] first_digits, input logic [11:0] first_multiplicand,
                                                         input logic [17:0] second_digits, input logic [11:0] second_multiplicand);
    logic [6*WIDTH-1:0]  first;
    logic [6*WIDTH-1:0]  second;
    logic [WIDTH-1:0]    correction;
    logic [13*WIDTH-1:0] rows;
    first = booth_rows(first_digits, first_multiplicand);
    second = booth_rows(second_digits, second_multiplicand);
    correction = CORRECTION;
    correction[10] = first_digits[17] ^ second_digits[17];
    correction[11] = first_digits[17] & second_digits[17];
    for (int i = 0; i < 6; i++) begin
      rows[2*WIDTH*i+:WIDTH] = first[WIDTH*i+:WIDTH];
      rows[2*WIDTH*i+WIDTH+:WIDTH] = second[WIDTH*i+:WIDTH];
    end
    rows[12*WIDTH+:WIDTH] = correction;
    sum_of_products = reduce_thirteen(rows);
  endfunction

  // stage 1: operands
  logic             operand_valid;
  logic             operand_clock;
  logic [5:0]       operand_entry;
  logic [3:0]       operand_shift;
  logic             operand_restart;
  logic [3:0][11:0] operand_estimate;
  logic [3:0][11:0] operand_previous;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= start_valid;
    end
  end

  bre_clock_gate u_operand_gate (
    .clock(clock),
    .enable(start_valid),
    .test_enable(scan_en),
    .gated_clock(operand_clock)
  );

  always_ff @(posedge operand_clock) begin
    operand_entry <= start_entry;
    operand_shift <= start_shift;
    operand_restart <= start_restart;
    operand_estimate <= estimate;
    operand_previous <= previous;
  end

  // stage 2: products in carry-save form, the estimate's components as booth multipliers
  logic [3:0][17:0]           digits;
  logic [3:0][1:0][WIDTH-1:0] product_next;
  logic                       product_clock;
  logic [3:0][1:0][WIDTH-1:0] product_sums;

  for (genvar component = 0; component < 4; component++) begin : component_digits
    assign digits[component] = booth_digits(operand_estimate[component]);
  end

  // A0 = I0 pI0 + Q0 pQ0, A1 = I1 pI1 + Q1 pQ1, Xr = I0 pI1 + Q0 pQ1, Xi = Q0 pI1 - I0 pQ1
  assign product_next[0] = sum_of_products(digits[0], operand_previous[0], digits[1], operand_previous[1]);
  assign product_next[1] = sum_of_products(digits[2], operand_previous[2], digits[3], operand_previous[3]);
  assign product_next[2] = sum_of_products(digits[0], operand_previous[2], digits[1], operand_previous[3]);
  assign product_next[3] = sum_of_products(digits[1], operand_previous[2], digits[0] ^ NEGATE, operand_previous[3]);

  // the register file's entry-read select, one-hot and decided here a cycle before the read, so that
  // the read cycle starts at a register of its own for each entry. A restarted entry selects nothing.
  logic [ENTRIES-1:0] select_next;

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : select_slice
    assign select_next[entry] = operand_entry == 6'(entry) && !operand_restart;
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      lag_valid <= 1'b0;
    end else begin
      lag_valid <= operand_valid;
    end
  end

  bre_clock_gate u_product_gate (
    .clock(clock),
    .enable(operand_valid),
    .test_enable(scan_en),
    .gated_clock(product_clock)
  );

  always_ff @(posedge product_clock) begin
    lag_entry <= operand_entry;
    lag_shift <= operand_shift;
    lag_restart <= operand_restart;
    lag_select <= select_next;
    product_sums <= product_next;
  end

  // carry-propagate adds, in the register file's read cycle
  for (genvar field = 0; field < 4; field++) begin : field_sum
    assign lag[field] = product_sums[field][0] + product_sums[field][1];
  end

endmodule
