Runs
====

Each row is one run of the flow. The run name gives its last stage and the
commit it ran on. A run that decided something has a record beside this file.
Slacks are in ps at the slow corner for setup and the fast corner for hold,
before the clock tree with ideal clocks. Area is standard-cell area.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - place-457c127
     - global placement
     - +16.5
     - 0
     - -11.8
     - n/a
     - n/a
     - 4,114 (synthesis)
     - :doc:`place-457c127`
   * - place-6559d97
     - global placement
     - -16.6
     - -16.6
     - -8.5
     - n/a
     - n/a
     - 4,920
     - :doc:`place-6559d97/record`
