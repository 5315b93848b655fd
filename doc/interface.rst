Interface of cerredo-cfr
========================

cerredo-cfr is the crest-factor controller of one transmit channel. It takes
four complex sub-band streams from the waveform sequencer on ``clk_core``,
lowers the peaks of their real composite in three passes, and sends the
corrected sub-band samples to the DAC side on ``clk_dac``. Settings are
written through a request/acknowledge register port on ``clk_reg``. This
document gives everything that can be seen at the ports and registers. The
signal processing is defined bit for bit in the Specification of cerredo-cfr,
section "Signal processing", and the reference model
implements exactly that definition.

Ports
-----

Every output leaves a register, and ``seq_ready`` then passes one gate that
holds it low during a core reset (see Resets). All ports are active high
unless the name ends in ``_n``.

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 10 56

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk_core``
     - in
     - 1
     -
     - engine clock, 1.5 GHz (666 ps)
   * - ``clk_dac``
     - in
     - 1
     -
     - DAC link clock, 1.0 GHz, asynchronous to ``clk_core``
   * - ``clk_reg``
     - in
     - 1
     -
     - register port clock, 100 MHz, asynchronous to both
   * - ``rst_core_n``
     - in
     - 1
     - async
     - reset of the ``clk_core`` domain
   * - ``rst_dac_n``
     - in
     - 1
     - async
     - reset of the ``clk_dac`` domain
   * - ``rst_reg_n``
     - in
     - 1
     - async
     - reset of the ``clk_reg`` domain
   * - ``seq_data``
     - in
     - 128
     - ``clk_core``
     - one complex sample per band (band *b* on bits 32b+31..32b, Q above I)
   * - ``seq_valid``
     - in
     - 1
     - ``clk_core``
     - ``seq_data`` holds a sample set
   * - ``seq_ready``
     - out
     - 1
     - ``clk_core``
     - the block accepts a sample set
   * - ``dac_data``
     - out
     - 256
     - ``clk_dac``
     - two sample times of all four bands
   * - ``dac_valid``
     - out
     - 1
     - ``clk_dac``
     - ``dac_data`` holds a word
   * - ``dac_block``
     - out
     - 1
     - ``clk_dac``
     - the word is the first of a block
   * - ``dac_credit``
     - in
     - 1
     - ``clk_dac``
     - the receiver has freed one word place
   * - ``reg_req``
     - in
     - 1
     - ``clk_reg``
     - register request
   * - ``reg_write``
     - in
     - 1
     - ``clk_reg``
     - the request is a write
   * - ``reg_addr``
     - in
     - 5
     - ``clk_reg``
     - word address
   * - ``reg_wdata``
     - in
     - 32
     - ``clk_reg``
     - write data
   * - ``reg_ack``
     - out
     - 1
     - ``clk_reg``
     - the request completes in this cycle
   * - ``reg_rdata``
     - out
     - 32
     - ``clk_reg``
     - read data, valid while ``reg_ack`` is high on a read
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable; 0 in functional mode
   * - ``scan_in``
     - in
     - 50
     -
     - scan chain inputs; ignored while ``scan_en`` is 0
   * - ``scan_out``
     - out
     - 50
     -
     - scan chain outputs; 0 in the RTL, stitched after placement

The clocks may have any phase to one another. The rules in this document hold
for clock periods within 2 percent of the rated ones, and figures in ns are
for the rated clocks.

Samples are two's complement, 16 bits each for I and Q. A sample word of
32 bits carries I on bits 15..0 and Q on bits 31..16.

Sequencer link
--------------

A sample set moves on every rising edge of ``clk_core`` at which
``seq_valid`` and ``seq_ready`` are both high. ``seq_valid`` may rise at any
time and, once high, the sequencer holds it and ``seq_data`` until the
transfer happens. ``seq_ready`` may fall at any time.

The stream of accepted sample sets is cut into blocks of 1024. Block *n*
holds stream positions 1024n to 1024n+1023, counted from the first transfer
after ``rst_core_n`` is released. There is no marker on this link.

``seq_ready`` is low while ``rst_core_n`` is low, and stays low after the
release until the settings have been loaded again from the register side (see
Resets). It also falls once the two skid entries are full while the fill
holds no set, which is the only back-pressure. That happens while no
buffer set is free to fill and at every block seam (see Requests that meet).
At the sustained rate the block accepts one block every 3072 cycles. It can
take up to one sample set per cycle until its fill buffer is full.

