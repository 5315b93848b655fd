ECO 1 of cerredo-cfr: clip counts and ID revision
=================================================

This is the plan of the first engineering change order on release 1.1 (flow
run 28). It adds the register CLIP_COUNT (0x07) and sets the ID's revision
field to 0x01, as the Interface of cerredo-cfr, sections "Register port",
"Clip counts", "Status timing", "Resets" and "Requests that meet", now
define. Release 1.1's RTL, testbench, model and scripts stay as they are:
``make`` still rebuilds flow run 28's database byte for byte, and the change
is applied on a copy of that database by a scripted stage.

Release 1.3 takes the change into the RTL, model and testbench and builds a
new layout from them. The patches in ``eco/``, the stage and its sign-off
configuration, which this plan names below, are therefore found at release
1.2's commit (tag ``v1.2``) and no longer on the main line.

Where the change lives
----------------------

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - file
     - content
   * - ``eco/rtl.patch``
     - the RTL change, applied by ``make`` to a copy of ``rtl/`` in
       ``build/eco/src/``
   * - ``eco/model.patch``
     - the reference model's clip counts, applied to a copy of ``model/``;
       the patched model writes the vectors of the patched bench
   * - ``eco/tb.patch``
     - the bench's new runs and checks, applied to a copy of ``tb/``
   * - ``flow/eco1.tcl`` and its helpers
     - the ECO stage on flow run 28's final database
   * - ``signoff/cerredo_cfr_eco1.toml``
     - the ECO's sign-off configuration: the locked limits unchanged, the
       patched synthesis, the patched bench, a ``[frozen]`` table and the
       ECO's own goals

Logic
-----

Core side (``clk_core``), in the composite section beside the peak detector,
module ``cfr_clip_count``:

* The peak detector's check stage (stage 9) already decides peak[m] for the
  lanes of one composite cycle. Its eight decisions are registered as they
  are, except lane 7 of a pass's last cycle, whose decision waits for the
  next block. The pass history (one register bank per pass) gets one bit
  more, whether that lane 7 led its run; when the same pass of the next
  block enters (stage 8, first cycle) the restored lane 7 is a peak if it led
  and its magnitude is not below the new lane 0, the same compare that
  already picks its restored error. That decision is registered too and
  added to the first cycle's count. It counts only where the pass has
  history, a flag that the engine keeps and a core reset clears, so the
  first block after a core reset counts no carried sample whatever the lead
  bit holds.
* One stage adds the registered decisions (0 to 5 a cycle), and an
  accumulator of 13 bits adds the cycles of a pass, restarting at its first
  cycle. At the last cycle of pass 1 the sum goes to a held pass-1 count; at
  the last cycle of pass 3 the held pass-1 count and the pass-3 sum go
  together into the published 32-bit word, a published toggle flips and a
  published valid level rises, all at one edge (S+3088).
* The counting registers, the published counts among them, are clocked by a
  clock gate of their own that opens in the cycles that count.
* A core reset clears the count pipeline's control, the toggle and the valid
  level at its first ``clk_core`` edge, but never the published counts. They
  change only at the edge that flips the toggle, so the register side never
  takes them while they move, also at a core reset.

Register side (``clk_reg``), in the register block:

* Two-flop synchronisers take the published toggle and the published
  valid level; a third flop on each keeps the last value seen. None of these
  flops, and not the 32-bit copy, is reset by ``rst_reg_n``, so a register
  reset loses nothing and the copy keeps following the core through it.
* The copy is cleared while the synchronised valid level is low. Otherwise
  it is loaded with the published counts when the synchronised toggle
  differs from the last value seen or the synchronised valid level has just
  risen. The counts have been stable for at least one ``clk_reg`` cycle when
  they are taken, and do not change again for 3072 ``clk_core`` cycles. The
  constraints already bound every path from ``clk_core`` to ``clk_reg`` to
  one ``clk_core`` period without clock latency.
* Address 0x07 reads the copy; the ID constant gets revision 0x01.
* After power-up the copy is unknown until the core reset has cleared the
  valid level and it has crossed (three ``clk_reg`` edges). The level stays
  low until the first block ends, long after the register reset of power-up
  (at least 8 ``clk_reg`` cycles) has been released, so the copy reads 0.

Crossings, as sign-off's ``[[crossing]]`` rows: the published toggle and
valid level are synchronisers (two stages, no gating); the published word is
qualified data, captured only behind them.

