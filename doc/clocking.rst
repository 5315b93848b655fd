Clocking of cerredo-cfr
=======================

The block runs on three clocks that have no relation to each other.
``clk_core`` runs the engine, the buffer sets, the fill and the drain, and
writes the output FIFO. ``clk_dac`` reads the FIFO and runs the DAC link.
``clk_reg`` runs the register block. Data cross between them only at the
output FIFO, the settings handshake and the two status values, and each reset
reaches its domains through synchronisers of their own.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 12 14 20 30 12 12

   * - clock
     - period
     - source
     - logic
     - flops
     - clock gates
   * - ``clk_core``
     - 666 ps (1.5 GHz)
     - transmit clock generator
     - engine, buffers and their macros, sequencer link, fill, drain, FIFO
       write side, settings receiver
     - 25,214
     - 93
   * - ``clk_dac``
     - 1,000 ps
     - DAC PHY divider
     - FIFO read side, DAC link
     - 285
     - 1
   * - ``clk_reg``
     - 10 ns
     - control subsystem
     - register block
     - 271
     - 0

The flop counts are those of the second placement (run record "Placement 2:
split adder trees, setup repaired before the tree"). All 40 macros are on
``clk_core``, on the free clock, since their own enables keep them idle. That
is 48 macro clock pins, one on each buffer macro and a read and a write clock
on each history macro.

.. list-table::
   :header-rows: 1
   :widths: 14 36 16 34

   * - mode
     - clocks
     - ``scan_en``
     - port budgets
   * - functional
     - as above
     - 0
     - as in "Integration notes for cerredo-cfr"
   * - scan shift
     - all three at 10 ns (100 MHz)
     - free, timed as a port
     - 5 ns at every port

Both modes take 20 ps of setup and 8 ps of hold uncertainty, and 5% derates on
cells and nets, early and late. The memories have a typical view only, so they
get 10% instead. Every timing figure that rests on a macro's view is therefore
an estimate.

Crossings
---------

The clocks are asynchronous, and no clock group hides the paths between them.
Every such path keeps a bound instead, as a maximum delay without clock
latency, and hold is not checked between unrelated clocks.

.. list-table::
   :header-rows: 1
   :widths: 28 14 58

   * - paths
     - bound
     - reason
   * - ``clk_core`` to ``clk_dac`` and back
     - 666 ps
     - The Gray pointer bits must land within one cycle of each other, and a
       FIFO word must settle before its pointer is seen. One period of the
       faster clock covers both.
   * - ``clk_reg`` to ``clk_core`` and back
     - 666 ps
     - The held settings must settle within one ``clk_core`` period, well
       inside the two synchroniser stages that the request takes.
   * - from ``rst_core_n``, ``rst_dac_n`` and ``rst_reg_n``
     - 5,666 ps
     - The resets assert asynchronously. The 5 ns outside the block counts
       in these paths, so the bound is that budget plus one ``clk_core``
       period inside.

.. list-table::
   :header-rows: 1
   :widths: 26 20 14 40

   * - signal
     - from, to
     - scheme
     - receiver
   * - FIFO write pointer, 4-bit Gray
     - ``clk_core``, ``clk_dac``
     - synchroniser
     - ``u_output_fifo.write_pointer_sync``
   * - FIFO read pointer, 4-bit Gray
     - ``clk_dac``, ``clk_core``
     - synchroniser
     - ``u_output_fifo.read_pointer_sync``
   * - FIFO words, 8 x 257 bits
     - ``clk_core``, ``clk_dac``
     - qualified
     - read through the mux on the read pointer, only once the synchronised
       write pointer shows the word
   * - settings delivery request
     - ``clk_reg``, ``clk_core``
     - synchroniser
     - ``u_settings.u_request_sync``
   * - delivered settings
     - ``clk_reg``, ``clk_core``
     - qualified
     - held while the request is up, captured when the synchronised request
       shows it
   * - delivery acknowledge, needs settings, core in reset
     - ``clk_core``, ``clk_reg``
     - synchroniser
     - ``u_registers.u_acknowledge_sync``, ``u_needs_settings_sync``,
       ``u_core_reset_sync``
   * - parity of the blocks begun on the DAC link
     - ``clk_dac``, ``clk_core``
     - synchroniser
     - ``u_set_control.u_sent_sync``
   * - ENGINE_BUSY, BLOCKS (16-bit Gray)
     - ``clk_core``, ``clk_reg``
     - synchroniser
     - ``u_registers.u_engine_busy_sync``, ``blocks_sync``

Every synchroniser is a ``cfr_sync`` of two flops. Each Gray code leaves a
register and moves by one step at a time. The handshake, its timing and the
delivery after a reset are described in "Buffers, links and settings"
(sections "Settings path" and "Clock crossings").

Reset synchronisers
-------------------

Each reset asserts asynchronously and is released two edges after the port
rises, through a ``cfr_reset_sync`` of two flops. These fourteen flops are the
only ones with an asynchronous reset. The rest of the logic resets synchronously,
and the datapath registers have no reset. Both sides of the output FIFO take
the AND of ``rst_core_n`` and ``rst_dac_n``, so that a reset of either clock
clears both pointers.

.. list-table::
   :header-rows: 1
   :widths: 26 16 58

   * - synchroniser
     - clock
     - input
   * - ``u_core_reset``
     - ``clk_core``
     - ``rst_core_n``
   * - ``u_ready_reset``
     - ``clk_core``
     - ``rst_core_n``, for the gate of ``seq_ready`` alone
   * - ``u_fifo_write_reset``
     - ``clk_core``
     - ``rst_core_n`` and ``rst_dac_n``
   * - ``u_dac_reset``
     - ``clk_dac``
     - ``rst_dac_n``
   * - ``u_dac_core_reset``
     - ``clk_dac``
     - ``rst_core_n``, for the DAC link's parity of blocks begun alone
   * - ``u_fifo_read_reset``
     - ``clk_dac``
     - ``rst_core_n`` and ``rst_dac_n``
   * - ``u_reg_reset``
     - ``clk_reg``
     - ``rst_reg_n``

In shift mode these flops sit on the scan chains behind a scan mux, and a
chain never ends on a first stage.

Clock gates
-----------

There are 94 clock gates, each an ``ICGx2_ASAP7_75t_L`` behind the wrapper
``cfr_clock_gate``. Every gate sits directly on the root clock, one level
deep, and has its test enable on ``scan_en``, so shift mode opens them all.
The RTL already gives each band channel, the centre and the two strips gates
of their own, so each gate drives registers of its own region only.

.. list-table::
   :header-rows: 1
   :widths: 40 10 50

   * - gates
     - count
     - enable
   * - registers beside the buffer macros
     - 32
     - the macro was read in the previous cycle
   * - request registers of the buffer ports (address, data)
     - 16
     - any request for the half (address), a write request (data)
   * - fill path (band input, first of a pair, hold per half, centre
       register, skid entries)
     - 19
     - a fill sample, a complete pair, ``seq_ready`` at a free skid entry,
       a sample set popped
   * - engine side of the band channels (result, engine input)
     - 8
     - the first result of a pair, a sample for the engine
   * - drain (band registers, output word)
     - 5
     - a drain word on its way
   * - engine datapath (four band channels, composite section)
     - 5
     - a sample is entering the engine or still inside it
   * - output FIFO entries
     - 8
     - a write into the entry
   * - DAC link output registers (``clk_dac``)
     - 1
     - a word sent, or the link in reset

The layout flow times one set of constraints, the functional ones with
``scan_en`` left free (``constraints/cerredo_cfr_flow.sdc``). The scan
multiplexers' data inputs and the chains' first elements are then timed for
hold and repaired with the rest, and setup from ``scan_en`` is left to shift
mode. Shift mode leaves ``scan_en`` free as well, so sign-off times its 5 ns
budget there, for setup and hold, to every scan enable and to every gate's
test enable, together with the shift and capture paths that it selects. A
gate whose test enable were held at 1 would pass no clock edge in the timer
and leave its registers untimed. The functional mode holds ``scan_en`` at 0.

The skid entries of the sequencer link have a gate whose enable comes from
registers alone (``seq_ready`` and the write pointer). The gate's clock runs
about 140 ps ahead of the mean latency from which the 435 ps budget of
``seq_valid`` counts, and the gate takes 48 ps of setup, so ``seq_valid``
cannot reach it in time. An entry therefore loads on every cycle with
``seq_ready`` high and keeps its word once ``seq_valid`` moves the pointer on.

Clock tree
----------

The tree starts from a placement that meets setup with ideal clocks, since the
setup repair just before detailed placement leaves no margin for the tree's
skew or the routed wires. Setup and hold are repaired again after the tree
and at global routing.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - target
     - value
   * - insertion delay on ``clk_core`` and ``clk_dac``, before scheduled
       offsets
     - at most 380 ps
   * - skew among flops outside the skew schedule
     - at most 60 ps
   * - scheduled offset at a macro clock pin or loop flop
     - within 120 ps of the mean latency
   * - achieved offset after routing
     - within 15 ps of the intended one
   * - registers on port paths
     - at the mean latency (sign-off allows 30 ps)
   * - hold buffers
     - under 7% of the standard-cell area

``clk_core`` enters at the south centre and serves about 25,200 flops, the
93 gates and the 48 macro clock pins. Every gate sits one level below the
root, and the tree builder gets every gated net, so that gated and free
branches are balanced together. The builder gives each macro clock pin a leaf
buffer of its own and balances it roughly with the flops, from the mean to
35 ps before it. ``clk_dac`` enters near the south-east corner and serves only
the output strip, and ``clk_reg`` serves only the register block.

After the tree, the constraints are read again with the tree built, so that
the port budgets count from its mean latency, and the skew schedule is put in
(``flow/clock_schedule.tcl``). Each macro clock's leaf buffer is sized for
the target, or, where even its fastest size is late, moved up beside the
driver of a tree net one or two levels higher and fed from there. The buffer
then drives the long wire to the macro, and the higher net gets only a short
stub. A driver more than 50 um from the macro pin is passed over, since the
wire from there reached 99 ps of slew at the typical corner once routed, and
no later step could bring it under 60 ps on its schedule (flow run 31, run
record "Spare cells: flow runs 29 to 33"). Hanging the macro pin straight onto a higher net was tried first. Its
long wire slowed that net and every pin below it, and pins came out up to
83 ps after their target. The placement estimate prices the long wire of
a moved leaf some 30 ps slower than the router makes it, so global routing
sizes every leaf again on its own parasitics (``flow/grt_schedule.tcl``).

Routing still moves some pins up to 22 ps off their offset, so the schedule is
finished on the routed layout by a clock ECO stage (``flow/clock_eco.tcl``).
It extracts the layout and times each macro clock pin as the schedule check
does. A pin more than 6 ps off gets a new size of its leaf buffer. Where
sizing leaves it more than 10 ps off, or changes nothing, a BUFx2 delay stage
goes in front of the leaf (early pins), or the tree buffer above the leaf is
taken out, the leaf is fed from the net one level higher and moved halfway
towards that net's driver (late pins). The changed cells are legalised with
every other cell locked, their nets routed again and the layout extracted
again. Each edit is then judged on the new extraction, and undone if it left
its pin further off or pushed a macro pin on the same or the next higher tree
net out of the 6 ps aim (or a clock gate there by more than 6 ps). Two
kinds of edit are kept all the same: one that brings a pin from beyond 15 ps
to within it while every neighbour stays within 15 ps, and one that lowers
the largest error among its pin and the macro neighbours that it pushes. The
second was added for flow run 32, where a pin stayed 14.0 ps off because two
edits that brought it within 5 ps each pushed a neighbour from 5.9 to 6.5 ps.
The rounds end when a round changes no
cell, or after eight.

The stage also times the macro clock pins at the typical corner, where the
clock-pin slew is bounded at 60 ps. Every leaf size and every delay stage is
checked against that bound, and a pin above it gets its leaf moved beside the
pin. A memory clock brought later takes hold margin from the memory's inputs,
so the stage ends with a setup and then a hold repair on the extracted layout,
with the derates and the clock's own uncertainty (run record "Layout 3: clock
ECO for the skew schedule, power grid, derates after the tree"). The clock
cells are dont_touch during these repairs, and the pin table and the worst
error in the stage's JSON are taken after them, from the database that is
handed on.

The routed tree, measured by ``checks/clock_targets.tcl`` at the slow corner
without derates on flow run 26:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - clock
     - flops
     - insertion delay, ps
     - skew, ps
   * - ``clk_core``
     - 25,195
     - 285 to 323 (mean 306)
     - 38
   * - ``clk_dac``
     - 285
     - 250 to 260 (mean 254)
     - 10
   * - ``clk_reg``
     - 271
     - 75 to 76 (mean 75)
     - 2

Hold margins
------------

Hold is repaired three times: after the tree on placement estimates, after
global routing on its routes, and in the clock ECO on the extracted layout.
Each repair works on one view of the wires, and the margin that it aims for
must cover how much that view overstates hold against the next view and
against sign-off's extraction. Every repair pads only the ends that miss its
margin (``-hold_missed_only``), since each later stage repairs again.

The views were compared on flow run 26's own databases (margin trial 1). The
database after global routing was timed at the fast corner with the derates,
once on placement estimates and once on its global routes, and the routed
database once on its extracted parasitics. For every end with at most 20 ps
of hold in the later view, the table gives how much more slack the earlier
view showed.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - views compared (ends)
     - 99th percentile, ps
     - largest, ps
     - ends
   * - placement against global route (registers)
     - 4.2
     - 21.3
     - 12,961
   * - global route against extracted (registers)
     - 5.0
     - 12.4
     - 12,600
   * - placement against extracted (registers)
     - 3.9
     - 42.9
     - 12,599
   * - placement against global route (memory inputs)
     - 21.4
     - 21.4
     - 98
   * - global route against extracted (memory inputs)
     - 14.1
     - 18.4
     - 104

The margins follow from it:

- After the tree and at global routing, 5 ps (``HOLD_SLACK_MARGIN``). It
  covers 99% of the register ends against both later views. The few ends
  that lose more are repaired by the next stage, which sees their wires.
- All 48 memory clock pins, ``clk`` of the buffer memories and ``rclk`` and
  ``wclk`` of the history memories, keep their 20 ps of extra hold
  uncertainty at both stages, since the memory inputs move by up to 21 ps
  between the estimates and the routes.
- In the clock ECO, 5 ps. Sign-off extracts the same layout with the same
  rules, and on the release layout it read the worst hold end 0.24 ps lower
  than the flow (+9.7 against +9.94 ps). The repair's own buffers are timed
  before they are routed, and with a 3 ps margin sign-off read hold 2.0 ps
  lower than the flow (+1.1 against +3.08 ps on flow run e3), so 5 ps is
  kept to leave about 3 ps at sign-off.

Skew schedule
-------------

The schedule has two groups (``constraints/skew_schedule.tsv``). Offsets count
from the mean latency of the unscheduled flops at the slow corner. The
achieved figures are those of the routed layout, and the table is written by
``checks/clock_targets.tcl``.

.. list-table::
   :header-rows: 1
   :widths: 18 10 22 50

   * - group
     - intended, ps
     - achieved, ps (mean, range)
     - reason
   * - macro clock pins (48)
     - −25
     - −27.4, −33.1 to −19.9
     - The read path carries the macro's clock-to-output of 218 ps (240 ps
       derated, an estimate from the typical view) into the register beside
       the macro, while the path into the macro carries only its 50 ps
       setup. An early macro clock launches the read earlier and captures
       the request earlier, so it moves time from the request side to the
       read side. It also adds hold margin at the macro inputs, which need
       50 ps, and takes hold margin from the read register, where the
       clock-to-output covers it many times over.
   * - carried-peak loop flops (19)
     - 0
     - −1.3, −3.4 to −0.3
     - The run maximum register (``run_q`` in the peak detector) feeds
       itself through one compare and one select each cycle. An offset on
       it cancels on that path, because launch and capture move together.
       It only shifts time between the stage that feeds the loop and the
       peak decisions that leave it, and neither has time to give (65 ps
       of setup at the first run, against 0 to 30 ps on the engine's
       adder trees).

