Metal-only changes
==================

From release 1.1 every level (``opa_slice``, ``opa_top`` and ``opa_top_rev2``)
carries clusters of spare cells and decap cells in its rows. A late logic
change can then be made in the metal layers alone: spare cells take the new
function, existing pins move from one net to another, and only the changed
nets are routed again. Every cell, filler, decap and tap cell keeps its
master and place, so the base layers of the release stay as they are.

Spare cells
-----------

The floorplan document (section Spare cells and decap) gives each level's
cluster mix, the masters and the reach. Each cluster is named ``spare_cNN``
(two or three digits), and its cells ``spare_cNN_KIND_I`` with the kinds
below.

.. list-table::
   :header-rows: 1

   * - Kind
     - Function
     - Pins
   * - ``dff``
     - flop
     - ``D``, ``CLK``, ``QN``
   * - ``nand2``, ``nor2``, ``xor2``
     - two-input gates
     - ``A``, ``B``, ``Y``
   * - ``aoi21``, ``oai21``
     - AND-OR and OR-AND inverting gates
     - ``A1``, ``A2``, ``B``, ``Y``
   * - ``mux``
     - ``AO22``, a 2:1 mux with an ``inv`` on its select
     - ``A1``, ``A2``, ``B1``, ``B2``, ``Y``
   * - ``inv``, ``buf``
     - inverter and buffer
     - ``A``, ``Y``
   * - ``drv``
     - strong buffer
     - ``A``, ``Y``

Each cluster has one tie cell ``spare_cNN_tie_lo`` whose output net is
``spare_cNN_lo``. Every data input of every spare of the cluster is on that
net, and every spare output is open. A spare flop has ``D`` on the tie net
and ``CLK`` on the clock of its nearest functional register. The spare gates,
the tie cells and the tie nets are ``dont_touch``, and the flops are not.
Decap cells are named ``decap_N``.

Making a change
---------------

You describe the change in a JSON file in ``eco/`` and run the change stage on
the level's final database:

.. code-block:: sh

   make change LEVEL=opa_top CHANGE=eco/NAME.json
   make change-gds LEVEL=opa_top CHANGE=eco/NAME.json
   make change-signoff LEVEL=opa_top CHANGE=eco/NAME.json

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
     - Meaning
   * - ``LEVEL``
     - ``opa_top``
     - ``opa_slice``, ``opa_top`` or ``opa_top_rev2``
   * - ``CHANGE``
     - none
     - the change description
   * - ``CHANGE_BASE``
     - ``build/LEVEL/final.odb``
     - the routed database that the change starts from
   * - ``CHANGE_OUT``
     - ``build/LEVEL_change``
     - the folder that the stage writes
   * - ``CHANGE_ROUNDS``
     - 3
     - the most repair rounds with reserve spares

make first rebuilds the level's final database and GDS if they are out of
date, since the release's RTL and scripts are kept as they are. The
description names the release that it changes (``"release": "1.2"``), and
before anything else the stage compares the base database and the GDS
beside it (``build/LEVEL/final.gds``) with that release's hand-off manifest
in ``runs/`` (``handoff_manifest_1.2_base.txt``, or ``_rev2.txt`` for
``opa_top_rev2``), which names the SHA-256 of each level's final database
and GDS. On any difference, on a description that names no release, or on a
release whose manifest is missing or names no database, it stops and names
the files that differ (``scripts/change_base_check.py``; its log is
``logs/base_check.log``). A change is therefore metal-only against the masks
of the release that it names, not against whatever layout the clone holds.
``make check-change-base-faults`` runs the check on stand-in files with one
byte changed and on missing or incomplete manifests, and expects each to
stop. The stage then runs in
rounds of two OpenROAD sessions, and ``logs/`` holds the log of each. Both
sessions run on six threads (``CHANGE_THREADS``, pinned in the make file),
so that the two revisions' changes can run side by side. In the trials,
on four threads, a round took 36 to 42 minutes at either level, nearly all
of it in detailed routing, because the router sweeps the whole layout in
its first iterations however few nets changed (run records, metal-only
change trial).

The first session (``flow/change/change.tcl``) checks the description
against the database and stops on any mismatch: a spare that is missing,
of another kind or already in use, a moved pin that is not on the net that
the description names, an unknown net or key. It locks every placed
instance, takes the named inputs of each spare off its tie net and connects
the spare, moves the existing pins and creates the new nets. It then checks
that every changed net has exactly one driver, takes the wires off the
changed nets alone, and routes them with an incremental global route and a
detailed route. The stage stops if the router leaves a violation or an open
net, or if any instance was added, removed, resized or moved. The tie cells
stay in place, and so do the tie nets of the spares that the change leaves
unused.

