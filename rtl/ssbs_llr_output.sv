module ssbs_llr_output
  import ssbs_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic [23:0] verdict_timeout,
  input  logic        window_start,
  input  logic        stop_streams,
  output logic        idle,

  input  logic        occasion_done,
  input  logic [2:0]  occasion_entry,
  output logic        stream_ready,

  output logic        stream_read,
  output logic [2:0]  stream_read_entry,
  output logic [6:0]  stream_read_word,
  input  logic        stream_grant,
  input  logic        stream_data_valid,
  input  logic [63:0] stream_data,
  output logic        stream_active,
  output logic [2:0]  stream_active_entry,

  output logic [63:0] m_axis_llr_tdata,
  output logic [7:0]  m_axis_llr_tuser,
  output logic        m_axis_llr_tlast,
  output logic        m_axis_llr_tvalid,
  input  logic        m_axis_llr_tready,

  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] crc_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        crc_valid,
  output logic        crc_ready,

  output logic        stream_end,
  output logic [2:0]  stream_end_entry,
  output logic [4:0]  stream_end_tag,
  input  logic        verdict_hold,
  output logic        verdict_idle,
  output logic        verdict_recorded,
  output logic        verdict_pass,
  output logic [2:0]  verdict_entry,
  output logic [4:0]  verdict_tag,
  output logic        verdict_unasked,
  output logic        verdict_missing,
  output logic [5:0]  verdict_missing_count,
  output logic        streams_unanswered
);

  localparam int BUFFER_DEPTH = 6;

  typedef logic [3:0] pointer_t;

  function automatic pointer_t advance(input pointer_t pointer);
    if (pointer[2:0] == 3'(BUFFER_DEPTH - 1))
      return {!pointer[3], 3'd0};
    return pointer + 4'd1;
  endfunction

  logic gated_clk;
  logic pending_valid;

  ssbs_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (stream_active | pending_valid | occasion_done | reset),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // occasion waiting for its stream
  logic       stream_start;
  logic       pending_next;
  logic [2:0] pending_entry;
  logic       stream_active_next;
  logic       last_taken;

  assign stream_start = (pending_valid || occasion_done) && !stream_active && !stop_streams;
  assign pending_next = !stop_streams && (pending_valid || occasion_done) && !stream_start;
  assign stream_active_next = (stream_active && !last_taken) || stream_start;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      pending_valid <= 1'b0;
      stream_ready <= 1'b1;
      stream_active <= 1'b0;
      idle <= 1'b1;
    end else begin
      pending_valid <= pending_next;
      stream_ready <= !pending_next;
      stream_active <= stream_active_next;
      idle <= !pending_next && !stream_active_next;
    end
  end

  always_ff @(posedge gated_clk)
    if (occasion_done)
      pending_entry <= occasion_entry;

  // stream tag and entry
  logic [4:0] tag_counter;
  logic [4:0] stream_tag;

  assign stream_read_entry = stream_active_entry;

  always_ff @(posedge gated_clk) begin
    if (reset)
      tag_counter <= '0;
    else if (stream_start)
      tag_counter <= tag_counter + 5'd1;
  end

  always_ff @(posedge gated_clk) begin
    if (stream_start) begin
      stream_active_entry <= pending_valid ? pending_entry : occasion_entry;
      stream_tag <= tag_counter;
    end
  end

  // word reads, one buffer slot reserved per grant
  logic [2:0]  outstanding;
  logic [2:0]  outstanding_next;
  logic [6:0]  read_word_next;
  logic        consumed;
  logic [2:0]  last_pending;

  assign outstanding_next = outstanding + 3'(stream_grant) - 3'(consumed);
  assign read_word_next = stream_start ? 7'd0 : stream_read_word + 7'(stream_grant);

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      stream_read <= 1'b0;
      outstanding <= '0;
      last_pending <= '0;
    end else begin
      stream_read <= stream_active_next && (read_word_next != 7'(ENTRY_WORDS))
        && (outstanding_next != 3'(BUFFER_DEPTH));
      outstanding <= outstanding_next;
      last_pending <= {last_pending[1:0], stream_grant && (stream_read_word == 7'(ENTRY_WORDS - 1))};
    end
  end

  always_ff @(posedge gated_clk)
    stream_read_word <= read_word_next;

  // beat buffer
  logic [64:0] buffer [BUFFER_DEPTH];
  pointer_t    write_pointer;
  pointer_t    read_pointer;
  logic        buffer_filled;
  logic [64:0] buffer_head;

  assign buffer_filled = (write_pointer != read_pointer);
  assign buffer_head = buffer[read_pointer[2:0]];

  always_ff @(posedge gated_clk) begin
    if (reset)
      write_pointer <= '0;
    else if (stream_data_valid)
      write_pointer <= advance(write_pointer);
  end

  always_ff @(posedge gated_clk)
    if (stream_data_valid)
      buffer[write_pointer[2:0]] <= {last_pending[2], stream_data};

  // output flops, held only while a beat waits for tready
  logic output_load;

  assign output_load = m_axis_llr_tready || !m_axis_llr_tvalid;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      m_axis_llr_tvalid <= 1'b0;
      m_axis_llr_tlast <= 1'b0;
      m_axis_llr_tuser <= '0;
      read_pointer <= '0;
    end else if (output_load) begin
      m_axis_llr_tvalid <= buffer_filled;
      m_axis_llr_tlast <= buffer_head[64];
      m_axis_llr_tuser <= {stream_tag, stream_active_entry};
      if (buffer_filled)
        read_pointer <= advance(read_pointer);
    end
  end

  always_ff @(posedge gated_clk)
    if (output_load)
      m_axis_llr_tdata <= buffer_head[63:0];

  // tready reaches only the output flops, so a taken beat is seen a cycle later
  // from the read pointer and tvalid
  logic     valid_seen;
  logic     last_seen;
  pointer_t read_pointer_seen;
  logic     beat_taken;

  assign consumed = (read_pointer != read_pointer_seen);
  assign beat_taken = valid_seen && (consumed || !m_axis_llr_tvalid);
  assign last_taken = beat_taken && last_seen;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      valid_seen <= 1'b0;
      read_pointer_seen <= '0;
    end else begin
      valid_seen <= m_axis_llr_tvalid;
      read_pointer_seen <= read_pointer;
    end
  end

  always_ff @(posedge gated_clk)
    last_seen <= m_axis_llr_tlast;

  // entry of every unanswered stream by tag
  logic [2:0] tag_entry [32];

  always_ff @(posedge gated_clk)
    if (last_taken)
      tag_entry[stream_tag] <= stream_active_entry;

  // crc port
  logic       crc_valid_port;
  logic [4:0] crc_tag_port;
  logic       crc_pass_port;
  logic       crc_ready_seen;
  logic       verdict_taken;

  assign verdict_taken = crc_valid_port && crc_ready_seen;

  always_ff @(posedge clk) begin
    if (reset) begin
      crc_valid_port <= 1'b0;
      crc_ready_seen <= 1'b0;
    end else begin
      crc_valid_port <= crc_valid;
      crc_ready_seen <= crc_ready;
    end
  end

  always_ff @(posedge clk) begin
    crc_tag_port <= crc_data[12:8];
    crc_pass_port <= crc_data[0];
  end

  // unanswered streams and verdict matching
  logic [5:0]  unanswered;
  logic [5:0]  unanswered_kept;
  logic [5:0]  unanswered_next;
  logic [4:0]  oldest_tag;
  logic [23:0] timer;
  logic        match;
  logic        expire;

  assign match = verdict_taken && !window_start && (unanswered != '0) && (crc_tag_port == oldest_tag);
  assign expire = !window_start && !match && (unanswered != '0) && (verdict_timeout != '0) && (timer == verdict_timeout);
  assign unanswered_kept = (window_start || expire) ? 6'd0 : unanswered - 6'(match);
  assign unanswered_next = unanswered_kept + 6'(last_taken);

  always_ff @(posedge clk) begin
    if (reset) begin
      unanswered <= '0;
      streams_unanswered <= 1'b0;
      verdict_missing <= 1'b0;
      stream_end <= 1'b0;
    end else begin
      unanswered <= unanswered_next;
      streams_unanswered <= (unanswered_next != '0);
      verdict_missing <= expire;
      stream_end <= last_taken;
    end
  end

  always_ff @(posedge clk) begin
    if (last_taken && (unanswered_kept == '0))
      oldest_tag <= stream_tag;
    else if (match)
      oldest_tag <= oldest_tag + 5'd1;
    if (match || (unanswered_kept == '0))
      timer <= '0;
    else
      timer <= timer + 24'd1;
    if (expire)
      verdict_missing_count <= unanswered;
    if (last_taken) begin
      stream_end_entry <= stream_active_entry;
      stream_end_tag <= stream_tag;
    end
  end

  // a judged verdict takes effect in the next cycle, whatever records wait, so its
  // counters, pass fields and event follow the order of the handshakes; crc_ready is
  // low from the second cycle after an accepted verdict until its record has crossed
  logic       judged_valid;
  logic [9:0] judged;
  logic [9:0] judged_held;

  assign judged = {match, crc_pass_port, tag_entry[oldest_tag], oldest_tag};

  // no verdict between the pin and its record pulse
  assign verdict_idle = !verdict_taken && !judged_valid && !verdict_recorded && !verdict_unasked;

  always_ff @(posedge clk) begin
    if (reset) begin
      judged_valid <= 1'b0;
      crc_ready <= 1'b0;
      verdict_recorded <= 1'b0;
      verdict_unasked <= 1'b0;
    end else begin
      judged_valid <= verdict_taken;
      crc_ready <= !verdict_hold && verdict_idle;
      verdict_recorded <= judged_valid && judged_held[9];
      verdict_unasked <= judged_valid && !judged_held[9];
    end
  end

  always_ff @(posedge clk) begin
    if (verdict_taken)
      judged_held <= judged;
    if (judged_valid)
      {verdict_pass, verdict_entry, verdict_tag} <= judged_held[8:0];
  end

endmodule
