Buffers, links and settings
===========================

This part of the specification covers everything around the engine: the
buffer sets and their roles, the memory schedule, the fill from the sequencer
link, the drain through the output FIFO to the DAC link, the register block
and the delivery of settings to the core, and the resets. Figures that depend
on the engine are given for ``ENGINE_LATENCY`` = 14, the value in the package
``cfr_pkg``. The package ``cfr_buffer_pkg`` derives the schedule from that
constant, so a change of the engine moves the slots and the latencies with it.

Buffer sets
-----------

Each band has four sets, and each set is two ``fakeram_256x64`` macros behind
``cfr_sram_sp``. Word *w* of a set holds positions 4w to 4w+3 of the block.
Half 0 holds positions 4w and 4w+1 and half 1 holds 4w+2 and 4w+3, with the
earlier sample in bits 31..0 and each sample Q above I. The macros are found
by path, for example ``u_buffers.band[2].set[1].half[0].u_sram.u_macro``.

The read data of every macro goes straight into a 64-bit register beside the
macro, clocked only in the cycle after a read. The ports of a band's eight
macros are driven from one request register per half (address, write data,
write enable and one enable per set), because in any cycle at most one role
uses a half of a band.

Set roles
---------

The four sets of a band always have the same role in every band, so one
controller (``cfr_set_control``) keeps a state per set. A core reset makes
every set empty.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - state
     - meaning
   * - empty
     - holds nothing that is needed
   * - filling
     - the fill writes the block arriving from the sequencer into it
   * - full
     - every band has written the block's last word, and the block waits for
       the engine
   * - working A
     - the filled set of the block in the engine; read by passes 1 and 3,
       written by pass 2
   * - working B
     - the partner set; written by passes 1 and 3, read by pass 2
   * - result
     - the last write of pass 3 has landed, and the block waits for the drain
   * - draining
     - the drain reads it into the output FIFO

Each role changes on its own event, and at most one event falls on a set in a
cycle.

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - change
     - event
     - condition
   * - empty to filling
     - fill claim
     - the fill holds no set, and an empty set is free for it (see below)
   * - filling to full
     - fill complete
     - every band has written word 255 of half 1 (band done flags)
   * - full to working A
     - block start
     - at a block seam, the oldest full set, if an empty set exists
   * - empty to working B
     - block start
     - the lowest empty set, in the same cycle
   * - working A to empty
     - reads done
     - the request of the last read of pass 3
   * - working B to result
     - landed
     - the end of the slot of the last write of pass 3
   * - result to draining
     - drain start
     - the oldest result, when no set is draining and the FIFO's write side is
       out of reset
   * - draining to empty
     - drain done
     - the request of the last drain read, or a reset of the FIFO's write side
       once the block's word 0 has left the FIFO (see Resets)

Full sets and results are kept in block order by two small queues
(``u_full_order`` and ``u_result_order``), so blocks start and drain in the
order in which they were filled. Only a result is ever drained, and a finished
block drains whether or not a later block has arrived.

Priority between the fill and the engine. The fill claims its next set only
once its current set is marked full. When a full set exists and the engine has
no working pair, one empty or newly released set is kept for the engine as B,
and the fill may claim only if a second empty set exists. The fill takes the
highest empty set and B the lowest, so the two never collide in one cycle.
Without this rule the fill could take every free set while the DAC stalls and
leave the engine without a B for good.

For example, with the DAC stalled, S0 draining, S1 a result, S2 and S3 empty
and the engine idle, the fill claims S2 (two sets are empty and nothing is
full). It cannot claim S3 before S2 is marked full, and once S2 is full, S3 is
kept for B. The block starts with S2 as A and S3 as B, and the fill waits
until S0 has drained. With the DAC still stalled the block ends up with S0
draining, S1 and S3 results and the next block full in S2, the engine idle and
``seq_ready`` low. As soon as S0 empties it becomes B of the waiting block.

Back-pressure reaches the sequencer only through the fill. ``seq_ready`` falls
once the two skid entries are full while the fill holds no set. That happens
when no set can be claimed, and for up to nine ``clk_core`` cycles at every
block boundary while the last word is written in every band.

Memory schedule
---------------

Every access of a macro falls in a fixed slot of a four-cycle frame, and each
role has a slot of its own. The frame counter starts at 0 with the core reset.
Half 1 of every set runs two cycles after half 0, so that the later two
samples of a word wait less on both the read and the write side.

