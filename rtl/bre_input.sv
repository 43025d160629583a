module bre_input #(
  parameter int ENTRIES = 24
) (
  input  logic                      core_clk,
  input  logic                      reset_n,
  input  logic                      test_enable,

  input  logic [255:0]              s_axis_re_tdata,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]                s_axis_re_tuser,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                      s_axis_re_tlast,
  input  logic                      s_axis_re_tvalid,
  output logic                      s_axis_re_tready,

  output logic [3:0]                lane_valid,
  output logic [3:0]                lane_imr,
  output logic [3:0]                lane_stream,
  output logic [3:0][1:0]           lane_pilot,
  output logic [3:0][2:0]           lane_shift,
  output logic [3:0][63:0]          lane_sample,

  output logic [1:0][5:0]           combine_entry,
  output logic [1:0][3:0]           combine_product_shift,
  output logic [2:0]                combine_carrier,
  output logic                      combine_occasion_open,
  output logic [3:0]                combine_imr_product_shift,

  output logic [ENTRIES-1:0]        symbol_clear,
  output logic [ENTRIES-1:0]        occasion_clear,
  output logic                      close_valid,
  output logic [2:0]                close_carrier,

  output logic                      capture_symbol_start,
  output logic                      capture_symbol_arm,
  output logic [2:0]                capture_symbol_carrier,
  output logic [3:0]                capture_valid,
  output logic [3:0][63:0]          capture_word,
  output logic                      capture_symbol_end,

  input  logic [5:0]                descriptor_entry,
  output logic                      descriptor_owned,
  output logic [2:0]                descriptor_carrier,
  output logic                      descriptor_enable,
  output logic [5:0]                descriptor_pair_id,
  output logic [1:0]                descriptor_panel,
  output logic [3:0]                descriptor_product_shift,
  output logic [2:0]                descriptor_estimate_shift,
  output logic [15:0]               descriptor_rsrp_offset,
  output logic [15:0]               descriptor_sinr_offset,

  input  logic [2:0]                carrier_select,
  output logic                      carrier_sort_mode,
  output logic                      carrier_group_mode,
  output logic                      carrier_filter,
  output logic [2:0]                carrier_imr_sample_shift,
  output logic [3:0]                carrier_imr_product_shift,
  output logic [5:0]                carrier_pairing,
  output logic                      carrier_flag_config_rejected,
  output logic                      carrier_flag_entry_conflict,
  output logic                      carrier_flag_cmr_excess,
  input  logic                      flags_clear,

  input  logic                      pending_clear_valid,
  input  logic [2:0]                pending_clear_carrier
);

  localparam int LANE_LATENCY = 4;

  typedef struct packed {
    logic [1:0][5:0] entry;
    logic [1:0][3:0] product_shift;
    logic [3:0]      imr_product_shift;
    logic [2:0]      carrier;
    logic [2:0]      close_carrier;
  } side_t;

  typedef struct packed {
    logic start;
    logic open;
    logic close;
  } side_event_t;

  // input register
  logic                      accept;
  logic                      input_clock;
  logic                      beat_valid;
  logic [255:0]              beat_data;
  logic [6:0]                beat_user;
  logic                      beat_last;
  logic                      beat_start;
  logic [2:0]                beat_carrier;
  logic                      held;
  logic                      take;
  logic                      incoming_valid;
  logic                      incoming_start;
  logic [2:0]                incoming_carrier;
  logic                      held_next;

  // packet framing
  logic                      packet_open;
  logic                      packet_symbol;
  logic                      packet_last_symbol;
  logic                      packet_rejected;
  logic [2:0]                packet_carrier;
  logic [3:0]                packet_index;
  logic [10:0]               packet_beat;
  logic                      packet_open_next;
  logic                      packet_symbol_next;
  logic                      packet_last_symbol_next;
  logic                      packet_rejected_next;
  logic [2:0]                packet_carrier_next;
  logic [3:0]                packet_index_next;
  logic [10:0]               packet_beat_next;

  // carrier occasions
  logic [7:0]                occasion_open;
  logic [7:0]                pending;
  logic [7:0][3:0]           symbol_count;
  logic [7:0]                occasion_open_next;
  logic [7:0]                pending_next;
  logic [7:0][3:0]           symbol_count_next;
  logic                      close_deferred;
  logic [2:0]                close_deferred_carrier;
  logic                      close_deferred_next;
  logic [2:0]                close_deferred_carrier_next;

  // slot, one processed beat and the events that go with it
  logic                      work_symbol;
  logic                      work_config;
  logic                      work_reject;
  logic                      work_start;
  logic                      work_open;
  logic                      work_end;
  logic                      work_close;
  logic [2:0]                work_close_carrier;
  logic [2:0]                work_carrier;
  logic [3:0]                work_index;
  logic [10:0]               work_beat;

  logic                      slot_symbol;
  logic                      slot_config;
  logic                      slot_reject;
  logic                      slot_start;
  logic                      slot_open;
  logic                      slot_arm;
  logic                      slot_measured;
  logic                      slot_end;
  logic                      slot_close;
  logic [2:0]                slot_close_carrier;
  logic [2:0]                slot_carrier;
  logic [3:0]                slot_index;
  logic [9:0]                slot_beat;
  logic [255:0]              slot_data;

  // delay of the beat beside the decoder
  logic [3:2][255:0]         delay_data;
  logic [4:2]                delay_start;
  logic [4:2]                delay_open;
  logic [4:2]                delay_arm;
  logic [4:2]                delay_end;
  logic [4:2]                delay_close;
  logic [4:2][2:0]           delay_carrier;
  logic [4:2][2:0]           delay_close_carrier;
  logic [255:0]              route_data;

  // decoder results
  logic [3:0]                decode_kept;
  logic [3:0]                decode_imr;
  logic [3:0]                decode_stream;
  logic [3:0][1:0]           decode_pilot;
  logic [1:0][5:0]           decode_entry;
  logic                      decode_excess;
  logic [1:0][5:0]           stream_entry;
  logic [1:0][3:0]           stream_product_shift;

  // delay of the beat beside the lanes
  side_t                     route_side;
  logic [3:0]                route_side_imr_product_shift;
  logic [2:0]                route_side_carrier;
  logic [2:0]                route_side_close_carrier;
  side_event_t               route_event;
  side_t       [LANE_LATENCY-1:0] side;
  side_event_t [LANE_LATENCY-1:0] side_event;
  logic [3:0]                route_imr_product_shift;
  logic [2:0]                route_imr_sample_shift;

  // configuration tables
  logic [ENTRIES-1:0]        entry_owned;
  logic [ENTRIES-1:0][2:0]   entry_carrier;
  logic [ENTRIES-1:0][11:0]  entry_first;
  logic [ENTRIES-1:0][3:0]   entry_step;
  logic [ENTRIES-1:0][9:0]   entry_count;
  logic [ENTRIES-1:0][13:0]  entry_symbols;
  logic [ENTRIES-1:0][30:0]  entry_seed;
  logic [ENTRIES-1:0][2:0]   entry_estimate_shift;
  logic [ENTRIES-1:0][3:0]   entry_product_shift;
  logic [7:0][11:0]          control_imr_first;
  logic [7:0][12:0]          control_imr_end;
  logic [7:0][13:0]          control_imr_symbols;
  logic [7:0][2:0]           control_imr_sample_shift;
  logic [7:0][3:0]           control_imr_product_shift;

  // input register and hold-off
  assign accept = s_axis_re_tvalid && s_axis_re_tready;
  assign beat_start = beat_user[1];
  assign beat_carrier = beat_user[5:3];
  assign held = beat_valid && !s_axis_re_tready;
  assign take = beat_valid && !held;

  bre_clock_gate u_input_gate (
    .clock       (core_clk),
    .enable      (s_axis_re_tready),
    .test_enable (test_enable),
    .gated_clock (input_clock)
  );

  always_ff @(posedge input_clock) begin
    beat_data <= s_axis_re_tdata;
    beat_user <= s_axis_re_tuser[6:0];
    beat_last <= s_axis_re_tlast;
  end

  assign incoming_valid = accept || held;
  assign incoming_start = accept ? s_axis_re_tuser[1] : beat_start;
  assign incoming_carrier = accept ? s_axis_re_tuser[5:3] : beat_carrier;

  // tready is the inverse of the next cycle's hold, so a start beat of a report-pending carrier lowers it
  // on the edge that takes the beat and no other beat enters while it waits. the port's tuser reaches the
  // tready register through the carrier lookup below, the only logic between a port and a register
  always_comb begin
    logic closing;

    closing = packet_open_next && packet_symbol_next && packet_last_symbol_next;
    held_next = incoming_valid && incoming_start;
    held_next = held_next && (pending_next[incoming_carrier] || (closing && packet_carrier_next == incoming_carrier));
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      beat_valid <= 1'b0;
      s_axis_re_tready <= 1'b0;
    end else begin
      beat_valid <= incoming_valid;
      s_axis_re_tready <= !held_next;
    end
  end

  // packet framing and occasions
  always_comb begin
    packet_open_next = packet_open;
    packet_symbol_next = packet_symbol;
    packet_last_symbol_next = packet_last_symbol;
    packet_rejected_next = packet_rejected;
    packet_carrier_next = packet_carrier;
    packet_index_next = packet_index;
    packet_beat_next = packet_beat;
    occasion_open_next = occasion_open;
    symbol_count_next = symbol_count;
    pending_next = pending;
    close_deferred_next = 1'b0;
    close_deferred_carrier_next = close_deferred_carrier;

    work_symbol = 1'b0;
    work_config = 1'b0;
    work_reject = 1'b0;
    work_start = 1'b0;
    work_open = 1'b0;
    work_end = 1'b0;
    work_close = close_deferred;
    work_close_carrier = close_deferred_carrier;
    work_carrier = beat_start ? beat_carrier : packet_carrier;
    work_index = packet_index;
    work_beat = '0;

    if (pending_clear_valid) begin
      pending_next[pending_clear_carrier] = 1'b0;
    end

    // a start beat ends an unfinished packet, even while the start beat itself is held.
    // a symbol start implies the end of the symbol before it, so capture is told only otherwise
    if (beat_valid && beat_start && packet_open) begin
      packet_open_next = 1'b0;
      if (packet_symbol && (held || beat_user[0])) begin
        work_end = 1'b1;
      end
      if (packet_symbol && packet_last_symbol) begin
        occasion_open_next[packet_carrier] = 1'b0;
        pending_next[packet_carrier] = 1'b1;
        work_close = 1'b1;
        work_close_carrier = packet_carrier;
      end
    end

    if (take && beat_start) begin
      packet_open_next = !beat_last;
      packet_symbol_next = !beat_user[0];
      packet_last_symbol_next = beat_user[2];
      packet_carrier_next = beat_carrier;
      packet_beat_next = '0;
      if (beat_user[0]) begin
        work_reject = occasion_open[beat_carrier];
        work_config = !occasion_open[beat_carrier];
        packet_rejected_next = occasion_open[beat_carrier];
      end else begin
        work_symbol = 1'b1;
        work_start = 1'b1;
        work_open = !occasion_open[beat_carrier];
        work_index = occasion_open[beat_carrier] ? symbol_count[beat_carrier] : 4'd0;
        packet_index_next = work_index;
        symbol_count_next[beat_carrier] = work_index + {3'd0, work_index != 4'd15};
        occasion_open_next[beat_carrier] = 1'b1;
        work_end = beat_last;
        // a one-beat packet may close while the same start beat closes the packet before it,
        // so its own close is sent one cycle later
        if (beat_last && beat_user[2]) begin
          occasion_open_next[beat_carrier] = 1'b0;
          pending_next[beat_carrier] = 1'b1;
          close_deferred_next = 1'b1;
          close_deferred_carrier_next = beat_carrier;
        end
      end
    end

    if (take && !beat_start && packet_open) begin
      work_beat = packet_beat[10] ? packet_beat : packet_beat + 11'd1;
      packet_beat_next = work_beat;
      work_symbol = packet_symbol;
      work_config = !packet_symbol && !packet_rejected;
      if (beat_last) begin
        packet_open_next = 1'b0;
        work_end = packet_symbol;
        if (packet_symbol && packet_last_symbol) begin
          occasion_open_next[packet_carrier] = 1'b0;
          pending_next[packet_carrier] = 1'b1;
          work_close = 1'b1;
          work_close_carrier = packet_carrier;
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      packet_open <= 1'b0;
      packet_symbol <= 1'b0;
      packet_last_symbol <= 1'b0;
      packet_rejected <= 1'b0;
      packet_carrier <= '0;
      packet_index <= '0;
      packet_beat <= '0;
      occasion_open <= '0;
      pending <= '0;
      symbol_count <= '0;
      close_deferred <= 1'b0;
      close_deferred_carrier <= '0;
    end else begin
      packet_open <= packet_open_next;
      packet_symbol <= packet_symbol_next;
      packet_last_symbol <= packet_last_symbol_next;
      packet_rejected <= packet_rejected_next;
      packet_carrier <= packet_carrier_next;
      packet_index <= packet_index_next;
      packet_beat <= packet_beat_next;
      occasion_open <= occasion_open_next;
      pending <= pending_next;
      symbol_count <= symbol_count_next;
      close_deferred <= close_deferred_next;
      close_deferred_carrier <= close_deferred_carrier_next;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      slot_symbol <= 1'b0;
      slot_config <= 1'b0;
      slot_reject <= 1'b0;
      slot_start <= 1'b0;
      slot_open <= 1'b0;
      slot_arm <= 1'b0;
      slot_measured <= 1'b0;
      slot_end <= 1'b0;
      slot_close <= 1'b0;
    end else begin
      slot_symbol <= work_symbol;
      slot_config <= work_config;
      slot_reject <= work_reject;
      slot_start <= work_start;
      slot_open <= work_open;
      slot_arm <= work_start && beat_user[6];
      slot_measured <= work_symbol && work_index < 4'd14 && !work_beat[10];
      slot_end <= work_end;
      slot_close <= work_close;
    end
  end

  always_ff @(posedge core_clk) begin
    slot_carrier <= work_carrier;
    slot_close_carrier <= work_close_carrier;
    slot_index <= work_index;
    slot_beat <= work_beat[9:0];
    slot_data <= beat_data;
  end

  // configuration
  bre_config #(
    .ENTRIES (ENTRIES)
  ) u_config (
    .core_clk                     (core_clk),
    .reset_n                      (reset_n),
    .test_enable                  (test_enable),
    .record_valid                 (slot_config),
    .record_carrier               (slot_carrier),
    .record_data                  (slot_data),
    .reject_valid                 (slot_reject),
    .reject_carrier               (slot_carrier),
    .excess_valid                 (decode_excess),
    .excess_carrier               (delay_carrier[4]),
    .open_valid                   (slot_open),
    .open_carrier                 (slot_carrier),
    .entry_owned                  (entry_owned),
    .entry_carrier                (entry_carrier),
    .entry_first                  (entry_first),
    .entry_step                   (entry_step),
    .entry_count                  (entry_count),
    .entry_symbols                (entry_symbols),
    .entry_seed                   (entry_seed),
    .entry_estimate_shift         (entry_estimate_shift),
    .entry_product_shift          (entry_product_shift),
    .control_imr_first            (control_imr_first),
    .control_imr_end              (control_imr_end),
    .control_imr_symbols          (control_imr_symbols),
    .control_imr_sample_shift     (control_imr_sample_shift),
    .control_imr_product_shift    (control_imr_product_shift),
    .descriptor_entry             (descriptor_entry),
    .descriptor_owned             (descriptor_owned),
    .descriptor_carrier           (descriptor_carrier),
    .descriptor_enable            (descriptor_enable),
    .descriptor_pair_id           (descriptor_pair_id),
    .descriptor_panel             (descriptor_panel),
    .descriptor_product_shift     (descriptor_product_shift),
    .descriptor_estimate_shift    (descriptor_estimate_shift),
    .descriptor_rsrp_offset       (descriptor_rsrp_offset),
    .descriptor_sinr_offset       (descriptor_sinr_offset),
    .carrier_select               (carrier_select),
    .carrier_sort_mode            (carrier_sort_mode),
    .carrier_group_mode           (carrier_group_mode),
    .carrier_filter               (carrier_filter),
    .carrier_imr_sample_shift     (carrier_imr_sample_shift),
    .carrier_imr_product_shift    (carrier_imr_product_shift),
    .carrier_pairing              (carrier_pairing),
    .carrier_flag_config_rejected (carrier_flag_config_rejected),
    .carrier_flag_entry_conflict  (carrier_flag_entry_conflict),
    .carrier_flag_cmr_excess      (carrier_flag_cmr_excess),
    .flags_clear                  (flags_clear)
  );

  // resource decoding
  bre_decoder #(
    .ENTRIES (ENTRIES)
  ) u_decoder (
    .core_clk            (core_clk),
    .reset_n             (reset_n),
    .test_enable         (test_enable),
    .slot_symbol         (slot_symbol),
    .slot_start          (slot_start),
    .slot_open           (slot_open),
    .slot_measured       (slot_measured),
    .slot_carrier        (slot_carrier),
    .slot_index          (slot_index),
    .slot_beat           (slot_beat),
    .entry_owned         (entry_owned),
    .entry_carrier       (entry_carrier),
    .entry_first         (entry_first),
    .entry_step          (entry_step),
    .entry_count         (entry_count),
    .entry_symbols       (entry_symbols),
    .entry_seed          (entry_seed),
    .control_imr_first   (control_imr_first),
    .control_imr_end     (control_imr_end),
    .control_imr_symbols (control_imr_symbols),
    .decode_kept         (decode_kept),
    .decode_imr          (decode_imr),
    .decode_stream       (decode_stream),
    .decode_pilot        (decode_pilot),
    .decode_entry        (decode_entry),
    .decode_excess       (decode_excess)
  );

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      delay_start <= '0;
      delay_open <= '0;
      delay_arm <= '0;
      delay_end <= '0;
      delay_close <= '0;
    end else begin
      delay_start <= {delay_start[3:2], slot_start};
      delay_open <= {delay_open[3:2], slot_open};
      delay_arm <= {delay_arm[3:2], slot_arm};
      delay_end <= {delay_end[3:2], slot_end};
      delay_close <= {delay_close[3:2], slot_close};
    end
  end

  always_ff @(posedge core_clk) begin
    delay_carrier <= {delay_carrier[3:2], slot_carrier};
    delay_close_carrier <= {delay_close_carrier[3:2], slot_close_carrier};
    delay_data <= {delay_data[2], slot_data};
    route_data <= delay_data[3];
  end

  // lane routing
  assign route_imr_sample_shift = control_imr_sample_shift[delay_carrier[4]];
  assign route_imr_product_shift = control_imr_product_shift[delay_carrier[4]];

  bre_router #(
    .ENTRIES (ENTRIES)
  ) u_router (
    .core_clk               (core_clk),
    .reset_n                (reset_n),
    .route_start            (delay_start[4]),
    .route_kept             (decode_kept),
    .route_imr              (decode_imr),
    .route_stream           (decode_stream),
    .route_pilot            (decode_pilot),
    .route_entry            (decode_entry),
    .route_sample           (route_data),
    .route_imr_sample_shift (route_imr_sample_shift),
    .entry_estimate_shift   (entry_estimate_shift),
    .entry_product_shift    (entry_product_shift),
    .lane_valid             (lane_valid),
    .lane_imr               (lane_imr),
    .lane_stream            (lane_stream),
    .lane_pilot             (lane_pilot),
    .lane_shift             (lane_shift),
    .lane_sample            (lane_sample),
    .stream_entry           (stream_entry),
    .stream_product_shift   (stream_product_shift)
  );

  // capture, beside the lane inputs
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      capture_symbol_start <= 1'b0;
      capture_symbol_end <= 1'b0;
    end else begin
      capture_symbol_start <= delay_start[4];
      capture_symbol_end <= delay_end[4];
    end
  end

  always_ff @(posedge core_clk) begin
    capture_symbol_arm <= delay_arm[4];
    capture_symbol_carrier <= delay_carrier[4];
  end

  assign capture_valid = lane_valid;
  assign capture_word = lane_sample;

  // beat side information, delayed to meet the lane results
  always_ff @(posedge core_clk) begin
    route_side_imr_product_shift <= route_imr_product_shift;
    route_side_carrier <= delay_carrier[4];
    route_side_close_carrier <= delay_close_carrier[4];
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      route_event <= '0;
    end else begin
      route_event.start <= delay_start[4];
      route_event.open <= delay_open[4];
      route_event.close <= delay_close[4];
    end
  end

  assign route_side = {stream_entry, stream_product_shift, route_side_imr_product_shift, route_side_carrier, route_side_close_carrier};

  always_ff @(posedge core_clk) begin
    side <= {side[LANE_LATENCY-2:0], route_side};
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      side_event <= '0;
    end else begin
      side_event <= {side_event[LANE_LATENCY-2:0], route_event};
    end
  end

  assign combine_entry = side[LANE_LATENCY-1].entry;
  assign combine_product_shift = side[LANE_LATENCY-1].product_shift;
  assign combine_carrier = side[LANE_LATENCY-1].carrier;
  assign combine_imr_product_shift = side[LANE_LATENCY-1].imr_product_shift;
  assign combine_occasion_open = side_event[LANE_LATENCY-1].open;

  // register file clears and the occasion close, in step with the combiner's updates
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      symbol_clear <= '0;
      occasion_clear <= '0;
      close_valid <= 1'b0;
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        symbol_clear[e] <= side_event[LANE_LATENCY-1].start && entry_owned[e] && entry_carrier[e] == side[LANE_LATENCY-1].carrier;
        occasion_clear[e] <= side_event[LANE_LATENCY-1].open && entry_owned[e] && entry_carrier[e] == side[LANE_LATENCY-1].carrier;
      end
      close_valid <= side_event[LANE_LATENCY-1].close;
    end
  end

  always_ff @(posedge core_clk) begin
    close_carrier <= side[LANE_LATENCY-1].close_carrier;
  end

endmodule
