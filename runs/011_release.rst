Release run of both revisions
=============================

The release 1.0 commit ``f53cca7`` was cloned afresh, with ``build/`` an
empty folder and no ``HOME``, and ``make signoff SIGNOFF_FLAGS=--release``
ran there, followed by ``make views check-views wrapper-timing handoff``.
Both configurations gave SIGNOFF PASS under the release bars, every own
check and the compare of both routed layouts passed, and the hand-off folder
was gathered.

The first call in that clone asked for ``--release --record`` together. It
built both revisions to GDS in 10 minutes, and then the sign-off command
refused the pair, since a release compares its figures with the record
rather than writing it. The second call, with ``--release`` alone, reused
the built stages and took 65 minutes.

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS brocket_rdoq: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS brocket_rdoq-final: 30 passed; not applicable: lock, antenna, rebuilt, levels
   frame compare passed
   signoff: the command passed on both revisions and every own check ran without a failure
   check-views: base and final: 222 LEF pins identical, 0 differ
   check-views: PASS, base final
   wrapper-timing-base: every port check met in the wrapper
   wrapper-timing-final: every port check met in the wrapper
   base      SIGNOFF PASS, brocket_rdoq
   final     SIGNOFF PASS, brocket_rdoq-final
   handoff: 36 files in build/handoff

Every figure equals the record of ``runs/010_final_signoff.rst`` (the
record check passed on all 16 figures of each revision), since the netlists
and layouts are rebuilt byte for byte. At the release bars only the design's
own bench counts: it catches 28 of 30 mutants (93.3%, at least 85%) and 20
of 20 in control logic in each revision, and reaches 99.9% of lines and
99.8% of branches.

.. list-table:: Port slack of the Liberty view minus the flat layout, func, SS
   :header-rows: 1

   * - check
     - base
     - final
   * - input setup
     - +2.7 ps
     - +4.3 ps
   * - input hold
     - +26.7 ps
     - +25.9 ps
   * - output setup
     - +15.5 ps
     - +15.2 ps
   * - output hold
     - -7.8 ps
     - -5.9 ps

The lock check is not applicable in a clone, which has no locked copy; in
the working checkout ``signoff lock`` passes. The SRAM views are typical
only, so macro paths, power and drop remain estimates.
