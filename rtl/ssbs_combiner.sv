module ssbs_combiner
  import ssbs_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     scan_en,
  input  logic                     window_start,

  input  logic                     start,
  input  logic [2:0]               entry,
  input  logic [1:0]               group,
  input  logic [2:0]               hypothesis,
  output logic                     ready,
  output logic                     idle,

  input  logic [HYPOTHESES*31-1:0] scramble_x1,
  input  logic [HYPOTHESES*31-1:0] scramble_x2,

  input  logic                     llr_valid,
  input  logic [2*LLR_WIDTH-1:0]   llr_pair,
  output logic                     llr_ready,

  output logic                     occasion_done,
  output logic [2:0]               occasion_entry,
  input  logic                     stream_ready,

  input  logic                     stream_read,
  input  logic [2:0]               stream_read_entry,
  input  logic [6:0]               stream_read_word,
  output logic                     stream_grant,
  output logic                     stream_data_valid,
  output logic [63:0]              stream_data,
  input  logic                     stream_active,
  input  logic [2:0]               stream_active_entry
);

  localparam int WORD_WIDTH = 8 * LLR_WIDTH;

  function automatic logic [LLR_WIDTH-1:0] add_llr(input logic [LLR_WIDTH-1:0] a, input logic [LLR_WIDTH-1:0] b);
    logic signed [LLR_WIDTH:0] sum;
    sum = $signed({a[LLR_WIDTH-1], a}) + $signed({b[LLR_WIDTH-1], b});
    if (sum > (LLR_WIDTH+1)'(LLR_MAX))
      return LLR_WIDTH'(LLR_MAX);
    if (sum < -(LLR_WIDTH+1)'(LLR_MAX))
      return LLR_WIDTH'(-LLR_MAX);
    return sum[LLR_WIDTH-1:0];
  endfunction

  function automatic logic [8:0] entry_base(input logic [2:0] index);
    return 9'(index) * 9'(BANK_WORDS_PER_ENTRY);
  endfunction

  logic gated_clk;
  logic busy;
  logic awaiting_stream;

  ssbs_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (busy | start | window_start | occasion_done | stream_active | reset),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  assign idle = !busy;
  assign ready = !busy && !awaiting_stream && stream_ready;

  // entry state
  logic [QCL_ENTRIES-1:0] entry_valid;
  logic [1:0]             entry_group [QCL_ENTRIES];
  logic                   occasion_start;

  assign occasion_start = start && !busy;

  always_ff @(posedge gated_clk) begin
    if (reset || window_start)
      entry_valid <= '0;
    else if (occasion_start)
      entry_valid[entry] <= 1'b1;
  end

  always_ff @(posedge gated_clk)
    if (occasion_start)
      entry_group[entry] <= group;

  // occasion and scrambling sequence
  logic                   restart;
  logic [7:0]             base_address;
  logic [30:0]            sequence_x1;
  logic [30:0]            sequence_x2;
  logic                   take;
  logic [2*LLR_WIDTH-1:0] descrambled;

  assign take = llr_valid && llr_ready;

  always_ff @(posedge gated_clk) begin
    if (occasion_start) begin
      occasion_entry <= entry;
      restart <= !entry_valid[entry] || (entry_group[entry] != group);
      base_address <= 8'(entry_base(entry));
      sequence_x1 <= scramble_x1[31*hypothesis +: 31];
      sequence_x2 <= scramble_x2[31*hypothesis +: 31];
    end else if (take) begin
      sequence_x1 <= {sequence_x1[4] ^ sequence_x1[1], sequence_x1[3] ^ sequence_x1[0], sequence_x1[30:2]};
      sequence_x2 <= {^sequence_x2[4:1], ^sequence_x2[3:0], sequence_x2[30:2]};
    end
  end

  always_comb begin
    for (int j = 0; j < 2; j++)
      descrambled[LLR_WIDTH*j +: LLR_WIDTH] = (sequence_x1[j] ^ sequence_x2[j])
        ? -llr_pair[LLR_WIDTH*j +: LLR_WIDTH]
        : llr_pair[LLR_WIDTH*j +: LLR_WIDTH];
  end

  // word assembly
  logic [1:0]            pair_index;
  logic [6:0]            assembly_word;
  logic [WORD_WIDTH-1:0] assembly;
  logic                  word_full;
  logic [6:0]            full_word;
  logic                  pairs_done;
  logic                  last_pair;

  assign last_pair = take && (pair_index == 2'd3);

  always_ff @(posedge gated_clk) begin
    if (occasion_start) begin
      pair_index <= '0;
      assembly_word <= '0;
    end else if (take) begin
      pair_index <= pair_index + 2'd1;
      for (int pair = 0; pair < 4; pair++)
        if (pair_index == 2'(pair))
          assembly[2*LLR_WIDTH*pair +: 2*LLR_WIDTH] <= descrambled;
      if (last_pair) begin
        assembly_word <= assembly_word + 7'd1;
        full_word <= assembly_word;
      end
    end
  end

  // a word of the entry being streamed is written only after its grant to the stream.
  // the permission never lapses within an occasion, so llr_ready is registered from it
  logic [6:0] granted_words;
  logic       protected_entry;
  logic       write_allowed;
  logic       next_write_allowed;
  logic       write_issue;
  logic       last_write;
  logic       word_full_next;
  logic       busy_next;
  logic       pairs_done_next;

  always_ff @(posedge gated_clk)
    if (stream_grant)
      granted_words <= stream_read_word + 7'd1;

  assign protected_entry = stream_active && (stream_active_entry == occasion_entry);
  assign write_allowed = !protected_entry || (granted_words > full_word);
  assign next_write_allowed = !protected_entry || (granted_words > (last_pair ? assembly_word : full_word));
  assign write_issue = word_full && write_allowed;
  assign last_write = write_issue && (full_word == 7'(ENTRY_WORDS - 1));
  assign word_full_next = (word_full && !write_issue) || last_pair;
  assign busy_next = (busy && !last_write) || start;
  assign pairs_done_next = !occasion_start && (pairs_done || (last_pair && (assembly_word == 7'(ENTRY_WORDS - 1))));

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      busy <= 1'b0;
      occasion_done <= 1'b0;
      awaiting_stream <= 1'b0;
      word_full <= 1'b0;
      pairs_done <= 1'b0;
      llr_ready <= 1'b0;
    end else begin
      busy <= busy_next;
      occasion_done <= last_write;
      awaiting_stream <= last_write
        || (awaiting_stream && !window_start && !(stream_grant && (stream_read_word == '0)));
      word_full <= word_full_next && !occasion_start;
      pairs_done <= pairs_done_next;
      llr_ready <= busy_next && !pairs_done_next && (!word_full_next || next_write_allowed);
    end
  end

  // bank schedule, combiner first
  logic                  read_issue;
  logic [1:0]            read_bank;
  logic [7:0]            read_address;
  logic [1:0]            write_bank;
  logic [7:0]            write_address;
  logic [1:0]            stream_bank;
  logic [7:0]            stream_address;
  logic [BANKS-1:0]      bank_enable;
  logic [BANKS-1:0]      bank_write;
  logic [7:0]            bank_address [BANKS];
  logic [WORD_WIDTH-1:0] bank_read_data [BANKS];
  logic [WORD_WIDTH-1:0] write_data;

  assign read_issue = take && (pair_index == 2'd0) && !restart;
  assign read_bank = assembly_word[1:0];
  assign read_address = base_address + 8'(assembly_word[6:2]);
  assign write_bank = full_word[1:0];
  assign write_address = base_address + 8'(full_word[6:2]);
  assign stream_bank = stream_read_word[1:0];
  assign stream_address = 8'(entry_base(stream_read_entry)) + 8'(stream_read_word[6:2]);
  assign stream_grant = stream_read
    && !(read_issue && (read_bank == stream_bank))
    && !(write_issue && (write_bank == stream_bank));

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      bank_enable <= '0;
      bank_write <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        bank_write[b] <= write_issue && (write_bank == b[1:0]);
        bank_enable[b] <= (write_issue && (write_bank == b[1:0]))
          || (read_issue && (read_bank == b[1:0]))
          || (stream_grant && (stream_bank == b[1:0]));
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (write_issue && (write_bank == b[1:0]))
        bank_address[b] <= write_address;
      else if (read_issue && (read_bank == b[1:0]))
        bank_address[b] <= read_address;
      else
        bank_address[b] <= stream_address;
    end
  end

  // combined word
  logic [WORD_WIDTH-1:0] stored_word;
  logic [WORD_WIDTH-1:0] combined_word;

  always_comb begin
    for (int j = 0; j < 8; j++)
      combined_word[LLR_WIDTH*j +: LLR_WIDTH] = restart
        ? assembly[LLR_WIDTH*j +: LLR_WIDTH]
        : add_llr(stored_word[LLR_WIDTH*j +: LLR_WIDTH], assembly[LLR_WIDTH*j +: LLR_WIDTH]);
  end

  always_ff @(posedge gated_clk)
    if (write_issue)
      write_data <= combined_word;

  ssbs_sram_256x64 u_bank0 (
    .clk        (clk),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .address    (bank_address[0]),
    .write_data (write_data),
    .read_data  (bank_read_data[0])
  );

  ssbs_sram_256x64 u_bank1 (
    .clk        (clk),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .address    (bank_address[1]),
    .write_data (write_data),
    .read_data  (bank_read_data[1])
  );

  ssbs_sram_256x64 u_bank2 (
    .clk        (clk),
    .enable     (bank_enable[2]),
    .write      (bank_write[2]),
    .address    (bank_address[2]),
    .write_data (write_data),
    .read_data  (bank_read_data[2])
  );

  ssbs_sram_256x64 u_bank3 (
    .clk        (clk),
    .enable     (bank_enable[3]),
    .write      (bank_write[3]),
    .address    (bank_address[3]),
    .write_data (write_data),
    .read_data  (bank_read_data[3])
  );

  // read returns, stream data three cycles after its grant
  logic [1:0] stored_pending;
  logic [1:0] stored_bank [2];
  logic [1:0] stream_pending;
  logic [1:0] stream_pending_bank [2];

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      stored_pending <= '0;
      stream_pending <= '0;
      stream_data_valid <= 1'b0;
    end else begin
      stored_pending <= {stored_pending[0], read_issue};
      stream_pending <= {stream_pending[0], stream_grant};
      stream_data_valid <= stream_pending[1];
    end
  end

  always_ff @(posedge gated_clk) begin
    stored_bank[0] <= read_bank;
    stored_bank[1] <= stored_bank[0];
    stream_pending_bank[0] <= stream_bank;
    stream_pending_bank[1] <= stream_pending_bank[0];
    if (stored_pending[1])
      stored_word <= bank_read_data[stored_bank[1]];
    if (stream_pending[1])
      stream_data <= bank_read_data[stream_pending_bank[1]];
  end

endmodule
