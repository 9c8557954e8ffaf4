5.5 Trellis Equalizer
---------------------

The trellis equalizer is a 16-state maximum-likelihood sequence estimator for
the synchronization burst (SB). It receives the five channel taps from the
correlator bank, forms an Ungerboeck matched filter and branch metrics from
them, runs 16 add-compare-select (ACS) units over the 148 burst symbols, and
writes one survivor word for each symbol into the ``surv`` macro. A traceback
from the best end state then writes the signed soft values of the 78 data bits
of the SB into the soft-decision buffer.

5.5.1 Ports
~~~~~~~~~~~

The ports are listed below. All are synchronous to ``clk``.

===============  =====  =====  =====================================================
Port             Dir    Bits   Function
===============  =====  =====  =====================================================
``clk``          in     1      core clock
``rst_n``        in     1      reset, active low, synchronized to ``clk``
``scan_en``      in     1      scan shift enable, opens every clock gate
``taps_load``    in     1      one-cycle pulse, ``taps`` is valid in this cycle
``taps``         in     110    h0 to h4, {h4q, h4i, ..., h0q, h0i}, 11 bits each
``in_valid``     in     1      a derotated sample is presented
``in_first``     in     1      the sample is burst sample 0
``in_last``      in     1      the sample is burst sample 151
``in_i``         in     12     sample I, two's complement
``in_q``         in     12     sample Q, two's complement
``soft_we``      out    1      write of the soft-decision buffer, registered
``soft_addr``    out    10     soft-decision buffer address, registered
``soft_data``    out    8      soft value, two's complement, registered
``done``         out    1      one-cycle pulse after the last soft value is written
``state``        out    4      end state of the traceback, registered
``metric``       out    12     path metric of the end state, registered
===============  =====  =====  =====================================================

A burst starts with ``taps_load`` in cycle L. The 152 samples follow with
``in_valid``, sample k being the derotated sample at index p0 - 84 + 2k of the
frozen ring, where p0 is the sample of the first tap. ``in_first`` marks sample
0 and ``in_last`` marks sample 151. Sample 0 may be presented in cycle L + 6
or later. The samples are normally presented in consecutive cycles, but gaps
in ``in_valid`` are allowed and only delay the result. The next ``taps_load``
must not come before ``done``.

``state`` and ``metric`` are loaded at the end of the cycle in which word 147
is written, and hold their value until the same point of the next burst. ``soft_addr`` and
``soft_data`` hold their last value while ``soft_we`` is low.

5.5.2 Channel Model
~~~~~~~~~~~~~~~~~~~

The taps h_i are the correlations C(p0 + 2i) of the SB training sequence
divided by 128 (section 5.4), so they are half the channel in sample units.
The symbol rotation is referred to the start of the training sequence, as in
the correlator's reference c_k = b_k j^k. Burst sample k is therefore
modelled as

   r_k = 2 x sum over i = 0..4 of h_i a_(k-i) j^(k-42-i) + noise,

where a_k = +1 or -1 is the real symbol of burst position k. The derotated
sample y'_k = j^(42-k) r_k then sees the real channel g_i = 2 h_i j^(-i). Because
the GMSK modulator integrates the differentially encoded bits of 3GPP TS
45.004, sections 2.3 to 2.5, the derotated symbol of a burst position equals
the data bit itself, a_k = 1 - 2 d_k, up to a sign that the taps carry. The
data bit is therefore taken directly from the decided symbol, with no further
differential decoding.

Symbols before the burst are taken as +1, and the three tail bits at each end
are 0, so a_0 = a_1 = a_2 = a_145 = a_146 = a_147 = +1.

5.5.3 Matched Filter
~~~~~~~~~~~~~~~~~~~~

The matched filter forms Re z_k = Re(sum over i of conj(h_i) j^(42-k)
y_(k+i)), with y_k the sample (``in_i``, ``in_q``), for k = 0 to 147. With
p = (k + 2) mod 4 and the coefficient pair (A_i, B_i) taken from the table
below, the exact integer form is

   Re z_k = sum over i = 0..4 of (A_i x yi_(k+i) + B_i x yq_(k+i)).

The coefficient pairs for each phase p are given below.

