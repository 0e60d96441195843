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
   * - F-7
     - The converter FIFO's write side cleared its Gray pointer and entries
       only at ``adc_dclk`` edges, while the read side was cleared and
       released on ``core_clk``. After a core or converter reset with
       ``adc_dclk`` stopped, or at power-up, the read side took the old
       pointer's distance as unread entries (``SAMPLE_COUNT`` 1 to 14 with
       no converter edge).
     - serious
     - The read side sees the write side's reset through a ``bit_sync`` and,
       while it shows a reset, holds the FIFO empty and takes the write
       pointer as it stands. The pointer is kept in Gray code alone, and
       only the converter reset clears it, from its third edge on, when the
       read side is already flushing and before the write side can be
       released.
     - ``core_reset_stopped``, ``converter_reset_stopped`` and
       ``power_up_stopped`` in ``make test-fixes``, each failing on 1.1 in
       ``make test-fixes-fault``; FIFO unit test
   * - F-8
     - The write side judged fullness from the read pointer after two
       ``adc_dclk`` flops, which stand still while the clock pauses, so the
       first writes after a pause could be dropped into an empty FIFO and
       raise ``FIFO_OVERFLOW``.
     - serious
     - Every sample lands in one of four landing registers, and the core
       side decides in ``core_clk``, when it sees the sample, whether it
       goes to the datapath, into the eight-entry queue or is dropped.
     - ``pause_after_overflow`` in ``make test-fixes`` (fails on 1.1);
       FIFO unit test
   * - F-9
     - A drop only set ``overflow_pending``, and the toggle that carried it
       to ``core_clk`` flipped at a later ``adc_dclk`` edge, so
       ``FIFO_OVERFLOW`` waited while the clock was stopped, and a converter
       reset before that edge lost it.
     - serious
     - The drop is decided in ``core_clk`` (F-8) and raises the overflow
       event there at once. No handshake is left on ``adc_dclk``.
     - ``overflow_stopped``, ``overflow_reset_stopped`` and
       ``overflow_reset_running`` in ``make test-fixes`` (fail on 1.1)
   * - F-10
     - The raw ``adc_rst_n`` entered the FIFO read side's reset
       synchronizer on ``core_clk``, which asserted at once and cleared
       running core registers between edges. ``empty``, ``pop`` and the read
       data fed ``timing_recovery`` registers that no converter reset clears
       and the enables of three clock gates. The reset-domain check (F-5)
       skipped crossings between two resets on one clock.
     - serious
     - ``adc_rst_n`` reaches only the converter domain's reset
       synchronizers, and ``core_clk`` sees it only as the write side's
       reset through a ``bit_sync`` (F-7). 2.0's SDC times ``adc_rst_n``
       from ``adc_dclk``, and its sign-off crossing entry says so.
     - ``make reset-domain``, which traces each reset pin's asynchronous
       term into every domain and fails on 1.1's and 2.0's first netlists;
       ``make reset-domain-fault``; sign-off ``crossings``
   * - F-11
     - ``capture_busy`` fell at the edge that started the done event, and
       the AXI side set ``CAPTURE_DONE`` one ``axi_clk`` edge later, so a
       ``STATUS`` read between them showed neither bit.
     - moderate
     - The busy bit holds through the done event.
     - ``capture_status_end`` in ``make test-fixes`` (fails on 1.1), and
       ``capture_status_start`` for the start of a capture
   * - F-12
     - A ``TAP_LOAD`` or a switch from MMSE to CMA cleared every CMA update
       mark, also that of the sample entering in the same cycle, whose
       products are already formed with the new taps, so the first output
       formed with them gave no update.
     - moderate
     - The discard keeps that sample's mark and drops every older one.
     - equalizer restart test (``make test-fixes``, 54 placements of the
       event on 6, 8 and 12 taps), failing on 1.1 in its entry-cycle
       placements; equalizer unit test

Release 2.0
-----------

