// Unit testbench of core_regs against a model of the core's counters and the link status port
//
// The counter model follows analyzer_core: a record ends only while
// counter_hold is low, its counts are added in the next cycle together with
// the commit pulses, and a clear in that cycle counts the record after it.
// +plant=1 lets records end while the hold is high, +plant=3 only in its
// first cycle, and +plant=2 shifts the link status table by one select; the
// bench must fail on each.
module regs_bench;
    timeunit 1ns;
    timeprecision 1ps;

    logic clk = 1'b0;
    logic rst = 1'b1;
    always #5 clk = !clk;

    int unsigned seed = 1;
    int unsigned plant = 0;
    int unsigned errors = 0;
    int unsigned checks = 0;

    task automatic fail(input string text);
        errors++;
        if (errors <= 20) $display("FAIL %0t: %s", $time, text);
    endtask

    task automatic check32(input string what, input logic [31:0] got, input logic [31:0] want);
        checks++;
        if (got !== want) fail($sformatf("%s: read 0x%08x, expected 0x%08x", what, got, want));
    endtask

    // Register port
    logic        reg_request = 1'b0;
    logic        reg_write = 1'b0;
    logic [17:0] reg_address = '0;
    logic [31:0] reg_write_data = '0;
    logic        reg_ack;
    logic [31:0] reg_read_data;
    logic [5:0]  phase_ctrl;
    logic        counter_clear, counter_hold, counter_read;
    logic [5:0]  counter_address;
    logic [47:0] counter_data;
    logic        commit_block, commit_void;
    logic [3:0]  commit_cause;
    logic [31:0] commit_index;
    logic [31:0] results_dropped;
    logic        link_status_read;
    logic [5:0]  link_status_select;
    logic [31:0] link_status_word;

    core_regs dut (.*);

    // Counter model: tributary counters 0x00-0x0f, blocks and slips 0x10-0x13
    logic [47:0] counters [20];
    logic        want_block = 1'b0, want_void = 1'b0, force_done = 1'b0;
    logic        record_done, done_block;
    logic [3:0]  done_cause, next_cause = 4'd1;
    logic [31:0] done_index, next_index = 32'd100;
    logic [16:0] add_bits [16];
    logic [5:0]  add_slips [2];
    logic [31:0] dropped = 32'd0, dropped_last = 32'd0;
    logic        drop_enable = 1'b1;

    initial begin
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        if (!$value$plusargs("plant=%d", plant)) plant = 0;
        void'($urandom(seed));
        for (int i = 0; i < 16; i++) counters[i] = {16'($urandom()), 32'($urandom())};
        for (int i = 16; i < 20; i++) counters[i] = 48'($urandom());
    end

    // A record ends when one is wanted and the writer is not held, as room
    // gates it in the core
    logic hold_before = 1'b0;
    always_ff @(posedge clk) hold_before <= counter_hold;

    assign record_done = !rst && (want_block || want_void || force_done)
                         && (!counter_hold || plant == 1 || (plant == 3 && !hold_before));

    always_ff @(posedge clk) begin
        commit_block <= record_done && want_block;
        commit_void <= record_done && !want_block;
        commit_cause <= next_cause;
        commit_index <= next_index;
        for (int i = 0; i < 16; i++) add_bits[i] <= 17'($urandom());
        add_slips[0] <= 6'($urandom());
        add_slips[1] <= 6'($urandom());
    end

    always_ff @(posedge clk) begin
        for (int i = 0; i < 16; i++)
            counters[i] <= (counter_clear ? 48'd0 : counters[i]) + (commit_block ? 48'(add_bits[i]) : 48'd0);
        counters[16] <= (counter_clear ? 48'd0 : counters[16]) + (commit_block ? 48'd1 : 48'd0);
        counters[17] <= (counter_clear ? 48'd0 : counters[17]) + (commit_void ? 48'd1 : 48'd0);
        counters[18] <= 48'((counter_clear ? 32'd0 : counters[18][31:0]) + (commit_block ? 32'(add_slips[0]) : 32'd0));
        counters[19] <= 48'((counter_clear ? 32'd0 : counters[19][31:0]) + (commit_block ? 32'(add_slips[1]) : 32'd0));

        if (counter_address < 6'd20) counter_data <= counters[counter_address];
        else counter_data <= '0;

        dropped_last <= dropped;
        if (counter_clear) dropped <= 32'd0;
        else if (drop_enable && $urandom_range(7) == 0) dropped <= dropped + 32'd1;
    end

    assign results_dropped = dropped;

    // Scoreboard of the counts kept in core_regs
    logic [31:0] expect_voids [16];
    logic [31:0] expect_last = 32'hffff_ffff;
    int unsigned blocks_committed = 0, voids_committed = 0;

    initial for (int i = 0; i < 16; i++) expect_voids[i] = 32'd0;

    always_ff @(posedge clk) begin
        if (counter_clear)
            for (int i = 0; i < 16; i++) expect_voids[i] <= 32'd0;
        if (commit_void) begin
            expect_voids[commit_cause] <= (counter_clear ? 32'd0 : expect_voids[commit_cause]) + 32'd1;
            voids_committed <= voids_committed + 1;
        end
        if (commit_block) begin
            expect_last <= commit_index;
            blocks_committed <= blocks_committed + 1;
        end else if (counter_clear) expect_last <= 32'hffff_ffff;
        if (record_done) begin
            next_cause <= 4'($urandom_range(15, 1));
            next_index <= next_index + 32'd1;
        end
        if (rst && counter_hold) fail("counter_hold high during reset");
        if (counter_hold && !counter_read) fail("counter_hold without the counter port");
    end

    // Link status port: the word of the select one cycle later
    logic [31:0] link_table [64];
    logic [5:0]  bench_select = '0;
    logic [5:0]  select_in;

    initial for (int i = 0; i < 64; i++) link_table[i] = $urandom();

    assign select_in = link_status_read ? link_status_select : bench_select;

    always_ff @(posedge clk) begin
        link_status_word <= link_table[plant == 2 ? select_in + 6'd1 : select_in];
        bench_select <= 6'($urandom());
    end

    // Acks: one for each request, never in reset
    int          outstanding = 0;
    int unsigned latency = 0;

    always @(posedge clk) begin
        if (reg_ack && rst) fail("ack during reset");
        if (reg_ack && outstanding == 0) fail("ack without an outstanding request");
        if (reg_ack) outstanding = 0;
        if (reg_read_data != 0 && !reg_ack) fail("read data without ack");
    end

    // One access: the request for one cycle, the address and data changed
    // right after it, and the ack awaited for up to 100 cycles
    task automatic access(input logic write, input logic [17:0] address, input logic [31:0] data,
                          output logic [31:0] read_data, output int cycles);
        @(negedge clk);
        reg_request <= 1'b1;
        reg_write <= write;
        reg_address <= address;
        reg_write_data <= data;
        outstanding = 1;
        @(negedge clk);
        reg_request <= 1'b0;
        reg_write <= 1'($urandom());
        reg_address <= 18'($urandom());
        reg_write_data <= $urandom();
        cycles = 1;
        while (!reg_ack && cycles < 100) begin
            @(negedge clk);
            cycles++;
        end
        read_data = reg_read_data;
        if (!reg_ack) fail($sformatf("no ack for 0x%05x", address));
    endtask

    task automatic read(input logic [17:0] address, output logic [31:0] data, input int want_cycles);
        int cycles;
        access(1'b0, address, 32'd0, data, cycles);
        checks++;
        if (cycles != want_cycles) fail($sformatf("read 0x%05x answered after %0d cycles, expected %0d", address, cycles, want_cycles));
    endtask

    task automatic write(input logic [17:0] address, input logic [31:0] data, input int want_cycles);
        logic [31:0] unused;
        int cycles;
        access(1'b1, address, data, unused, cycles);
        checks++;
        if (cycles != want_cycles) fail($sformatf("write 0x%05x answered after %0d cycles, expected %0d", address, cycles, want_cycles));
    endtask

    // Expected SNAP_ words, taken when the snapshot write is answered
    logic [31:0] image [64];

    function automatic void expected_image();
        for (int w = 0; w < 64; w++) image[w] = 32'd0;
        image[1] = counters[16][31:0];
        image[3] = counters[17][31:0];
        image[4] = expect_last;
        image[5] = counters[18][31:0];
        image[6] = counters[19][31:0];
        image[7] = dropped_last;
        for (int c = 0; c < 16; c++) begin
            image[16 + 2 * c] = counters[c][31:0];
            image[17 + 2 * c] = 32'(counters[c][47:32]);
        end
        for (int c = 0; c < 16; c++) image[48 + c] = expect_voids[c];
    endfunction

    // Snapshot write; the image is taken in the cycle of the ack, and any
    // commit during the copy would have moved a counter copied before it
    task automatic snapshot(input logic clear);
        logic [31:0] unused;
        int cycles;
        access(1'b1, 18'h1100, {30'd0, clear, 1'b1}, unused, cycles);
        expected_image();
        checks++;
        if (cycles != 57) fail($sformatf("snapshot answered after %0d cycles, expected 57", cycles));
    endtask

    task automatic check_image(input string what);
        logic [31:0] data;
        for (int w = 0; w < 64; w++) begin
            read(18'h1100 + 18'(4 * w), data, 2);
            check32($sformatf("%s SNAP word 0x%05x", what, 18'h1100 + 18'(4 * w)), data, image[w]);
        end
    endtask

    // Commits in the background, at a rate that puts several into every copy
    logic commit_enable = 1'b0;
    int   commit_percent = 10;

    always_ff @(posedge clk) begin
        if (record_done || !commit_enable) begin
            want_block <= 1'b0;
            want_void <= 1'b0;
        end
        if (commit_enable && !want_block && !want_void && $urandom_range(99) < commit_percent) begin
            if ($urandom_range(1) == 0) want_block <= 1'b1;
            else want_void <= 1'b1;
        end
    end

    // LINK_ address to status select, or -1 for an address that reads 0
    function automatic int link_select(input int offset);
        if (offset >= 4 && offset <= 16) return offset / 4 - 1;
        if (offset >= 'h40 && offset <= 'h5c) return 8 + (offset - 'h40) / 4;
        if (offset == 'h60) return 16;
        if (offset >= 'h80 && offset <= 'h9c) return 24 + (offset - 'h80) / 4;
        return -1;
    endfunction

    logic [31:0] data;
    int          cycles;
    int          cause;

    initial begin
        repeat (5) @(negedge clk);
        rst <= 1'b0;
        repeat (3) @(negedge clk);

        // Configuration values
        read(18'h1000, data, 1);
        check32("PHASE_CTRL after configuration", data, 32'h3);
        for (int w = 0; w < 64; w++) image[w] = 32'd0;
        image[4] = 32'hffff_ffff;
        check_image("configuration");

        // PHASE_CTRL, and writes to read-only words
        write(18'h1000, 32'hffff_ff25, 1);
        read(18'h1000, data, 1);
        check32("PHASE_CTRL", data, 32'h25);
        write(18'h1104, 32'h1234_5678, 1);
        write(18'h11c4, 32'h1234_5678, 1);
        read(18'h1104, data, 2);
        check32("SNAP_BLOCKS_VALID after a write to it", data, 32'd0);

        // Snapshots with commits around and inside the copy
        commit_enable <= 1'b1;
        for (int n = 0; n < 150; n++) begin
            commit_percent = 2 + n % 40;
            repeat ($urandom_range(40)) @(negedge clk);
            snapshot(n % 5 == 4);
            check_image($sformatf("snapshot %0d", n));
        end

        // Commits stop and the last ones land; a snapshot with a clear and
        // one more must show the counts and then cleared counts
        commit_enable <= 1'b0;
        drop_enable <= 1'b0;
        repeat (4) @(negedge clk);
        snapshot(1'b1);
        check_image("before the final clear");
        snapshot(1'b0);
        for (int w = 0; w < 64; w++) image[w] = 32'd0;
        image[4] = 32'hffff_ffff;
        check_image("after the final clear");
        drop_enable <= 1'b1;

        // A clear alone, with a void record committing in its cycle
        for (int n = 0; n < 4; n++) begin
            @(negedge clk);
            reg_request <= 1'b1;
            reg_write <= 1'b1;
            reg_address <= 18'h1100;
            reg_write_data <= 32'h2;
            outstanding = 1;
            force_done <= 1'b1;
            @(negedge clk);
            reg_request <= 1'b0;
            force_done <= 1'b0;
            checks++;
            if (!(reg_ack && counter_clear && commit_void)) fail("clear and commit not in one cycle");
            cause = int'(commit_cause);
            repeat (3) @(negedge clk);
            snapshot(1'b0);
            checks++;
            if (image[3] != 32'd1 || image[48 + cause] != 32'd1)
                fail($sformatf("commit in the cycle of a clear: %0d void blocks, %0d of cause %0d",
                               image[3], image[48 + cause], cause));
            check_image("commit in the cycle of a clear");
        end

        // Link status: every word of the range, against a fresh table
        for (int round = 0; round < 3; round++) begin
            for (int offset = 0; offset < 'h100; offset += 4) begin
                int select;
                for (int i = 0; i < 64; i++) link_table[i] = $urandom();
                select = link_select(offset);
                if (offset == 0) begin
                    write(18'h1500, 32'h3, 1);
                    read(18'h1500, data, 3);
                    check32("LINK_CTRL", data, 32'd0);
                end else begin
                    read(18'h1500 + 18'(offset), data, 3);
                    check32($sformatf("LINK word 0x%05x (select %0d)", 18'h1500 + 18'(offset), select), data,
                            select < 0 ? 32'd0 : link_table[select]);
                end
            end
        end

        // Addresses of other units are never answered here
        begin
            logic [17:0] others [8] = '{18'h1004, 18'h1008, 18'h1200, 18'h14fc, 18'h1600, 18'h0ffc, 18'h1_0000, 18'h1_8000};
            for (int i = 0; i < 8; i++) begin
                @(negedge clk);
                reg_request <= 1'b1;
                reg_write <= 1'($urandom());
                reg_address <= others[i];
                @(negedge clk);
                reg_request <= 1'b0;
                repeat (70) begin
                    @(negedge clk);
                    checks++;
                    if (reg_ack) fail($sformatf("ack for 0x%05x, which is not ours", others[i]));
                end
            end
        end

        // Core reset in each of the 56 cycles of a snapshot copy: no ack, the hold
        // falls, the counts kept here survive, and an access in the first
        // cycle after the reset is answered normally
        commit_enable <= 1'b1;
        commit_percent = 20;
        for (int cut = 0; cut < 56; cut++) begin
            @(negedge clk);
            reg_request <= 1'b1;
            reg_write <= 1'b1;
            reg_address <= 18'h1100;
            reg_write_data <= 32'h1;
            @(negedge clk);
            reg_request <= 1'b0;
            repeat (cut) @(negedge clk);
            rst <= 1'b1;
            for (int i = 0; i < 6; i++) begin
                // requests while in reset are never answered
                reg_request <= i % 2 == 0;
                reg_write <= i % 4 == 0;
                reg_address <= i % 4 == 0 ? 18'h1000 : 18'h1104;
                reg_write_data <= 32'h0;
                @(negedge clk);
                if (reg_ack) fail($sformatf("ack during reset, cut at cycle %0d", cut + 1));
            end
            reg_request <= 1'b0;
            rst <= 1'b0;
            outstanding = 0;
            read(18'h1000, data, 1);
            check32($sformatf("PHASE_CTRL after a reset at copy cycle %0d", cut + 1), data, 32'h25);
            snapshot(cut % 2 == 1);
            check_image($sformatf("snapshot after a reset at copy cycle %0d", cut + 1));
        end

        // Reset released with a snapshot request in its first cycle
        for (int n = 0; n < 4; n++) begin
            @(negedge clk);
            rst <= 1'b1;
            repeat (3) @(negedge clk);
            rst <= 1'b0;
            snapshot(1'b0);
            check_image("snapshot in the first cycle after a reset");
        end
        commit_enable <= 1'b0;

        repeat (20) @(negedge clk);
        if (blocks_committed < 100 || voids_committed < 100)
            fail($sformatf("too few commits to mean anything: %0d blocks, %0d voids", blocks_committed, voids_committed));
        if (errors != 0) begin
            $display("regs_bench: FAIL, %0d of %0d checks (seed %0d)", errors, checks, seed);
            $fatal(1, "regs_bench failed");
        end
        $display("regs_bench: PASS, %0d checks, %0d block and %0d void commits (seed %0d)",
                 checks, blocks_committed, voids_committed, seed);
        $finish;
    end

    initial begin
        #50ms;
        $display("regs_bench: FAIL, time-out");
        $fatal(1, "time-out");
    end
endmodule
