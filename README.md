# Dambulla-OPA

Dambulla-OPA is the phase computer of a lidar optical phased array. It turns a
steering command into heater drive codes for 1,024 silicon-photonic elements,
and inverts the thermal crosstalk between neighbouring heaters on the way. It
is built in ASAP7 for 1.06 GHz (943 ps) at SS, 0.63 V, 100 C. Eight hardened
slices of 128 elements, each with three SRAMs, stand in one row under a top
level that holds the AHB-Lite slave, the steering command port, the update
sequencer, the links between slices and a 257-bit receive bus pass-through.
It is delivered in two revisions: the base revision, 508.464 x 270.0 um, and
a second revision whose north edge lies 6% of the height further south
(508.464 x 253.8 um), with the same slice layout and the same west, east and
south pins.

| Base revision | Second revision |
|---|---|
| ![Base revision](doc/layout_top.png) | ![Second revision](doc/layout_top_rev2.png) |

The pictures are drawn from the release 1.1 build (runs/release_1_1_build.rst),
with the spare cells in gold. doc/layout_slice.png shows the slice.

The slice is signed off. The whole `make signoff` run of commit f1fa018
(runs/make_signoff.rst), built from an empty folder, gives SIGNOFF PASS at
`opa_slice` and SIGNOFF OPEN at both tops, `opa_top` and `opa_top_rev2`,
open only on the static drop. The static drop is a tool item at both tops:
the command puts each slice's current on one node, and an own check that
spreads it along the slice's pins stands in and passes. Every step of that
run passed in the run itself, and every own check passes for both
revisions: flat timing across the hierarchy, the clock distribution against
its seven targets, scan, reset, cell count, Vt share, north legs, the slices'
drop and `make check-rev2`. The design is **not signed off**: no top has
SIGNOFF PASS. Every open item stands in `signoff/pending` with its figure and
cause.

## Targets and results

| Target | Specification | Base revision | Second revision |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | slice PASS; top OPEN on ir (tool item) | top OPEN on ir (tool item) |
| Core clock, slice | 943 ps at SS, 5% derates | setup +17.9 ps at SS, hold +3.8 ps at FF | same slice |
| Core clock, top | 943 ps at SS | setup +71.2 ps at SS, hold +5.4 ps at FF | setup +68.3 ps at SS, hold +12.9 ps at FF |
| Flat timing across the hierarchy | every mode, SS and FF | func: setup +23.1 ps at SS, hold +4.6 ps at FF; shift passes | func: setup +22.8 ps at SS, hold +4.6 ps at FF; shift passes |
| North legs into the slices | 450 ps (slice budget) | 231.4 ps worst | 257.9 ps worst |
| Update interval | at most 384 cycles | 384 cycles | same RTL |
| Command to last drive code | interval + 40 | interval + 22 (406 cycles) | same RTL |
| Lanes | 3, 4, 5 or 8, placed count nearest 22,000 | 5 lanes, 21,319 placed cells a slice (runs/lanes.rst) | same slice |
| Cells and SRAMs | about 190,000 and 24 | 194,208 and 24 (slice 23,377, top 7,192) | 194,204 and 24 (top 7,188) |
| SLVT share | at most 32% | slice 4.6%, top 0.8%, total 4.5% | top 1.1%, total 4.5% |
| Outline | about 2 : 1; 137,300 um2; second revision 129,050 um2 | 508.464 x 270.0 um, 137,285 um2 (1.88 : 1) | 508.464 x 253.8 um, 129,048 um2 (2.00 : 1) |
| Channels between slices | at most 12 um | 8.208 um | 8.208 um |
| Receive bus | two cycles, each leg a third of the width | two stages at 0.335 and 0.664 of the width | the same fences |
| Static IR drop, slice | 2.0% (of the 3% per rail) | 0.33% at 24.0 mW (estimate) | same slice |
| Static IR drop, top | 1.0% (of the 3% per rail) | own check 0.584% of VDD and 0.552% of VSS; the command's single-node figure 2.64% (tool item) | the same figures |
| Static IR drop, slice and top together | 3% per rail | 0.91% of VDD and 0.88% of VSS | the same |
| Clock distribution, top | doc/floorplan.rst, Clock trees | all 7 pass: skew 18.8 ps, slew 27.8 ps, slice pin spread 9.6 ps, balance 14.3 ps at SS; slew 20.7 ps, balance 3.2 ps, earliest register 12.9 ps at FF | all 7 pass: skew 21.9 ps, slew 29.2 ps, slice pin spread 6.0 ps, balance 14.3 ps at SS; slew 22.1 ps, balance 3.0 ps, earliest register 11.1 ps at FF |
| Port skew and clock-pin slew (sign-off) | 47.2 ps and 60 ps | 8.0 ps and 18.4 ps | 7.9 ps and 19.6 ps |
| Slices and kept pins of the second revision | identical | - | `make check-rev2` passes: slice cells byte-identical, slices in place, west, east and south pins exact, north pins in x and order |
| DRC and LVS | no marker beyond a stock block's | pass at both levels | pass |
| Mutants | 26 of 30 and 14 of 20 | top 28 and 20, slice 29 and 20 | same RTL |
| Coverage | 90% lines and branches | 100% and 100% at both levels | same RTL |

