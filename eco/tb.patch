diff --git a/tb/README.rst b/tb/README.rst
index b2be975..4115efe 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -8,6 +8,10 @@ vectors in ``tests/cases``. In every run it also holds the block to the port
 rules of the interface document. The sequencer keeps a sample set until it is
 accepted, a word sent with no credit overflows the receiver, ``reg_ack`` is a
 single-cycle pulse and ``reg_rdata`` is 0 outside a read acknowledge.
+The register host keeps its own copy of WRITE_IGNORED. Every write that it
+makes to 0x00 or to 0x06 to 0x1F sets the copy, a register reset clears it,
+and every STATUS read that it makes must return the copy in bit 2 and then
+clears it. So bit 2 is checked in every STATUS read of every run.
 ``seq_ready``, ``dac_valid`` and ``reg_ack`` must be low while the reset
 behind them is asserted, from the second rising edge of their clock on, because
 the first edge may still show the old value of the output register. A run ends
@@ -42,7 +46,14 @@ overruns.
        committed while block *k*-1 runs, with the pending and committed copies
        read back. STATUS must show that no block started before the settings
        arrived. Three commits in a row test that a COMMIT is acknowledged only
-       after the busy delivery.
+       after the busy delivery. The STATUS read after the ignored writes
+       shows WRITE_IGNORED. Then every address is written once, each write
+       followed by two STATUS reads, which must show WRITE_IGNORED 1 and 0
+       after a write to 0x00 or 0x06 to 0x1F and 0 and 0 after a write to
+       0x01 to 0x05. Settings writes and COMMITs, two of which wait for a
+       delivery, must neither set nor clear it, nor may reads of all other
+       addresses, and a write ignored in the request right after a clearing
+       read sets it again.
    * - reset_core
      - workload, then reset_after
      - A core reset of 8 cycles while block 1 drains, with the reset_after
@@ -70,7 +81,13 @@ overruns.
        register resets have a CLIP_COUNT read waiting, one over the update
        of block 0 and one between the updates of blocks 1 and 2. The read
        must be taken at the third edge after the release and show block 0's
-       counts and block 1's counts, kept through the reset.
+       counts and block 1's counts, kept through the reset. Two last register
+       resets follow a write to 0x1F while block 2 runs. STATUS is read at
+       the third and fifth edge after the first release and at the fourth and
+       sixth after the second. Each read must show ENGINE_BUSY and BLOCKS as
+       predicted for edge R-2, with the engine busy at the first read, and
+       WRITE_IGNORED 0. COMMIT_BUSY must be 0 at the third and fourth
+       edge.
    * - reset_all
      - gap
      - All three resets at once at their minimum lengths, from the
@@ -123,8 +140,9 @@ overruns.
        three cycles after the start (0 and old count, 1 and old count, 1 and
        new count) and the first cycle after the fall (0). Each block's last
        sample set must be accepted at the edge chosen for it. At the end a
-       STATUS read waiting through a register reset must read 0, and the
-       next one BLOCKS 7.
+       STATUS read waiting through a register reset, taken at the third
+       edge after the release, must read BLOCKS 7 with the engine idle, and
+       so must the next one.
    * - settings_meet
      - gap, one block, then engine, one block
      - Each settings register read in the cycle after its write. STATUS and
@@ -183,6 +201,33 @@ overruns.
        which the core takes the counts. The read waiting at the release must
        be taken at the third edge and show the counts that the timing rule
        gives.
