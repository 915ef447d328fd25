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

  // A read and a write of one address in one cycle may return anything: the
  // histogram forwards its own writes, and no other user reads an address
  // in the cycle it is written, so no read-first emulation is built
  (* ram_style = "block", no_rw_check *) logic [WIDTH-1:0] memory [2**ADDRESS_BITS];

  // Block RAMs start from zero at configuration
  initial memory = '{default: '0};

  always_ff @(posedge write_clock) begin
    if (write) memory[write_address] <= write_data;
  end

  always_ff @(posedge read_clock) begin
    if (read) read_data <= memory[read_address];
  end

endmodule
