// Capture ring of 16,384 symbols of both polarizations, written from the core
// input with its flags. A small gearbox packs the three lanes into groups of
// four ring positions, so every RAM takes its data from one group slot. An
// accepted trigger starts the post-trigger count, after which the ring
// freezes, raises its frozen flag to the mem domain and stays still until the
// drain engine toggles its done signal back through the second RAM port.
module capture_ring (
  input  logic        clk,
  input  logic        rst,
  input  logic        ce,
  input  logic [2:0]  lane_valid,
  input  logic        block_start,
  input  logic        block_end,
  input  logic [47:0] x_lanes,
  input  logic [47:0] y_lanes,

  input  logic        slip_x,
  input  logic [1:0]  slip_x_step,
  input  logic [15:0] slip_x_start,
  input  logic        slip_y,
  input  logic [1:0]  slip_y_step,
  input  logic [15:0] slip_y_start,
  input  logic        trigger_in,
  output logic        trigger_out,

  input  logic        arm,
  input  logic        disarm,
  input  logic        host_trigger,
  input  logic [3:0]  enables,
  input  logic        rearm,
  input  logic [13:0] post,
  output logic [31:0] status,
  output logic [31:0] drains,
  output logic [31:0] missed,

  input  logic        clk_mem,
  input  logic [14:0] drain_address,
  output logic [35:0] drain_data,
  output logic        drain_frozen,
  input  logic        drain_done
);

  typedef enum logic [1:0] {IDLE, ARMED, COUNTING, FROZEN} state_t;

  // Input stage: symbols of enabled cycles and the triggers of every cycle
  logic [1:0]  count;
  logic        first, last;
  logic [31:0] word [3];
  logic [3:0]  fired;
  logic [1:0]  slip_x_step_in, slip_y_step_in;
  logic [15:0] slip_x_start_in, slip_y_start_in;

  // Trigger input pin: two-flop synchronizer, then its rising edge
  logic cdc_trigger_meta, trigger_sync, trigger_last;

  // Starting high, an input that is already high at configuration is no edge
  initial begin
    cdc_trigger_meta = 1'b1;
    trigger_sync = 1'b1;
    trigger_last = 1'b1;
    fired = '0;
  end

  always_ff @(posedge clk) begin
    cdc_trigger_meta <= trigger_in;
    trigger_sync <= cdc_trigger_meta;
    trigger_last <= trigger_sync;
  end

  always_ff @(posedge clk) begin
    if (!ce) count <= 2'd0;
    else if (lane_valid[2]) count <= 2'd3;
    else if (lane_valid[1]) count <= 2'd2;
    else if (lane_valid[0]) count <= 2'd1;
    else count <= 2'd0;
    if (ce) begin
      first <= block_start;
      last <= block_end;
      for (int l = 0; l < 3; l++)
        word[l] <= {x_lanes[16*l+8 +: 8], x_lanes[16*l +: 8], y_lanes[16*l+8 +: 8], y_lanes[16*l +: 8]};
    end
    fired <= {host_trigger, trigger_sync && !trigger_last, ce && slip_y, ce && slip_x} & enables;
    slip_x_step_in <= slip_x_step;
    slip_x_start_in <= slip_x_start;
    slip_y_step_in <= slip_y_step;
    slip_y_start_in <= slip_y_start;
  end

  // Symbols this cycle are lanes 0 to count - 1

  // Control. The frozen state, the held capture and the counters are kept
  // through a core reset.
  state_t      state;
  logic        arm_waiting, trigger_waiting, flush;
  logic [13:0] remaining, post_held;
  logic        remaining_low, post_low;

  assign remaining_low = remaining[13:2] == '0;
  assign post_low = post_held[13:2] == '0;
  logic [11:0] group;
  logic [1:0]  fill;
  logic [14:0] filled;
  logic [15:0] k_last, newest_k;
  logic [13:0] trigger_position;
  logic [3:0]  sources;
  logic [31:0] slip_word;
  logic [31:0] captures;
  logic [13:0] held_start, held_trigger;
  logic [31:0] held_number;
  logic [14:0] held_count;
  logic [1:0]  frozen_age;
  logic [7:0]  pulse;

  initial begin
    state = IDLE;
    flush = 1'b0;
    arm_waiting = 1'b0;
    captures = '0;
    drains = '0;
    missed = '0;
    frozen_age = '0;
    pulse = '0;
  end

  // What this cycle writes: accepted count, trigger lane, and the freeze
  logic       accept;
  logic [1:0] accepted;
  logic       trigger_here;
  logic [1:0] trigger_lane;
  logic       freeze;
  logic [13:0] remaining_next;

  always_comb begin
    logic [13:0] extra;
    accept = fired != '0 && state == ARMED;
    accepted = 2'd0;
    trigger_here = 1'b0;
    trigger_lane = 2'd0;
    freeze = 1'b0;
    remaining_next = remaining;
    extra = '0;
    case (state)
      ARMED: begin
        accepted = count;
        if (accept && count != 2'd0) begin
          trigger_here = 1'b1;
          trigger_lane = count - 2'd1;
          remaining_next = post;
          freeze = post == '0;
        end
      end
      COUNTING:
        if (trigger_waiting) begin
          if (count != 2'd0) begin
            trigger_here = 1'b1;
            extra = (post_low && 2'(post_held) < count - 2'd1) ? post_held : 14'(count - 2'd1);
            accepted = 2'd1 + 2'(extra);
            remaining_next = post_held - extra;
            freeze = post_low && 2'(post_held) <= count - 2'd1;
          end
        end else begin
          accepted = (remaining_low && 2'(remaining) < count) ? 2'(remaining) : count;
          remaining_next = remaining - 14'(accepted);
          freeze = remaining_low && 2'(remaining) <= count;
        end
      default: ;
    endcase
  end

  // Lane words with their flags {0, trigger, last, first}
  logic [35:0] lane_word [3];
  logic [15:0] k_first;

  assign k_first = first ? 16'd0 : k_last + 16'd1;

  always_comb begin
    for (int l = 0; l < 3; l++)
      lane_word[l] = {1'b0, trigger_here && trigger_lane == 2'(l), last && count == 2'(l + 1),
                      first && l == 0, word[l]};
  end

  // The accepted symbols wait a register stage before the gearbox
  logic [1:0]  gear_count;
  logic [35:0] gear_word [3];
  logic        gear_trigger, gear_freeze;
  logic [1:0]  gear_trigger_lane;

  // The gearbox flush is decided in a core reset too, so these start clean
  initial begin
    fill = '0;
    gear_count = '0;
    gear_freeze = 1'b0;
  end

  always_ff @(posedge clk) begin
    gear_count <= accepted;
    gear_word <= lane_word;
    gear_trigger <= trigger_here;
    gear_trigger_lane <= trigger_lane;
    gear_freeze <= !rst && (state == ARMED && accept || state == COUNTING) && freeze;
  end

  // Gearbox into groups of four positions
  logic [35:0] hold [3];
  logic [35:0] slot [4];
  logic [3:0]  slot_write;
  logic [2:0]  total;

  assign total = 3'(fill) + 3'(gear_count);

  always_comb begin
    slot[0] = fill >= 2'd1 ? hold[0] : gear_word[0];
    slot[1] = fill >= 2'd2 ? hold[1] : (fill == 2'd1 ? gear_word[0] : gear_word[1]);
    case (fill)
      2'd3: slot[2] = hold[2];
      2'd2: slot[2] = gear_word[0];
      2'd1: slot[2] = gear_word[1];
      default: slot[2] = gear_word[2];
    endcase
    case (fill)
      2'd3: slot[3] = gear_word[0];
      2'd2: slot[3] = gear_word[1];
      default: slot[3] = gear_word[2];
    endcase
    if (flush) slot_write = {1'b0, fill == 2'd3, fill >= 2'd2, fill >= 2'd1};
    else slot_write = total >= 3'd4 ? 4'hf : 4'h0;
  end

  logic cdc_done_meta, done_sync, done_last, frozen_out, done_event;

  // The state takes done_event during a core reset too, so the frozen flag
  // and the done toggle start low with the drain's toggle
  initial begin
    cdc_done_meta = 1'b0;
    done_sync = 1'b0;
    done_last = 1'b0;
    frozen_out = 1'b0;
  end

  always_ff @(posedge clk) begin
    cdc_done_meta <= drain_done;
    done_sync <= cdc_done_meta;
    done_last <= done_sync;
  end

  assign done_event = frozen_out && done_sync != done_last;

  always_ff @(posedge clk) begin
    if (fired != '0 && state != ARMED) missed <= missed + 32'd1;

    // positions and flags of the written symbols
    if (count != 2'd0) k_last <= k_first + 16'(count) - 16'd1;
    if (accepted != 2'd0) newest_k <= k_first + 16'(accepted) - 16'd1;
    if (accepted != 2'd0) filled <= (filled + 15'(accepted) > 15'd16384) ? 15'd16384 : filled + 15'(accepted);
    if (gear_trigger) trigger_position <= {group, fill} + 14'(gear_trigger_lane);

    // gearbox; a flush writes the partial group and leaves the position alone
    if (flush) begin
      flush <= 1'b0;
    end else if (total >= 3'd4) begin
      group <= group + 12'd1;
      fill <= 2'(total - 3'd4);
      hold[0] <= fill == 2'd3 ? gear_word[1] : gear_word[2];
      hold[1] <= gear_word[2];
    end else if (gear_count != 2'd0) begin
      fill <= 2'(total);
      case (fill)
        2'd0: begin
          hold[0] <= gear_word[0];
          hold[1] <= gear_word[1];
          hold[2] <= gear_word[2];
        end
        2'd1: begin
          hold[1] <= gear_word[0];
          hold[2] <= gear_word[1];
        end
        2'd2: hold[2] <= gear_word[0];
        default: ;
      endcase
    end

    if (rst) begin
      // a frozen ring stays frozen
      if (state != FROZEN) state <= IDLE;
      trigger_waiting <= 1'b0;
    end else begin
      case (state)
        IDLE:
          if (arm) begin
            state <= ARMED;
            group <= '0;
            fill <= '0;
            filled <= '0;
          end

        ARMED:
          if (disarm) begin
            state <= IDLE;
          end else if (accept) begin
            state <= COUNTING;
            sources <= fired;
            post_held <= post;
            trigger_waiting <= count == 2'd0;
            if (fired[0]) slip_word <= {2'b00, slip_x_step_in, 12'd0, slip_x_start_in};
            else if (fired[1]) slip_word <= {2'b10, slip_y_step_in, 12'd0, slip_y_start_in};
            else slip_word <= '0;
          end

        COUNTING:
          if (trigger_here) trigger_waiting <= 1'b0;

        default: ;
      endcase

      if (state == COUNTING || (state == ARMED && accept)) remaining <= remaining_next;

      if ((state == ARMED && accept || state == COUNTING) && freeze) begin
        state <= FROZEN;
        captures <= captures + 32'd1;
      end

      if (disarm) arm_waiting <= 1'b0;
      else if (state == FROZEN && arm) arm_waiting <= 1'b1;
    end

    // the last group of a frozen ring is written partly
    if (gear_freeze && total[1:0] != 2'd0) flush <= 1'b1;

    // the drain has finished: rearm or go idle, also during a core reset
    if (done_event) begin
      drains <= drains + 32'd1;
      arm_waiting <= 1'b0;
      if (!rst && (arm_waiting || rearm)) begin
        state <= ARMED;
        group <= '0;
        fill <= '0;
        filled <= '0;
      end else begin
        state <= IDLE;
      end
    end

    // the pulse on trigger_out, 128 cycles
    if (rst) pulse <= '0;
    else if (accept) pulse <= 8'd128;
    else if (pulse != '0) pulse <= pulse - 8'd1;
  end

  assign trigger_out = pulse != '0;

  // The gearbox, the flush or the RAM write of the last symbols still busy
  logic settling, write_stage;

  assign settling = gear_count != 2'd0 || gear_freeze || flush || write_stage;

  // Held description of the frozen capture. The flag to the mem domain rises
  // four cycles after the ring froze and falls for at least four cycles
  // between two captures, so the mem side never misses a low.
  always_ff @(posedge clk) begin
    if (state == FROZEN && frozen_age != 2'd3) begin
      held_count <= filled;
      held_start <= {group, fill} - 14'(filled);
      held_number <= captures - 32'd1;
      held_trigger <= trigger_position - ({group, fill} - 14'(filled));
    end
    if (state == FROZEN && !settling && !done_event) frozen_age <= frozen_age == 2'd3 ? 2'd3 : frozen_age + 2'd1;
    else frozen_age <= '0;
    frozen_out <= state == FROZEN && !settling && !done_event && frozen_age == 2'd3;
  end

  assign status = {19'd0, captures[4:0], 3'd0, arm_waiting, 2'd0, state};

  // Ring: position j in RAM j mod 16 at address j div 16, so group slot i
  // feeds RAMs i, 4 + i, 8 + i and 12 + i
  logic [35:0] ram_data [16];
  logic [13:0] read_position;

  // Group writes leave a register stage after the gearbox
  logic [3:0]  write_slots;
  logic [11:0] write_group;
  logic [35:0] write_word [4];

  always_ff @(posedge clk) begin
    write_stage <= slot_write != '0;
    write_slots <= slot_write;
    write_group <= group;
    write_word <= slot;
  end

  for (genvar m = 0; m < 16; m++) begin : rams
    stats_ram #(.WIDTH(36), .ADDRESS_BITS(10)) ring (
      .write_clock(clk), .write(write_stage && write_slots[m % 4] && write_group[1:0] == 2'(m / 4)),
      .write_address(write_group[11:2]), .write_data(write_word[m % 4]),
      .read_clock(clk_mem), .read(1'b1), .read_address(read_position[13:4]), .read_data(ram_data[m])
    );
  end

  // Mem side: held values captured every cycle, used only while frozen
  logic        cdc_frozen_meta, frozen_sync;
  logic [13:0] cdc_start;
  logic [14:0] cdc_count;
  logic [31:0] cdc_descriptor [6];

  initial begin
    cdc_frozen_meta = 1'b0;
    frozen_sync = 1'b0;
  end

  always_ff @(posedge clk_mem) begin
    cdc_frozen_meta <= frozen_out;
    frozen_sync <= cdc_frozen_meta;
    cdc_start <= held_start;
    cdc_count <= held_count;
    cdc_descriptor[0] <= {8'hb3, sources, 5'd0, held_count};
    cdc_descriptor[1] <= held_number;
    cdc_descriptor[2] <= 32'(held_trigger);
    cdc_descriptor[3] <= 32'(newest_k);
    cdc_descriptor[4] <= slip_word;
    cdc_descriptor[5] <= 32'(post_held);
  end

  assign drain_frozen = frozen_sync;

  // Drain reads: the RAMs take the position at once, their words are
  // registered, then one is picked; three cycles
  logic        descriptor1, descriptor2, empty1, empty2;
  logic [3:0]  word1, ram1, ram2;
  logic [31:0] descriptor_word2;
  logic [35:0] ram_held [16];

  assign read_position = cdc_start + drain_address[13:0];

  always_ff @(posedge clk_mem) begin
    descriptor1 <= drain_address[14];
    word1 <= drain_address[3:0];
    empty1 <= {1'b0, drain_address[13:0]} >= cdc_count;
    ram1 <= read_position[3:0];

    descriptor2 <= descriptor1;
    empty2 <= empty1;
    ram2 <= ram1;
    descriptor_word2 <= word1 < 4'd6 ? cdc_descriptor[word1[2:0]] : 32'd0;
    ram_held <= ram_data;

    if (descriptor2) drain_data <= {4'd0, descriptor_word2};
    else if (empty2) drain_data <= '0;
    else drain_data <= ram_held[ram2];
  end

endmodule
