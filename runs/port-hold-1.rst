Port hold 1: hold chains of the sequencer inputs trimmed on the routed layout
=============================================================================

This record covers port hold runs 1 and 2 (``make final`` on 4 threads) on
the routed layout of flow run 26, and the trials of the stage before them.
The port figures come from the port timing on the final database with the
flow's extraction and sign-off's constraints, one corner a session.

Cause
-----

On run 26 the sequencer inputs had +6.2 ps of setup at SS at the worst
(``seq_data[106]``), and +4.8 ps in sign-off run 6. Their hold chains, 681
hold buffers mostly of ``BUFx4``, left 11 to 27 ps of hold at FF, and a
chain shared by both entry flops of a port was sized for the flop that
needed the most. Every picosecond of hold at FF costs about two of setup at
SS on these buffers.

Fix
---

A stage after the clock ECO (``flow/port_hold.tcl``) gives each entry flop
its own tap on its chain, removes the buffers left without loads, and sizes
the last buffer before each flop, as the clocking document describes in
section "Hold chains of the sequencer inputs". The stage's own report in run
2 reads:

::

   port hold: 129 ports, 676 hold cells, setup at SS 4.98 ps, hold at FF 11.80 ps
   port hold: 211 register inputs tapped earlier, 131 buffers removed (80 hold cells)
   port hold: 118 buffers resized
   port hold: 676 to 596 hold cells, setup at SS 5.05 ps, hold at FF 6.12 ps, 0 other groups worse

and, for the port that was worst before:

::

   port            setup SS     after   hold FF     after  cells  after
   seq_data[106]      +4.98    +36.02    +25.81    +12.03      4      3

The stage's figures are in the flow's view (its reference register and
extraction), which reads hold at FF 0.5 ps higher and setup at SS 2.1 ps
lower than the port timing on every sequencer input.

Trials 1 to 4 ran the stage alone on run 26's database. With a 2 ps guard
on the estimated taps, 201 flops moved but ports such as ``seq_data[67]``
kept their chains. The walk then stopped at ``HB1xp67`` cells inside some
trees, and the sizing step also tried buffers inside ``seq_valid``'s logic,
whose setup fell from +5.1 to +1.9 ps in that trial. Walking through ``HB`` cells, sizing
only the trees' own buffers against every flop of the port, and a 0.5 ps
guard fixed those. Trial 3 ended at 4.91 ps of hold after the last routing
and the stage stopped with its error, as it must, so a flop left short now
gets hold buffers from the repair after the sizes are routed.

Results
-------

.. list-table::
   :header-rows: 1

   * - sequencer inputs
     - flow run 26
     - port hold run 1 (5 ps margin)
     - port hold run 2 (6 ps margin)
   * - setup at SS, worst
     - +6.2 ps (``seq_data[106]``)
     - +7.2 ps (``seq_valid``)
     - +7.6 ps (``seq_valid``)
   * - setup at SS, worst of ``seq_data``
     - +6.2 ps
     - +25.3 ps (``seq_data[23]``)
     - +25.0 ps (``seq_data[3]``)
   * - setup at SS, median of the 260 flops
     - +15.7 ps
     - +41.4 ps
     - +40.5 ps
   * - hold at FF, worst (median)
     - +11.3 ps (+20.7 ps)
     - +4.9 ps (+9.1 ps)
     - +5.5 ps (+9.8 ps)
   * - hold buffers on the inputs
     - 681
     - 590
     - 601

Run 2 at commit e9c353d is the one kept. On it ``make route-check
clock-targets area-targets equiv`` passed: no router or antenna violations
in any stage, flow setup +5.05 ps and hold +6.12 ps, hold buffers 6.17 % of
the cell area, every clock target as on run 26, and the routed netlist
equivalent to the RTL. The worst slack of every other path group is the
same as after the clock ECO (clk_core +16.84 ps setup and +9.94 ps hold).

``seq_valid`` stays at +7.6 ps. Its two ``BUFx2`` hold buffers come after
the link's control logic, outside the port's buffer tree, and with 11.2 ps
of hold at FF one of them cannot go. Sign-off was not run on this layout,
so the sign-off figures of the sequencer inputs are not known.
