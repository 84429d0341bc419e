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

Own checks
----------

Each own check ran as a step of the same run and passed; the figures are
copied from the steps' logs.

.. list-table::
   :header-rows: 1

   * - Check
     - Base revision
     - Second revision
   * - Clock distribution (7 judged)
     - skew 18.5 ps, slew 28.5 ps, slice pin spread 5.6 ps, balance 15.9 ps
       at SS; slew 21.5 ps, balance 3.5 ps, earliest register 12.2 ps at FF
     - skew 19.7 ps, slew 27.9 ps, slice pin spread 10.6 ps, balance
       13.2 ps at SS; slew 22.2 ps, balance 5.2 ps, earliest register
       13.4 ps at FF
   * - Flat timing, func
     - setup +30.6 ps at SS, hold +8.5 ps at FF
     - setup +30.6 ps at SS, hold +8.5 ps at FF
   * - Flat timing, shift
     - setup +764.6 ps at SS, hold +6.5 ps at FF
     - setup +752.3 ps at SS, hold +8.5 ps at FF
   * - North legs (450 ps)
     - 244.8 ps at ``u_slice_3/acc_req_wdata[20]``
     - 242.5 ps at ``u_slice_6/core_rst_n``
   * - Cell count
     - 196,470 cells, 24 SRAMs, 3,133 spares (1.59%)
     - 196,453 cells, 24 SRAMs, 3,144 spares (1.60%)
   * - Vt share (32% SLVT)
     - slice 4.6%, top 0.8%, total 4.5%
     - top 0.9%, total 4.5%
   * - Slices' drop
     - 0.584% of VDD at ``u_slice_6``, 0.552% of VSS at ``u_slice_0``
     - the same
   * - Scan, reset, ``check-rev2``
     - scan chains of the slice and the top shift, reset releases
     - chains shift; ``check-rev2`` 1,289 comparisons, 0 differ

In release 1.1 the slice pin spread was 12.1 ps at the base top and 3.6 ps
at the second revision, and flat timing read +29.9 ps and +3.8 ps.

Figures that got worse, and their causes
----------------------------------------

Read from the sign-off paths and the routed databases of this run and of
the run of commit 042939c:

- Base top setup +54.3 ps against +75.3 ps. One endpoint alone, the receive
  bus output ``rx_out_data[142]``; the next worst endpoint, the enable of
  ``u_rx_stage_0.u_data_gate.u_icg``, reads +76.8 ps against +75.3 ps. The
  leg from ``u_rx_stage_1.out_data[142]`` to the east edge arrives at
  911 ps against 858 ps for release 1.1's worst output
  (``rx_out_data[16]``). The top's repair at global routing (stage
  ``5_grt``) put two long-wire buffers on it, ``wire3646`` at
  (443.2, 187.1) um and ``wire3645`` at (424.9, 236.5) um, so that the leg
  runs from ``wire1823`` at (445.8, 226.0) about 39 um south and back north
  before it turns east to ``output638`` at (507.8, 218.4); the buffer
  ``wire3645`` with its wire takes 104 ps. Release 1.1's worst output had a
  detour of the same kind (``wire3649`` at (440.5, 155.0) um). Neither
  stage was changed for this release; the detour follows the global route
  of a placement without mirroring.
- Second revision setup +66.5 ps against +79.1 ps, at the enable of
  ``u_rx_stage_0.u_data_gate.u_icg`` from ``rx_in_valid`` in both releases.
  The data arrive 6.3 ps sooner (1,070.1 against 1,076.4 ps), but the clock
  gate's clock arrives 9.6 ps sooner (1,246.5 against 1,256.1 ps, through
  the delay chain of ``clk_group_gate_9``), and its setup time is 9.3 ps
  longer (81.9 against 72.6 ps) because the enable's slew is 124.5 ps
  against 62.5 ps on the last leg from ``wire2681``.
- Second revision slice pin spread 10.6 ps against 3.6 ps (target 15 ps).
  The trunk's leaf trims differ: this run put a trim buffer ahead of the
  leaf of each west slice, 0 to 3 (``clk_trunk_leaf_0_trim`` BUFx6f, the
  others BUFx12f), and none ahead of slices 4 to 7, where release 1.1
  trimmed slices 0 and 1 with BUFx12f and slices 4 to 7 with BUFx3 and
  BUFx4f. The routed tree then reaches slices 0 to 3 at 217.1 to 220.5 ps
  and slices 4 to 7 at 209.9 to 213.9 ps at SS. The base top's spread fell from 12.1 ps to 5.6 ps.
- Slice port skew 21.2 ps against 17.3 ps (limit 47.2 ps). The earliest port
  register, ``u_halo.east_q[56]``, is clocked at 243.8 ps against 244.5 ps
  for release 1.1's ``u_halo.east_q[73]``, and the mean of the port
  registers moved from 261.9 to 265.0 ps: the slice's tree is longer to its
  registers (inner insertion 224.1 against 218.2 ps at SS, check-north-legs),
  built on a placement without mirroring (doc/floorplan.rst, Placement
  without mirroring).
- Slice clock-pin slew 33.9 ps against 30.1 ps (limit 60 ps), at the spare
  flop ``spare_c08_dff_1``, the far end of a leaf of five loads that runs
  37 um north and south along the west edge (``clknet_leaf_60_core_clk_regs``,
  y 20.3 to 57.2 um, driver BUFx12 at y 38.9 um). Release 1.1's worst pin
  was ``u_phase_gen.buffer_word[103]``.
- Slice cell area +26.4 um2 (+0.8%) and 253 more placed cells: the hold
  buffers of the 10 ps margin of the repair stage (1,506 HB cells against
  1,205).
- Slice decap 5,537 cells against 5,666 (1,378.4 against 1,412.6 um2): decap
  fills the free sites that the placement leaves, and the 301 more hold
  buffers take some of them.
- Spares' reach 19.6 um against 19.5 um (limit 22 um).
- Slice power +0.025 mW, of which clock power +0.028 mW (1.532 against
  1.504 mW): the longer tree of the slice.
- Base top wire +0.7% (298,142 against 296,004 um); the second revision's
  fell by 0.3% (288,972 against 289,874 um).

These are listed misses of the release's aim to keep release 1.1's margins
for the tops' setup and the second revision's slice pin spread. No stage
was changed for them in this release, since any change to a base stage
changes the base's bytes and needs a new release build.

Not done in this run
--------------------

- The layout pictures were drawn afterwards from this run's databases, with
  ``make slice-picture top-picture top-rev2-picture`` in its checkout, which
  rebuilt no stage.
