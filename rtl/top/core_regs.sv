// Core-domain registers PHASE_CTRL and COUNTER_CTRL (clear) on the core register port
module core_regs (
    input  logic        clk,
    input  logic        rst,
    input  logic        reg_request,
    input  logic        reg_write,
    input  logic [17:0] reg_address,
    input  logic [31:0] reg_write_data,
    output logic        reg_ack,
    output logic [31:0] reg_read_data,
    output logic [5:0]  phase_ctrl,
    output logic        counter_clear
);
    localparam logic [17:0] PHASE_CTRL = 18'h1000;
    localparam logic [17:0] COUNTER_CTRL = 18'h1100;

    // 16-QAM, differential, 16 test phases, 64-symbol window
    localparam logic [5:0] PHASE_CTRL_RESET = 6'b00_00_11;

    // Only the low bits of a write are register bits
    logic unused_write_bits;
    assign unused_write_bits = ^reg_write_data[31:6];

    logic ours;
    assign ours = reg_request && (reg_address == PHASE_CTRL || reg_address == COUNTER_CTRL);

    // PHASE_CTRL keeps its value through every reset and takes its reset value
    // only at configuration. Writes are ignored while the core is in reset.
    initial phase_ctrl = PHASE_CTRL_RESET;

    always_ff @(posedge clk) begin
        if (!rst && reg_request && reg_write && reg_address == PHASE_CTRL)
            phase_ctrl <= reg_write_data[5:0];
    end

    // Counter clear, COUNTER_CTRL bit 1; the ack one cycle after the request
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            counter_clear <= 1'b0;
            reg_ack <= 1'b0;
            reg_read_data <= '0;
        end else begin
            counter_clear <= reg_request && reg_write && reg_address == COUNTER_CTRL && reg_write_data[1];
            reg_ack <= ours;
            reg_read_data <= ours && !reg_write && reg_address == PHASE_CTRL ? {26'd0, phase_ctrl} : 32'd0;
        end
    end
endmodule
