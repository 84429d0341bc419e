Drive mask change, first runs
=============================

Release 1.3 adds ``DRIVE_MASK`` to both revisions of the top in metal
alone (doc/metal_only_changes.rst, Release 1.3: drive mask). This record
gives the runs made while the change was written, before any release
commit: checks of the patch on the change's copy, checks of the generated
change on placed databases, and a rebuild of the release 1.2 bases on this
host.

Patch on the change's copy
--------------------------

``make change-synth LEVEL=opa_top CHANGE=eco/drive_mask_base.json``
applied ``eco/drive_mask.patch`` to a copy and synthesized it. Then, on the
change's configuration:

.. list-table::
   :header-rows: 1

   * - ``signoff run signoff/opa_top_change.toml --only``
     - Result
   * - ``design,bench``
     - PASS, ten runs, ``bench_masked_update_cycles`` 384 and
       ``bench_masked_update_latency_cycles`` 406, as without a mask
   * - ``coverage,mutants``
     - PASS, lines 482 of 482, branches 188 of 188, mutants 28 of 30 and
       20 of 20 in control logic (823 s on three threads)

The two survivors, ``opa_csa_tree.sv:57`` (bit 0 of an XOR stuck at 0 in
the mapper's scale tree) and ``opa_access_bridge.sv:135`` (the capture
condition of the request fields inverted), also survived the release 1.2
bench; neither lies in the mask's logic. The one mutant drawn there (bit 1
of ``~drive_mask`` stuck at 1) was caught by ``host_reset``.

Generated change on placed databases
------------------------------------

No final database of release 1.2 was on this host when the generator was
written, so it was first run on the placed databases of both revisions
from a build with views of the placed slice (``VIEW_STAGE=3_place``). A
scratch script applied each description to its placed database without
routing, and the change's configuration was run on the result with its
``odb`` pointed there and its ``[frozen]`` start at the placed database:

.. list-table::
   :header-rows: 1

   * - Check
     - Base revision
     - Second revision
   * - ``equiv`` against the patched RTL's netlist
     - PASS, 1,211 of 1,211 registers, 484 of 484 outputs
     - PASS
   * - ``frozen`` (six kept items)
     - PASS
     - not run
   * - ``gatesim`` with the patched bench
     - PASS, 20 of 20
     - not run

The first plan, timed on the placed base revision with placement
parasitics, went from +14.1 ps to -106 ps of setup slack with 68 slew
violators (design review D1 to D3). The regenerated plan, with its own
drivers for the word select, the scratch select and the load, and split
mask legs, read:

.. code-block:: text

   ptime: setup 14.1 ps SS, 281.4 FF; hold 11.9 FF; slew violators 0 cap 0      (placed, no change)
   ptime: setup -31.0 ps SS, 153.1 FF; hold 11.9 FF; slew violators 5 cap 0     (placed, change applied)

The five slew violators and the setup misses (``drv_valid[1]`` -31.0 ps,
``drv_valid[7]`` -8.4 ps) are the mask legs from the north strip to the
stream gates at the south edge, 220 to 270 um each, which placement
parasitics time with the flow's average wire RC. Over the slices the
router can only use M6 and M7, whose RC is about a third of that average;
only the routed extraction of the change stage decides these paths.

Release 1.2 bases on this host
------------------------------

This host is an Intel Xeon at 2.0 GHz with 15 cores. A clean clone of
commit 5c23aa2, whose base stages are those of commit 5c0c83e, built the
bases with the make files' thread counts, beside the runs above:

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - ``slice-final``
     - 7,577 s
   * - ``slice-views``
     - 108 s
   * - ``top-place``
     - 285 s
   * - ``top-gds`` with ``top-rev2-gds``, side by side
     - 9,459 s
   * - ``signoff-slice`` (beside the tops, 01:56 to 02:56 UTC)
     - SIGNOFF PASS, setup +17.1 ps, hold +4.3 ps, 24.168 mW, as in the
       run of commit 5c0c83e

The bases took 17,429 s (4 h 50 min) from an empty build folder, about the
times of the build on another host of the same kind (runs/determinism.rst,
Build of commit 5c0c83e on another host) and slower than the whole run of
commit 5c0c83e (slice-final 6,183 s). The change stage's base check passed
on both revisions: each final database and GDS has the SHA-256 that
release 1.2's manifest names (``8c2f355daac6f1ba`` and ``d4bd6add7298bd81``
for the base revision, ``08b0f7ef77173757`` and ``1257ae761e647db2`` for
the second). The change descriptions in ``eco/`` were generated from these
databases.

Change stage
------------

The change stage of commit 17dd9f9 was started at 04:45 UTC on both
revisions side by side, in a clean clone with an empty ``HOME``, on the
rebuilt bases (``CHANGE_BASE`` and the slice's views and GDS taken from
that build). Its base check passed, and its first session accepted both
descriptions: 76 spares, 41 moved pins and 76 new nets in the base
revision, 77 spares, 41 moved pins and 77 new nets in the second, with 145
and 148 nets to route. Both were in the router's first sweep at 04:58 UTC
and had not ended when this record was written, so no timing, router or
sign-off result of the change exists yet.

Whole run time
--------------

On this host the bases alone take 4 h 50 min, so a whole ``make signoff``
with both changes, their sign-off and the own checks would take about
6.5 h if the change stage takes 40 minutes and the change sign-off an hour
as the tops' sign-off did in the run of commit 5c0c83e. That is more than
the 5 h 30 min that a session allows. The step plan in
``scripts/signoff.mk`` runs both changes beside the slice's sign-off and
the light own checks beside the change sign-off; it has not been timed as a
whole.
