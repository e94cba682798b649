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

**Release 1.2 is commit b93b27f.** In a fresh clone of that commit, with an empty HOME
and an empty build folder, `make signoff` rebuilt both levels, gave **SIGNOFF PASS** for
`rtu_tile` and for `rtu_top` with `--release` (nothing open, every recorded figure within
2% of `runs/signoff.csv`), passed every own check but the scan flush of the top (below), in 76 minutes. `make signoff`
then stopped with exit 2 on that check before the hand-off, which `make handoff` in the same clone wrote afterwards (48 files, `runs/22-release-1.2.rst`). Release 1.2 rebuilds the
top's layout (`runs/21-census-broadcast.rst`): the layout tool's crosstalk repair is off,
the operand broadcast is a planned repeater tree (`flow/broadcast.tcl`, the floorplan
document, Operand broadcast), the scan chains follow the clock tree's branches with
lock-up latches, the flow's extraction is fitted to sign-off's (`runs/20-flow-correlation.rst`)
and the banks carry twice the M6 straps. The tile, the RTL and the bench are those of
release 1.1 (commit aaa38ba); the tile's DEF and views are byte for byte the same. Both
modes (`func`, `shift`) are signed off at the slow, typical and fast corners, with the
outline goals (`die_area_um2`) met. The RTL is frozen at commit e33213e (see the
specification, RTL freeze).

Targets of release 1.2 for the top (figures of the release run unless named):

