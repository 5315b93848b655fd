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

We start from the synthesis at the slow corner and work out the core step by
step. The figures are those of the current netlist (``make synth``, 90,651
cells), and the flow derives them again on every run.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - step
     - figure
   * - synthesised cells, of which flops
     - 90,651 and 25,770
   * - standard-cell area
     - 15,548 um2
   * - macro outlines (32 of 16.72 x 42.0 um, 8 of 8.36 x 28.0 um)
     - 24,344 um2
   * - cells and macros together, as the flow counts them
     - 39,892 um2
   * - scan swap, 25,760 flops to ``SDFHx1``, and tie cells
     - +2,017 um2
   * - cells and macros in the scan netlist
     - 41,909 um2
   * - core area for 62% of the scan netlist (59% of the synthesised one)
     - 67,595 um2
   * - core at 1.6:1, snapped to rows (0.27 um) and sites (0.054 um)
     - 328.86 x 205.47 um (67,571 um2), 62.0% with scan
   * - die, with at least 2.16 um between core and die edge
     - 333.2 x 209.9 um
   * - utilisation after placement and repair, with the tap cells
     - 63%

The flow sizes the core from the netlist that it reads, before the scan swap
in the floorplan step adds the scan flops. It is therefore given 59% of the
synthesised netlist, which is 62% once the flops are swapped. The first
placements used 62% of the synthesised netlist, which came to 65.2% with
scan, in a core of 320.92 x 200.34 um.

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
     - 1.6
     - 8.0
     - top mesh
   * - M9
     - vertical
     - 1.6
     - 8.0
     - top mesh, fed at the bumps

Each pitch holds one VDD and one VSS strap. Over each macro the M5 straps
cross every M4 supply bar and are joined to it by a macro grid with the same 2
um halo. The default via arrays between M6 and M7 and between M8 and M9 stand
closer than the spacing rules allow, so their cut pitch is set to 0.078 um and
0.114 um.

The grid is fed from bumps on a 20 um checkerboard of VDD and VSS over the
whole die, which gives each net a bump every 40 um along x and along y. Each
16 um pad feeds the M9 straps of its net that lie under it. The die holds 16 x
10 bump sites, 80 for each net. The feed follows from the macro columns rather
than from the block's average, because a column draws 16 mW over 16.72 x 168
um, about 5.7 W/mm2, before any logic.

IR drop estimate
----------------

The static drop is estimated at the floorplan, before any workload exists.

* The buffer macros draw 4 mW each and the history macros 3 mW each, 152 mW
  in all, the specification's figures for 1.5 GHz.
* The logic's total is what the timer computes at the typical corner for the
  constraints' clocks and its default activity. We keep that total but spread
  it over the cells in proportion to their area, because the timer's activity
  propagation sums toggle rates through the adder trees and puts up to
  0.1 mW on a single gate, a hot spot that no workload has. The cells stand
  in a trial placement that is not kept.
* M8 and M9 have no resistance in the platform's data. They are given M7's
  0.401 ohm per square, as in sign-off.
* Each net is solved alone with ideal sources of 0.70 V (VDD) and 0 V (VSS)
  at its feed points, the places where a bump pad lies over one of its M9
  straps. The same points are written out as the feed points for sign-off.

.. list-table::
   :header-rows: 1
   :widths: 16 20 20 22 22

   * - net
     - worst drop
     - of supply
     - feed points
     - limit
   * - VDD
     - 6.47 mV
     - 0.92%
     - 160
     - 3%
   * - VSS
     - 5.50 mV
     - 0.79%
     - 120
     - 3%

The estimate ran on the floorplan of placement 2, and the figures are those of
its run record. The logic drew 100 mW, so the block took about 252 mW, or
about 4.5 mA per bump of each net. Sign-off judges the drop again on the
routed design.

Scan chains
-----------

After the floorplan every plain flop (``DFFHQNx1`` to ``x3``) is swapped for
the scan flop of the same drive (``SDFHx1`` to ``x3``), which adds only SE and
SI. The ten flops of the five reset synchronisers have an asynchronous reset
and no scan twin, so each gets an AO22 in front of D that selects SI while
``scan_en`` is high.

The chains are stitched by location after the first global placement. Each
flop's clock is found by tracing its clock pin back through clock gates and
buffers to a port, and chains never mix clocks. There are 50 chains
(``SCAN_CHAINS`` in ``cfr_pkg``). Chains 0 to 47 are on ``clk_core``, chain
48 is on ``clk_dac`` and chain 49 on ``clk_reg``. The ``clk_core`` flops are
cut into eight slices of equal count from west to east, and each slice into
six groups of equal count from south to north, one for each chain, so that
chain numbers rise from west to east like the scan pins. Within a group the
chain runs north through its west half and back south through its east half,
row by row, so both of its ends lie near the south edge. A chain never ends
on the first stage of a synchroniser, and its last flop drives ``scan_out``
through a buffer placed beside it.

.. list-table::
   :header-rows: 1
   :widths: 14 14 18 54

   * - chains
     - clock
     - flops each (placement 2)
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

Floorplan check
---------------

A check script reads the placed design and the flow's settings and holds them
to the floorplan and scan targets below. Its result for a placement belongs in
that placement's run record.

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
       first stage, every scan element on a chain, ``clk_core`` chains within
       10% of each other in length
   * - scan enable
     - every scan enable reached, at most 100 loads a net
