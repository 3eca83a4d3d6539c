`timescale 1ps / 1ps

module reset_x_tb;

  localparam int PERIOD = 943;
  localparam int DRIVE_DELAY = 100;        // after each rising edge
  localparam int WATCHDOG_CYCLES = 2000;

  // OPERATIONS
  localparam logic [3:0] OP_MOVE = 4'd0;
  localparam logic [3:0] OP_STORE = 4'd7;
  localparam logic [3:0] OP_MVXS = 4'd8;

  // CLOCK AND EDGE COUNT
  logic clk = 1'b0;
  int edge_count = 0;

  always #(PERIOD / 2) clk = ~clk;

  always @(posedge clk) edge_count <= edge_count + 1;

  // PORTS
  logic         rst_n = 1'b0;
  logic         issue_valid = 1'b0;
  wire          issue_ready;
  logic [95:0]  issue_op = 'x;
  logic [63:0]  scalar_opnd = 'x;
  wire          issue_done_valid;
  wire  [4:0]   issue_done_tag;
  wire          scalar_wb_valid;
  logic         scalar_wb_ready = 1'b1;
  wire  [63:0]  scalar_wb_data;
  logic         ld_valid = 1'b0;
  wire          ld_ready;
  logic [255:0] ld_data = 'x;
  logic         ld_last = 1'b0;
  wire          st_valid;
  logic         st_ready = 1'b1;
  wire  [255:0] st_data;
  wire          st_last;
  logic         axil_clk_en = 1'b1;
  logic         axil_aresetn = 1'b0;
  logic         axil_awvalid = 1'b0;
  wire          axil_awready;
  logic [11:0]  axil_awaddr = 'x;
  logic         axil_wvalid = 1'b0;
  wire          axil_wready;
  logic [31:0]  axil_wdata = 'x;
  logic [3:0]   axil_wstrb = 'x;
  wire          axil_bvalid;
  logic         axil_bready = 1'b1;
  wire  [1:0]   axil_bresp;
  logic         axil_arvalid = 1'b0;
  wire          axil_arready;
  logic [11:0]  axil_araddr = 'x;
  wire          axil_rvalid;
  logic         axil_rready = 1'b1;
  wire  [31:0]  axil_rdata;
  wire  [1:0]   axil_rresp;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = 8'd0;
  wire  [7:0]   scan_out;

  vpu_top dut (.*);

  // AXI CLOCK ENABLE
  // The fabric's AXI clock rises at the even clk edges, so the enable is
  // launched after every even edge and taken down after every odd one.
  always @(posedge clk) axil_clk_en <= #(DRIVE_DELAY) edge_count[0];

  // CONTROL OUTPUTS
  localparam int OUTPUTS = 18;
  localparam string NAMES[OUTPUTS] = '{"issue_ready", "issue_done_valid", "scalar_wb_valid", "ld_ready", "st_valid",
                                        "issue_done_tag[4]", "issue_done_tag[3]", "issue_done_tag[2]",
                                        "issue_done_tag[1]", "issue_done_tag[0]", "st_last",
                                        "axil_awready", "axil_wready", "axil_bvalid", "axil_arready", "axil_rvalid",
                                        "axil_bresp", "axil_rresp"};

  wire [OUTPUTS-1:0] core_early = {issue_ready, issue_done_valid, scalar_wb_valid, ld_ready, st_valid, 13'd0};
  wire [OUTPUTS-1:0] axi_early = {11'd0, axil_awready, axil_wready, axil_bvalid, axil_arready, axil_rvalid, 2'd0};
  wire [OUTPUTS-1:0] control = {issue_ready, issue_done_valid, scalar_wb_valid, ld_ready, st_valid,
                                issue_done_tag, st_last,
                                axil_awready, axil_wready, axil_bvalid, axil_arready, axil_rvalid,
                                ^axil_bresp, ^axil_rresp};

  bit core_checked = 1'b0;
  bit axi_checked = 1'b0;
  bit all_checked = 1'b0;
  int unknown_cycles = 0;
  int first_unknown[OUTPUTS];
  int last_unknown[OUTPUTS];
  int unknown_count[OUTPUTS];

  // Outputs are sampled at the falling edge, away from every input change.
  always @(negedge clk) begin
    logic [OUTPUTS-1:0] watched;
    bit seen;
    watched = all_checked ? control : (core_checked ? core_early : '0) | (axi_checked ? axi_early : '0);
    seen = 1'b0;
    for (int index = 0; index < OUTPUTS; index++) begin
      if ($isunknown(watched[OUTPUTS - 1 - index])) begin
        if (unknown_count[index] == 0)
          first_unknown[index] = edge_count;
        last_unknown[index] = edge_count;
        unknown_count[index]++;
        seen = 1'b1;
      end
    end
    if (seen)
      unknown_cycles++;
  end

  // TRAFFIC
  function automatic logic [95:0] operation(logic [3:0] opcode, logic [4:0] vd, logic [4:0] vs1,
                                            logic [4:0] vt, logic [10:0] vl, logic [4:0] tag);
    logic [95:0] op;
    op = '0;
    op[3:0] = opcode;
    op[9:8] = 2'd3;
    op[14:10] = vd;
    op[19:15] = vs1;
    op[29:25] = vt;
    op[33] = 1'b1;
    op[34] = 1'b1;
    op[35] = 1'b1;
    op[46:36] = vl;
    op[68:64] = tag;
    return op;
  endfunction

  // Every task drives its inputs a short time after a rising edge and judges
  // a handshake by the outputs as they were at that edge.
  task automatic issue(logic [95:0] op);
    issue_op = op;
    issue_valid = 1'b1;
    do @(posedge clk); while (issue_ready !== 1'b1);
    #(DRIVE_DELAY);
    issue_valid = 1'b0;
    issue_op = 'x;
  endtask

  // Right at a rising edge the count still holds the number of the edge
  // before, so an odd count marks an AXI edge.
  task automatic next_axi_edge();
    do @(posedge clk); while (edge_count[0] != 1'b1);
    #(DRIVE_DELAY);
  endtask

  task automatic axi_write(logic [11:0] address, logic [31:0] data);
    bit address_taken;
    bit data_taken;
    next_axi_edge();
    axil_awaddr = address;
    axil_awvalid = 1'b1;
    axil_wdata = data;
    axil_wstrb = 4'hf;
    axil_wvalid = 1'b1;
    while (axil_awvalid || axil_wvalid) begin
      next_axi_edge_sampled(address_taken, data_taken);
      if (address_taken) begin
        axil_awvalid = 1'b0;
        axil_awaddr = 'x;
      end
      if (data_taken) begin
        axil_wvalid = 1'b0;
        axil_wdata = 'x;
        axil_wstrb = 'x;
      end
    end
    do @(posedge clk); while (!(edge_count[0] == 1'b1 && axil_bvalid === 1'b1));
    #(DRIVE_DELAY);
  endtask

  task automatic next_axi_edge_sampled(output bit address_taken, output bit data_taken);
    do @(posedge clk); while (edge_count[0] != 1'b1);
    address_taken = axil_awvalid && axil_awready === 1'b1;
    data_taken = axil_wvalid && axil_wready === 1'b1;
    #(DRIVE_DELAY);
  endtask

  task automatic axi_read(logic [11:0] address);
    next_axi_edge();
    axil_araddr = address;
    axil_arvalid = 1'b1;
    do @(posedge clk); while (!(edge_count[0] == 1'b1 && axil_arready === 1'b1));
    #(DRIVE_DELAY);
    axil_arvalid = 1'b0;
    axil_araddr = 'x;
    do @(posedge clk); while (!(edge_count[0] == 1'b1 && axil_rvalid === 1'b1));
    #(DRIVE_DELAY);
  endtask

  int done_count = 0;

  always @(posedge clk)
    if (issue_done_valid === 1'b1)
      done_count <= done_count + 1;

  // SEQUENCE
  // Both resets are held for their minimum length from time 0: rst_n is low
  // at edges 1 and 2, and axil_aresetn at the AXI edges 2 and 4.
  initial begin
    @(posedge clk);
    core_checked <= #(DRIVE_DELAY) 1'b1;
    @(posedge clk);
    axi_checked <= #(DRIVE_DELAY) 1'b1;
    rst_n <= #(DRIVE_DELAY) 1'b1;
    repeat (2) @(posedge clk);
    axil_aresetn <= #(DRIVE_DELAY) 1'b1;
    @(posedge clk);
    all_checked <= #(DRIVE_DELAY) 1'b1;
    repeat (8) @(posedge clk);
    #(DRIVE_DELAY);

    // Rows of never-written registers are unknown, so the store and the
    // scalar result carry unknown data under known control.
    fork
      begin
        issue(operation(OP_MOVE, 5'd1, 5'd0, 5'd0, 11'd128, 5'd1));
        issue(operation(OP_STORE, 5'd0, 5'd1, 5'd4, 11'd128, 5'd2));
        issue(operation(OP_MVXS, 5'd0, 5'd1, 5'd0, 11'd1, 5'd3));
      end
      begin
        axi_write(12'h034, 32'h1234_5678);
        axi_read(12'h000);
        axi_read(12'h034);
        axi_read(12'h100);
      end
    join
    wait (done_count == 3);
    repeat (16) @(posedge clk);
    @(negedge clk);
    finish_run();
  end

  // A run that hangs, as one with an unknown ready will, ends here.
  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    $display("ERROR cycle %0d: %0d of 3 operations completed", edge_count, done_count);
    unknown_cycles++;
    finish_run();
  end

  task automatic finish_run();
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown_count[index] > 0)
        $display("ERROR %s unknown in %0d cycles, first in cycle %0d, last in cycle %0d",
                 NAMES[index], unknown_count[index], first_unknown[index], last_unknown[index]);
    end
    if (unknown_cycles == 0) begin
      $display("RESET_X PASS: control outputs known from reset to cycle %0d", edge_count);
    end else begin
      $display("RESET_X FAIL: %0d cycles with an unknown control output", unknown_cycles);
      $error("unknown control output after reset");
    end
    $finish;
  endtask

endmodule
