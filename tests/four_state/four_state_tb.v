`timescale 1ns/1ps

module four_state_tb;

  reg clk = 1'b0;
  reg pclk = 1'b0;
  reg rst_n = 1'b0;
  reg presetn = 1'b0;

  always #0.407 clk = !clk;

  initial begin
    #1.377;
    forever #2.0 pclk = !pclk;
  end

  wire        s_axis_re_tready;
  wire [63:0] m_axis_llr_tdata;
  wire [7:0]  m_axis_llr_tuser;
  wire        m_axis_llr_tlast;
  wire        m_axis_llr_tvalid;
  wire        crc_ready;
  wire [31:0] apb_prdata;
  wire        apb_pready;
  wire        apb_pslverr;
  wire        status_busy;
  wire        status_decision;
  wire        status_detected;
  wire [2:0]  status_hypothesis;
  wire        irq;
  wire [11:0] scan_out;

  // handshake inputs idle, data inputs unknown
  ssbs dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .pclk              (pclk),
    .presetn           (presetn),
    .s_axis_re_tdata   (48'bx),
    .s_axis_re_tuser   (6'bx),
    .s_axis_re_tlast   (1'bx),
    .s_axis_re_tvalid  (1'b0),
    .s_axis_re_tready  (s_axis_re_tready),
    .m_axis_llr_tdata  (m_axis_llr_tdata),
    .m_axis_llr_tuser  (m_axis_llr_tuser),
    .m_axis_llr_tlast  (m_axis_llr_tlast),
    .m_axis_llr_tvalid (m_axis_llr_tvalid),
    .m_axis_llr_tready (1'b0),
    .crc_data          (16'bx),
    .crc_valid         (1'b0),
    .crc_ready         (crc_ready),
    .apb_paddr         (12'bx),
    .apb_psel          (1'b0),
    .apb_penable       (1'b0),
    .apb_pwrite        (1'bx),
    .apb_pwdata        (32'bx),
    .apb_pstrb         (4'bx),
    .apb_pprot         (3'bx),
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

  wire [9:0] core_control = {s_axis_re_tready, m_axis_llr_tvalid, m_axis_llr_tlast, crc_ready, status_busy,
                             status_decision, status_detected, status_hypothesis};
  wire [2:0] apb_control  = {apb_pready, apb_pslverr, irq};

  // Each domain is checked from the third edge after its reset pin falls, where every flop
  // takes its reset value, so a register without reset that reloads in its first cycle (irq)
  // is seen before it reloads. The checks go on through the release.
  integer clk_edges = 0;
  integer pclk_edges = 0;
  integer unknown = 0;
  integer checked = 0;
  integer checked_in_reset = 0;
  reg     checking = 1'b1;
  reg     core_in_reset = 1'b1;
  reg     apb_in_reset = 1'b1;

  always @(posedge clk)
    clk_edges = clk_edges + 1;

  always @(posedge pclk)
    pclk_edges = pclk_edges + 1;

  task report_unknown(input in_reset);
    begin
      unknown = unknown + 1;
      if (unknown <= 10)
        $display("unknown control output at %0.3f ns, %0s: tready %b llr_tvalid %b llr_tlast %b crc_ready %b pready %b pslverr %b status %b%b%b%b irq %b",
                 $realtime, in_reset ? "in reset" : "after reset", s_axis_re_tready, m_axis_llr_tvalid,
                 m_axis_llr_tlast, crc_ready, apb_pready, apb_pslverr, status_busy, status_decision,
                 status_detected, status_hypothesis, irq);
    end
  endtask

  always @(negedge clk)
    if (checking && clk_edges >= 3) begin
      checked = checked + 1;
      if (core_in_reset)
        checked_in_reset = checked_in_reset + 1;
      if (^core_control === 1'bx)
        report_unknown(core_in_reset);
    end

  always @(negedge pclk)
    if (checking && pclk_edges >= 3) begin
      checked = checked + 1;
      if (apb_in_reset)
        checked_in_reset = checked_in_reset + 1;
      if (^apb_control === 1'bx)
        report_unknown(apb_in_reset);
    end

  // both pins low from the start, and each synchronized reset still asserted for two edges after its release
  initial begin
    repeat (8) @(posedge pclk);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge pclk);
    presetn = 1'b1;
    fork
      begin
        repeat (2) @(posedge clk);
        core_in_reset = 1'b0;
      end
      begin
        repeat (2) @(posedge pclk);
        apb_in_reset = 1'b0;
      end
    join
    repeat (200) @(posedge clk);
    checking = 1'b0;
    $display("%0d cycles checked, %0d of them in reset, %0d with an unknown control output", checked,
             checked_in_reset, unknown);
    if (unknown == 0 && checked_in_reset > 0 && checked > checked_in_reset)
      $display("FOUR STATE PASS");
    else
      $display("FOUR STATE FAIL");
    $finish;
  end

endmodule
