diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -130,6 +130,40 @@
        throughout, released register side first and core last. STATUS must
        show COMMIT_BUSY alone while the core is in reset, and the case must
        come out exactly from its start.
+   * - clip_counts
+     - workload
+     - ID and CLIP_COUNT after the resets, and CLIP_COUNT after a write to
+       it. Then the workload as in its own run, with CLIP_COUNT read back to
+       back and a write to it every 16 reads. Every read must show the
+       model's counts of the block that the timing rule below gives, and
+       every block's counts must be read at least once.
+   * - clip_joined
+     - seampeak
+     - The same reads on the seam case. Its blocks count one peak for a run
+       over a whole block, none for a run carried on from the block before
+       (block 5, after a block with peaks), and the peak on the last sample
+       of a block in the next block.
+   * - clip_edges
+     - first 3 blocks of workload
+     - Two single blocks placed as in status_edges, so that a ``clk_reg``
+       edge samples the core in the cycle before edge S+3087 (the old counts
+       must show) and in the cycle after it (the new ones). The back-to-back
+       reads of the two rounds fall on opposite edges, so together they
+       sample every ``clk_reg`` cycle around the update.
+   * - clip_reset_core
+     - first 2 blocks of workload, nine times
+     - A core reset of 8 cycles at 15 and 1 edges before edge S+3087 of
+       block 1, at that edge, and 1, 15, 30, 45 and 60 edges after it, with a
+       read taken at the first ``clk_reg`` edge after the release. After
+       each reset the two blocks start again from position 0 and must come
+       out exactly, and the last time they drain in full.
+   * - clip_reset_reg
+     - workload
+     - A register reset of 8 cycles around the update of each block, at -9,
+       -8, -7, -4, -1, 0, 1, 2 and 4 ``clk_reg`` cycles from the one in
+       which the core takes the counts. The read waiting at the release must
+       be taken at the third edge and show the counts that the timing rule
+       gives.
 
 The runs check the outcomes that the interface document gives where two
 requests meet (section "Requests that meet") as follows.
@@ -166,6 +200,12 @@
      - dac_reset_edges
    * - the resets released in any order
      - reset_order, reset_all
+   * - a CLIP_COUNT read while a block's counts are updated
+     - clip_edges, and every read of the other clip runs
+   * - a CLIP_COUNT read during or right after a core reset
+     - clip_reset_core
+   * - a CLIP_COUNT read right after a register reset
+     - clip_reset_reg
 
 The sign-off command builds the bench with the RTL files named in
 ``design.json`` and runs each of its bench entries from the project root,
@@ -174,7 +214,8 @@
 design's own bench may not reach inside the design, so the assertions of
 ``tb/cerredo_cfr_checks.sv`` are bound in by a second bench of the same top,
 listed under ``[[extra_bench]]`` in ``signoff/cerredo_cfr.toml``. It repeats
-the twelve runs and adds the last four. The sign-off runs it for coverage and
+the twelve runs and adds the last four. The five clip runs of release 1.2 go
+in the second bench of the ECO's sign-off configuration for the same reason. The sign-off runs it for coverage and
 mutants, which need every run to pass, but not in its bench check and not at
 a release. To run one by hand, compile ``tb/cerredo_cfr_tb.sv`` and
 ``tb/cerredo_cfr_checks.sv`` with those files and the kit-cell models in
@@ -257,6 +298,49 @@
      - ``seq_ready`` high during the core reset, and a set offered during it
        taken, which shifts the stream
 
