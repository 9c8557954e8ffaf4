5.3 Frequency-Burst Detector
----------------------------

The FB detector finds the frequency-correction burst in one frame of samples
and measures its carrier offset. The FB is a burst of 148 zero bits, which the
GMSK modulator turns into a tone at +1/4 of the symbol rate, or +1/8 turn per
sample at two samples per symbol. The detector forms the differential product
of every sample with the sample two places before it, sums the products over
blocks of 32 samples, and slides a window of eight blocks (256 samples) along
the frame one block at a time. A window qualifies as a tone when its sum lies
in the tone's sector and is large against the window's energy. The qualified
window with the highest tone quality gives the FB position, and CORDIC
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
``in_last``    in     1      last sample of the frame, with ``in_valid``
``in_i``       in     12     sample I, two's complement
``in_q``       in     12     sample Q, two's complement
``done``       out    1      one-cycle pulse, results valid
``found``      out    1      a window qualified
``pos``        out    12     first index of the best window
``freq``       out    24     NCO word that removes the offset, two's complement
``metric``     out    16     tone quality of the best window, unsigned
=============  =====  =====  ==========================================================

Samples may come with idle cycles between them. Samples before the first
``in_first`` after reset, and after ``in_last``, are ignored. ``found``,
``pos``, ``freq`` and ``metric`` read zero from the second cycle after
``in_first`` is presented, take their results in the cycle of ``done``, and then
hold until the next ``in_first``. ``found`` and ``done`` are 0 after reset.
The ``in_first`` of a frame is presented no earlier than the ``done`` of the
frame before.

5.3.2 Differential Products
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Only the 8 most significant bits of each component are used, a_n =
floor(i_n / 16) and b_n = floor(q_n / 16). For n >= 2 the differential product
x_n conj(x_(n-2)) and the energy are:

* d_r(n) = a_n a_(n-2) + b_n b_(n-2)
* d_i(n) = b_n a_(n-2) - a_n b_(n-2)
* e(n) = a_n^2 + b_n^2

For n = 0 and n = 1 all three are zero. The products are exact. d_r and d_i
fit 17 bits and e fits 16 bits unsigned. For the FB the product turns by a
quarter turn, so its sum points along +j when the offset is zero.

5.3.3 Blocks and Windows
~~~~~~~~~~~~~~~~~~~~~~~~

Block k holds samples n = 32k to 32k + 31. Its sums are reduced by 16 with
floor: B_r(k) = floor(sum d_r / 16), B_i(k) = floor(sum d_i / 16) and B_e(k) =
floor(sum e / 16), which fit 18, 18 and 17 bits. Window k, for k >= 7, is the
sum of blocks k - 7 to k, giving W_r, W_i and W_e in 21, 21 and 20 bits, and
its first index is 32 (k - 7). Samples after the last complete block are not
used, so a frame of 2,500 samples gives 78 blocks and windows 7 to 77.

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
min(65535, floor(2^14 W_i / W_e)), with M = 65535 when W_e is 0. Of the
qualified windows, the one with the largest M is the best window. A later
window replaces the best one only when its M is strictly larger, so the
earliest of equal windows is kept. The quality is used rather than W_i because
a channel that attenuates the FB tone leaves the largest W_i in a window that
runs past the FB into the next burst, whose sum no longer points at the
offset.

The default threshold is 48 (W_i / W_e >= 0.375). It was chosen on 960 frames
generated with the GSM signal model, half with an FB and half without, at
offsets of -20, -10, 0, +10 and +20 kHz, at 0 dB SNR and without noise. Every
FB gave a window of 48 or more, and at 0 dB SNR no frame without an FB did.
Without noise, normal bursts at +20 kHz reached up to 61 in 9 of 48 frames, so
a frame without an FB can be reported as found when the offset is near
+20 kHz.

5.3.5 Results
~~~~~~~~~~~~~

When no window qualifies, ``found``, ``pos``, ``freq`` and ``metric`` are 0.
Otherwise ``found`` is 1 and ``pos`` is the first index of the best window.

The position and frequency errors below were measured with the model on 120
frames per row, generated with the GSM signal model at random FB positions,
sample timing, carrier phase and offsets from -20 to +20 kHz. The multipath
rows use a random 5-tap channel at symbol spacing, with tap powers falling by
4 dB a tap. The offset is ``pos`` less the index of the FB's first sample on
the first tap, and the errors are magnitudes.

==================  =====  ============================  ===========================
Frames              Found  Offset, min / median / max     Frequency error
==================  =====  ============================  ===========================
no noise, 1 tap     120    3 / 23 / 44                   median 8 Hz, max 116 Hz
0 dB SNR, 1 tap     120    -31 / 27 / 74                 median 1.4 kHz, max 5.8 kHz
10 dB SNR, 5 taps   118    -33 / 21 / 53                 above 1 kHz in 6 frames
20 dB SNR, 5 taps   120    -9 / 24 / 60                  above 1 kHz in 1 frame
30 dB SNR, 5 taps   120    0 / 25 / 44                   max 1.0 kHz
==================  =====  ============================  ===========================

The FB's first sample thus lies from 0 to 44 samples before ``pos`` without
noise, and within about 60 samples of ``pos`` on the multipath channels.

The frequency is measured by CORDIC vectoring of the best window's sum turned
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

``metric`` is the tone quality M of the best window. It lies between 14,000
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

5.3.6 Pipeline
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
c + 21     comparison of M and best-window update
c + 22     after the last sample: load the CORDIC from the best window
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
qualified or not. The block history is a shift
register of eight block values. Only the control flip-flops (valid, first,
last, window valid, qualification, the divider and CORDIC step counters,
``done`` and ``found``) are reset. Every bank of registers that
loads on an enable is clocked through a clock gate with at most 20 flip-flops
on a gate.
