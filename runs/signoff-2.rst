Sign-off run 2: the routed layout of flow run 21
================================================

Commit 18b3213, ``signoff run signoff/cerredo_cfr.toml -j 4 --record`` on
the layout of flow run 21 (run record "Layout 2: scan enable, port clock
gate, core size and skew schedule"). The run took 50 minutes on 4 jobs and
wrote ``runs/signoff.csv``.

Every check that applies passed but one: record, whose only item failed
because the pending row ``cerredo_cfr:record`` no longer covered a miss
(``signoff-2/summary.txt``). The row is gone, and the figures that the run
wrote are committed, so the next whole run compares against them. Frozen,
antenna, rebuilt, levels and faults did not apply.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - sign-off run 1 (8456f20)
     - sign-off run 2 (18b3213)
   * - verdict
     - FAIL: structure, slack, electrical, record
     - FAIL: record (stale pending row)
   * - worst setup, func, SS
     - −3.0 ps, 35 endpoints
     - +1.7 ps
   * - worst hold, FF, both modes
     - −5.4 ps (shift), 1 endpoint
     - +7.2 ps
   * - worst setup, shift, SS
     -
     - +206 ps
   * - slew limit misses
     - 16 pins, up to 336 ps
     - 0
   * - static IR drop, VDD and VSS
     - 2.78%, 2.59%
     - 2.92%, 2.88% (limit 3%)
   * - power with the workload's activity
     - 443 mW
     - 443 mW
   * - core area
     - 64,294 um2
     - 67,571 um2
   * - cell area, without macros
     - 19,432 um2
     - 19,498 um2
   * - wire length
     - 1.01 m
     - 1.02 m
   * - synthesised cells
     - 90,971
     - 90,611

The worst setup path is still ``seq_data`` into the west link's skid entries
(``signoff-2/setup_func_ss.txt``), now at +1.7 ps. With the derates, the
entry's capture clock (277.5 ps) runs 44 ps ahead of the port budget's
reference register (321.3 ps) at the slow corner, and the path carries the
hold buffers that the fast corner asks for on the port. The worst hold is
inside band 2's engine channel (``signoff-2/hold_func_ff.txt``). The IR drop
rose from 2.78% to 2.92% and sits 0.08 points under its limit; the cause of
the rise was not analysed. Both slacks and the drop are thin, and a change
of the netlist can break them.

Not run here: the project's own checks, which ``make signoff`` runs after the
command. On this layout they give: insertion delay and skew met, the
carried-peak loop at its offset, 7 of 48 macro clock pins beyond 15 ps of
theirs (listed in signoff/pending), hold buffers 5.66%, SLVT 10.2%, starting
utilisation 62.0%, all 50 scan chains shifting, and the routed netlist proved
equal to the RTL in 27 s.