Output stream and DAC link
--------------------------

The output stream is the corrected input stream delayed by 12 positions. The
output at stream position *q* is the corrected version of input position *q*,
and the first block drained after a core reset holds positions −12 to 1011.
Positions before 0 are the filters' response to a zero history, and the
reference model gives them. In general block *n* drains positions 1024n−12 to
1024n+1011.

The last 12 positions of a waveform stay in the filter history until the next
block pushes them out. A sequencer ends each waveform with one block of zero
samples to flush them.

A block is sent as 512 words. Word *k* of a block holds the block's positions
2k and 2k+1. Band *b* at position 2k+t is on bits 32(4t+b)+31 down to
32(4t+b), Q above I. ``dac_block`` is high on word 0 of every block and low on
the others.

A word moves on every rising edge of ``clk_dac`` at which ``dac_valid`` is
high; there is no ready. The receiver has 16 word places. After
``rst_dac_n`` is released the block holds 16 credits. Each word sent takes a
credit, and ``dac_credit`` high at a rising edge of ``clk_dac`` returns one.
A credit and a word in the same cycle both count. The block never sends with
no credit, and the receiver never returns more credits than the words it has
taken. The receiver must be reset together with ``rst_dac_n``, so that it
holds no word when the count restarts at 16.

A block is drained whether or not the next block has arrived. Its first word
leaves a fixed time after the block starts, within one ``clk_dac`` cycle of
crossing jitter, provided the previous block has been sent and the receiver
returns credits. The block starts when its last sample set has been accepted
and the engine is free (see Status timing). The fixed latency is given in the
Specification of cerredo-cfr, section "Latency".

Register port
-------------

A request is made by raising ``reg_req`` with ``reg_write``, ``reg_addr`` and
``reg_wdata`` set. The host holds all four until a rising edge of
``clk_reg`` at which ``reg_ack`` is high; the request completes at that edge.
The block takes a request at a rising edge at which ``reg_req`` is high and
``reg_ack`` is low, and ``reg_ack`` is high for the one cycle after it. The
host may start the next request in the cycle after the acknowledge, or keep
``reg_req`` high for it. A write takes effect at the edge that takes it, so
every later request sees it. A read returns its data on ``reg_rdata`` in the
cycle in which ``reg_ack`` is high; at other times ``reg_rdata`` is 0. A
write to a read-only or unused address is acknowledged and changes no
register. From release 1.4 on it sets WRITE_IGNORED in STATUS (see Ignored
writes). A read of an unused address returns 0.

A request is normally taken at the first edge at which the block sees it, so
it completes at the second rising edge of ``clk_reg`` after it was raised.
Outside a register reset, the only exception is a COMMIT that meets a
delivery still in progress while the register side sees the core out of
reset. It is taken only when that delivery has ended, so commits are
delivered in order and none is lost. While the register side sees the core
in reset, a COMMIT is taken at once (see Resets).

