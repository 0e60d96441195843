Release 2.0.1: six RTL mends, one new layout
============================================

Release 2.0.1 is release 2.0 with six defects of its RTL mended, laid out
anew by the same flow on the same outline. Four were in the converter FIFO
and its resets, one in ``STATUS`` and one in the equalizer's CMA restart.
All six were in releases 1.0 to 1.3 as well (Release history, "Known
limitations"). This record gives each mend with the test that fails without
it, the layout runs, and the release run.

The mends
---------

.. list-table::
   :header-rows: 1

   * - defect
     - mend
     - test, on 2.0.1 and on 1.1
   * - After a core or converter reset with ``adc_dclk`` stopped, or at
       power-up, the FIFO's read side synchronized the write side's old Gray
       pointer and took its distance as unread entries (``SAMPLE_COUNT`` 1
       to 14 with no converter edge).
     - The core side sees the write side's reset through a ``bit_sync`` and,
       while it shows a reset, holds the FIFO empty and takes the write
       pointer as it stands. Only the converter reset clears the pointer.
     - ``core_reset_stopped``, ``converter_reset_stopped``,
       ``power_up_stopped``: pass; fail on 1.1 (``SAMPLE_COUNT`` 1, 10, 8,
       3, 3, 9 after six core resets)
   * - After a pause of ``adc_dclk`` the write side judged fullness from a
       read pointer that had stood still through the pause and dropped a
       sample into an empty FIFO.
     - Every sample lands in one of four landing registers, and the core
       side decides in ``core_clk`` whether it goes to the datapath, into
       the eight-entry queue or is dropped.
     - ``pause_after_overflow``: pass; on 1.1, 3 of 80 slow samples lost
       and the flag back in 5 of 40 rounds
   * - ``FIFO_OVERFLOW`` waited for a later converter edge, and a converter
       reset before it lost the flag.
     - The drop raises the overflow event in ``core_clk`` at once.
     - ``overflow_stopped``, ``overflow_reset_stopped``,
       ``overflow_reset_running``: pass (flag 14.1 core cycles after the
       drop); on 1.1 ``STATUS`` reads 0x00 at 14.8, 305 and 3305 cycles
   * - ``adc_rst_n`` reached the FIFO read side's reset synchronizer on
       ``core_clk`` and cleared running core registers between edges.
     - The read side runs on the core reset only (``u_fifo_rd_sync`` is
       gone), 2.0's SDC times ``adc_rst_n`` from ``adc_dclk``, and its
       sign-off crossing entry names only ``adc_dclk`` chains.
     - ``make reset-domain``, which now traces each reset pin's asynchronous
       term: pass; on 1.1 and on 2.0 as released, FAIL on ``adc_rst_n``
       clearing 18 ``core_clk`` registers that feed 107 registers and 3
       clock gates
   * - ``STATUS`` showed neither ``CAPTURE_BUSY`` nor ``CAPTURE_DONE`` for
       one read at a capture's end.
     - The busy bit holds through the done event.
     - ``capture_status_end``: pass; on 1.1, 4 of 380 reads show 0x00
   * - The CMA update of the first output formed with new taps after a
       ``TAP_LOAD`` or a switch to CMA was lost when the event fell in the
       cycle in which that sample entered.
     - The discard keeps that sample's mark.
     - equalizer restart test, 54 placements on 6, 8 and 12 taps: pass; on
       1.1 the 24 entry-cycle placements fail

``make test-fixes`` runs the FIFO, ``STATUS`` and restart tests on 2.0.1's
tree, and ``make test-fixes-fault`` runs them on 1.1's, where each must fail
(13 of 13 caught). The start of a capture had no defect, so its test
(``capture_status_start``) is shown failing on a copy whose busy bit leaves
out the pending command.

The unit testbenches now run on 2.0's RTL (``make test-units``, 13 of 13).
The new FIFO unit bench found a defect in the first version of the mend:
the write pointer was cleared from the third ``adc_dclk`` edge of any
write-side reset, which a core reset holding the write side's reset input
low across exactly one converter edge made coincide with the release, so
the core side took up to four cleared words as samples (60 errors in that
case). A variant that started the write side one edge later passed it, but
moved the first sample to the sixth edge and failed the locked testbench's
``lock`` run::

    fail run/test=lock: BENCH FAIL at 1210304.688 ns: lock_held_8db: fs_timing_lock missed in 7 of 19 unlocked blocks, at most 0 allowed

The mend kept is that only the converter reset clears the pointer, from its
third edge on, which is at least two edges before the write side can be
released. The first sample stays at the fifth edge after ``adc_rst_n`` and
the third after a core reset.

Release 2.0.1 differs from 1.1 at the ports on three testbench runs
(``resets``: two samples in flight when ``adc_rst_n`` falls still reach the
datapath; ``fifo_overflow``: other samples dropped; ``axi``: ``STATUS`` at a
capture's end). The port comparison and the port signatures therefore take
1.1 with 2.0's mends as their reference (``tests/compare``), which keeps 1.1's
ungated logic, and 2.0.1 equals it on all 11 runs.

Layouts
-------

The first layout of the mended RTL (``make gds-2.0``, eight threads, about
eight minutes from synthesis) read::

    SIGNOFF FAIL soqpsk_demod (not signed off): 24 passed; failed: mutants, crossings, parasitics, clocks, record; open: drc; not applicable: frozen, rebuilt, levels, faults

- ``clocks``: ``port_skew/shift/slow_1p08V_125C/scan_clk: 1.2021 ns (at
  most 1.2), u_adc_fifo.entry[1][1]$_DFFE_PP_/CLK at 0.8634, mean 2.066``.
  In shift mode the short ``adc_dclk`` tree brings the converter's port
  registers in early. The clock tree stage now delays the ``adc_dclk``
  branch drivers, after the shared schedule, until those registers sit at
  most 1.0 ns below the core's unscheduled ones (one or two cells,
  ``flow/release_2.0/schedule.tcl``), and runs on 2.0's SDC.
- ``parasitics``: ``spare_g01_tie1_lo`` had partial parasitics at every
  corner. The fill stage's join of collinear segments at four-way points
  had left the other pair's ends on the middle of the joined segment, and
  the same DEF without the join extracted whole (``--only parasitics``, 3
  of 3). The fill stage no longer joins. ``join_segments.py`` stays in the
  tree as the script that 2.0's layout at ``749d2c5`` ran.
- ``crossings``: the ``adc_dclk`` scan chain ends where the stitching puts
  it, a register of the FIFO in the final layout, and the entry names it.
- ``mutants``: 24 of 30, then 25 of 30 on the final RTL's draw (below).

The second layout passed every item but ``mutants`` and the record (setup
+0.508 ns, hold +0.087 ns, 36.96 mW), with every own check passing. The
clear-rule mend above then gave the final layout.

Mutants
-------

The final draw catches 25 of 30 with both extra benches (83.3%, bar 85%),
and the design's own testbench 23 (76.7%). Control: 20 of 20 (95% by the
design's own testbench). The
five survivors and their cause stand in ``signoff/pending``
(``soqpsk_demod_power:mutants:all``), so ``mutants`` is OPEN:

- ``partial_valid`` (matched filter) and ``decoded_store`` (traceback)
  without a reset. A new extra bench, ``tests/signature/reset_phases_tb.sv``,
  applies 24 core resets at every slot phase with the input streaming and
  checks outputs and counters around each. It shows both mutants equivalent
  at the ports: sign-off's lost reset keeps the register loading from inputs
  that the same reset clears before any use. A variant that holds
  ``partial_valid`` through a reset fails both of its runs.
- The read enables of a capture and a survivor SRAM on in write cycles,
  which read words that no output uses.
- The timing block total loaded at the carrier block's end, two cycles
  early, which moves the margin by less than the lock runs' thresholds
  resolve.

An earlier draw held ``wr_clear`` stuck at 0 in the FIFO, a clear that only
four-state simulation needs. The four-state run of the testbench fails on
it (99 failed checks in ``workload``).

Release run
-----------

The release run started from a clean clone of ``fe3233e`` with ``build/`` a
link to an empty folder and the lock beside it, on 15 cores:

.. list-table::
   :header-rows: 1

   * - step
     - result
     - time
   * - ``make gds-1.0 lock-tree``
     - exit 0
     - 95 s
   * - ``make gds-2.0``, beside ``make gds-1.1 gds-1.2 gds-1.3``
     - exit 0, exit 0
     - 91 s, 164 s
   * - ``make signoff SIGNOFF_RECORD=--record``
     - exit 2: ``test-fixes`` stopped on its own recipe (a passing
       restart log made ``grep`` return 1 under ``-e``), and ``make
       handoff`` stopped on the antenna figure check before the views that
       ``fill-bound`` and ``port-slack`` read; every other step passed
     - 4,877 s
   * - moved to ``1a6c1e2``, which mends both recipes:
       ``make fill-bound port-slack``
     - exit 0 (hand-off views written, bound within every target)
     - 423 s
   * - ``make handoff-antenna``
     - exit 2, FAIL on ``scan_mode`` (listed miss, below)
     - 2 s
   * - ``make test-fixes test-fixes-fault``
     - exit 0: 9 and 36 pass; 13 of 13 caught on 1.1
     - 178 s
   * - ``make power-cts``, ``make handoff-slack handoff-fault
       antenna-figures-fault``, ``make picture``
     - exit 0
     - 32 s, 23 s, 4 s
   * - ``signoff run signoff/soqpsk_demod_power.toml --release``
     - exit 1, FAIL on ``mutants`` and ``drc`` (TM2.c)
     - 887 s

The verdict lines of ``make signoff``::

    SIGNOFF OPEN soqpsk_demod (not signed off): 27 passed; open: mutants, drc; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN soqpsk_demod-1.3 (not signed off): 30 passed; open: drc; not applicable: rebuilt, levels, faults
    SIGNOFF OPEN soqpsk_demod-1.2 (not signed off): 29 passed; open: drc, goals; not applicable: rebuilt, levels, faults
    SIGNOFF PASS soqpsk_demod-1.1: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS soqpsk_demod-1.0: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every lock line read "3 of 3 items passed". 2.0.1's check lines are in
``runs/signoff_2.0.1.txt``. With ``--release``::

    SIGNOFF FAIL soqpsk_demod (not signed off): 28 passed; failed: mutants, drc; not applicable: frozen, rebuilt, levels, faults

Own checks, power and the rest of ``make signoff`` on 2.0.1 passed:
``core_clk`` insertion 2.180 ns (2.290 with fill tied to ground),
``adc_dclk`` 1.068 ns, skew 0.359 / 0.246 / 0.006 ns, schedule groups within
59 ps, hold buffers 0.70% (513 cells), 127 enable pins with setup +1.732 ns
(slow) and hold +0.291 ns (fast), scan flush of 8 chains, four-state reset
check, the four-state testbench (11 of 11), the reset-domain check, the
port comparison (11 of 11 equal, both faults caught), the port signature's
fault case, ``make power`` and its faults (workload 30.60 / 37.21 / 45.63
mW, shift 16.87 / 20.33 / 25.00 mW, 136 gating candidates each with its
reason), the spare map (528 spares, 176 ties, 44 groups, 99 diodes), the
fill and wiring checks, and the GDS repeated byte for byte. The first clock
tree (``make power-cts``) estimates 38.67 mW. The worst input port slacks
on sign-off's parasitics are: converter +8.605 ns setup and +0.769 ns hold,
AXI +4.953 / +0.182 ns, ``fs_ready`` +1.647 / +0.264 ns. The stricter
antenna deck (``make kit-decks`` on the working build's GDS, the same file)
found no marker in 917 s.

The hand-off's antenna figure check finds the abstract's ratios for
``scan_mode`` below our own from the final DEF (Metal3 CAR 10.44 against
12.23, side CAR 47.29 against 54.99, cut CAR on Via3 0.222 against 0.328
and on Via4 0.296 against 0.357). The net has gates at three levels, and
our model of the abstract's figures (``flow/handoff/antenna_figures.py``)
and the layout tool's differ there; which one the chip's router would use
was not settled. Both stay far under the ratio limit, and sign-off's
antenna check and the stricter deck pass. This is a listed miss of the
hand-off.

CI on a fresh clone of ``fe3233e`` failed on the same ``test-fixes``
recipe, and on ``4c5d0f5`` passed in 1,549 s (``make ci`` 1,543 s), beside
the release run's sign-off at lower priority.

Checksums
---------

sha256, first eight digits::

    adc268ed  release 1.0 final DEF
    6fb0a950  release 1.1 final DEF
    db57b4db  release 1.2 final DEF
    596f3ac0  release 1.2 GDS
    85c89eb2  release 1.3 final DEF
    b3ff9fde  release 1.3 GDS
    ffb54668  release 2.0.1 final DEF (release_2.0/.../fill/6_final.def)
    0f15adbf  release 2.0.1 GDS (release_2.0/.../fill/6_final.gds)

Releases 1.0 to 1.3 are the same files as before. 2.0.1's DEF and GDS are
those of the working build of the same inputs.
