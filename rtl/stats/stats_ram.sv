// Simple dual-port block RAM with a registered read; the ports may run on different clocks
module stats_ram #(
  parameter int WIDTH = 18,
  parameter int ADDRESS_BITS = 10
) (
  input  logic                    write_clock,
  input  logic                    write,
  input  logic [ADDRESS_BITS-1:0] write_address,
  input  logic [WIDTH-1:0]        write_data,
  input  logic                    read_clock,
  input  logic                    read,
  input  logic [ADDRESS_BITS-1:0] read_address,
  output logic [WIDTH-1:0]        read_data
);

  (* ram_style = "block" *) logic [WIDTH-1:0] memory [2**ADDRESS_BITS];

  // Block RAMs start from zero at configuration
  initial memory = '{default: '0};

  always_ff @(posedge write_clock) begin
    if (write) memory[write_address] <= write_data;
  end

  always_ff @(posedge read_clock) begin
    if (read) read_data <= memory[read_address];
  end

endmodule
