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

The frozen level `hdr_to_sdr` is **signed off**: `signoff run signoff/hdr_to_sdr.toml` gave SIGNOFF PASS on run
r11 (28 groups passed, none open), and every own check passed on the same database. Its figures are recorded in
[runs/signoff.csv](runs/signoff.csv) and [runs/r11_final_stage.rst](runs/r11_final_stage.rst). The RTL is frozen
(see the specification's RTL freeze section).

r11 is not a single `make signoff` from an empty build folder. Its clone was made empty at 6b656dd, and
`make signoff SIGNOFF_FLAGS=--record` built synthesis to detailed routing there (run r10,
[runs/r10_clean_signoff.rst](runs/r10_clean_signoff.rst)). r10 failed sign-off on one scan input's slew, so the
final stage's script was changed (3f03c9f), the clone was fast-forwarded to it, and the same command ran the
final stage again, because its stamp alone had changed. Every result came from committed files, and no database
was patched by hand. A confirmation run in a fresh clone at the present commit has not been made.

The kit-update ECO level `hdr_to_sdr_eco` is not signed off, and release 1.0 has not been made. On r11's
database the ECO found setup +5.0 ps at the slow corner on the updated kit's extraction, one banned cell (the
SLVT scan flop that the final stage put in, see below) and seven slew misses on its net, so it repaired. It
then stopped on its own check of the clock tree's masters, which compared them with those from before the
replacement. The check is corrected, and the ECO, which will route the whole block again, has not been run
since.

| Target (the specification's) | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup | 1.0 ns | +19.2 ps at SS, +149.9 at TT, +205.0 at FF (sign-off, func) | r11, 3f03c9f |
| Hold | 0 | +20.6 ps at SS, +16.6 at TT, +3.7 at FF (sign-off, func and shift) | r11, 3f03c9f |
| Router markers, DRC | 0, no class beyond a stock block's | 0, sign-off drc passed | r11, 3f03c9f |
| LVS | clean | sign-off lvs passed | r11, 3f03c9f |
| Insertion delay, both clocks together | 350 ps | 286.1 ps at the slow corner (own script, routed) | r11, 3f03c9f |
| Skew, both clocks together, memories in | 80 ps | 54.7 ps slow, 52.2 ps typical, 51.8 ps fast | r11, 3f03c9f |
| Clock-pin slew | 60 ps at TT (54 ps the specification's own target) | 37.2 ps at TT over every sink, memories in (42.2 slow, 36.9 fast) | r11, 3f03c9f |
| Static IR drop | 2% per rail | VDD 1.18% at `u_hist_bank[0]`, VSS 1.60% at that memory's clock buffer | r11, 3f03c9f |
| Latency, fixed | at most 42 cycles | 36, spread 0 | bench workload, 435f303 |
| Throughput inside a frame | 1 pixel a cycle | 0 input stall cycles | bench workload, 435f303 |
| Idle cycles between frames | at most 16,384 | 2,375 | bench workload, 435f303 |
| Starting utilization | 52% | 51.42% from the cells, placed | r10, 6b656dd |
| SLVT share | at most 35% | 1.29% (1,013 of 78,457 cells) | r11, 3f03c9f |
| Size | estimate, about 50,000 cells planned, 72,600 after trial synthesis | 72,577 cells synthesized | r10, 6b656dd |
| Power | | 75.9 mW (sign-off's estimate, macros as the limits state) | r11, 3f03c9f |
| Coverage | 90% lines and branches | 97.7% lines, 97.3% branches | signoff coverage, 420fcb7 |
| Mutants | 85% and 70% | 29 of 30, 19 of 20 | signoff mutants, ee3798e |
| Outline | twice as wide as tall, die at most 29,660 um2 | 243.54 x 121.77 um die (29,656 um2), core 241.38 x 119.61 um (28,871 um2) | r11 |

The project's own checks (`make own-checks`) cover what `signoff` does not measure: the SLVT share, utilization
from the cells, insertion delay and skew over both clocks at every corner and mode, a scan shift through all 16
chains, and a four-state Icarus simulation of both resets. `make own-checks-selftest` shows each of them failing
on a bad input.

## Open items and known weaknesses

- The ECO level is not signed off and no release has been made (see Status).
- The final stage mends a slew or capacitance miss on the routed block by swapping the driver to its SLVT
  flavor, which keeps footprint and pins. In r11 that made one scan flop SLVT, which the flow otherwise bars
  and the kit update bans, so the ECO must undo it and buffer the net (an 80 um scan hop). The chains are
  ordered by leaf arrival after the tree, with no limit on a hop's length, and the flow repairs slew with no
  margin; either change would remove the cause, and needs placement to run again.
- Hold at the fast corner is +3.7 ps at sign-off, on paths from `u_template_loader.bank_write_data[58]` into
  the template memories, under the 5 ps that the final stage aims for to cover flat timing at the top. The
  final stage repaired hold once and routed the block again, and it reports hold after that routing without
  repairing a second time, because each repair costs a detailed routing of the whole block (70 minutes).
- A repair on the routed block, in the final stage or the ECO, routes every net again from its guides. The
  router's first pass over only the touched nets left hundreds of markers in the untouched wiring (303 in r09,
  773 in r07e) that later passes did not clear, and the cause was not found.
- The requirements give the cell count as an estimate that follows trial synthesis. Trial synthesis (r01) gave
  72,585 cells at `SEGMENTS` 64, the fewest of the allowed 16, 32 and 64, because a shorter fraction narrows the
  evaluators' multipliers by more than the wider tables cost. The planned size is therefore the measured 72,600
  cells, and the locked `cells` figure of 100,000 is only the ceiling of the size check.
- Hold repair in r07 took 15,677 buffers. Hold does not depend on the period, so the shift paths' timing at the
  functional period was not the cause. The causes were scan hops between leaves (chains are stitched before
  the tree exists) and the 25 ps margin, under which most hops inside a leaf fell. The chains are now ordered
  by leaf arrival after the tree and the margin is 18 ps, from the measured gap between the flow's estimate and
  sign-off (runs/r08_closure.rst), and r10 took 7,354 (6,986 after the tree, 367 after global routing and one
  on the routed block). The memories' 50 ps of address and data hold keeps their buffers whatever the margin.
- `cfg_clk` registers arrive up to 3.6 ps before the earliest `clk` register at the typical corner (2.8 ps
  slow, 3.3 ps fast, r11), against the specification's aim that every `cfg_clk` sink lies inside the `clk`
  range.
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
| `make signoff` | everything to GDS, sign-off and the own checks on the frozen level, then the ECO, its sign-off and its own checks (`SIGNOFF_FLAGS=--record` records both levels' figures) |
| `make eco` | the kit-update ECO on the frozen database, into `build/hdr_to_sdr_eco` |
| `make flow-status` | which flow stages would run, and which of their inputs changed |
| `make handoff` | the views of each level (GDS, LEF, Liberty per corner, netlist, SPEF, SDC, reports) into `build/handoff/LEVEL` |
| `make headroom` | the frozen database timed with the kit update's scaled extraction and layer RC |

Results go to `build/`, which is not part of the repository. Each flow stage keeps a stamp under
`build/hdr_to_sdr/stamps` with the content of every file and setting that it reads (RTL, constraints, the
settings of `flow/config.mk` and the hook scripts that they name, the floorplan and the cell lists). A stage
runs again when that content changes and then removes the results of the stages after it. A new date alone
reruns nothing.
