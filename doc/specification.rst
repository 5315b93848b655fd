Specification of cerredo-cfr
============================

cerredo-cfr lowers the crest factor of one transmit channel of the
arbitrary-waveform generator. The channel's output is the real sum of four
complex sub-bands, each sampled at 500 MS/s and placed at 250, 750, 1250 and
1750 MHz of a 4 GS/s composite. The block rebuilds that composite, finds its
peaks above a programmed threshold, and subtracts from each band its share of
a shaped cancellation pulse. It does this three times per block of samples,
each time with its own threshold, and hands the corrected band samples on.

The ports, registers and resets are in the Interface of cerredo-cfr. This document
defines the processing bit for bit, then the structure that implements it.

Signal processing
-----------------

The processing is defined on streams. A pass is a stream processor that
reads a band stream and writes a corrected band stream that lags it by
G = 4 positions. The three passes are chained, so the output stream is the
input stream delayed by 12 positions. Blocks are only the unit of buffering:
because each pass saves its filter state at the end of a block and restores
it at the start of the next, the result is exactly that of three continuous
stream processors, with no approximation at block edges. After a core reset
every stream starts from a zero history.

Notation. Band *b* is 0 to 3. Stream positions are *n* for band samples.
Composite samples are *m* = 8n + k, where lane *k* is 0 to 7; composite
cycle *n* is the eight lanes 8n to 8n+7. ``floor`` is rounding toward minus
infinity (an arithmetic right shift), and ``sat_w(v)`` clamps *v* to the
signed *w*-bit range. All sums are exact; only the steps named below round
or clamp.

Band centres. Band *b* is centred at (2b+1) x 250 MHz, so its shift per
composite sample is w_b = pi(2b+1)/8. Over one band sample (eight composite
samples) the shift turns by pi(2b+1), a half turn, for every band.

Prototype filter. One 32-tap linear-phase low-pass prototype *h[i]*,
*i* = 0..31, serves all interpolators and decimators. It is cut off at
250 MHz of the 4 GS/s composite, and each of its eight phases
*h[8j+k]*, *j* = 0..3, sums to about 1. The tables are derived from it
and are the definition; the generator in ``model/`` writes them into
the RTL package ``cfr_coef_pkg`` and the document "Filter coefficients". Every table entry has
at most three non-zero digits in canonical signed-digit form.

Interpolation. For band *b*, lane *k* and tap *j* the folded coefficient is
F = h[8j+k] x exp(i w_b k). Its integer tables at 12 fraction bits are
A_b[j][k] = Re(F) x 4096 and B_b[j][k] = −Im(F) x 4096, each rounded to the
nearest value with at most three signed digits. The band's contribution to
lane *k* of composite cycle *n* is::

   y_b[8n+k] = floor( sum_j ( A_b[j][k] * I_b[n-j] + B_b[j][k] * Q_b[n-j] ) / 4096 )

Composite. The four bands are summed and clamped to 20 bits::

   c[m] = sat_20( y_0[m] + y_1[m] + y_2[m] + y_3[m] )

The lane coefficients omit the factor exp(i w_b 8n), which is (−1)^n for
every band. The composite is therefore the DAC's composite with every other
cycle negated. The negation leaves magnitudes, runs and local maxima
unchanged, the clip error changes sign with the composite, and the
decimator's conjugate shift takes the same factor out again, so the corrected
bands are those of the true composite to within the rounding of *y*, one step
per band. In an odd cycle the floor in *y* rounds the negated value the other
way, so a magnitude, and with it a decision at the threshold or at a tie, can
differ from the true composite's by that much. The reference model checks
the composite against the true one on a 250 MHz tone, to within the rounding
of the coefficients and of *y*.

Magnitude and threshold. *T* is the threshold of the sample's pass and block
(19 bits, unsigned) and *g* the clip gain of its block (8 bits, 7 fraction
bits)::

   a[m]     = min( |c[m]|, 2^19 - 1 )
   above[m] = a[m] > T[m]

