Release 1.1 build with spares and decap
=======================================

The slice and both revisions of the top were built stage by stage in one
build folder on this host, from the working tree of commit 72b7e54 plus the
changes that followed it during the build, with the thread counts of the
make files. Two edits of ``flow/scripts/spares.tcl`` came in after the
slice's stages from ``3_place`` to ``5_2_eco`` had run: the top's own rules
(logic margin, flop reach, fill limit, split rows) and the filler pass
around decap. Replayed on the slice's databases, they give the same
clusters (21 centres, reach 19.38 um) and the same 5,667 decap cells at the
same places, so those stages' stamps were written again rather than the
stages run again. ``6_final`` and the views ran with the later file. This is
not the whole ``make signoff`` run that a release rests on, and it does not
replace one.

Slice
-----

Every stage ran once. Detailed routing ended with 0 violations, and so did
the repair stage's routing.

.. code-block:: text

   spares: 3_place has 21 clusters of 313 cells, every site within 19.3 um of one (at most 22.0 um)
   decap: 5667 cells, 1412.8 um2
   timing: 5_2_eco_before setup WNS 11.9 ps, TNS 0.0 ps, hold WNS -0.6 ps (propagated clock)
   eco: 46 new, resized or moved cells, 0 removed, 23898 nets to route again
   spares: 6_final has 21 clusters of 313 cells, every site within 19.3 um of one (at most 22.0 um)
   SIGNOFF PASS opa_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

``signoff run signoff/opa_slice.toml -j 3`` (without ``--record``) on that
build, against the whole run of commit f1fa018 on the same host:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - With spares and decap
   * - Setup slack at SS
     - +17.9 ps
     - +9.8 ps
   * - Hold slack at FF
     - +3.8 ps
     - +4.8 ps
   * - Power in the workload run
     - 23.98 mW
     - 24.14 mW
   * - Cell area
     - 3,410.3 um2
     - 3,452.7 um2
   * - Wire length
     - 184,291 um
     - 185,746 um
   * - Static drop
     - 0.33%
     - 0.33%
   * - Scan shift (``make check-scan-slice``)
     - 3,439 edges, passes
     - 3,439 edges, passes; the cut chain fails

Setup lost 8.1 ps. In release 1.0 the routed slice missed setup by 10.6 ps
before its repair stage, which repaired it to +17.9 ps. With the spares and
decap in, the routed slice met setup with 11.9 ps to spare, so the repair
stage repaired hold alone, and sign-off read +9.8 ps. The repair stage's
setup margin is now 20 ps, so that it repairs setup to at least the margin
of release 1.0. That setting was not run in this build.

The power rose by 0.16 mW (0.7%), the clock power of the 40 spare flops and
the leakage of the 313 spares. The kit has no Liberty view of decap, so
decap adds nothing to this figure (runs/decap_estimate.rst).
