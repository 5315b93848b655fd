Release 1.0
===========

Two runs make the release, both at commit 282eeb3 in the project's home with
an empty build folder, so that the sign-off command compared the locked
limits. Commit 282eeb3 differs from c340964, where sign-off run 6 was made,
only in the wording of documents and run records.

Sign-off run 7: ``make signoff``
--------------------------------

``make signoff``, at its default thread counts (8 for synthesis and the flow,
4 for sign-off), synthesised the RTL, ran the flow to GDS with the clock ECO
stage in about six minutes, ran the whole sign-off on 4 threads in about an
hour, and then every project script that the target names; it took 73 minutes
and exited 0. The routed DEF is byte for byte that of flow run 26 and of
sign-off run 6 (sha256 30eab4c7...), so the layout records of run 26 hold for
it.

The sign-off command ended **SIGNOFF PASS**: 29 checks passed, five had
nothing to judge (``signoff-7/summary.txt``). Unlike run 6, ``lock`` compared
the project's copy of the locked limits and passed, and ``record`` compared
the run's main figures with ``runs/signoff.csv`` and passed (17 items).
``frozen``, ``rebuilt``, ``levels`` and ``faults`` are not configured, and the
kit has no antenna rules. Every figure equals run 6's:

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - where
   * - setup, worst
     - +4.8 ps
     - func, SS, ``seq_data[106]`` into ``u_west_link.entry[1].data[106]``
   * - hold, worst
     - +9.7 ps
     - FF, both modes
   * - static IR drop
     - 2.06% VDD, 2.12% VSS
     - band 2's and band 1's history memories, 443 mW (estimate:
       typical-only memory views)
   * - coverage, mutants
     - 99.8% lines, 99.7% branches; 90% of all mutants and of the control
       mutants by the design's own bench alone (93.3% of all with the second
       bench)
     - survivors 7, 25, 91 and 92; mutant 9 is caught by the second bench
   * - DRC
     - no marker outside the 14 rules that stock blocks break too
     - 143 of the die's 714 windows
   * - bench
     - 17 of 17 items, 4004 MS/s, 2075.6 ns block latency
     -

The project's own scripts on the same build (``signoff-7/own_checks.txt``):

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - ``make clock-targets``
     - all passed: clk_core 285.0 to 323.0 ps, skew 38.0 ps; clk_dac 250.4 to
       259.9 ps, skew 9.5 ps; clk_reg skew 1.7 ps; memory clock pins within
       8.1 ps of -25 ps, loop flops within 3.4 ps of 0
   * - ``make area-targets``
     - all passed: hold buffers 6.20%, SLVT 8.62%, starting utilisation 62.0%,
       die 1.588:1
   * - ``make route-check``
     - all passed: 0 router violations and antenna nets in routing and in the
       clock ECO, flow setup +4.98 ps and hold +9.94 ps with derates
   * - ``make power-sources-check``
     - the feed points equal signoff/power_sources.toml
   * - ``make scan-flush``
     - 50 of 50 chains shift
   * - ``make equiv``
     - routed netlist equivalent to the RTL in 26 s, scan held off
   * - ``make xcheck``
     - no control output unknown after reset
   * - ``make views``, ``views-check``, ``views-check-broken``
     - the views built; their check passed, and failed with 4 failures on the
       damaged copy (a sequencer pin moved east, a setup value 20 ps off)

Release run: ``signoff run --release``
--------------------------------------

``signoff run signoff/cerredo_cfr.toml --release -j 4 --out
build/signoff-release`` ran on the build of sign-off run 7, took 51
minutes and exited 0. With ``--release`` nothing may be open.

The sign-off command ended **SIGNOFF PASS** with the release bars: 29 checks
passed, the same five had nothing to judge, no check was left out, and
``lock`` and ``record`` compared and passed (``release-1.0/summary.txt``).
Every figure equals sign-off run 7's: setup +4.8 ps (func, SS), hold +9.7 ps
(FF), IR drop 2.06% VDD and 2.12% VSS, 443 mW, 99.8% of lines and 99.7% of
branches.

At a release only the design's own bench counts for coverage and mutants.
Coverage stays at 99.8% and 99.7% by that bench alone. The mutants check
passed at 90.0% of all mutants and of the control mutants, and listed five
survivors: 7, 9, 25, 91 and 92. Mutant 9 (set 2 left out of ENGINE_BUSY) is
caught by the ``status_edges`` run of the second bench, which the release
bars do not count; it stays a listed miss of the design's own bench, with its
reason in the bench notes ("Testbench", section "Mutants").

Open items
----------

None of these fails a sign-off check; each is open with its figure and cause
in the README's list "Open":

- Rows C1 to C6 of the design review, on the clock ECO stage, are not fixed.
  The memory clock pins' slew is bounded by a 72 ps slow-corner proxy only;
  two pins reach 65.1 and 59.0 ps at the typical corner.
- Setup +4.8 ps at the west link's skid entries.
- Sign-off counts each memory's power twice (Liberty plus the
  specification's figure), which overstates power and drop.
- Two interface rules were written to the design's behaviour.
- Mutants 7, 25, 91 and 92 survive; mutant 9 is caught only by the second
  bench.
- Only eight lanes are built; the design is 14% over the planned cells and
  41% over the planned cell area.
- The hand-off views were not tried in a top-level run.
