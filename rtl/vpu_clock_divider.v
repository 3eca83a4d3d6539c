// AXI4-Lite clock, made by gating clk with a registered enable.
module vpu_clock_divider (
    input  wire clk,
    input  wire axil_clk_en,
    input  wire scan_en,
    output wire axi_clk
);

    // No reset here, because neither reset may stop axi_clk.
    reg clk_en_q;   // port register

    always @(posedge clk) begin
        clk_en_q <= axil_clk_en;
    end

    vpu_clock_gate u_gate (
        .clk         (clk),
        .enable      (clk_en_q),
        .test_enable (scan_en),
        .gated_clk   (axi_clk)
    );

endmodule
