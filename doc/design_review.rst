Design review
=============

The plan was read apart from the design work, with only the requirements
and the plan in hand, for faults that a concrete case can show. Rows R1 to R9 come from the first reading and were fixed in
the plan before any design work. Rows S1 to S6 come from a second reading of
the plan, and were settled in the specification and checked against the
design as it was built. Rows C1 to C6 come from a reading of the clock ECO
stage against the requirements and the clocking document, on the logs of flow
runs 23 to 26. Their fixes are covered by flow runs e1 to e3, the clock
ECO trials on flow run 21's layout and flow run 28, the layout of release
1.1, and what is left of a row is named in it. Rows E1 to E23 come from a
reading of the plan of ECO 1 (the clip counts and the ID revision) with only
the requirements, the interface document and that plan in hand, before the
change was written; the plan and the interface were fixed as the rows say.
Rows M1 to M12 come from a reading of the plan of the spare cells and the
revision tie cells of release 1.3 (floorplan document, section "Spare
cells"), with only the requirements, the interface document and that plan in
hand, before the placement script was written.
Rows G1 to G11 come from a reading of the plan of ECO 2 (STATUS after a
register reset, WRITE_IGNORED and revision 0x03, in the metal layers alone)
with only the requirements, the interface document, the floorplan
document's section "Spare cells", the RTL patch and that plan in hand, after
the stage's trial runs and before the recorded runs. Rows G12 to G16 are the
change's own hazards, which that reading worked through and found sound.
The test or run named in each row passes on the design unless the row says it
is not run yet or is open.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 28 23

   * - row
     - failing case
     - severity
     - fix, or reason for none
     - test or run that covers it
   * - R1
     - At the read seam the result set became the drain set while pass 3
       still wrote its last words, so a drain read and an engine write could
       meet on one single-port macro. The fill had the same clash when a set
       was counted full before its last word reached band 3.
     - serious
     - Every role has its own slot of a four-cycle frame on each macro. A
       fill set is full only when its last word is written in every band.
     - RTL assertion on every macro, in every bench run: at most one
       request per cycle. Bench run ``workload`` crosses eight block seams.
       Unit run ``stall`` fills every set while the drain is held.
   * - R2
     - A finished block was drained only when the next block arrived, so
       the last block of a burst never drained, and an unwritten set could
       be drained after reset.
     - serious
     - Set states cleared by core reset, each role changes on its own
       event, only a result is drained, a waveform ends with a zero block.
     - Bench run ``gap`` (one block, then no input). Four-state run: no
       unknown control output after reset.
   * - R3
     - Lane counts of 5 to 7 put a pass seam inside a cycle, and at 4 lanes
       the pass latency exceeded 28 cycles while the area fell by only a
       third.
     - serious
     - Only ``LANES`` = 8 is built (see S6). The two macros of a set are
       read two cycles apart and written separately.
     - RTL assertion on the read-to-write latency of every position.
   * - R4
     - An 18-bit composite wraps at full scale: four bands in phase at
       32767 reach about 185,000.
     - serious
     - 20-bit composite, 12-bit clip error, 16-bit saturated results.
     - Bench run ``fullscale`` against the reference model; model self-test
       of every intermediate width.
   * - R5
     - Settings switched in one cycle at a block boundary while about 13
       cycles of the previous block were in flight, two threshold writes
       could straddle a boundary, and a core reset alone left the core on
       reset values.
     - moderate
     - Pending and committed copies, settings that travel with the samples,
       reload of the core after a core reset alone.
     - Bench runs ``commit`` (a commit in the middle of every block) and
       ``reset_core``.
   * - R6
     - Bumps about 50 um apart cannot hold 3% static drop over macro
       columns that draw about 5.7 W/mm2 before logic (an estimate scaled
       from the kit notes).
     - moderate
     - Feed derived from the column density: M9 feeds at 40 um or less,
       wider M8 and M9 straps over the columns, drop checked at the
       floorplan.
     - Sign-off ``ir`` with the feed points of this die: 2.92% VDD and
       2.88% VSS on the first grid (sign-off run 3), 2.06% and 2.12% with
       2.0 um M8 and M9 straps every 6 um (sign-off run 6). The floorplan
       estimate counts as sign-off does and read 2.06% and 2.10% on the
       same grid (run record "Layout 3"). Figures rest on the memories'
       typical-only views.
   * - R7
     - A hand-built trunk with many gated branches leaves them unbalanced
       beyond the 60 ps skew target, and port registers outside the
       sign-off window.
     - moderate
     - Gates at one depth, cloned per channel, every gated net given to the
       tree builder, macros hung after the tree, skew measured before
       offsets.
     - Own skew script after routing (``make clock-targets``): 38 ps on
       ``clk_core`` (flow run 26). Sign-off ``clocks`` passes, port
       registers inside the window included (sign-off runs 3 and 6).
   * - R8
     - At a pass seam the carried-peak loop compared the new pass's first
       lane with the old pass's carried peak, or needed a second mux inside
       the one-cycle loop.
     - minor
     - The restored value is selected on the candidate side, outside the
       loop (refined by S2).
     - Bench run ``seampeak``. The loop path (compare and select, 19 bits)
       has 108 ps of setup slack after placement, ideal clocks (run record
       "Placement 2").
   * - R9
     - The pipeline had no stage to carry the clip error back to the band
       channels, so the 28-cycle margin was not real.
     - minor
     - Error-return stage added.
     - RTL assertion on the read-to-write latency.
   * - S1
     - Constant lane coefficients were said to place the bands only at
       multiples of 500 MHz, so the peaks would be found in the wrong
       composite.
     - none
     - The coefficients use the true centres of 250, 750, 1250 and
       1750 MHz. What they leave out is a factor of (−1) per band sample,
       common to all four bands, so the composite's magnitude, its runs and
       its peaks are those of the DAC's signal, and the decimator removes
       the same factor. No change.
     - Model self-test on a 250 MHz tone: magnitudes equal those of the
       composite built with the true shift.
   * - S2
     - At a pass seam the old pass's carried run maximum survived and hid
       a peak of the next pass (30000 carried, 20000 restored, a peak of
       25000 in the first cycle).
     - serious
     - The restored value is combined with the first cycle's candidate
       ahead of the loop, and a registered seam flag makes the loop take
       that result.
     - Bench run ``seampeak``, built so that this case occurs.
   * - S3
     - The fill could claim every free set while the DAC was stalled,
       leaving the engine without a set B, and the block hung.
     - serious
     - When a full set exists and the engine has no working pair, a free
       set goes to the engine first. The fill claims its next set only
       once its current one is full.
     - Bench run ``deadlock``.
   * - S4
     - A core reset alone reloaded the core from the pending copy, so a
       half-written, uncommitted setting came into use.
     - serious
     - The register side keeps a committed copy, changed only by COMMIT,
       and reloads the core from it.
     - Bench run ``reset_core``, with a pending threshold written and not
       committed before the reset.
   * - S5
     - After a reset of one domain the DAC credit count could overflow the
       receiver or hang, since neither the receiver's size nor the starting
       count was stated.
     - serious
     - The receiver has 16 places and is reset with ``rst_dac_n``, after
       which the count is 16. A core reset keeps the count and the credit
       return.
     - Bench runs ``reset_dac`` and ``reset_core``.
   * - S6
     - The four-lane build could not meet the 28-cycle pass limit, and the
       unpack wait was missing from the latency table.
     - serious
     - Only eight lanes are built, which alone meets 4 GS/s. The second
       macro of a set is read two cycles after the first.
     - RTL assertion on the read-to-write latency.
   * - C1
     - The slew bound at the macro clock pins is not held on the final
       layout, and 72 ps at the slow corner does not stand for 60 ps at the
       typical corner. The leaf size is chosen with its slew checked, then a
       BUFx2 delay stage is put in front of it without a second check, and a
       pin that then lands within 6 ps is never sized again. On flow run 24,
       ``u_buffers.band[1].set[0].half[1].u_sram.u_macro/clk`` (BUFx24 leaf
       behind a BUFx2 stage) ended at 75.2 ps. On the final layout of flow
       run 26, the same pin is 68.9 ps at the slow corner and 65.1 ps at the
       typical corner (ratio 1.06, not 1.3 to 1.5), and
       ``u_engine.band[3].u_channel.hist[0].u_sram.u_macro/rclk`` (BUFx24
       behind two BUFx2 stages) is 62.7 and 59.0 ps. Eight pins have a ratio
       under 1.25. Sign-off run 5 passed ``clocks`` on flow run 24 with the
       75.2 ps pin, so sign-off's 60 ps clock-pin limit seems not to cover
       macro pins, and no check bounds their slew.
     - moderate
     - The stage times the macro clock pins at the typical corner as a third
       corner, bounds their slew there at 60 ps, checks every leaf size and
       the leaf behind each new delay stage against it, and moves the leaf
       of a pin above it beside the pin. ``make clock-targets`` fails on the
       final database when a macro clock pin is above 60 ps at the typical
       corner, and was seen to fail with the bound lowered to 50 ps. On flow
       run e3 the worst pin is 59.1 ps (the stage had found 84.5 ps at
       ``band[1].set[0].half[1]`` before its edits), and on flow run 28
       58.5 ps.
     - Flow run e3, clock targets and the stage's JSON; run record
       "Layout 4: hold repair where needed, clock ECO judged on the routed
       layout".
   * - C2
     - The hold repair pads ends that already meet its margin. On flow run
       26 only one end was negative before the repair (WNS and TNS both
       −2.24 ps, ``u_west_link.entry[0].data[68]``) and 13 were under 5 ps.
       The repair added 1,163 hold buffers, resized 179 cells and ended at
       +9.94 ps, twice the margin asked. The same step on flow run 25 added
       1,171 buffers (about 102 um2), half a point of the budget. Hold
       buffers then stood at 6.20% against the 7% target, from about 5.7%
       before the stage. By default the repair also pads ends that meet the
       margin narrowly.
     - moderate
     - Every hold repair pads only the ends that miss its margin
       (``-hold_missed_only``). The margins come from the parasitic
       differences measured on flow run 26 (clocking document, "Hold
       margins"): 5 ps after the tree, on global routes and in the ECO.
       Each stage logs the hold-buffer count and share. On flow runs e1 and
       e3 the stages add 7,755, 669 and 38 buffers (were 10,084, 3,229 and
       1,163), and hold buffers are 3.68% of the cell area (were 6.20%).
       Sign-off's slack check on run e3 gave hold +1.1 ps at FF with a 3 ps
       ECO margin, which went back to 5 ps. On flow run 28, with the scan
       chains ordered on the tree, the stages add 3,201, 459 and 24 buffers,
       the sequencer hold step takes 8 away, and hold buffers are 1.68%.
       Sign-off gives hold +3.4 ps at FF and setup +11.6 ps at SS there.
     - Flow runs e3 and 28, area targets; sign-off slack runs e3 and 28
       (``--only slack``).
   * - C3
     - Taking out a tree stage leaves the leaf where it stands, so the
       higher net gets the long wire. The estimated gain is then far off,
       and the other loads of that net slow down, which is how hanging the
       pin on a higher net failed at the tree stage. On flow run 23 (the
       stage on flow run 21's layout), ``band[1].set[0].half[1]`` was fed
       from ``clknet_6_7__f_clk_core`` for an estimated 33.1 ps but gained
       about 11 ps, and it stayed 9.2 ps late for rounds 3 to 7.
       ``band[2].set[0].half[0]``, fed from ``clknet_5_2__f_clk_core``
       (41.5 ps), went from +16.8 to −13.9 ps. The rule accepts an
       overshoot of up to the error plus 10 ps, even in round 7, after which
       round 8 only measures. A pin 16 ps late can then end 26 ps early,
       outside 15 ps. Flow run 26 never took this path.
     - moderate
     - The leaf is moved halfway from the higher net's driver to the pin,
       and each edit is judged on the next extraction and undone when its pin
       ends further off, so every pin keeps its best state. Structural edits
       stop two rounds before the last. On flow run 21's layout (ECO trial
       4) ``band[2].set[0].half[0]`` was moved for an estimated 41.5 ps and
       gained 26.2 ps (+16.8 to −9.4 ps), and ``band[3].set[0].half[1]``
       gained 16.2 of 24.5 ps. ``band[1].set[0].half[1]`` gained 11.3 of
       33.1 ps but pushed a neighbour out and was undone. It stays 27.0 ps
       late, outside the 15 ps target, which is open.
     - ECO trials 3 and 4 on flow run 21's routed layout, with clock targets
       on trial 3's result (worst 28.7 ps, as the stage's JSON gave).
   * - C4
     - A pin that sizing leaves between 6 and 10 ps off only gets the same
       size again, and the loop has no check for a round that changes
       nothing. In rounds 4 to 8 of flow run 26 the same four pins (−6.7,
       −6.6, −8.0 and −6.4 ps) were sized to the same cells, and each round
       still removed the fillers, routed and extracted again. The stage ends
       with 4 pins outside its 6 ps aim (worst 8.03 ps, inside the 15 ps
       target). Flow run 23 held one pin at +9.2 ps for five rounds.
     - minor
     - The rounds stop after a round that changes no cell. A pin that
       sizing does not change gets a delay stage or a leaf move, judged as
       above. Flow run e3 stopped after round 7 with one pin 6.8 ps off,
       ECO trial 3 on run 21 after round 5, and flow run 28 after round 6
       with every pin inside the aim (worst 5.95 ps).
     - Stage log and JSON (``clock_eco__rounds``,
       ``clock_eco__outside__pins``).
   * - C5
     - Each edit is judged on its own pin only, and its input net is
       re-routed in full, but tree nets are shared. ``clknet_6_14__f_clk_core``
       feeds four macro leaves, ``clknet_leaf_22_clk_core`` one leaf and four
       clock gates, and ``clknet_leaf_13_clk_core`` a delay stage and the
       tree buffer of two more macro leaves. On flow run 26,
       ``band[1].set[0].half[0]`` was inside the aim in round 1 and −10.2 ps
       in round 2, after the stage ``clock_delay28132`` went onto
       ``clknet_leaf_13_clk_core``. On ``clknet_6_14__f_clk_core``, sizing
       ``band[2].set[1].half[1]`` pushed ``hist[1]`` ``rclk`` and ``wclk``
       out in round 2, and sizing those pushed ``band[2].set[1].half[0]`` out
       in round 3. An edit in the last editing round that pushes a neighbour
       out is left in place. Register skew held this time (38.0 ps).
     - minor
     - Each edit records the macro pins and clock gates on its tree net and
       the net above, and is undone when one of those macro pins leaves the
       6 ps aim or a gate moves by more than 6 ps, unless the edit brings
       its own pin inside 15 ps and every neighbour stays inside 15 ps. Flow
       run e3 undid 6 edits for that, and flow run 28 undid 11. A resize
       still routes its nets again in full, and the pins of one net are not
       edited together, which is open.
     - Stage log of pins pushed out; clock targets on flow run e3.
   * - C6
     - The schedule figures (the pin table and
       ``clock_eco__worst__error``) are taken before the setup and hold
       repairs. For a miss under 4% of the period (−1.53 ps against 26.6 ps
       on flow run 26) the setup repair may also change the clock tree a
       little, and the hold repair resized 179 cells. On flow run 26 the
       check on the final layout agreed (8.1 against 8.03 ps), but the JSON
       can disagree with the database that is handed on.
     - minor
     - The setup repair runs with ``-skip_last_gasp``, the clock cells are
       dont_touch during both repairs, and the pin table and worst error
       are taken after them. On flow run e3 the JSON's 6.76 ps matches the
       6.8 ps of ``make clock-targets`` on the final database, and on flow
       run 28 5.95 ps matches 6.0 ps.
     - Clock targets on flow runs e3 and 28 against the stage's JSON.
   * - E1
     - A core reset that clears the published word while the register side is
       loading it (about 20 ns after an update) leaves one block's PEAKS1 with
       PEAKS3 of 0, or a mix of bits, in the copy for two or three reads.
     - serious
     - A core reset clears only the toggle and the valid level; the held
       counts change only at the edge that flips the toggle, 3072 ``clk_core``
       cycles apart. The register side's clear of its copy gives the 0.
     - Bench run ``clip_reset_core``: core resets from 15 edges before to 60
       edges after the update edge, a read at every ``clk_reg`` edge. No gate-
       level run with delays is made.
   * - E2
     - The clear reaches the valid level at the first ``clk_core`` edge after
       the assertion, up to one ``clk_core`` cycle later, so a read at the
       fourth ``clk_reg`` edge after an assertion just before an edge still
       shows the old counts.
     - moderate
     - The interface counts the four ``clk_reg`` edges from that ``clk_core``
       edge, so at the latest from the fifth after the assertion.
     - Bench run ``clip_reset_core`` (assertions at ``clk_core`` edges, away
       from ``clk_reg`` edges).
   * - E3
     - The plan did not order the clear and the load of the copy at one edge;
       with the load first a read could show 0, the old counts, then 0 again,
       and an unknown load condition after power-up leaves the copy unknown.
     - moderate
     - The clear comes first: the copy is 0 while the synchronised valid level
       is low, and loads only otherwise.
     - Bench runs ``clip_reset_core`` and ``reset_all`` (random start state);
       the four-state run.
   * - E4
     - The nearest leaf of the clock may lie behind an existing clock gate,
       whose enable would then also gate the new flops, and a publish or a
       reset clear could be lost.
     - serious
     - Each new register hangs below the same clock source as the patched
       netlist gives it (the port, or the same gate), found from the flops on
       that source; clock gates are not taken as neighbours, since their clock
       pins sit higher in the tree.
     - Equivalence of the ECO's netlist with the patched synthesis (clock
       gates proved as enables); the stage log lists each group's source.
   * - E5
     - A leaf that clocks a memory carries the schedule's offset, each added
       pin slows a leaf's existing sinks, and a new clock gate adds its own
       delay, so skew and the schedule may drift with no step to restore them.
     - serious
     - No existing leaf takes the new registers: each source's registers get
       leaf buffers of their own, fed by a buffer beside a tree net at which
       the sinks below move by at most 3 ps, with the group's mean latency 5
       ps early to 30 ps late. Near the counter the tree is weak delay buffers
       that a few pins slowed by 10 to 56 ps, which is how the first layouts
       lost up to 67 ps on the peak detector's error registers. Memory leaves
       are passed over.
     - ``make clock-targets`` on ECO run 20: skew 27.6 ps (27.8 ps in release
       1.1), memory pins within 6.2 ps and the carried-peak loop within 4.9 ps
       of intent; the groups lie 1.7 ps before to 8.4 ps after their source's
       mean.
   * - E6
     - Every net whose pins change is routed again in full, clock leaves with
       new sinks among them, so existing latencies and slacks move.
     - moderate
     - Accepted: nets are rerouted in full, and the rerouted nets are counted
       against a goal. Timing and the clock targets are measured again on the
       ECO's layout, and the record compares them with release 1.1's.
     - Sign-off of the ECO's configuration; clock targets; the run record's
       before and after table.
   * - E7
     - A cone copied up to registers duplicates the stage-9 compare logic and
       loads the carried-peak loop's registers.
     - moderate
     - A cone stops at a net of the layout whose own cone in the routed
       netlist is proved equal (simulation first, then a combinational
       equivalence check). 84 nets are reused and 392 gates brought in,
       against 852 gates copied up to registers. Nets with under 60 ps of
       slack give the new loads through a buffer beside their driver (9 nets).
     - Equivalence of the ECO's netlist with the patched synthesis; clock
       targets for the loop; sign-off ``slack``.
   * - E8
     - Margin-driven repair also edits ends that the ECO does not touch, and
       released start cells can move.
     - moderate
     - Accepted with limits: the start cells stay locked while new cells are
       legalised, the clock cells are dont_touch during repair, and the repair
       touches only ends below the release's margins. Moved and resized cells
       are counted by sign-off's ``frozen`` and held to a goal.
     - Sign-off ``frozen`` and ``goals`` on the ECO's configuration.
   * - E9
     - Fill, repair cells, moved cells and new clock cells are not listed
       among the exceptions of the ``[frozen]`` comparison.
     - moderate
     - The exceptions are taken from the comparison's own failures, each with
       its reason.
     - Sign-off ``frozen`` on the ECO's configuration.
   * - E10
     - Registers matched by name can change index if a bank is widened, and a
       structural comparison of two syntheses marks unchanged registers.
     - moderate
     - The new history bit is a register of its own, no register of the layout
       is missing from the patched netlist, and a register counts as changed
       by the function of its data or enable input over its boundary, compared
       on the routed netlist: 26 changed (the read data), 117 new.
     - The cone tool's summary; equivalence of the ECO's netlist.
   * - E11
     - A new cell whose neighbours are all new has no placed pin to start
       from.
     - moderate
     - Every new cell starts at the mean of all placed pins that the patch
       connects to, then follows its neighbours over twenty rounds; only new
       cells are legalised.
     - ECO stage log: new cells at most 8.0 um from their mean position.
   * - E12
     - The new lead bit of the history is not cleared by a core reset, so a
       stale bit could count a peak in the first block after the reset.
     - serious
     - No fix needed in the design: the carried decision counts only where the
       pass has history, and the engine's history flag is cleared by a core
       reset, so the first block after it counts no carried sample. The plan
       now says so.
     - Bench runs ``clip_reset_core`` and ``reset_all``; the four-state run.
   * - E13
     - The interface did not say with which block's settings the carried
       sample is decided.
     - moderate
     - It is decided with its own block's settings, as the specification's
       paragraph on settings gives, and counted in the next block; the
       interface says so.
     - Model and bench run ``clip_joined`` (seams of the ``seampeak`` case).
   * - E14
     - "Run" was not defined in the interface, nor a run over three cycles or
       across the seam.
     - moderate
     - The interface refers to the specification's peaks and says that runs
       over several cycles or the seam count each peak once.
     - Bench run ``clip_joined``: a run over a whole block counts 1.
   * - E15
     - The status example takes the release at edge 1 while edge 0 is defined
       as the release, so its start edge 1493 is not a multiple of 4.
     - moderate
     - The example now numbers the edges from 1 at the release, so that starts
       fall on 5, 9, 13 and so on, as the bench's start rule does.
     - Bench run ``status_edges``.
   * - E16
     - After a register reset, STATUS reads at the third and fourth edges show
       ENGINE_BUSY 0 whatever the core does, so a CLIP_COUNT read after them
       need not show that block.
     - moderate
     - The interface names those two reads as the exception.
     - Bench run ``clip_reset_reg``.
   * - E17
     - The reset value 0 of CLIP_COUNT contradicts counts kept through a
       register reset.
     - moderate
     - The register table gives 0 after a core reset, kept through a register
       reset.
     - Bench runs ``clip_reset_reg`` and ``reset_reg``.
   * - E18
     - No timing constraint bounds the path from the held counts to the copy.
     - moderate
     - None needed: the constraints already bound every path from ``clk_core``
       to ``clk_reg`` to one ``clk_core`` period (666 ps) without clock
       latency, which the new paths meet.
     - Sign-off ``slack`` and ``exceptions``.
   * - E19
     - A new flop far from its place in a chain gives long shift wires, and a
       leaf with a latency offset beside it a hold risk in shift.
     - moderate
     - A flop goes into a shortest chain of its clock ahead of that chain's
       nearest element, takes scan enable from the nearest scan flop, and a
       flop farther than 20 um joins through a buffer at each end of the long
       wire; hold is repaired with the flow's constraints, where scan enable
       is free.
     - Scan flush through all 50 chains of the ECO's netlist; sign-off
       ``slack`` and ``electrical`` in shift mode.
   * - E20
     - The plan's tests left out the seam peak, the largest count, a four-
       state power-up, resets together and a run with delays.
     - moderate
     - The model's self-test reaches 4096 peaks in a pass; ``clip_joined``
       covers the seam; ``reset_all`` and the four-state run cover power-up.
       No run with delays is made, so E1 rests on the design's reason.
     - Model self-test; bench runs ``clip_joined``, ``reset_all``; four-state
       run.
   * - E21
     - "Every sample is counted in exactly one block" is not true across a
       core reset.
     - minor
     - The interface names the last sample before a core reset as never
       decided.
     - None.
   * - E22
     - The status timing table listed S+3092 before S+3087.
     - minor
     - Ordered by edge.
     - None.
   * - E23
     - The plan said that the resets of power-up last 8 ``clk_reg`` cycles,
       which holds for the register reset only.
     - minor
     - Reworded; the valid level stays low until the first block ends,
       whatever the core reset's length.
     - Bench run ``reset_all``.
   * - M1
     - A 16 um lattice on this core has about 135 points, up to 62 of them on macros or keep-outs; with the fill-in the plan came to about 150 groups and 2.1% to 2.3% of the standard-cell area, over the 2% ceiling, where it claimed about 100 and 1.4%.
     - serious
     - The regular lattice was given up for a cover of the logic on a 1 um grid (radius 17 um), with redundant places dropped; the group lost ``NAND3x1`` and ``XNOR2xp5`` and holds the clock gate in every third group. The script stops outside 1% to 2%.
     - Flow run 30: 147 groups, 1.6%, logic at most 18.7 um from a group at placement; the spare check on the routed layout.
   * - M2
     - The example fix's cost was given as 20 ps at SS; an x1 gate driving 8.5 fF instead of 1 fF is 39 ps slower, and the driver that gains the branch about 19 ps, about 65 ps in all with the derates.
     - moderate
     - The plan gives about 65 ps and asks for the path's SS slack to exceed it, else the group's ``BUFx4`` drives the wire.
     - ECO 2's stage: +33.0 ps at SS through group 157 into ``reg_rdata[2]``, with 4.5 ns of slack left (ECO document, section "Timing cost").
   * - M3
     - ``HB4xp67`` delays 35 to 61 ps at FF and 62 to 111 ps at SS, so a hold fix of a few ps with it costs 100 to 130 ps of setup.
     - moderate
     - The delay cell is ``HB1xp67`` (19 to 31 ps at FF, 33 to 58 ps at SS).
     - Spare check: the group mix.
   * - M4
     - A peak compare changed from ``>`` to ``>=`` needs about 19 XNOR and 7 AND terms a lane, some 150 gates, far beyond a group, and lies in the one-cycle carried-peak loop.
     - moderate
     - Dropped from the fixes; since magnitudes are integers, software programs the threshold one lower.
     - None needed.
   * - M5
     - A FIFO flag one entry early or late needs a Gray-to-binary difference of at least six XOR gates spread over several groups.
     - moderate
     - Listed as a base-layer change; the FIFO fixes that the groups serve are a flag qualified one cycle later and a term of the pointer-still test.
     - None needed.
   * - M6
     - The example's ``NOR2`` of QN and the inverted drain level gives drain and delayed drain, not draining now or in the cycle before, so the start is not held in the cycle after the drain ends.
     - minor
     - ``NAND2`` of QN and the inverted drain level, which gives the OR.
     - Not run: the example is not built.
   * - M7
     - The floorplan check's "every scan element on a chain" and "every scan enable reached" would fail on the spare flops and clock gates, whose SE is tied.
     - moderate
     - The check leaves the spares out by name and the spare check holds them to their ties, so a spare on a chain or with a clock fails.
     - Floorplan check and spare check; the broken copy fails.
   * - M8
     - Timing reports list each spare flop's clock pin as unclocked, which could hide a real flop cut off from its clock.
     - minor
     - The plan says that the spares are the unclocked pins; the spare check holds their clock pins on tie nets, and sign-off's own clock checks judge the rest.
     - Spare check; sign-off ``constrained``.
   * - M9
     - A spare clock gate joined to a leaf adds about 5 to 7 fF and delays every sink of a ``BUFx4`` leaf by 4 to 6 ps at FF, more than the worst hold margin, and the nearest gate can be over 20 um away.
     - moderate
     - The plan asks for the leaf to be chosen by its FF hold margin and gives clock-gate fixes a reach of about 35 um.
     - ECO 2's stage chose ``clknet_leaf_9_clk_reg`` by hold margin (15.1 ps at FF) among 12 leaves within 20 um; the sink delayed it by 0.5 ps at FF. No clock gate was used.
   * - M10
     - The router refuses to disconnect a pin of a dont_touch cell (ODB-0370), and the plan's procedure never lifted dont_touch.
     - minor
     - The procedure takes dont_touch off the cells and nets that it rewires and sets it again afterwards.
     - ECO 2's stage; the spare check on its layout finds every spare cell fixed and dont_touch.
   * - M11
     - If the RTL held the revision as a constant, synthesis would fold the zero bits away and a metal change would find no gate input to move.
     - moderate
     - The RTL instantiates the eight pairs in a wrapper, synthesis keeps both cells and their nets, and the read logic takes each bit as a signal.
     - Spare check: each used cell drives the register block's read logic and its partner stands beside it.
   * - M12
     - The plan did not say which layers a metal-only change may touch, and nothing would catch an ECO that adds or resizes a cell.
     - minor
     - Metal-only is every routing layer and via from M1 to M7 and V1 to V6, since the spares' pins are on M1, and no cell added, removed, moved or resized.
     - ECO 2's sign-off: ``[frozen]`` placement, base layers, M8, M9, V7 and V8, and the goals of no cell added, removed, moved or resized; ``make gds-compare`` finds 13 layers changed, all of them M1 to M7 and V1 to V6.
   * - G1
     - The flag's reset came only through the ``NAND2`` on what it keeps. If the tapped "write taken" and "STATUS read taken" nets were the RTL's ``serve`` terms without the reset, a write to 0x1F held through the reset's last edge would set the flag during the reset, and a STATUS read raised as the reset falls would drive ``reg_rdata[2]`` high while ``reg_ack`` is low.
     - moderate
     - The nets that the stage taps hold the released reset, as synthesis built the request decode; ``flow/eco2_nets.py`` draws the reset at random, so a net without it cannot take the role. The plan says so.
     - ``make equiv`` (the ECO's netlist against the patched RTL, reset free); bench runs ``write_ignored`` (a write waiting through the reset) and ``reset_reg``.
   * - G2
     - The leaf was chosen by hold margin and distance alone. A leaf behind a clock gate would clock the flag only when the gate is open, so an ignored write taken while it is closed would be lost.
     - moderate
     - The stage follows the ``clk_reg`` tree through buffers and inverters only, so no candidate leaf lies behind a gate. The plan says so.
     - ``make equiv``; bench run ``write_ignored`` with the core idle.
   * - G3
     - The interface's example put a write at edge 13 between STATUS reads taken at edges 12 and 14, which the handshake cannot do: a request is taken at most every second edge.
     - minor
     - The example takes the reads at edges 12 and 16 and the write at edge 14.
     - Bench run ``write_ignored`` (a write right after the clearing read).
   * - G4
     - The plan said "the first two reads after a register reset"; a read taken at the third edge holds the port for the fourth, so only one of them is taken.
     - minor
     - The plan says "a read taken at the third or fourth edge".
     - Bench run ``status_reg_reset`` (reads at edges 3 and 5, or 4 and 6).
   * - G5
     - A core reset clears BLOCKS from a count such as 2 (Gray 0011) to 0 in one step, so a STATUS read whose edge R−2 meets it can show 1 or 3. The interface said that BLOCKS never shows a mix. From release 1.4 the first read after a register reset can meet it too.
     - minor
     - The interface's "Requests that meet" says that such a read may show any count, and the next one shows 0.
     - Not run: a simulation of the RTL cannot show it. The sign-off's crossing check takes the synchronisers by structure only.
   * - G6
     - The plan's counts did not add up: 29 pin edits for seven cells of 26 pins, 51 nets that gain or lose pins where there are 52, and a rerouting bound of 120 from 61 changed nets.
     - minor
     - Counted again from the stage's report: 66 pin edits, 61 changed nets, bound 122.
     - Sign-off goal ``nets_rerouted``; the stage's report.
   * - G7
     - The rerouting bound took its neighbour ratio from ECO 1, which placed cells, and did not say which neighbours may move. A moved ``clk_core`` leaf wire would stay within the bound and still change the skew that the schedule records.
     - minor
     - The plan says so, and names the checks that would show a moved clock net.
     - Sign-off ``clocks``; ``make clock-targets`` on the ECO's layout.
   * - G8
     - The plan gave the added wire as +60 um against the 40 um estimate, a net figure that mixes the new wires with the 34 synchroniser branches that the reset nets lost.
     - minor
     - The stage reports both: 96.9 um more on the nets that gained pins, 36.8 um less on the reset nets.
     - The stage's report.
   * - G9
     - The floorplan document let a metal-only change alter V0, which lies inside the cells; the GDS comparison allows V1 to V6 only.
     - minor
     - The floorplan document says M1 to M7 and V1 to V6.
     - ``make gds-compare``.
   * - G10
     - The floorplan check leaves spares out of its chain and scan-enable items by name, and its spare items would fail on a layout that uses a group.
     - minor
     - The floorplan check judges the base layout's tree stage only. On the ECO's layout the spare check lists the used group, and the scan flush counts a spare flop with a clock as a chain element.
     - ``make spare-check`` and ``make scan-flush`` on the ECO's layout.
   * - G11
     - The floorplan document gives flow run 30's 147 groups, while release 1.3.1's layout has 166, and group 157 lies beyond that count.
     - minor
     - The run record "Spare cells" gives flow run 33's figures (166 groups, 1.82%), which the spare check reports on every layout.
     - ``make spare-check``.
   * - G12
     - The synchronisers of ENGINE_BUSY and BLOCKS lose their register reset. At power-up they hold any value, and a register reset in the middle of a Gray change no longer clears them.
     - none found
     - None needed: the register reset lasts at least 8 ``clk_reg`` cycles with the clocks running, so both stages hold the core's levels before the first request is taken at the third edge, and outside a core reset the Gray count changes one bit at a time whatever the register side does.
     - Four-state run (``make xcheck``); bench runs ``status_reg_reset`` (reads at the third to sixth edge, alone and with the other resets) and ``reset_all``.
   * - G13
     - The new sink delays its leaf and every register on it, which spends their hold margin at FF.
     - none found
     - The leaf with the most hold margin within reach; measured +0.5 ps at FF on a leaf with 15.1 ps.
     - Sign-off ``slack`` in both modes at SS and FF.
   * - G14
     - The flop joins chain 49 between two ``clk_reg`` registers. Its QN inverts, so the chain's inversion changes, and its SI sees the previous register's output directly in shift mode.
     - none found
     - The stitch report of the ECO's layout gives chain 49 one element more; hold at FF is 20.8 ps at the flop's SI and 21.3 ps at the next register's.
     - ``make scan-flush`` (chain 49, 304 elements); sign-off ``slack`` in mode shift.
   * - G15
     - No scan flop has a reset, so the flag's reset is a gate on D.
     - none found
     - The ``NAND2`` on D with the released reset, as row G1 adds.
     - ``make equiv``; bench run ``write_ignored`` (register resets after, during and before an ignored write).
   * - G16
     - The router may move wires of nets that the change does not touch.
     - none found
     - The goal ``nets_rerouted`` bounds them (row G7).
     - Sign-off ``frozen`` and ``goals``.
