// Control port register of one lane, its delay to each stage, and the shifter port registers.
module lane_control #(
    parameter COLLECTOR_ENTRIES = 2
) (
    input  wire                           clk,
    input  wire                           rst_n,
    input  wire                           scan_en,

    // CONTROL PORTS (C0)
    input  wire [1:0]                     ctl_eew,
    input  wire [2:0]                     ctl_nf,
    input  wire [3:0]                     ctl_func,
    input  wire                           ctl_masked,
    input  wire [63:0]                    ctl_scalar,
    input  wire                           ctl_bk_zip,
    input  wire                           ctl_bk_mask,
    input  wire                           ctl_bk_wr,
    input  wire [1:0]                     ctl_bk_wr_slot,
    input  wire [2:0]                     ctl_bk_wr_idx,
    input  wire                           ctl_bk_rd,
    input  wire [1:0]                     ctl_bk_rd_slot,
    input  wire [2:0]                     ctl_bk_rd_idx,
    input  wire                           ctl_rd_valid,
    input  wire [4:0]                     ctl_rd_reg,
    input  wire [3:0]                     ctl_rd_row,
    input  wire [1:0]                     ctl_rd_port,
    input  wire                           ctl_fire,
    input  wire [2:0]                     ctl_fire_mode,
    input  wire                           ctl_fire_alt,
    input  wire                           ctl_fire_b,
    input  wire                           ctl_fire_vx,
    input  wire [3:0]                     ctl_fire_row,
    input  wire [2:0]                     ctl_sh_field,
    input  wire                           ctl_old_take,
    input  wire [3:0]                     ctl_old_row,
    input  wire                           ctl_probe,
    input  wire                           ctl_wr_valid,
    input  wire                           ctl_wr_commit,
    input  wire                           ctl_wr_old,
    input  wire                           ctl_wr_bk,
    input  wire                           ctl_wr_lag,
    input  wire [4:0]                     ctl_wr_reg,
    input  wire [3:0]                     ctl_wr_row,
    input  wire [10:0]                    ctl_wr_lo,
    input  wire [10:0]                    ctl_wr_hi,
    input  wire                           ctl_wr_probe,

    // C1 read
    output reg                            c1_rd_valid,
    output reg  [4:0]                     c1_rd_reg,
    output reg  [3:0]                     c1_rd_row,

    // C1 descriptor, for the shuffle's source table
    output reg                            c1_fire,
    output reg  [2:0]                     c1_mode,
    output reg  [2:0]                     c1_field,
    output reg  [1:0]                     c1_eew,
    output reg  [2:0]                     c1_nf,

    // C2 capture and descriptor
    output reg  [3*COLLECTOR_ENTRIES-1:0] c2_capture,
    output reg                            c2_fire,
    output reg  [2:0]                     c2_mode,
    output reg                            c2_bk_mask,
    output reg  [3:0]                     c2_fire_row,

    // C3 fire
    output reg  [2:0]                     c3_mode,
    output reg  [3*COLLECTOR_ENTRIES-1:0] c3_primary_select,   // one-hot: A, B and C entries
    output reg  [COLLECTOR_ENTRIES:0]     c3_second_select,    // one-hot: B entries, then the scalar
    output reg                            c3_old_take,
    output reg  [COLLECTOR_ENTRIES-1:0]   c3_old_select,
    output reg  [3:0]                     c3_func,
    output reg  [1:0]                     c3_eew,
    output reg  [63:0]                    c3_scalar,
    output reg                            c3_mask_set,
    output reg  [COLLECTOR_ENTRIES-1:0]   c3_bk_entry,         // one-hot: port A entry of a ZIP field read

    // TRANSPOSE BUFFER WRITE PLAN (C1 for a ZIP, C4 for an UNZIP)
    output wire                           bk_plan_valid,
    output wire                           bk_plan_zip,
    output wire [1:0]                     bk_plan_eew,
    output wire [2:0]                     bk_plan_nf,
    output wire [2:0]                     bk_plan_index,
    output wire [1:0]                     bk_plan_slot,

    // TRANSPOSE BUFFER READ SELECT (C1 for a ZIP, C4 for an UNZIP)
    output wire                           bk_select_valid,
    output wire [1:0]                     bk_select_slot,
    output wire [2:0]                     bk_select_index,

    // C5 active range and lag register load
    output reg                            c5_wr_valid,
    output reg                            c5_wr_lag,
    output reg  [3:0]                     c5_wr_row,
    output reg  [1:0]                     c5_eew,
    output reg  [10:0]                    c5_wr_lo,
    output reg  [10:0]                    c5_wr_hi,

    // C6 merge
    output reg                            c6_wr_valid,
    output reg                            c6_wr_commit,
    output reg                            c6_wr_old,
    output reg                            c6_wr_bk,
    output reg                            c6_wr_lag,
    output reg                            c6_masked,
    output reg  [3:0]                     c6_wr_row,
    output reg  [15:0]                    c6_mask_write,       // one-hot row

    // C7 bank write
    output reg                            c7_commit,
    output reg  [4:0]                     c7_wr_reg,
    output reg  [3:0]                     c7_wr_row,

    // SHIFTER PORT REGISTERS
    input  wire [127:0]                   fire_data,
    input  wire [15:0]                    fire_be,
    output reg  [127:0]                   shf_out,
    output reg  [15:0]                    shf_out_be,
    input  wire [127:0]                   shf_in,
    input  wire [15:0]                    shf_in_be,
    output reg  [127:0]                   c6_shf_in,
    output reg  [15:0]                    c6_shf_in_be,

    // PROBES
    output reg                            stat_fire_probe,
    output reg                            stat_wr_probe
);

    localparam MODE_MASK_SET = 3'd4;

    function automatic [63:0] replicate;
        input [63:0] value;
        input [1:0]  eew;
        begin
            case (eew)
                2'd0: replicate = {8{value[7:0]}};
                2'd1: replicate = {4{value[15:0]}};
                2'd2: replicate = {2{value[31:0]}};
                default: replicate = value;
            endcase
        end
    endfunction

    // CONTROL PORT REGISTER (C1)
    reg        c1_old_take;
    reg        c1_probe;
    reg        c1_fire_any;         // fire or old take, gates the next stage
    reg        c1_wr_valid;
    reg        c1_wr_commit;
    reg        c1_wr_old;
    reg        c1_wr_lag;
    reg        c1_wr_probe;
    reg        c1_bk_wr;
    reg        c1_bk_rd;

    // The probe also marks an UNZIP buffer write, which need not be a destination write.
    always @(posedge clk) begin
        if (!rst_n) begin
            c1_rd_valid <= 1'b0;
            c1_fire <= 1'b0;
            c1_old_take <= 1'b0;
            c1_probe <= 1'b0;
            c1_fire_any <= 1'b0;
            c1_wr_valid <= 1'b0;
            c1_wr_commit <= 1'b0;
            c1_wr_old <= 1'b0;
            c1_wr_lag <= 1'b0;
            c1_wr_probe <= 1'b0;
            c1_bk_wr <= 1'b0;
            c1_bk_rd <= 1'b0;
        end
        else begin
            c1_rd_valid <= ctl_rd_valid;
            c1_fire <= ctl_fire;
            c1_old_take <= ctl_old_take;
            c1_probe <= ctl_probe;
            c1_fire_any <= ctl_fire | ctl_old_take;
            c1_wr_valid <= ctl_wr_valid;
            c1_wr_commit <= ctl_wr_valid & ctl_wr_commit;
            c1_wr_old <= ctl_wr_valid & ctl_wr_old;
            c1_wr_lag <= ctl_wr_valid & ctl_wr_lag;
            c1_wr_probe <= (ctl_wr_valid | ctl_bk_wr) & ctl_wr_probe;
            c1_bk_wr <= ctl_bk_wr;
            c1_bk_rd <= ctl_bk_rd;
        end
    end

    reg [3:0]  c1_func;
    reg        c1_masked;
    reg        c1_bk_zip;
    reg        c1_bk_mask;
    reg [1:0]  c1_bk_wr_slot;
    reg [2:0]  c1_bk_wr_idx;
    reg [1:0]  c1_bk_rd_slot;
    reg [2:0]  c1_bk_rd_idx;
    reg [63:0] c1_scalar;
    reg [1:0]  c1_rd_port;
    reg        c1_alt;
    reg        c1_b;
    reg        c1_vx;
    reg [3:0]  c1_fire_row;
    reg [3:0]  c1_old_row;
    reg        c1_wr_bk;
    reg [4:0]  c1_wr_reg;
    reg [3:0]  c1_wr_row;
    reg [10:0] c1_wr_lo;
    reg [10:0] c1_wr_hi;

    always @(posedge clk) begin
        c1_eew <= ctl_eew;
        c1_nf <= ctl_nf;
        c1_func <= ctl_func;
        c1_masked <= ctl_masked;
        c1_scalar <= ctl_scalar;
        c1_bk_zip <= ctl_bk_zip;
        c1_bk_mask <= ctl_bk_mask;
        c1_bk_wr_slot <= ctl_bk_wr_slot;
        c1_bk_wr_idx <= ctl_bk_wr_idx;
        c1_bk_rd_slot <= ctl_bk_rd_slot;
        c1_bk_rd_idx <= ctl_bk_rd_idx;
        c1_rd_reg <= ctl_rd_reg;
        c1_rd_row <= ctl_rd_row;
        c1_rd_port <= ctl_rd_port;
        c1_mode <= ctl_fire_mode;
        c1_alt <= ctl_fire_alt;
        c1_b <= ctl_fire_b;
        c1_vx <= ctl_fire_vx;
        c1_fire_row <= ctl_fire_row;
        c1_field <= ctl_sh_field;
        c1_old_row <= ctl_old_row;
        c1_wr_bk <= ctl_wr_bk;
        c1_wr_reg <= ctl_wr_reg;
        c1_wr_row <= ctl_wr_row;
        c1_wr_lo <= ctl_wr_lo;
        c1_wr_hi <= ctl_wr_hi;
    end

    // READ CAPTURE ENABLES (C2)
    integer port;
    integer entry;

    always @(posedge clk) begin
        if (!rst_n) begin
            c2_capture <= {3*COLLECTOR_ENTRIES{1'b0}};
        end
        else begin
            for (port = 0; port < 3; port = port + 1) begin
                for (entry = 0; entry < COLLECTOR_ENTRIES; entry = entry + 1) begin
                    c2_capture[port*COLLECTOR_ENTRIES + entry] <= c1_rd_valid & (c1_rd_port == port[1:0]) & (({28'd0, c1_rd_row} % COLLECTOR_ENTRIES) == entry);
                end
            end
        end
    end

    // FIRE GROUP (C2, C3)
    reg        c2_old_take;
    reg        c2_probe;
    reg        c2_fire_any;
    reg        c2_alt;
    reg        c2_b;
    reg        c2_vx;
    reg [3:0]  c2_old_row;
    reg [1:0]  c2_eew;
    reg [3:0]  c2_func;
    reg [63:0] c2_scalar;
    reg        c3_fire;
    reg        c3_probe;

    always @(posedge clk) begin
        if (!rst_n) begin
            c2_fire <= 1'b0;
            c2_old_take <= 1'b0;
            c2_probe <= 1'b0;
            c2_fire_any <= 1'b0;
            c3_fire <= 1'b0;
            c3_old_take <= 1'b0;
            c3_probe <= 1'b0;
            c3_mask_set <= 1'b0;
        end
        else begin
            c2_fire <= c1_fire;
            c2_old_take <= c1_old_take;
            c2_probe <= c1_probe;
            c2_fire_any <= c1_fire_any;
            c3_fire <= c2_fire;
            c3_old_take <= c2_old_take;
            c3_probe <= c2_probe;
            c3_mask_set <= c2_fire & (c2_mode == MODE_MASK_SET);
        end
    end

    // Operand selects are decoded a cycle early to keep the collector read to one level.
    reg [3*COLLECTOR_ENTRIES-1:0] next_primary_select;
    reg [COLLECTOR_ENTRIES:0]     next_second_select;
    reg [COLLECTOR_ENTRIES-1:0]   next_old_select;
    integer sel;

    wire first_from_a = ~c2_alt & ~c2_b;
    wire first_from_b = ~c2_alt & c2_b;

    always @* begin
        for (sel = 0; sel < COLLECTOR_ENTRIES; sel = sel + 1) begin
            next_primary_select[sel] = first_from_a & (({28'd0, c2_fire_row} % COLLECTOR_ENTRIES) == sel);
            next_primary_select[COLLECTOR_ENTRIES + sel] = first_from_b & (({28'd0, c2_fire_row} % COLLECTOR_ENTRIES) == sel);
            next_primary_select[2*COLLECTOR_ENTRIES + sel] = c2_alt & (({28'd0, c2_fire_row} % COLLECTOR_ENTRIES) == sel);
            next_second_select[sel] = ~c2_vx & (({28'd0, c2_fire_row} % COLLECTOR_ENTRIES) == sel);
            next_old_select[sel] = ({28'd0, c2_old_row} % COLLECTOR_ENTRIES) == sel;
        end
        next_second_select[COLLECTOR_ENTRIES] = c2_vx;
    end

    wire fire_c2_clk;
    wire fire_c3_clk;

    vpu_clock_gate u_gate_fire_c2 (
        .clk         (clk),
        .enable      (c1_fire_any),
        .test_enable (scan_en),
        .gated_clk   (fire_c2_clk)
    );

    always @(posedge fire_c2_clk) begin
        c2_mode <= c1_mode;
        c2_alt <= c1_alt;
        c2_b <= c1_b;
        c2_vx <= c1_vx;
        c2_fire_row <= c1_fire_row;
        c2_old_row <= c1_old_row;
        c2_eew <= c1_eew;
        c2_bk_mask <= c1_bk_mask;
        c2_func <= c1_func;
        c2_scalar <= c1_scalar;
    end

    vpu_clock_gate u_gate_fire_c3 (
        .clk         (clk),
        .enable      (c2_fire_any),
        .test_enable (scan_en),
        .gated_clk   (fire_c3_clk)
    );

    always @(posedge fire_c3_clk) begin
        c3_mode <= c2_mode;
        c3_primary_select <= next_primary_select;
        c3_second_select <= next_second_select;
        c3_old_select <= next_old_select;
        c3_func <= c2_func;
        c3_eew <= c2_eew;
        c3_scalar <= replicate(c2_scalar, c2_eew);
    end

    // WRITE GROUP (C2 TO C7)
    reg        c2_wr_valid;
    reg        c2_wr_commit;
    reg        c2_wr_old;
    reg        c2_wr_lag;
    reg        c2_wr_probe;
    reg        c3_wr_valid;
    reg        c3_wr_commit;
    reg        c3_wr_old;
    reg        c3_wr_lag;
    reg        c3_wr_probe;
    reg        c4_wr_valid;
    reg        c4_wr_commit;
    reg        c4_wr_old;
    reg        c4_wr_lag;
    reg        c4_wr_probe;
    reg        c5_wr_commit;
    reg        c5_wr_old;
    reg        c5_wr_probe;
    reg        c6_wr_probe;
    reg        c7_wr_probe;

    always @(posedge clk) begin
        if (!rst_n) begin
            c2_wr_valid <= 1'b0;
            c2_wr_commit <= 1'b0;
            c2_wr_old <= 1'b0;
            c2_wr_lag <= 1'b0;
            c2_wr_probe <= 1'b0;
            c3_wr_valid <= 1'b0;
            c3_wr_commit <= 1'b0;
            c3_wr_old <= 1'b0;
            c3_wr_lag <= 1'b0;
            c3_wr_probe <= 1'b0;
            c4_wr_valid <= 1'b0;
            c4_wr_commit <= 1'b0;
            c4_wr_old <= 1'b0;
            c4_wr_lag <= 1'b0;
            c4_wr_probe <= 1'b0;
            c5_wr_valid <= 1'b0;
            c5_wr_commit <= 1'b0;
            c5_wr_old <= 1'b0;
            c5_wr_lag <= 1'b0;
            c5_wr_probe <= 1'b0;
            c6_wr_valid <= 1'b0;
            c6_wr_commit <= 1'b0;
            c6_wr_old <= 1'b0;
            c6_wr_lag <= 1'b0;
            c6_wr_probe <= 1'b0;
            c7_commit <= 1'b0;
            c7_wr_probe <= 1'b0;
        end
        else begin
            c2_wr_valid <= c1_wr_valid;
            c2_wr_commit <= c1_wr_commit;
            c2_wr_old <= c1_wr_old;
            c2_wr_lag <= c1_wr_lag;
            c2_wr_probe <= c1_wr_probe;
            c3_wr_valid <= c2_wr_valid;
            c3_wr_commit <= c2_wr_commit;
            c3_wr_old <= c2_wr_old;
            c3_wr_lag <= c2_wr_lag;
            c3_wr_probe <= c2_wr_probe;
            c4_wr_valid <= c3_wr_valid;
            c4_wr_commit <= c3_wr_commit;
            c4_wr_old <= c3_wr_old;
            c4_wr_lag <= c3_wr_lag;
            c4_wr_probe <= c3_wr_probe;
            c5_wr_valid <= c4_wr_valid;
            c5_wr_commit <= c4_wr_commit;
            c5_wr_old <= c4_wr_old;
            c5_wr_lag <= c4_wr_lag;
            c5_wr_probe <= c4_wr_probe;
            c6_wr_valid <= c5_wr_valid;
            c6_wr_commit <= c5_wr_commit;
            c6_wr_old <= c5_wr_old;
            c6_wr_lag <= c5_wr_lag;
            c6_wr_probe <= c5_wr_probe;
            c7_commit <= c6_wr_commit;
            c7_wr_probe <= c6_wr_probe;
        end
    end

    // Reg, row, range, width, mask policy and buffer source travel together, one gated
    // register a stage.
    localparam WR_BITS = 5 + 4 + 11 + 11 + 2 + 1 + 1;

    wire [WR_BITS-1:0] c1_wr_word = {c1_wr_reg, c1_wr_row, c1_wr_lo, c1_wr_hi, c1_eew, c1_masked, c1_wr_bk};
    reg  [WR_BITS-1:0] c2_wr_word;
    reg  [WR_BITS-1:0] c3_wr_word;
    reg  [WR_BITS-1:0] c4_wr_word;
    reg  [WR_BITS-1:0] c5_wr_word;
    reg  [10:0]        c6_wr_word;

    wire wr_c2_clk;
    wire wr_c3_clk;
    wire wr_c4_clk;
    wire wr_c5_clk;
    wire wr_c6_clk;
    wire wr_c7_clk;

    vpu_clock_gate u_gate_wr_c2 (
        .clk         (clk),
        .enable      (c1_wr_valid),
        .test_enable (scan_en),
        .gated_clk   (wr_c2_clk)
    );

    vpu_clock_gate u_gate_wr_c3 (
        .clk         (clk),
        .enable      (c2_wr_valid),
        .test_enable (scan_en),
        .gated_clk   (wr_c3_clk)
    );

    vpu_clock_gate u_gate_wr_c4 (
        .clk         (clk),
        .enable      (c3_wr_valid),
        .test_enable (scan_en),
        .gated_clk   (wr_c4_clk)
    );

    vpu_clock_gate u_gate_wr_c5 (
        .clk         (clk),
        .enable      (c4_wr_valid),
        .test_enable (scan_en),
        .gated_clk   (wr_c5_clk)
    );

    vpu_clock_gate u_gate_wr_c6 (
        .clk         (clk),
        .enable      (c5_wr_valid),
        .test_enable (scan_en),
        .gated_clk   (wr_c6_clk)
    );

    vpu_clock_gate u_gate_wr_c7 (
        .clk         (clk),
        .enable      (c6_wr_commit),
        .test_enable (scan_en),
        .gated_clk   (wr_c7_clk)
    );

    always @(posedge wr_c2_clk) begin
        c2_wr_word <= c1_wr_word;
    end

    always @(posedge wr_c3_clk) begin
        c3_wr_word <= c2_wr_word;
    end

    always @(posedge wr_c4_clk) begin
        c4_wr_word <= c3_wr_word;
    end

    always @(posedge wr_c5_clk) begin
        c5_wr_word <= c4_wr_word;
    end

    always @(posedge wr_c6_clk) begin
        c6_wr_word <= {c5_wr_word[WR_BITS-1 -: 9], c5_wr_word[1:0]};
    end

    always @(posedge wr_c7_clk) begin
        c7_wr_reg <= c6_wr_word[10:6];
        c7_wr_row <= c6_wr_word[5:2];
    end

    always @* begin
        c5_wr_row = c5_wr_word[WR_BITS-6 -: 4];
        c5_wr_lo = c5_wr_word[WR_BITS-10 -: 11];
        c5_wr_hi = c5_wr_word[WR_BITS-21 -: 11];
        c5_eew = c5_wr_word[3:2];
        c6_wr_row = c6_wr_word[5:2];
        c6_masked = c6_wr_word[1];
        c6_wr_bk = c6_wr_word[0];
    end

    // TRANSPOSE BUFFER WRITE (C2 TO C5)
    // Each request keeps the direction of its own control word, so an UNZIP write still
    // in flight is not taken for a ZIP write when the next operation starts.
    localparam BK_WR_BITS = 2 + 3 + 2 + 3;

    wire [BK_WR_BITS-1:0] c1_bk_wr_word = {c1_bk_wr_slot, c1_bk_wr_idx, c1_eew, c1_nf};
    reg  [BK_WR_BITS-1:0] c2_bk_wr_word;
    reg  [BK_WR_BITS-1:0] c3_bk_wr_word;
    reg  [BK_WR_BITS-1:0] c4_bk_wr_word;
    reg                   c2_bk_wr_unzip;
    reg                   c3_bk_wr_unzip;
    reg                   c4_bk_wr_unzip;

    always @(posedge clk) begin
        if (!rst_n) begin
            c2_bk_wr_unzip <= 1'b0;
            c3_bk_wr_unzip <= 1'b0;
            c4_bk_wr_unzip <= 1'b0;
        end
        else begin
            c2_bk_wr_unzip <= c1_bk_wr & ~c1_bk_zip;
            c3_bk_wr_unzip <= c2_bk_wr_unzip;
            c4_bk_wr_unzip <= c3_bk_wr_unzip;
        end
    end

    wire bk_wr_c2_clk;
    wire bk_wr_c3_clk;
    wire bk_wr_c4_clk;

    vpu_clock_gate u_gate_bk_wr_c2 (
        .clk         (clk),
        .enable      (c1_bk_wr),
        .test_enable (scan_en),
        .gated_clk   (bk_wr_c2_clk)
    );

    vpu_clock_gate u_gate_bk_wr_c3 (
        .clk         (clk),
        .enable      (c2_bk_wr_unzip),
        .test_enable (scan_en),
        .gated_clk   (bk_wr_c3_clk)
    );

    vpu_clock_gate u_gate_bk_wr_c4 (
        .clk         (clk),
        .enable      (c3_bk_wr_unzip),
        .test_enable (scan_en),
        .gated_clk   (bk_wr_c4_clk)
    );

    always @(posedge bk_wr_c2_clk) begin
        c2_bk_wr_word <= c1_bk_wr_word;
    end

    always @(posedge bk_wr_c3_clk) begin
        c3_bk_wr_word <= c2_bk_wr_word;
    end

    always @(posedge bk_wr_c4_clk) begin
        c4_bk_wr_word <= c3_bk_wr_word;
    end

    // WRITE PLAN (C1 FOR A ZIP, C4 FOR AN UNZIP)
    // The buffer registers the plan and decodes it in the next cycle, the one before its
    // write. The two directions never meet, and the UNZIP takes priority.
    assign bk_plan_valid = c4_bk_wr_unzip | (c1_bk_wr & c1_bk_zip);
    assign bk_plan_zip = ~c4_bk_wr_unzip;
    assign {bk_plan_slot, bk_plan_index, bk_plan_eew, bk_plan_nf} = c4_bk_wr_unzip ? c4_bk_wr_word : c1_bk_wr_word;

    // A ZIP field write takes the port A entry that its own read filled in C2.
    always @(posedge clk) begin
        c3_bk_entry <= c2_capture[COLLECTOR_ENTRIES-1:0];
    end

    // TRANSPOSE BUFFER READ (C2 TO C4)
    reg [4:0] c2_bk_rd_word;
    reg [4:0] c3_bk_rd_word;
    reg [4:0] c4_bk_rd_word;
    reg       c2_bk_rd_unzip;
    reg       c3_bk_rd_unzip;
    reg       c4_bk_rd_unzip;

    always @(posedge clk) begin
        if (!rst_n) begin
            c2_bk_rd_unzip <= 1'b0;
            c3_bk_rd_unzip <= 1'b0;
            c4_bk_rd_unzip <= 1'b0;
        end
        else begin
            c2_bk_rd_unzip <= c1_bk_rd & ~c1_bk_zip;
            c3_bk_rd_unzip <= c2_bk_rd_unzip;
            c4_bk_rd_unzip <= c3_bk_rd_unzip;
        end
    end

    wire bk_rd_c2_clk;
    wire bk_rd_c3_clk;
    wire bk_rd_c4_clk;

    vpu_clock_gate u_gate_bk_rd_c2 (
        .clk         (clk),
        .enable      (c1_bk_rd),
        .test_enable (scan_en),
        .gated_clk   (bk_rd_c2_clk)
    );

    vpu_clock_gate u_gate_bk_rd_c3 (
        .clk         (clk),
        .enable      (c2_bk_rd_unzip),
        .test_enable (scan_en),
        .gated_clk   (bk_rd_c3_clk)
    );

    vpu_clock_gate u_gate_bk_rd_c4 (
        .clk         (clk),
        .enable      (c3_bk_rd_unzip),
        .test_enable (scan_en),
        .gated_clk   (bk_rd_c4_clk)
    );

    always @(posedge bk_rd_c2_clk) begin
        c2_bk_rd_word <= {c1_bk_rd_slot, c1_bk_rd_idx};
    end

    always @(posedge bk_rd_c3_clk) begin
        c3_bk_rd_word <= c2_bk_rd_word;
    end

    always @(posedge bk_rd_c4_clk) begin
        c4_bk_rd_word <= c3_bk_rd_word;
    end

    // The select is decoded in the cycle before the read: C1 for a ZIP read in C2,
    // C4 for an UNZIP read in C5.
    wire [4:0] bk_select_word = c4_bk_rd_unzip ? c4_bk_rd_word : {c1_bk_rd_slot, c1_bk_rd_idx};

    assign bk_select_valid = c4_bk_rd_unzip | (c1_bk_rd & c1_bk_zip);
    assign bk_select_slot = bk_select_word[4:3];
    assign bk_select_index = bk_select_word[2:0];

    // MASK SET (C3 TO C6)
    // The flags follow the old-destination pipe and reach the mask buffer at the end of C6,
    // so the merges of earlier beats still read the old mask.
    reg [3:0] c3_mask_row;
    reg       c4_mask_set;
    reg [3:0] c4_mask_row;
    reg       c5_mask_set;
    reg [3:0] c5_mask_row;

    always @(posedge clk) begin
        if (!rst_n) begin
            c4_mask_set <= 1'b0;
            c5_mask_set <= 1'b0;
            c6_mask_write <= 16'd0;
        end
        else begin
            c4_mask_set <= c3_mask_set;
            c5_mask_set <= c4_mask_set;
            c6_mask_write <= c5_mask_set ? (16'd1 << c5_mask_row) : 16'd0;
        end
    end

    always @(posedge clk) begin
        c3_mask_row <= c2_fire_row;
        c4_mask_row <= c3_mask_row;
        c5_mask_row <= c4_mask_row;
    end

    // SHIFTER OUTPUT PORT REGISTER (C3 TO C4)
    wire out_clk;

    vpu_clock_gate u_gate_out (
        .clk         (clk),
        .enable      (c3_fire),
        .test_enable (scan_en),
        .gated_clk   (out_clk)
    );

    always @(posedge out_clk) begin
        shf_out <= fire_data;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            shf_out_be <= 16'd0;
            stat_fire_probe <= 1'b0;
            stat_wr_probe <= 1'b0;
        end
        else begin
            shf_out_be <= c3_fire ? fire_be : 16'd0;
            stat_fire_probe <= c3_fire & c3_probe;
            stat_wr_probe <= c7_wr_probe;
        end
    end

    // SHIFTER INPUT PORT REGISTER (END OF C5)
    // It also loads for an UNZIP buffer write, and a cycle early, in C4, for a beat with
    // lag, whose slice arrives with those of the other lanes.
    reg c5_in_load;

    always @(posedge clk) begin
        if (!rst_n)
            c5_in_load <= 1'b0;
        else
            c5_in_load <= c4_wr_valid | c4_bk_wr_unzip | c3_wr_lag;
    end

    wire in_clk;

    vpu_clock_gate u_gate_in (
        .clk         (clk),
        .enable      (c5_in_load),
        .test_enable (scan_en),
        .gated_clk   (in_clk)
    );

    always @(posedge in_clk) begin
        c6_shf_in <= shf_in;
        c6_shf_in_be <= shf_in_be;
    end

endmodule
