Top static drop, own check
==========================

The sign-off drop check feeds each lane's current into the middle of each of
the lane's 13 M5 pin straps. A thirteenth of the lane's current then passes
the one M5-M6 via pair beside that point, where the lane itself draws its
current along the whole strap. It reads 8.4% on VDD and 9.0% on VSS for
acquisition on top run 15. ``make top-ir`` is our own stand-in, a static drop
of the top's grid in PDNSim with each lane's current spread along its straps.
The sign-off item stays listed in signoff/pending as a fault of the tool,
and the row also gives this check's figures, which miss the top's share too.

What was run
------------

``make top-ir`` at commit eaabeb0, on the routed database of top run 15
(``build/willow_top/final.odb``, written 09:47 UTC), with the lanes' powers
from the sign-off of lane run 17. ``make top-ir-self-test`` ran at the same
commit. Each run takes about four minutes at 4 threads.

- Supply: 0.7 V, the ``nom_voltage`` of the platform's TT Liberty. The lane's
  typical view gives the same value.
- Feed points: the 72 VDD and 144 VSS points on M9 of the bump file, each a
  1 um square that PDNSim ties to the M9 node inside it or to the nearest
  one. All 216 points land on distinct nodes.
- Resistance: the platform's layer values for M1 to M7 and the vias. The
  platform gives M8 and M9 none, so we use the values of the top's final
  stage (0.336 and 0.356 ohm per square).

Model
-----

PDNSim turns an instance's power into a current at the supply voltage and
puts it, in equal parts, on one node per supply terminal of the instance.
That node is tied through 1 mOhm to the centre of every rectangle of the pin.
The lane's abstract has one VDD and one VSS terminal of 13 straps each, so
PDNSim alone feeds each strap at its middle, as the sign-off check does. A
probe with the unmodified abstract and otherwise the same settings read 8.19%
on VDD and 8.83% on VSS.

The check therefore places each lane again, in its own session only, as a
copy of the abstract whose straps are cut into 2.7 um pieces. Each piece is a
terminal of its own, 689 per net and lane, so the lane's current is shared
equally along every strap. The copy keeps the lane's name, origin and
orientation, and ``set_pdnsim_inst_power`` gives it its power.

- Lanes: 58.33 mW each in acquisition and 18.2 mW in shift.
- Top cells: 13.4 mW in acquisition (480 mW less the eight lanes) and 2.0 mW
  in shift, which is an estimate. The power is shared over the 20,420 logic
  cells by cell area. Fillers, decaps and tap cells draw none.
- No Liberty power is read for any instance, so PDNSim adds none of its own.
  The check compares the total that PDNSim reports with the sum it set.

The check fails when a rail is over the limit, and also on a missing file, a
PDNSim error, no source node, no voltage file or an output line that it
cannot parse. The verdict takes the larger of PDNSim's worst drop, which it
prints to three digits, and the worst sink in its voltage file.

Figures
-------

The limit is the specification's top share, 2.0% per rail at the workload's
own power (Willow-FAL specification, section Power). Lines from
``build/top_ir/report.txt``:

.. code-block:: text

   workload     net   power_mW  drop_mV  drop_%   sink_mV     x_um     y_um  nearest_lane                  nodes  sources  result
   acquisition  VDD     480.04    23.10   3.300     23.10   166.80     7.21  u_lane7 (over it)            639815       72  FAIL
   acquisition  VSS     480.04    26.40   3.771     26.39    18.44     4.54  u_lane6 (over it)            642223      144  FAIL
   shift        VDD     147.60     7.19   1.027      7.19   166.80     7.21  u_lane7 (over it)            639815       72  pass
   shift        VSS     147.60     8.14   1.163      8.14    18.44     4.54  u_lane6 (over it)            642223      144  pass

.. list-table::
   :header-rows: 1

   * - model
     - run
     - acquisition VDD, VSS
     - shift VDD, VSS
   * - sign-off check, point feed
     - sign-off of top run 15
     - 8.4%, 9.0%
     - 2.6%, 2.8%
   * - PDNSim, unmodified abstract
     - probe, same settings, outside the repository
     - 8.19%, 8.83%
     - not run
   * - PDNSim, current along the straps
     - ``make top-ir`` at commit eaabeb0
     - 3.30%, 3.77%
     - 1.03%, 1.16%

Spreading the current takes the drop from about 8.5% to 3.3% and 3.8%, and
the worst point moves from the lanes' middles to the south edge. The top
still misses its 2.0% share in acquisition. The worst sink of each of lanes
0 to 5 drops 17 to 19 mV, which points at the path from M9 down to the
lanes' straps more than at the distance to a bump. The rest comes at the
south edge, where the
nearest VDD feed point is about 57 um from the worst sink of ``u_lane7`` and
the nearest VSS point about 47 um from that of ``u_lane6``. The shift
workload passes. The grid is not changed here.

