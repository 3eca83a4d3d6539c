// Register writes in flight and the start rule for dependent passes.
module vpu_scoreboard (
    input  wire         clk,
    input  wire         rst_n,

    // COMMITS OF THE BEAT DECIDED IN THE LAST CYCLE
    input  wire [3:0]   commit_valid,   // one a lane
    input  wire [19:0]  commit_reg,     // lane j at bits 5*j+4 : 5*j

    // WRITING PASS STARTING IN THIS CYCLE
    input  wire         writer_start,
    input  wire         writer_straight,    // class 1, one row a cycle in row order
    input  wire [4:0]   writer_reg,
    input  wire [3:0]   writer_row,

    // PASS WAITING TO START
    input  wire [31:0]  read_mask,
    input  wire         reader_straight,    // class 1, one row a cycle in row order
    input  wire [4:0]   reader_reg,         // register and row of its first read
    input  wire [3:0]   reader_row,

    output wire         reads_clear,        // no write in flight to a register it reads
    output wire         follow_clear,       // may start under the 6-cycle rule
    output wire         follow_bound        // it starts at exactly that distance
);

    // A beat decided in cycle T reaches the write register (C7) in T+9, and a
    // read decided in T+6 reaches the banks (C1) in that cycle. Its commit
    // arrives here in T+1, so the count is loaded with 4 and reads 0 from
    // T+6 on.
    localparam [2:0] HOLD = 3'd4;
    localparam [2:0] FOLLOW_DISTANCE = 3'd6;

    // WRITES IN FLIGHT
    reg  [2:0]  hold [0:31];
    wire [31:0] busy;

    genvar v;
    generate
        for (v = 0; v < 32; v = v + 1) begin : g_reg
            wire hit = (commit_valid[0] & (commit_reg[4:0] == v))
                     | (commit_valid[1] & (commit_reg[9:5] == v))
                     | (commit_valid[2] & (commit_reg[14:10] == v))
                     | (commit_valid[3] & (commit_reg[19:15] == v));

            always @(posedge clk) begin
                if (!rst_n)
                    hold[v] <= 3'd0;
                else if (hit)
                    hold[v] <= HOLD;
                else if (hold[v] != 3'd0)
                    hold[v] <= hold[v] - 3'd1;
            end

            assign busy[v] = (hold[v] != 3'd0);
        end
    endgenerate

    // LAST WRITING PASS
    reg         last_straight;
    reg  [4:0]  last_reg;
    reg  [3:0]  last_row;
    reg  [2:0]  since_start;    // cycles since its first beat, saturating

    always @(posedge clk) begin
        if (!rst_n) begin
            last_straight <= 1'b0;
            since_start <= 3'd7;
        end
        else if (writer_start) begin
            last_straight <= writer_straight;
            since_start <= 3'd1;
        end
        else if (since_start != 3'd7) begin
            since_start <= since_start + 3'd1;
        end
    end

    always @(posedge clk) begin
        if (writer_start) begin
            last_reg <= writer_reg;
            last_row <= writer_row;
        end
    end

    // START RULES
    wire [31:0] last_mask = 32'd1 << last_reg;
    wire [31:0] pending = busy & read_mask;

    wire follows = last_straight & reader_straight & (reader_reg == last_reg) & (reader_row == last_row);

    assign reads_clear = (pending == 32'd0);
    assign follow_clear = follows & ((pending & ~last_mask) == 32'd0) & (since_start >= FOLLOW_DISTANCE);
    assign follow_bound = follow_clear & (since_start == FOLLOW_DISTANCE);

endmodule
