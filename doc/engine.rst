Engine of cerredo-cfr
=====================

The engine runs one pass of one block at a time. It takes one sample of every
band per cycle from the working set, rebuilds eight composite samples from
them, finds the peaks of the composite against the pass's threshold, and
returns each band's share of the clip error, which the band subtracts from
its own input four positions back. The arithmetic is the one of the
specification (Specification of cerredo-cfr, section "Signal processing"),
bit for bit. Input index *i* of a pass leaves as output index *i* exactly
ENGINE_LATENCY = 14 cycles later, whatever the gaps between passes.

The engine has four band channels and a composite section. A band channel
sits in the band's own logic channel beside its buffer macros and holds the
interpolator, the decimator, the correction and the band's two 64x64 history
macros. The composite section sits in the centre channel and holds the band
sum, the magnitude, the peak detector with the carried run maximum, the clip
error and the composite side of the history. The channels send eight lane
values each to the centre, and the centre sends the same eight clip errors
back to every channel.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 20 8 10 62

   * - port
     - dir
     - width
     - function
   * - ``clk``
     - in
     - 1
     - ``clk_core``
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low, already synchronised
   * - ``test_enable``
     - in
     - 1
     - ``scan_en``, to the test pins of the clock gates
   * - ``in_valid``
     - in
     - 1
     - a sample set is on the inputs; high for 1024 consecutive cycles per pass
   * - ``in_first``
     - in
     - 1
     - the set is address 0 of a pass
   * - ``in_pass``
     - in
     - 2
     - 0, 1, 2 for passes 1 to 3, in that order
   * - ``in_threshold``
     - in
     - 19
     - threshold of this pass, constant within the pass
   * - ``in_gain``
     - in
     - 8
     - clip gain of this block, constant within the pass
   * - ``in_sample``
     - in
     - 4 x 32
     - band *b* on bits 32b+31..32b, Q above I
   * - ``out_valid``, ``out_first``, ``out_pass``
     - out
     - 1, 1, 2
     - ``in_valid``, ``in_first`` and ``in_pass`` of the same index, 14 cycles later
   * - ``out_sample``
     - out
     - 4 x 32
     - corrected position *i* - 4 of the pass's stream, from registers
   * - ``busy``
     - out
     - 1
     - a sample is in one of the fourteen stages

Pipeline
--------

Cycle 0 is the cycle in which a sample set is on the inputs. The table gives
the work of each cycle for that set; its result is registered at the end of
the cycle, and the corrected set is on the outputs in cycle 14.

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - cycle
     - band channel
     - composite section
   * - 0
     - input register and control word
     - settings table, at a pass's first set
   * - 1
     - delay line, seeded at a pass's first set; ring write at odd positions
     - T x g, two partial products
   * - 2
     - tap sums of all eight lanes, all but the last two rows of compressors
     - T x g
   * - 3
     - tap sums, last two rows, as sum and carry words above the fraction and
       the carry out of the 12 fraction bits
     -
   * - 4
     - lane values: add the two words and the fraction carry
     -
   * - 5
     -
     - bands 0 + 1 and bands 2 + 3, one pair on each side of the centre
   * - 6
     -
     - composite, magnitude and sign; settings of this set's pass
   * - 7
     -
     - lanes against the threshold and each other; a x g - T x g as sum and
       carry words
   * - 8
     -
     - runs, peak candidates and the run maximum at lane 7; clip error size,
       saturated; error entry of output *i* for the channels
   * - 9
     - error return register, one copy for I and one for Q
     - carried-maximum loop, signed clip errors and the peaks of this set
       (they go to entry *i* + 1)
   * - 10
     - decimator tap sums, all but the last two rows of compressors
     -
   * - 11
     - decimator tap sums, last two rows, as sum and carry words; original
       sample read
     -
   * - 12
     - carried sums and projection; original sample selected
     -
   * - 13
     - corrected sample, saturated
     -

The lane values reach the centre through two registers, the lane value in
the channel and the pair sum between two channels. The errors go back through
one, from the centre's entry register to the channel's error return register,
with nothing but wire between them. The longest distance, from the band 0 or
band 3 channel to the centre, is about 110 um of the 300 um core, which a
buffered wire covers in well under a cycle; the first placement will show
whether the pair sums can move into the centre.

