ECO 2 of cerredo-cfr: STATUS after a register reset, WRITE_IGNORED and revision 0x03
===================================================================================

This is the second engineering change order, and the first made in the metal
layers alone. It is applied to the routed database of release 1.3.1 (flow
run 33) and released as 1.4. Three changes make it up, as the Interface of
cerredo-cfr gives them from release 1.4 on:

* ENGINE_BUSY and BLOCKS show the core in every STATUS read, also in a read
  taken at the third or fourth edge after a register reset (sections
  "Status timing" and "Resets");
* STATUS bit 2, WRITE_IGNORED, is set by every acknowledged write at an
  address that holds no writable register and cleared by the STATUS read that
  returns it (section "Ignored writes");
* the ID reads revision 0x03 (section "Revisions").

The make targets, scripts and configuration named below run at the commit of
release 1.4, b2ae6b0. Release 1.5 is a new base layout whose RTL holds these
changes, so the ECO is no longer part of the build.

No cell is added, removed, moved or resized. The spare cells and revision tie
pairs that release 1.3 laid out for such a change (floorplan document,
section "Spare cells") and the synchronisers' own gates are rewired, and the
changed nets are routed again. Release 1.3.1's RTL, testbench, model and
scripts stay as they are, so ``make`` still rebuilds flow run 33's database
byte for byte, and the ECO stage starts from it only when its DEF hash is
flow run 33's.

Where the change lives
----------------------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - file
     - content
   * - ``eco/rtl.patch``
     - the RTL change, applied by ``make eco-src`` to a copy in
       ``build/eco2/src/``
   * - ``eco/tb.patch``
     - the bench's new runs and the changes to its existing ones
   * - ``flow/eco2_nets.py``
     - finds the nets of the routed netlist that the change taps, by what
       they compute
   * - ``flow/eco2.tcl``
     - the ECO stage on flow run 33's final database
   * - ``signoff/cerredo_cfr_eco2.toml``
     - the ECO's sign-off configuration: the locked limits, the patched RTL
       and benches, a ``[frozen]`` table and the ECO's own goals

The model needs no patch, since the change touches nothing that the model
computes.

The logic
---------

In RTL the change is small. The seventeen synchronisers of ENGINE_BUSY and of
the Gray-coded BLOCKS get ``rst_n`` tied high, as the clip count's already
had. A register ``write_ignored`` is set by a write taken at an address
outside 0x01 to 0x05, cleared by a STATUS read taken and by the register
reset, and read as STATUS bit 2. ``REVISION`` becomes 0x03.

In the routed netlist every synchroniser stage takes its D from a two-input
``NOR2`` of its data and the inverted register reset. Tying the reset input
to the data net gives ``NOR2(x, x)``, which is the stage's function with the
reset released, so the reset goes without a spare cell. ``flow/eco2_nets.py``
finds each gate and its reset input by simulation and checks that identity
for each of the 34 gates before the stage may run.

WRITE_IGNORED takes seven cells of one spare group. Synthesis left the
register block with decode terms that the new logic can share, and the stage
finds them by the function they compute, from random values on the
registers and ports, rather than by their generated names.

.. list-table::
   :header-rows: 1
   :widths: 26 22 52

   * - net
     - cell
     - function
   * - clear or reset
     - ``NAND2x1``
     - NAND of "no STATUS read taken" and the released register reset
   * - kept
     - ``NOR2x1``
     - the flag, held while no clear or reset comes
   * - ignored address
     - ``AOI22x1``
     - NOR of "address 0 to 3 and not 0" and "address 4 to 7 and bit 1
       low", which is 1 at 0x00 and 0x06 to 0x1F
   * - next, inverted
     - ``AOI21x1``
     - NOR of "write taken and ignored address" and "kept"
   * - next
     - ``INVx2``
     - the flop's D
   * - flag
     - ``SDFHx1``
     - the state bit; QN is its complement
   * - STATUS bit 2
     - ``OAI21x1``
     - the old read term of bit 2 OR "STATUS read taken and flag", which
       now drives D of ``reg_rdata[2]``

The register reset reaches the flag in three places. The two "taken" nets
that the stage taps already hold it, since synthesis built the register
block's request decode from ``reg_req``, ``reg_ack`` and the released reset,
so no set and no STATUS read term is true while the reset is asserted. The
``NAND2`` on D clears what the flag keeps, as the floorplan document asks of a
spare flop in a domain with a reset. ``flow/eco2_nets.py`` draws the reset
flop's output at random with the rest, so a net is only taken for a role if
it follows the reset as the role does. The old inverter that drove ``reg_rdata[2]``'s
D keeps its input and is left with an open output. STATUS bit 2 read 0 in
every STATUS read before the change, which ``flow/eco2_nets.py`` checks, so
the ``OAI21`` only adds the new term.

Revision bit 0 moves from its tie-low cell to its tie-high cell. The
tie-low cell keeps an open net of its own, as the open cells of the other
bits have.

Group, leaf and chain
---------------------

