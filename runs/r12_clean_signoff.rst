r12: both products signed off from a clean checkout, and release 2L 1.0
=======================================================================

``make signoff SIGNOFF_ARGS=--record`` ran at commit ``1afe218`` in a fresh
clone with an empty build folder. It built release 1.1 (the 1.0 database and
both ECOs) and BITTERN-MC-2L side by side, each in its own folder, ran the
sign-off command on ``signoff/bittern_mc_rlast.toml`` and
``signoff/bittern_mc_2l.toml`` with six jobs each, and then every own check
of each product. The whole call took 73 minutes 53 seconds of wall time on
this machine, and ended::

  SIGNOFF PASS bittern_mc-rlast: 30 passed; not applicable: antenna, levels, faults, record
  signoff: bittern_mc: every step passed
  SIGNOFF PASS bittern_mc_2l: 29 passed; not applicable: frozen, antenna, levels, faults, record
  signoff: bittern_mc_2l: every step passed
  signoff: every step of every product passed

The commit holds the ``ring`` stalls after a block's first samples
(``doc/testbench.rst``), which answered the derivative's last control
survivor. A first call of the same target at the commit before it
(``6675af6``) was stopped after its flows and first checks had passed,
because that bench change was to be signed off with it.

Own steps
---------

For release 1.1: the 1.0 and 1.1 stage digests, the hand-off and its
checks with their fault tests, the timing reports with the stage spread,
copies, SLVT share, utilization and clocks and their fault tests, the fault
test of the equivalence proof, the ``rlast`` run on the 1.0 RTL (which must
fail), the layout pictures, the four-state reset check on the RTL and the
final netlist, and the scan shift simulation through all 17 chains. For the
derivative the same without the digests and the two 1.1 tests, and with the
outline check and its fault test::

  outline: ok 82043 cells, 25009 flops, cell area 15339.3 um2, utilization 65.70% of the core of variants/2l/variant.mk, 66% +- 0.5 wanted

Every 1.0 and 1.1 stage result equals that of run r08::

  ECO             60c5cd8ecb2b6736  eco/bittern_mc.def  as expected
  ECO netlist     c0a20e8f559c28c7  eco/bittern_mc.v  as expected
  ECO GDS         eecb420bece71665  eco/bittern_mc.gds  as expected
  1.1 synthesis   a042ea7a02d73171  rlast/synth/bittern_mc.v
  1.1 ECO         5b55b8bdf97b964d  rlast/layout/bittern_mc.def
  1.1 ECO netlist d2726f5e3052ffaa  rlast/layout/bittern_mc.v
  1.1 ECO GDS     f03d407e81f1d635  rlast/layout/bittern_mc.gds

The eight 1.0 stages above them were "as expected" too.

Figures
-------

The record wrote the same figures as before, so ``runs/signoff.csv`` did not
change. Only the bench time and the derivative's control mutants moved.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1, r09
     - 1.1, r12
     - 2L, r11
     - 2L, r12
   * - setup SS func / shift
     - +47.0 / +112.6 ps
     - +47.0 / +112.6 ps
     - +9.7 / +144.8 ps
     - +9.7 / +144.8 ps
   * - setup FF func / shift
     - +167.8 / +246.6 ps
     - +167.8 / +246.6 ps
     - +139.1 / +258.3 ps
     - +139.1 / +258.3 ps
   * - hold FF, hold SS
     - +4.7, +11.5 ps
     - +4.7, +11.5 ps
     - +9.6, +22.6 ps
     - +9.6, +22.6 ps
   * - TNS, every mode and corner
     - 0
     - 0
     - 0
     - 0
   * - clock skew, port skew, clock-pin slew
     - 38.9, 21.6, 50.9 ps
     - 38.9, 21.6, 50.9 ps
     - 53.9, 33.5, 25.5 ps
     - 53.9, 33.5, 25.5 ps
   * - stage spread (worst stage)
     - 69.9 ps (s08)
     - 69.9 ps (s08)
     - 64.3 ps (s06)
     - 64.3 ps (s06)
   * - SLVT share
     - 11.7%
     - 11.7%
     - 13.4%
     - 13.4%
   * - IR drop (estimate)
     - 2.39%, 16.7 mV
     - 2.39%, 16.7 mV
     - 2.41%, 16.9 mV
     - 2.41%, 16.9 mV
   * - power (estimate)
     - 176.6 mW
     - 176.6 mW
     - 163.2 mW
     - 163.2 mW
   * - mutants, control mutants
     - 93.3%, 95%
     - 93.3%, 95%
     - 96.7%, 90%
     - 96.7%, 95%
   * - bench, twelve runs
     - 32.6 s
     - 28.2 s
     - 31.6 s
     - 30.7 s
   * - throughput (samples per kcycle)
     - 2331
     - 2331
     - 1240
     - 1240

The derivative's survivors are now the reset value of ``valid_s14`` and,
among the control mutants, bit 2 of ``bank_rows`` in reset, neither with a
port effect (run r09). Release 1.1 keeps its three survivors of r09.

Manifests
---------