.. list-table::
   :header-rows: 1
   :widths: 8 16 8 16 52

   * - addr
     - name
     - access
     - reset value
     - fields
   * - 0x00
     - ID
     - RO
     - 0x4346_0408
     - bits 31..16 0x4346, bits 15..8 the revision (see Revisions), bits
       7..0 the lane count (8)
   * - 0x01
     - THRESHOLD1
     - RW
     - 0x0007_FFFF
     - bits 18..0 pending threshold of pass 1, as a composite magnitude
   * - 0x02
     - THRESHOLD2
     - RW
     - 0x0007_FFFF
     - bits 18..0 pending threshold of pass 2
   * - 0x03
     - THRESHOLD3
     - RW
     - 0x0007_FFFF
     - bits 18..0 pending threshold of pass 3
   * - 0x04
     - GAIN
     - RW
     - 0x0000_0080
     - bits 7..0 pending clip gain, unsigned with 7 fraction bits (0x80 is 1.0)
   * - 0x05
     - COMMIT
     - WO
     - 
     - any write copies the pending settings into the committed copy and
       delivers it to the core; reads 0
   * - 0x06
     - STATUS
     - RO, a read clears bit 2
     - 0x0000_0000 once the delivery that follows the resets has ended
     - bit 0 COMMIT_BUSY: a delivery to the core is in progress, or a copy
       waits to be delivered;
       bit 1 ENGINE_BUSY: a block is in the engine;
       bit 2 WRITE_IGNORED: a write was acknowledged at an address that holds
       no writable register since the last STATUS read, from release 1.4 on
       (reads 0 in releases 1.0 to 1.3.1);
       bits 31..16 BLOCKS: blocks started since the last core reset, modulo
       65536
   * - 0x07
     - CLIP_COUNT
     - RO
     - 0x0000_0000 after a core reset; kept through a register reset
     - bits 15..0 PEAKS1: peaks of pass 1, bits 31..16 PEAKS3: peaks of
       pass 3, both of the last block whose third pass has ended (see Clip
       counts); from release 1.2 on (reads 0 in releases 1.0 and 1.1)
   * - 0x09
     - COMMITTED1
     - RO
     - 0x0007_FFFF
     - committed threshold of pass 1
   * - 0x0A
     - COMMITTED2
     - RO
     - 0x0007_FFFF
     - committed threshold of pass 2
   * - 0x0B
     - COMMITTED3
     - RO
     - 0x0007_FFFF
     - committed threshold of pass 3
   * - 0x0C
     - COMMITTED_GAIN
     - RO
     - 0x0000_0080
     - committed clip gain

Unused bits read 0 and are ignored on write.

Revisions
~~~~~~~~~

The ID register's bits 15..8 tell software which release of the block it
talks to. From release 1.3 on, each revision bit is made by a tie cell of its
own with a cell of the other value beside it, so that a change of the metal
layers alone can set any revision.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - release
     - revision
     - ID reset value
   * - 1.0, 1.1
     - 0x00
     - 0x4346_0008
   * - 1.2
     - 0x01
     - 0x4346_0108
   * - 1.3, 1.3.1
     - 0x02
     - 0x4346_0208
   * - 1.4
     - 0x03
     - 0x4346_0308
   * - 1.5
     - 0x04
     - 0x4346_0408

Release 1.3.1 is release 1.3's layout, signed off with a testbench that
expects revision 0x02, so the two read the same ID. A later release that
changes the logic, by new RTL or by a change of the metal layers, takes the
next revision. Release 1.4 is such a change of the metal layers on release
1.3.1's layout, and bit 8 of its ID comes from the other tie cell of the
pair. Release 1.5 is a new layout whose RTL holds release 1.4's change and
the reset rules as given under Resets.

Settings
--------

Settings follow the data in three copies. Writes to THRESHOLD1 to 3 and
GAIN change only the pending copy. A write to COMMIT copies the whole pending
copy into the committed copy and delivers the committed copy to the core. The
committed registers show the new copy from the edge that takes the COMMIT
on, while the delivery may still be under way. The core holds the delivered
copy until the next block starts, and then uses it for all three passes of
that block and of every later block until another copy is delivered. A block
therefore always runs with one complete committed set, and samples of the
previous block still in the pipeline keep the previous block's settings.

COMMIT_BUSY is high from the edge that takes the COMMIT until the delivery of
its copy has reached the core and the handshake has ended. A STATUS read taken
from the seventh ``clk_reg`` edge after the edge that takes the COMMIT returns
COMMIT_BUSY 0, when the core is out of reset, the delivery that follows its
reset has ended and no other COMMIT waits. On silicon the 0 may show one edge
later (see Status timing). A block uses the copy that the core has received by
its start edge. Every block that starts after COMMIT_BUSY has been read low
uses the new settings, and a block that starts while COMMIT_BUSY is still high
may use either copy. When ENGINE_BUSY reads 0 in a STATUS read after
COMMIT_BUSY has been read low, the next block to start has index BLOCKS and
uses the new settings. Software that needs a given block to take the settings
either commits while the engine is idle and before that block's last sample
set, or commits in the middle of the preceding block.

Clip counts
-----------

CLIP_COUNT tells software how hard the block clips, so that it can set the
thresholds. It is present from release 1.2 on; in releases 1.0 and 1.1
address 0x07 was unused and read 0.

A peak is a composite sample *m* with peak[m] as the Specification of
cerredo-cfr, section "Signal processing", paragraph "Peaks", defines it,
whatever its clip error (a peak whose excess times the gain rounds to 0
counts too). A run of samples above the threshold may span several
``clk_core`` cycles or the seam between two blocks, and its peaks then count
once each, like any other.

