`timescale 1ns/1ps

module scan_shift_tb;

  localparam CHAINS = 12;
  localparam HALF_PERIOD = 5.0;

  reg               tester_clock = 1'b0;
  reg  [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  always #HALF_PERIOD tester_clock = !tester_clock;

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

  // shift mode, both clocks from the tester, resets released
  ssbs dut (
    .clk               (tester_clock),
    .rst_n             (1'b1),
    .pclk              (tester_clock),
    .presetn           (1'b1),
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
    .apb_paddr         (12'b0),
    .apb_psel          (1'b0),
    .apb_penable       (1'b0),
    .apb_pwrite        (1'b0),
    .apb_pwdata        (32'b0),
    .apb_pstrb         (4'b0),
    .apb_pprot         (3'b0),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .status_busy       (status_busy),
    .status_decision   (status_decision),
    .status_detected   (status_detected),
    .status_hypothesis (status_hypothesis),
    .irq               (irq),
    .scan_en           (1'b1),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  reg [15:0] lengths [0:CHAINS-1];
  reg [CHAINS-1:0] sent [0:65535];
  integer compared [0:CHAINS-1];
  integer mismatches [0:CHAINS-1];
  integer unknown [0:CHAINS-1];
  integer first_mismatch [0:CHAINS-1];

  string  length_file;
  string  first;
  integer seed = 1;
  integer longest = 0;
  integer cycles;
  integer cycle;
  integer chain;
  integer failed = 0;
  reg     expected;
  reg     observed;

  initial begin
`include "first_stages.vh"
  end

  initial begin
    if (!$value$plusargs("lengths=%s", length_file)) begin
      $display("no +lengths file given");
      $display("SCAN SHIFT FAIL");
      $finish;
    end

    // chain lengths from the scan DEF
    for (chain = 0; chain < CHAINS; chain = chain + 1)
      lengths[chain] = 'x;
    $readmemh(length_file, lengths);
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if ($isunknown(lengths[chain]) || lengths[chain] == 0) begin
        $display("chain %0d has no length", chain);
        $display("SCAN SHIFT FAIL");
        $finish;
      end
      if (lengths[chain] > longest)
        longest = lengths[chain];
      compared[chain] = 0;
      mismatches[chain] = 0;
      unknown[chain] = 0;
      first_mismatch[chain] = -1;
    end

    // every chain is flushed by its own length and then compared until the
    // longest chain has shifted out a pattern as long as itself
    cycles = 2 * longest - 1;
    if (cycles > 65535) begin
      $display("chains of %0d flops are too long for this bench", longest);
      $display("SCAN SHIFT FAIL");
      $finish;
    end
    scan_in = $random(seed);
    sent[0] = scan_in;
    for (cycle = 1; cycle <= cycles; cycle = cycle + 1) begin
      @(negedge tester_clock);
      #1;
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (cycle >= lengths[chain]) begin
          expected = sent[cycle - lengths[chain]][chain] ^ lengths[chain][0];
          observed = scan_out[chain];
          compared[chain] = compared[chain] + 1;
          if ($isunknown(observed))
            unknown[chain] = unknown[chain] + 1;
          if (observed !== expected) begin
            if (first_mismatch[chain] < 0)
              first_mismatch[chain] = cycle;
            mismatches[chain] = mismatches[chain] + 1;
          end
        end
      end
      scan_in = $random(seed);
      sent[cycle] = scan_in;
    end

    // report
    $display("chain  length  compared  mismatches  unknown  first_mismatch");
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (mismatches[chain] != 0 || compared[chain] == 0)
        failed = failed + 1;
      if (first_mismatch[chain] < 0)
        first = "-";
      else
        first = $sformatf("%0d", first_mismatch[chain]);
      $display("%5d  %6d  %8d  %10d  %7d  %14s", chain, lengths[chain], compared[chain],
               mismatches[chain], unknown[chain], first);
    end
    $display("%0d of %0d chains pass, %0d shift cycles", CHAINS - failed, CHAINS, cycles);
    if (failed == 0)
      $display("SCAN SHIFT PASS");
    else
      $display("SCAN SHIFT FAIL");
    $finish;
  end

endmodule
