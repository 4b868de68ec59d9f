r04: the first routed layout and the first whole sign-off
=========================================================

This run took the placement of RTL a74f58ecbe93 through the clock tree,
global and detailed routing, the GDS, the ECO stage and the whole sign-off.
From the placement to the GDS the flow takes about 4 minutes on 8 threads,
and the whole sign-off run took 45 minutes with ``-j 8``. Every check of the
sign-off passed on the routed layout. The rows of ``signoff/pending`` that
stood for the missing layout failed only because nothing failed under them,
and are removed. ``runs/signoff.csv`` was recorded from this run.

Clock tree
----------

The first tree was built before the port budgets could follow it, so the
tree builder saw the inputs at their budgets from the clock source. It left
the clock gates of the tile decompressor about 145 ps ahead of their
registers, and the enables from ``axi_rvalid`` missed setup at the gates by
50 ps after repair: the worst path ran from ``axi_rvalid`` to the enable of
``u_tile_dec.g_beat[2].g_entry[2].u_gate.u_icg`` with -49.8 ps. The tree
builder's warning on the early gates is among the log excerpts in tools/.

``flow/cts_repair.tcl`` now reads the SDC again with the tree in place and
builds the tree a second time against those budgets, with clock gate copies
allowed. The builder made 778 copies next to their registers, and the gate
paths came within a few ps at the clock tree stage. Sign-off's equivalence
and RTL checks prove the copies as enables.

The SRAM clock pins are taken off the clk net before the tree is built and
get a branch of their own from a buffer at the clock port. The SRAM view asks
for 50 ps of hold at every input, and with the branch 32 ps ahead of the
register mean, 23 SRAM inputs still got two hold cells each. Two buffers
between the port and the register tree put the branch 53 ps ahead at the
fast corner, and no SRAM input has a hold cell now.

Setup margin and stage spread
-----------------------------

With a setup margin of 10 ps the routed lanes had stage s08 95 ps behind
stage s11, where 80 ps are allowed. A margin of 60 ps brought the spread under
80 ps, and 75 ps did not help, because the repair stops on s08 near 50 ps
whatever margin it is given:

.. list-table::
   :header-rows: 1

   * - setting
     - WNS ps
     - hold ps
     - s08 ps
     - spread ps
     - hold cells
   * - first tree only
     - -49.8 (tree stage)
     - n/a
     - n/a
     - n/a
     - 12,907
   * - tree built again, margin 10
     - +31.5
     - +2.5
     - 25.5
     - 95.4
     - 6,669
   * - margin 60
     - +39.6
     - +4.4
     - 55.4
     - 75.1
     - 6,598
   * - margin 60, two buffers ahead of the register tree
     - +35.5
     - +5.0
     - 53.6
     - 81.6
     - 6,180
   * - margin 75
     - +26.1
     - +1.0
     - 48.4
     - 99.4
     - 6,245
   * - margin 60 with power recovery, signed off
     - +30.8
     - +2.6
     - 53.9
     - 73.8
     - 6,905

WNS and hold in the first three rows are sign-off's figures, the others come
from our own reports at the routing stage. Hold cells are those of the clock
tree stage; global routing adds about 3,400 more. The spread moves by some
8 ps from run to run, so the 6 ps left under the limit are not a margin.
Useful skew on the s08 registers is the next step.

Routing
-------

With the platform's derating of a quarter of the tracks, global routing left
2 to 5 gcell edges one track over at the mouths of the SRAM channels, while
under 30% of all tracks were used. ``flow/grt_setup.tcl`` derates by 0.15
instead, which leaves no overflow, and the detailed router finished on M2 to
M7 with no violations.

Sign-off
--------

From ``build/signoff_full/report.json``:

::

    setup_slack_func_SS_ns 0.03081    hold_slack_func_FF_ns 0.002648
    setup_slack_shift_SS_ns 0.168547  hold_slack_shift_FF_ns 0.002648
    slack pass setup/func/SS | 0.03081 ns, axi_rvalid to u_tile_dec.g_beat[0].g_entry[4].u_gate.u_icg/ENA
    slack pass hold/func/FF | 0.002648 ns, axi_rdata[36] to u_tile_dec.g_beat[0].g_entry[4].entry[36]$_DFF_P_/D
    clocks pass port_skew/func/SS/clk | 0.018354 ns (at most 0.037035); 0 of 5966 port registers over
    clocks pass slew/func/TT | 24.622 ps (at most 60)
    ir pass drop/VDD | 2.2289 % (at most 3), 15.6 mV at u_tile_buf.u_sram_r1_c3.u_ram
    ir pass drop/VSS | 2.1603 % (at most 3)
    routing pass rules | 0 violations
    drc pass deck | ran 258 rules; 72165 markers in 14 rules that stock blocks break too, not judged
    SIGNOFF FAIL bittern_mc (not signed off): 22 passed; failed: routing, antenna, drc, lvs, parasitics, slack, clocks, record

Each of the eight failures was ``nothing fails under the pending row``.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup WNS ps
     - hold WNS ps
   * - func
     - SS
     - +30.8
     - +15.1
   * - func
     - TT
     - +112.1
     - +9.7
   * - func
     - FF
     - +155.3
     - +2.6
   * - shift
     - SS
     - +168.5
     - +15.1
   * - shift
     - FF
     - +256.6
     - +2.6

TNS is 0 in every mode and corner. Power at the workload is 177 mW, of which
126 mW are the SRAMs at 4 mW each and their Liberty power.

Our own reports
---------------

``make reports`` on the same layout, func mode at the slow corner unless
noted:

.. list-table::
   :header-rows: 1

   * - report
     - result
   * - worst slack per filter stage s05 to s12
     - 112.2, 74.8, 69.9, 53.9, 120.0, 102.2, 127.7, 100.3 ps, spread 73.8 ps
   * - clones and fanout
     - 714 ``*_dup*`` registers listed, no filter register over 24 sinks
   * - SLVT share
     - 12.2% of 128,103 cells
   * - utilization
     - 69.4% (cells and SRAMs over the core), from 66% at the outline
   * - clk insertion and skew, SS / FF
     - 280 / 179 ps mean, 28 / 19 ps skew
   * - SRAM branch, SS / FF
     - 183 / 126 ps, no hold cell at any SRAM input
   * - clock-pin slew
     - 47 ps at SS at most; the SDC sets no clock-path limit

Not checked
-----------

* The repair branch of the ECO stage has not run, because this layout left
  it nothing to mend.
* ``make ci`` with the new routing steps was run step by step on this
  build, not from an empty build folder.
* Hold at the fast corner is 2.6 ps, on the AXI data inputs whose budget
  starts at the mean clock arrival.

Second whole run
----------------

With the stale pending rows removed, a second whole run on the same layout
(``signoff run signoff/bittern_mc.toml -j 5``, started at 02:10, 62 minutes)
ended with::

    SIGNOFF PASS bittern_mc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
