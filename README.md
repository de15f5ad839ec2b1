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

Release 1.1. Both levels are **signed off** from one `make signoff SIGNOFF_FLAGS=--record` in a fresh clone
with an empty build folder at e5f0161 (runs r14 and r14e): SIGNOFF PASS on the frozen level `hdr_to_sdr` and on
the kit-update ECO level `hdr_to_sdr_eco`, and every own check passed on both databases. Their figures are
recorded in [runs/signoff.csv](runs/signoff.csv) (committed at 40507d4), and `signoff run --release` then
passed on each level at that commit (29 and 30 groups passed, the record group among them). The records are [runs/r14_clean_signoff.rst](runs/r14_clean_signoff.rst)
and [runs/r14e_eco.rst](runs/r14e_eco.rst). Release 1.0's figures (r12 and r12e at 74f0a39) stay in
[runs/r12_clean_signoff.rst](runs/r12_clean_signoff.rst) and [runs/r12e_eco.rst](runs/r12e_eco.rst). The RTL
is frozen (see the specification's RTL freeze section).

The ECO level is the database to integrate. On the updated kit the frozen database held no banned cell, and the
ECO won the slow corner's setup back from +0.2 ps to +13.0 ps on its own extraction by swapping 11 combinational
cells from LVT to their SLVT twins, which have the same footprint and pins. No net was touched or rerouted, and
the wiring of all 84,793 nets is the frozen database's.

| Target | Limit | Frozen level, r14 | ECO level, r14e |
|---|---|---|---|
| Core clock, setup (sign-off, func) | 1.0 ns; release 1.1: +10 ps at SS | +15.3 ps SS, +144.5 TT, +196.9 FF | +13.4 ps SS, +140.9 TT, +193.2 FF |
| Shift mode, setup (sign-off) | 1.0 ns | +6,015.3 ps SS, +6,290.1 TT, +6,438.8 FF | +6,013.4 ps SS, +6,294.9 TT, +6,445.4 FF |
| Hold (sign-off, func and shift) | 0; release 1.1: +8 ps | +23.9 ps SS, +17.2 TT, **+4.6 FF (missed)** | +27.0 ps SS, +19.6 TT, **+6.6 FF (missed)** |
| Router markers, DRC | 0, no class beyond a stock block's | 0, sign-off drc passed | no net rerouted, sign-off drc passed |
| LVS | clean | sign-off lvs passed | sign-off lvs passed |
| Insertion delay, both clocks together | 350 ps | 288.6 ps slow, 230.8 typical, 204.8 fast (own script) | 291.9, 232.6, 206.4 ps (own script, scaled extraction) |
| Skew, both clocks together, memories in | 80 ps | 65.5 ps slow, 55.0 typical, 53.7 fast | 65.9, 54.7, 53.5 ps |
| Clock-pin slew over every sink, memories in | 60 ps at TT (54 ps the specification's own target) | 31.1 ps TT (42.3 slow, 28.3 fast) | 31.2 ps TT (42.3 slow, 29.5 fast) |
| Static IR drop | 2% per rail | VDD 1.18%, VSS 1.32% | VDD 1.18%, VSS 1.32% |
| SLVT share | at most 35% | 1.19% (1,001 of 84,321 cells) | 1.20% (1,012 of 84,321 cells) |
| Banned cells of the kit update | none on the ECO level | 0 | 0 |
| Power (sign-off's estimate, macros as the limits state) | | 76.3 mW | 76.5 mW |
| Latency, fixed | at most 42 cycles | 36, spread 0 (bench workload) | same netlist |
| Throughput inside a frame | 1 pixel a cycle | 0 input stall cycles | same netlist |
| Idle cycles between frames | at most 16,384 | 2,375 | same netlist |
| Starting utilization | 52% | 51.42% from the cells, placed | unchanged |
| Size | estimate, about 50,000 cells planned, 72,600 after trial synthesis | 72,577 cells synthesized | unchanged |
| Coverage | 90% lines and branches | 97.7% lines, 97.3% branches (signoff coverage) | |
| Mutants | 85% and 70% | 29 of 30, 19 of 20 (signoff mutants) | |
| Outline | twice as wide as tall, die at most 29,660 um2 | 243.54 x 121.77 um die (29,656 um2), core 241.38 x 119.61 um | kept (sign-off frozen group) |

Every figure in the table comes from r14 or r14e at e5f0161, from sign-off unless an own script is named. The
drop peaks at `u_hist_bank[0]`'s memory (VDD) and at its clock buffer (VSS). The insertion, skew and slew
figures are the same in both modes. Hold buffers: 7,147 after the tree and 1,244 after global routing, none on
the routed block and none in the ECO.

The project's own checks (`make own-checks`) cover what `signoff` does not measure: the SLVT share, utilization
from the cells, insertion delay and skew over both clocks at every corner and mode, a scan shift through all 16
chains, and a four-state Icarus simulation of both resets. `make own-checks-selftest` shows each of them failing
on a bad input.

## Open items and known weaknesses

- Hold at the fast corner misses release 1.1's 8 ps target at one endpoint: +4.6 ps at sign-off on the frozen
  level (+6.6 ps on the ECO level), from `u_pixel_pipe.u_grain_side_delay.stages[93]` to
  `u_histogram.clear_addr[2]`, a scan hop with no cell between the two flops. Every other endpoint has 9.9 ps
  or more (3 under 12 ps, against 22 in r12). The repair after global routing now holds 26 ps on its estimate
  (1,244 hold buffers and 39 minutes there, against 294 and 2 minutes at 18 ps), but that estimate reads this
  hop at 26 ps or more, 21.4 ps above the extraction, because the launch register sits behind a clock gate's
  region tree and the capture register on the `clk_regs` tree, whose routed arrivals differ from the estimate.
  On the extraction one hold buffer per endpoint mends it (r13: 5 buffers took all 12 endpoints under 10 ps to
  10.0 ps or more), but any repair on the routed block routes every net again (66 to 75 minutes), so the final
  stage repairs only under 2 ps. Flat timing at the top reads hold inside a block 4 to 6 ps worse than the
  block alone, so the SoC must time the block flat until this is closed.
- A repair on the routed block, in the final stage or the ECO's second window, routes every net again from its
  guides. Routing only the touched nets missed in three attempts on r12's block (runs/r13_incremental_routing.rst).
  The hundreds of markers that r07e, r09 and r13a left in kept wiring were clock nets held to their double
  spacing rule when the router read their wires back, and they went once kept nets lost the rule while the
  router ran. The best attempt then ended at 13 markers on three pairs of nets, where a new net's guide shared
  a full M5 track with a kept net, after three attempts and 48 minutes. A fourth attempt, with a full global
  routing in the same session ahead of the incremental one, was stopped for memory before its first pass
  ended. The scripts keep the incremental mode behind `ROUTE_REPAIR_INCREMENTAL` and `ECO_ROUTE_INCREMENTAL`.
- Skew at the slow corner is 65.5 ps (65.9 ps on the ECO level), inside the 80 ps cap and over the plan's
  own 60 ps budget. One register, `u_pixel_pipe.u_color_matrix.rows[0].first_stage[75]`, arrives at 223.1 ps,
  about 6 ps before the other sinks.
- The two hand-off items left open at 1.0 are explained in the integration manual: sign-off's budgets count
  from the mean over every register (241.1 ps slow on r12), the hand-off's table gave the port registers' mean,
  which is 4 to 5 ps earlier, and the port register count follows where the scan chains end (356 on r11, 352 on
  r12). Release 1.0's Liberty views carried none of the block's 5% derates, so they showed the SoC up to 53 ps
  of input slack at the slow corner that the block lacks. From release 1.1 the views are written with the
  derates, and the manual gives the bound that remains per corner.
- The final stage mends a slew or capacitance miss on the routed block by the SLVT flavor of a combinational
  driver, which keeps footprint and pins. A register's or clock gate's miss goes to the repair and a full
  routing instead. In r12 and r14 nothing needed either, because slew and capacitance are repaired before routing to
  85% and 90% of their limits.
- The requirements give the cell count as an estimate that follows trial synthesis. Trial synthesis (r01) gave
  72,585 cells at `SEGMENTS` 64, the fewest of the allowed 16, 32 and 64, because a shorter fraction narrows the
  evaluators' multipliers by more than the wider tables cost. The planned size is therefore the measured 72,600
  cells, and the locked `cells` figure of 100,000 is only the ceiling of the size check.
- Hold repair in r07 took 15,677 buffers. Hold does not depend on the period, so the shift paths' timing at the
  functional period was not the cause. The causes were scan hops between leaves (chains are stitched before
  the tree exists) and the 25 ps margin, under which most hops inside a leaf fell. The chains are now ordered
  by leaf arrival after the tree and the margin is 18 ps, from the measured gap between the flow's estimate and
  sign-off (runs/r08_closure.rst). r14 took 8,391 (7,147 after the tree and 1,244 after global routing at
  26 ps). The memories' 50 ps of address and data hold keeps their buffers whatever the margin.
- In r11 `cfg_clk` registers arrived up to 3.6 ps before the earliest `clk` register. In r12 and r14 every `cfg_clk`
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
| `make own-checks` | SLVT share, utilization, scan shift through the lockup latches, four-state reset simulation, insertion, skew and clock-pin slew, every macro clock pin on a gate of its own |
| `make signoff` | everything to GDS, sign-off and the own checks on the frozen level, then the ECO, its sign-off and its own checks (`SIGNOFF_FLAGS=--record` records both levels' figures) |
| `make eco` | the kit-update ECO on the frozen database, into `build/hdr_to_sdr_eco` |
| `make flow-status` | which flow stages would run, and which of their inputs changed |
| `make handoff` | the views of each level (GDS, LEF, Liberty per corner, netlist, SPEF, SDC, reports) into `build/handoff/LEVEL` |
| `make headroom` | the frozen database timed with the kit update's scaled extraction and layer RC |
| `make clock-transition` | the ECO database timed with the SDC's clock driver and at both ends of the clock transition that the SoC may deliver |
| `make handoff-compare` | each port timed on the block and through the level's Liberty view, with the difference per corner |
| `make power-windows` | power at TT in active video, in the frame gap, over the bench workload and weighted to 3840 x 2160 at 120 frames/s, from the bench run on a routed netlist (`ODB=`) |

Results go to `build/`, which is not part of the repository. Each flow stage keeps a stamp under
`build/hdr_to_sdr/stamps` with the content of every file and setting that it reads (RTL, constraints, the
settings of `flow/config.mk` and the hook scripts that they name, the floorplan and the cell lists). A stage
runs again when that content changes and then removes the results of the stages after it. A new date alone
reruns nothing.
