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

The slice is signed off. The whole `make signoff` run of commit 740235f
(runs/make_signoff.rst) gives SIGNOFF PASS at `opa_slice`, and SIGNOFF OPEN
at the base revision's `opa_top`, open only on the static drop, a tool item
for which an own check stands in. Flat timing across the hierarchy passes.
The design is **not signed off**: the own clock distribution check misses two
of its seven targets on the base revision, and the second revision stops in
global routing with 107 overflows at receive stage 1, so it has no routed
layout, no sign-off run and no hand-off views. The second revision's picture
shows its clock tree stage. Every open item stands in `signoff/pending` with
its figure and cause.

## Targets and results

| Target | Specification | Base revision | Second revision |
|---|---|---|---|
| Core clock, slice | 943 ps at SS, 5% derates | setup +17.9 ps at SS, hold +3.8 ps at FF | not built |
| Core clock, top | 943 ps at SS | setup +54.2 ps at SS, hold +6.8 ps at FF | not routed |
| Flat timing across the hierarchy | every mode, SS and FF | func: setup +22.9 ps at SS, hold +4.6 ps at FF; shift passes | not run |
| North legs into the slices | 450 ps (slice budget) | 233.9 ps worst (587.1 ps before the copies) | not run |
| Update interval | at most 384 cycles | 384 cycles | same RTL |
| Command to last drive code | interval + 40 | interval + 22 (406 cycles) | same RTL |
| Lanes | 3, 4, 5 or 8, placed count nearest 22,000 | 5 lanes, 21,319 placed cells a slice (runs/lanes.rst) | same slice |
| Cells and SRAMs | about 190,000 and 24 | 194,550 and 24 (slice 23,377, top 7,534) | not routed |
| SLVT share | at most 32% | slice 4.6%, top 1.4%, total 4.5% | not routed |
| Outline | about 2 : 1; 137,300 um2; second revision 129,050 um2 | 508.464 x 270.0 um, 137,285 um2 (1.88 : 1) | 508.464 x 253.8 um, 129,048 um2 (2.00 : 1), floorplan only |
| Channels between slices | at most 12 um | 8.208 um | 8.208 um |
| Receive bus | two cycles, each leg a third of the width | two stages at 0.336 and 0.664 of the width | same stages; global routing overflows at stage 1 |
| Static IR drop, slice | 2.0% (of the 3% per rail) | 0.33% at 24.0 mW (estimate) | same slice |
| Static IR drop, top | 1.0% (of the 3% per rail) | own check 0.584% of VDD and 0.552% of VSS; the command's single-node figure 2.64% (tool item) | not run |
| Static IR drop, slice and top together | 3% per rail | 0.91% of VDD and 0.88% of VSS | not run |
| Clock distribution, top | doc/floorplan.rst, Clock trees | skew 13.3 ps, slice pin spread 13.9 ps, balance 0.5 ps at SS pass; slew 35.7 ps at SS (33) and earliest register 22.3 ps at FF (20) miss | not run |
| Port skew and clock-pin slew (sign-off) | 47.2 ps and 60 ps | 7.3 ps and 32.0 ps | not run |
| DRC and LVS | no marker beyond a stock block's | pass at both levels | not run |
| Mutants | 26 of 30 and 14 of 20 | top 28 and 20, slice 29 and 20 | same RTL |
| Coverage | 90% lines and branches | 100% and 100% at both levels | same RTL |

Every figure of the base revision and of the slice comes from the whole
`make signoff` run of commit 740235f (runs/make_signoff.rst), the top's and
the slice's `signoff run --record` rows in runs/signoff.csv, and the own
checks of the same run. The lane trial is runs/lanes.rst. Figures that rest
on the SRAMs' timing and power views are estimates, because the kit's SRAM
views exist for the typical corner only. The slice's drop (0.33%) and the
top's own check (0.584% and 0.552%) add to 0.91% of VDD and 0.88% of VSS
against the 3% per rail that the specification allows.

## Release 1.0

Release 1.0 rests on commit 740235f and its whole `make signoff` run
(runs/make_signoff.rst). It is not a signed-off release. It delivers the
signed-off slice and the base revision as routed, with the hand-off views
that `make handoff-base` writes, and it lists what remains open below. The
second revision is not part of it: its layout stops in global routing, so
none of its views exist yet.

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
chains on the extracted wires (doc/floorplan.rst, Clock trees).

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

`signoff/pending` lists every item that the whole run left open, with its
figure and cause. An item whose reason begins with `tool:` is one that the
command cannot judge as the design is built, and the own check named there
stands in for it. At this commit the list holds:

- `opa_top:ir` (tool): the drop analysis puts each slice's 24.0 mW on one
  node at the slice's centre and reads 2.64% of VDD. `make check-ir-slices`
  spreads each slice's current along its M5 pins and reads 0.584%.
- `opa_top_rev2:routing`: the second revision's global routing stops with
  107 overflows, 98 of the marked ones at receive stage 1, where its legs,
  its flops and the third slice pair's distribution copies share a strip
  18.4 um high. A lower layer adjustment alone (0.10) had not converged
  after 42 of 50 iterations. Copies placed clear of the receive fences and
  the stage's legs kept on M6 and M7 are the next attempt.
- `check_rev2`: the comparison of the two revisions' routed databases and
  GDS needs the second revision's layout. Its floorplan comparison passes in
  CI, and its two planted faults are caught.
- `clock_distribution`: 35.7 ps of clock-pin slew at SS against 33 ps, at a
  leaf of the tree below one group root, and the top's earliest register
  22.3 ps before the latest slice's mean register arrival at FF against
  20 ps, since the groups are balanced at SS. Flat timing's +16.3 ps of hold
  through the slice ports shows the slices' north inputs holding all the
  same.
