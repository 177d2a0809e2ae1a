`timescale 1ns/1ps

module ssbs_clock_gate_tb;

  localparam logic [11:0] ADDRESS_CONTROL       = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS        = 12'h008;
  localparam logic [11:0] ADDRESS_INPUT_TIMEOUT = 12'h024;
  localparam logic [11:0] ADDRESS_WINDOW        = 12'h040;

  // units of the specification's unit table, and the correlator's schedule
  localparam int GATED_UNITS = 19;
  localparam string GATED_UNIT [GATED_UNITS] = '{
    "u_ingest", "u_dmrs", "u_correlator.u_lane[0]", "u_correlator.u_lane[1]", "u_correlator.u_lane[2]",
    "u_correlator.u_lane[3]", "u_correlator.u_lane[4]", "u_correlator.u_lane[5]", "u_correlator.u_lane[6]",
    "u_correlator.u_lane[7]", "u_correlator.u_accumulator_file", "u_correlator.u_metric",
    "u_correlator.u_schedule", "u_re_buffer", "u_equalizer", "u_combiner", "u_llr_output",
    "u_search_control", "u_apb_registers"};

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

  initial begin
    #1.377;
    forever #2.0 pclk = !pclk;
  end

  // dut, with every input idle but the APB
  logic        rst_n = 1'b0;
  logic        presetn = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  logic        s_axis_re_tready;
  logic [63:0] m_axis_llr_tdata;
  logic [7:0]  m_axis_llr_tuser;
  logic        m_axis_llr_tlast;
  logic        m_axis_llr_tvalid;
  logic        crc_ready;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        status_busy;
  logic        status_decision;
  logic        status_detected;
  logic [2:0]  status_hypothesis;
  logic        irq;
  logic [11:0] scan_out;

  ssbs dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .pclk              (pclk),
    .presetn           (presetn),
    .s_axis_re_tdata   (48'b0),
    .s_axis_re_tuser   (6'b0),
    .s_axis_re_tlast   (1'b0),
    .s_axis_re_tvalid  (1'b0),
    .s_axis_re_tready  (s_axis_re_tready),
    .m_axis_llr_tdata  (m_axis_llr_tdata),
    .m_axis_llr_tuser  (m_axis_llr_tuser),
    .m_axis_llr_tlast  (m_axis_llr_tlast),
    .m_axis_llr_tvalid (m_axis_llr_tvalid),
    .m_axis_llr_tready (1'b0),
    .crc_data          (16'b0),
    .crc_valid         (1'b0),
    .crc_ready         (crc_ready),
    .apb_paddr         (apb_paddr),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_pwdata        (apb_pwdata),
    .apb_pstrb         (4'hF),
    .apb_pprot         (3'b0),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .status_busy       (status_busy),
    .status_decision   (status_decision),
    .status_detected   (status_detected),
    .status_hypothesis (status_hypothesis),
    .irq               (irq),
    .scan_en           (1'b0),
    .scan_in           (12'b0),
    .scan_out          (scan_out)
  );

  // errors
  int error_count = 0;
  int check_count = 0;

  function automatic void report_error(input string text);
    error_count++;
    if (error_count <= 40)
      $display("ERROR at %0.1f ns: %s", $realtime, text);
  endfunction

  task automatic finish_run();
    $display("checks %0d, errors %0d", check_count, error_count);
    if (error_count == 0 && check_count > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // APB master, one transfer at a time
  logic [31:0] apb_data;
  logic        apb_error;

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data);
    int waits;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(negedge pclk);
    apb_penable = 1'b1;
    waits = 0;
    while (apb_pready !== 1'b1) begin
      @(negedge pclk);
      waits++;
      if (waits > 40) begin
        report_error($sformatf("APB transfer at %h not ended", address));
        finish_run();
      end
    end
    apb_data = apb_prdata;
    apb_error = apb_pslverr;
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  task automatic wait_core_idle();
    for (int attempt = 0; attempt < 100; attempt++) begin
      apb_transfer(1'b0, ADDRESS_STATUS, 32'b0);
      if (apb_data == 32'h0)
        return;
    end
    report_error($sformatf("STATUS still %h", apb_data));
    finish_run();
  endtask

  // gate cells
  // A monitor is bound into every gate cell, so the gates are found by their hierarchy
  // in the RTL and in both netlists alike.
  bit gates_quiet = 1'b0;
  int gate_cells [string];
  int gate_pulses [string];

  // instance path below dut, with netlist escapes and separators undone
  function automatic string gate_path(input string path);
    string flat;
    int start;
    flat = "";
    for (int k = 0; k < path.len(); k++)
      if (path[k] == "/")
        flat = {flat, "."};
      else if (path[k] != "\\" && path[k] != " ")
        flat = {flat, string'(path[k])};
    start = 0;
    for (int k = 0; k + 4 <= flat.len(); k++)
      if (flat.substr(k, k + 3) == "dut." && (k == 0 || flat[k - 1] == ".")) begin
        start = k + 4;
        break;
      end
    return flat.substr(start, flat.len() - 1);
  endfunction

  // the path without its last names, such as the cell and the monitor
  function automatic string gate_prefix(input string path, input int names);
    string below;
    int dots;
    below = gate_path(path);
    dots = 0;
    for (int k = below.len() - 1; k >= 0; k--)
      if (below[k] == ".") begin
        dots++;
        if (dots == names)
          return below.substr(0, k - 1);
      end
    return "";
  endfunction

  function automatic void gate_found(input string path);
    string unit;
    unit = gate_prefix(path, 3);
    if (gate_cells.exists(unit))
      gate_cells[unit]++;
    else
      gate_cells[unit] = 1;
  endfunction

  function automatic void gate_opened(input string path);
    string gate;
    gate = gate_prefix(path, 2);
    if (gate_pulses.exists(gate))
      gate_pulses[gate]++;
    else
      gate_pulses[gate] = 1;
  endfunction

  // every unit has a gate, and no gated clock pulses while the whole block is idle
  task automatic check_gates_closed(input string when);
    foreach (GATED_UNIT[k]) begin
      check_count++;
      if (!gate_cells.exists(GATED_UNIT[k]))
        report_error($sformatf("no clock gate in %s", GATED_UNIT[k]));
    end
    repeat (4) @(negedge pclk);
    gate_pulses.delete();
    @(negedge clk);
    gates_quiet = 1'b1;
    repeat (64) @(negedge clk);
    gates_quiet = 1'b0;
    $display("clock gates %s: %0d cells in %0d units, %0d pulsing while idle", when, gate_cells.sum(),
             gate_cells.num(), gate_pulses.num());
    check_count++;
    foreach (gate_pulses[gate])
      report_error($sformatf("clock gate %s pulsed %0d times in 64 idle clk cycles %s", gate, gate_pulses[gate],
                             when));
  endtask

  // watchdog
  initial begin
    #(20.0 * 1000.0);
    report_error("watchdog: run not finished after 20 us");
    finish_run();
  end

  initial begin
    int waited;

    // both resets
    repeat (20) @(negedge clk);
    repeat (6) @(negedge pclk);
    presetn = 1'b1;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    wait_core_idle();
    check_gates_closed("after both resets");

    // a window without beats, ended by its input timeout
    apb_transfer(1'b1, ADDRESS_INPUT_TIMEOUT, 32'd2000);
    apb_transfer(1'b1, ADDRESS_CONTROL, 32'h1);
    check_count++;
    if (apb_error !== 1'b0)
      report_error("START ended with an error");
    waited = 0;
    while (status_busy !== 1'b0) begin
      @(negedge clk);
      waited++;
      if (waited > 4000) begin
        report_error("window without beats not ended by its input timeout");
        finish_run();
      end
    end
    wait_core_idle();
    apb_transfer(1'b0, ADDRESS_WINDOW, 32'b0);
    check_count++;
    if (apb_data[1:0] !== 2'd3)
      report_error($sformatf("WINDOW.REASON %0d after the input timeout", apb_data[1:0]));
    check_gates_closed("after a window");
    finish_run();
  end

endmodule

// one per clock gate cell, bound by the cell's name
module ssbs_clock_gate_monitor (
  input logic gated_clock
);

  initial begin
    #1;
    ssbs_clock_gate_tb.gate_found($sformatf("%m"));
  end

  always @(posedge gated_clock)
    if (ssbs_clock_gate_tb.gates_quiet)
      ssbs_clock_gate_tb.gate_opened($sformatf("%m"));

endmodule

bind ICGx1_ASAP7_75t_L ssbs_clock_gate_monitor monitor (.gated_clock(GCLK));
