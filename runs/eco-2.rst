ECO 2: a metal-only change on release 1.3.1's layout
====================================================

ECO 2 makes the first change with the spare cells that release 1.3 laid out.
It starts from flow run 33's routed database as ``make`` rebuilds it (DEF
sha256 eb5030d0454e...), rewires seven cells of spare group 157, the 34
synchroniser gates of ENGINE_BUSY and BLOCKS and revision bit 0's tie pair,
and routes the 61 changed nets again with the router's incremental mode.
The plan and the logic are in "ECO 2 of cerredo-cfr". This record keeps the
runs of the stage, the trials that failed on the way, and the sign-off of
the result.

.. image:: eco-2/eco.png
   :alt: the 45 cells whose pins ECO 2 moved, in the strip below the macro columns

The 45 cells that the change rewired lie between x = 128 and 168 um in the
strip below the macro columns, around the register block: the 34 gates of
the synchronisers, the revision pair, the seven cells of group 157, the
scan register after the new flop and ``reg_rdata[2]``.

The stage
---------

``make eco`` runs ``flow/eco2_nets.py`` on the routed netlist (12 s), then
``flow/eco2.tcl`` in the flow's own session on a copy of the final database,
and the flow's final report and GDS merge in a folder of its own. The whole
stage takes about 2.5 minutes on 8 threads, most of it reading the database
and the parasitics; incremental global routing took under a second and
detailed routing 3 s (``DRT-0267``), with 0 violations from its first
iteration. Its report, ``eco2_edits.rpt``, gives every
pin edit; these lines are from the run at commit 6ce7aeb, which the later
commits reproduce::

  Group used: 157 at (143.61, 3.51) um
  Cells used: spare_157_0 spare_157_1 spare_157_3 spare_157_5 spare_157_7 spare_157_8 spare_157_9
  Leaf used: clknet_leaf_9_clk_reg
  Scan link: u_registers.clip_first\[11\]$_DFFE_PP_ -> u_registers.clip_first\[12\]$_DFFE_PP_, now through spare_157_0
  Pin edits (66):
  Nets touched: 60, wire 374.5 um before and 434.5 um after the change (+60.0 um: 96.9 um more on the nets that gained wire, 36.8 um less on those that lost it)
  Leaf clock at a sink, FF early: 44.8 -> 45.3 ps (+0.5); SS late: 5092.5 -> 5093.2 ps (+0.7); new flop's clock at FF 45.3 ps
  STATUS bit 2 data at SS, latest arrival: 5472.7 -> 5505.7 ps (+33.0)
  Hold at FF: scan link end 20.8 -> 21.3 ps, new flop 20.8 ps, leaf's scan inputs 15.3 ps
  Worst slack of the func constraints: setup 9.37 -> 9.37 ps at SS, hold 5.13 -> 5.13 ps at FF
  Router DRC violations: 0

Sign-off's ``frozen`` check on the same layout found 0 changes in ports,
pins, pin order, outline, placement, base layers, M8, M9, V7 and V8, and one
in the clock tree, the new sink that the configuration lists. Its figures
were 0 cells added, removed, moved or resized and 59 nets rerouted, the 60
nets that the stage touched less the new open net, which has no wire. No
neighbour was moved.

Trials that failed
------------------

Ten runs of the stage, on the same start database, shaped it.

#. The first three stopped at script faults: a method that the database has
   not (``isSignal`` on a pin), a group's cells and its tie cells kept in one
   dictionary (so group 157 seemed to hold no flop), and a report pattern
   that took the ``---`` of an unset arrival for a number.
#. The stage traced the scan chain from the new flop to its scan output to
   write the ECO's stitch report. It stopped at a reset synchroniser of
   ``clk_reg``, whose chain passes a scan multiplexer into D rather than SI,
   and then, from the synchroniser's output, followed the reset's buffers
   instead of the chain. The search now prefers scan inputs, the scan
   multiplexers and D of the reset registers, and takes buffers only where
   no such pin follows. It finds chain 49.
