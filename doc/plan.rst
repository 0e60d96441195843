Hangzhou-DEM plan
=================

Hangzhou-DEM is the SOQPSK-TG trellis demodulator of the telemetry receiver.
It demodulates one IRIG-106 SOQPSK-TG channel at up to 30 Mbit/s from 10-bit
complex baseband samples. The block ``soqpsk_demod`` is implemented flat in
IHP SG13G2 at 137.5 MHz (7.27 ns), with six single-port SRAM macros.

Measured figures in this plan name their run. r5 is the signed-off layout,
and its figures come from the sign-off runs of that layout, recorded in
*Timing closure and second sign-off of the six-tap layout* and *Sign-off of
r5 with the final testbench* (``make signoff`` at commit ``e25728f``). eq6 to
eq12 are the placements of *Equalizer length against the planned size*.
Release 1.1 is r5 with the lock detector patched by an ECO (*Release 1.1:
the lock detector ECO*). Its sign-off slacks differ from r5's by 7 ps
at most, and r5's stand in this plan.

Signal and precoding
--------------------

The transmitted signal is the SOQPSK-TG continuous phase modulation of
*Hardware-based SOQPSK algorithms* (section 2.3, "SOQPSK", with the CPM
description of 2.3.1, the precoder of 2.3.1.1 and the pulse parameters of
table 2.2): modulation index 1/2, so each ternary symbol turns the phase by
``pi alpha_n q(t)`` with the phase pulse ``q`` rising from 0 to 1/2, and a
frequency pulse that is the spectral raised cosine times a window,
``rho = 0.7``, ``B = 1.25``, ``T1 = 1.5``, ``T2 = 0.5``, eight bit times long
(eq. 2.16 and 2.17). Data bits ``a_n`` are first differentially encoded,
``d_n = a_n xor d_(n-2)`` (eq. 2.18), and then precoded into ternary symbols
``alpha_n = (-1)^(n+1) d'_(n-1) (d'_n - d'_(n-2)) / 2`` with ``d' = 2 d - 1``
(eq. 2.19, the IRIG precoder), so that ``alpha_n`` is nonzero exactly when
``d_n`` differs from ``d_(n-2)``.

The receiver treats the signal as an offset QPSK whose rails carry alternate
bits. In the frame ``u = s exp(-j pi / 4)`` the frequency pulse of bit ``n``
is centred on ``n + 4`` (bit times from its start), where it flips the rail
of that bit if ``d_n`` differs from ``d_(n-2)``; the rail then holds until
``n + 6``, so the on-time instant of bit ``n`` is ``n + 5``, half-way, and the
mid instants fall on the pulse centres. At the on-time instant the rail value
is ``+d'_n`` on the imaginary rail for even ``n`` and ``-d'_n`` on the real
rail for odd ``n``: a fixed sign per rail, so the rail symbol of bit ``n`` is
``d_n`` up to a sign that is constant on each rail. Each carrier phase the
receiver can lock to (a multiple of 90 degrees, with rail 0 on either rail)
inverts a rail or swaps the rails with a one-bit shift, and the differential
decoder of ``traceback`` removes both. The model in ``model/`` (``tx.py``)
builds the waveform and is the reference for every constant below.

Sample slots
------------

The datapath runs on ``core_clk`` and spends two cycles on each sample. A
*slot* is two cycles. ``slot_first`` is high in the first cycle of each slot.
It comes from ``timing_recovery`` and starts high in the first cycle after a
core reset. A slot carries at most one sample. Samples travel between units
as a stream:

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``valid``
     - 1
     - one cycle per sample, at least two cycles apart
   * - ``i``, ``q``
     - 12 each
     - signed sample, one fraction bit against the converter's LSB
   * - ``ontime``
     - 1
     - 1 for the on-time interpolant of a bit, 0 for the mid interpolant
   * - ``rail``
     - 1
     - on an on-time sample, 0 when the bit is on the I rail and 1 when on Q

On-time and mid samples alternate, and the first interpolant after a core
reset is on-time. The rail bit is set by ``carrier_recovery``, toggles on
every on-time sample, and starts at 0. Units downstream of it carry it along.

Units and arithmetic
--------------------

Rounding is "add half, shift right" and saturation clips to the signed range
of the stated width, unless said otherwise. ``>>>`` is an arithmetic shift.

``adc_fifo``
   Four landing registers of ``{adc_i, adc_q}`` on ``adc_dclk`` and an
   eight-entry FIFO on ``core_clk``. Every ``adc_dclk`` edge while the write
   side is out of reset writes its sample into the next landing register,
   whatever the FIFO holds, and steps a Gray-coded write pointer that
   reaches ``core_clk`` through ``bit_sync``. The core side takes each landed
   sample in the cycle in which the synchronized pointer shows it, two to
   three core cycles after its edge. It hands the sample straight to
   ``timing_recovery`` if the FIFO is empty and ``rd_en`` is high, or else
   writes it into the FIFO if the FIFO has room (an entry popped in the same
   cycle makes room), or else drops it and raises the overflow event for two
   core cycles, so that ``axi_clk`` sees it. Four landing registers are
   enough, because a landed sample is taken within three core cycles
   (22 ns), and its register is written again only four converter edges
   later (62.5 ns at 64 MHz). Toward ``timing_recovery`` the core side shows
   the head entry, or the landed sample while the FIFO is empty, and
   ``empty``, and pops on ``rd_en``.

   The write side's reset reaches the core side only through a two-flop
   ``bit_sync`` on ``core_clk``. While the core side sees that reset, it
   holds the FIFO empty and discards what it holds, so after those two to
   three core cycles no sample from before a converter reset is taken. Only
   the converter reset clears the write pointer and the landing registers,
   from its third ``adc_dclk`` edge on, when the core side is already
   discarding and at least two edges before the write side is released. A
   core reset stops the write side through its synchronizer and clears the
   core side at once, which then takes the write pointer as it stands.

``timing_recovery`` (interpolator, NCO, Gardner detector, loop filter)
   In the first cycle of a slot the unit pops one sample if the FIFO is not
   empty and no second interpolant is pending. A popped sample enters a
   four-sample line ``p0`` (oldest) to ``p3`` (newest), and the NCO then
   decides the interpolants that fall between ``p1`` and ``p2``.

   *NCO.* ``eta`` is an unsigned 24-bit fraction (2^24 is one). ``W`` is
   ``TIMING_STEP`` scaled to 24 fraction bits, and ``v`` the loop filter
   output. For each popped sample ``d = eta - (W + v)``. If ``d >= 0`` there is
   no interpolant and ``eta = d``. If ``-1 <= d < 0`` there is one interpolant
   at ``mu = eta * TIMING_STEP_INV`` and ``eta = d + 1``. If ``d < -1`` there
   are two, at ``mu = eta * INV`` and ``mu = (eta + 1) * INV``, and
   ``eta = d + 2``. ``mu`` is kept to 10 fraction bits by truncation and
   saturated below one. The second interpolant leaves in the next slot, which
   pops no sample. This happens only near 2.0 samples per bit.

   *Interpolator.* Cubic Lagrange in Farrow form, on I and Q alike:
   ``C3 = -p0 + 3 p1 - 3 p2 + p3``, ``C2 = 3 p0 - 6 p1 + 3 p2``,
   ``C1 = -2 p0 - 3 p1 + 6 p2 - p3``, ``C0 = 6 p1``,
   ``acc = ((C3 mu + C2) mu + C1) mu + C0`` with ``mu`` in 10 fraction bits
   and each product truncated back to integer units, and the output
   ``y = sat12(round(acc * 21845 / 2^16))``, which is ``2 acc / 6`` and so
   carries one fraction bit. Four cycles from the slot to the interpolant.

   *Gardner detector.* It runs on the derotated on-time samples that come
   back from ``carrier_recovery``. ``R(k)`` is the rail of on-time sample k
   (I when its rail bit is 0, else Q) and R(k-1), R(k-2) are the same rail
   at the two on-time samples before. The error is
   ``e = sat16((R(k) - R(k-2)) * R(k-1) >>> 10)``. It is positive when the
   interpolants are late.

   *Loop filter.* Once per on-time sample:
   ``integral += (e <<< 8) >>> KI``, ``v = integral + ((e <<< 8) >>> KP)``,
   with ``KP`` and ``KI`` from ``TIMING_GAIN``. ``v`` and ``integral`` are 24-bit
   signed and saturate.

   Loop latency, from the interpolator input to the updated fraction, is ten
   cycles: interpolator 4, derotator 2, Gardner 2, loop filter and NCO 2. A
   shorter implementation pads to ten.

``carrier_recovery`` (derotator, phase detector, loop filter, NCO)
   ``theta`` is a 24-bit phase (2^24 is a full turn). The sine table takes
   ``theta[23:14]`` (1,024 steps per turn) from a quarter-wave table of 256
   entries, ``round(2047 * sin(2 pi (a + 0.5) / 1024))`` for a = 0 to 255,
   mirrored for the other quarters. The derotated sample is
   ``yi = sat12(round((xi cos + xq sin) >>> 11))`` and
   ``yq = sat12(round((xq cos - xi sin) >>> 11))``.

   *Phase detector.* On each on-time sample: for rail 0,
   ``e = sign(yi) * yq``; for rail 1, ``e = -sign(yq) * yi`` (sign of zero is +1).

   *Loop filter and NCO.* On each on-time sample
   ``freq += (e <<< 10) >>> KI`` and ``step = freq + ((e <<< 10) >>> KP)``;
   on a mid sample ``step = freq``. ``theta += step`` on every sample.
   ``freq`` saturates at 24-bit signed. ``KP`` and ``KI`` come from
   ``CARRIER_GAIN``.

   Loop latency, from the derotator input to the updated phase, is eight
   cycles: derotate 2, phase detector 1, loop filter 2, NCO 1, sine table 2.
   A shorter implementation pads to eight.

``equalizer``
   T/2-spaced complex FIR over ``EQ_TAPS`` taps on the derotated stream.
   Taps are 24-bit signed accumulators for each of the real and imaginary
   parts; the FIR uses their top 12 bits (``w[23:12]``, 1.0 is 1,024). Taps
   saturate at their 24-bit limits. The output is
   ``y_n = sat12(round(sum_j w_j x_(n-j) >>> 10))``. The cursor index is
   ``CURSOR = 2 * (EQ_TAPS / 4)`` (integer division), which is 2 for the six
   taps of the delivered design. Since it is even, ``ontime``
   and ``rail`` travel unchanged from ``x_(n-CURSOR)`` to ``y_n``. The flags
   are delayed by ``CURSOR`` samples through a line that starts cleared, so
   the first ``CURSOR`` outputs after a core reset are mid samples and
   on-time output k comes from capture index 2k.

   After a core reset, or on a CMA start, the taps hold 1.0 at the cursor and
   zero elsewhere. In CMA mode with ``EQ_FREEZE`` low, each on-time output
   ``y_n`` gives ``d = sat12((|y_n|^2 - A^2) >>> 12)`` with ``A`` the CMA
   modulus, ``e = sat12(round(y_n d >>> 11))`` (complex times real), and each
   tap is updated by ``w_j -= (e conj(x_(n-j))) >>> MU`` with ``MU`` the step
   shift. The cursor tap's imaginary part stays zero, so the equalizer
   cannot rotate the constellation. The update computed from output ``n``
   takes effect for output ``n + 6`` onwards. An update in flight when
   ``EQ_CONFIG`` changes (by a write or an AXI reset) may use the old or the
   new value of each field, and each part on its own. Freeze CMA for a clean
   change. Each tap has three multipliers, 12 by 12: two compute its FIR
   product, each used twice in a slot, and one computes its four update
   products once per bit.

   ``TAP_LOAD`` copies the shadow taps (12-bit fields, placed at ``w[23:12]``,
   low bits zero) in one cycle. A load that falls in the cycle after an
   input sample is taken one cycle later, so no output mixes two tap sets.
   Switching ``EQ_MODE`` from MMSE to CMA restarts CMA from the unit tap.
   ``TAP_LOAD``, and the switch from MMSE to CMA, discard every CMA update in
   flight. The first on-time output formed with the new taps gives the first
   update. Switching ``EQ_MODE`` from CMA to MMSE keeps the taps that CMA
   reached until the next ``TAP_LOAD``. Updates in flight are dropped
   whenever CMA is inactive (frozen or MMSE). The output leaves five cycles
   after its input for every ``EQ_TAPS``.

   A tap costs far more cells than planned. In the equalizer length sweep
   (runs eq6 to eq12) each tap added about 3,400 placed logic cells, and
   even six taps placed 53,151 logic cells against the estimate of 31,000
   for the whole block. The design therefore uses ``EQ_TAPS`` = 6, the
   smallest accepted length and the one nearest the planned count, and
   keeps its full function at the larger size. The signed-off layout r5 has
   59,078 placed cells (820,562 um2), from 53,655 cells after synthesis.

