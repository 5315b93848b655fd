Release 1.3.1
=============

Release 1.3.1 is release 1.3's layout, flow run 33, signed off with a
testbench that expects the ID revision 0x02 that the interface gives for it
("Interface of cerredo-cfr", section "Revisions"). Release 1.3 was not signed
off: its testbench, release 1.2's, compared the ID with revision 0x01. This
record gives the change, the runs that judge the release, what each showed,
how the layout was compared with release 1.3's, and the trace of two moves
that release 1.3's table left at the reports.

The change
----------

* Commit 20d3791: in ``tb/cerredo_cfr_tb.sv`` the ID's expected value is
  0x4346_0208, and the default folder of the vectors is ``tests/cases``.
  Nothing else in the bench changed. With that default the bench runs no
  longer name ``+cases=tests/cases``, so ``design.json`` and the second
  bench's runs have the plusargs of ``tb/bench.json`` again. The bench notes
  say which revision the bench expects, and that a later change's bench
  patch sets its own ("Testbench", before the section "Mutants").
* Commit 52d827c: the copy with revision 0x01 (``make signoff-rev1``), its
  configuration, its CI step and the eight pending rows of the ID compare
  leave main; ``signoff/pending`` is empty. Their figures stay in the run
  record "Release 1.3".
* No input of the flow changed: the RTL, the constraints, ``flow/``,
  ``tools/synth.tcl``, ``tools/flow.mk`` and the limits are those of
  release 1.3 (``git diff fc17de3`` on them is empty; ``design.json``
  differs in the bench runs' plusargs alone), and the locked limits
  and testbench files were already in place; sign-off's ``lock`` compares
  them in every run.

Sign-off run 11
---------------

``make signoff SIGNOFF_ARGS=--record`` in a clean clone of commit 52d827c in
the project's home, with an empty build folder, on 8 and 4 threads
(99 minutes):

* The flow built flow run 33 again; its DEF came out byte for byte as in
  sign-off run 10 (sha256 eb5030d0454e...), as the target prints before the
  sign-off.
* ``signoff run signoff/cerredo_cfr.toml`` ended **SIGNOFF PASS**: 28
  passed, and frozen, antenna, rebuilt, levels, faults and record not
  applicable. The bench passed 17 of 17 items, gatesim 24 of 24 on the
  synthesised and routed netlists,
  coverage 99.8% of lines and 99.7% of branches by the design's own bench
  alone, and mutants 93.3% by both benches and 90.0% by the design's own
  (28 and 27 of 30), with 90.0% in control logic (18 of 20). The survivors
  are 7, 26, 92 and 93, as in release 1.2's draw, each with its reason in
  the bench's notes ("Testbench", section "Mutants"). The 15 figures it
  wrote to ``runs/signoff.csv`` equal release 1.3's record, so the file did
  not change. Excerpt in ``release-1.3.1/signoff-11.txt``.
* The own scripts then ran, each passing, and the target ended with exit
  status 0: clock targets, area targets (hold buffers under 3%), the route
  check, the feed points, the scan flush (50 of 50 chains), equivalence of
  the routed netlist with the RTL, the four-state run, the spare check, the
  views and their check, and the damaged views failing as they must.
  Excerpt in ``release-1.3.1/own_checks.txt``.

The same layout as release 1.3
------------------------------

Sign-off run 11's build was compared with sign-off run 10's, kept from
release 1.3:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - file
     - compared
   * - routed DEF (``build/flow/final.def``, the views' ``cerredo_cfr.def``)
     - equal byte for byte, sha256 eb5030d0454e...
   * - synthesised netlist
     - equal byte for byte, bbeaf2701d7f...
   * - routed netlist (``6_final.v``, the views' ``cerredo_cfr.v``)
     - equal byte for byte, a57e91547ed3...
   * - parasitics (``6_final.spef``, the views' ``cerredo_cfr.spef``)
     - equal byte for byte, 3782ab275ab7...
   * - database (``6_final.odb``, the views' ``cerredo_cfr.odb``)
     - equal byte for byte, 77347c3b4088...
   * - GDS (``build/flow/final.gds``, the views' ``cerredo_cfr.gds``, the same file)
     - equal with the date stamps set aside: ``checks/gds_hash.py`` gives b073d5ea56d2... for both; 16,421,989 records each
   * - abstract ``cerredo_cfr.lef``
     - equal byte for byte, 5767b71f0be5...
   * - timing models ``cerredo_cfr_slow.lib``, ``cerredo_cfr_fast.lib``
     - equal byte for byte, 168998a8a78e... and 5ad57053af2c...
   * - constraints ``cerredo_cfr_func.sdc``, ``cerredo_cfr_shift.sdc``
     - equal byte for byte, 16084a3e4bf1... and ea9eacc27a3b...
   * - skew schedule table ``skew_schedule.rst``
     - equal byte for byte, b79a0e43ca8e...

The GDS writer stamps the time into the library and into each of its 246
cells (247 stamps), so the two streams differ in those bytes alone.
``checks/gds_hash.py`` hashes every record with the stamps set to zero; it
gave a different value for a copy with one coordinate byte changed, and
failed on a copy cut short.

Release 1.3's two moves, traced
-------------------------------

Release 1.3's table left two moves at the reports: the ``clk_dac`` tree came
out about 29 ps later than release 1.2's, and the hold buffers grew by 5.6%.
Both were traced against flow run 28, release 1.2's base layout, with the
scripts in ``checks/trace/`` (each gives its use in its first line) on the
DEFs and SPEFs of flow runs 28 and 33, at SS without derates for the clocks
and at FF with the functional constraints for hold. The excerpts of the tree
step's log that this section quotes are in ``tools/README.rst``, section
"Notes from use". Flow run 28's own hold count is 3,732, not the 3,738 of
release 1.2's table, which counted ECO 1's layout; the growth against flow
run 28 is 214 buffers.

``clk_dac`` insertion delay
~~~~~~~~~~~~~~~~~~~~~~~~~~~

No step after the tree touches ``clk_dac`` in either run: its buffers, their
masters and places, and the sinks of each leaf are the same in the DEFs of
the tree stage, global routing, the clock ECO and the final layout. The
difference is made by the tree builder, and the flow input that moves it is
the spare groups, which release 1.3 fixes in the rows before the tree
(``flow/spares.tcl`` after detailed placement). Run again on flow run 33's
placed database with nothing written back (``checks/trace/cts_trial.tcl``),
the builder reproduced both runs' own figures exactly, and with the 3,044
spare cells taken out it gave 250.1 to 258.5 ps with 41 leaves, against
288.8 to 296.1 ps with 33 leaves with them in place. The builder's log
gives the same aim for its leaves in both runs (a slew of 32.6 ps at the
registers, at most 64 sinks a leaf), yet with the spares in the rows it
forms larger leaves on every clock (``clk_core`` leaves of up to 64 sinks,
against at most 32 in flow run 28 and on the trial without spares); which
of its rules turns the fixed spare cells into larger leaves was not found.
On ``clk_dac`` the largest
slew at a register rises to 36.5 ps, against 28.8 ps in flow run 28 and
27.4 ps on the trial without spares. The trunk is built with smaller
buffers (BUFx10 at the root for BUFx12f, BUFx5 ahead of the DAC data gate
for BUFx6f), which already puts the gate's clock pin 17.7 ps later, and the
gated branch has fewer and more heavily loaded buffers, ending in BUFx24
cells that drive 192 to 194 um nets to seven leaves each. Routing then widens
the gap from 19 to 29 ps: the routed tree comes out 12 to 16 ps under the
builder's estimate in flow run 28 and only 0.5 to 7 ps under it in flow run
33, where one level less of the tree carries the non-default rule (236 um of
wire, against 413 um).

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - ``clk_dac``
     - flow run 28
     - flow run 33
   * - tree builder's estimate
     - 269.5 to 274.7 ps, 39 leaves, 59 buffers
     - 288.8 to 296.1 ps, 33 leaves, 50 buffers
   * - routed, SS, no derates
     - 253.1 to 262.5 ps, mean 257.7
     - 282.2 to 295.6 ps, mean 287.4
   * - cells per level, root first
     - 1, 1, 2, 2, 4, 10, 29, 11
     - 1, 1, 2, 2, 3, 10, 32
   * - most used buffers
     - BUFx12f 22, BUFx16f 11, BUFx5 6, BUFx4 5
     - BUFx16f 9, BUFx12f 7, BUFx24 5, BUFx4 5
   * - routed clock wire, of it under the non-default rule
     - 2,728 um, 413 um
     - 2,677 um, 236 um
   * - sinks, and their box
     - 285, 226.7 x 170.4 um
     - 285, 175.2 x 197.1 um
   * - gated sinks from the gate, median
     - 110.7 um
     - 110.9 um
   * - data gate clock pin, gated sinks
     - 96.9 ps, 253.1 to 260.7 ps
     - 114.6 ps, 282.2 to 295.6 ps
   * - flow run 33 placed, spares taken out
     -
     - 250.1 to 258.5 ps (builder), 41 leaves

The latest sink of flow run 33, with each pin's arrival at SS and the wire of
the net that reaches it (``checks/trace/clock_path.tcl``)::

   port clk_dac                                   net 90.1 um
   clkbuf_0_clk_dac/A            BUFx10  (293.8, 63.5)    24.1 ps
   clkbuf_leaf_0_clk_dac/A       BUFx5   (227.8,126.6)    78.1 ps  net 139.2 um
   u_dac_link.u_data_gate.u_icg/CLK ICGx2 (228.2,127.4)  114.6 ps  net 1.7 um
   clkbuf_0_u_dac_link__0003_/A  BUFx12  (228.5,127.2)   133.3 ps  net 0.8 um
   clkbuf_2_0_0_u_dac_link__0003_/A BUFx16f (203.2,121.2) 169.4 ps net 94.4 um
   clkbuf_3_2__f_u_dac_link__0003_/A BUFx12 (195.6, 72.1) 210.7 ps net 141.8 um
   clkbuf_leaf_5_u_dac_link__0003_/A BUFx16f (212.0, 49.4) 258.0 ps net 111.2 um
   u_dac_link.dac_data[169]/CLK  SDFHx4  (198.7, 68.3)   295.6 ps  leaf net 110.4 um, 12 sinks

Ruled out: the sinks did not spread (the same median distance from the gate),
the clock port moved 1.15 um, the die grew by 0.4%, the clock schedule, the
clock ECO and the sequencer hold step touch only ``clk_core`` memory leaves,
and both runs use the platform's wire parasitics and the same tree command.
The builder is sensitive to the rows' room rather than pushed one way by it:
with the spares left in the rows but not fixed it built a deeper tree at
295.3 to 301.1 ps. ``clk_core`` has 1,173 buffers in flow run 33 against
1,441 (866 leaves against 1,049) and ``clk_reg`` 82.8 to 84.9 ps against
75.2 to 77.3 ps with the clip count's 32 registers added.

Hold buffers
~~~~~~~~~~~~

The growth comes from the tree stage's hold repair on placement parasitics
(3,257 buffers after it in flow run 28, 3,446 in flow run 33, +189); global
routing's repair adds a further 12 and the clock ECO 18, and the sequencer
hold step takes 5 off. By where the chains really end, it is memory write
data that grew. Chains into the buffer memories' ``wd_in`` grew by 143
buffers, and those into the history memories' ``wdata_in`` by 202; the
latter pass through an inverter in front of the memory pin, so the hold
report counts them under "other" (its memory-pin class grows by 142 and
"other" by 86). Chains that end at registers fell by 107, most of them at
``u_buffers.drain_output`` (192 to 56). The median clock of capture against
launch for the ``wd_in`` chains is the same in both runs (11.5 and 11.7 ps
at FF), but per memory the buffers follow the change of that memory's clock
against its launch flops (correlation 0.44 over 36 memories): band 0 set 2
half 1's clock arrives 9.2 ps later at FF (174.4 to 183.6 ps) and takes 162
more buffers, band 2 set 0 half 1's arrives 8.3 ps earlier and takes 79
fewer. No chain starts or ends at a spare cell or a revision tie cell. The
growth is therefore the new tree redistributing the memories' clock
arrivals, and the larger leaves that the spares brought are the likely
source; how much of it they cause was not measured, since that needs the
tree stage's repair run again on a trial tree.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - hold buffers
     - flow run 28
     - flow run 33
   * - by the hold report: scan / memory / port / other
     - 331 / 2,116 / 517 / 768 = 3,732
     - 323 / 2,258 / 511 / 854 = 3,946
   * - after the tree / global route / clock ECO / final
     - 3,257 / 3,716 / 3,740 / 3,732
     - 3,446 / 3,917 / 3,959 / 3,946
   * - buffer memories' ``wd_in``, all chains
     - 2,195 (999 chains)
     - 2,328 (1,010 chains)
   * - history memories' ``wdata_in``
     - 167 (77 chains)
     - 369 (169 chains)
   * - "other" ending at a memory pin through an inverter / at a register
     - 476 / 292
     - 669 / 185
   * - ``wd_in`` by band, 0 / 1 / 2 / 3
     - 601 / 450 / 579 / 565
     - 708 / 423 / 728 / 469

The hold report (``checks/hold_report.tcl``, as ``make hold-report`` runs
it, on each final DEF), flow run 28 and then flow run 33::

   chain ends at     buffers   chains % of area
   scan input            331      197      0.15
   macro input          2116      973      0.94
   port register         517      141      0.24
   other                 768      403      0.35
   total                3732     1714      1.68

   chain ends at     buffers   chains % of area
   scan input            323      204      0.14
   macro input          2258      985      0.97
   port register         511      144      0.23
   other                 854      473      0.40
   total                3946     1806      1.74

Neither move needs mending in release 1.3.1: 295.6 ps stays 84 ps under the
380 ps target, and the hold buffers stay at 1.74% of the cell area, under
the 3% aim. Both would need a flow input to change, so they are listed for
the next base layout ("Open" in the README): place the spare groups after
the tree, or bound the builder's leaves, and compare the tree and the hold
buffers again.

At the release commit
---------------------

The release commit is 9e4111a (tag ``v1.3.1``). It was judged again from
clean clones of its own:

* Sign-off run 12: ``make signoff SIGNOFF_ARGS=--record`` in a clean clone
  of 9e4111a in the project's home, with an empty build folder, on 8 and 4
  threads (106 minutes, the last 20 beside the release run). Flow run 33
  was built again (DEF sha256 eb5030d0454e..., printed by the target), and
  ``signoff run signoff/cerredo_cfr.toml`` ended **SIGNOFF PASS**, 28
  passed, with the same figures; the record it wrote left
  ``runs/signoff.csv`` unchanged. Every own script passed with the same
  verdict lines as in sign-off run 11, the damaged views failed as they
  must, and the target ended with exit status 0. The DEF, the abstract and
  both timing models are again equal byte for byte to release 1.3's.
  Excerpt in ``release-1.3.1/signoff-12.txt``.
* Release run: ``signoff run signoff/cerredo_cfr.toml --release -j 4`` in
  that clone on sign-off run 12's build (71 minutes): **SIGNOFF PASS**, 29
  passed, nothing open, frozen, antenna, rebuilt, levels and faults not
  applicable, the lock and the record compared (17 of 17 items). A release
  run counts the design's own bench alone: mutants 90.0% (27 of 30;
  survivors 7, 9 and 26, mutant 9 being the one that only the second
  bench's ``status_edges`` catches) and 90.0% in control logic (18 of 20;
  survivors 92 and 93). Excerpt in ``release-1.3.1/release.txt``.
* CI: ``.ci/run`` in a fresh clone of 9e4111a outside the project's home,
  with an empty HOME, beside sign-off run 12: 16 of 16 steps passed in 22
  minutes (model, vectors, unit benches, four-state run, the RTL sign-off,
  placement, the floorplan and spare check and its damaged copy, the early
  sign-off, the flow through detailed routing, the route check, equivalence
  and its broken copy, the scan flush and its broken copy).

Not run
-------

* Releases 1.2 and 1.1 were not signed off again in these runs; their
  commits rebuild them (README, "Releases").
* Sign-off's DRC drew one sample of its windows (150 of 748), as in
  sign-off run 10; no further draws were made.
* No metal-only change was tried on this layout.
* The hold repair was not run again on a trial tree without spares, so how
  many of the 214 extra hold buffers the spares cause is not known.