=====  ==========  ==========
p      A_i         B_i
=====  ==========  ==========
0      h_i,i       h_i,q
1      -h_i,q      h_i,i
2      -h_i,i      -h_i,q
3      h_i,q       -h_i,i
=====  ==========  ==========

The coefficients are held as 12-bit numbers, and the step from phase p to
p + 1 is (A, B) := (-B, A). The ten products of a 12-bit coefficient and a
12-bit sample are summed exactly, as 26-bit numbers, in a carry-save tree:

   Re z_k = sum over i = 0..4 of (A_i x yi_(k+i) + B_i x yq_(k+i))   (26 bits)

Each product enters as twelve rows, row j being the coefficient times bit j
of the sample, shifted left by j. The row of bit 11 is subtracted. The tree
reduces the 121 rows (120 product rows and one constant row, see below) three
into two at each of 11 levels, and a final adder adds the last two rows. All
rows are taken modulo 2^26, which is exact because abs(Re z_k) < 2^25.

Neither sign extension nor negation is needed in the tree. A signed 12-bit row
value t enters as the unsigned value t XOR 2^11 (shifted left by j), and the
row of bit 11 enters as the complement of the coefficient term instead of its
negation. The offsets -2^11 x 2^j of the twelve rows and the +2^11 of the
complement sum to 2^12 - 2^23 for each product. The constant row holds ten
times that value modulo 2^26, 0x300A000.

5.5.4 Channel Set-Up
~~~~~~~~~~~~~~~~~~~~

