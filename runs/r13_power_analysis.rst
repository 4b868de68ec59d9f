r13: power of release 1.1 by cell kind and register group
=========================================================

Release 1.2 must bring the standard-cell power of the workload run from
51.2 mW to 46.0 mW. Before writing the gating patch we summed sign-off's
power report of release 1.1 (``power/instances.tsv`` of the recorded run
r12, typical corner, activity of the whole ``test=workload`` run) with
``flow/power_groups.py`` (``make power-groups``). Sign-off gave
``power_mw`` 176.61 and ``macro_power_mw`` 125.44 on that run, so the
standard cells take 51.18 mW, which the script's sum repeats.

By cell kind
------------

::

    kind                  cells  internal_mw  switching_mw  leakage_mw  total_mw
    macros                16     58.16        1.21          2.06        61.44
    flops                 27682  24.37        2.25          0.08        26.70
    clock gates           175    0.15         0.01          0.01        0.17
    clock tree buffers    1794   5.37         7.59          0.06        13.02
    hold cells            3015   0.22         0.08          0.00        0.30
    combinational cells   80620  3.61         7.19          0.19        10.98
    standard cells        113286                            0.34        51.18

The clock tree row holds the tree builder's 1,602 buffers and our 192 skew
and delay buffers. The macro row rests on the SRAM's typical-only model and
is an estimate, and the limits add 4 mW a macro on top of it.

Flops by clock activity
-----------------------

A flop's internal power follows its clock pin. The values fall into two
groups with nothing between 0.45 and 1.9 uW, so the script splits them at
1 uW::

    behind a closed gate most of the run           15361   2.28 mW internal
    clocked on every edge                          12321  22.08 mW internal
    clocked on every edge and holding their value   6407  10.64 mW internal

Register groups
---------------

The groups that the gating plan names, with the flops clocked on every edge
and those of them whose outputs hardly switch::

    group                                  flops  every_edge  held  total_mw
    V history                              1792   1792        895   3.11
    V window and V coefficient selects     1184   1184        679   2.53
    V half of the lanes, stages 9 to 12     980    980        223   2.12
    OBMC stages 11 to 14                    420    420        165   0.88
    tile buffer read data                   480    480         47   1.11
    register memories                       738    738        737   1.20
    decompressor pipeline                  1266   1266        391   2.46

The whole table is in the specification's section on release 1.2. It gave
the gating plan there: the V history by its existing per-slot load enables
(about 2.1 mW), register stores whose load enable is already a register (up
to 1.0), the V half and OBMC stages by the valid of a V result of any pass
(0.85), the tile buffer read data by its column bank's read (0.45) and the
tree leaves below the new gates (1.0), 5.4 mW in all against the 5.2 needed.

Clock gate counts
-----------------

Release 1.1's netlist has 175 gates and the 2-lane one 255. Counted by
instance name, the difference is the OBMC hold (64 gates at 4 lanes, 128 at
2, one a hold entry of LANES samples) and the window sequencer's held walk
state (8 entry and 8 walk gates at 4 lanes, 16 and 16 at 2, one a column
group). The other 87 gates are the same in both.

What was not done
-----------------

The split into gated and ungated flops rests on the report's own power per
flop, not on a trace of each flop's clock net, and the held count on one
threshold of switching power.
