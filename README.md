# cerredo-cfr

cerredo-cfr is the crest-factor controller of one transmit channel of an
arbitrary-waveform generator. It takes four complex sub-bands from the
waveform sequencer, rebuilds their real 4 GS/s composite eight samples per
cycle, clips its peaks in three passes of one engine, projects the clip error
back onto each band, and hands the corrected bands to the DAC side. It is one
flat block in ASAP7 at 1.5 GHz, with 32 single-port and 8 two-port SRAM
macros, three clocks and two modes (functional and scan shift).

![routed layout: cells, routing and the 40 memories](runs/layout-3/layout.png)

## Status

**Signed off.** `make signoff` rebuilds the block to GDS from the committed
files, the sign-off command ends **SIGNOFF PASS**, and every project script
that the target runs passes: sign-off run 6 (a clean clone of commit c340964,
record written) and sign-off run 7 (commit 282eeb3 with an empty build
folder, record and locked limits compared), both on the layout of flow run
26 (run records "Sign-off run 6" and "Release 1.0" in `runs/`). The release
run on the build of run 7, `signoff run signoff/cerredo_cfr.toml --release`,
ended **SIGNOFF PASS** as well (run record "Release 1.0"). Release 1.0 is
tagged `v1.0`.

What stays open is listed under [Open](#open): review findings on the clock
ECO stage, thin setup margin, four surviving mutants, and plan figures that
were not met.

**RTL freeze**: the RTL is frozen at commit b2399e9. From there on an RTL
change needs a reason from a report, a review or a failing test, named in its
commit message. No RTL change was made after it.

## Targets and results

Each figure names the commit and the run that produced it. Flow run 26 is the
layout of sign-off runs 6 and 7; the build of each sign-off run made it again
from the committed files, with the same DEF byte for byte. Figures marked
"estimate" rest on the memories' typical-only timing and power views.

| target | specification | measured | commit, run |
|---|---|---|---|
| sustained rate | 4000 MS/s or more | 4004 MS/s (3072 cycles a block) | c340964, sign-off run 6, bench `workload` |
| pass latency, read to write-back | at most 28 cycles | 23 cycles | c340964, RTL assertion in every bench run of sign-off run 6 |
| fixed block latency | fixed | 2075.6 ns, within one clk_dac cycle | c340964, sign-off run 6, bench `gap` |
| setup and hold at SS and FF, both modes | met | setup +4.8 ps (func, SS, `seq_data[106]` into the west link's entry 1), hold +9.7 ps (FF); estimate where paths touch the memories | c340964, sign-off run 6 `slack` |
| uncertainty | 20 ps setup, 8 ps hold | in both modes' constraints; sign-off `sdc` passes | c340964, sign-off run 6 |
| insertion delay, clk_core and clk_dac | at most 380 ps | 285.0–323.0 ps (clk_core), 250.4–259.9 ps (clk_dac), SS, routed, with the clock pin's driver | c340964, flow run 26, `make clock-targets` in sign-off run 6 |
| skew outside the schedule | at most 60 ps | 38.0 ps (clk_core), 9.5 ps (clk_dac), 1.7 ps (clk_reg) | c340964, flow run 26, `make clock-targets` |
| skew schedule | within 120 ps of mean, met within 15 ps | memory clock pins −25 ps intended, −19.9 to −33.1 ps achieved, worst 8.1 ps off; carried-peak loop 0 ps intended, worst 3.4 ps off | c340964, flow run 26, `make clock-targets`; table `skew_schedule.rst` in the views |
| hold buffers | under 7% of cell area | 6.20% (14,525 cells, 1,211 um2) | c340964, flow run 26, `make area-targets` |
| SLVT share | at most 35% of cells | 8.62% (9,957 of 115,526) | c340964, flow run 26, `make area-targets` |
| outline | rectangle, 1.6:1, 62% starting utilisation; die at most 70,300 um2 (locked) | die 333.2 x 209.9 um = 69,941 um2 (1.59:1), 62.0% with scan | c340964, flow run 26, `make area-targets`, sign-off run 6 `size` |
| layers | signals M1 to M7, power M8 and M9 | held by the floorplan check and sign-off `routing` | c340964, sign-off run 6 |
| static IR drop | at most 3% per rail | 2.06% VDD, 2.12% VSS at the workload's 443 mW (estimate) | c340964, sign-off run 6 `ir`; drop map runs/layout-3/ir_map_run26.png |
| router DRC | none | 0 violations and 0 antenna nets, in routing and in the clock ECO; sign-off `drc` passes | c340964, flow run 26, `make route-check`, sign-off run 6 |
| size | about 80,000 placed cells, 40 macros | 90,611 synthesised; 115,526 after routing (without fill and taps), of them 14,525 hold buffers; 40 macros | c340964, sign-off run 6, flow run 26 |
| coverage | 90% of lines and branches | 99.8% lines, 99.7% branches; mutants 90% caught (survivors 7, 25, 91, 92) | c340964, sign-off run 6 `coverage`, `mutants` |
| scan | full scan, chains of about 500 | 48 clk_core chains of 525–526, one each for clk_dac and clk_reg; all 50 shift in the routed netlist | c340964, `make scan-flush` in sign-off run 6 |
| equivalence | routed netlist equal to the RTL | proved in 40 s, scan held off | c340964, `make equiv` in sign-off run 6, sign-off `equiv` |
| power | none; reported | 443 mW at the workload, TT (estimate) | c340964, sign-off run 6 `power` |

## Building

The flow is OpenROAD-flow-scripts with the project's own hooks in `flow/`;
the constraints are in `constraints/`, the RTL in `rtl/`, the reference model
in `model/` and the testbench in `tb/`. The programs that run each step
(synthesis, layout, simulation, the equivalence check) and their versions are
listed in `tools/README.rst`. Results go to `build/`.

| command | what it does |
|---|---|
| `make place` | synthesis, floorplan and placement |
| `make grt` | clock tree, skew schedule and global routing after placement |
| `make final` | detailed routing and fill, the clock ECO stage, final database, DEF and GDS |
| `make views` | hand-off views in `build/views/`: LEF, Liberty at the slow and fast corners (one session each), SDC of both modes, netlist, SPEF, GDS, DEF, database, skew schedule table |
| `make views-check views-check-broken` | the views against the pin plan and the routed block's own timing at both corners, and a damaged copy that must fail |
| `make signoff` | the whole sign-off of the routed layout, then every own check below; any failure fails |
| `make route-check` | router DRC, antennas and the flow's slack against signoff/pending |
| `make clock-targets area-targets` | insertion delay, skew and the skew schedule; hold buffers, SLVT share and outline |
| `make hold-report` | hold buffers by where their chains end (scan input, macro input, port register, other), with their area share, cells, wire length and overflow, for the layout in `HOLD_DEF` (default the final one) |
| `make power-sources-check` | the feed points that the IR figure assumes, against those of this die |
| `make scan-flush` | a pattern shifted through all 50 chains of the routed netlist |
| `make equiv` | the routed netlist proved equal to the RTL |
| `make xcheck` | four-state simulation: no control output unknown after reset |
| `make picture-routed picture-clock` | the routed layout, and one band channel's clock nets |
| `make test` | model self-tests, vectors up to date, unit benches, four-state run, RTL sign-off checks |
| `make ci` | the checks of continuous integration (the test command) |

Each own check was seen to fail once on a bad input: `make scan-flush-broken`,
`make equiv-broken` and `make views-check-broken` pass only when their check
fails, and the first two run in every CI run.

Required tools beyond the RTL-to-GDS flow: the sign-off command `signoff`,
which is the project's sign-off, configured in `signoff/cerredo_cfr.toml`
with the locked limits in `signoff/cerredo_cfr.limits.toml`. Only its
SIGNOFF PASS counts as signed off.

## Documents

The specification set is in `doc/` (index in `doc/index.rst`): the
interface (ports, registers, resets, and the outcome wherever two requests
meet), the processing bit for bit, the engine, the buffers, the floorplan,
the clocking, the integration notes for the chip, and the design review. Run
records are in `runs/` (index in `runs/README.rst`), with short excerpts of
the sign-off reports and the layout pictures.

## Release 1.0

- Commit: the sign-off runs were made at 282eeb3; the tag `v1.0` stands on
  the commit that records them, which changes only `runs/` and this file.
- `make signoff` at 282eeb3 with an empty build folder (sign-off run 7):
  **SIGNOFF PASS**, with the record compared against runs/signoff.csv, and every own
  script passing (run record "Release 1.0").
- `signoff run signoff/cerredo_cfr.toml --release`: **SIGNOFF PASS**
  (run record "Release 1.0").
- Open items, each with its figure and cause, are the list below.

## Open

- Clock ECO stage, rows C1 to C6 of the "Design review", not fixed in this
  release: the memory clock pins' slew is bounded only by a slow-corner proxy
  (72 ps), and no check bounds it at the typical corner, where
  two pins reach 65.1 and 59.0 ps (C1); the hold repair pads ends that
  already meet its margin, 1,163 buffers for one negative end, hold buffers
  6.20% against 7% (C2); removing a tree stage is untried on a layout that
  needs it (C3); rounds that change nothing are not stopped (C4); edits on
  shared tree nets can push neighbouring pins out (C5); the schedule figures
  in the stage's report are taken before its repairs (C6).
- Setup margin is thin: +4.8 ps at the west link's skid entries, from the 5%
  derates on about 300 ps of clock latency that the port's reference and the
  capture flop do not share, and from hold buffers 2.2 times slower at SS
  than at FF (run record "Layout 3", section "Port paths of the sequencer
  link").
- Sign-off counts each memory at its Liberty power plus the specification's
  4 or 3 mW on top, 353 mW for the 40 memories where the specification's
  figures alone give 152 mW ("Floorplan of cerredo-cfr", section "Static IR
  drop"). The 443 mW and the 2.06% / 2.12% drop are therefore overstated;
  both stay as sign-off reads them, and the locked limits are kept as they
  are.
- Two interface rules were written to what the design does, not chosen for
  the chip: a DAC reset while the output FIFO holds the end of one block and
  the start of the next drops both, and a STATUS read at the third or fourth
  edge after a register reset's release returns 0 in all fields ("Interface
  of cerredo-cfr", section "Requests that meet").
- Mutants 7, 25, 91 and 92 survive, each with its reason in the bench notes
  ("Testbench", section "Mutants"). Mutant 9 is caught only by the second
  bench's `status_edges` run, so the release run, which counts the design's
  own bench alone, lists it as a fifth survivor (90.0% caught, passing).
- Only `LANES` = 8 is built; four lanes cannot reach 4 GS/s or the 28-cycle
  pass (run record "Synthesis: cell counts"). The design is 14% over the
  planned cell count and 41% over the planned cell area.
- The hand-off views were not tried in a top-level run.
- In a clone outside the project's home, sign-off's `lock` has nothing to
  compare (N/A); it compares in the project's home, as in the release run.
