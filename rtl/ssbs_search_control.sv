module ssbs_search_control
  import ssbs_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    scan_en,
  input  logic                    apb_reset,

  input  logic                    start_request,
  output logic                    start_acknowledge,
  input  logic [9:0]              config_cell_id,
  input  logic [4:0]              config_candidates,
  input  logic [1:0]              config_qcl_select,
  input  logic                    config_stop_on_pass,
  input  logic [31:0]             config_threshold,
  input  logic [4:0]              config_llr_shift,
  input  logic [23:0]             config_verdict_timeout,
  input  logic [23:0]             config_input_timeout,

  output logic                    record_request,
  output logic [RECORD_WIDTH-1:0] record_data,
  input  logic                    record_acknowledge,
  output logic                    core_busy,

  output logic [9:0]              cell_id,
  output logic [31:0]             threshold,
  output logic [4:0]              llr_shift,
  output logic [23:0]             verdict_timeout,

  output logic                    load_states,
  input  logic                    states_ready,
  input  logic                    scramble_ready,

  output logic                    window_start,
  output logic                    window_open,
  output logic                    candidate_allowed,
  output logic                    candidate_half,
  input  logic                    beat_accepted,
  input  logic                    input_idle,
  input  logic                    candidate_start,
  input  logic [4:0]              candidate_tuser,
  input  logic                    candidate_start_half,
  input  logic                    candidate_end,
  input  logic                    candidate_malformed,

  input  logic                    correlator_busy,
  input  logic                    decision_valid,
  input  logic                    decision_detected,
  input  logic [2:0]              decision_hypothesis,
  input  logic [METRIC_WIDTH-1:0] decision_metric,
  input  logic                    decision_half,

  output logic                    equalize_start,
  output logic                    equalize_half,
  input  logic                    equalize_done,
  input  logic                    equalizer_idle,
  output logic                    combine_start,
  output logic [2:0]              combine_entry,
  output logic [1:0]              combine_group,
  output logic [2:0]              combine_hypothesis,
  input  logic                    combiner_ready,
  input  logic                    combiner_idle,

  output logic                    stop_streams,
  input  logic                    output_idle,
  input  logic                    stream_end,
  input  logic [2:0]              stream_end_entry,
  input  logic [4:0]              stream_end_tag,
  output logic                    verdict_hold,
  input  logic                    verdict_idle,
  input  logic                    verdict_recorded,
  input  logic                    verdict_pass,
  input  logic [2:0]              verdict_entry,
  input  logic [4:0]              verdict_tag,
  input  logic                    verdict_unasked,
  input  logic                    verdict_missing,
  input  logic [5:0]              verdict_missing_count,
  input  logic                    streams_unanswered,

  output logic                    status_busy,
  output logic                    status_decision,
  output logic                    status_detected,
  output logic [2:0]              status_hypothesis
);

  localparam int EVENTS = 4;

  // nearest of h, h + 8 and h + 16 (at most 19) to the receiver's index
  function automatic logic [4:0] candidate_index(input logic [4:0] tuser, input logic [2:0] hypothesis);
    logic signed [6:0] distance;
    distance = signed'({2'b00, tuser}) - signed'({4'b0000, hypothesis});
    if (distance <= 7'sd4)
      return {2'b00, hypothesis};
    if (distance <= 7'sd12 || hypothesis[2])
      return {2'b01, hypothesis};
    return {2'b10, hypothesis};
  endfunction

  // crossings without reset, so a level held across a core reset is seen as it is
  logic request_synced;
  logic acknowledge_synced;
  logic apb_in_reset;

  ssbs_synchronizer #(.WIDTH(3)) u_synchronizer (
    .clk      (clk),
    .reset    (1'b0),
    .data_in  ({start_request, record_acknowledge, apb_reset}),
    .data_out ({request_synced, acknowledge_synced, apb_in_reset})
  );

  // start handshake
  logic dirty;
  logic start_armed;
  logic start_take;
  logic window_begin;

  // a verdict judged before the window begins is counted in the old window; while the
  // APB side is in reset its request and configuration are about to be reset, so the
  // request is not taken (the synchronized reset arrives ahead of the reset values)
  assign start_take   = request_synced & !start_acknowledge & !apb_in_reset
                      & !record_request & !acknowledge_synced & !dirty & verdict_idle;
  assign window_begin = start_take & start_armed & !core_busy;

  // a request that was already high when the core left reset is answered without a window
  always_ff @(posedge clk) begin
    if (reset) begin
      start_acknowledge <= 1'b0;
      start_armed       <= 1'b0;
    end else begin
      if (start_take)
        start_acknowledge <= 1'b1;
      else if (!request_synced)
        start_acknowledge <= 1'b0;
      if (!request_synced)
        start_armed <= 1'b1;
    end
  end

  // sampled configuration
  logic config_clk;

  ssbs_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (reset | request_synced),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  logic [4:0]  candidates;
  logic [2:0]  entry_mask;
  logic        stop_on_pass;
  logic [23:0] input_timeout;

  always_ff @(posedge config_clk) begin
    if (window_begin) begin
      cell_id         <= config_cell_id;
      threshold       <= config_threshold;
      llr_shift       <= config_llr_shift;
      verdict_timeout <= config_verdict_timeout;
      candidates      <= config_candidates;
      entry_mask      <= {config_qcl_select == 2'd3, config_qcl_select[1], |config_qcl_select};
      stop_on_pass    <= config_stop_on_pass;
      input_timeout   <= config_input_timeout;
    end
  end

  // window state
  logic       window_active;
  logic       stopped;
  logic [1:0] stop_reason;
  logic [1:0] reason;
  logic       end_waiting;
  logic [1:0] states_wait;
  logic [1:0] quiet_count;
  logic [4:0] started_count;
  logic [4:0] ended_count;
  logic       all_ended;
  logic [1:0] taken;

  logic decision_accept;
  logic pass_stop;
  logic timeout_stop;
  logic drain_ready;
  logic finish;
  logic [1:0] finish_reason;
  logic [23:0] input_timer;

  assign all_ended       = ended_count == candidates;
  assign decision_accept = decision_valid & window_active & !stopped;
  assign pass_stop       = verdict_recorded & verdict_pass & stop_on_pass & window_active & !stopped;
  assign timeout_stop    = window_active & !stopped & input_timeout != '0 & input_timer == input_timeout;

  assign drain_ready = window_active & equalizer_idle & combiner_idle & output_idle
                     & !correlator_busy & !equalize_start
                     & (stopped | (all_ended & taken == 2'b00 & !streams_unanswered));
  assign finish        = drain_ready & quiet_count == 2'd3;
  assign finish_reason = stopped ? stop_reason : pass_stop ? REASON_PASS : REASON_DONE;

  always_ff @(posedge clk) begin
    if (reset) begin
      window_active <= 1'b0;
      stopped       <= 1'b0;
      stop_reason   <= REASON_NONE;
      reason        <= REASON_NONE;
      states_wait   <= '0;
      quiet_count   <= '0;
      started_count <= '0;
      ended_count   <= '0;
      input_timer   <= '0;
      window_start  <= 1'b0;
      window_open   <= 1'b0;
    end else begin
      window_start <= window_begin;

      if (window_begin) begin
        window_active <= 1'b1;
        stopped       <= 1'b0;
        reason        <= REASON_NONE;
        states_wait   <= 2'd2;
        started_count <= '0;
        ended_count   <= '0;
      end else begin
        if (finish) begin
          window_active <= 1'b0;
          reason        <= finish_reason;
        end
        if (pass_stop | timeout_stop) begin
          stopped     <= 1'b1;
          stop_reason <= pass_stop ? REASON_PASS : REASON_INPUT_TIMEOUT;
        end
        if (states_wait != 2'd0)
          states_wait <= states_wait - 2'd1;
        if (candidate_start)
          started_count <= started_count + 5'd1;
        if (candidate_end)
          ended_count <= ended_count + 5'd1;
      end

      if (drain_ready & !finish)
        quiet_count <= quiet_count + 2'd1;
      else
        quiet_count <= '0;

      if (window_begin | beat_accepted)
        input_timer <= '0;
      else if (input_idle)
        input_timer <= input_timer + 24'd1;

      // the generator's ready still shows the last configuration for a cycle after the load
      window_open <= window_active & !stopped & !pass_stop & !timeout_stop & !all_ended
                   & states_ready & states_wait == 2'd0;
    end
  end

  assign load_states  = window_start;
  assign stop_streams = stopped;

  // buffer halves
  logic [1:0] ended;
  logic [1:0] detected;
  logic [1:0] issued;
  logic       oldest;
  logic       current_half;
  logic [4:0] half_tuser [2];
  logic [4:0] half_index [2];
  logic [2:0] half_hypothesis [2];

  logic       end_half;
  logic       issue;
  logic [4:0] decision_index;

  assign end_half       = candidate_start ? candidate_start_half : current_half;
  assign decision_index = candidate_index(half_tuser[decision_half], decision_hypothesis);
  assign issue          = window_active & !stopped & issued == 2'b00 & scramble_ready
                        & taken[oldest] & ended[oldest] & detected[oldest]
                        & equalizer_idle & combiner_ready;

  logic [1:0] taken_next;

  always_comb begin
    taken_next = taken;
    for (int half = 0; half < 2; half++) begin
      if (candidate_start & candidate_start_half == half[0])
        taken_next[half] = 1'b1;
      if (candidate_end & candidate_malformed & end_half == half[0])
        taken_next[half] = 1'b0;
      if (decision_accept & !decision_detected & decision_half == half[0])
        taken_next[half] = 1'b0;
      if (equalize_done & issued[half])
        taken_next[half] = 1'b0;
    end
    if (window_begin)
      taken_next = '0;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      taken        <= '0;
      ended        <= '0;
      detected     <= '0;
      issued       <= '0;
      oldest       <= 1'b0;
      current_half <= 1'b0;
    end else begin
      taken <= taken_next;

      if (taken_next == 2'b01)
        oldest <= 1'b0;
      else if (taken_next == 2'b10)
        oldest <= 1'b1;
      else if (taken_next == 2'b11 & candidate_start)
        oldest <= !candidate_start_half;

      if (candidate_start)
        current_half <= candidate_start_half;

      for (int half = 0; half < 2; half++) begin
        if (window_begin | (candidate_start & candidate_start_half == half[0])) begin
          ended[half]    <= 1'b0;
          detected[half] <= 1'b0;
          issued[half]   <= 1'b0;
        end else begin
          if (candidate_end & !candidate_malformed & end_half == half[0])
            ended[half] <= 1'b1;
          if (decision_accept & decision_detected & decision_half == half[0])
            detected[half] <= 1'b1;
          if (issue & oldest == half[0])
            issued[half] <= 1'b1;
          else if (equalize_done)
            issued[half] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (candidate_start)
      half_tuser[candidate_start_half] <= candidate_tuser;
    if (decision_accept) begin
      half_index[decision_half]      <= decision_index;
      half_hypothesis[decision_half] <= decision_hypothesis;
    end
  end

  logic decision_pending;

  always_ff @(posedge clk) begin
    if (reset)
      candidate_allowed <= 1'b0;
    else
      candidate_allowed <= window_active & !stopped & taken != 2'b11 & !correlator_busy
                         & !decision_pending & started_count < candidates;
  end

  assign candidate_half = taken[0];

  // occasion issue
  always_ff @(posedge clk) begin
    if (reset) begin
      equalize_start <= 1'b0;
      combine_start  <= 1'b0;
    end else begin
      equalize_start <= issue;
      combine_start  <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      equalize_half      <= oldest;
      combine_entry      <= half_index[oldest][2:0] & entry_mask;
      combine_group      <= half_index[oldest][4:3];
      combine_hypothesis <= half_hypothesis[oldest];
    end
  end

  // counters
  // a window has at most 20 candidates and streams, so only unasked verdicts can saturate
  logic [4:0] decisions;
  logic [7:0] count_detected;
  logic [7:0] count_malformed;
  logic [7:0] count_streams;
  logic [7:0] count_unasked;
  logic [7:0] count_passes;
  logic [7:0] count_fails;
  logic [7:0] count_missing;
  logic [2:0] pass_entry;
  logic [4:0] pass_tag;

  always_ff @(posedge clk) begin
    if (reset | window_begin) begin
      decisions       <= '0;
      count_detected  <= '0;
      count_malformed <= '0;
      count_streams   <= '0;
      count_unasked   <= '0;
      count_passes    <= '0;
      count_fails     <= '0;
      count_missing   <= '0;
      pass_entry      <= '0;
      pass_tag        <= '0;
    end else begin
      if (decision_accept)
        decisions <= decisions + 5'd1;
      if (decision_accept & decision_detected)
        count_detected <= count_detected + 8'd1;
      if (candidate_end & candidate_malformed)
        count_malformed <= count_malformed + 8'd1;
      if (stream_end)
        count_streams <= count_streams + 8'd1;
      if (verdict_unasked & count_unasked != 8'hFF)
        count_unasked <= count_unasked + 8'd1;
      if (verdict_recorded & verdict_pass) begin
        count_passes <= count_passes + 8'd1;
        pass_entry   <= verdict_entry;
        pass_tag     <= verdict_tag;
      end
      if (verdict_recorded & !verdict_pass)
        count_fails <= count_fails + 8'd1;
      if (verdict_missing)
        count_missing <= count_missing + 8'(verdict_missing_count);
    end
  end

  // pending events and decision
  logic [EVENTS-1:0] events;
  logic [EVENTS-1:0] new_events;
  logic              changed;
  logic              record_load;
  logic              record_taken;
  logic              window_done_loaded;
  logic              verdict_waiting;
  logic              verdict_loaded;
  logic              decision_detected_pending;
  logic [2:0]        decision_hypothesis_pending;
  logic [4:0]        decision_index_pending;
  logic [19:0]       decision_metric_pending;

  always_comb begin
    new_events = '0;
    new_events[RECORD_EVENT_DECISION]    = decision_accept;
    new_events[RECORD_EVENT_WINDOW_DONE] = finish;
    new_events[RECORD_EVENT_CRC_PASS]    = verdict_recorded & verdict_pass;
    new_events[RECORD_EVENT_ERROR]       = (candidate_end & candidate_malformed) | verdict_missing
                                         | (finish & finish_reason == REASON_INPUT_TIMEOUT);
  end

  assign changed = |new_events | stream_end | verdict_unasked | verdict_recorded;

  assign record_load  = dirty & !record_request & !acknowledge_synced & !start_acknowledge & !apb_in_reset;
  assign record_taken = record_request & acknowledge_synced;

  // while the apb side is in reset the crossing counts as idle and records are dropped
  always_ff @(posedge clk) begin
    if (reset | apb_in_reset) begin
      events             <= '0;
      dirty              <= 1'b0;
      decision_pending   <= 1'b0;
      record_request     <= 1'b0;
      window_done_loaded <= 1'b0;
      end_waiting        <= 1'b0;
      verdict_waiting    <= 1'b0;
      verdict_loaded     <= 1'b0;
    end else begin
      events <= (record_load ? '0 : events) | new_events;
      dirty  <= (dirty & !record_load) | changed;

      if (decision_accept)
        decision_pending <= 1'b1;
      else if (record_load)
        decision_pending <= 1'b0;

      if (record_load)
        record_request <= 1'b1;
      else if (record_taken)
        record_request <= 1'b0;

      if (record_load & events[RECORD_EVENT_WINDOW_DONE])
        window_done_loaded <= 1'b1;
      else if (record_taken)
        window_done_loaded <= 1'b0;

      if (finish)
        end_waiting <= 1'b1;
      else if (record_taken & window_done_loaded)
        end_waiting <= 1'b0;

      verdict_waiting <= (verdict_waiting & !record_load) | verdict_recorded | verdict_unasked;
      if (record_load)
        verdict_loaded <= verdict_waiting;
      else if (record_taken)
        verdict_loaded <= 1'b0;
    end
  end

  assign verdict_hold = verdict_waiting | verdict_loaded;

  always_ff @(posedge clk) begin
    if (decision_accept) begin
      decision_detected_pending   <= decision_detected;
      decision_hypothesis_pending <= decision_hypothesis;
      decision_index_pending      <= decision_index;
      decision_metric_pending     <= decision_metric[METRIC_WIDTH-1:METRIC_WIDTH-20];
    end
  end

  // record data, loaded only while the crossing is idle
  logic record_clk;

  ssbs_clock_gate u_record_gate (
    .clk         (clk),
    .enable      (reset | record_load),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk) begin
    if (record_load) begin
      record_data[RECORD_EVENT_DECISION +: EVENTS] <= events;
      record_data[RECORD_HAS_DECISION]             <= decision_pending;
      record_data[RECORD_DETECTED]                 <= decision_detected_pending;
      record_data[RECORD_HYPOTHESIS +: 3]          <= decision_hypothesis_pending;
      record_data[RECORD_INDEX +: 5]               <= decision_index_pending;
      record_data[RECORD_METRIC +: 20]             <= decision_metric_pending;
      record_data[RECORD_DECISIONS +: 5]           <= decisions;
      record_data[RECORD_COUNT_DETECTED +: 8]      <= count_detected;
      record_data[RECORD_COUNT_MALFORMED +: 8]     <= count_malformed;
      record_data[RECORD_COUNT_STREAMS +: 8]       <= count_streams;
      record_data[RECORD_COUNT_UNASKED +: 8]       <= count_unasked;
      record_data[RECORD_COUNT_PASSES +: 8]        <= count_passes;
      record_data[RECORD_COUNT_FAILS +: 8]         <= count_fails;
      record_data[RECORD_COUNT_MISSING +: 8]       <= count_missing;
      record_data[RECORD_REASON +: 2]              <= reason;
      record_data[RECORD_PASS_ENTRY +: 3]          <= pass_entry;
      record_data[RECORD_PASS_TAG +: 5]            <= pass_tag;
    end
  end

  // busy and status pins
  always_ff @(posedge clk) begin
    if (reset) begin
      core_busy         <= 1'b0;
      status_decision   <= 1'b0;
      status_detected   <= 1'b0;
      status_hypothesis <= '0;
    end else begin
      core_busy       <= window_begin | (window_active & !finish)
                       | ((end_waiting | finish) & !(record_taken & window_done_loaded) & !apb_in_reset);
      status_decision <= decision_accept;
      if (decision_accept) begin
        status_detected   <= decision_detected;
        status_hypothesis <= decision_hypothesis;
      end
    end
  end

  assign status_busy = core_busy;

endmodule
