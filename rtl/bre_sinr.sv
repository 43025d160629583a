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

  // report covariance
  logic         covariance_clock;
  logic [127:0] covariance;
  logic [15:0]  sample_count;
  logic [2:0]   sample_shift;
  logic [3:0]   product_shift;
  logic [4:0]   covariance_shift;
  logic         count_nonzero;
  logic [9:0]   count_log;

  bre_clock_gate u_covariance_gate (
    .clock(clock),
    .enable(report_start),
    .test_enable(scan_en),
    .gated_clock(covariance_clock)
  );

  always_ff @(posedge covariance_clock) begin
    covariance <= report_covariance;
    sample_count <= report_covariance_count;
    sample_shift <= report_imr_sample_shift;
    product_shift <= report_imr_product_shift;
  end

  always_ff @(posedge clock) begin
    covariance_shift <= block_shift(covariance);
  end

  bre_log2 #(
    .WIDTH(16)
  ) u_count_log (
    .clock(clock),
    .value(sample_count),
    .nonzero(count_nonzero),
    .logarithm(count_log)
  );

  logic [17:0] scale_term;
  logic        count_usable;
  logic        scaled_clock;
  logic [63:0] covariance_scaled;
  logic [15:0] r00;
  logic [15:0] r11;
  logic [15:0] r01_real;
  logic [15:0] r01_imag;

  bre_clock_gate u_scaled_gate (
    .clock(clock),
    .enable(report_phase[1]),
    .test_enable(scan_en),
    .gated_clock(scaled_clock)
  );

  // the next report's start can arrive before this report's determinant is ready, so the
  // terms taken from the captured covariance are kept here, two cycles after the start
  always_ff @(posedge scaled_clock) begin
    covariance_scaled <= block_scale(covariance, covariance_shift);
    scale_term <= 18'(count_log) - {7'd0, covariance_shift, 6'd0} - {8'd0, product_shift, 6'd0} - {8'd0, sample_shift, 7'd0};
    count_usable <= count_nonzero;
  end

  assign r00 = covariance_scaled[15:0];
  assign r11 = covariance_scaled[31:16];
  assign r01_real = covariance_scaled[47:32];
  assign r01_imag = covariance_scaled[63:48];

  // stage 0: block shift, s = A0 + A1, pair terms
  logic         stage0_clock;
  logic [127:0] stage0_sums;
  logic [4:0]   stage0_shift;
  logic [32:0]  stage0_energy;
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
    stage0_sums <= pair_sums;
    stage0_shift <= block_shift(pair_sums);
    stage0_energy <= {pair_sums[31], pair_sums[31:0]} + {pair_sums[63], pair_sums[63:32]};
    stage0_rsrp_term <= 18'($signed(pair_rsrp_offset)) + {8'd0, pair_estimate_shift, 7'd0} + {8'd0, pair_product_shift, 6'd0};
    stage0_sinr_term <= 18'($signed(pair_sinr_offset)) + {8'd0, pair_estimate_shift, 7'd0} + {8'd0, pair_product_shift, 6'd0};
    stage0_tag <= {pair_saturated, pair_panel, pair_id, pair_entry};
  end

  // stage 1: scale the sums, leading one of s
  logic        stage1_clock;
  logic [63:0] stage1_scaled;
  logic        stage1_energy_negative;
  logic [17:0] stage1_rsrp_term;
  logic [17:0] stage1_sinr_term;
  logic [14:0] stage1_tag;
  logic        energy_nonzero;
  logic [10:0] energy_log;

  bre_clock_gate u_stage1_gate (
    .clock(clock),
    .enable(stage_valid[0]),
    .test_enable(scan_en),
    .gated_clock(stage1_clock)
  );

  always_ff @(posedge stage1_clock) begin
    stage1_scaled <= block_scale(stage0_sums, stage0_shift);
    stage1_energy_negative <= stage0_energy[32];
    stage1_rsrp_term <= stage0_rsrp_term;
    stage1_sinr_term <= stage0_sinr_term + {7'd0, stage0_shift, 6'd0};
    stage1_tag <= stage0_tag;
  end

  bre_log2 #(
    .WIDTH(32)
  ) u_energy_log (
    .clock(stage1_clock),
    .value(stage0_energy[31:0]),
    .nonzero(energy_nonzero),
    .logarithm(energy_log)
  );

  // stage 2: shared multipliers, pair products or once per report the determinant's products
  logic               stage2_clock;
  logic               determinant_mode;
  logic [3:0][15:0]   multiplier_a;
  logic [3:0][15:0]   multiplier_b;
  logic [3:0][31:0]   stage2_products;
  logic [17:0]        stage2_rsrp;
  logic               stage2_rsrp_valid;
  logic [17:0]        stage2_sinr_term;
  logic [14:0]        stage2_tag;

  assign determinant_mode = report_phase[2];

  assign multiplier_a[0] = r11;
  assign multiplier_b[0] = determinant_mode ? r00 : stage1_scaled[15:0];
  assign multiplier_a[1] = determinant_mode ? r01_real : r00;
  assign multiplier_b[1] = determinant_mode ? r01_real : stage1_scaled[31:16];
  assign multiplier_a[2] = determinant_mode ? r01_imag : r01_real;
  assign multiplier_b[2] = determinant_mode ? r01_imag : stage1_scaled[47:32];
  assign multiplier_a[3] = r01_imag;
  assign multiplier_b[3] = stage1_scaled[63:48];

  bre_clock_gate u_stage2_gate (
    .clock(clock),
    .enable(stage_valid[1] || determinant_mode),
    .test_enable(scan_en),
    .gated_clock(stage2_clock)
  );

  always_ff @(posedge stage2_clock) begin
    for (int i = 0; i < 4; i++) begin
      stage2_products[i] <= 32'($signed(multiplier_a[i]) * $signed(multiplier_b[i]));
    end
    stage2_rsrp <= 18'(energy_log) + stage1_rsrp_term;
    stage2_rsrp_valid <= energy_nonzero && !stage1_energy_negative;
    stage2_sinr_term <= stage1_sinr_term;
    stage2_tag <= stage1_tag;
  end

  // determinant, once per report
  logic        determinant_clock;
  logic [32:0] determinant;
  logic        determinant_nonzero;
  logic [10:0] determinant_log;
  logic [17:0] report_term;
  logic        report_usable;

  bre_clock_gate u_determinant_gate (
    .clock(clock),
    .enable(report_phase[3]),
    .test_enable(scan_en),
    .gated_clock(determinant_clock)
  );

  always_ff @(posedge determinant_clock) begin
    determinant <= 33'($signed(stage2_products[0])) - 33'($signed(stage2_products[1])) - 33'($signed(stage2_products[2]));
  end

  bre_log2 #(
    .WIDTH(32)
  ) u_determinant_log (
    .clock(clock),
    .value(determinant[31:0]),
    .nonzero(determinant_nonzero),
    .logarithm(determinant_log)
  );

  // L(N) - L(d) - 64 sr - 64 ship - 128 shi
  always_ff @(posedge clock) begin
    if (report_phase[5]) begin
      report_term <= scale_term - 18'(determinant_log);
      report_usable <= count_usable && determinant_nonzero && !determinant[32];
    end
  end

  // stage 3: q, clamp RSRP
  logic        stage3_clock;
  logic [33:0] stage3_form;
  logic [15:0] stage3_rsrp;
  logic [17:0] stage3_sinr_term;
  logic [14:0] stage3_tag;

  bre_clock_gate u_stage3_gate (
    .clock(clock),
    .enable(stage_valid[2]),
    .test_enable(scan_en),
    .gated_clock(stage3_clock)
  );

  logic [33:0] self_terms;
  logic [32:0] cross_terms;

  assign self_terms = 34'($signed(stage2_products[0])) + 34'($signed(stage2_products[1]));
  assign cross_terms = 33'($signed(stage2_products[2])) + 33'($signed(stage2_products[3]));

  always_ff @(posedge stage3_clock) begin
    stage3_form <= self_terms - {cross_terms, 1'b0};
    stage3_rsrp <= stage2_rsrp_valid ? clamp16(stage2_rsrp) : VALUE_INVALID;
    stage3_sinr_term <= stage2_sinr_term;
    stage3_tag <= stage2_tag;
  end

  // stage 4: leading one of q, report terms
  logic        stage4_clock;
  logic        stage4_form_negative;
  logic [15:0] stage4_rsrp;
  logic [17:0] stage4_sinr_term;
  logic        stage4_report_usable;
  logic [14:0] stage4_tag;
  logic        form_nonzero;
  logic [11:0] form_log;

  bre_clock_gate u_stage4_gate (
    .clock(clock),
    .enable(stage_valid[3]),
    .test_enable(scan_en),
    .gated_clock(stage4_clock)
  );

  always_ff @(posedge stage4_clock) begin
    stage4_form_negative <= stage3_form[33];
    stage4_rsrp <= stage3_rsrp;
    stage4_sinr_term <= stage3_sinr_term + report_term;
    stage4_report_usable <= report_usable;
    stage4_tag <= stage3_tag;
  end

  bre_log2 #(
    .WIDTH(33)
  ) u_form_log (
    .clock(stage4_clock),
    .value(stage3_form[32:0]),
    .nonzero(form_nonzero),
    .logarithm(form_log)
  );

  // stage 5: L(q) and all terms
  logic        stage5_clock;
  logic [17:0] stage5_sinr;
  logic        stage5_sinr_valid;
  logic [15:0] stage5_rsrp;
  logic [14:0] stage5_tag;

  bre_clock_gate u_stage5_gate (
    .clock(clock),
    .enable(stage_valid[4]),
    .test_enable(scan_en),
    .gated_clock(stage5_clock)
  );

  always_ff @(posedge stage5_clock) begin
    stage5_sinr <= 18'(form_log) + stage4_sinr_term;
    stage5_sinr_valid <= form_nonzero && !stage4_form_negative && stage4_report_usable;
    stage5_rsrp <= stage4_rsrp;
    stage5_tag <= stage4_tag;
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
    result_rsrp <= stage5_rsrp;
    {result_saturated, result_panel, result_pair_id, result_entry} <= stage5_tag;
  end

  assign result_valid = stage_valid[SINR_LATENCY-1];

  // a report's first pair follows its start by at least four cycles
  always_ff @(posedge clock) begin
    if (reset_n && pair_valid) begin
      assert (!report_start && report_phase[2:0] == '0);
    end
  end

endmodule
