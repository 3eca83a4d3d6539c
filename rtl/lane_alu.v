// SIMD integer ALU of one slice at 8, 16, 32 and 64-bit elements.
module lane_alu (
    input  wire [127:0] operand_a,
    input  wire [127:0] operand_b,
    input  wire [3:0]   func,
    input  wire [1:0]   eew,
    output reg  [127:0] result,
    output wire [15:0]  nonzero      // operand A element is not zero, one flag a byte
);

    localparam FUNC_ADD  = 4'd0;
    localparam FUNC_SUB  = 4'd1;
    localparam FUNC_AND  = 4'd2;
    localparam FUNC_OR   = 4'd3;
    localparam FUNC_XOR  = 4'd4;
    localparam FUNC_MINU = 4'd5;
    localparam FUNC_MIN  = 4'd6;
    localparam FUNC_MAXU = 4'd7;
    localparam FUNC_MAX  = 4'd8;
    localparam FUNC_SEQ  = 4'd9;
    localparam FUNC_SLTU = 4'd10;
    localparam FUNC_SLT  = 4'd11;
    localparam FUNC_SLL  = 4'd12;
    localparam FUNC_SRL  = 4'd13;
    localparam FUNC_SRA  = 4'd14;

    wire subtract = (func == FUNC_SUB) | ((func >= FUNC_MINU) & (func <= FUNC_SLT));

    // Byte k ends an element when its index within the element is all ones.
    reg [15:0] element_end;
    reg [2:0]  element_low;         // byte index bits inside an element
    integer k;
    integer q;
    integer e;
    integer m;
    integer y;

    always @* begin
        element_low = ~(3'b111 << eew);
        for (k = 0; k < 16; k = k + 1) begin
            element_end[k] = (k[2:0] & element_low) == element_low;
        end
    end

    // SEGMENTED ADDER
    // Each half has a separator bit above every byte. Inside an element it passes the
    // carry on, and at an element end it kills the carry (add) or sets it (subtract),
    // so its sum bit is the carry out of the element below it.
    reg  [71:0] adder_x [0:1];
    reg  [71:0] adder_y [0:1];
    wire [71:0] adder_sum [0:1];
    integer h;
    integer j;

    always @* begin
        for (h = 0; h < 2; h = h + 1) begin
            for (j = 0; j < 8; j = j + 1) begin
                adder_x[h][9*j +: 8] = operand_a[64*h + 8*j +: 8];
                adder_y[h][9*j +: 8] = subtract ? ~operand_b[64*h + 8*j +: 8] : operand_b[64*h + 8*j +: 8];
                adder_x[h][9*j + 8] = ~element_end[8*h + j] | subtract;
                adder_y[h][9*j + 8] = element_end[8*h + j] & subtract;
            end
        end
    end

    assign adder_sum[0] = adder_x[0] + adder_y[0] + {71'd0, subtract};
    assign adder_sum[1] = adder_x[1] + adder_y[1] + {71'd0, subtract};

    // ELEMENT FLAGS
    reg [127:0] sum;
    reg [15:0]  carry_out;      // a >= b unsigned, valid at element ends
    reg [15:0]  byte_equal;
    reg [15:0]  byte_nonzero;

    always @* begin
        for (q = 0; q < 16; q = q + 1) begin
            sum[8*q +: 8] = adder_sum[q/8][9*(q%8) +: 8];
            carry_out[q] = adder_sum[q/8][9*(q%8) + 8];
            byte_equal[q] = operand_a[8*q +: 8] == operand_b[8*q +: 8];
            byte_nonzero[q] = |operand_a[8*q +: 8];
        end
    end

    // Spread a flag of the element's top byte, or an AND or OR over its bytes, to every byte.
    reg [15:0] elem_geu;
    reg [15:0] elem_sign_a;
    reg [15:0] elem_sign_b;
    reg [15:0] elem_equal;
    reg [15:0] elem_nonzero;
    reg [3:0]  top;
    reg [3:0]  base;
    reg [3:0]  low_bits;
    integer n;

    always @* begin
        low_bits = ~(4'hf << eew);
        for (e = 0; e < 16; e = e + 1) begin
            top = e[3:0] | low_bits;
            base = e[3:0] & ~low_bits;
            elem_geu[e] = carry_out[top];
            elem_sign_a[e] = operand_a[{top, 3'd7}];
            elem_sign_b[e] = operand_b[{top, 3'd7}];
            elem_equal[e] = 1'b1;
            elem_nonzero[e] = 1'b0;
            for (n = 0; n < 8; n = n + 1) begin
                if (n[3:0] <= low_bits) begin
                    elem_equal[e] = elem_equal[e] & byte_equal[base | n[3:0]];
                    elem_nonzero[e] = elem_nonzero[e] | byte_nonzero[base | n[3:0]];
                end
            end
        end
    end

    wire [15:0] elem_ltu = ~elem_geu;
    wire [15:0] elem_lt = (elem_sign_a & ~elem_sign_b) | (~(elem_sign_a ^ elem_sign_b) & elem_ltu);

    assign nonzero = elem_nonzero;

    // SHIFTER
    // One right shifter serves all three shifts. A left shift reverses the bits of every
    // element on the way in and on the way out.
    function automatic [127:0] reverse_elements;
        input [127:0] value;
        input [1:0]   width_code;
        integer bit_index;
        reg [6:0] mirror;
        begin
            for (bit_index = 0; bit_index < 128; bit_index = bit_index + 1) begin
                mirror = bit_index[6:0] ^ ~(7'h7f << (3 + width_code));
                reverse_elements[bit_index] = value[mirror];
            end
        end
    endfunction

    reg [5:0]   shift_amount [0:15];
    reg [15:0]  shift_fill;
    reg [127:0] shift_stage [0:6];
    reg [3:0]   shift_base;
    reg [6:0]   bit_mask;       // bit position inside an element
    integer s;
    integer b;

    always @* begin
        bit_mask = ~(7'h7f << (3 + eew));
        for (m = 0; m < 16; m = m + 1) begin
            shift_base = m[3:0] & ~(~(4'hf << eew));
            shift_amount[m] = operand_b[{shift_base, 3'd0} +: 6] & ~(6'b111000 << eew);
            shift_fill[m] = (func == FUNC_SRA) & elem_sign_a[m];
        end
        shift_stage[0] = (func == FUNC_SLL) ? reverse_elements(operand_a, eew) : operand_a;
        for (s = 0; s < 6; s = s + 1) begin
            for (b = 0; b < 128; b = b + 1) begin
                shift_stage[s+1][b] = shift_stage[s][b];
                if (shift_amount[b/8][s]) begin
                    if ({1'b0, b[6:0] & bit_mask} + (8'd1 << s) <= {1'b0, bit_mask}) begin
                        shift_stage[s+1][b] = shift_stage[s][(b + (1 << s)) % 128];
                    end
                    else begin
                        shift_stage[s+1][b] = shift_fill[b/8];
                    end
                end
            end
        end
    end

    wire [127:0] shift_right = shift_stage[6];
    wire [127:0] shift_left = reverse_elements(shift_right, eew);

    // RESULT
    reg [127:0] flag_mask;

    always @* begin
        for (y = 0; y < 16; y = y + 1) begin
            case (func)
                FUNC_MINU: flag_mask[8*y +: 8] = {8{elem_ltu[y]}};
                FUNC_MIN:  flag_mask[8*y +: 8] = {8{elem_lt[y]}};
                FUNC_MAXU: flag_mask[8*y +: 8] = {8{~elem_ltu[y]}};
                FUNC_MAX:  flag_mask[8*y +: 8] = {8{~elem_lt[y]}};
                FUNC_SEQ:  flag_mask[8*y +: 8] = {8{elem_equal[y]}};
                FUNC_SLTU: flag_mask[8*y +: 8] = {8{elem_ltu[y]}};
                default:   flag_mask[8*y +: 8] = {8{elem_lt[y]}};
            endcase
        end
    end

    wire [127:0] selected = (flag_mask & operand_a) | (~flag_mask & operand_b);

    always @* begin
        case (func)
            FUNC_ADD:  result = sum;
            FUNC_SUB:  result = sum;
            FUNC_AND:  result = operand_a & operand_b;
            FUNC_OR:   result = operand_a | operand_b;
            FUNC_XOR:  result = operand_a ^ operand_b;
            FUNC_MINU: result = selected;
            FUNC_MIN:  result = selected;
            FUNC_MAXU: result = selected;
            FUNC_MAX:  result = selected;
            FUNC_SEQ:  result = flag_mask;
            FUNC_SLTU: result = flag_mask;
            FUNC_SLT:  result = flag_mask;
            FUNC_SLL:  result = shift_left;
            FUNC_SRL:  result = shift_right;
            FUNC_SRA:  result = shift_right;
            default:   result = operand_b;
        endcase
    end

endmodule
