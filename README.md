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

Commit d738c2e changes the RTL of both levels and the top's constraints
for three faults found after top run 43 (design review, Faults after the
eleventh routed pass):

- an idle lane takes a `seq_accum_start` that the top sent against its
  `seq_ready` within four edges of that signal's fall, whatever lowered it,
  so a disable that reaches a lane at a take no longer hangs the top
  (Willow-FAL specification, Lane sequencer);
- each lane's `ring_rst_n` falls with the top's `ring_rst_n` port, so the
  lane's core-side ring guard is on before the lane's core reset can end
  (Willow-FAL specification, Resets);
- `scan_en` is bounded from the port in shift and capture, as `scan_fill`
  is, instead of being held by case analysis.

Each has a test that fails on the design before that commit and passes on
it: the lane bench's `test=start_window`, the top bench's `+disable_take`
run, the four-state reset check's top case with both resets at their
minimum, and `make port-timing`.

The lane on the new RTL is **lane run 23** (runs/willow_lane_layout.rst,
Run 23): lane run 22's databases up to route repair (`make -j2 signoff` of
commit 1f87e45 from an empty build folder), then the ECO stage of commit
685924f, the hold ECO, the final stage and the GDS, all in a
`make -j2 signoff` of 685924f on a copy of run 22's build folder. Its
sign-off run in that make passed 27 checks and failed only the record,
whose rows were lane run 18's. The whole run again with `--record`
renewed the lane's rows of runs/signoff.csv, and a third whole run, which
compares the record, ended in **SIGNOFF PASS** with 28 checks passed (the
lane is signed off). Setup is +32.7 ps at SS and hold +4.4 ps
at FF over every mode and corner, the drop 0.353% (VSS) and 0.352% (VDD)
against 0.4%, the worst slew 0.305 ns against 0.32 ns, with no router
marker. The ECO stage now gives a slew buffer only the loads over the mark,
from halfway to them, moves clock buffers that stand past the outermost
supply strap inside it, and routes the nets of any router marker again:
the three changes that lane run 22's misses (one M4 short, the VSS drop at
0.437%, one pin at 0.326 ns) called for.

The top is **not rebuilt** on the new lane. Its layout, sign-off and
figures below are top run 43's, built from commit 5b7225b with the lane
of lane run 18, so they describe the RTL and constraints before d738c2e
and are not a hand-off of this commit. Top run 44, the top's flow on lane
run 22's views in the same build folder, reached global route with no
overflow, +2.3 ps setup at SS and +1.9 ps hold at FF (both corners loaded),
and was stopped there, because the lane had failed its sign-off. The design as a whole is
**not signed off**, and release 1.0 is not named.

### Top run 43 (RTL before d738c2e)

Top run 43 (`make -j2 signoff` from a clean clone of commit 5b7225b with
an empty build folder, 3 h 29 min 34 s) ended in SIGNOFF OPEN at commit
059303a's record file, with two rows open, both 'tool:' rows whose own
stand-in checks pass:

- ir: sign-off's static drop feeds each lane's current into one point per
  strap and reads 6.08% on VDD and 6.37% on VSS against 2% (the own check
  `make top-ir`, which spreads it along the straps, passes at 1.51% and
  1.79%);
- lvs wells: sign-off's well check takes the lanes' own n-wells as
  untapped at the top (3,632 listed); the own flat check `make
  well-taps` finds a tap contact in every n-well of the top's GDS.

`signoff run --release` at commit 059303a on run 43's build ended in
SIGNOFF PASS for lane run 18 (29 checks) and SIGNOFF FAIL for the top (28
checks passed; ir and lvs failed), since the release bars take the two
'tool:' rows as failures.

Setup passed at every corner (+15.0 ps at SS on the tap inputs; the scan
lockup latches read 0 ps, as latches do) and hold too (+4.4 ps at FF,
+16.8 ps at SS). The decision port's registers stood 19.2 ps from the
mean arrival (limit 44.45 ps), and the worst slew was 0.318 ns against
0.32 ns. DRC, equivalence, gate simulation, mutants, the clocks check and
the sdc check passed. The top's hold cells were 7.54% of its cell area,
and flat timing passed in every mode at both corners. On the final
netlists the top scan simulation (all 72 chains), the BIST of all 48 SRAMs
through the top's ring ports and the four-state reset check passed, and
`make handoff` delivered 46 files with the sign-off record. The figures
passed 25 rows; the two drop rows with sign-off's point feeds were OPEN on
their 'tool:' row (the own check passed at 2.33% and 2.67%). The scan port
windows count from each phase's mean arrival at the top's registers
(Willow-FAL interface, Tester timing).

The figures below come from lane run 22 and top run 43 unless a row names
another run. Top run 43's rows are of the RTL before d738c2e.

## Status

