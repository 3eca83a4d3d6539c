// Patch logic of the cycle count ECO at the D pins of the AXI slave's read data, responses and low count word.
module cycle_count_cut_points (
    // old next states, taken from the D pins
    input  wire [31:0] rdata_next,
    input  wire        rresp_next,
    input  wire        bresp_next,
    input  wire [31:0] cycles_next,

    // ports
    input  wire        axil_aresetn,
    input  wire        axil_arvalid,
    input  wire [11:0] axil_araddr,
    input  wire        axil_awvalid,
    input  wire [11:0] axil_awaddr,
    input  wire        axil_wvalid,

    // registers, by their inverted outputs
    input  wire        rst_qn,
    input  wire        aresetn_qn,
    input  wire        rvalid_qn,
    input  wire        aw_held_qn,
    input  wire        w_held_qn,
    input  wire        bvalid_qn,
    input  wire [11:0] aw_addr_qn,
    input  wire        clear_toggle_qn,
    input  wire        clear_seen_qn,
    input  wire [31:0] cycles_qn,
    input  wire [31:0] snapshot_qn,
    input  wire        load_low_toggle_qn,
    input  wire        load_low_seen_qn,
    input  wire [31:0] w_data_qn,
    input  wire [3:0]  w_strb_qn,

    // new next states, to the D pins
    output wire [31:0] rdata_d,
    output wire        rresp_d,
    output wire        bresp_d,
    output wire [31:0] cycles_d
);

    localparam [11:0] ADDR_CYCLES    = 12'h010;
    localparam [11:0] ADDR_CYCLES_HI = 12'h03C;

    wire rst_q          = ~rst_qn;
    wire aresetn_q      = ~aresetn_qn;
    wire rvalid_q       = ~rvalid_qn;
    wire aw_held_q      = ~aw_held_qn;
    wire w_held_q       = ~w_held_qn;
    wire bvalid_q       = ~bvalid_qn;
    wire [11:0] aw_addr_q = ~aw_addr_qn;

    // READ OF CYCLES_HI
    // The old read mux returns 0 with SLVERR at 0x03C, so the snapshot is
    // added to its data and the error is taken off its response.
    wire ar_take = axil_arvalid & aresetn_q & ~rvalid_q & axil_aresetn;
    wire read_high = ar_take & (axil_araddr == ADDR_CYCLES_HI);

    assign rdata_d = rdata_next | ({32{read_high & rst_q}} & ~snapshot_qn);
    assign rresp_d = rresp_next & ~read_high;

    // WRITE RESPONSE
    wire aw_take = axil_awvalid & aresetn_q & ~aw_held_q & ~bvalid_q & axil_aresetn;
    wire w_take  = axil_wvalid & aresetn_q & ~w_held_q & ~bvalid_q & axil_aresetn;
    wire write_fire = (aw_held_q | aw_take) & (w_held_q | w_take);
    wire [11:0] write_addr = aw_held_q ? aw_addr_q : axil_awaddr;
    wire write_count = write_fire & ((write_addr == ADDR_CYCLES) | (write_addr == ADDR_CYCLES_HI));

    assign bresp_d = bresp_next & ~write_count;

    // LOW WORD
    // A word write takes the place of the old next state at its edge, unless
    // the core reset or a clear comes at the same edge.
    wire clear_counters = (clear_toggle_qn ^ clear_seen_qn) & aresetn_q;
    wire load_low = (load_low_toggle_qn ^ load_low_seen_qn) & aresetn_q & rst_q & ~clear_counters;
    wire [31:0] load_mask = ~{{8{w_strb_qn[3]}}, {8{w_strb_qn[2]}}, {8{w_strb_qn[1]}}, {8{w_strb_qn[0]}}};
    wire [31:0] load_value = ~((w_data_qn & load_mask) | (cycles_qn & ~load_mask));

    assign cycles_d = load_low ? load_value : cycles_next;

endmodule
