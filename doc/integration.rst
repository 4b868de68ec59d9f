BITTERN-MC integration notes
============================

These notes are for the team that places BITTERN-MC in the decode core. The
block is one flat ASAP7 macro, ``bittern_mc``, 201.312 by 319.680 um with 16
``fakeram_256x128`` SRAMs inside. The ports, registers and formats are in the
interface note.

The 8K30 SoC takes the two-lane derivative, BITTERN-MC-2L, a macro of
193.968 by 307.800 um with the same ports, pins, registers, clocks and
budgets. Its views are named ``bittern_mc_2l.*`` and are built by
``make VARIANT=2l handoff`` into ``build/flow_2l/handoff``, but the cell
inside keeps the name ``bittern_mc``. An SoC library therefore holds one of
the two products, never both.

Release 1.2 of the 4-lane block takes release 1.1's place unchanged at its
edges: the same size, pins, pin order, function, clocks and budgets, with
less power. Its views are named ``bittern_mc_power.*`` and are built by
``make VARIANT=power handoff`` into ``build/flow_power/handoff``, again with
the cell named ``bittern_mc``. Its abstract repeats release 1.1's size and
every signal pin's layer and rectangle, which the hand-off check compares.
Its timing models differ from release 1.1's, because the layout is new.

Hand-off views
--------------

``make handoff`` writes the views of the final layout, after the ECO stage,
to ``build/flow/handoff``. Each group of views is written in a layout session
of its own on the final database.

.. list-table::
   :header-rows: 1

   * - file
     - content
     - made by
   * - ``bittern_mc.gds``
     - merged GDS of the final layout
     - a copy of the ECO stage's GDS
   * - ``bittern_mc.lef``
     - abstract with the signal pins on their edges, obstructions, and VDD
       and VSS as pins on their M9 straps
     - ``write_abstract_lef``, after obstructions over the whole die on M1 to
       M7 and the implant layers are added in the session (they are never
       saved to the layout)
   * - ``bittern_mc.v``
     - netlist without taps, fill and decaps (tie cells stay)
     - ``write_verilog -remove_cells`` with every spacer and well-tap master
   * - ``bittern_mc_lvs.v``
     - netlist of every cell, with VDD and VSS as top-level ports
     - ``write_verilog -include_pwr_gnd``
   * - ``bittern_mc_func.sdc``, ``bittern_mc_shift.sdc``
     - the constraints of each mode
     - ``write_sdc`` in a session with the mode applied, on the extracted
       layout with both corners loaded
   * - ``bittern_mc_ss.spef``, ``bittern_mc_ff.spef``
     - parasitics
     - ``extract_parasitics`` with the platform's rules, in the session of
       that corner's timing model
   * - ``bittern_mc_ss.lib``, ``bittern_mc_ff.lib``
     - timing models of the func mode
     - ``write_timing_model`` in a session with that corner alone, from the
       SDC without its ``set_driving_cell`` lines
   * - ``stage_report.txt``
     - cells, area, utilization, slack, routing and run time of each stage
     - ``make stage-report``, from the build's own reports
   * - ``MANIFEST.txt``
     - SHA-256, size and name of each file above, and the commit it was built
       from, flagged when the work tree was dirty
     - ``make handoff``

The abstract has the west and east pins on M4 and the north and south pins
on M5. VDD and VSS are pins on the eight M9 straps of each net, where the
parent's grid meets them. ``write_abstract_lef`` gives these pins from the
layout as they are, so nothing is added to them. M8 and M9 are obstructed
only where the block's own grid lies.

The SDCs count the port budgets from the clock pin of one register of the
layout (see below), so they serve the flat netlist with its SPEF, not the
timing models.

``make handoff-check`` checks the abstract and both models against the
netlist. The abstract must have the netlist's ports in name, direction and
width, each signal pin on its edge and no higher than M7, VDD and VSS on the
layout's top straps, the die as its size and M1 to M7 closed. The models must
have the same pins, ``clk`` and ``pclk`` as clock pins, setup and hold arcs
from every clocked input to its clock, and a clock-to-output arc to every
clocked output. At SS the setup of ``cmd_valid``, ``axi_rvalid`` and
``pred_ready`` and the clock-to-output of ``pred_valid`` and ``axi_arvalid``
must agree with the block's own timing of the same paths within 5 ps, at
20 ps slews and a 2 fF load, and they did on the layouts of releases 1.0
and 1.1. ``make handoff-test`` damages copies of the abstract and the SS
model in eight ways, and each copy must fail a check.

