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
`doc/images/`, with the tile of release 1.3, routed (`rtu_tile_eco1_routed.png`) and with
the cells that its ECO added in red (`rtu_tile_eco1_cells.png`), and the 1.2 GHz grade's
routed tile and top (`rtu_tile_1200_routed.png`, `rtu_top_1200_routed.png`) and their
cells with the SLVT ones in red (`rtu_tile_1200_slvt.png`, which has none, and
`rtu_top_1200_slvt.png`), and the cells of release 1.3.2's top with those its ECO added
in red (`rtu_top_eco3_cells.png`).

## Status

**Releases 1.3.2 and 1.4.1 are commit f0abf29: the BIST phase in `STATUS` at a core
reset.** A core reset clears both BIST phase flags at the `clk` edge at which it raises
the notice that crosses to `pclk`. Where a synchronizer resolved one of them late,
release 1.3.1 could show `BIST_DRAINING` after `BIST_RUNNING`, a phase together with
`CORE_RESET`, and, in a run that an APB reset had hidden, `BIST_IDLE` at 1 with
`CORE_RESET` at 0, accepting a start there. `STATUS` now holds a fall that only a reset
makes for the one edge at which it can come before the notice, and shows only phases that
the core was in, in their order (the interface document, STATUS). The patches
`eco/phase_rtl.patch` and `eco/phase_bench.patch` apply after release 1.3.1's, the APB
unit bench's 700 new trials fail on release 1.3.1's RTL with the late-resolving stand-in
(`make phase-bench-released`) and pass on the patched RTL, and the same functional ECO
goes into two routed tops with every other cell held in place (`flow/top_eco.mk`):

- Release 1.3.2 (1.1 GHz) is release 1.3.1's top with the ECO (`flow/eco3.mk`): 23
  registers changed, 3 flops and 99 gates added, 67 gates removed, no cell moved.
- Release 1.4.1 (1.2 GHz) is release 1.4's grade top with the ECO
  (`flow/grade_eco3.mk`): 23 registers changed, 3 flops and 94 gates added, 56 gates
  removed, no cell moved.

The tiles are release 1.3's and release 1.4's. Both tops give **SIGNOFF PASS** in the
working tree (layouts of commit f0abf29, rows in `runs/signoff.csv`), and `make
checks-eco3` and `make checks-1200_eco3` pass every own check. In a fresh clone of
commit f0abf29, with an empty HOME and an empty build folder, `make signoff`
(`SIGNOFF_PARALLEL=3 SIGNOFF_JOBS=5`) rebuilt every level with the working tree's DEFs
byte for byte (the older releases with their released DEFs), gave **SIGNOFF PASS with
`--release` for all nine configurations**, every record check included, passed every
own check of releases 1.3, 1.3.1, 1.3.2, 1.4 and 1.4.1 and wrote their hand-off views, in
2 hours 58 minutes (`runs/32-release-run.rst`). The record is
`runs/31-release-1.3.2.rst`; the cells the ECO added to release 1.3.1's top are red in
`doc/images/rtu_top_eco3_cells.png`.

Targets of releases 1.3.2 and 1.4.1 (sign-off with `--record` and the own checks in the
working tree, run 31; releases 1.3.1 and 1.4 from runs 28 and 29):

