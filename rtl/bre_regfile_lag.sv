module bre_regfile_lag (
  input  logic [47:0]       estimate,
  input  logic [47:0]       previous,
  output logic [3:0][24:0]  lag
);

  logic signed [11:0] i0;
  logic signed [11:0] q0;
  logic signed [11:0] i1;
  logic signed [11:0] q1;
  logic signed [11:0] previous_i0;
  logic signed [11:0] previous_q0;
  logic signed [11:0] previous_i1;
  logic signed [11:0] previous_q1;

  assign i0 = estimate[11:0];
  assign q0 = estimate[23:12];
  assign i1 = estimate[35:24];
  assign q1 = estimate[47:36];
  assign previous_i0 = previous[11:0];
  assign previous_q0 = previous[23:12];
  assign previous_i1 = previous[35:24];
  assign previous_q1 = previous[47:36];

  // A0, A1, Xr, Xi
  assign lag[0] = 25'(i0 * previous_i0) + 25'(q0 * previous_q0);
  assign lag[1] = 25'(i1 * previous_i1) + 25'(q1 * previous_q1);
  assign lag[2] = 25'(i0 * previous_i1) + 25'(q0 * previous_q1);
  assign lag[3] = 25'(q0 * previous_i1) - 25'(i0 * previous_q1);

endmodule
