// Stream error detector top level

module orthoclase_sed
  import sed_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic        core_clk,
  input  logic        core_rst_n,

  input  logic [63:0] in_tdata,
  input  logic [7:0]  in_tkeep,
  input  logic [$clog2(4 * LANES)-1:0] in_tid,
  input  logic        in_tuser,
  input  logic        in_tlast,
  input  logic        in_tvalid,
  output logic        in_tready,

  output logic [63:0] rpt_tdata,
  output logic        rpt_tlast,
  output logic        rpt_tvalid,
  input  logic        rpt_tready,

  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        reg_irq,

  input  logic        test_clk0,
  input  logic        test_clk1,
  input  logic        test_clk2,
  input  logic        test_clk3,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  localparam int STREAMS = STREAMS_PER_LANE * LANES;
  localparam int STATE_MACROS = (LANES + 3) / 4;
  localparam int MACROS = 2 * LANES + STATE_MACROS + 1;
  localparam int GROUPS = 4;

  // Scan chains are stitched in the layout
  logic [15:0] unused_scan_in;

  assign unused_scan_in = scan_in;
  assign scan_out = '0;

  // Group clocks
  logic [GROUPS-1:0] test_clk;
  logic [GROUPS-1:0] group_clk;

  assign test_clk = {test_clk3, test_clk2, test_clk1, test_clk0};

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic test_group_clk;

    if (g == 0) begin : g_first
      assign test_group_clk = test_clk[0];
    end else begin : g_other
      // Capture runs every group on test_clk0
      clock_mux u_test_clock_mux (
        .clk0    (test_clk0),
        .clk1    (test_clk[g]),
        .select  (scan_en),
        .clk_out (test_group_clk)
      );
    end

    clock_mux u_clock_mux (
      .clk0    (core_clk),
      .clk1    (test_group_clk),
      .select  (test_mode),
      .clk_out (group_clk[g])
    );
  end

  // Register port clock
  logic port_clk;

  clock_mux u_reg_clock_mux (
    .clk0    (reg_clk),
    .clk1    (test_clk0),
    .select  (test_mode),
    .clk_out (port_clk)
  );

  // Resets
  logic rst_n;
  logic port_rst_n;

  reset_sync u_core_reset_sync (
    .clk         (group_clk[0]),
    .async_rst_n (core_rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (rst_n)
  );

  reset_sync u_reg_reset_sync (
    .clk         (port_clk),
    .async_rst_n (reg_rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (port_rst_n)
  );

  // Unit status and handshakes
  logic                  bist_active;
  logic                  bist_start;
  logic                  bist_end;
  logic                  bist_done;
  logic                  bist_pass;
  logic                  bist_refused;
  logic [MACROS-1:0]     bist_fail;
  logic [MACROS-1:0]     bist_fail_mask;
  bist_bus_t             bist;

  logic [STREAMS-1:0]    stream_enable;
  logic [STREAMS-1:0]    stream_standard;
  logic [STREAMS-1:0]    enable_rise;
  logic [STREAMS-1:0]    stream_busy;
  logic [15:0]           timeout;

  logic                  word_valid;
  logic                  word_ready;
  logic [31:0]           word_data;
  logic                  word_descriptor;
  logic                  word_first;
  logic [4:0]            word_stream;
  logic                  drop_bytes_valid;
  logic [3:0]            drop_bytes;
  logic                  scanner_idle;
  logic                  scanner_busy;

  logic [LANES-1:0]      fifo_wr_valid;
  logic [LANES-1:0]      fifo_wr_descriptor;
  logic [LANES-1:0][31:0] fifo_wr_data;
  logic [LANES-1:0][9:0] fifo_free;
  logic [LANES-1:0]      fifo_pending;
  logic                  seg_written;
  logic                  dispatcher_idle;
  logic                  dispatcher_busy;

  logic [LANES-1:0]      seg_done;
  logic [LANES-1:0][4:0] seg_done_stream;
  logic [LANES-1:0]      lane_busy;

  logic [LANES-1:0]                 st_req_valid;
  logic [LANES-1:0]                 st_req_ready;
  logic [LANES-1:0]                 st_req_write;
  logic [LANES-1:0][4:0]            st_req_stream;
  logic [LANES-1:0][STATE_WORD_BITS-1:0] st_req_wdata;
  logic [LANES-1:0]                 st_rsp_valid;
  logic [STATE_BITS-1:0]            st_rsp_data;
  logic                             state_busy;

  logic [LANES:0]               map_valid;
  logic [LANES:0]               map_ready;
  map_request_t [LANES:0]       map_req;
  logic [LANES-1:0]             bank_valid;
  logic [LANES-1:0]             bank_ready;
  map_request_t [LANES-1:0]     bank_req;
  logic                         crossbar_busy;
  logic [LANES-1:0]             bank_busy;
  logic [LANES-1:0]             record_valid;
  logic [LANES-1:0]             record_ready;
  logic [LANES-1:0][63:0]       record_data;
  logic [LANES-1:0]             record_last;

  logic [LANES-1:0]             err_valid;
  logic [LANES-1:0]             err_ready;
  error_record_t [LANES-1:0]    err_rec;
  logic                         queue_valid;
  logic                         queue_ready;
  error_record_t                queue_record;
  logic                         queue_empty;
  logic                         queue_busy;

  logic                         error_sent;
  logic [4:0]                   error_stream;
  logic                         map_sent;
  logic [4:0]                   map_stream;
  logic                         report_idle;

  logic                         block_idle;
  logic                         block_idle_q;

  // Root clock gates
  logic front_clk;
  logic dispatch_clk;
  logic state_clk;
  logic report_clk;
  logic crossbar_clk;
  logic bist_clk;
  logic front_enable;
  logic state_enable;
  logic report_enable;
  logic bank_enable;
  logic bist_enable;
  logic front_held;
  logic dispatch_held;
  logic state_held;
  logic report_held;
  logic crossbar_held;

  assign front_enable = in_tvalid || scanner_busy || dispatcher_busy || bist_active;
  assign state_enable = state_busy || bist_active;
  assign report_enable = queue_busy || !report_idle || (|record_valid) || bist_active;
  assign bank_enable = crossbar_busy || (|bank_busy) || bist_active;
  assign bist_enable = bist_start || bist_active;

  // Hold each gate open for two edges after its unit goes quiet. An access
  // left in an SRAM wrapper's request register then reaches the macro, and
  // a registered event pulse toward the CSR block falls, before the clock stops.
  clock_enable_hold u_front_enable_hold (
    .clk         (group_clk[0]),
    .rst_n       (rst_n),
    .enable      (front_enable),
    .held_enable (front_held)
  );

  clock_enable_hold u_state_enable_hold (
    .clk         (group_clk[2]),
    .rst_n       (rst_n),
    .enable      (state_enable),
    .held_enable (state_held)
  );

  clock_enable_hold u_report_enable_hold (
    .clk         (group_clk[0]),
    .rst_n       (rst_n),
    .enable      (report_enable),
    .held_enable (report_held)
  );

  clock_enable_hold u_dispatch_enable_hold (
    .clk         (group_clk[1]),
    .rst_n       (rst_n),
    .enable      (front_enable),
    .held_enable (dispatch_held)
  );

  clock_enable_hold u_crossbar_enable_hold (
    .clk         (group_clk[2]),
    .rst_n       (rst_n),
    .enable      (bank_enable),
    .held_enable (crossbar_held)
  );

  clock_gate u_front_clock_gate (
    .clk         (group_clk[0]),
    .enable      (front_held),
    .test_enable (scan_en),
    .gated_clk   (front_clk)
  );

  clock_gate u_state_clock_gate (
    .clk         (group_clk[2]),
    .enable      (state_held),
    .test_enable (scan_en),
    .gated_clk   (state_clk)
  );

  clock_gate u_report_clock_gate (
    .clk         (group_clk[0]),
    .enable      (report_held),
    .test_enable (scan_en),
    .gated_clk   (report_clk)
  );

  clock_gate u_dispatch_clock_gate (
    .clk         (group_clk[1]),
    .enable      (dispatch_held),
    .test_enable (scan_en),
    .gated_clk   (dispatch_clk)
  );

  clock_gate u_crossbar_clock_gate (
    .clk         (group_clk[2]),
    .enable      (crossbar_held),
    .test_enable (scan_en),
    .gated_clk   (crossbar_clk)
  );

  clock_gate u_bist_clock_gate (
    .clk         (group_clk[3]),
    .enable      (bist_enable),
    .test_enable (scan_en),
    .gated_clk   (bist_clk)
  );

  // Input path
  scanner #(
    .LANES (LANES)
  ) u_scanner (
    .clk              (front_clk),
    .rst_n            (rst_n),
    .in_tdata         (in_tdata),
    .in_tkeep         (in_tkeep),
    .in_tid           (5'(in_tid)),
    .in_tuser         (in_tuser),
    .in_tlast         (in_tlast),
    .in_tvalid        (in_tvalid),
    .in_tready        (in_tready),
    .stream_enable    (stream_enable),
    .stream_standard  (stream_standard),
    .enable_rise      (enable_rise),
    .bist_active      (bist_active),
    .word_valid       (word_valid),
    .word_ready       (word_ready),
    .word_data        (word_data),
    .word_descriptor  (word_descriptor),
    .word_first       (word_first),
    .word_stream      (word_stream),
    .stream_busy      (stream_busy),
    .drop_bytes_valid (drop_bytes_valid),
    .drop_bytes       (drop_bytes),
    .idle             (scanner_idle),
    .busy             (scanner_busy)
  );

  dispatcher #(
    .LANES (LANES)
  ) u_dispatcher (
    .clk                (dispatch_clk),
    .rst_n              (rst_n),
    .stream_enable      (stream_enable),
    .stream_standard    (stream_standard),
    .timeout            (timeout),
    .word_valid         (word_valid),
    .word_ready         (word_ready),
    .word_data          (word_data),
    .word_descriptor    (word_descriptor),
    .word_first         (word_first),
    .word_stream        (word_stream),
    .stream_busy        (stream_busy),
    .scanner_idle       (scanner_idle),
    .scanner_busy       (scanner_busy),
    .enable_rise        (enable_rise),
    .fifo_wr_valid      (fifo_wr_valid),
    .fifo_wr_descriptor (fifo_wr_descriptor),
    .fifo_wr_data       (fifo_wr_data),
    .fifo_free          (fifo_free),
    .seg_done           (seg_done),
    .seg_done_stream    (seg_done_stream),
    .close_valid        (map_valid[LANES]),
    .close_ready        (map_ready[LANES]),
    .close_req          (map_req[LANES]),
    .seg_written        (seg_written),
    .idle               (dispatcher_idle),
    .busy               (dispatcher_busy)
  );

  // Lanes
  for (genvar i = 0; i < LANES; i++) begin : g_lane
    logic        lane_clk;
    logic        lane_enable;
    logic        lane_held;
    logic        rd_valid;
    logic [31:0] rd_data;
    logic        rd_ready;

    assign lane_enable = lane_busy[i] || fifo_pending[i] || bist_active;

    clock_enable_hold u_lane_enable_hold (
      .clk         (group_clk[i * GROUPS / LANES]),
      .rst_n       (rst_n),
      .enable      (lane_enable),
      .held_enable (lane_held)
    );

    clock_gate u_lane_clock_gate (
      .clk         (group_clk[i * GROUPS / LANES]),
      .enable      (lane_held),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    slice_fifo u_slice_fifo (
      .wr_clk        (dispatch_clk),
      .rd_clk        (lane_clk),
      .rst_n         (rst_n),
      .wr_valid      (fifo_wr_valid[i]),
      .wr_descriptor (fifo_wr_descriptor[i]),
      .wr_data       (fifo_wr_data[i]),
      .wr_free       (fifo_free[i]),
      .rd_valid      (rd_valid),
      .rd_data       (rd_data),
      .rd_ready      (rd_ready),
      .rd_pending    (fifo_pending[i]),
      .bist          (bist),
      .scan_en       (scan_en),
      .bist_fail     (bist_fail[i])
    );

    lane #(
      .LANE (i)
    ) u_lane (
      .clk             (lane_clk),
      .rst_n           (rst_n),
      .rd_valid        (rd_valid),
      .rd_data         (rd_data),
      .rd_ready        (rd_ready),
      .st_req_valid    (st_req_valid[i]),
      .st_req_ready    (st_req_ready[i]),
      .st_req_write    (st_req_write[i]),
      .st_req_stream   (st_req_stream[i]),
      .st_req_wdata    (st_req_wdata[i]),
      .st_rsp_valid    (st_rsp_valid[i]),
      .st_rsp_data     (st_rsp_data),
      .map_valid       (map_valid[i]),
      .map_ready       (map_ready[i]),
      .map_req         (map_req[i]),
      .err_valid       (err_valid[i]),
      .err_ready       (err_ready[i]),
      .err_rec         (err_rec[i]),
      .seg_done        (seg_done[i]),
      .seg_done_stream (seg_done_stream[i]),
      .busy            (lane_busy[i])
    );
  end

  // Stream state
  state_store #(
    .LANES (LANES)
  ) u_state_store (
    .clk           (state_clk),
    .rst_n         (rst_n),
    .st_req_valid  (st_req_valid),
    .st_req_ready  (st_req_ready),
    .st_req_write  (st_req_write),
    .st_req_stream (st_req_stream),
    .st_req_wdata  (st_req_wdata),
    .st_rsp_valid  (st_rsp_valid),
    .st_rsp_data   (st_rsp_data),
    .enable_rise   (enable_rise),
    .bist_end      (bist_end),
    .bist          (bist),
    .scan_en       (scan_en),
    .bist_fail     (bist_fail[2 * LANES +: STATE_MACROS]),
    .busy          (state_busy)
  );

  // Damage map
  map_crossbar #(
    .LANES (LANES)
  ) u_map_crossbar (
    .clk        (crossbar_clk),
    .rst_n      (rst_n),
    .map_valid  (map_valid),
    .map_ready  (map_ready),
    .map_req    (map_req),
    .bank_valid (bank_valid),
    .bank_ready (bank_ready),
    .bank_req   (bank_req),
    .busy       (crossbar_busy)
  );

  // Spread the banks over groups 1 to 3 to balance the shift groups
  for (genvar b = 0; b < LANES; b++) begin : g_bank
    localparam int BANK_GROUP = (b + 1 < GROUPS - 1) ? b + 1 : GROUPS - 1;

    logic bank_clk;
    logic bank_held;

    clock_enable_hold u_bank_enable_hold (
      .clk         (group_clk[BANK_GROUP]),
      .rst_n       (rst_n),
      .enable      (bank_enable),
      .held_enable (bank_held)
    );

    clock_gate u_bank_clock_gate (
      .clk         (group_clk[BANK_GROUP]),
      .enable      (bank_held),
      .test_enable (scan_en),
      .gated_clk   (bank_clk)
    );

    map_bank u_map_bank (
      .clk         (bank_clk),
      .rst_n       (rst_n),
      .req_valid   (bank_valid[b]),
      .req_ready   (bank_ready[b]),
      .req         (bank_req[b]),
      .rec_valid   (record_valid[b]),
      .rec_ready   (record_ready[b]),
      .rec_data    (record_data[b]),
      .rec_last    (record_last[b]),
      .bist_end    (bist_end),
      .enable_rise (enable_rise[STREAMS_PER_LANE * b +: STREAMS_PER_LANE]),
      .bist        (bist),
      .scan_en     (scan_en),
      .bist_fail   (bist_fail[LANES + b]),
      .busy        (bank_busy[b])
    );
  end

  // Error records and report port
  error_queue #(
    .LANES (LANES)
  ) u_error_queue (
    .clk        (report_clk),
    .rst_n      (rst_n),
    .err_valid  (err_valid),
    .err_ready  (err_ready),
    .err        (err_rec),
    .out_valid  (queue_valid),
    .out_ready  (queue_ready),
    .out_record (queue_record),
    .bist       (bist),
    .scan_en    (scan_en),
    .bist_fail  (bist_fail[MACROS - 1]),
    .empty      (queue_empty),
    .busy       (queue_busy)
  );

  report_tx #(
    .LANES (LANES)
  ) u_report_tx (
    .clk          (report_clk),
    .rst_n        (rst_n),
    .err_valid    (queue_valid),
    .err_ready    (queue_ready),
    .err_record   (queue_record),
    .map_valid    (record_valid),
    .map_ready    (record_ready),
    .map_data     (record_data),
    .map_last     (record_last),
    .rpt_tdata    (rpt_tdata),
    .rpt_tlast    (rpt_tlast),
    .rpt_tvalid   (rpt_tvalid),
    .rpt_tready   (rpt_tready),
    .error_sent   (error_sent),
    .error_stream (error_stream),
    .map_sent     (map_sent),
    .map_stream   (map_stream),
    .idle         (report_idle)
  );

  // Block idle status
  // Register the summary before it crosses the die to the BIST start and the
  // STATUS register. Its cycle of lag cannot be seen at the register port,
  // and a BIST start always comes several cycles after the write that
  // disabled the last stream.
  assign block_idle = dispatcher_idle && !(|lane_busy) && !(|fifo_pending) && !state_busy &&
                      !crossbar_busy && !(|bank_busy) && queue_empty && report_idle;

  always_ff @(posedge group_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      block_idle_q <= 1'b1;
    end else begin
      block_idle_q <= block_idle;
    end
  end

  // Register port and registers
  logic        access_valid;
  logic        access_write;
  logic [9:0]  access_address;
  logic [31:0] access_wdata;
  logic [31:0] access_rdata;
  logic        core_irq;

  reg_port u_reg_port (
    .core_clk       (group_clk[0]),
    .core_rst_n     (rst_n),
    .reg_clk        (port_clk),
    .reg_rst_n      (port_rst_n),
    .reg_req        (reg_req),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .reg_irq        (reg_irq),
    .access_valid   (access_valid),
    .access_write   (access_write),
    .access_address (access_address),
    .access_wdata   (access_wdata),
    .access_rdata   (access_rdata),
    .core_irq       (core_irq)
  );

  csr #(
    .LANES  (LANES),
    .MACROS (MACROS)
  ) u_csr (
    .clk              (group_clk[0]),
    .rst_n            (rst_n),
    .access_valid     (access_valid),
    .access_write     (access_write),
    .access_address   (access_address),
    .access_wdata     (access_wdata),
    .access_rdata     (access_rdata),
    .irq              (core_irq),
    .stream_enable    (stream_enable),
    .stream_standard  (stream_standard),
    .timeout          (timeout),
    .bist_start       (bist_start),
    .error_sent       (error_sent),
    .error_stream     (error_stream),
    .map_sent         (map_sent),
    .map_stream       (map_stream),
    .seg_written      (seg_written),
    .drop_bytes_valid (drop_bytes_valid),
    .drop_bytes       (drop_bytes),
    .idle             (block_idle_q),
    .bist_active      (bist_active),
    .bist_done        (bist_done),
    .bist_pass        (bist_pass),
    .bist_refused     (bist_refused),
    .bist_fail_mask   (bist_fail_mask),
    .bist_end         (bist_end)
  );

  // Memory BIST
  mbist_ctrl #(
    .MACROS (MACROS)
  ) u_mbist_ctrl (
    .clk              (bist_clk),
    .rst_n            (rst_n),
    .start            (bist_start),
    .streams_disabled (!(|stream_enable)),
    .idle             (block_idle_q),
    .macro_fail       (bist_fail),
    .bist             (bist),
    .active           (bist_active),
    .done             (bist_done),
    .pass             (bist_pass),
    .refused          (bist_refused),
    .fail_mask        (bist_fail_mask),
    .bist_end         (bist_end)
  );

endmodule
