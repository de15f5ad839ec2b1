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

The block is **not signed off**. The RTL is frozen (see the specification's RTL freeze section).

The last clean rebuild, r09, ran `make signoff` in a fresh clone with an empty build folder
([runs/r09_clean_signoff.rst](runs/r09_clean_signoff.rst)). It reached a routed database at 0 router markers.
Its final stage, which extracts the routed block and repairs hold to 5 ps, found five endpoints under that
margin (worst -1.1 ps at the fast corner on the flow's extraction), but the detailed routing of their ten nets
had not converged when the session ended (303 markers after the first pass over the die). To read the rest of
the database, the final stage was run once more with the repair turned off on make's command line
(`ROUTE_HOLD_MARGIN=-1000`), which no committed file gives, and `signoff run` was run on that database. Its
verdict was SIGNOFF FAIL on `record` alone (cell area 10,899 um2 against r07's recorded 11,477 um2), with the
other 28 groups passing. Its figures are below and are not recorded in [runs/signoff.csv](runs/signoff.csv),
which still holds r07's, because no committed file builds that database. The
own clock script fails at the typical corner on the two-port histogram memories' clock pins (71.3 ps against
the 54 ps target), which stands in [signoff/pending](signoff/pending). The kit-update ECO level
(`hdr_to_sdr_eco`) has its stage, configuration and checks, but no completed run.

| Target (the specification's) | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup | 1.0 ns | +19.3 ps at SS (sign-off) | r09 without routed repair, cfd7c5f |
| Hold | 0 | +1.0 ps at FF (sign-off); -1.1 ps on the flow's extraction, under the 5 ps repair margin | r09 without routed repair, cfd7c5f |
| Router markers, DRC | 0, no class beyond a stock block's | 0, sign-off drc passed | r09, cfd7c5f |
| LVS | clean | sign-off lvs passed | r09, cfd7c5f |
| Insertion delay, both clocks together | 350 ps | 316.1 ps at the slow corner, routed, flow's SPEF | r09, cfd7c5f |
| Skew, both clocks together, memories in | 80 ps | 66.2 ps slow, 49.1 ps typical, 42.4 ps fast | r09, cfd7c5f |
| Clock-pin slew | 60 ps at TT (54 ps the specification's own target) | registers 47.4 ps; memory pins 71.3 ps (own target missed) | r09, cfd7c5f |
| Static IR drop | 2% per rail | VDD 1.18% at `u_hist_bank[0]`, VSS 1.53% at the histogram memory's clock buffer | r09, cfd7c5f |
| Latency, fixed | at most 42 cycles | 36, spread 0 | bench workload, 435f303 |
| Throughput inside a frame | 1 pixel a cycle | 0 input stall cycles | bench workload, 435f303 |
| Idle cycles between frames | at most 16,384 | 2,375 | bench workload, 435f303 |
| Starting utilization | 52% | 51.42% from the cells, placed | r09, cfd7c5f |
| SLVT share | at most 35% | 1.54% | r09, cfd7c5f |
| Size | estimate, about 50,000 cells planned, 72,600 after trial synthesis | 72,577 cells synthesized | r09, cfd7c5f |
| Power | | 76.3 mW (sign-off's estimate, macros as the limits state) | r09, cfd7c5f |
| Coverage | 90% lines and branches | 97.7% lines, 97.3% branches | signoff coverage, 420fcb7 |
| Mutants | 85% and 70% | 29 of 30, 19 of 20 | signoff mutants, ee3798e |
| Outline | twice as wide as tall, die at most 29,660 um2 | 243.54 x 121.77 um die (29,656 um2), core 241.38 x 119.61 um (28,871 um2) | r09 |

The project's own checks (`make own-checks`) cover what `signoff` does not measure: the SLVT share, utilization
from the cells, insertion delay and skew over both clocks at every corner and mode, a scan shift through all 16
chains, and a four-state Icarus simulation of both resets. `make own-checks-selftest` shows each of them failing
on a bad input.

## Open items and known weaknesses

- The routed hold repair's detailed routing visits the whole die and did not converge within r09's session
  (303 markers after its first pass on ten nets). It has not yet produced a database.
- The histogram memories' clock pins reach 71.3 ps of slew at the typical corner behind their `BUFx4f`
  (signoff/pending). A stronger buffer is the fix and has not been run.
- The requirements give the cell count as an estimate that follows trial synthesis. Trial synthesis (r01) gave
  72,585 cells at `SEGMENTS` 64, the fewest of the allowed 16, 32 and 64, because a shorter fraction narrows the
  evaluators' multipliers by more than the wider tables cost. The planned size is therefore the measured 72,600
  cells, and the locked `cells` figure of 100,000 is only the ceiling of the size check.
- Hold repair in r07 took 15,677 buffers. Hold does not depend on the period, so the shift paths' timing at the
  functional period was not the cause. The causes were scan hops between leaves (chains are stitched before
  the tree exists) and the 25 ps margin, under which most hops inside a leaf fell. The chains are now ordered
  by leaf arrival after the tree and the margin is 18 ps, from the measured gap between the flow's estimate and
  sign-off (runs/r08_closure.rst). The memories' 50 ps of address and data hold keeps their buffers whatever
  the margin.
- The clock buffers of the two-port histogram memories arrive up to 34 ps after the registers on the placement
  estimate, since a `BUFx4f` drives two clock pins of 25 fF each. Balancing then delays early sinks towards
  them (196 delay buffers in r09, against 1 in r07).
- The tree step's log line for each memory buffer prints an object handle instead of the buffer's name.
- A new session's detailed routing routes every net that still has global routing guides, which is why the
  earlier hold ECO rerouted the whole block. The routed hold repair and the kit-update ECO keep the guides of
  the touched nets only. The router's first pass still visits the whole die, at about 27 GB.
- `cfg_clk` registers arrive up to 4.6 ps before the earliest `clk` register at the slow corner (r07), against
  the specification's aim that every `cfg_clk` sink lies inside the `clk` range.
- Two mutants survive and are equivalent at the ports: the histogram write clock inverted (every same-address
  read is forwarded, or reads the unwritten half of the word), and the loader's beat count in discard mode,
  which is set again on every entry into loading.
- The peak code of a linear 0 is 19, so black pixels count in histogram bin 1.
- Icarus cannot read the packed-array packages, so the four-state reset simulation runs on the RTL as Yosys
  elaborates it.
- The flow's stage stamps follow the files and settings that each stage reads, but not the tool versions
  (only the `$FLOW_HOME` path) nor variables given on make's command line other than the settings of
  `flow/config.mk`.

## Tools

The project needs, on the PATH: `signoff` (the sign-off command; only its SIGNOFF PASS signs the block off),
OpenROAD-flow-scripts in `$FLOW_HOME` with OpenROAD and Yosys (with `read_slang`), Verilator 5, Icarus Verilog,
KLayout, Python 3 with NumPy, and GNU make.

## Test

The test command, which CI runs on a clean checkout:

```
make -j 6 --output-sync=target test NUM_CORES=8 SIGNOFF_JOBS=6
```

It runs the model's own tests, holds the generated tables and cases to their generators, and runs
`signoff run signoff/hdr_to_sdr.toml --only lock,design,bench,coverage,mutants` beside the flow. The flow is
taken through placement with its constraint, macro and supply checks, the placed database is held to the
floorplan and scan targets, and `signoff run --early` is run on it. The clock tree step follows, because the
self-test, which shows each of the project's own checks failing on a bad input, needs a database with a tree.
The flow takes 8 threads and each sign-off run 6. `make test` without `-j` runs the same steps one after
another.

## Build

| Command | Result |
|---|---|
| `make tables cases` | regenerate the coefficient packages, tables and bench cases |
| `make bench` | the bench runs under `signoff` |
| `make place` | synthesis, floorplan, scan insertion and placement |
| `make final` | clock tree, routing, fill and GDS |
| `make layout-image` | the routed picture, `doc/layout.png`, from the final DEF |
| `make own-checks` | SLVT share, utilization, scan shift, four-state reset simulation |
| `make signoff` | everything to GDS, then the full sign-off and the own checks |
| `make flow-status` | which flow stages would run, and which of their inputs changed |
| `make handoff` | the views of each level (GDS, LEF, Liberty per corner, netlist, SPEF, SDC, reports) into `build/handoff/LEVEL` |
| `make headroom` | the frozen database timed with the kit update's scaled extraction and layer RC |

Results go to `build/`, which is not part of the repository. Each flow stage keeps a stamp under
`build/hdr_to_sdr/stamps` with the content of every file and setting that it reads (RTL, constraints, the
settings of `flow/config.mk` and the hook scripts that they name, the floorplan and the cell lists). A stage
runs again when that content changes and then removes the results of the stages after it. A new date alone
reruns nothing.
