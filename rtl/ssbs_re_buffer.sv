module ssbs_re_buffer
  import ssbs_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    scan_en,

  input  logic                    write_enable,
  input  logic                    write_half,
  input  logic [6:0]              write_address,
  input  logic [BUFFER_WIDTH-1:0] write_data,

  input  logic                    read_enable,
  input  logic                    read_half,
  input  logic [6:0]              read_address,
  output logic [BUFFER_WIDTH-1:0] read_data
);

  logic                    gated_clk;
  logic                    read_pending;
  logic                    read_pending_half;
  logic [1:0]              ram_enable;
  logic [1:0]              ram_write;
  logic [7:0]              ram_address [2];
  logic [BUFFER_WIDTH-1:0] ram_read_data [2];

  ssbs_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (read_pending | reset),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // port selection per half
  always_comb begin
    for (int half = 0; half < 2; half++) begin
      ram_write[half] = write_enable && (write_half == half[0]);
      ram_enable[half] = ram_write[half] || (read_enable && (read_half == half[0]));
      ram_address[half] = {1'b0, ram_write[half] ? write_address : read_address};
    end
  end

  ssbs_sram_256x128 u_half0 (
    .clk        (clk),
    .enable     (ram_enable[0]),
    .write      (ram_write[0]),
    .address    (ram_address[0]),
    .write_data (write_data),
    .read_data  (ram_read_data[0])
  );

  ssbs_sram_256x128 u_half1 (
    .clk        (clk),
    .enable     (ram_enable[1]),
    .write      (ram_write[1]),
    .address    (ram_address[1]),
    .write_data (write_data),
    .read_data  (ram_read_data[1])
  );

  always_ff @(posedge clk) begin
    if (reset)
      read_pending <= 1'b0;
    else
      read_pending <= read_enable;
  end

  always_ff @(posedge clk)
    read_pending_half <= read_half;

  // output register
  always_ff @(posedge gated_clk)
    read_data <= ram_read_data[read_pending_half];

endmodule
