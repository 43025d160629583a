module bre_regfile #(
  parameter int ENTRIES = 32
) (
  input  logic                     clock,
  input  logic                     reset_n,
  input  logic                     scan_en,

  input  logic [1:0]               update_valid,
  input  logic [1:0][5:0]          update_entry,
  input  logic [1:0][47:0]         update_estimate,
  input  logic [1:0][3:0]          update_product_shift,
  input  logic [ENTRIES-1:0]       symbol_clear,
  input  logic [ENTRIES-1:0]       occasion_clear,

  input  logic                     report_read_valid,
  input  logic [5:0]               report_read_entry,
  output logic [127:0]             report_read_sums,
  output logic                     report_read_saturated
);

  // a report read sees every update presented this many cycles earlier or before
  localparam int UPDATE_LATENCY = 4;

  // the upper seven bits take only a carry or a borrow, so their results are prepared beside
  // the low 25-bit add and its carry selects one, which keeps the loop short
  function automatic logic [32:0] saturating_add(input logic [31:0] sum, input logic [24:0] increment);
    logic [25:0] low;
    logic [6:0]  high;
    logic [6:0]  high_up;
    logic [6:0]  high_down;
    logic        at_maximum;
    logic        at_minimum;
    logic        above;
    logic        below;
    at_maximum = sum[31:25] == 7'h3f;
    at_minimum = sum[31:25] == 7'h40;
    high_up = at_maximum ? sum[31:25] : sum[31:25] + 7'd1;
    high_down = at_minimum ? sum[31:25] : sum[31:25] - 7'd1;
    low = {1'b0, sum[24:0]} + {1'b0, increment};
    above = !increment[24] && at_maximum && low[25];
    below = increment[24] && at_minimum && !low[25];
    if (low[25] && !increment[24]) begin
      high = high_up;
    end else if (!low[25] && increment[24]) begin
      high = high_down;
    end else begin
      high = sum[31:25];
    end
    saturating_add = {above || below, high, (low[24:0] | {25{above}}) & ~{25{below}}};
  endfunction

  function automatic logic [ENTRIES-1:0] decode(input logic [5:0] entry);
    for (int i = 0; i < ENTRIES; i++) begin
      decode[i] = entry == 6'(i);
    end
  endfunction

  // previous estimates, read and written in the cycle that an update is presented, so pilots
  // of one entry in consecutive beats need no forwarding here
  logic [1:0][ENTRIES-1:0] update_select;
  logic [1:0][47:0]        previous_read;
  logic [ENTRIES-1:0]      previous_valid;
  logic [ENTRIES-1:0]      previous_usable;
  logic [1:0]              sums_start;
  logic [1:0]              sums_restart;

  assign update_select[0] = decode(update_entry[0]) & {ENTRIES{update_valid[0]}};
  assign update_select[1] = decode(update_entry[1]) & {ENTRIES{update_valid[1]}};

  bre_regfile_bank #(
    .ENTRIES(ENTRIES),
    .WIDTH(48),
    .READ_PORTS(2)
  ) u_previous (
    .clock(clock),
    .scan_en(scan_en),
    .write_select(update_select),
    .write_data(update_estimate),
    .read_select(update_select),
    .read_data(previous_read)
  );

  assign previous_usable = previous_valid & ~symbol_clear;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      previous_valid <= '0;
    end else begin
      previous_valid <= previous_usable | update_select[0] | update_select[1];
    end
  end

  // an entry restarted by occasion_clear is fresh until its first sum update, which adds to
  // zero. Updates of the old occasion still in flight may write the entry after the restart,
  // so a fresh entry reads as zero on the report port and the first update ignores its data.
  logic [ENTRIES-1:0]      fresh;
  logic [ENTRIES-1:0]      restarted;

  assign restarted = fresh | occasion_clear;

  for (genvar stream = 0; stream < 2; stream++) begin : start_slice
    assign sums_start[stream] = |(update_select[stream] & previous_usable);
    assign sums_restart[stream] = |(update_select[stream] & restarted);
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      fresh <= '1;
    end else begin
      fresh <= restarted & ~(update_select[0] & {ENTRIES{sums_start[0]}}) & ~(update_select[1] & {ENTRIES{sums_start[1]}});
    end
  end

  // update streams
  logic [1:0][ENTRIES-1:0] read_select;
  logic [1:0][127:0]       read_sums;
  logic [1:0]              add_valid;
  logic [1:0][5:0]         add_entry;
  logic [1:0]              add_restart;
  logic [1:0][127:0]       add_result;
  logic [1:0]              add_saturated;
  logic [1:0][ENTRIES-1:0] write_select;

  for (genvar stream = 0; stream < 2; stream++) begin : stream_slice
    logic             lag_valid;
    logic [5:0]       lag_entry;
    logic [3:0]       lag_shift;
    logic             lag_restart;
    logic [ENTRIES-1:0] lag_select;
    logic [3:0][24:0] lag;
    logic [3:0][24:0] increment;
    logic [1:0]       forward;
    logic [127:0]     operand;
    logic             add_clock;
    logic [5:0]       add_entry_value;
    logic             add_restart_value;
    logic [3:0][24:0] add_increment;
    logic [127:0]     add_operand;
    logic [3:0]       field_saturated;

    // lag products
    bre_regfile_lag #(
      .ENTRIES(ENTRIES)
    ) u_lag (
      .clock(clock),
      .reset_n(reset_n),
      .scan_en(scan_en),
      .start_valid(sums_start[stream]),
      .start_entry(update_entry[stream]),
      .start_shift(update_product_shift[stream]),
      .start_restart(sums_restart[stream]),
      .estimate(update_estimate[stream]),
      .previous(previous_read[stream]),
      .lag_valid(lag_valid),
      .lag_entry(lag_entry),
      .lag_shift(lag_shift),
      .lag_restart(lag_restart),
      .lag_select(lag_select),
      .lag(lag)
    );

    // entry read from the registered select, product shift and forwarding select. The select was
    // decoded from the entry and the restart in the cycle before (the slow-corner sign-off timing of
    // the entry read had the decode and the restart's fanout in this cycle).
    assign read_select[stream] = lag_select;

    for (genvar field = 0; field < 4; field++) begin : field_shift
      assign increment[field] = 25'($signed(lag[field]) >>> lag_shift);
    end

    for (genvar source = 0; source < 2; source++) begin : forward_slice
      assign forward[source] = add_valid[source] && add_entry[source] == lag_entry;
    end

    // an entry written in this cycle by either stream is taken from the write data, and a
    // restarted entry adds to zero. the forwarding select masks the read data after the bank, so the
    // entry compare stays off the bank's read select
    assign operand = ({128{forward == 2'b00}} & read_sums[stream])
                   | ({128{!lag_restart && forward[0]}} & add_result[0])
                   | ({128{!lag_restart && forward[1]}} & add_result[1]);

    bre_clock_gate u_add_gate (
      .clock(clock),
      .enable(lag_valid),
      .test_enable(scan_en),
      .gated_clock(add_clock)
    );

    always_ff @(posedge add_clock) begin
      add_entry_value <= lag_entry;
      add_restart_value <= lag_restart;
      add_increment <= increment;
      add_operand <= operand;
    end

    always_ff @(posedge clock) begin
      if (!reset_n) begin
        add_valid[stream] <= 1'b0;
      end else begin
        add_valid[stream] <= lag_valid;
      end
    end

    assign add_entry[stream] = add_entry_value;
    assign add_restart[stream] = add_restart_value;

    // saturating add
    for (genvar field = 0; field < 4; field++) begin : field_add
      assign {field_saturated[field], add_result[stream][32*field+:32]} =
        saturating_add(add_operand[32*field+:32], add_increment[field]);
    end

    assign add_saturated[stream] = |field_saturated;
    assign write_select[stream] = decode(add_entry[stream]) & {ENTRIES{add_valid[stream]}};
  end

  // sum banks: {A1, A0} and {Xi, Xr}
  logic [ENTRIES-1:0]          report_select;
  logic [2:0][ENTRIES-1:0]     sums_read_select;
  logic [2:0][63:0]            energy_read;
  logic [2:0][63:0]            cross_read;

  assign report_select = decode(report_read_entry) & ~fresh;
  assign sums_read_select = {report_select, read_select[1], read_select[0]};

  bre_regfile_bank #(
    .ENTRIES(ENTRIES),
    .WIDTH(64),
    .READ_PORTS(3)
  ) u_energy (
    .clock(clock),
    .scan_en(scan_en),
    .write_select(write_select),
    .write_data({add_result[1][63:0], add_result[0][63:0]}),
    .read_select(sums_read_select),
    .read_data(energy_read)
  );

  bre_regfile_bank #(
    .ENTRIES(ENTRIES),
    .WIDTH(64),
    .READ_PORTS(3)
  ) u_cross (
    .clock(clock),
    .scan_en(scan_en),
    .write_select(write_select),
    .write_data({add_result[1][127:64], add_result[0][127:64]}),
    .read_select(sums_read_select),
    .read_data(cross_read)
  );

  assign read_sums[0] = {cross_read[0], energy_read[0]};
  assign read_sums[1] = {cross_read[1], energy_read[1]};

  // accumulator saturated flags, started again by the first update after a restart
  logic [ENTRIES-1:0] saturated;

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : saturated_slice
    always_ff @(posedge clock) begin
      if (write_select[0][entry]) begin
        saturated[entry] <= add_saturated[0] || (saturated[entry] && !add_restart[0]);
      end else if (write_select[1][entry]) begin
        saturated[entry] <= add_saturated[1] || (saturated[entry] && !add_restart[1]);
      end
    end
  end

  // report read port
  logic report_clock;

  bre_clock_gate u_report_gate (
    .clock(clock),
    .enable(report_read_valid),
    .test_enable(scan_en),
    .gated_clock(report_clock)
  );

  always_ff @(posedge report_clock) begin
    report_read_sums <= {cross_read[2], energy_read[2]};
    report_read_saturated <= |(report_select & saturated);
  end

  // a report read never meets an update of the same entry presented in the last
  // UPDATE_LATENCY - 1 cycles or in the same cycle
  logic [UPDATE_LATENCY-2:0][1:0]      recent_valid;
  logic [UPDATE_LATENCY-2:0][1:0][5:0] recent_entry;
  logic [UPDATE_LATENCY-1:0][1:0]      pending_valid;
  logic [UPDATE_LATENCY-1:0][1:0][5:0] pending_entry;
  logic [UPDATE_LATENCY-1:0][1:0]      conflict;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      recent_valid <= '0;
    end else begin
      recent_valid <= {recent_valid[UPDATE_LATENCY-3:0], update_valid};
    end
    recent_entry <= {recent_entry[UPDATE_LATENCY-3:0], update_entry};
  end

  assign pending_valid = {recent_valid, update_valid};
  assign pending_entry = {recent_entry, update_entry};

  for (genvar age = 0; age < UPDATE_LATENCY; age++) begin : age_slice
    for (genvar stream = 0; stream < 2; stream++) begin : stream_check
      assign conflict[age][stream] = pending_valid[age][stream] && pending_entry[age][stream] == report_read_entry;
    end
  end

  always_ff @(posedge clock) begin
    if (reset_n && report_read_valid) begin
      assert (conflict == '0);
    end
  end

endmodule
