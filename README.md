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

The lane partition is **signed off**: the whole sign-off run of lane run 18
ends in SIGNOFF PASS. The design as a whole is **not signed off**. The top
(top run 17, built on lane run 18) is routed to GDS, and its sign-off run
lists its misses in signoff/pending: setup on the sum gate's enable, inside
the best-offset select and on scan_out, hold on the taps' capture-to-retime
paths, two small clock misses, and the static drop with sign-off's point
feeds (a 'tool:' row; the project's own drop check passes). The well check
of the top stays a 'tool:' row with the project's flat check standing in.
Lane run 18 and top run 17 were built from an empty build folder on the
flow of commit 9c5c78b, which the figures below come from; later commits
hold records only.

## Status

RTL is frozen at commit d652c4a. Each figure below names its run.

| item | state |
|---|---|
| specification, interface, design review | written (doc/) |
| reference model and vectors | done; 23 self-tests pass |
| RTL, both levels | frozen at d652c4a, `OFFSET_LANES` = 4 |
| lane bench (11 runs), top bench (12 runs) | every run passes on RTL, the synthesized and the final netlists (lane run 18, top run 17) |
| mutants | lane 30 of 30 and 20 of 20; top 28 of 30 and 18 of 20, also on the RTL of 16b24c6 (survivors 19 and 92 break a lane-port rule that the top's ports do not show, and the internal checks catch both; 29 and 108 equivalent) |
| coverage (in CI) | lane and top 100% of lines and branches |
| four-state reset check (Icarus) | both levels pass |
| lane, clock tree to GDS | done (lane run 18: run 17 and a scripted ECO stage on the routed database); whole sign-off run SIGNOFF PASS, rebuilt from an empty build folder with the same figures |
| top, clock tree to GDS | done (top run 17, on lane run 18's views), no router marker; timing misses listed below |
| top sign-off run | run on top run 17 and recorded; design, bench, gate simulation, coverage, mutants, equivalence, RTL, crossings, routing, grid, placement, electrical, DRC and constraints pass; slack, clocks, wells (tool) and drop (tool) are in signoff/pending |
| `make -j2 signoff` from an empty build folder | run for lane run 18 and top run 17; the top's FAIL verdict stopped make before its shift run and the own scripts, which then ran by hand with the same commands; the make file now goes on past a failing verdict and fails at the end |
| hand-off views | `make handoff` on lane run 18 and top run 17 (GDS, LEF, netlist, SPEF, SDC, Liberty for 3 modes x 3 corners) |
| scan and BIST netlist simulations | pass on the final netlists of lane run 18 and top run 17 (doc/netlist_simulation.rst) |
| flat timing, own figures | run on lane run 18 and top run 17 (runs/figures.rst, doc/figures.rst) |
| top drop, own check | `make top-ir` (scripts/top_ir.tcl, runs/willow_top_ir.rst): passes on top run 17 (1.51% VDD, 1.79% VSS in acquisition) |

## Targets and results

| target | limit | measured | source |
|---|---|---|---|
| core clock, lane | 889 ps | setup +27.4 ps, hold +2.0 ps over 3 modes x 3 corners | lane sign-off, run 18 |
| lane insertion delay | recorded | 319.3 ps mean register arrival behind a BUFx2 port driver; 194 to 264 ps in the lane's slow func views (no driver) | lane run 17 (tree unchanged in run 18) |
| SRAM clock lead | about 40 ps ahead of the register mean | 16 ps late | lane run 18 |
| hold buffers, lane | under 8% of cell area | 1,138 cells, 83.0 um2, 2.1% | lane run 18 |
| SLVT share, lane | at most 25% of cells | 14.4% (4,002 of 27,708) | lane run 18 |
| lane utilization | 52% at floorplan | 51.98% at floorplan | lane run 18 |
| lane static drop, acquisition | 0.4% share | 0.35% VDD and VSS | lane sign-off, run 18 |
| lane static drop, shift | 0.4% share | passes (power 18.2 mW) | lane shift sign-off, run 18 |
| lane slew | Liberty 320 ps | passes | lane sign-off, run 18 |
| lane power, acquisition | - | 58.3 mW with six SRAMs at 1.6 mW | lane sign-off, run 18 |
| accumulate cycles (lane) | 8,200 | 8,196 | lane bench, test=workload |
| search cycles (lane) | 16,400 | 16,392 | lane bench, test=workload |
| acquisition cycles (top) | 24,640 | 24,599 | top bench, test=workload |
| decision latency | 11 cycles | 8 cycles (RTL and final netlists) | runs/figures.rst |
| lane size | about 24,000 cells | 26,603 synthesized, 27,708 final | lane run 18 |
| core clock, top | 889 ps | sign-off setup -160.1 ps (sum gate enable), -111.4 ps on scan_out; hold -17.7 ps at FF | top sign-off, run 17 |
| top insertion delay | balanced to the lanes | top registers 681.6 ps mean at SS (306 to 749 ps), lane clock pins 438 to 482 ps; at the tree stage the tap capture flops led the mean by 84 ps and the free registers by about 100 ps | runs/figures.rst, top run 17 |
| hold buffers, top | under 8% of cell area | 4,542 cells, 331.3 um2, 10.65% (open) | top run 17 |
| SLVT share, top | at most 25% of cells | 0% | top run 17 |
| top static drop, acquisition | 2.0% share | own check 1.51% VDD, 1.79% VSS (pass); sign-off 6.08%/6.37% with point feeds (tool row) | make top-ir and top sign-off, run 17 |
| top static drop, shift | 2.0% share | own check 0.47% VDD, 0.55% VSS; sign-off 1.90%/1.99% at 152.9 mW (pass) | make top-ir and top shift sign-off, run 17 |
| drop at 1.25 times the heavier workload, levels added | 3% per rail | 2.33% VDD, 2.67% VSS with the own top check (pass); 8.04%/8.40% with sign-off's point feeds (fail) | runs/figures.rst |
| lane clock skew at the top | 30 ps | 44.1 ps over the eight lanes at SS (fail), 19.6 ps at FF; lanes within +42.4 ps of the top's mean at SS (fail) | runs/figures.rst |
| flat timing across the hierarchy | 0 ps | setup -160.1 ps func, -251.0 ps shift (scan_fill port to a lane chain head), -86.9 ps capture at SS; hold +12.4 ps SS, -17.7 ps FF in every mode (as at the top alone) | runs/figures.rst |
| top power, acquisition | - | 480.1 mW, lanes at 58.3 mW each | top sign-off, run 17 |
| top die | about 180 x 610 um | 180.144 x 615.600 um | doc/plan.rst, Die outline |

## Using the repository

Tools: the `signoff` command (the project's sign-off; required), Yosys with
read_slang, OpenROAD and OpenROAD-flow-scripts with the asap7 platform in
`$FLOW_HOME`, Verilator, Icarus Verilog, KLayout and Python 3 with NumPy.

| command | what it does |
|---|---|
| `make ci` | the test command: model self-tests, vectors up to date, four-state reset check, bench, coverage and mutants of both levels, lane placement, floorplan and scan check, early sign-off runs of both levels |
| `make -j2 signoff` | both levels from a clean checkout to GDS, the whole sign-off run of each level (acquisition, then the drop of the shift workload), hand-off views, netlist simulations, the well-tap and drop checks and the figures; the lane's sign-off runs beside the top's flow |
| `make lane-gds`, `make top-gds` | each level's flow to GDS |
| `make handoff` | hand-off views of both levels under build/handoff |
| `make netsim-lane`, `make netsim-top` | scan, capture and BIST simulations of the final netlists |
| `make figures`, `make flat-timing` | the figures that sign-off does not measure, and flat timing in sta |
| `make top-ir`, `make top-ir-self-test` | the project's own static drop check of the routed top, with each lane's current along its straps, and its check on bad inputs |
| `make top-bumps` | regenerate the top's bump feed points and fail on any difference |
| `make model`, `make cases`, `make bench` | model self-tests, vectors, benches |

build/ holds every result; a stage reruns when the content of its inputs
changes. CI runs `.ci/run`, which checks the tools and calls `make ci` (about
35 minutes on this machine). CI does not route; `make -j2 signoff` does, in about
four hours on this machine from an empty build folder. The flow's thread count is fixed at 8, since placement,
the tree and the router repeat their results only at one count.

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

- Top timing (run 17, signoff/pending). The tree is about 700 ps deep, and
  the builder pads every top branch to the lanes' latency near the leaves.
  - The sum gate's enable misses setup by 160.1 ps at SS (19 endpoints):
    from the core reset synchronizer through hold buffers, the enable logic
    and 300 ps of repeated wire to the south-west copy, whose clock sits
    about 110 ps ahead of the mean behind two gates. A registered enable
    beside each copy, or copies whose clocks sit later, is the fix; the
    first is an RTL change.
  - 22 scan_out ports miss their one-cycle bound by up to 111.4 ps: the
    lanes' clock-to-scan_out arcs take about 480 ps, and the 100 um wire
    limit gave each net ten repeaters (about 520 ps to the north edge).
  - The best-offset select misses by up to 82.8 ps.
  - Hold misses by 17.7 ps at FF on 85 capture-to-retime paths of the
    taps, whose capture flops lead the mean on purpose; hold repair stopped
    at its buffer cap, and hold buffers are 10.65% of cell area.
  - Trial run 18 (runs/willow_top_layout.rst), with a 180 um wire limit in
    repair after the tree, read -53.1 ps on the enable and -123.8 ps on
    scan_out; it is not committed.
- Clocks (run 17): the decision port's register sits 47.5 ps after the mean
  of the port registers (at most 44.45 ps), and four free-register clock
  pins reach 60.7 ps of slew at TT (at most 60 ps).
- Sign-off's own drop check feeds each lane's current at one point per
  strap and reads 6.08%/6.37% on top run 17's 6.25 um M8-M9 mesh; that row
  stays a 'tool:' row. The project's own check (`make top-ir`) spreads the
  current along the straps and passes at 1.51% and 1.79%.
- Sign-off's well check takes the lanes' own n-wells as untapped at the top
  (3,632 listed, the same on top runs 16 and 17). It stands as a 'tool:'
  row; the own flat check (`make well-taps`, scripts/well_taps.py,
  self-test in CI) finds a tap contact in every one of the top GDS's 6,938
  n-wells.
- The lane's SRAM clock branch (gate, column buffer, SRAM buffer) is 227 ps
  deep behind a gate that already sits on the port net, so the planned 40 ps
  SRAM lead is not reached (16 ps late). The lane still passes hold with
  2.1% hold buffers.
- The eight lanes' clock pins spread 44.1 ps at SS against the project's
  30 ps, and lane 6 sits 42.4 ps after the top's mean; FF passes. Moving the
  lane gates' feeds in the tree was tried twice and made the spread worse.
- Flat timing in shift reads -251.0 ps from the `scan_fill` port to a lane
  chain head, since the lane's `scan_fill` input is not registered at its
  edge, and leaves 780 endpoints unconstrained (75 in func), which were not
  analysed.
- The own drop check counts the top's own cells at 2.0 mW in shift, an
  estimate; the top's shift sign-off run implies about 7 mW.
- The lane's shift and capture timing views have no arcs behind its clock
  gates, because OpenSTA passes no edge through an ICG whose SE is held.
- The top bench's shift run has no window figures, so the top's shift power
  counts its reset and setup time too.
- Top mutant survivors 19 and 92 (result gate enable, `pair_last`) change
  nothing that reaches the top's ports. The internal checks
  (`python3 tb/internal/run.py`) catch both at the lanes' result ports, but
  sign-off's mutant run flattens the lanes and cannot run them, so both stay
  survivors there (Design review, Top mutant survivors). 29 and 108 are
  equivalent.
- No scenario produces a negative correlation: the scores of hypotheses h
  and h xor 2 add to 64, so totals are never negative and their sign bits
  and top bits are unreachable.
- With both resets asserted together at their minimum lengths, a lane's
  core leaves reset up to two ring cycles before the lane's ring reset
  arrives from the top's synchronizer. Only the benches' random-state runs
  cover that window.
- The lane's `scan_fill` input is not registered at the lane edge.
- The four-state reset check sees an unknown only where it reaches a port.
