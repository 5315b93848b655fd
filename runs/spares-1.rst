Spare cells: flow runs 29 to 33
===============================

Release 1.3 builds a new base layout from the RTL with the clip count and
the revision tie cells, and adds spare cell groups for later metal-only
fixes ("Floorplan of cerredo-cfr", section "Spare cells"). These runs took
the flow from the new RTL without spares to the layout that release 1.3
signs off. Each ran the whole flow on 6 or 8 threads in 5 to 11 minutes;
run 33 ran from the clock ECO on.

.. image:: release-1.3/spares.png
   :alt: the spare groups in orange and the revision tie cells in blue over the routed layout

The picture (``make picture-spares``) shows flow run 33's 166 groups, each
drawn as a square a little larger than its cells, and the eight revision tie
pairs beside the register port in the south.

Flow run 29: the new RTL, no spares
-----------------------------------

Synthesis gives 91,302 cells (90,651 in release 1.1), of which 25,886
registers. With the core sized for 62% of the scan netlist and about 250 um2
of spares (``CORE_UTILIZATION`` 58.7), the die is 334.353 x 210.591 um
(70,411 um2, locked limit 70,900), against 333.228 x 209.888 um before. The
flow's final report read setup +12.0 ps and hold +5.1 ps, with no router
DRC.