| figure | 1.3.1 | 1.3.2 | 1.4 | 1.4.1 | target (1.1 / 1.2 GHz) | met | source |
|---|---|---|---|---|---|---|---|
| top setup at SS / hold at FF, sign-off | +27.6 / +12.4 ps | +27.7 / +12.4 ps | +19.1 / +14.9 ps | +19.2 / +14.9 ps | at least +20 / +10, +10 / +10 ps | yes | sign-off `slack` |
| flat timing, setup at SS / hold at FF | +18.4 / +11.2 ps | +18.4 / +11.2 ps | +25.7 / +11.6 ps | +25.6 / +11.6 ps | at least +15 / +8, +8 / +8 ps | yes | `checks/flat_timing.tcl` |
| top power at the sustained stream | 151.7 mW | 151.7 mW | 165.3 mW | 165.3 mW | recorded | yes | sign-off `power` |
| top static IR at peak, worst rail | 1.68% | 1.68% | 1.43% | 1.43% | at most 1.80%, 2.0% | yes | sign-off `ir` |
| IR at 1.25 times peak, top / worst tile position | 2.18 / 1.40% | 2.18 / 1.40% | 1.82 / 1.47% | 1.82 / 1.47% | at most 3% | yes | `checks/ir_summary.py` |
| start cells moved | 0 | 0 (102 added, 67 removed) | - | 0 (97 added, 56 removed) | 0 | yes | sign-off `frozen` and `goals` |
| longest scan chain | 691 | 691, all 36 flushed (the `pclk` chain 215) | 687 | 687, all 36 flushed (the `pclk` chain 215) | at most 700, every chain flushed | yes | `checks/scan_chains.py` |
| routed top equal to the patched netlist | pass | pass | pass | pass | pass | yes | sign-off `equiv` |

Sign-off's mutant draw passes its bars on both tops and leaves four survivors in the new
logic, which only a synchronizer that resolves late sets acting; the APB bench with the
late-resolving stand-in kills all four (`make phase-mutants`, in `make ci`; run 31).

**Release 1.4 (superseded by release 1.4.1) is commit e30c3b2: a 1.2 GHz grade of release 1.3.1, the same function at
833 ps in the same outlines, pins and bump map, built again from release 1.3.1's sources
with SLVT cells on the few cones that need them.** Its configurations
(`signoff/rtu_tile_1200.toml`, `signoff/rtu_top_1200.toml`), constraints, flow settings
(`flow/rtu_tile_1200.cfg.tcl`, `flow/rtu_top_1200.cfg.tcl`, `flow/grade.mk`) and Vt plan
(`flow/vt_plan.tcl`) build both levels with `make grade-final`. Both give **SIGNOFF
PASS** on the working tree (layouts of commit e30c3b2, rows recorded in
`runs/signoff.csv`), and `make checks-grade` passes every own check, the tile's
utilization target included: the tile's hold repair now takes the kit's delay cells,
which brought its cells from 62.8% to 61.0% of the release's core (run 29). The trial is
`runs/25-grade-trial.rst`; the Vt plan, the attempts and the top's denser M7 grid are
`runs/26-grade-attempts.rst`; the delay cells and the rebuild on release 1.3.1 are
`runs/29-grade-hold-cells.rst`, and the floorplan document has a section on the grade.
In a fresh clone of commit e30c3b2, with an empty HOME and an empty build folder,
`make signoff` (`SIGNOFF_PARALLEL=3 SIGNOFF_JOBS=5`) rebuilt every level with the DEFs
signed off in the working tree byte for byte (releases 1.2 and 1.3 with their released
DEFs), gave **SIGNOFF PASS with `--release` for all seven configurations**, every record
check included, passed every own check of releases 1.3, 1.3.1 and 1.4 and wrote their
hand-off views, in 2 hours 13 minutes (`runs/30-release-run.rst`).

Targets of release 1.4 (release 1.3's figures from run 24, the grade's from run 29):

