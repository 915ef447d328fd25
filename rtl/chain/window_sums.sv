// Window sums of the 16 test phases for one polarization, one set per core
// cycle. The three lanes' distances are first added into a cycle sum. The
// centre cycle sits CENTRE cycles behind the newest cycle sum (the front),
// and one running sum per phase adds the cycle entering the window and
// subtracts the one leaving it. Both are read from delay memories at offsets
// set by the window size of the centre's block, and are dropped when they
// belong to another block, which clips the window at both block edges in
// whole cycles. A block's first h cycles are summed straight from the front,
// and that pre-sum seeds the running sum at the block's first centre.
module window_sums #(
  parameter int CENTRE = 15
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  ce,
  input  chain_pkg::mode_t      modes [chain_pkg::TAGS],
  input  chain_pkg::marks_t     front_marks,
  input  logic [7:0]            distance [3][16],
  output chain_pkg::marks_t     centre_marks,
  output logic [12:0]           window [16]
);

  import chain_pkg::*;

  // The enter tap is read CENTRE - h - 2 cycles behind the front and must
  // come from the memory, so at least one cycle back for h = 10
  if (CENTRE < 13 || CENTRE > 17) begin : centre_check
    $error("window_sums: CENTRE must be 13 to 17");
  end

  // Cycle sums
  marks_t     front;
  logic [8:0] cycle_sum [16];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      front <= NO_MARKS;
      for (int b = 0; b < 16; b++) cycle_sum[b] <= '0;
    end else if (ce) begin
      front <= front_marks;
      for (int b = 0; b < 16; b++)
        cycle_sum[b] <= (front_marks.valid[0] ? 9'(distance[0][b]) : 9'd0)
                      + (front_marks.valid[1] ? 9'(distance[1][b]) : 9'd0)
                      + (front_marks.valid[2] ? 9'(distance[2][b]) : 9'd0);
    end
  end

  // Block pre-sum of the first h cycles. A block's first cycle always takes
  // part (h >= 1); after it a count of the cycles left, kept with a flag so
  // that the adders' enable comes from a register.
  logic [3:0]  pre_left;
  logic        pre_more;
  logic [3:0]  front_half;
  logic [12:0] pre_sum [16];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) front_half <= 4'd10;
    else if (ce) front_half <= 4'(half_window_cycles(modes[front_marks.tag].window));
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      pre_left <= '0;
      pre_more <= 1'b0;
      for (int b = 0; b < 16; b++) pre_sum[b] <= '0;
    end else if (ce) begin
      if (front.first) begin
        pre_left <= front_half - 4'd1;
        pre_more <= front_half != 4'd1;
        for (int b = 0; b < 16; b++) pre_sum[b] <= 13'(cycle_sum[b]);
      end else if (pre_more) begin
        pre_left <= pre_left - 4'd1;
        pre_more <= pre_left != 4'd1;
        for (int b = 0; b < 16; b++) pre_sum[b] <= pre_sum[b] + 13'(cycle_sum[b]);
      end
    end
  end

  // Marker history behind the front
  marks_t history [1:CENTRE];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      for (int h = 1; h <= CENTRE; h++) history[h] <= NO_MARKS;
    end else if (ce) begin
      history[1] <= front;
      for (int h = 2; h <= CENTRE; h++) history[h] <= history[h-1];
    end
  end

  // Tap offsets of the centre that reaches the taps three cycles later,
  // looked up a cycle ahead: entering CENTRE - h - 2 and leaving CENTRE + h - 1
  // cycles behind the front (the memories' reads take two cycles)
  logic [3:0] centre_half;
  logic [3:0] enter_back;
  logic [4:0] leave_back;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) centre_half <= 4'd10;
    else if (ce) centre_half <= 4'(half_window_cycles(modes[history[CENTRE-3].tag].window));
  end

  assign enter_back = 4'(CENTRE - 2) - centre_half;
  assign leave_back = 5'(CENTRE - 1) + 5'(centre_half);

  // Delay memories, one word per cycle: the cycle sums, lane 0's valid bit
  // (set in every cycle of a block) and the tag
  localparam int WORD = 16 * 9 + 1 + $bits(tag_t);
  logic [WORD-1:0] front_word;
  logic [4:0]      write_address;

  always_comb begin
    front_word = {front.tag, front.valid[0], 144'(0)};
    for (int b = 0; b < 16; b++) front_word[b*9 +: 9] = cycle_sum[b];
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) write_address <= '0;
    else if (ce) write_address <= write_address + 5'd1;
  end

  logic [WORD-1:0] enter_word, leave_word;

  chain_ram #(.WIDTH(WORD), .ADDRESS_BITS(4), .BLOCK(1'b0), .OUTPUT_REGISTER(1'b1)) enter_memory (
    .clk, .ce,
    .write(1'b1), .write_address(write_address[3:0]), .write_data(front_word),
    .read_address(write_address[3:0] - enter_back), .read_data(enter_word)
  );

  chain_ram #(.WIDTH(WORD), .ADDRESS_BITS(5), .BLOCK(1'b1), .OUTPUT_REGISTER(1'b1)) leave_memory (
    .clk, .ce,
    .write(1'b1), .write_address(write_address), .write_data(front_word),
    .read_address(write_address - leave_back), .read_data(leave_word)
  );

  // Stage 1: taps of the centre cycle, dropped outside its block, and their
  // difference
  marks_t centre;
  assign centre = history[CENTRE];

  function automatic logic word_in_block(input logic [WORD-1:0] word, input tag_t tag);
    return word[144] && tag_t'(word[WORD-1:145]) == tag;
  endfunction

  logic              enter_in, leave_in;
  logic signed [9:0] delta [16];
  marks_t            marks_1;
  logic              start_1;

  assign enter_in = word_in_block(enter_word, centre.tag);
  assign leave_in = word_in_block(leave_word, centre.tag);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      marks_1 <= NO_MARKS;
      start_1 <= 1'b0;
    end else if (ce) begin
      marks_1 <= centre;
      start_1 <= centre.first;
    end
  end

  always_ff @(posedge clk) begin
    if (ce) begin
      for (int b = 0; b < 16; b++)
        delta[b] <= (enter_in ? 10'(enter_word[b*9 +: 9]) : 10'd0)
                  - (leave_in ? 10'(leave_word[b*9 +: 9]) : 10'd0);
    end
  end

  // Stage 2: running sums (modulo 2^13, the sums themselves stay below 8,065).
  // A block's first centre starts from the pre-sum.
  logic [12:0] running [16];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      centre_marks <= NO_MARKS;
      for (int b = 0; b < 16; b++) running[b] <= '0;
    end else if (ce) begin
      centre_marks <= marks_1;
      for (int b = 0; b < 16; b++) running[b] <= (start_1 ? pre_sum[b] : running[b]) + 13'(delta[b]);
    end
  end

  assign window = running;

endmodule
