`timescale 1ns/1ps

module ssbs_tb;

  // register map
  localparam logic [11:0] ADDRESS_ID              = 12'h000;
  localparam logic [11:0] ADDRESS_CONTROL         = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS          = 12'h008;
  localparam logic [11:0] ADDRESS_CELL_ID         = 12'h010;
  localparam logic [11:0] ADDRESS_SEARCH          = 12'h014;
  localparam logic [11:0] ADDRESS_THRESHOLD       = 12'h018;
  localparam logic [11:0] ADDRESS_LLR_SHIFT       = 12'h01C;
  localparam logic [11:0] ADDRESS_VERDICT_TIMEOUT = 12'h020;
  localparam logic [11:0] ADDRESS_INPUT_TIMEOUT   = 12'h024;
  localparam logic [11:0] ADDRESS_IRQ_STATUS      = 12'h030;
  localparam logic [11:0] ADDRESS_IRQ_ENABLE      = 12'h034;
  localparam logic [11:0] ADDRESS_WINDOW          = 12'h040;
  localparam logic [11:0] ADDRESS_COUNTS          = 12'h044;
  localparam logic [11:0] ADDRESS_VERDICTS        = 12'h048;
  localparam logic [11:0] ADDRESS_RESULT          = 12'h100;

  localparam int REASON_NONE          = 0;
  localparam int REASON_DONE          = 1;
  localparam int REASON_PASS          = 2;
  localparam int REASON_INPUT_TIMEOUT = 3;

  localparam int IRQ_DECISION    = 1;
  localparam int IRQ_WINDOW_DONE = 2;
  localparam int IRQ_CRC_PASS    = 4;
  localparam int IRQ_ERROR       = 8;

  // decision tail of the sizing table at the configured segment count
  localparam int DECISION_TAIL = ssbs_pkg::SEGMENTS <= 4 ? 18
                               : ssbs_pkg::SEGMENTS == 5 ? 21 : 23;

  // case files
  localparam int BEAT_CAPACITY        = 1 << 17;
  localparam int STREAM_WORD_CAPACITY = 1 << 15;
  localparam int TABLE_CAPACITY       = 1024;
  localparam int WINDOW_WORDS         = 16;
  localparam int CANDIDATE_BEATS      = 288;
  localparam int STREAM_BEATS         = 108;

  localparam int FORM_NORMAL  = 0;
  localparam int FORM_EARLY   = 1;
  localparam int FORM_LATE    = 2;
  localparam int FORM_MISSING = 3;

  // windows of the case files
  localparam int WINDOW_WORKLOAD          = 0;
  localparam int WINDOW_COMBINING         = 3;
  localparam int WINDOW_BACKPRESSURE      = 8;
  localparam int WINDOW_MISSING_VERDICT   = 9;
  localparam int WINDOW_LATE_FIRST        = 10;
  localparam int WINDOW_LATE_SECOND       = 11;
  localparam int WINDOW_BACK_TO_BACK      = 12;
  localparam int WINDOW_RESET_CUT         = 13;
  localparam int WINDOW_AFTER_RESET       = 14;
  localparam int WINDOW_RESET_RECORDS     = 15;
  localparam int WINDOW_APB_RESET         = 16;
  localparam int WINDOW_MALFORMED         = 17;
  localparam int WINDOW_MISSING_TLAST     = 18;
  localparam int WINDOW_INPUT_TIMEOUT     = 19;
  localparam int WINDOW_UNDETECTED        = 20;
  localparam int WINDOW_SATURATION        = 21;
  localparam int WINDOW_SHIFT_31          = 22;
  localparam int WINDOW_SHIFT_31_DETECTED = 23;
  localparam int WINDOW_NEAR_EIGHT        = 24;
  localparam int WINDOW_STOP_ON_PASS      = 25;
  localparam int WINDOW_AFTER_STOP        = 26;
  localparam int WINDOW_FLAT_CHANNEL      = 27;
  localparam int WINDOW_GAPPED_INPUT      = 28;
  localparam int WINDOW_SHORT_CANDIDATES  = 29;
  localparam int WINDOW_CUT_OFF           = 30;
  localparam int WINDOW_MALFORMED_LIMIT   = 31;
  localparam int WINDOW_VERDICT_AT_START  = 32;

  // decoder pass policies
  localparam int PASS_MODEL = 0;
  localparam int PASS_NEVER = 1;

  // window words
  localparam int FIELD_CELL_ID         = 0;
  localparam int FIELD_SEARCH          = 1;
  localparam int FIELD_THRESHOLD       = 2;
  localparam int FIELD_LLR_SHIFT       = 3;
  localparam int FIELD_VERDICT_TIMEOUT = 4;
  localparam int FIELD_INPUT_TIMEOUT   = 5;
  localparam int FIELD_CANDIDATES      = 6;
  localparam int FIELD_FIRST_CANDIDATE = 7;
  localparam int FIELD_DECISIONS       = 8;
  localparam int FIELD_FIRST_DECISION  = 9;
  localparam int FIELD_STREAMS         = 10;
  localparam int FIELD_FIRST_STREAM    = 11;
  localparam int FIELD_DETECTED        = 12;
  localparam int FIELD_MALFORMED       = 13;
  localparam int FIELD_ENDS            = 14;

  logic [47:0] beat_memory [0:BEAT_CAPACITY-1];
  logic [47:0] candidate_memory [0:TABLE_CAPACITY-1];
  logic [31:0] window_memory [0:TABLE_CAPACITY-1];
  logic [31:0] decision_memory [0:TABLE_CAPACITY-1];
  logic [63:0] stream_memory [0:STREAM_WORD_CAPACITY-1];
  logic [15:0] stream_info_memory [0:TABLE_CAPACITY-1];

  function automatic int window_field(input int window, input int field);
    return int'(window_memory[window * WINDOW_WORDS + field]);
  endfunction

  // clocks
  real  clk_half_ns = 0.4069;
  logic clk = 1'b0;
  logic pclk = 1'b0;

  initial begin
    real period_ns;
    period_ns = 0.8138;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_half_ns = period_ns / 2.0;
    forever #(clk_half_ns) clk = !clk;
  end

  real pclk_half_ns = 2.0;

  // the odd start keeps pclk edges away from clk edges
  initial begin
    #1.377;
    forever #(pclk_half_ns) pclk = !pclk;
  end

  int edge_count = 0;
  int pclk_edge_count = 0;

  always @(posedge clk)
    edge_count <= edge_count + 1;

  always @(posedge pclk)
    pclk_edge_count <= pclk_edge_count + 1;

  // dut
  logic        rst_n = 1'b0;
  logic        presetn = 1'b0;
  logic [47:0] s_axis_re_tdata = '0;
  logic [5:0]  s_axis_re_tuser = '0;
  logic        s_axis_re_tlast = 1'b0;
  logic        s_axis_re_tvalid = 1'b0;
  logic        s_axis_re_tready;
  logic [63:0] m_axis_llr_tdata;
  logic [7:0]  m_axis_llr_tuser;
  logic        m_axis_llr_tlast;
  logic        m_axis_llr_tvalid;
  logic        m_axis_llr_tready = 1'b0;
  logic [15:0] crc_data = '0;
  logic        crc_valid = 1'b0;
  logic        crc_ready;
  logic [11:0] apb_paddr = '0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  logic [3:0]  apb_pstrb = '0;
  logic [2:0]  apb_pprot = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        status_busy;
  logic        status_decision;
  logic        status_detected;
  logic [2:0]  status_hypothesis;
  logic        irq;
  logic        scan_en = 1'b0;
  logic [11:0] scan_in = '0;
  logic [11:0] scan_out;

  ssbs dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .pclk              (pclk),
    .presetn           (presetn),
    .s_axis_re_tdata   (s_axis_re_tdata),
    .s_axis_re_tuser   (s_axis_re_tuser),
    .s_axis_re_tlast   (s_axis_re_tlast),
    .s_axis_re_tvalid  (s_axis_re_tvalid),
    .s_axis_re_tready  (s_axis_re_tready),
    .m_axis_llr_tdata  (m_axis_llr_tdata),
    .m_axis_llr_tuser  (m_axis_llr_tuser),
    .m_axis_llr_tlast  (m_axis_llr_tlast),
    .m_axis_llr_tvalid (m_axis_llr_tvalid),
    .m_axis_llr_tready (m_axis_llr_tready),
    .crc_data          (crc_data),
    .crc_valid         (crc_valid),
    .crc_ready         (crc_ready),
    .apb_paddr         (apb_paddr),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_pwdata        (apb_pwdata),
    .apb_pstrb         (apb_pstrb),
    .apb_pprot         (apb_pprot),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .status_busy       (status_busy),
    .status_decision   (status_decision),
    .status_detected   (status_detected),
    .status_hypothesis (status_hypothesis),
    .irq               (irq),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // errors
  int error_count = 0;
  int check_count = 0;

  function automatic void report_error(input string text);
    error_count++;
    if (error_count <= 60)
      $display("ERROR at %0.1f ns, clk cycle %0d: %s", $realtime, edge_count, text);
  endfunction

  function automatic void expect_equal(input string what, input logic [63:0] seen, input logic [63:0] expected);
    check_count++;
    if (seen !== expected)
      report_error($sformatf("%s: expected %h, seen %h", what, expected, seen));
  endfunction

  task automatic finish_run();
    $display("checks %0d, errors %0d", check_count, error_count);
    if (error_count == 0 && check_count > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  task automatic fatal(input string text);
    report_error(text);
    finish_run();
  endtask

  // own random generator, so runs repeat whatever the simulator's seed
  logic [31:0] random_state = 32'h1234_5678;

  function automatic logic [31:0] next_random();
    logic [31:0] value;
    value = random_state;
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    random_state = value;
    return value;
  endfunction

  function automatic int random_below(input int limit);
    return int'(next_random() % limit);
  endfunction

  // RE beat queue
  localparam int QUEUE_SIZE = 1 << 14;

  logic [47:0] queue_data [0:QUEUE_SIZE-1];
  logic [5:0]  queue_user [0:QUEUE_SIZE-1];
  logic        queue_last [0:QUEUE_SIZE-1];
  int          queue_head = 0;
  int          queue_tail = 0;

  function automatic int queue_length();
    return queue_tail - queue_head;
  endfunction

  function automatic void push_beat(input logic [47:0] data, input logic [5:0] user, input logic last);
    if (queue_length() >= QUEUE_SIZE)
      report_error("bench beat queue overflow");
    queue_data[queue_tail % QUEUE_SIZE] = data;
    queue_user[queue_tail % QUEUE_SIZE] = user;
    queue_last[queue_tail % QUEUE_SIZE] = last;
    queue_tail++;
  endfunction

  function automatic void enqueue_window(input int window);
    int first;
    int count;
    int length;
    logic [47:0] descriptor;
    int signal;
    int form;
    int end_beat;
    logic [4:0] receiver;
    logic mark;
    logic last;
    first = window_field(window, FIELD_FIRST_CANDIDATE);
    count = window_field(window, FIELD_CANDIDATES);
    for (int position = 0; position < count; position++) begin
      descriptor = candidate_memory[first + position];
      signal = int'(descriptor[15:0]);
      receiver = descriptor[20:16];
      mark = descriptor[21];
      form = int'(descriptor[25:24]);
      end_beat = int'(descriptor[40:32]);
      length = (form == FORM_EARLY || form == FORM_LATE || (form == FORM_MISSING && end_beat != 0))
             ? end_beat : CANDIDATE_BEATS;
      for (int beat = 1; beat <= length; beat++) begin
        case (form)
          FORM_NORMAL:  last = (beat == CANDIDATE_BEATS);
          FORM_MISSING: last = 1'b0;
          default:      last = (beat == end_beat);
        endcase
        push_beat(beat_memory[signal * CANDIDATE_BEATS + (beat - 1) % CANDIDATE_BEATS],
                  {mark && beat == 1, receiver}, last);
      end
    end
  endfunction

  // driver settings
  int  gap_permille = 0;
  int  gap_longest = 1;
  int  ready_permille = 1000;
  int  stall_permille = 0;
  int  pass_policy = PASS_MODEL;
  bit  hold_verdicts = 1'b0;
  int  drop_stream = -1;
  bit  drop_after_pass = 1'b0;
  int  verdict_delay_least = 3;
  int  verdict_delay_spread = 12;
  int  inject_count = 0;
  logic [4:0] inject_tag = '0;
  logic inject_pass = 1'b0;

  // window expectations
  int  expected_decision_base = 0;
  int  expected_decision_count = 0;
  int  expected_stream_base = 0;
  int  expected_stream_count = 0;
  int  window_candidates = 0;
  int  window_verdict_timeout = 0;
  bit  window_stop_on_pass = 1'b0;
  bit  measure = 1'b0;

  // observed in the window
  int  decisions_seen = 0;
  int  detected_seen = 0;
  int  streams_seen = 0;
  int  stream_word = 0;
  logic [4:0] stream_tag = '0;
  int  beats_discarded = 0;
  int  idle_cycles = 0;
  int  idle_run = 0;
  int  idle_longest = 0;
  int  candidate_ends = 0;
  int  candidate_beat = 0;
  bit  waiting_mark = 1'b0;
  bit  framing = 1'b0;
  int  first_beat_edge = 0;
  int  candidates_started = 0;
  int  worst_candidate_cycles = 0;
  int  worst_decision_cycles = 0;
  int  shortest_decision_cycles = 1000;
  int  decision_due [0:63];
  int  decision_due_head = 0;
  int  decision_due_tail = 0;
  int  decision_edge = 0;
  logic last_detected = 1'b0;
  logic [2:0] last_hypothesis = '0;

  // copy of the core's unanswered streams
  logic [4:0] unanswered_tag [0:63];
  logic [2:0] unanswered_entry [0:63];
  int  unanswered_head = 0;
  int  unanswered_count = 0;
  int  verdict_timer = 0;
  int  verdicts_pass = 0;
  int  verdicts_fail = 0;
  int  verdicts_unasked = 0;
  int  verdicts_missing = 0;
  int  timeout_events = 0;
  int  last_timeout_edge = -1000;
  int  last_verdict_edge = -1000;
  int  last_stream_end_edge = -1000;
  logic [2:0] pass_entry = '0;
  logic [4:0] pass_tag = '0;
  int  verdicts_accepted = 0;

  // decoder
  logic [4:0] decoder_tag [0:63];
  logic       decoder_pass [0:63];
  int         decoder_due [0:63];
  int  decoder_head = 0;
  int  decoder_tail = 0;
  bit  decoder_passed = 1'b0;

  // handshakes between edges
  bit  re_taken = 1'b0;
  bit  llr_taken = 1'b0;
  bit  verdict_taken = 1'b0;
  bit  llr_holding = 1'b0;
  logic [63:0] held_tdata = '0;
  logic [7:0]  held_tuser = '0;
  logic        held_tlast = 1'b0;
  int  gap_left = 0;
  int  reset_edges = 0;
  bit  core_was_reset = 1'b0;
  bit  busy_before = 1'b0;
  int  crc_ready_after_verdict = 0;
  int  presetn_low_edge = -1000;
  bit  apb_in_reset = 1'b0;
  bit  flush_request = 1'b0;
  bit  window_ended = 1'b0;

  function automatic void clear_scoreboard();
    unanswered_head = 0;
    unanswered_count = 0;
    verdict_timer = 0;
  endfunction

  function automatic void clear_window_counts();
    decisions_seen = 0;
    detected_seen = 0;
    streams_seen = 0;
    verdicts_pass = 0;
    verdicts_fail = 0;
    verdicts_unasked = 0;
    verdicts_missing = 0;
    timeout_events = 0;
    beats_discarded = 0;
    idle_cycles = 0;
    idle_run = 0;
    idle_longest = 0;
    candidate_ends = 0;
    candidate_beat = 0;
    candidates_started = 0;
    decision_due_head = 0;
    decision_due_tail = 0;
    decoder_passed = 1'b0;
    window_ended = 1'b0;
  endfunction

  // beat accepted at the last edge
  function automatic void re_beat_taken();
    logic [5:0] user;
    logic last;
    user = queue_user[queue_head % QUEUE_SIZE];
    last = queue_last[queue_head % QUEUE_SIZE];
    queue_head++;
    // the core takes beats until its reset synchronizer has seen rst_n
    if (!rst_n)
      return;
    if (waiting_mark && user[5]) begin
      waiting_mark = 1'b0;
      framing = 1'b1;
    end
    if (waiting_mark) begin
      beats_discarded++;
      return;
    end
    if (!framing) begin
      report_error("RE beat accepted after the window's last candidate end or outside a window");
      return;
    end
    candidate_beat++;
    if (candidate_beat == 1) begin
      candidates_started++;
      if (measure && candidates_started >= 4 && edge_count - first_beat_edge > worst_candidate_cycles)
        worst_candidate_cycles = edge_count - first_beat_edge;
      first_beat_edge = edge_count;
    end
    if (candidate_beat == 72) begin
      decision_due[decision_due_tail % 64] = edge_count;
      decision_due_tail++;
    end
    if (last) begin
      candidate_beat = 0;
      candidate_ends++;
      if (candidate_ends == window_candidates)
        framing = 1'b0;
    end
  endfunction

  // verdict accepted at the last edge, judged before a stream that ends at the same edge
  function automatic void verdict_judged();
    logic [4:0] tag;
    tag = crc_data[12:8];
    verdicts_accepted++;
    if ((edge_count - last_stream_end_edge < 2 && tag == stream_tag - 5'd1) || edge_count - last_timeout_edge < 8)
      report_error("bench scenario puts a verdict too close to a stream end or a verdict timeout");
    if (unanswered_count > 0 && unanswered_tag[unanswered_head % 64] == tag) begin
      if (crc_data[0]) begin
        verdicts_pass++;
        pass_entry = unanswered_entry[unanswered_head % 64];
        pass_tag = tag;
      end else begin
        verdicts_fail++;
      end
      unanswered_head++;
      unanswered_count--;
      verdict_timer = 0;
    end else begin
      verdicts_unasked++;
    end
    last_verdict_edge = edge_count;
  endfunction

  function automatic void verdict_timer_tick(input bit recorded);
    if (recorded || unanswered_count == 0)
      return;
    verdict_timer++;
    if (window_verdict_timeout != 0 && verdict_timer >= window_verdict_timeout) begin
      verdicts_missing += unanswered_count;
      unanswered_head += unanswered_count;
      unanswered_count = 0;
      verdict_timer = 0;
      timeout_events++;
      last_timeout_edge = edge_count;
      if (edge_count - last_stream_end_edge < 8 || edge_count - last_verdict_edge < 8)
        report_error("bench scenario puts a stream end or verdict too close to a verdict timeout");
    end
  endfunction

  function automatic void llr_beat_taken();
    int stream;
    logic [15:0] info;
    logic pass;
    stream = expected_stream_base + streams_seen;
    if (streams_seen >= expected_stream_count) begin
      report_error($sformatf("LLR beat of a stream that the model does not predict (stream %0d of %0d)",
                             streams_seen + 1, expected_stream_count));
      return;
    end
    info = stream_info_memory[stream];
    if (stream_word == 0 && window_ended)
      report_error($sformatf("stream %0d started after the window end", streams_seen));
    check_count++;
    if (held_tdata !== stream_memory[stream * STREAM_BEATS + stream_word])
      report_error($sformatf("stream %0d (tag %0d) beat %0d: expected %h, seen %h", streams_seen, stream_tag,
                             stream_word, stream_memory[stream * STREAM_BEATS + stream_word], held_tdata));
    if (held_tuser !== {stream_tag, info[2:0]})
      report_error($sformatf("stream %0d beat %0d tuser: expected entry %0d tag %0d, seen %h", streams_seen,
                             stream_word, info[2:0], stream_tag, held_tuser));
    if (held_tlast !== (stream_word == STREAM_BEATS - 1))
      report_error($sformatf("stream %0d beat %0d: tlast %b", streams_seen, stream_word, held_tlast));
    stream_word++;
    if (stream_word < STREAM_BEATS)
      return;

    stream_word = 0;
    last_stream_end_edge = edge_count;
    if (edge_count - last_timeout_edge < 8)
      report_error("bench scenario puts a stream end too close to a verdict timeout");
    unanswered_tag[(unanswered_head + unanswered_count) % 64] = stream_tag;
    unanswered_entry[(unanswered_head + unanswered_count) % 64] = info[2:0];
    unanswered_count++;

    pass = (pass_policy == PASS_MODEL) ? info[8] : 1'b0;
    if (streams_seen != drop_stream && !(drop_after_pass && decoder_passed)) begin
      decoder_tag[decoder_tail % 64] = stream_tag;
      decoder_pass[decoder_tail % 64] = pass;
      decoder_due[decoder_tail % 64] = edge_count + verdict_delay_least + random_below(verdict_delay_spread + 1);
      decoder_tail++;
      if (pass)
        decoder_passed = 1'b1;
    end
    streams_seen++;
    stream_tag++;
  endfunction

  function automatic void decision_seen();
    int decision;
    int tail;
    logic [31:0] expected;
    decision = expected_decision_base + decisions_seen;
    if (decision_due_head < decision_due_tail) begin
      // edges after the handshake edge of beat 72, up to the one that sets status_decision
      tail = edge_count - decision_due[decision_due_head % 64];
      if (measure && tail > worst_decision_cycles)
        worst_decision_cycles = tail;
      if (measure && tail < shortest_decision_cycles)
        shortest_decision_cycles = tail;
      decision_due_head++;
    end else begin
      report_error("status_decision without a candidate that reached beat 72");
    end
    if (decisions_seen >= expected_decision_count) begin
      report_error($sformatf("decision %0d not predicted (%0d expected)", decisions_seen + 1,
                             expected_decision_count));
    end else begin
      expected = decision_memory[decision];
      expect_equal($sformatf("decision %0d status_detected", decisions_seen), status_detected, expected[30]);
      expect_equal($sformatf("decision %0d status_hypothesis", decisions_seen), status_hypothesis,
                   expected[29:27]);
    end
    if (status_detected)
      detected_seen++;
    decisions_seen++;
    decision_edge = edge_count;
  endfunction

  function automatic void present_next_verdict();
    logic [4:0] tag;
    logic pass;
    if (inject_count > 0) begin
      tag = inject_tag;
      pass = inject_pass;
      inject_count--;
    end else if (decoder_head < decoder_tail && !hold_verdicts
                 && decoder_due[decoder_head % 64] <= edge_count) begin
      tag = decoder_tag[decoder_head % 64];
      pass = decoder_pass[decoder_head % 64];
      decoder_head++;
    end else begin
      crc_valid = 1'b0;
      crc_data = '0;
      return;
    end
    crc_valid = 1'b1;
    crc_data = {next_random()[2:0], tag, next_random()[6:0], pass};
  endfunction

  always @(negedge clk) begin
    bit recorded;

    // handshakes of the last edge
    recorded = 1'b0;
    if (re_taken)
      re_beat_taken();
    if (verdict_taken) begin
      int recorded_before;
      recorded_before = verdicts_pass + verdicts_fail;
      verdict_judged();
      recorded = (verdicts_pass + verdicts_fail) != recorded_before;
      crc_ready_after_verdict = 1;
    end
    if (llr_taken)
      llr_beat_taken();
    verdict_timer_tick(recorded);

    // the core runs on until its reset synchronizer has passed rst_n
    if (!rst_n)
      reset_edges++;
    else
      reset_edges = 0;

    // outputs after the last edge
    if (core_was_reset === 1'b1 && reset_edges <= 3) begin
      if (status_decision === 1'b1) begin
        decision_seen();
        last_detected = status_detected;
        last_hypothesis = status_hypothesis;
      end
    end
    if (rst_n && core_was_reset === 1'b1) begin
      if (llr_holding) begin
        check_count++;
        if (m_axis_llr_tvalid !== 1'b1 || m_axis_llr_tdata !== held_tdata || m_axis_llr_tuser !== held_tuser
            || m_axis_llr_tlast !== held_tlast)
          report_error("LLR output changed while tvalid was high and tready low");
      end
      if (status_decision !== 1'b1 && (status_detected !== last_detected || status_hypothesis !== last_hypothesis)) begin
        report_error("status_detected or status_hypothesis changed without a decision");
        last_detected = status_detected;
        last_hypothesis = status_hypothesis;
      end
      if (s_axis_re_tready === 1'b1 && status_busy !== 1'b1)
        report_error("s_axis_re_tready high while no window is active");
      // the verdict port is registered, so crc_ready can stay high for one more cycle
      if (crc_ready_after_verdict == 2 && crc_ready !== 1'b0 && !apb_in_reset)
        report_error("crc_ready still high two cycles after an accepted verdict");
      // a record needs at least a pclk period and the acknowledge's synchronizer to cross
      if (edge_count - last_verdict_edge inside {[1:7]} && crc_ready !== 1'b0 && !apb_in_reset
          && edge_count - presetn_low_edge > 64)
        report_error("crc_ready high again before the record of an accepted verdict can have crossed");
    end
    if (core_was_reset === 1'b1 && busy_before && status_busy === 1'b0) begin
      framing = 1'b0;
      waiting_mark = 1'b0;
      window_ended = 1'b1;
    end
    busy_before = status_busy === 1'b1;

    // core reset
    if (reset_edges >= 4) begin
      check_count++;
      if (s_axis_re_tready !== 1'b0 || m_axis_llr_tvalid !== 1'b0 || crc_ready !== 1'b0
          || status_busy !== 1'b0 || status_decision !== 1'b0 || status_detected !== 1'b0
          || status_hypothesis !== 3'b0)
        report_error($sformatf("outputs not low in core reset: tready %b llr_tvalid %b crc_ready %b status %b%b%b%b",
                               s_axis_re_tready, m_axis_llr_tvalid, crc_ready, status_busy,
                               status_decision, status_detected, status_hypothesis));
    end
    if (reset_edges >= 3) begin
      clear_scoreboard();
      stream_word = 0;
      stream_tag = '0;
      framing = 1'b0;
      waiting_mark = 1'b0;
      decoder_head = decoder_tail;
      llr_holding = 1'b0;
      last_detected = 1'b0;
      last_hypothesis = '0;
      core_was_reset = 1'b1;
      decision_due_head = decision_due_tail;
    end
    if (crc_ready_after_verdict > 0)
      crc_ready_after_verdict = (crc_ready_after_verdict == 2 || crc_ready === 1'b0) ? 0 : 2;
    if (presetn !== 1'b1)
      presetn_low_edge = edge_count;

    // inputs for the next edge
    if (re_taken || !s_axis_re_tvalid) begin
      if (re_taken && gap_permille > 0 && random_below(1000) < gap_permille)
        gap_left = 1 + random_below(gap_longest);
      if (gap_left > 0) begin
        gap_left--;
        s_axis_re_tvalid = 1'b0;
      end else if (queue_length() > 0) begin
        s_axis_re_tvalid = 1'b1;
        s_axis_re_tdata = queue_data[queue_head % QUEUE_SIZE];
        s_axis_re_tuser = queue_user[queue_head % QUEUE_SIZE];
        s_axis_re_tlast = queue_last[queue_head % QUEUE_SIZE];
      end else begin
        s_axis_re_tvalid = 1'b0;
      end
    end
    if (stall_permille > 0 && random_below(1000) < stall_permille)
      m_axis_llr_tready = 1'b0;
    else
      m_axis_llr_tready = random_below(1000) < ready_permille;
    if (verdict_taken || !crc_valid)
      present_next_verdict();
    if (flush_request) begin
      queue_head = queue_tail;
      s_axis_re_tvalid = 1'b0;
      gap_left = 0;
      flush_request = 1'b0;
    end

    // cycles that the input timer counts
    if (s_axis_re_tready === 1'b1 && !s_axis_re_tvalid && rst_n) begin
      idle_cycles++;
      idle_run++;
      if (idle_run > idle_longest)
        idle_longest = idle_run;
    end else begin
      idle_run = 0;
    end

    // handshakes at the next edge
    re_taken = s_axis_re_tvalid && s_axis_re_tready === 1'b1;
    llr_taken = m_axis_llr_tvalid === 1'b1 && m_axis_llr_tready && rst_n;
    verdict_taken = crc_valid && crc_ready === 1'b1;
    llr_holding = m_axis_llr_tvalid === 1'b1 && !m_axis_llr_tready && rst_n;
    held_tdata = m_axis_llr_tdata;
    held_tuser = m_axis_llr_tuser;
    held_tlast = m_axis_llr_tlast;
  end

  // APB reset checks
  int apb_reset_edges = 0;

  always @(negedge pclk) begin
    if (!presetn) begin
      apb_reset_edges++;
      if (apb_reset_edges >= 4) begin
        check_count++;
        if (irq !== 1'b0 || apb_pready !== 1'b0)
          report_error($sformatf("irq %b or apb_pready %b not low in APB reset", irq, apb_pready));
      end
    end else begin
      apb_reset_edges = 0;
    end
  end

  // first pclk edge with irq high since the monitor was cleared
  int irq_seen_edge = -1;

  always @(negedge pclk)
    if (irq === 1'b1 && irq_seen_edge < 0)
      irq_seen_edge = pclk_edge_count;

  // APB master
  // transfers run in this one process, so the simulator builds their code once instead of at every call
  localparam int EXPECT_ANY   = 0;
  localparam int EXPECT_OKAY  = 1;
  localparam int EXPECT_ERROR = 2;
  localparam int EXPECT_VALUE = 3;

  logic [31:0] apb_data;
  logic        apb_error;
  int          apb_waits;
  int          apb_access_edge;
  int          start_setup_edge = -1;

  bit          request_write;
  logic [11:0] request_address;
  logic [31:0] request_data;
  logic [3:0]  request_strobes;
  bit          request_aligned;
  bit          request_plain;
  int          request_wait_limit;
  int          request_expect;
  string       request_name;
  int          requests = 0;
  int          transfers = 0;
  realtime     transfer_end = -1.0;
  realtime     setup_time = -1.0;

  // the setup phase begins at the next falling pclk edge, or at once when aligned or right behind the last transfer
  always begin
    wait (requests != transfers);
    if (!request_aligned && $realtime != transfer_end)
      @(negedge pclk);
    setup_time = $realtime;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = request_write;
    apb_paddr = request_address;
    apb_pwdata = request_write ? request_data : next_random();
    apb_pstrb = request_write ? request_strobes : 4'b0;
    apb_pprot = next_random()[2:0];
    if (request_write && request_address == ADDRESS_CONTROL)
      start_setup_edge = edge_count;
    @(negedge pclk);
    apb_penable = 1'b1;
    apb_waits = 0;
    while (apb_pready !== 1'b1) begin
      @(negedge pclk);
      apb_waits++;
      if (apb_waits > request_wait_limit)
        fatal($sformatf("APB transfer at %h not ended after %0d pclk cycles", request_address, apb_waits));
    end
    apb_access_edge = pclk_edge_count;
    apb_data = apb_prdata;
    apb_error = apb_pslverr;
    @(posedge pclk);
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = next_random()[11:0];
    transfer_end = $realtime;

    check_count++;
    if ((request_write || apb_error) && apb_data !== 32'b0)
      report_error($sformatf("apb_prdata %h not zero on a write or an error at %h", apb_data, request_address));
    if (request_plain && apb_waits != 0)
      report_error($sformatf("access at %h took %0d wait cycles", request_address, apb_waits));
    if (request_expect == EXPECT_ERROR) begin
      check_count++;
      if (apb_error !== 1'b1)
        report_error($sformatf("%s of %h at %h ended without an error", request_write ? "write" : "read",
                               request_data, request_address));
    end else if (request_expect != EXPECT_ANY && apb_error !== 1'b0) begin
      report_error($sformatf("%s of %h at %h ended with an error", request_write ? "write" : "read",
                             request_data, request_address));
    end
    if (request_expect == EXPECT_VALUE)
      expect_equal(request_name, apb_data, request_data);
    transfers++;
  end

  task automatic apb_request(input bit write, input logic [11:0] address, input logic [31:0] data,
                             input logic [3:0] strobes, input bit aligned, input bit plain, input int wait_limit,
                             input int expectation, input string name);
    request_write = write;
    request_address = address;
    request_data = data;
    request_strobes = strobes;
    request_aligned = aligned;
    request_plain = plain;
    request_wait_limit = wait_limit;
    request_expect = expectation;
    request_name = name;
    requests++;
    wait (transfers == requests);
  endtask

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              input logic [3:0] strobes, input bit aligned, input int wait_limit);
    apb_request(write, address, data, strobes, aligned, 1'b0, wait_limit, EXPECT_ANY, "");
  endtask

  task automatic apb_plain(input bit write, input logic [11:0] address, input logic [31:0] data,
                           input logic [3:0] strobes);
    apb_request(write, address, data, strobes, 1'b0, 1'b1, 100, EXPECT_ANY, "");
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    apb_request(1'b1, address, data, 4'hF, 1'b0, 1'b1, 100, EXPECT_OKAY, "");
  endtask

  task automatic write_expect_error(input logic [11:0] address, input logic [31:0] data);
    apb_request(1'b1, address, data, 4'hF, 1'b0, 1'b1, 100, EXPECT_ERROR, "");
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    apb_request(1'b0, address, 32'b0, 4'b0, 1'b0, 1'b1, 100, EXPECT_OKAY, "");
    data = apb_data;
  endtask

  task automatic check_register(input string name, input logic [11:0] address, input logic [31:0] expected);
    apb_request(1'b0, address, expected, 4'b0, 1'b0, 1'b1, 100, EXPECT_VALUE, name);
  endtask

  task automatic read_expect_error(input logic [11:0] address);
    apb_request(1'b0, address, 32'b0, 4'b0, 1'b0, 1'b1, 100, EXPECT_ERROR, "");
  endtask

  task automatic pclk_cycles(input int count);
    repeat (count) @(negedge pclk);
  endtask

  task automatic clk_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // resets
  task automatic wait_core_idle();
    logic [31:0] value;
    for (int attempt = 0; attempt < 40; attempt++) begin
      read_register(ADDRESS_STATUS, value);
      if (value == 32'h0)
        return;
      pclk_cycles(4);
    end
    fatal($sformatf("STATUS still %h long after reset", value));
  endtask

  task automatic reset_both();
    rst_n = 1'b0;
    presetn = 1'b0;
    clk_cycles(12);
    pclk_cycles(6);
    @(negedge pclk);
    presetn = 1'b1;
    clk_cycles(3);
    rst_n = 1'b1;
    pclk_cycles(2);
  endtask

  task automatic core_reset_pulse(input int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    clk_cycles(cycles);
    rst_n = 1'b1;
  endtask

  // windows
  int window_reason = REASON_NONE;
  int current_window = 0;

  task automatic configure_window(input int window);
    write_register(ADDRESS_CELL_ID, window_field(window, FIELD_CELL_ID));
    write_register(ADDRESS_SEARCH, window_field(window, FIELD_SEARCH));
    write_register(ADDRESS_THRESHOLD, window_field(window, FIELD_THRESHOLD));
    write_register(ADDRESS_LLR_SHIFT, window_field(window, FIELD_LLR_SHIFT));
    write_register(ADDRESS_VERDICT_TIMEOUT, window_field(window, FIELD_VERDICT_TIMEOUT));
    write_register(ADDRESS_INPUT_TIMEOUT, window_field(window, FIELD_INPUT_TIMEOUT));
  endtask

  task automatic start_window_step(input int window);
    logic [31:0] search;
    current_window = window;
    configure_window(window);
    search = window_memory[window * WINDOW_WORDS + FIELD_SEARCH];
    @(negedge clk);
    expected_decision_base = window_field(window, FIELD_FIRST_DECISION);
    expected_decision_count = window_field(window, FIELD_DECISIONS);
    expected_stream_base = window_field(window, FIELD_FIRST_STREAM);
    expected_stream_count = window_field(window, FIELD_STREAMS);
    window_candidates = int'(search[4:0]);
    window_stop_on_pass = search[12];
    window_verdict_timeout = window_field(window, FIELD_VERDICT_TIMEOUT);
    clear_window_counts();
    clear_scoreboard();
    enqueue_window(window);
    waiting_mark = 1'b1;
    apb_transfer(1'b1, ADDRESS_CONTROL, 32'h1, 4'hF, 1'b0, 40);
    check_count++;
    if (apb_error !== 1'b0)
      report_error($sformatf("START of window %0d ended with an error", window));
  endtask

  task automatic wait_window_end_step(input int limit);
    int waited;
    waited = 0;
    @(negedge clk);
    while (status_busy === 1'b1) begin
      @(negedge clk);
      waited++;
      if (waited > limit)
        fatal($sformatf("window %0d still busy after %0d cycles (decisions %0d, streams %0d, unanswered %0d)",
                        current_window, limit, decisions_seen, streams_seen, unanswered_count));
    end
    // a stream in progress at the end finishes
    waited = 0;
    while (stream_word != 0 || decoder_head < decoder_tail || crc_valid) begin
      @(negedge clk);
      waited++;
      if (waited > 4000)
        fatal("stream or verdict still pending after the window end");
    end
    pclk_cycles(12);
  endtask

  // register checks after a window, full when it ran to its last candidate
  task automatic check_window_step(input int reason, input bit full, input bit check_irq);
    logic [31:0] value;
    logic [31:0] expected;
    logic [3:0] irq_expected;
    logic [3:0] irq_enable;
    int window;
    int decisions;
    window = current_window;
    decisions = decisions_seen;
    $display("window %0d: decisions %0d, streams %0d, pass %0d, fail %0d, unasked %0d, missing %0d, discarded beats %0d, idle input %0d (longest %0d)",
             window, decisions_seen, streams_seen, verdicts_pass, verdicts_fail, verdicts_unasked, verdicts_missing,
             beats_discarded, idle_cycles, idle_longest);
    if (full) begin
      expect_equal($sformatf("window %0d decisions", window), decisions_seen,
                   window_field(window, FIELD_DECISIONS));
      expect_equal($sformatf("window %0d streams", window), streams_seen, window_field(window, FIELD_STREAMS));
      expect_equal($sformatf("window %0d detected", window), detected_seen, window_field(window, FIELD_DETECTED));
    end
    check_register("STATUS after the window", ADDRESS_STATUS, 32'h0);
    read_register(ADDRESS_WINDOW, value);
    expect_equal($sformatf("window %0d WINDOW.REASON", window), value[1:0], reason);
    expect_equal($sformatf("window %0d WINDOW.DECISIONS", window), value[20:16], decisions);
    if (verdicts_pass == 1) begin
      expect_equal($sformatf("window %0d WINDOW.PASS_ENTRY", window), value[4:2], pass_entry);
      expect_equal($sformatf("window %0d WINDOW.PASS_TAG", window), value[9:5], pass_tag);
    end
    read_register(ADDRESS_COUNTS, value);
    expect_equal($sformatf("window %0d COUNTS.DETECTED", window), value[7:0], detected_seen);
    if (full)
      expect_equal($sformatf("window %0d COUNTS.MALFORMED", window), value[15:8],
                   window_field(window, FIELD_MALFORMED));
    expect_equal($sformatf("window %0d COUNTS.STREAMS", window), value[23:16], streams_seen);
    expect_equal($sformatf("window %0d COUNTS.UNASKED", window), value[31:24],
                 verdicts_unasked > 255 ? 255 : verdicts_unasked);
    read_register(ADDRESS_VERDICTS, value);
    expect_equal($sformatf("window %0d VERDICTS", window), value,
                 {8'b0, 8'(verdicts_missing), 8'(verdicts_fail), 8'(verdicts_pass)});
    for (int k = 0; k < 20; k++) begin
      read_register(ADDRESS_RESULT + 12'(4 * k), value);
      expected = k < decisions ? decision_memory[window_field(window, FIELD_FIRST_DECISION) + k] : 32'b0;
      expect_equal($sformatf("window %0d RESULT[%0d]", window, k), value, expected);
    end
    if (!check_irq)
      return;
    read_register(ADDRESS_IRQ_ENABLE, value);
    irq_enable = value[3:0];
    irq_expected = IRQ_WINDOW_DONE;
    if (decisions > 0)
      irq_expected |= IRQ_DECISION;
    if (verdicts_pass > 0)
      irq_expected |= IRQ_CRC_PASS;
    if (reason == REASON_INPUT_TIMEOUT || timeout_events > 0 || (full && window_field(window, FIELD_MALFORMED) > 0))
      irq_expected |= IRQ_ERROR;
    read_register(ADDRESS_IRQ_STATUS, value);
    expect_equal($sformatf("window %0d IRQ_STATUS", window), value, irq_expected);
    pclk_cycles(2);
    expect_equal("irq", irq, |(irq_expected & irq_enable));
    write_register(ADDRESS_IRQ_STATUS, 32'hF);
    check_register("IRQ_STATUS after clearing", ADDRESS_IRQ_STATUS, 32'h0);
    pclk_cycles(2);
    expect_equal("irq after clearing", irq, 1'b0);
  endtask

  // window steps run in this one process, for the same reason as the APB master
  localparam int STEP_START = 0;
  localparam int STEP_WAIT  = 1;
  localparam int STEP_CHECK = 2;

  int step_kind;
  int step_window;
  int step_limit;
  int step_reason;
  bit step_full;
  bit step_irq;
  int steps_requested = 0;
  int steps_done = 0;

  always begin
    wait (steps_requested != steps_done);
    case (step_kind)
      STEP_START: start_window_step(step_window);
      STEP_WAIT:  wait_window_end_step(step_limit);
      default:    check_window_step(step_reason, step_full, step_irq);
    endcase
    steps_done++;
  end

  task automatic run_step(input int kind);
    step_kind = kind;
    steps_requested++;
    wait (steps_done == steps_requested);
  endtask

  task automatic start_window(input int window);
    step_window = window;
    run_step(STEP_START);
  endtask

  task automatic wait_window_end(input int limit);
    step_limit = limit;
    run_step(STEP_WAIT);
  endtask

  task automatic check_window(input int reason, input bit full, input bit check_irq);
    step_reason = reason;
    step_full = full;
    step_irq = check_irq;
    run_step(STEP_CHECK);
  endtask

  task automatic run_window(input int window, input int limit);
    start_window(window);
    wait_window_end(limit);
    check_window(REASON_DONE, 1'b1, 1'b1);
  endtask

  task automatic decoder_defaults();
    gap_permille = 0;
    ready_permille = 1000;
    stall_permille = 0;
    pass_policy = PASS_MODEL;
    hold_verdicts = 1'b0;
    drop_stream = -1;
    drop_after_pass = 1'b0;
    verdict_delay_least = 3;
    verdict_delay_spread = 12;
  endtask

  task automatic load_cases();
    $readmemh("tests/cases/beats.hex", beat_memory);
    $readmemh("tests/cases/candidates.hex", candidate_memory);
    $readmemh("tests/cases/windows.hex", window_memory);
    $readmemh("tests/cases/decisions.hex", decision_memory);
    $readmemh("tests/cases/streams.hex", stream_memory);
    $readmemh("tests/cases/stream_info.hex", stream_info_memory);
    if (window_memory[WINDOW_WORDS * WINDOW_VERDICT_AT_START + FIELD_CELL_ID] !== 32'd324)
      fatal("case files do not match this bench");
  endtask

  // tests
  task automatic test_workload();
    reset_both();
    wait_core_idle();
    write_register(ADDRESS_IRQ_ENABLE, 32'hF);
    measure = 1'b1;
    for (int window = WINDOW_WORKLOAD; window < WINDOW_WORKLOAD + 3; window++) begin
      start_window(window);
      if (window == WINDOW_WORKLOAD) begin
        // first record within 8 pclk cycles of its decision, one cycle of slack for the crossing
        realtime decided;
        logic [31:0] value;
        wait (decisions_seen == 1);
        decided = $realtime;
        while ($realtime < decided + 32.0)
          @(negedge pclk);
        apb_transfer(1'b0, ADDRESS_RESULT, 32'b0, 4'b0, 1'b1, 0);
        expect_equal("RESULT[0] 8 pclk cycles after the decision", apb_data,
                     decision_memory[window_field(window, FIELD_FIRST_DECISION)]);
      end
      wait_window_end(40000);
      check_window(REASON_DONE, 1'b1, 1'b1);
    end
    measure = 1'b0;
    $display("FIGURE candidate_cycles %0d", worst_candidate_cycles);
    $display("FIGURE decision_cycles %0d", worst_decision_cycles);

    // the shortest tail has met no contention
    $display("decision tail at %0d segments: %0d to %0d cycles, %0d planned", ssbs_pkg::SEGMENTS,
             shortest_decision_cycles, worst_decision_cycles, DECISION_TAIL);
    check_count++;
    if (shortest_decision_cycles > DECISION_TAIL)
      report_error($sformatf("decision tail without contention %0d cycles, the sizing gives %0d at %0d segments",
                             shortest_decision_cycles, DECISION_TAIL, ssbs_pkg::SEGMENTS));
  endtask

  task automatic test_combining();
    reset_both();
    wait_core_idle();
    for (int window = WINDOW_COMBINING; window < WINDOW_COMBINING + 5; window++) begin
      decoder_defaults();
      gap_permille = 100;
      gap_longest = 6;
      ready_permille = 800;
      run_window(window, 20000);
    end
    decoder_defaults();
    run_window(WINDOW_FLAT_CHANNEL, 20000);
  endtask

  task automatic test_decoder();
    logic [31:0] value;
    reset_both();
    wait_core_idle();
    write_register(ADDRESS_IRQ_ENABLE, 32'h4);

    // random backpressure with long stalls and unasked verdicts between streams
    decoder_defaults();
    ready_permille = 450;
    stall_permille = 20;
    gap_permille = 50;
    gap_longest = 20;
    start_window(WINDOW_BACKPRESSURE);
    for (int stream = 1; stream <= 6; stream += 2) begin
      wait (streams_seen >= stream && unanswered_count == 0);
      clk_cycles(10);
      inject_tag = stream_tag + 5'd16;
      inject_pass = 1'b1;
      inject_count = 2;
    end
    wait_window_end(30000);
    check_window(REASON_DONE, 1'b1, 1'b1);

    // a slow decoder at Q = 1, so occasions are combined into the entry that is being streamed
    decoder_defaults();
    ready_permille = 200;
    run_window(WINDOW_COMBINING, 40000);

    // a missing verdict ends in the verdict timeout, and the next verdict is unasked
    decoder_defaults();
    drop_stream = 1;
    pass_policy = PASS_NEVER;
    start_window(WINDOW_MISSING_VERDICT);
    wait_window_end(20000);
    expect_equal("missing verdicts", verdicts_missing, 2);
    expect_equal("unasked verdicts", verdicts_unasked, 1);
    check_window(REASON_DONE, 1'b1, 1'b1);

    // the last verdict of a window arrives after the next START and is never credited
    decoder_defaults();
    pass_policy = PASS_NEVER;
    drop_stream = 1;
    start_window(WINDOW_LATE_FIRST);
    wait_window_end(20000);
    check_window(REASON_DONE, 1'b1, 1'b1);
    begin
      logic [4:0] late_tag;
      late_tag = stream_tag - 5'd1;
      decoder_defaults();
      pass_policy = PASS_NEVER;
      verdict_delay_least = 80;
      start_window(WINDOW_LATE_SECOND);
      clk_cycles(30);
      inject_tag = late_tag;
      inject_pass = 1'b1;
      inject_count = 1;
      wait (streams_seen == 1);
      clk_cycles(10);
      check_count++;
      if (unanswered_count != 1)
        report_error("late verdict scenario lost its unanswered stream");
      inject_count = 1;
      wait_window_end(20000);
      expect_equal("late verdicts unasked", verdicts_unasked, 2);
      check_window(REASON_DONE, 1'b1, 1'b1);
    end

    // held verdicts offered back to back, a pass among them
    decoder_defaults();
    hold_verdicts = 1'b1;
    start_window(WINDOW_BACK_TO_BACK);
    wait (streams_seen == 4);
    clk_cycles(5);
    for (int k = 0; k < 4; k++)
      decoder_pass[(decoder_head + k) % 64] = (k == 1);
    hold_verdicts = 1'b0;
    wait (verdicts_accepted > 0 && unanswered_count == 0);
    pclk_cycles(10);
    check_register("VERDICTS after back-to-back verdicts", ADDRESS_VERDICTS, 32'h0000_0301);
    read_register(ADDRESS_IRQ_STATUS, value);
    expect_equal("CRC_PASS after back-to-back verdicts", value[2], 1'b1);
    wait_window_end(20000);
    check_window(REASON_DONE, 1'b1, 1'b1);

    // unasked verdicts saturate their counter, offered back to back while the APB side is in reset
    @(negedge pclk);
    presetn = 1'b0;
    apb_in_reset = 1'b1;
    pclk_cycles(4);
    inject_tag = 5'd9;
    inject_pass = 1'b0;
    begin
      int offered;
      offered = edge_count;
      inject_count = 261;
      wait (inject_count == 0);
      wait (!crc_valid);
      // each verdict waits a few cycles in the core but never for a record crossing
      check_count++;
      if (edge_count - offered > 8 * 261)
        report_error($sformatf("261 verdicts took %0d clk cycles while the APB side was in reset",
                               edge_count - offered));
    end
    @(negedge pclk);
    presetn = 1'b1;
    apb_in_reset = 1'b0;
    pclk_cycles(4);
    wait_core_idle();
    inject_count = 1;
    wait (inject_count == 0);
    wait (!crc_valid);
    pclk_cycles(16);
    read_register(ADDRESS_COUNTS, value);
    expect_equal("COUNTS.UNASKED saturates", value[31:24], 8'd255);
  endtask

  task automatic test_malformed();
    reset_both();
    wait_core_idle();
    write_register(ADDRESS_IRQ_ENABLE, 32'h8);
    decoder_defaults();
    gap_permille = 30;
    gap_longest = 4;
    start_window(WINDOW_MALFORMED);
    wait_window_end(30000);
    check_window(REASON_DONE, 1'b1, 1'b1);

    // a last candidate without tlast leaves the window to its input timeout
    decoder_defaults();
    start_window(WINDOW_MISSING_TLAST);
    wait_window_end(30000);
    check_window(REASON_INPUT_TIMEOUT, 1'b1, 1'b1);

    decoder_defaults();
    start_window(WINDOW_INPUT_TIMEOUT);
    wait_window_end(30000);
    check_window(REASON_INPUT_TIMEOUT, 1'b1, 1'b1);

    // the input timer restarts at every beat
    decoder_defaults();
    gap_permille = 40;
    gap_longest = 150;
    run_window(WINDOW_GAPPED_INPUT, 30000);

    // the input timeout cuts off a candidate before its decision, which is neither malformed nor decided
    decoder_defaults();
    start_window(WINDOW_CUT_OFF);
    wait_window_end(20000);
    check_window(REASON_INPUT_TIMEOUT, 1'b1, 1'b1);

    // twenty one-beat candidates, the most that MALFORMED can count in a window
    decoder_defaults();
    run_window(WINDOW_MALFORMED_LIMIT, 20000);
  endtask

  task automatic test_registers();
    logic [31:0] value;

    // first access after the APB reset sees the reset values
    rst_n = 1'b0;
    presetn = 1'b0;
    clk_cycles(12);
    pclk_cycles(6);
    rst_n = 1'b1;
    clk_cycles(20);
    @(negedge pclk);
    presetn = 1'b1;
    apb_transfer(1'b0, ADDRESS_STATUS, 32'b0, 4'b0, 1'b1, 10);
    expect_equal("STATUS in the first access after the APB reset", apb_data, 32'h3);
    check_register("ID", ADDRESS_ID, 32'h5353_4201);
    check_register("ID, low address bits ignored", ADDRESS_ID | 12'h3, 32'h5353_4201);
    wait_core_idle();
    check_register("CONTROL", ADDRESS_CONTROL, 32'h0);
    check_register("CELL_ID", ADDRESS_CELL_ID, 32'h0);
    check_register("SEARCH", ADDRESS_SEARCH, 32'h14);
    check_register("THRESHOLD", ADDRESS_THRESHOLD, 32'h0);
    check_register("LLR_SHIFT", ADDRESS_LLR_SHIFT, 32'hE);
    check_register("VERDICT_TIMEOUT", ADDRESS_VERDICT_TIMEOUT, 32'h0);
    check_register("INPUT_TIMEOUT", ADDRESS_INPUT_TIMEOUT, 32'h0);
    check_register("IRQ_STATUS", ADDRESS_IRQ_STATUS, 32'h0);
    check_register("IRQ_ENABLE", ADDRESS_IRQ_ENABLE, 32'h0);
    check_register("WINDOW", ADDRESS_WINDOW, 32'h0);
    check_register("COUNTS", ADDRESS_COUNTS, 32'h0);
    check_register("VERDICTS", ADDRESS_VERDICTS, 32'h0);
    for (int k = 0; k < 20; k++)
      check_register($sformatf("RESULT[%0d]", k), ADDRESS_RESULT + 12'(4 * k), 32'h0);

    // writes, strobes and unimplemented bits
    write_register(ADDRESS_CELL_ID, 32'd1007);
    check_register("CELL_ID 1007", ADDRESS_CELL_ID, 32'd1007);
    write_expect_error(ADDRESS_CELL_ID, 32'd1008);
    check_register("CELL_ID after 1008", ADDRESS_CELL_ID, 32'd1007);
    write_expect_error(ADDRESS_SEARCH, 32'h0000_1300);
    write_expect_error(ADDRESS_SEARCH, 32'h0000_0015);
    write_register(ADDRESS_SEARCH, 32'hFFFF_F314);
    check_register("SEARCH", ADDRESS_SEARCH, 32'h0000_1314);
    write_register(ADDRESS_THRESHOLD, 32'hFFFF_FFFF);
    apb_plain(1'b1, ADDRESS_THRESHOLD, 32'h1234_5678, 4'b0101);
    expect_equal("strobed write error", apb_error, 1'b0);
    check_register("THRESHOLD after a strobed write", ADDRESS_THRESHOLD, 32'hFF34_FF78);
    write_register(ADDRESS_LLR_SHIFT, 32'hFFFF_FFE5);
    check_register("LLR_SHIFT", ADDRESS_LLR_SHIFT, 32'h5);
    write_register(ADDRESS_VERDICT_TIMEOUT, 32'hFFFF_FFFF);
    check_register("VERDICT_TIMEOUT", ADDRESS_VERDICT_TIMEOUT, 32'h00FF_FFFF);
    write_register(ADDRESS_INPUT_TIMEOUT, 32'hFEDC_BA98);
    check_register("INPUT_TIMEOUT", ADDRESS_INPUT_TIMEOUT, 32'h00DC_BA98);
    write_register(ADDRESS_IRQ_ENABLE, 32'hFFFF_FFFF);
    check_register("IRQ_ENABLE", ADDRESS_IRQ_ENABLE, 32'hF);

    // read-only and unmapped addresses
    write_expect_error(ADDRESS_ID, 32'h0);
    write_expect_error(ADDRESS_STATUS, 32'h0);
    write_expect_error(ADDRESS_WINDOW, 32'hFFFF_FFFF);
    write_expect_error(ADDRESS_COUNTS, 32'hFFFF_FFFF);
    write_expect_error(ADDRESS_VERDICTS, 32'hFFFF_FFFF);
    write_expect_error(ADDRESS_RESULT + 12'h00C, 32'hFFFF_FFFF);
    check_register("ID after a write", ADDRESS_ID, 32'h5353_4201);
    check_register("RESULT[3] after a write", ADDRESS_RESULT + 12'h00C, 32'h0);
    begin
      logic [11:0] unmapped [9];
      unmapped = '{12'h00C, 12'h028, 12'h02C, 12'h038, 12'h04C, 12'h0FC, 12'h150, 12'h800, 12'hFFC};
      foreach (unmapped[k]) begin
        read_expect_error(unmapped[k]);
        write_expect_error(unmapped[k], 32'hFFFF_FFFF);
      end
    end
    check_register("CELL_ID after unmapped writes", ADDRESS_CELL_ID, 32'd1007);

    // START with its byte strobe off, or a write of 0, starts nothing
    apb_plain(1'b1, ADDRESS_CONTROL, 32'h1, 4'b1110);
    expect_equal("strobed START error", apb_error, 1'b0);
    write_register(ADDRESS_CONTROL, 32'hFFFF_FFFE);
    pclk_cycles(10);
    check_register("STATUS after writes without START", ADDRESS_STATUS, 32'h0);
    expect_equal("status_busy after writes without START", status_busy, 1'b0);

    // undetected candidates with only WINDOW_DONE enabled
    write_register(ADDRESS_IRQ_ENABLE, 32'h2);
    decoder_defaults();
    pass_policy = PASS_NEVER;
    start_window(WINDOW_UNDETECTED);

    // configuration is locked while the window runs
    write_expect_error(ADDRESS_CELL_ID, 32'd5);
    write_expect_error(ADDRESS_SEARCH, 32'h14);
    write_expect_error(ADDRESS_THRESHOLD, 32'h0);
    write_expect_error(ADDRESS_LLR_SHIFT, 32'h3);
    write_expect_error(ADDRESS_VERDICT_TIMEOUT, 32'h0);
    write_expect_error(ADDRESS_INPUT_TIMEOUT, 32'h10);
    write_expect_error(ADDRESS_CONTROL, 32'h1);
    check_register("STATUS in a window", ADDRESS_STATUS, 32'h1);
    check_register("CELL_ID in a window", ADDRESS_CELL_ID, window_field(WINDOW_UNDETECTED, FIELD_CELL_ID));
    check_register("THRESHOLD in a window", ADDRESS_THRESHOLD, window_field(WINDOW_UNDETECTED, FIELD_THRESHOLD));
    check_register("WINDOW in a window", ADDRESS_WINDOW, 32'h0);
    wait_window_end(30000);
    check_window(REASON_DONE, 1'b1, 1'b0);
    read_register(ADDRESS_IRQ_STATUS, value);
    expect_equal("IRQ_STATUS after the window", value, 32'h3);
    expect_equal("irq with WINDOW_DONE enabled", irq, 1'b1);
    apb_plain(1'b1, ADDRESS_IRQ_STATUS, 32'h2, 4'b1110);
    check_register("IRQ_STATUS after a strobed clear", ADDRESS_IRQ_STATUS, 32'h3);
    write_register(ADDRESS_IRQ_STATUS, 32'h2);
    check_register("IRQ_STATUS after clearing WINDOW_DONE", ADDRESS_IRQ_STATUS, 32'h1);
    pclk_cycles(2);
    expect_equal("irq with DECISION only", irq, 1'b0);
    write_register(ADDRESS_IRQ_ENABLE, 32'h1);
    pclk_cycles(2);
    expect_equal("irq with DECISION enabled", irq, 1'b1);
    write_register(ADDRESS_IRQ_STATUS, 32'h2);
    check_register("IRQ_STATUS after clearing it again", ADDRESS_IRQ_STATUS, 32'h1);
    write_register(ADDRESS_IRQ_STATUS, 32'h1);
    pclk_cycles(2);
    expect_equal("irq after clearing DECISION", irq, 1'b0);

    // limits of detection and of the LLRs
    decoder_defaults();
    run_window(WINDOW_SATURATION, 20000);
    run_window(WINDOW_SHIFT_31_DETECTED, 20000);

    // receiver indices one off around multiples of eight, with each decision's event met by a clearing write
    decision_event_and_clear();

    // a pass ends the window early, and its leftovers wait for the next window's mark
    decoder_defaults();
    drop_after_pass = 1'b1;
    start_window(WINDOW_STOP_ON_PASS);
    wait_window_end(40000);
    check_count++;
    if (queue_length() == 0)
      report_error("stop on pass left no beats for the next window");
    expect_equal("passes before the stop", verdicts_pass, 1);
    check_window(REASON_PASS, 1'b0, 1'b1);
    decoder_defaults();
    start_window(WINDOW_AFTER_STOP);
    wait_window_end(40000);
    check_count++;
    if (beats_discarded == 0)
      report_error("no leftover beat was discarded at the start");
    check_window(REASON_DONE, 1'b1, 1'b1);

    configuration_at_start();
  endtask

  // window without beats, ended by the input timer at the sampled INPUT_TIMEOUT
  task automatic timeout_window_end(input int timeout, input string what);
    logic [31:0] value;
    int waited;
    waited = 0;
    @(negedge clk);
    while (status_busy === 1'b1) begin
      @(negedge clk);
      waited++;
      if (waited > timeout + 400)
        fatal($sformatf("%s: window still busy %0d cycles after START, INPUT_TIMEOUT %0d", what, waited, timeout));
    end
    $display("%s: idle input %0d cycles, INPUT_TIMEOUT %0d", what, idle_longest, timeout);
    check_count++;
    if (idle_longest < timeout || idle_longest > timeout + 4)
      report_error($sformatf("%s: window ended after %0d idle input cycles, INPUT_TIMEOUT %0d", what, idle_longest,
                             timeout));
    wait_core_idle();
    read_register(ADDRESS_WINDOW, value);
    expect_equal($sformatf("%s: WINDOW.REASON", what), value[1:0], REASON_INPUT_TIMEOUT);
  endtask

  task automatic start_timeout_window(input int timeout, input string what);
    write_register(ADDRESS_INPUT_TIMEOUT, timeout);
    clear_window_counts();
    apb_transfer(1'b1, ADDRESS_CONTROL, 32'h1, 4'hF, 1'b0, 40);
    expect_equal($sformatf("%s: START error", what), apb_error, 1'b0);
    timeout_window_end(timeout, what);
  endtask

  // configuration writes right ahead of and right behind a START
  task automatic configuration_at_start();
    realtime write_end;
    realtime start_end;
    flush_request = 1'b1;
    write_register(ADDRESS_IRQ_ENABLE, 32'h0);
    start_timeout_window(300, "window before the writes around START");

    write_register(ADDRESS_INPUT_TIMEOUT, 32'd60);
    write_end = transfer_end;
    clear_window_counts();
    apb_transfer(1'b1, ADDRESS_CONTROL, 32'h1, 4'hF, 1'b0, 40);
    expect_equal("START right behind a configuration write", apb_error, 1'b0);
    start_end = transfer_end;
    check_count++;
    if (setup_time != write_end)
      report_error("START setup phase not right behind the configuration write");
    write_expect_error(ADDRESS_INPUT_TIMEOUT, 32'd500);
    check_count++;
    if (setup_time != start_end)
      report_error("configuration write not right behind the START");
    check_register("INPUT_TIMEOUT after a write behind START", ADDRESS_INPUT_TIMEOUT, 32'd60);
    timeout_window_end(60, "window started right behind a configuration write");
  endtask

  // APB resets swept across the core's take of a START, where the window keeps the sampled configuration
  task automatic apb_reset_at_start();
    int setup_before;
    int windows;
    windows = 0;
    reset_both();
    wait_core_idle();
    flush_request = 1'b1;
    for (int offset = 0; offset < 3; offset++) begin
      start_timeout_window(60, "window ahead of the APB reset");
      write_register(ADDRESS_INPUT_TIMEOUT, 32'd150);
      clear_window_counts();
      setup_before = start_setup_edge;
      fork
        apb_transfer(1'b1, ADDRESS_CONTROL, 32'h1, 4'hF, 1'b0, 40);
        begin
          wait (start_setup_edge != setup_before);
          pclk_cycles(offset);
          presetn = 1'b0;
          apb_in_reset = 1'b1;
          pclk_cycles(6);
          presetn = 1'b1;
        end
      join
      apb_in_reset = 1'b0;
      if (status_busy === 1'b1) begin
        $display("APB reset %0d pclk cycles into the START: window running", offset);
        windows++;
        timeout_window_end(150, $sformatf("window with an APB reset %0d pclk cycles into its START", offset));
      end else begin
        $display("APB reset %0d pclk cycles into the START: no window", offset);
        wait_core_idle();
      end
    end
    check_count++;
    if (windows == 0)
      report_error("no APB reset fell after the core had taken its START");
  endtask

  task automatic test_resets();
    logic [31:0] value;
    int accepted_at_reset;
    int records_after = 0;
    int records_before = 0;
    int decided;
    int reset_delays [9] = '{14, 16, 17, 18, 19, 20, 22, 28, 40};
    int decisions_at_reset;
    int decisions_after_reset;
    reset_both();
    wait_core_idle();
    write_register(ADDRESS_IRQ_ENABLE, 32'hF);

    // core reset in mid-stream, with a verdict and a beat offered across it
    decoder_defaults();
    gap_permille = 20;
    gap_longest = 3;
    start_window(WINDOW_RESET_CUT);
    wait (streams_seen == 3 && stream_word == 40);
    @(negedge clk);
    rst_n = 1'b0;
    clk_cycles(4);
    wait (!crc_valid);
    verdicts_unasked = 0;
    verdicts_accepted = 0;
    inject_tag = 5'd0;
    inject_pass = 1'b1;
    inject_count = 1;
    pclk_cycles(4);
    read_register(ADDRESS_STATUS, value);
    expect_equal("STATUS.CORE_RESET in core reset", value[1], 1'b1);
    write_expect_error(ADDRESS_CONTROL, 32'h1);
    check_register("CELL_ID in core reset", ADDRESS_CELL_ID, window_field(WINDOW_RESET_CUT, FIELD_CELL_ID));
    check_count++;
    if (!crc_valid || !s_axis_re_tvalid)
      report_error("bench did not hold a verdict and a beat across the core reset");
    @(negedge clk);
    rst_n = 1'b1;
    apb_transfer(1'b0, ADDRESS_SEARCH, 32'b0, 4'b0, 1'b0, 10);
    expect_equal("SEARCH kept over the core reset", apb_data, window_field(WINDOW_RESET_CUT, FIELD_SEARCH));
    begin
      int waited;
      waited = 0;
      while (verdicts_accepted == 0) begin
        @(negedge clk);
        waited++;
        if (waited > 100)
          fatal("verdict offered over the core reset not taken after it");
      end
    end
    expect_equal("stale verdict unasked", verdicts_unasked, 1);
    clk_cycles(40);
    check_count++;
    if (re_taken || beats_discarded != 0)
      report_error("RE beat accepted after the core reset with no window");
    wait_core_idle();
    read_register(ADDRESS_IRQ_STATUS, value);
    expect_equal("CRC_PASS after the stale verdict", value[2], 1'b0);
    write_register(ADDRESS_IRQ_STATUS, 32'hF);

    // the first window after the reset starts from fresh entries and tag 0
    decoder_defaults();
    pass_policy = PASS_NEVER;
    run_window(WINDOW_AFTER_RESET, 20000);

    // core reset while the start handshake waits for the core
    @(negedge pclk);
    #1.0;
    rst_n = 1'b0;
    apb_transfer(1'b1, ADDRESS_CONTROL, 32'h1, 4'hF, 1'b0, 40);
    expect_equal("START after rst_n fell", apb_error, 1'b1);
    clk_cycles(8);
    rst_n = 1'b1;
    wait_core_idle();
    expect_equal("status_busy after a failed START", status_busy, 1'b0);

    // core resets swept across the second decision and its record crossing
    foreach (reset_delays[sweep]) begin
      decoder_defaults();
      start_window(WINDOW_RESET_RECORDS);
      wait (decision_due_tail == 2);
      clk_cycles(reset_delays[sweep]);
      core_reset_pulse(6);
      decided = decisions_seen;
      flush_request = 1'b1;
      wait_core_idle();
      for (int k = 0; k < 20; k++) begin
        logic [31:0] expected;
        read_register(ADDRESS_RESULT + 12'(4 * k), value);
        expected = decision_memory[window_field(WINDOW_RESET_RECORDS, FIELD_FIRST_DECISION) + k];
        check_count++;
        if (k < 1 && value !== expected)
          report_error($sformatf("RESULT[%0d] after a core reset: %h, expected %h", k, value, expected));
        if (k == 1 && (value !== 32'h0 && (value !== expected || decided < 2)))
          report_error($sformatf("RESULT[1] after a core reset %0d cycles after beat 72: %h, expected %h or 0",
                                 reset_delays[sweep], value, expected));
        if (k > 1 && value !== 32'h0)
          report_error($sformatf("RESULT[%0d] set after a core reset: %h", k, value));
        if (k == 1) begin
          $display("core reset %0d cycles after beat 72: decision %s, RESULT[1] %s", reset_delays[sweep],
                   decided >= 2 ? "made" : "not made", value === expected ? "recorded" : "empty");
          if (decided >= 2)
            records_after++;
          else
            records_before++;
        end
      end
      write_register(ADDRESS_IRQ_STATUS, 32'hF);
    end
    check_count++;
    if (records_after == 0 || records_before == 0)
      report_error("core resets did not fall on both sides of the decision");

    // APB reset in mid-window, where the core goes on and the first access sees reset values
    decoder_defaults();
    start_window(WINDOW_APB_RESET);
    wait (streams_seen == 2 && stream_word == 100);
    @(negedge pclk);
    presetn = 1'b0;
    apb_in_reset = 1'b1;
    accepted_at_reset = verdicts_accepted;
    decisions_at_reset = decisions_seen;
    pclk_cycles(12);
    check_count++;
    if (verdicts_accepted == accepted_at_reset)
      report_error("no verdict accepted while the APB side was in reset");
    presetn = 1'b1;
    apb_transfer(1'b1, ADDRESS_THRESHOLD, 32'h5, 4'hF, 1'b1, 10);
    expect_equal("configuration write in the first access after the APB reset", apb_error, 1'b1);
    apb_in_reset = 1'b0;
    check_register("SEARCH after the APB reset", ADDRESS_SEARCH, 32'h14);
    check_register("THRESHOLD after the APB reset", ADDRESS_THRESHOLD, 32'h0);
    write_expect_error(ADDRESS_CONTROL, 32'h1);
    pclk_cycles(10);
    decisions_after_reset = decisions_seen;
    begin
      wait_window_end(30000);
      expect_equal("decisions in the window with the APB reset", decisions_seen,
                   window_field(WINDOW_APB_RESET, FIELD_DECISIONS));
      expect_equal("streams in the window with the APB reset", streams_seen,
                   window_field(WINDOW_APB_RESET, FIELD_STREAMS));
      check_register("STATUS after the window with the APB reset", ADDRESS_STATUS, 32'h0);
      read_register(ADDRESS_WINDOW, value);
      expect_equal("WINDOW.REASON after the APB reset", value[1:0], REASON_INPUT_TIMEOUT);
      check_count++;
      if (idle_longest < window_field(WINDOW_APB_RESET, FIELD_INPUT_TIMEOUT))
        report_error("window with the APB reset ended before its sampled input timeout");
      for (int k = 0; k < decisions_at_reset; k++)
        check_register($sformatf("RESULT[%0d] cleared by the APB reset", k), ADDRESS_RESULT + 12'(4 * k), 32'h0);
      for (int k = decisions_after_reset; k < decisions_seen; k++)
        check_register($sformatf("RESULT[%0d] after the APB reset", k), ADDRESS_RESULT + 12'(4 * k),
                       decision_memory[window_field(WINDOW_APB_RESET, FIELD_FIRST_DECISION) + k]);
    end

    apb_reset_at_start();
  endtask

  // IRQ_STATUS.DECISION set by a record and cleared by a write of 1, swept around the record's pclk edge
  task automatic decision_event_and_clear();
    logic [31:0] value;
    int lead;
    int decided;
    int target;
    int landed;
    int access;
    int same_cycle;
    int cycle_before;
    lead = -1;
    same_cycle = 0;
    cycle_before = 0;
    write_register(ADDRESS_IRQ_ENABLE, IRQ_DECISION);
    write_register(ADDRESS_IRQ_STATUS, 32'hF);
    decoder_defaults();
    start_window(WINDOW_NEAR_EIGHT);
    for (int trial = 0; trial < window_field(WINDOW_NEAR_EIGHT, FIELD_DECISIONS); trial++) begin
      irq_seen_edge = -1;
      wait (decisions_seen == trial + 1);
      decided = pclk_edge_count;

      // the write ends on the record's edge in even trials and one edge after it in odd ones
      target = lead < 0 ? decided + 12 : decided + lead - 1 + trial % 2;
      do
        @(negedge pclk);
      while (pclk_edge_count < target - 1);
      apb_request(1'b1, ADDRESS_IRQ_STATUS, IRQ_DECISION, 4'hF, 1'b1, 1'b1, 100, EXPECT_OKAY, "");
      access = apb_access_edge;
      pclk_cycles(20);
      check_register($sformatf("RESULT[%0d] in the clearing sweep", trial), ADDRESS_RESULT + 12'(4 * trial),
                     decision_memory[window_field(WINDOW_NEAR_EIGHT, FIELD_FIRST_DECISION) + trial]);
      read_register(ADDRESS_IRQ_STATUS, value);

      // irq is registered, so it rises one edge after the event sets the bit
      check_count++;
      if (irq_seen_edge < 0) begin
        report_error(value[0] ? "irq not raised by IRQ_STATUS.DECISION"
                              : "DECISION event lost to a write of 1 in its own pclk cycle");
      end else begin
        landed = irq_seen_edge - 1;
        expect_equal($sformatf("IRQ_STATUS.DECISION with the event %0d edges after the write's access phase began",
                               landed - access), value[0], landed > access);
        if (landed == access + 1)
          same_cycle++;
        if (landed == access)
          cycle_before++;
        lead = landed - decided;
      end
      write_register(ADDRESS_IRQ_STATUS, IRQ_DECISION);
      pclk_cycles(2);
      expect_equal("irq after clearing DECISION", irq, 1'b0);
    end
    wait_window_end(20000);
    check_window(REASON_DONE, 1'b1, 1'b0);
    write_register(ADDRESS_IRQ_STATUS, 32'hF);
    $display("clearing sweep: %0d writes in the event's pclk cycle, %0d in the cycle before", same_cycle,
             cycle_before);
    check_count++;
    if (same_cycle == 0 || cycle_before == 0)
      report_error("clearing sweep missed the event's pclk cycle or the cycle before it");
  endtask

  // START attempts back to back while a window ends, shifted by one pclk cycle each time
  task automatic start_at_window_end();
    logic [31:0] value;
    int attempts;
    int refused;
    write_register(ADDRESS_IRQ_ENABLE, 32'h0);
    decoder_defaults();
    start_window(WINDOW_SHIFT_31);
    for (int trial = 0; trial < 3; trial++) begin
      attempts = 0;
      refused = 0;
      wait (candidate_ends == window_candidates);
      fork
        begin
          pclk_cycles(1 + trial);
          do begin
            apb_transfer(1'b1, ADDRESS_CONTROL, 32'h1, 4'hF, 1'b1, 40);
            attempts++;
            refused += int'(apb_error);
          end while (apb_error === 1'b1 && attempts < 40);
        end

        // the same window again, since no configuration can be written while BUSY is set
        begin
          @(negedge clk);
          while (status_busy === 1'b1)
            @(negedge clk);
          @(negedge clk);
          expect_equal($sformatf("decisions before START attempts %0d", trial), decisions_seen,
                       window_field(WINDOW_SHIFT_31, FIELD_DECISIONS));
          clear_window_counts();
          clear_scoreboard();
          enqueue_window(WINDOW_SHIFT_31);
          waiting_mark = 1'b1;
        end
      join
      $display("START attempts %0d: %0d refused while BUSY", trial, refused);
      check_count++;
      if (refused == 0 || apb_error !== 1'b0)
        report_error("START attempts did not run from BUSY into the next window");
      read_register(ADDRESS_IRQ_STATUS, value);
      expect_equal("WINDOW_DONE of the last window once the next START has ended", value[1], 1'b1);
      write_register(ADDRESS_IRQ_STATUS, 32'hF);
    end
    wait_window_end(20000);
    check_window(REASON_DONE, 1'b1, 1'b1);
  endtask

  // a pass for the last window's unanswered stream, swept in clk edges from the START's access phase
  localparam int OUTCOME_OLD     = 0;
  localparam int OUTCOME_UNASKED = 1;
  localparam int OUTCOME_WRONG   = 2;

  task automatic verdict_at_start();
    logic [31:0] irq_status;
    logic [31:0] verdicts;
    logic [31:0] counts;
    logic [31:0] window;
    logic [4:0] tag;
    int setup_before;
    int accepted_before;
    int access_edge;
    int offset;
    int outcome;
    int latest_old;
    int earliest_unasked;
    int unasked;
    bit pass_at_start_end;
    latest_old = -1;
    earliest_unasked = 1000;
    unasked = 0;
    write_register(ADDRESS_IRQ_ENABLE, 32'h0);
    decoder_defaults();
    drop_stream = 0;
    start_window(WINDOW_VERDICT_AT_START);
    wait_window_end(20000);
    check_window(REASON_INPUT_TIMEOUT, 1'b1, 1'b1);

    for (int lead = 2; lead <= 10 && !(latest_old + 1 == earliest_unasked && unasked >= 2); lead++) begin
      tag = stream_tag - 5'd1;
      setup_before = start_setup_edge;
      accepted_before = verdicts_accepted;
      decoder_defaults();
      drop_stream = 0;
      fork
        start_window(WINDOW_VERDICT_AT_START);

        // the verdict is offered at the falling clk edge before the handshake edge
        begin
          wait (start_setup_edge != setup_before);
          @(posedge pclk);
          @(posedge pclk);
          access_edge = edge_count;
          while (edge_count < access_edge + lead - 1) begin
            @(posedge clk);
            #0.05;
          end
          inject_tag = tag;
          inject_pass = 1'b1;
          inject_count = 1;
        end
      join
      wait (verdicts_accepted != accepted_before);
      offset = last_verdict_edge - access_edge;

      // records of the old window land before the START ends
      read_register(ADDRESS_IRQ_STATUS, irq_status);
      pass_at_start_end = irq_status[2];

      wait_window_end(20000);
      read_register(ADDRESS_IRQ_STATUS, irq_status);
      read_register(ADDRESS_VERDICTS, verdicts);
      read_register(ADDRESS_COUNTS, counts);
      read_register(ADDRESS_WINDOW, window);
      if (irq_status[2] && verdicts == 32'h0 && counts[31:24] == 8'd0 && window[1:0] == REASON_INPUT_TIMEOUT)
        outcome = OUTCOME_OLD;
      else if (!irq_status[2] && verdicts == 32'h0 && counts[31:24] == 8'd1
               && window[1:0] == REASON_INPUT_TIMEOUT)
        outcome = OUTCOME_UNASKED;
      else
        outcome = OUTCOME_WRONG;
      $display("verdict %0d edges after the START's access phase: CRC_PASS %b, VERDICTS %h, UNASKED %0d, REASON %0d",
               offset, irq_status[2], verdicts, counts[31:24], window[1:0]);
      check_count++;
      if (outcome == OUTCOME_WRONG)
        report_error($sformatf("verdict %0d edges after the START's access phase %s", offset,
                               "neither recorded in the old window nor unasked in the new one"));
      check_count++;
      if (outcome == OUTCOME_OLD && !pass_at_start_end)
        report_error($sformatf("pass %0d edges after the START's access phase recorded only after the START ended",
                               offset));

      // the core takes the request at the same edge in every trial, so the outcomes change once
      if (outcome == OUTCOME_OLD && offset > latest_old)
        latest_old = offset;
      if (outcome == OUTCOME_UNASKED) begin
        unasked++;
        if (offset < earliest_unasked)
          earliest_unasked = offset;
      end
      check_count++;
      if (latest_old >= earliest_unasked)
        report_error($sformatf("verdict at edge %0d recorded in the old window, one at edge %0d unasked",
                               latest_old, earliest_unasked));

      // the bench judged the verdict after START, so a recorded one is moved out of its unasked count
      if (irq_status[2]) begin
        verdicts_unasked--;
        write_register(ADDRESS_IRQ_STATUS, IRQ_CRC_PASS);
      end
      check_window(REASON_INPUT_TIMEOUT, 1'b1, 1'b1);
    end

    // adjacent edges with both outcomes put the earliest unasked verdict in the START's cycle
    $display("verdicts around START: recorded in the old window up to edge %0d, unasked from edge %0d, %0d unasked",
             latest_old, earliest_unasked, unasked);
    check_count++;
    if (latest_old < 0 || latest_old + 1 != earliest_unasked || unasked < 2)
      report_error("verdict sweep did not reach both sides of the START's take and the edge in its cycle");
  endtask

  // decision records behind a pclk ten times slower, where every record crossing outlasts a short candidate
  task automatic records_behind_slow_crossing();
    write_register(ADDRESS_IRQ_ENABLE, 32'h0);
    decoder_defaults();
    start_window(WINDOW_SHORT_CANDIDATES);
    pclk_half_ns = 20.0;
    wait_window_end(20000);
    pclk_half_ns = 2.0;
    pclk_cycles(2);
    check_window(REASON_DONE, 1'b1, 1'b1);
  endtask

  task automatic test_races();
    reset_both();
    wait_core_idle();
    start_at_window_end();
    records_behind_slow_crossing();
  endtask

  task automatic test_verdict_start();
    reset_both();
    wait_core_idle();
    verdict_at_start();
  endtask

  // watchdog, about twice the longest run
  initial begin
    #(150.0 * 1000.0);
    fatal("watchdog: run not finished after 150 us");
  end

  initial begin
    string test;
    int seed;
    load_cases();
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if ($value$plusargs("seed=%d", seed))
      random_state = 32'h1234_5678 ^ seed;
    $display("test %s", test);
    case (test)
      "workload":      test_workload();
      "combining":     test_combining();
      "decoder":       test_decoder();
      "malformed":     test_malformed();
      "registers":     test_registers();
      "resets":        test_resets();
      "races":         test_races();
      "verdict_start": test_verdict_start();
      "port_faults":          test_port_faults();
      "apb_reset_start":      test_apb_reset_start(0.25, 0.25);
      "apb_reset_start_late": test_apb_reset_start(0.75, 0.75);
      "verdict_pairs":        test_verdict_pairs();
      "verdict_pair_order":   test_verdict_pair_order();
      "verdict_pair_stop":    test_verdict_pair_stop();
      "malformed_last":       test_malformed_last();
      default:         fatal($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

  // port fault runs

  // first edge with status_busy high
  int busy_seen_edge = -1;

  always @(negedge clk)
    if (status_busy === 1'b1 && busy_seen_edge < 0)
      busy_seen_edge = edge_count;

  // last accepted RE beat
  int last_beat_edge = -1000;

  always @(posedge clk)
    if (re_taken)
      last_beat_edge <= edge_count + 1;

  // end by PASS, in clk edges after the verdict handshake
  // beats can still be accepted at that edge and the next, to be discarded
  localparam int PASS_END_EDGES = 3;

  // pclk phase against clk
  // one low phase of pclk is stretched so that rising pclk edges fall delay_ns after rising clk edges
  task automatic place_pclk(input real delay_ns);
    realtime clk_rise;
    real period_ns;
    real late_ns;
    real half_ns;
    @(posedge clk);
    clk_rise = $realtime;
    @(posedge clk);
    period_ns = $realtime - clk_rise;
    clk_rise = $realtime;
    @(posedge pclk);
    half_ns = pclk_half_ns;
    late_ns = $realtime + 2.0 * half_ns - clk_rise - delay_ns;
    late_ns -= period_ns * $floor(late_ns / period_ns);
    pclk_half_ns = half_ns + period_ns - late_ns;
    @(negedge pclk);
    pclk_half_ns = half_ns;
  endtask

  task automatic flush_beats();
    flush_request = 1'b1;
    wait (!flush_request);
  endtask

  // beats of one candidate
  function automatic void push_candidate(input int window, input int position, input int first_beat,
                                         input int last_beat, input int end_beat);
    logic [47:0] descriptor;
    int signal;
    descriptor = candidate_memory[window_field(window, FIELD_FIRST_CANDIDATE) + position];
    signal = int'(descriptor[15:0]);
    for (int beat = first_beat; beat <= last_beat; beat++)
      push_beat(beat_memory[signal * CANDIDATE_BEATS + (beat - 1) % CANDIDATE_BEATS],
                {descriptor[21] && beat == 1, descriptor[20:16]}, beat == end_beat);
  endfunction

  // window with its own SEARCH
  task automatic start_own_window(input int window, input logic [31:0] search, input int decisions,
                                  input int first_stream, input int streams);
    current_window = window;
    configure_window(window);
    write_register(ADDRESS_SEARCH, search);
    @(negedge clk);
    expected_decision_base = window_field(window, FIELD_FIRST_DECISION);
    expected_decision_count = decisions;
    expected_stream_base = window_field(window, FIELD_FIRST_STREAM) + first_stream;
    expected_stream_count = streams;
    window_candidates = int'(search[4:0]);
    window_stop_on_pass = search[12];
    window_verdict_timeout = window_field(window, FIELD_VERDICT_TIMEOUT);
    clear_window_counts();
    clear_scoreboard();
    waiting_mark = 1'b1;
    apb_transfer(1'b1, ADDRESS_CONTROL, 32'h1, 4'hF, 1'b0, 40);
    check_count++;
    if (apb_error !== 1'b0)
      report_error($sformatf("START of window %0d with SEARCH %h ended with an error", window, search));
  endtask

  // caller's verdicts, replacing the decoder's
  function automatic void queue_verdict(input logic [4:0] tag, input bit pass);
    decoder_tag[decoder_tail % 64] = tag;
    decoder_pass[decoder_tail % 64] = pass;
    decoder_due[decoder_tail % 64] = 0;
    decoder_tail++;
  endfunction

  task automatic offer_single_verdict(input logic [4:0] tag, input bit pass);
    int accepted_before;
    wait (!crc_valid);
    accepted_before = verdicts_accepted;
    decoder_head = decoder_tail;
    queue_verdict(tag, pass);
    hold_verdicts = 1'b0;
    wait (verdicts_accepted == accepted_before + 1);
    hold_verdicts = 1'b1;
  endtask

  // crc_ready stays high in the cycle after a handshake, so the second verdict is taken right behind the first
  task automatic offer_verdict_pair(input logic [4:0] first_tag, input bit first_pass,
                                    input logic [4:0] second_tag, input bit second_pass);
    int accepted_before;
    int first_edge;
    wait (!crc_valid);
    accepted_before = verdicts_accepted;
    decoder_head = decoder_tail;
    queue_verdict(first_tag, first_pass);
    queue_verdict(second_tag, second_pass);
    hold_verdicts = 1'b0;
    wait (verdicts_accepted == accepted_before + 1);
    first_edge = last_verdict_edge;
    wait (verdicts_accepted == accepted_before + 2);
    hold_verdicts = 1'b1;
    check_count++;
    if (last_verdict_edge != first_edge + 1)
      report_error($sformatf("bench scenario takes the verdict pair at clk edges %0d and %0d, not in consecutive cycles",
                             first_edge, last_verdict_edge));
  endtask

  // result registers against the scoreboard
  task automatic check_window_records(input string when, input int reason);
    logic [31:0] value;
    logic [31:0] expected;
    expected = {11'b0, 5'(decisions_seen), 6'b0, 10'(reason)};
    if (verdicts_pass > 0)
      expected[9:2] = {pass_tag, pass_entry};
    read_register(ADDRESS_WINDOW, value);
    expect_equal($sformatf("WINDOW %s", when), value, expected);
    read_register(ADDRESS_COUNTS, value);
    expect_equal($sformatf("COUNTS %s", when), value,
                 {8'(verdicts_unasked), 8'(streams_seen), 8'd0, 8'(detected_seen)});
    read_register(ADDRESS_VERDICTS, value);
    expect_equal($sformatf("VERDICTS %s", when), value,
                 {8'b0, 8'(verdicts_missing), 8'(verdicts_fail), 8'(verdicts_pass)});
  endtask

  // IRQ_STATUS check and clear
  task automatic check_irq_status(input string what, input bit error);
    logic [31:0] value;
    logic [3:0] expected;
    expected = IRQ_WINDOW_DONE;
    if (decisions_seen > 0)
      expected |= IRQ_DECISION;
    if (verdicts_pass > 0)
      expected |= IRQ_CRC_PASS;
    if (error)
      expected |= IRQ_ERROR;
    read_register(ADDRESS_IRQ_STATUS, value);
    expect_equal($sformatf("%s: IRQ_STATUS", what), value[3:0], expected);
    write_register(ADDRESS_IRQ_STATUS, 32'hFFFF_FFFF);
  endtask

  // registers at the window end
  task automatic read_at_window_end(input bit at_irq, input int reason);
    logic [31:0] value;
    int waited;
    waited = 0;
    if (at_irq) begin
      while (irq !== 1'b1) begin
        @(negedge pclk);
        waited++;
        if (waited > 2000)
          fatal("no WINDOW_DONE interrupt 2000 pclk cycles after the last verdict");
      end
      check_window_records("at the WINDOW_DONE interrupt", reason);
    end else begin
      do begin
        read_register(ADDRESS_STATUS, value);
        waited++;
        if (waited > 1000)
          fatal("STATUS.BUSY still set 1000 reads after the last verdict");
      end while (value[0] !== 1'b0);
      check_window_records("once STATUS.BUSY reads 0", reason);
    end
  endtask

  // APB reset across START
  int starts_taken = 0;
  int starts_dropped = 0;
  int start_waits_least = 1000;

  task automatic apb_reset_behind_verdicts(input int lead, input int length, input real delay_ns);
    logic [31:0] value;
    int setup_before;
    bit recovered;
    wait_core_idle();
    write_register(ADDRESS_CELL_ID, 32'd341);
    write_register(ADDRESS_SEARCH, 32'h0003);
    write_register(ADDRESS_THRESHOLD, 32'h1234);
    write_register(ADDRESS_INPUT_TIMEOUT, 32'd500);
    clear_window_counts();
    place_pclk(delay_ns);
    busy_seen_edge = -1;
    inject_tag = 5'd21;
    inject_pass = 1'b0;
    inject_count = 20;
    setup_before = start_setup_edge;
    fork
      apb_transfer(1'b1, ADDRESS_CONTROL, 32'h1, 4'hF, 1'b0, 200);
      begin
        wait (start_setup_edge != setup_before);
        pclk_cycles(lead);
        presetn = 1'b0;
        apb_in_reset = 1'b1;
        pclk_cycles(length);
        presetn = 1'b1;
      end
    join
    if (apb_error === 1'b0 && apb_waits < start_waits_least)
      start_waits_least = apb_waits;

    // remaining verdicts dropped
    pclk_cycles(4);
    apb_in_reset = 1'b0;
    inject_count = 0;
    wait (!crc_valid);

    // dropped START
    if (busy_seen_edge < 0) begin
      starts_dropped++;
      check_count++;
      if (apb_error === 1'b0)
        report_error($sformatf("START with an APB reset %0d pclk cycles after its setup phase ended without an error, but no window ran",
                               lead));
      wait_core_idle();
      check_count++;
      if (busy_seen_edge >= 0)
        report_error($sformatf("window began after the APB reset that fell %0d pclk cycles into its START", lead));
      return;
    end

    // window on the written configuration
    starts_taken++;
    while (status_busy === 1'b1 && edge_count - busy_seen_edge <= 500 + 400)
      @(negedge clk);
    recovered = 1'b0;
    check_count++;
    if (status_busy === 1'b1) begin
      report_error($sformatf("window taken with an APB reset %0d pclk cycles (%0d long) into its START still busy %0d clk cycles after it began, INPUT_TIMEOUT 500",
                             lead, length, edge_count - busy_seen_edge));
      core_reset_pulse(16);
      recovered = 1'b1;
    end else if (idle_longest < 500 || idle_longest > 504) begin
      report_error($sformatf("window taken with an APB reset %0d pclk cycles into its START ended after %0d idle input cycles, INPUT_TIMEOUT 500",
                             lead, idle_longest));
    end
    wait_core_idle();
    if (recovered)
      return;
    read_register(ADDRESS_WINDOW, value);
    expect_equal($sformatf("WINDOW.REASON of the window with an APB reset %0d pclk cycles into its START", lead),
                 value[1:0], REASON_INPUT_TIMEOUT);
  endtask

  // odd leads at the first pclk phase, even ones at the second
  task automatic test_apb_reset_start(input real odd_fraction, input real even_fraction);
    real delay_ns;
    reset_both();
    wait_core_idle();
    decoder_defaults();
    flush_beats();
    for (int lead = 1; lead <= 90; lead++) begin
      delay_ns = (lead % 2 == 1 ? odd_fraction : even_fraction) * 2.0 * clk_half_ns;
      apb_reset_behind_verdicts(lead, 4 + lead % 5, delay_ns);
    end
    $display("APB resets 1 to 90 pclk cycles into a START behind 20 verdicts, pclk %0.2f and %0.2f of a clk period after clk: %0d windows, %0d dropped",
             odd_fraction, even_fraction, starts_taken, starts_dropped);
    if (start_waits_least < 1000)
      $display("START ended ahead of the APB reset %0d pclk cycles after its setup phase at the earliest",
               start_waits_least);
    check_count++;
    if (starts_taken == 0 || starts_dropped == 0)
      report_error("APB reset sweep did not reach both sides of the core's take of the START");
    check_count++;
    if (start_waits_least < 40)
      report_error($sformatf("bench scenario: START ended after %0d pclk cycles, not held back by the verdicts",
                             start_waits_least));
  endtask

  // every port fault case in one run, the APB reset sweep at alternating pclk phases
  task automatic test_port_faults();
    test_apb_reset_start(0.25, 0.75);
    test_verdict_pairs();
    test_verdict_pair_order();
    test_verdict_pair_stop();
    test_malformed_last();
  endtask

  // verdict pair ending a window
  task automatic verdict_pair_at_end(input logic [31:0] search, input bit first_pass, input bit second_pass,
                                     input bit unasked_first, input bit at_irq, input int reason);
    logic [4:0] tag;
    write_register(ADDRESS_IRQ_ENABLE, IRQ_WINDOW_DONE);
    write_register(ADDRESS_IRQ_STATUS, 32'hFFFF_FFFF);
    decoder_defaults();
    hold_verdicts = 1'b1;
    flush_beats();
    enqueue_window(WINDOW_LATE_FIRST);
    start_own_window(WINDOW_LATE_FIRST, search, 2, 0, 2);
    wait (streams_seen == 1);
    clk_cycles(4);
    tag = unanswered_tag[unanswered_head % 64];
    if (unasked_first)
      offer_single_verdict(tag, first_pass);

    // pair during a record crossing
    wait (streams_seen == 2);
    clk_cycles(4);
    if (unasked_first)
      offer_verdict_pair(tag + 5'd16, 1'b0, tag + 5'd1, second_pass);
    else
      offer_verdict_pair(tag, first_pass, tag + 5'd1, second_pass);
    read_at_window_end(at_irq, reason);
    wait_window_end(20000);
    check_window(reason, 1'b1, 1'b1);
  endtask

  task automatic test_verdict_pairs();
    logic [31:0] search;
    reset_both();
    wait_core_idle();
    search = window_field(WINDOW_LATE_FIRST, FIELD_SEARCH);
    for (int at_irq = 1; at_irq >= 0; at_irq--) begin
      verdict_pair_at_end(search, 1'b0, 1'b1, 1'b0, at_irq[0], REASON_DONE);
      verdict_pair_at_end(search, 1'b1, 1'b1, 1'b0, at_irq[0], REASON_DONE);
      verdict_pair_at_end(search, 1'b0, 1'b1, 1'b1, at_irq[0], REASON_DONE);
    end
  endtask

  // verdict pair and malformed end
  task automatic test_verdict_pair_order();
    logic [31:0] value;
    logic [31:0] seen;
    logic [7:0] detected;
    int decided;
    int paired;
    int ended;
    reset_both();
    wait_core_idle();
    write_register(ADDRESS_IRQ_ENABLE, 32'h0);
    decoder_defaults();
    hold_verdicts = 1'b1;
    flush_beats();
    push_candidate(WINDOW_LATE_FIRST, 0, 1, 80, 0);
    start_own_window(WINDOW_LATE_FIRST, window_field(WINDOW_LATE_FIRST, FIELD_SEARCH), 2, 1, 1);
    wait (decisions_seen == 1);
    decided = edge_count;
    detected = 8'(decision_memory[window_field(WINDOW_LATE_FIRST, FIELD_FIRST_DECISION)][30]);
    seen = 32'b0;
    fork
      begin
        offer_verdict_pair(stream_tag + 5'd16, 1'b0, stream_tag + 5'd17, 1'b1);
        paired = last_verdict_edge;
        hold_verdicts = 1'b0;
        while (edge_count < decided + 9)
          @(negedge clk);
        push_candidate(WINDOW_LATE_FIRST, 0, 81, 81, 81);
        push_candidate(WINDOW_LATE_FIRST, 1, 1, CANDIDATE_BEATS, CANDIDATE_BEATS);
        wait (candidate_ends == 1);
        ended = edge_count;
      end

      // COUNTS read back to back
      for (int read = 0; read < 40; read++) begin
        read_register(ADDRESS_COUNTS, value);
        check_count++;
        if (value[15:8] != 8'd0 && value[31:24] != 8'd2)
          report_error($sformatf("COUNTS %h: the malformed end is counted, but not both unasked verdicts taken before it",
                                 value));
        if (value[31:24] != 8'd0 && value[7:0] < detected)
          report_error($sformatf("COUNTS %h: unasked verdicts counted, but not the decision before them", value));
        if (value[7:0] < seen[7:0] || value[15:8] < seen[15:8] || value[31:24] < seen[31:24])
          report_error($sformatf("COUNTS %h after %h: a count went down", value, seen));
        seen = value;
      end
    join
    $display("decision at clk edge %0d, unasked verdicts at %0d and %0d, malformed end at %0d",
             decided, paired - 1, paired, ended);
    check_count++;
    if (ended <= paired || ended > decided + 14)
      report_error("bench scenario does not put the malformed end about 10 cycles after the decision and behind the verdicts");
    wait_window_end(20000);
    check_window(REASON_DONE, 1'b0, 1'b0);
    read_register(ADDRESS_COUNTS, value);
    expect_equal("COUNTS.MALFORMED after the window", value[15:8], 8'd1);
    check_irq_status("window with a malformed first candidate", 1'b1);
  endtask

  // pass before a due decision
  task automatic pass_stops_input(input bit behind_unasked);
    string what;
    logic [4:0] tag;
    int due;
    int passed;
    int waited;
    what = "lone pass";
    if (behind_unasked)
      what = "pass right behind an unasked verdict";
    write_register(ADDRESS_IRQ_ENABLE, 32'h0);
    decoder_defaults();
    hold_verdicts = 1'b1;
    flush_beats();
    for (int position = 0; position < 12; position++)
      push_candidate(WINDOW_WORKLOAD, position, 1, CANDIDATE_BEATS, CANDIDATE_BEATS);
    start_own_window(WINDOW_WORKLOAD, 32'h0000_130C, 12, 0, 12);
    wait (streams_seen == 1);
    due = decision_due_tail;
    wait (decision_due_tail != due);
    tag = unanswered_tag[unanswered_head % 64];
    if (behind_unasked)
      offer_verdict_pair(stream_tag + 5'd16, 1'b0, tag, 1'b1);
    else
      offer_single_verdict(tag, 1'b1);
    passed = last_verdict_edge;
    waited = 0;
    while (status_busy === 1'b1) begin
      @(negedge clk);
      waited++;
      if (waited > 20000)
        fatal($sformatf("%s: window still busy 20000 cycles after the pass", what));
    end
    decoder_head = decoder_tail;
    $display("%s at clk edge %0d: last beat accepted %0d edges and last decision %0d edges after it",
             what, passed, last_beat_edge - passed, decision_edge - passed);
    check_count++;
    if (last_beat_edge > passed + PASS_END_EDGES + 1)
      report_error($sformatf("%s with STOP_ON_PASS: RE beat accepted %0d clk edges after its handshake", what,
                             last_beat_edge - passed));
    check_count++;
    if (decision_edge > passed + PASS_END_EDGES)
      report_error($sformatf("%s with STOP_ON_PASS: decision pulsed %0d clk edges after its handshake", what,
                             decision_edge - passed));
    wait_window_end(20000);
    check_window(REASON_PASS, 1'b0, 1'b0);
    check_irq_status(what, 1'b0);
  endtask

  task automatic test_verdict_pair_stop();
    reset_both();
    wait_core_idle();
    pass_stops_input(1'b0);
    pass_stops_input(1'b1);

    // pass completing the window
    for (int at_irq = 1; at_irq >= 0; at_irq--) begin
      verdict_pair_at_end(32'h0000_1302, 1'b0, 1'b1, 1'b0, at_irq[0], REASON_PASS);
      verdict_pair_at_end(32'h0000_1302, 1'b0, 1'b1, 1'b1, at_irq[0], REASON_PASS);
    end
  endtask

  // last candidate ending late
  task automatic malformed_last_end(input int end_beat);
    int end_position;
    int ended;
    int after;
    string streaming;
    decoder_defaults();
    flush_beats();
    push_candidate(WINDOW_LATE_FIRST, 0, 1, CANDIDATE_BEATS, CANDIDATE_BEATS);
    push_candidate(WINDOW_LATE_FIRST, 1, 1, end_beat, end_beat);
    end_position = queue_tail;
    push_candidate(WINDOW_LATE_FIRST, 1, 1, 40, 0);
    start_own_window(WINDOW_LATE_FIRST, window_field(WINDOW_LATE_FIRST, FIELD_SEARCH), 2, 0, 1);

    // the bench counts one candidate more, since it would take the beat allowed after a malformed end
    // for a stray one
    window_candidates = 3;
    wait (candidate_ends == 2);
    ended = edge_count;
    streaming = "before";
    if (streams_seen > 0 || stream_word > 0)
      streaming = "after the start of";
    wait_window_end(20000);
    after = queue_head - end_position;
    $display("last candidate ending at beat %0d, %s stream 0: %0d beats accepted after its end", end_beat,
             streaming, after);
    check_count++;
    if (after > 1)
      report_error($sformatf("%0d beats accepted after a last candidate that ended malformed at beat %0d, the last %0d clk edges after its end",
                             after, end_beat, last_beat_edge - ended));
    check_window(REASON_DONE, 1'b0, 1'b0);
    check_register("COUNTS after a malformed last candidate", ADDRESS_COUNTS,
                   {8'(verdicts_unasked), 8'(streams_seen), 8'd1, 8'(detected_seen)});
    check_irq_status($sformatf("last candidate ending at beat %0d", end_beat), 1'b1);
  endtask

  task automatic test_malformed_last();
    int end_beats [8] = '{289, 290, 291, 292, 296, 320, 360, 400};
    reset_both();
    wait_core_idle();
    write_register(ADDRESS_IRQ_ENABLE, 32'h0);
    foreach (end_beats[k])
      malformed_last_end(end_beats[k]);
  endtask

endmodule
