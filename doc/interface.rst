Willow-FAL interface
====================

Every port of ``willow_top`` and ``willow_lane``, the ring packet, the
register maps and what happens when requests meet. Times are in cycles of the
clock named with each port. A bit is "high" when it is 1.

Top ports
---------

================== ===== ======= ============================================
port               width dir     function
================== ===== ======= ============================================
``clk``            1     in      core clock, 889 ps
``rst_n``          1     in      core reset, active low, asynchronous
``tap_valid``      8     in      bit i: subcarrier i's tap is valid
``tap_data``       768   in      subcarrier i at ``[96*i +: 96]``
``dec_valid``      1     out     decision available
``dec_ready``      1     in      deframer takes the decision
``dec_offset``     9     out     frame start position, 0 to 511
``dec_rotation``   16    out     subcarrier i's rotation at ``[2*i +: 2]``
``dec_swap``       8     out     bit i: subcarrier i's polarizations swapped
``dec_tap_zero``   8     out     bit i: subcarrier i's tap count 0 passed
``ring_clk``       1     in      ring clock, 100 MHz
``ring_rst_n``     1     in      ring reset, active low, asynchronous
``ring_in_data``   8     in      ring byte in
``ring_in_valid``  1     in      ring byte in is valid
``ring_out_data``  8     out     ring byte out
``ring_out_valid`` 1     out     ring byte out is valid
``test_mode``      1     in      0 in func, 1 in shift and capture
``scan_en``        1     in      1 in shift
``scan_fill``      1     in      LFSR fills the chains and steps (see Scan)
``scan_in``        72    in      chain heads: top ``[7:0]``, lane i
                                 ``[8*(i+1) +: 8]``
``scan_out``       72    out     chain tails, same order
``scan_phase``     2     out     shift phase counter
================== ===== ======= ============================================

All ``dec_*`` outputs change only on ``clk`` and are registered.

Taps
~~~~

A tap is taken at every rising edge of ``clk`` at which its ``tap_valid`` bit
is high. Taps never stall. While the core reset is active (including the two
synchronizer cycles after ``rst_n`` rises) taps are ignored and not counted.
Each subcarrier's valid taps are counted modulo 128 from the end of reset, as
the specification's Offset reference section states. ``dec_tap_zero[i]`` is
high for one cycle, two cycles after subcarrier i's tap with count 0 was
sampled: a tap sampled at edge ``e`` shows on the output after edge ``e + 2``.

Decision
~~~~~~~~

``dec_valid`` rises once an acquisition's search is complete and stays high,
with ``dec_offset``, ``dec_rotation`` and ``dec_swap`` constant, until a rising
edge of ``clk`` at which ``dec_ready`` is also high. That edge takes the
decision, and ``dec_valid`` is low after it. ``dec_ready`` without
``dec_valid`` does nothing. The outputs hold their last values while
``dec_valid`` is low. A decision that waits blocks the next acquisition, so
no decision is ever dropped or overwritten. The core reset drops
``dec_valid`` and clears the other ``dec_*`` outputs, ``dec_tap_zero``
included.

Scan
~~~~

``scan_phase`` is 0 while the core reset is active and counts 0, 1, 2, 3 on
``clk`` from its end. In shift, the top's chains shift at the ``clk`` edge
that ends phase 0 and lane i's chains at the edge that ends phase ``i mod 4``.
``scan_in`` is sampled, and ``scan_out`` changes, at those edges.

The tester sets ``scan_fill`` together with ``scan_en``. Both are taken at
the edge that ends phase 3, ``scan_fill`` only while ``test_mode`` is high.
A change of either is a mode change, after which no chain is clocked for 8
cycles, and shifting restarts with phase 0. While the taken ``scan_fill`` is
high, every chain head takes its level's LFSR in place of ``scan_in``, and
the LFSR steps at each of its level's shift edges.

In capture the levels get exactly two ``clk`` pulses after the pause that
follows a fall of ``scan_en``. A change of ``scan_fill`` alone gives no
pulses. It restarts the pause, and pulses still due follow its end. In
function (``test_mode`` low) ``scan_fill`` is ignored.

The chains run through the decision port's registers, so every ``dec_*``
output carries chain data while ``test_mode`` is high, and ``dec_valid`` can
stand high with a random decision afterwards. The deframer must ignore the
port in test mode, and a core reset must follow every test session before
the port is used again.

Tester timing
~~~~~~~~~~~~~

