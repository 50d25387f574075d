Willow-FAL specification
========================

Willow-FAL finds the frame offset of the eight subcarriers of one line, and
the quadrant rotation and polarization swap of each subcarrier. Each
subcarrier has its own hardened lane partition, ``willow_lane``, placed eight
times. The top, ``willow_top``, captures the taps, joins the eight lanes'
scores and returns one decision to the deframer. The core clock ``clk`` runs
at 1.125 GHz (889 ps) in ASAP7.

Ports, registers and the outcome of every collision are in Willow-FAL
interface. This document gives the function, the arithmetic, the clocking
and the floorplan.

The RTL is frozen at commit d652c4a, the RTL of the first routed layouts of
both levels. Coverage stands at 100% of lines and branches at both levels in
CI. A later RTL change needs a reason from a sign-off report, a review
finding or a failing test, named in its commit.

Data flow
---------

A lane receives one tap per cycle at most. A tap is four consecutive 4D
symbols of its subcarrier, each of four 6-bit soft dimensions.

- The lane scores every symbol under eight hypotheses (metric).
- During accumulation it adds the scores into a history per frame position and
  hypothesis, 512 positions over 64 frames (fold, six SRAMs).
- During search it correlates the histories with the expected label schedule at
  every one of the 512 frame offsets, ``OFFSET_LANES`` offsets at a time
  (label generator, correlator). For each offset it reports its best hypothesis
  and that hypothesis' correlation.
- The top adds the eight lanes' best correlations for each offset and keeps the
  offset with the largest sum. It returns that offset and each lane's
  hypothesis at that offset.

We build with ``OFFSET_LANES`` = 4 (2, 4 and 8 are legal, because they divide
512 into whole batches). The choice is recorded in the run table.

Symbols and hypotheses
----------------------

Tap layout
~~~~~~~~~~

Symbol ``j`` (0 to 3) of a tap occupies ``tap_data[24*j +: 24]``. Within a
symbol the four dimensions are, from bit 0 upwards, ``xI``, ``xQ``, ``yI``
and ``yQ``, each 6 bits in two's complement (-32 to 31). Symbol ``j`` of the
tap with count ``c`` (see Offset reference) sits at frame position
``p = 4*(c mod 128) + j``.

A soft dimension ``v`` has a hard bit ``b(v) = v[5]`` (1 for negative) and a
magnitude ``mag(v) = min(|v|, 31)``, so -32 has magnitude 31. Negating a soft
dimension inverts its hard bit and keeps its magnitude.

Note that this is not 6-bit arithmetic negation. A negated -32 has hard bit 0
and magnitude 31, whereas a wrapped ``-v`` would stay at -32 and keep hard bit
1. A negated 0 has hard bit 1 and magnitude 0, which leaves the score at 32
whatever the label, so its hard bit never matters.

Transforms
~~~~~~~~~~

Hypothesis ``h`` (0 to 7) is ``{swap, rotation[1:0]}``, so ``h = 4*swap +
rotation``. Its transform ``T_h`` is applied to the received symbol:

1. With ``swap`` set, the polarizations change places:
   ``(xI, xQ, yI, yQ) <- (yI, yQ, xI, xQ)``.
2. Each polarization is then turned by ``rotation`` quarter turns, where one
   quarter turn maps ``(I, Q)`` to ``(-Q, I)``.

A subcarrier whose channel needs ``T_h`` to restore the sent symbol is
reported with that rotation and swap.

Label bit and score
~~~~~~~~~~~~~~~~~~~

For a symbol ``s`` and hypothesis ``h`` let ``(xI', xQ', yI', yQ') = T_h(s)``.