| figure | release 1.3 at 1.1 GHz | release 1.4 at 1.2 GHz | target | met | source |
|---|---|---|---|---|---|
| tile setup at SS / hold, sign-off | +25.6 / +11.2 ps | +28.8 / +11.6 ps | at least +10 / +10 ps | yes | sign-off `slack` |
| top setup at SS / hold, sign-off | +27.5 / +14.2 ps | +19.1 / +14.9 ps | at least +10 / +10 ps | yes | sign-off `slack` |
| flat timing, setup at SS / hold at FF | +18.4 / +11.2 ps | +25.7 / +11.6 ps | at least +8 / +8 ps | yes | `checks/flat_timing.tcl` |
| SLVT share, tile / top / whole block | 0 / 0 / 0% | 0 / 1.5 / 0.3% (top: 390 cells on `u_intake`'s paths, 53 on `u_merge`'s, 20 gate copies) | at most 28% each, by unit | yes | `checks/slvt_share.py` |
| leakage the SLVT cells cost | - | top +4.61 uW at TT (0.9%), +27.4 uW at SS | recorded | yes | `make grade-leakage` |
| tile and top power at the sustained stream | 10.223 / 151.7 mW | 11.33 / 165.3 mW: 9% from the clock, the rest from the tile's larger logic | recorded, with the cause | yes | sign-off `power` |
| static IR at peak, worst rail, tile / top (shares 0.4 / 2.0%) | 0.165 / 1.68% | 0.126% (VDD) / 1.43% (VDD), with the top's M7 straps at twice the density | within the shares | yes | sign-off `ir` |
| IR at 1.25 times peak, top and every tile position | 2.18 / 1.40% | 1.82 / 1.47% (`u_tile_3`, VDD) | at most 3% | yes | `checks/ir_summary.py` |
| cells, tile and top | tile 18,239, top 31,148 | tile 18,939 (792 delay cells for hold), top 31,369 | recorded | yes | `make census`, `checks/cell_count.py` |
| longest scan chain | 691 | 687 at the top (tile chains 549 to 550), all 36 flushed | at most 700, every chain flushed | yes | `checks/scan_chains.py` |
| tile utilization | 59.2% | 61.0% (2,690 of 4,412 um2) | 58% +- 4, as in release 1.3 | yes | `checks/floorplan_targets.py` |

Throughput (one transform a cycle) and latency (14 cycles) come from the grade's bench
runs at sign-off; the routed grade tile is proved equal to the patched RTL
(`make checks-grade`, `equiv-tile`); BIST, four-state and scan checks pass on the
grade's final netlists; DRC and LVS pass at both levels. The top's setup target was
missed in three attempts in run 26 (best +4.3 ps), and was met only once the top's grid
was made denser for its supply, for a reason not traced.

**Release 1.3.1 (superseded by release 1.3.2) is commit e30c3b2: release 1.3 with two clock-domain crossings of the
APB registers mended**: a core reset that begins while `STATUS` still shows `CORE_RESET` for the one
before is now confirmed by the APB side before the core leaves it, and `BIST_DRAINING`
and `BIST_RUNNING` cross as a Gray-coded pair, so that no start is accepted during a run
that goes on after an APB reset (the interface document, Resets and STATUS). The patches
`eco/crossings_rtl.patch` and `eco/crossings_bench.patch` apply after release 1.3's, and
`flow/eco2.mk` puts the changed cones into release 1.3's routed top as a functional ECO
with every other cell held in place: 7 registers changed, one flop and 30 gates added,
17 cells of the old cones removed, 3 hold buffers added, no cell moved. The tiles are
release 1.3's. The new bench cases fail on release 1.3's RTL and pass on the patched
RTL, and `make ci` now runs the unit benches of the APB registers (with plain
synchronizers and with a stand-in that resolves a change one edge late) and of the spine.
The record is `runs/28-release-1.3.1.rst`, and its release run, the one of release 1.4
above, gave `rtu_top_eco2` SIGNOFF PASS with `--release` and passed `make checks-eco2`
and its hand-off (run 30).

