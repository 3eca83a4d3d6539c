// Segment transpose unit: load and store staging buffers, fill, drain and scalar result.
module vpu_transpose (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         ld_valid,
    output wire         ld_ready,
    input  wire [255:0] ld_data,
    input  wire         ld_last,
    output wire         st_valid,
    input  wire         st_ready,
    output wire [255:0] st_data,
    output wire         st_last,
    output wire         scalar_wb_valid,
    input  wire         scalar_wb_ready,
    output wire [63:0]  scalar_wb_data,
    input  wire         load_start,
    input  wire [8:0]   load_beats,
    output wire         load_beat_ready,
    input  wire         fill_read,
    output wire         load_received_all,
    output wire [8:0]   load_received,
    output wire         load_error,
    input  wire [1:0]   capture_valid,
    input  wire [5:0]   capture_entry,
    input  wire         capture_paced,
    input  wire         drain_start,
    input  wire [8:0]   drain_beats,
    input  wire [5:0]   drain_last_bytes,
    input  wire         drain_paced,
    output wire [3:0]   drain_room,
    output wire         drain_done,
    input  wire         mvxs_capture,
    input  wire [1:0]   mvxs_eew,
    output wire         mvxs_done,
    input  wire [511:0] rot_data,
    input  wire [63:0]  rot_be,
    output wire [511:0] lane_in_data,
    output wire [63:0]  lane_in_be
);

    genvar lane;
    genvar slot;
    integer byte_index;

    // ======================================================================
    // LOAD
    // ======================================================================

    // Beat k goes to load buffer k[6], entry k[5:0]. The writer enters a
    // buffer only when the reader has left it, and the reader takes a beat
    // only from a buffer that the writer has left or after the last beat, so
    // the two never meet on one single-port macro.

    reg        load_active_q;
    reg        received_all_q;
    reg [8:0]  expected_last_q;   // load_beats - 1
    reg [8:0]  wr_count_q;
    reg [8:0]  rd_count_q;
    reg        ld_ready_q;
    reg        load_error_q;

    assign ld_ready = ld_ready_q & rst_n;

    wire ld_take       = ld_valid & ld_ready;
    wire last_expected = wr_count_q == expected_last_q;
    wire load_end      = ld_take & (ld_last | last_expected);

    wire [8:0] wr_count_next = wr_count_q + {8'd0, ld_take};
    wire [8:0] rd_count_next = rd_count_q + {8'd0, fill_read};
    wire       active_next   = load_active_q & ~load_end;
    wire       room_next     = {1'b0, wr_count_next[8:6]} <= {1'b0, rd_count_next[8:6]} + 4'd1;

    always @(posedge clk) begin
        if (!rst_n) begin
            load_active_q  <= 1'b0;
            received_all_q <= 1'b0;
            wr_count_q     <= 9'd0;
            rd_count_q     <= 9'd0;
            ld_ready_q     <= 1'b0;
            load_error_q   <= 1'b0;
        end else if (load_start) begin
            load_active_q  <= 1'b1;
            received_all_q <= 1'b0;
            wr_count_q     <= 9'd0;
            rd_count_q     <= 9'd0;
            ld_ready_q     <= 1'b1;
            load_error_q   <= 1'b0;
        end else begin
            load_active_q  <= active_next;
            received_all_q <= received_all_q | load_end;
            wr_count_q     <= wr_count_next;
            rd_count_q     <= rd_count_next;
            ld_ready_q     <= active_next & room_next;
            load_error_q   <= ld_take & (ld_last ^ last_expected);
        end
    end

    always @(posedge clk) begin
        if (load_start) begin
            expected_last_q <= load_beats - 9'd1;
        end
    end

    assign load_beat_ready   = (rd_count_q < wr_count_q) & ((rd_count_q[8:6] < wr_count_q[8:6]) | received_all_q);
    assign load_received_all = received_all_q;
    assign load_received     = wr_count_q;
    assign load_error        = load_error_q;

    // Load port register
    wire        ld_port_clk;
    reg [255:0] ld_data_q;

    vpu_clock_gate u_gate_ld_port (
        .clk         (clk),
        .enable      (ld_ready_q),
        .test_enable (scan_en),
        .gated_clk   (ld_port_clk)
    );

    always @(posedge ld_port_clk) begin
        ld_data_q <= ld_data;
    end

    // Load buffer pins
    reg [1:0] load_ce_q;
    reg [1:0] load_we_q;
    reg [5:0] load_addr_q [0:1];

    wire [1:0] load_write;
    wire [1:0] load_read;

    assign load_write[0] = ld_take & ~wr_count_q[6];
    assign load_write[1] = ld_take & wr_count_q[6];
    assign load_read[0]  = fill_read & ~rd_count_q[6];
    assign load_read[1]  = fill_read & rd_count_q[6];

    always @(posedge clk) begin
        if (!rst_n) begin
            load_ce_q <= 2'b00;
            load_we_q <= 2'b00;
        end else begin
            load_ce_q <= load_write | load_read;
            load_we_q <= load_write;
        end
    end

    always @(posedge clk) begin
        load_addr_q[0] <= load_write[0] ? wr_count_q[5:0] : rd_count_q[5:0];
        load_addr_q[1] <= load_write[1] ? wr_count_q[5:0] : rd_count_q[5:0];
    end

    wire [255:0] load_rdata [0:1];

    vpu_sram_64x256 u_load0 (
        .clk     (clk),
        .scan_en (scan_en),
        .ce      (load_ce_q[0]),
        .we      (load_we_q[0]),
        .addr    (load_addr_q[0]),
        .wdata   (ld_data_q),
        .rdata   (load_rdata[0])
    );

    vpu_sram_64x256 u_load1 (
        .clk     (clk),
        .scan_en (scan_en),
        .ce      (load_ce_q[1]),
        .we      (load_we_q[1]),
        .addr    (load_addr_q[1]),
        .wdata   (ld_data_q),
        .rdata   (load_rdata[1])
    );

    // FILL PIPELINE
    // Three data stages after the macro carry the beat from the east region
    // to the strip and set the fill at exactly F+5.
    reg [4:1] fill_valid_q;
    reg [4:1] fill_pair_q;
    reg [2:1] fill_buffer_q;
    reg [3:0] fill_lanes_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            fill_valid_q <= 4'd0;
            fill_lanes_q <= 4'd0;
        end else begin
            fill_valid_q <= {fill_valid_q[3:1], fill_read};
            fill_lanes_q <= {{2{fill_valid_q[4] & fill_pair_q[4]}}, {2{fill_valid_q[4] & ~fill_pair_q[4]}}};
        end
    end

    always @(posedge clk) begin
        fill_pair_q   <= {fill_pair_q[3:1], rd_count_q[0]};
        fill_buffer_q <= {fill_buffer_q[1], rd_count_q[6]};
    end

    wire fill_a_clk;
    wire fill_b_clk;
    wire fill_c_clk;

    vpu_clock_gate u_gate_fill_a (
        .clk         (clk),
        .enable      (fill_valid_q[2]),
        .test_enable (scan_en),
        .gated_clk   (fill_a_clk)
    );

    vpu_clock_gate u_gate_fill_b (
        .clk         (clk),
        .enable      (fill_valid_q[3]),
        .test_enable (scan_en),
        .gated_clk   (fill_b_clk)
    );

    vpu_clock_gate u_gate_fill_c (
        .clk         (clk),
        .enable      (fill_valid_q[4]),
        .test_enable (scan_en),
        .gated_clk   (fill_c_clk)
    );

    reg [255:0] fill_a_q;
    reg [255:0] fill_b_q;
    reg [255:0] fill_c_q;

    always @(posedge fill_a_clk) begin
        fill_a_q <= fill_buffer_q[2] ? load_rdata[1] : load_rdata[0];
    end

    always @(posedge fill_b_clk) begin
        fill_b_q <= fill_a_q;
    end

    always @(posedge fill_c_clk) begin
        fill_c_q <= fill_b_q;
    end

    // Strip muxes
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_strip
            assign lane_in_data[128 * lane +: 128] = fill_lanes_q[lane] ? fill_c_q[128 * (lane % 2) +: 128] : rot_data[128 * lane +: 128];
            assign lane_in_be[16 * lane +: 16]     = fill_lanes_q[lane] ? 16'hFFFF : rot_be[16 * lane +: 16];
        end
    endgenerate

    // ======================================================================
    // STORE
    // ======================================================================

    // Capture registers
    // The first register takes a split capture or the even row of a paced
    // pair, the second the odd row. capture_valid enables the clock gates as
    // it arrives, so the sequencer drives it straight from registers, and
    // likewise mvxs_capture below.
    wire        capture_clk;
    wire        capture_odd_clk;
    reg [511:0] capture_data_q;
    reg [511:0] capture_odd_q;

    vpu_clock_gate u_gate_capture (
        .clk         (clk),
        .enable      (capture_valid[0]),
        .test_enable (scan_en),
        .gated_clk   (capture_clk)
    );

    vpu_clock_gate u_gate_capture_odd (
        .clk         (clk),
        .enable      (capture_valid[1]),
        .test_enable (scan_en),
        .gated_clk   (capture_odd_clk)
    );

    always @(posedge capture_clk) begin
        capture_data_q <= rot_data;
    end

    always @(posedge capture_odd_clk) begin
        capture_odd_q <= rot_data;
    end

    // Buffer writes
    // A split capture writes both buffers in the cycle after it. A paced pair
    // writes one buffer in four successive cycles: the even row's halves, then
    // the odd row's, so beats are written in memory order, one a cycle.
    localparam [1:0] EVEN_LOW  = 2'd0;
    localparam [1:0] EVEN_HIGH = 2'd1;
    localparam [1:0] ODD_LOW   = 2'd2;
    localparam [1:0] ODD_HIGH  = 2'd3;

    wire split_write = capture_valid[0] & ~capture_paced;
    wire even_write  = capture_valid[0] & capture_paced;

    reg       even_high_q;
    reg       odd_low_q;
    reg       odd_high_q;
    reg [5:0] even_row_q;         // buffer and row within the block
    reg [5:0] odd_row_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            even_high_q <= 1'b0;
            odd_low_q   <= 1'b0;
            odd_high_q  <= 1'b0;
        end else begin
            even_high_q <= even_write;
            odd_low_q   <= capture_valid[1];
            odd_high_q  <= odd_low_q;
        end
    end

    always @(posedge clk) begin
        if (even_write) begin
            even_row_q <= capture_entry;
        end
        if (capture_valid[1]) begin
            odd_row_q <= capture_entry;
        end
    end

    wire paced_write = even_write | even_high_q | odd_low_q | odd_high_q;

    reg [5:0] paced_row;
    reg       paced_half;
    reg [1:0] paced_select;

    always @(*) begin
        if (even_write) begin
            paced_row    = capture_entry;
            paced_half   = 1'b0;
            paced_select = EVEN_LOW;
        end else if (even_high_q) begin
            paced_row    = even_row_q;
            paced_half   = 1'b1;
            paced_select = EVEN_HIGH;
        end else if (odd_low_q) begin
            paced_row    = odd_row_q;
            paced_half   = 1'b0;
            paced_select = ODD_LOW;
        end else begin
            paced_row    = odd_row_q;
            paced_half   = 1'b1;
            paced_select = ODD_HIGH;
        end
    end

    wire [1:0] store_write = split_write ? 2'b11 : {paced_write & paced_row[5], paced_write & ~paced_row[5]};
    wire [5:0] write_entry = split_write ? capture_entry : {paced_row[4:0], paced_half};

    // Drain control
    // The queue holds the beats read and not yet taken. Four entries cover
    // the three cycles from a read to the first chance of taking its beat.
    // The other six hold the beats that must leave a buffer before the drain
    // writes its next block there, whatever st_ready does in between.
    localparam integer QUEUE_DEPTH = 10;
    localparam [3:0]   QUEUE_LAST  = QUEUE_DEPTH[3:0] - 4'd1;

    reg       drain_active_q;
    reg       paced_q;
    reg [8:0] read_index_q;       // beats read
    reg [8:0] taken_q;            // beats taken
    reg [8:0] written_q;          // beats written by a paced drain
    reg [8:0] drain_total_q;
    reg [8:0] drain_last_q;       // drain_beats - 1
    reg [5:0] last_bytes_q;
    reg [3:0] used_q;             // beats read and not yet taken
    reg [3:0] issue_slot_q;

    // Output queue state
    wire [255:0]           entry_data [0:QUEUE_DEPTH-1];
    wire [QUEUE_DEPTH-1:0] entry_end;
    reg  [3:0]             head_q;

    wire       read_buffer = paced_q ? read_index_q[6] : read_index_q[0];
    wire [5:0] read_entry  = paced_q ? read_index_q[5:0] : read_index_q[6:1];
    wire       read_ready  = ~paced_q | (read_index_q < written_q);

    // A write owns its buffer in its cycle, so a read of that buffer waits.
    wire issue = drain_active_q & (read_index_q != drain_total_q) & (used_q != QUEUE_DEPTH[3:0])
               & read_ready & ~store_write[read_buffer];
    wire pop   = st_valid & st_ready;

    always @(posedge clk) begin
        if (!rst_n) begin
            drain_active_q <= 1'b0;
            read_index_q   <= 9'd0;
            taken_q        <= 9'd0;
            written_q      <= 9'd0;
            used_q         <= 4'd0;
            issue_slot_q   <= 4'd0;
        end else begin
            if (drain_start) begin
                drain_active_q <= 1'b1;
                read_index_q   <= 9'd0;
                taken_q        <= 9'd0;
                written_q      <= 9'd0;
            end else begin
                if (issue) begin
                    read_index_q <= read_index_q + 9'd1;
                end
                if (pop) begin
                    taken_q <= taken_q + 9'd1;
                end
                if (paced_write) begin
                    written_q <= written_q + 9'd1;
                end
                if (pop && entry_end[head_q]) begin
                    drain_active_q <= 1'b0;
                end
            end
            used_q <= used_q + {3'd0, issue} - {3'd0, pop};
            if (issue) begin
                issue_slot_q <= (issue_slot_q == QUEUE_LAST) ? 4'd0 : issue_slot_q + 4'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (drain_start) begin
            drain_total_q <= drain_beats;
            drain_last_q  <= drain_beats - 9'd1;
            last_bytes_q  <= drain_last_bytes;
            paced_q       <= drain_paced;
        end
    end

    // Room for blocks 2 and 3
    // The drain decides a pair 8 cycles before its first write. Block n may
    // start in its buffer when at most 7 beats of block n - 2 are left to
    // read, so they are read before that write, and when the queue can take
    // them without st_ready.
    wire [8:0] read_next  = read_index_q + {8'd0, issue};
    wire [8:0] taken_next = taken_q + {8'd0, pop};

    reg [3:2] room_q;

    always @(posedge clk) begin
        if (!rst_n || drain_start) begin
            room_q <= 2'b00;
        end else begin
            room_q[2] <= (read_next + 9'd7 >= 9'd64) & (taken_next + QUEUE_DEPTH[8:0] >= 9'd64);
            room_q[3] <= (read_next + 9'd7 >= 9'd128) & (taken_next + QUEUE_DEPTH[8:0] >= 9'd128);
        end
    end

    assign drain_room = {room_q, 2'b11};

    // Store buffer pins
    reg [1:0] store_ce_q;
    reg [1:0] store_we_q;
    reg [5:0] store_addr_q [0:1];
    reg [1:0] store_select_q [0:1];

    wire [1:0] store_read;

    assign store_read[0] = issue & ~read_buffer;
    assign store_read[1] = issue & read_buffer;

    always @(posedge clk) begin
        if (!rst_n) begin
            store_ce_q <= 2'b00;
            store_we_q <= 2'b00;
        end else begin
            store_ce_q <= store_write | store_read;
            store_we_q <= store_write;
        end
    end

    always @(posedge clk) begin
        store_addr_q[0]   <= store_write[0] ? write_entry : read_entry;
        store_addr_q[1]   <= store_write[1] ? write_entry : read_entry;
        store_select_q[0] <= split_write ? EVEN_LOW : paced_select;
        store_select_q[1] <= split_write ? EVEN_HIGH : paced_select;
    end

    wire [255:0] store_wdata [0:1];
    wire [255:0] store_rdata [0:1];

    generate
        for (slot = 0; slot < 2; slot = slot + 1) begin : g_store_wdata
            assign store_wdata[slot] = (store_select_q[slot] == EVEN_LOW)  ? capture_data_q[255:0]
                                     : (store_select_q[slot] == EVEN_HIGH) ? capture_data_q[511:256]
                                     : (store_select_q[slot] == ODD_LOW)   ? capture_odd_q[255:0]
                                     :                                       capture_odd_q[511:256];
        end
    endgenerate

    vpu_sram_64x256 u_store_low (
        .clk     (clk),
        .scan_en (scan_en),
        .ce      (store_ce_q[0]),
        .we      (store_we_q[0]),
        .addr    (store_addr_q[0]),
        .wdata   (store_wdata[0]),
        .rdata   (store_rdata[0])
    );

    vpu_sram_64x256 u_store_high (
        .clk     (clk),
        .scan_en (scan_en),
        .ce      (store_ce_q[1]),
        .we      (store_we_q[1]),
        .addr    (store_addr_q[1]),
        .wdata   (store_wdata[1]),
        .rdata   (store_rdata[1])
    );

    // Read tags
    reg                   read1_valid_q;
    reg                   read1_high_q;
    reg                   read1_end_q;
    reg [3:0]             read1_slot_q;
    reg                   read2_valid_q;
    reg                   read2_high_q;
    reg                   read2_end_q;
    reg [QUEUE_DEPTH-1:0] entry_write_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            read1_valid_q <= 1'b0;
            read2_valid_q <= 1'b0;
            entry_write_q <= {QUEUE_DEPTH{1'b0}};
        end else begin
            read1_valid_q <= issue;
            read2_valid_q <= read1_valid_q;
            entry_write_q <= {QUEUE_DEPTH{read1_valid_q}} & ({{(QUEUE_DEPTH-1){1'b0}}, 1'b1} << read1_slot_q);
        end
    end

    always @(posedge clk) begin
        read1_high_q <= read_buffer;
        read1_end_q  <= read_index_q == drain_last_q;
        read1_slot_q <= issue_slot_q;
        read2_high_q <= read1_high_q;
        read2_end_q  <= read1_end_q;
    end

    // Last-beat zeroing
    reg [255:0] beat_mask;

    always @(*) begin
        for (byte_index = 0; byte_index < 32; byte_index = byte_index + 1) begin
            beat_mask[8 * byte_index +: 8] = {8{~read2_end_q | (byte_index < last_bytes_q)}};
        end
    end

    wire [255:0] beat_data = (read2_high_q ? store_rdata[1] : store_rdata[0]) & beat_mask;

    // Output queue
    reg [3:0] filled_q;
    reg       st_valid_q;
    reg       drain_done_q;

    generate
        for (slot = 0; slot < QUEUE_DEPTH; slot = slot + 1) begin : g_entry
            wire        entry_clk;
            reg [255:0] data_q;
            reg         end_q;

            vpu_clock_gate u_gate_entry (
                .clk         (clk),
                .enable      (entry_write_q[slot]),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                data_q <= beat_data;
                end_q  <= read2_end_q;
            end

            assign entry_data[slot] = data_q;
            assign entry_end[slot]  = end_q;
        end
    endgenerate

    wire [3:0] filled_next = filled_q + {3'd0, read2_valid_q} - {3'd0, pop};

    always @(posedge clk) begin
        if (!rst_n) begin
            filled_q     <= 4'd0;
            head_q       <= 4'd0;
            st_valid_q   <= 1'b0;
            drain_done_q <= 1'b0;
        end else begin
            filled_q     <= filled_next;
            if (pop) begin
                head_q <= (head_q == QUEUE_LAST) ? 4'd0 : head_q + 4'd1;
            end
            st_valid_q   <= filled_next != 4'd0;
            drain_done_q <= pop & entry_end[head_q];
        end
    end

    assign st_valid   = st_valid_q & rst_n;
    assign st_data    = entry_data[head_q];
    assign st_last    = st_valid & entry_end[head_q];
    assign drain_done = drain_done_q;

    // ======================================================================
    // SCALAR RESULT
    // ======================================================================

    wire       mvxs_clk;
    wire       scalar_clk;
    reg [63:0] mvxs_raw_q;
    reg [1:0]  mvxs_eew_q;
    reg        mvxs_pending_q;
    reg [63:0] scalar_data_q;
    reg        scalar_valid_q;
    reg        mvxs_done_q;

    vpu_clock_gate u_gate_mvxs (
        .clk         (clk),
        .enable      (mvxs_capture),
        .test_enable (scan_en),
        .gated_clk   (mvxs_clk)
    );

    always @(posedge mvxs_clk) begin
        mvxs_raw_q <= rot_data[63:0];
        mvxs_eew_q <= mvxs_eew;
    end

    // Sign extension waits a cycle to keep it off the C5 path.
    reg [63:0] mvxs_extended;

    always @(*) begin
        case (mvxs_eew_q)
            2'd0:    mvxs_extended = {{56{mvxs_raw_q[7]}}, mvxs_raw_q[7:0]};
            2'd1:    mvxs_extended = {{48{mvxs_raw_q[15]}}, mvxs_raw_q[15:0]};
            2'd2:    mvxs_extended = {{32{mvxs_raw_q[31]}}, mvxs_raw_q[31:0]};
            default: mvxs_extended = mvxs_raw_q;
        endcase
    end

    vpu_clock_gate u_gate_scalar (
        .clk         (clk),
        .enable      (mvxs_pending_q),
        .test_enable (scan_en),
        .gated_clk   (scalar_clk)
    );

    always @(posedge scalar_clk) begin
        scalar_data_q <= mvxs_extended;
    end

    wire scalar_take = scalar_wb_valid & scalar_wb_ready;

    always @(posedge clk) begin
        if (!rst_n) begin
            mvxs_pending_q <= 1'b0;
            scalar_valid_q <= 1'b0;
            mvxs_done_q    <= 1'b0;
        end else begin
            mvxs_pending_q <= mvxs_capture;
            mvxs_done_q    <= scalar_take;
            if (mvxs_pending_q) begin
                scalar_valid_q <= 1'b1;
            end else if (scalar_take) begin
                scalar_valid_q <= 1'b0;
            end
        end
    end

    assign scalar_wb_valid = scalar_valid_q & rst_n;
    assign scalar_wb_data  = scalar_data_q;
    assign mvxs_done       = mvxs_done_q;

endmodule
