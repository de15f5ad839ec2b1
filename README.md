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

Release 1.0. Both levels are **signed off** from one `make signoff SIGNOFF_FLAGS=--record` in a fresh clone
with an empty build folder at 74f0a39 (runs r12 and r12e): SIGNOFF PASS on the frozen level `hdr_to_sdr` and on
the kit-update ECO level `hdr_to_sdr_eco`, and every own check passed on both databases. Their figures are
recorded in [runs/signoff.csv](runs/signoff.csv) (committed at 0da06de), and `signoff run --release` then
passed on each level at that commit. The records are [runs/r12_clean_signoff.rst](runs/r12_clean_signoff.rst)
and [runs/r12e_eco.rst](runs/r12e_eco.rst). The RTL is frozen (see the specification's RTL freeze section).

The ECO level is the database to integrate. On the updated kit the frozen database held no banned cell and no
setup, hold, slew or capacitance miss, so the ECO replaced, repaired, moved and rerouted nothing, and its layout
is the frozen one, timed on the scaled extraction. The earlier ECO on r11 (r11e) had to replace a scan flop and
route the whole block again (see [runs/r11e_eco.rst](runs/r11e_eco.rst)).

| Target (the specification's) | Limit | Frozen level, r12 | ECO level, r12e |
|---|---|---|---|
| Core clock, setup (sign-off, func) | 1.0 ns | +16.0 ps SS, +147.0 TT, +197.0 FF | +1.5 ps SS, +143.2 TT, +194.6 FF |
| Shift mode, setup (sign-off) | 1.0 ns | +6,016.0 ps SS, +6,290.7 TT, +6,442.4 FF | +6,001.5 ps SS, +6,281.0 TT, +6,435.3 FF |
| Hold (sign-off, func and shift) | 0 | +24.4 ps SS, +15.9 TT, +4.6 FF | +27.5 ps SS, +16.3 TT, +4.8 FF |
| Router markers, DRC | 0, no class beyond a stock block's | 0, sign-off drc passed | no net rerouted, sign-off drc passed |
| LVS | clean | sign-off lvs passed | sign-off lvs passed |
| Insertion delay, both clocks together | 350 ps | 288.4 ps slow, 229.4 typical, 202.9 fast (own script) | 291.6, 231.9, 204.5 ps (own script, scaled extraction) |
| Skew, both clocks together, memories in | 80 ps | 65.8 ps slow, 53.8 typical, 52.0 fast | 66.2, 54.1, 51.7 ps |
| Clock-pin slew over every sink, memories in | 60 ps at TT (54 ps the specification's own target) | 31.2 ps TT (42.3 slow, 28.3 fast) | 31.2 ps TT (42.3 slow, 29.1 fast) |
| Static IR drop | 2% per rail | VDD 1.28%, VSS 1.32% | VDD 1.29%, VSS 1.32% |
| SLVT share | at most 35% | 1.27% (1,001 of 78,564 cells) | 1.27% |
| Banned cells of the kit update | none on the ECO level | 0 | 0 |
| Power (sign-off's estimate, macros as the limits state) | | 76.0 mW | 76.2 mW |
| Latency, fixed | at most 42 cycles | 36, spread 0 (bench workload) | same netlist |
| Throughput inside a frame | 1 pixel a cycle | 0 input stall cycles | same netlist |
| Idle cycles between frames | at most 16,384 | 2,375 | same netlist |
| Starting utilization | 52% | 51.42% from the cells, placed | unchanged |
| Size | estimate, about 50,000 cells planned, 72,600 after trial synthesis | 72,577 cells synthesized | unchanged |
| Coverage | 90% lines and branches | 97.7% lines, 97.3% branches (signoff coverage) | |
| Mutants | 85% and 70% | 29 of 30, 19 of 20 (signoff mutants) | |
| Outline | twice as wide as tall, die at most 29,660 um2 | 243.54 x 121.77 um die (29,656 um2), core 241.38 x 119.61 um | kept (sign-off frozen group) |

Every figure in the table comes from r12 or r12e at 74f0a39, from sign-off unless an own script is named. The
drop peaks at the leaf buffer `clkbuf_leaf_107_clk_regs` (VDD) and at the clock buffer of `u_hist_bank[0]`
(VSS). The insertion, skew and slew figures are the same in both modes.

The project's own checks (`make own-checks`) cover what `signoff` does not measure: the SLVT share, utilization
from the cells, insertion delay and skew over both clocks at every corner and mode, a scan shift through all 16
chains, and a four-state Icarus simulation of both resets. `make own-checks-selftest` shows each of them failing
on a bad input.

## Open items and known weaknesses

- Setup at the slow corner on the ECO level is +1.5 ps at sign-off. The kit update took 14.5 ps of the frozen
  design's 16.0 ps, and the ECO repairs only a miss, not margin, because any repair costs a detailed routing
  of the whole block (66 minutes in r11e). A further rise in wire capacitance would need that repair.
- Hold at the fast corner is +4.6 ps at sign-off (+4.8 ps on the ECO level), from
  `u_pixel_pipe.u_grain_side_delay.stages[93]` to `u_histogram.clear_addr[2]`. Flat timing at the top reads
  hold inside a block 4 to 6 ps worse than the block alone, so the top must time the block flat. The final
  stage repairs hold on the routed block only under 2 ps (it was 5 ps until r11), because the flow's
  extraction equals sign-off's and each repair costs a routing of the whole block.
- Skew at the slow corner is 65.8 ps (66.2 ps on the ECO level), inside the 80 ps cap and over the plan's own
  60 ps budget. One register, `u_pixel_pipe.u_color_matrix.rows[0].first_stage[75]`, arrives at 222.6 ps, about
  6 ps before the other sinks.
- A repair on the routed block, in the final stage or the ECO, routes every net again from its guides. The
  router's first pass over only the touched nets left hundreds of markers in the untouched wiring (303 in r09,
  773 in r07e) that later passes did not clear, and the cause was not found.
- The final stage mends a slew or capacitance miss on the routed block by the SLVT flavor of a combinational
  driver, which keeps footprint and pins. A register's or clock gate's miss goes to the repair and a full
  routing instead. In r12 nothing needed either, because slew and capacitance are repaired before routing to
  85% and 90% of their limits.
- The mean `clk` arrival at the port registers differs by about 5 ps between sign-off (241.1 ps, slow) and
  the hand-off's functional session (235.9 ps) on r12, and the number of `clk` port registers moved from 356 to
  352 against r11 with the same RTL. Neither was explained. `cfg_clk` may arrive at most 11 ps before `clk` at
  the fast corner (the integration manual gives the window).
- The requirements give the cell count as an estimate that follows trial synthesis. Trial synthesis (r01) gave
  72,585 cells at `SEGMENTS` 64, the fewest of the allowed 16, 32 and 64, because a shorter fraction narrows the
  evaluators' multipliers by more than the wider tables cost. The planned size is therefore the measured 72,600
  cells, and the locked `cells` figure of 100,000 is only the ceiling of the size check.
- Hold repair in r07 took 15,677 buffers. Hold does not depend on the period, so the shift paths' timing at the
  functional period was not the cause. The causes were scan hops between leaves (chains are stitched before
  the tree exists) and the 25 ps margin, under which most hops inside a leaf fell. The chains are now ordered
  by leaf arrival after the tree and the margin is 18 ps, from the measured gap between the flow's estimate and
  sign-off (runs/r08_closure.rst), and r12 took 7,441 (7,147 after the tree and 294 after global routing). The memories' 50 ps of address and data hold keeps their buffers whatever the margin.
- In r11 `cfg_clk` registers arrived up to 3.6 ps before the earliest `clk` register. In r12 every `cfg_clk`
  sink lies inside the `clk` range at every corner, as the specification aims, but nothing in the flow holds
  it there.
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
