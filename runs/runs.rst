Runs
====

Every run of the flow that decided something, in order. Slack is in ps at
SS for setup and at FF for hold, with placement parasitics before the clock
tree. Area is the standard-cell area after the stage.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - setup WNS
     - setup TNS
     - hold WNS
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - place-1
     - a1dbf24
     - placement
     - -347
     - -85,220
     - -10
     - not routed
     - not routed
     - 13,634
     - ``place-1.rst``
