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

The placed top of top runs 36 to 43 (one placement): the eight lanes in
two columns, the spine between them with the clock control and the sum
pipeline, the tap capture strip on the west edge and the decision port on
the east edge.

The lane partition is **signed off**: the whole sign-off run of lane run 18
ends in SIGNOFF PASS, and so do its rebuilds from clean clones (runs 26,
31, 39 and 43, each with lane run 18's netlist and figures) and its runs
with the release bars (`--release`). The design as a whole is **not
signed off**, and release 1.0 is not named yet.

The top, rebuilt by **top run 43** (`make -j2 signoff` from a clean clone
of commit 5b7225b with an empty build folder, 3 h 29 min 34 s), ends in
**SIGNOFF OPEN** with two rows open, both 'tool:' rows whose own stand-in checks
pass, once runs/signoff.csv holds no figure that the new constraints do not
measure (commit 059303a; run 43 itself, at 5b7225b, failed its record
check on that row alone):

- ir: sign-off's static drop feeds each lane's current into one point per
  strap and reads 6.08% on VDD and 6.37% on VSS against 2% (the own check
  `make top-ir`, which spreads it along the straps, passes at 1.51% and
  1.79%);
- lvs wells: sign-off's well check takes the lanes' own n-wells as
  untapped at the top (3,632 listed); the own flat check `make
  well-taps` finds a tap contact in every n-well of the top's GDS.

`signoff run --release` at commit 059303a on run 43's build ends in
SIGNOFF PASS for the lane (29 checks) and SIGNOFF FAIL for the top (28
checks passed; ir and lvs failed), since the release bars take the two
'tool:' rows as failures. Run 43's results equal the README of commit
5b7225b line by line except in the sdc row (open there, passing with the
new constraints), the record check (failing on the stale figure), the
exception counts (20 and 5,272 endpoints, against 22 and 5,276) and the
run and commit names (runs/willow_top_layout.rst, Top run 43). Release
1.0 waits for one `make signoff` from a clean clone of a commit that
holds 059303a's record file.

The top's scan port windows count from each phase's mean arrival at the
top's registers since commit 5b7225b (Willow-FAL interface, Tester
timing), as sign-off's port rule counts every budget; this closed the sdc
row that the earlier form, counted from the `clk` edge at the port, left
open. Phases 1 to 3 clock only lanes at the top, so sign-off counts their
ports from the ideal edge, and flat timing, which counts them from the
lanes' mean arrival, holds them to the controller's view (Open items).

Setup passes at every corner (+15.0 ps at SS on the tap inputs; the scan
lockup latches read 0 ps, as latches do) and hold too (+4.4 ps at FF,
+16.8 ps at SS). The decision port's registers stand 19.2 ps from the
mean arrival (limit 44.45 ps), and the worst slew is 0.318 ns against
0.32 ns. DRC, equivalence, gate simulation, mutants (28 of 30, survivors
19, 29 and 92 as before), the clocks check and the sdc check pass. The
top's hold cells are 7.54% of its cell area, and flat timing passes in
every mode at both corners. On the final netlists the top scan simulation
(all 72 chains), the BIST of all 48 SRAMs through the top's ring ports and
the four-state reset check pass, and `make handoff` delivers 46 files with
the sign-off record. The figures pass 25 rows, every one of the project's
own; the two drop rows with sign-off's point feeds are OPEN on their
'tool:' row (the own check passes at 2.33% and 2.67%).

The top's layout is top run 42's: run 36's tree, global route and
routing, the ECO stage that works on the routed wires (it gives back hold
cells that keep 10 ps at both corners, shrinks the delay cells that must
stay, and repairs the tap inputs and `dec_ready` from sign-off's FF
reference with 8.5 ps kept; runs/willow_top_layout.rst, Top runs 38 to
42), the swap stage and the hold stage. Top run 43 rebuilt it file for
file: its ECO and final databases, final netlist and GDS equal run 42's.

