// Write-back merge of one lane with its mask buffer and the old-destination pipe.
module lane_merge (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire [1:0]   lane_id,

    // C3 mask set and old take
    input  wire         mask_set,
    input  wire [15:0]  mask_flags,
    input  wire         old_take,
    input  wire [127:0] old_in,

    // C2 mask read of a masked zip source
    input  wire [3:0]   source_row,
    output wire [15:0]  source_mask,

    // C5 active range
    input  wire         range_valid,
    input  wire [3:0]   range_row,
    input  wire [1:0]   range_eew,
    input  wire [10:0]  range_lo,
    input  wire [10:0]  range_hi,

    // C5 lag register load
    input  wire         lag_load,

    // C6 merge
    input  wire         wr_valid,
    input  wire         wr_commit,
    input  wire         wr_old,
    input  wire         wr_masked,
    input  wire         wr_bk,          // the buffer read register instead of shf_in
    input  wire         wr_lag,         // shf_in held one cycle more
    input  wire [3:0]   wr_row,
    input  wire [127:0] shf_in,
    input  wire [15:0]  shf_in_be,
    input  wire [127:0] block_data,
    input  wire [15:0]  mask_write,     // one-hot row

    output reg  [127:0] write_data      // the write register, C7
);

    // OLD-DESTINATION PIPE
    // A mask set sends its flags down the low bits.
    reg [1:0]    old_valid;
    wire [383:0] old_stage;
    wire         old_load = old_take | mask_set;
    wire [127:0] old_first = {old_in[127:16], mask_set ? mask_flags : old_in[15:0]};
    wire [2:0]   old_enable = {old_valid, old_load};

    genvar g;

    always @(posedge clk) begin
        if (!rst_n)
            old_valid <= 2'd0;
        else
            old_valid <= {old_valid[0], old_load};
    end

    generate
        for (g = 0; g < 3; g = g + 1) begin : g_old
            wire old_clk;

            vpu_clock_gate u_gate (
                .clk         (clk),
                .enable      (old_enable[g]),
                .test_enable (scan_en),
                .gated_clk   (old_clk)
            );

            reg [127:0] value;

            if (g == 0) begin : g_first
                always @(posedge old_clk) begin
                    value <= old_first;
                end
            end
            else begin : g_next
                always @(posedge old_clk) begin
                    value <= old_stage[128*(g-1) +: 128];
                end
            end

            assign old_stage[128*g +: 128] = value;
        end
    endgenerate

    // MASK BUFFER (C6)
    wire [255:0] mask_buffer;

    generate
        for (g = 0; g < 16; g = g + 1) begin : g_mask
            wire       mask_clk;
            reg [15:0] flags;

            vpu_clock_gate u_gate (
                .clk         (clk),
                .enable      (mask_write[g]),
                .test_enable (scan_en),
                .gated_clk   (mask_clk)
            );

            always @(posedge mask_clk) begin
                flags <= old_stage[256 +: 16];
            end

            assign mask_buffer[16*g +: 16] = flags;
        end
    endgenerate

    assign source_mask = mask_buffer[16*source_row +: 16];

    // ACTIVE RANGE (C5)
    reg [15:0] next_in_range;
    reg [9:0]  element_index;
    integer d;

    always @* begin
        for (d = 0; d < 16; d = d + 1) begin
            element_index = {range_row, lane_id, d[3:0]} >> range_eew;
            next_in_range[d] = (range_lo <= {1'b0, element_index}) & ({1'b0, element_index} < range_hi);
        end
    end

    wire range_clk;
    reg [15:0] in_range;

    vpu_clock_gate u_gate_range (
        .clk         (clk),
        .enable      (range_valid),
        .test_enable (scan_en),
        .gated_clk   (range_clk)
    );

    always @(posedge range_clk) begin
        in_range <= next_in_range;
    end

    // LAG REGISTER
    // A lane with lag loads its input port register a cycle early, in C4 of its own
    // beat, and this register keeps that slice for its C6.
    wire        lag_clk;
    reg [127:0] lag_data;
    reg [15:0]  lag_be;

    vpu_clock_gate u_gate_lag (
        .clk         (clk),
        .enable      (lag_load),
        .test_enable (scan_en),
        .gated_clk   (lag_clk)
    );

    always @(posedge lag_clk) begin
        lag_data <= shf_in;
        lag_be <= shf_in_be;
    end

    // MERGE (C6)
    // A commit from the buffer enables every byte. Only a masked zip leaves bytes
    // disabled, since its source lanes clear the enables of masked-off segments.
    wire [127:0] slice = wr_bk ? block_data : (wr_lag ? lag_data : shf_in);
    wire [15:0]  slice_be = wr_bk ? 16'hffff : (wr_lag ? lag_be : shf_in_be);
    wire [15:0]  mask_bits = mask_buffer[16*wr_row +: 16];
    wire [15:0]  active = in_range & slice_be & (mask_bits | {16{~wr_masked}});
    wire [15:0]  keep_old = {16{wr_commit & wr_old}} & ~active;

    reg [127:0] next_write;
    integer k;

    always @* begin
        for (k = 0; k < 16; k = k + 1) begin
            next_write[8*k +: 8] = keep_old[k] ? old_stage[256 + 8*k +: 8] : slice[8*k +: 8];
        end
    end

    wire write_clk;

    vpu_clock_gate u_gate_write (
        .clk         (clk),
        .enable      (wr_valid),
        .test_enable (scan_en),
        .gated_clk   (write_clk)
    );

    always @(posedge write_clk) begin
        write_data <= next_write;
    end

endmodule
