// Staging buffer wrapper around the 64 x 256 kit macro, clocked only in cycles that access it.
module vpu_sram_64x256 (
    input  wire         clk,
    input  wire         scan_en,
    input  wire         ce,
    input  wire         we,
    input  wire [5:0]   addr,
    input  wire [255:0] wdata,
    output wire [255:0] rdata
);

    // The macro draws its clock pin's power in every clocked cycle, enabled
    // or not, so the clock is gated by the registered chip enable.
    wire ram_clk;

    vpu_clock_gate u_gate (
        .clk         (clk),
        .enable      (ce),
        .test_enable (scan_en),
        .gated_clk   (ram_clk)
    );

    fakeram7_64x256 u_ram (
        .rd_out  (rdata),
        .addr_in (addr),
        .we_in   (we),
        .wd_in   (wdata),
        .clk     (ram_clk),
        .ce_in   (ce)
    );

endmodule
