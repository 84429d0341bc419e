Whole sign-off run of commit 404a51e (not a release)
=====================================================

``make signoff`` was started once as a whole in a clean clone of this
repository at commit 404a51e, with an empty build folder of its own under
``/var/cache`` and an empty ``HOME``, at 15:47:09 UTC, with the thread counts
of the make files. It is not a release run: the slice failed its sign-off,
and the base revision's repair stage was killed on this host, as below.
Commit 404a51e carries the spares and decap of release 1.1, the clock trim
with margin, the top's spare flops beside registers and the mirroring stages
on one thread.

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
     - 3,372
   * - 2
     - ``slice-views``
     - passed
     - 63
   * - 3
     - ``top-place``
     - passed
     - 201
   * - 4
     - ``signoff-slice``
     - FAILED: SIGNOFF FAIL, 24 passed, failed ``slack`` and ``electrical``
     - 1,699 (in its step)
   * -
     - ``top-gds``
     - FAILED: the base revision's repair stage was killed by the kernel
       (exit 137) while experiments outside the run took memory on the
       same host
     - 2,770 (in its step)
   * -
     - ``top-rev2-gds``
     - passed: second revision routed (0 violations), repaired, streamed
     - 4,900
   * - 5
     - ``signoff-top``
     - FAILED after 27 s: its make started the base revision's repair
       stage again, and read that stage's SPEF while the make of
       ``signoff-top-rev2``, which depends on the base revision's database
       too, was writing it (STA-1670)
     - 27
   * -
     - ``signoff-top-rev2``
     - FAILED on ``levels`` alone (the slice's FAIL), OPEN on ``ir`` (the
       tool item); 27 passed, ``frozen`` among them. Its make first built
       the base revision's repair, threshold-voltage and final stages
       again, one round, but not its GDS
     - 3,774
   * - 6
     - ``check-floorplan``, ``check-rev2``, ``check-rev2-faults``,
       ``check-reset-sim``, ``-rev2``
     - floorplan and both reset simulations passed; ``check-rev2`` and its
       faults FAILED: each make streamed the base revision's GDS at once
       and one renamed the other's file away
     - 104
   * - 7
     - ``check-scan-slice``, ``-faults``, ``check-scan-top``, ``-faults``,
       ``check-scan-top-rev2``
     - passed
     - 69
   * - 8
     - ``check-cell-count``, ``-rev2``, ``check-vt-share``, ``-rev2``,
       ``check-flat-timing``, ``-rev2``
     - cell counts and Vt shares passed; flat timing of the second revision
       passed; that of the base FAILED, with no sign-off netlist of the base
     - 438
   * - 9, 10
     - ``check-ir-slices``, ``-rev2``, ``check-ir-slices-faults``
     - passed
     - 26
   * - 11, 12
     - ``check-clock-distribution``, ``-rev2``, ``check-north-legs``,
       ``-rev2``, and their faults
     - passed
     - 125
   * - 13
     - ``handoff``
     - passed
     - 176

The run ended at 19:27:31 with ``make exit 2``, failed: signoff-slice,
top-gds, signoff-top, signoff-top-rev2, check-rev2, check-rev2-faults,
check-flat-timing. A step that starts a stage which an earlier, failed
step should have built runs it again, and two makes of one step may then
build the same file at once; the whole sign-off does not guard against
that.

Slice
-----

.. code-block:: text

   SIGNOFF FAIL opa_slice (not signed off): 24 passed; failed: slack, electrical
   fail hold/func/FF: -0.008574 ns (at least 0), halo_w_in_phase[74] to u_halo.west_q[74]$_DFF_P_/D; 1 of 7528 endpoints miss
   fail slew/func/FF: 7 pins over; worst _26918_/C1 0.3254 ns (at most 0.32), _27040_/C1 0.325 ns (at most 0.32)

Setup was +15.7 ps at SS, power 24.14 mW, 23,724 placed cells, 21 spare
clusters of 313 cells (every site within 19.5 um of one) and 5,667 decap
cells (1,412.8 um2). The seven slew misses are select pins (C1) of the
OA222 cells of the access read multiplexer, on one net of 58 loads that a
``BUFx10`` drives over 19 x 28 um.

The slice's repair stage on the routed database (``5_2_eco``) read, before
its repair, setup +11.9 ps, hold -0.6 ps and 10 FF slew misses on the same
net. It repaired hold (46 buffers) and, to its 20 ps setup margin, two
setup endpoints, then routed every net again; on those wires it read hold
-9.4 ps at the halo input and 7 slew misses, which sign-off confirmed.

Cause
-----

The slice's ``5_route.odb`` of this run is byte-identical
(dc867b33bee3becb) to that of the stage-by-stage build of
runs/release_1_1_build.rst, although its ``3_place.odb`` to
``5_1_global_route.odb`` differ. That build's repair stage, with no setup
margin, had read hold +4.8 ps and no slew miss after its second routing and
signed off. The stage was run again on this run's ``5_route.odb``, in
scratch folders, with the scripts of this commit:

