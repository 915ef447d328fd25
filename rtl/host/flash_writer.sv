// Configuration flash writer and reboot timer, mem domain
//
// The bridge hands us one flash command at a time. We check it against the
// golden-image window and the update order first, then run it as a few SPI
// transactions (write enable, the command with its data, read-status polls),
// each followed by a chip-select gap. Page data streams straight between the
// bridge's payload handshakes and the byte shifter, so there is no page buffer:
// a stalled handshake simply holds the flash clock low between bytes.
module flash_writer #(
    parameter int POLL_LIMIT_BITS = 29,
    parameter int REBOOT_DELAY = 125_000,
    parameter int REBOOT_PULSE = 2_000
) (
    input  logic        clk,
    input  logic        rst,

    // Command port
    output logic        flash_ready,
    input  logic        flash_request,
    input  logic [2:0]  flash_command,
    input  logic [31:0] flash_address,
    input  logic        flash_write_valid,
    output logic        flash_write_ready,
    input  logic [31:0] flash_write_data,
    output logic        flash_read_valid,
    input  logic        flash_read_ready,
    output logic [31:0] flash_read_data,
    output logic        flash_done,
    output logic [7:0]  flash_result,

    // Mem-domain register port
    input  logic        reg_request,
    input  logic        reg_write,
    input  logic [15:0] reg_address,
    input  logic [31:0] reg_write_data,
    output logic        reg_ack,
    output logic [31:0] reg_read_data,

    // Reboot
    input  logic        reboot_request,
    output logic        reboot_pull,

    // Flash pins
    output logic        spi_clock,
    output logic        spi_cs_n,
    output logic        spi_mosi,
    input  logic        spi_miso
);
    // Command codes, status codes, flash opcodes
    localparam logic [2:0] CMD_READ_ID = 3'd1;
    localparam logic [2:0] CMD_READ_PAGE = 3'd2;
    localparam logic [2:0] CMD_INVALIDATE = 3'd3;
    localparam logic [2:0] CMD_ERASE = 3'd4;
    localparam logic [2:0] CMD_PROGRAM = 3'd5;
    localparam logic [2:0] CMD_VERIFY = 3'd6;

    localparam logic [7:0] STATUS_OK = 8'd0;
    localparam logic [7:0] STATUS_BAD_REQUEST = 8'd5;
    localparam logic [7:0] STATUS_ADDRESS = 8'd6;
    localparam logic [7:0] STATUS_ORDER = 8'd7;
    localparam logic [7:0] STATUS_VERIFY = 8'd8;
    localparam logic [7:0] STATUS_TIMEOUT = 8'd9;

    localparam logic [7:0] OP_WRITE_ENABLE = 8'h06;
    localparam logic [7:0] OP_READ_STATUS = 8'h05;
    localparam logic [7:0] OP_READ = 8'h03;
    localparam logic [7:0] OP_PAGE_PROGRAM = 8'h02;
    localparam logic [7:0] OP_BLOCK_ERASE = 8'hD8;
    localparam logic [7:0] OP_READ_ID = 8'h9F;

    // First address past the primary image
    localparam logic [31:0] PRIMARY_END = 32'h0040_0000;
    // The longest verify is 0x3FFF00 bytes

    // Chip select stays high for 16 cycles (128 ns) between transactions
    localparam int GAP_CYCLES = 16;

    localparam logic [15:0] FLASH_STATUS = 16'h0408;
    localparam logic [15:0] FLASH_ID = 16'h040C;

    typedef enum logic [2:0] {
        TXN_WRITE_ENABLE,
        TXN_READ_ID,
        TXN_READ,
        TXN_PROGRAM,
        TXN_ERASE,
        TXN_STATUS
    } txn_t;

    typedef enum logic [3:0] {
        ST_IDLE,
        ST_ARGUMENTS,
        ST_DRAIN,
        ST_CHECK,
        ST_SHIFT,
        ST_DESELECT,
        ST_NEXT,
        ST_FINISH
    } state_t;

    state_t      state;
    txn_t        txn;
    logic [2:0]  command;
    logic [31:0] address;
    logic [7:0]  result;
    logic        quiet;

    // Update-order flags
    logic first_invalid;
    logic armed;

    // Transaction progress
    logic [31:0] header;
    logic [2:0]  header_left;
    logic [22:0] data_left;
    logic [22:0] data_count;
    logic        data_end;
    logic        byte_pending;
    logic        pending_data;
    logic [4:0]  gap_count;

    // Payload words
    logic [31:0] word;
    logic [6:0]  word_count;
    logic        word_loaded;

    // Read results
    logic [22:0] verify_length;
    logic [31:0] verify_crc;
    logic        length_too_long;
    logic [8:0]  length_top;
    assign length_too_long = |{length_top, verify_length[22]} || (&verify_length[21:8] && |verify_length[7:0]);
    logic [22:0] verify_total;
    logic [31:0] crc;
    logic        blank;
    logic [23:0] jedec_id;
    logic [7:0]  flash_status_byte;
    logic [POLL_LIMIT_BITS:0] poll_count;

    // Status bits of the last command
    logic last_address_refused;
    logic last_order_refused;
    logic last_verify_failed;

    // Byte shifter
    logic       spi_start;
    logic [7:0] spi_tx;
    logic       spi_done;
    logic [7:0] spi_rx;

    flash_spi shifter (
        .clk(clk),
        .rst(rst),
        .start(spi_start),
        .tx_byte(spi_tx),
        .done(spi_done),
        .rx_byte(spi_rx),
        .spi_clock(spi_clock),
        .spi_mosi(spi_mosi),
        .spi_miso(spi_miso)
    );

    function automatic logic [31:0] crc_byte(input logic [31:0] value, input logic [7:0] data);
        logic [31:0] next;
        next = value ^ {24'd0, data};
        for (int i = 0; i < 8; i++)
            next = next[0] ? (next >> 1) ^ 32'hEDB8_8320 : next >> 1;
        return next;
    endfunction

    // Next step after a transaction, registered during the chip-select gap.
    // ST_NEXT is entered only after the 16 cycles of ST_DESELECT, in which
    // txn, command, quiet, the status byte, blank and both CRCs hold still, so
    // the plan (two flops behind crc) is final there. Only the poll limit bit
    // can move meanwhile, which delays a timeout by one poll at most.
    logic       crc_match;
    logic       plan_launch;
    txn_t       plan_txn;
    logic       plan_finish;
    logic [7:0] plan_result;
    logic       plan_first_invalid;
    logic       plan_arm;
    logic       plan_disarm;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            crc_match <= 1'b0;
            plan_launch <= 1'b0;
            plan_txn <= TXN_STATUS;
            plan_finish <= 1'b0;
            plan_result <= STATUS_OK;
            plan_first_invalid <= 1'b0;
            plan_arm <= 1'b0;
            plan_disarm <= 1'b0;
        end else begin
            crc_match <= ~crc == verify_crc;
            plan_launch <= 1'b0;
            plan_txn <= TXN_STATUS;
            plan_finish <= 1'b0;
            plan_result <= STATUS_OK;
            plan_first_invalid <= 1'b0;
            plan_arm <= 1'b0;
            plan_disarm <= 1'b0;
            unique case (txn)
                TXN_WRITE_ENABLE: begin
                    plan_launch <= 1'b1;
                    plan_txn <= command == CMD_ERASE ? TXN_ERASE : TXN_PROGRAM;
                end
                TXN_PROGRAM, TXN_ERASE:
                    plan_launch <= 1'b1;
                TXN_STATUS:
                    if (!flash_status_byte[0]) begin
                        plan_finish <= 1'b1;
                        plan_first_invalid <= !quiet && command == CMD_INVALIDATE;
                    end else if (poll_count[POLL_LIMIT_BITS]) begin
                        plan_finish <= 1'b1;
                        plan_result <= STATUS_TIMEOUT;
                        plan_disarm <= 1'b1;
                    end else begin
                        plan_launch <= 1'b1;
                    end
                TXN_READ:
                    if (command == CMD_INVALIDATE && !blank) begin
                        plan_launch <= 1'b1;
                        plan_txn <= TXN_WRITE_ENABLE;
                    end else begin
                        plan_finish <= 1'b1;
                        if (command == CMD_VERIFY && (!blank || !crc_match))
                            plan_result <= STATUS_VERIFY;
                        else begin
                            plan_first_invalid <= !quiet && command == CMD_INVALIDATE;
                            plan_arm <= command == CMD_VERIFY;
                        end
                    end
                default: begin
                    plan_finish <= 1'b1;
                    plan_first_invalid <= !quiet && command == CMD_INVALIDATE;
                end
            endcase
        end
    end

    // Transaction to launch from ST_CHECK and ST_NEXT
    txn_t check_txn;
    always_comb
        unique case (command)
            CMD_READ_ID: check_txn = TXN_READ_ID;
            CMD_ERASE, CMD_PROGRAM: check_txn = TXN_WRITE_ENABLE;
            default: check_txn = TXN_READ;
        endcase

    logic launch;
    txn_t launch_txn;
    assign launch = state == ST_CHECK || (state == ST_NEXT && plan_launch);
    assign launch_txn = state == ST_CHECK ? check_txn : plan_txn;

    // Current payload word, taken when the next page byte needs it
    logic need_word;
    assign need_word = state == ST_SHIFT && header_left == 0 && txn == TXN_PROGRAM && command == CMD_PROGRAM
                       && !byte_pending && !data_end && data_count[1:0] == 2'd0 && !word_loaded;
    assign flash_write_ready = state == ST_ARGUMENTS || state == ST_DRAIN || need_word;

    logic write_take;
    assign write_take = flash_write_ready && flash_write_valid;

    logic read_take;
    assign read_take = flash_read_valid && flash_read_ready;

    logic [23:0] page_base;
    assign page_base = {address[23:8], 8'h00};

    // A reset leaves us in a chip-select gap with the flash taken as busy, so
    // the first transaction is a status poll that waits out an erase or
    // program the flash may still be running.
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            state <= ST_DESELECT;
            txn <= TXN_STATUS;
            command <= '0;
            address <= '0;
            result <= STATUS_OK;
            quiet <= 1'b1;
            first_invalid <= 1'b0;
            armed <= 1'b0;
            header <= '0;
            header_left <= '0;
            data_left <= '0;
            data_count <= '0;
            data_end <= 1'b1;
            byte_pending <= 1'b0;
            pending_data <= 1'b0;
            gap_count <= '0;
            word <= '0;
            word_count <= '0;
            word_loaded <= 1'b0;
            verify_length <= '0;
            verify_crc <= '0;
            length_top <= '0;
            verify_total <= '0;
            crc <= '0;
            blank <= 1'b0;
            jedec_id <= '0;
            flash_status_byte <= 8'h01;
            poll_count <= '0;
            last_address_refused <= 1'b0;
            last_order_refused <= 1'b0;
            last_verify_failed <= 1'b0;
            spi_start <= 1'b0;
            spi_tx <= '0;
            spi_cs_n <= 1'b1;
            flash_ready <= 1'b0;
            flash_read_valid <= 1'b0;
            flash_read_data <= '0;
            flash_done <= 1'b0;
            flash_result <= STATUS_OK;
        end else begin
            spi_start <= 1'b0;
            flash_done <= 1'b0;
            verify_total <= 23'd256 + verify_length;
            if (read_take)
                flash_read_valid <= 1'b0;
            if (!poll_count[POLL_LIMIT_BITS])
                poll_count <= poll_count + 1'd1;

            unique case (state)
                ST_IDLE: begin
                    flash_ready <= 1'b1;
                    if (flash_request) begin
                        flash_ready <= 1'b0;
                        quiet <= 1'b0;
                        command <= flash_command;
                        address <= flash_address;
                        result <= STATUS_OK;
                        word_count <= '0;
                        word_loaded <= 1'b0;
                        state <= ST_CHECK;
                        unique case (flash_command)
                            CMD_READ_ID, CMD_READ_PAGE: ;
                            CMD_INVALIDATE:
                                armed <= 1'b0;
                            CMD_ERASE:
                                if (flash_address >= PRIMARY_END) begin
                                    result <= STATUS_ADDRESS;
                                    state <= ST_FINISH;
                                end else if (!first_invalid) begin
                                    result <= STATUS_ORDER;
                                    state <= ST_FINISH;
                                end else begin
                                    armed <= 1'b0;
                                end
                            CMD_PROGRAM:
                                if (flash_address >= PRIMARY_END) begin
                                    result <= STATUS_ADDRESS;
                                    state <= ST_DRAIN;
                                end else if (flash_address[23:8] == 16'd0 ? !armed : !first_invalid) begin
                                    result <= STATUS_ORDER;
                                    state <= ST_DRAIN;
                                end else begin
                                    armed <= 1'b0;
                                    if (flash_address[23:8] == 16'd0)
                                        first_invalid <= 1'b0;
                                end
                            CMD_VERIFY:
                                state <= ST_ARGUMENTS;
                            default: begin
                                result <= STATUS_BAD_REQUEST;
                                state <= ST_FINISH;
                            end
                        endcase
                    end
                end

                // Verify length and CRC
                ST_ARGUMENTS:
                    if (write_take) begin
                        word_count <= word_count + 7'd1;
                        if (word_count == 7'd0) begin
                            // The word comes straight from the bridge's block RAM with its
                            // long clock-to-out, so it is registered whole and compared
                            // against the limit only when the next word is taken.
                            {length_top, verify_length} <= flash_write_data;
                        end else begin
                            verify_crc <= flash_write_data;
                            if (length_too_long) begin
                                result <= STATUS_ADDRESS;
                                state <= ST_FINISH;
                            end else if (!first_invalid) begin
                                result <= STATUS_ORDER;
                                state <= ST_FINISH;
                            end else begin
                                armed <= 1'b0;
                                state <= ST_CHECK;
                            end
                        end
                    end

                // Page data of a refused program
                ST_DRAIN:
                    if (write_take) begin
                        word_count <= word_count + 7'd1;
                        if (word_count == 7'd63)
                            state <= ST_FINISH;
                    end

                ST_CHECK, ST_NEXT: begin
                    if (state == ST_NEXT && plan_finish) begin
                        if (plan_disarm)
                            armed <= 1'b0;
                        if (plan_first_invalid)
                            first_invalid <= 1'b1;
                        if (plan_arm)
                            armed <= 1'b1;
                        result <= plan_result;
                        state <= quiet ? ST_IDLE : ST_FINISH;
                    end
                    if (launch) begin
                        txn <= launch_txn;
                        spi_cs_n <= 1'b0;
                        data_count <= '0;
                        data_end <= launch_txn == TXN_WRITE_ENABLE || launch_txn == TXN_ERASE;
                        blank <= 1'b1;
                        crc <= '1;
                        state <= ST_SHIFT;
                        if (launch_txn == TXN_PROGRAM || launch_txn == TXN_ERASE)
                            poll_count <= '0;
                        unique case (launch_txn)
                            TXN_WRITE_ENABLE: begin
                                header <= {OP_WRITE_ENABLE, 24'd0};
                                header_left <= 3'd1;
                                data_left <= '0;
                            end
                            TXN_READ_ID: begin
                                header <= {OP_READ_ID, 24'd0};
                                header_left <= 3'd1;
                                data_left <= 23'd3;
                            end
                            TXN_READ: begin
                                header <= {OP_READ, command == CMD_READ_PAGE ? page_base : 24'd0};
                                header_left <= 3'd4;
                                data_left <= command == CMD_VERIFY ? verify_total : 23'd256;
                            end
                            TXN_PROGRAM: begin
                                header <= {OP_PAGE_PROGRAM, command == CMD_PROGRAM ? page_base : 24'd0};
                                header_left <= 3'd4;
                                data_left <= 23'd256;
                            end
                            TXN_ERASE: begin
                                header <= {OP_BLOCK_ERASE, address[23:16], 16'd0};
                                header_left <= 3'd4;
                                data_left <= '0;
                            end
                            default: begin
                                header <= {OP_READ_STATUS, 24'd0};
                                header_left <= 3'd1;
                                data_left <= 23'd1;
                            end
                        endcase
                    end
                end

                // Header bytes, then data bytes out or in
                ST_SHIFT: begin
                    if (write_take) begin
                        word <= flash_write_data;
                        word_loaded <= 1'b1;
                    end
                    if (!byte_pending) begin
                        if (header_left != 0) begin
                            spi_start <= 1'b1;
                            spi_tx <= header[31:24];
                            header <= {header[23:0], 8'd0};
                            header_left <= header_left - 3'd1;
                            byte_pending <= 1'b1;
                            pending_data <= 1'b0;
                        end else if (data_end) begin
                            if (!flash_read_valid || read_take) begin
                                gap_count <= '0;
                                spi_cs_n <= 1'b1;
                                state <= ST_DESELECT;
                            end
                        end else if (txn == TXN_PROGRAM) begin
                            if (command != CMD_PROGRAM) begin
                                spi_start <= 1'b1;
                                spi_tx <= 8'h00;
                                byte_pending <= 1'b1;
                                pending_data <= 1'b1;
                            end else if (word_loaded) begin
                                spi_start <= 1'b1;
                                spi_tx <= word[31:24];
                                word <= {word[23:0], 8'd0};
                                word_loaded <= data_count[1:0] != 2'd3;
                                byte_pending <= 1'b1;
                                pending_data <= 1'b1;
                            end
                        end else if (!flash_read_valid || read_take) begin
                            spi_start <= 1'b1;
                            spi_tx <= 8'h00;
                            byte_pending <= 1'b1;
                            pending_data <= 1'b1;
                        end
                    end else if (spi_done) begin
                        byte_pending <= 1'b0;
                        if (pending_data) begin
                            data_count <= data_count + 23'd1;
                            data_left <= data_left - 23'd1;
                            data_end <= data_left == 23'd1;
                            unique case (txn)
                                TXN_READ_ID: begin
                                    jedec_id <= {jedec_id[15:0], spi_rx};
                                    if (data_count == 23'd2) begin
                                        flash_read_valid <= 1'b1;
                                        flash_read_data <= {8'd0, jedec_id[15:0], spi_rx};
                                    end
                                end
                                TXN_STATUS:
                                    flash_status_byte <= spi_rx;
                                TXN_READ:
                                    if (command == CMD_READ_PAGE) begin
                                        flash_read_data <= {flash_read_data[23:0], spi_rx};
                                        if (data_count[1:0] == 2'd3)
                                            flash_read_valid <= 1'b1;
                                    end else if (data_count < 23'd256) begin
                                        if (spi_rx != 8'hFF)
                                            blank <= 1'b0;
                                    end else begin
                                        crc <= crc_byte(crc, spi_rx);
                                    end
                                default: ;
                            endcase
                        end
                    end
                end

                ST_DESELECT: begin
                    gap_count <= gap_count + 5'd1;
                    if (gap_count == 5'(GAP_CYCLES - 1))
                        state <= ST_NEXT;
                end

                ST_FINISH: begin
                    flash_done <= 1'b1;
                    flash_result <= result;
                    last_address_refused <= result == STATUS_ADDRESS;
                    last_order_refused <= result == STATUS_ORDER;
                    last_verify_failed <= result == STATUS_VERIFY;
                    state <= ST_IDLE;
                end

                default: state <= ST_IDLE;
            endcase
        end
    end

    // FLASH_STATUS and FLASH_ID, acked two cycles after the request
    logic        reg_hit;
    logic [31:0] reg_value;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            reg_hit <= 1'b0;
            reg_value <= '0;
            reg_ack <= 1'b0;
            reg_read_data <= '0;
        end else begin
            reg_hit <= reg_request && (reg_address == FLASH_STATUS || reg_address == FLASH_ID);
            if (reg_write)
                reg_value <= '0;
            else if (reg_address == FLASH_ID)
                reg_value <= {8'd0, jedec_id};
            else
                reg_value <= {16'd0, flash_status_byte, 2'd0, last_verify_failed, armed, first_invalid,
                              last_order_refused, last_address_refused, state != ST_IDLE};
            reg_ack <= reg_hit;
            reg_read_data <= reg_hit ? reg_value : '0;
        end
    end

    // Reboot timer. It has no reset because a mem reset must not cancel a
    // reboot that the bridge has already answered as executed.
    localparam int REBOOT_BITS = $clog2(REBOOT_DELAY + REBOOT_PULSE + 1);

    logic                   reboot_running;
    logic [REBOOT_BITS-1:0] reboot_count;

    initial begin
        reboot_running = 1'b0;
        reboot_count = '0;
    end

    always_ff @(posedge clk) begin
        if (reboot_request && !reboot_running) begin
            reboot_running <= 1'b1;
            reboot_count <= '0;
        end else if (reboot_running) begin
            reboot_count <= reboot_count + 1'd1;
            if (reboot_count == REBOOT_BITS'(REBOOT_DELAY + REBOOT_PULSE - 1))
                reboot_running <= 1'b0;
        end
    end

    initial reboot_pull = 1'b0;
    always_ff @(posedge clk)
        reboot_pull <= reboot_running && reboot_count >= REBOOT_BITS'(REBOOT_DELAY);

    logic unused;
    assign unused = ^{reg_write_data, address[31:24], address[7:0]};
endmodule