RTL was frozen at commit d652c4a and changed at the top after freeze, with
top run 17's sign-off paths as the reasons (registered sum gate enable,
23-bit unsigned totals, registered `scan_fill`; doc/plan.rst), and again
for the best-offset select's routed misses of runs 21 to 33 (the root's
early choice and the select's input register; doc/plan.rst, Compare
tree). Commit d738c2e changes the lane's sequencer and the top's lane ring
reset for two faults found after top run 43. Each figure below names its run.

| item | state |
|---|---|
| specification, interface, design review | written (doc/); the new clock tree reviewed once (findings 16 to 23), the scan port windows of 5b7225b once (findings 24 to 28); faults 29 to 31 mended at d738c2e |
| reference model and vectors | done; 23 self-tests pass |
| RTL | frozen at d652c4a; top changed after freeze (commits 25206c2, 8dbd9b0, 16b24c6; the select: ccd3981, 5a5b8b2); both levels at d738c2e (the lane's start rule, the lanes' ring reset), `OFFSET_LANES` = 4 |
| lane bench, top bench (16 runs each) | every run passes on the RTL of this commit (CI, and the sign-off run of lane run 22 on its synthesized and final netlists, 24 of 24); the top's runs on netlists were last run in top run 43, on the RTL before d738c2e and without `+disable_take` |
| top internal checks | 12 runs pass (sum gate open whenever used, the 8-cycle pauses after `scan_en` and `scan_fill` changes, `scan_fill` held in function, the lanes' result ports, the compare tree's early choice); in CI |
| mutants | lane 30 of 30 and 20 of 20; top 28 of 30 and 19 of 20 (CI dry run of c9f7356; survivors 19 and 92 break a lane-port rule that the top's ports do not show and the internal checks catch; 29 changes no output, which a proof in CI shows). Without `+disable_take` (b7f9252) control mutant 100, which keeps the lane's `ready_seen` cleared, also survived |
| coverage (in CI) | lane and top 100% of lines and branches |
| four-state reset check (Icarus) | both levels pass, with the top's case of both resets at their minimum that reads every lane's ring guard, every lane's STATUS and one decision; it fails on the RTL before d738c2e |
| lane, clock tree to GDS | lane run 22 (runs/willow_lane_layout.rst, Run 22): the SRAM trunk buffer, the stitch that keeps a synchronizer's first stage off a lockup latch, the slew ECO that routes the lane again, and the hold ECO (LVT to RVT in place); whole sign-off run SIGNOFF FAIL on routing (one M4 short), ir (VSS 0.437%), electrical (one pin at 0.326 ns) and record. Lane run 18, of the RTL before d738c2e, passed |
| top, clock tree to GDS | not rebuilt on lane run 22 (top run 44 stopped after global route: no overflow, +2.3 ps setup at SS, +1.9 ps hold at FF). RTL before d738c2e: top run 42, rebuilt file for file by top run 43: run 36's tree (the decision port on a copy of its own, 25 ps ahead), global route and routing, the scripted ECO stage of d41d329 (1,115 hold cells given back, 697 delay cells made smaller, the tap inputs repaired from sign-off's FF reference, every net routed again), the swap stage (8 drivers to LVT for slew, 10 cells to LVT for setup, 8 to RVT for hold) and the hold stage of 42ce47a (FF alone, 1 cell to RVT); no router marker |
| top sign-off run | not run on the RTL of d738c2e. RTL before it: top run 43 (`make -j2 signoff` from a clean clone of 5b7225b): SIGNOFF FAIL on the record check alone (a recorded figure that the new constraints no longer give), 27 checks pass, open the 'tool:' rows ir and wells; at 059303a on the same build: SIGNOFF OPEN, 28 checks pass, open only ir and wells. Top runs 37 to 42 (scan windows from the port edge) were open on sdc as well |
| hand-off views | none of this commit's RTL. RTL before d738c2e: `make handoff` in top run 43: 46 files and a manifest under build/handoff (GDS, LEF, Liberty for 3 modes x 3 corners, netlists, SPEF for 3 corners, SDC by mode, the sign-off record); also on runs 39, 41 and 42 |
| scan and BIST netlist simulations | not run on lane run 22's netlists. RTL before d738c2e: in top run 43, on its final netlists: top scan through all 72 chains passes (top chains of 478 and 479 flops); the BIST of all 48 SRAMs through the top's ring ports on the top's and the lanes' final netlists (`make netsim-top-bist`) passes both runs; the lane's scan and BIST, xcheck and the well-tap check pass |
| flat timing, own figures | not run on the RTL of d738c2e. Before it: top run 43 (runs/figures.rst): 25 pass, 2 open on the 'tool:' drop row, none fails (the same as run 42's); flat setup and hold pass in every mode at both corners; top hold cells 7.54% pass |
| top drop, own check | RTL before d738c2e: `make top-ir` passes in top run 43 (1.51% VDD, 1.79% VSS in acquisition; 0.47% and 0.55% in shift), as on runs 30, 37 and 42 |
| `make signoff` from a clean clone | run 22's build folder began empty at 1f87e45 and was stopped in the top's flow (above). Top run 43, commit 5b7225b, ran end to end in 3 h 29 min 34 s and ended `make signoff: not passed: willow_top-acquisition` (its record check). Top run 39 (commit ba35a99, run 37's flow) had repeated run 37 file for file |
| release 1.0 | not named: the top is not rebuilt on the RTL of d738c2e, and two 'tool:' rows stay open at the top. On the RTL before it, `signoff run --release` at 059303a on run 43's build gave lane SIGNOFF PASS (29 checks) and top SIGNOFF FAIL with 28 checks passed and ir and lvs failed, since the release bars take the two 'tool:' rows as failures |

## Targets and results

| target | limit | measured | source |
|---|---|---|---|
| core clock, lane | 889 ps | setup +34.5 ps, hold +4.3 ps over 3 modes x 3 corners (run 18: +27.4 ps, +2.0 ps) | lane sign-off, run 22 |
| lane insertion delay | recorded | not measured on run 22 (the figures run needs the top); 286.1 ps mean register arrival at the tree stage; run 18: 241.5 ps at SS, 147.1 ps at FF | lane run 22 tree report; runs/figures.rst, lane run 18 |
| SRAM clock lead | about 40 ps ahead of the register mean | 12.2 to 18.5 ps ahead at the tree stage (routed lead not measured); run 18: 16 ps late | lane run 22 |
| hold buffers, lane | under 8% of cell area | 1,540 cells named hold* in the final netlist, area not measured (run 18: 1,138 cells, 83.0 um2, 2.1%) | lane run 22 |
| SLVT share, lane | at most 25% of cells | 13.0% (3,609 of 27,759) | lane run 22, final netlist |
| lane utilization | 52% at floorplan | 51.98% at floorplan (floorplan unchanged) | lane run 18 |
| lane static drop, acquisition | 0.4% share | **fails**: VSS 0.437% at `hold1385`, VDD passes (run 18: 0.35% on both) | lane sign-off, run 22 |
| lane static drop, shift | 0.4% share | passes (power 18.3 mW) | lane shift sign-off, run 22 |
| lane slew | Liberty 320 ps | **fails** on one pin, `place801/A` at 326.4 ps | lane sign-off, run 22 |
| lane power, acquisition | - | 58.4 mW with six SRAMs at 1.6 mW | lane sign-off, run 22 |
| accumulate cycles (lane) | 8,200 | 8,196 | lane bench, test=workload |
| search cycles (lane) | 16,400 | 16,392 | lane bench, test=workload |
| acquisition cycles (top) | 24,640 | 24,600 | top bench, test=workload (commit 5a5b8b2) |
| decision latency | 11 cycles | 9 cycles (RTL and final netlists) | runs/figures.rst, top run 43 |
| lane size | about 24,000 cells | 26,120 synthesized, 27,759 final | lane run 22 |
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
with the port timing step (14 steps), 1,681 s for b7f9252 and 1,704 s for c9f7356 beside flow runs, and
1,625 s for 3d647f5 alone;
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

- The top is not rebuilt on the RTL of d738c2e and lane run 22: its
  layout, sign-off, netlist simulations, hand-off views and figures are of
  the RTL before that commit (top run 43). The rebuild is the next step,
  about two and a half hours of `make -j2 signoff` after the lane.
- The lane's hold ECO keeps 10 ps on paths from an input, because its own
  session reads those paths against another port reference than sign-off
  in shift and capture (+6.6 ps against -0.8 ps on the same path in lane
  run 21, while func agrees to the picosecond); the cause was not found.
  Paths inside the lane keep 3 ps.
- An SLVT cell's pins are not drawn as its LVT twin's, so only LVT-to-RVT
  swaps stay in place on routed wires. Routing only the touched nets of the
  routed lane again stopped with DRT-1231 in lane run 22, so the slew ECO
  routes the whole lane again (about 25 minutes).
- The top bench's `+disable_take` sweep relies on each lane copying a ring
  write at every third ring edge after the last ring reset; it checks only
  that the first take starts an acquisition and the last does not, and it
  runs with one seed and one ring phase. The four-state reset check's ring
  guard reads the lanes' internal signals, so it runs on the RTL only.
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
- The lane's timing views (its Liberty for the top and the hand-off) are
  written with the constraints read before the lane's parasitics, so the
  port references are picked without the routed wires; the lane's hand-off
  SDC reads sign-off's extraction first. The view script was left as it
  is, because the top's stages hash it.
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
- The lane's SRAM clock branch (gate, trunk buffer, column buffer, SRAM
  buffer) leads the register mean by 12 to 18 ps at the tree stage of lane
  runs 20 to 22, short of the planned 40 ps. The routed lead of run 22 was
  not measured, because the figures run needs the top.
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
