r09: the bench answers the mutation survivors of release 1.1
=============================================================

Release 1.1 (run r08) passed its mutant bars with 86.7% and 95%, with five
survivors, three of them with a port effect by our reading, and its bench
ran ``rlast`` in place of ``basic``. This round changes only the testbench,
the model's cases and the design files' run lists. The RTL, constraints and
layout scripts of 1.0 and 1.1 are untouched, and a rebuild of the 4-lane
flow gave the 1.0 and 1.1 stage digests of r08 (``make rlast-digests``:
every stage "as expected", 1.1 synthesis ``a042ea7a02d73171``, 1.1 ECO
``5b55b8bdf97b964d``).

Survivors, built by hand
------------------------

Each survivor was built in a copy of the patched RTL and run against every
run of ``make rlast-sim`` (``doc/verification.rst`` gives the commands).

.. list-table::
   :header-rows: 1

   * - change
     - the old bench
     - the new bench
   * - ``core_rst_early`` left out of the gate of ``cmd_ready``
     - passed, printing ``cmd_ready fell on clk edge 4`` (3 is right) at four
       of the six mid-traffic resets
     - ``BENCH FAIL at cycle 1971: cmd_ready is not low in core reset, clk
       edge 3 after rst_n fell``
   * - ``test_mode`` held low at the core reset mux
     - passed; the core was never reset with ``test_mode`` high
     - ``cmd_ready is high with test_mode high, rst_n 0, clk edge 1 after
       its change``
   * - the same at the register file's reset mux (not drawn)
     - passed
     - ``apb_pready is high after pclk edge 0 from the rise of presetn,
       test_mode 1``
   * - V warp row 147 in one tap group of lane 2
     - survived in the draw as tap 1, where rows 131 and 147 agree (0): no
       port can show it; in the other groups ``warp`` already failed
     - the new ``coefs`` case fails for every other wrong row, tap +-1 or
       tap taken from another row, in every lane (hand-built in lanes 1, 2
       and 3)
   * - ``bank_rows`` bit 2 inverted in reset
     - every run gave the same cycles, bursts and probe counts as the clean
       RTL
     - no port effect; the reason is in the verification note
   * - ``valid_s14`` reset value 1
     - the same
     - no port effect

The new checks are a port-gate phase of the ``resets`` run (every gated
port offered a transfer on each edge from its reset's fall until its logic
leaves reset), the exact edges of those gates in the interface note, a
test-mode release check for both resets, and the ``coefs`` case (every
coefficient row of every table through every lane in H and V, counted by
its generator, which fails when a row is missing: ``make cases-test``).

Runs at sign-off
----------------

A run may play a second case after a reset of both domains (``+then``).
``errors`` and ``config`` are one run in both configurations, and 1.1 runs
``rlast`` then ``basic``, so each keeps twelve runs with ``coefs`` added and
every run of the 1.0 bench. With the same configuration name the mutation
check draws the same mutants, so we ran it on temporary configurations with
the two runs apart and merged: errors and config caught 42 of 54 apart and
43 merged, rlast and basic 33 of 54 both ways. No mutant was lost.

Mutant figures
--------------

.. list-table::
   :header-rows: 1

   * - configuration
     - before (commit 6903dac)
     - after
   * - 1.0 (``signoff/bittern_mc.toml``)
     - 86.7% (26 of 30), control 95%, 5 survivors
     - 93.3% (28 of 30), control 95%, 3 survivors
   * - 1.1 (``signoff/bittern_mc_rlast.toml``)
     - 86.7% (26 of 30), control 95%, 5 survivors
     - 93.3% (28 of 30), control 95%, 3 survivors

The three survivors left (``valid_s14``, ``bank_rows`` bit 2, V warp tap 1
of row 147) change nothing at the ports. The draw did not move.

The bench's twelve runs took 25.0 s together for 1.0 and 32.0 s for 1.1 on
a loaded machine (``make sim``, ``make rlast-sim``); sign-off measured 28.6
and 27.7 s, under its 40 s.

Sign-off
--------

``make signoff-product SIGNOFF_ARGS=--record`` at commit ``76169bb`` ended
with ``SIGNOFF PASS bittern_mc-rlast: 30 passed; not applicable: antenna,
levels, faults, record`` and ``signoff: bittern_mc: every step passed``.
Its figures equal those of r08 (setup +47.0 ps at SS, hold +4.7 ps at FF,
stage spread 69.9 ps), with mutants 93.3% and control 95%, and the bench's
twelve runs took 32.6 s. Every 1.0 and 1.1 stage digest was "as expected".
The hand-off manifest equals r08's apart from the stage report and the
GDS, whose bytes differ in its time stamps only (its digest, which leaves
them out, is r08's). The first run of this round failed only its rebuilt
check, because the pattern ``views/bittern_mc_*.lib`` of the 1.1
configuration matched the derivative's views too; the configuration now
names the two files.

What was not run: ``make signoff`` as one call from a clean checkout; the
product steps ran on the session's build, whose 4-lane stages had been
rebuilt from the floorplan with the committed scripts.
