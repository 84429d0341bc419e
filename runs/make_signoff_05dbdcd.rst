Whole sign-off run of commit 05dbdcd
====================================

``make signoff`` was run once as a whole on commit 05dbdcd, in a clean clone
of this repository with its own build folder under ``/var/cache``, with an
empty ``HOME`` and the thread counts of the make files (4 a stage, 8 for the
slice's detailed routing, 6 for each top's, ``signoff run -j 3`` at the slice
and ``-j 6`` at each top). It started at 13:56 UTC and ended at 15:56 UTC
(119 minutes).

The same clone had built the slice first, from an empty build folder, with
``make slice-final slice-views`` on commit dfdd2ec (11:55 to 12:55 UTC,
59.5 minutes). The slice's inputs are the same in both commits, so the whole
run found every slice stage's stamp unchanged and went on from the top's
placement. The slice's views came out byte-identical to those of the whole
run of commit 740235f (runs/make_signoff_740235f.rst).

The run ended with ``signoff: failed: signoff-top
check-clock-distribution-rev2``. The base revision's sign-off run failed on
one pin's slew; a threshold-voltage ECO stage was then added to the flow and
run on the same routed database (commit 77a89c2, see below).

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
     - stamps unchanged (built in 3,571 s beforehand, see above)
     - 1
   * - 2
     - ``slice-views``
     - passed
     - stamps unchanged
     - 1
   * - 3
     - ``top-place``
     - passed
     - base revision placed
     - 140
   * - 4
     - ``signoff-slice``
     - passed
     - SIGNOFF PASS, 26 passed
     - 4234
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
     - ``signoff-top``
     - FAILED
     - SIGNOFF FAIL, 26 passed; failed: electrical (one pin's slew); open: ir (tool item)
     - 2016
   * -
     - ``signoff-top-rev2``
     - passed
     - SIGNOFF OPEN, 28 passed; open: ir (tool item)
     -
   * - 6
     - ``check-floorplan``
     - passed
     - 8 passed, 0 failed
     - 72
   * -
     - ``check-rev2``
     - passed
     - slices, kept pins and the 122 slice cells of both GDS the same
     -
   * -
     - ``check-rev2-faults``
     - passed
     - both planted faults caught
     -
   * -
     - ``check-reset-sim``, ``check-reset-sim-rev2``
     - passed
     - PASS on the gate netlists of each revision
     -
   * - 7
     - ``check-scan-slice``, ``check-scan-slice-faults``
     - passed
     - PASS, 3,439 flops; the cut chain fails
     - 40
   * -
     - ``check-scan-top``, ``check-scan-top-faults``, ``check-scan-top-rev2``
     - passed
     - PASS, chains 8 and 9 in both revisions; both cut chains fail
     -
   * - 8
     - ``check-cell-count``, ``-rev2``
     - passed
     - 194,209 and 194,179 cells, 24 SRAMs
     - 399
   * -
     - ``check-vt-share``, ``-rev2``
     - passed
     - SLVT 4.6% slice; top 0.8% and 1.0%; 4.5% all
     -
   * -
     - ``check-flat-timing``, ``-rev2``
     - passed
     - func SS setup +23.1 and +22.9 ps, FF hold +4.6 and +3.9 ps; shift passes
     -
   * - 9
     - ``check-ir-slices``, ``-rev2``
     - passed
     - 0.584% of VDD and 0.552% of VSS in each
     - 11
   * - 10
     - ``check-ir-slices-faults``
     - passed
     - both planted faults caught
     - 13
   * - 11
     - ``check-clock-distribution``
     - passed
     - 7 of 7 figures within their targets
     - 49
   * -
     - ``check-clock-distribution-rev2``
     - FAILED
     - earliest register 28.5 ps before the latest slice's registers at FF (target 20)
     -
   * -
     - ``check-north-legs``, ``-rev2``
     - passed
     - worst leg 227.7 and 255.6 ps against 450 ps
     -
   * - 12
     - ``check-clock-distribution-faults``, ``check-north-legs-faults``
     - passed
     - every planted fault caught
     - 58
   * - 13
     - ``handoff``
     - passed
     - both revisions' sets written, 23 files each
     - 126

Inside step 4 the top's stages took, base and second revision: placement 49
and 48 s, clock trees 88 and 84 s, global routing 287 and 105 s (24 and 12
congestion iterations), detailed routing 1,753 and 1,777 s, repair 2,039 and
1,942 s, final 45 and 44 s.

Figures
-------

.. code-block:: text

   SIGNOFF PASS opa_slice: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF FAIL opa_top (not signed off): 26 passed; failed: electrical; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults, record
           fail slew/func/SS: 1 pins over; worst output810/A 0.3227 ns (at most 0.32)
   SIGNOFF OPEN opa_top_rev2 (not signed off): 28 passed; open: ir; not applicable: lock, antenna, rebuilt, faults, record
   clock_distribution: FAIL, 1 of 7 judged figures missed (fast earliest_top) on build/opa_top_rev2/final.odb

The lock check is not applicable in the clone, which has no lock folder
beside it. CI compares the limits with the lock on every landing.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run of 740235f
     - Base revision
     - Second revision
   * - Slice setup WNS, SS / hold WNS, FF
     - +17.9 / +3.8 ps
     - +17.9 / +3.8 ps (same slice)
     - same slice
   * - Top setup WNS, SS
     - +54.2 ps
     - +66.2 ps
     - +69.8 ps
   * - Top hold WNS, FF
     - +6.8 ps
     - +4.8 ps
     - +1.8 ps
   * - Port skew / clock-pin slew (sign-off)
     - 7.3 / 32.0 ps
     - 10.7 / 18.4 ps
     - 26.2 / 18.8 ps
   * - Top power (workload)
     - 195.5 mW
     - 195.3 mW
     - 195.3 mW
   * - Flat timing, func SS setup / FF hold
     - +22.9 / +4.6 ps
     - +23.1 / +4.6 ps
     - +22.9 / +3.9 ps
   * - Flat hold through a slice port, FF
     - +16.3 ps
     - +8.5 ps
     - +3.9 ps
   * - Worst north leg
     - 233.9 ps
     - 227.7 ps
     - 255.6 ps
   * - Top registers' skew, SS
     - 13.3 ps
     - 23.4 ps
     - 35.9 ps
   * - Worst clock-pin slew, SS
     - 35.7 ps
     - 27.7 ps
     - 28.9 ps
   * - Slice clock pin spread, SS
     - 13.9 ps
     - 12.5 ps
     - 10.8 ps
   * - Top registers' mean after the slices', SS / FF
     - +0.5 / -10.7 ps
     - +10.3 / -5.2 ps
     - +9.2 / -4.6 ps
   * - Earliest top register before the latest slice's, FF
     - 22.3 ps
     - 16.3 ps
     - 28.5 ps
   * - Top cells (own) / all cells
     - 7,534 / 194,550
     - 7,193 / 194,209
     - 7,163 / 194,179
   * - Own static drop, VDD / VSS
     - 0.584 / 0.552%
     - 0.584 / 0.552%
     - 0.584 / 0.552%

Figures that got worse
----------------------

- The base top's hold slack at FF fell from +6.8 to +4.8 ps, and flat hold
  through a slice port from +16.3 to +8.5 ps. The top's groups now sit 8 ps
  (the clock gates' 14 ps) after the slices' mean register arrival at SS,
  where they sat at it, so that paths from a slice into the top's registers
  are captured later. Both still pass.
- The top registers' skew at SS rose from 13.3 to 23.4 ps, within the 39 ps
  target: the gated groups now sit 6 ps after the others on purpose.
- The second revision's figures are new. Its hold at FF (+1.8 ps) is the
  thinnest margin of the design.

The second revision's clock miss
--------------------------------

One register of receive stage 1's gated tree, ``u_rx_stage_1.out_data[1]``,
hangs from the tree's first level (``clknet_1_0__leaf_u_rx_stage_1.data_clk``,
a net that also drives the tree's leaf buffers) and so is clocked 31.5 ps
before the group's mean at SS (431.5 ps against 463.0 ps) and 18.9 ps at FF.
It alone sets the earliest register. The stage moves only leaves, and nets
that drive both buffers and registers are not leaves. The fix is to give such
a register a buffer of its own at the tree stage; it has not been run.

Threshold-voltage ECO of the base revision
------------------------------------------

The base revision's one failing item was the slew at the port buffer of
``rx_out_data[67]`` (``output810/A``, 322.7 ps at SS against 320 ps), on a
net from ``wire2000`` (BUFx12f, RVT, in the channel east of slice 6) to the
east edge. The repair stage repairs only timing. ``repair_design`` on the
extracted wires, tried first in that stage (commit 5f07558), found the pin
but counted the net as repaired without a change, since it times its
candidates on estimated wires (EST-0027). That trial was stopped and is not part of the
flow. On the run's final database, the same driver in LVT gives 316.1 ps and
in SLVT 312.2 ps.

Commit 77a89c2 adds the stage ``6_vt`` between the repair stage and the
final stage (``flow/top/vt_find.tcl``, ``flow/top/vt_apply.tcl``): on the
extracted wires, the driver of each pin over its slew limit takes the next
faster flavour of the same footprint, so no wire moves, and a database
without such a pin is passed on unchanged. It was run on the whole run's
routed base revision, in a copy of that build folder (clone of commit
77a89c2, ``make top-gds`` then ``make signoff-top``, 15:41 to 16:16 UTC),
where only the new stage and those after it ran:

.. code-block:: text

   vt_eco: 1 pins over their slew limit: output810/A
   vt_eco: wire2000 from BUFx12f_ASAP7_75t_R to BUFx12f_ASAP7_75t_L for output810/A
   SIGNOFF OPEN opa_top (not signed off): 27 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults, record

Setup at SS rose to +71.6 ps; hold at FF stayed +4.8 ps. Every own check of
the base revision was run again on that database in the same folder
(``check-floorplan``, ``check-rev2`` and its faults, ``check-reset-sim``,
``check-scan-top`` and its faults, ``check-cell-count``, ``check-vt-share``,
``check-ir-slices`` and its faults, ``check-clock-distribution`` and its
faults, ``check-north-legs`` and its faults, ``check-flat-timing``) and
passed, with the figures of the table above; ``make handoff`` wrote both
sets again. The clock figures are the same, since no clock cell changed.

The second revision was not rebuilt with the new stage. Its sign-off run in
the whole run found no pin over its slew limit (electrical, 13 of 13), which
is the stage's only trigger, so the stage would pass its database on
unchanged; that was reasoned, not run.

Not run
-------

- A whole ``make signoff`` of commit 77a89c2 or later from an empty folder.
- The second revision through the ``6_vt`` stage (see above).
