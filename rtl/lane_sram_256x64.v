// Wrapper of one 256 x 64 bank macro, clocked only in cycles that access it.
module lane_sram_256x64 (
    input  wire        clk,
    input  wire        scan_en,
    input  wire        ce_in,
    input  wire        we_in,
    input  wire [7:0]  addr_in,
    input  wire [63:0] wd_in,
    output wire [63:0] rd_out
);

    // The macro draws its clock pin's power in every clocked cycle, enabled
    // or not, so the clock is gated by the chip enable. The enable is a
    // shallow decode of the control port registers and settles well before
    // the gate's latch closes.
    wire ram_clk;

    vpu_clock_gate u_gate (
        .clk         (clk),
        .enable      (ce_in),
        .test_enable (scan_en),
        .gated_clk   (ram_clk)
    );

    fakeram_256x64 u_ram (
        .rd_out  (rd_out),
        .addr_in (addr_in),
        .we_in   (we_in),
        .wd_in   (wd_in),
        .clk     (ram_clk),
        .ce_in   (ce_in)
    );

endmodule
