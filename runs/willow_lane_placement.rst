Lane runs through placement
===========================

All figures are from ``make -f flow/lane.mk lane-place`` or from the stage scripts run by hand on a copy of its databases.
Timing is at SS (0.63 V, 100 C) with 5% OCV, 10% on the SRAMs, 27 ps setup and 8 ps hold uncertainty, ideal clocks
and placement parasitics. The SRAM view is typical only, so every figure that crosses an SRAM is an estimate. No run
was routed, so there is no DRC count yet.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - WNS ps
     - TNS ps
     - hold ps
     - GR overflow
     - std cell area um2
     - note
   * - 1
     - 82e07e4 (ports only)
     - floorplan
     - -
     - -
     - -
     - -
     - -
     - core from 24,000 assumed cells
   * - 2
     - uncommitted lane RTL
     - placement
     - +9.4 (flow -4650)
     - 0 (flow -480,816)
     - +11.4
     - not read
     - 3869.0
     - script bring-up
   * - 3
     - 6b19207
     - placement
     - +46.1
     - 0
     - +11.5
     - 1560 (max H 3)
     - 3623.1
     - first committed RTL
   * - 4
     - 6b19207, channel 16 um
     - placement
     - +1.6
     - 0
     - +11.5
     - 2660
     - -
     - rejected
   * - 5
     - 6b19207, channel 22 um
     - placement
     - +7.2
     - 0
     - +11.4
     - 2841
     - -
     - rejected
   * - 6
     - 6b19207, channel at 40% density
     - detailed placement failed
     - -
     - -
     - -
     - -
     - -
     - rejected
   * - 7
     - 6b19207, passages 6.21 um
     - placement
     - +21.9
     - 0
     - +11.3
     - 0
     - -
     - kept
   * - 8
     - afe7079 (tree a2a52f8)
     - placement
     - +27.5
     - 0
     - +11.3
     - 0
     - 3645.7
     - chain 0 began on a ring register
   * - 9
     - afe7079, chain ends on clk
     - placement
     - +27.5
     - 0
     - +11.3
     - 0
     - 3645.9
     - ..
   * - 10
     - run 9 database
     - clock tree trial, no repair
     - -33.5
     - -38.5
     - -41.3
     - -
     - -
     - not part of lane-place
   * - 11
     - d652c4a, clean build
     - placement
     - +8.9
     - 0
     - +11.5
     - 0
     - 3647.6
     - long head wire
   * - 12
     - d652c4a, nearest flops at chain ends
     - placement
     - +11.7
     - 0
     - +11.5
     - 0
     - 3649.0
     - current


WNS and hold are the func mode's. Capture and shift of run 12: setup +80.1 and +1413.1 ps, hold +34.6 ps in both.

Run 1: port-only floorplan
--------------------------

The lane was still its port list, so the core was sized for 24,000 cells of 0.14 um2 and six SRAMs at 52%:
69.66 x 139.32 um. Macro placement stopped as it should (``expected six fakeregfile_128x64 instances, found 0``).

Run 2: bring-up on a copy of the lane RTL before it was committed
-----------------------------------------------------------------

Two faults in the flow showed up here and were fixed before run 3.

- The flow constraints leave test_mode free, so the ring registers see ring_clk and clk through the test clock mux.
  A ring port timed on ring_clk then met a ring register on clk under the 889 ps crossing bound:
  ``ring_in_valid (input port clocked by ring_clk) ... u_ring_node.u_stage.out_data[2] ... -3288.4 slack (VIOLATED)``,
  and scan_en reached ring registers on ring_clk with its 6-cycle input delay. Both pairs never occur in a real mode,
  so the flow constraints now cut exactly those pairs, and test_mode, which is constant in every mode, has a false path.
- The scan exclusion named ``*u_scan_lfsr.*``, but the LFSR is ``u_scan.u_lfsr``, so it was swapped into the chains. The
  floorplan check caught it (``FAIL scan exclusion: u_scan.u_lfsr.state[0]... is listed as shift-time but was swapped``).

