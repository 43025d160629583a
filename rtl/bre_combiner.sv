module bre_combiner (
  input  logic                core_clk,
  input  logic                reset_n,

  input  logic [3:0]          lane_valid,
  input  logic [3:0]          lane_imr,
  input  logic [3:0]          lane_stream,
  input  logic [3:0][99:0]    lane_result,

  input  logic [1:0][5:0]     combine_entry,
  input  logic [1:0][3:0]     combine_product_shift,
  input  logic [2:0]          combine_carrier,
  input  logic                combine_occasion_open,
  input  logic [3:0]          combine_imr_product_shift,

  output logic [1:0]          update_valid,
  output logic [1:0][5:0]     update_entry,
  output logic [1:0][47:0]    update_estimate,
  output logic [1:0][3:0]     update_product_shift,

  output logic                imr_valid,
  output logic                imr_open,
  output logic [2:0]          imr_carrier,
  output logic [3:0]          imr_product_shift,
  output logic [2:0]          imr_count,
  output logic [3:0][26:0]    imr_sum
);

  logic [1:0]        estimate_valid;
  logic [1:0][47:0]  estimate;
  logic [3:0]        sample;
  logic [2:0]        sample_count;
  logic [3:0][26:0]  sum;

  // pilot estimates to their streams
  for (genvar s = 0; s < 2; s++) begin : g_stream
    logic [3:0]       pick;
    logic [3:0][47:0] part;

    for (genvar k = 0; k < 4; k++) begin : g_lane
      assign pick[k] = lane_valid[k] && !lane_imr[k] && lane_stream[k] == 1'(s);
      assign part[k] = {48{pick[k]}} & lane_result[k][47:0];
    end

    assign estimate_valid[s] = |pick;
    assign estimate[s] = part[0] | part[1] | part[2] | part[3];
  end

  // outer product sums of the beat
  assign sample = lane_valid & lane_imr;
  assign sample_count = 3'(sample[0]) + 3'(sample[1]) + 3'(sample[2]) + 3'(sample[3]);

  for (genvar t = 0; t < 4; t++) begin : g_term
    logic [3:0][26:0] part;

    for (genvar k = 0; k < 4; k++) begin : g_lane
      assign part[k] = {27{sample[k]}} & {{2{lane_result[k][25*t+24]}}, lane_result[k][25*t +: 25]};
    end

    assign sum[t] = part[0] + part[1] + part[2] + part[3];
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      update_valid <= '0;
      imr_valid <= 1'b0;
      imr_open <= 1'b0;
    end else begin
      update_valid <= estimate_valid;
      imr_valid <= |sample;
      imr_open <= combine_occasion_open;
    end
  end

  always_ff @(posedge core_clk) begin
    update_entry <= combine_entry;
    update_estimate <= estimate;
    update_product_shift <= combine_product_shift;
    imr_carrier <= combine_carrier;
    imr_product_shift <= combine_imr_product_shift;
    imr_count <= sample_count;
    imr_sum <= sum;
  end

endmodule