.. list-table:: Slots (frame phase of the macro access, ``ENGINE_LATENCY`` = 14)
   :header-rows: 1
   :widths: 40 30 30

   * - role
     - half 0
     - half 1
   * - engine read
     - 0
     - 2
   * - engine write
     - 3
     - 1
   * - fill write
     - 1
     - 3
   * - drain read
     - 2
     - 0

The engine read slot is fixed at phase 0. The engine write slot follows from
the pipeline, at (5 + ``ENGINE_LATENCY``) mod 4, and the fill and drain take
the other two phases, the fill the earlier one. Should the write slot fall on
the read slot, the engine results pass one more register first and the write
slot becomes phase 1. With 14 cycles the write slot is phase 3, so the fill
writes at phase 1 and the drain reads at phase 2.

A set can change role at any cycle. At a seam the same macro may be read for
one pass and written for the previous one in alternate cycles, but never twice
in one cycle. The table below shows the pass seam from pass 1 to pass 2,
counted from the first read slot of the block (cycle 0). The numbers in
brackets are passes.

.. list-table:: Pass seam
   :header-rows: 1
   :widths: 10 10 20 20 20 20

   * - cycle
     - phase
     - A half 0
     - A half 1
     - B half 0
     - B half 1
   * - 1020
     - 0
     - read 255 (1)
     -
     -
     -
   * - 1021
     - 1
     -
     -
     -
     - write 250 (1)
   * - 1022
     - 2
     -
     - read 255 (1)
     -
     -
   * - 1023
     - 3
     -
     -
     - write 251 (1)
     -
   * - 1024
     - 0
     -
     -
     - read 0 (2)
     -
   * - 1025
     - 1
     -
     -
     -
     - write 251 (1)
   * - 1026
     - 2
     -
     -
     -
     - read 0 (2)
   * - 1027
     - 3
     -
     -
     - write 252 (1)
     -
   * - ...
     -
     -
     -
     -
     -
   * - 1036
     - 0
     -
     -
     - read 3 (2)
     -
   * - 1037
     - 1
     -
     -
     -
     - write 254 (1)
   * - 1038
     - 2
     -
     -
     -
     - read 3 (2)
   * - 1039
     - 3
     -
     -
     - write 255 (1)
     -
   * - 1040
     - 0
     -
     -
     - read 4 (2)
     -
   * - 1041
     - 1
     -
     -
     -
     - write 255 (1)
   * - 1042
     - 2
     -
     -
     -
     - read 4 (2)
   * - 1043
     - 3
     - write 0 (2)
     -
     -
     -
   * - 1044
     - 0
     -
     -
     - read 5 (2)
     -
   * - 1045
     - 1
     -
     - write 0 (2)
     -
     -

At the block seam from block N (sets A and B) to block N+1, A is released by
the request of its last read in cycle 3069 and is empty when the block start
is decided in cycle 3070. It becomes B of block N+1, whose A is the full set C.
The old B still takes the last writes of pass 3 and is then drained.

.. list-table:: Block seam, back to back
   :header-rows: 1
   :widths: 8 8 14 14 14 14 14 14

   * - cycle
     - phase
     - A half 0
     - A half 1
     - B half 0
     - B half 1
     - C half 0
     - C half 1
   * - 3068
     - 0
     - read 255 (3)
     -
     -
     -
     -
     -
   * - 3069
     - 1
     -
     -
     -
     - write 250 (3)
     -
     -
   * - 3070
     - 2
     -
     - read 255 (3)
     -
     -
     -
     -
   * - 3071
     - 3
     -
     -
     - write 251 (3)
     -
     -
     -
   * - 3072
     - 0
     -
     -
     -
     -
     - read 0 (1)
     -
   * - 3073
     - 1
     -
     -
     -
     - write 251 (3)
     -
     -
   * - 3074
     - 2
     -
     -
     -
     -
     -
     - read 0 (1)
   * - ...
     -
     -
     -
     -
     -
     -
     -
   * - 3087
     - 3
     -
     -
     - write 255 (3)
     -
     -
     -
   * - 3088
     - 0
     -
     -
     -
     -
     - read 4 (1)
     -
   * - 3089
     - 1
     -
     -
     -
     - write 255 (3)
     -
     -
   * - 3090
     - 2
     -
     -
     -
     -
     -
     - read 4 (1)
   * - 3091
     - 3
     - write 0 (1)
     -
     -
     -
     -
     -
   * - 3092
     - 0
     -
     -
     -
     -
     - read 5 (1)
     -
   * - 3093
     - 1
     -
     - write 0 (1)
     -
     -
     -
     -
   * - 3094
     - 2
     -
     -
     - drain 0
     -
     -
     - read 5 (1)
   * - 3095
     - 3
     - write 1 (1)
     -
     -
     -
     -
     -
   * - 3096
     - 0
     -
     -
     -
     - drain 0
     - read 6 (1)
     -

