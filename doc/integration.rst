Integration notes for cerredo-cfr
=================================

cerredo-cfr is delivered as one hard block per transmit channel, so the
generator carries two. Each takes the four sub-band streams of its channel
from the waveform sequencer on the west edge and sends the corrected bands to
the DAC side on the east edge. Settings, clocks, resets and scan come in on
the south edge. The ports and registers themselves are specified in "Interface
of cerredo-cfr".

Outline and pins
----------------

The outline is a rectangle, 1.6:1 with the long side east-west. In the routed
layout of run record "Layout 2: scan enable, port clock gate, core size and
skew schedule" the die is 333.2 x 209.9 um. It follows the synthesis and will
change with the netlist, so the abstract of each release gives the size that
counts. Signals use M1 to M7 inside the block, and M8 and M9 carry its power
mesh over its whole area. Every pin lies on the die edge.

.. list-table::
   :header-rows: 1
   :widths: 10 8 82

   * - edge
     - layer
     - pins
   * - west
     - M4
     - ``seq_data[127:0]``, ``seq_valid``, ``seq_ready``, band 0 at the
       north end
   * - east
     - M4
     - ``dac_data[255:0]``, ``dac_valid``, ``dac_block``, ``dac_credit``
   * - south
     - M5
     - ``clk_core`` at the centre, ``clk_dac`` near the east end,
       ``clk_reg`` and the register port west of the centre, the three
       resets, ``scan_en``, ``scan_in[49:0]``, ``scan_out[49:0]``

The pin order and positions are derived in "Floorplan of cerredo-cfr" (section
"Pins").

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

Port timing
-----------

The budgets below are the delays outside the block. They count from the mean
arrival of the port's clock at the block's registers. The minimum delays are
0, so an input may change from the mean clock edge on, and an output is only
held until that edge. The constraints drive each input from a
``BUFx4_ASAP7_75t_L`` and load each output with 10 fF.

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
   * - ``scan_en``, ``scan_in`` and ``scan_out`` of the ``clk_core`` chains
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
leaves a register, and ``seq_valid`` passes a single gate inside the block. In
functional mode ``scan_en`` is held at 0, and the scan ports are checked for
hold only.

Resets
------

Each domain has its own active-low reset. Assertion is asynchronous and the
release is synchronised inside the block, so the chip need not synchronise
them. The rules for the chip are these.

* Each reset is held low for at least 8 cycles of its own clock:
  ``rst_core_n`` 8 cycles of ``clk_core`` (5.3 ns), ``rst_dac_n`` 8 of
  ``clk_dac`` (8 ns) and ``rst_reg_n`` 8 of ``clk_reg`` (80 ns).
* The clocks run during reset.
* Resets may come in any combination and at any time, also in the middle of
  a transfer. After the release of all three the block behaves as after
  power-up.
* The DAC-side receiver is reset together with ``rst_dac_n`` (see below).
* During scan shift all three resets are held high, because the reset
  synchronisers' flops are on the chains and clear asynchronously.

No port accepts a transfer while the logic behind it is in reset. After a core
reset ``seq_ready`` stays low until the register side has delivered the
committed settings again. What each reset alone does is specified in
"Interface of cerredo-cfr" (section "Resets").

DAC-side receiver
-----------------

The DAC link has no ready. The receiver has 16 word places, and the block
starts with 16 credits after ``rst_dac_n``. Each word sent takes a credit, and
each ``clk_dac`` cycle with ``dac_credit`` high returns one. The receiver must
be reset together with ``rst_dac_n``, so that it holds no word when the count
restarts at 16. A core reset alone keeps the count, and credits returned
during it are counted. At the sustained rate the link carries 512 words every
3072 ``clk_core`` cycles, about one word every 4 ns, so the receiver must free
places at that rate on average. In a burst the link can send a word in every
``clk_dac`` cycle while it holds words and credits.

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

Power and IR drop
-----------------

The block's static IR drop limit of 3% on VDD and on VSS is the block's own
share. It is measured from the block's M9 feed points, taken as ideal sources.
The drops of the chip's grid, the bumps and the package come on top of it,
since the drops of the levels add. The chip's budget for its own grid, bumps
and package is therefore the chip-wide limit less the block's 3%.

