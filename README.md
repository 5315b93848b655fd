# cerredo-cfr

cerredo-cfr is the crest-factor controller of one transmit channel of an
arbitrary-waveform generator. It takes four complex sub-bands from the
waveform sequencer, rebuilds their real 4 GS/s composite eight samples per
cycle, clips its peaks in three passes of one engine, projects the clip error
back onto each band, and hands the corrected bands to the DAC side. It is one
flat block in ASAP7 at 1.5 GHz, with 32 single-port and 8 two-port SRAM
macros, three clocks and two modes (functional and scan shift).

![routed layout of releases 1.3 to 1.4 (the metal change of 1.4 does not show at this scale): cells, routing and the 40 memories](runs/release-1.3/layout.png)

## Status

**Release 1.4, signed off**, is an engineering change made in the metal layers alone on
release 1.3.1's routed layout (ECO 2, "ECO 2 of cerredo-cfr"). STATUS shows
ENGINE_BUSY and BLOCKS in every read after a register reset, STATUS bit 2
(WRITE_IGNORED) flags writes to addresses that hold no writable register,
and the ID reads revision 0x03 ("Interface of cerredo-cfr", sections
"Ignored writes", "Status timing" and "Revisions"). Seven cells of one spare
group, the synchronisers' own gates and revision bit 0's tie pair are
rewired, and 61 nets are routed again; no cell is added, removed, moved or
resized, and only M1 to M7 and V1 to V6 change. `make` rebuilds release
1.3.1's layout (flow run 33, DEF sha256 eb5030d0454e...) and runs the ECO
stage on it, with the RTL and testbench changes applied as patches from
`eco/` to a copy, and `signoff/cerredo_cfr_eco2.toml` judges the result.

