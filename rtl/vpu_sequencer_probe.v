// Rotate and chain latency samples from the lanes' probe pulses.
module vpu_sequencer_probe (
    input  wire        clk,
    input  wire        rst_n,

    // MARKED BEATS, IN THE CYCLE THE SEQUENCER DECIDES THEM
    input  wire        mark_valid,
    input  wire        mark_writes,     // the beat has a destination, so a write probe follows
    input  wire        mark_chain,      // a producer whose rows a chained consumer captures

    input  wire        capture_mark,    // C5 of the marked beat's capture

    // DEPENDENT RELEASED BY THE SCOREBOARD
    input  wire        release_valid,
    input  wire [7:0]  release_value,

    // LANE PROBES
    input  wire [3:0]  fire_probe,
    input  wire [3:0]  wr_probe,

    output reg         rot_valid,
    output reg  [7:0]  rot_value,
    output reg         chain_valid,
    output reg  [7:0]  chain_value
);

    reg [7:0] now;

    always @(posedge clk) begin
        if (!rst_n)
            now <= 8'd0;
        else
            now <= now + 8'd1;
    end

    wire fire_event = |fire_probe;
    wire wr_event = |wr_probe;

    // MARKS IN FLIGHT
    reg [1:0] mark_flags [0:3];     // {chain, writes}
    reg [1:0] mark_head;
    reg [1:0] mark_tail;
    reg [2:0] mark_count;

    wire mark_push = mark_valid & (mark_count != 3'd4);
    wire mark_pop = fire_event & (mark_count != 3'd0);
    wire [1:0] head_flags = mark_flags[mark_head];

    always @(posedge clk) begin
        if (!rst_n) begin
            mark_head <= 2'd0;
            mark_tail <= 2'd0;
            mark_count <= 3'd0;
        end
        else begin
            if (mark_push)
                mark_tail <= mark_tail + 2'd1;
            if (mark_pop)
                mark_head <= mark_head + 2'd1;
            mark_count <= mark_count + {2'd0, mark_push} - {2'd0, mark_pop};
        end
    end

    always @(posedge clk) begin
        if (mark_push)
            mark_flags[mark_tail] <= {mark_chain, mark_writes};
    end

    // ROTATE LATENCY
    reg [7:0] fire_time [0:3];
    reg [1:0] time_head;
    reg [1:0] time_tail;
    reg [2:0] time_count;

    wire time_push = mark_pop & head_flags[0] & (time_count != 3'd4);
    wire time_pop = wr_event & (time_count != 3'd0);

    always @(posedge clk) begin
        if (!rst_n) begin
            time_head <= 2'd0;
            time_tail <= 2'd0;
            time_count <= 3'd0;
        end
        else begin
            if (time_push)
                time_tail <= time_tail + 2'd1;
            if (time_pop)
                time_head <= time_head + 2'd1;
            time_count <= time_count + {2'd0, time_push} - {2'd0, time_pop};
        end
    end

    always @(posedge clk) begin
        if (time_push)
            fire_time[time_tail] <= now;
    end

    // CHAIN LATENCY
    // The capture register holds the row in C6. The sample is taken a cycle
    // later, so that it counts from the read register (C3) as the fire probe
    // counts from C4. A released dependent's latency comes from the
    // scoreboard, and the larger of two samples in one cycle is kept.
    reg [7:0] chain_fire;
    reg       capture_held;
    wire [7:0] capture_latency = now - chain_fire;
    reg       capture_after;

    always @(posedge clk) begin
        if (mark_pop & head_flags[1])
            chain_fire <= now;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            capture_held <= 1'b0;
            capture_after <= 1'b0;
            rot_valid <= 1'b0;
            chain_valid <= 1'b0;
        end
        else begin
            capture_held <= capture_mark;
            capture_after <= capture_held;
            rot_valid <= time_pop;
            chain_valid <= capture_after | release_valid;
        end
    end

    always @(posedge clk) begin
        if (time_pop)
            rot_value <= now - fire_time[time_head];
        if (capture_after & (~release_valid | (capture_latency > release_value)))
            chain_value <= capture_latency;
        else if (release_valid)
            chain_value <= release_value;
    end

endmodule
