// Stream state store

module state_store
  import sed_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic [LANES-1:0]               st_req_valid,
  output logic [LANES-1:0]               st_req_ready,
  input  logic [LANES-1:0]               st_req_write,
  input  logic [LANES-1:0][4:0]          st_req_stream,
  input  logic [LANES-1:0][STATE_WORD_BITS-1:0] st_req_wdata,
  output logic [LANES-1:0]               st_rsp_valid,
  output logic [STATE_BITS-1:0]          st_rsp_data,
  input  logic [STREAMS_PER_LANE*LANES-1:0] enable_rise,
  input  logic                           bist_end,
  input  bist_bus_t                      bist,
  input  logic                           scan_en,
  output logic [(LANES+3)/4-1:0]         bist_fail,
  output logic                           busy
);

  localparam int STREAMS = STREAMS_PER_LANE * LANES;
  localparam int MACROS = (LANES + 3) / 4;
  localparam int WORDS = STATE_BITS / 64;
  localparam int READ_LATENCY = 3;

  logic                  issue_active;
  logic [1:0]            issue_word;
  logic                  op_write;
  logic                  op_known;
  logic [4:0]            op_stream;
  logic [LANES-1:0]      op_lane;
  logic [STATE_WORD_BITS-1:0] op_wdata;

  // Arbitration
  logic             can_grant;
  logic [LANES-1:0] grant;
  logic             granted;
  logic             grant_write;
  logic [4:0]       grant_stream;
  logic [STATE_WORD_BITS-1:0] grant_wdata;
  logic [STATE_WORD_BITS-1:0] lane_wdata;

  assign can_grant = !bist.active && (!issue_active || issue_word == 2'(WORDS - 1));

  round_robin_arbiter #(
    .WIDTH (LANES)
  ) u_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (st_req_valid & {LANES{can_grant}}),
    .advance (can_grant),
    .grant   (grant)
  );

  assign st_req_ready = grant;
  assign granted = |grant;

  // Select the granted lane's request
  always_comb begin
    grant_write = 1'b0;
    grant_stream = '0;
    grant_wdata = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (grant[lane]) begin
        grant_write = grant_write | st_req_write[lane];
        grant_stream = grant_stream | st_req_stream[lane];
        grant_wdata = grant_wdata | st_req_wdata[lane];
      end
    end
  end

  // Select the word of the lane under way
  // A writing lane hands over word 0 with its request and words 1 to 3 in the next three cycles.
  always_comb begin
    lane_wdata = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (op_lane[lane]) begin
        lane_wdata = lane_wdata | st_req_wdata[lane];
      end
    end
  end

  // State-valid bits
  logic [STREAMS-1:0] state_valid;
  logic [STREAMS-1:0] write_set;

  always_comb begin
    write_set = '0;
    for (int stream = 0; stream < STREAMS; stream++) begin
      write_set[stream] = granted && grant_write && grant_stream == 5'(stream);
    end
  end

  // An enable rise beats a write of the same stream in the same cycle, so a
  // late write-back from before the disable cannot revive the old state.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_valid <= '0;
    end else if (bist_end) begin
      state_valid <= '0;
    end else begin
      state_valid <= (state_valid | write_set) & ~enable_rise;
    end
  end

  // Operation register, one word a cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_active <= 1'b0;
      issue_word <= '0;
      op_write <= 1'b0;
      op_known <= 1'b0;
      op_stream <= '0;
      op_lane <= '0;
      op_wdata <= '0;
    end else if (granted) begin
      issue_active <= 1'b1;
      issue_word <= '0;
      op_write <= grant_write;
      op_known <= state_valid[grant_stream];
      op_stream <= grant_stream;
      op_lane <= grant;
      op_wdata <= grant_wdata;
    end else if (issue_active) begin
      issue_active <= issue_word != 2'(WORDS - 1);
      issue_word <= issue_word + 2'd1;
      op_wdata <= lane_wdata;
    end
  end

  // Macros
  logic [MACROS-1:0]       ram_en;
  logic [MACROS-1:0][63:0] ram_rdata;
  logic [63:0]             issue_wdata;

  assign issue_wdata = op_wdata;

  // Skip the macro on a read of an invalid stream, whose answer is zeros.
  for (genvar j = 0; j < MACROS; j++) begin : g_ram
    assign ram_en[j] = issue_active && int'(op_stream[4:4]) == j && (op_write || op_known);

    sram_1p_64x64 u_ram (
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .a_clk     (clk),
      .a_en      (ram_en[j]),
      .a_we      (op_write),
      .a_addr    ({op_stream[3:0], issue_word}),
      .a_wdata   (issue_wdata),
      .a_wmask   ('1),
      .a_rdata   (ram_rdata[j]),
      .bist      (bist),
      .bist_fail (bist_fail[j])
    );
  end

  // Read tracking
  logic [READ_LATENCY-1:0]            track_valid;
  logic [READ_LATENCY-1:0]            track_known;
  logic [READ_LATENCY-1:0][1:0]       track_word;
  logic [READ_LATENCY-1:0]            track_macro;
  logic [READ_LATENCY-1:0][LANES-1:0] track_lane;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      track_valid <= '0;
      track_known <= '0;
      track_word <= '0;
      track_macro <= '0;
      track_lane <= '0;
    end else begin
      track_valid <= {track_valid[READ_LATENCY-2:0], issue_active && !op_write};
      track_known <= {track_known[READ_LATENCY-2:0], op_known};
      track_word <= {track_word[READ_LATENCY-2:0], issue_word};
      track_macro <= {track_macro[READ_LATENCY-2:0], op_stream[4]};
      track_lane <= {track_lane[READ_LATENCY-2:0], op_lane};
    end
  end

  // Response assembly
  logic        arrive_valid;
  logic        arrive_known;
  logic [1:0]  arrive_word;
  logic [63:0] arrive_data;

  assign arrive_valid = track_valid[READ_LATENCY-1];
  assign arrive_known = track_known[READ_LATENCY-1];
  assign arrive_word = track_word[READ_LATENCY-1];
  assign arrive_data = arrive_known ? ram_rdata[track_macro[READ_LATENCY-1]] : '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      st_rsp_data <= '0;
      st_rsp_valid <= '0;
    end else begin
      // Write each word through a constant slice. Yosys writes a part-select
      // with a computed base as a select at a negative offset, and a
      // simulation of that netlist in Verilator then loses words 1 to 3.
      for (int word = 0; word < WORDS; word++) begin
        if (arrive_valid && arrive_word == 2'(word)) begin
          st_rsp_data[word*64 +: 64] <= arrive_data;
        end
      end
      if (arrive_valid && arrive_word == 2'(WORDS - 1)) begin
        st_rsp_valid <= track_lane[READ_LATENCY-1];
      end else begin
        st_rsp_valid <= '0;
      end
    end
  end

  assign busy = issue_active || (|track_valid) || (|st_rsp_valid) || (|st_req_valid) ||
                (|enable_rise) || bist_end;

endmodule
