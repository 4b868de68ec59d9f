r01: trial synthesis and the outline
===================================

We synthesized the first complete RTL (d3cbb2aad58e) at 4 lanes, and once at
2 lanes from a copy of ``bmc_pkg.sv`` under ``build/`` with ``LANES = 2``.
Both runs keep every register under its RTL name and map flops to DFFHQN, so
the counts include the registers that equivalence needs. Scan flops replace
the flops at the floorplan, and the outline counts them at their own size.

.. list-table::
   :header-rows: 1

   * - LANES
     - effort
     - cells
     - flops
     - clock gates
     - cell area um2
     - SLVT cells
     - estimated slack ps
   * - 4
     - medium
     - 106,595
     - 26,040
     - 164
     - 16,142
     - 8.5%
     - -147
   * - 4
     - high
     - 97,708
     - 26,040
     - 164
     - 15,491
     - 7.4%
     - -26
   * - 2
     - high
     - 82,222
     - 23,456
     - 236
     - 13,266
     - 7.6%
     - -21

A lane costs about 7,700 cells, against 12,000 in the plan, but the rest of
the design is larger than planned. At 4 lanes the count is above the planned
85,000 to 95,000 and below the sign-off capacity of 110,000 cells, with some
12,000 to spare. The flops are 26,040 against 18,900 planned:

.. list-table::
   :header-rows: 1

   * - unit
     - flops
     - planned
   * - ``u_tile_dec``
     - 4,522
     - 1,500
   * - ``u_obmc``
     - 2,998
     - 2,900
   * - ``u_tile_buf``
     - 2,719
     - 900
   * - ``u_window_seq`` and ``u_footprint``
     - 3,453
     - 900
   * - ``u_out``
     - 2,365
     - 1,600
   * - ``u_cmd``
     - 1,778
     - 1,600
   * - ``u_apb`` and the reset leaves
     - 1,735
     - 700
   * - four lanes
     - 5,196
     - 7,200
   * - ``u_align``, ``u_affine``, ``u_axi_rd``
     - 1,274
     - 1,600

Outline
-------

``flow/outline.py`` sizes the core from the synthesized netlist. At high
effort the cells take 17,389.5 um2 with every flop counted as its scan twin,
and the 16 SRAMs take 16 x 16.72 x 84 = 22,471.7 um2. At 66% the core is

* area (17,389.5 + 22,471.7) / 0.66 = 60,396 um2,
* width sqrt(60,396 / 1.6) = 194.29 um, rounded up to the 0.054 um site,
* height 1.6 x 194.29 = 311.04 um, rounded up to the 0.27 um row.

The core starts 2.16 um inside the die on every side, so the die is
198.61 x 315.36 um. Four SRAM pairs with 10 um channels need
4 x (2 x 16.72 + 10) = 173.76 um of the width, which leaves 5.13 um between
pairs. Two tiers of 84 um leave a logic band of 143 um. The script stops if
a smaller netlist no longer fits the pairs. At RTL freeze,
``build/flow/outline.mk`` is committed as ``flow/outline.mk``, and the
Makefile then takes that one and no longer follows the netlist.

What was not checked: the medium-effort netlist is larger only because its
estimate missed the clock by more; neither run was simulated.
