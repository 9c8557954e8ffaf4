5.3 Frequency-Burst Detector
----------------------------

The FB detector finds the frequency-correction burst in the frames of samples
that the sequencer reads for one command and measures its carrier offset. The
FB is a burst of 148 zero bits, which the GMSK modulator turns into a tone at
+1/4 of the symbol rate, or +1/8 turn per sample at two samples per symbol.
The detector forms the differential product of every sample with the sample
two places before it, sums the products over blocks of 32 samples, and slides
a window of eight blocks (256 samples) along the samples one block at a time.
The FB tries of one command read consecutive samples, so the blocks and
windows run on from one frame into the next, and an FB that begins near the
end of a frame is seen whole in windows that end in the next frame. A window
qualifies as a tone when its sum lies in the tone's sector and is large
against the window's energy. A qualified window whose tone quality is not
exceeded by any window that overlaps it gives the FB position, and CORDIC
vectoring of its sum gives the frequency.

The sequencer streams the frame through the derotator at NCO frequency 0, in
read order with unwrapped index n = 0 upward. The samples are the
derotator's output at frequency 0, which the gain scaling and the
micro-rotations round (sections 5.2.3 and 5.2.5), so they equal the raw
samples only within the derotator's accuracy. For some samples a_n and b_n
below therefore differ from those of the raw sample, and the frequency and
metric differ accordingly.

5.3.1 Ports
~~~~~~~~~~~

The ports are listed below. All are synchronous to ``clk``.

=============  =====  =====  ==========================================================
Port           Dir    Bits   Function
=============  =====  =====  ==========================================================
``clk``        in     1      core clock
``rst_n``      in     1      reset, active low, synchronized to ``clk``
``scan_en``    in     1      scan shift enable, opens every clock gate
``threshold``  in     8      tone threshold t, unsigned, static during a frame
``in_valid``   in     1      a sample is presented
``in_first``   in     1      first sample of the frame (index 0), with ``in_valid``
``in_next``    in     1      with ``in_first``: the frame follows the frame before
``in_last``    in     1      last sample of the frame, with ``in_valid``
``in_i``       in     12     sample I, two's complement
``in_q``       in     12     sample Q, two's complement
``done``       out    1      one-cycle pulse, results valid
``found``      out    1      a window qualified
``pos``        out    12     first index of the reported window in its frame
``prior``      out    1      the reported window began in the frame before
``freq``       out    24     NCO word that removes the offset, two's complement
``metric``     out    16     tone quality of the reported window, unsigned
=============  =====  =====  ==========================================================

Samples may come with idle cycles between them. Samples before the first
``in_first`` after reset, and after ``in_last``, are ignored. ``found``,
``pos``, ``prior``, ``freq`` and ``metric`` read zero from the second cycle
after ``in_first`` is presented, take their results in the cycle of ``done``,
and then hold until the next ``in_first``. ``found`` and ``done`` are 0 after
reset. The ``in_first`` of a frame is presented no earlier than the ``done``
of the frame before.

A frame presented with ``in_next`` high must hold the 2,500 samples that
follow the frame before without a gap, as the FB tries of one command do
(interface datasheet, section 5.1). With ``in_next`` low the frame starts a
new stream: its first sample is sample 0 of the stream, and nothing of an
earlier frame is used. Every frame of a stream is 2,500 samples long.

5.3.2 Differential Products
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Only the 8 most significant bits of each component are used, a_n =
floor(i_n / 16) and b_n = floor(q_n / 16), with n counted from the first
sample of the stream. For n >= 2 the differential product x_n conj(x_(n-2))
and the energy are:

* d_r(n) = a_n a_(n-2) + b_n b_(n-2)
* d_i(n) = b_n a_(n-2) - a_n b_(n-2)
* e(n) = a_n^2 + b_n^2

For n = 0 and n = 1 all three are zero. In a frame that follows the frame
before, the products of its first two samples use the last two samples of
that frame. The products are exact. d_r and d_i
fit 17 bits and e fits 16 bits unsigned. For the FB the product turns by a
quarter turn, so its sum points along +j when the offset is zero.

5.3.3 Blocks and Windows
~~~~~~~~~~~~~~~~~~~~~~~~

