Willow-FAL integration notes
============================

Chip integration receives ``willow_top`` as one hard block of 179.280 x
615.600 um. It holds eight placed copies of the lane partition
``willow_lane``, takes the taps of the eight subcarriers on its west edge,
returns the decision on its east edge and is configured through the
register ring.

The hand-off views (``make handoff``) come from lane run 23, built on the
flow of commit 685924f, and top run 48, built on the flow of commit
9c8040a, and from their sign-off runs. Each table below names its run.
The design is not signed off (see Open items).

Outline and pins
----------------

=========== ================= ===========================================
block       size (um)         placement
=========== ================= ===========================================
willow_top  179.280 x 615.600 placed by the chip, R0 as delivered
willow_lane 72.144 x 142.020  inside the top, two columns of four rows
=========== ================= ===========================================

Row ``r`` of the top (0 at the north) holds lane ``2r`` in the west column
(R0) and lane ``2r + 1`` in the east column (MY), so that every lane's pins
face the spine. The lane's pins are on its spine edge on M4. Both outlines
are derived in Willow-FAL specification, section Die outline.

The top's pins sit on the die boundary. West and east pins are on M4, north
pins on M5, and the south edge has none.

.. list-table::
   :header-rows: 1
   :widths: 28 8 8 56

   * - pins
     - edge
     - layer
     - position
   * - ``ring_clk``, ``ring_rst_n``, ``ring_in_*``, ``ring_out_*``,
       ``rst_n``
     - west
     - M4
     - north end, in that order, 0.432 um pitch
   * - ``clk``
     - west
     - M4
     - 303.6 um from the south edge, in the channel between rows 1 and 2
   * - ``tap_valid[i]``, ``tap_data[96*i +: 96]``
     - west
     - M4
     - subcarrier ``2r`` in the north half of row ``r`` and ``2r + 1`` in
       the south half, so north to south in subcarrier order
   * - ``dec_*``
     - east
     - M4
     - centred on the die, 0.48 um pitch
   * - ``test_mode``, ``scan_en``, ``scan_fill``, ``scan_phase``,
       ``scan_in``, ``scan_out``
     - north
     - M5
     - centred on the spine (x = 90.0 um), mode pins and ``scan_phase``
       first, then each level's chain heads and tails, 0.192 um pitch

Routing layers
--------------

Top signals are routed on M2 to M7, and the clock on M4 to M7. M8 and M9
carry supply only. Inside the lanes everything stays on M1 to M5. The
abstract blocks every layer up to M9 over the whole outline, so the chip
routes nothing across the block and reaches every signal pin at the edge.

Supply
------

The top's grid drops from a wide M8 and M9 mesh through sparse M6 and M7
straps onto the lanes' M5 strap pins and the top's own rows. Each lane has
M1 and M2 followpins, M5 straps and M4 to M5 over its SRAMs. Every strap
below is a VDD and VSS pair.

===== ========== ========== ========== ====================================
layer direction  width (um) pitch (um) role
===== ========== ========== ========== ====================================
M1    horizontal 0.018      0.54       followpins of the top's rows
M2    horizontal 0.018      0.54       followpins of the top's rows
M5    vertical   0.12       5.4        over the top's rows
M6    horizontal 0.288      10.8       shared with signals, 5.4 over lanes
M7    vertical   0.544      10.8       shared with signals
M8    horizontal 2.0        6.25       mesh, 1.0 um apart within a pair
M9    vertical   2.0        6.25       mesh and supply pins
===== ========== ========== ========== ====================================

The supply pins of the block are its M9 straps, which run the full height
of the core. The M8 straps are not pins. The chip connects through the
bumps above the block, which land on these M9 straps.

The block's drop was analysed with the bump array below, and sign-off feeds
each rail at points on the M9 straps under each pad. The array's columns are
centred on the die and its rows on the lanes, and the M8-M9 mesh is laid
so that each pad covers three straps of its own net. The chip's bumps must
sit at these positions. Another array changes the feed points and the
mesh's alignment, so the grid stage must be run again, the feed points
generated again from it (``make top-bumps``) and the drop analysed again.

============================ ===============================================
item                         value
============================ ===============================================
array                        4 columns x 12 rows, 50 um pitch, 16 um pads
first bump                   column 0, row 0 at x = 14.640 um, y = 28.210 um
                             from the block's lower left corner
