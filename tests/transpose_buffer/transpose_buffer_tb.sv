`timescale 1ps / 1ps

module transpose_buffer_tb;

  import transpose_buffer_vectors::*;

  localparam int PERIOD = 943;
  localparam int DRIVE_DELAY = 100;         // after each rising edge
  localparam int LANES = 4;                 // one for each COLLECTOR_ENTRIES, 1 to 4
  localparam int PROGRAM_BITS = 303;
  localparam int EXPECT_BITS = 147;
  localparam int RESET_CYCLES = 4;

  // CLOCK
  logic clk = 1'b0;

  always #(PERIOD / 2) clk = ~clk;

  // STIMULUS
  logic [PROGRAM_BITS-1:0] program_words [CYCLES];
  logic [EXPECT_BITS-1:0]  expect_words [CYCLES];

  logic         rst_n = 1'b0;
  logic [1:0]   lane_id;
  logic [1:0]   ctl_eew;
  logic [2:0]   ctl_nf;
  logic [3:0]   ctl_func;
  logic         ctl_masked;
  logic [63:0]  ctl_scalar;
  logic         ctl_bk_zip;
  logic         ctl_bk_mask;
  logic         ctl_bk_wr;
  logic [1:0]   ctl_bk_wr_slot;
  logic [2:0]   ctl_bk_wr_idx;
  logic         ctl_bk_rd;
  logic [1:0]   ctl_bk_rd_slot;
  logic [2:0]   ctl_bk_rd_idx;
  logic         ctl_rd_valid;
  logic [4:0]   ctl_rd_reg;
  logic [3:0]   ctl_rd_row;
  logic [1:0]   ctl_rd_port;
  logic         ctl_fire;
  logic [2:0]   ctl_fire_mode;
  logic         ctl_fire_alt;
  logic         ctl_fire_b;
  logic         ctl_fire_vx;
  logic [3:0]   ctl_fire_row;
  logic [2:0]   ctl_sh_field;
  logic         ctl_old_take;
  logic [3:0]   ctl_old_row;
  logic         ctl_probe;
  logic         ctl_wr_valid;
  logic         ctl_wr_commit;
  logic         ctl_wr_old;
  logic         ctl_wr_bk;
  logic         ctl_wr_lag;
  logic [4:0]   ctl_wr_reg;
  logic [3:0]   ctl_wr_row;
  logic [10:0]  ctl_wr_lo;
  logic [10:0]  ctl_wr_hi;
  logic         ctl_wr_probe;
  logic [127:0] shf_in;
  logic [15:0]  shf_in_be;

  task automatic drive(logic [PROGRAM_BITS-1:0] word);
    {lane_id, ctl_eew, ctl_nf, ctl_func, ctl_masked, ctl_scalar, ctl_bk_zip, ctl_bk_mask,
     ctl_bk_wr, ctl_bk_wr_slot, ctl_bk_wr_idx, ctl_bk_rd, ctl_bk_rd_slot, ctl_bk_rd_idx,
     ctl_rd_valid, ctl_rd_reg, ctl_rd_row, ctl_rd_port,
     ctl_fire, ctl_fire_mode, ctl_fire_alt, ctl_fire_b, ctl_fire_vx, ctl_fire_row, ctl_sh_field,
     ctl_old_take, ctl_old_row, ctl_probe,
     ctl_wr_valid, ctl_wr_commit, ctl_wr_old, ctl_wr_bk, ctl_wr_lag, ctl_wr_reg, ctl_wr_row,
     ctl_wr_lo, ctl_wr_hi, ctl_wr_probe, shf_in, shf_in_be} = word;
  endtask

  // LANES
  wire [127:0] shf_out [LANES];
  wire [15:0]  shf_out_be [LANES];
  wire         stat_fire_probe [LANES];
  wire         stat_wr_probe [LANES];
  wire         stat_conflict [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    wire [3:0] scan_out;

    vpu_lane #(
      .COLLECTOR_ENTRIES (lane + 1)
    ) dut (
      .clk             (clk),
      .rst_n           (rst_n),
      .lane_id         (lane_id),
      .ctl_eew         (ctl_eew),
      .ctl_nf          (ctl_nf),
      .ctl_func        (ctl_func),
      .ctl_masked      (ctl_masked),
      .ctl_scalar      (ctl_scalar),
      .ctl_bk_zip      (ctl_bk_zip),
      .ctl_bk_mask     (ctl_bk_mask),
      .ctl_bk_wr       (ctl_bk_wr),
      .ctl_bk_wr_slot  (ctl_bk_wr_slot),
      .ctl_bk_wr_idx   (ctl_bk_wr_idx),
      .ctl_bk_rd       (ctl_bk_rd),
      .ctl_bk_rd_slot  (ctl_bk_rd_slot),
      .ctl_bk_rd_idx   (ctl_bk_rd_idx),
      .ctl_rd_valid    (ctl_rd_valid),
      .ctl_rd_reg      (ctl_rd_reg),
      .ctl_rd_row      (ctl_rd_row),
      .ctl_rd_port     (ctl_rd_port),
      .ctl_fire        (ctl_fire),
      .ctl_fire_mode   (ctl_fire_mode),
      .ctl_fire_alt    (ctl_fire_alt),
      .ctl_fire_b      (ctl_fire_b),
      .ctl_fire_vx     (ctl_fire_vx),
      .ctl_fire_row    (ctl_fire_row),
      .ctl_sh_field    (ctl_sh_field),
      .ctl_old_take    (ctl_old_take),
      .ctl_old_row     (ctl_old_row),
      .ctl_probe       (ctl_probe),
      .ctl_wr_valid    (ctl_wr_valid),
      .ctl_wr_commit   (ctl_wr_commit),
      .ctl_wr_old      (ctl_wr_old),
      .ctl_wr_bk       (ctl_wr_bk),
      .ctl_wr_lag      (ctl_wr_lag),
      .ctl_wr_reg      (ctl_wr_reg),
      .ctl_wr_row      (ctl_wr_row),
      .ctl_wr_lo       (ctl_wr_lo),
      .ctl_wr_hi       (ctl_wr_hi),
      .ctl_wr_probe    (ctl_wr_probe),
      .shf_out         (shf_out[lane]),
      .shf_out_be      (shf_out_be[lane]),
      .shf_in          (shf_in),
      .shf_in_be       (shf_in_be),
      .stat_fire_probe (stat_fire_probe[lane]),
      .stat_wr_probe   (stat_wr_probe[lane]),
      .stat_conflict   (stat_conflict[lane]),
      .scan_en         (1'b0),
      .scan_in         (4'd0),
      .scan_out        (scan_out)
    );
  end

  // CHECKS
  int errors = 0;
  int checked = 0;

  task automatic judge(int cycle, logic [EXPECT_BITS-1:0] expected);
    logic         check_out;
    logic [127:0] data;
    logic [15:0]  enables;
    logic         fire_probe;
    logic         wr_probe;
    {check_out, data, enables, fire_probe, wr_probe} = expected;
    for (int lane = 0; lane < LANES; lane++) begin
      if (check_out) begin
        if (shf_out[lane] !== data || shf_out_be[lane] !== enables) begin
          errors++;
          if (errors <= 20)
            $display("ERROR cycle %0d entries %0d: shf_out %h be %h, expected %h be %h",
                     cycle, lane + 1, shf_out[lane], shf_out_be[lane], data, enables);
        end
        checked++;
      end
      if (stat_fire_probe[lane] !== fire_probe || stat_wr_probe[lane] !== wr_probe || stat_conflict[lane] !== 1'b0) begin
        errors++;
        if (errors <= 20)
          $display("ERROR cycle %0d entries %0d: fire probe %b wr probe %b conflict %b, expected %b %b 0",
                   cycle, lane + 1, stat_fire_probe[lane], stat_wr_probe[lane], stat_conflict[lane],
                   fire_probe, wr_probe);
      end
    end
  endtask

  // RUN
  // Cycle k's word is driven after rising edge k and judged against the outputs
  // that the same edge launched.
  initial begin
    $readmemh(PROGRAM_FILE, program_words);
    $readmemh(EXPECT_FILE, expect_words);
    drive('0);
    repeat (RESET_CYCLES) @(posedge clk);
    #(DRIVE_DELAY);
    rst_n = 1'b1;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(posedge clk);
      #(DRIVE_DELAY);
      if (cycle > 0)
        judge(cycle, expect_words[cycle]);
      drive(program_words[cycle]);
    end
    if (errors == 0 && checked > 0) begin
      $display("TRANSPOSE_BUFFER PASS %0d slices checked in %0d lanes over %0d cycles", checked, LANES, CYCLES);
    end
    else begin
      $display("TRANSPOSE_BUFFER FAIL %0d errors, %0d slices checked", errors, checked);
      $fatal(1, "transpose buffer test failed");
    end
    $finish;
  end

endmodule