Block k holds stream samples n = 32k to 32k + 31. Its sums are reduced by 16
with floor: B_r(k) = floor(sum d_r / 16), B_i(k) = floor(sum d_i / 16) and
B_e(k) = floor(sum e / 16), which fit 18, 18 and 17 bits. Window k, for k >=
7, is the sum of blocks k - 7 to k, giving W_r, W_i and W_e in 21, 21 and 20
bits. Its first sample is stream sample 32 (k - 7), and a window belongs to
the frame in which its last sample lies. Frame f of a stream (f = 0, 1, ...)
holds stream samples 2,500f to 2,500f + 2,499. A block that ends in a later
frame is completed there, and the samples after the last complete block of
the stream's last frame are not used. The first frame gives windows 7 to 77,
and since 2,500 is 4 more than a multiple of 32, the windows of frame f begin
at frame indices 28 mod 32 for f = 1, 24 mod 32 for f = 2, and so on.

The position of a window is the index of its first sample in the frame in
which that sample lies. A window whose last sample lies at frame index j
begins at index j - 255 of the same frame when j >= 255, and otherwise at
index j + 2,245 of the frame before, in which case it is marked prior.

5.3.4 Tone Test
~~~~~~~~~~~~~~~

A window qualifies when both conditions below hold.

* Sector: W_i > abs(W_r) + floor(abs(W_r) / 2), which places the window sum within
  33.7 degrees of +j. The FB sum turns by twice the offset per sample, so the
  sector admits offsets up to 0.047 turn per sample (about 25 kHz). An offset
  of 20 kHz turns it by 26.6 degrees.
* Magnitude: 128 W_i >= t W_e, where t is ``threshold``. The ratio W_i / W_e
  is close to 1 for a clean FB and close to 0.5 at 0 dB SNR.

The tone quality of a window is its ratio with 14 fraction bits, M =
min(65535, floor(2^14 W_i / W_e)), with M = 65535 when W_e is 0. The quality
is used rather than W_i because a channel that attenuates the FB tone leaves
the largest W_i in a window that runs past the FB into the next burst, whose
sum no longer points at the offset.

The default threshold is 48 (W_i / W_e >= 0.375). It was chosen on 960 frames
generated with the GSM signal model, half with an FB and half without, at
offsets of -20, -10, 0, +10 and +20 kHz, at 0 dB SNR and without noise. Every
FB gave a window of 48 or more, and at 0 dB SNR no frame without an FB did.
Without noise, normal bursts at +20 kHz reached up to 61 in 9 of 48 frames, so
a frame without an FB can be reported as found when the offset is near
+20 kHz.

5.3.5 Window Selection
~~~~~~~~~~~~~~~~~~~~~~

The windows are taken in stream order, and at most one of them is pending at
a time. A qualified window becomes the pending window when none is pending or
when its M is larger than the pending window's. A window with an equal M does
not replace it, so the earlier of equal windows is kept. When the seventh
window after the pending one has been taken without replacing it, every
window that overlaps the pending window has been seen, and the pending
window settles. It is then dropped if it is the stream's first window
(window 7), whose FB may have begun before the stream's first sample.
Otherwise it becomes the frame's settled window when none has settled in the
frame yet or when its M is larger than that of the settled window. The first
window takes part in the selection like any other, so the windows that
overlap it and have a smaller M are dropped with it.

At the end of a frame the settled window is reported, unless a window is
still pending with a larger M. In that case, or when no window has settled,
the frame reports no FB. The pending window is kept into the next frame when
that frame is presented with ``in_next``, and it settles there within the
first 7 windows. The settled window is cleared at every ``in_first``, and the
pending window at an ``in_first`` without ``in_next``.

5.3.6 Results
~~~~~~~~~~~~~

When no window is reported, ``found``, ``pos``, ``prior``, ``freq`` and
``metric`` are 0. Otherwise ``found`` is 1, ``pos`` is the position of the
reported window, and ``prior`` is 1 when that window began in the frame
before. A window settles 224 samples after its own last sample at the
earliest, so an FB that begins after about index 2,000 of a frame is
reported by the next frame, with ``prior`` set when its window began in the
frame before.

The position and frequency errors below come from ``model/fb_accuracy.py``,
which runs the model on 120 signals per row, generated with the GSM signal
model at random FB positions anywhere in the first frame, sample timing,
carrier phase and offsets from -20 to +20 kHz, at threshold 48. Each signal
is read as up to three frames that follow one another. The multipath rows use
a random 5-tap channel at symbol spacing, with tap powers falling by 4 dB a
tap. The offset is the reported absolute position less the absolute index of
the FB's first sample on the first tap, and the errors are magnitudes.

