// Crossing check case: clock a, buffered by a DCCA, sampled as data by clock b beside a
// toggle of clock a through a proper synchronizer. The buffer's output has no launch
// clock the check knows, so it must not pass unseen.
// expect: no launch clock known for DCCA output buffer.CLKO
module cdc_case (
    input  logic clock_a,
    input  logic clock_b,
    output logic result
);
    logic clock_buffered, sample_first, sample_second;
    logic toggle_a = 1'b0;
    logic cdc_toggle_meta, toggle_b;

    DCCA buffer (.CLKI(clock_a), .CE(1'b1), .CLKO(clock_buffered));

    always_ff @(posedge clock_a)
        toggle_a <= !toggle_a;

    always_ff @(posedge clock_b) begin
        sample_first <= clock_buffered;
        sample_second <= sample_first;
        cdc_toggle_meta <= toggle_a;
        toggle_b <= cdc_toggle_meta;
        result <= sample_second ^ toggle_b;
    end
endmodule
