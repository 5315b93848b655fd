Floorplan of cerredo-cfr
========================

The block is one flat rectangle, 1.6 times as wide as it is tall, with the
long side east-west. The 32 buffer macros stand in eight columns of four
against the north edge of the core. Each band owns two neighbouring columns
that face each other across the band's own logic channel, and the centre
channel between bands 1 and 2 holds the composite side of the engine. The
sequencer link enters on the west edge, the DAC link leaves on the east edge,
and everything else comes in on the south edge, below the columns.

The figures below are those of the second placement (run record "Placement
2: split adder trees, setup repaired before the tree"), with the engine split
for timing, unless the text says otherwise. They follow from the synthesis, so
they move with every change of the netlist, and the scripts derive them again
on every run. Figures that rest on the macros' typical-only views are
estimates.

Core size
---------

The core is worked out step by step from the synthesis at the slow corner. The
figures are those of the netlist of release 1.3 (``make synth``, 91,302
cells, flow run 33), and the flow derives them again on every run.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - step
     - figure
   * - synthesised cells, of which flops
     - 91,302 and 25,886
   * - standard-cell area
     - 15,616 um2
   * - macro outlines (32 of 16.72 x 42.0 um, 8 of 8.36 x 28.0 um)
     - 24,344 um2
   * - cells and macros together, as the flow counts them
     - 39,960 um2
   * - scan swap, 25,876 flops to ``SDFHx1`` and the scan muxes, and tie cells
     - +2,026 um2
   * - spare groups (section "Spare cells")
     - +337 um2
   * - cells, spares and macros at the start of placement
     - 42,323 um2
   * - core area for 62% of that (58.7% of the synthesised netlist)
     - 68,263 um2
   * - core at 1.6:1, snapped to rows (0.27 um) and sites (0.054 um)
     - 329.99 x 206.01 um (67,982 um2), 62.3% with scan and spares
   * - die, with at least 2.16 um between core and die edge
     - 334.353 x 210.591 um (70,412 um2; the specification allows 70,900)
   * - utilisation after placement and repair, with the tap cells
     - 64%

The flow sizes the core from the netlist that it reads, before the scan swap
in the floorplan step adds the scan flops and before the spare groups are
placed. It is therefore given 58.7% of the synthesised netlist, which is 62%
once both are in. Releases 1.0 to 1.2 had neither the clip count nor the
spares, and a core of 328.86 x 205.47 um.

Note that the synthesis report counts the macros at their Liberty area (23,850
um2), which is smaller than their outlines. The floorplan counts the outlines,
since the outlines are what takes core area. The macros alone then fill 36% of
the core.

Macro columns
-------------

A ``fakeram_256x64`` brings all 139 signal pins out on M4 along one 42 um
edge, the west edge when the macro is placed unturned (R0). Each band
therefore gets two columns that face each other. Half 0 of every set stands in
the west column, mirrored (MY) so that its pins face east, and half 1 stands
in the east column, unturned, with its pins facing west. Both face the band's
channel, where the request registers and the registers beside the macros are
placed. Set *s* stands in row *s*, counted from the north edge, so that the
two halves of a set sit at the same height. The columns are 168.3 um tall, flush
with the north edge of the core, which leaves one unbroken strip of 37.2 um
below them across the whole width.

The back walls of neighbouring bands carry no pins, so the east column of band
0 abuts the west column of band 1, and the same holds for bands 2 and 3.
Signals from west to east cross these double walls on M6, because M1 to M4 are
blocked over the macros. Fill and drain data therefore pass a register in each
channel on their way, for example bands 2 and 3 take their fill samples from a
register in the centre channel. The fill's open state is kept by the set
control in the centre channel and drives the skid buffer at the west edge,
about 150 um away. The set control therefore decodes it a cycle ahead into a
register of its own, which leaves the whole next cycle for the wire.

Each band's two ``fakeregfile_64x64`` history macros stand in the middle of
the band's channel, against the north edge, two rows (0.54 um) apart. The
upper one is unturned and the lower one mirrored. Every macro's y is rounded
down to a multiple of the 0.048 um M4 track pitch so that its pins lie on the
M4 tracks.

From west to east the core is laid out as follows. The widths
are read from the placed macros.

.. list-table::
   :header-rows: 1
   :widths: 30 16 54

   * - region
     - width (um)
     - holds
   * - input strip
     - 8.00
     - the sequencer link's skid buffer
   * - band 0: column, channel, column
     - 16.72, 38.03, 16.72
     - band 0 engine channel, buffer ports and read registers, two history
       macros
   * - band 1: column, channel, column
     - 16.72, 37.95, 16.72
     - as band 0
   * - centre channel
     - 22.96
     - the engine's composite section (band sum, peak detector, clip
       error), engine control, set and drain control, settings receiver
   * - band 2: column, channel, column
     - 16.72, 37.97, 16.72
     - as band 0
   * - band 3: column, channel, column
     - 16.72, 38.02, 16.72
     - as band 0
   * - output strip
     - 12.17
     - output FIFO, DAC link, drain output register
   * - total
     - 328.86
     -

