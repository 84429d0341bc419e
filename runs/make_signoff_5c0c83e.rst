Whole sign-off run of commit 5c0c83e (release 1.2)
==================================================

``make signoff`` was started once as a whole in a clean clone of this
repository at commit 5c0c83e, 42 characters deep, with an empty build folder
of its own under ``/var/cache`` and an empty ``HOME``, at 07:21:00 UTC on
2026-12-28, with the thread counts of the make files. Build B of the same
commit ran beside it (runs/determinism.rst, Release builds of commit
5c0c83e). It ended at 12:11:04 (4 h 50 min) with ``make exit 0`` and
``signoff: every step passed``. Its hand-off manifests are
runs/handoff_manifest_1.2_base.txt and runs/handoff_manifest_1.2_rev2.txt;
runs/signoff.csv is the file that the run rewrote itself.

Step times (s): slice-final 6,183 (one round of the slice's repair stage),
slice-views 86, top-place 229, signoff-slice with top-gds and top-rev2-gds
5,973 (the slice's sign-off 2,591), signoff-top with signoff-top-rev2
3,662, then every own check and ``handoff`` (180), all passed.

Figures (sign-off, ``signoff run --record``)
--------------------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (run of 042939c)
     - Release 1.2 (this run)
   * - Slice
     - SIGNOFF PASS, setup +12.5 ps at SS, hold +3.8 ps at FF, 24.14 mW
     - SIGNOFF PASS, setup +17.1 ps at SS, hold +4.3 ps at FF, 24.17 mW
   * - Base top
     - OPEN on ir, setup +75.3 ps, hold +2.5 ps, 195.36 mW
     - OPEN on ir, setup +54.3 ps, hold +8.2 ps, 195.33 mW
   * - Second revision
     - OPEN on ir, setup +79.1 ps, hold +10.3 ps, 195.37 mW
     - OPEN on ir, setup +66.5 ps, hold +11.4 ps, 195.37 mW
   * - Slice cell area, placed cells, wire
     - 3,452.7 um2, 23,721, 185,822 um
     - 3,479.1 um2, 23,974, 185,826 um
   * - Base top wire; second revision wire
     - 296,004 um; 289,874 um
     - 298,142 um; 288,972 um
   * - Slice port skew and clock-pin slew
     - 17.3 ps, 30.1 ps
     - 21.2 ps (``u_halo.east_q[56]``), 33.9 ps (``spare_c08_dff_1``)
   * - Slice spares' reach; slice decap
     - 19.5 um; 5,666 cells, 1,412.6 um2
     - 19.6 um (limit 22); 5,537 cells, 1,378.4 um2
   * - Static drop (``tool:`` item at both tops)
     - 2.6433% of VDD
     - 2.6433% of VDD at both tops

The slice's repair stage met in its first round: 7 delay cells trimmed, 363
hold buffers for 368 endpoints (RSZ-0064 at the 10 ps margin), setup
+17.9 ps and hold +4.9 ps on its own routed wires, the same database as the
scratch run of the stage on proof build A's routed slice.

Figures that got worse
----------------------

- Base top setup +54.3 ps against +75.3 ps, and second revision +66.5 ps
  against +79.1 ps. The paths have not been read yet; this is a listed miss
  of the release's aim to keep release 1.1's margins.
- Slice cell area +26.4 um2 (+0.8%) and 253 more placed cells: the hold
  buffers of the 10 ps margin (1,506 HB cells against 1,205).
- Slice power +0.025 mW, of which clock power +0.028 mW (1.532 against
  1.504 mW); slice port skew +3.9 ps and clock-pin slew +3.8 ps, both far
  inside their limits (47.2 ps and 60 ps); the clock tree is built on a
  placement without mirroring (doc/floorplan.rst, Placement without
  mirroring). The paths and the tree were not read further.
- Spares' reach 19.6 um against 19.5 um; decap 129 cells fewer. Not read
  further.
- Base top wire +0.7%.

Not done in this run
--------------------

- The own checks' figures (clock distribution, slice pin spread, flat
  timing, north legs) passed but were not copied into this record.
- The layout pictures were not drawn again; the README's are release
  1.1's.
