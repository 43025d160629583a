module bre_decoder #(
  parameter int ENTRIES = 24
) (
  input  logic                      core_clk,
  input  logic                      reset_n,
  input  logic                      test_enable,

  input  logic                      slot_symbol,
  input  logic                      slot_start,
  input  logic                      slot_open,
  input  logic                      slot_measured,
  input  logic [2:0]                slot_carrier,
  input  logic [3:0]                slot_index,
  input  logic [9:0]                slot_beat,

  input  logic [ENTRIES-1:0]        entry_owned,
  input  logic [ENTRIES-1:0][2:0]   entry_carrier,
  input  logic [ENTRIES-1:0][11:0]  entry_first,
  input  logic [ENTRIES-1:0][3:0]   entry_step,
  input  logic [ENTRIES-1:0][9:0]   entry_count,
  input  logic [ENTRIES-1:0][13:0]  entry_symbols,
  input  logic [ENTRIES-1:0][30:0]  entry_seed,

  input  logic [7:0][11:0]          control_imr_first,
  input  logic [7:0][12:0]          control_imr_end,
  input  logic [7:0][13:0]          control_imr_symbols,

  output logic [3:0]                decode_kept,
  output logic [3:0]                decode_imr,
  output logic [3:0]                decode_stream,
  output logic [3:0][1:0]           decode_pilot,
  output logic [1:0][5:0]           decode_entry,
  output logic                      decode_excess
);

  function automatic logic symbol_bit(input logic [13:0] symbols, input logic [3:0] index);
    symbol_bit = 1'b0;
    for (int i = 0; i < 14; i++) begin
      if (index == 4'(i)) begin
        symbol_bit = symbols[i];
      end
    end
  endfunction

  logic                      tracker_clock;
  logic [ENTRIES-1:0]        tracker_active;
  logic [ENTRIES-1:0][11:0]  tracker_position;
  logic [ENTRIES-1:0][9:0]   tracker_left;
  logic [ENTRIES-1:0]        active_next;
  logic [ENTRIES-1:0][11:0]  position_next;
  logic [ENTRIES-1:0][9:0]   left_next;

  logic [ENTRIES-1:0]        hit;
  logic [ENTRIES-1:0][1:0]   pilot_now;

  logic [ENTRIES-1:0][1:0]   position_low;

  logic [ENTRIES-1:0]        pilot_hit;
  logic [ENTRIES-1:0][1:0]   pilot_element;
  logic [ENTRIES-1:0][1:0]   pilot_sign;
  logic [3:0]                imr_range;

  logic [3:0]                owner_valid;
  logic [3:0][5:0]           owner_entry;
  logic [3:0][1:0]           owner_pilot;
  logic [3:0]                owner_imr;
  logic                      owner_shared;
  logic [3:0]                owner_valid_next;
  logic [3:0][5:0]           owner_entry_next;
  logic [3:0][1:0]           owner_pilot_next;
  logic                      shared_next;

  logic [3:0]                kept_next;
  logic [3:0]                stream_next;
  logic [1:0][5:0]           entry_next;
  logic                      excess_next;

  logic [11:0]               imr_first;
  logic [12:0]               imr_end;
  logic                      imr_symbol;

  // pilot trackers and sequence generators, one per entry
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic        mine;
    logic        active_now;
    logic [11:0] position;
    logic [9:0]  left;

    assign mine = entry_owned[e] && entry_carrier[e] == slot_carrier;
    assign active_now = slot_start ? mine && symbol_bit(entry_symbols[e], slot_index) : tracker_active[e];
    assign position = slot_start ? entry_first[e] : tracker_position[e];
    assign left = slot_start ? entry_count[e] : tracker_left[e];

    assign hit[e] = slot_measured && active_now && position[11:2] == slot_beat && left != 10'd0;

    assign position_low[e] = position[1:0];
    assign active_next[e] = active_now;
    assign position_next[e] = hit[e] ? position + {8'd0, entry_step[e]} : position;
    assign left_next[e] = hit[e] ? left - 10'd1 : left;

    bre_gold u_gold (
      .core_clk    (core_clk),
      .test_enable (test_enable),
      .restart     (slot_open && mine),
      .advance     (hit[e]),
      .seed        (entry_seed[e]),
      .pilot_sign  (pilot_now[e])
    );
  end

  // trackers are reloaded at every symbol start, so they need no reset
  bre_clock_gate u_tracker_gate (
    .clock       (core_clk),
    .enable      (slot_symbol),
    .test_enable (test_enable),
    .gated_clock (tracker_clock)
  );

  always_ff @(posedge tracker_clock) begin
    tracker_active <= active_next;
    tracker_position <= position_next;
    tracker_left <= left_next;
  end

  // interference range of the beat
  assign imr_first = control_imr_first[slot_carrier];
  assign imr_end = control_imr_end[slot_carrier];
  assign imr_symbol = symbol_bit(control_imr_symbols[slot_carrier], slot_index);

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      pilot_hit <= '0;
      imr_range <= '0;
    end else begin
      pilot_hit <= hit;
      for (int j = 0; j < 4; j++) begin
        imr_range[j] <= slot_measured && imr_symbol && {slot_beat, 2'(j)} >= imr_first && {1'b0, slot_beat, 2'(j)} < imr_end;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    pilot_element <= position_low;
    pilot_sign <= pilot_now;
  end

  // owner of each element: the lowest entry with a pilot there
  always_comb begin
    logic [ENTRIES-1:0] claim;
    logic               below;

    shared_next = 1'b0;
    for (int j = 0; j < 4; j++) begin
      below = 1'b0;
      owner_entry_next[j] = '0;
      owner_pilot_next[j] = '0;
      for (int e = 0; e < ENTRIES; e++) begin
        claim[e] = pilot_hit[e] && pilot_element[e] == 2'(j);
        if (claim[e] && !below) begin
          owner_entry_next[j] = 6'(e);
          owner_pilot_next[j] = pilot_sign[e];
        end
        shared_next = shared_next || (claim[e] && below);
        below = below || claim[e];
      end
      owner_valid_next[j] = below;
    end
  end

  always_ff @(posedge core_clk) begin
    owner_entry <= owner_entry_next;
    owner_pilot <= owner_pilot_next;
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      owner_valid <= '0;
      owner_imr <= '0;
      owner_shared <= 1'b0;
    end else begin
      owner_valid <= owner_valid_next;
      owner_imr <= imr_range & ~owner_valid_next;
      owner_shared <= shared_next;
    end
  end

  function automatic logic [3:0] lowest_two(input logic [3:0] samples);
    logic [1:0] seen;

    seen = 2'd0;
    for (int j = 0; j < 4; j++) begin
      lowest_two[j] = samples[j] && seen < 2'd2;
      seen = seen + 2'(samples[j]);
    end
  endfunction

  // the two lowest owners are kept, the lower on stream 0
  always_comb begin
    logic [1:0] rank;

    excess_next = owner_shared;
    entry_next = '0;
    for (int j = 0; j < 4; j++) begin
      rank = 2'd0;
      for (int k = 0; k < 4; k++) begin
        if (k != j && owner_valid[k] && owner_entry[k] < owner_entry[j]) begin
          rank = rank + 2'd1;
        end
      end
      kept_next[j] = owner_valid[j] && rank < 2'd2;
      stream_next[j] = rank == 2'd1;
      excess_next = excess_next || (owner_valid[j] && rank >= 2'd2);
      if (kept_next[j]) begin
        entry_next[stream_next[j]] = owner_entry[j];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    decode_stream <= stream_next;
    decode_pilot <= owner_pilot;
    decode_entry <= entry_next;
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      decode_kept <= '0;
      decode_imr <= '0;
      decode_excess <= 1'b0;
    end else begin
      decode_kept <= kept_next;
      decode_imr <= lowest_two(owner_imr);
      decode_excess <= excess_next;
    end
  end

endmodule
