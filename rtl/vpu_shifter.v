// 512-bit byte rotator between the lanes, cut at the shifter register.
module vpu_shifter (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         beat_valid,
    input  wire [5:0]   amount,
    input  wire [511:0] in_data,
    input  wire [63:0]  in_be,
    output wire [511:0] out_data,
    output wire [63:0]  out_be,
    output wire         out_valid
);

    // The byte rotate (amount mod 16) comes first, right after the lanes'
    // port registers, because its four mux levels need the time and its wires
    // reach only the next lane (plus the lane 3 to lane 0 wrap). The whole-lane
    // rotate follows the register, since it is one 4:1 mux level and leaves C5
    // for the 300 um run to the far lane and the fill mux under each lane.

    // BYTE ROTATE (C4)
    wire [1023:0] data_twice = {in_data, in_data};
    wire [127:0]  be_twice   = {in_be, in_be};
    wire [3:0]    byte_step  = amount[3:0];
    wire [511:0]  byte_data  = data_twice[1023 - 8 * byte_step -: 512];
    wire [63:0]   byte_be    = be_twice[127 - {3'd0, byte_step} -: 64];

    // SHIFTER REGISTER
    wire gated_clk;

    vpu_clock_gate u_gate (
        .clk         (clk),
        .enable      (beat_valid),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    reg [511:0] mid_data_q;
    reg [63:0]  mid_be_q;
    reg [1:0]   lane_step_q;
    reg         valid_q;

    always @(posedge gated_clk) begin
        mid_data_q  <= byte_data;
        mid_be_q    <= byte_be;
        lane_step_q <= amount[5:4];
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            valid_q <= 1'b0;
        end else begin
            valid_q <= beat_valid;
        end
    end

    // LANE ROTATE (C5)
    wire [1023:0] mid_data_twice = {mid_data_q, mid_data_q};
    wire [127:0]  mid_be_twice   = {mid_be_q, mid_be_q};

    assign out_data  = mid_data_twice[1023 - 128 * lane_step_q -: 512];
    assign out_be    = mid_be_twice[127 - 16 * lane_step_q -: 64];
    assign out_valid = valid_q;

endmodule
