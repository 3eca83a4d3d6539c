// Byte shuffle of one slice by pass, unzip and zip descriptors.
module lane_shuffle (
    input  wire         clk,
    input  wire         scan_en,
    input  wire [1:0]   lane_id,

    // C1 descriptor, for the bases of the beat
    input  wire         base_fire,
    input  wire [2:0]   base_field,
    input  wire [4:0]   base_slice,
    input  wire [1:0]   base_dest_lane,
    input  wire [1:0]   base_eew,
    input  wire [2:0]   base_nf,

    // C2 descriptor
    input  wire         fire,
    input  wire [2:0]   mode,
    input  wire [2:0]   field,
    input  wire [4:0]   slice,
    input  wire [1:0]   eew,
    input  wire [2:0]   nf,         // fields minus one
    input  wire [15:0]  source_mask,    // mask buffer row of the fire

    // C3 data
    input  wire [127:0] operand,
    output reg  [127:0] data,
    output wire [15:0]  byte_enable
);

    localparam MODE_PASS  = 3'd0;
    localparam MODE_ALU   = 3'd1;
    localparam MODE_UNZIP = 3'd2;
    localparam MODE_ZIP   = 3'd3;
    localparam MODE_ZIP_MASKED = 3'd5;

    // SMALL DIVIDES BY NF
    function automatic [8:0] div_nf;
        input [8:0] value;
        input [2:0] nf_code;
        begin
            case (nf_code)
                3'd0: div_nf = value;
                3'd1: div_nf = value >> 1;
                3'd2: div_nf = value / 9'd3;
                3'd3: div_nf = value >> 2;
                3'd4: div_nf = value / 9'd5;
                3'd5: div_nf = value / 9'd6;
                3'd6: div_nf = value / 9'd7;
                default: div_nf = value >> 3;
            endcase
        end
    endfunction

    function automatic [8:0] mod_nf;
        input [8:0] value;
        input [2:0] nf_code;
        begin
            case (nf_code)
                3'd0: mod_nf = 9'd0;
                3'd1: mod_nf = value & 9'd1;
                3'd2: mod_nf = value % 9'd3;
                3'd3: mod_nf = value & 9'd3;
                3'd4: mod_nf = value % 9'd5;
                3'd5: mod_nf = value % 9'd6;
                3'd6: mod_nf = value % 9'd7;
                default: mod_nf = value & 9'd7;
            endcase
        end
    endfunction

    // BEAT BASES (C1)
    // Unzip source position m = (j*L + e)*nf + f is built from j*L*nf + f and e*nf.
    // Zip destination element n = t*L + e is split once a beat and stepped per element.
    wire [3:0] base_nf_count = {1'b0, base_nf} + 4'd1;
    wire [2:0] base_shift = 3'd4 - {1'b0, base_eew};
    wire [8:0] base_zip = {4'd0, base_slice} << base_shift;

    wire base_clk;
    reg [8:0] unzip_base;
    reg [8:0] zip_base_quot;
    reg [8:0] zip_base_rem;

    vpu_clock_gate u_gate_base (
        .clk         (clk),
        .enable      (base_fire),
        .test_enable (scan_en),
        .gated_clk   (base_clk)
    );

    always @(posedge base_clk) begin
        unzip_base <= (({7'd0, base_dest_lane} << base_shift) * base_nf_count) + {6'd0, base_field};
        zip_base_quot <= div_nf(base_zip, base_nf);
        zip_base_rem <= mod_nf(base_zip, base_nf);
    end

    // DESCRIPTOR DECODE (C2)
    wire [3:0] nf_count = {1'b0, nf} + 4'd1;
    wire [2:0] elem_shift = 3'd4 - {1'b0, eew};     // log2 of the elements in a slice

    reg [3:0]  next_source [0:15];
    reg [15:0] next_enable;

    integer d;
    reg [3:0] element;
    reg [3:0] byte_in_element;
    reg [8:0] unzip_pos;
    reg [8:0] zip_step;
    reg [8:0] zip_index;
    reg [8:0] zip_rem;

    always @* begin
        for (d = 0; d < 16; d = d + 1) begin
            element = d[3:0] >> eew;
            byte_in_element = d[3:0] & ~(4'hf << eew);
            unzip_pos = unzip_base + element * nf_count;
            zip_step = {5'd0, element} + zip_base_rem;
            zip_index = zip_base_quot + div_nf(zip_step, nf);
            zip_rem = mod_nf(zip_step, nf);
            next_source[d] = d[3:0];
            next_enable[d] = 1'b0;
            case (mode)
                MODE_PASS, MODE_ALU: begin
                    next_enable[d] = 1'b1;
                end
                MODE_UNZIP: begin
                    next_source[d] = (unzip_pos[3:0] << eew) | byte_in_element;
                    next_enable[d] = (unzip_pos >> elem_shift) == {4'd0, slice};
                end
                MODE_ZIP, MODE_ZIP_MASKED: begin
                    next_source[d] = (zip_index[3:0] << eew) | byte_in_element;
                    next_enable[d] = (zip_rem == {6'd0, field}) & ((zip_index >> elem_shift) == {7'd0, lane_id});
                end
                default: begin
                    next_enable[d] = 1'b0;
                end
            endcase
        end
    end

    // DESCRIPTOR REGISTER
    wire decode_clk;

    vpu_clock_gate u_gate_decode (
        .clk         (clk),
        .enable      (fire),
        .test_enable (scan_en),
        .gated_clk   (decode_clk)
    );

    reg [3:0]  source [0:15];
    reg [15:0] enable;
    reg [15:0] source_keep;         // mask bits by source byte, all ones unless masked zip

    integer r;

    always @(posedge decode_clk) begin
        for (r = 0; r < 16; r = r + 1) begin
            source[r] <= next_source[r];
        end
        enable <= next_enable;
        source_keep <= source_mask | {16{mode != MODE_ZIP_MASKED}};
    end

    // BYTE CROSSBAR (C3)
    // A masked zip takes each byte's mask bit through the same select as its data, since
    // source element i sits at the position of the mask bit of segment i.
    integer c;
    reg [15:0] kept;

    always @* begin
        for (c = 0; c < 16; c = c + 1) begin
            data[8*c +: 8] = operand[8*source[c] +: 8];
            kept[c] = source_keep[source[c]];
        end
    end

    assign byte_enable = enable & kept;

endmodule
