// Per-point error-vector sums of both polarizations. Each lane accumulates
// its block's count, error sums and squared errors per point in a working
// copy in block RAM, and every write is also kept in a block RAM under
// the block's set, each entry with a valid bit that a block's first symbol
// clears. A committed set is read from the block RAM and added into the
// cumulative sums, which live in two snapshot copies per polarization: a
// commit reads the latest copy and writes the one that the host is not reading.
module error_vectors (
  input  logic              clk,
  input  logic              rst,
  input  logic [2:0]        ce_copies,

  input  chain_pkg::marks_t tap_marks,
  input  logic [2:0]        tap_valid,
  input  logic              tap_set,
  input  logic              tap_qam16,
  input  logic signed [8:0] x_i [3],
  input  logic signed [8:0] x_q [3],
  input  logic signed [8:0] y_i [3],
  input  logic signed [8:0] y_q [3],

  input  logic              commit,
  input  logic              commit_set,
  input  logic [31:0]       commit_index,

  input  logic              clear_request,
  input  logic              read,
  input  logic [8:0]        read_word,
  output logic              read_done,
  output logic [31:0]       read_data,
  output logic [31:0]       status
);

  // Per-block sums: count, sum eI, sum eQ, sum eI^2, sum eQ^2
  localparam int ENTRY = 15 + 23 + 23 + 29 + 29;
  localparam int BLOCK_BITS = 72;

  // Clock enable copies: the error stages in copy 0, then one per plane
  logic ce;
  assign ce = ce_copies[0];

  // Error stage: error and point, then squares and the read of the lane's
  // entry, then the read held once more, then the add and the write. The
  // read misses the writes of the two symbols before it, whose entries come
  // from their own registers (see the lanes below).
  logic [2:0]        valid1, valid2, valid3;
  logic              first1, first2, first3;
  logic              set1, set2, set3;
  logic              qam16_1;
  logic signed [8:0] z1 [2][3][2];
  logic signed [7:0] error2 [2][3][2], error3 [2][3][2];
  logic [3:0]        point2 [2][3], point3 [2][3];
  logic [13:0]       square3 [2][3][2];
  logic [2:0]        valid4;
  logic              set4;
  logic [3:0]        point4 [2][3];
  logic              first4;

  // The slicer's decisions and the error's top bits in plain gates: compares
  // with constants and a 3-bit subtract would each take a carry chain, which
  // costs more than the few LUTs here in place and route
  typedef struct packed {
    logic nonnegative, above, below;  // x >= 0, x >= 64, x < -64
  } region_t;

  function automatic region_t region(input logic signed [8:0] x);
    region_t r;
    r.nonnegative = !x[8];
    r.above = !x[8] && (x[7] || x[6]);
    r.below = x[8] && !(x[7] && x[6]);
    return r;
  endfunction

  function automatic logic [1:0] level_index(input logic qam, input logic signed [8:0] x);
    region_t r;
    r = region(x);
    if (!qam) return {1'b0, r.nonnegative};
    if (r.above) return 2'd3;
    if (r.nonnegative) return 2'd2;
    if (!r.below) return 2'd1;
    return 2'd0;
  endfunction

  // Levels are multiples of 32, so e = x - level keeps x's low five bits and
  // subtracts the level's bits 7:5 from x's with a ripple borrow
  function automatic logic signed [7:0] component_error(input logic qam, input logic signed [8:0] x);
    region_t    r;
    logic [2:0] level, top;
    logic       borrow0, borrow1;
    r = region(x);
    if (!qam) level = r.nonnegative ? 3'b010 : 3'b110;
    else if (r.above) level = 3'b011;
    else if (r.nonnegative) level = 3'b001;
    else if (!r.below) level = 3'b111;
    else level = 3'b101;
    borrow0 = !x[5] && level[0];
    borrow1 = (!x[6] && level[1]) || (!(x[6] ^ level[1]) && borrow0);
    top = {x[7] ^ level[2] ^ borrow1, x[6] ^ level[1] ^ borrow0, x[5] ^ level[0]};
    return {top, x[4:0]};
  endfunction

  always_ff @(posedge clk) begin
    if (ce) begin
      valid1 <= tap_valid;
      first1 <= tap_marks.first;
      set1 <= tap_set;
      qam16_1 <= tap_qam16;
      for (int l = 0; l < 3; l++) begin
        z1[0][l] <= '{x_i[l], x_q[l]};
        z1[1][l] <= '{y_i[l], y_q[l]};
      end

      valid2 <= valid1;
      first2 <= first1;
      set2 <= set1;
      for (int p = 0; p < 2; p++)
        for (int l = 0; l < 3; l++) begin
          point2[p][l] <= {level_index(qam16_1, z1[p][l][0]), level_index(qam16_1, z1[p][l][1])};
          for (int c = 0; c < 2; c++) error2[p][l][c] <= component_error(qam16_1, z1[p][l][c]);
        end

      valid3 <= valid2;
      first3 <= first2;
      set3 <= set2;
      point3 <= point2;
      error3 <= error2;
      for (int p = 0; p < 2; p++)
        for (int l = 0; l < 3; l++)
          for (int c = 0; c < 2; c++) begin
            logic signed [15:0] wide;
            wide = 16'(error2[p][l][c]);
            square3[p][l][c] <= 14'(wide * wide);
          end

      valid4 <= valid3;
      first4 <= first3;
      set4 <= set3;
      point4 <= point3;
    end
  end

  // Commit sequencer: 80 steps of six cycles, point p and value v. The
  // read port is the engine's in phases 0 and 1 and the host's in 2 to 5.
  logic       committing, commit_waiting, clear_waiting, clearing;
  logic       committing_set, waiting_set;
  logic [31:0] waiting_index, committing_index;
  logic [2:0] phase;
  logic [3:0] step_point;
  logic [2:0] step_value;
  logic       last_step, writing_tail;
  logic [7:0] clear_word;

  // The reset branch reads these, so they start low at configuration
  initial begin
    committing = 1'b0;
    commit_waiting = 1'b0;
  end

  // Copies: latest L and the host's R are kept through a core reset
  logic        latest_copy, read_copy;
  logic [31:0] copy_blocks [2], copy_last [2];
  logic [1:0]  copy_overflow [2];
  logic        incomplete;

  initial begin
    latest_copy = 1'b0;
    read_copy = 1'b0;
    copy_blocks[0] = '0;
    copy_blocks[1] = '0;
    copy_last[0] = '1;
    copy_last[1] = '1;
    copy_overflow[0] = '0;
    copy_overflow[1] = '0;
    incomplete = 1'b0;
  end

  logic       target;
  logic [1:0] plane_overflow;
  logic [7:0] previous_word;
  logic [7:0] step_word;  // 10 p + 2 v, two words a value

  assign target = ~read_copy;

  // Lane sums of both polarizations
  logic [ENTRY-1:0] pending_entry [2][3];
  logic             pending_valid [2][3];
  logic signed [32:0] step_add [2];
  logic [31:0]      ram_data [2];
  logic             ram_read;
  logic [8:0]       ram_read_address;
  logic             ram_write;
  logic [8:0]       ram_write_address;
  logic [31:0]      ram_write_data [2];

  // Fields that share one carry chain sit side by side with a guard bit of
  // !ce in both operands above each field (for the squares, in place of their
  // zero top bit). Each chain costs about four logic cells of start and end
  // after placement. A constant guard would make synthesis split the chain
  // again, and the sums are only kept while ce is high, when the guard kills
  // the carry.

  for (genvar p = 0; p < 2; p++) begin : planes
    // Each plane has its own clock enable copy, so its !ce guards come
    // from a nearby flop
    logic plane_ce;
    assign plane_ce = ce_copies[1 + p];

    for (genvar l = 0; l < 3; l++) begin : lanes
      // The low 72 bits fill two block RAMs and the rest stays in LUT RAM,
      // because the design has too few block RAMs for four a lane
      (* ram_style = "block", no_rw_check *) logic [BLOCK_BITS-1:0] work_block [16];
      (* ram_style = "distributed" *) logic [ENTRY-1:BLOCK_BITS] work_lut [16];
      logic [15:0]      work_valid;
      logic [15:0]      set_valid [2];
      logic [ENTRY-1:0] read_entry, stored_entry, older_entry, held_entry, new_entry, write_entry;
      logic             repeat_last, repeat_older, repeat_write, use_work, write5, set5;
      logic [3:0]       point5;
      logic signed [7:0] error4 [2];
      logic [13:0]       square4 [2];

      // Working copy: the block RAM is read a cycle ahead and its word
      // registered once more, away from the add. That read misses the writes
      // of the two symbols before, so an entry that one of them wrote comes
      // from write_entry (the symbol just before) or older_entry (the one
      // before that). The registers are reset when their source is not
      // used, so the entry is their OR, and a block's first symbol sees
      // every entry empty.
      assign repeat_last = !first3 && valid4[l] && point3[p][l] == point4[p][l];
      assign repeat_older = !first3 && !first4 && write5 && point3[p][l] == point5;
      assign use_work = !first3 && !repeat_last && !repeat_older && work_valid[point3[p][l]];

      always_ff @(posedge clk) begin
        if (plane_ce) begin
          read_entry <= {work_lut[point2[p][l]], work_block[point2[p][l]]};
          if (!use_work) stored_entry <= '0;
          else stored_entry <= read_entry;
          if (!repeat_older || repeat_last) older_entry <= '0;
          else older_entry <= write_entry;
          repeat_write <= repeat_last;
          error4 <= error3[p][l];
          square4 <= square3[p][l];
        end
      end

      assign held_entry = stored_entry | older_entry | (repeat_write ? write_entry : '0);

      // Count and error sums in one carry chain, squares in another
      always_comb begin
        logic [62:0] sums;
        logic [58:0] squares;
        sums = {held_entry[118:104], !plane_ce, held_entry[103:81], !plane_ce, held_entry[80:58]}
             + {15'd1, !plane_ce, 23'(error4[0]), !plane_ce, 23'(error4[1])};
        squares = {held_entry[57:29], !plane_ce, held_entry[28:0]}
                + {29'(square4[0]), !plane_ce, 29'(square4[1])};
        new_entry = {sums[62:48], sums[46:24], sums[22:0], squares[58:30], squares[28:0]};
      end

      always_ff @(posedge clk) begin
        if (plane_ce && valid4[l]) begin
          work_block[point4[p][l]] <= new_entry[BLOCK_BITS-1:0];
          work_lut[point4[p][l]] <= new_entry[ENTRY-1:BLOCK_BITS];
        end
      end

      always_ff @(posedge clk or posedge rst) begin
        if (rst) work_valid <= '0;
        else if (plane_ce && first3) work_valid <= '0;
        else if (plane_ce && valid4[l]) work_valid[point4[p][l]] <= 1'b1;
      end

      // Kept copy under the block's set, written a cycle later; the block
      // before may still write into the set as the first symbol clears it
      always_ff @(posedge clk) begin
        if (plane_ce) begin
          write5 <= valid4[l];
          set5 <= set4;
          point5 <= point4[p][l];
          write_entry <= new_entry;
        end
      end

      stats_ram #(.WIDTH(ENTRY), .ADDRESS_BITS(5)) kept (
        .write_clock(clk), .write(plane_ce && write5), .write_address({set5, point5}), .write_data(write_entry),
        .read_clock(clk), .read(1'b1), .read_address({committing_set, step_point}),
        .read_data(pending_entry[p][l])
      );

      for (genvar s = 0; s < 2; s++) begin : sets
        always_ff @(posedge clk or posedge rst) begin
          if (rst) set_valid[s] <= '0;
          else if (plane_ce && first4 && set4 == 1'(s)) set_valid[s] <= '0;
          else if (plane_ce && write5 && set5 == 1'(s)) set_valid[s][point5] <= 1'b1;
        end
      end

      assign pending_valid[p][l] = set_valid[committing_set][step_point];
    end

    // Each lane's kept entry in phase 1, the step's value of each lane in
    // phase 2, their sum in phase 3, held for phases 4 and 5
    logic [ENTRY-1:0]   commit_entry [3];
    logic [2:0]         commit_valid;
    logic signed [32:0] lane_value [3];

    always_ff @(posedge clk) begin
      if (phase == 3'd1) begin
        for (int l = 0; l < 3; l++) begin
          commit_entry[l] <= pending_entry[p][l];
          commit_valid[l] <= pending_valid[p][l];
        end
      end
      if (phase == 3'd2) begin
        for (int l = 0; l < 3; l++) begin
          if (!commit_valid[l]) lane_value[l] <= '0;
          else case (step_value)
            3'd0: lane_value[l] <= 33'(commit_entry[l][118:104]);
            3'd1: lane_value[l] <= 33'(signed'(commit_entry[l][103:81]));
            3'd2: lane_value[l] <= 33'(signed'(commit_entry[l][80:58]));
            3'd3: lane_value[l] <= 33'(commit_entry[l][57:29]);
            default: lane_value[l] <= 33'(commit_entry[l][28:0]);
          endcase
        end
      end
      if (phase == 3'd3) step_add[p] <= lane_value[0] + lane_value[1] + lane_value[2];
    end

    // Cumulative sums, two copies of 160 words a polarization
    logic [35:0] ram_word;

    stats_ram #(.WIDTH(36), .ADDRESS_BITS(9)) sums_ram (
      .write_clock(clk), .write(ram_write), .write_address(ram_write_address),
      .write_data({4'd0, ram_write_data[p]}),
      .read_clock(clk), .read(ram_read), .read_address(ram_read_address), .read_data(ram_word)
    );

    always_ff @(posedge clk) ram_data[p] <= ram_word[31:0];

    // The words as read in phases 2 and 3, the low half added in phase 4,
    // the high half and the saturation in phase 5
    logic [31:0] low_word, high_word;
    logic [32:0] low_sum;
    logic [63:0] result;

    always_ff @(posedge clk) begin
      if (committing && phase == 3'd0 && step_point == '0 && step_value == '0) plane_overflow[p] <= 1'b0;
      if (phase == 3'd2) low_word <= ram_data[p];
      if (phase == 3'd3) high_word <= ram_data[p];
      if (phase == 3'd4) low_sum <= 33'(low_word) + 33'(step_add[p][31:0]);
      if (committing && phase == 3'd5) begin
        logic [32:0] high_sum;
        logic [64:0] full;
        logic        overflow;
        high_sum = 33'(high_word) + 33'({32{step_add[p][32]}}) + 33'(low_sum[32]);
        full = {high_sum, low_sum[31:0]};
        overflow = 1'b0;
        result <= full[63:0];
        case (step_value)
          3'd0: if (full[63:48] != '0) begin
            overflow = 1'b1;
            result <= 64'hffff_ffff_ffff;
          end
          // the sign added into the high word makes a carry out that is no overflow
          3'd1, 3'd2: if (full[63:55] != '0 && full[63:55] != '1) begin
            overflow = 1'b1;
            result <= full[63] ? {9'h1ff, 55'd0} : {9'd0, {55{1'b1}}};
          end
          default: if (high_sum[32]) begin
            overflow = 1'b1;
            result <= '1;
          end
        endcase
        if (overflow) plane_overflow[p] <= 1'b1;
      end
    end

    assign ram_write_data[p] = clearing ? 32'd0 : (phase == 3'd1 ? result[63:32] : result[31:0]);
  end

  // Sequencer
  always_ff @(posedge clk) begin
    if (rst) begin
      if (committing || commit_waiting) incomplete <= 1'b1;
      committing <= 1'b0;
      commit_waiting <= 1'b0;
      clear_waiting <= 1'b0;
      clearing <= 1'b0;
      writing_tail <= 1'b0;
      phase <= '0;
    end else begin
      if (commit) begin
        commit_waiting <= 1'b1;
        waiting_set <= commit_set;
        waiting_index <= commit_index;
      end
      if (clear_request) clear_waiting <= 1'b1;

      if (committing) begin
        phase <= phase + 3'd1;
        if (phase == 3'd5) begin
          phase <= '0;
          step_word <= step_word + 8'd2;
          if (step_value == 3'd4) begin
            step_value <= '0;
            step_point <= step_point + 4'd1;
          end else begin
            step_value <= step_value + 3'd1;
          end
          if (last_step) begin
            committing <= 1'b0;
            writing_tail <= 1'b1;
          end
          last_step <= step_point == 4'd15 && step_value == 3'd3;
        end
      end else if (writing_tail) begin
        phase <= phase + 3'd1;
        if (phase == 3'd1) begin
          writing_tail <= 1'b0;
          phase <= '0;
          copy_blocks[target] <= copy_blocks[latest_copy] + 32'd1;
          copy_last[target] <= committing_index;
          copy_overflow[target] <= copy_overflow[latest_copy] | plane_overflow;
          latest_copy <= target;
        end
      end else if (clearing) begin
        clear_word <= clear_word + 8'd1;
        if (clear_word == 8'd159) begin
          clearing <= 1'b0;
          copy_blocks[target] <= '0;
          copy_last[target] <= '1;
          copy_overflow[target] <= '0;
          latest_copy <= target;
          incomplete <= 1'b0;
        end
      end else if (clear_waiting) begin
        clear_waiting <= 1'b0;
        clearing <= 1'b1;
        clear_word <= '0;
      end else if (commit_waiting && !commit) begin
        commit_waiting <= 1'b0;
        committing <= 1'b1;
        committing_set <= waiting_set;
        committing_index <= waiting_index;
        phase <= '0;
        step_point <= '0;
        step_value <= '0;
        step_word <= '0;
        last_step <= 1'b0;
      end
    end
  end

  // Engine and host on the read port; the write port is the engine's
  logic host_slot, host_pending, host_issued1, host_issued2;
  logic [8:0] host_address;
  logic [8:0] host_word;

  assign host_slot = !(committing && phase < 3'd2);
  assign host_address = {read_copy, 8'(host_word - 9'd4 - (host_word >= 9'd164 ? 9'd160 : 9'd0))};

  // The write of the previous step lands in phases 0 and 1 of the next
  always_comb begin
    previous_word = step_word - 8'd2;
  end

  always_comb begin
    ram_read = 1'b0;
    ram_read_address = host_address;
    if (committing && phase < 3'd2) begin
      ram_read = 1'b1;
      ram_read_address = {latest_copy, step_word + 8'(phase[0])};
    end else if (host_pending) begin
      ram_read = 1'b1;
    end
    ram_write = clearing || (committing && phase < 3'd2 && !(step_point == '0 && step_value == '0))
              || writing_tail;
    ram_write_address = clearing ? {target, clear_word}
                                 : {target, previous_word + 8'(phase[0])};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      host_pending <= 1'b0;
      host_issued1 <= 1'b0;
      host_issued2 <= 1'b0;
      read_done <= 1'b0;
    end else begin
      if (read) begin
        host_pending <= read_word >= 9'd4;
        host_word <= read_word;
        // word 0 selects the latest complete snapshot, unless a commit or clear is writing
        if (read_word == 9'd0 && !committing && !writing_tail && !clearing) read_copy <= latest_copy;
      end
      if (host_pending && host_slot) host_pending <= 1'b0;
      host_issued1 <= (host_pending && host_slot) || (read && read_word < 9'd4);
      host_issued2 <= host_issued1;
      read_done <= host_issued2;
      if (host_issued2) begin
        case (host_word)
          9'd0: read_data <= {8'hb4, 22'd0, copy_overflow[read_copy]};
          9'd1: read_data <= copy_blocks[read_copy];
          9'd2: read_data <= copy_last[read_copy];
          9'd3: read_data <= '0;
          default: read_data <= host_word >= 9'd164 ? ram_data[1] : ram_data[0];
        endcase
      end
    end
  end

  assign status = {29'd0, incomplete, copy_overflow[latest_copy]};

endmodule
