// Final rotation of one lane by its chosen test phase, then the decision: the
// quadrant of the decided point, the absolute quadrant and, for 16-QAM, the
// in-quadrant bits. Three multipliers, latency 4.
module phase_decision (
  input  logic              clk,
  input  logic              ce,
  input  logic              qam16,
  input  logic signed [8:0] y_i,
  input  logic signed [8:0] y_q,
  input  logic [3:0]        best,
  input  logic [1:0]        quadrant_count,
  output logic [1:0]        absolute_quadrant,
  output logic              inner_i,
  output logic              inner_q,
  output logic signed [8:0] decided_i,
  output logic signed [8:0] decided_q
);

  import chain_pkg::*;

  // Stage 1: k1 = c(yI + yQ), k2 = yI(-s - c), k3 = yQ(c - s)
  logic signed [9:0]  op_cos, op_sum;
  logic signed [10:0] op_neg, op_diff;
  logic signed [8:0]  op_i, op_q;
  logic [1:0]         count_stage [1:3];
  logic               qam16_stage [1:3];

  always_ff @(posedge clk) begin
    if (ce) begin
      // constant operands per phase, so that no adder follows the index
      for (int b = 0; b < PHASES; b++) begin
        if (best == 4'(b)) begin
          op_cos <= 10'(TEST_COS[b]);
          op_neg <= 11'(-TEST_SIN[b] - TEST_COS[b]);
          op_diff <= 11'(TEST_COS[b] - TEST_SIN[b]);
        end
      end
      op_sum <= 10'(y_i) + 10'(y_q);
      op_i <= y_i;
      op_q <= y_q;
      count_stage[1] <= quadrant_count;
      qam16_stage[1] <= qam16;
      for (int s = 2; s <= 3; s++) begin
        count_stage[s] <= count_stage[s-1];
        qam16_stage[s] <= qam16_stage[s-1];
      end
    end
  end

  // Stage 2: products; stage 3: z = r_bh
  logic signed [19:0] k1, k2, k3;
  logic signed [8:0]  z_i, z_q;

  always_ff @(posedge clk) begin
    if (ce) begin
      k1 <= 20'(op_cos) * 20'(op_sum);
      k2 <= 20'(op_i) * 20'(op_neg);
      k3 <= 20'(op_q) * 20'(op_diff);
      z_i <= 9'((k1 - k3 + 20'sd128) >>> 8);
      z_q <= 9'((k1 + k2 + 20'sd128) >>> 8);
    end
  end

  // Stage 4: slice. Levels are never zero, so the sign gives the quadrant; a
  // 16-QAM component is on an outer level when x >= 64 or x < -64.
  logic [1:0] point_quadrant;
  logic outer_i, outer_q;

  always_comb begin
    case ({z_q[8], z_i[8]})
      2'b00: point_quadrant = 2'd0;
      2'b01: point_quadrant = 2'd1;
      2'b11: point_quadrant = 2'd2;
      default: point_quadrant = 2'd3;
    endcase
    outer_i = (z_i >= 9'sd64) || (z_i < -9'sd64);
    outer_q = (z_q >= 9'sd64) || (z_q < -9'sd64);
  end

  always_ff @(posedge clk) begin
    if (ce) begin
      absolute_quadrant <= point_quadrant - count_stage[3];
      decided_i <= z_i;
      decided_q <= z_q;
      // turned back into quadrant 0, odd quadrants swap the components
      if (point_quadrant[0]) begin
        inner_i <= qam16_stage[3] && outer_q;
        inner_q <= qam16_stage[3] && outer_i;
      end else begin
        inner_i <= qam16_stage[3] && outer_i;
        inner_q <= qam16_stage[3] && outer_q;
      end
    end
  end

endmodule
