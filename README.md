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

The placed top of top run 46, whose placement top run 48 shares: the eight lanes in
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
Run 23), signed off: **SIGNOFF PASS**, 28 checks, the record compared
(setup +32.7 ps at SS, hold +4.4 ps at FF, drop 0.353% against 0.4%, worst
slew 0.305 ns against 0.32 ns, no router marker). Its sign-off ran again in
the make of top run 46 with the same verdict, and a clean clone's make
(top run 49) rebuilt the same lane and passed it with 29 checks, the lock
compared.

The top on that lane is **top run 48** (runs/willow_top_layout.rst, Top
run 48). Its stages to detailed routing are those of top run 46, the
top's part of `make -j2 signoff` of commit 6277b65, which mended two of
top run 45's three misses (design review, findings 32 and 33): the M8-M9 mesh
is aligned to the bump array, with each pad feeding the three straps of
its net under it every 2 um; and the lane's views time `rst_n` at a 60 ps
input transition and give that pin a 60 ps `max_transition`, which the
top's repair keeps. Top run 47 added a routed fix stage (commit 5743532)
that reads each corner and mode as sign-off does and swaps cells alone
(design review, findings 35 and 36). Runs 46 and 47 left the top's hold
cells at 8.07% of its cell area against 8%: 1,870 of them were BUFx2
buffers on the tap paths. The ECO stage of commit 9c8040a makes those
HB1xp67, which the kit gives as 20% smaller and faster at both corners,
before it gives cells back and repairs hold (finding 34). Top run 48 is
`make top-gds` of 9c8040a, the ECO stage and every stage after it run
again.

Its whole sign-off run ends in **SIGNOFF OPEN**: 28 checks pass, the
lock and the record compared, and only the two 'tool:' rows, ir and lvs
wells, stay open. Setup passes at every corner (the scan lockup latches
at 0 ps, as latches read; the worst flip-flop path +2.0 ps at SS, a tap
input; +61.7 ps at FF), hold passes (+3.9 ps at FF on `lane_tap_data[207]`,
+12.0 ps at SS), the decision port's 43 registers stand within 22.3 ps of
their mean (44.45 ps allowed), and the worst slew at SS is 0.305 ns against
0.32 ns. DRC, equivalence, crossings, gate simulation (24 of 24), mutants
and the sdc check pass. The shift drop run passes (1.78% VDD, 1.84% VSS).
On the final netlists the top scan simulation (all 72 chains), the BIST
of all 48 SRAMs through the top's ring ports, the lane's scan and BIST,
the four-state reset check of both levels and the well-tap check pass,
and the own drop check passes at 1.81% (VDD) and 1.59% (VSS).

The project's figures (`make figures`, runs/figures.rst, top run 48) end
with 25 rows passed, 2 open on the 'tool:' drop row and none failed. The
top's hold cells are 6.84% of its cell area (2,770 cells, 189.1 of
2,763.8 um2). Flat timing passes in every mode at both corners: setup
0.0 ps at SS (the lockup latches) and +61.7 ps at FF, hold +12.0 ps at SS
and +3.8 ps at FF. The drop at 1.25 times the heavier workload with the
levels added passes by the own check (2.70% VDD, 2.43% VSS). **The design
is therefore not signed off**: the two 'tool:' rows stay open at the top,
where the project's own checks stand in and pass; release 1.0 is not
named.

