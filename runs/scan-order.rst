Scan chains ordered by the clock tree
=====================================

Flow run 26 (release 1.0) carries 14,525 hold buffers, 6.20% of the
standard-cell area. The chains were stitched by location after global
placement, before the tree existed, so successive flops often hung on
different leaves of the tree. The shift path from a flop's QN to the next
SI then saw the full skew between two leaves, plus the 5% derates on both
clock paths below the net they share, and the hold repair padded it. Two
thirds of the final hold buffers sat on chains that end at a scan input.

The stitch now runs in the tree stage's hook, after the skew schedule and
before the setup and hold repair (see "Floorplan of cerredo-cfr", section
Scan chains). Slices, groups, chain lengths, ports, port order and the rule on
synchroniser first stages are as before. Within a group the flops are taken
leaf net by leaf net, and the new scan nets get the electrical repair. The
hold repair settings were not changed, so the gain below comes from the order
alone.

Runs
----

Each scan trial ran ``make final`` with 4 threads. Trial 1 started at
placement, which had lost its stitch, and trials 2 and 3 at the tree. Logs,
DEFs and the chain report of each stay in ``build/scan-trial-N``, and the
hold reports in ``build/hold-report``.

Scan trial 1 ordered leaves in classes of 2 ps of early clock arrival at the
fast corner, latest class first and nearest leaf first within a class.

Scan trial 2 priced each leaf-to-leaf step as the capture clock's early
arrival less the launch clock's, plus 5% of both clock paths below the tree
net that they share. The next leaf is the nearest one whose step costs
nothing, taken among the leaves within 10 ps of the latest one left, or
else the cheapest. Before the run the orders were compared on the tree of
flow run 26 by stitching its layout again and counting SI pins with less than
the 10 ps hold margin, without repair: 523 for trial 1's order (438 with
0.5 ps classes), 282 with a 2 ps window, 247 with 5 ps, 240 with 10 ps and
235 with 100 ps. Of the 240, 9 lie inside one leaf, 44 start at a port or
a buffer, and most of the rest are steps that the order could not avoid,
priced at 8 to 13 ps.

Trial 2 failed its checks. One reset synchroniser flop
(``u_core_reset.sync_rst_n``) had been given its SLVT flavour by the
placement repair, which the stitch did not take for a scan element, so its
mux input stayed open::

   FAIL  25769 of 25770 scan elements on a chain
   Verdict: REJECTED (exit 3): candidate-undriven-net ... u_core_reset.sync_rst_n$_DFF_PN0__scan_mux
   (AO22x2_ASAP7_75t_L), open pin A2 has no source and is compared

The chain report had also gained a column that ``make scan-flush`` does not
read. Scan trial 3 takes every flavour of the reset flop and writes the
report as before.

Results
-------

All figures come from ``make hold-report`` on the stage's DEF and logs.
Hold buffers are counted by the chain that they sit on, and a chain is
classed by where it ends: a scan input (SI, or the mux input of a reset
flop), a macro input, a register fed from an input port, or other.

.. list-table::
   :header-rows: 1

   * - final database
     - run 26
     - scan trial 1
     - scan trial 2
     - scan trial 3
   * - hold buffers on scan inputs
     - 9,694
     - 1,152
     - 752
     - 747
   * - on macro inputs
     - 2,374
     - 2,295
     - 2,239
     - 2,346
   * - on port registers
     - 693
     - 667
     - 634
     - 608
   * - other
     - 1,764
     - 1,868
     - 1,843
     - 1,864
   * - hold buffers, total
     - 14,525
     - 5,982
     - 5,468
     - 5,565
   * - share of standard-cell area
     - 6.20%
     - 2.65%
     - 2.44%
     - 2.49%
   * - standard cells
     - 115,526
     - 106,281
     - 105,777
     - 105,947
   * - detailed route wire, mm
     - 1,020
     - 973
     - 976
     - 977
   * - half-perimeter wire, mm
     - 926
     - 882
     - 884
     - 885
   * - global route overflow, tracks
     - 1
     - 3
     - 4
     - 9
   * - flow's setup / hold slack, ps
     - +5.0 / +9.9
     - +0.4 / +10.1
     - +0.2 / +9.8
     - +2.7 / +5.8

By stage, trial 3 against run 26 (hold buffers and share of area):

.. list-table::
   :header-rows: 1

   * - stage
     - run 26
     - scan trial 3
     - of them on scan inputs
   * - tree
     - 10,133 (4.30%)
     - 3,726 (1.64%)
     - 6,246 to 434
   * - global route
     - 13,362 (5.77%)
     - 5,376 (2.41%)
     - 8,830 to 675
   * - final
     - 14,525 (6.20%)
     - 5,565 (2.49%)
     - 9,694 to 747

Ordering alone brings the hold buffers under 3% of the standard-cell area.
About 750 remain on the shift path, on some 410 leaf-to-leaf steps and 25
steps inside a leaf. The rest, 4,800 buffers or 2.15% of the area, lie on
paths that the order does not touch: 2,346 at macro inputs, 608 after input
ports and 1,864 elsewhere. The global route's overflow stays at a few tracks
on single gcell edges, all with free tracks::

   [INFO GRT-9010] 9 gcell edges exceed the adjusted capacity by 9 tracks; all have free tracks.

Checks
------

Every check passes on scan trial 3. ``make floorplan-check``, which now reads
the tree stage's DEF, finds 25,770 of 25,770 scan elements on the 50 chains
and ``clk_core`` chains of 525 to 526. ``make scan-flush`` shifts through all
50 chains, ``scan-flush-broken`` still fails on chain 17 as it must, and
``make equiv`` proves the routed netlist equal to the RTL in 38 s. ``make
area-targets``, ``route-check`` (no router DRC, no slew, capacitance or fanout
violation, setup +2.66 ps, hold +5.82 ps) and ``clock-targets`` pass.

::

   SCAN FLUSH PASS: 50 of 50 chains pass, 5 s
   pass  hold buffers under 7 % of standard-cell area: 5565 cells, 461 um2, 2.49 %

A sign-off slack run on scan trial 3 (``--only slack``, both modes at SS
and FF with extracted parasitics and derates) passed all 42 items in 992 s,
with setup +1.7 ps and hold +6.0 ps, against +4.8 ps and +9.7 ps in sign-off
run 6 on release 1.0. Paths that touch the memories are estimates, since
their timing views are typical only. The rest of sign-off was not run.

::

   PASS  slack        42 of 42 items passed, 992 s
   figures: period_ns=0.666 setup_slack_ns=0.001724 hold_slack_ns=0.005971

``make hold-report`` was seen to fail on a missing DEF and on a global route
log cut short before its overflow line (``hold report: not run``). The
placed design now has no chains, and ``make signoff-early`` on it was not
run.
