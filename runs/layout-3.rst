Layout 3: clock ECO for the skew schedule, power grid, derates after the tree
=============================================================================

This record covers flow runs 23 to 26 (``make final`` on 8 threads). Run 26
at commit d94650b is the layout of the release build, which rebuilt it from
a clean checkout (sign-off run 6). Sign-off runs 4 and 5 were partial runs
(``--only``) on runs 23 and 24.

Skew schedule by a clock ECO on the routed layout
-------------------------------------------------

After flow run 21, seven of the 48 macro clock pins lay 17 to 22 ps from the
-25 ps offset (achieved -47.2 to -3.7 ps). Runs 12 to 21 had all moved or
sized leaf buffers inside the tree, judged on placement estimates. This
attempt works on the routed layout instead. A new stage between detailed
routing and the final report (``flow/clock_eco.tcl``) extracts the layout,
times every macro clock pin as the schedule check does (late arrival, slow
corner, no derates), and brings each pin outside 6 ps back by its own leaf
buffer: a new size within a 72 ps slow-corner slew bound, a BUFx2 delay
stage in front of it, or the tree buffer above it taken out. The changed
cells are legalised with every other cell locked, their nets are routed
again, and the layout is extracted again, for up to eight rounds.

Run 23 applied it to run 21's routed layout. Seventeen pins were outside
6 ps at the start. Six delay stages and three removed stages later, all 48
pins were within 9.2 ps of the offset after seven rounds and 50 s. Sign-off
run 4 (slack, electrical and clocks) passed on it, with setup +1.6 ps and
hold +7.2 ps.

.. list-table::
   :header-rows: 1

   * - run
     - pins beyond 15 ps
     - achieved offset, ps
     - worst error, ps
   * - 21, before the ECO
     - 7 of 48
     - -47.2 to -3.7
     - 22.2
   * - 23, ECO on run 21
     - 0
     - -30.7 to -15.8
     - 9.2
   * - 24, new power grid
     - 0
     - -31.4 to -19.6
     - 6.4
   * - 26, with the repair step
     - 0
     - -33.1 to -19.9
     - 8.1

Sign-off run 5 on run 24 then missed hold by 1.0 ps at FF, from
``u_engine.band[2].u_channel.stage_address[1]`` into the write address of
band 2's history memory. The ECO had added a delay stage to bring that
memory's clock from 20 ps early to its offset, and the launching register is
itself 11 ps early, so the memory's clock no longer led it by the 50 ps
hold time plus uncertainty:

::

   0.1622  launch clock at stage_address[1] (FF, early derate)
   0.2235  data arrival at waddr_in[0]
   0.1820  capture clock at wclk, after clock_delay27850 (late derate)
  -0.0154  clock reconvergence pessimism
   0.0500  library hold time, +0.0080 uncertainty
  -0.0010  slack (VIOLATED)

The ECO stage now ends with a repair on the extracted layout. It reads the
derates again, returns the memory clock pins to the clock's own 8 ps hold
uncertainty (the tree stage's 20 ps of extra margin covered routing changes,
which are done), repairs setup to 3 ps and then hold to 5 ps, and routes the
changed cells. In run 26 that resized one cell for setup (-1.5 to +5.0 ps)
and added 1,163 hold buffers (-2.2 to +9.9 ps), mostly on the inputs of the
four history memories whose clocks moved later. Hold buffers are 6.20% of
the cell area against 7%.

The other kind of attempt named for this miss, a macro clock branch built
after the register tree, was not tried, since the ECO closed the schedule.

Derates after the tree
----------------------

The constraints that the flow writes between stages carry no
``set_timing_derate``. The global-route repair and the final report had timed
without the 5% derates that the tree stage and sign-off use. They now source
``constraints/cerredo_cfr_derates.sdc`` again. In run 25 the global-route
repair inserted 3,229 hold buffers against the derated view, and the final
report showed a -1.5 ps adder path in band 0's interpolator that the
underated report had hidden, which the ECO's setup repair closed in run 26.

Port paths of the sequencer link
--------------------------------

