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

**Release 1.1.1** is commit `a69974e`, and it is signed off. Its layout is
release 1.1's, with the same final DEF byte for byte (sha256 `6fb0a950`, on
1.0's `adc268ed`). Release 1.1 changed only the timing lock flag, which now holds
in locked blocks and clears in unlocked ones at every Eb/N0 from 8 dB up
(plan, `lock_detect`), as a functional ECO on the 1.0 routed database.
Release 1.1.1 keeps that ECO apart from the frozen design. The tree holds the
1.0 sources and build, as released at `a252722`, and the lock detector
change is a patch in `eco/` that make applies to a copy. Release 1.0 and
the ECO each have their own sign-off configuration with the same locked
limits, and the ECO's has a `[frozen]` table and its own goals. From a clean
checkout of `a69974e` with an empty `build/`, `make signoff` rebuilt both
layouts and gave SIGNOFF PASS on both configurations (30 checks passed for
1.0, 31 for the ECO), and every check of the project's own passed.
`make handoff` then wrote the views and read them back, and
`signoff run --release` on the ECO's configuration also gave SIGNOFF PASS.
The figures below come from that run, recorded in "Release 1.1.1"
(`runs/release_1.1.1.rst`), and equal those of release 1.1.

| release | commit | what changed | how to build it |
|---|---|---|---|
| 1.0 | `a252722` (tag `v1.0`) | first signed-off release, the six-tap layout r5 | `make gds-1.0` and `signoff run signoff/soqpsk_demod.toml` on main, or `make signoff` at `a252722` |
| 1.1 | `f41f015` (tag `v1.1`) | timing lock flag from the eye opening and the mean signed Gardner error, as an ECO of the lock detector on 1.0's routed database | `make signoff` at `f41f015` |
| 1.1.1 | `a69974e` | same layout as 1.1; the ECO kept as a patch (`eco/lock_detect.patch`) with its own sign-off configuration (`signoff/soqpsk_demod_lock.toml`); antenna figures of the abstract checked against the final database | `make signoff` on main: builds 1.0 from the tree, applies the patch to a copy, builds the ECO on 1.0's database and signs off both |

A fresh checkout lists no tags, so this table stands in for them.

`make handoff` writes the views of the ECO's final database into
`build/flow/eq6/handoff_1.1/`: GDS, abstract LEF, netlist, the standalone
SDC of each mode, a SPEF for each corner, Liberty models for each corner and
mode, the clock schedule with its achieved latencies and the hold-buffer
table. `make handoff-compare` writes 1.0's beside them and compares the two.
The integration notes list the views and what changed for the chip.

Closed in release 1.1.1:

- The ECO as the specification arranges it: 1.0's RTL, bench runs,
  configuration and build scripts as released, the change as a patch, and
  the ECO's own configuration, whose `except` list is generated from the
  patch plan and checked against it.
- The abstract's antenna figures, which the layout tool's abstract writer
  already puts on every signal pin, recomputed from the final database by
  `make handoff` (all 163 signal pins agree).
- The lock study on held-out seeds (plan, Constants): every row meets its
  bar, with the lowest locked timing margin 228 and the highest unlocked
  192 against the threshold of 200.
- The kit's decks that sign-off leaves out, run once on the 1.1 GDS
  (record "Kit decks on the release 1.1 GDS"). The extra rules found no
  marker, and the stricter antenna deck none (highest ratio 199.96 of
  200). The density rules, on a copy filled by the kit's filler on Metal1 to
  TopMetal1, gave 39 markers: Metal1 to Metal5 end at 18 to 31% and Activ
  at 32%, under the 35% minimum, and TopMetal2 is left to the chip.

Still open, for the reasons under Known limitations: four mutants survive
sign-off's general mutant draw, and the block does not meet the kit's
density rules with the kit's own fill.

