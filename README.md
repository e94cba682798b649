# Aldeyjarfoss-RTU

Aldeyjarfoss-RTU is the instance ray-transform unit of a GPU's ray-tracing core, in
ASAP7 at 1.1 GHz. When traversal reaches an instance leaf, it reads the ray and its
error terms from a ray-state bank, applies the instance's 3x4 world-to-object matrix in
FP32, bounds the error of every new coordinate in FP16 rounded upward, and passes the
result to the box and triangle test unit, one transform per cycle. Nested results are
written back to their slot. The layout has eight hardened tiles, each an FP32 dot
product with its error lane, around a spine with four 64x256 SRAM banks.

![Routed top level](doc/images/rtu_top_routed.png)

The routed top: the spine with its four memory banks between two rows of four tiles.
The routed tile, the placed top and an IR map of each tile row and rail are in
`doc/images/`.

## Status

Both levels are signed off: `signoff run` gives **SIGNOFF PASS** for `rtu_tile` and
for `rtu_top`, in both modes (`func`, `shift`) at the slow, typical and fast corners,
with nothing pending. The figures below come from commit 553ab7d (layout) and the
sign-off runs of run 14 (`runs/14-closure.rst`, excerpts in `runs/excerpts/`). The RTL
is frozen at commit e33213e (see the specification, RTL freeze).

| target | limit | measured | source |
|---|---|---|---|
| core clock, SS 0.63 V 100 C | 909 ps | tile setup +5.3 ps, hold +8.0 ps; top setup +18.4 ps, hold +9.0 ps | sign-off `slack` |
| timing across the hierarchy | no negative slack | setup +12.5 ps (SS), hold +3.2 ps (FF), all tiles flat | `checks/flat_timing.tcl` |
| throughput | 1 transform per cycle | 1.0 | bench `workload` |
| latency, hand-off to output | at most 18 cycles | 14 | bench `workload` |
| peak power (sustained stream) | none | tile 10.61 mW, top 163.7 mW | sign-off `power` |
| static IR drop, tile share | 0.4% at peak power | 0.190% VDD, 0.168% VSS (fed over its pins) | sign-off `ir`, tile |
| static IR drop, top share | 2.0% at peak power | 1.840% VDD, 1.918% VSS | sign-off `ir`, top |
| IR at 1.25 times peak, solved at that power | 3% per rail | top 2.39% VDD, 2.28% VSS; tile positions 1.33% at worst (`u_tile_3`, VDD: 0.41% tile + 0.92% top) | `checks/ir_summary.py` |
| SLVT share | at most 28% | 0% | `checks/slvt_share.py` |
| tile utilization | 58% | 60.1% | `checks/floorplan_targets.py` |
| channels between tiles | at most 12 um | 10.76 um | `checks/floorplan_targets.py` |
| clock between tile and top registers | 40 ps | 10.5 ps | `checks/clock_tree.py` |
| cells, all levels | about 222,000 (plan) | 209,377 (8 x 18,692 + 59,841) | `checks/cell_count.py` |
| coverage, lines and branches | 90% | 99.6% / 98.0% | sign-off `coverage` |
| mutants, all and control | 85% and 70% | top 30 of 30, 20 of 20; tile 29 of 30, 19 of 20 | sign-off `mutants` |
| scan shift, all 36 chains | every bit out at the chain's length | pass on the final netlists | `checks/scan_chains.py` |
| control outputs after reset, four states | never unknown | pass on RTL and netlists | `tb/rtu_xcheck_tb.sv` |
| DRC and LVS | no rule beyond a stock block's | pass at both levels | sign-off `drc`, `lvs` |

Open and noted:

- Sign-off's DRC runs on a sample of windows (180 of the top's 896 and 36 of the tile's
  49 a run); two more draws of the top and one of the tile passed as well (run 14).
- `make signoff` in a fresh clone rebuilt both levels and passed sign-off, the own
  checks and the hand-off in 63 minutes (run 14).
- The tile fed only at the top's vias drops 0.396% on VSS, just inside its 0.4% share.
- Flat hold at the fast corner is 3.2 ps, about 5 ps less than at each level alone.
- Two tile mutants survive; both are shown to be equivalent in `doc/verification.rst`
  (Mutants). Sign-off's equivalence of the tile rests on random simulation for 47 of
  6,526 compare points.
- The memories have typical views only, so their timing and their 5 mW are estimates.
- The locked limits give `cells` of 52,000 (tile) and 28,000 (top), twice the planned
  26,000 and 14,000. Nothing fails on it.
- The top's scan chains (212 to 2,144 flops) are not balanced against the tiles' (544),
  since the 36 scan ports are fixed.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the checks of every landing, also run by `.ci/run` (about 13 minutes) |
| `make model-test` | unit tests of the reference model |
| `make flow-tile`, `make tile-final` | the tile through placement, then to GDS and its views |
| `make flow-top`, `make top-final` | the top through placement, then to GDS |
| `make signoff` | both levels from a clean checkout, sign-off, the own checks, then `make handoff` |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF per corner, SDC and IR maps in `build/handoff` |
| `make doc-images` | the layout pictures in `doc/images` |
| `make checks` | the own checks beside sign-off (run with `-k`) |

The project needs the sign-off command `signoff` (configurations in `signoff/`), the
ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME`, OpenROAD, KLayout, Verilator
and Python 3 with pytest. The synthesis, layout, simulation and equivalence tools, with
their versions and the step each one runs, are listed in `tools/README.rst`. Build
results go to `build/`, which may be a link to a cache folder.

## Documents

- `doc/spec.rst`: the specification, with `doc/arithmetic.rst` (the arithmetic bit for
  bit) and `doc/interface.rst` (ports, meetings on a slot, resets, registers)
- `doc/floorplan.rst`: floorplan, track table, port budgets and power grid
- `doc/verification.rst`: the bench runs and the own checks
- `doc/design_review.rst`: the review of the plan and what covers each finding
- `doc/integration.rst`: notes for the team that places the unit
- `runs/README.rst`: the table of runs and a record of each run that decided something