Registers on port paths get no offset. The port budgets count from the mean
clock arrival, and the far end of a port path has no skew of its own to
share, so any offset of the register comes straight out of the budget.

The size of the macro offset was chosen from the slack on both sides once the
tree was built. After the first routing, the read paths into the registers
beside the macros had 317 ps of setup to spare and the request paths into the
macros 84 ps, while hold at the macro inputs needed 50 ps and the 28 ps of
extra margin that the tree stage gives them. An offset of 25 ps was reached by
sizing alone at most pins, where 40 ps needed moves at most of them. In the
routed layout of sign-off run 2 the request paths into the macros keep 92 ps
of setup at the slow corner, and no macro input misses hold.

After the clock ECO every macro clock pin lies within 8.1 ps of its offset
on flow run 26, where run 21 had seven pins 17 to 22 ps off. The ECO added
six delay stages and took out no tree buffer there, and its hold repair added
1,163 buffers, mostly on the inputs of the four history memories whose clocks
it brought later.

The arithmetic behind the schedule is that of "Arithmetic of Clock Skew", in
its discussion of equation 12.4. A later capture clock adds setup margin at
its own stage and takes the same amount from the stage that it launches, and
an intentional skew gains little in a circuit whose later stages feed back to
its beginning. The cost in hold follows "Static Timing Analysis – A new
approach", section "Hold Timing Analysis", where the skew between launch and
capture enters the hold condition directly. The port registers follow its
sections "Input-To-Reg Path" and "Reg-to-Output Path", where the outside end
of a port path is taken as an ideal clock and the register's skew counts in
full.

