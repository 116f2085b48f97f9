====
Runs
====

Each row is one layout run of the full design at the specification's clock
(0.952 ns), timed at the SS corner with 5% OCV and the specification's
uncertainty. Slack is in ps, area in um2 of standard cells and macros, and
instances exclude tap cells. A record of each run that decided something is
in the file named in the last column.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - QUEUE_DEPTH
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
     - instances
     - record
   * - depth survey, first synthesis
     - 2ece348 less its arbiter change
     - 24
     - placement
     - -0.4
     - -0.4
     - not run
     - not run
     - not run
     - 19,328
     - 92,922
     - queue_depth.rst
   * - depth survey
     - 2ece348 less its arbiter change
     - 16
     - placement
     - -99.3
     - not kept
     - not run
     - not run
     - not run
     - not kept
     - 83,132
     - queue_depth.rst
   * - trial placement
     - bb49c00
     - 17
     - placement
     - 0.0
     - 0.0
     - not run
     - not run
     - not run
     - 17,566
     - 84,316
     - trial_place.rst
