Design review
=============

The plan was reviewed twice against the requirements, each time by readers
who had no part in it and worked concrete cases through it. The table keeps
each fault that they could show, the fix in the specification, and the bench
run or flow run that covers it. Bench runs are named by their plusargs
(``test=...``) in the lane bench (L) or the top bench (T).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - A parity label over all four dimensions is the same function under
       rotations 0 and 2 and under both swaps, so every hypothesis scores
       alike and a frame sent with rotation 1, swap 1 is reported as
       rotation 0, swap 0.
     - serious
     - The label is the parity of three hard bits, which gives eight
       different functions of the received symbol (specification, Label bit
       and score).
     - Model self-test (eight distinct functions, each hypothesis wins
       alone); L ``test=hypotheses``.
   * - 2
     - ``dec_offset`` had no reference that the ports show. A start one
       cycle later through the ring synchronizer moves the offset by 4.
     - serious
     - Each subcarrier's valid taps are counted from the end of reset,
       modulo 128, and lanes start on count 0 (``tap_first``). The offset is
       held while ``dec_valid`` waits.
     - T ``test=offset_reference`` (late start, different gaps per
       subcarrier, ``dec_ready`` held low, all give offset 137).
   * - 3
     - A column of six SRAMs (201.6 um) does not fit the 140 um far edge, and
       turning them by 90 degrees runs their M4 supply stripes parallel to the
       lane's M5 straps.
     - serious
     - Two columns of three, mirrored so that the pins face the spine, each
       with a cell channel of at least 10 um. Placement then showed that the
       inner column must have two 6.21 um passages between its SRAMs.
     - Lane floorplan and global route with no overflow; sign-off
       ``macros`` and ``grid`` of the lane; CI floorplan check.
   * - 4
     - Buffering the 864 SRAM inputs for 50 ps of hold takes about 4,300
       buffers, 9 to 11% of the lane's cell area against the 8% cap.
     - serious
     - The SRAM clock pins are tapped about 40 ps ahead of the lane's
       registers, and hold buffers have their own line in the size budget.
     - Hold-buffer area on the routed lane; sign-off hold at FF (clock tree
       stage, not run yet).
   * - 5
     - With VDD and VSS on one 50 um bump array each rail has half the bumps,
       which gives 2.1 to 2.6% of drop against a 1.8% share.
     - serious
     - Shares of 0.4% for the lane and 2.0% for the top, checkerboard bumps,
       wide M8-M9 straps and sources under each bump.
     - Sign-off ``ir`` of both levels and both workloads (routed stage, not
       run yet).
   * - 6
     - Swapping the phase counter and the LFSRs into the chains makes lanes
       shift unequal counts and leaves the shift workload idle.
     - serious
     - The phase counter, ``scan_en`` register, gate enables and LFSRs stay
       out of the chains, listed with their reason.
     - CI floorplan and scan check (exclusions); scan shift simulation on the
       final netlists (not run yet).
   * - 7
     - ``scan_en`` was held by case analysis in every mode and never timed, so
       a capture edge can come before the far SE pins settle.
     - serious
     - Clock control registers ``scan_en``, closes every gate for 8 cycles
       after a change, bounds the SE distribution by that time and gives
       exactly two capture pulses.
     - T ``test=shift_fill`` (pulse counts through the LFSRs); the bound in
       the top's constraints; netlist simulation of shift, capture and shift
       (not run yet).
   * - 8
     - ``OFFSET_LANES`` values that do not divide 512 leave offsets 510 and
       511 unsearched.
     - moderate
     - ``OFFSET_LANES`` is 2, 4 or 8.
     - L ``test=gaps`` (frames at offsets 511 and 0); model self-test at 2,
       4 and 8.
   * - 9
     - The throughput figures include pipeline latency, so the pure rates can
       never be printed, and nothing compared the rates.
     - moderate
     - The goals allow 8, 16 and 64 cycles of pipeline, and the benches fail
       when the rate differs.
     - L and T ``test=workload``.
   * - 10
     - The LFSR could not be seen in the RTL, so its function was unchecked
       before layout.
     - moderate
     - Its state is readable through the ring.
     - L ``test=ring`` (shift fill of N pulses, LFSR read through the ring);
       T ``test=shift_fill``.
   * - 11
     - With the fold's clock gated by ``tap_valid``, a reset during a tap gap
       leaves the frame counter stale, and the next acquisition ends early.
     - moderate
     - Every clock gate's enable includes the synchronized reset.
     - L ``test=core_reset`` (reset in a tap gap at frame 37, then a
       different frame checked against the model).

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 12
     - With one top count for all subcarriers, one extra tap gap before the
       start moves lane 1's frame by four symbols against lane 0's, so no
       common offset adds both peaks.
     - serious
     - One modulo-128 count per subcarrier; each lane starts on its own
       count 0 (``tap_first``).
     - T ``test=offset_reference`` (subcarriers with different gaps); L
       ``test=gaps``.
   * - 13
     - The synchronized reset can end in either of two cycles, so the tap
       counted first moves by one and ``dec_offset`` by four, unseen at the
       ports.
     - serious
     - ``dec_tap_zero`` shows each subcarrier's count 0 at a fixed latency.
     - Every T run checks each ``dec_tap_zero`` pulse against the count-0
       tap two edges earlier.
   * - 14
     - Scan ports had no phase reference, and a ``scan_en`` change after
       phase 1 left half the lanes one bit behind.
     - serious
     - ``scan_phase`` output; a ``scan_en`` change acts only at the end of a
       phase round and shifting restarts at phase 0.
     - T ``test=shift_fill``.
   * - 15
     - The top could not see a lane's enable or BIST, so a start to a busy
       lane hangs the acquisition, and a BIST during accumulation overwrites
       the histories.
     - serious
     - Lane output ``seq_ready``; the top starts only when all are high; a
       BIST waits for idle and honours a start in flight.
     - L ``test=bist`` (starts inside and after the hand-off window,
       requests during an acquisition), L ``test=gaps``; T
       ``test=backpressure`` (BIST requested during a search).