The stage takes the complete spare group whose centre lies within 20 um of a
pin of every net it must join, with the smallest sum of those distances.
Only group 157 reaches all nine (the four address terms, the two "taken"
nets, the released reset, the old read term of bit 2 and the D pin of
``reg_rdata[2]``), at (143.61, 3.51) um in the strip below the macro columns,
with its farthest net 16.1 um away.

The flop's clock comes from the ``clk_reg`` leaf net that clocks the
registers with the most hold margin at FF among the leaves within 20 um. One
more sink delays every register of its leaf, so the margin of those
registers is what the new sink spends. The stage follows the ``clk_reg`` tree
from its port through buffers and inverters only, so no candidate leaf lies
behind a clock gate and the flag is clocked at every edge. ``clknet_leaf_9_clk_reg`` (21 loads,
0.9 um from the flop, worst hold 15.1 ps at FF) was taken. Three leaves
within reach had less than 6.1 ps.

The flop joins the ``clk_reg`` chain that passes nearest: between
``u_registers.clip_first[11]`` and ``[12]``, 2.8 um from the flop both ways,
on chain 49, which grows from 303 to 304 elements. Its SE takes that
link's scan enable net. The stitch report of the ECO's layout gives chain 49
one element more, and the scan flush checks every chain against it.

Pin edits
---------

The stage makes 66 pin edits on 60 nets and removes one net. The full list is
in the stage's report (``eco2_edits.rpt``).

.. list-table::
   :header-rows: 1
   :widths: 40 14 46

   * - part
     - edits
     - nets
   * - synchroniser gates, reset input to data
     - 34
     - 34 data nets gain a pin; 3 reset nets lose 34
   * - revision bit 0
     - 4
     - the bit's net to the tie-high cell; the tie-high cell's open net
       removed, a new open net on the tie-low cell
   * - WRITE_IGNORED, group 157
     - 26
     - 7 new nets; 11 nets of the logic tapped; 2 tie nets of the group
       lose 19 loads
   * - ``reg_rdata[2]`` D and the chain link
     - 2
     - the old D net left with its driver alone

Rerouted nets
-------------

The sign-off's goal ``nets_rerouted`` was set from the change before the
recorded runs. The change alters the pins of 61 nets: 8 new (7 of the flag
and the tie-low cell's open net), 1 removed, and 52 that gain or lose pins.
The router's incremental mode routes those nets and may move wires of other
nets that stand in the way of the new ones. ECO 1 rerouted about 0.44 other
nets for each net that it changed (1,226 for about 850 changed), though part
of that came from its placed cells, which a metal-only change has none of.
We allow one neighbour for each changed net, more than twice that, so the
bound is 122 nets. A neighbour that is a clock net would show in sign-off's
clock checks and in the skew schedule's achieved offsets, which
``make clock-targets`` holds within 15 ps of intent.

Timing cost
-----------

The floorplan document estimates what such a change costs. The stage
measures the same figures on its own extraction of the routed layout, before
and after the change.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - estimate
     - measured
   * - delay of a ``clk_reg`` leaf by one more sink, at FF
     - 4 to 6 ps, with 20 to 30 um of clock wire
     - +0.5 ps (+0.7 ps at SS), with the sink 0.9 um from the leaf's
       nearest one
   * - a path through a spare group, at SS
     - about 65 ps, with about 40 um of new wire
     - +33.0 ps at ``reg_rdata[2]``'s D, through the ``OAI21``
   * - hold at FF of the scan link and the new flop
     - 
     - 21.3 ps at ``clip_first[12]``'s SI (20.8 ps before), 20.8 ps at the
       new flop
   * - wire of the changed nets
     - about 40 um
     - 96.9 um more on the nets that gained pins, 36.8 um less on the
       reset nets that lost their 34 synchroniser branches (+60.0 um in
       all)

The leaf's delay is a tenth of the estimate because the leaf already passes
the group, so the new sink adds under a micron of clock wire and one pin's
load. The path through the group loses half the estimate. The flag's own
wires are longer than the estimate's 40 um, but they are spread over nine
nets, and each driver sees a few femtofarads. ``clk_reg``'s 10 ns period
leaves the path 4.5 ns of slack. The worst
setup and hold slack of the whole layout do not change (9.37 ps at SS and
5.13 ps at FF in the stage's own timing). Sign-off's figures for both modes
are in the run record "ECO 2".

Checks of the change
--------------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - what
     - how
   * - the logic
     - the ECO's routed netlist is proved equal to the patched RTL
       (``make equiv``); sign-off proves it equal to the patched synthesis
       and compares it with the RTL
   * - the behaviour
     - the patched bench on the patched RTL and on both netlists, with
       coverage and mutants drawn on the patched RTL
   * - metal only
     - sign-off's ``[frozen]`` table (placement, base layers, clock tree
       but the one new sink, M8, M9, V7 and V8) and goals (no cell added,
       removed, moved or resized); ``make gds-compare`` compares both GDS
       files layer by layer and fails if any layer but M1 to M7 and V1 to
       V6 differs
   * - the spare cells
     - ``make spare-check`` lists the group and cells used, holds the rest
       of the group to its ties and the revision to 0x03; the area share and
       reach targets are judged on the base layout, since a metal change
       moves no cell
   * - scan
     - ``make scan-flush`` on the ECO's netlist and stitch report
