Rebuilds that repeat
====================

A rebuild of commit 2cf2d7b or later is meant to give the same bytes in
every stage database, layout and hand-off view in any clone, at any path,
with any ``HOME`` and under any load. This page gives the sources that were
found and taken out (design review S14 to S28), the builds that were
compared, and what has not been tried. The tables give the first 16 hex
digits of each file's SHA-256, as ``scripts/compare_builds.py`` prints them.

Sources taken out
-----------------

.. list-table::
   :header-rows: 1

   * - Source
     - What it changed
     - Now
   * - ``optimize_mirroring`` (S14)
     - every stage from the slice's ``3_place`` on, across clones, paths,
       ``HOME`` and runs
     - left out; ``3_place`` and ``4_cts`` on four threads again
   * - dates in the GDS (S15)
     - every GDS and its manifest line
     - KLayout's ``gds2_write_timestamps`` off for the slice; zeros in the
       top's date fields where the slice is merged in
   * - ``*DATE`` in the SPEF (S16)
     - the final SPEF of each level
     - a fixed text
   * - the kit's absolute path in the database (S17)
     - every database from the slice's ``5_2_eco`` and the tops' ``6_eco``
     - the rules through the link ``build/kit``
   * - OpenMP's thread count and the locale (S18, S27)
     - any parallel region without its own count; none was seen to differ
     - pinned in every recipe
   * - the caller's ``FLOW_SDC``, ``FLOW_RTL``, ``FLOW_THREADS`` and KLayout
       macros in ``HOME`` (S21, S22)
     - the tops' stages and GDS
     - set by the recipes; KLayout with ``-rx``
   * - the run's own lines in the manifest (S26)
     - the manifest of ``make signoff`` against that of ``make handoff``
     - moved to ``run.txt``

The tool lines (S19, S20) do not make a build repeat; they make a stamp and a
manifest show a change of tool or kit. ``scripts/tool_versions.sh`` was seen
to stop with exit 1 with the kit folder missing and with the tools off the
``PATH``.

Scratch trials
--------------

Two clones of commit a4f6f6b with ``optimize_mirroring`` taken out and the
mirroring stages on four threads, seeded with the whole run of commit
042939c's slice up to ``3_2_scan.odb`` (``4dcb7dc8c52f5b72``): clone a at a
path of 24 characters with an empty ``HOME``, clone b at a path of 84
characters with a ``HOME`` of 71 characters holding a ``.bashrc``. Both ran
``make`` side by side, the slice up to ``5_1_global_route``, then the base top
up to ``5_grt`` on the run's slice views:

.. list-table::
   :header-rows: 1

   * - File
     - Clone a
     - Clone b
   * - ``opa_slice/3_place.odb``
     - ``daa26b7b5247246f``
     - ``daa26b7b5247246f``
   * - ``opa_slice/4_1_cts.odb``
     - ``7d6684ebc1b655a3``
     - ``7d6684ebc1b655a3``
   * - ``opa_slice/4_cts.odb``
     - ``4c2a39f727e4e634``
     - ``4c2a39f727e4e634``
   * - ``opa_slice/5_1_global_route.odb``
     - ``a350814b33102dda``
     - ``a350814b33102dda``
   * - ``opa_top/2_floorplan.odb``
     - ``80e8151d0951cbf5``
     - ``80e8151d0951cbf5``
   * - ``opa_top/3_place.odb``
     - ``0adeac09ab1e68ed``
     - ``0adeac09ab1e68ed``
   * - ``opa_top/4_cts.odb``
     - ``eccd14f5ba035054``
     - ``eccd14f5ba035054``
   * - ``opa_top/5_grt.odb``
     - ``62ebe33fd0b221e5``
     - ``62ebe33fd0b221e5``

The slice's stages of proof builds A and B below have the same bytes up to
``5_1_global_route``, so pinning OpenMP in commit 2cf2d7b changed none of
them. The slice GDS of the run of 042939c, streamed twice with the new
script, gave the same bytes (``eb4fde225dbc8c92``).

Proof builds A and B
--------------------

Two clean clones of commit 2cf2d7b were built side by side from empty build
folders, with the thread counts of the make files, by the steps of ``make
signoff`` without its sign-off runs and checks: ``make slice-final``,
``slice-views`` and ``top-place``; then ``make top-gds``, with ``make
top-rev2-gds`` beside it in build A; then ``make handoff-base``. Both started
at 02:02:53 UTC on 2026-12-28.

.. list-table::
   :header-rows: 1

   * - Build
     - Clone's path
     - ``HOME``
   * - A
     - 26 characters
     - an empty folder, 29 characters
   * - B
     - 92 characters
     - 57 characters, holding a ``.bashrc``, a ``.gitconfig`` and a KLayout
       autorun macro that writes a file into ``HOME`` whenever it runs

Beside them ran, from 02:03 to 02:22, a CI run of commit 2cf2d7b
(``.ci/run`` in a clean clone, passed) and, until 02:30, the detailed
routing of the slice in both scratch clones; the load average stood between
15 and 31 on the 15 cores at the times that it was read. From 04:02 the base top of both builds and the
second revision of build A were built side by side. Three top builds are as
many as the memory allows: the top's detailed routing and repair stage peak
at 10.7 to 13.6 GB each (run of 042939c), against 47 GB. Build B therefore
did not build the second revision, whose files are not compared here.

All 74 files that both builds wrote have the same bytes: every stage
database of the slice and of the base top, both final databases, the DEFs,
netlists and SPEFs, both GDS files, the slice's views and the whole base
hand-off set, its ``manifest.txt`` included. The autorun macro in build B's
``HOME`` never ran. The table was written by ``scripts/compare_builds.py
--label "Build A" --label "Build B" --only opa_slice/ --only opa_top/ --only
handoff/opa_slice/ --only handoff/base/``, which exits 1 when a file differs
or is missing from a build; it did so when build A was compared with the
whole run of commit 042939c. Build A finished its base hand-off set at
05:45 and build B at 05:44 UTC. The slice's repair stage on the routed
database ran its second round in both builds, the first build in which that
round has run (design review S12).