nets                         VDD where column + row is even, VSS elsewhere,
                             24 bumps each
feed points in sign-off      the three M9 straps of the bump's net under
                             each pad, every 2 um across the pad, 576 per net
============================ ===============================================

The drop reference is the supply at those points. The bumps, the package
and any chip grid above M9 are outside the block's figures.

Clocks and resets
-----------------

============ ============ ================== ================================
clock        port         period             relation
============ ============ ================== ================================
core         ``clk``      889 ps (1.125 GHz) free running in every mode
ring         ``ring_clk`` 10 ns (100 MHz)    asynchronous to ``clk``
shift phases none         3.556 ns           generated inside from ``clk``
                                             (``shift_ph0`` to ``shift_ph3``)
============ ============ ================== ================================

The port budgets count from the mean clock arrival at the block's
registers, not from the ``clk`` pin. For the chip's clock tree the ``clk``
pin is therefore a sink with the insertion delay below behind it, and the
chip's registers that drive the taps and take the decision must be
balanced to that arrival.

The insertion delay from the ``clk`` pin to the top's 3,898 registers is:

======= ================== ================== ===========
figure  SS                 FF                 run
======= ================== ================== ===========
mean    580.7 ps           342.6 ps           top run 48
range   94.6 to 645.4 ps   50.0 to 382.9 ps   top run 48
======= ================== ================== ===========

Both resets are active low and asynchronous at the pins. Each level
synchronizes them to its own clock with two flops, and test mode holds the
synchronized resets inactive. Each lane's ``ring_rst_n`` falls with the
top's pin and rises when the top's synchronizer releases it. Both clocks
must run during a reset. Outside a reset ``ring_clk`` may stop between
packets, and the core keeps the configuration that it holds. In short
(Willow-FAL specification, section Resets):

============== ================== ==========================================
reset          minimum length     alone
============== ================== ==========================================
``rst_n``      16 ``clk`` cycles  stops any acquisition, BIST and search,
                                  drops ``dec_valid``, clears the tap counts
                                  and ignores taps and ``dec_ready``. Ring
                                  registers and the ring keep working.
``ring_rst_n`` 8 ``ring_clk``     returns every ring register to reset and
               cycles             loses a packet in flight. The core keeps
                                  running, and ``run`` reads 0 afterwards,
                                  so no new acquisition starts.
============== ================== ==========================================

After ``ring_rst_n`` rises, the first packet that is served is one whose
header is sampled at the fourth ``ring_clk`` edge that samples the reset
high, or later (Willow-FAL interface, section Ring packet).

Port budgets
------------

The budgets are the specification's. In the block's constraints the inputs
are driven by ``BUFx2_ASAP7_75t_R`` and the outputs load 4 fF. The minimum
input delay of every functional port is 0 at the mean clock arrival.

.. list-table::
   :header-rows: 1
   :widths: 34 12 36 18

   * - ports
     - clock
     - budget outside the block
     - modes
   * - ``tap_valid``, ``tap_data``
     - ``clk``
     - input 578 ps
     - func, capture
   * - ``dec_ready``
     - ``clk``
     - input 400 ps
     - func, capture
   * - ``dec_valid``, ``dec_offset``, ``dec_rotation``, ``dec_swap``,
       ``dec_tap_zero``
     - ``clk``
     - output 400 ps
     - func, capture
   * - ``ring_in_data``, ``ring_in_valid``
     - ``ring_clk``
     - input 4 ns
     - func
   * - ``ring_out_data``, ``ring_out_valid``
     - ``ring_clk``
     - output 4 ns
     - func
   * - ``scan_in``
     - the chain's shift phase
     - changes 889 to 2,500 ps after the phase's edge (phase 0: its
       mean arrival; phases 1 to 3: their ideal edge; Willow-FAL
       interface, Tester timing)
     - shift
   * - ``scan_out``
     - the chain's shift phase
     - valid 1,778 to 3,556 ps after the phase's edge
     - shift
   * - ``scan_phase``
     - ``clk``
     - output 400 ps
     - shift
   * - ``scan_in``, ``scan_out``, ``scan_phase``
     - ``clk``
     - one core cycle between pin and register
     - func, capture
   * - ``scan_fill``
     - ``clk``
     - one core cycle between pin and register, for the tester
     - func, shift (0 in capture; the clock control ignores it in func)
   * - ``rst_n``, ``ring_rst_n``
     - none
     - one core cycle to the first synchronizer stage, no hold
     - every mode
   * - ``scan_en``
     - ``clk``
     - one core cycle between pin and register, as for ``scan_fill``,
       because the clock control takes it at every phase-round end on the
       running ``clk`` (Willow-FAL interface, Tester timing)
     - shift, capture (0 in func)
   * - ``test_mode``
     - none
     - static within each mode
     - every mode

