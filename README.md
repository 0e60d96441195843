# Hangzhou-DEM

Hangzhou-DEM (`soqpsk_demod`) is the SOQPSK-TG trellis demodulator of a
flight-test telemetry receiver. It takes 10-bit complex baseband samples from
the converter, recovers symbol timing and carrier phase, equalizes the
channel with a six-tap T/2 complex FIR, detects the bits with averaged
matched filters and a 16-state Viterbi detector, and hands bytes to the frame
synchronizer at up to 30 Mbit/s. The block is implemented flat in IHP SG13G2
at 137.5 MHz, with six SRAM macros, on a 1890 by 945 um die.

<img src="doc/layout.png" width="400" alt="routed layout of soqpsk_demod release 2.0.1">

Release 2.0.1, routed, with the fill hidden.

## Status

Release 2.0.1 is the layout that the chip's next revision takes. It is
release 2.0 (1.1's function with clock gates on the register groups that
load in under half the cycles and the SRAMs idle in scan shift) with six
defects of the RTL mended: the converter FIFO across resets and pauses of
`adc_dclk`, `FIFO_OVERFLOW`, the converter reset's reach into `core_clk`,
`STATUS` at a capture's end, and the CMA update at a tap restart. It is laid
out anew on release 1.3's outline, pins, macro places and grid. It equals
1.1 with the same mends at every output port in every cycle of the
testbench, and takes 37.2 mW on the workload against 1.3's 50.9 mW.
Release 1.3 stays the hand-off of the current chip. The figures of this page
come from the release 2.0.1 run, a clean clone of `fe3233e` with an empty
`build/`, moved to the release commit `1a6c1e2` (two Makefile recipes
outside the layout) for the hand-off, the fill's bound, the port slack and
the mends' tests ([Release 2.0.1](runs/release_2.0.1.rst)), unless a row
names another run.

`make signoff SIGNOFF_RECORD=--record` ran the whole sign-off of every configuration:

    SIGNOFF OPEN soqpsk_demod (not signed off): 27 passed; open: mutants, drc; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN soqpsk_demod-1.3 (not signed off): 30 passed; open: drc; not applicable: rebuilt, levels, faults
    SIGNOFF OPEN soqpsk_demod-1.2 (not signed off): 29 passed; open: drc, goals; not applicable: rebuilt, levels, faults
    SIGNOFF PASS soqpsk_demod-1.1: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS soqpsk_demod-1.0: 30 passed; not applicable: frozen, rebuilt, levels, faults

The lines are releases 2.0.1, 1.3, 1.2, 1.1 and 1.0. Every lock line read
"3 of 3 items passed". Releases 1.0 and 1.1 are signed off. Releases 1.2,
1.3 and 2.0.1 are OPEN, not signed off, and nothing in them fails. 2.0.1's
open items are TM2.c and the mutant bar (below). `signoff run
signoff/soqpsk_demod_power.toml --release`, where nothing may be open and
only the design's own testbench counts, fails on both:

    SIGNOFF FAIL soqpsk_demod (not signed off): 28 passed; failed: mutants, drc; not applicable: frozen, rebuilt, levels, faults

## Targets and results

Release 1.3's figures come from the release 1.3.1 run. Releases 1.0 to 1.2
are in [Release history](doc/releases.rst), section "Measured results by
release".