.. list-table::
   :header-rows: 1

   * - File
     - Build A
     - Build B
   * - ``opa_slice/synth.v``
     - ``85730621dda9dc51``
     - ``85730621dda9dc51``
   * - ``opa_slice/1_synth.odb``
     - ``dca46fa94e85c1ae``
     - ``dca46fa94e85c1ae``
   * - ``opa_slice/2_1_floorplan.odb``
     - ``fa13a6372996037f``
     - ``fa13a6372996037f``
   * - ``opa_slice/2_2_pdn.odb``
     - ``7e9cdbbea85bb418``
     - ``7e9cdbbea85bb418``
   * - ``opa_slice/2_floorplan.odb``
     - ``451cd8d0cd6a6a0d``
     - ``451cd8d0cd6a6a0d``
   * - ``opa_slice/3_1_global_place.odb``
     - ``a7e55ebfaf2a66bb``
     - ``a7e55ebfaf2a66bb``
   * - ``opa_slice/3_2_scan.odb``
     - ``4dcb7dc8c52f5b72``
     - ``4dcb7dc8c52f5b72``
   * - ``opa_slice/3_place.odb``
     - ``daa26b7b5247246f``
     - ``daa26b7b5247246f``
   * - ``opa_slice/4_1_cts.odb``
     - ``7d6684ebc1b655a3``
     - ``7d6684ebc1b655a3``
   * - ``opa_slice/4_cts.odb``
     - ``4c2a39f727e4e634``
     - ``4c2a39f727e4e634``
   * - ``opa_slice/5_1_global_route.odb``
     - ``a350814b33102dda``
     - ``a350814b33102dda``
   * - ``opa_slice/5_route.odb``
     - ``1d3df3329b0c65ec``
     - ``1d3df3329b0c65ec``
   * - ``opa_slice/5_2_eco.odb``
     - ``35ecb31acdc331ba``
     - ``35ecb31acdc331ba``
   * - ``opa_slice/6_final.odb``
     - ``206cffcfe1996f92``
     - ``206cffcfe1996f92``
   * - ``opa_slice/final.odb``
     - ``206cffcfe1996f92``
     - ``206cffcfe1996f92``
   * - ``opa_slice/final.def``
     - ``e3b561a34ec8bdd5``
     - ``e3b561a34ec8bdd5``
   * - ``opa_slice/final.v``
     - ``56d355ba2d0a3c36``
     - ``56d355ba2d0a3c36``
   * - ``opa_slice/final.spef``
     - ``548f6c6614910e46``
     - ``548f6c6614910e46``
   * - ``opa_slice/final.gds``
     - ``55d1efb8059e0ee3``
     - ``55d1efb8059e0ee3``
   * - ``opa_slice/views/opa_slice.lef``
     - ``80aeff1a78a1a1fc``
     - ``80aeff1a78a1a1fc``
   * - ``opa_slice/views/opa_slice_slow.lib``
     - ``b13a38a22228e8dc``
     - ``b13a38a22228e8dc``
   * - ``opa_slice/views/opa_slice_typical.lib``
     - ``7967de7111d915cb``
     - ``7967de7111d915cb``
   * - ``opa_slice/views/opa_slice_fast.lib``
     - ``ccd38d794b6bb476``
     - ``ccd38d794b6bb476``
   * - ``opa_top/1_synth.v``
     - ``cdfbe3e76a6f1fcf``
     - ``cdfbe3e76a6f1fcf``
   * - ``opa_top/2_floorplan.odb``
     - ``80e8151d0951cbf5``
     - ``80e8151d0951cbf5``
   * - ``opa_top/3_place.odb``
     - ``4bd8c580fe6f6a23``
     - ``4bd8c580fe6f6a23``
   * - ``opa_top/4_cts.odb``
     - ``046d9580a59fd0ca``
     - ``046d9580a59fd0ca``
   * - ``opa_top/5_grt.odb``
     - ``05f2e7a789e2e2c7``
     - ``05f2e7a789e2e2c7``
   * - ``opa_top/6_route.odb``
     - ``a08209a9cd8630ad``
     - ``a08209a9cd8630ad``
   * - ``opa_top/6_eco.odb``
     - ``62d2ef55283312c7``
     - ``62d2ef55283312c7``
   * - ``opa_top/6_vt.odb``
     - ``62d2ef55283312c7``
     - ``62d2ef55283312c7``
   * - ``opa_top/final.odb``
     - ``62d2ef55283312c7``
     - ``62d2ef55283312c7``
   * - ``opa_top/final.def``
     - ``8a1f4f27d1aea80a``
     - ``8a1f4f27d1aea80a``
   * - ``opa_top/final.v``
     - ``47f1cdea19be1405``
     - ``47f1cdea19be1405``
   * - ``opa_top/final.spef``
     - ``4d38124c8e286a76``
     - ``4d38124c8e286a76``
   * - ``opa_top/final.gds``
     - ``3e849031070581ce``
     - ``3e849031070581ce``
   * - ``handoff/base/clocks.txt``
     - ``8200e7bd57d7c574``
     - ``8200e7bd57d7c574``
   * - ``handoff/base/manifest.txt``
     - ``7da3ae73b857138c``
     - ``7da3ae73b857138c``
   * - ``handoff/base/opa_slice/opa_slice.func.sdc``
     - ``cef3eff54b74fd91``
     - ``cef3eff54b74fd91``
   * - ``handoff/base/opa_slice/opa_slice.gds``
     - ``55d1efb8059e0ee3``
     - ``55d1efb8059e0ee3``
   * - ``handoff/base/opa_slice/opa_slice.lef``
     - ``80aeff1a78a1a1fc``
     - ``80aeff1a78a1a1fc``
   * - ``handoff/base/opa_slice/opa_slice.pins.csv``
     - ``2d3d54359c607571``
     - ``2d3d54359c607571``
   * - ``handoff/base/opa_slice/opa_slice.pins.def``
     - ``20d03e01c1ab9e55``
     - ``20d03e01c1ab9e55``
   * - ``handoff/base/opa_slice/opa_slice.shift.sdc``
     - ``8198a7dd6fc4c46a``
     - ``8198a7dd6fc4c46a``
   * - ``handoff/base/opa_slice/opa_slice.spares.txt``
     - ``3a746589606a06ea``
     - ``3a746589606a06ea``
   * - ``handoff/base/opa_slice/opa_slice.spef``
     - ``548f6c6614910e46``
     - ``548f6c6614910e46``
   * - ``handoff/base/opa_slice/opa_slice.v``
     - ``56d355ba2d0a3c36``
     - ``56d355ba2d0a3c36``
   * - ``handoff/base/opa_slice/opa_slice_fast.lib``
     - ``ccd38d794b6bb476``
     - ``ccd38d794b6bb476``
   * - ``handoff/base/opa_slice/opa_slice_slow.lib``
     - ``b13a38a22228e8dc``
     - ``b13a38a22228e8dc``
   * - ``handoff/base/opa_slice/opa_slice_typical.lib``
     - ``7967de7111d915cb``
     - ``7967de7111d915cb``
   * - ``handoff/base/opa_top/opa_top.func.sdc``
     - ``c1351fb11127eb7a``
     - ``c1351fb11127eb7a``
   * - ``handoff/base/opa_top/opa_top.gds``
     - ``3e849031070581ce``
     - ``3e849031070581ce``
   * - ``handoff/base/opa_top/opa_top.lef``
     - ``2ce80f9a9aaa856c``
     - ``2ce80f9a9aaa856c``
   * - ``handoff/base/opa_top/opa_top.pins.csv``
     - ``c52304c4a56c9c81``
     - ``c52304c4a56c9c81``
   * - ``handoff/base/opa_top/opa_top.pins.def``
     - ``0198aeeeff8f1434``
     - ``0198aeeeff8f1434``
   * - ``handoff/base/opa_top/opa_top.shift.sdc``
     - ``9052b269acbe4ce7``
     - ``9052b269acbe4ce7``
   * - ``handoff/base/opa_top/opa_top.spares.txt``
     - ``48799ec8576eb4a4``
     - ``48799ec8576eb4a4``
   * - ``handoff/base/opa_top/opa_top.spef``
     - ``4d38124c8e286a76``
     - ``4d38124c8e286a76``
   * - ``handoff/base/opa_top/opa_top.v``
     - ``47f1cdea19be1405``
     - ``47f1cdea19be1405``
   * - ``handoff/base/opa_top/opa_top_fast.lib``
     - ``4365ccd1c3f5591f``
     - ``4365ccd1c3f5591f``
   * - ``handoff/base/opa_top/opa_top_slow.lib``
     - ``23511af7e14cbbe1``
     - ``23511af7e14cbbe1``
   * - ``handoff/base/opa_top/opa_top_typical.lib``
     - ``80e41ed201cb13b4``
     - ``80e41ed201cb13b4``
   * - ``handoff/opa_slice/opa_slice.func.sdc``
     - ``cef3eff54b74fd91``
     - ``cef3eff54b74fd91``
   * - ``handoff/opa_slice/opa_slice.gds``
     - ``55d1efb8059e0ee3``
     - ``55d1efb8059e0ee3``
   * - ``handoff/opa_slice/opa_slice.lef``
     - ``80aeff1a78a1a1fc``
     - ``80aeff1a78a1a1fc``
   * - ``handoff/opa_slice/opa_slice.pins.csv``
     - ``2d3d54359c607571``
     - ``2d3d54359c607571``
   * - ``handoff/opa_slice/opa_slice.pins.def``
     - ``20d03e01c1ab9e55``
     - ``20d03e01c1ab9e55``
   * - ``handoff/opa_slice/opa_slice.shift.sdc``
     - ``8198a7dd6fc4c46a``
     - ``8198a7dd6fc4c46a``
   * - ``handoff/opa_slice/opa_slice.spares.txt``
     - ``3a746589606a06ea``
     - ``3a746589606a06ea``
   * - ``handoff/opa_slice/opa_slice.spef``
     - ``548f6c6614910e46``
     - ``548f6c6614910e46``
   * - ``handoff/opa_slice/opa_slice.v``
     - ``56d355ba2d0a3c36``
     - ``56d355ba2d0a3c36``
   * - ``handoff/opa_slice/opa_slice_fast.lib``
     - ``ccd38d794b6bb476``
     - ``ccd38d794b6bb476``
   * - ``handoff/opa_slice/opa_slice_slow.lib``
     - ``b13a38a22228e8dc``
     - ``b13a38a22228e8dc``
   * - ``handoff/opa_slice/opa_slice_typical.lib``
     - ``7967de7111d915cb``
     - ``7967de7111d915cb``

