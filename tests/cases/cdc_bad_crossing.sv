// cdc check negative case: a flag of clock a sampled by clock b with no cdc_ register
// expect: unsynchronized crossing
module cdc_case (
    input  logic clock_a,
    input  logic clock_b,
    input  logic data,
    output logic result
);
    logic flag_a, flag_b;

    always_ff @(posedge clock_a) flag_a <= data;
    always_ff @(posedge clock_b) flag_b <= flag_a;
    always_ff @(posedge clock_b) result <= flag_b;
endmodule
