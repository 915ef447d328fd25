// Vectoring CORDIC with one micro-rotation a cycle: the angle of a complex sum
// in units of 2^-16 turn. The normalizer shifts the sum right one bit a cycle
// until both parts lie within 17 bits, then hands it to the rotator, which
// turns it into the right half plane and does the 16 micro-rotations. The
// normalizer takes the next sum while the rotator works, so sums follow each
// other every max(s + 1, 16) cycles for s shifts. abort drops both.
module vector_cordic (
  input  logic               clk,
  input  logic               rst,
  input  logic               ce,
  input  logic               abort,
  input  logic               in_valid,
  output logic               in_ready,
  input  logic signed [35:0] re,
  input  logic signed [35:0] im,
  output logic               out_valid,
  output logic signed [15:0] angle
);

  import chain_pkg::*;

  // Normalizer. The shift is the smallest s with max(|Re|, |Im|) < 2^(16+s).
  // After s shifts a part v = Re >>> s meets that when -2^16 < v < 2^16, or
  // when v = -2^16 and a one was shifted out (then Re > -2^(16+s)). Whether
  // the held sum fits is kept in a register, worked out for each of its next
  // values (loaded, shifted or held) in parallel.
  logic               held, held_zero, held_fits, sticky_re, sticky_im;
  logic signed [35:0] held_re, held_im;
  logic               shift, load, handoff, rotator_free;

  function automatic logic part_fits(input logic signed [35:0] value, input logic sticky);
    logic all_zero, all_one, low_zero;
    all_zero = value[35:16] == '0;
    all_one = &value[35:16];
    low_zero = value[15:0] == '0;
    return all_zero || (all_one && (!low_zero || sticky));
  endfunction

  assign handoff = held && held_fits && rotator_free;
  assign in_ready = !held || handoff;
  assign load = in_valid && in_ready;
  assign shift = held && !held_fits;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      held <= 1'b0;
    end else if (ce) begin
      if (abort) held <= 1'b0;
      else if (load) held <= 1'b1;
      else if (handoff) held <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (ce) begin
      logic fits_loaded, fits_shifted;
      fits_loaded = part_fits(re, 1'b0) && part_fits(im, 1'b0);
      fits_shifted = part_fits(held_re >>> 1, sticky_re || held_re[0])
                  && part_fits(held_im >>> 1, sticky_im || held_im[0]);
      if (load) begin
        held_re <= re;
        held_im <= im;
        held_zero <= re == '0 && im == '0;
        held_fits <= fits_loaded;
        sticky_re <= 1'b0;
        sticky_im <= 1'b0;
      end else if (shift) begin
        held_re <= held_re >>> 1;
        held_im <= held_im >>> 1;
        held_fits <= fits_shifted;
        sticky_re <= sticky_re || held_re[0];
        sticky_im <= sticky_im || held_im[0];
      end
    end
  end

  // Rotator: turn into the right half plane, then micro-rotation i on cycle i
  logic               rotating, rotated_zero;
  logic [3:0]         step;
  logic signed [18:0] x, y, x_next, y_next;
  logic signed [15:0] z, z_next;
  logic               turn;

  assign rotator_free = !rotating || step == 4'd15;
  assign turn = held_re[35];

  // One adder per register: the direction inverts an operand and sets the
  // carry in
  always_comb begin
    logic               negative;
    logic signed [18:0] x_shifted, y_shifted;
    logic signed [15:0] step_angle;
    negative = y[18];
    x_shifted = x >>> step;
    y_shifted = y >>> step;
    step_angle = 16'(CORDIC_ANGLE[step]);
    x_next = x + (y_shifted ^ {19{negative}}) + 19'(negative);
    y_next = y + (x_shifted ^ {19{!negative}}) + 19'(!negative);
    z_next = z + ((step_angle ^ {16{negative}}) + 16'(negative));
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      rotating <= 1'b0;
      step <= '0;
      out_valid <= 1'b0;
      angle <= '0;
    end else if (ce) begin
      out_valid <= 1'b0;
      if (abort) begin
        rotating <= 1'b0;
      end else begin
        if (rotating) begin
          step <= step + 4'd1;
          if (step == 4'd15) begin
            rotating <= 1'b0;
            out_valid <= 1'b1;
            angle <= rotated_zero ? 16'sd0 : z_next;
          end
        end
        if (handoff) begin
          rotating <= 1'b1;
          step <= '0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ce) begin
      if (handoff) begin
        x <= turn ? -19'(held_re) : 19'(held_re);
        y <= turn ? -19'(held_im) : 19'(held_im);
        z <= turn ? 16'sh8000 : 16'sd0;
        rotated_zero <= held_zero;
      end else if (rotating) begin
        x <= x_next;
        y <= y_next;
        z <= z_next;
      end
    end
  end

endmodule