Release builds of commit 5c0c83e
--------------------------------

Commit 5c0c83e is the release commit of release 1.2. It adds to commit
2cf2d7b the slice's repair stage of commits 7fac138 and 639f4d2 (design
review S29) and its 10 ps hold margin (S12). Two clean clones of it were
built side by side from empty build folders, with the thread counts of the
make files, both started at 07:21 UTC on 2026-12-28:

.. list-table::
   :header-rows: 1

   * - Build
     - Clone's path
     - ``HOME``
     - Steps
   * - W, the whole run
     - 42 characters
     - an empty folder, 38 characters
     - ``make signoff`` (runs/make_signoff_5c0c83e.rst)
   * - B
     - 93 characters
     - 57 characters, the ``HOME`` of build B of commit 2cf2d7b, with its
       ``.bashrc``, ``.gitconfig`` and KLayout autorun macro
     - ``make slice-final``, ``slice-views``, ``top-place``, ``top-gds``,
       ``handoff-base``, ``top-rev2-gds``, ``handoff``

Beside them ran, from 07:21 to 08:14, the slice's repair stage of commit
5c0c83e in a scratch folder on proof build A's ``5_route.odb`` (eight
threads), and from 08:16 to 08:34 a CI run of commit fee48b3 (``.ci/run`` in
a clean clone with an empty ``HOME``, passed); from 09:09 build W built the
base top and the second revision and signed off the slice while build B
built its base top. The load average stood between 13 and 23 on the 15
cores at the times that it was read.

