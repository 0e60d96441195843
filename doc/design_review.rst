Design review
=============

The plan was reviewed against the requirements before design work, by working
concrete cases through it. A second pass later looked at the datapath order,
the output buffering and the resets. Each row gives the failing case, its
severity, the fix now in the specification and what covers it. Bench runs are
named by their ``+test`` value. Sign-off runs the three reset tests in one
run (``resets``) and the eight lock cases in another (``lock``).

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - DR-01
     - At 5 Mbit/s with a 64 MHz converter the interpolator is the only rate
       change, so 4.8 to 8.1 dB of noise folds onto the detector.
     - serious
     - The input range is 2.0 to 4.0 samples per bit, set through the
       converter clock. There is no decimator.
     - ``sps4`` run; range stated in the interface
   * - DR-02
     - A capture started by a register write holds a 192-bit preamble only
       about 1% of the time, since the detector lags the capture point by
       about 370 bits.
     - moderate
     - The capture starts at a programmed sample index. Sample and bit
       counters share one origin, with a fixed detector delay of 2 bits.
     - ``capture`` run
   * - DR-03
     - A throughput window aligned to the output bursts reads 29.45 or
       30.59 Mbit/s for the same stream.
     - moderate
     - The figure counts 256 M bits between the first bytes of two blocks
       M apart, M at least 8.
     - ``workload`` run, ``FIGURE bit_rate_mbps``
   * - DR-04
     - Four survivor banks in a row span 1,037 um against a 790 um half of
       the core, so ``viterbi`` lands west of its inputs.
     - moderate
     - Two facing pairs in the northeast corner, about 504 um wide, with
       ``traceback`` in the channel.
     - floorplan script and placement check, placement picture
   * - DR-05
     - Without a full adder cell a tap costs 2,100 to 2,900 cells, so
       eight taps reach 35,000 to 41,000 cells.
     - moderate
     - CMA updates once per bit on one multiplier per tap (three per tap).
       The first placement sets ``EQ_TAPS``.
     - cell counts in ``runs/``
   * - DR-06
     - An AXI read of the capture window accepted as the core enters reset
       never completes, or returns stale data with OKAY.
     - serious
     - The AXI side drops its readies first, completes the accepted
       transfer, and only then holds the core in reset (see case R2-4).
     - ``core_reset`` run
   * - DR-07
     - A core reset in MMSE mode leaves the FIR on reset taps while the tap
       registers show the MMSE set.
     - serious
     - On leaving reset in MMSE mode the equalizer reloads the shadow taps
       through its load path.
     - ``core_reset`` run (MMSE mode)
   * - DR-08
     - An odd cursor swaps on-time and mid samples at the matched filters
       while timing lock stays high.
     - moderate
     - One fixed even cursor, ``2 * (EQ_TAPS / 4)``, for both modes.
       The flags are delayed by the cursor.
     - ``mmse`` run; model test over ``EQ_TAPS`` 6 to 12
   * - DR-09
     - At 2.0 samples per bit the loop can ask for two interpolants between
       one pair of inputs, and a strobe is lost.
     - moderate
     - The second interpolant leaves in the next slot, which reads no
       sample.
     - ``sps2`` run (transmitter 100 ppm fast)
   * - DR-10
     - A one-cycle pulse between ``core_clk`` and ``axi_clk`` is lost or
       seen twice.
     - moderate
     - Commands are toggles that the core edge-detects. Responses and
       events are held for at least two core cycles.
     - ``axi`` run (commands act once, traffic on both core phases)
   * - DR-11
     - An SRAM clock 0.6 ns early leaves -0.02 ns of address hold at the
       slow corner, and less if the driving register drifts early.
     - moderate
     - SRAM clocks at L0 - 0.9 ns, the registers that drive them held at
       L0, and a delay cell on any pin still short.
     - hold at every SRAM pin in sign-off, schedule script
   * - DR-12
     - A ready decoded from the address in the same cycle needs 14.6 ns of
       the 14.54 ns AXI period.
     - moderate
     - No ``s_axi_`` output depends combinationally on an ``s_axi_`` input.
     - ``axi`` run; placed timing has no input-to-output path
   * - DR-13
     - A 5.9 ns stage budget assumed zero skew and fast flops, so a path
       placed at -0.36 ns could end near -1.0 ns.
     - moderate
     - A 5.6 ns stage budget and 0.2 ns of extra setup uncertainty before
       the clock tree.
     - placed timing with that uncertainty, skew report after the tree
   * - DR-14
     - A 0.6 ns ``adc_dclk`` tree is out of reach for about 180 sinks.
     - minor
     - Expect about 0.9 ns and keep the tree under 1.2 ns.
     - insertion delay script (1.017 ns on r5, own checks of the sign-off
       at e25728f), ``adc_`` hold in sign-off
   * - R2-1
     - Ahead of the derotator a rotation-invariant Gardner error averages
       almost to zero for SOQPSK-TG, so the timing loop cannot hold lock.
     - serious
     - The derotator comes first. The Gardner detector works on the
       derotated rails at two-bit spacing, I and Q on alternate bits. The
       cursor tap is kept real, so the equalizer cannot rotate the
       constellation after the carrier loop.
     - model S-curve test; ``sps2`` run
   * - R2-2
     - A frame synchronizer taking one byte every 16 cycles, twice the
       average rate, loses about 12 bytes of every block from a 4-byte
       output FIFO.
     - serious
     - Two 256-bit block buffers. Bytes are pulled as ``fs_ready`` allows,
       and overflow is flagged only when a new block finds both buffers
       unread.
     - ``backpressure`` run
   * - R2-3
     - An asynchronous reset of one domain changes registers that the other
       domain samples at any time, so a core register can capture a
       half-changed value.
     - serious
     - Registers that feed another domain or an output port are cleared
       through their data input from the registered reset, so the change is
       a timed path.
     - ``axi_reset`` and ``core_reset`` runs show the behaviour, and the
       reset-domain check on the synthesized netlist holds every register
       to the rule, with two listed exceptions (see F-5)
   * - R2-4
     - The AXI side sees a core reset two axi cycles late, accepts a
       transfer while the core is in reset, and can repeat an old command.
     - serious
     - The core reset pin is taken into the AXI domain first. The slave
       drops its readies, completes what it accepted, clears its toggles,
       and holds the core in reset until then.
     - ``core_reset`` run

