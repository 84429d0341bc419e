Whole sign-off run of commit 74503bb (release 1.2.2)
====================================================

Commit 74503bb routes the top's clock nets between buffers on M6 and M7
(``route(clock_layers)`` in the top's settings, doc/floorplan.rst, Routing
and streaming). Release 1.2.1's base top had routed the west half of its
clock trunk in short hops between M3, M4 and M5 and missed the
earliest-register target of the clock distribution (28.1 ps against 20 ps
at FF, runs/release_1_2_1_build.rst, The clock distribution miss). This run
lays both tops out again on the unchanged slice and decides release 1.2.2.

How the run was made
--------------------

``make signoff`` was started once in a clean clone of this repository at
commit 74503bb, with a build folder of its own under ``/var/cache`` and an
empty ``HOME``, at 20:37:58 UTC on 2026-12-30, on the AMD EPYC host, with
the thread counts of the make files. It ended at 22:55:49 with
``signoff: every step passed``.

The folder was not empty at the start: it held the slice's stage files up to
its views, built by ``make slice-views`` in another checkout at commit
7042a2e, whose slice inputs are the same files as 74503bb's, and copied in
before the start. ``make signoff`` then rebuilt none of the slice's stages
and only streamed its GDS. The slice's ``final.odb`` (bcdc284f...),
``final.gds`` (859fd213...) and LEF (80aeff1a...) have the bytes of
release 1.2's and 1.2.1's manifests. Every stage of both tops ran in this
run from synthesis on.

Step times (s): slice-final 9 (GDS only), slice-views 2, top-place 133,
signoff-slice 1,678 beside top-gds 3,616 and top-rev2-gds 5,586,
signoff-top with signoff-top-rev2 1,794, then every own check and
``handoff`` (170), all passed.

Stages of the tops (flow figures on the extracted wires)
--------------------------------------------------------

- Base top: repair at global routing to setup +17.9 ps and hold +12.1 ps;
  detailed routing (1,632 s) with 0 violations. The repair stage
  ``6_eco`` (1,548 s) ran one round: the trunk's slice pins read 203.2 to
  214.3 ps at SS (11.1 ps), so no leaf was trimmed; 8 clock buffers sized
  or added, 29 cells in all, routed setup +54.1 ps, hold +8.2 ps.
  ``6_vt`` swapped nothing; ``6_hold`` read hold +9.4 ps at FF, over its
  8 ps margin, and passed the database on. Final: setup +57.1 ps at SS
  (``core_clk`` +65.0 ps), hold +9.4 ps at FF; ``hclk`` hold +10.8 ps
  at FF.
- Second revision: global routing after repair +12.9 / +10.1 ps; detailed
  routing (1,693 s) with 0 violations; ``6_eco`` (1,720 s) one round:
  the slice pins read 195.8 to 215.9 ps at SS (20.1 ps against the aim of
  12 ps), so a trim buffer went ahead of the leaves of slices 4 to 7,
  21 clock buffers sized or added, 20 cells in all; routed, the pins read
  214.4 to 220.9 ps (6.5 ps), setup +75.9 ps, hold +8.7 ps; ``6_vt``
  swapped nothing; ``6_hold``
  (1,779 s) read hold +2.5 ps at FF on ``6_vt``'s database, in which nothing
  was swapped (the repair stage had read +8.7 ps after its routing), added or resized 21 cells
  (``BUFx2_ASAP7_75t_R``), routed 9,258 nets again with 0 violations, to
  setup +73.7 ps and hold +8.5 ps. This is the first whole run in which
  the hold stage repaired a top.

The clock trunk in the base top's ``final.odb``, read per layer with
OpenDB's wire decoder: the root net runs 126.4 um on M6 and 4.2 um on M7,
the west repeater's net 63.0 um on M6 and 13.2 um on M7, the east
repeater's 62.7 um on M6 and 13.6 um on M7; neither half has an M3 to M5
segment longer than 0.4 um. The slice pins read 206.8 to 218.6 ps at SS
and 132.0 to 142.1 ps at FF (release 1.2.1: 149.7 to 168.8 ps at FF, with
slices 2 and 3 the latest).

