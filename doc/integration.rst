Integration notes for cerredo-cfr
=================================

cerredo-cfr is delivered as one hard block per transmit channel, so the
generator places it twice. Each copy takes the four sub-band streams of its
channel from the waveform sequencer on the west edge and sends the corrected
bands to the DAC side on the east edge. Settings, clocks, resets and scan come
in on the south edge. The ports and registers themselves are specified in
"Interface of cerredo-cfr", and this note covers what the chip around the
block must provide.

The figures below are those of releases 1.3 and 1.3.1, the routed layout of
flow run 33, built from a clean clone of commit 52d827c and measured by
sign-off run 11, which gave the same layout and figures as sign-off run 10
for release 1.3, unless they name release 1.5. A figure that was not
measured again on that layout names the earlier run it comes from. ``make views`` writes the views of a release
from its routed layout into ``build/views/``, and ``make views-check`` prints
the timing and latency tables of this note again at its end, so each
release's figures can be taken from that run (sign-off run 9 for release
1.2, sign-off runs 10 and 11 for releases 1.3 and 1.3.1, sign-off run 15
for release 1.5).

What changed in release 1.5
---------------------------

Release 1.5 is a new layout, flow run 34, of RTL that holds release 1.4's
change and the repaired reset rules. For the chip:

* Every view is new and replaces release 1.4's. The die is 334.695 x
  210.804 um, 0.34 um wider and 0.21 um taller than before, since the
  floorplan sizes it from the synthesised cells.
* ``seq_ready`` falls with ``rst_core_n`` without a clock edge, through one
  gate after its register, so the block has a path from ``rst_core_n`` to
  ``seq_ready``, held to 231 ps inside the block (see "Resets" below and
  "Interface of cerredo-cfr", section "Resets"). A COMMIT during a core
  reset is acknowledged at once, and a DAC reset loses only the block whose
  words were being sent.
* The ID reads 0x4346_0408 (revision 0x04).
* The shift-mode constraints leave ``scan_en`` free. Its 5 ns budget stands
  against each of the three clocks, hold is checked against each, and its
  setup to every register is held to one 10 ns shift period.

What changed in release 1.4
---------------------------