Every figure above comes from the whole `make signoff` run of commit f1fa018
and its own checks (runs/make_signoff.rst), and from the `--record` rows in
runs/signoff.csv. Each is the same as in the earlier run of commit b11528b
(runs/make_signoff_b11528b.rst). The lane trial is runs/lanes.rst. Figures
that rest on the SRAMs' timing and power views are estimates, because the kit's SRAM views exist for the
typical corner only. The slice's drop (0.33%) and the top's own check (0.584%
and 0.552%) add to 0.91% of VDD and 0.88% of VSS against the 3% per rail that
the specification allows.

## Release 1.0

The release commit of Release 1.0 is f1fa018. It rests on the whole `make
signoff` run of that commit (runs/make_signoff.rst), run in a clean clone with
an empty build folder, in which every step passed. Its flow is that of commit
c2946db, which mended the make rule of the threshold-voltage stage that
stopped four checks in the earlier run of commit b11528b; the figures of
both runs, and the layout pictures drawn from them, are the same. Later
commits change only records and documents. It is not a signed-off release: it delivers the signed-off slice
and both revisions as routed, each SIGNOFF OPEN on the static drop alone,
with the hand-off views that `make handoff` writes for each
(doc/integration.rst).

## Release 1.1 (in preparation)

Release 1.1 adds spare cells and decap to both levels and both revisions,
so that a late functional change can be made in metal alone, and the
scripted stage that makes such a change (doc/metal_only_changes.rst), with
a step that writes a changed slice's views. It also finds where the slice's
layout depends on the host (runs/determinism.rst), aims the clock trim
3 ps inside its target and repeats it on routed wires, places the top's
spare flops beside registers of their own clock, and makes the hand-off
list the spares and name the files that the whole run rewrote itself. The
spares, their reach rule and the decap are described in doc/floorplan.rst,
section Spare cells and decap, and doc/integration.rst tells chip
integration how to find and use them.

Release 1.1 is not made: no whole `make signoff` run of a release 1.1
commit has passed, so the targets table above still quotes release 1.0,
and Release 1.0 below stays the hand-off.

- The whole run of commit 404a51e (runs/make_signoff_404a51e.rst) failed
  the slice's sign-off on hold (-8.6 ps at FF at a halo input) and on FF
  slew (7 pins over 320 ps). The slice's repair stage then repaired setup
  to 20 ps, and its second routing of every net landed elsewhere. Commit
  ad1e42c repairs to no margin again, as release 1.0 did. On the same
  routed database, that gives the stage-by-stage build's signed-off
  slice, byte for byte. But a slice built from an empty folder at
  ad1e42c in another clone routed to another database. Its sign-off passed
  hold and failed slew at SS, TT and FF: 13 to 18 pins of the same 58-load
  select net of the access read multiplexer, up to 355.0 ps against 320 ps
  (runs/release_1_1_build.rst, Slice of commit ad1e42c). That net's slew
  after routing is open (design review S13).
