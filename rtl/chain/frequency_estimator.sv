// Lag sums of the frequency-offset estimator of one polarization. The first
// 1,440 symbols of a block are written to a buffer three a cycle and read back
// two a cycle, so two product lanes serve all of them in turn and the sums are
// complete 733 cycles after the block's first symbol. Each lane raises its
// symbol to the fourth power (a middle-ring symbol of 16-QAM gives zero) and
// multiplies it with the conjugates of the symbols 1, 8 and 64 earlier, and the
// real and imaginary terms are summed in 36-bit accumulators. A new block restarts
// the buffer and the lanes, so an unfinished estimate of a short block is
// dropped. frequency_solver turns the sums into the frequency word.
module frequency_estimator (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 ce,
  input  chain_pkg::marks_t    marks,
  input  logic                 qam16,
  input  logic signed [7:0]    symbol_i [3],
  input  logic signed [7:0]    symbol_q [3],
  output logic                 sums_ready,
  output logic signed [41:0]   sums_re [3],
  output logic signed [41:0]   sums_im [3],
  output chain_pkg::tag_t      sums_tag,
  output logic                 sums_full,
  output logic                 estimate_end
);

  import chain_pkg::*;

  localparam int ESTIMATOR_SYMBOLS = 1440;
  localparam int STAGES = 13;

  // Window of the block and the end of the estimate
  logic [15:0] next_index, index0;
  logic [8:0]  next_word, word0;
  logic        running, trigger, reached;
  logic [2:0]  lane_active;
  logic [1:0]  active_count;

  assign index0 = marks.first ? 16'd0 : next_index;
  assign word0 = marks.first ? 9'd0 : next_word;

  always_comb begin
    reached = 1'b0;
    for (int l = 0; l < 3; l++) begin
      lane_active[l] = marks.valid[l] && (marks.first || running) && (index0 + 16'(l) < 16'(ESTIMATOR_SYMBOLS));
      if (marks.valid[l] && (marks.first || running) && (index0 + 16'(l) == 16'(ESTIMATOR_SYMBOLS - 1)))
        reached = 1'b1;
    end
    // a block that ends early still gets an (unused) estimate
    trigger = reached || (marks.last && (marks.first || running));
    active_count = 2'(lane_active[0]) + 2'(lane_active[1]) + 2'(lane_active[2]);
  end

  // Window symbols written so far, and whether the window is complete
  logic [10:0] window_count;
  logic        window_done, window_full;
  tag_t        window_tag;
  logic        block_qam16;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      next_index <= '0;
      next_word <= '0;
      running <= 1'b0;
      window_count <= '0;
      window_done <= 1'b0;
      window_full <= 1'b0;
      window_tag <= '0;
      block_qam16 <= 1'b0;
    end else if (ce) begin
      if (marks.valid[0]) begin
        next_index <= index0 + 16'd3;
        next_word <= word0 + 9'd1;
      end
      if (marks.first) begin
        running <= 1'b1;
        block_qam16 <= qam16;
      end
      window_count <= (marks.first ? 11'd0 : window_count) + 11'(active_count);
      if (marks.first) window_done <= 1'b0;
      if (trigger) begin
        running <= 1'b0;
        window_done <= 1'b1;
        window_tag <= marks.tag;
        window_full <= reached;
      end
    end
  end

  // Buffer of the window, one word of three symbols an address
  logic [47:0] buffer_word;
  logic [8:0]  read_word;

  chain_ram #(.WIDTH(48), .ADDRESS_BITS(9), .BLOCK(1'b1)) window_buffer (
    .clk, .ce,
    .write(lane_active[0]), .write_address(word0),
    .write_data({symbol_i[2], symbol_q[2], symbol_i[1], symbol_q[1], symbol_i[0], symbol_q[0]}),
    .read_address(read_word), .read_data(buffer_word)
  );

  // Reader: symbols p and p + 1 a cycle. Its address is presented a cycle
  // before the data is used; the words of pair t are in word (2t + 1) / 3.
  typedef struct packed {
    logic [1:0] valid;
    logic [1:0] lag_1, lag_8, lag_64;
    logic       first;
    logic       last;
    logic       qam16;
    tag_t       tag;
    logic       full;
  } control_t;

  logic        reading;
  logic [10:0] position;
  logic [1:0]  phase;
  logic [8:0]  word_of_pair;
  logic        first_pair;
  control_t    control [STAGES+1];

  assign read_word = word_of_pair;

  always_comb begin
    logic [1:0] valid;
    valid[0] = reading && (position < window_count);
    valid[1] = reading && (position + 11'd1 < window_count);
    control[0].valid = valid;
    control[0].lag_1 = {valid[1], valid[0] && position != 11'd0};
    control[0].lag_8 = valid & {2{position >= 11'd8}};
    control[0].lag_64 = valid & {2{position >= 11'd64}};
    control[0].first = reading && first_pair;
    control[0].last = reading && window_done && (position + 11'd2 >= window_count);
    control[0].qam16 = block_qam16;
    control[0].tag = window_tag;
    control[0].full = window_full;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      reading <= 1'b0;
      position <= '0;
      phase <= '0;
      word_of_pair <= '0;
      first_pair <= 1'b0;
    end else if (ce) begin
      if (marks.first) begin
        reading <= 1'b1;
        position <= '0;
        phase <= '0;
        word_of_pair <= '0;
        first_pair <= 1'b1;
      end else begin
        if (control[0].last) reading <= 1'b0;
        position <= position + 11'd2;
        phase <= (phase == 2'd2) ? 2'd0 : phase + 2'd1;
        if (phase != 2'd1) word_of_pair <= word_of_pair + 9'd1;
        first_pair <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      for (int s = 1; s <= STAGES; s++) control[s] <= '0;
    end else if (ce) begin
      for (int s = 1; s <= STAGES; s++) control[s] <= control[s-1];
    end
  end

  // Stage 1: the pair's two symbols. Pair 3j takes lanes 0 and 1 of word 2j,
  // pair 3j + 1 lane 2 of word 2j (held) and lane 0 of word 2j + 1, pair 3j + 2
  // lanes 1 and 2 of word 2j + 1.
  logic [1:0]  data_phase;
  logic [15:0] held_lane_2;
  logic [15:0] pair_symbol [2];

  always_ff @(posedge clk) begin
    if (ce) begin
      data_phase <= phase;
      held_lane_2 <= buffer_word[47:32];
    end
  end

  always_comb begin
    case (data_phase)
      2'd0: begin pair_symbol[0] = buffer_word[15:0]; pair_symbol[1] = buffer_word[31:16]; end
      2'd1: begin pair_symbol[0] = held_lane_2; pair_symbol[1] = buffer_word[15:0]; end
      default: begin pair_symbol[0] = buffer_word[31:16]; pair_symbol[1] = buffer_word[47:32]; end
    endcase
  end

  // Fourth power per lane: a = (I+Q)(I-Q), b = 2IQ, then c and d
  logic signed [8:0]  sum_iq [2], diff_iq [2], in_i [2], in_q [2];
  logic signed [17:0] a_value [2], iq_value [2], square_value [2];
  logic signed [17:0] a_held [2], iq_held [2];
  logic               middle [2], middle_4 [2];
  logic signed [11:0] a1 [2], b1 [2];
  logic signed [12:0] a1_plus_b1 [2], a1_minus_b1 [2];
  logic signed [25:0] c_value [2], ab_value [2];
  logic signed [13:0] z_c [2], z_d [2];

  function automatic logic middle_ring(input logic signed [17:0] power);
    return power >= 18'sd6144 && power <= 18'sd14336;
  endfunction

  always_ff @(posedge clk) begin
    if (ce) begin
      for (int e = 0; e < 2; e++) begin
        logic signed [7:0] symbol_i_e, symbol_q_e;
        symbol_i_e = pair_symbol[e][15:8];
        symbol_q_e = pair_symbol[e][7:0];

        // stage 2
        sum_iq[e] <= 9'(symbol_i_e) + 9'(symbol_q_e);
        diff_iq[e] <= 9'(symbol_i_e) - 9'(symbol_q_e);
        in_i[e] <= 9'(symbol_i_e);
        in_q[e] <= 9'(symbol_q_e);

        // stage 3: multipliers, (I+Q)^2 for the ring test
        a_value[e] <= 18'(sum_iq[e]) * 18'(diff_iq[e]);
        iq_value[e] <= 18'(in_i[e]) * 18'(in_q[e]);
        square_value[e] <= 18'(sum_iq[e]) * 18'(sum_iq[e]);

        // stage 4: held, and I^2 + Q^2 = (I+Q)^2 - 2IQ against the middle ring
        a_held[e] <= a_value[e];
        iq_held[e] <= iq_value[e];
        middle[e] <= middle_ring(square_value[e] - (iq_value[e] <<< 1));

        // stage 5: a1 = a >>> 5, b1 = 2IQ >>> 5
        a1_plus_b1[e] <= 13'(a_held[e] >>> 5) + 13'(iq_held[e] >>> 4);
        a1_minus_b1[e] <= 13'(a_held[e] >>> 5) - 13'(iq_held[e] >>> 4);
        a1[e] <= 12'(a_held[e] >>> 5);
        b1[e] <= 12'(iq_held[e] >>> 4);
        middle_4[e] <= middle[e];

        // stage 6: multipliers; a middle-ring symbol of 16-QAM gives z = 0
        if (control[5].qam16 && middle_4[e]) begin
          c_value[e] <= '0;
          ab_value[e] <= '0;
        end else begin
          c_value[e] <= 26'(a1_plus_b1[e]) * 26'(a1_minus_b1[e]);
          ab_value[e] <= 26'(a1[e]) * 26'(b1[e]);
        end
      end
    end
  end

  // z = (c >>> 8, 2 a1 b1 >>> 8)
  always_comb begin
    for (int e = 0; e < 2; e++) begin
      z_c[e] = 14'(c_value[e] >>> 8);
      z_d[e] = 14'(ab_value[e] >>> 7);
    end
  end

  // Each z is kept with s = c + d and u = d - c, the lagged operands of its
  // products: with z' the lagged symbol, k1 = c' s, m2 = c s' and m3 = d u'
  // give Re = k1 + m3 and Im = k1 - m2.
  typedef struct packed {
    logic signed [13:0] c;
    logic signed [13:0] d;
    logic signed [14:0] s;
    logic signed [14:0] u;
  } operand_t;

  operand_t z_now [2], z_history [2][4], lagged [3][2];

  always_ff @(posedge clk) begin
    if (ce) begin
      for (int e = 0; e < 2; e++) begin
        // stage 7
        z_now[e] <= '{c: z_c[e], d: z_d[e], s: 15'(z_c[e]) + 15'(z_d[e]), u: 15'(z_d[e]) - 15'(z_c[e])};
        z_history[e][0] <= z_now[e];
        for (int j = 1; j < 4; j++) z_history[e][j] <= z_history[e][j-1];
      end
    end
  end

  // Lag 64 is 32 pairs back. The block RAM has 64 entries and is read 31
  // entries behind the write, so both ports never meet at one address, and
  // a register after the read keeps its slow clock-to-out off the operand
  // adders and makes the delay 32 cycles.
  logic [5:0]  lag_address;
  logic [55:0] lag_64_read, lag_64_word;
  (* ram_style = "block", no_rw_check *) logic [55:0] lag_memory [64];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) lag_address <= '0;
    else if (ce) lag_address <= lag_address + 6'd1;
  end

  always_ff @(posedge clk) begin
    if (ce) begin
      lag_memory[lag_address] <= {z_c[1], z_d[1], z_c[0], z_d[0]};
      lag_64_read <= lag_memory[lag_address + 6'd33];
      lag_64_word <= lag_64_read;
    end
  end

  // Lagged operand of each lane for lag 1, 8 and 64: symbol 2t - 1 is lane 1
  // of the pair before, symbol 2t lane 0 of this pair
  always_comb begin
    lagged[0][0] = z_history[1][0];
    lagged[0][1] = z_now[0];
    lagged[1][0] = z_history[0][3];
    lagged[1][1] = z_history[1][3];
  end

  // Stage 8: operands
  logic signed [13:0] op_c [2], op_d [2], op_lag_c [3][2];
  logic signed [14:0] op_s [2], op_lag_s [3][2], op_lag_u [3][2];

  always_ff @(posedge clk) begin
    if (ce) begin
      for (int e = 0; e < 2; e++) begin
        logic signed [13:0] c64, d64;
        c64 = lag_64_word[28*e+14 +: 14];
        d64 = lag_64_word[28*e +: 14];
        op_c[e] <= z_now[e].c;
        op_d[e] <= z_now[e].d;
        op_s[e] <= z_now[e].s;
        for (int g = 0; g < 2; g++) begin
          op_lag_c[g][e] <= lagged[g][e].c;
          op_lag_s[g][e] <= lagged[g][e].s;
          op_lag_u[g][e] <= lagged[g][e].u;
        end
        op_lag_c[2][e] <= c64;
        op_lag_s[2][e] <= 15'(c64) + 15'(d64);
        op_lag_u[2][e] <= 15'(d64) - 15'(c64);
      end
    end
  end

  // Stage 9: products; stage 10: held once more, and zero where the term
  // does not count. The multipliers may sit far from their logic, so each
  // has a register on both sides.
  logic signed [25:0] k1 [3][2], m2 [3][2], m3 [3][2];
  logic signed [25:0] k1_held [3][2], m2_held [3][2], m3_held [3][2];

  always_ff @(posedge clk) begin
    if (ce) begin
      for (int g = 0; g < 3; g++) begin
        for (int e = 0; e < 2; e++) begin
          logic counts;
          k1[g][e] <= 26'(op_lag_c[g][e]) * 26'(op_s[e]);
          m2[g][e] <= 26'(op_c[e]) * 26'(op_lag_s[g][e]);
          m3[g][e] <= 26'(op_d[e]) * 26'(op_lag_u[g][e]);

          case (g)
            0: counts = control[9].lag_1[e];
            1: counts = control[9].lag_8[e];
            default: counts = control[9].lag_64[e];
          endcase
          if (counts) begin
            k1_held[g][e] <= k1[g][e];
            m2_held[g][e] <= m2[g][e];
            m3_held[g][e] <= m3[g][e];
          end else begin
            k1_held[g][e] <= '0;
            m2_held[g][e] <= '0;
            m3_held[g][e] <= '0;
          end
        end
      end
    end
  end

  // Stages 11 and 12: the two lanes' terms
  logic signed [26:0] k1_pair [3], m2_pair [3], m3_pair [3];
  logic signed [26:0] term_re [3], term_im [3];
  logic signed [35:0] sum_re [3], sum_im [3];

  always_ff @(posedge clk) begin
    if (ce) begin
      for (int g = 0; g < 3; g++) begin
        k1_pair[g] <= 27'(k1_held[g][0]) + 27'(k1_held[g][1]);
        m2_pair[g] <= 27'(m2_held[g][0]) + 27'(m2_held[g][1]);
        m3_pair[g] <= 27'(m3_held[g][0]) + 27'(m3_held[g][1]);
        term_re[g] <= k1_pair[g] + m3_pair[g];
        term_im[g] <= k1_pair[g] - m2_pair[g];
      end
    end
  end

  // Stage 13: accumulate. Over all 65,536 symbol values, |zc| <= 4,096,
  // |zd| <= 1,580, |s| and |u| <= 4,096 and |z|^2 <= 2^24, so a product fits
  // 26 bits and the real or imaginary part of a pair's terms is at most 2^25.
  // The pair sums and terms are exact in 27 bits and the sum of at most 720
  // pairs in 36 bits.
  // The sums are cleared on the cycle before the block's first term arrives,
  // by the flip-flops' synchronous reset, which keeps a zero select off the
  // adders. The term dropped then belongs to the block before, which has
  // finished its sums unless it was shorter than BLOCK_SYMBOLS allows.
  always_ff @(posedge clk) begin
    if (ce) begin
      for (int g = 0; g < 3; g++) begin
        if (control[11].first) begin
          sum_re[g] <= '0;
          sum_im[g] <= '0;
        end else begin
          sum_re[g] <= sum_re[g] + 36'(term_re[g]);
          sum_im[g] <= sum_im[g] + 36'(term_im[g]);
        end
      end
    end
  end

  // The sums are complete on the cycle after the last term was added
  assign sums_ready = control[13].last;
  assign sums_tag = control[13].tag;
  assign sums_full = control[13].full;
  assign estimate_end = trigger;

  always_comb begin
    for (int g = 0; g < 3; g++) begin
      sums_re[g] = 42'(sum_re[g]);
      sums_im[g] = 42'(sum_im[g]);
    end
  end

endmodule
