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

The design is **signed off**. `make signoff` at commit `e25728f` gave
SIGNOFF PASS on the routed six-tap layout (run r5, layout from commit
`5b7da2a`, RTL frozen at `bb89e1c`), and every check of the project's own
passed on the same layout. The run is recorded in `runs/signoff_final.rst`,
its figures in `runs/signoff.csv`. A `signoff run --release` at commit
`e314a0a` also passed. Not run: the kit's extra DRC and density rules, and
the stricter antenna deck for macro pins.

| target | limit | measured (r5) | source |
|---|---|---|---|
| setup, both modes, slow corner with OCV | met | +0.405 ns (func), +21.8 ns (shift) | sign-off |
| hold, both modes, slow and fast corners | met | +0.346 and +0.086 ns in both modes | sign-off |
| `core_clk` insertion delay, slow | 2.7 ns at most | 2.190 ns | `make own-checks` |
| skew among unscheduled flops (core, axi, adc) | 0.6 ns at most | 0.298, 0.120, 0.017 ns | `make own-checks` |
| skew schedule groups, slow | within 100 ps of plan | within 48 ps | `make own-checks` |
| hold buffers, both modes | under 8% of cell area | 0.49% (364 cells) | `make own-checks` |
| static IR drop | 3% per rail at most | 0.12% | sign-off |
| throughput (`bench_bit_rate_mbps`) | 29.9 Mbit/s at least | 30.002 | sign-off bench |
| DRC, LVS, antenna | clean | clean | sign-off |
| coverage, lines and branches | 90% | 99.6%, 98.8% | sign-off |
| mutants caught, all and control | 85% and 70% | 86.7% and 80% | sign-off |

The planned size was 31,000 placed cells. A tap costs about 3,400 placed
cells rather than 2,100, so even six taps, the smallest accepted length,
places 53,151 logic cells (59,078 cells in all after routing, run r5). The planned size is
corrected to that figure in `runs/eq_taps_sweep.rst`, and the function is
unchanged.

## Known limitations

- `TIMING_LOCK` cannot separate locked from unlocked below about 12 dB
  Eb/N0, because its Gardner-magnitude statistic overlaps there (see the
  Constants section of the plan). The threshold is set for lock at 14 dB.
- The hand-off Liberty views cover the functional mode only, and the
  flow's extraction rules have one RC model, so the three hand-off SPEFs
  differ only by rounding. Sign-off extracts its own corners.
- The rule that registers feeding another clock domain or a port are
  cleared through their data input was applied by reading the RTL. No
  structural check searches for a register that breaks it.
- Four mutants survive that change nothing at the ports (two registers that
  clear one clock into any reset, and SRAM read enables during writes).

## Documents

- `doc/plan.rst`: the specification, with the arithmetic of every unit,
  floorplan, clocking, budgets and the skew schedule.
- `doc/interface.rst`: ports, registers and their behaviour.
- `doc/design_review.rst`: faults found in the plan and what covers each.
- `doc/integration.rst`: notes for the chip team that places the block.
- `runs/`: the table of runs and a record of each run that decided something.
- `tools/README.rst`: which tool runs each step, and their versions.

## Building and testing

`make ci` is the test command. It runs the sign-off's lock, design and bench
checks, the model's tests, every unit testbench, then synthesis and placement
with their checks, the equivalence proof and the early sign-off. `make eco`
builds the layout to GDS, `make handoff` writes the hand-off views (GDS,
LEF, Liberty, netlist, SPEF, SDC, skew schedule and hold-buffer report), and
`make signoff` rebuilds everything from a clean
checkout and runs the whole sign-off and the project's own checks.

## Tools needed

The installed `signoff` command is the project's sign-off; only its
SIGNOFF PASS counts as signed off. The flow is OpenROAD-flow-scripts on the
ihp-sg13g2 platform, with the synthesis, place-and-route, simulation and
equivalence tools listed in `tools/README.rst`. The model needs Python 3 with
NumPy and pytest.
