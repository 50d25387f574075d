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

The placed top of top runs 36 to 42 (one placement): the eight lanes in
two columns, the spine between them with the clock control and the sum
pipeline, the tap capture strip on the west edge and the decision port on
the east edge.

The lane partition is **signed off**: the whole sign-off run of lane run 18
ends in SIGNOFF PASS, and so do its rebuilds from clean clones (runs 26,
31 and 39, each with lane run 18's netlist and figures) and a run with the
release bars (`--release`) on its rebuild in run 22. The design as a whole
is **not signed off**, and release 1.0 is not named.

The best top is **top run 42**, on lane run 18: run 36's routed database
(the stages before the ECO stage are unchanged since ba35a99, whose clean
build, run 39, gave the same databases file for file) through the ECO stage, swap stage, hold stage and final stage of
commit 2d66dcb, to GDS. Its whole sign-off run (with `--record`, which
renewed runs/signoff.csv) ends in **SIGNOFF OPEN**: 26 checks pass, and
three rows stay open:

- sdc: the scan port budgets in shift read against the mean clock arrival
  (not a tool row: the locked port rule counts every budget from the mean
  arrival, where the requirements time a port on a divided clock against
  that clock at the boundary; the ports' timing itself passes);
- ir: sign-off's drop with point feeds ('tool:' row; the own check
  `make top-ir` passes at 1.51% and 1.79%);
- lvs wells ('tool:' row; the own flat check `make well-taps` passes).

Setup passes at every corner (+15.0 ps at SS on the tap inputs; the scan
lockup latches read 0 ps, as latches do) and hold too (+4.4 ps at FF,
+16.8 ps at SS). The decision port's registers stand 19.2 ps from the
mean arrival (limit 44.45 ps), and the worst slew is 0.318 ns against
0.32 ns. DRC, equivalence, gate simulation, mutants (28 of 30, survivors
19, 29 and 92 as before) and the clocks check pass.

Run 42's ECO stage works on the routed wires (runs/willow_top_layout.rst,
Top runs 38 to 42): it gives back any hold cell whose path keeps 10 ps of
hold slack at both corners without it (1,115 cells), replaces each delay
cell that must stay by the smallest one that keeps that slack (695
cells, 20.9 um2), leaves the cells on the input ports' paths as they are,
and repairs the tap inputs and `dec_ready` from the register that
sign-off picks at FF, with 8.5 ps kept at FF alone, since flat timing
counts them about 8 ps lower. The top's hold cells come to 7.54% of its
cell area (run 37: 8.33%), and flat timing passes.

On its final netlists the top scan simulation (all 72 chains), the BIST
of all 48 SRAMs through the top's ring ports, the four-state reset check
and the flat well-tap check pass, and `make handoff` delivers 46 files
with the sign-off record. Its figures pass 25 rows, every one of the
project's own, and the two drop rows with sign-off's point feeds are OPEN
on their 'tool:' row (the own check passes at 2.33% and 2.67%).

`make -j2 signoff` from a clean clone of commit ba35a99 (top run 37's
flow) with an empty build folder, top run 39, ran end to end in 3 h 17 min
48 s. Its results equal run 37's, which the README of that commit gives: lane
SIGNOFF PASS; top SIGNOFF OPEN on the same three rows, with 27 checks
passed, the record check among them; every stage database of the top the
same file as run 37's (the global route database alone differs in its
bytes, with the same log and the same routed database after it); GDS of
both levels the same as run 37's apart from header dates; the figures
file the same as run 37's line for line. No clean `make signoff` has run
at commit 2d66dcb; it would repeat run 39 up to the ECO stage and then
run 42's stages.

The figures below come from lane run 18 and top run 42 unless a row names
another run.

## Status

RTL was frozen at commit d652c4a and changed at the top after freeze, with
top run 17's sign-off paths as the reasons (registered sum gate enable,
23-bit unsigned totals, registered `scan_fill`; doc/plan.rst), and again
for the best-offset select's routed misses of runs 21 to 33 (the root's
early choice and the select's input register; doc/plan.rst, Compare
tree). The lane's RTL is unchanged. Each figure below names its run.

