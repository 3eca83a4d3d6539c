--- a/rtl/vpu_axil.v
+++ b/rtl/vpu_axil.v
@@ -51,6 +51,7 @@
     localparam [11:0] ADDR_ERRORS      = 12'h030;
     localparam [11:0] ADDR_SCRATCH     = 12'h034;
     localparam [11:0] ADDR_SHF_COMMITS = 12'h038;
+    localparam [11:0] ADDR_CYCLES_HI   = 12'h03C;
 
     localparam [31:0] ID_VALUE = 32'h5650_5531;
     localparam [1:0]  OKAY     = 2'b00;
@@ -104,7 +105,9 @@
     wire write_ctrl    = write_addr == ADDR_CTRL;
     wire write_clear   = write_addr == ADDR_CLEAR;
     wire write_scratch = write_addr == ADDR_SCRATCH;
-    wire write_mapped  = write_ctrl | write_clear | write_scratch;
+    wire write_low     = write_addr == ADDR_CYCLES;
+    wire write_high    = write_addr == ADDR_CYCLES_HI;
+    wire write_mapped  = write_ctrl | write_clear | write_scratch | write_low | write_high;
 
     always @(posedge axi_clk) begin
         if (!aresetn_q) begin
@@ -169,6 +172,27 @@
         end
     end
 
+    // CYCLE COUNT WRITES
+    // A word write crosses as a toggle, as CLEAR does. Its data and strobes
+    // are read from w_data_q and w_strb_q, which hold them from the write
+    // until the next W transfer, and that comes after the handoff.
+    reg        load_low_toggle_q;
+    reg        load_high_toggle_q;
+
+    always @(posedge axi_clk) begin
+        if (!aresetn_q) begin
+            load_low_toggle_q  <= 1'b0;
+            load_high_toggle_q <= 1'b0;
+        end else if (write_fire) begin
+            if (write_low) begin
+                load_low_toggle_q <= ~load_low_toggle_q;
+            end
+            if (write_high) begin
+                load_high_toggle_q <= ~load_high_toggle_q;
+            end
+        end
+    end
+
     // COUNTERS AND PROBES
     // CLEAR crosses as a toggle, so the counters clear at exactly one clk edge
     // after the write, whatever the axi_clk phase. A toggle flipped by the AXI
@@ -182,6 +206,19 @@
     wire clear_counters = (clear_toggle_q ^ clear_seen_q) & aresetn_q;
     wire count_enable   = ctrl_q;
 
+    reg load_low_seen_q;
+    reg load_high_seen_q;
+
+    always @(posedge clk) begin
+        load_low_seen_q  <= load_low_toggle_q;
+        load_high_seen_q <= load_high_toggle_q;
+    end
+
+    wire load_low  = (load_low_toggle_q ^ load_low_seen_q) & aresetn_q;
+    wire load_high = (load_high_toggle_q ^ load_high_seen_q) & aresetn_q;
+
+    wire [31:0] load_mask = {{8{w_strb_q[3]}}, {8{w_strb_q[2]}}, {8{w_strb_q[1]}}, {8{w_strb_q[0]}}};
+
     reg [31:0] cycles_q;
     reg [31:0] ops_q;
     reg [31:0] shf_beats_q;
@@ -234,6 +271,26 @@
                 chain_lat_q <= chain_sample;
             end
         end
+
+        // A word write takes the place of counting at its edge.
+        if (rst_n && !clear_counters && load_low) begin
+            cycles_q <= (w_data_q & load_mask) | (cycles_q & ~load_mask);
+        end
+    end
+
+    // HIGH WORD OF THE CYCLE COUNT
+    reg [31:0] cycles_high_q;
+
+    wire cycles_carry = count_enable & (&cycles_q);
+
+    always @(posedge clk) begin
+        if (!rst_n || clear_counters) begin
+            cycles_high_q <= 32'd0;
+        end else if (load_high) begin
+            cycles_high_q <= (w_data_q & load_mask) | (cycles_high_q & ~load_mask);
+        end else if (cycles_carry) begin
+            cycles_high_q <= cycles_high_q + 32'd1;
+        end
     end
 
     // READ
@@ -245,6 +302,19 @@
 
     wire [31:0] core_mask = {32{rst_n}};
 