Each pass decides the peaks of 8192 consecutive composite samples: the
samples of its 1024 composite cycles except the last sample of its last
cycle, whose decision waits for the next block's first cycle, and, in its
place, the last sample of the same pass of the block before (after a core
reset that sample lies in the zero history and is never a peak). That
carried sample is decided with the settings of its own block, as the
Specification's paragraph "Settings" gives, and counted in the next block.
PEAKS1 is the number of peaks that pass 1 of a block decides, and PEAKS3 the
number that pass 3 of the same block decides. Every sample of the stream is
so counted in exactly one block, except the last sample of a pass before a
core reset, which is never decided. Two neighbouring samples are never both peaks
(Specification of cerredo-cfr, section "Largest values"), so a pass counts at
most 4096 peaks, and the 16-bit fields never wrap.

Both fields always belong to one block. The counts of a block are taken in
the ``clk_core`` domain when its third pass ends, held there, and copied to
the register side as one 32-bit word behind a synchronised toggle. A read
therefore never returns a mix of two blocks' counts, or one field of a block
and 0 in the other, at any cycle of an update and at any reset of either
side.

Ignored writes
--------------

WRITE_IGNORED tells software that a write went to an address that holds no
writable register, such as a mistyped address or a write to a read-only
register. It is present from release 1.4 on. In releases 1.0 to 1.3.1 bit 2
of STATUS reads 0 and such a write leaves no trace.

The bit is set at the edge that takes a write at 0x00 or at any address from
0x06 to 0x1F, STATUS itself included. Writes to 0x01 to 0x05 never set it.
This holds for COMMIT too, whether it is taken at once or waits for a
delivery to end. A STATUS read returns the bit as it was before the edge that
takes the read, and clears it at that edge. The next STATUS read therefore
returns 0, unless an ignored write was taken between the two reads. A
request is either a read or a write, so a set and a clear never fall on the
same edge. Reads of other addresses leave the bit as it is.

For example, with a write to ID taken at edge 10, STATUS reads taken at edges
12 and 14 return WRITE_IGNORED 1 and then 0. Requests are taken at most every
second edge, so a write to 0x1F taken at edge 14 instead, between reads at
edges 12 and 16, would make the second read return 1 as well.

A register reset clears the bit, and it reads 0 from the first request taken
after the release until an ignored write is taken. Core and DAC resets leave
it as it is.

Status timing
-------------

ENGINE_BUSY and BLOCKS are levels of the ``clk_core`` domain, which the
register side samples on ``clk_reg`` through two-flop synchronisers. A STATUS
read taken at the rising edge R of ``clk_reg`` returns them as they were at
edge R−2, 20 ns earlier. BLOCKS crosses in Gray code, so a read returns either
the old or the new count and never a mix of the two. On silicon a level that
changes within the setup time of edge R−2 may show one edge later. The
testbench's clocks keep clear of that.

``clk_core`` edges are counted from the release of the core reset: edge 0 is the
first rising edge of ``clk_core`` at which ``rst_core_n`` is high. Blocks
start only at edges 4, 8, 12 and so on. A block whose last sample set is
accepted at edge E starts at the first of these edges that lies at or after
E+8, if the engine is free and a buffer set is free for its result by then.
Otherwise it starts at the first of these edges at which both hold. The engine
is free again 3072 edges after a start, so blocks that arrive back to back
start 3072 edges apart. With the block starting at edge S, the levels change
at these edges.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - edge
     - change
   * - S+1
     - ENGINE_BUSY rises, unless it is still high from the block before
   * - S+2
     - BLOCKS counts the block
   * - S+3088
     - the block's PEAKS1 and PEAKS3 are held in the ``clk_core`` domain
   * - S+3092
     - ENGINE_BUSY falls, unless the next block started before this edge.
       From this edge on the block's result may drain.

For example, with the edges numbered from 1 at the release (so that blocks
start at edges 5, 9, 13 and so on) and the last sample set accepted at edge
1483, the block starts at edge 1493 (the first start edge from 1491 on).
ENGINE_BUSY is high after edge 1494 and low again after edge 4585 if no block
follows. A STATUS read taken at edge R reads ENGINE_BUSY 1 if edge R−2 of
``clk_reg`` lies after ``clk_core`` edge 1494 and not after edge 4585. A read
whose edge R−2 lies between edges 1494 and 1495 shows ENGINE_BUSY 1 with the
old BLOCKS.

