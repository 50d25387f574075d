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

The placed top (top run 25; runs 29 and 30 keep its placement): the eight lanes in two columns, the spine
between them with the clock control and the sum pipeline, the tap capture
strip on the west edge and the decision port on the east edge.

The lane partition is **signed off**: the whole sign-off run of lane run 18
ends in SIGNOFF PASS, and so do its rebuilds from clean clones (run 26,
and run 31 of commit 0dc3a82, both with lane run 18's netlist and
figures) and a run with the release bars (`--release`) on its rebuild in
run 22. The design as a whole is **not signed off**, and release 1.0 is
not named.

The best top is **top run 30**, on lane run 18: run 29's databases up to
its swap stage (the flow of commits f06303d, d9bf356 and 42f3d14, whose
stages are unchanged in commit 0dc3a82: their content-hashed stamps
matched), then the hold stage of commit e9e5e26, the final stage and GDS,
built with `make`. Its whole sign-off run (commit e9e5e26) ends in
SIGNOFF FAIL only because that commit's pending list still held run 29's
slack row, under which nothing failed any more; with the row removed
(commit 0dc3a82), `--only slack` passes all 45 items. So on run 30 every
check passes but three open rows:

- sdc: the scan port budgets in shift read against the mean clock arrival
  (not a tool row: the locked port rule counts every budget from the mean
  arrival, where the requirements time a port on a divided clock against
  that clock at the boundary; the ports' timing itself passes);
- ir: sign-off's drop with point feeds ('tool:' row; the own check
  `make top-ir` passes at 1.51% and 1.79%);
- lvs wells ('tool:' row; the own flat check `make well-taps` passes).

Setup passes at every corner (0.0 ps at SS, +2.5 ps at FF) and hold too
(+2.0 ps at FF, +11.2 ps at SS). The hold stage reads hold at FF with FF
alone loaded, one mode a session, as sign-off does, and swapped 14 LVT
flops for their RVT versions (runs/willow_top_layout.rst, Top run 30).
DRC, slew, the clocks check, equivalence, gate simulation, mutants and the
record check pass. On its final netlists the lane and top scan
simulations (all 72 chains), the BIST of all 48 SRAMs through the top's
ring ports and the flat well-tap check pass. Its figures fail 6 of 27
rows: the drop at 1.25 times with sign-off's point feeds, flat setup
(-40.9 ps) and flat hold (-3.1 ps).

Top run 31 is `make -j2 signoff` from a clean clone of commit 0dc3a82 with
an empty build folder. Its lane repeats lane run 18 (SIGNOFF PASS). Its
top parted from run 29 at the tree repair stage, whose
`optimize_mirroring` flipped 5 tap capture cells differently, and its
sign-off ends in SIGNOFF FAIL: setup -33.3 ps at SS on 5 endpoints of the
best-offset select, the decision port's registers 48.4 ps from the mean
against 44.45 ps, and the record check; ir, wells and sdc open as on run
30 (runs/willow_top_layout.rst, Top run 31). Commit 7487565 takes
`optimize_mirroring` out of the top's stages, which then repeat exactly
through global route; commit 3ca3294 bounds `scan_in` into the lanes more
tightly in the flow mode, for the flat setup miss. Top run 32 took both to
detailed routing: the `scan_in` paths keep 62.8 ps against the tighter
bound at global route, and the select reads -43.5 ps on the routed wires
before the ECO stage and -49.2 ps after the ECO and swap stages
(runs/willow_top_layout.rst, Top run 32). Neither has been run to GDS.

