# Willow-FAL

Willow-FAL is the set-partition frame aligner of an eight-subcarrier coherent
DSP, in ASAP7 at 889 ps (1.125 GHz). Each subcarrier has a hardened lane
partition, `willow_lane`, that scores four 4D symbols per cycle under eight
rotation and swap hypotheses, folds the scores into histories in six
two-port SRAMs, and correlates them with the coded label schedule at all 512
frame offsets. The top, `willow_top`, places the lane eight times, captures
the 776 tap bits at the west edge, adds the lanes' scores for each offset,
and returns the joint frame offset with each subcarrier's rotation and swap
on a valid/ready port at the east edge. A daisy-chained 8-bit register ring
configures every partition, and scan, LFSR shift fill and a March BIST on
every SRAM are built in.

![Routed lane partition](doc/images/willow_lane_routed.png)

The design is **not signed off**. Both levels have been taken through the
first full pass to GDS. The lane's whole sign-off run is OPEN on two listed
misses (static drop and slew). The top's run fails on the misses listed in
signoff/pending: its clock tree is over a nanosecond deep, which leaves
setup, hold and hold-buffer misses, and its static drop is 15% (see Open
items).

## Status

RTL is frozen at commit d652c4a. Figures below come from the runs recorded in
runs/ and from the sign-off runs on the flow and configuration of this
README's commit; each names its run.

