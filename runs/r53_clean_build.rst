R53 and R54: sign-off, hand-off views and IR maps from a clean checkout at ``d9b174d``
======================================================================================

Why
---

Release 1.0.3 (``2067647``) was signed off from a clean checkout (R49,
R50), but ``make handoff`` and ``make ir-maps`` had last run at release
1.0.1 (``83ba32d``), on layouts that have not changed since. These runs
build everything again from a fresh clone of ``d9b174d``, whose design
files, constraints, flow and sign-off configurations are those of
``2067647``, in an empty ``build/`` folder and with an empty home folder,
and run in turn ``make signoff``, ``make handoff``, ``make ir-maps``, ``make
timing-excerpt`` and ``make own-check-cases``, each with the default of four
threads.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What
     - Result
   * - R53
     - ``make signoff``: the tile's whole run
     - SIGNOFF PASS, 28 passed; every figure as in R40 but the simulation
       time (``report.json`` compared), mutants 30 of 30 with the extra run
       ``timeoutwrap``; the command notes that the twelve runs alone catch
       96.7%, which is what binds at a release
   * - R54
     - ``make signoff``: the top's whole run, then ``make own-checks``
     - SIGNOFF PASS, 30 passed; every figure as in R41 but the simulation
       time and branch coverage, 100% in place of 99.2%, as in R50
       (``report.json`` compared); the constraint audit (sdc, constrained,
       exceptions and clocks) took 3,193 s. Every own check passes with the
       lines of R50
   * - \-
     - ``make handoff``
     - Every one of the 72 comparisons of the stand-alone constraint files
       with the project's constraints passes. The 32 files of
       ``build/handoff`` are byte for byte those of the clean build at
       ``83ba32d`` (SHA-256 compared) but the six SPEF files, which differ in
       their ``*DATE`` line only, and the list of sums that holds theirs
   * - \-
     - ``make ir-maps``
     - Both levels built again without the hot-spot repair, with power and
       IR on each. The 12 IR maps in ``doc/images`` were drawn again and came out byte for byte
       as committed. Worst placement in the flat analysis: u_tile3 VDD,
       10.55 mV (1.51%) before the repair and 7.51 mV (1.07%) after, as in
       R44 (record ``r42_ir_before.rst``)
   * - \-
     - ``make timing-excerpt``
     - ``runs/timing_final.rst`` with the same figures; only its first line,
       which names the runs, changed
   * - \-
     - ``make own-check-cases``
     - each own check fails on its bad input

R49's and R50's own reports were replaced by the release runs R51 and R52
in the same folder, so the comparison is with the reports of R40 and R41,
whose figures R49 and R50 repeat. The whole sequence took 1 hour 45 minutes on 15 cores, with the landing
checks of ``48b1802`` running beside it for 19 minutes. The layouts are
those of R49 and R50 (GDS SHA-256 ``5fbc969b...`` for the tile and
``84fc346a...`` for the top).

Lines of R54::

   SIGNOFF PASS hdu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS flat setup func SS: worst slack 27.6 ps
   PASS flat hold func FF: worst slack 8.5 ps
   PASS flat hold shift FF: worst slack 8.5 ps
   PASS ir placements: worst u_tile3 VDD 7.51 mV (1.07%), limit 3.0%
   PASS own checks: own-flat-timing own-clock-tree own-vt-mix own-ir own-ir-flat own-reset own-scan

Not run
-------

``signoff run --release`` was not run again at ``d9b174d``; the release runs
of record are R51 and R52 at ``2067647``. No run was recorded in
``runs/signoff.csv``.
