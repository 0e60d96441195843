Hangzhou-DEM plan
=================

Hangzhou-DEM is the SOQPSK-TG trellis demodulator of the telemetry receiver.
It demodulates one IRIG-106 SOQPSK-TG channel at up to 30 Mbit/s from 10-bit
complex baseband samples. The block ``soqpsk_demod`` is implemented flat in
IHP SG13G2 at 137.5 MHz (7.27 ns), with six single-port SRAM macros.

Signal and precoding
--------------------

The transmitted signal is the SOQPSK-TG continuous phase modulation of
*Hardware-based SOQPSK algorithms* (section 2.3, "SOQPSK", with the precoder of
2.3.1.1 and the pulse parameters of table 2.2): modulation index 1/2, ternary
symbols from the IRIG precoder, and a windowed spectral raised cosine
frequency pulse of eight bit times. The receiver treats the signal as an
offset QPSK whose rails carry alternate bits. The model in ``model/`` builds
the waveform and is the reference for every constant below.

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
   Eight entries of ``{adc_i, adc_q}``, Gray-coded pointers through
   ``bit_sync``, written on every ``adc_dclk`` edge. The read side shows the
   head entry and ``empty``, and pops on ``rd_en``. A write into a full FIFO is
   dropped and sets a sticky overflow flag, which is carried to ``core_clk``.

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
   parts; the FIR uses their top 12 bits (``w[23:12]``, 1.0 is 1,024). The
   output is ``y_n = sat12(round(sum_j w_j x_(n-j) >>> 10))``. The cursor
   index is ``CURSOR = 2 * (EQ_TAPS / 4)`` (integer division): 4 for eight
   taps. Since it is even, ``ontime`` and ``rail`` travel unchanged from
   ``x_(n-CURSOR)`` to ``y_n``. The flags are delayed by ``CURSOR`` samples
   through a line that starts cleared, so the first ``CURSOR`` outputs after a
   core reset are mid samples and on-time output k comes from capture index
   2k.

   After a core reset, or on a CMA start, the taps hold 1.0 at the cursor and
   zero elsewhere. In CMA mode with ``EQ_FREEZE`` low, each on-time output
   ``y_n`` gives ``d = sat12((|y_n|^2 - A^2) >>> 12)`` with ``A`` the CMA
   modulus, ``e = sat12(round(y_n d >>> 11))`` (complex times real), and each
   tap is updated by ``w_j -= (e conj(x_(n-j))) >>> MU`` with ``MU`` the step
   shift. The cursor tap's imaginary part stays zero, so the equalizer
   cannot rotate the constellation. The update computed from output ``n``
   takes effect for output ``n + 6`` onwards. Each tap has three
   multipliers, 12 by 12: two compute its FIR product, each used twice in a
   slot, and one computes its four update products once per bit.

   ``TAP_LOAD`` copies the shadow taps (12-bit fields, placed at ``w[23:12]``,
   low bits zero) in one cycle, and discards an update in flight.

``matched_filter``
   Four averaged matched filters per rail, after *Hardware-based SOQPSK
   algorithms*, section 3.1.2. For on-time sample k on rail r the filter
   takes rail r of the five equalized samples from k - 1 to k + 1 (half-bit
   spacing) and gives ``z_p = sum_m h_p[m] R(k + m/2)``, m from -2 to 2, for
   p from 0 to 3. Bit 1 of p says that the previous bit on the same rail
   differs from this one, bit 0 that the next one does. The coefficients
   ``h_p`` (6-bit signed) and the bias ``E_p / 2`` (energy normalization) come
   from the model, in the generated package ``soqpsk_mf_pkg``. The unit emits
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
   on the state. Decoded blocks are written, reversed, into one of two
   256-bit block buffers and read forward.

   The differential decoder gives the output bit ``b(n) xor b(n - 2)`` (with
   1 as +1), which is the same for every carrier phase ambiguity of the
   receiver. The model fixes the polarity.

``byte_output``
   Pulls decoded bits as it has room, packs eight into a byte with the first
   bit in bit 7, and holds up to four bytes for the frame synchronizer.

``lock_detect``
   Over blocks of 256 on-time samples, ``timing = sum |e_gardner|`` and
   ``carrier = sum (|R_on| - |R_off|)`` on the derotated samples, where
   ``R_on`` is the rail of the sample and ``R_off`` the other rail. At the end
   of each block ``TIMING_LOCK = (timing >>> 8) < timing threshold`` and
   ``CARRIER_LOCK = (carrier >>> 8) > carrier threshold``.

``capture``
   A sample counter counts every derotated sample (the equalizer input) from
   the core reset. An armed capture writes 512 consecutive samples, 0 to 255
   into bank 0 and 256 to 511 into bank 1, in the first cycle of a slot. AXI
   reads use the second cycle.

``axi_regs``
   AXI4-Lite slave, register bank and shadow taps on ``axi_clk``. A command
   to the core is a level toggle that the core edge-detects, so it acts
   once. A response from the core is held until the AXI side acknowledges
   it, because ``axi_clk`` samples only every other core edge.