| figure | release 1.1 | target | release 1.2 | met | source |
|---|---|---|---|---|---|
| top's own cells | 64,218 | at most 42,000 | 34,651 | yes | `make census` |
| top's slew and fan-out buffers | 35,943 (35,663 by name) | at most 12,000 | 7,540 (3,242 on the broadcast, 3,240 of them planned) | yes | `make census` |
| top's hold buffers | 6,853 (3,935 on scan links) | at most 3,500, at most 300 on scan links | 6,047 (230 on scan links, 4,751 at the port registers) | scan links yes, total no | `make census`, `make hold-table` |
| top's own power at the sustained stream | 60.99 mW (cells 47.72, memories' views 13.27) | at most 52 mW | 50.95 mW (cells 37.60, memories' views 13.35) | yes | `make census` on sign-off's `power` |
| top setup at SS, sign-off | +9.1 ps, with the repair's own bounds | at least +20 ps | +18.9 ps | no | sign-off `slack` |
| flat timing, setup at SS, hold at FF | +7.5 ps, +8.3 ps | at least +15 ps, +8 ps | +18.3 ps, +11.2 ps | yes | `checks/flat_timing.tcl` |
| top static IR at peak, each rail | 1.877% VDD, 1.939% VSS | at most 1.80% | 1.78% VDD, 1.65% VSS | yes | sign-off `ir` |
| flow's slack on the top's 50 worst paths against sign-off's | -8.8 ps mean, 3 within 3 ps | all within 3 ps | -2.0 ps mean, 32 within 3 ps (release 1.1 layout) | no | `runs/20-flow-correlation.rst` |

The targets that are not met are listed in `signoff/pending` under keys without a colon,
with their best figure and cause, and in Open and noted below.

| target | limit | measured | source |
|---|---|---|---|
| core clock, SS 0.63 V 100 C | 909 ps | tile setup +23.7 ps, hold +11.2 ps; top setup +18.9 ps, hold +14.2 ps | sign-off `slack` |
| timing across the hierarchy | no negative slack | setup +18.3 ps (SS), hold +11.2 ps (FF), all tiles flat | `checks/flat_timing.tcl` |
| outline | tile 4,780 um2, top 87,400 um2 | 4,777 um2 (68.58 x 69.66 um), 87,359 um2 (317.52 x 275.13 um) | sign-off `goals` |
| throughput | 1 transform per cycle | 1.0 | bench `workload` |
| latency, hand-off to output | at most 18 cycles | 14 | bench `workload` |
| peak power (sustained stream) | none | tile 10.16 mW, top 152.2 mW (release 1.1: 162.2 mW) | sign-off `power` |
| static IR drop, tile share | 0.4% at peak power | 0.165% VDD, 0.155% VSS (fed over its pins) | sign-off `ir`, tile |
| static IR drop, top share | 2.0% at peak power | 1.78% VDD, 1.65% VSS (release 1.1: 1.877%, 1.939%) | sign-off `ir`, top |
| IR at 1.25 times peak, solved at that power | 3% per rail | top 2.39% VDD, 2.16% VSS; tile positions 1.39% at worst (`u_tile_3`, VDD: 0.52% tile + 0.88% top) | `checks/ir_summary.py` |
| SLVT share | at most 28% | 0% | `checks/slvt_share.py` |
| tile utilization | 58% | 58.5% | `checks/floorplan_targets.py` |
| channels between tiles | at most 12 um | 10.76 um | `checks/floorplan_targets.py` |
| clock between tile and top registers | 40 ps | -12.4 ps from the top's at u_tile_6 | `checks/clock_tree.py` |
| cells, all levels | 222,000 planned, corrected to the measured size (the specification, Sizing) | 178,427 (8 x 17,972 in rtu_tile + 34,651 of rtu_top's own) | `checks/cell_count.py` |
| coverage, lines and branches | 90% | 99.6% / 98.0% | sign-off `coverage` |
| mutants, all and control | 26 of 30 and 14 of 20 | sign-off's draw: top 30 of 30, 20 of 20; tile 29 of 30, 19 of 20. Draws `--seed 2` to `6` on release 1.1: top 28 to 30 of 30, tile 29 to 30 of 30 (run 19) | sign-off `mutants` |
| scan shift, all 36 chains | every bit out at the chain's length | tile: pass. Top: **FAIL**, before the shift is simulated: lock-up latch `scan_lockup_6` is clocked from the output gate's copy 4 and the flop ahead of it from copy 3 (legalizing moved the flop into another copy's region). 35 `clk` chains of 680 or 681 flops and 30 lock-up latches, so 681 shift cycles a pattern load | `checks/scan_chains.py` |
| control outputs after reset, four states | never unknown | pass on RTL and netlists | `tb/rtu_xcheck_tb.sv` |
| DRC and LVS | no rule beyond a stock block's | pass at both levels | sign-off `drc`, `lvs` |

Open and noted:

- The top's scan flush (`make check-scan`) fails on release 1.2: in chain 12 the lock-up
  latch `scan_lockup_6` is clocked from copy 4 of the output gate, while the flop ahead
  of it, `u_merge.bt_ray[41]`, went to copy 3 when the placement was legalized. The stitch
  predicts each flop's copy from the 4 by 3 grid before the tree is built, and the copies
  split the loads by rank afterwards. The check stops at that rule, so the top's chains
  were not shifted in simulation on this layout. Sign-off passes the layout in shift mode
  (hold +14.2 ps at FF). The cure is to hang each latch on its launching flop's copy after
  the tree is built, which was not made.
- Three aims of release 1.2 are missed, each after three attempts (`signoff/pending`,
  run 21): the top's setup is +18.9 ps against the 20 ps aimed at, limited by input
  paths whose capture registers stand ahead of the mean reference; the top keeps 6,047
  hold buffers against 3,500, 4,751 of them at the input registers (a minimum input delay
  of 0 at the mean arrival under 5% derates on about 270 ps of tree); and the flow reads
  32 of the top's 50 worst paths within 3 ps of sign-off, the rest within -7.9 to
  +4.6 ps (run 20). The count of hold buffers moves by up to 1,400 from one clock tree
  to the next.
- The post-route repair still reads one bound of its own, `constraints/rtu_top.eco.sdc`:
  the top's `clk` outputs get 18 ps more outside than their budgets, the distance by
  which flat timing's reference stands earlier (the floorplan document, Port budgets).
  Sign-off and flat timing do not read it.
- Sign-off's lock check compares `signoff/*.limits.toml` with the locked limits, which
  a fresh clone does not carry, so it read N/A in the release run.
- Fifteen mutants of sign-off's draws with `--seed 2` to `--seed 6` on release 1.1 still
  survive, every draw reaching the bars; the further draws were not repeated on release
  1.2, whose RTL and bench are unchanged. `make mutant-proofs` proves five of them equal
  to the RTL (four on copies with transparent pipeline registers, the step back to the
  clocked module argued). Nine are argued only. The operand deal's rotation (two draws)
  shows at `bt_ray` and `bt_err` inside a core reset that meets a stalled pipeline, where
  the interface leaves them undefined, so no check reads them there
  (`doc/verification.rst`, Mutants, and `runs/19-bench-draws.rst`).
- Two bench checks pin figures that the interface document does not give: `lh_ready`
  low at the sixth `clk` edge after a BIST start, and the ports open 1,286 edges after
  the last output behind a stall. Ten carry terms of the multiplier's tree are never
  exposed by the directed products and are not proved redundant.
- Sign-off's DRC runs on a sample of windows (180 of the top's 896 and 36 of the tile's
  49 a run). A second draw was made on release 1.0's layout (run 18), not on release
  1.2's.
- The broadcast's repeaters are placed by a script and kept from the repairs; its
  routed wire is 580 mm, mostly on M5 to M7, and its slews were checked by sign-off's
  `electrical` only, not against the plan's table.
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
| `make census` | the top's own cells by class and net group, with sign-off's power of each |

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
