// Two-flop synchronizer for quasi-static bits, toggles and Gray-coded pointers
module mem_sync #(
    parameter int WIDTH = 1
) (
    input  logic             clk,
    input  logic [WIDTH-1:0] d,
    output logic [WIDTH-1:0] q
);
    (* async_reg = "true" *) logic [WIDTH-1:0] cdc_meta = '0;
    (* async_reg = "true" *) logic [WIDTH-1:0] held = '0;

    always_ff @(posedge clk) begin
        cdc_meta <= d;
        held <= cdc_meta;
    end

    assign q = held;
endmodule
