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

<img src="doc/images/willow_top_placed.png" alt="Placed top: eight lanes in two columns on the spine, with the channels between rows" width="150">

The placed top (top run 25; run 29 keeps its placement): the eight lanes in two columns, the spine
between them with the clock control and the sum pipeline, the tap capture
strip on the west edge and the decision port on the east edge.

The lane partition is **signed off**: the whole sign-off run of lane run 18
ends in SIGNOFF PASS, and so do the sign-off run of its rebuild from a
clean clone (run 26, same figures) and a run with the release bars
(`--release`) on its rebuild in run 22. The design as a whole is **not
signed off**, and release 1.0 is not named.

The best top is **top run 29**, on lane run 18: the flow of commit
f06303d to global route, of commit d9bf356 for the ECO stage, and of
commit 42f3d14 for the swap stage, the final stage and GDS, all built with
`make` from run 25's detail-placed database (stages 1 to 9 unchanged). Its
whole sign-off run (with `--record`) ends in **SIGNOFF OPEN** with four
open rows:

- slack: hold -0.6 ps at FF on one tap input, `tap_valid[3]` (func; -0.2 ps
  in capture); setup passes at every corner (not a tool row);
- sdc: the scan port budgets in shift read against the mean clock arrival
  (not a tool row; the ports' timing itself passes);
- ir: sign-off's drop with point feeds ('tool:' row; the own check
  `make top-ir` passes at 1.51% and 1.79%);
- lvs wells ('tool:' row; the own flat check `make well-taps` passes).

It passes DRC, setup at every corner, slew, the clocks check,
equivalence, gate simulation and mutants. On its final netlists the lane scan and BIST simulations, the top's
scan simulation through all 72 chains and the BIST of all 48 SRAMs through
the top's ring ports pass, and so does the flat well-tap check. Run 29
shares the select's registers on one sum gate copy, keeps the clock tree
builder's dummy loads off the gate outputs, gives back tap hold cells that
the routed extraction does not need, and swaps cells on near hold paths to
RVT one at a time (runs/willow_top_layout.rst, Top run 29).

Top run 25 with its swap stage was the best top before it: SIGNOFF OPEN
with setup -14.7 ps at SS on 3 select endpoints, 3,248 hold cells (9.86%).

Top run 26 is `make -j2 signoff` from a clean clone of commit 096db0d with
an empty build folder (before the swap stage). Its lane repeats lane run
18's sign-off figures. Its top parted from run 25 at the clock balance
stage, although their tree repair databases hold the same cells, places
and nets, and its ECO stage ended at -52.8 ps of setup and -2.9 ps of hold
at FF on the flow's extraction. Its top sign-off ends in SIGNOFF FAIL on
electrical (that commit's pending list still held a slew row with nothing
under it) and record (runs/signoff.csv then held run 20's figures), with
slack, sdc, drop and wells open. Its netlist simulations, well-tap check,
hand-off views and `make top-ir` pass, its figures fail 13 rows, and the
run ended after 4 h 16 min with `make signoff: not passed: figures
willow_top-acquisition` (runs/willow_top_layout.rst, Top run 26).

The figures below come from lane run 18 and top run 29 unless a row names
another run; rows that name top run 25 were not measured again on run 29.

## Status

RTL was frozen at commit d652c4a and changed at the top after freeze, with
top run 17's sign-off paths as the reasons (registered sum gate enable,
23-bit unsigned totals, registered `scan_fill`; doc/plan.rst). The lane's
RTL is unchanged. Each figure below names its run.