Review of the clock tree
------------------------

The top's clock tree was rebuilt as a structure (doc/plan.rst, Clock tree)
and the new subsection was reviewed by one reader who got only the
requirements and the plan. Figures in the fix column come from the tree
stage of top run 19 unless a run is named.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 16
     - The sum gate copies stand behind the top copies, so their registers
       come a gate delay (about 71 ps) and a local tree later. If the top
       copies' own registers are not brought to them, the lane results meet
       capture registers about 116 ps apart from the rest, and 800 bits
       need about 114 ps of hold each.
     - serious
     - The sum copies hang on their top copy's output, and a chain behind
       each top copy brings its own registers to its sum copy's (both
       groups are balanced before the copies are balanced against each
       other). The plan did not say so; it now does.
     - Per-group arrivals at the tree stage (runs/willow_top_layout.rst,
       run 19); hold at FF in sign-off.
   * - 17
     - The 70 ps tap lead moves the hold problem onto the capture-to-retime
       paths and the tap counters (776 bits): each needs about 111 ps plus
       the hold time, about two hold cells a bit, which with the lane
       result paths breaks the 8% hold-buffer cap.
     - serious
     - Open. Hold repair in top run 19 stopped at its cap (RSZ-0060) after
       3,429 buffers, as in run 17. Moving the retime registers into the
       early group, so that the skew falls on the wire to the lanes' tap
       pins, is the next change.
     - Hold-buffer share in the figures; signoff/pending.
   * - 18
     - The tap budget of 284 ps loses the 70 ps lead and the early derate
       on the capture flops' insertion, leaving about 184 ps.
     - minor
     - Accepted: the tap inputs' setup at SS keeps that margin; the
       figure is read in sign-off.
     - Sign-off slack, func and capture at SS.
   * - 19
     - The lanes-against-top rule holds at both corners, but the plan gives
       no FF arrivals, and the drift between cell-made chains and wire-made
       spine from SS to FF is left to hold repair without a bound.
     - moderate
     - Open. The figures script reads the lanes-against-top offset at FF
       from the routed top; the plan's table keeps SS only until a routed
       run of this tree gives FF figures.
     - Figures, lane boundary clocks at FF.
   * - 20
     - The ring clock mux and the ring registers behind it are not among
       the balanced groups, so in capture the ring-to-core paths are timed
       on one clock with an unbalanced skew.
     - moderate
     - Open. The mux hangs on its top copy's output; its registers are not
       balanced. The capture-mode ring crossings keep their one-cycle bound
       without hold (constraints, RING CROSSINGS).
     - Sign-off hold in capture at FF.
   * - 21
     - The OCV figure for paths across both halves uses a split at the
       spine root; from the trunk end it would be 56 ps. The plan named a
       half node that its list did not describe.
     - minor
     - The plan now describes the half nodes (one level below the centre)
       and says where each path parts.
     - doc/plan.rst, Clock tree.
   * - 22
     - The plan gives neither the number and places of the gate copies nor
       the free registers' arrival, which bounds every gate enable.
     - minor
     - The plan now gives 18 top copies (three columns by eight bands) and
       the free registers at the mean.
     - doc/plan.rst, Clock tree.
   * - 23
     - Rows 1 and 2 are 77 um from the centre, so 230 um of wire to every
       row means a detour that the plan does not state, nor a clock slew
       target or the copies' loads.
     - minor
     - Rows 1 and 2 are reached out to their half node and back, so that
       every row has the same wire; the plan says so. Clock slew is held to
       60 ps at TT by sign-off (clocks).
     - Sign-off clocks.

Review of the scan port windows
-------------------------------