One pass from buffer read to write-back then takes ``ENGINE_LATENCY`` + 9 =
23 cycles against the limit of 28, the stream lag G = 4 included. The other 5
cycles are the read, the unpacking, the wait for the other sample of a pair
and the write slot ("Buffers, links and settings", section "Read-to-write
latency").

Arithmetic
----------

Each interpolator lane sums up to 24 signed digits of its eight coefficients
times 16-bit samples. The shifted copies are reduced by rows of 3:2
compressors to a sum and a carry word; both are registered and added in the next
cycle, so that no stage holds more than one carry-propagate adder. The copies
get their sign bit inverted, which makes each one unsigned, and the offsets
that this and the minus digits leave go into one constant word. The same tree
makes the four tap sums of the decimator.

The largest interpolator lanes have 24 copies, which with the constant word
take seven rows of compressors (the decimator's tap sums take six or seven),
and seven rows of the kit's full adders do not fit in one cycle once placement
adds its wires. Every tree is therefore registered before its last two rows,
where four words remain, and finishes in the next cycle. The interpolator then
needs only the carry out of the 12 fraction bits, so it keeps the upper 17
bits of the sum and carry words and that one carry, and its lane adder is 17
bits wide. Each interpolator keeps two copies of its delay line and each
decimator two copies of its error return register, one for each half of the
trees, because a single register bit drove about 24 copies. In a first
synthesis with one carry-propagate adder per stage the engine took 80,400
cells; the carry-save words brought it to 71,500 under the same settings. A
bit-level Dadda form of the tree saved another 18% of an interpolator lane's
logic in a trial, but it made the simulator's build and run hundreds of times
slower, so the word-level rows were kept.

The decimator is transposed. An error cycle enters as its four tap sums *t0*
to *t3*, and three carried sums hold what the earlier cycles owe to the next
three outputs:

::

   u1 <= t1 + u2      u2 <= t2 + u3      u3 <= t3
   projection = t0 + u1 + history share

The correction then forms s - floor(projection / 1024) as one sum,
floor((1024 s + 1023 - projection) / 1024), and saturates it to 16 bits. The
original sample *s* is selected from the ring word and registered one cycle
earlier, beside the projection, so that the select on the macro's data stays
out of the correction's adder.

The clip error is the sign of the composite times min(floor((a - T) g / 2048),
2047). The stage forms a g - T g with T g from the settings, reduces the eight
partial products of a g and the word -T g to a sum and a carry word in one
stage, and the next stage adds and saturates them. The peak detector applies the sign in its
last stage, next to the peak decision.

.. list-table::
   :header-rows: 1
   :widths: 40 14 46

   * - value
     - bits
     - bound
   * - interpolator lane sum
     - 29
     - 220,528,640 at full scale
   * - lane value *y*
     - 19
     - 53,840
   * - composite before the clamp
     - 21
     - 215,360
   * - magnitude *a*
     - 19
     - 2^19 - 1
   * - clip error *e*
     - 12
     - 2047
   * - decimator sums, carried sums and history words
     - 27
     - 48,456,584 with every lane at 2047

Since the composite never reaches 2^19, the clamps of the specification never
act; they stay in the logic, where they cost a comparator per lane.

Peaks and the carried maximum
-----------------------------

The peak detector works on whole cycles of eight lanes in three stages. The
first compares every lane with the threshold and with every other lane (28
comparators). The second finds, for each lane, whether it exceeds every
earlier lane of its run within the cycle and is not smaller than the next
lane, whether its run reaches back to lane 0 (*open*), and the largest
magnitude of the run that ends at lane 7 (the tail maximum, 0 if lane 7 is
not above). The third holds the loop: a register with the run maximum *r*
carried from the previous cycle.

::

   r_next = (all lanes above and r > tail maximum) ? r : tail maximum
   peak   = candidate and (not open or a > r)

The loop is one 19-bit compare and one select, plus the seam select below.
Lane 7 needs lane 0 of the next cycle, which is then in the second stage. The
error entry that goes to the channels in a cycle is that of the set one stage
behind, completed with this comparison, so entry *i* carries the errors of
composite cycle *i* - 1, as the decimator wants them.

At a pass seam the old pass's maximum must not reach the new pass. The third
stage therefore takes, for the first set of a pass, the restored maximum of
that pass in place of *r*: the lane compares use it, and a second
compare-and-select, outside the loop, joins it with the cycle's tail maximum.
A registered seam flag then makes the loop select that result. For example,
pass 1 ends with a carried maximum of 30,000, pass 2 restores 20,000 from its
previous block, and lane 0 of pass 2's first cycle holds 25,000 above a
threshold of 20,000: lane 0 is compared with 20,000 alone and is clipped.

Lane 7 of a pass's last cycle cannot be decided until that pass's next block
starts. Its error, computed with its own block's threshold and gain as if it
were a peak, waits in the history; the first entry of the next block carries
it if the saved magnitude is not smaller than the new cycle's lane 0.

Seams and history
-----------------

Each pass restores the state that it left at the end of its previous block.
The history of pass *p* lives in three places, all indexed by the pass.

**History macro 0, the sample ring.** Every band writes its input samples in
pairs, 16 words per pass, which makes a ring of the pass's last 32 positions.
The ring is the correction's delay line: output *i* reads position *i* - 4,
one word for two outputs. Because a block is a whole number of rings, outputs
0 to 3 of a pass find the previous block's positions 1020 to 1023 in their
place, and the interpolator's seed (positions 1021 to 1023) is read from the
same words. The seed of the next pass is fetched at positions 512 and 514 of
the current one into a three-sample register; at those cycles no ring read
is due.

**History macro 1, the carried sums.** After the decimator has taken the
pass's last error cycle, its carried sums *u1*, *u2* and *u3* are the
previous block's shares in the projections of outputs 0, 1 and 2 of the next
block. They are written over three cycles after the last output (the state
registers hold *u1*, and two registers copy *u2* and *u3* before the next
pass overwrites them). The next block starts its decimator from empty
carried sums and adds the three words as the history share.

**Composite banks.** Three register banks, one per pass, keep the errors of
lanes 0 to 6 of the pass's last cycle, the pending lane-7 error and its
magnitude, and the run maximum after the last cycle (134 bits per pass).

.. list-table::
   :header-rows: 1
   :widths: 18 20 62

   * - store
     - address
     - word
   * - macro 0
     - 16p + (position >> 1) mod 16
     - bits 63..32 the odd position, 31..0 the even one, each Q above I
   * - macro 1
     - 16p + j, j = 0..2
     - *u(j+1)*: bits 26..0 I, bits 53..27 Q, bits 63..54 zero
   * - composite bank *p*
     -
     - lanes 0..6 errors (84), pending error (12), lane 7 magnitude (19), run maximum (19)

.. list-table::
   :header-rows: 1
   :widths: 36 10 54

   * - access
     - macro
     - when, counted from the cycle of the set on the inputs
   * - ring write, odd positions
     - 0
     - sampled at the end of cycle 1
   * - seed fetch, positions 512 and 514
     - 0
     - sampled at the end of cycle 2, seed loaded at the end of cycle 3
   * - ring read, even outputs
     - 0
     - sampled at the end of cycle 11, selected in cycle 12
   * - carried sums read, outputs 0 to 2
     - 1
     - sampled at the end of cycle 10, used in cycle 12
   * - carried sums write, after output 1023
     - 1
     - sampled at the ends of cycles 13, 14 and 15 of position 1023

Reads and writes of one macro may fall in one cycle, but never at one
address: in a pass the ring writes odd pairs while it reads even ones, and
the seed and the carried sums belong to another pass than the writes beside
them. An assertion on every macro checks it.

A history flag per pass is set when the pass's last position enters the
engine and cleared by reset. A pass whose flag is clear at its first set
reads zero for every history value: seed, ring words of outputs 0 to 3,
carried sums and bank. After a reset every stream therefore starts from the
zero history of the specification, whatever the macros and banks still hold.

Clock gates and resets
----------------------

Each band channel and the composite section have one clock gate, directly
on ``clk``, so that the five gates sit at one depth. Their enable is
``in_valid`` or ``busy``, and their test pin is ``test_enable``. The control
registers (valid, first, last, pass, history and fetch flags, the position
count, the macro read enables) run on the free clock and reset
synchronously; the datapath registers run on the gated clocks and have no
reset. The history macros are on the free clock, since their own enables keep
them idle. The last of the three carried-sum writes of a pass falls in the
cycle after ``busy`` falls, from registers that hold their value while the
gate is shut.

``rst_n`` loses every set in flight, and ``out_valid`` stays low until sets
enter again; each pass then starts from the zero history. No datapath
register needs a clock during or after reset to become valid,
because every seed, carried sum and bank value is masked by its history flag
and every pipeline register is overwritten before its valid bit rises.

Verification
------------

The unit bench drives the engine from the reference model's engine vectors
and compares every output set bit for bit, with its first and pass markers,
at exactly 14 cycles after its input. It also compares the eight composite
magnitudes of every cycle inside the engine, which catches interpolator
faults that happen not to create a peak. ``tests/unit/engine/run.sh`` builds
it and runs:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - run
     - what it covers
   * - ``engine``, ``workload``
     - the model's engine cases, back to back and with 1, 40 and random idle
       cycles before each pass
   * - ``seampeak``, ``fullscale``, ``commit``, ``stalls``, ``gap``
     - vectors made from the case's stream by the model: a peak in lane 7 at
       a pass's end, a restored maximum between a new peak and the old
       maximum, full-scale composites, settings that change every block
   * - reset runs
     - a reset in mid-pass, at a seam and after idle cycles, then the stream
       again from the start
   * - corrupted line
     - one wrong expected line must fail the bench
   * - four-state runs
     - no unset register or macro word reaches a valid output

The RTL assertions check the latency of every index, that the channels' own
pipelines agree with the output markers, and the macro rule above.

Size and timing
---------------

The synthesis of the whole block at the slow corner (SS, 0.63 V, 100 C, LVT and
SLVT, 666 ps with 20 ps of uncertainty) gives these figures for the engine.
They are estimates of the synthesis tool, with the macros' typical-only timing.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15

   * - unit (all bands)
     - cells
     - registers
     - SLVT
   * - interpolators
     - 27,500
     - 6,500
     - 2%
   * - decimators and corrections
     - 27,600
     - 6,800
     - 2%
   * - channel control, seed and history registers, top
     - 7,500
     - 2,500
     - 0%
   * - band sum, peak detector, clip error, banks
     - 11,700
     - 2,200
     - 3%
   * - engine
     - 74,400
     - 18,100
     - 2%

The registered tree rows account for most of the registers. With ideal clocks
after placement, the latest engine paths are the first stages of the
decimators' tap trees, about 15 ps short of the 666 ps clock, and the
synthesis tool's estimate puts the decimators' carried sums and the
interpolators' first tree stage about 10 ps short. The repair after the clock
tree has to make up the rest.