Faults found later
------------------

These came from the model, the testbench and the sign-off runs after the
review, and are kept in the same form.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - F-1
     - The matched filter sums reach about 160,000, so the branch metrics
       wrap the 16-bit path metrics and the clean case decodes 132 errors in
       297 bits.
     - serious
     - The filter output is rounded by a shift of 6 to 14 bits.
     - model case tests, detector chain test against the model
   * - F-2
     - After an output overflow drops a block, the next block's first two
       bits take their differential history from the last delivered block.
     - moderate
     - The decode pass reads two more words from the bank before, and each
       block is decoded with its own history.
     - ``backpressure`` run, traceback unit tests with one to three drops
   * - F-3
     - The interface asked for readies low within two axi_clk edges of a
       core reset, which a two-flop synchronizer and registered readies
       cannot give without an unsynchronized path.
     - minor
     - Three edges, stated in the interface.
     - AXI unit test, ``core_reset`` run monitor
   * - F-4
     - Shift-mode port delays were counted from the ``scan_clk`` pin, so
       after the tree every port path missed hold by the insertion delay
       (431 endpoints, -1.673 ns at the slow corner).
     - serious
     - Port budgets count from the mean clock arrival in both modes.
     - sign-off ``sdc`` and ``slack`` checks
   * - F-5
     - No structural check searched for a register that breaks the R2-3
       rule. The rule was applied by reading the RTL, and the sign-off
       crossing check leaves reset-domain crossings out.
     - moderate
     - A check on the synthesized netlist finds every register with a live
       asynchronous clear or set whose output reaches, through logic alone,
       a data or enable pin in another clock domain or an output port. Such
       a path passes only into the first flop of a two-flop synchronizer,
       which takes a change at any time, or from a register listed with a
       written reason. Its first run found the core and AXI-on-core reset
       synchronizer outputs gating the AXI readies. Both are listed,
       because they assert asynchronously only while the AXI reset clears
       the readies or after ``core_hold`` has already pulled ``allow`` low.
     - ``make reset-domain``, and ``make reset-domain-fault``, which must
       fail on a copy with ``fs_data[0]`` asynchronously cleared
   * - F-6
     - The timing lock flag compared the mean Gardner error magnitude with a
       threshold. Below about 12 dB Eb/N0 that mean measures mostly noise,
       so the flag stayed clear in 449 of 452 locked blocks at 8 dB on AWGN
       in the model, while the receiver still decodes there.
     - serious
     - Release 1.1 states the lock requirement with locked and unlocked
       blocks and takes the flag from twice the mean eye opening less four
       times the mean signed Gardner error, as an ECO on the 1.0 layout.
     - ``lock`` run (eight cases), model lock tests, lock detector unit
       test, each seen failing on 1.0's lock detector