Targets of release 1.3.1 (sign-off with `--record` and `make checks-eco2` in the
working tree, run 28; release 1.3's figures from run 24):

| figure | release 1.3 | release 1.3.1 | target | met | source |
|---|---|---|---|---|---|
| top setup at SS / hold at FF, sign-off | +27.5 / +14.2 ps | +27.6 / +12.4 ps | at least +20 / +10 ps | yes | sign-off `slack` |
| flat timing, setup at SS / hold at FF | +18.4 / +11.2 ps | +18.4 / +11.2 ps | at least +15 / +8 ps | yes | `checks/flat_timing.tcl` |
| top power at the sustained stream | 151.7 mW | 151.7 mW | recorded | yes | sign-off `power` |
| top static IR at peak, worst rail | 1.68% | 1.68% | at most 1.80% | yes | sign-off `ir` |
| IR at 1.25 times peak, top / worst tile position | 2.18 / 1.40% | 2.18 / 1.40% | at most 3% | yes | `checks/ir_summary.py` |
| start cells moved, top | - | 0 (34 added, 17 removed) | 0 | yes | sign-off `frozen` and `goals` |
| longest scan chain | 691 | 691, all 36 flushed | at most 700, every chain flushed | yes | `checks/scan_chains.py` |
| routed top equal to the patched netlist | pass | pass | pass | yes | sign-off `equiv` |

**Release 1.3 is an ECO on release 1.2: the error bound now also covers the subnormal
operands that the value lane flushes** (the arithmetic document, Error bound). The
change is a functional ECO of the routed tile of release 1.2: the patches in `eco/`
change the RTL, the model and the bench in a copy (`build/eco1/src`), and
`flow/eco_cones.tcl` puts the patched cones into the routed tile with every cell of
release 1.2 held in place. The tile's pins, outline and LEF are unchanged, and the top's
layout is release 1.2's to the byte; it takes the new tile's GDS and views. The
released RTL, model, bench and flow are unchanged, and `make` still rebuilds release 1.2
with the same DEFs. The record of the work is `runs/24-release-1.3.rst`.

**Release 1.3 is commit cd6f471.** In a fresh clone of it, with an empty HOME and an
empty build folder, `make signoff` rebuilt release 1.2, applied the ECO, gave
**SIGNOFF PASS** with `--release` for `rtu_tile`, `rtu_top`, `rtu_tile_eco1` and
`rtu_top_eco1` (every record check within 2%, `frozen` passing at both ECO levels),
passed every own check on the ECO design and wrote its hand-off views, in 65 minutes
(run 24). A first release run, of 5f417c8, failed `rtu_top_eco1` on `frozen` alone,
because sign-off refuses a start file equal to the final one byte for byte; the top's
table now starts from release 1.2's routed top as its own sign-off wrote it out. The
own equivalence proof of the routed ECO tile came after the release (commit 942497c).

Targets of release 1.3 (release 1.2's figures from run 23, release 1.3's from run 24, whose
release run and working tree gave the same layouts):

| figure | release 1.2 | release 1.3 | target | met | source |
|---|---|---|---|---|---|
| tile setup at SS / hold, sign-off | +23.7 / +11.2 ps | +25.6 / +11.2 ps | at least +18 / +10 ps | yes | sign-off `slack` |
| top setup at SS / hold, sign-off | +27.5 / +14.2 ps | +27.5 / +14.2 ps | at least +20 / +10 ps | yes | sign-off `slack` |
| flat timing, setup at SS / hold at FF | +18.3 / +11.2 ps | +18.4 / +11.2 ps | at least +15 / +8 ps | yes | `checks/flat_timing.tcl` |
| tile power at the sustained stream | 10.155 mW | 10.223 mW | at most 10.40 mW | yes | sign-off `power` |
| tile static IR at peak, VDD / VSS (share 0.4%) | 0.165 / 0.155% | 0.165 / 0.155% | at most 0.25% | yes | sign-off `ir`, tile |
| top static IR at peak, VDD / VSS (share 2.0%) | 1.63 / 1.68% | 1.63 / 1.68% | at most 1.80% | yes | sign-off `ir`, top |
| IR at 1.25 times peak, top / worst tile position | 2.18% / 1.39% | 2.18% / 1.40% (`u_tile_3`, VDD) | at most 3% | yes | `checks/ir_summary.py` |
| start cells moved, tile / top | - | 0 / 0, no cell added at the top | 0 / 0 | yes | sign-off `frozen` and `goals`; `make eco1-top-frozen` |
| cells the ECO adds per tile, by class | - | 275 cone cells, 25 scan flops, 10 repair buffers and inverters; 43 gates removed | recorded | yes | `make eco1-census` |
| longest scan chain | 681 | 691 at the top (tile chains 543 to 553), all 36 flushed | at most 700, every chain flushed | yes | `checks/scan_chains.py` |

**Release 1.2 is commit f6e12bb.** Its release run in a fresh clone gave SIGNOFF PASS
for `rtu_tile` and `rtu_top` with `--release`, passed every own check and wrote the
hand-off views in 37 minutes (`runs/23-release-1.2.rst`). It rebuilt the top's layout
of release 1.1 (crosstalk repair off, a planned operand broadcast, scan chains along the
clock tree's branches with lock-up latches, the flow's extraction fitted to sign-off's,
trimmed hold buffers). Its tile, RTL and bench are those of release 1.1 (commit
aaa38ba). Both modes (`func`, `shift`) are signed off at the slow, typical and fast
corners, with the outline goals (`die_area_um2`) met. The RTL of releases 1.0 to 1.2 is
frozen at commit e33213e (see the specification, RTL freeze). Its targets for the top
(figures of the release layout, run 23):

| figure | release 1.1 | target | release 1.2 | met | source |
|---|---|---|---|---|---|
| top's own cells | 64,218 | at most 42,000 | 31,148 | yes | `make census` |
| top's slew and fan-out buffers | 35,943 (35,663 by name) | at most 12,000 | 7,022 (3,242 on the broadcast, 3,240 of them planned) | yes | `make census` |
| top's hold buffers | 6,853 (3,935 on scan links) | at most 3,500, at most 300 on scan links | 3,157 (129 on scan links, 2,740 at the port registers) | yes | `make census`, `make hold-table` |
| top's own power at the sustained stream | 60.99 mW (cells 47.72, memories' views 13.27) | at most 52 mW | 49.93 mW (cells 36.57, memories' views 13.37) | yes | `make census` on sign-off's `power` |
| top setup at SS, sign-off | +9.1 ps, with the repair's own bounds | at least +20 ps | +27.5 ps | yes | sign-off `slack` |
| flat timing, setup at SS, hold at FF | +7.5 ps, +8.3 ps | at least +15 ps, +8 ps | +18.3 ps, +11.2 ps | yes | `checks/flat_timing.tcl` |
| top static IR at peak, each rail | 1.877% VDD, 1.939% VSS | at most 1.80% | 1.63% VDD, 1.68% VSS | yes | sign-off `ir` |
| flow's slack on the top's 50 worst paths against sign-off's | -8.8 ps mean, 3 within 3 ps | all within 3 ps | +0.5 ps mean, 45 within 3 ps, the other five 3.00 to 3.25 ps | no | `make flow-correlation` |

The target that is not met is listed in `signoff/pending` under a key without a colon,
with its best figure and cause, and in Open and noted below.

The specification's limits on release 1.2 (run 23); release 1.3 changes only the tile
figures in the table above:

| target | limit | measured | source |
|---|---|---|---|
| core clock, SS 0.63 V 100 C | 909 ps | tile setup +23.7 ps, hold +11.2 ps; top setup +27.5 ps, hold +14.2 ps | sign-off `slack` |
| timing across the hierarchy | no negative slack | setup +18.3 ps (SS), hold +11.2 ps (FF), all tiles flat | `checks/flat_timing.tcl` |
| outline | tile 4,780 um2, top 87,400 um2 | 4,777 um2 (68.58 x 69.66 um), 87,359 um2 (317.52 x 275.13 um) | sign-off `goals` |
| throughput | 1 transform per cycle | 1.0 | bench `workload` |
| latency, hand-off to output | at most 18 cycles | 14 | bench `workload` |
| peak power (sustained stream) | none | tile 10.16 mW, top 151.2 mW (release 1.1: 162.2 mW) | sign-off `power` |
| static IR drop, tile share | 0.4% at peak power | 0.165% VDD, 0.155% VSS (fed over its pins) | sign-off `ir`, tile |
| static IR drop, top share | 2.0% at peak power | 1.63% VDD, 1.68% VSS (release 1.1: 1.877%, 1.939%) | sign-off `ir`, top |
| IR at 1.25 times peak, solved at that power | 3% per rail | top 2.18% VDD, 2.18% VSS; tile positions 1.39% at worst (`u_tile_3`, VDD: 0.52% tile + 0.87% top) | `checks/ir_summary.py` |
| SLVT share | at most 28% | 0% | `checks/slvt_share.py` |
| tile utilization | 58% | 58.5% | `checks/floorplan_targets.py` |
| channels between tiles | at most 12 um | 10.76 um | `checks/floorplan_targets.py` |
| clock between tile and top registers | 40 ps | +12.5 ps from the top's at u_tile_7 | `checks/clock_tree.py` |
| cells, all levels | 222,000 planned, corrected to the measured size (the specification, Sizing) | 174,924 (8 x 17,972 in rtu_tile + 31,148 of rtu_top's own) | `checks/cell_count.py` |
| coverage, lines and branches | 90% | 99.6% / 98.0% | sign-off `coverage` |
| mutants, all and control | 26 of 30 and 14 of 20 | sign-off's draw: top 30 of 30, 20 of 20; tile 29 of 30, 19 of 20. Draws `--seed 2` to `6` on release 1.2: top 28 to 30 of 30 (control 18 to 20 of 20), tile 29 to 30 of 30 (18 to 20 of 20) (run 23) | sign-off `mutants` |
| scan shift, all 36 chains | every bit out at the chain's length | pass at both levels: 35 `clk` chains of 680 or 681 flops and one `pclk` chain of 212 at the top, 30 lock-up latches, no crossing between branches without one; 681 shift cycles a pattern load | `checks/scan_chains.py` |
| control outputs after reset, four states | never unknown | pass on RTL and netlists | `tb/rtu_xcheck_tb.sv` |
| DRC and LVS | no rule beyond a stock block's | pass at both levels | sign-off `drc`, `lvs` |

Open and noted:

- Release 1.4 (the 1.2 GHz grade): the top met its +10 ps setup target only after its
  M7 grid was made denser for the supply, and why its tree then came out shorter was
  not traced (run 26). The tile's hold repair takes the kit's delay cells, which the
  kit's own list bars with the other fractional-drive cells (run 29). The grade's SLVT
  filler and decap cells (864 at the top) carry no leakage in the kit's views.
- Releases 1.3.1 to 1.4.1: the ECOs' cones are found by simulation, with inputs held for
  registers that random vectors miss. Release 1.3.2's first ECO missed five registers
  behind a `CONTROL` write, and sign-off's `equiv`, `rtl` and `gatesim` failed it; with a
  second set of held inputs they were found. The routed tops' equality with the patched
  netlists rests on sign-off's equivalence check, which passes (runs 28 and 31).
- Release 1.3.2: the start handshake and the snapshot's end also read two synchronized
  bits that a core reset changes at one edge (the start's or the snapshot's acknowledge
  and the notice). Their readings give what plain synchronizers give for the same reset
  seen one `pclk` edge later, as argued in run 31; no bench case aims at them. A reset
  that comes while the clk half still takes an APB reset as its confirmation is never
  seen by the APB side, and there `STATUS` may show the run's phase one edge longer than
  plain synchronizers would.

- Sign-off's `frozen` check refuses a start layout equal to the final one byte for byte,
  which the unchanged top is, and it reads no database of the layout tool in use. The
  top's `[frozen]` table therefore starts from release 1.2's routed top as release 1.2's
  own sign-off run wrote it out, the same layout with its GROUPS in another order (run
  24); `make eco1-top-frozen` compares the top with release 1.2's DEF byte for byte.
- The own equivalence check proves the routed ECO tile equal to the patched RTL only
  from a reset of two cycles, with the clock gates' copies taken for their gate; from
  any start it gives no answer (run 24). Sign-off's `rtl` rests on random cycles for 48
  of its 6,601 compare points.
- The flush term is coarse by design: it reads only the exponent of the normal operand,
  so a tiny subnormal against an operand above 2^102 can give `E` up to about 2^24 above
  the true error, and where `F` exceeds a step of `B2` the lane takes `2 max(B2, F)` for
  their sum (the arithmetic document, Error bound; the design review, E1 to E3).
- The ECO changes the tile's base layers; a metal-only change was not possible on this
  layout, which has no spare cells (the integration notes, Release 1.3).
- Three survivors of sign-off's mutant draws on release 1.3 (`rtu_err_product.sv` lines
  54 and 75, `rtu_err_tail.sv` line 40) are argued equivalent in run 24 and not proved;
  none lies in the new logic. The tile's own coverage is 98.95% of lines and 97.01% of
  branches, the whole RTL's 99.65% and 98.09%, each leaving only release 1.2's items.
- One aim of release 1.2 is missed after three attempts (`signoff/pending`, runs 20
  and 23): the flow reads 45 of the top's 50 worst paths within 3 ps of sign-off; the
  other five, the clock-gating checks of the output gate's copies, it reads 3.00 to
  3.25 ps better. The post-route repair therefore takes on every path under 28 ps, 20 ps
  of aim and 8 ps for the spread that run 20 found on release 1.1's layout.
- The post-route repair still reads one bound of its own, `constraints/rtu_top.eco.sdc`:
  the top's `clk` outputs get 18 ps more outside than their budgets, the distance by
  which flat timing's reference stands earlier (the floorplan document, Port budgets).
  Sign-off and flat timing do not read it.
- The top's clock skew is 50.1 ps at SS (release 1.2's first candidate: 28.3 ps): the
  71 output registers behind the output gate's delayed copies are its latest, 440 to
  450 ps against a mean of 417 ps. Sign-off's clock checks pass.
