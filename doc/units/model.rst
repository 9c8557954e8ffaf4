5.10 Reference Model and Test Frames
------------------------------------

The reference model in ``model/`` is written in Python 3 with numpy
(``model/requirements.txt``). Every unit has its own bit-accurate model, and
``serang_acq.py`` composes them into the commands as the design performs
them. ``signals.py`` generates GSM signals at two samples per symbol, and
``gen_cases.py`` writes the top-level test frames in ``tests/cases/``, whose
file layout is given in ``tests/cases/README.rst``.

5.10.1 Signal Generator
~~~~~~~~~~~~~~~~~~~~~~~

The generator modulates one continuous bit stream per carrier with GMSK as
3GPP TS 45.004 defines it. The bits are differentially encoded, d'_i = d_i
XOR d_(i-1) and a_i = 1 - 2 d'_i, and each symbol adds a_i pi/2 to the phase
through the integral of the frequency pulse, a Gaussian with BT = 0.3
convolved with a rectangle of one symbol. The integral is evaluated in closed
form at any time, so sample-timing offsets are exact. Symbol i is centred at
time i, and the samples lie at half-symbol spacing.

A TDMA frame is 1,250 symbols (2,500 samples). Timeslots 0 and 4 are 157
symbols long and the others 156, which keeps 156.25 on average and puts the SB
exactly one frame after the FB. A burst starts at the first symbol of its
timeslot, and the guard symbols after it carry 1s. The bursts are listed
below (3GPP TS 45.002, section 5.2).

==============  =========================================================
Burst           Symbols
==============  =========================================================
FB              3 tail, 142 fixed zeros, 3 tail
SB              3 tail, 39 data, 64 training, 39 data, 3 tail
normal burst    3 tail, 58 data, 26 training (TSC), 58 data, 3 tail
==============  =========================================================

5.10.2 Test Frames
~~~~~~~~~~~~~~~~~~

``gen_cases.py`` writes five cases at ``LAGS`` = 29. The model's results on
them against the generator's truth are given below, from the last run of
``python3 model/gen_cases.py --check``. The true p0 is the best five-tap
window of a floating-point correlation of the noise-free signal, and bit
errors are soft-value signs against the true coded bits.

========  =====  ===========  =========  =============  ======  =========  ==========
Case      Tries  FB position  Frequency  p0 (true)      p0 mod  Tap error  Bit errors
                 error        error                     29
========  =====  ===========  =========  =============  ======  =========  ==========
workload  1      +36.3        -16 Hz     1,146 (1,148)  15      -26.6 dB   0 of 78
boundary  n/a    n/a          n/a        1,185 (1,185)  25      -30.9 dB   0 of 78
late_fb   1      +26.8        -31 Hz     1,157 (1,156)  26      -30.8 dB   0 of 78
nofb      2      +28.1        -221 Hz    1,154 (1,154)  23      -26.9 dB   0 of 78
tsc       n/a    n/a          n/a        1,621 (1,622)  26      -24.1 dB   n/a
========  =====  ===========  =========  =============  ======  =========  ==========

Where p0 differs from the true position, the five-tap window energy at the
chosen p0 is within 0.15 dB of the largest, because the window energy of a
GMSK signal at two samples per symbol changes little from one sample to the
next. SB_ONLY and NB_ESTIMATE take the exact offset from the table, so they
have no frequency error.
