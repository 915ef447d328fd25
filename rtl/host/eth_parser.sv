// Frame parser in the mem domain: Ethernet, ARP, IPv4 and UDP
//
// Reads the receive FIFO one byte a cycle and never stalls it. A frame is
// checked on the fly and captured only when the request register is free and
// a payload slot is free at its first byte. At its mark a good ARP request
// for our address, or a UDP datagram for our port, becomes the held request
// that the bridge takes. The datagram's first 24 bytes are kept in a shift
// register and its payload words go to the request RAM.
module eth_parser
    import host_pkg::*;
(
    input  logic         clk,
    input  logic         rst,

    input  logic         in_valid,
    input  logic [8:0]   in_data,
    input  logic         flushing,

    input  logic [47:0]  mac_address,
    input  logic [31:0]  ip_address,
    input  logic [15:0]  udp_port,

    // Held request, released by request_taken
    output logic         request_valid,
    output logic         request_arp,
    output logic [47:0]  peer_mac,
    output logic [31:0]  peer_ip,
    output logic [15:0]  peer_port,
    output logic [191:0] header,
    output logic [10:0]  datagram_bytes,
    output logic         request_slot,
    input  logic         request_taken,
    input  logic [1:0]   slot_busy,

    // Payload words into the request RAM
    output logic         ram_write,
    output logic [8:0]   ram_address,
    output logic [31:0]  ram_data,

    output logic         count_good,
    output logic         count_bad_fcs,
    output logic         count_dropped
);
    logic [7:0]  byte_in;
    logic        is_data, is_mark;
    assign byte_in = in_data[7:0];
    assign is_data = in_valid && !in_data[8];
    assign is_mark = in_valid && in_data[8];

    logic [10:0] index;
    logic        in_frame, capture;
    logic [47:0] our_mac;
    logic [31:0] our_ip;
    logic [15:0] our_port;
    logic        slot;
    logic        dst_ours, dst_broadcast, mismatch;
    logic [15:0] ether_type, udp_length;
    logic [25:0] ip_sum, udp_sum;
    logic        udp_checksum_zero;
    logic [23:0] word_shift;

    // Frame start: latch our address and decide whether this frame can be captured
    logic first_byte;
    assign first_byte = is_data && !in_frame;

    logic capture_now;
    assign capture_now = first_byte ? (!request_valid && !slot_busy[slot]) : capture;

    logic is_arp, is_ip;
    assign is_arp = ether_type == 16'h0806;
    assign is_ip = ether_type == 16'h0800;

    // Destination MAC byte, read from the address latched at this frame's first byte
    logic [47:0] compare_mac;
    logic [7:0]  our_mac_byte;
    assign compare_mac = first_byte ? mac_address : our_mac;
    assign our_mac_byte = compare_mac[8 * (3'd5 - index[2:0]) +: 8];

    // Expected bytes of the fixed fields, with a mask
    logic [7:0] expect_value, expect_mask;
    always_comb begin
        expect_value = 8'h00;
        expect_mask = 8'h00;
        if (index < 11'd6) begin
            // destination MAC, judged by dst_ours and dst_broadcast
        end else if (is_arp && index >= 11'd14 && index <= 11'd21) begin
            expect_mask = 8'hFF;
            case (index[2:0])
                3'd7: expect_value = 8'h01;
                3'd0: expect_value = 8'h08;
                3'd2: expect_value = 8'h06;
                3'd3: expect_value = 8'h04;
                3'd5: expect_value = 8'h01;
                default: expect_value = 8'h00;
            endcase
        end else if (is_arp && index >= 11'd38 && index <= 11'd41) begin
            expect_mask = 8'hFF;
            expect_value = our_ip[8 * (11'd41 - index) +: 8];
        end else if (is_ip) begin
            case (index)
                11'd14: begin expect_mask = 8'hFF; expect_value = 8'h45; end
                11'd20: expect_mask = 8'h3F;
                11'd21: expect_mask = 8'hFF;
                11'd23: begin expect_mask = 8'hFF; expect_value = 8'h11; end
                11'd30, 11'd31, 11'd32, 11'd33: begin
                    expect_mask = 8'hFF;
                    expect_value = our_ip[8 * (11'd33 - index) +: 8];
                end
                11'd36, 11'd37: begin
                    expect_mask = 8'hFF;
                    expect_value = our_port[8 * (11'd37 - index) +: 8];
                end
                default: ;
            endcase
        end
    end

    // Datagram byte position
    logic [10:0] datagram_index;
    logic        in_udp, in_datagram;
    assign datagram_index = index - 11'd42;
    assign in_udp = index >= 11'd34 && (index < 11'd40 || {5'd0, index} < 16'd34 + udp_length);
    assign in_datagram = index >= 11'd42 && in_udp;

    logic [25:0] sum_term;
    assign sum_term = index[0] ? {18'd0, byte_in} : {10'd0, byte_in, 8'd0};

    logic [10:0] word_offset;
    assign word_offset = datagram_index - 11'd24;

    always_ff @(posedge clk) begin
        if (first_byte) begin
            our_mac <= mac_address;
            our_ip <= ip_address;
            our_port <= udp_port;
        end

        if (is_data && capture_now) begin
            if ((index >= 11'd6 && index < 11'd12) || (is_arp && index >= 11'd22 && index < 11'd28))
                peer_mac <= {peer_mac[39:0], byte_in};
            if ((is_ip && index >= 11'd26 && index < 11'd30) || (is_arp && index >= 11'd28 && index < 11'd32))
                peer_ip <= {peer_ip[23:0], byte_in};
            if (is_ip && (index == 11'd34 || index == 11'd35))
                peer_port <= {peer_port[7:0], byte_in};
            if (in_datagram && datagram_index < 11'd24)
                header <= {header[183:0], byte_in};
            if (in_datagram)
                word_shift <= {word_shift[15:0], byte_in};
        end
        if (is_data && (index == 11'd12 || index == 11'd13))
            ether_type <= {ether_type[7:0], byte_in};
        if (is_data && (index == 11'd38 || index == 11'd39))
            udp_length <= {udp_length[7:0], byte_in};
        if (is_data && index == 11'd40)
            udp_checksum_zero <= byte_in == 8'h00;
        if (is_data && index == 11'd41)
            udp_checksum_zero <= udp_checksum_zero && byte_in == 8'h00;
        if (first_byte) begin
            ip_sum <= '0;
            udp_sum <= '0;
        end else if (is_data) begin
            if (index >= 11'd14 && index < 11'd34)
                ip_sum <= ip_sum + sum_term;
            if ((index >= 11'd26 && index < 11'd34) || in_udp)
                udp_sum <= udp_sum + sum_term;
        end
    end

    // Payload words, big-endian, into the slot's 256 words
    assign ram_write = is_data && capture_now && in_datagram && datagram_index >= 11'd24
                       && datagram_index < 11'd1048 && datagram_index[1:0] == 2'd3;
    assign ram_address = {slot, word_offset[9:2]};
    assign ram_data = {word_shift, byte_in};

    // One's-complement sums folded to 16 bits
    function automatic logic [15:0] fold(input logic [25:0] sum);
        logic [16:0] partial;
        partial = {1'b0, sum[15:0]} + {7'd0, sum[25:16]};
        return partial[15:0] + {15'd0, partial[16]};
    endfunction

    logic [25:0] udp_total;
    assign udp_total = udp_sum + 26'h11 + {10'd0, udp_length};

    logic ip_ok, udp_ok, arp_ok;
    assign arp_ok = is_arp && (dst_ours || dst_broadcast) && index >= 11'd46;
    assign ip_ok = is_ip && dst_ours && fold(ip_sum) == 16'hFFFF;
    assign udp_ok = ip_ok && udp_length >= 16'd8 && udp_length <= 16'd1480 && {5'd0, index} >= 16'd38 + udp_length
                    && (udp_checksum_zero || fold(udp_total) == 16'hFFFF);

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            index <= '0;
            in_frame <= 1'b0;
            capture <= 1'b0;
            slot <= 1'b0;
            dst_ours <= 1'b1;
            dst_broadcast <= 1'b1;
            mismatch <= 1'b0;
            request_valid <= 1'b0;
            request_arp <= 1'b0;
            datagram_bytes <= '0;
            request_slot <= 1'b0;
            count_good <= 1'b0;
            count_bad_fcs <= 1'b0;
            count_dropped <= 1'b0;
        end else begin
            count_good <= 1'b0;
            count_bad_fcs <= 1'b0;
            count_dropped <= 1'b0;

            if (request_taken)
                request_valid <= 1'b0;

            if (flushing) begin
                // A frame cut by a flush is dropped uncounted
                index <= '0;
                in_frame <= 1'b0;
                capture <= 1'b0;
                dst_ours <= 1'b1;
                dst_broadcast <= 1'b1;
                mismatch <= 1'b0;
            end else if (is_data) begin
                in_frame <= 1'b1;
                capture <= capture_now;
                if (index != '1)
                    index <= index + 11'd1;
                if (index < 11'd6) begin
                    if (byte_in != our_mac_byte)
                        dst_ours <= 1'b0;
                    if (byte_in != 8'hFF)
                        dst_broadcast <= 1'b0;
                end
                if ((byte_in & expect_mask) != expect_value)
                    mismatch <= 1'b1;
            end else if (is_mark) begin
                index <= '0;
                in_frame <= 1'b0;
                capture <= 1'b0;
                dst_ours <= 1'b1;
                dst_broadcast <= 1'b1;
                mismatch <= 1'b0;
                if (in_data[2:0] == FRAME_BAD_FCS) begin
                    count_bad_fcs <= 1'b1;
                end else begin
                    count_good <= 1'b1;
                    if (in_data[2:0] == FRAME_GOOD && in_frame && capture && !mismatch && (arp_ok || udp_ok)) begin
                        request_valid <= 1'b1;
                        request_arp <= is_arp;
                        request_slot <= slot;
                        datagram_bytes <= udp_length[10:0] - 11'd8;
                        if (!is_arp)
                            slot <= !slot;
                    end else begin
                        count_dropped <= 1'b1;
                    end
                end
            end
        end
    end

endmodule
