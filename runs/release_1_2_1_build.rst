Release 1.2.1 build: command port repair
========================================

Release 1.2.1 clears ``cmd_ready`` asynchronously when ``core_rst_n``
falls (commit c2aa5ff). Before it, ``cmd_ready`` was a register with a
synchronous clear from the retimed internal reset, so it stayed 1 at the
first three edges after the fall, and a command taken there was lost with
no sign to its source. The slice does not change, and both revisions of
the top were laid out again.

The build ran stage by stage in one clean clone under ``/var/cache`` with an
empty build folder and an empty ``HOME``, on an AMD EPYC host with 15 cores,
at the thread counts of the make files. The clone was moved forward as the
commits landed, and make reran only the stages whose inputs changed:

- ``make slice-final slice-views`` at commit 9f81569, from 18:58 to 20:07
  UTC on 2026-12-29. No slice input changes after that commit.
- ``make top-place`` and both tops at commit 63155a1, stopped at 20:27
  after the next finding, before any top stage had ended in a routed
  database.
- ``make top-place``, ``make top-gds`` and ``make top-rev2-gds`` at commit
  ba369a2, which times the path from ``core_rst_n`` to ``cmd_ready`` in
  the top flow. The second revision reached GDS; the base top stopped in
  its ``6_vt`` stage (below).
- ``make top-gds`` and ``make top-rev2-gds`` again at commit 6b033d5, from
  each top's ``6_route`` database, then the sign-off and own-check steps of
  ``make signoff`` (Sign-off and own checks of the first layout, below).
- ``make top-gds`` and ``make top-rev2-gds`` at commit c6fec91, which adds
  the hold ECO stage ``6_hold``, from each top's ``6_vt`` database, then the
  tops' sign-off and own-check steps again (Hold ECO stage, below). This is
  the layout of release 1.2.1.

This is not one whole ``make signoff`` from an empty folder at one commit,
and no second build of the release was made to compare bytes with.

Slice on a new host
-------------------

The slice built at commit 9f81569 has the bytes of release 1.2's slice:

.. code-block:: text

   bcdc284f025b1e496bb9406d9ea90ef2c7ef69c2cb2beff9562fbd8467349b37  build/opa_slice/final.odb
   859fd2137aeb580b14b8058fead5bdbd5187824dfa266b17a5124aa5f61a12e2  build/opa_slice/final.gds

