# cerredo-cfr

cerredo-cfr is the crest-factor controller of one transmit channel of an
arbitrary-waveform generator. It takes four complex sub-bands from the
waveform sequencer, rebuilds their real 4 GS/s composite eight samples per
cycle, clips its peaks in three passes of one engine, projects the clip error
back onto each band, and hands the corrected bands to the DAC side. It is one
flat block in ASAP7 at 1.5 GHz, with 32 single-port and 8 two-port SRAM
macros, three clocks and two modes (functional and scan shift).

![routed layout of release 1.5, flow run 34: cells, routing and the 40 memories](runs/release-1.5/layout.png)

## Status

**Release 1.5** is a new base layout, flow run 34, whose RTL holds release
1.4's change and three repairs of the port rules at the resets: `seq_ready`
is low at every `clk_core` edge of a core reset, the first included; a COMMIT
made while the core is in reset is acknowledged at once; and a DAC reset
loses only the block whose words were being sent ("Interface of cerredo-cfr",
section "Resets"). The flow gives all 48 memory clock pins, the history
memories' among them, the 20 ps hold guard band through the tree stage and
global routing, and shift mode times `scan_en` against its budget. The ID
reads revision 0x04. `make` builds the layout and `signoff/cerredo_cfr.toml`
judges it, with the locked testbench turned into the release's bench by the
patch `tb/cerredo_cfr_tb.patch` in a copy (`make bench-src`).

At 768df94, from a clean clone in the project's home with an empty build
folder, `make signoff SIGNOFF_ARGS=--record` (sign-off run 14) built flow run
34 (DEF sha256 219cc8c8ccb5...) and ended **SIGNOFF PASS** (28 passed), with
every own script passing but the feed-point check: the committed feed points
were still release 1.3's die's, which commit 4426f1e replaced. At 4426f1e,
from a clean clone with an empty build folder, `make signoff` (sign-off run
15) built the same DEF, ended **SIGNOFF PASS** (29 passed, the record
compared, 17 of 17) and every own script passed,
exit status 0. `signoff run signoff/cerredo_cfr.toml --release` at 4426f1e
on sign-off run 14's build ended **SIGNOFF PASS**, 29 passed with the record
compared (17 of 17), and `.ci/run` in a fresh clone of 4426f1e passed 17 of
17 steps with an empty HOME in 16 minutes (run record "Release 1.5").

ECO 2's patches (`eco/`), stage (`flow/eco2.tcl`, `flow/eco2_nets.py`), GDS
comparison (`checks/gds_layers.py`) and configuration
(`signoff/cerredo_cfr_eco2.toml`) stay in the tree outside the build and CI;
they run at the commit of release 1.4, b2ae6b0 (tag `v1.4`).

**Release 1.4, signed off**, is an engineering change made in the metal layers alone on
release 1.3.1's routed layout (ECO 2, "ECO 2 of cerredo-cfr"): STATUS shows
ENGINE_BUSY and BLOCKS in every read after a register reset, STATUS bit 2
(WRITE_IGNORED) flags writes to addresses that hold no writable register,
and the ID reads revision 0x03. At b2ae6b0, from a clean clone with an empty
build folder, `make signoff SIGNOFF_ARGS=--record` (sign-off run 13) ended
**SIGNOFF PASS** with every own script passing, and the release run ended
**SIGNOFF PASS**, 30 passed (run record "ECO 2").

**Release 1.3.1, signed off**, is release 1.3's layout, flow run 33, signed
off with a testbench that expects the ID revision 0x02. Release 1.3 itself
stays **not signed off**: the testbench it was judged with expected revision
0x01. Releases 1.2, 1.1 and 1.0 stay signed off at their own commits.