As an example, take a buffer macro scheduled 25 ps early. Its read data reach
the register beside it 25 ps sooner against an unchanged capture edge, so the
read path gains 25 ps of setup. The request register launches at the mean and
the macro captures 25 ps sooner, so that path loses 25 ps of setup and gains
25 ps of hold. The register beside the macro loses 25 ps of hold, against a
clock-to-output of 218 ps.

Port registers across corners
-----------------------------

The port budgets count from the mean clock arrival, and sign-off takes as
reference the register nearest that mean, one corner at a time. A port
register therefore has to sit at the mean at both corners, not only at one.
Cell delay on this tree grows by about 1.8 times from FF to SS while wire
delay hardly changes, so a branch with more wire or fewer cells than the
average would drift away from the mean from one corner to the other.

The two skid entries of the sequencer link (``u_west_link.entry[0]`` and
``entry[1]``, 128 flops each) have a clock gate each, fed from the
``clk_core`` tree five or six buffers below the root, with three or two
buffers after the gate. The reference registers sit behind the engine's band
gates, four buffers below the root with four after the gate. Every one of
these paths has nine cells, the gate included, and about 40 ps of wire.
The arrivals below were timed on flow run 26 with the sign-off libraries and
the extracted parasitics, one corner a session, midway between early and late
arrival.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - registers
     - SS, ps
     - FF, ps
   * - ``clk_core`` mean, and its reference register
     - 298.0
     - 181.3
   * - ``entry[0]`` (128)
     - 295.4 (291.8 to 300.1)
     - 181.3 (178.5 to 184.4)
   * - ``entry[1]`` (128)
     - 299.3 (290.0 to 303.5)
     - 183.2 (175.9 to 186.6)
   * - link control (``seq_ready``, pointers, valid flags)
     - 294.8 (288.4 to 297.4)
     - 179.5 (175.5 to 181.5)
   * - ``clk_dac`` mean, and its reference register
     - 248.9
     - 150.5
   * - DAC output registers (258)
     - 248.7 (245.5 to 255.8)
     - 150.6 (146.8 to 155.7)
   * - ``dac_credit`` register
     - 249.8
     - 149.2

