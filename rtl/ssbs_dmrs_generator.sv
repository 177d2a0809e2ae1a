module ssbs_dmrs_generator
  import ssbs_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     scan_en,
  input  logic [9:0]               cell_id,

  input  logic                     load_states,
  output logic                     states_ready,
  output logic                     scramble_ready,

  input  logic                     dmrs_valid,
  input  logic                     dmrs_first,
  output logic [HYPOTHESES*4-1:0]  sequence_bits,
  output logic [HYPOTHESES*31-1:0] scramble_x1,
  output logic [HYPOTHESES*31-1:0] scramble_x2
);

  // gold sequence offset and scrambling stride, both multiples of the 16-step load
  localparam int OFFSET         = 1600;
  localparam int STRIDE         = 864;
  localparam int LOAD_STEP      = 16;
  localparam int DMRS_LOADS     = OFFSET / LOAD_STEP;
  localparam int STRIDE_LOADS   = STRIDE / LOAD_STEP;
  localparam int SCRAMBLE_LOADS = DMRS_LOADS + (HYPOTHESES - 1) * STRIDE_LOADS;
  localparam int COUNT_WIDTH    = $clog2(SCRAMBLE_LOADS + 1);

  typedef logic [30:0] state_t;

  // bit j of a state is x(n + j)
  function automatic state_t step_x1(input state_t state, input int steps);
    state_t result;
    result = state;
    for (int step = 0; step < steps; step++)
      result = {result[3] ^ result[0], result[30:1]};
    return result;
  endfunction

  function automatic state_t step_x2(input state_t state, input int steps);
    state_t result;
    result = state;
    for (int step = 0; step < steps; step++)
      result = {result[3] ^ result[2] ^ result[1] ^ result[0], result[30:1]};
    return result;
  endfunction

  function automatic logic [HYPOTHESES*31-1:0] scramble_x1_states();
    logic [HYPOTHESES*31-1:0] result;
    state_t                   state;
    state = step_x1(31'd1, OFFSET);
    for (int hypothesis = 0; hypothesis < HYPOTHESES; hypothesis++) begin
      result[31*hypothesis +: 31] = state;
      state = step_x1(state, STRIDE);
    end
    return result;
  endfunction

  localparam state_t X1_START = step_x1(31'd1, OFFSET);

  // c_init = 2^11 (i + 1) (floor(N_ID / 4) + 1) + 2^6 (i + 1) + N_ID mod 4
  function automatic state_t dmrs_init(input int hypothesis, input logic [9:0] identity);
    logic [10:0] product;
    product = 11'(hypothesis + 1) * 11'({1'b0, identity[9:2]} + 9'd1);
    return {9'd0, product, 1'b0, 4'(hypothesis + 1), 4'd0, identity[1:0]};
  endfunction

  logic gated_clk;

  logic                   load_pending;
  logic                   loading;
  logic [COUNT_WIDTH-1:0] load_count;
  logic [2:0]             scramble_index;
  logic [COUNT_WIDTH-1:0] scramble_count;
  logic                   scramble_capture;
  state_t                 scramble_state;
  state_t                 running_x1;
  state_t                 current_x1;
  state_t [HYPOTHESES-1:0] start_x2;
  state_t [HYPOTHESES-1:0] running_x2;
  state_t [HYPOTHESES-1:0] current_x2;
  logic                   first_beat;

  ssbs_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (reset | load_states | load_pending | loading | dmrs_valid),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // start states, 16 steps per cycle from the cycle after load_states
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      load_pending   <= 1'b0;
      loading        <= 1'b0;
      load_count     <= '0;
      scramble_index <= '0;
      states_ready   <= 1'b0;
      scramble_ready <= 1'b0;
    end else begin
      load_pending <= load_states;
      if (load_states) begin
        loading        <= 1'b0;
        states_ready   <= 1'b0;
        scramble_ready <= 1'b0;
      end else if (load_pending) begin
        loading        <= 1'b1;
        load_count     <= '0;
        scramble_index <= '0;
      end else if (loading) begin
        load_count <= load_count + 1'b1;
        if (load_count == COUNT_WIDTH'(DMRS_LOADS))
          states_ready <= 1'b1;
        if (scramble_capture) begin
          scramble_index <= scramble_index + 1'b1;
          if (scramble_index == 3'(HYPOTHESES - 1)) begin
            loading        <= 1'b0;
            scramble_ready <= 1'b1;
          end
        end
      end
    end
  end

  assign scramble_count   = COUNT_WIDTH'(DMRS_LOADS) + COUNT_WIDTH'(scramble_index) * COUNT_WIDTH'(STRIDE_LOADS);
  assign scramble_capture = load_count == scramble_count;

  always_ff @(posedge gated_clk) begin
    if (load_pending) begin
      scramble_state <= {21'd0, cell_id};
      for (int hypothesis = 0; hypothesis < HYPOTHESES; hypothesis++)
        start_x2[hypothesis] <= dmrs_init(hypothesis, cell_id);
    end else if (loading) begin
      scramble_state <= step_x2(scramble_state, LOAD_STEP);
      if (load_count < COUNT_WIDTH'(DMRS_LOADS))
        for (int hypothesis = 0; hypothesis < HYPOTHESES; hypothesis++)
          start_x2[hypothesis] <= step_x2(start_x2[hypothesis], LOAD_STEP);
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int hypothesis = 0; hypothesis < HYPOTHESES; hypothesis++)
      if (loading && scramble_capture && scramble_index == 3'(hypothesis))
        scramble_x2[31*hypothesis +: 31] <= scramble_state;
  end

  // x1 of the scrambling sequence does not depend on the cell
  assign scramble_x1 = scramble_x1_states();

  // four steps per dmrs beat, beat 0 from the start states
  // beat 0 flag from a flop, since this select fans out to every lane's sign logic
  assign first_beat = dmrs_first;
  assign current_x1 = first_beat ? X1_START : running_x1;

  always_comb begin
    for (int hypothesis = 0; hypothesis < HYPOTHESES; hypothesis++) begin
      current_x2[hypothesis] = first_beat ? start_x2[hypothesis] : running_x2[hypothesis];
      sequence_bits[4*hypothesis +: 4] = current_x1[3:0] ^ current_x2[hypothesis][3:0];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (dmrs_valid) begin
      running_x1 <= step_x1(current_x1, 4);
      for (int hypothesis = 0; hypothesis < HYPOTHESES; hypothesis++)
        running_x2[hypothesis] <= step_x2(current_x2[hypothesis], 4);
    end
  end

endmodule