What stays open is listed under [Open](#open).

**RTL freeze**: the RTL is frozen at commit b2399e9. From there on an RTL
change needs a reason from a report, a review or a failing test, named in its
commit message. Release 1.3 made one, commit 0a0bf68 (release 1.2's change
taken in, revision from tie cells), and release 1.5 one, commit a9d4689: the
three reset repairs, each shown by a failing run of the locked testbench and
of the release's own, with release 1.4's change taken in from its patch.

## Targets and results

Each figure names the commit and the run that produced it. Release 1.5's
layout is flow run 34 (DEF sha256 219cc8c8ccb5...), built at 768df94 by
sign-off run 14 from a clean clone and again at 4426f1e by sign-off run 15;
the commits between change no input of the flow. Figures marked "estimate"
rest on the memories' typical-only timing and power views. Release 1.4's
figures are set beside these in the run record "Release 1.5", section
"Release 1.5 against release 1.4".

| target | specification | measured | commit, run |
|---|---|---|---|
| sustained rate | 4000 MS/s or more | 4004 MS/s (3072 cycles a block) | 768df94, sign-off run 14, bench `workload` |
| pass latency, read to write-back | at most 28 cycles | 23 cycles | 768df94, sign-off run 14, RTL assertion in every bench run |
| fixed block latency | fixed | 2075.6 ns, within one clk_dac cycle | 768df94, sign-off run 14, bench `gap` |
| setup and hold at SS and FF, both modes | met | setup +9.8 ps (func, SS, `seq_data[121]` into its skid entry), hold +4.3 ps (FF, both modes, `seq_data[35]` into its skid entry); `scan_en` timed in shift mode on 51,974 ends, setup +3.22 ns at SS, hold +36.4 ps at FF | 768df94, sign-off run 14 `slack` |
| uncertainty | 20 ps setup, 8 ps hold | in both modes' constraints; sign-off `sdc` passes | 768df94, sign-off run 14 |
| insertion delay, clk_core and clk_dac | at most 380 ps | 292.1–325.7 ps (clk_core), 279.1–288.9 ps (clk_dac), SS, routed, with the clock pin's driver | 768df94, `make clock-targets` in sign-off run 14 |
| skew outside the schedule | at most 60 ps | 33.6 ps (clk_core), 9.8 ps (clk_dac), 2.0 ps (clk_reg) | 768df94, `make clock-targets` in sign-off run 14 |
| skew schedule | within 120 ps of mean, met within 15 ps | 48 memory clock pins −25 ps intended, −30.6 to −20.7 ps achieved, worst 5.6 ps off; carried-peak loop 0 ps intended, worst 2.7 ps off | 768df94, `make clock-targets` in sign-off run 14; table `skew_schedule.rst` in the views |
| clock pin slew | at most 60 ps at TT | memory clock pins at most 56.9 ps at TT; sign-off `clocks` passes | 768df94, `make clock-targets`, sign-off run 14 |
| hold buffers | under 7% of cell area (release 1.3: under 3%) | 2.15% (4,945 cells, 411 um2), with the 20 ps guard band on all 48 memory clock pins | 768df94, `make area-targets` in sign-off run 14 |
| SLVT share | at most 35% of cells | 7.71% (8,434 of 109,430) | 768df94, `make area-targets` in sign-off run 14 |
| outline | rectangle, 1.6:1, 62% starting utilisation with the spares; die at most 70,900 um2 (locked) | die 334.695 x 210.804 um = 70,555 um2 (1.59:1), 62.2% with scan and spares | 768df94, sign-off run 14 `placement`, `make area-targets` |
| spare cells | 1% to 2% of the cell area, every logic cell within 20 um of a group | 157 groups, 2,879 cells, 319 um2 = 1.70%, farthest logic cell 19.4 um from a group; 8 revision tie pairs reading 0x04 | 768df94, `make spare-check` in sign-off run 14 |
| layers | signals M1 to M7, power M8 and M9 | held by sign-off `routing` | 768df94, sign-off run 14 |
| static IR drop | at most 3% per rail | 1.86% VDD, 1.91% VSS at the workload's 442 mW (estimate) | 4426f1e, release run `ir` |
| router DRC | none | 0 violations and 0 antenna nets in routing, the clock ECO and the sequencer hold step; sign-off `drc` passes | 768df94, `make route-check` and sign-off run 14 |
| size | about 80,000 placed cells, 40 macros | 92,435 synthesised; 109,430 placed (without fill and taps), of them 4,945 hold buffers and 2,879 spare cells; 40 macros | 768df94, sign-off run 14 |
| coverage | 90% of lines and branches | 99.6% of lines, 99.2% of branches by the design's own bench alone (99.8% and 99.7% with the second bench); mutants 93.3% caught by both benches (28 of 30), 90.0% by the design's own (27 of 30), control logic 90.0% by both (18 of 20) and 80.0% by the design's own (16 of 20); survivors 8, 26, 92, 93, each with its reason in the bench's notes | 768df94, sign-off run 14 `coverage`, `mutants` |
| scan | full scan, chains of about 500 | 48 clk_core chains, one clk_dac and one clk_reg chain, ordered on the clock tree; all 50 shift in the routed netlist | 768df94, `make scan-flush` in sign-off run 14 |
| equivalence | routed netlist equal to the RTL | proved, scan held off | 768df94, `make equiv` in sign-off run 14, sign-off `equiv` |
| power | none; reported | 442.4 mW at the workload, TT, of it 353.1 mW in the memories (estimate) | 768df94, sign-off run 14 `power` |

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
| `make signoff` | the whole sign-off of the layout with `signoff/cerredo_cfr.toml`, then every own check below; any failure fails |
| `make bench-src` | the release's testbench in `build/bench/`: the locked `tb/cerredo_cfr_tb.sv` with `tb/cerredo_cfr_tb.patch` |
| `make route-check` | router DRC, antennas and the flow's slack against the pending list `tb/pending` |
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
`make equiv-broken`, `make views-check-broken` and `make floorplan-check-broken`
pass only when their check fails, and the first two run in every CI run.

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

| release | commit of the sign-off runs | release commit (tag) | layout | record |
|---|---|---|---|---|
| 1.5 | 768df94, 4426f1e | 4426f1e (`v1.5`) | flow run 34 (sha256 219cc8c8...) | run record "Release 1.5" |
| 1.4 | b2ae6b0 | b2ae6b0 (`v1.4`) | ECO 2 on flow run 33 (sha256 c7a38979...) | run record "ECO 2" |
| 1.3.1 | 52d827c, 9e4111a | 9e4111a (`v1.3.1`) | flow run 33 (sha256 eb5030d0...) | run record "Release 1.3.1" |
| 1.3 (not signed off) | 7c4cdb4, 3202d38 | fc17de3 (`v1.3`) | flow run 33 (sha256 eb5030d0...) | run records "Release 1.3" and "Spare cells: flow runs 29 to 33" |
| 1.2 | a4bca23, 4cb676e | 5ed2d6b (`v1.2`) | ECO run 20 on flow run 28 | run records "Release 1.2" and "ECO 1" |
| 1.1 | dc92987, 1be42e7 | 5ab1abf (`v1.1`) | flow run 28 | run record "Release 1.1" |
| 1.0 | 282eeb3 | 4db9422 (`v1.0`) | flow run 26 | run record "Release 1.0" |

Tags do not reach every copy of the repository, so each release is named by
its commit hash as well.

Release 1.5:
- `make signoff SIGNOFF_ARGS=--record` in a clean clone of 768df94 in the
  project's home, with an empty build folder (sign-off run 14): flow run 34
  built (DEF sha256 219cc8c8ccb5...), **SIGNOFF PASS** on
  `signoff/cerredo_cfr.toml` (28 passed; frozen, antenna, rebuilt, levels,
  faults and record not applicable). The 15 figures it wrote are the record,
  commit c343a61. Every own script passed but the feed-point check, which
  found release 1.3's feed points committed; commit 4426f1e writes this
  die's, and the runs below judge them.
- `make signoff` in a clean clone of 4426f1e in the project's home, with an
  empty build folder (sign-off run 15): the same DEF (sha256
  219cc8c8ccb5...), **SIGNOFF PASS** (29 passed, the record compared), every
  own script passing, the feed points among them, exit status 0. 79
  minutes.
- `signoff run signoff/cerredo_cfr.toml --release` in a clean clone of
  4426f1e on sign-off run 14's build: **SIGNOFF PASS**, 29 passed, nothing
  open, lock and record compared (17 of 17); IR drop 1.86% VDD and 1.91% VSS
  with this die's feed points; mutants by the design's own bench alone
  90.0% (27 of 30, survivors 8, 10 and 26) and 80.0% in control logic (16 of
  20, survivors 92, 93, 111 and 112). 53 minutes.
- CI: `.ci/run` in a fresh clone of 4426f1e with an empty HOME passed 17 of
  17 steps in 16 minutes.
- To rebuild release 1.5: `git clone` this repository, `git checkout
  4426f1e` (tag `v1.5`), link `build/` to an empty folder, and run `make
  signoff`; the target prints the DEF's sha256, 219cc8c8ccb5....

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

- The sequencer inputs keep +9.8 ps of setup at SS at sign-off, on
  `seq_data[121]` (+10.0 ps on `seq_valid` in release 1.4), short of the
  20 ps aimed at. Three attempts are
  recorded for release 1.1: a clock branch of the skid entries' own, hold
  repairs only where a derived margin is missed, and a step that gives each
  entry flop its own tap on its hold chain. The limit is the window of the
  port: the input delay counts from the reference pin without common-path
  credit, so the 5% derates cost 26 ps of hold at FF and 47 ps of setup at
  SS, and each delay cell that covers hold at FF costs about twice its delay
  at SS ("Clocking of cerredo-cfr", sections "Port registers across corners"
  and "Hold chains of the sequencer inputs"; run record "Release 1.1").
- Hold at FF is +4.3 ps at sign-off, on `seq_data[35]` into its skid entry
  (+2.3 ps into a history memory in release 1.4); the flow's report gives
  +6.0 ps, and sign-off's extraction of the routed layout takes the rest.
  With the guard band on all 48 memory clock pins the memory inputs keep
  +15.4 ps and more (estimate).
- Release 1.5 is a new base layout but keeps the spare groups as release 1.3
  placed them, since its change is the reset repair alone. The spare groups,
  fixed in the rows before the clock tree, change how the tree builder forms
  its leaves. The clk_dac tree
  came out 29 ps later than release 1.2's (295.6 ps against the 380 ps
  target), and the same tree built on flow run 33's placement without the
  spares comes out 38 ps earlier by the builder's estimate; the hold buffers
  grew by 214 over flow run 28 (1.74% of the cell area against the 3% aim),
  at the memories' write data, following the memories' new clock arrivals.
  Both are within their targets and need a flow input to change; a later
  base layout should place the spares after the tree, or bound the
  builder's leaves, and compare again. How much of the
  hold growth the spares cause was not measured (run record "Release 1.3.1",
  section "Release 1.3's two moves, traced").
