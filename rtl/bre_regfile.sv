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
  localparam int UPDATE_LATENCY = 5;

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

  // previous estimate and valid bit are read and written in the update's first cycle, so pilots
  // of one entry in consecutive beats need no forwarding here
  logic [1:0][ENTRIES-1:0] previous_write;
  logic [1:0][47:0]        previous_read;
  logic [ENTRIES-1:0]      previous_valid;
  logic [ENTRIES-1:0]      previous_usable;
  logic [1:0]              previous_hit;

  for (genvar stream = 0; stream < 2; stream++) begin : previous_decode
    for (genvar entry = 0; entry < ENTRIES; entry++) begin : entry_slice
      assign previous_write[stream][entry] = update_valid[stream] && update_entry[stream] == 6'(entry);
    end
  end

  bre_regfile_bank #(
    .ENTRIES(ENTRIES),
    .WIDTH(48),
    .READ_PORTS(2)
  ) u_previous (
    .clock(clock),
    .scan_en(scan_en),
    .clear('0),
    .write_enable(previous_write),
    .write_data(update_estimate),
    .read_entry(update_entry),
    .read_data(previous_read)
  );

  assign previous_usable = previous_valid & ~symbol_clear;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      previous_valid <= '0;
    end else begin
      previous_valid <= previous_usable | previous_write[0] | previous_write[1];
    end
  end

  always_comb begin
    previous_hit = '0;
    for (int stream = 0; stream < 2; stream++) begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (update_entry[stream] == 6'(entry) && previous_usable[entry]) begin
          previous_hit[stream] = 1'b1;
        end
      end
    end
  end

  // occasion clears travel with the updates presented in the same cycle
  logic [2:0][ENTRIES-1:0] occasion_clear_delay;
  logic [ENTRIES-1:0]      restart;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      occasion_clear_delay <= '0;
    end else begin
      occasion_clear_delay <= {occasion_clear_delay[1:0], occasion_clear};
    end
  end

  assign restart = occasion_clear_delay[2] | {ENTRIES{!reset_n}};

  // update streams
  logic [1:0]              read_valid;
  logic [1:0][5:0]         read_entry;
  logic [1:0][127:0]       read_sums;
  logic [1:0]              add_valid;
  logic [1:0][5:0]         add_entry;
  logic [1:0][127:0]       add_result;
  logic [1:0]              add_saturated;
  logic [1:0][ENTRIES-1:0] sums_write;

  for (genvar stream = 0; stream < 2; stream++) begin : stream_slice
    logic                  product_clock;
    logic                  product_valid;
    logic [5:0]            product_entry;
    logic [3:0]            product_shift;
    logic [47:0]           product_estimate;
    logic [47:0]           product_previous;
    logic [5:0]            read_entry_value;
    logic [3:0]            read_shift;
    logic [3:0][24:0]      read_lag;
    logic [3:0][24:0]      increment;
    logic [ENTRIES-1:0]    read_select;
    logic                  read_restart;
    logic [1:0]            forward;
    logic [127:0]          operand;
    logic                  add_clock;
    logic [5:0]            add_entry_value;
    logic [3:0][24:0]      add_increment;
    logic [127:0]          add_operand;
    logic [3:0]            field_saturated;

    // estimate and previous estimate
    bre_clock_gate u_product_gate (
      .clock(clock),
      .enable(update_valid[stream]),
      .test_enable(scan_en),
      .gated_clock(product_clock)
    );

    always_ff @(posedge product_clock) begin
      product_entry <= update_entry[stream];
      product_shift <= update_product_shift[stream];
      product_estimate <= update_estimate[stream];
      product_previous <= previous_read[stream];
    end

    always_ff @(posedge clock) begin
      if (!reset_n) begin
        product_valid <= 1'b0;
      end else begin
        product_valid <= update_valid[stream] && previous_hit[stream];
      end
    end

    // lag products
    bre_regfile_lag u_lag (
      .clock(clock),
      .reset_n(reset_n),
      .scan_en(scan_en),
      .start_valid(product_valid),
      .start_entry(product_entry),
      .start_shift(product_shift),
      .estimate(product_estimate),
      .previous(product_previous),
      .lag_valid(read_valid[stream]),
      .lag_entry(read_entry_value),
      .lag_shift(read_shift),
      .lag(read_lag)
    );

    assign read_entry[stream] = read_entry_value;

    // entry read, product shift and forwarding select
    for (genvar field = 0; field < 4; field++) begin : field_shift
      assign increment[field] = 25'($signed(read_lag[field]) >>> read_shift);
    end

    for (genvar entry = 0; entry < ENTRIES; entry++) begin : entry_slice
      assign read_select[entry] = read_entry_value == 6'(entry);
    end

    assign read_restart = |(read_select & restart);

    for (genvar source = 0; source < 2; source++) begin : forward_slice
      assign forward[source] = add_valid[source] && add_entry[source] == read_entry_value && !read_restart;
    end

    // an entry written in this cycle by either stream is taken from the write data, and a
    // restarted entry adds to zero
    assign operand = ({128{!read_restart && forward == 2'b00}} & read_sums[stream])
                   | ({128{forward[0]}} & add_result[0])
                   | ({128{forward[1]}} & add_result[1]);

    bre_clock_gate u_add_gate (
      .clock(clock),
      .enable(read_valid[stream]),
      .test_enable(scan_en),
      .gated_clock(add_clock)
    );

    always_ff @(posedge add_clock) begin
      add_entry_value <= read_entry_value;
      add_increment <= increment;
      add_operand <= operand;
    end

    always_ff @(posedge clock) begin
      if (!reset_n) begin
        add_valid[stream] <= 1'b0;
      end else begin
        add_valid[stream] <= read_valid[stream];
      end
    end

    assign add_entry[stream] = add_entry_value;

    // saturating add
    for (genvar field = 0; field < 4; field++) begin : field_add
      assign {field_saturated[field], add_result[stream][32*field+:32]} =
        saturating_add(add_operand[32*field+:32], add_increment[field]);
    end

    assign add_saturated[stream] = |field_saturated;

    for (genvar entry = 0; entry < ENTRIES; entry++) begin : write_slice
      assign sums_write[stream][entry] = add_valid[stream] && add_entry_value == 6'(entry);
    end
  end

  // sum banks: {A1, A0} and {Xi, Xr}
  logic [2:0][5:0]  sums_read_entry;
  logic [2:0][63:0] energy_read;
  logic [2:0][63:0] cross_read;

  assign sums_read_entry = {report_read_entry, read_entry[1], read_entry[0]};

  bre_regfile_bank #(
    .ENTRIES(ENTRIES),
    .WIDTH(64),
    .READ_PORTS(3)
  ) u_energy (
    .clock(clock),
    .scan_en(scan_en),
    .clear(restart),
    .write_enable(sums_write),
    .write_data({add_result[1][63:0], add_result[0][63:0]}),
    .read_entry(sums_read_entry),
    .read_data(energy_read)
  );

  bre_regfile_bank #(
    .ENTRIES(ENTRIES),
    .WIDTH(64),
    .READ_PORTS(3)
  ) u_cross (
    .clock(clock),
    .scan_en(scan_en),
    .clear(restart),
    .write_enable(sums_write),
    .write_data({add_result[1][127:64], add_result[0][127:64]}),
    .read_entry(sums_read_entry),
    .read_data(cross_read)
  );

  assign read_sums[0] = {cross_read[0], energy_read[0]};
  assign read_sums[1] = {cross_read[1], energy_read[1]};

  // accumulator saturated flags
  logic [ENTRIES-1:0] saturated;

  always_ff @(posedge clock) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (restart[entry]) begin
        saturated[entry] <= 1'b0;
      end else if ((sums_write[0][entry] && add_saturated[0]) || (sums_write[1][entry] && add_saturated[1])) begin
        saturated[entry] <= 1'b1;
      end
    end
  end

  // report read port
  logic report_clock;
  logic report_saturated_read;

  always_comb begin
    report_saturated_read = 1'b0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (report_read_entry == 6'(entry)) begin
        report_saturated_read = saturated[entry];
      end
    end
  end

  bre_clock_gate u_report_gate (
    .clock(clock),
    .enable(report_read_valid),
    .test_enable(scan_en),
    .gated_clock(report_clock)
  );

  always_ff @(posedge report_clock) begin
    report_read_sums <= {cross_read[2], energy_read[2]};
    report_read_saturated <= report_saturated_read;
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