The figures below come from lane run 18 and top run 43 unless a row names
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
| specification, interface, design review | written (doc/); the new clock tree reviewed once (findings 16 to 23), the scan port windows of 5b7225b once (findings 24 to 28) |
| reference model and vectors | done; 23 self-tests pass |
| RTL | lane frozen at d652c4a; top changed after freeze (commits 25206c2, 8dbd9b0, 16b24c6; the select: ccd3981, 5a5b8b2), `OFFSET_LANES` = 4 |
| lane bench, top bench (16 runs) | every run passes on RTL and on the synthesized and final netlists (lane run 18; top runs 30, 31, 37, 39, 41, 42 and 43) |
| top internal checks | 12 runs pass (sum gate open whenever used, the 8-cycle pauses after `scan_en` and `scan_fill` changes, `scan_fill` held in function, the lanes' result ports, the compare tree's early choice); in CI |
| mutants | lane 30 of 30 and 20 of 20; top 28 of 30 and 19 of 20 on 9a586aa, ccd3981, 5a5b8b2 and in the sign-off runs of top runs 37 to 43 (survivors 19 and 92 break a lane-port rule that the top's ports do not show and the internal checks catch; 29 changes no output, which a proof in CI shows) |
| coverage (in CI) | lane and top 100% of lines and branches |
| four-state reset check (Icarus) | both levels pass |
| lane, clock tree to GDS | lane run 18 (run 17 and a scripted ECO stage); whole sign-off run SIGNOFF PASS |
| top, clock tree to GDS | top run 42, rebuilt file for file by top run 43: run 36's tree (the decision port on a copy of its own, 25 ps ahead), global route and routing, the scripted ECO stage of d41d329 (1,115 hold cells given back, 697 delay cells made smaller, the tap inputs repaired from sign-off's FF reference, every net routed again), the swap stage (8 drivers to LVT for slew, 10 cells to LVT for setup, 8 to RVT for hold) and the hold stage of 42ce47a (FF alone, 1 cell to RVT); no router marker |
| top sign-off run | top run 43 (`make -j2 signoff` from a clean clone of 5b7225b): SIGNOFF FAIL on the record check alone (a recorded figure that the new constraints no longer give), 27 checks pass, open the 'tool:' rows ir and wells; at 059303a on the same build: SIGNOFF OPEN, 28 checks pass, open only ir and wells. Top runs 37 to 42 (scan windows from the port edge) were open on sdc as well |
| hand-off views | `make handoff` in top run 43: 46 files and a manifest under build/handoff (GDS, LEF, Liberty for 3 modes x 3 corners, netlists, SPEF for 3 corners, SDC by mode, the sign-off record); also on runs 39, 41 and 42 |
| scan and BIST netlist simulations | in top run 43, on its final netlists: top scan through all 72 chains passes (top chains of 478 and 479 flops); the BIST of all 48 SRAMs through the top's ring ports on the top's and the lanes' final netlists (`make netsim-top-bist`) passes both runs; the lane's scan and BIST, xcheck and the well-tap check pass |
| flat timing, own figures | top run 43 (runs/figures.rst): 25 pass, 2 open on the 'tool:' drop row, none fails (the same as run 42's); flat setup and hold pass in every mode at both corners; top hold cells 7.54% pass |
| top drop, own check | `make top-ir` passes in top run 43 (1.51% VDD, 1.79% VSS in acquisition; 0.47% and 0.55% in shift), as on runs 30, 37 and 42 |
| `make signoff` from a clean clone | top run 43, commit 5b7225b, ran end to end in 3 h 29 min 34 s and ended `make signoff: not passed: willow_top-acquisition` (its record check). Top run 39 (commit ba35a99, run 37's flow) had repeated run 37 file for file |
| release 1.0 | not named: the clean `make signoff` ran at 5b7225b, whose record file still held the stale figure; commit 059303a removes it, and one `make signoff` from a clean clone of it (or of a later commit with the same inputs) comes next. `signoff run --release` at 059303a on run 43's build: lane SIGNOFF PASS (29 checks); top SIGNOFF FAIL with 28 checks passed and ir and lvs failed, since the release bars take the two 'tool:' rows as failures |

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
| decision latency | 11 cycles | 9 cycles (RTL and final netlists) | runs/figures.rst, top run 43 |
| lane size | about 24,000 cells | 26,603 synthesized, 27,708 final | lane run 18 |
| top size | about 13,000 cells | 10,647 synthesized, 17,126 final (logic cells) | top run 43 |
| core clock, top | 889 ps | setup passes at every corner (+15.0 ps at SS on the tap inputs, lockup latches at 0 ps; +29.6 ps at FF); hold passes (+4.4 ps at FF in every mode, +16.8 ps at SS) | top sign-off, top run 43 |
| scan ports in shift | window from each phase's mean arrival (doc/interface.rst, Tester timing); sign-off's port rule | sdc passes; worst scan port slacks: scan_in setup +263.2 ps at SS, scan_out hold +64.9 ps at FF, scan_phase hold +61.1 ps at FF; flat timing by phase: scan_in setup +133.0 ps at SS, scan_out hold +80.3 ps at FF | top sign-off, top run 43; flat timing on run 42's database, the same layout |
| top insertion delay | balanced to the lanes | top registers 594.0 ps mean at SS (58.8 to 662.1 ps), lane clock pins 330.9 to 354.1 ps | runs/figures.rst, top run 43 |
| clocks (port registers, clock slew) | sign-off's clocks check | passes; decision port registers within 19.2 ps of the mean at SS (44.45 ps allowed; run 31: 48.4 ps) | top sign-off, top run 43 |
| lane clock skew at the top | 30 ps | 23.3 ps over the eight lanes at SS, 19.3 ps at FF (pass); lanes within -21.6 ps of the top's mean at SS and -11.0 ps at FF (pass) | runs/figures.rst, top run 43 |
| hold buffers, top | under 8% of cell area | 2,535 cells, 210.1 um2, 7.54% of 2,786.2 um2 (pass; run 37: 8.33%, run 38: 7.86%) | runs/figures.rst, top run 43 |
| SLVT share, top | at most 25% of cells | 0% | top run 43 |
| top slew | Liberty 320 ps | passes, 318.1 ps at worst at SS (the net of place2610) | top sign-off, top run 43 |
| top static drop, acquisition | 2.0% share | own check 1.51% VDD, 1.79% VSS (pass); sign-off 6.08%/6.37% with point feeds (tool row) | make top-ir and top sign-off, top run 43 |
| top static drop, shift | 2.0% share | own check 0.47% VDD, 0.55% VSS; sign-off passes at 152.6 mW over the fill window | make top-ir and top shift sign-off, top run 43 |
| drop at 1.25 times the heavier workload, levels added | 3% per rail | 2.33% VDD, 2.67% VSS with the own top check (pass); 8.05%/8.41% with sign-off's point feeds (open, tool row) | runs/figures.rst, top run 43 |
| flat timing across the hierarchy | 0 ps | setup and hold pass in every mode at both corners: setup 0.0 ps at SS (the lockup latches), +29.6 ps at FF; hold +0.7 ps (func) and +2.2 ps (capture) at FF on `tap_data[504]`, +16.8 ps at SS; every unconstrained endpoint listed with its reason (run 41: hold -3.6 ps at FF on `dec_ready`; run 37: -3.0 ps on three tap inputs) | runs/figures.rst, top run 43 |
| top power, acquisition | - | 481.0 mW, lanes at 58.3 mW each | top sign-off, top run 43 |
| top die | about 180 x 610 um; outline goal 110,897 um2 | 180.144 x 615.600 um, 110,896.6 um2 | doc/plan.rst, Die outline; top sign-off |

## Using the repository

Tools: the `signoff` command (the project's sign-off; required), Yosys with
read_slang, OpenROAD and OpenROAD-flow-scripts with the asap7 platform in
`$FLOW_HOME`, Verilator, Icarus Verilog, KLayout and Python 3 with NumPy.

| command | what it does |
|---|---|
| `make ci` | the test command: model self-tests, vectors up to date, four-state reset check, bench, coverage and mutants of both levels, the top's internal checks, lane placement, floorplan and scan check, early sign-off runs of both levels, the timed input ports |
| `make -j2 signoff` | both levels from a clean checkout to GDS, the whole sign-off run of each level (acquisition, then the drop of the shift workload), hand-off views, netlist simulations, the well-tap and drop checks and the figures; the lane's sign-off runs beside the top's flow |
| `make lane-gds`, `make top-gds` | each level's flow to GDS |
| `make handoff` | hand-off views of both levels with their sign-off record and a manifest under build/handoff, from the routed lane and top of one build, after both sign-off runs |
| `make netsim-lane`, `make netsim-top`, `make netsim-top-bist` | scan, capture and BIST simulations of the final netlists; the last runs every lane's BIST through the top's ring ports |
| `make figures`, `make flat-timing` | the figures that sign-off does not measure, and flat timing in sta |
| `make top-ir`, `make top-ir-self-test` | the project's own static drop check of the routed top, with each lane's current along its straps, and its check on bad inputs |
| `make top-bumps` | regenerate the top's bump feed points and fail on any difference |
| `make port-timing` | every top input starts a constrained path in each sign-off mode or is listed with its reason (tests/port_timing/untimed.txt), on the synthesized top; its self-test holds `scan_en` in shift and must fail |
| `make model`, `make cases`, `make bench` | model self-tests, vectors, benches |

build/ holds every result; a stage reruns when the content of its inputs
changes. CI runs `.ci/run`, which checks the tools and calls `make ci`. The
last landed CI run took 991 s. Dry runs took 1,104 s for commit be827ef,
1,081 s for commit d41d329, 1,050 s for commit ee34a62, 1,224 s for
commit 5b7225b and 1,027 s for commit 1732f05 (13 steps pass), each beside a routing or sign-off run;
the dry run of f41f6b6 failed its xcheck step on Icarus's message about
the compare tree's unused node 0 (Open items) (runs/ci_time.rst has the
steps of earlier runs). CI does not route. `make -j2 signoff` does: run
43 ran end to end in 3 h 29 min 34 s, partly beside sign-off runs (run 39: 3 h 17 min
48 s). The flow's thread count is fixed at 8, since placement, the tree
and the router repeat their results only at one count. Runs of one commit
parted at the top's tree repair stage until commit 7487565 took
`optimize_mirroring` out of the top's stages; since then the top's stages
have given the same databases on repeated runs, to GDS: run 39 repeated
run 37, and run 43 repeated run 42 (the global route database aside,
whose bytes differ while its log and the routed database after it do
not).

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

- Sign-off's two 'tool:' rows stay open: the drop with point feeds and
  the well check at the top (below). The design is therefore not signed
  off, though every other check and every figure of the project's own
  passes.
- Phases 1 to 3 of shift clock only lanes at the top, so sign-off counts
  the ports of lanes 1 to 3 and 5 to 7 from the phase's ideal edge, which
  is lenient by the clock insertion (about 566 ps at SS, 334 ps at FF) for
  the latest `scan_in` change and for `scan_out` hold. Flat timing counts
  them from the lanes' mean arrival and passes them with +133.0 ps
  (`scan_in` setup, SS) and +143.2 ps (`scan_out` hold, FF) on run 42's
  database. Counting them from the insertion in sign-off would need the
  lanes' timing views to stop taking about 300 ps off at their `scan_in`
  pins (design review, finding 24).
- Phase 0's `scan_out` hold at FF is +64.9 ps, and `scan_phase` hold at FF
  +61.1 ps, which bounds the test controller's hold time and skew. The
  windows count from the register that `at_mean_arrival` picks, which
  moves with every clock tree.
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
- Top run 43 was the first clean `make signoff` on the flow of runs 42
  and 43; runs 38, 41 and 42 were built on run 36's routed database in
  build folders of their own, with their sign-off, netlist simulations,
  hand-off views and figures run in steps. The xcheck harness lists Icarus's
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
- With both resets at their minimum lengths, each lane's core-side ring
  guard asserts two core cycles after the `ring_rst_n` port falls, long
  before the lane's core reset ends (Willow-FAL specification, Resets),
  and the four-state reset check's top case asserts it in every lane. The
  lanes still leave the ring reset two ring cycles after the top, from the
  top's synchronizer.
- The four-state reset check sees an unknown only where it reaches a port.