``make views-commit`` copies the abstract and both models to ``views/``
once the checks pass. Each of these files begins with a comment that names
the make target that built it, and sign-off compares the committed copies
with the built ones.

Corners
~~~~~~~

.. list-table::
   :header-rows: 1

   * - view
     - SS
     - FF
   * - cell libraries
     - ASAP7 SS, NLDM, LVT and SLVT
     - ASAP7 FF, NLDM, LVT and SLVT
   * - SRAM
     - typical model, delays derated by 10% each way
     - the same
   * - parasitics
     - the platform's one set of extraction rules
     - the same

ASAP7 has one set of extraction rules, so sign-off's maximum RC at SS and
minimum RC at FF are the same RC here, and both SPEF files come from those
rules. They are extracted in separate sessions and differ only in how one
scan-enable net is cut into nodes, with the same total capacitance.

The timing models leave out the following.

* The clock uncertainty of the SDC (22 ps for setup, 8 ps for hold). The
  parent adds its own.
* The OCV derate on delay arcs. Setup and hold constraints include the
  block's 5% derates, but clock-to-output arcs carry none, so the parent's
  own derate applies to them as to any cell. The clock-to-output comparison
  above is made without derate for that reason.
* Exceptions given with ``-to``. The models time ``presetn`` to
  ``apb_pready``, which the SDC takes out of setup, so they are tight there
  and never optimistic.
* The shift mode. The models are of func, where ``scan_en`` and ``test_mode``
  are held low and have no arcs. Shift is timed on the flat netlist with the
  shift SDC.
* Arcs of ``axi_araddr[4:0]``, which are tied low. ``rst_n`` and
  ``presetn`` have setup arcs from their delay bound and no hold arcs. In
  release 1.0 ``axi_rlast`` had no arcs either, since nothing read it; from
  release 1.1 it has setup and hold arcs.
* Power, which the models do not carry.

Clocks and port budgets
-----------------------

.. list-table::
   :header-rows: 1

   * - clock
     - func
     - shift
     - domain
   * - ``clk``
     - 740.7 ps (1.35 GHz)
     - 10 ns
     - everything except the register file
   * - ``pclk``
     - 10 ns (100 MHz)
     - 10 ns
     - register file, asynchronous to ``clk``

A budget is the time that the parent may take outside the block, counted
from the mean clock arrival at the block's registers. Every minimum is 0.

.. list-table::
   :header-rows: 1

   * - interface
     - inputs
     - outputs
     - clock
     - budget, ps
   * - command
     - ``cmd_valid``, ``cmd_last``, ``cmd_data``
     - ``cmd_ready``
     - ``clk``
     - 300
   * - AXI
     - ``axi_arready``, ``axi_rvalid``, ``axi_rlast``, ``axi_rdata``,
       ``axi_rresp``
     - ``axi_araddr``, ``axi_arlen``, ``axi_arvalid``, ``axi_rready``
     - ``clk``
     - 370
   * - prediction
     - ``pred_ready``
     - ``pred_valid``, ``pred_last``, ``pred_strb``, ``pred_data``
     - ``clk``
     - 300
   * - APB
     - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``,
       ``apb_pwdata``
     - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - ``pclk``
     - 5000
   * - scan chains 0 to 15
     - ``scan_in[15:0]``
     - ``scan_out[15:0]``
     - ``clk``
     - 300, in shift 3000
   * - scan chain 16
     - ``scan_in[16]``
     - ``scan_out[16]``
     - ``pclk``
     - 5000, in shift 3000

