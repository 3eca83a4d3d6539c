// Edenton-VPU top: four lanes, the shifter strip and the control in the east region.
module vpu_top (
    input  wire         clk,
    input  wire         rst_n,

    // ISSUE
    input  wire         issue_valid,
    output wire         issue_ready,
    input  wire [95:0]  issue_op,
    input  wire [63:0]  scalar_opnd,
    output wire         issue_done_valid,
    output wire [4:0]   issue_done_tag,

    // SCALAR RESULT
    output wire         scalar_wb_valid,
    input  wire         scalar_wb_ready,
    output wire [63:0]  scalar_wb_data,

    // LOAD AND STORE
    input  wire         ld_valid,
    output wire         ld_ready,
    input  wire [255:0] ld_data,
    input  wire         ld_last,
    output wire         st_valid,
    input  wire         st_ready,
    output wire [255:0] st_data,
    output wire         st_last,

    // AXI4-LITE
    input  wire         axil_clk_en,
    input  wire         axil_aresetn,
    input  wire         axil_awvalid,
    output wire         axil_awready,
    input  wire [11:0]  axil_awaddr,
    input  wire         axil_wvalid,
    output wire         axil_wready,
    input  wire [31:0]  axil_wdata,
    input  wire [3:0]   axil_wstrb,
    output wire         axil_bvalid,
    input  wire         axil_bready,
    output wire [1:0]   axil_bresp,
    input  wire         axil_arvalid,
    output wire         axil_arready,
    input  wire [11:0]  axil_araddr,
    output wire         axil_rvalid,
    input  wire         axil_rready,
    output wire [31:0]  axil_rdata,
    output wire [1:0]   axil_rresp,

    // SCAN
    input  wire         scan_en,
    input  wire [7:0]   scan_in,
    output wire [7:0]   scan_out
);

    // RESET PORT REGISTER
    reg rst_q;          // resets the top's core domain
    reg rst_lane_q;     // one cycle later, resets the lanes

    always @(posedge clk) begin
        rst_q <= rst_n;
        rst_lane_q <= rst_q;
    end

    // SLOT PARITY
    reg slot;

    always @(posedge clk) begin
        if (!rst_q)
            slot <= 1'b0;
        else
            slot <= ~slot;
    end

    // ISSUE BUFFER
    wire         head_valid;
    wire [95:0]  head_op;
    wire [63:0]  head_scalar;
    wire         head_take;

    vpu_issue u_issue (
        .clk         (clk),
        .rst_n       (rst_q),
        .issue_valid (issue_valid),
        .issue_ready (issue_ready),
        .issue_op    (issue_op),
        .scalar_opnd (scalar_opnd),
        .head_valid  (head_valid),
        .head_op     (head_op),
        .head_scalar (head_scalar),
        .head_take   (head_take)
    );

    // SEQUENCER AND SCOREBOARD
    wire [3:0]   sb_commit_valid;
    wire [19:0]  sb_commit_reg;
    wire         sb_writer_start;
    wire [1:0]   sb_writer_class;
    wire [4:0]   sb_writer_reg;
    wire [3:0]   sb_writer_first;
    wire [3:0]   sb_writer_last;
    wire         sb_plan;
    wire         sb_plan_straight;
    wire [1:0]   sb_plan_class;
    wire [3:0]   sb_plan_first;
    wire [3:0]   sb_plan_last;
    wire [2:0]   sb_plan_reads;
    wire [14:0]  sb_plan_regs;
    wire [31:0]  sb_read_mask;
    wire         sb_start;
    wire         sb_reads_ok;
    wire         sb_sample_valid;
    wire [7:0]   sb_sample_value;

    wire [1:0]   seq_eew;
    wire [2:0]   seq_nf;
    wire [3:0]   seq_func;
    wire         seq_masked;
    wire [63:0]  seq_scalar;
    wire         seq_bk_zip;
    wire         seq_bk_mask;
    wire [3:0]   seq_bk_wr;
    wire [7:0]   seq_bk_wr_slot;
    wire [11:0]  seq_bk_wr_idx;
    wire [3:0]   seq_bk_rd;
    wire [7:0]   seq_bk_rd_slot;
    wire [11:0]  seq_bk_rd_idx;
    wire [3:0]   seq_rd_valid;
    wire [19:0]  seq_rd_reg;
    wire [15:0]  seq_rd_row;
    wire [7:0]   seq_rd_port;
    wire [3:0]   seq_fire;
    wire [2:0]   seq_fire_mode;
    wire         seq_fire_alt;
    wire         seq_fire_b;
    wire         seq_fire_vx;
    wire [15:0]  seq_fire_row;
    wire [11:0]  seq_sh_field;
    wire [3:0]   seq_old_take;
    wire [15:0]  seq_old_row;
    wire [3:0]   seq_probe;
    wire [3:0]   seq_wr_valid;
    wire         seq_wr_commit;
    wire [3:0]   seq_wr_old;
    wire         seq_wr_bk;
    wire [3:0]   seq_wr_lag;
    wire [19:0]  seq_wr_reg;
    wire [15:0]  seq_wr_row;
    wire [10:0]  seq_wr_lo;
    wire [43:0]  seq_wr_hi;
    wire [3:0]   seq_wr_probe;

    wire [3:0]   stat_fire_probe;
    wire [3:0]   stat_wr_probe;
    wire [3:0]   stat_conflict;

    wire         beat_valid;
    wire [3:0]   shift_step;
    wire [7:0]   shift_select;
    wire [511:0] rot_data;
    wire [63:0]  rot_be;
    wire         rot_valid;
    wire [511:0] lane_in_data;
    wire [63:0]  lane_in_be;

    wire         load_start;
    wire [8:0]   load_beats;
    wire         load_beat_ready;
    wire         fill_read;
    wire         load_received_all;
    wire [8:0]   load_received;
    wire         load_error;
    wire [1:0]   capture_valid;
    wire [5:0]   capture_entry;
    wire         capture_paced;
    wire         drain_start;
    wire [8:0]   drain_beats;
    wire [5:0]   drain_last_bytes;
    wire         drain_paced;
    wire [3:0]   drain_room;
    wire         drain_done;
    wire         mvxs_capture;
    wire [1:0]   mvxs_eew;
    wire         mvxs_done;

    wire         done_valid;
    wire         ev_op_done;
    wire         ev_beat;
    wire         ev_busy;
    wire [2:0]   ev_commits;
    wire [6:0]   ev_bytes;
    wire         ev_conflict;
    wire         ev_error;
    wire         rot_sample_valid;
    wire [7:0]   rot_sample;
    wire         chain_sample_valid;
    wire [7:0]   chain_sample;
    wire         status_busy;

    vpu_scoreboard u_scoreboard (
        .clk             (clk),
        .rst_n           (rst_q),
        .commit_valid    (sb_commit_valid),
        .commit_reg      (sb_commit_reg),
        .writer_start    (sb_writer_start),
        .writer_class    (sb_writer_class),
        .writer_reg      (sb_writer_reg),
        .writer_first    (sb_writer_first),
        .writer_last     (sb_writer_last),
        .plan            (sb_plan),
        .plan_straight   (sb_plan_straight),
        .plan_class      (sb_plan_class),
        .plan_first      (sb_plan_first),
        .plan_last       (sb_plan_last),
        .plan_reads      (sb_plan_reads),
        .plan_regs       (sb_plan_regs),
        .read_mask       (sb_read_mask),
        .start           (sb_start),
        .reads_ok        (sb_reads_ok),
        .sample_valid    (sb_sample_valid),
        .sample_value    (sb_sample_value)
    );

    vpu_sequencer u_sequencer (
        .clk                (clk),
        .rst_n              (rst_q),
        .slot               (slot),
        .head_valid         (head_valid),
        .head_op            (head_op),
        .head_scalar        (head_scalar),
        .head_take          (head_take),
        .done_valid         (done_valid),
        .done_tag           (issue_done_tag),
        .sb_commit_valid    (sb_commit_valid),
        .sb_commit_reg      (sb_commit_reg),
        .sb_writer_start    (sb_writer_start),
        .sb_writer_class    (sb_writer_class),
        .sb_writer_reg      (sb_writer_reg),
        .sb_writer_first    (sb_writer_first),
        .sb_writer_last     (sb_writer_last),
        .sb_plan            (sb_plan),
        .sb_plan_straight   (sb_plan_straight),
        .sb_plan_class      (sb_plan_class),
        .sb_plan_first      (sb_plan_first),
        .sb_plan_last       (sb_plan_last),
        .sb_plan_reads      (sb_plan_reads),
        .sb_plan_regs       (sb_plan_regs),
        .sb_read_mask       (sb_read_mask),
        .sb_start           (sb_start),
        .sb_reads_ok        (sb_reads_ok),
        .sb_sample_valid    (sb_sample_valid),
        .sb_sample_value    (sb_sample_value),
        .ctl_eew            (seq_eew),
        .ctl_nf             (seq_nf),
        .ctl_func           (seq_func),
        .ctl_masked         (seq_masked),
        .ctl_scalar         (seq_scalar),
        .ctl_bk_zip         (seq_bk_zip),
        .ctl_bk_mask        (seq_bk_mask),
        .ctl_bk_wr          (seq_bk_wr),
        .ctl_bk_wr_slot     (seq_bk_wr_slot),
        .ctl_bk_wr_idx      (seq_bk_wr_idx),
        .ctl_bk_rd          (seq_bk_rd),
        .ctl_bk_rd_slot     (seq_bk_rd_slot),
        .ctl_bk_rd_idx      (seq_bk_rd_idx),
        .ctl_rd_valid       (seq_rd_valid),
        .ctl_rd_reg         (seq_rd_reg),
        .ctl_rd_row         (seq_rd_row),
        .ctl_rd_port        (seq_rd_port),
        .ctl_fire           (seq_fire),
        .ctl_fire_mode      (seq_fire_mode),
        .ctl_fire_alt       (seq_fire_alt),
        .ctl_fire_b         (seq_fire_b),
        .ctl_fire_vx        (seq_fire_vx),
        .ctl_fire_row       (seq_fire_row),
        .ctl_sh_field       (seq_sh_field),
        .ctl_old_take       (seq_old_take),
        .ctl_old_row        (seq_old_row),
        .ctl_probe          (seq_probe),
        .ctl_wr_valid       (seq_wr_valid),
        .ctl_wr_commit      (seq_wr_commit),
        .ctl_wr_old         (seq_wr_old),
        .ctl_wr_bk          (seq_wr_bk),
        .ctl_wr_lag         (seq_wr_lag),
        .ctl_wr_reg         (seq_wr_reg),
        .ctl_wr_row         (seq_wr_row),
        .ctl_wr_lo          (seq_wr_lo),
        .ctl_wr_hi          (seq_wr_hi),
        .ctl_wr_probe       (seq_wr_probe),
        .stat_fire_probe    (stat_fire_probe),
        .stat_wr_probe      (stat_wr_probe),
        .stat_conflict      (stat_conflict),
        .beat_valid         (beat_valid),
        .byte_step          (shift_step),
        .lane_select        (shift_select),
        .shf_out_be         (rot_be),
        .shf_out_valid      (rot_valid),
        .load_start         (load_start),
        .load_beats         (load_beats),
        .load_beat_ready    (load_beat_ready),
        .fill_read          (fill_read),
        .load_received_all  (load_received_all),
        .load_received      (load_received),
        .load_error         (load_error),
        .capture_valid      (capture_valid),
        .capture_entry      (capture_entry),
        .capture_paced      (capture_paced),
        .drain_start        (drain_start),
        .drain_beats        (drain_beats),
        .drain_last_bytes   (drain_last_bytes),
        .drain_paced        (drain_paced),
        .drain_room         (drain_room),
        .drain_done         (drain_done),
        .mvxs_capture       (mvxs_capture),
        .mvxs_eew           (mvxs_eew),
        .mvxs_done          (mvxs_done),
        .ev_op_done         (ev_op_done),
        .ev_beat            (ev_beat),
        .ev_busy            (ev_busy),
        .ev_commits         (ev_commits),
        .ev_bytes           (ev_bytes),
        .ev_conflict        (ev_conflict),
        .ev_error           (ev_error),
        .rot_sample_valid   (rot_sample_valid),
        .rot_sample         (rot_sample),
        .chain_sample_valid (chain_sample_valid),
        .chain_sample       (chain_sample),
        .status_busy        (status_busy)
    );

    assign issue_done_valid = done_valid & rst_q;

    // STRIP CONTROL REGISTERS
    // One register stage under each lane takes the control word off the long
    // run from the east region, so the lane's own port register sees a short
    // wire. The sequencer decides every beat one cycle earlier to match.
    reg [3:0]   strip_bk_wr;
    reg [3:0]   strip_bk_rd;
    reg [3:0]   strip_rd_valid;
    reg [3:0]   strip_fire;
    reg [3:0]   strip_old_take;
    reg [3:0]   strip_probe;
    reg [3:0]   strip_wr_valid;
    reg [3:0]   strip_wr_probe;

    always @(posedge clk) begin
        if (!rst_q) begin
            strip_bk_wr <= 4'd0;
            strip_bk_rd <= 4'd0;
            strip_rd_valid <= 4'd0;
            strip_fire <= 4'd0;
            strip_old_take <= 4'd0;
            strip_probe <= 4'd0;
            strip_wr_valid <= 4'd0;
            strip_wr_probe <= 4'd0;
        end
        else begin
            strip_bk_wr <= seq_bk_wr;
            strip_bk_rd <= seq_bk_rd;
            strip_rd_valid <= seq_rd_valid;
            strip_fire <= seq_fire;
            strip_old_take <= seq_old_take;
            strip_probe <= seq_probe;
            strip_wr_valid <= seq_wr_valid;
            strip_wr_probe <= seq_wr_probe;
        end
    end

    reg [7:0]   strip_eew;
    reg [11:0]  strip_nf;
    reg [15:0]  strip_func;
    reg [3:0]   strip_masked;
    reg [255:0] strip_scalar;
    reg [3:0]   strip_bk_zip;
    reg [3:0]   strip_bk_mask;
    reg [7:0]   strip_bk_wr_slot;
    reg [11:0]  strip_bk_wr_idx;
    reg [7:0]   strip_bk_rd_slot;
    reg [11:0]  strip_bk_rd_idx;
    reg [19:0]  strip_rd_reg;
    reg [15:0]  strip_rd_row;
    reg [7:0]   strip_rd_port;
    reg [11:0]  strip_fire_mode;
    reg [3:0]   strip_fire_alt;
    reg [3:0]   strip_fire_b;
    reg [3:0]   strip_fire_vx;
    reg [15:0]  strip_fire_row;
    reg [11:0]  strip_sh_field;
    reg [15:0]  strip_old_row;
    reg [3:0]   strip_wr_commit;
    reg [3:0]   strip_wr_old;
    reg [3:0]   strip_wr_bk;
    reg [3:0]   strip_wr_lag;
    reg [19:0]  strip_wr_reg;
    reg [15:0]  strip_wr_row;
    reg [43:0]  strip_wr_lo;
    reg [43:0]  strip_wr_hi;

    always @(posedge clk) begin
        strip_eew <= {4{seq_eew}};
        strip_nf <= {4{seq_nf}};
        strip_func <= {4{seq_func}};
        strip_masked <= {4{seq_masked}};
        strip_scalar <= {4{seq_scalar}};
        strip_bk_zip <= {4{seq_bk_zip}};
        strip_bk_mask <= {4{seq_bk_mask}};
        strip_bk_wr_slot <= seq_bk_wr_slot;
        strip_bk_wr_idx <= seq_bk_wr_idx;
        strip_bk_rd_slot <= seq_bk_rd_slot;
        strip_bk_rd_idx <= seq_bk_rd_idx;
        strip_rd_reg <= seq_rd_reg;
        strip_rd_row <= seq_rd_row;
        strip_rd_port <= seq_rd_port;
        strip_fire_mode <= {4{seq_fire_mode}};
        strip_fire_alt <= {4{seq_fire_alt}};
        strip_fire_b <= {4{seq_fire_b}};
        strip_fire_vx <= {4{seq_fire_vx}};
        strip_fire_row <= seq_fire_row;
        strip_sh_field <= seq_sh_field;
        strip_old_row <= seq_old_row;
        strip_wr_commit <= {4{seq_wr_commit}};
        strip_wr_old <= seq_wr_old;
        strip_wr_bk <= {4{seq_wr_bk}};
        strip_wr_lag <= seq_wr_lag;
        strip_wr_reg <= seq_wr_reg;
        strip_wr_row <= seq_wr_row;
        strip_wr_lo <= {4{seq_wr_lo}};
        strip_wr_hi <= seq_wr_hi;
    end

    // LANES
    wire [511:0] lane_out_data;
    wire [63:0]  lane_out_be;
    wire [15:0]  lane_scan_out;
    wire [15:0]  lane_scan_in;

    // Scan chain c enters lane c/2 at the lane's chain 2(c%2) from scan_in[c]
    // and runs on through the lane's next chain; the layout then stitches the
    // top's own flops behind it up to scan_out[c]. So the lanes' scan inputs
    // are the same wires here as in the layout.
    assign lane_scan_in[0] = scan_in[0];
    assign lane_scan_in[1] = lane_scan_out[0];
    assign lane_scan_in[2] = scan_in[1];
    assign lane_scan_in[3] = lane_scan_out[2];
    assign lane_scan_in[4] = scan_in[2];
    assign lane_scan_in[5] = lane_scan_out[4];
    assign lane_scan_in[6] = scan_in[3];
    assign lane_scan_in[7] = lane_scan_out[6];
    assign lane_scan_in[8] = scan_in[4];
    assign lane_scan_in[9] = lane_scan_out[8];
    assign lane_scan_in[10] = scan_in[5];
    assign lane_scan_in[11] = lane_scan_out[10];
    assign lane_scan_in[12] = scan_in[6];
    assign lane_scan_in[13] = lane_scan_out[12];
    assign lane_scan_in[14] = scan_in[7];
    assign lane_scan_in[15] = lane_scan_out[14];

    vpu_lane u_lane0 (
        .clk             (clk),
        .rst_n           (rst_lane_q),
        .lane_id         (2'd0),
        .ctl_eew         (strip_eew[1:0]),
        .ctl_nf          (strip_nf[2:0]),
        .ctl_func        (strip_func[3:0]),
        .ctl_masked      (strip_masked[0]),
        .ctl_scalar      (strip_scalar[63:0]),
        .ctl_bk_zip      (strip_bk_zip[0]),
        .ctl_bk_mask     (strip_bk_mask[0]),
        .ctl_bk_wr       (strip_bk_wr[0]),
        .ctl_bk_wr_slot  (strip_bk_wr_slot[1:0]),
        .ctl_bk_wr_idx   (strip_bk_wr_idx[2:0]),
        .ctl_bk_rd       (strip_bk_rd[0]),
        .ctl_bk_rd_slot  (strip_bk_rd_slot[1:0]),
        .ctl_bk_rd_idx   (strip_bk_rd_idx[2:0]),
        .ctl_rd_valid    (strip_rd_valid[0]),
        .ctl_rd_reg      (strip_rd_reg[4:0]),
        .ctl_rd_row      (strip_rd_row[3:0]),
        .ctl_rd_port     (strip_rd_port[1:0]),
        .ctl_fire        (strip_fire[0]),
        .ctl_fire_mode   (strip_fire_mode[2:0]),
        .ctl_fire_alt    (strip_fire_alt[0]),
        .ctl_fire_b      (strip_fire_b[0]),
        .ctl_fire_vx     (strip_fire_vx[0]),
        .ctl_fire_row    (strip_fire_row[3:0]),
        .ctl_sh_field    (strip_sh_field[2:0]),
        .ctl_old_take    (strip_old_take[0]),
        .ctl_old_row     (strip_old_row[3:0]),
        .ctl_probe       (strip_probe[0]),
        .ctl_wr_valid    (strip_wr_valid[0]),
        .ctl_wr_commit   (strip_wr_commit[0]),
        .ctl_wr_old      (strip_wr_old[0]),
        .ctl_wr_bk       (strip_wr_bk[0]),
        .ctl_wr_lag      (strip_wr_lag[0]),
        .ctl_wr_reg      (strip_wr_reg[4:0]),
        .ctl_wr_row      (strip_wr_row[3:0]),
        .ctl_wr_lo       (strip_wr_lo[10:0]),
        .ctl_wr_hi       (strip_wr_hi[10:0]),
        .ctl_wr_probe    (strip_wr_probe[0]),
        .shf_out         (lane_out_data[127:0]),
        .shf_out_be      (lane_out_be[15:0]),
        .shf_in          (lane_in_data[127:0]),
        .shf_in_be       (lane_in_be[15:0]),
        .stat_fire_probe (stat_fire_probe[0]),
        .stat_wr_probe   (stat_wr_probe[0]),
        .stat_conflict   (stat_conflict[0]),
        .scan_en         (scan_en),
        .scan_in         (lane_scan_in[3:0]),
        .scan_out        (lane_scan_out[3:0])
    );

    vpu_lane u_lane1 (
        .clk             (clk),
        .rst_n           (rst_lane_q),
        .lane_id         (2'd1),
        .ctl_eew         (strip_eew[3:2]),
        .ctl_nf          (strip_nf[5:3]),
        .ctl_func        (strip_func[7:4]),
        .ctl_masked      (strip_masked[1]),
        .ctl_scalar      (strip_scalar[127:64]),
        .ctl_bk_zip      (strip_bk_zip[1]),
        .ctl_bk_mask     (strip_bk_mask[1]),
        .ctl_bk_wr       (strip_bk_wr[1]),
        .ctl_bk_wr_slot  (strip_bk_wr_slot[3:2]),
        .ctl_bk_wr_idx   (strip_bk_wr_idx[5:3]),
        .ctl_bk_rd       (strip_bk_rd[1]),
        .ctl_bk_rd_slot  (strip_bk_rd_slot[3:2]),
        .ctl_bk_rd_idx   (strip_bk_rd_idx[5:3]),
        .ctl_rd_valid    (strip_rd_valid[1]),
        .ctl_rd_reg      (strip_rd_reg[9:5]),
        .ctl_rd_row      (strip_rd_row[7:4]),
        .ctl_rd_port     (strip_rd_port[3:2]),
        .ctl_fire        (strip_fire[1]),
        .ctl_fire_mode   (strip_fire_mode[5:3]),
        .ctl_fire_alt    (strip_fire_alt[1]),
        .ctl_fire_b      (strip_fire_b[1]),
        .ctl_fire_vx     (strip_fire_vx[1]),
        .ctl_fire_row    (strip_fire_row[7:4]),
        .ctl_sh_field    (strip_sh_field[5:3]),
        .ctl_old_take    (strip_old_take[1]),
        .ctl_old_row     (strip_old_row[7:4]),
        .ctl_probe       (strip_probe[1]),
        .ctl_wr_valid    (strip_wr_valid[1]),
        .ctl_wr_commit   (strip_wr_commit[1]),
        .ctl_wr_old      (strip_wr_old[1]),
        .ctl_wr_bk       (strip_wr_bk[1]),
        .ctl_wr_lag      (strip_wr_lag[1]),
        .ctl_wr_reg      (strip_wr_reg[9:5]),
        .ctl_wr_row      (strip_wr_row[7:4]),
        .ctl_wr_lo       (strip_wr_lo[21:11]),
        .ctl_wr_hi       (strip_wr_hi[21:11]),
        .ctl_wr_probe    (strip_wr_probe[1]),
        .shf_out         (lane_out_data[255:128]),
        .shf_out_be      (lane_out_be[31:16]),
        .shf_in          (lane_in_data[255:128]),
        .shf_in_be       (lane_in_be[31:16]),
        .stat_fire_probe (stat_fire_probe[1]),
        .stat_wr_probe   (stat_wr_probe[1]),
        .stat_conflict   (stat_conflict[1]),
        .scan_en         (scan_en),
        .scan_in         (lane_scan_in[7:4]),
        .scan_out        (lane_scan_out[7:4])
    );

    vpu_lane u_lane2 (
        .clk             (clk),
        .rst_n           (rst_lane_q),
        .lane_id         (2'd2),
        .ctl_eew         (strip_eew[5:4]),
        .ctl_nf          (strip_nf[8:6]),
        .ctl_func        (strip_func[11:8]),
        .ctl_masked      (strip_masked[2]),
        .ctl_scalar      (strip_scalar[191:128]),
        .ctl_bk_zip      (strip_bk_zip[2]),
        .ctl_bk_mask     (strip_bk_mask[2]),
        .ctl_bk_wr       (strip_bk_wr[2]),
        .ctl_bk_wr_slot  (strip_bk_wr_slot[5:4]),
        .ctl_bk_wr_idx   (strip_bk_wr_idx[8:6]),
        .ctl_bk_rd       (strip_bk_rd[2]),
        .ctl_bk_rd_slot  (strip_bk_rd_slot[5:4]),
        .ctl_bk_rd_idx   (strip_bk_rd_idx[8:6]),
        .ctl_rd_valid    (strip_rd_valid[2]),
        .ctl_rd_reg      (strip_rd_reg[14:10]),
        .ctl_rd_row      (strip_rd_row[11:8]),
        .ctl_rd_port     (strip_rd_port[5:4]),
        .ctl_fire        (strip_fire[2]),
        .ctl_fire_mode   (strip_fire_mode[8:6]),
        .ctl_fire_alt    (strip_fire_alt[2]),
        .ctl_fire_b      (strip_fire_b[2]),
        .ctl_fire_vx     (strip_fire_vx[2]),
        .ctl_fire_row    (strip_fire_row[11:8]),
        .ctl_sh_field    (strip_sh_field[8:6]),
        .ctl_old_take    (strip_old_take[2]),
        .ctl_old_row     (strip_old_row[11:8]),
        .ctl_probe       (strip_probe[2]),
        .ctl_wr_valid    (strip_wr_valid[2]),
        .ctl_wr_commit   (strip_wr_commit[2]),
        .ctl_wr_old      (strip_wr_old[2]),
        .ctl_wr_bk       (strip_wr_bk[2]),
        .ctl_wr_lag      (strip_wr_lag[2]),
        .ctl_wr_reg      (strip_wr_reg[14:10]),
        .ctl_wr_row      (strip_wr_row[11:8]),
        .ctl_wr_lo       (strip_wr_lo[32:22]),
        .ctl_wr_hi       (strip_wr_hi[32:22]),
        .ctl_wr_probe    (strip_wr_probe[2]),
        .shf_out         (lane_out_data[383:256]),
        .shf_out_be      (lane_out_be[47:32]),
        .shf_in          (lane_in_data[383:256]),
        .shf_in_be       (lane_in_be[47:32]),
        .stat_fire_probe (stat_fire_probe[2]),
        .stat_wr_probe   (stat_wr_probe[2]),
        .stat_conflict   (stat_conflict[2]),
        .scan_en         (scan_en),
        .scan_in         (lane_scan_in[11:8]),
        .scan_out        (lane_scan_out[11:8])
    );

    vpu_lane u_lane3 (
        .clk             (clk),
        .rst_n           (rst_lane_q),
        .lane_id         (2'd3),
        .ctl_eew         (strip_eew[7:6]),
        .ctl_nf          (strip_nf[11:9]),
        .ctl_func        (strip_func[15:12]),
        .ctl_masked      (strip_masked[3]),
        .ctl_scalar      (strip_scalar[255:192]),
        .ctl_bk_zip      (strip_bk_zip[3]),
        .ctl_bk_mask     (strip_bk_mask[3]),
        .ctl_bk_wr       (strip_bk_wr[3]),
        .ctl_bk_wr_slot  (strip_bk_wr_slot[7:6]),
        .ctl_bk_wr_idx   (strip_bk_wr_idx[11:9]),
        .ctl_bk_rd       (strip_bk_rd[3]),
        .ctl_bk_rd_slot  (strip_bk_rd_slot[7:6]),
        .ctl_bk_rd_idx   (strip_bk_rd_idx[11:9]),
        .ctl_rd_valid    (strip_rd_valid[3]),
        .ctl_rd_reg      (strip_rd_reg[19:15]),
        .ctl_rd_row      (strip_rd_row[15:12]),
        .ctl_rd_port     (strip_rd_port[7:6]),
        .ctl_fire        (strip_fire[3]),
        .ctl_fire_mode   (strip_fire_mode[11:9]),
        .ctl_fire_alt    (strip_fire_alt[3]),
        .ctl_fire_b      (strip_fire_b[3]),
        .ctl_fire_vx     (strip_fire_vx[3]),
        .ctl_fire_row    (strip_fire_row[15:12]),
        .ctl_sh_field    (strip_sh_field[11:9]),
        .ctl_old_take    (strip_old_take[3]),
        .ctl_old_row     (strip_old_row[15:12]),
        .ctl_probe       (strip_probe[3]),
        .ctl_wr_valid    (strip_wr_valid[3]),
        .ctl_wr_commit   (strip_wr_commit[3]),
        .ctl_wr_old      (strip_wr_old[3]),
        .ctl_wr_bk       (strip_wr_bk[3]),
        .ctl_wr_lag      (strip_wr_lag[3]),
        .ctl_wr_reg      (strip_wr_reg[19:15]),
        .ctl_wr_row      (strip_wr_row[15:12]),
        .ctl_wr_lo       (strip_wr_lo[43:33]),
        .ctl_wr_hi       (strip_wr_hi[43:33]),
        .ctl_wr_probe    (strip_wr_probe[3]),
        .shf_out         (lane_out_data[511:384]),
        .shf_out_be      (lane_out_be[63:48]),
        .shf_in          (lane_in_data[511:384]),
        .shf_in_be       (lane_in_be[63:48]),
        .stat_fire_probe (stat_fire_probe[3]),
        .stat_wr_probe   (stat_wr_probe[3]),
        .stat_conflict   (stat_conflict[3]),
        .scan_en         (scan_en),
        .scan_in         (lane_scan_in[15:12]),
        .scan_out        (lane_scan_out[15:12])
    );

    // The top's flops are stitched behind each lane's second chain in the
    // layout; RTL ties the outputs low.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [7:0] unused_lane_scan = {lane_scan_out[15], lane_scan_out[13], lane_scan_out[11], lane_scan_out[9], lane_scan_out[7], lane_scan_out[5], lane_scan_out[3], lane_scan_out[1]};
    /* verilator lint_on UNUSEDSIGNAL */

    assign scan_out = 8'd0;

    // SHIFTER
    vpu_shifter u_shifter (
        .clk         (clk),
        .rst_n       (rst_q),
        .scan_en     (scan_en),
        .beat_valid  (beat_valid),
        .byte_step   (shift_step),
        .lane_select (shift_select),
        .in_data     (lane_out_data),
        .in_be       (lane_out_be),
        .out_data    (rot_data),
        .out_be      (rot_be),
        .out_valid   (rot_valid)
    );

    // TRANSPOSE AND STAGING BUFFERS
    wire tr_ld_ready;
    wire tr_st_valid;
    wire tr_scalar_wb_valid;

    vpu_transpose u_transpose (
        .clk               (clk),
        .rst_n             (rst_q),
        .scan_en           (scan_en),
        .ld_valid          (ld_valid),
        .ld_ready          (tr_ld_ready),
        .ld_data           (ld_data),
        .ld_last           (ld_last),
        .st_valid          (tr_st_valid),
        .st_ready          (st_ready),
        .st_data           (st_data),
        .st_last           (st_last),
        .scalar_wb_valid   (tr_scalar_wb_valid),
        .scalar_wb_ready   (scalar_wb_ready),
        .scalar_wb_data    (scalar_wb_data),
        .load_start        (load_start),
        .load_beats        (load_beats),
        .load_beat_ready   (load_beat_ready),
        .fill_read         (fill_read),
        .load_received_all (load_received_all),
        .load_received     (load_received),
        .load_error        (load_error),
        .capture_valid     (capture_valid),
        .capture_entry     (capture_entry),
        .capture_paced     (capture_paced),
        .drain_start       (drain_start),
        .drain_beats       (drain_beats),
        .drain_last_bytes  (drain_last_bytes),
        .drain_paced       (drain_paced),
        .drain_room        (drain_room),
        .drain_done        (drain_done),
        .mvxs_capture      (mvxs_capture),
        .mvxs_eew          (mvxs_eew),
        .mvxs_done         (mvxs_done),
        .rot_data          (rot_data),
        .rot_be            (rot_be),
        .lane_in_data      (lane_in_data),
        .lane_in_be        (lane_in_be)
    );

    assign ld_ready = tr_ld_ready & rst_q;
    assign st_valid = tr_st_valid & rst_q;
    assign scalar_wb_valid = tr_scalar_wb_valid & rst_q;

    // AXI4-LITE CLOCK AND SLAVE
    wire axi_clk;

    vpu_clock_divider u_divider (
        .clk         (clk),
        .axil_clk_en (axil_clk_en),
        .scan_en     (scan_en),
        .axi_clk     (axi_clk)
    );

    vpu_axil u_axil (
        .clk                (clk),
        .axi_clk            (axi_clk),
        .rst_n              (rst_q),
        .axil_aresetn       (axil_aresetn),
        .scan_en            (scan_en),
        .axil_awvalid       (axil_awvalid),
        .axil_awready       (axil_awready),
        .axil_awaddr        (axil_awaddr),
        .axil_wvalid        (axil_wvalid),
        .axil_wready        (axil_wready),
        .axil_wdata         (axil_wdata),
        .axil_wstrb         (axil_wstrb),
        .axil_bvalid        (axil_bvalid),
        .axil_bready        (axil_bready),
        .axil_bresp         (axil_bresp),
        .axil_arvalid       (axil_arvalid),
        .axil_arready       (axil_arready),
        .axil_araddr        (axil_araddr),
        .axil_rvalid        (axil_rvalid),
        .axil_rready        (axil_rready),
        .axil_rdata         (axil_rdata),
        .axil_rresp         (axil_rresp),
        .ev_op_done         (ev_op_done),
        .ev_beat            (ev_beat),
        .ev_busy            (ev_busy),
        .ev_commits         (ev_commits),
        .ev_bytes           (ev_bytes),
        .ev_conflict        (ev_conflict),
        .ev_error           (ev_error),
        .rot_sample_valid   (rot_sample_valid),
        .rot_sample         (rot_sample),
        .chain_sample_valid (chain_sample_valid),
        .chain_sample       (chain_sample),
        .status_busy        (status_busy)
    );

endmodule