The slice's ``5_route.odb`` of both builds has the bytes of proof build A's
(``1d3df3329b0c65ec``), since no stage ahead of the repair stage changed
since commit 2cf2d7b, and the scratch run of the repair stage wrote the
``5_2_eco.odb`` of both builds (``985953c0a659ac3d``). Yosys writes one
empty file into ``HOME`` (``.local/state/yosys/history``) in both builds;
nothing else was written there, and build B's autorun macro did not run.

All 113 files that both builds wrote have the same bytes: every stage
database of the slice, the base top and the second revision, the final
databases, DEFs, netlists and SPEFs, the three GDS files, the slice's views
and both hand-off sets with their manifests (``scripts/compare_builds.py
--label "Build W" --label "Build B"``). Build W ended at 12:11 and build B
at about 12:40 UTC.

.. list-table::
   :header-rows: 1

   * - File
     - Build W
     - Build B
   * - ``opa_slice/synth.v``
     - ``85730621dda9dc51``
     - ``85730621dda9dc51``
   * - ``opa_slice/1_synth.odb``
     - ``dca46fa94e85c1ae``
     - ``dca46fa94e85c1ae``
   * - ``opa_slice/2_1_floorplan.odb``
     - ``fa13a6372996037f``
     - ``fa13a6372996037f``
   * - ``opa_slice/2_2_pdn.odb``
     - ``7e9cdbbea85bb418``
     - ``7e9cdbbea85bb418``
   * - ``opa_slice/2_floorplan.odb``
     - ``451cd8d0cd6a6a0d``
     - ``451cd8d0cd6a6a0d``
   * - ``opa_slice/3_1_global_place.odb``
     - ``a7e55ebfaf2a66bb``
     - ``a7e55ebfaf2a66bb``
   * - ``opa_slice/3_2_scan.odb``
     - ``4dcb7dc8c52f5b72``
     - ``4dcb7dc8c52f5b72``
   * - ``opa_slice/3_place.odb``
     - ``daa26b7b5247246f``
     - ``daa26b7b5247246f``
   * - ``opa_slice/4_1_cts.odb``
     - ``7d6684ebc1b655a3``
     - ``7d6684ebc1b655a3``
   * - ``opa_slice/4_cts.odb``
     - ``4c2a39f727e4e634``
     - ``4c2a39f727e4e634``
   * - ``opa_slice/5_1_global_route.odb``
     - ``a350814b33102dda``
     - ``a350814b33102dda``
   * - ``opa_slice/5_route.odb``
     - ``1d3df3329b0c65ec``
     - ``1d3df3329b0c65ec``
   * - ``opa_slice/5_2_eco.odb``
     - ``985953c0a659ac3d``
     - ``985953c0a659ac3d``
   * - ``opa_slice/6_final.odb``
     - ``bcdc284f025b1e49``
     - ``bcdc284f025b1e49``
   * - ``opa_slice/final.odb``
     - ``bcdc284f025b1e49``
     - ``bcdc284f025b1e49``
   * - ``opa_slice/final.def``
     - ``cb8f0588317f5c4b``
     - ``cb8f0588317f5c4b``
   * - ``opa_slice/final.v``
     - ``91138f0a06882f96``
     - ``91138f0a06882f96``
   * - ``opa_slice/final.spef``
     - ``9a4a6d2db4bb6914``
     - ``9a4a6d2db4bb6914``
   * - ``opa_slice/final.gds``
     - ``859fd2137aeb580b``
     - ``859fd2137aeb580b``
   * - ``opa_slice/views/opa_slice.lef``
     - ``80aeff1a78a1a1fc``
     - ``80aeff1a78a1a1fc``
   * - ``opa_slice/views/opa_slice_slow.lib``
     - ``618484c330d69c28``
     - ``618484c330d69c28``
   * - ``opa_slice/views/opa_slice_typical.lib``
     - ``45fb6e1feb80b294``
     - ``45fb6e1feb80b294``
   * - ``opa_slice/views/opa_slice_fast.lib``
     - ``6100fe1d202a750d``
     - ``6100fe1d202a750d``
   * - ``opa_top/1_synth.v``
     - ``cdfbe3e76a6f1fcf``
     - ``cdfbe3e76a6f1fcf``
   * - ``opa_top/2_floorplan.odb``
     - ``80e8151d0951cbf5``
     - ``80e8151d0951cbf5``
   * - ``opa_top/3_place.odb``
     - ``55992bdc0680f44a``
     - ``55992bdc0680f44a``
   * - ``opa_top/4_cts.odb``
     - ``06fb5ec42fd610e4``
     - ``06fb5ec42fd610e4``
   * - ``opa_top/5_grt.odb``
     - ``c1c8e41972905c55``
     - ``c1c8e41972905c55``
   * - ``opa_top/6_route.odb``
     - ``62b6d5a4a1763c42``
     - ``62b6d5a4a1763c42``
   * - ``opa_top/6_eco.odb``
     - ``8c2f355daac6f1ba``
     - ``8c2f355daac6f1ba``
   * - ``opa_top/6_vt.odb``
     - ``8c2f355daac6f1ba``
     - ``8c2f355daac6f1ba``
   * - ``opa_top/final.odb``
     - ``8c2f355daac6f1ba``
     - ``8c2f355daac6f1ba``
   * - ``opa_top/final.def``
     - ``2cff7f05dd7965ba``
     - ``2cff7f05dd7965ba``
   * - ``opa_top/final.v``
     - ``d834a6520a8e420e``
     - ``d834a6520a8e420e``
   * - ``opa_top/final.spef``
     - ``b83c6665049f017b``
     - ``b83c6665049f017b``
   * - ``opa_top/final.gds``
     - ``d4bd6add7298bd81``
     - ``d4bd6add7298bd81``
   * - ``opa_top_rev2/1_synth.v``
     - ``cdfbe3e76a6f1fcf``
     - ``cdfbe3e76a6f1fcf``
   * - ``opa_top_rev2/2_floorplan.odb``
     - ``58d81cd39f47c62c``
     - ``58d81cd39f47c62c``
   * - ``opa_top_rev2/3_place.odb``
     - ``b22bd620d0365d4a``
     - ``b22bd620d0365d4a``
   * - ``opa_top_rev2/4_cts.odb``
     - ``269008b844d9f107``
     - ``269008b844d9f107``
   * - ``opa_top_rev2/5_grt.odb``
     - ``48cee4f161fb5e65``
     - ``48cee4f161fb5e65``
   * - ``opa_top_rev2/6_route.odb``
     - ``84edcc8880bb9baa``
     - ``84edcc8880bb9baa``
   * - ``opa_top_rev2/6_eco.odb``
     - ``08b0f7ef77173757``
     - ``08b0f7ef77173757``
   * - ``opa_top_rev2/6_vt.odb``
     - ``08b0f7ef77173757``
     - ``08b0f7ef77173757``
   * - ``opa_top_rev2/final.odb``
     - ``08b0f7ef77173757``
     - ``08b0f7ef77173757``
   * - ``opa_top_rev2/final.def``
     - ``f87a74a6176820a9``
     - ``f87a74a6176820a9``
   * - ``opa_top_rev2/final.v``
     - ``fede38c07f8440ec``
     - ``fede38c07f8440ec``
   * - ``opa_top_rev2/final.spef``
     - ``e8950e9c814bc334``
     - ``e8950e9c814bc334``
   * - ``opa_top_rev2/final.gds``
     - ``1257ae761e647db2``
     - ``1257ae761e647db2``
   * - ``handoff/base/clocks.txt``
     - ``dd63e5cbea22b7b2``
     - ``dd63e5cbea22b7b2``
   * - ``handoff/base/manifest.txt``
     - ``96ef96ab3661bcee``
     - ``96ef96ab3661bcee``
   * - ``handoff/base/opa_slice/opa_slice.func.sdc``
     - ``cef3eff54b74fd91``
     - ``cef3eff54b74fd91``
   * - ``handoff/base/opa_slice/opa_slice.gds``
     - ``859fd2137aeb580b``
     - ``859fd2137aeb580b``
   * - ``handoff/base/opa_slice/opa_slice.lef``
     - ``80aeff1a78a1a1fc``
     - ``80aeff1a78a1a1fc``
   * - ``handoff/base/opa_slice/opa_slice.pins.csv``
     - ``2d3d54359c607571``
     - ``2d3d54359c607571``
   * - ``handoff/base/opa_slice/opa_slice.pins.def``
     - ``20d03e01c1ab9e55``
     - ``20d03e01c1ab9e55``
   * - ``handoff/base/opa_slice/opa_slice.shift.sdc``
     - ``8198a7dd6fc4c46a``
     - ``8198a7dd6fc4c46a``
   * - ``handoff/base/opa_slice/opa_slice.spares.txt``
     - ``3a746589606a06ea``
     - ``3a746589606a06ea``
   * - ``handoff/base/opa_slice/opa_slice.spef``
     - ``9a4a6d2db4bb6914``
     - ``9a4a6d2db4bb6914``
   * - ``handoff/base/opa_slice/opa_slice.v``
     - ``91138f0a06882f96``
     - ``91138f0a06882f96``
   * - ``handoff/base/opa_slice/opa_slice_fast.lib``
     - ``6100fe1d202a750d``
     - ``6100fe1d202a750d``
   * - ``handoff/base/opa_slice/opa_slice_slow.lib``
     - ``618484c330d69c28``
     - ``618484c330d69c28``
   * - ``handoff/base/opa_slice/opa_slice_typical.lib``
     - ``45fb6e1feb80b294``
     - ``45fb6e1feb80b294``
   * - ``handoff/base/opa_top/opa_top.func.sdc``
     - ``c1351fb11127eb7a``
     - ``c1351fb11127eb7a``
   * - ``handoff/base/opa_top/opa_top.gds``
     - ``d4bd6add7298bd81``
     - ``d4bd6add7298bd81``
   * - ``handoff/base/opa_top/opa_top.lef``
     - ``2ce80f9a9aaa856c``
     - ``2ce80f9a9aaa856c``
   * - ``handoff/base/opa_top/opa_top.pins.csv``
     - ``c52304c4a56c9c81``
     - ``c52304c4a56c9c81``
   * - ``handoff/base/opa_top/opa_top.pins.def``
     - ``0198aeeeff8f1434``
     - ``0198aeeeff8f1434``
   * - ``handoff/base/opa_top/opa_top.shift.sdc``
     - ``9052b269acbe4ce7``
     - ``9052b269acbe4ce7``
   * - ``handoff/base/opa_top/opa_top.spares.txt``
     - ``7bd6674d8247df63``
     - ``7bd6674d8247df63``
   * - ``handoff/base/opa_top/opa_top.spef``
     - ``b83c6665049f017b``
     - ``b83c6665049f017b``
   * - ``handoff/base/opa_top/opa_top.v``
     - ``d834a6520a8e420e``
     - ``d834a6520a8e420e``
   * - ``handoff/base/opa_top/opa_top_fast.lib``
     - ``9dc5ebf4005f056f``
     - ``9dc5ebf4005f056f``
   * - ``handoff/base/opa_top/opa_top_slow.lib``
     - ``13d14291c1f5f4e8``
     - ``13d14291c1f5f4e8``
   * - ``handoff/base/opa_top/opa_top_typical.lib``
     - ``699799e193318a11``
     - ``699799e193318a11``
   * - ``handoff/opa_slice/opa_slice.func.sdc``
     - ``cef3eff54b74fd91``
     - ``cef3eff54b74fd91``
   * - ``handoff/opa_slice/opa_slice.gds``
     - ``859fd2137aeb580b``
     - ``859fd2137aeb580b``
   * - ``handoff/opa_slice/opa_slice.lef``
     - ``80aeff1a78a1a1fc``
     - ``80aeff1a78a1a1fc``
   * - ``handoff/opa_slice/opa_slice.pins.csv``
     - ``2d3d54359c607571``
     - ``2d3d54359c607571``
   * - ``handoff/opa_slice/opa_slice.pins.def``
     - ``20d03e01c1ab9e55``
     - ``20d03e01c1ab9e55``
   * - ``handoff/opa_slice/opa_slice.shift.sdc``
     - ``8198a7dd6fc4c46a``
     - ``8198a7dd6fc4c46a``
   * - ``handoff/opa_slice/opa_slice.spares.txt``
     - ``3a746589606a06ea``
     - ``3a746589606a06ea``
   * - ``handoff/opa_slice/opa_slice.spef``
     - ``9a4a6d2db4bb6914``
     - ``9a4a6d2db4bb6914``
   * - ``handoff/opa_slice/opa_slice.v``
     - ``91138f0a06882f96``
     - ``91138f0a06882f96``
   * - ``handoff/opa_slice/opa_slice_fast.lib``
     - ``6100fe1d202a750d``
     - ``6100fe1d202a750d``
   * - ``handoff/opa_slice/opa_slice_slow.lib``
     - ``618484c330d69c28``
     - ``618484c330d69c28``
   * - ``handoff/opa_slice/opa_slice_typical.lib``
     - ``45fb6e1feb80b294``
     - ``45fb6e1feb80b294``
   * - ``handoff/rev2/clocks.txt``
     - ``fe4e99c8e8ffacf4``
     - ``fe4e99c8e8ffacf4``
   * - ``handoff/rev2/manifest.txt``
     - ``e2671dfb7fb1e644``
     - ``e2671dfb7fb1e644``
   * - ``handoff/rev2/opa_slice/opa_slice.func.sdc``
     - ``cef3eff54b74fd91``
     - ``cef3eff54b74fd91``
   * - ``handoff/rev2/opa_slice/opa_slice.gds``
     - ``859fd2137aeb580b``
     - ``859fd2137aeb580b``
   * - ``handoff/rev2/opa_slice/opa_slice.lef``
     - ``80aeff1a78a1a1fc``
     - ``80aeff1a78a1a1fc``
   * - ``handoff/rev2/opa_slice/opa_slice.pins.csv``
     - ``2d3d54359c607571``
     - ``2d3d54359c607571``
   * - ``handoff/rev2/opa_slice/opa_slice.pins.def``
     - ``20d03e01c1ab9e55``
     - ``20d03e01c1ab9e55``
   * - ``handoff/rev2/opa_slice/opa_slice.shift.sdc``
     - ``8198a7dd6fc4c46a``
     - ``8198a7dd6fc4c46a``
   * - ``handoff/rev2/opa_slice/opa_slice.spares.txt``
     - ``3a746589606a06ea``
     - ``3a746589606a06ea``
   * - ``handoff/rev2/opa_slice/opa_slice.spef``
     - ``9a4a6d2db4bb6914``
     - ``9a4a6d2db4bb6914``
   * - ``handoff/rev2/opa_slice/opa_slice.v``
     - ``91138f0a06882f96``
     - ``91138f0a06882f96``
   * - ``handoff/rev2/opa_slice/opa_slice_fast.lib``
     - ``6100fe1d202a750d``
     - ``6100fe1d202a750d``
   * - ``handoff/rev2/opa_slice/opa_slice_slow.lib``
     - ``618484c330d69c28``
     - ``618484c330d69c28``
   * - ``handoff/rev2/opa_slice/opa_slice_typical.lib``
     - ``45fb6e1feb80b294``
     - ``45fb6e1feb80b294``
   * - ``handoff/rev2/opa_top/opa_top.func.sdc``
     - ``c1351fb11127eb7a``
     - ``c1351fb11127eb7a``
   * - ``handoff/rev2/opa_top/opa_top.gds``
     - ``1257ae761e647db2``
     - ``1257ae761e647db2``
   * - ``handoff/rev2/opa_top/opa_top.lef``
     - ``2d36d4ec1b4d76a5``
     - ``2d36d4ec1b4d76a5``
   * - ``handoff/rev2/opa_top/opa_top.pins.csv``
     - ``96f6d36ccc13cc3e``
     - ``96f6d36ccc13cc3e``
   * - ``handoff/rev2/opa_top/opa_top.pins.def``
     - ``68613187972a3314``
     - ``68613187972a3314``
   * - ``handoff/rev2/opa_top/opa_top.shift.sdc``
     - ``9052b269acbe4ce7``
     - ``9052b269acbe4ce7``
   * - ``handoff/rev2/opa_top/opa_top.spares.txt``
     - ``88e1ab69efce028c``
     - ``88e1ab69efce028c``
   * - ``handoff/rev2/opa_top/opa_top.spef``
     - ``e8950e9c814bc334``
     - ``e8950e9c814bc334``
   * - ``handoff/rev2/opa_top/opa_top.v``
     - ``fede38c07f8440ec``
     - ``fede38c07f8440ec``
   * - ``handoff/rev2/opa_top/opa_top_fast.lib``
     - ``a60b7131df410c5b``
     - ``a60b7131df410c5b``
   * - ``handoff/rev2/opa_top/opa_top_slow.lib``
     - ``65cb381767be377a``
     - ``65cb381767be377a``
   * - ``handoff/rev2/opa_top/opa_top_typical.lib``
     - ``b3cfdfe679e79c9f``
     - ``b3cfdfe679e79c9f``


