// Sequencer: runs each operation as passes and transfers and drives the lanes' control words.
module vpu_sequencer (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          slot,              // cycle parity, from the top

    // ISSUE BUFFER
    input  wire          head_valid,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [95:0]   head_op,           // bits 95:69 unused
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [63:0]   head_scalar,
    output wire          head_take,

    // COMPLETION
    output reg           done_valid,
    output reg  [4:0]    done_tag,

    // SCOREBOARD
    output wire [3:0]    sb_commit_valid,
    output wire [19:0]   sb_commit_reg,
    output wire          sb_writer_start,
    output wire [1:0]    sb_writer_class,
    output wire [4:0]    sb_writer_reg,
    output wire [3:0]    sb_writer_first,
    output wire [3:0]    sb_writer_last,
    output wire          sb_plan,
    output wire          sb_plan_straight,
    output wire [1:0]    sb_plan_class,
    output wire [3:0]    sb_plan_first,
    output wire [3:0]    sb_plan_last,
    output wire [2:0]    sb_plan_reads,
    output wire [14:0]   sb_plan_regs,
    output wire [31:0]   sb_read_mask,
    output wire          sb_start,
    input  wire          sb_reads_ok,
    input  wire          sb_sample_valid,
    input  wire [7:0]    sb_sample_value,

    // LANE CONTROL, ONE CYCLE AHEAD OF C0 (lane j in the j-th field)
    output reg  [1:0]    ctl_eew,
    output reg  [2:0]    ctl_nf,
    output reg  [3:0]    ctl_func,
    output reg           ctl_masked,
    output reg  [63:0]   ctl_scalar,
    output reg           ctl_bk_zip,
    output reg           ctl_bk_mask,
    output reg  [3:0]    ctl_bk_wr,
    output reg  [7:0]    ctl_bk_wr_slot,
    output reg  [11:0]   ctl_bk_wr_idx,
    output reg  [3:0]    ctl_bk_rd,
    output reg  [7:0]    ctl_bk_rd_slot,
    output reg  [11:0]   ctl_bk_rd_idx,
    output reg  [3:0]    ctl_rd_valid,
    output reg  [19:0]   ctl_rd_reg,
    output reg  [15:0]   ctl_rd_row,
    output reg  [7:0]    ctl_rd_port,
    output reg  [3:0]    ctl_fire,
    output reg  [2:0]    ctl_fire_mode,     // the same for every lane
    output reg           ctl_fire_alt,      // the same for every lane
    output reg           ctl_fire_b,        // the same for every lane
    output reg           ctl_fire_vx,       // the same for every lane
    output reg  [15:0]   ctl_fire_row,
    output reg  [11:0]   ctl_sh_field,
    output reg  [3:0]    ctl_old_take,
    output reg  [15:0]   ctl_old_row,
    output reg  [3:0]    ctl_probe,
    output reg  [3:0]    ctl_wr_valid,
    output reg           ctl_wr_commit,     // the same for every lane
    output reg  [3:0]    ctl_wr_old,
    output reg           ctl_wr_bk,         // the same for every lane
    output reg  [3:0]    ctl_wr_lag,
    output reg  [19:0]   ctl_wr_reg,
    output reg  [15:0]   ctl_wr_row,
    output reg  [10:0]   ctl_wr_lo,         // the same for every lane
    output reg  [43:0]   ctl_wr_hi,
    output reg  [3:0]    ctl_wr_probe,

    // LANE STATUS
    input  wire [3:0]    stat_fire_probe,
    input  wire [3:0]    stat_wr_probe,
    input  wire [3:0]    stat_conflict,

    // SHIFTER
    output wire          beat_valid,        // C4
    output wire [3:0]    byte_step,         // C4
    output wire [7:0]    lane_select,       // C4, source lane of each destination column
    input  wire [63:0]   shf_out_be,
    input  wire          shf_out_valid,

    // TRANSPOSE
    output reg           load_start,
    output reg  [8:0]    load_beats,
    input  wire          load_beat_ready,
    output wire          fill_read,         // C0
    input  wire          load_received_all,
    input  wire [8:0]    load_received,
    input  wire          load_error,
    output wire [1:0]    capture_valid,     // C5: first register, odd row of a pair
    output wire [5:0]    capture_entry,
    output wire          capture_paced,
    output reg           drain_start,
    output reg  [8:0]    drain_beats,
    output reg  [5:0]    drain_last_bytes,
    output reg           drain_paced,
    input  wire [3:0]    drain_room,        // by block
    input  wire          drain_done,
    output wire          mvxs_capture,      // C5
    output reg  [1:0]    mvxs_eew,
    input  wire          mvxs_done,

    // COUNTER EVENTS
    output reg           ev_op_done,
    output reg           ev_beat,
    output reg           ev_busy,
    output reg  [2:0]    ev_commits,
    output reg  [6:0]    ev_bytes,
    output reg           ev_conflict,
    output reg           ev_error,
    output wire          rot_sample_valid,
    output wire [7:0]    rot_sample,
    output wire          chain_sample_valid,
    output wire [7:0]    chain_sample,
    output wire          status_busy
);

    // OPCODES AND CODES
    localparam [3:0] OP_MOVE   = 4'd0;
    localparam [3:0] OP_ALU_VV = 4'd1;
    localparam [3:0] OP_ALU_VX = 4'd2;
    localparam [3:0] OP_ROTATE = 4'd3;
    localparam [3:0] OP_ZIP    = 4'd4;
    localparam [3:0] OP_UNZIP  = 4'd5;
    localparam [3:0] OP_LOAD   = 4'd6;
    localparam [3:0] OP_STORE  = 4'd7;
    localparam [3:0] OP_MVXS   = 4'd8;
    localparam [3:0] OP_SPLAT  = 4'd9;
    localparam [3:0] OP_MSET   = 4'd10;

    localparam [2:0] MODE_PASS   = 3'd0;
    localparam [2:0] MODE_ALU    = 3'd1;
    localparam [2:0] MODE_MASK   = 3'd4;
    localparam [2:0] MODE_PACK   = 3'd6;
    localparam [2:0] MODE_UNPACK = 3'd7;

    localparam [1:0] PORT_A = 2'd0;
    localparam [1:0] PORT_B = 2'd1;
    localparam [1:0] PORT_C = 2'd2;

    localparam [3:0] FUNC_MOVE_B = 4'd15;

    localparam KIND_STRAIGHT = 1'b0;
    localparam KIND_BLOCK    = 1'b1;

    localparam [1:0] CLASS_1     = 2'd0;
    localparam [1:0] CLASS_2_VV  = 2'd1;
    localparam [1:0] CLASS_2_OLD = 2'd2;
    localparam [1:0] CLASS_3     = 2'd3;

    localparam [1:0] AFTER_DONE    = 2'd0;
    localparam [1:0] AFTER_PLAN    = 2'd1;
    localparam [1:0] AFTER_CAPTURE = 2'd2;
    localparam [1:0] AFTER_MVXS    = 2'd3;

    localparam [3:0] ST_IDLE         = 4'd0;
    localparam [3:0] ST_PLAN         = 4'd2;
    localparam [3:0] ST_WAIT         = 4'd3;
    localparam [3:0] ST_RUN          = 4'd4;
    localparam [3:0] ST_LOAD_START   = 4'd5;
    localparam [3:0] ST_LOAD_GAP     = 4'd6;
    localparam [3:0] ST_FILL         = 4'd7;
    localparam [3:0] ST_CAPTURE_WAIT = 4'd8;
    localparam [3:0] ST_DRAIN        = 4'd9;
    localparam [3:0] ST_MVXS_WAIT    = 4'd10;

    // A pass's last write reaches the banks at C8 of its last beat. The done
    // entry is pushed a cycle after the decision, one cycle ahead of C0, and
    // pulses 2 cycles after its count runs out, so 9 puts the pulse at
    // C0 + 10.
    localparam [3:0] DONE_AFTER_WRITE = 4'd9;

    // Captures happen at C5, seven cycles after the decision. drain_start
    // waits until the last one is in the staging buffer.
    localparam [2:0] CAPTURE_HOLD = 3'd7;

    reg [3:0] state;

    // OPERATION AHEAD
    localparam [1:0] AHEAD_EMPTY  = 2'd0;
    localparam [1:0] AHEAD_DECODE = 2'd1;
    localparam [1:0] AHEAD_READY  = 2'd2;

    reg  [1:0] ahead;           // the operation in the op registers, taken ahead
    reg        ahead_refused;
    reg        ahead_illegal;
    reg  [2:0] in_flight;       // operations from take to done pulse
    wire       plan_new;        // the operation ahead has its first pass planned
    wire       plan_now;
    wire       retire;

    wire parity = ~slot;        // slot parity of C1 for the beat decided now

    // ISSUE HEAD, FOR CHAINING
    wire [3:0]  head_code   = head_op[3:0];
    wire [1:0]  head_eew    = head_op[9:8];
    wire [4:0]  head_vs1    = head_op[19:15];
    wire [4:0]  head_vt     = head_op[29:25];
    wire [2:0]  head_nf     = head_op[32:30];
    wire        head_vm     = head_op[33];
    wire [10:0] head_vl     = head_op[46:36];
    wire [10:0] head_vstart = head_op[57:47];

    wire [10:0] head_elements = 11'd1024 >> head_eew;
    wire [13:0] head_bytes    = {3'd0, head_vl} << head_eew;
    wire [13:0] head_lead     = 14'd1 << head_eew;

    // CURRENT OPERATION
    reg  [3:0]  op_code;
    reg  [3:0]  op_func;
    reg  [1:0]  op_eew;
    reg  [4:0]  op_vd;
    reg  [4:0]  op_vs1;
    reg  [4:0]  op_vs2;
    reg  [4:0]  op_vt;
    reg  [2:0]  op_nf;          // fields minus one
    reg         op_vm;
    reg         op_ta;
    reg         op_ma;
    reg  [10:0] op_vl;
    reg  [10:0] op_vstart;
    reg  [5:0]  op_amount;
    reg  [4:0]  op_tag;
    reg  [4:0]  pass_tag;       // operation of the planned pass
    reg  [63:0] op_scalar;
    reg         op_chained;     // the producer before it captured its rows
    reg  [1:0]  op_phase;

    // DECODE
    wire [3:0]  nf_count   = {1'b0, op_nf} + 4'd1;
    wire [10:0] elements   = 11'd1024 >> op_eew;

    wire        is_group   = (op_code == OP_ZIP) | (op_code == OP_UNZIP) | (op_code == OP_LOAD) | (op_code == OP_STORE);
    wire [4:0]  group_a    = ((op_code == OP_LOAD) ? op_vd : op_vs1);
    wire [4:0]  group_b    = ((op_code == OP_LOAD) | (op_code == OP_STORE)) ? op_vt : op_vd;
    wire [5:0]  group_a_end = {1'b0, group_a} + {3'd0, op_nf};
    wire [5:0]  group_b_end = {1'b0, group_b} + {3'd0, op_nf};
    wire        groups_apart = (group_a_end < {1'b0, group_b}) | (group_b_end < {1'b0, group_a});
    wire        groups_inside = ~group_a_end[5] & ~group_b_end[5];
    wire        needs_unmasked = (op_code == OP_STORE);

    wire        bad_code   = (op_code > OP_MSET);
    wire        bad_range  = (op_code != OP_MVXS) & (op_code != OP_MSET) & ((op_vl > elements) | (op_vstart >= elements));
    wire        bad_group  = is_group & (~groups_inside | ~groups_apart | (op_vstart != 11'd0) | (needs_unmasked & ~op_vm));
    wire        illegal    = bad_code | bad_range | bad_group;

    wire        nothing    = (op_code != OP_MVXS) & (op_code != OP_MSET) & ((op_vl == 11'd0) | (op_vstart >= op_vl));

    // A straight pass keeps masked-off elements under ma = 1 too, as it did
    // before block passes. A block pass keeps them only under ma = 0.
    wire        masked_policy = ~op_vm;
    wire        needs_old  = (op_vstart != 11'd0) | masked_policy | (~op_ta & (op_vl != elements));

    function automatic [3:0] row_of;
        input [9:3] index;
        input [1:0] eew;
        begin
            case (eew)
                2'd0: row_of = index[9:6];
                2'd1: row_of = index[8:5];
                2'd2: row_of = index[7:4];
                default: row_of = index[6:3];
            endcase
        end
    endfunction

    wire [9:3]  vl_last    = op_vl[9:3] - {6'd0, (op_vl[2:0] == 3'd0)};
    wire [3:0]  first_row  = row_of(op_vstart[9:3], op_eew);
    wire [3:0]  last_row   = row_of(vl_last, op_eew);

    // vl * nf, by shifts since nf is 1 to 8
    wire [13:0] field_elements = (nf_count[0] ? {3'd0, op_vl} : 14'd0)
                               + (nf_count[1] ? {2'd0, op_vl, 1'b0} : 14'd0)
                               + (nf_count[2] ? {1'd0, op_vl, 2'b0} : 14'd0)
                               + (nf_count[3] ? {op_vl, 3'b0} : 14'd0);

    reg  [13:0] decoded_elements;   // vl * nf
    reg  [13:0] decoded_bytes;
    reg  [3:0]  decoded_first_row;
    reg  [3:0]  decoded_last_row;
    reg         decoded_needs_old;
    reg  [13:0] decoded_new_bytes;  // bytes a chained consumer may take from the passes' output
    reg  [5:0]  decoded_field_last; // last slice of one field with a body element
    reg         decoded_field_part; // a slice of one field holds body and tail

    /* verilator lint_off UNUSEDSIGNAL */
    wire [13:0] field_bytes_less = ({3'd0, op_vl} << op_eew) - 14'd1;    // vl > 0
    wire [13:0] elements_less = decoded_elements - 14'd1;
    /* verilator lint_on UNUSEDSIGNAL */

    // PLAN TERMS
    // A LOAD moves its scratch group with a MOVE or an UNZIP of its own
    // fields, and a STORE with nf > 1 zips into its scratch group before
    // draining it. That drain is paced to fill one store buffer at a time.
    // A ZIP or UNZIP of one field is a MOVE.
    wire load_second = (op_code == OP_LOAD);
    wire store_zip = (op_code == OP_STORE) & (op_phase == 2'd0) & (op_nf != 3'd0);
    wire store_drain = (op_code == OP_STORE) & ~store_zip;
    wire store_paced = store_drain & (op_nf != 3'd0);
    wire plan_unzip = ((op_code == OP_UNZIP) | load_second) & (op_nf != 3'd0);
    wire plan_zip = ((op_code == OP_ZIP) & (op_nf != 3'd0)) | store_zip;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [13:0] bytes_less = decoded_bytes - 14'd1;     // whole beats and rows only
    /* verilator lint_on UNUSEDSIGNAL */
    wire [6:0] drain_last = bytes_less[12:6];
    wire [4:0] drain_base = (op_nf != 3'd0) ? op_vt : op_vs1;
    wire plan_old = decoded_needs_old & ~store_zip;

    // A block pass reads old values where a committed slice has a tail with
    // ta = 0 (the last window) or is masked with ma = 0 (every window). The
    // scratch group of a STORE is left undefined, so its ZIP reads none.
    wire block_mask_old = ~op_vm & ~op_ma;
    wire block_tail_old = ~op_ta & (plan_zip ? (decoded_bytes[3:0] != 4'd0) : decoded_field_part) & ~store_zip;
    wire [2:0] zip_last_reg = (op_eew == 2'd0) ? elements_less[12:10] : (op_eew == 2'd1) ? elements_less[11:9]
                            : (op_eew == 2'd2) ? elements_less[10:8] : elements_less[9:7];
    wire [10:0] zip_last_hi = (elements_less[10:0] & (elements - 11'd1)) + 11'd1;
    wire [4:0] block_src = load_second ? op_vt : op_vs1;
    wire [4:0] block_dst = store_zip ? op_vt : op_vd;

    // PASS CONFIGURATION
    reg         pass_kind;
    reg  [1:0]  pass_class;
    reg  [4:0]  pass_src;
    reg  [4:0]  pass_src2;
    reg  [4:0]  pass_dst;
    reg  [4:0]  pass_old;
    reg  [6:0]  pass_first;
    reg  [6:0]  pass_last;
    reg         pass_read_src;
    reg         pass_read_old;
    reg  [2:0]  pass_mode;
    reg         pass_vx;
    reg         pass_wr;
    reg         pass_shift;
    reg  [5:0]  pass_amount;
    reg  [3:0]  pass_lanes;
    reg         pass_cap;
    reg  [5:0]  pass_cap_base;
    reg         pass_paced;
    reg         pass_mvxs;
    reg         pass_need_old;
    reg  [10:0] pass_lo;
    reg  [10:0] pass_hi;
    reg  [1:0]  pass_eew;
    reg  [2:0]  pass_nf;
    reg  [3:0]  pass_func;
    reg         pass_masked;
    reg  [31:0] pass_read_mask;
    reg         pass_gap2;
    reg  [1:0]  pass_after;
    reg         pass_mset;
    reg         pass_producer;
    reg  [13:0] pass_new_bytes;

    // block passes
    reg         pass_zip;
    reg         pass_bk_mask;
    reg         pass_old_all;       // every window reads old values and runs alone
    reg         pass_old_last;      // the last window reads old values
    reg  [2:0]  pass_window_last;   // windows - 1
    reg  [3:0]  pass_beats_last;    // 2*nf - 1
    reg  [5:0]  pass_period_last;   // cycles from one window to the next, less one
    reg  [10:0] pass_slices_last;   // last destination slice with a body element, of the field (UNZIP) or from v0 (ZIP)
    reg  [3:0]  pass_nf_count;      // nf
    reg  [4:0]  pass_nf_thrice;     // 3 * nf
    reg  [4:0]  pass_last_reg;      // ZIP: destination register that holds element vl*nf - 1
    reg  [10:0] pass_last_hi;       // ZIP: its active elements end before this index

    function automatic [31:0] group_mask;
        input [4:0] base;
        input [2:0] fields_less;
        begin
            group_mask = (32'hff >> (3'd7 - fields_less)) << base;
        end
    endfunction

    // RUN STATE
    reg  [6:0]  run_g;          // row of a straight pass
    reg  [2:0]  run_sub;
    reg         run_chain_store;
    reg         run_chain_mvxs;
    reg         run_probe_pending;
    reg         run_busy_on;

    reg         chain_pending;

    reg  [1:0]  since_beat;     // cycles since the last beat, saturating
    reg         last_gap2;
    reg  [1:0]  since_masked;
    reg  [2:0]  capture_hold;
    reg  [8:0]  fill_count;
    reg         drain_seen;
    reg         mvxs_seen;

    // START OF A PASS
    // A block pass starts one cycle before an even cycle, since its windows
    // begin on even cycles (T(w)) and its first reads come one cycle (UNZIP)
    // or 2*nf + 1 cycles (ZIP) before them.
    wire gap_ok = (since_beat >= (last_gap2 ? 2'd2 : 2'd1));
    wire reads_ok = sb_reads_ok;
    wire parity_ok = (pass_kind == KIND_BLOCK) ? parity : (parity == pass_first[0]);
    wire mset_ok = ~pass_mset | (since_masked == 2'd3);
    wire start = (state == ST_WAIT) & gap_ok & reads_ok & parity_ok & mset_ok;
    wire running = start | (state == ST_RUN);

    wire chain_store;
    wire chain_mvxs;
    wire chain_store_now = start ? chain_store : run_chain_store;
    wire chain_mvxs_now = start ? chain_mvxs : run_chain_mvxs;

    // STRAIGHT PASS ROWS
    wire [6:0] row_next = run_g + 7'd1;
    wire       two_rows = (run_g != pass_last);

    // A paced drain starts each pair of rows in a cycle of parity 0, and the
    // first pair of a block also waits for room in the block's buffer.
    wire       drain_go = (parity == 1'b0) & ((run_g[4:0] != 5'd0) | drain_room[run_g[6:5]]);

    reg        straight_rd;
    reg  [1:0] straight_port;
    reg  [4:0] straight_reg_base;
    reg  [6:0] straight_rd_g;
    reg        straight_fire;
    reg        straight_alt;
    reg        straight_b;
    reg        straight_old_take;
    reg  [6:0] straight_fire_g;
    reg        straight_last;

    always @* begin
        straight_rd = 1'b0;
        straight_port = PORT_A;
        straight_reg_base = pass_src;
        straight_rd_g = run_g;
        straight_fire = 1'b0;
        straight_alt = 1'b0;
        straight_b = 1'b0;
        straight_old_take = 1'b0;
        straight_fire_g = run_g;
        straight_last = 1'b0;
        case (pass_class)
            CLASS_1: begin
                straight_rd = pass_read_src | pass_read_old;
                straight_port = pass_read_old ? PORT_C : PORT_A;
                straight_reg_base = pass_read_old ? pass_old : pass_src;
                straight_fire = 1'b1;
                straight_old_take = pass_read_old;
                straight_last = ~two_rows;
                if (pass_paced) begin
                    case (run_sub[1:0])
                        2'd0: begin
                            straight_rd = drain_go;
                            straight_fire = drain_go;
                            straight_last = drain_go & ~two_rows;
                        end
                        2'd1: begin
                            straight_rd_g = row_next;
                            straight_fire_g = row_next;
                            straight_last = (row_next == pass_last);
                        end
                        default: begin
                            straight_rd = 1'b0;
                            straight_fire = 1'b0;
                            straight_last = 1'b0;
                        end
                    endcase
                end
            end
            CLASS_2_VV, CLASS_2_OLD: begin
                case (run_sub[1:0])
                    2'd0: begin
                        straight_rd = 1'b1;
                    end
                    2'd1: begin
                        straight_rd = two_rows;
                        straight_port = (pass_class == CLASS_2_VV) ? PORT_C : PORT_B;
                        straight_rd_g = row_next;
                    end
                    2'd2: begin
                        straight_rd = 1'b1;
                        straight_port = (pass_class == CLASS_2_VV) ? PORT_B : PORT_C;
                        straight_reg_base = (pass_class == CLASS_2_VV) ? pass_src2 : pass_old;
                        straight_fire = 1'b1;
                        straight_old_take = (pass_class == CLASS_2_OLD);
                        straight_last = ~two_rows;
                    end
                    default: begin
                        straight_rd = two_rows;
                        straight_port = (pass_class == CLASS_2_VV) ? PORT_B : PORT_C;
                        straight_reg_base = (pass_class == CLASS_2_VV) ? pass_src2 : pass_old;
                        straight_rd_g = row_next;
                        straight_fire = two_rows;
                        straight_alt = (pass_class == CLASS_2_VV);
                        straight_b = (pass_class == CLASS_2_OLD);
                        straight_old_take = (pass_class == CLASS_2_OLD) & two_rows;
                        straight_fire_g = row_next;
                        straight_last = (row_next == pass_last);
                    end
                endcase
            end
            default: begin
                case (run_sub)
                    3'd0: begin
                        straight_rd = 1'b1;
                    end
                    3'd2: begin
                        straight_rd = 1'b1;
                        straight_port = PORT_B;
                        straight_reg_base = pass_src2;
                    end
                    3'd4: begin
                        straight_rd = 1'b1;
                        straight_port = PORT_C;
                        straight_reg_base = pass_old;
                        straight_fire = 1'b1;
                        straight_old_take = 1'b1;
                        straight_last = ~two_rows;
                    end
                    default: begin
                        straight_rd = 1'b0;
                    end
                endcase
            end
        endcase
    end

    wire [4:0] straight_rd_reg = straight_reg_base + {2'd0, straight_rd_g[6:4]};
    wire [4:0] straight_wr_reg = pass_dst + {2'd0, straight_fire_g[6:4]};
    wire [5:0] straight_cap_entry = straight_fire_g[5:0] - pass_cap_base;


    // BLOCK PASSES
    // Every window is 2*nf actions of a leader and 2*nf of a follower, each
    // counted by its own position within the window period. The leader does
    // the first reads of a window: the lead lanes' move reads of an UNZIP, the
    // field reads of a ZIP. The follower does the last actions: the commits of
    // an UNZIP, 2*nf + 2 cycles behind, or the beats of a ZIP, 2*nf + 1 behind.
    // The side that moves slices (the leader of an UNZIP, the follower of a
    // ZIP) is the table side. The held copy of its beat serves the lanes that
    // act one cycle later (the other UNZIP sources, the ZIP lag lanes).
    reg        lead_run;
    reg  [5:0] lead_pos;
    reg  [5:0] lead_next;       // the position after lead_pos
    reg  [2:0] lead_window;
    reg        follow_run;
    reg  [5:0] follow_pos;
    reg  [5:0] follow_next;
    reg  [2:0] follow_window;
    reg  [4:0] follow_wait;
    reg  [5:0] table_next;      // table side's position one cycle on (UNZIP) or two (ZIP)
    reg  [3:0] table_next_high; // copy for the upper half of the table
    reg  [8:0] table_base;      // 16 * group register + group row 2*w*nf of the table side's window
    reg  [8:0] table_base_odd;  // the same for the window's odd block, 2*w*nf + nf

    // The word is built from the _on terms, which leave out the start of the
    // pass, and only its valid bits wait for running.
    wire block_kind = (pass_kind == KIND_BLOCK);
    wire block = running & block_kind;
    wire lead_on = block_kind & lead_run & (lead_pos <= {2'd0, pass_beats_last});
    wire lead_active = running & lead_on;
    wire lead_end = lead_active & (lead_pos[3:0] == pass_beats_last) & (lead_window == pass_window_last);
    wire follow_on = block_kind & follow_run & (follow_pos <= {2'd0, pass_beats_last});
    wire follow_active = running & follow_on;
    wire follow_last = follow_on & (follow_pos[3:0] == pass_beats_last) & (follow_window == pass_window_last);
    wire follow_end = running & follow_last;
    wire follow_old = pass_old_all | (pass_old_last & (follow_window == pass_window_last));
    wire lead_wrap = lead_run & (lead_pos == pass_period_last);
    reg  follow_wrap;           // follow_run and follow_pos at the end of the period

    // BEAT TABLE
    // The table is read ahead and its entry held in a register. For an UNZIP
    // the register holds the leader's current beat: while the pass waits it
    // holds beat 0 and the table reads beat 1, which the register takes in
    // the cycle of the start, so the late start decision only selects between
    // two entries. For a ZIP it holds the follower's next beat, and the ZIP
    // registers below turn it into the current beat's source and destination
    // roles a cycle later.
    // Each half of the table has its own copies of its inputs, which reach
    // most of its product terms.
    reg         table_zip;
    reg  [2:0]  table_nf;
    reg         table_zip_high;
    reg  [2:0]  table_nf_high;

    always @(posedge clk) begin
        if (plan_now) begin
            table_zip <= plan_zip;
            table_nf <= op_nf;
            table_zip_high <= plan_zip;
            table_nf_high <= op_nf;
        end
    end

    wire        table_ahead = table_zip | (state == ST_RUN);
    wire        table_odd = pass_zip ? follow_pos[0] : lead_pos[0];
    wire        table_window_odd = pass_zip ? follow_window[0] : lead_window[0];
    wire        table_on = pass_zip ? follow_on : lead_on;
    wire        table_active = running & table_on;

    wire [3:0]  ahead_block;
    wire [3:0]  first_block;
    wire [19:0] first_slice;
    wire [3:0]  table_shifted;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [3:0]  ahead_block_high;
    wire [19:0] ahead_slice_low;
    wire [19:0] ahead_slice_high;
    wire [3:0]  ahead_shifted;
    wire [3:0]  ahead_shifted_high;
    wire        ahead_rotated;      // the column selects carry rotated beats as well
    wire        ahead_rotated_high;
    wire        first_rotated;
    /* verilator lint_on UNUSEDSIGNAL */

    vpu_block_table u_block_table (
        .zip     (table_zip),
        .nf_code (table_nf),
        .beat    (table_ahead ? table_next[3:0] : 4'd1),
        .block   (ahead_block),
        .slice   (ahead_slice_low),
        .shifted (ahead_shifted),
        .rotated (ahead_rotated)
    );

    vpu_block_table u_block_table_high (
        .zip     (table_zip_high),
        .nf_code (table_nf_high),
        .beat    (table_ahead ? table_next_high : 4'd1),
        .block   (ahead_block_high),
        .slice   (ahead_slice_high),
        .shifted (ahead_shifted_high),
        .rotated (ahead_rotated_high)
    );

    vpu_block_table u_block_first (
        .zip     (plan_zip),
        .nf_code (op_nf),
        .beat    (4'd0),
        .block   (first_block),
        .slice   (first_slice),
        .shifted (table_shifted),
        .rotated (first_rotated)
    );

    reg  [3:0]  table_block;
    reg  [19:0] table_slice;

    always @(posedge clk) begin
        if (~plan_now & (table_zip | running)) begin
            table_block <= ahead_block;
            table_slice <= {ahead_slice_high[19:10], ahead_slice_low[9:0]};
        end
        else begin
            table_block <= first_block;
            table_slice <= first_slice;
        end
    end

    // ZIP BEAT
    // Source lane x sends block slice u = t - x*nf of block b; destination
    // lane y takes the slice whose t mod 4 is y. Its row is taken from the
    // window that the follower is in by the next cycle.
    reg  [3:0]  zip_src_block;
    reg         zip_first;          // lane 0 sends block slice 0 of block 0 to itself

    always @(posedge clk) begin
        zip_src_block <= table_block;
        zip_first <= ~table_block[0] & (table_slice[4:0] == 5'd0);
    end

    function automatic [1:0] encode;
        /* verilator lint_off UNUSEDSIGNAL */
        input [3:0] one_hot;        // lane 0 encodes as 0
        /* verilator lint_on UNUSEDSIGNAL */
        begin
            encode = {one_hot[3] | one_hot[2], one_hot[3] | one_hot[1]};
        end
    endfunction

    wire [4:0]  nf_once = {1'b0, pass_nf_count};
    wire [4:0]  nf_twice = {pass_nf_count, 1'b0};
    wire [11:0] lane_offset = {pass_nf_thrice[2:0], nf_twice[2:0], nf_once[2:0], 3'd0};   // x*nf, low bits
    wire [19:0] zip_offset = {pass_nf_thrice, nf_twice, nf_once, 5'd0};                  // by {window ends, block}

    // HELD BEAT
    reg        held_active;
    reg        held_end;
    reg        held_busy;
    reg        held_odd;
    reg        held_window_odd;
    reg        held_old;
    reg  [3:0] held_block;

    always @(posedge clk) begin
        if (!rst_n) begin
            held_active <= 1'b0;
            held_end <= 1'b0;
            held_busy <= 1'b0;
        end
        else begin
            held_active <= table_active;
            held_end <= pass_zip & follow_end;
            held_busy <= block & ~pass_zip & lead_run;
        end
    end

    always @(posedge clk) begin
        held_odd <= table_odd;
        held_window_odd <= table_window_odd;
        held_old <= follow_old;
        held_block <= table_block;
    end

    // COMMITS AND FIELD READS
    wire [2:0] commit_field = follow_pos[3:1];
    wire       commit_block = ~follow_pos[0];
    wire [3:0] commit_row = {follow_window, commit_block};
    wire [2:0] field_field = lead_pos[3:1];
    wire       field_block = ~lead_pos[0];
    wire [3:0] field_row = {lead_window, field_block};

    // LANE ROLES
    wire [3:0]  block_rd_valid;
    wire [19:0] block_rd_reg;
    wire [15:0] block_rd_row;
    wire [7:0]  block_rd_port;
    wire [3:0]  block_fire;
    wire [11:0] block_sh_field;
    wire [15:0] block_fire_row;
    wire [3:0]  block_old_take;
    wire [3:0]  block_bk_wr;
    wire [7:0]  block_bk_wr_slot;
    wire [11:0] block_bk_wr_idx;
    wire [7:0]  block_bk_rd_slot;
    wire [11:0] block_bk_rd_idx;
    wire [3:0]  block_wr_valid;
    wire [19:0] block_wr_reg;
    wire [15:0] block_wr_row;
    wire [43:0] block_wr_hi;
    wire [3:0]  block_wr_old;
    wire [7:0]  block_select;
    wire [3:0]  block_wr_lag;
    wire [7:0]  held_dest_all;
    wire [11:0] held_entry_all;

    genvar l;
    generate
        for (l = 0; l < 4; l = l + 1) begin : g_lane
            localparam [1:0] LANE = l;

            // Each lane has its own copy of the direction, which every select
            // below waits for.
            reg lane_zip;
            reg lane_shifted;
            reg use_held;       // the lane acts a cycle after the table side's beat

            always @(posedge clk) begin
                if (plan_now) begin
                    lane_zip <= plan_zip;
                    lane_shifted <= table_shifted[l];
                    use_held <= plan_zip ? table_shifted[l] : ~table_shifted[l];
                end
            end

            // ZIP destination l and source l, for the next cycle
            wire [3:0] zip_from = {table_slice[16:15] == LANE, table_slice[11:10] == LANE,
                                   table_slice[6:5] == LANE, table_slice[1:0] == LANE};
            wire [2:0] zip_group = ({3{zip_from[0]}} & table_slice[4:2]) | ({3{zip_from[1]}} & table_slice[9:7])
                                 | ({3{zip_from[2]}} & table_slice[14:12]) | ({3{zip_from[3]}} & table_slice[19:17]);
            wire       zip_block = |(zip_from & table_block);
            wire [4:0] zip_step = zip_offset[5*{follow_wrap, zip_block} +: 5];

            reg [8:0] zip_dst_row;
            reg [1:0] zip_dst_from;
            reg [2:0] zip_src_entry;

            always @(posedge clk) begin
                zip_dst_row <= table_base + {4'd0, zip_step} + {6'd0, zip_group};
                zip_dst_from <= encode(zip_from);
                zip_src_entry <= table_slice[5*l +: 3] - lane_offset[3*l +: 3];
            end

            // UNZIP source l: destination lane s / nf and entry s mod nf
            wire [4:0] slice = table_slice[5*l +: 5];
            wire [1:0] unzip_dest = (slice >= pass_nf_thrice) ? 2'd3 : (slice >= nf_twice) ? 2'd2 : (slice >= nf_once) ? 2'd1 : 2'd0;
            wire [2:0] unzip_entry = slice[2:0] - lane_offset[3*unzip_dest +: 3];

            // Group row of the slice: the source row of an UNZIP move, the
            // destination row of a ZIP beat.
            wire [8:0] unzip_row = (table_block[l] ? table_base_odd : table_base) + {6'd0, slice[4:2]};
            wire [8:0] move_row = lane_zip ? zip_dst_row : unzip_row;

            reg [8:0] held_row;
            reg [2:0] held_entry;
            reg [1:0] held_dest;

            always @(posedge clk) begin
                held_row <= move_row;
                held_entry <= unzip_entry;
                held_dest <= unzip_dest;
            end

            assign held_dest_all[2*l +: 2] = held_dest;
            assign held_entry_all[3*l +: 3] = held_entry;

            // UNZIP destination l: the held source that sends to it
            wire [3:0] held_from = {held_dest_all[7:6] == LANE, held_dest_all[5:4] == LANE,
                                    held_dest_all[3:2] == LANE, held_dest_all[1:0] == LANE};
            wire [2:0] held_from_entry = ({3{held_from[0]}} & held_entry_all[2:0]) | ({3{held_from[1]}} & held_entry_all[5:3])
                                       | ({3{held_from[2]}} & held_entry_all[8:6]) | ({3{held_from[3]}} & held_entry_all[11:9]);

            // Lead lanes read one cycle before the beat and lag lanes write one
            // cycle after it, so the others take the held copy.
            wire [8:0] zip_row = use_held ? held_row : zip_dst_row;
            wire [8:0] unzip_read_row = use_held ? held_row : unzip_row;
            wire       row_active = use_held ? held_active : table_on;
            wire       row_odd = use_held ? held_odd : table_odd;
            wire       row_old = use_held ? held_old : follow_old;

            wire [10:0] zip_hi = (zip_row[8:4] == pass_last_reg) ? pass_last_hi : pass_hi;

            wire zip_body = ({zip_row, LANE} <= pass_slices_last);
            wire commit_body = ({commit_row, LANE} <= pass_slices_last[5:0]);
            wire zip_write = lane_zip & row_active & zip_body;
            wire commit_write = ~lane_zip & follow_on & commit_body;
            wire old_read = (zip_write & row_old) | (commit_write & follow_old);

            // A lane's reads in one word are either the pass's own (field reads,
            // moves) or old values, so the selects need no body test.
            wire       own_read = lane_zip ? lead_on : row_active;
            wire [4:0] wr_reg = lane_zip ? zip_row[8:4] : pass_dst + {2'd0, commit_field};
            wire [3:0] wr_row = lane_zip ? zip_row[3:0] : commit_row;

            assign block_rd_valid[l] = own_read | old_read;
            assign block_rd_reg[5*l +: 5] = ~own_read ? wr_reg : lane_zip ? pass_src + {2'd0, field_field} : unzip_read_row[8:4];
            assign block_rd_row[4*l +: 4] = ~own_read ? wr_row : lane_zip ? field_row : unzip_read_row[3:0];
            assign block_rd_port[2*l +: 2] = ~own_read ? PORT_C : (~lane_zip & row_odd) ? PORT_B : PORT_A;

            assign block_fire[l] = lane_zip ? follow_on : held_active;
            assign block_sh_field[3*l +: 3] = lane_zip ? zip_src_entry : held_entry;
            assign block_fire_row[4*l +: 4] = ~lane_zip ? held_row[3:0] : follow_on ? {follow_window, zip_src_block[l]} : field_row;
            assign block_old_take[l] = old_read;

            assign block_bk_wr[l] = lane_zip ? lead_on : held_active;
            assign block_bk_wr_slot[2*l +: 2] = lane_zip ? {lead_window[0], field_block} : {held_window_odd, |(held_from & held_block)};
            assign block_bk_wr_idx[3*l +: 3] = lane_zip ? field_field : held_from_entry;
            assign block_bk_rd_slot[2*l +: 2] = {follow_window[0], lane_zip ? zip_src_block[l] : commit_block};
            assign block_bk_rd_idx[3*l +: 3] = lane_zip ? zip_src_entry : commit_field;

            assign block_wr_valid[l] = zip_write | commit_write;
            assign block_wr_reg[5*l +: 5] = wr_reg;
            assign block_wr_row[4*l +: 4] = wr_row;
            assign block_wr_hi[11*l +: 11] = lane_zip ? zip_hi : pass_hi;
            assign block_wr_old[l] = lane_zip ? row_old : follow_old;

            assign block_wr_lag[l] = lane_zip & lane_shifted;
            assign block_select[2*l +: 2] = lane_zip ? zip_dst_from : encode(held_from);
        end
    endgenerate

    wire block_shift = pass_zip ? follow_on : held_active;
    wire block_busy = pass_zip ? follow_run : held_busy;
    wire block_last = pass_zip ? held_end : follow_last;

    // The probe marks an UNZIP's first beat, whose buffer writes take the
    // write side, and the beat of a ZIP in which lane 0 sends block slice 0
    // of block 0 to itself: lane 0 never lags and that slice always holds
    // element 0.
    wire block_mark = pass_zip ? (follow_on & zip_first) : held_active;
    wire [3:0] block_probe_wr = pass_zip ? 4'b0001 : 4'b1111;

    // BEAT
    reg  [3:0]  next_rd_valid;
    reg  [19:0] next_rd_reg;
    reg  [15:0] next_rd_row;
    reg  [7:0]  next_rd_port;
    reg  [3:0]  next_fire;
    reg  [2:0]  next_fire_mode;
    reg         next_fire_alt;
    reg         next_fire_b;
    reg  [15:0] next_fire_row;
    reg  [11:0] next_sh_field;
    reg  [3:0]  next_old_take;
    reg  [15:0] next_old_row;
    reg  [3:0]  next_bk_wr;
    reg  [7:0]  next_bk_wr_slot;
    reg  [11:0] next_bk_wr_idx;
    reg  [3:0]  next_bk_rd;
    reg  [7:0]  next_bk_rd_slot;
    reg  [11:0] next_bk_rd_idx;
    reg  [3:0]  next_wr_valid;
    reg  [3:0]  next_wr_old;
    reg         next_wr_bk;
    reg  [3:0]  next_wr_lag;
    reg  [19:0] next_wr_reg;
    reg  [15:0] next_wr_row;
    reg  [43:0] next_wr_hi;
    reg  [3:0]  next_probe_wr;     // lanes whose write side of the beat marks the probe
    reg         next_shift;
    reg  [3:0]  next_step;
    reg  [7:0]  next_select;
    reg         next_busy;
    reg         next_capture;
    reg         next_capture_odd;
    reg  [5:0]  next_capture_entry;
    reg         next_mvxs;
    reg         next_fill;
    reg         next_last;
    reg         next_beat;         // the control word's data fields load in this cycle

    // The transpose sees fill_read two cycles after the decision, so its
    // load_beat_ready can still count beats that are already taken. The fill
    // therefore keeps its own count against load_received, with the staging
    // buffer rule that the reader never enters the writer's buffer before the
    // last beat.
    wire fill_room = (fill_count < load_received) & ((fill_count[8:6] < load_received[8:6]) | load_received_all);
    wire fill_go = (state == ST_FILL) & gap_ok & load_beat_ready & fill_room;

    wire [1:0] lane_step = pass_amount[5:4];
    wire [7:0] rotate_select = {2'd3 - lane_step, 2'd2 - lane_step, 2'd1 - lane_step, 2'd0 - lane_step};

    always @* begin
        next_rd_valid = 4'd0;
        next_rd_reg = 20'd0;
        next_rd_row = 16'd0;
        next_rd_port = {4{PORT_A}};
        next_fire = 4'd0;
        next_fire_mode = pass_mode;
        next_fire_alt = 1'b0;
        next_fire_b = 1'b0;
        next_fire_row = 16'd0;
        next_sh_field = 12'd0;
        next_old_take = 4'd0;
        next_old_row = 16'd0;
        next_bk_wr = 4'd0;
        next_bk_wr_slot = 8'd0;
        next_bk_wr_idx = 12'd0;
        next_bk_rd = 4'd0;
        next_bk_rd_slot = 8'd0;
        next_bk_rd_idx = 12'd0;
        next_wr_valid = 4'd0;
        next_wr_old = {4{pass_need_old}};
        next_wr_bk = 1'b0;
        next_wr_lag = 4'd0;
        next_wr_reg = 20'd0;
        next_wr_row = 16'd0;
        next_wr_hi = {4{pass_hi}};
        next_probe_wr = 4'd0;
        next_shift = 1'b0;
        next_step = 4'd0;
        next_select = 8'd0;
        next_busy = 1'b0;
        next_capture = 1'b0;
        next_capture_odd = 1'b0;
        next_capture_entry = 6'd0;
        next_mvxs = 1'b0;
        next_fill = 1'b0;
        next_last = 1'b0;
        next_beat = 1'b0;

        // Data fields are built whenever a pass waits or runs, so that they
        // do not wait for the start decision; valid bits are gated by running.
        if (state == ST_FILL) begin
            next_beat = 1'b1;
            next_fill = fill_go;
            next_wr_valid = ~fill_go ? 4'd0 : fill_count[0] ? 4'b1100 : 4'b0011;
            next_wr_old = 4'd0;
            next_wr_reg = {4{op_vt + {1'b0, fill_count[8:5]}}};
            next_wr_row = {4{fill_count[4:1]}};
        end
        else if (pass_kind == KIND_STRAIGHT) begin
            next_beat = (state == ST_WAIT) | (state == ST_RUN);
            next_rd_valid = (running & straight_rd) ? pass_lanes : 4'd0;
            next_rd_reg = {4{straight_rd_reg}};
            next_rd_row = {4{straight_rd_g[3:0]}};
            next_rd_port = {4{straight_port}};
            next_fire = (running & straight_fire) ? pass_lanes : 4'd0;
            next_fire_alt = straight_alt;
            next_fire_b = straight_b;
            next_fire_row = {4{straight_fire_g[3:0]}};
            next_old_take = (running & straight_old_take) ? pass_lanes : 4'd0;
            next_old_row = {4{straight_fire_g[3:0]}};
            next_wr_valid = (running & straight_fire & pass_wr) ? pass_lanes : 4'd0;
            next_wr_reg = {4{straight_wr_reg}};
            next_wr_row = {4{straight_fire_g[3:0]}};
            next_probe_wr = (straight_fire & pass_wr) ? pass_lanes : 4'd0;
            next_shift = running & straight_fire & pass_shift;
            next_step = pass_amount[3:0];
            next_select = rotate_select;
            next_busy = running & ((straight_fire & pass_shift) | run_busy_on);
            next_capture = running & straight_fire & (pass_cap | chain_store_now) & ~(pass_paced & straight_fire_g[0]);
            next_capture_odd = running & straight_fire & pass_paced & straight_fire_g[0];
            next_capture_entry = straight_cap_entry;
            next_mvxs = running & straight_fire & (pass_mvxs | chain_mvxs_now) & (straight_fire_g == 7'd0);
            next_last = running & straight_last;
        end
        else begin
            next_beat = (state == ST_WAIT) | (state == ST_RUN);
            next_rd_valid = running ? block_rd_valid : 4'd0;
            next_rd_reg = block_rd_reg;
            next_rd_row = block_rd_row;
            next_rd_port = block_rd_port;
            next_fire = running ? block_fire : 4'd0;
            next_fire_b = ~pass_zip & held_odd;
            next_fire_row = block_fire_row;
            next_sh_field = block_sh_field;
            next_old_take = running ? block_old_take : 4'd0;
            next_old_row = block_wr_row;
            next_bk_wr = running ? block_bk_wr : 4'd0;
            next_bk_wr_slot = block_bk_wr_slot;
            next_bk_wr_idx = block_bk_wr_idx;
            next_bk_rd = {4{follow_active}};
            next_bk_rd_slot = block_bk_rd_slot;
            next_bk_rd_idx = block_bk_rd_idx;
            next_wr_valid = running ? block_wr_valid : 4'd0;
            next_wr_old = block_wr_old;
            next_wr_bk = ~pass_zip;
            next_wr_lag = block_wr_lag;
            next_wr_reg = block_wr_reg;
            next_wr_row = block_wr_row;
            next_wr_hi = block_wr_hi;
            next_probe_wr = block_probe_wr;
            next_shift = running & block_shift;
            next_select = block_select;
            next_busy = running & block_busy;
            next_last = running & block_last;
        end
    end

    // Probes mark the first beat of a pass in which a lane fires and, for a
    // pass that writes, a destination takes the beat: its write register in
    // a straight pass or a ZIP, its transpose buffer in an UNZIP.
    wire mark = (next_fire != 4'd0) & run_probe_pending & pass_shift & (block_kind ? block_mark : 1'b1);

    // The scoreboard takes commits from the control word register, a cycle
    // after the decision, to keep the beat arithmetic off its path, and
    // counts the register busy from that cycle on.
    assign sb_commit_valid = ctl_wr_commit ? ctl_wr_valid : 4'd0;
    assign sb_commit_reg = ctl_wr_reg;
    assign sb_writer_start = (start & pass_wr) | (fill_go & (fill_count == 9'd0));
    assign sb_writer_class = (fill_go | (pass_kind == KIND_BLOCK)) ? 2'd3
                           : (pass_class == CLASS_1) ? 2'd0 : (pass_class == CLASS_3) ? 2'd2 : 2'd1;
    assign sb_writer_reg = pass_dst;
    assign sb_writer_first = pass_first[3:0];
    assign sb_writer_last = pass_last[3:0];
    assign sb_read_mask = pass_read_mask;
    assign sb_start = start;

    // PLANNED PASS, FOR THE SCOREBOARD
    // Its reads on the straight schedule: the first operand, or the old value
    // of a SPLAT, from cycle 0, the second operand or the old value of class
    // 2 from cycle 2, and the old value of class 3 from cycle 4.
    wire       plan_alu_vv = (op_code == OP_ALU_VV);
    wire       plan_splat = (op_code == OP_SPLAT);
    wire       plan_whole = (op_code == OP_MSET) | (op_code == OP_MVXS) | store_drain | load_second;
    wire       plan_old_class = decoded_needs_old & ((op_code == OP_MOVE) | (op_code == OP_ROTATE) | (op_code == OP_ALU_VX)
                              | (op_code == OP_ZIP) | (op_code == OP_UNZIP) | load_second);

    assign sb_plan = plan_now;
    assign sb_plan_straight = ~plan_unzip & ~plan_zip & ~store_paced;
    assign sb_plan_class = plan_alu_vv ? (decoded_needs_old ? 2'd2 : 2'd1) : plan_old_class ? 2'd1 : 2'd0;
    assign sb_plan_first = plan_whole ? 4'd0 : decoded_first_row;
    assign sb_plan_last = (op_code == OP_MSET) ? 4'd15 : (op_code == OP_MVXS) ? 4'd0
                        : store_drain ? drain_last[3:0] : decoded_last_row;
    assign sb_plan_reads = {plan_alu_vv & decoded_needs_old, plan_alu_vv | plan_old_class, ~plan_splat | decoded_needs_old};
    assign sb_plan_regs = {op_vd, plan_alu_vv ? op_vs2 : op_vd, plan_splat ? op_vd : load_second ? op_vt : op_vs1};

    // CONTROL WORD REGISTER
    always @(posedge clk) begin
        if (!rst_n) begin
            ctl_rd_valid <= 4'd0;
            ctl_fire <= 4'd0;
            ctl_old_take <= 4'd0;
            ctl_probe <= 4'd0;
            ctl_bk_wr <= 4'd0;
            ctl_bk_rd <= 4'd0;
            ctl_wr_valid <= 4'd0;
            ctl_wr_probe <= 4'd0;
        end
        else begin
            ctl_rd_valid <= next_rd_valid;
            ctl_fire <= next_fire;
            ctl_old_take <= next_old_take;
            ctl_probe <= mark ? next_fire : 4'd0;
            ctl_bk_wr <= next_bk_wr;
            ctl_bk_rd <= next_bk_rd;
            ctl_wr_valid <= next_wr_valid;
            ctl_wr_probe <= mark ? next_probe_wr : 4'd0;
        end
    end

    always @(posedge clk) begin
        if (next_beat) begin
            ctl_rd_reg <= next_rd_reg;
            ctl_rd_row <= next_rd_row;
            ctl_rd_port <= next_rd_port;
            ctl_fire_mode <= next_fire_mode;
            ctl_fire_alt <= next_fire_alt;
            ctl_fire_b <= next_fire_b;
            ctl_fire_vx <= pass_vx;
            ctl_fire_row <= next_fire_row;
            ctl_sh_field <= next_sh_field;
            ctl_old_row <= next_old_row;
            ctl_bk_wr_slot <= next_bk_wr_slot;
            ctl_bk_wr_idx <= next_bk_wr_idx;
            ctl_bk_rd_slot <= next_bk_rd_slot;
            ctl_bk_rd_idx <= next_bk_rd_idx;
            ctl_wr_commit <= 1'b1;
            ctl_wr_old <= next_wr_old;
            ctl_wr_bk <= next_wr_bk;
            ctl_wr_lag <= next_wr_lag;
            ctl_wr_reg <= next_wr_reg;
            ctl_wr_row <= next_wr_row;
            ctl_wr_lo <= pass_lo;
            ctl_wr_hi <= next_wr_hi;
        end
    end

    // Operation fields change only with the first beat of a pass.
    always @(posedge clk) begin
        if (start) begin
            ctl_eew <= pass_eew;
            ctl_nf <= pass_nf;
            ctl_func <= pass_func;
            ctl_masked <= pass_masked;
            ctl_scalar <= op_scalar;
            ctl_bk_zip <= pass_zip;
            ctl_bk_mask <= pass_bk_mask;
        end
    end

    // BEAT SIDE SIGNALS
    // Stage k of the line holds the beat decided k cycles earlier; C0 is
    // stage 2, C4 stage 6 and C5 stage 7.
    reg  [2:1] line_fill;
    reg  [6:1] line_shift;
    reg  [6:1] line_busy;
    reg  [7:1] line_capture;
    reg  [7:1] line_capture_odd;
    reg  [7:1] line_paced;
    reg  [7:1] line_mvxs;
    reg  [7:1] line_capture_mark;
    reg  [3:0] line_step [1:6];
    reg  [7:0] line_select [1:6];
    reg  [5:0] line_entry [1:7];

    wire next_capture_mark = mark & (chain_store_now | chain_mvxs_now);

    always @(posedge clk) begin
        if (!rst_n) begin
            line_fill <= 2'd0;
            line_shift <= 6'd0;
            line_busy <= 6'd0;
            line_capture <= 7'd0;
            line_capture_odd <= 7'd0;
            line_mvxs <= 7'd0;
            line_capture_mark <= 7'd0;
        end
        else begin
            line_fill <= {line_fill[1], next_fill};
            line_shift <= {line_shift[5:1], next_shift};
            line_busy <= {line_busy[5:1], next_busy};
            line_capture <= {line_capture[6:1], next_capture};
            line_capture_odd <= {line_capture_odd[6:1], next_capture_odd};
            line_mvxs <= {line_mvxs[6:1], next_mvxs};
            line_capture_mark <= {line_capture_mark[6:1], next_capture_mark};
        end
    end

    integer stage;

    always @(posedge clk) begin
        line_step[1] <= next_step;
        line_select[1] <= next_select;
        line_entry[1] <= next_capture_entry;
        line_paced <= {line_paced[6:1], pass_paced};
        for (stage = 2; stage <= 6; stage = stage + 1) begin
            line_step[stage] <= line_step[stage-1];
            line_select[stage] <= line_select[stage-1];
        end
        for (stage = 2; stage <= 7; stage = stage + 1)
            line_entry[stage] <= line_entry[stage-1];
    end

    assign fill_read = line_fill[2];
    assign beat_valid = line_shift[6];
    assign byte_step = line_step[6];
    assign lane_select = line_select[6];
    assign capture_valid = {line_capture_odd[7], line_capture[7]};
    assign capture_entry = line_entry[7];
    assign capture_paced = line_paced[7];
    assign mvxs_capture = line_mvxs[7];

    // COMPLETION QUEUE
    reg  [4:0] done_tag_q [0:3];
    reg  [3:0] done_wait [0:3];
    reg  [1:0] done_head;
    reg  [1:0] done_tail;
    reg  [2:0] done_count;

    reg        push_done;
    reg  [3:0] push_wait;
    reg        pass_done;          // last beat of a pass decided in the last cycle
    reg  [4:0] pass_done_tag;
    reg        decode_done;        // an operation retired in the last cycle writes nothing

    wire done_pop = (done_count != 3'd0) & (done_wait[done_head] == 4'd0);

    integer entry;

    always @(posedge clk) begin
        if (!rst_n) begin
            done_head <= 2'd0;
            done_tail <= 2'd0;
            done_count <= 3'd0;
            done_valid <= 1'b0;
            done_tag <= 5'd0;
        end
        else begin
            if (push_done)
                done_tail <= done_tail + 2'd1;
            if (done_pop)
                done_head <= done_head + 2'd1;
            done_count <= done_count + {2'd0, push_done} - {2'd0, done_pop};
            done_valid <= done_pop;
            if (done_pop)
                done_tag <= done_tag_q[done_head];
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            pass_done <= 1'b0;
            decode_done <= 1'b0;
        end
        else begin
            pass_done <= next_last & (pass_after == AFTER_DONE);
            decode_done <= retire;
        end
    end

    always @(posedge clk) begin
        if (next_last)
            pass_done_tag <= pass_tag;
    end

    always @(posedge clk) begin
        for (entry = 0; entry < 4; entry = entry + 1) begin
            if (push_done & (done_tail == entry[1:0]))
                done_wait[entry] <= push_wait;
            else if (done_wait[entry] != 4'd0)
                done_wait[entry] <= done_wait[entry] - 4'd1;
        end
        if (push_done)
            done_tag_q[done_tail] <= decode_done ? op_tag : pass_done ? pass_done_tag : pass_tag;
    end

    // OPERATION STATE MACHINE
    // The next operation is taken and decoded while the last pass of the
    // current one runs, from its first beat on, and its first pass is planned
    // in the cycle of that pass's last beat. An operation that is refused or
    // writes nothing retires only once the sequencer is idle, so that
    // completions stay in order.
    wire last_pass = running & (pass_after == AFTER_DONE);
    wire take = head_valid & (ahead == AHEAD_EMPTY) & (in_flight != 3'd4) & ((state == ST_IDLE) | last_pass);
    wire ahead_legal = ~illegal & ~nothing;
    assign retire = (((ahead == AHEAD_DECODE) & ~ahead_legal) | ((ahead == AHEAD_READY) & ahead_refused)) & (state == ST_IDLE);

    assign plan_new = (ahead == AHEAD_READY) & ~ahead_refused & ((state == ST_IDLE) | (last_pass & next_last));
    assign plan_now = (state == ST_PLAN) | plan_new;
    assign head_take = take;

    always @(posedge clk) begin
        if (!rst_n) begin
            ahead <= AHEAD_EMPTY;
            ahead_refused <= 1'b0;
            ahead_illegal <= 1'b0;
            in_flight <= 3'd0;
        end
        else begin
            in_flight <= in_flight + {2'd0, take} - {2'd0, done_pop};
            case (ahead)
                AHEAD_EMPTY: begin
                    if (take)
                        ahead <= AHEAD_DECODE;
                end
                AHEAD_DECODE: begin
                    ahead <= retire ? AHEAD_EMPTY : AHEAD_READY;
                    ahead_refused <= ~ahead_legal;
                    ahead_illegal <= illegal;
                end
                default: begin
                    if (plan_new | retire)
                        ahead <= AHEAD_EMPTY;
                end
            endcase
        end
    end

    // CHAINED CONSUMER
    // The producer's start decides the chain, and the consumer may be taken
    // in that cycle.
    wire chain_now = start & (chain_store | chain_mvxs);

    always @(posedge clk) begin
        if (!rst_n) begin
            chain_pending <= 1'b0;
            op_chained <= 1'b0;
        end
        else if (take) begin
            op_chained <= chain_pending | chain_now;
            chain_pending <= 1'b0;
        end
        else if (chain_now) begin
            chain_pending <= 1'b1;
        end
    end

    reg illegal_pulse;

    // A chained consumer can be planned in the producer's last beat, so its
    // completion waits a cycle when the producer's is pushed.
    wire drain_finish = (state == ST_DRAIN) & (drain_seen | drain_done) & ~pass_done;
    wire mvxs_finish = (state == ST_MVXS_WAIT) & (mvxs_seen | mvxs_done) & ~pass_done;

    always @* begin
        push_done = 1'b0;
        push_wait = 4'd0;
        if (decode_done) begin
            push_done = 1'b1;
        end
        if (pass_done) begin
            push_done = 1'b1;
            push_wait = DONE_AFTER_WRITE;
        end
        if (drain_finish) begin
            push_done = 1'b1;
        end
        if (mvxs_finish) begin
            push_done = 1'b1;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            state <= ST_IDLE;
            op_phase <= 2'd0;
            illegal_pulse <= 1'b0;
            load_start <= 1'b0;
            drain_start <= 1'b0;
            fill_count <= 9'd0;
        end
        else begin
            illegal_pulse <= retire & ((ahead == AHEAD_DECODE) ? illegal : ahead_illegal);
            load_start <= 1'b0;
            drain_start <= 1'b0;

            if (take)
                op_phase <= 2'd0;

            if (fill_go)
                fill_count <= fill_count + 9'd1;

            case (state)
                ST_IDLE, ST_PLAN: begin
                end

                ST_WAIT, ST_RUN: begin
                    if (running) begin
                        if (next_last) begin
                            case (pass_after)
                                AFTER_DONE: state <= ST_IDLE;
                                AFTER_PLAN: begin
                                    op_phase <= op_phase + 2'd1;
                                    state <= ST_PLAN;
                                end
                                AFTER_CAPTURE: state <= ST_CAPTURE_WAIT;
                                default: state <= ST_MVXS_WAIT;
                            endcase
                        end
                        else begin
                            state <= ST_RUN;
                        end
                    end
                end

                ST_LOAD_START: begin
                    load_start <= 1'b1;
                    fill_count <= 9'd0;
                    state <= ST_LOAD_GAP;
                end

                ST_LOAD_GAP: begin
                    state <= ST_FILL;
                end

                ST_FILL: begin
                    if (~fill_go & load_received_all & (fill_count == load_received)) begin
                        op_phase <= 2'd1;
                        state <= ST_PLAN;
                    end
                end

                ST_CAPTURE_WAIT: begin
                    if (capture_hold == 3'd0) begin
                        drain_start <= ~drain_paced;
                        state <= ST_DRAIN;
                    end
                end

                ST_DRAIN: begin
                    if (drain_finish)
                        state <= ST_IDLE;
                end

                ST_MVXS_WAIT: begin
                    if (mvxs_finish)
                        state <= ST_IDLE;
                end

                default: begin
                    state <= ST_IDLE;
                end
            endcase

            if (plan_now) begin
                if (store_paced)
                    drain_start <= 1'b1;
                if ((op_code == OP_LOAD) & (op_phase == 2'd0))
                    state <= ST_LOAD_START;
                else if ((op_code == OP_STORE) & op_chained)
                    state <= ST_CAPTURE_WAIT;
                else if ((op_code == OP_MVXS) & op_chained)
                    state <= ST_MVXS_WAIT;
                else
                    state <= ST_WAIT;
            end
        end
    end

    // OPERATION REGISTERS
    always @(posedge clk) begin
        if (take) begin
            op_code <= head_op[3:0];
            op_func <= head_op[7:4];
            op_eew <= head_op[9:8];
            op_vd <= head_op[14:10];
            op_vs1 <= head_op[19:15];
            op_vs2 <= head_op[24:20];
            op_vt <= head_op[29:25];
            op_nf <= head_op[32:30];
            op_vm <= head_op[33];
            op_ta <= head_op[34];
            op_ma <= head_op[35];
            op_vl <= head_op[46:36];
            op_vstart <= head_op[57:47];
            op_amount <= head_op[63:58];
            op_tag <= head_op[68:64];
            op_scalar <= head_scalar;
        end
    end

    always @(posedge clk) begin
        if (ahead == AHEAD_DECODE) begin
            decoded_elements <= field_elements;
            decoded_bytes <= field_elements << op_eew;
            decoded_first_row <= first_row;
            decoded_last_row <= last_row;
            decoded_needs_old <= needs_old;
            decoded_new_bytes <= op_ta ? ({4'd0, last_row, 6'd0} + 14'd64) : ({3'd0, op_vl} << op_eew);
            decoded_field_last <= field_bytes_less[9:4];
            decoded_field_part <= (field_bytes_less[3:0] != 4'hf);
        end
    end

    // PASS PLAN
    always @(posedge clk) begin
        if (plan_now) begin
            pass_tag <= op_tag;
            pass_kind <= KIND_STRAIGHT;
            pass_class <= CLASS_1;
            pass_src <= op_vs1;
            pass_src2 <= op_vs2;
            pass_dst <= op_vd;
            pass_old <= op_vd;
            pass_first <= {3'd0, decoded_first_row};
            pass_last <= {3'd0, decoded_last_row};
            pass_read_src <= 1'b1;
            pass_read_old <= 1'b0;
            pass_mode <= MODE_PASS;
            pass_vx <= 1'b0;
            pass_wr <= 1'b1;
            pass_shift <= 1'b1;
            pass_amount <= 6'd0;
            pass_lanes <= 4'hf;
            pass_cap <= 1'b0;
            pass_cap_base <= 6'd0;
            pass_paced <= 1'b0;
            pass_mvxs <= 1'b0;
            pass_need_old <= plan_old;
            pass_lo <= op_vstart;
            pass_hi <= op_vl;
            pass_eew <= op_eew;
            pass_nf <= op_nf;
            pass_func <= op_func;
            pass_masked <= masked_policy;
            pass_read_mask <= 32'd1 << op_vs1;
            pass_gap2 <= 1'b0;
            pass_after <= AFTER_DONE;
            pass_mset <= 1'b0;
            pass_producer <= 1'b0;
            pass_new_bytes <= decoded_new_bytes;
            pass_zip <= 1'b0;
            pass_bk_mask <= 1'b0;
            pass_old_all <= 1'b0;
            pass_old_last <= 1'b0;
            pass_window_last <= decoded_last_row[3:1];
            pass_beats_last <= {op_nf, 1'b1};
            pass_period_last <= {2'd0, op_nf, 1'b1};
            pass_slices_last <= plan_zip ? ({block_dst, 6'd0} + {2'd0, bytes_less[12:4]}) : {5'd0, decoded_field_last};
            pass_nf_count <= nf_count;
            pass_nf_thrice <= {1'b0, nf_count} + {nf_count, 1'b0};
            pass_last_reg <= block_dst + {2'd0, zip_last_reg};
            pass_last_hi <= zip_last_hi;

            case (op_code)
                OP_MOVE, OP_ROTATE, OP_ALU_VX: begin
                    pass_class <= decoded_needs_old ? CLASS_2_OLD : CLASS_1;
                    pass_mode <= (op_code == OP_ALU_VX) ? MODE_ALU : MODE_PASS;
                    pass_vx <= (op_code == OP_ALU_VX);
                    pass_amount <= (op_code == OP_ROTATE) ? ({op_amount} << op_eew) : 6'd0;
                    pass_read_mask <= (32'd1 << op_vs1) | (decoded_needs_old ? (32'd1 << op_vd) : 32'd0);
                    pass_producer <= op_vm & (op_vstart == 11'd0);
                end
                OP_ZIP, OP_UNZIP: begin
                    pass_class <= decoded_needs_old ? CLASS_2_OLD : CLASS_1;
                    pass_read_mask <= (32'd1 << op_vs1) | (decoded_needs_old ? (32'd1 << op_vd) : 32'd0);
                end
                OP_ALU_VV: begin
                    pass_class <= decoded_needs_old ? CLASS_3 : CLASS_2_VV;
                    pass_mode <= MODE_ALU;
                    pass_read_mask <= (32'd1 << op_vs1) | (32'd1 << op_vs2) | (decoded_needs_old ? (32'd1 << op_vd) : 32'd0);
                    pass_producer <= op_vm & (op_vstart == 11'd0);
                end
                OP_SPLAT: begin
                    pass_read_src <= 1'b0;
                    pass_read_old <= decoded_needs_old;
                    pass_mode <= MODE_ALU;
                    pass_vx <= 1'b1;
                    pass_func <= FUNC_MOVE_B;
                    pass_read_mask <= decoded_needs_old ? (32'd1 << op_vd) : 32'd0;
                    pass_producer <= op_vm & (op_vstart == 11'd0);
                end
                OP_MSET: begin
                    pass_first <= 7'd0;
                    pass_last <= 7'd15;
                    pass_mode <= MODE_MASK;
                    pass_wr <= 1'b0;
                    pass_shift <= 1'b0;
                    pass_need_old <= 1'b0;
                    pass_masked <= 1'b0;
                    pass_mset <= 1'b1;
                end
                OP_MVXS: begin
                    pass_first <= 7'd0;
                    pass_last <= 7'd0;
                    pass_lanes <= 4'b0001;
                    pass_wr <= 1'b0;
                    pass_mvxs <= 1'b1;
                    pass_need_old <= 1'b0;
                    pass_masked <= 1'b0;
                    pass_after <= AFTER_MVXS;
                end
                default: begin
                end
            endcase

            if (load_second & ~plan_unzip) begin
                pass_class <= decoded_needs_old ? CLASS_2_OLD : CLASS_1;
                pass_src <= op_vt;
                pass_first <= 7'd0;
                pass_read_mask <= group_mask(op_vt, op_nf) | (decoded_needs_old ? (32'd1 << op_vd) : 32'd0);
            end

            // An UNZIP applies the mask in its commits' merges. A ZIP applies
            // it in the source lanes' unpack, so its merges get no masked flag.
            if (plan_unzip | plan_zip) begin
                pass_kind <= KIND_BLOCK;
                pass_zip <= plan_zip;
                pass_mode <= plan_zip ? MODE_UNPACK : MODE_PACK;
                pass_src <= block_src;
                pass_dst <= block_dst;
                pass_old <= block_dst;
                pass_lo <= 11'd0;
                pass_hi <= plan_zip ? elements : op_vl;
                pass_masked <= ~plan_zip & masked_policy;
                pass_bk_mask <= plan_zip & block_mask_old;
                pass_need_old <= 1'b0;
                pass_old_all <= block_mask_old;
                pass_old_last <= block_tail_old;
                pass_period_last <= block_mask_old ? ({1'b0, op_nf, 2'd0} + 6'd5) : {2'd0, op_nf, 1'b1};
                pass_gap2 <= 1'b1;
                pass_read_mask <= group_mask(block_src, op_nf) | ((block_mask_old | block_tail_old) ? group_mask(block_dst, op_nf) : 32'd0);
                pass_after <= store_zip ? AFTER_PLAN : AFTER_DONE;
            end

            if (store_drain) begin
                pass_src <= drain_base;
                pass_first <= 7'd0;
                pass_last <= drain_last;
                pass_wr <= 1'b0;
                pass_cap <= 1'b1;
                pass_cap_base <= 6'd0;
                pass_paced <= (op_nf != 3'd0);
                pass_need_old <= 1'b0;
                pass_masked <= 1'b0;
                pass_read_mask <= group_mask(drain_base, op_nf);
                pass_after <= AFTER_CAPTURE;
            end
        end
    end

    // RUN STATE UPDATE
    always @(posedge clk) begin
        if (plan_now) begin
            if (store_drain)
                run_g <= 7'd0;
            else if ((op_code == OP_MVXS) | (op_code == OP_MSET))
                run_g <= 7'd0;
            else
                run_g <= {3'd0, decoded_first_row};
            run_sub <= 3'd0;
            run_probe_pending <= 1'b1;
            run_busy_on <= 1'b0;
        end
        else if (running) begin
            if (start) begin
                run_chain_store <= chain_store;
                run_chain_mvxs <= chain_mvxs;
            end
            if (mark)
                run_probe_pending <= 1'b0;
            if (next_shift)
                run_busy_on <= 1'b1;
            if (next_last)
                run_busy_on <= 1'b0;

            case (pass_class)
                CLASS_1: begin
                    if (~pass_paced) begin
                        run_g <= row_next;
                    end
                    else if ((run_sub[1:0] != 2'd0) | drain_go) begin
                        run_sub <= {1'b0, run_sub[1:0] + 2'd1};
                        if (run_sub[1:0] == 2'd3)
                            run_g <= run_g + 7'd2;
                    end
                end
                CLASS_2_VV, CLASS_2_OLD: begin
                    run_sub <= {1'b0, run_sub[1:0] + 2'd1};
                    if (run_sub[1:0] == 2'd3)
                        run_g <= run_g + 7'd2;
                end
                default: begin
                    if (run_sub == 3'd4) begin
                        run_sub <= 3'd0;
                        run_g <= row_next;
                    end
                    else begin
                        run_sub <= run_sub + 3'd1;
                    end
                end
            endcase
        end
    end

    // WINDOW COUNTERS
    // The leader moves from the start on. The follower, the table position
    // and every window count and base change only in ST_RUN, away from the
    // late start decision: no window ends in the cycle of the start, and the
    // follower waits at least four cycles.
    wire [5:0] lead_after = (lead_next == pass_period_last) ? 6'd0 : lead_next + 6'd1;
    wire [5:0] follow_after = (follow_next == pass_period_last) ? 6'd0 : follow_next + 6'd1;
    wire [5:0] table_after = (table_next == pass_period_last) ? 6'd0 : table_next + 6'd1;

    always @(posedge clk) begin
        if (plan_now) begin
            lead_run <= 1'b1;
            lead_pos <= 6'd0;
            lead_next <= 6'd1;
        end
        else if (block & lead_run) begin
            if (lead_end) begin
                lead_run <= 1'b0;
            end
            else begin
                lead_pos <= lead_next;
                lead_next <= lead_after;
            end
        end
    end

    always @(posedge clk) begin
        if (plan_now) begin
            follow_run <= 1'b0;
            follow_pos <= 6'd0;
            follow_next <= 6'd0;
            follow_wrap <= 1'b0;
            follow_wait <= {1'b0, op_nf, 1'b0} + (plan_zip ? 5'd2 : 5'd3);
            table_next <= plan_zip ? 6'd0 : 6'd2;
            table_next_high <= plan_zip ? 4'd0 : 4'd2;
        end
        else if (block_kind & (state == ST_RUN)) begin
            if (follow_wait != 5'd0) begin
                follow_wait <= follow_wait - 5'd1;
                if (follow_wait == 5'd1) begin
                    follow_run <= 1'b1;
                    follow_next <= 6'd1;
                end
            end

            if (follow_run) begin
                if (follow_end) begin
                    follow_run <= 1'b0;
                    follow_wrap <= 1'b0;
                end
                else begin
                    follow_pos <= follow_next;
                    follow_next <= follow_after;
                    follow_wrap <= (follow_next == pass_period_last);
                end
            end

            // An UNZIP's table position is the leader's one cycle on, a ZIP's
            // the follower's two cycles on.
            if (~table_zip | (follow_wait == 5'd1) | follow_run) begin
                table_next <= table_after;
                table_next_high <= table_after[3:0];
            end
            else if (follow_wait == 5'd2) begin
                table_next <= 6'd1;
                table_next_high <= 4'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (plan_now) begin
            lead_window <= 3'd0;
            follow_window <= 3'd0;
            table_base <= {plan_zip ? block_dst : block_src, 4'd0};
            table_base_odd <= {plan_zip ? block_dst : block_src, 4'd0} + {5'd0, nf_count};
        end
        else if (state == ST_RUN) begin
            if (lead_wrap)
                lead_window <= lead_window + 3'd1;
            if (follow_wrap)
                follow_window <= follow_window + 3'd1;
            if (table_zip ? follow_wrap : lead_wrap) begin
                table_base <= table_base + {4'd0, pass_nf_count, 1'b0};
                table_base_odd <= table_base_odd + {4'd0, pass_nf_count, 1'b0};
            end
        end
    end

    // CHAINING
    // The consumer must be the next operation in the issue buffer when the
    // producer's pass starts, and the producer must write every byte that the
    // consumer reads, since the capture is taken before the merge.
    wire head_store_chain = (head_code == OP_STORE) & (head_nf == 3'd0) & (head_vstart == 11'd0) & head_vm
                          & (head_vs1 != head_vt) & (head_vl != 11'd0) & (head_vl <= head_elements)
                          & (head_bytes <= pass_new_bytes);
    wire head_mvxs_chain = (head_code == OP_MVXS) & (head_lead <= pass_new_bytes);
    wire head_chain = head_valid & pass_producer & (head_vs1 == pass_dst) & (pass_kind == KIND_STRAIGHT);

    assign chain_store = head_chain & head_store_chain;
    assign chain_mvxs = head_chain & head_mvxs_chain;

    always @(posedge clk) begin
        if (start)
            mvxs_eew <= chain_mvxs ? head_eew : op_eew;
    end

    // GAPS AND HOLDS
    always @(posedge clk) begin
        if (!rst_n) begin
            since_beat <= 2'd3;
            last_gap2 <= 1'b0;
            since_masked <= 2'd3;
            capture_hold <= 3'd0;
            drain_seen <= 1'b0;
            mvxs_seen <= 1'b0;
        end
        else begin
            if (running | fill_go) begin
                since_beat <= 2'd1;
                last_gap2 <= fill_go | (running & pass_gap2);
            end
            else if (since_beat != 2'd3) begin
                since_beat <= since_beat + 2'd1;
            end

            if (running & (pass_masked | pass_bk_mask))
                since_masked <= 2'd0;
            else if (since_masked != 2'd3)
                since_masked <= since_masked + 2'd1;

            if (next_capture | next_capture_odd)
                capture_hold <= CAPTURE_HOLD;
            else if (capture_hold != 3'd0)
                capture_hold <= capture_hold - 3'd1;

            if (((state == ST_CAPTURE_WAIT) & (capture_hold == 3'd0) & ~drain_paced) | (plan_now & store_paced))
                drain_seen <= 1'b0;
            else if (drain_done)
                drain_seen <= 1'b1;

            if (mvxs_finish)
                mvxs_seen <= 1'b0;
            else if (mvxs_done)
                mvxs_seen <= 1'b1;
        end
    end

    // TRANSFER PARAMETERS
    always @(posedge clk) begin
        if (state == ST_LOAD_START)
            load_beats <= bytes_less[13:5] + 9'd1;
        if (plan_now & (op_code == OP_STORE)) begin
            drain_beats <= bytes_less[13:5] + 9'd1;
            drain_last_bytes <= {1'b0, bytes_less[4:0]} + 6'd1;
            drain_paced <= store_paced;
        end
    end

    // COUNTER EVENTS
    // Commits are taken from the control word register; fills commit there too
    // and are left out.
    wire [2:0] commit_count = {2'd0, ctl_wr_valid[0]} + {2'd0, ctl_wr_valid[1]} + {2'd0, ctl_wr_valid[2]} + {2'd0, ctl_wr_valid[3]};

    reg [4:0] lane_bytes [0:3];
    reg       bytes_valid;

    function automatic [4:0] count_ones;
        input [15:0] bits;
        integer b;
        begin
            count_ones = 5'd0;
            for (b = 0; b < 16; b = b + 1)
                count_ones = count_ones + {4'd0, bits[b]};
        end
    endfunction

    integer count_lane;

    always @(posedge clk) begin
        for (count_lane = 0; count_lane < 4; count_lane = count_lane + 1)
            lane_bytes[count_lane] <= count_ones(shf_out_be[16*count_lane +: 16]);
        ev_bytes <= bytes_valid ? ({2'd0, lane_bytes[0]} + {2'd0, lane_bytes[1]} + {2'd0, lane_bytes[2]} + {2'd0, lane_bytes[3]}) : 7'd0;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            bytes_valid <= 1'b0;
            ev_op_done <= 1'b0;
            ev_beat <= 1'b0;
            ev_busy <= 1'b0;
            ev_commits <= 3'd0;
            ev_conflict <= 1'b0;
            ev_error <= 1'b0;
        end
        else begin
            bytes_valid <= shf_out_valid;
            ev_op_done <= done_pop;
            ev_beat <= line_shift[6];
            ev_busy <= line_busy[6];
            ev_commits <= (ctl_wr_commit & ~line_fill[1]) ? commit_count : 3'd0;
            ev_conflict <= |stat_conflict;
            ev_error <= illegal_pulse | load_error;
        end
    end

    assign status_busy = head_valid | (in_flight != 3'd0);

    // LATENCY PROBES
    vpu_sequencer_probe u_probe (
        .clk           (clk),
        .rst_n         (rst_n),
        .mark_valid    (mark),
        .mark_writes   (pass_wr),
        .mark_chain    (chain_store_now | chain_mvxs_now),
        .capture_mark  (line_capture_mark[7]),
        .release_valid (sb_sample_valid),
        .release_value (sb_sample_value),
        .fire_probe    (stat_fire_probe),
        .wr_probe      (stat_wr_probe),
        .rot_valid     (rot_sample_valid),
        .rot_value     (rot_sample),
        .chain_valid   (chain_sample_valid),
        .chain_value   (chain_sample)
    );

endmodule
