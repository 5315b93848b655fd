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

Every output leaves a register. All ports are active high unless the name
ends in ``_n``.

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
     - scan chain inputs
   * - ``scan_out``
     - out
     - 50
     -
     - scan chain outputs; 0 in the RTL, stitched after placement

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

``seq_ready`` is low while the ``clk_core`` domain is in reset, and stays low
after the release until the settings have been loaded again from the register
side (see Resets). It also falls when no buffer set is free to fill, which
is the only back-pressure. At the sustained rate the block accepts one block
every 3072 cycles. It can take up to one sample set per cycle until its fill
buffer is full.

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
credit, and each cycle with ``dac_credit`` high returns one. The block never
sends with no credit. The receiver must be reset together with
``rst_dac_n``, so that it holds no word when the count restarts at 16.

A block is drained whether or not the next block has arrived. Its first word
leaves a fixed time after the block starts, within one ``clk_dac`` cycle of
crossing jitter, provided the previous block has been sent and the receiver
returns credits. The block starts when its last sample set has been accepted
and the engine is free. The fixed latency is given in the Specification of
cerredo-cfr, section "Latency".

Register port
-------------

A request is made by raising ``reg_req`` with ``reg_write``, ``reg_addr`` and
``reg_wdata`` set. The host holds all four until a rising edge of
``clk_reg`` at which ``reg_ack`` is high; the request completes at that edge.
``reg_ack`` is high for one cycle per request. The host may start the next
request in the cycle after the acknowledge, or keep ``reg_req`` high for it.
A read returns its data on ``reg_rdata`` in the cycle in which ``reg_ack`` is
high; at other times ``reg_rdata`` is 0. A write to a read-only or unused
address is acknowledged and changes nothing. A read of an unused address
returns 0.

An acknowledge normally comes in the cycle after the request is seen. A write
to COMMIT while an earlier commit is still being delivered is acknowledged
only when that delivery has ended, so commits are delivered in order and none
is lost.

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
     - 0x4346_0008
     - bits 31..16 0x4346, bits 7..0 the lane count (8)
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
     - RO
     - 0x0000_0000
     - bit 0 COMMIT_BUSY: a delivery to the core is in progress or waiting;
       bit 1 ENGINE_BUSY: a block is in the engine;
       bits 31..16 BLOCKS: blocks started since the last core reset, modulo
       65536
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

Settings
--------

Settings follow the data in three copies. Writes to THRESHOLD1 to 3 and
GAIN change only the pending copy. A write to COMMIT copies the whole pending
copy into the committed copy and delivers the committed copy to the core.
The core holds the delivered copy until the next block starts, and then uses
it for all three passes of that block and of every later block until another
copy is delivered. A block therefore always runs with one complete committed
set, and samples of the previous block still in the pipeline keep the
previous block's settings.

COMMIT_BUSY falls when the delivery has reached the core. The first block to
use the new settings is the first block that starts after that. When
ENGINE_BUSY reads 0 after COMMIT_BUSY has fallen, that block is the one with
index BLOCKS. Software that needs a given block to take the settings either
commits while the engine is idle and before that block's last sample set, or
commits in the middle of the preceding block.

Resets
------

Each domain has its own active-low reset. Assertion is asynchronous and
release is synchronised inside the block. Each reset must be held low for at
least 8 cycles of its own clock (``rst_core_n`` 8 cycles of ``clk_core``,
``rst_dac_n`` 8 of ``clk_dac``, ``rst_reg_n`` 8 of ``clk_reg``). The clocks
run during reset. Resets may be asserted in any combination and at any
time, including in the middle of a transfer on any link or of a delivery
between clocks. After the release of all three, from any state, the block
behaves as after power-up.

``rst_core_n`` alone
   Everything on ``clk_core`` returns to idle: the buffer sets are empty, the
   engine is idle, the filter history is empty and reads as zero, and stream
   positions count again from 0. Blocks in flight are lost. The output FIFO is
   cleared on both sides, so words of the block being drained that have not
   yet been sent are lost; a word is never sent twice or in part. The DAC
   credit count is kept, and credits returned during the reset are counted.
   After the release the register side delivers the committed copy again
   (COMMIT_BUSY reads 1 meanwhile), and ``seq_ready`` stays low until the
   delivery has arrived. The first block after the reset uses the committed
   copy, never a partly written pending one. The pending and committed copies
   are kept.

``rst_dac_n`` alone
   ``dac_valid`` is low during the reset. The credit count restarts at 16. The
   output FIFO is cleared on both sides, and the rest of the block that was
   being drained is dropped. The first word sent after the reset is word 0 of
   the next block to drain, with ``dac_block`` high. The engine, the fill and
   the settings are not affected, and no block other than the dropped one is
   lost.

``rst_reg_n`` alone
   ``reg_ack`` is low during the reset. The pending and committed copies
   return to their reset values. A delivery in progress when the reset is
   asserted either completes or is abandoned; the core keeps the settings it
   has. The core's settings are not changed by this reset.

No port accepts a transfer while the logic behind it is in reset: ``seq_ready``
is low while ``rst_core_n`` is low, ``dac_valid`` is low while ``rst_dac_n``
or ``rst_core_n`` is low, and ``reg_ack`` is low while ``rst_reg_n`` is low.
A request made in the first cycle after a release is served normally once the
port is live: a ``seq_valid`` is held until ``seq_ready`` rises, a register
request waits for its acknowledge, and a ``dac_credit`` in the first cycle
after the release of ``rst_dac_n`` counts.

Throughput and latency
----------------------

With the sequencer never stalling and the receiver returning credits without
delay, the block drains one block of 1024 positions every 3072 cycles of
``clk_core``. That is 8192 composite samples in 3072 x 0.666 ns, or
4004 MS/s.