#. The open tie-high cell of revision bit 0 had a net of its own, which the
   first version removed, and the tie-low cell was left with no net at all.
   Sign-off counted that unconnected cell as removed (``cells_removed 1``),
   although its ``placement`` item passed. The tie-low cell now gets a new
   open net, as the open cells of the other bits have.
#. ``make equiv`` got no answer on the ECO's netlist: exit 2 after 525 s with
   the patched synthesis's stages as hints, the search left one compare
   point, ``reg_rdata[2]``, undecided; and exit 2 after 547 s with release
   1.3.1's stages, where the reference's generated names no longer match. The
   patched RTL against its own synthesis was proved in 51 s, so the
   reference and the hints were sound. The flag register keeps the spare's
   name, ``spare_157_0``, and the search found no partner for it. The stage
   now writes which register each used spare flop holds, and the check names
   the flop in its copy of the netlist as synthesis named the register.
   The job and its settings are unchanged, registers stay free, and the
   proof takes 55 s.

A reading of the plan after these runs (design review rows G1 to G11)
corrected its counts (66 pin edits on 60 nets and one removed, 61 changed
nets, and the rerouting bound of 122 that follows from them), added the
split of the wire figure, and asked that the stage keep leaves behind a
clock gate out of its choice, which its walk of the tree already does.

Own checks on the stage's layout
--------------------------------

All on the working build of commit 6ce7aeb and later, before the recorded
sign-off runs.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - result
   * - ``make equiv``
     - equivalent in 51 s, ``spare_157_0`` compared as
       ``u_registers.write_ignored$_DFFE_PP_``
   * - ``make gds-compare``
     - ``gds layers: 13 differ, all allowed``: M1 to M7 and V1 to V6; every
       base layer, V7, M8, V8 and M9 and the 40 memories' placements equal
       (27.6 s)
   * - ``make gds-compare-broken``
     - ``gds layers: 14 differ, 1 not allowed: Gate 7/0``
   * - ``make scan-flush``
     - 50 of 50 chains, chain 49 304 elements
   * - ``make spare-check``
     - all passed with group 157 used (7 cells) and revision 0x03
   * - ``make spare-check-broken``
     - ``FAIL  used groups: ... (spare_157_3/B still on spare_157_low)``
   * - ``make route-check``
     - all passed, with the ECO's routing (0 DRC, 0 antenna nets) and its
       final report (setup +9.37 ps, hold +5.13 ps)
   * - bench, ``--only lock,design,bench``
     - 17 of 17 items, the patched bench on the patched RTL

Views against release 1.3.1
---------------------------

``make views`` on the stage's layout, against release 1.3.1's views as
sign-off run 12 wrote them: the LEF is equal byte for byte, and the skew
schedule table differs only in the file names of its first line. Both SDC
files differ in 606 lines each, and in nothing but the register that a port
budget names as ``-reference_pin``: ``blocks_sync[13].u_sync.sync_out``
in place of ``delivery_data[63]`` for the register port, and
``u_band_sum.lane[4].east[19]`` in place of
``u_interpolator.lane[7].u_sum.cut_rows_q[2][24]`` for the ``clk_core``
ports. With those names set aside the files are equal. The timing models are
written again from the new extraction, and their breakpoints move by a few
thousandths of a ps.

Sign-off of release 1.4
-----------------------

The configuration's record (commit b2ae6b0) was written by ``signoff run
signoff/cerredo_cfr_eco2.toml --only bench,size,placement,routing,slack,power,constrained,exceptions,sdc
--record`` on the working build of 06beb05, whose ECO DEF is the clean
build's byte for byte (sha256 c7a389798734...). That commit is the release
commit, tag ``v1.4``.