``matched_filter``
   Four averaged matched filters per rail, after *Hardware-based SOQPSK
   algorithms*, section 3.1.2. For on-time sample k on rail r the filter
   takes rail r of the five equalized samples from k - 1 to k + 1 (half-bit
   spacing) and gives ``z_p = round((sum_m h_p[m] R(k + m/2)) >>> 6)``, m from
   -2 to 2, for p from 0 to 3, a 14-bit signed result (the sum is 20 bits).
   The shift keeps branch metrics near 2,500 and the spread of the path
   metrics below 8,000 at the nominal envelope, inside the 16-bit wrapping
   metrics of ``viterbi``. Bit 1 of p says that the previous bit on the same rail
   differs from this one, bit 0 that the next one does. The coefficients
   ``h_p`` (6-bit signed) and the bias ``E_p / 2`` (energy normalization) come
   from the model, in the generated package ``soqpsk_pkg`` (``MF_COEF``,
   ``MF_BIAS``). The unit emits
   one result per bit, once sample k + 1 has arrived, with the rail bit.

``viterbi``
   Sixteen states ``s = {b(k+1), b(k), b(k-1), b(k-2)}`` (bit 3 newest),
   where a bit value 1 stands for a rail symbol of +1. The step that takes
   the filter results of bit k hypothesises ``b(k+2)``. The new state is
   ``s' = {b(k+2), s[3:1]}``, and its predecessors are ``{s'[2:0], d}`` for
   d = 0, 1. The branch metric is
   ``lambda = (s'[1] ? z_p : -z_p) - E_p / 2`` with
   ``p = {d != s'[1], s'[1] != s'[3]}``. Each of the 16 add-compare-select
   units keeps a 16-bit path metric that wraps, and compares by the sign of
   the wrapped difference, so no normalization is needed. The larger metric
   wins, and the lower d on a tie. The decision word holds, for each new
   state, the chosen d. Metrics start at zero. The add-compare-select
   recursion closes in one cycle.

``traceback``
   Decision words are written one per step, step t into bank ``(t >> 8) & 3``
   at address ``t & 255``. When a bank has been filled, the unit traces back
   from state 0 at its last address through that bank (merge, 256 steps) and
   on through the bank before it (decode, 256 steps), one step per cycle
   from sequential addresses. The traceback state moves as
   ``s = {s[2:0], word[s]}``, and the decode pass yields ``word[s]`` as the
   rail symbol b(t - 2), the bit that leaves the state at step t. The pointer
   loop runs from the registered decision word through the 16:1 state select
   back to the state register in one cycle; the read address never depends
   on the state. The decode pass goes on for two more steps into the bank
   before the decode bank (never the one being written), which gives the two
   symbols ahead of the block. The differential decoder runs inside the pass,
   so every block carries its own history and a dropped block leaves its
   neighbours intact. Decoded blocks are written, reversed, into one of two
   256-bit block buffers and read forward.

   A survivor bank is enabled only in a cycle in which it is written or read
   by a pass. Writes fill a bank in address order from address 0, and a pass
   reads a bank from address 255 downward, one address per cycle. In any
   cycle at most one bank is written and at most one is read, never the same
   one.

   The differential decoder gives the output bit ``b(n) xor b(n - 2)`` (with
   1 as +1), with no inversion: ``b(n)`` is ``d_n`` up to a sign per rail, so
   the output is the data bit ``a_n`` for every carrier phase the receiver
   locks to. Until the bank before the decode bank has been written once, its
   two symbols are taken as 0. In the stream, bit ``n`` is
   ``b(n - 2) xor b(n - 4)``.

``byte_output``
   Pulls decoded bits as it has room, packs eight into a byte with the first
   bit in bit 7, and holds up to four bytes for the frame synchronizer.

``lock_detect``
   Over blocks of 256 on-time samples we form two means on the derotated
   samples: the eye opening ``c = sum (|R_on| - |R_off|) >>> 8``, where
   ``R_on`` is the rail of the sample and ``R_off`` the other rail, and the
   mean signed Gardner error ``g = sum e_gardner >>> 8``. At the end of each
   block ``CARRIER_LOCK = c > carrier threshold`` and ``TIMING_LOCK = 2c -
   4|g| > timing threshold``. A sampling phase off the eye centre shows up in
   one of the two terms. Near a quarter bit off, the loop's detector still
   has its slope, so ``g`` is large. Near half a bit off, ``g`` falls again but
   both rails are sampled half-way through their transitions, so the eye
   closes and ``c`` falls. Release 1.0 compared the mean of ``|e_gardner|``
   instead, which at low Eb/N0 measures mostly noise (see Constants).

   The timing flag must meet the following requirement. A block is *locked*
   when the timing loop has settled and the sampling phase stays within 1/8
   bit of the eye centre through the block. It is *unlocked* when the phase
   error exceeds 1/4 bit throughout the block, either because the loop is
   held at a wrong phase or because it is open with a rate offset. Between
   the two, either answer is allowed. The phase error is taken modulo one
   bit, since the receiver may lock with rail 0 on either rail, and the eye
   centre is where the loop settles on that channel without noise.

   .. list-table::
      :header-rows: 1

      * - blocks
        - channel and Eb/N0
        - ``TIMING_LOCK``
      * - locked
        - AWGN and the workload channel, every Eb/N0 from 8 dB up
        - set in at least 99% of them
      * - unlocked
        - every Eb/N0 from 8 dB up, and noiseless
        - set in at most 1% of them

   The loop counts as settled from the ninth block after a reset (2,048
   on-time samples). In the model and the testbench the loop is opened by
   ``TIMING_GAIN`` shifts of 31 and 31, which leave it only a slow drift.
   ``CARRIER_LOCK`` keeps the statistic of release 1.0. Its figures at 8 dB
   are in the Constants table.

``capture``
   A sample counter counts every derotated sample (the equalizer input) from
   the core reset. An armed capture writes 512 consecutive samples, 0 to 255
   into bank 0 and 256 to 511 into bank 1, in the first cycle of a slot. AXI
   reads use the second cycle.

   A capture bank is enabled only to write a captured sample, in address
   order from address 0, or to read the word that a capture-window read asks
   for. The two banks are never enabled in the same cycle, and every read at
   a bank answers exactly one AXI read.

   In both memories the read enable is asserted only in a read cycle
   (``enable & ~write`` in ``sram_256x16`` and ``sram_256x32``), so a bank's
   read data keep the word of its last read through write and idle cycles.
   No port would show a read enable left on in a write cycle, because the
   units use read data only from the cycle after a read. These rules are
   therefore checked at the macro pins (``make bench-sram``).

``axi_regs``
   AXI4-Lite slave, register bank and shadow taps on ``axi_clk``. A command
   to the core is a level toggle that the core edge-detects, so it acts
   once. A response from the core is held until the AXI side acknowledges
   it, because ``axi_clk`` samples only every other core edge.

Constants
---------

``model/consts.py`` holds the constants that the model decides, and
``model/gen_pkg.py`` writes them into ``rtl/soqpsk_pkg.sv``. The model
(``model/rx.py``, one class per unit above) runs the integer arithmetic of
this plan; its loop latencies are five converter samples (timing) and four
interpolants (carrier).

.. list-table::
   :header-rows: 1

   * - constant
     - value
     - reason
   * - ``TIMING_GAIN`` (KP, KI)
     - 1, 10
     - Gardner slope about 715 per bit of offset at the nominal envelope
       (800 after the interpolator), so the proportional gain is 0.0058 per
       bit and the damping about 0.9; the model's cases settle within about
       600 bits from a start 0.37 bit off, and track 100 ppm
   * - ``CARRIER_GAIN`` (KP, KI)
     - 4, 12
     - detector slope about 670 per radian, proportional gain 0.016 per bit,
       damping about 0.7; the integrator reaches 50 kHz at 30 Mbit/s (a
       ``freq`` of about 14,000) within about 400 bits
   * - ``EQ_CONFIG`` step shift
     - 4
     - best of 2 to 6 on the workload channel at 7 dB (1.2e-2 against
       1.9e-2 with frozen taps); the taps also low-pass the noise that the
       T/2 samples carry. 14, the old value, leaves the taps where they start
   * - ``EQ_CONFIG`` modulus ``A``
     - 800
     - the nominal envelope (400 LSB, doubled by the fraction bit), so CMA
       starts at its target and only corrects the level
   * - ``LOCK_CONFIG`` timing threshold
     - 200
     - timing margin ``2c - 4|g|`` per block, from ``model/lock_study.py``
       (table below): 238 to 650 in locked blocks at 8 dB, above 238 in
       every locked block from 8 dB up; at most 262 in unlocked blocks,
       where at most one block in a row of the table sets the flag. On
       held-out seeds (second table) the lowest locked margin is 228 and
       the highest unlocked one 192
   * - ``LOCK_CONFIG`` carrier threshold
     - 150
     - mean ``|R_on| - |R_off|`` per block: 164 to 333 in locked blocks at
       8 dB on AWGN and 170 to 340 on the workload channel, -84 to 85 at
       8 dB with the carrier loop open (no block sets the flag), from
       ``model/lock_study.py``. On held-out seeds the lowest locked mean
       is 157 (workload channel, 8 dB) and the highest open-loop one 107
   * - matched filter shift
     - 6
     - see ``matched_filter``
   * - decoder polarity
     - none
     - output bit ``b(n) xor b(n - 2)``

The blocks of the lock requirement, as ``model/lock_study.py`` gives them
(two runs of 60,000 bits for each row, at the thresholds above). The
rate offsets are 300 ppm on AWGN and -150 ppm on the workload channel, and a
held run starts half a bit off and then drifts slowly. The last column is the flag of release 1.0
(mean ``|e_gardner|`` below 200) on the same blocks. The weights and
thresholds were chosen on earlier model runs, some of which share seeds with
this table, so it is not a held-out test. The held-out table follows it.

.. list-table::
   :header-rows: 1

   * - blocks
     - channel
     - Eb/N0
     - count
     - margin ``2c - 4|g|``
     - ``c``
     - ``TIMING_LOCK`` set
     - ``CARRIER_LOCK`` set
     - 1.0 flag set
   * - locked
     - AWGN
     - 8 dB
     - 452
     - 246 to 650
     - 164 to 333
     - 452
     - 452
     - 3
   * - locked
     - AWGN
     - 10 dB
     - 452
     - 324 to 694
     - 195 to 357
     - 452
     - 452
     - 267
   * - locked
     - AWGN
     - 12 dB
     - 452
     - 394 to 724
     - 218 to 372
     - 452
     - 452
     - 452
   * - locked
     - AWGN
     - 14 dB
     - 452
     - 446 to 742
     - 239 to 383
     - 452
     - 452
     - 452
   * - locked
     - AWGN
     - none
     - 452
     - 564 to 886
     - 282 to 445
     - 452
     - 452
     - 452
   * - locked
     - workload
     - 8 dB
     - 452
     - 238 to 640
     - 170 to 340
     - 452
     - 452
     - 1
   * - locked
     - workload
     - 10 dB
     - 452
     - 288 to 686
     - 205 to 356
     - 452
     - 452
     - 140
   * - locked
     - workload
     - 12 dB
     - 452
     - 362 to 728
     - 230 to 377
     - 452
     - 452
     - 429
   * - locked
     - workload
     - 14 dB
     - 452
     - 426 to 768
     - 248 to 395
     - 452
     - 452
     - 452
   * - locked
     - workload
     - none
     - 452
     - 538 to 850
     - 279 to 431
     - 452
     - 452
     - 452
   * - unlocked, held
     - AWGN
     - 8 dB
     - 140
     - -1088 to 96
     - -128 to 224
     - 0
     - 3
     - 0
   * - unlocked, held
     - AWGN
     - 10 dB
     - 141
     - -1146 to 74
     - -161 to 205
     - 0
     - 5
     - 0
   * - unlocked, held
     - AWGN
     - 12 dB
     - 156
     - -1210 to -190
     - -158 to 203
     - 0
     - 10
     - 0
   * - unlocked, held
     - AWGN
     - 14 dB
     - 155
     - -1208 to -76
     - -202 to 200
     - 0
     - 10
     - 0
   * - unlocked, held
     - AWGN
     - none
     - 158
     - -1182 to -182
     - -175 to 177
     - 0
     - 8
     - 0
   * - unlocked, held
     - workload
     - 8 dB
     - 141
     - -1012 to 216
     - -130 to 213
     - 1
     - 11
     - 0
   * - unlocked, held
     - workload
     - 10 dB
     - 143
     - -1022 to 220
     - -165 to 237
     - 1
     - 8
     - 0
   * - unlocked, held
     - workload
     - 12 dB
     - 143
     - -1190 to 142
     - -140 to 249
     - 0
     - 10
     - 0
   * - unlocked, held
     - workload
     - 14 dB
     - 141
     - -1100 to 76
     - -192 to 215
     - 0
     - 12
     - 0
   * - unlocked, held
     - workload
     - none
     - 147
     - -1238 to 98
     - -148 to 260
     - 0
     - 10
     - 0
   * - unlocked, rate offset
     - AWGN
     - 8 dB
     - 105
     - -1090 to 140
     - -118 to 184
     - 0
     - 1
     - 0
   * - unlocked, rate offset
     - AWGN
     - 10 dB
     - 106
     - -1148 to -54
     - -135 to 149
     - 0
     - 0
     - 0
   * - unlocked, rate offset
     - AWGN
     - 12 dB
     - 115
     - -1140 to -378
     - -176 to 159
     - 0
     - 2
     - 0
   * - unlocked, rate offset
     - AWGN
     - 14 dB
     - 114
     - -1146 to -378
     - -179 to 159
     - 0
     - 2
     - 0
   * - unlocked, rate offset
     - AWGN
     - none
     - 112
     - -1118 to -404
     - -179 to 151
     - 0
     - 1
     - 0
   * - unlocked, rate offset
     - workload
     - 8 dB
     - 128
     - -994 to 248
     - -110 to 186
     - 1
     - 3
     - 0
   * - unlocked, rate offset
     - workload
     - 10 dB
     - 141
     - -1024 to 224
     - -90 to 204
     - 1
     - 8
     - 0
   * - unlocked, rate offset
     - workload
     - 12 dB
     - 153
     - -1108 to 120
     - -137 to 219
     - 0
     - 16
     - 0
   * - unlocked, rate offset
     - workload
     - 14 dB
     - 147
     - -1114 to 262
     - -131 to 222
     - 1
     - 14
     - 0
   * - unlocked, rate offset
     - workload
     - none
     - 141
     - -1200 to 238
     - -190 to 196
     - 1
     - 6
     - 0
   * - carrier loop open
     - AWGN
     - 8 dB
     - 451
     - -348 to 154
     - -84 to 85
     - 0
     - 0
     - 0
   * - carrier loop open
     - AWGN
     - 10 dB
     - 452
     - -418 to 172
     - -103 to 97
     - 0
     - 0
     - 0
   * - carrier loop open
     - AWGN
     - 12 dB
     - 451
     - -396 to 108
     - -83 to 106
     - 0
     - 0
     - 0
   * - carrier loop open
     - AWGN
     - 14 dB
     - 452
     - -372 to 148
     - -93 to 102
     - 0
     - 0
     - 0
   * - carrier loop open
     - AWGN
     - none
     - 452
     - -388 to 182
     - -92 to 93
     - 0
     - 0
     - 3

The held-out table repeats the study with ``--seed-base 7000``, at the same
thresholds and run lengths. Its runs draw their data from seeds 7001 to 7004,
7011 to 7013, 7101 to 7104 and 7111 to 7113, and their noise from the same
seeds plus 1000. The first table draws its data from seeds 1001 to 1113 and
its noise from 2001 to 2113, the tuning runs and the model tests drew from seeds below 2,700, and the
testbench cases draw from 3001 to 3008 and 4001 to 4008, so no seed is
shared. Only the noiseless eye centre runs keep seed 90, because they are a
reference and judge no block.

No row of the held-out table misses its bar. The lowest timing margin in a
locked block is 228 (AWGN at 8 dB, against 238 in the first table), and the
highest in an unlocked block is 192, so no unlocked block sets
``TIMING_LOCK``. The lowest carrier mean in a locked block is 157 (workload
channel at 8 dB), which still sets ``CARRIER_LOCK``. The run took 3 minutes
6 seconds with four workers.

.. list-table::
   :header-rows: 1

   * - blocks
     - channel
     - Eb/N0
     - count
     - margin ``2c - 4|g|``
     - ``c``
     - ``TIMING_LOCK`` set
     - ``CARRIER_LOCK`` set
     - 1.0 flag set
   * - locked
     - AWGN
     - 8 dB
     - 452
     - 228 to 642
     - 169 to 328
     - 452
     - 452
     - 3
   * - locked
     - AWGN
     - 10 dB
     - 452
     - 326 to 696
     - 201 to 350
     - 452
     - 452
     - 284
   * - locked
     - AWGN
     - 12 dB
     - 452
     - 404 to 736
     - 225 to 370
     - 452
     - 452
     - 452
   * - locked
     - AWGN
     - 14 dB
     - 452
     - 466 to 768
     - 240 to 386
     - 452
     - 452
     - 452
   * - locked
     - AWGN
     - none
     - 452
     - 582 to 876
     - 291 to 438
     - 452
     - 452
     - 452
   * - locked
     - workload
     - 8 dB
     - 452
     - 254 to 646
     - 157 to 341
     - 452
     - 452
     - 2
   * - locked
     - workload
     - 10 dB
     - 452
     - 334 to 684
     - 187 to 359
     - 452
     - 452
     - 140
   * - locked
     - workload
     - 12 dB
     - 452
     - 404 to 720
     - 212 to 376
     - 452
     - 452
     - 431
   * - locked
     - workload
     - 14 dB
     - 452
     - 444 to 766
     - 229 to 393
     - 452
     - 452
     - 452
   * - locked
     - workload
     - none
     - 452
     - 516 to 852
     - 268 to 430
     - 452
     - 452
     - 452
   * - unlocked, held
     - AWGN
     - 8 dB
     - 136
     - -1106 to 18
     - -161 to 183
     - 0
     - 5
     - 0
   * - unlocked, held
     - AWGN
     - 10 dB
     - 139
     - -1094 to 80
     - -138 to 210
     - 0
     - 4
     - 0
   * - unlocked, held
     - AWGN
     - 12 dB
     - 143
     - -1096 to 172
     - -154 to 209
     - 0
     - 6
     - 0
   * - unlocked, held
     - AWGN
     - 14 dB
     - 155
     - -1196 to -66
     - -169 to 185
     - 0
     - 8
     - 0
   * - unlocked, held
     - AWGN
     - none
     - 151
     - -1194 to 36
     - -198 to 192
     - 0
     - 9
     - 0
   * - unlocked, held
     - workload
     - 8 dB
     - 132
     - -1134 to 188
     - -117 to 181
     - 0
     - 3
     - 0
   * - unlocked, held
     - workload
     - 10 dB
     - 140
     - -1058 to 138
     - -112 to 231
     - 0
     - 8
     - 0
   * - unlocked, held
     - workload
     - 12 dB
     - 152
     - -1158 to 134
     - -174 to 226
     - 0
     - 6
     - 0
   * - unlocked, held
     - workload
     - 14 dB
     - 141
     - -1138 to 64
     - -111 to 230
     - 0
     - 7
     - 0
   * - unlocked, held
     - workload
     - none
     - 145
     - -1256 to 178
     - -177 to 241
     - 0
     - 9
     - 0
   * - unlocked, rate offset
     - AWGN
     - 8 dB
     - 99
     - -1186 to 86
     - -116 to 141
     - 0
     - 0
     - 0
   * - unlocked, rate offset
     - AWGN
     - 10 dB
     - 105
     - -1158 to 26
     - -125 to 155
     - 0
     - 1
     - 0
   * - unlocked, rate offset
     - AWGN
     - 12 dB
     - 117
     - -1144 to -412
     - -140 to 177
     - 0
     - 2
     - 0
   * - unlocked, rate offset
     - AWGN
     - 14 dB
     - 124
     - -1150 to 24
     - -138 to 179
     - 0
     - 2
     - 0
   * - unlocked, rate offset
     - AWGN
     - none
     - 110
     - -1178 to -488
     - -169 to 168
     - 0
     - 1
     - 0
   * - unlocked, rate offset
     - workload
     - 8 dB
     - 136
     - -1060 to 192
     - -111 to 191
     - 0
     - 9
     - 0
   * - unlocked, rate offset
     - workload
     - 10 dB
     - 140
     - -1004 to 94
     - -158 to 188
     - 0
     - 6
     - 0
   * - unlocked, rate offset
     - workload
     - 12 dB
     - 138
     - -1214 to 96
     - -179 to 186
     - 0
     - 10
     - 0
   * - unlocked, rate offset
     - workload
     - 14 dB
     - 144
     - -1132 to 36
     - -149 to 206
     - 0
     - 11
     - 0
   * - unlocked, rate offset
     - workload
     - none
     - 144
     - -1216 to -174
     - -166 to 226
     - 0
     - 12
     - 0
   * - carrier loop open
     - AWGN
     - 8 dB
     - 452
     - -422 to 164
     - -104 to 107
     - 0
     - 0
     - 0
   * - carrier loop open
     - AWGN
     - 10 dB
     - 452
     - -452 to 144
     - -91 to 102
     - 0
     - 0
     - 0
   * - carrier loop open
     - AWGN
     - 12 dB
     - 451
     - -344 to 108
     - -92 to 93
     - 0
     - 0
     - 0
   * - carrier loop open
     - AWGN
     - 14 dB
     - 452
     - -348 to 120
     - -111 to 88
     - 0
     - 0
     - 0
   * - carrier loop open
     - AWGN
     - none
     - 452
     - -336 to 124
     - -91 to 85
     - 0
     - 0
     - 2

*Long held-out table.* With about 140 unlocked blocks a row, the held-out
table above bounds a row's miss rate only at about 3% with 95% confidence,
against the bar of 1%. A row without misses bounds its rate under 1% at 95%
once it has judged 299 blocks. The long held-out table therefore runs six
runs a row instead of two, on seeds chosen before the run and used by no
earlier run: ``model/lock_study.py --seed-base 9000 --runs 6``, data seeds
9001 to 9513 and noise seeds 10001 to 10513. The statistic, the thresholds
and the run length (60,000 bits) are unchanged. The last two columns give the
misses of each row (locked blocks without ``TIMING_LOCK``, unlocked blocks
with it, blocks of an open carrier loop with ``CARRIER_LOCK``) and the
one-sided 95% Clopper-Pearson bound of the row's miss rate. The run took 10
minutes 32 seconds with four workers, and printed:

.. code-block:: text

   eye centre (bit): awgn +0.0020, workload -0.0275
   thresholds: timing margin > 200, carrier mean > 150; 60000 bits a run, 6 runs a row
   seed base 9000: data seeds 9001..9513, noise seeds 10001..10513, eye centre seed 90
   case      channel    Eb/N0 blocks        margin       carrier TIMING_LOCK CARRIER_LOCK  1.0 flag misses 95% bound
   cfree     awgn        none   1354   -364..  170    -91..   94       0 set        0 set     8 set      0     0.22%
   cfree     awgn       14 dB   1355   -498..  172   -108..  100       0 set        0 set     0 set      0     0.22%
   cfree     awgn       12 dB   1354   -414..  150   -108..  100       0 set        0 set     0 set      0     0.22%
   cfree     awgn       10 dB   1354   -550..  146   -118..   88       0 set        0 set     0 set      0     0.22%
   cfree     awgn        8 dB   1354   -400..  164   -105..   98       0 set        0 set     0 set      0     0.22%
   held      awgn        none    444  -1304..   18   -205..  205       0 set       17 set     0 set      0     0.67%
   held      awgn       14 dB    444  -1292..  -56   -182..  197       0 set       23 set     0 set      0     0.67%
   held      awgn       12 dB    431  -1284..  -40   -167..  206       0 set       23 set     0 set      0     0.69%
   held      awgn       10 dB    433  -1188..  116   -170..  201       0 set       21 set     0 set      0     0.69%
   held      awgn        8 dB    411  -1294..  130   -154..  221       0 set       14 set     0 set      0     0.73%
   held      workload    none    440  -1206..   86   -163..  261       0 set       38 set     1 set      0     0.68%
   held      workload   14 dB    428  -1188..  124   -212..  274       0 set       39 set     0 set      0     0.70%
   held      workload   12 dB    422  -1158..  258   -144..  245       1 set       34 set     0 set      1     1.12%
   held      workload   10 dB    425  -1146..  224   -145..  215       2 set       28 set     0 set      2     1.47%
   held      workload    8 dB    401  -1196..  286   -160..  245       2 set       22 set     0 set      2     1.56%
   locked    awgn        none   1356    576..  900    290..  450    1356 set     1356 set  1356 set      0     0.22%
   locked    awgn       14 dB   1356    416..  786    234..  395    1356 set     1356 set  1356 set      0     0.22%
   locked    awgn       12 dB   1356    368..  762    217..  383    1356 set     1356 set  1356 set      0     0.22%
   locked    awgn       10 dB   1356    306..  732    193..  366    1356 set     1356 set   843 set      0     0.22%
   locked    awgn        8 dB   1356    206..  676    160..  342    1356 set     1356 set     8 set      0     0.22%
   locked    workload    none   1356    484..  874    256..  437    1356 set     1356 set  1356 set      0     0.22%
   locked    workload   14 dB   1356    382..  796    231..  402    1356 set     1356 set  1356 set      0     0.22%
   locked    workload   12 dB   1356    330..  770    209..  389    1356 set     1356 set  1297 set      0     0.22%
   locked    workload   10 dB   1356    274..  734    185..  369    1356 set     1356 set   387 set      0     0.22%
   locked    workload    8 dB   1355    202..  670    155..  350    1355 set     1355 set     4 set      0     0.22%
   slip      awgn        none    345  -1272.. -330   -204..  165       0 set        4 set     0 set      0     0.86%
   slip      awgn       14 dB    340  -1166.. -128   -194..  162       0 set        3 set     0 set      0     0.88%
   slip      awgn       12 dB    333  -1180.. -188   -183..  162       0 set        4 set     0 set      0     0.90%
   slip      awgn       10 dB    307  -1172..   94   -171..  178       0 set        5 set     0 set      0     0.97%
   slip      awgn        8 dB    314  -1156..    8   -135..  172       0 set        3 set     0 set      0     0.95%
   slip      workload    none    427  -1304..  174   -196..  219       0 set       37 set     0 set      0     0.70%
   slip      workload   14 dB    431  -1270..  266   -159..  244       1 set       40 set     0 set      1     1.10%
   slip      workload   12 dB    436  -1256..  198   -153..  222       0 set       30 set     0 set      0     0.68%
   slip      workload   10 dB    417  -1278..  268   -148..  200       1 set       26 set     0 set      1     1.13%
   slip      workload    8 dB    413  -1038..  128   -143..  221       0 set       21 set     0 set      0     0.72%
   worst: ('held', 'workload', 8.0): TIMING_LOCK set 2 of 401 (0.50%)
   95% bounds: highest 1.56% (('held', 'workload', 8.0): 2 of 401); 5 of 35 rows bound their miss rate above 1%

Every row judged at least 307 blocks, and every row meets the 1% bar on its
count. Thirty rows have no miss, and their bounds lie between 0.22% and
0.97%. Five rows miss the bound: unlocked blocks on the workload channel set
``TIMING_LOCK`` in 1 of 422 (held, 12 dB), 2 of 425 (held, 10 dB), 2 of 401
(held, 8 dB), 1 of 431 (slip, 14 dB) and 1 of 417 (slip, 10 dB), whose 95%
bounds are 1.12%, 1.47%, 1.56%, 1.10% and 1.13%. These five rows stand as
listed misses: their measured rates (0.23% to 0.50%) are under 1%, but this
many blocks cannot bound them under 1% at 95%. The locked margin comes as
low as 202 (workload channel, 8 dB) against the threshold of 200, and the
unlocked margin as high as 286, so the two classes overlap on the workload
channel below 14 dB. The held-out table with ``--seed-base 7000`` saw no
such block, because it judged a third as many.

*Extension of the long held-out table.* The five rows above miss the bound
because about 400 blocks cannot bound a rate of 0.2 to 0.5% under 1%, not
because any row has shown a rate over 1%. The study is therefore extended on
new seeds under the rule below, which is fixed before the extension runs, and
the extension runs once.

- Seeds: base 30000 with nine runs a row, data seeds 30001 to 30814 and
  noise seeds 31001 to 31814. No earlier run of the project has used them:
  ``USED_SEEDS`` in ``model/lock_study.py`` lists the seeds of the tuning
  runs, model tests, testbench cases and the three earlier tables, and the
  script refuses a pooled run on a base that shares one.
- Length: 300,000 bits a run, five times the long table's, so each row gets
  2.7 million bits against 360,000. At the long table's blocks per bit, the
  smallest row (slip, AWGN, 10 dB, about 51 judged blocks per 60,000 bits)
  gets about 2,300 blocks and about 2,600 pooled, the unlocked workload rows
  about 3,400 to 3,700 pooled, and the locked and carrier-free rows over
  12,000.
- Size: a row of 2,600 blocks whose true rate is 0.5% has 13 misses on
  average, which bound its rate at 0.79%. It bounds under 1% with up to 17
  misses, which happens with probability 0.89 at that rate (0.96 at 3,400
  blocks).
- Verdict: every row is judged once, by the one-sided 95% Clopper-Pearson
  bound of its miss rate on the blocks of the base-9000 run and the
  extension pooled. Within 1% the row meets its bar; otherwise it stays a
  listed miss with its figures. Unlocked rows count blocks that set
  ``TIMING_LOCK``, carrier-free rows blocks that set ``CARRIER_LOCK``, and
  locked rows blocks without ``TIMING_LOCK``, so a locked row meets 99% when
  its bound is within 1%. The extension alone judges nothing, and no
  threshold, weight or part of the design changes.
- The same command repeats the base-9000 run, whose table must equal the
  one above row for row (``tests/cases/lock_study_9000.txt``); if it does
  not, the pooled verdicts are void and are reported as such.
- Command: ``make lock-study``, which runs ``model/lock_study.py --seed-base
  30000 --runs 9 --bits 300000 --pool-with 9000:6:60000 --workers 6``. It
  should take about an hour with six workers.

*Result of the extension.* ``make lock-study`` ran once, in the clean
checkout of release 1.3.1 (66 minutes with six workers, beside the layout
build). Its repeat of the base-9000 run printed the table above again, line
for line. The extension printed:

.. code-block:: text

   eye centre (bit): awgn +0.0021, workload -0.0281
   thresholds: timing margin > 200, carrier mean > 150; 300000 bits a run, 9 runs a row
   seed base 30000: data seeds 30001..30813, noise seeds 31001..31813, eye centre seed 90
   case      channel    Eb/N0 blocks        margin       carrier TIMING_LOCK CARRIER_LOCK  1.0 flag misses 95% bound
   cfree     awgn        none  10412   -502..  156   -124..   98       0 set        0 set    34 set      0     0.03%
   cfree     awgn       14 dB  10408   -464..  194   -109..  101       0 set        0 set     0 set      0     0.03%
   cfree     awgn       12 dB  10404   -448..  212   -122..  112       1 set        0 set     1 set      0     0.03%
   cfree     awgn       10 dB  10422   -502..  186   -117..  101       0 set        0 set     0 set      0     0.03%
   cfree     awgn        8 dB  10404   -466..  176   -117..  105       0 set        0 set     0 set      0     0.03%
   held      awgn        none    704  -1192..  -28   -204..  211       0 set       19 set     2 set      0     0.42%
   held      awgn       14 dB    691  -1220..  -94   -205..  209       0 set       31 set     0 set      0     0.43%
   held      awgn       12 dB    677  -1204..  -66   -181..  216       0 set       31 set     0 set      0     0.44%
   held      awgn       10 dB    667  -1228..  110   -192..  206       0 set       33 set     0 set      0     0.45%
   held      awgn        8 dB    649  -1208..  138   -152..  220       0 set       14 set     0 set      0     0.46%
   held      workload    none    673  -1318..  220   -177..  255       1 set       68 set     2 set      1     0.70%
   held      workload   14 dB    678  -1256..  174   -214..  260       0 set       46 set     0 set      0     0.44%
   held      workload   12 dB    644  -1214..  174   -161..  255       0 set       44 set     0 set      0     0.46%
   held      workload   10 dB    642  -1196..  248   -152..  220       1 set       33 set     0 set      1     0.74%
   held      workload    8 dB    637  -1104..  274   -136..  244       2 set       24 set     0 set      2     0.99%
   locked    awgn        none  10467    542..  922    274..  463   10467 set    10467 set 10467 set      0     0.03%
   locked    awgn       14 dB  10467    406..  808    222..  414   10467 set    10467 set 10467 set      0     0.03%
   locked    awgn       12 dB  10467    342..  772    204..  398   10467 set    10467 set 10461 set      0     0.03%
   locked    awgn       10 dB  10467    256..  734    173..  377   10467 set    10467 set  6363 set      0     0.03%
   locked    awgn        8 dB  10465    152..  684    136..  350   10461 set    10463 set    86 set      4     0.09%
   locked    workload    none  10467    436..  924    232..  477   10467 set    10467 set 10467 set      0     0.03%
   locked    workload   14 dB  10467    376..  824    216..  436   10467 set    10467 set 10466 set      0     0.03%
   locked    workload   12 dB  10467    322..  788    193..  422   10467 set    10467 set  9997 set      0     0.03%
   locked    workload   10 dB  10467    248..  760    160..  404   10467 set    10467 set  3007 set      0     0.03%
   locked    workload    8 dB  10466    174..  714    123..  372   10457 set    10463 set    33 set      9     0.15%
   slip      awgn        none    498  -1284.. -340   -193..  163       0 set        4 set     0 set      0     0.60%
   slip      awgn       14 dB    508  -1274..  310   -180..  187       1 set        7 set     0 set      1     0.93%
   slip      awgn       12 dB    504  -1250..   12   -175..  156       0 set        3 set     0 set      0     0.59%
   slip      awgn       10 dB    480  -1222..   92   -186..  163       0 set        3 set     0 set      0     0.62%
   slip      awgn        8 dB    452  -1164..  106   -156..  164       0 set        3 set     0 set      0     0.66%
   slip      workload    none    741  -1304..  100   -181..  229       0 set       50 set     0 set      0     0.40%
   slip      workload   14 dB    700  -1220..  224   -180..  234       1 set       52 set     0 set      1     0.68%
   slip      workload   12 dB    699  -1224..  104   -192..  233       0 set       45 set     0 set      0     0.43%
   slip      workload   10 dB    680  -1190..  174   -167..  221       0 set       42 set     0 set      0     0.44%
   slip      workload    8 dB    653  -1116..  184   -159..  220       0 set       24 set     0 set      0     0.46%
   worst: ('held', 'workload', 8.0): TIMING_LOCK set 2 of 637 (0.31%)
   95% bounds: highest 0.99% (('held', 'workload', 8.0): 2 of 637); 0 of 35 rows bound their miss rate above 1%

Each row judged once on the pooled blocks:

.. code-block:: text

   case      channel    Eb/N0         first     extension        pooled    rate 95% bound  verdict
   cfree     awgn        none    0 of  1354    0 of 10412    0 of 11766   0.00%     0.03%  meets
   cfree     awgn       14 dB    0 of  1355    0 of 10408    0 of 11763   0.00%     0.03%  meets
   cfree     awgn       12 dB    0 of  1354    0 of 10404    0 of 11758   0.00%     0.03%  meets
   cfree     awgn       10 dB    0 of  1354    0 of 10422    0 of 11776   0.00%     0.03%  meets
   cfree     awgn        8 dB    0 of  1354    0 of 10404    0 of 11758   0.00%     0.03%  meets
   held      awgn        none    0 of   444    0 of   704    0 of  1148   0.00%     0.26%  meets
   held      awgn       14 dB    0 of   444    0 of   691    0 of  1135   0.00%     0.26%  meets
   held      awgn       12 dB    0 of   431    0 of   677    0 of  1108   0.00%     0.27%  meets
   held      awgn       10 dB    0 of   433    0 of   667    0 of  1100   0.00%     0.27%  meets
   held      awgn        8 dB    0 of   411    0 of   649    0 of  1060   0.00%     0.28%  meets
   held      workload    none    0 of   440    1 of   673    1 of  1113   0.09%     0.43%  meets
   held      workload   14 dB    0 of   428    0 of   678    0 of  1106   0.00%     0.27%  meets
   held      workload   12 dB    1 of   422    0 of   644    1 of  1066   0.09%     0.44%  meets
   held      workload   10 dB    2 of   425    1 of   642    3 of  1067   0.28%     0.73%  meets
   held      workload    8 dB    2 of   401    2 of   637    4 of  1038   0.39%     0.88%  meets
   locked    awgn        none    0 of  1356    0 of 10467    0 of 11823   0.00%     0.03%  meets
   locked    awgn       14 dB    0 of  1356    0 of 10467    0 of 11823   0.00%     0.03%  meets
   locked    awgn       12 dB    0 of  1356    0 of 10467    0 of 11823   0.00%     0.03%  meets
   locked    awgn       10 dB    0 of  1356    0 of 10467    0 of 11823   0.00%     0.03%  meets
   locked    awgn        8 dB    0 of  1356    4 of 10465    4 of 11821   0.03%     0.08%  meets
   locked    workload    none    0 of  1356    0 of 10467    0 of 11823   0.00%     0.03%  meets
   locked    workload   14 dB    0 of  1356    0 of 10467    0 of 11823   0.00%     0.03%  meets
   locked    workload   12 dB    0 of  1356    0 of 10467    0 of 11823   0.00%     0.03%  meets
   locked    workload   10 dB    0 of  1356    0 of 10467    0 of 11823   0.00%     0.03%  meets
   locked    workload    8 dB    0 of  1355    9 of 10466    9 of 11821   0.08%     0.13%  meets
   slip      awgn        none    0 of   345    0 of   498    0 of   843   0.00%     0.35%  meets
   slip      awgn       14 dB    0 of   340    1 of   508    1 of   848   0.12%     0.56%  meets
   slip      awgn       12 dB    0 of   333    0 of   504    0 of   837   0.00%     0.36%  meets
   slip      awgn       10 dB    0 of   307    0 of   480    0 of   787   0.00%     0.38%  meets
   slip      awgn        8 dB    0 of   314    0 of   452    0 of   766   0.00%     0.39%  meets
   slip      workload    none    0 of   427    0 of   741    0 of  1168   0.00%     0.26%  meets
   slip      workload   14 dB    1 of   431    1 of   700    2 of  1131   0.18%     0.56%  meets
   slip      workload   12 dB    0 of   436    0 of   699    0 of  1135   0.00%     0.26%  meets
   slip      workload   10 dB    1 of   417    0 of   680    1 of  1097   0.09%     0.43%  meets
   slip      workload    8 dB    0 of   413    0 of   653    0 of  1066   0.00%     0.28%  meets
   pooled: 35 of 35 rows bound their miss rate within 1% at 95%, 0 miss

Every row meets its bar on the pooled count. The five rows that missed
the bound on the base-9000 run now bound their rates at 0.44% (held, 12 dB),
0.73% (held, 10 dB), 0.88% (held, 8 dB), 0.56% (slip, 14 dB) and 0.43%
(slip, 10 dB). The locked rows miss 4 blocks at 8 dB on AWGN and 9 on the
workload channel out of about 10,500 in the extension, where the base-9000
run had none, and they bound their miss rate at 0.08% and 0.13%.

The extension judged far fewer unlocked blocks than the rule's arithmetic
expected: 452 to 741 a row, not 2,300 and more, because the number of
unlocked blocks in a run does not grow with its length (51 to 74 a run at
60,000 bits, 50 to 82 at 300,000). Where in a run they fall was not
measured. The likely reason is that the opened loop, which still integrates
at its smallest gains, pulls the phase in early in each run. The
pooled unlocked rows hold 766 to 1,168 blocks, and at that size a true rate
of 0.5% would bound at 1.0 to 1.2%, so the sample does not meet the aim the
rule set for it. The verdicts stand as the rule defines them, and they rest
on measured rates of at most 0.39%. A study that reaches the aim needs more
runs a row, on further seed bases, not longer runs.

The matched filters are the averaged rail waveforms of the model, at offsets
-1, -1/2, 0, 1/2 and 1 bit around the on-time instant, scaled so that the
largest coefficient is 31 (scale ``c = 36.8`` per unit envelope) and
rounded:

.. list-table::
   :header-rows: 1

   * - p
     - previous, next bit on the rail
     - ``h_p``
     - ``E_p / 2``
   * - 0
     - same, same
     - 27, 29, 31, 29, 27
     - 696
   * - 1
     - same, differs
     - 27, 29, 31, 22, 0
     - 512
   * - 2
     - differs, same
     - 0, 22, 31, 29, 27
     - 512
   * - 3
     - differs, differs
     - 0, 22, 31, 22, 0
     - 327

``E_p / 2 = round(A sum_m h_p[m]^2 / (2 c) / 2^6)`` for the modulus ``A``, in
the units of ``z_p``. A modulus other than 800 scales them in proportion.

The CMA update forms the real and imaginary parts of ``e conj(x)`` in full
(``er xr + ei xq`` and ``ei xr - er xq``) and shifts each by ``MU``
arithmetically; the cursor's imaginary update is dropped.

Bit error rate of the model on the clean 30 Mbit/s, 64 MHz channel with every
loop running, 37,632 bits a point after 2,048 for acquisition, made by
``model/ber.py``, next to the bound of *Hardware-based SOQPSK algorithms*
eq. 2.21 for the optimal receiver with differential decoding:

.. list-table::
   :header-rows: 1

   * - Eb/N0
     - bound (eq. 2.21)
     - model, 6-bit ``h_p``
     - model, 8-bit ``h_p``
   * - 4 dB
     - 2.8e-2
     - 5.3e-2
     - 5.3e-2
   * - 6 dB
     - 6.5e-3
     - 1.2e-2
     - 1.2e-2
   * - 8 dB
     - 7.7e-4
     - 1.7e-3
     - 1.5e-3
   * - 10 dB
     - 3.2e-5
     - 2.1e-4
     - 2.1e-4

The model is about 1 dB from the bound at 8 dB; wider coefficients gain
nothing. At 4.0 samples per bit the converter noise folds in (no decimator),
and at 7 dB the model's rate there is about five times that at 2.13.

The timing detector sits after the derotator. A rotation-invariant complex
Gardner detector ahead of it, ``Re{conj(y(k-1)) (y(k) - y(k-2))}`` on the
on-time samples, has no S-curve for SOQPSK-TG: its mean stays below 4e-5 (unit
envelope) at every offset from -0.5 to 0.5 bit, because the phase change over
one bit has the same distribution at every bit, while the rail detector's mean
is 0.14 at 1/8 bit and 0.37 at 1/2 bit (``model/test_model.py``,
``test_gardner_placement``).

With ``EQ_TAPS`` from 6 to 12 the cursor, and so the on-time mark offset
through the equalizer, is 2, 2, 4, 4, 4, 4 and 6 samples (1, 1, 2, 2, 2, 2
and 3 bits), always even (``test_ontime_mark_offset``).

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - setup uncertainty
     - source
     - what it clocks
   * - ``core_clk``
     - 7.27 ns
     - 0.22 ns
     - pin at the southwest corner
     - datapath, converter FIFO's core side, capture and survivor SRAMs
   * - ``axi_clk``
     - 14.54 ns
     - 0.44 ns
     - south pin next to ``core_clk``
     - AXI slave and register bank
   * - ``adc_dclk``
     - 15.625 ns
     - 0.47 ns
     - west pin
     - FIFO write side (landing registers and write pointer)
   * - ``scan_clk``
     - 40 ns
     - 1.20 ns
     - south pin next to ``core_clk``
     - every flop in ``shift`` mode

Setup uncertainty is 3% of each period, rounded up to 10 ps, and hold
uncertainty is 50 ps. ``axi_clk`` is ``core_clk`` divided by two outside the
block with aligned rising edges, so the two are timed against each other
both ways and every crossing between them is an ordinary one-core-cycle
path. ``adc_dclk`` is asynchronous to both. Its only crossings are the FIFO's
Gray write pointer and the write side's reset, each through ``bit_sync`` into
``core_clk``, the landing registers, which the core side reads only once the
pointer shows them, and the reset copies through ``reset_sync``. They are
bounded by a maximum delay of one core period.

There are two modes. In ``func`` both ``scan_mode`` and ``scan_en`` are low and
the three functional clocks run. In ``shift`` both are high and ``scan_clk``
reaches every flop through the three root clock muxes.

Budgets
-------

*Stage.* At the slow corner a register-to-register stage has 7.27 ns, less
0.22 ns of uncertainty, 0.80 ns of scan flop clock-to-output and setup, 0.15
ns of variation on the clock paths past their common point, 0.2 ns of skew
between connected registers and a 5% derate, which leaves about 5.6 ns of
logic and wire. One 12 by 12 multiply with its adder fits in a stage, two in
a row do not. Before the clock tree the flow adds 0.2 ns of setup
uncertainty for that skew, and the placed design must reach a worst slack of
-0.36 ns (5% of the period) before the RTL is frozen. The six-tap design
reached +0.42 ns after placement (run eq6), and the routed layout r5 signed
off with +0.405 ns of setup slack at the slow corner.

*Ports.* The AXI and frame synchronizer budgets count from the mean clock
arrival at the port registers, because the other side sits on the chip's
balanced tree. The converter's budget counts from the pin, because its
clock and data travel together, so the ``adc_dclk`` tree must stay short for
input hold. With 1.0 ns of minimum input delay and 0.05 ns of hold
uncertainty the tree may be at most about 1.2 ns long. We estimated about
0.9 ns for a port buffer, the root mux and two buffer levels, and the
``adc_dclk`` insertion delay of r5 is 1.017 ns at the slow corner.

The scan ports count from the mean clock arrival too. In ``func`` they get
the frame synchronizer's 2.9 ns, because the chip holds them still while
``scan_en`` is low. In ``shift`` every port gets 8 ns from the mean
``scan_clk`` arrival. Counted from the pin, a built tree would take its
insertion delay out of these budgets, which is how r4 missed shift-mode hold
by 1.673 ns.

*Hold buffers.* Hold buffers are budgeted at 8% of the standard-cell area.
We expected most hold work at the SRAM inputs, which the skew schedule
handles. On r5 the hold cells take 0.49% of the cell area (364 cells). Shift
mode needed hold repair of its own at the ``adc_dclk`` to ``core_clk``
synchronizer inputs, where the ECO inserted 155 hold buffers.

Floorplan
---------

The outline is a rectangle twice as wide as it is tall, fixed at RTL freeze
so that the cells entering the floorplan plus the six macros fill 53% of the
core. For a cell area ``A`` and the macros' 211,485 um2 (four 236.8 by 118.78
um survivor banks and two 416.64 by 118.78 um capture banks), the core
height is ``sqrt((A + 211,485) / 0.53 / 2)`` and its width twice that. The
frozen netlist has 699,399 um2 of cells, and the outline was fixed at a die
of 1890.0 by 945.0 um with a core of 1870.56 by 922.32 um, which it fills to
52.8% (outline check of r5). Data flows from west to east along the long
side.

* The four survivor banks stand in the northeast corner as two facing pairs,
  about 504 um wide. The north pair has its pins facing south, the pair below
  is mirrored with pins facing north, and the 80 um channel between them
  holds the DOUT registers and ``traceback``. ``viterbi`` sits to their west.
* The two capture banks stand along the south edge in the middle, mirrored
  so that their pins face north, with ``capture`` and ``axi_regs`` above them.
  The AXI pins use the south edge west of them.
* ``adc_fifo`` and ``timing_recovery`` take the west end, the equalizer (about
  half the cells) the centre, then ``carrier_recovery``, ``matched_filter`` and
  ``viterbi``, and ``byte_output`` the east edge beside the ``fs_`` pins.
* Every macro has a 20 um keep-out, lies on the manufacturing grid and faces
  its pins to the logic that uses them. Channels between macros get soft
  blockages.

The block routes on Metal1 to TopMetal1 and leaves TopMetal2 to the chip
grid. The grid has Metal1 rails tied by via stacks to TopMetal1 vertical
straps (3 um wide, a VDD and VSS pair every 75.6 um), which are the block's
VDD and VSS pins. Over each SRAM, Metal5 straps 15.12 um apart cross the
macro's Metal4 supply pins and carry them up to TopMetal1. The core needs no
Metal5 straps of its own, because sign-off measured a static drop of only
0.12% (1.43 mV) on r5. The block's share of the static IR drop is 3% per
rail, because the chip grid above adds its own.

Fill
----

Release 1.2 fills the block to the kit's density rules, as a fill-only ECO on
release 1.1's final database: no cell, wire, via or pin changes. The block
owns Activ, GatPoly, Metal1 to Metal5 and TopMetal1 inside its outline, and
the chip's fill cannot mend those layers there without knowing our wires.
TopMetal2 over the block belongs to the chip's grid, and the block leaves it
empty.

*Rules.* The shapes and spaces come from the kit's fill rules (SG13G2 layout
rules, 5.6 Activ:filler, 5.9 GatPoly:filler, 5.18 Metal(n):filler and 5.23
TopMetal1:filler) and its density rules in the same sections and in 5.16,
5.17 and 5.22:

