Detailed routing 1
==================

Commit 4bfd02a with the route and final stages added, ``make route final``
on the global routing of clock tree and global routing 1. The route stage
runs the flow's detailed routing, antenna check and repair, and filler
placement, and writes ``5_route.def``. The final stage writes the final
database and its DEF, extracts parasitics, reports timing and drop at both
corners, and merges the GDS (``build/flow/final.def`` and
``build/flow/final.gds``). Global routing was not run again.

On 8 threads the route stage took 22 s, of which detailed routing took 18 s,
at a peak of 2.6 GB. The final stage took 26 s at 1.8 GB, half of it in the
GDS merge.

Routing
-------

Every net is routed, with 997 mm of wire and 1.05 million vias. The router
ended with 24 spacing violations on M4, one at each ``fakeram_256x64`` that
stands on top of another. From ``5_route_drc.rpt``::

    violation type: Metal Spacing
        srcs: net:u_buffers._03209_ inst:u_buffers.band\[0\].set\[3\].half\[0\].u_sram.u_macro
        bbox = (26.8560, 76.4640) - (26.8800, 76.5120) on Layer M4

The memories in each column abut at a 42 um pitch (y = 34.464, 76.464,
118.464 and 160.464 um). The first read data pin, ``rd_out[0]``, lies
48 nm above the bottom edge of its memory, so the pin and the wire on it lie
48 nm from the M4 obstruction of the memory below. That obstruction is a
wide shape, and the technology asks for 72 nm beside it. All other
violations were gone by the fifth iteration, and these 24 stayed through all
the later ones, because the router can move neither pin nor obstruction. The
cure lies in the macro placement: one M4 track (48 nm) between stacked
memories keeps every pin on its track and gives 96 nm.

The antenna check after routing found no violating net or pin, and no diode
was inserted. Filler and decap cells (125,290) fill the rows, and the cell
area without them is unchanged at 43,991 um2 (68% of the core).

Timing
------

Both columns are the flow's own reports with the flow's constraints, which
include the extra 20 ps of hold uncertainty at the memory clock pins. At
global routing the parasitics are estimated from the routes, and after
detailed routing they are extracted. Setup is read at the slow corner and
hold at the fast corner.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - global route
     - detailed route
   * - setup WNS, ps
     - +0.1
     - −1.9
   * - setup TNS, ps
     - 0
     - −2.2 (2 endpoints)
   * - hold WNS, ps
     - +9.3
     - −1.3 (1 endpoint)
   * - worst drop, VDD and VSS
     -
     - 2.8%, 2.6%

The worst setup path is again into the west link entries::

    Endpoint: u_west_link.entry[0].data[92]$_DFF_P_
                                     -1.86   slack (VIOLATED)

It arrives through a chain of hold buffers and is clocked through the
entry's clock gate. The only hold miss is a memory data input,
``u_buffers.band[0].set[3].half[0].u_sram.u_macro/wd_in[38]``, at −1.3 ps
with the 28 ps uncertainty of the memory pins. Slew, capacitance and fanout
have no violations.

The drop figures use the flow's own source points, not the bumps, and need
M8 and M9 to have a resistance (``flow/route_layer_rc.tcl`` gives them the
same sheet resistance as in the floorplan's drop estimate). Without it the
final report stopped at the drop analysis.

Open points
-----------

* 24 router spacing violations remain at the stacked memories, so the
  layout is not clean. The macro placement needs a gap between memories.
* Setup misses by 1.9 ps and memory hold by 1.3 ps in the flow's report.
  The project's constraints alone, in a session for each corner with
  extracted parasitics, were not run. The flow reads one parasitics file for
  both corners, so its fast-corner hold may differ from sign-off by a few ps.
* The platform adds SLVT filler and decap cells to the LVT ones, and 10,820
  of the 125,290 placed are SLVT.
* The GDS holds the memories as empty cells. Metal density fill was not run,
  and neither KLayout's DRC nor LVS, nor any part of sign-off.
* The settings of the final stage (the hook for the report and the empty
  memory cells of the GDS merge) are passed by the Makefile. They belong in
  the routing section of ``flow/config.mk``, but every stage hashes that
  file, so they can move there only when the earlier stages run again.

Second run: memories stacked apart
----------------------------------

Commit 8456f20 places the memories of each column 96 nm apart (two M4 tracks)
and reruns every stage from the floorplan, 2 minutes 48 seconds from
synthesis to the merged GDS on 8 threads. The router ends with 0 violations.
By the flow's report after extraction, setup at the slow corner is −2.1 ps
(TNS −13.8 ps) and hold at the fast corner +4.1 ps, with 44,135 um2 of
cells and macros (69% of the core). The sign-off command's whole run on this
layout is recorded separately, if it completed.