Both lines equal those of runs/handoff_manifest_1.2_base.txt, which were
written on an Intel Xeon host. This is the first rebuild on another CPU
kind. Stage times (s): ``2_1_floorplan`` 10, ``2_2_pdn`` 26,
``2_floorplan`` 7, ``3_1_global_place`` 74, ``3_2_scan`` 7, ``3_place`` 18,
``4_1_cts`` 36, ``4_cts`` 50, ``5_1_global_route`` 74, ``5_route`` 1,521,
``5_2_eco`` 1,723, ``6_final`` 34 (whole slice 69 min, against 103 min in
release 1.2's run).

The path from core_rst_n to cmd_ready
-------------------------------------

The constraints bound every path from ``core_rst_n`` to one period, and
``cmd_ready``'s output budget leaves 473 ps of it to the block. OpenSTA
skips preset and clear arcs by default, so at the placed top of commit
63155a1 ``report_checks -from core_rst_n -to cmd_ready`` found no path.
With ``sta_preset_clear_arcs_enabled`` set, as the top flow's timing setup
and the flat timing check now do (commit ba369a2):

.. code-block:: text

   Startpoint: core_rst_n (input port)
   Endpoint: cmd_ready (output port clocked by core_clk)
      45.5   46.7 v input93/Y (BUFx2_ASAP7_75t_L)
      98.8  145.5 ^ u_core_reset_sync.release_stage[1]$_DFF_PN0_/QN (DFFASRHQNx1_ASAP7_75t_L)
      15.9  161.4 v _3062_/Y (INVx1_ASAP7_75t_L)
      96.6  258.0 ^ u_cmd_port.cmd_ready$_DFF_PN0_/QN (DFFASRHQNx1_ASAP7_75t_L)
      81.6  339.6 v _2876_/Y (INVx1_ASAP7_75t_L)
      81.6  421.2 v output398/Y (BUFx2_ASAP7_75t_L)
                473.0   data required time
                 51.5   slack (MET)

That is the placed top with wires estimated at placement. The routed
figures are those of flat timing, below.

Base top stopped in 6_vt
------------------------

At commit ba369a2 the base top's repair stage met setup and hold after two
rounds (setup +59.2 ps at SS, hold +1.9 ps at FF as the flow read them),
and the threshold-voltage stage then stopped:

.. code-block:: text

   _3680_/A2                             320.00  340.59  -20.59 (VIOLATED)
   Error: vt_find.tcl, 80 vt_eco: _3680_/A2 is over its slew limit and its driver u_slice_1 (opa_slice) has no faster flavour

The net is ``acc_rsp_rdata[56]``, from slice 1's ``acc_rsp_rdata[24]`` to a
read multiplexer gate in the north strip at (234.7, 236.8) um, about 140 um
east of the pin. The repair stage repairs setup and hold only, and the
threshold-voltage stage can only swap a driver's flavour. Commit 6b033d5
makes the repair stage list the input pins over their slew limit whose
driver is a slice, keep repairing while there is one, and put a
``BUFx4_ASAP7_75t_R`` next to the slice's pin on each. Tried on the stopped
build's ``6_eco`` database, it found the one pin and legalized the buffer
2.9 um from the pin. Both tops' repair stages ran again from ``6_route``.

Second run of the repair stages
-------------------------------

From ``6_route``, at commit 6b033d5 (s): base top ``6_eco`` two rounds,
then ``6_vt`` 42 with no pin over its slew limit and no swap; second
revision ``6_eco`` 2,176, one round, which wrote the same ``6_eco.odb``
bytes as at commit ba369a2, so its later stages were not run again.

.. code-block:: text

   eco: _3680_/A2 over its slew limit, buffered next to u_slice_1/acc_rsp_rdata[24]
   eco: round 1, 55 new, resized or moved cells, 9236 nets to route again
   eco: round 1, routed, setup WNS 60.0 ps at slow, hold WNS 3.3 ps at fast and 27.4 ps at slow
   eco: round 2, routed, setup WNS 60.0 ps at slow, hold WNS 3.3 ps at fast and 27.5 ps at slow
   vt_eco: 0 pins over their slew limit:

Sign-off and own checks of the first layout
-------------------------------------------

``make signoff-slice`` ran at 21:40 on the slice (commit 9ad9d8b; the
clone moved to commit 04edbb7, which changes the bench and its vectors,
while it ran), and ``signoff run signoff/opa_slice.toml --only
design,bench,coverage,mutants,gatesim`` ran again at commit 04edbb7 with
its own output folder. The tops' sign-off and the own checks ran through
``make signoff`` with ``SIGNOFF_STEPS`` set to the steps after the tops'
GDS, from 23:52 at commit 6b033d5. That run stopped twice on faults of
its own recipe, which ran under ``set -e`` (commits 436651c and 1f17b03
mend them), and the targets after each stop were run by hand with make,
one by one.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Figures
   * - ``opa_slice``
     - SIGNOFF PASS (26 passed)
     - setup +17.1 ps at SS, hold +4.3 ps at FF, 24.17 mW; at commit
       04edbb7 bench, gatesim (24 of 24), coverage (100%) and mutants (29
       of 30, 20 of 20) pass again
   * - ``opa_top``
     - SIGNOFF FAIL: slack; open: ir
     - setup +68.0 ps at SS; hold -0.289 ps at FF in both modes, one of
       4,147 endpoints, ``scan_in[3]`` through ``input356`` to
       ``u_slice_3/scan_in``; 195.37 mW; port skew 14.1 ps, clock-pin slew
       18.7 ps; DRC 0 markers beyond the stock rules; mutants 28 of 30, 20
       of 20; coverage 100%
   * - ``opa_top_rev2``
     - SIGNOFF OPEN: ir
     - setup +61.2 ps at SS, hold +5.5 ps at FF, 195.37 mW; port skew
       10.3 ps, clock-pin slew 21.1 ps; frozen (ports, logic, pin order
       against the base) passes

The ``ir`` rows read 2.6433% of VDD and 2.435% of VSS at both tops, as in
every run before, with signoff 1.6d; the own check of the slices' drop
reads 0.584% and 0.552% at both.

Own checks (make targets of ``make signoff``):

- Pass at both revisions: floorplan and scan targets (``cmd_ready``'s flop
  counted apart), ``check-rev2`` (1,289 comparisons, 0 differ) and its
  planted faults, four-state reset simulation, scan shift through every
  chain (1,536 bits, 0 wrong) with cut chains failing, cell and SRAM count,
  Vt share, the slices' drop with its planted faults, north legs (258.2 and
  253.8 ps against 450 ps), and the planted faults of the clock
  distribution and north legs checks.
- Clock distribution: the second revision passes all seven figures; the
  base top misses one, its earliest register at FF 29.3 ps before the
  slices' pins against 20 ps (slice pin spread 13.0 ps at SS against 15).