.. list-table::
   :header-rows: 1

   * - layer
     - filler
     - spaces
     - density
   * - Activ
     - 1 to 5 um wide
     - 0.42 to filler and Activ, 1.1 to Cont and GatPoly, 1.0 to NWell,
       nBuLay and TRANS
     - global 35 to 55%, every 800 um window 25 to 65%
   * - GatPoly
     - 0.7 to 5 um wide
     - 0.8 to filler, 1.1 to Activ, GatPoly, Cont, NWell and TRANS
     - global 15% or more
   * - Metal1 to Metal5
     - 1 to 5 um wide
     - 0.42 to filler and to drawn metal of the layer, 1.0 to TRANS
     - global 35 to 60%, every 800 um window of Metal(n) with its filler 25
       to 75%
   * - TopMetal1
     - 5 to 10 um wide
     - 3 to filler and to TopMetal1, 4.9 to TRANS
     - global 25 to 70%

The block has no TRANS shapes.

*Room.* Sign-off's density report on release 1.1 (record "Release 1.2")
gives the drawn densities: Activ 31.76%, GatPoly 17.54%, Metal1 27.57%,
Metal2 11.35%, Metal3 13.31%, Metal4 11.54%, Metal5 7.66%, TopMetal1 9.38%
and TopMetal2 0%. GatPoly already meets its minimum, so it gets no fill.
Release 1.1.1's record "Kit decks on the release 1.1 GDS" measured the room
that fill can take on each metal layer, outside the SRAMs and 0.42 um (3 um
on TopMetal1) from drawn metal: 29.25% of the die on Metal1, 51.45% on
Metal2, 48.89% on Metal3, 59.45% on Metal4, 65.97% on Metal5 and 63.19% on
TopMetal1. To reach 35%, fill must cover 7.4 points of the die on Metal1,
23.7 on Metal2, 21.7 on Metal3, 23.5 on Metal4 and 27.3 on Metal5, and 15.6
on TopMetal1 to reach 25%: a quarter of the room on Metal1 and TopMetal1,
46% on Metal2, 44% on Metal3, 40% on Metal4 and 41% on Metal5. The kit's
filler at its default spacing (1 um squares 1.5 to 2 um apart, larger ones
only in wide gaps) covered only 10 to 19% of the room on Metal1 to Metal5,
because most of the room is narrow gaps between wires. The maxima are not
at risk: the fill below covers at most 60% of the room on any layer
(Metal5, 39.3 of 65.97 points), which leaves every global density at 47% or
less against 60% (70% on TopMetal1, 55% on Activ), and sign-off's check
found no 800 um window over its maximum.