Release 1.4 is an engineering change on the routed layout of release 1.3.1,
made in the metal layers alone (ECO 2, described in "ECO 2 of
cerredo-cfr"). For the chip:

* Only the masks of M1 to M7 and V1 to V6 change. ``make gds-compare`` reads
  both GDS files layer by layer, with the date stamps set aside, and finds
  those 13 layers changed and every other layer equal: the wells, implants,
  Vt layers, active, gate, the local interconnect, M0, V0, V7, M8, V8 and
  M9, and the placements of the 40 memories. No cell is added, removed,
  moved or resized.
* The abstract (LEF) is the same file, byte for byte. The skew schedule table
  is the same but for the file names in its first line. Both modes'
  constraints keep every delay and budget, and differ only in the register
  that each port budget names as its reference (``-reference_pin``), the
  register nearest the mean clock arrival of its clock, which the new
  extraction picks anew. Both timing models are written again from the
  ECO's extraction. Against release 1.3.1's, the setup times of the register
  port's inputs grow by 29 ps at SS and 13 ps at FF (to 597 and 315 ps,
  against the port's 5 ns budget), since the address and request now also
  feed the flag, its output arcs move by under 0.5 ps, and the figures of
  the sequencer and DAC links do not change (``make views-check``, run
  record "ECO 2"). The netlist, the parasitics, the
  DEF and the database carry the change.
* STATUS shows ENGINE_BUSY and BLOCKS in every read after a register reset,
  bit 2 of STATUS is WRITE_IGNORED, and the ID reads 0x4346_0308 (revision
  0x03), as "Interface of cerredo-cfr" gives from release 1.4 on. Software
  that never writes to a read-only or unused address and that does not rely
  on the old reads after a register reset sees no other change.
* The ``clk_reg`` scan chain (chain 49) grows from 303 to 304 elements, since
  the spare flop that holds WRITE_IGNORED joins it. Scan patterns of release
  1.3.1 must be generated again. The other 49 chains keep their order and
  length.
* Ports, pin shapes and their order, the outline, the power grid and the
  clock trees (but the one new sink on a ``clk_reg`` leaf) are release
  1.3.1's, as the ECO's sign-off holds them.

What changed in release 1.3.1
-----------------------------

Release 1.3.1 is release 1.3's layout, now signed off. For the chip nothing
changes but that:

* The layout, the GDS and the views are release 1.3's. Sign-off run 11
  rebuilt them from a clean clone, and they were compared with sign-off run
  10's. The abstract, both timing models, both modes' constraints, the
  skew schedule table, the netlist, the parasitics, the DEF and the database
  are equal byte for byte (sha256 of each file). The GDS differs only in
  the date stamps that the stream writer puts into the library and each
  cell: with those set to zero, ``checks/gds_hash.py`` gives both streams
  the same hash (run record "Release 1.3.1", section "The same layout as
  release 1.3"). A chip that took release 1.3's views keeps them.
* The ID reads 0x4346_0208 (revision 0x02), as in release 1.3 ("Interface of
  cerredo-cfr", section "Revisions"). Software cannot tell releases 1.3 and
  1.3.1 apart, and need not: they are the same silicon.
* The block is signed off: the testbench now expects revision 0x02, and the
  sign-off of release 1.3.1 passed every check that applies to the block,
  among them the gate-level runs, coverage and mutants, which stopped at
  the ID compare in release 1.3's.

What changed in release 1.3
---------------------------

Release 1.3 is a new layout, built by the whole flow from RTL that carries
release 1.2's change, with spare cells for later fixes in the metal layers.
For the chip:

* ID bits 15..8 read 0x02 (ID 0x4346_0208). Each revision bit comes from a
  tie cell with a cell of the other value beside it, so that a later release
  made in the metal layers alone can set its own revision ("Interface of
  cerredo-cfr", section "Revisions"). CLIP_COUNT and every other register
  behave as in release 1.2.
* The outline grows to 334.353 x 210.591 um (70,412 um2, from 333.228 x
  209.888 um), since the core is sized for the clip count and the spares as
  well. The pins keep their edges, layers and order, and their positions
  move with the outline, so the views of release 1.3 must replace those of
  earlier releases in the chip's floorplan.
* 166 spare groups (each a scan flop, inverting and complex gates, a 2:1 mux,
  an XOR, buffers and a delay cell, a clock gate in every third) stand over
  the logic, so that every logic cell is within 20 um of a group. They
  hold 1.8% of the cell area, are fixed and tied off, and draw only their
  leakage ("Floorplan of cerredo-cfr", section "Spare cells"). A later fix
  made with them changes metal and vias only.
* The scan chains keep their 50 ports and lengths of release 1.2 (527 to 528
  ``clk_core`` elements, 285 on ``clk_dac`` and 303 on ``clk_reg``), but
  their order comes from the new layout, so scan patterns must be generated
  again from the stitched netlist. Spare flops are on no chain.
* Timing at the ports follows the new layout, and the tables below give
  release 1.3's figures.

What changed in release 1.2
---------------------------

Release 1.2 is an engineering change on the routed layout of release 1.1
(ECO 1, described in "ECO 1 of cerredo-cfr"). For the chip it adds one
register and changes the ID, and nothing at the pins:

* CLIP_COUNT (0x07, read-only) gives the peaks that passes 1 and 3 of the
  last finished block decided, as "Interface of cerredo-cfr", section "Clip
  counts", defines them. In release 1.1 the address was unused and read 0.
* ID bits 15..8 hold the revision, 0x01, so that software tells the
  releases apart (0x4346_0108 against 0x4346_0008).
* Ports, pin shapes and their order, the outline, the layers and the power
  grid are those of release 1.1; the ECO's sign-off holds them against flow
  run 28's layout.
* The scan chains keep their 50 ports. The 48 ``clk_core`` chains grow to 527
  and 528 elements and the ``clk_reg`` chain to 303 (271 before), so scan
  patterns of release 1.1 must be generated again.
* The hand-off views are written from the ECO's layout. Their port timing
  moves with the new layout's figures only.

Outline and pins
----------------

The outline is a rectangle of 334.353 x 210.591 um (1.59:1, the long side
east-west). Signals use M1 to M7 inside the block. M8 and M9 carry its power
mesh over the whole area, and the abstract blocks every layer from M1 to M9
over the whole outline, so the chip routes no wire across the block. Every
signal pin lies on the die edge.

.. list-table::
   :header-rows: 1
   :widths: 10 8 8 74

   * - edge
     - layer
     - pins
     - order
   * - west
     - M4
     - 130
     - ``seq_data[0]`` to ``[63]``, ``seq_valid``, ``seq_ready``,
       ``seq_data[64]`` to ``[127]``, from 2 um below the north edge of the
       core southward at 1.2 um, band 0 at the north end
   * - east
     - M4
     - 259
     - ``dac_data[0]`` to ``[127]``, ``dac_valid``, ``dac_block``,
       ``dac_credit``, ``dac_data[128]`` to ``[255]``, from 2 um below the
       north edge southward at 0.64 um
   * - south
     - M5
     - 179
     - ``clk_core`` at the centre, ``rst_core_n`` 2 um west and ``scan_en``
       2 um east of it, the register port with ``clk_reg`` and
       ``rst_reg_n`` ending 6 um west of the centre, ``rst_dac_n`` and
       ``clk_dac`` near the east end, and a ``scan_in`` and ``scan_out``
       pair for each chain
   * - top
     - M9
     - 2
     - ``VDD`` and ``VSS``, the M9 straps of the power mesh (55 on each
       net)

The derivation of the pin order is in "Floorplan of cerredo-cfr" (section
"Pins"). The abstract gives the block no symmetry, so both copies are placed
unturned (R0), each with its sequencer link on the west and its DAC link on
the east.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 14 26 46

   * - clock
     - period
     - source
     - relation
   * - ``clk_core``
     - 666 ps (1.5 GHz)
     - transmit clock generator
     - main clock, and the sequencer link is synchronous to it
   * - ``clk_dac``
     - 1,000 ps
     - DAC PHY divider
     - asynchronous to ``clk_core``, crossed in the output FIFO
   * - ``clk_reg``
     - 10 ns
     - control subsystem
     - asynchronous to both, register port

``clk_dac`` is a divided clock, and the block must get that divided clock
itself, or its phase, at its port. The DAC-side receiver is then timed against
the same clock at the boundary. In scan shift all three clocks run at 10 ns.
The clocking, the crossings and the clock-tree plan are in "Clocking of
cerredo-cfr".

The insertion delay inside the block, from an ideal rising edge at the clock
pin, is given below. It is the routed tree with extracted parasitics and
without derates, as the timing models' clock tree paths give it. The macro
clock pins of ``clk_core`` run 25 ps early by the skew schedule. In flow run 33
the schedule check finds them 19.9 to 34.0 ps early, every pin within 9.0 ps
of the offset, so the schedule is met (the skew schedule among the views). A
slower edge at the pin adds to every figure, for example 16 ps on ``clk_core``
at the slow corner for an 80 ps edge. The clock targets check described in
"Clocking of cerredo-cfr" finds the registers some 17 ps later on the mean
(306.0 ps) and 9 ps later on the latest one, because it includes the
constraints' ``BUFx4_ASAP7_75t_L`` driver at the clock pin.

.. list-table:: Insertion delay from the clock pin, flow run 33 (ps)
   :header-rows: 1
   :widths: 16 12 18 18 18 18

   * - clock
     - corner
     - registers, earliest
     - registers, latest
     - registers, mean
     - macro clock pins
   * - ``clk_core``
     - slow
     - 269.3
     - 311.2
     - 288.8
     - 253.9 to 276.9
   * - ``clk_core``
     - fast
     - 163.6
     - 191.7
     - 177.6
     - 154.1 to 170.5
   * - ``clk_dac``
     - slow
     - 246.2
     - 268.9
     - 256.3
     -
   * - ``clk_dac``
     - fast
     - 153.9
     - 169.5
     - 162.5
     -
   * - ``clk_reg``
     - slow
     - 61.6
     - 67.8
     - 64.7
     -
   * - ``clk_reg``
     - fast
     - 39.3
     - 43.9
     - 41.8
     -

Both copies have the same tree. The port budgets below count from the
block's mean latency, so the chip's registers at the far end of a port path
are balanced to the arrival at the block's clock pin plus that mean (289 ps
at the slow corner and 178 ps at the fast one for ``clk_core``).

Port timing
-----------

The budgets below are the delays outside the block. They count from the mean
arrival of the port's clock at the block's registers, midway between early and
late arrival, at each corner. The written constraints express this with a
``-reference_pin`` on every port delay, the clock pin of the register nearest
that mean. The minimum delays are 0, so an input may change from the mean
clock edge on, and an output is only held until that edge. The constraints
drive each input from a ``BUFx4_ASAP7_75t_L`` and load each output with
10 fF.

.. list-table::
   :header-rows: 1
   :widths: 36 14 16 16 18

   * - ports
     - clock
     - outside, functional
     - inside, functional
     - outside, shift
   * - ``seq_data``, ``seq_valid`` (in), ``seq_ready`` (out)
     - ``clk_core``
     - 435 ps
     - 211 ps
     - 5 ns
   * - ``dac_credit`` (in), ``dac_data``, ``dac_valid``, ``dac_block``
       (out)
     - ``clk_dac``
     - 450 ps
     - 530 ps
     - 5 ns
   * - register port
     - ``clk_reg``
     - 5 ns
     - 4.98 ns
     - 5 ns
   * - each reset
     - its own clock
     - 5 ns
     -
     - 5 ns
   * - ``scan_en``
     - ``clk_core``; in shift also ``clk_dac`` and ``clk_reg``, each to its
       own registers
     - 5 ns
     -
     - 5 ns
   * - ``scan_in`` and ``scan_out`` of the ``clk_core`` chains
     - ``clk_core``
     - 5 ns
     -
     - 5 ns
   * - ``scan_in`` and ``scan_out`` of the ``clk_dac`` chain
     - ``clk_dac``
     - 5 ns
     -
     - 5 ns
   * - ``scan_in`` and ``scan_out`` of the ``clk_reg`` chain
     - ``clk_reg``
     - 5 ns
     -
     - 5 ns

The inside figure is the period less the outside budget and the 20 ps of setup
uncertainty. The sequencer link's far flops sit across the die beside the
waveform memory, which is why it gets 65% of the period outside. Every output
leaves a register, ``seq_ready`` then passes the gate that holds it low during
a core reset, and ``seq_valid`` passes a single gate inside the block.
The sequencer inputs reach their flops through chains of hold buffers, because
at the fast corner the derates put the capturing flops' late arrival well
after the reference register's early one. The chains give each entry flop its
own tap. On flow run 28 hold would have missed by 44.9 ps there without them,
and they held 501 hold cells on the 129 inputs. Neither figure was measured
again on later flow runs. On release 1.5's layout (flow run 34) sign-off run
14 times the sequencer inputs at +9.8 ps of setup at the slow corner
(``seq_data[121]``) and at +4.3 ps of hold at the fast corner
(``seq_data[35]``).
``dac_credit`` passes a single hold buffer. In functional mode ``scan_en`` is
held at 0, and the scan ports are checked for hold only. In shift mode
``scan_en`` is free, and its 5 ns budget is timed for setup and hold to every
scan enable and clock gate.

Timing models
-------------

The Liberty models describe the block as seen from its pins, one file for
each corner. Every arc counts from an ideal edge at the clock pin. The tables
are indexed by the transition at the pins (the clock's and the data's) and, on
outputs, by the total load, which is the pin's own capacitance (the block's
wire to the pin) plus the chip's load. The models were written from
constraints without the driving cell, so no arc holds the block's own input
driver, and the chip's timer adds its own driver.

The setup and hold figures hold the block's derates (5% on cells and wires,
10% on the macros) but no clock uncertainty. The clock-to-output arcs and the
clock tree paths are written without derates, so the chip's derate on cell
delays applies to them as to any cell. The models leave out the exceptions
that have ``-through`` or ``-to`` (the setup false path to ``scan_out`` and
the bounds between the clocks), so the crossings are judged from the block's
own constraints.

``make views-check`` times the routed block itself in OpenSTA, one corner a
session, from the same constraints, with an ideal edge at each clock pin and
10 fF on each output. It compares every port's setup, hold and clock to output
with the model at the same pin transitions (0 and 80 ps). The figures of flow
run 33 at 0 ps, worst port of each group, are these.

.. list-table:: Models against the routed block, flow run 33 (ps)
   :header-rows: 1
   :widths: 26 8 11 11 11 11 22

   * - ports
     - check
     - slow, model
     - slow, routed
     - fast, model
     - fast, routed
     - largest difference, slow and fast
   * - ``seq_data``, ``seq_valid``
     - setup
     - −132.4
     - −132.4
     - −86.9
     - −86.9
     - +0.1, −0.0
   * - ``seq_data``, ``seq_valid``
     - hold
     - 259.0
     - 259.0
     - 157.7
     - 157.7
     - −0.1, +0.0
   * - ``seq_ready``
     - late
     - 433.0
     - 432.6
     - 264.2
     - 264.0
     - +0.4, +0.2
   * - ``seq_ready``
     - early
     - 408.9
     - 408.9
     - 251.8
     - 251.8
     - +0.0, −0.0
   * - ``dac_credit``
     - setup
     - −136.5
     - −136.5
     - −89.4
     - −89.4
     - +0.0, −0.0
   * - ``dac_credit``
     - hold
     - 212.8
     - 212.9
     - 131.7
     - 131.8
     - −0.1, −0.0
   * - ``dac_data``, ``dac_valid``, ``dac_block``
     - late
     - 526.3
     - 525.8
     - 309.6
     - 309.4
     - +0.9, +0.6
   * - ``dac_data``, ``dac_valid``, ``dac_block``
     - early
     - 366.9
     - 367.1
     - 223.5
     - 223.5
     - −0.8, −0.5
   * - register port inputs
     - setup
     - 567.8
     - 557.3
     - 302.0
     - 294.6
     - +10.4, +7.4
   * - register port inputs
     - hold
     - 29.6
     - 29.6
     - 26.0
     - 26.0
     - +7.2, +3.8
   * - ``reg_ack``, ``reg_rdata``
     - late
     - 269.6
     - 269.4
     - 140.6
     - 140.5
     - +0.3, +0.1
   * - ``reg_ack``, ``reg_rdata``
     - early
     - 179.5
     - 179.4
     - 102.5
     - 102.5
     - +0.0, −0.1

The check lets the two figures differ by 2 ps plus the error of interpolating
the model's table. The two timers read the same parasitics and the same cell
tables, and the Liberty values are rounded to 0.01 ps, so at an index point of
the table they differ only in their own arithmetic. That stayed within 0.9 ps
on every port of flow run 33 without the gates described below, and 2 ps
leaves room for it. The transitions of 0 and 80 ps lie on every transition
index of both models, so only the output load (the pin's capacitance plus
10 fF) falls between two index points. There linear interpolation misses the
curve by at most f''/2 (x − x0)(x1 − x), and the check takes f'' from the
table's second differences beside the segment. On ``dac_data`` of flow run 33
that adds up to 2.8 ps at the slow corner and 1.2 ps at the fast one.

One effect is larger, and the check allows it one way only. The models come
from the router's timer, which takes two inputs of one gate that carry the
same signal as switching together, while OpenSTA times each input alone. The
register port's address decode has such gates (an AO332 and an OA332 whose
inputs share a net), and there the models of flow run 33 read setup up to
10.4 ps and hold up to 7.2 ps larger than OpenSTA does at the slow corner.
Both are pessimistic, and the register port has 5 ns of budget. For a port
whose cone holds such gates, the check lets the model read more pessimistic
by up to the largest sum of those gates' delays along one path, and never
more optimistic than the 2 ps. On flow run 33 only the register port has
such gates, and the allowance there is 101 ps at the slow corner.

