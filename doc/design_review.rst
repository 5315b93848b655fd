Design review
=============

The plan was read by engineers who had no part in it, with only the
requirements and the plan in hand, looking for faults they could show with a
concrete case. Rows R1 to R9 come from the first reading and were fixed in
the plan before any design work. Rows S1 to S6 come from a second reading of
the plan, and were settled in the specification and checked against the
design as it was built. The test or run named in each row passes on the
design unless the row says it is not run yet.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 28 23

   * - row
     - failing case
     - severity
     - fix, or reason for none
     - test or run that covers it
   * - R1
     - At the read seam the result set became the drain set while pass 3
       still wrote its last words, so a drain read and an engine write could
       meet on one single-port macro. The fill had the same clash when a set
       was counted full before its last word reached band 3.
     - serious
     - Every role has its own slot of a four-cycle frame on each macro. A
       fill set is full only when its last word is written in every band.
     - RTL assertion on every macro, in every bench run: at most one
       request per cycle. Bench run ``workload`` crosses eight block seams.
       Unit run ``stall`` fills every set while the drain is held.
   * - R2
     - A finished block was drained only when the next block arrived, so
       the last block of a burst never drained, and an unwritten set could
       be drained after reset.
     - serious
     - Set states cleared by core reset, each role changes on its own
       event, only a result is drained, a waveform ends with a zero block.
     - Bench run ``gap`` (one block, then no input). Four-state run: no
       unknown control output after reset.
   * - R3
     - Lane counts of 5 to 7 put a pass seam inside a cycle, and at 4 lanes
       the pass latency exceeded 28 cycles while the area fell by only a
       third.
     - serious
     - Only ``LANES`` = 8 is built (see S6). The two macros of a set are
       read two cycles apart and written separately.
     - RTL assertion on the read-to-write latency of every position.
   * - R4
     - An 18-bit composite wraps at full scale: four bands in phase at
       32767 reach about 185,000.
     - serious
     - 20-bit composite, 12-bit clip error, 16-bit saturated results.
     - Bench run ``fullscale`` against the reference model; model self-test
       of every intermediate width.
   * - R5
     - Settings switched in one cycle at a block boundary while about 13
       cycles of the previous block were in flight, two threshold writes
       could straddle a boundary, and a core reset alone left the core on
       reset values.
     - moderate
     - Pending and committed copies, settings that travel with the samples,
       reload of the core after a core reset alone.
     - Bench runs ``commit`` (a commit in the middle of every block) and
       ``reset_core``.
   * - R6
     - Bumps about 50 um apart cannot hold 3% static drop over macro
       columns that draw about 5.7 W/mm2 before logic (an estimate scaled
       from the kit notes).
     - moderate
     - Feed derived from the column density: M9 feeds at 40 um or less,
       wider M8 and M9 straps over the columns, drop checked at the
       floorplan.
     - Own IR estimate at the floorplan (0.92% VDD, 0.79% VSS, an
       estimate; run record "Placement 2"). Sign-off ``ir`` with the same
       feed points is not run yet.
   * - R7
     - A hand-built trunk with many gated branches leaves them unbalanced
       beyond the 60 ps skew target, and port registers outside the
       sign-off window.
     - moderate
     - Gates at one depth, cloned per channel, every gated net given to the
       tree builder, macros hung after the tree, skew measured before
       offsets.
     - Own skew script after the tree and after routing, and sign-off
       ``clocks``: not run yet, the tree is not built.
   * - R8
     - At a pass seam the carried-peak loop compared the new pass's first
       lane with the old pass's carried peak, or needed a second mux inside
       the one-cycle loop.
     - minor
     - The restored value is selected on the candidate side, outside the
       loop (refined by S2).
     - Bench run ``seampeak``. The loop path (compare and select, 19 bits)
       has 108 ps of setup slack after placement, ideal clocks (run record
       "Placement 2").
   * - R9
     - The pipeline had no stage to carry the clip error back to the band
       channels, so the 28-cycle margin was not real.
     - minor
     - Error-return stage added.
     - RTL assertion on the read-to-write latency.
   * - S1
     - Constant lane coefficients were said to place the bands only at
       multiples of 500 MHz, so the peaks would be found in the wrong
       composite.
     - none
     - The coefficients use the true centres of 250, 750, 1250 and
       1750 MHz. What they leave out is a factor of (−1) per band sample,
       common to all four bands, so the composite's magnitude, its runs and
       its peaks are those of the DAC's signal, and the decimator removes
       the same factor. No change.
     - Model self-test on a 250 MHz tone: magnitudes equal those of the
       composite built with the true shift.
   * - S2
     - At a pass seam the old pass's carried run maximum survived and hid
       a peak of the next pass (30000 carried, 20000 restored, a peak of
       25000 in the first cycle).
     - serious
     - The restored value is combined with the first cycle's candidate
       ahead of the loop, and a registered seam flag makes the loop take
       that result.
     - Bench run ``seampeak``, built so that this case occurs.
   * - S3
     - The fill could claim every free set while the DAC was stalled,
       leaving the engine without a set B, and the block hung.
     - serious
     - When a full set exists and the engine has no working pair, a free
       set goes to the engine first. The fill claims its next set only
       once its current one is full.
     - Bench run ``deadlock``.
   * - S4
     - A core reset alone reloaded the core from the pending copy, so a
       half-written, uncommitted setting came into use.
     - serious
     - The register side keeps a committed copy, changed only by COMMIT,
       and reloads the core from it.
     - Bench run ``reset_core``, with a pending threshold written and not
       committed before the reset.
   * - S5
     - After a reset of one domain the DAC credit count could overflow the
       receiver or hang, since neither the receiver's size nor the starting
       count was stated.
     - serious
     - The receiver has 16 places and is reset with ``rst_dac_n``, after
       which the count is 16. A core reset keeps the count and the credit
       return.
     - Bench runs ``reset_dac`` and ``reset_core``.
   * - S6
     - The four-lane build could not meet the 28-cycle pass limit, and the
       unpack wait was missing from the latency table.
     - serious
     - Only eight lanes are built, which alone meets 4 GS/s. The second
       macro of a set is read two cycles after the first.
     - RTL assertion on the read-to-write latency.