The register block and whatever does not fit its channel go to the south
strip. The placer is not fenced, so the widths set the room in each region and
connectivity does the rest.

Channel widths
--------------

The width left beside the eight columns is divided in proportion to the
cell area of each region, after the keep-outs and the history macros have
taken theirs. A band's two history macros with their keep-outs take 12.36 x
60.5 um, which is 4.4 um of channel width over the 168 um column. The input
strip holds only the skid buffer and keeps 6 um of rows.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - part of the core width
     - um
   * - eight columns, 8 x 16.72
     - 133.76
   * - twelve keep-outs at macro walls, 12 x 2
     - 24.00
   * - history macros, 4 x 4.4
     - 17.60
   * - rows of the input strip
     - 6.00
   * - left for the rows of the channels and the output strip
     - 147.50

The regions' cell areas at the floorplan, after the scan swap, are 3,460.1
um2 (band 0), 3,450.7 (band 1), 3,452.2 (band 2), 3,458.1 (band 3), 2,213.7
(centre) and 1,187.0 (output), 17,221.8 um2 in all. For example, band 0 gets
147.50 x 3,460.1 / 17,221.8 = 29.63 um of rows, two keep-outs of 2 um and
4.4 um for its history macros, which makes 38.03 um. The centre gets 18.96 um
of rows and two keep-outs, 22.96 um, and the output strip 10.17 um of rows and
one keep-out, 12.17 um. The macro placement prints these widths in the
floorplan log.

Keep-outs
---------

Rows stop 2 um from every macro edge. The buffer macro's 139 pins at 0.288 um
pitch along a 42 um edge need vias from M4 down to M3, and 2 um leaves 55 M3
tracks (0.036 um pitch) beside that edge for them, clear of the cell rails.
The same 2 um halo applies to the macro power grid.

Pins
----

Pins are placed by interface and edge, each list in a fixed order, and every
signal port must have a place in the plan. There are 568 signal pins.

.. list-table::
   :header-rows: 1
   :widths: 10 8 12 70

   * - edge
     - layer
     - pins
     - order
   * - west
     - M4
     - 130
     - ``seq_data[0]`` to ``[63]``, ``seq_valid``, ``seq_ready``, then
       ``seq_data[64]`` to ``[127]``, from 2 um below the north edge of the
       core southward at 1.2 um. Band 0 is at the north, beside its columns,
       and valid and ready lie between bands 1 and 2, nearest to the fill
       registers of all four bands.
   * - east
     - M4
     - 259
     - ``dac_data[0]`` to ``[127]``, ``dac_valid``, ``dac_block``,
       ``dac_credit``, then ``dac_data[128]`` to ``[255]``, from 2 um below
       the north edge southward at 0.64 um, beside the output strip.
   * - south
     - M5
     - 179
     - ``clk_core`` at the centre of the core, ``rst_core_n`` 2 um west of
       it and ``scan_en`` 2 um east. The register port (74 pins at 0.5 um,
       ending with ``clk_reg`` and ``rst_reg_n``) ends 6 um west of the
       centre. ``rst_dac_n`` and ``clk_dac`` are 14 and 12 um from the east
       end of the core, below the output strip. Then the 50 ``scan_in`` and
       ``scan_out`` pairs, one per chain, in chain order (see Scan chains).

Power grid
----------

Signals route on M2 to M7, with clocks from M4 up. M8 and M9 carry only power.

