Metal-only change trial
=======================

These runs are the first use of the metal-only change stage
(``flow/change``, ``make change``). The stage was first tried on a fixture
built from the release 1.0 top, while the release 1.1 databases with spare
cells were being built, and then on the release 1.1 slice and top of commit
8f746c0, which carry 21 and 55 spare clusters.

Fixture of the top
------------------

The fixture is a copy of the base revision's ``final.odb`` from the whole
sign-off run of commit f1fa018 (runs/make_signoff.rst), with fillers and no
spares. A scratch OpenROAD session, which is not kept in the repository,
took the fillers out of three windows of four rows by 7.02 um in the north
strip and placed one spare cluster in each, with the slice's mix and the
release 1.1 naming: a ``TIELOx1`` tie cell on ``spare_cNN_lo``, two
``DFFHQNx1`` flops, two each of ``NAND2x1``, ``NOR2x1`` and ``INVx2``, one each
of ``BUFx2``, ``AOI21x1``, ``OAI21x1``, ``XOR2x1``, ``AO22x1`` and ``BUFx4f``,
and one ``DECAPx2`` decap cell. Every data input sits on the tie net, and the
flops' clock pins on the ``core_clk`` leaf of a register beside the window.

.. list-table::
   :header-rows: 1

   * - Cluster
     - Window (um)
     - Fillers taken out
     - Flop clock
   * - ``spare_c01``
     - 195.06, 239.76
     - 252
     - ``clknet_leaf_3_clk_group_column_3_net``
   * - ``spare_c02``
     - 225.84, 236.79
     - 145
     - ``clknet_leaf_29_clk_group_column_3_net``
   * - ``spare_c03``
     - 67.836, 240.03
     - 257
     - ``clknet_2_2__leaf_clk_group_column_1_net``

The clusters were legalized with every other cell locked (largest move
1.9 um), the gaps refilled with 460 fillers, the supplies connected before
the gates were made ``dont_touch``, and the tie nets and the three clock
leaves routed with an incremental global route and a detailed route (0
violations, 39 minutes on 4 threads). The result is the fixture's base.

Changes
-------

``tests/cases/change/opa_top_trial.json`` gives the spare
``spare_c01_nand2_0`` the outputs of ``u_sequencer.step_stage[2]`` (net
``_0254_``) and ``u_sequencer.base_stage[9]`` (``_0258_``), and it drives the
spare flop ``spare_c01_dff_0``. The spare ``spare_c01_buf_0`` goes ahead of
the data pin of ``u_sequencer.step_stage[1]``, which moves from ``_1281_`` to
the buffer's output.

``tests/cases/change/opa_slice_trial.json`` does the same in the slice's
multiply-accumulate unit with cluster ``spare_c10``. Its ``xor2`` takes the
outputs of ``u_mac.lanes_sum[21]`` and ``u_mac.lanes_carry[24]`` into the
spare flop, and its ``buf`` goes ahead of the data pin of
``u_mac.lane[0].product_sum[0]``.

``tests/cases/change/opa_top_spares_trial.json`` does the same on the
release 1.1 top with cluster ``spare_c12`` beside the command port. Its
``nand2`` takes the outputs of ``u_cmd_port.command_data[23]`` and
``u_cmd_port.command_data[2]`` (nets ``_0965_`` and ``_0944_``), and its
``buf`` goes ahead of the data pin of ``u_cmd_port.command_data[20]``, whose
net ``net72`` comes from the ``cmd_data[20]`` input buffer.

Each change names one to three reserve spares and has no RTL. The stage ran on a
copy of each base, with the scratch folder as ``CHANGE_OUT``. The Makefile
did not include ``flow/change.mk`` yet, so make read both files
(``make -f Makefile -f flow/change.mk``):

