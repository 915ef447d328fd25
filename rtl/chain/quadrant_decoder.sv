// Decoder and PRBS checkers of one polarization. Differential mode decodes the
// quadrant bits from successive absolute quadrants and feeds one pair of
// quadrant checkers; kq is the first symbol, once both have locked, whose two
// bits both checkers confirm. Non-differential mode feeds four pairs, one per
// rotation h, and the first pair to lock both checkers (smallest h on a tie)
// fixes kq and h0. From kq on, the winning pair's predictions give the
// expected quadrant Qe and the rotation r = Qa - Qe of every symbol.
//
// Stages: the checker inputs are formed and registered, the checkers run and
// their lock events are registered, the lock search finds kq and the winner,
// and the last stage forms Qe and r. Latency 4 cycles.
module quadrant_decoder (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 ce,
  input  chain_pkg::mode_t     modes [chain_pkg::TAGS],
  input  chain_pkg::marks_t    in_marks,
  input  logic [1:0]           in_quadrant [3],
  input  logic                 in_inner_i [3],
  input  logic                 in_inner_q [3],
  output chain_pkg::marks_t    out_marks,
  output logic [2:0]           out_active,
  output logic [1:0]           out_rotation [3],
  output logic [1:0]           out_predicted [3],
  output logic [2:0]           out_inner_counted [2],
  output logic [2:0]           out_inner_error [2],
  output logic [1:0]           out_h0,
  output logic [3:0]           out_locked
);

  import chain_pkg::*;

  // Stage 1: checker inputs. Quadrant bits are the differential values, or
  // Qa - h for each rotation; a checker's register is full once the bit index
  // reaches its degree (differential quadrant bits count from symbol 1). The
  // symbol index is held at 63 from there on, above every degree.
  logic [5:0]  next_index;
  logic [1:0]  previous_quadrant;
  marks_t      marks_1;
  mode_t       mode_1;
  logic [1:0]  quadrant_1 [3];
  logic [2:0]  quadrant_valid [4], quadrant_t0 [4], quadrant_t1 [4];
  logic [2:0]  inner_valid, inner_t2, inner_t3;
  logic [2:0]  full_15, full_20, full_23, full_31;

  logic [5:0]  index0;
  mode_t       mode;
  logic [2:0]  quadrant_valid_next [4], quadrant_t0_next [4], quadrant_t1_next [4];
  logic [2:0]  full_15_next, full_20_next, full_23_next, full_31_next;

  always_comb begin
    mode = modes[in_marks.tag];
    index0 = in_marks.first ? 6'd0 : next_index;
    for (int l = 0; l < 3; l++) begin
      logic [6:0] index_l, first_bit;
      index_l = 7'(index0) + 7'(l);
      first_bit = mode.differential ? 7'd1 : 7'd0;
      full_15_next[l] = index_l >= 7'd15 + first_bit;
      full_20_next[l] = index_l >= 7'd20 + first_bit;
      full_23_next[l] = index_l >= 7'd23;
      full_31_next[l] = index_l >= 7'd31;
      for (int p = 0; p < 4; p++) begin
        logic [1:0] value, bits;
        if (mode.differential)
          value = in_quadrant[l] - ((l == 0) ? previous_quadrant : in_quadrant[(l + 2) % 3]);
        else
          value = in_quadrant[l] - 2'(p);
        bits = gray_bits(value);
        quadrant_t0_next[p][l] = bits[1];
        quadrant_t1_next[p][l] = bits[0];
        if (mode.differential)
          quadrant_valid_next[p][l] = (p == 0) && in_marks.valid[l] && (index_l != 7'd0);
        else
          quadrant_valid_next[p][l] = in_marks.valid[l];
      end
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      next_index <= '0;
      previous_quadrant <= '0;
      marks_1 <= NO_MARKS;
      mode_1 <= '0;
      for (int p = 0; p < 4; p++) quadrant_valid[p] <= '0;
      inner_valid <= '0;
    end else if (ce) begin
      if (in_marks.valid[0]) begin
        next_index <= (index0 >= 6'd60) ? 6'd63 : index0 + 6'd3;
        previous_quadrant <= in_marks.valid[2] ? in_quadrant[2] : in_marks.valid[1] ? in_quadrant[1] : in_quadrant[0];
      end
      marks_1 <= in_marks;
      mode_1 <= mode;
      quadrant_valid <= quadrant_valid_next;
      for (int l = 0; l < 3; l++) inner_valid[l] <= in_marks.valid[l] && mode.qam16;
    end
  end

  always_ff @(posedge clk) begin
    if (ce) begin
      full_15 <= full_15_next;
      full_20 <= full_20_next;
      full_23 <= full_23_next;
      full_31 <= full_31_next;
      quadrant_t0 <= quadrant_t0_next;
      quadrant_t1 <= quadrant_t1_next;
      quadrant_1 <= in_quadrant;
      for (int l = 0; l < 3; l++) begin
        inner_t2[l] <= in_inner_i[l];
        inner_t3[l] <= in_inner_q[l];
      end
    end
  end

  // Checkers: t0 PRBS15, t1 PRBS20 per rotation, and t2 PRBS23, t3 PRBS31
  logic [2:0] predicted_t0 [4], predicted_t1 [4], locks_t0 [4], locks_t1 [4];
  logic [2:0] was_locked_t0 [4], was_locked_t1 [4];
  logic       locked_t0 [4], locked_t1 [4];
  logic [2:0] predicted_t2, predicted_t3, was_locked_t2, was_locked_t3, locks_t2, locks_t3;
  logic       locked_t2, locked_t3;

  for (genvar p = 0; p < 4; p++) begin : rotation_pair
    prbs_checker #(.DEGREE(15), .TAP(14)) checker_t0 (
      .clk, .rst, .ce, .restart(marks_1.first), .advance(marks_1.valid[0]),
      .bit_valid(quadrant_valid[p]), .full(full_15), .received(quadrant_t0[p]),
      .predicted(predicted_t0[p]), .was_locked(was_locked_t0[p]), .locks_now(locks_t0[p]), .locked(locked_t0[p])
    );
    prbs_checker #(.DEGREE(20), .TAP(3)) checker_t1 (
      .clk, .rst, .ce, .restart(marks_1.first), .advance(marks_1.valid[0]),
      .bit_valid(quadrant_valid[p]), .full(full_20), .received(quadrant_t1[p]),
      .predicted(predicted_t1[p]), .was_locked(was_locked_t1[p]), .locks_now(locks_t1[p]), .locked(locked_t1[p])
    );
  end

  prbs_checker #(.DEGREE(23), .TAP(18)) checker_t2 (
    .clk, .rst, .ce, .restart(marks_1.first), .advance(marks_1.valid[0]),
    .bit_valid(inner_valid), .full(full_23), .received(inner_t2),
    .predicted(predicted_t2), .was_locked(was_locked_t2), .locks_now(locks_t2), .locked(locked_t2)
  );

  prbs_checker #(.DEGREE(31), .TAP(28)) checker_t3 (
    .clk, .rst, .ce, .restart(marks_1.first), .advance(marks_1.valid[0]),
    .bit_valid(inner_valid), .full(full_31), .received(inner_t3),
    .predicted(predicted_t3), .was_locked(was_locked_t3), .locks_now(locks_t3), .locked(locked_t3)
  );

  // Stage 2: lock state of each quadrant checker after each lane
  marks_t     marks_2;
  mode_t      mode_2;
  logic [1:0] quadrant_2 [3];
  logic [2:0] pair_locked [4];
  logic [2:0] predicted_t0_2 [4], predicted_t1_2 [4];
  logic [2:0] inner_counted_2 [2], inner_error_2 [2];
  logic [1:0] inner_locked_2;

  logic [2:0] pair_locked_next [4];

  // A pair can give kq on a lane once both checkers have locked; in
  // differential mode both must also confirm that lane's bit (the one locking
  // on it by the match that completes its run, a locked one by predicting it)
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      logic t0, t1, confirm_t0, confirm_t1;
      t0 = locked_t0[p] && !marks_1.first;
      t1 = locked_t1[p] && !marks_1.first;
      for (int l = 0; l < 3; l++) begin
        t0 = t0 || locks_t0[p][l];
        t1 = t1 || locks_t1[p][l];
        confirm_t0 = locks_t0[p][l] || (was_locked_t0[p][l] && predicted_t0[p][l] == quadrant_t0[p][l]);
        confirm_t1 = locks_t1[p][l] || (was_locked_t1[p][l] && predicted_t1[p][l] == quadrant_t1[p][l]);
        pair_locked_next[p][l] = t0 && t1 && (p == 0 || !mode_1.differential)
                                && (!mode_1.differential || (confirm_t0 && confirm_t1));
      end
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      marks_2 <= NO_MARKS;
      mode_2 <= '0;
      for (int p = 0; p < 4; p++) pair_locked[p] <= '0;
      for (int t = 0; t < 2; t++) begin
        inner_counted_2[t] <= '0;
        inner_error_2[t] <= '0;
      end
      inner_locked_2 <= '0;
    end else if (ce) begin
      marks_2 <= marks_1;
      mode_2 <= mode_1;
      pair_locked <= pair_locked_next;
      inner_counted_2[0] <= was_locked_t2 & inner_valid;
      inner_counted_2[1] <= was_locked_t3 & inner_valid;
      inner_error_2[0] <= was_locked_t2 & inner_valid & (predicted_t2 ^ inner_t2);
      inner_error_2[1] <= was_locked_t3 & inner_valid & (predicted_t3 ^ inner_t3);
      inner_locked_2 <= {(locked_t3 && !marks_1.first) || (|locks_t3), (locked_t2 && !marks_1.first) || (|locks_t2)};
    end
  end

  always_ff @(posedge clk) begin
    if (ce) begin
      quadrant_2 <= quadrant_1;
      predicted_t0_2 <= predicted_t0;
      predicted_t1_2 <= predicted_t1;
    end
  end

  // Stage 3: kq is the first lane where a pair is fully locked; the winner is
  // the smallest such pair
  logic       found, found_next;
  logic [1:0] winner, winner_next;
  logic [2:0] active_next, at_lock_next;
  logic [1:0] lane_winner_next [3];

  always_comb begin
    found_next = marks_2.first ? 1'b0 : found;
    winner_next = marks_2.first ? 2'd0 : winner;
    for (int l = 0; l < 3; l++) begin
      active_next[l] = found_next && marks_2.valid[l];
      at_lock_next[l] = 1'b0;
      lane_winner_next[l] = winner_next;
      if (!found_next && marks_2.valid[l]) begin
        for (int p = 3; p >= 0; p--) begin
          if (pair_locked[p][l]) begin
            winner_next = 2'(p);
            at_lock_next[l] = 1'b1;
          end
        end
        if (at_lock_next[l]) found_next = 1'b1;
      end
    end
  end

  marks_t     marks_3;
  mode_t      mode_3;
  logic [1:0] quadrant_3 [3];
  logic [2:0] active_3, at_lock_3;
  logic [1:0] predicted_3 [3];
  logic [1:0] winner_3;
  logic       found_3;
  logic [2:0] inner_counted_3 [2], inner_error_3 [2];
  logic [1:0] inner_locked_3;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      found <= 1'b0;
      winner <= '0;
      marks_3 <= NO_MARKS;
      mode_3 <= '0;
      active_3 <= '0;
      at_lock_3 <= '0;
      winner_3 <= '0;
      found_3 <= 1'b0;
      for (int t = 0; t < 2; t++) begin
        inner_counted_3[t] <= '0;
        inner_error_3[t] <= '0;
      end
      inner_locked_3 <= '0;
    end else if (ce) begin
      found <= found_next;
      winner <= winner_next;
      marks_3 <= marks_2;
      mode_3 <= mode_2;
      active_3 <= active_next;
      at_lock_3 <= at_lock_next;
      winner_3 <= winner_next;
      found_3 <= found_next;
      inner_counted_3 <= inner_counted_2;
      inner_error_3 <= inner_error_2;
      inner_locked_3 <= inner_locked_2;
    end
  end

  always_ff @(posedge clk) begin
    if (ce) begin
      quadrant_3 <= quadrant_2;
      for (int l = 0; l < 3; l++)
        predicted_3[l] <= {predicted_t0_2[lane_winner_next[l]][l], predicted_t1_2[lane_winner_next[l]][l]};
    end
  end

  // Stage 4: expected quadrant (Qe[kq] = Qa[kq] in differential mode) and
  // rotation
  logic [1:0] expected, expected_next;
  logic [1:0] rotation [3];

  always_comb begin
    expected_next = expected;
    for (int l = 0; l < 3; l++) begin
      logic [1:0] predicted_value;
      predicted_value = gray_decode(predicted_3[l][1], predicted_3[l][0]);
      rotation[l] = '0;
      if (at_lock_3[l]) expected_next = quadrant_3[l];
      if (active_3[l] && marks_3.valid[l]) begin
        expected_next = mode_3.differential ? expected_next + predicted_value : predicted_value;
        rotation[l] = quadrant_3[l] - expected_next;
      end
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      expected <= '0;
      out_marks <= NO_MARKS;
      out_active <= '0;
      out_h0 <= '0;
      out_locked <= '0;
      for (int l = 0; l < 3; l++) begin
        out_rotation[l] <= '0;
        out_predicted[l] <= '0;
      end
      for (int t = 0; t < 2; t++) begin
        out_inner_counted[t] <= '0;
        out_inner_error[t] <= '0;
      end
    end else if (ce) begin
      expected <= expected_next;
      out_marks <= marks_3;
      out_active <= active_3 & marks_3.valid;
      out_rotation <= rotation;
      out_predicted <= predicted_3;
      out_h0 <= mode_3.differential ? 2'd0 : winner_3;
      out_locked <= {inner_locked_3, found_3, found_3};
      out_inner_counted <= inner_counted_3;
      out_inner_error <= inner_error_3;
    end
  end

endmodule
