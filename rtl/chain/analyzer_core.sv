// Core-domain analyzer: the X and Y recovery chains in lockstep, the block
// verdict, the result stream and the cumulative counters. Each block gets a
// 3-bit tag at the input; its mode and end descriptor wait in contexts under
// that tag until the block's last symbol leaves both counting stages. The
// record writer then turns the verdict into records in an output FIFO, and a
// record group becomes visible, and the counters move, only after its last
// word is written, so that a core reset never leaves half a record behind.
//
// Counter read port (counter_address in, counter_data one cycle later):
//
//   Address      Contents
//   0x00-0x0f    48-bit counters, address = 8 p + 2 t + e: polarization p
//                (0 X, 1 Y), tributary t, e = 0 bits or 1 errors
//   0x10         Valid blocks (32 bits)
//   0x11         Void blocks (32 bits)
//   0x12         Slips of X (32 bits)
//   0x13         Slips of Y (32 bits)
//   others       0
//
// The cumulative counters and the output FIFO keep their contents through a
// core reset; counter_clear zeroes the counters. A record's counts are added
// on the cycle after its last word is written (a clear on that cycle or
// earlier counts the block after the clear). While counter_hold is high the
// record writer waits, so no count moves from its second cycle on until the
// cycle after it falls. The output FIFO holds 512 words and
// drains one a cycle, also while ce is low; a block's records are at most 150
// words. Nothing is output while the reset is asserted, and after it one void
// record (cause 13, index 0xFFFFFFFF) stands for every block that was in the
// core.
//
// error_flags, sticky until a core reset:
//   0  a slip queue is full, or a record asks for a slip its log does not hold
//   1  more than eight verdicts wait for the record writer
//   2  a valid block's verdict comes while the previous one is being written
//   3  the X and Y chains commit on different cycles or tags
//   4  a block marked valid has a symbol count other than BLOCK_SYMBOLS
//   5  a ninth block enters while eight have no record yet (tags would repeat)
//   6  the core stream breaks its rules (a partial cycle inside a block, or a
//      start before the previous block's end)
module analyzer_core #(
  parameter int BLOCK_SYMBOLS = 65536,
  parameter string TABLE_FILE = "rtl/chain/gen/derotator_table.hex"
) (
  input  logic             clk,
  input  logic             rst,
  // Copies of rst for chain_x and chain_y
  input  logic [1:0]       chain_rst,

  input  logic [14:0]      ce_copies,
  input  logic [2:0]       lane_valid,
  input  logic             block_start,
  input  logic             block_end,
  input  logic             block_void,
  input  logic [3:0]       void_cause,
  input  logic [31:0]      block_index,
  input  logic [47:0]      x_lanes,
  input  logic [47:0]      y_lanes,
  input  logic [5:0]       phase_ctrl,

  input  logic             counter_clear,
  input  logic [5:0]       counter_address,
  output logic [47:0]      counter_data,
  input  logic             counter_hold,
  output logic             commit_block,
  output logic             commit_void,
  output logic [3:0]       commit_cause,
  output logic [31:0]      commit_index,

  output logic             res_valid,
  output logic [31:0]      res_data,
  output logic             res_last,

  output logic [6:0]       error_flags,

  // Taps for the statistics: the input marks, both chains' decisions and
  // slips, and every block's verdict
  output chain_pkg::marks_t stream_marks,
  output chain_pkg::marks_t tap_marks,
  output logic signed [8:0] x_tap_i [3],
  output logic signed [8:0] x_tap_q [3],
  output logic signed [8:0] y_tap_i [3],
  output logic signed [8:0] y_tap_q [3],
  output logic              x_slip,
  output logic [1:0]        x_slip_step,
  output logic [15:0]       x_slip_start,
  output logic              y_slip,
  output logic [1:0]        y_slip_step,
  output logic [15:0]       y_slip_start,
  output logic              verdict_valid,
  output chain_pkg::tag_t   verdict_tag,
  output logic              verdict_void,
  output logic [31:0]       verdict_index
);

  import chain_pkg::*;

  // A shorter block can lose its frequency estimate to the next block
  initial begin
    if (BLOCK_SYMBOLS < 3072 || BLOCK_SYMBOLS > 65536)
      $error("BLOCK_SYMBOLS must be within 3,072 and 65,536");
  end

  // Clock enable copies: the core's own stages in copy 0, then seven for each
  // chain (see recovery_chain)
  logic ce;
  assign ce = ce_copies[0];

  // Input stage: block tags, mode and descriptor contexts
  typedef struct packed {
    logic        void_block;
    logic [3:0]  cause;
    logic [31:0] index;
  } descriptor_t;

  logic        open, new_block;
  tag_t        tag, this_tag;
  marks_t      in_marks;
  logic signed [7:0] x_i [3], x_q [3], y_i [3], y_q [3];
  mode_t       modes [TAGS];
  descriptor_t descriptors [TAGS];
  logic [16:0] symbol_count;
  logic        length_error;
  logic        in_qam16;

  logic [16:0] count_now;

  assign new_block = block_start || (block_end && !open);
  assign count_now = (block_start ? 17'd0 : symbol_count)
                   + 17'((block_start || open) ? $countones(lane_valid) : 0);
  assign this_tag = new_block ? tag + 3'd1 : tag;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      open <= 1'b0;
      tag <= '0;
      in_marks <= NO_MARKS;
      for (int t = 0; t < TAGS; t++) begin
        modes[t] <= mode_t'(6'b000011);
        descriptors[t] <= '0;
      end
      symbol_count <= '0;
      length_error <= 1'b0;
      in_qam16 <= 1'b1;
    end else if (ce) begin
      // the estimator's mode, with the block's first symbol
      if (block_start) in_qam16 <= phase_ctrl[0];
      tag <= this_tag;
      open <= block_end ? 1'b0 : (block_start || open);
      in_marks <= '{valid: (block_start || open) ? lane_valid : 3'b000,
                     first: block_start, last: block_end, tag: this_tag};
      if (block_start) modes[this_tag] <= mode_t'(phase_ctrl);
      if (block_end) descriptors[this_tag] <= '{void_block: block_void, cause: void_cause, index: block_index};

      symbol_count <= count_now;
      if (block_end && !block_void && count_now != 17'(BLOCK_SYMBOLS)) length_error <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (ce) begin
      for (int l = 0; l < 3; l++) begin
        x_i[l] <= x_lanes[16*l+8 +: 8];
        x_q[l] <= x_lanes[16*l +: 8];
        y_i[l] <= y_lanes[16*l+8 +: 8];
        y_q[l] <= y_lanes[16*l +: 8];
      end
    end
  end

  // Chains
  logic          x_commit, y_commit;
  tag_t          x_commit_tag, y_commit_tag;
  block_result_t x_result, y_result;
  logic          x_log_pop, y_log_pop, x_log_available, y_log_available;
  logic [17:0]   x_log_head, y_log_head;
  logic          x_queue_full, y_queue_full;

  logic               x_sums_ready, y_sums_ready, x_frequency_done, y_frequency_done;
  logic signed [41:0] x_sums_re [3], x_sums_im [3], y_sums_re [3], y_sums_im [3];
  logic signed [23:0] x_frequency, y_frequency;

  frequency_solver solver (
    .clk, .rst, .ce,
    .x_ready(x_sums_ready), .x_re(x_sums_re), .x_im(x_sums_im),
    .y_ready(y_sums_ready), .y_re(y_sums_re), .y_im(y_sums_im),
    .x_frequency, .x_done(x_frequency_done), .y_frequency, .y_done(y_frequency_done)
  );

  recovery_chain #(.TABLE_FILE(TABLE_FILE), .BLOCK_SYMBOLS(BLOCK_SYMBOLS)) chain_x (
    .clk, .rst(chain_rst[0]), .ce_copies(ce_copies[7:1]), .modes,
    .in_marks, .in_qam16, .in_i(x_i), .in_q(x_q),
    .sums_ready(x_sums_ready), .sums_re(x_sums_re), .sums_im(x_sums_im),
    .frequency(x_frequency), .frequency_done(x_frequency_done),
    .commit(x_commit), .commit_tag(x_commit_tag), .result(x_result),
    .log_pop(x_log_pop), .log_head(x_log_head), .log_available(x_log_available),
    .slip_queue_full(x_queue_full),
    .tap_marks, .tap_i(x_tap_i), .tap_q(x_tap_q),
    .tap_slip(x_slip), .tap_slip_step(x_slip_step), .tap_slip_start(x_slip_start)
  );

  recovery_chain #(.TABLE_FILE(TABLE_FILE), .BLOCK_SYMBOLS(BLOCK_SYMBOLS)) chain_y (
    .clk, .rst(chain_rst[1]), .ce_copies(ce_copies[14:8]), .modes,
    .in_marks, .in_qam16, .in_i(y_i), .in_q(y_q),
    .sums_ready(y_sums_ready), .sums_re(y_sums_re), .sums_im(y_sums_im),
    .frequency(y_frequency), .frequency_done(y_frequency_done),
    .commit(y_commit), .commit_tag(y_commit_tag), .result(y_result),
    .log_pop(y_log_pop), .log_head(y_log_head), .log_available(y_log_available),
    .slip_queue_full(y_queue_full),
    .tap_marks(), .tap_i(y_tap_i), .tap_q(y_tap_q),
    .tap_slip(y_slip), .tap_slip_step(y_slip_step), .tap_slip_start(y_slip_start)
  );

  // Verdicts, in block order. The commit outputs hold while ce is low, so a
  // verdict is taken only on an enabled cycle.
  typedef struct packed {
    logic        void_block;
    logic [3:0]  cause;
    logic [31:0] index;
    logic [5:0]  x_slips;
    logic [5:0]  y_slips;
  } verdict_t;

  verdict_t    verdict_in, verdict;
  logic        verdict_push, verdict_pop, verdict_available, verdict_full;
  logic        snapshot_busy;
  block_result_t snapshot_x, snapshot_y;
  logic        snapshot_qam16, snapshot_differential;
  logic        verdict_overflow, snapshot_overrun, lockstep_error, tag_overrun, slip_fault, stream_error;

  always_comb begin
    descriptor_t descriptor;
    descriptor = descriptors[x_commit_tag];
    verdict_in.void_block = descriptor.void_block || x_result.overflow || y_result.overflow;
    verdict_in.cause = descriptor.void_block ? descriptor.cause : 4'd14;
    verdict_in.index = descriptor.index;
    verdict_in.x_slips = x_result.slips;
    verdict_in.y_slips = y_result.slips;
  end

  assign verdict_push = ce && x_commit;
  assign verdict_valid = verdict_push;
  assign verdict_tag = x_commit_tag;
  assign verdict_void = verdict_in.void_block;
  assign verdict_index = verdict_in.index;
  assign stream_marks = in_marks;

  slip_fifo #(.WIDTH($bits(verdict_t)), .ADDRESS_BITS(3)) verdict_queue (
    .clk, .rst,
    .push(verdict_push), .push_data(verdict_in),
    .pop(verdict_pop), .head(verdict),
    .available(verdict_available), .full(verdict_full)
  );

  // Blocks that entered the core and have no record yet; kept through reset
  // (the writer claims them all for one void record right after a reset)
  logic [3:0] blocks_open;
  logic       record_done, reset_record_done, reset_claim;

  always_ff @(posedge clk) begin
    logic [3:0] count;
    count = reset_claim ? 4'd0 : blocks_open;
    if (!rst && ce && new_block && count != 4'hf) count = count + 4'd1;
    if (record_done && count != 4'd0) count = count - 4'd1;
    blocks_open <= count;
  end

  // Output FIFO: 512 words of data and last flag. The read side and the
  // committed write pointer are kept through reset; the writer's words become
  // visible when its group ends.
  logic [32:0] output_memory [512];
  logic [9:0]  read_pointer;
  logic [9:0]  commit_pointer;
  logic [7:0]  group_words;
  logic        write_word, group_end;
  logic [31:0] word_data;
  logic        word_last;
  logic [9:0]  write_pointer;
  logic        room;

  assign write_pointer = commit_pointer + 10'(group_words);
  // counter_hold stops the writer as a full FIFO would, so no record ends
  // and no counter moves while a counter snapshot is copied
  assign room = 10'(write_pointer - read_pointer) < 10'd511 && !counter_hold;

  always_ff @(posedge clk) begin
    if (write_word) output_memory[write_pointer[8:0]] <= {word_last, word_data};
  end

  logic fetch;

  // The core clock stops while its PLL is unlocked, so an asynchronous reset
  // that is high from configuration on never acts; the configuration value
  // keeps the output quiet until the clock starts
  initial begin
    res_valid = 1'b0;
    res_last = 1'b0;
  end

  assign fetch = !rst && (read_pointer != commit_pointer);

  always_ff @(posedge clk) begin
    if (fetch) read_pointer <= read_pointer + 10'd1;
    if (group_end) commit_pointer <= write_pointer + 10'd1;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      res_valid <= 1'b0;
      res_last <= 1'b0;
      res_data <= '0;
    end else begin
      if (fetch) {res_last, res_data} <= output_memory[read_pointer[8:0]];
      res_valid <= fetch;
    end
  end

  // Record writer
  typedef enum logic [2:0] {IDLE, DISCARD, VOID_RECORD, SLIP_X, SLIP_Y, BLOCK_RECORD} writer_t;

  writer_t     state;
  logic        after_reset;
  logic        reset_record;
  verdict_t    current;
  logic [5:0]  x_left, y_left;
  logic [4:0]  word;

  function automatic logic [31:0] block_word(input int n, input verdict_t v, input block_result_t rx,
                                             input block_result_t ry, input logic qam, input logic diff);
    block_result_t r;
    int k;
    r = (n >= 12) ? ry : rx;
    k = (n >= 12) ? n - 10 : n;
    case (k)
      0: return {8'hb1, qam, diff, 6'd0, 16'd22};
      1: return v.index;
      2: return {r.locked, r.sync_lost, r.h0, r.h_end, 4'd0, 10'd0, r.slips};
      3: return 32'(signed'(r.frequency));
      4: return 32'(r.bits[0]);
      5: return 32'(r.errors[0]);
      6: return 32'(r.bits[1]);
      7: return 32'(r.errors[1]);
      8: return 32'(r.bits[2]);
      9: return 32'(r.errors[2]);
      10: return 32'(r.bits[3]);
      default: return 32'(r.errors[3]);
    endcase
  endfunction

  logic [17:0] slip_head;

  always_comb begin
    slip_head = x_log_head;
    write_word = 1'b0;
    word_data = '0;
    word_last = 1'b0;
    group_end = 1'b0;
    record_done = 1'b0;
    reset_record_done = 1'b0;
    reset_claim = 1'b0;
    verdict_pop = 1'b0;
    x_log_pop = 1'b0;
    y_log_pop = 1'b0;

    case (state)
      IDLE: begin
        verdict_pop = !after_reset && verdict_available;
        reset_claim = after_reset && !rst;
      end

      DISCARD: begin
        x_log_pop = x_left != 6'd0;
        y_log_pop = y_left != 6'd0;
      end

      VOID_RECORD: begin
        write_word = room;
        if (word == 5'd0) begin
          word_data = {8'hb0, reset_record ? 4'd13 : current.cause, 20'd0};
        end else begin
          word_data = reset_record ? 32'hffff_ffff : current.index;
          word_last = 1'b1;
          group_end = room;
          record_done = room && !reset_record;
          reset_record_done = room && reset_record;
        end
      end

      SLIP_X, SLIP_Y: begin
        slip_head = (state == SLIP_X) ? x_log_head : y_log_head;
        write_word = room;
        if (word == 5'd0) begin
          word_data = {8'hb2, state == SLIP_Y, 5'd0, slip_head[17:16], slip_head[15:0]};
        end else begin
          word_data = current.index;
          word_last = 1'b1;
          x_log_pop = room && state == SLIP_X;
          y_log_pop = room && state == SLIP_Y;
        end
      end

      BLOCK_RECORD: begin
        write_word = room;
        word_data = block_word(int'(word), current, snapshot_x, snapshot_y, snapshot_qam16, snapshot_differential);
        if (word == 5'd21) begin
          word_last = 1'b1;
          group_end = room;
          record_done = room;
        end
      end

      default: ;
    endcase

    // The writer's state is unknown until the first clock edge of its reset,
    // so nothing it decodes acts while the reset is high
    if (rst) begin
      write_word = 1'b0;
      group_end = 1'b0;
      record_done = 1'b0;
      reset_record_done = 1'b0;
      verdict_pop = 1'b0;
      x_log_pop = 1'b0;
      y_log_pop = 1'b0;
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state <= IDLE;
      after_reset <= 1'b1;
      reset_record <= 1'b0;
      current <= '0;
      x_left <= '0;
      y_left <= '0;
      word <= '0;
      group_words <= '0;
    end else begin
      if (write_word) group_words <= group_words + 8'd1;
      if (group_end) group_words <= '0;

      case (state)
        IDLE: begin
          word <= '0;
          if (after_reset) begin
            after_reset <= 1'b0;
            if (blocks_open != 4'd0) begin
              reset_record <= 1'b1;
              state <= VOID_RECORD;
            end
          end else if (verdict_available) begin
            current <= verdict;
            reset_record <= 1'b0;
            x_left <= verdict.x_slips;
            y_left <= verdict.y_slips;
            if (verdict.void_block) state <= DISCARD;
            else if (verdict.x_slips != 6'd0) state <= SLIP_X;
            else if (verdict.y_slips != 6'd0) state <= SLIP_Y;
            else state <= BLOCK_RECORD;
          end
        end

        DISCARD: begin
          if (x_left != 6'd0) x_left <= x_left - 6'd1;
          if (y_left != 6'd0) y_left <= y_left - 6'd1;
          if (x_left <= 6'd1 && y_left <= 6'd1) state <= VOID_RECORD;
        end

        VOID_RECORD: begin
          if (room) begin
            word <= word + 5'd1;
            if (word == 5'd1) state <= IDLE;
          end
        end

        SLIP_X, SLIP_Y: begin
          if (room) begin
            word <= (word == 5'd1) ? 5'd0 : word + 5'd1;
            if (word == 5'd1) begin
              if (state == SLIP_X) begin
                x_left <= x_left - 6'd1;
                if (x_left == 6'd1) state <= (y_left != 6'd0) ? SLIP_Y : BLOCK_RECORD;
              end else begin
                y_left <= y_left - 6'd1;
                if (y_left == 6'd1) state <= BLOCK_RECORD;
              end
            end
          end
        end

        BLOCK_RECORD: begin
          if (room) begin
            word <= word + 5'd1;
            if (word == 5'd21) state <= IDLE;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

  // Snapshot of a valid block's results, taken with its verdict
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      snapshot_x <= '0;
      snapshot_y <= '0;
      snapshot_qam16 <= 1'b0;
      snapshot_differential <= 1'b0;
      snapshot_busy <= 1'b0;
    end else begin
      if (verdict_push && !verdict_in.void_block) begin
        snapshot_x <= x_result;
        snapshot_y <= y_result;
        snapshot_qam16 <= modes[x_commit_tag].qam16;
        snapshot_differential <= modes[x_commit_tag].differential;
        snapshot_busy <= 1'b1;
      end else if (state == BLOCK_RECORD && record_done) begin
        snapshot_busy <= 1'b0;
      end
    end
  end

  // Cumulative counters, kept through reset
  logic [47:0] totals [2][4][2];
  logic [31:0] valid_blocks, void_blocks;
  logic [31:0] slips_total [2];

  // Power-up values of everything that a core reset keeps
  initial begin
    blocks_open = '0;
    read_pointer = '0;
    commit_pointer = '0;
    valid_blocks = '0;
    void_blocks = '0;
    for (int p = 0; p < 2; p++) begin
      slips_total[p] = '0;
      for (int t = 0; t < 4; t++) begin
        totals[p][t][0] = '0;
        totals[p][t][1] = '0;
      end
    end
  end

  // A completed record's increments are registered and added a cycle later,
  // which keeps the record writer's logic off the 48-bit adders
  logic        add_block, add_void;
  logic [16:0] add_bits [2][4], add_errors [2][4];
  logic [5:0]  add_slips [2];

  initial begin
    add_block = 1'b0;
    add_void = 1'b0;
  end

  logic [3:0]  add_cause;
  logic [31:0] add_index;

  always_ff @(posedge clk) begin
    add_block <= record_done && (state == BLOCK_RECORD);
    add_void <= (record_done && state == VOID_RECORD) || reset_record_done;
    add_cause <= reset_record ? 4'd13 : current.cause;
    add_index <= current.index;
    for (int p = 0; p < 2; p++) begin
      block_result_t r;
      r = (p == 0) ? snapshot_x : snapshot_y;
      add_slips[p] <= r.slips;
      for (int t = 0; t < 4; t++) begin
        add_bits[p][t] <= r.bits[t];
        add_errors[p][t] <= r.errors[t];
      end
    end
  end

  // Commit pulses for the void counters per cause and the last index, which
  // the core registers keep
  assign commit_block = add_block;
  assign commit_void = add_void;
  assign commit_cause = add_cause;
  assign commit_index = add_index;

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      for (int t = 0; t < 4; t++) begin
        totals[p][t][0] <= (counter_clear ? 48'd0 : totals[p][t][0]) + (add_block ? 48'(add_bits[p][t]) : 48'd0);
        totals[p][t][1] <= (counter_clear ? 48'd0 : totals[p][t][1]) + (add_block ? 48'(add_errors[p][t]) : 48'd0);
      end
      slips_total[p] <= (counter_clear ? 32'd0 : slips_total[p]) + (add_block ? 32'(add_slips[p]) : 32'd0);
    end
    valid_blocks <= (counter_clear ? 32'd0 : valid_blocks) + (add_block ? 32'd1 : 32'd0);
    void_blocks <= (counter_clear ? 32'd0 : void_blocks) + (add_void ? 32'd1 : 32'd0);
  end

  // Counter reads
  always_ff @(posedge clk) begin
    if (counter_address[5:4] == 2'd0) begin
      counter_data <= totals[counter_address[3]][counter_address[2:1]][counter_address[0]];
    end else begin
      case (counter_address)
        6'h10: counter_data <= 48'(valid_blocks);
        6'h11: counter_data <= 48'(void_blocks);
        6'h12: counter_data <= 48'(slips_total[0]);
        6'h13: counter_data <= 48'(slips_total[1]);
        default: counter_data <= '0;
      endcase
    end
  end

  // Sticky error flags, for simulation checks and a status register
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      verdict_overflow <= 1'b0;
      snapshot_overrun <= 1'b0;
      lockstep_error <= 1'b0;
      tag_overrun <= 1'b0;
      slip_fault <= 1'b0;
      stream_error <= 1'b0;
    end else begin
      // the chain relies on full cycles inside a block and on an end before
      // the next start
      if (ce && ((block_start && open) || (open && !block_end && lane_valid != 3'b111)
                 || (block_start && !block_end && lane_valid != 3'b111)))
        stream_error <= 1'b1;
      // a full slip queue, or a record asking for a slip its log does not hold
      if (x_queue_full || y_queue_full || (x_log_pop && !x_log_available) || (y_log_pop && !y_log_available))
        slip_fault <= 1'b1;
      // one block more would reuse the tag of one not yet committed
      if (ce && new_block && blocks_open >= 4'(TAGS)) tag_overrun <= 1'b1;
      if (verdict_push && verdict_full) verdict_overflow <= 1'b1;
      if (verdict_push && !verdict_in.void_block && snapshot_busy) snapshot_overrun <= 1'b1;
      if (ce && (x_commit != y_commit || (x_commit && x_commit_tag != y_commit_tag))) lockstep_error <= 1'b1;
    end
  end

  assign error_flags = {stream_error, tag_overrun, length_error, lockstep_error, snapshot_overrun, verdict_overflow,
                        slip_fault};

endmodule