Run 3: first committed RTL
--------------------------

Synthesis with ``CORNER = WC``, LVT, RVT and SLVT, an empty adder map and ``-noabc`` gave these counts (cells include the
six SRAMs; the OFFSET_LANES values other than 4 were set in private copies of the package under build/):

.. list-table::
   :header-rows: 1

   * - OFFSET_LANES
     - cells
     - flops
     - synthesized SLVT
   * - 2
     - 17,480
     - 2,486
     - 17.2%
   * - 4
     - 26,291
     - 3,463
     - 20.8%
   * - 8
     - 44,559
     - 5,418
     - 23.3%


4 is nearest to 24,000, so the planned value stands. Placement met timing, but global routing did not:
``Total 951645 292979 30.79% 3 / 0 / 1560``. Every one of the 1,530 congested gcells lay over the inner SRAM column,
on 104 nets, most of them from flops in the channel in front of the outer column to logic at the spine edge. About 415
nets must pass the inner column, and the two 21 um ends did not take them.

Runs 4 to 7: channel and passages
---------------------------------

A wider channel only drew more cells into it, and the overflow rose (2660 at 16 um, 2841 at 22 um). A partial
blockage at 40% over the channel broke detailed placement (``Placed in rows check failed (764)``, DPL-0033). Spacing the
inner column's three SRAMs 6.21 um apart gives the outer column's wires two more ways through, and global routing
finished without overflow: ``Total 951804 273178 28.70% 0 / 0 / 0``. Note that the floorplan now departs from the
plan's wording: the wires round the ends of each inner SRAM, not only of the column.

.. list-table::
   :header-rows: 1

   * - ..
     - channel 10 um, column abutted
     - passages 6.21 um
   * - total overflow
     - 1560
     - 0
   * - func WNS
     - +46.1 ps
     - +21.9 ps


Runs 8 and 9: current RTL
-------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - synthesized cells
     - 26,572 (26,566 standard cells and 6 SRAMs), 3,463 flops
   * - synthesized SLVT
     - 20.8% of standard cells
   * - floorplan
     - core 70.308 x 140.670 um, die 72.468 x 142.830 um, 51.97%
   * - placed cells
     - 25,667, 15.9% SLVT, 3,645.9 um2, 53.9% with the SRAMs
   * - scan
     - 3,447 flops swapped, 16 LFSR flops kept, 8 chains of 430 or 431, 6 lockup latches
   * - func setup
     - WNS +27.5 ps, TNS 0
   * - func hold (ideal clocks)
     - +11.3 ps
   * - global route
     - ``Total 962226 259193 26.94% 0 / 0 / 0``


The worst setup endpoints in every mode start at scan_fill, which selects the LFSR at each chain head, and end at the
first flop of a chain (``scan_fill -> u_correlator.term[2][57]``, +27.5 ps). The worst functional path is an SRAM read
into the fold adder, ``u_bank.g_sram[2].u_sram.u_macro/rdata_out[4] -> u_fold.write_data[142]``, at +121.8 ps, and
the worst write into an SRAM (``u_bank.g_sram[3].u_sram.u_macro/wmask_in[1]``) has +188.3 ps. Moving the SRAM clocks
40 ps early at the tree will take 40 ps from the writes and give it to the reads.

In run 8 chain 0 began on ``u_ring_node.u_stage.reg_write``, a ring register. In the func mode the path from scan_fill
to its SI is a clk to ring_clk crossing under the 889 ps bound, and once the tree exists the input delay counts from
the mean register arrival, so the trial tree of run 10 showed it at -216.3 ps. The stitch now starts and ends every
chain on a flop of the core clock, and the floorplan check holds both ends to that
(``FAIL chain 0 ends: u_ring_node.u_stage.reg_write$_SDFF_PP0_ ... on _48234_`` on the run 8 database).

Run 10: clock tree trial
------------------------

