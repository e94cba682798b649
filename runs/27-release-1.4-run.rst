27: release run of the 1.2 GHz grade
====================================

``make signoff SIGNOFF_PARALLEL=3 SIGNOFF_JOBS=5 CHECK_THREADS=8`` in a fresh clone of
commit 62b8ba2, with an empty HOME and an empty build folder. The commits after it
change documents and the tile census target only.

What it did
-----------

- Rebuilt release 1.2 and the ECO of release 1.3: the tile's and the top's ``13_eco``
  DEFs and the ECO tile's ``15_eco`` DEF are byte for byte those of release 1.3.
- Built the grade: both DEFs are byte for byte those of the working tree that run 26
  signed off (f4c21fa's layouts).
- Sign-off with ``--release`` of all six configurations, three side by side, each top
  after its tile:

  ==================  ===========================================================
  configuration       verdict
  ==================  ===========================================================
  ``rtu_tile``        SIGNOFF PASS, 27 passed
  ``rtu_top``         SIGNOFF PASS, 29 passed
  ``rtu_tile_eco1``   SIGNOFF PASS, 28 passed
  ``rtu_top_eco1``    SIGNOFF PASS, 30 passed
  ``rtu_tile_1200``   SIGNOFF PASS, 27 passed, record 20 of 20
  ``rtu_top_1200``    SIGNOFF PASS, 29 passed, record 21 of 21
  ==================  ===========================================================

  The lock check reads N/A in a clone, which has no locked copy; in the working
  checkout it passes for both grade levels (``--only lock``).
  Excerpts: ``runs/excerpts/rtu_tile_1200_signoff.txt``, ``rtu_top_1200_signoff.txt``.
- The own checks on the ECO design (``checks-eco1``) passed as in run 24, and its
  hand-off wrote 48 files.
- The own checks on the grade (``checks-grade``, ``runs/excerpts/checks_1200.txt``):
  every one passed except ``check-floorplan-targets``, which failed on the grade's
  tile utilization, 62.8% against 58% +- 4 (run 26). SLVT 1.6% at the top and 0.3% in
  all; IR at 1.25 times peak 1.56% at the top and 1.50% at the worst tile position;
  flat timing +8.2 ps setup at SS and +12.6 ps hold at FF; the routed grade tile equal
  to the patched RTL; four-state, scan (longest chain 687, all flushed), tile bench and
  mutant proofs passing.
- ``make signoff`` therefore stopped with that failure after 2 hours 3 minutes, before
  ``handoff-grade``. The grade's hand-off ran in the working tree on the same layouts
  and wrote 48 files (``build/handoff_1200``: GDS, LEF, Liberty at each corner,
  netlists, SPEF, SDCs, BIST runs, scan tables, an IR map of each tile position and
  rail).

Result
------

Release 1.4 is not released: the run passed every sign-off with the release bars and
every own check but one, a target that the grade's cells cannot meet in the release's
outline as they stand.