The figures below come from lane run 23 and top run 48 unless a row names
another run: the lane's layout is of commit 685924f's flow, the top's of
9c8040a. Top run 48's sign-off runs, drop check, netlist simulations,
figures and hand-off views ran at 9c8040a. Top run 49, `make -j2 signoff`
of 9c8040a from a clean clone with an empty build folder, rebuilt the same
lane and top databases and gave the same sign-off verdicts.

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
| specification, interface, design review | written (doc/); the new clock tree reviewed once (findings 16 to 23), the scan port windows of 5b7225b once (findings 24 to 28); faults 29 to 31 mended at d738c2e; top runs 45 and 46's misses listed as findings 32 to 36, each mended (34, the hold cell share, at 9c8040a) |
| reference model and vectors | done; 23 self-tests pass |
| RTL | frozen at d652c4a; top changed after freeze (commits 25206c2, 8dbd9b0, 16b24c6; the select: ccd3981, 5a5b8b2); both levels at d738c2e (the lane's start rule, the lanes' ring reset), `OFFSET_LANES` = 4 |
| lane bench, top bench (16 runs each) | every run passes on the RTL of this commit (CI), and in the sign-off runs of lane run 23 and top run 48 on their synthesized and final netlists (24 of 24 each; the top's `+test=resets +seed=7 +disable_take` run among them) |
| top internal checks | 12 runs pass (sum gate open whenever used, the 8-cycle pauses after `scan_en` and `scan_fill` changes, `scan_fill` held in function, the lanes' result ports, the compare tree's early choice); in CI |
| mutants | lane 30 of 30 and 20 of 20; top 28 of 30 and 19 of 20 (CI dry run of c9f7356; survivors 19 and 92 break a lane-port rule that the top's ports do not show and the internal checks catch; 29 changes no output, which a proof in CI shows). Without `+disable_take` (b7f9252) control mutant 100, which keeps the lane's `ready_seen` cleared, also survived |
| coverage (in CI) | lane and top 100% of lines and branches |
| four-state reset check (Icarus) | both levels pass, with the top's case of both resets at their minimum that reads every lane's ring guard, every lane's STATUS and one decision; it fails on the RTL before d738c2e |
| lane, clock tree to GDS | lane run 23 (runs/willow_lane_layout.rst, Run 23): run 22's databases to route repair, then the ECO stage of 685924f (slew buffers halfway to the marked loads, clock buffers past the outer straps moved inside, marker rounds after the second routing), the hold ECO (4 cells to RVT) and the final stage; no router marker. Whole sign-off run SIGNOFF PASS (28 checks, the record compared) |
| top, clock tree to GDS | top run 48 (runs/willow_top_layout.rst, Top run 48): top run 46's databases to detailed routing (on lane run 23's views from the floorplan, the grid aligned to the bumps, the lanes' `rst_n` view at 60 ps; global route with no overflow, no router marker), then the ECO stage of 9c8040a (2,168 tap hold cells made HB1xp67, 494 tap and 263 other hold cells given back, 664 delay cells made smaller, 39 buffers on long nets, every net routed again, no marker), the swap and hold stages, the fix stage (2 launch flops to RVT, 5 cells to LVT, nothing left), the final stage and the GDS |
| top sign-off run | top run 48, the whole run: **SIGNOFF OPEN**, 28 checks pass, open only the 'tool:' rows ir and wells, the lock and the record compared (the record of top run 47, 20 of 20 within 2%). The shift drop run passes (1.78% VDD, 1.84% VSS). Top run 46 had failed slack and record, and top run 47 passed with `--record` |
| hand-off views | top run 48: `make handoff` after its sign-off runs: 46 files and a manifest under build/handoff (GDS, LEF, Liberty for 3 modes x 3 corners with the lane's 60 ps `rst_n` limit, netlists, SPEF for 3 corners, SDC by mode, the sign-off record: lane PASS, top OPEN) |
| scan and BIST netlist simulations | top run 48, on the final netlists: top scan through all 72 chains passes; the BIST of all 48 SRAMs through the top's ring ports passes both runs; the lane's scan and BIST, the four-state reset check of both levels, xcheck of both levels and the well-tap check pass |
| flat timing, own figures | top run 48 (runs/figures.rst): 25 pass, 2 open on the 'tool:' drop row, none fails; the top's hold cells 6.84% (runs 46 and 47: 8.07%). Flat timing passes in every mode at both corners (hold +3.8 ps at FF) |
| top drop, own check | passes in top run 48 (and 46, 47): 1.81% on VDD and 1.59% on VSS in acquisition against 2.0%, 0.57% and 0.50% in shift (top run 45 failed at 2.13% on VSS) |
| `make signoff` from a clean clone | top run 49 (runs/willow_top_layout.rst, Top run 49): `make -j2 signoff` of 9c8040a from a clean clone with an empty build folder. The lane's netlist, DEF and SPEF equal lane run 23's, and its sign-off gives SIGNOFF PASS (29 checks, the lock compared); every top database, the final netlist and DEF equal top run 48's (the global route database's bytes aside; the GDS differs only in its time stamps); the top's sign-off gives SIGNOFF OPEN (28 checks, the record compared, open only the two 'tool:' rows); both shift drop runs pass; xcheck, the netlist simulations and the well-tap check pass. The make was stopped at `make handoff`, 5 h 4 min after its start, so that the work could land: its hand-off, drop check and figures ran on top run 48's identical files only |
| release 1.0 | not named: two 'tool:' rows stay open at the top (ir with point feeds, lvs wells), where the project's own checks stand in and pass |

## Targets and results

| target | limit | measured | source |
|---|---|---|---|
| core clock, lane | 889 ps | setup +32.7 ps, hold +4.4 ps over 3 modes x 3 corners (run 18: +27.4 ps, +2.0 ps) | lane sign-off, run 23 |
| lane insertion delay | recorded | 240.0 ps mean at SS (99.2 to 289.5 ps over 3,475 registers), 145.5 ps at FF | runs/figures.rst, lane run 23 |
| SRAM clock lead | about 40 ps ahead of the register mean | 12.2 to 18.5 ps ahead at the tree stage of run 22 (routed lead not measured); run 18: 16 ps late | lane run 22 tree report (run 23 shares its tree) |
| hold buffers, lane | under 8% of cell area | 2.90% (1,540 cells, 112.3 of 3,868.9 um2) | runs/figures.rst, lane run 23 |
| SLVT share, lane | at most 25% of cells | 13.0% (3,609 of 27,759) | runs/figures.rst, lane run 23 |
| lane utilization | 52% at floorplan | 52.04% at floorplan, 57.39% final | runs/figures.rst, lane run 23 |
| lane static drop, acquisition | 0.4% share | 0.353% VSS, 0.352% VDD (pass; run 22: VSS 0.437%) | lane sign-off, run 23 |
| lane static drop, shift | 0.4% share | 0.086% VSS, 0.085% VDD (power 18.3 mW) | lane shift sign-off, run 23 |
| lane slew | Liberty 320 ps | passes, 305.3 ps at worst (`_26627_/A1`) | lane sign-off, run 23 |
| lane power, acquisition | - | 58.4 mW with six SRAMs at 1.6 mW | lane sign-off, run 23 |
| accumulate cycles (lane) | 8,200 | 8,196 | lane bench, test=workload |
| search cycles (lane) | 16,400 | 16,392 | lane bench, test=workload |
| acquisition cycles (top) | 24,640 | 24,600 | top bench, test=workload (commit 5a5b8b2) |
| decision latency | 11 cycles | 9 cycles (RTL and final netlists) | runs/figures.rst, top run 48 |
| lane size | about 24,000 cells | 26,120 synthesized, 27,759 final | lane run 23 |
| top size | about 13,000 cells | 10,610 synthesized, 17,393 final (logic cells) | top run 48 |
| core clock, top | 889 ps | setup passes at every corner (lockup latches at 0 ps; worst flip-flop path +2.0 ps at SS, `tap_data[188]` to its capture flop; +61.7 ps at FF); hold passes (+3.9 ps at FF, +12.0 ps at SS) | top sign-off, top run 48 |
| scan ports in shift | window from each phase's mean arrival (doc/interface.rst, Tester timing); sign-off's port rule | sdc passes (30 of 30) | top sign-off, top run 48 |
| top insertion delay | balanced to the lanes | top registers 580.7 ps mean at SS (94.6 to 645.4 ps), lane clock pins 318.1 to 326.6 ps | runs/figures.rst, top run 48 |
| clocks (port registers, clock slew) | sign-off's clocks check | passes (21 of 21); decision port registers within 22.3 ps of the mean at SS (44.45 ps allowed) | top sign-off, top run 48 |
| lane clock skew at the top | 30 ps | 8.5 ps over the eight lanes at SS, 7.1 ps at FF (pass); lanes within -22.5 ps of the top's mean at SS and -8.2 ps at FF (pass) | runs/figures.rst, top run 48 |
| hold buffers, top | under 8% of cell area | passes: 2,770 cells, 189.1 um2, 6.84% of 2,763.8 um2 (runs 46 and 47: 8.07%; run 45: 8.64%) | runs/figures.rst, top run 48 |
| SLVT share, top | at most 25% of cells | 0% | top run 48 |
| top slew | Liberty 320 ps; 60 ps at the lanes' `rst_n` | passes: every pin 15.0 ps or more under its limit at SS, `_14419_/A2` nearest (0.305 ns against 0.32 ns) | top sign-off, top run 48 |
| top static drop, acquisition | 2.0% share | passes by the own check: 1.81% VDD, 1.59% VSS (run 45: 2.13% VSS failed); sign-off 5.66%/5.86% with point feeds (tool row) | make top-ir and top sign-off, top run 48 |
| top static drop, shift | 2.0% share | passes: own check 0.57% VDD, 0.50% VSS; sign-off 1.78% VDD, 1.84% VSS at 153.4 mW | make top-ir and top shift sign-off, top run 48 |
| drop at 1.25 times the heavier workload, levels added | 3% per rail | passes with the own top check: 2.70% VDD, 2.43% VSS (run 45: 3.10% VSS failed); 7.52%/7.76% with sign-off's point feeds (open, tool row) | runs/figures.rst, top run 48 |
| flat timing across the hierarchy | 0 ps | passes in every mode at both corners: setup 0.0 ps at SS (lockup latches), +61.7 ps at FF; hold +12.0 ps at SS, +3.8 ps at FF | runs/figures.rst, top run 48 |
| top power, acquisition | - | 481.8 mW, lanes at 58.4 mW each | top sign-off, top run 48 |
| top die | about 180 x 610 um; outline goal 110,897 um2 | 179.28 x 615.60 um, 110,364.8 um2 (goals pass) | top sign-off, top run 48 |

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
last landed CI run took 1,932 s. Dry runs took 1,104 s for commit be827ef,
1,081 s for commit d41d329, 1,050 s for commit ee34a62, 1,224 s for
commit 5b7225b and 1,027 s for commit 1732f05 (13 steps pass), each beside a routing or sign-off run;
with the port timing step (14 steps), 1,681 s for b7f9252 and 1,704 s for c9f7356 beside flow runs, and
1,625 s for 3d647f5 alone, 1,574 s for 65de812 and 1,808 s for f867e18
beside sign-off runs, 1,900 s for 6277b65 beside the top's routing and
2,417 s for 82d392e beside sign-off runs (both with `JOBS=6` and `JOBS=3`
for the function checks, 14 steps pass), and 1,890 s for 6caaa3c beside a
sign-off run (14 steps pass; later commits change documents only);
the dry run of f41f6b6 failed its xcheck step on Icarus's message about
the compare tree's unused node 0 (Open items) (runs/ci_time.rst has the
steps of earlier runs). CI does not route. `make -j2 signoff` does: run
43 ran end to end in 3 h 29 min 34 s, partly beside sign-off runs (run 39: 3 h 17 min
48 s); run 49 reached the end of its netlist simulations in 5 h 4 min,
beside top run 48's ECO stage and sign-off runs and a CI dry run. The flow's thread count is fixed at 8, since placement, the tree
and the router repeat their results only at one count. Runs of one commit
parted at the top's tree repair stage until commit 7487565 took
`optimize_mirroring` out of the top's stages; since then the top's stages
have given the same databases on repeated runs, to GDS: run 39 repeated
run 37, run 43 repeated run 42, and run 49 repeated runs 46 and 48 (the global route database aside,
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

- `make signoff` has not yet run to its end from a clean clone on
  9c8040a. Top run 49 rebuilt both levels, ran both sign-off runs, xcheck,
  the netlist simulations and the well-tap check, and was stopped in `make
  handoff`. `make handoff`, `make top-ir` and `make figures` ran on top
  run 48, whose databases equal run 49's.
- The routed fix stage swaps cells alone. A version that inserted hold
  buffers and routed their nets on the routed top did not finish on run
  46's databases (runs/willow_top_layout.rst, Top run 47); it is at commit
  82d392e.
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
- Margins are small: top setup +2.0 ps at SS on a tap input, top hold
  +3.9 ps at FF on tap capture to retime (after the fix stage's swaps),
  lane hold +4.4 ps at FF. The tap inputs' setup at SS is +2.0 ps at least
  in top run 48 (median +31.9 ps), against +7.0 ps in run 47 (median
  +19.1 ps); which of the ECO stage's steps set the worst tap paths was
  not read.
- The tap paths' hold cells are HB1xp67 delay cells from the ECO stage on,
  and BUFx2 buffers before it: the hold repair at the tree stage and at
  global route still takes buffers there (its second pass), and the ECO
  stage swaps them. The figures' hold share counts both.
- The port budgets count from the register that `at_mean_arrival` picks,
  and the pick depends on the corners loaded. With both corners loaded,
  each run's global route stage picked another register (runs 33 to 36:
  `u_core_reset_sync`, `u_dec_port.dec_rotation[15]`,
  `u_best_select.node_hyp[1][2]`, `u_best_select.decision_hyp[17]`), and
  its hold repair of the tap inputs then added from 318 to 1,023 buffers.
  The ECO stage, on the routed wires, gave 975 of them back in run 36.
  Since commit d41d329 the ECO stage repairs the tap inputs from the
  register that sign-off picks at FF alone.
- Flat timing counts the port budgets from the mean over every register,
  the lanes' included, earlier at FF than the top's own reference; the ECO
  stage keeps the tap inputs and `dec_ready` 8.5 ps above sign-off's FF
  reading to cover it (runs 37, 38 and 41 missed by 3.0, 1.3 and 3.6 ps).
  Top run 48's flat hold is +3.8 ps at FF.
- In the flow's capture and shift sessions, which read the lane's capture
  and shift views, 9 `ring_out_data` ports read -110.3 ps against their
  one-cycle bound: those views' clk-to-`ring_out_data` arcs (398 ps)
  carry the lane's own clock insertion, which the bound ignores. Sign-off
  times every mode with the lane's func view, and flat timing reads those
  ports inside its worst figure, so this is not counted as a miss.
- Sign-off's own drop check feeds each lane's current at one point per
  strap and reads 5.66%/5.86% in acquisition on the 6.25 um M8-M9 mesh
  (the 'tool:' row; its shift run passes at 1.78%/1.84% since top run 46).
  The project's own check (`make top-ir`) spreads the current along the
  straps and passes in top run 48 (1.81%/1.59%). Its top-cell powers
  (13.4 mW in acquisition, 2.0 mW in shift) are estimates. Both checks
  take the feed points of signoff/willow_top_bumps.toml, which `make
  top-bumps` regenerates from the grid; the bump array itself is this
  block's proposal to the chip (doc/integration.rst).
- Sign-off's well check takes the lanes' own n-wells as untapped at the top
  (3,656 listed in top runs 45 to 48, 3,632 on top runs 16 to 43). It stands as a 'tool:'
  row; the own flat check (`make well-taps`) finds a tap contact in every
  n-well of the top's GDS.
- The lane's timing views (its Liberty for the top and the hand-off) are
  written with the constraints read before the lane's parasitics, so the
  port references are picked without the routed wires; the lane's hand-off
  SDC reads sign-off's extraction first. The view script kept that order
  when the `rst_n` transition was added to it (6277b65).
- A timing model gives each arc at one input transition. The lane's views
  are written with none except at `rst_n` (60 ps, with that limit on the
  pin), so every other lane input's arc is optimistic by its input
  buffer's delay at the transition that the top's wire gives it. Flat
  timing, which reads the lanes' cells, passes them in top run 46.
- The xcheck harness lists Icarus's message about the compare tree's
  unused node 0 (`pick_left[0]`, `pick_right[0]`, `take_right[0]`):
  driving that element in the RTL changed the synthesized netlist, so the
  RTL stays as it was built.
- The swap stage's slew step swaps to LVT the drivers of nets that come
  near the slew limit: eleven in top run 46, nine of them the tap inputs'
  input buffers. In top run 45 most drove lane pins, which state no slew
  limit; the drivers' loads were not read again for run 46.
- flow/willow_top/eco_setup.tcl is a trial stage that no make target
  runs (trial 32a, on top run 31's databases at commit 9b4357f; Top runs
  from clock tree to GDS); it stays for that record.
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
  runs 20 to 23, short of the planned 40 ps. The routed lead was not
  measured.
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
