`timescale 1ns / 1ps

module vpu_tb;

  // OPCODES AND REGISTER MAP
  localparam int OP_MOVE   = 0;
  localparam int OP_ALU_VV = 1;
  localparam int OP_ALU_VX = 2;
  localparam int OP_ROTATE = 3;
  localparam int OP_ZIP    = 4;
  localparam int OP_UNZIP  = 5;
  localparam int OP_LOAD   = 6;
  localparam int OP_STORE  = 7;
  localparam int OP_MVXS   = 8;
  localparam int OP_SPLAT  = 9;
  localparam int OP_MSET   = 10;

  localparam logic [11:0] A_ID          = 12'h000;
  localparam logic [11:0] A_CTRL        = 12'h004;
  localparam logic [11:0] A_STATUS      = 12'h008;
  localparam logic [11:0] A_CLEAR       = 12'h00C;
  localparam logic [11:0] A_CYCLES      = 12'h010;
  localparam logic [11:0] A_OPS         = 12'h014;
  localparam logic [11:0] A_SHF_BEATS   = 12'h018;
  localparam logic [11:0] A_SHF_BUSY    = 12'h01C;
  localparam logic [11:0] A_SHF_BYTES   = 12'h020;
  localparam logic [11:0] A_BANK_STALLS = 12'h024;
  localparam logic [11:0] A_ROT_LAT     = 12'h028;
  localparam logic [11:0] A_CHAIN_LAT   = 12'h02C;
  localparam logic [11:0] A_ERRORS      = 12'h030;
  localparam logic [11:0] A_SCRATCH     = 12'h034;
  localparam logic [11:0] A_SHF_COMMITS = 12'h038;
  localparam logic [11:0] A_CYCLES_HI   = 12'h03C;

  // IDLE 8-REGISTER TRANSFERS
  // Cycles after the take of a STORE or LOAD with nf = 8 and vl = E on an
  // idle unit, from the interface note, section Operations.
  localparam int STORE_BEAT0 = 229;    // or one more, by the parity of the issue cycle
  localparam int LOAD_BEAT0  = 6;      // beats 0 to 127 one a cycle
  localparam int LOAD_BEAT128 = 199;   // beats 128 to 191 one a cycle
  localparam int LOAD_BEAT192 = 327;   // beats 192 to 255 one a cycle
  localparam int LOAD_DONE   = 744;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // Test code acts just after a rising edge and the port models a little later,
  // so that an operation queued by a test is offered in the same cycle.
  localparam real THREAD_SKEW = 0.05;
  localparam real ENGINE_SKEW = 0.10;
  localparam real PIN_SKEW    = 0.15;

  // CLOCK
  real period_ns;
  logic clk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.943;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  longint edge_n = 0;

  always @(posedge clk)
    edge_n <= edge_n + 1;

  // DUT PORTS
  logic         rst_n = 1'b0;
  logic         issue_valid = 1'b0;
  wire          issue_ready;
  logic [95:0]  issue_op = '0;
  logic [63:0]  scalar_opnd = '0;
  wire          issue_done_valid;
  wire  [4:0]   issue_done_tag;
  wire          scalar_wb_valid;
  logic         scalar_wb_ready = 1'b0;
  wire  [63:0]  scalar_wb_data;
  logic         ld_valid = 1'b0;
  wire          ld_ready;
  logic [255:0] ld_data = '0;
  logic         ld_last = 1'b0;
  wire          st_valid;
  logic         st_ready = 1'b0;
  wire  [255:0] st_data;
  wire          st_last;
  logic         axil_clk_en = 1'b1;
  logic         axil_aresetn = 1'b0;
  logic         axil_awvalid = 1'b0;
  wire          axil_awready;
  logic [11:0]  axil_awaddr = '0;
  logic         axil_wvalid = 1'b0;
  wire          axil_wready;
  logic [31:0]  axil_wdata = '0;
  logic [3:0]   axil_wstrb = '0;
  wire          axil_bvalid;
  logic         axil_bready = 1'b0;
  wire  [1:0]   axil_bresp;
  logic         axil_arvalid = 1'b0;
  wire          axil_arready;
  logic [11:0]  axil_araddr = '0;
  wire          axil_rvalid;
  logic         axil_rready = 1'b0;
  wire  [31:0]  axil_rdata;
  wire  [1:0]   axil_rresp;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  wire  [7:0]   scan_out;

  // PIN DRIVERS
  // The bench's threads write the signals above and the pins follow them from
  // module-level processes at fixed points of each cycle. Verilator does not
  // re-evaluate logic behind a gated clock when a class method writes a
  // signal, so a pin written straight from a class was seen one gated edge late.
  logic  pin_rst_n;
  logic  pin_issue_valid;
  logic [95:0]  pin_issue_op;
  logic [63:0]  pin_scalar_opnd;
  logic  pin_scalar_wb_ready;
  logic  pin_ld_valid;
  logic [255:0]  pin_ld_data;
  logic  pin_ld_last;
  logic  pin_st_ready;
  logic  pin_axil_aresetn;
  logic  pin_axil_awvalid;
  logic [11:0]  pin_axil_awaddr;
  logic  pin_axil_wvalid;
  logic [31:0]  pin_axil_wdata;
  logic [3:0]  pin_axil_wstrb;
  logic  pin_axil_bready;
  logic  pin_axil_arvalid;
  logic [11:0]  pin_axil_araddr;
  logic  pin_axil_rready;
  logic  pin_scan_en;
  logic [7:0]  pin_scan_in;

  task automatic copy_pins();
    pin_rst_n = rst_n;
    pin_issue_valid = issue_valid;
    pin_issue_op = issue_op;
    pin_scalar_opnd = scalar_opnd;
    pin_scalar_wb_ready = scalar_wb_ready;
    pin_ld_valid = ld_valid;
    pin_ld_data = ld_data;
    pin_ld_last = ld_last;
    pin_st_ready = st_ready;
    pin_axil_aresetn = axil_aresetn;
    pin_axil_awvalid = axil_awvalid;
    pin_axil_awaddr = axil_awaddr;
    pin_axil_wvalid = axil_wvalid;
    pin_axil_wdata = axil_wdata;
    pin_axil_wstrb = axil_wstrb;
    pin_axil_bready = axil_bready;
    pin_axil_arvalid = axil_arvalid;
    pin_axil_araddr = axil_araddr;
    pin_axil_rready = axil_rready;
    pin_scan_en = scan_en;
    pin_scan_in = scan_in;
  endtask

  initial copy_pins();

  always begin
    @(posedge clk);
    #(PIN_SKEW);
    copy_pins();
  end

  always begin
    @(negedge clk);
    #(PIN_SKEW);
    copy_pins();
  end

  vpu_top dut (
    .clk              (clk),
    .rst_n            (pin_rst_n),
    .issue_valid      (pin_issue_valid),
    .issue_ready      (issue_ready),
    .issue_op         (pin_issue_op),
    .scalar_opnd      (pin_scalar_opnd),
    .issue_done_valid (issue_done_valid),
    .issue_done_tag   (issue_done_tag),
    .scalar_wb_valid  (scalar_wb_valid),
    .scalar_wb_ready  (pin_scalar_wb_ready),
    .scalar_wb_data   (scalar_wb_data),
    .ld_valid         (pin_ld_valid),
    .ld_ready         (ld_ready),
    .ld_data          (pin_ld_data),
    .ld_last          (pin_ld_last),
    .st_valid         (st_valid),
    .st_ready         (pin_st_ready),
    .st_data          (st_data),
    .st_last          (st_last),
    .axil_clk_en      (axil_clk_en),
    .axil_aresetn     (pin_axil_aresetn),
    .axil_awvalid     (pin_axil_awvalid),
    .axil_awready     (axil_awready),
    .axil_awaddr      (pin_axil_awaddr),
    .axil_wvalid      (pin_axil_wvalid),
    .axil_wready      (axil_wready),
    .axil_wdata       (pin_axil_wdata),
    .axil_wstrb       (pin_axil_wstrb),
    .axil_bvalid      (axil_bvalid),
    .axil_bready      (pin_axil_bready),
    .axil_bresp       (axil_bresp),
    .axil_arvalid     (pin_axil_arvalid),
    .axil_arready     (axil_arready),
    .axil_araddr      (pin_axil_araddr),
    .axil_rvalid      (axil_rvalid),
    .axil_rready      (pin_axil_rready),
    .axil_rdata       (axil_rdata),
    .axil_rresp       (axil_rresp),
    .scan_en          (pin_scan_en),
    .scan_in          (pin_scan_in),
    .scan_out         (scan_out)
  );

  // LANE CONTROL TAPS
  // The only references into the unit. The sign-off bench must not reach
  // inside the design, so they are compiled only with +define+VPU_TB_LANE_TAPS
  // for the fullrate run and the workload's rates per operation.
`ifdef VPU_TB_LANE_TAPS
  localparam bit LANE_TAPS = 1'b1;

  `define VPU_TB_TAP(name) {dut.u_lane3.name, dut.u_lane2.name, dut.u_lane1.name, dut.u_lane0.name}
  wire [3:0]  tap_rd_valid  = `VPU_TB_TAP(ctl_rd_valid);
  wire [3:0]  tap_fire      = `VPU_TB_TAP(ctl_fire);
  wire [11:0] tap_fire_mode = `VPU_TB_TAP(ctl_fire_mode);
  wire [3:0]  tap_wr_valid  = `VPU_TB_TAP(ctl_wr_valid);
  wire [3:0]  tap_wr_commit = `VPU_TB_TAP(ctl_wr_commit);
  wire [3:0]  tap_wr_bk     = `VPU_TB_TAP(ctl_wr_bk);
  wire [3:0]  tap_bk_wr     = `VPU_TB_TAP(ctl_bk_wr);
  wire [3:0]  tap_bk_rd     = `VPU_TB_TAP(ctl_bk_rd);
  wire [2:0]  tap_nf        = dut.u_lane0.ctl_nf;
  wire        tap_bk_zip    = dut.u_lane0.ctl_bk_zip;
  `undef VPU_TB_TAP