+   * - write_ignored
+     - first 2 blocks of workload, then block 0 alone
+     - The address sweep and the meetings of ``commit`` while two blocks
+       stream, with the case's own settings in the pending writes and
+       COMMITs. A write to 0x08 before a DAC reset and one to 0x0D before a
+       core reset, both of 8 cycles, must still show in the STATUS read
+       after the release. Then, with a block in the engine, register resets
+       of 8 cycles right after a write to STATUS, during a write to
+       CLIP_COUNT (taken before the assertion and acknowledged at its first
+       edge) and with a write to COMMITTED1 waiting for the release. The
+       first must leave WRITE_IGNORED 0 for the next read, the second must
+       read 0 at the third and fifth edge, and the write taken at the third
+       edge must set it again.
+   * - status_reg_reset
+     - workload, 3 blocks, then 2, 2 and 1
+     - Register resets of 8 cycles, each after an ignored write, with STATUS
+       read at the third and fifth or at the fourth and sixth edge after
+       the release as in ``reset_reg``. Alone and with a DAC reset while
+       blocks run, the engine must be busy at the first read. With a core
+       reset asserted in the ``clk_core`` cycle after the first edge of the
+       release, the read at the third edge must show the running block and
+       the one at the fifth the cleared core. With a core reset asserted
+       together with it, and with all three resets, the reads show the
+       cleared core and must show COMMIT_BUSY 0 at the third and fourth edge
+       and 1, the core's request for settings, at the fifth and sixth. After
+       each core reset the settings are committed again and a new stream
+       starts. The last block must come out exactly.
 
 The runs check the outcomes that the interface document gives where two
 requests meet (section "Requests that meet") as follows.
@@ -206,8 +251,16 @@ requests meet (section "Requests that meet") as follows.
      - commit
    * - a STATUS read while ENGINE_BUSY or BLOCKS changes
      - status_edges
-   * - a register request during a register reset, STATUS right after it
+   * - a register request during a register reset
      - reset_reg, reset_sweep, status_edges
+   * - a STATUS read right after a register reset
+     - reset_reg, status_edges, status_reg_reset, write_ignored
+   * - an ignored write and a STATUS read in neighbouring requests
+     - commit, write_ignored, and every STATUS read through the host's copy
+   * - a register reset while WRITE_IGNORED is set
+     - reset_reg, write_ignored, status_reg_reset
+   * - a core or DAC reset while WRITE_IGNORED is set
+     - write_ignored
    * - ``seq_valid`` during a core reset
      - reset_order
    * - ``dac_credit`` during a DAC reset, and during a core reset
@@ -234,9 +287,12 @@ that the sign-off allows, and ``tb/bench.json`` holds the same list. The
 design's own bench may not reach inside the design, so the assertions of
 ``tb/cerredo_cfr_checks.sv`` are bound in by a second bench of the same top,
 listed under ``[[extra_bench]]`` in ``signoff/cerredo_cfr.common.toml``. It
-repeats the twelve runs and adds the last nine, the five clip count runs
-among them; workload, reset_core, reset_reg, seampeak and gap check the clip
-counts in the design's own bench too. The sign-off runs the second bench for
+repeats the twelve runs and adds the last eleven, the five clip count runs
+and write_ignored and status_reg_reset among them; workload, reset_core,
+reset_reg, seampeak and gap check the clip counts in the design's own bench
+too. The design's own bench has no room for the two runs of WRITE_IGNORED
+and STATUS after a register reset, so ``commit`` and ``reset_reg`` carry
+their main checks there. The sign-off runs the second bench for
 coverage and mutants, which need every run to pass, but not in its bench
 check and not at a release. To run one by hand, compile
 ``tb/cerredo_cfr_tb.sv`` and ``tb/cerredo_cfr_checks.sv`` with those files
@@ -251,13 +307,25 @@ same way in the simulator's four-state mode. It needs no vectors and stops
 with an error if ``seq_ready``, ``dac_valid``, ``dac_block``, ``reg_ack`` or
 ``reg_rdata`` outside an acknowledge is unknown once the resets are out.
 