B lands in cycle 3089 and is a result from cycle 3090. The drain starts in the
same cycle and reads word 0 of B in its next slots, 3094 (half 0) and 3096
(half 1). The fill writes whichever set it holds in its own slots, which no
other role uses.

Read-to-write latency
---------------------

A pass must bring every position from its read to its write-back within 28
cycles. The position read at input address *q* is written at output address
q+4 of the target set, because a pass lags its input by four positions. Every
position has the same latency, because a pair waits in the read register on
the way in as long as its partner waits on the way out, and half 1 runs two
cycles after half 0.

.. list-table:: Latency of one position (clk_core cycles)
   :header-rows: 1
   :widths: 60 20 20

   * - stage
     - first of a pair
     - second of a pair
   * - read slot to the register beside the macro
     - 2
     - 2
   * - wait in the read register
     - 0
     - 1
   * - unpack into the engine input register
     - 1
     - 1
   * - engine (``ENGINE_LATENCY``)
     - 14
     - 14
   * - wait for the other sample of the pair
     - 1
     - 0
   * - write slot
     - 1
     - 1
   * - read to write of the same address
     - 19
     - 19
   * - lag of the pass (4 positions, one word)
     - 4
     - 4
   * - read to write of the position
     - 23
     - 23

In general the figure is ``ENGINE_LATENCY`` + 9, plus one when the engine
results need the extra register (``POSITION_LATENCY`` in ``cfr_buffer_pkg``).
The extra register is needed whenever (5 + ``ENGINE_LATENCY``) mod 4 is 0. At
19 cycles it would make 29, so the engine may take up to 18 cycles, which give
27. The assertion ``position_latency`` in ``cfr_engine_control`` checks every
position of words 1 to 255 against this figure in every run, and that the
figure is at most 28. The first word of each pass carries positions of the
previous block, which come from the engine's history.

Fill
----

The west link ends in a two-entry skid buffer (``cfr_west_link``), so that
``seq_ready`` comes from a register (``ready``) and ``seq_valid`` passes a
single gate before it. The register is high when the settings have arrived
and the buffer will have a free entry in the next cycle. ``seq_ready`` is
that register ANDed with the output of a reset synchroniser of its own
(``u_ready_reset``), which falls asynchronously with ``rst_core_n`` and
reaches only that gate, so the port falls with the reset without waiting for
a clock edge. The synchroniser is a separate one so that the path from
``rst_core_n`` to the port stays short and does not pass through the large
tree of the core's reset.

The fill (``cfr_fill``) takes one sample set per cycle from the skid buffer
while it holds a set, and counts the positions of the block. Bands 0 and 1
receive their samples one register later in their own channel, and bands 2
and 3 two registers later, through the centre channel. Each band packs its
samples into pairs, and a pair waits in a hold register of its half for the
next fill slot. A pair is complete at most every four cycles and the slot
comes every four cycles, so one hold register per half is enough. Each band
reports the write of word 255 of half 1, and the set is marked full when all
four bands have reported.

Drain, output FIFO and DAC link
-------------------------------

The drain (``cfr_drain_control``) reads one word of the result set per frame.
All four bands' half-0 macros are read in one drain slot and give one 256-bit
FIFO word with positions 4w and 4w+1, and half 1 gives the word of 4w+2 and
4w+3 two cycles later. Band *b* at position 2k+t lies on bits
32(4t+b)+31..32(4t+b). The word passes a register in the band's channel and a
register that forms the whole word, and is written into the FIFO five cycles
after its read request. Word 0 of a block carries the block marker.

A drain read is issued only when the FIFO has a free place for its word,
counting the words still in the pipeline against the read pointer that has
come back from ``clk_dac``. The drain therefore stalls when the FIFO is full.
It moves at most 0.75 words per ns, while the DAC link can take one.