In shift and capture the tester holds the functional inputs still, and
each of them is bounded by one core cycle.

Test
----

The block has full mux-D scan with 72 chains and no compression. The top's
own registers form chains 0 to 7 (one of 478 flops and seven of 479), and
lane ``i`` forms chains ``8*(i+1)`` to ``8*(i+1) + 7`` (seven of 431 flops and
one of 432). The chains invert, because the scan flops
have a QN output only. The lengths are those that the scan simulation
reads from the final netlists of lane run 23 and top run 48.

A test session runs as follows.

1. Raise ``test_mode`` and keep it high for the whole session. The
   synchronized resets are then held inactive.
2. Raise ``scan_en`` for shift. The block takes a change of ``scan_en`` only
   at the end of a phase round (after ``scan_phase`` shows 3), then clocks no
   chain for 8 core cycles so that the registered enable settles at every SE
   pin, and restarts with phase 0.
3. Shift. ``scan_phase`` counts 0 to 3 on ``clk``. The top's chains shift at
   the ``clk`` edge that ends phase 0 and lane ``i``'s at the edge that ends
   phase ``i mod 4``. ``scan_in`` is sampled, and ``scan_out`` changes, at
   those edges. The longest chain needs 479 shifts, 1,916 core cycles.
4. For capture, lower ``scan_en``. After the same 8-cycle pause every level
   gets exactly two ``clk`` pulses (launch and capture), and the gates stay
   closed until ``scan_en`` rises again.
5. Unload by shifting as in step 3.
6. Lower ``test_mode`` and apply ``rst_n`` before the decision port is used.
   The chains run through the decision port's registers, so ``dec_*`` carry
   chain data in test mode and must be ignored there.

The window of the scan ports around the shift edges is derived in
Willow-FAL interface, section Tester timing. Phase 0's ports count from
the mean arrival of phase 0 at the top's registers; phases 1 to 3 clock
only lanes, and their ports count from the phase's ideal edge in
sign-off and from the lanes' mean arrival in flat timing.

For the shift power workload, ``scan_fill`` is held high during shift. Each
level's 16-bit LFSR (``x^16 + x^14 + x^13 + x^11 + 1``, loaded with
``16'hACE1`` by the core reset) then steps on every edge of the level's
clock and feeds bit ``c`` of its state to the head of chain ``c`` in place of
``scan_in``. ``scan_fill`` must be low in func and capture. The LFSR state
of every level can be read through the ring (``LFSR_LO`` and ``LFSR_HI``).

Each lane's six SRAMs have a March C- BIST at the core clock, reached only
through the ring. Writing 1 to bit 0 of a lane's ``BIST_CMD`` register
starts it once the lane is idle. ``STATUS`` bit 4 then shows done, and
``BIST_FAIL`` gives one fail bit per SRAM. The length of a BIST is given in
Willow-FAL specification, section Memory BIST, and the registers in
Willow-FAL interface, section Lane registers.

Power and drop
--------------

Power was taken at TT with the activity of the benches' workload runs. Each
SRAM counts 1.6 mW in function and 0.2 mW in shift.

=============================== ======== ========= ===========================
workload                        top      each lane run
=============================== ======== ========= ===========================
sustained acquisition           481.8 mW 58.4 mW   top run 48, lane run 23
full-rate shift with LFSR fill  153.4 mW 18.3 mW   top run 48, lane run 23,
                                                   shift runs
=============================== ======== ========= ===========================

Acquisition is the heavier workload, 602.3 mW at 1.25 times. The
specification allows 3% of static drop per rail at 1.25 times the heavier
workload, which is 2.4% at the workload's own power. The budget gives 0.4%
to the lane and 2.0% to the top. That uses the whole 3%, so no share of it is left
for the bumps, the package or the chip's grid, and their drop must come
from the chip's own budget.

