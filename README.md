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

The design is **not signed off**. Both levels have been taken through a
second pass to GDS (lane run 17, top run 15). The lane's whole sign-off run
is OPEN on one listed miss, the slew of one net. The top's run lists its
misses in signoff/pending: setup on the sum gate's enable and on scan_out,
hold on tap inputs, hold buffers over their cap, clock slew on the free
registers, slew on the scan_out wires, and a drop that the sign-off command
reads with each lane's current fed at single points (a 'tool:' row). The
figures below come from commit 601646d and its runs.

## Status

RTL is frozen at commit d652c4a. Figures below come from the runs recorded in
runs/ and from the sign-off runs on the flow and configuration of this
README's commit; each names its run.

| item | state |
|---|---|
| specification, interface, design review | written (doc/) |
| reference model and vectors | done; 23 self-tests pass |
| RTL, both levels | frozen at d652c4a, `OFFSET_LANES` = 4 |
| lane bench (11 runs), top bench (12 runs) | every run passes on RTL, the synthesized and the final netlists (top run 15; the shift run's port monitors now pause through test mode) |
| mutants | lane 30 of 30 and 20 of 20; top 28 of 30 and 18 of 20 (two survivors unreachable at the top's ports, two equivalent) |
| coverage (in CI) | lane and top 100% of lines and branches |
| four-state reset check (Icarus) | both levels pass |
| lane, clock tree to GDS | done (lane run 17); whole sign-off run OPEN on one net's slew (4 pins), everything else passes |
| lane hand-off views | `make lane-handoff`: GDS, LEF, Liberty for 3 modes x 3 corners, netlist, SPEF, SDC |
| top, clock tree to GDS | done (top run 15), no router marker; timing misses listed below |
| top sign-off run | run on top run 15 and recorded; design, bench, gate simulation, coverage, mutants, equivalence, RTL, crossings, routing, grid, placement, DRC and constraints pass; slack, clocks, slew, wells (tool) and drop (tool) are in signoff/pending |
| top hand-off views | `make top-handoff` run on top run 15 (GDS, netlist, SPEF, SDC, Liberty for 3 modes x 3 corners); not yet from a clean checkout |
| scan and BIST netlist simulations | pass on the final netlists of lane run 17 and top run 15: every chain shifts with the staggered phases, fills from its LFSR and unloads a capture; every SRAM's BIST passes (doc/netlist_simulation.rst) |
| flat timing, own figures | scripts written (doc/figures.rst); runs/figures.rst still holds the figures of lane run 16 and top run 13, not rerun on the second pass |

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
| core clock, top | 889 ps | sign-off setup -154.2 ps, hold -36.0 ps | top sign-off, run 15 |
| top insertion delay | balanced to the lanes | top registers 714.2 ps, tap capture flops 686.7 ps, lane clock pins 513 to 538 ps | top run 15 |
| hold buffers, top | under 8% of cell area | 5,076 cells, 370.0 um2, 12.0% (open) | top run 15 |
| SLVT share, top | at most 25% of cells | 0% | top run 15 |
| top static drop, acquisition | 2.0% share | 8.4% VDD, 9.0% VSS as sign-off feeds the lanes (tool row) | top sign-off, run 15 |
| top static drop, shift | 2.0% share | 2.6% VDD, 2.8% VSS (tool row), 152.9 mW | top shift sign-off, run 15 |
| top power, acquisition | - | 480 mW, lanes at 58.3 mW each | top sign-off, run 15 |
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
  SRAM lead is not reached (16 ps late). Hold buffers stay at 2.1%.
- Top timing (run 15). The tree is now 714 ps deep (1,081 ps in run 13):
  each clock gate is copied per region, and `clk` enters mid-west. The
  builder still pads every top branch to the lanes' latency with delay
  chains near the leaves, so paths between regions share little clock path
  and the 5% derates cost about 60 ps of hold on each; hold repair took
  5,076 buffers (12.0%, over the 8% cap) and leaves -36 ps on tap inputs.
  Setup misses are the sum gate's enable (-154.2 ps, from a free register
  to ten copies along the spine) and 15 scan_out ports (-70.9 ps). A common
  trunk that carries the lanes' delay, and the enable's source placed
  centrally, are the next changes. Details in runs/willow_top_layout.rst.
- The free registers' clock leaf (clock control and reset synchronizers)
  reaches 218 ps of slew at TT against 60 ps, and 29 repeater inputs on the
  lanes' scan_out wires reach 0.444 ns; repair at global route kept no slew
  margin at the top.
- Top drop: sign-off reads 8.4% (VDD) and 9.0% (VSS) in acquisition and
  2.6%/2.8% in shift, worst at the middle of a lane. It feeds each lane's
  current into one point at the middle of each of its 13 pin straps, where
  the lane spreads it along the straps. This stands as a 'tool:' row, and
  no own check stands in for it yet. The top's M6 over the lanes is now a
  5.4 um grid that straddles those points (run 13 read 15.3%).
- Sign-off's well check takes the lanes' own n-wells as untapped at the top
  (3,632 listed). It stands as a 'tool:' row; the own flat check
  (`make well-taps`, scripts/well_taps.py, self-test in CI) finds a tap
  contact in every one of the top GDS's 6,938 n-wells.
- The project's figures (runs/figures.rst: flat timing, lane-boundary skew,
  IR at 1.25 times the heavier workload) were not rerun on the second pass
  and still describe lane run 16 and top run 13.
- `make signoff` has not been run end to end from a clean checkout; each
  part of it was run on this commit's flow.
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
