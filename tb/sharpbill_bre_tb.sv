`timescale 1ns / 1ps

module sharpbill_bre_tb;

  localparam int STIMULUS_DEPTH = 1 << 19;
  localparam int EXPECTED_DEPTH = 1 << 17;
  localparam int WATCHDOG_CYCLES = 20000;
  localparam int TAIL_CYCLES = 200;
  localparam int CARRIERS = 8;

  // rising edges after the release of core_rst_n that keep tready low: the two-flop synchronizer and
  // the tready register, or the register alone when test_mode bypasses the synchronizer
  localparam int RELEASE_EDGES = 3;
  localparam int BYPASS_RELEASE_EDGES = 1;

  // a carrier stays report-pending for at least this many edges after the block has seen its close
  localparam int HOLD_MIN_EDGES = 2;

  // the report has read its entries before its header can be formed, so a hold-off may last at
  // most this many edges past the header's first appearance
  localparam int HOLD_SLACK_EDGES = 2;

  // reset phase that asserts or releases core_rst_n 2 ps before a rising edge
  localparam int LATE_OFFSET = 16;

  localparam logic [7:0] OP_BEAT = 8'h00;
  localparam logic [7:0] OP_IDLE = 8'h01;
  localparam logic [7:0] OP_SYNC = 8'h02;
  localparam logic [7:0] OP_RESET = 8'h03;
  localparam logic [7:0] OP_END = 8'h04;
  localparam logic [7:0] OP_READY = 8'h05;
  localparam logic [7:0] OP_DROP = 8'h03;

  localparam logic [1:0] KIND_REPORT = 2'd1;
  localparam logic [1:0] KIND_CAPTURE = 2'd2;

  localparam logic [7:0] USER_CONFIG = 8'h01;
  localparam logic [7:0] USER_START = 8'h02;
  localparam logic [7:0] USER_CLOSE = 8'h04;

  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic [255:0] s_axis_re_tdata = '0;
  logic [7:0] s_axis_re_tuser = '0;
  logic s_axis_re_tlast = 1'b0;
  logic s_axis_re_tvalid = 1'b0;
  logic s_axis_re_tready;
  logic [63:0] m_axis_rpt_tdata;
  logic [1:0] m_axis_rpt_tuser;
  logic m_axis_rpt_tlast;
  logic m_axis_rpt_tvalid;
  logic m_axis_rpt_tready = 1'b1;

  sharpbill_bre dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .s_axis_re_tdata(s_axis_re_tdata),
    .s_axis_re_tuser(s_axis_re_tuser),
    .s_axis_re_tlast(s_axis_re_tlast),
    .s_axis_re_tvalid(s_axis_re_tvalid),
    .s_axis_re_tready(s_axis_re_tready),
    .m_axis_rpt_tdata(m_axis_rpt_tdata),
    .m_axis_rpt_tuser(m_axis_rpt_tuser),
    .m_axis_rpt_tlast(m_axis_rpt_tlast),
    .m_axis_rpt_tvalid(m_axis_rpt_tvalid),
    .m_axis_rpt_tready(m_axis_rpt_tready)
  );

  // run control
  real period_ns = 0.0;
  real edge_time = 0.0;
  real clock_rise_time = -1.0;
  string case_name = "";
  string test_name = "";
  string run_name = "";
  bit failed = 1'b0;
  int unsigned seed = 1;
  int unsigned random_state = 1;
  int ready_low_percent = 0;
  bit ready_forced_low = 1'b0;
  int release_edges = RELEASE_EDGES;

  // case files
  logic [287:0] stimulus [STIMULUS_DEPTH];
  logic [79:0] expected [EXPECTED_DEPTH];
  int expected_index = 0;
  int expected_consumed = 0;
  int reset_commands = 0;

  // cycle and reset state
  longint cycle = 0;
  int edges_after_release = 0;
  bit reset_since_sample = 1'b0;
  int accept_edge_after_release = 0;
  bit accepted_last_sample = 1'b0;
  longint offer_first_edge = 0;

  // input stream state
  longint beats_sent = 0;
  bit in_packet = 1'b0;
  bit packet_config = 1'b0;
  bit packet_closing = 1'b0;
  logic [2:0] packet_carrier = '0;
  longint last_accept_edge = 0;

  // occasions and reports per carrier
  int occasion_count [CARRIERS];
  int closes [CARRIERS];
  int reports [CARRIERS];
  int headers_shown [CARRIERS];
  longint header_shown_edge [CARRIERS];
  longint last_close_edge [CARRIERS];
  longint close_edge [CARRIERS][256];
  int closes_read [CARRIERS];
  int close_on_start = -1;

  // hold-off state
  bit hold_starting = 1'b0;
  bit hold_required = 1'b0;
  bit hold_active = 1'b0;
  int hold_carrier = 0;
  int hold_closes = 0;
  longint hold_accept_edge = 0;

  // output stream state
  longint outputs_checked = 0;
  bit out_in_packet = 1'b0;
  logic [1:0] out_kind = '0;
  int out_index = 0;
  bit header_shown = 1'b0;
  int report_carrier = 0;
  int report_occasion = 0;
  int report_pairs = 0;
  bit report_group = 1'b0;
  bit report_no_partner = 1'b0;
  int report_present = 0;
  bit report_gap = 1'b0;
  int capture_count = 0;
  int capture_first = 0;
  bit drain_active = 1'b0;
  int drain_carrier = 0;
  int drain_total = 0;
  int drain_next = 0;
  bit previous_stall = 1'b0;
  logic [66:0] previous_beat = '0;

  // figures
  longint burst_symbol_beats = 0;
  longint burst_cycles = 0;
  longint worst_latency = -1;
  int reports_total = 0;

  task automatic fail(input string message);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL: %s (run %s, edge %0d, beats sent %0d, outputs checked %0d)",
               message, run_name, cycle + 1, beats_sent, outputs_checked);
      $finish;
    end
    forever #(1000.0);
  endtask

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int min_int(input int a, input int b);
    return (a < b) ? a : b;
  endfunction

  function automatic string decode_beat(input logic [66:0] beat, input logic [1:0] kind, input int index,
                                        input int first_re);
    logic [63:0] word;
    string text;
    word = beat[63:0];
    text = $sformatf("tlast=%0d tuser=%0d tdata=%016h", beat[66], beat[65:64], word);
    if (kind == KIND_REPORT && index == 0) begin
      text = {text, $sformatf(" [report header carrier=%0d occasion=%0d pairs=%0d sort=%0d group=%0d filter=%0d",
                              word[2:0], word[10:3], word[16:11], word[17], word[18], word[19])};
      text = {text, $sformatf(" cfg_rejected=%0d entry_conflict=%0d cmr_excess=%0d cov_sat=%0d acc_sat=%0d",
                              word[20], word[21], word[22], word[23], word[24])};
      text = {text, $sformatf(" sinr_invalid=%0d no_partner=%0d bits63_27=%h]", word[25], word[26], word[63:27])};
    end else if (kind == KIND_REPORT) begin
      text = {text, $sformatf(" [report rank %0d present=%0d pair_id=%0d panel=%0d rsrp=%0d sinr=%0d",
                              index - 1, word[0], word[6:1], word[8:7], word[15:9], word[22:16])};
      text = {text, $sformatf(" rsrp_diff=%0d sinr_diff=%0d acc_sat=%0d sinr_invalid=%0d bits63_33=%h]",
                              word[26:23], word[30:27], word[31], word[32], word[63:33])};
    end else if (kind == KIND_CAPTURE && index == 0) begin
      text = {text, $sformatf(" [capture header carrier=%0d captured=%0d overflow=%0d arm_ignored=%0d",
                              word[2:0], word[13:3], word[14], word[15])};
      text = {text, $sformatf(" first=%0d count=%0d bits63_31=%h]", word[25:16], word[30:26], word[63:31])};
    end else if (kind == KIND_CAPTURE) begin
      text = {text, $sformatf(" [capture RE %0d I0=%0d Q0=%0d I1=%0d Q1=%0d]", first_re + index - 1,
                              $signed(word[15:0]), $signed(word[31:16]), $signed(word[47:32]), $signed(word[63:48]))};
    end
    return text;
  endfunction

  function automatic logic [63:0] invalid_pair(input int pair_id, input int panel);
    logic [63:0] word;
    word = '0;
    word[0] = 1'b1;
    word[6:1] = pair_id[5:0];
    word[8:7] = panel[1:0];
    word[32] = 1'b1;
    return word;
  endfunction

  function automatic logic [63:0] report_header(input int carrier, input int occasion, input int pairs,
                                                input logic [2:0] modes, input logic [6:0] flags);
    logic [63:0] word;
    word = '0;
    word[2:0] = carrier[2:0];
    word[10:3] = occasion[7:0];
    word[16:11] = pairs[5:0];
    word[19:17] = modes;
    word[26:20] = flags;
    return word;
  endfunction

  // the bench drives 1 ps after each rising edge
  task automatic tick();
    @(posedge core_clk);
    #(0.001);
    m_axis_rpt_tready = ready_forced_low ? 1'b0 :
                        (ready_low_percent == 0) ? 1'b1 :
                        ((next_random() % 100) >= ready_low_percent);
  endtask

  // offset 0 lands 1 ps after the edge, so that it never races the edge's own transfer
  task automatic wait_offset(input int offset);
    real delay;
    delay = edge_time + ((offset == 0) ? 0.001 : (offset == LATE_OFFSET) ? period_ns - 0.002 :
                         offset * period_ns / 16.0) - $realtime;
    if (delay > 0.0) #(delay);
  endtask

  task automatic clear_state_at_reset();
    in_packet = 1'b0;
    out_in_packet = 1'b0;
    header_shown = 1'b0;
    drain_active = 1'b0;
    previous_stall = 1'b0;
    close_on_start = -1;
    hold_starting = 1'b0;
    hold_active = 1'b0;
    for (int c = 0; c < CARRIERS; c++) begin
      occasion_count[c] = 0;
      closes[c] = 0;
      reports[c] = 0;
      headers_shown[c] = 0;
      header_shown_edge[c] = -1000;
      last_close_edge[c] = -1000;
      closes_read[c] = 0;
    end
  endtask

  // a DROP line names the RESET command, counted from 0, that may cut off the beats before it
  task automatic drop_expected();
    int index;
    index = expected_index;
    while (index < EXPECTED_DEPTH && expected[index][79:72] == OP_BEAT) index++;
    if (index < EXPECTED_DEPTH && expected[index][79:72] == OP_DROP && expected[index][15:0] == reset_commands[15:0]) begin
      expected_consumed = expected_consumed + (index - expected_index);
      expected_index = index + 1;
    end
  endtask

  task automatic assert_reset(input int offset, input bit offered_with_ready);
    wait_offset(offset);
    if (offered_with_ready && offset != 0 && !(s_axis_re_tvalid && s_axis_re_tready))
      fail($sformatf("no beat offered with tready high just before reset at offset %0d", offset));
    core_rst_n = 1'b0;
    reset_since_sample = 1'b1;
    edges_after_release = 0;
    clear_state_at_reset();
    drop_expected();
    #(0.001);
    if (s_axis_re_tready)
      fail($sformatf("s_axis_re_tready still high 1 ps after reset asserted at offset %0d/16", offset));
    if (m_axis_rpt_tvalid)
      fail($sformatf("m_axis_rpt_tvalid still high 1 ps after reset asserted at offset %0d/16", offset));
  endtask

  task automatic release_reset(input int offset);
    wait_offset(offset);
    core_rst_n = 1'b1;
    accept_edge_after_release = 0;
  endtask

  task automatic reset_command(input int offset, input int hold_cycles);
    if (offset > 15) fail($sformatf("RESET offset %0d out of range", offset));
    if (hold_cycles < 1) fail("RESET of zero cycles");
    assert_reset(offset, 1'b0);
    repeat (hold_cycles) tick();
    release_reset(offset);
    reset_commands++;
    tick();
  endtask

  // occasion bookkeeping
  task automatic close_occasion(input int carrier, input longint edge_number);
    int occasion;
    occasion = occasion_count[carrier];
    occasion_count[carrier] = (occasion + 1) % 256;
    close_edge[carrier][occasion] = edge_number;
    last_close_edge[carrier] = edge_number;
    closes[carrier]++;
  endtask

  task automatic end_packet(input longint edge_number);
    if (in_packet && packet_closing) close_occasion(int'(packet_carrier), edge_number);
    in_packet = 1'b0;
  endtask

  // a released hold-off shows that the report has read its entries, which may be well before its header
  function automatic bit hold_window(input int carrier, input longint edge_number);
    if (closes[carrier] > headers_shown[carrier] && closes[carrier] > closes_read[carrier]) return 1'b1;
    return headers_shown[carrier] > closes_read[carrier] &&
           edge_number - header_shown_edge[carrier] <= longint'(HOLD_SLACK_EDGES);
  endfunction

  // expected output compare
  task automatic check_expected(input logic [66:0] beat, input logic [1:0] kind, input int index);
    logic [79:0] line;
    int first_re;
    first_re = (kind == KIND_CAPTURE && index > 0) ? capture_first : 0;
    line = expected[expected_index];
    if (line[79:72] == OP_END)
      fail($sformatf("extra output beat %0d, none expected: %s", outputs_checked,
                     decode_beat(beat, kind, index, first_re)));
    if (line[79:72] == OP_DROP)
      fail($sformatf("output beat %0d received where reset %0d should cut the stream: %s", outputs_checked,
                     line[15:0], decode_beat(beat, kind, index, first_re)));
    if (line[79:72] != OP_BEAT)
      fail($sformatf("expect line %0d has unknown op %02h", expected_index, line[79:72]));
    if (line[66:0] !== beat)
      fail($sformatf("output beat %0d mismatch\n  expected %s\n  received %s", outputs_checked,
                     decode_beat(line[66:0], kind, index, first_re), decode_beat(beat, kind, index, first_re)));
    expected_index++;
    expected_consumed++;
  endtask

  // report packet rules
  task automatic check_report_beat(input logic [66:0] beat, input int index, input longint edge_number);
    logic [63:0] word;
    int rank;
    int wanted;
    word = beat[63:0];
    if (beat[66] != (index == 4))
      fail($sformatf("report beat %0d has tlast=%0d; a report is five beats with tlast on the fifth", index, beat[66]));
    if (index == 0) begin
      if (word[63:27] != 0) fail($sformatf("report header bits 63:27 not zero: %016h", word));
      report_carrier = int'(word[2:0]);
      report_occasion = int'(word[10:3]);
      report_pairs = int'(word[16:11]);
      report_group = word[18];
      report_no_partner = word[26];
      report_present = 0;
      report_gap = 1'b0;
      if (reports[report_carrier] >= closes[report_carrier])
        fail($sformatf("report for carrier %0d occasion %0d with no closed occasion waiting", report_carrier,
                       report_occasion));
      if (report_occasion != (occasion_count[report_carrier] - (closes[report_carrier] - reports[report_carrier]) + 256) % 256)
        fail($sformatf("report for carrier %0d occasion %0d, expected occasion %0d", report_carrier, report_occasion,
                       (occasion_count[report_carrier] - (closes[report_carrier] - reports[report_carrier]) + 256) % 256));
      reports[report_carrier]++;
    end else begin
      rank = index - 1;
      if (word[63:33] != 0) fail($sformatf("report rank %0d bits 63:33 not zero: %016h", rank, word));
      if (!word[0]) begin
        if (word != 0) fail($sformatf("report rank %0d has no pair but is not all zero: %016h", rank, word));
        report_gap = 1'b1;
      end else begin
        if (report_gap) fail($sformatf("report rank %0d present after an empty rank", rank));
        report_present++;
      end
      if (rank == 0 && word[30:23] != 0) fail($sformatf("report rank 0 has differentials: %016h", word));
      if (rank != 0 && word[22:9] != 0) fail($sformatf("report rank %0d has absolute codes: %016h", rank, word));
      if (index == 4) begin
        if (!report_group) wanted = min_int(4, report_pairs);
        else if (report_no_partner) wanted = min_int(1, report_pairs);
        else wanted = 2;
        if (report_present != wanted)
          fail($sformatf("report of carrier %0d occasion %0d has %0d pairs present, expected %0d (pairs %0d group %0d no_partner %0d)",
                         report_carrier, report_occasion, report_present, wanted, report_pairs, report_group,
                         report_no_partner));
        if (edge_number - close_edge[report_carrier][report_occasion] > worst_latency)
          worst_latency = edge_number - close_edge[report_carrier][report_occasion];
        reports_total++;
      end
    end
  endtask

  // capture packet rules
  task automatic check_capture_beat(input logic [66:0] beat, input int index);
    logic [63:0] word;
    int total;
    int first;
    word = beat[63:0];
    if (index == 0) begin
      total = int'(word[13:3]);
      first = int'(word[25:16]);
      capture_count = int'(word[30:26]);
      capture_first = first;
      if (word[63:31] != 0) fail($sformatf("capture header bits 63:31 not zero: %016h", word));
      if (total > 1024) fail($sformatf("capture header counts %0d REs", total));
      if (word[14] && total != 1024) fail($sformatf("capture overflow with %0d REs captured", total));
      if (total == 0 && (first != 0 || capture_count != 0))
        fail($sformatf("capture of no REs has first %0d count %0d", first, capture_count));
      if (total != 0 && (first % 31 != 0 || first >= total || capture_count != min_int(31, total - first)))
        fail($sformatf("capture packet first %0d count %0d does not fit a capture of %0d REs", first,
                       capture_count, total));
      if (drain_active && (int'(word[2:0]) != drain_carrier || total != drain_total || first != drain_next))
        fail($sformatf("capture packet carrier %0d first %0d of %0d, expected carrier %0d first %0d of %0d",
                       word[2:0], first, total, drain_carrier, drain_next, drain_total));
      if (!drain_active && first != 0)
        fail($sformatf("capture drain starts at RE %0d", first));
      drain_carrier = int'(word[2:0]);
      drain_total = total;
      drain_next = first + capture_count;
      drain_active = drain_next < total;
    end
    if (beat[66] != (index == capture_count))
      fail($sformatf("capture beat %0d has tlast=%0d in a packet of %0d REs", index, beat[66], capture_count));
  endtask

  // sampling 1 ps before each rising edge sees what the design samples, even a reset asserted late in the cycle
  task automatic sample_cycle();
    longint edge_number;
    bit s_transfer;
    bit m_transfer;
    logic [66:0] beat;
    edge_number = cycle + 1;
    s_transfer = s_axis_re_tvalid && s_axis_re_tready;
    m_transfer = m_axis_rpt_tvalid && m_axis_rpt_tready;
    beat = {m_axis_rpt_tlast, m_axis_rpt_tuser, m_axis_rpt_tdata};
    accepted_last_sample = 1'b0;

    // reset and release
    if (!core_rst_n) begin
      if (s_axis_re_tready) fail("s_axis_re_tready high in reset");
      if (m_axis_rpt_tvalid) fail("m_axis_rpt_tvalid high in reset");
    end else begin
      if (edges_after_release < 1000000) edges_after_release++;
      if (edges_after_release <= release_edges && s_axis_re_tready)
        fail($sformatf("s_axis_re_tready high before rising edge %0d after release; it must stay low until edge %0d (test_mode %0d)",
                       edges_after_release, release_edges, test_mode));
      if (edges_after_release == release_edges + 1 && !s_axis_re_tready)
        fail($sformatf("s_axis_re_tready not high from rising edge %0d after release (test_mode %0d)", release_edges,
                       test_mode));
    end

    // a start beat ends an unfinished packet at the beat before
    if (core_rst_n && s_axis_re_tvalid && s_axis_re_tuser[1] && in_packet) begin
      if (packet_closing) close_on_start = int'(packet_carrier);
      end_packet(last_accept_edge);
    end

    // hold-off
    if (core_rst_n && edges_after_release > release_edges) begin
      if (hold_starting && s_axis_re_tready && hold_required)
        fail($sformatf("packet start of carrier %0d accepted at edge %0d, %0d edges after its occasion closed, but tready is high at the next edge",
                       hold_carrier, hold_accept_edge, hold_accept_edge - last_close_edge[hold_carrier]));
      if (hold_starting && !s_axis_re_tready) begin
        hold_active = 1'b1;
      end else if (hold_active && s_axis_re_tready) begin
        hold_active = 1'b0;
        closes_read[hold_carrier] = hold_closes;
      end
      if (!s_axis_re_tready && !hold_active)
        fail($sformatf("s_axis_re_tready low outside reset and outside a hold-off (tvalid %0d tuser %02h, last beat accepted at edge %0d)",
                       s_axis_re_tvalid, s_axis_re_tuser, last_accept_edge));
      if (hold_active && headers_shown[hold_carrier] >= hold_closes &&
          edge_number - header_shown_edge[hold_carrier] > longint'(HOLD_SLACK_EDGES))
        fail($sformatf("hold-off of carrier %0d from edge %0d still on %0d edges after its report header appeared at edge %0d",
                       hold_carrier, hold_accept_edge, edge_number - header_shown_edge[hold_carrier],
                       header_shown_edge[hold_carrier]));
    end
    hold_starting = 1'b0;

    // input stream
    if (s_transfer && core_rst_n) begin
      beats_sent++;
      accepted_last_sample = 1'b1;
      if (accept_edge_after_release == 0) accept_edge_after_release = edges_after_release;
      if (s_axis_re_tuser[1]) begin
        if (close_on_start >= 0) last_close_edge[close_on_start] = edge_number;
        close_on_start = -1;
        if (hold_window(int'(s_axis_re_tuser[5:3]), edge_number)) begin
          hold_starting = 1'b1;
          hold_carrier = int'(s_axis_re_tuser[5:3]);
          hold_closes = closes[hold_carrier];
          hold_accept_edge = edge_number;
          hold_required = headers_shown[hold_carrier] < closes[hold_carrier] &&
                          edge_number - last_close_edge[hold_carrier] <= longint'(HOLD_MIN_EDGES);
        end
        in_packet = 1'b1;
        packet_config = s_axis_re_tuser[0];
        packet_closing = !s_axis_re_tuser[0] && s_axis_re_tuser[2];
        packet_carrier = s_axis_re_tuser[5:3];
      end
      if (in_packet && !packet_config && offer_first_edge > 0) begin
        burst_symbol_beats++;
        burst_cycles = burst_cycles + (edge_number - offer_first_edge + 1);
      end
      last_accept_edge = edge_number;
      if (in_packet && s_axis_re_tlast) end_packet(edge_number);
    end

    // report stream stability
    if (core_rst_n && previous_stall && !reset_since_sample) begin
      if (!m_axis_rpt_tvalid)
        fail("m_axis_rpt_tvalid dropped while tready was low");
      if (beat != previous_beat)
        fail($sformatf("report stream changed while stalled\n  held     %s\n  now      %s",
                       decode_beat(previous_beat, out_in_packet ? out_kind : previous_beat[65:64],
                                   out_in_packet ? out_index + 1 : 0, capture_first),
                       decode_beat(beat, out_in_packet ? out_kind : beat[65:64], out_in_packet ? out_index + 1 : 0,
                                   capture_first)));
    end
    previous_stall = core_rst_n && m_axis_rpt_tvalid && !m_axis_rpt_tready;
    previous_beat = beat;
    reset_since_sample = 1'b0;

    // first appearance of a report header ends the hold-off window
    if (core_rst_n && m_axis_rpt_tvalid && !out_in_packet && m_axis_rpt_tuser == KIND_REPORT && !header_shown) begin
      header_shown = 1'b1;
      headers_shown[m_axis_rpt_tdata[2:0]]++;
      header_shown_edge[m_axis_rpt_tdata[2:0]] = edge_number;
    end

    // report stream packets
    if (m_transfer && core_rst_n) begin
      if (!out_in_packet) begin
        if (m_axis_rpt_tuser != KIND_REPORT && m_axis_rpt_tuser != KIND_CAPTURE)
          fail($sformatf("output packet of unknown kind %0d", m_axis_rpt_tuser));
        out_kind = m_axis_rpt_tuser;
        out_index = 0;
        out_in_packet = 1'b1;
        header_shown = 1'b0;
      end else begin
        out_index++;
        if (m_axis_rpt_tuser != out_kind)
          fail($sformatf("beat of kind %0d inside a packet of kind %0d: packets interleave", m_axis_rpt_tuser, out_kind));
      end
      check_expected(beat, out_kind, out_index);
      if (out_kind == KIND_REPORT) check_report_beat(beat, out_index, edge_number);
      else check_capture_beat(beat, out_index);
      outputs_checked++;
      if (m_axis_rpt_tlast) out_in_packet = 1'b0;
    end
  endtask

  // stimulus primitives
  task automatic drive_beat(input logic [7:0] tuser, input logic tlast, input logic [255:0] tdata);
    s_axis_re_tdata = tdata;
    s_axis_re_tuser = tuser;
    s_axis_re_tlast = tlast;
    s_axis_re_tvalid = 1'b1;
    offer_first_edge = cycle + 1;
  endtask

  task automatic drive_idle();
    s_axis_re_tvalid = 1'b0;
    offer_first_edge = 0;
  endtask

  task automatic wait_accept();
    int waited;
    waited = 0;
    do begin
      tick();
      waited++;
      if (waited > WATCHDOG_CYCLES)
        fail($sformatf("watchdog: beat %0d (tuser %02h) not accepted in %0d cycles", beats_sent, s_axis_re_tuser,
                       WATCHDOG_CYCLES));
    end while (!accepted_last_sample);
    drive_idle();
  endtask

  task automatic offer_beat(input int gap, input logic [7:0] tuser, input logic tlast, input logic [255:0] tdata);
    repeat (gap) tick();
    drive_beat(tuser, tlast, tdata);
    wait_accept();
  endtask

  task automatic wait_outputs(input int count);
    int waited;
    longint last_outputs;
    waited = 0;
    last_outputs = outputs_checked;
    while (expected_consumed < count) begin
      tick();
      if (outputs_checked != last_outputs) begin
        waited = 0;
        last_outputs = outputs_checked;
      end
      waited++;
      if (waited > WATCHDOG_CYCLES)
        fail($sformatf("watchdog: output beat %0d missing (waiting for %0d), none for %0d cycles; next expected %s",
                       expected_consumed, count, WATCHDOG_CYCLES, next_expected_text()));
    end
  endtask

  function automatic string next_expected_text();
    if (expected[expected_index][79:72] != OP_BEAT) return "no beat";
    return decode_beat(expected[expected_index][66:0], expected[expected_index][65:64],
                       out_in_packet ? out_index + 1 : 0, capture_first);
  endfunction

  task automatic finish_run();
    while (expected[expected_index][79:72] == OP_BEAT || expected[expected_index][79:72] == OP_DROP) begin
      if (expected[expected_index][79:72] == OP_DROP)
        fail($sformatf("DROP line for reset %0d was never used", expected[expected_index][15:0]));
      wait_outputs(expected_consumed + 1);
    end
    repeat (TAIL_CYCLES) tick();
    for (int c = 0; c < CARRIERS; c++)
      if (reports[c] != closes[c])
        fail($sformatf("carrier %0d closed %0d occasions since reset and got %0d reports", c, closes[c], reports[c]));
    if (run_name == "case=workload") begin
      if (burst_cycles == 0) fail("workload has no symbol beats in bursts");
      if (worst_latency < 0) fail("workload has no report");
      $display("FIGURE re_per_cycle %0.3f", 4.0 * burst_symbol_beats / burst_cycles);
      $display("FIGURE report_latency_cycles %0d", worst_latency);
    end
    $display("BENCH SUMMARY run=%s beats_sent=%0d outputs_checked=%0d reports=%0d cycles=%0d worst_report_latency=%0d",
             run_name, beats_sent, outputs_checked, reports_total, cycle, worst_latency);
    if (!failed) $display("BENCH PASS");
    $finish;
    forever #(1000.0);
  endtask

  // case files
  task automatic load_case();
    string stimulus_file;
    string expected_file;
    int index;
    stimulus_file = {"tests/cases/", case_name, ".stim.hex"};
    expected_file = {"tests/cases/", case_name, ".expect.hex"};
    for (int i = 0; i < STIMULUS_DEPTH; i++) stimulus[i] = '1;
    for (int i = 0; i < EXPECTED_DEPTH; i++) expected[i] = '1;
    $readmemh(stimulus_file, stimulus);
    $readmemh(expected_file, expected);
    if (stimulus[0] === '1) fail($sformatf("%s is missing or empty", stimulus_file));
    if (expected[0] === '1) fail($sformatf("%s is missing or empty", expected_file));
    index = 0;
    while (index < STIMULUS_DEPTH && stimulus[index][287:280] != OP_END) begin
      if (stimulus[index][287:280] > OP_READY)
        fail($sformatf("%s line %0d: unknown command %02h", stimulus_file, index, stimulus[index][287:280]));
      index++;
    end
    if (index == STIMULUS_DEPTH) fail($sformatf("%s has no END command or could not be read", stimulus_file));
    index = 0;
    while (index < EXPECTED_DEPTH && expected[index][79:72] != OP_END) begin
      if (expected[index][79:72] != OP_BEAT && expected[index][79:72] != OP_DROP)
        fail($sformatf("%s line %0d: unknown op %02h", expected_file, index, expected[index][79:72]));
      index++;
    end
    if (index == EXPECTED_DEPTH) fail($sformatf("%s has no END line or could not be read", expected_file));
  endtask

  task automatic run_case();
    logic [287:0] command;
    load_case();
    for (int index = 0; index < STIMULUS_DEPTH; index++) begin
      command = stimulus[index];
      case (command[287:280])
        OP_BEAT: offer_beat(int'(command[279:272]), command[263:256], command[264], command[255:0]);
        OP_IDLE: begin
          for (longint i = 0; i < longint'(command[31:0]); i++) tick();
        end
        OP_SYNC: wait_outputs(int'(command[31:0]));
        OP_RESET: reset_command(int'(command[23:16]), int'(command[15:0]));
        OP_READY: begin
          if (command[7:0] > 100) fail($sformatf("READY %0d%% out of range", command[7:0]));
          ready_low_percent = int'(command[7:0]);
        end
        default: begin
          finish_run();
          return;
        end
      endcase
    end
  endtask

  // directed reset test
  function automatic logic [255:0] record_beat(input logic [63:0] record0, input logic [63:0] record1, input logic [63:0] record2,
                                               input logic [63:0] record3);
    return {record3, record2, record1, record0};
  endfunction

  function automatic logic [63:0] control_record(input logic [2:0] modes);
    logic [63:0] record;
    record = '0;
    record[63:60] = 4'd1;
    record[2:0] = modes;
    return record;
  endfunction

  function automatic logic [63:0] map_record(input int entry, input int first, input int step, input int count,
                                             input int panel);
    logic [63:0] record;
    record = '0;
    record[63:60] = 4'd2;
    record[5:0] = entry[5:0];
    record[6] = 1'b1;
    record[18:7] = first[11:0];
    record[22:19] = step[3:0];
    record[32:23] = count[9:0];
    record[46:33] = 14'h3;
    record[55:54] = panel[1:0];
    return record;
  endfunction

  function automatic logic [63:0] sequence_record(input int entry, input int seed_value, input int pair_id);
    logic [63:0] record;
    record = '0;
    record[63:60] = 4'd3;
    record[5:0] = entry[5:0];
    record[36:6] = seed_value[30:0];
    record[42:37] = pair_id[5:0];
    return record;
  endfunction

  function automatic logic [255:0] random_beat();
    logic [255:0] data;
    for (int i = 0; i < 8; i++) data[32*i+:32] = next_random();
    return data;
  endfunction

  function automatic logic [7:0] carrier_user(input int carrier);
    return {2'b00, carrier[2:0], 3'b000};
  endfunction

  function automatic logic [7:0] symbol_user(input int carrier, input bit start, input bit last_symbol);
    logic [7:0] tuser;
    tuser = carrier_user(carrier);
    if (start) tuser = tuser | USER_START;
    if (last_symbol) tuser = tuser | USER_CLOSE;
    return tuser;
  endfunction

  task automatic push_expected(input logic tlast, input logic [1:0] kind, input logic [63:0] data);
    int n;
    n = expected_pending();
    expected[expected_index + n] = {OP_BEAT, 5'b0, tlast, kind, data};
    expected[expected_index + n + 1] = {OP_END, 72'b0};
  endtask

  function automatic int expected_pending();
    int n;
    n = 0;
    while (expected[expected_index + n][79:72] == OP_BEAT) n++;
    return n;
  endfunction

  task automatic expect_report(input logic [63:0] header, input logic [63:0] rank0, input logic [63:0] rank1,
                               input logic [63:0] rank2, input logic [63:0] rank3);
    push_expected(1'b0, KIND_REPORT, header);
    push_expected(1'b0, KIND_REPORT, rank0);
    push_expected(1'b0, KIND_REPORT, rank1);
    push_expected(1'b0, KIND_REPORT, rank2);
    push_expected(1'b1, KIND_REPORT, rank3);
  endtask

  // one-beat occasion of a carrier with no entries
  task automatic empty_occasion(input int carrier);
    expect_report(report_header(carrier, 0, 0, 3'b000, 7'b0), '0, '0, '0, '0);
    drive_beat(symbol_user(carrier, 1'b1, 1'b1), 1'b1, random_beat());
    wait_accept();
  endtask

  task automatic configure_carrier(input int carrier, input logic [2:0] modes, input bit fourth_entry);
    logic [63:0] fourth;
    fourth = fourth_entry ? map_record(12, 40, 4, 2, 3) : 64'h0;
    offer_beat(0, USER_START | USER_CONFIG | carrier_user(carrier), 1'b0,
               record_beat(control_record(modes), map_record(0, 0, 4, 8, 0), map_record(3, 1, 8, 4, 1),
                           map_record(7, 34, 4, 4, 2)));
    offer_beat(0, USER_CONFIG | carrier_user(carrier), 1'b1,
               record_beat(sequence_record(0, 1001, 17), sequence_record(3, 1003, 42), sequence_record(7, 1007, 5),
                           fourth));
  endtask

  task automatic check_first_cycle_access();
    if (accept_edge_after_release != release_edges + 1)
      fail($sformatf("beat offered from the first cycle after release accepted at edge %0d after it, expected %0d",
                     accept_edge_after_release, release_edges + 1));
  endtask

  task automatic run_reset_phases();
    int iteration;
    int carrier;
    int hold_cycles;
    int cut_beat;
    int waited;
    int other;
    int report_cut;
    string phase_names [5];
    phase_names = '{"before valid", "with valid and ready", "between beats", "during a stalled report",
                    "during a report beat"};
    for (int i = 0; i < EXPECTED_DEPTH; i++) expected[i] = '1;
    expected[0] = {OP_END, 72'b0};
    ready_low_percent = 25;
    empty_occasion(0);
    check_first_cycle_access();
    iteration = 0;
    for (int phase = 0; phase < 5; phase++) begin
      for (int offset = 0; offset <= LATE_OFFSET; offset++) begin
        carrier = (iteration + 1) % CARRIERS;
        hold_cycles = 1 + iteration % 3;
        cut_beat = 1 + offset % 6;

        // an occasion that the reset must forget, entries offered during its hold-off, and a symbol in progress
        empty_occasion(carrier);
        configure_carrier(carrier, 3'b101, 1'b1);
        wait_outputs(expected_consumed + expected_pending());
        offer_beat(0, symbol_user(carrier, 1'b1, phase == 3), 1'b0, random_beat());
        for (int b = 1; b < cut_beat; b++) offer_beat(0, symbol_user(carrier, 1'b0, 1'b0), 1'b0, random_beat());

        // reset at the chosen phase and offset
        case (phase)
          0: begin
            tick();
            tick();
            assert_reset(offset, 1'b0);
            tick();
            drive_beat(symbol_user(carrier, 1'b0, 1'b0), 1'b0, random_beat());
            repeat (hold_cycles - 1) tick();
          end
          1: begin
            drive_beat(symbol_user(carrier, 1'b0, 1'b0), 1'b0, random_beat());
            assert_reset(offset, 1'b1);
            repeat (hold_cycles) tick();
          end
          2: begin
            assert_reset(offset, 1'b0);
            repeat (hold_cycles) tick();
          end
          default: begin
            for (int b = cut_beat; b < 12; b++)
              offer_beat(0, symbol_user(carrier, 1'b0, 1'b0), b == 11, random_beat());
            ready_forced_low = 1'b1;
            waited = 0;
            do begin
              tick();
              waited++;
              if (waited > WATCHDOG_CYCLES) fail("watchdog: no report offered before the stalled-report reset");
            end while (!m_axis_rpt_tvalid);
            tick();
            assert_reset(offset, 1'b0);
            repeat (hold_cycles) tick();
          end
          4: begin
            // another carrier's report leaves on a ready stream, and reset meets one of its beats in flight
            other = (carrier + 4) % CARRIERS;
            report_cut = offset % 5;
            ready_low_percent = 0;
            for (int n = 0; n < report_cut; n++)
              push_expected(1'b0, KIND_REPORT, (n == 0) ? report_header(other, 0, 0, 3'b000, 7'b0) : '0);
            offer_beat(0, symbol_user(other, 1'b1, 1'b1), 1'b1, random_beat());
            waited = 0;
            do begin
              tick();
              waited++;
              if (waited > WATCHDOG_CYCLES) fail($sformatf("watchdog: report beat %0d never offered", report_cut));
            end while (expected_pending() != 0 || !m_axis_rpt_tvalid);
            if (!m_axis_rpt_tready) fail("report beat offered before reset without m_axis_rpt_tready");
            assert_reset(offset, 1'b0);
            repeat (hold_cycles) tick();
            ready_low_percent = 25;
          end
        endcase

        // the same carrier again: occasion 0 with no entries
        expect_report(report_header(carrier, 0, 0, 3'b000, 7'b0), '0, '0, '0, '0);
        release_reset(offset);
        ready_forced_low = 1'b0;
        if (phase < 2) drive_beat(symbol_user(carrier, 1'b1, 1'b1), 1'b1, random_beat());
        tick();
        if (phase >= 2) drive_beat(symbol_user(carrier, 1'b1, 1'b1), 1'b1, random_beat());
        wait_accept();
        check_first_cycle_access();
        wait_outputs(expected_consumed + expected_pending());
        $display("reset %0d, %s, %s, %0d cycles: ok", iteration, phase_names[phase],
                 (offset == LATE_OFFSET) ? "2 ps before the edge" : $sformatf("offset %0d/16", offset), hold_cycles);
        iteration++;
      end
    end

    // a complete occasion after the last reset, on a carrier whose entries another carrier held before it
    assert_reset(7, 1'b0);
    repeat (2) tick();
    release_reset(7);
    tick();
    carrier = (carrier + 5) % CARRIERS;
    configure_carrier(carrier, 3'b101, 1'b0);
    check_first_cycle_access();

    // zero samples: every RSRP and SINR is invalid, so the ranks follow entry order
    expect_report(report_header(carrier, 0, 3, 3'b101, 7'b0100000), invalid_pair(17, 0), invalid_pair(42, 1),
                  invalid_pair(5, 2), '0);
    for (int symbol = 0; symbol < 2; symbol++)
      for (int b = 0; b < 12; b++)
        offer_beat(0, symbol_user(carrier, b == 0, symbol == 1), b == 11, '0);
    finish_run();
  endtask

  // main
  initial begin
    clear_state_at_reset();
    if (!$value$plusargs("period_ns=%f", period_ns) || period_ns <= 0.0) fail("no +period_ns given");
    if ($value$plusargs("seed=%d", seed) && seed == 0) seed = 1;
    random_state = seed;
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("test=%s", test_name));
    run_name = (case_name != "") ? {"case=", case_name} : {"test=", test_name};

    // test_mode hands core_rst_n to the flip-flops directly, with scan_en low the block works as usual
    if ($test$plusargs("test_mode=1")) begin
      test_mode = 1'b1;
      release_edges = BYPASS_RELEASE_EDGES;
      run_name = {run_name, ",test_mode=1"};
    end
    fork
      forever begin
        #(period_ns / 2.0);
        clock_rise_time = $realtime;
        core_clk = 1'b1;
        #(period_ns / 2.0) core_clk = 1'b0;
      end

      // the neighbours see tready and tvalid change only at a rising edge, except that reset pulls them low
      forever begin
        @(posedge s_axis_re_tready or posedge m_axis_rpt_tvalid);
        if ($realtime != clock_rise_time)
          fail($sformatf("handshake rose between clock edges at %0.3f ns (tready %0d, tvalid %0d, core_rst_n %0d)",
                         $realtime, s_axis_re_tready, m_axis_rpt_tvalid, core_rst_n));
      end
      forever begin
        @(negedge s_axis_re_tready or negedge m_axis_rpt_tvalid);
        if ($realtime != clock_rise_time && core_rst_n)
          fail($sformatf("handshake fell between clock edges without reset at %0.3f ns (tready %0d, tvalid %0d)",
                         $realtime, s_axis_re_tready, m_axis_rpt_tvalid));
      end
      forever begin
        @(posedge core_clk);
        edge_time = $realtime;
        cycle = cycle + 1;
        #(period_ns - 0.001);
        sample_cycle();
      end
    join_none

    // power-on reset, released mid-cycle
    repeat (8) tick();
    release_reset(8);
    tick();

    if (case_name != "") run_case();
    else if (test_name == "reset_phases") run_reset_phases();
    else fail("no +case=NAME or +test=reset_phases given");
    fail("run ended without a verdict");
  end

endmodule
