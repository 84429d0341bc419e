Whole sign-off run of commit b11528b
====================================

``make signoff`` was run once as a whole in a clean clone of this repository
with an empty build folder of its own under ``/var/cache``, an empty ``HOME``
and the thread counts of the make files (4 a stage, 8 for the slice's detailed
routing and repair stage, 6 for each top's, ``signoff run -j 3`` at the slice
and ``-j 6`` at each top). It started at 18:34:14 UTC on commit 5e940dc and
ended at 21:36:14 UTC (182 minutes).

At 19:24:42 UTC, while the slice's stages ran, the clone was moved forward to
commit b11528b. That commit differs from 5e940dc in ``flow/top/clock_trim.tcl``
alone (one variable renamed, which 5e940dc had let overwrite the repair stage's
list of cells to lock, see runs/clock_distribution.rst) and in the floorplan
document. No top stage had started: the build folder held only the slice's
files, and the slice's inputs are the same in both commits. Every top stage,
every sign-off run and every own check therefore ran on the files of commit
b11528b. The slice's views came out byte-identical to those of the whole runs
of commits 05dbdcd and 740235f.

Two earlier attempts of this session were stopped and are not records: one on
commit c2fbd99, whose slice routing was ended by a mistaken process kill at
17:34 UTC, and one on commit b0753fe, stopped at 18:34 UTC during the top's
global routing once development run ``branch`` showed that its second
revision would miss the slice pin spread (runs/clock_distribution.rst).

The run ended with ``signoff: failed: check-scan-top check-cell-count
check-cell-count-rev2 check-north-legs-rev2``. None of the four judged the
design: each stopped in the threshold-voltage stage before its check began.
That stage, with no swap to make, passed the repair stage's database on as a
copy that kept the source's date, older than the stage's stamp, so every make
call ran the stage again; in the check steps, several makes of one revision
ran it at once and overwrote each other's ``6_vt.spef`` (``STA-1670``, a SPEF
syntax error). Commit c2946db dates the copy. In the same folder, moved to
commit c2946db, ``make top-final top-rev2-final`` ran the stage once more for
each revision (no swaps; ``final.odb`` and every later file unchanged), and
the four targets were run again one after another with the sign-off target's
own variables (21:37 to 21:39 UTC, ``build/signoff_steps_rerun``). All four
passed. Every other step passed in the run itself.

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
     - 3,240
   * - 2
     - ``slice-views``
     - passed
     - views at SS, TT and FF, one session each
     - 50
   * - 3
     - ``top-place``
     - passed
     - base revision placed
     - 146
   * - 4
     - ``signoff-slice``
     - passed
     - SIGNOFF PASS, 26 passed
     - 4,705
   * -
     - ``top-gds``
     - passed
     - base revision routed (0 violations), repaired and streamed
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
     - 1,928
   * - 6
     - ``check-floorplan``, ``check-rev2``, ``check-rev2-faults``,
       ``check-reset-sim``, ``-rev2``
     - passed
     - 17 floorplan checks (9 slice, 8 top); 1,244 comparisons the same; both planted faults
       caught; reset PASS on both gate netlists
     - 82
   * - 7
     - ``check-scan-slice``, ``check-scan-slice-faults``,
       ``check-scan-top-faults``, ``check-scan-top-rev2``
     - passed
     - 3,439 slice flops shift; both top chains shift; every cut chain fails
     - 35
   * -
     - ``check-scan-top``
     - FAILED in the run (stage race); passed when run again
     - PASS, 1,537 bits compared, 0 wrong
     -
   * - 8
     - ``check-vt-share``, ``-rev2``, ``check-flat-timing``, ``-rev2``
     - passed
     - SLVT 4.5% in all; flat timing passes in both modes at SS and FF
     - 369
   * -
     - ``check-cell-count``, ``-rev2``
     - FAILED in the run (stage race); passed when run again
     - 194,208 and 194,204 cells, 24 SRAMs
     -
   * - 9
     - ``check-ir-slices``, ``-rev2``
     - passed
     - 0.584% of VDD and 0.552% of VSS in each
     - 9
   * - 10
     - ``check-ir-slices-faults``
     - passed
     - both planted faults caught
     - 11
   * - 11
     - ``check-clock-distribution``, ``-rev2``, ``check-north-legs``
     - passed
     - 7 of 7 clock figures within their targets in each revision
     - 63
   * -
     - ``check-north-legs-rev2``
     - FAILED in the run (stage race); passed when run again
     - worst leg 257.9 ps against 450 ps
     -
   * - 12
     - ``check-clock-distribution-faults``, ``check-north-legs-faults``
     - passed
     - every planted fault caught
     - 87
   * - 13
     - ``handoff``
     - passed
     - both revisions' sets written, 23 files each
     - 195

