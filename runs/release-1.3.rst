Release 1.3
===========

Release 1.3 is a new base layout. Its RTL carries release 1.2's change (the
clip count) and reads ID revision 0x02 from tie cells, and the layout holds
166 spare groups for later fixes in the metal layers (run record "Spare
cells: flow runs 29 to 33"). This record gives the runs that judge it, what
each showed, the figures against release 1.2, and what was not run.

Sign-off run 10
---------------

``make signoff SIGNOFF_ARGS=--record`` in a clean clone of commit 7c4cdb4 in
the project's home, with an empty build folder, on 8 and 4 threads (94
minutes):

* The flow built flow run 33 again; its DEF came out byte for byte as in the
  working build and in an earlier clean run of the same layout (sha256
  eb5030d0454e...), as the target prints before the sign-off.
* ``signoff run signoff/cerredo_cfr.toml`` ended **SIGNOFF OPEN**: 24 passed,
  antenna, rebuilt, levels, faults and frozen not applicable, the record
  written (commit 3202d38), and four checks open on the pending list: bench,
  gatesim, coverage and mutants. Every open item is the same compare. The
  testbench held at release 1.2 expects the ID 0x4346_0108 in three of its
  runs (``commit``, ``reset_reg``, ``reset_all``), and release 1.3 reads
  0x4346_0208, as its interface gives it. The three runs fail at that read
  on the RTL and on both netlists, and coverage and mutants, which need every
  run to pass, stop there. Excerpt in ``release-1.3/signoff-10.txt``.
* The own scripts then ran, each passing, and the target ended with exit
  status 0: clock targets, area targets (with hold buffers under 3%), the
  route check, the feed points, the scan flush (50 of 50 chains), equivalence
  of the routed netlist with the RTL (34 s, spares in it), the four-state
  run, the spare check, the views and their check, and the damaged views
  failing as they must (4 failures). Excerpt in ``release-1.3/own_checks.txt``.

An earlier run of the same command at commit 9bb9622 built the same DEF and
failed every bench run: the testbench of release 1.2 reads its vectors by
default from ``build/eco/src/tests/cases``, where release 1.2's make wrote
them, and a clean build has no such folder. The working build still had it,
which is why the sign-off run there (on flow run 30) had not shown it. Every
bench run now names ``+cases=tests/cases``.

Coverage and mutants
--------------------

