// Frame parser in the mem domain: Ethernet, ARP, IPv4 and UDP
//
// Reads the receive FIFO one byte a cycle and never stalls it. A frame is
// checked on the fly and captured only when the request register is free and
// a payload slot is free at its first byte. At its mark a good ARP request
// for our address, or a UDP datagram for our port, becomes the held request
// that the bridge takes. The datagram's first 24 bytes are kept in a shift
// register and its payload words go to the request RAM. Byte positions of the
// first 64 bytes are decoded from a small table, and the datagram is followed
// by counters, so no field needs a wide comparator.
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
    output logic [8:0]   payload_words,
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
    // Input register, off the FIFO's distributed RAM; the flush is delayed with it
    logic [8:0]  data_in;
    logic        valid_in, flushing_in;
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            valid_in <= 1'b0;
            flushing_in <= 1'b1;
        end else begin
            valid_in <= in_valid;
            flushing_in <= flushing;
        end
    end
    always_ff @(posedge clk)
        data_in <= in_data;

    logic [7:0]  byte_in;
    logic        is_data, is_mark;
    assign byte_in = data_in[7:0];
    assign is_data = valid_in && !data_in[8];
    assign is_mark = valid_in && data_in[8];

    logic [5:0]  position;      // byte of the frame while below 64
    logic        beyond;        // past byte 63
    logic        in_frame, capture, slot;
    logic [47:0] our_mac;
    logic [31:0] our_ip;
    logic [15:0] our_port;
    logic        dst_ours, dst_broadcast, mismatch;
    logic [15:0] ether_type, udp_length;
    logic [16:0] ip_sum, udp_sum;
    logic        udp_checksum_zero;
    logic [23:0] word_shift;
    logic [10:0] udp_left, datagram_count;
    logic [2:0]  tail;
    logic        tail_four, minimum_length;
    logic [8:0]  payload_word;

    logic first_byte;
    assign first_byte = is_data && !in_frame;

    logic capture_now;
    assign capture_now = first_byte ? (!request_valid && !slot_busy[slot]) : capture;

    logic is_arp, is_ip;
    assign is_arp = ether_type == 16'h0806;
    assign is_ip = ether_type == 16'h0800;

    // Fields of the first 64 bytes
    typedef struct packed {
        logic dst;          // destination MAC, 0 to 5
        logic src;          // source MAC, 6 to 11
        logic kind;         // EtherType, 12 and 13
        logic ip_header;    // IPv4 header, 14 to 33
        logic ip_source;    // 26 to 29
        logic ip_pair;      // both IPv4 addresses, 26 to 33
        logic udp_header;   // 34 to 39, before the length is known
        logic port;         // UDP source port, 34 and 35
        logic length;       // UDP length, 38 and 39
        logic arp_sender;   // ARP sender MAC, 22 to 27
        logic arp_ip;       // ARP sender IP, 28 to 31
    } fields_t;

    fields_t f;
    always_comb begin
        f = '0;
        if (!beyond) begin
            f.dst = position < 6'd6;
            f.src = position >= 6'd6 && position < 6'd12;
            f.kind = position == 6'd12 || position == 6'd13;
            f.ip_header = position >= 6'd14 && position < 6'd34;
            f.ip_source = position >= 6'd26 && position < 6'd30;
            f.ip_pair = position >= 6'd26 && position < 6'd34;
            f.udp_header = position >= 6'd34 && position < 6'd40;
            f.port = position == 6'd34 || position == 6'd35;
            f.length = position == 6'd38 || position == 6'd39;
            f.arp_sender = position >= 6'd22 && position < 6'd28;
            f.arp_ip = position >= 6'd28 && position < 6'd32;
        end
    end

    // Destination MAC byte, from the address as it was before this frame's first byte
    logic [7:0]  our_mac_byte;
    assign our_mac_byte = our_mac[{3'd5 - position[2:0], 3'b000} +: 8];

    // Expected bytes of the fixed fields, with a mask
    logic [7:0] expect_value, expect_mask;
    always_comb begin
        expect_value = 8'h00;
        expect_mask = 8'h00;
        if (!beyond && is_arp)
            case (position)
                6'd14, 6'd17, 6'd20: expect_mask = 8'hFF;
                6'd15, 6'd21: begin expect_mask = 8'hFF; expect_value = 8'h01; end
                6'd16: begin expect_mask = 8'hFF; expect_value = 8'h08; end
                6'd18: begin expect_mask = 8'hFF; expect_value = 8'h06; end
                6'd19: begin expect_mask = 8'hFF; expect_value = 8'h04; end
                6'd38, 6'd39, 6'd40, 6'd41: begin
                    expect_mask = 8'hFF;
                    expect_value = our_ip[{2'd1 - position[1:0], 3'b000} +: 8];
                end
                default: ;
            endcase
        else if (!beyond && is_ip)
            case (position)
                6'd14: begin expect_mask = 8'hFF; expect_value = 8'h45; end
                6'd20: expect_mask = 8'h3F;
                6'd21: expect_mask = 8'hFF;
                6'd23: begin expect_mask = 8'hFF; expect_value = 8'h11; end
                6'd30, 6'd31, 6'd32, 6'd33: begin
                    expect_mask = 8'hFF;
                    expect_value = our_ip[{2'd1 - position[1:0], 3'b000} +: 8];
                end
                6'd36, 6'd37: begin
                    expect_mask = 8'hFF;
                    expect_value = our_port[{~position[0], 3'b000} +: 8];
                end
                default: ;
            endcase
    end

    // The expected byte is registered with the byte and compared a cycle
    // later. The last fixed field is byte 41, well before any mark that can
    // accept a frame, so the late mismatch never changes a verdict.
    logic [7:0] checked_byte, checked_value, checked_mask;
    logic       check;
    always_ff @(posedge clk or posedge rst) begin
        if (rst)
            check <= 1'b0;
        else
            check <= !flushing_in && is_data;
    end
    always_ff @(posedge clk) begin
        checked_byte <= byte_in;
        checked_value <= expect_value;
        checked_mask <= expect_mask;
    end

    // UDP bytes: the header up to the length, then the count the length gives
    logic in_udp, in_datagram;
    assign in_udp = f.udp_header || udp_left != 0;
    assign in_datagram = in_udp && !f.udp_header && !(position == 6'd40 || position == 6'd41) || (in_udp && beyond);

    // Header and return-address bytes are shifted in a cycle after they
    // arrive, which keeps the capture decision off the enables of their 280
    // flops. The last header byte is still in place three cycles before the mark.
    logic       header_shift, mac_shift, ip_shift, port_shift;
    logic [7:0] late_byte;
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            header_shift <= 1'b0;
            mac_shift <= 1'b0;
            ip_shift <= 1'b0;
            port_shift <= 1'b0;
        end else begin
            header_shift <= is_data && capture_now && in_datagram && datagram_count < 11'd24;
            mac_shift <= is_data && capture_now && (f.src || (is_arp && f.arp_sender));
            ip_shift <= is_data && capture_now && ((is_ip && f.ip_source) || (is_arp && f.arp_ip));
            port_shift <= is_data && capture_now && is_ip && f.port;
        end
    end
    always_ff @(posedge clk) begin
        late_byte <= byte_in;
        if (header_shift)
            header <= {header[183:0], late_byte};
        if (mac_shift)
            peer_mac <= {peer_mac[39:0], late_byte};
        if (ip_shift)
            peer_ip <= {peer_ip[23:0], late_byte};
        if (port_shift)
            peer_port <= {peer_port[7:0], late_byte};
    end

    // One's-complement sums with the carry added one byte later
    logic [16:0] sum_term;
    assign sum_term = position[0] ? {9'd0, byte_in} : {1'b0, byte_in, 8'd0};

    always_ff @(posedge clk) begin
        if (!in_frame) begin
            our_mac <= mac_address;
            our_ip <= ip_address;
            our_port <= udp_port;
        end

        if (is_data && capture_now) begin
            if (in_datagram)
                word_shift <= {word_shift[15:0], byte_in};
        end
        if (is_data && f.kind)
            ether_type <= {ether_type[7:0], byte_in};
        if (is_data && f.length)
            udp_length <= {udp_length[7:0], byte_in};
        if (is_data && !beyond && position == 6'd40)
            udp_checksum_zero <= byte_in == 8'h00;
        if (is_data && !beyond && position == 6'd41)
            udp_checksum_zero <= udp_checksum_zero && byte_in == 8'h00;

        if (first_byte) begin
            ip_sum <= '0;
            udp_sum <= '0;
        end else if (is_data) begin
            if (f.ip_header)
                ip_sum <= {1'b0, ip_sum[15:0]} + sum_term + {16'd0, ip_sum[16]};
            if (f.ip_pair || in_udp)
                udp_sum <= {1'b0, udp_sum[15:0]} + sum_term + {16'd0, udp_sum[16]};
        end

        // The UDP length counts from byte 34, so after byte 39 it has length - 6 bytes left
        if (first_byte)
            udp_left <= '0;
        else if (is_data && !beyond && position == 6'd39)
            udp_left <= {udp_length[2:0], byte_in} - 11'd6;
        else if (is_data && udp_left != 0)
            udp_left <= udp_left - 11'd1;

        if (first_byte) begin
            datagram_count <= '0;
            payload_word <= '0;
            tail <= '0;
            tail_four <= 1'b0;
        end else if (is_data) begin
            if (in_datagram && datagram_count != '1)
                datagram_count <= datagram_count + 11'd1;
            if (ram_write)
                payload_word <= payload_word + 9'd1;
            if (!in_udp && (beyond || position >= 6'd42) && tail != 3'd7) begin
                tail <= tail + 3'd1;
                if (tail == 3'd3)
                    tail_four <= 1'b1;
            end
        end
    end

    // Payload words, big-endian, into the slot's 256 words
    assign ram_write = is_data && capture_now && in_datagram && datagram_count >= 11'd24
                       && datagram_count[1:0] == 2'd3 && !payload_word[8];
    assign ram_address = {slot, payload_word[7:0]};
    assign ram_data = {word_shift, byte_in};

    function automatic logic [15:0] fold(input logic [16:0] sum);
        logic [16:0] partial;
        partial = {1'b0, sum[15:0]} + {16'd0, sum[16]};
        return partial[15:0] + {15'd0, partial[16]};
    endfunction

    // The sums no longer change during the four FCS bytes that a good frame
    // must have after its datagram, so their checks run in a three-stage
    // pipeline that is complete by the mark
    logic [15:0] udp_folded;
    logic [16:0] udp_total;
    logic        ip_sum_good, udp_sum_good, udp_length_good;
    always_ff @(posedge clk) begin
        udp_folded <= fold(udp_sum);
        udp_total <= {1'b0, udp_folded} + 17'h11 + {1'b0, udp_length};
        udp_sum_good <= udp_checksum_zero || fold(udp_total) == 16'hFFFF;
        ip_sum_good <= fold(ip_sum) == 16'hFFFF;
        udp_length_good <= udp_length >= 16'd8 && udp_length <= 16'd1480;
    end

    // The frame type and the payload word count are registered for the mark.
    // A frame that can be accepted has had neither change for several bytes.
    logic       arp_frame, ip_frame;
    logic [8:0] payload_count;
    always_ff @(posedge clk) begin
        arp_frame <= is_arp;
        ip_frame <= is_ip;
        payload_count <= datagram_count >= 11'd24 ? 9'((datagram_count - 11'd24) >> 2) : 9'd0;
    end

    // A frame must carry the whole datagram and its FCS after it
    logic ip_ok, udp_ok, arp_ok;
    assign arp_ok = arp_frame && (dst_ours || dst_broadcast) && minimum_length;
    assign ip_ok = ip_frame && dst_ours && ip_sum_good;
    // Four tail bytes also mean that the UDP count has run out, because the
    // tail counts only bytes after the datagram
    assign udp_ok = ip_ok && udp_length_good && tail_four && udp_sum_good;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            position <= '0;
            beyond <= 1'b0;
            minimum_length <= 1'b0;
            in_frame <= 1'b0;
            capture <= 1'b0;
            slot <= 1'b0;
            dst_ours <= 1'b1;
            dst_broadcast <= 1'b1;
            mismatch <= 1'b0;
            request_valid <= 1'b0;
            request_arp <= 1'b0;
            datagram_bytes <= '0;
            payload_words <= '0;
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

            if (flushing_in || is_mark) begin
                position <= '0;
                beyond <= 1'b0;
                minimum_length <= 1'b0;
                in_frame <= 1'b0;
                capture <= 1'b0;
                dst_ours <= 1'b1;
                dst_broadcast <= 1'b1;
                mismatch <= 1'b0;
            end else if (check && (checked_byte & checked_mask) != checked_value) begin
                mismatch <= 1'b1;
            end

            // A frame cut by a flush is dropped uncounted
            if (!flushing_in && is_data) begin
                in_frame <= 1'b1;
                capture <= capture_now;
                position <= position + 6'd1;
                if (position == '1)
                    beyond <= 1'b1;
                if (beyond || position >= 6'd45)
                    minimum_length <= 1'b1;
                if (f.dst) begin
                    if (byte_in != our_mac_byte)
                        dst_ours <= 1'b0;
                    if (byte_in != 8'hFF)
                        dst_broadcast <= 1'b0;
                end
            end else if (!flushing_in && is_mark) begin
                if (data_in[2:0] == FRAME_BAD_FCS) begin
                    count_bad_fcs <= 1'b1;
                end else begin
                    count_good <= 1'b1;
                    if (data_in[2:0] == FRAME_GOOD && in_frame && capture && !mismatch && (arp_ok || udp_ok)) begin
                        request_valid <= 1'b1;
                        request_arp <= arp_frame;
                        request_slot <= slot;
                        datagram_bytes <= datagram_count;
                        payload_words <= payload_count;
                        if (!arp_frame)
                            slot <= !slot;
                    end else begin
                        count_dropped <= 1'b1;
                    end
                end
            end
        end
    end
endmodule