.. code-block:: sh

   make change-gds LEVEL=opa_top CHANGE=tests/cases/change/opa_top_trial.json CHANGE_BASE=<copy of the fixture>
   make change-gds LEVEL=opa_slice CHANGE=tests/cases/change/opa_slice_trial.json CHANGE_BASE=<copy of the slice>
   make change-gds LEVEL=opa_top CHANGE=tests/cases/change/opa_top_spares_trial.json CHANGE_BASE=<copy of the top>

.. code-block:: text

   change: 1048920 instances noted
   change: 1031757 instances locked
   change: spare_c01_nand2_0 (nand2) takes A=_0254_, B=_0258_, Y=trial_match
   change: spare_c01_dff_0 (dff) takes D=trial_match
   change: spare_c01_buf_0 (buf) takes A=_1281_, Y=trial_step
   change: u_sequencer.step_stage\[1\]$_DFFE_PP_/D moved from _1281_ to trial_step
   change: 6 nets to route: trial_match, trial_step, spare_c01_lo, _0254_, _0258_, _1281_
   change: 0 violations after detailed routing
   change: every instance, filler and decap cell kept its master and place
   timing: closed in metal, every changed path meets setup and hold at slow and fast

Every change closed in its first round, so no reserve spare was used.
Every GDS stream was written (``merge_gds: PASS`` at the top). The stage's
rule at first removed every ``final.*`` file as it started, the GDS too,
after make had already found the GDS up to date, so the top's GDS was
written by a second call. The rule now removes only the files that it
writes.

.. list-table::
   :header-rows: 1

   * - Level
     - Instances
     - Nets routed
     - Router markers after the first sweep
     - Detailed routing
     - Whole stage
   * - top (fixture)
     - 1,048,920
     - 6
     - 35
     - 32 min
     - 2,180 s
   * - top (release 1.1)
     - 1,013,566
     - 6
     - 101
     - 37 min
     - 2,493 s
   * - slice (release 1.1)
     - 164,189
     - 6
     - 341
     - 36 min
     - 2,536 s

The router sweeps the whole layout in its first iterations, however few
nets have lost their wires, and that is nearly all of the stage's time. In
the slice it rerouted neighbours in the dense multiply-accumulate region
and left 324 markers after the third sweep, all of which the fourth
iteration cleared.

Timing
------

Each base and each changed layout was extracted with the kit's rules and
timed at SS and FF with the functional constraints. The changed paths are
every path through a changed net that the timer sees (tie nets carry none).

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - Fixture base
     - Fixture changed
     - Top 1.1 base
     - Top 1.1 changed
     - Slice 1.1 base
     - Slice 1.1 changed
   * - setup WNS at SS
     - 64.9
     - 65.2
     - 14.8
     - 13.3
     - 13.5
     - 13.7
   * - setup WNS at FF
     - 198.5
     - 198.8
     - 179.3
     - 177.9
     - 162.2
     - 162.3
   * - hold WNS at FF
     - 2.8
     - 2.9
     - 11.5
     - 10.1
     - 2.7
     - 2.8
   * - hold WNS at SS
     - 19.2
     - 19.4
     - 21.3
     - 24.0
     - 19.1
     - 19.9
   * - changed paths, setup at SS
     - 489.9
     - 476.6
     - 247.4
     - 213.1
     - 372.3
     - 360.6
   * - changed paths, hold at FF
     - 20.5
     - 16.6
     - 12.1
     - 15.9
     - 14.6
     - 18.4
   * - slew and capacitance violators
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0

The base figures of the release 1.1 top are those of its own final stage
(14.8, 179.3, 11.5 and 21.3 ps). On that top the level's worst setup at SS
fell by 1.5 ps and its worst hold at FF by 1.4 ps on paths that the change
does not touch, because the router moved neighbouring wires. Both stay
positive, so the change closed.

In the fixture the new match flag has 785.7 ps of setup at SS and 16.6 ps
of hold at FF, and the buffer ahead of ``step_stage[1]`` took its path from
580.7 to 554.5 ps of setup at SS and gave it 12 ps more hold at FF. On the
release 1.1 top the buffer took ``command_data[20]``'s input path from 247.4
to 213.1 ps of setup at SS and from 12.1 to 34.1 ps of hold at FF. In the
slice the parity flag has 782.9 ps of setup and 27.5 ps of hold.

