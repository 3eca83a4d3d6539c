// Bank pairs of one lane with the skew muxes, the bank write register and the bypass.
module lane_banks (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    // C1 read from the control port register
    input  wire         rd_valid,
    input  wire [4:0]   rd_reg,
    input  wire [3:0]   rd_row,

    // C7 commit from the write register
    input  wire         wr_commit,
    input  wire [4:0]   wr_reg,
    input  wire [3:0]   wr_row,
    input  wire [127:0] wr_data,

    output wire [127:0] rd_data,    // C2, into the collector entries
    output reg          stat_conflict
);

    // BANK WRITE REGISTER
    reg         bw_pending;
    reg [4:0]   bw_reg;
    reg [3:0]   bw_row;
    reg [127:0] bw_data;

    wire bw_clk;

    vpu_clock_gate u_gate_bw (
        .clk         (clk),
        .enable      (wr_commit),
        .test_enable (scan_en),
        .gated_clk   (bw_clk)
    );

    always @(posedge bw_clk) begin
        bw_reg <= wr_reg;
        bw_row <= wr_row;
        bw_data <= wr_data;
    end

    // A held write waits while its own pair is being read.
    wire write_now = bw_pending & ~(rd_valid & (rd_row[0] == bw_row[0]));

    always @(posedge clk) begin
        if (!rst_n) begin
            bw_pending <= 1'b0;
            stat_conflict <= 1'b0;
        end
        else begin
            bw_pending <= wr_commit | (bw_pending & ~write_now);
            stat_conflict <= wr_commit & bw_pending & ~write_now;
        end
    end

    // SKEW MUXES
    wire [7:0] rd_addr = {rd_reg, rd_row[3:1]};
    wire [7:0] bw_addr = {bw_reg, bw_row[3:1]};

    wire [1:0] read_here;
    wire [1:0] write_here;
    wire [7:0] pair_addr [0:1];
    wire [63:0] bank_out [0:3];

    genvar p;
    generate
        for (p = 0; p < 2; p = p + 1) begin : g_pair
            assign read_here[p] = rd_valid & (rd_row[0] == p);
            assign write_here[p] = write_now & (bw_row[0] == p);
            assign pair_addr[p] = read_here[p] ? rd_addr : bw_addr;

            lane_sram_256x64 u_bank_lo (
                .clk     (clk),
                .scan_en (scan_en),
                .ce_in   (read_here[p] | write_here[p]),
                .we_in   (write_here[p]),
                .addr_in (pair_addr[p]),
                .wd_in   (bw_data[63:0]),
                .rd_out  (bank_out[2*p])
            );

            lane_sram_256x64 u_bank_hi (
                .clk     (clk),
                .scan_en (scan_en),
                .ce_in   (read_here[p] | write_here[p]),
                .we_in   (write_here[p]),
                .addr_in (pair_addr[p]),
                .wd_in   (bw_data[127:64]),
                .rd_out  (bank_out[2*p+1])
            );
        end
    endgenerate

    // READ DATA AND BYPASS
    reg [4:0] c2_rd_reg;
    reg [3:0] c2_rd_row;

    always @(posedge clk) begin
        c2_rd_reg <= rd_reg;
        c2_rd_row <= rd_row;
    end

    // The held write is still in the bank write register, so the compare covers it too.
    wire bypass = bw_pending & (c2_rd_reg == bw_reg) & (c2_rd_row == bw_row);

    wire [127:0] pair_data = c2_rd_row[0] ? {bank_out[3], bank_out[2]} : {bank_out[1], bank_out[0]};

    assign rd_data = bypass ? bw_data : pair_data;

endmodule
