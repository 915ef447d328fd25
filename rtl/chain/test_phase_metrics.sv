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

  function automatic base_t base_multiples(input logic signed [8:0] value);
    base_t b;
    logic signed [17:0] x;
    x = 18'(value);
    b.x1 = x;
    b.x5 = x + (x <<< 2);
    b.x7 = (x <<< 3) - x;
    b.p255 = (x <<< 8) - x;
    return b;
  endfunction

  function automatic middle_t middle_multiples(input base_t b);
    middle_t m;
    m.x1 = b.x1;
    m.x7 = b.x7;
    m.p255 = b.p255;
    m.p251 = (b.x1 <<< 8) - b.x5;
    m.p245 = b.p255 - (b.x5 <<< 1);
    m.p121 = (b.x1 <<< 7) - b.x7;
    m.p113 = (b.x7 <<< 4) + b.x1;
    m.p81 = (b.x5 <<< 4) + b.x1;
    m.p71 = (b.x1 <<< 6) + b.x7;
    m.p49 = (b.x7 <<< 3) - b.x7;
    m.p37 = (b.x1 <<< 5) + b.x5;
    m.p25 = (b.x1 <<< 5) - b.x7;
    return m;
  endfunction

  function automatic products_t all_products(input middle_t m);
    products_t p;
    p.p256 = m.x1 <<< 8;
    p.p255 = m.p255;
    p.p251 = m.p251;
    p.p245 = m.p245;
    p.p237 = m.p245 - (m.x1 <<< 3);
    p.p226 = m.p113 <<< 1;
    p.p213 = m.p245 - (m.x1 <<< 5);
    p.p198 = (m.p113 - (m.x7 <<< 1)) <<< 1;
    p.p181 = m.p245 - (m.x1 <<< 6);
    p.p25 = m.p25;
    p.p50 = m.p25 <<< 1;
    p.p74 = m.p37 <<< 1;
    p.p98 = m.p49 <<< 1;
    p.p121 = m.p121;
    p.p142 = m.p71 <<< 1;
    p.p162 = m.p81 <<< 1;
    return p;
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
      base_i <= base_multiples(y_i);
      base_q <= base_multiples(y_q);
      middle_i <= middle_multiples(base_i);
      middle_q <= middle_multiples(base_q);
      products_i <= all_products(middle_i);
      products_q <= all_products(middle_q);
      qam16_stage[1] <= qam16;
      for (int s = 2; s <= 6; s++) qam16_stage[s] <= qam16_stage[s-1];
    end
  end

  // Stage 4: rotated sums, kept from bit 7 up; the rounding half is added in
  // stage 5 on these few bits instead of as a third operand here
  logic signed [10:0] half_i [PHASES], half_q [PHASES];

  always_ff @(posedge clk) begin
    if (ce) begin
      for (int b = 0; b < PHASES; b++) begin
        logic signed [17:0] sum_i, sum_q;
        if (b == 0) begin
          sum_i = products_i.p256;
          sum_q = products_q.p256;
        end else begin
          sum_i = product_by(products_i, TEST_COS[b]) + product_by(products_q, TEST_SIN[b]);
          sum_q = product_by(products_q, TEST_COS[b]) - product_by(products_i, TEST_SIN[b]);
        end
        half_i[b] <= 11'(sum_i >>> 7);
        half_q[b] <= 11'(sum_q >>> 7);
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
        magnitude_q[b] <= 7'(error_q[b].operand) + 7'(error_q[b].carry);
        saturated_q[b] <= error_q[b].saturated;
      end
    end
  end

  // Stage 7: d = uI + uQ, 0 to 128, with the 16-QAM magnitudes doubled
  always_ff @(posedge clk) begin
    if (ce) begin
      for (int b = 0; b < PHASES; b++) begin
        logic [6:0] m, operand_q;
        m = magnitude_q[b];
        operand_q = qam16_stage[6] ? {saturated_q[b] | m[5], m[4:0], carry_i[b]} : {saturated_q[b] | m[6], m[5:0]};
        distance[b] <= 8'(operand_i[b]) + 8'(operand_q) + 8'(!qam16_stage[6] && carry_i[b]);
      end
    end
  end

endmodule
