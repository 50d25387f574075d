Figures and flat timing
=======================

The sign-off command judges each level on its own. Some targets of the
design are not measured there, and timing across the hierarchy is not judged
there at all. We measure these with our own scripts and hold each figure to
its limit. Every figure prints PASS, FAIL or INFO (a figure without a limit),
and a figure that cannot be read fails.

Running
-------

``make figures`` measures every figure, runs flat timing, writes every
verdict to ``build/figures/figures.txt`` and a summary to ``runs/figures.rst``,
and fails on any FAIL. ``make flat-timing`` runs flat timing alone. Both read
the routed levels by default. ``FIGURES_STAGE=placed`` reads the placed
databases instead, writes netlists from them and estimates their wires. No
output of the flow is a prerequisite of these targets, so they never start a
flow stage, and a missing input stops them.

======================== ===================================================
variable                 default
======================== ===================================================
``FIGURES_STAGE``        ``final`` (or ``placed``)
``FIGURES_LANE_ODB``     ``build/willow_lane/final.odb``
``FIGURES_TOP_ODB``      ``build/willow_top/final.odb``
netlists                 the sign-off runs' ``layout/final.v``, else the
                         flow's ``final.v``
parasitics               the sign-off runs' ``parasitics/CORNER.spef``, else
                         the flow's ``spef/CORNER.spef``
``FIGURES_IR_RUNS``      the four whole sign-off runs under ``build/signoff``
``FIGURES_IR_STANDINS``  the top's own drop check, ``build/top_ir/report.txt``
``FIGURES_SIGNOFF``      the two sign-off reports for the comparison
``FIGURES_OPTIONS``      extra options to the judge, such as
                         ``--limit slvt_pct=10``
``FIGURES_THREADS``      4 for every tool
======================== ===================================================

On the placed stand-ins ``make -j2 figures`` took 17.5 minutes. Verilator
needs about 10 minutes to build the netlist harness, which then runs in
8 s. Each flat timing session takes one to three minutes at 215,000 cells,
and the six took 5 minutes with ``-j2``.

Limits
------

=============================== ============================== =====================================
figure                          limit                          source
=============================== ============================== =====================================
lane utilization at floorplan   52% within 2 points            Willow-FAL specification, Floorplan
hold-buffer area                under 8% of standard-cell      Willow-FAL specification, Timing
                                area, each level               budgets
SLVT share                      at most 25% of standard cells, Willow-FAL, Targets and results
                                each level
decision latency                at most 11 cycles              Willow-FAL specification, Decision
                                                               latency
static IR drop                  3% per rail at 1.25 times the  Willow-FAL specification, Power
                                heavier workload, levels added
skew at the lane boundary       30 ps                          our own, see below
flat setup and hold             0 ps in every mode and corner  sign-off's slack rule
=============================== ============================== =====================================

The 2-point tolerance is the one that the CI floorplan check uses. The
specification gives no skew limit at the lane boundary. We take 30 ps, the
window that sign-off allows the registers on port paths in ASAP7, because
the lane's port budgets count from the mean clock arrival on both sides.

Method
------

Utilization
  Standard cells, taps and macros over the core area, from the database.
  Fill and decap are left out. Only the lane at floorplan has a limit. The
  top and the later stages are reported.

Hold buffers
  ``repair_timing -hold`` names every buffer it inserts ``hold`` with a
  number, and chains them between the driver and the loads. A hold buffer is
  therefore a cell named ``hold<N>``, plus any delay cell (``HB*``), which
  the flow keeps out of every other repair. A ``hold<N>`` cell that is no
  buffer fails the figure, because the rule would then be wrong. Buffers that
  a hand ECO inserts under other names are not counted. The area is over the
  standard-cell area of the level, without taps, fill and macros.

SLVT share
  Cells whose master ends in ``_SL`` over all standard cells of the level,
  without taps and fill. The top counts only its own cells.