The measured drops leave some room.

=================================== ======= ======= ==========================
drop in acquisition                 VDD     VSS     source
=================================== ======= ======= ==========================
lane                                0.35%   0.35%   lane run 23, sign-off
top, own check (``make top-ir``)    1.81%   1.59%   top run 48
levels added, at 1.25 times         2.70%   2.43%   Figures, top run 48
left of the 3% at 1.25 times        0.30%   0.57%
top, sign-off's point feeds         5.66%   5.86%   top run 48, sign-off
=================================== ======= ======= ==========================

Sign-off's own check feeds each lane's current at one point per strap and
fails at the top. It stands in the open items as a fault of the tool, and
the project's own check spreads the current along the straps (Top static drop, own
check). With sign-off's figures nothing would be left.

Views
-----

``make handoff`` writes every view into ``build/handoff`` from the routed
databases of lane and top of one build, after their sign-off runs. It
starts no flow stage.

============================ =================================================
view                         source
============================ =================================================
GDS of the top               the top's final stream, with the lane's layout
                             merged in
LEF of lane and top          abstract written from the routed database
Liberty, 3 modes x 3 corners written from the routed database and its SPEF,
                             one OpenROAD session per view with one corner
                             loaded
netlists of lane and top     written from the routed database without fill,
                             decap and taps, with and without supply pins
SPEF for SS, FF and TT       the sign-off run's extraction of that database
SDC of each mode and level   written from the database with the tree
                             propagated
sign-off record              verdicts, each run's report, the recorded
                             figures, the open items and the slack, clock,
                             drop and power items
============================ =================================================

One view a session matters, because with several corners loaded the fast
view gets the slow clock-to-output, which hides hold misses at the top.
Both levels' view scripts load one corner, and the target fails when a fast
view has the arcs of the slow one. It also fails when the top was not built
on the delivered lane, when a lane view differs from the one that the top
was built with, when a file that a sign-off run judged has changed since,
and when a view is missing or empty. The folder holds a README and a
manifest with each file's size and sha256.

A timing model gives each arc as one figure, taken at the input transition
with which the view was written. The lane's views are written with none,
except at ``rst_n``: the top drives that pin from its core reset
synchronizer on ``clk`` and times it as a synchronous input, so the lane's
views time it at a 60 ps transition and give the pin a ``max_transition``
of 60 ps, which the top's repair and sign-off keep. A chip that drives a
lane's ``rst_n`` otherwise must keep the same limit, or take the lane's
netlist and SPEF.

The SRAM has a typical view only. A timing model is marked as an estimate,
by a comment line at the top of its ``.lib``, where a path from or to a port
passes an SRAM. On lane run 23 and top run 48 no such path exists, because
the lane registers every port at its edge, so no model carries the mark.
The slack and power figures inside the lane do rest on that view and are
estimates. The kit has one extraction rule set, so the three SPEF files of
a level hold the same parasitics.

Open items
----------

These are the open items of top run 48. The lane passes its sign-off,
and the top's sign-off is open only on the two 'tool:' rows of its
pending list, the last two items.

- Setup and hold pass at every corner on top run 48, with small margins
  (+2.0 ps of setup at SS on a tap input, +3.9 ps of hold at FF from tap
  capture to retime).
- Flat timing passes with little margin (+3.8 ps of hold at FF): it counts the port budgets from the mean over every register,
  the lanes' included, about 8 ps earlier than sign-off, and the flow
  keeps the tap inputs and ``dec_ready`` 8.5 ps above sign-off's reading.
- The scan ports' windows count from each phase's mean arrival at the
  top's registers (Willow-FAL interface, Tester timing). Phases 1 to 3
  clock only lanes, so sign-off counts their ports from the ideal edge,
  and flat timing, from the lanes' mean arrival, is the check that holds
  them to a controller on the balanced clock. ``scan_phase`` hold at FF
  is +61.1 ps, which bounds the controller's hold time and skew.
- Sign-off's drop check reads 5.66% and 5.86% with its point feeds, where
  the project's own check passes (Power and drop).
- Sign-off's well check counts the lanes' own n-wells as untapped at the top.
  The project's flat check finds a tap in every n-well of the top's GDS.
