32: release run of releases 1.3.2 and 1.4.1
===========================================

``make signoff SIGNOFF_PARALLEL=3 SIGNOFF_JOBS=5 CHECK_THREADS=8`` in a fresh clone of
commit f0abf29, with an empty HOME and an empty build folder. The commits after it
change documents and run records only. The run took 2 hours 58 minutes (10,664 s) and ended with
exit 0.

What it did
-----------

- Rebuilt release 1.2, the tile ECO of release 1.3, the top ECOs of releases 1.3.1 and
  1.3.2, both grade levels of release 1.4 and the grade top's ECO of release 1.4.1. Every
  DEF is byte for byte the working tree's that run 31 signed off, and the older ones are
  their released ones:

  ================================  =========
  DEF                               sha256
  ================================  =========
  ``rtu_tile/13_eco.def``           d260e995
  ``rtu_top/13_eco.def``            7a1ae9da
  ``rtu_tile_eco1/15_eco.def``      e1ee4539
  ``rtu_top_eco2/15_eco.def``       84968525
  ``rtu_top_eco3/15_eco.def``       6875e7d4
  ``rtu_tile_1200/13_eco.def``      6b8234d6
  ``rtu_top_1200/13_eco.def``       5e44a2a0
  ``rtu_top_1200_eco3/15_eco.def``  dd2a0691
  ================================  =========

- Sign-off with ``--release`` of all nine configurations, three side by side, each top
  after its tile:

  ======================  ===========================================================
  configuration           verdict
  ======================  ===========================================================
  ``rtu_tile``            SIGNOFF PASS, 27 passed, record 20 of 20
  ``rtu_top``             SIGNOFF PASS, 29 passed, record 21 of 21
  ``rtu_tile_eco1``       SIGNOFF PASS, 28 passed, record 20 of 20
  ``rtu_top_eco1``        SIGNOFF PASS, 30 passed, record 21 of 21
  ``rtu_top_eco2``        SIGNOFF PASS, 30 passed, record 21 of 21
  ``rtu_top_eco3``        SIGNOFF PASS, 30 passed, record 21 of 21
  ``rtu_tile_1200``       SIGNOFF PASS, 27 passed, record 20 of 20
  ``rtu_top_1200``        SIGNOFF PASS, 29 passed, record 21 of 21
  ``rtu_top_1200_eco3``   SIGNOFF PASS, 30 passed, record 21 of 21
  ======================  ===========================================================

  The lock check reads N/A in a clone, which has no locked copy; in the working
  checkout it passes.

- ``make checks-eco1``, ``checks-eco2``, ``checks-eco3``, ``checks-grade`` and
  ``checks-1200_eco3``: every own check passes, the ``[frozen]`` exceptions of each ECO
  top included, and the five hand-offs wrote 48 files each (``build/handoff_eco1``,
  ``build/handoff_eco2``, ``build/handoff_eco3``, ``build/handoff_1200``,
  ``build/handoff_1200_eco3``).

The console output of the new sign-off runs and the own checks' result lines are in
``runs/excerpts/`` (``rtu_top_eco3_signoff.txt``, ``rtu_top_1200_eco3_signoff.txt``,
``checks_eco3.txt``, ``checks_1200_eco3.txt``).

Not run
-------

The unit benches, the failing runs of the new cases on release 1.3.1's RTL and the
mutants of the phase logic are not part of ``make signoff``: ``make ci`` runs them (the
CI trial of 9f4779e passed in 1,208 s, 14 of 14).