*Design.* The fill stage (``flow/fill/fill.tcl``) fills each layer with a
cascade of rectangles, largest first, each size on its own grid in what the
larger ones left: 5 x 5, then 3, 2 and 1 um wide strips 5 um long in the
layer's routing direction, then 1 x 3, 1 x 2 and 1 x 1 um. The strips are
what reach into the gaps between wires, where squares do not fit. Fillers
keep 0.42 um from each other. On Metal2 and Metal3, where the gap to the
minimum is widest, they keep the kit's 0.42 um from drawn metal too; on
Metal1, Metal4 and Metal5, which have room to spare, they keep 1.0 um, which
lowers their coupling to signal wires. On release 1.1 this gave (fill stage
log, percent of the die):

.. list-table::
   :header-rows: 1

   * - layer
     - fill
     - 5 x 5 squares
     - strips and small pieces
     - with fill, sign-off's density check
   * - Metal1
     - 9.6
     - 2.8
     - 6.8
     - 37.14
   * - Metal2
     - 24.6
     - 10.2
     - 14.4
     - 35.99
   * - Metal3
     - 24.6
     - 11.5
     - 13.1
     - 37.91
   * - Metal4
     - 28.5
     - 18.6
     - 9.9
     - 40.02
   * - Metal5
     - 39.3
     - 24.9
     - 14.4
     - 46.95
   * - TopMetal1
     - 35.4
     - 10 x 10: 33.8
     - 1.6
     - 44.73

