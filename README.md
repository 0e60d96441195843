# Hangzhou-DEM

Hangzhou-DEM (`soqpsk_demod`) is the SOQPSK-TG trellis demodulator of a
flight-test telemetry receiver. It takes 10-bit complex baseband samples from
the converter, recovers symbol timing and carrier phase, equalizes the
channel with a six-tap T/2 complex FIR, detects the bits with averaged
matched filters and a 16-state Viterbi detector, and hands bytes to the frame
synchronizer at up to 30 Mbit/s. The block is implemented flat in IHP SG13G2
at 137.5 MHz, with six SRAM macros, on a 1890 by 945 um die.

![routed layout](doc/layout.png)

## Status

**Release 1.1** is commit `f41f015`, tagged `v1.1`, and it is signed off.
It changes only the timing lock flag, which now holds in locked blocks and
clears in unlocked ones at every Eb/N0 from 8 dB up (plan, `lock_detect`).
The chip has placed the 1.0 views, so 1.1 is a functional ECO on the 1.0
routed database. Outline, pins, macros, power grid, clock tree and every
cell outside the lock detector's patch stay where 1.0 put them, which
sign-off's `frozen` check confirms. From a clean checkout of that commit
with an empty `build/`, `make signoff` built 1.0 and then 1.1 on it, gave
SIGNOFF PASS (31 checks passed) and passed every check of the project's own.
`make handoff` then wrote the 1.1 views and read them back,
`make handoff-compare` found the abstract and both constraints equal to
1.0's, and `signoff run --release` at the same commit also gave SIGNOFF PASS. The
figures below come from that `make signoff` run, recorded with 1.0 beside
them in "Release 1.1" (`runs/release_1.1.rst`). They equal those of the
earlier run at `adc55bc`.

| release | commit | what changed | how to build it |
|---|---|---|---|
| 1.0 | `a252722` (tag `v1.0`) | first signed-off release, the six-tap layout r5 | `make gds-1.0` on main, or `make signoff` at `a252722` |
| 1.1 | `f41f015` (tag `v1.1`) | timing lock flag from the eye opening and the mean signed Gardner error, as an ECO of the lock detector on 1.0's routed database | `make signoff` on main (builds 1.0, then 1.1 on it) |

A fresh checkout lists no tags, so this table stands in for them. The 1.0
sources stay in the tree (`rtl/release_1.0/` holds its lock detector), so
any checkout can build 1.0 on its own.

`make handoff` writes the 1.1 views into `build/flow/eq6/handoff_1.1/`: GDS,
abstract LEF, netlist, the standalone SDC of each mode, a SPEF for each
corner, Liberty models for each corner and mode, the clock schedule with its
achieved latencies and the hold-buffer table. `make handoff-compare` writes
1.0's beside them and compares the two. The integration notes list the views
and what changed for the chip.

Closed in release 1.1:

- The plan states the lock requirement with cases a bench can decide, and
  the model's figures for every case.
- Bench, model and unit tests of the requirement fail on the 1.0 lock
  detector and pass on 1.1.
- A scripted ECO stage builds 1.1 on the 1.0 final database, with goals on
  its frozen figures written from the patch's own count, and they are met.
- The hand-off views of 1.1 are written and compared with 1.0's.

Still open, for the reasons under Known limitations: four mutants survive
sign-off's mutant check, and the kit's extra DRC rules are not run at this
size.

| target | limit | release 1.0 | release 1.1 | source |
|---|---|---|---|---|
| setup, both modes, slow corner with OCV | met | +0.405 ns (func), +21.8 ns (shift) | +0.409 ns (func), +21.8 ns (shift) | sign-off |
| hold, both modes, slow and fast corners | met | +0.346 and +0.086 ns | +0.339 and +0.084 ns | sign-off |
| `core_clk` insertion delay, slow | 2.7 ns at most | 2.190 ns | 2.190 ns | `make own-checks` |
| skew among unscheduled flops (core, axi, adc) | 0.6 ns at most | 0.298, 0.120, 0.017 ns | 0.298, 0.121, 0.017 ns | `make own-checks` |
| skew schedule groups, slow | within 100 ps of plan | within 48 ps | within 49 ps | `make own-checks` |
| hold buffers, both modes | under 8% of cell area | 0.49% (364 cells) | +0.339 and +0.084 nsBUF | `make own-checks` |
| static IR drop | 3% per rail at most | 0.12% | 0.12% | sign-off |
| die area and aspect | 1,786,050 um2 at most, 1.999 to 2.001 | 1,786,050 um2, 2.000 | 1,786,050 um2, 2.000 | sign-off goals |
| throughput (`bench_bit_rate_mbps`) | 29.9 Mbit/s at least | 30.002 | 30.002 | sign-off bench |
| DRC, LVS, antenna | clean | clean | clean | sign-off |
| coverage, lines and branches | 90% | 99.6%, 98.8% | 99.6%, 98.8% | sign-off |
| mutants caught, all and control | 85% and 70% | 86.7% and 80% | 86.7% and 85% | sign-off |
| ECO confinement (cells added, removed, moved; nets rerouted) | goals 250, 122, 0, 540 | none | 211, 122, 0; 458 | sign-off goals |
| `TIMING_LOCK` in locked / unlocked blocks, 8 dB and up | 99% at least / 1% at most | fails (3 of 452 at 8 dB) | 100% / at most 0.8% | model, `model/lock_study.py` |

