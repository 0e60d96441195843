Release 2.0: power recovery
===========================

Release 2.0 is release 1.1's function with clock gates on the register
groups that load in under half the workload's cycles and the SRAM enables
held low in scan shift. It is built from its own RTL (``release_2.0/rtl``,
in a copy of 1.1's tree) to GDS in one pass on release 1.3's outline, pins,
macro places and grid, with the spare cells, port diodes and fill made by
the flow's own stages (``flow/release_2.0``). The plan's section "Release
2.0: power recovery" gives the groups, the enables, the tree, the budgets
and the target, and the record "Gating estimate for release 2.0" the
estimate made before the RTL. This record gives the runs that built and
judged it.

The build
---------

The stages of ``make gds-2.0`` and what each printed, from the release run
below (the same files as every working build of the same inputs):

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - synthesis
     - 48,509 cells (47,363 logic, 1,126 buffers, 14 tie cells, 6 macros),
       4,987 registers; sign-off counts 48,503 cells without the macros,
       against 53,703 in 1.1's netlist
   * - floorplan
     - 1.3's outline, pins, macros and grid; the netlist fills 0.506 of the
       core (``outline 2.0: PASS``, band 0.49 to 0.55)
   * - placement
     - 44 spare groups of 16 cells (704 with the tie cells) made after
       global placement, 99 port diodes after placement repair, both
       legalised with the rest
   * - clock tree
     - ``clock gates: 100 gates, 7 copies for other quadrants, 15 registers
       left on their home gate across a quadrant line``
   * - global route
     - overflow 0, setup +0.525 ns, hold +0.100 ns (``route gate: PASS``)
   * - detailed route
     - 0 violations, 0 antenna violations
   * - hold ECO
     - 252 hold buffers on 66 endpoints, routed to 0 violations
   * - fill
     - metal fill in the database, Activ fill in the stream (4.07% of the
       die), and 12 pairs of collinear segments joined (below)

The placed design has 55,122 cells without the filler cells, against 1.3's
59,969: most gates take the hold multiplexer out of their registers.

Power on the first clock tree
-----------------------------

``make power-cts`` reads 2.0's database after the tree, estimates the wires
from the placement, and takes sign-off's workload activity of 2.0. At the
typical corner:

.. list-table::
   :header-rows: 1

   * - figure
     - total
     - registers
     - logic
     - clock network
   * - estimate before the RTL, Liberty clock-pin energy
     - 44.08 mW
     - 
     - 
     - 
   * - estimate before the RTL, calibrated against the power table
     - 38.34 mW
     - 
     - 
     - 
   * - first clock tree, wires from the placement (``make power-cts``)
     - 38.52 mW
     - 16.65
     - 13.42
     - 8.18
   * - routed, sign-off's parasitics (``make power``)
     - 37.11 mW
     - 16.49
     - 12.86
     - 7.49

The estimate was made on the plan's groups file, with 78 gates on 32
groups; the RTL has the plan's 82 new gates, and the layout 7 quadrant
copies more. The calibrated estimate came within 0.2 mW of the first tree, and
the uncalibrated one 5.6 mW above it. The routed block reads 1.4 mW less than
the first tree, about half of it in the clock network, whose wires the
placement estimate makes longer than routing drew them.

The first whole sign-off
------------------------

The first whole sign-off of this layout (``make signoff`` in a clean clone
of ``1289769``, whose 2.0 layout inputs are those of ``c92634c``; final DEF
``dff9be89``) read::

    SIGNOFF FAIL soqpsk_demod (not signed off): 26 passed; failed: mutants, parasitics; open: drc; not applicable: frozen, rebuilt, levels, faults, record

*Mutants.* The testbench caught 23 of the 30 drawn mutants (76.7%, at least
85%). Four survivors are 1.1's (``decoded_store`` and ``partial_valid``
without a reset, which start at zero in the simulator, and two SRAM read
enables on during writes, which no output shows). Three were new to 2.0's
draw, and each moves an output:

- ``cma_error.sv:171``, bit 6 of CMA error queue entry 2 read inverted
- ``clock_gate.sv:9``, the clock of tap 3's correction accumulator gate
  stuck at 1, so that accumulator never loads
- ``lock_detect.sv:157``, ``error_valid && error_last`` inverted, so the
  timing block total loads at the carrier block's end instead

