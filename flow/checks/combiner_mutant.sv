module combiner_mutant (
  input  logic              core_clk,
  input  logic              reset_n,

  input  logic [3:0]        lane_valid,
  input  logic [3:0]        lane_imr,
  input  logic [3:0]        lane_stream,
  input  logic [3:0][47:0]  lane_result,

  input  logic [1:0][5:0]   combine_entry,
  input  logic [1:0][3:0]   combine_product_shift,
  input  logic [2:0]        combine_carrier,
  input  logic              combine_occasion_open,
  input  logic [3:0]        combine_imr_product_shift,

  input  logic [2:0]        carrier_select
);

  logic [1:0]         original_update_valid;
  logic [1:0][5:0]    original_update_entry;
  logic [1:0][47:0]   original_update_estimate;
  logic [1:0][3:0]    original_update_product_shift;
  logic               original_imr_valid;
  logic               original_imr_open;
  logic [2:0]         original_imr_carrier;
  logic [3:0]         original_imr_product_shift;
  logic [2:0]         original_imr_count;
  logic [3:0][26:0]   original_imr_sum;
  logic [127:0]       original_covariance;
  logic [15:0]        original_covariance_count;
  logic               original_saturated;

  logic [1:0]         mutant_update_valid;
  logic [1:0][5:0]    mutant_update_entry;
  logic [1:0][47:0]   mutant_update_estimate;
  logic [1:0][3:0]    mutant_update_product_shift;
  logic               mutant_imr_valid;
  logic               mutant_imr_open;
  logic [2:0]         mutant_imr_carrier;
  logic [3:0]         mutant_imr_product_shift;
  logic [2:0]         mutant_imr_count;
  logic [3:0][26:0]   mutant_imr_sum;
  logic [127:0]       mutant_covariance;
  logic [15:0]        mutant_covariance_count;
  logic               mutant_saturated;

  logic [7:0]         opened;
  logic               operand_zero = 1'b0;

  bre_combiner u_original (
    .core_clk                  (core_clk),
    .reset_n                   (reset_n),
    .lane_valid                (lane_valid),
    .lane_imr                  (lane_imr),
    .lane_stream               (lane_stream),
    .lane_result               (lane_result),
    .combine_entry             (combine_entry),
    .combine_product_shift     (combine_product_shift),
    .combine_carrier           (combine_carrier),
    .combine_occasion_open     (combine_occasion_open),
    .combine_imr_product_shift (combine_imr_product_shift),
    .update_valid              (original_update_valid),
    .update_entry              (original_update_entry),
    .update_estimate           (original_update_estimate),
    .update_product_shift      (original_update_product_shift),
    .imr_valid                 (original_imr_valid),
    .imr_open                  (original_imr_open),
    .imr_carrier               (original_imr_carrier),
    .imr_product_shift         (original_imr_product_shift),
    .imr_count                 (original_imr_count),
    .imr_sum                   (original_imr_sum)
  );

  // Scan shift is left out, because it opens every clock gate and so writes each set with the latest beat's
  // sums in either design.
  bre_covariance u_original_sets (
    .core_clk                          (core_clk),
    .reset_n                           (reset_n),
    .test_enable                       (1'b0),
    .imr_valid                         (original_imr_valid),
    .imr_open                          (original_imr_open),
    .imr_carrier                       (original_imr_carrier),
    .imr_product_shift                 (original_imr_product_shift),
    .imr_count                         (original_imr_count),
    .imr_sum                           (original_imr_sum),
    .carrier_select                    (carrier_select),
    .carrier_covariance                (original_covariance),
    .carrier_covariance_count          (original_covariance_count),
    .carrier_flag_covariance_saturated (original_saturated)
  );

  bre_combiner_mutant u_mutant (
    .core_clk                  (core_clk),
    .reset_n                   (reset_n),
    .lane_valid                (lane_valid),
    .lane_imr                  (lane_imr),
    .lane_stream               (lane_stream),
    .lane_result               (lane_result),
    .combine_entry             (combine_entry),
    .combine_product_shift     (combine_product_shift),
    .combine_carrier           (combine_carrier),
    .combine_occasion_open     (combine_occasion_open),
    .combine_imr_product_shift (combine_imr_product_shift),
    .update_valid              (mutant_update_valid),
    .update_entry              (mutant_update_entry),
    .update_estimate           (mutant_update_estimate),
    .update_product_shift      (mutant_update_product_shift),
    .imr_valid                 (mutant_imr_valid),
    .imr_open                  (mutant_imr_open),
    .imr_carrier               (mutant_imr_carrier),
    .imr_product_shift         (mutant_imr_product_shift),
    .imr_count                 (mutant_imr_count),
    .imr_sum                   (mutant_imr_sum)
  );

  bre_covariance u_mutant_sets (
    .core_clk                          (core_clk),
    .reset_n                           (reset_n),
    .test_enable                       (1'b0),
    .imr_valid                         (mutant_imr_valid),
    .imr_open                          (mutant_imr_open),
    .imr_carrier                       (mutant_imr_carrier),
    .imr_product_shift                 (mutant_imr_product_shift),
    .imr_count                         (mutant_imr_count),
    .imr_sum                           (mutant_imr_sum),
    .carrier_select                    (carrier_select),
    .carrier_covariance                (mutant_covariance),
    .carrier_covariance_count          (mutant_covariance_count),
    .carrier_flag_covariance_saturated (mutant_saturated)
  );

  combiner_mutant_clock u_clock (
    .clock (core_clk)
  );

  // the decoder passes at most two interference samples a beat
  always_comb begin
    assume ($countones(lane_valid & lane_imr) <= 2);
  end

  // The products are cut out of the proof, because the sets need only that a beat without samples adds zero.
  // The same script proves that fact of the combiner on its own.
  always_ff @(posedge core_clk) begin
    operand_zero <= u_original.operand == '0;
  end

  always_comb begin
    if (operand_zero) begin
      assume (u_original.sum_next == '0);
    end
  end

  // carriers whose occasion has opened in the sets since the last reset; a report reads no other
  always_ff @(posedge core_clk) begin
    for (int c = 0; c < 8; c++) begin
      if (!reset_n) begin
        opened[c] <= 1'b0;
      end else if (u_original_sets.commit_open && u_original_sets.commit_carrier == 3'(c)) begin
        opened[c] <= 1'b1;
      end
    end
  end

  // the combiner's outputs, imr_valid aside, and the sets of opened carriers
  always_comb begin
    assert (mutant_update_valid == original_update_valid);
    assert (mutant_update_entry == original_update_entry);
    assert (mutant_update_estimate == original_update_estimate);
    assert (mutant_update_product_shift == original_update_product_shift);
    assert (mutant_imr_open == original_imr_open);
    assert (mutant_imr_carrier == original_imr_carrier);
    assert (mutant_imr_product_shift == original_imr_product_shift);
    assert (mutant_imr_count == original_imr_count);
    assert (mutant_imr_sum == original_imr_sum);
    for (int c = 0; c < 8; c++) begin
      if (opened[c]) begin
        assert (u_mutant_sets.set_sums[c] == u_original_sets.set_sums[c]);
        assert (u_mutant_sets.set_count[c] == u_original_sets.set_count[c]);
        assert (u_mutant_sets.set_saturated[c] == u_original_sets.set_saturated[c]);
      end
    end
    if (opened[carrier_select]) begin
      assert (mutant_covariance == original_covariance);
      assert (mutant_covariance_count == original_covariance_count);
      assert (mutant_saturated == original_saturated);
    end
  end

  // Beats of opened carriers carry the same sums through both pipelines, and a beat without samples that only
  // the mutant commits writes back the set's own value. These hold in every reachable state and let the
  // proof exclude states that no trace reaches.
  always_comb begin
    if (opened[u_original_sets.shift_carrier]) begin
      assert (u_mutant_sets.table_sums == u_original_sets.table_sums);
      assert (u_mutant_sets.table_count == u_original_sets.table_count);
    end
    if (opened[u_original_sets.commit_carrier]) begin
      assert (u_mutant_sets.latest_sums == u_original_sets.latest_sums);
      assert (u_mutant_sets.latest_count == u_original_sets.latest_count);
      assert (u_mutant_sets.latest_over == u_original_sets.latest_over);
    end
    if (opened[u_original_sets.commit_carrier] && u_mutant_sets.commit_valid && !u_original_sets.commit_valid
        && !u_original_sets.commit_open && !u_original_sets.set_saturated[u_original_sets.commit_carrier]) begin
      assert (u_original_sets.latest_sums == u_original_sets.set_sums[u_original_sets.commit_carrier]);
      assert (u_original_sets.latest_count == u_original_sets.set_count[u_original_sets.commit_carrier]);
    end
  end

endmodule