`else
  localparam bit LANE_TAPS = 1'b0;

  wire [3:0]  tap_rd_valid  = '0;
  wire [3:0]  tap_fire      = '0;
  wire [11:0] tap_fire_mode = '0;
  wire [3:0]  tap_wr_valid  = '0;
  wire [3:0]  tap_wr_commit = '0;
  wire [3:0]  tap_wr_bk     = '0;
  wire [3:0]  tap_bk_wr     = '0;
  wire [3:0]  tap_bk_rd     = '0;
  wire [2:0]  tap_nf        = '0;
  wire        tap_bk_zip    = 1'b0;
`endif

  // One word of the four lanes' control ports, as sampled in its cycle C0.
  // Each field acts in the stage of the lane control table: reads in C1,
  // fires in C3, buffer reads in C2 or C5 and writes in C6.
  typedef struct packed {
    logic [3:0] rd;        // ctl_rd_valid
    logic [3:0] move;      // fire in block pack or block unpack
    logic [3:0] fire;      // any other fire
    logic [3:0] commit;    // ctl_wr_valid and ctl_wr_commit, merging shf_in
    logic [3:0] commit_bk; // ctl_wr_valid and ctl_wr_commit, merging the buffer read
    logic [3:0] bk;        // ctl_bk_wr or ctl_bk_rd
    logic [2:0] nf;
    logic       zip;
  } tap_t;

  tap_t   tap_q[$];
  bit     tap_on = 1'b0;

  function automatic logic [3:0] block_moves(logic [3:0] fire, logic [11:0] mode);
    logic [3:0] m;
    for (int j = 0; j < 4; j++)
      m[j] = fire[j] && mode[3*j +: 3] inside {3'd6, 3'd7};
    return m;
  endfunction

  always @(negedge clk)
    if (tap_on) begin
      tap_t t;
      t.rd        = tap_rd_valid;
      t.move      = block_moves(tap_fire, tap_fire_mode);
      t.fire      = tap_fire & ~t.move;
      t.commit    = tap_wr_valid & tap_wr_commit & ~tap_wr_bk;
      t.commit_bk = tap_wr_valid & tap_wr_commit & tap_wr_bk;
      t.bk        = tap_bk_wr | tap_bk_rd;
      t.nf        = tap_nf;
      t.zip       = tap_bk_zip;
      tap_q.push_back(t);
    end

  // FABRIC CLOCK ENABLE
  // The fabric's AXI clock rises at even edges, so the enable is launched
  // at every even edge and dropped at every odd one.
  always begin
    @(posedge clk);
    #(ENGINE_SKEW);
    axil_clk_en = (edge_n % 2 == 0);
  end

  // RUN STATE
  string  test_name = "";
  int     error_count = 0;
  bit     checks_on = 1'b0;
  bit     phase_check = 1'b0;
  longint watchdog_edges = 200000;

  // RANDOM NUMBERS
  longint unsigned rng_state = 64'h9E37_79B9_7F4A_7C15;

  // OPERATIONS
  class vop;
    int          index;
    int          opcode;
    int          func;
    int          eew;
    int          vd;
    int          vs1;
    int          vs2;
    int          vt;
    int          nf = 1;
    int          vm = 1;
    int          ta = 1;
    int          ma = 1;
    int          vl;
    int          vstart;
    int          amount;
    int          tag;
    logic [63:0] scalar = '0;
    logic [26:0] reserved = '0;
    int          delay;
    bit          legal;
    longint      accept_edge = -1;
    longint      done_edge = -1;
    byte unsigned mem[];   // load image, whole beats
    int          send_beats;
    int          last_at;
    bit          steady;         // st_ready stays high, so the beats must come back to back
    longint      first_beat = -1;
    longint      last_beat = -1;

    function logic [95:0] word();
      logic [95:0] w;
      w = '0;
      w[3:0]   = opcode[3:0];
      w[7:4]   = func[3:0];
      w[9:8]   = eew[1:0];
      w[14:10] = vd[4:0];
      w[19:15] = vs1[4:0];
      w[24:20] = vs2[4:0];
      w[29:25] = vt[4:0];
      w[32:30] = 3'(nf - 1);
      w[33]    = vm[0];
      w[34]    = ta[0];
      w[35]    = ma[0];
      w[46:36] = vl[10:0];
      w[57:47] = vstart[10:0];
      w[63:58] = amount[5:0];
      w[68:64] = tag[4:0];
      w[95:69] = reserved;
      return w;
    endfunction

    function string describe();
      string names[16] = '{"MOVE", "ALU_VV", "ALU_VX", "ROTATE", "ZIP", "UNZIP", "LOAD", "STORE",
                           "MVXS", "SPLAT", "MSET", "OP11", "OP12", "OP13", "OP14", "OP15"};
      return $sformatf("#%0d %s tag %0d e%0d nf %0d vd v%0d vs1 v%0d vs2 v%0d vt v%0d vm %0d ta %0d ma %0d vl %0d vstart %0d func %0d amount %0d%s (taken at cycle %0d)",
                       index, names[opcode], tag, 8 << eew, nf, vd, vs1, vs2, vt, vm, ta, ma, vl,
                       vstart, func, amount, legal ? "" : " illegal", accept_edge);
    endfunction
  endclass

  // REFERENCE MODEL STATE
  // Every byte is exact, one of two values (agnostic writes) or unknown.
  byte unsigned mval [32][1024];
  byte unsigned malt [32][1024];
  bit           mamb [32][1024];
  bit           munk [32][1024];
  bit           mbit [1024];
  bit           mbit_unk [1024];
  int           mask_eew = -1;
  int           err_expected = 0;
  int           ops_base = 0;
  bit           ops_track = 1'b1;
  longint       bytes_checked = 0;

  logic [63:0]  rval [1024];
  bit           rok  [1024];
  vop           writer [32];   // last operation that wrote each register

  // CYCLE COUNT MODEL
  logic [63:0]  count_value = '0;    // 64-bit count just after edge count_edge
  longint       count_edge = 0;
  bit           count_on = 1'b1;
  logic [63:0]  count_seen = '0;     // count at the last CYCLES read
  logic [31:0]  count_snapshot = '0;

  localparam int ST_PRE      = 0;
  localparam int ST_BODY     = 1;
  localparam int ST_TAIL     = 2;
  localparam int ST_INACTIVE = 3;
  localparam int ST_MAYBE    = 4;

  // PORT QUEUES
  typedef struct packed {
    logic         last;
    logic [255:0] data;
    logic [63:0]  edge_at;     // edge at which a store beat was taken
  } beat_t;

  vop     pend_q[$];
  vop     acc[$];
  vop     cur_op;
  beat_t  ld_q[$];
  beat_t  st_q[$];
  logic [63:0] wb_q[$];
  int     done_count = 0;
  int     chk_idx = 0;
  int     idle_count = 1000;
  int     tag_seq = 0;
  bit     ld_on = 1'b0;
  longint ld_beats_taken = 0;
  longint store_lead;          // idle 8-register stores: cycles from the offer to the issue
  longint store_first_accept;
  longint store_beat_parity;   // parity of the first store's beat 0
  bit [1:0] store_offsets;     // both store offsets seen
  longint st_beats_taken = 0;
  longint ld_edges[$];         // edge of every load beat taken
  int     ld_owed[$];          // beats still owed to each accepted load
  longint ld_cur[$];           // edges of the beats of the load in progress
  longint ld_end_edge = -1;
  int     void_issues = 0;

  int     ld_gap_pct = 20;
  int     st_stall_pct = 20;
  int     wb_stall_pct = 30;

  // FALLING-EDGE SAMPLES
  // The port models run from the first rising edge, before the first sample.
  logic         s_rst_n = 1'b0;
  logic         s_issue_valid = 1'b0, s_issue_ready = 1'b0, s_done_valid = 1'b0;
  logic [4:0]   s_done_tag = '0;
  logic         s_wb_valid = 1'b0, s_wb_ready = 1'b0;
  logic [63:0]  s_wb_data = '0;
  logic         s_ld_valid = 1'b0, s_ld_ready = 1'b0;
  logic         s_st_valid = 1'b0, s_st_ready = 1'b0, s_st_last = 1'b0;
  logic [255:0] s_st_data = '0;
  logic         s_aresetn = 1'b0;
  logic         s_awvalid = 1'b0, s_awready = 1'b0, s_wvalid = 1'b0, s_wready = 1'b0;
  logic         s_bvalid = 1'b0, s_bready = 1'b0;
  logic [1:0]   s_bresp = '0, s_rresp = '0;
  logic         s_arvalid = 1'b0, s_arready = 1'b0, s_rvalid = 1'b0, s_rready = 1'b0;
  logic [31:0]  s_rdata = '0;
  logic [40:0]  s_axi_out = '0, p_axi_out = '0;

  // PORT MODELS
  logic [1:0]   rst_hist = 2'b00;
  bit           axi_rst_prev = 1'b0;
  logic         p_st_valid = 1'b0, p_st_ready = 1'b0, p_st_last = 1'b0;
  logic [255:0] p_st_data = '0;
  logic         p_wb_valid = 1'b0, p_wb_ready = 1'b0;
  logic [63:0]  p_wb_data = '0;

  // TEST SETTINGS
  int rb_scratch = 31;         // scratch register of readback stores
  int axi_ready_max = 2;       // longest rready or bready delay
  bit traffic_stop = 1'b0;
  bit dirty [32];              // may differ from an exact model value
  int rnd_mask_eew = -1;

  // BENCH
  class bench;

    // REPORTING
    function void fail(string msg);
      error_count++;
      if (error_count <= 40)
        $display("ERROR cycle %0d [%s] %s", edge_n, test_name, msg);
    endfunction

    function void note(string msg);
      $display("NOTE cycle %0d [%s] %s", edge_n, test_name, msg);
    endfunction

    // RANDOM NUMBERS
    function longint unsigned rnd64();
      rng_state ^= rng_state << 13;
      rng_state ^= rng_state >> 7;
      rng_state ^= rng_state << 17;
      return rng_state;
    endfunction

    function int urand(int lo, int hi);
      longint unsigned span = longint'(hi - lo + 1);
      return lo + int'(rnd64() % span);
    endfunction

    function bit chance(int pct);
      return urand(0, 99) < pct;
    endfunction

    // OPERATION BUILDERS
    function int elems(int eew);
      return 1024 >> eew;
    endfunction

    function int row_elems(int eew);
      return 64 >> eew;
    endfunction

    function int xfer_beats(vop op);
      return (op.vl * op.nf * (1 << op.eew) + 31) / 32;
    endfunction

    function vop new_op(int opcode, int eew, int vd, int vs1, int vl);
      vop op = new();
      op.opcode = opcode;
      op.eew    = eew;
      op.vd     = vd;
      op.vs1    = vs1;
      op.vl     = vl;
      return op;
    endfunction

    function vop op_load(int eew, int nf, int vd, int vt, int vl);
      vop op = new_op(OP_LOAD, eew, vd, 0, vl);
      op.nf = nf;
      op.vt = vt;
      return op;
    endfunction

    function vop op_store(int eew, int nf, int vs1, int vt, int vl);
      vop op = new_op(OP_STORE, eew, 0, vs1, vl);
      op.nf = nf;
      op.vt = vt;
      return op;
    endfunction

    function vop op_alu(int vx, int func, int eew, int vd, int vs1, int vs2, int vl);
      vop op = new_op(vx ? OP_ALU_VX : OP_ALU_VV, eew, vd, vs1, vl);
      op.func = func;
      op.vs2  = vx ? 0 : vs2;
      return op;
    endfunction

    function vop op_group(int opcode, int eew, int nf, int vd, int vs1, int vl);
      vop op = new_op(opcode, eew, vd, vs1, vl);
      op.nf = nf;
      return op;
    endfunction

    function bit groups_clash(int a, int b, int nf);
      return (a + nf > 32) || (b + nf > 32) || (a < b + nf && b < a + nf);
    endfunction

    function bit op_legal(vop op);
      if (op.opcode > OP_MSET)
        return 0;
      if (!(op.opcode inside {OP_MVXS, OP_MSET}) && (op.vl > elems(op.eew) || op.vstart >= elems(op.eew)))
        return 0;
      case (op.opcode)
        OP_ZIP, OP_UNZIP: begin
          if (op.vstart != 0 || groups_clash(op.vs1, op.vd, op.nf))
            return 0;
        end
        OP_LOAD:
          if (op.vstart != 0 || groups_clash(op.vd, op.vt, op.nf))
            return 0;
        OP_STORE:
          if (op.vstart != 0 || !op.vm || groups_clash(op.vs1, op.vt, op.nf))
            return 0;
        default: ;
      endcase
      return 1;
    endfunction

    // REFERENCE MODEL
    function void model_unknown_all();
      for (int v = 0; v < 32; v++)
        for (int b = 0; b < 1024; b++) begin
          munk[v][b] = 1'b1;
          mamb[v][b] = 1'b0;
        end
      for (int i = 0; i < 1024; i++)
        mbit_unk[i] = 1'b1;
    endfunction

    function void reg_unknown(int v);
      for (int b = 0; b < 1024; b++) begin
        munk[v][b] = 1'b1;
        mamb[v][b] = 1'b0;
      end
    endfunction

    function logic [63:0] el_val(int v, int i, int sb);
      logic [63:0] x = '0;
      for (int b = 0; b < sb; b++)
        x[8*b +: 8] = mval[v][i*sb + b];
      return x;
    endfunction

    function bit el_exact(int v, int i, int sb);
      for (int b = 0; b < sb; b++)
        if (munk[v][i*sb + b] || mamb[v][i*sb + b])
          return 0;
      return 1;
    endfunction

    function logic [63:0] width_mask(int sb);
      return (sb == 8) ? 64'hFFFF_FFFF_FFFF_FFFF : ((64'd1 << (8 * sb)) - 1);
    endfunction

    function logic [63:0] sext(logic [63:0] x, int sb);
      logic [63:0] m = width_mask(sb);
      x &= m;
      if (sb < 8 && x[8*sb - 1])
        x |= ~m;
      return x;
    endfunction

    function logic [63:0] alu(int func, int sb, logic [63:0] a, logic [63:0] b);
      logic [63:0] m = width_mask(sb);
      logic signed [63:0] sa, sbv;
      logic [63:0] r;
      int sh;
      a &= m;
      b &= m;
      sa = sext(a, sb);
      sbv = sext(b, sb);
      sh = int'(b % (8 * sb));
      case (func)
        0:  r = a + b;
        1:  r = a - b;
        2:  r = a & b;
        3:  r = a | b;
        4:  r = a ^ b;
        5:  r = (a < b) ? a : b;
        6:  r = (sa < sbv) ? a : b;
        7:  r = (a > b) ? a : b;
        8:  r = (sa > sbv) ? a : b;
        9:  r = (a == b) ? m : '0;
        10: r = (a < b) ? m : '0;
        11: r = (sa < sbv) ? m : '0;
        12: r = a << sh;
        13: r = a >> sh;
        14: r = sa >>> sh;
        default: r = b;
      endcase
      return r & m;
    endfunction

    // mi is the element's mask bit, its segment in a ZIP
    function int el_state(int i, int mi, int eew, int vstart, int vl, int vm);
      if (i < vstart)
        return ST_PRE;
      if (i >= vl)
        return ST_TAIL;
      if (vm)
        return ST_BODY;
      if (mask_eew != eew || mbit_unk[mi])
        return ST_MAYBE;
      return mbit[mi] ? ST_BODY : ST_INACTIVE;
    endfunction

    function void put_exact(int v, int i, int sb);
      for (int b = 0; b < sb; b++) begin
        mamb[v][i*sb + b] = 1'b0;
        munk[v][i*sb + b] = !rok[i];
        mval[v][i*sb + b] = rval[i][8*b +: 8];
      end
    endfunction

    function void put_either(int v, int i, int sb);
      for (int b = 0; b < sb; b++) begin
        int idx = i*sb + b;
        byte unsigned nb = rval[i][8*b +: 8];
        if (!rok[i]) begin
          munk[v][idx] = 1'b1;
          mamb[v][idx] = 1'b0;
        end else if (munk[v][idx]) begin
        end else if (mamb[v][idx]) begin
          if (nb != mval[v][idx] && nb != malt[v][idx]) begin
            munk[v][idx] = 1'b1;
            mamb[v][idx] = 1'b0;
          end
        end else if (nb != mval[v][idx]) begin
          mamb[v][idx] = 1'b1;
          malt[v][idx] = mval[v][idx];
          mval[v][idx] = nb;
        end
      end
    endfunction

    // Write rval into register v under the body, tail, mask and prestart rules.
    // A ZIP passes its nf and the group index of the register's element 0, so
    // that element i takes the mask bit of its segment.
    function void commit(int v, int eew, int vstart, int vl, int vm, int ta, int ma,
                         int zip_nf = 0, int zip_base = 0);
      int sb = 1 << eew;
      int rl = row_elems(eew);
      writer[v] = acc[chk_idx];
      for (int r = 0; r < 16; r++) begin
        int st [64];
        bit any_body = 1'b0;
        bit any_maybe = 1'b0;
        bit any_inactive = 1'b0;
        for (int q = 0; q < rl; q++) begin
          int i = r*rl + q;
          st[q] = el_state(i, (zip_nf > 0) ? (zip_base + i) / zip_nf : i, eew, vstart, vl, vm);
          if (st[q] == ST_BODY)
            any_body = 1'b1;
          if (st[q] == ST_MAYBE)
            any_maybe = 1'b1;
          if (st[q] == ST_INACTIVE)
            any_inactive = 1'b1;
        end
        // Under ma = 1 a row whose elements are all masked off may be written.
        if (!any_body && !any_maybe && !(ma && any_inactive))
          continue;
        for (int q = 0; q < rl; q++) begin
          int i = r*rl + q;
          case (st[q])
            ST_BODY:     put_exact(v, i, sb);
            ST_TAIL:     if (ta) put_either(v, i, sb);
            ST_INACTIVE: if (ma) put_either(v, i, sb);
            ST_MAYBE:    put_either(v, i, sb);
            default: ;
          endcase
        end
      end
    endfunction

    // Compare one observed byte with the model and take it as the new state.
    function bit observe(int v, int idx, byte unsigned got);
      bit ok;
      if (munk[v][idx])
        ok = 1'b1;
      else if (mamb[v][idx])
        ok = (got == mval[v][idx]) || (got == malt[v][idx]);
      else
        ok = (got == mval[v][idx]);
      if (!munk[v][idx])
        bytes_checked++;
      mval[v][idx] = got;
      munk[v][idx] = 1'b0;
      mamb[v][idx] = 1'b0;
      return ok;
    endfunction

    function string byte_expect(int v, int idx);
      if (munk[v][idx])
        return "any";
      if (mamb[v][idx])
        return $sformatf("%02h or %02h", mval[v][idx], malt[v][idx]);
      return $sformatf("%02h", mval[v][idx]);
    endfunction

    // Registers that an unfinished operation may have written.
    function void forget_writes(vop op);
      if (!op.legal)
        return;
      case (op.opcode)
        OP_MOVE, OP_ALU_VV, OP_ALU_VX, OP_ROTATE, OP_SPLAT:
          reg_unknown(op.vd);
        OP_ZIP, OP_UNZIP:
          for (int f = 0; f < op.nf; f++)
            reg_unknown(op.vd + f);
        OP_LOAD:
          for (int f = 0; f < op.nf; f++) begin
            reg_unknown(op.vd + f);
            reg_unknown(op.vt + f);
          end
        OP_STORE:
          for (int f = 0; f < op.nf; f++)
            reg_unknown(op.vt + f);
        OP_MSET:
          for (int i = 0; i < 1024; i++)
            mbit_unk[i] = 1'b1;
        default: ;
      endcase
    endfunction

    function void apply_lane_op(vop op);
      int sb = 1 << op.eew;
      int ne = elems(op.eew);
      int rl = row_elems(op.eew);
      logic [63:0] m = width_mask(sb);
      for (int i = 0; i < ne; i++) begin
        case (op.opcode)
          OP_MOVE: begin
            rval[i] = el_val(op.vs1, i, sb);
            rok[i]  = el_exact(op.vs1, i, sb);
          end
          OP_SPLAT: begin
            rval[i] = op.scalar & m;
            rok[i]  = 1'b1;
          end
          OP_ROTATE: begin
            int q = i % rl;
            int p = (q - (op.amount % rl) + rl) % rl;
            int src = i - q + p;
            rval[i] = el_val(op.vs1, src, sb);
            rok[i]  = el_exact(op.vs1, src, sb);
          end
          OP_ALU_VV: begin
            rval[i] = alu(op.func, sb, el_val(op.vs1, i, sb), el_val(op.vs2, i, sb));
            rok[i]  = el_exact(op.vs1, i, sb) && el_exact(op.vs2, i, sb);
          end
          default: begin
            rval[i] = alu(op.func, sb, el_val(op.vs1, i, sb), op.scalar);
            rok[i]  = el_exact(op.vs1, i, sb);
          end
        endcase
      end
      commit(op.vd, op.eew, op.vstart, op.vl, op.vm, op.ta, op.ma);
    endfunction

    function void apply_zip(vop op);
      int sb = 1 << op.eew;
      int ne = elems(op.eew);
      for (int g = 0; g < op.nf; g++) begin
        int body = op.vl * op.nf - g * ne;
        for (int i = 0; i < ne; i++) begin
          int n = g * ne + i;
          rval[i] = el_val(op.vs1 + n % op.nf, n / op.nf, sb);
          rok[i]  = el_exact(op.vs1 + n % op.nf, n / op.nf, sb);
        end
        commit(op.vd + g, op.eew, 0, body < 0 ? 0 : (body > ne ? ne : body), op.vm, op.ta, op.ma,
               op.nf, g * ne);
      end
    endfunction

    function void apply_unzip(vop op);
      int sb = 1 << op.eew;
      int ne = elems(op.eew);
      for (int f = 0; f < op.nf; f++) begin
        for (int i = 0; i < ne; i++) begin
          int n = i * op.nf + f;
          rval[i] = el_val(op.vs1 + n / ne, n % ne, sb);
          rok[i]  = el_exact(op.vs1 + n / ne, n % ne, sb);
        end
        commit(op.vd + f, op.eew, 0, op.vl, op.vm, op.ta, op.ma);
      end
    endfunction

    // Load tails take whatever the scratch group held, so they are unknown.
    function void apply_load(vop op);
      int sb = 1 << op.eew;
      int ne = elems(op.eew);
      int received = op.send_beats * 32;
      if (op.last_at != xfer_beats(op) - 1)
        err_expected++;
      for (int f = 0; f < op.nf; f++) begin
        for (int i = 0; i < ne; i++) begin
          int n = i * op.nf + f;
          rval[i] = '0;
          rok[i]  = (i < op.vl) && ((n + 1) * sb <= received);
          if (rok[i])
            for (int b = 0; b < sb; b++)
              rval[i][8*b +: 8] = op.mem[n*sb + b];
        end
        commit(op.vd + f, op.eew, 0, op.vl, op.vm, op.ta, op.ma);
      end
      for (int f = 0; f < op.nf; f++)
        reg_unknown(op.vt + f);
    endfunction

    function void apply_mset(vop op);
      int sb = 1 << op.eew;
      int ne = elems(op.eew);
      mask_eew = op.eew;
      for (int i = 0; i < 1024; i++) begin
        if (i < ne && el_exact(op.vs1, i, sb)) begin
          mbit[i]     = (el_val(op.vs1, i, sb) != 0);
          mbit_unk[i] = 1'b0;
        end else
          mbit_unk[i] = 1'b1;
      end
    endfunction

    // CHECKER
    function bit check_store(vop op);
      int sb = 1 << op.eew;
      int nbytes = op.vl * op.nf * sb;
      int nb = xfer_beats(op);
      int take = nb;
      int bad = 0;
      if (nb > 0) begin
        int early = -1;
        for (int k = 0; k < st_q.size() && k < nb; k++)
          if (st_q[k].last && k < nb - 1) begin
            early = k;
            break;
          end
        if (early < 0 && st_q.size() < nb)
          return 0;
        if (early >= 0) begin
          take = early + 1;
          fail($sformatf("st_last on beat %0d of %0d: %s", early, nb, op.describe()));
        end
      end
      for (int k = 0; k < take; k++) begin
        beat_t bt = st_q.pop_front();
        if (k == 0)
          op.first_beat = bt.edge_at;
        else if (op.steady && longint'(bt.edge_at) != op.last_beat + 1)
          fail($sformatf("store beat %0d taken %0d cycles after beat %0d with st_ready high: %s",
                         k, longint'(bt.edge_at) - op.last_beat, k - 1, op.describe()));
        op.last_beat = bt.edge_at;
        if (k == nb - 1 && !bt.last)
          fail($sformatf("st_last missing on the last beat %0d: %s", k, op.describe()));
        for (int j = 0; j < 32; j++) begin
          int p = 32 * k + j;
          byte unsigned got = bt.data[8*j +: 8];
          if (p < nbytes) begin
            int mi = p / sb;
            int v = op.vs1 + mi % op.nf;
            int idx = (mi / op.nf) * sb + p % sb;
            string exp_s = byte_expect(v, idx);
            if (!observe(v, idx, got)) begin
              bad++;
              if (bad <= 4)
                fail($sformatf("store byte %0d (v%0d byte %0d) is %02h, expected %s: %s",
                               p, v, idx, got, exp_s, op.describe()));
              if (bad == 1 && writer[v] != null)
                fail($sformatf("v%0d was last written by %s", v, writer[v].describe()));
            end
          end else if (got != 0) begin
            bad++;
            if (bad <= 4)
              fail($sformatf("store padding byte %0d is %02h, expected 00: %s", p, got, op.describe()));
          end
        end
      end
      if (bad > 4)
        fail($sformatf("%0d store bytes wrong in all: %s", bad, op.describe()));
      for (int f = 0; f < op.nf; f++)
        reg_unknown(op.vt + f);
      return 1;
    endfunction

    function bit check_mvxs(vop op);
      int sb = 1 << op.eew;
      logic [63:0] got, exp_a, exp_b;
      bit any_unk = 1'b0;
      bit ok;
      if (wb_q.size() == 0)
        return 0;
      got = wb_q.pop_front();
      exp_a = '0;
      exp_b = '0;
      for (int b = 0; b < sb; b++) begin
        exp_a[8*b +: 8] = mval[op.vs1][b];
        exp_b[8*b +: 8] = mamb[op.vs1][b] ? malt[op.vs1][b] : mval[op.vs1][b];
        if (munk[op.vs1][b])
          any_unk = 1'b1;
      end
      if (any_unk)
        ok = (got == sext(got, sb));
      else
        ok = (got == sext(exp_a, sb)) || (got == sext(exp_b, sb));
      if (!ok)
        fail($sformatf("scalar result %016h, expected %016h: %s", got, sext(exp_a, sb), op.describe()));
      for (int b = 0; b < sb; b++)
        void'(observe(op.vs1, b, got[8*b +: 8]));
      return 1;
    endfunction

    // Apply accepted operations in issue order, waiting for the store beats or
    // scalar result that each check needs.
    function void checker_poll();
      while (chk_idx < acc.size()) begin
        vop op = acc[chk_idx];
        if (!op.legal) begin
          err_expected++;
        end else begin
          case (op.opcode)
            OP_STORE:
              if (!check_store(op))
                return;
            OP_MVXS:
              if (!check_mvxs(op))
                return;
            OP_ZIP:   apply_zip(op);
            OP_UNZIP: apply_unzip(op);
            OP_LOAD:  apply_load(op);
            OP_MSET:  apply_mset(op);
            default:  apply_lane_op(op);
          endcase
        end
        chk_idx++;
      end
    endfunction

    // PORT MODELS
    // ld_ready against the staging rules, for the cycle just sampled. A beat
    // of block n >= 2 needs the fill to have read block n - 2, which starts
    // once the port has taken that block's last beat and the fill has finished
    // the block before it, and moves one beat every two cycles.
    function void load_ready_rules();
      int k = ld_cur.size();
      if (s_ld_ready === 1'b1 && ld_end_edge == edge_n - 1)
        fail("ld_ready high in the cycle after the last beat of a load");
      else if (s_ld_ready === 1'b1 && ld_owed.size() == 0)
        fail("ld_ready high with no load waiting for a beat");
      if (ld_owed.size() == 0)
        return;
      if (s_ld_valid && s_ld_ready !== 1'b1 && k >= 1 && k <= 127)
        fail($sformatf("ld_ready low for beat %0d of a load, where beats 0 to 127 are taken one a cycle", k));
      if (s_ld_valid && s_ld_ready === 1'b1 && k >= 128 && k % 64 == 0) begin
        longint start = -1000000;
        for (int j = 0; j <= k / 64 - 2; j++) begin
          longint port_left = ld_cur[64*j + 63] + 1;
          start = (port_left > start + 128) ? port_left : start + 128;
        end
        if (edge_n < start + 127)
          fail($sformatf("load beat %0d taken %0d cycles after beat %0d, before the fill can have read block %0d",
                         k, edge_n - ld_cur[k - 65], k - 65, k / 64 - 2));
      end
    endfunction

    task engine_step();
      bit reset_edge = (s_rst_n !== 1'b1);

      // reset rules seen at the outputs
      if (checks_on) begin
        if ($isunknown({s_issue_ready, s_done_valid, s_wb_valid, s_ld_ready, s_st_valid}))
          fail("unknown value on a core ready or valid output");
        if (rst_hist[0] == 1'b0 &&
            (s_issue_ready || s_done_valid || s_wb_valid || s_ld_ready || s_st_valid))
          fail($sformatf("core outputs not low in the cycle after rst_n was sampled low (ready %b done %b wb %b ld_ready %b st_valid %b)",
                         s_issue_ready, s_done_valid, s_wb_valid, s_ld_ready, s_st_valid));
        if (rst_hist == 2'b01 && s_issue_ready !== 1'b1)
          fail("issue_ready low in the first cycle after reset");
      end

      // completions count even at a reset edge: the writes have reached the banks
      if (checks_on && s_done_valid === 1'b1) begin
        assert (done_count < acc.size())
          else fail($sformatf("issue_done with tag %0d but no operation outstanding", s_done_tag));
        if (done_count < acc.size()) begin
          assert (s_done_tag === acc[done_count].tag[4:0])
            else fail($sformatf("issue_done tag %0d out of order, expected %0d for %s",
                                s_done_tag, acc[done_count].tag, acc[done_count].describe()));
          acc[done_count].done_edge = edge_n;
          done_count++;
        end
      end

      if (!reset_edge) begin
        if (checks_on && rst_hist[0])
          load_ready_rules();
        if (s_issue_valid && s_issue_ready === 1'b1) begin
          vop op = cur_op;
          cur_op = null;
          idle_count = 0;
          op.index = acc.size();
          op.accept_edge = edge_n;
          acc.push_back(op);
          if (op.opcode == OP_LOAD && op.legal)
            for (int k = 0; k < op.send_beats; k++) begin
              beat_t bt;
              for (int j = 0; j < 32; j++)
                bt.data[8*j +: 8] = op.mem[32*k + j];
              bt.last = (k == op.last_at);
              ld_q.push_back(bt);
            end
          if (op.opcode == OP_LOAD && op.legal && op.send_beats > 0)
            ld_owed.push_back(op.send_beats);
        end
        if (s_wb_valid === 1'b1 && s_wb_ready)
          wb_q.push_back(s_wb_data);
        if (s_ld_valid && s_ld_ready === 1'b1) begin
          void'(ld_q.pop_front());
          ld_on = 1'b0;
          ld_beats_taken++;
          ld_edges.push_back(edge_n);
          ld_cur.push_back(edge_n);
          if (ld_owed.size() > 0 && ld_cur.size() >= ld_owed[0]) begin
            void'(ld_owed.pop_front());
            ld_cur.delete();
            ld_end_edge = edge_n;
          end
        end
        if (s_st_valid === 1'b1 && s_st_ready) begin
          beat_t bt;
          bt.data = s_st_data;
          bt.last = s_st_last;
          bt.edge_at = edge_n;
          st_q.push_back(bt);
          st_beats_taken++;
        end

        // valid held, data stable
        if (checks_on && rst_hist[0]) begin
          if (p_st_valid && !p_st_ready) begin
            assert (s_st_valid === 1'b1)
              else fail("st_valid dropped before st_ready");
            assert (s_st_valid !== 1'b1 || (s_st_data === p_st_data && s_st_last === p_st_last))
              else fail("st_data or st_last changed while waiting for st_ready");
          end
          if (p_wb_valid && !p_wb_ready) begin
            assert (s_wb_valid === 1'b1)
              else fail("scalar_wb_valid dropped before scalar_wb_ready");
            assert (s_wb_valid !== 1'b1 || s_wb_data === p_wb_data)
              else fail("scalar_wb_data changed while waiting for scalar_wb_ready");
          end
        end
      end else begin
        if (cur_op != null && s_issue_valid && s_issue_ready === 1'b1)
          void_issues++;
        cur_op = null;
        pend_q.delete();
        ld_q.delete();
        ld_owed.delete();
        ld_cur.delete();
        ld_on = 1'b0;
        idle_count = 1000;
      end

      p_st_valid = s_st_valid;
      p_st_ready = s_st_ready;
      p_st_last  = s_st_last;
      p_st_data  = s_st_data;
      p_wb_valid = s_wb_valid;
      p_wb_ready = s_wb_ready;
      p_wb_data  = s_wb_data;
      rst_hist = {rst_hist[0], s_rst_n === 1'b1};

      // AXI reset rules, at fabric edges
      if (edge_n % 2 == 0) begin
        if (checks_on && axi_rst_prev &&
            (s_awready || s_wready || s_bvalid || s_arready || s_rvalid))
          fail("AXI outputs not low in the AXI cycle after axil_aresetn was sampled low");
        if (checks_on && $isunknown({s_awready, s_wready, s_bvalid, s_arready, s_rvalid}))
          fail("unknown value on an AXI ready or valid output");
        axi_rst_prev = (s_aresetn !== 1'b1);
      end

      checker_poll();

      // drive the next cycle
      if (reset_edge) begin
        issue_valid = 1'b0;
        ld_valid = 1'b0;
      end else begin
        if (cur_op == null) begin
          if (pend_q.size() > 0 && idle_count >= pend_q[0].delay) begin
            cur_op = pend_q.pop_front();
            issue_op = cur_op.word();
            scalar_opnd = cur_op.scalar;
            issue_valid = 1'b1;
          end else begin
            issue_valid = 1'b0;
            issue_op = {rnd64(), rnd64()};
            scalar_opnd = rnd64();
            idle_count++;
          end
        end
        if (!ld_on && ld_q.size() > 0 && !chance(ld_gap_pct)) begin
          ld_data = ld_q[0].data;
          ld_last = ld_q[0].last;
          ld_valid = 1'b1;
          ld_on = 1'b1;
        end else if (!ld_on) begin
          ld_valid = 1'b0;
          ld_last = 1'b0;
          ld_data = {4{rnd64()}};
        end
      end
      st_ready = !chance(st_stall_pct);
      scalar_wb_ready = !chance(wb_stall_pct);
    endtask

    // TEST THREAD TIMING
    task step(int n = 1);
      repeat (n) begin
        @(posedge clk);
        #(THREAD_SKEW);
      end
    endtask

    task fabric_align();
      if (edge_n % 2 != 0)
        step();
    endtask

    task fabric_step(int n = 1);
      repeat (n) begin
        step();
        if (edge_n % 2 != 0)
          step();
      end
    endtask

    // OFFERING OPERATIONS
    task issue(vop op, int delay = 0);
      while (pend_q.size() > 3)
        step();
      op.delay = delay;
      op.tag = tag_seq % 32;
      tag_seq++;
      op.legal = op_legal(op);
      if (op.opcode == OP_LOAD) begin
        int nb = xfer_beats(op);
        if (op.mem.size() < nb * 32) begin
          int old = op.mem.size();
          op.mem = new[nb * 32](op.mem);
          for (int b = old; b < nb * 32; b++)
            op.mem[b] = rnd64();
        end
        if (op.send_beats == 0 && op.last_at == 0) begin
          op.send_beats = nb;
          op.last_at = nb - 1;
        end
        if (!op.legal) begin
          op.send_beats = 0;
          op.last_at = -1;
        end
      end
      pend_q.push_back(op);
    endtask

    task readback(int v, int scratch = -1, int vl_bytes = 1024);
      int eew = urand(0, 3);
      vop op;
      if (scratch < 0)
        scratch = (v == rb_scratch) ? (rb_scratch + 31) % 32 : rb_scratch;
      op = op_store(eew, 1, v, scratch, (vl_bytes + (1 << eew) - 1) >> eew);
      issue(op);
    endtask

    task readback_range(int lo, int hi, int scratch = -1);
      for (int v = lo; v <= hi; v++)
        readback(v, scratch);
    endtask

    task load_reg(int v, int scratch, int kind = 0);
      vop op = op_load(urand(0, 3), 1, v, scratch, 0);
      op.vl = elems(op.eew);
      op.mem = new[1024];
      for (int b = 0; b < 1024; b++)
        op.mem[b] = data_byte(kind);
      issue(op);
    endtask

    task load_regs(int lo, int hi, int scratch, int kind = 0);
      for (int v = lo; v <= hi; v++)
        load_reg(v, scratch, kind);
    endtask

    // Operand values that exercise carries, signs, compares and shifts.
    function byte unsigned data_byte(int kind);
      if (kind == 1)
        case (urand(0, 9))
          0: return 8'h00;
          1: return 8'hFF;
          2: return 8'h80;
          3: return 8'h7F;
          4: return 8'h01;
          5: return 8'(urand(0, 70));
          default: return rnd64();
        endcase
      return rnd64();
    endfunction

    function logic [63:0] special_scalar();
      case (urand(0, 7))
        0: return 64'h0;
        1: return 64'hFFFF_FFFF_FFFF_FFFF;
        2: return 64'h8000_0000_0000_0080;
        3: return 64'h7FFF_FFFF_FFFF_FF7F;
        4: return 64'(urand(0, 70));
        default: return rnd64();
      endcase
    endfunction

    // Register with elements zero or not, for MSET.
    task load_mask_source(int v, int scratch, int eew, int density);
      vop op = op_load(eew, 1, v, scratch, elems(eew));
      int sb = 1 << eew;
      op.mem = new[1024];
      for (int i = 0; i < elems(eew); i++) begin
        bit on = chance(density);
        for (int b = 0; b < sb; b++)
          op.mem[i*sb + b] = 8'h00;
        if (on)
          op.mem[i*sb + urand(0, sb - 1)] = 8'(urand(1, 255));
      end
      issue(op);
    endtask

    task mset(int eew, int vs1);
      issue(new_op(OP_MSET, eew, 0, vs1, elems(eew)));
    endtask

    task drain(int limit = 60000);
      longint start = edge_n;
      while (pend_q.size() > 0 || cur_op != null || done_count < acc.size() ||
             chk_idx < acc.size() || ld_q.size() > 0) begin
        if (edge_n - start > limit) begin
          if (done_count < acc.size())
            fail($sformatf("drain timed out, %0d operations without done, oldest %s",
                           acc.size() - done_count, acc[done_count].describe()));
          else if (chk_idx < acc.size())
            fail($sformatf("drain timed out waiting for the data of %s", acc[chk_idx].describe()));
          else
            fail($sformatf("drain timed out, %0d pending, %0d load beats untaken", pend_q.size(), ld_q.size()));
          $display("BENCH FAIL");
          $finish;
        end
        step();
      end
      step(4);
      if (st_q.size() > 0)
        fail($sformatf("%0d store beats left over with no store to take them", st_q.size()));
      if (wb_q.size() > 0)
        fail($sformatf("%0d scalar results left over", wb_q.size()));
      st_q.delete();
      wb_q.delete();
    endtask

    // AXI4-LITE MASTER
    task axi_read(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp,
                            output longint ar_edge, output bit aborted, input int rready_delay = -1);
      int n = 0;
      aborted = 1'b0;
      data = '0;
      resp = '0;
      ar_edge = -1;
      fabric_align();
      axil_araddr = addr;
      axil_arvalid = 1'b1;
      forever begin
        fabric_step();
        if (s_aresetn !== 1'b1) begin
          axil_arvalid = 1'b0;
          aborted = 1'b1;
          return;
        end
        if (s_arvalid && s_arready === 1'b1)
          break;
        if (++n > 64) begin
          fail($sformatf("AXI read of %03h: no arready", addr));
          axil_arvalid = 1'b0;
          aborted = 1'b1;
          return;
        end
      end
      ar_edge = edge_n;
      axil_arvalid = 1'b0;
      axil_araddr = 12'(rnd64());
      if (rready_delay < 0)
        rready_delay = urand(0, axi_ready_max);
      n = 0;
      forever begin
        logic        held = s_rvalid === 1'b1 && !s_rready;
        logic [33:0] held_val = {s_rresp, s_rdata};
        axil_rready = (n >= rready_delay);
        fabric_step();
        if (s_aresetn !== 1'b1) begin
          axil_rready = 1'b0;
          aborted = 1'b1;
          return;
        end
        if (held && n > 0 && (s_rvalid !== 1'b1 || {s_rresp, s_rdata} !== held_val))
          fail($sformatf("AXI read of %03h: rvalid dropped or rdata changed before rready", addr));
        if (s_rvalid === 1'b1 && s_rready)
          break;
        if (++n > 64) begin
          fail($sformatf("AXI read of %03h: no rvalid", addr));
          axil_rready = 1'b0;
          aborted = 1'b1;
          return;
        end
      end
      data = s_rdata;
      resp = s_rresp;
      axil_rready = 1'b0;
    endtask

    // order: 0 AW and W together, 1 AW first, 2 W first
    task axi_write(input logic [11:0] addr, input logic [31:0] wdata, input logic [3:0] strb,
                             input int order, output logic [1:0] resp, output longint wr_edge,
                             output bit aborted, input int lag = 2, input int bready_delay = -1);
      longint aw_edge = -1, w_edge = -1;
      int n = 0;
      int wait_other = 0;
      aborted = 1'b0;
      resp = '0;
      wr_edge = -1;
      fabric_align();
      axil_awaddr = addr;
      axil_wdata = wdata;
      axil_wstrb = strb;
      axil_awvalid = (order != 2);
      axil_wvalid = (order != 1);
      forever begin
        fabric_step();
        if (s_aresetn !== 1'b1) begin
          axil_awvalid = 1'b0;
          axil_wvalid = 1'b0;
          aborted = 1'b1;
          return;
        end
        if (s_bvalid === 1'b1)
          fail($sformatf("AXI write of %03h: bvalid before both address and data were taken", addr));
        if (s_awvalid && s_awready === 1'b1) begin
          aw_edge = edge_n;
          axil_awvalid = 1'b0;
        end
        if (s_wvalid && s_wready === 1'b1) begin
          w_edge = edge_n;
          axil_wvalid = 1'b0;
        end
        if (aw_edge >= 0 && w_edge >= 0)
          break;
        if (aw_edge >= 0 || w_edge >= 0)
          wait_other++;
        if (order == 1 && aw_edge >= 0 && wait_other >= lag)
          axil_wvalid = (w_edge < 0);
        if (order == 2 && w_edge >= 0 && wait_other >= lag)
          axil_awvalid = (aw_edge < 0);
        if (++n > 64) begin
          fail($sformatf("AXI write of %03h: address or data not taken", addr));
          axil_awvalid = 1'b0;
          axil_wvalid = 1'b0;
          aborted = 1'b1;
          return;
        end
      end
      wr_edge = (aw_edge > w_edge) ? aw_edge : w_edge;
      axil_awaddr = 12'(rnd64());
      axil_wdata = 32'(rnd64());
      if (bready_delay < 0)
        bready_delay = urand(0, axi_ready_max);
      n = 0;
      forever begin
        logic       held = s_bvalid === 1'b1 && !s_bready;
        logic [1:0] held_resp = s_bresp;
        axil_bready = (n >= bready_delay);
        fabric_step();
        if (s_aresetn !== 1'b1) begin
          axil_bready = 1'b0;
          aborted = 1'b1;
          return;
        end
        if (held && n > 0 && (s_bvalid !== 1'b1 || s_bresp !== held_resp))
          fail($sformatf("AXI write of %03h: bvalid dropped or bresp changed before bready", addr));
        if (s_bvalid === 1'b1 && s_bready)
          break;
        if (++n > 64) begin
          fail($sformatf("AXI write of %03h: no bvalid", addr));
          axil_bready = 1'b0;
          aborted = 1'b1;
          return;
        end
      end
      resp = s_bresp;
      axil_bready = 1'b0;
    endtask

    task rd(input logic [11:0] addr, output logic [31:0] data);
      logic [1:0] resp;
      longint e;
      bit ab;
      axi_read(addr, data, resp, e, ab);
      if (ab)
        fail($sformatf("AXI read of %03h aborted", addr));
      else if (resp !== OKAY)
        fail($sformatf("AXI read of %03h returned response %b", addr, resp));
    endtask

    task wr(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb = 4'hF);
      logic [1:0] resp;
      longint e;
      bit ab;
      axi_write(addr, data, strb, urand(0, 2), resp, e, ab);
      if (ab)
        fail($sformatf("AXI write of %03h aborted", addr));
      else if (resp !== OKAY)
        fail($sformatf("AXI write of %03h returned response %b", addr, resp));
    endtask

    task expect_reg(input logic [11:0] addr, input logic [31:0] value, input string what);
      logic [31:0] d;
      rd(addr, d);
      if (d !== value)
        fail($sformatf("%s: register %03h reads %h, expected %h", what, addr, d, value));
    endtask

    task clear_counters();
      drain();
      wr(A_CLEAR, 32'h1);
      err_expected = 0;
      ops_base = done_count;
    endtask

    // RESETS
    task core_reset_fixup();
      checker_poll();
      if (chk_idx < done_count)
        fail($sformatf("at reset %s had completed without its data", acc[chk_idx].describe()));
      for (int k = done_count; k < acc.size(); k++)
        forget_writes(acc[k]);
      st_q.delete();
      wb_q.delete();
      ld_q.delete();
      done_count = acc.size();
      chk_idx = acc.size();
      err_expected = 0;
      ops_base = done_count;
    endtask

    // Returns just after the first edge with rst_n high again.
    task core_reset(int cycles = 2);
      rst_n = 1'b0;
      step(2);
      core_reset_fixup();
      if (cycles > 2)
        step(cycles - 2);
      rst_n = 1'b1;
      step();
    endtask

    // Both domains for 2 AXI cycles, from a fabric edge.
    task both_resets();
      fabric_align();
      axil_aresetn = 1'b0;
      rst_n = 1'b0;
      step(2);
      core_reset_fixup();
      step(2);
      axil_aresetn = 1'b1;
      rst_n = 1'b1;
      step();
    endtask

    // Returns just after the first fabric edge with axil_aresetn high again.
    task axi_reset(int axi_cycles = 2);
      fabric_align();
      axil_aresetn = 1'b0;
      fabric_step(axi_cycles);
      axil_aresetn = 1'b1;
      fabric_step();
    endtask

    task power_on();
      model_unknown_all();
      rst_n = 1'b0;
      axil_aresetn = 1'b0;
      step(8);
      checks_on = 1'b1;
      fabric_align();
      rst_n = 1'b1;
      axil_aresetn = 1'b1;
      step(2);
    endtask

    // An operation offered in the first cycle after reset must be taken at the next edge.
    task issue_first(vop op);
      longint offered = edge_n;
      issue(op);
      step(2);
      if (op.accept_edge != offered + 1)
        fail($sformatf("operation offered in the first cycle after reset not taken at once: %s", op.describe()));
    endtask

    // COUNTER CHECKS
    task final_checks();
      logic [31:0] d;
      drain();
      rd(A_BANK_STALLS, d);
      if (d != 0)
        fail($sformatf("BANK_STALLS is %0d", d));
      rd(A_ERRORS, d);
      if (d != err_expected)
        fail($sformatf("ERRORS is %0d, expected %0d", d, err_expected));
      if (ops_track) begin
        rd(A_OPS, d);
        if (d != done_count - ops_base)
          fail($sformatf("OPS is %0d, expected %0d", d, done_count - ops_base));
      end
    endtask

    task latency_checks(output logic [31:0] rot, output logic [31:0] chain);
      rd(A_ROT_LAT, rot);
      rd(A_CHAIN_LAT, chain);
      if (rot != 4)
        fail($sformatf("ROT_LAT is %0d after shifter passes, expected the rotate latency of 4", rot));
      if (chain > 6)
        fail($sformatf("CHAIN_LAT is %0d, over the bound of 6", chain));
      if (chain == 0)
        fail("CHAIN_LAT is 0 after chained operations");
    endtask

    // CHAINED PAIRS
    task chain_store_pair(int eew, int src, int dst);
      vop st = op_store(urand(0, 3), 1, dst, 31, 0);
      st.vl = elems(st.eew);
      issue(new_op(OP_MOVE, eew, dst, src, elems(eew)));
      issue(st);
    endtask

    task chain_row_pair(int eew, int src, int mid, int dst);
      issue(new_op(OP_MOVE, eew, mid, src, row_elems(eew)));
      issue(new_op(OP_MOVE, eew, dst, mid, row_elems(eew)));
    endtask

    // TEST: SUSTAINED WORKLOAD
    // Between the clear and the counter reads every pass is a block pass whose
    // vl fills its last window or a one-read pass, so the shifter figure must
    // reach 512. Stores and drains would add busy cycles without commits, so
    // the data is read back only after the counters.
    task test_workload();
      int order [4][7] = '{'{2, 5, 3, 8, 4, 7, 6}, '{7, 3, 6, 2, 8, 4, 5},
                           '{4, 8, 5, 2, 7, 3, 6}, '{3, 6, 2, 8, 5, 7, 4}};
      int kinds [4] = '{OP_LOAD, OP_ZIP, OP_UNZIP, OP_ZIP};
      int groups [3] = '{0, 8, 16};
      logic [31:0] beats, commits, busy, bytes, stalls, rot, chain, table_chain;
      longint first_take, last_done;
      int eew, distance;
      vop passes[$];
      vop op;

      ld_gap_pct = 5;
      st_stall_pct = 5;
      rb_scratch = 31;
      load_regs(0, 23, 24);
      clear_counters();

      // block passes back to back: the direction alternates and nf changes
      // at every operation, each group read by the operation after next
      tap_q.delete();
      tap_on = LANE_TAPS;
      for (int p = 0; p < 28; p++) begin
        int nf = order[p / 7][p % 7];
        int eew = (p + p / 4) % 4;
        int rl = row_elems(eew);
        int vl = (p % 3 == 2) ? 2 * rl * urand(1, 7) : elems(eew);
        if (kinds[p % 4] == OP_LOAD)
          op = op_load(eew, nf, groups[p % 3], 24, vl);
        else
          op = op_group(kinds[p % 4], eew, nf, groups[p % 3], groups[(p + 1) % 3], vl);
        op.ta = urand(0, 1);
        issue(op);
        passes.push_back(op);
      end
      drain(120000);
      tap_on = 1'b0;

      // the transposes alone are measured by the rotate probe
      rd(A_ROT_LAT, rot);
      note($sformatf("ROT_LAT after the block passes alone: %0d", rot));
      if (rot != 4)
        fail($sformatf("ROT_LAT is %0d after the block passes alone, expected 4", rot));

      // a store chained behind a move and a one-row dependent move pair
      for (int k = 0; k < 2; k++) begin
        chain_store_pair(2 * k + 1, 1 + k, 17);
        chain_row_pair(2 * k, 3 + k, 18, 19);
      end
      drain();
      first_take = passes[0].accept_edge;
      last_done = acc[acc.size() - 1].done_edge;

      rd(A_SHF_BEATS, beats);
      rd(A_SHF_COMMITS, commits);
      rd(A_SHF_BUSY, busy);
      rd(A_SHF_BYTES, bytes);
      rd(A_BANK_STALLS, stalls);
      rd(A_ROT_LAT, rot);
      rd(A_CHAIN_LAT, chain);
      if (rot != 4)
        fail($sformatf("ROT_LAT is %0d after the workload, expected 4", rot));
      if (chain == 0 || chain > 6)
        fail($sformatf("CHAIN_LAT is %0d after the workload, expected 1 to 6", chain));
      if (busy == 0) begin
        fail("SHF_BUSY is 0 after the workload");
        busy = 1;
      end
      if (commits == 0)
        fail("SHF_COMMITS is 0 after the workload");

      // short chain latency table, at one width
      clear_counters();
      eew = urand(0, 3);
      for (int k = 0; k < 12; k++) begin
        int mid = 25 + 2 * (k % 3);
        dependent_pair(k / 2 + 1, eew, k % 2 + 1, k, mid, mid + 1, 23 - k, distance);
        note($sformatf("chain table: %0d-row move at e%0d, class %0d dependent: first reads %0d cycles apart",
                       k / 2 + 1, 8 << eew, k % 2 + 1, distance));
      end
      for (int k = 0; k < 6; k++) begin
        int mid = 25 + 2 * (k % 3);
        alu_pair(k % 4 + 1, eew, k / 4 + 2, k, mid, mid + 1, 17 - 2 * k, distance);
        note($sformatf("chain table: %0d-row class %0d ALU_VV at e%0d, class %0d dependent: row 0 read %0d cycles after its fire",
                       k % 4 + 1, k / 4 + 2, 8 << eew, k / 4 + 2, distance));
      end
      rd(A_CHAIN_LAT, table_chain);
      note($sformatf("CHAIN_LAT after the chain table at e%0d: %0d", 8 << eew, table_chain));
      if (table_chain != 6)
        fail($sformatf("CHAIN_LAT is %0d after the chain table at e%0d, expected 6", table_chain, 8 << eew));
      if (table_chain > chain)
        chain = table_chain;

      // chains of three and four: a register written twice and then read,
      // after a rewrite and after an accumulation; a dependent of the two
      // registers that the two passes before it wrote; a row that only the
      // older of two passes wrote; a register written three times; a row
      // last written by a third pass over every row (each checks its own
      // CHAIN_LAT of 6)
      for (int k = 0; k < 6; k++) begin
        chain_pass(k, k == 2 ? 4 : 2, eew, table_chain);
        if (table_chain > chain)
          chain = table_chain;
      end

      // The throughput figure is judged against its goal by the sign-off, so a
      // shortfall is reported and does not fail the run.
      $display("FIGURE shifter_bits_per_cycle %0d", 64'(128) * commits / busy);
      $display("FIGURE bank_stalls %0d", stalls);
      $display("FIGURE rotate_latency %0d", rot);
      $display("FIGURE chain_latency %0d", chain);
      $display("FIGURE shifter_useful_bits_per_cycle %0d", 64'(8) * bytes / busy);
      $display("FIGURE workload_bits_per_cycle %0d", 64'(128) * commits / (last_done - first_take + 1));
      note($sformatf("SHF_BEATS %0d SHF_COMMITS %0d SHF_BUSY %0d SHF_BYTES %0d over %0d cycles from the first take to the last done",
                     beats, commits, busy, bytes, last_done - first_take + 1));
      if (64'(128) * commits / busy < 512)
        note($sformatf("shifter committed %0d bits per cycle, under the goal of 512", 64'(128) * commits / busy));
      if (stalls != 0)
        fail($sformatf("BANK_STALLS is %0d in the workload", stalls));
      if (LANE_TAPS)
        workload_rates(passes);
      else
        note("rates of single operations need the lane taps (+define+VPU_TB_LANE_TAPS) and are left out");

      readback_range(0, 23);
      readback_range(25, 30);
      final_checks();
    endtask

    // Each block pass shows at the lane ports as a run of words that move,
    // commit from the buffer or use the buffer, with the operation's own nf
    // and direction. Its first read may come a few words before that run (a
    // lane that reads ahead), and a ZIP's writes end one word after its last
    // move. The rate is taken over the words from the first read to the last
    // commit, as the specification's table of block pass cycles counts them.
    function void workload_rates(vop passes[$]);
      int first [$];
      int last [$];
      int key = -1;

      for (int w = 0; w < tap_q.size(); w++) begin
        tap_t t = tap_q[w];
        if (t.move != 0 || t.commit_bk != 0 || t.bk != 0) begin
          if ({t.zip, t.nf} != key) begin
            first.push_back(w);
            last.push_back(w);
            key = {t.zip, t.nf};
          end else
            last[last.size() - 1] = w;
        end
      end
      if (first.size() != passes.size()) begin
        note($sformatf("the lane ports show %0d block passes for %0d operations, so no rates per operation",
                       first.size(), passes.size()));
        return;
      end

      for (int s = 0; s < passes.size(); s++) begin
        bit zip_dir = tap_q[first[s]].zip;
        int lo = (s == 0) ? 0 : last[s - 1] + 1;
        int read_at = first[s];
        int commit_at = -1;
        int m1 = -1;
        int commits = 0;
        for (int w = lo; w <= first[s]; w++)
          if (tap_q[w].rd != 0) begin
            read_at = w;
            break;
          end
        for (int w = first[s]; w <= last[s]; w++)
          if (tap_q[w].move != 0)
            m1 = w;
        for (int w = first[s]; w <= (zip_dir ? m1 + 1 : last[s]); w++) begin
          int n = ones(zip_dir ? tap_q[w].commit : tap_q[w].commit_bk);
          commits += n;
          if (n > 0)
            commit_at = w;
        end
        if (commit_at < 0)
          note($sformatf("rate: no commits seen for %s", passes[s].describe()));
        else
          note($sformatf("rate: %0d slices from the first read to the last commit in %0d cycles, %0d bits per cycle: %s",
                         commits, commit_at - read_at + 1, 64'(128) * commits / (commit_at - read_at + 1),
                         passes[s].describe()));
      end
    endfunction

    // TEST: TRANSPOSES AT FULL RATE
    // Each transpose runs alone over whole registers, with its lane control
    // words recorded from the clear to its completion.
    function int ones(logic [3:0] x);
      return $countones(x);
    endfunction

    // Judges one block pass from the taps and returns the number of faults.
    // A word moves slices in its C3 and commits in its C6. In a ZIP of nf 2,
    // 4 or 6 lanes 1 and 3 write one cycle behind the beat, so the first and
    // last commit cycles hold two lanes each. The length of the pass is
    // counted in words, from the first read to the last commit, as the
    // specification's table of block pass cycles counts it.
    function int judge_block_pass(vop op, string name, logic [31:0] beats_ctr,
                                  logic [31:0] commits_ctr, logic [31:0] busy_ctr, bit miscount);
      bit zip_dir = op.opcode inside {OP_ZIP, OP_STORE};
      bit lag = zip_dir && op.nf inside {2, 4, 6};
      int rows = (op.vl - 1) / row_elems(op.eew) + 1;
      int want_beats = 2 * op.nf * ((rows + 1) / 2);
      int want_length = want_beats + 2 * op.nf + 1 + (op.nf inside {2, 4, 6});
      string what = $sformatf("%s nf %0d e%0d", name, op.nf, 8 << op.eew);
      int r0 = -1, m0 = -1, m1 = -1, c0 = -1, c1 = -1, o0 = -1, o1 = -1;
      int beats = 0, slices = 0, commits = 0, other_beats = 0;
      int short_moves = 0, short_commits = 0, faults = 0;
      int span, other_span;
      tap_t t;

      for (int w = 0; w < tap_q.size(); w++) begin
        t = tap_q[w];
        if (t.rd != 0 && r0 < 0)
          r0 = w;
        if (t.move != 0) begin
          if (m0 < 0)
            m0 = w;
          m1 = w;
        end
        if ((zip_dir ? t.commit : t.commit_bk) != 0) begin
          if (c0 < 0)
            c0 = w;
          c1 = w;
        end
        if (t.fire != 0) begin
          if (o0 < 0)
            o0 = w;
          o1 = w;
          other_beats++;
        end
      end
      if (m0 < 0 || c0 < 0) begin
        fail($sformatf("%s: no block moves or commits seen at the lane ports: %s", what, op.describe()));
        return 1;
      end

      // a beat that moved three slices, planted in the middle of the pass
      if (miscount)
        tap_q[(m0 + m1) / 2].move[0] = 1'b0;

      // moves: four slices in every cycle of the pass
      for (int w = m0; w <= m1; w++) begin
        t = tap_q[w];
        slices += ones(t.move);
        if (t.move != 0)
          beats++;
        if (ones(t.move) != 4) begin
          short_moves++;
          if (short_moves <= 3)
            fail($sformatf("%s: cycle %0d of the pass moves %0d slices (lanes %b), expected 4: %s",
                           what, w - m0, ones(t.move), t.move, op.describe()));
        end
      end

      // commits: four in every cycle of the steady state
      for (int w = c0; w <= c1; w++) begin
        int n = ones(zip_dir ? tap_q[w].commit : tap_q[w].commit_bk);
        commits += n;
        if (n != 4 && !(lag && (w == c0 || w == c1))) begin
          short_commits++;
          if (short_commits <= 3)
            fail($sformatf("%s: commit cycle %0d commits %0d slices, expected 4: %s",
                           what, w - c0, n, op.describe()));
        end
      end
      faults += short_moves + short_commits;

      span = m1 - m0 + 1;
      other_span = (o0 < 0) ? 0 : o1 - o0 + 1;
      note($sformatf("%s: %0d beats over %0d cycles moved %0d slices, %0d committed in cycles %0d to %0d after the first move, %0d cycles from the first read to the last commit; %0d other fires over %0d cycles; SHF_BEATS %0d SHF_COMMITS %0d SHF_BUSY %0d; %0d bits per cycle",
                     what, beats, span, slices, commits, c0 + 3 - m0, c1 + 3 - m0, c1 - r0 + 1,
                     other_beats, other_span, beats_ctr, commits_ctr, busy_ctr, 64'(128) * commits / span));
      if (c1 - r0 + 1 != want_length) begin
        fail($sformatf("%s: %0d cycles from the first read to the last commit, expected %0d: %s",
                       what, c1 - r0 + 1, want_length, op.describe()));
        faults++;
      end

      if (beats != want_beats || commits != 4 * want_beats) begin
        fail($sformatf("%s: %0d beats and %0d commits, expected %0d and %0d for %0d rows: %s",
                       what, beats, commits, want_beats, 4 * want_beats, rows, op.describe()));
        faults++;
      end
      if (other_beats != 0 && op.opcode != OP_STORE) begin
        fail($sformatf("%s: %0d fires outside the block modes: %s", what, other_beats, op.describe()));
        faults++;
      end

      // the counters against the ports: the block pass, plus the drain of a store
      if (beats_ctr != beats + other_beats || busy_ctr != span + other_span || commits_ctr != commits) begin
        fail($sformatf("%s: counters SHF_BEATS %0d SHF_BUSY %0d SHF_COMMITS %0d, the lane ports show %0d, %0d and %0d: %s",
                       what, beats_ctr, busy_ctr, commits_ctr, beats + other_beats, span + other_span,
                       commits, op.describe()));
        faults++;
      end
      return faults;
    endfunction

    task test_fullrate();
      string names [4] = '{"ZIP", "UNZIP", "LOAD", "STORE"};
      int kinds [4] = '{OP_ZIP, OP_UNZIP, OP_LOAD, OP_STORE};
      bit miscount = $test$plusargs("fullrate_miscount");
      logic [31:0] beats, commits, busy;
      int misses = 0;
      int passes = 0;
      vop op;

      if (!LANE_TAPS) begin
        fail("the fullrate run reads the lane control ports and needs the bench built with +define+VPU_TB_LANE_TAPS");
        return;
      end
      if (miscount)
        note("+fullrate_miscount: one slice is taken away from the middle beat of every pass, so every pass must fail");
      rb_scratch = 31;
      ld_gap_pct = 0;
      st_stall_pct = 0;
      load_regs(0, 7, 31);
      for (int kind = 0; kind < 4; kind++)
        for (int nf = 2; nf <= 8; nf++)
          for (int eew = 0; eew < 4; eew++) begin
            int ne = elems(eew);
            int faults;
            case (kinds[kind])
              OP_ZIP, OP_UNZIP: op = op_group(kinds[kind], eew, nf, 16, 0, ne);
              OP_LOAD:          op = op_load(eew, nf, 16, 8, ne);
              default:          op = op_store(eew, nf, 0, 16, ne);
            endcase
            clear_counters();
            tap_q.delete();
            tap_on = 1'b1;
            issue(op);
            drain();
            tap_on = 1'b0;
            rd(A_SHF_BEATS, beats);
            rd(A_SHF_COMMITS, commits);
            rd(A_SHF_BUSY, busy);
            faults = judge_block_pass(op, names[kind], beats, commits, busy, miscount);
            passes++;
            if (faults > 0)
              misses++;
            if (kinds[kind] != OP_STORE)
              readback_range(16, 16 + nf - 1);
          end
      note($sformatf("%0d of %0d transposes short of full rate or off the counters", misses, passes));
      final_checks();
    endtask

    // TEST: ROWS
    task rows_pattern(vop op, int v);
      op.mem = new[1024];
      for (int w = 0; w < 128; w++) begin
        logic [63:0] x = {8'(v), 8'(w), 48'(rnd64())};
        for (int b = 0; b < 8; b++)
          op.mem[8*w + b] = x[8*b +: 8];
      end
    endtask

    task test_rows();
      vop op;

      // every register but v0, with v0 as scratch
      for (int v = 1; v < 32; v++) begin
        op = op_load(urand(0, 3), 1, v, 0, 0);
        op.vl = elems(op.eew);
        rows_pattern(op, v);
        issue(op);
      end
      readback_range(1, 31, 0);

      // moves within and between rows
      issue(new_op(OP_MOVE, 0, 3, 1, 1024));
      readback(3, 0);
      for (int eew = 0; eew < 4; eew++) begin
        int rl = row_elems(eew);
        op = new_op(OP_MOVE, eew, 3, 2, rl);
        op.ta = 0;
        issue(op);
        readback(3, 0);
        op = new_op(OP_MOVE, eew, 3, 4, 2 * rl);
        op.vstart = rl;
        op.ta = urand(0, 1);
        issue(op);
        readback(3, 0);
      end
      for (int r = 0; r < 16; r++) begin
        op = new_op(OP_MOVE, r % 4, 5, 6 + r % 3, 0);
        op.vstart = r * row_elems(op.eew);
        op.vl = op.vstart + row_elems(op.eew);
        op.ta = 0;
        issue(op);
        if (r % 4 == 3)
          readback(5, 0);
      end
      readback(6, 0);

      // v0 last, with v1 as scratch, then everything again
      op = op_load(urand(0, 3), 1, 0, 1, 0);
      op.vl = elems(op.eew);
      rows_pattern(op, 0);
      issue(op);
      readback(0, 1);
      readback_range(2, 31, 1);
      final_checks();
    endtask

    // TEST: CHAINING
    task test_chain();
      logic [31:0] rot, chain;
      vop op;
      int producers [5] = '{OP_ROTATE, OP_ALU_VX, OP_ALU_VV, OP_SPLAT, OP_MOVE};

      rb_scratch = 31;
      load_regs(1, 4, 31);
      load_regs(13, 24, 31);
      clear_counters();

      // store behind a move
      chain_store_pair(0, 1, 5);
      drain();
      rd(A_CHAIN_LAT, chain);
      note($sformatf("CHAIN_LAT after a store chained behind a move: %0d", chain));
      if (chain == 0 || chain > 6)
        fail($sformatf("CHAIN_LAT is %0d after a store chained behind a move", chain));

      // scalar move behind a move
      for (int eew = 0; eew < 4; eew++) begin
        issue(new_op(OP_MOVE, eew, 6, 1 + eew, elems(eew)));
        issue(new_op(OP_MVXS, eew, 0, 6, elems(eew)));
      end

      // one-row dependent lane operations
      for (int eew = 0; eew < 4; eew++) begin
        int rl = row_elems(eew);
        chain_row_pair(eew, 2, 7, 8);
        op = op_alu(1, 0, eew, 9, 8, 0, rl);
        op.scalar = rnd64();
        issue(op);
        issue(op_alu(0, 4, eew, 10, 9, 8, rl));
        readback_range(7, 10);
      end
      drain();
      rd(A_CHAIN_LAT, chain);
      note($sformatf("CHAIN_LAT after dependent one-row moves: %0d", chain));

      // every chaining producer, and consumers that cover fewer rows
      for (int p = 0; p < 5; p++) begin
        int eew = urand(0, 3);
        op = new_op(producers[p], eew, 11, 3, elems(eew));
        op.vs2 = 4;
        op.func = urand(0, 15);
        op.amount = urand(0, 63);
        op.scalar = rnd64();
        issue(op);
        op = op_store(eew, 1, 11, 31, urand(1, elems(eew)));
        issue(op);
        op = new_op(producers[p], eew, 12, 4, elems(eew));
        op.vs2 = 1;
        op.func = urand(0, 15);
        op.amount = urand(0, 63);
        op.scalar = rnd64();
        issue(op);
        issue(new_op(OP_MVXS, urand(0, 3), 0, 12, 1));
      end

      // dependents that must not chain: masked, late start, partial producer
      load_mask_source(13, 31, 1, 50);
      mset(1, 13);
      op = new_op(OP_MOVE, 1, 14, 20, 512);
      op.vm = 0;
      op.ma = 0;
      issue(op);
      issue(op_store(1, 1, 14, 31, 512));
      op = new_op(OP_MOVE, 2, 15, 21, 256);
      op.vstart = 37;
      op.ta = 0;
      issue(op);
      issue(op_store(2, 1, 15, 31, 256));
      issue(new_op(OP_MOVE, 3, 16, 22, 40));
      issue(op_store(3, 1, 16, 31, 128));
      issue(new_op(OP_MOVE, 0, 17, 23, 700));
      issue(new_op(OP_MVXS, 0, 0, 17, 1));

      drain();
      latency_checks(rot, chain);
      note($sformatf("ROT_LAT %0d CHAIN_LAT %0d", rot, chain));

      dependents_of_short_producers();
      stores_past_the_producer();
      stores_behind_a_gather();
      stores_behind_an_unzip();
      stores_of_changing_length();
      chain_latency_table();
      pass_chains();
      readback_range(1, 24);
      final_checks();
    endtask

    // No store chains between the clear and the read of CHAIN_LAT, so the value
    // comes from the dependents alone and stays 0 if none was started by the
    // 6-cycle rule. Each dependent is also timed against an independent
    // operation behind the same kind of producer, which shows the issue
    // overhead alone. Both pairs start from an idle unit, because completions
    // still owed hold back the issue.
    task dependents_of_short_producers();
      logic [31:0] chain;
      vop pair [7][4];
      vop op;

      clear_counters();
      for (int rows = 1; rows <= 7; rows++) begin
        int eew = urand(0, 3);
        int vl = rows * row_elems(eew);
        for (int k = 0; k < 4; k += 2) begin
          drain();
          pair[rows - 1][k] = new_op(OP_MOVE, eew, 7, 1 + (rows + k) % 4, vl);
          if (rows % 2 == 1)
            pair[rows - 1][k + 1] = new_op(OP_MOVE, eew, 8, (k == 0) ? 3 + rows % 2 : 7, vl);
          else begin
            pair[rows - 1][k + 1] = op_alu(1, urand(0, 15), eew, 8, (k == 0) ? 2 : 7, 0, vl);
            pair[rows - 1][k + 1].scalar = special_scalar();
          end
          issue(pair[rows - 1][k]);
          issue(pair[rows - 1][k + 1]);
        end
        readback_range(7, 8);
      end
      drain();
      rd(A_CHAIN_LAT, chain);
      note($sformatf("CHAIN_LAT after dependents of 1 to 7 rows: %0d", chain));
      if (chain == 0 || chain > 6)
        fail($sformatf("CHAIN_LAT is %0d after dependents of short producers alone", chain));

      // the dependency costs no more than the 6-cycle rule
      for (int r = 0; r < 7; r++) begin
        longint alone = pair[r][1].done_edge - pair[r][0].done_edge;
        longint lag = pair[r][3].done_edge - pair[r][2].done_edge;
        if (lag > 6 && lag > alone)
          fail($sformatf("%0d-row dependent completed %0d cycles after its producer, an independent operation %0d: %s",
                         r + 1, lag, alone, pair[r][3].describe()));
      end

      // dependents that start in a later row than the producer
      for (int k = 0; k < 4; k++) begin
        int eew = urand(0, 3);
        int rl = row_elems(eew);
        issue(new_op(OP_MOVE, eew, 9, 3, 8 * rl));
        op = new_op(OP_MOVE, eew, 10, 9, 8 * rl);
        op.vstart = urand(1, 5) * rl + urand(0, rl - 1);
        op.ta = urand(0, 1);
        issue(op);
        op = op_alu(1, 0, eew, 9, 9, 0, 6 * rl);
        op.vstart = urand(2, 4) * rl;
        op.scalar = rnd64();
        issue(op);
        readback_range(9, 10);
      end
    endtask

    // A store longer than an undisturbed producer must read the old bytes past
    // the producer's vl from the banks.
    task stores_past_the_producer();
      vop op;

      st_stall_pct = 40;
      for (int k = 0; k < 8; k++) begin
        int eew = k % 4;
        int st_eew = urand(0, 3);
        int move_bytes, st_bytes;
        op = new_op(OP_MOVE, eew, 16, 21 + k % 3, urand(1, (k < 4) ? row_elems(eew) - 1 : 3 * row_elems(eew)));
        op.ta = 0;
        issue(op);
        move_bytes = op.vl << eew;
        st_bytes = move_bytes + urand(1, 160);
        if (st_bytes > 1024)
          st_bytes = 1024;
        issue(op_store(st_eew, 1, 16, 31, (st_bytes + (1 << st_eew) - 1) >> st_eew));

        // back to back behind a full producer
        op = new_op(OP_MOVE, eew, 17, 23 - k % 3, elems(eew));
        issue(op);
        issue(op_store(st_eew, 1, 17, 31, urand(1, elems(st_eew))));
        issue(op_store(eew, 1, 17, 30, elems(eew)));
        issue(new_op(OP_MVXS, urand(0, 3), 0, 17, 1));
        readback(16);
      end
      st_stall_pct = 20;
    endtask

    // With nf = 3 and the last body element in group row 16 (v1 row 0), the
    // last step of the ZIP (block 5, rho 3) commits in lane 0 alone, since
    // lane 2 would write v1 row 1, which holds no body element. The store
    // offered behind it reads that row first and must still see the write.
    task stores_behind_a_gather();
      for (int k = 0; k < 8; k++) begin
        int eew = k % 4;
        int rl = row_elems(eew);
        int st_eew = urand(0, 3);
        issue(op_group(OP_ZIP, eew, 3, 0, 13, urand(16 * rl / 3 + 1, 17 * rl / 3)));
        issue(op_store(st_eew, 1, 1, 31, elems(st_eew)));
      end
    endtask

    // With vl no larger than a slice, an UNZIP commits in lane 0 alone, and its
    // last action commits row 0 of the last field. A store of that row taken
    // right behind it is held back only by the scoreboard until the commit has
    // reached the write register. The first four write v0 and v1.
    task stores_behind_an_unzip();
      for (int k = 0; k < 8; k++) begin
        int eew = k % 4;
        int nf = (k < 4) ? 2 : urand(2, 4);
        int vd = (k < 4) ? 0 : 7;
        int st_eew = urand(0, 3);
        issue(op_group(OP_UNZIP, eew, nf, vd, 20, urand(1, 16 >> eew)));
        issue(op_store(st_eew, 1, vd + nf - 1, 31, row_elems(st_eew)));
      end
    endtask

    // Each store differs in length from the one before it, so a beat count
    // kept from the earlier store shows as missing or extra beats.
    task stores_of_changing_length();
      vop op;

      for (int k = 0; k < 8; k++) begin
        int eew = urand(0, 3);
        int ne = elems(eew);
        st_stall_pct = (k % 2) ? 60 : 0;

        // chained stores of no element and of one, then unchained ones
        issue(new_op(OP_MOVE, eew, 16, 1 + k % 4, ne));
        issue(op_store(eew, 1, 16, 31, 0));
        issue(op_store(urand(0, 3), 1, 2, 31, urand(1, 40)));
        issue(new_op(OP_MOVE, eew, 17, 2 + k % 3, (k < 4) ? 0 : ne));
        issue(op_store(eew, 1, 17, 30, (k < 4) ? 0 : 1));
        issue(op_store(eew, 1, 3, 30, ne));

        // a store of two drain passes, then a short chained one and a long one
        issue(op_store(0, 8, 1 + k % 2, 20 + k % 2, 1024));
        op = new_op(OP_MOVE, eew, 18, 13 + k % 4, ne);
        issue(op);
        issue(op_store(eew, 1, 18, 31, urand(1, row_elems(eew))));
        issue(op_store(eew, 1, 18, 30, ne));

        // a chained MVXS between two chained stores of other lengths
        issue(new_op(OP_MOVE, eew, 19, 4, ne));
        issue(op_store(eew, 1, 19, 31, urand(1, ne)));
        issue(new_op(OP_MOVE, eew, 19, 3, ne));
        issue(new_op(OP_MVXS, eew, 0, 19, 1));
        issue(new_op(OP_MOVE, eew, 19, 2, ne));
        issue(op_store(eew, 1, 19, 31, urand(1, ne)));
      end
      st_stall_pct = 20;
    endtask

    // CHAIN LATENCY TABLE
    // Cycle of a pass's last beat, counted from its first read. A two-read
    // pass fires rows in pairs over four cycles, and a last single row two
    // cycles after its first read.
    function int last_beat_offset(vop op);
      int rows = (op.vl - 1) / row_elems(op.eew) + 1;
      if (op.opcode == OP_ALU_VV)
        return 2 * rows - 1 + rows % 2;
      return rows - 1;
    endfunction

    // A MOVE of some rows and a dependent that reads its destination, offered
    // in successive cycles to an idle unit with every port ready. The done
    // pulse of either pass comes a fixed time after its last beat, so the
    // distance of the first reads follows from the done pulses.
    task dependent_pair(int rows, int eew, int dep_class, int src, int mid, int dst, int other,
                        output int distance);
      int vl = rows * row_elems(eew);
      int st_stall = st_stall_pct;
      int wb_stall = wb_stall_pct;
      vop producer = new_op(OP_MOVE, eew, mid, src, vl);
      vop dependent;

      if (dep_class == 2)
        dependent = op_alu(0, 0, eew, dst, mid, other, vl);
      else if ((rows + eew) % 2 == 1) begin
        dependent = new_op(OP_ROTATE, eew, dst, mid, vl);
        dependent.amount = urand(1, 63);
      end else
        dependent = new_op(OP_MOVE, eew, dst, mid, vl);

      drain();
      st_stall_pct = 0;
      wb_stall_pct = 0;
      issue(producer);
      issue(dependent);
      drain();
      st_stall_pct = st_stall;
      wb_stall_pct = wb_stall;

      distance = int'(dependent.done_edge - producer.done_edge)
                 - (last_beat_offset(dependent) - last_beat_offset(producer));
      if (distance != 6)
        fail($sformatf("first read of the dependent %0d cycles after its %0d-row producer's, expected 6 (done pulses %0d cycles apart): %s",
                       distance, rows, dependent.done_edge - producer.done_edge, dependent.describe()));
    endtask

    // An ALU_VV of some rows and an ALU_VV of the same shape that reads its
    // destination as first operand, offered in successive cycles to an idle
    // unit with every port ready. With vstart = 0 both are class 2 passes
    // (the producer fires row k at 2 + 2k - (k mod 2) after its first beat,
    // the dependent reads it at 2k - (k mod 2)); with vstart = 1 both read the
    // old value and are class 3 passes (fire at 4 + 5k, read at 5k). Both have
    // one shape, so their first beats lie as far apart as their done pulses,
    // and every row's read lies that distance less 2 (class 2) or 4 (class 3)
    // after its fire.
    task alu_pair(int rows, int eew, int pass_class, int src, int mid, int dst, int other,
                  output int distance);
      int vl = rows * row_elems(eew);
      int st_stall = st_stall_pct;
      int wb_stall = wb_stall_pct;
      vop producer = op_alu(0, 0, eew, mid, src, other, vl);
      vop dependent = op_alu(0, 0, eew, dst, mid, other + 1, vl);

      producer.vstart = pass_class - 2;
      dependent.vstart = pass_class - 2;
      drain();
      st_stall_pct = 0;
      wb_stall_pct = 0;
      issue(producer);
      issue(dependent);
      drain();
      st_stall_pct = st_stall;
      wb_stall_pct = wb_stall;

      distance = int'(dependent.done_edge - producer.done_edge) - (pass_class == 2 ? 2 : 4);
      if (distance != 6)
        fail($sformatf("dependent reads row 0 %0d cycles after its %0d-row class %0d producer fires it, expected 6 (done pulses %0d cycles apart): %s",
                       distance, rows, pass_class, dependent.done_edge - producer.done_edge, dependent.describe()));
    endtask

    // Chains of three or four passes offered in successive cycles to an idle
    // unit with every port ready: writers A, B (and B2) and a dependent C of
    // what they wrote.
    //   kind 0: A = MOVE v25 = v1, B = MOVE v25 = v2, C = MOVE v26 = v25
    //   kind 1: as kind 0 with B = ALU_VX v25 = v25 op x, chained behind A
    //   kind 2: A = MOVE v25 = v1, B = MOVE v27 = v2, C = ALU_VV v26 = v25 op v27
    //   kind 3: A = class 3 ALU_VV v25 (vstart 1) of some rows, B = MOVE
    //           v25 = v2 of row 0, C = MOVE v26 = v25 of the last row, which
    //           only A wrote (a class 2 pass, since it keeps the old
    //           elements before vstart)
    //   kind 4: as kind 0 with B2 = ALU_VX v25 = v25 op x after B, chained
    //           behind it: a register written three times
    //   kind 5: as kind 3 with B2 = MOVE v25 = v3 of every row after B, so
    //           that the row C reads was last written by B2
    //   kind 6: as kind 3 with B2 = MOVE v25 = v3 of row 0 after B, so that
    //           the row C reads was last written two writers before C's
    //           producer; the scoreboard then keeps C to the register rule,
    //           so only a start before the row rule's fails
    // Each is run once with C reading two other registers, which gives the
    // start that the lanes allow C after the last writer, and once as above.
    // C must then start at the later of that and the start at which it reads
    // every row 6 cycles after its last write's fire, with a CHAIN_LAT sample
    // of 6 where the rule and not the lanes sets the start. The readback
    // afterwards shows any row read before its write was in place. Start
    // distances follow from the done pulses, which come a fixed time after
    // each pass's last beat.
    function int chain_ops(int kind);
      return kind >= 4 ? 4 : 3;
    endfunction

    function vop chain_op(int kind, int which, int rows, int eew, bit control);
      int rl = row_elems(eew);
      int vl = rows * rl;
      int last = chain_ops(kind) - 1;
      vop op;
      if (which == last) begin
        if (kind == 2)
          op = op_alu(0, urand(0, 15), eew, 26, control ? 3 : 25, control ? 4 : 27, vl);
        else begin
          op = new_op(OP_MOVE, eew, 26, control ? 3 : 25, vl);
          if (kind == 3 || kind >= 5)
            op.vstart = (rows - 1) * rl;
        end
      end else if (which == 0) begin
        if (kind == 3 || kind >= 5) begin
          op = op_alu(0, urand(0, 15), eew, 25, 1, 3, vl);
          op.vstart = 1;
        end else
          op = new_op(OP_MOVE, eew, 25, 1, vl);
      end else if (which == 1) begin
        if (kind == 1) begin
          op = op_alu(1, urand(0, 15), eew, 25, 25, 0, vl);
          op.scalar = rnd64();
        end else if (kind == 3 || kind >= 5)
          op = new_op(OP_MOVE, eew, 25, 2, rl);
        else
          op = new_op(OP_MOVE, eew, kind == 2 ? 27 : 25, 2, vl);
      end else begin
        if (kind == 4) begin
          op = op_alu(1, urand(0, 15), eew, 25, 25, 0, vl);
          op.scalar = rnd64();
        end else
          op = new_op(OP_MOVE, eew, 25, 4, kind == 6 ? rl : vl);
      end
      return op;
    endfunction

    // cycles from a pass's first beat to its last: a MOVE from vstart > 0
    // reads the old destination and runs on the class 2 schedule, an ALU_VV
    // from vstart > 0 on the class 3 schedule
    function int beats_of(vop op);
      int rows = (op.vl - 1) / row_elems(op.eew) + 1 - op.vstart / row_elems(op.eew);
      if (op.opcode == OP_ALU_VV && op.vstart != 0)
        return 5 * rows - 1;
      if (op.opcode == OP_ALU_VV || op.vstart != 0)
        return 2 * rows - 1 + rows % 2;
      return rows - 1;
    endfunction

    task chain_pass(int kind, int rows, int eew, output logic [31:0] chain);
      int n = chain_ops(kind);
      vop p [2][4];
      int at [2][4];      // first beats, counted from A's
      int rule, alone, expect_c;

      for (int run = 0; run < 2; run++) begin
        for (int w = 0; w < n; w++)
          p[run][w] = chain_op(kind, w, rows, eew, run == 0);
        drain();
        clear_counters();
        for (int w = 0; w < n; w++)
          issue(p[run][w]);
        drain();
        for (int w = 0; w < n; w++)
          at[run][w] = int'(p[run][w].done_edge - p[run][0].done_edge) - (beats_of(p[run][w]) - beats_of(p[run][0]));
      end
      rd(A_CHAIN_LAT, chain);

      // the row rule's start, counted from A's first beat
      case (kind)
        0, 1, 4: rule = at[1][n - 2] + 6;
        2: rule = (at[1][1] + 4 > 6) ? at[1][1] + 4 : 6;
        3, 6: rule = 4 + 5 * (rows - 1) + 6;
        default: rule = at[1][2] + (rows - 1) + 6;
      endcase
      alone = at[0][n - 1] - at[0][n - 2] + at[1][n - 2];
      expect_c = (alone > rule) ? alone : rule;
      note($sformatf("chain of %0d kind %0d: %0d rows at e%0d, last writer %0d and C %0d cycles after A (C alone %0d after the last writer), CHAIN_LAT %0d",
                     n, kind, rows, 8 << eew, at[1][n - 2], at[1][n - 1], at[0][n - 1] - at[0][n - 2], chain));
      if (kind == 6 ? at[1][n - 1] < expect_c : at[1][n - 1] != expect_c)
        fail($sformatf("chain kind %0d, %0d rows at e%0d: C starts %0d cycles after A, expected %0d: %s",
                       kind, rows, 8 << eew, at[1][n - 1], expect_c, p[1][n - 1].describe()));
      if (kind != 6 && expect_c == rule && chain != 6)
        fail($sformatf("chain kind %0d, %0d rows at e%0d: CHAIN_LAT is %0d, expected 6",
                       kind, rows, 8 << eew, chain));
      readback_range(25, 27);
    endtask

    task pass_chains();
      logic [31:0] chain;
      int st_stall = st_stall_pct;
      int wb_stall = wb_stall_pct;
      st_stall_pct = 0;
      wb_stall_pct = 0;
      for (int eew = 0; eew < 4; eew++) begin
        for (int kind = 0; kind < 7; kind++)
          if (kind == 3 || kind >= 5) begin
            for (int rows = 2; rows <= 3; rows++)
              chain_pass(kind, rows, eew, chain);
          end else
            for (int rows = 1; rows <= 6; rows++)
              chain_pass(kind, rows, eew, chain);
      end
      st_stall_pct = st_stall;
      wb_stall_pct = wb_stall;
    endtask

    task expect_chain_latency(string what);
      logic [31:0] chain;
      rd(A_CHAIN_LAT, chain);
      note($sformatf("CHAIN_LAT after %s: %0d", what, chain));
      if (chain != 6)
        fail($sformatf("CHAIN_LAT is %0d after %s, expected 6", chain, what));
    endtask

    // Each pair alone between a clear and a read of CHAIN_LAT, so the
    // readbacks come after the read.
    task chain_latency_table();
      logic [31:0] chain;
      int distance;
      int eew, rl;
      int st_stall = st_stall_pct;
      int wb_stall = wb_stall_pct;
      string consumer;
      vop op;

      st_stall_pct = 0;
      wb_stall_pct = 0;
      for (eew = 0; eew < 4; eew++)
        for (int rows = 1; rows <= 6; rows++)
          for (int dep_class = 1; dep_class <= 2; dep_class++) begin
            clear_counters();
            dependent_pair(rows, eew, dep_class, 1 + rows % 3, 25, 26, 4, distance);
            rd(A_CHAIN_LAT, chain);
            note($sformatf("chain table: %0d-row move at e%0d, class %0d dependent: first reads %0d cycles apart, CHAIN_LAT %0d",
                           rows, 8 << eew, dep_class, distance, chain));
            if (chain != 6)
              fail($sformatf("CHAIN_LAT is %0d after a %0d-row move at e%0d and a class %0d dependent, expected 6",
                             chain, rows, 8 << eew, dep_class));
            readback_range(25, 26);
          end

      // class 2 producers of 1 to 4 rows and class 3 producers of 1 and 2
      // rows, each with a dependent of its own class
      for (eew = 0; eew < 4; eew++)
        for (int pass_class = 2; pass_class <= 3; pass_class++)
          for (int rows = 1; rows <= (pass_class == 2 ? 4 : 2); rows++) begin
            clear_counters();
            alu_pair(rows, eew, pass_class, 1 + rows % 3, 25, 26, 4, distance);
            rd(A_CHAIN_LAT, chain);
            note($sformatf("chain table: %0d-row class %0d ALU_VV at e%0d, class %0d dependent: row 0 read %0d cycles after its fire, CHAIN_LAT %0d",
                           rows, pass_class, 8 << eew, pass_class, distance, chain));
            if (chain != 6)
              fail($sformatf("CHAIN_LAT is %0d after a %0d-row class %0d ALU_VV at e%0d and its dependent, expected 6",
                             chain, rows, pass_class, 8 << eew));
            readback_range(25, 26);
          end

      // Two class 2 passes whose first rows differ in parity: the dependent's
      // reads come closest to the producer's fires at row 12, between the
      // first and last rows that they share (11 and 13). A store of the
      // dependent's destination and the readback show any row read before
      // its write was in place.
      clear_counters();
      op = op_alu(1, 0, 3, 25, 1, 0, 105);
      op.scalar = rnd64();
      op.ta = 0;
      issue(op);
      op = new_op(OP_MOVE, 3, 26, 25, elems(3));
      op.vstart = 90;
      issue(op);
      issue(op_store(3, 1, 26, 31, elems(3)));
      drain();
      expect_chain_latency("a 14-row ALU_VX at e64 and a MOVE of rows 11 to 15");
      readback_range(25, 26);

      // The same with a one-row move to another register between them, so
      // that the ALU_VX is the older of the two producers: its rule must
      // still be taken at row 12, where the lanes let the move start.
      clear_counters();
      op = op_alu(1, 0, 3, 25, 1, 0, 105);
      op.scalar = rnd64();
      op.ta = 0;
      issue(op);
      issue(new_op(OP_MOVE, 3, 27, 2, row_elems(3)));
      op = new_op(OP_MOVE, 3, 26, 25, elems(3));
      op.vstart = 90;
      issue(op);
      issue(op_store(3, 1, 26, 31, elems(3)));
      drain();
      expect_chain_latency("a 14-row ALU_VX at e64, a one-row MOVE to another register and a MOVE of rows 11 to 15");
      readback_range(25, 27);

      // one-row SPLAT ahead of a three-read ALU_VV
      eew = urand(0, 3);
      rl = row_elems(eew);
      clear_counters();
      op = new_op(OP_SPLAT, eew, 27, 0, rl);
      op.scalar = rnd64();
      issue(op);
      op = op_alu(0, 0, eew, 28, 27, 4, rl);
      op.ta = 0;
      issue(op);
      drain();
      expect_chain_latency($sformatf("a one-row SPLAT at e%0d and an ALU_VV with the old destination", 8 << eew));
      readback_range(27, 28);

      // one-row SPLAT ahead of MSET, then a masked move under the new mask
      eew = urand(0, 3);
      rl = row_elems(eew);
      load_mask_source(27, 31, eew, 50);
      clear_counters();
      op = new_op(OP_SPLAT, eew, 27, 0, rl);
      op.scalar = special_scalar();
      issue(op);
      mset(eew, 27);
      drain();
      expect_chain_latency($sformatf("a one-row SPLAT at e%0d and MSET", 8 << eew));
      op = new_op(OP_MOVE, eew, 28, 3, elems(eew));
      op.vm = 0;
      op.ma = 0;
      issue(op);
      readback_range(27, 28);

      // a late-start move, which does not chain, ahead of a store and MVXS
      for (int k = 0; k < 2; k++) begin
        eew = urand(0, 3);
        rl = row_elems(eew);
        clear_counters();
        op = new_op(OP_MOVE, eew, 27, 3, rl);
        op.vstart = 1;
        issue(op);
        if (k == 0) begin
          consumer = "a store";
          issue(op_store(eew, 1, 27, 31, rl));
        end else begin
          consumer = "MVXS";
          issue(new_op(OP_MVXS, eew, 0, 27, rl));
        end
        drain();
        expect_chain_latency($sformatf("a one-row move at e%0d from element 1 and %s", 8 << eew, consumer));
        readback(27);
      end
      st_stall_pct = st_stall;
      wb_stall_pct = wb_stall;
    endtask

    // TEST: ELEMENT-WISE ALU
    task test_alu();
      vop op;

      rb_scratch = 31;
      load_regs(1, 4, 31, 1);
      load_regs(10, 17, 31);
      for (int eew = 0; eew < 4; eew++) begin
        int ne = elems(eew);
        int rl = row_elems(eew);
        load_mask_source(5, 31, eew, 50);
        mset(eew, 5);
        for (int func = 0; func < 16; func++)
          for (int vx = 0; vx < 2; vx++) begin
            int vd = 10 + urand(0, 7);
            op = op_alu(vx, func, eew, vd, urand(1, 4), urand(1, 4), 0);
            if (chance(10))
              op.vs1 = vd;
            op.scalar = special_scalar();
            op.vm = (func + vx + eew) % 2;
            op.ta = urand(0, 1);
            op.ma = urand(0, 1);
            if (chance(12)) begin
              op.vl = ne;
            end else begin
              op.vstart = chance(35) ? urand(1, 2 * rl) : 0;
              op.vl = op.vstart + urand(1, 3 * rl);
            end
            issue(op, urand(0, 2));
            readback(vd, 31, (op.vl >= ne - rl) ? 1024 : ((op.vl - 1) / rl + 2) * 64);
          end
      end
      // SEQ OF EQUAL OPERANDS
      // Random operands are almost never equal, so every element of these
      // compares must come out set: a register with itself, and a splat of
      // the scalar against that scalar.
      for (int eew = 0; eew < 4; eew++) begin
        logic [63:0] value = rnd64();
        op = op_alu(0, 9, eew, 10 + eew, 1 + eew, 1 + eew, elems(eew));
        issue(op);
        op = new_op(OP_SPLAT, eew, 14, 0, elems(eew));
        op.scalar = value;
        issue(op);
        op = op_alu(1, 9, eew, 15, 14, 0, elems(eew));
        op.scalar = value;
        issue(op);
        readback(10 + eew, 31);
        readback(15, 31);
      end

      readback_range(1, 4);
      readback_range(10, 17);
      final_checks();
    endtask

    // TEST: MASKED AND UNDISTURBED
    task test_masked();
      int load_nf [3] = '{2, 3, 8};
      vop op;

      rb_scratch = 31;
      load_regs(0, 30, 31);

      // masked and undisturbed segmented loads
      for (int k = 0; k < 6; k++) begin
        int nf = load_nf[k % 3];
        int eew = (k < 3) ? 2 : urand(0, 3);
        int ne = elems(eew);
        if (k == 0) begin
          op = op_load(eew, 1, 29, 31, ne);
          op.mem = new[1024];
          for (int i = 0; i < ne; i++)
            for (int b = 0; b < 4; b++)
              op.mem[4*i + b] = (i % 2 == 0 && b == 0) ? 8'h01 : 8'h00;
          issue(op);
        end else
          load_mask_source(29, 31, eew, 50);
        mset(eew, 29);
        op = op_load(eew, nf, 0, 16, urand(1, 2 * row_elems(eew)));
        op.vm = 0;
        op.ma = k % 2;
        op.ta = 0;
        issue(op);
        readback_range(0, nf - 1);
        load_regs(16, 16 + nf - 1, 31);
        op = op_load(eew, nf, 8, 16, urand(1, 3 * row_elems(eew)));
        op.ta = 0;
        issue(op);
        readback_range(8, 8 + nf - 1);
        load_regs(16, 16 + nf - 1, 31);
      end

      // masked unzip with exactly one element off
      for (int k = 0; k < 3; k++) begin
        int nf = 2 + k;
        int eew = urand(0, 3);
        int ne = elems(eew);
        int vl = urand(row_elems(eew), 2 * row_elems(eew));
        int off = urand(0, vl - 1);
        op = op_load(eew, 1, 29, 31, ne);
        op.mem = new[1024];
        for (int i = 0; i < ne; i++)
          for (int b = 0; b < (1 << eew); b++)
            op.mem[i * (1 << eew) + b] = (b == 0 && i != off) ? 8'h5A : 8'h00;
        issue(op);
        mset(eew, 29);
        op = op_group(OP_UNZIP, eew, nf, 0, 10, vl);
        op.vm = 0;
        op.ma = 0;
        op.ta = urand(0, 1);
        issue(op);
        readback_range(0, nf - 1);
      end

      // undisturbed tails on unzip and zip
      for (int k = 0; k < 4; k++) begin
        int nf = urand(2, 4);
        int eew = urand(0, 3);
        op = op_group(OP_UNZIP, eew, nf, 0, 10, urand(1, 2 * row_elems(eew)));
        op.ta = 0;
        issue(op);
        readback_range(0, nf - 1);
        op = op_group(OP_ZIP, eew, nf, 20, 10, urand(1, 2 * row_elems(eew)));
        op.ta = 0;
        issue(op);
        readback_range(20, 20 + nf - 1);
      end

      // undisturbed gathers whose last row is partly tail
      for (int k = 0; k < 3; k++) begin
        int nf = load_nf[k];
        int eew = urand(0, 3);
        int rl = row_elems(eew);
        int vl = urand(0, 2) * rl + urand(1, rl - 1);
        load_regs(0, nf - 1, 31);
        load_regs(20, 20 + nf - 1, 31);
        op = op_group(OP_ZIP, eew, nf, 20, 10, vl);
        op.ta = 0;
        issue(op);
        op = op_group(OP_UNZIP, eew, nf, 0, 10, urand(0, 2) * rl + urand(1, rl - 1));
        op.ta = 0;
        issue(op);
        readback_range(0, nf - 1);
        readback_range(20, 20 + nf - 1);

        load_mask_source(29, 31, eew, 50);
        mset(eew, 29);
        op = op_group(OP_UNZIP, eew, nf, 0, 10, urand(0, 2) * rl + urand(1, rl - 1));
        op.vm = 0;
        op.ma = 0;
        op.ta = k % 2;
        issue(op);
        readback_range(0, nf - 1);
      end

      // masked zip, the segment bit over all nf elements of the segment
      for (int k = 0; k < 6; k++) begin
        int nf = load_nf[k % 3];
        int eew = urand(0, 3);
        int ne = elems(eew);
        int rl = row_elems(eew);
        int vl = (k < 3) ? urand(1, 3 * rl) : urand(ne / 2, ne - 1);
        load_regs(20, 20 + nf - 1, 31);
        load_mask_source(29, 31, eew, (k == 4) ? 90 : 50);
        mset(eew, 29);
        op = op_group(OP_ZIP, eew, nf, 20, 10 + k % 2, vl);
        op.vm = 0;
        op.ma = k % 2;
        op.ta = (k / 2) % 2;
        issue(op);
        readback_range(20, 20 + nf - 1);
      end

      // vl = 0 changes nothing
      load_regs(0, 3, 31);
      load_regs(20, 23, 31);
      issue(new_op(OP_MOVE, 0, 0, 10, 0));
      issue(op_alu(0, 0, 1, 1, 10, 11, 0));
      issue(new_op(OP_SPLAT, 2, 2, 0, 0));
      issue(op_group(OP_ZIP, 3, 2, 20, 12, 0));
      issue(op_group(OP_UNZIP, 0, 2, 22, 12, 0));
      issue(op_load(1, 2, 0, 24, 0));
      issue(op_store(2, 3, 10, 24, 0));
      readback_range(0, 3);
      readback_range(20, 23);

      // late starts on element-wise operations
      load_mask_source(29, 31, 1, 60);
      mset(1, 29);
      for (int k = 0; k < 12; k++) begin
        int opc = (k % 5 == 0) ? OP_MOVE : (k % 5 == 1) ? OP_ALU_VX : (k % 5 == 2) ? OP_ALU_VV :
                  (k % 5 == 3) ? OP_ROTATE : OP_SPLAT;
        int eew = (k < 6) ? 1 : urand(0, 3);
        int rl = row_elems(eew);
        op = new_op(opc, eew, urand(0, 3), 10 + k % 4, 0);
        op.vs2 = 14;
        op.func = urand(0, 15);
        op.amount = urand(0, 63);
        op.scalar = rnd64();
        op.vstart = urand(1, 3 * rl);
        op.vl = (k == 11) ? op.vstart : op.vstart + urand(1, 3 * rl);
        op.vm = (k < 6) ? k % 2 : 1;
        op.ta = urand(0, 1);
        op.ma = urand(0, 1);
        issue(op);
        readback(op.vd);
      end
      masked_block_passes();
      masked_rates();
      final_checks();
    endtask

    // Masked block passes at nf 2, 3 and 8 under every policy. The lengths
    // take turns: vl = 1, then partial lengths of an odd and an even block
    // count, each with a partial last row.
    task masked_block_passes();
      int pass_nf [3] = '{2, 3, 8};
      int kinds [3] = '{OP_LOAD, OP_UNZIP, OP_ZIP};
      int turn = 0;
      vop op;

      load_regs(0, 27, 31);
      for (int c = 0; c < 3; c++)
        for (int kind = 0; kind < 3; kind++) begin
          int nf = pass_nf[c];
          int eew = urand(0, 3);
          int rl = row_elems(eew);
          int dst = (kinds[kind] == OP_ZIP) ? 20 : 0;
          load_mask_source(29, 31, eew, 50);
          mset(eew, 29);
          for (int policy = 0; policy < 4; policy++) begin
            int len = turn++ % 3;
            int blocks = (len == 0) ? 1 : 2 * urand(1, 7) + (len == 1);
            int vl = (len == 0) ? 1 : (blocks - 1) * rl + urand(1, rl - 1);
            if (kinds[kind] == OP_LOAD)
              op = op_load(eew, nf, 0, 20, vl);
            else
              op = op_group(kinds[kind], eew, nf, dst, 10, vl);
            op.vm = 0;
            op.ma = policy % 2;
            op.ta = policy / 2;
            issue(op);
            readback_range(dst, dst + nf - 1);
            if (kinds[kind] == OP_LOAD)
              load_regs(20, 20 + nf - 1, 31);
          end
        end
    endtask

    // With ma = 0 every commit reads the old value, so each of the 8 windows
    // of a full vl runs alone, 4nf + 2 cycles after the one before, and the
    // last one's cycles after its last beat lie outside SHF_BUSY. Every mask
    // bit is set, so every slice commits.
    task masked_rates();
      int pass_nf [3] = '{2, 3, 8};
      int kinds [3] = '{OP_UNZIP, OP_ZIP, OP_LOAD};
      logic [31:0] beats, commits, busy;
      vop op;

      for (int c = 0; c < 3; c++) begin
        int nf = pass_nf[c];
        int eew = urand(0, 3);
        int alone = 7 * (4 * nf + 2) + 2 * nf;
        int stated = 128 * 64 * nf / alone;
        int dst = (kinds[c] == OP_ZIP) ? 20 : 0;
        int got;
        load_mask_source(29, 31, eew, 100);
        mset(eew, 29);
        if (kinds[c] == OP_LOAD)
          op = op_load(eew, nf, 0, 20, elems(eew));
        else
          op = op_group(kinds[c], eew, nf, dst, 10, elems(eew));
        op.vm = 0;
        op.ma = 0;
        op.ta = urand(0, 1);
        clear_counters();
        issue(op);
        drain();
        rd(A_SHF_BEATS, beats);
        rd(A_SHF_COMMITS, commits);
        rd(A_SHF_BUSY, busy);
        got = (busy == 0) ? 0 : int'(64'(128) * commits / busy);
        note($sformatf("masked ma = 0 nf %0d: SHF_BEATS %0d SHF_COMMITS %0d SHF_BUSY %0d, %0d bits per cycle: %s",
                       nf, beats, commits, busy, got, op.describe()));
        if (beats != 16 * nf || commits != 64 * nf || busy != alone)
          fail($sformatf("masked ma = 0 nf %0d: SHF_BEATS %0d SHF_COMMITS %0d SHF_BUSY %0d (%0d bits per cycle), expected %0d, %0d and %0d (%0d): %s",
                         nf, beats, commits, busy, got, 16 * nf, 64 * nf, alone, stated, op.describe()));
        readback_range(dst, dst + nf - 1);
        if (kinds[c] == OP_LOAD)
          load_regs(20, 20 + nf - 1, 31);
      end
    endtask

    // TEST: ISSUE GAPS
    task test_gaps();
      vop op;

      rb_scratch = 31;
      load_regs(1, 8, 31);
      for (int gap = 0; gap < 10; gap++) begin
        int eew = gap % 4;
        int ne = elems(eew);

        // a 13-row move behind another
        op = new_op(OP_MOVE, 3, 10, 1, 100);
        issue(op, gap);
        issue(new_op(OP_MOVE, 3, 11, 2, 100), gap);

        // strip-mined moves with a short last pass
        issue(new_op(OP_MOVE, eew, 12, 3, ne), gap);
        issue(new_op(OP_MOVE, eew, 13, 4, ne), gap);
        issue(new_op(OP_MOVE, eew, 14, 5, urand(1, ne - 1)), gap);

        // other one-read passes and gathers
        op = new_op(OP_ROTATE, eew, 15, 6, urand(1, ne));
        op.amount = urand(0, 63);
        issue(op, gap);
        op = new_op(OP_SPLAT, eew, 16, 0, urand(1, ne));
        op.scalar = rnd64();
        issue(op, gap);
        op = op_alu(1, urand(0, 15), eew, 17, 7, 0, urand(1, ne));
        op.scalar = rnd64();
        issue(op, gap);
        issue(op_group(OP_ZIP, eew, 2, 18, 1, urand(1, 2 * row_elems(eew))), gap);
        issue(op_group(OP_UNZIP, eew, 3, 20, 3, urand(1, 2 * row_elems(eew))), gap);
        issue(op_group(OP_UNZIP, eew, 4, 24, 4, urand(1, row_elems(eew))), gap);
        issue(new_op(OP_MOVE, eew, 28, 8, urand(1, row_elems(eew))), gap);
        issue(new_op(OP_MOVE, eew, 29, 7, urand(1, row_elems(eew))), gap);

        readback_range(10, 29);
      end

      // loads with long, short and no gaps between beats
      for (int k = 0; k < 8; k++) begin
        int gap_pct [4] = '{95, 0, 70, 90};
        int nf = (k < 4) ? k % 2 + 1 : k - 1;
        int eew = urand(0, 3);
        int vl = (k % 3 == 2) ? urand(1, elems(eew) - 1) : elems(eew);
        drain();
        ld_gap_pct = gap_pct[k % 4];
        issue(op_load(eew, nf, 10, 20, vl));
        drain();
        ld_gap_pct = 20;
        readback_range(10, 10 + nf - 1);
      end
      final_checks();
    endtask

    // TEST: SEGMENTED STORES
    task test_store();
      rb_scratch = 31;
      st_stall_pct = 35;
      load_regs(0, 7, 31);
      for (int nf = 2; nf <= 8; nf++)
        for (int eew = 0; eew < 4; eew++) begin
          int s = urand(0, 8 - nf);
          int t = urand(16, 32 - nf);
          int vl = ((nf + eew) % 4 == 0) ? elems(eew) : urand(1, 3 * row_elems(eew));
          issue(op_store(eew, nf, s, t, vl), urand(0, 3));
        end
      readback_range(0, 7);
      drain();

      // st_ready always high: no gap between the first beat and the last
      st_stall_pct = 0;
      for (int k = 0; k < 16; k++) begin
        int nf = 1 + k % 8;
        int eew = urand(0, 3);
        int ne = elems(eew);
        vop op;
        if (k == 5 || k == 13) begin
          issue(new_op(OP_MOVE, eew, 8, urand(0, 7), ne));
          op = op_store(eew, 1, 8, 31, urand(1, ne));
        end else
          op = op_store(eew, nf, urand(0, 8 - nf), urand(16, 32 - nf),
                        (k < 8) ? urand(1, ne) : ne - urand(0, 3));
        op.steady = 1'b1;
        issue(op, urand(0, 3));
      end
      drain();

      // the load pair under gaps in ld_valid
      for (int k = 0; k < 4; k++) begin
        int gap_pct [4] = '{0, 30, 80, 50};
        int load_nf [4] = '{6, 8, 5, 3};
        int eew = urand(0, 3);
        int ne = elems(eew);
        ld_gap_pct = gap_pct[k];
        issue(op_load(eew, load_nf[k], 8, 20, (k == 3) ? urand(ne / 2, ne - 1) : ne));
        drain();
        readback_range(8, 8 + load_nf[k] - 1);
        drain();
      end
      ld_gap_pct = 0;
      transfers_of_every_nf();

      // an idle unit's 8-register store and load, at every eew
      // The stores are taken in cycles of alternating parity. The drain starts
      // on a fixed slot parity, which the unit does not show, so the first
      // store's beat 0 sets the parity that every later beat 0 must keep.
      store_lead = -1;
      store_first_accept = -1;
      store_beat_parity = -1;
      store_offsets = '0;
      for (int eew = 0; eew < 4; eew++) begin
        int ne = elems(eew);
        vop op = op_store(eew, 8, 0, 16, ne);
        int base;
        int late = 0;
        longint offered;
        longint offset;
        op.steady = 1'b1;
        drain();
        if (eew > 0 && (edge_n + store_lead - store_first_accept - eew) % 2 != 0)
          step();
        offered = edge_n;
        issue(op);
        drain();
        offset = op.first_beat - op.accept_edge;
        if (eew == 0) begin
          store_lead = op.accept_edge - offered;
          store_first_accept = op.accept_edge;
          store_beat_parity = op.first_beat % 2;
        end
        if ((op.accept_edge - store_first_accept) % 2 != eew % 2)
          fail($sformatf("8-register store taken in cycle %0d, not on the parity planned for it: %s",
                         op.accept_edge, op.describe()));
        note($sformatf("idle STORE nf 8 e%0d taken on parity %0d: beat 0 in cycle %0d, st_last in %0d, done in %0d",
                       8 << eew, op.accept_edge % 2, offset, op.last_beat - op.accept_edge,
                       op.done_edge - op.accept_edge));
        if (!(offset inside {STORE_BEAT0, STORE_BEAT0 + 1}) ||
            op.last_beat - op.first_beat != 255 || op.done_edge - op.last_beat != 3)
          fail($sformatf("store beats in cycles %0d to %0d and done in %0d, expected %0d + k or %0d + k and done 3 cycles after the last: %s",
                         offset, op.last_beat - op.accept_edge, op.done_edge - op.accept_edge,
                         STORE_BEAT0, STORE_BEAT0 + 1, op.describe()));
        else if ((op.accept_edge + offset) % 2 != store_beat_parity)
          fail($sformatf("store beat 0 in cycle %0d after an issue cycle of parity %0d, expected %0d, since beat 0 of the first idle store fell on parity %0d: %s",
                         offset, op.accept_edge % 2, offset + 1 - 2 * (offset - STORE_BEAT0),
                         store_beat_parity, op.describe()));
        else
          store_offsets[offset - STORE_BEAT0] = 1'b1;

        op = op_load(eew, 8, 8, 16, ne);
        base = ld_edges.size();
        issue(op);
        drain();
        for (int k = 0; k < 256 && base + k < ld_edges.size(); k++) begin
          longint want = (k < 128) ? LOAD_BEAT0 + k : (k < 192) ? LOAD_BEAT128 + k - 128 : LOAD_BEAT192 + k - 192;
          if (ld_edges[base + k] - op.accept_edge != want) begin
            late++;
            if (late == 1)
              fail($sformatf("load beat %0d taken in cycle %0d, expected %0d: %s",
                             k, ld_edges[base + k] - op.accept_edge, want, op.describe()));
          end
        end
        if (late > 1)
          fail($sformatf("%0d load beats off the given cycles: %s", late, op.describe()));
        if (base + 255 < ld_edges.size())
          note($sformatf("idle LOAD nf 8 e%0d: beats 0 to 127 in cycles %0d to %0d, 128 to 191 in %0d to %0d, 192 to 255 in %0d to %0d, done in %0d",
                         8 << eew, ld_edges[base] - op.accept_edge, ld_edges[base + 127] - op.accept_edge,
                         ld_edges[base + 128] - op.accept_edge, ld_edges[base + 191] - op.accept_edge,
                         ld_edges[base + 192] - op.accept_edge, ld_edges[base + 255] - op.accept_edge,
                         op.done_edge - op.accept_edge));
        if (op.done_edge - op.accept_edge != LOAD_DONE)
          fail($sformatf("load done in cycle %0d, expected %0d: %s", op.done_edge - op.accept_edge, LOAD_DONE, op.describe()));
        readback_range(8, 15);
      end
      if (store_offsets != 2'b11)
        fail($sformatf("the idle 8-register stores did not show both offsets, %0d and %0d (seen %b)",
                       STORE_BEAT0, STORE_BEAT0 + 1, store_offsets));
      final_checks();
    endtask

    // Transposing loads of every nf under ld_valid gaps, each followed at
    // once by a store of the loaded group and one of another group under a
    // random st_ready, so that the load port and the store port overlap.
    task transfers_of_every_nf();
      int gap_pct [7] = '{10, 60, 0, 90, 30, 75, 45};
      for (int nf = 2; nf <= 8; nf++) begin
        int eew = urand(0, 3);
        int ne = elems(eew);
        int vl = (nf % 2 == 0) ? ne : urand(1, ne - 1);
        drain();
        ld_gap_pct = gap_pct[nf - 2];
        st_stall_pct = urand(20, 70);
        issue(op_load(eew, nf, 8, 20, vl));
        issue(op_store(eew, nf, 8, 16, vl));
        issue(op_store(urand(0, 3), 10 - nf, 0, 24, urand(1, ne)));
        issue(op_load(urand(0, 3), 10 - nf, 8, 20, urand(1, ne)));
        readback_range(8, 15);
      end
      drain();
      ld_gap_pct = 0;
      st_stall_pct = 0;
    endtask

    // TEST: CORE RESET
    task random_traffic(int n);
      for (int k = 0; k < n; k++) begin
        int eew = urand(0, 3);
        vop op;
        case (urand(0, 4))
          0: op = new_op(OP_MOVE, eew, urand(10, 15), urand(1, 8), urand(1, elems(eew)));
          1: begin
            op = new_op(OP_SPLAT, eew, urand(10, 15), 0, urand(1, elems(eew)));
            op.scalar = rnd64();
          end
          2: op = op_group(OP_UNZIP, eew, 2, urand(10, 14), urand(1, 7), urand(1, 2 * row_elems(eew)));
          3: begin
            op = op_alu(urand(0, 1), urand(0, 15), eew, urand(10, 15), urand(1, 8), urand(1, 8), urand(1, elems(eew)));
            op.scalar = rnd64();
          end
          default: op = op_store(eew, 1, urand(1, 15), 31, urand(1, elems(eew)));
        endcase
        issue(op, urand(0, 3));
      end
    endtask

    task check_after_core_reset(bit first = 1'b1);
      vop op = new_op(OP_SPLAT, urand(0, 3), 9, 0, 0);
      op.vl = elems(op.eew);
      op.scalar = rnd64();
      if (first)
        issue_first(op);
      else
        issue(op);
      readback(9);

      // the mask buffers survive the reset
      op = new_op(OP_MOVE, 2, 9, 2, 256);
      op.vm = 0;
      op.ma = 0;
      issue(op);
      readback(9);
      readback_range(1, 8);
      readback_range(16, 30);
    endtask

    task test_reset_core();
      logic [31:0] d;
      logic [1:0] resp;
      longint e;
      bit ab;
      vop op;

      rb_scratch = 31;
      load_regs(1, 30, 31);
      load_mask_source(0, 31, 2, 50);
      mset(2, 0);
      drain();

      for (int round = 0; round < 3; round++) begin
        // mid-issue
        random_traffic(urand(2, 6));
        for (int k = 0; k < 6; k++) begin
          op = new_op(OP_SPLAT, urand(0, 3), 20 + k, 0, 0);
          op.vl = elems(op.eew);
          op.scalar = rnd64();
          issue(op);
        end
        // the reset edge meets an offered operation while issue_ready is high
        begin
          int n = urand(0, 12);
          while (n > -200 && (n > 0 || issue_ready !== 1'b1 || (cur_op == null && pend_q.size() == 0))) begin
            step();
            n--;
          end
        end
        core_reset();
        check_after_core_reset();
        drain();

        // mid-load
        random_traffic(urand(1, 4));
        ld_gap_pct = 40;
        op = op_load(urand(0, 3), 4, 16, 24, 0);
        op.vl = elems(op.eew);
        issue(op);
        begin
          longint target = ld_beats_taken + urand(3, 60);
          longint t0 = edge_n;
          while (ld_beats_taken < target && edge_n - t0 < 4000)
            step();
        end
        core_reset();
        ld_gap_pct = 20;
        op = op_load(urand(0, 3), 2, 16, 24, 0);
        op.vl = elems(op.eew);
        issue_first(op);
        readback_range(16, 17);
        check_after_core_reset(1'b0);
        drain();

        // mid-store
        random_traffic(urand(1, 4));
        st_stall_pct = 50;
        op = op_store(urand(0, 3), 2, 1, 24, 0);
        op.vl = elems(op.eew);
        issue(op);
        begin
          longint target = st_beats_taken + urand(2, 50);
          longint t0 = edge_n;
          while (st_beats_taken < target && edge_n - t0 < 4000)
            step();
        end
        core_reset();
        st_stall_pct = 20;
        op = op_store(urand(0, 3), 2, 3, 24, 0);
        op.vl = elems(op.eew);
        issue_first(op);
        check_after_core_reset(1'b0);
        drain();

        // mid-AXI transfer
        random_traffic(urand(1, 4));
        fork
          begin
            axi_read(A_SCRATCH, d, resp, e, ab, 4);
            if (ab || resp !== OKAY)
              fail("AXI read across a core reset did not complete");
          end
          begin
            logic [1:0] wresp;
            axi_write(A_SCRATCH, 32'hC0DE_0000 + round, 4'hF, 1, wresp, e, ab, 3, 3);
            if (ab || wresp !== OKAY)
              fail("AXI write across a core reset did not complete");
          end
          begin
            step(urand(1, 6));
            core_reset();
          end
        join
        expect_reg(A_SCRATCH, 32'hC0DE_0000 + round, "SCRATCH after a core reset");
        check_after_core_reset();
        drain();
      end

      // just after a store chained behind a move
      for (int k = 0; k < 4; k++) begin
        vop move = new_op(OP_MOVE, urand(0, 3), 12, 1 + k, 0);
        vop st = op_store(urand(0, 3), 1, 12, 31, 0);
        longint t0;
        move.vl = elems(move.eew);
        st.vl = elems(st.eew);
        issue(move);
        issue(st);
        t0 = edge_n;
        while (st.accept_edge < 0 && edge_n - t0 < 200)
          step();
        step(k * 5);
        core_reset();
        check_after_core_reset();
        drain();
      end

      // at every other cycle of a chained store, then stores of other lengths
      for (int k = 0; k < 20; k++) begin
        vop move = new_op(OP_MOVE, urand(0, 3), 12, 1 + k % 4, 0);
        vop st = op_store(urand(0, 3), 1, 12, 31, 0);
        longint t0;
        move.vl = elems(move.eew);
        st.vl = urand(1, elems(st.eew));
        issue(move);
        issue(st);
        t0 = edge_n;
        while (st.accept_edge < 0 && edge_n - t0 < 200)
          step();
        step(2 * k);
        core_reset();
        st = op_store(urand(0, 3), 1, 5 + k % 3, 31, 0);
        st.vl = urand(1, elems(st.eew));
        issue_first(st);
        move = new_op(OP_MOVE, urand(0, 3), 13, 2 + k % 3, 0);
        move.vl = elems(move.eew);
        issue(move);
        issue(op_store(move.eew, 1, 13, 30, urand(1, 64)));
        drain();
      end

      // early in an nf = 3 block pass, with a ZIP offered in the first cycle after it
      for (int k = 0; k < 16; k++) begin
        int eew = urand(0, 3);
        int rl = row_elems(eew);
        longint t0;
        op = op_group((k % 2) ? OP_UNZIP : OP_ZIP, eew, 3, 16, 1 + k % 4, urand(rl, 3 * rl));
        issue(op);
        t0 = edge_n;
        while (op.accept_edge < 0 && edge_n - t0 < 200)
          step();
        step(3 + k);
        core_reset();
        op = op_group(OP_ZIP, eew, 3, 20, 5 + k % 2, urand(1, 2 * rl));
        op.ta = 0;
        issue_first(op);
        readback_range(20, 22);
        readback_range(16, 18);
        drain();
      end

      resets_in_block_passes(0);
      resets_in_block_passes(1);

      // counters read 0 and STATUS shows the reset while it lasts
      random_traffic(4);
      drain();
      fork
        core_reset(60);
        begin
          step(4);
          expect_reg(A_CYCLES, 32'h0, "CYCLES in core reset");
          expect_reg(A_OPS, 32'h0, "OPS in core reset");
          expect_reg(A_SHF_BEATS, 32'h0, "SHF_BEATS in core reset");
          rd(A_STATUS, d);
          if (d[1] !== 1'b1)
            fail($sformatf("STATUS is %h during a core reset, bit 1 clear", d));
        end
      join
      rd(A_STATUS, d);
      if (d[1] !== 1'b0)
        fail($sformatf("STATUS is %h after the core reset, bit 1 set", d));
      check_after_core_reset();
      drain();

      // both domains together
      random_traffic(4);
      wr(A_SCRATCH, 32'h1234_5678);
      wr(A_CTRL, 32'h0);
      both_resets();
      op = new_op(OP_MOVE, 0, 9, 1, 1024);
      issue_first(op);
      step();
      expect_reg(A_SCRATCH, 32'h0, "SCRATCH after both resets");
      rd(A_CTRL, d);
      if (d[0] !== 1'b1)
        fail($sformatf("CTRL is %h after both resets", d));
      readback(9);
      readback_range(1, 8);
      note($sformatf("%0d operations were offered at a reset edge", void_issues));
      final_checks();
    endtask

    // A reset inside a ZIP or UNZIP with nf = 8 at full vl, at several cycles
    // of its pass, where the windows keep all four buffer slots in use, then
    // block passes of both directions and other nf from the first cycle on.
    // kind: 0 rst_n alone, 1 both resets, 2 axil_aresetn alone, which leaves
    // the pass to finish, so its result is read back exact.
    task resets_in_block_passes(int kind);
      int offsets [6] = '{12, 35, 60, 85, 110, 135};
      int rounds = (kind == 0) ? 6 : 3;
      logic [31:0] d;
      vop op;

      for (int k = 0; k < rounds; k++) begin
        bit zip = (k % 2 == 0);
        int eew = urand(0, 3);
        int ne = elems(eew);
        int nf;
        longint t0;
        op = op_group(zip ? OP_ZIP : OP_UNZIP, eew, 8, 16, 1, ne);
        issue(op);
        t0 = edge_n;
        while (op.accept_edge < 0 && edge_n - t0 < 200)
          step();
        step(offsets[(kind == 0) ? k : 2 * k + kind - 1]);
        case (kind)
          0: core_reset();
          1: both_resets();
          default: begin
            axi_reset();
            expect_reg(A_SCRATCH, 32'h0, "SCRATCH after an AXI reset inside a block pass");
            rd(A_CTRL, d);
            if (d[0] !== 1'b1)
              fail($sformatf("CTRL is %h after an AXI reset inside a block pass", d));
          end
        endcase

        eew = urand(0, 3);
        ne = elems(eew);
        op = op_group(zip ? OP_UNZIP : OP_ZIP, eew, 8, 16, 1, ne);
        if (kind == 2)
          issue(op);
        else
          issue_first(op);
        readback_range(16, 23);
        nf = urand(2, 7);
        op = op_group(zip ? OP_ZIP : OP_UNZIP, eew, nf, 24, 16, urand(1, ne));
        op.ta = 0;
        issue(op);
        readback_range(24, 24 + nf - 1);
        nf = urand(2, 8);
        eew = urand(0, 3);
        issue(op_load(eew, nf, 16, 24, urand(1, 4 * row_elems(eew))));
        readback_range(16, 16 + nf - 1);
        eew = urand(0, 3);
        issue(op_store(eew, urand(2, 8), 1, 24, urand(1, 4 * row_elems(eew))));
        drain();
      end
    endtask

    // TEST: AXI RESET
    task background_traffic();
      while (!traffic_stop) begin
        random_traffic(3);
        readback(urand(10, 15));
        step(urand(0, 20));
      end
    endtask

    // The first channel is taken normally and the second one is offered so that
    // its handshake falls on the edge A0 at which axil_aresetn is first low.
    task write_at_axi_reset(logic [11:0] addr, logic [31:0] data, bit address_last);
      int n = 0;

      fabric_align();
      axil_awaddr = addr;
      axil_wdata = data;
      axil_wstrb = 4'hF;
      axil_wvalid = address_last;
      axil_awvalid = !address_last;
      forever begin
        fabric_step();
        if (address_last ? (s_wvalid && s_wready === 1'b1) : (s_awvalid && s_awready === 1'b1))
          break;
        if (++n > 64) begin
          fail($sformatf("AXI write of %03h: first channel not taken", addr));
          break;
        end
      end
      axil_wvalid = 1'b0;
      axil_awvalid = 1'b0;
      fabric_step();

      axil_awvalid = address_last;
      axil_wvalid = !address_last;
      axil_aresetn = 1'b0;
      fabric_step();
      if ((address_last ? s_awready : s_wready) !== 1'b1)
        fail($sformatf("AXI write of %03h: %s not ready at the reset edge", addr, address_last ? "awready" : "wready"));
      axil_awvalid = 1'b0;
      axil_wvalid = 1'b0;
      fabric_step();
      axil_aresetn = 1'b1;
      fabric_step();
    endtask

    task test_reset_axi();
      logic [31:0] d;
      logic [1:0] resp;
      longint e;
      bit ab;

      rb_scratch = 31;
      load_regs(1, 15, 31);
      drain();
      traffic_stop = 1'b0;
      fork
        background_traffic();
        begin
          // a counter read cut in each of its AXI cycles
          for (int p = 0; p < 6; p++) begin
            wr(A_SCRATCH, 32'hA5A5_0000 + p);
            wr(A_CTRL, 32'h0);
            fork
              begin
                axi_read(A_CYCLES, d, resp, e, ab, 3);
                if (!ab && p < 5)
                  fail($sformatf("AXI read survived an AXI reset at its cycle %0d", p));
              end
              begin
                fabric_align();
                fabric_step(p);
                axi_reset();
              end
            join
            fabric_align();
            axi_read(A_SCRATCH, d, resp, e, ab);
            if (ab || resp !== OKAY || d !== 32'h0)
              fail($sformatf("first read after an AXI reset at read cycle %0d: %h resp %b", p, d, resp));
            expect_reg(A_CTRL, 32'h1, "CTRL after an AXI reset");
          end

          // a write cut in each of its AXI cycles
          for (int p = 0; p < 8; p++) begin
            wr(A_SCRATCH, 32'h5A5A_0000 + p);
            wr(A_CTRL, 32'h0);
            fork
              begin
                logic [1:0] wresp;
                axi_write(A_SCRATCH, 32'h0BAD_0000 + p, 4'hF, 1, wresp, e, ab, 2, 3);
                if (!ab && p < 6)
                  fail($sformatf("AXI write survived an AXI reset at its cycle %0d", p));
              end
              begin
                fabric_align();
                fabric_step(p);
                axi_reset();
              end
            join
            fabric_align();
            begin
              logic [1:0] wresp;
              axi_write(A_SCRATCH, 32'h600D_0000 + p, 4'hF, 0, wresp, e, ab);
              if (ab || wresp !== OKAY)
                fail($sformatf("first write after an AXI reset at write cycle %0d failed", p));
            end
            expect_reg(A_SCRATCH, 32'h600D_0000 + p, "SCRATCH written first after an AXI reset");
            expect_reg(A_CTRL, 32'h1, "CTRL after an AXI reset");
          end

          // CLEAR and counting off written at the reset edge are void
          for (int k = 0; k < 4; k++) begin
            logic [31:0] count0, count1;
            longint e0, e1;
            axi_read(A_CYCLES, count0, resp, e0, ab);
            write_at_axi_reset((k < 2) ? A_CLEAR : A_CTRL, (k < 2) ? 32'h1 : 32'h0, k % 2 == 0);
            axi_read(A_CYCLES, count1, resp, e1, ab);
            if (count1 - count0 != 32'(e1 - e0))
              fail($sformatf("CYCLES went from %0d to %0d over %0d clk edges across a %s write at the AXI reset edge",
                             count0, count1, e1 - e0, (k < 2) ? "CLEAR" : "CTRL"));
            expect_reg(A_CTRL, 32'h1, "CTRL after a write at the AXI reset edge");
          end
          traffic_stop = 1'b1;
        end
      join
      readback_range(1, 15);
      resets_in_block_passes(2);
      ops_track = 1'b0;
      final_checks();
    endtask

    // 64-BIT CYCLE COUNT
    // The model holds the count just after one clk edge. A read taken at AR
    // edge e sees the count that edge e - 1 left, and a word write performed
    // at edge w sets its word at w + 1.
    function logic [63:0] count_after(longint at);
      if (at < count_edge) begin
        fail($sformatf("cycle count model asked for edge %0d, before its base at edge %0d", at, count_edge));
        return count_value;
      end
      return count_on ? count_value + 64'(at - count_edge) : count_value;
    endfunction

    // The written word does not count at w + 1. A high write drops the carry
    // of that edge, and a low write lets the high word take it.
    function void count_write(bit high, logic [31:0] data, logic [3:0] strb, longint w);
      logic [63:0] previous = count_after(w);
      logic [31:0] word = high ? previous[63:32] : previous[31:0];
      for (int b = 0; b < 4; b++)
        if (strb[b])
          word[8*b +: 8] = data[8*b +: 8];
      if (high)
        count_value = {word, previous[31:0] + 32'(count_on)};
      else
        count_value = {previous[63:32] + 32'(count_on && previous[31:0] == 32'hFFFF_FFFF), word};
      count_edge = w + 1;
    endfunction

    function string word_name(bit high);
      if (high)
        return "CYCLES_HI";
      return "CYCLES";
    endfunction

    function void count_zero(longint at);
      count_value = '0;
      count_edge = at;
    endfunction

    function void check_cycles(logic [31:0] data, logic [1:0] resp, longint at, bit aborted, string what);
      if (aborted || resp !== OKAY) begin
        fail($sformatf("%s: CYCLES read %s", what, aborted ? "aborted" : $sformatf("returned %b", resp)));
        return;
      end
      count_seen = count_after(at - 1);
      count_snapshot = count_seen[63:32];
      if (data !== count_seen[31:0])
        fail($sformatf("%s: CYCLES read at edge %0d returned %h, expected %h (count %h after edge %0d)",
                       what, at, data, count_seen[31:0], count_value, count_edge));
    endfunction

    function void check_cycles_hi(logic [31:0] data, logic [1:0] resp, longint at, bit aborted, string what);
      if (aborted || resp !== OKAY)
        fail($sformatf("%s: CYCLES_HI read %s", what, aborted ? "aborted" : $sformatf("returned %b", resp)));
      else if (data !== count_snapshot)
        fail($sformatf("%s: CYCLES_HI read at edge %0d returned %h, expected %h", what, at, data, count_snapshot));
    endfunction

    // Guards the placement of a test, so that a slip in timing cannot pass it.
    function void expect_high(logic [31:0] value, string what);
      if (count_seen[63:32] !== value)
        fail($sformatf("%s: the CYCLES read saw the high word at %h, the test needs %h", what, count_seen[63:32], value));
    endfunction

    task read_cycles(string what);
      logic [31:0] d;
      logic [1:0] resp;
      longint e;
      bit ab;
      axi_read(A_CYCLES, d, resp, e, ab);
      check_cycles(d, resp, e, ab, what);
    endtask

    task read_cycles_hi(string what);
      logic [31:0] d;
      logic [1:0] resp;
      longint e;
      bit ab;
      axi_read(A_CYCLES_HI, d, resp, e, ab);
      check_cycles_hi(d, resp, e, ab, what);
    endtask

    task read_count(string what);
      read_cycles(what);
      read_cycles_hi(what);
    endtask

    task write_count(bit high, logic [31:0] data, logic [3:0] strb, output longint w);
      logic [1:0] resp;
      bit ab;
      axi_write(high ? A_CYCLES_HI : A_CYCLES, data, strb, urand(0, 2), resp, w, ab, urand(0, 3));
      if (ab || resp !== OKAY)
        fail($sformatf("write of %s returned %b", word_name(high), resp));
      else
        count_write(high, data, strb, w);
    endtask

    task set_count(logic [63:0] value);
      longint w;
      write_count(1'b1, value[63:32], 4'hF, w);
      write_count(1'b0, value[31:0], 4'hF, w);
    endtask

    task write_clear(int order = -1);
      logic [1:0] resp;
      longint w;
      bit ab;
      axi_write(A_CLEAR, 32'h1, 4'hF, (order < 0) ? urand(0, 2) : order, resp, w, ab);
      if (ab || resp !== OKAY)
        fail($sformatf("CLEAR write returned %b", resp));
      count_zero(w + 1);
      err_expected = 0;
      ops_base = done_count;
    endtask

    // A write and a read offered together from a fabric edge, which the slave
    // must take at the next one.
    task write_with_read(logic [11:0] waddr, logic [31:0] wdata, logic [11:0] raddr,
                         output logic [31:0] rdata, output longint w, output longint r);
      logic [1:0] wresp, rresp;
      bit wab, rab;
      fabric_align();
      fork
        axi_write(waddr, wdata, 4'hF, 0, wresp, w, wab);
        axi_read(raddr, rdata, rresp, r, rab);
      join
      if (wab || wresp !== OKAY || rab || rresp !== OKAY)
        fail($sformatf("write of %03h and read of %03h together returned %b and %b", waddr, raddr, wresp, rresp));
      if (r != w)
        fail($sformatf("read of %03h taken at edge %0d and write of %03h performed at edge %0d, not at one edge",
                       raddr, r, waddr, w));
    endtask

    // A core reset of 2 cycles from fabric edge t (rst_n low at t + 1 and
    // t + 2, so the core domain resets at t + 2 and t + 3), with a CYCLES_HI
    // read offered in the last reset cycle and taken at t + 4, the first
    // fabric edge after it. A word write can be offered with it, to be
    // performed at t + 2 and so take effect inside the reset.
    task core_reset_with_read(int word, logic [31:0] data, string what);
      logic [31:0] d;
      logic [1:0] resp, wresp;
      longint t, e, w = -1;
      bit ab, wab;
      fabric_align();
      t = edge_n;
      rst_n = 1'b0;
      fork
        begin
          if (word >= 0)
            axi_write(word ? A_CYCLES_HI : A_CYCLES, data, 4'hF, 0, wresp, w, wab, 2, 0);
        end
        begin
          step(2);
          core_reset_fixup();
          rst_n = 1'b1;
          axi_read(A_CYCLES_HI, d, resp, e, ab);
        end
      join
      count_zero(t + 3);
      if (word >= 0) begin
        if (wab || wresp !== OKAY)
          fail($sformatf("%s: write of %s in the core reset returned %b", what, word_name(word), wresp));
        if (w != t + 2)
          fail($sformatf("%s: write performed at edge %0d, not at %0d inside the reset", what, w, t + 2));
      end
      if (e != t + 4)
        fail($sformatf("%s: CYCLES_HI read taken at edge %0d, not in the first cycle after the reset (%0d)",
                       what, e, t + 4));
      check_cycles_hi(d, resp, e, ab, what);
    endtask

    task cycle_count_checks();
      logic [31:0] d, d2;
      logic [1:0] resp;
      longint e, e2, w, carry_at;
      bit ab;
      logic [3:0] low_strobes [5] = '{4'b0001, 4'b1110, 4'b0110, 4'b1001, 4'b0000};
      logic [3:0] high_strobes [5] = '{4'b1000, 4'b0111, 4'b0101, 4'b1010, 4'b0000};

      // response of each word, from a known count
      write_clear();
      read_count("first pair after CLEAR");
      expect_high(32'h0, "first pair after CLEAR");

      // carry into the high word
      set_count(64'h0000_0001_FFFF_FFF0);
      read_count("pair after writing 1_FFFF_FFF0");
      step(24);
      read_count("pair after the carry from 1_FFFF_FFF0");
      expect_high(32'h2, "pair after the carry from 1_FFFF_FFF0");

      // no carry out of bit 30 or 31 alone
      set_count(64'h0000_0005_7FFF_FFF0);
      step(24);
      read_count("pair after 7FFF_FFFF");
      expect_high(32'h5, "pair after 7FFF_FFFF");
      if (count_seen[31:0] < 32'h8000_0000)
        fail($sformatf("pair after 7FFF_FFFF: the CYCLES read saw the low word at %h, the test needs it past 7FFF_FFFF",
                       count_seen[31:0]));

      // wrap of the whole count
      set_count(64'hFFFF_FFFF_FFFF_FFF0);
      read_count("pair after writing FFFF_FFFF_FFFF_FFF0");
      step(24);
      read_count("pair after the 64-bit wrap");
      expect_high(32'h0, "pair after the 64-bit wrap");

      // a carry between the two reads of a pair
      set_count(64'h1357_9BDF_FFFF_FFC0);
      read_cycles("CYCLES 64 counts before a carry");
      expect_high(32'h1357_9BDF, "CYCLES 64 counts before a carry");
      step(80);
      read_cycles_hi("CYCLES_HI after a carry behind its CYCLES read");
      read_cycles_hi("CYCLES_HI read twice");
      read_count("pair after the carry");
      expect_high(32'h1357_9BE0, "pair after the carry");

      // CLEAR between the two reads
      set_count(64'h0000_0A0B_0012_3456);
      read_cycles("CYCLES before a CLEAR");
      write_clear();
      read_cycles_hi("CYCLES_HI after a CLEAR behind its CYCLES read");
      read_count("pair after CLEAR");
      expect_high(32'h0, "pair after CLEAR");

      // CYCLES read and CLEAR write at one edge
      set_count(64'h00C0_FFEE_0000_0100);
      step(urand(0, 9));
      write_with_read(A_CLEAR, 32'h1, A_CYCLES, d, w, e);
      if (e <= w) begin
        check_cycles(d, OKAY, e, 1'b0, "CYCLES read at the edge of a CLEAR write");
        count_zero(w + 1);
      end else begin
        count_zero(w + 1);
        check_cycles(d, OKAY, e, 1'b0, "CYCLES read after a CLEAR write");
      end
      err_expected = 0;
      ops_base = done_count;
      expect_high(32'h00C0_FFEE, "CYCLES read at the edge of a CLEAR write");
      read_cycles_hi("CYCLES_HI after a CYCLES read at the edge of a CLEAR write");
      read_count("pair after a CLEAR at the edge of a CYCLES read");
      expect_high(32'h0, "pair after a CLEAR at the edge of a CYCLES read");

      // counting off across the carry
      wr(A_CTRL, 32'h0);
      step(8);
      count_on = 1'b0;
      set_count(64'h0000_7777_FFFF_FFFF);
      read_count("counting off at FFFF_FFFF");
      step(40);
      read_count("counting off, 40 cycles later");
      expect_high(32'h0000_7777, "counting off, 40 cycles later");

      // The note does not give the edge at which a CTRL write starts the
      // count, so the first count may fall one or two edges after it.
      axi_write(A_CTRL, 32'h1, 4'hF, urand(0, 2), resp, w, ab);
      if (ab || resp !== OKAY)
        fail($sformatf("CTRL write returned %b", resp));
      step(10);
      axi_read(A_CYCLES, d, resp, e, ab);
      axi_read(A_CYCLES_HI, d2, resp, e2, ab);
      if (d2 !== 32'h0000_7778 || d > 32'(e - w - 2) || d + 1 < 32'(e - w - 2))
        fail($sformatf("counting on again at FFFF_FFFF: pair %h_%h %0d edges after the CTRL write, expected 7778_%h or one less",
                       d2, d, e - w, 32'(e - w - 2)));
      count_on = 1'b1;
      count_value = {d2, d};
      count_edge = e - 1;

      // core reset between the two reads
      set_count(64'h2468_ACE0_0000_1000);
      read_cycles("CYCLES before a core reset");
      core_reset_with_read(-1, 32'h0, "first access after a core reset");
      read_count("pair after a core reset");
      expect_high(32'h0, "pair after a core reset");

      // a word write that takes effect inside a core reset is lost
      for (int word = 0; word < 2; word++) begin
        set_count(64'h0000_0042_0000_2000);
        read_cycles("CYCLES before a core reset with a write");
        core_reset_with_read(word, 32'hDEAD_BEEF, $sformatf("%s write inside a core reset", word_name(word)));
        read_count($sformatf("pair after a %s write inside a core reset", word_name(word)));
        expect_high(32'h0, "pair after a write inside a core reset");
      end

      // CYCLES_HI reads 0 during a core reset and the snapshot outlasts it
      set_count(64'h0000_0099_0000_0000);
      read_cycles("CYCLES before a long core reset");
      fabric_align();
      rst_n = 1'b0;
      step(2);
      core_reset_fixup();
      step(4);
      axi_read(A_CYCLES_HI, d, resp, e, ab);
      if (ab || resp !== OKAY || d !== 32'h0)
        fail($sformatf("CYCLES_HI read in a core reset returned %h resp %b", d, resp));
      rst_n = 1'b1;
      step();
      count_zero(edge_n);
      read_cycles_hi("CYCLES_HI after a long core reset");
      read_count("pair after a long core reset");

      // AXI reset between the two reads
      set_count(64'h3C3C_0001_0000_3000);
      read_cycles("CYCLES before an AXI reset");
      axi_reset();
      count_snapshot = '0;
      e2 = edge_n;
      axi_read(A_CYCLES_HI, d, resp, e, ab);
      if (e != e2 + 2)
        fail($sformatf("CYCLES_HI read taken at edge %0d, not in the first cycle after the AXI reset (%0d)", e, e2 + 2));
      check_cycles_hi(d, resp, e, ab, "first access after an AXI reset");
      read_cycles_hi("second CYCLES_HI read after an AXI reset");
      read_count("pair after an AXI reset");
      expect_high(32'h3C3C_0001, "pair after an AXI reset");

      // byte strobes on both words
      set_count({32'(rnd64()), 32'(rnd64())});
      for (int k = 0; k < 10; k++) begin
        bit high = k % 2;
        logic [3:0] strb = high ? high_strobes[k / 2] : low_strobes[k / 2];
        write_count(high, 32'(rnd64()), strb, w);
        read_count($sformatf("pair after a %s write with strobes %b", word_name(high), strb));
      end

      // a word write at the edge of a carry
      for (int word = 0; word < 2; word++) begin
        string name = word_name(word);
        set_count(64'h0000_0010_FFFF_FFD6);
        carry_at = count_edge + 42;
        while (edge_n < carry_at - 3)
          step();
        if (edge_n != carry_at - 3)
          fail($sformatf("%s write at the carry could not be offered in time", name));
        axi_write(word ? A_CYCLES_HI : A_CYCLES, 32'h0000_0ABC, 4'hF, 0, resp, w, ab);
        if (ab || resp !== OKAY)
          fail($sformatf("%s write at the carry returned %b", name, resp));
        if (w != carry_at - 1)
          fail($sformatf("%s write performed at edge %0d, so it does not meet the carry at edge %0d", name, w, carry_at));
        if (count_after(w) !== 64'h0000_0010_FFFF_FFFF)
          fail($sformatf("%s write at the carry: the model holds %h before it", name, count_after(w)));
        count_write(word, 32'h0000_0ABC, 4'hF, w);
        read_count($sformatf("pair after a %s write at the carry", name));
        expect_high(word ? 32'h0000_0ABC : 32'h0000_0011, $sformatf("pair after a %s write at the carry", name));
      end

      // read and write of one word at one edge
      set_count(64'h0000_5555_0000_4000);
      write_with_read(A_CYCLES, 32'h0ABC_DEF0, A_CYCLES, d, w, e);
      if (e <= w) begin
        check_cycles(d, OKAY, e, 1'b0, "CYCLES read at the edge of its write");
        count_write(1'b0, 32'h0ABC_DEF0, 4'hF, w);
      end else begin
        count_write(1'b0, 32'h0ABC_DEF0, 4'hF, w);
        check_cycles(d, OKAY, e, 1'b0, "CYCLES read after its write");
      end
      read_cycles_hi("CYCLES_HI after a CYCLES read and write at one edge");
      read_count("pair after a CYCLES read and write at one edge");

      write_with_read(A_CYCLES_HI, 32'h6666_0000, A_CYCLES_HI, d, w, e);
      check_cycles_hi(d, OKAY, e, 1'b0, "CYCLES_HI read at the edge of its write");
      count_write(1'b1, 32'h6666_0000, 4'hF, w);
      read_cycles_hi("CYCLES_HI again before a CYCLES read");
      read_count("pair after a CYCLES_HI read and write at one edge");
      expect_high(32'h6666_0000, "pair after a CYCLES_HI read and write at one edge");
    endtask

    // TEST: AXI4-LITE SLAVE
    task test_axi();
      logic [31:0] d, d2, scratch;
      logic [1:0] resp;
      longint e, e2, we;
      bit ab;
      logic [11:0] ro [11] = '{A_ID, A_STATUS, A_OPS, A_SHF_BEATS, A_SHF_BUSY, A_SHF_BYTES,
                               A_BANK_STALLS, A_ROT_LAT, A_CHAIN_LAT, A_ERRORS, A_SHF_COMMITS};
      logic [11:0] unmapped [7] = '{12'h040, 12'h044, 12'h050, 12'h07C, 12'h100, 12'h800, 12'hFFC};
      vop op;

      phase_check = 1'b1;
      rb_scratch = 31;

      // reset values
      expect_reg(A_ID, 32'h5650_5531, "ID");
      rd(A_CTRL, d);
      if (d[0] !== 1'b1)
        fail($sformatf("CTRL resets to %h", d));
      rd(A_STATUS, d);
      if (d[1:0] !== 2'b00)
        fail($sformatf("STATUS is %h when idle", d));
      expect_reg(A_SCRATCH, 32'h0, "SCRATCH reset value");
      expect_reg(A_BANK_STALLS, 32'h0, "BANK_STALLS after reset");
      expect_reg(A_ERRORS, 32'h0, "ERRORS after reset");
      expect_reg(A_OPS, 32'h0, "OPS after reset");
      expect_reg(A_SHF_COMMITS, 32'h0, "SHF_COMMITS after reset");
      expect_reg(A_CYCLES_HI, 32'h0, "CYCLES_HI before the first CYCLES read");
      axi_read(A_CLEAR, d, resp, e, ab);
      if (ab || resp !== OKAY)
        fail($sformatf("read of CLEAR returned %b", resp));

      // read-only and unmapped addresses
      for (int k = 0; k < 11; k++) begin
        axi_read(ro[k], d, resp, e, ab);
        axi_write(ro[k], ~d, 4'hF, urand(0, 2), resp, we, ab);
        if (ab || resp !== SLVERR)
          fail($sformatf("write to read-only %03h returned %b", ro[k], resp));
      end
      expect_reg(A_ID, 32'h5650_5531, "ID after a write");
      expect_reg(A_ERRORS, 32'h0, "ERRORS after a write");
      expect_reg(A_BANK_STALLS, 32'h0, "BANK_STALLS after a write");
      for (int k = 0; k < 7; k++) begin
        axi_read(unmapped[k], d, resp, e, ab);
        if (ab || resp !== SLVERR || d !== 32'h0)
          fail($sformatf("read of unmapped %03h returned %h resp %b", unmapped[k], d, resp));
        axi_write(unmapped[k], 32'hFFFF_FFFF, 4'hF, urand(0, 2), resp, we, ab);
        if (ab || resp !== SLVERR)
          fail($sformatf("write to unmapped %03h returned %b", unmapped[k], resp));
      end
      expect_reg(A_SCRATCH, 32'h0, "SCRATCH after unmapped writes");

      // 0x050 and 0x07C alias the count words on a decoder that drops bit 6
      rd(A_CYCLES, d);
      if (d > 32'(edge_n))
        fail($sformatf("CYCLES is %h after unmapped writes, more than the %0d cycles run", d, edge_n));
      expect_reg(A_CYCLES_HI, 32'h0, "CYCLES_HI after unmapped writes");

      // SCRATCH byte strobes, with every channel order
      scratch = 32'h0;
      for (int k = 0; k < 24; k++) begin
        logic [31:0] v = 32'(rnd64());
        logic [3:0] strb = 4'(urand(0, 15));
        axi_write(A_SCRATCH, v, strb, k % 3, resp, we, ab, urand(0, 3));
        if (ab || resp !== OKAY)
          fail($sformatf("SCRATCH write order %0d returned %b", k % 3, resp));
        for (int b = 0; b < 4; b++)
          if (strb[b])
            scratch[8*b +: 8] = v[8*b +: 8];
        expect_reg(A_SCRATCH, scratch, $sformatf("SCRATCH after strobes %b", strb));
      end
      axi_write(A_CTRL, 32'h0, 4'h0, 0, resp, we, ab);
      rd(A_CTRL, d);
      if (d[0] !== 1'b1)
        fail("CTRL bit 0 cleared by a write with no strobes");

      // write and read of SCRATCH at one edge
      for (int k = 0; k < 6; k++) begin
        logic [31:0] v = 32'(rnd64());
        logic [1:0] wresp;
        bit wab;
        fabric_align();
        fork
          axi_write(A_SCRATCH, v, 4'hF, 0, wresp, we, wab);
          axi_read(A_SCRATCH, d, resp, e, ab);
        join
        if (e <= we && d !== scratch)
          fail($sformatf("read accepted with a SCRATCH write returned %h, expected the old %h", d, scratch));
        if (e > we && d !== v)
          fail($sformatf("read after a SCRATCH write returned %h, expected %h", d, v));
        if (e == we)
          note("read and write of SCRATCH accepted at one edge");
        scratch = v;
      end

      // CYCLES while counting
      axi_read(A_CYCLES, d, resp, e, ab);
      for (int k = 0; k < 6; k++) begin
        step(urand(0, 30));
        axi_read(A_CYCLES, d2, resp, e2, ab);
        if (d2 - d != 32'(e2 - e))
          fail($sformatf("CYCLES went from %0d to %0d over %0d clk edges", d, d2, e2 - e));
        d = d2;
        e = e2;
      end

      // CLEAR
      load_regs(1, 4, 31);
      issue(new_op(OP_MOVE, 0, 5, 1, 1024));
      drain();
      axi_write(A_CLEAR, 32'h1, 4'hF, 0, resp, we, ab);
      err_expected = 0;
      ops_base = done_count;
      axi_read(A_CYCLES, d, resp, e, ab);
      if (d > 32'(e - we) || d + 1 < 32'(e - we - 1))
        fail($sformatf("CYCLES is %0d at %0d edges after CLEAR", d, e - we));
      expect_reg(A_OPS, 32'h0, "OPS after CLEAR");
      expect_reg(A_SHF_BEATS, 32'h0, "SHF_BEATS after CLEAR");
      expect_reg(A_SHF_COMMITS, 32'h0, "SHF_COMMITS after CLEAR");
      expect_reg(A_ROT_LAT, 32'h0, "ROT_LAT after CLEAR");
      expect_reg(A_CHAIN_LAT, 32'h0, "CHAIN_LAT after CLEAR");

      // shifter counters of one full move at 8 bits
      op = new_op(OP_MOVE, 0, 5, 2, 1024);
      issue(op);
      drain();
      expect_reg(A_SHF_BEATS, 32'd16, {"SHF_BEATS after ", op.describe()});
      expect_reg(A_SHF_BUSY, 32'd16, {"SHF_BUSY after ", op.describe()});
      expect_reg(A_SHF_BYTES, 32'd1024, {"SHF_BYTES after ", op.describe()});
      expect_reg(A_SHF_COMMITS, 32'd64, {"SHF_COMMITS after ", op.describe()});
      expect_reg(A_ROT_LAT, 32'd4, {"ROT_LAT after ", op.describe()});
      expect_reg(A_OPS, 32'd1, "OPS after a full move");

      // STATUS while an operation runs
      issue(op_group(OP_UNZIP, 0, 8, 16, 0, 1024));
      step(30);
      rd(A_STATUS, d);
      if (d[0] !== 1'b1)
        fail($sformatf("STATUS is %h while an unzip runs", d));
      drain();
      rd(A_STATUS, d);
      if (d[0] !== 1'b0)
        fail($sformatf("STATUS is %h when idle", d));
      status_of_lone_operations();

      // counting off and on
      wr(A_CTRL, 32'h0);
      rd(A_OPS, d);
      axi_read(A_CYCLES, d2, resp, e, ab);
      issue(new_op(OP_MOVE, 1, 6, 2, 512));
      issue(new_op(OP_MOVE, 2, 7, 3, 256));
      drain();
      expect_reg(A_OPS, d, "OPS with counting off");
      expect_reg(A_CYCLES, d2, "CYCLES with counting off");
      wr(A_CTRL, 32'h1);
      issue(new_op(OP_MOVE, 3, 8, 4, 128));
      drain();
      expect_reg(A_OPS, d + 1, "OPS with counting on again");
      axi_read(A_CYCLES, d, resp, e, ab);
      if (d <= d2)
        fail("CYCLES did not count after counting was enabled again");

      cycle_count_checks();
      ops_track = 1'b0;
      readback_range(1, 8);
      final_checks();
    endtask

    // STATUS OVER LONE OPERATIONS
    // Reads of STATUS come at every fourth clk edge at best, so each operation
    // runs again with its reads moved until every AR edge from the take to
    // just past the done pulse has been read, for takes on both parities.
    // Bit 0 must be 1 from the first edge after the take up to the edge that
    // starts the done pulse, one edge before the bench records the pulse.
    task status_of_lone_operations();
      string names [5] = '{"a 1-row MOVE", "a 2-row MOVE", "a 3-row MOVE", "a MOVE that writes nothing",
                           "a refused operation"};
      logic [31:0] d;
      logic [1:0] resp;
      longint e, start;
      bit ab;
      vop op;

      for (int kind = 0; kind < 5; kind++)
        for (int parity = 0; parity < 2; parity++) begin
          bit seen [int];
          int span = 0;
          int reads = 0;
          int tries = 0;
          bit covered = 1'b0;

          while (!covered && tries < 8) begin
            longint ar_edges [$];
            bit busy_bits [$];
            longint take, pulse;

            if (kind < 3)
              op = new_op(OP_MOVE, 2, 3, 4, 16 * (kind + 1));
            else if (kind == 3) begin
              op = new_op(OP_MOVE, 2, 3, 4, 16);
              op.vstart = 16;
            end else
              op = new_op(11, 2, 3, 4, 16);

            // offered one edge before a take of the wanted parity
            drain();
            if (edge_n % 2 == parity)
              step();
            start = edge_n;
            issue(op);
            step((tries % 2) * 2 + (tries / 2) % 2);
            forever begin
              axi_read(A_STATUS, d, resp, e, ab, 0);
              if (ab || resp !== OKAY) begin
                fail($sformatf("STATUS read at edge %0d returned %b", e, resp));
                break;
              end
              ar_edges.push_back(e);
              busy_bits.push_back(d[0]);
              if (op.done_edge >= 0 && e >= op.done_edge + 3)
                break;
              if (e > start + 400) begin
                fail($sformatf("no done pulse for %s: %s", names[kind], op.describe()));
                break;
              end
            end
            drain();
            take = op.accept_edge;
            pulse = op.done_edge - 1;
            if (take < 0 || op.done_edge < 0)
              break;
            if (take % 2 != parity)
              fail($sformatf("%s offered at edge %0d taken at edge %0d", names[kind], start, take));

            for (int k = 0; k < ar_edges.size(); k++)
              if (ar_edges[k] > take) begin
                seen[int'(ar_edges[k] - take)] = 1'b1;
                reads++;
                if (busy_bits[k] !== (ar_edges[k] <= pulse))
                  fail($sformatf("STATUS bit 0 is %b at AR edge X + %0d, where X is the take of %s and its done pulse starts at X + %0d: %s",
                                 busy_bits[k], ar_edges[k] - take, names[kind], pulse - take, op.describe()));
              end

            // every AR edge up to two past the start of the done pulse
            if (pulse + 4 - take > span)
              span = int'(pulse + 4 - take);
            covered = 1'b1;
            for (int o = 1; o <= span; o++)
              if ((take + o) % 2 == 0 && !seen.exists(o))
                covered = 1'b0;
            tries++;
          end
          if (!covered)
            fail($sformatf("STATUS over %s taken at edges of parity %0d: AR edges up to X + %0d not all read in %0d runs",
                           names[kind], parity, span, tries));
          else
            note($sformatf("STATUS over %s taken at edges of parity %0d: %0d reads in %0d runs cover X + 1 to X + %0d",
                           names[kind], parity, reads, tries, span));
        end
    endtask

    // TEST: REFUSED OPERATIONS
    task test_errors();
      vop op;

      rb_scratch = 31;
      load_regs(0, 30, 31);
      load_mask_source(30, 31, 0, 50);
      op = new_op(OP_MSET, 0, 0, 30, 2047);
      op.vstart = 2000;
      issue(op);
      clear_counters();

      // illegal opcodes
      for (int opc = 11; opc < 16; opc++) begin
        op = new_op(opc, urand(0, 3), opc - 10, 20, 1024 >> urand(0, 3));
        op.vs2 = 21;
        op.nf = urand(1, 8);
        issue(op);
        issue(new_op(OP_SPLAT, 0, 25, 0, 64));
      end

      // overlapping groups
      issue(op_group(OP_ZIP, 1, 4, 4, 6, 100));
      issue(op_group(OP_UNZIP, 2, 3, 2, 3, 50));
      issue(op_group(OP_UNZIP, 0, 2, 10, 10, 64));
      issue(op_load(3, 2, 5, 6, 40));
      issue(op_store(0, 2, 7, 8, 200));
      issue(op_store(1, 8, 0, 4, 30));

      // groups past v31
      issue(op_group(OP_ZIP, 0, 4, 30, 1, 64));
      issue(op_group(OP_UNZIP, 1, 4, 1, 29, 32));
      issue(op_load(2, 4, 1, 30, 16));
      issue(op_load(0, 2, 31, 0, 64));
      issue(op_store(3, 4, 1, 29, 8));
      issue(op_store(2, 3, 30, 0, 8));

      // late starts and masks where they are refused, and a masked ZIP, which is legal
      op = op_group(OP_ZIP, 0, 2, 10, 12, 64);
      op.vstart = 1;
      issue(op);
      op = op_group(OP_UNZIP, 1, 2, 10, 12, 64);
      op.vstart = 3;
      issue(op);
      op = op_load(2, 2, 10, 12, 64);
      op.vstart = 5;
      issue(op);
      op = op_store(3, 2, 10, 12, 16);
      op.vstart = 1;
      issue(op);
      op = op_group(OP_ZIP, 0, 2, 10, 12, 64);
      op.vm = 0;
      issue(op);
      op = op_store(0, 2, 10, 12, 64);
      op.vm = 0;
      issue(op);
      issue(new_op(OP_MOVE, 0, 26, 1, 1024));

      // vl past E or vstart at E and beyond
      for (int eew = 0; eew < 4; eew++) begin
        int ne = elems(eew);
        issue(new_op(OP_MOVE, eew, 1 + eew, 20, ne + 1 + urand(0, 2047 - ne - 1)));
        op = new_op(OP_MOVE, eew, 5 + eew, 21, ne);
        op.vstart = ne + urand(0, 2);
        issue(op);
        op = op_alu(1, 0, eew, 1 + eew, 22, 0, ne + 1);
        op.scalar = rnd64();
        issue(op);
        op = op_alu(1, 4, eew, 5 + eew, 22, 0, ne);
        op.vstart = ne;
        op.scalar = rnd64();
        issue(op);
        op = op_alu(0, 1, eew, 9, 22, 23, ne + 8);
        issue(op);
        op = new_op(OP_ROTATE, eew, 10, 24, 2 * ne - 1);
        op.amount = 3;
        issue(op);
        op = new_op(OP_SPLAT, eew, 11, 0, ne + 64);
        op.scalar = rnd64();
        issue(op);
        op = new_op(OP_MOVE, eew, 12, 25, 8);
        op.vstart = 2040;
        op.ta = 0;
        issue(op);
        issue(op_group(OP_ZIP, eew, 2, 14, 16, ne + 1));
        issue(op_group(OP_UNZIP, eew, 2, 14, 16, ne + 2));
        issue(op_load(eew, 1, 13, 18, ne + 1));

        // refused even right behind a move that would chain it
        issue(new_op(OP_MOVE, eew, 13, 20, ne));
        issue(op_store(eew, 1, 13, 18, ne + 4));

        // byte, row and beat counts of these lengths wrap to a few in narrow counters
        for (int k = 0; k < 4; k++) begin
          int wrap_vl [4] = '{ne + 1, 1024, 1025, 2047};
          if (wrap_vl[k] > ne && (k == 0 || wrap_vl[k] != ne + 1)) begin
            issue(new_op(OP_MOVE, eew, 13, 20 + k % 2, ne));
            issue(op_store(eew, 1, 13, 18, wrap_vl[k]));
          end
        end

        // legal: MVXS and MSET take no range
        issue(new_op(OP_MVXS, eew, 0, 19 - eew, ne + 1 + urand(0, 2047 - ne - 1)));
      end
      op = new_op(OP_MSET, 0, 0, 30, 1500);
      op.vstart = 1100;
      issue(op);
      op = new_op(OP_MOVE, 0, 27, 3, 1024);
      op.vm = 0;
      op.ma = 0;
      issue(op);

      // loads with a wrong ld_last
      op = op_load(2, 2, 14, 16, 256);
      op.mem = new[2048];
      for (int b = 0; b < 2048; b++)
        op.mem[b] = rnd64();
      op.send_beats = 21;
      op.last_at = 20;
      issue(op);
      op = op_load(1, 3, 18, 22, 200);
      op.send_beats = 38;
      op.last_at = -1;
      issue(op);
      issue(new_op(OP_MOVE, 1, 27, 2, 512));
      op = op_load(0, 1, 28, 29, 1024);
      issue(op);
      ops_track = 1'b0;
      readback_range(0, 30);
      final_checks();
    endtask

    // TEST: RANDOM MIX
    task resolve(int v);
      if (v != rb_scratch && dirty[v]) begin
        readback(v);
        dirty[v] = 1'b0;
      end
    endtask

    task random_op();
      int eew = urand(0, 3);
      int ne = elems(eew);
      int rl = row_elems(eew);
      int kind = urand(0, 19);
      bit illegal = chance(4);
      vop op;

      case (kind)
        0, 1:   op = new_op(OP_MOVE, eew, 0, 0, 0);
        2, 3:   op = new_op(OP_ALU_VV, eew, 0, 0, 0);
        4, 5:   op = new_op(OP_ALU_VX, eew, 0, 0, 0);
        6:      op = new_op(OP_ROTATE, eew, 0, 0, 0);
        7, 8:   op = new_op(OP_ZIP, eew, 0, 0, 0);
        9, 10:  op = new_op(OP_UNZIP, eew, 0, 0, 0);
        11, 12: op = new_op(OP_LOAD, eew, 0, 0, 0);
        13, 14: op = new_op(OP_STORE, eew, 0, 0, 0);
        15:     op = new_op(OP_MVXS, eew, 0, 0, 1);
        16:     op = new_op(OP_SPLAT, eew, 0, 0, 0);
        17:     op = new_op(OP_MSET, eew, 0, 0, ne);
        default: op = new_op(OP_MOVE, eew, 0, 0, 0);
      endcase
      op.func = urand(0, 15);
      op.amount = urand(0, 63);
      op.scalar = special_scalar();
      op.reserved = 27'(rnd64());
      op.ta = urand(0, 1);
      op.ma = urand(0, 1);
      if (op.opcode inside {OP_ZIP, OP_UNZIP, OP_LOAD, OP_STORE}) begin
        op.nf = chance(15) ? 1 : urand(2, 8);
        op.vl = chance(10) ? ne : (chance(5) ? 0 : urand(1, 3 * rl));
        // v31 stays free for readbacks
        do begin
          op.vd = urand(0, 31 - op.nf);
          op.vs1 = urand(0, 31 - op.nf);
          op.vt = urand(0, 31 - op.nf);
        end while (groups_clash(op.opcode == OP_LOAD ? op.vd : op.vs1,
                                op.opcode inside {OP_LOAD, OP_STORE} ? op.vt : op.vd, op.nf));
        if (op.opcode inside {OP_ZIP, OP_UNZIP} && rnd_mask_eew == eew && chance(30))
          op.vm = 0;
        if (op.opcode == OP_LOAD && rnd_mask_eew == eew && chance(30))
          op.vm = 0;
      end else if (op.opcode != OP_MVXS && op.opcode != OP_MSET) begin
        op.vd = urand(0, 30);
        op.vs1 = urand(0, 30);
        op.vs2 = urand(0, 30);
        op.vl = chance(25) ? ne : urand(0, ne);
        op.vstart = chance(25) ? urand(0, op.vl) : 0;
        if (op.vstart >= ne)
          op.vstart = ne - 1;
        if (rnd_mask_eew == eew && chance(30))
          op.vm = 0;
      end else begin
        op.vs1 = urand(0, 30);
      end

      if (illegal)
        case (urand(0, 3))
          0: op.opcode = urand(11, 15);
          1: if (op.opcode inside {OP_ZIP, OP_UNZIP, OP_LOAD, OP_STORE}) op.vstart = urand(1, 5);
          2: if (op.opcode == OP_STORE) op.vm = 0;
          default:
            if (op.opcode == OP_STORE && op.nf > 1)
              op.vt = 33 - op.nf;
            else if (op.opcode inside {OP_ZIP, OP_UNZIP, OP_LOAD} && op.nf > 1)
              op.vd = 33 - op.nf;
        endcase
      if (op.opcode == OP_STORE && !illegal)
        op.vm = 1;

      // sources and old destinations are made exact first
      if (op_legal(op)) begin
        case (op.opcode)
          OP_ZIP, OP_UNZIP, OP_STORE:
            for (int f = 0; f < op.nf; f++)
              resolve(op.vs1 + f);
          OP_LOAD: ;
          default: begin
            resolve(op.vs1);
            if (op.opcode == OP_ALU_VV)
              resolve(op.vs2);
          end
        endcase
        if (op.opcode inside {OP_ZIP, OP_UNZIP, OP_LOAD})
          for (int f = 0; f < op.nf; f++)
            resolve(op.vd + f);
        else if (!(op.opcode inside {OP_STORE, OP_MVXS, OP_MSET}))
          resolve(op.vd);
      end

      issue(op, chance(60) ? 0 : urand(0, 6));

      if (op_legal(op)) begin
        case (op.opcode)
          OP_ZIP, OP_UNZIP, OP_LOAD:
            for (int f = 0; f < op.nf; f++)
              dirty[op.vd + f] = 1'b1;
          OP_STORE, OP_MVXS: ;
          OP_MSET: rnd_mask_eew = eew;
          default: dirty[op.vd] = 1'b1;
        endcase
        if (op.opcode inside {OP_LOAD, OP_STORE})
          for (int f = 0; f < op.nf; f++)
            dirty[op.vt + f] = 1'b1;
      end
    endtask

    task test_random();
      int n;
      rb_scratch = 31;
      ld_gap_pct = urand(0, 50);
      st_stall_pct = urand(0, 50);
      wb_stall_pct = urand(0, 60);
      axi_ready_max = 3;
      load_regs(0, 30, 31);
      for (int v = 0; v < 32; v++)
        dirty[v] = 1'b0;
      if (!$value$plusargs("ops=%d", n))
        n = 160;
      for (int k = 0; k < n; k++) begin
        random_op();
        if (chance(8))
          readback(urand(0, 30));
        if (chance(3))
          step(urand(0, 40));
      end
      readback_range(0, 30);
      ops_track = 1'b0;
      final_checks();
      note($sformatf("%0d register bytes compared with the model", bytes_checked));
    endtask

  endclass

  bench b = new();

  // WATCHDOG
  always begin
    @(posedge clk);
    if (edge_n > watchdog_edges) begin
      $display("ERROR cycle %0d [%s] watchdog expired: %0d taken, %0d done, %0d checked, %0d waiting, %0d load beats, %0d store beats",
               edge_n, test_name, acc.size(), done_count, chk_idx, pend_q.size(), ld_q.size(), st_q.size());
      $display("BENCH FAIL");
      $finish;
    end
  end

  // SAMPLING AT THE FALLING EDGE
  always @(negedge clk) begin
    s_rst_n       = pin_rst_n;
    s_issue_valid = pin_issue_valid;
    s_issue_ready = issue_ready;
    s_done_valid  = issue_done_valid;
    s_done_tag    = issue_done_tag;
    s_wb_valid    = scalar_wb_valid;
    s_wb_ready    = pin_scalar_wb_ready;
    s_wb_data     = scalar_wb_data;
    s_ld_valid    = pin_ld_valid;
    s_ld_ready    = ld_ready;
    s_st_valid    = st_valid;
    s_st_ready    = pin_st_ready;
    s_st_last     = st_last;
    s_st_data     = st_data;
    s_aresetn     = pin_axil_aresetn;
    s_awvalid     = pin_axil_awvalid;
    s_awready     = axil_awready;
    s_wvalid      = pin_axil_wvalid;
    s_wready      = axil_wready;
    s_bvalid      = axil_bvalid;
    s_bready      = pin_axil_bready;
    s_bresp       = axil_bresp;
    s_arvalid     = pin_axil_arvalid;
    s_arready     = axil_arready;
    s_rvalid      = axil_rvalid;
    s_rready      = pin_axil_rready;
    s_rdata       = axil_rdata;
    s_rresp       = axil_rresp;
    p_axi_out     = s_axi_out;
    s_axi_out     = {axil_awready, axil_wready, axil_bvalid, axil_bresp, axil_arready, axil_rvalid,
                     axil_rresp, axil_rvalid ? axil_rdata : 32'h0};

    // AXI outputs may only move at the fabric's edges
    if (checks_on && phase_check && edge_n % 2 == 1 && s_axi_out !== p_axi_out)
      b.fail($sformatf("AXI outputs changed at an odd clk edge (%h to %h)", p_axi_out, s_axi_out));
  end

  // PORT MODELS
  always begin
    @(posedge clk);
    #(ENGINE_SKEW);
    b.engine_step();
  end

  // MAIN
  initial begin
    int seed;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($value$plusargs("seed=%d", seed))
      rng_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'h2545_F491_4F6C_DD1D);
    void'(b.rnd64());
    case (test_name)
      "workload": watchdog_edges = 200000;
      "random":   watchdog_edges = 150000;
      "masked":   watchdog_edges = 400000;
      "reset_core": watchdog_edges = 300000;
      "fullrate": watchdog_edges = 800000;
      default:    watchdog_edges = 120000;
    endcase

    b.power_on();
    case (test_name)
      "workload":   b.test_workload();
      "rows":       b.test_rows();
      "chain":      b.test_chain();
      "alu":        b.test_alu();
      "masked":     b.test_masked();
      "gaps":       b.test_gaps();
      "store":      b.test_store();
      "reset_core": b.test_reset_core();
      "reset_axi":  b.test_reset_axi();
      "axi":        b.test_axi();
      "errors":     b.test_errors();
      "fullrate":   b.test_fullrate();
      "random":     b.test_random();
      default:      b.fail($sformatf("unknown test %s", test_name));
    endcase
    b.drain();
    b.note($sformatf("%0d operations, %0d cycles", acc.size(), edge_n));
    if (error_count == 0)
      $display("BENCH PASS");
    else begin
      $display("%0d errors", error_count);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