Each mutant, written into a copy of 2.0's RTL, was run through ``make
compare-ports`` against 1.1. The first two change ``fs_data`` on 8 and 5 of
the 11 runs, the third ``fs_timing_lock`` on ``fifo_overflow``. The
testbench lets them pass because it judges bit errors and lock flags with
margins. The testbench is locked, so sign-off now builds it a second time
with ``tests/signature/port_signature.sv`` bound in, which folds every output
port in every cycle into a signature and compares it at the end with
release 1.1's on the same run (``tests/cases/port_signatures.txt``, written
from 1.1 by ``make port-signatures``). 2.0 matches on all 11 runs, the
carrier gate fault differs on every run (``make port-signature-fault``), and
the third mutant differs on ``fifo_overflow``. With it, sign-off's draw
reads 26 of 30 (86.7%) and 19 of 20 in control logic. The second build does
not count at a release (below).

No survivor is a gate enable that only saves power. The one such mutant
drawn (``traceback.sv:134``, the ``!rst_n`` term of the read sequencer's
enable stuck at 0) was proved equivalent by sign-off and replaced.

*Parasitics.* Sign-off's extraction found ``net6342`` (a scan-enable buffer
to six flops) in two pieces at every corner. Its DEF wire is whole: a
Metal2 vertical at x 1216.32 um runs from 672.0 to 682.5 um as two segments
that meet at y 674.94 um, where two more segments and a via to a pin also
end. LVS passed. The router's own extraction gives one network, and the
same extractor on a copy of the DEF with those two segments written as one
extracts all seven pins. The final DEF has 12 points where four segment
ends of a net meet, all on Metal2, and only this one lost a segment. The
fill stage now joins the collinear pair at each such point
(``flow/release_2.0/join_segments.py``, 12 points), which leaves every shape
in place, and ``make spare-fill-wiring`` compares the routed DEF after the
same join. ``--only parasitics,lvs`` on the joined DEF passed.

Release run
-----------

A clean clone of ``749d2c5`` with ``build/`` a link to an empty folder
under ``/var/cache``, and the lock beside it, ran the steps below one after
the other, on 15 cores. CI ran on another fresh clone of ``749d2c5`` beside
the sign-off, at lower priority. Later commits change documents and records
only. An earlier clean run of ``1dde785`` (the same layout inputs) found the
two faults fixed in ``e0c95b4`` and ``749d2c5``: ``make spare-fill-wiring``
failed on the 12 joined nets and stopped the rest of its group, and the
antenna figures' fault case still replaced 1.3's value of ``scan_en``, so on
2.0's abstract its copy was unchanged and the case reported the check
passing.

.. list-table::
   :header-rows: 1

   * - step
     - result
     - wall time
   * - ``make gds-1.0 lock-tree``
     - 1.0 to GDS, the patched tree (exit 0)
     - 88 s
   * - ``make gds-2.0`` beside ``make gds-1.1 gds-1.2 gds-1.3``
     - 2.0 from its RTL to GDS (92 s), 1.1 to 1.3 (184 s), both exit 0
     - 184 s
   * - ``make signoff SIGNOFF_RECORD=--record``
     - five whole sign-offs (verdicts below), own checks, power and its
       faults, port comparison and signature fault, four-state testbench,
       fill and spare checks, GDS repeat, the fill's bound (which writes
       the hand-off views), port slack (exit 0)
     - 4,687 s
   * - ``make power-cts``
     - power on 2.0's first clock tree (exit 0)
     - 44 s
   * - ``make handoff``
     - views already written by ``fill-bound``, read back (exit 0)
     - 1 s
   * - ``make handoff-slack``
     - slack from the views beside sign-off's (exit 0)
     - 28 s
   * - ``make handoff-fault antenna-figures-fault``
     - each check fails on its bad copy (exit 0)
     - 6 s
   * - ``signoff run signoff/soqpsk_demod_power.toml --release``
     - FAIL on ``mutants`` and TM2.c (exit 1)
     - 834 s
   * - ``.ci/run`` (CI, fresh clone, beside the sign-off)
     - passed (exit 0; ``make ci`` 1,127 s)
     - 1,131 s

Sign-off
--------

