package ssbs_pkg;

  // sizing
  localparam int SEGMENTS = 2;
  localparam int HYPOTHESES = 8;
  localparam int SAMPLE_WIDTH = 12;
  localparam int RE_WIDTH = 2 * SAMPLE_WIDTH;
  localparam int SUM_WIDTH = 20;
  localparam int ENTRY_WIDTH = 2 * SUM_WIDTH;
  localparam int METRIC_WIDTH = 40;
  localparam int LLR_WIDTH = 8;
  localparam int LLR_MAX = 127;

  // candidate layout
  localparam int DMRS_BEATS = 72;
  localparam int DATA_BEATS = 216;
  localparam int CANDIDATE_BEATS = DMRS_BEATS + DATA_BEATS;
  localparam int DATA_RES = 432;
  localparam int BUFFER_WORDS = 108;
  localparam int ENTRY_WORDS = 108;
  localparam int QCL_ENTRIES = 8;
  localparam int BANKS = 4;
  localparam int BANK_WORDS_PER_ENTRY = ENTRY_WORDS / BANKS;
  localparam int MAX_CANDIDATES = 20;

  // RE buffer word: RE r of the word in [24r+23:24r] ({Q, I}), its segment in [96+3r+2:96+3r]
  localparam int BUFFER_WIDTH = 128;
  localparam int WORD_SEGMENT_BASE = 4 * RE_WIDTH;

  // record from clk to pclk, field offsets
  localparam int RECORD_EVENT_DECISION = 0;
  localparam int RECORD_EVENT_WINDOW_DONE = 1;
  localparam int RECORD_EVENT_CRC_PASS = 2;
  localparam int RECORD_EVENT_ERROR = 3;
  localparam int RECORD_HAS_DECISION = 4;
  localparam int RECORD_DETECTED = 5;
  localparam int RECORD_HYPOTHESIS = 6;     // 3 bits
  localparam int RECORD_INDEX = 9;          // 5 bits
  localparam int RECORD_METRIC = 14;        // 20 bits, metric [39:20]
  localparam int RECORD_DECISIONS = 34;     // 5 bits, decisions so far in the window
  localparam int RECORD_COUNT_DETECTED = 39;
  localparam int RECORD_COUNT_MALFORMED = 47;
  localparam int RECORD_COUNT_STREAMS = 55;
  localparam int RECORD_COUNT_UNASKED = 63;
  localparam int RECORD_COUNT_PASSES = 71;
  localparam int RECORD_COUNT_FAILS = 79;
  localparam int RECORD_COUNT_MISSING = 87;
  localparam int RECORD_REASON = 95;        // 2 bits
  localparam int RECORD_PASS_ENTRY = 97;    // 3 bits
  localparam int RECORD_PASS_TAG = 100;     // 5 bits
  localparam int RECORD_WIDTH = 105;

  // window end reasons
  localparam logic [1:0] REASON_NONE = 2'd0;
  localparam logic [1:0] REASON_DONE = 2'd1;
  localparam logic [1:0] REASON_PASS = 2'd2;
  localparam logic [1:0] REASON_INPUT_TIMEOUT = 2'd3;

  // segment of subcarrier group g (subcarriers 4g to 4g + 3)
  function automatic int group_segment(input int group);
    return (group * SEGMENTS) / 60;
  endfunction

  // subcarrier group of DMRS RE m (0 to 143)
  function automatic int dmrs_group(input int m);
    if (m < 60)
      return m;
    if (m < 72)
      return m - 60;
    if (m < 84)
      return m - 72 + 48;
    return m - 84;
  endfunction

  // subcarrier group of data RE n (0 to 431)
  function automatic int data_group(input int n);
    if (n < 180)
      return n / 3;
    if (n < 216)
      return (n - 180) / 3;
    if (n < 252)
      return (n - 216) / 3 + 48;
    return (n - 252) / 3;
  endfunction

  function automatic int dmrs_segment(input int m);
    return group_segment(dmrs_group(m));
  endfunction

  function automatic int data_segment(input int n);
    return group_segment(data_group(n));
  endfunction

  // DMRS REs of a segment over the three symbols
  function automatic int segment_dmrs_count(input int segment);
    int count;
    count = 0;
    for (int m = 0; m < 144; m++)
      if (dmrs_segment(m) == segment)
        count++;
    return count;
  endfunction

  function automatic int smallest_dmrs_count();
    int smallest;
    smallest = 144;
    for (int segment = 0; segment < SEGMENTS; segment++)
      if (segment_dmrs_count(segment) < smallest)
        smallest = segment_dmrs_count(segment);
    return smallest;
  endfunction

  // estimate scale, 256 * smallest count / count, rounded to nearest
  function automatic int estimate_scale(input int segment);
    int count;
    count = segment_dmrs_count(segment);
    return (512 * smallest_dmrs_count() + count) / (2 * count);
  endfunction

endpackage
