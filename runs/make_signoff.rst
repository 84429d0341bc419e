Whole sign-off run of commit f1fa018
====================================

``make signoff`` was run once as a whole in a clean clone of this repository
at commit f1fa018, with an empty build folder of its own under
``/var/cache``, an empty ``HOME`` and the thread counts of the make files (4 a
stage, 8 for the slice's detailed routing and repair stage, 6 for each top's,
``signoff run -j 3`` at the slice and ``-j 6`` at each top). It started at
22:58:44 UTC and ended at 03:23:20 UTC (265 minutes) with ``make exit 0`` and
``signoff: every step passed``. The clone stayed on f1fa018 throughout. Its
flow is that of commit c2946db; later commits change only records and
documents.

Every step passed in the run itself: no target was run again. The
threshold-voltage stage ran once for each revision (no swap in either) and
the check steps did not rebuild it. The run took 83 minutes longer than that
of commit b11528b (runs/make_signoff_b11528b.rst) at the same thread counts,
because its stages ran longer (the slice's detailed routing 1,865 s against
1,603 s, the base revision's repair 2,512 s against 1,684 s); the cause of the
slower stages was not looked into.

Every figure of the table below is the same as in the run of commit b11528b,
each read from this run's own logs. ``signoff run --record`` wrote
runs/signoff.csv with the same content as before, so that file is unchanged.
The layout pictures drawn from this run's ``final.odb`` files with the
commands of flow/opa_top.mk are byte-identical to doc/layout_top.png and
doc/layout_top_rev2.png.

Steps
-----

Steps joined by a ``+`` in ``SIGNOFF_STEPS`` ran side by side, so a step's
time is that of its slowest target.

.. list-table::
   :header-rows: 1

   * - Step
     - Target
     - Outcome
     - Result
     - Time of the step (s)
   * - 1
     - ``slice-final``
     - passed
     - slice built from an empty folder, routed with 0 violations
     - 4,388
   * - 2
     - ``slice-views``
     - passed
     - views at SS, TT and FF, one session each
     - 87
   * - 3
     - ``top-place``
     - passed
     - base revision placed
     - 257
   * - 4
     - ``signoff-slice``
     - passed
     - SIGNOFF PASS, 26 passed (2,541 s)
     - 6,966
   * -
     - ``top-gds``
     - passed
     - base revision routed (0 violations), repaired and streamed (5,992 s)
     -
   * -
     - ``top-rev2-gds``
     - passed
     - second revision routed (0 violations), repaired and streamed
     -
   * - 5
     - ``signoff-top``, ``signoff-top-rev2``
     - passed
     - SIGNOFF OPEN at each, 27 and 28 passed; open: ir (tool item)
     - 3,021
   * - 6
     - ``check-floorplan``, ``check-rev2``, ``check-rev2-faults``,
       ``check-reset-sim``, ``-rev2``
     - passed
     - 8 top floorplan checks; 1,244 comparisons the same; both planted
       faults caught; reset PASS on both gate netlists
     - 118
   * - 7
     - ``check-scan-slice``, ``-faults``, ``check-scan-top``, ``-faults``,
       ``check-scan-top-rev2``
     - passed
     - the slice's pattern leaves scan out after 3,439 edges; each top
       compares 1,537 bits, 0 wrong; every cut chain fails
     - 94
   * - 8
     - ``check-cell-count``, ``-rev2``, ``check-vt-share``, ``-rev2``,
       ``check-flat-timing``, ``-rev2``
     - passed
     - 194,208 and 194,204 cells, 24 SRAMs; SLVT 4.5% in all; flat timing
       passes in both modes at SS and FF
     - 564
   * - 9
     - ``check-ir-slices``, ``-rev2``
     - passed
     - 0.584% of VDD and 0.552% of VSS in each
     - 13
   * - 10
     - ``check-ir-slices-faults``
     - passed
     - both planted faults caught
     - 21
   * - 11
     - ``check-clock-distribution``, ``-rev2``, ``check-north-legs``,
       ``-rev2``
     - passed
     - 7 of 7 clock figures within their targets in each revision; worst
       legs 231.4 and 257.9 ps against 450 ps
     - 60
   * - 12
     - ``check-clock-distribution-faults``, ``check-north-legs-faults``
     - passed
     - every planted fault caught
     - 95
   * - 13
     - ``handoff``
     - passed
     - both revisions' sets written, 23 files each
     - 191

Inside step 4 the top's stages took, base and second revision: floorplan 153
and 125 s, placement 96 and 70 s, clock trees 124 and 127 s, global routing
469 and 193 s, detailed routing 2,751 and 3,047 s, repair 2,512 and 3,273 s,
threshold-voltage stage 45 and 40 s (no swap in either), final 62 and 56 s.
The slice's detailed routing took 1,865 s and its repair stage 2,045 s.

Figures
-------

.. code-block:: text

   SIGNOFF PASS opa_slice: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF OPEN opa_top (not signed off): 27 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults, record
   SIGNOFF OPEN opa_top_rev2 (not signed off): 28 passed; open: ir; not applicable: lock, antenna, rebuilt, faults, record
   clock_distribution: PASS, 7 judged figures within their targets on build/opa_top/final.odb
   clock_distribution: PASS, 7 judged figures within their targets on build/opa_top_rev2/final.odb

The lock check is not applicable in the clone, which has no lock folder
beside it. CI compares the limits with the lock on every landing. The one
open item at each top is the static drop, the tool item of signoff/pending.
The command, signoff 1.6d, was run on it again in this run and gives the
same: 2.64% of VDD at ``u_slice_5`` (346.74, 120.96) um and 2.44% of VSS at
``u_slice_6`` in each revision, each slice's 24.0 mW on one node. The own
check reads 0.584% and 0.552%.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base revision
     - Second revision
   * - Slice setup WNS, SS / hold WNS, FF
     - +17.9 / +3.8 ps
     - same slice
   * - Top setup WNS, SS
     - +71.2 ps
     - +68.3 ps
   * - Top hold WNS, FF
     - +5.4 ps
     - +12.9 ps
   * - Port skew / clock-pin slew (sign-off)
     - 8.0 / 18.4 ps
     - 7.9 / 19.6 ps
   * - Top power (workload)
     - 195.3 mW
     - 195.3 mW
   * - Flat timing, func SS setup / FF hold
     - +23.1 / +4.6 ps
     - +22.8 / +4.6 ps
   * - Flat hold through a slice port, FF
     - +7.5 ps
     - +16.4 ps
   * - Worst north leg
     - 231.4 ps
     - 257.9 ps
   * - Top registers' skew, SS
     - 18.8 ps
     - 21.9 ps
   * - Worst clock-pin slew, SS
     - 27.8 ps
     - 29.2 ps
   * - Slice clock pin spread, SS
     - 9.6 ps
     - 6.0 ps
   * - Top registers' mean after the slices', SS / FF
     - +14.3 / -3.2 ps
     - +14.3 / -3.0 ps
   * - Earliest top register before the latest slice's, FF
     - 12.9 ps
     - 11.1 ps
   * - Top cells (own) / all cells
     - 7,192 / 194,208
     - 7,188 / 194,204
   * - SLVT share, top / all
     - 0.8% / 4.5%
     - 1.1% / 4.5%
   * - Own static drop, VDD / VSS
     - 0.584 / 0.552%
     - 0.584 / 0.552%


Figures that got worse
----------------------

None: every figure above equals that of the run of commit b11528b. The
figures that got worse in that run against the run of commit 05dbdcd are
listed in runs/make_signoff_b11528b.rst and stand as they were.

Not run
-------

- The lock check inside the clone (not applicable without the lock folder;
  CI runs it).
- DRC on the other windows of each die: the command's deck ran on 36 of the
  slice's 138 windows, 276 of the base revision's 1,377 and 266 of the
  second revision's 1,326, as the command draws them.
