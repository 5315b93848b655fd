Specification of cerredo-cfr
============================

cerredo-cfr lowers the crest factor of one transmit channel of the
arbitrary-waveform generator. The channel's output is the real sum of four
complex sub-bands, each sampled at 500 MS/s and placed at 250, 750, 1250 and
1750 MHz of a 4 GS/s composite. The block rebuilds that composite, finds its
peaks above a programmed threshold, and subtracts from each band its share of
a shaped cancellation pulse. It does this three times per block of samples,
each time with its own threshold, and hands the corrected band samples on.

The ports, registers and resets are in ``interface.rst``. This document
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
*h[8j+k]*, *j* = 0..3, sums to about 1. The tables below are derived from it
and are the definition; the generator in ``model/`` writes them into
``rtl/cfr_coef_pkg.sv`` and ``doc/coefficients.rst``. Every table entry has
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
cycle negated. Magnitudes, runs and local maxima are unchanged, the clip
error changes sign with the composite, and the decimator's conjugate shift
takes the same factor out again, so the corrected bands are exactly those of
the true composite. The reference model checks this identity on a 250 MHz
tone.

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

Zero history. After a core reset, all positions before 0 of every pass's
input are 0, and *r* and *e* before position 0 are 0. With a threshold of
0 or more, a zero composite is never above it, so the zero history is a
consistent state of all three stream processors.

Widths. Band samples are 16 bits, each band's lane value *y* fits in 19 bits
and the composite is clamped to 20, the magnitude is 19 bits unsigned, the
error 12 bits and the results 16 bits. The four bands at full scale and in
phase reach about 185,000, so the 20-bit composite never wraps.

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

To be completed with the pipeline table, the slot tables and the fixed block
latency.
