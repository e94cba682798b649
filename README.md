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

**Release 1.1 is commit aaa38ba.** In a fresh clone of that commit, with an empty HOME
and an empty build folder, `make signoff` rebuilt both levels, gave **SIGNOFF PASS** for
`rtu_tile` and for `rtu_top` with `--release` (nothing open, every recorded figure within
2% of `runs/signoff.csv`), passed every own check and wrote the hand-off views, in
68 minutes (`runs/19-bench-draws.rst`). Release 1.1 changes only the bench, its tile
check and the documents: its DEFs equal those of release 1.0 (commit d2a4991,
`runs/17-release-1.0.rst`) byte for byte at both levels, so the layout figures below are
still those of run 16 (`runs/16-flat-timing.rst`, excerpts in `runs/excerpts/`). Both
modes (`func`, `shift`) are signed off at the slow, typical and fast corners, with the
outline goals (`die_area_um2`) met. The RTL is frozen at commit e33213e (see the
specification, RTL freeze).

| target | limit | measured | source |
|---|---|---|---|
| core clock, SS 0.63 V 100 C | 909 ps | tile setup +23.7 ps, hold +11.2 ps; top setup +9.1 ps, hold +11.8 ps | sign-off `slack` |
| timing across the hierarchy | no negative slack | setup +7.5 ps (SS), hold +8.3 ps (FF), all tiles flat | `checks/flat_timing.tcl` |
| outline | tile 4,780 um2, top 87,400 um2 | 4,777 um2 (68.58 x 69.66 um), 87,359 um2 (317.52 x 275.13 um) | sign-off `goals` |
| throughput | 1 transform per cycle | 1.0 | bench `workload` |
| latency, hand-off to output | at most 18 cycles | 14 | bench `workload` |
| peak power (sustained stream) | none | tile 10.16 mW, top 162.2 mW | sign-off `power` |
| static IR drop, tile share | 0.4% at peak power | 0.165% VDD, 0.155% VSS (fed over its pins) | sign-off `ir`, tile |
| static IR drop, top share | 2.0% at peak power | 1.877% VDD, 1.939% VSS | sign-off `ir`, top |
| IR at 1.25 times peak, solved at that power | 3% per rail | top 2.65% VDD, 2.01% VSS; tile positions 1.40% at worst (`u_tile_3`, VDD: 0.52% tile + 0.88% top) | `checks/ir_summary.py` |
| SLVT share | at most 28% | 0% | `checks/slvt_share.py` |
| tile utilization | 58% | 58.5% | `checks/floorplan_targets.py` |
| channels between tiles | at most 12 um | 10.76 um | `checks/floorplan_targets.py` |
| clock between tile and top registers | 40 ps | -9.8 ps from the top's at u_tile_4 | `checks/clock_tree.py` |
| cells, all levels | about 222,000 (plan) | 207,994 (8 x 17,972 in rtu_tile + 64,218 of rtu_top's own) | `checks/cell_count.py` |
| hold buffers | none | tile 1,346 (run 14: 2,246), top 6,853 (run 14: 12,273) | `checks/hold_buffers.tcl` |
| coverage, lines and branches | 90% | 99.6% / 98.0% | sign-off `coverage` |
| mutants, all and control | 26 of 30 and 14 of 20 | sign-off's draw: top 30 of 30, 20 of 20; tile 29 of 30, 19 of 20. Draws `--seed 2` to `6`: top 28 to 30 of 30, 18 to 20 of 20; tile 29 to 30 of 30, 18 to 20 of 20 (run 19) | sign-off `mutants` |
| scan shift, all 36 chains | every bit out at the chain's length | pass on the final netlists; 35 `clk` chains of 680 or 681 flops, so 681 shift cycles a pattern load | `checks/scan_chains.py` |
| control outputs after reset, four states | never unknown | pass on RTL and netlists | `tb/rtu_xcheck_tb.sv` |
| DRC and LVS | no rule beyond a stock block's | pass at both levels | sign-off `drc`, `lvs` |

Open and noted:

- Thin margins: the top's setup slack is 9.1 ps and rests on the post-route repair,
  which holds the outputs and the paths into the tiles to tighter bounds of its own
  (`constraints/rtu_top.eco.sdc`) because the flow's extraction reads the long operand
  broadcast 5 to 11 ps better than sign-off's. The top's VSS drop at peak is 1.939% of
  its 2.0% share.
- Sign-off's lock check compares `signoff/*.limits.toml` with the locked limits, which
  a fresh clone does not carry, so it read N/A in the release run. It passed in the
  sign-off runs of run 16 and run 15.
- Fifteen mutants of sign-off's draws with `--seed 2` to `--seed 6` still survive, every
  draw reaching the bars. `make mutant-proofs` proves five of them equal to the RTL
  (four on copies with transparent pipeline registers, the step back to the clocked
  module argued). Nine are argued only. The operand deal's rotation (two draws) shows at
  `bt_ray` and `bt_err` inside a core reset that meets a stalled pipeline, where the
  interface leaves them undefined, so no check reads them there (`doc/verification.rst`,
  Mutants, and `runs/19-bench-draws.rst`).
- Two bench checks pin figures that the interface document does not give: `lh_ready`
  low at the sixth `clk` edge after a BIST start, and the ports open 1,286 edges after
  the last output behind a stall. Ten carry terms of the multiplier's tree are never
  exposed by the directed products and are not proved redundant.
- Sign-off's DRC runs on a sample of windows (180 of the top's 896 and 36 of the tile's
  49 a run). A second draw of each passed on the release layout (run 18).
- About 3,900 of the top's hold buffers sit on scan links where a chain passes between
  a gated and a free branch of the clock tree (up to 35 ps of skew in shift mode); a
  stitch that follows the clock gates would remove most of them.
- Slew and fan-out buffers at the top rose from about 25,500 in run 14 to 35,663, so
  the cell total fell by only about 1,400 although the hold buffers fell by about
  12,600.
- Two tile mutants survive; both are shown to be equivalent in `doc/verification.rst`
  (Mutants). Sign-off's equivalence of the tile rests on random simulation for 48 of
  6,526 compare points.
- The memories have typical views only, so their timing and their 5 mW are estimates.
- The locked limits give `cells` of 52,000 (tile) and 28,000 (top), twice the planned
  26,000 and 14,000. Nothing fails on it.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the checks of every landing, also run by `.ci/run` (about 14 minutes) |
| `make model-test` | unit tests of the reference model |
| `make flow-tile`, `make tile-final` | the tile through placement, then to GDS and its views |
| `make flow-top`, `make top-final` | the top through placement, then to GDS |
| `make signoff` | both levels from a clean checkout, sign-off with the release bars, the own checks, then `make handoff` |
| `make handoff` | databases, DEF, GDS, LEF, Liberty, netlists, SPEF per corner, SDCs, IR maps, BIST runs, scan tables and a MANIFEST in `build/handoff` |
| `make doc-images` | the layout pictures in `doc/images` |
| `make checks` | the own checks beside sign-off (run with `-k`) |
| `make tile-bench` | the tile alone against the model's vectors |
| `make mutant-proofs` | equivalence proofs of the mutants that no input reveals |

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