+    // A CYCLES read takes the high word into the snapshot at its own edge, so
+    // that a later CYCLES_HI read completes the same 64-bit value. Only the
+    // AXI reset clears it.
+    reg [31:0] cycles_snapshot_q;
+
+    always @(posedge axi_clk) begin
+        if (!aresetn_q) begin
+            cycles_snapshot_q <= 32'd0;
+        end else if (ar_take && axil_araddr == ADDR_CYCLES) begin
+            cycles_snapshot_q <= cycles_high_q & core_mask;
+        end
+    end
+
     always @(*) begin
         read_mapped = 1'b1;
         case (axil_araddr)
@@ -263,6 +333,7 @@
             ADDR_ERRORS:      read_value = errors_q & core_mask;
             ADDR_SCRATCH:     read_value = scratch_q;
             ADDR_SHF_COMMITS: read_value = shf_commits_q & core_mask;
+            ADDR_CYCLES_HI:   read_value = cycles_snapshot_q & core_mask;
             default: begin
                 read_value  = 32'd0;
                 read_mapped = 1'b0;
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -221,7 +221,19 @@
                 ``STATUS``, counting off and on. ``SHF_BEATS`` = 16, ``SHF_BUSY`` =
                 16, ``SHF_BYTES`` = 1024, ``SHF_COMMITS`` = 64 and ``ROT_LAT`` = 4 for
                 one full move at 8 bits after ``CLEAR``. AXI outputs may change only
-                at the fabric's edges.
+                at the fabric's edges. The 64-bit cycle count against a model that is
+                exact to the ``clk`` edge, where a read taken at AR edge e returns the
+                count left by edge e - 1: the carry and the 64-bit wrap from written
+                counts, no carry at 7FFF_FFFF, none with counting off at FFFF_FFFF,
+                and the carry taken when counting starts again (within one edge, since
+                the note gives no edge for a ``CTRL`` write). Writes of both words
+                with partial strobes, a write of each word at the edge of a carry, a
+                read and a write of each word at one edge, a ``CYCLES`` read at the
+                edge of a ``CLEAR`` write. Pairs with a carry, a ``CLEAR``, a core
+                reset or an AXI reset between the two reads, each reset followed by a
+                ``CYCLES_HI`` read in its first cycle, and word writes lost in a core
+                reset. ``CYCLES_HI`` reads 0 during a core reset and after an AXI
+                reset, and 0x040 and up are unmapped.
 ``errors``      Illegal opcodes, overlapping groups, groups past v31, ``vstart`` on     R7
                 group operations, a masked ``STORE``, a load with an early ``ld_last``
                 and one without it. vl over E and ``vstart`` of E or more on every
--- a/tb/vpu_tb.sv
+++ b/tb/vpu_tb.sv
@@ -30,6 +30,7 @@
   localparam logic [11:0] A_ERRORS      = 12'h030;
   localparam logic [11:0] A_SCRATCH     = 12'h034;
   localparam logic [11:0] A_SHF_COMMITS = 12'h038;
+  localparam logic [11:0] A_CYCLES_HI   = 12'h03C;
 
   // IDLE 8-REGISTER TRANSFERS
   // Cycles after the take of a STORE or LOAD with nf = 8 and vl = E on an
@@ -386,6 +387,13 @@
   bit           rok  [1024];
   vop           writer [32];   // last operation that wrote each register
 
+  // CYCLE COUNT MODEL
+  logic [63:0]  count_value = '0;    // 64-bit count just after edge count_edge
+  longint       count_edge = 0;
+  bit           count_on = 1'b1;
+  logic [63:0]  count_seen = '0;     // count at the last CYCLES read
+  logic [31:0]  count_snapshot = '0;
+
   localparam int ST_PRE      = 0;
   localparam int ST_BODY     = 1;
   localparam int ST_TAIL     = 2;
@@ -3133,15 +3141,380 @@
       final_checks();
     endtask
 