The models' minimum period and pulse width rest on internal paths, many of
them through the memories, whose views are typical only. Those figures are
estimates. The port arcs above pass no memory.

Resets
------

Each domain has its own active-low reset. Assertion is asynchronous and the
release is synchronised inside the block, so the chip need not synchronise
them. The clocks must run during reset.

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - reset
     - held low at least
     - clears
   * - ``rst_core_n``
     - 8 ``clk_core`` cycles (5.3 ns)
     - everything on ``clk_core``: the buffer sets, the engine, the filter
       history and the stream position count. Blocks in flight are lost. The
       output FIFO is cleared on both sides. The DAC credit count and both
       settings copies are kept. ``seq_ready`` falls with ``rst_core_n``,
       without waiting for a clock edge, and stays low after the release
       until the register side has delivered the committed settings again.
       The register port goes on serving requests, a COMMIT included.
   * - ``rst_dac_n``
     - 8 ``clk_dac`` cycles (8 ns)
     - the DAC link and the output FIFO on both sides. The credit count
       restarts at 16. The block whose words were being sent is lost, and
       the first word after the release is word 0 of the first block none of
       whose words had been sent. The engine, the fill and the settings are
       not affected.
   * - ``rst_reg_n``
     - 8 ``clk_reg`` cycles (80 ns)
     - the register block. The pending and committed settings return to
       their reset values, and a delivery in progress completes or is
       abandoned. The core keeps the settings it has.