CLIP_COUNT has one register stage more on the register side. A read of
CLIP_COUNT taken at the rising edge R of ``clk_reg`` returns the counts held
in the ``clk_core`` domain at edge R−3, 30 ns earlier: the block's counts if
edge R−3 of ``clk_reg`` lies after ``clk_core`` edge S+3088, the counts
of the block before if edge R−3 lies before it. In the example above, a read
whose edge R−3 lies after ``clk_core`` edge 4581 shows the block's
counts, and a read whose edge R−3 lies before it the previous ones (0 if the
block is the first since the core reset). The counts are held four edges
before ENGINE_BUSY falls, so a CLIP_COUNT read made after a STATUS read that
shows ENGINE_BUSY 0 for the block returns that block's counts. The same limit
on silicon applies as for STATUS.

From release 1.4 on, the synchronisers of ENGINE_BUSY and BLOCKS have no
register reset, so every STATUS read, including the first after a register
reset, returns them as at edge R−2. In releases 1.0 to 1.3.1 the STATUS reads
at the third and fourth edges after a register reset are the exception, since
they read 0 in both fields whatever the core is doing.

Resets
------

Each domain has its own active-low reset. Assertion is asynchronous and
release is synchronised inside the block. Each reset must be held low for at
least 8 cycles of its own clock (``rst_core_n`` 8 cycles of ``clk_core``,
``rst_dac_n`` 8 of ``clk_dac``, ``rst_reg_n`` 8 of ``clk_reg``). The clocks
run during reset. Resets may be asserted in any combination and at any
time, including in the middle of a transfer on any link or of a delivery
between clocks, and released in any order. After the release of all three,
from any state, the block behaves as after power-up.

The table gives what each reset alone does. The text after it adds the
edges at which the ports change.

.. list-table::
   :header-rows: 1
   :widths: 19 27 27 27

   * - part
     - ``rst_core_n``
     - ``rst_dac_n``
     - ``rst_reg_n``
   * - sequencer link
     - ``seq_ready`` low; after the release it stays low until the
       committed copy has been delivered again
     - not affected
     - not affected
   * - buffer sets, engine, filter history
     - cleared: sets empty, engine idle, history zero, stream positions
       from 0 again; blocks in flight are lost
     - not affected; a block that finishes waits as a result
     - not affected
   * - output FIFO and drain
     - cleared on both sides; unsent words of the block being drained are
       lost
     - cleared on both sides; the words in the FIFO are lost, and the block
       being drained is lost only if its word 0 has left the FIFO (see
       below)
     - not affected
   * - DAC link
     - ``dac_valid`` low; credit count kept, credits returned during the
       reset counted
     - ``dac_valid`` low; credit count back to 16, credits returned during
       the reset ignored
     - not affected
   * - register port
     - not affected
     - not affected
     - ``reg_ack`` low; no request is taken
   * - pending and committed copies
     - kept
     - kept
     - back to their reset values
   * - core's settings
     - loaded again from the committed copy after the release
     - kept
     - kept; a delivery in progress completes or is abandoned
   * - STATUS
     - BLOCKS and ENGINE_BUSY read 0, COMMIT_BUSY 1 until the delivery of
       the last copy taken has ended after the release; WRITE_IGNORED kept
     - not affected
     - WRITE_IGNORED cleared; see below for the first reads after the
       release
   * - CLIP_COUNT
     - cleared at the first ``clk_core`` edge after the assertion: reads
       return 0 from the fourth rising edge of ``clk_reg`` after that edge,
       so at the latest from the fifth after the assertion, until the first
       block after the release has its counts held (edge S+3088, see Status
       timing)
     - not affected
     - kept: the counts are held on both sides through the reset, and the
       first request taken after the release returns the last block's counts

