// 512-bit byte rotator and lane select between the lanes, cut at the shifter register.
module vpu_shifter (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         beat_valid,
    input  wire [3:0]   byte_step,
    input  wire [7:0]   lane_select,    // source lane of each destination column
    input  wire [511:0] in_data,
    input  wire [63:0]  in_be,
    output wire [511:0] out_data,
    output wire [63:0]  out_be,
    output wire         out_valid
);

    // The byte rotate (amount mod 16) comes first, right after the lanes'
    // port registers, because its four mux levels need the time and its wires
    // reach only the next lane (plus the lane 3 to lane 0 wrap). The lane
    // select follows the register: one 4:1 mux level in each destination
    // column, which leaves C5 for the 300 um run to the far lane and the fill
    // mux under each lane. Its registered select is the whole-lane rotate of a
    // straight pass or the source lane that a block beat sends to the column,
    // so rotated and selected beats take the same path.

    // BYTE ROTATE (C4)
    wire [1023:0] data_twice = {in_data, in_data};
    wire [127:0]  be_twice   = {in_be, in_be};
    wire [511:0]  byte_data  = data_twice[1023 - 8 * byte_step -: 512];
    wire [63:0]   byte_be    = be_twice[127 - {3'd0, byte_step} -: 64];

    // SHIFTER REGISTER
    // One clock gate for each lane column, so that each gate sits with its
    // 144 registers under one lane instead of driving a tree along the whole
    // strip, which set the latest clock arrival of the top.
    wire [511:0] mid_data_q;
    wire [63:0]  mid_be_q;
    wire [3:0]   column_clk;
    wire [7:0]   select_q;
    reg          valid_q;

    genvar column;

    generate
        for (column = 0; column < 4; column = column + 1) begin : g_column
            reg [127:0] data_q;
            reg [15:0]  be_q;
            reg [1:0]   source_q;

            vpu_clock_gate u_gate (
                .clk         (clk),
                .enable      (beat_valid),
                .test_enable (scan_en),
                .gated_clk   (column_clk[column])
            );

            always @(posedge column_clk[column]) begin
                data_q   <= byte_data[128*column +: 128];
                be_q     <= byte_be[16*column +: 16];
                source_q <= lane_select[2*column +: 2];
            end

            assign mid_data_q[128*column +: 128] = data_q;
            assign mid_be_q[16*column +: 16]     = be_q;
            assign select_q[2*column +: 2]       = source_q;
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n) begin
            valid_q <= 1'b0;
        end else begin
            valid_q <= beat_valid;
        end
    end

    // LANE SELECT (C5)
    generate
        for (column = 0; column < 4; column = column + 1) begin : g_select
            wire [1:0] source = select_q[2*column +: 2];

            assign out_data[128*column +: 128] = mid_data_q[128*source +: 128];
            assign out_be[16*column +: 16]     = mid_be_q[16*source +: 16];
        end
    endgenerate

    assign out_valid = valid_q;

endmodule