Self-test
---------

============================== ================================================ =========
input                          output                                           exit
============================== ================================================ =========
lanes at ten times their power ``FAIL: acquisition VDD drop 32.87% ... shift``  1
                               ``VSS drop 11.52% is over the limit of 2.00%``
feed point file missing        ``FAIL: cannot read .../missing.toml``           1
============================== ================================================ =========

Both fail as they must, so ``make top-ir-self-test`` passes. The check is
not in CI, because the routed database is not built there.

Left out
--------

- Dynamic drop.
- The lanes' own grid, which the lane's sign-off run covers (0.35% on both
  rails for lane run 17). The pieces draw equal current, although the lane's
  load is not even along its straps.
- The package and the bumps' own resistance.
- The top cells' real activity, since the power is shared by area alone.
- The top's shift power. The sign-off of top run 15 gives 152.9 mW for the
  shift workload, which leaves 7.3 mW for the top cells against the 2.0 mW
  estimate. Scaled linearly, the shift figures would be about 1.07% and
  1.21% (an estimate, not run).

Grid study
----------

We looked at where the drop of top run 15's grid is spent and measured grid
variants with the same model. Each variant's grid was built in a session of
its own from the database before the grid (``build/willow_top/4_taps.odb``),
with a run-time copy of the grid commands under
``build/top_ir/grid_study/``, and measured with ``make top-ir TOP_IR_DB=...
TOP_IR_OUT=...``. The top's logic cells are unplaced at that stage, so they
draw no current there (466.64 mW instead of 480.04 mW in acquisition). The
unchanged grid rebuilt this way reads 3.29% and 3.69% against 3.30% and 3.77%
on the routed database, so the variants compare with the routed figures to
within about 0.1%.

Breakdown
~~~~~~~~~

PDNSim's voltage file holds the sinks only, each labelled M1, so it cannot
give a voltage per layer. We wrote the VDD network with ``write_pg_spice`` and
solved it outside the repository, leaving out the top's M1 to M4, which carry
no load here. The solution agrees with PDNSim's voltage file to 84 uV at
every one of the 5,512 sinks. A sink's drop is then split exactly over the
resistors, each weighted by the share of a unit current drawn at that sink
that passes through it. VDD, acquisition, unchanged grid
(``build/top_ir/grid_study/base/5_pdn.odb``):

============== ===================== ===================== =====================
level          u_lane7, worst sink   u_lane2, worst sink    u_lane7, ``m89p625``
               (166.80, 7.21), mV    (18.64, 382.96), mV    same sink, mV
============== ===================== ===================== =====================
M9             6.47                  4.96                   3.17
V8             0.82                  0.52                   0.55
M8             8.09                  5.12                   3.25
V7             0.16                  0.15                   0.09
M7             2.79                  2.32                   0.74
V6             0.59                  0.61                   0.54
M6             2.52                  1.53                   1.19
V5             0.16                  0.18                   0.15
M5 (lane pins) 1.43                  1.24                   0.86
total          23.03                 16.63                  10.55
============== ===================== ===================== =====================

- The M8-M9 mesh (M9, V8 and M8) takes two thirds of the drop, 15.4 mV at
  the south edge and 10.6 mV in the middle. It is the spread from the bumps,
  not the way down to the lanes. The lowest M8 pair lay 9.5 um above the die's
  south edge, so the south ends of lanes 6 and 7 were fed along M7.
- With M8 and M9 at 6.25 um (``m89p625``, last column) the mesh takes 7.0 mV
  of the 10.55 mV at the same sink.
- M7, M6 and M5 take 5 to 7 mV, and all four via levels together take less
  than 2 mV. Denser cut arrays at V5 and V6 could gain at most a few tenths of
  a millivolt, so they were not tried and the arrays keep their rule-clean
  form.
- The VSS network could not be written (``write_pg_spice`` stopped with
  ``map::at``), so VSS has no breakdown. Its worst sink sits at the mirrored
  corner over ``u_lane6``.

Variants
~~~~~~~~

Every variant database is ``build/top_ir/grid_study/<variant>/5_pdn.odb``.
Tracks are those of one lane's extent (``u_lane2``) whose minimum-width wire
would sit closer than the minimum spacing to a strap, for M6 over the lane
height and M7 over the lane width. Channels lose no extra track in any
variant (M6 12 of 165 in a row channel, M7 20 of 184 in the spine).