Peaks. A run is a maximal group of consecutive composite samples that are
above their threshold. The run maximum before *m* is carried from sample to
sample::

   r[m]    = above[m-1] ? max( r[m-1], a[m-1] ) : 0
   peak[m] = above[m]  and  a[m] > r[m]  and  a[m] >= a[m+1]

A peak is a sample above the threshold that is larger than everything before
it in its run and not smaller than the next sample. Among equal neighbours
the first is the peak. A later, smaller local maximum in the same run is not
a peak, because the cancellation pulse of the larger one already covers it. A
later, larger one is a peak of its own.

Clip error. At a peak the error is the excess times the gain, in units of 16
composite steps at unity gain, clamped to 12 bits with the sign of the
composite::

   e[m] = peak[m] ? s[m] * min( floor( (a[m] - T[m]) * g[m] / 2048 ), 2047 ) : 0

where s[m] is +1 for c[m] > 0 and −1 for c[m] < 0. Elsewhere e[m] = 0.

Decimation. The conjugate-shifted decimator projects the error back onto
each band. Its coefficient for band *b*, lane *k* and tap *j* is
D = 4 x h[8j+7−k] x exp(−i w_b k), with integer tables at 10 fraction bits,
P_b[j][k] = Re(D) x 1024 and R_b[j][k] = Im(D) x 1024, each rounded to at most
three signed digits::

   eI_b[n] = floor( sum_j sum_k P_b[j][k] * e[8(n-j)+k] / 1024 )
   eQ_b[n] = floor( sum_j sum_k R_b[j][k] * e[8(n-j)+k] / 1024 )

Correction. The error of cycle *n* is centred on band position n−3. The
output of a pass at position *q* is::

   I'_b[q] = sat_16( I_b[q] - eI_b[q+3] )
   Q'_b[q] = sat_16( Q_b[q] - eQ_b[q+3] )

Because peak[m] needs a[m+1], e for cycle q+3 needs composite cycle q+4, so
output position *q* is known once input position q+4 has been read. That is
the lag G = 4.

Settings. *T* and *g* are those of the block in which the composite cycle
was read. In pass *p* (1 to 3) of block *N*, the pass reads its input
positions 1024N − 4(p−1) to 1024N + 1023 − 4(p−1), and composite cycle *n*
of those positions takes THRESHOLD\ *p* and GAIN of block *N*. The decision
for the last cycle of a block, which waits for the next block's first cycle,
still uses its own block's settings.

Zero history. After a core reset every pass starts from a zero history.
Pass *p* first reads position −4(p−1), and all of its input before that
position is 0, as are *r* and *e* there. This is the state of an endless
stream whose input is 0 before position 0: the positions −4 to −1 that pass 2
reads are pass 1's response to the first samples, and need not be 0. With a
threshold of 0 or more, a zero composite is never above it, so no peak lies
in the zero history.

Widths. Band samples are 16 bits. Each band's lane value *y* fits in 17
bits, and the composite is clamped to 20. The magnitude is 19 bits unsigned,
the error 12 bits, the decimator outputs eI and eQ fit in 16 bits, the
corrected value before saturation in 17, and the results are 16 bits. Four
bands at full scale and in phase reach about 185,000, and with the filter's
overshoot on full-scale steps at most 215,360, so the 20-bit composite never
wraps and its clamp never acts.

Buffering and passes
--------------------

A block is 1024 positions of every band. The engine runs three passes over a
block, 1024 cycles each at eight composite samples per cycle, so a block
takes 3072 cycles. Pass 1 reads the filled set A and writes set B, pass 2
reads B and writes A, pass 3 reads A and writes B, and B is then drained.
Pass *p* of block *N* writes output positions 1024N − 4p to 1024N + 1023 − 4p
at addresses 0 to 1023 of its target set: output address *i* belongs to
input address *i* of the same pass, four positions earlier. Its first four
outputs therefore complete the previous block's tail, from the history, and
its last four positions wait for the next block.

Latency
-------

