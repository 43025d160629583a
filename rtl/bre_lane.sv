module bre_lane (
  input  logic         core_clk,
  input  logic         reset_n,

  input  logic         in_valid,
  input  logic         in_imr,
  input  logic         in_stream,
  input  logic [1:0]   in_pilot,
  input  logic [2:0]   in_shift,
  input  logic [63:0]  in_sample,

  output logic         out_valid,
  output logic         out_imr,
  output logic         out_stream,
  output logic [99:0]  out_result
);

  logic [3:1]           stage_valid;
  logic [3:1]           stage_imr;
  logic [3:1]           stage_stream;
  logic [2:0]           derotated_shift;

  // operands of P00, P11, P01r and P01i: I0*I0, Q0*Q0, I1*I1, Q1*Q1, I0*I1, Q0*Q1, Q0*I1, I0*Q1
  localparam logic [15:0] FIRST = {2'd0, 2'd1, 2'd1, 2'd0, 2'd3, 2'd2, 2'd1, 2'd0};
  localparam logic [15:0] SECOND = {2'd3, 2'd2, 2'd3, 2'd2, 2'd3, 2'd2, 2'd1, 2'd0};

  // operand count of the carry-save tree at each step, 15 rows down to 2
  localparam logic [23:0] ROWS = {4'd3, 4'd4, 4'd5, 4'd7, 4'd10, 4'd15};

  // sign extension of two products of six booth rows, -2 * (2^13 + 2^15 + ... + 2^23) mod 2^25
  localparam logic [24:0] SIGN_CONSTANT = 25'h0aac000;

  logic [3:0][17:0]     derotated_next;
  logic [3:0][17:0]     derotated;
  logic [3:0][11:0]     scaled_next;
  logic [3:0][11:0]     scaled;
  logic [3:0][24:0]     partial_sum_next;
  logic [3:0][24:0]     partial_carry_next;
  logic [3:0][24:0]     partial_sum;
  logic [3:0][24:0]     partial_carry;
  logic [3:0][24:0]     term_next;

  // derotation by the pilot, a = 1 - 2*c(2m) and b = 1 - 2*c(2m+1).
  // vI = a*yI + b*yQ and vQ = a*yQ - b*yI, each as two inverted-or-not operands plus their carries.
  // an interference sample passes unchanged
  always_comb begin
    logic [15:0] sample_i;
    logic [15:0] sample_q;
    logic [17:0] first;
    logic [17:0] second;
    logic        first_negate;
    logic        second_negate;

    for (int c = 0; c < 2; c++) begin
      sample_i = in_sample[32*c +: 16];
      sample_q = in_sample[32*c+16 +: 16];

      first_negate = !in_imr && in_pilot[0];
      second_negate = !in_imr && in_pilot[1];
      first = {{2{sample_i[15]}}, sample_i} ^ {18{first_negate}};
      second = in_imr ? 18'd0 : {{2{sample_q[15]}}, sample_q} ^ {18{second_negate}};
      derotated_next[2*c] = first + second + {16'd0, 1'b0, first_negate} + {16'd0, 1'b0, second_negate};

      first_negate = !in_imr && in_pilot[0];
      second_negate = !in_imr && !in_pilot[1];
      first = {{2{sample_q[15]}}, sample_q} ^ {18{first_negate}};
      second = in_imr ? 18'd0 : {{2{sample_i[15]}}, sample_i} ^ {18{second_negate}};
      derotated_next[2*c+1] = first + second + {16'd0, 1'b0, first_negate} + {16'd0, 1'b0, second_negate};
    end
  end

  // round half up and saturate to 12 bits
  always_comb begin
    logic [17:0] value;
    logic [17:0] shifted;
    logic [18:0] rounded;
    logic        half;

    for (int n = 0; n < 4; n++) begin
      value = derotated[n];
      shifted = $signed(value) >>> derotated_shift;
      half = derotated_shift != 3'd0 && value[5'(derotated_shift) - 5'd1];
      rounded = {shifted[17], shifted} + {18'd0, half};
      if ($signed(rounded) > 19'sd2047) begin
        scaled_next[n] = 12'h7ff;
      end else if ($signed(rounded) < -19'sd2048) begin
        scaled_next[n] = 12'h800;
      end else begin
        scaled_next[n] = rounded[11:0];
      end
    end
  end

  // radix-4 booth rows of a*b (or of -a*b), each row's sign extension folded into a constant
  function automatic logic [6:0][24:0] booth_rows(input logic [11:0] a, input logic [11:0] b, input logic negate);
    logic [13:0] wide;
    logic [12:0] padded;
    logic [2:0]  group;
    logic        one;
    logic        two;
    logic        minus;
    logic [13:0] row;

    wide = {{2{a[11]}}, a};
    padded = {b, 1'b0};
    booth_rows = '0;
    for (int k = 0; k < 6; k++) begin
      group = padded[2*k +: 3];
      one = group[1] ^ group[0];
      two = group == 3'b100 || group == 3'b011;
      // minus inverts the row and adds one through row 6, so flipping it negates the digit; a zero digit
      // stays zero either way
      minus = group[2] ^ negate;
      row = ({14{one}} & wide) | ({14{two}} & {wide[12:0], 1'b0});
      row = row ^ {14{minus}};
      booth_rows[k] = 25'({~row[13], row[12:0]}) << (2 * k);
      booth_rows[6][2*k] = minus;
    end
  endfunction

  // outer product terms of an interference sample as sum and carry, added in the next stage.
  // a pilot estimate rides in the sums of terms 0 and 1
  always_comb begin
    logic [14:0][24:0] level;
    logic [14:0][24:0] next;

    for (int t = 0; t < 4; t++) begin
      level = '0;
      level[6:0] = booth_rows(scaled[FIRST[4*t +: 2]], scaled[SECOND[4*t +: 2]], 1'b0);
      level[13:7] = booth_rows(scaled[FIRST[4*t+2 +: 2]], scaled[SECOND[4*t+2 +: 2]], t == 3);
      level[14] = SIGN_CONSTANT;
      for (int step = 0; step < 6; step++) begin
        next = '0;
        for (int g = 0; g < int'(ROWS[4*step +: 4]) / 3; g++) begin
          next[2*g] = level[3*g] ^ level[3*g+1] ^ level[3*g+2];
          next[2*g+1] = ((level[3*g] & level[3*g+1]) | (level[3*g] & level[3*g+2]) | (level[3*g+1] & level[3*g+2])) << 1;
        end
        for (int i = 0; i < int'(ROWS[4*step +: 4]) % 3; i++) begin
          next[2*(int'(ROWS[4*step +: 4])/3)+i] = level[3*(int'(ROWS[4*step +: 4])/3)+i];
        end
        level = next;
      end
      partial_sum_next[t] = level[0];
      partial_carry_next[t] = level[1];
    end
    if (!stage_imr[2]) begin
      partial_sum_next[1:0] = {2'd0, scaled};
      partial_carry_next[1:0] = '0;
    end
  end

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      term_next[t] = partial_sum[t] + partial_carry[t];
    end
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      stage_valid <= '0;
      out_valid <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[2:1], in_valid};
      out_valid <= stage_valid[3];
    end
  end

  always_ff @(posedge core_clk) begin
    stage_imr <= {stage_imr[2:1], in_imr};
    stage_stream <= {stage_stream[2:1], in_stream};
    out_imr <= stage_imr[3];
    out_stream <= stage_stream[3];
    derotated_shift <= in_shift;
    derotated <= derotated_next;
    scaled <= scaled_next;
    partial_sum <= partial_sum_next;
    partial_carry <= partial_carry_next;
    out_result <= term_next;
  end

endmodule
