BITTERN-MC integration notes
============================

These notes are for the team that places BITTERN-MC in the decode core. The
ports, registers and formats are in the interface note.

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

* Reconstruction takes four 16-bit samples a beat. ``pred_strb`` marks the
  fields that hold samples, and a beat never holds two rows.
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
* After a reset of either domain, commit the configuration again.
* Hold ``rst_n`` low for at least 64 ``clk`` cycles and 7 ``pclk`` cycles, and
  ``presetn`` for at least 4 ``pclk`` cycles and 64 ``clk`` cycles. Both clocks
  must run during a reset.

Clocks, test and power
----------------------

* ``clk`` is 1.35 GHz and ``pclk`` 100 MHz, asynchronous to each other. In scan
  shift both run at 10 ns from the same ports.
* ``scan_en`` and ``test_mode`` are held low in functional operation. The 17
  scan chains run from ``scan_in[i]`` to ``scan_out[i]``, chain 16 on ``pclk``.
* The block takes VDD and VSS on M9 straps from the parent's grid; M8 and M9
  carry power only, and signals stay on M1 to M7. The IR-drop limit of 3%
  per rail counts the block's own drop, so the parent's grid drop has to be
  budgeted on top of it. The analysis adds 4 mW for each SRAM macro, since
  the SRAM model has no power data.
