Llanfyllin-SSBS specification
=============================

Signal processing
-----------------

This chapter defines every number that the block produces. The reference
model (``model/``) implements it, and the RTL matches the model bit for bit.
All values are two's complement integers. ``sat(x, b)`` limits x to the range
of a b-bit signed value, and ``sat127(x)`` limits x to -127 to 127. A right
shift by s with round half up is ``(x + 2^(s-1)) >> s`` for s > 0 and x
itself for s = 0, where ``>>`` is an arithmetic shift (floor division by
2^s).

Sequences
~~~~~~~~~

The Gold sequence c(n) of 38.211 clause 5.2.1 is used throughout:
c(n) = x1(n + 1600) XOR x2(n + 1600), with x1(n + 31) = x1(n + 3) XOR x1(n),
x1(0) = 1, x1(1) to x1(30) = 0, x2(n + 31) = x2(n + 3) XOR x2(n + 2) XOR
x2(n + 1) XOR x2(n), and x2(0) to x2(30) the bits of c_init, LSB first.

The DMRS sequence of hypothesis i (0 to 7) uses
c_init = 2^11 (i + 1) (floor(N_ID / 4) + 1) + 2^6 (i + 1) + (N_ID mod 4).
DMRS RE m (0 to 143) carries the QPSK symbol of bits c(2m) and c(2m + 1).

The PBCH scrambling sequence uses c_init = N_ID. An occasion detected with
hypothesis h descrambles LLR i (0 to 863) with c(i + 864 h).

Resource elements and segments
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Subcarrier k (0 to 239) belongs to group g = floor(k / 4), and group g to
segment floor(g * SEGMENTS / 60). SEGMENTS is 4. Since every segment boundary
falls on a group boundary, the segment of an RE does not depend on the DMRS
offset v = N_ID mod 4.

DMRS RE m lies in group m for m below 60 (symbol 1), m - 60 for m from 60 to
71 and m - 72 + 48 for m from 72 to 83 (symbol 2), and m - 84 from 84
(symbol 3). Data RE n lies in group floor(n / 3) for n below 180 (symbol 1),
floor((n - 180) / 3) for n from 180 to 215 and floor((n - 216) / 3) + 48 for
n from 216 to 251 (symbol 2), and floor((n - 252) / 3) from 252 (symbol 3).

At 4 segments each segment holds 45 data REs of symbol 1 and 45 of symbol 3,
and symbol 2 adds 36 to segments 0 and 3. The DMRS counts N_s are 42, 30,
30 and 42.

Correlation
~~~~~~~~~~~

For DMRS RE m with samples (yI, yQ) and s0 = 1 - 2 c(2m), s1 = 1 - 2 c(2m + 1),
the product with the conjugate of the unscaled DMRS symbol is

- tI = s0 yI + s1 yQ
- tQ = s0 yQ - s1 yI

For each hypothesis h and segment s, the sums A_I(h, s) and A_Q(h, s) add tI
and tQ over the DMRS REs of segment s in beat order. Each beat's terms of one
segment are added first, and the result is added to the running sum with
``sat(., 20)``. With 12-bit samples the largest magnitude is 84 * 4096 =
344,064 at 2 segments, so the saturation is never reached at 2 to 6 segments.

Decision
~~~~~~~~

E(h, s) = A_I(h, s)^2 + A_Q(h, s)^2, and the metric of hypothesis h is
M(h) = sum over s of E(h, s), exact (below 2^40). The winner h* is the
hypothesis with the largest metric, the lowest one on a tie. The candidate
is detected when floor(M(h*) / 256) >= THRESHOLD. The result field METRIC is
bits [39:20] of M(h*).

Candidate index, QCL entry and payload group
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The receiver's index t is ``s_axis_re_tuser[4:0]`` of the candidate's first
beat. The candidate index x is the value among h*, h* + 8 and h* + 16 that is
at most 19 and nearest to t, the lower one when two are equally near. The
payload group is floor(x / 8), and the QCL entry is x mod Q.

Channel estimates
~~~~~~~~~~~~~~~~~

With N_min the smallest DMRS count of any segment, the scale of segment s is
K_s = floor(256 N_min / N_s + 1/2), which is 183, 256, 256 and 183 at 4
segments. The estimate of segment s is
h_I(s) = (A_I(h*, s) K_s + 128) >> 8, and h_Q(s) alike.

Equalizer
~~~~~~~~~

For data RE n with samples (yI, yQ) in segment s,

- zI = yI h_I(s) + yQ h_Q(s)
- zQ = yQ h_I(s) - yI h_Q(s)

and with the shift L = ``LLR_SHIFT``, LLR 2n = sat127(zI shifted right by L
with round half up) and LLR 2n + 1 the same of zQ.

Combining
~~~~~~~~~

The descrambled LLR is D_i = -LLR_i where c(i + 864 h*) is 1, else LLR_i.
QCL entry q holds 864 LLRs, a valid bit and a payload group. If the entry is
not valid or holds another group, the occasion restarts it: the entry takes
D, becomes valid and takes the occasion's group. Otherwise each LLR of the
entry becomes sat127(entry_i + D_i). The entry is then streamed. START and a
core reset clear every valid bit.
