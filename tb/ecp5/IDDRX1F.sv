// Input DDR register: Q0 the bit taken on the rising edge, Q1 the bit taken on the falling edge after it
`timescale 1ps/1ps
module IDDRX1F #(
    parameter GSR = "ENABLED"
) (
    input  D,
    input  SCLK,
    input  RST,
    output reg Q0,
    output reg Q1
);
    reg rise_bit = 1'b0;
    reg fall_bit = 1'b0;

    initial {Q0, Q1} = 2'b00;

    always @(negedge SCLK)
        fall_bit <= D;

    always @(posedge SCLK or posedge RST) begin
        if (RST) begin
            rise_bit <= 1'b0;
            Q0 <= 1'b0;
            Q1 <= 1'b0;
        end else begin
            rise_bit <= D;
            Q0 <= rise_bit;
            Q1 <= fall_bit;
        end
    end
endmodule
