Sign-off run 6: the release build from a clean checkout
=======================================================

``make signoff SIGNOFF_ARGS=--record FLOW_THREADS=8`` ran in a fresh clone of
commit c340964 with an empty build folder. It synthesised the RTL, ran the
flow to GDS (the clock ECO stage included) in under ten minutes, ran the whole
sign-off on 4 threads in 55 minutes, and then every project script that the
target names. The routed DEF is byte for byte that of flow run 26 (sha256
30eab4c7...), so the layout records of run 26 hold for it.

The sign-off command ended **SIGNOFF PASS**: 27 checks passed, and seven had
nothing to judge (``signoff-6/summary.txt``). ``lock`` had no locked limits to
compare in a clone outside the project's home, where ``signoff lock`` passes
on the same files; ``record`` wrote the fifteen main figures to
``runs/signoff.csv`` instead of comparing them; ``frozen``, ``rebuilt``,
``levels`` and ``faults`` are not configured, and the kit has no antenna rules.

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
     - FF, both modes, a scan path in band 3's fill half
   * - static IR drop
     - 2.06% VDD, 2.12% VSS
     - band 2's and band 1's history memories, 443 mW (estimate: typical-only
       memory views)
   * - port-register skew
     - 7.7 ps against 33.3 ps
     - clk_core at SS
   * - clock-pin slew
     - 29.3 ps against 60 ps
     - register clock pins at TT (the macro clock pins are not among them)
   * - coverage, mutants
     - 99.8% lines, 99.7% branches; 90% of mutants in all and in control
     - by the design's own bench alone; survivors 7, 25, 91 and 92
   * - DRC
     - no marker outside the 14 rules that stock blocks break too
     - 143 of the die's 714 windows
   * - bench
     - 17 of 17 items, 4004 MS/s, 2075.6 ns block latency
     -

The project's own scripts on the same build:

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - ``make clock-targets``
     - all passed: clk_core 285.0 to 323.0 ps, skew 38.0 ps; clk_dac 250.4 to
       259.9 ps, skew 9.5 ps; macro clock pins within 8.1 ps of -25 ps, loop
       flops within 3.4 ps of 0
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
     - routed netlist equivalent to the RTL in 40 s, scan held off
   * - ``make xcheck``
     - no control output unknown after reset
   * - ``make views``, ``views-check``, ``views-check-broken``
     - the views built; their check passed, and failed on the damaged copy
       (a sequencer pin moved east, a setup value 20 ps off)

The lines behind the table are in ``signoff-6/own_checks.txt``. The whole
``make signoff`` took 76 minutes and exited 0.