================ ============================================ ======= ======= ============================ ==========
variant          change                                       VDD %   VSS %   tracks over a lane           bump file
================ ============================================ ======= ======= ============================ ==========
run 15 (routed)  none, ``build/willow_top/final.odb``         3.30    3.77    same grid as base            as is
base             none, rebuilt                                3.29    3.69    M6 324 of 2232, M7 140/1133  same
m8p625           M8 pitch 12.5 to 6.25 um, offset 3.75 um     2.33    2.26    same                         same
m8p625_lanem7    and M7 straps at 5.4 um in the lane grid     none    none    M7 276 of 1133               same
m8p625_lanem7b   as above with an M7-M8 connect in the grid   2.04    2.00    M7 276 of 1133               same
m89p625          M8 and M9 pitch 6.25 um, offset 3.75 um      1.51    1.76    same as base                 changes
m89p625_lanem7   and M7 straps at 5.4 um in the lane grid     1.30    1.54    M7 276 of 1133               changes
================ ============================================ ======= ======= ============================ ==========

The lane grid's M7 straps left without a via to M8 cut every lane off the
grid (``check_power_grid`` warns ``PSM-0039 Unconnected instance`` for all
eight), so the lane grid needs its own M7-M8 connect once it has M7 straps.

M8 and M9 carry no signals, so their density costs no routing track. In the
routed run 15, top signals use 0.3% of the M7 track length over the lanes
and 2.9% of the M6 track length there (the taps crossing the west lanes), so
extra M7 straps over the lanes would cost little, but they are not needed.

We recommend ``m89p625``, the M8 and M9 pitch halved to 6.25 um with the
offset at 3.75 um, which keeps every pair of the present grid. It reads 1.51%
(VDD) and 1.76% (VSS) in acquisition and 0.47% and 0.55% in shift, within
the 2.0% share with about 0.24% to spare, and takes no M6 or M7 track. Each
16 um bump pad then covers three straps of its net, so the bump file grows to
216 feed points per net and must be generated again (``make top-bumps``
fails until it is). The change to the grid script is not applied here.

Not checked
~~~~~~~~~~~

- No DRC was run on any variant. The recommended straps keep the present
  widths and spacings and the present via forms, but the 6.25 um pitch leaves
  1.25 um between pairs on M8 and M9, which is not yet covered by a routed
  top's DRC.
- The variants have no top cell current, and no variant was routed.
- The track counts use the minimum spacing, not the wider spacing that the
  kit asks beside wide metal.
- The feed points remain ideal sources with no bump or package resistance,
  and part of the gain of ``m89p625`` comes from the extra straps under each
  pad.

Top run 16
----------

``make top-ir`` on the routed database of top run 16 (written 17:52 UTC),
with the lanes at the 58.33 mW and 18.2 mW of lane run 18's sign-off runs.
The grid is the one of run 15, and the figures barely move.

.. code-block:: text

   workload     net   power_mW  drop_mV  drop_%   sink_mV     x_um     y_um  nearest_lane                  nodes  sources  result
   acquisition  VDD     480.04    23.10   3.300     23.10   166.80     7.21  u_lane7 (over it)            639470       72  FAIL
   acquisition  VSS     480.04    26.50   3.786     26.48    18.44     4.54  u_lane6 (over it)            641906      144  FAIL
   shift        VDD     147.60     7.19   1.027      7.19   166.80     7.21  u_lane7 (over it)            639470       72  pass
   shift        VSS     147.60     8.15   1.165      8.15    18.44     4.54  u_lane6 (over it)            641906      144  pass

Top run 17
----------

Top run 17 builds the grid study's recommendation: M8 and M9 at a 6.25 um
pitch with the offset at 3.75 um, and the bump file generated again (216
feed points per net). ``make top-ir`` on its routed database (written 23:24
UTC), with the lanes at lane run 18's figures:

.. code-block:: text

   workload     net   power_mW  drop_mV  drop_%   sink_mV     x_um     y_um  nearest_lane                  nodes  sources  result
   acquisition  VDD     480.04    10.60   1.514     10.56   166.80     7.21  u_lane7 (over it)            752698      216  pass
   acquisition  VSS     480.04    12.50   1.786     12.51    18.44    12.51  u_lane6 (over it)            755309      216  pass
   shift        VDD     147.60     3.29   0.470      3.29   166.80     7.21  u_lane7 (over it)            752698      216  pass
   shift        VSS     147.60     3.87   0.553      3.87    18.44    12.51  u_lane6 (over it)            755309      216  pass

Both rails pass the 2.0% share, within 0.03% of the study's 1.51% and
1.76%. The top's DRC in sign-off passes with the denser straps, which the
study had not checked. Sign-off's own drop run, with its point feeds, fell
from 8.4% and 8.9% to 6.08% and 6.37% in acquisition, and its shift run
now passes at 1.90% and 1.99%.

