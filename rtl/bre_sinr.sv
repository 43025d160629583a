module bre_sinr #(
  localparam int SINR_LATENCY = 7
) (
  input  logic          clock,
  input  logic          reset_n,
  input  logic          scan_en,

  input  logic          report_start,
  input  logic [127:0]  report_covariance,
  input  logic [15:0]   report_covariance_count,
  input  logic [2:0]    report_imr_sample_shift,
  input  logic [3:0]    report_imr_product_shift,

  input  logic          pair_valid,
  input  logic [5:0]    pair_entry,
  input  logic [127:0]  pair_sums,
  input  logic          pair_saturated,
  input  logic [5:0]    pair_id,
  input  logic [1:0]    pair_panel,
  input  logic [3:0]    pair_product_shift,
  input  logic [2:0]    pair_estimate_shift,
  input  logic [15:0]   pair_rsrp_offset,
  input  logic [15:0]   pair_sinr_offset,

  output logic          result_valid,
  output logic [5:0]    result_entry,
  output logic [5:0]    result_pair_id,
  output logic [1:0]    result_panel,
  output logic [15:0]   result_rsrp,
  output logic [15:0]   result_sinr,
  output logic          result_sinr_invalid,
  output logic          result_saturated
);

  localparam logic [17:0] VALUE_MAX = 18'sd32767;
  localparam logic [17:0] VALUE_MIN = -18'sd32767;
  localparam logic [15:0] VALUE_INVALID = 16'h8000;

  // q and 2 d are formed modulo 2^34, which holds both exactly
  localparam int WIDTH = 34;

  // each of the sixteen rows of a cycle has its sign bit inverted, which adds 2^17 at the row's
  // weight; this constant takes them back
  localparam logic [WIDTH-1:0] CORRECTION = WIDTH'(-((2**18 + 2**20 + 2**22 + 2**24 + 2**26 + 2**28 + 2**30 + 2**32)));

  // smallest shift that brings four signed 32-bit values into 16 bits
  function automatic logic [4:0] block_shift(input logic [127:0] values);
    logic [30:0] magnitude;
    magnitude = '0;
    for (int i = 0; i < 4; i++) begin
      magnitude = magnitude | (values[32*i+:31] ^ {31{values[32*i+31]}});
    end
    block_shift = '0;
    for (int b = 15; b < 31; b++) begin
      if (magnitude[b]) begin
        block_shift = 5'(b - 14);
      end
    end
  endfunction

  function automatic logic [63:0] block_scale(input logic [127:0] values, input logic [4:0] shift);
    for (int i = 0; i < 4; i++) begin
      block_scale[16*i+:16] = 16'($signed(values[32*i+:32]) >>> shift);
    end
  endfunction

  function automatic logic [15:0] clamp16(input logic [17:0] value);
    if ($signed(value) > $signed(VALUE_MAX)) begin
      clamp16 = VALUE_MAX[15:0];
    end else if ($signed(value) < $signed(VALUE_MIN)) begin
      clamp16 = VALUE_MIN[15:0];
    end else begin
      clamp16 = value[15:0];
    end
  endfunction

  // radix-4 booth digits of a 16-bit multiplier, digit i in bits 3i+2 to 3i as
  // {negative, double, single}
  function automatic logic [23:0] booth_digits(input logic [15:0] multiplier, input logic negate);
    logic [16:0] extended;
    extended = {multiplier, 1'b0};
    for (int i = 0; i < 8; i++) begin
      booth_digits[3*i+2] = extended[2*i+2] ^ negate;
      booth_digits[3*i+1] = (extended[2*i+:3] == 3'b100) || (extended[2*i+:3] == 3'b011);
      booth_digits[3*i] = extended[2*i+1] ^ extended[2*i];
    end
  endfunction

  // eight rows of an 18-bit product, row i in bits WIDTH i and up. A negative digit takes the
  // complement, and its +1 goes into a free low bit of the next row; the last row's +1 is
  // left to the caller.
  function automatic logic [8*WIDTH-1:0] booth_rows(input logic [23:0] digits, input logic [16:0] multiplicand);
    logic [17:0] magnitude;
    logic [17:0] row;
    booth_rows = '0;
    for (int i = 0; i < 8; i++) begin
      magnitude = ({18{digits[3*i]}} & {multiplicand[16], multiplicand})
                | ({18{digits[3*i+1]}} & {multiplicand, 1'b0});
      row = magnitude ^ {18{digits[3*i+2]}};
      for (int k = 0; k < 18; k++) begin
        if (2 * i + k < WIDTH) begin
          booth_rows[WIDTH*i+2*i+k] = (k == 17) ? !row[k] : row[k];
        end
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

  // nineteen rows to two
  function automatic logic [2*WIDTH-1:0] reduce_nineteen(input logic [19*WIDTH-1:0] rows);
    logic [13*WIDTH-1:0] first;
    logic [9*WIDTH-1:0]  second;
    logic [6*WIDTH-1:0]  third;
    logic [4*WIDTH-1:0]  fourth;
    logic [3*WIDTH-1:0]  fifth;
    for (int g = 0; g < 6; g++) begin
      first[2*WIDTH*g+:2*WIDTH] = carry_save(rows[3*WIDTH*g+:WIDTH], rows[3*WIDTH*g+WIDTH+:WIDTH], rows[3*WIDTH*g+2*WIDTH+:WIDTH]);
    end
    first[12*WIDTH+:WIDTH] = rows[18*WIDTH+:WIDTH];
    for (int g = 0; g < 4; g++) begin
      second[2*WIDTH*g+:2*WIDTH] = carry_save(first[3*WIDTH*g+:WIDTH], first[3*WIDTH*g+WIDTH+:WIDTH], first[3*WIDTH*g+2*WIDTH+:WIDTH]);
    end
    second[8*WIDTH+:WIDTH] = first[12*WIDTH+:WIDTH];
    for (int g = 0; g < 3; g++) begin
      third[2*WIDTH*g+:2*WIDTH] = carry_save(second[3*WIDTH*g+:WIDTH], second[3*WIDTH*g+WIDTH+:WIDTH], second[3*WIDTH*g+2*WIDTH+:WIDTH]);
    end
    for (int g = 0; g < 2; g++) begin
      fourth[2*WIDTH*g+:2*WIDTH] = carry_save(third[3*WIDTH*g+:WIDTH], third[3*WIDTH*g+WIDTH+:WIDTH], third[3*WIDTH*g+2*WIDTH+:WIDTH]);
    end
    fifth[0+:2*WIDTH] = carry_save(fourth[0+:WIDTH], fourth[WIDTH+:WIDTH], fourth[2*WIDTH+:WIDTH]);
    fifth[2*WIDTH+:WIDTH] = fourth[3*WIDTH+:WIDTH];
    reduce_nineteen = carry_save(fifth[0+:WIDTH], fifth[WIDTH+:WIDTH], fifth[2*WIDTH+:WIDTH]);
  endfunction

  // a report's covariance is scaled by the pair scaler in its start cycle, when no pair can
  // be there. Its booth digits replace the last report's one cycle later, after that
  // report's last pair has left the multipliers, and 2 d is formed in the two cycles after.
  logic [SINR_LATENCY-1:0] stage_valid;
  logic [5:0]              report_phase;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      stage_valid <= '0;
      report_phase <= '0;
    end else begin
      stage_valid <= {stage_valid[SINR_LATENCY-2:0], pair_valid};
      report_phase <= {report_phase[4:0], report_start};
    end
  end

  // stage 0: block shift and scaling of a pair's sums or a report's covariance, s = A0 + A1
  logic [127:0] scale_input;
  logic [4:0]   scale_shift;
  logic [63:0]  scaled;

  assign scale_input = report_start ? report_covariance : pair_sums;
  assign scale_shift = block_shift(scale_input);
  assign scaled = block_scale(scale_input, scale_shift);

  logic         stage0_clock;
  logic [63:0]  stage0_scaled;
  logic [17:0]  stage0_rsrp_term;
  logic [17:0]  stage0_sinr_term;
  logic [14:0]  stage0_tag;

  bre_clock_gate u_stage0_gate (
    .clock(clock),
    .enable(pair_valid),
    .test_enable(scan_en),
    .gated_clock(stage0_clock)
  );

  always_ff @(posedge stage0_clock) begin
    stage0_scaled <= scaled;
    stage0_rsrp_term <= 18'($signed(pair_rsrp_offset)) + {8'd0, pair_estimate_shift, 7'd0} + {8'd0, pair_product_shift, 6'd0};
    stage0_sinr_term <= 18'($signed(pair_sinr_offset)) + {8'd0, pair_estimate_shift, 7'd0} + {8'd0, pair_product_shift, 6'd0}
                      + {7'd0, scale_shift, 6'd0};
    stage0_tag <= {pair_saturated, pair_panel, pair_id, pair_entry};
  end

  // the energy register carries the sample count in a report's start cycle, for L(N)
  logic         energy_clock;
  logic [32:0]  stage0_energy;

  bre_clock_gate u_energy_gate (
    .clock(clock),
    .enable(pair_valid || report_start),
    .test_enable(scan_en),
    .gated_clock(energy_clock)
  );

  always_ff @(posedge energy_clock) begin
    if (report_start) begin
      stage0_energy <= {17'd0, report_covariance_count};
    end else begin
      stage0_energy <= {pair_sums[31], pair_sums[31:0]} + {pair_sums[63], pair_sums[63:32]};
    end
  end

  // report covariance, shifts and booth digits
  logic            covariance_clock;
  logic [63:0]     covariance_scaled;
  logic [4:0]      covariance_shift;
  logic [2:0]      sample_shift;
  logic [3:0]      product_shift;
  logic            digits_clock;
  logic [3:0][23:0] covariance_digits;

  bre_clock_gate u_covariance_gate (
    .clock(clock),
    .enable(report_start),
    .test_enable(scan_en),
    .gated_clock(covariance_clock)
  );

  always_ff @(posedge covariance_clock) begin
    covariance_scaled <= scaled;
    covariance_shift <= scale_shift;
    sample_shift <= report_imr_sample_shift;
    product_shift <= report_imr_product_shift;
  end

  bre_clock_gate u_digits_gate (
    .clock(clock),
    .enable(report_phase[0]),
    .test_enable(scan_en),
    .gated_clock(digits_clock)
  );

  // R01 terms enter q as -2 R01r Xr - 2 R01i Xi, so their digits are kept negated
  always_ff @(posedge digits_clock) begin
    covariance_digits[0] <= booth_digits(covariance_scaled[31:16], 1'b0);
    covariance_digits[1] <= booth_digits(covariance_scaled[15:0], 1'b0);
    covariance_digits[2] <= booth_digits(covariance_scaled[47:32], 1'b1);
    covariance_digits[3] <= booth_digits(covariance_scaled[63:48], 1'b1);
  end

  // stages 1 and 2: two multipliers, R11' A0' + R00' A1' in the first cycle, and that less
  // 2 (R01r' Xr' + R01i' Xi') in the second; for a report R00' R11' + R11' R00' less
  // 2 (R01r'^2 + R01i'^2), which is 2 d
  logic                  first_cycle;
  logic                  second_cycle;
  logic [63:0]           operand;
  logic [1:0][23:0]      multiplier_digits;
  logic [1:0][16:0]      multiplicand;
  logic [8*WIDTH-1:0]    first_rows;
  logic [8*WIDTH-1:0]    second_rows;
  logic [19*WIDTH-1:0]   rows;
  logic [WIDTH-1:0]      correction;
  logic [2*WIDTH-1:0]    accumulated;
  logic [2*WIDTH-1:0]    form_next;
  logic                  form_clock;
  logic [2*WIDTH-1:0]    form_sums;

  assign first_cycle = stage_valid[0] || report_phase[1];
  assign second_cycle = stage_valid[1] || report_phase[2];
  assign operand = (report_phase[1] || report_phase[2]) ? covariance_scaled : stage0_scaled;

  assign multiplier_digits = second_cycle ? {covariance_digits[3], covariance_digits[2]} : {covariance_digits[1], covariance_digits[0]};
  assign multiplicand[0] = second_cycle ? {operand[47:32], 1'b0} : {operand[15], operand[15:0]};
  assign multiplicand[1] = second_cycle ? {operand[63:48], 1'b0} : {operand[31], operand[31:16]};

  assign first_rows = booth_rows(multiplier_digits[0], multiplicand[0]);
  assign second_rows = booth_rows(multiplier_digits[1], multiplicand[1]);

  // the last rows' +1 go into free bits of the correction
  assign correction = {CORRECTION[WIDTH-1:16], multiplier_digits[0][23] & multiplier_digits[1][23],
                       multiplier_digits[0][23] ^ multiplier_digits[1][23], CORRECTION[13:0]};

  // rows ordered by weight, the earlier cycle's carry-save pair last
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      rows[2*WIDTH*i+:WIDTH] = first_rows[WIDTH*i+:WIDTH];
      rows[2*WIDTH*i+WIDTH+:WIDTH] = second_rows[WIDTH*i+:WIDTH];
    end
    rows[16*WIDTH+:2*WIDTH] = accumulated;
    rows[18*WIDTH+:WIDTH] = correction;
  end

  assign accumulated = second_cycle ? form_sums : '0;
  assign form_next = reduce_nineteen(rows);

  bre_clock_gate u_form_gate (
    .clock(clock),
    .enable(first_cycle || second_cycle),
    .test_enable(scan_en),
    .gated_clock(form_clock)
  );

  always_ff @(posedge form_clock) begin
    form_sums <= form_next;
  end

  // energy logarithm, for s in stage 1 and for N one cycle after a report's start
  logic        energy_log_clock;
  logic        energy_nonzero;
  logic [10:0] energy_log;

  bre_clock_gate u_energy_log_gate (
    .clock(clock),
    .enable(stage_valid[0] || report_phase[0]),
    .test_enable(scan_en),
    .gated_clock(energy_log_clock)
  );

  bre_log2 #(
    .WIDTH(32)
  ) u_energy_log (
    .clock(energy_log_clock),
    .value(stage0_energy[31:0]),
    .nonzero(energy_nonzero),
    .logarithm(energy_log)
  );

  // stage 2: L(s) and its terms
  logic        rsrp_clock;
  logic [17:0] rsrp_sum;
  logic        rsrp_usable;
  logic        energy_negative;

  bre_clock_gate u_rsrp_gate (
    .clock(clock),
    .enable(stage_valid[1]),
    .test_enable(scan_en),
    .gated_clock(rsrp_clock)
  );

  always_ff @(posedge energy_log_clock) begin
    energy_negative <= stage0_energy[32];
  end

  always_ff @(posedge rsrp_clock) begin
    rsrp_sum <= 18'(energy_log) + stage0_rsrp_term;
    rsrp_usable <= energy_nonzero && !energy_negative;
  end

  // L(N) - 64 sr - 64 ship - 128 shi, two cycles after a report's start
  logic [17:0] report_partial;
  logic        count_usable;

  always_ff @(posedge clock) begin
    if (report_phase[1]) begin
      report_partial <= 18'(energy_log) - {7'd0, covariance_shift, 6'd0} - {8'd0, product_shift, 6'd0} - {8'd0, sample_shift, 7'd0};
      count_usable <= energy_nonzero;
    end
  end

  // stage 3: q or 2 d, clamped RSRP, and the terms that wait for the SINR; these are held for
  // three cycles, which the spacing of pairs allows
  logic        stage3_clock;
  logic [32:0] stage3_form;
  logic        stage3_form_negative;
  logic [15:0] stage3_rsrp;
  logic [17:0] stage3_sinr_term;
  logic [14:0] stage3_tag;
  logic [WIDTH-1:0] form;

  assign form = form_sums[0+:WIDTH] + form_sums[WIDTH+:WIDTH];

  bre_clock_gate u_stage3_gate (
    .clock(clock),
    .enable(stage_valid[2] || report_phase[3]),
    .test_enable(scan_en),
    .gated_clock(stage3_clock)
  );

  always_ff @(posedge stage3_clock) begin
    stage3_form <= form[32:0];
    stage3_form_negative <= form[WIDTH-1];
  end

  logic hold_clock;

  bre_clock_gate u_hold_gate (
    .clock(clock),
    .enable(stage_valid[2]),
    .test_enable(scan_en),
    .gated_clock(hold_clock)
  );

  always_ff @(posedge hold_clock) begin
    stage3_rsrp <= rsrp_usable ? clamp16(rsrp_sum) : VALUE_INVALID;
    stage3_sinr_term <= stage0_sinr_term;
    stage3_tag <= stage0_tag;
  end

  // stage 4: leading one of q or 2 d
  logic        form_log_clock;
  logic        form_nonzero;
  logic [11:0] form_log;
  logic        form_negative;

  bre_clock_gate u_form_log_gate (
    .clock(clock),
    .enable(stage_valid[3] || report_phase[4]),
    .test_enable(scan_en),
    .gated_clock(form_log_clock)
  );

  bre_log2 #(
    .WIDTH(33)
  ) u_form_log (
    .clock(form_log_clock),
    .value(stage3_form),
    .nonzero(form_nonzero),
    .logarithm(form_log)
  );

  always_ff @(posedge form_log_clock) begin
    form_negative <= stage3_form_negative;
  end

  // L(N) - L(d) - 64 sr - 64 ship - 128 shi, where L(2 d) = L(d) + 64
  logic [17:0] report_term;
  logic        report_usable;

  always_ff @(posedge clock) begin
    if (report_phase[5]) begin
      report_term <= report_partial - 18'(form_log) + 18'd64;
      report_usable <= count_usable && form_nonzero && !form_negative;
    end
  end

  // stage 5: L(q) and all terms
  logic        stage5_clock;
  logic [17:0] stage5_sinr;
  logic        stage5_sinr_valid;

  bre_clock_gate u_stage5_gate (
    .clock(clock),
    .enable(stage_valid[4]),
    .test_enable(scan_en),
    .gated_clock(stage5_clock)
  );

  always_ff @(posedge stage5_clock) begin
    stage5_sinr <= 18'(form_log) + stage3_sinr_term + report_term;
    stage5_sinr_valid <= form_nonzero && !form_negative && report_usable;
  end

  // stage 6: clamp SINR, results
  logic result_clock;

  bre_clock_gate u_result_gate (
    .clock(clock),
    .enable(stage_valid[5]),
    .test_enable(scan_en),
    .gated_clock(result_clock)
  );

  always_ff @(posedge result_clock) begin
    result_sinr <= stage5_sinr_valid ? clamp16(stage5_sinr) : VALUE_INVALID;
    result_sinr_invalid <= !stage5_sinr_valid;
    result_rsrp <= stage3_rsrp;
    {result_saturated, result_panel, result_pair_id, result_entry} <= stage3_tag;
  end

  assign result_valid = stage_valid[SINR_LATENCY-1];

  // pairs are at least three cycles apart, a report's first pair follows its start by at
  // least four cycles, and reports start at least four cycles apart
  always_ff @(posedge clock) begin
    if (reset_n && pair_valid) begin
      assert (stage_valid[1:0] == '0);
      assert (!report_start && report_phase[2:0] == '0);
    end
    if (reset_n && report_start) begin
      assert (report_phase[2:0] == '0);
    end
  end

endmodule
