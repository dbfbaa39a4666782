Runs
====

Each row is a run that decided something. Slack is at SS with 5% derates and
30 ps of setup uncertainty, with ideal clocks until a tree is built. Hold,
overflow and DRC are only measured once a tree or routing exists.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - R01
     - before 1c0aff2, 1c0aff2
     - synthesis at STASH_DEPTH 8 and 4
     -
     -
     -
     -
     -
     - 17,892.8 and 17,373.1 with macros
     - :doc:`r01_first_synthesis`
   * - R02
     - 1c0aff2
     - detailed placement
     - -110.8
     - -1,191.3
     - not measured
     - not measured
     - not measured
     - 8,605.2
     - :doc:`r02_checksum_path`
   * - R03
     - 533af26
     - detailed placement
     - +1.8
     - 0
     - not measured
     - not measured
     - not measured
     - 8,116.8
     - :doc:`r03_placement`
   * - R04
     - 1c0aff2, e436c06
     - coverage and mutants
     -
     -
     -
     -
     -
     -
     - :doc:`r04_mutants`

   * - R05
     - 1da4fc8 and after
     - four-state reset check, scan shift on the R03 netlist
     -
     -
     -
     -
     -
     -
     - :doc:`r05_own_checks`

   * - R06
     - 1c0aff2 (R02 placement)
     - detailed route (20 violations left)
     - -199.9 at global route
     - -25,731 at global route
     - -0.7 at global route
     - 0
     - 20
     - not measured
     - :doc:`r06_backend_first_pass`

Files: ``placed.png`` is the placed layout of R03.