| item | state |
|---|---|
| specification, interface, design review | written (doc/) |
| reference model and vectors | done; 23 self-tests pass |
| RTL, both levels | frozen at d652c4a, `OFFSET_LANES` = 4 |
| lane bench (11 runs), top bench (12 runs) | every run passes on RTL and on the synthesized netlists; on the final netlists every lane run and 11 of 12 top runs (shift_fill fails) |
| mutants | lane 30 of 30 and 20 of 20; top 28 of 30 and 18 of 20 (two survivors unreachable at the top's ports, two equivalent) |
| coverage (in CI) | lane and top 100% of lines and branches |
| four-state reset check (Icarus) | both levels pass |
| lane, clock tree to GDS | done (lane run 17); whole sign-off run OPEN on one net's slew (4 pins), everything else passes |
| lane hand-off views | `make lane-handoff`: GDS, LEF, Liberty for 3 modes x 3 corners, netlist, SPEF, SDC |
| top, clock tree to GDS | done (top run 13), no router marker; timing misses listed below |
| top sign-off run | run on top run 13; design, bench, equivalence, RTL, routing, grid, placement, constraints pass; slack, clocks, electrical, crossings, wells, drop and the final-netlist shift run are open (signoff/pending) |
| top hand-off views | `make top-handoff` written, not yet run on a clean build |
| scan and BIST netlist simulations | pass on the final lane and top netlists: every chain shifts with the staggered phases, fills from its LFSR and unloads a capture; every SRAM's BIST passes (doc/netlist_simulation.rst) |
| flat timing, own figures | scripts written (doc/figures.rst); results in runs/figures.rst |

## Targets and results

| target | limit | measured | source |
|---|---|---|---|
| core clock, lane | 889 ps | setup +27.3 ps, hold +2.2 ps over 3 modes x 3 corners | lane sign-off, run 17 |
| lane insertion delay | recorded | 319.3 ps mean register arrival behind a BUFx2 port driver; 194 to 264 ps in the lane's slow func views (no driver) | lane run 17 |
| SRAM clock lead | about 40 ps ahead of the register mean | 16 ps late | lane run 17 |
| hold buffers, lane | under 8% of cell area | 1,138 cells, 83.0 um2, 2.1% | lane run 17 |
| SLVT share, lane | at most 25% of cells | 14.4% (4,002 of 27,707) | lane run 17 |
| lane utilization | 52% at floorplan | 51.98% at floorplan | lane run 17 |
| lane static drop, acquisition | 0.4% share | 0.35% VDD and VSS | lane sign-off, run 17 |
| lane static drop, shift | 0.4% share | passes (power 18.2 mW) | lane shift sign-off, run 17 |
| lane slew | Liberty 320 ps | 4 pins of one net up to 354 ps at SS (open) | lane sign-off, run 17 |
| lane power, acquisition | - | 58.3 mW with six SRAMs at 1.6 mW | lane sign-off, run 17 |
| accumulate cycles (lane) | 8,200 | 8,196 | lane bench, test=workload |
| search cycles (lane) | 16,400 | 16,392 | lane bench, test=workload |
| acquisition cycles (top) | 24,640 | 24,599 | top bench, test=workload |
| decision latency | 11 cycles | 8 cycles (RTL and placed netlists) | doc/figures.rst |
| lane size | about 24,000 cells | 26,603 synthesized, 27,707 final | lane run 17 |
| core clock, top | 889 ps | setup -130.1 ps at SS, hold -193.3 ps (flow); sign-off hold -136 ps on 775 tap inputs | top run 13 |
| top insertion delay | balanced to the lanes | top registers 1,080.8 ps, lane clock pins 810 to 872 ps | top run 13 |
| hold buffers, top | under 8% of cell area | 3,906 cells, 284.7 um2, 9.7% | top run 13 |
| SLVT share, top | at most 25% of cells | 0% | top run 13 |
| top static drop, acquisition | 2.0% share | 15.3% VDD, 15.6% VSS (open) | top sign-off, run 13 |
| top power, acquisition | - | 477.6 mW, lanes at 58.3 mW each | top sign-off, run 13 |
| top die | about 180 x 610 um | 180.144 x 615.600 um | doc/plan.rst, Die outline |

## Using the repository

Tools: the `signoff` command (the project's sign-off; required), Yosys with
read_slang, OpenROAD and OpenROAD-flow-scripts with the asap7 platform in
`$FLOW_HOME`, Verilator, Icarus Verilog, KLayout and Python 3 with NumPy.

| command | what it does |
|---|---|
| `make ci` | the test command: model self-tests, vectors up to date, four-state reset check, bench, coverage and mutants of both levels, lane placement, floorplan and scan check, early sign-off runs of both levels |
| `make signoff` | both levels from a clean checkout to GDS, the whole sign-off run of each level (acquisition, then the drop of the shift workload), hand-off views, netlist simulations and figures |
| `make lane-gds`, `make top-gds` | each level's flow to GDS |
| `make handoff` | hand-off views of both levels under build/handoff |
| `make netsim-lane`, `make netsim-top` | scan, capture and BIST simulations of the final netlists |
| `make figures`, `make flat-timing` | the figures that sign-off does not measure, and flat timing in sta |
| `make top-bumps` | regenerate the top's bump feed points and fail on any difference |
| `make model`, `make cases`, `make bench` | model self-tests, vectors, benches |

build/ holds every result; a stage reruns when the content of its inputs
changes. CI runs `.ci/run`, which checks the tools and calls `make ci` (about
35 minutes on this machine). CI does not route; `make signoff` does, in about
two hours at 8 threads.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file: common/, lane/, top/ |
| sim/ | behavioural model of the SRAM macro |
| model/ | Python reference model and vector generator |
| tests/cases/ | generated vectors (with their generator in model/) |
| tb/ | testbenches of both levels, netlist simulation and latency harnesses |
| constraints/ | SDC by mode for each level |
| flow/ | synthesis configuration and OpenROAD stages for each level, make files |
| signoff/ | sign-off configurations, workloads, bump feed points, locked limits, pending list |
| scripts/ | CI steps, floorplan and scan check, bump generator, figures, flat timing, netlist simulation, pictures |
| doc/ | specification, interface, design review, netlist simulation, figures, layout pictures |
| runs/ | run table, run records, recorded sign-off figures |

## Open items and known weaknesses

- Four lane pins reach 354 ps of slew at SS against Liberty's 320 ps (lane
  run 17). They are the loads and driver of one net (`_29631_`, AOI22x1),
  which routing made longer than repair saw. Sizing up that driver by an
  ECO on the routed lane is the next step.
- The lane's SRAM clock branch (gate, column buffer, SRAM buffer) is 227 ps
  deep behind a gate that already sits on the port net, so the planned 40 ps
  SRAM lead is not reached. Hold buffers stay at 2.1% all the same.
- The top's static drop is 15.3% with the lanes at their own 58.3 mW each,
  worst at the lanes. The M6 straps' drop onto the lanes' M5 pins is the
  first suspect. The shift workload's drop is not known at the top, because
  the top's shift run fails on the final netlist (next item).
- The top bench's shift run fails on the top's final netlist from every
  start (`dec_tap_zero[0]` high at edge 2,932) and passes on RTL and the
  synthesized netlist. The cause is not found yet.
- The top's chains pass through the first stages of the ring reset and ring
  mirror synchronizers, which fails sign-off's crossings check; they are to
  be excluded like the core reset synchronizer. 3,640 n-wells in the top's
  GDS reach no tap, in rows beside the lanes' halos.
- The top's clock tree is about 1.08 ns deep: two cascaded clock gates each
  drive a tree along the whole 600 um spine. Clock gates then sit near the
  root while the registers that drive their enables sit at the leaves, which
  fails the gating checks, and the tap capture flops sit 260 ps after the
  mean arrival, which leaves hold misses on the tap ports. Hold repair stops
  at its buffer cap. The figures are in runs/willow_top_layout.rst. Clocking
  the enable registers from the gates' own branch and a shallower tree for
  the gated domains are the next changes.
- The project's figures (runs/figures.rst, generated from the runs of this
  commit) add: the eight lanes' clock pins spread over 45.3 ps at SS (limit
  30 ps), lane registers up to 76.5 ps after the top's mean, and flat timing
  across both levels far worse than either level alone (func hold -94.2 ps
  at SS, shift and capture hold down to -766.4 ps), since the lanes' views
  hide the top tree's skew into the lanes. The top's drop at 1.25 times the
  heavier workload is not judged, because the top's shift run has no power.
- The lane's shift and capture timing views have no arcs behind its clock
  gates, because OpenSTA passes no edge through an ICG whose SE is held.
- The top bench's shift run has no window figures, so the top's shift power
  counts its reset and setup time too.
- Top mutant survivors 19 and 92 (result gate enable, `pair_last`) change
  nothing that reaches the top's ports; 29 and 108 are equivalent.
- No scenario produces a negative correlation: the scores of hypotheses h
  and h xor 2 add to 64, so totals are never negative and their sign bits
  and top bits are unreachable.
- With both resets asserted together at their minimum lengths, a lane's
  core leaves reset up to two ring cycles before the lane's ring reset
  arrives from the top's synchronizer. Only the benches' random-state runs
  cover that window.
- The lane's `scan_fill` input is not registered at the lane edge.
- The four-state reset check sees an unknown only where it reaches a port.