.. list-table::
   :header-rows: 1

   * - Trial
     - Threads
     - After the second routing
   * - setup margin 0 ps, as in release 1.0
     - 8
     - setup +15.2 ps, hold +4.8 ps, no slew miss; ``5_2_eco.odb``
       byte-identical (cda5dbaf97a48ad0) to the stage-by-stage build's
   * - hold margin 15 ps and slew margin 15%, setup margin 20 ps
     - 4
     - no result: 883 hold buffers, then global routing stopped on
       congestion (GRT-0232)
   * - setup margin 0 ps, clock nets keeping their wires through the second
       routing
     - 4
     - no result: the detailed router stopped on a connectivity error at
       the clock nets (DRT-0206)

In each trial the hold repair stopped at +4.3 ps at ``u_halo.west_q[83]``
(RSZ-0064), with or without the setup margin, so the margin did not limit
it. The two setup repairs that the 20 ps margin added sent the routing of
every net elsewhere, and the halo input and the multiplexer's select net,
which stand close to their limits, fell over them. The second routing moves
hold by up to 14 ps and slew by up to 10 ps, so the repair stage's margins
do not cover it; it is listed as open.

A fanout limit of 24 at the slice's placement repair, tried in a slice
build of its own from synthesis, gave 15 FF slew misses ahead of the repair
stage instead of 10, and was not kept. The clock nets' wires cannot be kept
through the second routing with the router as installed.

Commit ad1e42c repairs setup to no margin again, as in release 1.0.

Second revision
---------------

The second revision's repair stage measured the slice pins at 9.8 ps apart
on the routed wires (aim 12 ps), repaired 13 cells and routed again; its
second round measured 10.2 ps, met the aim, and the stage ended after one
routing. Its own figures there were setup +68.4 ps at SS and hold +8.3 ps at
FF. It carries 56 clusters of 640 spare cells with 24 flops (the base
revision's 55 clusters and 629 cells, and one cluster added), and 4,555
decap cells (1,200.1 um2).

The clock distribution check of doc/floorplan.rst was run on its
``final.odb`` and ``final.spef`` by its two sessions and its judgement, in
the run's clone, with its output in a scratch folder, outside make:

.. code-block:: text

   clock_distribution: PASS, 7 judged figures within their targets on build/opa_top_rev2/final.odb
   slow skew_top 21.6 39 pass
   slow slew 30.1 33 pass u_slice_6/core_clk
   slow slice_pin_spread 10.3 15 pass
   slow balance 14.5 20 pass
   fast slew 23.2 33 pass u_slice_6/core_clk
   fast balance 3.6 20 pass
   fast earliest_top 13.4 20 pass

The worst clock-pin slew is at a slice pin; the spare flops that read
33.4 ps in the stage-by-stage build now hang on their neighbour registers'
leaves.

Its sign-off read setup +72.6 ps at SS (release 1.0: +68.3 ps), hold
+11.8 ps at FF (+12.9 ps), 195.35 mW (195.29 mW), 7,831 placed cells and
port skew 11.4 ps. Flat timing of func passed with setup +28.6 ps at SS and
hold +4.7 ps at FF (release 1.0: +22.8 and +4.6 ps), with this run's
failing slice in it; the worst north leg was 259.4 ps (257.9 ps), and the
cell count 194,479 cells and 3,144 spares.

Base revision
-------------

The base revision's repair stage, run again inside step 5, measured the
slice pins at 16.3 ps apart on the routed wires, put a buffer ahead of six
of the eight trunk leaves for an estimate of 6.0 ps, and routed again. Its
second round measured 8.6 ps, met the aim and ended the stage, although
the routed wires then read hold -1.1 ps at FF; the final stage read hold
+2.9 ps at FF and setup +74.2 ps at SS on its own extraction. Its sign-off
was not run. The clock distribution check passed all 7 figures: skew
22.3 ps, worst clock-pin slew 28.5 ps at a slice pin and slice pin spread
8.4 ps at SS; earliest register 12.4 ps at FF. The worst north leg was
233.2 ps. It carries 55 clusters of 629 spare cells with 24 flops and 4,565
decap cells, and the cell count read 194,487 cells and 3,133 spares (1.61%),
197,620 with them.

Top repair rounds
-----------------

The base revision's repair stage above ended on its trim's aim with hold
-1.1 ps at FF on the routed wires. The stage now repairs the routed wires
again in a round that meets the aim but misses timing, up to one round past
the trim's. That stage script was run once on this run's base
``6_route.odb`` in a scratch folder, at 4 threads and 6 for routing, with
this run's slice views: round 1 trimmed and routed as above (hold -1.1 ps
at FF), round 2 met the aim at 8.6 ps and repaired 17 cells, and its
routing read setup +64.5 ps at SS and hold +7.1 ps at FF; round 3 measured
7.6 ps and ended the stage. The script file was edited while that session
ran (the congestion report of later rounds), and the session, which reads
its script as it goes, stopped on a fragment after writing ``6_eco.odb``.
The edited script was not run.

Not run
-------

- The base revision's GDS and sign-off, its flat timing and ``make
  check-rev2``, in this run.
- A whole run of commit ad1e42c.
