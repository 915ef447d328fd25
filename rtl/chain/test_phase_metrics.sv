// Clipped L1 distances of one lane's symbol under the 16 test phases. The
// rotations are constant multiplications built from shifts and adds, with the
// products of yI and yQ by each coefficient shared between phases. Both
// modulations share one datapath: the error magnitude is doubled for 16-QAM,
// so d = uI + uQ in both. Latency 7 cycles.
module test_phase_metrics (
  input  logic              clk,
  input  logic              ce,
  input  logic              qam16,
  input  logic signed [8:0] y_i,
  input  logic signed [8:0] y_q,
  output logic [7:0]        distance [16]
);

  import chain_pkg::*;

  // Products of one component by every coefficient, from a shared adder graph:
  // 1, 3, 5, 7, 15, 17 first, then 255, 251, 245, 237, 71, 121, 25, 113, 99,
  // 37, 49, 81, then 213 = 3 * 71 and 181 = 121 + 4 * 15. Even coefficients
  // are shifts of odd ones.
  typedef struct packed {
    logic signed [17:0] x1, x3, x5, x7, x15, x17;
  } base_t;

  typedef struct packed {
    logic signed [17:0] x1, x15;
    logic signed [17:0] p255, p251, p245, p237, p71, p121, p25, p113, p99, p37, p49, p81;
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
    b.x3 = x + (x <<< 1);
    b.x5 = x + (x <<< 2);
    b.x7 = (x <<< 3) - x;
    b.x15 = (x <<< 4) - x;
    b.x17 = (x <<< 4) + x;
    return b;
  endfunction

  function automatic middle_t middle_multiples(input base_t b);
    middle_t m;
    m.x1 = b.x1;
    m.x15 = b.x15;
    m.p255 = (b.x1 <<< 8) - b.x1;
    m.p251 = (b.x1 <<< 8) - b.x5;
    m.p245 = (b.x15 <<< 4) + b.x5;
    m.p237 = (b.x15 <<< 4) - b.x3;
    m.p71 = (b.x1 <<< 6) + b.x7;
    m.p121 = (b.x1 <<< 7) - b.x7;
    m.p25 = (b.x1 <<< 5) - b.x7;
    m.p113 = (b.x1 <<< 7) - b.x15;
    m.p99 = (b.x3 <<< 5) + b.x3;
    m.p37 = (b.x1 <<< 5) + b.x5;
    m.p49 = (b.x1 <<< 6) - b.x15;
    m.p81 = (b.x1 <<< 6) + b.x17;
    return m;
  endfunction

  function automatic products_t all_products(input middle_t m);
    products_t p;
    p.p256 = m.x1 <<< 8;
    p.p255 = m.p255;
    p.p251 = m.p251;
    p.p245 = m.p245;
    p.p237 = m.p237;
    p.p226 = m.p113 <<< 1;
    p.p213 = m.p71 + (m.p71 <<< 1);
    p.p198 = m.p99 <<< 1;
    p.p181 = m.p121 + (m.x15 <<< 2);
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
  logic      qam16_stage [1:5];

  always_ff @(posedge clk) begin
    if (ce) begin
      base_i <= base_multiples(y_i);
      base_q <= base_multiples(y_q);
      middle_i <= middle_multiples(base_i);
      middle_q <= middle_multiples(base_q);
      products_i <= all_products(middle_i);
      products_q <= all_products(middle_q);
      qam16_stage[1] <= qam16;
      for (int s = 2; s <= 5; s++) qam16_stage[s] <= qam16_stage[s-1];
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
  // w + r for w >= 0 and ~w + (1 - r) below, one adder with a carry-in in
  // stage 6 (at the wrap, w + r = 64 or 32 gives the same magnitude as -64 or
  // -32). Saturation, u = 64, is taken for q outside -128 to 127; x = 128
  // (q = 127, r = 1) already gives 64 through the wrap.
  typedef struct packed {
    logic       saturated;
    logic [6:0] operand;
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
    e.operand = w ^ {7{w[6]}};
    e.carry = w[6] ^ r;
    e.saturated = q[9:7] != 3'b000 && q[9:7] != 3'b111;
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

  // Stage 6: u = |e'|, 0 to 64, with the 16-QAM error doubled
  logic [6:0] magnitude_i [PHASES], magnitude_q [PHASES];

  function automatic logic [6:0] magnitude(input error_t e, input logic qam);
    logic [6:0] m;
    m = e.operand + 7'(e.carry);
    if (e.saturated) return 7'd64;
    return qam ? {m[5:0], 1'b0} : m;
  endfunction

  always_ff @(posedge clk) begin
    if (ce) begin
      for (int b = 0; b < PHASES; b++) begin
        magnitude_i[b] <= magnitude(error_i[b], qam16_stage[5]);
        magnitude_q[b] <= magnitude(error_q[b], qam16_stage[5]);
      end
    end
  end

  // Stage 7: d = uI + uQ, 0 to 128
  always_ff @(posedge clk) begin
    if (ce) begin
      for (int b = 0; b < PHASES; b++) distance[b] <= 8'(magnitude_i[b]) + 8'(magnitude_q[b]);
    end
  end

endmodule
