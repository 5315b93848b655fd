# cerredo-cfr

cerredo-cfr is the crest-factor controller of one transmit channel of an
arbitrary-waveform generator. It takes four complex sub-bands from the
waveform sequencer, rebuilds their real 4 GS/s composite eight samples per
cycle, clips its peaks in three passes of one engine, projects the clip error
back onto each band, and hands the corrected bands to the DAC side. It is one
flat block in ASAP7 at 1.5 GHz, with 32 single-port and 8 two-port SRAM
macros, three clocks and two modes (functional and scan shift).

![routed layout: cells, routing and the 40 memories](runs/release-1.1/layout.png)

## Status

**Signed off, release 1.1.** `make signoff` rebuilds the block to GDS from
the committed files, the sign-off command ends **SIGNOFF PASS**, and every
project script that the target runs passes: sign-off run 8, a clean clone of
commit dc92987 in the project's home, record written and locked limits
compared, on the layout of flow run 28. The release run on that build,
`signoff run signoff/cerredo_cfr.toml --release`, ended **SIGNOFF PASS** as
well (run record "Release 1.1"). Release 1.0 (flow run 26) stays signed off
at its own commit (see [Releases](#releases)).

Release 1.1 keeps the RTL and changes the layout flow: the scan chains are
stitched on the built clock tree, every hold repair pads only the ends that
miss a derived margin, a step after the clock ECO trims the sequencer
inputs' hold chains, and the clock ECO stage has the fixes of design review
rows C1 to C6. Hold buffers fell from 6.20% to 1.68% of the standard-cell
area. What stays open is listed under [Open](#open).

**RTL freeze**: the RTL is frozen at commit b2399e9. From there on an RTL
change needs a reason from a report, a review or a failing test, named in its
commit message. No RTL change was made after it.

## Targets and results

Each figure names the commit and the run that produced it. Flow run 28 is the
layout of release 1.1, built at commit dc92987; sign-off run 8 made it again
from a clean clone of that commit, with the same DEF byte for byte. Figures
marked "estimate" rest on the memories' typical-only timing and power views.
Release 1.0's figures are in the run record "Release 1.1", section "Before
and after".

| target | specification | measured | commit, run |
|---|---|---|---|
| sustained rate | 4000 MS/s or more | 4004 MS/s (3072 cycles a block) | dc92987, sign-off run 8, bench `workload` |
| pass latency, read to write-back | at most 28 cycles | 23 cycles | dc92987, RTL assertion in every bench run of sign-off run 8 |
| fixed block latency | fixed | 2075.6 ns, within one clk_dac cycle | dc92987, sign-off run 8, bench `gap` |
| setup and hold at SS and FF, both modes | met | setup +11.6 ps (func, SS, `seq_valid` into the west link's write select), hold +3.4 ps (FF, both modes); estimate where paths touch the memories | dc92987, sign-off run 8 `slack` |
| uncertainty | 20 ps setup, 8 ps hold | in both modes' constraints; sign-off `sdc` passes | dc92987, sign-off run 8 |
| insertion delay, clk_core and clk_dac | at most 380 ps | 296.8–324.6 ps (clk_core), 253.1–262.5 ps (clk_dac), SS, routed, with the clock pin's driver | dc92987, flow run 28, `make clock-targets` in sign-off run 8 |
| skew outside the schedule | at most 60 ps | 27.8 ps (clk_core), 9.3 ps (clk_dac), 2.0 ps (clk_reg) | dc92987, flow run 28, `make clock-targets` |
| skew schedule | within 120 ps of mean, met within 15 ps | memory clock pins −25 ps intended, −19.4 to −31.0 ps achieved, worst 6.0 ps off; carried-peak loop 0 ps intended, worst 5.2 ps off | dc92987, flow run 28, `make clock-targets`; table `skew_schedule.rst` in the views |
| clock pin slew | at most 60 ps at TT | memory clock pins at most 58.5 ps at TT; sign-off `clocks` passes | dc92987, flow run 28, `make clock-targets`, sign-off run 8 |
| hold buffers | under 7% of cell area | 1.68% (3,732 cells, 309 um2) | dc92987, flow run 28, `make area-targets` |
| SLVT share | at most 35% of cells | 8.26% (8,596 of 104,098) | dc92987, flow run 28, `make area-targets` |
| outline | rectangle, 1.6:1, 62% starting utilisation; die at most 70,300 um2 (locked) | die 333.2 x 209.9 um = 69,941 um2 (1.59:1), 62.0% with scan | dc92987, flow run 28, `make area-targets`, sign-off run 8 `placement` |
| layers | signals M1 to M7, power M8 and M9 | held by the floorplan check and sign-off `routing` | dc92987, sign-off run 8 |
| static IR drop | at most 3% per rail | 2.06% VDD, 2.12% VSS at the workload's 440 mW (estimate) | dc92987, sign-off run 8 `ir` |
| router DRC | none | 0 violations and 0 antenna nets, in routing, the clock ECO and the sequencer hold step; sign-off `drc` passes on five draws of its windows (362 of 714) | dc92987, flow run 28, `make route-check`, sign-off run 8 and four `--only drc` draws |
| size | about 80,000 placed cells, 40 macros | 90,611 synthesised; 104,098 after routing (without fill and taps), of them 3,732 hold buffers; 40 macros | dc92987, sign-off run 8, flow run 28 |
| coverage | 90% of lines and branches | 99.8% lines, 99.7% branches; mutants 90% caught (survivors 7, 25, 91, 92) | dc92987, sign-off run 8 `coverage`, `mutants` |
| scan | full scan, chains of about 500 | 48 clk_core chains of 525–526, one each for clk_dac and clk_reg, ordered on the clock tree; all 50 shift in the routed netlist | dc92987, `make scan-flush` in sign-off run 8 |
| equivalence | routed netlist equal to the RTL | proved, scan held off | dc92987, `make equiv` in sign-off run 8, sign-off `equiv` |
| power | none; reported | 440.1 mW at the workload, TT, of it 353.2 mW in the memories and 86.9 mW in the standard cells (estimate) | dc92987, sign-off run 8 `power` |

## Building

The flow is OpenROAD-flow-scripts with the project's own hooks in `flow/`;
the constraints are in `constraints/`, the RTL in `rtl/`, the reference model
in `model/` and the testbench in `tb/`. The programs that run each step
(synthesis, layout, simulation, the equivalence check) and their versions are
listed in `tools/README.rst`. Results go to `build/`.

| command | what it does |
|---|---|
| `make place` | synthesis, floorplan and placement |
| `make grt` | clock tree, skew schedule, scan stitch on the tree and global routing after placement |
| `make final` | detailed routing and fill, the clock ECO stage, the sequencer inputs' hold step, final database, DEF and GDS |
| `make views` | hand-off views in `build/views/`: LEF, Liberty at the slow and fast corners (one session each), SDC of both modes, netlist, SPEF, GDS, DEF, database, skew schedule table |
| `make views-check views-check-broken` | the views against the pin plan and the routed block's own timing at both corners, and a damaged copy that must fail |
| `make signoff` | the whole sign-off of the routed layout, then every own check below; any failure fails |
| `make route-check` | router DRC, antennas and the flow's slack against signoff/pending |
| `make clock-targets area-targets` | insertion delay, skew and the skew schedule; hold buffers, SLVT share and outline |
| `make hold-report` | hold buffers by where their chains end (scan input, macro input, port register, other), with their area share, cells, wire length and overflow, for the layout in `HOLD_DEF` (default the final one) |
| `make drc-windows` | the windows that several draws of sign-off's `drc` covered together (`DRC_RUNS`) |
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

## Releases

| release | commit of the sign-off runs | commit of the records (tag) | layout | record |
|---|---|---|---|---|
| 1.1 | dc92987, 1be42e7 | 5ab1abf (`v1.1`) | flow run 28 | run record "Release 1.1" |
| 1.0 | 282eeb3 | 4db9422 (`v1.0`) | flow run 26 | run record "Release 1.0" |

Release 1.1:
- `make signoff SIGNOFF_ARGS=--record` in a clean clone of dc92987
  (sign-off run 8): **SIGNOFF PASS**, locked limits and testbench compared,
  every own script passing; the record it wrote is commit 1be42e7.
- `signoff run signoff/cerredo_cfr.toml --release` at 1be42e7 in the
  project's home, on the build of flow run 28 made there (its DEF equal to
  sign-off run 8's), with that record compared: **SIGNOFF PASS**.
- The commits after dc92987 change only the run records, the documents, this
  file, the early sign-off's input (`make signoff-early` reads the tree
  stage's DEF, where the chains now exist) and the `drc-windows` target;
  none of them is an input of the flow, so the release commit builds the
  same layout.

Release 1.0:
- `make signoff` at 282eeb3 with an empty build folder (sign-off run 7) and
  the release run both ended **SIGNOFF PASS**.
- To rebuild it: `git clone` this repository, `git checkout 4db9422` (or
  282eeb3), link `build/` to an empty folder, and run `make signoff`. The
  routed DEF comes out byte for byte as flow run 26 (sha256 30eab4c7...).

## Open

- The sequencer inputs keep +11.6 ps of setup at SS at sign-off
  (`seq_valid`; `seq_data[65]` +15.0 ps), short of the 20 ps aimed at. Three
  attempts are recorded: a clock branch of the skid entries' own (not
  needed, since the entries track the reference at both corners), hold
  repairs only where a derived margin is missed, and a step that gives each
  entry flop its own tap on its hold chain. The limit is the window of the
  port: the input delay counts from the reference pin without common-path
  credit, so the 5% derates cost 26 ps of hold at FF and 47 ps of setup at
  SS, and each delay cell that covers hold at FF costs about twice its delay
  at SS ("Clocking of cerredo-cfr", sections "Port registers across corners"
  and "Hold chains of the sequencer inputs"; run record "Release 1.1").
- Figures of release 1.0 not kept: hold +3.4 ps (was +9.7 ps), since the
  repairs no longer pad ends that meet their margin; the latest clk_core and
  clk_dac flops 1.6 and 2.6 ps later (324.6 and 262.5 ps, target 380 ps);
  the carried-peak loop 5.2 ps off its offset (was 3.4 ps, target 15 ps).
- Clock ECO stage, what is left of the design review's rows: on flow run
  21's layout one late memory clock pin stays 27.0 ps off, outside the
  15 ps target (C3); a resize still routes its tree net again in full, and
  the pins of one net are not edited together (C5).
- Sign-off counts each memory at its Liberty power plus the specification's
  4 or 3 mW on top, 353 mW for the 40 memories where the specification's
  figures alone give 152 mW ("Floorplan of cerredo-cfr", section "Static IR
  drop"). The 440 mW and the 2.06% / 2.12% drop are therefore overstated;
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
