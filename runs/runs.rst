Runs
====

Every run that decided something, on 8 threads at the slow corner (SS, 0.63 V, 100 C) with 5% OCV. Slack is
setup at placement with ideal clocks. Hold, overflow and DRC need the clock tree and routing, which no run has
reached yet.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - cell area (um2)
     - utilisation
     - record
   * - S1
     - synthesis
     -
     -
     -
     -
     -
     - 13,645
     -
     - Trial synthesis
   * - S2
     - synthesis
     -
     -
     -
     -
     -
     - 13,697
     -
     - Trial synthesis
   * - P1
     - detailed placement
     - -363.0
     - -30,056
     - not run
     - not run
     - not run
     - 15,748
     - 66.9%
     - Placement on the planned outline
   * - P2
     - detailed placement
     - -7.9
     - -20.2
     - not run
     - not run
     - not run
     - 15,848
     - 67.2%
     - Placement on the planned outline
   * - P3
     - detailed placement
     - -75.8
     - -3,772
     - not run
     - not run
     - not run
     - 15,924
     - 51.1%
     - Placement on the outline sized from area
   * - P4
     - detailed placement
     - -18.6
     - -52.2
     - not run
     - not run
     - not run
     - 15,922
     - 51.1%
     - Placement with the builder's phase copy
   * - E1
     - early sign-off on P2
     -
     -
     -
     -
     -
     -
     -
     - lock, placement, sdc, constrained and exceptions pass
   * - F1
     - function sign-off
     -
     -
     -
     -
     -
     -
     -
     - Function runs
   * - F2
     - mutants with better tests
     -
     -
     -
     -
     -
     -
     -
     - Function runs
   * - M1, M2
     - protocol models
     -
     -
     -
     -
     -
     -
     -
     - Protocol models

Records: ``trial-synthesis.rst``, ``placement-p1-p2.rst``, ``placement-p3.rst``, ``placement-p4.rst``,
``function-f1.rst``, ``model-m1.rst``. The picture ``place.png`` is P4.