Skew and insertion at the lane boundary
  One OpenROAD session per level and corner reads the database, the func
  constraints with propagated clocks, and the parasitics. We take the late
  rising arrival at the clock pin of every edge-triggered register on
  ``clk``. The lane is read without its input drivers, as for its timing
  views, so its insertion delay counts from its ``clk`` port. At the top we
  also take the arrival at each ``u_laneN/clk`` pin. A copy's registers are
  clocked at its pin arrival plus the lane's insertion. The figures are the
  spread of the eight pin arrivals, and the largest distance of a copy's
  mean register arrival from the mean of the top's own registers.

Decision latency
  ``tb/figures/latency_tb.sv`` instantiates ``willow_top`` with the top
  bench's tap driver and ring master, sets up scenario 0 of the bench's
  vectors, holds ``dec_ready`` high and runs one acquisition. It counts
  cycles from the last ``res_valid`` of the eight lanes (probed at
  ``u_laneN.res_valid``) to ``dec_valid``. The run fails unless the lanes
  agree on every ``res_valid``, 128 batches arrive and the decision equals
  the model's, so a broken netlist cannot give a count. It runs on the RTL
  and on the netlists, whose cell models Yosys writes from the kit's Liberty
  (the clock gate, which it cannot model, comes from the project's models).
  The RTL has the nine register stages of the specification's budget.

IR drop
  The reader takes ``ir_drop_pct`` of each rail from the four sign-off
  reports, acquisition and shift at each level. For each level and rail it
  keeps the workload with the larger drop, because static drop scales with
  current. The two levels' drops add, and the sum times 1.25 must stay
  within 3%. Sign-off feeds each lane's current at single points at the
  top, so the sum is judged again with the top's rows from ``make top-ir``
  (``--ir-standin``), which spreads it along the lanes' straps. Where that
  stand-in is given and sign-off's drop item stands on the pending list
  with a 'tool:' reason, a miss of sign-off's sum is OPEN rather than FAIL,
  and the stand-in's row is the one judged. The summary line counts the
  OPEN rows apart.

Flat timing
  ``scripts/flat_timing.tcl`` runs one ``sta`` session per mode and corner.
  It reads the corner's Liberty and the SRAM's typical view, the lane's
  netlist and the top's, links ``willow_top``, reads the top's parasitics
  and each copy's with ``-path u_laneN``, and then the top's mode
  constraints. The top's case analysis reaches into the lanes through their
  pins, with three exceptions that the script restores:

  - Each lane's ``scan_en`` comes from the clock control's register, so the
    top's case analysis on its ``scan_en`` port stops there. The lane's own
    value (0 in func, 1 in shift) is set on every copy's pin.
  - In capture the top bounds the register's paths by 8 core cycles up to
    ``u_lane*/scan_en``, which are no endpoints in a flat netlist. The bound
    is given again through those pins.
  - An ICG whose SE is held at 1 passes no rising edge in OpenSTA. Without
    a fix, 53,892 endpoints were unconstrained in capture. Up to top run 16
    each gate got a combinational generated clock from the clock at its
    input, but OpenSTA finds no path from the master clock through such a
    gate (warning 1062) and starts the generated clock at 0 ps, so the
    registers behind the lanes' gates lost the whole tree above them and
    hold read -534.9 ps. The script now holds every gate's SE pin at 0
    (76 pins in the top's netlist with its gate copies), which passes the
    clock with its latency; the gates' enable paths are then timed as well,
    though in these modes SE keeps the gates open. The spine gates take SE
    from a tie cell at 0, so the shift phase clocks that the constraints
    generate on their outputs keep their latency in sign-off too.

  The judge reads the worst setup and hold slack of each session and sets
  them beside each level's own figure from its sign-off report.

Results
-------

``make figures`` on lane run 18 and top run 42 (runs/figures.rst holds the
generated summary of the latest run that was committed):

=============================== ============================================ ==========
figure                          lane run 18, top run 42                      verdict
=============================== ============================================ ==========
lane utilization, floorplan     51.98%                                       PASS
hold buffers, lane              2.14% (1,138 cells)                          PASS
hold buffers, top               7.54% (2,535 cells, 210.1 of 2,786.2 um2)    PASS
SLVT share, lane and top        14.44% and 0%                                PASS
skew over the eight lanes       23.3 ps slow, 19.3 ps fast                   PASS
lanes against the top's mean    -21.6 ps slow, -11.0 ps fast                 PASS
decision latency                9 cycles, RTL and final netlists             PASS
drop at 1.25 times, sign-off    8.05% VDD, 8.41% VSS (point feeds, tool)     OPEN
drop at 1.25 times, own check   2.33% VDD, 2.67% VSS                         PASS
flat setup, slow                0.0 ps in every mode (lockup latches)        PASS
flat setup, fast                +29.6 ps in every mode                       PASS
flat hold, slow                 +16.8 ps in every mode                       PASS
flat hold, fast                 +0.7 ps func, +4.4 ps shift, +2.2 capture    PASS
=============================== ============================================ ==========

Flat setup at SS equals the top's own sign-off figure (the lockup
latches, which read 0 ps as latches do). Flat hold at FF reads up to
3.7 ps below the top alone, on the tap inputs, whose budgets flat timing
counts from the mean over every register, the lanes' included. Every
unconstrained endpoint of the flat netlist (75 in func, 780 in shift, 76
in capture) is listed in scripts/flat_unconstrained.txt with its reason,
and the script fails on one that is not. The drop rows with sign-off's
point feeds are OPEN on their 'tool:' row, and the own check's rows are
judged in their place. Top run 20, the first routed top read here, failed
six of these rows (hold buffers 10.47%, the lanes 44.9 ps from the top's
mean, flat setup -77.7 ps and flat hold -19.0 ps among them).

Checks seen to fail
-------------------

Each check was run once on a bad input. The bad databases are copies of the
placed lane, edited in a scratch session under ``build/figures/bad``.

=============================== ============================================ =================================
check                           bad input                                    outcome
=============================== ============================================ =================================
lane utilization                ``--limit utilization_target_pct=60``        FAIL, 51.98% against 60 +-2
hold buffers                    5,000 BUFx2 named ``hold1`` on and 200       FAIL, 9.35% (376.2 of 4,025.1
                                HB1xp67 added                                um2)
hold-buffer rule                an inverter named ``hold9999``               FAIL, cannot read
SLVT share                      4,000 cells swapped to their SLVT twins      FAIL, 30.52%
skew                            the placed stand-ins                         FAIL, 981 ps over the lanes
clock arrivals                  a register line renamed                      FAIL, cannot read
decision latency                ``--limit decision_latency_cycles=7``        FAIL, 8 cycles
decision latency                a log without its figure line                FAIL, cannot read
latency harness                 a first version that set the staggers from   harness FAIL, offset 244 against
                                a static variable before the vectors were    137, hence FAIL
                                read
IR drop                         no sign-off runs                             FAIL, cannot read
IR drop                         hand-made reports, top VDD 2.2% in shift     FAIL, 3.188%
IR drop                         a rail item without a percentage             FAIL, cannot read
IR drop                         one workload per level                       FAIL, cannot read
IR drop, own top check          a report row with no figures                 FAIL, cannot read
IR drop, 'tool:' row            top run 30's sign-off reports without        FAIL, 8.046% VDD and 8.411% VSS
                                ``--ir-standin`` (with it: OPEN)
flat timing                     the placed stand-ins                         FAIL, setup -58.0 ps
flat timing                     the shift constraints                        FAIL, cannot read
comparison with sign-off        no sign-off reports                          FAIL, cannot read
inputs                          ``FIGURES_STAGE=final`` before routing       make stops, final.odb missing
=============================== ============================================ =================================

The hand-made IR reports also passed once with drops below the limit
(2.812% on VDD), so the reader can pass as well as fail.

Open
----

- The specification states no SLVT limit and no skew limit at the lane
  boundary. Both are held here as stated above.
- Flat timing counts the port budgets from the register nearest the mean
  over every register of the flat netlist, where each level's sign-off
  counts from its own; on the tap inputs the two differ by about 8 ps at
  FF, which the top's ECO stage keeps as margin.
