r06: closure from a clean checkout
==================================

This run took the flow from the clean rebuild of r05 to a layout that
passes from an empty build folder. Each class of miss was read on the
rebuilt layout and fixed where it arose, and every step is in the committed
flow. The steps were judged on the own reports (``make reports``, one
session a mode and corner, as sign-off times the layout) and on the hold
cells sorted by ``flow/hold_cells.tcl``.

Setup at SS
-----------

The first rebuild with the new RTL routed to -14.8 ps. Every failing path
ran from ``axi_rvalid`` to a clock gate of the beat buffer::

    axi_rvalid (in)                                      654.3
    ... 8 cells ...
    u_tile_dec.g_beat[0].g_entry[3].u_gate.u_icg/ENA     829.0
    clock network delay at the gate                      180.5
    library setup time                                   -85.0
    slack (VIOLATED)                                     -14.8

The gate copies that the tree builder made next to the registers were the
DC variants of the ICG, whose enable setup is 75 to 85 ps at SS against 41
to 46 ps for ICGx1 to ICGx5. Only the plain sizes are freed for the copies
now, and the route stage came to +3.0 ps. The worst paths then ran from
``axi_arready`` to the AXI master's room count (+3.0 ps) and from
``axi_rvalid`` to the gates (+5.3 ps), through eight to ten levels behind a
370 ps input budget. Two RTL changes let those inputs select registered
results (the room count sums both outcomes of the handshake ahead of it,
and the beat buffer keeps a one-hot pointer to its next entry), and the
route stage came to +53.8 ps.

Filter stage balance (R10)
--------------------------

On the clean rebuild, s08 had 20.5 ps against 135.3 ps on s11, a spread of
114.9 ps. Its path is the V coefficient table, about 560 ps of logic at SS
from the 9-bit phase, while the copy of the phase into s07 took none. The
low four phase bits are now decoded one-hot in s07, so each tap's table is
an OR of sixteen tables of the five high bits. The multiply-add trees and
the latency are unchanged. s08 rose to 62.6 ps, the repair then stopped at
its 60 ps margin, and a margin of 80 ps lifted the floor of every stage.

Hold at FF
----------

With the repair's hold margin at 2 ps, the worst hold was 1.5 ps, from
``axi_rdata`` to the beat buffer, whose registers the tree clocks behind
their gates 24 ps after the mean arrival that the input budget counts from.
A margin of 10 ps gave 7.2 ps there, for 944 more hold cells. On later
layouts detailed routing took up to 7 ps of that margin back on the same
paths (2.1 ps at the route stage). The ECO stage now mends hold below 5 ps:
an input port under the floor gets one buffer behind its port buffer,
shared by its 15 beat buffer loads. The repair alone had put 563 cells on
13 endpoints; the port buffers took 10 cells, and hold came to 5.5 ps.

The first whole sign-off run of this series
-------------------------------------------

A clean ``make signoff`` of commit 62ea3f1 (layout with gate copies) passed
every check of the layout but three, all fixed since:

::

    FAIL  design       fail bench/inside: 12 places where the bench reaches inside the design
    ERROR gatesim      the bench does not build: ... Can't find definition of 'u_footprint'
    FAIL  electrical   fail port_buffers: 1 ports meet logic with no buffer or pad between: axi_arready

The coverage probes of the new bench runs named signals inside the design;
they now stand in a file that only ``make sim`` binds in. Timing-driven
placement had taken the buffer off ``axi_arready``; inputs without their
buffer get one back after placement, and the repairs keep every port
buffer. Power, IR drop and the mutants did not run, because the bench did
not build for them.

Gate copies and the equivalence proof
-------------------------------------

