// Shared types, constants and helpers of the recovery chain
package chain_pkg;

  // Block tags: up to TAGS blocks can be in the core at a time
  localparam int TAGS = 8;
  typedef logic [2:0] tag_t;
  localparam int PHASES = 16;

  // Test-phase coefficients, c_b and s_b
  localparam int TEST_COS [PHASES] = '{256, 255, 251, 245, 237, 226, 213, 198, 181, 162, 142, 121, 98, 74, 50, 25};
  localparam int TEST_SIN [PHASES] = '{0, 25, 50, 74, 98, 121, 142, 162, 181, 198, 213, 226, 237, 245, 251, 255};

  // CORDIC angles, units of 2^-16 turn
  localparam int CORDIC_ANGLE [16] = '{8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0};

  // Block markers that travel with every cycle of the chain. A block always
  // starts in lane 0; last is set on the cycle that holds the block's last
  // symbol, or on an empty cycle for a block voided without symbols.
  typedef struct packed {
    logic [2:0] valid;
    logic       first;
    logic       last;
    tag_t       tag;
  } marks_t;

  localparam marks_t NO_MARKS = '{valid: 3'b000, first: 1'b0, last: 1'b0, tag: 3'd0};

  // Same layout as PHASE_CTRL[5:0]
  typedef struct packed {
    logic [1:0] window;
    logic [1:0] phases;
    logic       differential;
    logic       qam16;
  } mode_t;

  // What one polarization's chain commits for a block
  typedef struct packed {
    logic [3:0]        locked;
    logic [3:0]        sync_lost;
    logic [1:0]        h0;
    logic [1:0]        h_end;
    logic [5:0]        slips;
    logic              overflow;
    logic [23:0]       frequency;
    logic [3:0][16:0]  bits;
    logic [3:0][16:0]  errors;
  } block_result_t;

  // Window of M = 2h + 1 cycles: h for the window code (63, 33, 15, 9 symbols)
  function automatic int half_window_cycles(input logic [1:0] code);
    case (code)
      2'd0: return 10;
      2'd1: return 5;
      2'd2: return 2;
      default: return 1;
    endcase
  endfunction

  // Digit i (-1, 0, +1) of the non-adjacent form of a positive constant
  function automatic int naf_digit(input int value, input int position);
    int rest;
    int digit;
    rest = value;
    digit = 0;
    for (int i = 0; i <= position; i++) begin
      if (rest % 2 != 0) begin
        digit = 2 - (rest % 4);
        rest = rest - digit;
      end else begin
        digit = 0;
      end
      rest = rest / 2;
    end
    return digit;
  endfunction

  // Gray quadrant mapping
  function automatic logic [1:0] gray_decode(input logic t0, input logic t1);
    return {t0, t0 ^ t1};
  endfunction

  function automatic logic [1:0] gray_bits(input logic [1:0] value);
    return {value[1], value[1] ^ value[0]};
  endfunction

endpackage