+Clip counts
+-----------
+
+The clip runs check every read of CLIP_COUNT, not only the last of a block.
+The model writes the counts of each block to ``clip_count.hex`` in the
+case's folder, as the register shows them. The bench predicts each block's
+start from the edge that accepts its last sample set, with the rules of the
+interface document (section "Status timing"), and from it the edge S+3087 at
+which the core holds the block's counts. A read taken at edge R must show the
+counts held at edge R-3. Within 0.1 ns of a change either value is accepted.
+A core reset holds 0 from its assertion and cancels the updates still to
+come, and a read taken at the first three ``clk_reg`` edges after the
+assertion may show 0 as well. The runs only hold while credits come back at
+once, because a block whose result finds no free set starts later than
+predicted.
+
+Each check was seen to fail on release 1.1's RTL, which reads 0 and the old
+ID, and on a copy of the bench or of the vectors with one value changed.
+
+.. list-table::
+   :header-rows: 1
+   :widths: 18 46 36
+
+   * - run
+     - change
+     - failure
+   * - clip_edges
+     - counts held at S+3086 or S+3088
+     - the placed read in the cycle after, or before, S+3087 shows the
+       other block
+   * - clip_edges
+     - read taken two or four edges after the sampling edge
+     - reads show the other block near each update
+   * - clip_counts, clip_reset_reg
+     - PEAKS1 of workload block 3 one higher
+     - every read of that block
+   * - clip_joined
+     - PEAKS1 of seampeak block 5 set to 1
+     - every read of that block shows 0
+   * - clip_reset_core
+     - counts kept through a core reset
+     - reads from the fourth edge after the assertion show 0
+
 Mutants
 -------
 
diff -ruN a/tb/cerredo_cfr_tb.sv b/tb/cerredo_cfr_tb.sv
--- a/tb/cerredo_cfr_tb.sv
+++ b/tb/cerredo_cfr_tb.sv
@@ -40,7 +40,7 @@
   localparam logic [4:0] ADDR_COMMITTED1 = 5'h09;
   localparam logic [4:0] ADDR_COMMITTED2 = 5'h0A;
   localparam logic [4:0] ADDR_COMMITTED_GAIN = 5'h0C;
-  localparam logic [31:0] ID_VALUE = 32'h4346_0008;
+  localparam logic [31:0] ID_VALUE = 32'h4346_0108;
   localparam logic [31:0] THRESHOLD_RESET = 32'h0007_FFFF;
   localparam logic [31:0] GAIN_RESET = 32'h0000_0080;
   localparam logic [31:0] THRESHOLD_MASK = 32'h0007_FFFF;