CI now proves the routed netlist. With the tree builder's 1,104 clock gate
copies in it, the equivalence check gave no answer (exit 2 after 16
minutes, also with its options that allow gate copies and take clock gates
as enables), while it had proved the placed netlist. Since the beat
buffer's enables pass one AND, the copies are not needed: without them the clock tree stage reached +30.3
ps against +8.4 ps, and the routed netlist was proved equal in two minutes.
Global routing then left one gcell edge among clock leaf nets one track
over the derated capacity, and the derating went from 0.15 to 0.10.

Filter stage balance after the port buffer
------------------------------------------

With the port buffer back, the spread rose to 84.2 ps (s07 73 ps, s09 157
ps). One buffer now delays the clocks of the H results of s07, the V
coefficients and window of s08 and the registers of s10 (1,016 registers
on 195 leaf nets), and the spread came to 61.1 ps on that layout and 69.8
ps on the final one. Delaying the s04 taps and H coefficients as well
lowered s05, but the worst setup path of the block then ended at the H
coefficient registers with 38.5 ps, against 80.6 ps without that delay (not
looked into further), and the spread stayed at 71.2 ps; it was taken out
again.

Hold cells
----------

Each hold cell takes the class of the worst hold path through it.

.. list-table::
   :header-rows: 1

   * - class
     - clean rebuild of r05
     - chains by gate, DC gates barred
     - RTL at the AXI inputs, third tree buffer, setup margin 80
     - hold margin 10
     - final layout
   * - scan step between clock gates
     - 8,205
     - 2,116
     - 1,537
     - 1,821
     - 601
   * - scan step under one clock gate
     - 552
     - 1,092
     - 1,273
     - 1,611
     - 1,445
   * - input ports
     - 1,345
     - 1,271
     - 718
     - 849
     - 444
   * - paths into SRAMs
     - 238
     - 1,049
     - 49
     - 134
     - 62
   * - registers under different gates
     - 141
     - 342
     - 135
     - 156
     - 214
   * - registers under one gate or leaf
     - 63
     - 127
     - 383
     - 468
     - 245
   * - total
     - 10,544
     - 5,997
     - 4,095
     - 5,039
     - 3,011

The final layout has no gate copies, so a scan step stays under one gate
more often. The count takes the cells that the hold repair names ``hold*``;
the 10 buffers that the ECO stage puts behind input ports come on top.

Scan steps from one gate's registers to another's took most cells, because
the tree balances the branches of different gates only coarsely. The
chains now gather each gate's registers. The second column's SRAM cells
came with 15 SRAM inputs that needed two cells each: a third buffer ahead
of the register tree keeps the SRAM branch 51 ps ahead at FF, and no SRAM
input has a cell of its own now. The input-port cells pad the 0 ps minimum
input delay, which counts from the mean clock arrival, up to registers that
the tree clocks after it; that is the specification's budget and stays.

Results
-------

.. list-table::
   :header-rows: 1

   * - step
     - route setup ps
     - setup SS ps
     - hold FF ps
     - s08 ps
     - spread ps
     - cells
   * - clean rebuild of r05 (82f2231)
     - -0.8
     - n/a
     - n/a
     - 20.5
     - 114.9
     - n/a
   * - new RTL, chains by gate
     - -14.8
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - DC gates barred
     - +3.0
     - +1.4
     - +6.8
     - 62.6
     - 75.5
     - n/a
   * - RTL at the AXI inputs, third tree buffer, setup margin 80
     - +53.8
     - +53.8
     - +1.5
     - 94.5
     - 63.2
     - 115,074
   * - hold margin 10 (commit 62ea3f1, first whole run)
     - +52.0
     - +50.4
     - +7.2
     - 99.1
     - 68.4
     - 115,665
   * - port buffers kept
     - +39.7
     - +39.7
     - +4.9
     - 89.1
     - 84.2
     - n/a
   * - lane clock skew, fourth tree buffer, ECO hold floor
     - +48.6
     - +49.4
     - +5.6
     - n/a
     - 60.0
     - 115,736
   * - no gate copies
     - +54.0
     - +53.4
     - +5.4
     - 74.2
     - 72.4
     - 113,091
   * - derating 0.10 (final)
     - +50.1
     - +50.1
     - +5.5
     - 74.1
     - 69.8
     - 113,034