The block is fed from bumps on a 20 um checkerboard of VDD and VSS over its
whole area, which gives each net a bump every 40 um along x and y, each pad
feeding the M9 straps of its net below it. The block's IR figures hold only
for that feed, so the chip's bump map over the block must provide it.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - power for the IR analysis
     - each
     - in all
   * - ``fakeram_256x64`` buffer macros, at 1.5 GHz
     - 4 mW
     - 32, 128 mW
   * - ``fakeregfile_64x64`` history macros, at 1.5 GHz
     - 3 mW
     - 8, 24 mW
   * - logic (estimate)
     -
     - 100 mW
   * - block (estimate)
     -
     - 252 mW

The macro figures are those of the specification. The logic figure comes from
the timer's default activity at the typical corner, not from a workload. With
these figures the floorplan estimate of placement 2 gave 0.92% on VDD and
0.79% on VSS. Its method is given in "Floorplan of cerredo-cfr" (section "IR
drop estimate").

Scan
----

Every flop is on full scan, and no chain mixes clocks. There are 50 chains,
the width of ``scan_in`` and ``scan_out``. Chains 0 to 47 are on ``clk_core``,
chain 48 on ``clk_dac`` and chain 49 on ``clk_reg``. Shift runs at 100 MHz on
all three clocks with ``scan_en`` at 1, which also opens every clock gate.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - chain
     - clock
     - length at placement 2
   * - 0 to 47
     - ``clk_core``
     - 525 to 526 flops
   * - 48
     - ``clk_dac``
     - 285 flops
   * - 49
     - ``clk_reg``
     - 271 flops

The chains are stitched after placement, so their lengths and order come with
each release's netlist. The ASAP7 scan flops have only an inverted output
(QN), and so do the reset synchronisers' flops, so each element of a chain
inverts the data it passes on. A pattern generator must take the stitched
netlist, which shows this, and not assume a plain shift register. Each
``scan_out`` leaves through a buffer, and no chain ends on the first stage of
a synchroniser.

Hand-off views
--------------

The block is handed over as its routed database, the constraints of both
modes and the skew schedule (``constraints/skew_schedule.tsv``, with the
achieved offsets in ``runs/layout-2/skew_schedule.rst``), together with these
views, which ``make views`` writes into ``build/views/``.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - view
     - content
   * - ``cerredo_cfr.gds``
     - the merged layout; the memories are empty cells, since the kit has no
       layout for them
   * - ``cerredo_cfr.lef``
     - the abstract: outline 333.228 x 209.888 um, 570 pins, blockages of
       M1 to M9
   * - ``cerredo_cfr_slow.lib``, ``cerredo_cfr_fast.lib``
     - timing models at the slow and fast corners, each written in a session
       with only its own corner loaded and from constraints without the
       driving cell, so that no arc counts the block's own input driver
   * - ``cerredo_cfr.v``
     - the routed netlist, with scan stitched
   * - ``cerredo_cfr.spef``
     - the extracted parasitics of the routed layout
   * - ``cerredo_cfr_func.sdc``, ``cerredo_cfr_shift.sdc``
     - the constraints of each mode as the timer holds them with the tree
       built, so that the port budgets are resolved against the block's own
       clock latency

Figures of the models, at the smallest table index:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - arc
     - slow, ps
     - fast, ps
   * - ``seq_data[0]`` setup, hold to ``clk_core``
     - −140.2, 211.8
     - −86.1, 128.5
   * - ``dac_data[0]`` clock to output, late and early
     - 466.5, 451.1
     - 275.1, 266.3
   * - ``seq_ready`` clock to output, late
     - 399.7
     - 241.2
   * - ``clk_core`` mean insertion delay
     - 288.7
     - 177.1

Note that the models leave out the exceptions that have ``-through`` or
``-to`` (the setup false path to ``scan_out`` and the bounds between the
clocks), so the crossings must be judged from the block's own constraints.
The resolved constraints take each port's reference register at the slow
corner, and at the fast corner that register lies within 1.5 ps of the mean
on ``clk_core``. The memories have a typical view only, so every figure on a
path through them is an estimate.

Open items
----------

* The sign-off command ends SIGNOFF PASS on the routed block
  (runs/signoff-3.rst), but the block is not signed off while the skew
  schedule misses.
* Seven of the 48 macro clock pins miss the skew schedule by more than 15 ps.
* Setup at the sequencer link's skid entries (+1.7 ps at SS) and the static
  IR drop (2.92% against 3%) are thin.
* The views were not tried in a top-level integration run.
