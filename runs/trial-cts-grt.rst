Trial of the clock tree and global routing
==========================================

The placed design of commit 56d7961 (placement 2, which meets setup with
ideal clocks) was taken through the flow's clock tree and global routing
stages four times, outside the committed flow, with the settings of
``flow/config.mk`` and 8 threads. Nothing here changes the flow. The runs are
named after their folders under ``build/trial``.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - run
     - settings beyond ``flow/config.mk``
   * - stock
     - none (the flow repairs timing right after the tree, against the
       constraints as they were read before it)
   * - budgets
     - clock wires priced on M5 before the tree, ``SKIP_CTS_REPAIR_TIMING``,
       and in ``POST_CTS_TCL`` the constraints read again with the tree built,
       then setup and hold repair, ``HOLD_SLACK_MARGIN`` of 10 ps
   * - leaves
     - as budgets, with the 48 macro clock pins taken off ``clk_core`` before
       the tree and each hung on the nearest free leaf net after it (folder
       ``improved``)
   * - buffered
     - as leaves, but each macro clock pin gets a BUFx4 of its own, driven
       from the net above that leaf

Every figure below comes from a session of its own at one corner, with the
constraints read once the tree is built (port budgets from the mean clock
arrival), and parasitics from global routing. Latencies are the late arrivals
at the clock pins, with the 5% late derate.

What the run showed
-------------------

The stock run repairs against port budgets that still count from an ideal
clock, so an input with a minimum delay of 0 meets a register clocked some
300 ps later. Its worst hold miss after the tree was on the west link's
inputs (−355 ps), it inserted 10,349 hold buffers there and elsewhere, and by
its own reckoning it still missed ``seq_ready`` by 232 ps. Judged with the
budgets that follow the tree it misses setup by 501 ps (TNS −93.7 ns). The
worst path runs from ``seq_data[96]`` through 22 hold buffers, 650 ps of
them, into the west link (``trial-cts-grt/stock_port_path.txt``). Reading the
constraints again after the tree, as the budgets run does, removes almost all
of that. Setup ends at −11 ps at the slow corner and hold at −7 ps at the fast
corner, with 2,762 fewer hold buffers.

The tree itself is good as the tree builder leaves it. ``clk_core`` reaches
its 25,214 flops between 328 and 372 ps at the slow corner (44 ps apart) and
between 198 and 243 ps at the fast corner, inside the 380 ps and 60 ps of the
clock tree plan in "Clocking of cerredo-cfr". The macro clock pins come out
28 ps ahead of the flops' mean, which is the direction that the skew schedule
wants, with 59 ps of spread among them. ``clk_dac`` reaches its 285 flops
between 302 and 319 ps (16 ps). Pricing the clock wires on M5 changed nothing,
since the tree builder prices trunks by the layers that they will be routed
on, and its tree was the same as in the stock run.

Taking the macro clock pins off the tree and hanging them back did not work as
done here. On the nearest leaf they loaded leaves that also drive flops. Those
flops then ran up to 459 ps (153 ps of skew), the macros arrived 54 ps after
the flops' mean, and the hold chains that end at macro inputs rose from 790 to
4,147, with hold still missed by 37 ps at the fast corner. With a buffer of
their own on the net above the leaf the flops kept 53 ps of skew, but the
macros still came 32 ps late on average with 146 ps of spread, because the
nets above the leaves lie at different depths and far from the macros. A
scheduled offset needs a buffer placed for its target latency and checked
after the tree.

``report_clock_skew`` reads 219 to 236 ps on ``clk_core`` and 209 to 214 ps
on ``clk_dac`` at the slow corner in every run
(``trial-cts-grt/clock_latency.txt``). That figure is set by the clock gating
checks. Each of the 93 gates sits one level below the root, so its clock pin
arrives on average 90 ps, and up to 210 ps, before the flops' mean, and the
enable path loses that time. Before repair these were the worst setup paths
(−480 ps at ``u_buffers.band[0].u_channel.u_result_gate``), and sizing
closed them.

Hold buffers are the main cost of the stage. In the budgets run 8,752 hold
chains end on a scan input (SI), against 790 at macro inputs and about 2,300
elsewhere (``trial-cts-grt/cells.txt``). The chains were stitched by location
before the tree, so neighbours on a chain often sit on different leaves.

