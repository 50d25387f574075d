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

![Placed lane partition](doc/images/willow_lane_placed.png)

The design is **not signed off**. Both levels are placed at full size; clock
trees, routing, GDS and the whole sign-off run are the next work.

## Status

Figures below come from the run table in runs/ and the benches, all on RTL
commit d652c4a (the last RTL change), with flow and bench files as of the
README's own commit.

| item | state |
|---|---|
| specification, interface, design review | written (doc/) |
| reference model and vectors | done; 20 self-tests pass |
| RTL, both levels | done, `OFFSET_LANES` = 4 |
| lane bench (10 runs), top bench (12 runs) | every run passes |
| mutants | lane 30 of 30 and 20 of 20 control; top 26 of 30 and 18 of 20, six survivors listed below |
| coverage | lane and top 100% of lines and branches (run by hand, not yet in CI) |
| four-state reset check (Icarus) | both levels pass |
| constraints by mode, both levels | done; early sign-off runs pass (lane placed, top synthesized) |
| lane and top placed | done; setup within the -45 ps placement target at SS with ideal clocks |
| clock trees, routing, GDS, hand-off views | open (a lane clock tree trial only) |
| whole sign-off run, IR, DRC, LVS | open |
| scan shift simulation, flat timing, own figures | open |

## Targets and results

Timing is placed timing at SS (0.63 V, 100 C) with 5% OCV, uncertainty,
ideal clocks and placement parasitics. Every figure that crosses an SRAM
rests on its typical-only view and is an estimate.

| target | limit | measured | source |
|---|---|---|---|
| core clock, func | 889 ps | lane WNS +11.7 ps, top WNS -7.6 ps (placement target -45 ps) | lane run 12, top run 10 |
| shift phases | 3,556 ps | lane +1,413.1 ps, top 0.0 ps | lane run 12, top run 10 |
| capture | 889 ps | lane +80.1 ps, top -7.6 ps | lane run 12, top run 10 |
| hold at SS and FF | 0 ps | not judged: no clock tree yet (trial: lane -41.3 ps before repair) | lane run 10 |
| accumulate cycles (lane) | 8,200 | 8,196 | lane bench, test=workload |
| search cycles (lane) | 16,400 | 16,392 | lane bench, test=workload |
| acquisition cycles (top) | 24,640 | 24,599 | top bench, test=workload |
| decision latency | 11 cycles | 8 cycles in the RTL pipeline; not yet measured by a script | top RTL |
| lane size | about 24,000 cells | 26,609 synthesized, 25,673 placed | lane run 12 |
| lane utilization | 52% | 51.98% at floorplan, 53.9% placed | lane run 12 |
| SLVT share | at most 25% per level | lane 14.9% placed; top not measured | lane run 12 |
| top die | about 180 x 610 um | 180.144 x 615.600 um | top run 10 |
| hold buffers | under 8% of cell area | not measured yet | |
| static IR drop | 3% per rail at 1.25 times | not measured yet | |

## Using the repository

Tools: the `signoff` command (the project's sign-off; required), Yosys with
read_slang, OpenROAD and OpenROAD-flow-scripts with the asap7 platform in
`$FLOW_HOME`, Verilator, Icarus Verilog, KLayout and Python 3 with NumPy.

| command | what it does |
|---|---|
| `make ci` | the test command: model self-tests, vectors up to date, bench and mutants of both levels, lane placement, floorplan and scan check, early sign-off runs of both levels |
| `make model` | model self-tests |
| `make cases` | regenerate tests/cases and fail on any difference |
| `make bench` | `signoff run --only lock,design,bench` for both levels |
| `make lane-place`, `make top-place` | the flows through detailed placement |
| `make lane-check` | floorplan and scan targets of the placed lane |

build/ holds every result; a stage reruns when the content of its inputs
changes. CI runs `.ci/run`, which checks the tools and calls `make ci`.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file: common/, lane/, top/ |
| sim/ | behavioural model of the SRAM macro |
| model/ | Python reference model and vector generator |
| tests/cases/ | generated vectors (with their generator in model/) |
| tb/ | testbenches of both levels |
| constraints/ | SDC by mode for each level |
| flow/ | synthesis configuration and OpenROAD stages for each level |
| signoff/ | sign-off configurations and locked limits |
| scripts/ | CI steps and the floorplan and scan check |
| doc/ | specification, interface, design review, layout pictures |
| runs/ | run table and records |

## Open items and known weaknesses

- Clock trees, routing, GDS and the hand-off views (LEF, Liberty per
  corner, netlist, SPEF, SDC) of both levels, and the whole sign-off run of
  each level with IR for both workloads.
- The project's own scripts still to write: scan shift simulation through
  every chain, flat timing across the hierarchy, and the figures that the
  sign-off command does not measure (hold-buffer area, SLVT share of the top,
  decision latency, IR at 1.25 times, skew at the lane boundary).
- Top mutant survivors: a sum bit stuck at 0 in `lane_sum` that keeps the
  tied scenarios tied, a result clock gate enable stuck at 1, the fold gate's
  busy term inverted, a BIST state compare stuck at 1, `pair_last` stuck at 1
  in a lane's correlator, and an extra BIST read. They need a near-tie
  scenario where the lanes disagree, or a lane-level view; none has a test
  yet.
- No scenario produces a negative correlation: the scores of hypotheses h
  and h xor 2 add to 64, so `best_score` is never negative and the sign bit
  of `res_score` is never exercised.
- The lane's SRAM clock lead is short of the planned 40 ps in the clock tree
  trial (12 to 46 ps), and the SRAM gate's enable misses its gating check by
  33.5 ps there.
- With both resets asserted together at their minimum lengths, a lane's
  core leaves reset up to two ring cycles before the lane's ring reset
  arrives from the top's synchronizer. The core side of the ring handshake
  is held only from the lane's own ring reset input, so that window is
  covered by the benches' random-state runs alone, not by design.
- The lane's `scan_fill` input is not registered at the lane edge.
- The final netlist of the lane repeats the name `scan_lockup_0_1`, which
  stops the gate simulation of the final netlist.
- The four-state reset check sees an unknown only where it reaches a port;
  Icarus takes the false branch of an unknown condition, so most single
  missing resets in the probe went unseen.
