r07: release 1.0
================

The release run took the layout of run r06, commit 60316df, as built by
``make signoff`` from a clean checkout, with ``runs/signoff.csv`` recorded
from it and nothing in ``signoff/pending`` (there is no ``tb/pending``). On
the same build folder we ran ``make run-signoff SIGNOFF_ARGS=--release``
(52 minutes), whose closing lines were::

    PASS  drc          3 of 3 items passed, 2799 s
    PASS  mutants      2 of 2 items passed, 3122 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS bittern_mc: 30 passed; not applicable: frozen, antenna, levels, faults

The hand-off of that build (``build/flow/handoff``) holds the files below.
The manifest names commit 60316df with the work tree flagged dirty: ``make
views`` in the same ``make signoff`` had drawn ``doc/bittern_mc_layout.png``
again, which is the picture committed after it. No other file differed.

::

    commit 60316df62a4d2aba5f0bb183cb05e6919a344e75 (work tree dirty)
    sha256 bytes file
    8a22522f3ac7bd0ef967c5d9f9c9db75853d8a6e34e908256a3e50e6fd30b2c6 170025316 bittern_mc.gds
    d953379cd84b873e5920152ae79f186ab4e725bb625f6007a734d5f40cc29034 122360 bittern_mc.lef
    6e4da6095b52d5d8a36df141d3bbf79fcd69abad0462def1d4c462853e0fcc1e 15327595 bittern_mc.v
    04611b0f7ace5fa47b1e09d509a14dd84c5e430cde06f41ac44d5cd3365ecce0 28542838 bittern_mc_lvs.v
    7937e8123cf1b8c39ff027b8d4a4be8ca19341b2f6b8a1f12bf9c13d52c62672 367531 bittern_mc_func.sdc
    888dfdf3bea65aa5189fc4d4d84cbc745eebfb0d03265786845e0acb3410d337 367565 bittern_mc_shift.sdc
    936da1c0ffb6e644f5e886834a538448009243b42cad5869a47c1df17998bb31 180762111 bittern_mc_ss.spef
    bc8f3423b5277805d661504e70678115505963da259351b6b59329491976451b 180762426 bittern_mc_ff.spef
    247bbac8da9fd5c816ed37279992ce46089979651570ac5a9d7413ae048ec5b1 2118570 bittern_mc_ss.lib
    91f1c6447a7e4928f0754fb327ed67d8351169bf935bbe6c35a06c892daa0b21 2109412 bittern_mc_ff.lib
    dea7dd1f61c825c49591770359a8db46852cffdcd394482431b0c11fbf830b43 1865 stage_report.txt

The stage report of the same build is ``runs/r07_stage_report.txt``.

Figures of the release run (sign-off's own): setup WNS +56.1 ps func SS,
+113.4 ps shift SS, +167.9 ps func FF, +249.7 ps shift FF, TNS 0; hold WNS
+3.9 ps at FF in both modes and +10.4 ps at SS; clock skew 38.9 ps, port skew
13.5 ps, clock-pin slew 26.3 ps; static IR drop 2.38% (16.7 mV); power
176.4 mW, of which 125.4 mW is the SRAMs' (estimates, on the SRAM's
typical-only model and 4 mW per macro).