The output FIFO (``cfr_output_fifo``) holds eight words of 257 bits. Its
storage is written on ``clk_core`` and read on ``clk_dac`` through a mux
selected by the read pointer, and the four-bit pointers cross in Gray code.
The DAC side (``cfr_dac_link``) sends a word in every cycle in which the FIFO
is not empty and a credit is held. The credit count starts at 16 after
``rst_dac_n``, falls by one for every word sent and rises by one for every
cycle with ``dac_credit`` high. ``dac_data``, ``dac_valid`` and ``dac_block``
leave registers.

Block latency
-------------

The latency is fixed from the acceptance of a block's last sample set to its
first word on the DAC link, when the engine is idle, the previous block has
been sent, the FIFO is empty and the receiver returns credits. The block
starts at a frame boundary, and the last fill write of the far bands waits for
its slot, so the block starts 8 to 11 cycles after the acceptance, depending
on where in the frame the last sample set came. The FIFO makes up the
difference. The set control works out the missing cycles from the frame phase
of the last pop and the FIFO shows its write pointer to ``clk_dac`` that many
cycles later, for this block only. A block that waits past its first start
edge, for the engine or for a free set, is not held.

.. list-table:: Events after the acceptance edge E (clk_core cycles)
   :header-rows: 1
   :widths: 60 40

   * - event
     - cycle in which it happens
   * - last sample set leaves the skid buffer
     - E + 1
   * - block start (d = 0 to 3 cycles of frame alignment)
     - E + 8 + d
   * - first read slot
     - E + 10 + d
   * - slot of the last write of pass 3
     - E + 3099 + d
   * - drain start
     - E + 3100 + d
   * - first drain read slot
     - E + 3104 + d
   * - first FIFO write
     - E + 3108 + d
   * - write pointer shown to ``clk_dac`` (held 3 - d cycles)
     - E + 3113

The write pointer changes at the ``clk_core`` edge 3112 cycles after E, which
is 2072.6 ns with the 666 ps clock of the benches. With the present slots this
is 3098 + ``ENGINE_LATENCY`` cycles. The slots move with the engine latency,
and with them the frame alignment of the block start and the drain's wait for
its first slot, so another engine latency needs this table worked out again.
The pointer passes a two-flop synchroniser, after which the word is taken into
the output register, so ``dac_valid`` and ``dac_block`` rise two to three
``clk_dac`` cycles later.

.. list-table:: Fixed block latency
   :header-rows: 1
   :widths: 60 40

   * - from the acceptance edge to
     - time
   * - the write pointer update
     - 3112 clk_core cycles, 2072.6 ns
   * - ``dac_block`` high on the port
     - 2074.6 ns to 2075.6 ns
   * - the ``clk_dac`` edge that takes word 0
     - 2075.6 ns to 2076.6 ns

The spread of one ``clk_dac`` cycle is the crossing jitter. The unit run
``gap`` measured 2075.8 ns to 2076.4 ns for the edge that takes word 0,
depending on the seed, over six blocks accepted at random points of the frame.
Blocks that arrive back to back are drained every 3072 cycles. The figures of
the top-level bench are in "Specification of cerredo-cfr", section "Latency".

Settings path
-------------

Settings exist in several copies, each changed by one event only.

.. list-table::
   :header-rows: 1
   :widths: 20 14 66

   * - copy
     - clock
     - changed by
   * - pending
     - clk_reg
     - writes to THRESHOLD1 to 3 and GAIN
   * - committed
     - clk_reg
     - a write to COMMIT, which copies the pending copy
   * - held
     - clk_reg
     - the start of a delivery; it has no reset
   * - delivered
     - clk_core
     - the capture of a delivery
   * - block
     - clk_core
     - a block start, from the delivered copy
   * - engine input
     - clk_core
     - the first sample of each pass, from the block copy

A delivery is a four-phase handshake. The register side loads the held copy
and raises the request in the same ``clk_reg`` cycle. The core synchronises
the request, captures the held copy in the first cycle in which it sees the
request high and its own acknowledge low, and raises the acknowledge. The
register side then drops the request and waits for the acknowledge to fall.
COMMIT_BUSY is high from the COMMIT until the acknowledge has fallen. A
STATUS read taken from the seventh ``clk_reg`` edge after the edge that takes
the COMMIT returns COMMIT_BUSY 0 (on silicon, or one edge later), when the
core is out of reset, the delivery that follows its reset has ended and no
other COMMIT waits. A COMMIT that arrives while a delivery is under way is
acknowledged only when that delivery has ended, unless the register side sees
the core in reset (below), and a delivery starts only while the synchronised
acknowledge is low.

