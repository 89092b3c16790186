Runs
====

One row for each run that decided something, newest last. Timing is at SS for setup and FF for hold, in ps. Each record holds the reports' lines, the diagnosis and the fix that followed.

.. list-table::
   :header-rows: 1

   * - Record
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Cell area (um2)
   * - `Trial synthesis <01-trial-synthesis.rst>`_
     - 8b6a08e
     - synthesis
     - (estimate only)
     -
     -
     -
     -
     - 8,372.6
   * - `Trial placement <02-trial-placement.rst>`_
     - 8b6a08e
     - placement
     - +28.9
     - 0
     - -13.1
     - 17 edges, with free tracks
     - not run
     - 9,170.3
