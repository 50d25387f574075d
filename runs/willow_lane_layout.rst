Lane runs from clock tree to GDS
================================

Runs 13 to 18 use RTL commit d652c4a and runs 19 to 23 the lane RTL of commit d738c2e (the sequencer's start rule), with
``make lane-gds LANE_THREADS=8``, or the stage scripts run by hand on a copy of its databases. Flow timing is the last stage's own report at SS and FF together, with propagated
clocks. Sign-off figures are from ``signoff run signoff/willow_lane.toml --out build/signoff/willow_lane`` on the
database of the run that each section names. From run 18 on the thread count is fixed at 8 in flow/lane.mk.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - setup SS ps
     - hold FF ps
     - hold buffers
     - SRAM clock vs register mean
     - DRC
     - note
   * - 13
     - clock tree (by hand)
     - -194.8
     - -39.8
     - -
     - SRAM branch 198 ps deep, gate on the clk port
     - -
     - flow constraints fault, gate enable -96.8
   * - 14
     - global route
     - not read
     - +8.2
     - 1,210 at the tree
     - 54 to 63 ps late
     - -
     - one buffer per SRAM column
   * - 15
     - clock tree (by hand)
     - -30.4
     - -48.2
     - -
     - 6 ps late to 1 ps ahead
     - -
     - one buffer per SRAM behind a trunk
   * - 16
     - GDS
     - +22.8
     - +4.9
     - 675 at the tree, 1,104 in all
     - 15 ps late to 1 ps ahead
     - 1 short, then 0
     - gate drives the column buffers; route repair
   * - 17
     - GDS
     - +18.1
     - -0.6
     - 1,138
     - 16 ps late
     - 2 markers, then 0
     - clock buffers under strap pairs, 20% slew margin
   * - 18
     - GDS (ECO on run 17)
     - +18.2
     - -0.7
     - 1,138
     - 16 ps late
     - 0
     - one ECO buffer on the slew net
   * - 19
     - GDS
     - -23.3
     - -19.3
     - 207 at global route
     - 117 ps late at global route
     - -
     - lane RTL of d738c2e; gate 44 um from the columns
   * - 20
     - global route (from run 19's placement)
     - +3.4
     - +3.3
     - -
     - 12 to 18 ps ahead at the tree
     - -
     - trunk buffer beside the SRAM gate
   * - 21
     - GDS, sign-off
     - +28.9
     - -6.6
     - -
     - 12 to 18 ps ahead at the tree
     - 0
     - make signoff of 0f56398; sign-off FAIL on crossings and on hold (-0.8 ps)
   * - 22
     - GDS, sign-off
     - +36.3
     - +4.5
     - 1,540
     - 12 to 18 ps ahead at the tree
     - 0, then 1 after the ECO
     - make signoff of 1f87e45, ECO stages to 6ebbec7; sign-off FAIL on routing, ir, electrical, record
   * - 23
     - GDS, sign-off
     - +34.2
     - +4.6
     - 1,540
     - 12 to 18 ps ahead at the tree
     - 0 after the ECO
     - ECO stage of 685924f on run 22; SIGNOFF PASS (28 checks, record compared)

Run 13
------

The first tree put the SRAM gate's output on the tree builder's macro tree.
The gate's branch was 198 ps deep (ICGx1, a BUFx12f tree and 12 SRAM clock
pins of about 25 fF each), and the builder delayed the register tree by
eight 19 ps delay buffers to match it. Moving the gate's clock to the
earliest ungated net still left the SRAMs 46 ps behind the planned lead.

Two faults showed. The flow constraints timed ``ring_in_valid`` from ``clk``
into the ring registers on ``ring_clk`` (-194.8 ps), a path that no mode has,
because only one direction of each ring port's crossing was cut. Both
directions are now false paths in the flow mode. The SRAM gate's enable,
launched by ``u_mbist.active`` at the register mean, missed its gating
check by 96.8 ps against a gate clock 270 ps earlier.

Runs 14 and 15
--------------

The SRAM clock pins now leave the register tree before the builder runs and
get their own buffers afterwards. With one buffer per column the 164 fF of
six SRAM pins gave 196 ps of slew and the SRAMs came 54 to 63 ps after the
register mean, which cost 1,210 hold buffers at the tree. The setup slack
of that run was not read, because the report took the first path group's
worst path instead of the worst of all groups; the report now takes the
least slack over every group. A buffer per SRAM
behind a trunk buffer balanced the twelve pins within 7 ps, still 218 ps
below the gate.

Run 16
------

The gate now drives the two column buffers directly. The SRAM pins arrive
between 15 ps after and 1 ps before the register mean (317.6 ps), so the
planned 40 ps lead is not reached. The gate's clock stands on the ``clk``
port net, the earliest point there is, and the branch is still 227 ps
deep. The shortfall cost 675 hold buffers at the tree, 1,104 in all
(80.5 um2, 2.1% of the standard-cell area against the 8% cap).

.. code-block:: text

   tree     slow setup worst slack -38.5 ps     fast hold worst slack -33.2 ps
   repaired slow setup worst slack 15.2 ps      fast hold worst slack 6.5 ps
   routed   slow setup worst slack -44.7 ps     (global route, before repair)
   repaired slow setup worst slack 15.8 ps      fast hold worst slack 7.9 ps
   final    slow setup worst slack 22.8 ps      fast hold worst slack 4.9 ps

Global routing ended with no overflow (M2 35.7%, M3 43.6%, M4 10.7%, M5
16.5%). Detailed routing took 32 minutes and 64 iterations and stopped at
one M4 short between ``u_bank.g_sram[1].u_sram.write_data[6]`` and the SRAM's
obstruction at its pin. The route repair stage destroyed that net's wire and
routed the block again on its guides, which ended with no marker.

A first try of the repair stage was lost: its script was edited while it
ran, and OpenROAD read the rest of the edited file. Scripts are now copied
before a trial.

Sign-off of run 16
------------------

.. code-block:: text

   PASS  slack        54 of 54 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   FAIL  electrical   slew/func/SS: 31 pins over; worst _43626_/B 0.3399 ns (at most 0.32)
   FAIL  ir           drop/VDD: 0.57929 % (at most 0.4), drop/VSS: 0.58614 % (at most 0.4)

The slew misses sit on nets that repair saw only with global-route
parasitics, and the drop peaks at the SRAM clock buffers between the two
columns, where the SRAMs' 1.6 mW each is drawn. Both stand in
signoff/pending. The sign-off power of the acquisition workload is
58.3 mW.

Run 17
------

Run 17 starts again from the clock tree of run 16's placement and aims at
the two misses of its sign-off run.

- Drop. The worst points of run 16 were the SRAM clock leaves beside the
  inner column and a register-tree buffer at the start of a row, each 2 um
  of 18 nm followpin rail from the nearest strap pair (4.1 mV). After the
  tree, every clock buffer more than 0.8 um from a VDD strap moves under the
  nearest strap pair that its row reaches (335 buffers), and repair
  legalizes them.
- Slew. Repair after the tree and after global route keeps a 20% slew and a
  10% capacitance margin.

.. code-block:: text

   tree         slow setup worst slack -36.9 ps     fast hold worst slack -33.8 ps
   repaired     slow setup worst slack 8.7 ps       fast hold worst slack 7.3 ps
   global route slow setup worst slack -1.9 ps      fast hold worst slack 7.1 ps
   final        slow setup worst slack 18.1 ps      fast hold worst slack -0.6 ps

Detailed routing ended after 64 iterations at two markers, an M4 short at
an SRAM pin again, and the route repair stage cleared them.
The SRAM pins arrive 16 ps after the register mean (319.3 ps), as in run 16.
The final lane has 27,707 standard cells (3,874.6 um2), of which 1,138 are
hold buffers (83.0 um2, 2.1%) and 4,002 are SLVT (14.4%).

Sign-off of run 17
------------------

.. code-block:: text

   PASS  slack        54 of 54 items passed
   PASS  ir           drop 0.35% on VDD and VSS (at most 0.4)
   OPEN  electrical   slew/func/SS: 4 pins over; worst u_metric.g_symbol[2].mag_x_q[1]$_DFF_P_/D 0.3543 ns (at most 0.32)
   SIGNOFF OPEN willow_lane-acquisition (not signed off): 27 passed; open: electrical

Setup slack is +27.3 ps and hold slack +2.2 ps over every mode and corner,
and the power is 58.3 mW. The worst drop now sits at the SRAMs' own supply
pins (2.5 mV). The shift workload passes its drop at 18.2 mW. The four slew
misses are one net: ``_29631_`` (AOI22x1) drives three loads over a wire
that routing made longer than the estimate, so the margin did not reach it.
Sizing up that driver by an ECO on the routed lane is the next step; it
was not done here, since the top's run 15 was already built on this lane's
views.

Run 18 (ECO on run 17)
----------------------

Run 18 keeps every stage of run 17 up to route repair and adds an ECO stage
on the routed database (flow/willow_lane/eco.tcl, with the search in
eco_nets.tcl). A session of its own extracts the routed wires and lists the
nets with a pin within 3% of the 0.32 ns limit, leaving out clock nets and
tie cells' nets. The ECO session then puts a BUFx4f at the driver of each
listed net, legalizes, updates the guides incrementally and routes the
touched nets again. Extraction drops the router's patches, so it never runs
before the database is saved (a first try extracted in the ECO session and
the router started from 718,396 markers).

.. code-block:: text

   eco: 196 pins over 310.4 ps
   eco: _25946_ is a tie cell's net and is left as it is
   eco: buffered _00139_ (3 loads) at _29631_/Y as eco_slew_buf_0
   eco: routing 6 nets again: _04035_ _07989_ _01531_ _07990_ eco_slew_net_02536 _00139_
   final slow setup worst slack 18.2 ps     fast hold worst slack -0.7 ps

The 192 other pins are the loads of one TIEHI net. The router ended at no
marker after the touched nets. The final lane has 27,708 standard cells
(3,874.7 um2), with 1,138 hold buffers (83.0 um2, 2.1%) and 4,002 SLVT cells
(14.4%), and its final report lists no slew violation.

Sign-off of run 18
------------------

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  slack        54 of 54 items passed
   PASS  ir           drop/VDD 0.35186 % (at most 0.4), drop/VSS 0.35229 % (at most 0.4)
   PASS  clocks       18 of 18 items passed
   SIGNOFF PASS willow_lane-acquisition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The whole run on run 18 passes, with setup slack +27.4 ps, hold slack
+2.0 ps and 58.3 mW. The first whole run failed only on the pending row
of the slew miss, which the ECO had cleared, so the row was removed and the
run repeated with ``--record``, which wrote runs/signoff.csv (the record
check is not applicable in a recording run). The shift workload passes its
drop at 18.2 mW (``-D workload=shift --only power,ir``). The scan and BIST
simulations of the final netlist pass again (``make netsim-lane``).

Run 19 (lane RTL of d738c2e)
----------------------------

Commit d738c2e changes the lane sequencer's start rule (a few registers),
and run 19 is the first build of it, in a ``make -j2 signoff`` from an empty
build folder. Placement put the SRAM gate (the RTL's ICGx1) at (25.8, 129.3)
um, 44 um north of the column buffers at y = 85.6 um. Its output net carried
21 fF of wire, and the tree's estimate still left the SRAMs 23.6 to 30.7 ps
behind the register mean. With global-route parasitics the net gave 394 ps
of slew, and after repair and the incremental route the SRAMs came 117 ps
late:

.. code-block:: text

   u_bank.u_sram_gate.u_cell/GCLK (ICGx1_ASAP7_75t_R)  slew 393.9  delay 208.8  at 312.6
   u_bank.g_sram[1].u_sram.u_macro/rclk                                        at 442.1
   u_fold.write_data[130] (SRAM read to fold)  setup  -33.9 ps at SS
   u_bank.g_sram[3] wdata_in[44] (fold to SRAM write)  hold  -26.5 ps at SS
   final slow setup worst slack -23.3 ps     fast hold worst slack -19.3 ps

The run was stopped while the top's placement ran, before any sign-off
verdict. Lane run 18 had the same tree script, with the gate placed near
the columns, so the branch depended on where placement put one cell.

Run 20 (trunk buffer)
---------------------

The tree stage now puts a BUFx12f trunk buffer beside the SRAM gate, and
the trunk drives both column buffers (commit 0f56398), so the gate's
output net is a few microns long wherever the gate stands. Run 20 repeated
the tree, its repair and global route from run 19's detailed placement:

.. code-block:: text

   mean register arrival  286.0 ps
   u_bank.g_sram[*].u_sram.u_macro/rclk   267.5 to 273.8 ps, 12.3 to 18.5 ps ahead
   routed   slow setup worst slack -21.5 ps     fast hold worst slack -1.9 ps
   repaired slow setup worst slack 3.4 ps      fast hold worst slack 3.3 ps

No slew violation was left after repair. The SRAMs now lead the register
mean, though by less than the 40 ps that the plan aims at.

Run 21 (``make -j2 signoff`` of commit 0f56398)
-----------------------------------------------

Run 21 is the lane part of a ``make -j2 signoff`` of commit 0f56398 from an
empty build folder. It repeated run 20's tree and global route to the
figure, and ended at +28.9 ps setup at SS and -6.6 ps hold at FF in the
flow's own final report, with no router marker. Its sign-off run failed
two checks:

.. code-block:: text

   FAIL  crossings    7 of 8 items passed
     fail reset/rst_n: rst_n to u_clock_reset.u_core_reset_sync.u_sync.stage1: stage 1 of 2
       must feed one flip-flop of its own clock and nothing else, and feeds scan_lockup_0_231,
       u_clock_reset.u_core_reset_sync.u_sync.sync_out
   FAIL  slack        51 of 54 items passed
     fail hold/func/FF: -0.000412 ns, tap_valid to u_tap_in.valid$_SDFF_PP0_/D
     fail hold/shift/FF: -0.000756 ns, tap_valid to u_tap_in.valid$_SDFF_PP0_/D
     fail hold/capture/FF: -0.000756 ns, tap_valid to u_tap_in.valid$_SDFF_PP0_/D

- The chain order put the core reset synchronizer's first stage last on
  its branch, so the lockup latch to the next branch took that stage's
  output. Run 18's order had not. The scan stitch stage now swaps such a
  first stage with the flop before it on its branch (commit 8253e08).
- The flow repairs hold with the flow constraints, whose port references
  differ from the per-mode references that sign-off picks. A hold ECO stage
  on the routed lane (flow/willow_lane/eco_hold.tcl) now times every input
  path at FF in each sign-off mode and swaps the LVT cells of every path
  under 10 ps to RVT, which keeps every cell's footprint and wires. On run
  21's ECO database it found only this path and swapped its input buffer
  (input121, BUFx2 LVT to RVT). Its session read the path at -0.4 ps in
  func, as sign-off did, but at +6.6 ps in shift and capture, where
  sign-off read -0.8 ps, so the margin is 10 ps.

The run was stopped during the top's placement, since the top's stages
depend on the lane's views.

Run 22 (``make -j2 signoff`` of commit 1f87e45, then the ECO stages)
--------------------------------------------------------------------

Run 22 began as ``make -j2 signoff`` of commit 1f87e45 from an empty build
folder. The make was started again on the same folder at each later
commit below, which changed only the ECO stages, so every stage before
them was reused by content. The stitch swapped the core reset
synchronizer's first stage with ``u_correlator.res_valid`` before a change
of branch. The tree and global route repeated run 20's SRAM lead (12.2 to
18.5 ps ahead of a 286.1 ps mean), repair ended at +14.1 ps setup at SS and
+3.7 ps hold at FF, and detailed routing ended at no marker.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - commit
     - ECO stages
     - result
   * - 1f87e45
     - slew buffers on four nets (``_04385_``, 8 loads; ``_03149_``;
       ``net803``; ``_03099_``), touched nets routed again
     - router stopped, DRT-1231: no access point for the SE pin of
       ``u_fold.write_row[1]``
   * - 561541f
     - only the buffers legalized, one free site beside each
     - the same DRT-1231; no buffer stood near that cell
   * - 8cde377
     - the four drivers made SLVT in place, no routing
     - sign-off: 17 open nets, every net of the swapped cells (an SLVT
       cell's pins are not drawn as its LVT twin's); hold -0.45 ps at FF on
       ``u_metric.scores[173]`` to ``u_fold.write_data[341]``
   * - 1bf81fa, 82cdfbf
     - the whole lane routed again after the swaps; hold ECO on every path
       under 3 ps
     - stopped: the hold ECO made six clock tree buffers RVT, since a
       path's pins run on into its launching clock network
   * - fa5b613
     - hold ECO on data cells only, or the launching register (three
       ``u_metric.scores`` registers and ``input121`` made RVT)
     - sign-off: slack 54 of 54, crossings, lvs and routing pass;
       electrical fails, ``_04385_``'s loads at 0.380 ns with the SLVT
       driver
   * - 6ebbec7
     - slew buffers again, the whole lane routed again, then the hold ECO
     - sign-off FAIL: routing (one M4 short), ir (VSS 0.437%), electrical
       (``place801/A`` at 0.326 ns) and record; slack 54 of 54 pass

The whole sign-off run at 6ebbec7 (``make -j2 signoff`` on the same
folder) passed 24 checks, slack among them (setup +34.5 ps, hold +4.3 ps
over every mode and corner), and failed four:

.. code-block:: text

   FAIL  routing      fail rules/Short/M4: 1: inst:u_bank.g_sram[0].u_sram.u_macro and net2857 at 29.779 112.668 um
   FAIL  ir           fail drop/VSS: 0.43657 % (at most 0.4), 3.06 mV at hold1385 (70.821, 76.14)
   FAIL  electrical   fail slew/func/SS: 1 pins over; worst place801/A 0.3264 ns (at most 0.32)
   FAIL  record       excepted_endpoints 7014, recorded as 7006; wire_length_um 1.7107e+05, recorded as 1.5547e+05
   SIGNOFF FAIL willow_lane-acquisition (not signed off): 24 passed; failed: routing, ir, electrical, record

The second routing of the whole lane ended with one marker, which no
stage repairs after the ECO, and 10% more wire. ``place801`` is a load of
``net803``, which the ECO buffered behind ``place803``; the buffer left
that pin 6.4 ps over the limit. The VSS drop peaks at a hold buffer. The
final lane has 27,759 cells, 3,609 of them SLVT (13.0%) and 1,540 named
``hold*``, and draws 58.4 mW. Each miss needs a fix in the ECO stages
(the router's marker repair after the ECO, a second slew pass, and the
drop at ``hold1385``) and another routing of the lane; run 23 makes them. The routed picture (doc/images/willow_lane_routed.png) is
drawn by scripts/layout_picture.py from this run's GDS.

Run 23 (ECO stage of 685924f on run 22)
---------------------------------------

Run 23 is ``make -j2 signoff`` of commit 685924f on a copy of run 22's
build folder, so every stage up to route repair was reused by content and
the lane's flow started again at the ECO stage. The ECO stage changed in
three ways, one for each of run 22's layout misses:

- a slew buffer now drives only the pins over the mark (every load when
  the driver's own pin is over), from halfway between the driver and their
  centre. ``net803`` got its buffer at (23.8, 63.3) um for ``place801``
  alone, 1 of its 4 loads; the three registers' nets got theirs among
  their loads (8 of 8, 6 of 6 and 4 of 5 loads);
- a clock buffer or inverter whose centre lies more than 1 um past the
  outermost M5 strap of either supply moves to the strap's inner side:
  ``delaybuf_7_clk`` (15 uW, from 68.6 to 65.4 um) and
  ``clkbuf_leaf_41_u_correlator.select_clock`` (from 67.0 to 65.3 um); in
  run 22 the VSS rail carried ``delaybuf_7_clk``'s current 3 um past the
  last VSS strap at 66.2 um, and the drop rose from 1.6 mV to 3.1 mV over
  those 3 um;
- the nets that a router marker names after the second routing lose their
  wires and are routed again, up to three rounds.

The second routing ended at no marker, so no round ran. The ECO's own
report read +34.2 ps setup at SS and +0.4 ps hold at FF with no pin over
the slew limit; the hold ECO then made four cells RVT (``input121`` and
three ``u_metric.scores`` registers), and the final stage read +4.6 ps hold
at FF.

The lane's sign-off run in the make passed 27 checks and failed the record
alone (excepted endpoints 7,014 against 7,006, wire length 171,070 um
against 155,473 um, both recorded by lane run 18). The whole run again
with ``--record`` wrote the lane's rows of runs/signoff.csv and ended:

.. code-block:: text

   PASS  routing      6 of 6 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        54 of 54 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   SIGNOFF PASS willow_lane-acquisition: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

A third whole run (``signoff run signoff/willow_lane.toml -j 4``), which
compares the record, ended in
``SIGNOFF PASS willow_lane-acquisition: 28 passed; not applicable: lock,
frozen, antenna, rebuilt, levels, faults``.

Setup is +32.7 ps at SS (``scan_fill`` to a correlator sum register's scan
input) and hold +4.4 ps at FF, over every mode and corner. The drop is
0.353% on VSS and 0.352% on VDD, both at the SRAM ``u_bank.g_sram[2]``,
and the worst slew 0.305 ns (``_26627_/A1``). The registers on the
``clk`` port stand within 19.5 ps of their mean arrival (44.45 ps allowed). The
final lane has 27,758 cells, 3,609 of them SLVT (13.0%) and 1,540 named
``hold*``, and draws 58.4 mW; the die is 10,245.9 um2, from the smaller
synthesized lane (26,120 cells against run 18's 26,603). The routed
picture (doc/images/willow_lane_routed.png) is drawn by
scripts/layout_picture.py from this run's GDS.
