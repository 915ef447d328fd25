// A bank of 4,096 words of 18 bits in five RAMs of 4,096 x 4 (the last one half used)
module histogram_bank (
  input  logic        clk,
  input  logic        write,
  input  logic [11:0] write_address,
  input  logic [17:0] write_data,
  input  logic        read,
  input  logic [11:0] read_address,
  output logic [17:0] read_data
);

  logic [19:0] data;

  for (genvar r = 0; r < 5; r++) begin : rams
    stats_ram #(.WIDTH(4), .ADDRESS_BITS(12)) slice (
      .write_clock(clk), .write, .write_address, .write_data(4'(20'(write_data) >> (4 * r))),
      .read_clock(clk), .read, .read_address, .read_data(data[4*r +: 4])
    );
  end

  assign read_data = data[17:0];

endmodule
