Layout runs
===========

Each row is one run of the flow on the RTL named by the first 12 hex digits
of the SHA-256 of its source files, in the order of ``design.json``. Slack is
at the slow corner (SS, 0.63 V, 100 C) with scan flops, clock gates, 5% OCV
and the 22 ps setup uncertainty in, on wires estimated from the placement.
Hold is at the fast corner before any clock tree, so it only shows that the
paths are timed. Cells count buffers and exclude taps; utilization is that of
the placed design, macros included. Overflow and DRC counts come once the
design is routed. From r04 on, slack and hold are sign-off's, on extracted
wires with the clock tree, hold at the fast corner, and DRC counts the
router's and the deck's markers.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - WNS ps
     - TNS ps
     - hold ps
     - overflow
     - DRC
     - cell area um2
     - utilization
     - cells
   * - r01 (LANES=4, medium effort)
     - d3cbb2aad58e
     - placement
     - -74.7
     - -831.9
     - -16.8
     - n/a
     - n/a
     - 18,714
     - 68%
     - 114,473
   * - r01 (LANES=2, high effort)
     - d3cbb2aad58e
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 13,266
     - n/a
     - 82,222
   * - r02 (LANES=4, high effort)
     - d3cbb2aad58e
     - placement
     - -76.8
     - -537.9
     - -15.6
     - n/a
     - n/a
     - 18,017
     - 67%
     - 104,910
   * - r02 (with setup repair)
     - d3cbb2aad58e
     - placement
     - +33.2
     - 0.0
     - -11.0
     - n/a
     - n/a
     - 17,665
     - 67%
     - 104,715
   * - r03 (CI flow)
     - 00d545daf284
     - placement
     - +1.4
     - 0.0
     - -14.6
     - n/a
     - n/a
     - 18,788
     - 68%
     - 109,137
   * - r04 (routed, sign-off)
     - a74f58ecbe93
     - GDS
     - +30.8
     - 0.0
     - +2.6
     - 0
     - 0
     - 20,670
     - 70%
     - 128,103
   * - r05 (clean rebuild of r04's commit)
     - a74f58ecbe93
     - GDS
     - -0.8 (route stage)
     - -0.8
     - +2.9 (route stage)
     - 0
     - 0
     - n/a
     - n/a
     - n/a
   * - r06 (clean checkout, sign-off)
     - 478caaa26b47
     - GDS
     - +56.1
     - 0.0
     - +3.9
     - 0
     - 0
     - 19,777
     - 67.3%
     - 113,034
   * - r08 (release 1.1 ECO, clean checkout, sign-off)
     - 48b83a9cd3c8 (patched)
     - GDS
     - +47.0
     - 0.0
     - +4.7
     - 0
     - 0
     - 19,812
     - 67.4%
     - 113,286
   * - r09 (bench round, 1.1 layout rebuilt, sign-off)
     - 48b83a9cd3c8 (patched)
     - GDS
     - +47.0
     - 0.0
     - +4.7
     - 0
     - 0
     - 19,812
     - 67.4%
     - 113,286
   * - r10 (BITTERN-MC-2L, first layout, own reports)
     - 2-lane patched
     - GDS
     - +11.2
     - 0.0
     - +9.7
     - 0
     - 0
     - 16,709
     - 68.1%
     - 95,355
   * - r11 (BITTERN-MC-2L, sign-off)
     - 2-lane patched
     - GDS
     - +9.7
     - 0.0
     - +9.6
     - 0
     - 0
     - 16,709
     - 68.5%
     - 95,357
   * - r12 (release 1.1, clean ``make signoff``)
     - 48b83a9cd3c8 (patched)
     - GDS
     - +47.0
     - 0.0
     - +4.7
     - 0
     - 0
     - 19,812
     - 67.4%
     - 113,286
   * - r12 (BITTERN-MC-2L, clean ``make signoff``, release)
     - 2-lane patched
     - GDS
     - +9.7
     - 0.0
     - +9.6
     - 0
     - 0
     - 16,709
     - 68.5%
     - 95,357
   * - r14 a (release 1.2, power patch)
     - 1676c53b725a (patched)
     - ECO round
     - +20.4
     - 0.0
     - +5.9
     - 0
     - 0
     - 19,348
     - 67.3%
     - 113,767
   * - r14 b (release 1.2)
     - 1676c53b725a (patched)
     - ECO round
     - +18.0
     - 0.0
     - +6.3
     - 0
     - 0
     - 19,364
     - 67.3%
     - 114,327
   * - r14 c (release 1.2, pins of 1.1)
     - 1676c53b725a (patched)
     - ECO round
     - +40.7
     - 0.0
     - +9.0
     - 0
     - 0
     - 19,437
     - 67.5%
     - 115,442
   * - r14 d (release 1.2, packed arrays; taken back; overflow as the stale
       report gave it, 0 by the count of r16)
     - packed
     - ECO round
     - +33.8
     - 0.0
     - +6.0
     - 1
     - 0
     - n/a
     - n/a
     - n/a
   * - r15 (release 1.2, ``make signoff``, sign-off FAIL on rtl, mutants)
     - 1676c53b725a (patched)
     - GDS
     - +32.3
     - 0.0
     - +7.4
     - 0
     - 0
     - 19,437
     - 68.1%
     - 115,442
   * - r15 (BITTERN-MC-2L, ``make signoff``)
     - 2-lane patched
     - GDS
     - +9.7
     - 0.0
     - +9.6
     - 0
     - 0
     - 16,709
     - 68.5%
     - 95,357
   * - r16 (release 1.1, clean ``make signoff``)
     - 48b83a9cd3c8 (patched)
     - GDS
     - +47.0
     - 0.0
     - +4.7
     - 0
     - 0
     - 19,812
     - 67.4%
     - 113,286
   * - r16 (BITTERN-MC-2L, clean ``make signoff``)
     - 2-lane patched
     - GDS
     - +9.7
     - 0.0
     - +9.6
     - 0
     - 0
     - 16,709
     - 68.5%
     - 95,357
   * - r16 (release 1.2, packed arrays, clean ``make signoff``, release)
     - 123437b23fa8 (patched)
     - GDS
     - +33.4
     - 0.0
     - +4.7
     - 0
     - 0
     - 19,405
     - 68.1%
     - 114,332

Records:

* ``r01_trial_synthesis.rst``: cell and flop counts at 4 and 2 lanes, and the
  outline that follows from them.
* ``r02_placement.rst``: synthesis effort and setup repair at placement, the
  worst paths by unit, and the equivalence check of the placed netlist.
* ``r03_current_rtl.rst``: the whole CI flow on the current RTL, the barred
  cells and the price of period in the setup repair, and the crossing that
  synthesis breaks in the reset bypass.
* ``r04_first_route.rst``: the clock tree built against the port budgets, the
  SRAM branch, the setup margin that the stage spread needs, routing without
  overflow, and the first whole sign-off run.
* ``r05_repeatable_flow.rst``: two builds of r04's commit from empty build
  folders, the stage where r04 parted from them and why, and the stamps that
  make a rebuild repeat its layout.
* ``r06_closure.rst``: the burn-down from the clean rebuild to the signed-off
  layout by class (setup at the AXI inputs, filter stage balance, hold at
  FF, hold cells), the first whole run of the series, and the final
  ``make signoff`` from a clean checkout.
* ``r07_release.rst``: the release run on the layout of r06, its closing
  lines, the hand-off manifest and the sign-off figures;
  ``r07_stage_report.txt`` is that build's stage report.
* ``r08_rlast_eco.rst``: release 1.1, the ``axi_rlast`` check as a
  functional ECO on the 1.0 layout: the patch, the faults of the first ECO
  scripts, the two-step equivalence proof, the sign-off before and after,
  the 1.0 stage digests of a clean build, the cause of the difference
  between sign-off's timer and ours, and the release run;
  ``r08_stage_report.txt`` is that build's stage report.
* ``r09_bench_survivors.rst``: the bench round of release 1.1: the mutation
  survivors built by hand, the new checks, the merged runs and the mutant
  figures before and after.
* ``r10_two_lanes.rst``: BITTERN-MC-2L from trial synthesis to a closed
  layout: the outline check and the runs that set its tree and repair
  settings.
* ``r11_two_lanes_signoff.rst``: the derivative's sign-off runs, the port
  skew miss of the first and its fix, and the recorded run.
* ``r12_clean_signoff.rst``: ``make signoff`` of both products from a clean
  checkout, their figures and manifests, and the release run of
  BITTERN-MC-2L.
* ``r13_power_analysis.rst``: release 1.1's sign-off power report summed by
  cell kind and register group, the clock-gate counts of the two layouts,
  and the gating plan that followed.
* ``r14_power_closure.rst``: release 1.2 from its power patch to a closed
  layout: the placed and tree timing against release 1.1, the runs and the
  checks they failed (a filter copy over 24 sinks, clock slew behind a gate,
  pins placed anew, setup in shift mode), and the power of the first layout
  by cell kind and register group.
* ``r15_three_products.rst``: ``make signoff`` of the three products from
  clean checkouts, the memory that two 4-lane sign-off runs need, the
  sign-off of release 1.2 with its two misses and their cause, and the
  packed arrays that were tried and taken back.
* ``r16_release_1_2.rst``: the stale congestion report behind the overflow
  of r14 d and the count that replaced it, the packed arrays put back, ``make
  signoff`` of the three products from a clean checkout with SIGNOFF PASS on
  each, release 1.2's figures and power by register group before and after,
  its manifest and its release run.