The scan ports' shift windows were moved to count from each phase's mean
arrival at the top's registers (commit 5b7225b; Willow-FAL interface,
Tester timing), and the change was reviewed by one reader who got the
requirements, the architecture, the interface, the constraints and the
records, and ran nothing. Figures come from top run 42's database read
with the constraints of 5b7225b.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 24
     - Phases 1 to 3 clock only lanes, so their ports count from the
       phase's ideal edge in sign-off, while a controller on the balanced
       clock sees those edges about 566 ps later at SS and 334 ps at FF.
       Sign-off's check of the latest ``scan_in`` change and of
       ``scan_out`` hold on the 48 ports of lanes 1 to 3 and 5 to 7 is
       lenient by that insertion.
     - serious
     - Stated in the interface. Adding the insertion to those ports'
       delays would make sign-off read lane 7's ``scan_in`` about 146 ps
       short at SS (estimated: +420.5 ps now, less 566 ps) through the
       lane's timing view, which takes about 300 ps off
       at its ``scan_in`` pins, so the constraints were left as they are.
       Flat timing counts each phase from the lanes' mean arrival (within
       22 ps of the top's) and reads every phase: ``scan_in`` setup +133.0
       ps at SS, ``scan_out`` hold +143.2 ps at FF on phases 1 to 3.
     - Flat timing in shift at both corners, by port (runs/willow_top_layout.rst,
       Scan port windows against sign-off's port rule).
   * - 25
     - The interface, the integration notes and the sign-off configuration
       said that every window counts from the phase's mean arrival, and
       the interface defined ``E_k`` as the edge that ``scan_phase`` marks,
       which for phases 1 to 3 is not the edge their ports count from.
     - minor
     - The interface and the integration notes state the mix. The comment
       in the sign-off configuration keeps the short form, since that file
       is an input of the release run.
     - Reading.
   * - 26
     - The netlist scan bench drives the new ``scan_in`` bit at the edge
       that ends phase k + 3 (2,667 ps), outside the new window, which
       ends at 2,500 ps; a controller on the clock changes it at the edge
       that ends phase k + 2 at the latest.
     - minor
     - The bench keeps the unknown value over the whole window and past
       it, which is the stronger case in a simulation without delays; the
       netlist simulation notes now say so, and the interface gives the
       window in edges (k + 1 or k + 2). The bench is unchanged.
     - Netlist scan simulation, all 72 chains.
   * - 27
     - Phase 0's ``scan_out`` hold at FF falls from +392.0 to +64.9 ps, and
       the reference register moves with every clock tree, so the
       published window shifts with each run.
     - minor
     - Listed as a weakness in the README. The window is given from the
       mean arrival, not in absolute times from the port.
     - Sign-off's slack check in shift at FF.
   * - 28
     - The interface named top run 43 and figures (568 and 334 ps) that no
       record held, and the pending row was removed on a partial run.
     - minor
     - The figures are in the run record (the reference registers that
       ``at_mean_arrival`` picks at SS and FF); the whole sign-off run on
       run 42's database and the clean build of 5b7225b (top run 43) are
       recorded.
     - runs/willow_top_layout.rst.

Results of the first routed pass
--------------------------------

The runs that the first and second reviews asked for were made on the
routed lane (lane run 16) and the routed top (top run 13), with the RTL at
d652c4a.

.. list-table::
   :header-rows: 1
   :widths: 4 40 56

   * - #
     - run
     - result
   * - 4
     - Hold-buffer area on the routed lane, and sign-off hold at every
       corner.
     - The SRAM clock pins come 15 ps after to 1 ps before the register
       mean, not 40 ps ahead, because the SRAM branch behind its gate is
       227 ps deep. Hold repair still needed only 1,104 buffers (80.5 um2,
       2.1% of the lane's cell area), and the lane's sign-off hold slack is
       +4.1 ps. The top, whose tree is not yet sound, has 3,906 hold buffers
       (9.7%), over the cap.
   * - 5
     - Sign-off drop of both levels and both workloads.
     - The lane drops 0.58% (VDD) and 0.59% (VSS) in acquisition, over its
       0.4% share, and passes in shift (18.2 mW). The top's figures are in
       Top runs from clock tree to GDS.
   * - 6
     - Netlist simulation of every chain with the staggered phases, and the
       exclusions listed.
     - Every chain of the routed top and of the final lane netlist shifts,
       fills from its LFSR and unloads (Netlist simulation). The top's list
       of excluded registers leaves the ring reset synchronizer and the
       ring mirror's toggle synchronizers in the chains, which sign-off's
       crossings check fails. They are to be excluded like the core reset
       synchronizer.
   * - 7
     - Netlist simulation of shift, capture and shift again, with the
       ``scan_en`` bound in the constraints.
     - Passes on the routed top: the second shift unloads the captured
       values. Sign-off's slack holds the 8-cycle bound on the ``scan_en``
       distribution in every mode.

Results of the second routed pass
---------------------------------

Lane run 17 and top run 15 repeat the runs above after the changes that the
first pass called for, with the RTL still at d652c4a.

.. list-table::
   :header-rows: 1
   :widths: 4 40 56

   * - #
     - run
     - result
   * - 4
     - Hold-buffer area on the routed lane, and sign-off hold at every
       corner.
     - The lane holds at +2.2 ps with 1,138 hold buffers (2.1%). The SRAM
       pins still come 16 ps after the register mean. The top's tree is now
       714 ps deep instead of 1,081 ps, but its hold buffers rose to 5,076
       (12.0%), because the builder pads each branch near its leaves and
       the derates act on the whole of every path between two regions.
   * - 5
     - Sign-off drop of both levels and both workloads.
     - The lane drops 0.35% in acquisition (its share is 0.4%) once its
       clock buffers stand under the strap pairs, and passes in shift. The
       top's figures are in Top runs from clock tree to GDS, run 15.
   * - 6
     - Netlist simulation of every chain with the staggered phases, and the
       exclusions listed.
     - The synchronizers' first stages now stay out of the top's chains.
       The lane's final netlist passes the scan run and every SRAM's BIST
       again (Netlist simulation).
   * - 7
     - Netlist simulation of shift, capture and shift again, with the
       ``scan_en`` bound in the constraints.
     - Func and capture now hold the SE pins low, so the 8-cycle bound on
       the ``scan_en`` distribution is timed in shift alone. The top bench's
       shift run failed on the final netlist because the chains pass through
       the decision port's registers; its port monitors now pause through
       test mode, as the lane bench's do.

Results of the third routed pass
--------------------------------

Lane run 18 adds a scripted ECO stage to lane run 17, and top run 16 is
built on its views with slew margins in repair and buffered long clock
wires. The RTL is still at d652c4a.

.. list-table::
   :header-rows: 1
   :widths: 4 40 56

   * - #
     - run
     - result
   * - 4
     - Hold-buffer area on the routed lane, and sign-off hold at every
       corner.
     - The lane's whole sign-off run passes (hold +2.0 ps, 1,138 hold
       buffers, 2.1%). The top's hold buffers fell to 4,304 (10.5%), still
       over 8%, and the top misses hold by 35.4 ps on its tap inputs, whose
       window misses on both sides at a 726 ps tree.
   * - 5
     - Sign-off drop of both levels and both workloads.
     - The lane passes both workloads (0.35% in acquisition). At the top,
       sign-off feeds each lane at single points (a 'tool:' row), so the
       project's own check spreads the current along the lanes' straps. It
       reads 3.30% and 3.79% in acquisition, over the 2.0% share, and
       1.03% and 1.17% in shift. A grid study found the M8-M9 mesh to be
       the main cost (runs/willow_top_ir.rst).
   * - 6
     - Netlist simulation of every chain with the staggered phases, and the
       exclusions listed.
     - Both final netlists pass the scan runs again, and the lane's passes
       every SRAM's BIST (Netlist simulation).
   * - 7
     - Netlist simulation of shift, capture and shift again, with the
       ``scan_en`` bound in the constraints.
     - Unchanged from the second pass; the top's gate simulation in sign-off
       passes all 24 runs, the shift run included.

Results of the fourth routed pass
---------------------------------

Top run 17 was built with lane run 18 from an empty build folder. It has
the 6.25 um M8-M9 mesh, the tap copies and the free registers moved in the
tree, and a 100 um wire limit in repair after the tree. The RTL is still at
d652c4a.

.. list-table::
   :header-rows: 1
   :widths: 4 40 56

   * - #
     - run
     - result
   * - 4
     - Hold-buffer area on the routed lane, and sign-off hold at every
       corner.
     - The lane passes again (1,138 hold buffers, 2.1%). The top's tap
       inputs now pass hold and setup; hold misses by 17.7 ps at FF on 85
       capture-to-retime paths, and the top's hold buffers are 4,542 cells,
       10.65% of its cell area, still over 8%.
   * - 5
     - Sign-off drop of both levels and both workloads.
     - The lane passes both workloads. At the top the own check reads
       1.51% (VDD) and 1.79% (VSS) in acquisition and passes its 2.0%
       share, and 2.33% and 2.67% at 1.25 times with the lane added, within
       3%. Sign-off's point feeds read 6.08% and 6.37% (a 'tool:' row), and
       its shift run now passes at 1.90% and 1.99%.
   * - 6
     - Netlist simulation of every chain with the staggered phases, and the
       exclusions listed.
     - Both final netlists pass the scan runs again (5,799 core cycles at
       the top), and the lane's passes every SRAM's BIST.
   * - 7
     - Netlist simulation of shift, capture and shift again, with the
       ``scan_en`` bound in the constraints.
     - The top's gate simulation in sign-off passes all 24 runs, the shift
       run included. Flat shift and capture timing now carries the tree
       above the lanes' gates (the flat script holds the gates' SE pins at
       0), and its hold figures equal the top's own.