On ``taps_load`` the delay line of the matched filter is loaded with the
doubled taps 2 h_0 to 2 h_4 as samples 0 to 4, followed by samples of 0, and
the coefficients with phase 0. The matched filter then produces six set-up
outputs Q_m for m = 0 to 5, with the phase stepping from 0 to 5. Q_m equals
2 Re(s_m), where s_m = sum over i of conj(g'_i) g'_(i+m) is the
autocorrelation of the channel g'_i = h_i j^(-i). The six steps leave the
coefficients at phase 2, which is the phase of burst symbol 0. Outputs 4 and 5
are not used.

The scale is set by Q_0 = 2 sum of abs(h_i)^2. With b the position of the
highest set bit of Q_0 (Q_0 >= 1), the shift is sh = max(0, b - 5), and sh =
0 when Q_0 = 0. Every later value is taken in units of 2^sh:

   R_m   = floor(Q_m / 2^sh)                         m = 1..4, in -64..63
   T(s)  = sum over m = 1..4 of (1 - 2 s[m-1]) R_m   10 bits, in -256..256

T(s) is the constant of state s for the symbols a_(k-m) that the state holds.
The constants of states 0 to 7 are computed once for each burst. Because the
complement of a state flips every sign, T(15 - s) = -T(s) is used for states
8 to 15.

5.5.5 Branch Metrics
~~~~~~~~~~~~~~~~~~~~

Each matched-filter output is scaled and saturated, and one metric is formed
for each of the 16 predecessor states:

   x_k    = min(1023, max(-1024, floor(Re z_k / 2^sh)))       11 bits
   u_k(s) = min(127, max(-127, x_k - T(s)))                    8 bits

The branch metric of predecessor s and new symbol a is a x u_k(s). This is the
Ungerboeck metric a (2 Re z - 2 sum a_(k-m) 2 Re s_m) with the terms common to
both symbols dropped and the scale of the taps removed.

5.5.6 Trellis
~~~~~~~~~~~~~

The state after symbol k holds the last four symbols as bits, s[0] = 1 when
a_k = -1, s[1] for a_(k-1), s[2] for a_(k-2) and s[3] for a_(k-3). State t
with t[0] = x (a = 1 - 2x) is reached from the predecessors q = t >> 1 (bit
b = 0) and q + 8 (b = 1). Path metrics are 12-bit numbers modulo 4096. The ACS
unit of state t computes

   m_b    = (pm(q + 8b) + a x u_k(q + 8b)) mod 4096              b = 0, 1
   d      = (m_0 - m_1) mod 4096, read as a signed 12-bit number
   dec(t) = 1 when d < 0, else 0
   pm'(t) = m_dec(t)

so a tie selects b = 0. Before symbol 0 the path metrics are 0 for state 0 and
3584 (-512) for every other state. The metrics are maximized. Because a
branch metric lies in -127..127 and the trellis has a memory of four symbols,
the spread of the path metrics stays below 512 + 4 x 254 = 1528, within the
2048 that a modulo comparison allows.

The best state of step k is found from the new metrics by a tree. A pair
(e, f) with e < f gives f when (pm'(f) - pm'(e)) mod 4096, read as signed, is
greater than 0, and e otherwise. The pairs of the first level are (0, 1), (2,
3) and so on, and each later level pairs the winners in order. The margin of
step k is min(255, abs(d)) of the ACS unit at that best state.

5.5.7 Survivor Memory
~~~~~~~~~~~~~~~~~~~~~

Step k writes one word at address k of ``surv`` (port 0, write mask 0111). The
fields are listed below.

=======  ===============================================
Bits     Field
=======  ===============================================
15:0     dec(t) of state t in bit t
23:16    margin of step k, unsigned
31:24    not written
=======  ===============================================

After step 147 the best state e and its metric pm'(e) are loaded into
``state`` and ``metric``.

5.5.8 Traceback and Soft Values
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The traceback starts at state S_147 = e and reads the words 147 down to 6 on
port 1 of ``surv``, one a cycle. With word k and state S_k, the bit S_k[3] is
the decision of symbol j = k - 3, and the state moves to S_(k-1) = (S_k >> 1)
+ 8 dec_k(S_k).

The magnitude of symbol j is v_j = min(127, margin of step min(j + 4, 147)),
the margin of the step whose ACS units decided it. The soft value is +v_j
when the decided bit is 0 and -v_j when it is 1, so a positive value means a
data bit of 0. The 78 data bits are burst symbols 3 to 41 and 106 to 144,
written to soft addresses j - 3 and j - 67. The writes come in descending
address order, from address 77 down to 0.

5.5.9 Pipeline
~~~~~~~~~~~~~~

Every stage register loads only when its stage holds valid data, behind a
clock gate. The stages are given below for output k, with cycle c the cycle
after sample k + 4 is presented.

=========  ===================================================================
Cycle      Stage
=========  ===================================================================
c - 1      sample k + 4 at the input, loaded into the delay line
c          product rows and carry-save levels 1 to 9, 6 rows registered
c + 1      carry-save levels 10 and 11, 2 rows registered
c + 2      Re z_k from a carry-select adder of 9, 9 and 8 bits
c + 3      x_k (scale and saturate)
c + 4      u_k(s) for 16 states
c + 5      u_k(q) - u_k(q + 8) for 8 pairs, u_k(s) carried along
c + 6      ACS, new path metrics, decisions and d of 16 states
c + 7      best state of each group of four, with metric and margin
c + 8      best state of step k, its metric and margin
c + 9      survivor write of word k
=========  ===================================================================

The ACS stage holds only the loop. Its candidate difference is formed as
d = pm(q) - pm(q + 8) +/- (u_k(q) - u_k(q + 8)), which equals m_0 - m_1 modulo
4096, so that the adders of m_0, m_1 and d work in parallel. The loop consists
of one 12-bit carry-select adder, the sign of d and a select. A subtracted
value enters the adders inverted, with a carry in.

With ``taps_load`` in cycle L, the set-up outputs pass the partial-product
stage in cycles L + 1 to L + 6, the shift sh is loaded at the end of cycle
L + 4, R_1 to R_4 by the end of cycle L + 9 and the constants T(s) at the end
of cycle L + 10. Sample 0 in cycle L + 6 is the earliest that keeps the delay
line free of set-up data.

The path metrics are set to their start values at the end of cycle c + 5 of
output 0, one cycle before its ACS step. The start values replace both
candidates in that cycle, so that the select of the loop loads them whatever
the decision.

With the last sample in cycle c_last, word 147 is written in cycle c_last +
10. Word k is read in cycle c_last + 158 - k, its data is in a register two
cycles later, and the soft write of symbol k - 3 is presented in cycle
c_last + 161 - k. The last write (word 6, address 0) is in cycle c_last + 155
and ``done`` is high in cycle c_last + 156. With consecutive samples and
sample 0 in cycle L + 6, ``done`` is high in cycle L + 313.
