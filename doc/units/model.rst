5.13 Reference Model and Test Frames
------------------------------------

The reference model in ``model/`` is written in Python 3 with numpy
(``model/requirements.txt``). Every unit has its own bit-accurate model, and
``serang_acq.py`` composes them into the commands as the design performs
them. ``signals.py`` generates GSM signals at two samples per symbol, and
``gen_cases.py`` writes the top-level test frames in ``tests/cases/``, whose
file layout is given in ``tests/cases/README.rst``.

5.13.1 Signal Generator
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

=============  =====  ===========  =========  =============  ======  =========  ==========
Case      Tries  FB position  Frequency  p0 (true)      p0 mod  Tap error  Bit errors
                 (samples)    error                     32
========  =====  ===========  =========  =============  ======  =========  ==========
workload  1      +4.3         -44 Hz     1,178 (1,180)  26      -26.7 dB   0 of 78
boundary  n/a    n/a          n/a        1,180 (1,180)  28      -30.2 dB   0 of 78
late_fb   1      +26.8        -31 Hz     1,157 (1,156)  5       -30.8 dB   0 of 78
nofb      2      +28.1        -221 Hz    1,154 (1,154)  2       -26.9 dB   0 of 78
tsc       n/a    n/a          n/a        1,621 (1,622)  21      -24.1 dB   n/a
========  =====  ===========  =========  =============  ======  =========  ==========

Where p0 differs from the true position, the five-tap window energy at the
chosen p0 is within 0.15 dB of the largest, because the window energy of a
GMSK signal at two samples per symbol changes little from one sample to the
next. SB_ONLY and NB_ESTIMATE take the exact offset from the table, so they
have no frequency error.
