// Statistics of the core: constellation histograms, error-vector sums and the
// capture ring, with their registers and readout windows on the core
// register port.
module statistics (
  input  logic                 clk,
  input  logic                 rst,
  // Copies of rst for the histograms and the error vectors
  input  logic [1:0]           part_rst,
  input  logic [5:0]           ce_copies,

  // Core input stream and its block marks inside the core
  input  logic [2:0]           lane_valid,
  input  logic                 block_start,
  input  logic                 block_end,
  input  logic                 block_void,
  input  logic [47:0]          x_lanes,
  input  logic [47:0]          y_lanes,
  input  logic                 qam16,
  input  chain_pkg::marks_t    stream_marks,
  output logic                 start_hold,

  // Decisions and slips of both chains, and the verdicts
  input  chain_pkg::marks_t    tap_marks,
  input  logic signed [8:0]    x_i [3],
  input  logic signed [8:0]    x_q [3],
  input  logic signed [8:0]    y_i [3],
  input  logic signed [8:0]    y_q [3],
  input  logic                 x_slip,
  input  logic [1:0]           x_slip_step,
  input  logic [15:0]          x_slip_start,
  input  logic                 y_slip,
  input  logic [1:0]           y_slip_step,
  input  logic [15:0]          y_slip_start,
  input  logic                 verdict_valid,
  input  chain_pkg::tag_t      verdict_tag,
  input  logic                 verdict_void,
  input  logic [31:0]          verdict_index,

  // Core register port
  input  logic                 reg_request,
  input  logic                 reg_write,
  input  logic [17:0]          reg_address,
  input  logic [31:0]          reg_write_data,
  output logic                 reg_ack,
  output logic [31:0]          reg_read_data,

  input  logic                 trigger_in,
  output logic                 trigger_out,

  // Capture drain, mem domain
  input  logic                 clk_mem,
  input  logic [14:0]          drain_address,
  output logic [35:0]          drain_data,
  output logic                 drain_frozen,
  input  logic                 drain_done
);

  import chain_pkg::*;

  // Clock enable copies: this level and the capture ring, the histogram
  // planes X and Y, the error stages and the error-vector planes X and Y
  logic ce;
  assign ce = ce_copies[0];

  localparam logic [17:0] HIST_CTRL = 18'h1200;
  localparam logic [17:0] HIST_STATUS = 18'h1204;
  localparam logic [17:0] HIST_HELD_BLOCKS = 18'h1208;
  localparam logic [17:0] HIST_HELD_LAST = 18'h120c;
  localparam logic [17:0] HIST_ACTIVE_BLOCKS = 18'h1210;
  localparam logic [17:0] HIST_HOLDS = 18'h1214;
  localparam logic [17:0] EV_CTRL = 18'h1300;
  localparam logic [17:0] EV_STATUS = 18'h1304;
  localparam logic [17:0] CAP_CTRL = 18'h1400;
  localparam logic [17:0] CAP_CONFIG = 18'h1404;
  localparam logic [17:0] CAP_POST = 18'h1408;
  localparam logic [17:0] CAP_STATUS = 18'h140c;
  localparam logic [17:0] CAP_DONE = 18'h1410;
  localparam logic [17:0] CAP_MISSED = 18'h1414;

  // Block void and mode, aligned with the stream marks
  logic stream_void, stream_qam16;
  logic qam16_context [TAGS];

  always_ff @(posedge clk) begin
    if (ce) begin
      stream_void <= block_end && block_void;
      if (block_start) stream_qam16 <= qam16;
      if (stream_marks.first) qam16_context[stream_marks.tag] <= stream_qam16;
    end
  end

  // Register decode
  logic write_strobe, read_strobe;
  logic register_page, hist_window, ev_window;

  assign register_page = reg_address[17:16] == 2'b00 && reg_address[15:8] >= 8'h12 && reg_address[15:8] <= 8'h14;
  assign hist_window = reg_address[17:15] == 3'b010;
  assign ev_window = reg_address[17:12] == 6'b011000 && reg_address[11:2] < 10'd324;
  assign write_strobe = reg_request && reg_write;
  assign read_strobe = reg_request && !reg_write;

  // Histograms
  logic        swap_request;
  logic [2:0]  tap_valid;
  logic        tap_set, commit, commit_set;
  logic [17:0] hist_data;
  logic [31:0] hist_status, held_blocks, held_last, active_blocks, holds;

  assign swap_request = write_strobe && reg_address == HIST_CTRL && reg_write_data[0];

  histograms histogram (
    .clk, .rst(part_rst[0]), .ce_copies(ce_copies[2:1]),
    .stream_marks, .stream_void, .start_hold,
    .tap_marks, .x_i, .x_q, .y_i, .y_q, .tap_valid, .tap_set,
    .verdict_valid, .verdict_tag, .verdict_void, .verdict_index, .commit, .commit_set,
    .swap_request, .read(read_strobe && hist_window), .read_polarization(reg_address[14]),
    .read_address(reg_address[13:2]), .read_data(hist_data),
    .status(hist_status), .held_blocks, .held_last, .active_blocks, .holds
  );

  // Error vectors; the commit index is the verdict's, held by the histogram's commit
  logic [31:0] commit_index;
  logic        ev_done;
  logic [31:0] ev_data, ev_status;

  always_ff @(posedge clk) begin
    if (verdict_valid) commit_index <= verdict_index;
  end

  error_vectors error_vector (
    .clk, .rst(part_rst[1]), .ce_copies(ce_copies[5:3]),
    .tap_marks, .tap_valid, .tap_set, .tap_qam16(qam16_context[tap_marks.tag]),
    .x_i, .x_q, .y_i, .y_q,
    .commit, .commit_set, .commit_index,
    .clear_request(write_strobe && reg_address == EV_CTRL && reg_write_data[0]),
    .read(read_strobe && ev_window), .read_word(reg_address[10:2]),
    .read_done(ev_done), .read_data(ev_data), .status(ev_status)
  );

  // Capture ring; its settings keep their values through a core reset
  logic [3:0]  capture_enables;
  logic        capture_rearm;
  logic [13:0] capture_post;
  logic [31:0] capture_status, capture_drains, capture_missed;
  logic        capture_write;

  initial begin
    capture_enables = 4'hf;
    capture_rearm = 1'b0;
    capture_post = 14'd8192;
  end

  assign capture_write = write_strobe && reg_address == CAP_CTRL;

  always_ff @(posedge clk) begin
    if (!rst && write_strobe && reg_address == CAP_CONFIG) begin
      capture_enables <= reg_write_data[3:0];
      capture_rearm <= reg_write_data[8];
    end
    if (!rst && write_strobe && reg_address == CAP_POST) capture_post <= reg_write_data[13:0];
  end

  capture_ring capture (
    .clk, .rst, .ce, .lane_valid, .block_start, .block_end, .x_lanes, .y_lanes,
    .slip_x(x_slip), .slip_x_step(x_slip_step), .slip_x_start(x_slip_start),
    .slip_y(y_slip), .slip_y_step(y_slip_step), .slip_y_start(y_slip_start),
    .trigger_in, .trigger_out,
    .arm(capture_write && reg_write_data[0]), .disarm(capture_write && reg_write_data[1]),
    .host_trigger(capture_write && reg_write_data[2]),
    .enables(capture_enables), .rearm(capture_rearm), .post(capture_post),
    .status(capture_status), .drains(capture_drains), .missed(capture_missed),
    .clk_mem, .drain_address, .drain_data, .drain_frozen, .drain_done
  );

  // Answers: registers and writes two cycles after the request, the
  // histogram window three, the error-vector window when its read port is free
  logic quick_answer, quick_write, hist_answer1, hist_answer2;
  logic [31:0] register_data;

  always_ff @(posedge clk) begin
    case (reg_address)
      HIST_STATUS: register_data <= hist_status;
      HIST_HELD_BLOCKS: register_data <= held_blocks;
      HIST_HELD_LAST: register_data <= held_last;
      HIST_ACTIVE_BLOCKS: register_data <= active_blocks;
      HIST_HOLDS: register_data <= holds;
      EV_STATUS: register_data <= ev_status;
      CAP_CONFIG: register_data <= {23'd0, capture_rearm, 4'd0, capture_enables};
      CAP_POST: register_data <= 32'(capture_post);
      CAP_STATUS: register_data <= capture_status;
      CAP_DONE: register_data <= capture_drains;
      CAP_MISSED: register_data <= capture_missed;
      default: register_data <= '0;
    endcase
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      quick_answer <= 1'b0;
      quick_write <= 1'b0;
      hist_answer1 <= 1'b0;
      hist_answer2 <= 1'b0;
      reg_ack <= 1'b0;
      reg_read_data <= '0;
    end else begin
      quick_answer <= reg_request && (register_page || (reg_write && (hist_window || ev_window)));
      quick_write <= reg_write;
      hist_answer1 <= read_strobe && hist_window;
      hist_answer2 <= hist_answer1;
      reg_ack <= quick_answer || hist_answer2 || ev_done;
      if (quick_answer && !quick_write) reg_read_data <= register_data;
      else if (hist_answer2) reg_read_data <= 32'(hist_data);
      else if (ev_done) reg_read_data <= ev_data;
      else reg_read_data <= '0;
    end
  end

endmodule
