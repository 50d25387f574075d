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

The placed top of top run 37: the eight lanes in two columns, the spine
between them with the clock control and the sum pipeline, the tap capture
strip on the west edge and the decision port on the east edge.

The lane partition is **signed off**: the whole sign-off run of lane run 18
ends in SIGNOFF PASS, and so do its rebuilds from clean clones (run 26,
and run 31 of commit 0dc3a82, both with lane run 18's netlist and
figures) and a run with the release bars (`--release`) on its rebuild in
run 22. The design as a whole is **not signed off**, and release 1.0 is
not named.

The best top is **top run 37**, on lane run 18, built with `make` from
commit 5a5b8b2 up to its ECO stage (run 36) and from commit c84289d after
it; the stages before the swap stage have the same scripts in both
commits, so `make top-gds` at c84289d should build the same layout (not
yet run from an empty build folder). Its whole sign-off run
(commit c84289d, with `--record`, which renewed runs/signoff.csv) ends in
**SIGNOFF OPEN**: 26 checks pass, and three rows stay open:

- sdc: the scan port budgets in shift read against the mean clock arrival
  (not a tool row: the locked port rule counts every budget from the mean
  arrival, where the requirements time a port on a divided clock against
  that clock at the boundary; the ports' timing itself passes);
- ir: sign-off's drop with point feeds ('tool:' row; the own check
  `make top-ir` passes at 1.51% and 1.79%);
- lvs wells ('tool:' row; the own flat check `make well-taps` passes).

Setup passes at every corner (+12.5 ps at SS on the select's leaves; the
scan lockup latches read 0 ps, as latches do) and hold too (+4.0 ps at
FF, +16.7 ps at SS). The decision port's registers stand 20.7 ps from the
mean arrival (limit 44.45 ps), and the worst slew is 0.319 ns against
0.32 ns. DRC, equivalence, gate simulation, mutants (28 of 30, survivors
19, 29 and 92 as before) and the clocks check pass. The changes that got
there (doc/plan.rst, Compare tree and Clocking; runs/willow_top_layout.rst,
Top runs 33 to 37):

- the best-offset select registers its inputs and chooses at the root one
  level early (RTL after freeze; decision latency 9 of 11 cycles);
- the decision port has a top gate copy of its own, clocked 25 ps ahead;
- the swap stage reads slew again after the ECO stage's reroute and swaps
  any RVT driver over 95% of the limit for its LVT version, and the hold
  swaps leave such drivers alone.

On its final netlists the lane and top scan simulations (all 72 chains),
the BIST of all 48 SRAMs through the top's ring ports, the four-state reset
check and the flat well-tap check pass, and `make handoff` delivers 46
files with the sign-off record. Its figures pass 22 rows; the two drop
rows with sign-off's point feeds are OPEN on their 'tool:' row (the own
check passes at 2.33% and 2.67%), and three fail, listed in
signoff/pending: top hold buffers at 8.33% of the cell area (limit 8%),
and flat hold at FF on three tap inputs (-3.0 ps in func, -1.3 ps in
capture).

No `make signoff` from an empty build folder has run on this flow yet
(the last, run 31, ran on commit 0dc3a82). Runs 36 and 37 reused run 31's
lane build, which repeats lane run 18.

