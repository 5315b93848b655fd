Release 1.5: the reset repairs in a new base layout
===================================================

Release 1.5 mends three port rules at the resets and two timing checks that
were weaker than the documents said. The changes reach the RTL of three
units, the tree stage and global routing's hold repair, and the shift mode's
constraints, so they were laid out once as a new base layout, flow run 34,
and not as a change of the metal layers on release 1.4. Release 1.4's own
change (STATUS after a register reset, WRITE_IGNORED), which had been a
patch on a copy, is in the RTL, and the ID reads revision 0x04. This record
gives each fault with the run that showed it and the run that shows it
mended, the flow runs, and the sign-off of the release.

The faults and their repairs
----------------------------

The testbench that the lock holds was sharpened in three checks: ``seq_ready``
low at every ``clk_core`` edge of a core reset, the first included; a COMMIT
made while the core is held in reset acknowledged within 16 ``clk_reg``
cycles; and after a DAC reset, word 0 of the first block none of whose words
was sent. On release 1.4's RTL the runs ``reset_sweep``, ``settings_meet``,
``reset_order``, ``clip_reset_core``, ``dac_reset_edges``, ``write_ignored``,
``status_reg_reset`` and ``reset_all`` fail for these causes. Six new runs in
the release's bench patch aim at each fault's own inputs. Each was run on
release 1.4's RTL, where it fails for its own cause, and on the repaired RTL
(commit a9d4689), where all 29 runs of both lists pass, in Verilator as
sign-off runs them and in the project's simulator.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - run
     - on release 1.4's RTL
     - on release 1.5's RTL
   * - ``ready_core_reset``
     - fails: a sample set moves at edge n+1 at all seven fall times of
       ``rst_core_n`` (0.02 to 0.646 ns after edge n)
     - passes: no set moves at any edge of the reset
   * - ``commit_core_reset``
     - fails: the COMMITs are acknowledged after 298, 330 and 350
       ``clk_reg`` cycles, after the core's release
     - passes: every request acknowledged at the second edge, the first
       block uses the COMMIT's copy
   * - ``commit_core_twice``
     - fails: the second COMMIT is acknowledged after 290 cycles
     - passes
   * - ``commit_core_held``
     - fails: no acknowledge within 400 cycles of a core held in reset
     - passes
   * - ``dac_reset_seam``
     - fails: the first word after the reset is word 0 of block 2
     - passes: block 1 whole, then block 2
   * - ``dac_reset_drain``
     - fails: blocks 1, 2, 3 and 5 never come, and blocks 4 and 6 are
       replaced by the next
     - passes, block 7 (word 0 in the output register at the reset) lost
       as the rule says

1. A sample set accepted at the first edge of a core reset. ``seq_ready`` was
   a register with a synchronous reset, so it fell only at the edge after the
   assertion, and the set that moved at that edge was dropped with the core.
   It is now the ready register gated by a reset synchroniser of its own
   (``u_ready_reset``), which falls with ``rst_core_n`` and reaches only that
   gate. Sign-off holds the path from the ``rst_core_n`` pin to the
   ``seq_ready`` pin within the resets' 666 ps less the 435 ps output budget.
2. A COMMIT during a core reset held the register port until the core was
   released, because the delivery that the core asked for waited for an
   acknowledge that a core in reset never gives. The core now shows a level
   while it is in reset, and the register side takes a COMMIT at once while
   it sees that level; the copy follows in a delivery of its own
   (``copy_owed``).
3. A DAC reset lost a block none of whose words had reached the link, at a
   seam with a stalled receiver or at the start of a drain. The DAC link
   keeps a parity of the blocks whose word 0 has left the output FIFO,
   cleared only by a core reset, and the set control releases the draining
   set at a DAC reset only if that parity shows its word 0 gone; otherwise
   the set drains again from word 0.
4. The eight history memories had none of the memory hold guard band: the
   tree stage and the clock ECO picked only the pins named ``clk`` of the 32
   buffer memories. Both now take every memory clock pin, and their logs
   show it::

     4_1_cts.log:        [INFO FLW-0035] Memory clock pins: 48 of 40 memories.
     5_4_clock_eco.log:  [INFO FLW-0035] Memory clock pins: 48 of 40 memories.

5. ``scan_en`` was held by case analysis in both modes, so its budget was
   timed by nothing. Shift mode now leaves it free, with its budget against
   each of the three clocks, hold checked against each, and its setup to
   every register held to one shift period by a bound on the port. The first
   try kept the budget against ``clk_core`` alone: sign-off's timing on flow
   run 34 then failed by 6.1 ns at SS on 596 ends of the ``clk_dac`` and
   ``clk_reg`` chains, which the 666 ps crossing bounds caught. The second
   named the port as a ``-through`` point of bounds between each pair of
   clocks; timing passed, but sign-off's exception audit found those six
   exceptions matching no path. The third is the release's.

