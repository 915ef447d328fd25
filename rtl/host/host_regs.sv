// Mem-domain registers of identification, control and Ethernet, with MDIO
//
// Answers the mem register port one cycle after a request for its own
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

    input  logic        link_pll_lock,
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

    // Registers sit at 0x0000 to 0x01FC, decoded from their word index
    logic       in_range;
    logic [6:0] word;
    assign in_range = reg_address[15:9] == 7'd0 && reg_address[1:0] == 2'd0;
    assign word = reg_address[8:2];

    logic write_strobe;
    assign write_strobe = reg_request && reg_write && !rst && in_range;

    always_ff @(posedge clk) begin
        if (write_strobe)
            case (word)
                7'h03: scratch <= reg_write_data;
                7'h40: mac_high <= reg_write_data[15:0];
                7'h41: mac_low <= reg_write_data;
                7'h42: ip <= reg_write_data;
                7'h43: port <= reg_write_data[15:0];
                default: ;
            endcase
    end

    // PLL locks and their sticky loss flags, kept through every reset
    logic [2:0] cdc_lock_meta = '0;
    logic [2:0] lock_sync = '0;
    logic [2:0] lock_last = '0;
    logic [2:0] lock_lost = '0;

    always_ff @(posedge clk) begin
        cdc_lock_meta <= {mem_pll_lock, core_pll_lock, link_pll_lock};
        lock_sync <= cdc_lock_meta;
        lock_last <= lock_sync;
        for (int i = 0; i < 3; i++)
            if (lock_last[i] && !lock_sync[i])
                lock_lost[i] <= 1'b1;
            else if (write_strobe && word == 7'h05 && reg_write_data[8 + i])
                lock_lost[i] <= 1'b0;
    end

    // Domain reset requests; a mem reset waits for the response to leave
    logic [5:0] hold [5];
    logic       mem_reset_pending;
    initial for (int i = 0; i < 5; i++) hold[i] = '0;

    always_ff @(posedge clk or posedge rst) begin
        if (rst)
            mem_reset_pending <= 1'b0;
        else if (write_strobe && word == 7'h04 && reg_write_data[3])
            mem_reset_pending <= 1'b1;
        else if (response_sent)
            mem_reset_pending <= 1'b0;
    end

    always_ff @(posedge clk) begin
        for (int i = 0; i < 5; i++)
            if (i == 3 ? (mem_reset_pending && response_sent)
                       : (write_strobe && word == 7'h04 && reg_write_data[i]))
                hold[i] <= 6'd32;
            else if (hold[i] != 0)
                hold[i] <= hold[i] - 6'd1;
    end

    always_comb
        for (int i = 0; i < 5; i++)
            reset_request[i] = hold[i] != 0;

    // Seen by the bridge with the ack, one cycle after the request
    always_ff @(posedge clk or posedge rst) begin
        if (rst)
            reboot_write <= 1'b0;
        else
            reboot_write <= write_strobe && word == 7'h06 && reg_write_data == REBOOT_KEY;
    end

    // MDIO: 64 bit times of 64 mem cycles, MDC low for the first half of each
    logic        mdio_busy, mdio_read;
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
            mdio_read <= 1'b0;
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
                if (write_strobe && word == 7'h44 && reg_write_data[31]) begin
                    mdio_busy <= 1'b1;
                    mdio_read <= !reg_write_data[30];
                    mdio_phy <= reg_write_data[20:16];
                    mdio_register <= reg_write_data[12:8];
                    mdio_phase <= '0;
                    mdio_bit <= '0;
                    mdio_frame <= {32'hFFFF_FFFF, 2'b01, reg_write_data[30] ? 2'b01 : 2'b10,
                                   reg_write_data[20:16], reg_write_data[12:8], 2'b10, mdio_data};
                end
            end else begin
                mdio_phase <= mdio_phase + 6'd1;
                if (mdio_phase == 6'd0) begin
                    // Launch on MDC low; a read releases the line from the turnaround on
                    mdc <= 1'b0;
                    mdio_out <= mdio_frame[63];
                    mdio_drive <= !(mdio_read && mdio_bit >= 6'd46);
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
        if (write_strobe && word == 7'h45)
            mdio_data <= reg_write_data[15:0];
        else if (mdio_busy && mdio_read && mdio_phase == 6'd32 && mdio_bit == 6'd63)
            mdio_data <= {mdio_frame[14:0], mdio_in_sync};
    end

    // Slow tick every 2^14 mem cycles (131 us) for the PHY reset and the LED
    logic [13:0] prescale = '0;
    logic        tick;
    always_ff @(posedge clk)
        prescale <= prescale + 14'd1;
    assign tick = prescale == '1;

    // PHY reset after configuration
    logic [7:0] phy_reset_count = '0;
    always_ff @(posedge clk)
        if (tick && phy_reset_count != 8'(PHY_RESET_TICKS))
            phy_reset_count <= phy_reset_count + 8'd1;
    assign phy_reset_n = phy_reset_count == 8'(PHY_RESET_TICKS);

    // Frame LED, lit for 0.1 s after each good frame
    logic [9:0] led_count = '0;
    always_ff @(posedge clk)
        if (count_rx_good)
            led_count <= 10'(LED_TICKS);
        else if (tick && led_count != 0)
            led_count <= led_count - 10'd1;
    assign frame_led = led_count != 0;

    // Read port
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            reg_ack <= 1'b0;
            reg_read_data <= '0;
        end else begin
            reg_ack <= 1'b0;
            reg_read_data <= '0;
            if (reg_request && in_range) begin
                reg_ack <= 1'b1;
                case (word)
                    7'h00: reg_read_data <= VERSION;
                    7'h01: reg_read_data <= BUILD_ID;
                    7'h02: reg_read_data <= FEATURES;
                    7'h03: reg_read_data <= scratch;
                    7'h05: reg_read_data <= {21'd0, lock_lost, 5'd0, lock_sync};
                    7'h40: reg_read_data <= {16'd0, mac_high};
                    7'h41: reg_read_data <= mac_low;
                    7'h42: reg_read_data <= ip;
                    7'h43: reg_read_data <= {16'd0, port};
                    7'h44: reg_read_data <= {mdio_busy, !mdio_read, 9'd0, mdio_phy, 3'd0, mdio_register, 8'd0};
                    7'h45: reg_read_data <= {16'd0, mdio_data};
                    7'h46: reg_read_data <= rx_frames;
                    7'h47: reg_read_data <= rx_bad_fcs;
                    7'h48: reg_read_data <= rx_dropped;
                    7'h49: reg_read_data <= tx_frames;
                    7'h04, 7'h06: ;
                    default: reg_ack <= 1'b0;
                endcase
            end
        end
    end
endmodule