Inside step 4 the top's stages took, base and second revision: placement 48
and 37 s, clock trees 69 and 92 s, global routing 296 and 126 s, detailed
routing 1,882 and 2,123 s, repair 1,684 and 2,186 s, threshold-voltage stage
32 and 30 s (no swap in either), final 46 and 31 s. The slice's detailed
routing took 1,603 s and its repair stage 1,289 s.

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
open item at each top is the static drop, the tool item of signoff/pending:
2.64% of VDD at ``u_slice_5`` and 2.44% of VSS at ``u_slice_6``, each slice's
24.0 mW on one node; the own check reads 0.584% and 0.552%.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run of 05dbdcd (base after 77a89c2's ECO stage)
     - Base revision
     - Second revision
   * - Slice setup WNS, SS / hold WNS, FF
     - +17.9 / +3.8 ps
     - +17.9 / +3.8 ps
     - same slice
   * - Top setup WNS, SS
     - +71.6 / +69.8 ps
     - +71.2 ps
     - +68.3 ps
   * - Top hold WNS, FF
     - +4.8 / +1.8 ps
     - +5.4 ps
     - +12.9 ps
   * - Port skew / clock-pin slew (sign-off)
     - 10.7 / 18.4 ps; 26.2 / 18.8 ps
     - 8.0 / 18.4 ps
     - 7.9 / 19.6 ps
   * - Top power (workload)
     - 195.3 mW
     - 195.3 mW
     - 195.3 mW
   * - Flat timing, func SS setup / FF hold
     - +23.1 / +4.6 ps; +22.9 / +3.9 ps
     - +23.1 / +4.6 ps
     - +22.8 / +4.6 ps
   * - Flat hold through a slice port, FF
     - +8.5 / +3.9 ps
     - +7.5 ps
     - +16.4 ps
   * - Worst north leg
     - 227.7 / 255.6 ps
     - 231.4 ps
     - 257.9 ps
   * - Top registers' skew, SS
     - 23.4 / 35.9 ps
     - 18.8 ps
     - 21.9 ps
   * - Worst clock-pin slew, SS
     - 27.7 / 28.9 ps
     - 27.8 ps
     - 29.2 ps
   * - Slice clock pin spread, SS
     - 12.5 / 10.8 ps
     - 9.6 ps
     - 6.0 ps
   * - Top registers' mean after the slices', SS / FF
     - +10.3 / -5.2 ps; +9.2 / -4.6 ps
     - +14.3 / -3.2 ps
     - +14.3 / -3.0 ps
   * - Earliest top register before the latest slice's, FF
     - 16.3 / 28.5 ps
     - 12.9 ps
     - 11.1 ps
   * - Top cells (own) / all cells
     - 7,193 / 194,209; 7,163 / 194,179
     - 7,192 / 194,208
     - 7,188 / 194,204
   * - SLVT share, top / all
     - 0.8% / 4.5%; 1.0% / 4.5%
     - 0.8% / 4.5%
     - 1.1% / 4.5%
   * - Own static drop, VDD / VSS
     - 0.584 / 0.552%
     - 0.584 / 0.552%
     - 0.584 / 0.552%

Figures that got worse
----------------------

- Flat hold through a slice port in the base revision, from +8.5 to
  +7.5 ps; the design's flat hold is +4.6 ps in both revisions, as before.
- The worst north leg, from 227.7 to 231.4 ps and from 255.6 to 257.9 ps,
  against the 450 ps budget.
- The top registers' mean at SS, from +10.3 to +14.3 ps after the slices'
  registers (target within 20 ps). The trim now aims the groups at the
  slices' pins as they are, where it saw them up to 10 ps early before; that
  is the likely cause, not proved.
- The second revision's SLVT share of its own cells, from 1.0 to 1.1%.

Not run
-------

- ``make signoff`` of commit c2946db or later from an empty folder. The run
  above started on 5e940dc, moved to b11528b before any top stage, and its
  four stopped checks were run again on c2946db.

  The whole run of commit f1fa018 (runs/make_signoff.rst) later ran from an
  empty folder with the flow of c2946db; every step passed in that run and
  every figure above came out the same.
