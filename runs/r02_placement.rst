r02: placement timing and the equivalence check
===============================================

The first placement (r01, medium effort) missed the core clock by 74.7 ps at
the slow corner, with 24 failing registers and ports. The target for a placed design is
-37 ps. Two changes brought it to +33.2 ps: synthesis at high effort, and one
round of setup repair on the legal placement.

Synthesis at high effort builds the netlist twice and keeps the better one.
It took 1 min 40 s on 4 threads, against 40 s, and gave 8% fewer cells
(97,724 cells, 26,040 of them registers, with its own estimate missing the
clock by 26 ps). The synthesis log lines are kept with the tool notes in
tools/.

Its placement alone still missed by 76.8 ps, on a single path from the tile
decompressor to the AXI master, but the failing registers fell from 24 to 14
and TNS from -832 ps to -538 ps. ``flow/place_repair.tcl`` now runs
``repair_timing -setup`` after detailed placement, with register copies off
so that the netlist still pairs with the RTL register by register. It found
44 endpoints with setup violations, rebuilt 985 cones of logic, and ended at
+33.25 ps (the repair's log lines are among the excerpts in tools/).

.. list-table::
   :header-rows: 1

   * - run
     - WNS ps
     - TNS ps
     - failing registers
     - cell area um2
     - SLVT cells
   * - medium effort
     - -74.7
     - -831.9
     - 24
     - 18,714
     - 7.1%
   * - high effort
     - -76.8
     - -537.9
     - 14
     - 18,017
     - 4.2%
   * - high effort, setup repair
     - +33.2
     - 0.0
     - 0
     - 17,665
     - 6.1%

Worst paths for the RTL
-----------------------

These are the worst path of each unit at high effort before the repair. The
repair mends them now, but each had less than 80 ps to spare before the
clock tree, and the lanes share their stage boundaries with these.

.. list-table::
   :header-rows: 1

   * - unit
     - slack ps
     - logic / wire ps
     - path
   * - ``u_axi_rd``
     - -76.8
     - 502 / 190
     - ``u_tile_dec.in_tile[0]`` to ``u_axi_rd.room[4]``, across the band
   * - ``u_footprint``
     - -34.0
     - 610 / 55
     - ``box[0]`` to ``free_slots[8]``
   * - ``u_obmc``
     - -27.1
     - 628 / 20
     - ``mask_s12[2][1]`` to ``own_product_s13[2][16]`` (mask product)
   * - ``u_cmd``
     - -22.5
     - 379 / 14
     - ``cmd_data[78]`` to ``end_error_q``, after the 300 ps input budget
   * - ``u_tile_dec``
     - -21.4
     - 237 / 183
     - ``in_tile[0]`` to ``row_bits_s1[14]``
   * - ``u_affine``
     - -11.8
     - 625 / 16
     - ``v_s00[1]`` to ``vidx_s01[31]``
   * - ``g_lane[3]``
     - -9.6
     - 512 / 95
     - ``u_window_seq.ctl_hidx_s03[26]`` to ``h_one_s04[17]``
   * - ``u_window_seq``
     - -0.5
     - 609 / 24
     - ``b2_source_q[1]`` to ``g_bank[0].g_entry[1].held[39]``

Synthesis also reports ``u_cmd.write_ptr`` to ``cmd_ready`` as its worst
estimate (-25.6 ps): the port budget leaves 440 ps after the launch, and the
ready logic takes five gates before the raw-reset gate.

Equivalence
-----------

The placed netlist, with scan chains, repaired logic and 14,318 taps, is
proved equal to the RTL with ``scan_en`` low in 55 s, with an x of the RTL
taken as any value and the clock-domain rule off (two clocks). The verdict
line is kept with the tool notes in tools/.

The first attempts, with the reference's x held to the netlist, ran for 11
minutes and ended undecided. Unit by unit, only the tile decompressor failed,
on ``sum_s2``: ``row_bits_s1[width_s1 * x + b]`` can read past bit 175, where
simulation gives x. The reference's findings name such reads, and
the equivalence script in tools/ now lets an x take any value when they do. A copy of the
netlist with one AND2 turned into an OR2 fails the same job (exit 1, in
3 min 52 s), so the check does see a fault.

Not checked yet
---------------

* Hold, which is repaired after the clock tree. The fast corner shows
  -11 ps at the SRAM write-data pins before any tree.
* The whole sign-off run. ``signoff run --early`` on this placement passes
  lock, placement (taps), sdc, constrained and exceptions (13 exceptions,
  all matching paths), in 3 min 8 s.
* The stage slack spread of the lanes, which needs the routed database.