Top mutant survivors
--------------------

Sign-off's mutant run of the top draws its mutants from the whole RTL, the
lanes included, and runs the top bench on a flattened netlist of the top, in
which the lanes' ports have no names. Four mutants survived its earlier
runs:

- 19 and 92 break a rule of the lane ports that the top never passes on to
  its own ports. The internal checks of the top (``python3
  tb/internal/run.py``) run the whole top bench on the RTL and read the lane
  ports, and they fail on both. They cannot run inside sign-off's mutant
  run, so both stay survivors there.
- 108 adds one BIST read of row 0 on the edge that writes that row. The SRAM
  model returned the old word there, which is the word that the BIST
  expects. The kit gives no word for such a read, so the model now returns
  the stored word inverted, and the top bench's ``BIST_FAIL`` checks see the
  mutant in sign-off's own run.
- 29 cannot change any output of the lane or the top. Sign-off's proof of
  this does not finish on the flattened top, so it stays a survivor there.

We ran ``signoff run signoff/willow_top.toml --only mutants`` on commit
754b4d3, which holds the RTL of the sum width, sum gate and ``scan_fill``
changes (16b24c6) and the top bench that drives the registered
``scan_fill``. It catches 28 of 30 mutants over all modules and 18 of 20 in
control logic, as on the RTL before those changes, with the same survivors
19, 29, 92 and 108. A second run on commit aebe459, after the package lost
its unused ``SUM_W``, gives the same result.

We ran it again on commit 9a586aa, with the SRAM model that inverts a read
that meets a write and the RTL unchanged. It catches 28 of 30 mutants over
all modules and 19 of 20 in control logic. Mutant 108 is caught by the second
T ``test=bist`` run, and 19, 29 and 92 still survive, as the table explains.
The same run on commits ccd3981 and 5a5b8b2, which change the best-offset
select, and inside top run 37's sign-off run catches 28 of 30 and 19 of 20
with the same survivors 19, 29 and 92. Two of run 37's mutants fall in the
select (17 and 91, on its node registers), and both are caught.
A copy of the model that counts reads meeting a write found none in the 23
runs of the two benches on the RTL as written. The benches' runs on the
synthesized and final netlists have not been repeated with this model.