Sign-off (``signoff run --record``, signoff 1.6d)
-------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Figures
   * - ``opa_slice``
     - SIGNOFF PASS (26 passed)
     - the same figures as release 1.2 and 1.2.1: setup +17.1 ps at SS,
       hold +4.3 ps at FF, 24.17 mW, port skew 21.2 ps, clock-pin slew
       33.9 ps, mutants 29 of 30 and 20 of 20, coverage 100%
   * - ``opa_top``
     - SIGNOFF OPEN (27 passed; open: ir)
     - setup +59.2 ps at SS (``rx_in_valid`` into the enable of
       ``u_rx_stage_0.u_data_gate.u_icg``); hold +7.1 ps at FF in both
       modes (``cmd_data[23]`` into ``u_cmd_port.command_data[23]``);
       port skew 10.2 ps, clock-pin slew 19.9 ps; 195.36 mW; wire
       303,141 um; cell area 1,296.8 um2; DRC, LVS, equivalence,
       crossings, mutants 28 of 30 and 20 of 20, coverage 100% of 478
       lines and 185 branches pass
   * - ``opa_top_rev2``
     - SIGNOFF OPEN (28 passed; open: ir)
     - setup +81.3 ps at SS (the same clock gate enable); hold +12.2 ps at
       FF (``u_access_fabric.acc_req_wdata[76]`` into the scan input of
       ``acc_req_wdata[75]``); port skew 8.9 ps, clock-pin slew 21.0 ps;
       195.38 mW; wire 293,503 um; frozen, DRC, LVS, equivalence,
       mutants and coverage pass

The ir item of both tops gives 2.6433% of VDD at ``u_slice_5`` and
2.435% of VSS at ``u_slice_6``, the single-node figure of every earlier
run (``tool:`` rows in signoff/pending). The ``lock`` item reads N/A in
the clone, which has no lock beside it. runs/signoff.csv is the file that
this run rewrote; the hand-off manifests are
runs/handoff_manifest_1.2.2_base.txt and runs/handoff_manifest_1.2.2_rev2.txt.

Own checks
----------

Each ran as a step of the same run and passed; the figures are copied from
the steps' logs.

.. list-table::
   :header-rows: 1

   * - Check
     - Base revision
     - Second revision
   * - Clock distribution (7 judged)
     - skew 24.4 ps, slew 28.6 ps, slice pin spread 11.8 ps, balance
       14.9 ps at SS; slew 22.3 ps, balance 3.0 ps, earliest register
       14.1 ps at FF (target 20)
     - skew 19.7 ps, slew 28.3 ps, slice pin spread 6.9 ps, balance
       14.7 ps at SS; slew 21.8 ps, balance 3.7 ps, earliest register
       14.5 ps at FF
   * - Flat timing, func
     - setup +30.6 ps at SS, hold +8.5 ps at FF; ``cmd_ready`` falls
       415.9 ps after ``core_rst_n`` at SS (slack +57.1 ps against
       473 ps), 224.2 ps at FF
     - setup +30.6 ps at SS, hold +8.5 ps at FF; ``cmd_ready`` 387.4 ps
       at SS (+85.6 ps), 205.4 ps at FF
   * - Flat timing, shift
     - setup +698.5 ps at SS, hold +6.9 ps at FF
     - setup +667.5 ps at SS, hold +7.9 ps at FF
   * - North legs (450 ps)
     - 232.4 ps at ``u_slice_2/seq_step[8]``
     - 252.3 ps at ``u_slice_6/core_rst_n``
   * - Cell count
     - 196,437 cells (top 7,149), 24 SRAMs, 3,131 spares (1.59%)
     - 196,519 cells (top 7,231), 24 SRAMs, 3,142 spares (1.60%)
   * - Vt share (32% SLVT)
     - slice 4.6%, top 0.9%, total 4.5%
     - top 0.9%, total 4.5%
   * - Slices' drop
     - 0.584% of VDD at ``u_slice_6``, 0.552% of VSS at ``u_slice_0``
     - the same
   * - Scan, reset, ``check-rev2``
     - slice chain 3,439 flops; top 1,536 bits, 0 wrong; reset releases
     - 1,536 bits, 0 wrong; ``check-rev2`` 1,289 comparisons, 0 differ

The planted faults of the clock distribution, north legs, drop, scan,
and ``check-rev2`` checks ran as steps of their own and were caught.
``make check-clock-distribution`` failed on release 1.2.1's base top
(earliest register 28.1 ps) and passes on this one.

Figures that got worse than release 1.2.1's, and what was read
--------------------------------------------------------------