The block sits on a chip whose clock tree is balanced to it, and the test
controller that drives the scan ports runs on that clock. Sign-off counts
every port budget of the block from the mean arrival of the port's clock
at the top's registers (Willow-FAL integration notes, Port budgets), and
the scan windows follow that rule:

- The ports of the top's chains and of lanes 0 and 4 (phase 0) count from
  the mean arrival of phase 0 at the top's registers: 568 ps after the
  ``clk`` edge at the port at SS and 334 ps at FF on top run 42's database.
- The ports of lanes 1 to 3 and 5 to 7 (phases 1 to 3) count from the
  phase's ideal edge, the ``clk`` edge at the port. These phases clock no
  register of the top's own, only lanes, whose registers lie inside their
  timing views, so sign-off has no mean arrival to count them from. A
  controller on the balanced clock sees their edges as late as phase 0's,
  so sign-off's check of these ports is lenient by that insertion for the
  latest ``scan_in`` change and for ``scan_out`` hold. Flat timing sees
  the lanes' registers and counts each phase from their mean arrival,
  which lies within 22 ps of the top's (Figures, top run 42), and it is the
  check that holds these ports to the controller's view.
- ``scan_phase`` counts from the mean arrival of ``clk``.

Below, ``E_k`` is the edge of phase k, taken as above, that ends a cycle in
which ``scan_phase`` is k. The chains of phase k shift at ``E_k``, and the
next edge of their phase is ``E_k`` + 3,556 ps.

In shift each chain's ports keep the window of its phase. A ``scan_in`` bit
that changes inside its window is taken at the next edge of the phase, and
the ``scan_out`` bit shifted out at ``E_k`` can be sampled anywhere in its
window. Times count from ``E_k``.

======================== ============= ===== =================== =====================
ports                    chains of     phase ``scan_in`` changes ``scan_out`` is valid
======================== ============= ===== =================== =====================
``[7:0]``                the top       0     889 to 2,500 ps     1,778 to 3,556 ps
``[15:8]``, ``[47:40]``  lanes 0 and 4 0     889 to 2,500 ps     1,778 to 3,556 ps
``[23:16]``, ``[55:48]`` lanes 1 and 5 1     889 to 2,500 ps     1,778 to 3,556 ps
``[31:24]``, ``[63:56]`` lanes 2 and 6 2     889 to 2,500 ps     1,778 to 3,556 ps
``[39:32]``, ``[71:64]`` lanes 3 and 7 3     889 to 2,500 ps     1,778 to 3,556 ps
======================== ============= ===== =================== =====================

In edges of ``clk``, a controller changes ``scan_in`` of phase k at the
edge that ends phase k + 1 or k + 2, and samples ``scan_out`` of phase k at
the edge that ends phase k + 2 or k + 3.

