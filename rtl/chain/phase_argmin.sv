// Smallest window sum among the active test phases of one lane, ties to the
// smallest index. One comparison level per cycle, latency 4.
module phase_argmin (
  input  logic        clk,
  input  logic        ce,
  input  logic [1:0]  phases,
  input  logic [12:0] window [16],
  output logic [3:0]  best
);

  typedef struct packed {
    logic [12:0] sum;
    logic [3:0]  index;
  } candidate_t;

  // The right candidate wins only when strictly smaller and allowed to compete
  function automatic candidate_t pick(input candidate_t left, input candidate_t right, input logic compete);
    return (compete && right.sum < left.sum) ? right : left;
  endfunction

  logic all_sixteen, at_least_eight;
  assign all_sixteen = (phases == 2'd0) || (phases == 2'd3);
  assign at_least_eight = all_sixteen || (phases == 2'd1);

  candidate_t level_1 [8], level_2 [4], level_3 [2];
  logic       at_least_eight_1;

  always_ff @(posedge clk) begin
    if (ce) begin
      for (int n = 0; n < 8; n++)
        level_1[n] <= pick('{sum: window[2*n], index: 4'(2*n)}, '{sum: window[2*n+1], index: 4'(2*n+1)}, all_sixteen);
      at_least_eight_1 <= at_least_eight;
      for (int n = 0; n < 4; n++) level_2[n] <= pick(level_1[2*n], level_1[2*n+1], at_least_eight_1);
      for (int n = 0; n < 2; n++) level_3[n] <= pick(level_2[2*n], level_2[2*n+1], 1'b1);
      best <= pick(level_3[0], level_3[1], 1'b1).index;
    end
  end

endmodule