On Metal2 and Metal3 most of the fill lies in the core (fill stage log,
by region): the 5 x 5 squares in its open patches, 8.1 and 8.8 points of
the die, and the strips and small pieces in the gaps between wires, 13.2
and 12.2 points. The macros' keep-outs and the band inside the die edge
give the other 3.3 and 3.6 points. Together they cover 48% and 50% of the
room, against the 46% and 44% needed. Metal2 passes with under a point to
spare, so a later ECO that adds wires on Metal2 must fill again.

Activ fill goes into the GDS's top cell alone (``flow/fill/front_fill.py``),
because the database has no front-end layers outside its cells. It takes
the room that no cell takes: the band between the core and the die edge and
the macros' keep-outs. Every front-end shape of the block lies inside a
cell, so fillers that keep 1.1 um from every cell's bounding box keep every
Activ:filler space. They are 5, 2 and 1 um squares 0.6 um apart and cover
72,728 um2, 4.07% of the die, which brings Activ from 31.76% to 35.83%.

*Keep-outs*, with their reasons:

* the SRAMs' obstructions on Metal1 to Metal4: no fill inside a macro, and
  the stage fails if a filler on those layers overlaps a macro's outline. The
  SRAMs have no obstruction on Metal5 and TopMetal1, where the grid's straps
  cross them, and fill there keeps its space to the straps as to any wire;