- Flat timing (commit 87dbfd1, after two runs that stopped in every
  session, at commit 6b033d5 on the PathEnd call that printed the new
  path, and at commit c1611fe in the shift sessions, where the clear arcs
  met the shift output budget, -3464.7 ps): the second revision passes
  (func setup +30.6 ps at SS, hold +6.9 ps at FF; shift setup +680.6 ps,
  hold +2.5 ps at FF). The base top fails at FF on the ``scan_in[3]`` path
  into slice 3's first scan flop, -0.4 ps in the functional mode and
  -4.4 ps in the shift mode; at SS it passes (func setup +30.6 ps, hold
  +24.3 ps). ``cmd_ready`` falls 407.7 ps after ``core_rst_n`` at SS in the
  base top (slack +65.3 ps against 473 ps) and 385.1 ps in the second
  revision (+87.9 ps); at FF 219.1 and 204.3 ps.

Hold ECO stage
--------------

The first layout's base top missed hold at sign-off on the path from
``scan_in[3]`` through ``input356`` to slice 3 (-0.289 ps), which the
flow's final stage had read at +2.1 ps and flat timing at -4.4 ps in the
shift mode. Two causes were read:

- The port budgets count from the register nearest the mean clock arrival
  (``at_mean_arrival``, the procedure that the command gives the SDC). With both corners
  loaded the flow chose ``slice_reset_n[0]`` (275.5 ps at FF), sign-off at
  FF alone ``u_rx_stage_0.out_data[138]`` (273.1 ps), so sign-off put the
  input 2.4 ps earlier.
- The repair stage repaired hold to 8 ps on the global routes' parasitics;
  after detailed routing its second round read +3.3 ps at FF.

Probes in OpenROAD on the first layout's final database, with its SPEF
read at both corners, four threads, outside make: the RVT flavour of
``input356`` and ``input355`` (``scan_in[2]``) took the path to +4.6 ps in
the flow's timing, 2.5 ps gained, which would leave flat timing's shift
mode about 2 ps short. So commit c6fec91 adds a stage that inserts cells.

``6_hold`` (``flow/top/hold.tcl``) reads ``6_vt.odb``, extracts, and reads
the SPEF at both corners. Where hold is under 8 ps at either corner it
runs ``repair_timing -hold`` with the repair stage's margins (hold 8 ps,
setup 10 ps), legalizes the new cells with every other cell locked, fills
the rows again, routes every net again from the guides, and fails on any
router violation, unrouted net or negative slack after extraction. A first
version routed only the 28 nets whose pins had changed, over the kept wires
of all others; its detailed route stood at 428,321 violations at 70% of
the first pass and was stopped (scratch run outside make, 8 threads).

Make at commit c6fec91, 6 threads for detailed routing, 4 otherwise:

.. code-block:: text

   hold_eco: routed, setup WNS 65.3 ps at slow, hold WNS 2.1 ps at fast and 22.2 ps at slow
   hold_eco: 14 new or resized cells, 9265 nets to route again
   hold_eco: 0 violations after detailed routing
   hold_eco: repaired and routed, setup WNS 64.1 ps at slow, hold WNS 9.2 ps at fast and 33.7 ps at slow
   (second revision)
   hold_eco: routed, setup WNS 64.8 ps at slow, hold WNS 8.2 ps at fast and 36.6 ps at slow
   hold_eco: hold meets the margin of 8 ps, build/opa_top_rev2/6_vt.odb passed on

The 14 buffers (``BUFx2_ASAP7_75t_R``) sit on the nets of ``scan_in[2]``,
``scan_in[3]``, ``cmd_valid``, ``cmd_data`` bits 0, 9, 14, 16, 23, 27, 29
and 31, and three internal nets. The base stage took from 01:38 to 02:10
UTC on 2026-12-30. A second run of the stage on the same ``6_vt.odb``,
outside make but with its settings and thread counts (4, and 6 for
detailed routing), from 03:53 to 04:24, wrote a ``6_hold.odb`` with the
same bytes (``43671a7a...``, which the final database also has). The second revision's final database has the same bytes
as in the first layout (``fce00c9e...``), so its GDS was not streamed
again.