The figures below come from lane run 18 and top run 37 unless a row names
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
| lane bench, top bench (16 runs) | every run passes on RTL and on the synthesized and final netlists (lane run 18; top runs 30, 31 and 37) |
| top internal checks | 12 runs pass (sum gate open whenever used, the 8-cycle pauses after `scan_en` and `scan_fill` changes, `scan_fill` held in function, the lanes' result ports, the compare tree's early choice); in CI |
| mutants | lane 30 of 30 and 20 of 20; top 28 of 30 and 19 of 20 on 9a586aa, ccd3981, 5a5b8b2 and in top run 37's sign-off (survivors 19 and 92 break a lane-port rule that the top's ports do not show and the internal checks catch; 29 changes no output, which a proof in CI shows) |
| coverage (in CI) | lane and top 100% of lines and branches |
| four-state reset check (Icarus) | both levels pass |
| lane, clock tree to GDS | lane run 18 (run 17 and a scripted ECO stage); whole sign-off run SIGNOFF PASS |
| top, clock tree to GDS | top run 37: run 36's tree (the decision port on a copy of its own, 25 ps ahead), global route, routing, the scripted ECO stage (975 tap hold cells given back, every net routed again), the swap stage (8 drivers to LVT for slew, 5 cells to LVT for setup, 68 to RVT for hold) and the hold stage (FF alone, no swap needed); no router marker |
| top sign-off run | top run 37 (commit c84289d, with `--record`): SIGNOFF OPEN, 26 checks pass, open only sdc (scan ports against the mean arrival) and the 'tool:' rows ir and wells. Top run 30 before it: the same three rows, with the select passing only after the swap stage; top run 31 (clean clone of 0dc3a82): SIGNOFF FAIL on slack (setup -33.3 ps), clocks (port skew 48.4 ps) and record |
| hand-off views | `make handoff` on lane run 18 and top run 37: 46 files and a manifest under build/handoff (GDS, LEF, Liberty for 3 modes x 3 corners, netlists, SPEF for 3 corners, SDC by mode, the sign-off record of run 37) |
| scan and BIST netlist simulations | on top run 37 and lane run 18: lane scan and BIST pass; top scan through all 72 chains passes (top chains of 478 and 479 flops); the BIST of all 48 SRAMs through the top's ring ports on the top's and the lanes' final netlists (`make netsim-top-bist`) passes both runs |
| flat timing, own figures | run on lane run 18 and top run 37 (runs/figures.rst): 22 pass, 2 open on the 'tool:' drop row, 3 fail (top hold cells 8.33%, flat hold -3.0 ps and -1.3 ps at FF); flat setup passes in every mode |
| top drop, own check | `make top-ir` passes on top run 37 (1.51% VDD, 1.79% VSS in acquisition; 0.47% and 0.55% in shift), as on run 30 |
| `make signoff` from a clean clone | run 31 (commit 0dc3a82) ran end to end in 236 min 52 s and ended `make signoff: not passed: figures willow_top-acquisition`: the lane to GDS in 52 min and SIGNOFF PASS with lane run 18's netlist and figures; the top to GDS and SIGNOFF FAIL (setup -33.3 ps on 5 select endpoints, decision port skew 48.4 ps, record); netlist simulations, well taps, hand-off views (46 files) and top-ir pass; figures fail 7 rows (top hold cells 10.29%, lanes 40.0 ps before the top's mean, drop with point feeds, flat setup -33.3 ps on the select and -29.0 ps from `scan_in[60]`, flat hold -3.9 ps). It parted from run 29 at the tree repair stage (`optimize_mirroring`); run 26 (commit 096db0d) before it parted from run 25 the same way (same cells, places and nets) |
| release 1.0 | not named: the top is open on the sdc row, which is not a tool row, and no clean `make signoff` has run on the flow of top run 37. `signoff run --release` ends in SIGNOFF PASS on the lane (29 checks, run 22); on top run 37 (commit c84289d) it ends in SIGNOFF FAIL with 27 checks passed, the record check among them, and ir, lvs and sdc failed: the release bars take the three pending rows as failures |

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
| decision latency | 11 cycles | 9 cycles (RTL and final netlists) | runs/figures.rst, top run 37 |
| lane size | about 24,000 cells | 26,603 synthesized, 27,708 final | lane run 18 |
| top size | about 13,000 cells | 10,647 synthesized, 17,113 final (logic cells) | top run 37 |
| core clock, top | 889 ps | setup passes at every corner (+12.5 ps at SS on the select's leaves, lockup latches at 0 ps; +22.1 ps at FF); hold passes (+4.0 ps at FF in every mode, +16.7 ps at SS) | top sign-off, top run 37 |
| scan ports in shift | tester window (doc/interface.rst, Tester timing) | scan_in, scan_out and scan_phase pass setup and hold at SS and FF; the budgets read against the mean arrival are in signoff/pending | top sign-off, top run 37 |
| top insertion delay | balanced to the lanes | top registers 593.6 ps mean at SS (58.9 to 660.2 ps), lane clock pins 332.5 to 353.5 ps | runs/figures.rst, top run 37 |
| clocks (port registers, clock slew) | sign-off's clocks check | passes; decision port registers within 20.7 ps of the mean at SS (44.45 ps allowed; run 31: 48.4 ps) | top sign-off, top run 37 |
| lane clock skew at the top | 30 ps | 21.0 ps over the eight lanes at SS, 17.7 ps at FF (pass); lanes within -19.6 ps of the top's mean at SS and -9.8 ps at FF (pass) | runs/figures.rst, top run 37 |
| hold buffers, top | under 8% of cell area | 2,522 cells, 234.1 um2, 8.33% of 2,810.1 um2 (fail; run 30: 7.65%) | runs/figures.rst, top run 37 |
| SLVT share, top | at most 25% of cells | 0% | top run 37 |
| top slew | Liberty 320 ps | passes, 319.1 ps at worst at SS (the net of place2610) | top sign-off, top run 37 |
| top static drop, acquisition | 2.0% share | own check 1.51% VDD, 1.79% VSS (pass); sign-off 6.08%/6.37% with point feeds (tool row) | make top-ir and top sign-off, top run 37 |
| top static drop, shift | 2.0% share | own check 0.47% VDD, 0.55% VSS; sign-off passes at 152.6 mW over the fill window | make top-ir and top shift sign-off, top run 37 |
| drop at 1.25 times the heavier workload, levels added | 3% per rail | 2.33% VDD, 2.67% VSS with the own top check (pass); 8.05%/8.41% with sign-off's point feeds (open, tool row) | runs/figures.rst, top run 37 |
| flat timing across the hierarchy | 0 ps | setup passes in every mode at both corners (0.0 ps at SS is the lockup latches; +22.1 ps at FF); hold -3.0 ps (func) and -1.3 ps (capture) at FF on `tap_data[567]`, `tap_data[555]` and `tap_valid[3]`, where flat timing counts the tap budgets from the mean over every register, lanes' included; +11.1 ps at SS; every unconstrained endpoint listed with its reason | runs/figures.rst, top run 37 |
| top power, acquisition | - | 481.0 mW, lanes at 58.3 mW each | top sign-off, top run 37 |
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
last landed CI run took 992 s. Dry runs took 1,271 s for commit 3ca3294,
1,168 s for commit c4ff3b4, 1,174 s for commit 8d11de2 and 1,104 s for
commit be827ef (13 steps pass), each beside a routing or sign-off run; the dry run of f41f6b6 failed its xcheck step on
Icarus's message about the compare tree's unused node 0 (Open items)
(runs/ci_time.rst has the steps of earlier runs). CI does not route.
`make -j2 signoff` does: run 31 built the lane to GDS in 52 min and the
top to GDS about 2 h 10 min after it started. The flow's thread count is
fixed at 8, since placement, the tree and the
router repeat their results only at one count. Runs of one commit parted at
the top's tree repair stage until commit 7487565 took `optimize_mirroring`
out of the top's stages; since then the top's stages have given the same
databases on repeated runs up to global route, and runs 32 to 37 were built
with that flow.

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

- No `make signoff` from an empty build folder has run on the flow of top
  run 37. The top's stages repeat their databases on the same input
  (commit 7487565), and top run 37's figures are recorded in
  runs/signoff.csv, so such a run should give the same verdict; it takes
  about four hours and is the next step.
- Top run 37's margins are small: setup +12.5 ps at SS on the select's
  leaves (`u_best_select.input_total` to `node_hyp[3]`), hold +4.0 ps at
  FF on tap capture to retime paths, slew 0.9 ps under the limit on the
  net of `place2610`.
- The port budgets count from the register that `at_mean_arrival` picks,
  and the pick depends on the corners loaded. With both corners loaded,
  each run's global route stage picked another register (runs 33 to 36:
  `u_core_reset_sync`, `u_dec_port.dec_rotation[15]`,
  `u_best_select.node_hyp[1][2]`, `u_best_select.decision_hyp[17]`), and
  its hold repair of the tap inputs then added from 318 to 1,023 buffers.
  The ECO stage, on the routed wires, gave 975 of them back in run 36.
- Flat hold misses by 3.0 ps (func) and 1.3 ps (capture) at FF on three
  tap inputs (`tap_data[567]`, `[555]`, `tap_valid[3]`), which sign-off
  reads at +4.0 ps or more: flat timing counts the budgets from the mean
  over every register, the lanes' included, about 7 ps earlier at FF than
  the top's own mean. A hold margin for the tap inputs in the hold stage
  would cover it; not done.
- Top hold buffers stand at 8.33% of the cell area (limit 8%) after run
  36's global route added 1,023 on the tap inputs from its own reference
  register and the ECO stage gave 975 back. Both misses stand in
  signoff/pending.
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
- Top run 37 was built on run 31's lane (lane run 18's netlist and
  figures) from run 36's databases up to its ECO stage; its sign-off,
  netlist simulations, hand-off views and figures ran on its own build
  folder in steps, not as one `make signoff`. The xcheck harness lists
  Icarus's message about the compare tree's unused node 0
  (`pick_left[0]`, `pick_right[0]`, `take_right[0]`): driving that element
  in the RTL changed the synthesized netlist (10,822 cells against 10,647),
  so the RTL stays as run 37 was built.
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
