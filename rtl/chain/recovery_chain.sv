// Recovery chain of one polarization: frequency estimate and derotation,
// phase search and decision, decoder and PRBS checkers, slip detector and
// counting. Per-block values that are known early (F, lock flags, slip
// overflow) wait in small contexts indexed by the block tag until the block's
// last symbol leaves the counting stage.
module recovery_chain #(
  parameter string TABLE_FILE = "rtl/chain/gen/derotator_table.hex",
  parameter int BLOCK_SYMBOLS = 65536
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic [6:0]                ce_copies,
  input  chain_pkg::mode_t          modes [chain_pkg::TAGS],
  input  chain_pkg::marks_t         in_marks,
  input  logic                      in_qam16,
  input  logic signed [7:0]         in_i [3],
  input  logic signed [7:0]         in_q [3],
  output logic                      sums_ready,
  output logic signed [41:0]        sums_re [3],
  output logic signed [41:0]        sums_im [3],
  input  logic signed [23:0]        frequency,
  input  logic                      frequency_done,
  output logic                      commit,
  output chain_pkg::tag_t           commit_tag,
  output chain_pkg::block_result_t  result,
  input  logic                      log_pop,
  output logic [17:0]               log_head,
  output logic                      log_available,
  output logic                      slip_queue_full,
  output chain_pkg::marks_t         tap_marks,
  output logic signed [8:0]         tap_i [3],
  output logic signed [8:0]         tap_q [3],
  output logic                      tap_slip,
  output logic [1:0]                tap_slip_step,
  output logic [15:0]               tap_slip_start
);

  import chain_pkg::*;

  // Clock enable copies: estimator, derotator and the chain's own registers,
  // phase search (four), decoder with slip detector and counting
  localparam int ESTIMATOR_CE = 0;
  localparam int CHAIN_CE = 1;
  localparam int SEARCH_CE = 2;
  localparam int BACK_CE = 6;

  logic ce;
  assign ce = ce_copies[CHAIN_CE];

  // The chain's own copy of the mode contexts, a cycle behind the input's
  // (no stage after the estimator reads a block's mode that early), so that
  // the stages of the two chains do not share one set of registers
  mode_t modes_local [TAGS];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      for (int t = 0; t < TAGS; t++) modes_local[t] <= mode_t'(6'b000011);
    end else if (ce) begin
      modes_local <= modes;
    end
  end

  // Frequency estimate (the angles are solved outside, for both chains) and
  // derotation
  logic       frequency_full, estimate_end;
  tag_t       frequency_tag;

  frequency_estimator estimator (
    .clk, .rst, .ce(ce_copies[ESTIMATOR_CE]),
    .marks(in_marks), .qam16(in_qam16), .symbol_i(in_i), .symbol_q(in_q),
    .sums_ready, .sums_re, .sums_im,
    .sums_tag(frequency_tag), .sums_full(frequency_full), .estimate_end
  );

  marks_t             derotated_marks;
  logic signed [8:0]  derotated_i [3], derotated_q [3];
  logic signed [23:0] block_frequency;
  tag_t               block_frequency_tag;
  logic               block_frequency_write;

  derotator #(.TABLE_FILE(TABLE_FILE)) derotation (
    .clk, .rst, .ce,
    .in_marks, .in_i, .in_q, .frequency,
    .out_marks(derotated_marks), .out_i(derotated_i), .out_q(derotated_q),
    .block_frequency, .block_frequency_tag, .block_frequency_write
  );

  // Phase search
  marks_t     decided_marks;
  logic [1:0] decided_quadrant [3];
  logic       decided_inner_i [3], decided_inner_q [3];

  phase_search search (
    .clk, .rst, .ce_copies(ce_copies[SEARCH_CE +: 4]), .modes(modes_local),
    .in_marks(derotated_marks), .in_i(derotated_i), .in_q(derotated_q),
    .out_marks(decided_marks), .out_quadrant(decided_quadrant),
    .out_inner_i(decided_inner_i), .out_inner_q(decided_inner_q),
    .out_z_i(tap_i), .out_z_q(tap_q)
  );

  // Decisions for the statistics
  assign tap_marks = decided_marks;

  // Decoder and checkers
  marks_t     decoded_marks;
  logic [2:0] decoded_active;
  logic [1:0] decoded_rotation [3], decoded_predicted [3];
  logic [2:0] decoded_inner_counted [2], decoded_inner_error [2];
  logic [1:0] decoded_h0;
  logic [3:0] decoded_locked;

  quadrant_decoder decoder (
    .clk, .rst, .ce(ce_copies[BACK_CE]), .modes(modes_local),
    .in_marks(decided_marks), .in_quadrant(decided_quadrant),
    .in_inner_i(decided_inner_i), .in_inner_q(decided_inner_q),
    .out_marks(decoded_marks), .out_active(decoded_active),
    .out_rotation(decoded_rotation), .out_predicted(decoded_predicted),
    .out_inner_counted(decoded_inner_counted), .out_inner_error(decoded_inner_error),
    .out_h0(decoded_h0), .out_locked(decoded_locked)
  );

  // Slip detector
  logic        slip_valid;
  tag_t        slip_tag;
  logic [1:0]  slip_step;
  logic [15:0] slip_start;
  logic        detector_done, detector_overflow;
  tag_t        detector_tag;

  slip_detector detector (
    .clk, .rst, .ce(ce_copies[BACK_CE]),
    .in_marks(decoded_marks), .in_active(decoded_active),
    .in_rotation(decoded_rotation), .in_h0(decoded_h0),
    .slip_valid, .slip_tag, .slip_start, .slip_step,
    .block_done(detector_done), .block_tag(detector_tag), .block_overflow(detector_overflow)
  );

  assign tap_slip = slip_valid;
  assign tap_slip_step = slip_step;
  assign tap_slip_start = slip_start;

  // History and counting
  logic        counter_commit;
  tag_t        counter_tag;
  logic [16:0] counted_bits [4], counted_errors [4];
  logic [3:0]  counted_sync_lost;
  logic [1:0]  counted_h_end, counted_h0;
  logic [5:0]  counted_slips;

  block_counter counter (
    .clk, .rst, .ce(ce_copies[BACK_CE]), .modes(modes_local),
    .in_marks(decoded_marks), .in_active(decoded_active),
    .in_rotation(decoded_rotation), .in_predicted(decoded_predicted),
    .in_inner_counted(decoded_inner_counted), .in_inner_error(decoded_inner_error),
    .in_h0(decoded_h0),
    .slip_valid, .slip_tag, .slip_start, .slip_step,
    .commit(counter_commit), .commit_tag(counter_tag),
    .bits(counted_bits), .errors(counted_errors), .sync_lost(counted_sync_lost),
    .h_end(counted_h_end), .h0_end(counted_h0), .slip_count(counted_slips),
    .slip_queue_full,
    .log_pop, .log_head, .log_available
  );

  // Per-block contexts
  logic signed [23:0] frequency_context [TAGS];
  logic [3:0]         locked_context [TAGS];
  logic               overflow_context [TAGS];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      for (int t = 0; t < TAGS; t++) begin
        frequency_context[t] <= '0;
        locked_context[t] <= '0;
        overflow_context[t] <= 1'b0;
      end
    end else if (ce) begin
      if (block_frequency_write) frequency_context[block_frequency_tag] <= block_frequency;
      if (decoded_marks.last) locked_context[decoded_marks.tag] <= decoded_locked;
      if (detector_done) overflow_context[detector_tag] <= detector_overflow;
    end
  end