Flow runs
---------

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - figure
     - flow run 33 (release 1.3.1 and 1.4)
     - flow run 34 (release 1.5)
     - flow run 35 (trial)
     - target
   * - flow's final report, setup / hold
     - +9.4 / +5.1 ps
     - +5.6 / +6.0 ps
     - +12.9 / +5.2 ps
     - met
   * - hold buffers
     - 3,946 (1.74%)
     - 4,945 (2.15%)
     - 4,956 (2.16%)
     - under 3%
   * - hold buffers at memory inputs
     - 2,258 in 985 chains
     - 1,988 in 896 chains
     - not measured
     -
   * - hold buffers ending elsewhere (ports, scan, registers)
     - 1,688
     - 2,957
     - not measured
     -
   * - router DRC
     - 0
     - 0
     - 0
     - 0
   * - global route overflow
     - 2 tracks
     - 15 tracks
     - not measured
     -

Flow run 34 is the release's layout. Its synthesis of the repaired RTL has
92,475 cells against release 1.3.1's 91,302; the 13 new registers account
for little of it, and the rest is the synthesis taking another path through
the same logic. The hold buffers grew by a quarter: fewer end at the memory
inputs and more at the registers and ports beside them, where the repairs
for the history memories now end their chains. How much of the growth comes
from the guard band and how much from the new synthesis was not measured
apart. Flow run 35 put scan_en's budgets against clk_dac and clk_reg into
the constraints that the flow reads as well; the functional constraints need
not change for shift mode, so run 34 is kept.

Sign-off run 14
---------------

``make signoff SIGNOFF_ARGS=--record`` in a clean clone of commit 768df94 in
the project's home, with an empty build folder, on 8 and 4 threads
(about 100 minutes):

* The flow built flow run 34 again; its DEF came out byte for byte as in the
  working build (sha256 219cc8c8ccb5...), as the target prints.
