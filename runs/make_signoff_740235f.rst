Whole sign-off run of commit 740235f
====================================

``make signoff`` was run once as a whole, from a clean clone of this
repository into an empty build folder under ``/var/cache``, with an empty
``HOME`` and the thread counts of the make files (4 a stage, 8 for the slice's
detailed routing, 6 for each top's, ``signoff run -j 3`` at the slice and
``-j 6`` at each top). It started at 08:07 UTC on commit 5363a88.

The clone was moved forward three times while the run went on, each time
before any stage that the change touches had started, and every stage's stamp
records the content of the files it ran with:

.. list-table::
   :header-rows: 1

   * - Time (UTC)
     - Commit
     - Change
     - State of the run
   * - 08:23
     - 196953e
     - the top's repair stage without a placement estimate
     - slice in detailed routing
   * - 08:59
     - b93173a
     - incremental global routing ahead of the clock trim in the top's repair stage
     - slice in its repair stage
   * - 09:38
     - d3df10f
     - the clock trim delays an early slice pin ahead of its leaf
     - tops in detailed routing
   * - 10:36
     - 740235f
     - the north-leg check judges inputs only (it also took ``seq_ready``)
     - tops' sign-off runs; no own check started

The changes of 196953e and b93173a came from a development run of the top's
repair stage (runs/clock_distribution.rst). The slice's inputs are the same in
all five commits, so the run equals one of commit 740235f.

Steps
-----

Steps joined by a ``+`` in ``SIGNOFF_STEPS`` ran side by side, so a step's
time is that of its slowest target. The run took 3 hours 8 minutes, from
08:07 to 11:15 UTC, and ended with ``signoff: failed:`` and 13 targets, every
one but ``check-clock-distribution`` for want of the second revision.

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
     - slice routed and repaired, flow setup +17.9 ps, hold +20.3 ps
     - 4066
   * - 2
     - ``slice-views``
     - passed
     - SS, TT and FF views of the routed slice
     - 67
   * - 3
     - ``top-place``
     - passed
     - base revision placed
     - 187
   * - 4
     - ``signoff-slice``
     - passed
     - SIGNOFF PASS, 26 passed
     - 4004
   * - 
     - ``top-gds``
     - passed
     - base revision routed, repaired and streamed
     - 
   * - 
     - ``top-rev2-gds``
     - FAILED
     - global routing stopped on 107 overflows
     - 
   * - 5
     - ``signoff-top``
     - passed
     - SIGNOFF OPEN, 27 passed, open: ir (tool item)
     - 2069
   * - 
     - ``signoff-top-rev2``
     - FAILED
     - no second revision database
     - 
   * - 6
     - ``check-floorplan``
     - passed
     - 8 passed, 0 failed
     - 86
   * - 
     - ``check-rev2``
     - FAILED
     - no second revision database
     - 
   * - 
     - ``check-rev2-faults``
     - passed
     - both planted faults caught
     - 
   * - 
     - ``check-reset-sim``
     - passed
     - PASS on the gate netlists
     - 
   * - 
     - ``check-reset-sim-rev2``
     - FAILED
     - no second revision netlist
     - 
   * - 7
     - ``check-scan-slice``
     - passed
     - PASS, 3,439 flops
     - 70
   * - 
     - ``check-scan-slice-faults``
     - passed
     - the cut chain fails
     - 
   * - 
     - ``check-scan-top``
     - passed
     - PASS, chains 8 and 9 (1,108 and 85 flops)
     - 
   * - 
     - ``check-scan-top-faults``
     - passed
     - both cut chains fail
     - 
   * - 
     - ``check-scan-top-rev2``
     - FAILED
     - no second revision netlist
     - 
   * - 8
     - ``check-cell-count``
     - passed
     - 194,550 cells and 24 SRAMs
     - 434
   * - 
     - ``check-cell-count-rev2``
     - FAILED
     - no second revision database
     - 
   * - 
     - ``check-vt-share``
     - passed
     - SLVT 4.6% slice, 1.4% top, 4.5% all
     - 
   * - 
     - ``check-vt-share-rev2``
     - FAILED
     - no second revision database
     - 
   * - 
     - ``check-flat-timing``
     - passed
     - func SS setup +22.9 ps, FF hold +4.6 ps; shift passes
     - 
   * - 
     - ``check-flat-timing-rev2``
     - FAILED
     - no second revision run
     - 
   * - 9
     - ``check-ir-slices``
     - passed
     - 0.584% of VDD, 0.552% of VSS
     - 10
   * - 
     - ``check-ir-slices-rev2``
     - FAILED
     - no second revision database
     - 
   * - 10
     - ``check-ir-slices-faults``
     - passed
     - both planted faults caught
     - 14
   * - 11
     - ``check-clock-distribution``
     - FAILED
     - 2 of 7 figures miss (slew 35.7 ps at SS, earliest register 22.3 ps at FF)
     - 48
   * - 
     - ``check-clock-distribution-rev2``
     - FAILED
     - no second revision database
     - 
   * - 
     - ``check-north-legs``
     - passed
     - worst leg 233.9 ps against 450 ps
     - 
   * - 
     - ``check-north-legs-rev2``
     - FAILED
     - no second revision database
     - 
   * - 12
     - ``check-clock-distribution-faults``
     - passed
     - all three planted faults caught
     - 77
   * - 
     - ``check-north-legs-faults``
     - passed
     - a 200 ps budget fails
     - 
   * - 13
     - ``handoff``
     - FAILED
     - base set written (23 files), second revision's missing
     - 84

