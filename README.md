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

**Release 1.0** is commit `a252722`, tagged `v1.0`, and it is signed off.
From a clean checkout of that commit with an empty `build/`, `make signoff`
built every stage from synthesis to GDS (the routed six-tap layout r5, RTL
frozen at `bb89e1c`), gave SIGNOFF PASS (30 checks passed) and passed every
check of the project's own. `make handoff` then wrote the views and read them
back, and `signoff run --release` at the same commit also gave SIGNOFF PASS.
The figures below come from that `make signoff` run, recorded in the run
record "Release 1.0" (`runs/release_1.0.rst`) and in `runs/signoff.csv`.
They equal those of the r5 sign-off at `e25728f`.

`make handoff` writes the views into `build/flow/eq6/handoff/`: GDS,
abstract LEF, netlist, the standalone SDC of each mode, a SPEF for each
corner, Liberty models for each corner and mode, the clock schedule with its
achieved latencies and the hold-buffer table. The integration notes list
them with what each leaves out.

Closed since the r5 sign-off:

- The limits hold the outline goals (die area and aspect), and they pass.
- A reset-domain check on the synthesized netlist runs in CI and in
  `make signoff`.
- The plan states when each SRAM bank is enabled, and `make bench-sram`
  checks it at the macro pins.
- The interface states what every output shows from the first clock edge of
  each reset, and the bench checks it.
- The hand-off views stand alone, with SPEF and Liberty for each corner and
  Liberty for both modes.

Still open, for the reasons under Known limitations: four mutants survive
sign-off's mutant check, and the kit's extra DRC rules are not run at this
size.

| target | limit | measured (release 1.0) | source |
|---|---|---|---|
| setup, both modes, slow corner with OCV | met | +0.405 ns (func), +21.8 ns (shift) | sign-off |
| hold, both modes, slow and fast corners | met | +0.346 and +0.086 ns in both modes | sign-off |
| `core_clk` insertion delay, slow | 2.7 ns at most | 2.190 ns | `make own-checks` |
| skew among unscheduled flops (core, axi, adc) | 0.6 ns at most | 0.298, 0.120, 0.017 ns | `make own-checks` |
| skew schedule groups, slow | within 100 ps of plan | within 48 ps | `make own-checks` |
| hold buffers, both modes | under 8% of cell area | 0.49% (364 cells) | `make own-checks` |
| static IR drop | 3% per rail at most | 0.12% | sign-off |
| die area and aspect | 1,786,050 um2 at most, 1.999 to 2.001 | 1,786,050 um2, 2.000 | sign-off goals |
| throughput (`bench_bit_rate_mbps`) | 29.9 Mbit/s at least | 30.002 | sign-off bench |
| DRC, LVS, antenna | clean | clean | sign-off |
| coverage, lines and branches | 90% | 99.6%, 98.8% | sign-off |
| mutants caught, all and control | 85% and 70% | 86.7% and 80% | sign-off |

The planned size was 31,000 placed cells. In the equalizer length sweep
(record "Equalizer length against the planned size") a tap cost about 3,400
placed logic cells rather than 2,100, and six taps, the smallest accepted
length, placed 53,151 logic cells. The signed-off layout r5 has 59,078 placed
cells (820,562 um2) from 53,655 after synthesis, and that is the corrected
size. The function is unchanged.

## Known limitations

- `TIMING_LOCK` cannot separate locked from unlocked below about 12 dB
  Eb/N0, because its Gardner-magnitude statistic overlaps there (see the
  Constants section of the plan). The threshold is set for lock at 14 dB.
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
coverage and mutant checks, the model's tests, every unit testbench, the SRAM
pin checks with their fault case, then synthesis and placement with their
checks, the equivalence proof, the early sign-off and the reset-domain check
with its fault case. `make eco` builds the layout to GDS. `make signoff`
builds every stage that is out of date, runs the whole sign-off, the
project's own checks and the reset-domain check. `make handoff` writes the
hand-off views into `build/flow/eq6/handoff/` (see the integration notes),
and `make handoff-fault` shows its read-back failing on two bad copies.

## Tools needed

The installed `signoff` command is the project's sign-off; only its
SIGNOFF PASS counts as signed off. The flow is OpenROAD-flow-scripts on the
ihp-sg13g2 platform, with the synthesis, place-and-route, simulation and
equivalence tools listed in `tools/README.rst`. The model needs Python 3 with
NumPy and pytest.