``make signoff SIGNOFF_RECORD=--record`` ran every configuration, 2.0 first::

    SIGNOFF OPEN soqpsk_demod (not signed off): 28 passed; open: drc; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN soqpsk_demod-1.3 (not signed off): 30 passed; open: drc; not applicable: rebuilt, levels, faults
    SIGNOFF OPEN soqpsk_demod-1.2 (not signed off): 29 passed; open: drc, goals; not applicable: rebuilt, levels, faults
    SIGNOFF PASS soqpsk_demod-1.1: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS soqpsk_demod-1.0: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every lock line read "3 of 3 items passed". 2.0 is OPEN on TM2.c alone,
under its ``tool:`` row: sign-off holds the block to the kit's chip-level
minimum of 25% TopMetal2, which the specification and the locked limits
leave to the chip's grid, and the block draws nothing there (0.00%). The
``tool:`` rows were tried again with sign-off 1.6d: TM2.c still fails on
1.2, 1.3 and 2.0 and ``nets_rerouted`` on 1.2, for the same reasons. The
run wrote the block's record from 2.0's figures (``runs/signoff.csv``)::

    figures: bench_bit_rate_mbps=30.002 synth_cells=48503 die_area_um2=1.786e+06 core_area_um2=1.7253e+06 cell_area_um2=8.0262e+05 wire_length_um=2.0372e+06 power_mw=37.124 period_ns=7.27 setup_slack_ns=0.37596 hold_slack_ns=0.08228 timed_endpoints=27454 exceptions=10 excepted_endpoints=226 max_delays_ns=7.27 die_aspect=2

``signoff run signoff/soqpsk_demod_power.toml --release``::

    SIGNOFF FAIL soqpsk_demod (not signed off): 28 passed; failed: mutants, drc; not applicable: frozen, rebuilt, levels, faults

At a release only the design's own testbench counts for ``mutants``, and
it catches 23 of 30 (76.7%), so the release bars fail on ``mutants`` as
well as on TM2.c. This is a listed miss. The three mutants are seen at the
ports, but only by the port signature build, and the testbench is locked.

Targets
-------

