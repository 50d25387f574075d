Top runs from clock tree to GDS
===============================

All runs use RTL commit d652c4a and the lane views written from the routed
lane (lane run 16; lane run 17 from top run 15 on), with ``make top-route TOP_THREADS=8`` or the stage
scripts run by hand on a copy of the placed database. Flow timing is the
stage's own report at SS and FF together, with propagated clocks.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - top register mean
     - lane clock pins
     - setup SS ps
     - hold ps (SS, FF)
     - note
   * - 11
     - clock tree (by hand)
     - 1,110.9 ps
     - 860 to 910 ps
     - -1,113
     - -306
     - stock tree, ICGx1 gates
   * - 12
     - clock tree (by hand)
     - 1,067.3 ps
     - 479 to 647 ps
     - -1,247
     - -790
     - lane pins as plain sinks
   * - 13
     - GDS
     - 1,080.8 ps
     - 810 to 872 ps
     - -130.1
     - -193.3, -134.6
     - ICGx3 gates, lane gates beside the lanes
   * - 14
     - clock tree trials
     - 716 to 938 ps
     - 478 to 762 ps
     - -156.5 to -159.9 (repaired)
     - -54.5 to -66.8, -68.3 to -83.4
     - gate copies, ``clk`` mid-west, tap branches
   * - 15
     - GDS
     - 714.2 ps
     - 513 to 538 ps
     - -154.2
     - -20.9, -16.5
     - tree of trial 14k on a new floorplan and lane run 17's views

Run 11
------

With the stock tree, the clock reaches the top's registers 1.11 ns after
the ``clk`` pin. The pin sits at the north end of the west edge, so five
repeaters (about 300 ps) bring it to the root. From there the top gate and
the sum gate each drive a tree of eight levels along the 600 um spine, and
the ICGx1 cells spend 62 and 123 ps driving them. The lanes' gates sat in the
clock control, and the wires from there to the lanes' pins had five
repeaters and 330 ps of slew at the pin. The builder balanced the lanes by
the insertion delay of their views (196 to 245 ps), and the lanes' pins came
within about 30 ps of balance, but only behind chains of up to 50 delay
buffers.

Run 12
------

``-no_insertion_delay`` balanced the lanes' pins as plain sinks. They then
arrived 420 to 590 ps before the top's registers, and the top registers were
no earlier, so this was dropped.

Run 13
------

Every top clock gate is now ICGx3, and each lane's gate is placed in the
spine beside its lane's clock pin before the tree is built. The lanes' pins
arrive 810 to 872 ps after ``clk``, so their registers (196 to 245 ps further)
land within about 50 ps of the top's mean at 1,080.8 ps. The tree is still
over a nanosecond deep, and two faults of it remain.

- The registers that drive the gates' enables sit at the leaves, while the
  gates sit near the root. The top gate's enable missed its gating check by
  521.7 ps at the tree and the lane gates' by 142 to 490 ps. Repair brought
  setup to -127.2 ps at SS.
- The tap capture flops sit on a late branch, about 260 ps after the mean,
  and the taps' minimum input delay is 0 at the mean. Hold repair inserted
  1,439 buffers at the tree and 1,558 after global route, and stopped at its
  buffer cap both times (RSZ-0060). The first try without a cap stopped with
  RSZ-3009.

.. code-block:: text

   tree         slow setup worst slack -501.0 ps   slow hold -345.6 ps   fast hold -274.4 ps
   repaired     slow setup worst slack -127.2 ps   slow hold -327.1 ps   fast hold -256.0 ps
   global route slow setup worst slack -152.8 ps   slow hold -246.0 ps   fast hold -176.5 ps
   final        slow setup worst slack -130.1 ps   slow hold -193.3 ps   fast hold -134.6 ps

Global routing ended with no overflow (7.7% of the resources in use on M2 to
M7). Detailed routing took about 70 minutes at 8 threads, shared with the
lane's sign-off run, and ended with no marker after four rounds
(2,539, 258, 4, 0). The final database has 19,052 standard cells
(2,938.8 um2), of which 3,906 are hold buffers (284.7 um2, 9.7% against the
8% cap), and no SLVT cell. Utilization over the core, lanes included, is
78.3%.