* a band of 1 um along the die edge on Metal1 to Metal5 and Activ, and 3 um
  on TopMetal1, so that the chip's fill, which stops at our outline, keeps
  the filler space to ours;
* 2 um around each signal pin's shape on its layer (Metal2 and Metal3), so
  that the chip's router reaches the pin past no fill;
* 1 um around every wire of the clock network on Metal2 and Metal3 (on the
  other layers every wire keeps 1 um). The clock network is the timer's, in
  both modes, from each clock's source to the clock pins, with the trunks,
  roots and muxes that the database does not mark as clock nets (948 nets);
* front-end fill only outside cells, 1.1 um from every cell's bounding box.

*Timing.* Sign-off's extraction does not see fill: its parasitics of 1.1
and 1.2 are the same to the last digit, so its timing of 1.2 equals 1.1's.
The flow's own extractor does see it. The effect is therefore bounded: a
scratch copy of the filled block with every filler tied to VSS, an upper
bound for floating fill, is extracted as the hand-off extracts, beside 1.1
extracted the same way, and both are timed in both modes at the slow and
fast corners (``make fill-bound``, record "Release 1.2"). With fill tied to
ground, the functional setup slack at the slow corner falls from +0.409 to
+0.261 ns on the same equalizer path, hold changes by 6 ps at most, and
``core_clk``'s insertion delay grows from 2.190 to 2.300 ns at the slow
corner, within its 2.7 ns. The hand-off's parasitics and timing models of
1.2 come from that tied copy, so the chip sees the bound.

Spare cells and port diodes
---------------------------

Release 1.3 adds two things that a block carries to tape-out: spare gates
and flops over the core, so that a fix found after tape-out can be a change
of the metal and via layers alone, and a kit diode on the net of every
input port, so that chip metal on those nets cannot break the antenna rule
unseen. Both go into release 1.1's final database as one base-layer ECO
(``flow/spare/spare.tcl``), and the fill stage of release 1.2 then runs on
the result unchanged. Spares serve later fixes, not the function, so the
README counts them apart from the logic cells.

*Mix.* The kinds follow what fixes in this block use. The lock detector
patch of release 1.1 added 207 cells for 32 registers, mostly ``nor2`` (36),
``o21ai`` (30), ``xnor2`` (29), ``a21oi`` (20), ``nand2`` (19), ``xor2``
(18), ``inv`` (14) and ``a22oi`` (12), with six or fewer of each other kind.
A typical late fix is smaller: a decode gate on a register address or a
state, an inverted condition, a status bit, or a new register bit with a
load enable. Each group holds twelve spares:

.. list-table::
   :header-rows: 1

   * - cell
     - in a group
     - used for
   * - ``sg13g2_inv_1``
     - 2
     - an inverted condition or enable, and with a gate below an ``xor2``,
       ``nor2b``, ``a21o`` or ``or2``
   * - ``sg13g2_nand2_1``
     - 1
     - a two-input decode or qualifier
   * - ``sg13g2_nor2_1``
     - 1
     - the same in the other polarity, the commonest kind in the lock patch
   * - ``sg13g2_nand3_1``
     - 1
     - a three-input decode of an address or state
   * - ``sg13g2_a21oi_1``
     - 1
     - a set or clear term of a next-state function
   * - ``sg13g2_o21ai_1``
     - 1
     - hold or load under an enable
   * - ``sg13g2_a22oi_1``
     - 1
     - a two-way select, the block's commonest logic cell
   * - ``sg13g2_xnor2_1``
     - 1
     - a compare, counter bit or parity
   * - ``sg13g2_mux2_1``
     - 1
     - the load mux of a new register bit, or a change of source
   * - ``sg13g2_buf_4``
     - 1
     - a long new wire or a fanout
   * - ``sg13g2_sdfrbpq_1``
     - 1
     - a new register or status bit, the scan flop with reset of every
       register in the block, so that it resets like the others

*Count.* 44 groups of twelve make 528 spares, 1.01% of the 52,032 logic
cells that sign-off counts in release 1.1, and 7,663 um2 (174.2 um2 a
group). With their tie cells and the diodes below, the ECO adds 9,474 um2,
1.5% of the 616,845 um2 that filler cells take in 1.1. A patch the size of
the lock detector change would need a region's worth of groups and is an
ECO of the base layers, as release 1.1 was. One per cent gives every part of
the core a group of every kind within the distance below, and two to four
groups over each control unit, where a late fix is most likely, which is
enough for a fix of a few dozen gates in one place.

*Placement.* 32 groups stand on a regular grid of eight columns and four
rows over the core (1870.56 by 922.32 um), 233.8 um apart in x and 230.6 um
in y, centred at x = 126.5 + 233.8 i and y = 126.6 + 230.6 j um. Four of
them fall on the capture banks and move north to y = 150.1 um, and two fall
on the north survivor banks and move south to y = 792.7 um, each just
outside the macro's 20 um keep-out. The other 12 stand over the control
logic, at the register centres of each unit:

.. list-table::
   :header-rows: 1

   * - unit
     - groups
     - centres (um)
   * - ``axi_regs``
     - 4
     - (430, 160), (610, 170), (450, 330), (650, 330)
   * - ``lock_detect``
     - 2
     - (800, 290), (900, 370)
   * - ``carrier_recovery`` loop filter
     - 2
     - (940, 255), (1040, 300)
   * - ``timing_recovery`` loop filter
     - 2
     - (760, 490), (870, 540)
   * - ``byte_output``
     - 2
     - (1080, 185), (1500, 160)

A free site is one that no cell, macro keep-out or held wire on Metal1 or
Metal2 covers, because the router cannot reach a pin under a held wire. A
group's eleven gates and four tie cells take free sites within 50 um of its
centre, and the stage moves the centre outwards in 15 um steps until they
fit. The flop is 16.8 um wide and seldom finds such a run of sites beside
the others in the dense core, so it takes the free site nearest the group on
its own. Every cell of release 1.1 stays locked. On the unbroken grid every point of the core lies within 116.9 + 115.3 = 232.2 um
(Manhattan) of a group centre, and the moved groups add at most 25.6 um, so
every logic cell has a spare of every kind within about 260 um. The flops
that land away from their groups make their kind the farthest. At the slow
corner 260 um of signal wire is 50 fF (0.173 fF/um from the platform's wire
model, scaled by 1.12 as sign-off scales it). The slow Liberty gives a
``nand2_1`` 0.170 ns into 5 fF and 0.601 ns into 60 fF, so a spare gate 260
um away costs about 0.4 ns for each of its two wires, 0.8 ns of the 7.27 ns
period, and a ``buf_4`` (0.36 ns into 90 fF) can drive the longer one. Over
the control logic a group lies within about 100 um, 0.15 ns a wire. The ECO
reports the farthest distance for each kind as built.