-The bench expects the ID 0x4346_0208, which is revision 0x02, the revision
-that the interface document gives for releases 1.3 and 1.3.1 (section
-"Revisions"). The runs ``commit``, ``reset_reg`` and ``reset_all`` read
-the ID, and so do ``reset_order`` and ``clip_counts`` in the second bench. The bench is held
-as release 1.3.1 leaves it. A later change to the design makes its bench
-edits as a patch on a copy, as release 1.2's change did, and that patch sets
-the revision which that change's layout reads from its tie cells.
+The bench expects the ID 0x4346_0308, which is revision 0x03, the revision
+that the interface document gives for release 1.4 (section "Revisions").
+The runs ``commit``, ``reset_reg`` and ``reset_all`` read the ID, and so do
+``reset_order``, ``clip_counts`` and ``write_ignored`` in the second bench.
+Up to release 1.3.1 the bench expected 0x4346_0208, STATUS bit 2 at 0, and
+0 in ENGINE_BUSY and BLOCKS in a STATUS read at the third or fourth edge
+after a register reset. From release 1.4 on the existing runs changed only
+there: the ID, bit 2 checked against the host's copy (the STATUS read of
+``commit`` after its ignored writes now sees 1), the read at the end of
+``status_edges``, and the added checks in ``commit`` and ``reset_reg``
+described above.
+
+The STATUS reads after a register reset are checked against a prediction
+of the core. Each block start is predicted from the acceptance of its last
+sample set as for the clip counts, ENGINE_BUSY is high from edge S+1 to
+edge S+3091 and BLOCKS counts the block from edge S+2, and a core reset
+clears both at its assertion. A read taken at edge R must show the
+prediction at edge R-2, and within 0.1 ns of a change either value is
+accepted.
 
 The bound module checks that the full-set queue holds exactly one entry per
 full set, that at most two sets are full at once, and that no set becomes
@@ -329,6 +397,43 @@ copy of the bench.
      - ``seq_ready`` high during the core reset, and a set offered during it
        taken, which shifts the stream
 
+Each check of WRITE_IGNORED and of the STATUS reads after a register reset
+was seen to fail on a copy of the patched RTL with one line of the
+register block changed.
+
+.. list-table::
+   :header-rows: 1
+   :widths: 22 40 38
+
+   * - change
+     - failing runs
+     - first failure
+   * - WRITE_IGNORED never set
+     - commit, clip_counts, write_ignored
+     - STATUS read after a write to 0x1F (0x07, 0x00) shows 0
+   * - WRITE_IGNORED never cleared by a STATUS read
+     - commit, clip_counts, write_ignored
+     - second STATUS read shows 1
+   * - WRITE_IGNORED kept through a register reset
+     - reset_reg, write_ignored, status_reg_reset
+     - first STATUS read after the release shows 1
+   * - a write to STATUS does not set it
+     - commit, write_ignored
+     - STATUS read after the write to 0x06 shows 0
+   * - a write to COMMIT sets it
+     - every run
+     - the STATUS read after the first COMMIT shows 1
+   * - every read clears it
+     - commit, clip_counts, write_ignored
+     - STATUS read after a write to 0x1F and reads of other addresses
+       shows 0
+   * - ENGINE_BUSY synchroniser reset with the register side
+     - reset_reg, write_ignored, status_reg_reset
+     - read at the third edge shows ENGINE_BUSY 0 with a block running
+   * - BLOCKS synchronisers reset with the register side
+     - reset_reg, status_edges, write_ignored, status_reg_reset
+     - read at the third edge shows BLOCKS 0
+
 Clip counts
 -----------
 
@@ -422,6 +527,15 @@ reason why none can. Places are given as the check lists them. The clip count
 moved some numbers, so the table also gives the number that each place had in
 release 1.1's draw.
 
+On the RTL of release 1.4 the check makes the same draw under the same
+numbers, with 19 and 112 at lines 183 and 222 of ``cfr_registers.sv``. The
+two benches again catch 28 of 30 and 18 of 20, and the design's own bench 27
+and 18, with the same survivors and the answers below. Mutant 11 inverts the
+first stage of a BLOCKS synchroniser, which release 1.4 leaves without a
+register reset, and ``reset_all`` catches it. No place of the draw falls in
+the logic of WRITE_IGNORED, which the changed lines in the table above
+check instead.
+
 .. list-table::
    :header-rows: 1
    :widths: 8 30 62
diff --git a/tb/cerredo_cfr_tb.sv b/tb/cerredo_cfr_tb.sv
index 48a18de..1cae9e5 100644
--- a/tb/cerredo_cfr_tb.sv
+++ b/tb/cerredo_cfr_tb.sv
@@ -41,7 +41,8 @@ module cerredo_cfr_tb;
   localparam logic [4:0] ADDR_COMMITTED1 = 5'h09;
   localparam logic [4:0] ADDR_COMMITTED2 = 5'h0A;
   localparam logic [4:0] ADDR_COMMITTED_GAIN = 5'h0C;