| target | limit | release 1.3 | release 2.0.1 | source |
|---|---|---|---|---|
| setup, functional and shift, slow corner with OCV | met | +0.423 and +21.8 ns; +0.270 and +21.3 ns with fill tied to ground | +0.473 and +24.41 ns; +0.197 and +24.14 ns with fill tied to ground | sign-off; `make fill-bound` |
| hold, both modes, slow and fast corners | met | +0.326 and +0.079 ns; +0.339 and +0.080 ns with fill tied to ground | +0.317 and +0.075 ns; +0.317 and +0.075 ns with fill tied to ground | sign-off; `make fill-bound` |
| `core_clk` insertion delay, slow | 2.7 ns at most | 2.193 ns; 2.304 ns with fill tied to ground | 2.180 ns, through the gates; 2.290 ns with fill tied to ground | `make own-checks`; `make fill-bound` |
| skew among unscheduled flops (core, axi, adc) | 0.6 ns at most | 0.301, 0.124, 0.017 ns | 0.359, 0.246, 0.006 ns | `make own-checks` |
| skew schedule groups, slow | within 100 ps of plan | within 49 ps | within 59 ps | `make own-checks` |
| hold buffers, both modes | under 8% of cell area | 0.49% (364 cells) | 0.70% (513 cells) | `make own-checks` |
| setup and hold at the clock gates' enables, slow and fast | met | (18 gates, not reported) | setup +1.732 / +3.427 ns, hold +0.764 / +0.291 ns (127 gates) | `make own-checks` |
| static IR drop | 3% per rail at most | 0.12% | 0.067% | sign-off |
| die area and aspect | 1,786,050 um2 at most, 1.999 to 2.001 | 1,786,050 um2, 2.000 | 1,786,050 um2, 2.000 | sign-off goals |
| throughput (`bench_bit_rate_mbps`) | 29.9 Mbit/s at least | 30.002 | 30.002 | sign-off bench |
| power on the workload, typical (`power_mw`) | 46.0 mW at most for 2.0 and 2.0.1 | 50.93 mW | 37.22 mW | sign-off goals |
| DRC, LVS, antenna | clean | clean but TM2.c (open, `tool:`) | clean but TM2.c (open, `tool:`) | sign-off |
| density, Activ and Metal1 to Metal5 (global) | 35% at least | Activ 35.95%, metals 35.78 to 46.97% | Activ 35.70%, metals 37.33 to 48.01% | sign-off density deck |
| density, GatPoly and TopMetal1 (global) | 15% and 25% at least | 17.49% and 44.77% | 17.67% and 45.28% | sign-off density deck |
| coverage, lines and branches | 90% | 99.6%, 98.8% | 99.6%, 97.2% | sign-off |
| mutants caught, all and control | 85% and 70% | 86.7% and 85% | 83.3% (open, pending row) and 100% with the extra benches; 76.7% and 95% by the testbench alone | sign-off |
| equal to release 1.1 (2.0.1: with its mends) at every port in every cycle | all 11 runs | (same RTL function) | 11 of 11 equal to 1.1 with 2.0.1's mends; both faults caught | `make compare-ports` |
| `TIMING_LOCK` in locked / unlocked blocks, 8 dB and up, pooled study | 99% at least / 1% at most, 95% bounds | 35 of 35 rows meet (1.3.1) | not rerun; the lock runs equal the mended 1.1 at the ports | model, `make lock-study` |
| power, workload, slow / typical / fast | none, for the chip's budget | 41.5 / 50.9 / 62.3 mW; 38.4 / 42.4 / 47.2 mA | 30.6 / 37.2 / 45.6 mW; 28.3 / 31.0 / 34.6 mA | `make power` |
| power split, workload, typical | none | registers 25.0, logic 16.6, clock network 9.0, SRAMs 0.27 mW | registers 16.5, logic 12.8, clock network 7.6, SRAMs 0.27 mW | `make power` |
| scan shift at 25 MHz, random data, slow / typical / fast | typical at most 20.69 mW for 2.0 and 2.0.1 | 17.2 / 20.7 / 25.4 mW | 16.9 / 20.3 / 25.0 mW; no SRAM enabled in any shift cycle | `make power` |
| leakage, highest corner (slow) | none | 0.049 mW workload, 0.050 mW shift | 0.049 mW workload, 0.050 mW shift | `make power` |
| grid current density, highest, typical workload | kit's limits, "SG13G2 Process Specification" 2.15 | Metal1 rails 0.135 mA/um; vias at most 2.1% | Metal1 rails 0.144 mA/um; vias at most 1.9% | `make power` |
| registers behind clock gates; candidates left | none | 1,039 on 18 gates; 2,600 candidates (4.9 mW) | 3,661 of 5,051 on 127 gates; 136 candidates, each with its reason (0.23 mW of clock pins) | `make power` |
| input port budgets, worst setup (slow) and hold (fast): converter, AXI, `fs_ready` | met | +7.690/+0.865, +5.005/+0.179, +1.512/+0.197 ns | +8.605/+0.769, +4.953/+0.182, +1.647/+0.264 ns | `make port-slack` |
| spare cells and port diodes | about 1% of logic cells, in groups; a diode on each input with a gate | 528 in 44 groups, 176 tie cells; 99 diodes | 528 in 44 groups, 176 tie cells; 99 diodes | `make spare-map` |

## Open items

- TM2.c keeps 1.2, 1.3 and 2.0.1 OPEN. Sign-off holds the block to the kit's chip-level TopMetal2 density, which the specification leaves to the chip's grid (a `tool:` row each).
- Zero nets rerouted is out of reach for 1.2, since sign-off counts the fill as one net (a `tool:` row; `make fill-wiring` stands in).
- 2.0.1's mutant draw is caught at 83.3% (25 of 30) with both extra benches, under the 85% bar, and at 76.7% by the locked testbench alone, which is what counts at a release. The five survivors change no output or stay within the lock runs' thresholds (a pending row with each cause).
- The hand-off's antenna figure check finds the abstract's ratios for `scan_mode` below our own from the final DEF (Metal3 CAR 10.44 against 12.23), so `make handoff` fails on that pin after writing every view.
- The coupling of the fill over the SRAMs to their array is neither stated by the kit nor measured.
- The lock study's sample falls short of the size its rule aimed for.
- Four mutants survive sign-off's general draw in every 1.x release.

[Release history](doc/releases.rst), "Known limitations", gives each reason.

## Releases

