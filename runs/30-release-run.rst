30: release run of releases 1.3.1 and 1.4
==========================================

``make signoff SIGNOFF_PARALLEL=3 SIGNOFF_JOBS=5 CHECK_THREADS=8`` in a fresh clone of
commit e30c3b2, with an empty HOME and an empty build folder. The commits after it
change documents and run records only. The run took 2 hours 13 minutes (7,979 s) and
ended with exit 0.

What it did
-----------

- Rebuilt release 1.2, the tile ECO of release 1.3, the top ECO of release 1.3.1 and
  both grade levels. Every DEF is byte for byte the working tree's that runs 28 and 29
  signed off, and those of releases 1.2 and 1.3 are their released ones:

  ===============================  =========
  DEF                              sha256
  ===============================  =========
  ``rtu_tile/13_eco.def``          d260e995
  ``rtu_top/13_eco.def``           7a1ae9da
  ``rtu_tile_eco1/15_eco.def``     e1ee4539
  ``rtu_top_eco2/15_eco.def``      84968525
  ``rtu_tile_1200/13_eco.def``     6b8234d6
  ``rtu_top_1200/13_eco.def``      5e44a2a0
  ===============================  =========

- Sign-off with ``--release`` of all seven configurations, three side by side, each top
  after its tile:

  ==================  ===========================================================
  configuration       verdict
  ==================  ===========================================================
  ``rtu_tile``        SIGNOFF PASS, 27 passed, record 20 of 20
  ``rtu_top``         SIGNOFF PASS, 29 passed, record 21 of 21
  ``rtu_tile_eco1``   SIGNOFF PASS, 28 passed, record 20 of 20
  ``rtu_top_eco1``    SIGNOFF PASS, 30 passed, record 21 of 21
  ``rtu_top_eco2``    SIGNOFF PASS, 30 passed, record 21 of 21
  ``rtu_tile_1200``   SIGNOFF PASS, 27 passed, record 20 of 20
  ``rtu_top_1200``    SIGNOFF PASS, 29 passed, record 21 of 21
  ==================  ===========================================================

  The lock check reads N/A in a clone, which has no locked copy; in the working
  checkout it passes.

- ``make checks-eco1``, ``checks-eco2`` and ``checks-grade``: every own check passes,
  the grade's tile utilization included (61.0%), and the three hand-offs wrote 48 files
  each (``build/handoff_eco1``, ``build/handoff_eco2``, ``build/handoff_1200``).

The console output of the new sign-off runs and the own checks' result lines are in
``runs/excerpts/`` (``rtu_top_eco2_signoff.txt``, ``rtu_tile_1200_signoff.txt``,
``rtu_top_1200_signoff.txt``, ``checks_eco2.txt``, ``checks_1200.txt``).

Not run
-------

The unit benches and the release-1.3 RTL runs that show the new cases failing are not
part of ``make signoff``: ``make ci`` runs the unit benches (the CI trial of e30c3b2
passed in 944 s), and the failing runs are in run 28.
