Placement 1: first full-size placement
======================================

Commit 64fee3a, ``make place``, slow corner (SS, 0.63 V, 100 C) with ideal
clocks, 5% derates and 20 ps setup uncertainty, parasitics estimated from
placement.

Synthesis gave 90,143 cells, of which 18,055 flops, and 37,618 um2 including
the 40 macros at their Liberty area of 23,850 um2. The core came out 313.6 x 195.8 um (61,383 um2) at 62%
starting utilisation, and 66% after placement and repair. The eight macro
columns stand flush with the north edge, with each band's channel between
its two columns, and the cells fill the channels and the south strip
(``placement-1/layout.png``).

The design missed clk_core by 89 ps, with 1,076 failing endpoints, all in
the engine (``placement-1/failing_endpoints.txt``)::

    320 u_engine.band.u_channel.u_interpolator.lane.sum_q
    237 u_engine.band.u_channel.u_interpolator.lane.carry_q
    227 u_engine.band.u_channel.u_decimator.tap_sum_q
    159 u_engine.band.u_channel.u_decimator.tap_carry_q
     88 u_engine.u_composite.u_clip_error.lane.size
     30 u_engine.band.u_channel.u_correction.corrected

The worst path (``placement-1/worst_path.txt``) runs from a decimator error
register through 14 full-adder pins of one carry-save reduction into the
tap-sum register, 702 ps against 613 ps required. The interpolator lanes
reduce 24 digit rows in one cycle and the decimator taps about as many, which
leaves no room for the placement wires. The clip-error product of the
magnitude excess and the gain sits in one stage as well.

The fix is in the RTL: the reductions, the clip-error product and the
correction are split over more pipeline stages, which the 28-cycle pass
budget allows (the pass took 21 cycles here).

The floorplan IR estimate, with 4 mW per buffer macro, 3 mW per history macro
and 181 mW of logic spread by area, read 0.78% on VDD and 0.84% on VSS with
bumps every 40 um per net. The floorplan and scan target check and the
sign-off early run were not made on this placement; see the next run.

Not run: clock tree, routing, any sign-off check that needs a routed design.
