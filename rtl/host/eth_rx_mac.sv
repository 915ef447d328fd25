// Ethernet receiver in the eth_rx domain
//
// Takes the RGMII receive bytes after the input DDR cells, finds the preamble
// and start-of-frame delimiter, and writes the frame (FCS included) into the
// receive FIFO followed by one mark with the frame's status. The FCS and the
// length are judged here, so the mem side only reads the mark. A frame that
// finds the FIFO not ready at its delimiter is not written, and only its mark
// follows once there is room.
module eth_rx_mac
    import host_pkg::*;
(
    input  logic       clk,
    input  logic       rst,
    input  logic [7:0] rx_data,
    input  logic       rx_valid,
    input  logic       rx_error,

    output logic       fifo_write,
    output logic [8:0] fifo_data,
    input  logic       fifo_ready
);
    localparam logic [7:0] PREAMBLE = 8'h55;
    localparam logic [7:0] DELIMITER = 8'hD5;
    localparam logic [10:0] MIN_BYTES = 11'd64;
    localparam logic [10:0] MAX_BYTES = 11'd1518;

    typedef enum logic [1:0] {IDLE, PREAMBLE_BYTES, DATA, DISCARD} state_t;

    state_t      state;
    logic [7:0]  data;
    logic        valid, error;
    logic [31:0] crc;
    logic [10:0] length;
    logic        admitted, overflow, errored;
    logic        mark_pending;
    logic [2:0]  mark_status;

    // Input register
    always_ff @(posedge clk) begin
        data <= rx_data;
        valid <= rx_valid;
        error <= rx_error;
    end

    logic [2:0] end_status;
    always_comb begin
        if (crc != CRC_RESIDUE || errored)
            end_status = FRAME_BAD_FCS;
        else if (!admitted || overflow)
            end_status = FRAME_NO_ROOM;
        else if (length < MIN_BYTES)
            end_status = FRAME_RUNT;
        else if (length > MAX_BYTES)
            end_status = FRAME_OVERSIZE;
        else
            end_status = FRAME_GOOD;
    end

    logic write_byte;
    assign write_byte = state == DATA && valid && admitted && !overflow && length < MAX_BYTES;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            state <= IDLE;
            crc <= '1;
            length <= '0;
            admitted <= 1'b0;
            overflow <= 1'b0;
            errored <= 1'b0;
            mark_pending <= 1'b0;
            mark_status <= FRAME_GOOD;
        end else begin
            if (mark_pending && fifo_ready && !write_byte)
                mark_pending <= 1'b0;

            case (state)
                IDLE:
                    if (valid)
                        state <= data == PREAMBLE ? PREAMBLE_BYTES : DISCARD;
                PREAMBLE_BYTES:
                    if (!valid)
                        state <= IDLE;
                    else if (data == DELIMITER) begin
                        state <= DATA;
                        crc <= '1;
                        length <= '0;
                        errored <= 1'b0;
                        overflow <= 1'b0;
                        admitted <= fifo_ready && !mark_pending;
                    end else if (data != PREAMBLE)
                        state <= DISCARD;
                DATA:
                    if (valid) begin
                        crc <= crc32_byte(crc, data);
                        if (length != '1)
                            length <= length + 11'd1;
                        if (error)
                            errored <= 1'b1;
                        if (write_byte && !fifo_ready)
                            overflow <= 1'b1;
                    end else begin
                        // A mark still waiting from the last frame costs this one its mark
                        state <= IDLE;
                        if (!mark_pending) begin
                            mark_pending <= 1'b1;
                            mark_status <= end_status;
                        end
                    end
                DISCARD:
                    if (!valid)
                        state <= IDLE;
            endcase
        end
    end

    assign fifo_write = (write_byte && fifo_ready) || (mark_pending && fifo_ready && !write_byte);
    assign fifo_data = write_byte ? {1'b0, data} : {1'b1, 5'd0, mark_status};
endmodule
