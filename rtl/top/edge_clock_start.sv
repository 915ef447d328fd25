// Edge clock start-up for one side of the link
//
// The CLKDIVF of a side and the 1:4 gearing of its IDDRX2F cells must start on
// the same edge clock edge. After the PLL locks we hold the divider in reset,
// stop the edge clock, release the divider while the clock is stopped and then
// restart it, so every divider sees the same first edge. The side is ready a
// few cycles later. A loss of any lock starts the sequence again.
module edge_clock_start #(
    parameter int LOCKS = 1
) (
    input  logic             clk,
    input  logic             reset,
    input  logic [LOCKS-1:0] pll_lock,
    output logic             stop,
    output logic             divider_reset,
    output logic             ready
);
    // Lock must hold for LOCK_CYCLES before the sequence starts, and each later
    // step lasts STEP_CYCLES, well over the few edge clock cycles ECLKSYNCB
    // takes to act on STOP.
    localparam int LOCK_CYCLES = 63;
    localparam int STEP_CYCLES = 7;

    typedef enum logic [2:0] {
        WAIT_LOCK,
        STOPPING,
        RELEASING,
        STARTING,
        RUNNING
    } state_t;

    state_t state;
    logic [5:0] count;
    logic [LOCKS-1:0] cdc_lock_meta, lock_held;
    logic lock_sync;

    // Each PLL's lock has a synchronizer of its own, because the AND of two
    // unsynchronized locks could glitch into a first flop
    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            cdc_lock_meta <= '0;
            lock_held <= '0;
        end else begin
            cdc_lock_meta <= pll_lock;
            lock_held <= cdc_lock_meta;
        end
    end
    assign lock_sync = &lock_held;

    // Sequence
    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            state <= WAIT_LOCK;
            count <= '0;
        end else if (!lock_sync) begin
            state <= WAIT_LOCK;
            count <= '0;
        end else begin
            count <= count + 6'd1;
            unique case (state)
                WAIT_LOCK:
                    if (count == 6'(LOCK_CYCLES)) begin
                        state <= STOPPING;
                        count <= '0;
                    end
                STOPPING:
                    if (count == 6'(STEP_CYCLES)) begin
                        state <= RELEASING;
                        count <= '0;
                    end
                RELEASING:
                    if (count == 6'(STEP_CYCLES)) begin
                        state <= STARTING;
                        count <= '0;
                    end
                STARTING:
                    if (count == 6'(STEP_CYCLES)) begin
                        state <= RUNNING;
                        count <= '0;
                    end
                RUNNING:
                    count <= '0;
                default: begin
                    state <= WAIT_LOCK;
                    count <= '0;
                end
            endcase
        end
    end

    // Outputs, registered so they never glitch
    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            stop <= 1'b0;
            divider_reset <= 1'b1;
            ready <= 1'b0;
        end else begin
            stop <= state == STOPPING || state == RELEASING;
            divider_reset <= state == WAIT_LOCK || state == STOPPING;
            ready <= state == RUNNING;
        end
    end
endmodule