The first run of the slice listed the changed paths of four nets where the
change had five:

.. code-block:: text

   _01267_ setup_slow_ps 360.6 setup_fast_ps 629.2 hold_fast_ps 24.5 hold_slow_ps 56.0
   _03387_ setup_slow_ps 401.4 setup_fast_ps 647.7 hold_fast_ps 18.4 hold_slow_ps 45.1
   trial_parity setup_slow_ps 782.9 setup_fast_ps 844.5 hold_fast_ps 27.5 hold_slow_ps 59.1
   trial_partial setup_slow_ps 628.4 setup_fast_ps 770.0 hold_fast_ps 79.1 hold_slow_ps 162.0

The timer gives ``u_mac.lane\[0\].partial\[0\]`` as ``u_mac.lane[0].partial[0]``,
so the lookup by the database's name missed it and the net was skipped. The
timing session now finds each net and each endpoint through the database
(``sta::sta_to_db_net``, ``sta::sta_to_db_pin``), and stops if a changed net
of the changed layout is not in the timer. Both trials were run again with
that script, and the figures above are from those runs and from the run
of the release 1.1 top. The missing net's
paths are those of ``trial_partial``, so the worst figures did not move.

Frozen check
------------

Each level's change configuration was copied with ``[frozen]`` start set to
the trial's base and ``files`` set to the trial's outputs, and run with
``--only frozen``:

.. code-block:: text

   opa_top_change_trial:   PASS  frozen       1 of 1 items passed, 141 s
   base_layers: pass, 0 changes
   cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 58

   opa_top11_change_trial: PASS  frozen       1 of 1 items passed, 182 s
   base_layers: pass, 0 changes
   cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 92

   opa_slice_change_trial: PASS  frozen       1 of 1 items passed, 62 s
   base_layers: pass, 0 changes
   cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 204

No cell, filler or decap cell moved. Besides the six changed nets, the
router routed 52 neighbouring nets again in the fixture, 86 in the release
1.1 top and 198 in the slice.

Refused inputs and repair plan
------------------------------

The stage's own checks were each run once on a bad input against the top
fixture's base, and each stopped the stage:

.. code-block:: text

   change: unknown key "move" in the description
   change: .../bad_level.json is written for opa_slice, not for opa_top
   change: the change does not fit this database:
   spare_c01_nand2_0 is a nand2 spare, the change asks for a nor2
   u_sequencer.step_stage\[2\]$_DFFE_PP_ is not a spare cell
   spare_c09_buf_0 is not in the database
   u_sequencer.step_stage\[1\]$_DFFE_PP_/D is not on _1282_
   change: spare_c01_nand2_0/B stays tied low; name its net, or "tie" to keep it so

A scratch copy of ``change.tcl`` that moves one filler by a site in place of
detailed routing was stopped by the check of the cells:

.. code-block:: text

   change: the layout's cells changed:
   FILLER_997_9412 changed from FILLER_ASAP7_75t_L 508248 269460 MX PLACED to FILLER_ASAP7_75t_L 508302 269460 MX PLACED

A scratch copy of ``timing.tcl`` that raises the hold uncertainty to 30 ps
made the changed slice miss hold at FF. With the reserve it planned a
repair, and without it the stage stopped:

.. code-block:: text

   timing: changed paths miss hold_fast by 3.6 ps
   timing: plan spare_c11_buf_0 before u_mac.lanes_sum[23]$_DFF_P_/SI for -3.6 ps of hold
   timing: wrote .../repair_1.json, 1 reserve spares

   timing: no reserve spare left for hold at u_mac.lanes_sum[23]$_DFF_P_/SI, -3.6 ps
   timing: the change does not close in metal alone; see .../change_changed_paths.txt

The first session of the next round, in a scratch copy without detailed
routing, took ``repair_1.json`` and wired the buffer in.