==================  =====  ============================  ===========================
Frames              Found  Offset, min / median / max     Frequency error
==================  =====  ============================  ===========================
no noise, 1 tap     120    3 / 22.5 / 43                 median 10 Hz, max 54 Hz
0 dB SNR, 1 tap     120    -32 / 22 / 141                median 1.6 kHz, max 12.0 kHz
10 dB SNR, 5 taps   116    -9 / 26.5 / 69                above 1 kHz in 10 frames
20 dB SNR, 5 taps   120    -2,390 / 24.5 / 43            above 1 kHz in 1 frame
30 dB SNR, 5 taps   120    3 / 24 / 44                   above 1 kHz in 2 frames
==================  =====  ============================  ===========================

In the 20 dB row one FB began at index 2,486 of the first frame, and that
frame reported a window of a normal burst at index 96 (quality 8,084, 31 kHz
off), which passes threshold 48. The same script's start-phase sweep reads 8
signals without noise, one path, an FB every ten frames and threshold 64,
with the FB's first sample at every index from -300 to 2,499 of the first
frame. At every phase the FB is found with its first sample 0 to 44 samples
before the reported position and at most 164 Hz off. An FB that began before
sample 0 is reported only when a window lies wholly inside it (an FB that
began up to 11 samples early, taken at index 32), and an FB that begins in
the first block can be left to the FB ten frames on. CI runs the sweep
with the unit tests.

The frequency is measured by CORDIC vectoring of the reported window's sum turned
by -90 degrees, X_0 = 4 W_i and Y_0 = -4 W_r, with Z_0 = 0. For k = 0 to 15,
with division by 2^k taken as an arithmetic right shift (floor):

* Y_k >= 0: X_(k+1) = X_k + floor(Y_k / 2^k), Y_(k+1) = Y_k - floor(X_k / 2^k),
  Z_(k+1) = Z_k + A_k
* Y_k < 0: X_(k+1) = X_k - floor(Y_k / 2^k), Y_(k+1) = Y_k + floor(X_k / 2^k),
  Z_(k+1) = Z_k - A_k

The angles are A_k = round(atan(2^-k) x 2^24 / (2 pi)) in units of 2^-24
turn, and X_k and Y_k fit 25 bits. Z_16 is the angle of the window sum less a
quarter turn, which is twice the offset per sample, so ``freq`` =
floor(Z_16 / 2). A positive ``freq`` means the carrier is above nominal, and
derotating with it as the NCO word removes the offset. At 0 dB SNR the error
is set by the noise in one 256-sample window.

``metric`` is the tone quality M of the reported window. It lies between 14,000
and 16,400 for a clean FB and near 7,500 at 0 dB SNR. M is computed for every
window by restoring division, one quotient bit a cycle, of the numerator
2^14 W_i by the divisor W_e with a 21-bit remainder. M is 65535 when
floor(W_i / 4) >= W_e.

The table below gives the angles.

===  =======  ===  =======  ===  =======  ===  =======
k    A_k      k    A_k      k    A_k      k    A_k
===  =======  ===  =======  ===  =======  ===  =======
0    2097152  4    166669   8    10430    12   652
1    1238021  5    83416    9    5215     13   326
2    654136   6    41718    10   2608     14   163
3    332050   7    20860    11   1304     15   81
===  =======  ===  =======  ===  =======  ===  =======

5.3.7 Pipeline
~~~~~~~~~~~~~~

The pipeline is given below for a sample presented in cycle c. Each row
names the work done in that cycle, whose result is registered at the end of
the cycle.

=========  ==================================================================
Cycle      Work
=========  ==================================================================
c          input register (a_n, b_n, valid, first, last)
c + 1      six 8 x 8 products
c + 2      block sums
c + 3      block end only: block values, window sums, block history
c + 4      block end only: sector test and t W_e, load the divider
c + 5      magnitude test, first of 16 divider steps
c + 20     last divider step, M registered
c + 21     comparison of M, pending and settled window updates
c + 22     after the last sample: load the CORDIC from the settled window
c + 23     first of 16 CORDIC steps, one per cycle
c + 38     last CORDIC step, results registered
c + 39     ``done``
=========  ==================================================================

Rows c + 4 to c + 21 apply to the sample that ends a block and so completes a
window. Windows complete at least 32 cycles apart, so the window sums hold
while the division reads them and no two divisions overlap. Rows c + 22 to
c + 39 apply to the sample presented with ``in_last``, and the CORDIC starts
after the update of a window completed by that sample. ``done`` is asserted
39 cycles after the cycle in which ``in_last`` is presented, whether a window
qualified or not. The block history is a shift register of eight block
values. Only the control flip-flops (valid, first, next, last, window valid,
qualification, the block count, the divider and CORDIC step counters, the
pending and settled flags with the pending window's age, ``done`` and
``found``) are reset. Every bank of registers that
loads on an enable is clocked through a clock gate with at most 20 flip-flops
on a gate.