- In the same run the base revision's repair stage was killed for want of
  memory on this host, beside experiments outside the run. A later step
  built it again but not its GDS, so the base revision has no sign-off
  there. Its clock trim read 16.3 ps on routed wires and 8.6 ps after one
  round (aim 12 ps). The clock check passed all 7 figures (slice pin spread
  8.4 ps), and so did north legs, cell count, scan, reset and Vt share.
- The second revision's sign-off failed only on `levels` (the slice's FAIL)
  and was OPEN on the `ir` tool item: setup +72.6 ps, hold +11.8 ps, and
  `frozen` passed. Its trim read 9.8 ps and then 10.2 ps. The clock check
  passed all 7 figures (worst clock-pin slew 30.1 ps at a slice pin,
  spread 10.3 ps), and flat timing passed (+28.6 ps setup at SS, +4.7 ps
  hold at FF).
- Flops were placed beside registers of their own clock. The top carries
  24 spare flops in each revision where the stage-by-stage build had 28.

The stage-by-stage build of both levels and both revisions
(runs/release_1_1_build.rst) gave:

| Figure | Release 1.0 | Release 1.1 build |
|---|---|---|
| Slice | SIGNOFF PASS, setup +17.9 ps, hold +3.8 ps | SIGNOFF PASS, setup +9.8 ps, hold +4.8 ps |
| Base top | OPEN on ir, setup +71.2 ps, hold +5.4 ps | OPEN on ir and FAIL on record (cell area, setup), setup +17.5 ps, hold +10.0 ps |
| Second revision | OPEN on ir, setup +68.3 ps, hold +12.9 ps | OPEN on ir and FAIL on record (cell area), setup +62.4 ps, hold +9.6 ps |
| Spares | none | 313 a slice, 633 base top, 644 second revision; 1.6% of the block's cells |
| Decap | none | 5,667 cells a slice, 4,595 and 4,596 at the tops |
| Clock distribution | 7 of 7 in each revision | 7 of 7 base; second revision misses slew (33.4 ps at a spare flop against 33 ps) |

Setup fell at every level. Hold rose at the slice and the base top and fell
at the second revision. The tops' power rose by 0.07 mW and the slice's by
0.16 mW (24.14 against 23.98 mW), with the spare flops on the clock trees
and the spares' leakage in it; its parts were not compared with release
1.0's.
The slice's setup
margin of release 1.0 is not kept: with no repair margin the routed slice
keeps the +9.8 ps that it routes to. The base revision's receive leg to the
east ports detours around a column of its own repeaters at global routing,
with or without spares (runs/release_1_1_build.rst, Receive leg to the east
ports). The metal-only change stage was tried on both built levels
(runs/change_trial.rst).

## RTL freeze