| item | state |
|---|---|
| specification, interface, design review | written (doc/); the new clock tree reviewed once (findings 16 to 23) |
| reference model and vectors | done; 23 self-tests pass |
| RTL | lane frozen at d652c4a; top changed after freeze (commits 25206c2, 8dbd9b0, 16b24c6), `OFFSET_LANES` = 4 |
| lane bench, top bench (16 runs) | every run passes on RTL and on the synthesized and final netlists (lane run 18, top run 29) |
| top internal checks | 12 runs pass (sum gate open whenever used, the 8-cycle pauses after `scan_en` and `scan_fill` changes, `scan_fill` held in function, the lanes' result ports); in CI |
| mutants | lane 30 of 30 and 20 of 20; top 28 of 30 and 19 of 20 on 9a586aa (survivors 19 and 92 break a lane-port rule that the top's ports do not show and the internal checks catch; 29 changes no output, which a proof in CI shows; 108 is caught since the SRAM model inverts a read that meets a write) |
| coverage (in CI) | lane and top 100% of lines and branches |
| four-state reset check (Icarus) | both levels pass |
| lane, clock tree to GDS | lane run 18 (run 17 and a scripted ECO stage); whole sign-off run SIGNOFF PASS |
| top, clock tree to GDS | top run 29: the tree (the select on one sum gate copy, no dummy loads on the gate outputs), global route, routing, the scripted ECO stage (tap hold cells given back, every net routed again) and the swap stage on the routed database; no router marker |
| top sign-off run | SIGNOFF OPEN on top run 29 (`--record`, layout of commit 42f3d14; 25 checks pass): slack (hold -0.6 ps at FF on one tap input), sdc (scan ports against the mean arrival), ir (tool) and wells (tool) open; DRC, setup, slew, clocks, equivalence, gate simulation and mutants pass |
| hand-off views | `make handoff` on lane run 18 and top run 29: 47 files under build/handoff (the script reports 46 and writes its manifest besides: GDS, LEF, Liberty for 3 modes x 3 corners, netlists, SPEF for 3 corners, SDC by mode, the sign-off record) |
| scan and BIST netlist simulations | on top run 29 and lane run 18: lane scan and BIST pass; top scan through all 72 chains passes; the BIST of all 48 SRAMs through the top's ring ports on the top's and the lanes' final netlists (`make netsim-top-bist`) passes both runs |
| flat timing, own figures | run on lane run 18 and top run 29 (runs/figures.rst): 21 pass, 6 fail (drop at 1.25 times with sign-off's point feeds, flat setup and hold); top hold cells 7.65% and the lanes against the top's mean pass |
| top drop, own check | `make top-ir` passes on top run 29 (1.51% VDD, 1.79% VSS in acquisition; 0.47% and 0.55% in shift) |
| `make signoff` from a clean clone | run 26 (commit 096db0d, before the swap stage) ran to its end in 4 h 16 min: the lane to GDS and SIGNOFF PASS with lane run 18's figures; the top to GDS, its sign-off FAIL on electrical (a stale slew row) and record, with setup -52.8 ps on 89 select endpoints and hold -2.9 ps at FF on one endpoint; netlist simulations, well taps, hand-off views and top-ir pass; figures fail 13 rows. It parted from run 25 at the clock balance stage. Not run again for run 29's commit: a clean run of commit 3a8fc46 was started beside run 28 and stopped after its lane reached GDS (54 min; lane netlist the same as lane run 18's) when run 28's routed timing missed and run 29 took its place |
| release 1.0 | not named: the top is not signed off. `signoff run --release` ends in SIGNOFF PASS on the lane (29 checks) and in SIGNOFF FAIL on top run 25 with its swap stage, on ir, lvs, slack and sdc, its four open rows (26 checks pass); not run on top run 29 |

## Targets and results

| target | limit | measured | source |
|---|---|---|---|
| core clock, lane | 889 ps | setup +27.4 ps, hold +2.0 ps over 3 modes x 3 corners | lane sign-off, run 18 |
| lane insertion delay | recorded | 241.5 ps mean register arrival behind the lane's clk pin at SS (101.2 to 259.0 ps), 147.1 ps at FF | runs/figures.rst, lane run 18 |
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
| decision latency | 11 cycles | 8 cycles (RTL and final netlists) | runs/figures.rst, top run 29 |
| lane size | about 24,000 cells | 26,603 synthesized, 27,708 final | lane run 18 |
| top size | about 13,000 cells | 10,155 synthesized, 17,085 final (logic cells) | top run 29 |
| core clock, top | 889 ps | setup passes at every corner (0.0 ps at SS, +2.5 ps at FF); hold -0.6 ps at FF on one tap input, `tap_valid[3]` (fail), +11.2 ps at SS; top run 25 with its swap stage: setup -14.7 ps at SS on 3 select endpoints | top sign-off, top run 29 and run 25 |
| scan ports in shift | tester window (doc/interface.rst, Tester timing) | scan_in, scan_out and scan_phase pass setup and hold at SS and FF; the budgets read against the mean arrival are in signoff/pending | top sign-off, top run 29 |
| top insertion delay | balanced to the lanes | top registers 588.3 ps mean at SS (59.7 to 658.9 ps), lane clock pins 333.5 to 358.8 ps | runs/figures.rst, top run 29 |
| clocks (port registers, clock slew) | sign-off's clocks check | passes | top sign-off, top run 29 |
| lane clock skew at the top | 30 ps | 25.3 ps over the eight lanes at SS, 20.2 ps at FF (pass); lanes within -13.3 ps of the top's mean at SS and +14.9 ps at FF (pass) | runs/figures.rst, top run 29 |
| hold buffers, top | under 8% of cell area | 2,275 cells, 212.4 um2, 7.65% of 2,775.2 um2 (pass; run 25: 9.86%) | runs/figures.rst, top run 29 |
| SLVT share, top | at most 25% of cells | 0% | top run 29 |
| top slew | Liberty 320 ps | passes | top sign-off, top run 29 |
| top static drop, acquisition | 2.0% share | own check 1.51% VDD, 1.79% VSS (pass); sign-off 6.08%/6.38% with point feeds (tool row) | make top-ir and top sign-off, top run 29 |
| top static drop, shift | 2.0% share | own check 0.47% VDD, 0.55% VSS; sign-off passes at 152.7 mW over the fill window | make top-ir and top shift sign-off, top run 29 |
| drop at 1.25 times the heavier workload, levels added | 3% per rail | 2.33% VDD, 2.68% VSS with the own top check (pass); 8.05%/8.41% with sign-off's point feeds (fail) | runs/figures.rst, top run 29 |
| flat timing across the hierarchy | 0 ps | setup -40.9 ps at SS in func and capture, from `scan_in[66]` into lane 7's scan head under the one-cycle bound that those modes put on the scan ports (the top alone passes); shift passes; hold -5.7 ps (func) and -5.5 ps (capture) at FF, +11.2 ps at SS; every unconstrained endpoint listed with its reason | runs/figures.rst, top run 29 |
| top power, acquisition | - | 481.7 mW, lanes at 58.3 mW each | top sign-off, top run 29 |
| top die | about 180 x 610 um; outline goal 110,897 um2 | 180.144 x 615.600 um, 110,896.6 um2 | doc/plan.rst, Die outline; top sign-off |

## Using the repository

Tools: the `signoff` command (the project's sign-off; required), Yosys with
read_slang, OpenROAD and OpenROAD-flow-scripts with the asap7 platform in
`$FLOW_HOME`, Verilator, Icarus Verilog, KLayout and Python 3 with NumPy.

| command | what it does |
|---|---|
| `make ci` | the test command: model self-tests, vectors up to date, four-state reset check, bench, coverage and mutants of both levels, the top's internal checks, lane placement, floorplan and scan check, early sign-off runs of both levels |
| `make -j2 signoff` | both levels from a clean checkout to GDS, the whole sign-off run of each level (acquisition, then the drop of the shift workload), hand-off views, netlist simulations, the well-tap and drop checks and the figures; the lane's sign-off runs beside the top's flow |
| `make lane-gds`, `make top-gds` | each level's flow to GDS |
| `make handoff` | hand-off views of both levels with their sign-off record and a manifest under build/handoff, from the routed lane and top of one build, after both sign-off runs |
| `make netsim-lane`, `make netsim-top`, `make netsim-top-bist` | scan, capture and BIST simulations of the final netlists; the last runs every lane's BIST through the top's ring ports |
| `make figures`, `make flat-timing` | the figures that sign-off does not measure, and flat timing in sta |
| `make top-ir`, `make top-ir-self-test` | the project's own static drop check of the routed top, with each lane's current along its straps, and its check on bad inputs |
| `make top-bumps` | regenerate the top's bump feed points and fail on any difference |
| `make model`, `make cases`, `make bench` | model self-tests, vectors, benches |

build/ holds every result; a stage reruns when the content of its inputs
changes. CI runs `.ci/run`, which checks the tools and calls `make ci`. The
last landed CI run took 1,128 s. Dry runs took 1,747 s in their steps for
commit a0e4c25, beside routing and sign-off runs, 1,458 s for commit
e1f9899, and 918 s for commit 78e93ae (13 steps pass; a dry run of the flow before its last swap stage change took 1,170 s) (runs/ci_time.rst has the steps of earlier runs). CI does not route. `make -j2 signoff` does:
run 26 built the lane to GDS in 51 min and the top to GDS 2 h 25 min after
it started, beside run 25. The flow's thread count is fixed at 8, since
placement, the tree and the router repeat their results only at one count.
Even so, runs 25 and 26 of one commit part at the clock balance stage:
their tree databases are the same byte for byte, and their tree repair
databases hold the same cells, places and nets.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file: common/, lane/, top/ |
| sim/ | behavioural model of the SRAM macro |
| model/ | Python reference model and vector generator |
| tests/cases/ | generated vectors (with their generator in model/) |
| tb/ | testbenches of both levels, the top's internal checks, netlist simulation and latency harnesses |
| constraints/ | SDC by mode for each level |
| flow/ | synthesis configuration and OpenROAD stages for each level, make files |
| signoff/ | sign-off configurations, workloads, bump feed points, locked limits, pending list |
| scripts/ | CI steps, floorplan and scan check, bump generator, figures, flat timing, netlist simulation, pictures |
| doc/ | specification, interface, design review, netlist simulation, figures, layout pictures |
| runs/ | run table, run records, recorded sign-off figures |

## Open items and known weaknesses

- Top hold (run 29): -0.6 ps at FF on one tap input, `tap_valid[3]`, in
  func (-0.2 ps in capture). Sign-off counts the tap budgets from
  `u_lane_sum.half_hyp[1][25]`, the swap stage from
  `u_dec_port.dec_swap[7]`, and the stage found no LVT cell on that path
  to swap. A hold buffer there needs the router; an ECO round that reads
  sign-off's register is the next change.
- The select passes setup in run 29, but only after the swap stage: its
  three worst endpoints (`node_hyp[1][22]`, `[1][18]`, `[1][21]`) read
  -17.9 ps once every net was routed again, where the ECO stage's repair
  had read +31 ps or more on its own estimate of its changes. The cause of
  that 48 ps was not found. The registers at the end of these paths stand
  away from their muxes (placement, unchanged since run 25).
- The flow does not repeat itself from the clock balance stage on: run 26,
  the same commit as run 25 without the swap stage, missed the select by
  52.8 ps on 89 endpoints. `make signoff` from a clean clone was not run
  for run 29's commit.
- Hold buffers at the top pass in run 29 (2,275 cells, 7.65% of the cell
  area against 8%; run 25: 9.86%): the tree stage no longer hangs the
  builder's dummy loads on the gate outputs (904 hold cells in the tree
  repair against 2,223 in run 28), and the ECO stage gave back 571 tap hold
  cells that its extraction did not need. The margin is small.
- The port budgets count from the register that `at_mean_arrival` picks,
  and each extraction of one database may pick another: on run 25 the
  tap inputs read +0.7 ps of hold at FF from one pick and -5.6 ps from
  another. Sign-off read +0.7 ps. The swap stage picks on the routed wires
  as sign-off does, and on run 29 still picked another register than
  sign-off; its hold margin is now 10 ps for that reason.
- Flat timing (run 29): setup -40.9 ps at SS in func and capture from
  `scan_in[66]` into lane 7's scan head, under the one-core-cycle bound
  that those modes put on the scan ports, which the lane's func view does
  not carry (run 25: -82.4 ps from `scan_in[69]`). Flat hold misses by
  5.7 ps (func) and 5.5 ps (capture) at FF on tap inputs (`tap_valid[3]`
  first), where flat timing picks its reference register among the
  lanes' registers too.
- The scan port budgets in shift count from the clk edge at the port, as
  the tester sees it, while sign-off's port rule counts every budget from
  the mean clock arrival, so its sdc check reads the same window 0.582 ns
  earlier (pending row). The requirements give a port on a divided clock
  that clock or its phase at the boundary, which the constraints follow.
  The timing of the scan ports passes.
- Sign-off's own drop check feeds each lane's current at one point per
  strap and reads 6.08%/6.38% on the 6.25 um M8-M9 mesh (a 'tool:' row).
  The project's own check (`make top-ir`) spreads the current along the
  straps and passes at 1.51% and 1.79%. Its top-cell powers (13.4 mW in
  acquisition, 2.0 mW in shift) are estimates.
- Sign-off's well check takes the lanes' own n-wells as untapped at the top
  (3,632 listed, the same on top runs 16 to 25). It stands as a 'tool:'
  row; the own flat check (`make well-taps`) finds a tap contact in every
  n-well of the top's GDS.
- The hand-off views of lane run 18's timing (its Liberty) are written
  with the constraints read before the lane's parasitics, as when the top
  was built; the lane's hand-off SDC now reads sign-off's extraction first.
  The lane's view script was left as it is, because the top's stages hash
  it.
- Top run 29 was built on lane run 18's layout as rebuilt by run 22 (the
  same sign-off figures), from run 25's detail-placed database, and its
  swap stage was run five times on one ECO database as the stage changed
  (runs/willow_top_layout.rst, Top run 29); the last is the stage of
  commit 42f3d14. Its
  sign-off, netlist simulations, hand-off views and figures ran on its own
  build folder in steps, not as one `make signoff`.
- The ring registers, behind the ring clock mux, are not among the
  balanced groups (review finding 20): 71 registers sit about 54 ps after
  the mean at the tree stage.
- The sum pipeline's gate is open through the whole search, since its
  enable is registered a cycle early; its clock power over the search was
  not measured on its own.
- `willow_pkg` keeps `SUM_W`, which nothing reads any more, because the
  package is an input of the signed-off lane.
- The lane's SRAM clock branch (gate, column buffer, SRAM buffer) is 227 ps
  deep behind a gate that already sits on the port net, so the planned 40 ps
  SRAM lead is not reached (16 ps late). The lane still passes hold with
  2.1% hold buffers.
- The lane's shift and capture timing views have no arcs behind its clock
  gates, because OpenSTA passes no edge through an ICG whose SE is held.
- Top mutant survivors 19 and 92 break a lane-port rule that the top's
  ports do not show, and 29 can change no output (Design review, Top mutant
  survivors).
- No scenario produces a negative correlation (doc/plan.rst, Correlation),
  so the lanes' score bits 21 and 20 are left unread at the top.
- With both resets asserted together at their minimum lengths, a lane's
  core leaves reset up to two ring cycles before the lane's ring reset
  arrives from the top's synchronizer. Only the benches' random-state runs
  cover that window.
- The four-state reset check sees an unknown only where it reaches a port.
