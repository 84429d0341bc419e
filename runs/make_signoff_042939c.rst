Whole sign-off run of commit 042939c (release 1.1)
==================================================

``make signoff`` was started once as a whole in a clean clone of this
repository at commit 042939c, with an empty build folder of its own under
``/var/cache`` and an empty ``HOME``, at 20:55:38 UTC on 2026-12-27, with the
thread counts of the make files. Nothing else ran on the host beside it. It
ended at 00:51:46 on 2026-12-28 (3 h 56 min) with ``make exit 0`` and
``signoff: every step passed``. The hand-off manifests read "checkout clean
at the start of make signoff" and name ``runs/signoff.csv`` as the one file
that the run rewrote itself (runs/handoff_manifest_1.1_base.txt and
runs/handoff_manifest_1.1_rev2.txt).

Commit 042939c adds two changes to commit 8c19e3b: the slice's repair after
global routing first splits wide high-fanout nets (design review S13), and
the slice's repair stage on the routed database repairs and routes a second
round when its own routed wires still miss (design review S12). Later
commits change the order in which ``make signoff`` runs its steps after a
failure, records and documents, not the flow's stages.

Steps
-----

.. list-table::
   :header-rows: 1

   * - Step
     - Target
     - Outcome
     - Time of the step (s)
   * - 1
     - ``slice-final``
     - passed: slice built from an empty folder, routed with 0 violations
     - 3,692
   * - 2
     - ``slice-views``
     - passed
     - 62
   * - 3
     - ``top-place``
     - passed
     - 166
   * - 4
     - ``signoff-slice``, ``top-gds``, ``top-rev2-gds``
     - passed (the slice's sign-off took 1,818 s)
     - 7,070
   * - 5
     - ``signoff-top``, ``signoff-top-rev2``
     - passed (the make targets pass on SIGNOFF OPEN with only ``tool:``
       items open)
     - 2,394
   * - 6
     - ``check-floorplan``, ``check-rev2``, ``check-rev2-faults``,
       ``check-reset-sim``, ``-rev2``
     - passed
     - 69
   * - 7
     - ``check-scan-slice``, ``-faults``, ``check-scan-top``, ``-faults``,
       ``check-scan-top-rev2``
     - passed
     - 49
   * - 8
     - ``check-cell-count``, ``-rev2``, ``check-vt-share``, ``-rev2``,
       ``check-flat-timing``, ``-rev2``
     - passed
     - 391
   * - 9, 10
     - ``check-ir-slices``, ``-rev2``, ``check-ir-slices-faults``
     - passed
     - 23
   * - 11, 12
     - ``check-clock-distribution``, ``-rev2``, ``check-north-legs``,
       ``-rev2``, and their faults
     - passed
     - 106
   * - 13
     - ``handoff``
     - passed
     - 146

Slice
-----

.. code-block:: text

   SIGNOFF PASS opa_slice: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record

Setup +12.5 ps at SS, hold +3.8 ps at FF, 24.14 mW, cell area 3,452.7 um2,
23,408 cells (count check), wire 185,822 um. The drop read 0.32% of VDD and
0.33% of VSS (estimate: the SRAMs' power views are typical only). Spares:
21 clusters of 313 cells, 40 of them flops, every site within 19.5 um of a
cluster; decap 5,666 cells, 1,412.6 um2.

The repair after global routing split 7 nets of 48 to 60 loads (the access
read multiplexer's selects, ``net1246`` among them) with one ``BUFx6f``
each, and then read setup +8.9 ps and hold -0.1 ps on the global routes.
The repair stage on the routed database read, before its repair, setup
+15.1 ps, hold -3.0 ps at FF (on a path from ``u_phase_gen.buffer_word[193]``) and no slew
or capacitance miss. It repaired 35 cells in round 1, routed every net
again with 0 violations, and read setup +17.8 ps, hold +3.8 ps and no
electrical miss on the new wires, so it ended after one round; the second
round was not needed and has not run in this or any other build.

Stage times: global placement 86 s, global routing with the repair 93 s,
detailed routing 1,598 s on 8 threads, the repair stage 1,664 s on 8
threads.

Tops
----

.. code-block:: text

   SIGNOFF OPEN opa_top (not signed off): 27 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults, record
   SIGNOFF OPEN opa_top_rev2 (not signed off): 28 passed; open: ir; not applicable: lock, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Base revision
     - Second revision
   * - Setup at SS, hold at FF (sign-off)
     - +75.3 ps, +2.5 ps
     - +79.1 ps, +10.3 ps
   * - Power (workload run)
     - 195.36 mW
     - 195.37 mW
   * - Cell area of the top's own cells
     - 1,299.7 um2
     - 1,296.0 um2
   * - Port skew and clock-pin slew (sign-off, worst of modes and corners)
     - 9.8 ps and 18.6 ps
     - 8.6 ps and 22.3 ps
   * - Static drop (sign-off, the ``tool:`` item)
     - 2.6433% of VDD, 2.435% of VSS
     - 2.6431% of VDD, 2.435% of VSS
   * - ``make check-ir-slices``
     - 0.584% of VDD, 0.552% of VSS
     - 0.584% of VDD, 0.552% of VSS
   * - Clock trim (slice pins at SS on routed wires, aim 12 ps)
     - 11.8 ps in round 1 (hold repaired, routed again), 13.6 ps in round
       2 (trimmed to an estimate of 9.0 ps), 11.4 ps in round 3
     - 20.9 ps in round 1 (trimmed to an estimate of 4.2 ps), 3.3 ps in
       round 2
   * - Clock check, 7 judged figures
     - all pass: skew 24.0 ps, slew 28.9 ps, slice pin spread 12.1 ps,
       balance 12.8 ps at SS; slew 22.7 ps, balance 4.2 ps, earliest
       register 13.7 ps at FF
     - all pass: skew 18.9 ps, slew 27.3 ps, slice pin spread 3.6 ps,
       balance 13.6 ps at SS; slew 20.7 ps, balance 1.6 ps, earliest
       register 15.0 ps at FF
   * - Flat timing, func: setup at SS, hold at FF
     - +29.9 ps, +3.8 ps
     - +29.9 ps, +3.8 ps
   * - Worst north leg (budget 450 ps)
     - 251.5 ps at ``u_slice_4/core_rst_n``
     - 257.7 ps at ``u_slice_0/seq_step[9]``
   * - Cells and SRAMs (count check)
     - 194,463 and 24 (top 7,199)
     - 194,460 and 24 (top 7,196)
   * - Spares
     - 3,133 cells, 1.61% of the functional cells (top 55 clusters of 629,
       24 flops, every site within 24.0 um)
     - 3,144 cells, 1.62% (top 56 clusters of 640, 24 flops, within
       24.8 um)
   * - Decap at the top
     - 4,561 cells, 1,175.6 um2
     - 4,597 cells, 1,212.3 um2
   * - SLVT share (slice, top, total)
     - 5.0%, 0.9%, 4.9%
     - 5.0%, 1.0%, 4.9%

The second revision's ``frozen`` check passed, and so did ``make
check-rev2`` and its planted faults. Scan shift passed through the slice's
chain (3,439 flops) and the top's chains, and the cut chains failed as they
must. Both reset simulations on the gate netlists passed.

The layout pictures doc/layout_slice.png, doc/layout_top.png and
doc/layout_top_rev2.png were drawn from this run's final databases with
``make slice-picture top-picture top-rev2-picture`` in the same clone after
the run; no stage was built again.

What this run does not show
---------------------------

- The slice's second repair round has not run: round 1 met here.
- The figures are those of one host. A build on another host gives the
  same verdicts but not the same bytes (runs/determinism.rst).
- The static drop stays a ``tool:`` item at both tops, with the same
  single-node figure as in every earlier run with signoff 1.6d.
