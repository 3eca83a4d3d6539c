// Properties of the 64-bit cycle count of vpu_axil, its word writes and its snapshot.
module cycle_count_check (
    input wire        rst_n,
    input wire        axil_aresetn,
    input wire        scan_en,
    input wire        axil_awvalid,
    input wire [11:0] axil_awaddr,
    input wire        axil_wvalid,
    input wire [31:0] axil_wdata,
    input wire [3:0]  axil_wstrb,
    input wire        axil_bready,
    input wire        axil_arvalid,
    input wire [11:0] axil_araddr,
    input wire        axil_rready,
    input wire        ev_op_done,
    input wire        ev_beat,
    input wire        ev_busy,
    input wire [2:0]  ev_commits,
    input wire [6:0]  ev_bytes,
    input wire        ev_conflict,
    input wire        ev_error,
    input wire        rot_sample_valid,
    input wire [7:0]  rot_sample,
    input wire        chain_sample_valid,
    input wire [7:0]  chain_sample,
    input wire        status_busy
);

    localparam logic [11:0] ADDR_CLEAR     = 12'h00C;
    localparam logic [11:0] ADDR_CYCLES    = 12'h010;
    localparam logic [11:0] ADDR_CYCLES_HI = 12'h03C;
    localparam logic [11:0] ADDR_UNMAPPED  = 12'h040;
    localparam logic [1:0]  OKAY           = 2'b00;
    localparam logic [1:0]  SLVERR         = 2'b10;

    function automatic logic [31:0] merge_bytes(input logic [31:0] old_word,
                                                input logic [31:0] data,
                                                input logic [3:0]  strobes);
        for (int index = 0; index < 4; index++) begin
            merge_bytes[8 * index +: 8] = strobes[index] ? data[8 * index +: 8] : old_word[8 * index +: 8];
        end
    endfunction

    // CLOCKS
    wire clk;
    wire axi_clk;
    wire axi_due;
    wire first;

    cycle_count_clocks u_clocks (
        .clk     (clk),
        .axi_clk (axi_clk),
        .axi_due (axi_due),
        .first   (first)
    );

    // DESIGN
    wire        axil_awready;
    wire        axil_wready;
    wire        axil_bvalid;
    wire [1:0]  axil_bresp;
    wire        axil_arready;
    wire        axil_rvalid;
    wire [31:0] axil_rdata;
    wire [1:0]  axil_rresp;

    vpu_axil dut (
        .clk                (clk),
        .axi_clk            (axi_clk),
        .rst_n              (rst_n),
        .axil_aresetn       (axil_aresetn),
        .scan_en            (scan_en),
        .axil_awvalid       (axil_awvalid),
        .axil_awready       (axil_awready),
        .axil_awaddr        (axil_awaddr),
        .axil_wvalid        (axil_wvalid),
        .axil_wready        (axil_wready),
        .axil_wdata         (axil_wdata),
        .axil_wstrb         (axil_wstrb),
        .axil_bvalid        (axil_bvalid),
        .axil_bready        (axil_bready),
        .axil_bresp         (axil_bresp),
        .axil_arvalid       (axil_arvalid),
        .axil_arready       (axil_arready),
        .axil_araddr        (axil_araddr),
        .axil_rvalid        (axil_rvalid),
        .axil_rready        (axil_rready),
        .axil_rdata         (axil_rdata),
        .axil_rresp         (axil_rresp),
        .ev_op_done         (ev_op_done),
        .ev_beat            (ev_beat),
        .ev_busy            (ev_busy),
        .ev_commits         (ev_commits),
        .ev_bytes           (ev_bytes),
        .ev_conflict        (ev_conflict),
        .ev_error           (ev_error),
        .rot_sample_valid   (rot_sample_valid),
        .rot_sample         (rot_sample),
        .chain_sample_valid (chain_sample_valid),
        .chain_sample       (chain_sample),
        .status_busy        (status_busy)
    );

    wire [31:0] low_word  = dut.cycles_q;
    wire [31:0] high_word = dut.cycles_high_q;
    wire [31:0] snapshot  = dut.cycles_snapshot_q;
    wire        enabled   = dut.ctrl_q;

    wire other_counters_zero = dut.ops_q == 0 && dut.shf_beats_q == 0 && dut.shf_busy_q == 0 &&
                               dut.shf_bytes_q == 0 && dut.shf_commits_q == 0 && dut.bank_stalls_q == 0 &&
                               dut.errors_q == 0 && dut.rot_lat_q == 0 && dut.chain_lat_q == 0;

    // AXI TRANSFERS SEEN AT THE PORTS
    // The observer follows the interface rules for taking and performing a
    // write. It starts from the slave's own state, and the invariants below
    // hold it there.
    logic        seen_reset;        // axil_aresetn was low at the last axi_clk edge
    logic        seen_aw_held;
    logic [11:0] seen_aw_addr;
    logic        seen_w_held;
    logic [31:0] seen_w_data;
    logic [3:0]  seen_w_strb;

    wire aw_take = axil_awvalid & axil_awready & axil_aresetn;
    wire w_take  = axil_wvalid & axil_wready & axil_aresetn;
    wire ar_take = axil_arvalid & axil_arready & axil_aresetn;

    wire        write_both  = (seen_aw_held | aw_take) & (seen_w_held | w_take);
    wire        write_done  = write_both & ~seen_reset & axil_aresetn;
    wire [11:0] write_addr  = seen_aw_held ? seen_aw_addr : axil_awaddr;
    wire [31:0] write_data  = seen_w_held ? seen_w_data : axil_wdata;
    wire [3:0]  write_strb  = seen_w_held ? seen_w_strb : axil_wstrb;

    always @(posedge axi_clk) begin
        seen_reset <= ~axil_aresetn;
        if (seen_reset || write_both) begin
            seen_aw_held <= 1'b0;
            seen_w_held  <= 1'b0;
        end else begin
            if (aw_take) begin
                seen_aw_held <= 1'b1;
            end
            if (w_take) begin
                seen_w_held <= 1'b1;
            end
        end
        if (aw_take) begin
            seen_aw_addr <= axil_awaddr;
        end
        if (w_take) begin
            seen_w_data <= axil_wdata;
            seen_w_strb <= axil_wstrb;
        end
    end

    always_comb begin
        if (first) begin
            assume (seen_reset == ~dut.aresetn_q);
            assume (seen_aw_held == dut.aw_held_q && seen_w_held == dut.w_held_q);
            assume (!seen_aw_held || seen_aw_addr == dut.aw_addr_q);
            assume (!seen_w_held || (seen_w_data == dut.w_data_q && seen_w_strb == dut.w_strb_q));
        end
    end

    // Observer invariants
    always_comb begin
        observer_reset: assert (seen_reset == ~dut.aresetn_q);
        observer_held: assert (seen_aw_held == dut.aw_held_q && seen_w_held == dut.w_held_q);
        observer_address: assert (!seen_aw_held || seen_aw_addr == dut.aw_addr_q);
        observer_data: assert (!seen_w_held || (seen_w_data == dut.w_data_q && seen_w_strb == dut.w_strb_q));
    end

    // ENVIRONMENT
    // The AXI reset lasts at least two axi_clk cycles. A reset already seen
    // when the trace starts is held for one more edge as well.
    always_comb begin
        if (axi_due && seen_reset) begin
            assume (!axil_aresetn);
        end
    end

    // AXI EDGE RECORD
    // Values just before the last axi_clk edge, compared with the state after it.
    logic        axi_checked = 1'b0;
    logic        axi_was_reset;
    logic        read_taken;
    logic [11:0] read_addr;
    logic [31:0] read_low;
    logic [31:0] read_snapshot;
    logic [31:0] snapshot_before;
    logic [31:0] snapshot_high;
    logic        written = 1'b0;     // a write was performed at this edge
    logic [11:0] written_addr;
    logic [31:0] written_data;
    logic [3:0]  written_strb;

    always @(posedge axi_clk) begin
        axi_checked      <= 1'b1;
        axi_was_reset    <= seen_reset;
        read_taken       <= ar_take;
        read_addr        <= axil_araddr;
        read_low         <= rst_n ? low_word : 32'd0;
        read_snapshot    <= rst_n ? snapshot : 32'd0;
        snapshot_before  <= snapshot;
        snapshot_high    <= rst_n ? high_word : 32'd0;
        written          <= write_done;
        written_addr     <= write_addr;
        written_data     <= write_data;
        written_strb     <= write_strb;
    end

    // Snapshot: cleared by the AXI reset, taken by a CYCLES read, else kept
    always_comb begin
        if (axi_checked) begin
            snapshot_update: assert (snapshot == (axi_was_reset ? 32'd0 :
                                                  read_taken && read_addr == ADDR_CYCLES ? snapshot_high :
                                                  snapshot_before));
        end
    end

    // Read responses
    always_comb begin
        if (axi_checked && read_taken) begin
            if (read_addr == ADDR_CYCLES) begin
                read_cycles: assert (axil_rvalid && axil_rresp == OKAY && axil_rdata == read_low);
            end
            if (read_addr == ADDR_CYCLES_HI) begin
                read_cycles_hi: assert (axil_rvalid && axil_rresp == OKAY && axil_rdata == read_snapshot);
            end
            if (read_addr >= ADDR_UNMAPPED) begin
                read_unmapped: assert (axil_rvalid && axil_rresp == SLVERR && axil_rdata == 32'd0);
            end
        end
    end

    // Write responses
    always_comb begin
        if (axi_checked && written) begin
            if (written_addr == ADDR_CYCLES || written_addr == ADDR_CYCLES_HI) begin
                write_cycles: assert (axil_bvalid && axil_bresp == OKAY);
            end
            if (written_addr >= ADDR_UNMAPPED) begin
                write_unmapped: assert (axil_bvalid && axil_bresp == SLVERR);
            end
        end
    end

    // CLK EDGE RECORD
    // A write performed at an axi_clk edge acts at the clk edge after it,
    // which is never an axi_clk edge. Checks start at the second clk edge,
    // once the crossings hold only writes that the observer has seen.
    logic        clk_started = 1'b0;
    logic        clk_checked = 1'b0;
    logic        core_reset;
    logic        clear;
    logic        load_low;
    logic        load_high;
    logic [31:0] load_data;
    logic [3:0]  load_strb;
    logic        enabled_before;
    logic [31:0] low_before;
    logic [31:0] high_before;

    wire write_acts = written && !axi_due;

    always @(posedge clk) begin
        clk_started    <= 1'b1;
        clk_checked    <= clk_started;
        core_reset     <= !rst_n;
        clear          <= write_acts && written_addr == ADDR_CLEAR && written_strb[0] && written_data[0];
        load_low       <= write_acts && written_addr == ADDR_CYCLES;
        load_high      <= write_acts && written_addr == ADDR_CYCLES_HI;
        load_data      <= written_data;
        load_strb      <= written_strb;
        enabled_before <= enabled;
        low_before     <= low_word;
        high_before    <= high_word;
    end

    wire        carry_before = enabled_before && low_before == 32'hFFFF_FFFF;
    wire [63:0] count_next   = {high_before, low_before} + {63'd0, enabled_before};

    always_comb begin
        if (clk_checked) begin
            if (core_reset) begin
                reset_clears: assert (low_word == 32'd0 && high_word == 32'd0 && other_counters_zero);
            end else if (clear) begin
                clear_clears: assert (low_word == 32'd0 && high_word == 32'd0 && other_counters_zero);
            end else if (load_low) begin
                load_low_word: assert (low_word == merge_bytes(low_before, load_data, load_strb) &&
                                       high_word == high_before + {31'd0, carry_before});
            end else if (load_high) begin
                load_high_word: assert (high_word == merge_bytes(high_before, load_data, load_strb) &&
                                        low_word == count_next[31:0]);
            end else begin
                count_step: assert ({high_word, low_word} == count_next);
            end
        end
    end

    // REACHED CASES
    always_comb begin
        // Any start state
        if (first) begin
            cover ({high_word, low_word} == 64'hFFFF_FFFF_FFFF_FFFF && snapshot == 32'h8000_0001 &&
                   dut.load_high_toggle_q != dut.load_high_seen_q);
        end
        if (clk_checked && !core_reset && !clear) begin
            cover (!load_low && !load_high && carry_before && high_before == 32'hFFFF_FFFF);
            cover (load_high && carry_before && load_strb == 4'b0101);
            cover (load_low && carry_before && load_strb == 4'b1010);
        end
        if (clk_checked) begin
            cover (core_reset && load_low);
            cover (clear && high_before != 32'd0);
        end
        if (axi_checked && read_taken) begin
            cover (read_addr == ADDR_CYCLES && snapshot != 32'd0 && read_low != 32'd0);
            cover (read_addr == ADDR_CYCLES_HI && axil_rdata != 32'd0);
            cover (read_addr == ADDR_UNMAPPED);
        end
        if (axi_checked && written) begin
            cover (written_addr == ADDR_CYCLES_HI);
            cover (written_addr == ADDR_UNMAPPED);
        end
    end

endmodule
