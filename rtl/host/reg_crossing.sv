// Register bus from the bridge in the mem domain to the core register port
//
// Each access crosses as held data announced by a toggle, and its answer comes
// back the same way. The toggles and the held registers have no reset, so a
// reset of either side never loses a toggle. The core end answers busy
// without forwarding while the core is in reset and for 8 cycles after, and
// answers an address that no unit acks after 64 cycles with zero.
module reg_crossing (
    // Mem side
    input  logic        clk_mem,
    input  logic        rst_mem,
    input  logic        request,
    input  logic        write,
    input  logic [17:0] address,
    input  logic [31:0] write_data,
    output logic        done,
    output logic        busy,
    output logic [31:0] read_data,

    // Core end
    input  logic        clk_core,
    input  logic        rst_core,
    output logic        reg_request,
    output logic        reg_write,
    output logic [17:0] reg_address,
    output logic [31:0] reg_write_data,
    input  logic        reg_ack,
    input  logic [31:0] reg_read_data
);
    localparam int TIMEOUT_CYCLES = 8191;
    localparam logic [6:0] UNCLAIMED_CYCLES = 7'd64;

    // Mem side: held request and the answer's capture registers
    logic        request_toggle = 1'b0;
    logic        held_write = 1'b0;
    logic [17:0] held_address = '0;
    logic [31:0] held_data = '0;
    logic        cdc_answer_toggle_meta = 1'b0;
    logic        answer_toggle_sync = 1'b0;
    logic        answer_toggle_seen = 1'b0;
    logic        cdc_answer_busy = 1'b0;
    logic [31:0] cdc_answer_data = '0;
    logic        waiting;
    logic [12:0] wait_count;

    // Core end
    logic        cdc_request_toggle_meta = 1'b0;
    logic        request_toggle_sync = 1'b0;
    logic        request_toggle_seen = 1'b0;
    logic        cdc_request_write = 1'b0;
    logic [17:0] cdc_request_address = '0;
    logic [31:0] cdc_request_data = '0;
    logic        answer_toggle = 1'b0;
    logic        answer_busy = 1'b0;
    logic [31:0] answer_data = '0;

    always_ff @(posedge clk_mem) begin
        cdc_answer_toggle_meta <= answer_toggle;
        answer_toggle_sync <= cdc_answer_toggle_meta;
        answer_toggle_seen <= answer_toggle_sync;
        if (request && answer_toggle_sync == request_toggle) begin
            held_write <= write;
            held_address <= address;
            held_data <= write_data;
            request_toggle <= !request_toggle;
        end
        if (answer_toggle_sync != answer_toggle_seen) begin
            cdc_answer_busy <= answer_busy;
            cdc_answer_data <= answer_data;
        end
    end

    // A request meeting an unanswered one, or an answer that takes too long,
    // is answered busy here. A late answer is then dropped.
    always_ff @(posedge clk_mem or posedge rst_mem) begin
        if (rst_mem) begin
            waiting <= 1'b0;
            wait_count <= '0;
            done <= 1'b0;
            busy <= 1'b0;
        end else begin
            done <= 1'b0;
            busy <= 1'b0;
            if (request && answer_toggle_sync != request_toggle) begin
                done <= 1'b1;
                busy <= 1'b1;
            end else if (request) begin
                waiting <= 1'b1;
                wait_count <= '0;
            end else if (waiting) begin
                wait_count <= wait_count + 13'd1;
                if (answer_toggle_seen == request_toggle && answer_toggle_sync == request_toggle
                    && wait_count > 13'd3) begin
                    waiting <= 1'b0;
                    done <= 1'b1;
                    busy <= cdc_answer_busy;
                end else if (wait_count == 13'(TIMEOUT_CYCLES)) begin
                    waiting <= 1'b0;
                    done <= 1'b1;
                    busy <= 1'b1;
                end
            end
        end
    end

    assign read_data = cdc_answer_data;

    // Core end
    typedef enum logic [1:0] {IDLE, CAPTURE, ISSUE, WAIT} state_t;
    state_t     state = IDLE;
    logic [6:0] unclaimed_count = '0;
    logic [3:0] settle;
    logic       cut = 1'b0;

    initial reg_request = 1'b0;

    always_ff @(posedge clk_core or posedge rst_core) begin
        if (rst_core)
            settle <= 4'd8;
        else if (settle != 0)
            settle <= settle - 4'd1;
    end

    always_ff @(posedge clk_core) begin
        cdc_request_toggle_meta <= request_toggle;
        request_toggle_sync <= cdc_request_toggle_meta;
    end

    always_ff @(posedge clk_core) begin
        reg_request <= 1'b0;
        case (state)
            IDLE:
                if (request_toggle_sync != request_toggle_seen) begin
                    cdc_request_write <= held_write;
                    cdc_request_address <= held_address;
                    cdc_request_data <= held_data;
                    request_toggle_seen <= request_toggle_sync;
                    state <= CAPTURE;
                end
            CAPTURE:
                if (rst_core || settle != 0) begin
                    answer_busy <= 1'b1;
                    answer_data <= '0;
                    answer_toggle <= !answer_toggle;
                    state <= IDLE;
                end else begin
                    reg_request <= 1'b1;
                    unclaimed_count <= '0;
                    cut <= 1'b0;
                    state <= WAIT;
                end
            WAIT: begin
                unclaimed_count <= unclaimed_count + 7'd1;
                if (rst_core)
                    cut <= 1'b1;
                if (reg_ack || unclaimed_count == UNCLAIMED_CYCLES) begin
                    answer_busy <= cut || rst_core;
                    answer_data <= reg_ack ? reg_read_data : 32'd0;
                    answer_toggle <= !answer_toggle;
                    state <= IDLE;
                end
            end
            default: state <= IDLE;
        endcase
    end

    assign reg_write = cdc_request_write;
    assign reg_address = cdc_request_address;
    assign reg_write_data = cdc_request_data;
endmodule
