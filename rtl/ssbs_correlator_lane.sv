module ssbs_correlator_lane
  import ssbs_pkg::*;
#(
  parameter int  QUEUE_DEPTH   = 1,
  parameter int  PRELOAD_SLOTS = 1,
  localparam int SLOT_WIDTH    = PRELOAD_SLOTS > 1 ? $clog2(PRELOAD_SLOTS) : 1,
  localparam int COUNT_WIDTH   = $clog2(QUEUE_DEPTH + 1)
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,

  input  logic                   dmrs_valid,
  input  logic [2*RE_WIDTH-1:0]  dmrs_data,
  input  logic [3:0]             sequence_bits,

  input  logic                   term_valid,
  input  logic [1:0]             beat_low,
  input  logic                   beat_open,
  input  logic                   beat_close,
  input  logic                   beat_revisit,
  input  logic [SLOT_WIDTH-1:0]  beat_slot,
  input  logic [2:0]             beat_segment,

  input  logic                   preload_lookup,
  input  logic                   preload_capture,
  input  logic [2:0]             preload_segment,
  input  logic [SLOT_WIDTH-1:0]  preload_slot,
  input  logic [ENTRY_WIDTH-1:0] read_data,

  input  logic                   write_grant,
  output logic [2:0]             write_segment,
  output logic [ENTRY_WIDTH-1:0] write_value
);

  localparam int TERM_WIDTH = SAMPLE_WIDTH + 1;
  localparam int WIDE_WIDTH = SUM_WIDTH + 2;

  typedef logic [SUM_WIDTH-1:0]  sum_t;
  typedef logic [TERM_WIDTH-1:0] term_t;

  // sat(base + first + second + first_carry + second_carry, 20)
  function automatic sum_t accumulate(input sum_t base, input term_t first, input term_t second,
                                      input logic first_carry, input logic second_carry);
    logic [WIDE_WIDTH-1:0] a;
    logic [WIDE_WIDTH-1:0] b;
    logic [WIDE_WIDTH-1:0] c;
    logic [WIDE_WIDTH-1:0] partial_sum;
    logic [WIDE_WIDTH-1:0] partial_carry;
    logic [WIDE_WIDTH-1:0] total;
    a = WIDE_WIDTH'(signed'(base));
    b = WIDE_WIDTH'(signed'(first));
    c = WIDE_WIDTH'(signed'(second));
    partial_sum = a ^ b ^ c;
    partial_carry = {(a[WIDE_WIDTH-2:0] & b[WIDE_WIDTH-2:0])
                   | (a[WIDE_WIDTH-2:0] & c[WIDE_WIDTH-2:0])
                   | (b[WIDE_WIDTH-2:0] & c[WIDE_WIDTH-2:0]), first_carry};
    total = partial_sum + partial_carry + WIDE_WIDTH'(second_carry);
    if (total[WIDE_WIDTH-1:SUM_WIDTH-1] == '0 || total[WIDE_WIDTH-1:SUM_WIDTH-1] == '1)
      return total[SUM_WIDTH-1:0];
    return total[WIDE_WIDTH-1] ? {1'b1, {(SUM_WIDTH-1){1'b0}}} : {1'b0, {(SUM_WIDTH-1){1'b1}}};
  endfunction

  logic gated_clk;
  logic clock_enable;

  logic [1:0]             term_low;
  logic [1:0]             term_high;
  logic                   term_open;
  logic                   term_close;
  logic                   term_revisit;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [SLOT_WIDTH-1:0]  term_slot;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [2:0]             term_segment;

  term_t [1:0] product_i;
  term_t [1:0] product_q;
  term_t [1:0] term_i;
  term_t [1:0] term_q;
  logic  [1:0] carry_i;
  logic  [1:0] carry_q;

  sum_t                   sum_i;
  sum_t                   sum_q;
  sum_t                   closing_i;
  sum_t                   closing_q;
  sum_t                   opening_i;
  sum_t                   opening_q;
  logic [PRELOAD_SLOTS-1:0][ENTRY_WIDTH-1:0] base;
  logic [ENTRY_WIDTH-1:0] revisit_base;
  logic [ENTRY_WIDTH-1:0] opening_base;
  logic                   push;

  logic [QUEUE_DEPTH-1:0][2:0]             queue_segment;
  logic [QUEUE_DEPTH-1:0][ENTRY_WIDTH-1:0] queue_value;
  logic [COUNT_WIDTH-1:0] queue_count;
  logic [COUNT_WIDTH-1:0] queue_tail;

  logic                   lookup_hit;
  logic [ENTRY_WIDTH-1:0] lookup_value;
  logic                   lookup_bypassed;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [SLOT_WIDTH-1:0]  lookup_slot;
  /* verilator lint_on UNUSEDSIGNAL */

  assign clock_enable = reset
                      | dmrs_valid
                      | term_valid
                      | preload_lookup
                      | preload_capture
                      | (queue_count != '0);

  ssbs_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // lane controls, one cycle behind the dmrs bus
  // Each lane keeps its own copy, since one register driving all eight lanes was the
  // worst setup path. The copies load while dmrs_valid is high, which is every cycle
  // before one in which term_valid is high, the only cycles that read them.
  always_ff @(posedge gated_clk) begin
    term_low     <= beat_low;
    term_high    <= ~beat_low;
    term_open    <= beat_open;
    term_close   <= beat_close;
    term_revisit <= beat_revisit;
    term_slot    <= beat_slot;
    term_segment <= beat_segment;
  end

  // y times conj(d), one increment of each component left for the sum
  always_comb begin
    for (int re = 0; re < 2; re++) begin
      logic [SAMPLE_WIDTH-1:0] sample_i;
      logic [SAMPLE_WIDTH-1:0] sample_q;
      logic                    negate_first;
      logic                    negate_second;
      sample_i = dmrs_data[RE_WIDTH*re +: SAMPLE_WIDTH];
      sample_q = dmrs_data[RE_WIDTH*re + SAMPLE_WIDTH +: SAMPLE_WIDTH];
      negate_first = sequence_bits[2*re];
      negate_second = sequence_bits[2*re + 1];
      product_i[re] = TERM_WIDTH'(signed'(sample_i ^ {SAMPLE_WIDTH{negate_first}}))
                    + TERM_WIDTH'(signed'(sample_q ^ {SAMPLE_WIDTH{negate_second}}))
                    + TERM_WIDTH'(negate_first);
      product_q[re] = TERM_WIDTH'(signed'(sample_q ^ {SAMPLE_WIDTH{negate_first}}))
                    + TERM_WIDTH'(signed'(sample_i ^ {SAMPLE_WIDTH{!negate_second}}))
                    + TERM_WIDTH'(negate_first);
    end
  end

  always_ff @(posedge gated_clk) begin
    term_i  <= product_i;
    term_q  <= product_q;
    carry_i <= {sequence_bits[3], sequence_bits[1]};
    carry_q <= {!sequence_bits[3], !sequence_bits[1]};
  end

  // running sum of the open segment
  if (PRELOAD_SLOTS == 1) begin : g_single_base
    assign revisit_base = base[0];
  end else begin : g_slot_base
    assign revisit_base = base[term_slot];
  end

  assign opening_base = term_revisit ? revisit_base : '0;

  assign closing_i = accumulate(sum_i,
                                term_low[0] ? term_i[0] : '0,
                                term_low[1] ? term_i[1] : '0,
                                term_low[0] && carry_i[0],
                                term_low[1] && carry_i[1]);
  assign closing_q = accumulate(sum_q,
                                term_low[0] ? term_q[0] : '0,
                                term_low[1] ? term_q[1] : '0,
                                term_low[0] && carry_q[0],
                                term_low[1] && carry_q[1]);
  assign opening_i = accumulate(opening_base[SUM_WIDTH-1:0],
                                term_high[0] ? term_i[0] : '0,
                                term_high[1] ? term_i[1] : '0,
                                term_high[0] && carry_i[0],
                                term_high[1] && carry_i[1]);
  assign opening_q = accumulate(opening_base[ENTRY_WIDTH-1:SUM_WIDTH],
                                term_high[0] ? term_q[0] : '0,
                                term_high[1] ? term_q[1] : '0,
                                term_high[0] && carry_q[0],
                                term_high[1] && carry_q[1]);

  always_ff @(posedge gated_clk) begin
    if (term_valid) begin
      sum_i <= term_open ? opening_i : closing_i;
      sum_q <= term_open ? opening_q : closing_q;
    end
  end

  // write-back queue, oldest at index 0
  assign push = term_valid && term_close;
  assign queue_tail = queue_count - COUNT_WIDTH'(write_grant);

  always_ff @(posedge gated_clk) begin
    if (reset)
      queue_count <= '0;
    else
      queue_count <= queue_tail + COUNT_WIDTH'(push);
  end

  always_ff @(posedge gated_clk) begin
    if (write_grant) begin
      for (int index = 0; index < QUEUE_DEPTH - 1; index++) begin
        queue_segment[index] <= queue_segment[index + 1];
        queue_value[index]   <= queue_value[index + 1];
      end
    end
    for (int index = 0; index < QUEUE_DEPTH; index++) begin
      if (push && queue_tail == COUNT_WIDTH'(index)) begin
        queue_segment[index] <= term_segment;
        queue_value[index]   <= {closing_q, closing_i};
      end
    end
  end

  assign write_segment = queue_segment[0];
  assign write_value   = queue_value[0];

  // preload, from the own queue while the write-back is still pending
  always_comb begin
    lookup_hit = 1'b0;
    lookup_value = queue_value[0];
    for (int index = 0; index < QUEUE_DEPTH; index++) begin
      if (COUNT_WIDTH'(index) < queue_count && queue_segment[index] == preload_segment) begin
        lookup_hit = 1'b1;
        lookup_value = queue_value[index];
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (preload_lookup) begin
      lookup_bypassed <= lookup_hit;
      lookup_slot <= preload_slot;
    end
  end

  if (PRELOAD_SLOTS == 1) begin : g_single_preload
    always_ff @(posedge gated_clk) begin
      if (preload_lookup && lookup_hit)
        base[0] <= lookup_value;
      else if (preload_capture && !lookup_bypassed)
        base[0] <= read_data;
    end
  end else begin : g_slot_preload
    always_ff @(posedge gated_clk) begin
      for (int slot = 0; slot < PRELOAD_SLOTS; slot++) begin
        if (preload_lookup && lookup_hit && preload_slot == SLOT_WIDTH'(slot))
          base[slot] <= lookup_value;
        else if (preload_capture && !lookup_bypassed && lookup_slot == SLOT_WIDTH'(slot))
          base[slot] <= read_data;
      end
    end
  end

endmodule
