module ssbs_accumulator_file
  import ssbs_pkg::*;
#(
  parameter int  ENTRIES       = SEGMENTS * HYPOTHESES,
  localparam int ADDRESS_WIDTH = $clog2(ENTRIES)
) (
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          scan_en,

  input  logic [1:0]                    write_enable,
  input  logic [1:0][ADDRESS_WIDTH-1:0] write_address,
  input  logic [1:0][ENTRY_WIDTH-1:0]   write_data,

  input  logic                          read_enable,
  input  logic [3:0][ADDRESS_WIDTH-1:0] read_address,
  output logic [3:0][ENTRY_WIDTH-1:0]   read_data
);

  logic                                write_clk;
  logic                                read_clk;
  logic [ENTRIES-1:0][ENTRY_WIDTH-1:0] entry;

  // entries and read registers gate separately
  ssbs_clock_gate u_write_clock_gate (
    .clk         (clk),
    .enable      (reset | (|write_enable)),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  ssbs_clock_gate u_read_clock_gate (
    .clk         (clk),
    .enable      (reset | read_enable),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  // port 1 wins if both ports name one entry
  always_ff @(posedge write_clk) begin
    for (int index = 0; index < ENTRIES; index++) begin
      if (write_enable[1] && write_address[1] == ADDRESS_WIDTH'(index))
        entry[index] <= write_data[1];
      else if (write_enable[0] && write_address[0] == ADDRESS_WIDTH'(index))
        entry[index] <= write_data[0];
    end
  end

  // registered read, old value during a write to the same entry
  always_ff @(posedge read_clk) begin
    for (int port = 0; port < 4; port++)
      read_data[port] <= entry[read_address[port]];
  end

endmodule
