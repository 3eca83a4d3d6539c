// Transpose buffer of one lane: four slots of eight 128-bit sub-entries with a byte rotator for each sub-entry.
module lane_transpose_buffer (
    input  wire         clk,
    input  wire         scan_en,

    // WRITE PLAN, two cycles ahead of the write
    input  wire         plan_valid,
    input  wire         plan_zip,       // 1: ZIP field write (C3), 0: UNZIP entry write (C6)
    input  wire [1:0]   plan_eew,
    input  wire [2:0]   plan_nf,        // fields minus one
    input  wire [2:0]   plan_index,     // field f (ZIP) or entry q (UNZIP)
    input  wire [1:0]   plan_slot,

    // WRITE DATA
    input  wire [127:0] zip_data,       // port A entry of the field read
    input  wire [127:0] unzip_data,     // input port register

    // READ SELECT, one cycle ahead of the read
    input  wire         select_valid,
    input  wire [1:0]   select_slot,
    input  wire [2:0]   select_index,   // block slice u (ZIP) or field f (UNZIP)

    output reg  [127:0] read_data       // the buffer read register
);

    localparam SLOTS = 4;
    localparam SUBS = 8;
    localparam CODES = 512;             // {zip, eew, nf - 1, index}

    // WRITE PLANS OF ONE CODE
    // {rotation in bytes, byte enables} for each sub-entry, with L elements a slice.
    // UNZIP entry q: element p is block position P = q*L + p, of field f = P mod nf at
    // position e = P / nf. n(q, f) counts the entry's elements of field f, e0(q, f) is the
    // e of the first, and o(q, f) sums n over the fields below f. Sub-entry f takes the
    // packed entry rotated up by e0 - o elements, enabled at e0 to e0 + n - 1.
    // ZIP field f: element i goes to position i*nf + f, in block slice u = (i*nf + f) / L.
    // n(u, f) counts field f's elements in slice u, i0(u, f) is the first, and o(u, f)
    // sums n over the fields below f. Sub-entry u takes the field rotated by o - i0
    // elements, enabled at o to o + n - 1.
    function automatic [20*SUBS-1:0] write_plans;
        input integer code;
        integer zip;
        integer width;
        integer count;
        integer nf;
        integer index;
        integer position;
        integer lower;
        integer i;
        integer sub;
        integer e;
        integer b;
        integer run;
        integer start;
        integer preceding;
        integer low;
        /* verilator lint_off UNUSEDSIGNAL */
        integer field;
        integer rotation;
        /* verilator lint_on UNUSEDSIGNAL */
        integer runs [0:SUBS-1];        // n
        integer first [0:SUBS-1];       // e0 or i0
        integer offset [0:SUBS-1];      // o
        reg [15:0] enable;
        begin
            zip = (code >> 8) & 1;
            width = 1 << ((code >> 6) & 3);
            count = 16 / width;
            nf = ((code >> 3) & 7) + 1;
            index = code & 7;
            for (sub = 0; sub < SUBS; sub = sub + 1) begin
                runs[sub] = 0;
                first[sub] = 0;
                offset[sub] = 0;
            end
            write_plans = 0;

            // RUNS
            if (zip != 0) begin
                for (lower = 0; lower <= index && lower < nf; lower = lower + 1)
                    for (i = 0; i < count; i = i + 1) begin
                        sub = (i*nf + lower) / count;
                        if (lower < index)
                            offset[sub] = offset[sub] + 1;
                        else begin
                            if (runs[sub] == 0)
                                first[sub] = i;
                            runs[sub] = runs[sub] + 1;
                        end
                    end
            end
            else if (index < nf) begin
                for (i = 0; i < count; i = i + 1) begin
                    position = index*count + i;
                    field = position % nf;
                    if (runs[field] == 0)
                        first[field] = position / nf;
                    runs[field] = runs[field] + 1;
                end
                for (sub = 1; sub < nf; sub = sub + 1)
                    offset[sub] = offset[sub-1] + runs[sub-1];
            end

            // ROTATIONS AND ENABLES
            if (index < nf) begin
                for (sub = 0; sub < nf; sub = sub + 1) begin
                    run = runs[sub];
                    start = first[sub];
                    preceding = offset[sub];
                    if (zip != 0) begin
                        rotation = (preceding - start + count) % count;
                        low = preceding;
                    end
                    else begin
                        rotation = (start - preceding + count) % count;
                        low = start;
                    end
                    enable = 16'd0;
                    for (e = low; e < low + run; e = e + 1)
                        for (b = 0; b < width; b = b + 1)
                            enable[e*width + b] = 1'b1;
                    write_plans[20*sub +: 20] = {rotation[3:0] * width[3:0], enable};
                end
            end
        end
    endfunction

    // PLAN TABLES
    // The plan is a constant table of the nine code bits, so synthesis folds the
    // formulas into plain logic and simulators evaluate them once. There is one
    // table for each sub-entry, since one constant of all eight (81,920 bits) is
    // beyond what the testbench's simulator takes.
    function automatic [20*CODES-1:0] plan_table;
        input integer codes;
        input integer sub;
        integer code;
        reg [20*SUBS-1:0] plans;
        begin
            plan_table = 0;
            for (code = 0; code < codes; code = code + 1) begin
                plans = write_plans(code);
                plan_table[20*code +: 20] = plans[20*sub +: 20];
            end
        end
    endfunction

    // PLAN REGISTERS
    // Each bit of the code feeds most of the table, so the code is held once for each
    // pair of sub-entries to keep that fan-out down.
    localparam COPIES = SUBS / 2;

    reg                planned;
    reg                planned_zip;
    reg [1:0]          planned_slot;
    reg [9*COPIES-1:0] planned_code;

    integer copy;

    always @(posedge clk) begin
        planned <= plan_valid;
        planned_zip <= plan_zip;
        planned_slot <= plan_slot;
        for (copy = 0; copy < COPIES; copy = copy + 1)
            planned_code[9*copy +: 9] <= {plan_zip, plan_eew, plan_nf, plan_index};
    end

    wire [20*SUBS-1:0] plan;

    genvar entry;
    generate
        for (entry = 0; entry < SUBS; entry = entry + 1) begin : g_plan
            localparam [20*CODES-1:0] PLAN_TABLE = plan_table(CODES, entry);

            assign plan[20*entry +: 20] = PLAN_TABLE[20*planned_code[9*(entry/2) +: 9] +: 20];
        end
    endgenerate

    // WRITE REGISTERS
    // Each byte of each sub-entry of each slot has its own clock gate, so the storage
    // needs no hold mux. The gates take their enables straight from these registers.
    reg [SLOTS*SUBS*16-1:0] byte_write;     // (slot*8 + sub)*16 + byte
    reg [4*SUBS-1:0]        rotation;       // bytes, one nibble a sub-entry
    reg                     write_zip;

    integer w;
    integer s;

    always @(posedge clk) begin
        for (w = 0; w < SLOTS; w = w + 1)
            for (s = 0; s < SUBS; s = s + 1)
                byte_write[(w*SUBS + s)*16 +: 16] <= {16{planned & (planned_slot == w[1:0])}} & plan[20*s +: 16];
        for (s = 0; s < SUBS; s = s + 1)
            rotation[4*s +: 4] <= plan[20*s + 16 +: 4];
        write_zip <= planned_zip;
    end

    // SUB-ENTRY ROTATORS
    // Output byte (b + rotation) mod 16 takes input byte b.
    wire [127:0] write_data = write_zip ? zip_data : unzip_data;
    reg  [127:0] rotated [0:SUBS-1];
    reg  [3:0]   source;

    integer r;
    integer d;

    always @* begin
        for (r = 0; r < SUBS; r = r + 1)
            for (d = 0; d < 16; d = d + 1) begin
                source = d[3:0] - rotation[4*r +: 4];
                rotated[r][8*d +: 8] = write_data[8*source +: 8];
            end
    end

    // STORAGE
    wire [128*SLOTS*SUBS-1:0] stored;

    genvar slot;
    genvar sub;
    genvar byte_index;
    generate
        for (slot = 0; slot < SLOTS; slot = slot + 1) begin : g_slot
            for (sub = 0; sub < SUBS; sub = sub + 1) begin : g_entry
                for (byte_index = 0; byte_index < 16; byte_index = byte_index + 1) begin : g_byte
                    wire      byte_clk;
                    reg [7:0] value;

                    vpu_clock_gate u_gate (
                        .clk         (clk),
                        .enable      (byte_write[(slot*SUBS + sub)*16 + byte_index]),
                        .test_enable (scan_en),
                        .gated_clk   (byte_clk)
                    );

                    always @(posedge byte_clk) begin
                        value <= rotated[sub][8*byte_index +: 8];
                    end

                    assign stored[128*(slot*SUBS + sub) + 8*byte_index +: 8] = value;
                end
            end
        end
    endgenerate

    // READ SELECT
    reg [SLOTS*SUBS-1:0] select;
    reg                  read_load;

    integer t;

    always @(posedge clk) begin
        for (t = 0; t < SLOTS*SUBS; t = t + 1)
            select[t] <= select_valid & ({select_slot, select_index} == t[4:0]);
        read_load <= select_valid;
    end

    reg [127:0] next_read;
    integer     k;

    always @* begin
        next_read = 128'd0;
        for (k = 0; k < SLOTS*SUBS; k = k + 1)
            next_read = next_read | ({128{select[k]}} & stored[128*k +: 128]);
    end

    wire read_clk;

    vpu_clock_gate u_gate_read (
        .clk         (clk),
        .enable      (read_load),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
    );

    always @(posedge read_clk) begin
        read_data <= next_read;
    end

endmodule