Sign-off run 13, ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of
b2ae6b0 in the project's home with an empty build folder::

  release 1.3.1's layout as rebuilt: eb5030d0454e6c045a37b72282b520dabdf25eb2b559fab43d7011c279f749f2  build/flow/final.def
  layout judged: c7a389798734a75b9e795ffc2700170a9b1c4d845082c65ea2ed165eca7f627b  build/eco2/flow/results/asap7/cerredo_cfr/base/6_final.def
  PASS  frozen       12 of 12 items passed
          note: clock_tree: frozen.except allows 1 changes
  PASS  equiv        6 of 6 items passed
  PASS  rtl          6 of 6 items passed
  PASS  slack        42 of 42 items passed
  PASS  coverage     3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  PASS  goals        8 of 8 items passed
  SIGNOFF PASS cerredo_cfr_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The record came out unchanged. The own scripts that the target runs after it
all passed: clock and area targets, route check, feed points, scan flush (50
of 50, chain 49 with 304 elements), equivalence (37 s), the four-state run,
the spare check with group 157 used and revision 0x03, the GDS comparison
(13 layers differ, all M1 to M7 and V1 to V6), the views, the views check
and its damaged copy. The target took 100 minutes and ended with exit status 0.

The release run, ``signoff run signoff/cerredo_cfr_eco2.toml --release`` in
a clean clone of b2ae6b0 on sign-off run 13's build (69 minutes)::

  PASS  record       17 of 17 items passed
  SIGNOFF PASS cerredo_cfr_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

Coverage on the patched RTL is 99.8% of lines (884 of 886) and 99.7% of
branches (366 of 367), the misses in the set queue as in release 1.3.1.
Mutants: 28 of 30 (93.3%) by both benches and 18 of 20 in control logic;
by the design's own bench alone 90.0% and 90.0%, survivors 7, 9 and 26
(all) and 92 and 93 (control), the same as release 1.3.1's, each with its
reason in the testbench's notes. No mutant of the draw lies in the changed
logic. The bench's planted faults stand in for it: a flag never set, never
cleared, not cleared by a register reset, set by COMMIT, cleared by any
read, and each synchroniser given its register reset back; each was caught
by at least two runs (testbench notes).

CI, ``.ci/run`` in a fresh clone of 06beb05 with an empty HOME: 19 of 19
steps in 24 minutes (the flow 5 minutes, the ECO stage 1 minute, the
``--early`` check 5 minutes, the equivalence of the ECO's netlist with the
patched RTL 82 s). The first CI run, at 69c0fde, failed the equivalence
steps: nothing built the patched synthesis, whose stages the proof reads,
and the same gap had sign-off run 13's first attempt fail ``size`` and
``equiv``, so that run was stopped. Commit 06beb05 makes the sign-off and
the equivalence check build it.

Release 1.4 against release 1.3.1
---------------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.3.1 (sign-off run 11)
     - release 1.4 (sign-off run 13)
   * - setup, func, SS
     - +10.0 ps, ``seq_valid``
     - +10.0 ps, the same path
   * - hold, FF, both modes
     - +2.3 ps, a history memory's write address (estimate)
     - +2.3 ps, the same path (estimate)
   * - ``clk_reg`` registers and insertion delay at SS
     - 303, 61.6 to 67.8 ps
     - 304, 61.6 to 67.8 ps
   * - skew, ``clk_core``, ``clk_dac``, ``clk_reg``
     - 30.9, 13.4, 2.1 ps
     - 30.9, 13.4, 2.1 ps
   * - cells, hold buffers
     - 107,372, 3,946 (1.74%)
     - 107,372, 3,946 (1.74%)
   * - spare cells in use
     - 0
     - 7 of group 157
   * - wire length
     - 962,420 um
     - 962,480 um
   * - signal nets
     - 127,414
     - 127,420
   * - power at the workload, TT
     - 440.45 mW (estimate)
     - 440.45 mW (estimate)
   * - IR drop, VDD and VSS
     - 2.07%, 1.90%
     - 2.07%, 1.90%
   * - synthesised cells (the reference of the proofs)
     - 91,262
     - 91,091, the patched RTL's

Not checked: the DRC deck runs on a draw of 150 of the die's 748 windows,
as for every release; the change's 45 cells lie in windows that this draw
may or may not hold, and the route check's router DRC (0) covers all
windows.