Resets may come in any combination and at any time, also in the middle of a
transfer. After the release of all three the block behaves as after power-up.
No port accepts a transfer while the logic behind it is in reset. During scan
shift all three resets are held high, because the reset synchronisers' flops
are on the chains and clear asynchronously. Each reset's effect is specified
in "Interface of cerredo-cfr" (section "Resets").

DAC-side receiver
-----------------

The DAC link has no ready. The receiver must have 16 word places, and the
block starts with 16 credits after ``rst_dac_n``. Each word sent takes a
credit, and each ``clk_dac`` cycle with ``dac_credit`` high returns one. The
receiver must be reset together with ``rst_dac_n``, so that it holds no word
when the count restarts at 16. A core reset alone keeps the count, and
credits returned during it are counted. At the sustained rate the link
carries 512 words every 3072 ``clk_core`` cycles, about one word every 4 ns.
To keep up with that rate, the receiver must return each credit within 60
``clk_dac`` cycles of the edge that took its word (``dac_credit`` high at the
60th rising edge after it at the latest). In a burst the link can send a word
in every ``clk_dac`` cycle while it holds words and credits.

End of a waveform
-----------------

The output stream is the input stream delayed by 12 positions, which the
filters hold in their history. The last 12 positions of a waveform therefore
leave only when the next block pushes them out. The sequencer must end every
waveform with one block of zero samples (1024 sample sets) to flush them. A
block is drained whether or not the next one has arrived.

