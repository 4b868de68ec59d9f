r03: the CI flow on the current RTL
===================================

This run rebuilt everything from an empty ``build/flow`` with ``make ci``, on
RTL 00d545daf284, and took 8 min 35 s on 8 threads. Every step passed: the
sign-off bench, placement, the placement and floorplan checks with their
damaged copies, the equivalence of the placed netlist with the RTL, and the
early sign-off run.

Two changes since r02 decided the settings:

* The floorplan's first timing repair ran before any step had barred the
  cells that ORFS keeps out for pin access, and put 17,000 xp cells into the
  netlist. ``flow/dont_use.tcl`` now bars them ahead of it, and the setup
  repair after placement does the same.
* Without the xp cells the setup repair stopped at -53.4 ps, with the note
  that area was not short. The repair now runs under
  ``set_opt_config -area_per_period 10``, and it closed at +9.9 ps for 0.1%
  more area. The M8 and M9 straps also got the 1 um spacing that straps of
  their length need, which moved the placement a little:

::

    final |    1493 |   17657 |      929 |      0 |   423 |    +0.1% |    1.404 |        0.0 |      0 | u_tile_dec.sample_s4\[129\]$_DFFE_PP_/D

.. list-table::
   :header-rows: 1

   * - setting
     - WNS ps
     - TNS ps
   * - setup repair, xp cells allowed by accident
     - -4.4
     - -7.5
   * - setup repair, xp cells barred
     - -53.4
     - -162.9
   * - setup repair at 10 times the price of period
     - +9.9
     - 0.0
   * - the same, M8 and M9 spacing of 1 um
     - +1.4
     - 0.0

The two paths that stayed behind with the default price are for the RTL:

.. list-table::
   :header-rows: 1

   * - unit
     - slack ps
     - logic / wire ps
     - path
   * - ``u_axi_rd``
     - -53.4
     - 276 / 33
     - ``axi_arready`` to ``room[3]``, after the 370 ps input budget
   * - ``u_footprint``
     - -7.1
     - 576 / 23
     - ``u_cmd.fp_ptr[2]`` to ``ya_w1[15]``

Sign-off findings
-----------------

``signoff run --only crossings,structure`` on this placement found two things
that are not the layout's:

* ``axi_araddr[4:0]`` are constant and ``axi_rlast`` is unread. Both are
  true of the interface, and stand under ``[[allow]]`` with their reasons.
* ``reset/rst_n`` fails. Synthesis builds the bypass
  ``test_mode ? ~reset_n : ~reset_n_sync`` of ``u_reset_core`` as an OA222
  whose third term, ``~rst_n | stage[2]``, is the consensus of the other two.
  With ``test_mode`` held low the gate no longer depends on ``rst_n``, but the
  term still connects it, so the check sees ``rst_n`` reach the reset leaves
  without a synchronizer. An instantiated AO22 in ``bmc_reset`` would keep the
  bypass to its two terms. The row stands in ``signoff/pending``.

Not checked yet: the whole sign-off run, hold, and anything after placement.