-  localparam logic [31:0] ID_VALUE = 32'h4346_0208;
+  localparam logic [4:0] ADDR_LAST = 5'h1F;
+  localparam logic [31:0] ID_VALUE = 32'h4346_0308;
   localparam logic [31:0] THRESHOLD_RESET = 32'h0007_FFFF;
   localparam logic [31:0] GAIN_RESET = 32'h0000_0080;
   localparam logic [31:0] THRESHOLD_MASK = 32'h0007_FFFF;
@@ -483,6 +484,15 @@ module cerredo_cfr_tb;
   int reg_ack_cycles = 0;
   bit reg_aborted = 1'b0;
 
+  // WRITE_IGNORED as the host expects it: set by every write it makes to an address with no
+  // writable register, cleared by its STATUS reads and by a register reset
+  bit ignored_expected = 1'b0;
+  logic [4:0] ignored_address_seen = '0;
+
+  function automatic bit ignored_address(input logic [4:0] address);
+    return address == ADDR_ID || address >= ADDR_STATUS;
+  endfunction
+
   always @(negedge clk_reg) begin
     if (!host_busy && host_pending) begin
       reg_req = 1'b1;
@@ -503,6 +513,7 @@ module cerredo_cfr_tb;
 
   // A request launched before a register reset is dropped by it; one launched during the reset waits.
   always @(posedge clk_reg) begin