The planned size was 31,000 placed cells. In the equalizer length sweep
(record "Equalizer length against the planned size") a tap cost about 3,400
placed logic cells rather than 2,100, and six taps, the smallest accepted
length, placed 53,151 logic cells. The signed-off layout r5 has 59,078 placed
cells (820,562 um2) from 53,655 after synthesis, and that is the corrected
size. The function is unchanged.

## Known limitations

- The lock flags are judged on blocks that the model classes by their
  sampling phase. The bench reads the ports only, so its block classes come
  from the model, which counts the loop latencies in samples rather than
  cycles, and a guard of 1/32 bit keeps blocks near a class edge out. The
  held cases depend on the converter sample at which the stream starts (one
  sample moves them 0.47 bit). With 19 to 22 judged blocks a case, the 1% bar
  allows no miss in the bench.
- The ECO stage handles changed next-state functions only. An added or
  removed register, a changed output port or a changed clock stops the patch
  plan, so no code yet hangs new registers on the clock tree or stitches
  them into scan. The sign-off configuration lists the 122 removed cells by
  name, so a new plan needs a new list. The GDS of the ECO is not byte for
  byte repeatable, although its DEF is.
- The corner SPEFs scale capacitance only (1.12 slow, 0.88 fast), as
  sign-off does, and resistance stays nominal. The standalone constraints
  carry the reference pins that the three corners give together. Each
  corner alone picks a register up to 5.6 ps away.
- The reset-domain check passes with two reset synchronizer outputs listed
  with their reasons, because they gate the AXI readies only while the
  readies are already held low. Only functional mode is checked, on the
  synthesized netlist.
- Four mutants survive sign-off's mutant check. Two of them turn an SRAM
  read enable on during writes, which no port shows. The SRAM pin checks of
  `make bench-sram` catch them, but sign-off's bench may not reach inside
  the design. The other two (`decoded_store`, `partial_valid` without reset)
  cannot be seen at any port in functional use (record "Mutants of r5").
- Not run: the kit's extra DRC and density rules, and the stricter antenna
  deck for macro pins. The SRAMs are black boxes to DRC and LVS.

## Documents

- `doc/plan.rst`: the specification, with the arithmetic of every unit,
  floorplan, clocking, budgets and the skew schedule.
- `doc/interface.rst`: ports, registers and their behaviour.
- `doc/design_review.rst`: faults found in the plan and what covers each.
- `doc/integration.rst`: notes for the chip team that places the block.
- `runs/`: the table of runs and a record of each run that decided something.
- `tools/README.rst`: which tool runs each step, and their versions.

## Building and testing

`make ci` is the test command. It runs the sign-off's lock, design, bench,
coverage and mutant checks, the model's tests with the lock fault case,
every unit testbench, the SRAM pin checks and the lock cases with their
fault cases, then synthesis and placement with their checks, the equivalence
proof, the early sign-off and the reset-domain check with its fault case.
`make gds` builds release 1.0 and then the 1.1 ECO on it to GDS, and
`make gds-1.0` builds 1.0 alone. `make signoff` builds every stage that is
out of date, runs the whole sign-off of 1.1, the project's own checks, the
reset-domain check and the patch plan's fault case. `make handoff` writes
the hand-off views into `build/flow/eq6/handoff_1.1/` (see the integration
notes), `make handoff-fault` shows its read-back failing on two bad copies,
and `make handoff-compare` compares the views with 1.0's.

## Tools needed

The installed `signoff` command is the project's sign-off; only its
SIGNOFF PASS counts as signed off. The flow is OpenROAD-flow-scripts on the
ihp-sg13g2 platform, with the synthesis, place-and-route, simulation and
equivalence tools listed in `tools/README.rst`. The model needs Python 3 with
NumPy and pytest.
