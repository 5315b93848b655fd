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

Cell counts of each synthesis are in synthesis.rst. Cell area includes the
macros, and the percentage is the utilisation of the core.