- Label bit: ``L = b(xI') xor b(xQ') xor b(yI')``.
- Reliability: ``m = min(mag(xI'), mag(xQ'), mag(yI'))``, 0 to 31.
- Score: ``32 + m`` when ``L`` is 0 and ``32 - m`` when ``L`` is 1, a 6-bit
  unsigned value from 1 to 63.

The label is the parity of three of the four hard bits. The eight transforms
give eight different functions of the received symbol. Rotations 0 and 1 and
the two swaps select the four different three-dimension subsets, and rotations
2 and 3 give the complements of rotations 0 and 1, because three hard bits are
inverted. A parity over two or four dimensions would make rotation 0 and 2 the
same function, so one of them could never win.

Label schedule
~~~~~~~~~~~~~~

The schedule ``S[n]``, ``n`` = 0 to 511, is the output of a 9-bit Fibonacci
LFSR for ``x^9 + x^5 + 1``, followed by one 0. The state starts at
``9'b000000001``. Each step outputs ``state[8]`` and then shifts
``state <= {state[7:0], state[8] ^ state[4]}``. ``S[0]`` to ``S[510]`` are
the first 511 outputs and ``S[511]`` is 0, so the schedule holds 256 ones and
256 zeros.

Subcarrier ``i`` sends label ``S[(q + stagger_i) mod 512]`` at frame symbol
``q``, where ``stagger_i`` is the lane's 9-bit stagger register (the
interleave offset of its subcarrier). A frame that starts at position ``o``
therefore carries label ``S[(p - o + stagger) mod 512]`` at position ``p``.

Lane partition
--------------

Metric
~~~~~~

The metric scores four symbols under eight hypotheses, 32 scores per cycle, in
two pipeline stages after the tap port register. Score ``(j, h)`` is for
symbol ``j`` and hypothesis ``h``.

Fold
~~~~

The fold keeps ``H[p][h]``, a 12-bit unsigned sum for each position ``p`` and
hypothesis ``h``. One SRAM row holds four positions, so row ``a`` holds
positions ``4a`` to ``4a + 3``. The 384-bit row word puts ``H[4a + j][h]`` at
bits ``12*(8*j + h) +: 12``. SRAM ``k`` (0 to 5) holds word bits
``64*k +: 64``.

Each valid tap during accumulation reads row ``c mod 128``, adds the 32 scores
and writes the row back. The tap counted in the first frame writes the score
alone, so no clear pass is needed. A row is read again 128 valid taps later,
which is longer than the read-to-write pipeline (at most 4 cycles), so there is
no bypass. 64 frames of scores up to 63 reach at most 4032, below 4096.

Accumulation starts with the first tap that has ``tap_first`` set after the
lane took ``seq_accum_start``, and takes exactly 8,192 valid taps (64
frames of 128 taps). "After" means sampled at the lane port at a later
``clk`` edge than the ``seq_accum_start`` itself. Invalid cycles are skipped,
so the histories never depend on gaps.

Correlation
~~~~~~~~~~~

For offset ``o`` (0 to 511) and hypothesis ``h``:

``C(o, h) = sum over p of w(p, o) * H[p][h]``, with ``w = +1`` where
``S[(p - o + stagger) mod 512]`` is 0 and ``w = -1`` where it is 1.

A sum has 512 terms of at most 4032, so ``|C| <= 2,064,384 < 2^21``, and a
22-bit signed accumulator cannot overflow. Because the schedule is balanced,
the constant 32 in every score cancels over a whole frame.

The scores of ``h`` and ``h xor 2`` add up to 64 for every symbol, because
their labels are complements with the same reliability. With a balanced
schedule this gives ``C(o, h xor 2) = -C(o, h)`` exactly, so ``best_score`` is
never negative and the top's totals are never negative either. A search in
function therefore never drives the sign bit of ``res_score``. The largest
reachable correlation is 1,015,808 (64 frames of reliability 31 at every
position), and the largest total is eight times that, 8,126,464.

The best hypothesis of offset ``o`` is the ``h`` with the largest ``C(o, h)``,
the lowest ``h`` on a tie. The lane reports ``best_score(o) = C(o, h*)`` and
``best_hyp(o) = h*``.

Search
~~~~~~

A search is ``512 / OFFSET_LANES`` batches. Batch ``b`` scores offsets
``b*OFFSET_LANES + k`` for offset lane ``k`` = 0 to ``OFFSET_LANES - 1``. A
batch reads rows 0 to 127 in order, one per cycle, and the next batch reads its
first row in the cycle after the last row of the batch before. Row ``a`` of
batch ``b`` needs, for position ``4a + j`` and offset lane ``k``, the label
``S[(4a + j - b*OFFSET_LANES - k + stagger) mod 512]``. These are the
``OFFSET_LANES + 3`` consecutive labels that start at index
``4a - b*OFFSET_LANES - (OFFSET_LANES - 1) + stagger``. Position ``4a + j``
of offset lane ``k`` uses entry ``j + OFFSET_LANES - 1 - k`` of that window,
counted from 0.

At the end of a batch the lane presents ``res_valid`` for one cycle, with
``res_score[22*k +: 22]`` and ``res_hyp[3*k +: 3]`` for offset lane ``k``.
All lanes receive ``seq_search_start`` in the same cycle and have the same
pipeline, so all lanes present batch ``b`` in the same cycle. A full search
takes ``128 * 512 / OFFSET_LANES`` cycles of reading (16,384 at 4 lanes).

The lane pipeline has fixed latencies, counted in ``clk`` edges:

- ``seq_accum_done`` is high after the fourth edge that follows the edge
  sampling the last counted tap at the port. The row write of that tap is
  made at the same fourth edge.
- ``res_valid`` of batch ``b`` is high after edge ``S + 128*(b + 1) + 7``,
  where ``S`` is the edge that samples ``seq_search_start`` at the port.

With taps in every cycle the lane bench therefore measures 8,196 accumulate
cycles and ``16,384 + 8`` search cycles at 4 offset lanes, when it counts to
the edge at which it first sees the output high.

Lane sequencer
~~~~~~~~~~~~~~

================ =========================================================
state            leaves when
================ =========================================================
idle             ``seq_accum_start`` while ``seq_ready`` is high or was high
                 at one of the four edges before
armed            a valid tap with ``tap_first`` (counts as accumulate)
accumulate       8,192 valid taps are folded and the last write is done
accumulated      ``seq_search_start`` (``seq_accum_done`` is high here)
search           the last batch's ``res_valid``
================ =========================================================

``seq_ready`` is high in idle when the lane is enabled and no BIST is running
or pending. The lane takes its enable and stagger from the ring registers only
while idle, so a ring write during an acquisition acts on the next one.

The top sends ``seq_accum_start`` two edges after it samples all eight
``seq_ready`` high, so a start can reach a lane whose ``seq_ready`` has
already fallen. An idle lane therefore takes a start while ``seq_ready`` is
high or was high at one of the four edges before, whatever lowered it (a
disable, a BIST request, both, or a ring reset that clears the enable). The
lane then runs that acquisition enabled, a disable acts when the lane is next
idle, and a pending BIST waits for the end of that acquisition. A
``seq_accum_start`` in any other state, or later, is ignored.

A BIST request waits until the lane is idle. Counted in edges, if
``seq_ready`` falls at edge ``D``, a ``seq_accum_start`` sampled at the port
at edges ``D`` to ``D + 3`` is taken, and otherwise a pending BIST starts at
edge ``D + 4``. When the request waited for an acquisition, ``seq_ready``
stays low from the request until the BIST ends, and the BIST starts four
edges after the edge at which the lane returns to idle.

A second request that reaches the core while a BIST waits merges with it. One
request that reaches the core while a BIST runs gives one more BIST after it,
and later ones merge with that.

Memory BIST
~~~~~~~~~~~

The BIST runs a March C- test on all six SRAMs in parallel, at the core clock,
writing through the write port and reading through the read port:
up(w0); up(r0, w1); up(r1, w0); down(r0, w1); down(r1, w0); up(r0). A mask
element follows: up(w1 with mask ``64'h5555_5555_5555_5555``, r expecting
``64'h5555_5555_5555_5555``). Each SRAM has its own fail flag, set by any
mismatching read. A BIST takes 908 core cycles from its start to done, the
count that the lane bench measures. The result is readable through the ring
once ``bist_done`` is set. The BIST leaves the SRAM contents undefined for the
next acquisition, which needs no clear pass.

The two ports of the macro share the SRAM clock, and the kit gives no word for
a read of the row that the write port takes on the same edge. The BIST makes
exactly the accesses of the elements above and never reads and writes one row
on one edge, as the fold never does. The SRAM model of the benches returns the
stored word inverted for such a read, so that it sets the fail flag.

Scan LFSR
~~~~~~~~~

Each level has a 16-bit Fibonacci LFSR for ``x^16 + x^14 + x^13 + x^11 + 1``.
A step is ``state <= {state[14:0], state[15] ^ state[13] ^ state[12] ^
state[10]}``. The core reset loads ``16'hACE1``. It steps on every edge of
the level's clock while its fill enable is high, and holds otherwise. Chain
``c`` of the level takes ``state[c]`` at its head in place of ``scan_in[c]``
while the fill enable is high. The fill enable is the clock control's
registered ``scan_fill`` (see Shift phases), which drives the top's LFSR and
chain heads and every lane's ``scan_fill`` port. The state is readable
through the ring.

Top
---

Offset reference
~~~~~~~~~~~~~~~~

The top counts the valid taps of each subcarrier separately, modulo 128. The
count of subcarrier ``i`` starts at 0 with the first tap that is valid at a
rising edge of ``clk`` no earlier than the third edge that samples ``rst_n``
high (with ``rst_n`` high from then on). Each lane is told which tap has count
0 by ``tap_first``, so every lane's positions and ``dec_offset`` share the
same reference, whatever the gaps in each subcarrier's taps. The top shows
count 0 of subcarrier ``i`` on ``dec_tap_zero[i]``, two cycles after the tap
was sampled at the pins.

Acquisition
~~~~~~~~~~~

While the top's ``run`` register bit is set, the top repeats acquisitions:

1. It waits until all eight ``seq_ready`` are high and then sends
   ``seq_accum_start`` to all lanes in one cycle. When the previous decision
   is taken at edge ``T`` with every lane ready, each lane folds from its
   first count-0 tap sampled at the pins at edge ``T + 2`` or later.
2. It waits until all eight ``seq_accum_done`` are high and then sends
   ``seq_search_start`` to all lanes in one cycle.
3. It sums the lanes' results of each batch and keeps the running best.
4. After the last batch it presents the decision with ``dec_valid`` and holds
   it until ``dec_ready``. The next acquisition starts only after the decision
   is taken.

Clearing ``run`` lets the current acquisition finish and its decision be
taken. The total for offset ``o`` is ``sum over lanes of best_score_i(o)``.
The winner is the offset with the largest total, the lowest offset on a tie.
``dec_offset`` is the winner, ``dec_rotation[2i +: 2]`` and ``dec_swap[i]``
are ``best_hyp_i`` at the winner.

Sum widths
~~~~~~~~~~

A best score is never negative and at most 1,015,808 (see Correlation), which
is below 2^20. The top therefore adds bits [19:0] of each offset lane's
22-bit ``res_score`` field as an unsigned number, and each stage of the sum
is one bit wider than its inputs:

==================== ============= ====
value                largest       bits
==================== ============= ====
lane best score      1,015,808     20
row pair sum         2,031,616     21
sum of two rows      4,063,232     22
total of eight lanes 8,126,464     23
==================== ============= ====

Each largest value is below the next power of two, so no stage can
overflow. The compare tree and the running best compare the 23-bit totals
as unsigned numbers.

Bits 21 and 20 of every field are 0 whenever ``res_valid`` is high in
function, and the top leaves them unread. The lane keeps its 22-bit port,
because the field has the width of its signed correlator accumulators, which
also hold the negative correlations of the other hypotheses, and the lane is
signed off with that port. In shift and capture the two bits carry chain
data, which the top never uses.

Up to top run 17 the top added the whole 22-bit fields as signed numbers into
25-bit signed totals. In every stage the sign bit and the bit below it never
toggled, so those registers and adder cells served no function.

Decision latency
~~~~~~~~~~~~~~~~

The decision leaves at most 11 cycles after the last ``res_valid`` leaves the
lanes, without back-pressure. We plan 9:

===== ======================================================
cycle stage
===== ======================================================
1     lane result register to the spine capture register
2     row pair sums
3     spine transport and sums of rows 0-1 and 2-3
4     final sum
5     select input register
6, 7  compare tree over the offset lanes
8     running best and decision register
9     east-strip output register
===== ======================================================

Two cycles are left for spine repeater stages. Up to top run 33 the
compare tree took the sum registers' outputs directly, and the decision
left after 8 cycles.

Compare tree
~~~~~~~~~~~~

Each node of the tree holds a total, its offset lane and the 24 hypothesis
bits of the winner, and takes its right child only when that child is
strictly larger. A leaf node compares its two offset lanes in the cycle it
writes. An inner node decides one level early, in the cycle that its
children are written, and holds the choice in ``right_first``. The right
child will be strictly larger exactly when the total that the right child
takes is strictly larger than the one the left child takes, so four
compares of the grandchildren, picked by the children's own compares, give
the choice. The root's 49 data selects then start at a register. The
leaves read the select's input register, so the wires from the sum
registers, which stand along the spine, have a cycle of their own.

Up to top run 32 the root compared its children's totals and drove its
selects in the same cycle. That path missed setup at SS in every routed run
that did not end with a swap of the select's cells (-33.3 ps in run 31,
-49.2 ps in run 32), and its margin moved by up to 60 ps between the repair
on extracted wires and the routed result. With the early choice alone
(top run 33) the worst routed path moved to the leaves, from
``u_lane_sum.out_total`` to ``node_hyp[2]`` (-33.1 ps before the ECO
stage), where the sum registers and the leaf registers stood on different
gate copies up to 180 um apart. The input register followed. Neither
change alters the function. The top's internal harness checks after every
edge that each held choice equals the strict compare of the children's
totals.

Sum pipeline clock gate
~~~~~~~~~~~~~~~~~~~~~~~

``lane_sum`` and ``best_select`` run on their own clock, from the gate
``u_sum_gate`` behind the top's spine gate. The layout copies the gate into
every region that holds its registers. The gate's enable is the register
``sum_gate_enable``, which drives nothing but the ENA pins of the gate and
its copies:

``sum_gate_enable <= core_reset | searching | batch_valid | sum_busy | select_busy``

=============== ==========================================================
term            high when
=============== ==========================================================
``searching``   the sequencer is in SEARCH, or enters it at the end of
                this cycle (the cycle before ``seq_search_start`` is high)
``batch_valid`` a batch's results enter the sum pipeline
``sum_busy``    any of the four sum stages holds a batch
``select_busy`` a compare level holds a batch, or ``decision_valid`` is
                high
=============== ==========================================================

Up to top run 17 these terms were joined in the same cycle and drove ENA
directly. Top run 17's sign-off: -160.1 ps at SS on the sum gate's enable
(19 endpoints), from the core reset synchronizer through the OR and 300 ps
of repeated wire to the gate's south-west copy. With the register, that
wire is the whole path and has a full cycle. From top run 20 the layout also
copies the register beside each copy of the gate (Clock tree), so only the
register's input crosses the die.

The gate passes the edge that ends cycle ``t`` when ``sum_gate_enable`` is
high in cycle ``t``, that is, when its next value was high in cycle
``t - 1``. The pipeline needs that edge in every cycle in which
``batch_valid``, a stage or compare-level valid bit, or ``decision_valid`` is
high:

- ``batch_valid`` is high only in SEARCH, so in the cycle before it the
  sequencer was in SEARCH or entering it, and ``searching`` was high.
- A valid bit behind the gate changes only at an edge that the gate passes.
  If it is high in cycle ``t`` and the gate passed the edge that ended
  ``t - 1``, it was loaded there from ``batch_valid`` or from the valid bit of
  the stage before, so ``batch_valid``, ``sum_busy`` or ``select_busy`` was
  high in ``t - 1`` and the register is high in ``t``. If the gate did not
  pass that edge, the bit was already high in ``t - 1`` behind a closed gate,
  which the same argument rules out one cycle earlier, back to the reset.

Whenever the gate is closed, every valid bit behind it is therefore 0. The
core reset reaches the pipeline one cycle late, through the register, which
changes nothing for the same reason. At power-up the register and the valid
bits hold random values. The register is set at the third ``clk`` edge after
``rst_n`` falls (the first with ``core_reset`` high), and the fourth edge
clears every valid bit, well within the 16-cycle minimum length of
``rst_n``.

The gate is now open through the whole search (16,384 cycles at 4 offset
lanes), where it opened for 7 edges of each 128-cycle batch before. The
1,880 register bits behind it take every edge of the search. Their data do
not change between batches, because the lanes hold ``res_score`` and
``res_hyp`` from one ``res_valid`` to the next, so the added power is that of
their clock pins and of the gate copies' local trees. It has not been
measured yet.

The register is kept out of the scan swap and the chains. Its output
reaches only ENA pins, and ``test_mode`` overrides them through SE in shift
and capture, so its value never affects a test. The OR ahead of it is
therefore not observed by a capture, and a fault there shows only in
function.

Throughput
~~~~~~~~~~

With taps valid in every cycle and ``dec_ready`` high:

================================ ========== ====================
figure                            pure rate  goal with pipeline
================================ ========== ====================
accumulate (lane)                 8,192      8,200
search (lane, 4 offset lanes)     16,384     16,400
acquisition (top)                 24,576     24,640
================================ ========== ====================

At other ``OFFSET_LANES`` the goals keep the same pipeline allowance, so
search has ``65,536 / OFFSET_LANES + 16`` cycles and acquisition
``8,192 + 65,536 / OFFSET_LANES + 64``.

Accumulate counts from the first counted tap to ``seq_accum_done``, search
from ``seq_search_start`` at the lane port to the last ``res_valid``, and
acquisition from the first counted tap to ``dec_valid``.

Control ring
------------

The ring is a daisy chain of 8-bit stages on ``ring_clk`` (100 MHz),
asynchronous to ``clk``. It runs from ``ring_in_*`` through the top's node and
lanes 0 to 7 to ``ring_out_*``. Every node registers each byte and passes it on
one ``ring_clk`` cycle later. The packet format and the register maps are in
Willow-FAL interface, sections Ring packet, Lane registers and Top
registers.

Ring registers live in the ring domain. Each node joins them to its core
domain by a toggle handshake that runs all the time: the core side copies the
configuration and takes a snapshot of its status when the ring side's toggle
changes, and the ring side copies the snapshot when the core side answers.
The age of a status read, and the time that a configuration write takes to
reach the core, are given in Willow-FAL interface, section Lane registers.

The BIST command crosses as a request level rather than a toggle. The ring
side sets the request on a write of ``BIST_CMD``, the core takes it once and
returns an acknowledge in its status snapshot, and the ring side clears the
request when it sees the acknowledge. The core clears the acknowledge when it
sees the request low. A toggle would be returned to its reset value by a reset
of one side alone, and the other side would take that change for a new
command. With the request level, each side's reset clears only its own half
and never starts a BIST. A ``BIST_CMD`` write that arrives while the handshake
is still open is held on the ring side and sent when it closes. Further writes
in that time merge with it.

In ``shift`` and ``capture`` the ring registers are clocked by the level's
clock through a test clock mux.

Clocks, modes and resets
------------------------

Modes
~~~~~

=========== ============= =========== ============================ ==============
mode        ``test_mode`` ``scan_en`` lane clock                   top clock
=========== ============= =========== ============================ ==============
func        0             0           ``clk``                      ``clk``
shift       1             1           phase ``s mod 4`` for lane s phase 0
capture     1             0           two ``clk`` pulses           two ``clk``
                                                                   pulses
=========== ============= =========== ============================ ==============

Shift phases
~~~~~~~~~~~~

A 2-bit phase counter runs on the free-running ``clk`` and is shown on
``scan_phase``. Nine clock gates in the spine, one per lane and one for the
top's own registers, give the level clocks. In shift, lane ``s`` is clocked in
the cycle in which the counter is ``s mod 4`` and the top's registers in phase
0, so at most a quarter of the partitions shift on one edge. Phase ``k`` is
the generated clock ``shift_ph<k>``, period 3.556 ns, high for 444 ps, rising
``k`` x 889 ps after phase 0.

Clock control registers ``scan_en`` and ``scan_fill``. It takes both ports
only at the end of a phase round (after phase 3), and ``scan_fill`` only
while ``test_mode`` is high. A change of either register is a mode change.
All nine gates then stay closed for 8 core cycles, so that the registered
values have 8 cycles to reach every SE pin, LFSR and chain head. Shifting
restarts at phase 0, so every partition has shifted the same number of bits
and filled the same number from its LFSR. In capture it then gives exactly
two core-clock pulses to every level clock (launch and capture) and keeps
the gates closed until ``scan_en`` rises again.

Capture pulses follow only a fall of ``scan_en``. A change of ``scan_fill``
alone restarts the 8-cycle pause and gives no pulses of its own:

- Taken while the two capture pulses are still due, it delays them to the
  end of the new pause.
- Taken after they were given, it leaves the gates closed.
- Taken at the same round end as a change of ``scan_en``, it is part of that
  one mode change.

In function ``scan_fill`` is ignored. Its register is 0 after the core reset
and changes only in test mode, so the LFSRs hold and the chain heads take
``scan_in``. A test session that ends with the register high leaves it high
until the core reset that must follow every test session.

Up to top run 17 the ``scan_fill`` port drove the lanes, the top's LFSR and
the chain-head muxes directly. Flat timing on top run 17: -251.0 ps at SS in
shift, from the ``scan_fill`` port through 13 repeaters to a chain head in
``u_lane6``. The registered value has the 8-cycle pause to get there.

The phase counter, the ``scan_en`` and ``scan_fill`` registers, the gate
enable registers and the LFSRs run during shift, so they are kept out of the
scan chains. The sum gate's enable register is kept out as well (see Sum
pipeline clock gate).

Resets
~~~~~~

``rst_n`` (core) and ``ring_rst_n`` (ring) are active low and asynchronous at
the pins. Each level synchronizes each of them with two flops on its own clock
and resets its registers synchronously. In test mode the synchronized resets
are held inactive. The top drives the lanes' ``rst_n`` from its own
synchronized core reset. Each lane's ``ring_rst_n`` falls with the
``ring_rst_n`` port, because the top combines the port with its ring-domain
synchronizer, and rises when that synchronizer releases.

While the ring reset is on, the core side of each ring handshake is held in
reset by a guard, the ring reset synchronized to ``clk`` with two flops, and
copies nothing, because the ring registers may still hold a random power-up
state until their own reset takes effect. Each lane's guard asserts two core
cycles after the port falls, long before the lane's core reset can end, so no
core side copies a ring register before that register has been reset.

============== ================= ===========================================
reset          minimum length    what it does alone
============== ================= ===========================================
``rst_n``      16 ``clk`` cycles Stops any acquisition, BIST and search,
                                 drops ``dec_valid``, clears the tap counts
                                 and the decision. Taps and ``dec_ready`` are
                                 ignored while it is active. Ring registers
                                 keep their values and the ring keeps working.
                                 A ``BIST_CMD`` write whose acknowledge has not
                                 reached the ring side runs its BIST after the
                                 reset.
``ring_rst_n`` 8 ``ring_clk``    Returns every ring register to its reset
               cycles            value and drops ``ring_out_valid``. A packet
                                 in flight is lost. The core side keeps
                                 running. ``run`` reads 0 afterwards, so no
                                 new acquisition starts, and lanes take the
                                 cleared enable and stagger when next idle.
                                 A ``BIST_CMD`` write that the core has not
                                 yet seen may be lost.
============== ================= ===========================================

Both clocks must run during a reset. Outside a reset ``ring_clk`` may stop
between packets, and the core keeps the configuration that it holds. The
handshakes between the domains recover from a reset of either side, because
each side acts only on a difference between the two toggles.

Clock tree
~~~~~~~~~~

The top's clock is built as one structure from the ``clk`` port, which sits
on the west edge at the height of the channel between rows 1 and 2. The
lanes' registers sit the lane's own insertion (241.5 ps mean at SS behind its
``clk`` pin, lane run 18) after their pins, so the top's registers must sit
that much after the lane pins too. We put that difference below the point
where the lanes and the top part, and share everything above it.

- A trunk of three BUFx12f runs from the port along the channel to the spine
  centre.
- From the centre, one spine tree reaches the four lane rows: a root buffer
  at the centre, a repeater halfway to each half's node, the half's node
  midway between its two rows, and a buffer at each row. Rows 1 and 2 are
  reached out to their half's node and back, so every row node is three
  buffers and 230 um of wire from the root, and the four nodes arrive
  together by construction.
- At each row node, one buffer drives the row's two lane gates (which stand
  in the spine beside the lanes' ``clk`` pins) and one drives the row's top
  branch.
- The top gate is copied once for each region that holds its registers
  (three columns, the west strip, the spine and the east strip, by eight
  bands of 77 um; 18 copies in top run 19), and each copy stands at the
  middle of its registers. A top branch feeds the copies whose registers lie
  nearest that row, each through a buffer at its own height on the spine
  and one more where it stands across a lane. The sum gate's copies and the
  ring clock mux hang on their top copy's output, and a chain behind each
  top copy brings its own registers to its sum copy's.
- The stock tree builder builds only the local tree under each gate copy and
  the tree of the free registers (clock control and reset synchronizers),
  whose root is a buffer at the centre. The free registers drive every
  gate's enable and are brought to the mean of the top's registers.
- Chains of BUFx4 then balance the groups, each in front of a whole group:
  inside a copy between its own registers and its sum copy's, in front of
  each copy, in front of the free registers' root, and in front of each
  row's top buffer or lane gates for the difference between the lanes and the
  top.

Three groups are clocked ahead of the others on purpose:

- The tap capture flops, 95 ps at SS, since the taps' minimum input delay of
  0 counts from the register nearest the mean arrival. With 40 and 70 ps the
  tap inputs still missed hold at FF by 29.5 and 68.2 ps before repair (trials
  on top run 17's placement).
- The ``lane_sum`` capture registers, 70 ps at SS, on sum gate copies of
  their own. The lanes' results arrive early at FF, and in top run 19 these
  registers took 1,611 of the 4,088 hold buffers. Their setup from the lanes
  has over 600 ps. Their paths into the pair stage then need the hold
  instead, through the adders for the scores and directly for the
  hypotheses, so the lead is set between the two.
- The decision port's 43 registers, 40 ps at SS, on one top gate copy of
  their own. The two groups above pull the mean arrival down, so the other
  registers sit about 40 ps after it. The port rule holds a port register
  within 44.45 ps (5% of the period) of the mean, and the decision port read
  41.4 ps in top run 30 and 48.4 ps in top run 31.

Each sum gate copy takes its enable from its own copy of
``sum_gate_enable``, placed beside it and clocked with the copy's input.

Insertion delay at SS at the tree stage of top run 19 (placement
parasitics, so about 5% more than routed):

========================== ============ =====================================
point                      arrival (ps) notes
========================== ============ =====================================
spine centre               104          trunk of three buffers, 91 um
row nodes                  307 to 308   four nodes within 0.6 ps
lane gates, clock pin      341          one balancing buffer a row
lane ``clk`` pins          412 to 413   8 lanes within 1.7 ps
lane registers             654          pins plus 241.5 ps inside the lane
top gate copies, clock pin 472 to 588   after their balancing chains
sum gate copies, clock pin 565 to 654   behind their top copy
top registers, mean        665          3,900 registers
========================== ============ =====================================

With 5% OCV, a path pays 5% of the depth that its two clock paths do not
share, on each side.

============================================ =============== ========
path                                         parts at        OCV (ps)
============================================ =============== ========
inside one gate copy                         copy output     8
tap capture to retime, one row               row top buffer  33
taps into a lane, lane results to lane_sum   row node        35
``lane_sum`` stages within one half          half node       41
``lane_sum`` to ``best_select`` across rows  spine root      53
============================================ =============== ========

In top run 17 every top branch was padded near its leaves and the lane pins
ran from 438 to 482 ps, so paths between regions paid about 60 ps.

The balancing chains are made of cells and the spine of wire, and the two
scale differently from SS to FF. A register behind a long chain is therefore
relatively earlier at FF than one behind a long wire, which the hold repair
makes up.

The chains are set twice. The tree stage sets them on placement
parasitics, with the clock wires estimated as M5, the middle of the M4 to M7
that they route on. A stage after it routes the design globally and runs
the same steps again on the global routes, at SS; each step only adds
buffers, so it adds what the first estimate missed. Top run 20 set them
once, with the platform's clock wire estimate of 51 mohm/um (M4 to M7 have
12 to 20): the registers of top copies r10 and r11 stood 4 ps apart at the
tree stage, 133 ps apart at global route and 145 ps apart once routed, and
the best-offset select missed setup by 77.7 ps at sign-off.

Hold repair takes the HB delay cells first and ordinary buffers second,
for the paths where a delay cell would break setup (the tap inputs). A
delay cell gives more delay for its area than a buffer, and the hold
buffers are bounded at 8% of cell area. On top run 20's tree database the
two passes took 163.0 um2 where buffers alone took 203.4 um2, with the same
hold slack at both corners.

Test
----

Full mux-D scan, eight chains per lane and eight for the top, stitched by
placement in the layout. Chains stay inside one clock tree branch, with a
lockup latch where they cross between branches. Clock gates use ``ICGx1``
with the test enable on ``test_mode``. The LFSR fills every chain head in
shift, so the shift workload toggles every flop. Each SRAM has the March BIST
above, reached through the ring. There is no scan compression.

Floorplan
---------

Lane
~~~~

The lane is a 1:2 rectangle (width:height) at 52% utilization, routed on M1
to M5, with its ports on the east (spine) edge and its six SRAMs on the west
edge in two columns of three. The SRAMs are mirrored (MY) so that their pins,
all on one 33.6 um side on M4, face the spine, and each column has a cell
channel of at least 10 um in front of its pins. A column of six (201.6 um)
would not fit the edge, and turning the SRAMs by 90 degrees would run their M4
supply stripes parallel to the lane's M5 straps.

The three SRAMs of the inner column stand 6.21 um apart. With the column
abutted, about 415 nets from the outer column's channel had to round the two
ends of the inner column, and global routing overflowed (1,560). The two
passages give those wires two more ways through, and the placed lane routes
globally with no overflow (lane runs 3 to 7). The clock and reset pins sit
between the taps and the results on the east edge, so that the clock tree
starts at the middle of the lane's height.

Top
~~~

Two columns of four lanes on a north-south spine. Row ``r`` (0 at the north)
holds subcarrier ``2r`` in the west column (R0) and ``2r + 1`` in the east
column (MY, ports to the spine, SRAMs at the east edge). The spine, the
channels between rows, the west capture strip and the east output strip are
each at most 12 um wide. Taps and the ring enter on the west edge in
subcarrier order from north to south, and decisions leave on the east edge.
Top signals route up to M7, and M8 and M9 carry power, fed from bumps at a
50 um pitch on M9.

Die outline
~~~~~~~~~~~

Both outlines follow from the synthesized lane and the strip widths above.

- The synthesized lane has 3,455.4 um2 of cells (26,603 cells) and six SRAMs
  of 280.9 um2 each (1,685.4 um2). At 52% utilization the core needs
  9,887 um2. A 1:2 core of that area, rounded to the 0.054 um site and the
  0.270 um row, is 70.308 x 140.670 um (51.98%), and a 1.08 um margin on
  every side gives a lane of 72.468 x 142.830 um.
- Across the top, the west strip, the spine and the east strip are each the
  12 um allowance rounded down so that every lane origin stays on the
  0.432 um placement grid: 11.664 + 72.468 + 11.772 + 72.468 + 11.772 um,
  which is 180.144 um.
- Down the top, rows step by the lane height plus a channel, rounded down to
  the 2.16 um grid (153.36 um, so the channels are 10.53 um). Four rows, a
  2.16 um south strip and a north strip of at most 12 um give
  2.16 + 3 x 153.36 + 142.83 + 12 = 617.07 um, rounded down to 615.60 um.

The die is therefore 180.144 x 615.600 um (0.1109 mm2), against the 180 x
610 um estimate of the architecture.

Power
~~~~~

The static IR-drop limit is 3% per rail at 1.25 times the heavier of the
sustained acquisition and full-rate shift with LFSR fill, so 2.4% at the
workload's own power. We give the lane 0.4% and the top 2.0%. Each SRAM counts
1.6 mW in function and 0.2 mW in shift.

Timing budgets
~~~~~~~~~~~~~~

Setup is timed at SS 0.63 V 100 C and hold at SS and FF, with 27 ps of setup
and 8 ps of hold uncertainty, 5% OCV, and 10% on the SRAMs, which have only a
typical view (figures that rest on it are estimates).

- Taps arrive 578 ps into the cycle, which leaves 889 - 578 - 27 = 284 ps for
  the input buffer, the wire and setup, so the capture flops sit within a few
  microns of their pins.
- The decision port has 400 ps in and out, so ``dec_*`` registers sit in the
  east strip.
- Ring ports have 4 ns of the 10 ns ring period.
- At the lane boundary, every lane's mean register arrival stays within
  30 ps of the mean arrival at the top's own registers, at both corners.
- SLVT cells are at most 25% of the standard cells of each level, and hold
  buffers less than 8% of their area.
- Each SRAM has 144 inputs with 50 ps of hold. Buffering each with about five
  buffers would take about 4,300 cells and break the 8% hold-buffer cap, so
  the SRAM clock pins are tapped about 40 ps ahead of the lane's registers.