Views of the changed slice
--------------------------

``flow/change/views.tcl`` (the session behind ``make change-views``) was run
on a copy of the slice trial's ``final.odb`` and ``final.spef``, once for
each of SS, TT and FF, each in a session of its own, at 4 threads, with the
environment that ``make change-views LEVEL=opa_slice`` gives it. Each session
ended without error and wrote its view; the SS session wrote the abstract.
The abstract is byte-identical to that of the release 1.1 build's slice,
which the change keeps in its base layers. The first clock-to-output arc of
the FF view reads 216.2 to 321.4 ps over its slew index, and that of the SS
view 364.1 to 595.8 ps, so the fast view does not carry slow delays. No top
was built or timed on these views.

Release 1.2
-----------

The trials on the slice and on the top with spares were run again on the
release 1.2 bases: the slice's and the base top's ``final.odb`` and
``final.gds`` of build B of commit 5c0c83e, whose bytes equal those of the
release's whole run (runs/determinism.rst). Each ran as
``make change-gds`` in a clean clone of commit 91ab3d1, with
``CHANGE_BASE`` on build B's database and ``CHANGE_OUT`` in a scratch folder,
the slice at eight threads and the top at six, side by side; the top took
its slice views and GDS from build B (``OPA_SLICE_VIEWS``,
``OPA_SLICE_GDS``). Both started with the base check against the committed
1.2 manifest:

.. code-block:: text

   change_base: PASS: the base is release 1.2's layout of opa_slice (runs/handoff_manifest_1.2_base.txt)
   change_base: PASS: the base is release 1.2's layout of opa_top (runs/handoff_manifest_1.2_base.txt)

The base check was also given real databases that are not the release's:
the slice and base top of proof build A of commit 2cf2d7b, built before the
slice's repair stage read its SDC on the extracted wires, trimmed delay
cells and took a hold margin of 10 ps (runs/determinism.rst). With the same
descriptions, it stopped both runs before any change and named both files:

.. code-block:: text

   change_base: opa_slice database .../build/opa_slice/final.odb: 88572001 bytes, sha256 206cffcfe1996f92; release 1.2: 88639989 bytes, sha256 bcdc284f025b1e49: DIFFERS
   change_base: opa_slice gds .../build/opa_slice/final.gds: 39895140 bytes, sha256 55d1efb8059e0ee3; release 1.2: 40020840 bytes, sha256 859fd2137aeb580b: DIFFERS
   change_base: FAIL: the base is not release 1.2's layout of opa_slice; these files differ from runs/handoff_manifest_1.2_base.txt: .../build/opa_slice/final.odb, .../build/opa_slice/final.gds
   change_base: opa_top database .../build/opa_top/final.odb: 293272662 bytes, sha256 62d2ef55283312c7; release 1.2: 293588943 bytes, sha256 8c2f355daac6f1ba: DIFFERS
   change_base: opa_top gds .../build/opa_top/final.gds: 137939042 bytes, sha256 3e849031070581ce; release 1.2: 138285000 bytes, sha256 d4bd6add7298bd81: DIFFERS
   change_base: FAIL: the base is not release 1.2's layout of opa_top; these files differ from runs/handoff_manifest_1.2_base.txt: .../build/opa_top/final.odb, .../build/opa_top/final.gds

The first tries did not finish. With the stage of commit 5c0c83e, on a
loaded machine, the top's was ended by the host's out-of-memory killer
beside two other top-size runs, and the slice's detailed routing stopped in
its third sweep, about 50 minutes in,
with ``[ERROR DRT-1231] Pin row_wd\[210\]$_DFF_P_/SI does not have access
point``; the router had found access points only for the pins of the six
nets without wires (2,709 pins), and its later sweeps reroute neighbours.
The top's stopped in its first sweep with the same error at
``u_access_bridge.request_wdata\[25\]$_DFFE_PP_/SE`` (design review S30).
The stage of commit 7f96324 ran a second ``detailed_route`` in the same
session, with the net of the pin unrouted too; on the slice it left 6,947
markers after its first sweep, against 339 in the first, and was stopped,
and on the top it failed on a variable name that the top's configuration
already used. From commit 91ab3d1 the stage lists the pin's net,
exits with status 3, and make starts the round again in a new session that
takes that net's wires off too, four times at most.

