Builds on another host
======================

A whole ``make signoff`` of commit 6fa4d59 on another host (AMD EPYC, 15
cores, 47 GB, the thread counts that the make files pin) gave the verdicts of
the README and passed every own check, but its figures were not those of the
run of commit f1fa018 on this host (runs/make_signoff.rst). The slice was
another layout.

First stage that differs
------------------------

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
-----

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
---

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
-------------------------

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
-----------------------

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