Sign-off and own checks ran through ``make signoff`` with
``SIGNOFF_STEPS`` set to the tops' sign-off and every own-check step after
it (the slice's scan steps left out: the slice did not change), from 02:18
to 03:22. The base top's sign-off then failed only its slack item, on the
two pending rows of the first layout's hold miss, under which nothing
failed any more; the rows were taken out (commit ee50a81), and
``signoff run signoff/opa_top.toml --record`` ran again on the same
layout, from 03:09, with an output folder of its own.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Figures
   * - ``opa_top``
     - SIGNOFF OPEN: ir (run at commit ee50a81)
     - setup +68.1 ps at SS, hold +5.9 ps at FF in both modes
       (``cmd_data[24]`` into ``u_cmd_port.command_data[24]``; next
       ``scan_in[1]`` into slice 1, +6.2 ps); 195.37 mW; port skew 13.5 ps,
       clock-pin slew 18.6 ps; wire 298,436 um; DRC, LVS, equivalence,
       mutants 28 of 30 and 20 of 20, coverage 100% pass
   * - ``opa_top_rev2``
     - SIGNOFF OPEN: ir
     - the same layout bytes and figures as in the first layout: setup
       +61.2 ps, hold +5.5 ps (``cmd_valid`` into
       ``u_cmd_port.command_taken``), port skew 10.3 ps, clock-pin slew
       21.1 ps

The ``lock`` item reads N/A in the clone, which has no lock beside it;
``signoff lock`` in the working checkout passes.

Own checks:

- Pass at both revisions: floorplan and scan targets, ``check-rev2``
  (1,289 comparisons, 0 differ) and its planted faults, four-state reset
  simulation, scan shift (1,536 bits, 0 wrong) with cut chains failing,
  cell and SRAM count (base 196,513 cells, top 7,225; second revision
  196,473 and 7,185), Vt share (4.5% SLVT), the slices' drop (0.584% and
  0.552%) with its planted faults, north legs (258.8 and 253.8 ps against
  450 ps), and the planted faults of the clock distribution and north legs
  checks.
- Flat timing passes at both revisions: base functional setup +30.6 ps at
  SS, hold +6.9 ps at FF, shift hold +2.2 ps at FF; second revision +30.6,
  +6.9 and +2.5 ps. ``cmd_ready`` falls 408.9 ps after ``core_rst_n`` at
  SS in the base top (slack +64.1 ps against 473 ps), 219.5 ps at FF.
- Clock distribution: the second revision passes all seven figures; the
  base top misses one, its earliest register (``u_rx_stage_1.out_data[111]``,
  282.9 ps at FF) 28.1 ps before the latest slice's mean register arrival
  against 20 ps. The other figures: skew 18.0 ps, slew 28.1 ps, slice pin
  spread 11.5 ps, balance 14.1 ps at SS; slew 21.2 ps, balance 3.2 ps at
  FF.

The clock distribution miss
---------------------------

The slice pins at FF in the base top read 157.9, 161.5, 166.8, 168.8,
149.7, 150.8, 151.8 and 152.6 ps for slices 0 to 7. Read on the first
layout (same trunk, 29.3 ps), arrivals at SS with the late derate at the
trunk buffers' outputs showed the west half later by about 30 ps ahead of
the trim: 22.2 ps of wire from the root to the west repeater against
13.6 ps to the east one over the same 63 um, and 21.2 ps against 10.6 ps
to the next level. In the DEF of both layouts the west repeater's net runs
in short segments hopping between M3, M4 and M5 (60 segments in release
1.2.1's), the east one's in 7, on M4 and M5 with short M2 and M3 stubs at
its pins; the root's net hops likewise on its west leg and runs on M6 on
its east leg. The trim
delays the east leaves 4 to 7 with a ``BUFx4`` each to meet the pin spread
at SS; at FF those buffers speed up more than the west wires, and slices 2
and 3 remain the latest pins.

Probes on the first layout's final database (masters swapped in
OpenROAD, timed with its SPEF by ``make check-clock-distribution`` with an
output folder of its own): SLVT flavours of ``clk_trunk_leaf_2`` and
``clk_trunk_leaf_3`` took the figure from 29.3 to 27.3 ps; SLVT flavours
of ``clk_trunk_repeater_west``, ``clk_trunk_1_0`` and ``clk_trunk_0_1``
to 21.7 ps, still a miss, with the top skew at SS up from 19.5 to 34.7 ps
(target 39). Neither went into the flow. The fix is the west trunk's
routing, which needs a new layout.

Hand-off
--------

``make handoff`` wrote both sets for the layout of commit c6fec91, at the
commit that the manifests' headers name, with the sign-off's rewrite of
runs/signoff.csv not yet committed: runs/handoff_manifest_1.2.1_base.txt
and runs/handoff_manifest_1.2.1_rev2.txt replace those of the first
layout. The slice's files in them equal release 1.2's; the second
revision's database and GDS equal the first layout's.

Not run
-------

A whole ``make signoff`` from an empty folder at one commit, and a second
build to compare bytes. The clock distribution miss at the base top has no
repair in this release.