A pass must bring every position from its read in the working set to its
write-back in the other set within 28 cycles of ``clk_core``. The position
read at input address *q* is written at output address *q* + 4, so the
figure includes the lag of the pass (G = 4 positions, one set word). The
block latency runs from the edge that accepts a block's last sample set to
the edge at which the output FIFO shows the block's first word to the
``clk_dac`` side. It is fixed when the engine is idle, the previous block has
been sent, the FIFO is empty and the receiver returns credits.

The table gives both for the present engine, ``ENGINE_LATENCY`` = 14 in the
package ``cfr_pkg``. Each row counts the cycles between the clock edges at
which two events take effect. The engine's share is one row. The frame slots
also follow that constant (the engine write slot is at (5 +
``ENGINE_LATENCY``) mod 4), so a change of the engine also moves the
alignment and drain rows of the block latency.

.. list-table:: Latency in ``clk_core`` cycles, ``ENGINE_LATENCY`` = 14
   :header-rows: 1
   :widths: 58 14 14

   * - step
     - pass
     - block
   * - last sample set accepted to block start, with *d* = 0 to 3 cycles of
       frame alignment
     -
     - 8 + *d*
   * - block start to the first read slot
     -
     - 2
   * - first read slot to the last read slot of pass 3
     -
     - 3070
   * - read slot to the engine input (register beside the macro, unpack)
     - 3
     - 3
   * - engine (``ENGINE_LATENCY``)
     - 14
     - 14
   * - wait for the other sample of the pair, and the write slot
     - 2
     - 2
   * - lag of the pass
     - 4
     -
   * - last write slot to the first drain read slot
     -
     - 5
   * - drain read to the output FIFO write
     -
     - 4
   * - FIFO write to the write pointer change, held 3 − *d* cycles
     -
     - 4 − *d*
   * - total
     - 23
     - 3112

A pass therefore takes 23 cycles against the limit of 28, and the RTL
assertion ``position_latency`` checks that figure on every position in every
simulation. The FIFO holds its write pointer back by 3 − *d* cycles, which
makes up for the *d* cycles of frame alignment, so the block latency does not
depend on where in the frame the last sample set came. The frame, and with it
*d*, is counted from the release of the core reset, as the Interface of
cerredo-cfr gives in section "Status timing" together with the edges at which
ENGINE_BUSY rises and falls. The pointer changes
3112 cycles (2072.6 ns) after the acceptance edge. It then passes a two-flop
synchroniser on ``clk_dac`` and the output register, so ``dac_block`` rises on
the port 2074.6 to 2075.6 ns after the acceptance edge, and the ``clk_dac``
edge that takes word 0 comes at 2075.6 to 2076.6 ns. The spread of one
``clk_dac`` cycle is the crossing jitter. Blocks that arrive back to back
drain every 3072 cycles, which is 4004 MS/s of composite samples.

These figures are derived from the schedule in the RTL, with the 666 ps clock
of the benches. The top-level bench measures them with the real engine: its
run ``gap`` gives 2075.6 ns from the acceptance edge to the ``clk_dac`` edge
that takes word 0, and its run ``workload`` gives 4004 MS/s. The slot tables,
the pass and block seams and the events behind each row are in "Buffers,
links and settings" (sections "Memory schedule", "Read-to-write latency" and
"Block latency"), and the engine's stages are in "Engine of cerredo-cfr"
(section "Pipeline").

Reference model
---------------

The reference model in ``model/`` is the executable form of section "Signal
processing". It is written in Python with integer arithmetic only (NumPy
int64 arrays, whose ranges are checked), and it holds the processing twice:

* The stream form runs the three passes one after another over the whole
  input stream, exactly as the equations are written. The threshold and gain
  of every composite cycle come from the block rule in "Settings".
* The block form is the engine's view. Each pass of each block reads
  addresses 0 to 1023 and writes addresses 0 to 1023, starting from the
  history that the same pass saved at the end of the previous block. That
  history is the last four input samples, the clip errors of the last four
  cycles, and the magnitude, sign, carried run maximum, threshold and gain of
  the block's last composite sample, whose peak decision waits for the next
  block.

