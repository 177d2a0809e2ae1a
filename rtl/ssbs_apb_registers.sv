module ssbs_apb_registers
  import ssbs_pkg::*;
(
  input  logic                    pclk,
  input  logic                    reset,
  input  logic                    scan_en,

  input  logic [11:0]             apb_paddr,
  input  logic                    apb_psel,
  input  logic                    apb_penable,
  input  logic                    apb_pwrite,
  input  logic [31:0]             apb_pwdata,
  input  logic [3:0]              apb_pstrb,
  input  logic [2:0]              apb_pprot,
  output logic [31:0]             apb_prdata,
  output logic                    apb_pready,
  output logic                    apb_pslverr,
  output logic                    irq,

  output logic                    start_request,
  input  logic                    start_acknowledge,
  output logic [9:0]              config_cell_id,
  output logic [4:0]              config_candidates,
  output logic [1:0]              config_qcl_select,
  output logic                    config_stop_on_pass,
  output logic [31:0]             config_threshold,
  output logic [4:0]              config_llr_shift,
  output logic [23:0]             config_verdict_timeout,
  output logic [23:0]             config_input_timeout,

  input  logic                    record_request,
  input  logic [RECORD_WIDTH-1:0] record_data,
  output logic                    record_acknowledge,
  input  logic                    core_busy,
  input  logic                    core_reset
);

  localparam logic [31:0] BLOCK_ID = 32'h5353_4201;
  localparam int RESULTS = MAX_CANDIDATES;
  localparam int RESULT_WIDTH = 29;
  localparam int EVENTS = 4;

  // word addresses
  localparam logic [9:0] ADDRESS_ID              = 10'h000;
  localparam logic [9:0] ADDRESS_CONTROL         = 10'h001;
  localparam logic [9:0] ADDRESS_STATUS          = 10'h002;
  localparam logic [9:0] ADDRESS_CELL_ID         = 10'h004;
  localparam logic [9:0] ADDRESS_SEARCH          = 10'h005;
  localparam logic [9:0] ADDRESS_THRESHOLD       = 10'h006;
  localparam logic [9:0] ADDRESS_LLR_SHIFT       = 10'h007;
  localparam logic [9:0] ADDRESS_VERDICT_TIMEOUT = 10'h008;
  localparam logic [9:0] ADDRESS_INPUT_TIMEOUT   = 10'h009;
  localparam logic [9:0] ADDRESS_IRQ_STATUS      = 10'h00C;
  localparam logic [9:0] ADDRESS_IRQ_ENABLE      = 10'h00D;
  localparam logic [9:0] ADDRESS_WINDOW          = 10'h010;
  localparam logic [9:0] ADDRESS_COUNTS          = 10'h011;
  localparam logic [9:0] ADDRESS_VERDICTS        = 10'h012;
  localparam logic [4:0] ADDRESS_RESULT_BLOCK    = 5'b00010;

  // crossings from the core
  logic acknowledge_synced;
  logic busy_synced;
  logic core_reset_synced;
  logic record_synced;

  ssbs_synchronizer #(.WIDTH(3), .RESET_VALUE(3'b111)) u_state_sync (
    .clk      (pclk),
    .reset    (reset),
    .data_in  ({start_acknowledge, core_busy, core_reset}),
    .data_out ({acknowledge_synced, busy_synced, core_reset_synced})
  );

  ssbs_synchronizer #(.WIDTH(1)) u_record_sync (
    .clk      (pclk),
    .reset    (reset),
    .data_in  (record_request),
    .data_out (record_synced)
  );

  // port register
  logic        access_select;
  logic        access_enable;
  logic        access_write;
  logic [9:0]  access_address;
  logic [31:0] access_data;
  logic [3:0]  access_strobe;

  always_ff @(posedge pclk) begin
    if (reset) begin
      access_select <= 1'b0;
      access_enable <= 1'b0;
    end else begin
      access_select <= apb_psel;
      access_enable <= apb_penable;
    end
  end

  always_ff @(posedge pclk) begin
    access_write   <= apb_pwrite;
    access_address <= apb_paddr[11:2];
    access_data    <= apb_pwdata;
    access_strobe  <= apb_pstrb;
  end

  // access phase
  logic responded;
  logic start_waiting;
  logic access_first;
  logic start_done;

  // the port register lags the bus by a cycle, so a transfer is answered when its setup
  // phase shows at the register, or when only its access phase was seen after a reset
  assign access_first = access_select & (!access_enable | !responded) & !start_waiting;
  assign start_done   = start_waiting & (acknowledge_synced | core_reset_synced);

  logic [31:0] write_mask;
  logic        status_busy;
  logic        start_write;

  assign write_mask  = {{8{access_strobe[3]}}, {8{access_strobe[2]}}, {8{access_strobe[1]}}, {8{access_strobe[0]}}};
  assign status_busy = busy_synced | core_reset_synced | start_request | acknowledge_synced;
  assign start_write = access_write & access_address == ADDRESS_CONTROL & access_strobe[0] & access_data[0];

  // configuration registers
  logic [9:0]  cell_id;
  logic [4:0]  candidates;
  logic [1:0]  qcl_select;
  logic        stop_on_pass;
  logic [31:0] threshold;
  logic [4:0]  llr_shift;
  logic [23:0] verdict_timeout;
  logic [23:0] input_timeout;
  logic [3:0]  irq_status;
  logic [3:0]  irq_enable;

  logic [12:0] search;
  logic [9:0]  cell_id_merged;
  logic [12:0] search_merged;

  assign search         = {stop_on_pass, 2'd0, qcl_select, 3'd0, candidates};
  assign cell_id_merged = (cell_id & ~write_mask[9:0]) | (access_data[9:0] & write_mask[9:0]);
  assign search_merged  = (search & ~write_mask[12:0]) | (access_data[12:0] & write_mask[12:0]);

  // decode
  logic known;
  logic read_only;
  logic config_register;
  logic value_error;
  logic result_address;

  assign result_address = access_address[9:5] == ADDRESS_RESULT_BLOCK & access_address[4:0] < 5'(RESULTS);

  always_comb begin
    known           = 1'b1;
    read_only       = 1'b0;
    config_register = 1'b0;
    value_error     = 1'b0;
    case (access_address)
      ADDRESS_ID, ADDRESS_STATUS, ADDRESS_WINDOW, ADDRESS_COUNTS, ADDRESS_VERDICTS:
        read_only = 1'b1;
      ADDRESS_CONTROL:
        value_error = start_write & (status_busy | core_reset_synced);
      ADDRESS_CELL_ID: begin
        config_register = 1'b1;
        value_error     = cell_id_merged > 10'd1007;
      end
      ADDRESS_SEARCH: begin
        config_register = 1'b1;
        value_error     = search_merged[4:0] == 5'd0 | search_merged[4:0] > 5'(MAX_CANDIDATES);
      end
      ADDRESS_THRESHOLD, ADDRESS_LLR_SHIFT, ADDRESS_VERDICT_TIMEOUT, ADDRESS_INPUT_TIMEOUT:
        config_register = 1'b1;
      ADDRESS_IRQ_STATUS, ADDRESS_IRQ_ENABLE: ;
      default: begin
        known     = result_address;
        read_only = 1'b1;
      end
    endcase
  end

  logic access_error;
  logic write_cycle;
  logic start_begin;

  assign access_error = !known
                      | (access_write & (read_only | value_error | (config_register & status_busy)));
  assign write_cycle  = access_first & access_write & !access_error;
  assign start_begin  = write_cycle & start_write;

  // response
  logic [31:0] read_value;

  assign apb_pready  = (access_first & !start_begin) | start_done;
  assign apb_pslverr = (access_first & access_error) | (start_done & core_reset_synced);
  assign apb_prdata  = (access_first & !access_write & !access_error) ? read_value : '0;

  always_ff @(posedge pclk) begin
    if (reset) begin
      responded     <= 1'b0;
      start_waiting <= 1'b0;
      start_request <= 1'b0;
    end else begin
      responded <= apb_pready;
      if (start_begin) begin
        start_waiting <= 1'b1;
        start_request <= 1'b1;
      end else if (start_done) begin
        start_waiting <= 1'b0;
        start_request <= 1'b0;
      end
    end
  end

  logic start_accepted;

  assign start_accepted = start_done & !core_reset_synced;

  // writes
  logic config_clk;

  ssbs_clock_gate u_config_gate (
    .clk         (pclk),
    .enable      (reset | write_cycle),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  // the gate opens only in reset and in write cycles
  always_ff @(posedge config_clk) begin
    if (reset) begin
      cell_id         <= '0;
      candidates      <= 5'd20;
      qcl_select      <= '0;
      stop_on_pass    <= 1'b0;
      threshold       <= '0;
      llr_shift       <= 5'h0E;
      verdict_timeout <= '0;
      input_timeout   <= '0;
      irq_enable      <= '0;
    end else begin
      case (access_address)
        ADDRESS_CELL_ID:
          cell_id <= cell_id_merged;
        ADDRESS_SEARCH: begin
          candidates   <= search_merged[4:0];
          qcl_select   <= search_merged[9:8];
          stop_on_pass <= search_merged[12];
        end
        ADDRESS_THRESHOLD:
          threshold <= (threshold & ~write_mask) | (access_data & write_mask);
        ADDRESS_LLR_SHIFT:
          llr_shift <= (llr_shift & ~write_mask[4:0]) | (access_data[4:0] & write_mask[4:0]);
        ADDRESS_VERDICT_TIMEOUT:
          verdict_timeout <= (verdict_timeout & ~write_mask[23:0]) | (access_data[23:0] & write_mask[23:0]);
        ADDRESS_INPUT_TIMEOUT:
          input_timeout <= (input_timeout & ~write_mask[23:0]) | (access_data[23:0] & write_mask[23:0]);
        ADDRESS_IRQ_ENABLE:
          irq_enable <= (irq_enable & ~write_mask[3:0]) | (access_data[3:0] & write_mask[3:0]);
        default: ;
      endcase
    end
  end

  assign config_cell_id         = cell_id;
  assign config_candidates      = candidates;
  assign config_qcl_select      = qcl_select;
  assign config_stop_on_pass    = stop_on_pass;
  assign config_threshold       = threshold;
  assign config_llr_shift       = llr_shift;
  assign config_verdict_timeout = verdict_timeout;
  assign config_input_timeout   = input_timeout;

  // records from the core
  logic record_apply;

  assign record_apply = record_synced & !record_acknowledge;

  always_ff @(posedge pclk) begin
    if (reset)
      record_acknowledge <= 1'b0;
    else
      record_acknowledge <= record_synced;
  end

  logic [14:0] window;
  logic [31:0] counts;
  logic [23:0] verdicts;

  always_ff @(posedge pclk) begin
    if (reset | start_accepted) begin
      window   <= '0;
      counts   <= '0;
      verdicts <= '0;
    end else if (record_apply) begin
      window   <= {record_data[RECORD_DECISIONS +: 5],
                   record_data[RECORD_PASS_TAG +: 5], record_data[RECORD_PASS_ENTRY +: 3],
                   record_data[RECORD_REASON +: 2]};
      counts   <= {record_data[RECORD_COUNT_UNASKED +: 8], record_data[RECORD_COUNT_STREAMS +: 8],
                   record_data[RECORD_COUNT_MALFORMED +: 8], record_data[RECORD_COUNT_DETECTED +: 8]};
      verdicts <= {record_data[RECORD_COUNT_MISSING +: 8], record_data[RECORD_COUNT_FAILS +: 8],
                   record_data[RECORD_COUNT_PASSES +: 8]};
    end
  end

  // results table
  logic                    result_clk;
  logic [RESULTS-1:0]      result_valid;
  logic [RESULT_WIDTH-1:0] result_data [RESULTS];
  logic [4:0]              result_slot;
  logic                    result_write;

  assign result_slot  = record_data[RECORD_DECISIONS +: 5] - 5'd1;
  assign result_write = record_apply & record_data[RECORD_HAS_DECISION] & result_slot < 5'(RESULTS);

  ssbs_clock_gate u_result_gate (
    .clk         (pclk),
    .enable      (reset | record_apply),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge pclk) begin
    if (reset | start_accepted)
      result_valid <= '0;
    else if (result_write)
      result_valid[result_slot] <= 1'b1;
  end

  always_ff @(posedge result_clk) begin
    if (result_write)
      result_data[result_slot] <= {
        record_data[RECORD_DETECTED],
        record_data[RECORD_HYPOTHESIS +: 3],
        record_data[RECORD_INDEX +: 5],
        record_data[RECORD_METRIC +: 20]
      };
  end

  // interrupt, where an event wins over a clear in the same cycle
  logic [3:0] irq_clear;
  logic [3:0] irq_events;

  assign irq_clear  = (write_cycle & access_address == ADDRESS_IRQ_STATUS) ? access_data[3:0] & write_mask[3:0] : '0;
  assign irq_events = record_apply ? record_data[RECORD_EVENT_DECISION +: EVENTS] : '0;

  always_ff @(posedge pclk) begin
    if (reset) begin
      irq_status <= '0;
      irq        <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_events;
      irq        <= |(irq_status & irq_enable);
    end
  end

  // read data
  logic [RESULT_WIDTH-1:0] result_read;
  logic                    result_read_valid;

  assign result_read       = result_data[access_address[4:0]];
  assign result_read_valid = result_address & result_valid[access_address[4:0]];

  always_comb begin
    case (access_address)
      ADDRESS_ID:              read_value = BLOCK_ID;
      ADDRESS_STATUS:          read_value = {30'd0, core_reset_synced, status_busy};
      ADDRESS_CELL_ID:         read_value = {22'd0, cell_id};
      ADDRESS_SEARCH:          read_value = {19'd0, search};
      ADDRESS_THRESHOLD:       read_value = threshold;
      ADDRESS_LLR_SHIFT:       read_value = {27'd0, llr_shift};
      ADDRESS_VERDICT_TIMEOUT: read_value = {8'd0, verdict_timeout};
      ADDRESS_INPUT_TIMEOUT:   read_value = {8'd0, input_timeout};
      ADDRESS_IRQ_STATUS:      read_value = {28'd0, irq_status};
      ADDRESS_IRQ_ENABLE:      read_value = {28'd0, irq_enable};
      ADDRESS_WINDOW:          read_value = {11'd0, window[14:10], 6'd0, window[9:0]};
      ADDRESS_COUNTS:          read_value = counts;
      ADDRESS_VERDICTS:        read_value = {8'd0, verdicts};
      default:
        read_value = result_read_valid
                   ? {1'b1, result_read[28], result_read[27:25], result_read[24:20], 2'b00, result_read[19:0]}
                   : '0;
    endcase
  end

endmodule
