// Reset synchronizer: asserts with reset_in, releases on the third clock edge after it clears
//
// The last stage is built COPIES times, each copy fed by the stage before it,
// so every unit takes a reset flop of its own and no copy drives the loads of
// several units. The copies release in the same cycle as a single last stage
// would. nextpnr places them beside the synchronizer, not at their loads.
module reset_sync #(
    parameter int STAGES = 3,
    parameter int COPIES = 1
) (
    input  logic              clk,
    input  logic              reset_in,
    output logic [COPIES-1:0] reset
);
    logic [STAGES-2:0] cdc_chain;

    // Start in reset after configuration
    initial cdc_chain = '1;

    always_ff @(posedge clk or posedge reset_in) begin
        if (reset_in)
            cdc_chain <= '1;
        else
            cdc_chain <= (STAGES-1)'({cdc_chain, 1'b0});
    end

    // Last stage copies
    for (genvar c = 0; c < COPIES; c++) begin : g_copy
        logic cdc_release_rep;

`ifdef VERILATOR_TIMING
        // A random start value of 1 would give the flops this copy resets no
        // rising edge, so they would keep random values up to the first clock
        // edge, which the device never shows. In a Verilator run with timing
        // it therefore rises at time 0.
        initial begin
            cdc_release_rep = 1'b0;
            #0 cdc_release_rep = 1'b1;
        end
`else
        initial cdc_release_rep = 1'b1;
`endif

        always_ff @(posedge clk or posedge reset_in) begin
            if (reset_in)
                cdc_release_rep <= 1'b1;
            else
                cdc_release_rep <= cdc_chain[STAGES-2];
        end

        assign reset[c] = cdc_release_rep;
    end
endmodule