Inputs are driven by ``BUFx2_ASAP7_75t_L`` and outputs see 2 fF. In shift the
other ports keep their budgets. ``rst_n`` and ``presetn`` are asynchronous.
Their paths are bounded to 740.7 ps with no hold check, and ``presetn`` to
``apb_pready`` is not timed, because the requester is reset by the same pin.
``scan_en`` and ``test_mode`` are static in each mode. The crossings between
``clk`` and ``pclk`` are bounded to 740.7 ps inside the block.

Resets
------

* Hold ``rst_n`` low for at least 64 ``clk`` cycles and 7 ``pclk`` cycles, and
  ``presetn`` for at least 4 ``pclk`` cycles and 64 ``clk`` cycles. Both clocks
  must run during a reset.
* When both resets are asserted together, as at power-up, the 7 ``pclk``
  cycles of ``rst_n`` count from the fall of ``presetn``.
* After a reset of either domain, commit the configuration again.

AXI
---

* The block has one read master and no write channel. Integration ties the
  fields that are not ports: ARID and the expected RID to one value, ARSIZE
  to 32 bytes (3'b101), ARBURST to INCR, ARCACHE, ARPROT, ARLOCK and ARQOS to
  the SoC's values for decoder reference reads.
* AXI has one ARESETn for both ends of an interface. Drive the slave side of
  this interface (interconnect port) from the same ``rst_n`` as the block, so
  that no read data from before a core reset arrives after it. The block
  drops its outstanding bursts on reset and does not drain them.
* The block never refuses read data of a burst that it has issued
  (``axi_rready`` stays high), so the interconnect needs no read-data
  buffering for it.

Prediction and compound
-----------------------

* Reconstruction takes up to four 16-bit samples a beat. ``pred_strb``
  marks the fields that hold samples, and a beat never holds two rows.
  Reconstruction must place each sample by its field and strobe and count
  samples, not beats, since even the 4-lane block sends partial beats for
  narrow blocks and OBMC groups.
* BITTERN-MC-2L sends at most two samples a beat, in fields 0 and 1 or in
  fields 2 and 3, with the field rule of the 4-lane block. A row of 16
  samples takes 8 beats, ``pred_last`` and the OBMC group order follow the
  same rules, and the latency is the same 17 cycles. A reconstruction that
  places samples by field and strobe takes these beats unchanged, at half
  the rate.
* For a compound block, the samples of reference 0 and reference 1 of each
  strip arrive one after the other, strip by strip. Reconstruction combines
  them, after taking off the offset of ``3 << (BitDepth + 3)`` that each
  compound sample carries, (average, distance weights or masks) as AV1's
  compound process does,
  and needs a store of one strip (16 x 64 samples at most) for it.
* The latency from a sample's last tile-buffer read to ``pred_data`` is 17
  cycles with ``pred_ready`` high, in every mode. Each stall cycle delays the
  later samples by one.

Configuration
-------------

* Write the next configuration, write ``CTRL.COMMIT``, and wait for
  ``STATUS.COMMIT_BUSY`` low before the first command of the frame that
  needs it. That command carries the frame-start flag.

Test
----

* ``scan_en`` and ``test_mode`` are held low in functional operation. The 17
  scan chains run from ``scan_in[i]`` to ``scan_out[i]``, chain 16 on ``pclk``.

Power
-----

* The block takes VDD and VSS from the parent's grid on M9. Each net has
  eight straps, 1.6 um wide at a 27 um pitch over the core's height, with
  each VSS strap 2.6 um left of a VDD strap. M8 and M9 carry power only, and
  signals stay on M1 to M7.
* Sign-off's static IR analysis feeds each net as an ideal supply over all
  eight of its M9 straps, at the typical corner (0.7 V) and the workload's
  power. Its figures hold only where the parent's grid meets every strap.
  The limit of 3% per rail counts the block's own drop, so the parent's grid
  drop has to be budgeted on top of it.
* The analysis adds 4 mW for each SRAM, on top of what the SRAM's model gives.

The SRAM has a typical model only. These figures rest on it and are
estimates:

* the timing of paths to and from the SRAMs at SS and FF, where the model's
  delays are derated by 10%;
* the power, 176.6 mW at the workload's activity in the sign-off of the
  release 1.1 layout (run r08), of which 125.4 mW is the SRAMs';
* the static drop, 2.39% (16.7 mV) in the same run.