*Tie-offs.* Every spare input is tied to a ``sg13g2_tielo`` of its group,
so that a fix cuts a short wire inside the group, never a supply rail. The
29 inputs of a group share four tie cells with at most eight loads each,
the Liberty fanout limit that sign-off holds. Spare outputs stay
unconnected. The flop's ``D``, ``SCD``, ``SCE`` and ``RESET_B`` are tied low:
it is held in reset, so its output is a known 0, and it is on no scan
chain. Its ``CLK`` takes the leaf net nearest the flop among those of the
group's clock with fewer than eight sinks, the clock of most registers
within 100 um of the group's centre. A flop with a tied clock is an unclocked register for the timer,
which sign-off's ``constrained`` check fails, and on a leaf its clock pin
already sits on the balanced tree. A fix that uses the flop moves ``CLK``
to a leaf of another clock if it needs one (at most eight sinks), moves
``RESET_B`` to the reset net of a neighbouring register of its domain and
``D`` to its logic. The flop then stays off scan, one flop less of
coverage, unless the fix also cuts a chain between two neighbouring chain
flops and takes the spare in, and then the scan order and the flush follow.

*Names.* Every spare and tie cell, and every tie net, starts with
``spare_``: ``spare_g07_nand2``, ``spare_g07_inv_1``, ``spare_g07_flop``, the
tie cell ``spare_g07_tie2`` and its net ``spare_g07_tie2_lo`` (a net cannot
share a cell's name in the netlist). The diodes are ``port_diode_`` and the port's name
(``port_diode_adc_q_9``). Scripts, the ``[frozen]`` exceptions and the
chip's ECO team find them by those prefixes, and the hand-off carries a
spare map (instance, cell, group, place, orientation, and for a flop its
clock net).

*Port diodes.* 99 input ports have a gate behind them. The four unused
address inputs have none, and ``adc_i[1]`` already has a ``sg13g2_antennanp``
from the flow's antenna repair, so 98 diodes are added, each on the free
site nearest its pin. Along the south edge the AXI pins stand 0.96 um apart
and the rows behind them are full of their input buffers and wires, so some
diodes land several tens of um inside. That does not weaken them, because
the diode joins the net inside the block and every layer of the block is
joined before the chip's metal is etched. The four clock inputs get one too, because their
roots are gates behind a pin like any other. The diode's pin is 1.1 fF in
the slow Liberty, and the port's driver (``sg13g2_buf_4`` in the
specification) moves less than a picosecond for that, against an insertion
delay of 2.3 ns. The metal-to-gate ratios of the four converter inputs stay
as they are (186.3, 184.6, 169.2 and 147.2), but each pin then carries
2.0154 um2 of diode diffusion, and the kit's cumulative limit for that
diffusion area is about 40,300 (its piecewise-linear rule between 0.16 um2
at 3,200 and 100 um2 at 2,000,000), so each uses under 0.5% of its limit.
The kit's own antenna deck passes any gate net with a diode larger than
0.16 um2. As built, the port nets were routed again whole and the router
took these four up to Metal5 only, where the abstract gives them ratios of
688 to 858 with the diode, about 2% of the limit (integration notes,
Antennas).

*Routing and fill.* Only the new nets are routed: the tie nets, the port
nets that take a diode and the leaf nets that take a spare flop, each
rerouted whole with every other net held. No timing repair runs. The new
wires are short stubs inside the groups and at the pins, a few mm in all,
under 0.01 points of the die on Metal1 and Metal2. The fill stage then runs
on the new database with the settings of release 1.2, because its margin on
Metal2 (under a point) is far larger than that. As built, the fill lost
more than the wires themselves: Metal2 came to 35.78% against 35.99% in
1.2, because the fill also keeps 1 um from the 44 rerouted clock leaves. It
still meets its minimum, so the fill was left as it is.

*Sign-off.* ``signoff/soqpsk_demod_spare.toml`` holds the same limits with
the density rules, starts its ``[frozen]`` table from release 1.1's final
DEF and keeps placement, clock tree, pins, pin order, outline, ports,
netlist and logic, with ``spare_*`` and ``port_diode_*`` excepted. Its goals,
set before the first run: 802 cells added (528 spares, 176 tie cells, 98
diodes), no cell removed, moved or resized, and at most 319 nets rerouted
(98 port nets, up to 44 leaf nets, 176 new tie nets and the fill, which
sign-off counts as one net). The first run counted 704 cells added, because
the ``frozen`` check leaves antenna diodes out as it leaves fill cells out,
and it named the diodes' exception as matching nothing. The goal is
therefore 704, the diodes' exception is gone, and ``make spare-map`` counts
the 98 diodes. It counted 319 nets rerouted. The diodes of the three reset
inputs are timing endpoints under both reset exceptions, so 1.3's
exceptions cover 224 endpoints against 218 in 1.0 to 1.2. One record per
name cannot hold both. The layout that the chip takes signs off under the
block's name, so 1.3's configuration is named ``soqpsk_demod`` and holds the
block's record, and releases 1.0 to 1.2 are named ``soqpsk_demod-1.0`` to
``soqpsk_demod-1.2`` with records of their own. Sign-off's lock check reads
the locked limits of the configuration's name and of its file's name, so
the configurations of 1.0 to 1.2 are files named ``soqpsk_demod.toml``
(``signoff/``, ``signoff/release_1.1/``, ``signoff/release_1.2/``) and every
release is held to the locked limits. A pending row's key matches a
configuration's name, or its file's name exactly, so 1.3's rows are keyed
by its files and 1.2's by its name, and none covers 1.0 or 1.1.

Clock tree and skew schedule
----------------------------

``core_clk`` enters at the southwest corner. On the frozen 1890 by 945 um
outline the sinks in the northeast corner lie about 2,800 um of Manhattan
distance from the pin, so the trunk is designed rather than left to the tree
builder. The root mux and a strong buffer sit at the pin. A trunk of placed
buffers on TopMetal1 and Metal5, at double width and spacing, runs to the
centre of the core and splits into four taps, one per quadrant. The tree
builder makes only the leaf trees below the taps.

.. list-table::
   :header-rows: 1

   * - stage (slow corner)
     - budget
   * - pin, root mux and root buffer
     - 0.50 ns
   * - trunk to the quadrant taps
     - 0.70 ns
   * - clock gate stage, balanced by delay on ungated branches
     - 0.30 ns
   * - leaf trees (fanout 8 at most)
     - 0.90 ns
   * - total, against the 2.7 ns limit
     - 2.40 ns

The unscheduled flops of each domain stay within 0.6 ns of each other. The
``axi_clk`` tree is built to the ``core_clk`` latency at their crossing
registers, within 150 ps, because a mismatch there turns into hold buffers.
``adc_dclk`` has a short local tree.

The schedule is relative to L0, the mean ``core_clk`` latency of the
unscheduled flops. Each group's achieved latency must lie within 100 ps of
plan at the slow corner. ``doc/clock_schedule.csv`` holds the offsets, which
the tree stage and the clock report read. Its absolute latencies are those
of the first six-tap tree on global routes (L0 1.961 ns, commit
``0e8d982``) and serve only as a reference.

.. list-table::
   :header-rows: 1

   * - group
     - plan
     - reason
   * - SRAM clock pins, all six
     - L0 - 0.9 ns
     - the macros need 0.87 to 1.0 ns of address and data hold at the slow
       corner, and the early clock gives the 5.0 ns read path more room
   * - registers that drive SRAM inputs
     - L0
     - drifting early inside the skew band would eat the SRAMs' hold
   * - ACS metric registers with the decision word
     - L0
     - the recursion closes in one cycle among registers spread over the group
   * - traceback state and registered decision word
     - L0
     - the same, for the traceback loop
   * - loop registers (both NCOs and both loop filter integrators)
     - L0
     - skew inside a pipelined loop shifts time between its stages

On r5 the tree met every figure at the slow corner, and its insertion delay
stayed 0.21 ns inside the 2.40 ns budget:

.. list-table::
   :header-rows: 1

   * - figure, slow corner
     - limit
     - r5
   * - ``core_clk`` insertion delay, 4,362 sinks
     - 2.7 ns
     - 2.190 ns
   * - skew among unscheduled flops (``core_clk``, ``axi_clk``, ``adc_dclk``)
     - 0.6 ns
     - 0.298, 0.120, 0.017 ns
   * - ``axi_clk`` against ``core_clk`` at 1,359 crossing registers
     - 150 ps
     - 28 ps early
   * - schedule groups against plan, with L0 at 2.015 ns
     - 100 ps
     - 48 ps at most

Test
----

Every flop is replaced by its scan twin after the floorplan, and eight chains
are stitched by location after the first global placement. Each chain stays
inside one clock domain, so no lockup latches are needed: one for
``adc_dclk``, one for ``axi_clk`` and six for ``core_clk``, balanced within a
domain. No chain ends on the first stage of a synchronizer. Clock gates are
``sg13g2_slgcp_1`` with the test enable on ``scan_en``, which gets a buffer
tree. On r5 the chains hold 184 flops (``adc_dclk``), 453 (``axi_clk``) and
725 each (``core_clk``), and the scan flush passed all eight in 13 passes of
749 shifts.

Release 2.0: power recovery
---------------------------

Release 2.0 is a derivative of release 1.3 for the chip's next revision. It
keeps 1.3's function (release 1.1's RTL: 1.0's sources with the lock
detector patch), testbench, workload, outline, pins, macro places, power
grid, clocks, modes, port budgets and every target of this plan, and spends
less power on the same workload. Releases 1.0 to 1.3 stay as they are and
rebuild from the same checkout. 2.0's changed modules stand whole in
``release_2.0/rtl``, and make builds a copy of the 1.1 tree with them in
place (``make tree-2.0``).