The two channel blocks stay aligned because the block latency is fixed. From
the acceptance of a block's last sample set to its first word on the DAC link
it is the same for every block, within one ``clk_dac`` cycle of crossing
jitter, provided the previous block has been sent and the receiver returns
credits. The figure is given in "Specification of cerredo-cfr" (section
"Latency").

Scan
----

Every flop is on full scan, and no chain mixes clocks. Chain *n* runs from
``scan_in[n]`` to ``scan_out[n]``. Shift runs at 100 MHz on all three clocks
with ``scan_en`` at 1, which also opens every clock gate, and with the three
resets held high.

.. list-table::
   :header-rows: 1
   :widths: 16 16 18 50

   * - chains
     - clock
     - elements each
     - pins on the south edge
   * - 0 to 23
     - ``clk_core``
     - 527 to 528
     - between the west end and the register port
   * - 24 to 47
     - ``clk_core``
     - 527 to 528
     - between 6 um east of the centre and 18 um from the east end
   * - 48
     - ``clk_dac``
     - 285
     - 8 um from the east end
   * - 49
     - ``clk_reg``
     - 303
     - just west of the register port

The chains are stitched after placement, so their order comes with each
release's netlist. The ASAP7 scan flops have only an inverted output (QN), and
so do the reset synchronisers' flops, so each element of a chain inverts the
data it passes on. A pattern generator must take the stitched netlist, which
shows this, and not assume a plain shift register. Each ``scan_out`` leaves
through a buffer, and no chain ends on the first stage of a synchroniser.

