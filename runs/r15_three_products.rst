r15: make signoff of the three products, and the sign-off of release 1.2
========================================================================

Two calls of ``make signoff SIGNOFF_ARGS=--record`` ran from fresh clones
with empty build folders, the first at commit ``7f0346a`` and the second at
``12e980d``. Both built the layouts of release 1.1 (the 1.0 database and
both ECOs), the derivative and release 1.2 side by side, and every layout
came out as before: the 1.0 and 1.1 stage digests equal those of run r08,
and release 1.2's stages equal those of our own run r14 c, ECO round
included.

Memory
------

The first call signed the three products off at once with four jobs each.
The kernel stopped release 1.1's sign-off run ten minutes in, after its
crossings check::

  Out of memory: Killed process 15594 (python3) total-vm:18723304kB, anon-rss:15095148kB

We stopped the other two there. The second call ran release 1.2 in one slot
and release 1.1 and then the derivative in the other, six jobs each. The
kernel stopped release 1.1's run again, at 16.5 GB, beside release 1.2's::

  Out of memory: Killed process 18763 (python3) total-vm:21468048kB, anon-rss:16479576kB

The main process of a sign-off run of the 4-lane block grows to about 16.5
GB, and two of them do not fit beside their jobs in the machine's 47 GB.
Run r12 had release 1.1 beside the derivative, whose run stays near 10 GB.
``make signoff`` now puts release 1.1 and then release 1.2 in one slot and
the derivative in the other (commit ``c2f13d0``). No call of the target in
that form has run yet. After the second call, release 1.1's sign-off ran on
its own on the same build, with four jobs and a swap file of 16 GB added to
the machine for the session, followed by the power report steps that its
killed run had left (91 minutes, beside other runs)::

  PASS  mutants      2 of 2 items passed, 5418 s
  SIGNOFF PASS bittern_mc-rlast: 29 passed; not applicable: lock, antenna, levels, faults, record
  power-groups-test: the damaged report fails as it should

It recorded release 1.1's figures of run r12 unchanged, and every other own
step of release 1.1 had passed in the second call, the 1.0 and 1.1 stage
digests of run r08 among them.

Results of the second call
--------------------------

The derivative: SIGNOFF PASS, every own step passing, with the figures of
run r12 (setup +9.7 ps at SS, hold +9.6 ps at FF, 163.2 mW, port skew 33.5
ps, clock-pin slew 25.5 ps, IR drop 2.41%, mutants 96.7% and 95%)::

  SIGNOFF PASS bittern_mc_2l: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
  signoff: bittern_mc_2l: every step passed

Release 1.2: every own step passed (the proof of the enable gates and its
fault test, the ten assertion faults, the hand-off and its checks, the
timing reports, the four-state reset checks and the scan shift
simulation), and the sign-off command failed on two checks::

  ERROR rtl          0 of 1 items passed, 435 s
        error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2; ...
  FAIL  mutants      1 of 2 items passed, 3635 s
        fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
        note: survivors were not tried for differences that no output uses: the design has a cell that cannot be modelled, $mem_v2
  PASS  goals        7 of 7 items passed, 0 s
  SIGNOFF FAIL bittern_mc_power (not signed off): 27 passed; failed: mutants, rtl; not applicable: lock, antenna, levels, faults, record

Every other check passed, the power goal among them: ``power_mw`` 168.85
and ``macro_power_mw`` 125.64, so 43.21 mW of standard cells against 46.0.
Setup was +42.1 ps at SS in func and +32.3 ps in shift, hold +8.9 ps at FF
and +7.4 ps at SS, port skew 17.6 ps, clock-pin slew 26.0 ps, static IR
drop 2.15% (15.1 mV), control mutants 90%.

Cause of the two failures
-------------------------

Sign-off reads the RTL through a synthesis front end that infers a memory
for an unpacked array and maps it to flip-flops only where every entry is
written on one clock. Release 1.2 gives each entry of the V history, and
each lane's entry of eight OBMC stage arrays (``hold_addr_s11_dup``,
``mask_s11``, ``hold_s12``, ``mask_s12``, ``weight_s12``, ``blend_s13``,
``sample_s13``, ``result_s14``), a gate of its own, so those memories stayed
unmapped (``write clock 1 is incompatible with other clocks``). The rtl
check stops on them, and the mutation check could not try its survivors for
equivalence. Our own synthesis reads the arrays as
registers and was not affected. The five survivors of the draw:

.. list-table::
   :header-rows: 1

   * - mutant
     - seen before
   * - ``bmc_lane.sv`` 538, bit 1 of a V warp coefficient code inverted, lane
       2, tap 1
     - no
   * - ``bmc_cmd.sv`` 300, ``beat_count[1]`` stuck at 0 in ``S_BEATS``
     - no
   * - ``bmc_obmc.sv`` 230, reset value of ``valid_s14`` inverted
     - yes, no port effect (release 1.1)
   * - ``bmc_tile_buf.sv`` 126, reset value of ``ce_s00`` inverted
     - no
   * - ``bmc_coef_pkg.sv`` 281, bit 0 of the index constant of warp row 147
       inverted
     - no

We packed the arrays (commit ``a0dc9e1``): the history in the enable part
of the patch, the OBMC arrays in the valid part. The sign-off's own
front-end script then read the RTL with no memory left. Our synthesis names
the packed registers by flat index (``history_s08[100]`` for
``history_s08[1][2][4]``), and the register-by-register proof of the enable
gates still passed, with the registers paired by behaviour where the names
differ. The bench passed all thirteen runs on the changed RTL. But the
netlist changed (98,801 cells), and its layout (run r14 d: setup +33.8 ps at
SS, hold +6.0 ps at FF after the ECO round, shift +115.4 ps) left one
global-route overflow::

  violation type: Vertical congestion
        comment: capacity:32 usage:33 congestion:1
        bbox = (78.6600, 40.4700) - (79.2300, 41.0400) on Layer -

Detailed routing had no violation there, but our route check fails on any
overflow, and CI runs it. There was no time left in the session to find the
cause, sign the new layout off and rebuild its views, so the change was
taken back: the patches are again those that run r15 signed off, and
``rtl`` and ``mutants`` of release 1.2 stand in ``signoff/pending``.

We then built the five survivors by hand (``doc/verification.rst``). Four
change nothing at the ports, and the beat-count survivor changes nothing
where it is the hold input of its line; only a reading of it that no run of
the locked bench plays could reach a port. Whether the mutation check proves
them equivalent once it can model the design is for the sign-off of the
packed arrays.