* ``signoff run signoff/cerredo_cfr.toml`` ended **SIGNOFF PASS**: 28
  passed, and frozen, antenna, rebuilt, levels, faults and record not
  applicable. The bench passed 17 of 17 items and gatesim 24 of 24.
  Coverage was 99.8% of lines and 99.7% of branches (99.6% and 99.2% by the
  design's own bench alone). Mutants: 93.3% by both benches and 90.0% by the
  design's own over all modules (28 and 27 of 30), and 90.0% and 80.0% in
  control logic (18 and 16 of 20); the survivors and the catches of the new
  logic are in the testbench notes, section "Mutants". The 15 figures it
  wrote are the record, commit c343a61. Excerpt in
  ``release-1.5/signoff-14.txt``.
* The own scripts then ran: clock targets, area targets, the route check,
  the scan flush (50 of 50 chains), equivalence of the routed netlist with
  the RTL, the four-state run, the spare check, the views and their check,
  and the damaged views failing as they must, all passing. The feed-point
  check failed: ``signoff/power_sources.toml`` still held the bumps of
  release 1.3's die, and the repaired RTL's synthesis gives the floorplan a
  die 0.34 um wider and 0.21 um taller, which moves the bumps by about
  0.1 um. So sign-off's IR drop in this run (1.87% VDD, 1.91% VSS) read
  release 1.3's points. Commit 4426f1e writes this die's points, and
  sign-off run 15 and the release run judge them. Excerpt in
  ``release-1.5/own_checks_14.txt``.

Sign-off's facts show the two timing items:

* Hold at FF: the worst end of the layout is +4.3 ps, ``seq_data[35]`` into
  its skid entry. The worst memory input is +15.4 ps (a buffer memory's
  address), and the worst history memory input +18.4 ps
  (``hist[0]``'s ``wdata_in[49]`` in band 3), where release 1.4 read
  +2.3 ps at a history memory's ``waddr_in[4]``.
* ``scan_en`` in shift mode: 51,974 ends timed from the port; setup at SS
  +3.22 ns at worst (the scan multiplexer of ``u_reg_reset``), hold +72 ps
  at SS and +36.4 ps at FF (``u_fill.far_sample[59]``'s scan enable). The
  constrained check notes that ``scan_en``'s setup is bounded by the
  ``set_max_delay`` on the port, which holds it to one shift period.

Sign-off run 15 and the release run
-----------------------------------

* ``make signoff`` in a clean clone of commit 4426f1e in the project's home,
  with an empty build folder (sign-off run 15, 79 minutes): the same DEF
  (sha256 219cc8c8ccb5...), **SIGNOFF PASS**, 29 passed with the record
  compared, and every own script passing, the feed-point check among them;
  exit status 0. Excerpts in ``release-1.5/signoff-15.txt`` and
  ``release-1.5/own_checks_15.txt``.
* ``signoff run signoff/cerredo_cfr.toml --release`` in a clean clone of
  4426f1e, on sign-off run 14's build (53 minutes): **SIGNOFF PASS**, 29
  passed, nothing open, the lock and the record compared (17 of 17). IR drop
  1.86% on VDD and 1.91% on VSS with this die's feed points (estimate).
  Mutants by the design's own bench alone 90.0% (27 of 30, survivors 8, 10
  and 26) and 80.0% in control logic (16 of 20, survivors 92, 93, 111 and
  112), against bars of 26 of 30 and 14 of 20. Excerpt in
  ``release-1.5/release.txt``.
* CI: ``.ci/run`` in a fresh clone of 4426f1e with an empty HOME passed 17
  of 17 steps in 16 minutes (``release-1.5/ci.txt``). In a clone outside the
  project's home sign-off's ``lock`` has nothing to compare, as before.

Release 1.5 against release 1.4
-------------------------------

Sign-off run 13 judged release 1.4 (ECO 2 on flow run 33), sign-off run 14
release 1.5 (flow run 34).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.4, run 13
     - release 1.5, run 14
   * - cells synthesised, placed
     - 91,091, 107,372
     - 92,435, 109,430
   * - hold buffers
     - 3,946, 1.74% of the cell area
     - 4,945, 2.15%
   * - setup, func, SS
     - +10.0 ps, ``seq_valid``
     - +9.8 ps, ``seq_data[121]``
   * - hold, FF
     - +2.3 ps, a history memory's ``waddr_in[4]`` (estimate)
     - +4.3 ps, ``seq_data[35]``
   * - hold at a history memory input, FF
     - +2.3 ps
     - +18.4 ps (estimate)
   * - ``scan_en`` in shift mode
     - held at 1, no path timed
     - 51,974 ends, setup +3.22 ns (SS), hold +36.4 ps (FF)
   * - insertion delay, SS: clk_core, clk_dac
     - 289.5–320.4, 282.2–295.6 ps
     - 292.1–325.7, 279.1–288.9 ps
   * - skew: clk_core, clk_dac, clk_reg
     - 30.9, 13.4, 2.1 ps
     - 33.6, 9.8, 2.0 ps
   * - memory clock pins against their −25 ps
     - −34.0 to −19.9 ps, worst 9.0 ps off
     - −30.6 to −20.7 ps, worst 5.6 ps off
   * - die
     - 334.353 x 210.591 um, 70,412 um2
     - 334.695 x 210.804 um, 70,555 um2
   * - spare groups
     - 166, 3,044 cells, 1.82%
     - 157, 2,879 cells, 1.70%
   * - power at the workload, TT (estimate)
     - 440.5 mW
     - 442.4 mW
   * - static IR drop, VDD and VSS (estimate)
     - 2.07%, 1.90%
     - 1.86%, 1.91% (release run, with this die's feed points)
   * - coverage by the design's own bench, lines and branches
     - 99.8%, 99.7%
     - 99.6%, 99.2%
   * - mutants by the design's own bench, all and control
     - 90.0%, 90.0%
     - 90.0%, 80.0%

What was not run or stays open
------------------------------

* Sign-off's ``drc`` ran the deck on 150 of the die's 748 windows, as in
  every release; other windows were not drawn for this layout.
* The hold buffers grew by a quarter with the guard band at the history
  memories and with the new synthesis together. The two were not measured
  apart; a run of the repaired RTL with the old selection of memory pins
  would tell.
* Mutants 111 and 112 are caught only by runs of the second bench, so the
  design's own bench catches 16 of the 20 control mutants (80%, against the
  bar of 70%); its twelve runs are the most that sign-off allows.
* A core reset shorter than one ``clk_reg`` period may end before the
  register side sees it. No run checks a COMMIT in that case.
* On silicon, ``seq_ready`` falls at its pin within 231 ps of ``rst_core_n``;
  the runs check the rule at the RTL's edges only.
* Flow run 35 put ``scan_en``'s budgets against ``clk_dac`` and ``clk_reg``
  into the constraints that the flow reads, with false paths between the
  clocks; its sign-off timing failed the constrained check, since those
  false paths took the crossings' bound away, and it was not carried on.
* The spare groups are placed as in release 1.3, and their effect on the
  tree builder's leaves (run record "Release 1.3.1") was not measured again.
