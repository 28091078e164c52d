Runs
====

One row for each run that decided something. Slack is at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and 27 ps of setup uncertainty, in ps. Placement runs have ideal clocks, so hold is not yet meaningful there. Cells exclude taps, and area is that of standard cells and taps, in um².

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - cells
     - area
   * - :doc:`01_first_placement`
     - b314e68
     - detailed placement
     - +4.3
     - 0.0
     - not run
     - not run
     - not run
     - 54,682
     - 10,657
