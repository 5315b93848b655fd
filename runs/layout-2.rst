Layout 2: scan enable, port clock gate, core size and skew schedule
===================================================================

This record covers flow runs 12 to 21 (``make final`` on 8 threads, 3 to 8
minutes each from the floorplan). They answer the misses of sign-off run 1
and build the first skew schedule. The last of them, run 21 at commit
18b3213, is the layout of sign-off run 2.

Scan enable left free in the flow
---------------------------------

Sign-off run 1 missed hold in shift mode by 5.4 ps from ``scan_in[48]``
through the scan multiplexer of ``u_dac_reset.first_stage``. The flow had
read the functional constraints, which hold ``scan_en`` at 0, so that path
was never timed in layout and got no hold buffer. The flow now reads
``constraints/cerredo_cfr_flow.sdc``, the functional constraints with
``scan_en`` free and its setup left to shift mode. The tree stage then found
6,949 hold misses, almost all of them on the scan chains' SI pins, as
before, and the scan multiplexers' inputs among them.

The 16 slew misses of run 1 (up to 336 ps against 320 ps) were on the scan
enable tree, which placement had repaired to the limit exactly. Repair now
aims 15% inside the slew and capacitance limits.

The sequencer link's clock gates
--------------------------------

With those two changes, run 12 missed setup by 14.4 ps at global routing on
a path that had been hidden behind the west link's data paths:

::

   Startpoint: seq_valid (input port clocked by clk_core)
   Endpoint: u_west_link.entry[1].u_entry_gate.u_icg
             (rising clock gating-check end-point clocked by clk_core)
     350.11  reference register clock (mean latency), + 435.00 input delay
     824.58  data arrival at ENA, after an input buffer and an AND2
     878.32  gate clock, 212 ps after the edge, -20.00 uncertainty
     -48.16  library setup time
     -14.42  slack (VIOLATED)

The gate sits one level below the root, 138 ps ahead of the mean latency
from which the port budget counts, and takes 48 ps of setup, so no sizing
can close it. The RTL now enables the entry gate from ``seq_ready`` and the
write pointer alone (commit b2399e9), and the entry loads on every cycle in
which it is free. The assertion ``ready_entry_free`` checks in every bench
run that the entry at the write pointer is empty whenever ``seq_ready`` is
high. Run 13 then closed global routing at +4.9 ps.

Core size
---------

The own area check found the starting utilisation at 65.2% against the
target's 62%. The flow sizes the core from the synthesised netlist, and the
scan swap adds 2,017 um2 after that. ``CORE_UTILIZATION`` is now 59%, which
is 62.0% of the scan netlist, and the core grew from 320.92 x 200.34 um to
328.86 x 205.47 um. Run 15 on the larger core routed with +11.3 ps of setup
in the flow's final report, against +4.2 ps in run 14 on the old one.

Skew schedule
-------------

The schedule puts the 48 macro clock pins 25 ps before the mean latency of
the flops and leaves the carried-peak loop at the mean
(``constraints/skew_schedule.tsv``). The tree builder gives each macro pin a
leaf buffer of its own, and leaves the pins 0 to 35 ps early. Five attempts
led to the present scheme.

.. list-table::
   :header-rows: 1
   :widths: 10 50 40

   * - run
     - scheme
     - result
   * - 12
     - leaf sized, or the pin hung on the leaf's input net (intent −40 ps)
     - at the tree stage 250 to 292 ps against 265 ps
   * - 13, 14
     - the pin hung up to two, then three, levels higher
     - outliers up to 83 ps late: each pin hung on a trunk net drags its
       long wire onto it and slows every pin below
   * - 16
     - one level only, intent −25 ps
     - the same effect, 13 pins bypassed, up to 67 ps late
   * - 17, 18
     - the leaf moved beside the driver of a net one or two levels up, with
       only a stub on that net
     - 45 of 48 within 10 ps at the tree stage, but after routing 11 pins
       beyond 15 ps, the moved ones up to 37 ps early
   * - 21
     - as 18, tree buffers left without a load removed, and every leaf
       sized again on the global routes
     - after routing 41 of 48 within 15 ps, the worst 22 ps off

The placement estimate prices the long wire of a moved leaf about 30 ps
slower than the router builds it. Setting the clock wire resistance to M5's
changed nothing, because the layout tool prices clock nets by the layers it
expects them on. The global routes come within a few picoseconds of the
extracted layout, so the trim at global routing is what brings most pins in.
Run 20 left three tree buffers driving nothing after their only leaf had
moved up, which the clock check found as clock nets without parasitics; run
21 removes them.

Results of run 21, from ``checks/clock_targets.tcl`` and
``checks/area_targets.tcl`` at the slow corner without derates:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - figure
     - target
     - run 21
   * - clk_core insertion delay, flops
     - at most 380 ps
     - 286 to 322 ps
   * - clk_core skew among unscheduled flops
     - at most 60 ps
     - 35 ps
   * - clk_dac insertion delay and skew
     - 380 ps, 60 ps
     - 262 to 270 ps, 9 ps
   * - macro clock pins, offset from the mean
     - −25 ps, each within 15 ps
     - mean −28.4 ps, −47.2 to −3.7 ps, 7 pins beyond 15 ps
   * - carried-peak loop flops
     - 0 ps, each within 15 ps
     - −0.9 to +0.6 ps
   * - hold buffers
     - under 7% of cell area
     - 13,059 cells, 5.66%
   * - SLVT
     - at most 35% of cells
     - 10.2%
   * - starting utilisation, aspect
     - 62%, 1.6:1
     - 62.0%, die 1.588:1, core 1.600:1

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - route 2 (8456f20)
     - run 21 (18b3213)
   * - flow's final setup WNS, SS
     - −2.1 ps
     - +6.6 ps
   * - flow's final hold WNS, FF
     - +4.1 ps
     - +7.5 ps
   * - router DRC violations
     - 0
     - 0
   * - hold buffers inserted
     - 13,361
     - 13,010
   * - cell area with macros
     - 44,135 um2 (69%)
     - 44,207 um2 (65%)
   * - gcell edges over capacity at the first global route
     - 14
     - 8, all with free tracks

What was not done: the seven macro pins that miss the schedule need a branch
of their own built after the tree, which was not tried. The carried-peak loop
stays at the mean, since neither side of it has time to give.
