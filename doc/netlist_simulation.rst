Netlist simulation
==================

The lane and the top are scanned in the layout, so the chains exist only in
the final netlists. We simulate those netlists to show that every chain
shifts with the staggered phases, that the LFSR fills every chain, that a
capture between two shifts unloads the captured values, and that the BIST of
every SRAM passes on the lane netlist. The script is
``scripts/netlist_sim.py``, with the harnesses and cell models in
``tb/scan/``. The make targets are ``netsim-lane`` and ``netsim-top``.

How a run works
---------------

Each run reads the netlist before it simulates anything.

- Chains are traced from each head buffer (``g_chain[c].u_scan_head.u_cell``)
  through buffers, inverters and lockup latches to the next SI pin, until
  ``scan_out[c]`` is reached. A chain that breaks, branches, ends on another
  port or meets a flop twice fails the run, and so does a scan flop that is in
  no chain.
- Every SE pin must hang on one source (the lane's ``scan_en`` port, or at the
  top the registered ``scan_en`` that also drives the lanes' pins).
- The lane's chain lengths and tails must agree with the stitching report
  ``build/willow_lane/reports/scan_chains.txt``.
- The registers that are left out of the chains are listed and compared with
  the flow's own lists (below).
- At the top, lane i's ``scan_in`` and ``scan_out`` pins must reach the top's
  ports ``8*(i+1) + c`` through buffers only, its ``clk`` pin must come from
  its own spine gate, and every lane's ``scan_fill`` pin from one register of
  the clock control.

The script then writes the chain order, the inversion between each pair of
neighbours and a probe of every chain flop's D and QN pins into the run
folder, and compiles the netlist with the harness. The harness keeps a model
of every chain flop. Each modelled shift takes the head bit from ``scan_in``
or, with ``scan_fill`` high, from its own model of the LFSR (Willow-FAL
specification, section Scan LFSR), and a capture takes the D pins as they are
just before the edge. Every ``scan_out`` bit is compared with the model's tail
in every cycle, not only after a shift, so a chain that moves on a wrong edge
fails as well. All QN pins are compared with the model after the load, the
fill, the capture and the unload.

Lane
~~~~

The lane runs on its own ``clk`` at the shift period (3.556 ns) with
``test_mode`` high.

1. A function-mode reset seeds the LFSR with ``16'hACE1``.
2. Random bits are loaded through ``scan_in`` for the longest chain plus 8
   pulses.
3. ``scan_fill`` is raised for as many pulses, so the LFSR sequence must come
   out of every tail, delayed by the chain's length and inverted once per
   flop.
4. ``scan_en`` is low for one pulse (capture), then the chains are unloaded.

Top
~~~

The top is simulated flat, with its netlist, eight instances of the lane
netlist and the SRAM model. ``clk`` runs at 889 ps all the time, and the
harness models the clock control as Willow-FAL interface, section Scan, states
it. A change of ``scan_en`` or ``scan_fill`` is taken at the edge that ends
phase 3, no level is clocked for the next 8 edges, and then the top and lanes
0 and 4 shift at the edge that ends phase 0, lanes 1 and 5 one cycle later,
and so on. In capture every level gets two pulses. In every cycle the harness
checks:

- ``scan_phase`` against the model;
- the pulse count of each level clock (the top's spine gate output and each
  lane's ``clk`` pin) against the model;
- each lane's ``scan_en`` and ``scan_fill`` pins against the registered
  values of the model, so they change only when the clock control takes a
  change;
- all 72 ``scan_out`` bits against the model.

The tester's side follows the window of Willow-FAL interface, section Tester
timing. For a chain of phase k, ``scan_in`` is unknown from the edge that ends
phase k + 1 (the earliest change) and carries the next bit from the edge that
ends phase k + 3 (the latest change), and ``scan_out`` is compared with the
model at the edge that ends phase k + 2 (the earliest sample). Without
delays the edges stand for the window's times. The bench keeps
``scan_in`` unknown until the edge that ends phase k + 3, 2,667 ps after
``E_k`` and later than the window's latest change (2,500 ps; for a
controller on the clock, the edge that ends phase k + 2), so an unknown
value anywhere in the window is never taken, and the bit driven after it
is taken at the next edge of the phase. The 2,500 ps bound is a timing
bound, for sign-off and flat timing. A level that
took ``scan_in`` on another phase would take an unknown value or another bit
and fail. The sequence is a load through ``scan_in``, an LFSR fill
(``scan_fill`` raised and dropped, each taken at a round end with its pause),
then ``scan_en`` low (taken at the next round end, 8 closed cycles, two
capture pulses, gates closed) and ``scan_en`` high again with a full unload.
The SRAM contents and read registers are filled with random words first, so
the captured values are known.

BIST
~~~~

The lane bench's own ``bist`` and ``bist_fault`` runs are compiled with
Verilator against the lane netlist, the SRAM model and the cell models, from
the plusargs in ``designs/willow_lane.json``. The script adds a
``bist_fault`` run with a stuck bit in each SRAM that the bench's runs leave
out, so every SRAM's fail flag is seen on the netlist.

At the top, ``make netsim-top-bist`` compiles the top bench with Verilator
against the top's final netlist, eight instances of the lane's final
netlist, the SRAM model and the cell models, and runs the bench's two
``bist`` runs. Every lane's BIST is started and read through the top's ring
ports. One run holds SRAM 1 faulty in every lane and the other SRAM 4 of
lane 5, so every one of the 48 SRAMs passes in one run and its fail flag is
seen in the other or in the lane's own runs. Both pass on top run 20 with
its ECO stage and lane run 18. A run whose fault path names no SRAM fails
("lane 0 BIST_FAIL reads 00, expected 02").

Registers out of the chains
---------------------------

These registers stay plain flops because they must run during shift. The
script lists every one it finds in the netlist.

============ ===================================== ========================================
level        registers                             compared with
============ ===================================== ========================================
lane         ``u_scan.u_lfsr.state[15:0]``         ``flow/willow_lane/scan_exclusions.txt``
                                                   and the lane's swap report
top          ``u_clock_control`` (phase,           the kept list in the top's swap log, and
             ``scan_enable``, ``pause_count``,     the rule of the top's swap stage: on the
             ``capture_left``, gate enables),      free-running ``clk`` or in the LFSR
             ``u_core_reset_sync``,
             ``u_ring_held_sync``,
             ``u_scan_lfsr.state[15:0]``
============ ===================================== ========================================

The top's netlist has four gate enables where the RTL has nine, because
synthesis merges the enables of lanes that share a phase (lanes 0 and 4 with
the top, and so on). The top run fails if the clock control's pause counter,
capture counter, phase counter, ``scan_enable``, the core reset synchronizer
or the LFSR is missing from the list, and the top also fails if any scan flop
is clocked straight from ``clk``.

Cell models
-----------

====================== ======================================================
cells                  model
====================== ======================================================
combinational          the kit's RVT models from the platform, with their
                       timing blocks removed, renamed for LVT and SLVT
flops, latches, clock  ``tb/scan/asap7_sequential.v``
gates
SRAM                   ``sim/fakeregfile_128x64.sv``
cells without pins     empty modules
====================== ======================================================

The kit's sequential models change their outputs in the same time step as
the clock. In a zero-delay netlist the clock reaches flops on different tree
branches in different delta cycles, so a flop could see its neighbour's new
value and two chain positions would move at once. Our models update through
nonblocking assignments and avoid that. Only the modules that a netlist uses
are written into the run folder.

Running
-------

``make netsim-lane`` runs the lane scan and the BIST runs, and
``make netsim-top`` runs the top. Each writes its folder under
``build/netsim/`` with ``summary.txt``, the harness log and the traced chain
lists, prints a summary ending in ``PASS netsim`` or ``FAIL netsim`` and exits
non-zero on a failure. A run that cannot read its netlist, compile, finish in
its time limit or print its closing line fails.

===================== ================================ =========================
variable              default                          use
===================== ================================ =========================
NETSIM_LANE_NETLIST   ``build/willow_lane/final.v``    lane netlist or database
NETSIM_TOP_NETLIST    ``build/willow_top/final.v``     top netlist or database
NETSIM_LANE_CHAINS    lane stitching report            lengths and tails
NETSIM_LANE_SWAP      lane swap report                 lane exclusions
NETSIM_TOP_SWAP_LOG   ``build/willow_top/logs/         top exclusions
                      6_scan_swap.log``
NETSIM_LANE_ORDER     empty                            chain list to compare
NETSIM_TOP_ORDER      empty                            chain list to compare
NETSIM_LANE_SIMULATOR ``icarus``                       or ``verilator``
NETSIM_TOP_SIMULATOR  ``icarus``                       or ``verilator``
===================== ================================ =========================

A ``.odb`` in place of a netlist is written out with OpenROAD first. A chain
list has one line per flop, ``chain C position P flop NAME``, which is the
format of the ``chains.txt`` files that each run writes. With one given, the
traced order must match it exactly.

Before the routed netlists existed we ran on netlists written from the placed
databases (``make netsim-standins``, then the targets with
``NETSIM_LANE_NETLIST=build/netsim/standin/willow_lane.v`` and
``NETSIM_TOP_NETLIST=build/netsim/standin/willow_top.v``). The placed top
database was stitched before the lockup latch outputs got nets of their own,
so its netlist has a net and an instance of one name. No simulator accepts
that, and the stand-in target renames those nets.

Results
-------

Every run below passed. The routed netlists are ``build/willow_lane/final.v``
and ``build/willow_top/final.v``. The stand-ins are netlists written from the
placed databases, and from the databases after the clock tree.

========================= =========== ========= ======= ======= ===================
netlist                   check       simulator compile run     checked
========================= =========== ========= ======= ======= ===================
lane, routed              lane scan   Icarus    3 s     47 s    7,127 tail bits,
                                                                13,796 flop states
lane, routed              BIST        Verilator 76 s    11 s    8 runs
lane, sign-off layout     lane scan   Icarus    4 s     86 s    as above
top run 19, lane run 18   top scan,   Icarus    20 s    501 s   5,615 cycles,
                          tester                                278,488 tail bits,
                          window,                               69,630 at the
                          registered                            earliest sample,
                          fill                                  124,904 flop states
top run 17, lane run 18   top scan,   Icarus    23 s    588 s   5,799 cycles,
                          tester                                291,224 tail bits,
                          window                                72,814 at the
                                                                earliest sample,
                                                                125,416 flop states
top routed, lane routed   top scan    Icarus    38 s    828 s   5,799 cycles,
                                                                291,212 tail bits,
                                                                125,428 flop states
top after its clock tree, top scan    Icarus    37 s    831 s   5,799 cycles,
lane routed                                                     291,212 tail bits,
                                                                125,428 flop states
top placed, lane routed   top scan    Icarus    38 s    809 s   the same
lane, placed              lane scan   Icarus    4 s     75 s    as the routed lane
lane, placed              lane scan   Verilator 61 s    1 s     the same
lane after its clock tree lane scan   Icarus    5 s     98 s    the same
lane, placed              BIST        Verilator 108 s   19 s    8 runs
top and lane, placed      top scan    Icarus    17 s    800 s   as above
top and lane, placed      top scan    Verilator 325 s   12 s    the same
========================= =========== ========= ======= ======= ===================

The routed lane netlist has 69,096 instances, of which 41,451 are fillers,
decaps and taps. The sign-off run's copy of it differs only in the fillers.
Its chains have the stitching report's lengths (seven of 431 and one of 432)
with 11 lockup latches, and every SE pin hangs on the ``scan_en`` port.

The routed top has 119,928 instances besides the lanes' contents. Its chains
are 470 and 471 flops long with 2 lockup latches, and its 3,765 SE pins hang
on the clock control's ``scan_enable`` register, as the eight lanes'
``scan_en`` pins do. Its logic is the same as that of the detail-routed
database, from which we had written a netlist before ``final.v`` existed (it
passed in 716 s). The top's swap log that the exclusions were compared with
came from a later run of the top flow than the routed top, with the same
names.

The tester window was run on top run 17 and lane run 18 (their ``final.v``,
copied into the build folder) with ``make netsim-top``. The flow's swap log of
run 17 had by then been replaced by a run on newer RTL, so the exclusions were
compared with a swap log written again by ``make top-floorplan`` from run
17's RTL, which keeps the same 36 registers. In that capture 27,370 of the
31,354 chain flops changed. Top run 19 is the first routed top with the
registered ``scan_fill``. Its run, with the harness that models that
register, used the netlist, the swap log and lane run 18 as the build folder
held them after the top's flow, and 28,674 flops changed in its capture.

In the routed top's capture, 27,623 of the 31,357 chain flops took a value that
differed from the one loaded, so the unload shows the capture and not the
load. The lane's single capture changed 1,586 of its 3,449 flops. The
``make netsim-lane`` target took 2.4 minutes on the routed lane, and
``make netsim-top`` about 14 minutes.

Icarus keeps four states, so an unknown value anywhere in a chain fails the
run, and we use it by default. It needs about 14 minutes for the flat top
against about 6 for Verilator, whose C++ we build without optimization
because the simulation itself takes seconds.

Failing inputs
--------------

Each check was run once on a broken input, mostly a copy of a stand-in
netlist, and failed as it should.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - broken input
     - failed at
     - first message
   * - SI of chain 3 position 100 tied low
     - trace
     - ``lane chain 3: broken after u_correlator.term[0][53]$_DFF_P_ at position 99, no scan input or scan_out reached``
   * - chain 2 positions 200 and 201 exchanged, good chain list given
     - chain list
     - ``lane chain 2 position 200 is u_correlator.sum[0][124]$_DFF_P_ in the netlist and u_correlator.sum[0][129]$_DFF_P_ in lane_order.txt``
   * - head buffers of chains 0 and 1 exchange their inputs
     - lane simulation
     - ``pulse 433: scan_out[0] (level 0 chain 0) is 0, expected 1``
   * - enables of the spine gates of lanes 1 and 2 exchanged
     - top simulation
     - ``cycle 16: level 2 clock has 0 pulses, the clock control model 1``
   * - stuck bit in SRAM 2 during the bist run
     - BIST
     - ``bist: single BIST: register 0x05 reads 0x04, expected 0x00 under mask 0x3f``
   * - harness with the two drive edges exchanged (``scan_in`` unknown from
       the edge that ends phase k + 3)
     - top simulation
     - ``after the load through scan_in: level 0 chain 0 position 0 holds QN x, expected x``
   * - top run 17's netlist, whose lanes take the ``scan_fill`` port
     - trace
     - ``the lanes' scan_fill pins come from [('port scan_fill', 0)], not one register of the clock control``
   * - harness without the pause after a ``scan_fill`` change, on top run 19
     - top simulation
     - ``cycle 1871: level 0 clock has 464 pulses, the clock control model 465``
   * - lane netlist older than its stitching report
     - stitching report
     - ``chain 0 ends on u_metric.g_symbol[1].min_x[0]$_DFF_P_ in the netlist and on u_tap_in.data[28]$_DFF_P_``

The exchanged pair passed without the chain list, as noted below. The last
row came about by itself, when the lane was placed again while we worked.

What is not covered
-------------------

- The simulation has no delays. Hold across the lockup latches and the phase
  offsets, and the 8-cycle bound on ``scan_en``, are left to static timing.
  The tester window run shows the order of drive, shift and sample: the bit
  driven after the window is the one taken, an unknown value in the window
  is never taken, and the tail holds the shifted bit at the
  earliest sample. The margins of the window rest on static timing, and
  ``scan_phase`` is compared at the falling edge, not where the controller
  samples it, because the port's delay is not simulated.
- The capture is predicted from the netlist's own D pins just before each
  capture edge. This shows that the capture pulses arrive, that SE is low for
  them and that the second shift unloads what was captured, but it is not an
  independent model of the logic (equivalence is checked at sign-off).
- Two flops that swap places inside a chain are only seen when a chain list
  is given. The lane's stitching report names only each chain's length and
  tail, and the top's stitching writes no report at all, so the top's chain
  lengths come from the netlist alone.
- The top's exclusions are read from the text of the swap stage's log.
- The BIST runs use Verilator, which has two states, so an unknown value in
  the BIST logic of the netlist would not show there. The scan runs use
  Icarus, which has four.
- All eight lanes of the flat top are the same lane netlist, as in the
  layout.