.. list-table::
   :header-rows: 1
   :widths: 12 14 14 14 46

   * - layer
     - direction
     - width (um)
     - pitch (um)
     - use
   * - M1, M2
     - along rows
     - 0.018
     - 0.54
     - cell rails
   * - M5
     - vertical
     - 0.12
     - 2.7
     - straps over the rows and across the macros, which have their supply
       pins as M4 bars over their full width
   * - M6
     - horizontal
     - 0.288
     - 5.4
     - straps, kept at the platform's pitch because east-west signals cross
       the macro walls on M6
   * - M7
     - vertical
     - 0.544
     - 5.4
     - connection to the top mesh, twice as dense as the platform's grid
   * - M8
     - horizontal
     - 2.0
     - 6.0
     - top mesh, at the deck's maximum width
   * - M9
     - vertical
     - 2.0
     - 6.0
     - top mesh, fed at the bumps, at the deck's maximum width

Each pitch holds one VDD and one VSS strap. Over each macro the M5 straps
cross every M4 supply bar and are joined to it by a macro grid with the same 2
um halo. The default via arrays between M6 and M7 and between M8 and M9 stand
closer than the spacing rules allow, so their cut pitch is set to 0.078 um and
0.114 um.

The grid is fed from bumps on a 20 um checkerboard of VDD and VSS over the
whole die, which gives each net a bump every 40 um along x and along y. Each
16 um pad feeds the M9 straps of its net that lie wholly under it. The die
holds 16 x 10 bump sites, 80 for each net. The feed follows from the macro
columns rather than from the block's average, because a column of four buffer
macros draws 33 mW over 16.72 x 168 um, about 11.7 W/mm2, before any logic,
and a history macro 11.4 mW over 8.36 x 28 um, about 49 W/mm2 (the figures
as sign-off counts them, see below).

Static IR drop
--------------