| item | state |
|---|---|
| specification, interface, design review | written (doc/); the new clock tree reviewed once (findings 16 to 23) |
| reference model and vectors | done; 23 self-tests pass |
| RTL | lane frozen at d652c4a; top changed after freeze (commits 25206c2, 8dbd9b0, 16b24c6; the select: ccd3981, 5a5b8b2), `OFFSET_LANES` = 4 |
| lane bench, top bench (16 runs) | every run passes on RTL and on the synthesized and final netlists (lane run 18; top runs 30, 31, 37, 39, 41 and 42) |
| top internal checks | 12 runs pass (sum gate open whenever used, the 8-cycle pauses after `scan_en` and `scan_fill` changes, `scan_fill` held in function, the lanes' result ports, the compare tree's early choice); in CI |
| mutants | lane 30 of 30 and 20 of 20; top 28 of 30 and 19 of 20 on 9a586aa, ccd3981, 5a5b8b2 and in the sign-off runs of top runs 37 to 42 (survivors 19 and 92 break a lane-port rule that the top's ports do not show and the internal checks catch; 29 changes no output, which a proof in CI shows) |
| coverage (in CI) | lane and top 100% of lines and branches |
| four-state reset check (Icarus) | both levels pass |
| lane, clock tree to GDS | lane run 18 (run 17 and a scripted ECO stage); whole sign-off run SIGNOFF PASS |
| top, clock tree to GDS | top run 42: run 36's tree (the decision port on a copy of its own, 25 ps ahead), global route and routing, the scripted ECO stage of d41d329 (1,115 hold cells given back, 697 delay cells made smaller, the tap inputs repaired from sign-off's FF reference, every net routed again), the swap stage (8 drivers to LVT for slew, 10 cells to LVT for setup, 8 to RVT for hold) and the hold stage of 42ce47a (FF alone, 1 cell to RVT); no router marker |
| top sign-off run | top run 42 (commit 2d66dcb's flow, with `--record`): SIGNOFF OPEN, 26 checks pass, open only sdc (scan ports against the mean arrival) and the 'tool:' rows ir and wells. Top runs 37, 38, 39 and 41 the same three rows |
| hand-off views | `make handoff` on lane run 18 and top run 42: 46 files and a manifest under build/handoff (GDS, LEF, Liberty for 3 modes x 3 corners, netlists, SPEF for 3 corners, SDC by mode, the sign-off record of run 42); also on runs 39 (clean clone) and 41 |
| scan and BIST netlist simulations | on top run 42 and lane run 18: top scan through all 72 chains passes (top chains of 478 and 479 flops); the BIST of all 48 SRAMs through the top's ring ports on the top's and the lanes' final netlists (`make netsim-top-bist`) passes both runs; xcheck and the well-tap check pass. Run 39 (clean clone) ran the lane's scan and BIST as well, which pass |
| flat timing, own figures | run on lane run 18 and top run 42 (runs/figures.rst): 25 pass, 2 open on the 'tool:' drop row, none fails; flat setup and hold pass in every mode at both corners; top hold cells 7.54% pass |
| top drop, own check | `make top-ir` passes on top run 42 (1.51% VDD, 1.79% VSS in acquisition; 0.47% and 0.55% in shift), as on runs 30 and 37 |
| `make signoff` from a clean clone | top run 39, commit ba35a99 (top run 37's flow), ran end to end in 3 h 17 min 48 s beside other runs and ended `make signoff: not passed: figures`: lane SIGNOFF PASS (lane run 18's netlist and figures); top SIGNOFF OPEN on sdc, ir and wells with 27 checks passed, the record check among them; netlist simulations, xcheck, well taps, hand-off views (46 files) and top-ir pass; figures 22 pass, 3 fail (run 37's: top hold cells 8.33%, flat hold -3.0 and -1.3 ps), 2 open. Every top database, the final netlists, both GDS files (apart from header dates) and the figures file are the same as run 37's. No clean run at 2d66dcb yet |
| release 1.0 | not named: the top is open on the sdc row, which is not a tool row, and the clean `make signoff` (run 39) ran on run 37's flow, not on run 42's. `signoff run --release` ends in SIGNOFF PASS on the lane (29 checks, run 22); on top run 37 (commit c84289d) it ends in SIGNOFF FAIL with 27 checks passed, the record check among them, and ir, lvs and sdc failed: the release bars take the three pending rows as failures; not run on run 42 |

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
| acquisition cycles (top) | 24,640 | 24,600 | top bench, test=workload (commit 5a5b8b2) |
| decision latency | 11 cycles | 9 cycles (RTL and final netlists) | runs/figures.rst, top run 42 |
| lane size | about 24,000 cells | 26,603 synthesized, 27,708 final | lane run 18 |
| top size | about 13,000 cells | 10,647 synthesized, 17,126 final (logic cells) | top run 42 |
| core clock, top | 889 ps | setup passes at every corner (+15.0 ps at SS on the tap inputs, lockup latches at 0 ps; +29.6 ps at FF); hold passes (+4.4 ps at FF in every mode, +16.8 ps at SS) | top sign-off, top run 42 |
| scan ports in shift | tester window (doc/interface.rst, Tester timing) | scan_in, scan_out and scan_phase pass setup and hold at SS and FF; the budgets read against the mean arrival are in signoff/pending | top sign-off, top run 42 |
| top insertion delay | balanced to the lanes | top registers 594.0 ps mean at SS (58.8 to 662.1 ps), lane clock pins 330.9 to 354.1 ps | runs/figures.rst, top run 42 |
| clocks (port registers, clock slew) | sign-off's clocks check | passes; decision port registers within 19.2 ps of the mean at SS (44.45 ps allowed; run 31: 48.4 ps) | top sign-off, top run 42 |
| lane clock skew at the top | 30 ps | 23.3 ps over the eight lanes at SS, 19.3 ps at FF (pass); lanes within -21.6 ps of the top's mean at SS and -11.0 ps at FF (pass) | runs/figures.rst, top run 42 |
| hold buffers, top | under 8% of cell area | 2,535 cells, 210.1 um2, 7.54% of 2,786.2 um2 (pass; run 37: 8.33%, run 38: 7.86%) | runs/figures.rst, top run 42 |
| SLVT share, top | at most 25% of cells | 0% | top run 42 |
| top slew | Liberty 320 ps | passes, 318.1 ps at worst at SS (the net of place2610) | top sign-off, top run 42 |
| top static drop, acquisition | 2.0% share | own check 1.51% VDD, 1.79% VSS (pass); sign-off 6.08%/6.37% with point feeds (tool row) | make top-ir and top sign-off, top run 42 |
| top static drop, shift | 2.0% share | own check 0.47% VDD, 0.55% VSS; sign-off passes at 152.6 mW over the fill window | make top-ir and top shift sign-off, top run 42 |
| drop at 1.25 times the heavier workload, levels added | 3% per rail | 2.33% VDD, 2.67% VSS with the own top check (pass); 8.05%/8.41% with sign-off's point feeds (open, tool row) | runs/figures.rst, top run 42 |
| flat timing across the hierarchy | 0 ps | setup and hold pass in every mode at both corners: setup 0.0 ps at SS (the lockup latches), +29.6 ps at FF; hold +0.7 ps (func) and +2.2 ps (capture) at FF on `tap_data[504]`, +16.8 ps at SS; every unconstrained endpoint listed with its reason (run 41: hold -3.6 ps at FF on `dec_ready`; run 37: -3.0 ps on three tap inputs) | runs/figures.rst, top run 42 |
| top power, acquisition | - | 481.0 mW, lanes at 58.3 mW each | top sign-off, top run 42 |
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
last landed CI run took 934 s. Dry runs took 1,271 s for commit 3ca3294,
1,168 s for commit c4ff3b4, 1,174 s for commit 8d11de2, 1,104 s for
commit be827ef and 1,081 s for commit d41d329 (13 steps pass), each
beside a routing or sign-off run; the dry run of f41f6b6 failed its xcheck step on
Icarus's message about the compare tree's unused node 0 (Open items)
(runs/ci_time.rst has the steps of earlier runs). CI does not route.
`make -j2 signoff` does: run 39 ran end to end in 3 h 17 min 48 s, beside
other runs (run 31 built the lane to GDS in 52 min and the top to GDS
about 2 h 10 min after it started). The flow's thread count is
fixed at 8, since placement, the tree and the
router repeat their results only at one count. Runs of one commit parted at
the top's tree repair stage until commit 7487565 took `optimize_mirroring`
out of the top's stages; since then the top's stages have given the same
databases on repeated runs up to global route, and runs 32 to 41 were built
with that flow. Run 39 repeated run 37's every database after it as well,
to GDS (the global route database aside, whose bytes differ while its log
and the routed database after it do not).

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

- No `make signoff` from an empty build folder has run at commit 2d66dcb,
  the flow of top run 42. Run 39 ran it at ba35a99 (run 37's flow) and
  repeated run 37 file for file; at 2d66dcb it would repeat run 36 up to
  the ECO stage and then run 42's stages, which were not run twice.
- Margins are small: setup +15.0 ps at SS on the tap inputs, hold +4.4 ps
  at FF on tap capture to retime paths, flat hold +0.7 ps at FF, slew
  1.9 ps under the limit on the net of `place2610`.
- The port budgets count from the register that `at_mean_arrival` picks,
  and the pick depends on the corners loaded. With both corners loaded,
  each run's global route stage picked another register (runs 33 to 36:
  `u_core_reset_sync`, `u_dec_port.dec_rotation[15]`,
  `u_best_select.node_hyp[1][2]`, `u_best_select.decision_hyp[17]`), and
  its hold repair of the tap inputs then added from 318 to 1,023 buffers.
  The ECO stage, on the routed wires, gave 975 of them back in run 36.
  Since commit d41d329 the ECO stage repairs the tap inputs from the
  register that sign-off picks at FF alone.
- Flat hold passes by 0.7 ps at FF (func) on `tap_data[504]`: flat timing
  counts the port budgets from the mean over every register, the lanes'
  included, about 8 ps earlier at FF than the top's own reference, and the
  ECO stage keeps the tap inputs and `dec_ready` 8.5 ps above sign-off's
  FF reading to cover it (runs 37, 38 and 41 missed by 3.0, 1.3 and
  3.6 ps).
- In the flow's capture and shift sessions, which read the lane's capture
  and shift views, 9 `ring_out_data` ports read -110.3 ps against their
  one-cycle bound: those views' clk-to-`ring_out_data` arcs (398 ps)
  carry the lane's own clock insertion, which the bound ignores. Sign-off
  times every mode with the lane's func view, and flat timing reads those
  ports inside its worst figure, so this is not counted as a miss.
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
- Top runs 38, 41 and 42 were built on run 36's routed database (which run 39
  rebuilt file for file at ba35a99) in build folders of their own, with
  their sign-off, netlist simulations, hand-off views and figures run in
  steps, not as one `make signoff`. The xcheck harness lists Icarus's
  message about the compare tree's unused node 0 (`pick_left[0]`,
  `pick_right[0]`, `take_right[0]`): driving that element in the RTL
  changed the synthesized netlist (10,822 cells against 10,647), so the
  RTL stays as these runs were built.
- The swap stage's slew step also swapped seven input buffers that drive
  lane pins (276 to 425 ps of slew); lane pins state no slew limit, so
  this only costs leakage.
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
