Runs
====

One row per run that decided something. Setup figures are at the slow corner
(SS, 0.63 V, 100 C) with 5% derates and 20 ps uncertainty, ideal clocks and
parasitics estimated from placement. From the clock tree on, clocks are
propagated and parasitics come from global routing, and hold is the worst
slack in ps at the fast corner (FF, 0.77 V, 0 C). Hold, overflow and DRC are
figures of later stages and are empty until those stages run.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage
     - WNS, ps
     - TNS, ns
     - hold
     - overflow
     - DRC
     - cell area, um2
     - record
   * - placement 1
     - 64fee3a
     - placed
     - −89
     - −26.0
     -
     -
     -
     - 40,341 (66%)
     - placement-1.rst
   * - placement 2
     - c7ae99c
     - placed, setup repaired
     - 0
     - 0
     -
     -
     -
     - 42,573 (66%)
     - placement-2.rst
   * - clock tree and global routing 1
     - c7291ce
     - global route, memory hold margin
     - −2.9
     - −0.01
     - −5.5
     - 14
     -
     - 43,991 (68%)
     - cts-grt-1.rst
   * - detailed routing 1
     - 4bfd02a, with the route stage of 8456f20
     - routed, extracted, flow's report
     - −1.9
     - −0.002
     - −1.3
     -
     - 24
     - 43,991 (68%)
     - route-1.rst
   * - detailed routing 2
     - 8456f20
     - routed, extracted, flow's report
     - −2.1
     - −0.014
     - +4.1
     -
     - 0
     - 44,135 (69%)
     - route-1.rst
   * - layout 2, flow run 21
     - 18b3213
     - routed, extracted, flow's report
     - +6.6
     - 0
     - +7.5
     - 8 (first route), all with free tracks
     - 0
     - 44,207 (65%)
     - layout-2.rst
   * - layout 3, flow run 23 (clock ECO on run 21)
     - 38ccb06
     - routed, ECO, flow's report without derates
     - +6.6
     - 0
     - +7.5
     -
     - 0
     - not measured
     - layout-3.rst
   * - layout 3, flow run 24 (M8 and M9 at 2 um every 6 um)
     - 3f1d15e
     - routed, ECO, flow's report without derates
     - +6.1
     - 0
     - +0.7
     -
     - 0
     - not measured
     - layout-3.rst
   * - layout 3, flow run 26, the release layout
     - d94650b (rebuilt at c340964 and 282eeb3)
     - routed, ECO with repair, flow's report with derates
     - +5.0
     - 0
     - +9.9
     -
     - 0
     - 43,874 (65%)
     - layout-3.rst
   * - scan trial 1
     - 3396747
     - routed, ECO with repair, flow's report with derates
     - +0.4
     - 0
     - +10.1
     - 3
     - 0
     - 43,003 (64%)
     - scan-order.rst
   * - scan trial 2, a reset flop off the chains
     - cf1efbf
     - routed, ECO with repair, flow's report with derates
     - +0.2
     - 0
     - +9.8
     - 4
     - 0
     - 42,891 (63%)
     - scan-order.rst
   * - scan trial 3
     - cd87b30
     - routed, ECO with repair, flow's report with derates
     - +2.7
     - 0
     - +5.8
     - 9
     - 0
     - 42,901 (63%)
     - scan-order.rst
   * - layout 4, flow run e3
     - dd1cc5b
     - routed, ECO with repair, flow's report with derates
     - +2.0
     - 0
     - +3.1
     -
     - 0
     - not measured
     - layout-4.rst
   * - port hold 2 (sequencer hold chains on run 26)
     - e9c353d
     - routed, ECO with repair, hold chain step, flow's report with derates
     - +5.1
     - 0
     - +6.1
     -
     - 0
     - 44,228 (65%)
     - port-hold-1.rst
   * - flow run 27, the three changes together
     - 47293bc
     - routed, ECO with repair, sequencer hold step, stage reports with derates
     - +3.6
     - 0
     - +5.2
     - 2
     - 0
     - not measured
     - release-1.1.rst
   * - layout 5, flow run 28, the layout of release 1.1
     - dc92987 (rebuilt in sign-off run 8)
     - routed, ECO with repair, sequencer hold step, flow's report with derates
     - +11.0
     - 0
     - +5.2
     - 2, all with free tracks
     - 0
     - 43,116 (64%)
     - release-1.1.rst
   * - ECO runs 1 to 19, ECO 1 trials on flow run 28
     - ad12151 to d39af14, with the edits between them
     - ECO with repair, flow's report with derates
     - −19.6 to +11.0
     - 0
     - +5.0 to +5.2
     -
     - 0
     - not measured
     - eco-1.rst
   * - ECO run 20, the layout of release 1.2
     - a4bca23 (rebuilt in sign-off run 9)
     - ECO on flow run 28, with repair, flow's report with derates
     - +9.7
     - 0
     - +5.2
     -
     - 0
     - not measured
     - eco-1.rst, release-1.2.rst
   * - flow run 29, release 1.3's RTL without spares
     - 7ad1dba's RTL and outline, before the spares
     - routed, flow's report with derates
     - +12.0
     - 0
     - +5.1
     -
     - 0
     - not measured
     - spares-1.rst
   * - flow run 30, the first spare groups
     - 7ad1dba without the pins in the cover
     - routed, flow's report with derates
     - +9.4
     - 0
     - +5.1
     -
     - 0
     - not measured
     - spares-1.rst
   * - flow run 31, the pins in the cover
     - 7ad1dba
     - routed, flow's report with derates
     - +11.6
     - 0
     - +5.2
     -
     - 0
     - 43,200 (63.5%)
     - spares-1.rst
   * - flow run 32, no leaf moved over 50 um
     - f503d8c without the clock ECO's new rule
     - routed, flow's report with derates
     - +9.4
     - 0
     - +5.1
     -
     - 0
     - not measured
     - spares-1.rst
   * - flow run 33, the layout of release 1.3
     - f503d8c
     - routed, clock ECO again on run 32's route, flow's report with derates
     - +9.4
     - 0
     - +5.1
     -
     - 0
     - 43,183 (63.5%)
     - spares-1.rst, release-1.3.rst
   * - ECO 2 runs 1 to 10, the layout of release 1.4
     - 1605ae6 to 69c0fde
     - metal-only ECO on flow run 33, flow's report with derates
     - +9.4
     - 0
     - +5.1
     -
     - 0
     - 43,183 (63.5%), unchanged
     - eco-2.rst
   * - flow run 34, the layout of release 1.5
     - a9d4689 with the flow of 3673b15
     - routed, clock ECO, flow's report with derates
     - +5.6
     - 0
     - +6.0
     - 15 tracks on 15 gcell edges
     - 0
     - 43,442 (63.7%)
     - release-1.5.rst
   * - flow run 35, scan_en's budgets in the flow's constraints too
     - a9d4689 and 3673b15 with a draft of the constraints, not committed
     - routed, clock ECO, flow's report with derates
     - +12.9
     - 0
     - +5.2
     - not measured
     - 0
     - not measured
     - release-1.5.rst

Cell counts of each synthesis are in synthesis.rst. Cell area includes the
macros, and the percentage is the utilisation of the core. The flow's final
report timed without the on-chip variation derates up to run 24, and the hold
figure of runs 12 to 24 includes the tree stage's 20 ps of extra uncertainty
at the memory clock pins. Sign-off runs have records of their own
(signoff-N.rst), with the release runs in signoff-6.rst, release-1.0.rst,
release-1.1.rst (sign-off run 8, the release run and the draws of the DRC
windows), release-1.2.rst (sign-off run 9 and the release run of ECO 1's
layout), release-1.3.rst (sign-off run 10, the copy with release 1.2's
revision for coverage and mutants, and the release run of flow run 33) and
release-1.3.1.rst (sign-off run 11 and the release run of the same layout
with the testbench of revision 0x02, and the trace of release 1.3's
``clk_dac`` tree and hold buffers against flow run 28). ECO 2's record,
eco-2.rst, holds its sign-off runs as well, and release-1.5.rst holds
sign-off run 14 and the release run of flow run 34.
