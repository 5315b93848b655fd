ECO 2: a metal-only change on release 1.3.1's layout
====================================================

ECO 2 makes the first change with the spare cells that release 1.3 laid out.
It starts from flow run 33's routed database as ``make`` rebuilds it (DEF
sha256 eb5030d0454e...), rewires seven cells of spare group 157, the 34
synchroniser gates of ENGINE_BUSY and BLOCKS and revision bit 0's tie pair,
and routes the 61 changed nets again with the router's incremental mode.
The plan and the logic are in "ECO 2 of cerredo-cfr". This record keeps the
runs of the stage, the trials that failed on the way, and the sign-off of
the result.

.. image:: eco-2/eco.png
   :alt: the 45 cells whose pins ECO 2 moved, in the strip below the macro columns

The 45 cells that the change rewired lie between x = 128 and 168 um in the
strip below the macro columns, around the register block: the 34 gates of
the synchronisers, the revision pair, the seven cells of group 157, the
scan register after the new flop and ``reg_rdata[2]``.

The stage
---------

``make eco`` runs ``flow/eco2_nets.py`` on the routed netlist (12 s), then
``flow/eco2.tcl`` in the flow's own session on a copy of the final database,
and the flow's final report and GDS merge in a folder of its own. The whole
stage takes about 2.5 minutes on 8 threads, most of it reading the database
and the parasitics; incremental global routing took under a second and
detailed routing 3 s (``DRT-0267``), with 0 violations from its first
iteration. Its report, ``eco2_edits.rpt``, gives every
pin edit; these lines are from the run at commit 6ce7aeb, which the later
commits reproduce::

  Group used: 157 at (143.61, 3.51) um
  Cells used: spare_157_0 spare_157_1 spare_157_3 spare_157_5 spare_157_7 spare_157_8 spare_157_9
  Leaf used: clknet_leaf_9_clk_reg
  Scan link: u_registers.clip_first\[11\]$_DFFE_PP_ -> u_registers.clip_first\[12\]$_DFFE_PP_, now through spare_157_0
  Pin edits (66):
  Nets touched: 60, wire 374.5 um before and 434.5 um after the change (+60.0 um: 96.9 um more on the nets that gained wire, 36.8 um less on those that lost it)
  Leaf clock at a sink, FF early: 44.8 -> 45.3 ps (+0.5); SS late: 5092.5 -> 5093.2 ps (+0.7); new flop's clock at FF 45.3 ps
  STATUS bit 2 data at SS, latest arrival: 5472.7 -> 5505.7 ps (+33.0)
  Hold at FF: scan link end 20.8 -> 21.3 ps, new flop 20.8 ps, leaf's scan inputs 15.3 ps
  Worst slack of the func constraints: setup 9.37 -> 9.37 ps at SS, hold 5.13 -> 5.13 ps at FF
  Router DRC violations: 0

Sign-off's ``frozen`` check on the same layout found 0 changes in ports,
pins, pin order, outline, placement, base layers, M8, M9, V7 and V8, and one
in the clock tree, the new sink that the configuration lists. Its figures
were 0 cells added, removed, moved or resized and 59 nets rerouted, the 60
nets that the stage touched less the new open net, which has no wire. No
neighbour was moved.

Trials that failed
------------------

Ten runs of the stage, on the same start database, shaped it.

#. The first three stopped at script faults: a method that the database has
   not (``isSignal`` on a pin), a group's cells and its tie cells kept in one
   dictionary (so group 157 seemed to hold no flop), and a report pattern
   that took the ``---`` of an unset arrival for a number.
#. The stage traced the scan chain from the new flop to its scan output to
   write the ECO's stitch report. It stopped at a reset synchroniser of
   ``clk_reg``, whose chain passes a scan multiplexer into D rather than SI,
   and then, from the synchroniser's output, followed the reset's buffers
   instead of the chain. The search now prefers scan inputs, the scan
   multiplexers and D of the reset registers, and takes buffers only where
   no such pin follows. It finds chain 49.
#. The open tie-high cell of revision bit 0 had a net of its own, which the
   first version removed, and the tie-low cell was left with no net at all.
   Sign-off counted that unconnected cell as removed (``cells_removed 1``),
   although its ``placement`` item passed. The tie-low cell now gets a new
   open net, as the open cells of the other bits have.
#. ``make equiv`` got no answer on the ECO's netlist: exit 2 after 525 s with
   the patched synthesis's stages as hints, the search left one compare
   point, ``reg_rdata[2]``, undecided; and exit 2 after 547 s with release
   1.3.1's stages, where the reference's generated names no longer match. The
   patched RTL against its own synthesis was proved in 51 s, so the
   reference and the hints were sound. The flag register keeps the spare's
   name, ``spare_157_0``, and the search found no partner for it. The stage
   now writes which register each used spare flop holds, and the check names
   the flop in its copy of the netlist as synthesis named the register.
   The job and its settings are unchanged, registers stay free, and the
   proof takes 55 s.

A reading of the plan after these runs (design review rows G1 to G11)
corrected its counts (66 pin edits on 60 nets and one removed, 61 changed
nets, and the rerouting bound of 122 that follows from them), added the
split of the wire figure, and asked that the stage keep leaves behind a
clock gate out of its choice, which its walk of the tree already does.

Own checks on the stage's layout
--------------------------------

All on the working build of commit 6ce7aeb and later, before the recorded
sign-off runs.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - result
   * - ``make equiv``
     - equivalent in 51 s, ``spare_157_0`` compared as
       ``u_registers.write_ignored$_DFFE_PP_``
   * - ``make gds-compare``
     - ``gds layers: 13 differ, all allowed``: M1 to M7 and V1 to V6; every
       base layer, V7, M8, V8 and M9 and the 40 memories' placements equal
       (27.6 s)
   * - ``make gds-compare-broken``
     - ``gds layers: 14 differ, 1 not allowed: Gate 7/0``
   * - ``make scan-flush``
     - 50 of 50 chains, chain 49 304 elements
   * - ``make spare-check``
     - all passed with group 157 used (7 cells) and revision 0x03
   * - ``make spare-check-broken``
     - ``FAIL  used groups: ... (spare_157_3/B still on spare_157_low)``
   * - ``make route-check``
     - all passed, with the ECO's routing (0 DRC, 0 antenna nets) and its
       final report (setup +9.37 ps, hold +5.13 ps)
   * - bench, ``--only lock,design,bench``
     - 17 of 17 items, the patched bench on the patched RTL

Views against release 1.3.1
---------------------------

``make views`` on the stage's layout, against release 1.3.1's views as
sign-off run 12 wrote them: the LEF is equal byte for byte, and the skew
schedule table differs only in the file names of its first line. Both SDC
files differ in 606 lines each, and in nothing but the register that a port
budget names as ``-reference_pin``: ``blocks_sync[13].u_sync.sync_out``
in place of ``delivery_data[63]`` for the register port, and
``u_band_sum.lane[4].east[19]`` in place of
``u_interpolator.lane[7].u_sum.cut_rows_q[2][24]`` for the ``clk_core``
ports. With those names set aside the files are equal. The timing models are
written again from the new extraction, and their breakpoints move by a few
thousandths of a ps.
