module bre_regfile_lag (
  input  logic             clock,
  input  logic             reset_n,
  input  logic             scan_en,

  input  logic             start_valid,
  input  logic [5:0]       start_entry,
  input  logic [3:0]       start_shift,
  input  logic [47:0]      estimate,
  input  logic [47:0]      previous,

  output logic             lag_valid,
  output logic [5:0]       lag_entry,
  output logic [3:0]       lag_shift,
  output logic [3:0][24:0] lag
);

  // A0, A1, Xr as x0*y0 + x1*y1, and Xi as x0*y0 - x1*y1
  logic [3:0][11:0] x0;
  logic [3:0][11:0] y0;
  logic [3:0][11:0] x1;
  logic [3:0][11:0] y1;

  assign x0 = {estimate[23:12], estimate[11:0], estimate[35:24], estimate[11:0]};
  assign y0 = {previous[35:24], previous[35:24], previous[35:24], previous[11:0]};
  assign x1 = {estimate[11:0], estimate[23:12], estimate[47:36], estimate[23:12]};
  assign y1 = {previous[47:36], previous[47:36], previous[47:36], previous[23:12]};

  // stage 1: each 12x12 product is split into two 12x6 products, because a whole one and its
  // sum do not fit the cycle
  logic                   partial_clock;
  logic                   partial_valid;
  logic [5:0]             partial_entry;
  logic [3:0]             partial_shift;
  logic [3:0][3:0][17:0]  partial_next;
  logic [3:0][3:0][17:0]  partial;

  for (genvar field = 0; field < 4; field++) begin : field_product
    assign partial_next[field][0] = 18'($signed(x0[field]) * $signed({1'b0, y0[field][5:0]}));
    assign partial_next[field][1] = 18'($signed(x0[field]) * $signed(y0[field][11:6]));
    assign partial_next[field][2] = 18'($signed(x1[field]) * $signed({1'b0, y1[field][5:0]}));
    assign partial_next[field][3] = 18'($signed(x1[field]) * $signed(y1[field][11:6]));
  end

  bre_clock_gate u_partial_gate (
    .clock(clock),
    .enable(start_valid),
    .test_enable(scan_en),
    .gated_clock(partial_clock)
  );

  always_ff @(posedge partial_clock) begin
    partial_entry <= start_entry;
    partial_shift <= start_shift;
    partial <= partial_next;
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      partial_valid <= 1'b0;
      lag_valid <= 1'b0;
    end else begin
      partial_valid <= start_valid;
      lag_valid <= partial_valid;
    end
  end

  // stage 2: sums
  logic             lag_clock;
  logic [3:0][24:0] first;
  logic [3:0][24:0] second;

  for (genvar field = 0; field < 4; field++) begin : field_sum
    assign first[field] = 25'($signed(partial[field][0])) + (25'($signed(partial[field][1])) <<< 6);
    assign second[field] = 25'($signed(partial[field][2])) + (25'($signed(partial[field][3])) <<< 6);
  end

  bre_clock_gate u_lag_gate (
    .clock(clock),
    .enable(partial_valid),
    .test_enable(scan_en),
    .gated_clock(lag_clock)
  );

  always_ff @(posedge lag_clock) begin
    lag_entry <= partial_entry;
    lag_shift <= partial_shift;
    lag <= {first[3] - second[3], first[2] + second[2], first[1] + second[1], first[0] + second[0]};
  end

endmodule
