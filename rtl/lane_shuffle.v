// Byte shuffle of one slice by pass, block pack and block unpack descriptors.
module lane_shuffle (
    input  wire         clk,
    input  wire         scan_en,

    // C1 descriptor, for the source table
    input  wire         base_fire,
    input  wire [2:0]   base_mode,
    input  wire [2:0]   base_field,     // entry q (block pack) or block slice u (block unpack)
    input  wire [1:0]   base_eew,
    input  wire [2:0]   base_nf,        // fields minus one

    // C2 descriptor
    input  wire         fire,
    input  wire [2:0]   mode,
    input  wire         block_mask,     // block unpack clears the enables of masked-off segments
    input  wire [15:0]  source_mask,    // mask buffer row of the fire

    // C3 data
    input  wire [127:0] operand,
    input  wire [127:0] block_data,     // buffer read register
    output reg  [127:0] data,
    output wire [15:0]  byte_enable
);

    localparam MODE_PASS   = 3'd0;
    localparam MODE_ALU    = 3'd1;
    localparam MODE_PACK   = 3'd6;
    localparam MODE_UNPACK = 3'd7;
    localparam CODES = 512;             // {unpack, eew, nf - 1, descriptor}

    // BYTE SOURCES OF ONE CODE
    // {mask byte, data byte} for each output byte. Pack sorts entry q's elements, block
    // positions P = q*L + p, by field P mod nf, f = 0 first, and by P within a field.
    // Unpack gives element e of block slice u, with n = u*L + e, f = n mod nf and
    // i = n / nf, the sub-entry's element o(u, f) + i - i0(u, f) and the mask bit of
    // position i. n(u, f) counts field f's elements in slice u, i0(u, f) is the first and
    // o(u, f) sums n over the fields below f.
    function automatic [127:0] byte_sources;
        input integer code;
        integer unpack;
        integer width;
        integer count;
        integer nf_count;
        integer index;
        integer f;
        integer p;
        integer i;
        integer n;
        integer d;
        integer rank;
        integer element;
        /* verilator lint_off UNUSEDSIGNAL */
        integer source;
        integer mask;
        /* verilator lint_on UNUSEDSIGNAL */
        integer order [0:15];           // entry element of each packed element
        integer runs [0:7];             // n(u, f)
        integer first [0:7];            // i0(u, f)
        integer offset [0:7];           // o(u, f)
        begin
            unpack = (code >> 8) & 1;
            width = 1 << ((code >> 6) & 3);
            count = 16 / width;
            nf_count = ((code >> 3) & 7) + 1;
            index = code & 7;
            for (f = 0; f < 8; f = f + 1) begin
                runs[f] = 0;
                first[f] = 0;
                offset[f] = 0;
            end
            for (p = 0; p < 16; p = p + 1)
                order[p] = 0;

            // RUNS
            if (index < nf_count) begin
                rank = 0;
                for (f = 0; f < nf_count; f = f + 1)
                    for (p = 0; p < count; p = p + 1) begin
                        if (unpack == 0 && (index*count + p) % nf_count == f) begin
                            order[rank] = p;
                            rank = rank + 1;
                        end
                        if (unpack != 0 && (p*nf_count + f) / count == index) begin
                            if (runs[f] == 0)
                                first[f] = p;
                            runs[f] = runs[f] + 1;
                        end
                    end
                for (f = 1; f < nf_count; f = f + 1)
                    offset[f] = offset[f-1] + runs[f-1];
            end

            // SOURCES
            for (d = 0; d < 16; d = d + 1) begin
                element = d / width;
                source = element;
                mask = element;
                if (index < nf_count) begin
                    if (unpack != 0) begin
                        n = index*count + element;
                        f = n % nf_count;
                        i = n / nf_count;
                        source = offset[f] + i - first[f];
                        mask = i;
                    end
                    else
                        source = order[element];
                end
                byte_sources[8*d +: 8] = {mask[3:0] * width[3:0] + d[3:0] % width[3:0],
                                          source[3:0] * width[3:0] + d[3:0] % width[3:0]};
            end
        end
    endfunction

    // SOURCE TABLES
    // The data and mask nibbles are kept in two tables of 32,768 bits, since one
    // constant of 65,536 bits is beyond what the testbench's simulator takes.
    function automatic [64*CODES-1:0] source_table;
        input integer codes;
        input integer part;             // 0 data nibbles, 1 mask nibbles
        integer code;
        integer d;
        reg [127:0] sources;
        begin
            source_table = 0;
            for (code = 0; code < codes; code = code + 1) begin
                sources = byte_sources(code);
                for (d = 0; d < 16; d = d + 1)
                    source_table[64*code + 4*d +: 4] = sources[8*d + 4*part +: 4];
            end
        end
    endfunction

    localparam [64*CODES-1:0] DATA_TABLE = source_table(CODES, 0);
    localparam [64*CODES-1:0] MASK_TABLE = source_table(CODES, 1);

    // TABLE CODE (C2)
    // Each bit of the code feeds most of the table, so the code is held twice, once for
    // the data bytes and once for the mask bytes, to halve that fan-out.
    wire       base_unpack = base_mode == MODE_UNPACK;
    wire       code_clk;
    reg  [8:0] data_code;
    reg  [8:0] mask_code;
    reg        block;

    vpu_clock_gate u_gate_code (
        .clk         (clk),
        .enable      (base_fire),
        .test_enable (scan_en),
        .gated_clk   (code_clk)
    );

    always @(posedge code_clk) begin
        data_code <= {base_unpack, base_eew, base_nf, base_field};
        mask_code <= {base_unpack, base_eew, base_nf, base_field};
        block <= base_unpack | (base_mode == MODE_PACK);
    end

    wire [63:0] data_source = DATA_TABLE[64*data_code +: 64];
    wire [63:0] mask_source = MASK_TABLE[64*mask_code +: 64];

    // DESCRIPTOR DECODE (C2)
    reg [3:0]  next_source [0:15];
    reg [15:0] next_enable;

    integer d;

    always @* begin
        for (d = 0; d < 16; d = d + 1) begin
            next_source[d] = block ? data_source[4*d +: 4] : d[3:0];
            case (mode)
                MODE_PASS, MODE_ALU, MODE_PACK: next_enable[d] = 1'b1;
                MODE_UNPACK: next_enable[d] = ~block_mask | source_mask[mask_source[4*d +: 4]];
                default: next_enable[d] = 1'b0;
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
    reg        from_block;

    integer r;

    always @(posedge decode_clk) begin
        for (r = 0; r < 16; r = r + 1) begin
            source[r] <= next_source[r];
        end
        enable <= next_enable;
        from_block <= mode == MODE_UNPACK;
    end

    // BYTE CROSSBAR (C3)
    wire [127:0] slice = from_block ? block_data : operand;

    integer c;

    always @* begin
        for (c = 0; c < 16; c = c + 1) begin
            data[8*c +: 8] = slice[8*source[c] +: 8];
        end
    end

    assign byte_enable = enable;

endmodule
