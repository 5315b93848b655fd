Layout 4: hold repair where needed, clock ECO judged on the routed layout
=========================================================================

This record covers flow runs e1 to e3 (``make final`` on 4 threads), margin
trial 1 on flow run 26's databases, and clock ECO trials 3 and 4 on flow run
21's routed layout (commit 18b3213, rebuilt to ``make route``). Run e3, at
commit dd1cc5b, is the layout that the checks below were run on.

Hold repair only where needed
-----------------------------

Flow run 26 repaired hold three times, each time to a margin (10, 10 and
5 ps) and with padding kept at ends that already met it. The three stages
added 10,084, 3,229 and 1,163 buffers, and the ECO's repair ended at +9.94 ps
where it had asked for 5. Margin trial 1 timed run 26's databases at FF under
the three parasitic views, and the margins are now derived from it in the
clocking document ("Hold margins"): 5 ps after the tree and on global routes,
3 ps in the ECO, each repair with ``-hold_missed_only``. The memory clock pins
keep their 20 ps of extra hold uncertainty up to the ECO, since their inputs
move by up to 21 ps between the placement estimate and the global routes.

::

   hold buffers after the tree stage's repair: 7804 cells, 643.8 um2, 3.40 % of standard-cell area
   hold buffers after the global-route repair: 8473 cells, 698.4 um2, 3.67 % of standard-cell area
   clock ECO repair: setup 2.03 to 2.03 ps (0 cells), hold -4.38 to 3.08 ps (40 cells, 38 hold buffers added)

.. list-table::
   :header-rows: 1

   * - figure
     - flow run 26 (release 1.0)
     - flow run e3
   * - hold buffers added after the tree
     - 10,084
     - 7,755
   * - added at global routing
     - 3,229
     - 669
   * - added in the clock ECO
     - 1,163
     - 38
   * - hold buffers, share of cell area
     - 6.20%
     - 3.68%
   * - flow hold at FF, with derates
     - +9.94 ps
     - +3.08 ps
   * - flow setup at SS, with derates
     - +4.98 ps
     - +2.03 ps
   * - sign-off hold at FF, both modes
     - +9.7 ps
     - +1.1 ps (sign-off slack run e3)
   * - sign-off setup at SS, func
     - +4.8 ps
     - +6.0 ps (sign-off slack run e3)
   * - worst macro clock pin off its offset
     - 8.1 ps
     - 6.8 ps
   * - worst macro clock pin slew, typical
     - 65.1 ps
     - 59.1 ps
   * - ``clk_core`` skew
     - 38.0 ps
     - 40.4 ps

The 49 hold buffers before the tree stage come from the placement repair, as
in run 26. Sign-off's own extraction read hold 2.0 ps lower than the flow on
run e3, against 0.24 ps on run 26, so the ECO's 3 ps margin is about what
that gap needs. The worst sign-off hold path runs from band 3's
``read_register[50]`` into ``u_output_fifo.entry[2].data[243]``. Setup at SS dropped from +4.98 to +2.03 ps. The setup repair now
runs with ``-skip_last_gasp`` and with the clock cells dont_touch, and it
changed no cell, so the 3 ps aim is not met in the flow's view.

Clock ECO
---------

The stage now times the macro clock pins at the typical corner as well, and
bounds their slew there at 60 ps. In run e3 it found 84.5 ps at
``band[1].set[0].half[1]`` and 83.7 ps at band 3's ``hist[0]`` ``rclk``,
moved those leaves beside their pins (slew 19.4 and 16.6 ps) and brought
them back to their offset with a delay stage in the next round. Each edit is
judged on the next extraction and undone when it leaves its pin further off
or pushes a neighbour out of the aim, and the rounds stop after a round that
changes no cell. Run e1 undid a stage that brought ``band[0].set[2].half[1]``
from −14.7 to +3.1 ps because a neighbour went from −3.5 to −6.3 ps, and the
pin stayed 16 ps off. From run e2 on, an edit that brings a pin inside the
15 ps target stays if every neighbour stays inside it too. Run e2 then
stopped at an extraction error: an undone resize had not routed its leaf
again, which left two tree nets open. Run e3 routes it.

On flow run 21's layout (trial 3 with the leaf moved beside the higher
driver, trial 4 halfway to the pin) the late pins gave:

.. list-table::
   :header-rows: 1

   * - pin, edit
     - estimated gain, ps
     - achieved, ps
     - result
   * - ``band[2].set[0].half[0]``, trial 3
     - 41.5
     - 15.2
     - undone, typical slew 78.4 ps and a clock gate moved 7.8 ps
   * - ``band[2].set[0].half[0]``, trial 4
     - 41.5
     - 26.2
     - kept, +16.8 to −9.4 ps
   * - ``band[1].set[0].half[1]``, trial 3
     - 33.1
     - 9.1
     - undone, typical slew 70.6 ps
   * - ``band[1].set[0].half[1]``, trial 4
     - 33.1
     - 11.3
     - undone, a neighbour pushed to +14.1 ps
   * - ``band[3].set[0].half[1]``, trial 4
     - 24.5
     - 16.2
     - kept, +20.8 to +4.6 ps

Trial 3 ended after 5 rounds, trial 4 after 6, both on a round without
change. ``band[1].set[0].half[1]`` stays late (28.7 ps in trial 3, 27.0 ps in
trial 4), so run 21's layout still misses the 15 ps target at that pin. Run
23 had reached 9.2 ps there by hanging the leaf on the higher net in place,
which the slew bound and the neighbour rule now refuse. Clock targets on
trial 3's result fail on that pin alone (worst 28.7 ps, as the JSON gave) and
pass the typical slew bound (59.6 ps).

Checks on run e3
----------------

``make clock-targets`` passed, with every macro clock pin within 6.8 ps of
its offset (the JSON gives 6.76 ps) and the worst typical slew 59.1 ps.
With ``LIMIT_MACRO_CLOCK_SLEW_PS=50`` the same target failed on run e3's
final database (``clock slew at most 50 ps ... worst 59.1 ps``), and on
trial 3's result on seven pins, as it must. ``make area-targets`` passed
(hold buffers 3.68%), and so did ``make route-check`` (no router violation or
antenna, flow setup +2.03 ps and hold +3.08 ps), ``make scan-flush`` (50 of
50 chains) and ``make equiv`` (equivalent in 46 s). Sign-off was run for slack only
(``signoff run signoff/cerredo_cfr.toml --only slack``); its other checks,
``clocks`` among them, were not run on this layout.