The figures below come from lane run 18 and top run 30 unless a row names
another run; rows that name top run 25 were not measured again later.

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
| lane bench, top bench (16 runs) | every run passes on RTL and on the synthesized and final netlists (lane run 18, top runs 30 and 31) |
| top internal checks | 12 runs pass (sum gate open whenever used, the 8-cycle pauses after `scan_en` and `scan_fill` changes, `scan_fill` held in function, the lanes' result ports); in CI |
| mutants | lane 30 of 30 and 20 of 20; top 28 of 30 and 19 of 20 on 9a586aa (survivors 19 and 92 break a lane-port rule that the top's ports do not show and the internal checks catch; 29 changes no output, which a proof in CI shows; 108 is caught since the SRAM model inverts a read that meets a write) |
| coverage (in CI) | lane and top 100% of lines and branches |
| four-state reset check (Icarus) | both levels pass |
| lane, clock tree to GDS | lane run 18 (run 17 and a scripted ECO stage); whole sign-off run SIGNOFF PASS |
| top, clock tree to GDS | top run 30: run 29's tree (the select on one sum gate copy, no dummy loads on the gate outputs), global route, routing, the scripted ECO stage (tap hold cells given back, every net routed again) and swap stage, then the hold stage (FF alone, as sign-off reads it); no router marker |
| top sign-off run | top run 30: every check passes but sdc (scan ports against the mean arrival) and the 'tool:' rows ir and wells; the whole run of commit e9e5e26 ends in SIGNOFF FAIL only on its stale pending slack row, and `--only slack` at commit 0dc3a82 passes 45 of 45 items. Top run 31 (clean clone of 0dc3a82): SIGNOFF FAIL on slack (setup -33.3 ps), clocks (port skew 48.4 ps) and record |
| hand-off views | `make handoff` on lane run 18 and top run 30: 46 files and a manifest under build/handoff (GDS, LEF, Liberty for 3 modes x 3 corners, netlists, SPEF for 3 corners, SDC by mode, the sign-off record, which for run 30 holds the whole run of commit e9e5e26) |
| scan and BIST netlist simulations | on top run 30 and lane run 18: lane scan and BIST pass; top scan through all 72 chains passes; the BIST of all 48 SRAMs through the top's ring ports on the top's and the lanes' final netlists (`make netsim-top-bist`) passes both runs |
| flat timing, own figures | run on lane run 18 and top run 30 (runs/figures.rst): 21 pass, 6 fail (drop at 1.25 times with sign-off's point feeds, flat setup -40.9 ps, flat hold -3.1 ps); top hold cells 7.65% and the lanes against the top's mean pass |
| top drop, own check | `make top-ir` passes on top run 30 (1.51% VDD, 1.79% VSS in acquisition; 0.47% and 0.55% in shift) |
| `make signoff` from a clean clone | run 31 (commit 0dc3a82) ran end to end in 236 min 52 s and ended `make signoff: not passed: figures willow_top-acquisition`: the lane to GDS in 52 min and SIGNOFF PASS with lane run 18's netlist and figures; the top to GDS and SIGNOFF FAIL (setup -33.3 ps on 5 select endpoints, decision port skew 48.4 ps, record); netlist simulations, well taps, hand-off views (46 files) and top-ir pass; figures fail 7 rows (top hold cells 10.29%, lanes 40.0 ps before the top's mean, drop with point feeds, flat setup -33.3 ps on the select and -29.0 ps from `scan_in[60]`, flat hold -3.9 ps). It parted from run 29 at the tree repair stage (`optimize_mirroring`); run 26 (commit 096db0d) before it parted from run 25 the same way (same cells, places and nets) |
| release 1.0 | not named: the top is not signed off, and the one clean run of the landing commit's flow (run 31) misses setup where run 30 passes. `signoff run --release` ends in SIGNOFF PASS on the lane (29 checks, run 22) and in SIGNOFF FAIL on top run 25 with its swap stage; not run on top runs 30 and 31 |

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
| decision latency | 11 cycles | 8 cycles (RTL and final netlists) | runs/figures.rst, top run 30 |
| lane size | about 24,000 cells | 26,603 synthesized, 27,708 final | lane run 18 |
| top size | about 13,000 cells | 10,155 synthesized, 17,085 final (logic cells) | top run 30 |
| core clock, top | 889 ps | setup passes at every corner (0.0 ps at SS, +2.5 ps at FF); hold passes (+2.0 ps at FF in func, +2.4 ps in capture, +11.2 ps at SS); top run 31 (clean clone): setup -33.3 ps at SS on 5 select endpoints | top sign-off, top runs 30 and 31 |
| scan ports in shift | tester window (doc/interface.rst, Tester timing) | scan_in, scan_out and scan_phase pass setup and hold at SS and FF; the budgets read against the mean arrival are in signoff/pending | top sign-off, top run 30 |
| top insertion delay | balanced to the lanes | top registers 588.3 ps mean at SS (59.7 to 658.9 ps), lane clock pins 333.5 to 358.8 ps | runs/figures.rst, top run 30 |
| clocks (port registers, clock slew) | sign-off's clocks check | passes | top sign-off, top run 30 |
| lane clock skew at the top | 30 ps | 25.3 ps over the eight lanes at SS, 20.2 ps at FF (pass); lanes within -13.3 ps of the top's mean at SS and +14.9 ps at FF (pass) | runs/figures.rst, top run 30 |
| hold buffers, top | under 8% of cell area | 2,275 cells, 212.4 um2, 7.65% of 2,775.2 um2 (pass; run 25: 9.86%) | runs/figures.rst, top run 30 |
| SLVT share, top | at most 25% of cells | 0% | top run 30 |
| top slew | Liberty 320 ps | passes | top sign-off, top run 30 |
| top static drop, acquisition | 2.0% share | own check 1.51% VDD, 1.79% VSS (pass); sign-off 6.08%/6.38% with point feeds (tool row) | make top-ir and top sign-off, top run 30 |
| top static drop, shift | 2.0% share | own check 0.47% VDD, 0.55% VSS; sign-off passes at 152.7 mW over the fill window | make top-ir and top shift sign-off, top run 30 |
| drop at 1.25 times the heavier workload, levels added | 3% per rail | 2.33% VDD, 2.68% VSS with the own top check (pass); 8.05%/8.41% with sign-off's point feeds (fail) | runs/figures.rst, top run 30 |
| flat timing across the hierarchy | 0 ps | setup -40.9 ps at SS in func and capture, from `scan_in[66]` into lane 7's scan head under the one-cycle bound that those modes put on the scan ports (the top alone passes; the lane's view takes the register's insertion off its setup); shift passes; hold -3.1 ps (func) and -2.9 ps (capture) at FF on tap inputs, where flat timing counts the tap budgets from the mean over all registers, lanes' included, 5.1 ps earlier than the top's own mean; +11.2 ps at SS; every unconstrained endpoint listed with its reason | runs/figures.rst, top run 30 |
| top power, acquisition | - | 481.7 mW, lanes at 58.3 mW each | top sign-off, top run 30 |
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
last landed CI run took 837 s. Dry runs took 918 s in their steps for
commit 78e93ae, 1,271 s for commit 3ca3294 and 1,168 s for commit
c4ff3b4, each beside a routing run (13 steps pass; later commits change
records only) (runs/ci_time.rst has the steps of earlier runs). CI does not route. `make -j2 signoff` does: run 31 built the lane
to GDS in 52 min and the top to GDS about 2 h 10 min after it started. The
flow's thread count is fixed at 8, since placement, the tree and the
router repeat their results only at one count. Even so, runs of one commit
have parted at the top's tree repair stage (runs 25 and 26, runs 29 and
31): its `optimize_mirroring` gave a few abutting tap capture cells
another orientation from run to run. Commit 7487565 leaves it out of the
top's stages, which then gave the same databases on repeated runs up to
global route; no run has routed that flow yet.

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

- The best-offset select has no margin. It passes in run 30 only after
  the swap stage, and misses by 33.3 ps in run 31, the clean run of the
  same commit: the ECO stage's repair reads +30 ps or more on the select
  and the routed wires 48 to 63 ps less (runs 25, 28, 29, 31). Trial 32a
  repaired on the routed wires and routed again only the 134 changed nets,
  and the gap stayed (-1.0 ps repaired, -33.9 ps routed), so it does not
  come from routing every net again. On the routed path an AOI21x1 drives
  a long wire at 136 ps of slew, and the endpoint registers stand away from
  their logic (placement unchanged since run 25). The select needs its
  registers by their logic, or a pipeline stage within the decision
  latency (8 of 11 cycles used).
- The decision port's registers passed the port window in run 30 and
  missed it by 4 ps at SS in run 31 (48.4 ps against 44.45 ps).
- The flow did not repeat itself between runs of one commit (runs 29 and
  31 part at the tree repair stage, from `optimize_mirroring`). Commit
  7487565 takes it out of the top's stages; that flow repeats up to global
  route on the same input; run 32 routed it (select -49.2 ps after the
  ECO and swap stages) and was not taken to GDS. The
  one clean `make signoff` of the landing flow (run 31) is worse than the
  best top (run 30), whose stages came from the same scripts but from
  several builds.
- Hold buffers at the top pass (2,275 cells, 7.65% of the cell area
  against 8%). The margin is small.
- The port budgets count from the register that `at_mean_arrival` picks,
  and the pick depends on the corners loaded: with both corners the swap
  stage picked `u_dec_port.dec_swap[7]`, and sign-off, one corner a
  session, `u_lane_sum.half_hyp[1][25]` at FF, 2.2 ps apart on the tap
  inputs. The hold stage now reads FF alone, as sign-off does, and matched
  sign-off's -0.63 ps on run 29 exactly.
- Flat timing (run 30): setup -40.9 ps at SS in func and capture from
  `scan_in[66]` into lane 7's scan head, under the one-core-cycle bound
  that those modes put on the scan ports: the lane's view takes about 306
  ps of the register's insertion off its setup at the pin, while the bound
  ignores clock latency. Commit 3ca3294 gives the flow a bound 320 ps
  tighter for these paths (global route took them from -66.4 to -2.5 ps
  on run 31's tree; run 32, built with the bound from placement on, keeps
  62.8 ps at global route); not yet signed off or timed flat. Flat hold misses by 3.1 ps
  (func) and 2.9 ps (capture) at FF on tap inputs (`tap_data[382]`,
  `[334]`, `[309]`), where flat timing counts the budgets from the mean
  over every register, the lanes' included, 5.1 ps earlier than the top's
  own mean. Those paths hold only RVT buffers into LVT flops; a flop swap
  would leave them within 0.1 ps of 0.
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
- Top run 30 was built on lane run 18's layout as rebuilt by run 22 (the
  same sign-off figures), from run 29's databases up to its swap stage,
  which came from run 25's detail-placed database; its sign-off,
  netlist simulations, hand-off views and figures ran on its own build
  folder in steps, not as one `make signoff`.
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
