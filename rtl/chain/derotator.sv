// Delay line and derotator of one polarization. Every cycle passes a
// 1,024-cycle delay line in block RAM, so the first symbol of a block comes out after its
// own frequency word is ready. There F is latched, a phase accumulator steps
// F per symbol, and the rounded top 10 bits of each lane's phase address the
// cosine and sine table. Three multipliers per lane turn the symbol back.
module derotator #(
  parameter string TABLE_FILE = "rtl/chain/gen/derotator_table.hex"
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 ce,
  input  chain_pkg::marks_t    in_marks,
  input  logic signed [7:0]    in_i [3],
  input  logic signed [7:0]    in_q [3],
  input  logic signed [23:0]   frequency,
  output chain_pkg::marks_t    out_marks,
  output logic signed [8:0]    out_i [3],
  output logic signed [8:0]    out_q [3],
  output logic signed [23:0]   block_frequency,
  output chain_pkg::tag_t      block_frequency_tag,
  output logic                 block_frequency_write
);

  import chain_pkg::*;

  localparam int DELAY = 1024;
  localparam int STAGES = 6;

  // Delay line
  logic [9:0]  write_address;
  logic [10:0] filled;
  logic [55:0] line_in, line_out;

  assign line_in = {in_marks, in_i[2], in_q[2], in_i[1], in_q[1], in_i[0], in_q[0]};

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      write_address <= '0;
      filled <= '0;
    end else if (ce) begin
      write_address <= write_address + 10'd1;
      if (filled != 11'(DELAY)) filled <= filled + 11'd1;
    end
  end

  chain_ram #(.WIDTH(56), .ADDRESS_BITS(10), .BLOCK(1'b1), .OUTPUT_REGISTER(1'b1)) delay_line (
    .clk, .ce,
    .write(1'b1), .write_address(write_address), .write_data(line_in),
    .read_address(write_address + 10'd2), .read_data(line_out)
  );

  // Stage 0: delay line output; markers are held off until the line has filled
  marks_t             marks [STAGES+1];
  logic signed [7:0]  data_i [STAGES+1][3];
  logic signed [7:0]  data_q [STAGES+1][3];

  always_comb begin
    marks[0] = (filled == 11'(DELAY)) ? marks_t'(line_out[55:48]) : NO_MARKS;
    for (int l = 0; l < 3; l++) begin
      data_i[0][l] = line_out[16*l+8 +: 8];
      data_q[0][l] = line_out[16*l +: 8];
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      for (int s = 1; s <= STAGES; s++) marks[s] <= NO_MARKS;
    end else if (ce) begin
      for (int s = 1; s <= STAGES; s++) marks[s] <= marks[s-1];
    end
  end

  always_ff @(posedge clk) begin
    if (ce) begin
      for (int s = 1; s <= STAGES; s++) begin
        data_i[s] <= data_i[s-1];
        data_q[s] <= data_q[s-1];
      end
    end
  end

  // Stage 1: latch F at the block's first symbol; phase of each lane, with the
  // rounding half of the table step already added
  logic signed [23:0] f_block, f_twice, f_thrice;
  logic [23:0] phase_base;
  logic [23:0] lane_phase [3];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      f_block <= '0;
      f_twice <= '0;
      f_thrice <= '0;
      block_frequency <= '0;
      block_frequency_tag <= '0;
      block_frequency_write <= 1'b0;
    end else if (ce) begin
      block_frequency_write <= 1'b0;
      if (marks[0].first) begin
        f_block <= frequency;
        f_twice <= 24'(frequency <<< 1);
        f_thrice <= 24'(frequency + (frequency <<< 1));
        block_frequency <= frequency;
        block_frequency_tag <= marks[0].tag;
        block_frequency_write <= 1'b1;
      end
    end
  end

  // The phase accumulator starts on the block's first cycle at stage 1
  logic [23:0] base;
  assign base = marks[1].first ? 24'd8192 : phase_base;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      phase_base <= '0;
      for (int l = 0; l < 3; l++) lane_phase[l] <= '0;
    end else if (ce) begin
      lane_phase[0] <= base;
      lane_phase[1] <= base + f_block;
      lane_phase[2] <= base + f_twice;
      phase_base <= base + f_thrice;
    end
  end

  // Stages 3 and 4: table (two read ports per block RAM)
  logic [17:0] table_value [3];
  logic [9:0]  table_index [3];

  always_comb begin
    for (int l = 0; l < 3; l++) table_index[l] = lane_phase[l][23:14];
  end

  cos_sin_rom #(.TABLE_FILE(TABLE_FILE)) table_lanes_01 (
    .clk, .ce,
    .address_a(table_index[0]), .address_b(table_index[1]),
    .value_a(table_value[0]), .value_b(table_value[1])
  );

  cos_sin_rom #(.TABLE_FILE(TABLE_FILE)) table_lane_2 (
    .clk, .ce,
    .address_a(table_index[2]), .address_b(10'd0),
    .value_a(table_value[2]), .value_b()
  );

  logic [1:0] quadrant_3 [3], quadrant [3];
  always_ff @(posedge clk) begin
    if (ce) begin
      for (int l = 0; l < 3; l++) begin
        quadrant_3[l] <= table_index[l][9:8];
        quadrant[l] <= quadrant_3[l];
      end
    end
  end

  // Stage 5: signed C and S, operands of k1 = C(I+Q), k2 = I(-S-C), k3 = Q(C-S)
  logic signed [9:0]  cos_value [3], sin_value [3];
  logic signed [9:0]  op_cos [3];
  logic signed [8:0]  op_sum [3];
  logic signed [10:0] op_neg [3], op_diff [3];
  logic signed [7:0]  op_i [3], op_q [3];

  always_comb begin
    for (int l = 0; l < 3; l++) begin
      logic signed [9:0] c_abs, s_abs;
      c_abs = 10'(table_value[l][17:9]);
      s_abs = 10'(table_value[l][8:0]);
      cos_value[l] = (quadrant[l] == 2'd1 || quadrant[l] == 2'd2) ? -c_abs : c_abs;
      sin_value[l] = quadrant[l][1] ? -s_abs : s_abs;
    end
  end

  always_ff @(posedge clk) begin
    if (ce) begin
      for (int l = 0; l < 3; l++) begin
        op_cos[l] <= cos_value[l];
        op_sum[l] <= 9'(data_i[4][l]) + 9'(data_q[4][l]);
        op_neg[l] <= -11'(sin_value[l]) - 11'(cos_value[l]);
        op_diff[l] <= 11'(cos_value[l]) - 11'(sin_value[l]);
        op_i[l] <= data_i[4][l];
        op_q[l] <= data_q[4][l];
      end
    end
  end

  // Stage 6: products; stage 7: rounded sums
  logic signed [19:0] k1 [3], k2 [3], k3 [3];

  always_ff @(posedge clk) begin
    if (ce) begin
      for (int l = 0; l < 3; l++) begin
        k1[l] <= 20'(op_cos[l]) * 20'(op_sum[l]);
        k2[l] <= 20'(op_i[l]) * 20'(op_neg[l]);
        k3[l] <= 20'(op_q[l]) * 20'(op_diff[l]);
      end
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      out_marks <= NO_MARKS;
      for (int l = 0; l < 3; l++) begin
        out_i[l] <= '0;
        out_q[l] <= '0;
      end
    end else if (ce) begin
      out_marks <= marks[6];
      for (int l = 0; l < 3; l++) begin
        out_i[l] <= 9'((k1[l] - k3[l] + 20'sd256) >>> 9);
        out_q[l] <= 9'((k1[l] + k2[l] + 20'sd256) >>> 9);
      end
    end
  end

endmodule