The core uses the delivered copy from the next block start on, for all three
passes of that block. Each pass takes its threshold and the block's gain into
the engine with its first sample, so the samples of the previous block still
in the engine keep their own settings.

After a core reset the core holds the level ``needs_settings`` high from the
first edge of the reset until it has captured a delivery. The register side
sees the level within three ``clk_reg`` cycles, shows COMMIT_BUSY from then on
and delivers the committed copy, never the pending one. ``seq_ready`` stays
low until that copy has arrived, so no block can start without it. Note that a
STATUS read in the first three ``clk_reg`` cycles after the core reset is
asserted may still show COMMIT_BUSY low.

A core in reset never answers a delivery, so a COMMIT must not wait for one
then. The core therefore also holds the level ``in_reset``, 1 from the first
``clk_core`` edge of the reset to the first edge after its release, which
the register side synchronises (``u_registers.u_core_reset_sync``). While
that shows the core in reset, a COMMIT is taken at once even if a delivery
is under way. It updates the committed copy as usual, and if a delivery is
under way it sets ``copy_owed``, which starts a second delivery, of the
committed copy, as soon as that one has ended. COMMIT_BUSY is the OR of a
delivery under way, the synchronised ``needs_settings`` and ``copy_owed``.
The outcome at the ports is given under "Resets" in the interface
specification.

Status
------

BLOCKS counts block starts on ``clk_core`` since the core reset and crosses to
``clk_reg`` as a 16-bit Gray code, one cycle after the start. ENGINE_BUSY is
high from a block start until the last write of its pass 3 has landed, or while
the engine reports itself busy. Both cross as levels through two-flop
synchronisers, and the edges at which they change are given under "Status
timing" in the interface specification. In the first STATUS reads after
``rst_reg_n`` is released only COMMIT_BUSY reads 0, and ENGINE_BUSY and
BLOCKS read as at any other time (see "Resets" in the interface
specification).

Resets
------

Each domain has a ``cfr_reset_sync``, which asserts asynchronously and
releases two edges after the input. Its two flops are the only ones with an
asynchronous reset. Everything else resets synchronously, and the datapath
registers (samples, macro data, FIFO storage, the held copy) have no reset.
Both sides of the output FIFO take the AND of ``rst_core_n`` and
``rst_dac_n`` into their synchronisers (``u_fifo_write_reset`` on
``clk_core``, ``u_fifo_read_reset`` on ``clk_dac``), so that a reset of either
clock clears both pointers. Two more synchronisers take ``rst_core_n``
alone: ``u_ready_reset`` on ``clk_core``, whose output only gates
``seq_ready`` (see Fill), and ``u_dac_core_reset`` on ``clk_dac``, which
clears the DAC link's parity of blocks begun (see ``rst_dac_n`` alone).
``seq_ready`` therefore falls as soon as ``rst_core_n`` falls. The other
outputs leave registers, so each falls at the first edge of its clock after
the reset is asserted.

``rst_core_n`` alone
   Every set becomes empty, the fill, the engine and the drain stop, the frame
   restarts and the stream positions count again from 0. The output FIFO is
   cleared on both sides, so the words of the block being drained that have
   not yet been sent are lost. A word already in the output register at the
   first ``clk_dac`` edge of the reset is still sent, and its credit counts
   as usual. The credit count is not reset and counts the credits returned
   during the reset. The settings are delivered again as described above.

``rst_dac_n`` alone
   The credit count restarts at 16 and the FIFO is cleared on both sides, so
   the words in it are lost. On ``clk_core`` the drain sees the FIFO's write
   side in reset one cycle after the FIFO does (``drain_allowed``) and stops.
   A drain that starts in the very first ``clk_core`` cycle of the reset
   counts as begun. Whether the set being drained is lost depends on whether
   its word 0 has left the FIFO. The DAC link keeps a parity of the blocks
   whose word 0 has left the FIFO (``u_dac_link.sent_parity``), which a DAC
   reset keeps and only a core reset clears, through ``u_dac_core_reset``.
   The set control synchronises it (``u_set_control.u_sent_sync``) and
   compares it with its own parity of drains begun. While the drain is held
   off, the draining set is released, and its block lost, only once the two
   agree, which means that its word 0 has left the FIFO. Otherwise the set
   stays draining and, as soon as the drain is allowed again, drains again
   from word 0, with the block marker on word 0, before any later result.
   Words of the block before it that wait in the FIFO are lost with the FIFO.
   So exactly the block whose words were being sent is lost (see "Resets" in
   the interface specification). The engine, the fill and the settings go
   on, and a block that finishes meanwhile waits as a result. A credit is
   counted when the edge that samples it also sees ``rst_dac_n`` high, so a
   credit in the first cycle after the release counts.