Top run 45
----------

Top run 45 is the top on lane run 23 (RTL of d738c2e). The lane is
72.144 x 142.02 um (lane run 18: 10,350.6 um2, now 10,245.9 um2), so the
die is 179.28 um wide against 180.144 um, with the same grid script and
bump file. ``make top-ir`` at commit f867e18, with the lanes at lane run
23's figures (58.41 mW and 18.32 mW):

.. code-block:: text

   workload     net   power_mW  drop_mV  drop_%   sink_mV     x_um     y_um  nearest_lane                  nodes  sources  result
   acquisition  VDD     480.68    13.10   1.871     13.06   160.64     4.58  u_lane7 (over it)            750099      216  pass
   acquisition  VSS     480.68    14.90   2.129     14.86    18.44     4.56  u_lane6 (over it)            758809      216  FAIL
   shift        VDD     148.56     4.09   0.585      4.09   160.64     4.58  u_lane7 (over it)            750099      216  pass
   shift        VSS     148.56     4.62   0.660      4.62    18.44     4.56  u_lane6 (over it)            758809      216  pass

VSS misses the 2.0% share in acquisition. The powers are within 0.2% of
top run 17's; the worst sinks moved to the south ends of the bottom lanes'
straps (VSS 8 um south, VDD 6 um west and 2.6 um south), so the rise comes
from where the narrower lanes' straps now stand against the M8-M9 mesh and
the bumps. The cause was not analysed further and the grid was not
changed. Sign-off's own runs, with point feeds: 6.03% and 6.47% in
acquisition, and 1.89% and 2.03% in shift (top run 17: 1.90% and 1.99%),
so the shift run now also misses 2.0% on VSS and stands on a 'tool:' row
of its own.

The analysis of run 45's miss, on its grid stage's database (before
placement, so the top's cells draw no current; the check there read 2.09%
on VSS against 2.13% on the final database):

- The committed feed points were those of top run 43's die. On run 45's
  grid the generator gave each VSS pad two VSS straps (144 points, not
  216): at the fixed mesh offset the narrower die put the third VSS strap
  8.4 um from the pad's centre, outside the 16 um pad.
- Feed points in a 1 um window take the M9 nodes inside it, so their
  places against the M8 straps of their net move the drop: shifting every
  point 4.59 um south moved VSS from 2.09% to 1.77% and VDD from 1.86% to
  2.08%.
- Feeding each strap every 2 um across the pad, on the old grid, read
  1.83% and 2.03%; feeding only where an M8 strap of the net crosses an
  M9 strap under the pad read 1.86% and 2.13%.
- The lanes' stack sits 2.16 um from the die's south edge and 11.34 um
  from its north edge, so with rows centred on the die the south ends of
  the bottom lanes' straps stood 30.6 um from the first bump row and the
  north ends of the top lanes' straps 21.5 um from the last.

Top run 46
----------

Commit 6277b65 aligns the M8-M9 mesh to the bump array: a VSS strap's
centre 1.5 um before each pad's centre, so that each pad covers three
straps of its own net with 0.25 um to spare. The array's rows are centred
on the lanes' stack (first bump at 14.640, 28.210 um), each pad feeds its
three straps every 2 um across its width (576 points a net), and the
generator fails unless each pad covers three straps of its net. On run
45's floorplan the check read 1.80% (VDD) and 1.57% (VSS) in acquisition.
``make top-ir`` on run 46's final database (lanes at 58.41 mW and
18.32 mW):

.. code-block:: text

   workload     net   power_mW  drop_mV  drop_%   sink_mV     x_um     y_um  nearest_lane                  nodes  sources  result
   acquisition  VDD     480.68    12.60   1.806     12.64   160.64     4.58  u_lane7 (over it)            744570      576  pass
   acquisition  VSS     480.68    11.10   1.591     11.14    18.44     4.56  u_lane6 (over it)            759626      576  pass
   shift        VDD     148.56     3.96   0.566      3.96   160.64     4.58  u_lane7 (over it)            744570      576  pass
   shift        VSS     148.56     3.46   0.495      3.47    18.44     4.56  u_lane6 (over it)            759626      576  pass

Both rails pass the 2.0% share; VDD is now the worse rail, at the south
end of ``u_lane7``'s straps. Sign-off's own runs, with these feed points:
5.66% and 5.86% in acquisition (the 'tool:' row), and 1.78% and 1.84% in
shift, which now passes. Top run 47 changes cells between RVT and LVT
alone, so ``make top-ir`` on its final database read the same figures.