The two forms must agree bit for bit, and the test vectors are written only
when they do. ``python3 model/make_cases.py`` writes the coefficient tables
(``rtl/cfr_coef_pkg.sv`` and the document "Filter coefficients") and the test
vectors in ``tests/cases/``, and ``python3 model/test_model.py`` runs the
self-tests, which also run under pytest.

The prototype is a sinc cut off at 250 MHz with a 32-point Hamming window,
scaled to a DC gain of 8. Its eight phases sum to between 0.995 and 1.006.
Rounding to three signed digits moves no coefficient by more than 30 units of
its last place. Note that the squared taps of one phase sum to about 0.79, so
at a gain of 0x80 an isolated peak loses only about 70 percent of its excess
in one pass. The realistic test cases therefore run at 0xA0.

Self-tests
~~~~~~~~~~

Each of these tests has been seen to fail on a deliberately broken constant
or input, for example a B table of the wrong sign or an 18-bit composite.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - test
     - what it shows
   * - CSD quantizer
     - The canonical digits of every integer from −5000 to 5000 rebuild it
       and have no two neighbouring non-zero digits. Every quantized value
       has at most three digits, and no such integer lies closer to the
       target.
   * - tables
     - Every entry is the quantized folded prototype, and the RTL package
       holds the same numbers.
   * - forms agree
     - Stream and block forms give the same output on four random streams of
       five blocks, with random settings per block (thresholds of 0 and
       0x7FFFF included) and full-scale bursts at the block edges.
   * - zero history
     - The state after a core reset gives the same output as the state after
       a block of zeros.
   * - tone identity
     - A constant sample in one band (a tone at the band centre) gives a
       composite that, with every other cycle negated, matches a
       floating-point composite built with the true shift exp(i w_b m). The
       difference stays within the bound that the coefficient rounding and
       the floor of *y* allow for each lane. At an amplitude of 29,500 the
       largest difference is 304, about 1 percent.
   * - widths
     - No intermediate value leaves its width (table below).
   * - full scale
     - The full-scale case reaches a composite of 205,631, is never clamped,
       and keeps the sign of the floating-point composite wherever that is
       above 150,000.
   * - peak-to-average
     - On eight blocks of noise-like bands, with thresholds 20000, 18500 and
       17500 and a gain of 0xA0, the composite's peak-to-average ratio falls
       from 13.3 dB to 8.9 dB.

Largest values
~~~~~~~~~~~~~~

The largest values seen come from the self-tests, which include random
full-scale corners on every band with a threshold of 0 and a gain of 0xFF.
The largest possible values are derived from the tables: full-scale inputs on
every tap with the worst signs for the interpolator, and a clip error of 2047
on every other composite sample for the decimator, because two neighbouring
samples are never both peaks.

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - value
     - specified width
     - largest seen
     - largest possible
     - signed bits needed
   * - interpolator sum before the shift by 12
     -
     - 220,528,180
     - 220,528,640
     - 29
   * - band lane value *y*
     - 19
     - 53,840
     - 53,840
     - 17
   * - composite before the clamp
     - 20
     - 205,631
     - 215,360
     - 19
   * - clip error *e*
     - 12
     - 2,047
     - 2,047
     - 12
   * - decimator sum before the shift by 10
     -
     - 12,836,194
     - 27,943,597
     - 26
   * - band error *eI*, *eQ*
     -
     - 12,536
     - 27,289
     - 16
   * - corrected sample before the clamp
     -
     - 41,019
     - 60,057
     - 17

The composite can exceed the 185,000 of four phase-aligned constant bands,
because the filter overshoots when the bands step between full-scale values.
It still fits 20 bits with a wide margin, so the composite clamp never acts.
The clamp of the corrected sample does act, in the full-scale case (40,478)
and with a threshold of 0 on full-scale random data (41,019).
