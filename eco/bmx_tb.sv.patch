--- a/tb/bmx_tb.sv
+++ b/tb/bmx_tb.sv
@@ -30,7 +30,9 @@
   localparam logic [11:0] BINS       = 12'h200;
   localparam logic [11:0] WINDOW     = 12'h600;
 
-  localparam logic [31:0] ID_VALUE = 32'h424D_5801;
+  localparam logic [31:0] ID_VALUE = 32'h424D_5802;
+
+  localparam logic [31:0] FLAG_HELD = 32'h20;
 
   localparam int FREE  = 0;
   localparam int ACCUM = 1;
@@ -273,7 +275,7 @@
       rw_mask[i] = 0;
     end
     rw_mask[CTRL >> 2]       = 32'h11;
-    rw_mask[IRQ_ENABLE >> 2] = 32'h1F;
+    rw_mask[IRQ_ENABLE >> 2] = 32'h3F;
     rw_mask[NTERMS >> 2]     = 32'h1F;
     rw_mask[SHIFT >> 2]      = 32'h0FFF_FFFF;
     rw_mask[PIVOT >> 2]      = 32'h1F;
@@ -587,6 +589,22 @@
       since_release <= since_release + 1;
   end
 
+  // Edges of irq, with the clk cycle in which each was seen
+  int     irq_rises = 0;
+  int     irq_falls = 0;
+  longint irq_rise_cycle;
+  longint irq_fall_cycle;
+
+  always @(posedge irq) begin
+    irq_rises++;
+    irq_rise_cycle = cycle;
+  end
+
+  always @(negedge irq) begin
+    irq_falls++;
+    irq_fall_cycle = cycle;
+  end
+
   always @(negedge rst_n) begin
     rst_fall_time = $realtime;
     #0.1;
@@ -907,9 +925,9 @@
     reg_read(FLAGS, flags_first);
     level = irq;
     reg_read(FLAGS, flags_second);
-    if (flags_first[4:0] == flags_second[4:0])
-      check(level == |(flags_first[4:0] & shadow[IRQ_ENABLE >> 2][4:0]),
-            $sformatf("%s: irq %0d with FLAGS 0x%02h and IRQ_ENABLE 0x%02h", what, level, flags_first[4:0], shadow[IRQ_ENABLE >> 2][4:0]));
+    if (flags_first[5:0] == flags_second[5:0])
+      check(level == |(flags_first[5:0] & shadow[IRQ_ENABLE >> 2][5:0]),
+            $sformatf("%s: irq %0d with FLAGS 0x%02h and IRQ_ENABLE 0x%02h", what, level, flags_first[5:0], shadow[IRQ_ENABLE >> 2][5:0]));
   endtask
 
   // ==========================================================================
@@ -1130,8 +1148,8 @@
     bit          done;
     realtime     start;
     step_name = name;
-    stream_file = {"tests/cases/", name, ".stream.hex"};
-    apb_file = {"tests/cases/", name, ".apb.hex"};
+    stream_file = {"tests/cases/eco1/", name, ".stream.hex"};
+    apb_file = {"tests/cases/eco1/", name, ".apb.hex"};
     handle = $fopen(apb_file, "r");
     if (handle == 0) begin
       fail({"case file missing: ", apb_file});
@@ -1263,6 +1281,7 @@
         while (!status[8] && fed < 30000)
           status_read(status);
         busy_from = cycle;
+        reg_expect(FLAGS, 0, FLAG_HELD, "HELD after a record end with AUTO_SOLVE 1");
         reg_write(CTRL, 32'h0);
         status_read(status);
         while (status[8] && fed < 30000)
@@ -1302,7 +1321,7 @@
           $sformatf("longest sample interval %0d while solving, N %0d", solve_longest, cycles_busy(16)));
 
     // first solve, second record's sums, then its solve