Power and IR drop
-----------------

The block is fed from bumps on a 20 um checkerboard of VDD and VSS over its
whole area, which gives each net a bump every 40 um along x and y. Each 16 um
pad feeds the M9 straps of its net that lie under it. The M8 and M9 straps are
2.0 um wide, a VDD and a VSS strap every 6 um. On the die of release 1.3 that
makes 185 feed points on VDD and 185 on VSS, each on an M9 strap. The
floorplan's IR estimate writes the points of each die for sign-off, so the
points of a release come with its sign-off configuration. The chip's bump map
over each copy of the block must give the same feed.

Sign-off runs 10 and 11 measured the static drop on flow run 33 from those points,
taken as ideal 0.70 V sources, with the workload's activity. The block then
draws 440.5 mW, of which 353.1 mW is in the 40 macros and 87.3 mW in the
logic.

.. list-table::
   :header-rows: 1
   :widths: 14 24 22 40

   * - rail
     - worst drop
     - share of the 3% limit
     - left for the chip's grid, the bumps and the package
   * - VDD
     - 14.5 mV (2.07%)
     - 69%
     - 0.93% (6.5 mV)
   * - VSS
     - 13.3 mV (1.90%)
     - 63%
     - 1.10% (7.7 mV)

Any drop ahead of the feed points adds to the block's own, since the drops of
the levels add. The block uses about 2.1% of the 3% on VDD, so the chip's
grid, bumps and package over the block must keep within the remaining 0.9%
(about 6.5 mV), or the limit for the sum of both levels must be set higher.
The figures are estimates, because the memories' power rests on their
typical-only views. Sign-off takes what those views give at the workload's
activity and adds the specification's 4 mW (``fakeram_256x64``) and 3 mW
(``fakeregfile_64x64``), which makes 8.2 mW for each buffer macro and 11.2 to
11.4 mW for each history macro.