``scan_phase`` changes at every core clock edge and has the decision port's
budget: it changes from 0 to 489 ps after an edge at the mean arrival of
the core clock, so the controller samples it at the next edge, where it
shows the phase of the cycle that this edge ends. Its hold slack at FF
(+61.1 ps on top run 42's database) bounds the controller's hold time and
its clock skew to the block. ``scan_en`` and ``scan_fill`` are taken at
``E_3``, so the controller changes them between ``E_0`` and ``E_2``. A
tester on the chip's pins sees these windows later by the chip's own
clock insertion to the block, which chip integration adds.

The windows count from the mean arrival since commit 5b7225b. Up to top
run 42 the constraints counted them from the ``clk`` edge at the port,
with a virtual copy of each phase and the latest ``scan_in`` change at
2,667 ps, and ``scan_phase`` was strobed 100 to 300 ps after the edge at
the port. Sign-off's port rule counts every budget from the mean arrival,
and its lock check refuses pin timing outside the locked limits, so the
phase-0 ports then read 0.5625 ns early against it at SS (a pending row).
In the new form flat timing read ``scan_in`` into lane 7's chain head
34 ps short at SS with the change at 2,667 ps, and 133 ps to spare with
it at 2,500 ps. Worst slacks on top run 42's database, in sign-off's shift
run (the top's netlist and parasitics with the lanes' timing views) and in
flat timing (both netlists), by phase where flat timing is given:

======================================== ========== ========== ===================
check                                    port edge  5b7225b    5b7225b, flat,
                                         (run 42)              phase 0 / 1 / 2 / 3
======================================== ========== ========== ===================
``scan_in`` latest change, setup at SS   +589.2 ps  +263.2 ps  +249.8 / +243.1 /
                                                               +160.7 / +133.0 ps
``scan_in`` latest change, setup at FF   +623.9 ps  +551.4 ps  +528.3 / +528.0 /
                                                               +446.4 / +414.0 ps
``scan_in`` earliest change, hold at FF  +662.1 ps  +862.9 ps  +870.5 ps or more
``scan_out`` earliest sample, setup, SS  +189.6 ps  +511.8 ps  +767.2 ps or more
``scan_out`` next edge, hold at SS       +687.3 ps  +124.2 ps  +163.7 / +250.5 /
                                                               +407.4 / +405.6 ps
``scan_out`` next edge, hold at FF       +392.0 ps  +64.9 ps   +80.3 / +143.2 /
                                                               +235.4 / +236.1 ps
``scan_phase``, setup at SS              +184.8 ps  +250.4 ps  +250.4 ps
``scan_phase``, hold at FF               +59.3 ps   +61.1 ps   +61.1 ps
======================================== ========== ========== ===================

The chains' own timing, from which the window was first derived in top run
17, is unchanged: a lane's clock-to-``scan_out`` arcs take about 480 ps
with the top's load, the top's repeated wires to the north edge add about
520 ps, and ``scan_in`` reaches the chain heads in about 300 to 380 ps.

Outside shift the scan ports are not used by the function. In capture
``scan_en`` is low, so ``scan_in`` reaches only SI pins that no capture edge
takes, and ``scan_out`` changes only at the two capture edges, at least 8
closed cycles before the unload shifts. There the constraints bound
``scan_in`` and ``scan_phase`` by one core cycle from the port, and
``scan_out`` by two core cycles from the ``clk`` edge (the earliest sample of
shift), so that no endpoint is left unconstrained. ``scan_fill`` reaches only
its register in the clock control and is bounded by one core cycle in every
mode but capture, where the tester holds it low. ``scan_en`` reaches only
the clock control's registers too and is bounded the same way in shift and
capture, while func holds it low.

Lane ports
----------

==================== ========= ==== ========================================
port                 width     dir  function
==================== ========= ==== ========================================
``clk``              1         in   lane clock from the top's spine gate
``rst_n``            1         in   core reset from the top, active low
``tap_valid``        1         in   tap is valid
``tap_first``        1         in   this tap has count 0
``tap_data``         96        in   four symbols
``seq_accum_start``  1         in   one-cycle pulse: start accumulation
``seq_search_start`` 1         in   one-cycle pulse: start the search
``seq_accum_done``   1         out  high in the accumulated state
``seq_ready``        1         out  idle, enabled and no BIST pending
``res_valid``        1         out  one-cycle pulse at the end of a batch
``res_score``        22 x OL   out  offset lane k at ``[22*k +: 22]``
``res_hyp``          3 x OL    out  offset lane k at ``[3*k +: 3]``
``ring_*``           as top    --   one ring node
``test_mode``        1         in   as at the top
``scan_en``          1         in   the top's registered ``scan_en``
``scan_fill``        1         in   the top's registered ``scan_fill``
``scan_in``          8         in   chain heads
``scan_out``         8         out  chain tails
==================== ========= ==== ========================================

OL is ``OFFSET_LANES``. Every lane input and output is registered at the
lane's edge. ``res_score`` and ``res_hyp`` hold from one ``res_valid`` to the
next.

Ring packet
-----------

A packet is three bytes on consecutive ``ring_clk`` cycles with
``ring_in_valid`` high: header, register address, data. Packets are separated
by at least one cycle with ``ring_in_valid`` low. The first valid byte after a
low cycle is a header.

==== ===========================================================
bit  header field
==== ===========================================================
7    1 for a write, 0 for a read
6    served: set by the node that carried out the access
5    broadcast: every node carries out the access
4    0
3:0  hop count
==== ===========================================================

Node 0 is the top and nodes 1 to 8 are lanes 0 to 7. A node that receives a
header with served and broadcast low and a hop count of 0 carries out the
access and passes the header on with served set. With a hop count above 0 it
passes the header on with the hop count reduced by one. A served packet passes
every node unchanged, whatever its broadcast bit. An unserved broadcast packet
is carried out by every node, and its header passes unchanged.

A write changes the register when the data byte arrives, and the data byte
passes on unchanged. A read replaces the data byte with the register's value.
A broadcast read therefore returns lane 7's value. A packet that no node
serves (hop count 9 or more) leaves the ring with served low. Every byte leaves
``ring_out_*`` nine ``ring_clk`` cycles after it entered. Unmapped addresses
read 0 and ignore writes.

After ``ring_rst_n`` rises, the ring serves a packet whose header is sampled
at the fourth rising edge of ``ring_clk`` that samples ``ring_rst_n`` high, or
later. The lanes leave the ring reset two cycles after node 0. An earlier
packet never leaves the ring and may have acted at nodes already out of reset.
A node that receives a byte while it is in reset drops every byte up to the
next cycle with ``ring_in_valid`` low, so the tail of a packet cut by the
reset is never taken for a new packet.

Lane registers
--------------

===== ============ ====== ========= =========================================
addr  name         access reset     bits
===== ============ ====== ========= =========================================
0x00  CTRL         RW     0x00      [0] enable
0x01  STAGGER_LO   RW     0x00      stagger[7:0]
0x02  STAGGER_HI   RW     0x00      [0] stagger[8]
0x03  BIST_CMD     W      --        writing 1 to [0] requests a BIST; reads 0
0x04  STATUS       R      --        [1:0] sequencer state (0 idle, 1 armed
                                    or accumulate, 2 accumulated, 3 search),
                                    [2] seq_ready, [3] BIST pending or
                                    running, or a BIST_CMD write still on its
                                    way to the core (set by that write on the
                                    ring side, so a read after the write
                                    shows it at once), [4] BIST done, [5]
                                    enable as used by the core
0x05  BIST_FAIL    R      --        [5:0] SRAM k failed, valid when done
0x06  LFSR_LO      R      --        scan LFSR state[7:0]
0x07  LFSR_HI      R      --        scan LFSR state[15:8]
0x08  ID           R      0x4C      lane node
===== ============ ====== ========= =========================================

STATUS, BIST_FAIL and the LFSR are snapshots from the core domain, at most
six ``ring_clk`` cycles old, and a configuration write reaches the core within
the same time. The same holds at the top. The ring handshake runs through a
core reset, so the snapshots show the reset state within the same time. After
the ring reset the snapshot bits read 0 until the first snapshot arrives,
within the same time. BIST done clears when a new BIST starts and is 0 after
the core reset, with BIST_FAIL 0.

Top registers
-------------

===== ============ ====== ========= =========================================
addr  name         access reset     bits
===== ============ ====== ========= =========================================
0x00  CTRL         RW     0x00      [0] run
0x04  STATUS       R      --        [2:0] acquisition state (0 idle, 1
                                    accumulate, 2 search, 3 decision
                                    waiting), [3] all lanes ready
0x06  LFSR_LO      R      --        scan LFSR state[7:0]
0x07  LFSR_HI      R      --        scan LFSR state[15:8]
0x08  ID           R      0x54      top node
===== ============ ====== ========= =========================================

In both maps, writes to R registers and to bits not listed are ignored, and
bits not listed read 0.

Collisions
----------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - decision due while ``dec_ready`` is low
     - held; the next acquisition waits
   * - BIST requested during an acquisition
     - waits until the lane is idle
   * - BIST requested while a start is in flight
     - the start wins, the BIST follows the acquisition
   * - ``seq_accum_start`` to a lane that is not ready
     - taken if the lane is idle and its ``seq_ready`` fell within the edges
       given in Willow-FAL specification, section Lane sequencer, because the
       top sends the start against the ``seq_ready`` that it sampled. The lane
       runs that acquisition enabled. Otherwise ignored.
   * - ring write of 0 to a lane's CTRL while a start is on its way
     - the start is taken, and the lane is disabled when next idle
   * - ring write to CTRL or STAGGER during an acquisition
     - taken when the lane is next idle
   * - ring read during BIST or acquisition
     - served; status is a snapshot
   * - second BIST request while one runs
     - one more BIST after the current one
   * - second BIST request while one waits
     - merged with the waiting one
   * - ``BIST_CMD`` write while an earlier one is crossing to the core
     - held on the ring side, then as above
   * - tap while the core reset is active
     - ignored, not counted
   * - tap while a lane's BIST runs
     - counted; not folded
   * - ``run`` cleared during an acquisition
     - the acquisition and its decision finish
   * - core reset during a ring packet
     - packet served normally
   * - ring reset during an acquisition
     - acquisition finishes; ``run`` is 0 afterwards
   * - ``scan_en`` and ``scan_fill`` change at one round end
     - one mode change and one pause; capture pulses if ``scan_en`` fell
   * - ``scan_fill`` change taken while capture pulses are due
     - the pause restarts, and the two pulses follow its end
   * - read and write of one SRAM row on one edge
     - never made by the fold or the BIST, because the macro gives no word
