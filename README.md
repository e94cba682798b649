# Aldeyjarfoss-RTU

Aldeyjarfoss-RTU is the instance ray-transform unit of a GPU's ray-tracing core, in
ASAP7 at 1.1 GHz. When traversal reaches an instance leaf, it reads the ray and its
error terms from a ray-state bank, applies the instance's 3x4 world-to-object matrix in
FP32, bounds the error of every new coordinate in FP16 rounded upward, and passes the
result to the box and triangle test unit, one transform per cycle. Nested results are
written back to their slot. The layout has eight hardened tiles, each an FP32 dot
product with its error lane, around a spine with four 64x256 SRAM banks.

![Placed top level](doc/images/rtu_top_placed.png)

## Targets and results

Figures come from commit 152bf97 (sign-off runs of both levels, `make signoff`
stages) and the bench at commit 2b14f0a or later. The design is **not signed off**:
the tile gives SIGNOFF PASS, the top fails DRC on one rule (see below).

| target | limit | measured | source |
|---|---|---|---|
| core clock, SS 0.63 V 100 C | 909 ps | tile setup +5.3 ps, hold +8.0 ps; top setup +10.0 ps, hold +8.9 ps | sign-off, runs/10, runs/12 |
| throughput | 1 transform per cycle | 1.0 | bench `workload` |
| latency, hand-off to output | at most 18 cycles | 14 | bench `workload` |
| static IR drop, tile share | 0.4% at workload power | 0.154% VDD, 0.136% VSS | sign-off `ir`, tile |
| static IR drop, top share | 2.0% at workload power | 1.79% VDD, 1.88% VSS | sign-off `ir`, top |
| IR at 1.25 times peak, both levels added | 3% per rail | within the shares above (2.4% at 1.0x); the per-position script still reads the older estimate | checks/tile_ir |
| SLVT share | at most 28% | 0% | checks/slvt_share.py |
| tile utilization | 58% | 60.1% | sign-off `placement` |
| channels between tiles | at most 12 um | 10.76 um | checks/floorplan_targets.py |
| cells, all levels | about 222,000 (plan) | 191,303 (8 x 18,692 + 41,767) | checks/cell_count.py |
| coverage | 90% lines and branches | 99.6% / 98.0% | sign-off `coverage` |
| mutants | 26 of 30, 14 of 20 | 28 of 30, 17 of 20 | sign-off `mutants` |
| DRC, top | no rule beyond a stock block's | **fails**: 28,888 V6.S.1-2-3 markers in the spine's M2-M7 via stacks | signoff/pending |

Open: the top's V6 via spacing (fix: a `-cut_pitch` on that grid connect, then a
rebuild of the top from its grid and a new sign-off), flat timing across the
hierarchy (script written, not yet run on the routed levels), and the eight-position
tile IR script on the workload's power. Five mutants survive; the reasons are in
`doc/verification.rst`. The RTL is not frozen yet.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the checks of every landing, also run by `.ci/run` (about 15 minutes) |
| `make model-test` | unit tests of the reference model |
| `make flow-tile`, `make tile-final` | the tile through placement, then to GDS and its views |
| `make flow-top`, `make top-final` | the top through placement, then to GDS |
| `make signoff` | both levels from a clean checkout, sign-off, then the own checks |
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