*Why.* The power report of release 1.3.1 (typical corner, the workload,
sign-off's parasitics and activity) gives 50.92 mW, of which the registers
take 25.0 mW and the clock network 9.0 mW. Of the 4,987 functional
registers, 1,039 sit behind the 18 clock gates of 1.x. Of the other 3,948,
2,600 load in fewer than half the cycles (2,335 on ``core_clk``, 100 on
``axi_clk``, 165 on ``adc_dclk``). Their clock pins toggle in every cycle for
nothing. In scan shift the six SRAMs draw 1.15 mW, 4.2 times their workload
power, because their enables follow whatever the chains hold.

.. list-table::
   :header-rows: 1

   * - change
     - where
     - rule
   * - a clock gate on each enable that loads in under half the cycles
     - the ``core_clk`` and ``axi_clk`` groups below, from the 1.3.1 gating
       report (``scripts/gating_candidates.py``)
     - through the ``clock_gate`` wrapper (``sg13g2_slgcp_1``, test enable
       on ``scan_en``); a gate serves at least 8 register bits; the enable is
       a register output or a short decode of registers and ports, never an
       SRAM output
   * - the enable covers every load
     - every gated group
     - the enable is true in every cycle in which any register of the group
       can change: synchronous clears while a reset is asserted, tap loads
       and the MMSE reload after a core reset, capture writes and AXI writes
   * - ``adc_dclk`` stays ungated
     - the converter FIFO's write side
     - input hold at the converter pins keeps the ``adc_dclk`` tree under
       1.2 ns (1.02 ns in 1.3), and a gate stage would add 0.3 ns
   * - SRAMs idle in shift
     - the uses of ``sram_256x16`` and ``sram_256x32``
     - a macro's enable is held low while ``scan_en`` is high, so the
       macros are neither read nor written during shift

Inside a gated block the load condition that the gate's enable equals is
taken out of the RTL, because the gate now holds the registers and the hold
mux in front of each flop would be redundant. Where a gate's enable is the
OR of several loads (a counter that also clears, for example), the inner
conditions stay. Registers with an asynchronous reset clear through their
reset pin whether the gate is open or not, so their enables leave the reset
out. A register that shares a block with one that loads every cycle moves to
a block of its own.

*Groups.* The gates are those of the table below, 82 new ones on 2,485
register bits (counted in the RTL), beside 1.x's 18. Release 2.0.1 adds
eight more with the converter FIFO's core-side queue, one for each 20-bit
word, open only in the cycle in which a landed sample is written into it.
Each group's enable
is written as its load condition in the RTL. Every enable is also true
while the core reset is held (``!rst_n``, or the AXI reset on ``axi_clk``),
as 1.x's capture gates already are, except those of the block buffer words
and the traced word, whose registers have no reset. For a synchronous clear
that term is part of the load. For a register with an asynchronous reset it
changes nothing in the logic, but it gives the register clock edges during
reset as in 1.1, so a simulation that starts in reset without a falling
edge of the reset still clears it.

.. list-table::
   :header-rows: 1

   * - unit
     - group (gates)
     - registers (bits)
     - enable
   * - ``traceback``
     - block buffer words (32)
     - one 16-bit word of a block buffer (512)
     - ``decoded_store && block_accept``, that buffer, that word of
       ``decoded_index``
   * -
     - buffer block numbers (2)
     - ``buffer_block`` of one buffer (48)
     - ``block_start`` into that buffer while it is empty
   * -
     - bank addresses (4)
     - ``bank_addr`` of one bank (32)
     - a write or a read of that bank
   * -
     - write side (1)
     - ``write_step``, ``full_banks``, ``bank_wdata`` (28)
     - ``dec_valid || !rst_n``
   * -
     - read sequencer (1)
     - ``read_count``, ``merge_bank``, ``read_active`` (13)
     - pass start, ``read_active`` or ``!rst_n``
   * -
     - block count (1)
     - ``decode_block``, ``block_accept`` (25)
     - ``block_start || !rst_n``
   * -
     - bit output (1)
     - ``read_pointer``, ``bit_data``, ``output_first``, ``output_block`` (34)
     - ``take || !rst_n``
   * -
     - bit counter (1)
     - ``bit_count`` (32)
     - a bit handshake or ``!rst_n`` (synchronous clear)
   * -
     - traced word (1)
     - ``word`` (16)
     - ``dout_valid``
   * - ``viterbi``
     - branch metrics (1)
     - ``branch_plus``, ``branch_minus`` (128)
     - ``mf_valid``
   * -
     - add-compare-select (1)
     - path metrics and decisions of all 16 units (272)
     - ``branch_valid || !rst_n``
   * - ``matched_filter``
     - sample line (1)
     - ``line_*`` (130)
     - ``eq_valid``
   * -
     - rail select (1)
     - ``rail_sample``, ``select_rail`` (61)
     - ``line_new``
   * -
     - partial sums (1)
     - ``partial_early``, ``partial_late``, ``partial_rail`` (161)
     - ``select_valid``
   * -
     - results (1)
     - ``mf_z``, ``mf_rail`` (65)
     - ``partial_valid``
   * - ``byte_output``
     - byte FIFO (1)
     - entries 1 to 3 and ``fs_data`` (32)
     - push, pop or ``!rst_n`` (synchronous clear)
   * -
     - byte assembly (1)
     - ``shift``, ``shift_count`` (10)
     - ``accept || !rst_n``
   * - ``timing_recovery``
     - interpolator pipelines (2, one a rail)
     - ``p1`` to ``p3``, ``c0`` to ``c3`` of ``farrow_interpolator`` (172)
     - the FIFO pop that loads the interpolator
   * -
     - NCO sample (1)
     - ``eta``, ``mu_held`` (34)
     - the same pop
   * -
     - Gardner detector (1)
     - ``last_*``, ``before_*``, ``gardner_difference``, ``gardner_middle`` (73)
     - ``drot_valid && drot_ontime``
   * -
     - loop filter (1)
     - ``integral``, ``proportional`` (48)
     - ``timing_error_valid``
   * - ``carrier_recovery``
     - frequency integrator (1)
     - ``frequency`` (24)
     - an on-time phase error or ``!rst_n`` (synchronous clear)
   * -
     - phase (1)
     - ``theta`` (24)
     - ``step_valid``
   * - ``lock_detect``
     - timing window (1)
     - ``timing_sum``, ``error_count`` (32)
     - ``error_valid``
   * -
     - carrier window (1)
     - ``carrier_sum``, ``sample_count`` (29)
     - ``sample_valid``
   * -
     - window totals (1)
     - ``timing_total``, ``carrier_total`` (45)
     - the end of either window
   * - ``equalizer``
     - CMA correction accumulators (6, one a tap)
     - ``accumulator_imag`` of one tap, the imaginary part of the CMA
       correction that a tap builds over four cycles (150); the tap weights
       stay behind 1.x's tap gate, which tap loads, the MMSE reload and the
       CMA restart open
     - ``sample_valid && select_third`` or ``update_fourth``, a superset of
       the exact load ``update_third || update_fourth``, whose ``!discard``
       term is too deep for a gate; the load condition stays in the RTL
   * -
     - outputs (2)
     - ``eq_i`` (12); ``eq_q``, ``eq_ontime``, ``eq_rail`` (14)
     - ``valid_delay[3]``; ``valid_delay[4]``
   * -
     - CMA error queue (6, one an entry and part)
     - one queue entry's real or imaginary part (72)
     - a write of that part to that entry
   * -
     - CMA squares (2)
     - ``partial``, ``dispersion`` (38); ``held_output`` (12)
     - a square step; a square step of the imaginary part or a real write
   * - ``axi_regs``
     - write address and data (1)
     - ``write_address``, ``write_data``, ``write_strobe`` (46)
     - an accepted write address or data, or ``!rst_n`` (synchronous clear)
   * -
     - read address and data (1)
     - ``read_address``, ``s_axi_rdata`` of the slave (42)
     - an accepted read address, a pending read, or ``!rst_n``
   * -
     - capture read address (1)
     - ``read_address`` of the register bank (9)
     - a capture read launch, a core release, or the AXI reset
   * - ``capture``
     - start search (1)
     - ``take_index``, ``taking`` (10)
     - a sample while armed or taking, or ``!rst_n``, a superset of the
       exact load, which holds a 32-bit compare

Groups under 8 bits, registers that load in half the cycles or more (the
accumulators' real parts, the CMA modulus, the NCO fraction ``mu``, every
valid flag), the SRAM read registers ``dout_word``, which load in every
cycle so that no mux follows the macros' 5 ns output, and the converter
FIFO's write side stay ungated. The gating report of 2.0 lists every
candidate that is left with its reason (record "Release 2.0").

*Clock tree.* The tree keeps 1.x's structure and budget: pin, root mux and
buffer (0.50 ns), trunk to four quadrant taps (0.70 ns), one gate stage of
0.30 ns in which every ungated branch gets a matching delay, and leaf trees
(0.90 ns), 2.40 ns against the 2.7 ns limit. A gate stands at the head of
its own leaf tree, near its registers. Where a group's registers lie in
more than one quadrant, the gate is copied into each quadrant that holds
eight of them or more, on the same enable, before the trunk is built
(``flow/release_2.0/clock_gates.tcl``), and each copy drives only its
quadrant's registers. Fewer stay on the home gate, whose leaf tree then
crosses the quadrant line. The flow prints the copies and the registers
left across a line, and the record of 2.0 gives them. Gates hang below drivers of
their own, eight at most, and the branch balance of 1.x gives every
ungated branch the gate stage's delay, so a schedule group may mix gated
and ungated registers, as 1.x's SRAM drivers already do. The clock report
holds each group within 100 ps of plan. The SRAM clock pins stay ungated.

*Enable budget.* A gate's clock pin sits at the head of the gate stage,
about 1.2 ns (gate and leaf tree) before its registers' clocks. Its enable
path therefore has about 7.27 - 0.22 - 1.2 - 0.8 - 0.15 = 4.9 ns at the slow
corner, about 4.6 ns after the 5% derate, counting the launching flop's
clock-to-output and the gate's setup as 0.8 ns and 0.15 ns of OCV. The
enables are register outputs or decodes of a few levels (the deepest, the
bit output's ``take`` through the byte assembly's ready and the bank
addresses through a 2-bit subtract, are five or six levels), so they fit.
The byte FIFO's enable starts at the ``fs_ready`` port, 2.9 ns after the
mean clock arrival, which leaves 7.27 - 0.22 - 1.2 - 2.9 - 0.15 = 2.8 ns,
2.66 ns after the derate, for a decode of two levels. Skew between the
launching register and the gate's branch (0.2 ns between connected
registers, as the stage budget counts) takes the register budget to 4.47 ns.
Hold at the enable pin gains the built delay from the gate to its
registers. Sign-off times the gates' setup and hold at both corners as
ordinary checks, and ``make own-checks`` reports the worst of each at every
gate's enable pin (``scripts/gate_enable_slack.tcl``).

*Scan.* In shift every gate is open through its test enable, so the eight
chains and their lengths stay as in 1.x. In the capture cycle of a scan test
the gates follow their enables. The scan shift run checks that no SRAM
enable is high while ``scan_en`` is high (``scripts/scan_shift_activity
--sram-idle``), and fails on release 1.3, whose macros follow the chains.

*Layout.* 2.0 runs from its own netlist to GDS in one pass on 1.3's
outline, pins, macro places and grid (``flow/release_2.0``). The spare
groups of 1.3 are made after global placement and scan stitching, and the
port diodes after placement repair, so detailed placement legalises both
with the rest, and each diode's port net is kept from later repair. The
hold ECO of 1.0 and the fill stage of 1.2 follow, on 2.0's own databases.
The gates take the hold mux out of most of their registers, so 2.0's
synthesized netlist fills the frozen core to 50.7% (``make floorplan-2.0``),
under the 51 to 55% that the floorplan stage of RTL freeze allows. The
outline is fixed for a derivative, so the floorplan stage of 2.0 holds the
fill to 49 to 55% instead. This is the one rule of the floorplan that 2.0
changes, and no target changes with it.

*Power target.* The 1.3.1 report's one gate per enable group saves 7.0 mW
of register clock pins for 2.1 mW of gates (4.9 mW). Fewer, shared gates
(82 new ones in place of 691) take about 1.8 mW of that gate cost away.
Leaving ``adc_dclk`` and the small groups ungated costs about 0.3 mW. The
leaf buffers and wires behind a gate stop with it: the clock network took
9.0 mW in 1.3, most of it in the leaf trees, and about half the sinks are
gated and idle in most cycles, roughly 1 to 3 mW more. That puts 2.0 near
50.92 - 4.9 - 1.8 + 0.3 - (1 to 3), about 41.5 to 43.5 mW. The estimate on 2.0's groups (record "Gating estimate for release
2.0") gives 44.08 mW with the Liberty's clock-pin energy and 38.34 mW with
that energy calibrated against the power table, whose clock-only flops draw
1.84 times the Liberty figure. The target of 46.0 mW leaves at least 1.9 mW
for the estimate's errors.

.. list-table::
   :header-rows: 1

   * - figure (typical corner, the workload)
     - 1.3
     - 2.0 target
   * - block power, sign-off's ``power_mw``
     - 50.93 mW (the power report's 50.92 mW)
     - at most 46.0 mW
   * - scan shift power (the project's shift run)
     - 20.69 mW
     - at most 20.69 mW
   * - every target of this plan
     - met
     - met

*Verification.* 2.0's bench is 1.1's: the locked bench with the lock patch's
bench hunk, every test, the same cases. Gating must not move any output by
a cycle, so both releases run every test of the bench and every output port
is compared in every cycle (``make compare-ports``); the comparison fails on
a copy whose carrier frequency gate misses its load (``make
compare-ports-fault``), and on a copy whose AXI write gate misses the
accepted write data, a rare load. Equivalence of the netlists with 2.0's
RTL, coverage and mutants run on 2.0. A mutant that widens an enable opens
its gate in more cycles than the group loads. Where the group keeps its
load condition in the RTL (the supersets and the enables that are an OR of
several loads), such a mutant changes power and not function and cannot be
seen at the ports, so a survivor of that kind is argued in the record.
Where the gate alone holds the registers, a widened enable loads them in
extra cycles and changes function, so a survivor there is a gap in the bench
and gets a test. Since the bench is locked, that test is a second build of
the same bench for sign-off (``[[extra_bench]]``), which folds every output
port in every cycle into a signature and compares it with release 1.1's on
the same run (``tests/signature``). It counts in the whole run and not at a
release.