``rst_reg_n`` alone
   The pending and committed copies return to their reset values, the
   delivery stops and the request falls. The held copy is not reset, so a
   core that captures during the reset still takes a whole copy. The
   delivery is then either complete or abandoned, and the core keeps the
   settings it has.

The minimum length of each reset is 8 cycles of its own clock, and the table
shows why that is enough.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - reset
     - what it must reach
     - margin
   * - ``rst_core_n``
     - every ``clk_core`` flop (one edge), and the FIFO's read side and
       ``u_dac_link.sent_parity`` on ``clk_dac`` (one edge)
     - 8 cycles are 5.3 ns, which hold at least five ``clk_dac`` edges. The
       settings need no minimum, because ``needs_settings`` stays high until
       a new delivery is captured.
   * - ``rst_dac_n``
     - every ``clk_dac`` flop but ``u_dac_link.sent_parity``, and the FIFO's
       write side and the drain on ``clk_core`` (one edge)
     - 8 ns hold twelve ``clk_core`` edges. The parity stops with the FIFO's
       read side and has crossed within three of them, long before the drain
       is allowed again.
   * - ``rst_reg_n``
     - every ``clk_reg`` flop, and the core's acknowledge, which must fall
       before the register side leaves reset
     - The request falls at the first ``clk_reg`` edge. The core drops its
       acknowledge within three ``clk_core`` cycles (2 ns), well inside
       80 ns. If it were still high when the synchroniser restarts at 0, a
       COMMIT in the first cycle after the release could start a delivery
       that the core never captures.

Clock crossings
---------------

.. list-table::
   :header-rows: 1
   :widths: 22 24 14 40

   * - signal
     - from
     - scheme
     - synchroniser or qualifier
   * - delivery request
     - ``u_registers.delivery_request`` (clk_reg)
     - synchroniser
     - ``u_settings.u_request_sync``
   * - delivered settings
     - ``u_registers.delivery_data`` (clk_reg)
     - qualified
     - captured into ``u_settings.delivered`` when
       ``u_settings.u_request_sync`` shows the request
   * - delivery acknowledge
     - ``u_settings.delivery_acknowledge`` (clk_core)
     - synchroniser
     - ``u_registers.u_acknowledge_sync``
   * - needs settings
     - ``u_settings.needs_settings`` (clk_core)
     - synchroniser
     - ``u_registers.u_needs_settings_sync``
   * - core in reset
     - ``u_settings.in_reset`` (clk_core)
     - synchroniser
     - ``u_registers.u_core_reset_sync``
   * - ENGINE_BUSY
     - ``u_set_control.engine_busy`` (clk_core)
     - synchroniser
     - ``u_registers.u_engine_busy_sync``
   * - BLOCKS, Gray
     - ``u_set_control.blocks_gray[15:0]`` (clk_core)
     - synchroniser
     - ``u_registers.blocks_sync[0..15].u_sync``
   * - FIFO write pointer, Gray
     - ``u_output_fifo.published_gray[3:0]`` (clk_core)
     - synchroniser
     - ``u_output_fifo.write_pointer_sync[0..3].u_sync``
   * - FIFO read pointer, Gray
     - ``u_output_fifo.read_gray[3:0]`` (clk_dac)
     - synchroniser
     - ``u_output_fifo.read_pointer_sync[0..3].u_sync``
   * - FIFO words
     - ``u_output_fifo.entry[0..7].data`` (clk_core)
     - qualified
     - read into ``u_dac_link.dac_data`` and ``dac_block`` through the mux on
       the read pointer, when ``u_output_fifo.write_pointer_sync`` shows the
       word
   * - parity of blocks begun on the link
     - ``u_dac_link.sent_parity`` (clk_dac)
     - synchroniser
     - ``u_set_control.u_sent_sync``
   * - ``rst_core_n``
     - port
     - reset
     - ``u_core_reset``, ``u_ready_reset``, ``u_fifo_write_reset``
       (clk_core), ``u_dac_core_reset``, ``u_fifo_read_reset`` (clk_dac)
   * - ``rst_dac_n``
     - port
     - reset
     - ``u_dac_reset``, ``u_fifo_read_reset`` (clk_dac),
       ``u_fifo_write_reset`` (clk_core)
   * - ``rst_reg_n``
     - port
     - reset
     - ``u_reg_reset``

