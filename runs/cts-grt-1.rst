Clock tree and global routing 1
===============================

The clock tree and global routing now run as flow stages (``make cts grt``)
from the committed placement 2. The tree stage builds the tree, reads the
constraints again with ``::clock_tree_built`` set, so that the port budgets
count from the tree's mean arrival, and then repairs setup and hold at both
corners with a 10 ps hold margin (``flow/cts_post.tcl``). Global routing
repairs again on its own parasitics. Each stage writes a DEF next to its
database. On 8 threads the tree stage took 39 s and global routing 15 s, at
2.3 GB.

It ran twice. The first run has the settings of the trial's budgets run
without the M5 clock wire setting, and it gives the trial's figures: the same
11,660 hold buffers (8,229 after the tree, 3,431 at global routing), the same
111,574 cells, 18 overflowing gcell edges and −11 ps of setup.

Hold at the memory inputs
-------------------------

In the first run the fast-corner hold misses were on ``fakeram_256x64`` data
and address inputs::

    u_buffers.band[1].set[0].half[1].u_sram.u_macro/wd_in[56]  275.17  267.91  -7.26 (VIOLATED)
    u_buffers.band[1].set[0].half[1].u_sram.u_macro/wd_in[48]  275.17  269.39  -5.78 (VIOLATED)
    u_buffers.band[2].set[1].half[0].u_sram.u_macro/addr_in[6] 259.34  253.70  -5.64 (VIOLATED)

The worst starts at a register behind a clock gate, clocked at 183 ps, and
reaches the memory (clocked at 224 ps, with its 50 ps hold time) through one
inverter and 32 ps of wire. The repair at global routing ended at +3.9 ps in
its own session, so the report session, routed again with one corner loaded,
sees these nets about 10 ps faster than the repair did. It was not found out
which of the two differences causes it.

The tree stage therefore gives the memories' clock pins a hold uncertainty of
28 ps instead of the clocks' 8, which asks for 20 ps more at those inputs
only. A pin's uncertainty replaces its clock's, so the setup uncertainty of
20 ps is set there as well. The setting lives in the flow's own constraints
(``4_cts.sdc`` and later), not in the project's constraints, and every figure
below was read with the project's constraints alone.

Results
-------

All figures are from a session at one corner with parasitics from global
routing and the constraints read with the tree built, by the trial's report
scripts. Latencies are late arrivals at the flops' clock pins with the 5%
late derate. Skew is that of ``report_clock_skew -setup``.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - trial, budgets
     - run 1
     - run 2, memory margin
   * - setup WNS at slow, ps
     - −11
     - −11.3
     - −2.9
   * - setup TNS at slow, ns
     - −0.17
     - −0.17
     - −0.01
   * - hold WNS at fast, ps
     - −7
     - −7.3
     - −5.5
   * - hold TNS at fast, ns
     -
     - −0.04
     - −0.02
   * - hold buffers inserted
     - 11,660
     - 11,660
     - 13,361
   * - hold buffers, share of cell area
     - 5.1%
     - 5.1%
     - 5.8%
   * - cells (no taps or macros)
     - 111,574
     - 111,574
     - 113,307
   * - cell area with macros, um2
     -
     - 43,830 (68.2%)
     - 43,991 (68.4%)
   * - overflowing gcell edges, first route
     - 18
     - 18
     - 14
   * - ``clk_core`` flops, slow, ps
     - 328 to 372
     - 328 to 372
     - 327 to 375
   * - ``clk_core`` flops, fast, ps
     - 198 to 243
     - 198 to 243
     - 197 to 241
   * - ``clk_core`` skew, slow and fast, ps
     -
     - 115, 84
     - 118, 83
   * - ``clk_dac`` flops, slow, ps
     - 302 to 319
     - 302 to 319
     - 308 to 325
   * - ``clk_dac`` flops, fast, ps
     -
     - 186 to 206
     - 192 to 211
   * - ``clk_dac`` skew, slow and fast, ps
     -
     - 55, 43
     - 56, 43

With the margin every memory input meets hold at the fast corner. The four
endpoints still missing hold are scan inputs (SI) in band 2, the worst at
``u_engine.band[2].u_channel.seed[95]`` (−5.5 ps), which missed by 5.0 ps in
run 1 as well. The margin cost 1,700 hold buffers (136 um2 of them, and
161 um2 of cell area in all). The better setup result should not be credited
to the margin. The worst setup path is still ``seq_data`` into the west link
entries, now at −2.9 ps, and its slack moves with every change to the hold
buffers and sizes around it.

Open points
-----------

* Setup still misses by 3 ps into the west link entries. Bringing the port
  registers to the mean latency, as the trial proposed, was not tried.
* Scan shift hold still misses by up to 5.5 ps at SI pins, and SI chains
  remain most of the hold buffers.
* The ``report_clock_skew`` figures are 115 to 118 ps on ``clk_core`` at
  the slow corner, not the 219 to 236 ps that the trial recorded. Why they
  differ was not looked into.
* Detailed routing, extraction and sign-off were not run. The flow's own
  final slack at global routing differs from the report sessions by about
  10 ps at the memory inputs, for a reason not found.
