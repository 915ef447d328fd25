// SPI byte shifter for the configuration flash, mode 0, a quarter of the mem clock
module flash_spi (
    input  logic       clk,
    input  logic       rst,
    input  logic       start,
    input  logic [7:0] tx_byte,
    output logic       done,
    output logic [7:0] rx_byte,
    output logic       spi_clock,
    output logic       spi_mosi,
    input  logic       spi_miso
);
    // step[4:2] counts bits and step[1:0] the four mem cycles of each bit:
    // clock low in 0 and 1, high in 2 and 3. MISO is taken at the end of
    // cycle 3, 32 ns after the falling edge that shifted it out.
    logic       busy;
    logic [4:0] step;
    logic [7:0] tx_shift;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            busy <= 1'b0;
            done <= 1'b0;
            step <= '0;
            tx_shift <= '0;
            rx_byte <= '0;
            spi_clock <= 1'b0;
            spi_mosi <= 1'b0;
        end else begin
            done <= 1'b0;
            if (!busy) begin
                if (start) begin
                    busy <= 1'b1;
                    step <= '0;
                    tx_shift <= {tx_byte[6:0], 1'b0};
                    spi_mosi <= tx_byte[7];
                end
            end else begin
                step <= step + 5'd1;
                if (step[1:0] == 2'd1)
                    spi_clock <= 1'b1;
                if (step[1:0] == 2'd3) begin
                    spi_clock <= 1'b0;
                    rx_byte <= {rx_byte[6:0], spi_miso};
                    spi_mosi <= tx_shift[7];
                    tx_shift <= {tx_shift[6:0], 1'b0};
                    if (step[4:2] == 3'd7) begin
                        busy <= 1'b0;
                        done <= 1'b1;
                    end
                end
            end
        end
    end
endmodule