- The hold buffers grew from 1.74% to 2.15% of the cell area with the
  guard band at the history memories and the new synthesis together; the
  two were not measured apart (run record "Release 1.5").
- A STATUS read whose edge R−2 meets a core reset's clear of BLOCKS can show
  any count (design review row G5, not simulated), and the STATUS reads after
  a register reset see BLOCKS steady, never on a change (testbench notes).
- The design's own bench holds the twelve runs that sign-off allows, so the
  eight runs of release 1.4's and 1.5's changes are in the second bench only,
  which a release run does not count for coverage and mutants.
- A core reset shorter than one `clk_reg` period may end before the register
  side sees it; a COMMIT in that time waits for the delivery to the released
  core, as outside a reset ("Interface of cerredo-cfr", section "Resets").
  No run checks that case.
- The `seq_ready` gate makes the rule hold in the RTL at every edge. On
  silicon the sign-off bounds the path from the `rst_core_n` pin to the
  `seq_ready` pin to 231 ps, which with the 435 ps output budget is one
  `clk_core` period, so the sequencer is sure to see `seq_ready` low only at
  edges that come a period or more after `rst_core_n` falls; a reset
  asserted closer to an edge than that acts, for the sequencer, from the
  next edge, as any asynchronous assertion does.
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
- One interface rule was written to what the design does, not chosen for
  the chip: a STATUS read at the third or fourth edge after a register
  reset's release returns 0 in COMMIT_BUSY, whatever the core is doing
  ("Interface of cerredo-cfr", section "Requests that meet").
- Mutants 8, 26, 92 and 93 of release 1.5's draw survive, none of them
  visible at the ports, each with its reason in the bench's notes
  ("Testbench", section "Mutants"); they are the places that survived in
  releases 1.2 to 1.4 under other numbers. Mutant 10 is caught only by the
  second bench's `status_edges` run, and mutants 111 and 112, in the drain's
  restart and the west link, only by its `dac_reset_edges` and
  `reset_order` runs, so the design's own bench catches 16 of the 20 control
  mutants (80%, against the bar of 70%).
- Only `LANES` = 8 is built; four lanes cannot reach 4 GS/s or the 28-cycle
  pass (run record "Synthesis: cell counts"). The design is 14% over the
  planned cell count and 41% over the planned cell area.
- The hand-off views were not tried in a top-level run.
- In a clone outside the project's home, sign-off's `lock` has nothing to
  compare (N/A); it compares in the project's home, as in the release run.
