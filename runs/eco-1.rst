ECO 1: clip counts on the layout of release 1.1
===============================================

ECO 1 adds CLIP_COUNT (0x07) and the ID revision to flow run 28's routed
layout, as "ECO 1 of cerredo-cfr" plans it. This record gives the patch, what
each step of the stage did on the layout that release 1.2 signs off, the
``[frozen]`` figures against the ECO's goals, timing and clocks before and
after, and the trials that shaped the stage. The stage is ``make eco``
(``flow/eco1.tcl`` with ``flow/eco_cones.py``); the layout was built at commit
a4bca23 by sign-off run 9 from a clean clone, and in the same form
(ECO run 20) before it.

.. image:: release-1.2/eco.png
   :alt: the region that ECO 1 changed: added cells in orange, removed in blue

The picture (``make picture-eco``) shows the middle 90% of the added cells
along the south edge of the core, between the composite section and the
register block; scan buffers at the far ends of long scan wires lie outside
it, all over the die.

The patch
---------

Synthesis of the patched RTL gives 117 new registers (116 flops and the
counting registers' clock gate) and changes the data input of 26 existing
ones, the read data bits whose multiplexer gains address 0x07 and the ID's
revision. Their cones hold 392 gates, mostly inverters (129), AO32 (86) and
OA332 (42) of the read multiplexer, and nine full adders of the counter. A
cone stops at 84 nets of the layout whose own cones an equivalence check
proves equal to the patched logic, among them the peak detector's decisions,
which are not copied.

What each step did
------------------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - step
     - result
   * - cones
     - 509 cells brought in, 76 gates of the old read multiplexer left
       without loads and removed; 9 nets of the layout with under 60 ps of
       setup slack give their new loads through a buffer (7 buffers)
   * - placement
     - new cells legalised alone, at most 8.5 um from their mean position
   * - clock
     - 29 ``clk_core`` registers, the counting gate's 52 and 32 ``clk_reg``
       registers on 7 leaf buffers of their own, fed by 3 buffers beside
       tree nets; their mean latency 1.7 ps before, 4.4 ps after and 8.4 ps
       after their source's mean; the 3 history bits on their neighbours' leaf
   * - scan
     - 116 flops stitched, 106 buffers at the ends of wires over 20 um
       (farthest 276 um); 48 ``clk_core`` chains of 527 to 528 elements (525
       to 526 before), ``clk_reg`` chain 303 (271), ``clk_dac`` 285
   * - electrical repair
     - 69 cells added or resized on the changed nets
   * - routing and repair
     - setup at SS from −56.4 to +9.7 ps (11 cells), hold at FF from −3.6
       to +5.2 ps (6 hold buffers); router DRC 0, antennas 0
   * - final
     - 1,065 nets routed again; hold buffers 3,738 (1.67% of cell area)

Figures against the goals
-------------------------

Sign-off's ``frozen`` check compares the layout with flow run 28's DEF; the
goals were set from the patch's estimate before the recorded runs
(sign-off run 9, ``frozen`` and ``goals``):

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - figure
     - goal
     - measured
     - what it holds
   * - cells added
     - at most 800
     - 675
     - 509 of the patch, 7 taps, 106 scan buffers, 10 clock buffers, and
       the repairs' buffers and sizes of new cells
   * - cells removed
     - at most 120
     - 76
     - the old read multiplexer's gates
   * - cells moved
     - at most 150
     - 0
     -
   * - cells resized
     -
     - 0
     -
   * - nets rerouted
     - at most 2,000
     - 1,226
     - new nets, nets of the layout that gained loads, clock and scan nets

Ports, pins, pin order and outline show no change; placement and the clock
tree change only where ``frozen.except`` lists it (76 and 127 changes), and
every listed name matches a change.

Before and after
----------------

Release 1.1 from sign-off run 8 (its slack also checked again on the
rebuilt layout), release 1.2 from sign-off run 9 and its own checks.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.1
     - release 1.2
   * - setup, func, SS
     - +11.6 ps, ``seq_valid`` to the west link's write select
     - +11.4 ps, same path
   * - hold, FF, both modes
     - +3.4 ps, band 3's ``even_sample[8]`` into its history memory
     - +3.1 ps, band 2's ``engine_sample[0]`` to ``sample_q[0]`` (this
       path read +3.5 ps in release 1.1; band 3's path still +3.4 ps)
   * - skew, clk_core
     - 27.8 ps
     - 27.6 ps
   * - memory clock pins, worst off the schedule
     - 6.0 ps
     - 6.2 ps
   * - carried-peak loop, worst off
     - 5.2 ps
     - 4.9 ps
   * - hold buffers
     - 3,732 (1.68%)
     - 3,738 (1.67%)
   * - placed cells
     - 104,098
     - 104,697
   * - wire length
     - 969,102 um
     - 986,789 um
   * - power at the workload (estimate)
     - 440.1 mW
     - 440.4 mW

Neither changed timing figure lies on a path that the ECO added. On the hold
path the launch clock arrives 0.6 ps and the capture clock 1.0 ps later at FF
(sign-off's timing of both layouts, clock expanded): both hang below
``clkbuf_1_0_0_clk_core``, whose half of the tree gained the feed buffers'
load and rerouted tree nets, and the capture branch moved 0.4 ps more. The
setup path's 0.3 ps was not traced. The clip counter's accumulate missed by
56 ps before the stage's repair, which brought the stage's worst setup to
+9.7 ps in its own timing; sign-off's worst setup is the sequencer path
above.

Trials
------

Twenty runs of the stage on flow run 28's layout shaped it. Each was judged
by its own repair log, ``make clock-targets`` and partial sign-off runs.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - runs
     - seen
     - change that followed
   * - 1
     - setup −114 ps before repair, 1,232 repair cells: a new flop joined a
       chain beside a far decimator register, whose output then drove a
       250 um scan wire (25.9 fF, 332 ps slew)
     - a buffer at each end of a scan wire over 20 um
   * - 2
     - new flops 125 ps early: their nearest "neighbour" was the composite
       section's clock gate, whose clock pin sits high in the tree
     - clock gates are not taken as neighbours
   * - 3
     - the counting gate's 52 registers on one net, 95 ps late: insertion
       delay 407 ps and skew 109 ps, both over their targets
     - leaf buffers under the gate, and the gate placed in the tree by latency
   * - 4, 5
     - sign-off's equivalence check found 9 new registers different: a
       reused net matched by random values only
     - every reuse proved by an equivalence check of the two cones
   * - 5, 6
     - the 13-bit accumulate path 81 ps short before repair, its adder
       muxed into 26 held registers
     - totals taken from the running count one cycle later (edge S+3088),
       then the running count without an enable
   * - 6
     - sign-off: 4 pins over the 320 ps slew limit (weak buffers on long scan
       wires, scan enable from a chain's far element)
     - electrical repair of the changed nets; scan enable from the nearest
       scan flop
   * - 7, 8, 19
     - ``frozen``: 4 start cells moved by one site by the repairs
     - start cells dont_touch and locked while the repairs run
   * - 8, 9
     - new sinks on existing leaves slowed them by up to 18 ps (skew 46.6
       ps against 27.8)
     - leaf buffers of their own for every source's new registers
   * - 10 to 17
     - the tree near the counter is weak delay buffers (BUFx2, BUFx3), and a
       few pins of load on them moved the sinks below by 10 to 56 ps; the
       peak detector's error registers lost up to 67 ps that way
     - a feed buffer beside a tree net where the sinks below move by at most
       3 ps; nets with under 60 ps of slack tapped through a buffer
   * - 18
     - two nets with the same name as their driver, which sign-off's netlist
       reader refuses
     - names of new nets end in ``_out``
   * - 19
     - sign-off's equivalence check found 2 new registers different, whose
       reused nets had been proved against the release's synthesis, not the
       routed netlist
     - cones and reuses found and proved on the routed netlist
   * - 20
     - clock targets, ``frozen``, equivalence and scan flush pass; setup
       +9.7 ps and hold +5.2 ps in the stage
     - the layout of release 1.2

Not run
-------

No gate-level simulation with delays was made of the new crossing (design
review row E1 rests on the design's reason). Sign-off's DRC draws one sample
of its windows, as in release 1.1.