| target | limit | release 1.0 | release 1.1 and 1.1.1 | source |
|---|---|---|---|---|
| setup, both modes, slow corner with OCV | met | +0.405 ns (func), +21.8 ns (shift) | +0.409 ns (func), +21.8 ns (shift) | sign-off |
| hold, both modes, slow and fast corners | met | +0.346 and +0.086 ns | +0.339 and +0.084 ns | sign-off |
| `core_clk` insertion delay, slow | 2.7 ns at most | 2.190 ns | 2.190 ns | `make own-checks` |
| skew among unscheduled flops (core, axi, adc) | 0.6 ns at most | 0.298, 0.120, 0.017 ns | 0.298, 0.121, 0.017 ns | `make own-checks` |
| skew schedule groups, slow | within 100 ps of plan | within 48 ps | within 49 ps | `make own-checks` |
| hold buffers, both modes | under 8% of cell area | 0.49% (364 cells) | 0.49% (364 cells) | `make own-checks` |
| static IR drop | 3% per rail at most | 0.12% | 0.12% | sign-off |
| die area and aspect | 1,786,050 um2 at most, 1.999 to 2.001 | 1,786,050 um2, 2.000 | 1,786,050 um2, 2.000 | sign-off goals |
| throughput (`bench_bit_rate_mbps`) | 29.9 Mbit/s at least | 30.002 | 30.002 | sign-off bench |
| DRC, LVS, antenna | clean | clean | clean | sign-off |
| coverage, lines and branches | 90% | 99.6%, 98.8% | 99.6%, 98.8% | sign-off |
| mutants caught, all and control | 85% and 70% | 86.7% and 80% | 86.7% and 85% | sign-off |
| ECO confinement (cells added, removed, moved; nets rerouted) | goals 250, 122, 0, 540 | none | 211, 122, 0; 458 | sign-off goals |
| `TIMING_LOCK` in locked / unlocked blocks, 8 dB and up | 99% at least / 1% at most | fails (3 of 452 at 8 dB) | 100% / at most 0.8% | model, `model/lock_study.py` |
| the same on held-out seeds | 99% at least / 1% at most | fails (3 of 452 at 8 dB) | 100% / 0% | model, `lock_study.py --seed-base 7000` |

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
  them into scan. The ECO configuration's list of the 122 removed cells is
  generated from the patch plan and checked against it, so a new plan
  needs `make lock-except-update`. The GDS of the ECO is not byte for byte
  repeatable, although its DEF is.
- The corner SPEFs scale capacitance only (1.12 slow, 0.88 fast), as
  sign-off does, and resistance stays nominal. The standalone constraints
  carry the reference pins that the three corners give together. Each
  corner alone picks a register up to 5.6 ps away.
- The reset-domain check passes with two reset synchronizer outputs listed
  with their reasons, because they gate the AXI readies only while the
  readies are already held low. Only functional mode is checked, on the
  synthesized netlist.
- Four of the 30 mutants of sign-off's general draw survive, and three of
  the 20 in control logic (the bars allow four and six). Two of the four turn an SRAM
  read enable on during writes, which no port shows. The SRAM pin checks of
  `make bench-sram` catch them, but sign-off's bench may not reach inside
  the design. The other two (`decoded_store`, `partial_valid` without reset)
  cannot be seen at any port in functional use (record "Mutants of r5").
- Filled by the kit's filler at its default spacing, Metal1 to Metal5
  reach only 18 to 31% density and Activ (not filled) 32%, under the kit's
  minimum of 35%. Denser metal fill is listed for a later metal-only ECO,
  but squares at the filler's minimum width and space are not shown to
  reach 35% on Metal2 to Metal5, and Activ needs front-end fill. The filler
  also puts squares over the SRAMs. The chip's fill must answer for this.
- The highest antenna ratio of the stricter deck is 199.96 of 200, inside
  the block and without the chip's wires. Four converter inputs already
  use 147 to 186 of the ratio on TopMetal1 (integration notes, Antennas).
- The SRAMs are black boxes to DRC and LVS.

## Documents

- `doc/plan.rst`: the specification, with the arithmetic of every unit,
  floorplan, clocking, budgets and the skew schedule.
- `doc/interface.rst`: ports, registers and their behaviour.
- `doc/design_review.rst`: faults found in the plan and what covers each.
- `doc/integration.rst`: notes for the chip team that places the block.
- `runs/`: the table of runs and a record of each run that decided something.
- `tools/README.rst`: which tool runs each step, and their versions.

## Building and testing

`make ci` is the test command. It applies the lock detector patch to a
copy of the tree, runs the sign-off's lock, design, bench, coverage and
mutant checks on the ECO's configuration, the model's tests with the lock
fault case, every unit testbench, the SRAM pin checks and the lock cases
with their fault cases (all on the patched copy), the patch's own fault
case, then synthesis and placement of 1.0 with their checks, the
equivalence proof, the early sign-off and the reset-domain check with its
fault case.

The tree holds release 1.0's sources, and `eco/lock_detect.patch` the 1.1
change (`eco/README.rst`). `make gds-1.0` builds 1.0 to GDS, and `make gds`
builds 1.0, applies the patch to `build/eco/lock`, synthesizes the copy and
builds the ECO on 1.0's final database. `make signoff` builds every stage
that is out of date, runs the whole sign-off of both configurations
(`signoff/soqpsk_demod.toml` for 1.0, `signoff/soqpsk_demod_lock.toml` for
the ECO), the project's own checks on the ECO, the reset-domain check and
the fault cases of the patch plan, its except list and the patch itself.
`make handoff` writes the hand-off views into
`build/flow/eq6/handoff_1.1/` and checks the abstract's antenna figures
(see the integration notes), `make handoff-fault` and
`make antenna-figures-fault` show those checks failing on bad copies, and
`make handoff-compare` compares the views with 1.0's.

## Tools needed

The installed `signoff` command is the project's sign-off; only its
SIGNOFF PASS counts as signed off. The flow is OpenROAD-flow-scripts on the
ihp-sg13g2 platform, with the synthesis, place-and-route, simulation and
equivalence tools listed in `tools/README.rst`. The model needs Python 3 with
NumPy and pytest, and GNU `patch` applies the ECO patch.