Each target of the plan on 2.0's final layout, with sign-off's parasitics
unless the row says otherwise:

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - release 2.0
     - source
   * - setup, functional and shift, slow corner with OCV
     - met
     - +0.376 ns and +23.77 ns; +0.123 and +23.38 ns with fill tied to ground
     - sign-off; ``make fill-bound``
   * - hold, both modes, slow and fast corners
     - met
     - +0.328 ns and +0.082 ns; +0.330 and +0.083 ns with fill tied to ground
     - sign-off; ``make fill-bound``
   * - ``core_clk`` insertion delay to every sink, through the gates, slow
     - 2.7 ns at most
     - 2.168 ns (4,401 sinks); 2.268 ns with fill tied to ground
     - ``make own-checks``; ``make fill-bound``
   * - skew among unscheduled flops, ``core_clk``, ``axi_clk``, ``adc_dclk``
     - 0.6 ns at most
     - 0.289, 0.301, 0.010 ns
     - ``make own-checks``
   * - schedule groups, slow
     - within 100 ps of plan
     - within 85 ps (``acs`` +0.085, ``sram`` -0.039, ``sram_drivers``
       +0.027, ``traceback`` +0.014, ``loops`` -0.001 ns)
     - ``make own-checks``
   * - ``adc_dclk`` insertion delay (input hold at the converter pins)
     - 1.2 ns at most
     - 0.792 ns
     - ``make own-checks``
   * - hold buffers, both modes
     - under 8% of cell area
     - 0.68% (484 cells, 5,436 um2)
     - ``make own-checks``
   * - setup and hold at the clock gates' enable pins (107)
     - met
     - setup +1.408 ns slow (``u_capture.u_held_gate``), +3.358 ns fast;
       hold +0.721 ns slow, +0.273 ns fast (``u_axi_regs.u_axi_slave.u_write_gate``)
     - ``make own-checks`` (``scripts/gate_enable_slack.tcl``)
   * - static IR drop
     - 3% per rail at most
     - 0.056% VDD, 0.065% VSS
     - sign-off
   * - die area and aspect
     - 1,786,050 um2 at most, 1.999 to 2.001
     - 1,786,050 um2, 2.000
     - sign-off goals
   * - throughput (``bench_bit_rate_mbps``)
     - 29.9 Mbit/s at least
     - 30.002
     - sign-off bench
   * - power on the workload, typical corner (``power_mw``)
     - 46.0 mW at most
     - 37.124 mW
     - sign-off goals
   * - DRC, LVS, antennas
     - clean
     - clean but TM2.c (open, ``tool:``)
     - sign-off
   * - antennas, the kit's stricter deck
     - no marker
     - 0 markers in 31 rules (``make kit-decks`` on the release build's
       GDS ``f9c34b5d`` after the release run, 762 s)
     - ``make kit-decks``
   * - density, global
     - Activ and Metal1 to Metal5 35%, GatPoly 15%, TopMetal1 25%
     - Activ 35.63%, Metal1 to Metal5 37.31 to 49.50%, GatPoly 17.69%,
       TopMetal1 44.47%
     - sign-off's density deck
   * - coverage, lines and branches
     - 90%
     - 99.6%, 97.2%
     - sign-off
   * - mutants, all and control
     - 85% and 70%
     - 86.7% and 95% (76.7% and 90% by the testbench alone)
     - sign-off
   * - 2.0 equal to 1.1 at every output port in every cycle
     - all 11 runs
     - all 11 equal; the carrier and AXI write faults caught
     - ``make compare-ports``, ``make compare-ports-fault``
   * - no SRAM enabled while ``scan_en`` is high
     - every shift cycle
     - 6 macros idle in all 1,733 shifts; release 1.3 fails (3,581 of
       4,518 macro cycles)
     - ``make power`` (shift run), ``make power-faults``
   * - scan flush through every chain, gates in
     - pass
     - 8 chains (184 to 725 flops), 13 passes of 749 shifts
     - ``make own-checks``
   * - four-state reset check and four-state testbench
     - pass
     - 8 control outputs known after 4 resets; 11 of 11 runs pass
     - ``make own-checks``; ``make bench-4state-2.0``
   * - input port budgets, worst setup (slow) and hold (fast): converter,
       AXI, ``fs_ready``
     - met
     - +8.082/+0.846, +4.866/+0.095, +1.281/+0.291 ns
     - ``make port-slack``
   * - spare cells and port diodes
     - as 1.3
     - 528 spares and 176 tie cells in 44 groups, 99 port diodes; gates
       and tie cells within 27.5 um of their group, flops within 34.7 um,
       diodes within 34.7 um of their pins
     - ``make spare-map``

Power
-----

``make power`` on 2.0's final layout, sign-off's parasitics and workload
activity, and the project's scan shift run (25 MHz, random data through
every chain), beside release 1.3 (release 1.3.1 run):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - release 2.0
   * - workload, slow / typical / fast
     - 41.49 / 50.92 / 62.30 mW
     - 30.51 / 37.11 / 45.50 mW
   * - VDD current, workload, slow / typical / fast
     - 38.4 / 42.4 / 47.2 mA
     - 28.3 / 30.9 / 34.5 mA
   * - typical: internal, switching, leakage
     - 32.2, 18.7, 0.011 mW
     - 22.77, 14.33, 0.011 mW
   * - typical: registers, logic, clock network, SRAMs
     - 25.03, 16.6, 9.04, 0.27 mW
     - 16.49, 12.86, 7.49, 0.27 mW
   * - scan shift, slow / typical / fast
     - 17.18 / 20.69 / 25.43 mW
     - 16.68 / 20.11 / 24.72 mW
   * - VDD current in shift, slow / typical / fast
     - 15.9 / 17.2 / 19.3 mA
     - 15.5 / 16.8 / 18.7 mA
   * - SRAMs in shift, typical
     - 1.15 mW
     - 0.143 mW
   * - leakage, highest (slow corner, shift)
     - 0.050 mW
     - 0.049 mW
   * - largest unit, typical
     - ``u_equalizer`` 17.7 mW
     - ``u_equalizer`` 14.24 mW (38.4%)
   * - grid current density, highest, typical workload
     - Metal1 rails 0.135 mA/um; vias at most 2.1%
     - Metal1 rails 0.124 mA/um (12.4% of 1 mA/um); a minimum-width
       Metal1 piece at 15.0% of its limit; vias at most 1.6%

