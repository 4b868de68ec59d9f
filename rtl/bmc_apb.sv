// APB3 register file with the configuration crossing into the core clock and the status crossing back.
module bmc_apb
  import bmc_pkg::*;
(
  // APB SIDE
  input  logic        pclk,
  input  logic        apb_rst,              // synchronized pclk-domain reset
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pslverr,

  // CORE SIDE
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        cfg_activate,
  input  logic        err_cmd,
  input  logic        err_axi,
  input  logic        err_tile,
  output bmc_cfg_t    cfg
);

  // Register fields without their constant-zero low bits.
  typedef struct packed {
    logic [7:0][34:0] ref_base;             // address bits 39:5
    logic [18:0] luma_pitch;                // bits 23:5
    logic [18:0] chroma_pitch;
    logic [26:0] cb_offset;                 // bits 31:5
    logic [26:0] cr_offset;
    logic [12:0] width_m1;
    logic [12:0] height_m1;
    logic        bit_depth_10;
  } cfg_fields_t;

  typedef struct packed {
    logic [2:0]  errors;                    // indexed by ERR_*, as in STATUS bits 6:4
    logic        pending;
    logic        active;
    logic [7:0]  active_gen;
  } status_t;

  localparam logic [11:0] ADDR_CTRL = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_BASE_FIRST = 12'h010;
  localparam logic [11:0] ADDR_LUMA_PITCH = 12'h050;
  localparam logic [11:0] ADDR_CHROMA_PITCH = 12'h054;
  localparam logic [11:0] ADDR_CB_OFFSET = 12'h058;
  localparam logic [11:0] ADDR_CR_OFFSET = 12'h05C;
  localparam logic [11:0] ADDR_FRAME_SIZE = 12'h060;
  localparam logic [11:0] ADDR_FORMAT = 12'h064;

  logic        setup_phase;
  logic        access_phase;
  logic        write;

  logic        sel_ctrl;
  logic        sel_status;
  logic        sel_base;
  logic        sel_luma_pitch;
  logic        sel_chroma_pitch;
  logic        sel_cb_offset;
  logic        sel_cr_offset;
  logic        sel_frame_size;
  logic        sel_format;
  logic        sel_any;
  logic [2:0]  base_slot;
  logic        base_high;

  cfg_fields_t next_set;
  logic [7:0]  next_gen;
  logic [7:0]  next_gen_new;
  logic [31:0] read_data;
  logic        access_error;

  logic        write_commit;
  logic        write_clear;
  logic        commit_waiting;
  logic        clear_waiting;
  logic        want_commit;
  logic        want_clear;
  logic        send_idle;
  logic        send_start;
  logic        send_loaded;
  logic        send_req;
  logic        send_ack_sync;
  logic        commit_busy;

  cfg_fields_t held_set;
  logic [7:0]  held_gen;
  logic        held_commit;
  logic        held_clear;

  logic        status_req_sync;
  logic        status_ack;
  status_t     status_snapshot;
  status_t     status_seen;

  logic        cfg_active;
  logic        commit_req_sync;
  logic        commit_ack;
  logic        commit_capture;
  logic        pending_load;
  logic        pending_clk;
  cfg_fields_t pending_set;
  logic [7:0]  pending_gen;
  logic        pending_valid;
  logic        activate;
  logic        active_clk;
  cfg_fields_t active_set;
  logic [7:0]  active_gen;
  logic [2:0]  error_flags;
  logic [2:0]  error_events;
  logic        error_clear;

  logic        status_ack_sync;
  logic        status_idle;
  logic        status_req;

  // PCLK DOMAIN

  // ADDRESS DECODE
  assign setup_phase = apb_psel & ~apb_penable;
  assign access_phase = apb_psel & apb_penable & ~apb_rst;
  assign write = access_phase & apb_pwrite;

  assign sel_ctrl = apb_paddr == ADDR_CTRL;
  assign sel_status = apb_paddr == ADDR_STATUS;
  assign sel_base = (apb_paddr >= ADDR_BASE_FIRST) & (apb_paddr < ADDR_LUMA_PITCH) & (apb_paddr[1:0] == 2'd0);
  assign sel_luma_pitch = apb_paddr == ADDR_LUMA_PITCH;
  assign sel_chroma_pitch = apb_paddr == ADDR_CHROMA_PITCH;
  assign sel_cb_offset = apb_paddr == ADDR_CB_OFFSET;
  assign sel_cr_offset = apb_paddr == ADDR_CR_OFFSET;
  assign sel_frame_size = apb_paddr == ADDR_FRAME_SIZE;
  assign sel_format = apb_paddr == ADDR_FORMAT;
  assign sel_any = sel_ctrl | sel_status | sel_base | sel_luma_pitch | sel_chroma_pitch | sel_cb_offset | sel_cr_offset | sel_frame_size | sel_format;

  assign base_slot = apb_paddr[5:3] - 3'd2;
  assign base_high = apb_paddr[2];

  // NEXT SET
  always_ff @(posedge pclk) begin
    if (apb_rst) begin
      next_set <= '0;
    end else if (write) begin
      if (sel_base & ~base_high) begin
        next_set.ref_base[base_slot][26:0] <= apb_pwdata[31:5];
      end
      if (sel_base & base_high) begin
        next_set.ref_base[base_slot][34:27] <= apb_pwdata[7:0];
      end
      if (sel_luma_pitch) begin
        next_set.luma_pitch <= apb_pwdata[23:5];
      end
      if (sel_chroma_pitch) begin
        next_set.chroma_pitch <= apb_pwdata[23:5];
      end
      if (sel_cb_offset) begin
        next_set.cb_offset <= apb_pwdata[31:5];
      end
      if (sel_cr_offset) begin
        next_set.cr_offset <= apb_pwdata[31:5];
      end
      if (sel_frame_size) begin
        next_set.width_m1 <= apb_pwdata[12:0];
        next_set.height_m1 <= apb_pwdata[28:16];
      end
      if (sel_format) begin
        next_set.bit_depth_10 <= apb_pwdata[0];
      end
    end
  end

  // CONTROL AND GENERATION
  assign write_commit = write & sel_ctrl & apb_pwdata[0];
  assign write_clear = write & sel_ctrl & apb_pwdata[1];
  assign next_gen_new = next_gen + {7'd0, write_commit};

  always_ff @(posedge pclk) begin
    if (apb_rst) begin
      next_gen <= '0;
    end else begin
      next_gen <= next_gen_new;
    end
  end

  // READ DATA AND ERROR
  // Both are registered in the setup phase, because the APB budgets leave no time for a path from paddr to prdata.
  always_comb begin
    read_data = '0;
    if (sel_status) begin
      read_data = {8'd0, next_gen, status_seen.active_gen, 1'b0, status_seen.errors, 1'b0, status_seen.active, status_seen.pending, commit_busy};
    end
    if (sel_base & ~base_high) begin
      read_data = {next_set.ref_base[base_slot][26:0], 5'd0};
    end
    if (sel_base & base_high) begin
      read_data = {24'd0, next_set.ref_base[base_slot][34:27]};
    end
    if (sel_luma_pitch) begin
      read_data = {8'd0, next_set.luma_pitch, 5'd0};
    end
    if (sel_chroma_pitch) begin
      read_data = {8'd0, next_set.chroma_pitch, 5'd0};
    end
    if (sel_cb_offset) begin
      read_data = {next_set.cb_offset, 5'd0};
    end
    if (sel_cr_offset) begin
      read_data = {next_set.cr_offset, 5'd0};
    end
    if (sel_frame_size) begin
      read_data = {3'd0, next_set.height_m1, 3'd0, next_set.width_m1};
    end
    if (sel_format) begin
      read_data = {31'd0, next_set.bit_depth_10};
    end
  end

  assign access_error = ~sel_any | (apb_pwrite & sel_status);

  always_ff @(posedge pclk) begin
    if (setup_phase) begin
      apb_prdata <= read_data;
    end
  end

  always_ff @(posedge pclk) begin
    if (apb_rst) begin
      apb_pslverr <= 1'b0;
    end else if (setup_phase) begin
      apb_pslverr <= access_error;
    end
  end

  // COMMIT SENDER
  // A transfer starts only when the last one has fully returned to zero (ack seen low).
  // Requests written while busy are merged and sent with the next set as it stands then.
  assign want_commit = commit_waiting | write_commit;
  assign want_clear = clear_waiting | write_clear;
  assign send_idle = ~send_loaded & ~send_req & ~send_ack_sync;
  assign send_start = send_idle & (want_commit | want_clear) & ~apb_rst;
  assign commit_busy = commit_waiting | clear_waiting | send_loaded | send_req | send_ack_sync;

  always_ff @(posedge pclk) begin
    if (apb_rst) begin
      commit_waiting <= 1'b0;
      clear_waiting <= 1'b0;
      send_loaded <= 1'b0;
      send_req <= 1'b0;
    end else begin
      commit_waiting <= want_commit & ~send_start;
      clear_waiting <= want_clear & ~send_start;
      send_loaded <= send_start;
      send_req <= send_loaded | (send_req & ~send_ack_sync);
    end
  end

  // The held copy is loaded one pclk cycle before the request rises and never in reset,
  // so the core cannot sample it while it changes. A clock gate forced open in reset
  // would reload it, so it uses a plain load enable.
  always_ff @(posedge pclk) begin
    if (send_start) begin
      held_set <= next_set;
      held_gen <= next_gen_new;
      held_commit <= want_commit;
      held_clear <= want_clear;
    end
  end

  bmc_sync #(
    .WIDTH  (1),
    .STAGES (3)
  ) u_commit_ack_sync (
    .clk      (pclk),
    .async_in (commit_ack),
    .sync_out (send_ack_sync)
  );

  // STATUS RECEIVER
  bmc_sync #(
    .WIDTH  (1),
    .STAGES (3)
  ) u_status_req_sync (
    .clk      (pclk),
    .async_in (status_req),
    .sync_out (status_req_sync)
  );

  always_ff @(posedge pclk) begin
    if (apb_rst) begin
      status_ack <= 1'b0;
      status_seen <= '0;
    end else begin
      status_ack <= status_req_sync;
      if (status_req_sync & ~status_ack) begin
        status_seen <= status_snapshot;
      end
    end
  end

  // CLK DOMAIN

  // COMMIT RECEIVER
  bmc_sync #(
    .WIDTH  (1),
    .STAGES (3)
  ) u_commit_req_sync (
    .clk      (clk),
    .async_in (send_req),
    .sync_out (commit_req_sync)
  );

  // A request still high when the core leaves reset is taken again. The held copy
  // cannot change before the request has been low for a pclk cycle, so this is safe.
  assign commit_capture = commit_req_sync & ~commit_ack & ~rst;
  assign pending_load = commit_capture & held_commit;
  assign error_clear = commit_capture & held_clear;
  assign activate = cfg_activate & pending_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      commit_ack <= 1'b0;
    end else begin
      commit_ack <= commit_req_sync;
    end
  end

  // PENDING COPY
  bmc_clock_gate u_pending_gate (
    .clk       (clk),
    .enable    (pending_load),
    .reset     (rst),
    .scan_en   (scan_en),
    .gated_clk (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending_set <= held_set;
    pending_gen <= held_gen;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_valid <= 1'b0;
    end else if (pending_load) begin
      pending_valid <= 1'b1;
    end else if (activate) begin
      pending_valid <= 1'b0;
    end
  end

  // ACTIVE COPY
  bmc_clock_gate u_active_gate (
    .clk       (clk),
    .enable    (activate),
    .reset     (rst),
    .scan_en   (scan_en),
    .gated_clk (active_clk)
  );

  always_ff @(posedge active_clk) begin
    active_set <= pending_set;
  end

  always_ff @(posedge active_clk) begin
    if (rst) begin
      active_gen <= '0;
    end else begin
      active_gen <= pending_gen;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_active <= 1'b0;
    end else if (activate) begin
      cfg_active <= 1'b1;
    end
  end

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      cfg.ref_base[s] = {active_set.ref_base[s], 5'd0};
    end
    cfg.luma_pitch = {active_set.luma_pitch, 5'd0};
    cfg.chroma_pitch = {active_set.chroma_pitch, 5'd0};
    cfg.cb_offset = {active_set.cb_offset, 5'd0};
    cfg.cr_offset = {active_set.cr_offset, 5'd0};
    cfg.width_m1 = active_set.width_m1;
    cfg.height_m1 = active_set.height_m1;
    cfg.bit_depth_10 = active_set.bit_depth_10;
  end

  // STICKY ERRORS
  // An error in the cycle of a clear is kept, so no event is lost.
  assign error_events[ERR_CMD] = err_cmd;
  assign error_events[ERR_AXI] = err_axi;
  assign error_events[ERR_TILE] = err_tile;

  always_ff @(posedge clk) begin
    if (rst) begin
      error_flags <= '0;
    end else if (error_clear) begin
      error_flags <= error_events;
    end else begin
      error_flags <= error_flags | error_events;
    end
  end

  // STATUS SENDER
  // The snapshot is loaded with the request, because the receiving synchronizer gives it
  // at least two pclk cycles to settle. It is never loaded in reset. A request cut short
  // by a core reset can still be captured up to four pclk cycles later, so rst_n must
  // outlast that before the snapshot changes.
  bmc_sync #(
    .WIDTH  (1),
    .STAGES (3)
  ) u_status_ack_sync (
    .clk      (clk),
    .async_in (status_ack),
    .sync_out (status_ack_sync)
  );

  assign status_idle = ~status_req & ~status_ack_sync & ~rst;

  always_ff @(posedge clk) begin
    if (rst) begin
      status_req <= 1'b0;
    end else begin
      status_req <= status_idle | (status_req & ~status_ack_sync);
    end
  end

  always_ff @(posedge clk) begin
    if (status_idle) begin
      status_snapshot.errors <= error_flags;
      status_snapshot.pending <= pending_valid;
      status_snapshot.active <= cfg_active;
      status_snapshot.active_gen <= active_gen;
    end
  end

endmodule
