// Register writes in flight and the start rules for dependent passes.
module vpu_scoreboard (
    input  wire         clk,
    input  wire         rst_n,

    // COMMITS OF THE BEAT DECIDED IN THE LAST CYCLE
    input  wire [3:0]   commit_valid,   // one a lane
    input  wire [19:0]  commit_reg,     // lane j at bits 5*j+4 : 5*j

    // WRITING PASS STARTING IN THIS CYCLE
    input  wire         writer_start,
    input  wire [1:0]   writer_class,   // straight class 1 to 3 as 0 to 2, 3 for a block pass or a fill
    input  wire [4:0]   writer_reg,
    input  wire [3:0]   writer_first,   // rows of its destination
    input  wire [3:0]   writer_last,

    // PASS PLANNED IN THIS CYCLE
    input  wire         plan,
    input  wire         plan_straight,  // reads its rows on the straight schedule of its class
    input  wire [1:0]   plan_class,     // class 1 to 3 as 0 to 2
    input  wire [3:0]   plan_first,
    input  wire [3:0]   plan_last,
    input  wire [2:0]   plan_reads,     // streams whose first read is at 0, 2 and 4 cycles
    input  wire [14:0]  plan_regs,      // their registers, stream k at bits 5*k+4 : 5*k

    // PASS WAITING TO START
    input  wire [31:0]  read_mask,
    input  wire         start,

    output wire         reads_ok,
    output wire         sample_valid,   // a dependent released by this rule starts
    output wire [7:0]   sample_value    // its first read's distance from the producer's fire of that row
);

    // A beat decided in cycle T reaches the write register (C7) in T+9, and a
    // read decided in T+6 reaches the banks (C1) in that cycle. Its commit
    // arrives here in T+1 and counts down from T+2, so the register reads
    // busy from T+1 to T+5.
    localparam [2:0] HOLD = 3'd4;
    localparam [7:0] BYPASS_DISTANCE = 8'd6;

    // WRITES IN FLIGHT
    reg  [2:0]  hold [0:31];
    wire [31:0] hit;
    wire [31:0] busy;
    reg  [31:0] busy_before;

    genvar v;
    generate
        for (v = 0; v < 32; v = v + 1) begin : g_reg
            assign hit[v] = (commit_valid[0] & (commit_reg[4:0] == v))
                          | (commit_valid[1] & (commit_reg[9:5] == v))
                          | (commit_valid[2] & (commit_reg[14:10] == v))
                          | (commit_valid[3] & (commit_reg[19:15] == v));

            always @(posedge clk) begin
                if (!rst_n)
                    hold[v] <= 3'd0;
                else if (hit[v])
                    hold[v] <= HOLD;
                else if (hold[v] != 3'd0)
                    hold[v] <= hold[v] - 3'd1;
            end

            assign busy[v] = hit[v] | (hold[v] != 3'd0);
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n)
            busy_before <= 32'd0;
        else
            busy_before <= busy;
    end

    // LAST WRITING PASS
    reg  [1:0]  last_class;
    reg  [4:0]  last_reg;
    reg  [3:0]  last_first;
    reg  [3:0]  last_last;
    reg         last_clean;     // no older write to its register was in flight at its start
    reg  [7:0]  since_start;    // cycles since its first beat, saturating

    wire [3:0]  writer_rows = writer_last - writer_first;

    always @(posedge clk) begin
        if (!rst_n) begin
            last_class <= 2'd3;
            since_start <= 8'hff;
        end
        else if (writer_start) begin
            last_class <= writer_class;
            since_start <= 8'd1;
        end
        else if (since_start != 8'hff) begin
            since_start <= since_start + 8'd1;
        end
    end

    always @(posedge clk) begin
        if (writer_start) begin
            last_reg <= writer_reg;
            last_first <= writer_first;
            last_last <= writer_last;
            last_clean <= ~busy[writer_reg];
        end
    end

    // SCHEDULES
    // Fire of the producer's row k after its first beat, and read of the
    // dependent's row k after its first beat on its first stream.
    function automatic [7:0] fire_at;
        input [1:0] class_code;
        input [3:0] k;
        begin
            case (class_code)
                2'd0: fire_at = {4'd0, k};
                2'd1: fire_at = 8'd2 + {3'd0, k, 1'b0} - {7'd0, k[0]};
                default: fire_at = 8'd4 + {2'd0, k, 2'd0} + {4'd0, k};
            endcase
        end
    endfunction

    function automatic [7:0] read_at;
        input [1:0] class_code;
        input [3:0] k;
        begin
            case (class_code)
                2'd0: read_at = {4'd0, k};
                2'd1: read_at = {3'd0, k, 1'b0} - {7'd0, k[0]};
                default: read_at = {2'd0, k, 2'd0} + {4'd0, k};
            endcase
        end
    endfunction

    // DEPENDENT PLANNED
    // The dependent's read of a row less the producer's fire of it changes
    // monotonically over the rows that both passes touch, except between two
    // class 2 passes, where it repeats every two rows. The rule is therefore
    // checked at the first common row and at the last, or, between two class
    // 2 passes, at the row after the first. A block pass or a fill as
    // producer, or a register that an older pass was still writing when the
    // producer started, leaves the dependent to the register rule.
    wire [4:0] stream_reg [0:2];
    assign stream_reg[0] = plan_regs[4:0];
    assign stream_reg[1] = plan_regs[9:5];
    assign stream_reg[2] = plan_regs[14:10];

    wire [2:0] reads_last = plan_reads & {stream_reg[2] == last_reg, stream_reg[1] == last_reg, stream_reg[0] == last_reg};
    wire [7:0] stream_offset = reads_last[0] ? 8'd0 : reads_last[1] ? 8'd2 : 8'd4;

    wire [3:0] common_first = (plan_first > last_first) ? plan_first : last_first;
    wire [3:0] common_last = (plan_last < last_last) ? plan_last : last_last;
    wire       overlap = (common_first <= common_last);
    wire       alternating = (last_class == 2'd1) & (plan_class == 2'd1);
    wire [3:0] common_other = ~alternating ? common_last
                            : (common_first == common_last) ? common_first : common_first + 4'd1;

    wire [7:0] fire_first = fire_at(last_class, common_first - last_first);
    wire [7:0] fire_other = fire_at(last_class, common_other - last_first);
    wire [7:0] read_first = stream_offset + read_at(plan_class, common_first - plan_first);
    wire [7:0] read_other = stream_offset + read_at(plan_class, common_other - plan_first);

    // distances that the dependent's start must keep from the producer's
    wire [8:0] need_first = {1'b0, BYPASS_DISTANCE} + {1'b0, fire_first} - {1'b0, read_first};
    wire [8:0] need_other = {1'b0, BYPASS_DISTANCE} + {1'b0, fire_other} - {1'b0, read_other};
    wire [7:0] need_first_clip = need_first[8] ? 8'd0 : need_first[7:0];
    wire [7:0] need_other_clip = need_other[8] ? 8'd0 : need_other[7:0];
    wire       first_binds = (need_first_clip >= need_other_clip);

    wire rule_applies = plan_straight & (|reads_last) & last_clean & (last_class != 2'd3);

    reg         rows_rule;      // the row rule applies to the planned pass
    reg  [7:0]  need;
    reg         measured;       // a release gives a latency sample
    reg  [7:0]  read_less_fire; // row that binds: dependent's read less producer's fire

    always @(posedge clk) begin
        if (!rst_n) begin
            rows_rule <= 1'b0;
            measured <= 1'b0;
        end
        else if (plan) begin
            rows_rule <= rule_applies;
            measured <= rule_applies & overlap;
        end
    end

    always @(posedge clk) begin
        if (plan) begin
            need <= ~overlap ? 8'd0 : first_binds ? need_first_clip : need_other_clip;
            read_less_fire <= first_binds ? read_first - fire_first : read_other - fire_other;
        end
    end

    // START RULES
    wire [31:0] last_mask = 32'd1 << last_reg;
    wire [31:0] pending = busy & read_mask;

    wire reads_clear = (pending == 32'd0);
    wire rows_clear = rows_rule & ((pending & ~last_mask) == 32'd0) & (since_start >= need);
    assign reads_ok = reads_clear | rows_clear;

    // The scoreboard releases a pass when it lets it start in the first cycle
    // that it allows: the row rule's distance is reached now, or a register
    // that it reads was written 6 cycles ago, and it did not allow the start
    // in the cycle before (other than in the cycle in which it was planned).
    reg ok_before;
    reg planned_before;

    always @(posedge clk) begin
        if (!rst_n) begin
            ok_before <= 1'b0;
            planned_before <= 1'b0;
        end
        else begin
            ok_before <= reads_ok;
            planned_before <= plan;
        end
    end

    wire released = ((rows_clear & (since_start == need)) | (reads_ok & ((busy_before & ~busy & read_mask) != 32'd0)))
                  & ~(ok_before & ~planned_before);

    assign sample_valid = start & released & measured;
    assign sample_value = since_start + read_less_fire;

endmodule
