# hdr_to_sdr

`hdr_to_sdr` is an ASAP7 hard macro that converts a PQ-coded BT.2020 video stream into BT.709 SDR codes at one
pixel per cycle at 1.0 GHz. It decodes PQ with piecewise-quadratic evaluators, maps the primaries with a 3x3
matrix, applies a tone curve indexed by the re-encoded peak component, encodes BT.709 and adds film grain scaled
by the output luma. Between frames a sequencer builds the next curve from a 256-bin histogram of the peak with
recursive smoothing and scene-cut reset. Eight SRAM macros hold the gain curve, the grain scale, the grain
template and the histogram. Parameters and status are on an AXI4-Lite port clocked at 500 MHz.

![the routed block of release 1.1 (r14)](doc/layout.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and the review of the plan is in
[doc/design_review.rst](doc/design_review.rst). Every run that decided something has a record in [runs/](runs/).

## Status

Release 1.1 is the signed-off release and its ECO level (r14e) is the database to integrate. Both of its levels
passed sign-off from one `make signoff SIGNOFF_FLAGS=--record` in a fresh clone at e5f0161 (runs r14 and
r14e), with `signoff run --release` passed at 40507d4, and `git checkout e5f0161` followed by `make signoff`
builds it again. Its records are [runs/r14_clean_signoff.rst](runs/r14_clean_signoff.rst) and
[runs/r14e_eco.rst](runs/r14e_eco.rst), and the integration manual describes it.

Release 1.2 gates the clock of every memory pin to save power, and puts a lockup latch on every scan hop out of
a clock gate's tree to close release 1.1's hold miss. Both of its levels passed sign-off (SIGNOFF PASS) and
every own check in r17 and r17e: one clone, in which `make route` ran at 564614d and `make signoff
SIGNOFF_FLAGS=--record` then ran at cc83532, whose flow differs from 564614d's only in the final stage, so
every stage before it was kept. `signoff run --release` and the hand-off views were not run for release 1.2,
so release 1.1 stays the release to integrate. Release 1.2 misses its own 8 ps hold target at the fast corner
on both levels (+3.6 ps on r17, +6.5 ps on r17e; see Open items). Its records are
[runs/r17_clean_signoff.rst](runs/r17_clean_signoff.rst) and [runs/r17e_eco.rst](runs/r17e_eco.rst).
Earlier runs of the candidate: r15 and r15e (fresh clone at 7b6d90e) failed sign-off's die area goal, because
the floorplan script then derived the outline from the netlist, and r16 (fresh clone at 3cceeae, on the frozen
outline) missed setup by 2.3 ps at the slow corner, because the frozen level's final stage then had no setup
step; [runs/r15_clean_signoff.rst](runs/r15_clean_signoff.rst), [runs/r15e_eco.rst](runs/r15e_eco.rst),
[runs/r16_clean_signoff.rst](runs/r16_clean_signoff.rst) and
[runs/r15t_tree_trials.rst](runs/r15t_tree_trials.rst) record them and the tree trials that set the flow.

| Target | Limit | Release 1.1, r14 (frozen) | Release 1.2 candidate, r17 (frozen) | r17e (ECO) |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | PASS (and r14e) | PASS | PASS |
| Outline | 243.54 x 121.77 um, die at most 29,660 um2 | 243.54 x 121.77 um | 243.54 x 121.77 um | same as r17 |
| Power (sign-off, TT, bench workload) | release 1.2: at most 64 mW | 76.3 mW | 57.8 mW | 58.0 mW |
| Core clock, setup (sign-off, func) | 1.0 ns; +10 ps at SS | +15.3 ps SS | +19.6 ps SS, +135.1 TT, +190.3 FF | +14.2 ps SS, +132.9 TT, +187.5 FF |
| Shift mode, setup (sign-off) | 10 ns | +6,015.3 ps SS | +4,729.0 ps SS (a latch hop has half the period) | +4,719.0 ps SS |
| Hold (sign-off, func and shift) | 0; +8 ps at every corner | **+4.6 ps FF (missed)** | +36.6 ps SS, +27.4 TT, **+3.6 FF (missed)** | +38.5 ps SS, +29.2 TT, **+6.5 FF (missed)** |
| Router markers, DRC, LVS | 0, no class beyond a stock block's, clean | passed | passed | no net rerouted; passed |
| Insertion delay, both clocks together | 350 ps | 288.6 ps slow | 296.6 ps slow, 240.3 typical, 214.1 fast (own script) | 298.8, 242.2, 215.7 ps (own script, scaled extraction) |
| Skew, both clocks together, memories in | 80 ps (the specification's own 60 ps) | 65.5 ps slow | 68.1 ps slow, 61.4 typical, 61.4 fast | 67.8, 61.0, 61.1 ps |
| Clock-pin slew, every sink and clock gate | 54 ps at TT | 31.1 ps TT (sinks only) | 51.1 ps TT (53.2 slow, 52.9 fast) | 52.7 ps TT (53.9 slow, 54.3 fast) |
| Static IR drop | 2% per rail | VDD 1.18%, VSS 1.32% | VDD 1.17%, VSS 1.70% | VDD 1.18%, VSS 1.71% |
| SLVT share | at most 35% | 1.19% | 1.27% (1,074 of 84,791 cells, 6 swapped for setup) | 1.28%, 12 more swapped |
| Memory clock pins, each on an LVT gate of drive 5 or more of its own | release 1.2 | none | 10 of 10 (own query) | 10 of 10 |
| Banned cells of the kit update | none on the ECO level | 0 | 0 | 0 of 188,162 instances |
| Latency, fixed | at most 42 cycles | 36, spread 0 | 36, spread 0 | same netlist |
| Idle cycles between frames | at most 16,384 | 2,375 | 2,375 | same netlist |
| Coverage | 90% lines and branches | 97.7%, 97.3% | 97.7%, 97.3% | |
| Mutants | 85% and 70% | 29 of 30, 19 of 20 | 30 of 30, 19 of 20 (29 of 30 by the bench of `design.json` alone) | |

Every figure comes from sign-off unless an own script is named, and the release 1.2 figures from r17 and r17e at
cc83532. Hold buffers: 13,276 in r15 (967.8 um2) against 13,198 in r14 (962.1 um2), counted in the final
databases. r14's flow messages gave 8,391, because the repair after global routing reported only its last pass.

The project's own checks (`make own-checks`) cover what `signoff` does not measure: the SLVT share, utilization
from the cells, insertion delay, skew and clock-pin slew over both clocks at every corner and mode, a scan shift
through all 16 chains with the lockup latches in, a four-state Icarus simulation of both resets, and a query
that every memory clock pin has an LVT gate of drive 5 or more of its own. `make own-checks-selftest` shows
each of them failing on a bad input.

## Open items and known weaknesses

- Release 1.2 passed sign-off at both levels (r17, r17e), but neither `--release` nor the hand-off views were
  run for it, and the integration manual's figures stay release 1.1's apart from its power section, which
  gives r15e's as the candidate's. Its routed extraction reads -2.3 ps of setup at the slow corner before the
  final stage, on one path from the curve engine's `point[0]` register, whose 166 loads hang on two placement
  buffers, through a carry chain to `scale_step[15]`. The final stage swaps such paths' slowest stages to SLVT
  up to a 12 ps margin (six cells on r17), which changes no wire; the fan-out itself is left as placement
  built it.
- Release 1.1 misses its own 8 ps hold target at one scan hop (+4.6 ps on r14, +6.6 ps on r14e, from
  `u_pixel_pipe.u_grain_side_delay.stages[93]` to `u_histogram.clear_addr[2]`), so the SoC must time release
  1.1 flat. In release 1.2 that hop and every other hop out of a clock gate's tree have a lockup latch, and
  r15's worst hold is +8.3 ps at the fast corner, on the template banks' data pins, 0.3 ps above the target.
  On the frozen outline (r16, r17) the same pins read +3.6 ps, and +6.5 ps on r17e, under the target, and the
  final stage repairs hold only below 2 ps. Flat timing at the top reads hold inside a block 4 to 6 ps worse than the block alone, so the 8 ps leaves
  no room there.
- Power in active video is higher than over the bench workload, whose small frames leave the block idle for
  almost half of its cycles. On r15e `make power-windows` gave 70.9 mW in active video and 70.8 mW a copy
  weighted to 3840 x 2160 at 120 frames/s, against 57.4 mW over the workload, because five memory pins are
  clocked in every pixel cycle. The 64 mW target is the workload's, and the integration manual gives the 4K
  figure for the SoC's budget.
- The own clock script limits slew at every register, latch and memory clock pin and at every clock gate's
  clock pin. The inputs of the tree's own buffers are reported, not limited: on r15 the worst is 71.0 ps at the
  typical corner, at `clkbuf_leaf_3_clk_regs/A`, and release 1.1 read up to 92.5 ps there on its extraction,
  at the `cfg_clk` root, before the delay buffers were moved halfway to it.
- On the frozen outline the clock tree has less margin than on r15. r17's extraction reads 51.1 ps of clock-pin
  slew at the typical corner, at a register of the grain delay line, and r17e's 52.7 ps on the updated kit's
  extraction (r15: 36.7 ps, limit 54 ps), with 68.1 ps of skew at the slow corner (r15: 56.5 ps, limit 80 ps,
  the plan's own 60 ps). r16p's placement estimate had read 57.0 ps of slew there.
- In r15 the `cfg_clk` registers arrive earlier against the `clk` registers than in r14: their mean is 9.3,
  14.5 and 18.6 ps before the `clk` mean at the slow, typical and fast corners (1.4, 4.7 and 7.1 ps in r14),
  and at the fast corner some arrive up to 5.0 ps before the earliest `clk` sink (5.5 ps on r15e), outside the
  `clk` range that the specification aims for. The delay buffers now stand halfway to the `cfg_clk` root,
  where each is faster than at the port, and the flow stops adding them once the means are within 12 ps on
  the placement estimate (2.0 ps in r15). The paths between the clocks passed sign-off on both levels, but the window that they leave
  for the SoC was not measured for r15, because its hand-off views were not written.
- In shift mode a hop through a lockup latch has half the shift period, so shift setup at the slow corner fell
  from +6,015.3 ps (r14) to +4,740.2 ps (r15).
- A repair on the routed block, in the final stage or the ECO's second window, routes every net again from its
  guides. Routing only the touched nets missed in three attempts on r12's block (runs/r13_incremental_routing.rst).
  The hundreds of markers that r07e, r09 and r13a left in kept wiring were clock nets held to their double
  spacing rule when the router read their wires back, and they went once kept nets lost the rule while the
  router ran. The best attempt then ended at 13 markers on three pairs of nets, where a new net's guide shared
  a full M5 track with a kept net, after three attempts and 48 minutes. A fourth attempt, with a full global
  routing in the same session ahead of the incremental one, was stopped for memory before its first pass
  ended. The scripts keep the incremental mode behind `ROUTE_REPAIR_INCREMENTAL` and `ECO_ROUTE_INCREMENTAL`.
- Skew at the slow corner is 65.5 ps on r14 (65.9 ps on r14e), over the plan's own 60 ps budget, 56.5 ps on
  r15, and 68.1 ps on r17 (67.8 ps on r17e).
- The two hand-off items left open at 1.0 are explained in the integration manual: sign-off's budgets count
  from the mean over every register (241.1 ps slow on r12), the hand-off's table gave the port registers' mean,
  which is 4 to 5 ps earlier, and the port register count follows where the scan chains end (356 on r11, 352 on
  r12). Release 1.0's Liberty views carried none of the block's 5% derates, so they showed the SoC up to 53 ps
  of input slack at the slow corner that the block lacks. From release 1.1 the views are written with the
  derates, and the manual gives the bound that remains per corner.
- The final stage mends a slew or capacitance miss on the routed block by the SLVT flavor of a combinational
  driver, which keeps footprint and pins. A register's or clock gate's miss goes to the repair and a full
  routing instead. In r12 and r14 nothing needed either, because slew and capacitance are repaired before routing to
  85% and 90% of their limits. A setup path under 12 ps takes SLVT twins of its slowest stages in the same way
  (the ECO level's swap), and registers, latches, clock gates and hold buffers keep their masters.
- The requirements give the cell count as an estimate that follows trial synthesis. Trial synthesis (r01) gave
  72,585 cells at `SEGMENTS` 64, the fewest of the allowed 16, 32 and 64, because a shorter fraction narrows the
  evaluators' multipliers by more than the wider tables cost. The planned size is therefore the measured 72,600
  cells, and the locked `cells` figure of 100,000 is only the ceiling of the size check.
- Hold repair in r07 took 15,677 buffers. Hold does not depend on the period, so the shift paths' timing at the
  functional period was not the cause. The causes were scan hops between leaves (chains are stitched before
  the tree exists) and the 25 ps margin, under which most hops inside a leaf fell. The chains are now ordered
  by leaf arrival after the tree and the margin is 18 ps, from the measured gap between the flow's estimate and
  sign-off (runs/r08_closure.rst). r14's final database holds 13,198 (7,147 after the tree and 6,051 after
  global routing at 26 ps, where the flow's message gave 1,244), and r15's 13,276. The memories' 50 ps of address and data hold keeps their buffers whatever the margin.
- In r11 `cfg_clk` registers arrived up to 3.6 ps before the earliest `clk` register. In r12 and r14 every `cfg_clk`
  sink lies inside the `clk` range at every corner, as the specification aims, but nothing in the flow holds
  it there.
- One mutant survives the bench and is equivalent at the ports: the loader's beat count in discard mode, which
  is set again on every entry into loading. A memory gate held open (its test enable stuck at 1) changes only
  power, so an extra bench, the workload with every memory clock pin watched for an edge while its enable is
  low (`tb/memory_clock_monitor.sv`), catches it. Extra benches do not count at `--release`.
- Two more one-line faults pass the bench of `design.json` and are caught only by the extra bench (specification,
  section Verification plan): `TEMPLATE_ERRORS` left out of the counters' reset, which the case `counter_reset`
  reads after `rst_n`, and `scan_out` tied high in the RTL, which `tb/scan_out_monitor.sv` fails in the first
  cycle. The second changes no layout, since scan insertion takes each `scan_out` off its tie whatever its
  level, and the scan shift check of `make own-checks` reads the chains at the ports of the routed netlist.
  Both faults are kept as patches in [tests/faults/](tests/faults/README.rst), with how to see each caught.
- At the delivered `SEGMENTS` 64, black pixels count in histogram bin 1 (specification, section Evaluators).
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
