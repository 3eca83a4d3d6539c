// Formal clocks of the cycle count proof, with axi_clk at half the rate of clk.
module cycle_count_clocks (
    output wire clk,
    output wire axi_clk,
    output wire axi_due,   // the next clk edge is also an axi_clk edge
    output wire first      // first step of a trace
);

    // Each step of the formal global clock is one edge of clk, rising or
    // falling. axi_clk is clk gated in every other cycle, so it rises with
    // clk at every second rising edge and is low through the other cycle, as
    // the clock divider makes it from axil_clk_en. The phase starts anywhere.
    reg [1:0] phase;

    always @($global_clock) begin
        phase <= phase + 2'd1;
    end

    assign clk     = phase[0];
    assign axi_clk = phase == 2'd1;
    assign axi_due = phase == 2'd0;
    assign first   = $initstate;

endmodule
