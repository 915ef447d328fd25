==========================
Symbol analyzer design
==========================

The analyzer checks the dual-polarization symbol stream that our receiver front end forwards over an LVDS cable. It removes the residual frequency offset of each polarization, recovers the carrier phase by blind phase search, decides and decodes every symbol, and counts bits, errors and cycle slips for each PRBS tributary. Results are kept per block of 65,536 symbols and are committed only when the block ends valid. The device is an LFE5U-85F, speed grade 8, in the CABGA554 package.

This document is the design as built. Every word length, rounding rule and tie rule that the bit-exact model and the RTL share is given here once. The register map and the readout formats are in ``interface.rst``.

Rates and sizes
---------------

The front end sends 250 Msymbol/s. A symbol has four 8-bit components (XI, XQ, YI, YQ), so the payload is 8 Gb/s on sixteen data pairs at 500 Mb/s. Each pair is deserialized 1:4, which gives two symbols per 125 MHz link cycle.

Recovery runs at 90 MHz with three symbols per polarization per cycle, or 270 Msymbol/s. That leaves 8% of headroom over the line rate.

A block of 65,536 symbols is 32,768 link cycles. The gap between blocks is at least 64 link cycles, so at most 65,536 of every 65,664 symbol periods carry a forwarded symbol. The average forwarded rate is therefore 249.5 Msymbol/s, while each block arrives at the full 250 Msymbol/s. The 0.2% that falls in the gaps is never forwarded, so it is not counted. Every forwarded symbol is checked.

In the core domain a block takes 21,846 cycles (65,536 = 3 x 21,845 + 1, so the last cycle carries one symbol), or 242.7 us. One block period on the link at the minimum gap is 65,664 x 4 ns = 262.7 us, so the chain gains about 20 us per block on the link. Consecutive blocks overlap in the pipeline. The verdict of a block comes about 1,600 cycles after its last symbol (see `Block verdict`_), so even a lone block with nothing behind it is committed 260 us after its first symbol entered the chain.

Link and block format
---------------------

Pairs and bit order
~~~~~~~~~~~~~~~~~~~

The left side (banks 6 and 7) carries the eight X data pairs, the frame pair and the forwarded clock pair. The right side (banks 2 and 3) carries the eight Y data pairs. The forwarded clock is a 250 MHz clock whose edges are centred on the data eyes at the transmitter.

Each data pair carries two bits of one component of each symbol. One link cycle is four bit periods, t0 to t3 in time order, and carries two symbols, s0 then s1.

.. list-table:: Data pair mapping
   :header-rows: 1

   * - Pair
     - Component
     - t0
     - t1
     - t2
     - t3
   * - X0 to X3 (p = 0 to 3)
     - XI
     - s0 bit 2p
     - s0 bit 2p+1
     - s1 bit 2p
     - s1 bit 2p+1
   * - X4 to X7 (p = 4 to 7)
     - XQ
     - s0 bit 2(p-4)
     - s0 bit 2(p-4)+1
     - s1 bit 2(p-4)
     - s1 bit 2(p-4)+1
   * - Y0 to Y7
     - YI, YQ
     - as for X
     -
     -
     -

A 4-bit word on a pair is written with t0 as its most significant bit. Components are 8-bit two's complement.

Link words
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Word
     - Value (t0 first)
     - Where
   * - Training
     - ``0011``
     - every pair, during training and in every gap
   * - Start of block
     - ``0101``
     - every pair, in the last gap cycle
   * - Idle
     - ``0000``
     - frame pair, inside a block after the header

The training word repeats every link cycle. Its four rotations are all different, so the receiver finds each pair's eye and word boundary from it (see `Training`_).

Block
~~~~~

A block is the 32,768 link cycles that follow a start-of-block cycle. The data pairs carry symbols. The frame pair carries a 64-bit header in the first 16 cycles of the block, most significant bit first, and idle words after it. The block ends when the frame pair carries the training word again. A block whose frame pair returns to training after more or fewer than 32,768 cycles is voided as too short or too long.

.. list-table:: Header
   :header-rows: 1

   * - Bits
     - Field
   * - 63:48
     - Sync word ``0xB5A3``
   * - 47:16
     - Block index, counting up by one per block sent
   * - 15:0
     - CRC-16 of the block index

The CRC is CRC-16/CCITT-FALSE (polynomial 0x1021, initial value 0xFFFF, no reflection, no final XOR) over the four index bytes, most significant byte first. The check value for the ASCII string ``123456789`` is 0x29B1.

A gap is at least 64 link cycles: training words on every pair, then one start-of-block cycle. After its clock starts, the front end sends at least 4,096 cycles of training before the first block. The analyzer uses that initial training when it sees it, but must not rely on it, because it may start after the front end. It then trains on the gaps alone, which at the minimum gap voids the first 23 blocks after its reference pair is found (see `Training`_).

Symbol scaling
~~~~~~~~~~~~~~

The front end scales symbols so that 16-QAM levels are -96, -32, 32 and 96 (unit A = 32) and QPSK levels are -64 and 64, and it saturates each component to the range -128 to 127.

Transmitter pattern
-------------------

The transmitter runs one PRBS generator per bit tributary and per polarization, free-running across blocks. 16-QAM has four tributaries per polarization and QPSK has two (t0 and t1).

.. list-table:: Tributaries
   :header-rows: 1

   * - Tributary
     - Polynomial
     - Recursion
     - Meaning
   * - t0
     - x^15 + x^14 + 1
     - b[n] = b[n-14] xor b[n-15]
     - quadrant bit 1
   * - t1
     - x^20 + x^3 + 1
     - b[n] = b[n-3] xor b[n-20]
     - quadrant bit 0
   * - t2
     - x^23 + x^18 + 1
     - b[n] = b[n-18] xor b[n-23]
     - in-quadrant I bit (16-QAM)
   * - t3
     - x^31 + x^28 + 1
     - b[n] = b[n-28] xor b[n-31]
     - in-quadrant Q bit (16-QAM)

Each polynomial is primitive with three terms. An inverted stream fails every check, because the inverted recursion has an odd number of inverted terms. The generators are not inverted.

Mapping
~~~~~~~

The quadrant value v (0 to 3) is the Gray decode of the quadrant bits: v = 2 t0 + (t0 xor t1), so (t0, t1) = 00, 01, 11, 10 give v = 0, 1, 2, 3. The inverse is t0 = v[1] and t1 = v[1] xor v[0].

In non-differential mode the symbol's quadrant is Q = v. In differential mode Q[n] = Q[n-1] + v[n] mod 4, with Q = 0 before the first symbol the transmitter sends.

The in-quadrant point is (u, w) = (3 if t2 else 1, 3 if t3 else 1) in units of A. The symbol is (u, w) turned by Q quarter turns counter-clockwise: Q = 1 gives (-w, u), Q = 2 gives (-u, -w) and Q = 3 gives (w, -u). Quadrant 0 holds positive I and Q, and quadrants are numbered counter-clockwise. The in-quadrant bits are thus invariant to a rotation of the whole constellation by a quarter turn.

QPSK sends the point (1, 1) turned by Q quarter turns, in units of 64.

Recovery chain
--------------

Each polarization has its own chain. Symbols enter three per core cycle in lanes 0, 1 and 2, in order. Every lane has a valid bit, and a block always starts in lane 0. Symbols of a block are indexed k = 0 to 65,535. Each block is processed from scratch: nothing carries over from the previous block.

The chain has four stages: the frequency-offset estimator and derotator, the phase search, the decoder with the PRBS checkers, and the slip detector with the counters. Each stage is defined below by the integer function it computes. The RTL may pipeline and reorder the arithmetic in any way that gives the same integers. Shifts written ``>>>`` are arithmetic (they round towards minus infinity).

Frequency-offset estimate
~~~~~~~~~~~~~~~~~~~~~~~~~

The estimate uses the fourth power of the first 1,440 symbols of the block (k = 0 to 1,439), which take 480 core cycles. Over these symbols we form fourth-power products at lags of 1, 8 and 64 symbols. The lag-1 angle is unambiguous over the whole range of the fourth-power method (a quarter turn per symbol) but coarse. Each longer lag is 8 times finer and is unwrapped with the shorter lag's estimate.

In 16-QAM mode only symbols of the inner and the corner ring take part, because their fourth power carries no modulation. A symbol with 6,144 <= I*I + Q*Q <= 14,336 (the middle ring, between the rings' squared radii of 2,048, 10,240 and 18,432) gives z = 0. QPSK uses every symbol. For a symbol s = (I, Q):

.. code-block:: text

   a  = I*I - Q*Q                 range -16,384 to 16,384
   b  = 2*I*Q                     range -32,512 to 32,768
   a1 = a >>> 5, b1 = b >>> 5
   c  = a1*a1 - b1*b1             computed as (a1 + b1)*(a1 - b1)
   d  = 2*a1*b1
   z  = (c >>> 8, d >>> 8)        each within -16,384 to 16,384

For each lag L in {1, 8, 64} the estimator accumulates the complex sum, without rounding, over k = L to 1,439:

.. code-block:: text

   P_L = sum z[k] * conj(z[k-L])
   Re  = zc[k]*zc[k-L] + zd[k]*zd[k-L]
   Im  = zd[k]*zc[k-L] - zc[k]*zd[k-L]

Each term is below 2^29 in magnitude, so 42-bit signed accumulators are exact.

The angle of each sum is found by a 16-step vectoring CORDIC. Angles are in units of 2^-16 turn.

.. code-block:: text

   if Re = 0 and Im = 0: A = 0, done
   m  = max(|Re|, |Im|), n = number of bits of m
   sh = max(0, n - 16)
   x  = Re >>> sh, y = Im >>> sh
   if x < 0: x = -x, y = -y, zacc = 32768 else zacc = 0
   for i = 0 to 15:
       if y >= 0: x, y, zacc = x + (y >>> i), y - (x >>> i), zacc + T[i]
       else:      x, y, zacc = x - (y >>> i), y + (x >>> i), zacc - T[i]
   A = zacc mod 65536, read as a signed 16-bit number

   T = 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0

T[i] is round(65536 atan(2^-i) / 2 pi). The x and y registers need 19 bits.

The frequency word F is in units of 2^-24 turn per symbol. With A1, A8 and A64 the three angles:

.. code-block:: text

   F1  = 64 * A1
   m8  = floor((F1 - 8*A8 + 2^18) / 2^19)
   F8  = 8*A8 + 2^19 * m8
   m64 = floor((F8 - A64 + 2^15) / 2^16)
   F   = A64 + 2^16 * m64

F is held as a 24-bit signed number. The lag-L angle is 4L times the offset per symbol, so one unit of A1, A8 and A64 is 64, 8 and 1 units of F, and a full turn of A8 and A64 is 2^19 and 2^16 units of F.

The estimator works through the 1,440 symbols at two a cycle rather than three. It writes them into a buffer of 480 words of three symbols as they arrive, and two product lanes read them back in order, one symbol each a cycle. Each lane forms the fourth power of its symbol and the symbol's three lag products, and the terms of both lanes are added into the sums. The pair 32 cycles back, which gives the lag-64 operands, comes from a block RAM of 64 pairs that is read 31 entries behind the write and registered once more, so its ports never meet at one address. The sums are integers and do not depend on the order of their terms, so they are exactly the P_L above. One CORDIC with one micro-rotation a cycle serves both polarizations and takes the six sums in turn (X lags 1, 8 and 64, then Y). It first shifts a sum right one bit a cycle until both parts lie within 17 bits, which gives the same x and y as the shift sh above. Over all symbol values the squared magnitude is at most 2^24, so a pair of symbols adds at most 2^25 to a sum, every sum is below 2^35, a sum needs at most 19 shifts, and the CORDIC gives an angle at most 20 cycles after the one before.

.. list-table:: Estimate timing in core cycles after the block's first symbol entered
   :header-rows: 1

   * - Event
     - Cycle
   * - 1,440th symbol enters
     - 479
   * - Last pair of symbols enters the product lanes
     - 720
   * - Sums complete
     - 733
   * - F of Y ready, at most
     - 873
   * - F of X and F of Y ready in the unit testbench (``make chain-unit``)
     - 796 to 798 and 844 to 846
   * - First symbol of the block reaches the derotator
     - 1,024

All symbols pass through a delay line of 1,024 core cycles, so the first symbol of the block reaches the derotator at least 151 cycles after F is ready, and the whole block is derotated with its own estimate. The estimator latency is fixed at 512 cycles after the 1,440th symbol entered (cycle 991), and the unit testbench checks every block against it. The next block's estimate is formed while the current block's tail is still being derotated.

A new block restarts the product lanes, and new sums restart the CORDIC. The lanes read the window until cycle 720, and the CORDIC reads the last of the six sums by cycle 815, 82 cycles after the sums are complete. A block shorter than 1,440 symbols starts its estimate at its end, and the word it gives is used for nothing of its own. The derotator takes the latest finished word when the block's first symbol reaches it, at cycle 1,024. A block that is followed by the next one before cycle 720 therefore gets no new word and is derotated with an older one, one followed between cycles 720 and 802 gets a word from partly overwritten sums, and one followed before cycle 1,024 by a block short enough that its word finishes first is derotated with that block's word. For example, a block of 2,104 symbols followed at the minimum gap by one of 208, whose first symbol came about 804 cycles after its own, finished its own estimate and was derotated with the short block's F = 0. Each of these takes a block of fewer than 3,072 symbols (1,024 cycles at three symbols a cycle), which is always voided as too short, because BLOCK_SYMBOLS must be at least 3,072 (checked in analyzer_core; 65,536 in the design and 4,096 in the test configuration). The solver alone is checked by ``make chain-solver`` against the formulas above, with sums that fit only through the sticky bit of the shift, and F of Y must come at most 140 cycles after the sums.

The delay line and the counting stage's history (see `Counting`_) together hold a block's symbols for 1,536 cycles. A block of 65,536 symbols takes 21,846 cycles at the chain's input. Its record ends 1,631 cycles after the cycle that carried its last symbol (1,024 in the delay line, 73 in the phase search, decoder and detector stages, 512 in the history and 22 for the record's words), measured in the unit testbench run of scenario ``qam16_diff``. This drain overlaps the next block, which enters as soon as it arrives, so it sets only the latency of a record. The rate is set at the chain's input: a block of 65,536 symbols needs 21,846 enabled cycles against one block period of 65,664 x 4 ns = 262.7 us (23,639 cycles) at the minimum gap, which leaves 7.6% (see `Core stream`_). On the live link a block's record ends about 25,200 cycles (280 us) after its first symbol.

Why three lags
~~~~~~~~~~~~~~

For noiseless 16-QAM the fourth power of all symbols has a mean of -68 A^4 but a large spread (variance about 22,000 A^8 in the real part and 4,600 A^8 in the imaginary part for A = 1). A lag-1 sum over 1,440 symbols then leaves an angle error of about 0.081 rad rms, which is 0.020 rad per symbol after division by four. Over a 64-symbol window that is a rotation of 1.3 rad, close to the quarter turn that the test phases span, so the window sums would be nearly flat and the phase search would slip. The lag-8 sum has a similar angle error but 8 times the lever arm, and the lag-64 sum 64 times. With the ambiguity of each lag resolved by the previous one the error falls to about 0.0003 rad per symbol, or 0.02 rad across a window.

Each unwrap step needs the coarse estimate's error, times 8, to stay below half a turn of the finer lag. With every 16-QAM symbol taking part, the lag-angle error was 0.093 rad rms without noise and 0.146 rad at 16 dB, and its tails are heavier than Gaussian. The model's acceptance run then resolved a lag wrongly on 1.4 to 1.7% of 16-QAM blocks, and 13 of 800 even without phase noise (record ``runs/accept-2026-12-20.md``). A wrong step leaves an offset of at least 1/512 turn per symbol, which voids or ruins the block. The inner and corner rings lie on the diagonals, so their fourth power is a negative real number with no self-noise, and only additive and phase noise remain. With the middle ring excluded the model found no failure in 4,800 16-QAM estimates, and the rms error fell from 5.9e-4 to 3.1e-4 rad per symbol at the operating point. Half the symbols, about 720, then take part in each sum.

Derotator
~~~~~~~~~

Symbol k of the block is turned back by the phase p[k] = F k mod 2^24 (so p[0] = 0). The top 10 bits, rounded, index a cosine and sine table:

.. code-block:: text

   j  = ((p[k] + 2^13) >> 14) mod 1024
   C  = round(511 cos(2 pi j / 1024)),  S = round(511 sin(2 pi j / 1024))
   yI = (I*C + Q*S + 256) >>> 9
   yQ = (Q*C - I*S + 256) >>> 9

The derotated symbol y has 9-bit components (the magnitude is at most 181). ``round`` rounds half away from zero. The table is generated by ``rtl/gen_tables.py`` and the model computes the same values itself. A unit test compares the two.

Phase search
~~~~~~~~~~~~

The phase search tries up to 16 test phases spread over a quarter turn and chooses one of them for each core cycle, which all three symbols of the cycle then use. Test phase b (0 to 15) is b/64 turn.

.. code-block:: text

   c_b = round(256 cos(2 pi b / 64)),  s_b = round(256 sin(2 pi b / 64))
   rI_b = (yI*c_b + yQ*s_b + 128) >>> 8
   rQ_b = (yQ*c_b - yI*s_b + 128) >>> 8

.. list-table:: Test-phase coefficients
   :header-rows: 1

   * - b
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
   * - c_b
     - 256
     - 255
     - 251
     - 245
     - 237
     - 226
     - 213
     - 198
     - 181
   * - s_b
     - 0
     - 25
     - 50
     - 74
     - 98
     - 121
     - 142
     - 162
     - 181

For b = 9 to 15, c_b = s_(16-b) and s_b = c_(16-b). These are constant multiplications, built from shifts and adds, with no multiplier blocks. ``make chain-metrics`` compares one lane's distances with the formulas below for every pair of 9-bit inputs in both modes.

Each rotated component is sliced and its error clipped. The distance is the sum of the error magnitudes:

.. code-block:: text

   16-QAM: level(x) = 96 if x >= 64, 32 if 0 <= x < 64, -32 if -64 <= x < 0, -96 if x < -64
           e = clamp(x - level(x), -32, 32)
           d_b = 2 (|eI| + |eQ|)                            0 to 128
   QPSK:   level(x) = 64 if x >= 0, else -64
           e = clamp(x - level(x), -64, 64)
           d_b = |eI| + |eQ|                                0 to 128

Cycle c of a block holds symbols 3c, 3c + 1 and 3c + 2, because a block starts in lane 0. A block of n symbols has C = ceil(n / 3) cycles, and when n is not a multiple of 3 its last cycle holds fewer symbols (cycle 21,845 of a 65,536-symbol block holds symbol 65,535 alone). The cycle sum of test phase b is the sum of d_b over the symbols of the cycle.

The window of cycle c is the M = 2h + 1 cycles c - h to c + h that lie inside the block (cycles 0 to C - 1). It holds N = 3M symbols centred on the cycle's middle symbol 3c + 1, and at the block edges it is clipped in whole cycles, where it simply holds fewer terms. The window sum S_b[c] is the sum of the cycle sums of b over the window. N is set by register ``PHASE_CTRL``:

.. list-table:: Window sizes
   :header-rows: 1

   * - Window code
     - 0
     - 1
     - 2
     - 3
   * - N (symbols)
     - 63
     - 33
     - 15
     - 9
   * - M (cycles)
     - 21
     - 11
     - 5
     - 3
   * - h
     - 10
     - 5
     - 2
     - 1

A sum is at most 21 x 3 x 128 = 8,064, so it needs 13 bits. For example, with N = 15 (h = 2) cycle 0 sums cycles 0 to 2 (symbols 0 to 8), cycle 1 sums cycles 0 to 3 (symbols 0 to 11) and cycle 5 sums cycles 3 to 7 (symbols 9 to 23). A 4,096-symbol block has 1,366 cycles, and its last cycle 1,365 sums cycles 1,363 to 1,365, which are the seven symbols 4,089 to 4,095.

The number of active test phases B is 16, 8 or 4. The active phases are b = 0, 16/B, 2(16/B) and so on. The chosen index bh[c] is the active b with the smallest window sum S_b[c], and on a tie the smallest such b.

One chosen phase per cycle with the L1 distance replaced a choice per symbol with the clipped squared distance and windows of 64, 32, 16 and 8 symbols centred on the symbol. At a linewidth-symbol product of 10^-5 the carrier moves far less than a test-phase step over a cycle, and the longest window keeps its length. The change costs 0.03 to 0.04 dB at a BER of 10^-3, which the model study puts down to the L1 distance alone (record ``runs/study-phase-search-area.md``), and the fixed receiver's BER is 1.04 to 1.06 times that of a float receiver with the old search (record ``runs/accept-2026-12-20d.md``). In 16-QAM the L1 distance narrows the window margin, so the unwrap keeps about 3 dB of margin below the operating points instead of at least 3.5 dB. In return one polarization's phase search packs into 11,022 logic cells instead of 19,548, with 5 block RAMs instead of 11 (record ``runs/ooc-phase-search-cycle.md``). Shared carry chains in the distances then took 423 logic cells off each lane (record ``runs/ooc-area-cuts.md``).

Unwrap
~~~~~~

The test phases repeat every quarter turn, so the phase estimate of cycle c is bh[c]/64 turn plus a whole number q[c] of quarter turns. The unwrap steps once per cycle on the index differences of consecutive cycles. For c >= 1, D = bh[c] - bh[c-1], and the quadrant step is -1 when D > 8, +1 when D < -8, and 0 otherwise. A difference of exactly +8 or -8 (half the range) takes no step. Then q[0] = 0 and q[c] = q[c-1] + step[c] mod 4.

The only loop in the phase search is this 2-bit count, which moves once per cycle.

Decision
~~~~~~~~

Every symbol k of cycle c = floor(k / 3) is decided with the cycle's phase, bh[k] = bh[c] and q[k] = q[c]. The derotated symbol is turned by this test phase with the same formula as above, z = r_bh[k]. It is formed with three multipliers per lane as k1 = c(yI + yQ), k2 = yI(-s - c), k3 = yQ(c - s), rI = k1 - k3 and rQ = k1 + k2 (before the rounding), which gives the same integers. It is then sliced with the same level function. Let m be the quadrant of the decided point (0 for positive I and Q, counter-clockwise). The absolute quadrant is Qa[k] = (m - q[k]) mod 4.

For 16-QAM the decided point is turned back into quadrant 0 by m quarter turns (m = 1 maps (I, Q) to (Q, -I), m = 2 to (-I, -Q) and m = 3 to (-Q, I)). The in-quadrant bits are t2 = 1 if the resulting I level is 96 and t3 = 1 if the resulting Q level is 96.

PRBS checkers and lock
----------------------

Every tributary has a checker with a shift register as long as its polynomial's degree. In differential mode the quadrant bits of symbol k are the Gray bits of v = Qa[k] - Qa[k-1] mod 4, and symbol 0 of a block gives no quadrant bits. In non-differential mode they are the Gray bits of v = Qa[k] - h mod 4 for the rotation h in force.

A checker starts each block unlocked. While unlocked it shifts the received bit into its register, and once the register is full it compares each received bit with the bit its register predicts and counts a run of matches (a mismatch resets the run to zero). When the run reaches the polynomial's degree, or 16 for t0, the checker locks on that symbol. From the next symbol on it runs open loop: it shifts in its own predicted bit, and the received bit only decides whether an error is counted. A checker stays locked to the end of the block.

The run must be as long as the register, because a single bit error during acquisition spoils only the two predictions that use it. With a run of 16, one error followed by 16 clean bits locked t1, t2 and t3 with the wrong bit still in the register, and the checker then predicted a wrong stream with 35 to 52% errors. At the acceptance operating points that happened to 95 of 1,600 tributaries in 16-QAM (record ``runs/accept-2026-12-20.md``). With a run of the full degree every bit in the register has been predicted and matched. Lock thus needs twice the degree in clean bits (one more for t0): t0 locks after 31 symbols at the earliest, t1 after 40, t2 after 46 and t3 after 62.

