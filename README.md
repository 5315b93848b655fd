# cerredo-cfr

cerredo-cfr is the crest-factor controller of one transmit channel of an
arbitrary-waveform generator. It takes four complex sub-bands from the
waveform sequencer, rebuilds their real 4 GS/s composite eight samples per
cycle, clips its peaks in three passes of one engine, projects the clip error
back onto each band, and hands the corrected bands to the DAC side. It is one
flat block in ASAP7 at 1.5 GHz, with 32 single-port and 8 two-port SRAM
macros, three clocks and two modes (functional and scan shift).

![placed layout](runs/placement-2/layout.png)

The block is **not signed off**. It is routed at full size, and its first
whole sign-off run (runs/signoff-1.rst) ends SIGNOFF FAIL with 25 checks
passed, among them drc, lvs, equiv, crossings, clocks, gatesim, mutants and
ir; it misses setup by 3 ps and shift-mode hold by 5 ps, 16 pins break the
slew limit by up to 16 ps, and the run record is not written yet. These
stand in signoff/pending.

## Targets and results

Each figure names the commit and the run that produced it. Figures marked
"estimate" rest on the macros' typical-only views or on a model of the
logic's power. Placement figures use ideal clocks.

| target | specification | measured | commit, run |
|---|---|---|---|
| sustained rate | 4000 MS/s or more | 4004 MS/s (3072 cycles a block) | cf3d45e, bench `workload` |
| pass latency, read to write-back | at most 28 cycles | 23 cycles | cf3d45e, RTL assertion in every bench run |
| fixed block latency | fixed | 2075.6 ns, within one clk_dac cycle | cf3d45e, bench `gap` |
| clk_core setup at SS with OCV | 666 ps met | 0 ps WNS after placement | c7ae99c, runs/placement-2.rst |
| setup and hold at SS and FF, both modes | met | −3.0 ps setup (func, SS, 35 endpoints), −5.4 ps hold (shift, 1 endpoint) | 8456f20, runs/signoff-1.rst |
| uncertainty | 20 ps setup, 8 ps hold | in both modes' constraints; early sign-off `sdc` passes | c7ae99c, runs/placement-2.rst |
| insertion delay, clk_core and clk_dac | at most 380 ps | flops 327–375 ps (clk_core), 308–325 ps (clk_dac), SS, global route | c7291ce, runs/cts-grt-1.rst |
| skew outside the schedule | at most 60 ps | 48 ps spread of clk_core flop latencies, SS; the timer's skew report reads 118 ps with the gate pins | c7291ce, runs/cts-grt-1.rst |
| skew schedule | within 120 ps of mean, met within 15 ps | not built; the macros come out 28 ps early unaided | 89226f2, runs/trial-cts-grt.rst |
| hold buffers | under 7% of cell area | 5.8% at global route | c7291ce, runs/cts-grt-1.rst |
| SLVT share | at most 35% of cells | 9.7% of placed cells | c7ae99c, runs/placement-2.rst |
| outline | rectangle, 1.6:1, 62% starting utilisation | core 320.9 x 200.3 um (1.60:1), 62.1% | c7ae99c, runs/placement-2.rst |
| layers | signals M1 to M7, power M8 and M9 | held by the floorplan check | c7ae99c, runs/placement-2.rst |
| static IR drop | at most 3% per rail | 2.78% VDD, 2.59% VSS at the workload's 443 mW (estimate: typical-only macro views) | 8456f20, runs/signoff-1.rst |
| size | about 80,000 placed cells, 40 macros | 91,011 synthesised, 98,703 placed; 40 macros | c7ae99c, runs/synthesis.rst |
| coverage | 90% of lines and branches | 99.8% lines, 99.7% branches | 2aa19fe, sign-off coverage |
| scan | full scan, chains of about 500 | 48 clk_core chains of 525-526, one each for clk_dac and clk_reg | c7ae99c, runs/placement-2.rst |

## Building

The flow is OpenROAD-flow-scripts with the project's own hooks in `flow/`;
the constraints are in `constraints/`, the RTL in `rtl/`, the reference model
in `model/` and the testbench in `tb/`. The programs that run synthesis,
layout, simulation and the equivalence check, and their versions, are listed
in `tools/README.rst`.

| command | what it does |
|---|---|
| `make place` | synthesis, floorplan and placement into `build/` |
| `make grt` | clock tree and global routing after placement |
| `make final` | detailed routing, fill, final database, DEF and GDS |
| `make picture` | a picture of the placed layout |
| `make test` | model self-tests, vectors up to date, unit benches, four-state run, RTL sign-off checks |
| `make ci` | the checks of continuous integration (the test command) |

Required tools beyond the RTL-to-GDS flow: the sign-off command `signoff`,
which is the project's sign-off, configured in `signoff/cerredo_cfr.toml`
with the locked limits in `signoff/cerredo_cfr.limits.toml`.

## Documents

The specification set is in `doc/`: `interface.rst` (ports, registers,
resets), `specification.rst` (the processing, bit for bit), `engine.rst`,
`buffers.rst`, `floorplan.rst`, `clocking.rst`, `integration.rst` and
`design_review.rst`. Run records are in `runs/`.

## Open

- Skew schedule, the pending sign-off misses (signoff/pending), ECO stage,
  and a recorded whole run.
- The scan shift simulation through every chain is not written yet. CI builds through global routing but does not yet judge its slack, and
  does not yet route in detail.
- Mutant survivors listed as misses in the bench notes (tb/README.rst).
- The design is 14% over the planned cell count and 41% over the planned
  cell area (runs/synthesis.rst); only eight lanes are built.
- Hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) are not built yet.