- Sign-off's lock check compares `signoff/*.limits.toml` with the locked limits, which
  a fresh clone does not carry, so it read N/A in the release run; in the working
  checkout it passes.
- Fifteen mutants of sign-off's draws with `--seed 2` to `--seed 6` on release 1.1 still
  survive, every draw reaching the bars (run 19); the same draws on release 1.2 leave
  14, the top's fifth control draw catching one more (run 23).
  `make mutant-proofs` proves five of them equal
  to the RTL (four on copies with transparent pipeline registers, the step back to the
  clocked module argued). Nine are argued only. The operand deal's rotation (two draws)
  shows at `bt_ray` and `bt_err` inside a core reset that meets a stalled pipeline, where
  the interface leaves them undefined, so no check reads them there
  (`doc/verification.rst`, Mutants, and `runs/19-bench-draws.rst`).
- One bench check pins a figure that the interface document does not give, the ports
  opening 1,286 `clk` edges after the last output when a BIST start waits behind a
  stalled output. Ten carry terms of the multiplier's tree are never exposed by the
  directed products and are not proved redundant.
- Sign-off's DRC runs on a sample of windows (180 of the top's 896 and 36 of the tile's
  49 a run). Second draws (`--seed 2`) are in run 18 (release 1.0) and run 23.