Build of commit 5c0c83e on another host
---------------------------------------

A whole ``make signoff`` of commit 5c0c83e was run on another host, an Intel
Xeon at 2.0 GHz with 15 cores and 47 GB, as a new user would run it: a clean
clone at a path of 27 characters, an empty build folder, an empty ``HOME``
of 27 characters and a bare environment that held only ``PATH``, ``HOME``,
``TERM``, ``LANG``, ``PYTHON_EXE``, ``FLOW_HOME`` and ``PDK_ROOT``. Every
step passed, in 21,376 s (5 h 56 min).

.. list-table::
   :header-rows: 1

   * - Step
     - Time on the other host
     - Time in build W
   * - ``slice-final``
     - 7,850 s
     - 6,183 s
   * - ``signoff-slice`` with ``top-gds`` and ``top-rev2-gds``
     - 8,408 s
     - 5,973 s
   * - ``signoff-top`` with ``signoff-top-rev2``
     - 3,560 s
     - 3,662 s
   * - whole run
     - 21,376 s
     - 17,404 s

The verdicts and figures were those of build W (runs/make_signoff_5c0c83e.rst):
the slice SIGNOFF PASS at +17.1 ps setup and +4.3 ps hold, the base top
SIGNOFF OPEN on ``ir`` at +54.3 and +8.2 ps, and the second revision
SIGNOFF OPEN on ``ir`` at +66.5 and +11.4 ps. All 113 files of the table
above had the same first 16 hex digits as in builds W and B, and both
hand-off manifests were byte-identical to
runs/handoff_manifest_1.2_base.txt (SHA-256 ``96ef96ab3661bcee``) and
runs/handoff_manifest_1.2_rev2.txt (``e2671dfb7fb1e644``). Yosys wrote one
empty file into ``HOME`` (``.local/state/yosys/history``) and nothing else.
Another host thus gave the release's bytes.