.. list-table::
   :header-rows: 1

   * - Level
     - Instances
     - Attempts
     - Nets routed
     - Router markers after the first sweep
     - Detailed routing
     - Whole stage
   * - slice (release 1.2)
     - 164,549
     - 2 (``_01604_`` added after DRT-1231)
     - 7
     - 339, then 327, 327, 3, 0
     - 15.8 min (attempt 2)
     - 2,105 s
   * - top (release 1.2)
     - 1,013,827
     - 2 (``net2683`` added after DRT-1231)
     - 7
     - 87, then 47, 47, 2, 2, 0
     - 19.1 min (attempt 2)
     - 1,791 s

Both closed in round 0, with no repair and no reserve spare, and both GDS
files were written. Timing (ps) from the stage's own sessions on the base
and the changed layout, extracted with the kit's rules:

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - Slice 1.2 base
     - Slice 1.2 changed
     - Top 1.2 base
     - Top 1.2 changed
   * - setup WNS at SS
     - 18.1
     - 18.2
     - 50.9
     - 50.1
   * - setup WNS at FF
     - 161.6
     - 161.6
     - 219.9
     - 219.2
   * - hold WNS at FF
     - 3.7
     - 3.8
     - 9.1
     - 8.4
   * - hold WNS at SS
     - 10.3
     - 10.3
     - 19.7
     - 18.9
   * - changed paths, setup at SS
     - 374.2
     - 363.4
     - 241.4
     - 211.5
   * - changed paths, hold at FF
     - 18.6
     - 18.7
     - 10.2
     - 20.7
   * - slew and capacitance violators
     - 0
     - 0
     - 0
     - 0

These are the stage's own figures with its own extraction, not sign-off's:
the base top reads +50.9 ps here and +54.3 ps in the release's sign-off.

Each level's change configuration was copied with ``[frozen]`` ``start`` on
build B's final database of that level, ``files`` on the trial's outputs
and ``keep`` as committed, and run with ``signoff run --only frozen`` and an
``--out`` folder of its own:

.. code-block:: text

   frozen_slice: PASS  frozen       5 of 5 items passed, 44 s
   base_layers, ports, pins, pin_order, outline: pass, 0 changes
   cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 190

   frozen_top:   PASS  frozen       5 of 5 items passed, 104 s
   base_layers, ports, pins, pin_order, outline: pass, 0 changes
   cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 44

The limit was tried once on the top trial with ``CHANGE_ACCESS_ATTEMPTS=1``
in another scratch folder; the stage stopped after the first attempt and
wrote nothing to ``final.*``:

.. code-block:: text

   change: detailed routing stopped on DRT-1231 at u_access_bridge.request_wdata\[25\]$_DFFE_PP_/SE; its net net2683 is listed in .../reports/change_0_access_nets.txt
   make: opa_top change round 0 stopped in attempt 1 (status 3)

No cell, filler or decap cell moved. Besides the seven nets that the stage
unrouted, the router routed 183 neighbouring nets again in the slice and 37
in the top. Not run on these trials: the second revision, every sign-off
check other than ``frozen``, and the views of the changed slice.

Not checked
-----------

- The equivalence check was not run, since the trial changes have no RTL.
  ``make change-synth`` without a patch gave the same netlist as the release
  1.0 top's synthesis.
- Every sign-off check other than ``frozen`` was left out.
- No repair round was routed and timed. The plan and its wiring were tried
  only as above.
- The second revision was not tried. It loaded its release 1.0 database and
  refused a description naming spares that release 1.0 lacks.
- The runs on release 1.1 used the databases of commit 8f746c0 as its build
  left them, before any sign-off run of that commit.