The second revision
-------------------

The second revision's global routing ended with 107 overflows after its 50
congestion iterations, and the stage stopped (GRT-0116):

.. code-block:: text

   M4              733866        152375           20.76%             3 /  0 / 37
   M6             1320803         94814            7.18%             2 /  0 / 38
   Total          6531655        587528            9.00%            11 /  3 / 107
   [WARNING GRT-0704] Try reduce the layer adjustment from 25% to 0%
   [ERROR GRT-0116] Global routing finished with congestion.

The base revision's global routing took 6 minutes. The second revision's
congestion report (``build/opa_top_rev2/reports/5_congestion.rpt``) puts 98
of its 104 marked overflows between x = 320 and 340 um, on the fence of
receive stage 1 at two thirds of the width. There the 257-bit legs into and
out of the stage, the stage's own 257 flops and the distribution copies of
the third slice pair, whose channel lies at 317 um, meet in a strip 18.4 um
high, half the base revision's 34.6 um. The nets named at those markers are
``rx_middle_data``, ``acc_req_wdata``, ``seq_step`` and ``seq_base`` bits and
the clock tree of the stage's gate. On a development database of the same
revision (placement of this RTL on the earlier slice views), three iterations
left 709 overflows with the layer adjustment of 0.25 and 157 with 0.10. On
the run's own clock-tree database of the second revision, global routing with
0.10 was still in its congestion iterations (42 of 50) when it was stopped
after 20 minutes, so the adjustment alone does not cure it. The next attempt
has to take wires out of that strip: copies placed clear of the receive
fences, and the stage's legs kept on M6 and M7 up to the fence.

Every later step that needs the second revision's database tried to build it
from its global routing again. A watcher stopped each of those rebuilds as it
started (``rev2_watch.log`` in the run folder), so that the base revision's
steps could finish. Those steps are listed as failed below.

Figures
-------

.. code-block:: text

   SIGNOFF PASS opa_slice: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF OPEN opa_top (not signed off): 27 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults, record
   flat_timing: func slow: RESULT setup_wns_ps 22.9 setup_tns_ps 0.0 hold_wns_ps 20.3 hold_tns_ps 0.0 parasitics read
   flat_timing: func fast: RESULT setup_wns_ps 198.5 setup_tns_ps 0.0 hold_wns_ps 4.6 hold_tns_ps 0.0 parasitics read
   clock_distribution: FAIL, 2 of 7 judged figures missed (slow slew, fast earliest_top) on build/opa_top/final.odb
   north_legs: 568 north input pins, worst leg 233.9 ps at u_slice_6/core_rst_n against the 450 ps budget

The lock check is not applicable in the clone, which has no lock folder
beside it. CI compares the limits with the lock on every landing. The run's
``--record`` rows are in runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (slice 38cfc0c, top 0d66c97)
     - This run
   * - Slice setup WNS, SS
     - +23.0 ps
     - +17.9 ps
   * - Slice hold WNS, FF
     - +4.0 ps
     - +3.8 ps
   * - Top setup WNS, SS
     - +40.9 ps
     - +54.2 ps
   * - Top hold WNS, FF
     - +5.1 ps
     - +6.8 ps
   * - Port skew at the top, SS
     - 28.9 ps
     - 7.3 ps
   * - Flat timing, func SS setup
     - -25.5 ps
     - +22.9 ps
   * - Flat timing, FF hold
     - +4.0 ps
     - +4.6 ps
   * - Worst north leg into a slice
     - 587.1 ps
     - 233.9 ps
   * - Top registers' skew, SS
     - 116.7 ps
     - 13.3 ps
   * - Slice clock pin spread, SS
     - 102.8 ps
     - 13.9 ps
   * - Worst clock-pin slew, SS
     - 98.4 ps
     - 35.7 ps
   * - Top cells (own)
     - 6,712
     - 7,534

Two figures got worse. The slice's setup slack fell by 5.1 ps and its hold
slack by 0.2 ps. The slice was rebuilt with the north inputs' early arrival
of -13 ps in place of -20 ps, which changed its hold repair after the clock
tree and so its placement. Its worst setup path (``power[31]`` to the mapper's
``product_sum``) lies inside the slice and was repaired to +17.9 ps in the
repair stage. The top's own cells grew by 822: 210 distribution copies and
their scan, the trunk, group roots and delay chains, and repair buffers.

Not run
-------

Nothing of the second revision past its clock tree: its routing, sign-off
run, own checks and hand-off views. ``check-rev2`` compares the routed
databases and GDS and could not run; its floorplan comparison runs in CI.
