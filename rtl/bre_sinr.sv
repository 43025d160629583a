module bre_sinr #(
  localparam int SINR_LATENCY = 8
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

  // a report's covariance passes once through pair stages 1 to 5, two cycles after its start,
  // when no pair can be there. Both self terms are then R00 R11, so it leaves as 2 d.
  logic [SINR_LATENCY-1:0] stage_valid;
  logic [6:0]              report_phase;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      stage_valid <= '0;
      report_phase <= '0;
    end else begin
      stage_valid <= {stage_valid[SINR_LATENCY-2:0], pair_valid};
      report_phase <= {report_phase[5:0], report_start};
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

  // the next report can start before this one's determinant is done, so the terms taken from
  // the captured covariance are kept here, two cycles after the start
  logic        scaled_clock;
  logic [63:0] scaled;
  logic [63:0] covariance_scaled;
  logic [17:0] scale_term;
  logic        count_usable;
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

  always_ff @(posedge scaled_clock) begin
    covariance_scaled <= scaled;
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

  // stage 1: scale the sums, or the covariance, leading one of s
  logic        stage1_clock;
  logic [63:0] stage1_scaled;
  logic        stage1_energy_negative;
  logic [17:0] stage1_rsrp_term;
  logic [17:0] stage1_sinr_term;
  logic [14:0] stage1_tag;
  logic        energy_nonzero;
  logic [10:0] energy_log;

  assign scaled = report_phase[1] ? block_scale(covariance, covariance_shift) : block_scale(stage0_sums, stage0_shift);

  bre_clock_gate u_stage1_gate (
    .clock(clock),
    .enable(stage_valid[0] || report_phase[1]),
    .test_enable(scan_en),
    .gated_clock(stage1_clock)
  );

  always_ff @(posedge stage1_clock) begin
    stage1_scaled <= scaled;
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

  // stage 2: shared multipliers, each 16x16 product as two 16x8 products
  logic                  stage2_clock;
  logic [3:0][15:0]      multiplier_a;
  logic [3:0][15:0]      multiplier_b;
  logic [3:0][1:0][23:0] partial;
  logic [3:0][1:0][23:0] stage2_partial;
  logic [17:0]           stage2_rsrp;
  logic                  stage2_rsrp_valid;
  logic [17:0]           stage2_sinr_term;
  logic [14:0]           stage2_tag;

  assign multiplier_a = {r01_imag, r01_real, r00, r11};
  assign multiplier_b = stage1_scaled;

  bre_clock_gate u_stage2_gate (
    .clock(clock),
    .enable(stage_valid[1] || report_phase[2]),
    .test_enable(scan_en),
    .gated_clock(stage2_clock)
  );

  for (genvar i = 0; i < 4; i++) begin : multiplier_slice
    assign partial[i][0] = 24'($signed(multiplier_a[i]) * $signed({1'b0, multiplier_b[i][7:0]}));
    assign partial[i][1] = 24'($signed(multiplier_a[i]) * $signed(multiplier_b[i][15:8]));
  end

  always_ff @(posedge stage2_clock) begin
    stage2_partial <= partial;
    stage2_rsrp <= 18'(energy_log) + stage1_rsrp_term;
    stage2_rsrp_valid <= energy_nonzero && !stage1_energy_negative;
    stage2_sinr_term <= stage1_sinr_term;
    stage2_tag <= stage1_tag;
  end

  // stage 3: R11 A0 + R00 A1 and R01r Xr + R01i Xi, or 2 R00 R11 and |R01|^2; clamp RSRP
  logic        stage3_clock;
  logic [32:0] stage3_self;
  logic [32:0] stage3_cross;
  logic [15:0] stage3_rsrp;
  logic [17:0] stage3_sinr_term;
  logic [14:0] stage3_tag;

  bre_clock_gate u_stage3_gate (
    .clock(clock),
    .enable(stage_valid[2] || report_phase[3]),
    .test_enable(scan_en),
    .gated_clock(stage3_clock)
  );

  always_ff @(posedge stage3_clock) begin
    stage3_self <= 33'($signed(stage2_partial[0][0])) + 33'($signed(stage2_partial[1][0]))
                 + (33'($signed(stage2_partial[0][1])) <<< 8) + (33'($signed(stage2_partial[1][1])) <<< 8);
    stage3_cross <= 33'($signed(stage2_partial[2][0])) + 33'($signed(stage2_partial[3][0]))
                  + (33'($signed(stage2_partial[2][1])) <<< 8) + (33'($signed(stage2_partial[3][1])) <<< 8);
    stage3_rsrp <= stage2_rsrp_valid ? clamp16(stage2_rsrp) : VALUE_INVALID;
    stage3_sinr_term <= stage2_sinr_term;
    stage3_tag <= stage2_tag;
  end

  // stage 4: q = self - 2 cross, or 2 d
  logic        stage4_clock;
  logic [33:0] stage4_form;
  logic [15:0] stage4_rsrp;
  logic [17:0] stage4_sinr_term;
  logic [14:0] stage4_tag;

  bre_clock_gate u_stage4_gate (
    .clock(clock),
    .enable(stage_valid[3] || report_phase[4]),
    .test_enable(scan_en),
    .gated_clock(stage4_clock)
  );

  always_ff @(posedge stage4_clock) begin
    stage4_form <= 34'($signed(stage3_self)) - {stage3_cross, 1'b0};
    stage4_rsrp <= stage3_rsrp;
    stage4_sinr_term <= stage3_sinr_term;
    stage4_tag <= stage3_tag;
  end

  // stage 5: leading one of q or 2 d, report terms
  logic        stage5_clock;
  logic        stage5_form_negative;
  logic [15:0] stage5_rsrp;
  logic [17:0] stage5_sinr_term;
  logic        stage5_report_usable;
  logic [14:0] stage5_tag;
  logic        form_nonzero;
  logic [11:0] form_log;
  logic [17:0] report_term;
  logic        report_usable;

  bre_clock_gate u_stage5_gate (
    .clock(clock),
    .enable(stage_valid[4] || report_phase[5]),
    .test_enable(scan_en),
    .gated_clock(stage5_clock)
  );

  always_ff @(posedge stage5_clock) begin
    stage5_form_negative <= stage4_form[33];
    stage5_rsrp <= stage4_rsrp;
    stage5_sinr_term <= stage4_sinr_term + report_term;
    stage5_report_usable <= report_usable;
    stage5_tag <= stage4_tag;
  end

  bre_log2 #(
    .WIDTH(33)
  ) u_form_log (
    .clock(stage5_clock),
    .value(stage4_form[32:0]),
    .nonzero(form_nonzero),
    .logarithm(form_log)
  );

  // L(N) - L(d) - 64 sr - 64 ship - 128 shi, where L(2 d) = L(d) + 64
  always_ff @(posedge clock) begin
    if (report_phase[6]) begin
      report_term <= scale_term - 18'(form_log) + 18'd64;
      report_usable <= count_usable && form_nonzero && !stage5_form_negative;
    end
  end

  // stage 6: L(q) and all terms
  logic        stage6_clock;
  logic [17:0] stage6_sinr;
  logic        stage6_sinr_valid;
  logic [15:0] stage6_rsrp;
  logic [14:0] stage6_tag;

  bre_clock_gate u_stage6_gate (
    .clock(clock),
    .enable(stage_valid[5]),
    .test_enable(scan_en),
    .gated_clock(stage6_clock)
  );

  always_ff @(posedge stage6_clock) begin
    stage6_sinr <= 18'(form_log) + stage5_sinr_term;
    stage6_sinr_valid <= form_nonzero && !stage5_form_negative && stage5_report_usable;
    stage6_rsrp <= stage5_rsrp;
    stage6_tag <= stage5_tag;
  end

  // stage 7: clamp SINR, results
  logic result_clock;

  bre_clock_gate u_result_gate (
    .clock(clock),
    .enable(stage_valid[6]),
    .test_enable(scan_en),
    .gated_clock(result_clock)
  );

  always_ff @(posedge result_clock) begin
    result_sinr <= stage6_sinr_valid ? clamp16(stage6_sinr) : VALUE_INVALID;
    result_sinr_invalid <= !stage6_sinr_valid;
    result_rsrp <= stage6_rsrp;
    {result_saturated, result_panel, result_pair_id, result_entry} <= stage6_tag;
  end

  assign result_valid = stage_valid[SINR_LATENCY-1];

  // a report's first pair follows its start by at least four cycles
  always_ff @(posedge clock) begin
    if (reset_n && pair_valid) begin
      assert (!report_start && report_phase[2:0] == '0);
    end
  end

endmodule
