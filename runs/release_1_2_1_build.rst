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
  ``make signoff`` at the release commit (Sign-off and own checks, below).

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

Sign-off and own checks
-----------------------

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

Hand-off
--------

``make handoff`` wrote both sets at commit 1f17b03, with the sign-off's
rewrite of runs/signoff.csv not yet committed, as the manifests' headers
say: runs/handoff_manifest_1.2.1_base.txt and
runs/handoff_manifest_1.2.1_rev2.txt. The slice's files in them equal
release 1.2's.

Not run
-------

A whole ``make signoff`` of one commit from an empty folder, a second
build to compare bytes, and any repair of the base top's hold
path or clock-distribution miss.
