Placement 2: split adder trees, setup repaired before the tree
==============================================================

Commit c7ae99c, ``make place``, same corner and constraints as placement 1.

Cause and fix
-------------

Placement 1 missed clk_core by 89 ps in the carry-save trees of the
interpolators and decimators, the clip-error product and the correction.
Three changes followed:

* The RTL registers every lane and tap tree after all but its last two
  adder rows, spreads the clip-error product over its two stages and selects
  the correction's original sample a stage earlier (commit f4e05b3). The
  engine takes 14 cycles instead of 12, and a pass 23 of its 28.
* The split left between −15 and −128 ps from run to run, at different
  places each time: a tree stage in one band, the FIFO's read multiplexer
  on clk_dac (−98 ps), and once the fill's open state, decoded in the centre
  and carried to the skid buffer at the west edge (−128 ps). That state now
  has a register of its own (commit cf3d45e).
* The flow repairs setup with ideal clocks just before detailed placement
  (``flow/place_repair.tcl``, commit c7ae99c), so that the clock tree starts
  from a placement that meets setup.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - placement 1
     - placement 2
   * - synthesised cells
     - 90,143
     - 91,011
   * - flops
     - 18,055
     - 25,770
   * - placed cells (no taps, fill or macros)
     -
     - 98,703
   * - setup WNS, ps
     - −89
     - 0
   * - setup TNS, ns
     - −26.0
     - 0
   * - failing endpoints
     - 1,076
     - 0
   * - SLVT share of placed cells
     -
     - 9.7%
   * - core, um
     - 313.6 x 195.8
     - 320.9 x 200.3 (64,294 um2)
   * - utilisation, start and placed
     - 62%, 66%
     - 62%, 66%

The die is 325.2 x 204.9 um. The 48 clk_core scan chains hold 525 or 526
flops each, the clk_dac chain 285 and the clk_reg chain 271
(``placement-2/scan_chains.txt``). The floorplan IR estimate, with 4 mW per
buffer macro, 3 mW per history macro and 100 mW of logic at the timer's
default activity spread by area, reads 0.92% on VDD and 0.79% on VSS
(``placement-2/ir_floorplan.txt``); it is an estimate, since the macros have
typical views only and the logic's power is not from the workload. The
timer's default-activity figure for the logic fell from 181 mW on the first
floorplan to 100 mW here, although the flops grew; the cause was not looked
into, and the workload's power at sign-off replaces both.

The picture (``placement-2/layout.png``) shows the columns and channels as in
placement 1, with the cells now filling the band channels to the south strip.

The floorplan and scan target check passes all 24 items on this placement,
and the sign-off early run (constraints, exceptions and taps) passes.

The carried-peak loop, one compare and one select on 19 bits, arrives at
514 ps against 622 ps required (``placement-2/loop_path.txt``).

Not run: clock tree, routing, hold at the fast corner, and every sign-off
check that needs a routed design.
