// Slip detector of one polarization. From kq + 1 on it compares each symbol's
// rotation r with the rotation in force h. A candidate opens on a symbol with
// r != h and counts each other rotation j as a hypothesis of its own (m[j] and
// its first symbol k0[j]) and the returns to h in o: 16 matches declare a slip
// to j at k0[j], 4 returns reject it, and at the block's end the leading
// hypothesis is declared if it has 8 matches. Declared slips are queued for
// the counting stage; the 33rd of a block is not queued and voids the block.
//
// A candidate closes within 48 symbols (o <= 3 and each m <= 15 before), so
// the 1,024-symbol deadline can never fire and no age is kept. A candidate
// open at the start of a cycle closes in it at most once, and one opened in a
// cycle cannot close in it, so each cycle is an old-candidate phase and a
// new-candidate phase, both from prefix counts over the three lanes; the new
// candidate is prepared for every lane it can start from. The end rule is
// evaluated a cycle after the block's last symbol, the candidate closes in
// that cycle, and the declarations are counted a cycle after that.
module slip_detector (
  input  logic              clk,
  input  logic              rst,
  input  logic              ce,
  input  chain_pkg::marks_t in_marks,
  input  logic [2:0]        in_active,
  input  logic [1:0]        in_rotation [3],
  input  logic [1:0]        in_h0,
  output logic              slip_valid,
  output chain_pkg::tag_t   slip_tag,
  output logic [15:0]       slip_start,
  output logic [1:0]        slip_step,
  output logic              block_done,
  output chain_pkg::tag_t   block_tag,
  output logic              block_overflow
);

  import chain_pkg::*;

  localparam int CONFIRM = 16;
  localparam int REJECT = 4;
  localparam int END_CONFIRM = 8;
  localparam int QUEUE = 32;

  // A candidate opened from lane `from` with rotation in force `force_now`
  typedef struct packed {
    logic            found;
    logic [3:0]      seen;
    logic [1:0]      returns;
    logic [3:1]      returns_near;
    logic [3:0][1:0] count;
    logic [3:0][1:0] lane;
  } opening_t;

  function automatic opening_t opening(input logic [2:0] lanes_active, input logic [1:0] value [3],
                                       input int force_now, input int from);
    opening_t o;
    o = '0;
    for (int l = 0; l < 3; l++) begin
      if (l >= from && lanes_active[l]) begin
        if (int'(value[l]) == force_now) begin
          if (o.found) o.returns = o.returns + 2'd1;
        end else begin
          o.found = 1'b1;
          if (!o.seen[value[l]]) o.lane[value[l]] = 2'(l);
          o.seen[value[l]] = 1'b1;
          o.count[value[l]] = o.count[value[l]] + 2'd1;
        end
      end
    end
    for (int c = 1; c <= 3; c++) o.returns_near[c] = o.returns >= 2'(REJECT - c);
    return o;
  endfunction

  // Input stage: everything that does not depend on the detector's state is
  // formed here, so that the loop only selects. That is the one-hot rotation,
  // prefix counts per rotation, the first lane of each rotation, and a new
  // candidate for every rotation in force and first lane.
  logic [15:0] next_index, index_now;
  marks_t      marks;
  logic        restart;
  logic [2:0]  active;
  logic [3:0]  rotation_hot [3];
  logic [1:0]  rotation_in [3];
  logic [1:0]  h0;
  logic [15:0] index0;
  logic [1:0]  hits [4][3];
  logic [1:0]  hit_lane [4];
  opening_t    openings [4][3];
  logic [1:0]  own [3];
  opening_t    after_confirm [2];

  logic [1:0]  hits_next [4][3];
  logic [1:0]  hit_lane_next [4];
  opening_t    openings_next [4][3];
  logic [1:0]  own_next [3];
  opening_t    after_confirm_next [2];

  assign index_now = in_marks.first ? 16'd0 : next_index;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      logic [1:0] running;
      running = '0;
      hit_lane_next[j] = 2'd0;
      for (int l = 2; l >= 0; l--)
        if (in_active[l] && in_rotation[l] == 2'(j)) hit_lane_next[j] = 2'(l);
      for (int l = 0; l < 3; l++) begin
        if (in_active[l] && in_rotation[l] == 2'(j)) running = running + 2'd1;
        hits_next[j][l] = running;
      end
      for (int f = 0; f < 3; f++) openings_next[j][f] = opening(in_active, in_rotation, j, f);
    end
    // per lane, the count of its own rotation up to it, and the candidate
    // that would open after it if it confirmed a slip to its rotation
    for (int l = 0; l < 3; l++) own_next[l] = hits_next[in_rotation[l]][l];
    for (int l = 0; l < 2; l++) after_confirm_next[l] = openings_next[in_rotation[l]][l + 1];
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      next_index <= '0;
      marks <= NO_MARKS;
      restart <= 1'b0;
      active <= '0;
      h0 <= '0;
      index0 <= '0;
      rotation_hot <= '{default: '0};
      rotation_in <= '{default: '0};
    end else if (ce) begin
      if (in_marks.valid[0]) next_index <= index_now + 16'd3;
      marks <= in_marks;
      // The candidate also closes on the cycle after a block end, where the
      // end rule reads it, so that a block end without symbols cannot
      // declare it again. One flag for both keeps the loop as it was.
      restart <= in_marks.first || marks.last;
      active <= in_active;
      h0 <= in_h0;
      index0 <= index_now;
      for (int l = 0; l < 3; l++) begin
        rotation_hot[l] <= 4'b0001 << in_rotation[l];
        rotation_in[l] <= in_rotation[l];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ce) begin
      hits <= hits_next;
      hit_lane <= hit_lane_next;
      openings <= openings_next;
      own <= own_next;
      after_confirm <= after_confirm_next;
    end
  end

  // Detector state; the counts of the rotation in force stay zero. Beside
  // the counts it keeps their thresholds as flags: a hypothesis reaches 16
  // with c more matches when its count is 16 - c or more (near), the returns
  // reach 4 with c more when they are 4 - c or more (returns_near). The flags
  // of the next state are formed beside the loop from the carried-on counts;
  // a new candidate's counts (3 at most) are below every count threshold.
  logic        started, candidate;
  logic [1:0]  rotation;
  logic [4:0]  count [4];
  logic [1:0]  returns;
  logic [3:0]  seen;
  logic [1:0]  first_lane [4];
  logic [3:1]  near [4];
  logic [3:1]  returns_near;

  logic        started_next, candidate_next;
  logic [1:0]  rotation_next;
  logic [4:0]  count_next [4];
  logic [1:0]  returns_next;
  logic [3:0]  seen_next, new_seen;
  logic [1:0]  first_lane_next [4];
  logic [3:1]  near_next [4];
  logic [3:1]  returns_near_next;
  logic        declare;
  logic [1:0]  declare_to;
  logic [1:0]  declare_step;

  always_comb begin
    logic       open_before;
    logic [1:0] in_force;
    logic       confirm [3], reject [3];
    logic       closed;
    int         close_lane;
    opening_t   force_openings [3];
    opening_t   chosen;
    logic       carry_on [4];
    logic [4:0] carried [4];
    logic [1:0] returns_carried;

    open_before = candidate && !restart;
    started_next = (marks.first ? 1'b0 : started) || (|active);
    in_force = (started && !marks.first) ? rotation : h0;
    force_openings = openings[in_force];

    // old candidate: the first lane where its symbol's rotation reaches 16 or
    // the returns reach 4
    closed = 1'b0;
    close_lane = 3;
    for (int l = 0; l < 3; l++) begin
      logic [1:0] back;
      back = hits[in_force][l];
      confirm[l] = active[l] && !rotation_hot[l][in_force] && own[l] != 2'd0 && near[rotation_in[l]][own[l]];
      reject[l] = active[l] && rotation_hot[l][in_force] && back != 2'd0 && returns_near[back];
      if (open_before && !closed && (confirm[l] || reject[l])) begin
        closed = 1'b1;
        close_lane = l;
      end
    end

    declare = open_before && closed && confirm[close_lane];
    declare_to = rotation_in[close_lane > 2 ? 2 : close_lane];
    declare_step = declare_to - in_force;
    rotation_next = declare ? declare_to : in_force;

    // the old candidate carried on, formed beside the closing decision
    returns_carried = returns + hits[in_force][2];
    for (int j = 0; j < 4; j++) begin
      carry_on[j] = open_before && 2'(j) != in_force;
      carried[j] = count[j] + 5'(hits[j][2]);
    end

    candidate_next = open_before && !closed;
    returns_next = returns_carried;
    for (int c = 1; c <= 3; c++) returns_near_next[c] = returns_carried >= 2'(REJECT - c);
    seen_next = open_before ? seen : 4'd0;
    new_seen = '0;
    for (int j = 0; j < 4; j++) begin
      count_next[j] = carry_on[j] ? carried[j] : 5'd0;
      for (int c = 1; c <= 3; c++) near_next[j][c] = carry_on[j] && carried[j] >= 5'(CONFIRM - c);
      first_lane_next[j] = first_lane[j];
      if (open_before && !seen[j] && 2'(j) != in_force && hits[j][2] != 2'd0) begin
        seen_next[j] = 1'b1;
        new_seen[j] = 1'b1;
        first_lane_next[j] = hit_lane[j];
      end
    end

    // new candidate, picked from those prepared at the input: after the lane
    // that closed the old one, under the rotation in force after it
    if (!open_before) chosen = force_openings[0];
    else if (close_lane >= 2) chosen = '0;
    else if (confirm[close_lane]) chosen = after_confirm[close_lane];
    else chosen = force_openings[close_lane + 1];

    if ((!open_before || closed) && chosen.found) begin
      candidate_next = 1'b1;
      returns_next = chosen.returns;
      returns_near_next = chosen.returns_near;
      seen_next = chosen.seen;
      new_seen = chosen.seen;
      for (int j = 0; j < 4; j++) begin
        count_next[j] = 5'(chosen.count[j]);
        near_next[j] = '0;
        first_lane_next[j] = chosen.lane[j];
      end
    end
  end

  // First symbols: the lane is kept now and the cycle's index a cycle later,
  // off the loop (no hypothesis is declared within a cycle of its first)
  logic [15:0] first_base [4];
  logic [15:0] index_before;
  logic [3:0]  set_before;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      started <= 1'b0;
      candidate <= 1'b0;
      rotation <= '0;
      returns <= '0;
      returns_near <= '0;
      seen <= '0;
      set_before <= '0;
      index_before <= '0;
      for (int j = 0; j < 4; j++) begin
        count[j] <= '0;
        near[j] <= '0;
        first_lane[j] <= '0;
        first_base[j] <= '0;
      end
    end else if (ce) begin
      started <= started_next;
      candidate <= candidate_next;
      rotation <= rotation_next;
      returns <= returns_next;
      returns_near <= returns_near_next;
      seen <= seen_next;
      count <= count_next;
      near <= near_next;
      first_lane <= first_lane_next;
      set_before <= new_seen;
      index_before <= index0;
      for (int j = 0; j < 4; j++) if (set_before[j]) first_base[j] <= index_before;
    end
  end

  // Block end, a cycle later from the state the last symbol left: the
  // leading hypothesis (most matches, then the smallest step) is declared
  // with 8 matches. Its k0 is prepared for every hypothesis and picked a cycle
  // later, when the state may already belong to the next block.
  logic        last_1, first_1, declared_1;
  tag_t        tag_1;
  logic [1:0]  step_1;
  logic [1:0]  to_1;
  logic [1:0]  end_to;
  logic        end_declare;

  // (the three compares run side by side on the counts by rotation, and the
  // rotation in force only selects among their results: the leader is step 1
  // if it has at least the others' counts, step 2 if it has more than step 1
  // and at least step 3's, else step 3)
  always_comb begin
    logic       at_least_as [4][4];
    logic [1:0] s1, s2, s3;
    for (int a = 0; a < 4; a++)
      for (int b = 0; b < 4; b++) at_least_as[a][b] = count[a] >= count[b];
    s1 = rotation + 2'd1;
    s2 = rotation + 2'd2;
    s3 = rotation + 2'd3;
    if (at_least_as[s1][s2] && at_least_as[s1][s3]) end_to = s1;
    else if (!at_least_as[s1][s2] && at_least_as[s2][s3]) end_to = s2;
    else end_to = s3;
    end_declare = last_1 && candidate && count[end_to] >= 5'(END_CONFIRM);
  end

  logic        last_2, first_2, declared_2, end_declare_2;
  tag_t        tag_2;
  logic [1:0]  step_2, end_to_2, end_step_2;
  logic [15:0] start_2;
  logic [15:0] end_start_2 [4];

  // Declarations are counted two cycles after the loop; the 33rd and later of
  // a block are not queued
  logic [5:0] declared, declared_now;
  logic       overflow, overflow_now, queue_slip;

  always_comb begin
    declared_now = first_2 ? 6'd0 : declared;
    overflow_now = first_2 ? 1'b0 : overflow;
    queue_slip = 1'b0;
    if (declared_2 || end_declare_2) begin
      if (declared_now == 6'(QUEUE)) begin
        overflow_now = 1'b1;
      end else begin
        declared_now = declared_now + 6'd1;
        queue_slip = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      last_1 <= 1'b0;
      first_1 <= 1'b0;
      declared_1 <= 1'b0;
      tag_1 <= '0;
      step_1 <= '0;
      to_1 <= '0;
      last_2 <= 1'b0;
      first_2 <= 1'b0;
      declared_2 <= 1'b0;
      end_declare_2 <= 1'b0;
      tag_2 <= '0;
      step_2 <= '0;
      start_2 <= '0;
      end_to_2 <= '0;
      end_step_2 <= '0;
      for (int j = 0; j < 4; j++) end_start_2[j] <= '0;
      declared <= '0;
      overflow <= 1'b0;
      slip_valid <= 1'b0;
      slip_tag <= '0;
      slip_start <= '0;
      slip_step <= '0;
      block_done <= 1'b0;
      block_tag <= '0;
      block_overflow <= 1'b0;
    end else if (ce) begin
      last_1 <= marks.last;
      first_1 <= marks.first;
      declared_1 <= declare;
      tag_1 <= marks.tag;
      step_1 <= declare_step;
      to_1 <= declare_to;

      last_2 <= last_1;
      first_2 <= first_1;
      declared_2 <= declared_1;
      end_declare_2 <= end_declare;
      tag_2 <= tag_1;
      step_2 <= step_1;
      // k0 of a slip declared in the loop, picked a cycle later from the
      // first symbols the end rule prepares for every hypothesis, which hold
      // the state before the declaring cycle's update (the hypothesis was
      // first seen at least 13 matches ago), so no adder follows the loop
      start_2 <= end_start_2[to_1];
      end_to_2 <= end_to;
      end_step_2 <= end_to - rotation;
      for (int j = 0; j < 4; j++) end_start_2[j] <= first_base[j] + 16'(first_lane[j]);

      declared <= declared_now;
      overflow <= overflow_now;
      slip_valid <= queue_slip;
      slip_tag <= tag_2;
      slip_start <= end_declare_2 ? end_start_2[end_to_2] : start_2;
      slip_step <= end_declare_2 ? end_step_2 : step_2;
      block_done <= last_2;
      block_tag <= tag_2;
      block_overflow <= overflow_now;
    end
  end

endmodule
