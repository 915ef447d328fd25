// History and counting stage of one polarization. Rotations, predicted
// quadrant bits and in-quadrant error flags pass a 512-cycle history, so
// that every slip is declared before its first symbol leaves it. The counting
// stage then applies the queued slips at their k0 to get the rotation h(k) as
// finally decided, counts bits and errors per tributary and sets the sync-lost
// flags. At the block's last symbol it hands the block's counts over, and a
// queued slip of a block it has finished is dropped.
module block_counter (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 ce,
  input  chain_pkg::mode_t     modes [chain_pkg::TAGS],
  input  chain_pkg::marks_t    in_marks,
  input  logic [2:0]           in_active,
  input  logic [1:0]           in_rotation [3],
  input  logic [1:0]           in_predicted [3],
  input  logic [2:0]           in_inner_counted [2],
  input  logic [2:0]           in_inner_error [2],
  input  logic [1:0]           in_h0,
  input  logic                 slip_valid,
  input  chain_pkg::tag_t      slip_tag,
  input  logic [15:0]          slip_start,
  input  logic [1:0]           slip_step,
  output logic                 commit,
  output chain_pkg::tag_t      commit_tag,
  output logic [16:0]          bits [4],
  output logic [16:0]          errors [4],
  output logic [3:0]           sync_lost,
  output logic [1:0]           h_end,
  output logic [1:0]           h0_end,
  output logic [5:0]           slip_count,
  output logic                 slip_queue_full,
  input  logic                 log_pop,
  output logic [17:0]          log_head,
  output logic                 log_available
);

  import chain_pkg::*;

  localparam int DEPTH = 512;
  localparam int SYNC_RUN_ERRORS = 256;

  // History
  logic [35:0] history_in, history_out;
  logic [8:0]  history_address;
  logic [9:0]  history_filled;
  logic        history_ready;

  always_comb begin
    // the lanes' valid bits 2:1 are left out: their flags are already clear
    history_in = {1'b0, in_h0, in_marks.valid[0], in_marks.first, in_marks.last, in_marks.tag, 27'(0)};
    for (int l = 0; l < 3; l++)
      history_in[9*l +: 9] = {in_rotation[l], in_predicted[l], in_inner_error[0][l], in_inner_error[1][l],
                              in_active[l], in_inner_counted[0][l], in_inner_counted[1][l]};
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      history_address <= '0;
      history_filled <= '0;
      history_ready <= 1'b0;
    end else if (ce) begin
      history_address <= history_address + 9'd1;
      if (history_filled != 10'(DEPTH)) history_filled <= history_filled + 10'd1;
      // the same as history_filled == DEPTH, as a flag
      if (history_filled == 10'(DEPTH - 1)) history_ready <= 1'b1;
    end
  end

  chain_ram #(.WIDTH(36), .ADDRESS_BITS(9), .BLOCK(1'b1), .OUTPUT_REGISTER(1'b1)) history (
    .clk, .ce,
    .write(1'b1), .write_address(history_address), .write_data(history_in),
    .read_address(history_address - 9'(DEPTH - 2)), .read_data(history_out)
  );

  // Slip queue from the detector
  logic [20:0] queue_head;
  logic        queue_available, queue_pop;

  slip_fifo #(.WIDTH(21), .ADDRESS_BITS(6)) slip_queue (
    .clk, .rst,
    .push(ce && slip_valid), .push_data({slip_tag, slip_start, slip_step}),
    .pop(ce && queue_pop), .head(queue_head),
    .available(queue_available), .full(slip_queue_full)
  );

  // Counting stage
  marks_t      marks;
  logic [1:0]  h0;
  logic [1:0]  rotation [3];
  logic        predicted_t0 [3], predicted_t1 [3], error_t2 [3], error_t3 [3];
  logic        counted_q [3], counted_t2 [3], counted_t3 [3];
  mode_t       mode;

  always_comb begin
    marks = NO_MARKS;
    if (history_ready) begin
      marks.valid = {2'b00, history_out[32]};
      marks.first = history_out[31];
      marks.last = history_out[30];
      marks.tag = history_out[29:27];
    end
    h0 = history_out[34:33];
    for (int l = 0; l < 3; l++) begin
      {rotation[l], predicted_t0[l], predicted_t1[l], error_t2[l], error_t3[l],
       counted_q[l], counted_t2[l], counted_t3[l]} = history_out[9*l +: 9];
      if (!history_ready) begin
        counted_q[l] = 1'b0;
        counted_t2[l] = 1'b0;
        counted_t3[l] = 1'b0;
      end
    end
    mode = modes[marks.tag];
  end

  logic [15:0] next_index, index0;
  assign index0 = marks.first ? 16'd0 : next_index;

  logic        started;
  logic [1:0]  rotation_in_force, previous_excess;
  logic [16:0] bit_count [4], error_count [4];
  logic [8:0]  run_errors [4];
  logic [3:0]  lost;
  logic [5:0]  applied;

  logic        started_next;
  logic [1:0]  rotation_next, excess_next;
  logic [16:0] bit_count_next [4], error_count_next [4];
  logic [8:0]  run_errors_next [4];
  logic [3:0]  lost_next;
  logic [5:0]  applied_next;
  logic        applied_slip;
  logic [2:0]  tributary_counted [4], tributary_error [4];

  // Next slip, held a cycle after the queue; slips of a block are at least
  // 16 symbols apart, so the held copy is current whenever it can match. Its
  // index is compared a cycle ahead, with the index the next cycle's lanes
  // will have, so that only the flags remain for the counting stage.
  logic [2:0]  slip_here;
  tag_t        slip_block;
  logic [1:0]  step;
  logic        slip_ready;
  logic [15:0] coming_index;
  logic [TAGS-1:0] finished;
  logic        stale;

  assign coming_index = marks.valid[0] ? index0 + 16'd3 : next_index;

  // The slip's index matches lane l of the next cycle when it lies l past
  // coming_index, which is 3 when a block starts here, next_index + 3 when
  // this cycle carries symbols and next_index otherwise. The distance from
  // next_index is formed off the marks, so the marks only select.
  logic [15:0] slip_distance;
  assign slip_distance = queue_head[17:2] - next_index;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      slip_ready <= 1'b0;
      slip_block <= '0;
      step <= '0;
      slip_here <= '0;
    end else if (ce) begin
      slip_ready <= queue_available && !queue_pop;
      slip_block <= queue_head[20:18];
      step <= queue_head[1:0];
      for (int l = 0; l < 3; l++) begin
        if (marks.valid[0] && marks.first) slip_here[l] <= queue_head[17:2] == 16'(3 + l);
        else if (marks.valid[0]) slip_here[l] <= slip_distance == 16'(3 + l);
        else slip_here[l] <= slip_distance == 16'(l);
      end
    end
  end

  always_comb begin
    logic [1:0]  excess, value;
    excess = '0;
    value = '0;
    started_next = marks.first ? 1'b0 : started;
    rotation_next = rotation_in_force;
    excess_next = marks.first ? 2'd0 : previous_excess;
    applied_slip = 1'b0;

    for (int l = 0; l < 3; l++) begin
      tributary_counted[0][l] = counted_q[l];
      tributary_counted[1][l] = counted_q[l];
      tributary_counted[2][l] = counted_t2[l];
      tributary_counted[3][l] = counted_t3[l];
      tributary_error[0][l] = 1'b0;
      tributary_error[1][l] = 1'b0;
      tributary_error[2][l] = counted_t2[l] && error_t2[l];
      tributary_error[3][l] = counted_t3[l] && error_t3[l];

      if (counted_q[l]) begin
        if (!started_next) begin
          started_next = 1'b1;
          rotation_next = h0;
        end
        // no slip falls in a block's first cycle (k0 > kq >= 30)
        if (slip_ready && slip_block == marks.tag && !marks.first && slip_here[l]) begin
          rotation_next = rotation_next + step;
          applied_slip = 1'b1;
        end
        excess = rotation[l] - rotation_next;
        if (mode.differential) value = gray_decode(predicted_t0[l], predicted_t1[l]) + excess - excess_next;
        else value = gray_decode(predicted_t0[l], predicted_t1[l]) + excess;
        excess_next = excess;
        tributary_error[0][l] = gray_bits(value) [1] != predicted_t0[l];
        tributary_error[1][l] = gray_bits(value) [0] != predicted_t1[l];
      end
    end

  end

  // Stage 2: counts and sync-lost runs from the registered error flags
  marks_t     marks_2;
  logic [2:0] counted_2 [4], error_2 [4];
  logic [1:0] h0_2, rotation_2;
  logic       started_2;
  logic       applied_2;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      marks_2 <= NO_MARKS;
      for (int t = 0; t < 4; t++) begin
        counted_2[t] <= '0;
        error_2[t] <= '0;
      end
      h0_2 <= '0;
      rotation_2 <= '0;
      started_2 <= 1'b0;
      applied_2 <= 1'b0;
    end else if (ce) begin
      marks_2 <= marks;
      counted_2 <= tributary_counted;
      error_2 <= tributary_error;
      h0_2 <= h0;
      rotation_2 <= rotation_next;
      started_2 <= started_next;
      applied_2 <= applied_slip;
    end
  end

  assign applied_next = (marks_2.first ? 6'd0 : applied) + 6'(applied_2);

  // Flags of the registered counts: the run ends c bits from now, the run
  // goes over 256 errors with e more
  logic [3:1] run_end_near [4];
  logic [3:0] run_errors_over [4];

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      for (int c = 1; c <= 3; c++) run_end_near[t][c] = bit_count[t][9:0] == 10'(1024 - c);
      for (int e = 0; e <= 3; e++) run_errors_over[t][e] = 10'(run_errors[t]) + 10'(e) > 10'(SYNC_RUN_ERRORS);
    end
  end

  always_comb begin
    // Counts and sync-lost runs: aligned runs of 1,024 counted bits. A run
    // boundary falls at most once in a cycle; the errors up to it close the
    // old run, those after it open the new one.
    for (int t = 0; t < 4; t++) begin
      logic [1:0] position [3];
      logic [1:0] errors_to [3];
      logic       boundary;
      logic [1:0] errors_before, errors_after;
      logic       over [4];
      boundary = 1'b0;
      errors_after = '0;
      for (int l = 0; l < 3; l++) begin
        position[l] = 2'($countones(counted_2[t] & 3'((1 << (l + 1)) - 1)));
        errors_to[l] = 2'($countones(counted_2[t] & error_2[t] & 3'((1 << (l + 1)) - 1)));
      end
      errors_before = errors_to[2];
      // the run ends on the lane that brings the count to a multiple of 1,024
      for (int l = 2; l >= 0; l--) begin
        if (!marks_2.first && counted_2[t][l] && position[l] != 2'd0 && run_end_near[t][position[l]]) begin
          boundary = 1'b1;
          errors_before = errors_to[l];
          errors_after = errors_to[2] - errors_to[l];
        end
      end
      for (int e = 0; e <= 3; e++) over[e] = !marks_2.first && run_errors_over[t][e];
      lost_next[t] = (!marks_2.first && lost[t]) || over[errors_before];
      run_errors_next[t] = boundary ? 9'(errors_after) : (marks_2.first ? 9'd0 : run_errors[t]) + 9'(errors_before);
      error_count_next[t] = error_count[t] + 17'(errors_to[2]);
      bit_count_next[t] = bit_count[t] + 17'(position[2]);
    end
  end

  // Stale slips. A tag is finished from its block's last symbol here until
  // the next block with that tag enters, before any slip of that block can
  // be queued. A slip still queued for a finished tag is popped from the
  // held copy, one every two cycles, so that no later block waits behind it.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      finished <= '0;
    end else if (ce) begin
      if (marks.last) finished[marks.tag] <= 1'b1;
      if (in_marks.first) finished[in_marks.tag] <= 1'b0;
    end
  end

  assign stale = slip_ready && finished[slip_block];
  assign queue_pop = applied_slip || stale;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      next_index <= '0;
      started <= 1'b0;
      rotation_in_force <= '0;
      previous_excess <= '0;
      applied <= '0;
      lost <= '0;
      for (int t = 0; t < 4; t++) run_errors[t] <= '0;
      commit <= 1'b0;
      commit_tag <= '0;
      sync_lost <= '0;
      h_end <= '0;
      h0_end <= '0;
      slip_count <= '0;
      for (int t = 0; t < 4; t++) begin
        bits[t] <= '0;
        errors[t] <= '0;
      end
    end else if (ce) begin
      next_index <= coming_index;
      started <= started_next;
      rotation_in_force <= rotation_next;
      previous_excess <= excess_next;
      // restarted after each block end, so an empty void block counts none
      applied <= marks_2.last ? 6'd0 : applied_next;
      lost <= lost_next;
      run_errors <= run_errors_next;

      commit <= marks_2.last;
      if (marks_2.last) begin
        commit_tag <= marks_2.tag;
        bits <= bit_count_next;
        errors <= error_count_next;
        sync_lost <= lost_next;
        h_end <= started_2 ? rotation_2 : h0_2;
        slip_count <= applied_next;
        h0_end <= h0_2;
      end
    end
  end

  // The counts start from zero at a block's first cycle: they are cleared on
  // the cycle before, when the first cycle is one stage earlier, by the
  // flip-flops' synchronous reset, which keeps a zero select off the adders
  always_ff @(posedge clk) begin
    if (ce) begin
      for (int t = 0; t < 4; t++) begin
        if (marks.first) begin
          bit_count[t] <= '0;
          error_count[t] <= '0;
        end else begin
          bit_count[t] <= bit_count_next[t];
          error_count[t] <= error_count_next[t];
        end
      end
    end
  end

  // Applied slips, in order, for the result records (written a cycle later,
  // which keeps the match logic off the LUT RAM's write enable)
  logic [17:0] log_in;
  always_ff @(posedge clk) begin
    if (ce) log_in <= {queue_head[1:0], queue_head[17:2]};
  end

  slip_fifo #(.WIDTH(18), .ADDRESS_BITS(6)) slip_log (
    .clk, .rst,
    .push(ce && applied_2), .push_data(log_in),
    .pop(log_pop), .head(log_head),
    .available(log_available), .full()
  );

endmodule
