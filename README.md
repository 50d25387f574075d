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

The placed top (top run 20): the eight lanes in two columns, the spine
between them with the clock control and the sum pipeline, the tap capture
strip on the west edge and the decision port on the east edge.

The lane partition is **signed off**: the whole sign-off run of lane run 18
ends in SIGNOFF PASS. The design as a whole is **not signed off**. The top
(top run 20 with its ECO stage, on lane run 18) is routed to GDS, and its
whole sign-off run lists its misses in signoff/pending.

`make -j2 signoff` from a clean clone with an empty build folder (top run
22, commit ec41b7f) rebuilt the lane to GDS and signed it off with every
figure of lane run 18, and built the top to its routed database. It
stopped in the top's ECO stage, where the router found no access point for
one register pin (DRT-1231), and it stopped there again with run 21's ECO
stage (commit 9e57c81). With the ECO stage of commit 364ef9b, which routes
every net again, the same build folder went on to GDS. The top's whole
sign-off run of run 22 ends in SIGNOFF FAIL on its record check alone
(runs/signoff.csv still holds run 20's figures). It passes DRC, hold at
every corner and the best-offset select's setup, and lists setup -63.5 ps
at SS on 681 tap inputs, slew over on 3 pins (up to 0.382 ns), and the
drop, wells and scan port rows as before (signoff/pending;
runs/willow_top_layout.rst, Run 22). Its hold cells are 9.57% of cell
area, and its shift run passes at 152.6 mW. The top's netlist simulations,
hand-off views, own drop check and figures were still running when this
commit was written, so the table below still gives top run 20 with its
ECO stage.

Top run 21 (flow of commit b4bbbc2) is the newest top with a whole
sign-off run: setup -62.1 ps on 11 endpoints in the best-offset select,
hold -0.6 ps at FF, slew over on 3 pins (up to 0.405 ns), hold cells 9.35%
of cell area. Trials on its databases (top runs 23 and 24, not on the main
flow) hold the select's registers in one gate region, and run 24 passes the
select's routed paths before its ECO stage, at the cost of more hold cells
on the tap inputs (runs/willow_top_layout.rst).

Lane run 18 was built on the flow of commit 9c5c78b and top run 20 on the
flow of commit d97446e. Top run 20's whole sign-off run before its ECO
stage used commit a7ea1c7. Its ECO stage, final stage and GDS, the whole
sign-off run after them, the separate size, equivalence, gate simulation,
shift and record runs, the figures and the own checks used commit 7edbdfd
with this commit's pending list. Those constraints time the scan ports by
phase and bound the registered `scan_fill` by 8 cycles. The figures below
come from these runs.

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
| lane bench, top bench (16 runs) | every run passes on RTL and on the synthesized and final netlists (lane run 18, top run 20 with its ECO stage) |
| top internal checks | 12 runs pass (sum gate open whenever used, the 8-cycle pauses after `scan_en` and `scan_fill` changes, `scan_fill` held in function, the lanes' result ports); in CI |
| mutants | lane 30 of 30 and 20 of 20; top 28 of 30 and 19 of 20 on 9a586aa (survivors 19 and 92 break a lane-port rule that the top's ports do not show and the internal checks catch; 29 changes no output, which a proof in CI shows; 108 is caught since the SRAM model inverts a read that meets a write) |
| coverage (in CI) | lane and top 100% of lines and branches |
| four-state reset check (Icarus) | both levels pass |
| lane, clock tree to GDS | lane run 18 (run 17 and a scripted ECO stage); whole sign-off run SIGNOFF PASS |
| top, clock tree to GDS | top run 20 and its scripted ECO stage on the routed database, no router marker |
| top sign-off run | SIGNOFF FAIL on top run 20 with its ECO stage: size, equivalence and gate simulation errored only because the synthesized netlist had not yet been copied into the run's checkout, and pass in runs of their own; the clocks check passes and its pending row is gone; slack, the scan port budgets against the mean arrival, wells (tool) and drop (tool) are in signoff/pending; the record check is brought up to date by a `--record` run |
| hand-off views | `make handoff` on lane run 18 and top run 20 with its ECO stage: 46 files (GDS, LEF, Liberty for 3 modes x 3 corners, netlists, SPEF for 3 corners, SDC by mode, the sign-off record and a manifest); no Liberty view is marked as an estimate, since no port path passes an SRAM |
| scan and BIST netlist simulations | top scan: passes on top run 20 with its ECO stage (5,615 core cycles, at the tester window's edges); lane scan and BIST: pass on lane run 18; BIST of all 48 SRAMs through the top's ring ports on the top's and the lanes' final netlists (`make netsim-top-bist`): both runs pass |
| flat timing, own figures | run on lane run 18 and top run 20 with its ECO stage (runs/figures.rst) |
| top drop, own check | `make top-ir` passes on top run 20 with its ECO stage (1.51% VDD, 1.79% VSS in acquisition) |
| `make signoff` from a clean clone | run 22 (commit ec41b7f): lane to GDS and SIGNOFF PASS with lane run 18's figures; top built to its routed database, then stopped in the ECO stage (DRT-1231), again with run 21's ECO stage (9e57c81); continued on the same build folder with the full reroute of 364ef9b to GDS and the top's sign-off run (setup -63.5 ps on tap inputs, 3 slew pins, hold passes); its later targets not finished at this record |
| release 1.0 | not named: the top is not signed off, and no `make signoff` has yet run end to end |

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
| decision latency | 11 cycles | 8 cycles (RTL and final netlists) | runs/figures.rst, top run 20 with its ECO stage |
| lane size | about 24,000 cells | 26,603 synthesized, 27,708 final | lane run 18 |
| top size | about 13,000 cells | 10,155 synthesized, 18,490 placed | top run 20 with its ECO stage |
| core clock, top | 889 ps | setup -77.7 ps at SS on 4 endpoints inside the best-offset select; hold -5.2 ps at FF on 102 tap inputs, +6.1 ps at SS | top sign-off, run 20 with its ECO stage |
| scan ports in shift | tester window (doc/interface.rst, Tester timing) | scan_in, scan_out and scan_phase pass setup and hold at SS and FF; the budgets read against the mean arrival are in signoff/pending | top sign-off, run 20 with its ECO stage |
| top insertion delay | balanced to the lanes | top registers 645.2 ps mean at SS, lane clock pins 358.9 to 370.6 ps | runs/figures.rst, top run 20 with its ECO stage |
| clocks (port registers, clock slew) | sign-off's clocks check | passes | top sign-off, run 20 with its ECO stage |
| lane clock skew at the top | 30 ps | 11.7 ps over the eight lanes at SS, 9.2 ps at FF (pass); lanes within -44.9 ps of the top's mean at SS (fail) and -16.8 ps at FF | runs/figures.rst, top run 20 with its ECO stage |
| hold buffers, top | under 8% of cell area | 4,040 cells, 294.5 um2, 10.47% (fail) | runs/figures.rst, top run 20 with its ECO stage |
| SLVT share, top | at most 25% of cells | 0% | top run 20 with its ECO stage |
| top slew | Liberty 320 ps | passes | top sign-off, run 20 with its ECO stage |
| top static drop, acquisition | 2.0% share | own check 1.51% VDD, 1.79% VSS (pass); sign-off 6.08%/6.38% with point feeds (tool row) | make top-ir and top sign-off, run 20 with its ECO stage |
| top static drop, shift | 2.0% share | own check 0.47% VDD, 0.55% VSS; sign-off passes at 152.8 mW over the fill window | make top-ir and top shift sign-off, run 20 with its ECO stage |
| drop at 1.25 times the heavier workload, levels added | 3% per rail | 2.33% VDD, 2.67% VSS with the own top check (pass); 8.05%/8.41% with sign-off's point feeds (fail) | runs/figures.rst |
| flat timing across the hierarchy | 0 ps | setup -77.7 ps at SS in func and capture (the top's own path), shift passes; hold -19.0 ps (func) and -14.9 ps (capture) at FF, -4.1 ps in func at SS; every unconstrained endpoint listed with its reason | runs/figures.rst, top run 20 with its ECO stage |
| top power, acquisition | - | 481.3 mW, lanes at 58.3 mW each | top sign-off, run 20 with its ECO stage |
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
last landed CI run took 1,259 s, and a dry run of commit 364ef9b beside
routing runs took 1,521 s (runs/ci_time.rst has the steps). CI does not
route. `make -j2 signoff` does, and run 22 reached the top's ECO stage
2 h 37 min after it started from an empty build folder. The flow's thread
count is fixed at 8, since placement, the tree and the router repeat their
results only at one count. Run 22 repeated run 21's tree stage database
exactly, but not its tree repair database.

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

- Top setup (run 20 with its ECO stage): -77.7 ps at SS on 4 endpoints
  inside the best-offset select, from clock skew. The launching sum gate
  hangs on the output of top gate copy r10, whose net carries ten loads and
  reached 171 ps of slew once routed, so its registers sit about 145 ps
  after the capturing copy's. The balancing at the tree stage saw
  placement parasitics only. Buffering the copies' outputs before the
  followers, or judging the balance at global route, is the next change.
- Top hold: -5.2 ps at FF on 102 tap inputs. The tap capture flops lead by
  95 ps at SS, which the cell-made balancing chains shrink at FF.
- Hold buffers at the top: 10.47% of cell area (4,040 cells) against 8%.
  The 95 ps tap lead and the 70 ps lead of the `lane_sum` capture
  registers move the hold need onto the paths behind them (review finding
  17); the hypothesis pipeline of `lane_sum`, registers with no logic
  between stages in different gate copies, took about 550 of them in run
  20's repair. Carrying the hypotheses in the capture registers until the
  running best takes them would remove that pipeline (an RTL change).
- Lanes against the top's mean: -44.9 ps at SS (at most 30), -16.8 ps at FF.
  The tree stage matched them within 11 ps on placement parasitics; the
  routed spine (wire) came out faster than the top's balancing chains
  (cells).
- Flat timing: hold -19.0 ps (func) and -14.9 ps (capture) at FF, about 14 ps
  worse than the top alone, on the lanes' netlists; setup as at the top.
- The scan port budgets in shift count from the clk edge at the port, as
  the tester sees it, while the locked port rule counts every budget from
  the mean clock arrival, so sign-off's sdc check reads the same window
  0.610 ns earlier (pending row). The timing of the scan ports passes.
- The ring registers, behind the ring clock mux, are not among the
  balanced groups (review finding 20): 71 registers sit about 54 ps after
  the mean at the tree stage.
- Sign-off's own drop check feeds each lane's current at one point per
  strap and reads 6.08%/6.38% on the 6.25 um M8-M9 mesh (a 'tool:' row).
  The project's own check (`make top-ir`) spreads the current along the
  straps and passes at 1.51% and 1.79%. Its top-cell powers (13.4 mW in
  acquisition, 2.0 mW in shift) are estimates; sign-off reads 14.7 and
  7.2 mW for run 20.
- Sign-off's well check takes the lanes' own n-wells as untapped at the top
  (3,632 listed, the same on top runs 16 to 20). It stands as a 'tool:'
  row; the own flat check (`make well-taps`) finds a tap contact in every
  one of the top GDS's 6,938 n-wells.
- The top's whole sign-off run errored in size, equivalence and gate
  simulation because the synthesized netlist was copied into the run's
  checkout after the run had started; each passes in a run of its own
  (build/signoff/willow_top-equiv, willow_top-gatesim), which is not the
  same as one whole run.
- Top run 20 was placed and routed on the constraints of commit d97446e;
  its ECO stage and sign-off use those of 7edbdfd. A `make signoff` from an
  empty build folder at a later commit has not been run.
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
