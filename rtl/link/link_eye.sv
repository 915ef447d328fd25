// Eye memory and scan of one side. The sweep writes every pair's pass bit and
// word rotation at each tap into a block RAM; the scan then reads the 128 taps
// back in passes of three pairs and finds each pair's longest run of passing
// taps with one run tracker per lane.
//
// A pass covers pairs 3k to 3k + 2 and is skipped when none of them was swept.
// Taps are read one a cycle, and a pass's three results come out together
// four cycles after its last tap was read, so the last results of a scan of
// n passes are valid 128 n + 4 cycles after scan_start.
module link_eye #(
    parameter int NPAIRS  = 9,
    parameter int MIN_EYE = 16
) (
    input  logic                    clk,

    input  logic                    write,
    input  logic [6:0]              write_tap,
    input  logic [NPAIRS-1:0]       write_pass,
    input  logic [NPAIRS-1:0][1:0]  write_slip,

    input  logic                    scan_start,
    input  logic [NPAIRS-1:0]       scan_pairs,

    output logic                    result_valid,
    output logic                    result_last,
    output logic [1:0]              result_group,
    output logic [2:0][6:0]         result_centre,
    output logic [2:0][7:0]         result_width,
    output logic [2:0][1:0]         result_slip,
    output logic [2:0]              result_short
);
    localparam int LANES  = 3;
    localparam int GROUPS = (NPAIRS + LANES - 1) / LANES;

    // Memory: one word per tap, three bits per pair
    (* ram_style = "block" *) logic [3*NPAIRS-1:0] memory [128];
    logic [3*NPAIRS-1:0] write_word;
    logic [3*NPAIRS-1:0] read_word;
    logic [3*NPAIRS-1:0] read_held;

    always_comb
        for (int p = 0; p < NPAIRS; p++)
            write_word[3*p +: 3] = {write_pass[p], write_slip[p]};

    always_ff @(posedge clk)
        if (write)
            memory[write_tap] <= write_word;

    // Read side: the address counter walks the taps of each group that holds
    // a swept pair
    logic [GROUPS-1:0] active = '0;
    logic [1:0]        group = '0;
    logic [6:0]        tap = '0;
    logic              reading = 1'b0;
    logic [GROUPS-1:0] start_active;
    logic [1:0]        start_group, next_group;
    logic              more;

    always_comb begin
        for (int g = 0; g < GROUPS; g++) begin
            start_active[g] = 1'b0;
            for (int l = 0; l < LANES; l++)
                if (LANES * g + l < NPAIRS && scan_pairs[LANES*g+l])
                    start_active[g] = 1'b1;
        end
        start_group = '0;
        for (int g = GROUPS - 1; g >= 0; g--)
            if (start_active[g])
                start_group = 2'(g);
        next_group = group;
        more = 1'b0;
        for (int g = GROUPS - 1; g >= 0; g--)
            if (2'(g) > group && active[g]) begin
                next_group = 2'(g);
                more = 1'b1;
            end
    end

    // The block RAM's output is registered again in the fabric, because its
    // clock-to-out alone takes most of a link cycle
    logic [2:0]      valid_pipe = '0, first_pipe = '0;
    logic [3:0]      last_pipe = '0, final_pipe = '0;
    logic [3:0][1:0] group_pipe = '0;
    logic [2:0][6:0] tap_pipe = '0;

    always_ff @(posedge clk) begin
        read_word <= memory[tap];
        read_held <= read_word;

        valid_pipe <= {valid_pipe[1:0], reading};
        first_pipe <= {first_pipe[1:0], reading && tap == 7'd0};
        last_pipe <= {last_pipe[2:0], reading && tap == 7'd127};
        final_pipe <= {final_pipe[2:0], reading && tap == 7'd127 && !more};
        group_pipe <= {group_pipe[2:0], group};
        tap_pipe <= {tap_pipe[1:0], tap};

        if (scan_start) begin
            active <= start_active;
            group <= start_group;
            tap <= '0;
            reading <= start_active != '0;
        end else if (reading) begin
            tap <= tap + 7'd1;
            if (tap == 7'd127) begin
                group <= next_group;
                reading <= more;
            end
        end
    end

    // Lane words: pair 3 g + l for lane l in group g
    logic [LANES-1:0]      lane_pass = '0;
    logic [LANES-1:0][1:0] lane_slip = '0;

    always_ff @(posedge clk)
        for (int l = 0; l < LANES; l++) begin
            lane_pass[l] <= 1'b0;
            lane_slip[l] <= '0;
            for (int g = 0; g < GROUPS; g++)
                if (group_pipe[1] == 2'(g) && LANES * g + l < NPAIRS)
                    {lane_pass[l], lane_slip[l]} <= read_held[3*(LANES*g+l) +: 3];
        end

    // Run trackers. A pass with another rotation than the run's starts a new
    // run, and a run replaces the best only when strictly longer, so the
    // lowest of equal runs wins.
    logic [LANES-1:0][7:0] run_length = '0, best_length = '0;
    logic [LANES-1:0][6:0] run_start = '0, best_start = '0;
    logic [LANES-1:0][1:0] run_slip = '0, best_slip = '0;

    always_ff @(posedge clk)
        for (int l = 0; l < LANES; l++) begin
            logic [7:0] length, best;
            logic       fresh;
            length = first_pipe[2] ? 8'd0 : run_length[l];
            best = first_pipe[2] ? 8'd0 : best_length[l];
            fresh = length == '0 || lane_slip[l] != run_slip[l];
            if (valid_pipe[2]) begin
                if (first_pipe[2])
                    best_length[l] <= '0;
                if (!lane_pass[l]) begin
                    run_length[l] <= '0;
                end else if (fresh) begin
                    run_length[l] <= 8'd1;
                    run_start[l] <= tap_pipe[2];
                    run_slip[l] <= lane_slip[l];
                    if (best == '0) begin
                        best_length[l] <= 8'd1;
                        best_start[l] <= tap_pipe[2];
                        best_slip[l] <= lane_slip[l];
                    end
                end else begin
                    run_length[l] <= length + 8'd1;
                    if (length >= best) begin
                        best_length[l] <= length + 8'd1;
                        best_start[l] <= run_start[l];
                        best_slip[l] <= run_slip[l];
                    end
                end
            end
        end

    // Results of a pass, one cycle after its last tap
    always_ff @(posedge clk) begin
        result_valid <= last_pipe[3];
        result_last <= final_pipe[3];
        result_group <= group_pipe[3];
        for (int l = 0; l < LANES; l++) begin
            result_centre[l] <= best_start[l] + best_length[l][7:1];
            result_width[l] <= best_length[l];
            result_slip[l] <= best_slip[l];
            result_short[l] <= best_length[l] < 8'(MIN_EYE);
        end
    end

endmodule
