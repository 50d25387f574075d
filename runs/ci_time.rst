CI time
=======

CI runs ``.ci/run``, which checks the tools and calls ``make ci``, and that
runs the steps of ``scripts/ci_steps.sh`` one after the other. The last
landed run took 1,040 s, and the goal is about 20 minutes. We timed each
step once to see where the time goes and whether any step repeats work.

What was run
------------

``make ci`` on an empty build folder at commit 942b980, with ``JOBS=2`` for
the sign-off runs and ``TOP_THREADS=2`` for the top's early run. Every
process was bound to three cores with ``taskset``, because the machine was
shared with other jobs. The lane flow kept its fixed 8 threads inside those
three cores, so its results are CI's. Every step passed, in 2,026 s.

The times are longer than CI's own and only approximate. CI runs with the
whole machine, and the step script's ``JOBS`` defaults to 8 there. Note that
the make file's ``JOBS ?= 4`` does not reach the step script, because it is
not exported.

Steps
-----

Times come from the step script's own lines. The parts inside a step come
from sign-off's ``seconds`` per check and from the time stamps of the flow's
logs.

====================== ======== =====================================================
step                   time (s) inside the step
====================== ======== =====================================================
model                  6
cases-current          24       vectors generated again and compared
xcheck                 6
well-taps-self-test    0
lane-function          220      bench and coverage side by side 99, mutants 119
top-function           1,075    bench and coverage side by side 205, mutants 868
lane-place             374      synthesis 75, floorplan to detailed placement 227
                                (global placement 144), four timing reports 73
lane-check             6
lane-early             97       early sign-off run on the placed lane
top-synth              19
top-early              199      nine lane views from the placed lane 99, early
                                sign-off run on the synthesized top 100
total                  2,026
====================== ======== =====================================================

The functional runs take 64% of the time, and the top's mutants alone 43%.
The top's mutant runs took about 20 s each, two at a time, for 50 mutants.
The flow branch, from the lane's synthesis to the top's early run, takes the
other 34%.

Repeated work
-------------

No netlist is synthesized twice. The lane is synthesized once in
``lane-place`` and the top once in ``top-synth``, and ``top-early`` reuses
that netlist. The builds inside the sign-off runs (bench, coverage, mutated
netlist) are the sign-off command's own.

We found one step that does work which nothing in CI reads, and left the
flow unchanged.

- ``top-early`` writes all nine lane views, three modes at three corners, in
  nine sessions of about 11 s. The early run reads only the three func views
  that the top's sign-off configuration names. The six shift and capture
  views serve the top flow's own timing reports, which CI does not run. We
  propose a view target for each mode in the top's make file, with
  ``top-early`` depending on the func views and the flow stages on all nine.
  The early run would read the same three files, so every check stays, and
  CI would save about 66 s. The rule is shared with every stamp of the top
  flow, and only a top flow run through placement shows the change safe,
  which we did not start.

Two further proposals need no change of any check.

- The flow branch and the functional runs share no file. Running
  ``lane-place`` to ``top-early`` beside ``top-function`` would bring the
  wall time near the longer branch (about 1,330 s here against 2,026 s),
  at the cost of more cores at once.
- The lane's four timing reports in ``lane-place`` (73 s) decide nothing in
  CI, where the early sign-off run judges the constraints. They are still
  the only placed slack in the CI log, so we keep them.

Not checked
-----------

We ran CI once, at two jobs on three cores. Neither the noise between runs
nor the times at CI's own eight jobs were measured, so the shares above are
a guide and not a forecast.