A checker never unlocks inside a block, because every block restarts the checkers and because the slip detector needs a stable prediction across a slip. A checker that has locked to a wrong stream, or whose pattern is lost, shows itself by its error count. For this the counting stage sets a sync-lost flag for a tributary when more than 256 errors fall in any aligned run of 1,024 counted bits, which are bits 1 to 1,024, 1,025 to 2,048 and so on after lock.

Rotation search in non-differential mode
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A rotated stream never passes a PRBS check. At the start of each block the quadrant bits are therefore checked under all four rotations in parallel, by four pairs of t0 and t1 checkers fed with the Gray bits of Qa[k] - h for h = 0 to 3. The first rotation for which both checkers of its pair have locked wins, and the smallest h wins a tie on the same symbol. The symbol on which the second checker of the winning pair locks is the quadrant lock symbol kq, and h0 = h. A rotation by a quarter turn swaps t0 and t1 and inverts one of them. The two quadrant tributaries use different polynomials, so a swapped stream cannot lock either.

In differential mode h0 = 0, and kq is the first symbol, from the one on which the later of the two quadrant checkers locks, on which both checkers confirm their bit. The later checker confirms its bit on its lock symbol by the match that completes its run. A checker that locked earlier confirms its bit when its prediction equals the received bit. On any other symbol kq moves on to the next one.

The expected quadrant starts from the decision on kq (see `Slip detector`_), so a wrong decision there would offset r from kq + 1 to the end of the block and be declared as a slip on kq + 1. A quarter-turn error changes only one Gray bit of the quadrant difference, and t0, which locks first, no longer compares its bits, so without the confirmation such an error passed. The acceptance runs then had 1 and 5 false slips in 10^8 clean symbols in 16-QAM and QPSK, each on symbol 41 after a lock on symbol 40, while the phase search stayed in its quarter (record ``runs/accept-2026-12-20b.md``). With it, a wrong start needs the same quarter-turn error on two consecutive decisions.

Slip detector
~~~~~~~~~~~~~

From symbol kq + 1 on, the detector compares the received absolute quadrant with the one the checkers predict. The expected quadrant Qe[k] is, in non-differential mode, the Gray decode of the predicted t0 and t1 bits, and in differential mode Qe[kq] = Qa[kq] and Qe[k] = Qe[k-1] + (Gray decode of the predicted bits) mod 4. The rotation of symbol k is r[k] = Qa[k] - Qe[k] mod 4. Without slips and errors it stays at h0.

The detector holds the rotation in force h (h0 at kq) and at most one candidate. A candidate counts each of the three other rotations j as a hypothesis of its own, with a match count m[j] and the first symbol k0[j] that showed it, and counts in o the symbols that show h again. On each valid symbol k > kq:

.. code-block:: text

   no candidate, r[k] != h:   open a candidate with m[j] = 0 for every j, o = 0, age = 1,
                              then m[r[k]] = 1 and k0[r[k]] = k
   candidate open:            age += 1
                              r[k] = h:     o += 1
                              r[k] != h:    k0[r[k]] = k if m[r[k]] = 0, then m[r[k]] += 1
                              then, in this order:
                              m[r[k]] >= 16      declare a slip to r[k], close
                              o >= 4             reject, close
                              age >= 1024        declare a slip to the leading j if m[j] > o, else reject; close

The leading hypothesis is the j with the largest m[j], and on a tie the one with the smallest step j - h mod 4. The symbol that opens a candidate counts in its m. When a candidate closes, the next symbol may open a new one. At the end of the block an open candidate is declared to its leading j if m[j] >= 8, and rejected otherwise. Either way it closes there, so a block that ends without symbols, such as one voided before its first cycle, has no candidate. (An open candidate always has o <= 3, so a slip in the last 7 symbols of a block cannot be declared.)

A slip to j has the symbol index k0 = k0[j], the first symbol that showed the new rotation, and the step j - h mod 4 (1, 2 or 3 quarter turns), and h = j from then on. A quarter-turn phase step injected into the channel at symbol k shows in r exactly at k, because each symbol's quadrant is decided alone. A candidate closes by its 49th symbol, because while it is open o is at most 3 and every m[j] at most 15. The age >= 1024 row therefore never fires. It stays in the definition as the deadline, and the RTL keeps no age. Every candidate is decided within 49 symbols, far inside the 1,024-symbol deadline.

A candidate used to follow only the rotation of the symbol that opened it. When that symbol was a decision error just before or on a slip, the rotation after the slip was neither h nor the candidate's, so the candidate could neither confirm nor reject. It held until the deadline, four chance returns to h or the block end, and the slip was declared late with the wrong step and a correcting slip, or not at all. In the acceptance slip runs that happened to 25 of 9,600 slips and gave all 20 false slips that did not come from a wrong start (record ``runs/accept-2026-12-20b.md``). With a count per hypothesis the new rotation confirms on its 16th symbol whatever the opening symbol showed.

A slip before kq cannot be seen, because there is no prediction yet. In differential mode it costs one wrong quadrant symbol during acquisition, which only delays lock. In non-differential mode the search simply finds the rotation after the slip. Such a slip is not logged and causes no counted errors. With the earliest quadrant lock on symbol 40 (39 in non-differential mode) this covers slips in about the first 40 to 70 symbols of a block.

A false slip is a declared slip that does not match a slip injected into the channel within 16 symbols. In a run without injected slips every declared slip is false.

A polarization holds at most 32 declared slips per block, including one declared at the block's end. The 33rd voids the block with cause 14, and the void record carries the block's index.

Counting
~~~~~~~~

Error flags and rotations pass through a history of 512 cycles (1,536 symbols) in the unit's RAM. That is longer than the 1,024-symbol deadline plus the detector's pipeline, and far longer than the 49 symbols a candidate can stay open. The counting stage at the end of the history knows the rotation h(k) that was in force at every symbol, as the detector finally decided it, and counts with it. A queued slip that has not been applied when its block's last symbol leaves the history is dropped, so that no later block waits behind it. The history holds r[k], the predicted t0 and t1 bits and the t2 and t3 error flags of each symbol.

With e[k] = r[k] - h(k) mod 4, the quadrant tributaries are counted for k > kq as follows. In non-differential mode the received value is v = Qe[k] + e[k]. In differential mode it is v = (Gray decode of the predicted bits) + e[k] - e[k-1], with e[kq] = 0. The errors of t0 and t1 are the Gray bits of v compared with the predicted bits. The in-quadrant tributaries t2 and t3 are counted from the symbol after their own lock, and a rotation does not touch them.

Thus the one wrong differential symbol at a slip, and in non-differential mode every symbol from k0 to the declaration, are not counted as errors. A rejected candidate's symbols are counted as the plain errors they are.

A tributary counts one bit per symbol after its lock. The per-block counts fit in 17 bits. The quadrant tributaries t0 and t1 count from kq + 1, and both report locked exactly when kq was reached, in either mode. Without kq, h0 and the rotation at the end of the block are 0. The sync-lost flag is set as soon as a run of 1,024 counted bits, the last partial run included, holds more than 256 errors.

Block verdict
~~~~~~~~~~~~~

A block ends valid when both sides delivered exactly 65,536 symbols, the header CRC passed, every pair gave its start-of-block word, neither side was voided on the way and neither polarization overflowed its slip queue (see `Void causes`_). The verdict travels down the chain with the block's last symbol. When the last symbol leaves the counting stage the block commits: its per-block counts are added to the 48-bit cumulative counters, its slips go to the slip log and its block record to the result stream. A voided block leaves only a void record. Its counts, slips, histogram counts and error-vector sums are dropped, and the cumulative counters are kept.

The latency from a block's last symbol at the merger to its commit is fixed by the pipeline (estimator delay line 1,024 cycles, window look-ahead, decoder and detector stages, and the 512-cycle history, about 1,600 cycles in all). In the testbench run of ``tests/cases/smoke.case`` the last block's record ended 1,631 core cycles after the cycle that carried its last symbol and ``block_end``, which includes the 22 words of the record. After its last symbol, if the next block has not started, the chain runs with its clock enable high and all lanes invalid until the verdict. Inside a block it stalls only when a full input word is missing. Invalid lanes change no state, so live and playback results are equal.

Void causes
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Code
     - Cause
   * - 1
     - Header sync word or CRC error
   * - 2
     - An X pair or the frame pair missed the start-of-block word or changed its word boundary
   * - 3
     - A Y pair missed the start-of-block word or changed its word boundary
   * - 4
     - Block too short
   * - 5
     - Block too long
   * - 6
     - link_l heartbeat lost while the link PLL stays locked (a stopped forwarded clock gives cause 8, so only the link unit bench, which stops link_l alone, produces it)
   * - 7
     - link_r clock lost (heartbeat timeout)
   * - 8
     - Link PLL lost lock, which includes every stop of the forwarded clock
   * - 9
     - link_l reset
   * - 10
     - link_r reset
   * - 11
     - Link FIFO overflow
   * - 12
     - The two sides' words do not form one block at the merger (a partner start missing, or a start, end or data word out of place)
   * - 13
     - Core reset
   * - 14
     - Slip queue overflow
   * - 15
     - Link training not complete

When several causes hit one block, the record carries the first one seen at the merger. Causes seen in the same cycle take the smallest code. Cause 14 comes from the chain and is given only to a block that the merger passed as valid.

Result stream
~~~~~~~~~~~~~

The core domain writes records of 32-bit words to the result stream, which feeds the event log and the host readout. For each committed block, its slip records (X first, then Y, each in index order) come first and its block record last. A voided block writes one void record.

.. list-table:: Block record (22 words)
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 0
     - 31:24
     - 0xB1
   * -
     - 23
     - 1 for 16-QAM, 0 for QPSK
   * -
     - 22
     - 1 for differential mode
   * -
     - 21:16
     - 0
   * -
     - 15:0
     - 22, the record length in words
   * - 1
     - 31:0
     - Block index from the header
   * - 2, 12
     - 31:28
     - Locked tributaries t3 to t0, of X (word 2) and Y (word 12)
   * -
     - 27:24
     - Sync-lost flags t3 to t0
   * -
     - 23:22
     - h0, the rotation at kq
   * -
     - 21:20
     - The rotation in force at the end of the block
   * -
     - 19:16
     - 0
   * -
     - 15:0
     - Number of slips declared in the block
   * - 3, 13
     - 31:0
     - Frequency word F, sign-extended
   * - 4 to 11, 14 to 21
     - 31:0
     - Bits then errors of t0, t1, t2 and t3 (two words each)

.. list-table:: Slip record (2 words)
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 0
     - 31:24
     - 0xB2
   * -
     - 23
     - Polarization, 0 for X and 1 for Y
   * -
     - 22:18
     - 0
   * -
     - 17:16
     - Step in quarter turns
   * -
     - 15:0
     - Symbol index k0
   * - 1
     - 31:0
     - Block index

.. list-table:: Void record (2 words)
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 0
     - 31:24
     - 0xB0
   * -
     - 23:20
     - Void cause
   * -
     - 19:0
     - 0
   * - 1
     - 31:0
     - Block index from the header for causes 4 and 5 after a good header and for cause 14, otherwise 0xFFFFFFFF. A Y mark with cause 4 or 5 that reaches the merger before X's index word carries 0xFFFFFFFF.

Unused tributaries (t2 and t3 in QPSK) report zero bits, zero errors and not locked.

Counter snapshot
~~~~~~~~~~~~~~~~

The host reads the cumulative counters only as a snapshot, so that one set of values always belongs to one block boundary. ``core_regs`` copies the 16 tributary counters and the block and slip counters over the core's counter read port, and adds the last committed index and the void records per cause, which it keeps itself from the core's commit pulses (``commit_block``, ``commit_void``, ``commit_cause``, ``commit_index``), and the event log's count of dropped records. The copy goes into a 64-word block RAM whose word w is the register at 0x1100 + 4w, one word a cycle, 54 words in all.

While the copy runs, ``core_regs`` holds ``counter_hold`` high and the core's record writer sees no room in its output FIFO, so no record ends. A record's counts land in the cycle after its last word, so the first counter is read in the second cycle of the hold, and nothing moves until the hold falls. The write that asked for the copy is answered in the 57th core cycle after its request, together with the clear when bit 1 was written too. The clear then acts in the cycle in which the hold falls, so a record that waited commits after it.

.. list-table:: Core register answers
   :header-rows: 1

   * - Access
     - Answer after the request (core cycles)
   * - ``PHASE_CTRL``, a ``COUNTER_CTRL`` write without bit 0, a write to a read-only register of 0x1100 to 0x11FC or 0x1500 to 0x15FC
     - 1
   * - Read of 0x1100 to 0x11FC (snapshot RAM)
     - 2
   * - Read of 0x1500 to 0x15FC (link status select, then the receiver's registered word)
     - 3
   * - ``COUNTER_CTRL`` write with bit 0
     - 57

The hold stops the result stream for at most 57 cycles. Verdicts wait in the core's 8-entry queue meanwhile, and a block arrives only every 21,845 cycles at full rate, so the queue cannot fill from one snapshot. Snapshots written back to back (a burst write of ``COUNTER_CTRL``, about 68 core cycles apart) leave the writer about one cycle in six, so the longest record group (150 words) takes about 900 cycles. With the hold high for 56 of every 57 cycles the writer falls behind a 4,096-symbol block and the core's block-result snapshot is overrun (error flag 2), and with 56 of every 61 it keeps up. A core reset clears the hold at once, and a copy cut short leaves the RAM partly updated; the register bus answers that write busy. The snapshot RAM, the void counts and the last index have no reset and start from their configuration values (all zero, the last index 0xFFFF_FFFF).

``make regs-unit`` checks every ``SNAP_`` and ``LINK_`` word against a model of the counter port and the status port, 150 snapshots with commits requested around and inside each copy, a clear with a commit in its cycle, and a core reset in each of the 56 cycles of a copy. ``make regs-selftest`` plants commits during the copy, commits in the first cycle of the hold, and a status table shifted by one select, and requires the bench to fail on each.

Mode settings
~~~~~~~~~~~~~

The chain reads its mode at the first symbol of each block and keeps it to the end of the block. A change written in mid-block applies from the next block.

In 16-QAM, 4 test phases make decision errors even without noise with any window shorter than 63 symbols, and so do 8 test phases with the 9-symbol window. The acceptance runs use 16 test phases and the 63-symbol window.

.. list-table:: Core control word (register ``PHASE_CTRL``)
   :header-rows: 1

   * - Bits
     - Field
     - Reset
     - Values
   * - 0
     - 16-QAM
     - 1
     - 1 for 16-QAM, 0 for QPSK
   * - 1
     - Differential
     - 1
     - 1 for differential quadrant coding
   * - 3:2
     - Test phases
     - 0
     - 0 for 16, 1 for 8, 2 for 4 (3 is kept as written and selects 16)
   * - 5:4
     - Window
     - 0
     - 0 for 63, 1 for 33, 2 for 15, 3 for 9 symbols (21, 11, 5 and 3 cycles)

Link receiver
-------------

Each side has its own link clock domain: link_l for X, the frame pair and the forwarded clock, and link_r for Y. Each pair passes a DELAYF and an IDDRX2F, which deliver a 4-bit word per 125 MHz link cycle, and a fabric bit-slip that selects the word boundary out of the last eight received bits.

Training
~~~~~~~~

Training uses training words wherever they appear, in the front end's initial
training and in every gap. A side starts training when it sees the link PLL
locked and holds no valid training: after configuration, after its training
failed, or after a lock that returned while its training was not complete. It
then loads every DELAYF of the side to tap 0.

A pair word is *steady* in a cycle when it is one of the four rotations of the
training word and equals the word of the previous cycle. In the search, all
pairs of the side sit at one search tap, first tap 0 and then 40 taps higher
(modulo 128) every 512 cycles. The lowest-numbered pair that is steady for 16
cycles in a row at the search tap becomes the reference in the next cycle, and
the word of its 16th steady cycle is kept. Nothing counts while the pairs step
to a new search tap.

The reference marks a training run while it has shown its training word for at
least 8 cycles in a row. All other pairs of the side sweep taps 0 to 127
together, one tap per slot of four cycles, and only while a run is in progress.
A slot steps the swept pairs by one tap in its first cycle. The two words
compared are the fifth and sixth after the step; the tap passes when both are
the same rotation of the training word. The slot counts only if the reference
showed its training word from the cycle before the first compared word to the
cycle after the second; otherwise its tap is tested again in the next run. A
gap of the minimum length (63 training cycles) holds 12 counted slots, so a
sweep needs 11 such gaps after the one in which it starts.

A reference on the edge of its eye can be steady for 16 cycles by chance and
then break its training runs with single wrong words. A *glitch* is one word
other than the reference's training word inside a training run, followed by
two training words. A reference that shows its second glitch in one sweep is
dropped: the side loads every DELAYF to tap 0 and searches again from the next
search tap, and the restart count goes up by one. At the end of a gap the
start-of-block word looks like a glitch only when the first two data words
both equal the reference's training word, about once in 256 gaps.

Each counted slot writes the result of its tap into the side's eye memory, one
block RAM word per tap with three bits per pair: whether the pair passed, and
the rotation of its word. When the sweep has passed tap 127 the side scans the
eye memory. It reads the 128 words back, one a cycle, for three pairs at a time
(pairs 0 to 2, 3 to 5 and 6 to 8), and skips a group in which no pair was
swept. The first sweep of either side is scanned in three groups and its scan
takes 390 cycles from the end of the sweep to the start of centring. The
second sweep has one pair and its scan takes 134 cycles.

For each swept pair the scan takes the longest run of passing taps, where a
pass with a different rotation from the previous pass starts a new run, and the
lowest run wins a tie. The pair's centre is the run's first tap plus half its
length, rounded down, its eye width is the run length, and its word boundary is
the run's rotation. For example, a pair that passes at taps 5 to 24 with one
rotation and at taps 70 to 89 with another has two runs of 20 taps, and the
lower one wins, which gives centre 15 and width 20. A run may end at tap 127 or
start at tap 0. The swept pairs then step down together from tap 127, one tap
every second cycle, each stopping at its own centre. A swept pair whose longest
run is shorter than 16 taps fails the sweep and the side starts again with the
search. Until a side is trained its taps may move in any cycle, because all its
blocks are void.

The lowest-numbered centred pair then becomes the reference, and the first
reference is swept and centred alone in the same way. The next start of block
that follows at least 8 cycles of training on every pair aligns the side (see
`Word order across pairs`_). If every pair shows the start-of-block word there,
the side is trained and the block that starts there is the first valid one.
Otherwise that block is voided with cause 15 and the next start is tried.

With minimum gaps and a front end that was already streaming, a side that finds
its reference in the gap before block n voids blocks n to n + 22 with cause 15,
and block n + 23 is the first valid one. The first sweep counts slots in that
gap and in the gaps before blocks n + 1 to n + 11, and ends in the last of
them. The scan and the descent take up to 390 + 2 x 119 + 3 = 631 cycles, far
more than a gap, so the second sweep counts slots from the gap before block
n + 12 and ends in the gap before block n + 22. Its scan and descent end inside
block n + 22, and the start of block n + 23 aligns the side. This was the
outcome for both sides on all seven seeds of the unit bench (4,096-symbol
blocks, lock in the middle of a block, ``link_bench gaps``). How many slots the
first gap still holds depends on the cycle in which the reference was found, so
a case whose outcome must be predicted exactly should place the lock in the
middle of a block.

In the initial training the sides were aligned 1,843 to 2,148 cycles after the
lock on those seven seeds (``link_bench initial``). The slowest is the left
side of seed 5, whose first reference showed two glitches and was dropped.
Every further search tap that the search needs adds 512 cycles, so the front
end's 4,096 cycles leave room for three.

While a side sweeps, scans or centres, its reference also finds each start of
block, and the framer writes a start word and a void mark with cause 15 for it.

Tracking
~~~~~~~~

Once trained, a side recognises a gap when every pair, except a pair being
probed, shows a rotation of the training word for two cycles in a row. In every
gap each pair's word boundary is checked: a pair that is steady on a rotation
other than its own for 4 cycles takes that rotation, the next start of block is
voided with cause 2 (left side) or 3 (right side), and the pair delays are
learned again at that start.

One eye edge of one pair is probed per gap, the pairs in turn, the low edge in
one gap and the high edge in the next. The probe offset is a quarter of the
pair's eye width, at most 10 taps. The probed pair steps out from the start of
the gap, is tested with the two-word rule above against its own word, and steps
back to its centre in the same gap. No tap step is issued later than 56 cycles
after the gap was recognised, so every tap is settled before the start of
block. After the high edge, exactly one failing edge moves the centre by one tap
away from it. A probe that a short gap interrupts returns to the centre in the
next gap and is repeated. A pair with an eye narrower than 16 taps is not
probed.

The tracking therefore follows a drift of one tap per pair in each round of
probes over the side's pairs (two gaps a pair). A pair whose delay drifts
faster can cross its sampling point before it is moved. The block after the
crossing can then be voided with cause 12 (that side saw no start) as well as
with cause 2 or 3, and blocks are voided with cause 2 or 3 until the word
boundary has been learned again. With a pair drifting about 250 ps a
gap, the block after the crossing was voided with cause 12, the next with
cause 2 or 3, and the side then recovered.

A side that sees no training run for 4 x (BLOCK_SYMBOLS / 2 + 256) link cycles
(132,096 cycles, 1.06 ms, for 65,536-symbol blocks) drops its training and
starts again with the search. Tap settings change only by training, so a reset
of a link domain keeps them, and a trained side keeps its training through a
loss of the link PLL lock. While the lock is low a side moves no tap and
reports no start of block.

Word order across pairs
~~~~~~~~~~~~~~~~~~~~~~~

Each pair's bit-slip takes its word from the last eight received bits at the
offset given by its training rotation. A start of block is looked for over
three cycles from the first pair that shows the start-of-block word, provided
every pair has shown training for at least 8 cycles before it. When the side
aligns, each pair gets a delay of 0 to 2 cycles so that all pairs show the word
in the third cycle, and the framer sees the start there. Afterwards a pair that
does not show the word in its learned cycle voids the block with cause 2 or 3.
Skew up to one bit period between pairs, plus the tap difference of their
centres, stays within this window.

Framers, FIFOs and void marks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each side's framer writes a start word at every start of block it sees, one
data word per link cycle, and then an end word or a void mark. A trained side
whose start of block came with a cause (2, 3 or 15) writes the start word and,
in the next cycle, a void mark with that cause. A side in the search writes
nothing.

The framer registers the training's words, start flag and cause on the way
in, together with two copies of the side's link reset, one for its own logic
and one that the FIFO writer takes as its reset. The side's reset flop
therefore drives two flops per framer and none of its logic, so a long route
from it ends at a flop.
Because the reset and the inputs move together, every rule here that counts
cycles from a link reset holds at the training's output as before. For example,
a start that the training reports in the first cycle after the link reset is
taken, and a block cut by the reset is closed by the void mark with cause 9 or
10.

The framer decides the words of a cycle one cycle before they join its output
queue of four words, and a word goes straight to the FIFO while that queue is
empty, so the decision adds no cycle between the pairs and the FIFO and the
input register adds one. The room it decides against comes from the queue
count of the cycle before and allows for the two words that can be in flight:
one more word is taken while the queue holds at most one, two while it is
empty.

The X framer takes the header from the frame pair in block words 0 to 15 and
checks the sync word and the CRC at word 16. The block ends at the first word,
from word 16 on, in which the frame pair shows the training word. When that is
word BLOCK_SYMBOLS / 2 the framer writes the index word and the end word, or a
void mark with cause 1 if the header failed. When it comes earlier it writes the
index word and a void mark with cause 4, and when word BLOCK_SYMBOLS / 2 shows
no training it writes the index word and a void mark with cause 5. A failed
header gives cause 1 in every case and no index word. The Y framer writes the
end word when every Y pair shows the training word at word BLOCK_SYMBOLS / 2, a
void mark with cause 5 when one does not, and a void mark with cause 4 when
every Y pair shows training earlier. A start of block that arrives inside a
block ends that block with cause 4 (cause 1 if its header was not complete or
failed).

Each side has two FIFOs of 512 words, even and odd link words, each in one
block RAM with its own Gray pointers. The writer raises full from counts that
are two cycles old, so it stops at 510 words of each RAM when it writes every
cycle. The reader's pops are registered and reach the RAM queues a cycle
later, so the read port always shows the two words behind those still being
popped. A data word the FIFO cannot take starts an overflow: the framer writes a
void mark with cause 11 as soon as there is space and drops everything until the
next start of block. A start of block that cannot be written is written later,
followed by a void mark with cause 11, if space appears within 64 link cycles;
otherwise that block leaves no record.

The FIFO pointers are never cleared by a reset. A flush is started by the core
side: the request is synchronized to the writer, which accepts no word while it
sees it; when the pause is seen back in the core domain and two more cycles have
passed, both read pointers are set to the write pointers, and the request is
dropped. The merger flushes both sides after a core reset and after the link PLL
lock returns.

Merger
~~~~~~

Between blocks the merger drops, two a cycle, every head word that is not a
start of block. When both heads hold a start of block, the block begins. When
one head holds a start and the other side's FIFO is empty for 32 core cycles
(the count holds while the other side still shows words being dropped), the
block is voided with cause 12, or 15 if the missing side is not trained, and the
waiting side's block is dropped.

Inside a block the merger reads the heads in lockstep and takes the X index word
when it reaches the head. The block is voided when:

* a void mark reaches either head (a Y mark with cause 4 or 5 waits until X shows
  its next word, so that X's index word is read first; when that word is data,
  no index is read and the void carries 0xFFFFFFFF);
* the heads cannot belong to one block: a start of block inside the block, an
  end word facing a data word, or data after the block's last word (cause 12);
* the merger waits for a word of a side whose heartbeat has been missing for 64
  core cycles (cause 6 for link_l, 7 for link_r);
* the synchronized link PLL lock falls (cause 8).

Causes seen in the same cycle take the smallest code. The merger writes a
void to the core stream three cycles after the cycle that decided it. After a
void the merger drops both sides to their next start of block. A block that ends with both end
words after exactly BLOCK_SYMBOLS symbols is valid. A void from the merger carries
the header's block index only for causes 4 and 5 after a good header, and
0xFFFFFFFF otherwise.

A core reset voids the block that the merger had in flight with cause 13. The
merger ends it with a void end of its own after the reset, which the chain
writes as a cause-13 record with index 0xFFFFFFFF after its own (see `Reset of
one domain`_). The merger then flushes both sides and waits for the next
starts. While the link PLL lock is low the merger
drops every word; when the lock returns it flushes both sides.

Gearbox
~~~~~~~

The gearbox alternates between cycles that take two words of each side and
keep the last symbol, and cycles that take one word behind the kept symbol. It
presents a cycle only when the words it needs are at both heads. A block of
3n + 1 symbols therefore ends with the kept symbol alone in lane 0, and
BLOCK_SYMBOLS must be of that form (65,536 and 4,096 are). The last cycle is
presented with ``block_end`` once both end words are read.

Core stream
~~~~~~~~~~~

The gearbox drives both chains with one stream.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``ce``
     - 1
     - Clock enable of the whole chain
   * - ``lane_valid``
     - 3
     - Valid symbol in lane 0, 1, 2
   * - ``block_start``
     - 1
     - Lane 0 holds symbol 0 of a block
   * - ``block_end``
     - 1
     - The highest valid lane holds the block's last symbol, or the block ends here empty when voided
   * - ``block_void``
     - 1
     - With ``block_end``: the block is void
   * - ``void_cause``
     - 4
     - With ``block_void``
   * - ``block_index``
     - 32
     - With ``block_end``, 0xFFFFFFFF when no good header was received
   * - ``x``, ``y``
     - 3 x 16 each
     - I in bits 15:8, Q in bits 7:0 of each lane

``ce`` is low only inside a block, from ``block_start`` to ``block_end``, while
a needed word is missing or ``stall`` is high; outside a block it is high with
every lane invalid. ``stall`` is registered at the unit's input and takes effect
one cycle after it is raised. A void block ends with one cycle in which
``block_end``, ``block_void`` and ``void_cause`` are set and no lane is valid;
a block voided before its first cycle has no ``block_start``. With the chain
held by ``stall`` for more than about 7% of core cycles, the live link outruns
the gearbox and the FIFOs overflow (cause 11).

The chain and the statistics never see ``ce`` as one net. The merger and the
playback source each give the value that their ``ce`` register takes at the next
edge outside a reset (``ce_next``), and ``core_source_select`` registers the
selected one in 21 flops of its own, one per group of consumers: the core's
input stage, verdicts and frequency solver; in each chain the estimator, the
derotator with the chain's own registers, the metrics of each of the three
lanes, the rest of the phase search, and the decoder with the slip detector and
counting; in the statistics the capture ring, each histogram plane, the error
stages and each error-vector plane. Every copy equals the selected ``ce`` in
every cycle, so no signal moves by a cycle. The Verilator testbenches check
each copy against the selected ``ce`` at every edge, except the first edge after
a core reset that was asserted between edges, where ``playback_selected`` is
cleared asynchronously and switches the selected ``ce`` outside the clock. In the
synthesis of commit 848c993 the largest copy drives 2,790 loads (one chain's
estimator), where the single net drove 29,761 before.

The merger forms its ``ce_next`` in one LUT from three terms that it registers
a cycle ahead, from the next values of its own state, of ``stall`` and of each
FIFO pair's read window (``next_valid``, ``next_kinds``), so that the link's
part of the path to the copies is one LUT after a register and the selection
in ``core_source_select`` adds its own. The terms leave out the
FIFO flush and the reset, because no flush runs while a block is read and
``ce_next`` is not used in a reset. In Verilator the merger checks in every
cycle outside a reset that ``ce_next`` equals its decision.

Resets and clock loss
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Event
     - Effect
   * - link_l or link_r reset inside a block
     - The block is voided with cause 9 or 10 by the framer's void mark after the
       reset; a start of block in the first cycle after the reset is taken
   * - link reset in a gap
     - No block is voided unless the reset covers the start of block, in which
       case that block is voided at the merger (cause 12)
   * - Core reset
     - One void record with cause 13 that stands for all the blocks in the
       chain, and a second one when the merger had a block in flight; no
       record when neither the chain nor the merger holds a block; FIFOs
       flushed; the next block pair starts normally
   * - The forwarded clock stops
     - The link PLL loses lock, so the block in flight is voided with cause 8
       and both sides report no start of block until the lock returns. A
       left-side clock stop therefore never gives cause 6. The block before a
       gap is voided if the stop begins at gap cycle 12 or earlier (cycle 0 is
       the first training cycle) and is intact from gap cycle 20 on. A side
       takes starts again once its framer leaves reset after the edge clock
       start-up, which in the testbench is 583 link cycles after the clock
       returns on the left and 708 on the right. A start before that leaves no
       record, or is voided with cause 12 when only the left side sees it. The
       restarted edge clocks may move a pair's word boundary, in which case the
       first start after the relock is voided with cause 2 or 3
   * - link_r clock stops inside a block
     - Cause 7 once the merger waits for that side for 64 core cycles. The link
       PLL stays locked
   * - link_r clock stops in a gap
     - The block before it is voided (cause 7) if the stop begins at gap cycle
       8 or earlier, because its last words are still in the receiver, and it
       is intact if the stop begins at gap cycle 12 or later. Between the two
       the outcome depends on skew and clock phase. A stop over a start of block
       voids that block (cause 12)
   * - Link PLL lock lost
     - The block in flight is voided with cause 8; a trained side keeps its
       training
   * - FIFO overflow
     - The affected block is voided with cause 11, unless an earlier cause
       reached the merger first

Clock crossings
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - To
     - Method
     - Bound
   * - Locks of the left and right link PLLs
     - asynchronous
     - link_l, link_r, core
     - two-flop synchronizer for each lock in each domain, ANDed after it
     - none (level)
   * - FIFO write pointers, 2 x 10 bits a side
     - link_l, link_r
     - core
     - Gray code, two-flop synchronizer
     - skew between bits under one link_l / link_r period (8 ns)
   * - FIFO read pointers, 2 x 10 bits a side
     - core
     - link_l, link_r
     - Gray code, two-flop synchronizer
     - skew between bits under one link_l / link_r period (8 ns), the shorter
       of the two
   * - FIFO RAM data (DP16KD, write port link, read port core)
     - link_l, link_r
     - core
     - read only after the synchronized write pointer covers the word
     - none beyond the pointer bound
   * - Flush request
     - core
     - link_l, link_r
     - level, two-flop synchronizer, four-phase handshake
     - none (level)
   * - Flush pause
     - link_l, link_r
     - core
     - level, two-flop synchronizer
     - none (level)
   * - Heartbeat (bit 3 of a free-running count)
     - link_l, link_r
     - core
     - two-flop synchronizer, change detector
     - none (toggles every 64 ns)
   * - Trained flags
     - link_l, link_r
     - core
     - two-flop synchronizer
     - none (level)
   * - Status snapshot (199 and 179 bits) with a toggle
     - link_l, link_r
     - core
     - toggle synchronized by two flops; data copied two cycles after the
       toggle is seen, held 256 link cycles
     - data path under 8 ns, the crossing check's rule (the copy itself would
       allow two core periods)