.. list-table::
   :header-rows: 1
   :widths: 6 26 34 34

   * - mutant
     - change
     - what the top's ports show
     - covered by
   * - 19
     - ENA of ``u_lane4.u_correlator.u_result_gate`` stuck at 1. Lane 4's
       result registers then load in every cycle, and ``res_score`` and
       ``res_hyp`` pass through the compare levels' values between
       ``res_valid`` pulses, where Willow-FAL interface (Lane ports) has
       them hold.
     - Nothing. The sum's capture stage keeps a lane's results only in the
       cycle of ``batch_valid``, when they are right, so no total and no
       decision changes.
     - Internal checks, lane results: T ``test=workload`` and
       ``test=backpressure`` fail with the mutant forced. The lane bench's
       hold check fails on the same change in the lane (L ``test=workload``).
   * - 29
     - ``bist == BIST_RUNNING`` stuck at 1 in the condition that returns
       ``u_lane4.u_seq`` to a pending BIST when a request waits at the end of
       a BIST. The sequencer would then take ``bist_finished`` with a request
       waiting as a new pending BIST in any BIST state.
     - Nothing, and no lane port either. The BIST starts only at the edge of
       ``bist_start``, which moves the sequencer from pending to running,
       and it stops at the edge of ``bist_finished``, which moves the
       sequencer out of running. The core reset clears both at one edge. The
       BIST is therefore active exactly while the sequencer is running, and
       ``bist_finished`` is never high in another state, so the removed term
       is true whenever the rest of the condition is.
     - No test can see it. CI step ``bist-handshake`` proves by induction,
       on the sequencer and the BIST with every other input free, that the
       BIST is active exactly while the sequencer is running. It fails when
       ``finished`` is not gated by ``active``. A miter of the same pair
       against a copy with the mutant, run once on the RTL of commit
       9a586aa, proved every output equal at induction length 3.
   * - 92
     - ``u_lane5.u_correlator.pair_last`` stuck at 1. Every row then ends a
       batch, so lane 5's ``res_valid`` stays high through the search
       instead of one pulse per batch in the cycle of the other lanes. Its
       results at the true batch ends are unchanged.
     - Nothing. The top takes lane 0's ``res_valid`` for all lanes, because
       every lane presents each batch in the same cycle.
     - Internal checks, lane results: T ``test=workload`` fails with the
       mutant forced (lanes disagree on ``res_valid``). The lane bench fails
       on the same change in the lane (L ``test=workload``, first
       ``res_valid`` 8 edges after ``seq_search_start``).
   * - 108
     - ``element <= 3'd5`` stuck at 1 in ``first_read`` of
       ``u_lane3.u_mbist``. The BIST then also reads as the first operation
       of the mask element. Every other cycle of that element already reads
       for its second operation, so the only new access is a read of row 0
       on the edge at which the masked write takes row 0. The BIST compares
       that read with zeros.
     - Nothing with the old SRAM model, which returned the old word on that
       edge. Row 0 holds zeros from the fifth element, so the read matched.
       With the model that returns the stored word inverted, lane 3 reads
       0x3F in ``BIST_FAIL``.
     - T ``test=bist`` (both runs) and ``test=backpressure`` fail with the
       mutant made by hand in every lane, and pass on the RTL as written.
       L ``test=bist``, both ``test=bist_fault`` runs and the BISTs of
       ``test=gaps``, ``test=core_reset`` and ``test=ring_reset`` fail on
       the same change.

Results of the fifth routed pass
--------------------------------

Top run 20 carries the RTL changes after freeze (registered sum gate
enable, 23-bit unsigned totals, registered ``scan_fill``), the clock tree
built as a structure, and a scripted ECO stage on the routed database. It
was built on lane run 18.

.. list-table::
   :header-rows: 1
   :widths: 4 40 56

   * - #
     - run
     - result
   * - 4
     - Hold-buffer area on the routed top, and sign-off hold at every
       corner.
     - Hold misses by 5.2 ps at FF on 102 tap inputs and passes elsewhere;
       the top's hold buffers are 4,040 cells, 10.47% of its cell area,
       still over 8% (findings 17 and 19).
   * - 16
     - Per-group arrivals at the tree stage.
     - Balanced inside each copy from run 20 on; the lane pins come within
       11.7 ps at SS and 9.2 ps at FF once routed, but the lanes sit 44.9 ps
       before the top's mean at SS, since the routed spine came out faster
       than the cell-made chains.
   * - 20
     - Sign-off hold in capture at FF.
     - Capture hold at FF misses by the same 5.2 ps on the tap inputs; no
       ring path misses.

Results of the sixth routed pass
--------------------------------

Top run 25 chooses the register that the port budgets count from on
estimated or extracted wires in every stage, buffers long low-layer nets in
its ECO stage, and swaps cells between RVT and LVT on the routed database
(runs/willow_top_layout.rst, Top run 25). It was built on lane run 18.
Top run 26 is the same flow, without the swap stage, from a clean clone.