- Base top setup +59.2 ps against +68.1 ps. The worst endpoint is the
  enable of the receive stage's clock gate, the endpoint of the second
  revision's worst path in releases 1.2 and 1.2.1. In this run the enable
  arrives at 1,080.7 ps at SS, through ``input351``, ``wire2699`` and
  ``wire2698`` (81.8 ps, 82.5 ps slew at the pin), and the gate's clock at
  1,244.7 ps (setup time 76.8 ps). Release 1.2.1's base database is not
  kept, so its path at this endpoint was not compared.
- Base top core clock skew at SS 24.4 ps against 18.0 ps (target 39 ps):
  the top's registers are clocked from 439.6 ps
  (``u_sequencer.step_stage[6]``) to 464.0 ps
  (``u_rx_stage_1.out_data[87]``). The cause was not read.
- ``cmd_ready`` falls 415.9 ps after ``core_rst_n`` at SS against 408.9 ps
  (473 ps allowed).
- Wire: base top 303,141 um against 298,436 um (+1.6%), second revision
  293,503 um against 291,797 um (+0.6%). The cause was not read.

The second revision's hold at FF read +8.7 ps at the end of the repair
stage and +2.5 ps at the start of the hold stage, on the same wires. The
hold stage's 20 worst hold endpoints (``reports/6_hold_before.txt``) are
the command port's data registers and the slices' scan inputs, which the
input ports ``cmd_data`` and ``scan_in`` feed: ``u_cmd_port.command_data[0]``
+2.5 ps, ``u_slice_1/scan_in`` +3.0 ps, ``u_slice_3/scan_in`` +3.3 ps. The
port budgets count from a reference register (``-reference_pin``), the one
nearest the mean register arrival when the constraints are read, and the
repair stage reads them once, before its trim put buffers ahead of four
leaves. A scratch probe outside make (OpenROAD on two threads, in the run's
checkout, with the stage's loading and constraint scripts and the stages'
own SPEF files) read:

- ``6_route.odb`` with ``6_eco_routed.spef``, the repair stage's start:
  reference register ``u_rx_stage_0.out_data[103]``, hold +9.4 ps at FF
  (the stage's own figure);
- ``6_vt.odb`` with ``6_hold_routed.spef``, the hold stage's start:
  reference register ``u_rx_stage_1.out_data[116]``, hold +2.5 ps at FF
  (``cmd_data[0]``), ``scan_in[1]`` +3.0 ps;
- the same, with the minimum input delays of ``cmd_valid``, ``cmd_data``
  and the core clock's ``scan_in`` ports set back to
  ``u_rx_stage_0.out_data[103]``: hold +8.7 ps (``cmd_data[0]``),
  ``scan_in[1]`` +9.3 ps, the repair stage's last figure.

So the repair stage's last timing counts the port paths from a register
that its own trim moved away from the mean. The hold stage repaired them
here; the repair stage does not read the constraints again after its trim.

Better than release 1.2.1: the second revision's setup (+81.3 against
+61.2 ps) and hold (+12.2 against +5.5 ps), the base top's hold (+7.1
against +5.9 ps), flat timing's hold (+8.5 and +6.9 ps against +6.9 and
+2.2 ps), the north legs (232.4 against 258.8 ps).

Second build from an empty folder (build B)
-------------------------------------------

A second ``make signoff`` of commit 74503bb ran in another clean clone under
``/var/cache`` (36 characters deep) with an empty build folder and an empty
``HOME``, from 03:16:11 to 06:41:49 UTC on 2026-12-31 (3 h 26 min), on the
same host with the make files' thread counts, beside CI runs and scratch
probes for part of the time. It ended with ``make exit 0`` and
``signoff: every step passed``. Step times (s): slice-final 3,311 (the
slice's repair stage met in its first round), slice-views 71, top-place
163, signoff-slice 1,857 beside top-gds 3,884 and top-rev2-gds 5,905,
signoff-top with signoff-top-rev2 2,060, then every own check and
``handoff`` (179).

Verdicts: slice SIGNOFF PASS, both tops SIGNOFF OPEN on ir alone.
``scripts/compare_builds.py`` on the two build folders: 115 files, 115 the
same, 0 differ, 0 missing; both hand-off manifests and the rewritten
runs/signoff.csv are byte-identical to the first run's, and the own checks'
result lines of the clock distribution and flat timing are the same. The
figures above therefore hold for a build from an empty folder too.

Not done in this run
--------------------

- The tops were not rebuilt on a second host or CPU kind.
- The layout pictures were drawn afterwards from this run's databases with
  ``scripts/layout_picture.py`` and the arguments of the make file's
  picture rules.
