// Ethernet transmitter in the mem domain: ARP replies and bridge responses
//
// Sends one frame per tx_start from the bridge's held response: preamble,
// Ethernet, IPv4 and UDP headers, the response header, the payload words from
// the response cache and the FCS, then the inter-frame gap. The IPv4 header
// checksum is summed during the preamble with one adder. The UDP checksum is
// sent as zero.
module eth_tx
    import host_pkg::*;
(
    input  logic        clk,
    input  logic        rst,

    input  logic        start,
    input  logic        arp,
    input  logic [47:0] peer_mac,
    input  logic [31:0] peer_ip,
    input  logic [15:0] peer_port,
    input  logic [47:0] our_mac,
    input  logic [31:0] our_ip,
    input  logic [15:0] our_port,
    input  logic [7:0]  opcode,
    input  logic [31:0] host_nonce,
    input  logic [31:0] bridge_nonce,
    input  logic [31:0] sequence_number,
    input  logic [7:0]  status,
    input  logic [8:0]  length,
    input  logic        slot,
    output logic        done,

    output logic [8:0]  cache_address,
    input  logic [31:0] cache_data,

    output logic [7:0]  tx_data,
    output logic        tx_valid,
    output logic        count_frame
);
    localparam int GAP_BYTES = 12;

    typedef enum logic [2:0] {IDLE, PREAMBLE, FRAME, FCS, GAP} state_t;
    state_t state;

    logic [10:0] position;
    logic [10:0] frame_left;
    logic [31:0] crc;
    logic [18:0] sum;
    logic [15:0] checksum;
    logic [31:0] word;
    logic [7:0]  payload_index;

    // Lengths are set at the start, from the response's word count
    logic [15:0] ip_length, udp_length;

    // Header checksum terms, one per preamble byte
    logic [15:0] sum_term;
    always_comb begin
        case (position[2:0])
            3'd0: sum_term = 16'h4500;
            3'd1: sum_term = ip_length;
            3'd2: sum_term = 16'h4000;
            3'd3: sum_term = 16'h4011;
            3'd4: sum_term = our_ip[31:16];
            3'd5: sum_term = our_ip[15:0];
            3'd6: sum_term = peer_ip[31:16];
            default: sum_term = peer_ip[15:0];
        endcase
    end

    // The term is registered, so each is added a byte late and the last in
    // the first frame byte. The sum is folded in bytes 1 and 2.
    logic [15:0] term;
    logic [16:0] partial;
    always_ff @(posedge clk)
        term <= sum_term;

    // Frame header as 32-bit words, bytes 0 to 61
    logic [31:0] header_words [16];
    always_comb begin
        header_words[0] = peer_mac[47:16];
        header_words[1] = {peer_mac[15:0], our_mac[47:32]};
        header_words[2] = our_mac[31:0];
        if (arp) begin
            header_words[3] = 32'h0806_0001;
            header_words[4] = 32'h0800_0604;
            header_words[5] = {16'h0002, our_mac[47:32]};
            header_words[6] = our_mac[31:0];
            header_words[7] = our_ip;
            header_words[8] = peer_mac[47:16];
            header_words[9] = {peer_mac[15:0], peer_ip[31:16]};
            header_words[10] = {peer_ip[15:0], 16'h0000};
            for (int i = 11; i < 16; i++)
                header_words[i] = '0;
        end else begin
            header_words[3] = 32'h0800_4500;
            header_words[4] = {ip_length, 16'h0000};
            header_words[5] = 32'h4000_4011;
            header_words[6] = {checksum, our_ip[31:16]};
            header_words[7] = {our_ip[15:0], peer_ip[31:16]};
            header_words[8] = {peer_ip[15:0], our_port};
            header_words[9] = {peer_port, udp_length};
            header_words[10] = 32'h0000_5341;
            header_words[11] = {8'h01, opcode, host_nonce[31:16]};
            header_words[12] = {host_nonce[15:0], bridge_nonce[31:16]};
            header_words[13] = {bridge_nonce[15:0], sequence_number[31:16]};
            header_words[14] = {sequence_number[15:0], status, 8'h00};
            header_words[15] = {7'd0, length, 16'h0000};
        end
    end

    // The word being sent is loaded a cycle ahead from a counter of its own,
    // so the word multiplexer ends on a register
    logic [3:0]  header_index;
    logic [31:0] header_word;
    logic [7:0]  header_byte;
    logic        load_word;

    always_ff @(posedge clk or posedge rst) begin
        if (rst)
            load_word <= 1'b0;
        else
            load_word <= (state == PREAMBLE && position[2:0] == 3'd6)
                         || (state == FRAME && position[1:0] == 2'd2 && frame_left != 11'd0);
    end

    always_ff @(posedge clk) begin
        if (state == IDLE)
            header_index <= '0;
        else if (load_word) begin
            header_word <= header_words[header_index];
            header_index <= header_index + 4'd1;
        end
    end
    assign header_byte = header_word[{~position[1:0], 3'b000} +: 8];

    logic [1:0] byte_of_word;
    assign byte_of_word = position[1:0] ^ 2'b10;

    logic [7:0] frame_byte;
    assign frame_byte = position < 11'd62 ? header_byte : word[{~byte_of_word, 3'b000} +: 8];

    logic [31:0] crc_next;
    assign crc_next = crc32_byte(crc, tx_data);

    // Word boundaries, registered a byte ahead of the byte they mark
    logic last_of_word, header_end, in_payload;
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            last_of_word <= 1'b0;
            header_end <= 1'b0;
            in_payload <= 1'b0;
        end else if (state == FRAME && frame_left != 11'd0) begin
            last_of_word <= position == 11'd60 || (position >= 11'd61 && position[1:0] == 2'd0);
            header_end <= position == 11'd60;
            in_payload <= in_payload || position == 11'd60;
        end else begin
            last_of_word <= 1'b0;
            header_end <= 1'b0;
            in_payload <= 1'b0;
        end
    end

    // The mem clock starts with its reset already high, so the reset acts only
    // at the first edge; the pins keep their configuration value until then
    initial begin
        tx_valid = 1'b0;
        tx_data = '0;
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            state <= IDLE;
            position <= '0;
            frame_left <= '0;
            ip_length <= '0;
            udp_length <= '0;
            crc <= '1;
            sum <= '0;
            checksum <= '0;
            word <= '0;
            payload_index <= '0;
            tx_data <= '0;
            tx_valid <= 1'b0;
            done <= 1'b0;
            count_frame <= 1'b0;
        end else begin
            done <= 1'b0;
            count_frame <= 1'b0;

            case (state)
                IDLE: begin
                    tx_valid <= 1'b0;
                    if (start) begin
                        state <= PREAMBLE;
                        position <= '0;
                        sum <= '0;
                        payload_index <= '0;
                        // Bytes after the first, counted down to the last
                        frame_left <= arp ? 11'd59 : 11'd61 + {length, 2'b00};
                        ip_length <= 16'd48 + {5'd0, length, 2'b00};
                        udp_length <= 16'd28 + {5'd0, length, 2'b00};
                    end
                end
                PREAMBLE: begin
                    tx_valid <= 1'b1;
                    tx_data <= position[2:0] == 3'd7 ? 8'hD5 : 8'h55;
                    if (position[2:0] != 3'd0)
                        sum <= sum + {3'd0, term};
                    position <= position + 11'd1;
                    if (position[2:0] == 3'd7) begin
                        state <= FRAME;
                        position <= '0;
                        crc <= '1;
                    end
                end
                FRAME: begin
                    // The folded sum is ready long before byte 24
                    if (position == 11'd0)
                        sum <= sum + {3'd0, term};
                    if (position == 11'd1)
                        partial <= {1'b0, sum[15:0]} + {14'd0, sum[18:16]};
                    if (position == 11'd2)
                        checksum <= ~(partial[15:0] + {15'd0, partial[16]});
                    // The CRC takes each byte from the output register, a cycle late
                    tx_valid <= 1'b1;
                    tx_data <= frame_byte;
                    if (position != 11'd0)
                        crc <= crc_next;
                    if (last_of_word) begin
                        word <= cache_data;
                        payload_index <= payload_index + (header_end ? 8'd0 : 8'd1);
                    end
                    position <= position + 11'd1;
                    frame_left <= frame_left - 11'd1;
                    if (frame_left == 11'd0) begin
                        state <= FCS;
                        position <= '0;
                    end
                end
                FCS: begin
                    if (position[1:0] == 2'd0) begin
                        crc <= crc_next;
                        tx_data <= ~crc_next[7:0];
                    end else begin
                        tx_data <= ~crc[8 * position[1:0] +: 8];
                    end
                    position <= position + 11'd1;
                    if (position[1:0] == 2'd3) begin
                        state <= GAP;
                        position <= '0;
                        count_frame <= 1'b1;
                    end
                end
                GAP: begin
                    tx_valid <= 1'b0;
                    position <= position + 11'd1;
                    if (position == 11'(GAP_BYTES - 1)) begin
                        state <= IDLE;
                        done <= 1'b1;
                    end
                end
                default: state <= IDLE;
            endcase
        end
    end

    // The payload word after the one being sent is read well ahead
    assign cache_address = {slot, in_payload ? payload_index + 8'd1 : payload_index};
endmodule
