// Tile buffer of sixteen SRAM banks with the read and fill arbiter.
module bmc_tile_buf (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  // READ PORT
  input  logic             rd_req,
  input  logic [1:0]       rd_row_bank,
  input  logic [3:0]       rd_cb_en,
  input  logic [3:0][7:0]  rd_cb_slot,
  output logic             rd_hold,
  output logic [3:0][127:0] rd_data_s02,

  // FILL PORT
  input  logic             wr_valid,
  output logic             wr_ready,
  input  logic [1:0]       wr_row_bank,
  input  logic [3:0]       wr_bank_en,      // one or two adjacent column banks
  input  logic [7:0]       wr_slot,
  input  logic [119:0]     wr_even,         // word for column bank 0 or 2
  input  logic [119:0]     wr_odd,          // word for column bank 1 or 3
  input  logic             wr_row_end,      // last write of a tile row in this row bank
  output logic [3:0]       wr_done,         // a write with wr_row_end reached its SRAMs

  output logic             idle
);

  localparam int HOLD_WAIT = 8;             // refused cycles before a fill takes the banks
  localparam int GROUPS = 5;                // read select copies per column bank
  localparam int GROUP_BITS = 24;

  // PENDING FILLS, ONE PER ROW BANK
  logic [3:0]      pend_valid;
  logic [3:0][3:0] pend_bank_en;
  logic [3:0][7:0] pend_slot;
  logic [3:0]      pend_row_end;
  logic [3:0][3:0] pend_wait;
  logic            hold_q;

  logic            wr_take;
  logic [3:0]      grant;
  logic [3:0]      hold_next;

  assign wr_ready = !pend_valid[wr_row_bank];
  assign wr_take = wr_valid && wr_ready;

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      logic conflict;
      conflict = rd_req && (rd_row_bank == 2'(r)) && ((rd_cb_en & pend_bank_en[r]) != 4'd0);
      grant[r] = pend_valid[r] && (hold_q || !conflict);
      hold_next[r] = pend_valid[r] && !grant[r] && (pend_wait[r] == 4'(HOLD_WAIT - 1));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pend_valid <= 4'd0;
      pend_wait <= '0;
      hold_q <= 1'b0;
      wr_done <= 4'd0;
    end else begin
      hold_q <= |hold_next;
      for (int r = 0; r < 4; r++) begin
        wr_done[r] <= grant[r] && pend_row_end[r];
        if (grant[r]) begin
          pend_valid[r] <= 1'b0;
          pend_wait[r] <= 4'd0;
        end else if (pend_valid[r]) begin
          pend_wait[r] <= pend_wait[r] + 4'd1;
        end else if (wr_take && (wr_row_bank == 2'(r))) begin
          pend_valid[r] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < 4; r++) begin
      if (wr_take && (wr_row_bank == 2'(r))) begin
        pend_bank_en[r] <= wr_bank_en;
        pend_slot[r] <= wr_slot;
        pend_row_end[r] <= wr_row_end;
      end
    end
  end

  assign rd_hold = hold_q;

  // READ ROW BANK, EDGES 0 AND 1
  logic [1:0] row_bank_s00;
  logic [3:0][GROUPS-1:0][3:0] row_sel_s01_dup;

  always_ff @(posedge clk) begin
    if (rd_req) begin
      row_bank_s00 <= rd_row_bank;
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      for (int g = 0; g < GROUPS; g++) begin
        row_sel_s01_dup[c][g] <= 4'd1 << row_bank_s00;
      end
    end
  end

  // SRAM PIN REGISTERS, EDGE 0
  logic [3:0][3:0]        ce_s00;
  logic [3:0][3:0]        we_s00;
  logic [3:0][3:0][7:0]   addr_s00;
  logic [3:0][3:0][119:0] wdata_s00;
  logic [3:0][3:0][127:0] read_data;

  for (genvar r = 0; r < 4; r++) begin : g_row
    for (genvar c = 0; c < 4; c++) begin : g_col
      logic read_sel;
      logic write_sel;
      logic wdata_clk;

      assign read_sel = rd_req && (rd_row_bank == 2'(r)) && rd_cb_en[c];
      assign write_sel = grant[r] && pend_bank_en[r][c];

      always_ff @(posedge clk) begin
        if (rst) begin
          ce_s00[r][c] <= 1'b0;
          we_s00[r][c] <= 1'b0;
        end else begin
          ce_s00[r][c] <= read_sel || write_sel;
          we_s00[r][c] <= write_sel;
        end
      end

      always_ff @(posedge clk) begin
        if (write_sel) begin
          addr_s00[r][c] <= pend_slot[r];
        end else if (read_sel) begin
          addr_s00[r][c] <= rd_cb_slot[c];
        end
      end

      // Fill data waits in the pin register from acceptance to grant.
      bmc_clock_gate u_wdata_gate (
        .clk       (clk),
        .enable    (wr_take && (wr_row_bank == 2'(r)) && wr_bank_en[c]),
        .reset     (rst),
        .scan_en   (scan_en),
        .gated_clk (wdata_clk)
      );

      always_ff @(posedge wdata_clk) begin
        wdata_s00[r][c] <= (c % 2 == 0) ? wr_even : wr_odd;
      end
    end
  end

  // SRAM BANKS
  bmc_sram u_sram_r0_c0 (
    .clk          (clk),
    .chip_enable  (ce_s00[0][0]),
    .write_enable (we_s00[0][0]),
    .address      (addr_s00[0][0]),
    .write_data   ({8'd0, wdata_s00[0][0]}),
    .read_data    (read_data[0][0])
  );

  bmc_sram u_sram_r0_c1 (
    .clk          (clk),
    .chip_enable  (ce_s00[0][1]),
    .write_enable (we_s00[0][1]),
    .address      (addr_s00[0][1]),
    .write_data   ({8'd0, wdata_s00[0][1]}),
    .read_data    (read_data[0][1])
  );

  bmc_sram u_sram_r0_c2 (
    .clk          (clk),
    .chip_enable  (ce_s00[0][2]),
    .write_enable (we_s00[0][2]),
    .address      (addr_s00[0][2]),
    .write_data   ({8'd0, wdata_s00[0][2]}),
    .read_data    (read_data[0][2])
  );

  bmc_sram u_sram_r0_c3 (
    .clk          (clk),
    .chip_enable  (ce_s00[0][3]),
    .write_enable (we_s00[0][3]),
    .address      (addr_s00[0][3]),
    .write_data   ({8'd0, wdata_s00[0][3]}),
    .read_data    (read_data[0][3])
  );

  bmc_sram u_sram_r1_c0 (
    .clk          (clk),
    .chip_enable  (ce_s00[1][0]),
    .write_enable (we_s00[1][0]),
    .address      (addr_s00[1][0]),
    .write_data   ({8'd0, wdata_s00[1][0]}),
    .read_data    (read_data[1][0])
  );

  bmc_sram u_sram_r1_c1 (
    .clk          (clk),
    .chip_enable  (ce_s00[1][1]),
    .write_enable (we_s00[1][1]),
    .address      (addr_s00[1][1]),
    .write_data   ({8'd0, wdata_s00[1][1]}),
    .read_data    (read_data[1][1])
  );

  bmc_sram u_sram_r1_c2 (
    .clk          (clk),
    .chip_enable  (ce_s00[1][2]),
    .write_enable (we_s00[1][2]),
    .address      (addr_s00[1][2]),
    .write_data   ({8'd0, wdata_s00[1][2]}),
    .read_data    (read_data[1][2])
  );

  bmc_sram u_sram_r1_c3 (
    .clk          (clk),
    .chip_enable  (ce_s00[1][3]),
    .write_enable (we_s00[1][3]),
    .address      (addr_s00[1][3]),
    .write_data   ({8'd0, wdata_s00[1][3]}),
    .read_data    (read_data[1][3])
  );

  bmc_sram u_sram_r2_c0 (
    .clk          (clk),
    .chip_enable  (ce_s00[2][0]),
    .write_enable (we_s00[2][0]),
    .address      (addr_s00[2][0]),
    .write_data   ({8'd0, wdata_s00[2][0]}),
    .read_data    (read_data[2][0])
  );

  bmc_sram u_sram_r2_c1 (
    .clk          (clk),
    .chip_enable  (ce_s00[2][1]),
    .write_enable (we_s00[2][1]),
    .address      (addr_s00[2][1]),
    .write_data   ({8'd0, wdata_s00[2][1]}),
    .read_data    (read_data[2][1])
  );

  bmc_sram u_sram_r2_c2 (
    .clk          (clk),
    .chip_enable  (ce_s00[2][2]),
    .write_enable (we_s00[2][2]),
    .address      (addr_s00[2][2]),
    .write_data   ({8'd0, wdata_s00[2][2]}),
    .read_data    (read_data[2][2])
  );

  bmc_sram u_sram_r2_c3 (
    .clk          (clk),
    .chip_enable  (ce_s00[2][3]),
    .write_enable (we_s00[2][3]),
    .address      (addr_s00[2][3]),
    .write_data   ({8'd0, wdata_s00[2][3]}),
    .read_data    (read_data[2][3])
  );

  bmc_sram u_sram_r3_c0 (
    .clk          (clk),
    .chip_enable  (ce_s00[3][0]),
    .write_enable (we_s00[3][0]),
    .address      (addr_s00[3][0]),
    .write_data   ({8'd0, wdata_s00[3][0]}),
    .read_data    (read_data[3][0])
  );

  bmc_sram u_sram_r3_c1 (
    .clk          (clk),
    .chip_enable  (ce_s00[3][1]),
    .write_enable (we_s00[3][1]),
    .address      (addr_s00[3][1]),
    .write_data   ({8'd0, wdata_s00[3][1]}),
    .read_data    (read_data[3][1])
  );

  bmc_sram u_sram_r3_c2 (
    .clk          (clk),
    .chip_enable  (ce_s00[3][2]),
    .write_enable (we_s00[3][2]),
    .address      (addr_s00[3][2]),
    .write_data   ({8'd0, wdata_s00[3][2]}),
    .read_data    (read_data[3][2])
  );

  bmc_sram u_sram_r3_c3 (
    .clk          (clk),
    .chip_enable  (ce_s00[3][3]),
    .write_enable (we_s00[3][3]),
    .address      (addr_s00[3][3]),
    .write_data   ({8'd0, wdata_s00[3][3]}),
    .read_data    (read_data[3][3])
  );

  // ROW-BANK SELECT, EDGE 2
  logic [3:0][119:0] rd_word_s02;

  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      for (int b = 0; b < 120; b++) begin
        logic [3:0] sel;
        sel = row_sel_s01_dup[c][b / GROUP_BITS];
        rd_word_s02[c][b] <= (sel[0] && read_data[0][c][b])
                          || (sel[1] && read_data[1][c][b])
                          || (sel[2] && read_data[2][c][b])
                          || (sel[3] && read_data[3][c][b]);
      end
    end
  end

  for (genvar c = 0; c < 4; c++) begin : g_out
    assign rd_data_s02[c] = {8'd0, rd_word_s02[c]};
  end

  assign idle = (pend_valid == 4'd0);

endmodule