Setup and hold in the table are the own reports' func figures, one session
a corner; n/a marks a figure that was not taken on that layout.

Two clean builds of the final commit
------------------------------------

Commit 60316df was built twice from empty build folders at 8 threads (the
sign-off checkout and a second clone), and both gave the same results at
every stage, equal also to the incremental build in the working checkout
(``flow/layout_digest.py``; the commit before it, which differs only in the
names of the lane skew buffers, gave the same three ways):

.. list-table::
   :header-rows: 1

   * - stage
     - first 16 hex digits of SHA-256
   * - synthesis
     - bd5415ec1021695b
   * - floorplan
     - ff9cd79635bf9325
   * - placement
     - 108cd649e8fd5f5f
   * - clock tree
     - b1c3016ff4dec652
   * - global route
     - 86099366504bb12e
   * - detailed route
     - 6cdbbac93cb10f94
   * - finish
     - 2ccd69ffd89ba945
   * - finish GDS
     - da499f6be0f8c151
   * - ECO
     - 60c5cd8ecb2b6736
   * - ECO netlist
     - c0a20e8f559c28c7
   * - ECO GDS
     - eecb420bece71665

The final sign-off
------------------

``make signoff THREADS=8`` from a clean checkout of commit 60316df built the
layout, the hand-off and every own check, and all own steps passed. Its
sign-off step had been given ``--record --release`` together, which the
command refuses ("CI and releases compare figures with the record"), so that
step alone was run again on the same build with ``--record``
(``make run-signoff SIGNOFF_ARGS=--record``, 52 minutes):

::

    PASS  slack        36 of 36 items passed, 910 s
    PASS  power        4 of 4 items passed, 1307 s
    PASS  ir           2 of 2 items passed, 1499 s
    PASS  clocks       16 of 16 items passed, 2367 s
    PASS  drc          3 of 3 items passed, 2845 s
    PASS  mutants      2 of 2 items passed, 3073 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS bittern_mc: 29 passed; not applicable: frozen, antenna, levels, faults, record
    figures: ... die_area_um2=64355 ... power_mw=176.43 period_ns=0.7407 setup_slack_ns=0.056097 hold_slack_ns=0.003937 ...

The own steps of the same ``make signoff`` (timing reports one session a
mode and corner, stage spread, copied registers, SLVT, utilization, clocks,
the hand-off checks and their fault tests, the four-state reset check on
RTL and netlist, the scan shift simulation) all passed:

.. list-table::
   :header-rows: 1

   * - figure
     - own reports
     - sign-off
   * - setup WNS, func SS / shift SS
     - +50.1 / +109.8 ps, TNS 0
     - +56.1 ps worst, TNS 0
   * - setup WNS, func FF / shift FF
     - +170.9 / +248.5 ps
     -
   * - hold WNS, func FF / shift FF
     - +5.5 / +5.5 ps
     - +3.9 ps worst
   * - hold WNS, SS
     - +11.1 ps
     -
   * - stage slacks s05 to s12, SS
     - 143.9, 81.5, 84.2, 74.1, 131.4, 125.4, 116.5, 92.6 ps; spread 69.8 ps
     -
   * - cells, placed / synthesized
     - 113,034 / 99,157
     - 99,157 synthesized
   * - hold cells
     - 3,011 (10,544 on the clean rebuild of r05)
     -
   * - SLVT share, utilization
     - 11.7%, 67.3%
     -
   * - die area
     - 201.312 x 319.680 um
     - 64,355 um2, within the locked goal
   * - power at the workload
     -
     - 176.4 mW (estimate: SRAM power from the 4 mW per macro)

The sign-off timer reads 1.6 ps less hold than ours on the worst path and
6 ps more setup. Run r08 traces the difference to the two extractions and to
the way the layout tool times gate inputs on one net.