The floorplan's tie repair had replaced the revision tie cells by new ones
at their loads, and its sweep of dead logic had removed the open ones (none
of the 16 names was left in the floorplan's DEF). The floorplan hook now
marks them dont_touch first, and the repair then reports "3 tie(s) keep
several loads" and leaves all 16 in place.

Placing the groups
------------------

The first script put the groups on a diamond lattice of radius 17 um after
global placement, moved the points that fell on macros to free rows, and
filled in a group wherever logic lay further than 18 um from one. Each try
ran on the globally placed database alone:

.. list-table::
   :header-rows: 1
   :widths: 52 12 12 24

   * - try
     - groups
     - share
     - cause
   * - lattice, fill-in at 18 um
     - 236
     - 2.99%
     - 55 of 114 lattice points moved by up to 16 um off macros; each move
       left strips for the fill-in
   * - lattice, fill-in at 19 um
     - 206
     - 2.61%
     - the same, and the core's edge rows lie 1.5 radii from the nearest
       row of points
   * - greedy cover of cells, 2 um grid, radius 16 um
     - 181
     - 2.29%
     - weighting by cells crowds the dense regions and leaves slivers, and
       cells that global placement left over the macros each drew a group
   * - greedy cover of grid squares, 1 um grid, radius 17 um
     - 172
     - 2.18%
     - the cells over the macros
   * - the same on the legal placement
     - 160
     - 2.05%
     -
   * - and redundant places dropped, ``NAND3x1`` and ``XNOR2xp5`` out of
       the kit, the clock gate in every third group
     - 147
     - 1.61%
     - flow run 30

Placing the groups once the placement is legal, and legalising the logic
around them, removed the cells over the macros from the cover. The smaller
kit follows the design review's row M1.

Flow run 30: the first layout with spares
-----------------------------------------

147 groups, 286 um2 at placement. The flow's final report read setup +9.4 ps
and hold +5.1 ps, with no router DRC, and equivalence of the routed netlist
with the RTL passed with the spares in it (50 s). Two checks failed:

* The spare check's reach: 21 cells lay more than 20 um from a group, the
  worst 28.4 um. 19 of them were hold buffers that the tree and global-route
  repairs put after the groups were placed, at the ``scan_in[15]`` pin on the
  south edge and at the write-data pins of two memories, where no logic had
  stood.

      FAIL  reach: 100188 of 100205 logic cells within 20 um of a complete group, worst hold14964 at 28.38 um from group 90

* The scan flush and the floorplan check lost chain 11 after
  ``u_settings.settings_ready``. Its next element is the reset synchroniser
  ``u_core_reset.sync_rst_n``, whose scan multiplexer (an AO22) had its two
  A inputs swapped by timing repair, so the chain arrived on A1 and
  ``scan_en`` on A2. The inputs are equal in the AO22, so the chain shifts,
  and both checks expected the chain on A2 only. They now accept either
  order, and the scan flush passes all 50 chains.

Flow run 31: the ports' and the macros' pins in the cover
---------------------------------------------------------

The cover now counts the pins of the ports and of the macros as logic. That
gave 166 groups (2,712 cells and 332 tie cells, 337 um2, 1.82% of the
18,519 um2 of standard cells of the routed layout), and the spare check
passes on the clock tree stage and on the routed layout:

::

  PASS  groups: 166 groups, 166 complete with two tie cells, the 16 base cells and ICGx2 in every group numbered a multiple of 3
  PASS  area share: 337.4 um2 of spares over 18518.6 um2 of standard cells without spares, taps, fill and end caps, 1.82 % (1 to 2 %)
  PASS  reach: 101351 of 101351 logic cells within 20 um of a complete group, worst rebuffer11980 at 18.36 um from group 75
  PASS  revision ties: 8 of 8 pairs fixed, dont_touch, abutted in one row, reading 0x02 (0x02) with the other cell open, at most 0.99 um from the register block's centre (136.27, 7.04) within 30 um

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - flow's final report
     - run 29
     - run 30
     - run 31
   * - spare groups, share
     - none
     - 147, 1.6%
     - 166, 1.8%
   * - setup at SS, ps
     - +12.0
     - +9.4
     - +11.6
   * - hold at FF, ps
     - +5.1
     - +5.1
     - +5.2
   * - router DRC, antennas
     - 0, 0
     - 0, 0
     - 0, 0
   * - farthest logic from a group, um
     -
     - 28.4
     - 18.4

Flow run 31 failed one clock target:

::

  FAIL  clock slew at most 60 ps at the typical corner on 48 macro clock pins (worst 74.1 ps at u_buffers.band[3].set[3].half[1].u_sram.u_macro/clk)

The skew schedule had moved that memory's leaf buffer up beside a driver at
(272.6, 136.6) um, 86 um from the clock pin at (303.2, 81.5) um, since it
came nearest the target there. The routed wire gave 99 ps of slew at the
typical corner. The clock ECO's move of the leaf beside the pin took the pin
29 ps early and was undone, and two delay stages brought the slew to 74 ps.
In flow run 30 the same pin had kept its leaf in place (25 ps). The moved
leaves of flow runs 30 and 31 otherwise lay at most 47 um from their pins,
with at most 66 ps before the clock ECO, which the ECO mended.

Flow runs 32 and 33: the clock schedule
---------------------------------------

Flow run 32 passes over any driver more than 50 um from the macro pin. The
pin kept its leaf in place (282.0 ps, within the schedule's first pass), and
the worst slew at the typical corner came to 57.2 ps. One pin then stayed
14.0 ps off its offset, inside the 15 ps target but well beyond release
1.2's 6.2 ps. The clock ECO had found two edits that brought it to +2.7 ps
and +4.7 ps, and undid both because each pushed a history memory's clocks on
the same tree net from -4.5 or -5.9 ps to -6.5 ps, out of the 6 ps aim:

::

  u_buffers.band[2].set[0].half[1].u_sram.u_macro/clk: stage -11.9 to +4.7 ps, gain estimated -15.9, achieved -16.6 ps, slew 37.8 to 38.1 ps, undone
      pushed out: u_engine.band[2].u_channel.hist[0].u_sram.u_macro/wclk -5.9 to -6.5 ps

The ECO now also keeps an edit that lowers the largest error among its pin
and the neighbours that it pushes. Flow run 33 ran the ECO again on flow run
32's routed layout, with seven rounds: every macro clock pin within 9.0 ps of
its offset, the carried-peak loop within 5.7 ps, the worst slew 57.2 ps, and
the clock targets pass. Setup and hold in the flow's final report did not
move.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - flow run
     - 31
     - 32
     - 33
     - release 1.2
   * - setup at SS, ps (flow's report)
     - +11.6
     - +9.4
     - +9.4
     - +9.7
   * - hold at FF, ps (flow's report)
     - +5.2
     - +5.1
     - +5.1
     - +5.2
   * - memory clock pins, worst off the schedule, ps
     - 11.8
     - 14.2
     - 9.0
     - 6.2
   * - memory clock pin slew at TT, worst, ps
     - 74.1
     - 57.2
     - 57.2
     - 58.5
   * - clk_core skew, ps
     -
     - 29.1
     - 30.9
     - 27.6

The flow's worst setup moves by a few ps between runs on paths that the
groups do not touch, since the placement around them changes. Flow run 33
is the layout of release 1.3; its sign-off figures are in the run record
"Release 1.3".

The floorplan check's broken copy (``make floorplan-check-broken``) moves one
spare input onto a net of the logic, unfixes one spare cell and clears its
dont_touch, and drives revision bit 3 from its high cell; the spare check
fails on all three.