Without derates, the late arrival at the reference is 260 ps of cells and
46 ps of wire at SS, and 145 and 40 ps at FF. At ``entry[1].data[106]`` it is
255 and 44 ps at SS, and 139 and 43 ps at FF. The entries are on the mean at
both corners, within their own spread of about 13 ps, and so are the DAC
registers. A branch of their own would not move them closer.

The margin of the sequencer inputs goes elsewhere. A port path launches from
an input delay that counts from the reference pin, so the timer gives no
reconvergence credit for the tree buffers that the reference and the entry
share. Setup at SS then compares the reference's late arrival with the
entry's early one, and hold at FF the reverse. With the 5% derates this early
and late spread is about 47 ps at the reference at SS and 26 ps at FF, and
17 ps of it at SS remain without derates, from the early and late delay
calculation. That
is what the run record "Layout 3" (section "Port paths of the sequencer
link") reads as an entry 42 ps before the reference at SS and 28.7 ps after
it at FF. On ``seq_data[106]`` into ``entry[1]``, setup at SS is +6.2 ps with
the derates and +42.2 ps without.

Hold at FF needs up to 45 ps of delay on these inputs, which the repair
builds from hold buffers, 681 of them on the 129 inputs of run 26. A hold
buffer is about twice as slow at SS as at FF, so every picosecond of hold at
FF costs two of setup at SS. The chains are built mostly of ``BUFx4`` at about
14 ps each at FF, and the chain before the fork to the two entries is sized for
the flop that needs the most. They leave 11 to 27 ps of hold at FF against
the 10 ps repair margin (median 19.6 ps), and the inputs with the least setup
at SS are those with the most hold to spare: ``seq_data[106]`` has +6.2 ps of
setup and +25.3 and +27.9 ps of hold on its two flops.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - ports, flow run 26
     - setup at SS, worst (median), ps
     - hold at FF, worst (median), ps
   * - ``seq_data``, ``seq_valid``
     - +6.2 (+15.7)
     - +11.3 (+20.7)
   * - ``seq_ready``
     - +70.3
     - +24.1
   * - ``dac_credit``
     - +336.5
     - +32.9
   * - ``dac_data``, ``dac_valid``, ``dac_block``
     - +193.7 (+310.1)
     - +41.8 (+80.2)

The setup margin of the sequencer inputs is therefore set by the size of the
hold chains, not by the tree. Taking out the hold buffers that FF hold can
spare (78), and making 418 others faster, with about 10 ps of hold left
(9.2 ps at the worst), was tried as an estimate on run 26 without routing
again. It raised the median setup at SS from +15.7 to +31.6 ps, but the
worst only to +9.1 ps, because the shared part of a chain has to serve the
entry flop with less hold. The
DAC ports have more than 190 ps of setup and 30 ps of hold to spare and
need no change.

Hold chains of the sequencer inputs
-----------------------------------

A stage between the clock ECO and the final report (``make port-hold``,
``flow/port_hold.tcl``) trims these chains on the routed and extracted
layout, timed at both corners. Every register input of ``seq_data`` and
``seq_valid`` takes its data from the earliest net of its chain (the port
net or the output of a hold buffer) where hold at FF still meets the
margin, so the two entry flops of a port get a tap each. Buffers left
without loads are removed. The last buffer before each flop is then tried
as ``BUFx2``, ``BUFx3`` and ``BUFx4``, and a size stays only where setup at
SS gets better and hold at FF stays at the margin on every flop of the port.
The changed cells are legalised with the rest locked, their nets routed
again, and the layout extracted again. A flop that ends short of the margin
gets hold buffers back from the repair. The stage stops with an error if a
sequencer input ends under the margin or the worst slack of any other path
group gets worse.

The hold margin is 6 ps at FF, on top of the 8 ps hold uncertainty. 5 ps of
it covers the difference between the flow's extraction and sign-off's,
which was 1.4 ps on the sequencer setup and 0.2 ps on the worst hold of run
26, as in the clock ECO's own hold repair. The other 1 ps covers the
reference register. The flow's constraints keep the one chosen at the tree
stage, while sign-off takes the register nearest the mean on the routed
layout at each corner. On this layout that reads every sequencer input
0.5 ps later at FF in the flow than in sign-off. With a 5 ps margin (port
hold run 1) the port timing showed 4.9 ps of hold on ``seq_data[113]``.

Port hold run 1 rebuilt the clock ECO on run 26's routed layout, with the
same figures as before, and port hold run 2 ran the new stage and the final
report after it. The stage moved 211 flops to earlier taps, removed
131 buffers (80 of them hold buffers) and resized 118. The figures below
come from the port timing on the final database with the flow's extraction
and sign-off's constraints, one corner a session.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - sequencer inputs
     - flow run 26
     - port hold run 2
   * - setup at SS, worst
     - +6.2 ps (``seq_data[106]``)
     - +7.6 ps (``seq_valid``)
   * - setup at SS, worst of ``seq_data``
     - +6.2 ps
     - +25.0 ps (``seq_data[3]``)
   * - setup at SS, median of the 260 flops
     - +15.7 ps
     - +40.5 ps
   * - hold at FF, worst (median)
     - +11.3 ps (+20.7 ps)
     - +5.5 ps (+9.8 ps)
   * - hold buffers on the inputs
     - 681
     - 601

Every ``seq_data`` input now has more than 20 ps of setup at SS.
``seq_valid`` does not, and this stage cannot give it more. Its path runs
through the link's control logic (``NAND2x2``, then an ``AOI21xp5`` with a
49 ps output slew at SS) into ``entry_valid[0]``, and its two hold buffers
(``BUFx2``, about 10 ps each at FF and 20 ps at SS) sit after that gate,
outside the port's buffer tree. It keeps 11.2 ps of hold at FF, so taking
one off would leave about 1 ps, under the margin, and ``BUFx2`` is already
the smallest size that may be used. The rest of the design keeps its
figures: hold buffers are 6.17 % of the cell area (6.20 % on run 26), and
the route check, clock and area targets and equivalence pass.
