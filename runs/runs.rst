Runs
====

Each row is a run that decided something. Timing is at the slow corner (slow_1p08V_125C) with 5% derates and
the full uncertainty, at placement with ideal clocks; no run has reached the clock tree yet. Utilisation is
the level's own (cells and SRAMs over its core). Overflow and DRC need global and detailed routing, which no
run has reached.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - cells
     - utilisation
   * - :doc:`01_edi_first_place`
     - dei_edi
     - d6b1c3f
     - placement
     - +1.77
     - 0
     - -0.36 (before the tree)
     - not run
     - not run
     - 27,249
     - 64.1%
   * - :doc:`02_supply_check`
     - dei_edi
     - af0de49
     - placement
     - +1.77
     - 0
     - -0.36 (before the tree)
     - not run
     - not run
     - 27,249
     - 64.1%
   * - :doc:`02_supply_check`
     - almere_dei
     - af0de49
     - placement
     - +0.22
     - 0
     - not reported
     - not run
     - not run
     - 11,888
     - 60% (partition as a macro)