The RTL was frozen at commit eaaee80. Flat timing of the routed levels then
showed the top's part of the reset path into the farthest slices at 514 ps
against the slices' 450 ps north budget (runs/flat_timing_routed.rst), and
that report is the reason that the RTL changed once more after the freeze: the
registers that drive the slices' north inputs (`slice_reset_n`, `seq_start`,
`seq_step`, `seq_base`, `acc_req_write`, `acc_req_addr` and `acc_req_wdata`)
now have one copy for each pair of slices, placed over that pair. No cycle at
a slice port moved, so the specification is unchanged. The bench, mutants,
coverage and equivalence were run again on that RTL.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/macros/` holds behavioural SRAM models |
| `tb/` | self-checking top-level testbench |
| `model/` | Python reference model and the vector generator for `tests/cases/` |
| `flow/` | Yosys and OpenROAD scripts by stage, settings per level, constraints by mode |
| `signoff/` | sign-off configuration per level and revision, the specification's limits, open items |
| `scripts/` | own checks and the make files of `make signoff` and `make handoff` |
| `tests/cases/` | test inputs that the project writes: vectors, planted faults, the reset simulation's bench |
| `doc/` | plan, interface specification, slice interface, floorplan, integration notes, design review |
| `runs/` | run table (`runs/runs.csv`), sign-off records (`runs/signoff.csv`) and run records |

## Tools

The flow needs Yosys (with `read_slang`), OpenROAD with OpenSTA, Verilator,
Icarus Verilog, KLayout, Python 3 with numpy, `jq` and the ASAP7 platform of
OpenROAD-flow-scripts (`$FLOW_HOME/platforms/asap7`). Sign-off is the
installed `signoff` command, which the project needs and does not contain.

## Building and testing

The test command, which CI runs, is:

    make -j4 VIEW_STAGE=3_place ci

It runs `signoff run --only lock,design,bench,mutants,coverage` at both
levels and the lock check of the second revision's configuration, the slice
flow through placement, the top through its floorplan on views of the placed
slice, the second revision's floorplan and its comparison with the base,
`signoff run --early` on each level, the floorplan and scan-target check with
its planted faults, the model's own tests, and the own checks that need no
routed layout (four-state reset simulation, cell and SRAM count, Vt share,
and their planted faults).

The back end is built stage by stage, for example `make slice-final`,
`make slice-views`, `make top-place`, `make top-gds` or `make top-rev2-gds`.
Each stage saves a database under `build/` and reruns only when the content
of its inputs changes. Both levels end in a repair stage on the routed
database (`5_2_eco` at the slice, `6_eco` at the top), which repairs on
extracted parasitics at SS and FF and routes again where it changed anything.
At the top it also trims the clock trunk's leaves and the sink groups' delay
chains on the extracted wires (doc/floorplan.rst, Clock trees). The top then
has a threshold-voltage ECO stage (`6_vt`): the driver of any pin over its
slew limit on the extracted wires takes the next faster flavour of the same
footprint, so that no wire moves.

`make signoff` rebuilds the slice and both revisions of the top from a clean
checkout to GDS, runs `signoff run --record` on the slice and then on both
tops, and then every own check on the routed layouts of both revisions:
floorplan and receive legs, `make check-rev2` with its planted faults, scan
shift through every chain (with cut chains that must fail), the four-state
reset simulation on the gate netlists, cell and SRAM count, Vt share, flat
timing across the hierarchy, the slices' supply drop across the top grid
(with its planted faults), the clock distribution against its targets (with
planted faults), and the north legs into the slices against their budget. It
ends with `make handoff`. Steps joined in `SIGNOFF_STEPS` by a `+` run side by
side. It reports each step with its time and fails at the end if one failed.

`make handoff` writes the hand-off views of each revision into
`build/handoff/base/` and `build/handoff/rev2/`; doc/integration.rst tells
chip integration how to use them.

## Open items

`signoff/pending` lists every item that the runs left open, with its figure
and cause. An item whose reason begins with `tool:` is one that the command
cannot judge as the design is built, and the own check named there stands in
for it. At this commit the list holds:

- `opa_top:ir` and `opa_top_rev2:ir` (tool): the drop analysis puts each
  slice's 24.0 mW on one node at the slice's centre and reads 2.64% of VDD.
  `make check-ir-slices` spreads each slice's current along its M5 pins and
  reads 0.584% at each revision.
- `slice-hold-404a51e` and `slice-slew-404a51e`: in the whole run of commit
  404a51e the slice read hold -8.6 ps at FF and 7 pins over the FF slew
  limit (runs/make_signoff_404a51e.rst). These items are not sign-off keys,
  so they waive nothing. Commit ad1e42c mends the cause that was found.
- `release-1.1-whole-run`: no whole `make signoff` of a release 1.1 commit
  has passed.

Also open, outside the list: the slice's repair stage after routing
routes every net again, which moves hold by up to 14 ps (design review S12);
the top's repair stage now repairs the routed wires again when a round
meets the trim's aim but misses timing, which no whole run has used yet; the
mirroring stages are not reproducible across clones or hosts
(runs/determinism.rst); the base revision's receive leg detours at global
routing.
