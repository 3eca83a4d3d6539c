// Lane partition: one 128-bit slice of every vector register and its datapath.
module vpu_lane #(
    parameter COLLECTOR_ENTRIES = 1     // entries a collector port, 1 to 4
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire [1:0]   lane_id,

    // OPERATION FIELDS
    input  wire [1:0]   ctl_eew,
    input  wire [2:0]   ctl_nf,
    input  wire [3:0]   ctl_func,
    input  wire         ctl_masked,
    input  wire [63:0]  ctl_scalar,
    input  wire         ctl_bk_zip,
    input  wire         ctl_bk_mask,

    // TRANSPOSE BUFFER (C3 OR C6 WRITE, C2 OR C5 READ)
    input  wire         ctl_bk_wr,
    input  wire [1:0]   ctl_bk_wr_slot,
    input  wire [2:0]   ctl_bk_wr_idx,
    input  wire         ctl_bk_rd,
    input  wire [1:0]   ctl_bk_rd_slot,
    input  wire [2:0]   ctl_bk_rd_idx,

    // READ (C1)
    input  wire         ctl_rd_valid,
    input  wire [4:0]   ctl_rd_reg,
    input  wire [3:0]   ctl_rd_row,
    input  wire [1:0]   ctl_rd_port,

    // FIRE (C3)
    input  wire         ctl_fire,
    input  wire [2:0]   ctl_fire_mode,
    input  wire         ctl_fire_alt,
    input  wire         ctl_fire_b,
    input  wire         ctl_fire_vx,
    input  wire [3:0]   ctl_fire_row,
    input  wire [2:0]   ctl_sh_field,
    input  wire         ctl_old_take,
    input  wire [3:0]   ctl_old_row,
    input  wire         ctl_probe,

    // WRITE (C6)
    input  wire         ctl_wr_valid,
    input  wire         ctl_wr_commit,
    input  wire         ctl_wr_old,
    input  wire         ctl_wr_bk,
    input  wire         ctl_wr_lag,
    input  wire [4:0]   ctl_wr_reg,
    input  wire [3:0]   ctl_wr_row,
    input  wire [10:0]  ctl_wr_lo,
    input  wire [10:0]  ctl_wr_hi,
    input  wire         ctl_wr_probe,

    // SHIFTER
    output wire [127:0] shf_out,
    output wire [15:0]  shf_out_be,
    input  wire [127:0] shf_in,
    input  wire [15:0]  shf_in_be,

    // STATUS
    output wire         stat_fire_probe,
    output wire         stat_wr_probe,
    output wire         stat_conflict,

    // SCAN
    input  wire         scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [3:0]   scan_in,        // chains are stitched after placement
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [3:0]   scan_out
);

    localparam MODE_ALU = 3'd1;

    assign scan_out = 4'd0;

    wire                           c1_rd_valid;
    wire [4:0]                     c1_rd_reg;
    wire [3:0]                     c1_rd_row;
    wire [3*COLLECTOR_ENTRIES-1:0] c2_capture;
    wire                           c1_fire;
    wire [2:0]                     c1_mode;
    wire [2:0]                     c1_field;
    wire [1:0]                     c1_eew;
    wire [2:0]                     c1_nf;
    wire                           c2_fire;
    wire [2:0]                     c2_mode;
    wire                           c2_bk_mask;
    wire [3:0]                     c2_fire_row;
    wire [15:0]                    c2_source_mask;
    wire [2:0]                     c3_mode;
    wire [3*COLLECTOR_ENTRIES-1:0] c3_primary_select;
    wire [COLLECTOR_ENTRIES:0]     c3_second_select;
    wire                           c3_old_take;
    wire [COLLECTOR_ENTRIES-1:0]   c3_old_select;
    wire [3:0]                     c3_func;
    wire [1:0]                     c3_eew;
    wire [63:0]                    c3_scalar;
    wire                           c3_mask_set;
    wire [COLLECTOR_ENTRIES-1:0]   c3_bk_entry;
    wire                           bk_plan_valid;
    wire                           bk_plan_zip;
    wire [1:0]                     bk_plan_eew;
    wire [2:0]                     bk_plan_nf;
    wire [2:0]                     bk_plan_index;
    wire [1:0]                     bk_plan_slot;
    wire                           bk_select_valid;
    wire [1:0]                     bk_select_slot;
    wire [2:0]                     bk_select_index;
    wire                           c5_wr_valid;
    wire                           c5_wr_lag;
    wire [3:0]                     c5_wr_row;
    wire [1:0]                     c5_eew;
    wire [10:0]                    c5_wr_lo;
    wire [10:0]                    c5_wr_hi;
    wire                           c6_wr_valid;
    wire                           c6_wr_commit;
    wire                           c6_wr_old;
    wire                           c6_wr_bk;
    wire                           c6_wr_lag;
    wire                           c6_masked;
    wire [3:0]                     c6_wr_row;
    wire [15:0]                    c6_mask_write;
    wire [127:0]                   c6_shf_in;
    wire [15:0]                    c6_shf_in_be;
    wire                           c7_commit;
    wire [4:0]                     c7_wr_reg;
    wire [3:0]                     c7_wr_row;
    wire [127:0]                   c7_write_data;

    wire [127:0] bank_data;
    wire [127:0] operand_a;
    wire [127:0] operand_b;
    wire [127:0] old_data;
    wire [127:0] field_data;
    wire [127:0] block_data;
    wire [127:0] shuffle_data;
    wire [15:0]  shuffle_be;
    wire [127:0] alu_result;
    wire [15:0]  alu_nonzero;

    // CONTROL
    lane_control #(
        .COLLECTOR_ENTRIES (COLLECTOR_ENTRIES)
    ) u_control (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .ctl_eew         (ctl_eew),
        .ctl_nf          (ctl_nf),
        .ctl_func        (ctl_func),
        .ctl_masked      (ctl_masked),
        .ctl_scalar      (ctl_scalar),
        .ctl_bk_zip      (ctl_bk_zip),
        .ctl_bk_mask     (ctl_bk_mask),
        .ctl_bk_wr       (ctl_bk_wr),
        .ctl_bk_wr_slot  (ctl_bk_wr_slot),
        .ctl_bk_wr_idx   (ctl_bk_wr_idx),
        .ctl_bk_rd       (ctl_bk_rd),
        .ctl_bk_rd_slot  (ctl_bk_rd_slot),
        .ctl_bk_rd_idx   (ctl_bk_rd_idx),
        .ctl_rd_valid    (ctl_rd_valid),
        .ctl_rd_reg      (ctl_rd_reg),
        .ctl_rd_row      (ctl_rd_row),
        .ctl_rd_port     (ctl_rd_port),
        .ctl_fire        (ctl_fire),
        .ctl_fire_mode   (ctl_fire_mode),
        .ctl_fire_alt    (ctl_fire_alt),
        .ctl_fire_b      (ctl_fire_b),
        .ctl_fire_vx     (ctl_fire_vx),
        .ctl_fire_row    (ctl_fire_row),
        .ctl_sh_field    (ctl_sh_field),
        .ctl_old_take    (ctl_old_take),
        .ctl_old_row     (ctl_old_row),
        .ctl_probe       (ctl_probe),
        .ctl_wr_valid    (ctl_wr_valid),
        .ctl_wr_commit   (ctl_wr_commit),
        .ctl_wr_old      (ctl_wr_old),
        .ctl_wr_bk       (ctl_wr_bk),
        .ctl_wr_lag      (ctl_wr_lag),
        .ctl_wr_reg      (ctl_wr_reg),
        .ctl_wr_row      (ctl_wr_row),
        .ctl_wr_lo       (ctl_wr_lo),
        .ctl_wr_hi       (ctl_wr_hi),
        .ctl_wr_probe    (ctl_wr_probe),
        .c1_rd_valid     (c1_rd_valid),
        .c1_rd_reg       (c1_rd_reg),
        .c1_rd_row       (c1_rd_row),
        .c2_capture      (c2_capture),
        .c2_fire         (c2_fire),
        .c1_fire         (c1_fire),
        .c1_mode         (c1_mode),
        .c1_field        (c1_field),
        .c1_eew          (c1_eew),
        .c1_nf           (c1_nf),
        .c2_mode         (c2_mode),
        .c2_bk_mask      (c2_bk_mask),
        .c2_fire_row     (c2_fire_row),
        .c3_mode         (c3_mode),
        .c3_primary_select (c3_primary_select),
        .c3_second_select  (c3_second_select),
        .c3_old_take     (c3_old_take),
        .c3_old_select   (c3_old_select),
        .c3_func         (c3_func),
        .c3_eew          (c3_eew),
        .c3_scalar       (c3_scalar),
        .c3_mask_set     (c3_mask_set),
        .c3_bk_entry     (c3_bk_entry),
        .bk_plan_valid   (bk_plan_valid),
        .bk_plan_zip     (bk_plan_zip),
        .bk_plan_eew     (bk_plan_eew),
        .bk_plan_nf      (bk_plan_nf),
        .bk_plan_index   (bk_plan_index),
        .bk_plan_slot    (bk_plan_slot),
        .bk_select_valid (bk_select_valid),
        .bk_select_slot  (bk_select_slot),
        .bk_select_index (bk_select_index),
        .c5_wr_valid     (c5_wr_valid),
        .c5_wr_lag       (c5_wr_lag),
        .c5_wr_row       (c5_wr_row),
        .c5_eew          (c5_eew),
        .c5_wr_lo        (c5_wr_lo),
        .c5_wr_hi        (c5_wr_hi),
        .c6_wr_valid     (c6_wr_valid),
        .c6_wr_commit    (c6_wr_commit),
        .c6_wr_old       (c6_wr_old),
        .c6_wr_bk        (c6_wr_bk),
        .c6_wr_lag       (c6_wr_lag),
        .c6_masked       (c6_masked),
        .c6_wr_row       (c6_wr_row),
        .c6_mask_write   (c6_mask_write),
        .c7_commit       (c7_commit),
        .c7_wr_reg       (c7_wr_reg),
        .c7_wr_row       (c7_wr_row),
        .fire_data       ((c3_mode == MODE_ALU) ? alu_result : shuffle_data),
        .fire_be         (shuffle_be),
        .shf_out         (shf_out),
        .shf_out_be      (shf_out_be),
        .shf_in          (shf_in),
        .shf_in_be       (shf_in_be),
        .c6_shf_in       (c6_shf_in),
        .c6_shf_in_be    (c6_shf_in_be),
        .stat_fire_probe (stat_fire_probe),
        .stat_wr_probe   (stat_wr_probe)
    );

    // BANKS
    lane_banks u_banks (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .rd_valid      (c1_rd_valid),
        .rd_reg        (c1_rd_reg),
        .rd_row        (c1_rd_row),
        .wr_commit     (c7_commit),
        .wr_reg        (c7_wr_reg),
        .wr_row        (c7_wr_row),
        .wr_data       (c7_write_data),
        .rd_data       (bank_data),
        .stat_conflict (stat_conflict)
    );

    // COLLECTORS
    lane_collector #(
        .COLLECTOR_ENTRIES (COLLECTOR_ENTRIES)
    ) u_collector (
        .clk          (clk),
        .scan_en      (scan_en),
        .capture      (c2_capture),
        .capture_data (bank_data),
        .primary_select (c3_primary_select),
        .second_select  (c3_second_select),
        .scalar       (c3_scalar),
        .old_select   (c3_old_select),
        .block_select (c3_bk_entry),
        .operand_a    (operand_a),
        .operand_b    (operand_b),
        .old_data     (old_data),
        .block_data   (field_data)
    );

    // TRANSPOSE BUFFER
    lane_transpose_buffer u_transpose (
        .clk          (clk),
        .scan_en      (scan_en),
        .plan_valid   (bk_plan_valid),
        .plan_zip     (bk_plan_zip),
        .plan_eew     (bk_plan_eew),
        .plan_nf      (bk_plan_nf),
        .plan_index   (bk_plan_index),
        .plan_slot    (bk_plan_slot),
        .zip_data     (field_data),
        .unzip_data   (c6_shf_in),
        .select_valid (bk_select_valid),
        .select_slot  (bk_select_slot),
        .select_index (bk_select_index),
        .read_data    (block_data)
    );

    // SHUFFLE AND ALU
    lane_shuffle u_shuffle (
        .clk         (clk),
        .scan_en     (scan_en),
        .base_fire   (c1_fire),
        .base_mode   (c1_mode),
        .base_field  (c1_field),
        .base_eew    (c1_eew),
        .base_nf     (c1_nf),
        .fire        (c2_fire),
        .mode        (c2_mode),
        .block_mask  (c2_bk_mask),
        .source_mask (c2_source_mask),
        .operand     (operand_a),
        .block_data  (block_data),
        .data        (shuffle_data),
        .byte_enable (shuffle_be)
    );

    lane_alu u_alu (
        .operand_a (operand_a),
        .operand_b (operand_b),
        .func      (c3_func),
        .eew       (c3_eew),
        .result    (alu_result),
        .nonzero   (alu_nonzero)
    );

    // MERGE
    lane_merge u_merge (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .lane_id     (lane_id),
        .mask_set    (c3_mask_set),
        .mask_flags  (alu_nonzero),
        .old_take    (c3_old_take),
        .old_in      (old_data),
        .source_row  (c2_fire_row),
        .source_mask (c2_source_mask),
        .range_valid (c5_wr_valid),
        .range_row   (c5_wr_row),
        .range_eew   (c5_eew),
        .range_lo    (c5_wr_lo),
        .range_hi    (c5_wr_hi),
        .lag_load    (c5_wr_lag),
        .wr_valid    (c6_wr_valid),
        .wr_commit   (c6_wr_commit),
        .wr_old      (c6_wr_old),
        .wr_masked   (c6_masked),
        .wr_bk       (c6_wr_bk),
        .wr_lag      (c6_wr_lag),
        .wr_row      (c6_wr_row),
        .shf_in      (c6_shf_in),
        .shf_in_be   (c6_shf_in_be),
        .block_data  (block_data),
        .mask_write  (c6_mask_write),
        .write_data  (c7_write_data)
    );

endmodule
