Sign-off run 1: the routed design
=================================

Commit 8456f20 (before the register-data allowance), ``signoff run signoff/cerredo_cfr.toml -j 4`` on the layout of
``make final`` (detailed routing 2: no router violation). This is the first
whole run, so that every check has been seen once on the real design.

The verdict is SIGNOFF FAIL: 25 checks passed, four failed (structure,
slack, electrical and record), and frozen, antenna, rebuilt, levels and
faults did not apply (``signoff-1/summary.txt``). Among those that passed are
lvs, drc (on 139 of the die's 693 windows, with the markers of rules that
stock blocks also break left out), equiv, rtl, crossings, clocks, sdc,
constrained, exceptions, ir, power, coverage, mutants and gatesim (24 of 24
gate-level runs on the synthesised and the final netlist). The run took
49 minutes on 4 jobs. The static drop with the workload's activity reads
2.78% on VDD and 2.59% on VSS against 3%, well above the floorplan estimate
of 0.92% and 0.79%, which assumed 100 mW of logic; the workload's power is
443 mW. Main figures: 90,971 synthesised cells, core 64,294 um2, cell area
19,432 um2, 1.01 m of wire, setup slack −3.0 ps, hold slack −5.4 ps.

Four checks failed (``signoff-1/summary.txt``):

* slack: setup at the slow corner in mode func misses by 3.0 ps on 35 of
  51,941 endpoints, 31 ps in all, from ``seq_data`` into the west link's
  entries; hold in mode shift misses by 2.8 to 5.4 ps on one endpoint,
  ``scan_in[48]`` into the first stage of the DAC-side reset synchronizer,
  at every corner.
* electrical: 16 pins over the 320 ps slew limit by up to 16 ps in both
  modes, on the DAC link's output registers' scan enables and a slew buffer
  ahead of them.
* structure: register write data bits 19 to 31 are never read. The
  interface ignores them, so they are now listed with that reason.
* record: runs/signoff.csv does not exist yet. It is written by a whole run
  with ``--record`` once the misses above are mended.
