r14: release 1.2, from the power patch to a closed layout
=========================================================

Release 1.2 builds with ``make VARIANT=power`` in ``build/flow_power``
(``variants/power/variant.mk``), from the released RTL with the release 1.1
patch and the two parts of the power patch, in release 1.1's outline. Each
run below is the whole flow from synthesis to the ECO round at 8 threads,
judged at placement and after the tree first, then with ``make
VARIANT=power reports`` on the routed layout. Power is sign-off's own power
check on the routed layout (``make VARIANT=power power-check``, which runs
``signoff run signoff/bittern_mc_power.toml --only power`` into a folder of
its own), summed by ``flow/power_groups.py``.

Synthesis
---------

The patched RTL (``1676c53b725a``) synthesized to 98,938 cells, 27,690
flops and 333 clock gates, against release 1.1's 103,915, 27,682 and 175.
The 8 new flops are the tile buffer's column-bank read flags and the
decompressor's carry-row flags. The 4,977 fewer cells are mostly the enable
multiplexers of the V history, which the gates replace. On release 1.1's
core the netlist starts at 64.87%.

Placement and tree
------------------

.. list-table::
   :header-rows: 1

   * - stage
     - release 1.1 (1.0 layout)
     - release 1.2, run a
   * - placed setup WNS at SS
     - +36.5 ps
     - +15.6 ps
   * - after the tree, setup WNS at SS
     - +30.3 ps
     - -10.1 ps (run b: -6.9)
   * - clock gates, worst enable slack after the tree
     - 175, +36.5 ps
     - 333, -9.5 ps
   * - clock tree buffers after the tree
     - 1,794
     - 1,854
   * - register tree latency (tree builder's last build)
     - 244.4 to 263.3 ps
     - 241.0 to 258.7 ps

The placed worst path is the same in both, the H coefficient table of a
lane (``ctl_hidx_s03`` to ``h_one_s04``), 21 ps lower in release 1.2 and
within 5% of the period of release 1.1's. After the tree the worst paths
are release 1.1's own class, ``axi_arready`` into the AXI master's run
address and ``axi_rvalid`` through five gates to the beat buffer's gate
enables, on their 370 ps budget. No new gate is among them: the new gates'
enables come straight from registers and have over 200 ps to spare. The
routing stage and its repair close these paths as they did in release 1.1.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - change
     - setup SS ps
     - hold FF ps
     - stage spread ps
     - own checks failing
   * - a
     - the power patch, release 1.1's settings
     - +20.4
     - +5.9
     - 75.2 (s06 66.4, s09 141.6)
     - one s07 copy with 25 sinks; clock slew 78.2 ps at SS on the s10
       registers
   * - b
     - ECO round buffers filter registers over 24 sinks; s10 out of the
       lanes' skew group
     - +18.0
     - +6.3
     - 58.5 (s06 74.2, s09 132.7)
     - none; sign-off's frozen check failed on the pins
   * - c
     - every signal pin placed from release 1.1's abstract
     - +40.7 (shift -10.7)
     - +9.0
     - 41.2 (s08 83.0, s11 124.3)
     - none; setup in shift mode at SS
   * - c, ECO again
     - the ECO round times the shift mode in a session of its own and mends
       its setup with 20 ps in hand
     - +40.7 (shift +21.6)
     - +9.0
     - 41.2
     - none
   * - d
     - the V history and the OBMC stage arrays packed (run r15), taken
       back
     - +33.8 (shift +115.4)
     - +6.0
     - not reported
     - one global-route overflow

Run a met setup and hold and the power goal, and failed two of our own
checks. ``g_lane[1].u_lane.slot_s07_dup[3][0]`` drove 25 sinks. The copy
selects a history row for 16 window bits, and with the history on gates
instead of enable multiplexers, synthesis mapped its select onto more cells
than in release 1.1 (at most 22). The ECO round now puts the loads beyond
the nearest 16 of such a register behind a buffer. In run b it moved 9
loads of that copy and routed without violations.

The lanes' s10 registers are one of the groups that a skew buffer delays by
about 20 ps, to lend s09 time. In release 1.2 they sit behind their valid
gate, and the BUFx4f skew buffer behind the gate's leaf drove each lane's
36 s10 registers with 78 ps of slew at SS, which would have read about 61
ps at the typical corner against sign-off's 60. s10 kept 136 ps of setup,
so it no longer needs the borrowed time, and release 1.2 leaves it out of
the skew group (``LANE_SKEW_REGISTERS`` in its settings). In run b the
worst clock slew at SS is 59.5 ps and s10 keeps 107 ps.

Sign-off's slack, electrical and frozen checks on run b
(``--only slack,clocks,electrical,frozen,sdc,constrained`` into a folder of
its own) passed slack (36 of 36 items) and electrical, and failed frozen::

  FAIL  frozen       2 of 4 items passed, 290 s
        fail pins: 761 changes: apb_paddr[0] (was M5 197.088 319.596 197.112 319.68, is M5 2.976 319.596 3.0 319.68), ...
        fail pin_order: 740 changes: ...

The pin placer had placed release 1.2's pins from its own placement, on the
right edges but in other places. ``flow/pins.tcl`` now places every signal
pin at the layer and rectangle of an abstract named by ``PIN_ABSTRACT``,
release 1.1's committed ``views/bittern_mc.lef`` for release 1.2, and the
pin placer then has none left. On run b's placement that gave all 764 pins
of release 1.1's final layout exactly, by a comparison of the two DEFs. The
clocks check of that run was stopped, since the layout was to be rebuilt.

With release 1.1's pins (run c) the AXI paths closed at +41.0 ps, but our
shift-mode report found ``rst_n`` to ``cmd_ready`` at -10.7 ps at SS: in
shift mode ``test_mode`` takes the reset synchronizer out of the path, and
the flow, which times the functional mode, had put that branch of ``rst_n``
behind a chain of five repair buffers. The ECO round now times the shift
mode in a session of its own first and, where it is short, mends it in that
mode with 20 ps in hand (2 ps gave +3.7 ps). Release 1.0, 1.1 and the
derivative have over 100 ps there, so their ECO rounds do not change.

Power of run a
--------------

Sign-off's power check on run a gave ``power_mw`` 168.69 and
``macro_power_mw`` 125.62, so 43.07 mW of standard cells against 46.0
(goal) and 51.18 in release 1.1. The macro share rests on the SRAM's
typical-only model and is an estimate.

.. list-table::
   :header-rows: 1

   * - part, mW (cells)
     - release 1.1
     - release 1.2, run a
   * - flops
     - 26.70 (27,682)
     - 21.62 (27,690)
   * - clock tree buffers
     - 13.02 (1,794)
     - 10.66 (1,854)
   * - combinational cells
     - 10.98 (80,620)
     - 9.72 (77,940)
   * - clock gates
     - 0.17 (175)
     - 0.68 (333)
   * - hold cells
     - 0.30 (3,015)
     - 0.39 (5,950)
   * - standard cells
     - 51.18
     - 43.07

.. list-table::
   :header-rows: 1

   * - register group, mW
     - release 1.1
     - release 1.2, run a
   * - V history
     - 3.11
     - 0.93
   * - V half of the lanes, stages 9 to 12
     - 2.12
     - 1.40
   * - OBMC stages 11 to 14
     - 0.88
     - 0.57
   * - tile buffer read data
     - 1.11
     - 0.42
   * - register memories (decompressor carry among them)
     - 1.20
     - 0.75
   * - footprint generator
     - 1.34
     - 1.13
   * - V window and coefficient selects (not gated)
     - 2.53
     - 2.47
   * - decompressor pipeline (not gated)
     - 2.46
     - 2.45
   * - all flops
     - 26.70
     - 21.62

The flops gave 5.1 mW, close to the 4.4 mW that the plan's levers gave for
them at the gates' measured duty. The tree gave 2.4 mW where we estimated
1.0: the new gates sit at the leaves, so the leaf nets below them switch
only when a gate opens. The combinational cells gave 1.3 mW that the plan
did not count, because a held stage no longer passes whatever its idle
input held into the multiply-add trees behind it. The gates themselves
cost 0.5 mW. Hold repair put 2,935 more hold cells into run a than into
release 1.1 (0.09 mW). Traced from the netlist of run b (6,109 hold cells
against 3,015), most of the increase sits on paths into the register file's
``pending_set`` (1,107 against 151) and ``active_set`` (850 against 564),
the lanes' ``window_s08`` (459 against 242) and the V history (447 against
135). We did not trace why the register file's paths took more.

What was not checked
--------------------

Run b's power was not measured on its own; the sign-off of the release
build measures it. The 4-lane stage spread of run b is our own report's.
