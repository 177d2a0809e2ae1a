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

  wire [10:0] control = {s_axis_re_tready, m_axis_llr_tvalid, m_axis_llr_tlast, crc_ready, apb_pready,
                         apb_pslverr, status_busy, status_decision, status_detected, status_hypothesis[1:0]};
  wire        control_top = status_hypothesis[2] ^ irq;

  integer unknown = 0;
  integer checked = 0;
  reg     checking = 1'b0;

  always @(negedge clk)
    if (checking) begin
      checked = checked + 1;
      if (^{control, control_top} === 1'bx) begin
        unknown = unknown + 1;
        if (unknown <= 10)
          $display("unknown control output at %0t ps: tready %b llr_tvalid %b llr_tlast %b crc_ready %b pready %b pslverr %b status %b%b%b%b irq %b",
                   $time, s_axis_re_tready, m_axis_llr_tvalid, m_axis_llr_tlast, crc_ready, apb_pready,
                   apb_pslverr, status_busy, status_decision, status_detected, status_hypothesis, irq);
      end
    end

  initial begin
    repeat (8) @(posedge pclk);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge pclk);
    presetn = 1'b1;
    repeat (4) @(posedge pclk);
    checking = 1'b1;
    repeat (200) @(posedge clk);
    checking = 1'b0;
    $display("%0d cycles checked, %0d with an unknown control output", checked, unknown);
    if (unknown == 0 && checked > 0)
      $display("FOUR STATE PASS");
    else
      $display("FOUR STATE FAIL");
    $finish;
  end

endmodule
