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

    // LAST TWO WRITING PASSES
    // The sequencer runs one pass at a time, so every beat of a pass is
    // decided before the next pass starts, and the writes of one row land in
    // the order of their passes: a dependent needs to wait only for the last
    // write of each row that it reads. The row rule is kept against the last
    // writing pass and the one before it.
    //   A straight pass stands alone when every older write of its register
    //   still in flight at its start was to its own rows: none was in flight
    //   (clean), or the last pass wrote the same register and the rows that
    //   its writes in flight may touch (span) lie within the new pass's rows
    //   (covers). A dependent then follows its rule alone.
    //   A straight pass that does not stand alone is usable when the last
    //   pass wrote the same register and stood alone: a row that only the
    //   older pass wrote then keeps that pass's rule, and its span is the
    //   union of both passes' rows.
    //   The pass before the last is usable when it stood alone and the last
    //   pass is straight, since a straight pass writes its own register alone,
    //   and on the last pass's register only where the last is usable.
    reg  [1:0]  last_class;
    reg  [4:0]  last_reg;
    reg  [3:0]  last_first;
    reg  [3:0]  last_last;
    reg         last_alone;     // straight, and every older write in flight at its start was to its rows
    reg         last_ok;        // usable as a producer
    reg  [3:0]  span_first;     // rows of its register that its writes and older ones in flight may touch
    reg  [3:0]  span_last;
    reg  [7:0]  since_start;    // cycles since its first beat, saturating

    reg  [1:0]  prev_class;
    reg  [4:0]  prev_reg;
    reg  [3:0]  prev_first;
    reg  [3:0]  prev_last;
    reg         prev_ok;
    reg  [7:0]  since_prev;     // cycles since the first beat of the pass before the last, saturating
    reg  [31:0] cover_mask;     // registers whose writes in flight the row rule covers

    wire        writer_straight = (writer_class != 2'd3);
    wire        writer_same = (last_reg == writer_reg);
    wire        writer_clean = writer_straight & ~busy[writer_reg];
    wire        writer_covers = writer_straight & last_ok & writer_same
                              & (writer_first <= span_first) & (writer_last >= span_last);
    wire        writer_alone = writer_clean | writer_covers;
    wire        writer_ok = writer_alone | (writer_straight & last_alone & writer_same);
    wire        prev_ok_next = last_alone & writer_straight & (~writer_same | writer_ok);

    always @(posedge clk) begin
        if (!rst_n) begin
            last_class <= 2'd3;
            last_alone <= 1'b0;
            last_ok <= 1'b0;
            prev_ok <= 1'b0;
            cover_mask <= 32'd0;
            since_start <= 8'hff;
            since_prev <= 8'hff;
        end
        else if (writer_start) begin
            last_class <= writer_class;
            last_alone <= writer_alone;
            last_ok <= writer_ok;
            prev_ok <= prev_ok_next;
            cover_mask <= (writer_ok ? (32'd1 << writer_reg) : 32'd0) | (prev_ok_next ? (32'd1 << last_reg) : 32'd0);
            since_start <= 8'd1;
            since_prev <= (since_start == 8'hff) ? 8'hff : since_start + 8'd1;
        end
        else begin
            if (since_start != 8'hff)
                since_start <= since_start + 8'd1;
            if (since_prev != 8'hff)
                since_prev <= since_prev + 8'd1;
        end
    end

    always @(posedge clk) begin
        if (writer_start) begin
            last_reg <= writer_reg;
            last_first <= writer_first;
            last_last <= writer_last;
            span_first <= (~writer_alone & (span_first < writer_first)) ? span_first : writer_first;
            span_last <= (~writer_alone & (span_last > writer_last)) ? span_last : writer_last;
            prev_class <= last_class;
            prev_reg <= last_reg;
            prev_first <= last_first;
            prev_last <= last_last;
        end
    end

    // DEPENDENT PLANNED
    // The dependent's read of a row less the producer's fire of it changes
    // monotonically over the rows that both passes touch, except between two
    // class 2 passes, where it repeats every two rows. The rule is therefore
    // checked at the first common row and at the last, or, between two class
    // 2 passes, at the row after the first. It is checked against each usable
    // producer whose register the dependent reads, on the dependent's first
    // stream that reads it; a register written by any other pass keeps the
    // dependent to the register rule.
    wire [4:0] stream_reg [0:2];
    assign stream_reg[0] = plan_regs[4:0];
    assign stream_reg[1] = plan_regs[9:5];
    assign stream_reg[2] = plan_regs[14:10];

    wire        rule_last;
    wire        overlap_last;
    wire [7:0]  need_last;
    wire [7:0]  rlf_last;
    wire        rule_prev;
    wire        overlap_prev;
    wire [7:0]  need_prev;
    wire [7:0]  rlf_prev;

    vpu_scoreboard_rows u_rows_last (
        .plan_straight  (plan_straight),
        .plan_class     (plan_class),
        .plan_first     (plan_first),
        .plan_last      (plan_last),
        .plan_reads     (plan_reads & {stream_reg[2] == last_reg, stream_reg[1] == last_reg, stream_reg[0] == last_reg}),
        .producer_ok    (last_ok),
        .producer_class (last_class),
        .producer_first (last_first),
        .producer_last  (last_last),
        .applies        (rule_last),
        .overlap        (overlap_last),
        .need           (need_last),
        .read_less_fire (rlf_last)
    );

    vpu_scoreboard_rows u_rows_prev (
        .plan_straight  (plan_straight),
        .plan_class     (plan_class),
        .plan_first     (plan_first),
        .plan_last      (plan_last),
        .plan_reads     (plan_reads & {stream_reg[2] == prev_reg, stream_reg[1] == prev_reg, stream_reg[0] == prev_reg}),
        .producer_ok    (prev_ok),
        .producer_class (prev_class),
        .producer_first (prev_first),
        .producer_last  (prev_last),
        .applies        (rule_prev),
        .overlap        (overlap_prev),
        .need           (need_prev),
        .read_less_fire (rlf_prev)
    );

    reg         rows_rule;      // the row rule applies to the planned pass
    reg         measured_last;  // a release can give a latency sample against the last pass
    reg         measured_prev;  // or against the one before it
    reg  [7:0]  need_l;         // distances from each producer's first beat
    reg  [7:0]  need_p;
    reg  [7:0]  rlf_l;          // row that binds: dependent's read less producer's fire
    reg  [7:0]  rlf_p;

    always @(posedge clk) begin
        if (!rst_n) begin
            rows_rule <= 1'b0;
            measured_last <= 1'b0;
            measured_prev <= 1'b0;
        end
        else if (plan) begin
            rows_rule <= rule_last | rule_prev;
            measured_last <= rule_last & overlap_last;
            measured_prev <= rule_prev & overlap_prev;
        end
    end

    always @(posedge clk) begin
        if (plan) begin
            need_l <= rule_last ? need_last : 8'd0;
            need_p <= rule_prev ? need_prev : 8'd0;
            rlf_l <= rlf_last;
            rlf_p <= rlf_prev;
        end
    end

    // START RULES
    wire [31:0] pending = busy & read_mask;

    wire reads_clear = (pending == 32'd0);
    wire rows_clear = rows_rule & ((pending & ~cover_mask) == 32'd0) & (since_start >= need_l) & (since_prev >= need_p);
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

    wire reached = (since_start == need_l) | (since_prev == need_p);
    wire released = ((rows_clear & reached) | (reads_ok & ((busy_before & ~busy & read_mask) != 32'd0)))
                  & ~(ok_before & ~planned_before);

    // The sample is the distance at the row that binds, the closer of the
    // two producers' rows.
    wire [7:0] distance_last = since_start + rlf_l;
    wire [7:0] distance_prev = since_prev + rlf_p;
    wire       take_prev = measured_prev & (~measured_last | (distance_prev < distance_last));

    assign sample_valid = start & released & (measured_last | measured_prev);
    assign sample_value = take_prev ? distance_prev : distance_last;

endmodule
