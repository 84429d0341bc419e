Global routing of the second revision
=====================================

In the whole sign-off run of commit 740235f (runs/make_signoff_740235f.rst) the
second revision's global routing stopped with 107 overflows after 50
congestion iterations, 98 of the marked ones at the west edge of receive
stage 1. This record covers the runs that found the causes. Every run is a
development run outside make, in scratch folders under ``/var/cache``, on
that run's floorplan databases of both revisions and its routed slice views
(byte-identical to those of a later slice build from commit dfdd2ec), with
four threads. A "probe" is ``global_route -congestion_iterations 2
-allow_congestion`` on the tree stage's database, with the kit's layer
adjustment of 0.25 unless stated, whose congestion report is binned by
place; it shows where the router starts from. The full stage is the flow's
own ``flow/top/grt.tcl`` with 50 iterations.

First cause: the stages' output inverters
-----------------------------------------

The receive stages' scan flops have only an inverted output, so synthesis
puts an inverter after each, outside the stage's module and so outside its
fence. On the whole run's placement of the second revision, 257 inverters of
stage 1 stood at x = 329 to 331 um (west of the fence) and 348 to 349 um (east
of it), and the congestion report named the flops' inverted outputs
(``_0084_`` and the like, each ``QN`` of a stage flop) beside the middle leg
at the fence's west edge: the outputs placed on the west side crossed that
edge twice. ``flow/top/rx_stages.tcl`` now fences each stage's output
inverters with its flops (257 a stage, 105.2 um2 a fence, 12.37 um wide).

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Probe overflows
     - Full stage
     - Setup at SS after global routing, after repair; hold at FF after repair
   * - whole run, commit 740235f
     - none
     - (not probed)
     - stopped with 107 overflows after 50 iterations
     - (no database)
   * - rev2a
     - inverters fenced; groups biased 8 ps (as in the base)
     - 101 (39 at the mouth of the channel east of slice 6, 16 at stage 1, 15 at stage 0)
     - converged after 27 iterations
     - -91.8 ps, -23.9 ps; +11.8 ps
   * - rev2b
     - as rev2a, with the trees built without dummy loads and leaves moved onto their registers (commit 4f58176)
     - (not probed)
     - converged after 37 iterations
     - -191.7 ps, -42.9 ps; -34.3 ps

The overflow now converged, but slowly, and the detours cost setup on the
third receive leg (``u_rx_stage_1.out_data`` to ``rx_out_data``) and on the
access paths. For comparison, the base revision's probe on rev2b's scripts
(run base_b) found 38 overflows, all at the mouth of the channel east of
slice 6, and its full stage converged after 27 iterations, with -39.7 ps at
SS after global routing and -15.6 ps after repair (one path, from the core
reset synchronizer to ``u_sequencer.update_done``), and -7.1 ps of hold at
FF; its detailed routes then read +84.6 ps at SS.

Routes through channels (not kept)
----------------------------------

Two runs tried to take the middle leg out of the strip: one repeater a bit
(BUFx4f) in a channel between the stages, one row apart from the channel's
top down, so that the leg crosses the slices on M6, which the slices leave
free.

.. list-table::
   :header-rows: 1

   * - Run
     - Change against rev2b
     - Probe overflows
     - Full stage
   * - rev2c
     - repeaters in the channel east of slice 2; both fences 30% full (20.6 um wide)
     - 354 (177 at stage 1's west edge)
     - 23 iterations in 15 minutes, stopped
   * - rev2d
     - fences over the channels east of slices 2 and 4, repeaters in the channel east of slice 3
     - 215 (95 over slice 7 at y = 210 um, 49 at stage 1's west edge)
     - 33 iterations in 20 minutes, stopped

The leg's wires still had to enter the second stage's fence, and with it
standing over a channel they rose through the channel and spread sideways in
the fence's rows, so the fence's edge stayed the hot spot. The third leg,
from a fence further west, then ran over slice 7 inside the 35 um band of the
east receive pins, where M6 is the only free horizontal layer. Neither change
was kept.

Second cause: the strip's horizontal tracks
-------------------------------------------

The second revision's strip has 17.0 um of rows where the base has 33.2 um,
for the same traffic: the middle leg's 257 wires, the slices' read data to
the access fabric and the distribution copies' inputs. The horizontal layers
there are M2, M4 and M6. M4 to M7 lie above the cells' pins, so that
revision now gives the router more of their tracks: 0.15 on M4 and M5 and
0.10 on M6 and M7, with 0.25 kept on M2 and M3 (``route(layer_adjustments)``
in ``flow/opa_top.cfg.tcl``). The base revision keeps 0.25 on every layer.

.. list-table::
   :header-rows: 1

   * - Run
     - Change against rev2b
     - Full stage
     - Setup at SS after global routing, after repair; hold at FF after repair
   * - rev2e
     - on rev2b's tree-stage database, M4 and M5 at 0.15, M6 and M7 at 0.10
     - converged after 8 iterations, 42 s of global routing
     - +11.5 ps, +59.9 ps; +10.9 ps

Its final congestion report shows no overflow, with 16.5% of M2, 18.9% of
M4 and 8.0% of M6 in use over the die.

rev2e's detailed routing, with six threads, ended with no violations after
1,513 s. In the whole sign-off run of commit 05dbdcd (runs/make_signoff_05dbdcd.rst)
the second revision's global routing converged after 12 iterations, with
+29.0 ps at SS after repair, its detailed routing and repair stage ended
with no violations, and its sign-off run gave SIGNOFF OPEN, open only on the
static drop (a tool item).