Sign-off allows a static drop of 3% of 0.70 V, which is 21 mV on each rail.
Sign-off run 3 read 20.47 mV (2.92%) on VDD and 20.15 mV (2.88%) on VSS on
the layout of flow run 21, with the workload's 443 mW. On both rails the worst
instance is the upper history macro of band 2
(``u_engine.band[2].u_channel.hist[0].u_sram.u_macro``), which stands against
the north edge of the core. The eight history macros are the eight worst
instances on both rails, and the worst standard cell sees 11.3 mV on VDD
(a clock buffer beside band 0's history macros) and 12.5 mV on VSS.

The history macros stand out because of the way sign-off counts a memory's
power. It takes the Liberty power at the workload's activity and adds the
specification's figure from the limits file on top. The Liberty views charge
1.345 pJ for each edge of each clock pin, which is 4.1 mW for a buffer macro
(one clock) and 8.1 mW for a history macro (read and write clocks) at
1.5 GHz. With 4 mW and 3 mW added, a buffer macro draws 8.2 mW and a history
macro 11.2 to 11.4 mW, and the 40 memories 353 mW of the 443 mW. A history
macro has half the width of a buffer macro and still draws more, and its 16
mA on each net come down through the three M5 straps of that net that cross
it, with two cuts at each of their 54 crossings with its M4 bars.

``flow/ir_map.py`` draws a map of the drop from a sign-off run's voltage
files (or the estimate's). Every 2 um bin shows the worst cell in it, every
memory its own drop, and white squares mark the feed points. On sign-off
run 3 the map shows the drop gathered over the four pairs of history macros
and falling off toward the south edge::

    $PYTHON_EXE flow/ir_map.py --def build/flow/final.def \
      --vdd build/signoff/cerredo_cfr/ir/VDD.voltage.csv \
      --vss build/signoff/cerredo_cfr/ir/VSS.voltage.csv \
      --sources signoff/cerredo_cfr.toml --out ir_map.png

The table splits the drop at the worst instance by layer, from the feed
points down to the memory's M4 supply bars. Each layer's share is how far the
drop at that instance falls when the layer is made ideal (its resistance
divided by 10,000) on top of all the layers above it, with sign-off run 3's
inputs in OpenROAD.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - layer
     - VDD (mV)
     - VSS (mV)
     - VDD share
   * - M9, from the feed points to the macro
     - 7.90
     - 7.03
     - 39%
   * - V8, M8 and V7
     - 0.66
     - 1.00
     - 3%
   * - M7 and V6
     - 1.36
     - 1.13
     - 7%
   * - M6
     - 2.02
     - 2.01
     - 10%
   * - V5
     - 0.89
     - 0.96
     - 4%
   * - M5
     - 2.29
     - 2.81
     - 11%
   * - V4 (two cuts at each M4 bar)
     - 2.31
     - 2.27
     - 11%
   * - M4, the memory's own supply bars
     - 3.01
     - 2.92
     - 15%
   * - worst drop
     - 20.47
     - 20.15
     -

Two parts carry the drop. The first is M9 between the feed points and the
macro. On VDD the macro lies 7 to 35 um north of the nearest feed points of
its column, and the bump above it belongs to VSS. On VSS that bump lies over
the macro, but its pad covers only one VSS strap, which then carries the
current of the whole neighbourhood. Fed over the whole length of every M9
strap, the same instance would still see 12.6 mV (1.79%). The second is
the thin grid over the macro, M6 down to the M4 bars, with half the drop. M8
and M7 and their vias add only 2 mV. For the worst standard cell, M9 carries
7.9 of its 11.3 mV and the cell rails on M2 1.4 mV.

The grid was strengthened where the first part lies, on the layers that carry
nothing but power. M8 and M9 were 1.6 um straps every 8 um and are now 2.0 um
straps, the deck's maximum width, every 6 um, with the 1.0 um spacing that
wide metal needs. The second part would take signal tracks on M5 and M6 over
the macros, and was left. On the release layout (flow run 26) the drop fell
to 2.06% on VDD and 2.12% on VSS in sign-off run 6, with the history macros
still the worst instances (run record "Layout 3", map
``runs/layout-3/ir_map_run26.png``). A top-level drop adds to the block's own, so the block leaves about
0.9% of the 3% to the chip's grid.

The specification gives 4 mW and 3 mW per memory for this analysis, and
sign-off adds them to each memory's Liberty power instead of taking them as
its whole power. The figures above therefore count the memories at 353 mW
where the specification's figures alone give 152 mW; the drop is
overstated, not understated.

Floorplan estimate
------------------

``flow/ir_estimate.tcl`` solves the same problem at the floorplan, before a
workload exists, and with a routed layout and sign-off's power table it
repeats sign-off's figure. It runs in OpenROAD with the inputs that sign-off
uses:

* Each memory draws the timer's power at the constraints' clocks plus the
  limits file's figure (4 mW per buffer macro, 3 mW per history macro).
* The logic draws the timer's total for the default activity, spread over
  the cells of a trial placement in proportion to their area, because the
  timer's activity propagation puts up to 0.1 mW on single gates of the
  adder trees. ``LOGIC_MW`` sets that total instead, and ``POWER_TABLE``
  (sign-off's ``power/instances.tsv``) gives every instance its workload
  figure.
* The resistances are the platform's figures turned into ohms per square,
  with M7's 0.401 ohm a square for M8 and M9, as in sign-off.
* Each net is fed only at its feed points. The estimate works them out from
  the bumps on the die in hand and writes them to ``power_sources.toml`` for
  the sign-off configuration. ``SOURCES`` makes it read a configuration's
  points instead.

The grid is solved in a session that has read no Liberty, as in sign-off.
Once Liberty is read, OpenROAD's solver takes the layers' resistance from the
timer's RC settings, and on the same grid it read 1.8 to 7 times sign-off's
drop. The flow's own layout program has a solver of its own, which read
3.48% and 4.32% on sign-off run 3's inputs, so it is not used for the
estimate.

.. list-table::
   :header-rows: 1
   :widths: 30 34 14 11 11

   * - layout
     - power
     - feed points
     - VDD
     - VSS
   * - flow run 21, sign-off run 3
     - workload, 443 mW
     - configuration
     - 2.92%
     - 2.88%
   * - flow run 21, estimate
     - sign-off run 3's table
     - configuration
     - 2.92%
     - 2.88%
   * - flow run 21, estimate
     - logic 90 mW by area
     - configuration
     - 2.89%
     - 2.85%
   * - flow run 21, estimate
     - default activity, logic 497 mW
     - configuration
     - 3.25%
     - 3.18%
   * - floorplan of flow run 21, trial placement
     - default activity, logic 91 mW
     - configuration
     - 2.92%
     - 2.87%
   * - floorplan of flow run 21, trial placement
     - default activity, logic 91 mW
     - bumps on this die
     - 2.62%
     - 2.58%
   * - flow run 21, estimate
     - sign-off run 3's table
     - bumps on this die
     - 2.63%
     - 2.58%

With sign-off's table and feed points the estimate must read within 0.5% of
sign-off's figure, which only allows for rounding, since both solve the same
network with the same inputs. The floorplan figure is held to 5% of sign-off's
figure (1 mV at the limit) with the same feed points. The worst drop moves by
about 0.006 mV for each mW of logic spread by area, so 5% allows the logic's
total to be about 170 mW off the workload's. The default activity gave 91 mW on the floorplan
of flow run 21 against the workload's 90 mW. On the routed netlist, with its
hold buffers and clock tree, it gives 497 mW, so a routed layout is estimated
with sign-off's table.

The estimate of placement 2 read 0.92% on VDD and 0.79% on VSS. It counted
each memory at the specification's figure alone, 152 mW in all, and ran in
the flow's own layout program. The memories' power explains almost the whole
gap:

.. list-table::
   :header-rows: 1
   :widths: 70 15 15

   * - inputs
     - VDD
     - VSS
   * - placement 2, memories at 4 and 3 mW alone, logic 100 mW by area,
       the layout program's solver
     - 0.92%
     - 0.79%
   * - flow run 21, memories at 4 and 3 mW alone, workload logic, the
       configuration's feed points, the layout program's solver
     - 0.99%
     - 1.26%
   * - the same in OpenROAD
     - 0.92%
     - 1.00%
   * - memories at their Liberty power plus 4 and 3 mW (sign-off run 3)
     - 2.92%
     - 2.88%

The feed points in the sign-off configuration were written on the outline of
placement 2, whose die was 325.2 x 204.9 um. The die of flow run 21 is 333.2 x
209.9 um, and its own bumps lie 4.0 um further east and 2.5 um further north.
With those points the drop reads 2.63% and 2.58%, so the configuration should
take the points that the estimate writes for the current die.

Scan chains
-----------

After the floorplan every plain flop (``DFFHQNx1`` to ``x3``) is swapped for
the scan flop of the same drive (``SDFHx1`` to ``x3``), which adds only SE and
SI. The fourteen flops of the seven reset synchronisers have an asynchronous
reset and no scan twin, so each gets an AO22 in front of D that selects SI
while ``scan_en`` is high.

The chains are stitched once the clock tree is built, in the tree stage's
hook and before its setup and hold repair. Each flop's clock is found by
tracing its clock pin back through clock gates and buffers to a port, and
chains never mix clocks. There are 50 chains (``SCAN_CHAINS`` in
``cfr_pkg``). Chains 0 to 47 are on ``clk_core``, chain 48 is on ``clk_dac``
and chain 49 on ``clk_reg``. The ``clk_core`` flops are cut into eight slices
of equal count from west to east, and each slice into six groups of equal
count from south to north, one for each chain, so that chain numbers rise from
west to east like the scan pins. A chain never ends on the first stage of a
synchroniser, and its last flop drives ``scan_out`` through a buffer placed
beside it.

Within a group the flops are taken leaf net by leaf net, so that most shift
steps run between flops on one leaf of the tree, where the skew is a few ps
and the flop's own clock to Q covers hold. A step from one leaf to the next
should go to a clock that arrives no later than the last one. Each such step
is priced at the fast corner as the capture clock's early arrival less the
launch clock's, plus 5% of both clock paths below the tree net that they
share, since the derates apply there. The next leaf is the nearest one whose
step costs nothing, taken from the leaves whose clocks arrive within 10 ps of
the latest one left, or else the one that costs least. Inside a leaf the
chain goes to the nearest flop each time. When the chains were stitched by
location before the tree, neighbours often sat on different leaves, and two
thirds of the final hold buffers lay on the shift path (run record "Scan
chains ordered by the clock tree").

.. list-table::
   :header-rows: 1
   :widths: 14 14 18 54

   * - chains
     - clock
     - flops each
     - scan pins on the south edge
   * - 0 to 23
     - ``clk_core``
     - 525 to 526
     - spread between the west end and the register port
   * - 24 to 47
     - ``clk_core``
     - 525 to 526
     - spread between 6 um east of the centre and 18 um from the east end
   * - 48
     - ``clk_dac``
     - 285
     - 8 um from the east end
   * - 49
     - ``clk_reg``
     - 271
     - just west of the register port

The number of chains is set by the scan ports, so it is raised with the flop
count to keep the chains near the 500 flops planned. The 25,214 ``clk_core``
flops of placement 2 in 32 chains would have made about 790 a chain.
``scan_en`` reaches every scan enable (scan flops, scan muxes and clock gates)
through a buffer tree, which keeps the load of each net below 100.

Spare cells
-----------

The layout carries spare cells so that later fixes can be made in the metal
layers alone. They stand in small groups spread over all the logic, each
group a kit for one small fix, with its inputs tied to its own tie cells and
its outputs left open. A change that uses a group cuts the tie connections of
the pins it needs and wires them into the logic. The base layers, where the
cells are, stay as they are.

Fixes that a group must serve
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The mix follows from the fixes that are likely in this block once it is on
silicon. They are small changes to control logic and to timing, since a fault
in the datapath's arithmetic would need far more cells than any spare group
holds.

.. list-table::
   :header-rows: 1
   :widths: 26 44 30

   * - where
     - typical fix
     - cells it takes
   * - register block
     - a read value or decode term wrong, a field's reset value, a status bit
       that must be held until read
     - NAND, NOR and AOI terms, a 2:1 mux, one flop; a sticky bit with its
       read term takes about one and a half groups
   * - set, engine and drain control
     - a missed condition in a state transition, a start held one cycle
       longer, an enable that must be gated
     - AOI/OAI terms, inverters, one flop, a clock gate
   * - settings receiver
     - a handshake level sampled one cycle later
     - one flop, an AND term
   * - peak detector's compare
     - a term of the neighbour condition, such as the tie between equal
       neighbours
     - XOR, AOI22/OAI22
   * - output FIFO's flags
     - the not-empty flag qualified one cycle later, or an extra term in the
       pointer-still test
     - NOR, AOI, one flop
   * - timing
     - a long net split, a load taken off a critical net, a hold miss
     - buffers, a delay cell

Two likely requests are not metal fixes. A threshold compare that should
have been ``>=`` rather than ``>`` is met by programming the threshold one
lower, since the magnitudes are integers. A FIFO flag one entry early or late
would need a new Gray-to-binary difference, at least six XOR gates spread
over several groups, and is a base-layer change.

Group mix
~~~~~~~~~

Every group holds the base kit of 18 cells and 1.94 um2. Every third group
also holds a clock gate (0.28 um2). All cells are LVT, like the rest of the
logic.

.. list-table::
   :header-rows: 1
   :widths: 34 10 56

   * - cell
     - count
     - use
   * - ``SDFHx1``
     - 1
     - a state bit, a delayed or sticky control signal; a scan flop, so that
       it can join a chain
   * - ``INVx2``
     - 2
     - polarity, the select of a mux
   * - ``NAND2x1``, ``NOR2x1``
     - 2 each
     - AND and OR terms
   * - ``AOI21x1``, ``OAI21x1``, ``AOI22x1``, ``OAI22x1``
     - 1 each
     - two-level terms of a condition or compare
   * - ``AO22x1``
     - 1
     - with an inverter, a 2:1 mux
   * - ``XOR2xp5``
     - 1
     - an equality or toggle
   * - ``BUFx4``, ``BUFx2``
     - 1 each
     - splitting a net, driving a longer wire
   * - ``HB1xp67``
     - 1
     - a hold delay of 19 to 31 ps at FF (33 to 58 ps at SS)
   * - ``ICGx2``
     - (1)
     - a clock gate with test enable, as the design's own, in every third
       group
   * - ``TIEHIx1``, ``TIELOx1``
     - 1 each
     - the group's input ties

A typical control fix takes three to six gates and at most one flop, so a
group serves one fix, and a larger fix takes two neighbouring groups. The
slowest delay cell of the kit (``HB4xp67``, 35 to 61 ps at FF) was not taken,
because a hold fix of a few ps with it would cost a path some 100 ps of setup
at SS. A clock-gate fix may have to reach up to about 35 um, since only every
third group holds one.

The tie-low cell drives the flop's and the clock gate's pins and the buffers'
and delay cell's inputs, and the gates' inputs are shared between both tie
cells, so that no tie net has more than 24 loads. The kit's tie cells carry
no fanout limit, and 24 loads are about 15 fF. Every input is tied, so no
spare cell has a floating gate.

Count, placement and reach
~~~~~~~~~~~~~~~~~~~~~~~~~~

Every logic cell must lie within 20 um of a complete group, measured
Manhattan from the cell's centre to the group's centre, since that is about
the length of the new wire to one of its pins. The logic does not fill the
core evenly. It lies in the band channels, in narrow strips beside the macro
columns and in the strip below them, so a regular lattice wastes groups on
macros and leaves strips uncovered. The groups are therefore placed by a
cover of the logic on a 1 um grid: every grid square that holds logic is a
candidate place, and each step takes the place whose diamond of radius 17 um
holds the most squares of logic not yet covered. Places that the others cover
between them are dropped at the end. The other 3 um cover the grid's own
step and the moves of the logic after the groups are set.

On the first layout of release 1.3 this gave 147 groups of 2,401 cells and
286 um2, 1.6% of the 17,771 um2 of logic at placement, with no logic cell
further than 18.7 um from a group (flow run 30). The specification asks for 1%
to 2%, and the script stops outside that range. The core is sized for the
spares as well, so they count in the 62% starting utilisation.

The groups are placed once the placement is legal, so that the cover sees the
logic where it really lies, and the logic is legalised again around them. Each
group is two rows high, with its cells abutted and snapped to the sites, on
free rows clear of the tap cells. The cells are fixed and marked dont_touch,
so that no repair resizes, moves or buffers them, and the tie nets are
marked dont_touch as well. The clock tree builder does not see them, because
no clock reaches them.

Spare flops, clock and scan
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A spare flop's clock, D, SE and SI pins are tied. It has no clock, so the
tree builder does not see it as a sink and it draws no clock power, and its
output is open, so its unknown state never reaches any logic. Timing reports
list its clock pin as unclocked. It is on no scan chain: the chains are
stitched from the flops that the tree clocks, and the spares are left out by
name. The same holds for the spare clock gates.

A change that uses a spare flop must:

* take dont_touch off the cells and tie nets that it rewires, and set it
  again on the rest of the group afterwards, since the router refuses to
  disconnect a pin of a dont_touch cell;
* connect its clock pin to a leaf net of the right clock near the group,
  chosen by its hold margin at FF as well as by distance, and check the leaf
  buffer's load and the skew at that leaf again. One more sink with 20 to
  30 um of clock wire delays a ``BUFx4`` leaf by 4 to 6 ps at FF, more than
  the worst hold margin of the layout;
* connect SE to the nearest scan enable net, and either insert the flop into
  the chain that passes nearest (from one flop's output to its SI, and its QN
  on to the next flop's SI) or leave it off the chains and say so in the scan
  record;
* allow for its inverted output, since ``SDFHx1`` has only QN, as every flop
  of the design has, and for its lack of a reset: a flop that needs one takes
  a gate on D with the domain's reset.

The same holds for the clock gate, whose CLK must come from a leaf net and
whose SE must join the scan enable.

A metal-only change may change every routing layer and via (M1 to M7, V1 to
V6), since the spare cells' pins are on M1. V0 lies inside the cells. It adds, removes, moves and
resizes no cell. The router's incremental mode routes the changed nets, and
may also move wires of neighbouring nets, which is still a metal-only change.
Such a change is checked against the base layout by the sign-off's frozen
placement and a comparison of the base layers of both GDS files.

Revision tie cells
~~~~~~~~~~~~~~~~~~

The ID register's revision (bits 15..8) is made by eight pairs of tie cells
that the RTL instantiates in a wrapper of the register block, one pair a bit,
each pair a ``TIEHIx1`` and a ``TIELOx1``. Synthesis keeps both cells and
their nets, and the read logic takes each bit from its cell as a signal, not
as a constant. The bit's net comes from the cell of its value, and the other
cell's output is open. A metal change moves the net from one cell's pin to
the other's, so any revision can be set without touching the base layers.

The floorplan marks the pairs dont_touch before its tie repair, which would
otherwise give the used cell's load a new tie cell, and before the sweep of
dead logic, which would take the open cells. The spare script then places
each pair in one row, the two cells abutted, beside the centre of the register
block, fixed.

Example fix
~~~~~~~~~~~

Suppose the engine control must hold the start of a pass for one more clock
when the set control reports a block that is still draining. In RTL that is a
flop that delays the drain level and a gate that adds it to the start
condition. As a metal change:

#. The group nearest the engine control's start register is picked (within
   20 um of it), and dont_touch is taken off the cells and tie nets used.
#. The spare flop's D is cut from the tie and joined to the drain level. Its
   clock pin joins the ``clk_core`` leaf net of the start register, which adds
   one sink to that leaf.
#. The flop gives QN, the delayed level inverted. The group's ``INVx2`` gives
   the inverted drain level, and a ``NAND2x1`` of QN and that gives "draining
   now or in the cycle before". The ``OAI21x1`` folds this into the start
   condition in place of the original gate's net, and the original gate is
   left with its output open.
#. The flop's SE joins the nearest scan enable net, and its SI and QN go into
   the nearest ``clk_core`` chain between two neighbours.
#. The routed layout is extracted and timed at SS and FF. The new wires are
   about 40 um in all, roughly 8 fF. At SS a x1 gate driving that is about
   40 ps slower than with its usual load, and the original driver that gains
   the branch about 20 ps, so the path loses about 65 ps with the derates.
   The engine control's paths must have that to spare, and a path that does
   not would take the group's ``BUFx4`` as well.
#. The changed RTL goes through equivalence against the new netlist, the
   scan flush with the new chain, and the sign-off.

Floorplan check
---------------

A check script reads the design after the clock tree stage, where the scan
chains first exist, and the flow's settings, and holds them to the floorplan
and scan targets below. Its result for a layout belongs in that layout's run
record. The spare items are checked on the database rather than the DEF,
because DEF does not carry dont_touch, after the clock tree stage and again on
the routed layout.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - item
     - target
   * - outline
     - core aspect 1.6 within 0.05, long side east-west
   * - utilisation
     - 60% to 72% of the core after placement
   * - routing layers
     - no signal wire or pin above M7
   * - macros
     - 32 buffer and 8 history macros, fixed, inside the core, not
       overlapping, pins on the M4 tracks
   * - orientation
     - R0 or MY only, buffer pins facing their band's channel, history
       macros inside it, buffer columns flush with the north edge
   * - keep-outs
     - 2 um set, and no cell inside one
   * - pin sides
     - ``seq_*`` west, ``dac_*`` east, all others south, ``clk_core`` within
       2 um of the south centre, sequencer bits in band order
   * - chains
     - every chain from ``scan_in`` to ``scan_out``, one clock each, the
       ``clk_core`` chains first, then ``clk_dac`` and ``clk_reg``, none
       ending on a synchroniser's
       first stage, every scan element on a chain (spares left out),
       ``clk_core`` chains within 10% of each other in length
   * - scan enable
     - every scan enable reached (spares left out), at most 100 loads a net
   * - spare groups
     - groups numbered from 0 without a gap, each with its two tie cells and
       the 16 base cells in order, ``ICGx2`` added in every third group
   * - spare area
     - 1% to 2% of the standard-cell area without spares, taps, fill and end
       caps
   * - spare reach
     - every logic cell within 20 um (Manhattan) of the centre of a complete
       group
   * - spare ties
     - every spare input on its own group's tie nets, each tie net driven by
       its own tie cell alone, with at most 24 loads, all spares of the group
   * - spare outputs
     - no output of a spare gate or flop on a net
   * - spares held
     - every spare cell fixed and dont_touch, both tie nets of every group
       dont_touch
   * - spare scan
     - no spare flop or clock gate on a chain, its CLK, SE, SI and D or ENA on
       its group's tie nets
   * - revision ties
     - eight pairs, fixed and dont_touch, each abutted in one row within 30 um
       of the register block's centre, reading 0x02 with the other cell's
       output open
