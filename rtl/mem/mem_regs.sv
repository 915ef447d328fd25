// Mem-domain registers of the SDRAM, the event log and playback
module mem_regs (
    input  logic        clk,
    input  logic        rst,

    input  logic        reg_request,
    input  logic        reg_write,
    input  logic [15:0] reg_address,
    input  logic [31:0] reg_write_data,
    output logic        reg_ack,
    output logic        reg_claim,
    output logic [31:0] reg_read_data,

    // SDRAM and its register window
    input  logic        initialized_in,
    output logic        window_valid,
    output logic        window_write,
    output logic [22:0] window_address,
    output logic [31:0] window_write_data,
    input  logic        window_done_in,
    input  logic [31:0] window_read_data_in,

    // Event log
    input  logic [31:0] evlog_written_in,
    output logic        evlog_restart,

    // Playback
    output logic        play_start,
    output logic        play_stop,
    output logic [6:0]  play_first,
    output logic [6:0]  play_count,
    output logic        play_loop,
    input  logic        play_running_in,
    input  logic [6:0]  play_slot_in,
    input  logic        play_cut_in,
    input  logic        play_refused_in,
    input  logic [31:0] play_blocks_in
);
    localparam logic [15:0] SDRAM_STATUS  = 16'h0200;
    localparam logic [15:0] SDRAM_ADDRESS = 16'h0204;
    localparam logic [15:0] SDRAM_DATA    = 16'h0208;
    localparam logic [15:0] EVLOG_WRITTEN = 16'h020C;
    localparam logic [15:0] EVLOG_CTRL    = 16'h0210;
    localparam logic [15:0] PLAY_CTRL     = 16'h0300;
    localparam logic [15:0] PLAY_FIRST    = 16'h0304;
    localparam logic [15:0] PLAY_COUNT    = 16'h0308;
    localparam logic [15:0] PLAY_MODE     = 16'h030C;
    localparam logic [15:0] PLAY_STATUS   = 16'h0310;
    localparam logic [15:0] PLAY_BLOCKS   = 16'h0314;

    // Settings keep their values through a mem reset
    initial begin
        window_address = '0;
        play_first = '0;
        play_count = 7'd1;
        play_loop = 1'b0;
    end

    // Status from the other blocks, registered on entry
    logic        initialized, play_running, play_cut, play_refused, window_done;
    logic [31:0] window_read_data;
    logic [6:0]  play_slot;
    logic [31:0] evlog_written, play_blocks;

    always_ff @(posedge clk or posedge rst)
        if (rst) begin
            initialized <= 1'b0;
            play_running <= 1'b0;
            play_cut <= 1'b0;
            play_refused <= 1'b0;
            play_slot <= '0;
            evlog_written <= '0;
            play_blocks <= '0;
            window_done <= 1'b0;
        end else begin
            window_done <= window_done_in;
            initialized <= initialized_in;
            play_running <= play_running_in;
            play_cut <= play_cut_in;
            play_refused <= play_refused_in;
            play_slot <= play_slot_in;
            evlog_written <= evlog_written_in;
            play_blocks <= play_blocks_in;
        end

    always_ff @(posedge clk)
        window_read_data <= window_read_data_in;

    logic       mapped;
    always_comb begin
        unique case (reg_address)
            SDRAM_STATUS, SDRAM_ADDRESS, SDRAM_DATA, EVLOG_WRITTEN, EVLOG_CTRL,
            PLAY_CTRL, PLAY_FIRST, PLAY_COUNT, PLAY_MODE, PLAY_STATUS, PLAY_BLOCKS: mapped = 1'b1;
            default: mapped = 1'b0;
        endcase
    end

    always_ff @(posedge clk) begin
        if (!rst && reg_request && reg_write) begin
            unique case (reg_address)
                SDRAM_ADDRESS: window_address <= reg_write_data[24:2];
                PLAY_FIRST: play_first <= reg_write_data[6:0];
                PLAY_COUNT: play_count <= reg_write_data[6:0];
                PLAY_MODE: play_loop <= reg_write_data[0];
                default: ;
            endcase
        end
        if (!rst && window_done)
            window_address <= window_address + 1'b1;
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            reg_ack <= 1'b0;
            reg_claim <= 1'b0;
            reg_read_data <= '0;
            window_valid <= 1'b0;
            window_write <= 1'b0;
            window_write_data <= '0;
            evlog_restart <= 1'b0;
            play_start <= 1'b0;
            play_stop <= 1'b0;
        end else begin
            reg_ack <= 1'b0;
            reg_claim <= 1'b0;
            reg_read_data <= '0;
            evlog_restart <= 1'b0;
            play_start <= 1'b0;
            play_stop <= 1'b0;

            // Before the SDRAM is initialized the window reads 0 and drops writes.
            // A window access can wait behind other SDRAM traffic for longer
            // than the bus's 64 cycles, so it is claimed at once and answered
            // when its word is done. A request while one still waits is not
            // answered; the bridge waits for each answer, so it never sends one.
            if (reg_request && reg_address == SDRAM_DATA && window_valid) begin
            end else if (reg_request && reg_address == SDRAM_DATA && initialized) begin
                reg_claim <= 1'b1;
                window_valid <= 1'b1;
                window_write <= reg_write;
                window_write_data <= reg_write_data;
            end else if (reg_request && mapped) begin
                reg_ack <= 1'b1;
                if (reg_write) begin
                    evlog_restart <= reg_address == EVLOG_CTRL && reg_write_data[0];
                    play_start <= reg_address == PLAY_CTRL && reg_write_data[0];
                    play_stop <= reg_address == PLAY_CTRL && reg_write_data[1];
                end else begin
                    unique case (reg_address)
                        SDRAM_STATUS: reg_read_data <= {31'd0, initialized};
                        SDRAM_DATA: reg_read_data <= '0;
                        SDRAM_ADDRESS: reg_read_data <= {7'd0, window_address, 2'b00};
                        EVLOG_WRITTEN: reg_read_data <= evlog_written;
                        PLAY_FIRST: reg_read_data <= {25'd0, play_first};
                        PLAY_COUNT: reg_read_data <= {25'd0, play_count};
                        PLAY_MODE: reg_read_data <= {31'd0, play_loop};
                        PLAY_STATUS: reg_read_data <= {14'd0, play_refused, play_cut, 1'b0, play_slot, 7'd0, play_running};
                        PLAY_BLOCKS: reg_read_data <= play_blocks;
                        default: ;
                    endcase
                end
            end

            if (window_done) begin
                window_valid <= 1'b0;
                reg_ack <= 1'b1;
                reg_read_data <= window_write ? 32'd0 : window_read_data;
            end
        end
    end
endmodule
