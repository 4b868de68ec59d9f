r10: BITTERN-MC-2L, from trial synthesis to a closed layout
============================================================

The two-lane derivative builds with ``make VARIANT=2l`` in
``build/flow_2l`` (``variants/2l/variant.mk``). Every run below is a whole
flow from synthesis to the ECO round at 8 threads, followed by ``make
VARIANT=2l reports``. Timing is our own, one corner a session as sign-off
times it; the sign-off runs are in r11.

Trial synthesis and outline
---------------------------

The 1.1 RTL with only ``LANES = 2`` in a copy of the package synthesized to
85,449 cells, 24,926 flops and 255 clock gates, 15,500.1 um2 with scan flops,
which is the figure the locked outline was fixed from. With the steering
patch (``variants/2l/rtl.patch``) the netlist has 82,043 cells and 25,009
flops (the 83 new flops are the place bits of the beat pipeline), 15,339.3
um2 with scan flops. The synthesis tool mapped 3,400 fewer cells in logic
that the patch does not touch; we did not trace that further. On the locked
core of 189.648 x 303.480 um the patched netlist starts at 65.70%
(``make VARIANT=2l check-outline``), inside 66% +- 0.5% but 0.2 points above
the lower bound.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - change
     - setup SS ps
     - hold FF ps
     - stage spread ps (s07 / s11)
     - own checks failing
   * - a
     - package at 2 lanes, no steering
     - +9.4
     - +5.3
     - 33.8 (89.7 / 123.5)
     - one s07 copy with 29 sinks; six SRAM inputs with two hold cells
   * - b
     - steering patch
     - +15.5
     - +7.1
     - 91.3 (60.8 / 152.1)
     - stage spread; SRAM hold cells
   * - c
     - two skew buffers on the lane groups, five register-tree delays
     - +12.0
     - +9.0
     - 80.6 (59.0 / 139.5)
     - stage spread; SRAM hold cells
   * - d
     - three skew buffers; ECO round takes surplus SRAM hold cells out
     - +10.1
     - +8.5
     - 111.6 (57.4 / 169.0)
     - stage spread; register skew 71.2 ps (limit 60)
   * - e
     - two (and one) skew buffers without the s07 group
     - +8.3 (+10.3)
     - +18.1 (+17.9)
     - 83.5 (56.7 / 140.2), 94.5 (59.1 / 153.6)
     - stage spread
   * - e2
     - one skew buffer, s07 D nets kept out of the global-route stage's hold
       repair only (the pattern given on the command line matched nothing
       in the tree stage)
     - +12.6
     - +7.7
     - 82.8 (68.8 / 151.6)
     - stage spread
   * - f
     - s07 D nets kept out of hold repair at the tree and global route
     - +11.2
     - +9.7
     - 64.3 (94.0 / 139.6)
     - none

Runs b to e show that the lane skew did not reach s07. Its worst path, the
H carry chain from ``h_carry_s06`` to ``h_s07[14]`` of lane 0, ended with
three hold cells (93 ps) on the D net, which the chain shares with the short
path from ``h_high_s06`` through two XOR gates. Each buffer of clock delay at
``h_s07`` raised the hold need of that short path, and the hold repair paid
it on the shared net, so the setup gain went back. Without the delay (run e)
the tree left the capture clock 49 ps ahead of the launch clock, and s07
stayed below 60 ps. In run f the tree and global-route stages keep the D nets
of the s07 registers (``HOLD_KEEP_D_NETS``), so the short paths are padded
ahead of the last gate, and s07 rose to 94.0 ps. The ECO round releases
those nets before its own hold repair, because the low bits of ``h_s07``
(over 400 ps of setup to spare) were left at -4.3 ps of hold otherwise.

The six SRAM address inputs with two hold cells had 82 ps of hold with both
in. The placement repair pads SRAM inputs against ideal clocks, and the SRAM
branch of the tree made the cells needless. A fifth register-tree delay did
not remove them, since nothing removes hold cells, so the ECO round now takes
the surplus out where 20 ps per cell stay above the floor.

The s07 copy with 29 sinks in run a had 9 or fewer in every later run; the
check lists 740 copies, none over 24 sinks.

Final layout (run f)
--------------------

::

  stage           cells  cell area um2  util %  setup WNS ps  setup TNS ps  hold WNS ps  overflow  router viol.
  synthesis       82043        13516.1       -       n/a           n/a          n/a         -             -
  placement       88405        16194.3    67.2           4.7           0.0        -14.6         -             -
  global route    94919        16901.3    68.4         -45.2        -598.9         -6.8         0             -
  detailed route  94919        16901.3    68.4          10.8           0.0         -4.3         -             0
  ECO             95355        16935.5    68.5          10.8       n/a               9.7         -             0

  stage  registers  worst ps
  s05          294     120.8
  s06          114      75.3
  s07          552      94.0
  s08         2224      83.3
  s09          350     124.6
  s10           98     104.3
  s11           91     139.6
  s12           93     107.5
  spread 64.3 ps (limit 80)

  mode   corner clock registers insertion ps  max ps skew ps SRAM ps max slew ps
  func   slow   clk       24132        311.2   354.2    54.1   172.6        35.0
  func   fast   clk       24132        195.0   220.8    33.1   116.1        26.2

Setup at SS is +11.2 ps in ``func`` and +143.4 ps in ``shift``, hold at FF
+9.7 ps in both, SLVT 13.4% of 95,355 cells, utilization 68.1% routed. The
timing-driven placer put lane 0, the OBMC blender and the output buffer in
the east of the band and lane 1 and the alignment stage in its middle; no
region constraint was tried.
