// Row rule of a dependent against one producer: the distance from the
// producer's first beat at which the dependent may start, so that it reads
// each row that both touch at least 6 cycles after the producer fires it.
module vpu_scoreboard_rows (
    input  wire         plan_straight,
    input  wire [1:0]   plan_class,
    input  wire [3:0]   plan_first,
    input  wire [3:0]   plan_last,
    input  wire [2:0]   plan_reads,     // streams that read the producer's register
    input  wire         producer_ok,
    input  wire [1:0]   producer_class,
    input  wire [3:0]   producer_first,
    input  wire [3:0]   producer_last,

    output wire         applies,
    output wire         overlap,
    output wire [7:0]   need,
    output wire [7:0]   read_less_fire
);

    localparam [7:0] BYPASS_DISTANCE = 8'd6;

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

    wire [7:0] stream_offset = plan_reads[0] ? 8'd0 : plan_reads[1] ? 8'd2 : 8'd4;

    wire [3:0] common_first = (plan_first > producer_first) ? plan_first : producer_first;
    wire [3:0] common_last = (plan_last < producer_last) ? plan_last : producer_last;
    wire       alternating = (producer_class == 2'd1) & (plan_class == 2'd1);
    wire [3:0] common_other = ~alternating ? common_last
                            : (common_first == common_last) ? common_first : common_first + 4'd1;

    wire [7:0] fire_first = fire_at(producer_class, common_first - producer_first);
    wire [7:0] fire_other = fire_at(producer_class, common_other - producer_first);
    wire [7:0] read_first = stream_offset + read_at(plan_class, common_first - plan_first);
    wire [7:0] read_other = stream_offset + read_at(plan_class, common_other - plan_first);

    wire [8:0] need_first = {1'b0, BYPASS_DISTANCE} + {1'b0, fire_first} - {1'b0, read_first};
    wire [8:0] need_other = {1'b0, BYPASS_DISTANCE} + {1'b0, fire_other} - {1'b0, read_other};
    wire [7:0] need_first_clip = need_first[8] ? 8'd0 : need_first[7:0];
    wire [7:0] need_other_clip = need_other[8] ? 8'd0 : need_other[7:0];
    wire       first_binds = (need_first_clip >= need_other_clip);

    assign overlap = (common_first <= common_last);
    assign applies = plan_straight & (|plan_reads) & producer_ok;
    assign need = ~overlap ? 8'd0 : first_binds ? need_first_clip : need_other_clip;
    assign read_less_fire = first_binds ? read_first - fire_first : read_other - fire_other;

endmodule
