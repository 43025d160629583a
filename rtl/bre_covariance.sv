module bre_covariance (
  input  logic              core_clk,
  input  logic              reset_n,
  input  logic              test_enable,

  input  logic              imr_valid,
  input  logic              imr_open,
  input  logic [2:0]        imr_carrier,
  input  logic [3:0]        imr_product_shift,
  input  logic [2:0]        imr_count,
  input  logic [3:0][26:0]  imr_sum,

  input  logic [2:0]        carrier_select,
  output logic [127:0]      carrier_covariance,
  output logic [15:0]       carrier_covariance_count,
  output logic              carrier_flag_covariance_saturated
);

  typedef struct packed {
    logic             saturated;
    logic [15:0]      count;
    logic [3:0][31:0] sums;
  } set_t;

  localparam int SET_BITS = $bits(set_t);

  logic [8*SET_BITS-1:0] set_table;
  set_t              set_read;
  set_t              set_report;

  logic              shift_valid;
  logic              shift_open;
  logic              shift_same;
  logic [2:0]        shift_carrier;
  logic [2:0]        shift_count;
  logic [3:0][26:0]  shifted;
  logic [3:0][26:0]  shifted_next;
  set_t              shift_base;

  set_t              start;
  set_t              latest;
  set_t              result;
  logic              result_saturated;
  logic [15:0]       result_count;
  logic [3:0][31:0]  result_sums;
  set_t              write_data;
  logic              accumulate;
  logic              table_write;
  logic [2:0]        table_carrier;
  logic [3:0][32:0]  total;
  logic [3:0]        overflow;
  logic              outside;
  logic              take;
  logic [16:0]       count_total;

  // shift the beat's sums and read its carrier's set.
  // the set of the beat ahead is in latest, and the set of the beat before that is still on its way into
  // the table, so both are taken from latest
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      shift_valid <= 1'b0;
      shift_open <= 1'b0;
      shift_same <= 1'b0;
      table_write <= 1'b0;
    end else begin
      shift_valid <= imr_valid;
      shift_open <= imr_open;
      shift_same <= !imr_open && accumulate && shift_carrier == imr_carrier;
      table_write <= accumulate;
    end
  end

  always_ff @(posedge core_clk) begin
    shift_carrier <= imr_carrier;
    shift_count <= imr_count;
    if (imr_open) begin
      shift_base <= '0;
    end else if (table_write && table_carrier == imr_carrier) begin
      shift_base <= latest;
    end else begin
      shift_base <= set_read;
    end
    shifted <= shifted_next;
  end

  for (genvar t = 0; t < 4; t++) begin : g_shift
    assign shifted_next[t] = $signed(imr_sum[t]) >>> imr_product_shift;
  end

  // accumulate, a set that would leave the 32-bit range keeps its values and freezes
  assign start = shift_same ? latest : shift_base;

  for (genvar t = 0; t < 4; t++) begin : g_sum
    assign total[t] = {start.sums[t][31], start.sums[t]} + {{6{shifted[t][26]}}, shifted[t]};
    assign overflow[t] = total[t][32] != total[t][31];
    assign result_sums[t] = take ? total[t][31:0] : start.sums[t];
  end

  assign outside = |overflow;
  assign take = shift_valid && !start.saturated && !outside;
  assign count_total = {1'b0, start.count} + {14'd0, shift_count};
  assign result_saturated = start.saturated || (shift_valid && outside);
  assign result_count = !take ? start.count : count_total[16] ? 16'hffff : count_total[15:0];
  assign result = {result_saturated, result_count, result_sums};

  assign accumulate = shift_valid || shift_open;

  always_ff @(posedge core_clk) begin
    latest <= result;
    table_carrier <= shift_carrier;
  end

  // the table takes the set one cycle after it is formed, off the accumulation loop
  assign write_data = reset_n ? latest : '0;

  for (genvar c = 0; c < 8; c++) begin : g_set
    logic set_clock;
    set_t set_value;

    bre_clock_gate u_set_gate (
      .clock       (core_clk),
      .enable      ((table_write && table_carrier == 3'(c)) || !reset_n),
      .test_enable (test_enable),
      .gated_clock (set_clock)
    );

    always_ff @(posedge set_clock) begin
      set_value <= write_data;
    end

    assign set_table[c*SET_BITS +: SET_BITS] = set_value;
  end

  assign set_read = set_table[imr_carrier*SET_BITS +: SET_BITS];
  assign set_report = set_table[carrier_select*SET_BITS +: SET_BITS];
  assign carrier_covariance = set_report.sums;
  assign carrier_covariance_count = set_report.count;
  assign carrier_flag_covariance_saturated = set_report.saturated;

endmodule