Hand-off views
--------------

``make views`` writes the hand-off set into ``build/views/``, all of it from
the routed database of the build, and ``make views-check`` checks it.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - view
     - content
   * - ``cerredo_cfr.odb``
     - the routed database
   * - ``cerredo_cfr.def``
     - the routed layout as DEF, written from the same database
   * - ``cerredo_cfr.gds``
     - the merged layout. The memories are empty cells, since the kit has
       no layout for them.
   * - ``cerredo_cfr.lef``
     - the abstract: outline, 568 signal pins, the two supply pins,
       blockages of M1 to M9
   * - ``cerredo_cfr_slow.lib``, ``cerredo_cfr_fast.lib``
     - timing models at the slow and fast corners, each written in a session
       with only its own corner loaded, since with both loaded the fast model
       took the slow corner's figures
   * - ``cerredo_cfr.v``
     - the routed netlist, with scan stitched
   * - ``cerredo_cfr.spef``
     - the extracted parasitics of the routed layout
   * - ``cerredo_cfr_func.sdc``, ``cerredo_cfr_shift.sdc``
     - the constraints of each mode as the timer holds them with the tree
       built, each port delay referenced to the register clock pin nearest
       the mean at the slow corner
   * - ``skew_schedule.rst``
     - the skew schedule: for each group its pins, intended and achieved
       offsets at the slow corner after routing, and the reason. It is
       written from the routed layout by the clock targets check, whether
       or not the targets are met.

``make views-check`` fails on a missing or empty view, on any line of the
LEF, the Liberty, the constraints or the schedule that it cannot parse, and
on a port group that has no figure. It checks that the abstract's pins lie on
the edges and layers of the pin plan above and match the netlist's ports,
that the abstract and the database have the outline of the routed DEF, that
each model is at its corner's voltage and temperature and agrees with the
routed timing as described under "Timing models", that each mode's
constraints give every port its budget, and that the schedule holds the
committed groups and offsets. ``make views-check-broken`` runs it on a copy
with one sequencer pin moved to the east edge and one setup value 20 ps
larger, and passes only when both are found.

Not checked by it: the models' arcs at the resets and the scan ports (the
resets carry only exceptions, and the scan ports matter in shift mode, which
has no model), the models' minimum period and pulse width, the GDS beyond its
top cell and outline (DRC and LVS of the same layout belong to sign-off), the
netlist beyond its ports (the routed timing reads the DEF, and the flow's copy
of the netlist is proved equal to the RTL by ``make equiv``), and the
parasitics other than through the routed timing that reads them.

Open items
----------

* Setup at the sequencer link's inputs is the smallest margin of the block,
  +10.0 ps at SS on ``seq_valid`` in sign-off runs 10 and 11. The block's
  worst hold is +2.3 ps at FF.
* The views were not tried in a chip-level integration run.