@@ -768,7 +768,7 @@
       fail($sformatf("STATUS after the case: %0d blocks, engine %b, commit %b", status_blocks, status_engine_busy, status_commit_busy));
     reg_expect(ADDR_COMMIT, '0, "COMMIT read");
     for (int a = 7; a < 32; a++)
-      if (a < 9 || a > 12) reg_expect(5'(a), '0, "unused address");
+      if (a != 7 && (a < 9 || a > 12)) reg_expect(5'(a), '0, "unused address");
   endtask
 
   // Static, because background processes wait on them
@@ -1487,6 +1487,368 @@
     wait_drained(15000.0);
   endtask
 
+  // Clip counts
+  // The core holds a block's counts from edge S+3087 on, and a CLIP_COUNT read taken at clk_reg edge R
+  // returns what the core held at edge R-3. The bench predicts each block's start from the edge that
+  // accepts its last sample set, so every read can be checked against one value.
+  localparam logic [4:0] ADDR_CLIP_COUNT = 5'h07;
+  localparam int CLIP_CYCLES = 3087;
+  localparam int CLIP_READ_EDGES = 3;
+  localparam int PEAKS_MAX = 4096;
+
+  logic [31:0] clip_words [MAX_BLOCKS];
+  bit clip_tracking = 1'b0;
+  longint clip_start [MAX_BLOCKS];
+  real clip_start_ns [MAX_BLOCKS];
+  int clip_known = 0;
+
+  // Values the core holds, each from its time on. A core reset enters 0, with no block.
+  real clip_change_ns [$];
+  logic [31:0] clip_change_word [$];
+  int clip_change_block [$];
+  bit clip_change_seen [$];
+
+  // A short or missing file leaves words with fields above the largest count
+  task automatic load_clip_counts();
+    for (int b = 0; b < MAX_BLOCKS; b++) clip_words[b] = '1;
+    $readmemh({cases_dir, "/", case_name, "/clip_count.hex"}, clip_words);
+    for (int b = 0; b < case_blocks; b++)
+      if (clip_words[b][15:0] > PEAKS_MAX || clip_words[b][31:16] > PEAKS_MAX) begin
+        fail($sformatf("case %s: clip_count.hex is short, or block %0d has a count above %0d", case_name, b, PEAKS_MAX));
+        finish_run();
+      end
+    clip_known = 0;
+    clip_tracking = 1'b1;
+  endtask
+
+  function automatic void clip_enter(real change_ns, logic [31:0] word, int block);
+    clip_change_ns.push_back(change_ns);
+    clip_change_word.push_back(word);
+    clip_change_block.push_back(block);
+    clip_change_seen.push_back(1'b0);
+  endfunction
+
+  // Start of each block: the first start edge from E+8 on at which the engine is free
+  always @(posedge clk_core) begin
+    int block;
+    longint start;
+    if (clip_tracking && rst_core_n === 1'b1 && seq_valid && seq_ready === 1'b1
+        && (seq_position + 1) % BLOCK_SETS == 0) begin
+      block = seq_position / BLOCK_SETS;
+      start = core_release_cycle
+              + START_FRAME * ((core_cycles + START_DELAY - core_release_cycle + START_FRAME - 1) / START_FRAME);
+      if (block > 0 && start < clip_start[block - 1] + BLOCK_CYCLES) start = clip_start[block - 1] + BLOCK_CYCLES;
+      clip_start[block] = start;
+      clip_start_ns[block] = core_edge_time(start);
+      clip_known = block + 1;
+      clip_enter(core_edge_time(start + CLIP_CYCLES), clip_words[block], block);
+    end
+  end
+
+  // A core reset clears the held counts at once and cancels the updates still to come
+  always @(negedge rst_core_n) begin
+    while (clip_change_ns.size() > 0 && clip_change_ns[clip_change_ns.size() - 1] > $realtime) begin
+      void'(clip_change_ns.pop_back());
+      void'(clip_change_word.pop_back());
+      void'(clip_change_block.pop_back());
+      void'(clip_change_seen.pop_back());
+    end
+    clip_enter($realtime, '0, -1);
+    clip_known = 0;
+  end
+
+  // The value held at the sampling edge. Within the clearance of a change either side is right, and
+  // from a core reset until three clk_reg edges after it a read may already show 0.
+  int clip_reads = 0;
+  logic [31:0] clip_last_value = '0;
+  logic [31:0] clip_last_expected = '0;
+
+  function automatic void clip_check(input logic [31:0] value, input real sample_ns, input real taken_ns,
+                                     input string what);
+    int held;
+    int near;
+    bit reset_near;
+    logic [31:0] expected;
+    held = -1;
+    near = -1;
+    reset_near = 1'b0;
+    for (int i = 0; i < clip_change_ns.size(); i++) begin
+      if (clip_change_ns[i] <= sample_ns - EDGE_CLEARANCE_NS) held = i;
+      else if (clip_change_ns[i] < sample_ns + EDGE_CLEARANCE_NS) near = i;
+      if (clip_change_block[i] < 0 && clip_change_ns[i] > sample_ns - EDGE_CLEARANCE_NS && clip_change_ns[i] <= taken_ns)
+        reset_near = 1'b1;
+    end
+    expected = held >= 0 ? clip_change_word[held] : '0;
+    clip_reads++;
+    clip_last_value = value;
+    clip_last_expected = expected;
+    if (value === expected) begin
+      if (held >= 0) clip_change_seen[held] = 1'b1;
+    end else if (near >= 0 && value === clip_change_word[near]) begin
+      clip_change_seen[near] = 1'b1;
+    end else if (!(reset_near && value === '0)) begin
+      fail($sformatf("%s: CLIP_COUNT read at %0.3f ns shows %h, expected %h (PEAKS1 %0d, PEAKS3 %0d)%s", what, taken_ns,
+                     value, expected, expected[15:0], expected[31:16], reset_near ? " or 0" : ""));
+    end
+  endfunction
+
+  // Back-to-back reads, with a write to CLIP_COUNT now and then if clip_writes is set. With
+  // clip_target_ns set, a pause of one cycle puts a read's sampling edge on that time.
+  bit clip_reading = 1'b0;
+  bit clip_monitor_done = 1'b1;
+  bit clip_writes = 1'b0;
+  real clip_target_ns = -1.0;
+  real clip_target_taken_ns = -1.0;
+  logic [31:0] clip_target_value = '0;
+  real clip_first_after_ns = -1.0;
+  real clip_reg_release_ns = -1.0;
+
+  task automatic clip_monitor();
+    logic [31:0] data;
+    real taken_ns;
+    real sample_ns;
+    int steps;
+    @(posedge clk_reg);
+    while (clip_reading) begin
+      // The next request goes out at the coming falling edge, so it samples 20 ns before this edge
+      if (clip_target_ns > 0.0) begin
+        steps = int'($floor((clip_target_ns - ($realtime - 2.0 * REG_PERIOD_NS)) / REG_PERIOD_NS + 0.5));
+        if (steps % 2 != 0 && steps > 0) @(posedge clk_reg);
+      end
+      if (clip_writes && clip_reads % 16 == 5) reg_put(ADDR_CLIP_COUNT, $urandom);
+      reg_get(ADDR_CLIP_COUNT, data);
+      if (reg_aborted) continue;
+      taken_ns = $realtime - REG_PERIOD_NS;
+      sample_ns = taken_ns - CLIP_READ_EDGES * REG_PERIOD_NS;
+      clip_check(data, sample_ns, taken_ns, "CLIP_COUNT");
+      if (clip_target_ns > 0.0 && sample_ns > clip_target_ns - 1.0) begin
+        if (sample_ns < clip_target_ns + 1.0) begin
+          clip_target_value = data;
+          clip_target_taken_ns = taken_ns;
+        end
+        clip_target_ns = -1.0;
+      end
+      if (clip_reg_release_ns > 0.0 && taken_ns > clip_reg_release_ns) begin
+        clip_first_after_ns = taken_ns;
+        clip_reg_release_ns = -1.0;
+      end
+    end
+    clip_monitor_done = 1'b1;
+  endtask
+
+  task automatic start_clip_monitor();
+    clip_reading = 1'b1;
+    clip_monitor_done = 1'b0;
+    fork
+      clip_monitor();
+    join_none
+  endtask
+
+  task automatic stop_clip_monitor();
+    clip_reading = 1'b0;
+    wait (clip_monitor_done);
+  endtask
+
+  // The placed read must have sampled its edge and seen the given value
+  task automatic expect_clip_target(input logic [31:0] expected, input string what);
+    real target_ns;
+    target_ns = clip_target_ns;
+    wait (clip_target_ns < 0.0);
+    if (clip_target_taken_ns < 0.0) fail($sformatf("%s: no read sampled the edge at %0.3f ns", what, target_ns));
+    else if (clip_target_value !== expected)
+      fail($sformatf("%s: CLIP_COUNT reads %h, expected %h", what, clip_target_value, expected));
+    clip_target_taken_ns = -1.0;
+  endtask
+
+  // Every block's counts must have been read at least once
+  task automatic expect_clip_all_seen();
+    for (int i = 0; i < clip_change_ns.size(); i++)
+      if (clip_change_block[i] >= 0 && !clip_change_seen[i])
+        fail($sformatf("the counts of block %0d (%h) were never read", clip_change_block[i], clip_change_word[i]));
+  endtask
+
+  function automatic real next_reg_edge(input real after_ns);
+    return reg_edge_ns + REG_PERIOD_NS * $ceil((after_ns - reg_edge_ns) / REG_PERIOD_NS + 1.0e-6);
+  endfunction
+
+  // Counts of the workload against the model, read back to back, with writes that must change nothing
+  task automatic run_clip_counts();
+    time_limit_ns = 30000.0;
+    power_up();
+    reg_expect(ADDR_ID, ID_VALUE, "ID");
+    reg_expect(ADDR_CLIP_COUNT, '0, "CLIP_COUNT after the resets");
+    reg_put(ADDR_CLIP_COUNT, 32'h0123_4567);
+    reg_expect(ADDR_CLIP_COUNT, '0, "CLIP_COUNT after a write");
+    begin_case("workload", 0);
+    require_constant_settings();
+    load_clip_counts();
+    for (int b = 0; b < feed_blocks; b++) last_set_hold[b] = b % 3;
+    clip_writes = 1'b1;
+    start_clip_monitor();
+    start_stream(0);
+    wait_drained(25000.0);
+    stop_clip_monitor();
+    expect_clip_all_seen();
+    reg_expect(ADDR_ID, ID_VALUE, "ID at the end");
+  endtask
+
+  // Counts of the seam case. Settings for a block are committed once the block before it has started,
+  // between the reads.
+  task automatic run_clip_joined();
+    int next;
+    time_limit_ns = 25000.0;
+    power_up();
+    begin_case("seampeak", 0);
+    load_clip_counts();
+    start_clip_monitor();
+    start_stream(0);
+    next = 1;
+    while (next < feed_blocks) begin
+      if (!settings_change(next)) next++;
+      else if (clip_known >= next && $realtime > clip_start_ns[next - 1] + 50.0) begin
+        stop_clip_monitor();
+        commit_block_settings(next);
+        start_clip_monitor();
+        next++;
+      end else #100;
+    end
+    wait_drained(20000.0);
+    stop_clip_monitor();
+    expect_clip_all_seen();
+  endtask
+
+  // Reads in every clk_reg cycle around an update. Each round starts one block with the engine idle,
+  // placed so that a clk_reg edge falls in the clk_core cycle before edge S+3087 (old counts) or in
+  // the cycle after it (new counts). The reads of the two rounds lie on opposite clk_reg edges.
+  localparam int CLIP_ROUNDS = 2;
+
+  task automatic run_clip_edges();
+    longint start;
+    longint min_start;
+    longint free_from;
+    real sample_ns;
+    time_limit_ns = 15000.0;
+    power_up();
+    begin_case("workload", 1 + CLIP_ROUNDS);
+    require_constant_settings();
+    load_clip_counts();
+    for (int b = 0; b <= CLIP_ROUNDS; b++)
+      if (clip_words[b][15:0] == (b > 0 ? clip_words[b - 1][15:0] : 16'h0)
+          || clip_words[b][31:16] == (b > 0 ? clip_words[b - 1][31:16] : 16'h0)) begin
+        fail($sformatf("case workload: block %0d must differ from the block before in both counts", b));
+        finish_run();
+      end
+    start_clip_monitor();
+    start_stream(0);
+    seq_count = BLOCK_SETS;
+    wait (clip_known > 0);
+    free_from = clip_start[0] + BUSY_CYCLES + START_FRAME;
+
+    for (int round = 1; round <= CLIP_ROUNDS; round++) begin
+      min_start = core_cycles + BLOCK_SETS + 64;
+      if (min_start < free_from) min_start = free_from;
+      start = placed_start(min_start, CLIP_CYCLES + round - 1, sample_ns);
+      place_block(round, start);
+      @(negedge clk_core);
+      seq_count = (round + 1) * BLOCK_SETS;
+      clip_target_ns = sample_ns;
+      expect_clip_target(round == 1 ? clip_words[0] : clip_words[round],
+                         round == 1 ? "sampling edge in the cycle before S+3087" : "sampling edge in the cycle after S+3087");
+      check_placed(round, start);
+      if (clip_start[round] != start) fail($sformatf("block %0d: predicted start %0d, placed %0d", round, clip_start[round], start));
+      free_from = start + BUSY_CYCLES + START_FRAME;
+      #(10 * REG_PERIOD_NS);
+    end
+    wait_drained(6000.0);
+    stop_clip_monitor();
+    expect_clip_all_seen();
+  endtask
+
+  // A core reset of minimum length at each clk_reg cycle around the update of block 1, in clk_core
+  // edges from S+3087. Each sweep streams two blocks from position 0, so the counts before the update
+  // are block 0's and not 0. A read waits for the first clk_reg edge after the release.
+  localparam int CORE_SWEEP = 8;
+  localparam int CORE_SWEEP_OFFSET [CORE_SWEEP] = '{-15, -1, 0, 1, 15, 30, 45, 60};
+
+  task automatic run_clip_reset_core();
+    longint assert_edge;
+    real release_ns;
+    time_limit_ns = 50000.0;
+    power_up();
+    begin_case("workload", 2);
+    require_constant_settings();
+    load_clip_counts();
+    start_clip_monitor();
+    start_stream(0);
+
+    for (int sweep = 0; sweep < CORE_SWEEP; sweep++) begin
+      wait (clip_known > 1);
+      assert_edge = clip_start[1] + CLIP_CYCLES + CORE_SWEEP_OFFSET[sweep];
+      release_ns = core_edge_time(assert_edge) + (0.5 + RESET_CYCLES) * core_period_ns;
+      clip_target_ns = next_reg_edge(release_ns) - CLIP_READ_EDGES * REG_PERIOD_NS;
+      while (core_cycles < assert_edge) @(posedge clk_core);
+      @(negedge clk_core);
+      rst_core_n = 1'b0;
+      seq_enable = 1'b0;
+      repeat (RESET_CYCLES) @(posedge clk_core);
+      @(negedge clk_core);
+      start_scoreboard();
+      open_stream(0);
+      rst_core_n = 1'b1;
+      release_ns = next_reg_edge($realtime);
+      wait (clip_target_ns < 0.0);
+      if (clip_target_taken_ns < 0.0 || clip_target_taken_ns > release_ns + 0.01 || clip_target_taken_ns < release_ns - 0.01)
+        fail($sformatf("core reset %0d edges after S+3087: no read taken at the first clk_reg edge after the release",
+                       CORE_SWEEP_OFFSET[sweep]));
+      clip_target_taken_ns = -1.0;
+    end
+    wait_drained(15000.0);
+    stop_clip_monitor();
+  endtask
+
+  // A register reset of minimum length at each clk_reg cycle around an update, one per block of the
+  // workload. The offsets count clk_reg cycles from the cycle in which the core takes the counts;
+  // at -9 the update comes after the release and at -7 in the last cycle of the reset.
+  localparam int REG_SWEEP = 9;
+  localparam int REG_SWEEP_OFFSET [REG_SWEEP] = '{-9, -8, -7, -4, -1, 0, 1, 2, 4};
+
+  task automatic run_clip_reset_reg();
+    real update_ns;
+    real assert_ns;
+    real release_ns;
+    time_limit_ns = 30000.0;
+    power_up();
+    begin_case("workload", 0);
+    require_constant_settings();
+    load_clip_counts();
+    if (feed_blocks < REG_SWEEP) fail("case workload has too few blocks for the register reset sweep");
+    start_clip_monitor();
+    start_stream(0);
+
+    for (int sweep = 0; sweep < REG_SWEEP && sweep < feed_blocks; sweep++) begin
+      wait (clip_known > sweep);
+      update_ns = core_edge_time(clip_start[sweep] + CLIP_CYCLES);
+      assert_ns = next_reg_edge(update_ns) + (REG_SWEEP_OFFSET[sweep] - 0.5) * REG_PERIOD_NS;
+      #(assert_ns - $realtime);
+      rst_reg_n = 1'b0;
+      repeat (RESET_CYCLES) @(posedge clk_reg);
+      @(negedge clk_reg);
+      rst_reg_n = 1'b1;
+      release_ns = $realtime;
+      clip_first_after_ns = -1.0;
+      clip_reg_release_ns = release_ns;
+      repeat (10) if (clip_first_after_ns < 0.0) @(posedge clk_reg);
+      if (clip_first_after_ns < 0.0)
+        fail($sformatf("register reset at offset %0d: no read after the release", REG_SWEEP_OFFSET[sweep]));
+      else if (clip_first_after_ns > release_ns + 2.5 * REG_PERIOD_NS + 0.01)
+        fail($sformatf("register reset at offset %0d: the read waiting at the release was taken %0.1f ns after it",
+                       REG_SWEEP_OFFSET[sweep], clip_first_after_ns - release_ns));
+    end
+    wait_drained(25000.0);
+    stop_clip_monitor();
+    expect_clip_all_seen();
+  endtask
+
   initial begin
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("cases=%s", cases_dir));
@@ -1509,6 +1871,11 @@
       "settings_meet": run_settings_meet();
       "dac_reset_edges": run_dac_reset_edges();
       "reset_order": run_reset_order();
+      "clip_counts": run_clip_counts();
+      "clip_joined": run_clip_joined();
+      "clip_edges": run_clip_edges();
+      "clip_reset_core": run_clip_reset_core();
+      "clip_reset_reg": run_clip_reset_reg();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
