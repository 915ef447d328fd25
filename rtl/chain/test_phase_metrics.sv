// Clipped L1 distances of one lane's symbol under the 16 test phases. The
// rotations are constant multiplications built from shifts and adds, with the
// products of yI and yQ by each coefficient shared between phases. Both
// modulations share one datapath: the error magnitude is doubled for 16-QAM,
// so d = uI + uQ in both. Latency 7 cycles. make chain-metrics checks every
// distance against the specification for every 9-bit input pair.
module test_phase_metrics (
  input  logic              clk,
  input  logic              ce,
  input  logic              qam16,
  input  logic signed [8:0] y_i,
  input  logic signed [8:0] y_q,
  output logic [7:0]        distance [16]
);

  import chain_pkg::*;

  // Products of one component by every coefficient from a shared adder graph,
  // three levels deep: 5, 7 and 255 first, then 251 = 256 - 5, 245 = 255 - 10,
  // 121, 113, 81, 71, 49, 37 and 25 from 5 and 7, and last 237, 213 and 181 as
  // 245 less 8, 32 and 64, and 99 = 113 - 14. Even coefficients are shifts.
  typedef struct packed {
    logic signed [17:0] x1, x5, x7, p255;
  } base_t;

  typedef struct packed {
    logic signed [17:0] x1, x7;
    logic signed [17:0] p255, p251, p245, p121, p113, p81, p71, p49, p37, p25;
  } middle_t;

  typedef struct packed {
    logic signed [17:0] p256, p255, p251, p245, p237, p226, p213, p198, p181;
    logic signed [17:0] p25, p50, p74, p98, p121, p142, p162;
  } products_t;

  // The I and Q products of a coefficient come out of one adder, I in the low
  // width bits and Q above a guard bit. Each carry chain costs about four
  // logic cells of start and end after placement, so the products, sums and
  // magnitudes below share chains this way. The guard bits are ce and not
  // constants, because synthesis splits a chain at a constant guard. A pair
  // of !ce kills the carry into the upper field and a pair of ce gives a
  // subtraction's upper field its carry-in, whenever the result is registered.
  typedef struct packed {
    logic signed [17:0] q, i;
  } pair_t;

  function automatic pair_t pair_result(input logic [36:0] sum, input int width);
    pair_t r;
    r.i = 18'(signed'(sum << (37 - width)) >>> (37 - width));
    r.q = 18'(signed'(sum << (36 - 2 * width)) >>> (37 - width));
    return r;
  endfunction

  function automatic logic [36:0] pair_operand(input logic signed [17:0] value_i, value_q, input logic guard,
                                              input int width);
    logic [36:0] mask;
    mask = (37'(1) << width) - 37'(1);
    return (37'(value_q) << (width + 1)) | (37'(guard) << width) | (37'(value_i) & mask);
  endfunction

  function automatic pair_t pair_add(input logic signed [17:0] a_i, a_q, b_i, b_q, input logic enable,
                                     input int width);
    return pair_result(pair_operand(a_i, a_q, !enable, width) + pair_operand(b_i, b_q, !enable, width), width);
  endfunction

  function automatic pair_t pair_sub(input logic signed [17:0] a_i, a_q, b_i, b_q, input logic enable,
                                     input int width);
    return pair_result(pair_operand(a_i, a_q, enable, width) - pair_operand(b_i, b_q, !enable, width), width);
  endfunction

  function automatic void base_multiples(input logic signed [8:0] value_i, value_q, input logic enable,
                                         output base_t b_i, output base_t b_q);
    logic signed [17:0] x_i, x_q;
    pair_t r;
    x_i = 18'(value_i);
    x_q = 18'(value_q);
    b_i.x1 = x_i;
    b_q.x1 = x_q;
    r = pair_add(x_i, x_q, x_i <<< 2, x_q <<< 2, enable, 12);
    b_i.x5 = r.i;
    b_q.x5 = r.q;
    r = pair_sub(x_i <<< 3, x_q <<< 3, x_i, x_q, enable, 12);
    b_i.x7 = r.i;
    b_q.x7 = r.q;
    r = pair_sub(x_i <<< 8, x_q <<< 8, x_i, x_q, enable, 17);
    b_i.p255 = r.i;
    b_q.p255 = r.q;
  endfunction

  function automatic void middle_multiples(input base_t b_i, b_q, input logic enable,
                                           output middle_t m_i, output middle_t m_q);
    pair_t r;
    m_i.x1 = b_i.x1;
    m_q.x1 = b_q.x1;
    m_i.x7 = b_i.x7;
    m_q.x7 = b_q.x7;
    m_i.p255 = b_i.p255;
    m_q.p255 = b_q.p255;
    r = pair_sub(b_i.x1 <<< 8, b_q.x1 <<< 8, b_i.x5, b_q.x5, enable, 17);
    m_i.p251 = r.i;
    m_q.p251 = r.q;
    r = pair_sub(b_i.p255, b_q.p255, b_i.x5 <<< 1, b_q.x5 <<< 1, enable, 17);
    m_i.p245 = r.i;
    m_q.p245 = r.q;
    r = pair_sub(b_i.x1 <<< 7, b_q.x1 <<< 7, b_i.x7, b_q.x7, enable, 16);
    m_i.p121 = r.i;
    m_q.p121 = r.q;
    r = pair_add(b_i.x7 <<< 4, b_q.x7 <<< 4, b_i.x1, b_q.x1, enable, 16);
    m_i.p113 = r.i;
    m_q.p113 = r.q;
    r = pair_add(b_i.x5 <<< 4, b_q.x5 <<< 4, b_i.x1, b_q.x1, enable, 16);
    m_i.p81 = r.i;
    m_q.p81 = r.q;
    r = pair_add(b_i.x1 <<< 6, b_q.x1 <<< 6, b_i.x7, b_q.x7, enable, 16);
    m_i.p71 = r.i;
    m_q.p71 = r.q;
    r = pair_sub(b_i.x7 <<< 3, b_q.x7 <<< 3, b_i.x7, b_q.x7, enable, 15);
    m_i.p49 = r.i;
    m_q.p49 = r.q;
    r = pair_add(b_i.x1 <<< 5, b_q.x1 <<< 5, b_i.x5, b_q.x5, enable, 15);
    m_i.p37 = r.i;
    m_q.p37 = r.q;
    r = pair_sub(b_i.x1 <<< 5, b_q.x1 <<< 5, b_i.x7, b_q.x7, enable, 14);
    m_i.p25 = r.i;
    m_q.p25 = r.q;
  endfunction

  function automatic void all_products(input middle_t m_i, m_q, input logic enable,
                                       output products_t p_i, output products_t p_q);
    pair_t r;
    p_i.p256 = m_i.x1 <<< 8;
    p_q.p256 = m_q.x1 <<< 8;
    p_i.p255 = m_i.p255;
    p_q.p255 = m_q.p255;
    p_i.p251 = m_i.p251;
    p_q.p251 = m_q.p251;
    p_i.p245 = m_i.p245;
    p_q.p245 = m_q.p245;
    r = pair_sub(m_i.p245, m_q.p245, m_i.x1 <<< 3, m_q.x1 <<< 3, enable, 17);
    p_i.p237 = r.i;
    p_q.p237 = r.q;
    p_i.p226 = m_i.p113 <<< 1;
    p_q.p226 = m_q.p113 <<< 1;
    r = pair_sub(m_i.p245, m_q.p245, m_i.x1 <<< 5, m_q.x1 <<< 5, enable, 17);
    p_i.p213 = r.i;
    p_q.p213 = r.q;
    r = pair_sub(m_i.p113, m_q.p113, m_i.x7 <<< 1, m_q.x7 <<< 1, enable, 16);
    p_i.p198 = r.i <<< 1;
    p_q.p198 = r.q <<< 1;
    r = pair_sub(m_i.p245, m_q.p245, m_i.x1 <<< 6, m_q.x1 <<< 6, enable, 17);
    p_i.p181 = r.i;
    p_q.p181 = r.q;
    p_i.p25 = m_i.p25;
    p_q.p25 = m_q.p25;
    p_i.p50 = m_i.p25 <<< 1;
    p_q.p50 = m_q.p25 <<< 1;
    p_i.p74 = m_i.p37 <<< 1;
    p_q.p74 = m_q.p37 <<< 1;
    p_i.p98 = m_i.p49 <<< 1;
    p_q.p98 = m_q.p49 <<< 1;
    p_i.p121 = m_i.p121;
    p_q.p121 = m_q.p121;
    p_i.p142 = m_i.p71 <<< 1;
    p_q.p142 = m_q.p71 <<< 1;
    p_i.p162 = m_i.p81 <<< 1;
    p_q.p162 = m_q.p81 <<< 1;
  endfunction

  function automatic logic signed [17:0] product_by(input products_t p, input int coefficient);
    case (coefficient)
      256: return p.p256;
      255: return p.p255;
      251: return p.p251;
      245: return p.p245;
      237: return p.p237;
      226: return p.p226;
      213: return p.p213;
      198: return p.p198;
      181: return p.p181;
      25: return p.p25;
      50: return p.p50;
      74: return p.p74;
      98: return p.p98;
      121: return p.p121;
      142: return p.p142;
      162: return p.p162;
      default: return '0;
    endcase
  endfunction

  // Stages 1 to 3: products
  base_t     base_i, base_q;
  middle_t   middle_i, middle_q;
  products_t products_i, products_q;
  logic      qam16_stage [1:6];

  always_ff @(posedge clk) begin
    if (ce) begin
      base_t     next_base_i, next_base_q;
      middle_t   next_middle_i, next_middle_q;
      products_t next_products_i, next_products_q;
      base_multiples(y_i, y_q, ce, next_base_i, next_base_q);
      middle_multiples(base_i, base_q, ce, next_middle_i, next_middle_q);
      all_products(middle_i, middle_q, ce, next_products_i, next_products_q);
      base_i <= next_base_i;
      base_q <= next_base_q;
      middle_i <= next_middle_i;
      middle_q <= next_middle_q;
      products_i <= next_products_i;
      products_q <= next_products_q;
      qam16_stage[1] <= qam16;
      for (int s = 2; s <= 6; s++) qam16_stage[s] <= qam16_stage[s-1];
    end
  end

  // Stage 4: rotated sums, kept from bit 7 up; the rounding half is added in
  // stage 5 on these few bits instead of as a third operand here. Five
  // phases share one adder, with guard bits of ce between the sums.
  localparam int GROUP = 5;
  localparam int FIELD = 19;
  localparam int LANES_PER_CHAIN = 8;

  logic signed [10:0] half_i [PHASES], half_q [PHASES];

  always_ff @(posedge clk) begin
    if (ce) begin
      half_i[0] <= 11'(products_i.p256 >>> 7);
      half_q[0] <= 11'(products_q.p256 >>> 7);
      for (int g = 0; g < (PHASES - 1) / GROUP; g++) begin
        logic [GROUP*FIELD-2:0] cos_i, sin_q, cos_q, sin_i, sums_i, sums_q;
        for (int k = 0; k < GROUP; k++) begin
          int b;
          b = 1 + GROUP * g + k;
          cos_i[FIELD*k +: 18] = product_by(products_i, TEST_COS[b]);
          sin_q[FIELD*k +: 18] = product_by(products_q, TEST_SIN[b]);
          cos_q[FIELD*k +: 18] = product_by(products_q, TEST_COS[b]);
          sin_i[FIELD*k +: 18] = product_by(products_i, TEST_SIN[b]);
          if (k < GROUP - 1) begin
            cos_i[FIELD*k + 18] = !ce;
            sin_q[FIELD*k + 18] = !ce;
            cos_q[FIELD*k + 18] = ce;
            sin_i[FIELD*k + 18] = !ce;
          end
        end
        sums_i = cos_i + sin_q;
        sums_q = cos_q - sin_i;
        for (int k = 0; k < GROUP; k++) begin
          half_i[1 + GROUP * g + k] <= sums_i[FIELD*k + 7 +: 11];
          half_q[1 + GROUP * g + k] <= sums_q[FIELD*k + 7 +: 11];
        end
      end
    end
  end

  // Stage 5: with T = sum >>> 7 = 2q + r, x = (sum + 128) >>> 8 = q + r. The
  // error before the rounding bit is w = (q mod 128) - 64 in QPSK and
  // (q mod 64) - 32 in 16-QAM (the spec's e for |x| < 128), and |w + r| is
  // w + r for w >= 0 and ~w + (1 - r) below, an operand of at most 63 and a
  // carry (at the wrap, w + r = 64 or 32 gives the same magnitude as -64 or
  // -32). Saturation, u = 64, is taken for q outside -128 to 127 and clears
  // the operand and carry; x = 128 (q = 127, r = 1) already gives 64 through
  // the wrap.
  typedef struct packed {
    logic       saturated;
    logic [5:0] operand;
    logic       carry;
  } error_t;

  error_t error_i [PHASES], error_q [PHASES];

  function automatic error_t error_parts(input logic signed [10:0] half, input logic qam);
    error_t e;
    logic signed [9:0] q;
    logic              r;
    logic [6:0]        w;
    q = half[10:1];
    r = half[0];
    w = qam ? {~q[5], ~q[5], q[4:0]} : {~q[6], q[5:0]};
    e.saturated = q[9:7] != 3'b000 && q[9:7] != 3'b111;
    e.operand = e.saturated ? '0 : w[5:0] ^ {6{w[6]}};
    e.carry = !e.saturated && (w[6] ^ r);
    return e;
  endfunction

  always_ff @(posedge clk) begin
    if (ce) begin
      for (int b = 0; b < PHASES; b++) begin
        error_i[b] <= error_parts(half_i[b], qam16_stage[4]);
        error_q[b] <= error_parts(half_q[b], qam16_stage[4]);
      end
    end
  end

  // Stage 6: uQ = operand + carry, and the I operand lined up for the last
  // add. In 16-QAM both operands are shifted up with the I carry below them,
  // so (2 oI + cI) + (2 uQ + cI) = 2 (uI + uQ), and in QPSK the I carry is
  // the carry-in. This saves the I magnitude's own adder. A saturated part
  // adds 64 through bit 6.
  logic [6:0] operand_i [PHASES], magnitude_q [PHASES];
  logic       carry_i [PHASES], saturated_q [PHASES];

  always_ff @(posedge clk) begin
    if (ce) begin
      for (int b = 0; b < PHASES; b++) begin
        error_t e;
        e = error_i[b];
        operand_i[b] <= qam16_stage[5] ? {e.saturated, e.operand[4:0], e.carry} : {e.saturated, e.operand};
        carry_i[b] <= e.carry;
        saturated_q[b] <= error_q[b].saturated;
      end

      // eight magnitudes in one chain, each carry-in through its guard pair
      for (int g = 0; g < PHASES / LANES_PER_CHAIN; g++) begin
        logic [7*LANES_PER_CHAIN-1:0] operands, carries, magnitudes;
        operands = '0;
        carries = '0;
        for (int k = 0; k < LANES_PER_CHAIN; k++) begin
          operands[7*k +: 6] = error_q[LANES_PER_CHAIN*g + k].operand;
          if (k > 0) begin
            operands[7*k - 1] = error_q[LANES_PER_CHAIN*g + k].carry;
            carries[7*k - 1] = error_q[LANES_PER_CHAIN*g + k].carry;
          end
        end
        magnitudes = operands + carries + (7*LANES_PER_CHAIN)'(error_q[LANES_PER_CHAIN*g].carry);
        for (int k = 0; k < LANES_PER_CHAIN; k++) magnitude_q[LANES_PER_CHAIN*g + k] <= magnitudes[7*k +: 7];
      end
    end
  end

  // Stage 7: d = uI + uQ, 0 to 128, with the 16-QAM magnitudes doubled,
  // eight distances in one chain
  always_ff @(posedge clk) begin
    if (ce) begin
      for (int g = 0; g < PHASES / LANES_PER_CHAIN; g++) begin
        logic [8*LANES_PER_CHAIN-1:0] left, right, sums;
        for (int k = 0; k < LANES_PER_CHAIN; k++) begin
          int b;
          logic [6:0] m;
          logic       carry_in;
          b = LANES_PER_CHAIN * g + k;
          m = magnitude_q[b];
          carry_in = !qam16_stage[6] && carry_i[b];
          left[8*k +: 7] = operand_i[b];
          right[8*k +: 7] = qam16_stage[6] ? {saturated_q[b] | m[5], m[4:0], carry_i[b]}
                                           : {saturated_q[b] | m[6], m[5:0]};
          if (k > 0) begin
            left[8*k - 1] = carry_in;
            right[8*k - 1] = carry_in;
          end
        end
        left[8*LANES_PER_CHAIN-1] = 1'b0;
        right[8*LANES_PER_CHAIN-1] = 1'b0;
        sums = left + right + (8*LANES_PER_CHAIN)'(!qam16_stage[6] && carry_i[LANES_PER_CHAIN*g]);
        for (int k = 0; k < LANES_PER_CHAIN; k++) distance[LANES_PER_CHAIN*g + k] <= sums[8*k +: 8];
      end
    end
  end

endmodule
