// Training of one side's pairs from training words only. A reference pair
// marks the training runs, in which the other pairs sweep all 128 taps
// together and the eye memory keeps each tap's result; a scan of that memory
// gives each pair its centre, and the pairs are centred, after which the
// first reference is swept the same way. The next start of block then sets
// each pair's cycle delay, and in every later gap the word boundaries are
// checked and one eye edge of one pair is probed.
//
// Only one group of pairs moves at a time (all pairs while searching, the
// swept pairs, the pairs being centred, or the probed pair), so one shared
// position and a follow mask drive every DELAYF. Every decision is taken from
// registered flags; the per-pair flags are formed from the input word a cycle
// ahead, alongside the register that holds it.
module link_train #(
    parameter int       NPAIRS     = 9,
    parameter int       WATCHDOG   = 9216,   // cycles without training before a restart
    parameter bit [3:0] MISS_CAUSE = 4'd2    // void cause of a pair that misses its start
) (
    input  logic                    clk,
    input  logic                    lock,
    input  logic [NPAIRS-1:0][3:0]  capture,

    output logic [NPAIRS-1:0]       loadn,
    output logic [NPAIRS-1:0]       move,
    output logic [NPAIRS-1:0]       direction,

    output logic [NPAIRS-1:0][3:0]  words,
    output logic [NPAIRS-1:0]       words_training,
    output logic                    data_words_training,
    output logic                    start,
    output logic [3:0]              start_cause,
    output logic                    trained,

    output logic [2:0]              mode_out,
    output logic [NPAIRS-1:0][6:0]  centre_out,
    output logic [NPAIRS-1:0][7:0]  width_out,
    output logic [NPAIRS-1:0][1:0]  slip_out,
    output logic [NPAIRS-1:0][1:0]  delay_out,
    output logic [7:0]              realign_count,
    output logic [7:0]              restart_count
);
    localparam logic [3:0] SOB = 4'b0101;
    localparam int MIN_EYE      = 16;
    localparam int PROBE_MAX    = 10;
    localparam int MOVE_WINDOW  = 56;
    localparam int HOME_STEP    = 40;
    localparam int SEARCH_DWELL = 512;

    typedef enum logic [2:0] {OFF, SEARCH, SWEEP, CENTRE, ALIGN, TRACK, SCAN} mode_t;
    typedef enum logic [1:0] {P_IDLE, P_OUT, P_WAIT, P_BACK} probe_t;

    function automatic logic is_training(input logic [3:0] w);
        return w == 4'b0011 || w == 4'b0110 || w == 4'b1100 || w == 4'b1001;
    endfunction

    // Bit offset into {previous, current} at which a pair's training word
    // reads 0011; the newest bit of the current word is never needed
    function automatic logic [1:0] slip_of(input logic [3:0] w);
        unique case (w)
            4'b1001: return 2'd1;
            4'b1100: return 2'd2;
            4'b0110: return 2'd3;
            default: return 2'd0;
        endcase
    endfunction

    function automatic logic [3:0] word_of(input logic [1:0] slip);
        unique case (slip)
            2'd1: return 4'b1001;
            2'd2: return 4'b1100;
            2'd3: return 4'b0110;
            default: return 4'b0011;
        endcase
    endfunction

    function automatic logic [3:0] bit_slip(input logic [6:0] bits, input logic [1:0] slip);
        unique case (slip)
            2'd0: return bits[6:3];
            2'd1: return bits[5:2];
            2'd2: return bits[4:1];
            default: return bits[3:0];
        endcase
    endfunction

    function automatic logic [NPAIRS-1:0] lowest(input logic [NPAIRS-1:0] mask);
        return mask & (~mask + 1'b1);
    endfunction

    // Side state
    mode_t                   mode = OFF;
    logic                    phase_b = 1'b0;
    logic [NPAIRS-1:0]       reference = '0;
    logic [6:0]              home = '0;
    logic [6:0]              home_next = 7'(HOME_STEP);
    logic [NPAIRS-1:0]       swept = '0;
    logic [NPAIRS-1:0][1:0]  slip = '0;
    logic [NPAIRS-1:0][1:0]  delay = '0;
    logic [NPAIRS-1:0][6:0]  centre = '0;
    logic [NPAIRS-1:0][7:0]  width = '0;
    logic                    trained_q = 1'b0;
    logic                    relearn = 1'b0;
    logic [17:0]             quiet = '0;
    logic [7:0]              realigns = '0;
    logic [7:0]              restarts = '0;
    logic [NPAIRS-1:0]       pick = '0;
    logic                    picked = 1'b0;
    logic                    any_hit = 1'b0;

    // Capture pipeline. The flags of each word are formed while it is taken
    // into raw, so they sit beside it; a flag that compares with the pair's
    // own word uses the word of a cycle before, which only matters in the
    // cycle after a word change and is covered by every rule that uses it.
    logic [NPAIRS-1:0][3:0] raw = '0;
    logic [NPAIRS-1:0][3:0] previous = '0;
    logic [NPAIRS-1:0][3:0] aligned = '0;
    logic [NPAIRS-1:0][3:0] aligned_1 = '0;
    logic [NPAIRS-1:0][3:0] aligned_2 = '0;
    logic [NPAIRS-1:0][3:0] framed = '0;
    logic [NPAIRS-1:0]      framed_training = '0;
    logic [NPAIRS-1:0]      raw_training = '0;
    logic [NPAIRS-1:0]      raw_steady = '0;
    logic [NPAIRS-1:0]      raw_match = '0;
    logic [NPAIRS-1:0][1:0] raw_slip = '0;
    logic [NPAIRS-1:0]      sob = '0;
    logic [NPAIRS-1:0]      sob_ahead = '0;
    logic                   any_sob = 1'b0;
    logic                   data_training = 1'b0;

    logic [NPAIRS-1:0]      steady_q = '0, steady_qq = '0;
    logic [NPAIRS-1:0][1:0] slip_q = '0, slip_qq = '0, slip_qqq = '0;
    logic [3:0]             ref_run = '0;
    logic [3:0]             ref_history = '0;
    logic [2:0]             running_history = '0;
    logic                   glitch = 1'b0;
    logic [1:0]             glitches = '0;
    logic                   next_home = 1'b0;
    logic                   ref_training, ref_sob;
    logic                   all_q = 1'b0;
    logic                   run2 = 1'b0;
    logic                   running;
    logic [NPAIRS-1:0]      probe_mask = '0;

    always_ff @(posedge clk) begin
        logic all_framed;
        all_framed = 1'b1;
        for (int p = 0; p < NPAIRS; p++) begin
            logic [3:0] next_aligned, next_framed;
            raw[p] <= capture[p];
            previous[p] <= raw[p];
            raw_training[p] <= is_training(capture[p]);
            raw_steady[p] <= is_training(capture[p]) && capture[p] == raw[p];
            raw_match[p] <= capture[p] == word_of(slip[p]);
            raw_slip[p] <= slip_of(capture[p]);
            next_aligned = bit_slip({previous[p], raw[p][3:1]}, slip[p]);
            aligned[p] <= next_aligned;
            sob[p] <= next_aligned == SOB;
            sob_ahead[p] <= bit_slip({raw[p], capture[p][3:1]}, slip[p]) == SOB;
            unique case (delay[p])
                2'd0: next_framed = aligned[p];
                2'd1: next_framed = aligned_1[p];
                default: next_framed = aligned_2[p];
            endcase
            framed[p] <= next_framed;
            framed_training[p] <= next_framed == 4'b0011;
            if (p < 8)
                all_framed &= next_framed == 4'b0011;
        end
        data_training <= all_framed;
        // Any pair's start flag, formed from the same bits a cycle ahead of
        // sob. A slip changed by the word boundary check reaches it a cycle
        // late, which can only touch the start after that change, and that
        // start is voided for the change anyway.
        any_sob <= |sob_ahead;
        aligned_1 <= aligned;
        aligned_2 <= aligned_1;
        steady_q <= raw_steady;
        steady_qq <= steady_q;
        slip_q <= raw_slip;
        slip_qq <= slip_q;
        slip_qqq <= slip_qq;
        ref_run <= !ref_training ? 4'd0 : ref_run[3] ? ref_run : ref_run + 4'd1;
        ref_history <= {ref_history[2:0], ref_training};
        running_history <= {running_history[1:0], ref_run[3]};
        // One word off the training word inside a training run, with training
        // words on both sides of it: the reference sits on an eye edge
        glitch <= running_history[2] && ref_history == 4'b1011;
        all_q <= &(raw_training | probe_mask);
        run2 <= &(raw_training | probe_mask) && all_q;
    end

    assign ref_training = |(raw_match & reference);
    assign ref_sob = |(sob & reference);

    // Eight training words in a row on the reference mark a training run;
    // random data matches that about once in 2^32 cycles
    assign running = ref_run[3];

    // A start of block changes the framed words only from the cycle after
    // its own, which the framer does not read, so a new delay set by the
    // start is simply taken from the next cycle on
    assign words = framed;
    assign words_training = framed_training;
    assign data_words_training = data_training;

    // Start-of-block window. In its last cycle only the pairs that have not
    // shown the word yet are still open, so the rest is settled a cycle before.
    logic [1:0]             window = '0;
    logic [NPAIRS-1:0]      seen_0 = '0, seen_1 = '0;
    logic [NPAIRS-1:0]      found_early = '0, kept_early = '0, kept_late = '0;
    logic [NPAIRS-1:0][1:0] window_delay;
    logic                   all_found, all_kept, learn_now;

    always_comb begin
        for (int p = 0; p < NPAIRS; p++)
            window_delay[p] = seen_0[p] ? 2'd2 : seen_1[p] ? 2'd1 : 2'd0;
        all_found = &(found_early | sob);
        all_kept = &(kept_early | (kept_late & sob));
        learn_now = window == 2'd2 && (mode == ALIGN || relearn) && all_found;
    end

    // Probe state
    probe_t            probe_state = P_IDLE;
    logic [NPAIRS-1:0] probe_pair = NPAIRS'(1);
    logic              probe_high = 1'b0;
    logic              probe_low_failed = 1'b0;
    logic [2:0]        probe_wait = '0;
    logic              probe_pass = 1'b0;
    logic [6:0]        probe_value;
    logic [6:0]        probe_offset = '0;
    logic [7:0]        probe_up = '0, probe_down = '0;
    logic              probe_start, probe_return, probe_result;
    logic [6:0]        probe_centre_q = '0;
    logic [7:0]        probe_width_q = '0;
    logic [6:0]        probe_target_q = '0;
    logic [6:0]        probe_centre_up = '0, probe_centre_down = '0;
    logic              probe_at_top = 1'b0, probe_at_bottom = 1'b0;

    // Shared mover: the pairs in follow sit at position and step with it. The
    // position comparisons are a cycle old, so no step is taken in the cycle
    // after a step (cool) or after a new goal (goal_new).
    logic [6:0]        position = '0;
    logic [6:0]        position_up = 7'd1, position_down = '1;
    logic [6:0]        goal = '0;
    logic              goal_new = 1'b0;
    logic [NPAIRS-1:0] follow = '0;
    logic [NPAIRS-1:0] load = '0;
    logic              loading = 1'b0, loading_held = 1'b0;
    logic [NPAIRS-1:0] load_request = '0;
    logic              loading_next = 1'b0;
    logic              cool = 1'b0;
    logic              at_goal = 1'b1, above_goal = 1'b0;
    logic              step, step_down;
    logic [NPAIRS-1:0] stepping;
    logic [NPAIRS-1:0] above_centre = '0;
    logic              any_above = 1'b0;
    logic              centre_settled = 1'b0;
    logic [5:0]        gap_count = '0;
    logic              in_window = 1'b0;

    // Slots: a tap step is issued in phase 0 of each slot while the reference
    // is in a training run. The two words compared are the fifth and sixth after
    // the step, which leaves the IDDRX2F and the input register a cycle to
    // spare, and the slot counts only if the reference word was training from
    // one cycle before the first to one after the second. The comparisons of
    // position and next tap are two cycles old: both change only in phase 0,
    // after a broken run, which takes 8 cycles to mark again, or at the entry
    // to a sweep, after which the load holds the first step for three cycles.
    logic [1:0] slot_phase = '0;
    logic [7:0] next_tap = '0;
    logic [7:0] cursor = '0;
    logic [8:0] slot_pipe = '0;
    logic [8:0] tap_offset = '0;
    logic       tap_at_next = 1'b0, tap_near_next = 1'b0, tap_above_next = 1'b0;
    logic       slot_issue;
    logic       commit, commit_valid;

    always_comb begin
        slot_issue = 1'b0;
        step = 1'b0;
        step_down = above_goal;
        stepping = follow;
        unique case (mode)
            SWEEP:
                if (running && slot_phase == 2'd0 && !next_tap[7] && !loading && !loading_held && !loading_next) begin
                    step = !tap_at_next;
                    step_down = tap_above_next;
                    slot_issue = tap_near_next;
                end
            CENTRE: begin
                // While centring, a pair stops at its own centre. The step
                // itself goes by whether any pair was above its centre in the
                // cycle before, so after the last pair stops one more step
                // can come that moves no pair.
                stepping = follow & above_centre;
                step = lock && !cool && !goal_new && !loading && centre_settled && any_above;
                step_down = 1'b1;
            end
            SEARCH:
                step = lock && !cool && !goal_new && !loading && !at_goal && !picked;
            TRACK:
                step = lock && !cool && !goal_new && !loading && !at_goal && run2 && in_window;
            default: ;
        endcase
        commit = slot_pipe[8];
        commit_valid = commit && &ref_history;
    end

    always_ff @(posedge clk) begin
        for (int p = 0; p < NPAIRS; p++)
            above_centre[p] <= position > centre[p];
        any_above <= (follow & above_centre) != '0;
        at_goal <= position == goal;
        above_goal <= position > goal;
        tap_offset <= {2'b0, position} - {1'b0, next_tap};
        tap_at_next <= tap_offset == '0;
        tap_near_next <= tap_offset == '0 || tap_offset == 9'd1 || tap_offset == '1;
        tap_above_next <= !tap_offset[8] && tap_offset != '0;
        centre_settled <= mode == CENTRE;
        cool <= step;
        load <= load_request;
        loading <= load_request != '0;
        loading_held <= loading;

        // A step in the cycle of a load request moves nothing that counts,
        // because the load follows in the next cycle
        move <= step ? stepping : '0;
        if (step)
            direction <= {NPAIRS{step_down}};
        if (loading_next) begin
            position <= '0;
        end else if (probe_start) begin
            position <= probe_centre_q;
        end else if (step) begin
            position <= step_down ? position_down : position_up;
        end
        position_up <= position + 7'd1;
        position_down <= position - 7'd1;
    end

    assign loadn = ~load;

    // Probe of one eye edge per gap. The probed pair's centre, width and edge
    // tap are registered; the pair changes only after a result, a gap before
    // the next probe.
    logic [6:0] probe_centre;
    logic [7:0] probe_width;

    always_comb begin
        probe_centre = '0;
        probe_width = '0;
        for (int p = 0; p < NPAIRS; p++)
            if (probe_pair[p]) begin
                probe_centre |= centre[p];
                probe_width |= width[p];
            end
    end

    always_ff @(posedge clk) begin
        probe_centre_q <= probe_centre;
        probe_width_q <= probe_width;
        probe_offset <= probe_width_q[7:2] > 6'(PROBE_MAX) ? 7'(PROBE_MAX) : 7'(probe_width_q[7:2]);
        probe_centre_up <= probe_centre_q + 7'd1;
        probe_centre_down <= probe_centre_q - 7'd1;
        probe_at_top <= probe_centre_q == 7'd127;
        probe_at_bottom <= probe_centre_q == 7'd0;
        probe_up <= {1'b0, probe_centre_q} + {1'b0, probe_offset};
        probe_down <= {1'b0, probe_centre_q} - {1'b0, probe_offset};
        if (probe_high)
            probe_target_q <= probe_up[7] ? 7'd127 : probe_up[6:0];
        else
            probe_target_q <= probe_down[7] ? 7'd0 : probe_down[6:0];
        probe_pass <= |(raw_steady & raw_match & probe_pair);
        probe_mask <= mode == TRACK && probe_state != P_IDLE ? probe_pair : '0;
        in_window <= gap_count < 6'(MOVE_WINDOW - 1);
    end

    always_comb begin
        // Out to the edge, back to the centre, or to a centre moved by one
        // tap once both edges are known
        probe_start = 1'b0;
        probe_return = 1'b0;
        probe_result = 1'b0;
        probe_value = probe_centre_q;
        if (mode == TRACK && lock) begin
            unique case (probe_state)
                P_IDLE:
                    probe_start = run2 && gap_count == '0 && probe_width_q >= 8'(MIN_EYE);
                P_OUT, P_WAIT:
                    if (!run2 || !in_window) begin
                        probe_return = 1'b1;
                    end else if (probe_state == P_WAIT && probe_wait == 3'd6) begin
                        probe_return = 1'b1;
                        probe_result = 1'b1;
                        if (probe_high && probe_low_failed && probe_pass && !probe_at_top)
                            probe_value = probe_centre_up;
                        else if (probe_high && !probe_low_failed && !probe_pass && !probe_at_bottom)
                            probe_value = probe_centre_down;
                    end
                default: ;
            endcase
        end
    end

    // Eye memory and scan
    logic            scan_start = 1'b0;
    logic            scan_failed = 1'b0;
    logic            eye_valid, eye_last;
    logic [1:0]      eye_group;
    logic [2:0][6:0] eye_centre;
    logic [2:0][7:0] eye_width;
    logic [2:0][1:0] eye_slip;
    logic [2:0]      eye_short;
    logic            group_failed;

    link_eye #(.NPAIRS(NPAIRS), .MIN_EYE(MIN_EYE)) u_eye (
        .clk(clk),
        .write(commit_valid && mode == SWEEP), .write_tap(cursor[6:0]),
        .write_pass(steady_qq & swept), .write_slip(slip_qq),
        .scan_start(scan_start), .scan_pairs(swept),
        .result_valid(eye_valid), .result_last(eye_last), .result_group(eye_group),
        .result_centre(eye_centre), .result_width(eye_width), .result_slip(eye_slip),
        .result_short(eye_short));

    always_comb begin
        group_failed = 1'b0;
        for (int p = 0; p < NPAIRS; p++)
            if (eye_group == 2'(p / 3) && swept[p] && eye_short[p % 3])
                group_failed = 1'b1;
    end

    // Control
    logic [NPAIRS-1:0][2:0] other_count = '0;
    logic [NPAIRS-1:0][4:0] steady_count = '0;
    logic                   watchdog_hit = 1'b0;
    logic                   centre_done = 1'b0;
    logic                   dwell_hit = 1'b0;
    logic [2:0]             armed = '0;
    logic                   start_q = 1'b0;
    logic                   realigned = 1'b0;
    logic                   restarted = 1'b0;
    logic [3:0]             cause_q = '0;
    logic [NPAIRS-1:0]      search_hit;

    always_comb
        for (int p = 0; p < NPAIRS; p++)
            search_hit[p] = steady_count[p][4];

    always_ff @(posedge clk) begin
        load_request <= '0;
        loading_next <= 1'b0;
        start_q <= 1'b0;
        scan_start <= 1'b0;
        goal_new <= 1'b0;
        realigned <= 1'b0;
        restarted <= 1'b0;
        if (restarted)
            restarts <= restarts + 8'd1;
        if (realigned) begin
            realigns <= realigns + 8'd1;
            if (mode == TRACK)
                relearn <= 1'b1;
        end

        // Comparisons a cycle ahead of their use: the timers only need to be
        // roughly on time
        watchdog_hit <= quiet == 18'(WATCHDOG - 2);
        centre_done <= mode == CENTRE && centre_settled && !cool && stepping == '0 && !centre_done;
        dwell_hit <= quiet == 18'(SEARCH_DWELL - 2);
        home_next <= home + 7'(HOME_STEP);

        // The lowest pair that has been steady for 16 cycles, a cycle later
        pick <= lowest(search_hit);
        picked <= mode == SEARCH && search_hit != '0 && !picked;
        any_hit <= search_hit != '0;

        // Training-run bookkeeping
        if (mode == TRACK || mode == ALIGN)
            gap_count <= run2 ? (gap_count == 6'd63 ? gap_count : gap_count + 6'd1) : '0;
        if (mode != SEARCH && ((mode == SWEEP || mode == SCAN || mode == CENTRE) ? running : run2))
            quiet <= '0;
        else if (quiet != 18'(WATCHDOG - 1))
            quiet <= quiet + 18'd1;

        if (!lock) begin
            // Training that is not complete starts again after the next lock
            if (mode != TRACK)
                mode <= OFF;
            window <= '0;
            armed <= '0;
        end else begin
            unique case (mode)
                OFF: begin
                    mode <= SEARCH;
                    load_request <= '1;
                    loading_next <= 1'b1;
                    follow <= '1;
                    goal <= next_home ? home_next : '0;
                    goal_new <= 1'b1;
                    home <= next_home ? home_next : '0;
                    next_home <= 1'b0;
                    steady_count <= '0;
                    quiet <= '0;
                end

                // A pair that shows the same training word for 16 cycles at
                // the search tap becomes the reference; nothing counts while
                // the pairs move to a new search tap. The count and the pick
                // run three cycles behind the words, so the word kept is the
                // one three cycles back, the 16th steady one.
                SEARCH: begin
                    for (int p = 0; p < NPAIRS; p++) begin
                        steady_count[p] <= !steady_q[p] || !at_goal ? '0 : steady_count[p][4] ? steady_count[p] : steady_count[p] + 5'd1;
                        if (picked && pick[p])
                            slip[p] <= slip_qqq[p];
                    end
                    if (picked) begin
                        reference <= pick;
                        swept <= ~pick;
                        follow <= ~pick;
                        load_request <= ~pick;
                        loading_next <= 1'b1;
                        phase_b <= 1'b0;
                        mode <= SWEEP;
                        quiet <= '0;
                    end else if (dwell_hit && !any_hit) begin
                        // Pairs a whole bit apart share their edges, so every
                        // pair may sit on one at this tap: try another
                        home <= home_next;
                        goal <= home_next;
                        goal_new <= 1'b1;
                        steady_count <= '0;
                        quiet <= '0;
                    end
                end

                SWEEP: begin
                    // A reference that shows two glitches in one sweep sits on
                    // an edge: search again from the next search tap
                    if (glitch)
                        glitches <= glitches + 2'd1;
                    if (glitch && glitches == 2'd1) begin
                        mode <= OFF;
                        next_home <= 1'b1;
                        restarted <= 1'b1;
                    end
                    if (running)
                        slot_phase <= slot_phase + 2'd1;
                    else
                        slot_phase <= '0;
                    slot_pipe <= {slot_pipe[7:0], slot_issue};
                    if (slot_issue)
                        next_tap <= next_tap + 8'd1;

                    if (commit && !commit_valid) begin
                        slot_pipe <= '0;
                        next_tap <= cursor;
                    end else if (commit_valid) begin
                        cursor <= cursor + 8'd1;
                    end

                    if (cursor[7]) begin
                        scan_start <= 1'b1;
                        mode <= SCAN;
                    end
                end

                // Each pair's centre, width and word come from the eye scan, a
                // group of three pairs at a time
                SCAN: begin
                    for (int p = 0; p < NPAIRS; p++)
                        if (eye_valid && eye_group == 2'(p / 3) && swept[p]) begin
                            centre[p] <= eye_centre[p % 3];
                            width[p] <= eye_width[p % 3];
                            slip[p] <= eye_slip[p % 3];
                        end
                    if (eye_valid)
                        scan_failed <= scan_failed || group_failed;
                    if (eye_last) begin
                        mode <= scan_failed || group_failed ? OFF : CENTRE;
                        restarted <= scan_failed || group_failed;
                    end
                end

                // Step the swept pairs down together, each stopping at its centre
                CENTRE:
                    if (centre_done) begin
                        if (!phase_b) begin
                            // The lowest centred pair guards the sweep of the old reference
                            reference <= lowest(swept);
                            swept <= reference;
                            follow <= reference;
                            load_request <= reference;
                            loading_next <= 1'b1;
                            phase_b <= 1'b1;
                            mode <= SWEEP;
                        end else begin
                            mode <= ALIGN;
                            swept <= '0;
                            follow <= '0;
                        end
                    end

                default: ;
            endcase

            // Every entry to a sweep starts from tap 0
            if ((mode == SEARCH && picked) || mode == CENTRE) begin
                slot_phase <= '0;
                slot_pipe <= '0;
                next_tap <= '0;
                cursor <= '0;
                scan_failed <= 1'b0;
                glitches <= '0;
            end

            // Training lost: no run for the watchdog period
            if (mode != SEARCH && mode != OFF && watchdog_hit) begin
                mode <= OFF;
                trained_q <= 1'b0;
                relearn <= 1'b0;
                restarted <= 1'b1;
            end

            // Starts seen by the reference while untrained
            if (mode == SWEEP || mode == SCAN || mode == CENTRE) begin
                if (running)
                    armed <= 3'd4;
                else if (armed != '0)
                    armed <= armed - 3'd1;
                if (armed != '0 && ref_sob) begin
                    armed <= '0;
                    start_q <= 1'b1;
                    cause_q <= 4'd15;
                end
            end

            // Word boundary check in every run once all pairs are centred
            if (mode == ALIGN || mode == TRACK) begin
                for (int p = 0; p < NPAIRS; p++) begin
                    if (run2 && !probe_mask[p] && raw_steady[p] && !raw_match[p]) begin
                        other_count[p] <= other_count[p] + 3'd1;
                        if (other_count[p] == 3'd3) begin
                            slip[p] <= raw_slip[p];
                            other_count[p] <= '0;
                            realigned <= 1'b1;
                        end
                    end else begin
                        other_count[p] <= '0;
                    end
                end

                // Start of block: collect for three cycles from the first pair
                if (run2 && gap_count >= 6'd8)
                    armed <= 3'd4;
                else if (armed != '0)
                    armed <= armed - 3'd1;
                unique case (window)
                    2'd0:
                        if (armed != '0 && any_sob) begin
                            armed <= '0;
                            seen_0 <= sob;
                            window <= 2'd1;
                        end
                    2'd1: begin
                        seen_1 <= sob & ~seen_0;
                        window <= 2'd2;
                        for (int p = 0; p < NPAIRS; p++) begin
                            found_early[p] <= seen_0[p] || sob[p];
                            kept_early[p] <= seen_0[p] ? delay[p] == 2'd2 : sob[p] && delay[p] == 2'd1;
                            kept_late[p] <= !seen_0[p] && !sob[p] && delay[p] == 2'd0;
                        end
                    end
                    default: begin
                        window <= '0;
                        start_q <= 1'b1;
                        if (mode == ALIGN) begin
                            cause_q <= learn_now ? 4'd0 : 4'd15;
                            if (learn_now) begin
                                delay <= window_delay;
                                trained_q <= 1'b1;
                                mode <= TRACK;
                            end
                        end else if (relearn) begin
                            cause_q <= MISS_CAUSE;
                            if (learn_now) begin
                                delay <= window_delay;
                                relearn <= 1'b0;
                            end
                        end else begin
                            cause_q <= all_kept ? 4'd0 : MISS_CAUSE;
                        end
                    end
                endcase
            end

            // Eye edge probe, low edge in one gap and high edge in the next
            if (mode == TRACK) begin
                unique case (probe_state)
                    P_IDLE:
                        if (probe_start) begin
                            goal <= probe_target_q;
                            goal_new <= 1'b1;
                            follow <= probe_pair;
                            probe_state <= P_OUT;
                        end
                    P_OUT:
                        if (probe_return) begin
                            goal <= probe_value;
                            goal_new <= 1'b1;
                            probe_state <= P_BACK;
                        end else if (at_goal && !cool && !goal_new) begin
                            probe_wait <= '0;
                            probe_state <= P_WAIT;
                        end
                    P_WAIT:
                        if (probe_return) begin
                            goal <= probe_value;
                            goal_new <= 1'b1;
                            probe_state <= P_BACK;
                        end else begin
                            probe_wait <= probe_wait + 3'd1;
                        end
                    default:
                        if (at_goal && !cool && !goal_new) begin
                            follow <= '0;
                            probe_state <= P_IDLE;
                        end
                endcase
                if (probe_result && !probe_high) begin
                    probe_low_failed <= !probe_pass;
                    probe_high <= 1'b1;
                end else if (probe_result) begin
                    probe_high <= 1'b0;
                    probe_pair <= {probe_pair[NPAIRS-2:0], probe_pair[NPAIRS-1]};
                end
                for (int p = 0; p < NPAIRS; p++)
                    if (probe_result && probe_pair[p])
                        centre[p] <= probe_value;
            end else begin
                probe_state <= P_IDLE;
                probe_high <= 1'b0;
            end
        end
    end

    assign start = start_q;
    assign start_cause = cause_q;
    assign trained = trained_q;

    // Status
    assign mode_out = mode;
    assign realign_count = realigns;
    assign restart_count = restarts;
    assign centre_out = centre;
    assign width_out = width;
    assign slip_out = slip;
    assign delay_out = delay;
endmodule