``make -f flow/lane.mk lane-cts`` builds the tree on the run 9 database (M5 wire, BUFx4 to BUFx12f) and then moves the
SRAM clock gate's input to the ungated tree net that puts the SRAM pins 40 ps ahead of the mean register arrival. The
SRAM gate's own subtree came out about 200 ps deep, so even the clk port net (the earliest) leaves the SRAMs only
12 to 46 ps ahead of the mean of 306.4 ps:
::

    u_bank.g_sram[0].u_sram.u_macro/rclk               293.6 ps, 12.9 ps ahead
    u_bank.g_sram[1].u_sram.u_macro/rclk               261.2 ps, 45.2 ps ahead

With its clock at the root, the gate's enable loses the tree's latency, and the clock gating check fails:
``u_mbist.active -> (five gates) -> u_bank.u_sram_gate.u_cell/ENA  -33.5 ps``. The tap port registers miss hold by up
to 41.3 ps against the 0 ps input minimum (``tap_data[66] -> u_tap_in.data[66]``). No timing or hold repair ran, and
the tree's skew is not tuned. All of this is for the clock tree stage.

Runs 11 and 12: clean build of the current RTL
----------------------------------------------

A build from an empty build folder (``make lane-place``, 8 minutes on 4 threads) of the RTL with the ring handshake
change gave +8.9 ps. The worst endpoint was again an SI behind a chain head: scan_fill has half the period, then
fans out to the eight head muxes, and the kept BUFx2 of the head drove 14.5 fF of wire to a first flop that the
stretch had left far away. The stitch now takes the chain flop nearest the head as the first, and the one nearest the
scan_out buffer as the last, and the run gave +11.7 ps. The path is still the worst, and it is a test path that
the func mode times only because SI has setup arcs.

.. list-table::
   :header-rows: 1

   * - figure
     - run 12
   * - synthesized cells
     - 26,609 (26,603 standard cells and 6 SRAMs), 3,465 flops, 19.9% SLVT
   * - floorplan
     - core 70.308 x 140.670 um, die 72.468 x 142.830 um, 51.98%
   * - placed cells
     - 25,673, 14.9% SLVT, 3,649.0 um2, 53.9% with the SRAMs
   * - scan
     - 3,449 flops swapped, 16 LFSR flops kept, chains of 431 (one of 432), 11 lockup latches
   * - func setup
     - WNS +11.7 ps (``scan_fill -> u_scan.g_chain[5].u_scan_head.u_cell -> u_correlator.sum[1][21]/SI``), TNS 0
   * - worst functional path
     - ``u_correlator.pair_same[1][1] -> u_correlator.term[1][29]``, +150.6 ps
   * - flow constraints
     - WNS +10.7 ps, TNS 0
   * - func hold (ideal clocks)
     - +11.5 ps
   * - global route
     - ``Total 962203 252926 26.29% 0 / 0 / 0``


Not checked yet
---------------

- Hold is only seen with ideal clocks. The SRAM inputs need 50 ps of hold at every corner
  (``u_fold.write_data[252] -> u_bank.g_sram[3]...wdata_in[60]``, +58.9 ps at SS with ideal clocks).
- In shift and capture the clock gates' SE pin is held at 1, so OpenSTA passes no clock through them and the registers
  behind them are untimed in the flow's own reports. sign-off times them.
- ``make lane-early`` on the run 12 database gives SIGNOFF PARTIAL with lock, placement, constrained, exceptions and
  sdc passed in all three modes. It notes that the scan_en multicycle paths rest on the project's own proof (the
  clock control's 8-cycle pause), and that rst_n and ring_rst_n are timed by their maximum delay alone.
- The floorplan check was seen to fail on bad inputs: a copy of the configuration at 60% and the run 12 database with
  ``u_bank.g_sram[0]`` turned R0 gave six misses and exit 1 (``FAIL config utilization: CORE_UTILIZATION 60.0
  against 52.0 +-2.0`` and ``FAIL sram orientation: ... is R0``, and the column, pin side, channel and keep-out misses that follow).
