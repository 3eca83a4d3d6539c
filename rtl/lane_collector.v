// Operand collectors of one lane, three read ports of COLLECTOR_ENTRIES slices each.
module lane_collector #(
    parameter COLLECTOR_ENTRIES = 2
) (
    input  wire                           clk,
    input  wire                           scan_en,

    // C2 capture
    input  wire [3*COLLECTOR_ENTRIES-1:0] capture,     // port*COLLECTOR_ENTRIES + entry
    input  wire [127:0]                   capture_data,

    // C3 fire and old take
    input  wire [3*COLLECTOR_ENTRIES-1:0] primary_select,   // one-hot: A, B and C entries
    input  wire [COLLECTOR_ENTRIES:0]     second_select,    // one-hot: B entries, then the scalar
    input  wire [63:0]                    scalar,           // already replicated to the element width
    input  wire [COLLECTOR_ENTRIES-1:0]   old_select,

    // C3 transpose buffer write of a ZIP field read
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [COLLECTOR_ENTRIES-1:0]   block_select,     // one-hot: A entries, entry 0 by default
    /* verilator lint_on UNUSEDSIGNAL */

    output wire [127:0]                   operand_a,
    output wire [127:0]                   operand_b,
    output wire [127:0]                   old_data,
    output wire [127:0]                   block_data
);

    localparam PORT_A = 0;
    localparam PORT_B = 1;
    localparam PORT_C = 2;

    // ENTRIES
    wire [128*3*COLLECTOR_ENTRIES-1:0] entry_data;

    genvar k;
    generate
        for (k = 0; k < 3*COLLECTOR_ENTRIES; k = k + 1) begin : g_entry
            wire        entry_clk;
            reg [127:0] value;

            vpu_clock_gate u_gate (
                .clk         (clk),
                .enable      (capture[k]),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                value <= capture_data;
            end

            assign entry_data[128*k +: 128] = value;
        end
    endgenerate

    // READ MUXES
    reg [127:0] primary;
    reg [127:0] second;
    reg [127:0] old;
    integer e;

    always @* begin
        primary = 128'd0;
        second = {128{second_select[COLLECTOR_ENTRIES]}} & {scalar, scalar};
        old = 128'd0;
        for (e = 0; e < COLLECTOR_ENTRIES; e = e + 1) begin
            primary = primary | ({128{primary_select[PORT_A*COLLECTOR_ENTRIES + e]}} & entry_data[128*(PORT_A*COLLECTOR_ENTRIES + e) +: 128]);
            primary = primary | ({128{primary_select[PORT_B*COLLECTOR_ENTRIES + e]}} & entry_data[128*(PORT_B*COLLECTOR_ENTRIES + e) +: 128]);
            primary = primary | ({128{primary_select[PORT_C*COLLECTOR_ENTRIES + e]}} & entry_data[128*(PORT_C*COLLECTOR_ENTRIES + e) +: 128]);
            second = second | ({128{second_select[e]}} & entry_data[128*(PORT_B*COLLECTOR_ENTRIES + e) +: 128]);
            old = old | ({128{old_select[e]}} & entry_data[128*(PORT_C*COLLECTOR_ENTRIES + e) +: 128]);
        end
    end

    assign operand_a = primary;
    assign operand_b = second;
    assign old_data = old;

    // FIELD READ FOR THE TRANSPOSE BUFFER
    // Written as a plain mux, not as an AND-OR of the one-hot select: synthesis then
    // keeps it in front of the buffer's eight rotators instead of copying it into them.
    reg [127:0] block;
    integer     entry;

    always @* begin
        block = entry_data[128*PORT_A*COLLECTOR_ENTRIES +: 128];
        for (entry = 1; entry < COLLECTOR_ENTRIES; entry = entry + 1) begin
            if (block_select[entry])
                block = entry_data[128*(PORT_A*COLLECTOR_ENTRIES + entry) +: 128];
        end
    end

    assign block_data = block;

endmodule