-    reg_expect(FLAGS, 32'h01, 32'h1F, "first record solved");
+    reg_expect(FLAGS, 32'h01 | FLAG_HELD, 32'h3F, "first record solved, second record HELD");
     reg_expect(STATUS, 32'h0000_0200, 32'h0000_1300, "COEF_VALID and LAST_SET after the first solve");
     check_irq("after the first solve");
     reg_expect(SET_COUNT1, 32'(record_length[second_record]), 32'hFFFF_FFFF, "SET_COUNT1");
@@ -1313,9 +1332,22 @@
     reg_expect(STATUS, 32'h0000_1200, 32'h0000_1300, "LAST_SET after the second solve");
     reg_expect(COEF + 12'h0FC, 0, 32'hFFFF_FFFF, "coefficient word 0xC reads zero");
     reg_write(FLAGS, 32'h1F);
-    reg_expect(FLAGS, 32'h00, 32'h1F, "FLAGS cleared");
+    reg_expect(FLAGS, FLAG_HELD, 32'h3F, "FLAGS cleared but HELD");
     check_irq("after FLAGS cleared");
-    check(!irq, "irq still high after FLAGS cleared");
+    check(!irq, "irq high with HELD alone set and not enabled");
+
+    // HELD drives irq only with its enable
+    reg_write(IRQ_ENABLE, FLAG_HELD);
+    check(irq, "irq low after HELD was enabled");
+    check_irq("HELD enabled");
+    reg_write(IRQ_ENABLE, 32'h1F);
+    check(!irq, "irq high after the enable of HELD was cleared");
+    reg_write(IRQ_ENABLE, 32'h3F);
+    check(irq, "irq low after HELD was enabled again");
+    reg_write(FLAGS, FLAG_HELD);
+    check(!irq, "irq high after HELD was cleared");
+    reg_expect(FLAGS, 0, 32'h3F, "HELD cleared by a write of 1");
+    check_irq("after HELD cleared");
   endtask
 
   // ---------------------------------------------------------------- pacing
@@ -1345,6 +1377,9 @@
     long_record = queue_record(40, 12000);
     wait_stream(500.0, "long record");
     wait_status(32'h77, {25'h0, 3'(FREE), 1'b0, 3'(HELD)}, 200.0, "long record HELD");
+    reg_expect(FLAGS, FLAG_HELD, 32'h3F, "HELD after set 0's record ended with AUTO_SOLVE 0");
+    reg_write(FLAGS, FLAG_HELD);
+    reg_expect(FLAGS, 0, 32'h3F, "HELD cleared");
 
     // a long record at K in set 1 while the lanes change pace
     reg_write(NTERMS, k);
@@ -1397,7 +1432,7 @@
     if (!still_busy)
       $display("NOTE the solver ended inside the busy measurement, so its pace is not judged");
 
-    reg_expect(FLAGS, 32'h01, 32'h1F, "long record solved");
+    reg_expect(FLAGS, 32'h01 | FLAG_HELD, 32'h3F, "long record solved, HELD after set 1's record ended with AUTO_SOLVE 0");
     reg_expect(SET_COUNT1, 32'(record_length[short_record]), 32'hFFFF_FFFF, "SET_COUNT1");
     check_window(1, short_record, "short record");
     check_binner(0, "after both records");
@@ -1492,6 +1527,237 @@
     check_irq("after clears");
   endtask
 
+  // ---------------------------------------------------------------- first update
+
+  localparam real TURN        = 6.283185307179586;
+  localparam int  SWEEP_FROM  = 30;
+  localparam int  SWEEP_STEPS = 32;
+
+  string word_name [3] = '{"count", "magnitude", "phase"};
+  int    bin_order [64];
+  int    before_reads [3];
+  int    after_reads [3];
+  int    before_latest [3];
+  int    after_earliest [3];
+
+  function automatic real random_unit();
+    return real'(random_word()) / 4294967296.0;
+  endfunction
+
+  // The response leads the stimulus by 0.1 to 0.4 of a turn, so that both
+  // the magnitude and the phase step of the sample are above zero.
+  function automatic logic [63:0] bin_sample(int bin);
+    int  shift;
+    real low;
+    real high;
+    real radius;
+    real angle;
+    real gain;
+    int  x_i;
+    int  x_q;
+    int  y_i;
+    int  y_q;
+    int  magnitude_x;
+    int  angle_x;
+    int  magnitude_y;
+    int  angle_y;
+    int  step;
+    shift = int'(shadow[BIN_CFG >> 2][3:0]);
+    low = real'(bin << shift);
+    high = real'((bin + 1) << shift);
+    if (bin == 63 || high > 32767.0)
+      high = 32767.0;
+    for (int attempt = 0; attempt < 100; attempt++) begin
+      radius = low + (high - low) * (0.1 + 0.8 * random_unit());
+      angle = TURN * random_unit();
+      x_i = int'(radius * $cos(angle));
+      x_q = int'(radius * $sin(angle));
+      gain = 0.3 + 0.6 * random_unit();
+      angle += TURN * (0.1 + 0.3 * random_unit());
+      y_i = int'(gain * radius * $cos(angle));
+      y_q = int'(gain * radius * $sin(angle));
+      cordic(16'(x_i), 16'(x_q), magnitude_x, angle_x);
+      cordic(16'(y_i), 16'(y_q), magnitude_y, angle_y);
+      step = (angle_y - angle_x - int'(shadow[REF_PHASE >> 2][15:0])) & 65535;
+      if ((magnitude_x >> shift > 63 ? 63 : magnitude_x >> shift) == bin && magnitude_y > 0 && step > 0 && step < 32768)
+        return make_beat(x_i, x_q, y_i, y_q);
+    end
+    fail($sformatf("no sample found for bin %0d", bin));
+    return 0;
+  endfunction
+
+  task automatic clear_bins();
+    reg_write(CMD, 32'h04);
+    wait_status(32'h400, 0, 100.0, "bins cleared");
+    binner_from = samples.size();
+  endtask
+
+  // Two samples in every bin, so that no binner word reads zero, and a new
+  // order of the bins for the rounds that follow. K = 2 keeps the record
+  // and its solve short.
+  task automatic fill_bins(input bit read_back);
+    int other;
+    int swap;
+    step_name = "first_update_fill";
+    reg_write(NTERMS, 2);
+    reg_write(CTRL, 32'h1);
+    clear_bins();
+    for (int pass = 0; pass < 2; pass++)
+      for (int b = 0; b < 64; b++)
+        send_queue.push_back({pass == 1 && b == 63, bin_sample(b)});
+    wait_stream(200.0, "filling record");
+    wait_status(32'h177, 0, 500.0, "filling record done");
+    model_bins(binner_from, samples.size());
+    for (int a = 0; a < 192; a++)
+      check(bin_expected(a) != 0, $sformatf("binner word %0d is zero after the filling record", a));
+    if (read_back)
+      check_binner(binner_from, "filling record");
+
+    for (int b = 0; b < 64; b++)
+      bin_order[b] = b;
+    for (int b = 63; b > 0; b--) begin
+      other = random_range(0, b);
+      swap = bin_order[b];
+      bin_order[b] = bin_order[other];
+      bin_order[other] = swap;
+    end
+    reg_write(NTERMS, 6);
+  endtask
+
+  // Offers one sample and reads word a, starting the read "delay" half
+  // cycles of clk after the beat is offered. The read must see every
+  // earlier sample of the record, and may see the new one or not.
+  task automatic swept_read(input logic [64:0] beat, input int a, input int delay, output logic [31:0] data,
+                            output logic [31:0] own);
+    logic [31:0] earlier;
+    int          last;
+    last = samples.size();
+    send_queue.push_back(beat);
+    wait (s_axis_tvalid);
+    clk_cycles(delay / 2);
+    if (delay % 2 == 1)
+      #(clk_period / 2.0);
+    reg_read(BINS + 12'(4 * a), data);
+    for (int c = 0; c < 1000 && samples.size() == last; c++)
+      @(posedge clk);
+    check(samples.size() == last + 1, "the swept beat was not accepted");
+    model_bins(binner_from, last);
+    earlier = bin_expected(a);
+    model_bins(binner_from, last + 1);
+    own = bin_expected(a);
+    check(data == earlier || data == own,
+          $sformatf("binner word %0d (%s of bin %0d) read 0x%08h, started %0.1f clk cycles after the beat was offered, expected 0x%08h or 0x%08h",
+                    a, word_name[a / 64], a % 64, data, real'(delay) / 2.0, earlier, own));
+  endtask
+
+  // Polls the three words of a bin until they hold every sample sent
+  task automatic wait_bin_written(input int bin);
+    logic [31:0] data;
+    bit          written;
+    model_bins(binner_from, samples.size());
+    written = 0;
+    for (int poll = 0; poll < 20 && !written; poll++) begin
+      written = 1;
+      for (int w = 0; w < 3; w++) begin
+        reg_read(BINS + 12'(4 * (64 * w + bin)), data);
+        written &= data == bin_expected(64 * w + bin);
+      end
+    end
+    check(written, $sformatf("bin %0d never read back its totals", bin));
+  endtask
+
+  // A read that meets the first update of a bin after a clear or a core
+  // reset sees each word as zero or as the sample's own value. One-sample
+  // records sweep the read of each word over the updates, at K = 6. Then
+  // two records give each bin a second sample, read in its own bin, and
+  // the next bin a first sample, read in the bin before it.
+  task automatic test_first_update();
+    logic [31:0] data;
+    logic [31:0] own;
+    int          bin;
+    int          kind;
+    int          delay;
+    int          base;
+    int          same;
+    int          other;
+    step_name = "first_update";
+    reset_all();
+    gap_percent = 0;
+    for (int w = 0; w < 3; w++) begin
+      before_reads[w] = 0;
+      after_reads[w] = 0;
+      before_latest[w] = -1;
+      after_earliest[w] = 1000;
+    end
+
+    // one-sample records
+    for (int round = 0; round < 3 * SWEEP_STEPS; round++) begin
+      if (round % 64 == 0)
+        fill_bins(round == 0);
+      bin = bin_order[round % 64];
+      kind = round % 3;
+      delay = 2 * SWEEP_FROM + round / 3;
+      step_name = $sformatf("first_update_%0d", round);
+      if (round % 8 == 7) begin
+        assert_core_reset();
+        wait_ns(reset_min);
+        release_core_reset();
+        apb_cycles(4);
+        reg_write(NTERMS, 6);
+        reg_write(CTRL, 32'h1);
+      end else begin
+        clear_bins();
+      end
+      swept_read({1'b1, bin_sample(bin)}, 64 * kind + bin, delay, data, own);
+      if (data == 0) begin
+        before_reads[kind]++;
+        if (delay > before_latest[kind])
+          before_latest[kind] = delay;
+      end else begin
+        after_reads[kind]++;
+        if (delay < after_earliest[kind])
+          after_earliest[kind] = delay;
+      end
+      wait_status(32'h177, 0, 200.0, "record done");
+      reg_read(BINS + 12'(4 * (64 * kind + bin)), data);
+      check(data == own, $sformatf("binner word %0d read 0x%08h after its record, expected 0x%08h", 64 * kind + bin, data, own));
+    end
+    for (int w = 0; w < 3; w++) begin
+      $display("NOTE first update of the %s word: %0d reads of zero, the latest %0.1f cycles after the beat, %0d of the sample, the earliest %0.1f",
+               word_name[w], before_reads[w], real'(before_latest[w]) / 2.0, after_reads[w], real'(after_earliest[w]) / 2.0);
+      check(before_reads[w] > 0 && after_reads[w] > 0,
+            $sformatf("the sweep did not read the %s word both before and after its first update", word_name[w]));
+    end
+
+    // second samples and neighbouring first samples
+    reg_write(CTRL, 32'h0);
+    same = 0;
+    other = 0;
+    for (int record = 0; record < 2; record++) begin
+      step_name = $sformatf("first_update_pairs_%0d", record);
+      clear_bins();
+      base = random_range(0, 63);
+      for (int j = 0; j <= 2 * SWEEP_STEPS; j++) begin
+        bin = (base + j / 2) % 64;
+        if (j % 2 == 1) begin
+          kind = 1 + same % 2;
+          delay = 2 * SWEEP_FROM + same / 2;
+          swept_read({1'b0, bin_sample(bin)}, 64 * kind + bin, delay, data, own);
+          same++;
+        end else begin
+          kind = 1 + other % 2;
+          delay = 2 * SWEEP_FROM + other / 2;
+          swept_read({j == 2 * SWEEP_STEPS, bin_sample(bin)}, 64 * kind + (j == 0 ? bin : (bin + 63) % 64), delay, data, own);
+          if (j > 0)
+            other++;
+        end
+        wait_bin_written(bin);
+      end
+      wait_status(32'h7, HELD, 200.0, "record of pairs HELD");
+      reg_write(CMD, 32'h02);
+    end
+  endtask
+
   // ---------------------------------------------------------------- ordering
 
   task automatic test_ordering();
@@ -1507,6 +1773,7 @@
     logic [31:0] status;
     bit          order_good;
     int          polls;
+    int          rises;
     step_name = "reset_values";
     reset_all();
     check_reset_values(1, "after reset");
@@ -1669,8 +1936,10 @@
     wait_status(32'h7, HELD, 200.0, "E2 HELD");
     reg_write(CMD, 32'h01);
     reg_write(CTRL, 32'h1);
+    reg_write(FLAGS, FLAG_HELD);
     void'(queue_record(20, 15000));
     wait_status(32'h70, FULL << 4, 500.0, "F waiting FULL behind the solver");
+    reg_expect(FLAGS, 0, FLAG_HELD, "HELD while F waits FULL with AUTO_SOLVE 1");
     reg_write(CTRL, 32'h0);
     status_read(status);
     check(status[8] && set_state(status, 0) == SOLVE,
@@ -1687,6 +1956,7 @@
     check((status & 32'h177) == {25'h0, 3'(HELD), 1'b0, 3'(FREE)},
           $sformatf("E2 solved and F HELD: STATUS 0x%08h", status));
     reg_expect(STATUS, 32'h0, 32'h1000, "LAST_SET still names E2");
+    reg_expect(FLAGS, FLAG_HELD, FLAG_HELD, "HELD after AUTO_SOLVE was written 0 while F waited FULL");
     reg_write(CMD, 32'h12);
 
     // a record shorter than K is singular without a solve
@@ -1700,7 +1970,7 @@
     void'(queue_record(2, 15000));
     wait_stream(100.0, "short record");
     wait_status(32'h177, 32'h0, 200.0, "short record done");
-    reg_expect(FLAGS, 32'h02, 32'h1F, "short record SINGULAR");
+    reg_expect(FLAGS, 32'h02, 32'h3F, "short record SINGULAR, and no HELD with AUTO_SOLVE 1");
     reg_expect(STATUS, 32'h001F_0000, 32'h001F_0200, "SINGULAR_TERM 31, COEF_VALID 0");
     read_coefficients();
     for (int w = 0; w < 64; w++)
@@ -1721,11 +1991,17 @@
     g = queue_record(30, 15000);
     wait_stream(300.0, "record G");
     wait_status(32'h77, {25'h0, 3'(FREE), 1'b0, 3'(HELD)}, 200.0, "G HELD in set 0");
+    reg_write(IRQ_ENABLE, FLAG_HELD | 32'h03);
+    reg_write(FLAGS, FLAG_HELD);
+    check(!irq, "irq high after HELD was cleared");
     h = queue_record(40, 15000);
     wait_stream(300.0, "record H");
+    rises = irq_rises;
     clk_cycles(1000);
+    check(irq && irq_rises == rises + 1, "irq did not rise once when H went HELD with no access");
     model_sums(h);
     check_window_sum(1, h, 0, "first access after H, a window read");
+    reg_expect(FLAGS, FLAG_HELD, 32'h3F, "HELD set by H with no access");
     reg_expect(STATUS, {25'h0, 3'(HELD), 1'b0, 3'(HELD)}, 32'h177, "H HELD in set 1 after a quiet wait");
     reg_expect(SET_COUNT1, 40, 32'hFFFF_FFFF, "SET_COUNT1 of H");
     check_window(1, h, "record H after a quiet wait");
@@ -1744,6 +2020,86 @@
     reg_write(CMD, 32'h02);
     wait_status(32'h177, 32'h0, 50.0, "G released");
     check_irq("after the quiet steps");
+    test_held_clear();
+  endtask
+
+  // A write of 1 to HELD in the cycle in which HELD sets must leave it set.
+  // Each try sends records A and B, which are held in sets 0 and 1. A sets
+  // HELD, and the write lands near the cycle in which B sets it again. With
+  // HELD alone enabled, irq dips when the write lands first, falls for good
+  // when it lands later, and stays high only when both fall in one cycle.
+  // The first try writes at once, so its dip gives the delay from B's last
+  // beat. The later tries step over two cycles either side of it in quarter
+  // cycles, and step again if need be, since the cycle in which a write
+  // lands also moves with the phase of apb_pclk, which differs in each try.
+  task automatic test_held_clear();
+    int          first;
+    int          tries;
+    int          lead;
+    int          delay;
+    int          rises;
+    int          falls;
+    int          outcome [3];
+    logic [31:0] flags;
+    longint      last_beat;
+    step_name = "held_clear";
+    reg_write(CTRL, 32'h0);
+    reg_write(NTERMS, 2);
+    reg_write(IRQ_ENABLE, FLAG_HELD);
+    gap_percent = 0;
+    lead = -1;
+    outcome = '{0, 0, 0};
+    tries = 0;
+    while (tries < 40 && (outcome[0] == 0 || outcome[1] == 0 || outcome[2] == 0)) begin
+      step_name = $sformatf("held_clear_%0d", tries);
+      reg_write(FLAGS, 32'h1FF);
+      check(!irq, "irq high after FLAGS were cleared");
+      first = accepted;
+      void'(queue_record(3, 15000));
+      void'(queue_record(3, 15000));
+      for (int c = 0; c < 1000 && !(irq && accepted >= first + 6); c++)
+        @(negedge clk);
+      check(irq && accepted >= first + 6, "A not HELD or B not sent");
+      last_beat = accept_cycle[first + 5];
+
+      // the write, timed from B's last beat
+      if (tries > 0 && lead >= 0) begin
+        delay = lead - 8 + (tries - 1) % 17;
+        while (cycle < last_beat + delay / 4)
+          @(negedge clk);
+        #(clk_period * real'(delay % 4) / 4.0);
+      end else begin
+        @(negedge clk);
+      end
+      delay = 4 * int'(cycle - last_beat);
+      rises = irq_rises;
+      falls = irq_falls;
+      reg_write(FLAGS, FLAG_HELD);
+      wait_status(32'h77, {25'h0, 3'(HELD), 1'b0, 3'(HELD)}, 100.0, "A and B HELD");
+      reg_read(FLAGS, flags);
+      if (irq_falls == falls && irq_rises == rises) begin
+        outcome[1]++;
+        check(flags[5:0] == FLAG_HELD && irq, $sformatf("write of 1 in the cycle HELD set: FLAGS 0x%02h, irq %0d", flags[5:0], irq));
+      end else if (irq_falls == falls + 1 && irq_rises == rises + 1) begin
+        outcome[0]++;
+        check(flags[5:0] == FLAG_HELD && irq, $sformatf("write of 1 ahead of HELD: FLAGS 0x%02h, irq %0d", flags[5:0], irq));
+        if (tries == 0)
+          lead = delay + 4 * int'(irq_rise_cycle - irq_fall_cycle);
+      end else if (irq_falls == falls + 1 && irq_rises == rises) begin
+        outcome[2]++;
+        check(flags[5:0] == 0 && !irq, $sformatf("write of 1 after HELD: FLAGS 0x%02h, irq %0d", flags[5:0], irq));
+      end else begin
+        fail($sformatf("irq rose %0d and fell %0d times around one write of HELD", irq_rises - rises, irq_falls - falls));
+      end
+      check(lead >= 0, "the first write of HELD did not land ahead of B");
+      reg_write(CMD, 32'h02);
+      reg_write(CMD, 32'h12);
+      tries++;
+    end
+    $display("NOTE HELD written in %0d tries: %0d ahead, %0d in the same cycle, %0d after", tries, outcome[0], outcome[1], outcome[2]);
+    check(outcome[1] > 0, "no write of HELD landed in the cycle in which it set");
+    check(outcome[0] > 0 && outcome[2] > 0, "the writes of HELD did not land both ahead of it and after it");
+    wait_status(32'h177, 32'h0, 50.0, "sets released");
   endtask
 
   // ---------------------------------------------------------------- core reset
@@ -1838,6 +2194,13 @@
     reset_all();
     check_reset_values(1, "after power-on reset");
 
+    // a held record sets HELD ahead of the first core reset
+    reg_write(NTERMS, 2);
+    void'(queue_record(10, 16000));
+    wait_stream(100.0, "record ahead of the resets");
+    wait_status(32'h7, HELD, 100.0, "record ahead of the resets HELD");
+    reg_write(CMD, 32'h02);
+
     // core reset in mid-record, with transfers in flight and during it
     for (int round = 0; round < 3; round++) begin
       step_name = $sformatf("mid_stream_%0d", round);
@@ -1845,13 +2208,15 @@
       reg_write(CTRL, 32'(random_range(0, 1)));
       reg_write(BIN_CFG, 32'(random_range(6, 10)));
       reg_write(REF_PHASE, 32'(random_range(0, 65535)));
-      reg_write(IRQ_ENABLE, 32'h1F);
+      reg_write(IRQ_ENABLE, 32'h3F);
+      reg_expect(FLAGS, FLAG_HELD, FLAG_HELD, "HELD ahead of a core reset");
       gap_percent = random_range(0, 40);
       start = accepted;
       void'(queue_record(300, 16000));
       length = start + random_range(20, 200);
       while (accepted < length)
         @(posedge clk);
+      check(irq, "irq low ahead of a core reset, with HELD set and enabled");
       length = round == 2 ? int'(reset_min) + random_range(0, 100) : int'(reset_min);
       fork
         begin
@@ -1872,6 +2237,12 @@
         check(rule == MUST_ERROR, "the core reset missed the read that it should cut");
       if (rule != MUST_ERROR && !error)
         check(data == ID_VALUE, $sformatf("read of ID after a core reset returned 0x%08h", data));
+
+      // FLAGS read in the first apb_pclk cycle after release
+      apb_transfer(0, FLAGS, 0, data, error, done);
+      check(done, "first read of FLAGS after a core reset got no response");
+      check(error || data == 0, $sformatf("first read of FLAGS after a core reset returned 0x%08h", data));
+      check(!irq, "irq high after a core reset");
       apb_cycles(8);
       check_reset_values(0, "after a mid-stream core reset");
       reg_write(NTERMS, 3);
@@ -1998,10 +2369,11 @@
     int held;
     int record;
     int start;
+    int falls;
     step_name = "setup";
     reset_all();
     reg_write(NTERMS, 4);
-    reg_write(IRQ_ENABLE, 32'h0A);
+    reg_write(IRQ_ENABLE, 32'h2A);
     reg_write(PIVOT, 20);
     reg_write(SHIFT, 32'h0ABC_DEF1);
     gap_percent = 10;
@@ -2012,6 +2384,11 @@
     window_set(0);
     transfer_cycles = apb_access_cycles;
 
+    // HELD and irq must outlast every APB reset below
+    reg_expect(FLAGS, FLAG_HELD, 32'h3F, "HELD after the held record");
+    check(irq, "irq low with HELD set and enabled");
+    falls = irq_falls;
+
     for (int k = 0; k <= transfer_cycles + 1; k++) begin
       for (int kind = 0; kind < 3; kind++) begin
         step_name = $sformatf("sweep_%0d_%0d", k, kind);
@@ -2045,11 +2422,15 @@
           apb_presetn = 1;
         end
       join
+      if (i % 2 == 0)
+        reg_expect(FLAGS, FLAG_HELD, FLAG_HELD, "HELD in the first read after an APB reset");
       binner_read_during(random_range(0, 191), "binner read after an APB reset");
       apb_cycles(random_range(5, 30));
     end
     wait_stream(1000.0, "record under APB resets");
     wait_status(32'h77, {25'h0, 3'(HELD), 1'b0, 3'(HELD)}, 200.0, "record under APB resets HELD");
+    check(irq && irq_falls == falls, "irq fell during the APB resets");
+    reg_expect(FLAGS, FLAG_HELD, 32'h3F, "HELD kept over APB resets");
     check_rw_registers("registers kept over APB resets");
     check_window(1, record, "record under APB resets");
     check_binner(0, "binner under APB resets");
@@ -2160,6 +2541,7 @@
   // ==========================================================================
 
   initial begin : main
+    string       tests;
     string       cases;
     string       name;
     int          apb_period_ps;
@@ -2254,34 +2636,45 @@
     apb_presetn = 0;
     monitor_on = 1;
 
-    case (test_name)
-      "workload":   test_workload();
-      "pacing_k2":  test_pacing(2);
-      "pacing_k4":  test_pacing(4);
-      "bin_clear":  test_bin_clear();
-      "ordering":   test_ordering();
-      "reset_core": test_reset_core();
-      "reset_apb":  test_reset_apb();
-      "reset_both": test_reset_both();
-      "cases": begin
-        if (!$value$plusargs("case=%s", cases))
-          cases = "tb_smoke";
-        name = "";
-        for (int i = 0; i <= cases.len(); i++) begin
-          if (i == cases.len() || cases[i] == ",") begin
-            if (name.len() > 0)
-              run_case(name);
-            name = "";
-          end else begin
-            name = {name, cases.substr(i, i)};
+    // A run can name several tests, which follow one another
+    tests = test_name;
+    test_name = "";
+    for (int position = 0; position <= tests.len(); position++) begin
+      if (position < tests.len() && tests[position] != ",") begin
+        test_name = {test_name, tests.substr(position, position)};
+        continue;
+      end
+      case (test_name)
+        "workload":     test_workload();
+        "pacing_k2":    test_pacing(2);
+        "pacing_k4":    test_pacing(4);
+        "bin_clear":    test_bin_clear();
+        "first_update": test_first_update();
+        "ordering":     test_ordering();
+        "reset_core":   test_reset_core();
+        "reset_apb":    test_reset_apb();
+        "reset_both":   test_reset_both();
+        "cases": begin
+          if (!$value$plusargs("case=%s", cases))
+            cases = "tb_smoke";
+          name = "";
+          for (int i = 0; i <= cases.len(); i++) begin
+            if (i == cases.len() || cases[i] == ",") begin
+              if (name.len() > 0)
+                run_case(name);
+              name = "";
+            end else begin
+              name = {name, cases.substr(i, i)};
+            end
           end
         end
-      end
-      default: fail({"unknown test ", test_name});
-    endcase
+        default: fail({"unknown test ", test_name});
+      endcase
+      test_name = "";
+    end
 
     $display("SUMMARY test=%s seed=%0d checks=%0d errors=%0d beats=%0d time=%0.1f us",
-             test_name, seed, checks, errors, accepted, $realtime / 1000.0);
+             tests, seed, checks, errors, accepted, $realtime / 1000.0);
     if (errors == 0 && checks > 0)
       $display("BENCH PASS");
     else
