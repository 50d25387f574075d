Run table
=========

Every run that decided something, at both levels. Timing is func-mode
placed timing at SS with ideal clocks and placement parasitics, in ps. Hold
is the worst SS hold slack with ideal clocks. Overflow is the global-route
overflow where a global route was run, else the global placement overflow.
Routed runs give the router's final marker count in the DRC column, and
placed runs the violations of ``check_placement``. From lane run 13 and top
run 11 on, timing is with propagated clocks at SS and hold at FF from the
stage's own report, or from sign-off where the stage says so (the lane's
worst hold over every corner). Area is the
standard-cell area in um2, without tap cells. The records of each level's
runs, with the tool lines, causes and fixes, are in Lane runs through
placement, Top placement runs, Lane runs from clock tree to GDS and Top runs
from clock tree to GDS. Every figure that
crosses an SRAM rests on its typical-only view and is an estimate.

.. list-table::
   :header-rows: 1

   * - level
     - run
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
     - outcome
   * - lane
     - 1
     - floorplan (port list only)
     - --
     - --
     - --
     - --
     - --
     - --
     - core sized from 24,000 assumed cells
   * - lane
     - 2
     - placement
     - +9.4
     - 0
     - +11.4
     - not read
     - --
     - 3,869.0
     - flow constraints fixed, LFSR exclusion name fixed
   * - lane
     - 3
     - placement
     - +46.1
     - 0
     - +11.5
     - 1,560
     - --
     - 3,623.1
     - ``OFFSET_LANES`` = 4 confirmed; overflow over the inner SRAM column
   * - lane
     - 4, 5
     - placement
     - +1.6, +7.2
     - 0
     - +11.5
     - 2,660, 2,841
     - --
     - --
     - wider channels rejected
   * - lane
     - 6
     - detailed placement failed
     - --
     - --
     - --
     - --
     - --
     - --
     - channel density limit rejected
   * - lane
     - 7
     - placement, global route
     - +21.9
     - 0
     - +11.3
     - 0
     - --
     - --
     - passages between the inner SRAMs kept
   * - lane
     - 8, 9
     - placement, global route
     - +27.5
     - 0
     - +11.3
     - 0
     - --
     - 3,645.9
     - chains start and end on core-clock flops
   * - lane
     - 10
     - clock tree trial
     - -33.5
     - -38.5
     - -41.3
     - --
     - --
     - --
     - SRAM clock lead short of plan; tree stage left open
   * - lane
     - 11, 12
     - placement, global route
     - +11.7
     - 0
     - +11.5
     - 0
     - --
     - 3,649.0
     - current (RTL d652c4a)
   * - top
     - 1
     - detailed placement
     - -1,469.6
     - -151,700
     - +17.2
     - --
     - 0
     - --
     - repair needs placement parasitics
   * - top
     - 2, 3
     - detailed placement
     - -424.0, -300.0
     - -37,163, -2,891
     - +17.2
     - --
     - 0
     - --
     - scan links stitched before repair
   * - top
     - 4 to 6
     - detailed placement
     - -89.4 to +29.6
     - -111 to 0
     - -118.8
     - 0.098
     - 0
     - 2,465
     - lane views and placement of edge registers
   * - top
     - 7
     - global placement stopped (RSZ-2008)
     - --
     - --
     - --
     - --
     - --
     - --
     - scan enable net kept from the placer's buffering
   * - top
     - 8 to 10
     - detailed placement, global route
     - -7.6
     - -11.5
     - -123.0
     - 0
     - 0
     - 2,490
     - hold waits for the clock tree
   * - lane
     - 13
     - clock tree
     - -194.8
     - --
     - -39.8
     - --
     - --
     - --
     - flow constraint fault; SRAM branch on the macro tree
   * - lane
     - 14
     - global route
     - not read
     - --
     - +8.2
     - 0
     - --
     - --
     - one SRAM clock buffer per column, 1,210 hold buffers
   * - lane
     - 15
     - clock tree
     - -30.4
     - --
     - -48.2
     - --
     - --
     - --
     - one SRAM clock buffer per SRAM behind a trunk
   * - lane
     - 16
     - GDS, whole sign-off
     - +35.1
     - 0
     - +4.1
     - 0
     - 0
     - 3,867.4
     - OPEN on drop (0.58%) and slew (31 pins)
   * - top
     - 11, 12
     - clock tree
     - -1,113 to -1,247
     - --
     - -306 to -790
     - --
     - --
     - --
     - tree over 1 ns deep, lanes balanced by delay chains
   * - top
     - 13
     - GDS, whole sign-off
     - -130.1
     - -642.0
     - -193.3
     - 0
     - 0
     - 2,938.8
     - gating checks, tap hold, hold-buffer cap
   * - lane
     - 17
     - GDS, whole sign-off
     - +27.3
     - 0
     - +2.2
     - 0
     - 0
     - 3,874.6
     - drop 0.35% passes, OPEN on one net's slew
   * - lane
     - 18
     - ECO on run 17, whole sign-off
     - +27.4
     - 0
     - +2.0
     - 0
     - 0
     - 3,874.7
     - SIGNOFF PASS; the lane of top runs 16 to 43
   * - lane
     - 19
     - GDS (make signoff of d738c2e, stopped)
     - -23.3
     - --
     - -19.3
     - 0
     - 0
     - --
     - the sequencer's start rule; SRAM gate 44 um from the columns, SRAMs 117 ps late at global route
   * - lane
     - 20
     - global route (from run 19's placement)
     - +3.4
     - 0
     - +3.3
     - 0
     - --
     - --
     - trunk buffer beside the SRAM gate; SRAMs 12 to 18 ps ahead of the register mean
   * - lane
     - 21
     - GDS, whole sign-off (make signoff of 0f56398)
     - +28.9
     - 0
     - -6.6
     - 0
     - 0
     - --
     - SIGNOFF FAIL: a lockup latch after a synchronizer's first stage, tap_valid hold -0.8 ps at FF
   * - lane
     - 22
     - GDS, whole sign-off (make signoff of 1f87e45, ECO stages to 6ebbec7)
     - +34.5
     - 0
     - +4.3
     - 0
     - 1
     - 3,868.9
     - SIGNOFF FAIL: one M4 short after the ECO's second routing, VSS drop 0.437%, one pin at 0.326 ns, record (wire +10%)
   * - lane
     - 23
     - GDS, whole sign-off (run 22's route repair, ECO stage of 685924f)
     - +32.7
     - 0
     - +4.4
     - 0
     - 0
     - 3,868.9
     - SIGNOFF FAIL on record alone in the make; the whole run again with --record, then a third run: SIGNOFF PASS (28 pass, record compared); drop 0.353% on both rails, worst slew 0.305 ns, no router marker; the lane of this commit
   * - top
     - 14
     - clock tree trials
     - -156.5 to -159.9
     - --
     - -54.5 to -83.4
     - --
     - --
     - --
     - gate copies per region, ``clk`` mid-west, tap branches
   * - top
     - 15
     - GDS, whole sign-off
     - -154.2
     - -6,095
     - -36.0
     - 0
     - 0
     - 3,075.5
     - enable and scan_out setup, tap hold, 12.0% hold buffers
   * - top
     - 16
     - GDS, whole sign-off
     - -111.3
     - -3,224
     - -35.4
     - 0
     - 0
     - 3,001.9
     - slew margins, buffered clock wires; 10.5% hold buffers
   * - top
     - 17
     - GDS, whole sign-off
     - -160.1
     - -3,877
     - -17.7
     - 0
     - 0
     - 3,111.5
     - 6.25 um M8-M9 mesh, tap copies and free registers moved in the tree, 100 um wire limit after the tree; slew and tap inputs pass, sum enable and scan_out setup, 10.65% hold buffers
   * - top
     - 18
     - GDS, sign-off timing (trial)
     - -123.8
     - --
     - -24.3
     - 0
     - 0
     - --
     - run 17 with a 180 um wire limit after the tree; sum enable -53.1 ps, scan_out -123.8 ps; not kept yet
   * - top
     - 19
     - GDS, sign-off timing and drop
     - -85.0
     - -5,282
     - -26.7
     - 0
     - 0
     - 2,954.2
     - registered sum enable, unsigned 23-bit totals, registered scan_fill; the tree as a structure (trunk, shared spine, row branches, balancing chains); lane pins within 1.7 ps; 4,088 hold buffers, 10.1%
   * - top
     - 20
     - GDS, whole sign-off
     - -80.1
     - -414
     - -43.8
     - 0
     - 0
     - 2,791.6
     - lane_sum capture registers 70 ps ahead, tap lead 95 ps, enable copies, 180 um wire limit; clocks pass; hold on 115 capture-to-retime paths; enable nets named after their registers (netlist unreadable), slew 0.404 ns
   * - top
     - 20 + ECO
     - GDS, whole sign-off
     - -77.7
     - -132
     - -5.2 (FF)
     - 0
     - 0
     - 2,813.1
     - ECO stage on the routed database: nets renamed, slew and hold repaired (294 cells); setup in the best-offset select, tap-input hold -5.2 ps at FF, 10.5% hold buffers
   * - top
     - 21 + ECO
     - GDS, whole sign-off (partial at this record)
     - -62.1
     - -290
     - -0.6 (FF)
     - 0
     - 0
     - 2,791.9
     - clock estimate on M5, balance again on the global routes (lanes +3.7 ps of the top mean), HB delay cells for hold (9.35%), ECO setup repair; best-offset select setup, 3 slew pins at up to 0.405 ns
   * - top
     - 22
     - routed; ECO stage stopped (DRT-1231)
     - -12.4
     - 
     - -8.7 (FF)
     - 
     - 
     - 
     - make signoff from a clean clone of ec41b7f; tree stage as run 21; routed figures from the ECO session's extraction; ECO stopped twice on one register pin, then continued with every net rerouted (364ef9b)
   * - top
     - 23
     - routed; ECO stage stopped (DRT-1231)
     - -30.4
     - 
     - -16.9 (FF)
     - 
     - 
     - 
     - trial: the select's 218 registers held in band 3 of the spine, all under one sum gate copy; the select's data path 854 ps; 2,397 hold cells at global route
   * - top
     - 24
     - routed
     - -8.5
     - 
     - -19.9 (FF)
     - 
     - 
     - 
     - trial: the select and the sum outputs held (406 registers); the select's routed paths pass before the ECO stage; 3,491 hold cells at global route, 2,573 of them on the tap inputs
   * - top
     - 22 + ECO
     - GDS, whole sign-off
     - -63.5
     - -18,880
     - passes
     - 0
     - 0
     - 2,803.7
     - every net rerouted in the ECO stage (364ef9b); tap inputs from sign-off's reference register, HB delay cells on them; 3 slew pins; 2,788 hold cells, 9.57%
   * - top
     - 25
     - routed, ECO stage
     - -33.6
     - -202
     - +0.7 (FF)
     - 0
     - 0
     - 
     - reference register chosen on wires in every stage (096db0d); tap inputs pass; halfway buffers on 57 long nets; the select at -33.6 ps after the ECO stage's reroute
   * - top
     - 25 + swap
     - GDS, whole sign-off
     - -14.7
     - -29
     - passes
     - 0
     - 0
     - 
     - swap stage (a0e4c25): 12 RVT cells on the select's paths to LVT; slew passes; 3 select endpoints left; 3,248 hold cells (277.8 um2)
   * - top
     - 26
     - GDS, whole sign-off
     - -52.8
     - 
     - -2.9 (FF)
     - 0
     - 0
     - 
     - make -j2 signoff from a clean clone of 096db0d (no swap stage); parts from run 25 at the clock balance stage; 89 select endpoints, one tap retime hold endpoint; tap inputs and slew pass
   * - top
     - 27
     - ECO and swap stages on run 25's routed database
     - -12.4
     - 
     - +0.8 (FF)
     - 
     - 
     - 
     - trial: BUFx2 and BUFx3 barred from the ECO stage's slew and setup repair; flow extraction only, no sign-off
   * - top
     - 28a
     - tree repair
     - -56.6
     - 
     - -122.8 (FF, before repair)
     - 
     - 
     - 
     - trial: all 406 registers of the select and the sum outputs on one sum gate copy; that copy's tree 720 ps deep on placement wires; stopped
   * - top
     - 28
     - GDS, sign-off's timing checks only
     - -15.4
     - 
     - -3.7 (FF)
     - 0
     - 0
     - 
     - select registers near their median height on one sum gate copy (30714cc, 3a8fc46); ten dummy loads on copy r10's gate output (278 ps of slew); tap window narrowed, no tap hold cell given back; 2 slew pins; not used
   * - top
     - 29
     - GDS, whole sign-off
     - 0.0
     - 
     - -0.6 (FF, one tap input)
     - 0
     - 0
     - 2,775.2
     - no dummy loads on the gate outputs (f06303d); select repaired with 25 ps more uncertainty before the reroute (d9bf356); 571 tap hold cells given back; swap stage one cell at a time (42f3d14); SIGNOFF OPEN; 2,275 hold cells, 7.65%
   * - top
     - 30
     - GDS, whole sign-off
     - 0.0
     - 
     - +2.0 (FF)
     - 0
     - 0
     - 2,775.2
     - run 29's swap database with the hold stage (e9e5e26): FF alone, one mode a session, 14 LVT flops to RVT; SIGNOFF OPEN on ir and wells (tool) and sdc only (slack passes with the stale pending row removed, 0dc3a82); flat hold -3.1 ps at FF
   * - top
     - 31
     - GDS, whole sign-off
     - -33.3
     - 
     - +4.4 (FF)
     - 0
     - 0
     - 2,816.8
     - make -j2 signoff from a clean clone of 0dc3a82; lane SIGNOFF PASS (lane run 18's netlist); top parts from run 29 at the tree repair stage (optimize_mirroring); select -33.3 ps on 5 endpoints, decision port skew 48.4 ps; SIGNOFF FAIL (slack, clocks, record); not used
   * - top
     - 32a
     - setup repair on run 31's routed database
     - -33.9
     - 
     - +4.5 (FF)
     - 
     - 
     - 
     - trial: sizing and Vt swaps on the routed wires, 134 changed nets routed again; repair read -1.0 ps, routed -33.9 ps; the select's gap is not from the full reroute
   * - top
     - 32
     - ECO, swap and hold stages
     - -49.2
     - 
     - +2.5 (FF, flow reading)
     - 0
     - 0
     - 
     - commit 4649964: no optimize_mirroring in the top's stages (repeats through global route), flow-mode scan_in bound (scan_in paths +62.8 ps at global route); 2,695 hold cells at global route; select -43.5 ps routed before the ECO stage, -51.0 after it, -49.2 after the swap stage; not taken to GDS
   * - top
     - 33
     - detailed route (stopped in the ECO stage)
     - -33.1
     - 
     - -27.3 (FF, before repair)
     - 0
     - 0
     - 
     - commit ccd3981: the select's root chooses one level early; 10,442 synthesized cells; +5.6 ps at global route; worst routed path moves to a leaf (u_lane_sum.out_total to node_hyp[2][21]); decision port 38 ps after the free registers at global route
   * - top
     - 34
     - global route
     - -20.8
     - -20.8
     - +8.8 (FF)
     - 0
     - 
     - 
     - trial on run 33's placement: decision port on its own copy, 40 ps ahead; the port becomes the budgets' reference, 508 tap setup misses before repair, 860 hold buffers at global route
   * - top
     - 35
     - global route
     - -23.0
     - -23.0
     - +8.8 (FF)
     - 0
     - 
     - 
     - trial: decision port 25 ps ahead (19 ps after the free registers); miss on a select leaf, sum register and leaf 107 ps apart on two copies, with a 100.8 ps hold buffer
   * - top
     - 36
     - GDS, sign-off stopped after 780 s
     - +12.5
     - 0
     - +4.0 (FF)
     - 0
     - 0
     - 
     - commit 5a5b8b2: select input register and root's early choice, decision port on its own copy 25 ps ahead; 10,647 synthesized cells; slack 45 of 45 and clocks 21 of 21 pass; electrical fails (0.329 ns slew on the net of place2610, left by the ECO stage's reroute); netlist simulations pass
   * - top
     - 37
     - GDS, whole sign-off
     - +12.5
     - 0
     - +4.0 (FF)
     - 0
     - 0
     - 2,810.1
     - run 36 to its ECO stage, then the swap stage of c84289d (RVT drivers over 304 ps of slew to LVT); SIGNOFF OPEN (26 pass; open sdc and the 'tool:' rows ir and wells); record renewed with --record; flat hold -3.0 ps at FF on three tap inputs
   * - top
     - 38
     - GDS, whole sign-off
     - +17.5
     - 0
     - +3.8 (FF)
     - 0
     - 0
     - 2,796.0
     - run 36's routed database through the ECO stage of commit 2089b46 (140 hold cells off the tap inputs given back; taps repaired 3 ps lower; tap paths under 8 ps at FF swapped to RVT); SIGNOFF OPEN (27 pass; open sdc, ir, wells); hold cells 7.86%; flat hold -1.3 ps at FF on tap_valid[3]
   * - top
     - 39
     - GDS, make signoff
     - +12.5
     - 0
     - +4.0 (FF)
     - 0
     - 0
     - 2,810.1
     - ``make -j2 signoff`` from a clean clone of ba35a99 in 3 h 17 min 48 s; lane SIGNOFF PASS, top SIGNOFF OPEN (27 pass, record among them); every top database, the final netlists, the GDS (apart from dates) and the figures the same as run 37's; ends not passed: figures (run 37's three misses)
   * - top
     - 40
     - ECO stage, stopped
     - 
     - 
     - 
     - 
     - 
     - 
     - commit d41d329's first version: the taps' repair counted 16.4 ps from a latch's falling edge and added about 600 hold buffers; stopped in its routing
   * - top
     - 41
     - GDS, whole sign-off
     - +15.0
     - 0
     - +4.4 (FF)
     - 0
     - 0
     - 2,786.1
     - run 36's routed database through the ECO stage of commit d41d329 (697 delay cells made smaller, 20.9 um2; taps repaired from sign-off's FF reference) and the hold stage of 42ce47a; SIGNOFF OPEN (26 pass, record renewed with --record; open sdc, ir, wells); hold cells 7.54%; flat hold -3.6 ps at FF on dec_ready, whose cells were given back and resized
   * - top
     - 42
     - GDS, whole sign-off
     - +15.0
     - 0
     - +4.4 (FF)
     - 0
     - 0
     - 2,786.2
     - run 36's routed database through the ECO and hold stages of 2d66dcb (the input ports' hold cells kept; dec_ready repaired with the taps' margin); SIGNOFF OPEN (26 pass, record renewed with --record; open sdc, ir, wells); hold cells 7.54%; flat timing passes (hold +0.7 ps at FF); figures 25 pass, 2 open on a 'tool:' row
   * - top
     - 42 (5b7225b)
     - whole sign-off
     - +15.0
     - 0
     - +4.4 (FF)
     - 0
     - 0
     - 2,786.2
     - run 42's database read with the scan port windows of 5b7225b (from each phase's mean arrival; scan_in until 2,500 ps; scan_phase with the decision port's budget): sdc passes, every slack passes, flat timing in shift passes (scan_in +133.0 ps at SS); SIGNOFF FAIL on record alone (a recorded 'multicycles' figure that the constraints no longer give), open ir and wells; pin timing, tried first, is refused by the lock check
   * - top
     - 43
     - GDS, make signoff
     - +15.0
     - 0
     - +4.4 (FF)
     - 0
     - 0
     - 2,786.2
     - ``make -j2 signoff`` from a clean clone of 5b7225b in 3 h 29 min 34 s; lane SIGNOFF PASS; top SIGNOFF FAIL on record alone (the stale 'multicycles' row), 27 pass, open ir and wells; every top database, the final netlist and the GDS equal run 42's (the global route database's bytes aside); at 059303a on this build: SIGNOFF OPEN (28 pass; open only the 'tool:' rows); ``--release``: lane SIGNOFF PASS, top SIGNOFF FAIL with 28 checks passed and ir and lvs failed, since the release bars take the two 'tool:' rows as failures
   * - top
     - 44
     - global route (on lane run 22, stopped)
     - +2.3
     - 0
     - +1.9 (FF)
     - 0
     - --
     - --
     - RTL and constraints of d738c2e on lane run 22's views, in run 22's build folder; tree repair -13.9 ps setup at SS; stopped after global route because the lane had failed its sign-off, later let run through detailed routing and stopped in the ECO stage
   * - top
     - 45
     - GDS, whole sign-off (make signoff of 685924f, on lane run 23)
     - +3.9
     - 0
     - +2.2 (FF)
     - 0
     - 0
     - 2,801.8
     - make: SIGNOFF FAIL on crossings (configuration) and record; with cd01a41 and --record SIGNOFF OPEN (26 pass), then a third run SIGNOFF OPEN (27 pass, open only the 'tool:' rows ir and wells); own drop check fails (2.13% VSS), hold cells 8.64%, flat setup -17.5 ps at SS (func) into the lanes' reset synchronizers
   * - top
     - 46
     - GDS, whole sign-off (make signoff of 6277b65, on lane run 23)
     - +2.5
     - 0
     - -4.0 (FF)
     - 0
     - 0
     - 2,800.8
     - grid aligned to the bumps, lanes' ``rst_n`` view at 60 ps, tap hold give-back to the repair margin; SIGNOFF FAIL on slack (two tap capture to retime paths at -4.02 and -0.39 ps at FF, ``ring_out_data[7]`` at -0.95 ps at SS in shift and capture) and record (wire length); own drop check passes (1.81%/1.59%); hold cells 8.07%
   * - top
     - 47
     - GDS, whole sign-off (run 46's databases to the hold stage, then the swap-only fix stage of 5743532)
     - +2.5
     - 0
     - +3.1 (FF)
     - 0
     - 0
     - 2,800.8
     - 2 launch flops to RVT, 5 cells on the late ``ring_out_data[7]`` path to LVT, no net routed again; with --record SIGNOFF OPEN (27 pass, open only the 'tool:' rows ir and wells); shift drop passes; own drop check passes (1.81%/1.59%); hold cells 8.07%
   * - top
     - 48
     - GDS, whole sign-off (run 46's databases to detailed routing, then the ECO stage of 9c8040a and every stage after it)
     - +2.0
     - 0
     - +3.9 (FF)
     - 0
     - 0
     - 2,763.8
     - the tap paths' 2,168 BUFx2 hold cells made HB1xp67 before the give-back (494 given back); SIGNOFF OPEN (28 pass, the record compared, open only the 'tool:' rows ir and wells); shift drop passes; own drop check passes (1.81%/1.59%); hold cells 6.84%; figures 25 pass, 2 open (tool row), none fail
   * - top
     - 49
     - whole sign-off (``make -j2 signoff`` of 9c8040a from a clean clone, stopped in ``make handoff``)
     - +2.0
     - 0
     - +3.9 (FF)
     - 0
     - 0
     - 2,763.8
     - lane equal to lane run 23 and SIGNOFF PASS (29 checks, the lock compared); every top database equal to run 48's (the global route database's bytes aside, the GDS but for its time stamps); top SIGNOFF OPEN (28 pass, the record compared, open only the 'tool:' rows); both shift drop runs, xcheck, the netlist simulations and the well-tap check pass; stopped at 5 h 4 min before hand-off, drop check and figures
