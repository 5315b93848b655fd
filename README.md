# cerredo-cfr

cerredo-cfr is the crest-factor controller of one transmit channel of an
arbitrary-waveform generator. It takes four complex sub-bands from the
waveform sequencer, rebuilds their real 4 GS/s composite eight samples per
cycle, clips its peaks in three passes of one engine, projects the clip error
back onto each band, and hands the corrected bands to the DAC side. It is one
flat block in ASAP7 at 1.5 GHz, with 32 single-port and 8 two-port SRAM
macros, three clocks and two modes (functional and scan shift).

![routed layout](runs/layout-2/layout.png)

The block is routed at full size, and the sign-off command ends **SIGNOFF
PASS** on it (runs/signoff-3.rst, commit 11dcbac, layout of flow run 21 at
18b3213), with the run record compared. It is **not yet signed off** in the
project's sense, because one of the project's own checks misses: 7 of the 48
macro clock pins lie 17 to 22 ps from their scheduled offset, against 15 ps
allowed (signoff/pending).

**RTL freeze**: the RTL is frozen at commit b2399e9. From there on an RTL
change needs a reason from a report, a review or a failing test, named in its
commit message.

## Targets and results

Each figure names the commit and the run that produced it. Figures marked
"estimate" rest on the macros' typical-only views or on a model of the
logic's power. Flow run 21 is the layout of sign-off run 2; its records are
runs/layout-2.rst, runs/signoff-2.rst and runs/signoff-3.rst.

| target | specification | measured | commit, run |
|---|---|---|---|
| sustained rate | 4000 MS/s or more | 4004 MS/s (3072 cycles a block) | 18b3213, sign-off run 2, bench `workload` |
| pass latency, read to write-back | at most 28 cycles | 23 cycles | 18b3213, RTL assertion in every bench run |
| fixed block latency | fixed | 2075.6 ns, within one clk_dac cycle | 18b3213, sign-off run 2, bench `gap` |
| setup and hold at SS and FF, both modes | met | setup +1.7 ps (func, SS), hold +7.2 ps (FF); estimate where paths touch the macros | 18b3213, sign-off runs 2 and 3 (SIGNOFF PASS) |
| uncertainty | 20 ps setup, 8 ps hold | in both modes' constraints; sign-off `sdc` passes | 18b3213, sign-off run 2 |
| insertion delay, clk_core and clk_dac | at most 380 ps | 286–322 ps (clk_core), 262–270 ps (clk_dac), SS, routed | 18b3213, flow run 21, `make clock-targets` |
| skew outside the schedule | at most 60 ps | 35 ps (clk_core), 9 ps (clk_dac), 2 ps (clk_reg) | 18b3213, flow run 21, `make clock-targets` |
| skew schedule | within 120 ps of mean, met within 15 ps | macro pins −25 ps intended, −28.4 ps mean, 7 of 48 beyond 15 ps (**missed**); loop flops 0 ps, within 0.9 ps | 18b3213, flow run 21, runs/layout-2/skew_schedule.rst |
| hold buffers | under 7% of cell area | 5.66% (13,059 cells) | 18b3213, flow run 21, `make area-targets` |
| SLVT share | at most 35% of cells | 10.2% | 18b3213, flow run 21, `make area-targets` |
| outline | rectangle, 1.6:1, 62% starting utilisation | die 333.2 x 209.9 um (1.59:1), core 1.60:1, 62.0% with scan | 18b3213, flow run 21, `make area-targets` |
| layers | signals M1 to M7, power M8 and M9 | held by the floorplan check and sign-off `routing` | 18b3213, CI floorplan check, sign-off run 2 |
| static IR drop | at most 3% per rail | 2.92% VDD, 2.88% VSS at the workload's 443 mW (estimate: typical-only macro views) | 18b3213, sign-off run 2 |
| router DRC | none | 0 violations, 0 antenna nets | 18b3213, flow run 21, `make route-check` |
| size | about 80,000 placed cells, 40 macros | 90,611 synthesised, 113,936 after routing (without fill and taps), of them 13,059 hold buffers; 40 macros | 18b3213, sign-off run 2, flow run 21 |
| coverage | 90% of lines and branches | 99.8% lines, 99.7% branches; mutants 90% caught | 18b3213, sign-off run 2 `coverage` |
| scan | full scan, chains of about 500 | 48 clk_core chains of 525-526, one each for clk_dac and clk_reg; all 50 shift in the routed netlist | 18b3213, `make scan-flush` |
| equivalence | routed netlist equal to the RTL | proved in 27 s, scan held off | 18b3213, `make equiv`, sign-off `equiv` |

## Building

The flow is OpenROAD-flow-scripts with the project's own hooks in `flow/`;
the constraints are in `constraints/`, the RTL in `rtl/`, the reference model
in `model/` and the testbench in `tb/`. The programs that run synthesis,
layout, simulation and the equivalence check, and their versions, are listed
in `tools/README.rst`.

| command | what it does |
|---|---|
| `make place` | synthesis, floorplan and placement into `build/` |
| `make grt` | clock tree, skew schedule and global routing after placement |
| `make final` | detailed routing, fill, final database, DEF and GDS |
| `make views` | hand-off views in `build/views/`: LEF, Liberty at the slow and fast corners (one session each), SDC of both modes, netlist, SPEF, GDS |
| `make signoff` | the whole sign-off of the routed layout, then the own checks below |
| `make route-check` | router DRC, antennas and the flow's slack against signoff/pending |
| `make clock-targets area-targets` | insertion delay, skew and the skew schedule; hold buffers, SLVT share and outline |
| `make scan-flush` | a pattern shifted through all 50 chains of the routed netlist |
| `make equiv` | the routed netlist proved equal to the RTL |
| `make picture-routed` | a picture of the routed layout |
| `make test` | model self-tests, vectors up to date, unit benches, four-state run, RTL sign-off checks |
| `make ci` | the checks of continuous integration (the test command) |

Each own check was seen to fail once on a bad input: `make scan-flush-broken`
and `make equiv-broken` do that on every CI run and pass only when the check
fails.

Required tools beyond the RTL-to-GDS flow: the sign-off command `signoff`,
which is the project's sign-off, configured in `signoff/cerredo_cfr.toml`
with the locked limits in `signoff/cerredo_cfr.limits.toml`.

## Documents

The specification set is in `doc/`: `interface.rst` (ports, registers,
resets), `specification.rst` (the processing, bit for bit), `engine.rst`,
`buffers.rst`, `floorplan.rst`, `clocking.rst`, `integration.rst` and
`design_review.rst`. Run records are in `runs/`.

## Open

- Skew schedule: 7 of 48 macro clock pins lie 17 to 22 ps from their
  offset after routing (doc/clocking.rst, section "Skew schedule"). A branch
  of their own, built after the tree, was not tried.
- Setup (+1.7 ps at the west link's skid entries) and the IR drop (2.92% of
  3%) are thin.
- Mutant 9 stays a listed miss in the bench notes (tb/README.rst).
- The design is 14% over the planned cell count and 41% over the planned
  cell area (runs/synthesis.rst); only eight lanes are built.
- The outline is to join the locked limits at RTL freeze.
