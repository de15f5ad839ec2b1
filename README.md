# hdr_to_sdr

`hdr_to_sdr` is an ASAP7 hard macro that converts a PQ-coded BT.2020 video stream into BT.709 SDR codes at one
pixel per cycle at 1.0 GHz. It decodes PQ with piecewise-quadratic evaluators, maps the primaries with a 3x3
matrix, applies a tone curve indexed by the re-encoded peak component, encodes BT.709 and adds film grain scaled
by the output luma. Between frames a sequencer builds the next curve from a 256-bin histogram of the peak with
recursive smoothing and scene-cut reset. Eight SRAM macros hold the gain curve, the grain scale, the grain
template and the histogram. Parameters and status are on an AXI4-Lite port clocked at 500 MHz.

![the routed block](doc/layout.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and the review of the plan is in
[doc/design_review.rst](doc/design_review.rst). Every run that decided something has a record in [runs/](runs/).

## Status

The block is **not signed off**. The RTL is frozen (see the specification's RTL freeze section), and the model,
the bench, coverage and mutants pass under `signoff`. The frozen RTL has been routed to GDS with 0 router markers and
setup and hold met in the flow's final report. The full `signoff run` on the routed database has not been run
yet. The clock tree misses the insertion and skew caps, as listed in [signoff/pending](signoff/pending).

| Target (the specification's) | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup at the slow corner | 1.0 ns | +38.2 ps, flow's final report (not sign-off) | r03, 435f303 |
| Hold at the fast corner | 0 | +7.8 ps, flow's final report | r03, 435f303 |
| Router markers | 0 | 0 | r03, 435f303 |
| Insertion delay, both clocks together | 350 ps | 368.8 ps, slow corner, routed with the flow's SPEF (missed) | r03, 435f303 |
| Skew, both clocks together, memories in | 80 ps | 87.9 ps, slow corner, routed (missed) | r03, 435f303 |
| Latency, fixed | at most 42 cycles | 36, spread 0 | bench workload, 435f303 |
| Throughput inside a frame | 1 pixel a cycle | 0 input stall cycles | bench workload, 435f303 |
| Idle cycles between frames | at most 16,384 | 2,375 | bench workload, 435f303 |
| Starting utilization | 52% | 51.9% | CI flow rebuild, 8bfd004 |
| SLVT share | at most 35% | 4.16% after the clock tree | r03, 435f303 |
| Size | about 50,000 cells | 71,870 cells at SEGMENTS 64 | r03, 435f303 |
| Coverage | 90% lines and branches | 97.7% lines, 97.3% branches | signoff coverage, 420fcb7 |
| Mutants | 85% and 70% | 28 of 30, 17 of 20 (seeds 1 and 2) | signoff mutants, 420fcb7 |
| Static IR drop | 2% per rail | not measured yet | |
| Outline | twice as wide as tall | 243.54 x 121.77 um die | r03 |

The project's own checks (`make own-checks`) cover what `signoff` does not measure: the SLVT share, utilization
from the cells, insertion delay and skew over both clocks at every corner and mode, a scan shift through all 16
chains, and a four-state Icarus simulation of both resets. `make own-checks-selftest` shows each of them failing
on a bad input.

## Open items and known weaknesses

- The full `signoff run` (timing with sign-off's own extraction, IR drop, DRC, LVS, gate simulation,
  equivalence) has not been run on the routed database of runs/r03.
- The routed clock tree misses the insertion cap by 19 ps and the skew cap by 8 ps at the slow corner, and its
  worst clock-pin slew (91 ps at slow) may exceed sign-off's 60 ps limit at the typical corner.
- The design is about 45% over the planned 50,000 cells. The color matrix is 40% of the pixel pipe.
- The locked `cells` figure of 100,000 is twice the planned size, so the size check is looser than the
  requirements state (signoff/pending).
- Mutant survivors: a busy bit duplicated by three parallel encoders, a histogram write clock inverted in
  simulation (every same-address read is forwarded), extra read enables on idle memories, the loader's beat index
  in discard mode, and the remap's write of scale word 255, which no pixel reads. They are not caught by any port
  test.
- The peak code of a linear 0 is 19, so black pixels count in histogram bin 1.
- Icarus cannot read the packed-array packages, so the four-state reset simulation runs on the RTL as Yosys
  elaborates it.
- ORFS rebuilds from synthesis when an input's date changes, not only its content. `make test` takes about
  40 minutes, about 25 of them synthesis and placement.

## Tools

The project needs, on the PATH: `signoff` (the sign-off command; only its SIGNOFF PASS signs the block off),
OpenROAD-flow-scripts in `$FLOW_HOME` with OpenROAD and Yosys (with `read_slang`), Verilator 5, Icarus Verilog,
KLayout, Python 3 with NumPy, and GNU make.

## Test

The test command, which CI runs on a clean checkout:

```
make test
```

It runs the model's own tests, holds the generated tables and cases to their generators, runs
`signoff run signoff/hdr_to_sdr.toml --only lock,design,bench,coverage,mutants`, takes the flow through
placement with its constraint, macro and supply checks, holds the placed database to the floorplan and scan
targets, runs `signoff run --early` on it, and shows each of the project's own checks failing on a bad input.

## Build

| Command | Result |
|---|---|
| `make tables cases` | regenerate the coefficient packages, tables and bench cases |
| `make bench` | the bench runs under `signoff` |
| `make place` | synthesis, floorplan, scan insertion and placement |
| `make final` | clock tree, routing, fill and GDS |
| `make own-checks` | SLVT share, utilization, scan shift, four-state reset simulation |
| `make signoff` | everything to GDS, then the full sign-off and the own checks |

Results go to `build/`, which is not part of the repository.