A word is never sent twice or in part. A DAC reset loses the words in the
output FIFO, and with them the rest of the block whose words were being sent.
The block being drained (read from its buffer set into the FIFO) is lost only
if its word 0 has already left the FIFO for the link, that is, if word 0 has
been sent or is the output register's word that moves at the first
``clk_dac`` edge of the reset. If none of its words has left the FIFO, the
block is drained again whole from word 0 after the reset, with ``dac_block``
high on word 0, before any later block. Only the block whose words were being
sent is therefore lost, and the first word sent after a DAC reset is word 0
of the first block none of whose words had been sent.

``seq_ready`` falls as soon as ``rst_core_n`` falls, without waiting for a
clock edge. It is low at every rising edge of ``clk_core`` at which
``rst_core_n`` is low, the first edge of the reset included, so no sample set
moves during a core reset. On silicon the path from the ``rst_core_n`` pin to
the ``seq_ready`` pin is held at sign-off to 231 ps at most, the resets'
666 ps inside the block less the 435 ps output budget of ``seq_ready``. The
other outputs leave registers, so each falls at the first rising edge of its
clock after the assertion and may still show its old value at that edge. A
word that moves at the first ``clk_dac`` edge of a DAC or core reset is a
whole word from the output register. An acknowledge at the first ``clk_reg``
edge of a register reset completes a request taken before it. From the second
edge on, ``dac_valid`` is low while ``rst_dac_n`` or ``rst_core_n`` is low,
and ``reg_ack`` is low while ``rst_reg_n`` is low, so no port accepts a
transfer while the logic behind it is in reset.

After a release the ports come back in this order. Register requests are
taken from the third rising edge of ``clk_reg`` at which ``rst_reg_n`` is
high, so a request waiting at the release completes at the fourth. From
release 1.4 on, a STATUS read taken at the third or fourth edge returns 0 in
COMMIT_BUSY and in WRITE_IGNORED, and ENGINE_BUSY and BLOCKS as at edge R−2,
like any other read. COMMIT_BUSY reads 0 there whatever the core is doing,
because its synchronisers belong to the delivery handshake, which restarts
with the register side. Later reads show the core's request for settings as
well. In releases 1.0 to 1.3.1 those two reads return 0 in ENGINE_BUSY,
BLOCKS and COMMIT_BUSY alike. Credits are
counted from the first rising edge of ``clk_dac`` at which ``rst_dac_n`` is
high. ``seq_ready`` rises only when ``rst_core_n`` and ``rst_reg_n`` have both
been released and the committed copy has reached the core, and words drain
only when ``rst_core_n`` and ``rst_dac_n`` have both been released. A request
made in the first cycle after a release is therefore served normally once the
port is live: a ``seq_valid`` is held until ``seq_ready`` rises, and a
register request waits for its acknowledge.

After a core reset the register side sees the core's request for settings
within three ``clk_reg`` cycles, so a STATUS read in that time may still show
COMMIT_BUSY low. The register side also sees the core in reset. The core
holds a level that is 1 from the first ``clk_core`` edge of the reset to the
first edge after its release, and the register side takes it through two
``clk_reg`` synchroniser stages, so it sees each change within three
``clk_reg`` edges. A level that spans no rising edge of ``clk_reg``, as can
happen after a core reset shorter than a ``clk_reg`` cycle, may not be seen
at all, and a COMMIT then meets a delivery to a core out of reset.

While the register side sees the core in reset, a COMMIT is taken at once like
any other request, even while the delivery that the core asked for waits for
the core. The committed registers show its copy from the edge that takes it.
If that delivery had not started, it carries the COMMIT's copy. If it had
started, it delivers the older copy once the core is released, and the
COMMIT's copy follows in a second delivery right after it. COMMIT_BUSY stays 1
until the delivery of the last copy taken has ended. Several COMMITs during
one core reset are each taken at once, and the last one's copy is the last to
be delivered. A COMMIT taken in the up to three ``clk_reg`` cycles after the
release in which the register side still sees the core in reset has its copy
follow in a second delivery, the same outcome as waiting for the first to end.
The copy of a COMMIT taken during a core reset reaches the core before the
first block after the release starts, because a block of 1024 sample sets
takes far longer to fill than the two deliveries. That block never uses an
older copy or a partly written pending one.

Requests that meet
------------------

