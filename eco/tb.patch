diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst	2026-12-23 23:12:23.435794425 +0000
+++ b/tb/README.rst	2026-12-23 23:22:07.593512892 +0000
@@ -28,6 +28,9 @@
        for the engine come from different points of the frame. Block
        markers must still arrive 3072 ``clk_core`` cycles apart, within one
        ``clk_dac`` cycle, and the run prints ``FIGURE composite_msps``.
+       CLIP_COUNT is read back to back throughout, with a write to it every
+       16 reads, and each read must show the counts that the clip count
+       rules below give. Every block's counts must be read at least once.
    * - stalls
      - stalls
      - Random gaps in ``seq_valid`` and random credit delays, with stretches
@@ -47,6 +50,11 @@
        be a prefix of the workload stream and words after it the reset_after
        stream. COMMIT_BUSY must read 1 during the new delivery, both copies are
        kept, and credits returned during the reset must be counted.
+       CLIP_COUNT is read between the other requests before the reset and
+       after the delivery, and once in the STATUS reads across the reset, at
+       the fourth ``clk_reg`` edge after the reset's first ``clk_core``
+       edge, where it must read 0. It must stay 0 until the first
+       reset_after block has its counts held.
    * - reset_dac
      - first 4 blocks of workload
      - A DAC reset in the middle of block 1. The next word must open block 2,
@@ -58,7 +66,11 @@
      - gap
      - Register resets in the middle of a write and of a delivery, each with a
        request waiting for the first cycle after the release. The registers
-       read their reset values and the core keeps its settings.
+       read their reset values and the core keeps its settings. Two more
+       register resets have a CLIP_COUNT read waiting, one over the update
+       of block 0 and one between the updates of blocks 1 and 2. The read
+       must be taken at the third edge after the release and show block 0's
+       counts and block 1's counts, kept through the reset.
    * - reset_all
      - gap
      - All three resets at once at their minimum lengths, from the
@@ -75,7 +87,9 @@
        lane 0 equals the restored run maximum, which must not make a peak.
        A last block has only band 1, whose largest composite value lies two
        above a rounding step and clips with an error of 0, so the block
-       must come out unchanged.
+       must come out unchanged. CLIP_COUNT is read as in workload, between
+       the settings requests, which checks the counts of the seam runs that
+       clip_joined lists and the step block's one peak in passes 1 and 3.
    * - gap
      - gap
      - One block and then no input. The block must drain by itself, and the
@@ -84,7 +98,12 @@
        second block, with its last sample set two cycles later in the frame,
        must show the same latency within one ``clk_dac`` cycle. So must the
        third, which starts while credits are withheld from the second, so