Release 1.1 (``build/flow/handoff``). Every view equals that of run r08
except the GDS, whose bytes differ in the time stamps of its library and
structure records (the digest of ``rlast/layout/bittern_mc.gds``, which
leaves them out, is that of r08, and the hand-off GDS is a copy of that
file), and the stage report, whose run times differ::

  commit 1afe218ead93b4bd9168338f5650c722aece16b9
  sha256 bytes file
  99b2c6b2070e892a3710b0019c3f0509e8363f93ab5c3903b7f3c509b6307c53 170644886 bittern_mc.gds
  d953379cd84b873e5920152ae79f186ab4e725bb625f6007a734d5f40cc29034 122360 bittern_mc.lef
  bc6f5c3297363f5fd638129261bd9b7758061550dc86be745248c989fbde4243 15371125 bittern_mc.v
  cfaf699bdccbe7a80f242b9612d84c829f12e772fa836cc45a47757a17528dbd 28585679 bittern_mc_lvs.v
  4525a8b08582d4101a44913f09f734047f6e4fc0491d772152cf3bceffc1264e 385029 bittern_mc_func.sdc
  46e99a08402a1019f1b392bb5c3733d9f456eb7203fa52b0e7fd1e1e0e722661 385063 bittern_mc_shift.sdc
  d219e2c7629ca9761d83414468beabecb21a8134b17888e9ceb5911b81e2cfb0 181828487 bittern_mc_ss.spef
  1201e78f1db38a0a2b0d8cda475fc52e163b4ea95370e2dcfa6db1487953cf74 181828803 bittern_mc_ff.spef
  0ce0cf9ac0112e113deb48233cee723e3fde0ce679f3dd1f2712534e810fdf74 2120903 bittern_mc_ss.lib
  b51a04dbfa70b7aa897bd69066daf239c58d62ceafbd8a84e9dfb1b20721e55c 2109684 bittern_mc_ff.lib
  dcc3c742eab0095c77992efb0466f45d8fc36e5a358ca794d65a16d642c9250b 2043 stage_report.txt

BITTERN-MC-2L (``build/flow_2l/handoff``), the views of release 2L 1.0. The
LEF and the two Liberty models equal the committed ones in ``views/``::

  commit 1afe218ead93b4bd9168338f5650c722aece16b9
  sha256 bytes file
  5e1291d5961d56c93194409e50a8b62f4d089390d0de241b3661c09209ff3792 145576972 bittern_mc_2l.gds
  d7a1b046b44818ecffb265255471c1b2e54b8b082f2b5c17309670bc51f77c52 121931 bittern_mc_2l.lef
  546b620c5535d6a2176decf2748964b6ea8c334dc6aa58a2cb34a6060401670e 13046220 bittern_mc_2l.v
  93f3498a5b00557198840cf1e034629108d11e588a41078198e7f8dccc950b4e 23800094 bittern_mc_2l_lvs.v
  54de8f1a8a1d31639d5fe9f55568a129bb9ab748ffa8e3d6f0bea735241d1258 367033 bittern_mc_2l_func.sdc
  e8b13ff3f5c89e45615264bf67022c165002938bd6e759ef776dfe5bb705b2ab 367067 bittern_mc_2l_shift.sdc
  ad4ea7b30d6e0917b769544d05d5c1944ca4f5715b957f8860838f1ffee85889 159284221 bittern_mc_2l_ss.spef
  82419b88b10fd5b170cfc7ea58b62406f3cf222129ddeac8f29d1927e0213096 159284395 bittern_mc_2l_ff.spef
  b69fdfaef041e56062f5c254cf2c6190c75ee03f4e196ec0d417f416ac794e2c 2101486 bittern_mc_2l_ss.lib
  c6c82902615a7e7696e3e4412aaee7b6c09a55468660813032294f6fff78adeb 2083934 bittern_mc_2l_ff.lib
  c3a6c33bfac8406bd3d4ebdfc75179149db7323f0a6d1f34f029915deff65214 1751 stage_report.txt

The derivative's stage report, from the same build::

  stage           cells  cell area um2  util %  setup WNS ps  setup TNS ps  hold WNS ps  overflow  router viol.
  synthesis       82043        13516.1       -       n/a [1]       n/a [1]      n/a [1]         -             -
  floorplan       82200        15576.3    66.1           2.6           0.0        -19.2         -             -
  placement       88405        16194.3    67.2           4.7           0.0        -14.6         -             -
  clock tree      93243        16834.3    68.3         -48.2        -664.7         -6.8         -             -
  global route    94919        16901.3    68.4         -45.2        -598.9         -6.8         0             -
  detailed route  94919        16901.3    68.4          10.8           0.0         -4.3         -             0
  finish          94919        16901.3    68.4          10.8       n/a [2]         -4.3         -             -
  ECO             95357        16935.6    68.5          10.8       n/a [3]          9.7         -             0

Release run
-----------

``signoff run signoff/bittern_mc_2l.toml -j 6 --release`` then ran on the
same checkout and build, with its own output folder, in 62 minutes. It
applied the release bars, with nothing in ``signoff/pending``, and compared
the figures with the rows that the record had written::

  PASS  gatesim      24 of 24 items passed, 3206 s
  PASS  drc          3 of 3 items passed, 3450 s
  PASS  mutants      2 of 2 items passed, 3701 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        3 of 3 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS bittern_mc_2l: 30 passed; not applicable: frozen, antenna, levels, faults

Its figures equal those of the recorded run. This makes commit ``1afe218``
release 2L 1.0, with the manifest above.

A CI trial of the same commit from an empty build folder passed in 24
minutes, beside the release run.

What was not run: the release run of release 1.1 again (it was released in
run r08 and its layout, views and figures are unchanged), and the 1.0
configuration, whose layout is the start of the 1.1 ECO and whose stage
digests were checked.
