r16: release 1.2 signed off from a clean checkout, and released
===============================================================

Run r15 left release 1.2 with two sign-off misses, ``rtl`` and ``mutants``,
both caused by the V history and eight per-lane OBMC stage arrays, which
sign-off's front end read as memories with a write clock for each entry.
Packing them cured that, but the first layout of the packed RTL (run r14 d)
seemed to have one global-route overflow, so the change had been taken back.
This run found that overflow to be a stale report, put the packed arrays
back, and signed the three products off from a clean checkout.

The overflow
------------

The layout of the packed RTL was built again at commit ``2b455f2`` with the
packed patches, and came out as run r14 d, ECO round included (setup +33.8
ps, hold +6.0 ps). Its route summary again counted one overflow, the single
entry of ``congestion_post_recover_power.rpt``: a vertical edge in the pin
channel of column bank 1's south SRAM pair, at (78.66, 40.47) um, next to
the halo of the right-hand SRAM, with 33 tracks used of 32.

The global route log of the step shows that the edge was left by the
incremental route after timing repair, and that the last incremental route
cleared it in its three passes. That route stored no markers of its own and
wrote the earlier call's marker into its report, which is byte-identical to
the one before it (``tools/README.rst`` has the lines). Routed again from
the saved ``5_1_grt.odb`` with the old markers dropped, the same routes have
no edge over capacity at the flow's layer adjustment of 0.10, and 752 edges
over at 0.13, so the count does see overflow where there is some.