Scan and clock gating: the new flops are plain flops in synthesis, become
scan flops in the ECO stage like all others, and join chains of their own
clock: the ``clk_core`` flops spread over the shortest ``clk_core`` chains so
that those 48 chains stay within one element of each other, the
``clk_reg`` flops on the ``clk_reg`` chain. The 50 scan ports stay. The
counting registers have a clock gate of their own, as the design's other
register groups have; it joins the tree as the stage below describes.

The ECO stage
-------------

Each step saves a database in ``build/eco/flow/``.

1. Patched synthesis of the copy in ``build/eco/src/`` with the release's
   synthesis script, constraints and settings.
2. Cone import (``flow/eco_cones.py``): a register is changed when it is new,
   or when the function of its data or enable input over its boundary
   (registers by name, ports, memory outputs) differs between flow run 28's
   routed netlist and the patched synthesis. Synthesis and the flow's repairs
   restructure much unchanged logic, so functions are compared by simulating
   both netlists with the same random values on every boundary name, scan
   enable held at 0. For each changed register, its fan-in cone in the
   patched netlist is created in a copy of flow run 28's final database
   (register names match; new gates and nets get an ``eco1_`` prefix). A
   cone stops at registers, ports and memories, and at any net of the layout
   whose cone in the routed netlist a combinational equivalence check proves
   equal, so that logic the layout already has is reused rather than copied.
   The old cone's gates that no longer drive anything are removed. New flops
   become scan flops.
3. Taps: a net of the layout that the cones load and that has less than
   60 ps of setup slack in the start layout (timed on flow run 28's own
   parasitics) gives the new loads through a buffer beside its driver, so
   that the paths it already times do not slow down.
4. Placement: the fill is removed; every start cell is locked, each new cell
   starts at the mean of the placed pins it connects to and follows its new
   neighbours, and the detailed placer legalises only the new cells.
5. Clock: the new registers get leaf buffers of their own, groups of at most
   18 by position for each clock source (the port, or the new clock gate),
   so that no existing leaf takes load. Near the counter the tree is made of
   weak delay buffers that a few pins of load slow by 10 to 45 ps, so each
   group is fed by a buffer beside a tree net, found by climbing from the
   leaves of the nearest flops, where the sinks of the leaf below move by at
   most 3 ps and the group's mean latency lies from 5 ps before to 30 ps
   after its source's mean (delay buffers are added where it is early). The
   three new history bits join the leaf of their nearest neighbour behind the
   composite section's clock gate. No existing tree cell is changed.
6. Scan: each new flop goes into a shortest chain of its clock, ahead of that
   chain's element nearest to it, takes scan enable from the nearest scan
   flop, and joins through a buffer at each end of a wire longer than 20 um,
   so that the wire loads no functional output. A chain report in the stitch
   step's form is written for the scan flush.
7. Electrical repair of the changed nets on estimated wires, with every other
   net and every start cell dont_touch.
8. Routing: the changed cells are legalised with all others locked, and the
   nets whose pins changed are routed again.
9. Repair: setup and hold at the ends that miss the release's derived
   margins (setup 8 ps, hold 5 ps), with the clock cells and every start cell
   dont_touch, so that the repair buffers and sizes only the ECO's own cells
   and no start cell moves; then routing of the changed nets again.
10. Fill, the final report, DEF and GDS.

``[frozen]`` starts at flow run 28's final database and keeps ports, pins,
pin order and outline, placement and clock tree. What the change needs is
listed as exceptions: the removed gates of the old read multiplexer, and the
new clock sinks, gate, leaf and feed buffers.

Goals
-----

The goals (cells added, removed and moved, nets rerouted) are set from the
patched synthesis's cone sizes before the first ECO run and are not
loosened afterwards; the sign-off configuration holds them as
``[[goal]]`` rows.

Tests
-----

In the patched bench: the counts against the model on the workload, on a
block with peaks joined across cycles and on a block with no peak; a read in
every ``clk_reg`` cycle around an update; a core reset and a register reset
in each ``clk_reg`` cycle around an update, each alone, with a read in the
first cycle after each reset ends; the ID. Sign-off's mutants run on the
ECO's configuration. The equivalence check proves the ECO's netlist equal to
the patched RTL's synthesis; the scan flush shifts through all 50 chains of
the ECO's netlist.