+    // 64-BIT CYCLE COUNT
+    // The model holds the count just after one clk edge. A read taken at AR
+    // edge e sees the count that edge e - 1 left, and a word write performed
+    // at edge w sets its word at w + 1.
+    function logic [63:0] count_after(longint at);
+      if (at < count_edge) begin
+        fail($sformatf("cycle count model asked for edge %0d, before its base at edge %0d", at, count_edge));
+        return count_value;
+      end
+      return count_on ? count_value + 64'(at - count_edge) : count_value;
+    endfunction
+
+    // The written word does not count at w + 1. A high write drops the carry
+    // of that edge, and a low write lets the high word take it.
+    function void count_write(bit high, logic [31:0] data, logic [3:0] strb, longint w);
+      logic [63:0] previous = count_after(w);
+      logic [31:0] word = high ? previous[63:32] : previous[31:0];
+      for (int b = 0; b < 4; b++)
+        if (strb[b])
+          word[8*b +: 8] = data[8*b +: 8];
+      if (high)
+        count_value = {word, previous[31:0] + 32'(count_on)};
+      else
+        count_value = {previous[63:32] + 32'(count_on && previous[31:0] == 32'hFFFF_FFFF), word};
+      count_edge = w + 1;
+    endfunction
+
+    function string word_name(bit high);
+      if (high)
+        return "CYCLES_HI";
+      return "CYCLES";
+    endfunction
+
+    function void count_zero(longint at);
+      count_value = '0;
+      count_edge = at;
+    endfunction
+
+    function void check_cycles(logic [31:0] data, logic [1:0] resp, longint at, bit aborted, string what);
+      if (aborted || resp !== OKAY) begin
+        fail($sformatf("%s: CYCLES read %s", what, aborted ? "aborted" : $sformatf("returned %b", resp)));
+        return;
+      end
+      count_seen = count_after(at - 1);
+      count_snapshot = count_seen[63:32];
+      if (data !== count_seen[31:0])
+        fail($sformatf("%s: CYCLES read at edge %0d returned %h, expected %h (count %h after edge %0d)",
+                       what, at, data, count_seen[31:0], count_value, count_edge));
+    endfunction
+
+    function void check_cycles_hi(logic [31:0] data, logic [1:0] resp, longint at, bit aborted, string what);
+      if (aborted || resp !== OKAY)
+        fail($sformatf("%s: CYCLES_HI read %s", what, aborted ? "aborted" : $sformatf("returned %b", resp)));
+      else if (data !== count_snapshot)
+        fail($sformatf("%s: CYCLES_HI read at edge %0d returned %h, expected %h", what, at, data, count_snapshot));
+    endfunction
+
+    // Guards the placement of a test, so that a slip in timing cannot pass it.
+    function void expect_high(logic [31:0] value, string what);
+      if (count_seen[63:32] !== value)
+        fail($sformatf("%s: the CYCLES read saw the high word at %h, the test needs %h", what, count_seen[63:32], value));
+    endfunction
+
+    task read_cycles(string what);
+      logic [31:0] d;
+      logic [1:0] resp;
+      longint e;
+      bit ab;
+      axi_read(A_CYCLES, d, resp, e, ab);
+      check_cycles(d, resp, e, ab, what);
+    endtask
+
+    task read_cycles_hi(string what);
+      logic [31:0] d;
+      logic [1:0] resp;
+      longint e;
+      bit ab;
+      axi_read(A_CYCLES_HI, d, resp, e, ab);
+      check_cycles_hi(d, resp, e, ab, what);
+    endtask
+
+    task read_count(string what);
+      read_cycles(what);
+      read_cycles_hi(what);
+    endtask
+
+    task write_count(bit high, logic [31:0] data, logic [3:0] strb, output longint w);
+      logic [1:0] resp;
+      bit ab;
+      axi_write(high ? A_CYCLES_HI : A_CYCLES, data, strb, urand(0, 2), resp, w, ab, urand(0, 3));
+      if (ab || resp !== OKAY)
+        fail($sformatf("write of %s returned %b", word_name(high), resp));
+      else
+        count_write(high, data, strb, w);
+    endtask
+
+    task set_count(logic [63:0] value);
+      longint w;
+      write_count(1'b1, value[63:32], 4'hF, w);
+      write_count(1'b0, value[31:0], 4'hF, w);
+    endtask
+
+    task write_clear(int order = -1);
+      logic [1:0] resp;
+      longint w;
+      bit ab;
+      axi_write(A_CLEAR, 32'h1, 4'hF, (order < 0) ? urand(0, 2) : order, resp, w, ab);
+      if (ab || resp !== OKAY)
+        fail($sformatf("CLEAR write returned %b", resp));
+      count_zero(w + 1);
+      err_expected = 0;
+      ops_base = done_count;
+    endtask
+
+    // A write and a read offered together from a fabric edge, which the slave
+    // must take at the next one.
+    task write_with_read(logic [11:0] waddr, logic [31:0] wdata, logic [11:0] raddr,
+                         output logic [31:0] rdata, output longint w, output longint r);
+      logic [1:0] wresp, rresp;
+      bit wab, rab;
+      fabric_align();
+      fork
+        axi_write(waddr, wdata, 4'hF, 0, wresp, w, wab);
+        axi_read(raddr, rdata, rresp, r, rab);
+      join
+      if (wab || wresp !== OKAY || rab || rresp !== OKAY)
+        fail($sformatf("write of %03h and read of %03h together returned %b and %b", waddr, raddr, wresp, rresp));
+      if (r != w)
+        fail($sformatf("read of %03h taken at edge %0d and write of %03h performed at edge %0d, not at one edge",
+                       raddr, r, waddr, w));
+    endtask
+
+    // A core reset of 2 cycles from fabric edge t (rst_n low at t + 1 and
+    // t + 2, so the core domain resets at t + 2 and t + 3), with a CYCLES_HI
+    // read offered in the last reset cycle and taken at t + 4, the first
+    // fabric edge after it. A word write can be offered with it, to be
+    // performed at t + 2 and so take effect inside the reset.
+    task core_reset_with_read(int word, logic [31:0] data, string what);
+      logic [31:0] d;
+      logic [1:0] resp, wresp;
+      longint t, e, w = -1;
+      bit ab, wab;
+      fabric_align();
+      t = edge_n;
+      rst_n = 1'b0;
+      fork
+        begin
+          if (word >= 0)
+            axi_write(word ? A_CYCLES_HI : A_CYCLES, data, 4'hF, 0, wresp, w, wab, 2, 0);
+        end
+        begin
+          step(2);
+          core_reset_fixup();
+          rst_n = 1'b1;
+          axi_read(A_CYCLES_HI, d, resp, e, ab);
+        end
+      join
+      count_zero(t + 3);
+      if (word >= 0) begin
+        if (wab || wresp !== OKAY)
+          fail($sformatf("%s: write of %s in the core reset returned %b", what, word_name(word), wresp));
+        if (w != t + 2)
+          fail($sformatf("%s: write performed at edge %0d, not at %0d inside the reset", what, w, t + 2));
+      end
+      if (e != t + 4)
+        fail($sformatf("%s: CYCLES_HI read taken at edge %0d, not in the first cycle after the reset (%0d)",
+                       what, e, t + 4));
+      check_cycles_hi(d, resp, e, ab, what);
+    endtask
+
+    task cycle_count_checks();
+      logic [31:0] d, d2;
+      logic [1:0] resp;
+      longint e, e2, w, carry_at;
+      bit ab;
+      logic [3:0] low_strobes [5] = '{4'b0001, 4'b1110, 4'b0110, 4'b1001, 4'b0000};
+      logic [3:0] high_strobes [5] = '{4'b1000, 4'b0111, 4'b0101, 4'b1010, 4'b0000};
+
+      // response of each word, from a known count
+      write_clear();
+      read_count("first pair after CLEAR");
+      expect_high(32'h0, "first pair after CLEAR");
+
+      // carry into the high word
+      set_count(64'h0000_0001_FFFF_FFF0);
+      read_count("pair after writing 1_FFFF_FFF0");
+      step(24);
+      read_count("pair after the carry from 1_FFFF_FFF0");
+      expect_high(32'h2, "pair after the carry from 1_FFFF_FFF0");
+
+      // no carry out of bit 30 or 31 alone
+      set_count(64'h0000_0005_7FFF_FFF0);
+      step(24);
+      read_count("pair after 7FFF_FFFF");
+      expect_high(32'h5, "pair after 7FFF_FFFF");
+      if (count_seen[31:0] < 32'h8000_0000)
+        fail($sformatf("pair after 7FFF_FFFF: the CYCLES read saw the low word at %h, the test needs it past 7FFF_FFFF",
+                       count_seen[31:0]));
+
+      // wrap of the whole count
+      set_count(64'hFFFF_FFFF_FFFF_FFF0);
+      read_count("pair after writing FFFF_FFFF_FFFF_FFF0");
+      step(24);
+      read_count("pair after the 64-bit wrap");
+      expect_high(32'h0, "pair after the 64-bit wrap");
+
+      // a carry between the two reads of a pair
+      set_count(64'h1357_9BDF_FFFF_FFC0);
+      read_cycles("CYCLES 64 counts before a carry");
+      expect_high(32'h1357_9BDF, "CYCLES 64 counts before a carry");
+      step(80);
+      read_cycles_hi("CYCLES_HI after a carry behind its CYCLES read");
+      read_cycles_hi("CYCLES_HI read twice");
+      read_count("pair after the carry");
+      expect_high(32'h1357_9BE0, "pair after the carry");
+
+      // CLEAR between the two reads
+      set_count(64'h0000_0A0B_0012_3456);
+      read_cycles("CYCLES before a CLEAR");
+      write_clear();
+      read_cycles_hi("CYCLES_HI after a CLEAR behind its CYCLES read");
+      read_count("pair after CLEAR");
+      expect_high(32'h0, "pair after CLEAR");
+
+      // CYCLES read and CLEAR write at one edge
+      set_count(64'h00C0_FFEE_0000_0100);
+      step(urand(0, 9));
+      write_with_read(A_CLEAR, 32'h1, A_CYCLES, d, w, e);
+      if (e <= w) begin
+        check_cycles(d, OKAY, e, 1'b0, "CYCLES read at the edge of a CLEAR write");
+        count_zero(w + 1);
+      end else begin
+        count_zero(w + 1);
+        check_cycles(d, OKAY, e, 1'b0, "CYCLES read after a CLEAR write");
+      end
+      err_expected = 0;
+      ops_base = done_count;
+      expect_high(32'h00C0_FFEE, "CYCLES read at the edge of a CLEAR write");
+      read_cycles_hi("CYCLES_HI after a CYCLES read at the edge of a CLEAR write");
+      read_count("pair after a CLEAR at the edge of a CYCLES read");
+      expect_high(32'h0, "pair after a CLEAR at the edge of a CYCLES read");
+
+      // counting off across the carry
+      wr(A_CTRL, 32'h0);
+      step(8);
+      count_on = 1'b0;
+      set_count(64'h0000_7777_FFFF_FFFF);
+      read_count("counting off at FFFF_FFFF");
+      step(40);
+      read_count("counting off, 40 cycles later");
+      expect_high(32'h0000_7777, "counting off, 40 cycles later");
+
+      // The note does not give the edge at which a CTRL write starts the
+      // count, so the first count may fall one or two edges after it.
+      axi_write(A_CTRL, 32'h1, 4'hF, urand(0, 2), resp, w, ab);
+      if (ab || resp !== OKAY)
+        fail($sformatf("CTRL write returned %b", resp));
+      step(10);
+      axi_read(A_CYCLES, d, resp, e, ab);
+      axi_read(A_CYCLES_HI, d2, resp, e2, ab);
+      if (d2 !== 32'h0000_7778 || d > 32'(e - w - 2) || d + 1 < 32'(e - w - 2))
+        fail($sformatf("counting on again at FFFF_FFFF: pair %h_%h %0d edges after the CTRL write, expected 7778_%h or one less",
+                       d2, d, e - w, 32'(e - w - 2)));
+      count_on = 1'b1;
+      count_value = {d2, d};
+      count_edge = e - 1;
+
+      // core reset between the two reads
+      set_count(64'h2468_ACE0_0000_1000);
+      read_cycles("CYCLES before a core reset");
+      core_reset_with_read(-1, 32'h0, "first access after a core reset");
+      read_count("pair after a core reset");
+      expect_high(32'h0, "pair after a core reset");
+
+      // a word write that takes effect inside a core reset is lost
+      for (int word = 0; word < 2; word++) begin
+        set_count(64'h0000_0042_0000_2000);
+        read_cycles("CYCLES before a core reset with a write");
+        core_reset_with_read(word, 32'hDEAD_BEEF, $sformatf("%s write inside a core reset", word_name(word)));
+        read_count($sformatf("pair after a %s write inside a core reset", word_name(word)));
+        expect_high(32'h0, "pair after a write inside a core reset");
+      end
+
+      // CYCLES_HI reads 0 during a core reset and the snapshot outlasts it
+      set_count(64'h0000_0099_0000_0000);
+      read_cycles("CYCLES before a long core reset");
+      fabric_align();
+      rst_n = 1'b0;
+      step(2);
+      core_reset_fixup();
+      step(4);
+      axi_read(A_CYCLES_HI, d, resp, e, ab);
+      if (ab || resp !== OKAY || d !== 32'h0)
+        fail($sformatf("CYCLES_HI read in a core reset returned %h resp %b", d, resp));
+      rst_n = 1'b1;
+      step();
+      count_zero(edge_n);
+      read_cycles_hi("CYCLES_HI after a long core reset");
+      read_count("pair after a long core reset");
+
+      // AXI reset between the two reads
+      set_count(64'h3C3C_0001_0000_3000);
+      read_cycles("CYCLES before an AXI reset");
+      axi_reset();
+      count_snapshot = '0;
+      e2 = edge_n;
+      axi_read(A_CYCLES_HI, d, resp, e, ab);
+      if (e != e2 + 2)
+        fail($sformatf("CYCLES_HI read taken at edge %0d, not in the first cycle after the AXI reset (%0d)", e, e2 + 2));
+      check_cycles_hi(d, resp, e, ab, "first access after an AXI reset");
+      read_cycles_hi("second CYCLES_HI read after an AXI reset");
+      read_count("pair after an AXI reset");
+      expect_high(32'h3C3C_0001, "pair after an AXI reset");
+
+      // byte strobes on both words
+      set_count({32'(rnd64()), 32'(rnd64())});
+      for (int k = 0; k < 10; k++) begin
+        bit high = k % 2;
+        logic [3:0] strb = high ? high_strobes[k / 2] : low_strobes[k / 2];
+        write_count(high, 32'(rnd64()), strb, w);
+        read_count($sformatf("pair after a %s write with strobes %b", word_name(high), strb));
+      end
+
+      // a word write at the edge of a carry
+      for (int word = 0; word < 2; word++) begin
+        string name = word_name(word);
+        set_count(64'h0000_0010_FFFF_FFD6);
+        carry_at = count_edge + 42;
+        while (edge_n < carry_at - 3)
+          step();
+        if (edge_n != carry_at - 3)
+          fail($sformatf("%s write at the carry could not be offered in time", name));
+        axi_write(word ? A_CYCLES_HI : A_CYCLES, 32'h0000_0ABC, 4'hF, 0, resp, w, ab);
+        if (ab || resp !== OKAY)
+          fail($sformatf("%s write at the carry returned %b", name, resp));
+        if (w != carry_at - 1)
+          fail($sformatf("%s write performed at edge %0d, so it does not meet the carry at edge %0d", name, w, carry_at));
+        if (count_after(w) !== 64'h0000_0010_FFFF_FFFF)
+          fail($sformatf("%s write at the carry: the model holds %h before it", name, count_after(w)));
+        count_write(word, 32'h0000_0ABC, 4'hF, w);
+        read_count($sformatf("pair after a %s write at the carry", name));
+        expect_high(word ? 32'h0000_0ABC : 32'h0000_0011, $sformatf("pair after a %s write at the carry", name));
+      end
+
+      // read and write of one word at one edge
+      set_count(64'h0000_5555_0000_4000);
+      write_with_read(A_CYCLES, 32'h0ABC_DEF0, A_CYCLES, d, w, e);
+      if (e <= w) begin
+        check_cycles(d, OKAY, e, 1'b0, "CYCLES read at the edge of its write");
+        count_write(1'b0, 32'h0ABC_DEF0, 4'hF, w);
+      end else begin
+        count_write(1'b0, 32'h0ABC_DEF0, 4'hF, w);
+        check_cycles(d, OKAY, e, 1'b0, "CYCLES read after its write");
+      end
+      read_cycles_hi("CYCLES_HI after a CYCLES read and write at one edge");
+      read_count("pair after a CYCLES read and write at one edge");
+
+      write_with_read(A_CYCLES_HI, 32'h6666_0000, A_CYCLES_HI, d, w, e);
+      check_cycles_hi(d, OKAY, e, 1'b0, "CYCLES_HI read at the edge of its write");
+      count_write(1'b1, 32'h6666_0000, 4'hF, w);
+      read_cycles_hi("CYCLES_HI again before a CYCLES read");
+      read_count("pair after a CYCLES_HI read and write at one edge");
+      expect_high(32'h6666_0000, "pair after a CYCLES_HI read and write at one edge");
+    endtask
+
     // TEST: AXI4-LITE SLAVE
     task test_axi();
       logic [31:0] d, d2, scratch;
       logic [1:0] resp;
       longint e, e2, we;
       bit ab;
-      logic [11:0] ro [12] = '{A_ID, A_STATUS, A_CYCLES, A_OPS, A_SHF_BEATS, A_SHF_BUSY, A_SHF_BYTES,
+      logic [11:0] ro [11] = '{A_ID, A_STATUS, A_OPS, A_SHF_BEATS, A_SHF_BUSY, A_SHF_BYTES,
                                A_BANK_STALLS, A_ROT_LAT, A_CHAIN_LAT, A_ERRORS, A_SHF_COMMITS};
-      logic [11:0] unmapped [6] = '{12'h03C, 12'h040, 12'h044, 12'h100, 12'h800, 12'hFFC};
+      logic [11:0] unmapped [7] = '{12'h040, 12'h044, 12'h050, 12'h07C, 12'h100, 12'h800, 12'hFFC};
       vop op;
 
       phase_check = 1'b1;
@@ -3160,12 +3533,13 @@
       expect_reg(A_ERRORS, 32'h0, "ERRORS after reset");
       expect_reg(A_OPS, 32'h0, "OPS after reset");
       expect_reg(A_SHF_COMMITS, 32'h0, "SHF_COMMITS after reset");
+      expect_reg(A_CYCLES_HI, 32'h0, "CYCLES_HI before the first CYCLES read");
       axi_read(A_CLEAR, d, resp, e, ab);
       if (ab || resp !== OKAY)
         fail($sformatf("read of CLEAR returned %b", resp));
 
       // read-only and unmapped addresses
-      for (int k = 0; k < 12; k++) begin
+      for (int k = 0; k < 11; k++) begin
         axi_read(ro[k], d, resp, e, ab);
         axi_write(ro[k], ~d, 4'hF, urand(0, 2), resp, we, ab);
         if (ab || resp !== SLVERR)
@@ -3174,7 +3548,7 @@
       expect_reg(A_ID, 32'h5650_5531, "ID after a write");
       expect_reg(A_ERRORS, 32'h0, "ERRORS after a write");
       expect_reg(A_BANK_STALLS, 32'h0, "BANK_STALLS after a write");
-      for (int k = 0; k < 6; k++) begin
+      for (int k = 0; k < 7; k++) begin
         axi_read(unmapped[k], d, resp, e, ab);
         if (ab || resp !== SLVERR || d !== 32'h0)
           fail($sformatf("read of unmapped %03h returned %h resp %b", unmapped[k], d, resp));
@@ -3184,6 +3558,12 @@
       end
       expect_reg(A_SCRATCH, 32'h0, "SCRATCH after unmapped writes");
 
+      // 0x050 and 0x07C alias the count words on a decoder that drops bit 6
+      rd(A_CYCLES, d);
+      if (d > 32'(edge_n))
+        fail($sformatf("CYCLES is %h after unmapped writes, more than the %0d cycles run", d, edge_n));
+      expect_reg(A_CYCLES_HI, 32'h0, "CYCLES_HI after unmapped writes");
+
       // SCRATCH byte strobes, with every channel order
       scratch = 32'h0;
       for (int k = 0; k < 24; k++) begin
@@ -3286,6 +3666,8 @@
       axi_read(A_CYCLES, d, resp, e, ab);
       if (d <= d2)
         fail("CYCLES did not count after counting was enabled again");
+
+      cycle_count_checks();
       ops_track = 1'b0;
       readback_range(1, 8);
       final_checks();