The router finds access points only for the pins of the nets without wires,
and its later sweeps reroute neighbours, so it can stop with DRT-1231 on a
neighbour's pin. The session then lists that pin's net in
``reports/change_N_access_nets.txt`` and exits with status 3, and make runs
the round's first session again, which takes the listed nets' wires off
too (``logs/change_N.attemptK.log`` keeps the stopped attempt). After
``CHANGE_ACCESS_ATTEMPTS`` attempts (four by default), or on any other
router error, the stage stops. A description can name such nets under
``reroute`` from the start, so that the stage routes them in its first
attempt and does not repeat the router's first sweeps over the whole
layout. Both trials on the release 1.2 bases needed
one such attempt (design review S30).

The second session (``flow/change/timing.tcl``) extracts the changed layout
with the kit's rules, reads the SPEF at both corners and times it with the
level's constraints. In the first round the base database is timed in the same
way. The change closes when every path through a changed net meets setup and
hold at SS and at FF, when the level's worst setup and hold slack at each
corner is not negative or no worse than the base's, and when the level has no
more slew or capacitance violators than the base.

The router moves some neighbouring wires as well, so paths that the change
does not touch can gain or lose a few ps. In the trial on the release 1.1
top the level's worst setup at SS fell from 14.8 to 13.3 ps.

The stage inserts no cell. When the changed paths miss, it repairs with the
spares that the description lists under ``reserve``, and only with those. A
hold miss takes the nearest free ``buf`` (then ``drv``) ahead of the pin of
the endpoint that misses. A setup miss takes the nearest free ``drv`` (then
``buf``) after the driver of the changed net that misses most, and moves that
net's loads to it. The plan is written as ``repair_N.json``, in the format of
a change description, and the next round wires it in, routes it and times the
result. When a miss finds no reserve spare, when it lies off the changed
paths, or after ``CHANGE_ROUNDS`` repairs, the stage prints the slack, writes
no ``final.*`` file and fails. You then give the description more reserve
spares or choose spares nearer to the logic.