+    if (rst_reg_n !== 1'b1) ignored_expected = 1'b0;
     if (host_busy) begin
       host_cycles++;
       if (rst_reg_n !== 1'b1 && host_live) begin
@@ -511,6 +522,16 @@ module cerredo_cfr_tb;
         host_done = 1'b1;
       end else if (rst_reg_n === 1'b1 && reg_ack === 1'b1) begin
         host_read_data = reg_rdata;
+        if (host_write && ignored_address(host_address)) begin
+          ignored_expected = 1'b1;
+          ignored_address_seen = host_address;
+        end
+        if (!host_write && host_address == ADDR_STATUS) begin
+          if (reg_rdata[2] !== ignored_expected)
+            fail($sformatf("STATUS shows WRITE_IGNORED %b, expected %b%s", reg_rdata[2], ignored_expected,
+                           ignored_expected ? $sformatf(" after the write to %h", ignored_address_seen) : ""));
+          ignored_expected = 1'b0;
+        end
         reg_aborted = 1'b0;
         host_busy = 1'b0;
         host_done = 1'b1;
@@ -571,12 +592,14 @@ module cerredo_cfr_tb;
   int status_blocks = 0;
   bit status_engine_busy = 1'b0;
   bit status_commit_busy = 1'b0;
+  bit status_write_ignored = 1'b0;
 
   task automatic read_status();
     logic [31:0] data;
     reg_get(ADDR_STATUS, data);
-    if ((data & 32'h0000_FFFC) != 0) fail($sformatf("STATUS has unused bits set: %h", data));
+    if ((data & 32'h0000_FFF8) != 0) fail($sformatf("STATUS has unused bits set: %h", data));
     status_blocks = int'(data[31:16]);
+    status_write_ignored = data[2];
     status_engine_busy = data[1];
     status_commit_busy = data[0];
   endtask
@@ -683,6 +706,10 @@ module cerredo_cfr_tb;
   int clip_change_block [$];
   bit clip_change_seen [$];
 
+  // Predicted block starts and core reset assertions
+  real engine_start_ns [$];
+  real engine_reset_ns [$];
+
   // A short or missing file leaves words with fields above the largest count
   task automatic load_clip_counts();
     for (int b = 0; b < MAX_BLOCKS; b++) clip_words[b] = '1;
@@ -717,6 +744,7 @@ module cerredo_cfr_tb;
       clip_start_ns[block] = core_edge_time(start);
       clip_known = block + 1;
       clip_enter(core_edge_time(start + CLIP_CYCLES), clip_words[block], block);
+      engine_start_ns.push_back(core_edge_time(start));
     end
   end
 
@@ -730,8 +758,43 @@ module cerredo_cfr_tb;
     end
     clip_enter($realtime, '0, -1);
     clip_known = 0;
+    while (engine_start_ns.size() > 0 && engine_start_ns[engine_start_ns.size() - 1] > $realtime)
+      void'(engine_start_ns.pop_back());
+    engine_reset_ns.push_back($realtime);
   end
 
+  // ENGINE_BUSY and BLOCKS as the core holds them, from the starts predicted since the last core reset
+  function automatic void engine_state(input real at_ns, output bit busy, output int blocks);
+    real since;
+    since = -1.0;
+    foreach (engine_reset_ns[i]) if (engine_reset_ns[i] <= at_ns) since = engine_reset_ns[i];
+    busy = 1'b0;
+    blocks = 0;
+    foreach (engine_start_ns[i])
+      if (engine_start_ns[i] > since) begin
+        if (at_ns >= engine_start_ns[i] + core_period_ns && at_ns < engine_start_ns[i] + BUSY_CYCLES * core_period_ns)
+          busy = 1'b1;
+        if (at_ns >= engine_start_ns[i] + 2.0 * core_period_ns) blocks++;
+      end
+  endfunction
+
+  // A STATUS read taken at clk_reg edge R shows the core as it was at edge R-2. Within the clearance
+  // of a change either side is right.
+  function automatic void check_engine_status(input real taken_ns, input string what);
+    real sample_ns;
+    bit busy_before;
+    bit busy_after;
+    int blocks_before;
+    int blocks_after;
+    sample_ns = taken_ns - 2.0 * REG_PERIOD_NS;
+    engine_state(sample_ns - EDGE_CLEARANCE_NS, busy_before, blocks_before);
+    engine_state(sample_ns + EDGE_CLEARANCE_NS, busy_after, blocks_after);
+    if (!(status_engine_busy == busy_before && status_blocks == blocks_before)
+        && !(status_engine_busy == busy_after && status_blocks == blocks_after))
+      fail($sformatf("%s: STATUS read taken at %0.3f ns shows ENGINE_BUSY %b and BLOCKS %0d, expected %b and %0d",
+                     what, taken_ns, status_engine_busy, status_blocks, busy_before, blocks_before));
+  endfunction
+
   // The value held at the sampling edge. Within the clearance of a change either side is right, and
   // from a core reset until three clk_reg edges after it a read may already show 0.
   int clip_reads = 0;
@@ -1031,6 +1094,7 @@ module cerredo_cfr_tb;
     for (int a = 0; a < 32; a++)
       if (!(a >= 1 && a <= 5)) reg_put(5'(a), $urandom);
     check_register_map("after writes to read-only and unused addresses");
+    ignored_write_checks('{THRESHOLD_RESET, THRESHOLD_RESET, THRESHOLD_RESET, GAIN_RESET});
 
     commit_block_settings(0);
     block_values(0, values);
@@ -1254,6 +1318,13 @@ module cerredo_cfr_tb;
     wait (clip_known > 1);
     update_ns = core_edge_time(clip_start[1] + CLIP_CYCLES);
     clip_register_reset(next_reg_edge(update_ns) + 49.5 * REG_PERIOD_NS, "first request after a register reset between updates");
+
+    // STATUS reads at the third to sixth edge after register resets, each after an ignored write
+    for (int round = 0; round < 2; round++) begin
+      reg_put(ADDR_LAST, $urandom);
+      @(negedge clk_reg);
+      status_register_reset(3 + round, CORE_KEPT, 1'b0, 1'b1, "STATUS after a register reset");
+    end
     wait_drained(15000.0);
   endtask
 
@@ -1632,9 +1703,9 @@ module cerredo_cfr_tb;
       free_from = start + BUSY_CYCLES + START_FRAME;
     end
 
-    // A STATUS read waiting when the register side leaves reset reads 0; the next one reads the core
+    // A STATUS read waiting when the register side leaves reset shows the core like any other
     @(negedge clk_reg);
-    pulse_register_reset(ADDR_STATUS, '0, "STATUS read in the first cycle after the register reset");
+    pulse_register_reset(ADDR_STATUS, 32'h0007_0000, "STATUS read in the first cycle after the register reset");
     read_status();
     if (status_blocks != 7) fail($sformatf("second STATUS read after the register reset shows BLOCKS %0d", status_blocks));
     wait_drained(8000.0);
@@ -2023,6 +2094,251 @@ module cerredo_cfr_tb;
     expect_clip_all_seen();
   endtask
 
+  // STATUS after a register reset
+  // A register reset of minimum length from this falling edge of clk_reg. Two STATUS reads follow
+  // the release, taken at the given edge and two edges later, and each must show the core as at
+  // edge R-2. The core reset may come with the register reset or in the cycle after the first edge
+  // of the release, so that the first read samples the core before it and the second after it.
+  localparam int CORE_KEPT = 0;
+  localparam int CORE_WITH = 1;
+  localparam int CORE_AFTER = 2;
+
+  task automatic status_register_reset(input int first_edge, input int core_mode, input bit with_dac,
+                                       input bit expect_busy, input string what);
+    real release_ns;
+    real taken_ns;
+    int edge_index;
+    rst_reg_n = 1'b0;
+    release_ns = 1.0e9;
+    if (with_dac) begin
+      rst_dac_n = 1'b0;
+      resync_pending = 1'b1;
+    end
+    fork
+      begin
+        repeat (RESET_CYCLES) @(posedge clk_reg);
+        @(negedge clk_reg);
+        rst_reg_n = 1'b1;
+        release_ns = $realtime;
+      end
+      if (with_dac) begin
+        repeat (RESET_CYCLES) @(posedge clk_dac);
+        @(negedge clk_dac);
+        rst_dac_n = 1'b1;
+      end
+      if (core_mode != CORE_KEPT) begin
+        if (core_mode == CORE_AFTER) begin
+          wait (rst_reg_n === 1'b1);
+          @(posedge clk_reg);
+        end
+        @(negedge clk_core);
+        rst_core_n = 1'b0;
+        seq_enable = 1'b0;
+        repeat (RESET_CYCLES) @(posedge clk_core);
+        @(negedge clk_core);
+        rst_core_n = 1'b1;
+      end
+      begin
+        // A request made during the reset waits for the third edge, one made after it is taken at once
+        if (first_edge == 3) begin
+          repeat (RESET_CYCLES - 2) @(posedge clk_reg);
+        end else begin
+          wait (rst_reg_n === 1'b1);
+          repeat (first_edge - 1) @(posedge clk_reg);
+        end
+        for (int read = 0; read < 2; read++) begin
+          read_status();
+          taken_ns = $realtime - REG_PERIOD_NS;
+          edge_index = int'($floor((taken_ns - release_ns) / REG_PERIOD_NS + 0.5));
+          if (reg_aborted || edge_index != first_edge + 2 * read) begin
+            fail($sformatf("%s: STATUS read taken at edge %0d after the release, not %0d", what, edge_index,
+                           first_edge + 2 * read));
+            continue;
+          end
+          check_engine_status(taken_ns, $sformatf("%s, read at edge %0d", what, edge_index));
+          if (read == 0 && expect_busy && !status_engine_busy)
+            fail($sformatf("%s: no block in the engine at the first read", what));
+          if (edge_index <= 4 && status_commit_busy)
+            fail($sformatf("%s: STATUS read at edge %0d shows COMMIT_BUSY 1", what, edge_index));
+          if (edge_index > 4 && core_mode == CORE_WITH && !status_commit_busy)
+            fail($sformatf("%s: STATUS read at edge %0d does not show the core's request for settings", what, edge_index));
+          if (status_write_ignored) fail($sformatf("%s: WRITE_IGNORED not cleared by the register reset", what));
+        end
+      end
+    join
+  endtask
+
+  // After a core reset: the settings again, and a new stream with a block in the engine
+  task automatic restart_stream(input int blocks);
+    wait_commit_done(2000.0);
+    begin_case("workload", blocks);
+    load_clip_counts();
+    start_stream(0);
+    wait_blocks_started(1);
+  endtask
+
+  task automatic run_status_reg_reset();
+    time_limit_ns = 25000.0;
+    power_up();
+    begin_case("workload", 3);
+    require_constant_settings();
+    load_clip_counts();
+    start_stream(0);
+    wait_blocks_started(1);
+
+    // Register side alone and with the DAC side, while blocks run
+    for (int round = 0; round < 4; round++) begin
+      reg_put(ADDR_LAST, $urandom);
+      @(negedge clk_reg);
+      status_register_reset(3 + round % 2, CORE_KEPT, round >= 2, 1'b1,
+                            round >= 2 ? "register and DAC resets" : "register reset");
+    end
+
+    // Core reset in the cycle after the first edge of the release
+    reg_put(ADDR_ID, $urandom);
+    @(negedge clk_reg);
+    status_register_reset(3, CORE_AFTER, 1'b0, 1'b1, "core reset after the register reset");
+    restart_stream(2);
+
+    // Core reset with the register reset, then all three
+    reg_put(ADDR_STATUS, $urandom);
+    @(negedge clk_reg);
+    status_register_reset(3, CORE_WITH, 1'b0, 1'b0, "register and core resets");
+    restart_stream(2);
+    reg_put(ADDR_CLIP_COUNT, $urandom);
+    @(negedge clk_reg);
+    status_register_reset(4, CORE_WITH, 1'b1, 1'b0, "all three resets");
+
+    // The data path must still run exactly
+    restart_stream(1);
+    wait_drained(8000.0);
+  endtask
+
+  // Ignored writes
+  // Each address written once, with the given settings for THRESHOLD1 to GAIN, then the meetings of
+  // ignored writes with COMMIT, with reads of other addresses and with a clearing STATUS read
+  task automatic ignored_write_checks(input logic [31:0] values [4]);
+    logic [31:0] data;
+    read_status();
+    for (int a = 0; a < 32; a++) begin
+      if (a >= ADDR_THRESHOLD1 && a <= ADDR_GAIN) reg_put(5'(a), values[a - 1] | ($urandom & ~field_mask(a - 1)));
+      else reg_put(5'(a), $urandom);
+      if (reg_ack_cycles != 2) fail($sformatf("write to %h acknowledged after %0d cycles, not 2", a, reg_ack_cycles));
+      read_status();
+      if (status_write_ignored != ignored_address(5'(a)))
+        fail($sformatf("STATUS read after a write to %h shows WRITE_IGNORED %b", a, status_write_ignored));
+      read_status();
+      if (status_write_ignored) fail($sformatf("second STATUS read after a write to %h shows WRITE_IGNORED 1", a));
+    end
+    wait_commit_done(2000.0);
+
+    // Settings writes and COMMITs, some waiting for a delivery, neither set nor clear it
+    reg_put(ADDR_COMMITTED_GAIN, $urandom);
+    write_pending(values);
+    reg_put(ADDR_COMMIT, $urandom);
+    reg_put(ADDR_COMMIT, $urandom);
+    if (reg_ack_cycles < 3) fail($sformatf("COMMIT during a delivery acknowledged after %0d cycles", reg_ack_cycles));
+    read_status();
+    if (!status_write_ignored) fail("WRITE_IGNORED lost over settings writes and COMMITs");
+    reg_put(ADDR_COMMIT, $urandom);
+    reg_put(ADDR_COMMIT, $urandom);
+    if (reg_ack_cycles < 3) fail($sformatf("COMMIT during a delivery acknowledged after %0d cycles", reg_ack_cycles));
+    read_status();
+    if (status_write_ignored) fail("a COMMIT that waited for a delivery set WRITE_IGNORED");
+    wait_commit_done(2000.0);
+
+    // Reads of every other address leave it
+    reg_put(ADDR_LAST, $urandom);
+    for (int a = 0; a < 32; a++)
+      if (5'(a) != ADDR_STATUS) reg_get(5'(a), data);
+    read_status();
+    if (!status_write_ignored) fail("WRITE_IGNORED cleared by reads of other addresses");
+
+    // Set again by a write in the request right after the clearing read
+    reg_put(ADDR_ID, $urandom);
+    read_status();
+    reg_put(ADDR_CLIP_COUNT, $urandom);
+    if (reg_ack_cycles != 2) fail("write after a STATUS read not taken at once");
+    read_status();
+    if (!status_write_ignored) fail("write ignored right after a clearing STATUS read did not set WRITE_IGNORED");
+    read_status();
+    if (status_write_ignored) fail("WRITE_IGNORED not cleared by a STATUS read");
+  endtask
+
+  task automatic run_write_ignored();
+    logic [31:0] values [4];
+    real start_ns;
+    time_limit_ns = 25000.0;
+    power_up();
+    begin_case("workload", 2);
+    require_constant_settings();
+    block_values(0, values);
+    start_stream(0);
+    ignored_write_checks(values);
+    wait_drained(10000.0);
+
+    // Kept through a DAC reset and a core reset
+    reg_put(5'h08, $urandom);
+    @(negedge clk_dac);
+    rst_dac_n = 1'b0;
+    repeat (RESET_CYCLES) @(posedge clk_dac);
+    @(negedge clk_dac);
+    rst_dac_n = 1'b1;
+    read_status();
+    if (!status_write_ignored) fail("WRITE_IGNORED cleared by a DAC reset");
+
+    reg_put(5'h0D, $urandom);
+    @(negedge clk_core);
+    rst_core_n = 1'b0;
+    seq_enable = 1'b0;
+    repeat (RESET_CYCLES) @(posedge clk_core);
+    @(negedge clk_core);
+    rst_core_n = 1'b1;
+    start_ns = $realtime;
+    while (seq_ready !== 1'b1 && $realtime - start_ns < 2000.0) @(posedge clk_core);
+    if (seq_ready !== 1'b1) fail("seq_ready did not rise after the core reset");
+    read_status();
+    if (!status_write_ignored) fail("WRITE_IGNORED cleared by a core reset");
+
+    // Register resets with a block in the engine: right after an ignored write, during one, and
+    // with one waiting for the release
+    begin_case("workload", 1);
+    load_clip_counts();
+    start_stream(0);
+    wait_blocks_started(1);
+    reg_put(ADDR_STATUS, $urandom);
+    @(negedge clk_reg);
+    pulse_register_reset(ADDR_ID, ID_VALUE, "first request after a register reset");
+    read_status();
+    if (status_write_ignored) fail("WRITE_IGNORED kept through a register reset");
+
+    fork
+      reg_put(ADDR_CLIP_COUNT, $urandom);
+      begin
+        @(posedge clk_reg iff (reg_req === 1'b1 && reg_ack === 1'b0));
+        @(negedge clk_reg);
+        status_register_reset(3, CORE_KEPT, 1'b0, 1'b1, "register reset during an ignored write");
+      end
+    join
+
+    @(negedge clk_reg);
+    rst_reg_n = 1'b0;
+    fork
+      begin
+        repeat (RESET_CYCLES) @(posedge clk_reg);
+        @(negedge clk_reg);
+        rst_reg_n = 1'b1;
+      end
+      begin
+        repeat (RESET_CYCLES - 2) @(posedge clk_reg);
+        reg_put(ADDR_COMMITTED1, $urandom);
+      end
+    join
+    read_status();
+    if (!status_write_ignored) fail("write ignored right after a register reset did not set WRITE_IGNORED");
+    wait_drained(6000.0);
+  endtask
+
   initial begin
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("cases=%s", cases_dir));
@@ -2050,6 +2366,8 @@ module cerredo_cfr_tb;
       "clip_edges": run_clip_edges();
       "clip_reset_core": run_clip_reset_core();
       "clip_reset_reg": run_clip_reset_reg();
+      "write_ignored": run_write_ignored();
+      "status_reg_reset": run_status_reg_reset();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
