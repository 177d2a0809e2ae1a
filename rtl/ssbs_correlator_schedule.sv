module ssbs_correlator_schedule
  import ssbs_pkg::*;
#(
  parameter int  QUEUE_DEPTH   = 1,
  parameter int  PRELOAD_SLOTS = 1,
  localparam int ADDRESS_WIDTH = $clog2(SEGMENTS * HYPOTHESES),
  localparam int SLOT_WIDTH    = PRELOAD_SLOTS > 1 ? $clog2(PRELOAD_SLOTS) : 1,
  localparam int GROUP_WIDTH   = $clog2(QUEUE_DEPTH + 1)
) (
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          scan_en,

  input  logic                          dmrs_valid,
  input  logic [6:0]                    dmrs_beat,
  input  logic                          dmrs_half,
  output logic                          correlator_ready,
  output logic                          correlator_busy,

  output logic                          term_valid,
  output logic [1:0]                    beat_low,
  output logic                          beat_open,
  output logic                          beat_close,
  output logic                          beat_revisit,
  output logic [SLOT_WIDTH-1:0]         beat_slot,
  output logic [2:0]                    beat_segment,

  output logic [1:0]                    preload_lookup,
  output logic [1:0]                    preload_capture,
  output logic [1:0][2:0]               preload_segment,
  output logic [1:0][SLOT_WIDTH-1:0]    preload_slot,
  output logic                          preload_read,
  output logic [3:0][ADDRESS_WIDTH-1:0] preload_address,

  output logic                          write_enable,
  output logic [3:0]                    write_select,
  output logic [HYPOTHESES-1:0]         write_grant,

  output logic                          metric_start,
  input  logic                          metric_done,
  output logic                          candidate_half
);

  // beats between the trigger of a preload and the beat that needs it
  localparam int PRELOAD_LEAD = 3;

  typedef logic [DMRS_BEATS-1:0]       beat_flags_t;
  typedef logic [DMRS_BEATS-1:0][2:0]  beat_segments_t;
  typedef logic [DMRS_BEATS-1:0][1:0]  beat_pairs_t;
  typedef logic [DMRS_BEATS-1:0][7:0]  beat_numbers_t;

  // run structure of the dmrs beats
  function automatic bit opens_first(input int beat);
    if (beat == 0)
      return 1'b1;
    return dmrs_segment(2 * beat) != dmrs_segment(2 * beat - 1);
  endfunction

  function automatic bit opens_second(input int beat);
    return dmrs_segment(2 * beat + 1) != dmrs_segment(2 * beat);
  endfunction

  function automatic bit opens(input int beat);
    return opens_first(beat) || opens_second(beat);
  endfunction

  function automatic bit closes(input int beat);
    return (beat > 0 && opens(beat)) || beat == DMRS_BEATS - 1;
  endfunction

  function automatic int opened_segment(input int beat);
    return opens_first(beat) ? dmrs_segment(2 * beat) : dmrs_segment(2 * beat + 1);
  endfunction

  function automatic int closed_segment(input int beat);
    if (beat == 0)
      return 0;
    return opens_first(beat) ? dmrs_segment(2 * beat - 1) : dmrs_segment(2 * beat);
  endfunction

  function automatic beat_flags_t revisit_table();
    beat_flags_t result;
    logic [7:0]  visited;
    visited = '0;
    for (int beat = 0; beat < DMRS_BEATS; beat++) begin
      result[beat] = opens(beat) && visited[opened_segment(beat)];
      visited[dmrs_segment(2 * beat)] = 1'b1;
      visited[dmrs_segment(2 * beat + 1)] = 1'b1;
    end
    return result;
  endfunction

  // triggers are placed from the last revisit backwards, two beats apart
  function automatic beat_numbers_t trigger_table(input beat_flags_t revisit);
    beat_numbers_t result;
    int            trigger;
    result = '0;
    trigger = DMRS_BEATS + 2;
    for (int beat = DMRS_BEATS - 1; beat >= 0; beat--)
      if (revisit[beat]) begin
        trigger = beat - PRELOAD_LEAD < trigger - 2 ? beat - PRELOAD_LEAD : trigger - 2;
        result[beat] = trigger < 0 ? 8'hff : 8'(trigger);
      end
    return result;
  endfunction

  function automatic beat_segments_t slot_table(input beat_flags_t revisit);
    beat_segments_t result;
    int             count;
    result = '0;
    count = 0;
    for (int beat = 0; beat < DMRS_BEATS; beat++)
      if (revisit[beat]) begin
        result[beat] = 3'(count % PRELOAD_SLOTS);
        count++;
      end
    return result;
  endfunction

  // a trigger must follow the write-back of its segment and the use of its slot
  function automatic bit schedule_fits(input beat_flags_t revisit, input beat_numbers_t trigger);
    int order [DMRS_BEATS];
    int count;
    int last_close;
    count = 0;
    for (int beat = 0; beat < DMRS_BEATS; beat++)
      if (revisit[beat]) begin
        last_close = -1;
        for (int earlier = 1; earlier < beat; earlier++)
          if (closes(earlier) && closed_segment(earlier) == opened_segment(beat))
            last_close = earlier;
        if (int'(trigger[beat]) < last_close + 1 || int'(trigger[beat]) > beat - PRELOAD_LEAD)
          return 1'b0;
        if (count >= PRELOAD_SLOTS && int'(trigger[beat]) < order[count - PRELOAD_SLOTS])
          return 1'b0;
        order[count] = beat;
        count++;
      end
    return 1'b1;
  endfunction

  function automatic beat_pairs_t low_table();
    beat_pairs_t result;
    for (int beat = 0; beat < DMRS_BEATS; beat++) begin
      result[beat][0] = !opens_first(beat);
      result[beat][1] = !opens_first(beat) && !opens_second(beat);
    end
    return result;
  endfunction

  function automatic beat_flags_t open_table();
    beat_flags_t result;
    for (int beat = 0; beat < DMRS_BEATS; beat++)
      result[beat] = opens(beat);
    return result;
  endfunction

  function automatic beat_flags_t close_table();
    beat_flags_t result;
    for (int beat = 0; beat < DMRS_BEATS; beat++)
      result[beat] = closes(beat);
    return result;
  endfunction

  function automatic beat_segments_t closed_table();
    beat_segments_t result;
    for (int beat = 0; beat < DMRS_BEATS; beat++)
      result[beat] = 3'(closed_segment(beat));
    return result;
  endfunction

  function automatic beat_flags_t trigger_flags(input beat_flags_t revisit, input beat_numbers_t trigger);
    beat_flags_t result;
    result = '0;
    for (int beat = 0; beat < DMRS_BEATS; beat++)
      if (revisit[beat])
        result[trigger[beat][6:0]] = 1'b1;
    return result;
  endfunction

  function automatic beat_segments_t trigger_segments(input beat_flags_t revisit, input beat_numbers_t trigger);
    beat_segments_t result;
    result = '0;
    for (int beat = 0; beat < DMRS_BEATS; beat++)
      if (revisit[beat])
        result[trigger[beat][6:0]] = 3'(opened_segment(beat));
    return result;
  endfunction

  function automatic beat_segments_t trigger_slots(input beat_flags_t revisit, input beat_numbers_t trigger);
    beat_segments_t result;
    beat_segments_t slot;
    result = '0;
    slot = slot_table(revisit);
    for (int beat = 0; beat < DMRS_BEATS; beat++)
      if (revisit[beat])
        result[trigger[beat][6:0]] = slot[beat];
    return result;
  endfunction

  localparam beat_flags_t    REVISIT_TABLE         = revisit_table();
  localparam beat_numbers_t  TRIGGER_TABLE         = trigger_table(REVISIT_TABLE);
  localparam beat_pairs_t    LOW_TABLE             = low_table();
  localparam beat_flags_t    OPEN_TABLE            = open_table();
  localparam beat_flags_t    CLOSE_TABLE           = close_table();
  localparam beat_segments_t CLOSED_TABLE          = closed_table();
  localparam beat_segments_t SLOT_TABLE            = slot_table(REVISIT_TABLE);
  localparam beat_flags_t    TRIGGER_FLAGS         = trigger_flags(REVISIT_TABLE, TRIGGER_TABLE);
  localparam beat_segments_t TRIGGER_SEGMENTS      = trigger_segments(REVISIT_TABLE, TRIGGER_TABLE);
  localparam beat_segments_t TRIGGER_SLOTS         = trigger_slots(REVISIT_TABLE, TRIGGER_TABLE);

  if (!schedule_fits(REVISIT_TABLE, TRIGGER_TABLE)) begin : g_schedule_check
    $error("preload schedule does not fit with %0d slots", PRELOAD_SLOTS);
  end

  logic gated_clk;
  logic clock_enable;

  logic       beat_final;
  logic       beat_trigger;
  logic [2:0] beat_trigger_segment;
  logic [SLOT_WIDTH-1:0] beat_trigger_slot;

  logic       term_close;
  logic       term_final;
  logic       push;
  logic       drain;
  logic [GROUP_WIDTH-1:0] groups;
  logic       final_pending;
  logic       busy;

  logic [3:1]                  preload_stage;
  logic [2:1][2:0]             preload_stage_segment;
  logic [2:1][SLOT_WIDTH-1:0]  preload_stage_slot;

  // beat decode
  assign beat_final = dmrs_beat == 7'(DMRS_BEATS - 1);
  assign beat_trigger = dmrs_valid && TRIGGER_FLAGS[dmrs_beat];
  assign beat_trigger_segment = TRIGGER_SEGMENTS[dmrs_beat];
  assign beat_trigger_slot = SLOT_WIDTH'(TRIGGER_SLOTS[dmrs_beat]);

  // lane controls, registered in each lane
  assign beat_low     = LOW_TABLE[dmrs_beat];
  assign beat_open    = OPEN_TABLE[dmrs_beat];
  assign beat_close   = CLOSE_TABLE[dmrs_beat];
  assign beat_revisit = REVISIT_TABLE[dmrs_beat];
  assign beat_slot    = SLOT_WIDTH'(SLOT_TABLE[dmrs_beat]);
  assign beat_segment = CLOSED_TABLE[dmrs_beat];

  assign clock_enable = reset
                      | dmrs_valid
                      | term_valid
                      | (|preload_stage)
                      | (|groups)
                      | metric_done;

  ssbs_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // term valid, one cycle behind the dmrs bus
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      term_valid <= 1'b0;
    end else begin
      term_valid <= dmrs_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    term_close <= beat_close;
    term_final <= beat_final;
  end

  // lanes 0 to 3 look up one cycle after the trigger, lanes 4 to 7 one cycle later
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      preload_stage <= '0;
    end else begin
      preload_stage <= {preload_stage[2:1], beat_trigger};
    end
  end

  always_ff @(posedge gated_clk) begin
    preload_stage_segment[1] <= beat_trigger_segment;
    preload_stage_slot[1]    <= beat_trigger_slot;
    preload_stage_segment[2] <= preload_stage_segment[1];
    preload_stage_slot[2]    <= preload_stage_slot[1];
  end

  assign preload_lookup  = preload_stage[2:1];
  assign preload_capture = preload_stage[3:2];
  assign preload_segment = preload_stage_segment;
  assign preload_slot    = preload_stage_slot;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      preload_read <= 1'b0;
      preload_address <= '0;
    end else begin
      preload_read <= beat_trigger || preload_stage[1];
      for (int port = 0; port < 4; port++) begin
        if (beat_trigger)
          preload_address[port] <= ADDRESS_WIDTH'(port * SEGMENTS) + ADDRESS_WIDTH'(beat_trigger_segment);
        else if (preload_stage[1])
          preload_address[port] <= ADDRESS_WIDTH'((port + 4) * SEGMENTS) + ADDRESS_WIDTH'(preload_stage_segment[1]);
        else
          preload_address[port] <= '0;
      end
    end
  end

  // write-back groups, one lane pair per cycle
  assign push  = term_valid && term_close;
  assign drain = (groups != '0) && write_select[3];

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      groups        <= '0;
      write_select  <= 4'b0001;
      final_pending <= 1'b0;
    end else begin
      groups <= groups + GROUP_WIDTH'(push) - GROUP_WIDTH'(drain);
      if (groups != '0)
        write_select <= {write_select[2:0], write_select[3]};
      if (push && term_final)
        final_pending <= 1'b1;
      else if (metric_start)
        final_pending <= 1'b0;
    end
  end

  assign write_enable = groups != '0;

  always_comb begin
    for (int lane = 0; lane < HYPOTHESES; lane++)
      write_grant[lane] = write_enable && write_select[lane / 2];
  end

  // hypothesis 0 is read in the cycle after its last write lands
  assign metric_start = final_pending && groups == GROUP_WIDTH'(1) && write_select[0];

  // the queue never fills at four segments or fewer
  if (QUEUE_DEPTH == 1) begin : g_always_ready
    assign correlator_ready = 1'b1;
  end else begin : g_ready
    logic                 beat_close;
    logic [GROUP_WIDTH:0] reserved;
    assign beat_close = dmrs_valid && CLOSE_TABLE[dmrs_beat];
    assign reserved = (GROUP_WIDTH + 1)'(groups) + (GROUP_WIDTH + 1)'(push) + (GROUP_WIDTH + 1)'(beat_close);
    // room for the beat in flight and the next one
    always_ff @(posedge gated_clk) begin
      if (reset)
        correlator_ready <= 1'b1;
      else
        correlator_ready <= reserved <= (GROUP_WIDTH + 1)'(QUEUE_DEPTH - 2);
    end
  end

  // busy from beat 71 until the estimates are out
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      busy <= 1'b0;
    end else if (dmrs_valid && beat_final) begin
      busy <= 1'b1;
    end else if (metric_done) begin
      busy <= 1'b0;
    end
  end

  assign correlator_busy = busy || (dmrs_valid && beat_final);

  always_ff @(posedge gated_clk) begin
    if (dmrs_valid && beat_final)
      candidate_half <= dmrs_half;
  end

endmodule