| release | commit | what changed | how to build it |
|---|---|---|---|
| 1.0 | `a252722` | first signed-off release, the six-tap layout r5 | `make gds-1.0` on main |
| 1.1 | `f41f015` | timing lock flag from the eye opening and the mean signed Gardner error, an ECO of the lock detector on 1.0's routed database | `make gds-1.1` on main |
| 1.1.1 | `a69974e` | 1.1's layout; the ECO kept as a patch (`eco/lock_detect.patch`) | `make gds-1.1` on main |
| 1.2 | `a0f3724` | 1.1 filled to the kit's density rules by a fill-only ECO; repeatable GDS | `make gds-1.2` on main |
| 1.3 | `02450d2` | 1.1 with 528 spare cells in 44 groups and diodes on 98 input port nets, a base-layer ECO, filled as 1.2 | `make gds-1.3` on main |
| 1.3.1 | `ae4017b` | 1.3's layout; the block's power for the chip, the lock study pooled, every configuration held to the locked limits | `make gds-1.3` on main |
| 2.0 | `749d2c5` | 1.1's function with 82 more clock gates and the SRAMs idle in shift, from its own RTL to GDS on 1.3's outline; 37.1 mW | `make gds-2.0` at `749d2c5` |
| 2.0.1 | `1a6c1e2` | 2.0 with six RTL mends (converter FIFO across resets and pauses, FIFO_OVERFLOW, the converter reset's reach, STATUS at a capture's end, the CMA update at a restart), laid out anew; 37.2 mW | `make gds-2.0` on main |

A fresh checkout lists no tags, so this table stands in for them. `make
signoff` on main builds and signs off every release.

## Building and testing

`make ci` is the test command (`.ci/run` installs what it needs and calls
it). It runs sign-off's lock, design, bench, coverage and mutant checks on
2.0.1's configuration, the model's tests, the unit testbenches on 2.0.1's
RTL, the SRAM pin checks, the lock cases, the port comparison and the port
signature's fault case, the regression tests of 2.0.1's mends (`make
test-fixes`), then synthesis and placement of 2.0.1 with their checks, the
equivalence proof, the early sign-off and the reset-domain check. CI passed
on a fresh clone of `4c5d0f5` in 1,549 s (`make ci` 1,543 s), beside the release run's sign-off at lower
priority.

`make gds-2.0` builds release 2.0.1 from its RTL (`release_2.0/rtl`, in a
copy of 1.1's tree) to a filled GDS, and `make gds-1.0` to `make gds-1.3`
build the 1.x layouts. `make signoff` builds what is out of date, runs the
whole sign-off of every configuration (2.0.1 first), and then the project's
own checks on 2.0.1 (clock tree and schedule, hold buffers, the clock gates'
enables, scan flush, four-state reset), `make power` with its fault cases,
the port comparison, the four-state testbench, the mends' tests with their
fault case on 1.1, the reset-domain check, the fill and spare checks of 1.2,
1.3 and 2.0.1, `fill-bound`, `port-slack` and the hand-off's antenna
figures. The port comparison and the port signatures take 1.1 with 2.0.1's
mends as their reference (`tests/compare`). `make handoff` writes 2.0.1's
views into `build/flow/eq6/handoff_2.0/` (GDS, abstract LEF, netlist, SDC by
mode, SPEF and Liberty by corner, the clock schedule, the hold-buffer table
and the spare map), and `make handoff-1.3` those of 1.3. Outside `make
signoff`: `make lock-study` (the lock study's extension, about an hour),
`make spare-extra-rules` (the kit's extra rules on 1.3's GDS, about two
hours), `make kit-decks` (the stricter antenna deck), `make port-signatures`
(writes the port signature table) and `make picture` (the layout picture).
`flow/release_2.0/join_segments.py`, which the fill stage of 2.0's layout
ran at `749d2c5`, stays in the tree outside the build and CI, since 2.0.1's
DEF extracts whole without it.

## Documents

- [Hangzhou-DEM plan](doc/plan.rst), the specification: arithmetic, floorplan, clocking, budgets, and release 2.0's power recovery
- [Hangzhou-DEM interface](doc/interface.rst): ports, registers and their behaviour
- [Design review](doc/design_review.rst): faults found in the plan and what covers each
- [Integration notes](doc/integration.rst): placing the block, the hand-off views, power, and what 2.0 and 2.0.1 change for the chip
- [Release history](doc/releases.rst): each release's changes, verdicts, closed items and known limitations
- [Runs](runs/README.rst): the table of runs and a record of each run that decided something

## Tools needed

The installed `signoff` command is the project's sign-off; only its
SIGNOFF PASS counts as signed off. The flow is OpenROAD-flow-scripts on the
ihp-sg13g2 platform, with the synthesis, place-and-route, simulation and
equivalence tools listed in [Tools](tools/README.rst). The model needs
Python 3 with NumPy and pytest, GNU `patch` applies the ECO patch, and the
Activ fill needs a Python with KLayout's module (`$PYTHON_EXE`).