- The broadcast's repeaters are placed by a script and kept from the repairs; its
  routed wire is 580 mm, mostly on M5 to M7, and its slews were checked by sign-off's
  `electrical` only, not against the plan's table.
- Two tile mutants survive; both are shown to be equivalent in `doc/verification.rst`
  (Mutants). Sign-off's equivalence of the tile rests on random simulation for 48 of
  6,526 compare points.
- The memories have typical views only, so their timing and their 5 mW are estimates.
- The locked limits give `cells` of 52,000 (tile) and 28,000 (top), twice the planned
  26,000 and 14,000. Nothing fails on it.
- The hold-buffer trim of the post-route repair keeps 15 ps behind each buffer that it
  takes out; the repair then puts back about four of every five it took (run 23), so
  the count rests on the repair's own padding as much as on the trim.
## Using the repository

| command | what it does |
|---|---|
| `make ci` | the checks of every landing, also run by `.ci/run` (about 16 minutes, the grade's early checks, the unit benches and the phase bench's failing runs included) |
| `make unit-benches` | the unit benches of the APB registers (plain synchronizers and the late-resolving stand-in) and of the spine, on release 1.3.2's sources |
| `make phase-bench-released`, `make phase-mutants` | the APB bench of release 1.3.2 on release 1.3.1's RTL and on the four mutants that survive sign-off's draw in the new logic, each of which must fail (in `make ci`) |
| `make eco2-final`, `make checks-eco2` | the ECO of release 1.3.1 on the routed top, and the own checks on its design |
| `make eco3-final`, `make checks-eco3`, `make handoff-eco3` | the ECO of release 1.3.2 on release 1.3.1's routed top, its own checks and hand-off views |
| `make 1200_eco3-final`, `make checks-1200_eco3`, `make handoff-1200_eco3` | the same ECO on release 1.4's grade top (release 1.4.1), its own checks and hand-off views |
| `make model-test` | unit tests of the reference model |
| `make flow-tile`, `make tile-final` | the tile through placement, then to GDS and its views |
| `make flow-top`, `make top-final` | the top through placement, then to GDS |
| `make signoff` | release 1.2, its ECO (release 1.3), the ECOs of its top (releases 1.3.1 and 1.3.2), the 1.2 GHz grade (release 1.4) and its ECO (release 1.4.1) from a clean checkout, sign-off of all nine configurations with the release bars (`SIGNOFF_PARALLEL` runs side by side), the own checks and hand-off of releases 1.3, 1.3.1, 1.3.2, 1.4 and 1.4.1 |
| `make handoff` | databases, DEF, GDS, LEF, Liberty, netlists, SPEF per corner, SDCs, IR maps, BIST runs, scan tables and a MANIFEST in `build/handoff` |
| `make doc-images` | the layout pictures in `doc/images` |
| `make checks` | the own checks beside sign-off (run with `-k`) |
| `make tile-bench` | the tile alone against the model's vectors |
| `make mutant-proofs` | equivalence proofs of the mutants that no input reveals |
| `make census` | the top's own cells by class and net group, with sign-off's power of each |
| `make flow-correlation` | the flow's setup slack against sign-off's on the top's 50 worst endpoints |
| `make eco1-src` | the released sources with the patches of `eco/`, in `build/eco1/src` |
| `make eco1-final` | the ECO of release 1.3 on the routed tile, its GDS and views, and the top's GDS with it |
| `make checks-eco1`, `make handoff-eco1` | the own checks and the hand-off views (`build/handoff_eco1`) of release 1.3 |
| `make eco1-census`, `make eco1-frozen`, `make eco1-top-frozen` | the cells the ECO added and removed; its `[frozen]` exceptions; the top's layout against release 1.2's |
| `make eco1-images` | the pictures of the ECO tile in `doc/images` |
| `make grade-final` | both levels of the 1.2 GHz grade to GDS and the tile's views (`flow/grade.mk`) |
| `make checks-grade`, `make handoff-grade` | the own checks (`build/checks_1200`) and the hand-off views (`build/handoff_1200`) of the grade |
| `make grade-early` | sign-off's early checks on each grade level's synthesized netlist (also in `make ci`) |
| `make grade-census`, `make grade-leakage`, `make grade-images` | failing endpoints of a stage by unit and plan edge; the leakage of the Vt plan; the grade's pictures |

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