Release builds of commit 74503bb
--------------------------------

Two whole ``make signoff`` runs of commit 74503bb (release 1.2.2) were made
on the AMD EPYC host, each in a clean clone 36 characters deep with a build
folder of its own and an empty ``HOME``, with the make files' thread counts
(runs/make_signoff_74503bb.rst). Build A started with the slice's stage
files copied in from a build of commit 7042a2e; build B, from 03:16:11 to
06:41:49 UTC on 2026-12-31, started from an empty folder and built
everything. ``scripts/compare_builds.py`` on the two build folders found all
115 files that both wrote the same (every slice and top stage database,
final DEF, netlist and SPEF, both GDS, the slice views and both hand-off
sets), and both hand-off manifests and the rewritten runs/signoff.csv are
byte-identical. The slice's files also equal release 1.2's and 1.2.1's
manifest lines.

What has not been tried
-----------------------

- No core count other than 15 and no CPU limit (``taskset``), and no other
  system library or tool build (design review S18, S23). Thread counts other
  than the make files' were not tried; they are pinned.


Before release 1.2: builds on another host
------------------------------------------

This section is the record made before commit 2cf2d7b. The one-thread
setting of the mirroring stages (``SERIAL_STAGES``) that it describes is
gone from the flow, with the mirroring itself.