.. list-table::
   :header-rows: 1
   :widths: 4 40 56

   * - #
     - run
     - result
   * - 4
     - Hold-buffer area on the routed top, and sign-off hold at every
       corner.
     - Hold passes at every corner in run 25 (+0.7 ps at FF); run 26 misses
       by 2.9 ps at FF on one tap retime path. Hold cells are 3,248, 9.86%
       of the top's cell area, still over 8%: 2,039 of them sit on the tap
       inputs, which need 40 to 45 ps of path at FF for hold and allow about
       130 ps at SS for setup, so that delay cells (40 ps at FF, 102 ps at
       SS) overrun setup and ordinary buffers take their place. The tap
       capture copies stand across the lanes from the spine and cannot lead
       further; a tap branch from the trunk near the ``clk`` port is the
       next change.
   * - 16
     - Per-group arrivals at the tree stage.
     - Unchanged in structure. Runs 25 and 26 part at the clock balance
       stage, from logically identical databases.
   * - 20
     - Sign-off hold in capture at FF.
     - Passes in run 25; run 26 misses by the same 2.9 ps as in function.

The tap inputs pass setup and hold in both runs once the stages choose the
reference register on wires (run 22 missed by 63.5 ps). The best-offset
select stays the one setup miss: -14.7 ps on 3 endpoints in run 25 and
-52.8 ps on 89 in run 26, where the launching registers behind the sum gate
are clocked about 85 to 117 ps after the capturing ones and the paths end in
long wires to registers placed away from their logic.

Results of the seventh routed pass
----------------------------------

Top run 29 gives the best-offset select's registers near their median
height one sum gate copy of their own, keeps the clock tree builder's dummy
loads off the gate outputs, gives back tap hold cells in its ECO stage that
the routed extraction does not need, and slows near hold paths in its swap
stage one cell at a time (runs/willow_top_layout.rst, Top run 29). It was
built on lane run 18 from run 25's detail-placed database.

