// Mem-domain registers of identification, control and Ethernet, with MDIO
//
// Answers the mem register port two cycles after a request for its own
// addresses. Settings and frame counters have no reset, so they keep their
// values through a mem reset and take their reset values at configuration.
// Domain reset requests are held for 32 mem cycles by counters that a mem
// reset does not clear, so a mem request can end the reset it started.
module host_regs #(
    parameter logic [31:0] BUILD_ID = 32'h0,
    parameter logic [31:0] FEATURES = 32'h0,
    parameter int PHY_RESET_TICKS = 77,
    parameter int LED_TICKS = 763
) (
    input  logic        clk,
    input  logic        rst,

    input  logic        reg_request,
    input  logic        reg_write,
    input  logic [15:0] reg_address,
    input  logic [31:0] reg_write_data,
    output logic        reg_ack,
    output logic [31:0] reg_read_data,

    output logic [47:0] mac_address,
    output logic [31:0] ip_address,
    output logic [15:0] udp_port,

    input  logic        count_rx_good,
    input  logic        count_rx_bad_fcs,
    input  logic        count_rx_dropped,
    input  logic        count_tx_frame,
    input  logic        response_sent,
    output logic        reboot_write,

    // Requests of link_l, link_r, core, mem and eth_rx resets
    output logic [4:0]  reset_request,

    input  logic [1:0]  link_pll_locks,
    input  logic        core_pll_lock,
    input  logic        mem_pll_lock,

    output logic        mdc,
    output logic        mdio_out,
    output logic        mdio_drive,
    input  logic        mdio_in,
    output logic        phy_reset_n,
    output logic        frame_led
);
    localparam logic [31:0] VERSION = 32'h0001_0000;
    localparam logic [31:0] REBOOT_KEY = 32'h5245_424F;

    // Settings, kept through a mem reset
    logic [31:0] scratch = '0;
    logic [15:0] mac_high = 16'h0200;
    logic [31:0] mac_low = 32'h5A00_0001;
    logic [31:0] ip = 32'hC0A8_0A0A;
    logic [15:0] port = 16'd17000;
    assign mac_address = {mac_high, mac_low};
    assign ip_address = ip;
    assign udp_port = port;

    // Frame counters, cleared only by configuration
    logic [31:0] rx_frames = '0;
    logic [31:0] rx_bad_fcs = '0;
    logic [31:0] rx_dropped = '0;
    logic [31:0] tx_frames = '0;

    always_ff @(posedge clk) begin
        if (count_rx_good)
            rx_frames <= rx_frames + 32'd1;
        if (count_rx_bad_fcs)
            rx_bad_fcs <= rx_bad_fcs + 32'd1;
        if (count_rx_dropped)
            rx_dropped <= rx_dropped + 32'd1;
        if (count_tx_frame)
            tx_frames <= tx_frames + 32'd1;
    end

    // The request is registered on arrival and served from our own flops in
    // the next cycle, so registers ack two cycles after the request
    logic        request_held, write_held;
    logic [6:0]  word;
    logic [31:0] write_data_held;
    always_ff @(posedge clk or posedge rst) begin
        if (rst)
            request_held <= 1'b0;
        else
            request_held <= reg_request;
    end
    always_ff @(posedge clk) begin
        write_held <= reg_write;
        word <= reg_address[8:2];
        write_data_held <= reg_write_data;
    end

    // Registers sit at 0x0000 to 0x01FC, decoded from their word index
    logic       in_range;
    logic [6:3] hit_low;
    logic [5:0] hit_high;

    // Range and written words decoded as the request is registered
    always_ff @(posedge clk) begin
        in_range <= reg_address[15:9] == 7'd0 && reg_address[1:0] == 2'd0;
        for (int i = 3; i < 7; i++)
            hit_low[i] <= reg_address[8:2] == 7'(i);
        for (int i = 0; i < 6; i++)
            hit_high[i] <= reg_address[8:2] == 7'(8'h40 + i);
    end

    logic write_strobe;
    assign write_strobe = request_held && write_held && !rst && in_range;

    always_ff @(posedge clk) begin
        if (write_strobe && hit_low[3])
            scratch <= write_data_held;
        if (write_strobe && hit_high[0])
            mac_high <= write_data_held[15:0];
        if (write_strobe && hit_high[1])
            mac_low <= write_data_held;
        if (write_strobe && hit_high[2])
            ip <= write_data_held;
        if (write_strobe && hit_high[3])
            port <= write_data_held[15:0];
    end

    // PLL locks and their sticky loss flags, kept through every reset. The
    // two link locks are synchronized apart and then combined.
    logic [3:0] cdc_lock_meta = '0;
    logic [3:0] lock_held = '0;
    logic [2:0] lock_sync;
    logic [2:0] lock_last = '0;
    logic [2:0] lock_lost = '0;

    assign lock_sync = {lock_held[3:2], &lock_held[1:0]};

    always_ff @(posedge clk) begin
        cdc_lock_meta <= {mem_pll_lock, core_pll_lock, link_pll_locks};
        lock_held <= cdc_lock_meta;
        lock_last <= lock_sync;
        for (int i = 0; i < 3; i++)
            if (lock_last[i] && !lock_sync[i])
                lock_lost[i] <= 1'b1;
            else if (write_strobe && hit_low[5] && write_data_held[8 + i])
                lock_lost[i] <= 1'b0;
    end

    // Domain reset requests; a mem reset waits for the response to leave
    logic [5:0] hold [5];
    logic       mem_reset_pending;
    initial for (int i = 0; i < 5; i++) hold[i] = '0;

    always_ff @(posedge clk or posedge rst) begin
        if (rst)
            mem_reset_pending <= 1'b0;
        else if (write_strobe && hit_low[4] && write_data_held[3])
            mem_reset_pending <= 1'b1;
        else if (response_sent)
            mem_reset_pending <= 1'b0;
    end

    // The write's requests are registered before the counters load, so a
    // domain reset starts a cycle after the write
    logic [4:0] reset_write;
    always_ff @(posedge clk or posedge rst) begin
        if (rst)
            reset_write <= '0;
        else
            reset_write <= write_strobe && hit_low[4] ? write_data_held[4:0] : 5'd0;
    end

    always_ff @(posedge clk) begin
        for (int i = 0; i < 5; i++)
            if (i == 3 ? (mem_reset_pending && response_sent) : reset_write[i])
                hold[i] <= 6'd32;
            else if (hold[i] != 0)
                hold[i] <= hold[i] - 6'd1;
    end

    always_comb
        for (int i = 0; i < 5; i++)
            reset_request[i] = hold[i] != 0;

    // Seen by the bridge with the ack, two cycles after the request
    always_ff @(posedge clk or posedge rst) begin
        if (rst)
            reboot_write <= 1'b0;
        else
            reboot_write <= write_strobe && hit_low[6] && write_data_held == REBOOT_KEY;
    end

    // MDIO: 64 bit times of 64 mem cycles, MDC low for the first half of each
    logic        mdio_busy, mdio_write;
    logic [4:0]  mdio_phy, mdio_register;
    logic [15:0] mdio_data = '0;
    logic [5:0]  mdio_phase;
    logic [5:0]  mdio_bit;
    logic [63:0] mdio_frame;
    logic        mdio_in_meta, mdio_in_sync;

    always_ff @(posedge clk) begin
        mdio_in_meta <= mdio_in;
        mdio_in_sync <= mdio_in_meta;
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            mdio_busy <= 1'b0;
            mdio_write <= 1'b0;
            mdio_phy <= '0;
            mdio_register <= '0;
            mdio_phase <= '0;
            mdio_bit <= '0;
            mdio_frame <= '1;
            mdio_out <= 1'b1;
            mdio_drive <= 1'b0;
            mdc <= 1'b0;
        end else begin
            if (!mdio_busy) begin
                mdc <= 1'b0;
                mdio_drive <= 1'b0;
                if (write_strobe && hit_high[4] && write_data_held[31]) begin
                    mdio_busy <= 1'b1;
                    mdio_write <= write_data_held[30];
                    mdio_phy <= write_data_held[20:16];
                    mdio_register <= write_data_held[12:8];
                    mdio_phase <= '0;
                    mdio_bit <= '0;
                    mdio_frame <= {32'hFFFF_FFFF, 2'b01, write_data_held[30] ? 2'b01 : 2'b10,
                                   write_data_held[20:16], write_data_held[12:8], 2'b10, mdio_data};
                end
            end else begin
                mdio_phase <= mdio_phase + 6'd1;
                if (mdio_phase == 6'd0) begin
                    // Launch on MDC low; a read releases the line from the turnaround on
                    mdc <= 1'b0;
                    mdio_out <= mdio_frame[63];
                    mdio_drive <= mdio_write || mdio_bit < 6'd46;
                end else if (mdio_phase == 6'd32) begin
                    mdc <= 1'b1;
                    mdio_frame <= {mdio_frame[62:0], mdio_in_sync};
                    mdio_bit <= mdio_bit + 6'd1;
                    if (mdio_bit == 6'd63)
                        mdio_busy <= 1'b0;
                end
            end
        end
    end

    // Read data lands in MDIO_DATA when the frame ends
    always_ff @(posedge clk) begin
        if (write_strobe && hit_high[5])
            mdio_data <= write_data_held[15:0];
        else if (mdio_busy && !mdio_write && mdio_phase == 6'd32 && mdio_bit == 6'd63)
            mdio_data <= {mdio_frame[14:0], mdio_in_sync};
    end

    // Slow tick every 2^14 mem cycles (131 us) for the PHY reset and the LED
    logic [13:0] prescale = '0;
    logic        tick;
    always_ff @(posedge clk)
        prescale <= prescale + 14'd1;
    assign tick = prescale == '1;

    // PHY reset after configuration. The pin comes from a flop, because the
    // compare of the counting timer could glitch high during the hold.
    logic [7:0] phy_reset_count = '0;
    logic       phy_reset_done = 1'b0;
    always_ff @(posedge clk) begin
        if (tick && phy_reset_count != 8'(PHY_RESET_TICKS))
            phy_reset_count <= phy_reset_count + 8'd1;
        phy_reset_done <= phy_reset_count == 8'(PHY_RESET_TICKS);
    end
    assign phy_reset_n = phy_reset_done;

    // Frame LED, lit for 0.1 s after each good frame
    logic [9:0] led_count = '0;
    always_ff @(posedge clk)
        if (count_rx_good)
            led_count <= 10'(LED_TICKS);
        else if (tick && led_count != 0)
            led_count <= led_count - 10'd1;
    assign frame_led = led_count != 0;

    // Read port. The word is decoded to a one-hot select as the request is
    // registered, so the read data is an AND-OR of the registers.
    localparam int READS = 15;
    localparam logic [6:0] READ_WORDS [READS] = '{7'h00, 7'h01, 7'h02, 7'h03, 7'h05, 7'h40, 7'h41, 7'h42,
                                                 7'h43, 7'h44, 7'h45, 7'h46, 7'h47, 7'h48, 7'h49};
    logic [READS-1:0] read_select;
    always_ff @(posedge clk)
        for (int i = 0; i < READS; i++)
            read_select[i] <= reg_address[8:2] == READ_WORDS[i];

    logic [31:0] read_values [READS];
    assign read_values[0] = VERSION;
    assign read_values[1] = BUILD_ID;
    assign read_values[2] = FEATURES;
    assign read_values[3] = scratch;
    assign read_values[4] = {21'd0, lock_lost, 5'd0, lock_sync};
    assign read_values[5] = {16'd0, mac_high};
    assign read_values[6] = mac_low;
    assign read_values[7] = ip;
    assign read_values[8] = {16'd0, port};
    assign read_values[9] = {mdio_busy, mdio_write, 9'd0, mdio_phy, 3'd0, mdio_register, 8'd0};
    assign read_values[10] = {16'd0, mdio_data};
    assign read_values[11] = rx_frames;
    assign read_values[12] = rx_bad_fcs;
    assign read_values[13] = rx_dropped;
    assign read_values[14] = tx_frames;

    logic [31:0] read_value;
    always_comb begin
        read_value = '0;
        for (int i = 0; i < READS; i++)
            if (read_select[i])
                read_value = read_value | read_values[i];
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            reg_ack <= 1'b0;
            reg_read_data <= '0;
        end else begin
            reg_ack <= 1'b0;
            reg_read_data <= '0;
            if (request_held && in_range) begin
                reg_read_data <= read_value;
                case (word)
                    7'h00, 7'h01, 7'h02, 7'h03, 7'h04, 7'h05, 7'h06, 7'h40, 7'h41, 7'h42, 7'h43,
                    7'h44, 7'h45, 7'h46, 7'h47, 7'h48, 7'h49: reg_ack <= 1'b1;
                    default: ;
                endcase
            end
        end
    end
endmodule
