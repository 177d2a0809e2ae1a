module ssbs_ingest
  import ssbs_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    scan_en,

  input  logic [47:0]             s_axis_re_tdata,
  input  logic [5:0]              s_axis_re_tuser,
  input  logic                    s_axis_re_tlast,
  input  logic                    s_axis_re_tvalid,
  output logic                    s_axis_re_tready,

  input  logic                    window_start,
  input  logic                    window_open,
  input  logic                    candidate_allowed,
  input  logic                    candidate_half,
  output logic                    beat_accepted,
  output logic                    input_idle,
  output logic                    candidate_start,
  output logic [4:0]              candidate_tuser,
  output logic                    candidate_start_half,
  output logic                    candidate_end,
  output logic                    candidate_malformed,

  output logic                    dmrs_valid,
  output logic [6:0]              dmrs_beat,
  output logic                    dmrs_first,
  output logic [2*RE_WIDTH-1:0]   dmrs_data,
  output logic                    dmrs_half,
  input  logic                    correlator_ready,

  output logic                    buffer_write,
  output logic                    buffer_write_half,
  output logic [6:0]              buffer_write_address,
  output logic [BUFFER_WIDTH-1:0] buffer_write_data
);

  localparam int BEAT_WIDTH = 2 * RE_WIDTH;
  localparam int LAST_INDEX = CANDIDATE_BEATS - 1;
  localparam int SEGMENT_WIDTH = 3;
  localparam int PAIR_SEGMENT_WIDTH = 2 * SEGMENT_WIDTH;

  // segments of the two data REs of each beat, by beat index
  function automatic logic [CANDIDATE_BEATS*PAIR_SEGMENT_WIDTH-1:0] segment_table();
    logic [CANDIDATE_BEATS*PAIR_SEGMENT_WIDTH-1:0] table_bits;
    table_bits = '0;
    for (int index = DMRS_BEATS; index < CANDIDATE_BEATS; index++) begin
      table_bits[index*PAIR_SEGMENT_WIDTH +: SEGMENT_WIDTH] =
        SEGMENT_WIDTH'(data_segment(2 * (index - DMRS_BEATS)));
      table_bits[index*PAIR_SEGMENT_WIDTH + SEGMENT_WIDTH +: SEGMENT_WIDTH] =
        SEGMENT_WIDTH'(data_segment(2 * (index - DMRS_BEATS) + 1));
    end
    return table_bits;
  endfunction

  localparam logic [CANDIDATE_BEATS*PAIR_SEGMENT_WIDTH-1:0] SEGMENT_TABLE = segment_table();

  logic gated_clk;
  logic fifo_used;
  logic port_ready;

  ssbs_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (reset | s_axis_re_tready | port_ready | fifo_used),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // port register
  logic                  port_valid;
  logic [BEAT_WIDTH-1:0] port_data;
  logic [5:0]            port_user;
  logic                  port_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      port_valid <= 1'b0;
      port_ready <= 1'b0;
    end else begin
      port_valid <= s_axis_re_tvalid;
      port_ready <= s_axis_re_tready;
    end
  end

  always_ff @(posedge gated_clk) begin
    port_data <= s_axis_re_tdata;
    port_user <= s_axis_re_tuser;
    port_last <= s_axis_re_tlast;
  end

  logic port_beat;

  assign port_beat     = port_valid & port_ready;
  assign beat_accepted = port_beat;
  assign input_idle    = port_ready & !port_valid;

  // candidate framing at the port
  logic       discarding;
  logic [8:0] next_index;
  logic       overrun;
  logic       expect_first;
  logic       expect_last;
  logic       expect_dmrs;

  logic       frame_keep;
  logic [8:0] frame_index;
  logic       frame_over;
  logic       frame_first;
  logic       frame_dmrs;
  logic       frame_malformed;

  assign frame_keep      = port_beat & (!discarding | port_user[5]);
  assign frame_index     = discarding ? 9'd0 : next_index;
  assign frame_over      = !discarding & overrun;
  assign frame_first     = discarding | expect_first;
  assign frame_dmrs      = discarding | expect_dmrs;
  assign frame_malformed = port_last & (discarding | !expect_last);

  logic discarding_next;
  logic overrun_next;
  logic expect_first_next;
  logic expect_last_next;
  logic expect_dmrs_next;
  logic [8:0] next_index_next;

  always_comb begin
    discarding_next   = discarding;
    next_index_next   = next_index;
    overrun_next      = overrun;
    expect_first_next = expect_first;
    expect_last_next  = expect_last;
    expect_dmrs_next  = expect_dmrs;

    if (window_start) begin
      discarding_next   = 1'b1;
      next_index_next   = '0;
      overrun_next      = 1'b0;
      expect_first_next = 1'b0;
      expect_last_next  = 1'b0;
      expect_dmrs_next  = 1'b0;
    end else if (frame_keep) begin
      discarding_next = 1'b0;
      if (port_last) begin
        next_index_next   = '0;
        overrun_next      = 1'b0;
        expect_first_next = 1'b1;
        expect_last_next  = 1'b0;
        expect_dmrs_next  = 1'b1;
      end else begin
        next_index_next   = frame_index + 9'd1;
        overrun_next      = frame_over | (frame_index == 9'(LAST_INDEX));
        expect_first_next = 1'b0;
        expect_last_next  = !frame_over & (frame_index == 9'(LAST_INDEX - 1));
        expect_dmrs_next  = !frame_over & (frame_index < 9'(DMRS_BEATS - 1));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      discarding   <= 1'b1;
      next_index   <= '0;
      overrun      <= 1'b0;
      expect_first <= 1'b0;
      expect_last  <= 1'b0;
      expect_dmrs  <= 1'b0;
    end else begin
      discarding   <= discarding_next;
      next_index   <= next_index_next;
      overrun      <= overrun_next;
      expect_first <= expect_first_next;
      expect_last  <= expect_last_next;
      expect_dmrs  <= expect_dmrs_next;
    end
  end

  // skid buffer, two beats
  typedef struct packed {
    logic [BEAT_WIDTH-1:0] data;
    logic [4:0]            user;
    logic [8:0]            index;
    logic                  over;
    logic                  first;
    logic                  dmrs;
    logic                  last;
    logic                  malformed;
  } beat_t;

  beat_t      frame_beat;
  beat_t      slot [2];
  logic [1:0] fifo_count;

  assign frame_beat.data      = port_data;
  assign frame_beat.user      = port_user[4:0];
  assign frame_beat.index     = frame_index;
  assign frame_beat.over      = frame_over;
  assign frame_beat.first     = frame_first;
  assign frame_beat.dmrs      = frame_dmrs;
  assign frame_beat.last      = port_last;
  assign frame_beat.malformed = frame_malformed;

  assign fifo_used = fifo_count != 2'd0;

  beat_t head;
  logic  head_valid;

  assign head       = fifo_used ? slot[0] : frame_beat;
  assign head_valid = fifo_used | frame_keep;

  // beat processing
  logic [1:0] settle;
  logic       consume;

  assign consume = head_valid & window_open
                 & (!head.first | (candidate_allowed & settle == 2'd0))
                 & (!head.dmrs | correlator_ready);

  logic [1:0] fifo_count_next;

  always_comb begin
    fifo_count_next = fifo_count;
    if (window_start)
      fifo_count_next = '0;
    else if (fifo_used)
      fifo_count_next = fifo_count - 2'(consume) + 2'(frame_keep);
    else if (frame_keep & !consume)
      fifo_count_next = 2'd1;
  end

  always_ff @(posedge clk) begin
    if (reset)
      fifo_count <= '0;
    else
      fifo_count <= fifo_count_next;
  end

  always_ff @(posedge gated_clk) begin
    if (fifo_used & consume) begin
      slot[0] <= slot[1];
      if (frame_keep)
        slot[fifo_count[1]] <= frame_beat;
    end else if (frame_keep & (fifo_used | !consume)) begin
      slot[fifo_count[0]] <= frame_beat;
    end
  end

  // tready, kept low ahead of a first beat that may not start and while one waits
  // (a first beat after an end that the framing did not foresee)
  logic first_ahead;
  logic first_waiting;

  assign first_ahead   = expect_first_next | (expect_last_next & s_axis_re_tready);
  assign first_waiting = head_valid & head.first & !(candidate_allowed & settle == 2'd0);

  always_ff @(posedge clk) begin
    if (reset)
      s_axis_re_tready <= 1'b0;
    else
      s_axis_re_tready <= window_open
                        & (fifo_count_next == 2'd0 | (fifo_count_next == 2'd1 & !s_axis_re_tready))
                        & !(first_ahead & !candidate_allowed) & !first_waiting;
  end

  // candidate and beat events
  logic current_half;
  logic beat_half;
  logic head_data;

  assign beat_half = head.first ? candidate_half : current_half;
  assign head_data = !head.over & !head.dmrs;

  always_ff @(posedge clk) begin
    if (reset) begin
      current_half    <= 1'b0;
      settle          <= '0;
      candidate_start <= 1'b0;
      candidate_end   <= 1'b0;
      dmrs_valid      <= 1'b0;
      buffer_write    <= 1'b0;
    end else begin
      candidate_start <= consume & head.first;
      candidate_end   <= consume & head.last;
      dmrs_valid      <= consume & head.dmrs;
      buffer_write    <= consume & head_data & head.index[0];
      if (consume)
        current_half <= beat_half;
      // a malformed end may leave the start conditions stale for a few cycles
      if (consume & head.last & head.malformed)
        settle <= 2'd3;
      else if (settle != 2'd0)
        settle <= settle - 2'd1;
    end
  end

  // dmrs bus and buffer words
  localparam int WORD_WIDTH = 2 * (BEAT_WIDTH + PAIR_SEGMENT_WIDTH);

  logic [PAIR_SEGMENT_WIDTH-1:0] pair_segments;
  logic [BEAT_WIDTH-1:0]         low_data;
  logic [PAIR_SEGMENT_WIDTH-1:0] low_segments;
  logic [WORD_WIDTH-1:0]         write_word;

  assign pair_segments = SEGMENT_TABLE[head.index*PAIR_SEGMENT_WIDTH +: PAIR_SEGMENT_WIDTH];

  always_ff @(posedge gated_clk) begin
    if (consume) begin
      candidate_malformed <= head.malformed;
      if (head.first) begin
        candidate_tuser      <= head.user;
        candidate_start_half <= candidate_half;
      end
      if (head.dmrs) begin
        dmrs_beat <= head.index[6:0];
        dmrs_first <= head.first;
        dmrs_data <= head.data;
        dmrs_half <= beat_half;
      end
      if (head_data & !head.index[0]) begin
        low_data     <= head.data;
        low_segments <= pair_segments;
      end
      if (head_data & head.index[0]) begin
        buffer_write_half    <= beat_half;
        buffer_write_address <= 7'(head.index[8:1] - 8'(DMRS_BEATS / 2));
        write_word           <= {pair_segments, low_segments, head.data, low_data};
      end
    end
  end

  assign buffer_write_data = {(BUFFER_WIDTH - WORD_WIDTH)'(0), write_word};

endmodule
