module ssbs
  import ssbs_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,

  input  logic [47:0] s_axis_re_tdata,
  input  logic [5:0]  s_axis_re_tuser,
  input  logic        s_axis_re_tlast,
  input  logic        s_axis_re_tvalid,
  output logic        s_axis_re_tready,

  output logic [63:0] m_axis_llr_tdata,
  output logic [7:0]  m_axis_llr_tuser,
  output logic        m_axis_llr_tlast,
  output logic        m_axis_llr_tvalid,
  input  logic        m_axis_llr_tready,

  input  logic [15:0] crc_data,
  input  logic        crc_valid,
  output logic        crc_ready,

  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  input  logic [2:0]  apb_pprot,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  output logic        status_busy,
  output logic        status_decision,
  output logic        status_detected,
  output logic [2:0]  status_hypothesis,
  output logic        irq,

  input  logic        scan_en,
  input  logic [11:0] scan_in,
  output logic [11:0] scan_out
);

  // chains are stitched after placement
  assign scan_out = '0;

  // resets
  logic core_reset;
  logic apb_reset;

  ssbs_reset_synchronizer u_core_reset_sync (
    .clk       (clk),
    .reset_n   (rst_n),
    .reset     (core_reset)
  );

  ssbs_reset_synchronizer u_apb_reset_sync (
    .clk       (pclk),
    .reset_n   (presetn),
    .reset     (apb_reset)
  );

  // pclk to clk: configuration and start
  logic        start_request;
  logic        start_acknowledge;
  logic [9:0]  config_cell_id;
  logic [4:0]  config_candidates;
  logic [1:0]  config_qcl_select;
  logic        config_stop_on_pass;
  logic [31:0] config_threshold;
  logic [4:0]  config_llr_shift;
  logic [23:0] config_verdict_timeout;
  logic [23:0] config_input_timeout;

  // clk to pclk: records and state
  logic                    record_request;
  logic                    record_acknowledge;
  logic [RECORD_WIDTH-1:0] record_data;
  logic                    core_busy;

  // sampled configuration in clk
  logic [9:0]  cell_id;
  logic [31:0] threshold;
  logic [4:0]  llr_shift;
  logic [23:0] verdict_timeout;

  // window and candidates
  logic       window_start;
  logic       window_open;
  logic       candidate_allowed;
  logic       candidate_half;
  logic       beat_accepted;
  logic       input_idle;
  logic       candidate_start;
  logic [4:0] candidate_tuser;
  logic       candidate_start_half;
  logic       candidate_end;
  logic       candidate_malformed;

  // sequence generator
  logic                     load_states;
  logic                     states_ready;
  logic                     scramble_ready;
  logic [HYPOTHESES*4-1:0]  sequence_bits;
  logic [HYPOTHESES*31-1:0] scramble_x1;
  logic [HYPOTHESES*31-1:0] scramble_x2;

  // DMRS beats
  logic                  dmrs_valid;
  logic [6:0]            dmrs_beat;
  logic                  dmrs_first;
  logic [2*RE_WIDTH-1:0] dmrs_data;
  logic                  dmrs_half;
  logic                  correlator_ready;

  // decision and estimates
  logic                      correlator_busy;
  logic                      decision_valid;
  logic                      decision_detected;
  logic [2:0]                decision_hypothesis;
  logic [METRIC_WIDTH-1:0]   decision_metric;
  logic                      decision_half;
  logic                      estimate_write;
  logic                      estimate_half;
  logic [2:0]                estimate_segment;
  logic [4*ENTRY_WIDTH-1:0]  estimate_value;

  // RE buffer
  logic                    buffer_write;
  logic                    buffer_write_half;
  logic [6:0]              buffer_write_address;
  logic [BUFFER_WIDTH-1:0] buffer_write_data;
  logic                    buffer_read;
  logic                    buffer_read_half;
  logic [6:0]              buffer_read_address;
  logic [BUFFER_WIDTH-1:0] buffer_read_data;

  // occasions
  logic       equalize_start;
  logic       equalize_half;
  logic       equalize_done;
  logic       equalizer_idle;
  logic       combine_start;
  logic [2:0] combine_entry;
  logic [1:0] combine_group;
  logic [2:0] combine_hypothesis;
  logic       combiner_ready;
  logic       combiner_idle;
  logic                   llr_valid;
  logic [2*LLR_WIDTH-1:0] llr_pair;
  logic                   llr_ready;

  // streams and verdicts
  logic       occasion_done;
  logic [2:0] occasion_entry;
  logic       stream_ready;
  logic       stream_read;
  logic [2:0] stream_read_entry;
  logic [6:0] stream_read_word;
  logic       stream_grant;
  logic       stream_data_valid;
  logic [63:0] stream_data;
  logic       stream_active;
  logic [2:0] stream_active_entry;
  logic       stop_streams;
  logic       output_idle;
  logic       stream_end;
  logic [2:0] stream_end_entry;
  logic [4:0] stream_end_tag;
  logic       verdict_hold;
  logic       verdict_idle;
  logic       verdict_recorded;
  logic       verdict_pass;
  logic [2:0] verdict_entry;
  logic [4:0] verdict_tag;
  logic       verdict_unasked;
  logic       verdict_missing;
  logic [5:0] verdict_missing_count;
  logic       streams_unanswered;

  ssbs_apb_registers u_apb_registers (
    .pclk                   (pclk),
    .reset                  (apb_reset),
    .scan_en                (scan_en),
    .apb_paddr              (apb_paddr),
    .apb_psel               (apb_psel),
    .apb_penable            (apb_penable),
    .apb_pwrite             (apb_pwrite),
    .apb_pwdata             (apb_pwdata),
    .apb_pstrb              (apb_pstrb),
    .apb_pprot              (apb_pprot),
    .apb_prdata             (apb_prdata),
    .apb_pready             (apb_pready),
    .apb_pslverr            (apb_pslverr),
    .irq                    (irq),
    .start_request          (start_request),
    .start_acknowledge      (start_acknowledge),
    .config_cell_id         (config_cell_id),
    .config_candidates      (config_candidates),
    .config_qcl_select      (config_qcl_select),
    .config_stop_on_pass    (config_stop_on_pass),
    .config_threshold       (config_threshold),
    .config_llr_shift       (config_llr_shift),
    .config_verdict_timeout (config_verdict_timeout),
    .config_input_timeout   (config_input_timeout),
    .record_request         (record_request),
    .record_data            (record_data),
    .record_acknowledge     (record_acknowledge),
    .core_busy              (core_busy),
    .core_reset             (core_reset)
  );

  ssbs_search_control u_search_control (
    .clk                    (clk),
    .reset                  (core_reset),
    .scan_en                (scan_en),
    .apb_reset              (apb_reset),
    .start_request          (start_request),
    .start_acknowledge      (start_acknowledge),
    .config_cell_id         (config_cell_id),
    .config_candidates      (config_candidates),
    .config_qcl_select      (config_qcl_select),
    .config_stop_on_pass    (config_stop_on_pass),
    .config_threshold       (config_threshold),
    .config_llr_shift       (config_llr_shift),
    .config_verdict_timeout (config_verdict_timeout),
    .config_input_timeout   (config_input_timeout),
    .record_request         (record_request),
    .record_data            (record_data),
    .record_acknowledge     (record_acknowledge),
    .core_busy              (core_busy),
    .cell_id                (cell_id),
    .threshold              (threshold),
    .llr_shift              (llr_shift),
    .verdict_timeout        (verdict_timeout),
    .load_states            (load_states),
    .states_ready           (states_ready),
    .scramble_ready         (scramble_ready),
    .window_start           (window_start),
    .window_open            (window_open),
    .candidate_allowed      (candidate_allowed),
    .candidate_half         (candidate_half),
    .beat_accepted          (beat_accepted),
    .input_idle             (input_idle),
    .candidate_start        (candidate_start),
    .candidate_tuser        (candidate_tuser),
    .candidate_start_half   (candidate_start_half),
    .candidate_end          (candidate_end),
    .candidate_malformed    (candidate_malformed),
    .correlator_busy        (correlator_busy),
    .decision_valid         (decision_valid),
    .decision_detected      (decision_detected),
    .decision_hypothesis    (decision_hypothesis),
    .decision_metric        (decision_metric),
    .decision_half          (decision_half),
    .equalize_start         (equalize_start),
    .equalize_half          (equalize_half),
    .equalize_done          (equalize_done),
    .equalizer_idle         (equalizer_idle),
    .combine_start          (combine_start),
    .combine_entry          (combine_entry),
    .combine_group          (combine_group),
    .combine_hypothesis     (combine_hypothesis),
    .combiner_ready         (combiner_ready),
    .combiner_idle          (combiner_idle),
    .stop_streams           (stop_streams),
    .output_idle            (output_idle),
    .stream_end             (stream_end),
    .stream_end_entry       (stream_end_entry),
    .stream_end_tag         (stream_end_tag),
    .verdict_hold           (verdict_hold),
    .verdict_idle           (verdict_idle),
    .verdict_recorded       (verdict_recorded),
    .verdict_pass           (verdict_pass),
    .verdict_entry          (verdict_entry),
    .verdict_tag            (verdict_tag),
    .verdict_unasked        (verdict_unasked),
    .verdict_missing        (verdict_missing),
    .verdict_missing_count  (verdict_missing_count),
    .streams_unanswered     (streams_unanswered),
    .status_busy            (status_busy),
    .status_decision        (status_decision),
    .status_detected        (status_detected),
    .status_hypothesis      (status_hypothesis)
  );

  ssbs_ingest u_ingest (
    .clk                  (clk),
    .reset                (core_reset),
    .scan_en              (scan_en),
    .s_axis_re_tdata      (s_axis_re_tdata),
    .s_axis_re_tuser      (s_axis_re_tuser),
    .s_axis_re_tlast      (s_axis_re_tlast),
    .s_axis_re_tvalid     (s_axis_re_tvalid),
    .s_axis_re_tready     (s_axis_re_tready),
    .window_start         (window_start),
    .window_open          (window_open),
    .candidate_allowed    (candidate_allowed),
    .candidate_half       (candidate_half),
    .beat_accepted        (beat_accepted),
    .input_idle           (input_idle),
    .candidate_start      (candidate_start),
    .candidate_tuser      (candidate_tuser),
    .candidate_start_half (candidate_start_half),
    .candidate_end        (candidate_end),
    .candidate_malformed  (candidate_malformed),
    .dmrs_valid           (dmrs_valid),
    .dmrs_beat            (dmrs_beat),
    .dmrs_first           (dmrs_first),
    .dmrs_data            (dmrs_data),
    .dmrs_half            (dmrs_half),
    .correlator_ready     (correlator_ready),
    .buffer_write         (buffer_write),
    .buffer_write_half    (buffer_write_half),
    .buffer_write_address (buffer_write_address),
    .buffer_write_data    (buffer_write_data)
  );

  ssbs_dmrs_generator u_dmrs (
    .clk            (clk),
    .reset          (core_reset),
    .scan_en        (scan_en),
    .cell_id        (cell_id),
    .load_states    (load_states),
    .states_ready   (states_ready),
    .scramble_ready (scramble_ready),
    .dmrs_valid     (dmrs_valid),
    .dmrs_first     (dmrs_first),
    .sequence_bits  (sequence_bits),
    .scramble_x1    (scramble_x1),
    .scramble_x2    (scramble_x2)
  );

  ssbs_correlator u_correlator (
    .clk                 (clk),
    .reset               (core_reset),
    .scan_en             (scan_en),
    .threshold           (threshold),
    .dmrs_valid          (dmrs_valid),
    .dmrs_beat           (dmrs_beat),
    .dmrs_data           (dmrs_data),
    .dmrs_half           (dmrs_half),
    .sequence_bits       (sequence_bits),
    .correlator_ready    (correlator_ready),
    .correlator_busy     (correlator_busy),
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

  ssbs_re_buffer u_re_buffer (
    .clk           (clk),
    .reset         (core_reset),
    .scan_en       (scan_en),
    .write_enable  (buffer_write),
    .write_half    (buffer_write_half),
    .write_address (buffer_write_address),
    .write_data    (buffer_write_data),
    .read_enable   (buffer_read),
    .read_half     (buffer_read_half),
    .read_address  (buffer_read_address),
    .read_data     (buffer_read_data)
  );

  ssbs_equalizer u_equalizer (
    .clk                 (clk),
    .reset               (core_reset),
    .scan_en             (scan_en),
    .llr_shift           (llr_shift),
    .estimate_write      (estimate_write),
    .estimate_half       (estimate_half),
    .estimate_segment    (estimate_segment),
    .estimate_value      (estimate_value),
    .start               (equalize_start),
    .half                (equalize_half),
    .done                (equalize_done),
    .idle                (equalizer_idle),
    .buffer_read         (buffer_read),
    .buffer_read_half    (buffer_read_half),
    .buffer_read_address (buffer_read_address),
    .buffer_read_data    (buffer_read_data),
    .llr_valid           (llr_valid),
    .llr_pair            (llr_pair),
    .llr_ready           (llr_ready)
  );

  ssbs_combiner u_combiner (
    .clk                 (clk),
    .reset               (core_reset),
    .scan_en             (scan_en),
    .window_start        (window_start),
    .start               (combine_start),
    .entry               (combine_entry),
    .group               (combine_group),
    .hypothesis          (combine_hypothesis),
    .ready               (combiner_ready),
    .idle                (combiner_idle),
    .scramble_x1         (scramble_x1),
    .scramble_x2         (scramble_x2),
    .llr_valid           (llr_valid),
    .llr_pair            (llr_pair),
    .llr_ready           (llr_ready),
    .occasion_done       (occasion_done),
    .occasion_entry      (occasion_entry),
    .stream_ready        (stream_ready),
    .stream_read         (stream_read),
    .stream_read_entry   (stream_read_entry),
    .stream_read_word    (stream_read_word),
    .stream_grant        (stream_grant),
    .stream_data_valid   (stream_data_valid),
    .stream_data         (stream_data),
    .stream_active       (stream_active),
    .stream_active_entry (stream_active_entry)
  );

  ssbs_llr_output u_llr_output (
    .clk                   (clk),
    .reset                 (core_reset),
    .scan_en               (scan_en),
    .verdict_timeout       (verdict_timeout),
    .window_start          (window_start),
    .stop_streams          (stop_streams),
    .idle                  (output_idle),
    .occasion_done         (occasion_done),
    .occasion_entry        (occasion_entry),
    .stream_ready          (stream_ready),
    .stream_read           (stream_read),
    .stream_read_entry     (stream_read_entry),
    .stream_read_word      (stream_read_word),
    .stream_grant          (stream_grant),
    .stream_data_valid     (stream_data_valid),
    .stream_data           (stream_data),
    .stream_active         (stream_active),
    .stream_active_entry   (stream_active_entry),
    .m_axis_llr_tdata      (m_axis_llr_tdata),
    .m_axis_llr_tuser      (m_axis_llr_tuser),
    .m_axis_llr_tlast      (m_axis_llr_tlast),
    .m_axis_llr_tvalid     (m_axis_llr_tvalid),
    .m_axis_llr_tready     (m_axis_llr_tready),
    .crc_data              (crc_data),
    .crc_valid             (crc_valid),
    .crc_ready             (crc_ready),
    .stream_end            (stream_end),
    .stream_end_entry      (stream_end_entry),
    .stream_end_tag        (stream_end_tag),
    .verdict_hold          (verdict_hold),
    .verdict_idle          (verdict_idle),
    .verdict_recorded      (verdict_recorded),
    .verdict_pass          (verdict_pass),
    .verdict_entry         (verdict_entry),
    .verdict_tag           (verdict_tag),
    .verdict_unasked       (verdict_unasked),
    .verdict_missing       (verdict_missing),
    .verdict_missing_count (verdict_missing_count),
    .streams_unanswered    (streams_unanswered)
  );

endmodule