-       that its result goes to another set.
+       that its result goes to another set. The starts of the second and
+       third blocks are placed, with their last sample sets at the same
+       points of the frame, so that a CLIP_COUNT read samples the core in
+       the ``clk_core`` cycle after edge S+3088 of the second block (its
+       counts must show) and in the cycle before that edge of the third
+       (still the second's).
    * - deadlock
      - stalls
      - Credits are withheld until every buffer set is taken and the engine
@@ -130,6 +149,40 @@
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
+       edge samples the core in the cycle before edge S+3088 (the old counts
+       must show) and in the cycle after it (the new ones). The back-to-back
+       reads of the two rounds fall on opposite edges, so together they
+       sample every ``clk_reg`` cycle around the update.
+   * - clip_reset_core
+     - first 2 blocks of workload, nine times
+     - A core reset of 8 cycles at 15 and 1 edges before edge S+3088 of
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
@@ -166,6 +219,13 @@
      - dac_reset_edges
    * - the resets released in any order
      - reset_order, reset_all
+   * - a CLIP_COUNT read while a block's counts are updated
+     - gap, clip_edges, and every read of workload, seampeak and the other
+       clip runs
+   * - a CLIP_COUNT read during or right after a core reset
+     - reset_core, clip_reset_core
+   * - a CLIP_COUNT read right after a register reset
+     - reset_reg, clip_reset_reg
 
 The sign-off command builds the bench with the RTL files named in
 ``design.json`` and runs each of its bench entries from the project root,
@@ -174,14 +234,19 @@
 design's own bench may not reach inside the design, so the assertions of
 ``tb/cerredo_cfr_checks.sv`` are bound in by a second bench of the same top,
 listed under ``[[extra_bench]]`` in ``signoff/cerredo_cfr.toml``. It repeats
-the twelve runs and adds the last four. The sign-off runs it for coverage and
+the twelve runs and adds the last four. The five clip runs of release 1.2 go
+in the second bench of the ECO's sign-off configuration for the same reason,
+and workload, reset_core, reset_reg, seampeak and gap check the clip counts
+in the design's own bench. The sign-off runs it for coverage and
 mutants, which need every run to pass, but not in its bench check and not at
 a release. To run one by hand, compile ``tb/cerredo_cfr_tb.sv`` and
 ``tb/cerredo_cfr_checks.sv`` with those files and the kit-cell models in
 ``tb/models`` in the simulator, with ``cerredo_cfr_tb`` as the top and timing
 enabled, and start it from the project root with the plusargs of one entry,
 for example ``+test=reset_dac +period_ns=0.666``. ``+seed=N`` changes the
-random stalls and ``+cases=DIR`` reads the vectors from another folder. The
+random stalls. The vectors are read from ``build/eco/src/tests/cases``, where
+``make eco-src`` writes them with the clip counts, and ``+cases=DIR`` reads
+them from another folder. The
 small bench ``tb/xcheck_tb.sv`` (top ``cerredo_cfr_xcheck_tb``) is run the
 same way in the simulator's four-state mode. It needs no vectors and stops
 with an error if ``seq_ready``, ``dac_valid``, ``dac_block``, ``reg_ack`` or
@@ -257,6 +322,82 @@
      - ``seq_ready`` high during the core reset, and a set offered during it
        taken, which shifts the stream
 
+Clip counts
+-----------
+
+The clip runs, workload and seampeak check every read of CLIP_COUNT, not
+only the last of a block.
+The model writes the counts of each block to ``clip_count.hex`` in the
+case's folder, as the register shows them. The bench predicts each block's
+start from the edge that accepts its last sample set, with the rules of the
+interface document (section "Status timing"), and from it the edge S+3088 at
+which the core holds the block's counts. A read taken at edge R must show the
+counts held at edge R-3. Within 0.1 ns of a change either value is accepted.
+A core reset holds 0 from its assertion and cancels the updates still to
+come, and a read taken at the first three ``clk_reg`` edges after the
+assertion may show 0 as well. The runs only hold while the drain keeps up,
+because a block whose result finds no free set starts later than predicted.
+Light credit delays, as in seampeak and reset_reg, leave a set free in time.
+The register host makes these reads in the background. A read waits for a
+request in progress, and a waiting read goes ahead of the next request, so
+a STATUS poll and the reads alternate.
+
+The model does not know the step block that seampeak appends. Its counts
+(PEAKS1 1, PEAKS3 1) were taken from the model with the block appended to
+the case, and they are a constant of the bench.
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
+     - counts held at S+3087 or S+3089
+     - the placed read in the cycle after, or before, S+3088 shows the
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
+   * - gap
+     - counts held at S+3087 (bench with ``CLIP_CYCLES`` 3087)
+     - the read in the cycle after S+3088 of the second block shows the
+       first block's counts
+   * - gap
+     - counts held at S+3089 (bench with ``CLIP_CYCLES`` 3089)
+     - the read in the cycle before S+3088 of the third block shows its
+       own counts
+   * - workload, seampeak
+     - PEAKS1 of workload block 3 one higher, seampeak block 5 set to 1
+     - every read of that block
+   * - gap, reset_reg
+     - PEAKS3 of gap block 1 one higher
+     - the placed reads of gap and the read after the second register
+       reset of reset_reg
+   * - reset_core
+     - PEAKS1 of reset_after block 0 one higher
+     - every read of that block after the reset
+   * - reset_core
+     - core valid level not cleared by the core reset (RTL)
+     - the read at the fourth edge after the reset, and every read until the
+       first block after it, shows the old counts
+   * - reset_reg
+     - clip count synchronisers reset with the register side (RTL)
+     - the reads waiting through the register resets show 0
+
 Mutants
 -------
 
diff -ruN a/tb/cerredo_cfr_tb.sv b/tb/cerredo_cfr_tb.sv
--- a/tb/cerredo_cfr_tb.sv	2026-12-23 23:12:23.435883382 +0000
+++ b/tb/cerredo_cfr_tb.sv	2026-12-23 23:17:57.957165575 +0000
@@ -17,6 +17,7 @@
   localparam int START_FRAME = 4;
   localparam int START_DELAY = 8;
   localparam int BUSY_CYCLES = 3092;
+  localparam real EDGE_CLEARANCE_NS = 0.1;
 
   // Words of a block still to come when the next block's drain can begin: eight FIFO places and
   // the output register
@@ -40,7 +41,7 @@
   localparam logic [4:0] ADDR_COMMITTED1 = 5'h09;
   localparam logic [4:0] ADDR_COMMITTED2 = 5'h0A;
   localparam logic [4:0] ADDR_COMMITTED_GAIN = 5'h0C;
-  localparam logic [31:0] ID_VALUE = 32'h4346_0008;
+  localparam logic [31:0] ID_VALUE = 32'h4346_0108;
   localparam logic [31:0] THRESHOLD_RESET = 32'h0007_FFFF;
   localparam logic [31:0] GAIN_RESET = 32'h0000_0080;
   localparam logic [31:0] THRESHOLD_MASK = 32'h0007_FFFF;
@@ -49,7 +50,7 @@
 
   // Run options
   string test_name = "workload";
-  string cases_dir = "tests/cases";
+  string cases_dir = "build/eco/src/tests/cases";
   int unsigned seed = 1;
   real core_period_ns = 0.666;
   real time_limit_ns = 60000.0;
@@ -524,8 +525,23 @@
     end
   end
 
+  // The clip count reads run in the background. They wait for a request in progress, and a waiting
+  // read goes ahead of the next one, so that neither side starves the other.
+  int host_claims = 0;
+  bit clip_waiting = 1'b0;
+  bit clip_request_out = 1'b0;
+
   task automatic reg_access(input logic write, input logic [4:0] address, input logic [31:0] data,
                             output logic [31:0] read_data);
+    wait (!clip_waiting);
+    host_claims++;
+    wait (!clip_request_out);
+    host_request(write, address, data, read_data);
+    host_claims--;
+  endtask
+
+  task automatic host_request(input logic write, input logic [4:0] address, input logic [31:0] data,
+                              output logic [31:0] read_data);
     host_write = write;
     host_address = address;
     host_data = data;
@@ -646,6 +662,287 @@
     if (status_engine_busy) fail("ENGINE_BUSY set before any input");
   endtask
 
+  // Clip counts
+  // The core holds a block's counts from edge S+3088 on, and a CLIP_COUNT read taken at clk_reg edge R
+  // returns what the core held at edge R-3. The bench predicts each block's start from the edge that
+  // accepts its last sample set, so every read can be checked against one value.
+  localparam logic [4:0] ADDR_CLIP_COUNT = 5'h07;
+  localparam int CLIP_CYCLES = 3088;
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
+  task automatic clip_access(input logic write, input logic [31:0] data, output logic [31:0] read_data);
+    clip_waiting = 1'b1;
+    wait (host_claims == 0);
+    clip_waiting = 1'b0;
+    clip_request_out = 1'b1;
+    host_request(write, ADDR_CLIP_COUNT, data, read_data);
+    clip_request_out = 1'b0;
+  endtask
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
+      if (clip_writes && clip_reads % 16 == 5) clip_access(1'b1, $urandom, data);
+      clip_access(1'b0, '0, data);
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
+  task automatic read_clip_count(input string what);
+    logic [31:0] data;
+    real taken_ns;
+    reg_get(ADDR_CLIP_COUNT, data);
+    taken_ns = $realtime - REG_PERIOD_NS;
+    if (!reg_aborted) clip_check(data, taken_ns - CLIP_READ_EDGES * REG_PERIOD_NS, taken_ns, what);
+  endtask
+
+  // The request goes out at the falling edge 25 ns after the sampling edge and is taken at the next
+  // rising edge, three edges after the sampling one
+  task automatic expect_clip_at(input real sample_ns, input logic [31:0] expected, input string what);
+    logic [31:0] data;
+    if ($realtime > sample_ns + 1.5 * REG_PERIOD_NS) begin
+      fail($sformatf("%s: the bench came too late for the placed CLIP_COUNT read", what));
+      return;
+    end
+    #(sample_ns + 1.6 * REG_PERIOD_NS - $realtime);
+    if (host_busy) fail($sformatf("%s: the register host is busy", what));
+    reg_get(ADDR_CLIP_COUNT, data);
+    if (reg_ack_cycles != 2) fail($sformatf("%s: CLIP_COUNT read acknowledged after %0d cycles, not 2", what, reg_ack_cycles));
+    if (data !== expected) fail($sformatf("%s: CLIP_COUNT reads %h, expected %h", what, data, expected));
+  endtask
+
+  // One CLIP_COUNT read in a STATUS poll, placed by the caller on a clk_reg edge that the poll takes
+  real clip_probe_ns = -1.0;
+
+  task automatic clip_probe(input string what);
+    logic [31:0] data;
+    real taken_ns;
+    reg_get(ADDR_CLIP_COUNT, data);
+    taken_ns = $realtime - REG_PERIOD_NS;
+    if (taken_ns > clip_probe_ns + 0.01 || taken_ns < clip_probe_ns - 0.01)
+      fail($sformatf("%s: CLIP_COUNT read taken at %0.3f ns instead of %0.3f ns", what, taken_ns, clip_probe_ns));
+    else clip_check(data, taken_ns - CLIP_READ_EDGES * REG_PERIOD_NS, taken_ns, what);
+    clip_probe_ns = -1.0;
+  endtask
+
+  // A register reset of minimum length from the falling edge of clk_reg at assert_ns, with a CLIP_COUNT
+  // read waiting for the release. It must be taken at the third edge after the release.
+  task automatic clip_register_reset(input real assert_ns, input string what);
+    logic [31:0] data;
+    real release_ns;
+    real taken_ns;
+    if ($realtime > assert_ns) begin
+      fail($sformatf("%s: the bench came too late for the register reset", what));
+      return;
+    end
+    #(assert_ns - $realtime);
+    rst_reg_n = 1'b0;
+    fork
+      begin
+        repeat (RESET_CYCLES) @(posedge clk_reg);
+        @(negedge clk_reg);
+        rst_reg_n = 1'b1;
+        release_ns = $realtime;
+      end
+      begin
+        repeat (RESET_CYCLES - 2) @(posedge clk_reg);
+        reg_get(ADDR_CLIP_COUNT, data);
+      end
+    join
+    taken_ns = $realtime - REG_PERIOD_NS;
+    if (reg_aborted) fail($sformatf("%s: the CLIP_COUNT read got no acknowledge", what));
+    else if (taken_ns > release_ns + 2.5 * REG_PERIOD_NS + 0.01 || taken_ns < release_ns + 2.5 * REG_PERIOD_NS - 0.01)
+      fail($sformatf("%s: the CLIP_COUNT read was taken %0.1f ns after the release", what, taken_ns - release_ns));
+    else clip_check(data, taken_ns - CLIP_READ_EDGES * REG_PERIOD_NS, taken_ns, what);
+  endtask
+
+  // A start placed as placed_start gives, with the block's last sample set accepted at the given phase
+  // of the clk_core edges, up to three edges before the earliest acceptance
+  function automatic longint place_at_phase(input int block, input longint min_start, input int phase,
+                                            input longint offset, output real sample_ns);
+    longint start;
+    longint accept;
+    start = placed_start(min_start, offset, sample_ns);
+    accept = start - START_DELAY;
+    while (accept % START_FRAME != longint'(phase)) accept--;
+    last_set_cycle[block] = accept;
+    return start;
+  endfunction
+
+  task automatic check_placed_phase(input int block, input longint start);
+    if (block_accepted_cycle[block] != last_set_cycle[block])
+      fail($sformatf("block %0d: last sample set accepted at edge %0d instead of %0d", block,
+                     block_accepted_cycle[block], last_set_cycle[block]));
+    if (clip_start[block] != start) fail($sformatf("block %0d: predicted start %0d, placed %0d", block, clip_start[block], start));
+  endtask
+
   // Runs
   task automatic run_workload();
     real interval;
@@ -653,12 +950,17 @@
     time_limit_ns = 30000.0;
     power_up();
     begin_case("workload", 0);
+    load_clip_counts();
     for (int b = 0; b < feed_blocks; b++) last_set_hold[b] = b % 3;
+    clip_writes = 1'b1;
+    start_clip_monitor();
     start_stream(0);
     fork
       follow_settings();
     join_none
     wait_drained(25000.0);
+    stop_clip_monitor();
+    expect_clip_all_seen();
     if (feed_blocks < 5) begin
       fail("workload case too short for a throughput figure");
       return;
@@ -768,7 +1070,7 @@
       fail($sformatf("STATUS after the case: %0d blocks, engine %b, commit %b", status_blocks, status_engine_busy, status_commit_busy));
     reg_expect(ADDR_COMMIT, '0, "COMMIT read");
     for (int a = 7; a < 32; a++)
-      if (a < 9 || a > 12) reg_expect(5'(a), '0, "unused address");
+      if (a != 7 && (a < 9 || a > 12)) reg_expect(5'(a), '0, "unused address");
   endtask
 
   // Static, because background processes wait on them
@@ -786,6 +1088,8 @@
     $readmemh({cases_dir, "/reset_after/settings.hex"}, spare_settings);
     begin_case("workload", 0);
     require_constant_settings();
+    load_clip_counts();
+    start_clip_monitor();
     start_stream(0);
 
     // Settings of the stream that follows the reset, committed while block 2 runs. Credits are
@@ -799,22 +1103,32 @@
     if (status_blocks != 3) fail("block 3 started before the reset");
     stale_threshold = (values[0] ^ 32'h0001_2345) & THRESHOLD_MASK;
     reg_put(ADDR_THRESHOLD1, stale_threshold);
+    stop_clip_monitor();
 
-    // STATUS is read back to back across the reset
+    // STATUS is read back to back across the reset. The reset follows an edge that takes one of the
+    // reads, so the poll also takes the fourth clk_reg edge after the reset's first clk_core edge, for
+    // a CLIP_COUNT read that must show 0.
     polling = 1'b1;
     poll_done = 1'b0;
     busy_seen = 1'b0;
     reset_ns = 1.0e9;
+    clip_probe_ns = -1.0;
     fork
       begin
         while (polling) begin
-          read_status();
-          if (status_commit_busy && $realtime > reset_ns + REG_PERIOD_NS) busy_seen = 1'b1;
+          if (clip_probe_ns > 0.0 && $realtime + REG_PERIOD_NS > clip_probe_ns - 1.0) begin
+            clip_probe("CLIP_COUNT at the fourth clk_reg edge after the core reset");
+          end else begin
+            read_status();
+            if (status_commit_busy && $realtime > reset_ns + REG_PERIOD_NS) busy_seen = 1'b1;
+          end
         end
         poll_done = 1'b1;
       end
     join_none
 
+    @(posedge clk_reg iff (reg_req === 1'b1 && reg_ack === 1'b0));
+    clip_probe_ns = $realtime + 4.0 * REG_PERIOD_NS;
     @(negedge clk_core);
     rst_core_n = 1'b0;
     reset_ns = $realtime;
@@ -827,6 +1141,7 @@
     // The reset_after stream starts with seq_valid high in the first cycle after the release
     @(negedge clk_core);
     load_case("reset_after", 0);
+    load_clip_counts();
     start_scoreboard();
     open_stream(0);
     rst_core_n = 1'b1;
@@ -838,16 +1153,22 @@
     polling = 1'b0;
     wait (poll_done);
     if (!busy_seen) fail("COMMIT_BUSY never read 1 while the settings were delivered again");
+    if (clip_probe_ns > 0.0) fail("no CLIP_COUNT read at the fourth clk_reg edge after the core reset");
     read_status();
     if (status_blocks != 0) fail($sformatf("BLOCKS reads %0d after the core reset", status_blocks));
     reg_expect(ADDR_THRESHOLD1, stale_threshold, "pending THRESHOLD1 kept through the core reset");
     expect_copies(values, 1'b1, "committed copy kept through the core reset");
     require_constant_settings();
 
+    // CLIP_COUNT reads 0 until the first block after the reset has its counts held
+    start_clip_monitor();
+
     // Credits returned during the reset must have been counted
     wait (expected_next >= 100);
     audit_credits();
     wait_drained(15000.0);
+    stop_clip_monitor();
+    expect_clip_all_seen();
   endtask
 
   task automatic run_reset_dac();
@@ -889,10 +1210,12 @@
 
   task automatic run_reset_reg();
     logic [31:0] values [4];
+    real update_ns;
     time_limit_ns = 20000.0;
     power_up();
     begin_case("gap", 0);
     require_constant_settings();
+    load_clip_counts();
     start_stream(10);
     credit_percent = 80;
     wait_blocks_started(1);
@@ -923,6 +1246,14 @@
     reg_expect(ADDR_THRESHOLD3, 32'h0004_0001, "pending write after the register reset");
     read_status();
     if (status_blocks < 1) fail("BLOCKS was cleared by the register reset");
+
+    // Resets with a CLIP_COUNT read waiting: one over the update of block 0, whose counts must show at
+    // once, and one between the updates of blocks 1 and 2, which must keep block 1's
+    update_ns = core_edge_time(clip_start[0] + CLIP_CYCLES);
+    clip_register_reset(next_reg_edge(update_ns) - 4.5 * REG_PERIOD_NS, "first request after a register reset over an update");
+    wait (clip_known > 1);
+    update_ns = core_edge_time(clip_start[1] + CLIP_CYCLES);
+    clip_register_reset(next_reg_edge(update_ns) + 49.5 * REG_PERIOD_NS, "first request after a register reset between updates");
     wait_drained(15000.0);
   endtask
 
@@ -989,6 +1320,9 @@
   localparam logic [31:0] STEP_GAIN = 32'h0000_00FF;
   localparam logic [2:0][31:0] STEP_SAMPLES = {32'h0002_0005, 32'hFFFD_0002, 32'h5F60_DDA0};
 
+  // Its clip counts, from the reference model: the one peak, in pass 1 and in pass 3
+  localparam logic [31:0] STEP_CLIP_COUNT = 32'h0001_0001;
+
   task automatic append_step_block();
     int block;
     int first;
@@ -1001,6 +1335,7 @@
     for (int i = 0; i < 3; i++) input_sets[block * BLOCK_SETS + STEP_POSITION + i][63:32] = STEP_SAMPLES[i];
     for (int r = 0; r < 3; r++) case_settings[4 * block + r] = STEP_THRESHOLD;
     case_settings[4 * block + 3] = STEP_GAIN;
+    clip_words[block] = STEP_CLIP_COUNT;
 
     // The output is the input 12 positions late, and its first 12 come from the case's closing zero block
     first = block * BLOCK_SETS - 12;
@@ -1011,17 +1346,23 @@
     expected_total = feed_blocks * BLOCK_WORDS;
   endtask
 
-  task automatic run_plain(input string name, input bit step_block);
+  task automatic run_plain(input string name, input bit step_block, input bit clip_reads);
     time_limit_ns = 30000.0;
     power_up();
     begin_case(name, 0);
+    if (clip_reads) load_clip_counts();
     if (step_block) append_step_block();
     credit_percent = 80;
+    if (clip_reads) start_clip_monitor();
     start_stream(10);
     fork
       follow_settings();
     join_none
     wait_drained(25000.0);
+    if (clip_reads) begin
+      stop_clip_monitor();
+      expect_clip_all_seen();
+    end
   endtask
 
   task automatic run_gap();
@@ -1030,10 +1371,19 @@
     real third_latency;
     real minimum;
     real start_ns;
+    longint start;
+    longint min_start;
+    real sample_ns;
     time_limit_ns = 20000.0;
     power_up();
     begin_case("gap", 0);
     if (feed_blocks < 3) fail("gap case needs three blocks");
+    load_clip_counts();
+    for (int b = 1; b < 3; b++)
+      if (clip_words[b][15:0] == clip_words[b - 1][15:0] || clip_words[b][31:16] == clip_words[b - 1][31:16]) begin
+        fail($sformatf("case gap: block %0d must differ from the block before in both counts", b));
+        finish_run();
+      end
     start_stream(0);
     seq_count = BLOCK_SETS;
 
@@ -1052,14 +1402,19 @@
     #500;
     read_status();
     if (status_blocks != 1 || status_engine_busy) fail("engine not idle after the only block");
+    read_clip_count("CLIP_COUNT after the only block");
 
     // Same latency for the next block after the idle time, with its last sample set two cycles
-    // later in the frame
+    // later in the frame. Its start is placed so that a clk_reg edge falls in the clk_core cycle
+    // after its edge S+3088, where a CLIP_COUNT read must show its counts.
     if (settings_change(1)) commit_block_settings(1);
     @(negedge clk_core);
-    last_set_phase = int'((block_accepted_cycle[0] + 2) % 4);
+    min_start = core_cycles + BLOCK_SETS + 64 + START_FRAME;
+    start = place_at_phase(1, min_start, int'((block_accepted_cycle[0] + 2) % 4), CLIP_CYCLES + 1, sample_ns);
     seq_count = 2 * BLOCK_SETS;
     start_ns = $realtime;
+    expect_clip_at(sample_ns, clip_words[1], "sampling edge in the clk_core cycle after S+3088 of block 1");
+    check_placed_phase(1, start);
     while (block_arrival_ns[1] == 0.0 && $realtime - start_ns < 2.0 * BLOCK_LATENCY_MAX_NS) @(posedge clk_dac);
     second_latency = block_arrival_ns[1] - block_accepted_ns[1];
     if (second_latency - latency > DAC_PERIOD_NS + 0.01 || latency - second_latency > DAC_PERIOD_NS + 0.01)
@@ -1067,14 +1422,19 @@
 
     // The third block starts at once while the second still drains, so it takes another set for
     // its result. Its last sample set comes at the first block's point of the frame, two cycles
-    // from the second block's, so that the two holds differ.
+    // from the second block's, so that the two holds differ. A clk_reg edge falls in the clk_core
+    // cycle before its edge S+3088, where the second block's counts must still show.
     credit_hold = 1'b1;
     if (settings_change(2)) commit_block_settings(2);
     @(negedge clk_core);
-    last_set_phase = int'(block_accepted_cycle[0] % 4);
+    min_start = core_cycles + BLOCK_SETS + 64 + START_FRAME;
+    if (min_start < start + BUSY_CYCLES + START_FRAME) min_start = start + BUSY_CYCLES + START_FRAME;
+    start = place_at_phase(2, min_start, int'(block_accepted_cycle[0] % 4), CLIP_CYCLES, sample_ns);
     seq_count = 3 * BLOCK_SETS;
     wait (block_accepted_ns[2] > 0.0);
     credit_hold = 1'b0;
+    expect_clip_at(sample_ns, clip_words[1], "sampling edge in the clk_core cycle before S+3088 of block 2");
+    check_placed_phase(2, start);
     wait_drained(6000.0);
     third_latency = block_arrival_ns[2] - block_accepted_ns[2];
     if (third_latency - latency > DAC_PERIOD_NS + 0.01 || latency - third_latency > DAC_PERIOD_NS + 0.01)
@@ -1175,8 +1535,6 @@
   // The bench's clocks are fixed, so a block start can be chosen such that a clk_reg edge falls in a
   // given clk_core cycle after it. That edge is where the ENGINE_BUSY and BLOCKS synchronisers sample
   // the core for a read taken two clk_reg edges later.
-  localparam real EDGE_CLEARANCE_NS = 0.1;
-
   function automatic real core_edge_time(input longint cycle);
     real period;
     period = (core_edge_ns - core_release_ns) / real'(core_edge_cycle - core_release_cycle);
@@ -1487,6 +1845,184 @@
     wait_drained(15000.0);
   endtask
 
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
+  // placed so that a clk_reg edge falls in the clk_core cycle before edge S+3088 (old counts) or in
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
+                         round == 1 ? "sampling edge in the cycle before S+3088" : "sampling edge in the cycle after S+3088");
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
+  // edges from S+3088. Each sweep streams two blocks from position 0, so the counts before the update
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
+        fail($sformatf("core reset %0d edges after S+3088: no read taken at the first clk_reg edge after the release",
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
@@ -1500,8 +2036,8 @@
       "reset_dac": run_reset_dac();
       "reset_reg": run_reset_reg();
       "reset_all": run_reset_all();
-      "fullscale": run_plain("fullscale", 1'b0);
-      "seampeak": run_plain("seampeak", 1'b1);
+      "fullscale": run_plain("fullscale", 1'b0, 1'b0);
+      "seampeak": run_plain("seampeak", 1'b1, 1'b1);
       "gap": run_gap();
       "deadlock": run_deadlock();
       "reset_sweep": run_reset_sweep();
@@ -1509,6 +2045,11 @@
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
diff -ruN a/tb/xcheck_tb.sv b/tb/xcheck_tb.sv
--- a/tb/xcheck_tb.sv	2026-12-23 23:12:23.435948003 +0000
+++ b/tb/xcheck_tb.sv	2026-12-23 23:19:46.555875307 +0000
@@ -75,7 +75,9 @@
   bit armed = 1'b0;
   bit traffic = 1'b0;
   int unknown_count = 0;
+  int mismatch_count = 0;
   int words = 0;
+  logic [31:0] read_data;
 
   function automatic void unknown(string what);
     unknown_count++;
@@ -113,6 +115,7 @@
     reg_addr = address;
     reg_wdata = data;
     @(posedge clk_reg iff reg_ack === 1'b1);
+    read_data = reg_rdata;
     @(negedge clk_reg);
     reg_req = 1'b0;
   endtask
@@ -131,6 +134,13 @@
     repeat (SETTLE_CYCLES) @(posedge clk_reg);
     armed = 1'b1;
     traffic = 1'b1;
+
+    // CLIP_COUNT has no register reset and follows the core's, so it must read a known 0
+    reg_access(1'b0, 5'h07, '0);
+    if (read_data !== '0) begin
+      mismatch_count++;
+      $error("CLIP_COUNT reads %h after the resets, expected 0", read_data);
+    end
     reg_access(1'b0, 5'h00, '0);
     reg_access(1'b1, 5'h01, 32'h0002_0000);
     reg_access(1'b1, 5'h04, 32'h0000_0060);
@@ -140,7 +150,7 @@
       reg_access(1'b0, 5'h09, '0);
     end
     $display("%0d DAC words seen, %0d unknown outputs", words, unknown_count);
-    if (unknown_count == 0) $display("XCHECK PASS");
+    if (unknown_count == 0 && mismatch_count == 0) $display("XCHECK PASS");
     $finish;
   end
 