Global routing goes one track over the derated capacity on 12 to 24 gcell
edges, almost all on M6, and on 4 to 17 once repair is done. Every one of them
still has free tracks. They lie along the pin edges of the macro columns, most
of them at band 1's east column and band 2's two columns (x near 133, 188 and
224 um). No layer is above 36% use (``trial-cts-grt/congestion.txt``). The
picture of the budgets run after global routing (``trial-cts-grt/layout.png``)
shows the cells spread over the channels and the south strip much as at
placement. Each run took about a minute and under 3 GB.

Results
-------

Placement figures are those of placement 2, with ideal clocks. The rest are
at global routing.

.. list-table::
   :header-rows: 1
   :widths: 34 13 13 13 13 14

   * - figure
     - placement 2
     - stock
     - budgets
     - leaves
     - buffered
   * - setup WNS at slow, ps
     - 0
     - −501
     - −11
     - −5
     - −15
   * - setup TNS at slow, ns
     - 0
     - −93.7
     - −0.17
     - −0.02
     - −0.11
   * - hold WNS at fast, ps
     -
     - −10
     - −7
     - −37
     - −8
   * - ``clk_core`` flops, slow, ps
     -
     - 330 to 373
     - 328 to 372
     - 306 to 459
     - 304 to 357
   * - ``clk_core`` flops, fast, ps
     -
     - 195 to 247
     - 198 to 243
     - 180 to 309
     - 178 to 234
   * - macro clock pins, slow, ps (mean)
     -
     - 298 to 349 (320)
     - 295 to 353 (318)
     - 240 to 462 (379)
     - 255 to 401 (354)
   * - ``clk_dac`` flops, slow, ps
     -
     - 304 to 322
     - 302 to 319
     - 292 to 310
     - 298 to 315
   * - hold buffers inserted
     -
     - 14,422
     - 11,660
     - 18,543
     - 15,309
   * - hold buffers, share of cell area
     -
     - 6.3%
     - 5.1%
     - 7.9%
     - 6.6%
   * - cells (no taps or macros)
     - 98,703
     - 114,472
     - 111,574
     - 118,603
     - 115,218
   * - overflowing gcell edges, first route
     -
     - 12
     - 18
     - 24
     - 19
   * - run time (tree, global route), s
     -
     - 35, 19
     - 45, 20
     - 52, 31
     - 33, 15
   * - peak memory, GB
     -
     - 1.9
     - 2.3
     - 2.8
     - 2.7

Right after the tree (its database, with global-route parasitics) the budgets
run stood at −21 ps of setup and −6 ps of hold, and the stock run at −371 ps
and −9 ps (``trial-cts-grt/summary.txt``). The tree builder's own estimate at
placement gave ``clk_core`` 270 to 326 ps with the macros on the tree and 281
to 301 ps without them.

What the next stage needs
-------------------------

* The constraints must be read again after the tree, before any repair, as in
  the budgets run. Its hooks (``build/trial/hooks/pre_cts_wire.tcl`` and
  ``post_cts_budgets.tcl``) are the starting point. The M5 wire setting can
  go, since it has no effect.
* The macro clock pins can stay on the tree for now. They already arrive a
  little early. A scheduled offset needs a buffer placed for a target
  latency, not a leaf that other flops share.
* The registers on port paths must come to the mean latency. At the slow
  corner the ``clk_core`` ones sit 40 ps before it and the ``clk_dac`` ones up
  to 39 ps after it, against the 30 ps of the clock tree plan
  (``trial-cts-grt/port_registers.txt``). The west link's entries, behind
  their own gates, are among the early ones.
* The worst setup path left is ``seq_data`` into the west link entries
  (−11 ps), where four hold buffers that the fast corner needs take 85 ps at
  the slow one (``trial-cts-grt/port_path.txt``). Balancing those registers
  as above should close it.
* Hold at the fast corner still misses by 7 ps on ``fakeram_256x64`` data
  and address inputs, after a repair with both corners loaded and a 10 ps
  margin. A larger margin at the macro inputs, or the early macro clock of
  the schedule, is needed.
* Scan shift hold drives the buffer count. Stitching the chains again after
  the tree, in the order of the leaves, should cut most of the 8,700 chains
  that end on SI pins.

Not checked
-----------

Detailed routing, extraction, antennas beyond the global router's count (0),
shift mode, ``clk_reg`` beyond its latency (92 to 109 ps), and any sign-off
check were not run. The report sessions route globally again with the same
settings instead of reading the flow's guides, so their numbers can differ a
little from the flow's own. The share of hold-buffer area uses the
standard-cell area without macros or taps. The placed design already holds
HB1xp67 and HB2xp67 delay cells (in buffers named ``hold*`` and ``input*``),
which the dont-use list of ``flow/config.mk`` bars. Why placement used them
was not looked into.
