r11: BITTERN-MC-2L sign-off
===========================

The derivative's layout of run r10 was signed off on
``signoff/bittern_mc_2l.toml``. Every run below is a whole sign-off run of
the command, in the session's build folder.

First run
---------

The first whole run, on the r10 layout with the bench that follows the lane
count but before the bench round of r09 was merged, passed 28 checks and
failed two: ``record`` (no row for the derivative yet, as expected before
``--record``) and ``clocks``::

  FAIL  clocks       15 of 16 items passed, 2381 s
          fail port_skew/func/SS/clk: 0.037129 ns (at most 0.037035),
          g_lane[1].u_lane.window_s08[4][14]$_DFF_P_/CLK at 0.3499, mean 0.3127;
          2 of 5946 port registers over

That register ends scan chain 3, whose output reaches ``scan_out[3]``
through two buffers, and the derivative delays the lane groups by two skew
buffers (r10), so it was clocked 37.1 ps after the mean of the port
registers at SS, where 5% of the period (37.0 ps) is allowed. The ECO round
then moved that register to the first skew buffer of its chain. A run of
the clocks, slack and electrical checks on that layout still failed, now on
its neighbour on the same clock net (``window_s08[4][13]`` at 37.97 ps, 1
of 5946 over). The ECO round now moves every register of a skew net that
holds such a port register back to the first buffer, and removes the buffer
left without load. The stage spread stayed 64.3 ps, setup +11.4 ps at SS,
hold +9.7 ps at FF in our reports.

The first run's other figures: mutants 90% (27 of 30), control 90% (18 of
20), with the old bench; IR drop 2.41% (VDD), 16.9 mV; power 163.2 mW; 0
DRC markers beyond the stock classes; LVS clean; workload 1240 samples per
kcycle.

Recorded run
------------

``make VARIANT=2l signoff-product SIGNOFF_ARGS=--record`` at commit
``ed67dca`` (the layout with the whole clock net moved, and the bench of
run r09 merged with the lane-count bench) ended::

  PASS  clocks       16 of 16 items passed, 2070 s
  PASS  mutants      2 of 2 items passed, 5464 s
  PASS  goals        3 of 3 items passed, 0 s
  SIGNOFF PASS bittern_mc_2l: 29 passed; not applicable: frozen, antenna,
  levels, faults, record
  signoff: bittern_mc_2l: every step passed

and wrote the derivative's rows of ``runs/signoff.csv``. Every own step
passed: the outline check and its fault test, the hand-off and its checks,
the timing reports, stage spread, copies, SLVT share, utilization, clocks
and their fault tests, the four-state reset check on the RTL and the final
netlist, and the scan shift simulation through all 17 chains.

.. list-table::
   :header-rows: 1

   * - figure
     - first run
     - recorded run
   * - setup SS func / shift
     - +11.1 / +144.8 ps
     - +9.7 / +144.8 ps
   * - hold FF
     - +9.6 ps
     - +9.6 ps
   * - port skew at SS (limit 37.0 ps)
     - 37.1 ps, failed
     - 33.5 ps
   * - clock skew, clock-pin slew
     - 54.1 ps, 25.5 ps
     - 53.9 ps, 25.5 ps
   * - mutants, control mutants
     - 90%, 90% (bench before r09)
     - 96.7%, 90%
   * - bench time, twelve runs
     - 
     - 31.6 s
   * - IR drop, power (estimates)
     - 2.41%, 163.2 mW
     - 2.41%, 163.2 mW

The survivors of the derivative's draw are the ``valid_s14`` reset change
and, among the control mutants, ``valid_s16`` stuck at 1 in
``take_if_held`` and ``bank_rows`` bit 2 in reset. The first and the last
are the survivors of release 1.1 with no port effect (run r09). The
``take_if_held`` change was answered for 1.0 by the ``ring`` run with the
latency assertion out; at 2 lanes it survives the sign-off bench, and we
did not build it by hand in this round.

What was not run: the ``--release`` run, and ``make signoff`` from a clean
checkout (the runs above used the session's build, whose 2-lane stages were
built by the flow from the committed scripts).
