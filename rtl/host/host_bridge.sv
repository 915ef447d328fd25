// Register bridge: sessions, sequence_number numbers, response cache and execution
//
// One token passes through at a time. The lookup takes an engine's completion
// or the parser's held request only when nothing is executing and the
// transmitter has sent the last response, so a request never reads state that
// an earlier one is about to write. Register accesses execute here word by
// word on the mem register port or through the crossing to the core. SDRAM
// and flash requests are handed to their engine, which runs while the lookup
// answers other requests, and come back as a completion token.
module host_bridge
    import host_pkg::*;
(
    input  logic         clk,
    input  logic         rst,

    // Held request from the parser
    input  logic         request_valid,
    input  logic         request_arp,
    input  logic [47:0]  peer_mac,
    input  logic [31:0]  peer_ip,
    input  logic [15:0]  peer_port,
    input  logic [191:0] header,
    input  logic [10:0]  datagram_bytes,
    input  logic [8:0]   payload_words,
    input  logic         request_slot,
    output logic         request_taken,
    output logic [1:0]   slot_busy,

    input  logic [47:0]  mac_address,
    input  logic [31:0]  ip_address,
    input  logic [15:0]  udp_port,

    // Request payload RAM, read data one cycle after the address
    output logic [8:0]   payload_address,
    input  logic [31:0]  payload_data,

    // Response cache RAM, two slots of 256 words
    output logic         cache_write,
    output logic [8:0]   cache_address,
    output logic [31:0]  cache_data,

    // Response to the transmitter, held from tx_start until tx_done
    output logic         tx_start,
    output logic         tx_arp,
    output logic [47:0]  tx_peer_mac,
    output logic [31:0]  tx_peer_ip,
    output logic [15:0]  tx_peer_port,
    output logic [47:0]  tx_our_mac,
    output logic [31:0]  tx_our_ip,
    output logic [15:0]  tx_our_port,
    output logic [7:0]   tx_opcode,
    output logic [31:0]  tx_host_nonce,
    output logic [31:0]  tx_bridge_nonce,
    output logic [31:0]  tx_sequence,
    output logic [7:0]   tx_status,
    output logic [8:0]   tx_length,
    output logic         tx_slot,
    input  logic         tx_done,

    // Mem-domain register port
    output logic         mem_request,
    output logic         mem_write,
    output logic [15:0]  mem_address,
    output logic [31:0]  mem_write_data,
    input  logic         mem_ack,
    input  logic         mem_claim,
    input  logic [31:0]  mem_read_data,
    input  logic         reboot_write,

    // Core register port, through the crossing
    output logic         core_request,
    output logic         core_write,
    output logic [17:0]  core_address,
    output logic [31:0]  core_write_data,
    input  logic         core_done,
    input  logic         core_busy,
    input  logic [31:0]  core_read_data,

    // SDRAM arbiter host port
    output logic         sdram_command_valid,
    input  logic         sdram_command_ready,
    output logic         sdram_command_write,
    output logic [24:2]  sdram_command_address,
    output logic [8:0]   sdram_command_length,
    output logic         sdram_write_valid,
    input  logic         sdram_write_ready,
    output logic [31:0]  sdram_write_data,
    input  logic         sdram_read_valid,
    output logic         sdram_read_ready,
    input  logic [31:0]  sdram_read_data,

    // Flash writer command port
    input  logic         flash_ready,
    output logic         flash_request,
    output logic [2:0]   flash_command,
    output logic [31:0]  flash_address,
    output logic         flash_write_valid,
    input  logic         flash_write_ready,
    output logic [31:0]  flash_write_data,
    input  logic         flash_read_valid,
    output logic         flash_read_ready,
    input  logic [31:0]  flash_read_data,
    input  logic         flash_done,
    input  logic [7:0]   flash_result,

    output logic         reboot_request
);
    // Request fields
    logic [15:0] magic;
    logic [7:0]  version, opcode, flash_code;
    logic [31:0] host_nonce, bridge_nonce, sequence_number, address;
    logic [15:0] length;
    assign magic = header[191:176];
    assign version = header[175:168];
    assign opcode = header[167:160];
    assign host_nonce = header[159:128];
    assign bridge_nonce = header[127:96];
    assign sequence_number = header[95:64];
    assign address = header[63:32];
    assign length = header[31:16];
    assign flash_code = header[15:8];

    // Nonce source, a count of mem cycles that only configuration clears
    logic [31:0] nonce_counter = '0;
    always_ff @(posedge clk)
        nonce_counter <= nonce_counter + 32'd1;

    // Protocol state, written only where a token commits
    logic        session_open, last_valid, running, rebooting;
    logic [31:0] session_host_nonce, session_bridge_nonce, last;
    logic [7:0]  cache_opcode [2];
    logic [7:0]  cache_status [2];
    logic [8:0]  cache_length [2];
    logic [1:0]  cache_gone;

    // Return address of the running request
    logic [47:0] run_peer_mac;
    logic [31:0] run_peer_ip;
    logic [15:0] run_peer_port;

    // Bad request
    logic        length_ok, sdram_access, register_access, bad_request;
    logic [23:0] end_word;
    logic        window_edge, crosses_window, touches_reboot;
    assign sdram_access = address[31:25] == 7'b0001_000;
    assign register_access = opcode == OP_READ || opcode == OP_WRITE || opcode == OP_BURST_READ
                             || opcode == OP_BURST_WRITE;

    // Last word of a burst within its 32 MiB window; a carry means it runs into
    // the next. It is registered: the header is complete at least three cycles
    // (the FCS bytes, less the parser's own register) before the parser raises
    // request_valid.
    always_ff @(posedge clk)
        end_word <= {1'b0, address[24:2]} + {15'd0, length[8:0]} - 24'd1;
    assign window_edge = address[31:25] == 7'b0001_000 || address[31:25] == 7'b0000_111;
    assign crosses_window = window_edge && end_word[23];
    assign touches_reboot = (opcode == OP_WRITE || opcode == OP_BURST_WRITE) && address[31:25] == 7'd0
                            && address[24:2] <= 23'd6 && end_word >= 24'd6;

    always_comb begin
        case (opcode)
            OP_READ: length_ok = length == 16'd1 && flash_code == 8'd0;
            OP_WRITE: length_ok = length == 16'd1 && flash_code == 8'd0;
            OP_BURST_READ: length_ok = length >= 16'd1 && length <= 16'd256 && flash_code == 8'd0;
            OP_BURST_WRITE: length_ok = length >= 16'd1 && length <= 16'd256 && flash_code == 8'd0;
            OP_OPEN, OP_REBOOT: length_ok = length == 16'd0 && flash_code == 8'd0;
            OP_FLASH:
                case (flash_code)
                    8'd1: length_ok = length == 16'd1;
                    8'd2: length_ok = length == 16'd64;
                    8'd3, 8'd4: length_ok = length == 16'd0;
                    8'd5: length_ok = length == 16'd64;
                    8'd6: length_ok = length == 16'd2;
                    default: length_ok = 1'b0;
                endcase
            default: length_ok = 1'b0;
        endcase
    end

    // The request's checks take two registered stages ahead of the decision:
    // the differences and the wide compares first, then their reductions. The
    // header is held and only the lookup's own token writes the protocol state,
    // so neither changes between the first stage and the decision.
    logic        header_bad_p, length_ok_p, crosses_p, register_access_p;
    logic        payload_covers_p, payload_two_p, payload_any_p, payload_64_p;
    logic [1:0]  host_match_p, bridge_match_p;
    logic [32:0] distance_p;
    logic        sequence_zero_p;

    always_ff @(posedge clk) begin
        header_bad_p <= datagram_bytes < 11'd24 || magic != 16'h5341 || version != 8'd1 || address[1:0] != 2'd0;
        length_ok_p <= length_ok;
        payload_covers_p <= {7'd0, payload_words} >= length;
        payload_any_p <= payload_words != 9'd0;
        payload_two_p <= payload_words[8:1] != 8'd0;
        payload_64_p <= payload_words[8:6] != 3'd0;
        crosses_p <= crosses_window;
        register_access_p <= register_access;
        host_match_p <= {host_nonce[31:16] == session_host_nonce[31:16], host_nonce[15:0] == session_host_nonce[15:0]};
        bridge_match_p <= {bridge_nonce[31:16] == session_bridge_nonce[31:16],
                           bridge_nonce[15:0] == session_bridge_nonce[15:0]};
        distance_p <= {1'b0, sequence_number} - {1'b0, last};
        sequence_zero_p <= sequence_number == 32'd0;
    end

    // Sequence number against the session, from one difference to the last number
    logic        same_host, same_session, is_last, is_previous, is_next, beyond_next;
    // A write must bring the payload its length asks for
    logic payload_ok;
    always_comb
        case (opcode)
            OP_WRITE: payload_ok = payload_any_p;
            OP_BURST_WRITE: payload_ok = payload_covers_p;
            OP_FLASH: payload_ok = flash_code == 8'd5 ? payload_64_p : flash_code == 8'd6 ? payload_two_p : 1'b1;
            default: payload_ok = 1'b1;
        endcase

    assign bad_request = header_bad_p || !length_ok_p || !payload_ok || (register_access_p && crosses_p);
    assign same_host = session_open && host_match_p == 2'b11;
    assign same_session = same_host && bridge_match_p == 2'b11;
    assign is_last = last_valid && distance_p == 33'd0;
    assign is_previous = last_valid && distance_p == '1;
    assign is_next = last_valid ? distance_p == 33'd1 : sequence_zero_p;
    assign beyond_next = last_valid ? !distance_p[32] && distance_p[31:1] != 31'd0 : !sequence_zero_p;

    logic word_write;
    assign word_write = opcode == OP_WRITE || opcode == OP_BURST_WRITE;

    // The same flag off a register, for the execution and the ports
    logic port_write;
    always_ff @(posedge clk)
        port_write <= word_write;

    // Second stage of the checks
    logic bad_request_r, same_host_r, same_session_r, is_last_r, is_previous_r, is_next_r, beyond_next_r;
    logic sdram_access_r, touches_reboot_r, is_open_r, is_flash_r, is_reboot_r, gone_r;
    logic [8:0] stream_count_r;

    always_ff @(posedge clk) begin
        bad_request_r <= bad_request;
        same_host_r <= same_host;
        same_session_r <= same_session;
        is_last_r <= is_last;
        is_previous_r <= is_previous;
        is_next_r <= is_next;
        beyond_next_r <= beyond_next;
        sdram_access_r <= sdram_access;
        touches_reboot_r <= touches_reboot;
        is_open_r <= opcode == OP_OPEN;
        is_flash_r <= opcode == OP_FLASH;
        is_reboot_r <= opcode == OP_REBOOT;
        gone_r <= cache_gone[sequence_number[0]];
        stream_count_r <= opcode == OP_FLASH ? (flash_code == 8'd5 ? 9'd64 : flash_code == 8'd6 ? 9'd2 : 9'd0)
                        : word_write ? length[8:0] : 9'd0;
    end

    // Decision of the lookup
    typedef enum logic [2:0] {
        ACT_ANSWER,    // status only, nothing changes
        ACT_ARP,
        ACT_REPLAY,
        ACT_OPEN,      // a new session
        ACT_SAME_OPEN,
        ACT_LONG,      // SDRAM or flash, committed as running
        ACT_REBOOT,
        ACT_REGISTER
    } action_t;

    action_t    action;
    logic [3:0] answer_status;

    always_comb begin
        action = ACT_ANSWER;
        answer_status = STATUS_OK;
        if (request_arp)
            action = ACT_ARP;
        else if (bad_request_r)
            answer_status = STATUS_BAD_REQUEST;
        else if (is_open_r) begin
            if (running)
                answer_status = STATUS_BUSY;
            else if (same_host_r)
                action = ACT_SAME_OPEN;
            else
                action = ACT_OPEN;
        end else if (!same_session_r)
            answer_status = STATUS_STATE_LOST;
        else if (is_last_r && running)
            answer_status = STATUS_BUSY;
        else if ((is_last_r || is_previous_r) && !gone_r)
            action = ACT_REPLAY;
        else if (is_last_r || is_previous_r)
            answer_status = STATUS_STALE;
        else if (is_next_r && running)
            answer_status = STATUS_BUSY;
        else if (is_next_r) begin
            // The flash writer's ready holds back flash commands and reboots
            if ((is_flash_r || is_reboot_r || touches_reboot_r) && !flash_ready)
                answer_status = STATUS_BUSY;
            else if (is_flash_r || sdram_access_r)
                action = ACT_LONG;
            else if (is_reboot_r)
                action = ACT_REBOOT;
            else
                action = ACT_REGISTER;
        end else if (beyond_next_r)
            answer_status = STATUS_OUT_OF_ORDER;
        else
            answer_status = STATUS_STALE;
    end

    // Engine completion token
    logic       engine_done;
    logic [7:0] engine_status;
    logic [8:0] engine_length;

    typedef enum logic [3:0] {IDLE, COMPARE, CHECK, DECIDE, LOAD, REG_PREPARE, REG_ISSUE, REG_WAIT, REG_NEXT, SEND} state_t;
    state_t state;

    // Lookup: a completion first, then the held request
    logic lookup_done, lookup_start, lookup_request;
    assign lookup_done = state == IDLE && engine_done;
    assign lookup_start = state == IDLE && !engine_done && request_valid && !request_taken && !rebooting;
    assign lookup_request = state == DECIDE;

    // The decision is registered in CHECK and carried out in DECIDE
    action_t    decision;
    logic [3:0] decision_status;
    always_ff @(posedge clk) begin
        decision <= action;
        decision_status <= answer_status;
    end

    // Response as decided, loaded into the transmitter's registers in LOAD
    logic       from_run, session_nonces;
    logic [7:0] response_status, response_opcode;
    logic [8:0] response_length;
    logic       response_slot, response_arp, response_reboot;

    // Register execution
    logic [8:0]  word_index;
    logic [20:0] word_address;
    logic        upper_zero;
    logic [6:0]  wait_count;
    logic        word_is_mem, word_is_core, reboot_seen, last_word, word_was_busy;
    assign word_is_mem = upper_zero && word_address[20:12] == 9'd0;
    assign word_is_core = upper_zero && word_address[20:17] == 4'd0 && !word_is_mem;

    // Port of the word, held from REG_PREPARE for the outcome
    logic word_on_mem, word_on_core;
    always_ff @(posedge clk)
        if (state == REG_PREPARE) begin
            word_on_mem <= word_is_mem;
            word_on_core <= word_is_core;
        end

    // The ports' answers are registered before REG_WAIT acts on them, which
    // costs a cycle a word and keeps the units' ack logic out of our enables.
    // The mem port's limit is registered with them, so an ack in the cycle the
    // limit is reached still wins, as it did before. A claimed word has no
    // limit: its unit answers it however long that takes.
    logic        mem_ack_r, mem_claim_r, word_claimed, core_done_r, core_busy_r, timeout_r;
    logic [31:0] port_read_data_r;
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            mem_ack_r <= 1'b0;
            mem_claim_r <= 1'b0;
            word_claimed <= 1'b0;
            core_done_r <= 1'b0;
            core_busy_r <= 1'b0;
            timeout_r <= 1'b0;
        end else begin
            mem_ack_r <= mem_ack;
            mem_claim_r <= mem_claim;
            if (state == REG_ISSUE)
                word_claimed <= 1'b0;
            else if (mem_claim_r)
                word_claimed <= 1'b1;
            core_done_r <= core_done;
            core_busy_r <= core_busy;
            timeout_r <= state == REG_WAIT && wait_count == 7'd64 && !word_claimed;
        end
    end

    always_ff @(posedge clk)
        port_read_data_r <= word_on_mem ? (mem_ack ? mem_read_data : 32'd0)
                          : word_on_core ? core_read_data : 32'd0;

    logic word_finished, word_busy;
    assign word_busy = word_on_core && core_done_r && core_busy_r;
    assign word_finished = (word_on_mem && (mem_ack_r || timeout_r))
                           || (word_on_core && core_done_r && !core_busy_r) || (!word_on_mem && !word_on_core);

    // Engines
    typedef enum logic [2:0] {ENGINE_IDLE, SDRAM_DATA, SDRAM_FENCE, SDRAM_FENCE_WAIT, FLASH_RUN} engine_t;
    engine_t     engine;
    logic        engine_write, engine_slot, engine_payload, engine_command_sent;
    logic        engine_writing, engine_reading;
    logic [8:0]  engine_words, engine_received, engine_final;
    logic [22:0] engine_address;

    // Payload streamer, shared by register writes and the engines
    logic       stream_start, stream_valid, stream_ready, stream_fetch, stream_slot;
    logic [8:0] stream_remaining;
    logic [7:0] stream_index;
    logic [8:0] stream_count;

    assign stream_start = lookup_request && (decision == ACT_LONG || decision == ACT_REGISTER);
    assign stream_count = stream_count_r;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            stream_valid <= 1'b0;
            stream_fetch <= 1'b0;
            stream_remaining <= '0;
            stream_index <= '0;
            stream_slot <= 1'b0;
        end else if (stream_start) begin
            stream_slot <= request_slot;
            stream_index <= '0;
            stream_remaining <= stream_count;
            stream_valid <= 1'b0;
            stream_fetch <= stream_count != 0;
        end else if (stream_valid && stream_ready) begin
            stream_valid <= 1'b0;
            stream_index <= stream_index + 8'd1;
            stream_remaining <= stream_remaining - 9'd1;
            stream_fetch <= stream_remaining != 9'd1;
        end else if (stream_fetch) begin
            stream_fetch <= 1'b0;
            stream_valid <= 1'b1;
        end
    end

    assign payload_address = {stream_slot, stream_index};

    logic start_sdram, start_flash;
    assign start_sdram = lookup_request && decision == ACT_LONG && !is_flash_r;
    assign start_flash = lookup_request && decision == ACT_LONG && is_flash_r;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            state <= IDLE;
            session_open <= 1'b0;
            session_host_nonce <= '0;
            session_bridge_nonce <= '0;
            last_valid <= 1'b0;
            last <= '0;
            running <= 1'b0;
            rebooting <= 1'b0;
            cache_opcode <= '{default: '0};
            cache_status <= '{default: '0};
            cache_length <= '{default: '0};
            cache_gone <= '0;
            run_peer_mac <= '0;
            run_peer_ip <= '0;
            run_peer_port <= '0;
            request_taken <= 1'b0;
            from_run <= 1'b0;
            session_nonces <= 1'b0;
            response_status <= '0;
            response_opcode <= '0;
            response_length <= '0;
            response_slot <= 1'b0;
            response_arp <= 1'b0;
            response_reboot <= 1'b0;
            word_index <= '0;
            last_word <= 1'b0;
            word_was_busy <= 1'b0;
            word_address <= '0;
            upper_zero <= 1'b0;
            wait_count <= '0;
            mem_request <= 1'b0;
            core_request <= 1'b0;
            reboot_request <= 1'b0;
        end else begin
            request_taken <= 1'b0;
            mem_request <= 1'b0;
            core_request <= 1'b0;
            reboot_request <= 1'b0;

            case (state)
                IDLE:
                    if (lookup_done) begin
                        // Completion of the running request, answered to its own sender
                        running <= 1'b0;
                        cache_status[last[0]] <= engine_status;
                        cache_length[last[0]] <= engine_length;
                        from_run <= 1'b1;
                        session_nonces <= 1'b1;
                        response_status <= engine_status;
                        response_opcode <= cache_opcode[last[0]];
                        response_length <= engine_length;
                        response_slot <= last[0];
                        response_arp <= 1'b0;
                        response_reboot <= 1'b0;
                        state <= LOAD;
                    end else if (lookup_start) begin
                        state <= COMPARE;
                    end

                COMPARE:
                    state <= CHECK;

                CHECK:
                    state <= DECIDE;

                DECIDE: begin
                        from_run <= 1'b0;
                        session_nonces <= decision == ACT_OPEN || decision == ACT_SAME_OPEN;
                        response_status <= {4'd0, decision_status};
                        response_opcode <= opcode;
                        response_length <= '0;
                        response_slot <= sequence_number[0];
                        response_arp <= decision == ACT_ARP;
                        response_reboot <= decision == ACT_REBOOT;
                        state <= LOAD;
                        case (decision)
                            ACT_REPLAY: begin
                                response_status <= cache_status[sequence_number[0]];
                                response_opcode <= cache_opcode[sequence_number[0]];
                                response_length <= cache_length[sequence_number[0]];
                            end
                            ACT_OPEN: begin
                                session_open <= 1'b1;
                                session_host_nonce <= host_nonce;
                                session_bridge_nonce <= nonce_counter;
                                last_valid <= 1'b0;
                                cache_gone <= '0;
                            end
                            ACT_LONG: begin
                                state <= IDLE;
                                request_taken <= 1'b1;
                                last <= sequence_number;
                                last_valid <= 1'b1;
                                running <= 1'b1;
                                cache_opcode[sequence_number[0]] <= opcode;
                                cache_gone[sequence_number[0]] <= 1'b0;
                                run_peer_mac <= peer_mac;
                                run_peer_ip <= peer_ip;
                                run_peer_port <= peer_port;
                            end
                            ACT_REBOOT: begin
                                last <= sequence_number;
                                last_valid <= 1'b1;
                                rebooting <= 1'b1;
                                cache_opcode[sequence_number[0]] <= opcode;
                                cache_status[sequence_number[0]] <= '0;
                                cache_length[sequence_number[0]] <= '0;
                                cache_gone[sequence_number[0]] <= 1'b0;
                            end
                            ACT_REGISTER: begin
                                state <= REG_PREPARE;
                                word_index <= '0;
                                word_address <= {1'b0, address[19:0]};
                                upper_zero <= address[31:20] == 12'd0;
                            end
                            default: ;
                        endcase
                    end

                // The held request is released as the response is loaded
                LOAD: begin
                    state <= SEND;
                    request_taken <= !from_run;
                end

                REG_PREPARE:
                    // A write waits for its payload word
                    if (!port_write || stream_valid) begin
                        last_word <= word_index + 9'd1 == length[8:0];
                        state <= REG_ISSUE;
                        wait_count <= '0;
                        mem_request <= word_is_mem;
                        core_request <= word_is_core;
                    end

                REG_ISSUE:
                    state <= REG_WAIT;

                // The word's outcome is registered, and acted on in REG_NEXT
                REG_WAIT: begin
                    wait_count <= wait_count + 7'd1;
                    word_was_busy <= word_busy;
                    if (word_busy || word_finished)
                        state <= REG_NEXT;
                end

                REG_NEXT:
                    if (word_was_busy) begin
                        // Core in reset: not executed, the number stays unused
                        state <= LOAD;
                        response_status <= {4'd0, STATUS_BUSY};
                        if (!port_write)
                            cache_gone[sequence_number[0]] <= 1'b1;
                    end else begin
                        word_index <= word_index + 9'd1;
                        word_address <= word_address + 21'd4;
                        if (last_word) begin
                            // Commit
                            state <= LOAD;
                            last <= sequence_number;
                            last_valid <= 1'b1;
                            cache_opcode[sequence_number[0]] <= opcode;
                            cache_status[sequence_number[0]] <= '0;
                            cache_length[sequence_number[0]] <= port_write ? 9'd0 : length[8:0];
                            cache_gone[sequence_number[0]] <= 1'b0;
                            response_length <= port_write ? 9'd0 : length[8:0];
                            if (reboot_seen) begin
                                rebooting <= 1'b1;
                                response_reboot <= 1'b1;
                            end
                        end else begin
                            state <= REG_PREPARE;
                        end
                    end

                SEND:
                    if (tx_done) begin
                        state <= IDLE;
                        reboot_request <= response_reboot;
                    end

                default: state <= IDLE;
            endcase
        end
    end

    // A write of the REBOOT key seen during a register execution
    always_ff @(posedge clk or posedge rst) begin
        if (rst)
            reboot_seen <= 1'b0;
        else if (lookup_request)
            reboot_seen <= 1'b0;
        else if (reboot_write)
            reboot_seen <= 1'b1;
    end

    // Transmitter registers, one source each apart from the completion's. The
    // transmitter is idle at a lookup, so our address can go straight in.
    always_ff @(posedge clk) begin
        if (lookup_request || lookup_done) begin
            tx_our_mac <= mac_address;
            tx_our_ip <= ip_address;
            tx_our_port <= udp_port;
        end
        if (state == LOAD) begin
            tx_arp <= response_arp;
            tx_peer_mac <= from_run ? run_peer_mac : peer_mac;
            tx_peer_ip <= from_run ? run_peer_ip : peer_ip;
            tx_peer_port <= from_run ? run_peer_port : peer_port;
            tx_opcode <= response_opcode;
            tx_host_nonce <= session_nonces ? session_host_nonce : host_nonce;
            tx_bridge_nonce <= session_nonces ? session_bridge_nonce : bridge_nonce;
            tx_sequence <= from_run ? last : sequence_number;
            tx_status <= response_status;
            tx_length <= response_length;
            tx_slot <= response_slot;
        end
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst)
            tx_start <= 1'b0;
        else
            tx_start <= state == LOAD;
    end

    // The payload word is registered before it leaves, off the block RAM's output
    logic [31:0] write_word;
    always_ff @(posedge clk)
        if (state == REG_PREPARE)
            write_word <= payload_data;

    assign mem_write = port_write;
    assign mem_address = word_address[15:0];
    assign mem_write_data = write_word;
    assign core_write = port_write;
    assign core_address = word_address[17:0];
    assign core_write_data = write_word;

    // Read data of a register access into the cache slot of its sequence number
    logic        register_read_word;
    logic [31:0] register_read_data;
    assign register_read_word = state == REG_WAIT && !port_write && word_finished;
    assign register_read_data = port_read_data_r;

    assign stream_ready = (state == REG_WAIT && port_write && word_finished)
                          || (engine == SDRAM_DATA && sdram_write_ready)
                          || (engine == FLASH_RUN && flash_write_ready);
    // Engines: SDRAM bursts and flash commands
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            engine <= ENGINE_IDLE;
            engine_write <= 1'b0;
            engine_writing <= 1'b0;
            engine_reading <= 1'b0;
            engine_slot <= 1'b0;
            engine_payload <= 1'b0;
            engine_command_sent <= 1'b0;
            engine_words <= '0;
            engine_final <= '0;
            engine_received <= '0;
            engine_address <= '0;
            engine_done <= 1'b0;
            engine_status <= '0;
            engine_length <= '0;
        end else begin
            if (lookup_done)
                engine_done <= 1'b0;

            case (engine)
                ENGINE_IDLE:
                    if (start_sdram) begin
                        engine <= SDRAM_DATA;
                        engine_command_sent <= 1'b0;
                        engine_write <= word_write;
                        engine_writing <= word_write;
                        engine_slot <= request_slot;
                        engine_payload <= word_write;
                        engine_words <= length[8:0];
                        engine_final <= length[8:0] - 9'd1;
                        engine_received <= '0;
                        engine_address <= address[24:2];
                    end else if (start_flash) begin
                        engine <= FLASH_RUN;
                        engine_slot <= request_slot;
                        engine_payload <= flash_code == 8'd5 || flash_code == 8'd6;
                        engine_words <= flash_code == 8'd1 ? 9'd1 : flash_code == 8'd2 ? 9'd64 : 9'd0;
                        engine_received <= '0;
                    end
                // Write data may flow before the command is taken
                SDRAM_DATA:
                    if (engine_write) begin
                        if (sdram_command_ready)
                            engine_command_sent <= 1'b1;
                        if (stream_valid && sdram_write_ready && stream_remaining == 9'd1)
                            engine_payload <= 1'b0;
                        if ((engine_command_sent || sdram_command_ready) && !engine_payload) begin
                            engine <= SDRAM_FENCE;
                            engine_writing <= 1'b0;
                        end
                    end else if (!engine_command_sent) begin
                        if (sdram_command_ready) begin
                            engine_command_sent <= 1'b1;
                            engine_reading <= 1'b1;
                        end
                    end else if (sdram_read_valid) begin
                        engine_received <= engine_received + 9'd1;
                        if (engine_received == engine_final) begin
                            engine <= ENGINE_IDLE;
                            engine_reading <= 1'b0;
                            engine_done <= 1'b1;
                            engine_status <= {4'd0, STATUS_OK};
                            engine_length <= engine_words;
                        end
                    end
                // A one-word read behind the write returns only once the write is in the SDRAM,
                // because the host port keeps its commands in order
                SDRAM_FENCE:
                    if (sdram_command_ready) begin
                        engine <= SDRAM_FENCE_WAIT;
                        engine_reading <= 1'b1;
                    end
                SDRAM_FENCE_WAIT:
                    if (sdram_read_valid) begin
                        engine <= ENGINE_IDLE;
                        engine_reading <= 1'b0;
                        engine_done <= 1'b1;
                        engine_status <= {4'd0, STATUS_OK};
                        engine_length <= '0;
                    end
                FLASH_RUN: begin
                    if (flash_read_valid)
                        engine_received <= engine_received + 9'd1;
                    if (stream_valid && flash_write_ready && stream_remaining == 9'd1)
                        engine_payload <= 1'b0;
                    if (flash_done) begin
                        engine <= ENGINE_IDLE;
                        engine_payload <= 1'b0;
                        engine_done <= 1'b1;
                        engine_status <= flash_result;
                        engine_length <= flash_result == 8'd0 ? engine_words : 9'd0;
                    end
                end
                default: begin
                    engine <= ENGINE_IDLE;
                    engine_writing <= 1'b0;
                    engine_reading <= 1'b0;
                end
            endcase
        end
    end

    assign slot_busy = engine_payload ? (engine_slot ? 2'b10 : 2'b01) : 2'b00;

    assign sdram_command_valid = (engine == SDRAM_DATA && !engine_command_sent) || engine == SDRAM_FENCE;
    // engine_writing and engine_reading are flops that follow the engine state
    // (SDRAM_DATA writing, and a read or fence read waiting for data), so the
    // arbiter's inputs see at most one LUT after our registers
    assign sdram_command_write = engine_writing;
    assign sdram_command_address = engine_address;
    assign sdram_command_length = engine == SDRAM_FENCE ? 9'd1 : engine_words;
    assign sdram_write_valid = engine_writing && stream_valid;
    assign sdram_write_data = payload_data;
    assign sdram_read_ready = engine_reading;

    assign flash_request = start_flash;
    assign flash_command = flash_code[2:0];
    assign flash_address = address;
    assign flash_write_valid = engine == FLASH_RUN && stream_valid;
    assign flash_write_data = payload_data;
    assign flash_read_ready = engine == FLASH_RUN;

    // Cache writes: register reads, SDRAM read data and flash read data. They
    // are registered, which is safe because a slot is read only after its commit.
    logic        cache_write_next;
    logic [8:0]  cache_address_next;
    logic [31:0] cache_data_next;

    always_comb begin
        cache_write_next = 1'b0;
        cache_address_next = {response_slot, word_index[7:0]};
        cache_data_next = register_read_data;
        if (register_read_word) begin
            cache_write_next = 1'b1;
        end else if (engine == SDRAM_DATA && !engine_write && engine_command_sent && sdram_read_valid) begin
            cache_write_next = 1'b1;
            cache_address_next = {last[0], engine_received[7:0]};
            cache_data_next = sdram_read_data;
        end else if (engine == FLASH_RUN && flash_read_valid) begin
            cache_write_next = 1'b1;
            cache_address_next = {last[0], engine_received[7:0]};
            cache_data_next = flash_read_data;
        end
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst)
            cache_write <= 1'b0;
        else
            cache_write <= cache_write_next;
    end

    always_ff @(posedge clk) begin
        cache_address <= cache_address_next;
        cache_data <= cache_data_next;
    end
endmodule
