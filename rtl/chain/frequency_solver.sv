// Angles and frequency words of both polarizations from their lag sums. The
// X and Y chains finish their sums on the same cycle, and one CORDIC with a
// micro-rotation a cycle takes the six sums in turn (X lags 1, 8, 64, then Y).
// The angles are combined as they come out. The chosen sum is registered
// before the CORDIC, since the two chains sit apart. F of Y is ready at most
// 140 cycles after the sums; new sums restart the solver.
module frequency_solver (
  input  logic               clk,
  input  logic               rst,
  input  logic               ce,
  input  logic               x_ready,
  input  logic signed [41:0] x_re [3],
  input  logic signed [41:0] x_im [3],
  input  logic               y_ready,
  input  logic signed [41:0] y_re [3],
  input  logic signed [41:0] y_im [3],
  output logic signed [23:0] x_frequency,
  output logic               x_done,
  output logic signed [23:0] y_frequency,
  output logic               y_done
);

  // Feed: the sums stay in their accumulators until the next block's terms.
  // They are below 2^35 in magnitude, so their low 36 bits are exact.
  logic               start, feeding, feed_full, feed_take;
  logic [2:0]         feed_slot, received;
  logic signed [35:0] feed_re, feed_im, chosen_re, chosen_im;
  logic               cordic_ready, angle_valid;
  logic signed [15:0] angle;

  assign start = x_ready || y_ready;
  assign feed_take = feeding && (!feed_full || cordic_ready);

  always_comb begin
    case (feed_slot)
      3'd0: begin chosen_re = 36'(x_re[0]); chosen_im = 36'(x_im[0]); end
      3'd1: begin chosen_re = 36'(x_re[1]); chosen_im = 36'(x_im[1]); end
      3'd2: begin chosen_re = 36'(x_re[2]); chosen_im = 36'(x_im[2]); end
      3'd3: begin chosen_re = 36'(y_re[0]); chosen_im = 36'(y_im[0]); end
      3'd4: begin chosen_re = 36'(y_re[1]); chosen_im = 36'(y_im[1]); end
      default: begin chosen_re = 36'(y_re[2]); chosen_im = 36'(y_im[2]); end
    endcase
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      feeding <= 1'b0;
      feed_full <= 1'b0;
      feed_slot <= '0;
    end else if (ce) begin
      if (start) begin
        feeding <= 1'b1;
        feed_full <= 1'b0;
        feed_slot <= '0;
      end else begin
        if (feed_full && cordic_ready) feed_full <= 1'b0;
        if (feed_take) begin
          feed_full <= 1'b1;
          feed_slot <= feed_slot + 3'd1;
          if (feed_slot == 3'd5) feeding <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ce && feed_take) begin
      feed_re <= chosen_re;
      feed_im <= chosen_im;
    end
  end

  vector_cordic cordic (
    .clk, .rst, .ce, .abort(start),
    .in_valid(feed_full && !start), .in_ready(cordic_ready), .re(feed_re), .im(feed_im),
    .out_valid(angle_valid), .angle
  );

  // Slot of each angle: they come out in feed order
  always_ff @(posedge clk or posedge rst) begin
    if (rst) received <= '0;
    else if (ce) begin
      if (start) received <= '0;
      else if (angle_valid) received <= (received == 3'd5) ? 3'd0 : received + 3'd1;
    end
  end

  // F = A64 + 2^16 m64 after F8 = 8 A8 + 2^19 m8, from A1, A8, A64 in turn
  logic signed [15:0] angle_1;
  logic signed [25:0] f1, a8_times_8, m8, m64, f_next, f8;

  always_comb begin
    f1 = 26'(angle_1) <<< 6;
    a8_times_8 = 26'(angle) <<< 3;
    m8 = (f1 - a8_times_8 + 26'sd262144) >>> 19;
    m64 = (f8 - 26'(angle) + 26'sd32768) >>> 16;
    f_next = 26'(angle) + (m64 <<< 16);
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      angle_1 <= '0;
      f8 <= '0;
      x_frequency <= '0;
      y_frequency <= '0;
      x_done <= 1'b0;
      y_done <= 1'b0;
    end else if (ce) begin
      x_done <= 1'b0;
      y_done <= 1'b0;
      if (angle_valid && !start) begin
        case (received)
          3'd0, 3'd3: angle_1 <= angle;
          3'd1, 3'd4: f8 <= a8_times_8 + (m8 <<< 19);
          3'd2: begin
            x_frequency <= 24'(f_next);
            x_done <= 1'b1;
          end
          default: begin
            y_frequency <= 24'(f_next);
            y_done <= 1'b1;
          end
        endcase
      end
    end
  end

endmodule
