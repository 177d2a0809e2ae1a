module ssbs_equalizer
  import ssbs_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     scan_en,
  input  logic [4:0]               llr_shift,

  input  logic                     estimate_write,
  input  logic                     estimate_half,
  input  logic [2:0]               estimate_segment,
  input  logic [4*ENTRY_WIDTH-1:0] estimate_value,

  input  logic                     start,
  input  logic                     half,
  output logic                     done,
  output logic                     idle,

  output logic                     buffer_read,
  output logic                     buffer_read_half,
  output logic [6:0]               buffer_read_address,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [BUFFER_WIDTH-1:0]  buffer_read_data,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic                     llr_valid,
  output logic [2*LLR_WIDTH-1:0]   llr_pair,
  input  logic                     llr_ready
);

  localparam int WORD_BITS = WORD_SEGMENT_BASE + 12;
  localparam int PRODUCT_WIDTH = 33;
  localparam int LOW_WIDTH = 16;
  localparam int FIFO_DEPTH = 8;

  typedef logic [PRODUCT_WIDTH-1:0] product_t;

  // radix-4 booth term, inverted when negative, the missing one goes into the correction row
  function automatic logic booth_negative(input logic [2:0] digit, input logic negate);
    return (digit[2] ^ negate) && (digit != 3'b000) && (digit != 3'b111);
  endfunction

  function automatic product_t booth_term(
    input logic [2:0]           digit,
    input logic                 negate,
    input logic [SUM_WIDTH-1:0] value,
    input int                   shift
  );
    logic [SUM_WIDTH:0] magnitude;
    product_t           term;
    if ((digit == 3'b011) || (digit == 3'b100))
      magnitude = {value, 1'b0};
    else if (digit[0] ^ digit[1])
      magnitude = {value[SUM_WIDTH-1], value};
    else
      magnitude = '0;
    term = {{(PRODUCT_WIDTH-SUM_WIDTH-1){magnitude[SUM_WIDTH]}}, magnitude};
    return (term ^ {PRODUCT_WIDTH{booth_negative(digit, negate)}}) << shift;
  endfunction

  // carry-save adder, {carry, sum}
  function automatic logic [2*PRODUCT_WIDTH-1:0] compress(
    input product_t a,
    input product_t b,
    input product_t c
  );
    product_t sum;
    product_t carry;
    sum = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, sum};
  endfunction

  // thirteen rows to four
  function automatic logic [4*PRODUCT_WIDTH-1:0] reduce_rows(input logic [13*PRODUCT_WIDTH-1:0] rows);
    product_t row [13];
    product_t level1 [9];
    product_t level2 [6];
    for (int r = 0; r < 13; r++)
      row[r] = rows[PRODUCT_WIDTH*r +: PRODUCT_WIDTH];
    for (int g = 0; g < 4; g++)
      {level1[2*g+1], level1[2*g]} = compress(row[3*g], row[3*g+1], row[3*g+2]);
    level1[8] = row[12];
    for (int g = 0; g < 3; g++)
      {level2[2*g+1], level2[2*g]} = compress(level1[3*g], level1[3*g+1], level1[3*g+2]);
    return {compress(level2[3], level2[4], level2[5]), compress(level2[0], level2[1], level2[2])};
  endfunction

  // four rows and the rounding constant to two
  function automatic logic [2*PRODUCT_WIDTH-1:0] reduce_partials(
    input logic [4*PRODUCT_WIDTH-1:0] rows,
    input product_t                   round
  );
    logic [2*PRODUCT_WIDTH-1:0] first;
    logic [2*PRODUCT_WIDTH-1:0] second;
    first = compress(rows[0 +: PRODUCT_WIDTH], rows[PRODUCT_WIDTH +: PRODUCT_WIDTH], rows[2*PRODUCT_WIDTH +: PRODUCT_WIDTH]);
    second = compress(first[0 +: PRODUCT_WIDTH], first[PRODUCT_WIDTH +: PRODUCT_WIDTH], rows[3*PRODUCT_WIDTH +: PRODUCT_WIDTH]);
    return compress(second[0 +: PRODUCT_WIDTH], second[PRODUCT_WIDTH +: PRODUCT_WIDTH], round);
  endfunction

  // shift with round half up, saturate to the llr range
  function automatic logic [LLR_WIDTH-1:0] scale(input product_t value, input logic [4:0] shift);
    product_t             high_mask;
    logic                 fits;
    logic [LLR_WIDTH-1:0] low;
    for (int b = 0; b < PRODUCT_WIDTH; b++)
      high_mask[b] = (b >= int'(shift) + LLR_WIDTH - 1);
    fits = value[PRODUCT_WIDTH-1] ? &(value | ~high_mask) : ~|(value & high_mask);
    low = LLR_WIDTH'($signed(value) >>> shift);
    if (!fits)
      return value[PRODUCT_WIDTH-1] ? LLR_WIDTH'(-LLR_MAX) : LLR_WIDTH'(LLR_MAX);
    if (low == {1'b1, {(LLR_WIDTH-1){1'b0}}})
      return LLR_WIDTH'(-LLR_MAX);
    return low;
  endfunction

  logic       estimate_clk;
  logic       gated_clk;
  logic       busy;
  logic       begin_candidate;
  logic       active_half;
  logic [8:0] pairs_taken;
  logic       pop;
  logic       last_pop;

  ssbs_clock_gate u_estimate_clock_gate (
    .clk         (clk),
    .enable      (estimate_write | reset),
    .test_enable (scan_en),
    .gated_clk   (estimate_clk)
  );

  ssbs_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (busy | start | done | reset),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // channel estimates per half
  logic [ENTRY_WIDTH-1:0] estimate [2][SEGMENTS];

  always_ff @(posedge estimate_clk) begin
    for (int buffer_half = 0; buffer_half < 2; buffer_half++)
      for (int segment = 0; segment < SEGMENTS; segment++)
        for (int j = 0; j < 4; j++)
          if (estimate_write && (estimate_half == buffer_half[0]) && (int'(estimate_segment) + j == segment))
            estimate[buffer_half][segment] <= estimate_value[ENTRY_WIDTH*j +: ENTRY_WIDTH];
  end

  // candidate control
  assign begin_candidate = start && !busy;
  assign pop = llr_valid && llr_ready;
  assign last_pop = pop && (pairs_taken == 9'(DATA_RES - 1));
  assign idle = !busy;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      busy <= 1'b0;
      done <= 1'b0;
    end else begin
      busy <= (busy && !last_pop) || start;
      done <= last_pop;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (begin_candidate) begin
      active_half <= half;
      pairs_taken <= '0;
    end else if (pop) begin
      pairs_taken <= pairs_taken + 9'd1;
    end
  end

  // word reads, two words held or in flight
  logic [6:0]           next_word;
  logic [1:0]           words_reserved;
  logic [1:0]           read_return;
  logic [WORD_BITS-1:0] slot [2];
  logic [1:0]           slot_valid;
  logic [1:0]           slot_re;
  logic                 issue;
  logic                 word_freed;
  logic [1:0]           words_kept;
  logic                 request;
  logic [3:0]           results_reserved;

  assign issue = slot_valid[0] && !results_reserved[3];
  assign word_freed = issue && (slot_re == 2'd3);
  assign words_kept = words_reserved - 2'(word_freed);
  assign request = begin_candidate || (busy && (next_word != 7'(BUFFER_WORDS)) && (words_kept != 2'd2));
  assign buffer_read_half = active_half;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      buffer_read <= 1'b0;
      read_return <= '0;
      words_reserved <= '0;
      slot_valid <= '0;
      results_reserved <= '0;
    end else begin
      buffer_read <= request;
      read_return <= {read_return[0], buffer_read};
      words_reserved <= words_kept + 2'(request);
      results_reserved <= results_reserved + 4'(issue) - 4'(pop);
      if (read_return[1])
        slot_valid <= {word_freed ? slot_valid[1] : slot_valid[0], 1'b1};
      else if (word_freed)
        slot_valid <= {1'b0, slot_valid[1]};
    end
  end

  always_ff @(posedge gated_clk) begin
    if (begin_candidate) begin
      next_word <= 7'd1;
      slot_re <= '0;
    end else begin
      if (request)
        next_word <= next_word + 7'd1;
      if (issue)
        slot_re <= slot_re + 2'd1;
    end
  end

  always_ff @(posedge gated_clk)
    if (request)
      buffer_read_address <= begin_candidate ? 7'd0 : next_word;

  // slot 0 holds the word being issued, slot 1 the next one
  always_ff @(posedge gated_clk) begin
    if (read_return[1] && (word_freed ? !slot_valid[1] : !slot_valid[0]))
      slot[0] <= buffer_read_data[WORD_BITS-1:0];
    else if (word_freed)
      slot[0] <= slot[1];
    if (read_return[1])
      slot[1] <= buffer_read_data[WORD_BITS-1:0];
  end

  // operand select
  logic [SAMPLE_WIDTH-1:0] select_i;
  logic [SAMPLE_WIDTH-1:0] select_q;
  logic [2:0]              select_segment;
  logic [SUM_WIDTH-1:0]    select_estimate_i;
  logic [SUM_WIDTH-1:0]    select_estimate_q;

  always_comb begin
    {select_q, select_i} = slot[0][RE_WIDTH*slot_re +: RE_WIDTH];
    select_segment = slot[0][WORD_SEGMENT_BASE + 3*slot_re +: 3];
    {select_estimate_q, select_estimate_i} = '0;
    for (int segment = 0; segment < SEGMENTS; segment++)
      if (int'(select_segment) == segment)
        {select_estimate_q, select_estimate_i} = estimate[active_half][segment];
  end

  logic                    stage1_valid;
  logic [SAMPLE_WIDTH-1:0] sample_i;
  logic [SAMPLE_WIDTH-1:0] sample_q;
  logic [SUM_WIDTH-1:0]    estimate_i;
  logic [SUM_WIDTH-1:0]    estimate_q;

  always_ff @(posedge gated_clk) begin
    sample_i <= select_i;
    sample_q <= select_q;
    estimate_i <= select_estimate_i;
    estimate_q <= select_estimate_q;
  end

  // partial products and first reduction
  logic [SAMPLE_WIDTH:0]       digits_i;
  logic [SAMPLE_WIDTH:0]       digits_q;
  logic [13*PRODUCT_WIDTH-1:0] rows_i;
  logic [13*PRODUCT_WIDTH-1:0] rows_q;
  product_t                    round_constant;

  assign digits_i = {sample_i, 1'b0};
  assign digits_q = {sample_q, 1'b0};
  assign round_constant = (llr_shift == 5'd0) ? '0 : product_t'(1) << (llr_shift - 5'd1);

  always_comb begin
    rows_i[PRODUCT_WIDTH*12 +: PRODUCT_WIDTH] = '0;
    rows_q[PRODUCT_WIDTH*12 +: PRODUCT_WIDTH] = '0;
    for (int k = 0; k < SAMPLE_WIDTH / 2; k++) begin
      logic negative_i;
      logic negative_q;
      logic negative_i_flipped;
      negative_i = booth_negative(digits_i[2*k +: 3], 1'b0);
      negative_q = booth_negative(digits_q[2*k +: 3], 1'b0);
      negative_i_flipped = booth_negative(digits_i[2*k +: 3], 1'b1);
      rows_i[PRODUCT_WIDTH*k +: PRODUCT_WIDTH] = booth_term(digits_i[2*k +: 3], 1'b0, estimate_i, 2*k);
      rows_i[PRODUCT_WIDTH*(k+6) +: PRODUCT_WIDTH] = booth_term(digits_q[2*k +: 3], 1'b0, estimate_q, 2*k);
      rows_q[PRODUCT_WIDTH*k +: PRODUCT_WIDTH] = booth_term(digits_q[2*k +: 3], 1'b0, estimate_i, 2*k);
      rows_q[PRODUCT_WIDTH*(k+6) +: PRODUCT_WIDTH] = booth_term(digits_i[2*k +: 3], 1'b1, estimate_q, 2*k);
      rows_i[PRODUCT_WIDTH*12 + 2*k +: 2] = {negative_i & negative_q, negative_i ^ negative_q};
      rows_q[PRODUCT_WIDTH*12 + 2*k +: 2] = {negative_q & negative_i_flipped, negative_q ^ negative_i_flipped};
    end
  end

  logic                       stage2_valid;
  logic [4*PRODUCT_WIDTH-1:0] partial_i;
  logic [4*PRODUCT_WIDTH-1:0] partial_q;

  always_ff @(posedge gated_clk) begin
    partial_i <= reduce_rows(rows_i);
    partial_q <= reduce_rows(rows_q);
  end

  // second reduction and the low half of the carry propagation
  logic                               stage3_valid;
  logic [2*PRODUCT_WIDTH-1:0]         carry_save_i;
  logic [2*PRODUCT_WIDTH-1:0]         carry_save_q;
  logic [LOW_WIDTH:0]                 low_i;
  logic [LOW_WIDTH:0]                 low_q;
  logic [PRODUCT_WIDTH-LOW_WIDTH-1:0] high_sum_i;
  logic [PRODUCT_WIDTH-LOW_WIDTH-1:0] high_carry_i;
  logic [PRODUCT_WIDTH-LOW_WIDTH-1:0] high_sum_q;
  logic [PRODUCT_WIDTH-LOW_WIDTH-1:0] high_carry_q;

  assign carry_save_i = reduce_partials(partial_i, round_constant);
  assign carry_save_q = reduce_partials(partial_q, round_constant);

  always_ff @(posedge gated_clk) begin
    low_i <= (LOW_WIDTH+1)'(carry_save_i[0 +: LOW_WIDTH]) + (LOW_WIDTH+1)'(carry_save_i[PRODUCT_WIDTH +: LOW_WIDTH]);
    low_q <= (LOW_WIDTH+1)'(carry_save_q[0 +: LOW_WIDTH]) + (LOW_WIDTH+1)'(carry_save_q[PRODUCT_WIDTH +: LOW_WIDTH]);
    high_sum_i <= carry_save_i[LOW_WIDTH +: PRODUCT_WIDTH-LOW_WIDTH];
    high_carry_i <= carry_save_i[PRODUCT_WIDTH+LOW_WIDTH +: PRODUCT_WIDTH-LOW_WIDTH];
    high_sum_q <= carry_save_q[LOW_WIDTH +: PRODUCT_WIDTH-LOW_WIDTH];
    high_carry_q <= carry_save_q[PRODUCT_WIDTH+LOW_WIDTH +: PRODUCT_WIDTH-LOW_WIDTH];
  end

  // high half of the carry propagation
  logic     stage4_valid;
  product_t sum_i;
  product_t sum_q;

  always_ff @(posedge gated_clk) begin
    sum_i <= {high_sum_i + high_carry_i + (PRODUCT_WIDTH-LOW_WIDTH)'(low_i[LOW_WIDTH]), low_i[LOW_WIDTH-1:0]};
    sum_q <= {high_sum_q + high_carry_q + (PRODUCT_WIDTH-LOW_WIDTH)'(low_q[LOW_WIDTH]), low_q[LOW_WIDTH-1:0]};
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      stage4_valid <= 1'b0;
    end else begin
      stage1_valid <= issue;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
      stage4_valid <= stage3_valid;
    end
  end

  // output queue, sized for every RE in flight
  logic [2*LLR_WIDTH-1:0]        fifo [FIFO_DEPTH];
  logic [$clog2(FIFO_DEPTH)-1:0] write_pointer;
  logic [$clog2(FIFO_DEPTH)-1:0] read_pointer;
  logic [$clog2(FIFO_DEPTH):0]   fifo_count;
  logic [$clog2(FIFO_DEPTH):0]   fifo_count_next;

  assign fifo_count_next = fifo_count + ($clog2(FIFO_DEPTH)+1)'(stage4_valid) - ($clog2(FIFO_DEPTH)+1)'(pop);
  assign llr_pair = fifo[read_pointer];

  always_ff @(posedge gated_clk)
    if (stage4_valid)
      fifo[write_pointer] <= {scale(sum_q, llr_shift), scale(sum_i, llr_shift)};

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fifo_count <= '0;
      llr_valid <= 1'b0;
    end else begin
      if (stage4_valid)
        write_pointer <= write_pointer + 1'b1;
      if (pop)
        read_pointer <= read_pointer + 1'b1;
      fifo_count <= fifo_count_next;
      llr_valid <= (fifo_count_next != '0);
    end
  end

endmodule
