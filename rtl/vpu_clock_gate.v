// Clock gate wrapper around the ASAP7 integrated clock gate cell.
module vpu_clock_gate (
    input  wire clk,
    input  wire enable,     // registered, or a shallow decode of registers
    input  wire test_enable,
    output wire gated_clk
);

    ICGx2_ASAP7_75t_L u_icg (
        .CLK  (clk),
        .ENA  (enable),
        .SE   (test_enable),
        .GCLK (gated_clk)
    );

endmodule