The plan of release 2.0 (plan, Release 2.0: power recovery) was reviewed
twice before it was built on: once as the plan of the derivative, and again
as written in the specification, by a reviewer who got only the
requirements and the plan. The second review's case on the tap accumulators
read them as the tap weights, which the plan did not rule out; the plan now
says what they are.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - DR-15
     - The 46.0 mW target had no shown margin: the report's estimate saves
       4.945 mW against the 4.93 mW needed, and the plan's own exclusions
       take about 0.5 mW off it, to about 46.4 mW.
     - serious
     - The plan derives the saving with what the estimate leaves out
       (fewer, shared gates; the leaf buffers and wires behind each gate)
       and what the exclusions cost. The target stays at 46.0 mW.
     - the gating estimate on 2.0's groups, calibrated against the power
       table (record "Gating estimate for release 2.0"); ``make power-cts``
       on the first tree; sign-off's ``power_mw`` goal
   * - DR-16
     - Gating the converter FIFO puts a 0.3 ns gate stage on a 1.02 ns
       ``adc_dclk`` tree: 1.32 ns, over the 1.2 ns that input hold at the
       converter pins allows.
     - serious
     - ``adc_dclk`` stays ungated (about 0.2 mW).
     - the ``adc_dclk`` insertion delay in ``make own-checks``; hold at the
       ``adc_`` ports at both corners in sign-off
   * - DR-17
     - "One gate or none per schedule group" would have left the loop,
       traceback and SRAM-driver groups ungated, though 1.x's SRAM-driver
       group already mixes gated and ungated registers within 49 ps.
     - moderate
     - A group may mix gated and ungated registers; every branch carries
       the gate-stage delay, and the clock report holds each group within
       100 ps.
     - the schedule groups in ``make own-checks``
   * - DR-18
     - The enable budget counted the gate as 0.9 ns ahead of its
       registers, not 1.2 ns (gate and leaf tree), and left out OCV and the
       derate: about 4.6 ns, not 5.3.
     - minor
     - The plan gives 4.9 ns, 4.6 ns after the derate, and the hold gain
       as the built gate-to-register delay.
     - setup and hold at every gate's enable pin at both corners
       (sign-off; ``scripts/gate_enable_slack.tcl`` in ``make own-checks``)
   * - DR-19
     - The list of places named groups that 1.x already gates and missed
       the largest candidates.
     - minor
     - The groups are the gating report's, less the exclusions, with the
       load rule defining each enable.
     - the gating report rerun on 2.0 in ``make power``, with every
       remaining candidate and its reason
   * - R2-1
     - Firmware loads MMSE taps with nonzero imaginary parts in a cycle that
       is not the accumulators' sample cycle, and the tap accumulator gate,
       taken for the weights' gate, stays closed, so the FIR would run on a
       mixed tap set.
     - serious
     - None needed in the RTL: ``accumulator_imag`` is the CMA correction's
       accumulator, and the weights stay behind 1.x's tap gate, which tap
       loads, the MMSE reload and the CMA restart open. The plan now says
       so.
     - ``mmse`` and ``resets`` runs in ``make compare-ports``
   * - R2-2
     - Nothing showed 2.0's RTL equal to 1.1's beyond the bench, and the
       planted fault was on a register that loads every bit, so a missed
       rare load (an AXI write, a mode change) could pass.
     - serious
     - Every test of the bench is compared port by port with 1.1, and a
       second planted fault drops a rare load (the AXI slave's write data).
     - ``make compare-ports``; ``make compare-ports-fault`` (carrier
       integrator on ``workload``, AXI write data on ``axi``)
   * - R2-3
     - A widened enable on a group whose load condition was taken out of
       the RTL (``theta``) loads in extra cycles and is seen at the ports,
       yet the plan would have argued such a survivor away.
     - moderate
     - Only groups that keep their load condition in the RTL get a written
       argument; a survivor elsewhere gets a test.
     - sign-off ``mutants`` on 2.0, survivors sorted in the record
   * - R2-4
     - A gated accumulator with an asynchronous reset and no reset term in
       its enable gets no clock edge in a simulation that starts in reset
       without a falling edge of it, and stays unknown.
     - moderate
     - Every enable of a group with a reset is also true while the reset
       is held.
     - ``make bench-4state-2.0`` (every test in the four-state
       simulator); the four-state reset check in ``make own-checks``
   * - R2-5
     - Quadrant copies had no size floor: a 12-bit group on the core's
       centre could be split into copies of a few bits each, and the copies
       were counted nowhere.
     - moderate
     - A copy needs eight registers; fewer stay on the home gate. The flow
       prints the copies and the registers left across a line.
     - the clock tree log of ``make cts-2.0``; record "Release 2.0"
   * - R2-6
     - The byte FIFO's enable starts at ``fs_ready``, 2.9 ns into the cycle,
       and has 2.8 ns, not 4.9 ns.
     - minor
     - The plan budgets port-fed enables apart.
     - ``scripts/gate_enable_slack.tcl`` in ``make own-checks``; sign-off
   * - R2-7
     - The power range did not follow from its own terms (44.5 mW less 1
       to 3 mW is 41.5 to 43.5 mW, not 43 to 45 mW).
     - minor
     - Corrected.
     - sign-off's ``power_mw`` on 2.0
   * - R2-8
     - The gated bits (2,485 in the RTL) and the report's 2,435 candidates
       on the two clocks do not reconcile.
     - minor
     - The gating report on 2.0 counts the gated registers of the netlist
       and lists every candidate left with its reason.
     - ``make power``; record "Release 2.0"
   * - R2-9
     - The 50.7% fill was derived on 1.0's netlist, and the band was
       widened while the plan said every target stays.
     - minor
     - The figure is the check's on 2.0's synthesized netlist, and the band
       change is stated as a floorplan rule that 2.0 changes, with its
       reason; no target changes.
     - ``make floorplan-2.0``; ``make outline-2.0-fault``
   * - R2-10
     - The first whole sign-off of 2.0 caught 23 of 30 drawn mutants, not
       26. Three survivors move outputs: bit 6 of a CMA error queue entry
       read inverted, the clock of one tap's correction accumulator gate
       stuck, and the timing block total loaded at the carrier block's end.
       The testbench judges bit errors and lock flags with margins, so a
       small change in the taps or the margin passes it.
     - serious
     - A second build of the same testbench folds every output port in
       every cycle into a signature and compares it with release 1.1's on
       the same run (``tests/signature``). The four survivors left are those
       of 1.1 (two registers without a reset that start at zero in the
       simulator, and two SRAM reads in write cycles that no output uses).
     - sign-off ``mutants`` on 2.0 (26 of 30, control 19 of 20);
       ``make port-signature-fault``. At the release bars only the locked
       testbench counts, which catches 23 of 30, so ``--release`` fails
       ``mutants`` (listed miss)
   * - R2-11
     - Sign-off's extraction of the first build's DEF lost one Metal2
       segment of ``net6342`` (six scan-enable pins) where two collinear
       segments met at a via together with two more, and failed
       ``parasitics`` on it at every corner. LVS passed, and the same wire
       written as one segment extracts whole.
     - moderate
     - The fill stage of that layout (``749d2c5``) joined the collinear
       pair at every point where four segment ends of a net meet (12
       points), leaving every shape in place. In the layout of the mended
       RTL such a join left one pair's ends on the middle of the joined
       segment, which the extractor does not connect, while the DEF without
       it extracts whole, so the fill stage no longer joins
       (``flow/release_2.0/join_segments.py`` stays as the script of that
       layout).
     - sign-off ``parasitics`` and ``lvs`` on 2.0
   * - R2-12
     - In the first layout of the mended RTL, scan_clk reached a converter
       landing register in shift mode 1.202 ns before the mean of the port
       registers, over sign-off's 1.2 ns, because the ``adc_dclk`` tree is
       kept short for input hold.
     - moderate
     - After the schedule, the clock tree stage delays the ``adc_dclk``
       branch drivers until the converter registers sit at most 1.0 ns
       below the core's unscheduled registers. The converter inputs give up
       the same in hold, from about 0.8 ns.
     - sign-off ``clocks`` (port skew in shift mode) and ``slack`` on 2.0;
       ``make own-checks`` (``adc_dclk`` insertion at most 1.2 ns)