Status
~~~~~~

``status_select`` (core domain) picks the word returned on ``status_word`` in
the next cycle. The trained flags, the cause and the block counts are core
domain values. The training states, the counts of select 3 and the pair
entries come from the status snapshot, refreshed every 256 link cycles.
Unlisted selects read 0.

.. list-table::
   :header-rows: 1

   * - Select
     - Bits
     - Field
   * - 0
     - 1:0
     - Trained, left (X) and right (Y)
   * -
     - 10:8, 14:12
     - Training state of left and right: 0 off, 1 search, 2 sweep, 3 centring,
       4 aligning, 5 tracking, 6 scan
   * -
     - 19:16
     - Cause of the last void block
   * - 1
     - 31:0
     - Blocks ended (valid and void)
   * - 2
     - 31:0
     - Blocks voided
   * - 3
     - 7:0, 15:8
     - Left word-boundary changes, left training restarts
   * -
     - 23:16, 31:24
     - Right word-boundary changes, right training restarts
   * - 8 to 15, 16
     - 7:0
     - Pair X0 to X7, frame pair: eye width in taps
   * -
     - 14:8
     - Centre tap
   * -
     - 17:16
     - Bit-slip offset
   * -
     - 19:18
     - Cycle delay
   * - 24 to 31
     - as above
     - Pairs Y0 to Y7

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Source
   * - link_l
     - 125 MHz (edge clock 250 MHz)
     - Forwarded clock on C2 into the link PLL (upper left), left ECLKSYNCB and CLKDIVF
   * - link_r
     - 125 MHz (edge clock 250 MHz)
     - Right PLL (lower right), fed from the link PLL's CLKOS through a DCCA on the primary clock network, right ECLKSYNCB and CLKDIVF
   * - core
     - 90 MHz
     - Core PLL (lower left), fed from the 25 MHz oscillator through a DCCA
   * - mem
     - 125 MHz, with a 90 degree output for the RGMII transmit clock and a 180 degree output for the SDRAM clock, both leaving through ODDRX1F
     - Mem PLL (upper right), from the oscillator on its own input pin A24
   * - eth_rx
     - 125 MHz
     - PHY receive clock on K23 (PCLKT2_1)

The link PLL cannot drive the right edge clocks: the ECLKSYNC inputs of banks 2 and 3 take only the upper-right and lower-right PLLs, their PCLKT pins and a fabric input. The right side therefore has a PLL of its own, so all four PLLs are used. The I/O ring place and route that decided this is recorded in ``runs/io-ring-2026-12-20.md``. Each side's static phase to its data is removed by training like any pair skew.

.. list-table:: PLL settings (all within 3.125 to 400 MHz at the PFD and 400 to 800 MHz at the VCO)
   :header-rows: 1

   * - PLL
     - Input
     - CLKI_DIV, CLKFB_DIV
     - VCO
     - Outputs
   * - Link (ULC)
     - 250 MHz
     - 1, 1
     - 500 MHz
     - CLKOP 250 MHz, CLKOS 250 MHz
   * - Right (LRC)
     - 250 MHz
     - 1, 1
     - 500 MHz
     - CLKOP 250 MHz
   * - Mem (URC)
     - 25 MHz
     - 1, 5
     - 625 MHz
     - 125 MHz at 0, 90 and 180 degrees
   * - Core (LLC)
     - 25 MHz
     - 5, 18
     - 630 MHz
     - CLKOP 90 MHz

Each clock is constrained in ``constraints/analyzer.lpf`` at the frequency below, and the pin check compares every ``FREQUENCY`` statement with this table.

.. list-table:: Clock constraints
   :header-rows: 1

   * - Port or net
     - MHz
   * - ``osc_clk`` (port)
     - 25
   * - ``lvds_clock`` (port)
     - 250
   * - ``rgmii_rxc`` (port)
     - 125
   * - ``eclk_l`` (net)
     - 250
   * - ``eclk_r`` (net)
     - 250
   * - ``sclk_l`` (net)
     - 125
   * - ``sclk_r`` (net)
     - 125
   * - ``clk_core`` (net)
     - 90
   * - ``clk_mem`` (net)
     - 125

Edge clock start-up
~~~~~~~~~~~~~~~~~~~

Each side's CLKDIVF and the 1:4 gearing of its IDDRX2F cells must start on the same edge clock edge. A small sequencer per side, clocked by the oscillator, waits until its PLLs have been locked for 64 oscillator cycles, holds the CLKDIVF in reset, stops the edge clock with the ECLKSYNCB's STOP input, releases the divider while the clock is stopped and restarts the clock, each step lasting 8 oscillator cycles (320 ns). The side is then ready. A loss of lock starts the sequence again. The side is ready about 3.6 us after lock. IDDRX2F resets must not be used to restart the gearing while the edge clock runs.

Resets
------

Each of link_l, link_r, core, mem and eth_rx has one reset, asserted at once and released on the third rising edge of its own clock after its last cause clears. The causes are:

.. list-table::
   :header-rows: 1

   * - Reset
     - Causes
   * - link_l
     - ``reset_n`` low, link_l request, left side not ready (link PLL unlocked or edge clock start-up running)
   * - link_r
     - ``reset_n`` low, link_r request, right side not ready (link or right PLL unlocked, or start-up running)
   * - core
     - ``reset_n`` low, core request, core PLL unlocked
   * - mem
     - ``reset_n`` low, mem request, mem PLL unlocked
   * - eth_rx
     - ``reset_n`` low, eth_rx request, PHY reset output low. It is released on the receive clock, so it holds until the PHY sends that clock.

The requests come from ``RESET_CTRL`` through the register bridge. The testbench can also drive them directly, ORed with ``RESET_CTRL``.

The last flop of the core and mem synchronizers is built several times, each copy fed by the stage before it and set by the same causes, so every copy releases on the same edge. Each unit takes a copy of its own, and the two recovery chains, the histograms, the error vectors and the two link FIFO read sides take one each apart from the rest of their unit, so that no reset net carries the loads of several units. Each copy drives a smaller net, but nextpnr places the copies beside their synchronizer, because they share their clock, set and data nets and a driver inside the box of its loads gains no wire length by moving, so a copy's route to distant loads stays long (``runs/trial-2026-12-21-reset-copies.md``).

.. list-table::
   :header-rows: 1

   * - Reset
     - Copies
     - Units
   * - core
     - 14
     - top level, link merger, link FIFO X read side, link FIFO Y read side, core source select, core registers, analyzer core, chain X, chain Y, statistics, histograms, error vectors, memory unit, host unit
   * - mem
     - 3
     - memory unit, flash writer, host unit

Every domain reset is asserted from configuration on, because its synchronizer starts in reset, and is released only after its clock runs. A flop with an asynchronous reset therefore sits at its reset value from configuration until the release. A flop with a synchronous reset takes its reset value only at the first edge of its clock. A flop that has no reset, or that keeps its value through a reset, and that reads other flops at that first edge, must have a configuration value in the RTL, and so must every flop it reads there that has no asynchronous reset. Examples are the capture ring's state, which takes the drain's done event during a core reset (so the frozen flag and the done synchronizer start low), the reboot timer, which has no reset, and the histograms' allocation flags, which the reset branch reads.

Pins and banks
--------------

.. list-table::
   :header-rows: 1

   * - Group
     - Ports (pins)
     - Bank
     - Standard
   * - Forwarded clock
     - 1 (2)
     - 7, on the link PLL input C2
     - LVDS, 100-ohm internal termination
   * - X data and frame
     - 9 (18)
     - 6
     - LVDS, 100-ohm internal termination
   * - Y data
     - 8 (16)
     - 3
     - LVDS, 100-ohm internal termination
   * - RGMII, MDC, MDIO, PHY reset
     - 15
     - 2
     - LVCMOS25
   * - SDRAM data and masks
     - 18
     - 0
     - LVCMOS33
   * - SDRAM clock, command and address
     - 21
     - 1
     - LVCMOS33
   * - Oscillator
     - 1
     - 1, on the mem PLL input A24
     - LVCMOS33
   * - SPI flash (clock through USRMCLK)
     - 3
     - 8
     - LVCMOS33
   * - Reset, trigger in and out, reboot, LEDs
     - 8
     - 4
     - LVCMOS33

That is 84 ports on 102 of the 259 pins. Banks 2, 3, 6 and 7 run at 2.5 V and banks 0, 1, 4 and 8 at 3.3 V. Every LVDS input sits on the A pin of a true pair, and nextpnr places its complement. The X pairs and the frame pair share bank 6 so that one edge clock serves them all. The oscillator cannot go on A2, because that pin feeds the same PLL as the forwarded clock. ``flow/pincheck.py`` checks the constraints against the device database and this plan.

``reboot_n`` is an open-drain output, wired on the board to the PROGRAMN pin with its pull-up. It is built as a tristate output (OBZ) whose data is 0, so it is either pulled low or released, never driven high, and the pin's own pull-up is enabled as well. Pulling it low reloads the device from the flash, so the host can boot a new image after an update. The flash writer pulls it after a reboot request (see `Flash writer`_).

Area and device budget
----------------------

The design must leave room to route. A first whole-design run at 82% of the logic cells did not route with either router (``runs/full-2026-12-20-b8e1b246f7.md``), so the whole design, every unit included, aims at 70% of the 83,640 logic cells, 58,548 TRELLIS_COMB as nextpnr packs the flat netlist. At commit 93d0f74 the design packs into 59,457 TRELLIS_COMB (71.1%), 909 over that aim. It reached 69.8% at 0c39c01 with ``-cmp2softlogic`` (below), but the netlist made with that option failed the netlist smoke run, so the option is not used and the aim is missed. ``make pack`` fails above 72% (60,220 TRELLIS_COMB), so every CI run stops further growth.

``make area`` synthesizes the design with its hierarchy kept (``flow/area.ys``), and ``flow/area.py`` counts each unit's logic cells by the rules below. The table is that output for commit 0c39c01, beside the requirements' estimates, and is brought up to date at each landing. RAM and multiplier estimates are in parentheses. The per-unit count is higher than the packed figure, because synthesis cannot carry constants or unread outputs across a kept module boundary or merge equal logic of two modules. At commit 0c39c01 it counts 60,299 cells (72.1%), 1,890 more than the flat netlist packs into (1,810 LUT4, 30 CCU2C and 10 feed cells). Run on the flat netlist, ``flow/area.py`` gives exactly the packed count, so the table's rules are complete and only the synthesis differs.

.. list-table::
   :header-rows: 1

   * - Unit
     - LUT estimate
     - TRELLIS_COMB
     - FF
     - DP16KD (estimate)
     - MULT18X18D (estimate)
   * - LVDS receiver, block framer, FIFOs
     - 2,800
     - 7,209
     - 5,399
     - 6 (4)
     - 0 (0)
   * - Frequency-offset estimators, derotators (2)
     - 3,600
     - 5,678
     - 8,357
     - 20 (4)
     - 74 (36)
   * - Phase-search lanes (6)
     - 27,600
     - 18,972
     - 16,230
     - 10 (12)
     - 18 (24)
   * - Slip detectors, decoders, PRBS checkers (2)
     - 3,800
     - 6,277
     - 3,330
     - 2 (2)
     - 0 (0)
   * - Constellation histograms (2)
     - 2,600
     - 3,026
     - 1,515
     - 80 (48)
     - 0 (0)
   * - Error-vector statistics (2)
     - 2,400
     - 4,328
     - 5,142
     - 38 (4)
     - 12 (24)
   * - Capture ring, trigger
     - 1,500
     - 1,716
     - 1,620
     - 32 (32)
     - 0 (0)
   * - SDRAM controller, playback, event log
     - 3,000
     - 3,357
     - 2,708
     - 6 (8)
     - 0 (0)
   * - Ethernet MAC, register bridge, flash writer
     - 3,600
     - 4,413
     - 3,358
     - 2 (8)
     - 0 (0)
   * - Chain control, verdicts, records, counters
     - none
     - 4,322
     - 3,196
     - 1 (none)
     - 0 (none)
   * - Clocks, resets, core registers, I/O
     - none
     - 1,001
     - 404
     - 1 (none)
     - 0 (none)
   * - Total
     - 50,900
     - 60,299
     - 51,259
     - 198 (122)
     - 104 (84)
   * - Share of the device
     - 61%
     - 72.1%
     - 61.3%
     - 95%
     - 67%


Units more than half again over their estimate are listed here with where the area goes.

* The LVDS receiver (6,839 against 2,800) holds, per side, the training with its eye memory and serial scan (about 1,800 cells), the framer with its header CRC and void causes, and two FIFOs with Gray pointers and a tag decode for the merger. The per-pair sweep trackers were replaced by the eye memory (7,550 to 7,314 cells in the unit's own synthesis), and the rest was spent on registered decisions to meet the link clocks (``runs/ooc-link-2.md``).
* The frequency path (5,710 against 3,600, and 74 multipliers against 36) works its window at two symbols a cycle with 14 multipliers per product lane, because one lane at one symbol a cycle cannot keep up with back-to-back short blocks (design review D9). Time sharing took it from 10,560 cells and 102 multipliers (``runs/ooc-frequency-path.md``).
* The slip detectors, decoders and PRBS checkers (5,825 against 3,800) carry the four-rotation search of non-differential mode and the counting stage's 512-cycle error history. Bit-exact cuts saved 882 cells (``runs/ooc-freq-decoder-counter.md``).
* The error-vector statistics update a 119-bit entry for every symbol of every lane. Keeping each block's sums in block RAM and sharing carry chains took them from 7,421 cells, and the working copies keep 72 bits of each entry in two block RAMs a lane and 47 in distributed RAM, because four a lane would exceed the device's block RAMs (``runs/ooc-stats.md``, ``runs/ooc-area-cuts.md``).
* The histograms use 80 block RAMs against 48 (and the error vectors 38 against 4), because each bank is five 4,096 x 4 RAMs side by side, which saved about 2,300 cells of read multiplexers. A pack at commit 3728040 uses 198 of the 208 block RAMs.

How nextpnr counts
~~~~~~~~~~~~~~~~~~

nextpnr packs a LUT4 into one TRELLIS_COMB and a CCU2C into two. A TRELLIS_DPR16X4 takes six, four for the memory and two more in the slice of its write port, which nextpnr blocks. nextpnr 0.11 also adds whole CCU2Cs, two cells each, around the carry chains:

* a feed-in before a chain whose first carry input is on a net, a constant included,
* a feed-out after a chain whose last carry output is on a net, even a net that nothing reads,
* a feed-out after any carry output inside a chain that is read by more than the next carry input.

One LUT drives each of the constant nets. Yosys ties the first carry input of every chain to a constant and leaves the last carry output on a net, so with the stock flow every chain costs four cells beyond its own CCU2Cs.

Two steps against this were measured, neither of which changes the logic:

* ``synth_ecp5 -cmp2softlogic`` builds a comparison with a constant from LUTs instead of a carry chain of its own. It is not used. With it the netlist smoke run failed at 22b9f32 and d5c1d74 (the link never trained and both blocks were void with cause 12), while 22b9f32 without it trained and matched the model. Whether Yosys or the netlist simulation is at fault is not known.
* ``flow/carry_ends.py`` runs on the synthesized netlist and disconnects every carry output that nothing reads, and every constant carry input that the first half-cell can never pass on (its LUT is 0 for every input and its sum is unread). The flow uses it.

.. list-table:: Packed logic cells at commit 0c39c01
   :header-rows: 1

   * - Synthesis
     - TRELLIS_COMB
     - Share of 83,640
   * - ``synth_ecp5 -nowidelut``
     - 61,297
     - 73.3%
   * - with ``-cmp2softlogic``
     - 60,221
     - 72.0%
   * - with ``-cmp2softlogic`` and ``flow/carry_ends.py``
     - 58,409
     - 69.8%

Each row is ``make pack`` on commit 0c39c01 with the later steps taken out of ``flow/synth.ys`` and ``mk/flow.mk``. ``carry_ends.py`` disconnects 905 carry outputs and one carry input. The 1,108 feed cells left are the feed-ins of 1,006 of the 1,007 chains and 102 feed-outs of chain ends that are read. A feed-in goes only when the chain makes its own carry input in its first half-cell, which the stock carry mapping of Yosys does not do. The flow as built, ``flow/carry_ends.py`` without ``-cmp2softlogic``, packs 59,457 TRELLIS_COMB (71.1%) at commit 93d0f74.

Floorplan
---------

The device is 126 tile columns by 95 rows. Its multipliers sit in rows 10, 34 and 58 and its block RAMs in rows 22, 46, 70 and 82, 52 of each to a row. The X pairs enter the left edge between rows 53 and 89 and the Y pairs the right edge between rows 53 and 86. The RGMII pins are on the right edge between rows 35 and 44, and the SDRAM pins run along the top edge from column 6 to column 107.

Each polarization's chain needs about 30 multipliers (frequency estimate, derotator and the phase search's final rotation) and about 20 block RAMs, so a half of the device between rows 11 and 81 serves it with its two multiplier rows 34 and 58 and the RAM rows 22, 46 and 70. The X chain takes the left half and the Y chain the right half, which keeps the two searches facing each other across the centre line for the joint upgrade. The link training and framers stay by their banks in the lower corners, where their pins are, and each histogram plane takes the lower RAM rows of its own half. ``constraints/floorplan.py`` writes this as nextpnr regions, to be given to nextpnr with ``--pre-place``, and it fails when a region matches no cell, so a renamed instance cannot turn the floorplan off unnoticed.

