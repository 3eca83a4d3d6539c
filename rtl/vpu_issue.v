// Issue port: handshake and a two-entry buffer of operations with their scalar operands.
module vpu_issue (
    input  wire         clk,
    input  wire         rst_n,          // the top's registered core reset

    // ISSUE PORT
    input  wire         issue_valid,
    output wire         issue_ready,
    input  wire [95:0]  issue_op,
    input  wire [63:0]  scalar_opnd,

    // HEAD OF THE BUFFER, TO THE SEQUENCER
    output wire         head_valid,
    output wire [95:0]  head_op,
    output wire [63:0]  head_scalar,
    input  wire         head_take
);

    reg  [1:0]   count;
    reg          ready_q;
    reg  [95:0]  op_q [0:1];
    reg  [63:0]  scalar_q [0:1];

    wire push = issue_valid & issue_ready;
    wire pop = head_take & head_valid;

    wire [1:0] count_next = count + {1'b0, push} - {1'b0, pop};

    // POINTERS AND READY
    // The ready register is gated by the reset register, so that the port is
    // low from the cycle after rst_n is sampled low.
    always @(posedge clk) begin
        if (!rst_n) begin
            count <= 2'd0;
            ready_q <= 1'b1;
        end
        else begin
            count <= count_next;
            ready_q <= (count_next != 2'd2);
        end
    end

    assign issue_ready = ready_q & rst_n;

    // ENTRIES
    // Entry 0 is the head. A push in the cycle of a pop of the only entry
    // goes straight to the head.
    always @(posedge clk) begin
        if (pop) begin
            op_q[0] <= (count == 2'd2) ? op_q[1] : issue_op;
            scalar_q[0] <= (count == 2'd2) ? scalar_q[1] : scalar_opnd;
        end
        else if (push & (count == 2'd0)) begin
            op_q[0] <= issue_op;
            scalar_q[0] <= scalar_opnd;
        end

        if (push & (count == 2'd1) & ~pop) begin
            op_q[1] <= issue_op;
            scalar_q[1] <= scalar_opnd;
        end
    end

    assign head_valid = (count != 2'd0);
    assign head_op = op_q[0];
    assign head_scalar = scalar_q[0];

endmodule