``make signoff-rev1`` runs coverage and mutants on a copy of release 1.3's RTL
with the revision constant set back to 0x01, the only difference, so that
the testbench passes. At commit 7c4cdb4: lines 99.8% and branches 99.7%
(the design's own bench alone likewise), mutants 93.3% caught by both
benches and 90.0% by the design's own (28 and 27 of 30), control logic 90.0%
(18 of 20), survivors 7, 26, 92 and 93, as in release 1.2 ("Testbench",
section "Mutants"). All bench runs pass on that copy. This is a measurement
on a copy, not sign-off of release 1.3's RTL, and the pending list says so.

CI
--

``.ci/run`` in a fresh clone of 7c4cdb4 with an empty HOME, while sign-off
run 10 ran beside it: 17 of 17 steps passed in 25 minutes, among them the
RTL sign-off (lock, design, bench, open on the three runs), coverage and
mutants on the copy, placement, the floorplan check with the spare check and
its damaged copy, the early sign-off, the flow through detailed routing, the
route check, equivalence and its broken copy, and the scan flush and its
broken copy.

Release 1.3 against release 1.2
-------------------------------

Release 1.2 from sign-off run 9 and its own checks, release 1.3 from
sign-off run 10 and its own checks.

.. list-table::
   :header-rows: 1
   :widths: 26 30 44

   * - figure
     - release 1.2
     - release 1.3
   * - setup, func, SS
     - +11.4 ps, ``seq_valid`` to the west link's write select
     - +10.0 ps, ``seq_valid`` to ``seq_ready``'s register
   * - hold, FF, both modes
     - +3.1 ps, band 2's ``engine_sample[0]`` to ``sample_q[0]``
     - +2.3 ps, band 3's ``stage_pass[0]`` to a history memory's
       ``waddr_in[4]`` (estimate: the memory's view is typical only)
   * - skew, clk_core
     - 27.6 ps
     - 30.9 ps
   * - insertion delay, clk_core
     - 297.5 to 325.1 ps
     - 289.5 to 320.4 ps
   * - insertion delay, clk_dac
     - 253.2 to 262.5 ps
     - 282.2 to 295.6 ps
   * - memory clock pins, worst off the schedule
     - 6.2 ps
     - 9.0 ps
   * - carried-peak loop, worst off
     - 4.9 ps
     - 5.7 ps
   * - memory clock pin slew at TT, worst
     - 58.5 ps
     - 57.2 ps
   * - hold buffers
     - 3,738 (1.67%)
     - 3,946 (1.74%)
   * - SLVT
     - 8.25%
     - 8.73%
   * - placed cells
     - 104,697
     - 107,372, of them 3,044 spare cells
   * - wire length
     - 986,789 um
     - 962,420 um
   * - power at the workload (estimate)
     - 440.4 mW
     - 440.5 mW
   * - static IR drop, VDD and VSS (estimate)
     - 2.06%, 2.12%
     - 2.07%, 1.90%
   * - die
     - 333.2 x 209.9 um
     - 334.4 x 210.6 um

The moves of more than 2 ps or 2%:

* Skew, +3.3 ps. The earliest ``clk_core`` flops are band 1's engine-channel
  registers on one leaf (``clkbuf_leaf_101_clk_core``) at 289.5 ps, 8 ps
  earlier than release 1.2's earliest; the latest are band 1's fill
  registers behind their gate at 320.4 ps (clock targets, tables of the
  earliest and latest flops). The tree was built anew on the new placement,
  and the skew stays half the 60 ps limit.
* clk_dac insertion, +29 ps. The tree builder's own report already gives
  288.8 to 296.1 ps after the tree against 269.5 to 274.7 ps in release 1.1's
  flow, with the same depth of 7 and 33 leaf buffers against 39. No later
  step touches that tree. The DAC ports' budgets count from the tree's
  latency, and the 380 ps target holds with 84 ps to spare; why the builder
  chose fewer, later leaves was not traced here (it is in the run record
  "Release 1.3.1", section "Release 1.3's two moves, traced").
* Memory clock pins, +2.8 ps off the schedule. The worst pin (band 2's set 0,
  half 1) ends 9.0 ps early after the clock ECO's seven rounds, within the
  15 ps target (run record "Spare cells: flow runs 29 to 33").
* Hold buffers, +208 (+5.6%). By where their chains end (``make
  hold-report``): memory inputs 2,258 against 2,116, other ends 854 against
  770, port registers 511 against 524, scan inputs 323 against 328. The
  growth lies at the memory inputs and in the logic, on a placement and tree
  built anew; which paths took the extra buffers was not traced here (run
  record "Release 1.3.1"). The share stays under the 3% aimed at.
* Placed cells, +2.6%: the 3,044 spare cells (2,712 and their 332 tie cells).
  Without them the layout has 104,328 cells, 0.4% fewer than release 1.2.
* Wire length, -2.5%. Release 1.1's flow gave 969,102 um; ECO 1 added the
  clip count's scan and feed wires (106 scan buffers at the ends of wires up
  to 276 um) to that layout, where the flow now places the clip count with
  the rest of the logic.
* VSS drop, -0.22 points. The die's bumps move with the larger outline, and
  the feed points were written again for it (``make power-sources-check``).
  VDD's worst point stays at band 2's history memory.

Setup (-1.4 ps) and hold (-0.8 ps) move by less than 2 ps. The hold path is
new: band 2's path of release 1.2 no longer limits.

Release run
-----------

``signoff run signoff/cerredo_cfr.toml --release -j 4`` at commit 3202d38, in
the clone of sign-off run 10 on its build: **SIGNOFF FAIL**, 25 passed, the
record compared (17 of 17 items), and bench, gatesim, coverage and mutants
failed. They fail on the testbench's ID compare alone, as in sign-off run 10,
and a release run allows nothing open, so release 1.3 is not signed off.

Not run
-------

* Releases 1.2 and 1.1 were not signed off again in these runs; their
  commits rebuild them (README, "Releases").
* Sign-off's DRC drew one sample of its windows (150 of 748); no further
  draws were made for release 1.3.
* No metal-only change was tried on this layout; the spare groups' reach,
  ties and placement are checked, their use is the next release's.
