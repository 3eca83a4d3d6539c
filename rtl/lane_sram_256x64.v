// Wrapper of one 256 x 64 bank macro.
module lane_sram_256x64 (
    input  wire        clk,
    input  wire        ce_in,
    input  wire        we_in,
    input  wire [7:0]  addr_in,
    input  wire [63:0] wd_in,
    output wire [63:0] rd_out
);

    fakeram_256x64 u_ram (
        .rd_out  (rd_out),
        .addr_in (addr_in),
        .we_in   (we_in),
        .wd_in   (wd_in),
        .clk     (clk),
        .ce_in   (ce_in)
    );

endmodule