The full-size runs do not use it. nextpnr 0.11 cannot legalise a large region-constrained placement in useful time: once the global placer has left cells outside their region, the strict legaliser searches around each cell's own position and rarely finds its region. With the chain halves as regions the static placer was still legalising after 30 minutes in two trials (at 82% and 53% of the logic), and HeAP was still in its main loop after 25 minutes; each was stopped. With the link regions alone the placement finished but the placer's estimate of the right link clock fell from 104.5 to 85.8 MHz on the same seed, and with the two phase searches alone in strips beside the centre line the core clock's estimate fell from 68.5 to 49.7 MHz (``runs/trial-2026-12-20-router-floorplan.md``). Without regions the static placer keeps each unit together by itself and separates the two chains, as the placement pictures of the run records show, so ``make pnr-full`` runs without regions and ``make pnr-full PNR_FLOORPLAN=constraints/floorplan.py`` runs with them.

Statistics
----------

Each polarization keeps a constellation histogram and per-point error-vector statistics (``rtl/stats``). Both see only valid lanes, and both hold a block's contribution apart until the block's verdict, so a voided block leaves nothing behind. The per-block parts honour the chain's clock enable like every other chain register. The merge, sweep, clear and commit passes that run after a verdict use the free-running core clock, because they must finish even when no further input arrives.

The statistics take four taps from the core (``analyzer_core``):

.. list-table:: Statistics taps
   :header-rows: 1

   * - Tap
     - Where
     - Use
   * - ``stream_marks``
     - The core's input stage, one register behind ``block_start``, ``block_end`` and the lanes
     - Set and tag allocation, void at the input, the block's mode
   * - ``tap_marks``, ``x_tap_i``, ``x_tap_q``, ``y_tap_i``, ``y_tap_q``
     - The decision stage of each chain: z of every lane with the lane marks, the stage that also gives the quadrant and in-quadrant bits
     - Binning and error vectors
   * - ``x_slip``, ``y_slip`` with step and k0
     - Each slip detector's declaration
     - Capture trigger
   * - ``verdict_valid``, ``verdict_tag``, ``verdict_void``, ``verdict_index``
     - The verdict of every block, as it enters the record writer's queue
     - Merge, commit, or release of the block's set

Histogram binning
~~~~~~~~~~~~~~~~~

The histogram counts the decided symbol before slicing, z = r_bh[k] (see `Decision`_), which is the derotated symbol turned by its chosen test phase. Its components lie within -183 to 183. Each component is binned as

.. code-block:: text

   bin(x) = clamp(floor((x + 128) / 4), 0, 63)

and the bin word index is w = 64 bin(zI) + bin(zQ). A bin is 4 units wide, an eighth of the 16-QAM unit A, so the 64 by 64 grid spans the front end's range of -128 to 127 exactly and a 16-QAM decision cell covers 16 by 16 bins. Values beyond the range, which only the corners of a rotated constellation reach, are counted in the edge bins 0 and 63. The slicer thresholds at -64, 0 and 64 fall on the bin edges 16, 32 and 48, so every bin lies inside one decision cell and the counts of a cell add up to its decisions. The 16-QAM levels -96, -32, 32 and 96 fall at the lower edge of bins 8, 24, 40 and 56, and the QPSK levels at bins 16 and 48. We accept that 1.5-unit offset of the points from the bin centres. Centring them would put the thresholds in the middle of a bin.

Block banks and tags
~~~~~~~~~~~~~~~~~~~~

A block is binned in block banks. Each of the three lanes owns a bank of 4,096 bins, so every bank is a plain read-modify-write pipeline that takes one symbol a cycle. A read takes two cycles and the new word is written a cycle after it is formed, so the three words still in flight are forwarded to the read, newest first. There are two sets of three lane banks, A and B. A bank is five RAMs of 4,096 x 4 bits side by side (bits 4r to 4r + 3 of every word in RAM r, the fifth half used), so a read needs no multiplexer across RAMs. That costs eight RAMs per polarization more than banks of four 1,024 x 18 RAMs and saves their read multiplexers, about 1,150 LUTs per polarization by synthesis.

A lane bank never counts more than 21,846 symbols of one block, which needs 15 bits, so a bin word has three bits to spare. We use them as a block tag.

.. list-table:: Block bank word
   :header-rows: 1

   * - Bits
     - Field
   * - 17:15
     - Tag, 0 for an empty word, 1 to 7 for a block
   * - 14:0
     - Count

Every block that is binned gets a set and a tag from 1 to 7 when it starts. A word whose tag differs from the block's tag counts as zero, so a set that held a voided block can be reused at once without clearing it first. The rules are:

* Binning a symbol of a block with tag t into bin w reads the word, takes c = count if its tag is t and c = 0 otherwise, and writes back tag t with count c + 1.
* The merge of a valid block with tag t reads every bin of the three lane banks of its set, adds the counts whose tag is t and ignores the others, adds the sum into the active cumulative copy, and writes an empty word (tag 0, count 0) back into the lane banks behind itself. A set is empty after its merge, which takes 4,100 cycles (4,096 reads and a four-stage pipeline).
* A sweep writes an empty word into every bin of the three lane banks of a set, one bin a cycle, so it takes 4,096 cycles.

A tag value in use in a set is dirty when some word of the set may still hold it. A block with tag t that is voided after binning leaves t dirty in its set. A merge or a complete sweep leaves the set with no dirty tag. A new block is never given a dirty tag, so a stale count can never be read as its own.

Set allocation and hold
~~~~~~~~~~~~~~~~~~~~~~~

Sets and tags are given out at the core's input stage, where each block's first symbol enters, and are kept in a context under the block's chain tag (eight entries of set, block tag and an allocated bit). The binning stage and the verdict look the context up by the chain tag that travels with the block. The allocator keeps for each set whether it is busy and which of its tags are dirty.

* A set is ready when it is not busy and has a clean tag. A block takes a ready set and the smallest clean tag of that set. When both sets are ready it takes the one with fewer dirty tags, and set A on a tie.
* The set is busy from the block's start until one of these: the block ends void at the input (its tag becomes dirty), its verdict comes back void (cause 14, its tag becomes dirty), or its merge has finished (no tag is dirty).
* A set is swept when it is not busy, holds a dirty tag, the last symbol of the latest block given that set has passed the binning tap, and no symbol of that set is still on its way to a bank. A sweep stops when the first symbol of a block in that set reaches the binning stage, and only a complete sweep clears the tags that were dirty when it began.
* The allocator raises ``start_hold`` while no set is ready. The core-stream source must then hold the next block's start until it falls. The chain meanwhile runs with invalid lanes, like between blocks, so nothing else changes. ``start_hold`` reflects a block start three core cycles after the source presents it, so a holding source may not start a second block within three cycles of the first. The allocator itself needs two starts to be at least two cycles apart at the core input, which the merger's one-symbol blocks already leave.
* A block start that arrives while no set is ready is not binned. It is counted in ``HIST_HOLDS``, and if its verdict is valid, the active copy is marked incomplete. With a source that honours ``start_hold`` this never happens.

The playback source honours ``start_hold``. The link merger does not yet, which is listed as a known issue, so a live stream that exhausts the tags loses that block from the histogram and flags it.