.. list-table::
   :header-rows: 1
   :widths: 4 40 56

   * - #
     - run
     - result
   * - 4
     - Hold-buffer area on the routed top, and sign-off hold at every
       corner.
     - Hold cells are 2,275, 7.65% of the top's cell area, under 8% for
       the first time; the tree repair took 904 hold cells where run 28,
       with ten dummy loads on one gate output, took 2,223, and the ECO
       stage gave back 571 on the tap inputs. Sign-off hold passes at SS
       and TT and misses by 0.6 ps at FF on one tap input, whose path holds
       no LVT cell for the swap stage to slow.
   * - 16
     - Per-group arrivals at the tree stage.
     - The select's copy shares its registers' clock down to its own
       leaves (93 ps of reconvergence credit on the select's worst path);
       the lanes sit within -13.3 ps of the top's mean at SS.
   * - 20
     - Sign-off hold in capture at FF.
     - Misses by 0.2 ps on the same tap input.

Setup passes at every corner, the select only after the swap stage: the
ECO stage's repair read +31 ps or more on the select's worst endpoints and
the routed extraction -17.9 ps, a gap whose cause was not found.

Results of the eighth routed pass
---------------------------------

Top run 30 is run 29's swap-stage database with a hold stage after it,
which reads hold at FF with FF alone loaded, one mode a session, as
sign-off does, and swaps LVT cells and endpoint flops on paths under 2 ps
for their RVT versions (14 flops; runs/willow_top_layout.rst, Top run 30).
Top run 31 is ``make -j2 signoff`` from a clean clone of the same commit's
flow (0dc3a82), on a new build of every stage.

.. list-table::
   :header-rows: 1
   :widths: 4 40 56

   * - #
     - run
     - result
   * - 4
     - Hold-buffer area on the routed top, and sign-off hold at every
       corner.
     - Run 30: hold passes at every corner in every mode (+2.0 ps at FF in
       func, +2.4 ps in capture, +3.4 ps in shift); hold cells 7.65%, as in
       run 29. Run 31: hold passes (+4.4 ps at FF).
   * - 20
     - Sign-off hold in capture at FF.
     - Passes in run 30 (+2.4 ps) and run 31.

Setup passes at every corner on run 30 and misses by 33.3 ps at SS on 5
select endpoints in run 31, which also put the decision port's registers
4 ps outside their window. The two runs part at the tree repair stage,
whose ``optimize_mirroring`` orients a few abutting tap capture cells
differently from run to run; commit 7487565 takes it out of the top's
stages. The select's gap between the ECO stage's repair and the routed
wires (48 to 63 ps) also stays when only the changed nets are routed again
(trial 32a), so its cause lies in the repair's reading of the changed
paths and in the select's placement, not in the full reroute; the
select has no margin until that is mended. The sdc row, the two 'tool:'
rows and the flat timing misses stand as listed in the README.

Results of the ninth routed pass
--------------------------------

The best-offset select was the last setup miss of every routed top since
run 21, and passed in run 30 only after the swap stage. Two RTL changes
after freeze give it its own margin (doc/plan.rst, Compare tree): the root
chooses one level early (commit ccd3981, top run 33), and the select
registers its inputs (commit 5a5b8b2, top run 36), which takes the
decision latency from 8 to 9 of 11 cycles. Both keep the function: the
top bench passes its 16 runs, and the internal harness checks the early
choice after every edge and fails on a mutated case arm. The decision port
has a top gate copy of its own, 25 ps ahead, so that its registers stand
nearer the mean arrival. Top run 37 is run 36 with the swap stage's new
slew step.

.. list-table::
   :header-rows: 1
   :widths: 4 40 56

   * - #
     - run
     - result
   * - 4
     - Hold-buffer area on the routed top, and sign-off hold at every
       corner.
     - Run 37: hold passes at every corner in every mode (+4.0 ps at FF,
       +16.7 ps at SS); hold cells 8.33% of the cell area (2,522 cells), over the 8% limit.
   * - 20
     - Sign-off hold in capture at FF.
     - Passes in run 37 (+4.0 ps).

Run 37's whole sign-off run ends in SIGNOFF OPEN: setup passes with +12.5
ps at SS (the select's leaves), the decision port stands 20.7 ps from the
mean (44.45 ps allowed), and slew reads 0.319 ns against 0.32 ns. The sdc
row and the two 'tool:' rows stay. Flat hold still misses at FF on three
tap inputs (-3.0 ps in func, -1.3 ps in capture), where flat timing counts
the budgets from the mean over every register, the lanes' included. No
clean `make signoff` has run on this flow yet.

Results of the tenth routed pass
--------------------------------

Run 37 left two of the project's own figures failing: the top's hold
cells at 8.33% of the cell area and flat hold at FF on three tap inputs.
Both come from hold repair before routing, on estimated wires and from a
reference register picked with both corners loaded. The ECO stage now
works on the routed wires (commits 2089b46, d41d329, 42ce47a and
2d66dcb): it gives back any hold cell whose path keeps 10 ps of hold
slack at both corners without it, puts the smallest delay cell that keeps
that slack in place of each HB4xp67 that must stay, leaves the cells on
the input ports' paths alone, and repairs the tap inputs and ``dec_ready``
from the register that sign-off picks at FF, with 8.5 ps kept at FF alone,
which flat timing reads about 8 ps lower. Top run 42 is run 36's routed
database through that ECO stage. Top run 39, ``make -j2 signoff`` from a
clean clone of run 37's commit, repeated run 37 file for file.

.. list-table::
   :header-rows: 1
   :widths: 4 40 56

   * - #
     - run
     - result
   * - 4
     - Hold-buffer area on the routed top, and sign-off hold at every
       corner.
     - Run 42: hold cells 7.54% of the cell area (2,535 cells, 210.1 um2;
       run 37: 8.33%), under the 8% limit; hold passes at every corner in
       every mode (+4.4 ps at FF, +16.8 ps at SS).
   * - 20
     - Sign-off hold in capture at FF.
     - Passes in run 42 (+4.4 ps).

Run 42's whole sign-off run ends in SIGNOFF OPEN on the sdc row and the two
'tool:' rows, as run 37's did: setup +15.0 ps at SS, the decision port
19.2 ps from the mean, slew 0.318 ns. Flat timing passes in every mode
at both corners (hold +0.7 ps at FF on ``tap_data[504]``). Run 41, with
the input ports' cells given back and resized like the others, had missed
by 3.6 ps on ``dec_ready``. No clean ``make signoff`` has run on run 42's
flow.

Results of the eleventh routed pass
-----------------------------------

Top runs 37 to 42 stayed open on sign-off's sdc row: the scan ports'
shift windows counted from the ``clk`` edge at the port, where sign-off
counts every port budget from the mean clock arrival, and its lock check
refuses pin timing outside the locked limits. Commit 5b7225b counts the
windows from each phase's mean arrival at the top's registers, moves
``scan_in``'s latest change to 2,500 ps, which flat timing needed, and
gives ``scan_phase`` the decision port's budget (Willow-FAL interface,
Tester timing; findings 24 to 28 above). Top run 43, ``make -j2
signoff`` from a clean clone of that commit, rebuilt run 42's layout file
for file: the constraints change only the scan ports' budgets in shift,
which no stage of the flow repairs.

Run 43's top sign-off passes sdc and fails only its record check, on a
recorded figure (the count of multicycles) that the new constraints no
longer give; commit 059303a takes it out of runs/signoff.csv, and the
whole run at that commit on run 43's build ends in SIGNOFF OPEN with only
the two 'tool:' rows open (drop with point feeds, wells), whose own
checks pass. Release 1.0 waits for one clean ``make signoff`` at a commit
with that record file.

Faults after the eleventh routed pass
-------------------------------------

Three faults were found at the top's ports and in the constraints after
top run 43. Commit d738c2e mends them, and both levels were rebuilt on it
(commit 0f56398 adds the lane's SRAM trunk buffer that the new placement
needed; runs/willow_lane_layout.rst, Runs 19 and 20).

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 29
     - A ring write of 0 to a lane's CTRL reaches the lane's core within
       two edges of the take of a waiting decision. The top decides the
       start on the lane's old ``seq_ready`` and the start reaches the lane
       after the disable, so the lane ignores it, seven lanes arm, and the
       top waits in accumulate until a core reset. This is finding 15's
       case across the top's round trip, for every cause of a fall of
       ``seq_ready``.
     - serious
     - An idle lane takes a start while ``seq_ready`` is high or was high
       at one of the four edges before, whatever lowered it, and runs that
       acquisition enabled (Willow-FAL specification, Lane sequencer).
     - L ``test=start_window`` (disable, BIST request, both and ring reset,
       starts 0 to 5 edges after the fall); T ``test=resets +seed=7
       +disable_take`` (takes across each lane's fall).
   * - 30
     - Both resets at their minimum from power-up: each lane's core-side
       ring guard came from the top's ring-domain synchronizer, up to two
       ring cycles after the lane's core left reset, so the core could
       copy a power-up ``config_hold`` and start a BIST that nobody wrote.
     - minor
     - Each lane's ``ring_rst_n`` falls with the ``ring_rst_n`` port, so
       its guard asserts two core cycles after the fall (Willow-FAL
       specification, Resets).
     - The four-state reset check's top case with both resets at their
       minimum (every lane's guard set when its core reset ends, every
       lane's STATUS, a decision with known outputs).
   * - 31
     - ``scan_en`` was held by case analysis in shift and capture, so no
       check started at the port, though the clock control takes it at
       every phase-round end on the running ``clk``.
     - eased
     - The one-cycle bound of unbudgeted ports in shift and capture, as
       for ``scan_fill``; case analysis in func only. The SE pins stay
       held in capture.
     - ``make port-timing`` (in CI): every input starts a constrained
       path in each mode or is listed with its reason; sign-off slack at
       both corners.

Each test above fails on the design before d738c2e and passes on it. Lane
run 23, the lane on the mended RTL, is signed off (SIGNOFF PASS, 28
checks; runs/willow_lane_layout.rst, Run 23). Top run 45, the top on that
lane, ends its sign-off in SIGNOFF OPEN on the two 'tool:' rows alone, so
the mended constraints (fault 31) are met at both corners, and gate
simulation runs the top bench's ``+disable_take`` run on both netlists
(fault 29). The top's own drop check, its hold cell share and flat setup
at SS miss on that layout (below).

Misses of the top on the mended RTL
-----------------------------------

Found in top run 45's figures and own drop check, and in top run 46's
sign-off run (runs/willow_top_layout.rst, Top runs 45 to 47).

.. list-table::
   :header-rows: 1
   :widths: 6 40 14 40

   * - #
     - finding
     - severity
     - state
   * - 32
     - Flat setup at SS in func was -17.5 ps from the top's core reset
       synchronizer into each lane's own core reset synchronizer's first
       stage (``u_lane7``; -16.4 ps into ``u_lane6``), where the top alone
       read +3.9 ps. A timing model gives each arc as one figure at the
       input transition with which it was written; the lane's views were
       written with none, and the top's long reset wire reached
       ``u_lane7/rst_n`` with a 79 ps transition at SS, which took the
       lane's input buffer from 15.69 to 37.35 ps.
     - minor
     - mended in 6277b65: the lane's views time ``rst_n`` at 60 ps and give
       the pin that ``max_transition``, which the top's repair and
       sign-off keep. Flat setup passes in every mode at both corners in
       top runs 46 and 47; sign-off reads the lanes' ``rst_n`` pins at
       42.9 ps at worst against the limit.
   * - 33
     - The top's own drop check read 2.13% on VSS in acquisition against
       the 2.0% share (3.10% against 3% with the levels added at 1.25
       times). The M8-M9 mesh stood at a fixed offset, so the narrower die
       left each VSS pad over two VSS straps; the committed feed points
       were still those of top run 43's die, and no target compared them
       with the grid.
     - serious
     - mended in 6277b65 and 6faae86: the mesh is aligned to the bump
       array (three straps of its net under each pad), the rows are
       centred on the lanes, each pad feeds its straps every 2 um, and
       ``make signoff`` compares the feed points with the grid. The own check reads 1.81% (VDD) and 1.59% (VSS) in
       top runs 46 and 47, and 2.70% and 2.43% with the levels added at
       1.25 times; sign-off's shift drop run passes at 1.78% and 1.84%.
   * - 34
     - The top's hold cells were 8.64% of its cell area (3,008 cells)
       against 8%. Top run 45 gave back tap hold cells only while 5 ps
       stayed above the 5 ps repair margin, and sign-off then read the
       taps' hold at FF at 14.2 ps and more (median 19.2 ps).
     - minor
     - mended in 9c8040a: 6.84% in top run 48 (2,770 cells, 189.1 of
       2,763.8 um2). The taps' hold cells were BUFx2 buffers (1,870 of
       them, 136.3 um2, in top run 47), since the repair's second pass
       takes buffers where a delay cell would break setup. The ECO stage
       now makes them HB1xp67, which the kit's tables give as 20% smaller
       and faster at both corners, before it gives cells back and repairs
       hold. Top runs 46 and 47 had read 8.07% (2,944 cells, 226.1 um2)
       with the give-back of 6277b65 alone.
   * - 35
     - Top run 46's hold stage left two paths from tap capture to retime
       under 0 ps at FF (``u_tap_capture.lane_tap_data[207]`` at -4.02 ps,
       ``[408]`` at -0.39 ps), every cell after the launch flop RVT
       already: the ECO stage routes every net again after its repair, and
       the hold stage swaps cells alone and leaves a path's launch flop as
       it is. Sign-off failed its slack check on them.
     - serious
     - mended in top run 47 by the routed fix stage of 5743532: the two
       LVT launch flops become RVT, with no net routed again; sign-off
       reads +3.1 ps at FF on ``lane_tap_data[207]``.
   * - 36
     - Top run 46's sign-off read ``u_lane7/ring_out_data[7]`` to its port
       at -0.95 ps at SS in shift and capture. That bound is timed in the
       test modes alone, and the flow's sessions for those modes read the
       lane's shift and capture views, whose clk-to-``ring_out_data`` arcs
       put the same ports 110 to 140 ps late, so no stage repairs them.
     - minor
     - mended in top run 47 by the same stage, which reads every mode with
       the lane's func view as sign-off does: the path's five RVT cells
       become LVT; sign-off's worst output setup in shift is then +29.5 ps
       (``ring_out_data[3]``).
