# cerredo-cfr

cerredo-cfr is the crest-factor controller of one transmit channel of an
arbitrary-waveform generator. It takes four complex sub-bands from the
waveform sequencer, rebuilds their real 4 GS/s composite eight samples per
cycle, clips its peaks in three passes of one engine, projects the clip error
back onto each band, and hands the corrected bands to the DAC side. It is one
flat block in ASAP7 at 1.5 GHz, with 32 single-port and 8 two-port SRAM
macros, three clocks and two modes (functional and scan shift).

![routed layout: cells, routing and the 40 memories](runs/release-1.2/layout.png)

## Status

**Signed off, release 1.2.** Release 1.2 is an engineering change (ECO 1)
on the routed layout of release 1.1: it adds the read-only register
CLIP_COUNT (0x07), the peaks that passes 1 and 3 of the last finished block
decided, and sets the ID's revision to 0x01 ("Interface of cerredo-cfr",
section "Clip counts"). Release 1.1's RTL, bench, model and flow stay as
they are; the change is a scripted stage on flow run 28's database, with its
RTL, model and bench changes as patches in `eco/` that make applies to a
copy ("ECO 1 of cerredo-cfr").

`make signoff` in a clean clone of commit a4bca23 in the project's home
(sign-off run 9) rebuilt flow run 28's DEF byte for byte (sha256
100d59e9...), ran the ECO, and ended **SIGNOFF PASS** on the ECO's
configuration, `signoff/cerredo_cfr_eco1.toml` (29 passed, record written),
with every project script passing on the ECO's layout: clock and area
targets, route check, feed points, scan flush through all 50 chains,
equivalence with the patched RTL, the four-state run, and the hand-off views
with their check. The release run on that build, `signoff run
signoff/cerredo_cfr_eco1.toml --release` at the record's commit 4cb676e,
ended **SIGNOFF PASS** as well (30 passed, record compared; run record
"Release 1.2"). Release 1.1's own configuration was
not signed off again in these runs; its layout is the one rebuilt byte for
byte, and it stays signed off at its own commit, as does release 1.0 (see
[Releases](#releases)).

The ECO keeps every start cell in place: 675 cells added (509 of the patch,
106 scan buffers, 10 clock buffers, 7 taps, repair), the 76 gates of the old
read multiplexer removed, none moved or resized, 1,226 nets routed again. What
stays open is listed under [Open](#open).

**RTL freeze**: the RTL is frozen at commit b2399e9. From there on an RTL
change needs a reason from a report, a review or a failing test, named in its
commit message. No RTL change was made after it; release 1.2's change is a
patch on a copy, as the ECO requires.

## Targets and results

Each figure names the commit and the run that produced it. ECO run 20 is the
layout of release 1.2, ECO 1 on flow run 28, built at commit a4bca23;
sign-off run 9 made it again from a clean clone of that commit, with the
same DEF byte for byte (sha256 be723db1...). Figures marked "estimate" rest
on the memories' typical-only timing and power views. Release 1.1's figures
are in the run record "Release 1.2", section "Before and after".

| target | specification | measured | commit, run |
|---|---|---|---|
| sustained rate | 4000 MS/s or more | 4004 MS/s (3072 cycles a block) | a4bca23, sign-off run 9, bench `workload` |
| pass latency, read to write-back | at most 28 cycles | 23 cycles | a4bca23, RTL assertion in every bench run of sign-off run 9 |
| fixed block latency | fixed | 2075.6 ns, within one clk_dac cycle | a4bca23, sign-off run 9, bench `gap` |
| setup and hold at SS and FF, both modes | met | setup +11.4 ps (func, SS, `seq_valid` into the west link's write select), hold +3.1 ps (FF, both modes); estimate where paths touch the memories | a4bca23, sign-off run 9 `slack` |
| uncertainty | 20 ps setup, 8 ps hold | in both modes' constraints; sign-off `sdc` passes | a4bca23, sign-off run 9 |
| insertion delay, clk_core and clk_dac | at most 380 ps | 297.5–325.1 ps (clk_core), 253.2–262.5 ps (clk_dac), SS, routed, with the clock pin's driver | a4bca23, `make clock-targets` in sign-off run 9 |
| skew outside the schedule | at most 60 ps | 27.6 ps (clk_core), 9.3 ps (clk_dac), 5.4 ps (clk_reg) | a4bca23, `make clock-targets` in sign-off run 9 |
| skew schedule | within 120 ps of mean, met within 15 ps | memory clock pins −25 ps intended, −19.5 to −31.2 ps achieved, worst 6.2 ps off; carried-peak loop 0 ps intended, worst 4.9 ps off | a4bca23, `make clock-targets` in sign-off run 9; table `skew_schedule.rst` in the views |
| clock pin slew | at most 60 ps at TT | memory clock pins at most 58.5 ps at TT; sign-off `clocks` passes | a4bca23, `make clock-targets`, sign-off run 9 |
| hold buffers | under 7% of cell area (release 1.2: under 3%) | 1.67% (3,738 cells, 309 um2) | a4bca23, `make area-targets` in sign-off run 9 |
| SLVT share | at most 35% of cells | 8.25% (8,642 of 104,697) | a4bca23, `make area-targets` in sign-off run 9 |
| outline | rectangle, 1.6:1, 62% starting utilisation; die at most 70,300 um2 (locked) | die 333.2 x 209.9 um = 69,941 um2 (1.59:1), 62.0% with scan; unchanged by the ECO | a4bca23, sign-off run 9 `placement`, `frozen` |
| layers | signals M1 to M7, power M8 and M9 | held by sign-off `routing` | a4bca23, sign-off run 9 |
| static IR drop | at most 3% per rail | 2.06% VDD, 2.12% VSS at the workload's 440 mW (estimate) | a4bca23, sign-off run 9 `ir` |
| router DRC | none | 0 violations and 0 antenna nets in routing, the clock ECO, the sequencer hold step and ECO 1; sign-off `drc` passes | a4bca23, `make route-check` and sign-off run 9 |
| size | about 80,000 placed cells, 40 macros | 92,564 synthesised (patched RTL); 104,697 placed after the ECO (without fill and taps), of them 3,738 hold buffers; 40 macros | a4bca23, sign-off run 9 |
| coverage | 90% of lines and branches | 99.8% lines, 99.7% branches; mutants 93.3% caught by both benches, 90% by the design's own bench, 90% in control logic (survivors 7, 26, 92, 93) | a4bca23, sign-off run 9 `coverage`, `mutants` |
| scan | full scan, chains of about 500 | 48 clk_core chains of 527–528, clk_dac 285, clk_reg 303, ordered on the clock tree with the ECO's flops inserted; all 50 shift in the routed netlist | a4bca23, `make scan-flush` in sign-off run 9 |
| equivalence | routed netlist equal to the RTL | ECO's netlist proved equal to the patched RTL, scan held off | a4bca23, `make equiv` in sign-off run 9, sign-off `equiv` |
| ECO goals (own) | set from the patch's estimate | 675 cells added (at most 800), 76 removed (120), 0 moved (150), 0 resized, 1,226 nets rerouted (2,000) | a4bca23, sign-off run 9 `frozen`, `goals` |
| power | none; reported | 440.4 mW at the workload, TT, of it 353.2 mW in the memories and 87.2 mW in the standard cells (estimate) | a4bca23, sign-off run 9 `power` |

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
| `make signoff` | the whole sign-off of release 1.2's layout (ECO 1) with its configuration, then every own check below; any failure fails |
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
| 1.2 | a4bca23, 4cb676e | 5ed2d6b (`v1.2`) | ECO run 20 on flow run 28 | run records "Release 1.2" and "ECO 1" |
| 1.1 | dc92987, 1be42e7 | 5ab1abf (`v1.1`) | flow run 28 | run record "Release 1.1" |
| 1.0 | 282eeb3 | 4db9422 (`v1.0`) | flow run 26 | run record "Release 1.0" |

Release 1.2:
- `make signoff SIGNOFF_ARGS=--record` in a clean clone of a4bca23
  (sign-off run 9): flow run 28's DEF rebuilt byte for byte, the ECO run,
  **SIGNOFF PASS** on `signoff/cerredo_cfr_eco1.toml`, locked limits and
  testbench compared, every own script passing on the ECO's layout; the
  record it wrote is commit 4cb676e.
- `signoff run signoff/cerredo_cfr_eco1.toml --release` at 4cb676e in the
  project's home, on sign-off run 9's build, with that record compared:
  **SIGNOFF PASS** (30 passed; mutants 90% by the design's own bench).
- Release 1.1's configuration was not signed off again in these runs.
- CI: `.ci/run` in a fresh clone of 5ed2d6b with an empty HOME passed, 18 of
  18 steps, in about 34 minutes, over the 30 minutes aimed at, since it now
  builds ECO 1 and signs off its constraints as well.
- The commits after 4cb676e change only the run records, the documents and
  this file.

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

- To rebuild release 1.1: `git clone` this repository, `git checkout
  5ab1abf` (tag `v1.1`), link `build/` to an empty folder, and run `make
  signoff`; the routed DEF comes out byte for byte as flow run 28 (sha256
  100d59e9...). At release 1.2's commit, `make final` builds the same
  layout, and `make signoff LAYOUT=base` judges it with release 1.1's
  configuration.

Release 1.0:
- `make signoff` at 282eeb3 with an empty build folder (sign-off run 7) and
  the release run both ended **SIGNOFF PASS**.
- To rebuild it: `git clone` this repository, `git checkout 4db9422` (or
  282eeb3), link `build/` to an empty folder, and run `make signoff`. The
  routed DEF comes out byte for byte as flow run 26 (sha256 30eab4c7...).

## Open

- The sequencer inputs keep +11.4 ps of setup at SS at sign-off (+11.6 ps
  in release 1.1; `seq_valid`), short of the 20 ps aimed at. Three
  attempts are recorded: a clock branch of the skid entries' own (not
  needed, since the entries track the reference at both corners), hold
  repairs only where a derived margin is missed, and a step that gives each
  entry flop its own tap on its hold chain. The limit is the window of the
  port: the input delay counts from the reference pin without common-path
  credit, so the 5% derates cost 26 ps of hold at FF and 47 ps of setup at
  SS, and each delay cell that covers hold at FF costs about twice its delay
  at SS ("Clocking of cerredo-cfr", sections "Port registers across corners"
  and "Hold chains of the sequencer inputs"; run record "Release 1.1").
- Release 1.2 reads 0.3 ps less setup and 0.3 ps less hold than release
  1.1, on paths that the ECO did not touch. On the hold path (band 2's
  sample register, FF) the launch clock arrives 0.6 ps and the capture
  1.0 ps later, from the load that the ECO's feed buffers and rerouted tree
  nets add below the shared trunk; the setup path's 0.3 ps was not traced
  (run record "Release 1.2", section "Before and after").
- The new crossing's reasoning (design review row E1) was not simulated with
  delays; the bench keeps its clocks clear of the synchronisers' setup
  windows.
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
- Mutants 7, 26, 92 and 93 of release 1.2's draw survive (release 1.1's 7,
  25, 91 and 92), none of them visible at the ports, each with its reason
  in the patched bench's notes ("Testbench", section "Mutants"). Mutant 9
  is caught only by the second bench's `status_edges` run, so the release
  run, which counts the design's own bench alone, lists it as a fifth
  survivor (90.0% caught, passing).
- Only `LANES` = 8 is built; four lanes cannot reach 4 GS/s or the 28-cycle
  pass (run record "Synthesis: cell counts"). The design is 14% over the
  planned cell count and 41% over the planned cell area.
- The hand-off views were not tried in a top-level run.
- In a clone outside the project's home, sign-off's `lock` has nothing to
  compare (N/A); it compares in the project's home, as in the release run.
