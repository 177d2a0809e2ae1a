module ssbs_metric
  import ssbs_pkg::*;
#(
  localparam int ADDRESS_WIDTH = $clog2(SEGMENTS * HYPOTHESES)
) (
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          scan_en,
  input  logic [31:0]                   threshold,

  input  logic                          start,
  input  logic                          candidate_half,
  output logic                          done,

  output logic                          read_enable,
  output logic [3:0][ADDRESS_WIDTH-1:0] read_address,
  input  logic [3:0][ENTRY_WIDTH-1:0]   read_data,

  output logic                          decision_valid,
  output logic                          decision_detected,
  output logic [2:0]                    decision_hypothesis,
  output logic [METRIC_WIDTH-1:0]       decision_metric,
  output logic                          decision_half,

  output logic                          estimate_write,
  output logic                          estimate_half,
  output logic [2:0]                    estimate_segment,
  output logic [4*ENTRY_WIDTH-1:0]      estimate_value
);

  // above four segments a packet may hold the end of one hypothesis and the start of the next
  localparam bit FLATTENED    = SEGMENTS > 4;
  localparam int PACKETS      = FLATTENED ? 2 * SEGMENTS : HYPOTHESES;
  localparam int PACKET_WIDTH = $clog2(PACKETS);
  localparam int COPY_GROUPS  = (SEGMENTS + 3) / 4;

  typedef logic [PACKETS-1:0][3:0]                    packet_masks_t;
  typedef logic [PACKETS-1:0]                         packet_flags_t;
  typedef logic [PACKETS-1:0][2:0]                    packet_hypotheses_t;
  typedef logic [PACKETS-1:0][3:0][ADDRESS_WIDTH-1:0] packet_addresses_t;
  typedef logic [SUM_WIDTH-1:0][METRIC_WIDTH-1:0]     rows_t;

  function automatic int packet_entry(input int packet, input int port);
    return FLATTENED ? 4 * packet + port : packet * SEGMENTS + port;
  endfunction

  function automatic bit port_used(input int port);
    return FLATTENED || port < SEGMENTS;
  endfunction

  function automatic int packet_hypothesis(input int packet);
    return packet_entry(packet, 0) / SEGMENTS;
  endfunction

  function automatic packet_addresses_t address_table();
    packet_addresses_t result;
    for (int packet = 0; packet < PACKETS; packet++)
      for (int port = 0; port < 4; port++)
        result[packet][port] = port_used(port) ? ADDRESS_WIDTH'(packet_entry(packet, port)) : '0;
    return result;
  endfunction

  function automatic packet_masks_t mask_table(input int offset);
    packet_masks_t result;
    for (int packet = 0; packet < PACKETS; packet++)
      for (int port = 0; port < 4; port++)
        result[packet][port] = port_used(port)
                             && packet_entry(packet, port) / SEGMENTS == packet_hypothesis(packet) + offset;
    return result;
  endfunction

  function automatic packet_flags_t continue_table();
    packet_flags_t result;
    for (int packet = 0; packet < PACKETS; packet++)
      result[packet] = packet_entry(packet, 0) % SEGMENTS != 0;
    return result;
  endfunction

  function automatic packet_flags_t complete_table();
    packet_flags_t result;
    for (int packet = 0; packet < PACKETS; packet++)
      result[packet] = (packet_hypothesis(packet) + 1) * SEGMENTS - 1 <= packet_entry(packet, 3);
    return result;
  endfunction

  function automatic packet_hypotheses_t hypothesis_table();
    packet_hypotheses_t result;
    for (int packet = 0; packet < PACKETS; packet++)
      result[packet] = 3'(packet_hypothesis(packet));
    return result;
  endfunction

  // x^2 = y^2 + s (2y + 1) with s the sign and y = x xor s, y^2 from the upper triangle
  function automatic rows_t square_rows(input logic [SUM_WIDTH-1:0] value);
    logic [SUM_WIDTH-2:0] magnitude;
    rows_t                result;
    result = '0;
    magnitude = value[SUM_WIDTH-2:0] ^ {(SUM_WIDTH - 1){value[SUM_WIDTH-1]}};
    for (int row = 0; row < SUM_WIDTH - 1; row++)
      result[row] = (METRIC_WIDTH'({magnitude >> (row + 1), 2'b01}) & {METRIC_WIDTH{magnitude[row]}}) << (2 * row);
    result[SUM_WIDTH-1] = METRIC_WIDTH'({magnitude, 1'b1}) & {METRIC_WIDTH{value[SUM_WIDTH-1]}};
    return result;
  endfunction

  // carry-save tree of full adders down to four rows
  function automatic logic [3:0][METRIC_WIDTH-1:0] compress(input logic [2*SUM_WIDTH-1:0][METRIC_WIDTH-1:0] rows);
    logic [2*SUM_WIDTH-1:0][METRIC_WIDTH-1:0] level;
    logic [2*SUM_WIDTH-1:0][METRIC_WIDTH-1:0] next;
    int                                       count;
    int                                       index;
    level = rows;
    count = 2 * SUM_WIDTH;
    while (count > 4) begin
      next = '0;
      index = 0;
      for (int group = 0; group < count / 3; group++) begin
        next[index]     = level[3*group] ^ level[3*group + 1] ^ level[3*group + 2];
        next[index + 1] = ((level[3*group] & level[3*group + 1])
                         | (level[3*group] & level[3*group + 2])
                         | (level[3*group + 1] & level[3*group + 2])) << 1;
        index = index + 2;
      end
      for (int rest = 3 * (count / 3); rest < count; rest++) begin
        next[index] = level[rest];
        index = index + 1;
      end
      level = next;
      count = index;
    end
    return level[3:0];
  endfunction

  // two full adder rows and the carry-propagate adder
  function automatic logic [METRIC_WIDTH-1:0] add_rows(input logic [3:0][METRIC_WIDTH-1:0] rows);
    logic [METRIC_WIDTH-1:0] first_sum_row;
    logic [METRIC_WIDTH-1:0] first_carry_row;
    logic [METRIC_WIDTH-1:0] second_sum_row;
    logic [METRIC_WIDTH-1:0] second_carry_row;
    first_sum_row    = rows[0] ^ rows[1] ^ rows[2];
    first_carry_row  = ((rows[0] & rows[1]) | (rows[0] & rows[2]) | (rows[1] & rows[2])) << 1;
    second_sum_row   = first_sum_row ^ first_carry_row ^ rows[3];
    second_carry_row = ((first_sum_row & first_carry_row) | (first_sum_row & rows[3])
                      | (first_carry_row & rows[3])) << 1;
    return second_sum_row + second_carry_row;
  endfunction

  // estimate scale of each port and copy group, zero past the last segment
  function automatic int copy_scale(input int group, input int port);
    return 4 * group + port < SEGMENTS ? estimate_scale(4 * group + port) : 0;
  endfunction

  localparam packet_addresses_t  ADDRESS_TABLE    = address_table();
  localparam packet_masks_t      FIRST_TABLE      = mask_table(0);
  localparam packet_masks_t      SECOND_TABLE     = mask_table(1);
  localparam packet_flags_t      CONTINUE_TABLE   = continue_table();
  localparam packet_flags_t      COMPLETE_TABLE   = complete_table();
  localparam packet_hypotheses_t HYPOTHESIS_TABLE = hypothesis_table();

  logic gated_clk;
  logic active;

  logic                    reading;
  logic [PACKET_WIDTH-1:0] read_packet;
  logic                    copying;
  logic [1:0]              copy_group;

  logic                    data_valid;
  logic [PACKET_WIDTH-1:0] data_packet;
  logic                    copy_valid;
  logic [1:0]              loaded_group;

  logic                    row_valid;
  logic [PACKET_WIDTH-1:0] row_packet;
  logic [3:0][3:0][METRIC_WIDTH-1:0] row_set;

  logic                    energy_valid;
  logic [PACKET_WIDTH-1:0] energy_packet;
  logic [3:0][METRIC_WIDTH-1:0] energy;

  logic                    pair_valid;
  logic [PACKET_WIDTH-1:0] pair_packet;
  logic [1:0][METRIC_WIDTH-1:0] first_pair;

  logic                    sum_valid;
  logic [PACKET_WIDTH-1:0] sum_packet;
  logic [METRIC_WIDTH-1:0] first_sum;

  logic                    candidate_valid;
  logic [2:0]              candidate_hypothesis;
  logic [METRIC_WIDTH-1:0] candidate_metric;
  logic                    candidate_above;
  logic                    candidate_take;

  always_ff @(posedge gated_clk) begin
    if (reset)
      active <= 1'b0;
    else if (start)
      active <= 1'b1;
    else if (done)
      active <= 1'b0;
  end

  ssbs_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (reset | start | active),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // packets in hypothesis order, then the winner
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      reading      <= 1'b0;
      read_packet  <= '0;
      copying      <= 1'b0;
      copy_group   <= '0;
      read_enable  <= 1'b0;
      read_address <= '0;
    end else begin
      read_enable  <= 1'b0;
      read_address <= '0;
      if (start || (reading && read_packet != PACKET_WIDTH'(PACKETS - 1))) begin
        reading      <= 1'b1;
        read_packet  <= start ? '0 : read_packet + 1'b1;
        read_enable  <= 1'b1;
        read_address <= ADDRESS_TABLE[start ? '0 : read_packet + 1'b1];
      end else begin
        reading <= 1'b0;
      end
      if (decision_valid || (copying && copy_group != 2'(COPY_GROUPS - 1))) begin
        copying     <= 1'b1;
        copy_group  <= decision_valid ? '0 : copy_group + 1'b1;
        read_enable <= 1'b1;
        for (int port = 0; port < 4; port++) begin
          logic [2:0] segment;
          segment = 3'(4 * (decision_valid ? 0 : int'(copy_group) + 1) + port);
          if (int'(segment) < SEGMENTS)
            read_address[port] <= ADDRESS_WIDTH'(decision_hypothesis) * ADDRESS_WIDTH'(SEGMENTS)
                                + ADDRESS_WIDTH'(segment);
        end
      end else begin
        copying <= 1'b0;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      data_valid <= 1'b0;
      copy_valid <= 1'b0;
    end else begin
      data_valid <= reading;
      copy_valid <= copying;
    end
  end

  always_ff @(posedge gated_clk) begin
    data_packet <= read_packet;
    loaded_group  <= copy_group;
  end

  // square rows down to four, then two adder rows and one adder
  always_ff @(posedge gated_clk) begin
    for (int port = 0; port < 4; port++)
      row_set[port] <= compress({square_rows(read_data[port][ENTRY_WIDTH-1:SUM_WIDTH]),
                                 square_rows(read_data[port][SUM_WIDTH-1:0])});
  end

  always_ff @(posedge gated_clk) begin
    for (int port = 0; port < 4; port++)
      energy[port] <= add_rows(row_set[port]);
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      row_valid    <= 1'b0;
      energy_valid <= 1'b0;
      pair_valid   <= 1'b0;
      sum_valid    <= 1'b0;
    end else begin
      row_valid    <= data_valid;
      energy_valid <= row_valid;
      pair_valid   <= energy_valid;
      sum_valid    <= pair_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    row_packet    <= data_packet;
    energy_packet <= row_packet;
    pair_packet   <= energy_packet;
    sum_packet    <= pair_packet;
  end

  // sum over segments in two adder stages
  always_ff @(posedge gated_clk) begin
    for (int pair = 0; pair < 2; pair++)
      first_pair[pair] <= (energy[2*pair] & {METRIC_WIDTH{FIRST_TABLE[energy_packet][2*pair]}})
                        + (energy[2*pair + 1] & {METRIC_WIDTH{FIRST_TABLE[energy_packet][2*pair + 1]}});
  end

  always_ff @(posedge gated_clk) begin
    first_sum <= first_pair[0] + first_pair[1];
  end

  if (FLATTENED) begin : g_combine
    logic [METRIC_WIDTH-1:0] second_sum;
    logic [METRIC_WIDTH-1:0] partial;
    logic [METRIC_WIDTH-1:0] combined;

    logic [1:0][METRIC_WIDTH-1:0] second_pair;

    always_ff @(posedge gated_clk) begin
      for (int pair = 0; pair < 2; pair++)
        second_pair[pair] <= (energy[2*pair] & {METRIC_WIDTH{SECOND_TABLE[energy_packet][2*pair]}})
                           + (energy[2*pair + 1] & {METRIC_WIDTH{SECOND_TABLE[energy_packet][2*pair + 1]}});
    end

    always_ff @(posedge gated_clk) begin
      second_sum <= second_pair[0] + second_pair[1];
    end

    // hypotheses that span two packets
    assign combined = (CONTINUE_TABLE[sum_packet] ? partial : '0) + first_sum;

    always_ff @(posedge gated_clk) begin
      if (reset)
        candidate_valid <= 1'b0;
      else
        candidate_valid <= sum_valid && COMPLETE_TABLE[sum_packet];
    end

    always_ff @(posedge gated_clk) begin
      if (sum_valid) begin
        partial <= COMPLETE_TABLE[sum_packet] ? second_sum : combined;
        candidate_metric <= combined;
        candidate_hypothesis <= HYPOTHESIS_TABLE[sum_packet];
      end
    end
  end else begin : g_direct
    assign candidate_valid = sum_valid;
    assign candidate_metric = first_sum;
    assign candidate_hypothesis = HYPOTHESIS_TABLE[sum_packet];
  end

  // running argmax, lowest hypothesis on a tie
  assign candidate_above = candidate_metric[METRIC_WIDTH-1:8] >= threshold;
  assign candidate_take  = candidate_hypothesis == '0 || candidate_metric > decision_metric;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      decision_valid      <= 1'b0;
      decision_detected   <= 1'b0;
      decision_hypothesis <= '0;
    end else begin
      decision_valid <= candidate_valid && candidate_hypothesis == 3'(HYPOTHESES - 1);
      if (candidate_valid && candidate_take) begin
        decision_detected   <= candidate_above;
        decision_hypothesis <= candidate_hypothesis;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (candidate_valid && candidate_take)
      decision_metric <= candidate_metric;
    if (candidate_valid)
      decision_half <= candidate_half;
  end

  // winner copy, scaled per segment with round half up
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      estimate_write <= 1'b0;
      done           <= 1'b0;
    end else begin
      estimate_write <= copy_valid;
      done           <= copy_valid && loaded_group == 2'(COPY_GROUPS - 1);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (copy_valid) begin
      estimate_half    <= candidate_half;
      estimate_segment <= 3'(4 * int'(loaded_group));
    end
    for (int port = 0; port < 4; port++) begin
      for (int part = 0; part < 2; part++) begin
        logic signed [SUM_WIDTH-1:0]  value;
        logic signed [SUM_WIDTH+7:0]  scaled;
        value = signed'(read_data[port][SUM_WIDTH*part +: SUM_WIDTH]);
        scaled = (SUM_WIDTH + 8)'(value) * (SUM_WIDTH + 8)'(copy_scale(0, port)) + 128;
        for (int group = 1; group < COPY_GROUPS; group++)
          if (int'(loaded_group) == group)
            scaled = (SUM_WIDTH + 8)'(value) * (SUM_WIDTH + 8)'(copy_scale(group, port)) + 128;
        if (copy_valid)
          estimate_value[ENTRY_WIDTH*port + SUM_WIDTH*part +: SUM_WIDTH] <= SUM_WIDTH'(scaled >>> 8);
      end
    end
  end

endmodule