`ifdef VERILATOR
  // The estimate is ready within 512 cycles of the 1,440th symbol
  int unsigned since_end;
  logic        waiting;
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      waiting <= 1'b0;
      since_end <= 0;
    end else if (ce) begin
      if (estimate_end) begin
        waiting <= 1'b1;
        since_end <= 0;
      end else if (waiting) begin
        since_end <= since_end + 1;
        if (frequency_done) waiting <= 1'b0;
        if (frequency_done && since_end + 1 > 512)
          $error("frequency word ready %0d cycles after the estimate's last symbol", since_end + 1);
      end
    end
  end

  // Every block of BLOCK_SYMBOLS symbols or more, and so every block that can
  // end valid, is derotated with its own estimate: the estimate is complete
  // when the block's first symbol reaches the derotator, and that is the word
  // the derotator takes. A shorter block may take the next block's word. The
  // check is made at the block's last symbol out of the derotator, when its
  // length and its word are both known. A run that reuses tags on purpose
  // turns it off with +no_estimate_check.
  bit                 estimate_check;
  initial estimate_check = !$test$plusargs("no_estimate_check");
  int unsigned        symbols_in;
  logic               long_block [TAGS];
  logic               estimate_done [TAGS];
  logic signed [23:0] estimate_value [TAGS];
  logic               took_own [TAGS];
  logic signed [23:0] word_taken [TAGS];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      symbols_in <= 0;
      for (int t = 0; t < TAGS; t++) begin
        long_block[t] <= 1'b0;
        estimate_done[t] <= 1'b0;
        took_own[t] <= 1'b0;
      end
    end else if (ce) begin
      int unsigned count;
      count = (in_marks.first ? 0 : symbols_in) + $countones(in_marks.valid);
      // a block voided before its first cycle ends with no symbols
      symbols_in <= in_marks.last ? 0 : count;
      if (in_marks.first) begin
        long_block[in_marks.tag] <= 1'b0;
        estimate_done[in_marks.tag] <= 1'b0;
      end
      if (in_marks.last) long_block[in_marks.tag] <= count >= BLOCK_SYMBOLS;
      if (frequency_done && frequency_full) begin
        estimate_done[frequency_tag] <= 1'b1;
        estimate_value[frequency_tag] <= frequency;
      end
      if (block_frequency_write) begin
        took_own[block_frequency_tag] <= estimate_done[block_frequency_tag];
        word_taken[block_frequency_tag] <= block_frequency;
      end
      if (estimate_check && derotated_marks.last && long_block[derotated_marks.tag]) begin
        if (!took_own[derotated_marks.tag])
          $error("block tag %0d: derotated before its own frequency word was ready", derotated_marks.tag);
        else if (word_taken[derotated_marks.tag] != estimate_value[derotated_marks.tag])
          $error("block tag %0d: derotated with another block's frequency word", derotated_marks.tag);
      end
    end
  end
`endif

  // Outputs registered once more, at the chain's edge
  block_result_t result_next;

  always_comb begin
    result_next.locked = locked_context[counter_tag]
                       & {modes_local[counter_tag].qam16, modes_local[counter_tag].qam16, 2'b11};
    result_next.sync_lost = counted_sync_lost;
    result_next.h0 = counted_h0;
    result_next.h_end = counted_h_end;
    result_next.slips = counted_slips;
    result_next.overflow = overflow_context[counter_tag];
    result_next.frequency = frequency_context[counter_tag];
    for (int t = 0; t < 4; t++) begin
      result_next.bits[t] = counted_bits[t];
      result_next.errors[t] = counted_errors[t];
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      commit <= 1'b0;
      commit_tag <= '0;
      result <= '0;
    end else if (ce) begin
      commit <= counter_commit;
      commit_tag <= counter_tag;
      result <= result_next;
    end
  end

endmodule