A fault in the top's make file restarted the flow at the floorplan after
this run: each stage's stamp was hashed before the database that it hashes
was rebuilt, so the next run found every stamp stale. The stamps now wait
for their inputs. The fill, extraction and GDS of this run were then run by
hand from its routed database with the stage's own commands
(``flow/willow_top/final.tcl`` and the platform's stream script), so that
run 13 is the one signed off here. ``make top-gds`` repeats them.

Run 14 (clock tree trials)
--------------------------

Trials of the clock tree stage and its repair on run 13's placed database,
with the lane views of lane run 16, to find what made the tree 1.08 ns deep
and its gates miss their checks. Each line is one trial; the tree, arrivals
and slacks are the stage's own reports at SS (repair at SS and FF).

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - top register mean
     - tap flops against the mean
     - lane clock pins
     - after repair (setup SS, hold SS and FF)
   * - a
     - the top gate and the sum gate copied per region of their registers
     - 938 ps
     - +22 ps
     - 737 to 762 ps
     - not repaired
   * - c
     - and ``clk`` moved to the middle of the west edge
     - 722 ps
     - -5 ps
     - 516 to 541 ps
     - not repaired
   * - e
     - tap branches left alone
     - 729 ps
     - +22 ps
     - 516 to 541 ps
     - -159.7, -66.8, -83.4 ps with 2,817 hold buffers
   * - g
     - west copies moved to earlier tree nets within 60 um
     - 718 ps
     - -22 ps
     - 516 to 541 ps
     - -156.5, -54.5, -68.3 ps with 2,694 hold buffers
   * - i
     - small regions merged, free registers' chain shortened
     - 742 ps
     - -45 ps
     - 478 to 632 ps
     - dropped: the shortened chain also fed lanes 4 and 5
   * - k
     - west copies fed through buffers of their own; only a chain that feeds
       the free registers alone is shortened
     - 716 ps
     - -29 ps
     - 516 to 541 ps
     - -159.9, -56.4, -70.0 ps with 2,499 hold buffers

Copying the gates removed the spine-long trees behind them. Moving ``clk``
took 200 ps off every leaf, because from the north end of the edge the
clock needed 285 ps to reach the root. What is left is set by the lanes:
each lane's branch is its gate plus the 196 to 260 ps inside the lane, so
the builder pads every top branch to about 700 ps with chains of delay
buffers near the leaves. Those chains are not shared, and the 5% derates
over them cost about 60 ps of hold on every path between two regions, and on
every tap input, whose minimum input delay counts from the register nearest
the mean. After repair the hold misses are all tap inputs.

The worst setup path after repair is the sum gate's enable: it starts on a
free register (the core reset synchronizer) about 50 ps after the mean and
fans out to the ten sum copies along the spine, which take the clock about
90 ps before their registers. Trial k is the tree of run 15.

Run 15
------

Run 15 starts again from the floorplan with the lane views of lane run 17
and these changes:

- ``clk`` enters the west edge in the channel between rows 1 and 2.
- The top gate and the sum gate are copied per region and the west copies
  lead, as in trial 14k. Five of the eight west copies found an earlier net
  within 100 um (``tap_clock_buffer_r3`` to ``r18``); the tap capture flops
  arrive 27.5 ps before the mean (686.7 against 714.2 ps).
- Each clock gate's SE has its own tie cell.
- A grid over each lane lays M6 strap pairs every 5.4 um that straddle the
  lane's middle and drop onto its M5 pins, in place of the top's 10.8 um M6.
- The synchronizers' first stages stay plain flops, out of the chains.

.. code-block:: text

   tree         slow setup worst slack -1403.3 ps   slow hold -117.8 ps   fast hold -118.8 ps
   repaired     slow setup worst slack -164.6 ps    slow hold -41.9 ps    fast hold -64.9 ps
   global route slow setup worst slack -187.0 ps    slow hold 5.6 ps      fast hold -19.5 ps
   final        slow setup worst slack -154.2 ps    slow hold -20.9 ps    fast hold -16.5 ps

Hold repair inserted 2,987 buffers after the tree and 2,089 after global
route, both times up to its 12% cap. Global routing needed 12 extra
iterations and ended with no overflow (8.3% of the resources on M2 to M7).
Detailed routing took 79 minutes at 8 threads, most of it shared with a CI
run, and ended with no marker after seven rounds (3,051, 337, 166, 4, 1, 1,
0).

The final database has 20,420 standard cells (3,075.5 um2), of which 5,076
are hold buffers (370.0 um2, 12.0% against the 8% cap), 36 are clock gates
and 153 are the builder's delay buffers; none is SLVT. The flow's final
timing at SS has these misses:

- Setup, the sum gate's enable: -154.2 ps at the copy ``u_sum_gate.u_cell_r21``
  and four more copies down to -64.5 ps. The enable leaves a free register
  and reaches ten copies along the spine, which take the clock about 90 ps
  before their registers.
- Setup, ``scan_out`` ports: down to -70.9 ps on 15 ports, each bounded by one
  core cycle from a lane's chain tail to the north edge.
- Setup, tap inputs: 293 down to -32 ps, behind the west copies that lead
  the mean most.
- Hold: the capture-to-retime paths (29 at SS, -20.9 ps) and tap inputs
  (190 endpoints at FF, -16.5 ps), left after repair reached its cap.

Hold dropped from -193 ps to -21 ps against run 13, but the hold buffers
grew from 3,906 to 5,076. Most of them serve paths between two regions,
whose clocks share only the tree's top levels, since the builder's delay
chains sit near the leaves. The tree needs a common trunk that carries the
delay the lanes need, so that the branches below it stay short.

Sign-off of run 15
------------------

.. code-block:: text

   FAIL  electrical   slew/func/SS: 29 pins over; worst wire5398/A 0.4439 ns (at most 0.32)
   OPEN  slack        setup/func/SS: -0.1542 ns, u_core_reset_sync.u_sync.sync_out$_DFF_P_/QN to u_sum_gate.u_cell_r21/ENA
   FAIL  clocks       slew/func/TT: 217.65 ps (at most 60), u_clock_control.scan_phase[1]$_SDFF_PP0_/CLK; 17 of 3800 pins over
   OPEN  lvs          wells: 3632 n-wells reach no tap
   FAIL  ir           drop/VDD: 8.3877 %, drop/VSS: 8.9523 % (at most 2)
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF FAIL willow_top-acquisition (not signed off): 22 passed; failed: crossings, ir, clocks, electrical; open: lvs, slack, levels

Hold slack is -36.0 ps and the power 480 mW. The crossings failure was the
reset synchronizers' second stages, which shift as scan flops in test mode;
the test modes now have their own reset entry, and a run of that check alone
passes (15 of 15). The electrical, clocks and drop items were listed in
signoff/pending after this run, with the causes given there, so the run's
verdict on its own commit is FAIL. The shift workload reads 2.6% and 2.8% of
drop at 152.9 mW. The whole run took 79 minutes, DRC most of it.

Run 16
------

Run 16 starts again from the floorplan with the views of lane run 18 (the
ECO adds one buffer inside the lane) and two changes against the misses of
run 15:

- Repair after the tree and after global route keeps a 20% slew and a 10%
  capacitance margin, as the lane's does.
- After the tree and its edits, every clock wire longer than 60 um gets a
  buffer (``repair_clock_nets``). On run 15's placement this took the free
  registers' clock slew from 227 ps to at most 69 ps at SS, for 136 more
  hold buffers after the tree (trial on a copy, not kept).

The flow's thread count is now fixed at 8.

.. code-block:: text

   tree         slow setup worst slack -1385.3 ps   slow hold -150.6 ps   fast hold -128.0 ps
   repaired     slow setup worst slack -164.2 ps    slow hold -67.0 ps    fast hold -70.0 ps
   global route slow setup worst slack -157.3 ps    slow hold -12.0 ps    fast hold -26.0 ps
   final        slow setup worst slack -111.3 ps    slow hold -17.5 ps    fast hold -24.7 ps

Hold repair inserted 3,384 buffers after the tree and 976 after global
route, where it stopped with RSZ-0064 (unable to repair within margin),
because the tap inputs had no setup slack left to give. Global routing
ended with no overflow (7.9% of the resources on M2 to M7), and detailed
routing with no marker after four rounds (2,753, 313, 154, 2, 0).

The final database has 19,458 standard cells (3,001.9 um2), of which 4,304
are hold buffers (313.8 um2, 10.5%), and none is SLVT. The flow's final
timing at SS and FF shows the same kinds of miss as run 15:

- Setup, the sum gate's enable: -111.3 ps at ``u_sum_gate.u_cell_r21``, 13
  endpoints in all (208 in run 15).
- Setup, tap inputs: down to -25 ps.
- Hold at FF: capture-to-retime paths (129 endpoints, -24.5 ps) and tap
  inputs (183 endpoints, -17.2 ps).

The tap window misses on both sides. Its hold is set by the 5% derates over
a tree about 700 ps deep, and the input delays count from the register
nearest the mean, so buffers that restore hold take the setup slack. A
shallower branch for the tap capture flops is needed, not more repair.

Sign-off of run 16
------------------

.. code-block:: text

   OPEN  electrical   slew/func/SS: 6 pins over; worst wire5377/A 0.5751 ns (at most 0.32)
   OPEN  slack        setup/func/SS: -0.11127 ns, u_core_reset_sync.u_sync.sync_out$_DFF_P_/QN to u_sum_gate.u_cell_r21/ENA; 13 of 8546 endpoints miss
   OPEN  slack        output_setup/func/SS: -0.08695 ns, u_lane7/scan_out[6] to scan_out[70]; 16 of 125 endpoints miss
   OPEN  slack        hold/func/FF: -0.03541 ns, tap_data[87] to u_tap_capture.capture_data[87]$_DFF_P_/D; 576 of 8452 endpoints miss
   FAIL  clocks       pending/*: nothing fails under the pending row willow_top-acquisition:clocks: remove the row
   OPEN  lvs          wells: 3632 n-wells reach no tap
   OPEN  ir           drop/VDD: 8.3874 %, drop/VSS: 8.9496 % (at most 2)
   PASS  crossings    15 of 15 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF FAIL willow_top-acquisition (not signed off): 24 passed; failed: clocks, record; open: ir, lvs, slack, electrical

Every clock item passed, so the clocks row left the pending list, and the
record check failed because cell area, setup slack and wire length moved
against run 15. The slack, clocks, routing and record checks were then run
again alone with ``--record``, which renewed runs/signoff.csv. The power is
479.4 mW, and the shift workload reads 2.6% and 2.8% of drop at 153.0 mW.
The six slew pins sit on two lanes' scan_out nets, each behind a single
wire of 250 to 350 um from a repeater near the south lanes to the next
one, which repair did not split. The whole run took 59 minutes, DRC most
of it.

The project's own drop check (``make top-ir``) on this database reads
3.30% on VDD and 3.79% on VSS in acquisition, and 1.03% and 1.17% in shift
(runs/willow_top_ir.rst). The flat well-tap check finds a tap contact in
every one of the 6,938 n-wells, the bump feed points are unchanged, and the
netlist scan simulation passes (5,799 core cycles, 291,224 compared tail
bits).

Run 17
------

Run 17 was built from an empty build folder on a new machine. The lane
flow ran through ``make lane-gds`` and came out the same as lane run 18 (the
ECO buffered the same net, ``_00139_``); its whole sign-off run passed with
the record check unchanged. ``make -j2 signoff`` then built the top. It was
stopped twice by hand while the tree stage changed (the trials below), and
its last call went on from the tree stage. The top's whole sign-off run
ended FAIL, which stopped make before the shift run and the project's own
scripts; those ran by hand with the same commands, and the make file now
goes on past such a verdict. The top run starts again from the floorplan
with these changes against run 16's misses:

- The grid's M8 and M9 straps stand at a 6.25 um pitch (offset 3.75 um)
  instead of 12.5 um, as the grid study recommended; the bump feed points
  were generated again from the new grid (216 per net, ``make top-bumps``).
- Repair after the tree and after global route keeps the 100 um wire limit
  of placement, and setup repair there keeps the repeaters that it places
  (``-skip_buffer_removal``).
- The first global route assigns layers by wire resistance
  (``-resistance_aware``).
- Tap branches: each west copy of the top gate is moved by its own tap
  flops' offset from the target, over up to four rounds, with the feed net
  sought within 200 um and the feed wire's delay taken as growing with the
  square of its length.
- Free registers: each leaf net of the registers on the ungated clock takes
  a tree net that brings them 120 ps ahead of the mean, through a buffer of
  its own. The earlier step, which shortened a delay chain above them,
  found none that fed them alone and did nothing.

The tree reproduced run 16's exactly before these steps: the tap flops sat
at 750.1 ps against a mean of 725.8 ps with the west copies up to 164 ps
apart, and the free registers at 776 ps (the core reset synchronizer at
871 ps), which alone cost the sum gate's enable 192.5 ps of setup after
repair. After them, in the stage's own log:

.. code-block:: text

   tap branches, round 0: mean 725.8 ps, tap flops 750.1 ps, worst copy 163.9 ps off
   tap branches, round 3: mean 716.7 ps, tap flops 634.8 ps, worst copy 64.7 ps off
   free registers, round 0: 18 at 776.4 ps against a mean of 696.4 ps, target 576.4 ps
   free registers, round 1: 18 at 594.0 ps against a mean of 696.0 ps, target 576.0 ps

The north-west copy (``r0``) found no tree net early enough within 200 um
and stays about 65 ps behind its target. The flow's timing, each stage at
SS for setup and at both corners for hold:

.. code-block:: text

   tree         slow setup worst slack -1314.2 ps   slow hold -199.7 ps   fast hold -128.7 ps
   repaired     slow setup worst slack -76.0 ps     slow hold -15.9 ps    fast hold -31.4 ps
   global route slow setup worst slack -124.0 ps    slow hold 22.7 ps     fast hold 0.7 ps
   final        slow setup worst slack -160.1 ps    slow hold 12.4 ps     fast hold -12.8 ps

Hold repair inserted 3,505 buffers after the tree, where it stopped at its
buffer cap (RSZ-0060), and 1,037 after global route. Global routing ended
with no overflow (8.03% of the resources used), and detailed routing with
no marker after five rounds (2,887, 307, 146, 3, 0).

Trials on copies of the tree stage, not kept:

- The west sum gate copies fed from the spine's copy of their band instead
  of the moved west copy: setup after repair -95.9 ps against -76.0 ps,
  since the spine's copies sit as early.
- Each lane gate fed so that its lane's registers meet the top's mean
  (pin at the mean less the view's 221 ps): the pins spread 464 to 531 ps
  (512 to 539 ps before), setup after repair -62.5 ps, and hold -48 ps at
  both corners.
- Each lane gate fed toward the lanes' own mean: the spread grew from 26
  to 88 ps over three rounds, since the feed wire's delay was misjudged.

Sign-off of run 17
------------------

.. code-block:: text

   FAIL  electrical   pending/slew/*: nothing fails under the pending row willow_top-acquisition:electrical:slew/*: remove the row
   OPEN  slack        setup/func/SS: -0.16009 ns, u_core_reset_sync.u_sync.sync_out$_DFF_P_/QN to u_sum_gate.u_cell_r21/ENA; 19 of 8546 endpoints miss
   OPEN  slack        output_setup/func/SS: -0.11138 ns, u_lane7/scan_out[1] to scan_out[65]; 22 of 125 endpoints miss
   OPEN  slack        hold/func/FF: -0.017736 ns, u_tap_capture.capture_data[287]$_DFF_P_/QN to u_tap_capture.lane_tap_data[287]$_DFF_P_/D; 85 of 8452 endpoints miss
   FAIL  clocks       port_skew/func/SS/clk: 0.047521 ns (at most 0.04445), u_dec_port.decision_taken$_SDFF_PP0_/CLK at 0.6857, mean 0.6382
   FAIL  clocks       slew/func/TT: 60.677 ps (at most 60), u_clock_control.scan_enable$_SDFFE_PP0P_/CLK; 4 of 3800 pins over
   OPEN  ir           drop/VDD: 6.082 %, drop/VSS: 6.3694 % (at most 2)
   OPEN  lvs          wells: 3632 n-wells reach no tap
   SIGNOFF FAIL willow_top-acquisition (not signed off): 24 passed; failed: clocks, electrical, record; open: ir, lvs, slack

Against run 16: slew passes everywhere (the 0.575 ns pins are gone), the
tap inputs pass hold and setup, hold at FF is -17.7 ps on 85 endpoints
(-35.4 ps on 576), and the sign-off drop with point feeds fell from 8.4%
and 8.9% to 6.08% and 6.37%; the shift drop now passes sign-off (1.90% and
1.99%). Setup is worse: the sum gate's enable misses by 160.1 ps. Its
launch moved ahead with the free registers, but hold repair put 70 ps of
buffers on the synchronizer's output, and the enable's 300 ps of repeated
wire to the south-west copy remains, behind a copy whose clock sits about
110 ps ahead of the mean. The scan_out ports miss by 111.4 ps: the 100 um
wire limit gave each 600 um net ten repeaters (about 520 ps), where the
resizer reports 178 um as the delay-optimal spacing (RSZ-0065). Two new
clock misses are small: the decision port's register 3 ps beyond the port
register window, and four free-register clock pins 0.7 ps over the slew
limit at TT.

The electrical row left the pending list, a clocks row came in, and the
slack, ir and wells rows were renewed; the shift drop row left it. The
record check failed because cell area, setup slack and wire length moved,
so size, placement, parasitics, slack, routing, clocks, electrical and
record were run again alone with ``--record``. The whole run took 57
minutes with 4 jobs, DRC most of it.

The top's own scripts on this database: the flat well-tap check finds a
tap contact in every one of the 6,938 n-wells, the own drop check reads
1.51% (VDD) and 1.79% (VSS) in acquisition and 0.47% and 0.55% in shift
(runs/willow_top_ir.rst), the four-state reset check passes at both
levels, and the netlist scan simulation passes (5,799 core cycles, 291,224
compared tail bits), as do the lane's scan and BIST simulations.

Run 18 (trial)
--------------

Run 18 repeats run 17 from the tree's repair on, in a separate checkout,
with one change that is not committed: repair after the tree and after
global route keeps a 180 um wire limit instead of 100 um (``-max_wire_length
180`` in the two repair stages), the spacing that the resizer reports as
delay-optimal (RSZ-0065: "max wire length less than 178u increases wire
delays").

.. code-block:: text

   repaired     slow setup worst slack -65.2 ps     slow hold -15.9 ps    fast hold -31.4 ps
   global route slow setup worst slack -66.4 ps     slow hold 18.2 ps     fast hold 3.7 ps
   final        slow setup worst slack -123.8 ps    slow hold 0.0 ps      fast hold -19.1 ps

Detailed routing ended with no marker. Its sign-off timing (func, SS) reads
-53.1 ps on the sum gate's enable (-160.1 ps in run 17), -52.7 ps inside
the best-offset select, and -123.8 ps on scan_out (-111.4 ps), whose nets
keep the ten repeaters that placement's 100 um limit put in; hold at FF
reads -24.3 ps on the taps' capture-to-retime paths (-17.7 ps). Setup is
better where repair after the tree places the repeaters and not on the
scan_out nets, so the next run keeps the 180 um limit and takes the
scan_out nets' repeaters out before it (or repairs them with the same
limit at placement). Its whole sign-off run ended FAIL. Power, drop and
levels could not run in the trial checkout, which had no lane sign-off
report. The clocks misses are those of run 17, slightly larger: the decision
port's register is 44.8 ps off against 44.45 ps, and 8 pins reach 62.7 ps of
slew at TT. Hold misses on 139 endpoints at FF. The func setup misses are
14 endpoints in the core and 27 scan_out ports.

Run 19
------

Run 19 is built from synthesis on RTL with three changes after freeze, each
with a sign-off path of run 17 as its reason: the sum gate's enable is a
register, the top sums 20-bit best scores into 23-bit unsigned totals, and
``scan_fill`` is registered in the clock control. Its tree stage is new.

The tree of run 17 padded every top branch near its leaves to the lanes'
arrival, with chains that no two regions shared, and the lane pins ran from
438 to 482 ps at SS. The new tree stage (doc/plan.rst, Clock tree) builds
the trunk, one spine tree shared by the lanes and the top down to each row,
and the top's row branches itself, lets the stock builder build only the
trees under the gate copies and the free registers, and balances whole
groups with chains of BUFx4. Six trials on copies of run 17's placement
came first:

- The stock builder given the top's root net (18 gate copies) left copies
  at 434 to 762 ps and local trees with unbuffered wires of up to 400 um
  (trials 1 and 2). The root is now built by the script, and the clock nets
  get a repeater every 80 um after the builder.
- One line a copy from the centre left the copies 311 to 627 ps apart
  (trial 3), since the die is 615 um high. A spine tree whose four row nodes
  are equally far from the centre brought them to 542 to 649 ps before any
  balancing (trial 4).
- Balancing to the latest copy by rounding overshot by up to 100 ps, since
  each BUFx4 in a chain gives 30 ps rather than the 18 ps assumed, and
  legalizing the new buffers moved the arrivals by 50 ps once placed at the
  end. Each chain is now legalized before the next measurement, counts are
  rounded down, and the arrivals are measured as the port budgets take them
  (midway between early and late).
- With the free registers on the builder's short tree at the centre, their
  paths to the scan enable pins and the resets missed hold by up to 73 ps
  at FF. They are now brought to the mean.
- With a tap lead of 40 ps the tap inputs missed hold at FF by 29.5 ps on
  768 endpoints, and with 70 ps by 68.2 ps, because the balancing chains
  (cells) and the spine (wire) scale differently from SS to FF, so the
  register nearest the mean, behind a chain, is relatively early at FF.
  The lead stays at 70 ps and hold repair covers the rest.

.. code-block:: text

   trial 6 (shared spine, run 17's placement), after cts_repair
   repaired     slow setup worst slack -143.7 ps   slow hold -32.4 ps   fast hold -34.7 ps
   run 17, same stage
   repaired     slow setup worst slack -76.0 ps    slow hold -15.9 ps   fast hold -31.4 ps

Run 19 itself (new RTL, shared spine, tap lead 70 ps) placed and routed
with no router marker. At the tree stage the lane pins came within 1.7 ps
(411.6 to 413.3 ps at SS), the top's registers at a mean of 664.6 ps
against the lanes' 653.9 ps, and the groups read:

.. code-block:: text

   tap capture flops   776   590.0 to 613.1 ps, mean 603.5 ps
   other tap registers 840   606.3 to 680.3 ps, mean 665.5 ps
   best_select         218   644.7 to 696.8 ps, mean 679.4 ps
   dec_port             43   642.6 to 668.6 ps, mean 655.0 ps
   ring registers       71   677.8 to 726.4 ps, mean 710.8 ps (not balanced)
   all top registers         mean 656.9 ps

.. code-block:: text

   repaired     slow setup worst slack -72.4 ps    slow hold -3.5 ps    fast hold -28.7 ps
   global route slow setup worst slack -17.0 ps    slow hold 10.7 ps    fast hold 5.8 ps
   final        slow setup worst slack -85.0 ps    slow hold -26.7 ps   fast hold -16.9 ps

Hold repair after the tree stopped at its cap again (RSZ-0060, 3,429
buffers), and the routed top holds 4,088 hold buffers, 298.0 um2 or 10.1%
of its cell area. 1,611 of them sit in front of the ``lane_sum`` capture
registers, 775 in front of the tap capture flops. Its sign-off run, on the
constraints of commit d97446e (before the scan port changes), was stopped
after timing, clocks, power and drop, while DRC ran; the top bench then still
drove ``scan_fill`` the old way and failed its shift run on the netlists.
What it read: setup -85.0 ps inside the best-offset select (12 endpoints),
hold -26.7 ps (SS) and -16.0 ps (FF) on 59 to 90 capture-to-retime paths,
shift setup -21.2 ps from the registered ``scan_fill`` to lane 7 under the
old one-cycle bound, the decision port's registers 51.7 ps ahead of the
port mean (at most 44.45 ps), and slew 0.326 ns on 7 repeater inputs.

Run 20
------

Run 20 keeps run 19's RTL and changes the tree stage and the wire limit:

- The ``lane_sum`` capture registers take sum gate copies of their own,
  clocked 70 ps ahead, and the tap capture flops lead by 95 ps. Trials on
  run 19's placement gave 3,061 hold buffers after the tree with leads of
  80 and 70 ps, and 2,743 with 60 and 95 ps, against 3,429 and the cap.
- Each sum gate copy takes its enable from its own copy of
  ``sum_gate_enable`` beside it.
- Repair keeps a 180 um wire limit in every stage, as trial run 18 did after
  the tree.
- The tree stage reads each register's arrival per pin; in runs 19 and the
  trials before, its map of arrivals had missed most registers, so the
  balancing inside each copy had only worked for a few copies.

.. code-block:: text

   repaired     slow setup worst slack -72.3 ps    slow hold 10.0 ps    fast hold 3.7 ps
   global route slow setup worst slack 4.8 ps      slow hold -19.7 ps   fast hold -22.6 ps
   final        slow setup worst slack -80.1 ps    slow hold -43.8 ps   fast hold -26.8 ps

Hold repair after the tree finished below its cap with 2,790 buffers, and
after global route added 965 (3,755 in all, 273.7 um2, 9.8%). Global route
left -19.7 and -22.6 ps without a message, and routing took the misses to
115 capture-to-retime paths at up to -43.8 ps: the 95 ps lead of the
capture flops has moved the hold need from the tap inputs onto the paths
behind them, as the review of the tree expected (finding 17). TNS at SS fell
from -5,282 ps (run 19) to -414 ps. The remaining setup miss, -80.1 ps from
``node_score`` to ``node_hyp`` in the best-offset select, comes from
clock skew: the launching sum gate hangs on the output of top copy r10,
whose net carries ten loads and 32 fF and reached 171 ps of slew once
routed, so its registers sit 145 ps after the capturing ones of copy r11.

Sign-off of run 20, before its ECO stage
----------------------------------------

The whole sign-off run on commit a7ea1c7's constraints (the scan ports by
phase, the registered ``scan_fill`` bounded by 8 cycles) ended FAIL. The
clocks check passed for the first time (the lane pins, the decision port's
registers and the clock slew), DRC, routing, placement and the bench passed,
and the shift setup of the scan ports passed. Three faults of the layout
showed:

.. code-block:: text

   ERROR structure  yosys: Cannot add cell `\sum_gate_enable_r1' because a signal with
                    the same name was already created
   FAIL  parasitics 13 of 19722 loaded nets have no or partial parasitics: sum_gate_enable_r21, ...
   FAIL  electrical slew/func/SS: 8 pins over; worst place2883/A 0.4035 ns (at most 0.32)
   OPEN  slack      hold/func/SS -43.8 ps, 78 endpoints (capture to retime)

The tree stage had named each enable copy's output net after the register
itself, which sign-off's netlist reader refuses, so structure, crossings,
equivalence, power and gate simulation could not run. The 180 um wire
limit left 8 repeater inputs over the slew limit once routed, against 7 at
0.326 ns in run 19.

Run 20 ECO stage
----------------

The new ECO stage (flow/willow_top/eco.tcl, stage 13_eco of the make file)
works on the routed database: it renames the 13 nets that carry an
instance's name, extracts the routed wires in a session of its own, repairs
slew (10% margin) and hold (5 ps margin) on them, legalizes, and routes the
touched nets again.

The first attempt extracted in the ECO's own session. The router then found
263,589 violations halfway through its first pass and 407,417 at 80%; the
extraction had dropped the router's patches, as the final stage's comment
notes, and the stage was stopped. With extraction in a session of its own
the router's passes read 623, 170, 170 and 0 violations (32 minutes, since
the router still walks every net).

.. code-block:: text

   [INFO RSZ-0038] Inserted 9 buffers in 15 nets.
   [INFO RSZ-0046] Found 213 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 285 hold buffers.
   eco: 294 cells added, 628 nets routed again

   eco before   slow setup worst slack -80.1 ps   slow hold -43.8 ps   fast hold -27.7 ps
   eco after    slow setup worst slack -77.7 ps   slow hold 6.1 ps     fast hold 1.2 ps

The stage was run by hand in a separate checkout on run 20's routed
database, with the make file's command line, since the make file's stamps
would have rebuilt the top from its floorplan for the constraint changes
that came after run 20 was placed. The final stage and the GDS followed the
same way.

Sign-off of run 20 with its ECO stage
-------------------------------------

The whole sign-off run on commit 7edbdfd ended FAIL. Size, equivalence and
the synthesized netlist's gate simulation errored at once ("there is no
file build/willow_top/synth.v"), since that netlist was copied into the
run's checkout after the run had started; in runs of their own they pass
(size and equivalence 2 of 2, gate simulation 24 of 24). Structure,
crossings, power, parasitics, electrical, DRC, routing, bench, coverage and
mutants pass, and so does clocks, whose pending row was then removed.

.. code-block:: text

   OPEN  slack   setup/func/SS: -0.077743 ns, u_best_select.node_score[0][47] to
                 u_best_select.node_hyp[1][4]; 4 of 8310 endpoints miss
                 hold/func/FF: -0.005164 ns, tap_data[361] to u_tap_capture.capture_data[361];
                 102 of 8214 endpoints miss
   FAIL  sdc     input_delay/shift: scan_in[0], ... [0.2789, 2.057] ns against the mean clock
                 arrival at SS (min at most 0.889, max at least 2.667)
   OPEN  ir      drop/VDD 6.0846 %, drop/VSS 6.3761 % (at most 2)
   OPEN  lvs     wells: 3632 n-wells reach no tap

The shift workload now takes its power over the fill window (2,616 to
9,728 ns): 152.8 mW, and its drop passes at 2.00%. Power in acquisition is
481.3 mW. The record check was brought up to date with ``--record`` runs of
the groups whose figures changed. The own scripts on this database: the
netlist scan simulation passes (5,615 core cycles at the tester window's
edges), the flat well-tap check finds a tap contact in each of the 6,938
n-wells, and the own drop check passes (1.51% and 1.79%).

.. list-table::
   :header-rows: 1

   * - figure
     - run 17
     - run 20 with its ECO stage
   * - setup at SS
     - -160.1 ps (19 endpoints)
     - -77.7 ps (4 endpoints)
   * - TNS at SS (flow's final report)
     - -3,877 ps
     - -132 ps
   * - hold, worst corner
     - -17.7 ps at FF (85 endpoints)
     - -5.2 ps at FF (102 endpoints)
   * - lane clock-pin spread at SS
     - 44.1 ps
     - 11.7 ps
   * - lanes against the top's mean at SS
     - +42.4 ps
     - -44.9 ps
   * - top register mean at SS
     - 681.6 ps
     - 645.2 ps
   * - clocks check
     - 2 misses
     - passes
   * - hold buffers
     - 4,542 cells, 10.65%
     - 4,040 cells, 10.47%
   * - cell area
     - 3,111.5 um2
     - 2,813.1 um2

Run 21: the clock balanced again on the global routes, delay cells for hold
---------------------------------------------------------------------------

Top run 21 is the flow of commit b4bbbc2 on lane run 18, from the floorplan
on (the clock estimate in flow/willow_top/load.tcl changed every stage's
inputs), built with ``make top-gds`` in a separate checkout whose build
folder held lane run 18 and top run 20's synthesized netlist. It changes
three things, each with a run 20 reading as its reason:

- Clock wires are estimated as M5 (19.3 mohm/um) on placement parasitics,
  in place of the platform's 51.4 mohm/um; they route on M4 to M7.
- A new stage, 12_clock_balance, routes globally and runs the tree stage's
  balance steps (now in flow/willow_top/balance.tcl) again on the global
  routes at SS. The global route stage then routes again and repairs.
  Repair in the same session as the new buffers stopped with EST-0104
  (inconsistent parasitics state) twice, hence the stage of its own.
- Hold repair frees the HB delay cells for a first pass and bars them again
  for a second (``repair_hold`` in load.tcl). On run 20's tree database the
  two passes took 163.0 um2 where buffers alone took 203.4 um2.

At the tree stage the top's registers sat at 582.5 ps mean (645.2 ps in run
20) and the lanes' registers at 565.0 ps, so no row chain was needed. The
tree repair took 1,874 hold cells (188.2 um2, 7.0% of 2,686.0 um2). The
balance stage on the global routes added 14 buffers in front of copies, 2
in front of the free registers and one in front of each row's lane gates:

.. code-block:: text

   copies, round 0: 12 pad buffers
   copies, round 1: 2 pad buffers
   rows, round 0: lanes' registers 564.6 ps, top registers 609.3 ps, -1 pad buffers a row
   rows, round 1: lanes' registers 599.1 ps, top registers 606.0 ps, 0 pad buffers a row

At global route setup was -2.6 ps at SS (one tap-valid input), hold +11.8
ps at SS and +10.0 ps at FF, and the hold cells were 2,150 (212.1 um2,
7.74%). Once routed and extracted, the lanes' registers sat at 584.5 ps
against the top's 581.1 ps, and the lane clock pins at 333.0 to 356.1 ps.
Setup was -40.3 ps in the best-offset select again. The registers of the
two copies are balanced on their midway arrivals (r10's sum registers at
606.4 ps, r11's at 586.5 ps), but the path from ``node_score`` under copy
r10 to ``node_hyp`` under copy r11 parts from its capture clock at the row
node and pays the 5% derates on about 400 ps of unshared tree on each side:
launch at 658.9 ps late, capture at 546.6 ps early.

The ECO stage was started three times. With a 15 ps hold margin everywhere
it found 950 endpoints and took 1,048 hold cells, and it was stopped by
hand. The stage then kept the 5 ps margin and gave the 776 tap capture
flops 10 ps more hold uncertainty in its own session; it was stopped again
to add setup repair on the extracted wires before hold repair. The third
run repaired setup to -2.6 ps on its estimate (4 resized cells) and hold
with 273 delay cells and 287 buffers, and the router ended with no marker.
Once rerouted and extracted, the best-offset select read -62.1 ps: the
clocks were unchanged (launch 659.3 ps, capture 546.6 ps), and the data
path came out 21 ps slower than the repair's estimate.

.. code-block:: text

   eco before slow setup worst slack -40.3 ps
   eco before slow hold worst slack -21.6 ps
   eco before fast hold worst slack -13.8 ps
   eco after slow setup worst slack -62.1 ps
   eco after slow hold worst slack -0.5 ps
   eco after fast hold worst slack 1.1 ps

Hold cells at the end: 2,710 (261.0 um2 of 2,791.9 um2, 9.35%). The setup
miss in the best-offset select has now had three attempts (the tree of run
20, the balance on the global routes and the ECO's setup repair); it stays
listed, and its cause is the unshared tree between two gate copies on a
780 ps data path. The fix left is in the design: the select's levels under
one gate copy, or a pipeline stage within the decision latency (8 of 11
cycles).

Trials on run 21's databases
----------------------------

We tried three fixes on run 21's databases. Each ran from the stage that it
changes, at the thread count given.

- Tree stage, 8 threads, from run 21's placement (commit 35b2f98). The
  best-offset select's registers and the sum outputs (``u_lane_sum.out_*``)
  stayed under the sum gate copy of region 10, which then clocked 596
  registers spread over 420 um of the spine. The tree mean rose to 626 ps
  (582.5 ps in run 21), and global route found 1,154 hold endpoints, down to
  -31.5 ps at the lane sum capture flops and -28 ps at the tap capture
  flops (-15.8 ns in all). It was stopped there and taken back in commit
  ec41b7f.
- ECO stage, 4 threads, on run 21's routed database. The nets that repair
  adds have no parasitics in the ECO session, so we estimated every net
  from the global routes (then from placement) and read the extraction over
  it. The extracted nets kept their values (the same -40.3 ps and -21.6 ps
  before repair), but hold repair then kept only 10 buffers for 516
  endpoints, where run 21 took 560. Commit ec41b7f bars buffers under x4
  in the ECO's slew repair instead, which then chose BUFx4 and BUFx4f for
  all 47 of its buffers.
- Global placement, 7 threads, from run 21's scan-swapped database. The
  select's 218 registers are held in band 3 of the spine, and at global
  route all of them take the copy ``u_sum_gate.u_cell`` (seven copies in
  run 21).

Some long one-load nets in the spine are routed on M2 and M3 (the
scan_in[51] net from ``wire502`` to ``place4135`` reads 4.9 kohm over
155 um), and repair leaves them, since it buffers by its estimate of an
upper-layer wire. On run 21's routed database 31 such nets of 60 um or more
come within 20% of the slew limit. A step that puts a BUFx4f halfway along
each of them was tried in top runs 23 and 24 below.

Top runs 23 and 24: the select's registers held in one region
--------------------------------------------------------------

Runs 23 and 24 are trials on the flow of commit ec41b7f with two changes
that the main flow does not carry yet. Global placement holds registers in
band 3 of the spine (x within 5 um of the spine's centre, y from 234 to
307 um), and the ECO stage adds the halfway buffers above. Run 23 holds the
select's 218 registers; run 24 also holds the sum outputs
(``u_lane_sum.out_*``), 406 registers in all. Both were built with ``make``
at 8 threads from run 21's scan-swapped database (stages 1 to 6 unchanged),
at low priority beside run 22.

.. list-table::
   :header-rows: 1

   * - figure
     - run 21
     - run 23
     - run 24
   * - select registers under one sum gate copy
     - 114 of 218
     - 218
     - 218
   * - setup at global route, SS (ps)
     - -2.6
     - -26.2 (tap_valid)
     - +2.2
   * - hold at global route, SS / FF (ps)
     - +11.8 / +10.0
     - +22.3 / +9.9
     - +22.2 / +8.5
   * - hold cells at global route
     - 2,150 (212.1 um2)
     - 2,397 (236.8 um2)
     - 3,491 (281.1 um2)
   * - routed setup before the ECO stage, SS (ps)
     - -40.3 (select)
     - -30.4 (select)
     - -8.5 (sum gate enable copy); the select's paths above -1.3
   * - routed hold before the ECO stage, FF (ps)
     - -13.8
     - -16.9
     - -19.9

In run 23 the select's paths share their clock (80.2 ps of reconvergence
credit), but the select's muxes stay near their hyp sources along the spine,
so the path from ``u_lane_sum.out_total[73]`` to
``u_best_select.node_hyp[3][5]`` takes 854 ps, 128 ps of it in one wire
buffer. Holding the sum outputs as well (run 24) moves the long wires to the
plain register transfers before them, and the select's routed paths pass.

.. image:: ../doc/images/willow_top_run24_placed.png
   :width: 150
   :alt: Top run 24 placed: the held registers as one column in the spine beside lane row 2

The picture of run 24's placement is made by ``make top-picture`` in run
24's checkout (flow/willow_top/picture.py) and copied under a name of its
own. The held registers fill the spine from 234 to 307 um.

Run 23's ECO stage stopped in the router: ``[ERROR DRT-1231] Pin
u_lane_sum.pair_score\[1\]\[156\]$_DFF_P_/SE does not have access point``
(and ``u_best_select.decision_offset\[7\]/SE``), after the legalization of
its 92 repair buffers, 8 halfway buffers and hold buffers. Run 22 stopped
the same way (below). Run 24's ECO stage was not run.

The hold cells grow mostly on the tap inputs: 1,029 cells at the tap input
buffers in run 21 at global route, 1,282 in the 7-thread trial, and 1,814
plus 759 at the capture flops' D pins in run 24. The tap budgets count from
one reference register, the one nearest the mean arrival at both corners at
once. On run 23's global routes that register sits 52 ps after the mean at
SS (``u_clock_control.capture_left[1]`` at 637.9 ps against 585.7 ps), and
the stages read the constraints before any parasitics, so the flow's own
pick differs again (``u_ring_node.u_ring_mirror.config_core`` at 652.8 ps).
Which register is picked moves the tap window by tens of picoseconds from
run to run, and with it the hold cells on 776 inputs.

Run 22: make signoff from a clean clone
---------------------------------------

Run 22 is the first ``make -j2 signoff`` from a clean clone with an empty
build folder. It started on commit ec41b7f at 15:31 and stopped after 2 h 37
min in the top's ECO stage:

.. code-block:: text

   [ERROR DRT-1231] Pin u_best_select.decision_hyp\[8\]$_DFFE_PP_/D does not have access point
   Error: eco.tcl, 107 DRT-1231
   make: *** [Makefile:67: signoff-top] Error 2

Up to that stop:

- The lane was built from synthesis to GDS, and its whole sign-off run
  ended in SIGNOFF PASS. Every lane figure equals lane run 18's: setup
  +27.4 ps and hold +2.0 ps over 3 modes x 3 corners, 27,708 placed cells,
  58.33 mW in acquisition, 0.35% drop, and 18.2 mW with 0.11% drop in
  shift.
- The top was built from synthesis to the routed database. Its tree stage
  database is byte for byte run 21's, and the tree repair reports run 21's
  slacks (-56.5 ps setup and +14.1 ps hold at SS, +4.7 ps hold at FF),
  though its database differs in content. From the clock balance stage on
  the two runs part (4 pad buffers in front of the copies in the second
  round, where run 21 added 2). At global route setup was +5.0 ps and hold
  +11.7 ps at SS and +9.9 ps at FF. Once routed and extracted, setup was
  -12.4 ps at SS, and hold -3.3 ps at SS and -8.7 ps at FF (run 21: -40.3,
  -21.6 and -13.8 ps).

The ECO stage of ec41b7f (slew repair with buffers of x4 and up) stopped
with DRT-1231 after adding 644 cells. Run 23 stopped the same way. The
build folder was then continued with ``make -j2 signoff`` on commit 9e57c81,
whose ECO stage is run 21's again; it reran only the ECO stage and the
lane's sign-off runs (both passed again), and stopped with the same error
on the same pin after adding 598 cells. Run 21's ECO stage finished on run
21's own routed database, so the stop follows the database and not the
repair. The ECO stage of commit 364ef9b routes every net again from its
guides, instead of only the nets of the new and moved cells. With it, on
the same build folder (commit 364ef9b), the router ended with no marker
after rerouting all 16,747 nets, and the flow's own extraction read:

.. code-block:: text

   eco before slow setup worst slack -12.4 ps
   eco before slow hold worst slack -3.3 ps
   eco before fast hold worst slack -8.7 ps
   eco after slow setup worst slack -6.1 ps
   eco after slow hold worst slack 6.5 ps
   eco after fast hold worst slack 2.4 ps

The whole sign-off run of the top then read, among its checks:

.. list-table::
   :header-rows: 1

   * - check
     - run 21 with its ECO stage
     - run 22
   * - setup, SS
     - -62.1 ps on 11 endpoints in the best-offset select
     - -63.5 ps on 681 tap inputs (``tap_data[94]`` to its capture flop)
   * - hold
     - -0.6 ps at FF, -0.5 ps at SS
     - passes at every corner
   * - slew
     - 3 pins, up to 0.405 ns
     - 3 pins, up to 0.382 ns (``output5114/A``, ``place4135/A``)
   * - drop (tool row), sdc scan ports (pending), wells (tool row)
     - open
     - open

Sign-off's mutant run of the top in run 22 (with the SRAM model of commit
777150e) leaves survivors 19, 29 and 92, as the design review expects, and
passes its bars. The ECO stage added 13 slew buffers and 449 hold buffers. The routed top
holds 2,788 hold cells (268.2 um2, against run 21's 2,710 and 261.0 um2,
counted on the final database), 1,415 of them at the tap input buffers; the
share of cell area has not been measured by the figures yet.

The top's whole sign-off run ends in SIGNOFF FAIL: ``failed: record; open:
ir, lvs, slack, electrical, sdc``. DRC passes (3,418 s). The record check
fails because runs/signoff.csv still holds run 20's figures (for example
wire length 2.9293e+05 um against 2.8533e+05 um recorded, and three figures
not yet listed); no ``--record`` run was made before this record. Cell area
is 2,803.7 um2, so the hold cells are 9.57% of it. The shift run passes its
power and drop checks at 152.6 mW. After the sign-off runs, the lane's scan
netlist simulation passed in 39 s and the lane BIST simulation in 102 s; the
top's netlist simulations, the well-tap check, the hand-off views, ``make
top-ir`` and the figures were still running at this record.

The best-offset select passes in run 22. The tap miss comes from two
sources. Sign-off counts the tap budgets from ``u_best_select.node_hyp[1][12]``,
whose clock arrives at 628.0 ps at SS, and hold repair in the ECO stage put
an HB4xp67 delay cell on the tap input (102.6 ps at SS on ``tap_data[94]``),
where the flow's own extraction and reference register read the path as
passing. The slew pins are the same nets as in run 21, since the two runs
share their placement.
