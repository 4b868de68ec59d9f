r05: a flow that repeats its layout
===================================

The layout of run r04 passed a whole sign-off run, but a rebuild of the
committed flow from an empty build folder placed the design differently and
routed to -0.8 ps of setup at the route stage. We built commit 82f2231 twice
more, each from a clean clone with an empty build folder at 8 threads
(builds A and B), and compared every stage's result with
``flow/layout_digest.py``. It hashes the netlists and DEFs as written and
the GDS with the time stamps of its library and cell records taken out.

Where the builds parted
-----------------------

A and B were equal at every stage, and equal to the CI rebuild: both routed
to the same -0.8 ps. The layout of r04 was the odd one. Its synthesized
netlist equalled A's, but its floorplan did not: 122,272 cells against
122,310, and 1,408 of the cells that both have with another size or
threshold voltage. Every later stage followed.

The floorplan's timing repair reads ``SETUP_SLACK_MARGIN``. That margin was
set in ``flow/post_place.mk``, which ``flow/config.mk`` includes for every
stage, but only the stamps from the clock tree on named the file. It was
added after r04 had been placed, so r04 kept a floorplan and placement made
without it, while every clean build made them with it. No step was done by
hand, and no stage leaves state in the ORFS work folder that another reads,
apart from the results of the stage before it.

Fix
---

* Both repair margins stand in ``flow/config.mk``, which every stage stamps.
  ``flow/post_place.mk`` keeps only settings that no stage before the tree
  reads (we checked each variable against the ORFS stage scripts).
* The thread count, the SDC and the layout tool's option files are in every
  stamp, and a new floorplan clears the stamps of the later stages, since it
  starts a new ORFS work folder.
* ``make reports`` times the layout at its own thread count without
  remaking the layout at another. ``make signoff``, ``make ci`` and the
  reports build the layout at the same count.

Build C took commit 82f2231 with these changes and the tool options moved
to ``tools/layout.mk``, and gave the same results as A at every stage
through the finish. Its ECO stage, the first to find something to mend, and
A's both stopped on a missing ``6_final.sdc``, which the ECO rule now copies.

.. list-table::
   :header-rows: 1

   * - stage
     - A
     - B
     - C
   * - synthesis
     - ed4fa35e06b3c284
     - ed4fa35e06b3c284
     - ed4fa35e06b3c284
   * - floorplan
     - 0e313ef7d3233a7f
     - 0e313ef7d3233a7f
     - 0e313ef7d3233a7f
   * - placement
     - 1a7452614ef70851
     - 1a7452614ef70851
     - 1a7452614ef70851
   * - clock tree
     - 22dbf4074f995a20
     - 22dbf4074f995a20
     - 22dbf4074f995a20
   * - detailed route
     - 5e1e18f519f695a6
     - 5e1e18f519f695a6
     - 5e1e18f519f695a6
   * - finish (DEF)
     - 2b56ec02b80f9324
     - 2b56ec02b80f9324
     - 2b56ec02b80f9324
   * - finish (GDS, without time stamps)
     - ced8496d57136b4c
     - ced8496d57136b4c
     - ced8496d57136b4c

The first 16 hex digits of each SHA-256 are given. The pair of clean builds
of the signed-off commit is in ``r06_closure.rst``.
