// Domain resets for link_l, link_r, core and mem
//
// Each domain reset is asserted at once by the reset pin, by its clock source
// (PLL lock, or the edge clock start-up for the link sides) or by its own
// request, and released in step with its own clock. The requests come from
// the register bridge, so each domain can be reset alone. The core and mem
// resets leave as several copies of the synchronizer's last stage, one for
// each unit or part of a unit, so that no reset net carries the loads of
// several units.
module reset_unit #(
    parameter int CORE_COPIES = 1,
    parameter int MEM_COPIES = 1
) (
    input  logic       reset_pin,
    input  logic [3:0] request,
    input  logic       link_ready_l,
    input  logic       link_ready_r,
    input  logic       core_pll_lock,
    input  logic       mem_pll_lock,
    input  logic       sclk_l,
    input  logic       sclk_r,
    input  logic       clk_core,
    input  logic       clk_mem,
    output logic       rst_link_l,
    output logic       rst_link_r,
    output logic [CORE_COPIES-1:0] rst_core,
    output logic [MEM_COPIES-1:0]  rst_mem
);
    localparam int LINK_L = 0;
    localparam int LINK_R = 1;
    localparam int CORE = 2;
    localparam int MEM = 3;

    reset_sync link_l_sync (
        .clk(sclk_l),
        .reset_in(reset_pin | request[LINK_L] | ~link_ready_l),
        .reset(rst_link_l)
    );

    reset_sync link_r_sync (
        .clk(sclk_r),
        .reset_in(reset_pin | request[LINK_R] | ~link_ready_r),
        .reset(rst_link_r)
    );

    reset_sync #(.COPIES(CORE_COPIES)) core_sync (
        .clk(clk_core),
        .reset_in(reset_pin | request[CORE] | ~core_pll_lock),
        .reset(rst_core)
    );

    reset_sync #(.COPIES(MEM_COPIES)) mem_sync (
        .clk(clk_mem),
        .reset_in(reset_pin | request[MEM] | ~mem_pll_lock),
        .reset(rst_mem)
    );
endmodule
