module ssbs_correlator
  import ssbs_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      scan_en,
  input  logic [31:0]               threshold,

  input  logic                      dmrs_valid,
  input  logic [6:0]                dmrs_beat,
  input  logic [2*RE_WIDTH-1:0]     dmrs_data,
  input  logic                      dmrs_half,
  input  logic [HYPOTHESES*4-1:0]   sequence_bits,
  output logic                      correlator_ready,
  output logic                      correlator_busy,

  output logic                      decision_valid,
  output logic                      decision_detected,
  output logic [2:0]                decision_hypothesis,
  output logic [METRIC_WIDTH-1:0]   decision_metric,
  output logic                      decision_half,

  output logic                      estimate_write,
  output logic                      estimate_half,
  output logic [2:0]                estimate_segment,
  output logic [4*ENTRY_WIDTH-1:0]  estimate_value
);

  // symbol 2 has one-beat runs above four segments
  localparam int QUEUE_DEPTH   = SEGMENTS > 4 ? 3 : 1;
  localparam int PRELOAD_SLOTS = SEGMENTS > 5 ? 3 : 1;
  localparam int ADDRESS_WIDTH = $clog2(SEGMENTS * HYPOTHESES);
  localparam int SLOT_WIDTH    = PRELOAD_SLOTS > 1 ? $clog2(PRELOAD_SLOTS) : 1;

  // lane controls
  logic                          term_valid;
  logic [1:0]                    beat_low;
  logic                          beat_open;
  logic                          beat_close;
  logic                          beat_revisit;
  logic [SLOT_WIDTH-1:0]         beat_slot;
  logic [2:0]                    beat_segment;

  // preloads
  logic [1:0]                    preload_lookup;
  logic [1:0]                    preload_capture;
  logic [1:0][2:0]               preload_segment;
  logic [1:0][SLOT_WIDTH-1:0]    preload_slot;
  logic                          preload_read;
  logic [3:0][ADDRESS_WIDTH-1:0] preload_address;
  logic [HYPOTHESES-1:0]                   lane_lookup;
  logic [HYPOTHESES-1:0]                   lane_capture;
  logic [HYPOTHESES-1:0][2:0]              lane_preload_segment;
  logic [HYPOTHESES-1:0][SLOT_WIDTH-1:0]   lane_preload_slot;
  logic [HYPOTHESES-1:0][ENTRY_WIDTH-1:0]  lane_read_data;

  // write-back
  logic                                    write_active;
  logic [3:0]                              write_select;
  logic [HYPOTHESES-1:0]                   write_grant;
  logic [HYPOTHESES-1:0][2:0]              lane_write_segment;
  logic [HYPOTHESES-1:0][ENTRY_WIDTH-1:0]  lane_write_value;

  // accumulator file ports
  logic [1:0]                    write_enable;
  logic [1:0][ADDRESS_WIDTH-1:0] write_address;
  logic [1:0][ENTRY_WIDTH-1:0]   write_data;
  logic                          read_enable;
  logic [3:0][ADDRESS_WIDTH-1:0] read_address;
  logic [3:0][ENTRY_WIDTH-1:0]   read_data;

  // metric
  logic                          metric_start;
  logic                          metric_done;
  logic                          metric_read;
  logic [3:0][ADDRESS_WIDTH-1:0] metric_address;
  logic                          candidate_half;

  ssbs_correlator_schedule #(
    .QUEUE_DEPTH   (QUEUE_DEPTH),
    .PRELOAD_SLOTS (PRELOAD_SLOTS)
  ) u_schedule (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .dmrs_valid       (dmrs_valid),
    .dmrs_beat        (dmrs_beat),
    .dmrs_half        (dmrs_half),
    .correlator_ready (correlator_ready),
    .correlator_busy  (correlator_busy),
    .term_valid       (term_valid),
    .beat_low         (beat_low),
    .beat_open        (beat_open),
    .beat_close       (beat_close),
    .beat_revisit     (beat_revisit),
    .beat_slot        (beat_slot),
    .beat_segment     (beat_segment),
    .preload_lookup   (preload_lookup),
    .preload_capture  (preload_capture),
    .preload_segment  (preload_segment),
    .preload_slot     (preload_slot),
    .preload_read     (preload_read),
    .preload_address  (preload_address),
    .write_enable     (write_active),
    .write_select     (write_select),
    .write_grant      (write_grant),
    .metric_start     (metric_start),
    .metric_done      (metric_done),
    .candidate_half   (candidate_half)
  );

  // lanes 0 to 3 preload through ports 0 to 3 first, lanes 4 to 7 next
  always_comb begin
    for (int lane = 0; lane < HYPOTHESES; lane++) begin
      lane_lookup[lane]          = preload_lookup[lane / 4];
      lane_capture[lane]         = preload_capture[lane / 4];
      lane_preload_segment[lane] = preload_segment[lane / 4];
      lane_preload_slot[lane]    = preload_slot[lane / 4];
      lane_read_data[lane]       = read_data[lane % 4];
    end
  end

  ssbs_correlator_lane #(
    .QUEUE_DEPTH   (QUEUE_DEPTH),
    .PRELOAD_SLOTS (PRELOAD_SLOTS)
  ) u_lane [HYPOTHESES-1:0] (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .dmrs_valid      (dmrs_valid),
    .dmrs_data       (dmrs_data),
    .sequence_bits   (sequence_bits),
    .term_valid      (term_valid),
    .beat_low        (beat_low),
    .beat_open       (beat_open),
    .beat_close      (beat_close),
    .beat_revisit    (beat_revisit),
    .beat_slot       (beat_slot),
    .beat_segment    (beat_segment),
    .preload_lookup  (lane_lookup),
    .preload_capture (lane_capture),
    .preload_segment (lane_preload_segment),
    .preload_slot    (lane_preload_slot),
    .read_data       (lane_read_data),
    .write_grant     (write_grant),
    .write_segment   (lane_write_segment),
    .write_value     (lane_write_value)
  );

  // port 0 takes the even lanes and port 1 the odd lanes, one pair per cycle
  always_comb begin
    for (int port = 0; port < 2; port++) begin
      write_enable[port]  = write_active;
      write_address[port] = '0;
      write_data[port]    = '0;
      for (int pair = 0; pair < 4; pair++) begin
        if (write_select[pair]) begin
          write_address[port] = write_address[port]
                              | (ADDRESS_WIDTH'((2 * pair + port) * SEGMENTS)
                                 + ADDRESS_WIDTH'(lane_write_segment[2 * pair + port]));
          write_data[port]    = write_data[port] | lane_write_value[2 * pair + port];
        end
      end
    end
  end

  // preloads and metric reads never overlap, idle addresses are zero
  assign read_enable  = preload_read | metric_read;
  assign read_address = preload_address | metric_address;

  ssbs_accumulator_file u_accumulator_file (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data)
  );

  ssbs_metric u_metric (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (scan_en),
    .threshold           (threshold),
    .start               (metric_start),
    .candidate_half      (candidate_half),
    .done                (metric_done),
    .read_enable         (metric_read),
    .read_address        (metric_address),
    .read_data           (read_data),
    .decision_valid      (decision_valid),
    .decision_detected   (decision_detected),
    .decision_hypothesis (decision_hypothesis),
    .decision_metric     (decision_metric),
    .decision_half       (decision_half),
    .estimate_write      (estimate_write),
    .estimate_half       (estimate_half),
    .estimate_segment    (estimate_segment),
    .estimate_value      (estimate_value)
  );

endmodule
