Release 1.1
===========

Release 1.1 keeps the RTL of release 1.0 (frozen at b2399e9) and changes the
layout flow in four places: the scan chains are stitched on the built clock
tree, every hold repair pads only the ends that miss a derived margin, a
step after the clock ECO trims the hold chains of the sequencer inputs, and
the clock ECO stage has the fixes of design review rows C1 to C6. The
layout is flow run 28, built at commit dc92987. Sign-off run 8 rebuilt it
from a clean clone of that commit in the project's home, DEF byte for byte
(sha256 100d59e9...). The release run judged the build of the same layout in
the project's main checkout.

Flow runs 27 and 28
-------------------

The changes were first made on the layout of flow run 26 in three lines of
work side by side (run records "Scan chains ordered by the clock tree", "Layout 4" and "Port hold
1") and then run together. Flow run 27 (commit 47293bc) combined them with
the clock ECO's hold margin at 3 ps and its setup repair aimed at 3 ps. Its
sequencer valid input came out at +3.6 ps of setup at SS in the flow,
under release 1.0's +4.8 ps, and the ECO's setup repair, aimed at 3 ps, had
nothing to do there. The input passes two gates of the link's control
(``NAND2x2`` and ``AOI21xp5``) ahead of its hold buffers. Flow run 28
(commit dc92987) aims the ECO's setup repair at 8 ps. It changed 6 cells
and brought the input to +11.0 ps in the flow (+11.6 ps at sign-off), and
puts the ECO's hold margin back to 5 ps, since 3 ps had left +1.1 ps at
sign-off on flow run e3.

::

   hold buffers before the tree stage's repair: 56 cells, 3.3 um2, 0.02 % of standard-cell area
   hold buffers after the tree stage's repair: 3257 cells, 268.6 um2, 1.46 % of standard-cell area
   hold buffers after the global-route repair: 3716 cells, 307.2 um2, 1.67 % of standard-cell area
   clock ECO repair: setup 3.55 to 5.86 ps (6 cells), hold -1.12 to 5.22 ps (27 cells, 24 hold buffers added)
   port hold: 505 to 497 hold cells, setup at SS 11.05 ps, hold at FF 6.24 ps, 0 other groups worse
   hold buffers after the sequencer hold step: 3732 cells, 308.7 um2, 1.68 % of standard-cell area

Hold buffers
------------

``make hold-report`` on the tree, global-route and final DEFs of each run:

.. list-table::
   :header-rows: 1

   * - hold buffers, by where their chain ends
     - flow run 26 (1.0): tree / global route / final
     - flow run 28 (1.1): tree / global route / final
   * - scan input
     - 6,246 / 8,830 / 9,694
     - 288 / 326 / 331
   * - macro input
     - 2,205 / 2,339 / 2,374
     - 1,890 / 2,113 / 2,116
   * - port register
     - 608 / 680 / 693
     - 493 / 525 / 517
   * - other
     - 1,074 / 1,513 / 1,764
     - 586 / 752 / 768
   * - total
     - 10,133 / 13,362 / 14,525
     - 3,257 / 3,716 / 3,732
   * - share of standard-cell area
     - 4.30% / 5.77% / 6.20%
     - 1.46% / 1.67% / 1.68%
   * - added by the stage
     - 10,084 / 3,229 / 1,163 (ECO)
     - 3,201 / 459 / 24 (ECO), −8 (sequencer step)

.. list-table::
   :header-rows: 1

   * - layout
     - flow run 26 (1.0)
     - flow run 28 (1.1)
   * - standard cells, without fill and taps
     - 115,526
     - 104,098
   * - detailed-route wire length (flow)
     - 1,019,882 um
     - 969,080 um
   * - global-route overflow
     - 1 track on 1 edge
     - 2 tracks on 2 edges, every edge with free tracks
   * - scan steps with a hold chain
     - 5,607
     - 158

Sequencer and DAC ports
-----------------------

Timed on the final database with the sign-off libraries and the flow's
extraction, one corner a session (the port timing of the clocking document,
section "Port registers across corners"). Arrivals are midway between early
and late, in ps.

.. list-table::
   :header-rows: 1

   * - figure
     - flow run 26 (1.0), SS / FF
     - flow run 28 (1.1), SS / FF
   * - ``clk_core`` reference register
     - 298.0 / 181.3
     - 302.8 / 183.0
   * - ``entry[0]`` flops, mean
     - 295.4 / 181.3
     - 304.2 / 183.9
   * - ``entry[1]`` flops, mean
     - 299.3 / 183.2
     - 297.8 / 181.5
   * - ``seq_*`` setup at SS, worst (median)
     - +6.2 (+15.7)
     - +9.6 (+32.2)
   * - ``seq_*`` hold at FF, worst (median)
     - +11.3 (+20.7)
     - +7.6 (+12.0)
   * - hold cells on the sequencer inputs
     - 681
     - 501
   * - ``dac_credit`` setup / hold
     - +336.5 / +32.9
     - +355.1 / +20.4
   * - DAC outputs setup / hold, worst
     - +193.7 / +41.8
     - +203.3 / +43.4

Sign-off reads the sequencer inputs at +11.6 ps (``seq_valid``) and +15.0 ps
(``seq_data[65]``) on the same layout. The aim of 20 ps on every ``seq_*``
input is not met. Three attempts were made: a clock branch of the entries'
own was looked for and found unneeded, since the entries already track the
reference at both corners; the hold repairs were limited to the ends that
miss a derived margin; and the sequencer hold step gives every entry flop its
own tap and sizes the last buffer. What limits the figure is the window that
the ports leave. Hold at FF needs up to 45 ps of delay, because the input
delay counts from the reference pin and the timer gives no common-path
credit for it, so the 5% derates open 26 ps between the reference's early
and the entry's late arrival at FF and 47 ps at SS. Every delay cell that
covers hold at FF costs about twice its delay at SS, and the steps are 10 to
14 ps at FF. ``seq_valid`` also passes two gates of the link's control
before its hold buffers.

Sign-off run 8: ``make signoff --record``
-----------------------------------------

``make signoff SIGNOFF_ARGS=--record`` in a clean clone of dc92987 beside the
project's other folders, with an empty build folder, synthesised the RTL, ran
the flow to GDS, ran the whole sign-off on 4 threads in 63 minutes and then
every project script that the target names. The routed DEF equals flow run
28's (sha256 100d59e9...); the GDS has the same size and differs only in the
date fields of its records (980 bytes).

The sign-off command ended **SIGNOFF PASS**: 28 checks passed, and frozen,
antenna, rebuilt, levels, faults and record had nothing to judge (the run
wrote the record, which commit 1be42e7 holds). ``lock`` compared the locked
limits and the locked testbench. Excerpts are in ``release-1.1/signoff-8.txt``
and ``release-1.1/own_checks.txt``.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - where
   * - setup, worst
     - +11.6 ps
     - func, SS, ``seq_valid`` into ``u_west_link.write_select``
   * - hold, worst
     - +3.4 ps
     - FF, both modes, ``u_engine.band[3].u_channel.even_sample[8]`` into a
       history memory (estimate: typical-only memory views)
   * - power at the workload, TT
     - 440.1 mW, of it 353.2 mW in the memories and 86.9 mW in the
       standard cells (estimate)
     - sign-off ``power``
   * - static IR drop
     - 2.06% VDD, 2.12% VSS (estimate)
     - band 2's and band 1's history memories
   * - wire length
     - 969,102 um, 1,005,366 vias
     - sign-off ``routing``
   * - coverage, mutants
     - 99.8% lines, 99.7% branches; 90.0% of the control mutants by the
       design's own bench (93.3% of all with the second bench)
     - survivors 7, 25, 91 and 92; mutant 9 is caught by the second bench
   * - bench
     - 17 of 17 items, 4004 MS/s, 2075.6 ns block latency
     -
   * - DRC
     - no marker outside the 15 rules that stock blocks break too
     - 143 of the die's 714 windows

Release run
-----------

``signoff run signoff/cerredo_cfr.toml --release -j 4`` at commit 1be42e7
(dc92987 and the record of sign-off run 8) in the project's home, on the
build of flow run 28 that ``make final`` made there (its DEF equal to
sign-off run 8's), ended **SIGNOFF PASS** in 60 minutes (``release-1.1/release.txt``): 29
checks passed, with ``lock`` comparing the locked limits and testbench and
``record`` comparing the run's figures with the record of sign-off run 8
(17 of 17 items). frozen, antenna, rebuilt, levels and faults had nothing to
judge. At a release only the design's own bench counts for the mutants, so
mutant 9, caught by the second bench, is a fifth survivor there (90.0%
caught, passing), as in release 1.0.

Continuous integration
----------------------

``.ci/run`` in a fresh clone of 1be42e7 with an empty HOME passed 15 of 15
steps. A first run at f17be06 failed one step: the early sign-off on the
placed design found the D pins of the five reset synchronisers' scan
multiplexers unconstrained in shift mode, because the chains now exist only
from the tree stage on. ``make signoff-early`` reads the tree stage's DEF
since commit 0466f0a, and passes there.

Draws of sign-off's DRC windows
-------------------------------

Sign-off's ``drc`` judges 143 of the die's 714 windows in a run. Four more
draws ran on flow run 28's GDS, one run each,
``signoff run signoff/cerredo_cfr.toml --only drc --seed N --out
build/signoff-drc-N`` for N = 1 to 4, beside the other work. Each ended with
its drc check passing (3 of 3 items). ``make drc-windows`` (a script that
places each window by the layers it clips, and fails on a folder without
windows or with an unreadable marker list) gives the windows that the five
draws covered together (``release-1.1/drc_windows.txt``):

.. list-table::
   :header-rows: 1

   * - draw
     - windows
     - not covered by an earlier draw
     - markers, all in the stock rules
   * - sign-off run 8
     - 143
     - 143
     - 269,993 in 15 rules
   * - seed 1
     - 143
     - 83
     - 276,360 in 13 rules
   * - seed 2
     - 143
     - 59
     - 276,624 in 16 rules
   * - seed 3
     - 143
     - 44
     - 273,921 in 15 rules
   * - seed 4
     - 143
     - 33
     - 277,695 in 15 rules

Together they covered 362 of the 714 windows (50.7%). No draw found a
marker outside the rules that stock blocks break too, so nothing needed a
fix. The 16 rules with markers are the kit's cell and abutment rules
(``GATE.S.1``, ``LIG.*``, ``M1.S.2``, ``V0.S.1``, ``V1.S.4``), the wire
rules that the technology LEF does not give the router (``M4.S.3`` to
``M4.S.5``, ``M5.S.5``), and the via arrays under the grid's straps
(``V2.M3.AUX.2`` and ``V4.M5.AUX.2`` to ``V7.M8.AUX.2``).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (flow run 26, sign-off runs 6 and 7)
     - release 1.1 (flow run 28, sign-off run 8)
   * - setup, worst, sign-off
     - +4.8 ps (``seq_data[106]``)
     - +11.6 ps (``seq_valid``)
   * - hold, worst, sign-off, FF
     - +9.7 ps
     - +3.4 ps, met in both modes
   * - ``seq_*`` setup at SS, sign-off
     - +4.8 ps
     - +11.6 ps (aim 20 ps, not met)
   * - hold buffers, share of standard-cell area
     - 6.20% (14,525)
     - 1.68% (3,732)
   * - standard cells after routing
     - 115,526
     - 104,098
   * - standard-cell area (sign-off)
     - 19,530 um2
     - 18,406 um2
   * - wire length (sign-off)
     - 1,021,855 um
     - 969,102 um
   * - global-route overflow
     - 1 track
     - 2 tracks, every edge with free tracks
   * - power at the workload, TT (estimate)
     - 443.1 mW (89.9 mW standard cells)
     - 440.1 mW (86.9 mW standard cells)
   * - static IR drop (estimate)
     - 2.06% VDD, 2.12% VSS
     - 2.06% VDD, 2.12% VSS
   * - clk_core insertion delay, SS
     - 285.0 to 323.0 ps
     - 296.8 to 324.6 ps
   * - clk_dac insertion delay, SS
     - 250.4 to 259.9 ps
     - 253.1 to 262.5 ps
   * - skew: clk_core, clk_dac, clk_reg
     - 38.0, 9.5, 1.7 ps
     - 27.8, 9.3, 2.0 ps
   * - memory clock pins, worst off the −25 ps offset
     - 8.1 ps
     - 6.0 ps
   * - carried-peak loop, worst off its offset
     - 3.4 ps
     - 5.2 ps
   * - memory clock pin slew at TT, worst
     - 65.1 ps, unchecked
     - 58.5 ps, bounded at 60 ps
   * - SLVT share of cells
     - 8.62%
     - 8.26%
   * - die
     - 69,941 um2
     - 69,941 um2
   * - router DRC, antennas
     - 0, 0
     - 0, 0
   * - sign-off DRC windows judged
     - 143 (one draw)
     - 362 (five draws)

Every figure of release 1.0 is kept or improved except four. Hold slack is
smaller by design, since the repairs no longer pad ends that meet their
margin. The latest ``clk_core`` flop is 1.6 ps later and ``clk_dac`` 2.6 ps,
and the carried-peak loop lies 5.2 ps from its offset (3.4 ps before); the
tree was built on a placement made without the scan nets, and all three stay
well inside their targets (380 ps and 15 ps). Rate, latency, coverage,
mutants and the die are unchanged.

Not run or not met
------------------

- The 20 ps aim on the ``seq_*`` inputs (best +11.6 ps at sign-off).
- What is left of review rows C3 and C5 (design review): on flow run 21's
  layout one late pin stays 27.0 ps off; a resize still routes its tree net
  again in full and the pins of one net are not edited together.
- Four figures of release 1.0 were not kept (section "Before and after"):
  hold +3.4 ps against +9.7 ps, the latest ``clk_core`` and ``clk_dac``
  flops 1.6 and 2.6 ps later, and the carried-peak loop 5.2 ps off its
  offset against 3.4 ps, each still inside its target.
- The hand-off views were rebuilt and checked by ``make signoff``, but not
  tried in a top-level run.