The worst setup path of sign-off run 2 ran from ``seq_data[126]`` into
``u_west_link.entry[1].data[126]`` through five hold buffers. Timed here on
flow run 21 with sign-off's libraries and constraints and the flow's
extraction, one corner a session:

- ``hold17777`` to ``hold17780`` (four BUFx4, 56 ps at FF, 123 ps at SS)
  were inserted by the tree stage's hold repair, in a session with both
  corners and the reference register chosen then. At that point the
  reference sat within 0.1 ps of the mean latency at both corners.
- ``hold24421`` (BUFx2, 23 ps at SS) was inserted by the global-route repair
  on the ``entry[1]`` branch only.
- Without the chain, hold at FF would miss by 41.4 ps. At FF the reference
  register launches at 167.7 ps (early derate) and the entry flop captures
  at 196.4 ps (late derate), and the flop needs 6 ps of hold and 8 ps of
  uncertainty. At SS the same derates put the capture 42 ps ahead of the
  reference.

So the chain is needed, and the repair read the budgets as sign-off does.
The thin setup margin comes from the 5% derates on roughly 300 ps of clock
latency that the reference and the capture flop do not share, paid at both
corners, and from the hold buffers being 2.2 times slower at SS than at FF.
No change was made for it. The flow's own final report read the port paths
some 5 ps better than sign-off, because its reference register, chosen at the
tree stage, had drifted 3 to 5 ps early by routing.

.. list-table::
   :header-rows: 1

   * - sequencer inputs
     - flow run 21
     - flow run 26
   * - worst setup at SS, sign-off
     - +1.7 ps (``seq_data[126]``, sign-off run 2)
     - +4.8 ps (``seq_data[106]``, sign-off run 6)
   * - worst setup at SS, timed here
     - +2.9 ps
     - +6.3 ps
   * - worst hold at FF, timed here
     - +10.1 ps
     - +11.3 ps
   * - median hold at FF
     - +22.2 ps
     - +19.6 ps
   * - worst hold at FF without hold buffers
     - -41.4 ps
     - -43.7 ps

``dac_credit`` carries one hold buffer and keeps 337 ps of setup at SS and
29 to 33 ps of hold at FF. The DAC and sequencer outputs carry none (173 ps
and 58 ps of setup at SS, 41 ps and 34 ps of hold at FF on run 21).

Power grid
----------

The drop map of sign-off run 3 (``layout-3/ir_map_run21.png``) put the eight
worst instances in the history memories. At the worst of them, 39% of the
drop ran along M9 from the point feeds and 51% in M6 to M4 over the memory;
the table by layer is in doc/floorplan.rst. M8 and M9 now run at the deck's
2.0 um maximum width, a VDD and a VSS strap every 6 um (were 1.6 um every
8 um), and the feed points follow this die's bumps.

.. list-table::
   :header-rows: 1

   * - run
     - floorplan estimate
     - sign-off ``ir``
   * - 21, old grid, feed points of an older outline
     - 0.92% / 0.79% (memory power counted once)
     - 2.92% / 2.88% (sign-off run 3)
   * - 21, old grid, same counting as sign-off
     - 2.92% / 2.88%
     -
   * - 24, new grid, this die's bumps
     - 2.06% / 2.10%
     - 2.06% / 2.11% (sign-off run 5)
   * - 26, the release layout
     -
     - 2.06% / 2.12% (sign-off run 6, ``layout-3/ir_map_run26.png``)

Checks on run 26
----------------

``make clock-targets``: clk_core insertion 285.0 to 323.0 ps (mean 305.7),
skew 38.0 ps; clk_dac 250.4 to 259.9 ps, skew 9.5 ps; clk_reg skew 1.7 ps;
macro clock pins within 8.1 ps of -25 ps, loop flops within 3.4 ps of 0.
``make area-targets``: hold buffers 6.20%, SLVT 8.62%, starting utilisation
62.0%, die 333.2 x 209.9 um. ``make route-check``: 0 router violations and
antennas in routing and in the ECO, flow setup +4.98 ps and hold +9.94 ps.

Not checked: the ECO's 72 ps slow-corner slew bound is a proxy for
sign-off's 60 ps typical-corner clock-pin limit, which sign-off's ``clocks``
check judges.