At the release commit b2ae6b0 (tag `v1.4`), from a clean clone in the
project's home with an empty build folder, `make signoff
SIGNOFF_ARGS=--record` (sign-off run 13) rebuilt flow run 33 (DEF sha256
eb5030d0454e...) and ECO 2's layout (DEF sha256 c7a389798734...), ended
**SIGNOFF PASS** (29 passed, nothing open, the record unchanged), and every
own script passed. `signoff run signoff/cerredo_cfr_eco2.toml --release` on
that build ended **SIGNOFF PASS**: 30 passed with the record compared (17
of 17). `.ci/run` in a fresh clone of 06beb05, whose flow inputs are the
release commit's, passed 19 of 19 steps with an empty HOME in 24 minutes
(run record "ECO 2").

**Release 1.3.1, signed off**, is release 1.3's layout, flow run 33, signed
off with a testbench that expects the ID revision 0x02 that the interface
gives for it. Release 1.3 is a new base layout: its RTL takes in release
1.2's change (the read-only register CLIP_COUNT, 0x07), the ID reads
revision 0x02 from tie cells that a metal change can set to any value, and
the layout carries 166 spare groups so that later fixes can be made in the
metal layers alone ("Floorplan of cerredo-cfr", section "Spare cells").
Release 1.3 itself stays **not signed off**: the testbench it was judged
with, release 1.2's, compared the ID with revision 0x01 in three runs, and
the sign-off ended SIGNOFF OPEN on that compare alone.

`make signoff SIGNOFF_ARGS=--record LAYOUT=base` judges release 1.3.1's
layout with its own configuration (`signoff/cerredo_cfr.toml`) on this
commit as well; release 1.3.1's runs are under [Releases](#releases).

What stays open is listed under [Open](#open). Releases 1.2, 1.1 and 1.0
stay signed off at their own commits.

**RTL freeze**: the RTL is frozen at commit b2399e9. From there on an RTL
change needs a reason from a report, a review or a failing test, named in its
commit message. Release 1.3 made one, commit 0a0bf68: release 1.2's change,
which had been a patch on a copy, taken into the RTL of the new base layout,
and the revision 0x02 from tie cells. Release 1.3.1 changes no RTL, and
release 1.4's change is a patch in `eco/` that make applies to a copy.

## Targets and results

Each figure names the commit and the run that produced it. Release 1.4's
layout is ECO 2 on flow run 33, built at the release commit b2ae6b0 by
sign-off run 13 from a clean clone (ECO DEF sha256 c7a389798734..., on flow
run 33's eb5030d0454e...). Figures marked "estimate" rest on the memories'
typical-only timing and power views. Every figure that the change could move
is set beside release 1.3.1's (sign-off run 11) in the run record "ECO 2",
section "Release 1.4 against release 1.3.1"; most are unchanged.

| target | specification | measured | commit, run |
|---|---|---|---|
| sustained rate | 4000 MS/s or more | 4004 MS/s (3072 cycles a block) | b2ae6b0, sign-off run 13, bench `workload` |
| pass latency, read to write-back | at most 28 cycles | 23 cycles | b2ae6b0, sign-off run 13, RTL assertion in every bench run |
| fixed block latency | fixed | 2075.6 ns, within one clk_dac cycle | b2ae6b0, sign-off run 13, bench `gap` |
| setup and hold at SS and FF, both modes | met | setup +10.0 ps (func, SS, `seq_valid` into `seq_ready`'s register), hold +2.3 ps (FF, both modes, band 3's `stage_pass[0]` into a history memory; estimate) | b2ae6b0, sign-off run 13 `slack` |
| uncertainty | 20 ps setup, 8 ps hold | in both modes' constraints; sign-off `sdc` passes | b2ae6b0, sign-off run 13 |
| insertion delay, clk_core and clk_dac | at most 380 ps | 289.5–320.4 ps (clk_core), 282.2–295.6 ps (clk_dac), SS, routed, with the clock pin's driver | b2ae6b0, `make clock-targets` in sign-off run 13 |
| skew outside the schedule | at most 60 ps | 30.9 ps (clk_core), 13.4 ps (clk_dac), 2.1 ps (clk_reg) | b2ae6b0, `make clock-targets` in sign-off run 13 |
| skew schedule | within 120 ps of mean, met within 15 ps | memory clock pins −25 ps intended, −34.0 to −19.9 ps achieved, worst 9.0 ps off; carried-peak loop 0 ps intended, worst 5.7 ps off | b2ae6b0, `make clock-targets` in sign-off run 13; table `skew_schedule.rst` in the views |
| clock pin slew | at most 60 ps at TT | memory clock pins at most 57.2 ps at TT; sign-off `clocks` passes | b2ae6b0, `make clock-targets`, sign-off run 13 |
| hold buffers | under 7% of cell area (release 1.3: under 3%) | 1.74% (3,946 cells, 328 um2) | b2ae6b0, `make area-targets` in sign-off run 13 |
| SLVT share | at most 35% of cells | 8.73% (9,374 of 107,372) | b2ae6b0, `make area-targets` in sign-off run 13 |
| outline | rectangle, 1.6:1, 62% starting utilisation with the spares; die at most 70,900 um2 (locked) | die 334.353 x 210.591 um = 70,412 um2 (1.59:1), 62.3% with scan and spares | b2ae6b0, sign-off run 13 `placement`, `make area-targets` |
| spare cells | 1% to 2% of the cell area, every logic cell within 20 um of a group | on the base layout 166 groups, 3,044 cells, 337 um2 = 1.82%, farthest logic cell 18.4 um from a group; ECO 2 used 7 cells of group 157, and every logic cell is still within 18.4 um of one of the 165 complete groups; 8 revision tie pairs, reading 0x03 | b2ae6b0, `make spare-check` in sign-off run 13 |
| layers | signals M1 to M7, power M8 and M9 | held by sign-off `routing` | b2ae6b0, sign-off run 13 |
| static IR drop | at most 3% per rail | 2.07% VDD, 1.90% VSS at the workload's 440 mW (estimate) | b2ae6b0, sign-off run 13 `ir` |
| router DRC | none | 0 violations and 0 antenna nets in routing, the clock ECO, the sequencer hold step and the ECO stage; sign-off `drc` passes | b2ae6b0, `make route-check` and sign-off run 13 |
| size | about 80,000 placed cells, 40 macros | 91,091 synthesised (the patched RTL); 107,372 placed (without fill and taps), of them 3,946 hold buffers and 3,044 spare cells; 40 macros | b2ae6b0, sign-off run 13 |
| coverage | 90% of lines and branches | 99.8% of lines, 99.7% of branches, by the design's own bench alone; mutants 93.3% caught by both benches (28 of 30), 90.0% by the design's own (27 of 30), control logic 90.0% (18 of 20); survivors 7, 26, 92, 93, each with its reason in the bench's notes | b2ae6b0, sign-off run 13 `coverage`, `mutants` |
| scan | full scan, chains of about 500 | 48 clk_core chains of 527–528, clk_dac 285, clk_reg 304 with the spare flop of WRITE_IGNORED, ordered on the clock tree; the other spare flops on none; all 50 shift in the routed netlist | b2ae6b0, `make scan-flush` in sign-off run 13 |
| equivalence | routed netlist equal to the RTL | the ECO's netlist proved equal to the patched RTL, scan held off, the spare flop compared as the register it holds | b2ae6b0, `make equiv` in sign-off run 13, sign-off `equiv` |
| power | none; reported | 440.5 mW at the workload, TT, of it 353.1 mW in the memories (estimate) | b2ae6b0, sign-off run 13 `power` |
| metal-only change | no cell added, removed, moved or resized; base layers, M8, M9 and their vias unchanged | 0, 0, 0, 0; sign-off `frozen` 0 changes but the one listed clock sink; 59 nets rerouted (goal at most 122); GDS layers that differ: M1 to M7 and V1 to V6 only | b2ae6b0, sign-off run 13 `frozen`, `goals`, `make gds-compare` |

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
| `make signoff` | the whole sign-off of ECO 2's layout with `signoff/cerredo_cfr_eco2.toml`, then every own check below; any failure fails. With `LAYOUT=base` every check judges release 1.3.1's layout with `signoff/cerredo_cfr.toml` |
| `make eco-src eco-synth` | the patched copy of the RTL, model, bench and vectors in `build/eco2/src/` (patches in `eco/`), and its synthesis |
| `make eco` | ECO 2 on release 1.3.1's final database: its DEF hash is checked first, then `flow/eco2.tcl` rewires the spare group and routes the changed nets; report `eco2_edits.rpt` |
| `make gds-compare gds-compare-broken` | ECO 2's GDS against release 1.3.1's, layer by layer with the date stamps set aside, and a copy with one base-layer shape moved that must fail |
| `make spare-check-broken` | the spare check on a copy of ECO 2's layout with one used cell's input put back on its tie, which must fail |
| `make picture-eco` | the cells that ECO 2 rewired over its layout |
| `make route-check` | router DRC, antennas and the flow's slack against signoff/pending |
| `make spare-check` | the spare groups and the revision tie cells of the routed layout: mix, area share, 20 um reach, ties, open outputs, fixed and dont_touch, chains |
| `make floorplan-check floorplan-check-broken` | the placed design against the floorplan, scan and spare targets after the clock tree, and a damaged copy whose spare check must fail |
| `make picture-spares` | the spare groups and revision tie cells over the routed layout |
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
`make equiv-broken`, `make views-check-broken`, `make gds-compare-broken`,
`make spare-check-broken` and `make floorplan-check-broken` pass only when
their check fails, and the first two run in every CI run.

Required tools beyond the RTL-to-GDS flow: the sign-off command `signoff`,
which is the project's sign-off, configured in `signoff/cerredo_cfr_eco2.toml`
(release 1.4) and `signoff/cerredo_cfr.toml` (release 1.3.1's layout) with
the locked limits in `signoff/cerredo_cfr.limits.toml`. Only its
SIGNOFF PASS counts as signed off.

## Documents

The specification set is in `doc/` (index in `doc/index.rst`): the
interface (ports, registers, resets, and the outcome wherever two requests
meet), the processing bit for bit, the engine, the buffers, the floorplan,
the clocking, the integration notes for the chip, and the design review. Run
records are in `runs/` (index in `runs/README.rst`), with short excerpts of
the sign-off reports and the layout pictures.

## Releases

| release | commit of the sign-off runs | release commit (tag) | layout | record |
|---|---|---|---|---|
| 1.4 | b2ae6b0 | b2ae6b0 (`v1.4`) | ECO 2 on flow run 33 (sha256 c7a38979...) | run record "ECO 2" |
| 1.3.1 | 52d827c, 9e4111a | 9e4111a (`v1.3.1`) | flow run 33 (sha256 eb5030d0...) | run record "Release 1.3.1" |
| 1.3 (not signed off) | 7c4cdb4, 3202d38 | fc17de3 (`v1.3`) | flow run 33 (sha256 eb5030d0...) | run records "Release 1.3" and "Spare cells: flow runs 29 to 33" |
| 1.2 | a4bca23, 4cb676e | 5ed2d6b (`v1.2`) | ECO run 20 on flow run 28 | run records "Release 1.2" and "ECO 1" |
| 1.1 | dc92987, 1be42e7 | 5ab1abf (`v1.1`) | flow run 28 | run record "Release 1.1" |
| 1.0 | 282eeb3 | 4db9422 (`v1.0`) | flow run 26 | run record "Release 1.0" |

Tags do not reach every copy of the repository, so each release is named by
its commit hash as well.

Release 1.4:
- `make signoff SIGNOFF_ARGS=--record` in a clean clone of the release
  commit b2ae6b0 in the project's home, with an empty build folder (sign-off
  run 13): flow run 33 built again (DEF sha256 eb5030d0454e...), ECO 2 on it
  (DEF sha256 c7a389798734..., both printed by the target), **SIGNOFF PASS**
  on `signoff/cerredo_cfr_eco2.toml` (29 passed; antenna, rebuilt, levels,
  faults and record not applicable, the record unchanged, 100 minutes), every own script
  passing, among them the GDS comparison and the spare check of the ECO.
- `signoff run signoff/cerredo_cfr_eco2.toml --release` at b2ae6b0 on sign-off
  run 13's build: **SIGNOFF PASS**, 30 passed, nothing open, lock and record
  compared (17 of 17); mutants by the design's own bench alone 90.0% (27 of
  30, survivors 7, 9 and 26) and 90.0% in control logic (survivors 92 and
  93). 69 minutes.
- The record of the configuration (commit b2ae6b0) was written by a run with
  `--record` over the checks that give its figures, on the working build of
  06beb05, whose layout is byte for byte the clean build's; sign-off run 13
  wrote the same figures again.
- CI: `.ci/run` in a fresh clone of 06beb05 (the release commit's flow
  inputs; only the record differs) with an empty HOME passed 19 of 19 steps
  in 24 minutes, among them the ECO stage, the equivalence of its netlist
  with the patched RTL and the ECO configuration's lock, design and bench.
- To rebuild release 1.4: `git clone` this repository, `git checkout
  b2ae6b0` (tag `v1.4`), link `build/` to an empty folder, and run `make
  signoff`; the target prints both DEF hashes. `make signoff LAYOUT=base` on
  the same checkout judges release 1.3.1's layout with its own
  configuration.

Release 1.3.1:
- `make signoff SIGNOFF_ARGS=--record` in a clean clone of 52d827c in the
  project's home, with an empty build folder (sign-off run 11): flow run 33
  built again (DEF sha256 eb5030d0454e..., printed by the target),
  **SIGNOFF PASS** on `signoff/cerredo_cfr.toml` (28 passed; frozen,
  antenna, rebuilt, levels, faults and record not applicable), locked limits
  and testbench compared, every own script passing; the 15 figures it
  recorded equal release 1.3's record, so `runs/signoff.csv` is unchanged.
- The same command in a clean clone of the release commit 9e4111a in the
  project's home, with an empty build folder (sign-off run 12): the same DEF
  (sha256 eb5030d0454e...), **SIGNOFF PASS** (28 passed), the record
  unchanged, every own script passing, exit status 0.
- `signoff run signoff/cerredo_cfr.toml --release` at 9e4111a on sign-off
  run 12's build: **SIGNOFF PASS**, 29 passed, nothing open, lock and
  record compared (17 of 17 items); mutants by the design's own bench alone
  90.0% (27 of 30, survivors 7, 9 and 26) and 90.0% in control logic
  (survivors 92 and 93). About 71 minutes.
- CI: `.ci/run` in a fresh clone of 9e4111a with an empty HOME passed, 16 of
  16 steps, in 22 minutes.
- The layout, GDS and views are release 1.3's: the DEF, the routed and
  synthesised netlists, the SPEF and the database are equal byte for byte to
  sign-off run 10's, and the GDS is equal once the date stamps of its
  library and cells are set aside (`checks/gds_hash.py`); how each view was
  compared is in "Integration notes for cerredo-cfr", section "What changed
  in release 1.3.1".
- The commits between 52d827c and 9e4111a change only the run records, the
  documents, the trace scripts and this file, and those after 9e4111a only
  the run records and this file, so each builds the same layout.
- To rebuild release 1.3.1: `git clone` this repository, `git checkout
  9e4111a` (tag `v1.3.1`), link `build/` to an empty folder, and run
  `make signoff`; the target prints the DEF's sha256, eb5030d0454e....

Release 1.3 (not signed off):
- `make signoff SIGNOFF_ARGS=--record` in a clean clone of 7c4cdb4
  (sign-off run 10): flow run 33 built (DEF sha256 eb5030d0454e...),
  **SIGNOFF OPEN** on `signoff/cerredo_cfr.toml` (24 passed; bench, gatesim,
  coverage and mutants open), every own script passing; the record it wrote
  is commit 3202d38. The four open checks stopped at one compare: the
  testbench of release 1.2, which the lock then held, expected the ID
  0x4346_0108 (revision 0x01) in its runs `commit`, `reset_reg` and
  `reset_all`, and release 1.3 reads 0x4346_0208, as its specification asks.
- `signoff run signoff/cerredo_cfr.toml --release` at 3202d38 on sign-off
  run 10's build: **SIGNOFF FAIL**, 25 passed, the same four failing on that
  compare, which a release run does not excuse.
- CI: `.ci/run` in a fresh clone of 7c4cdb4 with an empty HOME passed, 17 of
  17 steps, in 25 minutes.
- Release 1.3.1 is the same layout, signed off. To rebuild release 1.3:
  `git checkout fc17de3` (tag `v1.3`), link `build/` to an empty folder, and
  run `make signoff`; it builds the same DEF (sha256 eb5030d0454e...).

Release 1.2:
- To rebuild release 1.2: `git clone` this repository, `git checkout
  5ed2d6b` (tag `v1.2`), link `build/` to an empty folder, and run `make
  signoff`. It builds flow run 28 (DEF sha256 100d59e9...) and ECO 1 on it
  (DEF sha256 be723db1...), and signs off `signoff/cerredo_cfr_eco1.toml`.
  ECO 1's patches, stage and configuration live at that commit only.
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

- The sequencer inputs keep +10.0 ps of setup at SS at sign-off (+11.4 ps in
  release 1.2; `seq_valid`), short of the 20 ps aimed at. Three attempts are
  recorded for release 1.1: a clock branch of the skid entries' own, hold
  repairs only where a derived margin is missed, and a step that gives each
  entry flop its own tap on its hold chain. The limit is the window of the
  port: the input delay counts from the reference pin without common-path
  credit, so the 5% derates cost 26 ps of hold at FF and 47 ps of setup at
  SS, and each delay cell that covers hold at FF costs about twice its delay
  at SS ("Clocking of cerredo-cfr", sections "Port registers across corners"
  and "Hold chains of the sequencer inputs"; run record "Release 1.1").
- Hold at FF is +2.3 ps at sign-off (+3.1 ps in release 1.2), on a path into
  a history memory whose view is typical only (estimate); the flow's report
  gives +5.1 ps, and sign-off's extraction of the routed layout takes the
  rest.
- For the next base layout: the spare groups, fixed in the rows before the
  clock tree, change how the tree builder forms its leaves. The clk_dac tree
  came out 29 ps later than release 1.2's (295.6 ps against the 380 ps
  target), and the same tree built on flow run 33's placement without the
  spares comes out 38 ps earlier by the builder's estimate; the hold buffers
  grew by 214 over flow run 28 (1.74% of the cell area against the 3% aim),
  at the memories' write data, following the memories' new clock arrivals.
  Both are within their targets and need a flow input to change, so release
  1.3.1 keeps them; the next base layout should place the spares after the
  tree, or bound the builder's leaves, and compare again. How much of the
  hold growth the spares cause was not measured (run record "Release 1.3.1",
  section "Release 1.3's two moves, traced").
- ECO 2 made the first metal-only change on this layout. Open after it: no
  mutant of sign-off's draw falls in the new logic, so the flag rests on the
  bench's own model of it and on the faults planted by hand (testbench
  notes); a STATUS read whose edge R−2 meets a core reset's clear of BLOCKS
  can show any count (design review row G5, not simulated); the STATUS reads
  after a register reset see BLOCKS steady, never on a change (testbench
  notes); the design's own bench holds the twelve runs that sign-off allows,
  so the two new runs are in the second bench only.
- The clip count's crossing (design review row E1) was not simulated with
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
  drop"). The 440 mW and the 2.07% / 1.90% drop are therefore overstated;
  both stay as sign-off reads them, and the locked limits are kept as they
  are.
- Two interface rules were written to what the design does, not chosen for
  the chip: a DAC reset while the output FIFO holds the end of one block and
  the start of the next drops both, and a STATUS read at the third or fourth
  edge after a register reset's release returns 0 in all fields ("Interface
  of cerredo-cfr", section "Requests that meet").
- Mutants 7, 26, 92 and 93 survive on release 1.3's RTL, as in release
  1.2, none of them visible at the ports, each with its reason in the
  bench's notes ("Testbench", section "Mutants"). Mutant 9 is caught only by
  the second bench's `status_edges` run.
- Only `LANES` = 8 is built; four lanes cannot reach 4 GS/s or the 28-cycle
  pass (run record "Synthesis: cell counts"). The design is 14% over the
  planned cell count and 41% over the planned cell area.
- The hand-off views were not tried in a top-level run.
- In a clone outside the project's home, sign-off's `lock` has nothing to
  compare (N/A); it compares in the project's home, as in the release run.