Of the 13.8 mW saved at the typical corner, the registers give 8.5 mW, the
logic 3.7 mW (mostly the hold multiplexers that the gates take out) and the
clock network 1.6 mW. The gating
report on 2.0 counts 3,501 of the 4,987 functional registers behind the 107
gates (1,039 behind 18 in 1.3) and lists each of the 223 candidates left
(``doc/clock_gates_left.csv``)::

      regs  groups  saved uW  clocks            reason
       165      13     237.0  adc_dclk          adc_dclk stays ungated: input hold at the converter pins keeps its tree under 1.2 ns and a gate stage would add 0.3 ns
         8       1      15.2  core_clk          the NCO fraction and its flag load with each NCO step in 46% of the cycles; ...
        50      39     121.8  axi_clk,core_clk  an enable group of fewer than eight registers (one to six here) is under the floor of eight for a gate

Gating all of them would save at most 0.37 mW of flop clock pins before the
gates' own cost. ``make power-faults`` shows each judging script failing on
a bad input, the gating report on a reason list without the converter FIFO's
row among them.

Hand-off
--------

``make handoff`` wrote 2.0's views into ``build/flow/eq6/handoff_2.0/`` (GDS,
abstract LEF, netlist, SDC by mode, SPEF with the fill tied to ground and
Liberty by corner and mode, the clock schedule, the hold-buffer table and
the spare map) and read them back. Each Liberty view is written in a session
of its own, one corner and one mode loaded. ``make handoff-slack`` times the
views beside sign-off's run::

    mode   corner       setup  sign-off  diff_ps     hold  sign-off  diff_ps
    func   slow        +0.123    +0.376     -253   +0.330    +0.328       +2
    shift  slow       +23.383   +23.775     -392   +0.330    +0.328       +2
    func   typical     +2.332    +2.389      -57   +0.181    +0.175       +6
    shift  typical    +26.259   +26.481     -222   +0.181    +0.175       +6
    func   fast        +2.965    +3.002      -37   +0.083    +0.082       +1
    shift  fast       +27.882   +27.998     -116   +0.083    +0.082       +1

The views carry the fill tied to ground, sign-off none, so the views' setup
is the lower one. The worst functional setup with the fill, +0.123 ns, is
on a path from the converter FIFO's read pointer into the interpolator
(``make fill-bound``), against +0.270 ns for 1.3. The integration notes'
section "Release 2.0" says what changed for the chip.

Checksums
---------

Checksums (sha256, first eight digits; ``sha256sum`` in the clone)::

    adc268ed  release 1.0 final DEF (results/.../eco/6_final.def)
    6fb0a950  release 1.1 final DEF (lock)
    db57b4db  release 1.2 final DEF (fill)
    596f3ac0  release 1.2 GDS (fill)
    9fbd5445  release 1.3 spare stage DEF (spare)
    85c89eb2  release 1.3 final DEF (spare_fill)
    b3ff9fde  release 1.3 GDS (spare_fill)
    53cd7049  release 2.0 final DEF (release_2.0/.../fill/6_final.def)
    f9c34b5d  release 2.0 GDS (release_2.0/.../fill/6_final.gds)

Releases 1.0 to 1.3 are the same files as before, byte for byte. 2.0's GDS
streamed twice is one file (``make gds-repeat``). The GDS of 1.0 and 1.1 is
not repeatable, as before, since the stream writer puts time stamps in it.

What was not run or stays open
------------------------------

- TM2.c (``tool:``), on 1.2, 1.3 and 2.0, and zero nets rerouted on 1.2
  (``tool:``), as in 1.3.1.
- ``mutants`` at the release bars (23 of 30 by the locked testbench alone).
- The power figures keep 1.3.1's caveats: activity from simulations without
  cell delays (no glitch power), random shift data, static current density
  at the typical workload.
- No formal equivalence of 2.0's RTL with 1.1's was reached. The
  comparison is by simulation: every run of the testbench, port by port and
  cycle by cycle, and the signature build inside sign-off.
- 2.0's sign-off, like 1.x's, sees no fill in its extraction, and ``make
  fill-bound`` bounds the fill's effect with the fill tied to ground.
- The kit's extra rules were not run on 2.0's GDS. Sign-off runs the kit's
  main and density rules on it, and the extra rules ran on 1.3's GDS (``make
  spare-extra-rules``, about two hours on one core).
