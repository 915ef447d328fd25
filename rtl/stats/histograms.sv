// Constellation histograms of both polarizations and their control. A block
// gets a set and a block tag when it enters the core; the histogram bins it
// into that set's lane banks, where a word with another tag counts as zero.
// A valid verdict merges the set into the active copy, a void one leaves its
// tag dirty until a sweep or the next merge empties the set. The dirty tags,
// the copies' roles and their flags are kept through a core reset.
module histograms (
  input  logic                 clk,
  input  logic                 rst,
  input  logic [1:0]           ce_copies,

  input  chain_pkg::marks_t    stream_marks,
  input  logic                 stream_void,
  output logic                 start_hold,

  input  chain_pkg::marks_t    tap_marks,
  input  logic signed [8:0]    x_i [3],
  input  logic signed [8:0]    x_q [3],
  input  logic signed [8:0]    y_i [3],
  input  logic signed [8:0]    y_q [3],
  output logic [2:0]           tap_valid,
  output logic                 tap_set,

  input  logic                 verdict_valid,
  input  chain_pkg::tag_t      verdict_tag,
  input  logic                 verdict_void,
  input  logic [31:0]          verdict_index,
  output logic                 commit,
  output logic                 commit_set,

  input  logic                 swap_request,
  input  logic                 read,
  input  logic                 read_polarization,
  input  logic [11:0]          read_address,
  output logic [17:0]          read_data,
  output logic [31:0]          status,
  output logic [31:0]          held_blocks,
  output logic [31:0]          held_last,
  output logic [31:0]          active_blocks,
  output logic [31:0]          holds
);

  import chain_pkg::*;

  // Clock enable copies: the X plane's also serves the control here
  logic ce;
  assign ce = ce_copies[0];

  typedef struct packed {
    logic       allocated;
    logic       set;
    logic [2:0] tag;
  } context_t;

  // Allocator, cleared by a core reset
  context_t   contexts [TAGS];
  logic [1:0] busy, drained;
  tag_t       owner [2], latest [2];
  logic [2:0] owner_tag [2];
  logic       stream_open;

  // Kept through a core reset: dirty tags (bit t - 1 for tag t), copy roles and flags
  logic [6:0]  dirty [2];
  logic        active_copy;
  logic [31:0] copy_blocks [2], copy_last [2];
  logic [1:0]  saturated [2];
  logic        incomplete [2];

  initial begin
    dirty[0] = '0;
    dirty[1] = '0;
    active_copy = 1'b0;
    busy = '0;
    owner_tag[0] = '0;
    owner_tag[1] = '0;
    for (int c = 0; c < 2; c++) begin
      copy_blocks[c] = '0;
      copy_last[c] = '1;
      saturated[c] = '0;
      incomplete[c] = 1'b0;
    end
    holds = '0;
  end

  // Merge, sweeps and clear
  logic        merging, merge_tail, merge_set, merge_waiting, waiting_set;
  logic [2:0]  waiting_tag;
  logic [31:0] waiting_index;
  logic [12:0] merge_count;
  logic [2:0]  merge_tag;
  logic [31:0] merge_index;
  logic [1:0]  sweeping, binning;
  logic [11:0] sweep_address [2];
  logic [6:0]  sweep_dirty [2];
  logic        swap_pending, clearing, cleared;
  logic [11:0] clear_address;
  logic [1:0]  merge_saturated;

  // The reset branch reads these, so they start low at configuration
  initial begin
    merging = 1'b0;
    merge_waiting = 1'b0;
    clearing = 1'b0;
  end

  function automatic logic [2:0] clean_tag(input logic [6:0] d);
    for (int t = 1; t <= 7; t++)
      if (!d[t-1]) return 3'(t);
    return 3'd0;
  endfunction

  logic [1:0] ready;
  logic       choice;
  logic [2:0] dirty_count [2];

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      ready[s] = !busy[s] && dirty[s] != 7'h7f;
      dirty_count[s] = 3'($countones(dirty[s]));
    end
    choice = (ready[0] && ready[1]) ? dirty_count[1] < dirty_count[0] : ready[1];
  end

  // The allocation takes these a cycle late, which is safe: a set can only
  // become less ready through an allocation, and two starts are at least
  // two cycles apart at the core input
  logic [1:0] ready_held;
  logic       choice_held;
  logic [2:0] clean_held [2];

  always_ff @(posedge clk) begin
    ready_held <= ready;
    choice_held <= choice;
    clean_held[0] <= clean_tag(dirty[0]);
    clean_held[1] <= clean_tag(dirty[1]);
  end

  assign start_hold = ready_held == 2'b00;

  // Binning context of the symbols at the tap
  context_t tap_context, verdict_context;

  assign tap_context = contexts[tap_marks.tag];
  assign verdict_context = contexts[verdict_tag];
  assign tap_valid = tap_context.allocated ? tap_marks.valid : 3'b000;
  assign tap_set = tap_context.set;

  always_ff @(posedge clk) begin
    logic [6:0] next_dirty [2];
    logic [1:0] next_busy, next_drained;
    next_dirty = dirty;
    next_busy = busy;
    next_drained = drained;
    commit <= 1'b0;

    if (rst) begin
      // every block in the core is dropped: a busy set's tag becomes dirty
      for (int s = 0; s < 2; s++)
        if (busy[s]) next_dirty[s][owner_tag[s] - 3'd1] = 1'b1;
      if (merging) incomplete[active_copy] <= 1'b1;
      if (clearing) incomplete[~active_copy] <= 1'b1;
      for (int t = 0; t < TAGS; t++) contexts[t] <= '0;
      next_busy = '0;
      next_drained = 2'b11;
      stream_open <= 1'b0;
      if (merge_waiting) incomplete[active_copy] <= 1'b1;
      merging <= 1'b0;
      merge_waiting <= 1'b0;
      merge_tail <= 1'b0;
      sweeping <= '0;
      swap_pending <= 1'b0;
      clearing <= 1'b0;
      cleared <= 1'b0;
    end else begin
      // Verdicts: the owner of its set gets merged or releases the set
      if (verdict_valid) begin
        if (verdict_context.allocated && busy[verdict_context.set] && owner[verdict_context.set] == verdict_tag) begin
          if (verdict_void) begin
            next_busy[verdict_context.set] = 1'b0;
            next_dirty[verdict_context.set][verdict_context.tag - 3'd1] = 1'b1;
          end else begin
            // the merge waits while the other set's merge runs (short blocks only)
            merge_waiting <= 1'b1;
            waiting_set <= verdict_context.set;
            waiting_tag <= verdict_context.tag;
            waiting_index <= verdict_index;
            commit <= 1'b1;
            commit_set <= verdict_context.set;
          end
        end else if (!verdict_void) begin
          // a valid block that was never binned
          incomplete[active_copy] <= 1'b1;
        end
      end

      // Merge of 4,096 bins, then four cycles for the last writes
      if (merge_waiting && !merging) begin
        merge_waiting <= 1'b0;
        merging <= 1'b1;
        merge_tail <= 1'b0;
        merge_count <= '0;
        merge_set <= waiting_set;
        merge_tag <= waiting_tag;
        merge_index <= waiting_index;
      end
      if (merging) begin
        merge_count <= merge_count + 13'd1;
        if (merge_count == 13'd4095) merge_tail <= 1'b1;
        if (merge_count == 13'd4099) begin
          merging <= 1'b0;
          next_busy[merge_set] = 1'b0;
          next_dirty[merge_set] = '0;
          copy_blocks[active_copy] <= copy_blocks[active_copy] + 32'd1;
          copy_last[active_copy] <= merge_index;
        end
      end
      for (int p = 0; p < 2; p++)
        if (merge_saturated[p]) saturated[active_copy][p] <= 1'b1;

      // Sweeps
      for (int s = 0; s < 2; s++) begin
        if (sweeping[s]) begin
          sweep_address[s] <= sweep_address[s] + 12'd1;
          if (sweep_address[s] == 12'd4095) begin
            sweeping[s] <= 1'b0;
            next_dirty[s] = next_dirty[s] & ~sweep_dirty[s];
          end
        end else if (!busy[s] && drained[s] && !binning[s] && dirty[s] != '0) begin
          sweeping[s] <= 1'b1;
          sweep_address[s] <= '0;
          sweep_dirty[s] <= dirty[s];
        end
      end

      // Swap: clear the held copy, then exchange the roles between merges
      if (swap_request && !swap_pending) begin
        swap_pending <= 1'b1;
        clearing <= 1'b1;
        cleared <= 1'b0;
        clear_address <= '0;
      end
      if (clearing) begin
        clear_address <= clear_address + 12'd1;
        if (clear_address == 12'd4095) begin
          clearing <= 1'b0;
          cleared <= 1'b1;
        end
      end
      if (swap_pending && cleared && !merging && !merge_waiting && !(verdict_valid && !verdict_void)) begin
        swap_pending <= 1'b0;
        cleared <= 1'b0;
        active_copy <= ~active_copy;
        copy_blocks[~active_copy] <= '0;
        copy_last[~active_copy] <= '1;
        saturated[~active_copy] <= '0;
        incomplete[~active_copy] <= 1'b0;
      end

      if (ce) begin
        // Symbols at the tap: a first symbol stops a sweep of its set, a
        // last symbol of the set's latest block lets the next sweep start
        if (tap_context.allocated && tap_marks.first && sweeping[tap_context.set])
          sweeping[tap_context.set] <= 1'b0;
        if (tap_context.allocated && tap_marks.last && latest[tap_context.set] == tap_marks.tag)
          next_drained[tap_context.set] = 1'b1;

        // Block start at the core input
        if (stream_marks.first) begin
          stream_open <= !stream_marks.last;
          if (ready_held != 2'b00) begin
            contexts[stream_marks.tag] <= '{allocated: 1'b1, set: choice_held, tag: clean_held[choice_held]};
            next_busy[choice_held] = 1'b1;
            next_drained[choice_held] = 1'b0;
            owner[choice_held] <= stream_marks.tag;
            latest[choice_held] <= stream_marks.tag;
            owner_tag[choice_held] <= clean_held[choice_held];
            if (stream_marks.last && stream_void) begin
              next_busy[choice_held] = 1'b0;
              next_dirty[choice_held][clean_held[choice_held] - 3'd1] = 1'b1;
            end
          end else begin
            contexts[stream_marks.tag] <= '0;
            holds <= holds + 32'd1;
          end
        end else if (stream_marks.last) begin
          stream_open <= 1'b0;
          if (!stream_open) begin
            // a block voided before any symbol
            contexts[stream_marks.tag] <= '0;
          end else if (stream_void && busy[contexts[stream_marks.tag].set] && contexts[stream_marks.tag].allocated
                       && owner[contexts[stream_marks.tag].set] == stream_marks.tag) begin
            next_busy[contexts[stream_marks.tag].set] = 1'b0;
            next_dirty[contexts[stream_marks.tag].set][contexts[stream_marks.tag].tag - 3'd1] = 1'b1;
          end
        end
      end
    end

    dirty <= next_dirty;
    busy <= next_busy;
    drained <= next_drained;
  end

  // Planes
  logic [17:0] plane_data [2];
  logic [1:0]  sweep;

  assign sweep = sweeping;

  histogram_plane plane_x (
    .clk, .ce(ce_copies[0]),
    .bin_valid(tap_valid), .bin_set(tap_set), .bin_tag(tap_context.tag), .z_i(x_i), .z_q(x_q), .binning,
    .merge_read(merging && !merge_tail), .merge_busy(merging), .merge_address(merge_count[11:0]),
    .merge_set, .merge_tag, .active_copy, .merge_saturated(merge_saturated[0]),
    .sweep, .sweep_address, .clear(clearing), .clear_address,
    .read, .read_address, .read_data(plane_data[0])
  );

  histogram_plane plane_y (
    .clk, .ce(ce_copies[1]),
    .bin_valid(tap_valid), .bin_set(tap_set), .bin_tag(tap_context.tag), .z_i(y_i), .z_q(y_q), .binning(),
    .merge_read(merging && !merge_tail), .merge_busy(merging), .merge_address(merge_count[11:0]),
    .merge_set, .merge_tag, .active_copy, .merge_saturated(merge_saturated[1]),
    .sweep, .sweep_address, .clear(clearing), .clear_address,
    .read, .read_address, .read_data(plane_data[1])
  );

  logic read_y1, read_y2;

  always_ff @(posedge clk) begin
    read_y1 <= read_polarization;
    read_y2 <= read_y1;
  end

  assign read_data = plane_data[read_y2];

  // Registers
  assign status = {22'd0, incomplete[active_copy], incomplete[~active_copy],
                   saturated[active_copy], saturated[~active_copy],
                   1'b0, cleared, swap_pending, active_copy};
  assign held_blocks = copy_blocks[~active_copy];
  assign held_last = copy_last[~active_copy];
  assign active_blocks = copy_blocks[active_copy];

endmodule