.. list-table::
   :header-rows: 1

   * - File in ``build/LEVEL_change/``
     - Contents
   * - ``final.odb``, ``final.def``, ``final.v``
     - the changed layout and its netlist (the top's without fill)
   * - ``final.spef``
     - its extracted parasitics
   * - ``final.gds``
     - its layout stream (``make change-gds``)
   * - ``synth.v``
     - the netlist of the changed RTL (``make change-synth``)
   * - ``reports/base_timing.txt``, ``reports/change_timing.txt``
     - slack of the level and of the changed paths, before and after
   * - ``reports/change_changed_paths.txt``
     - worst setup and hold slack through each changed net at both corners
   * - ``reports/change_changed_setup.txt``, ``reports/change_changed_hold.txt``
     - the worst path through each changed net
   * - ``changed_nets.txt``, ``repair_N.json``
     - the nets that the stage routed again, and each repair plan

Change description
------------------

A change description is a JSON object. Names are written as the database
holds them, so a bracket in an instance or net name keeps its backslash,
which JSON doubles (``"u_sequencer.step_stage\\[1\\]$_DFFE_PP_"``).

.. list-table::
   :header-rows: 1

   * - Key
     - Value
   * - ``level``
     - the level that the change is written for, checked against ``LEVEL``
   * - ``title``
     - optional, one line that the log prints
   * - ``patch``
     - optional, the RTL and bench patch that ``make change-synth`` applies
       (default: the description's name with ``.patch``), so that the
       descriptions of both revisions can share one patch
   * - ``new_nets``
     - names of the nets that the change creates
   * - ``spares``
     - one entry for each spare that the change uses: ``instance``, ``kind``
       and ``pins``, an object from pin name to net name
   * - ``moves``
     - one entry for each existing pin that moves: ``instance``, ``pin``,
       ``from`` and ``to``
   * - ``reroute``
     - optional, existing nets whose wires the stage takes off and routes
       again with the changed nets, most often the nets that an earlier run
       of the same change listed in ``reports/change_N_access_nets.txt``
   * - ``reserve``
     - optional, spares that the stage may use to repair timing

Every input of a used spare must be named in ``pins``. The net name ``tie``
keeps that input on the cluster's tie net, for example the third input of an
``aoi21`` that serves as a two-input gate. A spare flop's ``CLK`` stays on its
leaf net unless ``pins`` names it. An output that ``pins`` does not name stays
open. A moved pin may go to a new net or to an existing one, and the old net
keeps its other loads. The stage does not connect ports.

This description, from the trial in the run records (metal-only change
trial), gives a NAND of two command registers of the release 1.1 top to a
spare flop, and puts a spare buffer ahead of a third register's data pin:

.. code-block:: json

   {
     "level": "opa_top",
     "release": "1.2",
     "title": "Trial on the top with spares: command match flag in a spare flop, and a spare buffer ahead of u_cmd_port.command_data[20]",
     "new_nets": ["trial_match", "trial_step"],
     "spares": [
       {"instance": "spare_c12_nand2_0", "kind": "nand2", "pins": {"A": "_0965_", "B": "_0944_", "Y": "trial_match"}},
       {"instance": "spare_c12_dff_0", "kind": "dff", "pins": {"D": "trial_match"}},
       {"instance": "spare_c12_buf_0", "kind": "buf", "pins": {"A": "net72", "Y": "trial_step"}}
     ],
     "moves": [
       {"instance": "u_cmd_port.command_data\\[20\\]$_DFF_P_", "pin": "D", "from": "net72", "to": "trial_step"}
     ],
     "reserve": ["spare_c12_drv_0"]
   }

The file is ``tests/cases/change/opa_top_spares_trial.json``, and
``tests/cases/change/opa_slice_trial.json`` is its counterpart in the slice.
Both were written against the release 1.1 databases, and they now name
release 1.2, whose base the stage compares with that release's manifest.

A change of the top is usually needed in both revisions. The second
revision carries the base's clusters under the same names, but a
description names its level, so you write one for each revision and run the
stage once for each.

A change of the slice reaches the block through the slice's views and
layout. ``make change-views LEVEL=opa_slice CHANGE=eco/NAME.json`` writes the
changed slice's timing views at SS, TT and FF and its abstract into
``build/opa_slice_change/views/``, from the change's ``final.odb`` and
``final.spef``, one corner a session and without any driving cell, as the
slice's own view stage writes them (``flow/change/views.tcl``). A top change
that takes the changed slice reads them by
``OPA_SLICE_VIEWS=build/opa_slice_change/views`` and
``OPA_SLICE_GDS=build/opa_slice_change/final.gds`` on the make command line,
and the slice's layout stays one for all eight instances. The target stops
for any level but ``opa_slice``. It was run on the changed layout of the
slice trial (runs/change_trial.rst): the abstract came out byte-identical
to the release build's, and the FF view's clock-to-output (216.2 ps at the
first arc) stayed apart from the SS view's (364.1 ps).

RTL changes and the eco folder
------------------------------

A change asked for as an ECO leaves the release's RTL, benches and flow
scripts as they are, so that make still rebuilds the release's databases.
Each change keeps its files in ``eco/`` under one name. ``eco/NAME.json`` is
its description. Where the function changes, ``eco/NAME.patch`` holds the RTL
and bench change as a patch for ``patch -p1`` from the repository's root.
``make change-synth`` copies ``rtl/``, ``tb/``, ``model/``, ``designs/``, ``design.json``
and ``flow/`` into ``build/LEVEL_change/source/``, applies the patch to the
copy and synthesizes the copy with the level's own script into
``build/LEVEL_change/synth.v``. It also writes ``build/LEVEL_change/design.json``,
the level's design file with the RTL and bench files taken from the copy.
Without a patch the copy is the frozen RTL. The equivalence check compares
the changed layout's netlist with the copy's netlist, so the spares must
implement what the patch says. The bench reads its vectors from
``tests/cases`` in the repository, not from the copy, so a patch that
changes the vectors does not reach the bench.

Sign-off of a change
--------------------

Each level has a configuration of its own for a change,
``signoff/LEVEL_change.toml``. It includes the same limits file as the
level's configuration, takes its RTL and bench from
``build/LEVEL_change/design.json``, reads ``build/LEVEL_change/final.odb`` and
``final.gds``, and takes ``build/LEVEL_change/synth.v`` for the equivalence
check. Its ``[frozen]`` table starts from the release's
``build/LEVEL/final.odb`` and keeps ``base_layers``, which holds every cell,
fill included, to its master and place. The figure ``nets_rerouted`` is
recorded with each run. ``make change-signoff`` runs it into
``build/signoff/LEVEL_change/``.

The second revision's own configuration holds it against the base revision.
Its change configuration holds it only against its own final database, since
``[frozen]`` takes one start.

Release 1.3: drive mask
-----------------------

Release 1.3 adds ``DRIVE_MASK`` (interface specification, section Drive
mask) to both revisions of the top in metal alone. It was planned on the
masks of release 1.2, and this section describes that plan. The files below
and ``scripts/release.mk``, which made the change, its sign-off, its own
checks and its hand-off sets in ``make signoff``, run at commit 9f81569 on
release 1.2's tops. Releases 1.2.1 and 1.2.2 lay both tops out again, so
the change must be made on release 1.2.2's masks instead: the descriptions
are then generated again from release 1.2.2's databases, and the change
stage's base check, which takes release names of the form 1.2, must also
take 1.2.2. The patch still applies to the RTL, bench and model of release
1.2.2. The slice does not change. The RTL and bench change is
``eco/drive_mask.patch``, and ``scripts/eco_drive_mask.py`` writes the two
change descriptions, ``eco/drive_mask_base.json`` and
``eco/drive_mask_rev2.json``, from each revision's release 1.2 database:

.. code-block:: sh

   ECO_DB=build/opa_top/final.odb ECO_LEVEL=opa_top ECO_OUT=eco/drive_mask_base.json \
     ECO_PLAN=eco/drive_mask_base_plan.tsv openroad -python -no_splash -exit scripts/eco_drive_mask.py

The script finds the release's registers and gates by their function, not
by fixed names, takes for each new gate the nearest free spare of a kind
that can build it, and stops if any of them is missing. The plan table
beside each description lists every spare with its place and its distance
from the logic that it serves.

The new logic, with ``core_clear`` the active-high internal core reset and
``_n`` marking an inverted signal:

.. list-table::
   :header-rows: 1

   * - Net
     - Function
     - Spares
   * - ``drive_mask_load``, ``_n``
     - write of word 5: ``request_address[2:0] = 5``, ``request_write`` and
       the register-access term of the ``SCRATCH`` write
     - two NAND2, two NOR2 and an inverter, or their AOI21 and OAI21 forms,
       and a driver for each polarity among the mask flops
   * - ``drive_mask_n_s``
     - the mask flop of bit ``s`` (``QN``), on a ``core_clk`` leaf ahead
       of every clock gate
     - one spare flop each
   * - ``drive_mask_d_s``
     - ``load ? wdata[s] : mask[s]``, and 0 while ``core_clear`` (from the
       nearest branch of its tree) is 1
     - an AO22 and a NOR2, or an inverter, an OAI21 and an AOI21 as in
       ``SCRATCH``
   * - ``drive_mask_far_s``, ``_south_s``, ``_middle_s``
     - the mask, carried to the south edge
     - a ``BUFx4f`` beside the flop, one over the stream gate where the leg
       along the north strip is longer than 60 um, and one at mid height
       where a channel cluster lies within 20 um of the leg
   * - ``drive_valid_gated_s``
     - ``stream & ~mask[s]`` at the input of the port buffer of
       ``drv_valid[s]``; every other load of the stream, the sequencer's
       watch of slice 0 among them, stays ahead of the gate
     - one AO22 beside the port buffer, its second pair tied low
   * - ``drive_mask_word``, ``_n``
     - ``request_address[0]`` and its inverse, driven among the read gates
     - two drivers
   * - ``scratch_select_n_0``, ``_1``
     - ``~(request_address[2] & ~request_address[0])``: the read gates of
       ``SCRATCH`` bits 31:8 move to it, so words 5 and 7 read 0 there
     - one NAND2 and a driver for each half of the 24 gates
   * - ``drive_mask_read_s``
     - ``request_address[0] ? ~mask[s] : ~scratch[s]`` into the read gate
       of bit ``s``, so words 5 and 7 read the mask in bits 7:0
     - an AO22, or an inverter, a NAND2 and an OAI21

On the host side, the register decode refuses word addresses 5 to 7 with
``(haddr[2] | haddr[3]) & haddr[4]``; the pin of ``haddr[2]`` moves to
``haddr[3]``, so only 6 and 7 are refused. No spare is needed there. The
patched RTL says the same: word 5 and word 7 read ``{24'd0, mask}`` and
words 4 and 6 read ``SCRATCH``, and only word 5 reaches the fabric.

The mask flops are spare flops and stay outside the scan chains, since
restitching a chain would change cells and the chains' order. Their
contents follow no scan pattern, so each stream gate passes an unknown
value to ``drv_valid`` during a pattern. Faults in the mask's next-state
logic, its drivers and read gates, the stream gates, the stream inputs of
those gates, the eight slices' ``drv_valid`` pins and the eight port
buffers of ``drv_valid`` can therefore no longer be observed at the ports
by scan (slice 0's pin stays observable through the sequencer). They are
tested by the functional bench alone. No fault coverage figure was measured
for the top, before or after the change.

Every new path is a ``core_clk`` path in the functional mode, timed with
the release's uncertainty (28 ps setup, 8 ps hold) and 5% derates, and no
exception is added. The budgets at SS:

.. list-table::
   :header-rows: 1

   * - Path
     - Budget
   * - request registers to a mask flop (decode, load net across the
       flops, next state)
     - one period, 915 ps
   * - mask flop to ``drv_valid[s]``
     - 943 - 380 (output delay) - 28 = 535 ps from the mean clock arrival
   * - slice ``s``'s ``drv_valid`` pin through the stream gate to the port
     - as above, less the slice's own clock-to-pin time
   * - mask flop to ``response_rdata`` (read-back)
     - one period, 915 ps
   * - host decode (``haddr`` to ``ahb_hresp``)
     - ``hclk``, 4.0 ns less the input delay
