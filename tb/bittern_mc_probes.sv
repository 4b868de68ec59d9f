`timescale 1ns/1ps

module bittern_mc_probes;

  // COUNTS
  int unsigned live_peak;                              // footprints allocated and not released
  int unsigned live_peak_cycles;                       // cycles spent at the peak
  int unsigned hold_cycles;
  int unsigned fill_wait_peak;
  int unsigned sram_run[4][4];                         // consecutive cycles with a read on each SRAM
  int unsigned sram_run_peak;
  int unsigned bank_run[4];                            // and on each row bank
  int unsigned bank_run_peak;
  int unsigned misses;

  function automatic void clear_counts();
    live_peak = 0;
    live_peak_cycles = 0;
    hold_cycles = 0;
    fill_wait_peak = 0;
    for (int r = 0; r < 4; r++) begin
      bank_run[r] = 0;
      for (int c = 0; c < 4; c++) begin
        sram_run[r][c] = 0;
      end
    end
    sram_run_peak = 0;
    bank_run_peak = 0;
  endfunction

  initial begin
    clear_counts();
    misses = 0;
  end

  // SAMPLING
  always @(bittern_mc_tb.clk_sample) begin
    if (bittern_mc_tb.rst_n === 1'b1 && bittern_mc_tb.core_released) begin
      if (int'(bittern_mc_tb.dut.u_footprint.release_count) > live_peak) begin
        live_peak = int'(bittern_mc_tb.dut.u_footprint.release_count);
        live_peak_cycles = 0;
      end
      if (int'(bittern_mc_tb.dut.u_footprint.release_count) == live_peak) begin
        live_peak_cycles = live_peak_cycles + 1;
      end
      if (bittern_mc_tb.dut.rd_hold === 1'b1) begin
        hold_cycles = hold_cycles + 1;
      end
      for (int r = 0; r < 4; r++) begin
        if (bittern_mc_tb.dut.u_tile_buf.pend_valid[r] === 1'b1
            && int'(bittern_mc_tb.dut.u_tile_buf.pend_wait[r]) + 1 > fill_wait_peak) begin
          fill_wait_peak = int'(bittern_mc_tb.dut.u_tile_buf.pend_wait[r]) + 1;
        end
        if (bittern_mc_tb.dut.rd_req === 1'b1 && int'(bittern_mc_tb.dut.rd_row_bank) == r) begin
          bank_run[r] = bank_run[r] + 1;
          bank_run_peak = bank_run[r] > bank_run_peak ? bank_run[r] : bank_run_peak;
        end else begin
          bank_run[r] = 0;
        end
        for (int c = 0; c < 4; c++) begin
          if (bittern_mc_tb.dut.rd_req === 1'b1 && int'(bittern_mc_tb.dut.rd_row_bank) == r
              && bittern_mc_tb.dut.rd_cb_en[c] === 1'b1) begin
            sram_run[r][c] = sram_run[r][c] + 1;
            sram_run_peak = sram_run[r][c] > sram_run_peak ? sram_run[r][c] : sram_run_peak;
          end else begin
            sram_run[r][c] = 0;
          end
        end
      end
    end
  end

  // TARGETS OF THE COVER OP
  // Each case is judged when the bench moves on to the next one, and the last
  // after the bench's own verdict, where a miss is printed as a BENCH FAIL
  // line of its own, which fails the run wherever it appears.
  function automatic void report();
    $display("probes: live footprints peak %0d for %0d cycles, rd_hold %0d cycles, longest fill wait %0d, longest read run on one SRAM %0d, on one row bank %0d",
             live_peak, live_peak_cycles, hold_cycles, fill_wait_peak, sram_run_peak, bank_run_peak);
    if (live_peak < bittern_mc_tb.live_target) begin
      misses = misses + 1;
      $display("BENCH FAIL at cycle %0d: live footprints peaked at %0d, the case needs %0d",
               bittern_mc_tb.cycle, live_peak, bittern_mc_tb.live_target);
    end
    if (hold_cycles < bittern_mc_tb.hold_target) begin
      misses = misses + 1;
      $display("BENCH FAIL at cycle %0d: rd_hold was high in %0d cycles, the case needs %0d",
               bittern_mc_tb.cycle, hold_cycles, bittern_mc_tb.hold_target);
    end
  endfunction

  always @(bittern_mc_tb.case_change) begin
    report();
    clear_counts();
  end

  final begin
    report();
    if (misses != 0) begin
      $error("coverage targets missed: %0d", misses);
    end
  end

endmodule

bind bittern_mc_tb bittern_mc_probes probes();
