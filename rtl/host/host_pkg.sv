// Shared constants and the Ethernet CRC of the host interface
package host_pkg;
    // Receive marks: a FIFO entry with bit 8 set ends a frame and carries its status
    localparam logic [2:0] FRAME_GOOD = 3'd0;
    localparam logic [2:0] FRAME_BAD_FCS = 3'd1;
    localparam logic [2:0] FRAME_RUNT = 3'd2;
    localparam logic [2:0] FRAME_OVERSIZE = 3'd3;
    localparam logic [2:0] FRAME_NO_ROOM = 3'd4;

    // Response status codes
    localparam logic [3:0] STATUS_OK = 4'd0;
    localparam logic [3:0] STATUS_BUSY = 4'd1;
    localparam logic [3:0] STATUS_STATE_LOST = 4'd2;
    localparam logic [3:0] STATUS_OUT_OF_ORDER = 4'd3;
    localparam logic [3:0] STATUS_STALE = 4'd4;
    localparam logic [3:0] STATUS_BAD_REQUEST = 4'd5;

    // Opcodes
    localparam logic [7:0] OP_READ = 8'h01;
    localparam logic [7:0] OP_WRITE = 8'h02;
    localparam logic [7:0] OP_BURST_READ = 8'h03;
    localparam logic [7:0] OP_BURST_WRITE = 8'h04;
    localparam logic [7:0] OP_OPEN = 8'h10;
    localparam logic [7:0] OP_FLASH = 8'h20;
    localparam logic [7:0] OP_REBOOT = 8'h30;

    // Reflected CRC-32 (polynomial 0x04C11DB7), one byte, least significant bit first
    function automatic logic [31:0] crc32_byte(input logic [31:0] crc, input logic [7:0] data);
        logic [31:0] value;
        value = crc;
        for (int i = 0; i < 8; i++)
            value = (value >> 1) ^ ((value[0] ^ data[i]) ? 32'hEDB8_8320 : 32'h0);
        return value;
    endfunction

    // What the register of a good frame holds after its FCS has passed through
    localparam logic [31:0] CRC_RESIDUE = 32'hDEBB_20E3;
endpackage