A valid verdict that arrives while the other set's merge runs waits for it. Only blocks shorter than 65,536 symbols, such as the testbench's 4,096, come that close. With two sets, block n + 2 can start only after block n's merge has finished, about 1,600 + 4,100 = 5,700 cycles after block n's last symbol. A stream of 4,096-symbol blocks (1,366 cycles each) at the minimum gap is therefore paced by the merges, one block per 4,100 cycles, and most starts are held (the unit bench's short scenario held its eight such blocks for 17,689 cycles in all). Until the merger honours ``start_hold``, a top-level case whose short blocks must all be binned starts them at least one merge apart, 4,100 core cycles (45.6 us) from start to start. That is 5,694 link cycles at 125 MHz, of which a 4,096-symbol block takes 2,048, so the gap between such blocks must be at least about 3,650 link cycles.

At most one set is busy when a block starts. A block that ends without a void at the input carries 65,536 symbols, which takes at least 21,846 cycles, and the earlier block's verdict and merge need only about 1,600 + 4,100 = 5,700 cycles after that block's last symbol. The margin is over 16,000 cycles. It holds in playback too, because the verdict of a block then comes after about 1,600 enabled cycles, far inside the 21,846 enabled cycles that the next valid block needs, and the merge runs on the free clock. A hold is therefore needed only when the free set has all seven tags dirty, which takes seven voided blocks in a row on one set while the other set waits for a verdict or merges, each following the last before a sweep could complete. A hold then lasts until the other set's merge ends or a sweep completes, at most the transit to the binning stage (about 1,062 cycles) plus one sweep (4,096 cycles), about 7,200 link words against FIFOs of 1,024 words per side. In that pathological stream a block can therefore be voided with cause 11 (FIFO overflow). It is voided, never mixed. In playback a hold only slows the source. The unit bench's tag scenario runs seven voided blocks in a row at the minimum gap and sees its next start held for 434 cycles.

A core reset clears the allocator but keeps the dirty tags. A set that was busy gets its block's tag marked dirty, both sets count as drained, and the sweeps start at once. A merge cut short marks the active copy incomplete.

Worked case: a short block between two good blocks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Block n ends valid, block n+1 breaks off after 3,000 symbols, and block n+2 is good. The histogram must hold exactly n and n+2. The figures below are core cycles after the last symbol of n at the gearbox. The binning stage sits about 1,062 cycles downstream (the 1,024-cycle delay line, the window look-ahead and the pipeline), the verdict comes about 1,600 cycles after the last symbol, and the minimum gap of 64 link cycles is 46 core cycles. Block n is in set A with tag 1, and set B is clean.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Gearbox and allocator
     - Histogram
   * - 0
     - n ends without void. A is busy.
     -
   * - 46
     - n+1 starts and takes B, tag 1.
     -
   * - 1,062
     -
     - Last symbol of n binned into A.
   * - 1,108
     -
     - First symbol of n+1 binned into B with tag 1.
   * - 1,126
     - n+1 ends void after 3,000 symbols (1,080 cycles), cause 4. Tag 1 of B is dirty and B is free.
     -
   * - 1,172
     - n+2 starts. A is busy, B is free with tags 2 to 7 clean, so n+2 takes B, tag 2.
     -
   * - 1,600
     -
     - Verdict of n is valid. The merge of A starts.
   * - 2,188
     -
     - Last symbol of n+1 passes. No sweep starts, because n+2 is already on its way to B.
   * - 2,234
     -
     - First symbol of n+2 binned into B with tag 2. Words with tag 1 read as zero and are overwritten on first touch.
   * - 5,696
     - Merge of A done. A is free and clean.
     - A holds empty words.
   * - 24,765
     - n+2 ends without void (65,536 symbols at the link rate take 23,593 cycles).
     -
   * - 24,811
     - n+3 starts and takes A, tag 1.
     -
   * - 26,365
     -
     - Verdict of n+2 is valid. The merge of B adds only the counts with tag 2 and empties B.
   * - 30,461
     - Merge of B done. B is free and clean.
     -

The cumulative copy receives n at cycles 1,600 to 5,696 and n+2 at cycles 26,365 to 30,461, and n+1's counts are never read as valid, because no word with tag 1 is added by the merge of tag 2. With a stopped link_r clock instead of a short frame, n+1 ends 64 cycles later (heartbeat timeout) and every later figure moves by the same amount.

Cumulative copies and swap
~~~~~~~~~~~~~~~~~~~~~~~~~~

The cumulative bank has two copies of 4,096 bins of 18 bits, each five RAMs like a lane bank. The active copy receives the merges and the held copy is left for the host to read. A merge adds the three lane counts (at most 65,536 together) to the bin and stops at 2^18 - 1. A bin that would pass that value is set to 2^18 - 1 and the copy's saturation flag for that polarization is set. The flag is sticky and is cleared only when its copy is cleared. Each copy also counts the blocks merged into it and keeps the index of the last one.

A clean 16-QAM point puts up to 4,096 symbols of a block into one bin, so a bin can saturate after 64 blocks (17 ms), and a clean QPSK point after 16 blocks. A block whose symbols all fall into one bin saturates it in its fourth block (3 x 65,536 = 196,608, then 262,143). The host swaps often enough when it needs unsaturated counts.

The host requests a swap (``HIST_CTRL`` bit 0). The request clears the held copy of both polarizations, one bin a cycle, in 4,096 cycles. When the clear has finished, no merge is running and no valid verdict arrives in that cycle, the copies change roles: the cleared copy becomes active with its block count, last index and flags reset, and the old active copy is held with every block merged since the last swap. The next merge therefore goes into the new copy, and the swap never waits for a block to arrive. A swap request while one is pending has no further effect.

The held copy is read through its own RAM port at any time. While a swap is pending (``HIST_STATUS`` bit 1) that copy is being cleared, so a read returns the old count, zero, or any value if it meets the clear's write of the same bin (the RAMs are built without read-during-write checks). The host reads the held copy only while bit 1 is clear. A core reset cancels a pending swap, the copies keep their roles, and a clear cut short marks the held copy incomplete.

With full blocks two merges never overlap, because verdicts of valid blocks are at least 21,846 cycles apart and a merge takes 4,100 cycles. Shorter blocks wait for each other as described under `Set allocation and hold`_.

Both histograms place as 2,864 logic cells (2,342 LUT4 and 186 carry cells), 1,422 flip-flops and 80 RAMs, and meet 120 MHz out of context (``runs/ooc-stats.md``). Each polarization has 2 x 3 lane banks and two copies of five RAMs, 40 RAMs.

Error-vector statistics
~~~~~~~~~~~~~~~~~~~~~~~

For every valid symbol the unit takes the decided point and the error of each component,

.. code-block:: text

   eI = zI - level(zI),  eQ = zQ - level(zQ)        not clipped
   p  = 4 iI + iQ

where iI and iQ are the level indices (0 to 3 for -96, -32, 32, 96 in 16-QAM, and 0 and 1 for -64 and 64 in QPSK, which uses points 0, 1, 4 and 5). The level is the slicer's, so p is the point in the frame of the chosen test phase, like the histogram. A component error lies within -119 to 119, 8 bits signed, and its square within 14,161. The block's mode is taken with its first symbol at the core input.

For each of the 16 points the unit keeps the count, the sums of eI and eQ and the sums of eI^2 and eQ^2. Each lane keeps the sums of the block it is binning in a working copy of 16 entries of 119 bits, the low 72 bits in two block RAMs and the other 47 in distributed RAM, because four block RAMs a lane would leave too few for the rest of the design. It reads its entry two cycles before the add and registers the word once more, so the RAM's clock-to-out of about 4.3 ns stays off the 63-bit add. That read misses the writes of the two symbols before, and a read that meets a write of the same entry in one cycle returns an undefined word. So when the symbol just before hit the same point, the entry comes from that symbol's registered result, when the one before that did, from a second register holding its result, and otherwise from the RAM. Each of the three registers is reset when it is not the source, so the entry is their OR. A block's first symbol resets all three and sees every entry empty. Every write also goes, a cycle later, into a block RAM of 32 x 119 bits per lane at the entry of the block's set, so when the block ends its sums are already kept there without a copy pass, and the working copy is free for the next block. Both copies have a valid bit per entry, and a block's first symbol clears those of the working copy and of its set, so a voided set needs no clearing. A block uses the set that the histogram allocator gave it, which is never busy in the error-vector unit, because that unit finishes its commit long before the histogram finishes its merge. The kept copy costs 12 RAMs per polarization and saves the second distributed-RAM set and its multiplexers, 2,340 logic cells for both polarizations in place and route. At a valid verdict the three lanes' sums are added and added into the cumulative sums. Each sum saturates at its width and sets the polarization's sticky overflow flag.

.. list-table:: Word widths
   :header-rows: 1

   * - Sum
     - Bound per lane and block
     - Per lane
     - Bound per block
     - Cumulative
     - Cumulative lasts
   * - Count
     - 21,846
     - 15 bits
     - 65,536
     - 48 bits
     - 1.1 x 10^6 s
   * - Sum of eI, eQ
     - 119 x 21,846 = 2,599,674
     - 23 bits signed
     - 7,798,784
     - 56 bits signed
     - 1.2 x 10^6 s
   * - Sum of eI^2, eQ^2
     - 14,161 x 21,846 = 309,361,206
     - 29 bits
     - 928,055,296
     - 64 bits
     - 5.2 x 10^6 s

The last column is the worst case, with every symbol on one point at the largest error and 250 Msymbol/s. Over 10^4 s the sums need 42, 50 and 55 bits, so the cumulative words have a margin of a factor of 100 or more, and saturation needs about two weeks without a clear.

The cumulative sums are the latest of two snapshot copies, 160 words of 32 bits per polarization and copy in one RAM of 512 x 36 per polarization (copy c at addresses 256 c + 10 p + 2 v and + 1 for value v of point p, low word first). A commit reads each value of the latest copy, adds the three lanes' sum and writes the result into the copy that the host is not reading, which may be the latest copy itself, and then marks that copy latest. It runs 80 steps of six cycles, one value each: the lanes' kept entries are read and registered, the value chosen, the lanes summed, the two words added, and the result written in the first two cycles of the next step. It uses the cumulative RAM's read port in the first two cycles of each step and leaves the other four to the host, so a commit takes 482 cycles and a host read waits at most two. A read of snapshot word 0 selects the latest copy for the words that follow, unless a commit or clear is writing, in which case the copy already selected stays. A read that starts at word 0 therefore always returns one complete snapshot, which names the number of blocks in it and the index of the last one.

The host clears the cumulative sums with ``EV_CTRL``. The clear waits for a commit in progress, writes zeros into the copy that the host is not reading in 160 cycles, resets its block count, last index and overflow flags and marks it latest. A commit that arrives during a clear waits for it. A core reset during a commit leaves the latest copy as it was, so the block is lost from the sums, and sets ``EV_STATUS`` bit 2, which stays set until the next clear.

Both polarizations pack into 4,369 logic cells (2,793 LUT4, 510 carry cells and 80 distributed-RAM cells of 16 x 4), 5,138 flip-flops, 38 RAMs and 12 multipliers, and meet 120 MHz out of context (``runs/ooc-area-cuts.md``). Per polarization six RAMs and 36 distributed-RAM cells hold the three lanes' working copies, 12 RAMs the kept copies and one RAM the cumulative snapshots, and six multipliers form the squares. That is about twice the requirements' estimate, because every symbol of every lane updates a 119-bit entry.

Capture ring
------------

The capture ring keeps the last 16,384 symbols that entered the core, before frequency correction, as XI, XQ, YI and YQ in 32 bits (bits 31:24 to 7:0). It is written from the core input (the gearbox output, or playback) with valid lanes only and on enabled cycles only, so it records live and playback input alike. The four spare bits of each 36-bit word mark the symbol.

.. list-table:: Capture flags
   :header-rows: 1

   * - Bit
     - Meaning
   * - 32
     - First symbol of a block (k = 0)
   * - 33
     - Last symbol of a block (the last valid lane of the cycle with ``block_end``)
   * - 34
     - Trigger symbol
   * - 35
     - 0

The ring is 16 memories of 1,024 x 36 bits, each two DP16KD, 32 RAMs in all. Ring position j lies in memory j mod 16 at address j div 16. A small gearbox packs the accepted symbols into groups of four consecutive positions, so each memory always takes its data from the same group slot and no memory needs a three-way input multiplexer. The accepted symbols pass a register stage before the gearbox and a group another before its RAMs. A group is written when it is full, and a partial group is written after the ring freezes. Arming the ring empties it and starts again at position 0. The ring places as 1,747 logic cells, 1,616 flip-flops and 32 RAMs, and meets 120 MHz on the core clock and 175 MHz on the mem side out of context (``runs/ooc-stats.md``).

Triggers
~~~~~~~~

A trigger comes from a declared slip of either polarization, from the trigger input pin or from the host (``CAP_CTRL`` bit 2). Each source has an enable bit in ``CAP_CONFIG``. The pin passes a two-flop synchronizer and its rising edge triggers, so it must be high and low for at least three core cycles. A slip counts on an enabled cycle of the chain and triggers at its declaration, which is not held back for the block's verdict, so a capture can show a block that is later voided.

The ring is idle, armed, counting, or frozen. Symbols are written while it is armed or counting. A trigger is accepted only when the ring is armed. The trigger symbol is the newest symbol written in the cycle the trigger is accepted, or the next symbol written when that cycle writes none (a stalled or empty cycle). An accepted trigger latches the post-trigger count P from ``CAP_POST`` (0 to 16,383), pulses ``trigger_out`` for 128 core cycles (1.4 us) and moves the ring to counting. The ring freezes on the P-th symbol written after the trigger symbol, and the later lanes of that cycle are not written. A frozen ring holds min(written, 16,384) symbols, the newest last, so with a full ring there are 16,383 - P symbols before the trigger symbol.

For example, with P = 10 a host trigger that is accepted in a cycle carrying symbols 15 to 17 after the arm makes symbol 17 the trigger symbol, and the ring freezes after symbol 27, holding symbols 0 to 27 with the trigger at slot position 17.

A trigger that arrives while the ring is not armed, during the count, while frozen and draining, or idle, is counted in ``CAP_MISSED`` (one per cycle with an enabled source firing). It pulses nothing and leaves the ring alone. In particular a second trigger during a drain changes nothing in the capture being drained. Two sources in the same cycle give one capture with both sources in the descriptor, and with both slips the descriptor names the X slip.

A declared slip comes from the detector, which lies about 1,050 cycles behind the core input (the frequency estimator's delay line alone is 1,024 cycles) and declares at most 48 symbols after the slip. The slip symbol k0 is therefore about 3,100 to 3,250 symbols older than the trigger symbol (3,108 in ``capture_slip.case`` and 3,239 in ``event_log_order.case``). With the reset value P = 8,192, k0 lands near ring position 5,000 of 16,384.

Drain and rearm
~~~~~~~~~~~~~~~

The drain engine of the mem domain reads the frozen ring through the second port of its RAMs, writes it into the next capture slot of the SDRAM and toggles ``drain_done``. The ring then rearms if an arm request waits (``CAP_CTRL`` bit 0 while frozen) or ``CAP_CONFIG`` bit 8 is set, and otherwise goes idle. The ring is not written from the freeze until the done toggle has been seen.

.. list-table:: Drain port (mem domain, ``clk_mem``)
   :header-rows: 1

   * - Signal
     - Direction
     - Width
     - Meaning
   * - ``drain_frozen``
     - out
     - 1
     - The ring is frozen and still. It rises 4 core cycles after the last write of the frozen ring has landed, through two mem flops, and falls after the done toggle. Between two captures it stays low for at least 4 core cycles, so the mem side always sees it fall.
   * - ``drain_address``
     - in
     - 15
     - 0 to 16,383: symbol n of the capture, oldest first. 16,384 to 16,399: descriptor word 0 to 15.
   * - ``drain_data``
     - out
     - 36
     - Three ``clk_mem`` cycles after its address. A symbol word with its flags in bits 35:32, or 0 for n at or beyond the number of valid symbols. A descriptor word in bits 31:0.
   * - ``drain_done``
     - in
     - 1
     - Toggled once by the mem side after the capture is in the SDRAM, while ``drain_frozen`` is high

The mem side must read only while ``drain_frozen`` is high, toggle ``drain_done`` once per capture, and wait for ``drain_frozen`` to fall before it treats a new rise as the next capture. The ring's position, the valid count and the descriptor are core registers that stay still from the freeze until the done toggle. The mem side captures them every cycle into registers named ``cdc_start``, ``cdc_count`` and ``cdc_descriptor``, and synchronizes the frozen flag through ``cdc_frozen_meta``. The core synchronizes the done toggle through ``cdc_done_meta`` and the pin through ``cdc_trigger_meta``.

The frozen state survives a core reset. A core reset during the arm or the count drops the capture and leaves the ring idle, and the host arms it again. A mem reset leaves the ring frozen, and the drain engine reads it again from the start.

.. list-table:: Capture slot (128 KiB)
   :header-rows: 1

   * - Offset
     - Contents
   * - 0x00000
     - 16,384 symbol words, oldest first, bits 31:24 XI, 23:16 XQ, 15:8 YI, 7:0 YQ, 0 past the valid ones
   * - 0x10000
     - Flags, 4 bits a symbol (flag bit 32 + i in bit i of its nibble), eight symbols a word, the oldest in bits 3:0 of the first word
   * - 0x12000
     - Descriptor, 16 words, written last

.. list-table:: Capture descriptor
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 0
     - 31:24
     - 0xB3
   * -
     - 23:20
     - Trigger sources accepted in the trigger cycle (host, trigger input, slip Y, slip X, from bit 23 down)
   * -
     - 14:0
     - Number of valid symbols (16,384 when the ring was full)
   * - 1
     - 31:0
     - Capture number, counting from 0 since configuration
   * - 2
     - 13:0
     - Slot position of the trigger symbol
   * - 3
     - 15:0
     - k of the newest symbol (counted from the last ``block_start`` the ring saw)
   * - 4
     - 31
     - For a slip trigger, the polarization (1 for Y)
   * -
     - 29:28
     - For a slip trigger, the step
   * -
     - 15:0
     - For a slip trigger, k0
   * - 5
     - 13:0
     - P in force
   * - 6 to 15
     - 31:0
     - 0

A drain moves 16,384 x 32 bits of symbols, 64 kbit of flags and the descriptor, 590 kbit in all, which takes 0.42 ms at 1.4 Gb/s. Slots are used in turn from 0 to 31 and then overwritten from 0.

Playback
--------

Playback streams stored blocks from the SDRAM into the chain in place of the link. The waveform area holds 100 slots of 65,536 symbols (256 KiB each, in the format of the capture symbol words), and a table entry per slot gives the block index, the length in symbols and whether the block has a good header.

.. list-table:: Waveform table entry (16 bytes)
   :header-rows: 1

   * - Word
     - Field
   * - 0
     - Block index
   * - 1
     - Length in symbols
   * - 2
     - Bit 0 set when the header is good
   * - 3
     - 0

Reader
~~~~~~

The playback reader in the mem domain sends the blocks of slots ``PLAY_FIRST`` to ``PLAY_FIRST + PLAY_COUNT - 1`` in turn, and in loop mode starts again from ``PLAY_FIRST`` until it is stopped. For each slot it reads the table entry, once every read of the previous block has landed. It then writes into the playback FIFO a start word and, for a good header, the index word, then the symbols, and it closes the block with an end word or a void mark once its last symbol has landed. The symbols are read in transactions of up to 16 words inside 64-byte blocks, each one only when the FIFO has room for all its words. A block sends min(length, BLOCK_SYMBOLS) symbols, and a length of 0 sends none.

.. list-table:: How a block is closed (as the link framer would close it)
   :header-rows: 1

   * - Table entry
     - Closing word
   * - Bad header, any length
     - Void mark, cause 1 (no index word was sent)
   * - Good header, length below BLOCK_SYMBOLS
     - Void mark, cause 4
   * - Good header, length above BLOCK_SYMBOLS
     - Void mark, cause 5, after BLOCK_SYMBOLS symbols
   * - Good header, length BLOCK_SYMBOLS
     - End word

The FIFO holds 1,024 words of 36 bits: a tag in bits 35:32 with the link FIFO's codes (0 data, 1 start, 2 end, 3 void mark with the cause in bits 3:0, 4 index) and a symbol or index in bits 31:0. A start is refused when ``PLAY_COUNT`` is 0 or ``PLAY_FIRST + PLAY_COUNT`` exceeds 100, and has no effect while playback runs. A start waits until the SDRAM is initialized and the reads of a stopped playback have landed, which takes at most about 100 mem cycles. A stop writes a void mark with cause 4 in place of the rest of the block in flight within a few cycles, without waiting for any SDRAM transfer, and the reader drops the reads still in flight. ``PLAY_BLOCKS`` counts the blocks closed since the last start, and a block cut by a stop is not counted.

Source
~~~~~~

The playback source in the core domain turns the FIFO, one symbol a word, into the core stream, three lanes a cycle. After a start word it takes the index word and the symbols into a buffer of three. It presents a cycle when three symbols are buffered and the next word shows whether the block ends with them, or when the end word follows one or two, and it marks the block's first cycle with ``block_start`` and its last with ``block_end``. Inside a block, from the first cycle to the last, ``ce`` is low whenever nothing can be presented. Before the first cycle and outside a block ``ce`` is high with every lane invalid, so after a block's last symbol the chain runs it out exactly as after the link and a lone block commits (design review R1). Every register, RAM port and forwarding path of the chain honours ``ce``, so playback results equal live results bit for bit.

A void mark ends the block with one cycle in which ``block_end``, ``block_void`` and ``void_cause`` are set and no lane is valid, and symbols still in the buffer are dropped. ``block_index`` carries the index word for a valid block and for causes 4 and 5 after a good header, and 0xFFFFFFFF otherwise. Words outside a block other than a start word are dropped. The source takes the next start word no sooner than 256 core cycles after a block's end, so that however short the blocks, fewer than eight blocks wait in the core for their verdicts, which come about 1,600 cycles after a block's last symbol. While the histograms hold a block start (``start_hold``), the block's first cycle waits.

The source presents at most three symbols in four core cycles (67.5 Msymbol/s), more than the SDRAM can supply. Playback alone can use the whole SDRAM, which at 70% and 32 bits a symbol is 43.75 Msymbol/s, so a block takes 1.5 ms and a list of 100 blocks 150 ms. The unit bench measures 61.7 Msymbol/s over three 65,536-symbol blocks and 61.5 Msymbol/s over twenty (``mem_bench playback`` and ``playback_long``). Host access ranks above playback (see `SDRAM`_), so uploads, reads and the stop command are never held up by a playback.

Source selection
~~~~~~~~~~~~~~~~

``CORE_SOURCE`` selects the link or playback and is applied at a block boundary: the switch waits until neither the link nor the playback source is inside a block, so the core never sees half a block. Playback starts a block only while it is selected and asked for, and blocks that the link forwards while playback is selected are not seen by the core. After a switch to the link, the first block the core sees is the next one the link starts. ``CORE_STATUS`` shows the source in use and whether the selected source is inside a block.

Playback resets
~~~~~~~~~~~~~~~

A mem reset stops the reader and clears ``PLAY_STATUS`` and ``PLAY_BLOCKS``, and the settings are kept. The reader cannot write during the reset, so the source ends the block in flight with cause 4 as soon as it sees the FIFO's writer in reset, and the FIFO is flushed once that reset has ended. A core reset restarts the source and flushes the FIFO after it. The reader meanwhile keeps writing the rest of the block in flight, which the source drops up to the next start word. The core reports that block with one cause-13 record, where the link writes two (see `Reset of one domain`_), because the playback source's block is not held at the merger. While the core is in reset the FIFO shows full to the reader, so playback pauses.

SDRAM
-----

The SDRAM is one 256-Mbit SDR part with a 16-bit bus at 125 MHz (4 banks x 8,192 rows x 512 columns). The controller and its arbiter run in the mem domain. The byte address A maps as column = {A[11:8], A[5:1]}, bank = A[7:6] and row = A[24:12], so consecutive 64-byte blocks rotate over the four banks and a sequential stream finds each bank idle when it gets there.

Device figures
~~~~~~~~~~~~~~

These are typical figures of such parts in their 133 MHz grade. They are assumed until a part is chosen, and the controller takes them from parameters.

.. list-table:: SDRAM timing (assumed figures)
   :header-rows: 1

   * - Parameter
     - Value
     - Cycles at 8 ns
   * - CAS latency
     -
     - 3
   * - tRCD, tRP
     - 15 ns
     - 2
   * - tRAS (min)
     - 42 ns
     - 6
   * - tRC
     - 60 ns
     - 8
   * - tRFC
     - 66 ns
     - 9
   * - tWR
     - 2 clocks
     - 2
   * - tRRD
     - 12 ns
     - 2
   * - tMRD
     - 2 clocks
     - 2
   * - Refresh
     - 8,192 rows in 64 ms
     - one refresh every 976 cycles
   * - tAC (CL 3), tOH
     - 5.4 ns, 2.7 ns
     -
   * - tIS, tIH
     - 1.5 ns, 0.8 ns
     -
   * - Power-up wait
     - 100 us
     - 12,500

Initialization and refresh
~~~~~~~~~~~~~~~~~~~~~~~~~~

After its reset the controller raises CKE and sends NOP for 12,500 cycles, then a precharge of all banks, two refreshes tRFC apart and the mode register (0x033: CAS latency 3, burst length 8, sequential, burst writes). It is ready tMRD later, which ``SDRAM_STATUS`` bit 0 shows, and no port is granted before. During a mem reset CKE is low, and the whole sequence runs again afterwards, so the ports are ready about 100 us after a mem reset ends.

A refresh is requested every 880 cycles. From the request the controller takes no new transaction, finishes the two it holds, waits until every bank has closed, and refreshes. The wait is at most two transactions and a precharge, under 90 cycles, so two refreshes are never more than 976 cycles apart. The unit bench's SDRAM model checks that bound on every refresh, and the largest interval seen under full load is 955 cycles.

Transactions and efficiency
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A transaction moves 1 to 16 words of 32 bits inside one 64-byte block: an activate, then one burst of 8 halfwords (4 words) for each group of four words it touches, back to back, the last with auto precharge. Words of a burst outside the transaction are masked with DQM on writes and dropped on reads. A 32-bit word at byte address a holds the halfword at a in bits 15:0 and the one at a + 2 in bits 31:16.

The controller holds two transactions. While the current one issues its bursts, the next one is activated in its own bank, and its first burst follows the current one's last without a gap. A full 16-word transaction thus takes 32 cycles of the data bus and no more when its successor is in another bank. Between a read burst and a write burst there are 12 cycles instead of 8, to turn the bus around. A transaction in the same bank as the one before waits for that bank's precharge, which ends 10 cycles after a read burst with auto precharge and 12 after a write burst. Refresh takes about 11 cycles in 880.

The unit bench measures 98.1% of the cycles carrying data for a sequential write stream and 93.9% for a read stream, in 64 KiB of 256-word commands (``mem_bench stream``). We still rate the controller at 70%, or 1.4 Gb/s, which leaves room for short host transactions, bank conflicts and turnarounds, and every rate in this document uses the 70% figure.

Arbiter and ports
~~~~~~~~~~~~~~~~~

Four ports share the controller. Each presents one transaction at a time, which the arbiter may grant only when the port's words are ready: a write needs all its words in the port's write FIFO, and a read needs room for all of them in the port's read sink, counting what earlier grants of the port have claimed. The controller then never waits for data or room inside a transaction.

.. list-table:: SDRAM ports
   :header-rows: 1

   * - Port
     - Priority
     - Traffic
     - FIFO
   * - Event log
     - 1
     - Result stream words, written into the event-log ring
     - Result FIFO, core to mem, 512 x 36 (1 RAM)
   * - Capture drain
     - 2
     - One capture of 590 kbit after each freeze
     - 512 x 32 (1 RAM)
   * - Host access
     - 3
     - The bridge's SDRAM window and ``SDRAM_DATA``
     - Write 512 x 32, read 512 x 32 (1 RAM each)
   * - Playback read
     - 4
     - Table entries and stored blocks, up to the whole remaining rate
     - Playback FIFO, mem to core, 1,024 x 36 (2 RAMs)

Of the eligible ports the one with the highest priority wins, with one exception that reserves a share for the host: an eligible host transaction that has seen two grants go to the event log or the drain wins the next grant. Every signal between the controller, the arbiter and the ports leaves a register and enters one, with at most one LUT between the two (see `Block boundaries`_). The arbiter registers each port's request, level and room on entry, judges eligibility from these copies and registers its grant and the transaction it hands to the controller. A port registers its grant and sees it two cycles after the decision, so a granted port sits out the grant's cycle and the four after it, and the claims of a grant drop only when the port's pops or pushes have reached the arbiter's copies of its level and room. A host transaction therefore waits at most for the two transactions the controller holds, the one waiting in the arbiter's transaction register, two more to the event log or the drain and a refresh, plus the seven registers between a port and the pins, about 5 x 38 + 11 + 7 = 208 cycles to its activate, and its first word follows about 20 cycles later (about 230 cycles, 1.8 us). With the drain at full rate and the event log busy, single-word host reads took 218 cycles at worst from command to first word (design review D20). The host gets at least a third of the transactions while it has work. Playback takes whatever is left and stays bit-exact whatever its rate. The unit bench shows a host share of 34.2% against a saturating drain with playback running and playback getting no transaction meanwhile (``mem_bench arbiter``), and host reads during playback waiting at most 141 cycles from command to first word (``mem_bench load``, design review R12).

The host port takes commands of 1 to 256 words (``valid``, ``ready``, ``write``, ``address[24:2]``, ``length[8:0]``) with a write-data and a read-data stream of 32-bit words (``valid``, ``ready``, ``data``), in order, and splits each command into transactions at the 64-byte boundaries. It takes a command when the SDRAM is initialized and the previous command has been split. ``SDRAM_DATA`` uses the same port for one word, once the port is idle and every read of the bridge has come back, so the two never mix. Before the SDRAM is initialized ``SDRAM_DATA`` reads 0 and drops writes, and answers at once.

Event log
~~~~~~~~~

The result stream enters the result FIFO in the core domain. A record is taken only when the FIFO has room for 22 words, the longest record, at its first word, and it becomes visible to the mem side with its last word, so the mem side only ever sees whole records. A record that finds no room is dropped whole and counted (``results_dropped`` of the memory unit, for ``SNAP_RESULTS_DROPPED``, cleared with the counters). So is a record that loses its room half way, which happens only when the FIFO is flushed, and a record cut by a core reset, whose remaining words the writer drops after the reset.

The mem side writes whatever words wait, up to the end of the current 64-byte block of the ring, with up to two transactions in flight, and advances ``EVLOG_WRITTEN`` when a transaction's last word has been written into the SDRAM. Word n of the stream goes to 0x040_0000 + 4 (n mod 524,288), so when the host falls behind by more than 524,288 words the oldest words are overwritten, which the host sees from the count. A restart through ``EVLOG_CTRL`` takes effect when no transaction is in flight: the count returns to 0, and if the log then stands inside a record, the rest of that record is discarded first, so the ring starts with a whole record.

While mem is in reset, the FIFO shows full to the core, so every record is dropped and counted. Records that wait in the FIFO when a mem reset begins are flushed with it and are not counted, because the reset also restarts the log.

Capture drain
~~~~~~~~~~~~~

The drain starts when the capture ring shows frozen (see `Drain and rearm`_) and the SDRAM is initialized. It first reads descriptor word 1, whose capture number c names slot c mod 32, then reads the ring in 128 groups of 128 symbols, each group twice: once for its symbol words and once for its flags, which it packs eight to a word. The words queue in a 512-word FIFO in the order of their transactions, eight of 16 symbol words and one of 16 flag words per group, and the descriptor follows last. Once every transaction is in the SDRAM the drain toggles ``drain_done`` and waits for the ring to fall from frozen before it takes the next capture. ``drain_done`` and the record that the capture has been reported are not reset by a mem reset, so a mem reset during a drain makes the drain start again from the beginning, and a capture is never reported twice.

A drain moves 16,384 + 2,048 + 16 words. The unit bench measures 305 us for a drain alone (``mem_bench drain``) and 367 to 402 us over ten drains with the host, the event log and playback all busy (``mem_bench load`` and ``load_long``). Under that full load the host keeps its reserved third, so a drain has about three quarters of the bus, and one drain of the ten misses the 0.4 ms of the requirements by 2.4 us. ``runs/rates-mem.md`` records these runs.

Address map
~~~~~~~~~~~

.. list-table:: SDRAM address map (byte addresses)
   :header-rows: 1

   * - Region
     - Start
     - End
     - Size and use
   * - Capture area
     - 0x000_0000
     - 0x03F_FFFF
     - 32 slots of 128 KiB, slot s at s x 0x2_0000
   * - Event-log ring
     - 0x040_0000
     - 0x05F_FFFF
     - 2 MiB, word n of the result stream at 0x040_0000 + 4 (n mod 524,288)
   * - Waveform table
     - 0x060_0000
     - 0x060_0FFF
     - 100 entries of 16 bytes, entry s at 0x060_0000 + 16 s
   * - Host scratch
     - 0x060_1000
     - 0x06F_FFFF
     - Free for the host
   * - Waveform area
     - 0x070_0000
     - 0x1FF_FFFF
     - 100 slots of 256 KiB, slot s at 0x070_0000 + s x 0x4_0000

The event-log ring holds about 24,000 blocks (a block record and a few slips, about 90 bytes a block), or 6 s of blocks at the line rate, so the host reads it at least that often. The host can read and write every region. The hardware never checks whether the host writes into a region that the hardware is using.

Interface timing
~~~~~~~~~~~~~~~~

Command, address, DQM and write data leave through output registers in the I/O cells (ODDRX1F with both inputs equal) on the mem clock, and the data bus is enabled by a fabric flop in step with them. The controller drives the data bus at all times except from a read command's cycle at the pins to 11 cycles later, which covers the part's output window with more than a cycle to spare on each side, so the inputs never float while the bus is idle. The SDRAM clock is a mem PLL output at 180 degrees (4 ns later), sent through an ODDRX1F. With an output skew of up to 1.0 ns between the SDRAM pins and a trace mismatch of 0.2 ns (both assumed), the SDRAM sees 4.0 - 1.2 = 2.8 ns of setup against tIS = 1.5 ns and 2.8 ns of hold against tIH = 0.8 ns.

Read data returns within a window that opens tAC plus the clock and data flight times (1.0 ns each way, assumed) after the forwarded clock edge, 7.4 ns, and closes 8 + tOH + 1.6 = 12.3 ns after it, with 0.8 ns as the shortest flight. The window is 4.9 ns wide. Counted from the mem clock edge that launched the read command, it lies from 27.4 to 32.3 ns. Each DQ input passes a DELAYF set to 86 taps (2.15 ns at 25 ps a tap, assumed), which moves the window to 29.55 to 34.45 ns, and is captured in an IDDRX1F on the mem clock edge at 32 ns. That leaves 2.45 ns either side, less 1.0 ns of clock skew and 0.5 ns of register setup or hold (assumed), so 0.95 ns of slack each way. The delay is set from the routed output delays and checked on the board, which only hardware can show. Command, address, DQM and write data leave the controller three cycles after the cycle that decided them, because a word to be written reaches the controller through a register at its port and one in the arbiter. The IDDRX1F presents the sample a cycle later and a fabric register takes it, so the first halfword of a read burst is in the controller 11 cycles after the cycle that decided the read (CAS latency + 8).

Block boundaries
~~~~~~~~~~~~~~~~

The blocks of the memory unit are placed apart on the device. The SDRAM pins run along the top edge, the block RAMs of the FIFOs sit in the RAM rows, and the core ends of the two crossings sit with the core. A path that crosses from one block into another therefore carries one long wire, and it may carry no more than one LUT besides. Every handshake between the controller, the arbiter and the ports is a register on each side, the block RAMs of the FIFOs take their address, data, write enable and read enable straight from flip-flops, and their output goes into a head register through one LUT at most.

.. list-table:: Registered boundaries of the memory unit
   :header-rows: 1

   * - From
     - To
     - Signals
   * - Controller
     - Arbiter and ports
     - Pops, pushes and completions, one register bit a port; read word; write select; take of a transaction
   * - Arbiter
     - Controller
     - Transaction with its last word precomputed (copied into the controller's registers before the take); write word, the OR of the ports' offered words
   * - Arbiter
     - Ports
     - Grant, one register bit a port, registered again by the port
   * - Ports
     - Arbiter
     - Request (valid, write, address, length), write level and read room, all registered by the port and again by the arbiter
   * - Registers
     - Host port, event log, reader
     - Window request, restart, start, stop and settings, registered by the receiving block
   * - Host port, event log, reader, controller
     - Registers
     - Window done and read word, counts and status, registered by the registers
   * - FIFO logic
     - Block RAM
     - Address, data, write and read enables, all flip-flops; the fetch is decided a cycle ahead

``make mem-boundaries`` (in CI) synthesizes the unit with its hierarchy kept and checks every register-to-register path on one clock between two blocks, a block being one instance of the unit, each block RAM alone, and the playback FIFO's write side with the reader and its read side with the source. It fails on any such path with more than one LUT level. The paths between the memory unit and the other units are not part of this check.

Host interface
--------------

The host reaches the analyzer over gigabit Ethernet. Frames are received in the eth_rx domain and pass a small asynchronous FIFO into the mem domain, where the frame parser (MAC filter, ARP, IPv4 and UDP), the register bridge, the register bus and the transmitter run. The unit is ``rtl/host/host_unit.sv``, and its pin cells are in ``rtl/host/rgmii_io.sv``.

Ethernet
~~~~~~~~

The MAC runs 1000BASE-T, full duplex only, over RGMII. The receiver in the eth_rx domain takes a frame that starts with one or more preamble bytes (0x55) and the start-of-frame delimiter (0xD5), and ignores a frame that starts with any other byte until RX_DV falls. From the delimiter on it computes the FCS (CRC-32) and counts the frame's bytes from the destination address to the FCS. It writes the bytes, at most 1,518 of them, into the receive FIFO and then one mark with the frame's status. A frame with RX_ER anywhere counts as one with a bad FCS. The parser keeps frames addressed to our MAC address and broadcast ARP frames. VLAN-tagged frames are dropped, like every other EtherType but IPv4 and ARP.

Each received byte passes two registers before the receiver's frame logic. The first sits behind the input DDR cells and also compares the byte with the preamble and delimiter values, and the second is a plain copy, so the route from the RGMII pins on the right edge to the frame logic, which is placed with the rest of the host unit, is register to register. The receiver also registers each FIFO entry, and the FIFO stores it in the next cycle, so a byte is in the FIFO four eth_rx cycles after the input DDR cells present it, and a frame's mark follows its last FCS byte by two cycles when the FIFO is ready. The receiver samples the FIFO's ready when it decides a write, so the FIFO, whose room is registered as well, holds at most 14 of its 16 entries.

``make host-port-depth`` synthesizes ``host_unit`` alone with the flow's options and fails if any output into the memory unit (mem register port and SDRAM host port) or into the core register port is more than one LUT, carry cell or distributed-RAM read after a flip-flop or block RAM, or is driven through logic from an input port. ``make host-selftest`` requires the check to fail with a limit of zero.

The receive FIFO is 16 entries of 9 bits in distributed RAM, one byte or mark an entry. Its reader in the mem domain takes an entry in every cycle in which there is one, so a few entries cover the rate difference of the two clocks. A frame that finds the FIFO not ready at its delimiter (a flush, or the mem domain in reset) is not stored, and its mark follows once the FIFO is ready again. While the mark of an earlier frame still waits, a further frame leaves no mark and is not counted.

.. list-table:: Receive outcomes and counters
   :header-rows: 1

   * - Frame
     - ``RX_FRAMES``
     - ``RX_BAD_FCS``
     - ``RX_DROPPED``
   * - Bad FCS or RX_ER, any length
     -
     - 1
     -
   * - Good FCS, shorter than 64 or longer than 1,518 bytes
     - 1
     -
     - 1
   * - Good FCS, rejected by the parser (address, EtherType, IPv4 or UDP check, port)
     - 1
     -
     - 1
   * - Good FCS, not stored for a FIFO that was not ready, or not captured because the held request or the next payload slot was busy at its first byte
     - 1
     -
     - 1
   * - Good FCS, taken as an ARP request or a bridge request
     - 1
     -
     -

* ARP: a request for our IP address is answered with our MAC address. We keep no ARP cache, because we only answer. A response goes to the MAC, IP address and port that the request came from.
* IPv4: version 4, header length 5 words, neither the more-fragments flag nor a fragment offset (the don't-fragment flag may be set), protocol 17, a correct header checksum and our address, or the frame is dropped. The total length and the TTL are not checked. There is no ICMP.
* UDP: destination port ``UDP_PORT`` and a length of 8 to 1,480 bytes, all of them in the frame ahead of its FCS. A non-zero checksum is checked. Responses carry a zero checksum, which IPv4 allows, so a response can be sent as it is assembled.

The MAC address, IP address and UDP port are registers with reset values (see ``interface.rst``). A change applies from the next received frame.

Our MAC address, IP address and port are latched at each frame's first byte, so a change applies from the next received frame. A response carries the values that were current when the bridge looked its request up, so the response to the write that changed them is sent from the old values.

The parser holds one request for the bridge, the first 24 bytes of its datagram in registers and its payload words in one of two slots of 256 words in the request RAM. A frame is captured only when, at its first byte, the held request is free and the next slot is not being read by an SDRAM or flash execution. Otherwise it is dropped and counted in ``RX_DROPPED``. The bridge frees the held request when it has decided the answer, or when a register access has committed, and takes the next one only after the transmitter has sent the previous response. One request can therefore wait behind a response in progress, and a further one that arrives meanwhile is dropped. The host's resend after its timeout gets it through.

The transmitter sends each response as one frame: 7 preamble bytes, the delimiter, the Ethernet, IPv4 (identification 0, don't-fragment set, TTL 64) and UDP headers, the response header and the payload words from the response cache, then the FCS and 12 idle cycles. An ARP reply is padded to 60 bytes.

RGMII transmit runs in the mem domain. TXD and TX_CTL leave output DDR cells on the mem clock, and TXC is a mem PLL output at 90 degrees (2 ns) through an output DDR cell, so the clock edge sits in the middle of each 4 ns data half-period at the PHY. With 0.5 ns of output skew and 0.2 ns of trace mismatch (assumed) the PHY sees 1.3 ns of setup and hold against 1.0 ns and 0.8 ns (assumed PHY figures, with its transmit delay off). The PHY is set for its receive delay, so RXC arrives centred on RXD and RX_CTL. The RXC insertion delay into the fabric is matched by input delays on the data and control pins, set from the routed clock delay. MDC is the mem clock divided by 64 (1.95 MHz). A management frame has 32 preamble ones, the start bits 01, the operation (01 write, 10 read), the PHY and register addresses, the turnaround and 16 data bits. MDIO changes while MDC is low and is sampled at its rising edge, and a read releases the line from the turnaround on. The PHY reset output is held low for 77 periods of 2^14 mem cycles (10.1 ms) after configuration, against an assumed PHY figure of 10 ms.

The request rules of the register bridge are given in `Register bridge protocol`_ below.

Burst reads and writes
~~~~~~~~~~~~~~~~~~~~~~

A request reads or writes up to 256 words of 32 bits (1,024 bytes), which keeps a response inside one 1,500-byte frame. Bursts use the host address space of ``interface.rst``: registers, the histogram window, the error-vector snapshot and the SDRAM. In register space the bridge makes one register access per word, in address order, and an unmapped word reads 0. A burst must not run across 0x1000_0000 or 0x1200_0000, or it is a bad request.

An SDRAM burst is one command of its length in words on the arbiter's host port, which the arbiter splits into transactions of up to 64 bytes. Read words go into the response cache as they arrive, and the response is sent when all have arrived. The words of a burst write leave the request RAM as the port takes them, and then the bridge issues a one-word read of the burst's first word. The host port keeps its commands in order, so that read returns only after the write is in the SDRAM. The response is sent then, and a read that follows it sees the data. Uploads of waveforms are bursts into the waveform area and table.

Flash writer
~~~~~~~~~~~~

The flash writer drives the configuration SPI flash after configuration. It takes its commands only from bridge requests with opcode 0x20 (``interface.rst``, Flash commands), which carry the flash address and the page data, so the bridge answers busy while one runs and caches its result. There is no flash command register. Its clock goes to the dedicated CCLK pin through the USRMCLK primitive. Chip select, MOSI and MISO are the bank 8 configuration pins, used as ordinary I/O. The writer runs in the mem domain and clocks the flash at a quarter of the mem clock (31.25 MHz), SPI mode 0. It uses the commands write enable (0x06), read status (0x05), read (0x03), page program (0x02), 64 KiB block erase (0xD8) and read JEDEC ID (0x9F).

.. list-table:: Flash layout (a 128-Mbit part with 64 KiB blocks and 256-byte pages, assumed)
   :header-rows: 1

   * - Region
     - Addresses
     - Writer
   * - Primary image
     - 0x000000 to 0x3FFFFF
     - Erase and program allowed
   * - Golden image
     - 0x400000 to 0x7FFFFF
     - Refused
   * - Unused
     - 0x800000 to 0xFEFFFF
     - Refused
   * - Boot jump to the golden image
     - 0xFF0000 to 0xFFFFFF
     - Refused

An LFE5U-85F image is under 2.5 MB (13,294 frames of 1,136 bits and the RAM contents), so 4 MiB holds one. The layout assumes the device's dual-boot scheme: it loads the primary image from address 0 and, when that image fails to load, follows a jump record at the top of the flash to the golden image. The layout is to be checked against the device's configuration documentation before release, and the fallback itself only hardware can show.

The protection is an address window in the writer. An erase or program command whose address, for an erase the base of its 64 KiB block, lies outside the primary image is refused before any SPI transfer. Its response has the refused-address status, and ``FLASH_STATUS`` bit 1 records it. A program never crosses a page. The golden image and the jump record are written only by a JTAG programmer.

A typical page program takes 0.7 ms and a block erase 0.15 s (assumed figures, up to 3 ms and 2 s). A full primary image is 64 block erases and 16,384 page programs, about 10 to 20 s.

The writer sits in the mem domain (``clk_mem``, ``rst_mem``) between the bridge and the flash pins. The bridge hands it each flash command through the command port below and forwards its result code unchanged as the response status. ``FLASH_STATUS`` and ``FLASH_ID`` are served on the mem-domain register port, which has the shape of the core register port with a 16-bit address. The writer acks 0x0408 and 0x040C two cycles after the request and never acks another address.

.. list-table:: Flash writer ports (``rtl/host/flash_writer.sv``)
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Meaning
   * - ``flash_ready``
     - Out
     - 1
     - High when a command can start: none runs and the flash is not busy from before a mem reset. Low in reset. While it is low the bridge answers busy to a flash command and to a reboot.
   * - ``flash_request``
     - In
     - 1
     - One-cycle strobe that starts a command, only while ``flash_ready`` is high. ``flash_ready`` is low from the next cycle until after ``flash_done``.
   * - ``flash_command``
     - In
     - 3
     - Flash command code 1 to 6 of the request, valid with ``flash_request``
   * - ``flash_address``
     - In
     - 32
     - Address field of the request, valid with ``flash_request``
   * - ``flash_write_valid``, ``flash_write_ready``
     - In, out
     - 1 each
     - Handshake of the request payload
   * - ``flash_write_data``
     - In
     - 32
     - Request payload word, in request order
   * - ``flash_read_valid``, ``flash_read_ready``
     - Out, in
     - 1 each
     - Handshake of the response payload
   * - ``flash_read_data``
     - Out
     - 32
     - Response payload word
   * - ``flash_done``
     - Out
     - 1
     - One-cycle strobe, the command has finished
   * - ``flash_result``
     - Out
     - 8
     - Response status, valid with ``flash_done``: 0 OK, 6 refused for its address, 7 refused for the update order, 8 verify failed, 9 flash timeout
   * - ``reg_request``, ``reg_write``
     - In
     - 1 each
     - Mem-domain register port, as the core register port
   * - ``reg_address``
     - In
     - 16
     - Register byte address
   * - ``reg_write_data``
     - In
     - 32
     - Ignored, both registers are read only
   * - ``reg_ack``
     - Out
     - 1
     - Two cycles after a request for 0x0408 or 0x040C, ORed with the other units
   * - ``reg_read_data``
     - Out
     - 32
     - Valid with ``reg_ack``, zero otherwise
   * - ``reboot_request``
     - In
     - 1
     - One-cycle strobe from the bridge once the response of an executed reboot (opcode 0x30 or ``REBOOT``) has left the transmitter
   * - ``reboot_pull``
     - Out
     - 1
     - High while ``reboot_n`` is to be pulled low. The top drives the tristate control of the open-drain buffer with its inverse.
   * - ``spi_clock``
     - Out
     - 1
     - Flash clock into ``USRMCLKI`` (CCLK), low between transfers
   * - ``spi_cs_n``, ``spi_mosi``
     - Out
     - 1 each
     - ``flash_cs_n`` and ``flash_mosi``
   * - ``spi_miso``
     - In
     - 1
     - ``flash_miso``

The writer takes exactly the payload words of its command before ``flash_done`` (64 for a program, 2 for a verify, none otherwise), also when it refuses the command. The bridge checks the request length against the command, so a wrong length never reaches the writer. With status 0 the writer gives exactly the response payload of its command (1 word for read ID, 64 for read page, none otherwise) and with any other status none. Either handshake may stall for any number of cycles, because the writer holds the flash clock while it waits. A command cut by a mem reset ends without ``flash_done``, and chip select rises in the first cycle of the reset.

A page word holds the flash byte at the lowest address in bits 31:24. Read page and program take the 256-byte page that holds the address, and erase the 64 KiB block that holds it. Read ID and read page use address bits 23:0 and are never refused. An erase or program whose 32-bit address is 0x40_0000 or more is refused with status 6, and so is a verify whose range (0x100 to 0x100 plus its length, less one) goes past 0x3F_FFFF. The address check comes before the order check. The order check refuses with status 7 an erase, or a program of a page other than page 0, unless the first page is known invalid, a program of page 0 unless armed, and a verify unless the first page is known invalid.

Verify uses the CRC-32 of Ethernet and zlib (reflected polynomial 0xEDB8_8320, initial value and final XOR all ones) over the bytes in address order. It clears armed when it starts and sets it only when the CRC matches and all 256 bytes of page 0 read 0xFF. A verify of the largest image reads 4 MiB at 31.25 Mb/s with a few cycles between bytes, which takes about 1.2 s. Every executed erase and program, and the invalidate, clear armed.

Chip select stays high for 16 mem cycles (128 ns) between transactions and after a reset, against the flash's 50 ns minimum (assumed figure). Every erase and program is sent after a write enable and followed by read-status polls until the write-in-progress bit clears. The polls give up after 2^29 mem cycles (4.3 s, above the 2 s erase maximum). The command then ends with status 9 and armed is cleared. After every mem reset the writer polls the same way before ``flash_ready`` rises. A flash that never clears its busy bit (a missing flash reads 0xFF through the pull-up) therefore blocks flash commands and reboots for 4.3 s after a reset and no longer.

The writer decides the step after each transaction (another transaction, or the end of the command with its status and flag updates) in registers during the chip-select gap, and acts on them when the gap ends. Every input of that decision holds still in the gap except the poll limit, which is therefore seen one mem cycle late: a timeout can come one status poll (about 100 mem cycles) after the 2^29 cycles.

The writer samples MISO in the last mem cycle of the clock's high half, 32 ns after it launched the falling edge that shifts the flash's next bit out. The path is 10 ns from the register through USRMCLK to the CCLK pin, 8 ns of flash output delay and 3 ns into the MISO register (assumed figures), 21 ns in all.

A reboot is timed by the writer. ``reboot_pull`` rises 1 ms (125,000 mem cycles) after ``reboot_request`` and stays high for 16 us (2,000 cycles). Its timer is cleared only by configuration and not by a mem reset, because the bridge has already answered the reboot as executed.

The order of an update, which the writer enforces, is given in `Flash update order`_ below.

Register bridge protocol
------------------------

The host talks to the register bridge in UDP requests, and every request gets one response. Requests are numbered within a session, and the bridge executes each sequence number at most once. When a response is lost, the host sends the same request again and the bridge replays the response it cached, so a write, a clear, a flash command or a reboot is never repeated. The formats and status codes are in ``interface.rst`` (Register bridge).

Sessions
~~~~~~~~

A session is opened by the host with an open-session request that carries a host nonce, 32 random bits drawn for that session. The bridge answers with its own 32-bit bridge nonce, and the pair is the session identity. Every later request carries both nonces, and every response echoes the nonces of the request it answers. The host draws a new host nonce for every session. A repeated open-session request with the same host nonce as the open session is answered with the same bridge nonce and changes nothing, so the host can resend an open whose response was lost.

The bridge takes its nonce from a 32-bit counter of mem cycles. The counter starts at configuration and is not cleared by a mem reset, so two sessions of one configuration never share a bridge nonce. After a new configuration the counter starts again, and the value it gives depends on when the open request arrives, which includes the PHY's link-up time (about 1 to 3 s, assumed) and the host's own timing.

After configuration and after a mem reset, no session is open. Every request other than an open-session request is then answered state-lost and not executed. An open-session request with a new host nonce always replaces the open session, clears the response cache and draws a new bridge nonce.

We need the bridge nonce because the host nonce alone does not protect a reboot. The host resends an open-session request, so two copies are on the way. The first opens the session, the host writes with sequence number 0, the write is executed and its response is still on the way. The device is power cycled, the late second copy of the open arrives and opens the same session again, and the host's resend of write 0 is executed a second time. With a bridge nonce the reopened session has a new identity and the old write gets state-lost.

Sequence numbers and window
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sequence numbers are 32 bits. The first request of a session carries 0 and every new request carries the next number. A resend carries the number of the original. The host keeps at most two requests outstanding, and the bridge caches the responses to the last two sequence numbers it executed. The cache holds two responses of up to 1,024 bytes of payload, 2,048 bytes in one EBR (2,048 by 9 bits, 8 used), with their headers in registers.

Sequence numbers never wrap. A host that reaches 0xFFFF_FFFF waits for its outstanding requests and opens a new session. A late packet from the old session then gets state-lost, so it can never be taken for a request of the new session.

The bridge keeps, for the open session, the last sequence number it executed (none after an open) and a running flag for an execution that has not yet finished. It treats an access request as follows, in this order. The next number is 0 when nothing has been executed in the session, and the last number plus one otherwise.

.. list-table:: Bridge decision for an access request
   :header-rows: 1

   * - Request
     - Running
     - Response
     - Executed
   * - Session identity differs from the open session, or no session open
     - Either
     - State-lost
     - No
   * - Last number
     - Yes
     - Busy
     - No
   * - Last number
     - No
     - Cached response
     - No
   * - Last number minus one, within the session
     - Either
     - Cached response
     - No
   * - Next number
     - Yes
     - Busy
     - No
   * - Next number
     - No
     - Response of the execution
     - Yes
   * - Beyond the next number
     - Either
     - Out-of-order
     - No
   * - Older than the window
     - Either
     - Stale
     - No

A request with a bad magic, version, opcode, length or address alignment is answered bad-request before this table is applied. It changes no state and is not cached, so its resend gets bad-request again.

A refusal by the flash writer (address window or update interlock) is an execution. Its status is cached and replayed like any other.

Busy and long executions
~~~~~~~~~~~~~~~~~~~~~~~~

Register accesses, in the mem or the core domain, finish within tens of cycles while the bridge holds the next request. Burst reads and writes of the SDRAM, and flash commands, can take from microseconds to seconds (a block erase takes up to 2 s). The bridge hands such a request to its engine, sets the running flag and keeps answering while it runs. A repeat of the running request is answered busy. A new request is also answered busy and is not executed, because the bridge executes one request at a time. An open-session request is answered busy as well, so the response of the running request always goes to the session that sent it. Cached responses are still replayed. When the engine finishes, the response is cached, the running flag is cleared and the response is sent.

While the flash writer's ``flash_ready`` is low, the bridge also answers busy to a flash command, a reboot request and a write or burst write that covers ``REBOOT`` (0x0018), and does not execute them. A register access that meets a core domain in reset is answered busy by the register bus (see `Register bus`_), and the request is not committed. In a burst, the words before that one have been executed. A burst read has by then also overwritten the cache slot of the last number minus one, so a later resend of that request gets stale.

Host behaviour
~~~~~~~~~~~~~~

The host resends a request when no response has come within its timeout (20 ms for an access, assumed, and the same for a busy answer, which only says to try again). It ignores a response whose nonces are not those of its session, and a response to a sequence number it no longer has outstanding.

* Out-of-order means an earlier request was lost on the way, so the host resends its oldest outstanding request first.
* State-lost means the session is gone, by a mem reset, a reconfiguration or a newer open. The host opens a new session. Every request that was outstanding in the old session may or may not have been executed, and the host finds out by reading the device (for example ``FLASH_STATUS`` or the register it wrote) before it sends that request again.
* Stale never answers an outstanding request. The host ignores it.

Reboot
~~~~~~

A reboot request is executed like any other. It is answered busy while a long execution runs, flash commands included. Once executed, the bridge sends the OK response, takes no more requests, and pulls ``reboot_n`` low 1 ms after the transmitter has sent the response. If the response is lost, the host's resend meets the new configuration and gets state-lost. This is how the host learns that the reboot happened.

Bridge state across resets
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Event
     - Bridge state lost
     - Kept
   * - Mem reset
     - Session, cache, last sequence number, running flag. A long execution is aborted (an SDRAM burst stops, a flash transfer is cut).
     - Bridge nonce counter
   * - Reconfiguration (reboot request, ``reboot_n``, PROGRAMN, power cycle)
     - Everything
     - Nothing

Both leave the bridge with no open session. A request sent before the event gets state-lost and is never executed after it.

Bridge pipeline
~~~~~~~~~~~~~~~

The bridge is a pipeline in the mem domain. Stage 1 (lookup) reads the session registers, the last sequence number, the running flag and the cache tags, and makes the decision of the table above. Stages 2 to N execute (the register bus, or the hand-off to the SDRAM or flash engine). The last stage (commit) writes the last sequence number, the cache entry and the running flag, and sends the response.

* The lookup stage takes a new request only when every later stage is empty, the commit stage included. There is no bypass from the later stages to the lookup. A request therefore never reads protocol state that an earlier request is about to write. A request takes a few cycles against about 1,000 cycles between full-size frames, so this costs no throughput.
* The commit stage is the only writer of the protocol state. An open-session request and the engine's completion enter at the lookup stage as tokens and write their state at the commit stage.
* A mem reset empties every stage and clears the state in the same cycle.

Without the stall on the commit stage, a resent request reaching the lookup in the cycle the commit stage writes the first copy's state reads the old last sequence number, sees the next number and is executed again.

As built (``rtl/host/host_bridge.sv``), the bridge holds one token at a time, which meets these rules without any stall logic. The lookup takes an engine's completion first and then the held request, and only once the transmitter has sent the previous response. It registers the request's checks in two cycles (the sequence-number difference, the nonce compares and the header checks first, their reductions to the rows of the table second), the decision in the third, and carries the decision out in the fourth. Nothing else writes the protocol state meanwhile. A register access then executes word by word and commits. The response is loaded into the transmitter's registers in the next cycle, the held request is released in that cycle, and the lookup waits until the frame has left. An SDRAM or flash request commits as running at the lookup and hands its payload slot to its engine, and the engine's completion enters at the lookup as a token.

The lookup therefore spans four cycles, and it reads the protocol state in the first of them. The rule above still holds with this longer lookup, provided it is read as follows: a token enters the lookup only when no token is anywhere from the lookup's first cycle to the end of the commit, and nothing writes the protocol state from the lookup's first read to its decision. Otherwise a resend could read the old last sequence number in its first cycle while the first copy commits, and be executed twice as in the case above. The one-token bridge meets this because the lookup starts only in IDLE, every path from the decision back to IDLE passes through the commit, and an engine's completion waits in IDLE until the lookup is free. The model of the pipeline treats the lookup as one step, which matches the RTL because no state is written during the lookup's four cycles.

Register bus
------------

The bridge reaches registers over two ports of one shape: the mem-domain register port, which it drives itself, and the core register port, which it reaches through a crossing. Each unit with registers decodes its own addresses and answers exactly once, 1 to 64 cycles of its clock after the request. A unit on the mem port that can take longer claims the access in the cycle after the request and answers it when it is done. ``SDRAM_DATA`` is the only such register, because its access waits behind the other SDRAM ports. Every unit on the core port answers at a fixed latency within the 64 cycles, so the core port has no claim. The acks, claims and read data of all units on a port are ORed, and a unit's read data is zero except with its ack.

.. list-table:: Register port
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``reg_request``
     - 1
     - One-cycle strobe, at most one request outstanding
   * - ``reg_write``
     - 1
     - Write when high, read when low, valid with the request
   * - ``reg_address``
     - 16 (mem), 18 (core)
     - Byte address, bits 1:0 zero, valid with the request
   * - ``reg_write_data``
     - 32
     - Valid with the request
   * - ``reg_ack``
     - 1, per unit
     - The addressed unit answers once, 1 to 64 cycles after the request, or later after a claim
   * - ``reg_claim``
     - 1, per unit (mem port only)
     - One-cycle strobe in the cycle after the request, from a unit that answers later than 64 cycles
   * - ``reg_read_data``
     - 32, per unit
     - Valid with ``reg_ack``, zero otherwise

Host addresses 0x0000 to 0x0FFF go to the mem port, where ``rtl/host/host_regs.sv`` registers the request and acks its registers two cycles after it. A word that no unit has acked or claimed within 64 mem cycles is answered 0 by the bridge. A claimed word waits for its ack without a limit, as the bridge's SDRAM engine waits for its words. The claiming unit shares the bridge's clock and reset, and the arbiter serves the host port within a bounded number of transactions (see `Arbiter and ports`_), so the ack always comes. In the memory unit bench, with playback, a drain and the event log running, 111 of 128 ``SDRAM_DATA`` accesses waited more than 64 mem cycles and each was answered with its word (``mem_bench window_load``). The bridge registers each port's ack, claim, data and busy flag, and its own limit, before acting on them, so it takes the answer in the cycle after the one in which it arrives (the 66th cycle after the request for a word that nobody acks). Addresses 0x1000 to 0x1_FFFF go to the core port, and all other addresses below the SDRAM window read 0 without a bus cycle.

The crossing (``rtl/host/reg_crossing.sv``) carries each access as held data announced by a toggle, and the answer back the same way. The mem side holds the address, data and write flag and toggles its request bit. The core end sees the toggle through two flops, captures the held registers (``cdc_request_write``, ``cdc_request_address``, ``cdc_request_data``) and drives ``reg_request`` for one cycle. It waits for an ack for at most 64 cycles, answers 0 for an address that nobody acks (in the 65th cycle after the request), holds the answer and its busy flag, and toggles its answer bit. The mem side captures the answer (``cdc_answer_busy``, ``cdc_answer_data``) in the cycle after it sees that toggle. Neither the toggles nor the held registers have a reset, so a reset of either side never loses a toggle.

.. list-table:: Busy answers of the register bus
   :header-rows: 1

   * - Case
     - Answer
   * - Core in reset, or in the first 8 core cycles after its reset
     - Busy from the core end, without a request on the core port
   * - Core reset during the wait for an ack
     - Busy from the core end
   * - An access while an earlier one is still unanswered
     - Busy from the mem side at once
   * - No answer 8,191 mem cycles after the request (a stopped core clock)
     - Busy from the mem side. A late answer is dropped, and no access crosses until it has come.

From the bridge's request to the answer, an access to a core register that acks one cycle after its request took 11 mem cycles in the unit testbench, and one that acks after 64 cycles took 99 (``make host-unit``, scenario ``session``, at commit 3b0dd49). The figures move by a cycle or two with the phase of the core clock when the request arrives. The bridge spends 5 more mem cycles a word, so a 256-word burst of core registers takes about 4,600 mem cycles (37 us).

Flash update order
------------------

The primary image starts at address 0. The device loads it when its first page holds a valid sync word and the image is complete, and loads the golden image otherwise. An update must therefore never leave a valid first page in front of an incomplete image, whatever step it is cut at. The writer enforces the order itself, so a host that sends the steps in the wrong order gets refusals, not a broken primary.

#. Invalidate. The writer reads page 0 and, unless all of it is blank, programs zeros over the whole page, which destroys the sync word. A program only clears bits, so an interrupted invalidate leaves the old page as it was or with a broken sync word. The writer then sets its first-page-invalid flag.
#. Erase the primary image's blocks, in any order. Refused unless the first page is known invalid.
#. Program every page except page 0. Refused unless the first page is known invalid.
#. Verify. The writer computes the CRC-32 of the image from page 1 to the length given by the host, compares it with the host's CRC and checks that page 0 is blank. If both hold, it arms the first-page program. Otherwise the verify fails with status 8, when the CRC differs or page 0 is not blank.
#. Program page 0. Refused unless armed. This clears the armed and first-page-invalid flags.
#. Reboot.

Any erase or program clears the armed flag. A mem reset and a reconfiguration clear both flags, and the host then starts again from the invalidate (or from a verify, if the image is already written). Erases and programs outside the primary image are refused by the address window. A flash command, or a reboot, that arrives while a flash command runs is answered busy by the bridge and not executed.

The invalidate step is needed because a block erase cut short can leave the first page untouched while the other pages of its block are already damaged. With the plan's order alone (erase, program with the first page held back, verify, first page last) a power loss in the first erase then boots a partial primary image.

The invalidate clears the whole of page 0, not only its first bytes. An image packed by ecppack begins with a comment header of some tens of bytes ahead of its sync word, and we take it that the device skips whatever comes before the sync word (to be checked against the device's configuration documentation), so zeros over 16 bytes would leave a loadable image. The host tool refuses an image whose sync word is not inside its first page. A blank page 0 is left as it is. After a mem reset with the image already written and page 0 still erased, an invalidate followed by a verify therefore arms the writer without erasing block 0 again.

``make flash-unit`` runs the writer against the testbench's SPI flash and boot-selection models (``tb/models/spi_flash.hpp``). It cuts the power at 63 points of an 8-page update, before, inside and after every command and in the middle of every erase and program with each of the model's cut patterns. After every cut the device must boot the golden image, or the new image once page 0 has been programmed, and the same update run again from the start must complete. The bench also checks the refusals of the golden window (with no SPI transfer) and of the update order, a mem reset in an erase, the poll limit and the reboot timer. ``make flash-selftest`` builds the writer with page 0 programmable unarmed and drives it with page 0 first, which must boot a partial primary after some cut, and with the golden window opened, which the flash model must catch.

Model checking
--------------

The protocol, the bridge pipeline and the update order are checked in Murphi with Rumur before their RTL is written. ``make model`` runs ``murphi-check`` (every model must report no error after a complete search) and ``murphi-mutants`` (every deliberately broken copy must be caught with its named error). CI does not run them. The figures below are from one ``make murphi-check murphi-mutants`` run with three verifier threads.

.. list-table::
   :header-rows: 1

   * - Model
     - Size
     - States
     - Time
   * - ``bridge_protocol.m``, messages
     - Window 2, sequence numbers 0 to 2 per session, 3 requests, 3 host and 3 bridge nonces, 2 packets in flight each way
     - 10,078,024
     - 143 s
   * - ``bridge_pipeline.m``, cycles
     - Lookup, two execute stages, commit, 3 sequence numbers, 3 sessions
     - 1,130
     - under 1 s
   * - ``flash_update.m``
     - Primary image of 3 pages in 2 blocks, one golden page
     - 764
     - under 1 s

What they check
~~~~~~~~~~~~~~~

The message model has the host, the bridge and two unordered networks. Packets can be lost, duplicated, reordered and delayed without limit. A delayed packet can arrive after any number of resets, reconfigurations and new sessions. The environment can power-cycle the device or reset the mem domain at any point, and the reboot request reconfigures the device. Writes stand for every short access, and a flash command stands for every long one. It checks:

* every request is executed at most once,
* requests are executed in the host's order, and no request is executed while an earlier one of the host is neither executed nor given up after state-lost,
* every OK response carries the operation, request and data of the execution of the request it answers,
* a response the host does not expect in its state is an error, as are a stale status for an outstanding request and a response to a number never sent,
* from every reachable state, once resets stop, the host can get back to an open session with nothing outstanding (which it also reaches after state-lost by opening a new session). This is the deadlock check.

The pipeline model runs the bridge cycle by cycle with any request, open, flash completion or no input in every cycle, and a mem reset in any cycle. It checks the same at-most-once, order and data properties, that no protocol state exists without an open session, and that the pipeline always drains.

The flash model lets the host send any command in any order. A power loss can come at any time and a mem reset during any command, and a cut erase leaves each page of its block untouched, damaged or erased. It checks that every boot loads the golden image or a complete primary image, never a partial primary, that the golden image is never altered, and that an update can always be finished once interruptions stop.

What they leave out
~~~~~~~~~~~~~~~~~~~

* Nonces are modelled as values never used before. A real nonce collides with an old one with a probability of about 2^-32 per session, and the bridge nonce after a reconfiguration depends on timing, not on a random source.
* The message model has 3 requests and sequence numbers 0 to 2 in a session, so a session ends and a new one opens only after the last request. Larger sizes run past five minutes. With 4 requests the search had 56.5 million states when it was stopped at 400 s.
* A run ends after 3 host sessions or 3 bridge sessions, and the liveness property counts the end of a run as reached.
* Reads are left out because they take the same path as writes. The response cache is what makes a replayed read return the value of its first execution.
* Bad-request, refused flash commands, burst lengths and the 1 ms reboot delay are not modelled.
* The pipeline model has a fixed execution length of two cycles and a fixed operation per sequence number (0 and 2 write, 1 flash command).
* The flash model does not model the device's own loader. The rule that it loads the primary only with a valid first page and a complete image, else the golden image, is taken from the device's dual-boot scheme and only hardware can show it. A partly erased sync word that happens to read as valid is not modelled.

Counterexamples
~~~~~~~~~~~~~~~

These were found while the models were written. Each one is kept as a mutant in ``model/murphi/mutants`` and is caught on every run.

.. list-table::
   :header-rows: 1

   * - Found in
     - Trace
     - Rule that fixed it
   * - Bridge of the first plan (session number restarting at configuration, no nonce), ``bridge-no-nonce``
     - The host opens a session and sends reboot 0. It is executed, the device reconfigures and comes back in the same session with an empty cache, and the host's resend of 0 reboots it again.
     - Open-session request with a host nonce. Nothing else is accepted until a session is open.
   * - Host nonce alone, ``bridge-host-nonce-only``
     - Open sent twice. Write 0 executed, power cycle, the late copy of the open reopens the same session, and the resend of write 0 is executed again.
     - Bridge nonce in the session identity.
   * - Update order of the first plan, ``flash-no-invalidate``
     - Erase of block 0 cut by a power loss, page 0 untouched and page 1 damaged. The device boots the partial primary image.
     - Invalidate the first page before any erase, enforced by the writer.
   * - Pipeline without the stall on the commit stage, ``pipeline-commit-overlap``
     - Write 0 reaches the commit stage while its resend is at the lookup stage. The lookup reads no last sequence number, takes 0 as the next number and executes it again.
     - The lookup stage stalls while any later stage holds a token.

The other mutants break one rule each and show that every check can fail: execution ahead of the next number (order), a replay from the wrong cache entry (data), a resent running flash command executed instead of answered busy, a host that treats state-lost as busy (liveness), a mem reset that leaves the pipeline running (state without a session), a first page programmed before the verify, a writer without the golden window, and a verify that never arms (liveness).

Clock domain crossings
----------------------

Every crossing uses one of three methods:

* An asynchronous FIFO with Gray-coded pointers, each pointer passed through two flops. The routed delay of every pointer bit from its launching flop to the first synchronizer flop must stay below the shorter of the two clock periods (8 ns here). A pointer that moves one entry at a time changes one bit at a time, so a read edge takes its old or its new value. The result FIFO's writer publishes a whole record at once, so several bits of its pointer can change in one edge and one read edge can take a mix. Its reader therefore takes a copy only when two successive samples agree. Commits come at least two core cycles (22 ns, the shortest record) apart, which leaves two equal samples of every value, and no mix lasts beyond the read edge after the bits have settled.
* Data held in a RAM or register by one side and read by the other only after a toggle passed through two flops has announced it. The data must stay still from the toggle until the reader's acknowledge, and its routed delay must stay below the shorter of the two clock periods.
* A two-flop synchronizer on a single quasi-static bit, which holds each value for at least three periods of the receiving clock. The two flops sit in one slice, so nearly a whole period is left for settling. We have no metastability figures for the device, so no MTBF is computed.

The first flop of every synchronizer, and every register that captures held data, drives a net whose name begins with ``cdc_``. The full-size flow finds them by that name and reads these delays from the routed design. The routed figures in the table are from seed 1 of the full-size run of ad1c28d (``runs/full-2026-12-22-ad1c28defc.md``). Cycle counts are shown in simulation only.

.. list-table:: Crossings
   :header-rows: 1

   * - From, to
     - Signals
     - Method
     - Bound
   * - link_l to core
     - X even and odd FIFOs, 512 x 36 each
     - Asynchronous FIFO
     - Pointer bits under 8 ns (routed 1.11 to 1.41 ns)
   * - link_r to core
     - Y even and odd FIFOs, 512 x 36 each
     - Asynchronous FIFO
     - Pointer bits under 8 ns (routed 0.92 to 1.20 ns)
   * - link_l to core, link_r to core
     - Heartbeat, a bit that toggles every 8 link cycles
     - Two-flop synchronizer
     - A stopped clock is seen within 64 core cycles (in simulation, ``lost_clock_*.case``)
   * - link_l to core, link_r to core
     - Status snapshot: training state, centre taps, eye widths, word boundaries, cycle delays, realign and restart counts, republished every 256 link cycles
     - Held register with toggle
     - Data under 8 ns (routed 1.33 to 1.67 ns)
   * - link_l to core, link_r to core
     - Trained flags
     - Two-flop synchronizer
     - None (level)
   * - core to link_l, core to link_r
     - FIFO flush request, and the writer's pause back
     - Level through two flops each way, four-phase handshake
     - Handshake within 8 cycles of the slower clock (in simulation, link bench)
   * - Link PLLs to link_l, link_r, core
     - Lock of the left and of the right PLL
     - Two-flop synchronizer for each lock in each domain (``u_lock_l``, ``u_lock_r``, ``u_lock_core``), the two ANDed after it; in core for void cause 8
     - Loss seen within 3 core cycles (in simulation, with the testbench's PLL model)
   * - Link PLLs to the oscillator domain
     - Lock, into each side's edge clock start-up (the right side takes both locks)
     - Two-flop synchronizer for each lock (``cdc_lock_meta``)
     - None (level)
   * - Oscillator domain to link_l, link_r
     - Link domain resets held during the edge clock start-up
     - Asynchronous assertion, two-flop release
     -
   * - Every PLL to mem
     - Locks for ``CLOCK_STATUS``
     - Two-flop synchronizer for each lock (``registers.cdc_lock_meta``)
     - None (level)
   * - mem to core
     - Register requests (address, data, write flag)
     - Held registers with toggle
     - Data under 8 ns
   * - core to mem
     - Register answers (data, busy flag)
     - Held registers with toggle
     - Data under 8 ns
   * - core to mem
     - Result stream, 512 x 36
     - Asynchronous FIFO, write pointer moved a record at a time
     - Pointer bits under 8 ns, and a copy taken only on two equal samples
   * - core to mem
     - Capture ring (32 RAMs) and its descriptor registers
     - Dual-clock RAM read by the drain after the frozen level (``cdc_frozen_meta``) has risen. Position, count and descriptor are held in core registers and captured every mem cycle (``cdc_start``, ``cdc_count``, ``cdc_descriptor``), and the done toggle returns through ``cdc_done_meta``.
     - Held data and RAM contents are still from the freeze until the done toggle. The frozen level rises 4 core cycles after the last ring write and stays low at least 4 core cycles between captures.
   * - mem to core
     - Playback FIFO, 1,024 x 36
     - Asynchronous FIFO
     - Pointer bits under 8 ns
   * - eth_rx to mem
     - Received bytes and end marks, 16 x 9 in distributed RAM
     - Asynchronous FIFO
     - Pointer bits under 8 ns
   * - Every FIFO, both directions
     - Flush request and the writer's pause back, and each side's reset state
     - Level through two flops each way (four-phase handshake), and a quasi-static bit through two flops
     - Flush within 8 cycles of the slower clock
   * - mem to link_l, link_r, core, eth_rx
     - Host-requested domain resets
     - Asynchronous assertion, two-flop release
     - Asserted for 32 mem cycles, at least 23 cycles of any reset domain
   * - Pins to core
     - Trigger input
     - Two-flop synchronizer (``cdc_trigger_meta``)
     - High and low for at least 3 core cycles
   * - Pins to every domain
     - Reset input
     - Asynchronous assertion, two-flop release
     -
   * - Core and mem PLLs to core and mem
     - Lock
     - Asynchronous reset assertion, two-flop release
     -

The memory unit's result FIFO (core to mem) and playback FIFO (mem to core) each pass their Gray pointers through ``read_pointer_sync.cdc_meta`` and ``write_pointer_sync.cdc_meta``, the flush request and its echo through ``pause_sync.cdc_meta`` and ``pause_back_sync.cdc_meta``, and each side's reset state through ``writer_reset_sync.cdc_meta`` and ``reader_reset_sync.cdc_meta``. The result FIFO is flushed after a mem reset only, because its writer publishes whole records and a core reset leaves nothing half written in it. The playback FIFO is flushed after either reset.

The RGMII transmit clock, the SDRAM clock and the SDRAM read capture clock are outputs of the mem PLL at fixed phases of the mem clock. Paths between them are timed as same-frequency paths, not crossings. The flash writer and the Ethernet transmitter run on the mem clock itself.

Reset of one domain
-------------------

The causes of each reset, the eth_rx reset included, are listed under `Resets`_.

FIFO pointers, cumulative results, host settings and the DELAYF taps are not connected to any domain reset. They start from the configuration values and are changed only by their own logic or the host. A flush is the only way a FIFO is emptied: the side that needs it sends a request, the writer holds still, the reader sets its pointer to the writer's, and the acknowledge comes back. A pointer is never cleared by one side's reset.

No port accepts a transfer while the logic behind it is in reset. A FIFO shows full to its writer and empty to its reader while either side is in reset or a flush is running. A register access to a domain in reset is answered with a busy status and not executed. After a reset ends, each port of the domain stays not ready until its flush has finished, within 8 cycles of the slower clock, so an access in the first cycle after the reset is held or answered busy, never lost and never half done.

.. list-table:: Reset of one domain alone
   :header-rows: 1

   * - Domain
     - Cleared
     - Kept
     - Seen elsewhere
   * - link_l
     - Framer and header check. The X FIFOs take no word during the reset.
     - DELAYF taps, training state and word alignment, the framer's open-block flag and output queue
     - After the reset the framer closes the block it had open with a void mark with cause 9, and the merger drops Y up to its next start of block. A start of block that reaches the framer during the reset is missed, and the merger voids that block with cause 12. The heartbeat keeps running.
   * - link_r
     - As link_l for the Y side
     - As link_l
     - As link_l, with cause 10, dropping X
   * - core
     - Merger, gearbox, chains, per-block statistics, the histogram allocator, capture state apart from a frozen ring, and any merge or commit in progress
     - Cumulative counters, cumulative histogram copies and their roles, cumulative error-vector sums, the capture ring contents, core settings
     - Every link FIFO and the playback FIFO are flushed. A merge or commit cut short sets the incomplete flag of its copy or sums. A pending swap is cancelled. The blocks that entered the chain are replaced by one void record with cause 13, and a block the merger still had in flight adds a second one. A result record that the reset cuts in the middle is dropped whole by the event log and counted in ``SNAP_RESULTS_DROPPED``.
   * - mem
     - SDRAM controller (reinitialized, contents not guaranteed), arbiter, playback reader, drain engine, event-log position, MAC transmitter, MDIO, flash writer transfer and its first-page-invalid and armed flags. The bridge closes its session and loses its cache, last sequence number and running flag.
     - Host settings (addresses, port, playback settings), the Ethernet frame counters, and the bridge nonce counter, which keeps counting, so the next open session gets a new bridge nonce
     - The playback block in flight is voided with cause 4. A frozen capture stays frozen and is drained again from the start. Result records are dropped and counted by the core while mem is in reset, and records that wait in the result FIFO when the reset begins are lost without being counted, because the event log restarts at the ring base. The flash finishes any erase or program it had started, and the writer reads its busy bit before taking a command.
   * - eth_rx
     - MAC receiver
     - Frame counters (mem side)
     - The receive FIFO is flushed and a partial frame is dropped by the mem side.

A reset request is held for a number of link cycles, 16 unless the testbench or the host says otherwise. A reset of link_l or link_r stops that side's framer but leaves its training and word alignment alone. The framer closes the block it has open with a void mark with cause 9 or 10 once the reset ends, so the block in which the reset begins is voided with that cause. A start of block whose start word reaches the framer while the reset holds is missed: the other side's start waits alone, and the merger voids that block with cause 12 after 32 core cycles. A reset that lies wholly inside a gap costs nothing, and a start in the first cycle after the reset is taken.

For example, with 4,096-symbol blocks a link_r reset from 500 link cycles before the end of block n to 16 cycles into block n + 1 voids block n with cause 10 and block n + 1 with cause 12, and block n + 2 is intact (``tests/cases/review_link_r_reset_across_blocks.case``). Resets that end 7, 3 or 1 cycles before a start-of-block cycle void nothing (``tests/cases/reset_link_l_gap.case``).

A core reset drops every block that has started at the merger but not yet committed. The chain writes one void record with cause 13 and the index 0xFFFFFFFF that stands for every block that had entered it. The merger knows only the block it had in flight, and closes it after the reset with a void end of its own, which the chain writes as a second cause-13 record. A core reset inside a block therefore writes two void records, one in a gap before the previous block commits writes one, and one with no block in the chain or at the merger writes none.

Where the outcome depends on pipeline latency, release timing or clock phase, test cases must not go, and the model refuses them:

* a link reset or stopped link_r clock that begins or ends within 16 link cycles after a start-of-block cycle,
* a link reset that begins within 16 link cycles of a block's first gap cycle, where the framer may or may not have written the end word,
* a stopped forwarded clock that begins 9 to 23 link cycles after a start-of-block cycle or at gap cycle 13 to 19, or is followed by a start of block 560 to 739 link cycles after it ends, while the two framers leave reset,
* the first start of block after a stopped forwarded clock when the front end or the oscillator runs off its nominal rate, because the relock restarts both edge clocks and whether a pair's word boundary moves then depends on their phase,
* a core reset within 256 link cycles of a commit, from 48 link cycles before to 16 after a block start, or from 16 link cycles before to 64 after a block's first gap cycle. These windows apply to every cycle of the reset.

Joint-polarization upgrade
--------------------------

Both polarizations share one laser, so their carrier phases differ only by a constant. The joint-polarization phase search uses that to halve the noise of the phase estimate. It is a later field upgrade and is not built in this image. Its area, floorplan and latency are reserved here so that the upgrade closes on the same pins, clocks and floorplan.

Joint search
~~~~~~~~~~~~

The X and Y phase searches form a pair. A stage between the window sums and the 16-way minimum adds the two polarizations' window sums of each test phase, S_b[c] = S_X,b[c] + S_Y,b[c] (14 bits), and the one minimum of the cycle picks one index bh[c] for both. The unwrap runs once on the shared bh, and each polarization then derotates and decides its own three symbols with it. Everything after the decision (decoder, rotation search, slip detector, counting) stays per polarization.

The sums line up only when the Y symbols are turned onto the X phase. The X-Y phase offset is measured at block start and the Y derotator applies all of it, so no sum is moved by a run-time index.

Combined frequency estimate
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each polarization's own estimate has an error of about 0.0003 rad per symbol (see `Why three lags`_), and two independent estimates differ by about 0.0004 rad per symbol. Even a difference of 0.00001 rad per symbol turns Y against X by 0.66 rad over a block of 65,536 symbols, which is 6.7 test-phase steps of 0.098 rad, so the summed window sums lose their common minimum late in the block. With the typical difference that happens within about 240 symbols.

In joint mode one frequency word F is therefore formed for both polarizations and loaded into both derotators. Both derotators then apply exactly the same phase sequence, so the relative phase of X and Y stays constant over the whole block. The lag-64 sums of the two polarizations are added before their angle is taken, P_64 = P_X,64 + P_Y,64 (43 bits, exact). The lag-64 angle alone sets the precision of F, and the sum of two polarizations halves the power of its error. The lag-1 and lag-8 angles only resolve the ambiguity of the next lag, so each is taken from one polarization, which keeps the single-polarization margin of about five standard deviations for those steps. F is formed from the lag-1 sum of Y, the lag-8 sum of X and the combined lag-64 sum, with the same formulas as in the single mode. The lag sums do not depend on a constant phase, so the X-Y offset does not disturb them.

X-Y offset
~~~~~~~~~~

In joint mode the X estimator's lag-1 multipliers form the cross products of the two polarizations' fourth powers instead of X's lag-1 products, over the same symbols k = 1 to 1,439. Both estimators read their windows in lockstep, and each of X's two product lanes takes Y's fourth power of the same symbol in place of its lag-1 operand:

.. code-block:: text

   P_XY = sum z_X[k] * conj(z_Y[k])

Its angle A_XY comes out of the shared CORDIC in the slot after the lag-64 angle. It is four times the phase of X against Y, modulo a turn. The Y derotator turns symbol k back by

.. code-block:: text

   p_Y[k] = (F k - 64 A_XY) mod 2^24

so it removes the offset as well (an angle unit of 2^-16 turn, divided by four, is 64 units of 2^-24 turn). The offset is found modulo a quarter turn, which is all the joint sums need, because the test phases repeat every quarter turn. Each polarization's decoder still resolves its own quadrant. With 1,439 products the offset has about the accuracy of a single-polarization lag-1 angle, 0.081 rad in the fourth power or 0.020 rad in the offset, a fifth of a test-phase step.

Cost against the tenth
~~~~~~~~~~~~~~~~~~~~~~

The figures count one LUT per bit of an adder or a two-way multiplexer, and split the shared frequency solver evenly between the two polarizations. The synthesis report of the upgraded image measures each touched unit against a tenth of its size in the base image.

.. list-table::
   :header-rows: 1

   * - Unit
     - Added
     - LUTs
     - Share
   * - Phase search, per polarization
     - 8 of the 16 joint adders of the pair (14 bits), a wider minimum, the shared index for Y
     - about 150
     - about 1.6% of the per-cycle phase search (9,175 logic cells in synthesis, ``runs/ooc-phase-search-cycle.md``)
   * - Frequency solver, shared
     - A gated 43-bit complex adder on the lag-64 input of the CORDIC (86), the common F for Y (24), the offset for the Y derotator (24), new feed order
     - 134
     - counted half to each polarization below
   * - Estimator and derotator, X
     - Lag-1 operand multiplexer for the cross product (2 lanes x 44 bits: c, s and u of Y's fourth power), half the solver
     - about 155
     - 8.6% of 1,800
   * - Estimator and derotator, Y
     - Start value of the phase accumulator, half the solver
     - 91
     - 5.1% of 1,800

No multiplier or RAM is added, because the cross product reuses X's lag-1 multipliers and the solver keeps its one CORDIC, which takes four sums instead of six. X has the smaller margin, about 20 LUTs against the budget figure, and the synthesis report of the upgrade decides.

In the floorplan the two phase searches face each other across the vertical centre line. Each polarization adds its half of the test phases, forms the 8-way minimum of its half, and the two halves meet in one compare across the line, so 8 window sums of 13 bits cross each way per cycle. The Y fourth powers (56 bits a cycle, two lanes of 28) cross to the X estimator through two register stages, with X's own fourth powers delayed to match, which adds about 224 flip-flops. The lag sums already meet in the shared solver, and F and the offset reach the Y derotator by the path that carries Y's F today.

The cross sum is complete with the other sums. The solver takes four sums (lag 1 of Y, lag 8 of X, the combined lag 64 and the cross sum) at most 20 cycles apart, so F and the offset are ready at most about 100 cycles after the sums, inside the 512-cycle estimator latency of the single mode (F of Y there at most 140 cycles after the sums).

Implementation flow
-------------------

The RTL of ``analyzer_top`` is listed once, in ``flow/rtl.f``, one path a line from the repository root with packages first. Lint, synthesis, the testbenches and the out-of-context runs all read this list, so a new file is added there and nowhere else. Primitives of the ECP5 are instantiated by their Lattice names (``EHXPLLL``, ``IDDRX2F``, ``BB`` and so on). Synthesis and lint read black-box declarations of them that ``flow/ecp5_cells.py`` writes from the installed Yosys library, and the testbenches use the models in ``tb/ecp5``.

.. list-table:: Flow stages
   :header-rows: 1

   * - Stage
     - Target
     - Tools and settings
   * - Lint
     - ``make lint``
     - ``verilator --lint-only -Wall`` with the waivers of ``flow/verilator.vlt`` and of each unit (``rtl/*/*.vlt``), then a ``read_slang`` elaboration in Yosys
   * - Synthesis
     - ``make synth``
     - ``flow/synth.ys``: ``read_slang``, ``synth_ecp5 -nowidelut``, ``stat``, then ``flow/carry_ends.py`` on the netlist (see Area and device budget)
   * - Clock crossings
     - ``make cdc``, ``make cdc-selftest``
     - ``flow/cdc.py netlist`` on the synthesized netlist (rules below). The self-test synthesizes and routes
       the small designs of ``tests/cases/cdc_*.sv`` (pins and clocks in ``tests/cases/cdc_cases.lpf``), runs
       ``flow/cdc.py netlist`` and ``flow/cdc.py routed`` on each, and requires both to reject or pass the case
       as its ``expect`` line says
   * - Pack
     - ``make pack``
     - ``nextpnr-ecp5 --85k --package CABGA554 --speed 8 --pack-only`` with ``constraints/analyzer.lpf``, fails when more than 72% of the TRELLIS_COMB (60,220) are used
   * - Area
     - ``make area`` (in ``make full``)
     - ``flow/area.ys`` with the hierarchy kept and ``flow/area.py`` (see Area and device budget)
   * - Full-size place and route
     - ``make pnr-full`` (in ``make full``)
     - seeds 1 to 4, one nextpnr process each, ``--placer static --router router1``, at most two hours each; seed 1 is the committed seed and its configuration is packed by ``ecppack --compress``

Synthesis, the area run, the out-of-context runs and the netlist run set
``keep`` on every flop that drives a wire whose name ends in ``_rep``
(``proc`` and ``setattr -set keep 1 w:*_rep %ci1 c:* %i`` after
``hierarchy``), because ``opt_merge`` folds identical flops into one. A
replicated register must therefore be a flop of its own with a ``_rep`` name
(a generate loop of one-bit registers), since ``opt_dff`` also folds equal bits
of one multi-bit register and the keep does not stop that.
The synthesis script then asserts that all 21 clock enable copies are still
separate flops (``select -assert-count 21``), so the count there must follow
``COPIES`` of ``core_source_select`` in ``analyzer_top``. It asserts the same
of the 23 reset copies: 14 of the core reset, 3 of the mem reset, the single
last stages of link_l, link_r, the oscillator and eth_rx, and the FIFO writer
reset of each framer.

No stage uses ``--timing-allow-fail`` or ``--lpf-allow-unconstrained``. Synthesis, pack and place and route keep a SHA-256 stamp of the content of their inputs and the versions of their tools, and rerun only when the stamp changes. Lint and the crossing check take seconds and always run.

router1 is used because it is timing-driven. On the same placement of the whole design (commit c3e5df7, seed 1, ``runs/trial-2026-12-20-router-floorplan.md``) it routed the core clock at 88.9 MHz in 573 s, where router2 routed in 382 s but reached only 74.4 MHz.

A full-size run passes when the committed seed and at least one other seed meet every clock, setup and hold, with no error in the nextpnr log, when every clock crossing passes the rules below, and when the bitstream packs. ``flow/run_record.py`` writes the record ``runs/full-<date>-<commit>.md`` with a placement picture, whether the run passed or not.

Hold slack is computed as nextpnr computes it: the least minimum arrival time at an endpoint less the hold requirement of that endpoint from nextpnr's SDF, with no clock skew. nextpnr reports a hold violation but never the worst hold slack, so the flow derives that figure itself.

Crossing check
~~~~~~~~~~~~~~

nextpnr times every clock on its own and ignores ``set_false_path``, so crossings are made safe in the design and checked by ``flow/cdc.py``, on the synthesized netlist in every CI run and on the routed netlist of the committed seed in the full-size runs. Both checks walk the netlist from every register input back through logic to the registers, memories, pins and PLL lock outputs that launch it, and apply the same rules:

* The first register that samples a signal of another clock has a name that starts with ``cdc_`` (for example ``cdc_wr_gray_meta``). This covers the first flop of a two-flop synchronizer, the capture register of a handshake and each flop of a reset synchronizer whose reset comes from another clock. A register qualifies when any name that the RTL gives to its output starts so at the last hierarchy level. Names that Yosys makes up after a cell (such as ``cdc_meta_LUT4_B_Z``) do not count.
* The data input of a ``cdc_`` register comes from one register of the source clock, one pin or one PLL lock, with no logic that merges several of them. The AND of two locks is therefore formed after their synchronizers. Only an asynchronous reset that comes from another clock may be the OR of several reset requests, since only its release is synchronized. A synchronous reset is checked like data.
* The routed delay of every crossing is shorter than the shorter of the two clock periods. For a Gray-coded pointer this bounds the skew between its bits to less than one period. The delay is the latest arrival that nextpnr reports at any bit of the capture register (clock-to-out, logic and wire). nextpnr lists one arrival for each launch clock at an input without saying which, so the latest is taken, which can only overstate the delay. A crossing launched by a pin alone, or by a PLL lock, has no bound. nextpnr times nothing from a lock, and the routed table shows its delay as not timed.
* Any path from one clock to another that ends on a register without the prefix fails the run.
* Each EHXPLLL ``LOCK`` is a launch of its own, named after the PLL (``clocks.link_pll.LOCK``), because it changes in no fabric clock. Any other cell output whose clock the walk does not know fails the run, except constants.

nextpnr keeps one name for each net of the routed netlist, usually the one nearest the top (``bus_address`` for the output of ``cdc_request_address``, ``rst_link_l`` for the last stage of ``resets.link_l_sync``). The routed check therefore takes the names of every flip-flop's output from the synthesized netlist, matched by cell name, and fails when a flip-flop of the routed netlist is missing there. It also fails when nextpnr's report times a path between clocks into a register input that the walk did not find, and when a crossing that no lock launches has no routed delay or a clock has no period in the report.

Ports of a dual-clock block RAM, and the data of a LUT RAM read in another clock, are each timed in their own clock and are not crossings for either check. Their safety rests on the FIFO protocol around them. The inputs of a block RAM are not checked as register inputs, so a single-clock block RAM written from another clock is found only by the routed check's comparison with nextpnr's report. Pins captured by a register of the interface clock are I/O paths, not crossings, and their timing budgets are outside nextpnr.

Planted bugs
~~~~~~~~~~~~

``flow/mutate.py draw`` draws committed lines, with a fixed seed, from the RTL of ``flow/rtl.f``, from ``constraints/analyzer.lpf`` and from the synthesis and device settings, and gives each a fault from a fixed list of operators. Before a mutant is run, its RTL copy must pass a ``read_slang`` elaboration, or the row does not build.

.. list-table:: Mutation operators
   :header-rows: 1

   * - Where
     - Operators
     - Check expected to catch it
   * - RTL
     - invert a condition, swap ``+`` and ``-``, change a constant by one, swap ``&&`` and ``||``, swap a comparison, drop a reset assignment
     - the unit testbench (``chain-unit`` for ``rtl/chain``, ``link-unit`` for ``rtl/link``), else ``tb-run``
   * - Constraints
     - give a clock another clock's frequency, move a pin to a free site, change an I/O standard
     - ``pincheck``
   * - Synthesis settings
     - drop a ``synth_ecp5`` option
     - ``synth``
   * - Device settings
     - 45k die instead of 85k, CABGA381 instead of CABGA554
     - ``pack``

The drawn mutants are kept in ``tests/mutants/table.tsv``. A row is committed before it is ever run, later draws only add rows, and a row leaves the table only when its line is gone or the mutant does not elaborate. A mutant shown to be equivalent stays with the status ``equivalent`` and its reason, and another is drawn. ``make mutate`` applies each planted mutant to its own copy of the tree and runs only its expected check. A mutant counts as caught when that check fails on it while the same check passes on an unmutated copy. The stage fails unless every planted mutant is caught, at least three are, and one of them is in the constraints or the flow settings.

Model and test files
--------------------

The bit-exact model in ``model/`` is a C++17 library (``libsamodel``) and a command-line tool (``samodel``). The testbench links the library and calls it in-process. The tool writes the same data to files for inspection and for playback uploads.

A test case is a text file in ``tests/cases/`` with one ``key value ...`` setting per line and ``#`` comments. Settings that are not given take the defaults below.

.. list-table:: Case settings
   :header-rows: 1

   * - Key
     - Default
     - Meaning
   * - ``seed``
     - 1
     - Seed of every random source
   * - ``blocks``
     - 4
     - Number of blocks sent
   * - ``block_symbols``
     - 65536
     - Symbols per block, equal to the RTL's ``BLOCK_SYMBOLS`` parameter (65,536 in the product, 4,096 in CI)
   * - ``gap``
     - 64
     - Link cycles between blocks, start-of-block cycle included
   * - ``training``
     - 4096
     - Link cycles of training before the first block (0 for a front end that was already streaming). The model takes each side's reference as found in the first training stretch long enough to report the next start after it, and in the initial training at most four search taps late. It tries every such cycle, and descents to the centres of 24 to 119 taps (any eye of 16 taps or more, 80 taps to a bit), and refuses a case whose outcome changes with them. With minimum gaps and 0 here, blocks 1 to 23 are void with cause 15
   * - ``modulation``
     - ``qam16``
     - ``qam16`` or ``qpsk``
   * - ``differential``
     - 1
     - Quadrant coding
   * - ``phases``, ``window``
     - 16, 64
     - Phase-search settings
   * - ``esn0_db``
     - none
     - Symbol energy to noise density of the additive noise, or ``none``
   * - ``linewidth``
     - 1e-5
     - Laser linewidth times symbol period (Wiener phase noise), 0 for none
   * - ``freq_offset``
     - 0
     - Frequency offset in turns per symbol, for all blocks
   * - ``freq_offset_block B F``
     -
     - Frequency offset F from block B on
   * - ``rotation R``
     - 0
     - Constant constellation rotation of R quarter turns at the start
   * - ``slip B K S [POL]``
     -
     - Quarter-turn phase step of S quarter turns at symbol K of block B, in the shared carrier or, with ``X`` or ``Y``, in that polarization alone
   * - ``lost_clock SIDE B C N``
     -
     - The link clock of side ``l`` (the forwarded clock, so the link PLL loses lock) or ``r`` (the right edge clock alone) stops for N link cycles from cycle C of block B (C may fall in the gap). For ``r`` the model refuses a stop that begins at gap cycle 9 to 11, or one shorter than 128 cycles that begins inside a block or by gap cycle 11. For ``l`` it refuses a stop that begins 9 to 23 cycles after a start-of-block cycle or at gap cycle 13 to 19, a start of block 560 to 739 cycles after the stop ends, the first start after that when either ``ppm`` setting is not 0, and a stop in a case with ``stall``, before both sides are trained, or with another lost clock or a link or core reset from its beginning to 740 cycles after its end
   * - ``crc_error B``
     -
     - Block B's header carries a wrong CRC
   * - ``missing_sob PAIR B``
     -
     - Pair ``X0`` to ``X7``, ``F`` (frame) or ``Y0`` to ``Y7`` sends training instead of start of block before block B
   * - ``block_length B N``
     -
     - Block B carries N symbols instead of ``block_symbols``
   * - ``reset DOMAIN B C [N]``
     -
     - Reset of ``link_l``, ``link_r``, ``core`` or ``mem`` from link cycle C of block B, held for N link cycles (16 when N is not given)
   * - ``skew PAIR PS``
     - 0
     - Arrival delay of a pair in picoseconds (0 to 2,000)
   * - ``ppm CLOCK P``
     - 0
     - Frequency error of ``link`` (the front end) or ``osc`` (the 25 MHz oscillator) in parts per million
   * - ``stall P``
     - 0
     - Probability per core cycle that the testbench holds the chain's input back (playback-like stalls)

The expected result stream is a text file of 32-bit words in hex, one per line, in the order of the result stream.

Top-level testbench
-------------------

The testbench drives ``analyzer_top`` at its pins in Verilator and compares its result stream with the model's expected stream word for word. Time steps are 1 ps. The harness and the model share the link schedule of `Model and test files`_, and the following conventions, which the model's void rules assume.

.. list-table:: Stimulus conventions
   :header-rows: 1

   * - Item
     - Value
   * - Bit period
     - 2,000 ps divided by (1 + ``ppm link`` x 10^-6), the same for data and the forwarded clock
   * - Forwarded clock
     - Rising edges in the middle of every even bit, falling edges in the middle of every odd bit
   * - Data edge jitter
     - Gaussian, 15 ps rms, cut at 4 sigma, on every data and frame transition
   * - Pair skew
     - ``skew PAIR PS`` delays every edge of that pair, the forwarded clock is never delayed
   * - Oscillator
     - 25 MHz divided by (1 + ``ppm osc`` x 10^-6)
   * - Reset pin
     - Low for the first 1 us
   * - Pre-roll
     - 1,500 link cycles before the case's cycle 0, carrying random data on the data pairs and idle on the frame pair, with no training and no start of block. The analyzer locks and leaves reset during the pre-roll, so link PLL lock counts as immediate at cycle 0.
   * - ``lost_clock l``
     - The forwarded clock, the X pairs and the frame pair have no edges for the stated cycles. The link PLL model loses lock 1.5 input periods after the last edge.
   * - ``lost_clock r``
     - The Y pairs have no edges and the right edge clock (``eclk_sync_r``) is gated for the stated cycles, while both PLLs stay locked
   * - ``reset DOMAIN B C [N]``
     - ``test_reset_request`` of that domain is held from the start of link cycle C of block B to the start of cycle C + N (N is 16 when not given)
   * - ``stall P``
     - ``test_stall`` is set for a core cycle with probability P, drawn on every falling core clock edge
   * - PLL model
     - Lock after 1,000 ns of steady input, outputs only while locked

In every case with the link on, the harness sets its registers and reads its counters through the RGMII PHY model and the register bridge (``tb/README.md``, Register access through the bridge). Once the mem and core domains have left reset it opens a session and writes ``PHASE_CTRL``, which must be answered before block 0 begins when the case's mode is not the reset mode. Once the last expected record has arrived, it opens another session, writes ``COUNTER_CTRL`` bit 0 and reads the 64 snapshot words from 0x1100 in one burst. The 20 counters, ``SNAP_LAST_INDEX`` and ``SNAP_VOIDS`` must equal the sums, the last block index and the void records per cause of the records that had arrived when the snapshot was answered, and ``SNAP_RESULTS_DROPPED`` must be 0 unless the mem domain was reset. In a case without a host scenario it then reads ``EVLOG_WRITTEN`` and the event log, which must equal those records word for word, or after a mem reset the last of them, whole records only. The per-block comparison still takes the result stream at the core. A case with the link off reads no counters. In a case without a host scenario the PHY's receive clock stops between the mode write and the counter read, as with the cable pulled.

Around a core reset requested by a case, the harness writes a wrong mode (bit 0 inverted) through the testbench's own core register port 300 ns ahead and on every cycle of the reset, writes ``PHASE_CTRL`` in the first core cycle after the reset and reads counter 0 of the core's read port in that cycle. The register bus answers busy in those cycles, so these accesses cannot come through the bridge.

The board around the device is modelled in ``tb/models``: an SDR SDRAM with the figures of `Device figures`_, an RGMII PHY with its receive delay on, and the configuration SPI flash of the flash layout with the device's choice of image at configuration. They check the device's side of each interface (SDRAM command timing, start-up order and refresh interval, RGMII setup and hold and frame format, SPI timing and command rules), and a violation fails the case. In the harness the flash busy times are a thousandth of the assumed figures, and a case that talks to the bridge starts the PHY reset timer at its end value, so that neither 0.15 s erases nor the 10 ms PHY reset are simulated in full. A power cut leaves every page of a cut erase as it was, erased or garbage, and a cut program garbage in its page. The reset pin stands in for a power cycle or reconfiguration, which only hardware shows.

Lines of a case that the harness reads are taken out before the model parses it: ``statistics compare`` compares both histogram copies bin by bin after every merge and the error-vector snapshot word by word after every commit, ``host`` runs a scenario through the register bridge, ``link off`` leaves the link pins still for bridge and flash cases, and ``known_issue`` marks a listed miss, with ``known_failure`` giving the text its verdict must contain. The runner reports a listed miss only while it fails with that text, and fails it on any other failure, a crash, a timeout or a pass. The host resends a request after 400 us of simulated time and after a busy answer 20 us later, and gives up after four resends. Past sequence number 0xFFFF_FFFF it opens a new session with a new host nonce. The bridge case of the sequence end lowers the testbench host's last sequence number to 3, because the bridge's numbers cannot be driven to 0xFFFF_FFFF in simulation.

The Verilator runs start every flop without an initial value at zero, as configuration does. The netlist run (``make tb-smoke-netlist``) uses the Yosys ECP5 cell models with our own models of ``DP16KD`` (a black box in the Yosys library) and ``MULT18X18D``, drops the pad cells of the released pins, and can only run cases in the reset mode without stalls or resets, because the testbench flops become constants in synthesis. The four-state run (``make tb-icarus``) simulates the RTL as Yosys elaborates it with its hierarchy kept, because Icarus cannot parse the sources. Every flop with an asynchronous reset starts at its reset value, as it does in the device while the domain reset is asserted from configuration. Every other flop without an initial value in the RTL, and every RAM word, starts unknown. The front end sends training words only, the PHY's receive clock runs idle and the flash's MISO idles high. From 1 us after the link, core and mem domains have left reset, the run checks at every core and mem clock edge that every output pin except the SDRAM data bits, the enables of the SDRAM data, MDIO and ``reboot_n`` buffers, the flash clock at USRMCLK, the domain resets, the core stream controls, ``res_valid`` (and ``res_last`` while it is set), the capture ring's state and the histograms' ``start_hold`` are known. ``reboot_n`` and ``mdio`` may be released but never unknown. The SDRAM data bits are payload, because the controller drives the idle bus with whatever its output register holds. The same run with an unknown forced onto ``led[2]`` must fail.

A run fails on the first differing, extra or badly framed record, on a result word while the core is in reset, on records still missing at the end of the run (the model's last link cycle plus 4,000 link cycles), on a counter snapshot or event log read through the bridge that differs from the records, on a run that compared no record (unless the link is off), on any board model's violation, on a histogram bin or error-vector word that differs from the model, on a merge or commit that has not come 400 us after the run's end, on a host scenario's failed check or unfinished script, and on any exception or simulator stop.

Event log and resets at the pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The event log holds block, slip and void records only, so the top-level cases check triggers and captures against the slip records of the log. The descriptor of a slip-triggered capture must name the first slip of its polarization in the result stream (polarization, step and k0), and ``CAP_MISSED`` must rise by at least the number of slip symbols and at most the number of slip records after the first, less one, because X and Y may declare one slip in different cycles.

The log is read back through the bridge at the end of a case (``EVLOG_WRITTEN``, then the ring from 0x040_0000 in bursts of 256 words). Without a mem reset it must equal the result stream word for word. After a mem reset it must be a tail of the stream in whole records, holding every record whose first word left the core more than 1 us after ``rst_mem`` fell and no record whose first word left more than 1 us before it. ``SNAP_RESULTS_DROPPED`` must be at least the number of records missing from the log that ended more than 1 us after the reset began, and at most the number that ended no earlier than 1 us before it began. A record that reaches the result FIFO while its flush still runs after the reset is dropped and counted. In ``tests/cases/live_reset_mem.case`` the reset ends 20 ns before the first word of a record group, and those three records are counted as dropped.

Every log is also checked against the order rule of `Result stream`_ on its own: the slips of a block come right before its block record, X before Y, each polarization in symbol order, as many as the block record counts, and no slip comes before a void record.

The wrap of the ring after 524,288 words is not shown at the top level, because it takes about 24,000 blocks.

Finding R12 is shown at the pins by ``tests/cases/playback_latency.case``. Each access through the bridge while three blocks play back may take no longer than the same access with the SDRAM idle plus 163 mem cycles (1.304 us) for each of its 16-word SDRAM transactions, and at least one such allowance for a register access or a stop. At commit b44c2ad a 256-word burst read takes 13.99 us idle and 14.65 us during playback against a bound of 34.86 us, and a 256-word upload 14.28 and 14.78 us against 35.14 us. With playback ranked above the host (a fault planted in the arbiter) the burst read takes 154 us and the case fails.

Each domain reset alone is also run with live blocks through the chain, the statistics (every bin and sum compared), a slip capture and the event log (``tests/cases/live_reset_*.case``). The link and core cases check the void records the model gives, that a core reset during the arm leaves the ring idle, and the log. The mem case checks the log's tail and drop count, that the capture cut by the reset is drained again and reported once, and that the first access of the closed session is answered state-lost. The eth_rx case checks that nothing but the request in flight is lost.

Netlist run
~~~~~~~~~~~

The ``DP16KD`` model of the netlist run covers ports of 1, 2, 4, 9 and 18 bits on either side and the 36-bit pseudo dual port, following the ECP5 memory usage guide (sections on the true dual port RAM, DP16KD, and the pseudo dual port RAM, PDPW16KD), with the bit layout that Yosys assumes for initial values: a 4, 2 or 1-bit item uses only the 16 data bits of an 18-bit word, so the ninth bit of each half is skipped. Output registers, synchronous reset and chip-select decoding are not modelled and stop the run. The design's netlist uses six settings, all without output registers and with asynchronous reset: the 36-bit pseudo dual port (72, one with initial values), 4-bit (64) and 2-bit (16) true dual port ports for the histogram banks, and 18-bit read-before-write ports (46, four with initial values). ``make tb-dp16kd`` (CI) runs memories of every one of them against their RTL.