A whole ``make signoff`` of commit 6fa4d59 on another host (AMD EPYC, 15
cores, 47 GB, the thread counts that the make files pin) gave the verdicts of
the README and passed every own check, but its figures were not those of the
run of commit f1fa018 on this host (runs/make_signoff.rst). The slice was
another layout.

First stage that differs
~~~~~~~~~~~~~~~~~~~~~~~~

The slice's stage databases of the two runs, by the first 16 hex digits of
their SHA-256 (the flow of the two commits is the same):

.. list-table::
   :header-rows: 1

   * - Stage
     - Other host, commit 6fa4d59
     - This host, commit f1fa018
   * - ``synth.v``
     - 85730621dda9dc51
     - 85730621dda9dc51
   * - ``1_synth.odb``
     - dca46fa94e85c1ae
     - dca46fa94e85c1ae
   * - ``2_floorplan.odb``
     - 451cd8d0cd6a6a0d
     - 451cd8d0cd6a6a0d
   * - ``3_1_global_place.odb``
     - a7e55ebfaf2a66bb
     - a7e55ebfaf2a66bb
   * - ``3_2_scan.odb``
     - 4dcb7dc8c52f5b72
     - 4dcb7dc8c52f5b72
   * - ``3_place.odb``
     - 7cee834aa45d9497
     - 6b55724e80e07eeb
   * - ``4_1_cts.odb``
     - 5dad5f32a1268c84
     - 29d4cae410beeb58

The first stage that differs is ``3_place``. Its log differs in one line and
in what follows from it:

.. code-block:: text

   [INFO DPL-0020] Mirrored 7043 instances      this host
   [INFO DPL-0020] Mirrored 7042 instances      other host's database

Cause
~~~~~

``3_place`` was run again on this host from the run's own ``3_2_scan.odb``,
with the stage script of f1fa018, several times and side by side:

.. list-table::
   :header-rows: 1

   * - Runs
     - OpenROAD threads
     - ``OMP_NUM_THREADS``
     - Mirrored
     - ``3_place.odb``
   * - 14
     - 4
     - not set
     - 7,043
     - 6b55724e80e07eeb
   * - 1
     - 4
     - not set
     - 7,044
     - 0b30c448016c995a
   * - 4
     - 1
     - not set
     - 7,042
     - 7cee834aa45d9497
   * - 2
     - 4
     - 1
     - 7,042
     - 7cee834aa45d9497

Two of the 14 runs with four threads had ``set_thread_count 1`` around
``optimize_mirroring`` and still mirrored 7,043 cells. ``optimize_mirroring``
runs on OpenMP threads, whose number is set as the process starts, and the
cells that it flips depend on how its threads interleave. With four threads
the result changes from run to run on one host (one run in 15 here) and
from host to host. On one thread it is always the same, and it is the other
host's database.

Fix
~~~

The stages that mirror cells (``3_place`` and ``4_cts`` of the slice, and
``3_place`` and ``4_cts`` of both tops) now run with ``OMP_NUM_THREADS=1``
(``SERIAL_STAGES`` in the Makefile). The other commands of those stages keep
their threads, and the slice's ``3_place`` took 23 to 31 s on one OpenMP
thread against 21 s before.