Every synchroniser is a ``cfr_sync`` of two flops. The Gray pointers and
codes leave registers, and each moves by one step at a time, except BLOCKS at
a core reset. ``dac_credit`` is synchronous to ``clk_dac`` and the register
port to ``clk_reg``.

Clock gates
-----------

All clock gates are ``cfr_clock_gate`` instances directly on the root clock,
one level deep, with ``test_enable`` on ``scan_en``. There are 94, the five of
the engine included: 93 on ``clk_core``, one on ``clk_dac``
(``u_dac_link.u_data_gate``) and none on ``clk_reg``.

.. list-table::
   :header-rows: 1
   :widths: 55 10 35

   * - gate
     - count
     - enable
   * - ``u_buffers.band[b].set[s].half[h].u_read_gate``
     - 32
     - the macro was read in the previous cycle
   * - ``u_buffers.band[b].u_channel.port[h].u_address_gate``
     - 8
     - any request for the half
   * - ``u_buffers.band[b].u_channel.port[h].u_data_gate``
     - 8
     - a write request for the half
   * - ``u_buffers.band[b].u_channel.u_input_gate``, ``u_first_gate``,
       ``fill_half[h].u_hold_gate``
     - 16
     - a fill sample, the first of a pair, a complete pair
   * - ``u_buffers.band[b].u_channel.u_result_gate``
     - 4
     - the first engine result of a pair
   * - ``u_buffers.band[b].u_channel.u_engine_gate``
     - 4
     - a sample for the engine
   * - ``u_buffers.band[b].u_channel.u_drain_gate``, ``u_buffers.u_drain_output_gate``
     - 5
     - a drain word on its way
   * - ``u_west_link.entry[i].u_entry_gate``, ``u_fill.u_far_gate``
     - 3
     - ``seq_ready`` with the entry at the write pointer (the entry loads
       on every such cycle and keeps its word once ``seq_valid`` moves the
       pointer on), a sample set popped
   * - ``u_output_fifo.entry[i].u_entry_gate``
     - 8
     - a write into the entry
   * - ``u_dac_link.u_data_gate``
     - 1
     - a word sent, or the reset
   * - ``u_engine.band[b].u_channel.u_clock_gate``,
       ``u_engine.u_composite.u_clock_gate``
     - 5
     - a sample on the engine's inputs or in its stages

Checks in the RTL
-----------------

The RTL carries assertions that every simulation checks.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - assertion
     - rule
   * - ``one_request_per_cycle`` and the ``*_in_slot`` checks
     - no macro gets two requests in one cycle, and each role keeps to its
       slot
   * - ``write_matches_role``, ``read_matches_role``
     - a macro is written only in a filling or working set and read only in a
       working or draining set
   * - ``position_latency``
     - every position is written exactly ``POSITION_LATENCY`` cycles (23)
       after its read, and that is at most 28
   * - ``fill_pair_not_lost``, ``skid_never_overflows``
     - no fill data is overwritten before it is written
   * - ``ready_entry_free``
     - the skid entry at the write pointer is empty whenever ``seq_ready`` is
       high, so loading it on every such cycle loses nothing
   * - ``fifo_never_overfilled``, ``write_only_with_room``,
       ``read_only_when_filled``, ``credits_in_range``
     - the FIFO and the credit count stay within their bounds
   * - ``start_and_claim_differ``, ``start_takes_full_set``,
       ``drain_takes_result``, ``landed_on_b``
     - role changes start from the right state

Limits
------

The schedule is built for ``LANES`` = 8 only, with a frame of four cycles and
the engine taking one sample per band in every cycle of a pass. ``LANES`` = 4
would need a frame of eight cycles and an engine interface that takes a sample
every other cycle, and is not supported by this part of the RTL.