The route summary now takes its overflow from that count
(``flow/grt_overflow.tcl``), and ``make route-overflow-test`` wants it to
find overflow on the same routes at 0.13; CI runs the test on the 1.0
layout (308 places). No stage input changed, so every layout and digest is
as before. With the packed arrays the sign-off checks that had failed were
run alone first, on that layout, each with its own folder::

  FAIL  rtl          6 of 7 items passed, 323 s
          fail pending/*: nothing fails under the pending row bittern_mc_power:rtl: remove the row
  FAIL  mutants      2 of 3 items passed, 1078 s
          fail pending/*: nothing fails under the pending row bittern_mc_power:mutants: remove the row

The two pending rows were removed, and the committed timing models of
release 1.2 were rebuilt from the new layout (its abstract is unchanged).

make signoff
------------

``make signoff SIGNOFF_ARGS=--record`` ran at commit ``d42e38e`` in a fresh
clone with an empty build folder. It built the three layouts side by side in
10 minutes, signed off release 1.1 (66 minutes) and then release 1.2 (78
minutes) in one slot and the derivative in the other, with six jobs each,
and took 154 minutes in all. The main processes stayed within the machine's
memory. It ended::

  SIGNOFF PASS bittern_mc-rlast: 30 passed; not applicable: antenna, levels, faults, record
  signoff: bittern_mc: every step passed
  SIGNOFF PASS bittern_mc_2l: 29 passed; not applicable: frozen, antenna, levels, faults, record
  signoff: bittern_mc_2l: every step passed
  SIGNOFF PASS bittern_mc_power: 30 passed; not applicable: antenna, levels, faults, record
  signoff: bittern_mc_power: every step passed
  signoff: every step of every product passed

Every 1.0 and 1.1 stage digest equals run r08's, release 1.1's recorded
figures and the derivative's equal those of run r12, and only release 1.2's
rows of ``runs/signoff.csv`` changed. Release 1.2's own steps: the proof of
its enable gates against release 1.1 (EQUIVALENT in both steps) and its
fault test, the ten assertion faults, the hand-off and its checks with
their fault tests, the power report by register group, the timing reports
and their fault tests, the four-state reset check on the RTL and the final
netlist, and the scan shift simulation through all 17 chains.

Release 1.2 before and after
----------------------------

Run r15 is the sign-off of the unpacked RTL; r16 is this one.

.. list-table::
   :header-rows: 1

   * - figure
     - r15
     - r16
   * - sign-off
     - FAIL (rtl, mutants)
     - PASS, 30 checks
   * - synthesized cells, placed cells
     - 98,938, 115,442
     - 98,801, 114,332
   * - standard-cell power, total power (estimate)
     - 43.21 mW, 168.85 mW
     - 43.20 mW, 168.69 mW
   * - setup at SS, func / shift
     - +42.1 / +32.3 ps
     - +33.4 / +119.8 ps
   * - setup at TT and FF, func / shift
     - +121.5 / +141.2 and +160.4 / +201.4 ps
     - +112.2 / +211.7 and +154.9 / +254.8 ps
   * - hold at FF, at SS
     - +8.9 ps, +7.4 ps
     - +4.7 ps, +16.2 ps
   * - clock skew, port skew, clock-pin slew
     - 41.6, 17.6, 26.0 ps
     - 46.9, 12.6, 47.8 ps
   * - filter stage slack at SS, spread
     - 83.0 to 124.3 ps, 41.2 ps
     - 74.7 (s06) to 142.0 ps (s11), 67.3 ps
   * - SLVT share, utilization by sign-off
     - 11.6%, 68.1%
     - 14.5%, 68.1%
   * - static IR drop (estimate)
     - 2.15%
     - 2.17% (15.2 mV)
   * - mutants, control mutants
     - 83.3%, 90%
     - 90.0%, 95%

The new netlist placed differently, so setup at SS moved from shift mode to
func mode, hold at FF fell to +4.7 ps (release 1.1 has +4.7 ps too), the
stage spread rose to 67.3 ps of the 80 allowed, and the clock-pin slew to
47.8 ps of the 60 allowed.

Power by register group
-----------------------

Our power report (``make power-groups``) of the sign-off power report, on
the workload run at the typical corner. Release 1.1 is the layout of r08 as
signed off in this run.

.. list-table::
   :header-rows: 1

   * - part or group
     - release 1.1, mW
     - release 1.2, mW
   * - flops
     - 26.70
     - 21.64
   * - clock tree buffers
     - 13.02
     - 10.47
   * - combinational cells
     - 10.98
     - 9.87
   * - clock gates (175 and 333)
     - 0.17
     - 0.69
   * - hold cells (3,015 and 4,949)
     - 0.30
     - 0.52
   * - standard cells
     - 51.18
     - 43.20
   * - V history
     - 3.11
     - 0.91
   * - V window and V coefficient selects
     - 2.53
     - 2.51
   * - V half of the lanes, stages 9 to 12
     - 2.12
     - 1.39
   * - OBMC stages 11 to 14
     - 0.88
     - 0.57
   * - tile buffer read data
     - 1.11
     - 0.42
   * - register memories
     - 1.20
     - 0.75
   * - footprint generator
     - 1.34
     - 1.13
   * - flops clocked on every edge, of which held
     - 12,321, 6,407
     - 9,598, 5,221

Hand-off
--------

``make handoff`` of release 1.2 in that build wrote this manifest. Its
commit line says the work tree was dirty: the ``views`` step at the end
rewrites the manifest, and by then the record had written release 1.2's new
figures into ``runs/signoff.csv``. The views themselves were built from
commit ``d42e38e`` before the sign-off run, and the LEF and both Liberty
models equal the committed ones::

  commit d42e38efe1f649d0d0ea1be44381a0efb5090f28 (work tree dirty)
  sha256 bytes file
  f14bb7afc170cc6c9a6367635028f5c484756b0b1c1f2cc361fbfd3d69f75672 169420450 bittern_mc_power.gds
  d953379cd84b873e5920152ae79f186ab4e725bb625f6007a734d5f40cc29034 122360 bittern_mc_power.lef
  320d8f2977d29cf8105ff58c6dd505f990fd378beb520e5a71096ff729eeadf5 15318497 bittern_mc_power.v
  8a505b8df7c14b7ff9f432a5a809e164d35ce085fa7261728a31fa53087326ac 28422731 bittern_mc_power_lvs.v
  e58b3aafb77057cf585bdbd83b60c3d34e6bbc7dcaa68f81cd1a47cffafd4ea5 366019 bittern_mc_power_func.sdc
  c986a787586cdb8d86ac2b1fa7bd74fe83482017c4762e47734deb780dda6c4f 366053 bittern_mc_power_shift.sdc
  90ab1fa0f1feae92077cfefe85be4d3f1559170883c1464838ebad1b6e093db8 182722529 bittern_mc_power_ss.spef
  072b7a80c3e2d4df937436b9e04454e66aaf7be76197bc1b305465ca539b9fe7 182722723 bittern_mc_power_ff.spef
  4ff741a66e9f859145681acf3be1853d45273140a09a843d9048bfcd370abe81 2072473 bittern_mc_power_ss.lib
  65f5fc8ca13c7534bef171a339bc39d1a2d67978ebe81788c202d92eb1f9513f 2074662 bittern_mc_power_ff.lib
  0f415a63a797375df229f8b0971e0b7c06011fdf0f188fc4d7a279f7f4845e6e 1754 stage_report.txt

Release run
-----------

``signoff run signoff/bittern_mc_power.toml --release -j 6``, with a
folder of its own on the same build, took 60 minutes and ended
with SIGNOFF PASS, with nothing in ``signoff/pending`` and the recorded
figures compared::

  PASS  goals        7 of 7 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS bittern_mc_power: 31 passed; not applicable: antenna, levels, faults

Commit ``d42e38e`` is release 1.2.

CI
--

``.ci/run`` on a fresh clone of commit ``684aabe`` (the code of ``d42e38e``
and a note in ``tools/README.rst``), with an empty HOME, passed in 25
minutes beside release 1.2's sign-off run of the call above.

Not checked
-----------

The hand-built survivor of the control draw (``bank_rows[0]`` reset to 4)
counts rows complete early in twelve of the thirteen runs with no change at
the ports; whether some order of fills and reads shows it at a port is open
(``doc/verification.rst``). The SRAM's typical-only model leaves power, IR
drop and the SRAM paths as estimates.