To see whether anything else depends on the host, the later slice stages
of the release commit were run on this host from the ``3_place.odb`` made on
one OpenMP thread, with the stage scripts of f1fa018 and the thread counts
of its make files:

.. list-table::
   :header-rows: 1

   * - Stage
     - Other host
     - This host, one OpenMP thread in the mirroring stages
   * - ``3_place.odb``
     - 7cee834aa45d9497
     - 7cee834aa45d9497
   * - ``4_1_cts.odb``
     - 5dad5f32a1268c84
     - 5dad5f32a1268c84
   * - ``4_cts.odb``
     - 19e24172c8ee9946
     - 19e24172c8ee9946
   * - ``5_1_global_route.odb``
     - 871c31d954578d6d
     - 871c31d954578d6d

The clock tree, its repair and global routing gave the other host's bytes.
The same three stages run twice side by side from this host's own
``3_place.odb`` also gave identical databases. Detailed routing and the
repair on the routed database were not run again for this comparison.

A later rebuild of the slice with spares and decap on this host, from
``3_place`` to ``5_1_global_route`` on a machine loaded to about 36 threads,
placed 5,669 decap cells where the first build had placed 5,667
(runs/release_1_1_build.rst). The decap placement itself gives the same
cells from the same database, so an earlier stage of that rebuild differed.
Which one was not found, and runs that repeat exactly are therefore not
claimed for the build as a whole.

Mirroring on four threads
~~~~~~~~~~~~~~~~~~~~~~~~~

The whole ``make signoff`` of commit 18d65ce, started on this host and
stopped during the slice's detailed routing for a later commit, built the
slice's stages up to ``3_2_scan.odb`` with the same bytes as the
stage-by-stage build of runs/release_1_1_build.rst, and its ``3_place.odb``
(e67183b2117967ec, 7,129 cells mirrored) differed from that build's
(a766efff254c8bd0, 7,128). The stage was run again from that run's own
``3_2_scan.odb`` with the stage script of 18d65ce, in scratch folders, up to
five at a time beside the stopped run's routing and a CI run:

.. list-table::
   :header-rows: 1

   * - Runs
     - OpenROAD threads
     - Other settings
     - Mirrored
     - ``3_place.odb``
   * - 18
     - 4
     - ``OMP_NUM_THREADS=1``, with and without ``env -i``, ``setarch -R`` or
       a locale
     - 7,128
     - a766efff254c8bd0
   * - 1
     - 4
     - ``OMP_NUM_THREADS=1``, ``setarch -R``
     - 7,129
     - e67183b2117967ec
   * - 3
     - 4
     - ``OMP_NUM_THREADS=1``, ``env -i``
     - 7,130, 7,130 and 7,131
     - two others
   * - 6
     - 4
     - ``OMP_NUM_THREADS=1``, ``set_thread_count 1`` around
       ``optimize_mirroring`` only
     - 7,130 or 7,131
     - not written (the script copy stopped after the command)
   * - 4
     - 1
     - ``OMP_NUM_THREADS=1``, ``FLOW_THREADS=1``
     - 7,129
     - e67183b2117967ec

The logs of the differing runs differ only in the mirrored count and the
wire length after it. With OpenMP on one thread, the stage on four threads
still gives one of several databases, the most frequent in 18 of 22 runs;
``set_thread_count 1`` around the command does not help, so the state that
decides it is built earlier in the stage. With the whole stage on one thread
all four runs gave the same database. The stages that mirror cells
(``SERIAL_STAGES``: the slice's and the tops' ``3_place`` and ``4_cts``) were
then put on one thread (commit 404a51e). On one thread the slice's ``4_cts``
took 75 s against 47 s in the stopped run, and the base top's ``3_place``
took 78 s, from the stage-by-stage build's floorplan. Whether a host of
another kind gives the same database on one thread was not tried.

Mirroring on one thread
~~~~~~~~~~~~~~~~~~~~~~~

The whole ``make signoff`` of commit 404a51e built the slice's ``3_place``
on one thread from the same ``3_2_scan.odb`` (4dcb7dc8c52f5b72) and
mirrored 7,130 cells (1d3eccd116793b8d), where the four scratch runs on one
thread had mirrored 7,129. The stage was run again on one thread, from that
``3_2_scan.odb`` and with the stage script of 18d65ce (the same place and
spare scripts), each setting twice or more unless noted:

.. list-table::
   :header-rows: 1

   * - Working folder
     - Output folder
     - Environment
     - Runs
     - Mirrored
   * - a clone at a path of the whole run's length
     - ``build/opa_slice``, as make gives it
     - ``env -i`` with make's variables, the whole run's ``HOME``
     - 2
     - 7,130, the whole run's database
   * - the same
     - the same
     - the same with ``HOME=/tmp/hx``
     - 1
     - 7,130
   * - the same
     - the same
     - the same with a ``HOME`` 35 characters longer
     - 1
     - 7,129
   * - a copy of the clone at a shorter path
     - the same
     - as the row with ``HOME=/tmp/hx``
     - 1
     - 7,128
   * - a clone
     - a scratch folder given by its absolute path
     - ``env -i`` or the shell's, with and without ``setarch -R``
     - 12
     - 7,129

On one thread the stage repeats exactly when nothing around it changes, and
``setarch -R`` (no address randomization) changes nothing; but the length
of ``HOME`` or of the working folder's path changes the cells that
``optimize_mirroring`` flips. Its choice thus follows the process's memory
layout, which the strings that the process starts with move, as an order
taken from addresses would. No setting of the flow fixes those strings on
another host or in another clone, so the mirroring stages are not pinned.
The one-thread setting of commit 404a51e stays, since the release run was
made with it; it costs about half a minute a stage and does not make the
stage repeat across clones. Leaving ``optimize_mirroring`` out would take
this source away at the cost of its wire length (1.2% of the slice's HPWL
at placement, 153,991 to 152,206 um, and 1.5% at the clock tree repair;
0.3% at the top's placement); that was not tried.

