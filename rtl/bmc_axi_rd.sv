// AXI4 read master that fetches tile rows in bursts of whole tile slots.
module bmc_axi_rd #(
  parameter int TILE_DEPTH = 5              // tiles held by the decompressor's beat buffer
) (
  input  logic         clk,
  input  logic         rst,

  // TILE-ROW FETCHES
  input  logic         fetch_valid,
  output logic         fetch_ready,
  input  logic [34:0]  fetch_addr,          // byte address bits 39:5 of the first tile
  input  logic [3:0]   fetch_count,         // tiles, 1 to 12
  input  logic [7:0]   fetch_slot,
  input  logic [1:0]   fetch_tile,
  input  logic         fetch_fp_last,

  // AXI READ
  output logic [39:0]  axi_araddr,
  output logic [7:0]   axi_arlen,
  output logic         axi_arvalid,
  input  logic         axi_arready,
  input  logic [255:0] axi_rdata,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,
  input  logic         axi_rvalid,
  output logic         axi_rready,

  // DECOMPRESSOR
  output logic         beat_valid,
  output logic [255:0] beat_data,
  output logic         beat_error,
  input  logic         tile_free,
  output logic         row_valid,
  input  logic         row_ready,
  output logic [7:0]   row_slot,
  output logic [1:0]   row_tile,
  output logic [3:0]   row_count,
  output logic         row_fp_last,

  output logic         err_axi,
  output logic         idle
);

  localparam int BURST_TILES = 1;           // longest burst, in tiles
  localparam int ROOM = 3 * TILE_DEPTH;     // beats
  localparam int DESC_DEPTH = 8;

  // CURRENT RUN
  logic        run_valid;
  logic [34:0] run_addr;                    // next beat, in 32-byte units
  logic [5:0]  run_left;                    // beats still to request
  logic [1:0]  run_phase;                   // beats of the current tile already requested
  logic [4:0]  room;                        // free beats in the buffer, after issued bursts
  logic        desc_full;

  assign fetch_ready = !run_valid && !desc_full;

  // BURST LENGTH
  // A burst ends on a tile boundary unless a 4 KB boundary comes first.
  logic [7:0] page_left;
  logic [5:0] tile_cap;
  logic [5:0] burst_beats;
  logic       can_issue;
  logic       issue;
  logic [4:0] room_kept;
  logic [4:0] room_taken;

  assign page_left = 8'd128 - {1'b0, run_addr[6:0]};
  assign tile_cap = 6'(3 * BURST_TILES) - 6'(run_phase);

  always_comb begin
    burst_beats = (run_left < tile_cap) ? run_left : tile_cap;
    if ({2'd0, burst_beats} > page_left) begin
      burst_beats = page_left[5:0];
    end
  end

  assign can_issue = run_valid && (burst_beats <= {1'b0, room});
  assign issue = can_issue && (!axi_arvalid || axi_arready);

  always_ff @(posedge clk) begin
    if (rst) begin
      run_valid <= 1'b0;
    end else if (fetch_valid && fetch_ready) begin
      run_valid <= 1'b1;
    end else if (issue && (run_left == burst_beats)) begin
      run_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_valid && fetch_ready) begin
      run_addr <= fetch_addr;
      run_left <= {fetch_count, 1'b0} + {2'd0, fetch_count};
      run_phase <= 2'd0;
    end else if (issue) begin
      run_addr <= run_addr + 35'(burst_beats);
      run_left <= run_left - burst_beats;
      run_phase <= 2'((6'(run_phase) + burst_beats) % 6'd3);
    end
  end

  // Both outcomes of the handshake are summed ahead of it, so that
  // axi_arready, which arrives 370 ps into the cycle, only selects one.
  assign room_kept = room + (tile_free ? 5'd3 : 5'd0);
  assign room_taken = room_kept - burst_beats[4:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      room <= 5'(ROOM);
    end else begin
      room <= issue ? room_taken : room_kept;
    end
  end

  // ADDRESS CHANNEL
  logic [34:0] ar_addr;

  always_ff @(posedge clk) begin
    if (rst) begin
      axi_arvalid <= 1'b0;
    end else if (issue) begin
      axi_arvalid <= 1'b1;
    end else if (axi_arready) begin
      axi_arvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      ar_addr <= run_addr;
    end
  end

  // The burst length is a control output, so it is known from reset on.
  always_ff @(posedge clk) begin
    if (rst) begin
      axi_arlen <= 8'd0;
    end else if (issue) begin
      axi_arlen <= 8'(burst_beats - 6'd1);
    end
  end

  assign axi_araddr = {ar_addr, 5'd0};

  // DATA CHANNEL
  // Every issued burst has room reserved, so read data is never refused.
  logic unused_rlast;

  always_ff @(posedge clk) begin
    if (rst) begin
      axi_rready <= 1'b0;
      err_axi <= 1'b0;
    end else begin
      axi_rready <= 1'b1;
      err_axi <= beat_valid && beat_error;
    end
  end

  assign beat_valid = axi_rvalid && axi_rready;
  assign beat_data = axi_rdata;
  assign beat_error = (axi_rresp != 2'b00);
  assign unused_rlast = axi_rlast;

  // ROW DESCRIPTORS FOR THE DECOMPRESSOR
  typedef struct packed {
    logic [7:0] slot;
    logic [1:0] tile;
    logic [3:0] count;
    logic       fp_last;
  } desc_t;

  desc_t desc_mem [DESC_DEPTH];
  logic [3:0] desc_write_ptr;
  logic [3:0] desc_read_ptr;

  always_ff @(posedge clk) begin
    if (rst) begin
      desc_write_ptr <= 4'd0;
      desc_read_ptr <= 4'd0;
    end else begin
      if (fetch_valid && fetch_ready) begin
        desc_write_ptr <= desc_write_ptr + 4'd1;
      end
      if (row_valid && row_ready) begin
        desc_read_ptr <= desc_read_ptr + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_valid && fetch_ready) begin
      desc_mem[desc_write_ptr[2:0]] <= '{slot: fetch_slot, tile: fetch_tile, count: fetch_count,
                                         fp_last: fetch_fp_last};
    end
  end

  assign desc_full = (desc_write_ptr[3] != desc_read_ptr[3]) && (desc_write_ptr[2:0] == desc_read_ptr[2:0]);
  assign row_valid = (desc_write_ptr != desc_read_ptr);
  assign row_slot = desc_mem[desc_read_ptr[2:0]].slot;
  assign row_tile = desc_mem[desc_read_ptr[2:0]].tile;
  assign row_count = desc_mem[desc_read_ptr[2:0]].count;
  assign row_fp_last = desc_mem[desc_read_ptr[2:0]].fp_last;

  assign idle = !run_valid && !axi_arvalid && !row_valid && (room == 5'(ROOM));

endmodule