The table gives the outcome wherever two requests can meet on one register,
copy, link or buffer, including the order in which they take effect. The
bench runs that check each are listed in the testbench's notes.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - meeting
     - outcome
   * - a write to THRESHOLD1 to 3 or GAIN while a delivery is under way
     - taken at once; it changes only the pending copy, and the delivery
       carries the copy taken at the COMMIT
   * - a read of a register in the request after a write to it
     - returns the written value, masked to its field
   * - a read of STATUS or of the committed registers right after a COMMIT
     - COMMIT_BUSY reads 1 and the committed registers show the new copy
   * - a COMMIT while a delivery is under way and the register side sees
       the core out of reset, including two COMMITs back to back
     - taken when that delivery has ended; each COMMIT copies the pending
       copy at the edge that takes it, and the copies reach the core in order
   * - a COMMIT while the core is in reset or has asked for the settings
       after its reset
     - taken at once while the register side sees the core in reset, and
       otherwise like any other COMMIT. Its copy is carried by the delivery
       that the core asked for if that had not started, and otherwise by a
       second delivery right after it (see Resets). The first block after
       the reset uses the copy that has arrived by its start, which for a
       block of 1024 sample sets is the COMMIT's.
   * - a delivery and a block start
     - the block uses the copy received by its start edge; one that starts
       while COMMIT_BUSY is high may have either copy, always a whole one
   * - a STATUS read while ENGINE_BUSY or BLOCKS changes
     - the value at edge R−2, old or new (see Status timing); ENGINE_BUSY
       rises one ``clk_core`` cycle before BLOCKS counts, so a read may show
       ENGINE_BUSY 1 with the old count, and never the new count with the
       level still low after a start. A core reset clears the count in one
       step, which may change several Gray bits at once, so a read whose
       edge R−2 meets that clear may show any count; the next read shows 0
   * - a register request during a register reset
     - not carried out during the reset. If ``reg_req`` is still high after
       the release, it is taken from the third edge at which ``rst_reg_n``
       is high.
   * - a CLIP_COUNT read while a block's counts are updated
     - both fields of the old block if edge R−3 lies before ``clk_core``
       edge S+3088, both of the new block if it lies after; never one
       field of each
   * - a CLIP_COUNT read during or right after a core reset
     - the last block's counts or 0 in both fields; 0 from the fourth
       ``clk_reg`` edge after the first ``clk_core`` edge of the reset on,
       until the first block after the release has its counts held
   * - a CLIP_COUNT read right after a register reset
     - the last block's counts, from the first request taken after the
       release; a block that ended during the reset shows as after any update
   * - a STATUS read right after a register reset
     - from release 1.4 on, ENGINE_BUSY and BLOCKS as at edge R−2 in every
       read, COMMIT_BUSY and WRITE_IGNORED 0 if taken at the third or fourth
       edge after the release, since the delivery handshake restarts with
       the register side; later reads show the core's request for settings
       too. In releases 1.0 to 1.3.1, 0 in all three fields at the third and
       fourth edge
   * - an ignored write and a STATUS read in neighbouring requests
     - the read returns WRITE_IGNORED 1 if the write was taken at an earlier
       edge, and clears it; a write ignored in the request right after that
       read sets it again for the next STATUS read
   * - a register reset while WRITE_IGNORED is set
     - cleared; the first STATUS read after the release returns 0 in bit 2
   * - a core or DAC reset while WRITE_IGNORED is set
     - kept until a STATUS read or a register reset
   * - ``seq_valid`` during a core reset
     - not accepted at any edge of the reset, the first included; a set
       still offered after the release is taken as position 0 once
       ``seq_ready`` rises
   * - ``dac_credit`` during a DAC reset
     - ignored; the count restarts at 16
   * - ``dac_credit`` during a core reset
     - counted
   * - ``dac_credit`` and a word in one ``clk_dac`` cycle
     - both counted
   * - a DAC reset while the output FIFO holds the end of one block and the
       start of the next
     - the rest of the first block is lost, and the second is sent whole
       from word 0 after the reset, followed by the blocks after it
   * - a sample set at the block seam while the last fill word is written
     - ``seq_ready`` is low for up to nine ``clk_core`` cycles and the set
       waits
   * - the three resets, released in any order
     - each port comes back as given under Resets; the block is live when the
       last is released

Throughput and latency
----------------------

With the sequencer never stalling and the receiver returning credits without
delay, the block drains one block of 1024 positions every 3072 cycles of
``clk_core``. That is 8192 composite samples in 3072 x 0.666 ns, or
4004 MS/s.
