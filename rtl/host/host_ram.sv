// Block RAM of 512 words with one write port and one registered read port
module host_ram (
    input  logic        clk,
    input  logic        write,
    input  logic [8:0]  write_address,
    input  logic [31:0] write_data,
    input  logic [8:0]  read_address,
    output logic [31:0] read_data
);
    logic [31:0] memory [512];

    always_ff @(posedge clk) begin
        if (write)
            memory[write_address] <= write_data;
        read_data <= memory[read_address];
    end
endmodule
