// AXI4-Lite configuration slave with the unit's counters and latency probes.
module vpu_axil (
    input  wire        clk,
    input  wire        axi_clk,
    input  wire        rst_n,
    input  wire        axil_aresetn,
    input  wire        scan_en,
    input  wire        axil_awvalid,
    output wire        axil_awready,
    input  wire [11:0] axil_awaddr,
    input  wire        axil_wvalid,
    output wire        axil_wready,
    input  wire [31:0] axil_wdata,
    input  wire [3:0]  axil_wstrb,
    output wire        axil_bvalid,
    input  wire        axil_bready,
    output wire [1:0]  axil_bresp,
    input  wire        axil_arvalid,
    output wire        axil_arready,
    input  wire [11:0] axil_araddr,
    output wire        axil_rvalid,
    input  wire        axil_rready,
    output wire [31:0] axil_rdata,
    output wire [1:0]  axil_rresp,
    input  wire        ev_op_done,
    input  wire        ev_beat,
    input  wire        ev_busy,
    input  wire [2:0]  ev_commits,
    input  wire [6:0]  ev_bytes,
    input  wire        ev_conflict,
    input  wire        ev_error,
    input  wire        rot_sample_valid,
    input  wire [7:0]  rot_sample,
    input  wire        chain_sample_valid,
    input  wire [7:0]  chain_sample,
    input  wire        status_busy
);

    localparam [11:0] ADDR_ID          = 12'h000;
    localparam [11:0] ADDR_CTRL        = 12'h004;
    localparam [11:0] ADDR_STATUS      = 12'h008;
    localparam [11:0] ADDR_CLEAR       = 12'h00C;
    localparam [11:0] ADDR_CYCLES      = 12'h010;
    localparam [11:0] ADDR_OPS         = 12'h014;
    localparam [11:0] ADDR_SHF_BEATS   = 12'h018;
    localparam [11:0] ADDR_SHF_BUSY    = 12'h01C;
    localparam [11:0] ADDR_SHF_BYTES   = 12'h020;
    localparam [11:0] ADDR_BANK_STALLS = 12'h024;
    localparam [11:0] ADDR_ROT_LAT     = 12'h028;
    localparam [11:0] ADDR_CHAIN_LAT   = 12'h02C;
    localparam [11:0] ADDR_ERRORS      = 12'h030;
    localparam [11:0] ADDR_SCRATCH     = 12'h034;
    localparam [11:0] ADDR_SHF_COMMITS = 12'h038;
    localparam [11:0] ADDR_CYCLES_HI   = 12'h03C;

    localparam [31:0] ID_VALUE = 32'h5650_5531;
    localparam [1:0]  OKAY     = 2'b00;
    localparam [1:0]  SLVERR   = 2'b10;

    // No clock gates in this unit.
    wire unused_scan_en = scan_en;

    // AXI RESET PORT REGISTER
    reg aresetn_q;

    always @(posedge axi_clk) begin
        aresetn_q <= axil_aresetn;
    end

    // HANDSHAKES
    reg        aw_held_q;
    reg [11:0] aw_addr_q;
    reg        w_held_q;
    reg [31:0] w_data_q;
    reg [3:0]  w_strb_q;
    reg        bvalid_q;
    reg [1:0]  bresp_q;
    reg        rvalid_q;
    reg [31:0] rdata_q;
    reg [1:0]  rresp_q;

    assign axil_awready = aresetn_q & ~aw_held_q & ~bvalid_q;
    assign axil_wready  = aresetn_q & ~w_held_q & ~bvalid_q;
    assign axil_bvalid  = aresetn_q & bvalid_q;
    assign axil_bresp   = bresp_q;
    assign axil_arready = aresetn_q & ~rvalid_q;
    assign axil_rvalid  = aresetn_q & rvalid_q;
    assign axil_rdata   = rdata_q;
    assign axil_rresp   = rresp_q;

    // The raw reset also qualifies every transfer, so that one completing at
    // the first edge of a reset has no effect, CLEAR included.
    wire aw_take = axil_awvalid & axil_awready & axil_aresetn;
    wire w_take  = axil_wvalid & axil_wready & axil_aresetn;
    wire b_take  = axil_bvalid & axil_bready & axil_aresetn;
    wire ar_take = axil_arvalid & axil_arready & axil_aresetn;
    wire r_take  = axil_rvalid & axil_rready & axil_aresetn;

    // WRITE DECODE
    wire [11:0] write_addr = aw_held_q ? aw_addr_q : axil_awaddr;
    wire [31:0] write_data = w_held_q ? w_data_q : axil_wdata;
    wire [3:0]  write_strb = w_held_q ? w_strb_q : axil_wstrb;
    wire        write_fire = (aw_held_q | aw_take) & (w_held_q | w_take);

    wire write_ctrl    = write_addr == ADDR_CTRL;
    wire write_clear   = write_addr == ADDR_CLEAR;
    wire write_scratch = write_addr == ADDR_SCRATCH;
    wire write_low     = write_addr == ADDR_CYCLES;
    wire write_high    = write_addr == ADDR_CYCLES_HI;
    wire write_mapped  = write_ctrl | write_clear | write_scratch | write_low | write_high;

    always @(posedge axi_clk) begin
        if (!aresetn_q) begin
            aw_held_q <= 1'b0;
            w_held_q  <= 1'b0;
            bvalid_q  <= 1'b0;
            bresp_q   <= OKAY;
        end else begin
            if (write_fire) begin
                aw_held_q <= 1'b0;
                w_held_q  <= 1'b0;
                bvalid_q  <= 1'b1;
                bresp_q   <= write_mapped ? OKAY : SLVERR;
            end else begin
                if (aw_take) begin
                    aw_held_q <= 1'b1;
                end
                if (w_take) begin
                    w_held_q <= 1'b1;
                end
                if (b_take) begin
                    bvalid_q <= 1'b0;
                end
            end
        end
    end

    always @(posedge axi_clk) begin
        if (aw_take) begin
            aw_addr_q <= axil_awaddr;
        end
        if (w_take) begin
            w_data_q <= axil_wdata;
            w_strb_q <= axil_wstrb;
        end
    end

    // CTRL, SCRATCH AND CLEAR
    reg        ctrl_q;
    reg [31:0] scratch_q;
    reg        clear_toggle_q;

    integer byte_index;

    always @(posedge axi_clk) begin
        if (!aresetn_q) begin
            ctrl_q         <= 1'b1;
            scratch_q      <= 32'd0;
            clear_toggle_q <= 1'b0;
        end else if (write_fire) begin
            if (write_ctrl && write_strb[0]) begin
                ctrl_q <= write_data[0];
            end
            if (write_clear && write_strb[0] && write_data[0]) begin
                clear_toggle_q <= ~clear_toggle_q;
            end
            for (byte_index = 0; byte_index < 4; byte_index = byte_index + 1) begin
                if (write_scratch && write_strb[byte_index]) begin
                    scratch_q[8 * byte_index +: 8] <= write_data[8 * byte_index +: 8];
                end
            end
        end
    end

    // CYCLE COUNT WRITES
    // A word write crosses as a toggle, as CLEAR does. Its data and strobes
    // are read from w_data_q and w_strb_q, which hold them from the write
    // until the next W transfer, and that comes after the handoff.
    reg        load_low_toggle_q;
    reg        load_high_toggle_q;

    always @(posedge axi_clk) begin
        if (!aresetn_q) begin
            load_low_toggle_q  <= 1'b0;
            load_high_toggle_q <= 1'b0;
        end else if (write_fire) begin
            if (write_low) begin
                load_low_toggle_q <= ~load_low_toggle_q;
            end
            if (write_high) begin
                load_high_toggle_q <= ~load_high_toggle_q;
            end
        end
    end

    // COUNTERS AND PROBES
    // CLEAR crosses as a toggle, so the counters clear at exactly one clk edge
    // after the write, whatever the axi_clk phase. A toggle flipped by the AXI
    // reset itself is ignored while aresetn_q is low.
    reg clear_seen_q;

    always @(posedge clk) begin
        clear_seen_q <= clear_toggle_q;
    end

    wire clear_counters = (clear_toggle_q ^ clear_seen_q) & aresetn_q;
    wire count_enable   = ctrl_q;

    reg load_low_seen_q;
    reg load_high_seen_q;

    always @(posedge clk) begin
        load_low_seen_q  <= load_low_toggle_q;
        load_high_seen_q <= load_high_toggle_q;
    end

    wire load_low  = (load_low_toggle_q ^ load_low_seen_q) & aresetn_q;
    wire load_high = (load_high_toggle_q ^ load_high_seen_q) & aresetn_q;

    wire [31:0] load_mask = {{8{w_strb_q[3]}}, {8{w_strb_q[2]}}, {8{w_strb_q[1]}}, {8{w_strb_q[0]}}};

    reg [31:0] cycles_q;
    reg [31:0] ops_q;
    reg [31:0] shf_beats_q;
    reg [31:0] shf_busy_q;
    reg [31:0] shf_bytes_q;
    reg [31:0] shf_commits_q;
    reg [31:0] bank_stalls_q;
    reg [31:0] errors_q;
    reg [7:0]  rot_lat_q;
    reg [7:0]  chain_lat_q;

    always @(posedge clk) begin
        if (!rst_n || clear_counters) begin
            cycles_q      <= 32'd0;
            ops_q         <= 32'd0;
            shf_beats_q   <= 32'd0;
            shf_busy_q    <= 32'd0;
            shf_bytes_q   <= 32'd0;
            shf_commits_q <= 32'd0;
            bank_stalls_q <= 32'd0;
            errors_q      <= 32'd0;
            rot_lat_q     <= 8'd0;
            chain_lat_q   <= 8'd0;
        end else if (count_enable) begin
            cycles_q <= cycles_q + 32'd1;
            if (ev_op_done) begin
                ops_q <= ops_q + 32'd1;
            end
            if (ev_beat) begin
                shf_beats_q <= shf_beats_q + 32'd1;
            end

            // The byte count of a beat arrives two cycles after the beat
            // itself and is zero in every other cycle, so it is added alone.
            shf_bytes_q <= shf_bytes_q + {25'd0, ev_bytes};
            shf_commits_q <= shf_commits_q + {29'd0, ev_commits};
            if (ev_busy) begin
                shf_busy_q <= shf_busy_q + 32'd1;
            end
            if (ev_conflict) begin
                bank_stalls_q <= bank_stalls_q + 32'd1;
            end
            if (ev_error) begin
                errors_q <= errors_q + 32'd1;
            end
            if (rot_sample_valid && rot_sample > rot_lat_q) begin
                rot_lat_q <= rot_sample;
            end
            if (chain_sample_valid && chain_sample > chain_lat_q) begin
                chain_lat_q <= chain_sample;
            end
        end

        // A word write takes the place of counting at its edge.
        if (rst_n && !clear_counters && load_low) begin
            cycles_q <= (w_data_q & load_mask) | (cycles_q & ~load_mask);
        end
    end

    // HIGH WORD OF THE CYCLE COUNT
    reg [31:0] cycles_high_q;

    wire cycles_carry = count_enable & (&cycles_q);

    always @(posedge clk) begin
        if (!rst_n || clear_counters) begin
            cycles_high_q <= 32'd0;
        end else if (load_high) begin
            cycles_high_q <= (w_data_q & load_mask) | (cycles_high_q & ~load_mask);
        end else if (cycles_carry) begin
            cycles_high_q <= cycles_high_q + 32'd1;
        end
    end

    // READ
    // Core-domain values are taken at the edge of the AR transfer. They read 0
    // while the core domain is in reset, also in the cycle before the counters
    // themselves are cleared.
    reg [31:0] read_value;
    reg        read_mapped;

    wire [31:0] core_mask = {32{rst_n}};

    // A CYCLES read takes the high word into the snapshot at its own edge, so
    // that a later CYCLES_HI read completes the same 64-bit value. Only the
    // AXI reset clears it.
    reg [31:0] cycles_snapshot_q;

    always @(posedge axi_clk) begin
        if (!aresetn_q) begin
            cycles_snapshot_q <= 32'd0;
        end else if (ar_take && axil_araddr == ADDR_CYCLES) begin
            cycles_snapshot_q <= cycles_high_q & core_mask;
        end
    end

    always @(*) begin
        read_mapped = 1'b1;
        case (axil_araddr)
            ADDR_ID:          read_value = ID_VALUE;
            ADDR_CTRL:        read_value = {31'd0, ctrl_q};
            ADDR_STATUS:      read_value = {30'd0, ~rst_n, status_busy};
            ADDR_CLEAR:       read_value = 32'd0;
            ADDR_CYCLES:      read_value = cycles_q & core_mask;
            ADDR_OPS:         read_value = ops_q & core_mask;
            ADDR_SHF_BEATS:   read_value = shf_beats_q & core_mask;
            ADDR_SHF_BUSY:    read_value = shf_busy_q & core_mask;
            ADDR_SHF_BYTES:   read_value = shf_bytes_q & core_mask;
            ADDR_BANK_STALLS: read_value = bank_stalls_q & core_mask;
            ADDR_ROT_LAT:     read_value = {24'd0, rot_lat_q} & core_mask;
            ADDR_CHAIN_LAT:   read_value = {24'd0, chain_lat_q} & core_mask;
            ADDR_ERRORS:      read_value = errors_q & core_mask;
            ADDR_SCRATCH:     read_value = scratch_q;
            ADDR_SHF_COMMITS: read_value = shf_commits_q & core_mask;
            ADDR_CYCLES_HI:   read_value = cycles_snapshot_q & core_mask;
            default: begin
                read_value  = 32'd0;
                read_mapped = 1'b0;
            end
        endcase
    end

    always @(posedge axi_clk) begin
        if (!aresetn_q) begin
            rvalid_q <= 1'b0;
        end else if (ar_take) begin
            rvalid_q <= 1'b1;
        end else if (r_take) begin
            rvalid_q <= 1'b0;
        end
    end

    // The response is a control output, so it is reset with rvalid.
    always @(posedge axi_clk) begin
        if (!aresetn_q) begin
            rresp_q <= OKAY;
        end else if (ar_take) begin
            rresp_q <= read_mapped ? OKAY : SLVERR;
        end
    end

    always @(posedge axi_clk) begin
        if (ar_take) begin
            rdata_q <= read_value;
        end
    end

endmodule
