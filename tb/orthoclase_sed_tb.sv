// Top-level testbench
`timescale 1ns/1ps

module orthoclase_sed_tb;

  // Sizes and limits
  localparam int STREAMS = 16;
  localparam int STREAM_BITS = 4;
  localparam int MAX_BEATS = 131072;
  localparam int MAX_EXPECT_BEATS = 262144;
  localparam int MAX_CONFIG_WRITES = 1024;
  localparam int MAX_EVENTS = 256;
  localparam int MAX_MACROBLOCKS = 8192;
  localparam int ERROR_CODE_LAST = 20;
  localparam int CORE_RESET_CYCLES = 4;
  localparam int REG_RESET_CYCLES = 4;
  localparam int READY_HOLD_CYCLES = 16;
  localparam int ACK_LIMIT = 12;
  localparam int STALL_LIMIT = 200000;
  localparam int DRAIN_LIMIT = 60000;
  localparam int QUIET_CYCLES = 2000;
  localparam int BIST_CYCLES = 10500;
  localparam int BIST_SLACK_PERCENT = 10;
  localparam int BIST_PORT_B_WRITE = 5126;
  localparam int PORT_B_RESET_TRIES = 4;
  localparam real REG_PERIOD_NS = 40.0;
  localparam real REG_PHASE_NS = 17.3;
  localparam real REG_DRIVE_NS = 5.0;

  // Register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_BIST = 12'h008;
  localparam logic [11:0] ADDR_IRQ_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h010;
  localparam logic [11:0] ADDR_TIMEOUT = 12'h014;
  localparam logic [11:0] ADDR_ERR_TOTAL = 12'h020;
  localparam logic [11:0] ADDR_MAP_TOTAL = 12'h024;
  localparam logic [11:0] ADDR_SEG_TOTAL = 12'h028;
  localparam logic [11:0] ADDR_DROP_TOTAL = 12'h02C;
  localparam logic [11:0] ADDR_STREAM_CFG = 12'h100;
  localparam logic [11:0] ADDR_STREAM_COUNT = 12'h200;
  localparam logic [31:0] ID_VALUE = 32'h5ED0_0104;
  localparam int BIST_MACROS = 10;
  localparam longint TARGET_MBPS = 80 * STREAMS;
  localparam int LANES = STREAMS / 4;
  localparam longint LANE_TARGET_MBPS = TARGET_MBPS / LANES;

  localparam logic [7:0] RECORD_ERROR = 8'h01;
  localparam logic [7:0] RECORD_MAP = 8'h02;

  // Clocks and resets
  real core_period_ns = 7.843;
  real core_drive_ns = 2.0;
  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic reg_rst_n = 1'b1;

  // Stream input
  logic [63:0] in_tdata = '0;
  logic [7:0] in_tkeep = '0;
  logic [STREAM_BITS-1:0] in_tid = '0;
  logic in_tuser = 1'b0;
  logic in_tlast = 1'b0;
  logic in_tvalid = 1'b0;
  logic in_tready;

  // Report output
  logic [63:0] rpt_tdata;
  logic rpt_tlast;
  logic rpt_tvalid;
  logic rpt_tready = 1'b1;

  // Register port
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic reg_irq;

  // Test pins, held in functional mode
  logic test_clk0 = 1'b0;
  logic test_clk1 = 1'b0;
  logic test_clk2 = 1'b0;
  logic test_clk3 = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  orthoclase_sed dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .in_tdata(in_tdata),
    .in_tkeep(in_tkeep),
    .in_tid(in_tid),
    .in_tuser(in_tuser),
    .in_tlast(in_tlast),
    .in_tvalid(in_tvalid),
    .in_tready(in_tready),
    .rpt_tdata(rpt_tdata),
    .rpt_tlast(rpt_tlast),
    .rpt_tvalid(rpt_tvalid),
    .rpt_tready(rpt_tready),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .reg_irq(reg_irq),
    .test_clk0(test_clk0),
    .test_clk1(test_clk1),
    .test_clk2(test_clk2),
    .test_clk3(test_clk3),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run settings
  string test_name = "workload";
  string case_root = "tests/cases";
  int unsigned seed = 1;
  int unsigned random_state = 32'h2545_F491;
  real watchdog_us = 4000.0;

  // Macros that the SRAM models fail, from the same plusargs that the models read
  logic [31:0] faulty_port_a = '0;
  logic [31:0] faulty_port_b = '0;
  logic [BIST_MACROS-1:0] faulty_macros = '0;

  // Pass and fail
  bit failed = 1'b0;

  function automatic void fail(input string reason);
    if (!failed) $display("BENCH FAIL %s (at %0.1f ns)", reason, $realtime);
    failed = 1'b1;
    $finish;
  endfunction

  // Record mismatches end the run, or are listed with +keep_going and fail it at the end
  bit keep_going = 1'b0;
  int mismatches = 0;

  function automatic void mismatch(input string reason);
    if (!keep_going) begin
      fail(reason);
      return;
    end
    $display("MISMATCH %s (at %0.1f ns)", reason, $realtime);
    mismatches++;
  endfunction

  function automatic void note(input string text);
    $display("[%10.1f ns] %s: %s", $realtime, test_name, text);
  endfunction

  // Random numbers (xorshift, the same sequence in every simulator)
  function automatic int unsigned random_next();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(random_next() % limit);
  endfunction

  // Core clock at +period_ns
  initial begin
    if ($value$plusargs("period_ns=%f", core_period_ns)) begin
      if (core_period_ns <= 0.0) begin
        fail("period_ns must be positive");
      end
    end
    core_drive_ns = core_period_ns / 4.0;
    forever #(core_period_ns / 2.0) core_clk = ~core_clk;
  end

  // Register clock, asynchronous to the core clock
  initial begin
    #(REG_PHASE_NS);
    forever #(REG_PERIOD_NS / 2.0) reg_clk = ~reg_clk;
  end

  // Watchdog
  initial begin
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog: run not finished after %0.0f us", watchdog_us));
  end

  // Case data
  logic [95:0] beat_memory [MAX_BEATS + 1];
  logic [64:0] expect_memory [MAX_EXPECT_BEATS + 1];
  logic [43:0] config_memory [MAX_CONFIG_WRITES + 1];
  logic [75:0] event_memory [MAX_EVENTS + 1];
  int beat_total;
  int expect_total;
  int config_total;
  int event_total;
  int expect_records;
  string loaded_case = "";

  function automatic int record_length(input logic [63:0] header);
    int cells;
    if (header[63:56] == RECORD_ERROR) return 1;
    if (header[63:56] == RECORD_MAP) begin
      cells = int'(header[47:40]) * int'(header[39:32]);
      return 1 + (cells + 63) / 64;
    end
    return 0;
  endfunction

  function automatic int record_stream(input logic [63:0] header);
    if (header[63:56] == RECORD_MAP) return int'(header[55:51]);
    return int'(header[31:27]);
  endfunction

  function automatic int record_key(input logic [63:0] header);
    return 2 * record_stream(header) + (header[63:56] == RECORD_MAP ? 1 : 0);
  endfunction

  task automatic load_case(input string name);
    string directory;
    directory = {case_root, "/", name};
    for (int index = 0; index <= MAX_BEATS; index++) beat_memory[index] = '1;
    for (int index = 0; index <= MAX_EXPECT_BEATS; index++) expect_memory[index] = '1;
    for (int index = 0; index <= MAX_CONFIG_WRITES; index++) config_memory[index] = '1;
    for (int index = 0; index <= MAX_EVENTS; index++) event_memory[index] = '1;
    $readmemh({directory, "/input.hex"}, beat_memory);
    $readmemh({directory, "/expect.hex"}, expect_memory);
    $readmemh({directory, "/config.hex"}, config_memory);
    $readmemh({directory, "/events.hex"}, event_memory);

    // Check the counts on the first lines
    if (beat_memory[0][95:32] != 0 || beat_memory[0][31:0] > MAX_BEATS)
      fail({directory, "/input.hex: no readable beat count"});
    if (expect_memory[0][64:32] != 0 || expect_memory[0][31:0] > MAX_EXPECT_BEATS)
      fail({directory, "/expect.hex: no readable beat count"});
    if (config_memory[0][43:32] != 0 || config_memory[0][31:0] > MAX_CONFIG_WRITES)
      fail({directory, "/config.hex: no readable write count"});
    if (event_memory[0][75:32] != 0 || event_memory[0][31:0] > MAX_EVENTS)
      fail({directory, "/events.hex: no readable write count"});
    beat_total = int'(beat_memory[0][31:0]);
    expect_total = int'(expect_memory[0][31:0]);
    config_total = int'(config_memory[0][31:0]);
    event_total = int'(event_memory[0][31:0]);

    // Check every beat line
    for (int index = 1; index <= beat_total; index++) begin
      if (beat_memory[index][87:82] != 0 || beat_memory[index][79:72 + STREAM_BITS] != 0)
        fail($sformatf("%s/input.hex: beat %0d malformed, missing or of a stream above %0d",
                       directory, index, STREAMS - 1));
    end
    for (int index = 1; index <= config_total; index++) begin
      if ($isunknown(config_memory[index]))
        fail($sformatf("%s/config.hex: write %0d malformed or missing", directory, index));
    end

    // Events must name beats of the case in rising order
    for (int index = 1; index <= event_total; index++) begin
      if ($isunknown(event_memory[index]) || event_memory[index][75:44] == 0
          || event_memory[index][75:44] > beat_total
          || (index > 1 && event_memory[index][75:44] < event_memory[index - 1][75:44]))
        fail($sformatf("%s/events.hex: event %0d malformed, missing or out of order", directory, index));
    end

    // Walk the expected records once to check their framing
    expect_records = 0;
    for (int index = 1; index <= expect_total; ) begin
      int length;
      length = record_length(expect_memory[index][63:0]);
      if (length == 0 || index + length - 1 > expect_total)
        fail($sformatf("%s/expect.hex: bad record header on beat %0d", directory, index));
      for (int beat = 0; beat < length; beat++) begin
        if (expect_memory[index + beat][64] != (beat == length - 1))
          fail($sformatf("%s/expect.hex: tlast out of place on beat %0d", directory, index + beat));
      end
      expect_records++;
      index += length;
    end
    loaded_case = name;
    note($sformatf("case %s: %0d beats, %0d register writes, %0d events, %0d expected records (%0d beats)",
                   name, beat_total, config_total, event_total, expect_records, expect_total));
  endtask

  // Register mirror
  logic [1:0] stream_config [STREAMS];
  int timeout_value;

  // The standard bit takes a write to a disabled stream or one that disables it
  function automatic logic [1:0] stream_config_after(input logic [1:0] old_value, input logic [1:0] written);
    if (written[0] && old_value[0]) return {old_value[1], 1'b1};
    return written;
  endfunction

  task automatic clear_mirror();
    for (int stream = 0; stream < STREAMS; stream++) stream_config[stream] = 2'b00;
    timeout_value = 0;
  endtask

  // Scoreboard state
  bit checks_armed = 1'b0;
  bit scoreboard_match = 1'b0;
  int expect_queue [2 * STREAMS][$];
  int expected_left;
  int records_received;
  int errors_received;
  int maps_received;
  int stream_errors [STREAMS];
  int stream_maps [STREAMS];
  longint dropped_bytes;
  longint kept_bytes;
  logic [64:0] record_beats [$];
  int record_size;

  task automatic arm_scoreboard();
    for (int key = 0; key < 2 * STREAMS; key++) expect_queue[key].delete();
    for (int index = 1; index <= expect_total; ) begin
      expect_queue[record_key(expect_memory[index][63:0])].push_back(index);
      index += record_length(expect_memory[index][63:0]);
    end
    expected_left = expect_records;
    scoreboard_match = 1'b1;
  endtask

  function automatic void clear_received();
    records_received = 0;
    errors_received = 0;
    maps_received = 0;
    for (int stream = 0; stream < STREAMS; stream++) begin
      stream_errors[stream] = 0;
      stream_maps[stream] = 0;
    end
    dropped_bytes = 0;
    kept_bytes = 0;
    record_beats.delete();
    record_size = 0;
  endfunction

  function automatic string describe(input logic [63:0] header);
    if (header[63:56] == RECORD_ERROR)
      return $sformatf("error record stream %0d code %0d macroblock 0x%h picture %0d",
                       header[31:27], header[26:21], header[20:8], header[7:0]);
    if (header[63:56] == RECORD_MAP)
      return $sformatf("map record stream %0d flags %b size %0dx%0d picture %0d",
                       header[55:51], header[50:48], header[47:40], header[39:32], header[15:0]);
    return $sformatf("record of type 0x%h", header[63:56]);
  endfunction

  // Check a record's own framing and reserved bits
  function automatic string record_fault();
    logic [63:0] header;
    int cells;
    logic [63:0] last_data;
    header = record_beats[0][63:0];
    if (record_stream(header) >= STREAMS) return $sformatf("record of stream %0d", record_stream(header));
    if (header[63:56] == RECORD_ERROR) begin
      if (header[55:32] != 0) return "error record with reserved bits set";
      if (header[26:21] == 0 || header[26:21] > ERROR_CODE_LAST) return "error record with an undefined code";
      return "";
    end
    if (header[63:56] != RECORD_MAP) return "record of unknown type";
    if (header[31:16] != 0) return "map record with reserved bits set";
    cells = int'(header[47:40]) * int'(header[39:32]);
    if (cells == 0 || cells > MAX_MACROBLOCKS) return "map record with a picture size out of range";
    last_data = record_beats[record_beats.size() - 1][63:0];
    if (cells % 64 != 0 && (last_data >> (cells % 64)) != 0) return "map record with bits set past the last macroblock";
    return "";
  endfunction

  // Source of each record while the arbitration order is watched: the
  // error queue is -1, and a map record comes from bank stream / 4
  bit order_watch = 1'b0;
  int order_sources [$];

  function automatic void finish_record();
    logic [63:0] header;
    string fault;
    int key;
    int start;
    header = record_beats[0][63:0];
    fault = record_fault();
    if (fault != "") fail({fault, ": ", describe(header)});
    if (order_watch) order_sources.push_back(header[63:56] == RECORD_ERROR ? -1 : record_stream(header) / 4);
    records_received++;
    if (header[63:56] == RECORD_ERROR) begin
      errors_received++;
      stream_errors[record_stream(header)]++;
    end else begin
      maps_received++;
      stream_maps[record_stream(header)]++;
    end
    if (!scoreboard_match) return;

    // Compare with the oldest expected record of the same stream and type
    key = record_key(header);
    if (expect_queue[key].size() == 0) begin
      mismatch({"unexpected ", describe(header)});
      return;
    end
    start = expect_queue[key].pop_front();
    for (int beat = 0; beat < record_beats.size(); beat++) begin
      if (record_beats[beat] !== expect_memory[start + beat]) begin
        mismatch($sformatf("%s beat %0d: got %h, expected %h (expected %s)", describe(header), beat,
                       record_beats[beat], expect_memory[start + beat], describe(expect_memory[start][63:0])));
        break;
      end
    end
    expected_left--;
  endfunction

  function automatic void report_missing();
    int shown;
    shown = 0;
    for (int key = 0; key < 2 * STREAMS; key++) begin
      if (expect_queue[key].size() > 0 && shown < 8) begin
        $display("  missing %0d records, first %s", expect_queue[key].size(),
                 describe(expect_memory[expect_queue[key][0]][63:0]));
        shown++;
      end
    end
  endfunction

  // Core-side monitor
  longint core_cycle = 0;
  longint last_activity_cycle = 0;
  longint first_accept_cycle = -1;
  longint last_accept_cycle = -1;
  real first_accept_ns;
  real last_accept_ns;
  longint accepted_beats = 0;
  longint accepted_bytes = 0;
  int release_cycles = READY_HOLD_CYCLES;
  bit record_open = 1'b0;
  logic rpt_tready_previous = 1'b0;
  bit ready_watch = 1'b0;
  real ready_seen_ns = -1.0;

  always @(posedge core_clk) begin
    core_cycle++;
    if (checks_armed) begin
      if ($isunknown(in_tready) || $isunknown(rpt_tvalid))
        fail("in_tready or rpt_tvalid unknown");
      if (rpt_tvalid && $isunknown({rpt_tdata, rpt_tlast}))
        fail("rpt_tdata or rpt_tlast unknown while rpt_tvalid is high");
    end

    if (!core_rst_n) begin
      if (checks_armed && in_tready) fail("in_tready high during core reset");
      if (checks_armed && rpt_tvalid) fail("rpt_tvalid high during core reset");
      release_cycles = 0;
      record_open = 1'b0;
      clear_received();
    end else begin
      if (release_cycles < READY_HOLD_CYCLES) begin
        if (checks_armed && in_tready)
          fail($sformatf("in_tready high %0d cycles after core reset release", release_cycles + 1));
        release_cycles++;
      end

      // Input beats
      if (in_tvalid && in_tready) begin
        if (first_accept_cycle < 0) begin
          first_accept_cycle = core_cycle;
          first_accept_ns = $realtime;
        end
        last_accept_cycle = core_cycle;
        last_accept_ns = $realtime;
        last_activity_cycle = core_cycle;
        accepted_beats++;
        accepted_bytes += $countones(in_tkeep);
        if (stream_config[in_tid][0]) kept_bytes += $countones(in_tkeep);
        else dropped_bytes += $countones(in_tkeep);
      end
      if (ready_watch && in_tready && ready_seen_ns < 0.0) ready_seen_ns = $realtime;

      // A record keeps rpt_tvalid high between its beats unless the consumer stalls
      if (checks_armed && record_open && !rpt_tvalid && rpt_tready && rpt_tready_previous)
        fail("rpt_tvalid fell inside a record");
      rpt_tready_previous = rpt_tready;

      // Report beats
      if (rpt_tvalid && rpt_tready) begin
        last_activity_cycle = core_cycle;
        record_beats.push_back({rpt_tlast, rpt_tdata});
        if (record_beats.size() == 1) begin
          record_size = record_length(rpt_tdata);
          if (record_size == 0) fail($sformatf("record starts with a beat of type 0x%h", rpt_tdata[63:56]));
        end
        if (rpt_tlast != (record_beats.size() == record_size))
          fail($sformatf("rpt_tlast on beat %0d of a %0d-beat %s", record_beats.size(), record_size,
                         describe(record_beats[0][63:0])));
        if (rpt_tlast) begin
          finish_record();
          record_beats.delete();
          record_open = 1'b0;
        end else begin
          record_open = 1'b1;
        end
      end
    end
  end

  // Report beats stay put while the consumer stalls
  property report_beat_held;
    @(posedge core_clk) disable iff (!core_rst_n || !checks_armed)
      rpt_tvalid && !rpt_tready |=> rpt_tvalid && $stable(rpt_tdata) && $stable(rpt_tlast);
  endproperty
  assert property (report_beat_held)
    else fail("rpt_tvalid, rpt_tdata or rpt_tlast changed while rpt_tready was low");

  // Register-side monitor
  logic reg_ack_previous = 1'b0;
  logic core_rst_n_previous = 1'b1;
  int core_reset_edges = 0;
  int reg_latency_max = 0;

  always @(posedge reg_clk) begin
    if (checks_armed) begin
      if ($isunknown({reg_ack, reg_irq})) fail("reg_ack or reg_irq unknown");
      if (reg_ack && $isunknown(reg_rdata)) fail("reg_rdata unknown while reg_ack is high");
      if (!reg_rst_n && (reg_ack || reg_irq)) fail("reg_ack or reg_irq high during register port reset");
      if (reg_ack && reg_ack_previous) fail("reg_ack high for two cycles");
      if (reg_ack && !reg_req) fail("reg_ack without a request");
      if (reg_ack && !reg_ack_previous && !core_rst_n_previous && core_reset_edges > 2)
        fail("reg_ack rose later than two reg_clk edges into a core reset");
    end
    reg_ack_previous <= reg_ack;
    core_rst_n_previous <= core_rst_n;
    core_reset_edges <= core_rst_n ? 0 : core_reset_edges + 1;
  end

  // Report consumer
  int ready_low_percent = 0;
  bit ready_hold_low = 1'b0;
  int stall_left = 0;

  initial begin
    forever begin
      @(posedge core_clk);
      #(core_drive_ns);
      if (ready_hold_low) begin
        rpt_tready = 1'b0;
      end else if (stall_left > 0) begin
        rpt_tready = 1'b0;
        stall_left--;
      end else if (ready_low_percent > 0) begin
        if (random_below(1000) < 4) stall_left = 20 + random_below(300);
        rpt_tready = random_below(100) >= ready_low_percent;
      end else begin
        rpt_tready = 1'b1;
      end
    end
  end

  // Register transfers
  task automatic reg_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output bit done,
                              input bit immediate = 1'b0, input int ack_limit = ACK_LIMIT);
    int cycles;
    cycles = 0;
    done = 1'b0;
    read_data = '0;
    if (!immediate) begin
      @(posedge reg_clk);
      #(REG_DRIVE_NS);
    end
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = write ? data : 32'h0;
    forever begin
      @(posedge reg_clk);
      if (!reg_rst_n) begin
        #(REG_DRIVE_NS);
        reg_req = 1'b0;
        return;
      end
      if (reg_ack) break;
      cycles++;
      if (cycles > ack_limit)
        fail($sformatf("no reg_ack within %0d cycles for a %s of 0x%h", ack_limit, write ? "write" : "read", address));
    end
    read_data = reg_rdata;
    done = 1'b1;
    if (cycles > reg_latency_max) reg_latency_max = cycles;
    if (write && read_data != 0) fail($sformatf("reg_rdata 0x%h on a write acknowledge", read_data));
    #(REG_DRIVE_NS);
    reg_req = 1'b0;
    reg_we = 1'b0;
    @(posedge reg_clk);
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data, input int ack_limit = ACK_LIMIT);
    logic [31:0] unused;
    bit done;
    reg_transfer(1'b1, address, data, unused, done, 1'b0, ack_limit);
    if (!done) fail($sformatf("write of 0x%h dropped", address));
    if (address >= ADDR_STREAM_CFG && address < ADDR_STREAM_CFG + 4 * STREAMS)
      stream_config[address[2 +: STREAM_BITS]] = stream_config_after(stream_config[address[2 +: STREAM_BITS]], data[1:0]);
    if (address[11:2] == ADDR_TIMEOUT[11:2]) timeout_value = int'(data[15:0]);
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data, input int ack_limit = ACK_LIMIT);
    bit done;
    reg_transfer(1'b0, address, 32'h0, data, done, 1'b0, ack_limit);
    if (!done) fail($sformatf("read of 0x%h dropped", address));
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected, input string name);
    logic [31:0] value;
    reg_read(address, value);
    if (value !== expected) fail($sformatf("%s (0x%h) reads 0x%h, expected 0x%h", name, address, value, expected));
  endtask

  task automatic apply_config();
    for (int index = 1; index <= config_total; index++)
      reg_write(config_memory[index][43:32], config_memory[index][31:0]);
    note($sformatf("%0d register writes applied", config_total));
  endtask

  // Stream input
  bit driver_done = 1'b0;
  bit driver_abort = 1'b0;
  bit driver_completed = 1'b0;
  bit traffic_stop = 1'b0;

  task automatic offer_beat(input logic [95:0] word, output bit taken);
    int waited;
    waited = 0;
    in_tdata = word[63:0];
    in_tkeep = word[71:64];
    in_tid = word[72 +: STREAM_BITS];
    in_tlast = word[80];
    in_tuser = word[81];
    in_tvalid = 1'b1;
    forever begin
      @(posedge core_clk);
      if (!core_rst_n) begin
        taken = 1'b0;
        #(core_drive_ns);
        return;
      end
      if (in_tready) break;
      waited++;
      if (waited > STALL_LIMIT) fail($sformatf("no beat taken for %0d cycles", STALL_LIMIT));
      #(core_drive_ns);
    end
    taken = 1'b1;
    #(core_drive_ns);
  endtask

  task automatic idle_cycles(input int count);
    in_tvalid = 1'b0;
    repeat (count) begin
      @(posedge core_clk);
      #(core_drive_ns);
    end
  endtask

  task automatic drive_case(input bit use_gaps, input int extra_gap_percent);
    bit taken;
    int next_event;
    driver_done = 1'b0;
    driver_completed = 1'b0;
    driver_abort = 1'b0;
    next_event = 1;
    for (int index = 1; index <= beat_total; index++) begin
      int gap;
      gap = use_gaps ? int'(beat_memory[index][95:88]) : 0;
      if (extra_gap_percent > 0 && random_below(100) < extra_gap_percent) gap += 1 + random_below(12);
      if (gap > 0) idle_cycles(gap);

      // Make the case's register writes that are due before this beat
      while (next_event <= event_total && int'(event_memory[next_event][75:44]) == index && !driver_abort) begin
        in_tvalid = 1'b0;
        reg_write(event_memory[next_event][43:32], event_memory[next_event][31:0]);
        note($sformatf("event %0d: wrote 0x%h to 0x%h before beat %0d", next_event,
                       event_memory[next_event][31:0], event_memory[next_event][43:32], index));
        next_event++;
        @(posedge core_clk);
        #(core_drive_ns);
      end
      if (driver_abort) taken = 1'b0;
      else offer_beat(beat_memory[index], taken);
      if (!taken) begin
        driver_done = 1'b1;
        return;
      end
    end
    in_tvalid = 1'b0;
    driver_completed = 1'b1;
    driver_done = 1'b1;
  endtask

  // Random chunks with start codes sprinkled in, for a random start state
  task automatic drive_random_traffic();
    logic [7:0] codes [12] = '{8'h00, 8'h01, 8'h0A, 8'h0D, 8'h0E, 8'h0F, 8'hAF, 8'hB3, 8'hB5, 8'hB7, 8'hB8, 8'h2F};
    bit taken;
    driver_done = 1'b0;
    driver_abort = 1'b0;
    while (!traffic_stop) begin
      int stream;
      int length;
      bit discontinuity;
      stream = random_below(STREAMS);
      length = 1 + random_below(24);
      discontinuity = random_below(16) == 0;
      for (int beat = 0; beat < length; beat++) begin
        logic [95:0] word;
        logic [63:0] data;
        logic [7:0] keep;
        int offset;
        data = {random_next(), random_next()};
        if (random_below(3) == 0) begin
          offset = 8 * random_below(5);
          data[offset +: 32] = {codes[random_below(12)], 8'h01, 8'h00, 8'h00};
        end
        keep = beat == length - 1 ? 8'hFF >> random_below(8) : 8'hFF;
        word = {8'h00, 6'h00, discontinuity && beat == 0, beat == length - 1, 8'(stream), keep, data};
        if (random_below(4) == 0) idle_cycles(random_below(6));
        if (driver_abort) taken = 1'b0;
        else offer_beat(word, taken);
        if (!taken) begin
          driver_done = 1'b1;
          return;
        end
      end
    end
    in_tvalid = 1'b0;
    driver_done = 1'b1;
  endtask

  // Register reads in the background until a stop or a register port reset
  bit register_noise_stop = 1'b0;
  bit register_noise_done = 1'b0;

  task automatic register_noise();
    logic [11:0] addresses [6] = '{ADDR_STATUS, ADDR_ERR_TOTAL, ADDR_MAP_TOTAL, ADDR_SEG_TOTAL, ADDR_ID, ADDR_BIST};
    logic [31:0] value;
    bit done;
    register_noise_done = 1'b0;
    while (!register_noise_stop) begin
      reg_transfer(1'b0, addresses[random_below(6)], 32'h0, value, done, 1'b0, 40);
      if (!done) break;
      repeat (random_below(4)) @(posedge reg_clk);
    end
    register_noise_done = 1'b1;
  endtask

  function automatic int first_stream(input bit enabled);
    for (int stream = 0; stream < STREAMS; stream++)
      if (stream_config[stream][0] == enabled) return stream;
    return -1;
  endfunction

  // One beat of a stream that is disabled, so it is taken and dropped
  function automatic logic [95:0] dropped_beat();
    int stream;
    stream = first_stream(1'b0);
    if (stream < 0) fail("no disabled stream left for a dropped beat");
    return {8'h00, 8'h01, 8'(stream), 8'hFF, 64'h0000_01B3_0000_01B7};
  endfunction

  // Drain and checks after a case
  task automatic wait_for_idle();
    logic [31:0] value;
    for (int poll = 0; poll < 50; poll++) begin
      reg_read(ADDR_STATUS, value);
      if (value[0]) return;
      repeat (20) @(posedge reg_clk);
    end
    fail($sformatf("STATUS never shows idle (0x%h)", value));
  endtask

  task automatic wait_for_records();
    longint limit;
    limit = DRAIN_LIMIT + 2 * 1024 * longint'(timeout_value);
    while (expected_left > 0) begin
      @(posedge core_clk);
      if (core_cycle - last_activity_cycle > limit) begin
        report_missing();
        if (mismatches > 0) fail($sformatf("%0d record mismatches", mismatches));
        fail($sformatf("%0d of %0d expected records of case %s never came", expected_left, expect_records, loaded_case));
      end
    end
    repeat (QUIET_CYCLES) @(posedge core_clk);
    wait_for_idle();
    if (mismatches > 0) fail($sformatf("%0d record mismatches", mismatches));
    note($sformatf("all %0d records of case %s matched", expect_records, loaded_case));
  endtask

  task automatic wait_for_quiet();
    while (core_cycle - last_activity_cycle < 5000) @(posedge core_clk);
    wait_for_idle();
  endtask

  task automatic check_totals();
    logic [31:0] value;
    logic [31:0] segments;
    reg_expect(ADDR_ERR_TOTAL, errors_received, "ERR_TOTAL");
    reg_expect(ADDR_MAP_TOTAL, maps_received, "MAP_TOTAL");
    reg_expect(ADDR_DROP_TOTAL, 32'(dropped_bytes), "DROP_TOTAL");
    reg_read(ADDR_SEG_TOTAL, segments);
    if ((kept_bytes > 0) != (segments != 0))
      fail($sformatf("SEG_TOTAL is %0d after %0d bytes of enabled streams", segments, kept_bytes));
    for (int stream = 0; stream < STREAMS; stream++) begin
      if (stream_config[stream][0] || stream_errors[stream] != 0 || stream_maps[stream] != 0)
        reg_expect(ADDR_STREAM_COUNT + 12'(4 * stream), {16'(stream_errors[stream]), 16'(stream_maps[stream])},
                   $sformatf("STREAM_COUNT[%0d]", stream));
    end
    reg_read(ADDR_IRQ_STATUS, value);
    if (value[0] != (errors_received > 0) || value[1] != (maps_received > 0))
      fail($sformatf("IRQ_STATUS 0x%h after %0d error and %0d map records", value, errors_received, maps_received));
    note($sformatf("counters agree: %0d error records, %0d map records, %0d bytes dropped, %0d segments",
                   errors_received, maps_received, dropped_bytes, segments));
  endtask

  task automatic run_case(input string name, input bit use_gaps, input int extra_gap_percent, input int ready_low);
    load_case(name);
    apply_config();
    arm_scoreboard();
    ready_low_percent = ready_low;
    note($sformatf("driving case %s", name));
    drive_case(use_gaps, extra_gap_percent);
    if (!driver_completed) fail("input stopped early");
    note($sformatf("input of case %s taken, %0d beats", name, beat_total));
    wait_for_records();
    ready_low_percent = 0;
    check_totals();
  endtask

  // Resets
  task automatic initial_reset();
    clear_mirror();
    #1;
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    repeat (2) @(posedge core_clk);
    checks_armed = 1'b1;
    repeat (2 * CORE_RESET_CYCLES) @(posedge core_clk);
    core_rst_n = 1'b1;
    repeat (2 * REG_RESET_CYCLES) @(posedge reg_clk);
    #(REG_DRIVE_NS);
    reg_rst_n = 1'b1;
    repeat (READY_HOLD_CYCLES + 4) @(posedge core_clk);
    #(core_drive_ns);
  endtask

  // Assert the core reset at an odd point of the cycle and hold it for its minimum length
  task automatic core_reset_pulse();
    #(core_period_ns * real'(1 + random_below(9)) / 10.0);
    core_rst_n = 1'b0;
    driver_abort = 1'b1;
    clear_mirror();
    #(core_period_ns * CORE_RESET_CYCLES);
    core_rst_n = 1'b1;
  endtask

  task automatic full_core_reset();
    core_reset_pulse();
    repeat (READY_HOLD_CYCLES + 4) @(posedge core_clk);
    #(core_drive_ns);
  endtask

  // Tests
  task automatic test_workload();
    longint cycles;
    longint mbps;
    load_case("workload");
    apply_config();
    arm_scoreboard();
    note("driving the workload back to back");
    first_accept_cycle = -1;
    accepted_bytes = 0;
    drive_case(1'b0, 0);
    if (!driver_completed) fail("input stopped early");
    cycles = last_accept_cycle - first_accept_cycle + 1;
    mbps = longint'(real'(accepted_bytes) * 8.0 * 1000.0 / (real'(cycles) * core_period_ns));
    note($sformatf("%0d bytes taken in %0d cycles", accepted_bytes, cycles));
    $display("FIGURE es_mbps %0d", mbps);
    $display("FIGURE cycles %0d", cycles);
    $display("FIGURE busy_start_ns %0d", longint'(first_accept_ns));
    $display("FIGURE busy_end_ns %0d", longint'(last_accept_ns));
    if (mbps < TARGET_MBPS) note($sformatf("es_mbps %0d is below the %0d Mb/s that 16 streams need", mbps, TARGET_MBPS));
    wait_for_records();
    check_totals();
  endtask

  // Drive a case back to back and take its rate from the first beat taken
  // to the last record, so that bytes still waiting in the slice FIFOs when
  // the input ends are not counted as parsed
  task automatic measure_case(input string name, output longint mbps);
    longint cycles;
    longint limit;
    load_case(name);
    apply_config();
    arm_scoreboard();
    note($sformatf("driving case %s back to back", name));
    first_accept_cycle = -1;
    accepted_bytes = 0;
    drive_case(1'b0, 0);
    if (!driver_completed) fail("input stopped early");
    limit = DRAIN_LIMIT;
    while (expected_left > 0 && core_cycle - last_activity_cycle <= limit) @(posedge core_clk);
    cycles = core_cycle - first_accept_cycle + 1;
    mbps = longint'(real'(accepted_bytes) * 8.0 * 1000.0 / (real'(cycles) * core_period_ns));
    note($sformatf("%0d bytes parsed in %0d cycles", accepted_bytes, cycles));
    wait_for_records();
    check_totals();
  endtask

  // Escape-dense VC-1 on all streams, then the same content on one stream,
  // which one lane parses alone
  task automatic test_vc1_escapes();
    longint mbps;
    longint lane_mbps;
    measure_case("vc1_escapes", mbps);
    $display("FIGURE vc1_escape_mbps %0d", mbps);
    note($sformatf("%0d Mb/s for %0d streams against %0d, %0d Mb/s a lane on average against %0d",
                   mbps, STREAMS, TARGET_MBPS, mbps / LANES, LANE_TARGET_MBPS));
    full_core_reset();
    measure_case("vc1_escapes_lane", lane_mbps);
    $display("FIGURE vc1_escape_lane_mbps %0d", lane_mbps);
    note($sformatf("%0d Mb/s on one lane against %0d", lane_mbps, LANE_TARGET_MBPS));
    if (mbps < TARGET_MBPS)
      fail($sformatf("escape-dense VC-1 at %0d Mb/s, below the %0d Mb/s of %0d streams", mbps, TARGET_MBPS, STREAMS));
    if (lane_mbps < LANE_TARGET_MBPS)
      fail($sformatf("escape-dense VC-1 at %0d Mb/s on one lane, below the %0d Mb/s of four streams",
                     lane_mbps, LANE_TARGET_MBPS));
  endtask

  task automatic test_idle();
    longint records_before;
    for (int stream = 0; stream < STREAMS; stream++)
      reg_write(ADDR_STREAM_CFG + 12'(4 * stream), {31'h0, stream >= STREAMS / 2} << 1);
    note("standards set, no stream enabled");
    records_before = records_received;
    $display("FIGURE idle_start_ns %0d", longint'($realtime));
    for (int cycle = 0; cycle < 4000; cycle++) begin
      @(posedge core_clk);
      if (rpt_tvalid) fail("rpt_tvalid high with no stream enabled");
    end
    $display("FIGURE idle_end_ns %0d", longint'($realtime));
    reg_expect(ADDR_STATUS, 32'h1, "STATUS");
    reg_expect(ADDR_ERR_TOTAL, 32'h0, "ERR_TOTAL");
    reg_expect(ADDR_MAP_TOTAL, 32'h0, "MAP_TOTAL");
    reg_expect(ADDR_SEG_TOTAL, 32'h0, "SEG_TOTAL");
    for (int stream = 0; stream < STREAMS; stream++)
      reg_expect(ADDR_STREAM_CFG + 12'(4 * stream), {30'h0, stream_config[stream]}, $sformatf("STREAM_CFG[%0d]", stream));
    if (records_received != records_before) fail("a record came out while idle");
    note("4000 idle cycles with no output");

    // Run BIST on the idle block when the SRAM models hold faults
    if (faulty_macros != '0) begin
      note($sformatf("BIST with faults in%s", bist_failures(32'(faulty_macros) << 8)));
      bist_expect(faulty_macros);
      reg_expect(ADDR_IRQ_STATUS, 32'h4, "IRQ_STATUS after BIST");
    end
  endtask

  // BIST from reset alone, for the runs that make macros fail
  task automatic test_bist_fault();
    note($sformatf("BIST with faults in%s", bist_failures(32'(faulty_macros) << 8)));
    bist_expect(faulty_macros);
    reg_expect(ADDR_IRQ_STATUS, 32'h4, "IRQ_STATUS after BIST");
    reg_expect(ADDR_STATUS, 32'h1, "STATUS after BIST");
  endtask

  // Wait until a share of the case's beats has been taken
  task automatic wait_for_beats();
    longint start;
    int target;
    start = accepted_beats;
    target = beat_total / 4 + random_below(beat_total / 2 + 1);
    wait (accepted_beats - start >= target || driver_done);
  endtask

  task automatic test_reset_core();
    logic [31:0] value;
    bit done;
    bit taken;
    int stream;

    // Reset with a register read in flight
    load_case("small");
    apply_config();
    stream = first_stream(1'b1);
    if (stream < 0) fail("case small enables no stream");
    fork drive_case(1'b1, 0); join_none
    wait_for_beats();
    note($sformatf("core reset with a register read in flight, after %0d beats", accepted_beats));
    fork
      begin
        reg_transfer(1'b0, ADDR_STREAM_CFG + 12'(4 * stream), 32'h0, value, done, 1'b0, 3 * ACK_LIMIT);
        if (!done) fail("register read dropped by a core reset");
        if (value !== 32'h0)
          fail($sformatf("STREAM_CFG[%0d] read across a core reset gives 0x%h, not its reset value", stream, value));
      end
      begin
        repeat (3) @(posedge reg_clk);
        core_reset_pulse();
        offer_beat(dropped_beat(), taken);
        if (!taken) fail("beat offered after core reset not taken");
        in_tvalid = 1'b0;
      end
    join
    wait (driver_done);
    reg_expect(ADDR_DROP_TOTAL, 32'(dropped_bytes), "DROP_TOTAL after one dropped beat");

    // Reset with the register port idle, then an access and a beat in the first cycle
    apply_config();
    fork drive_case(1'b1, 0); join_none
    wait_for_beats();
    note($sformatf("core reset with the register port idle, after %0d beats", accepted_beats));
    core_reset_pulse();
    fork
      begin
        reg_transfer(1'b0, ADDR_ID, 32'h0, value, done, 1'b1, ACK_LIMIT + 2);
        if (value !== ID_VALUE) fail($sformatf("ID reads 0x%h in the first cycle after core reset", value));
      end
      begin
        offer_beat(dropped_beat(), taken);
        if (!taken) fail("beat offered after core reset not taken");
        in_tvalid = 1'b0;
      end
    join
    wait (driver_done);
    note("first access and beat after core reset done");

    // Clean traffic after the reset
    run_case("small", 1'b1, 0, 0);

    core_reset_sweep();
  endtask

  // Assert a core reset in each reg_clk cycle around a read and a write of IRQ_ENABLE
  task automatic core_reset_sweep();
    localparam logic [31:0] OLD_VALUE = 32'h5;
    localparam logic [31:0] NEW_VALUE = 32'h3;
    logic [31:0] value;
    int latency;
    int resets;
    int acks_before;
    int acks_early;

    reg_latency_max = 0;
    reg_read(ADDR_IRQ_ENABLE, value);
    latency = reg_latency_max;
    resets = 0;
    acks_before = 0;
    acks_early = 0;
    note($sformatf("core reset sweep over %0d reg_clk cycles of a read and a write", latency + 6));
    for (int variant = 0; variant < 2; variant++) begin
      for (int cycle = 0; cycle <= latency + 5; cycle++) begin
        bit write;
        int acks;
        realtime reset_ns;
        realtime ack_ns;
        logic [31:0] ack_data;
        logic [31:0] expected;
        bit before_reset;
        write = variant == 1;
        reg_write(ADDR_IRQ_ENABLE, OLD_VALUE);
        acks = 0;
        ack_data = '0;
        ack_ns = 0.0;

        // Request in cycle 2, core reset in the given cycle
        @(posedge reg_clk);
        fork
          begin
            int waited;
            repeat (2) @(posedge reg_clk);
            #(REG_DRIVE_NS);
            reg_req = 1'b1;
            reg_we = write;
            reg_addr = ADDR_IRQ_ENABLE;
            reg_wdata = write ? NEW_VALUE : 32'h0;
            waited = 0;
            while (acks == 0) begin
              @(posedge reg_clk);
              if (reg_ack) begin
                acks++;
                ack_data = reg_rdata;
                ack_ns = $realtime - REG_PERIOD_NS;
              end
              waited++;
              if (waited > 4 * ACK_LIMIT)
                fail($sformatf("%s with a core reset in cycle %0d not acknowledged", write ? "write" : "read", cycle));
            end
            #(REG_DRIVE_NS);
            reg_req = 1'b0;
            reg_we = 1'b0;
            repeat (4) begin
              @(posedge reg_clk);
              if (reg_ack) acks++;
            end
          end
          begin
            repeat (cycle) @(posedge reg_clk);
            #(1.0 + real'(random_below(38)));
            core_rst_n = 1'b0;
            reset_ns = $realtime;
            clear_mirror();
            #(core_period_ns * CORE_RESET_CYCLES);
            core_rst_n = 1'b1;
          end
        join
        repeat (READY_HOLD_CYCLES + 4) @(posedge core_clk);
        if (acks != 1) fail($sformatf("%0d acknowledges for a transfer with a core reset in cycle %0d", acks, cycle));

        // An acknowledge in the first two cycles of the reset is of the access before it
        before_reset = ack_ns < reset_ns + 2.0 * REG_PERIOD_NS;
        if (ack_ns < reset_ns) acks_before++;
        else if (before_reset) acks_early++;
        if (!write && ack_data !== (before_reset ? OLD_VALUE : 32'h0))
          fail($sformatf("read with a core reset in cycle %0d returns 0x%h, acknowledged %0.1f ns after the reset",
                         cycle, ack_data, ack_ns - reset_ns));
        expected = write && !before_reset ? NEW_VALUE : 32'h0;
        reg_read(ADDR_IRQ_ENABLE, value);
        if (value !== expected)
          fail($sformatf("IRQ_ENABLE reads 0x%h after a %s with a core reset in cycle %0d, expected 0x%h",
                         value, write ? "write" : "read", cycle, expected));
        resets++;
      end
    end
    note($sformatf("%0d core resets swept: %0d transfers acknowledged before the reset, %0d in its first two cycles, %0d after it",
                   resets, acks_before, acks_early, resets - acks_before - acks_early));
  endtask

  task automatic test_reset_reg();
    logic [31:0] value;
    bit done;
    logic [2:0] enable_value;
    int latency;
    int resets;

    load_case("small");
    apply_config();
    arm_scoreboard();
    reg_latency_max = 0;
    reg_read(ADDR_IRQ_ENABLE, value);
    latency = reg_latency_max;
    enable_value = 3'h0;
    note($sformatf("register transfer takes %0d cycles; driving case small", latency));
    fork drive_case(1'b1, 0); join_none

    // Step through the handshake's cycles until the traffic is done as well
    resets = 0;
    do begin
      for (int cycle = 0; cycle <= latency + 2; cycle++) begin
        for (int variant = 0; variant < 2; variant++) begin
          logic [2:0] next_value;
          bit acked;
          next_value = enable_value ^ (3'd1 + 3'(cycle % 7));
          acked = 1'b0;

          // Start a transfer and reset the port in its given cycle
          @(posedge reg_clk);
          #(REG_DRIVE_NS);
          reg_req = 1'b1;
          reg_we = variant == 0;
          reg_addr = ADDR_IRQ_ENABLE;
          reg_wdata = variant == 0 ? {29'h0, next_value} : 32'h0;
          repeat (cycle) begin
            @(posedge reg_clk);
            if (reg_ack && reg_req) acked = 1'b1;
            #(REG_DRIVE_NS);
            if (acked) reg_req = 1'b0;
          end
          #(1.0 + real'(random_below(30)));
          reg_rst_n = 1'b0;
          reg_req = 1'b0;
          #(REG_PERIOD_NS * REG_RESET_CYCLES);
          reg_rst_n = 1'b1;

          // First transfer right at the release
          reg_transfer(1'b0, ADDR_ID, 32'h0, value, done, 1'b1, 2 * ACK_LIMIT + 4);
          if (value !== ID_VALUE)
            fail($sformatf("ID reads 0x%h after register port reset in cycle %0d", value, cycle));
          reg_read(ADDR_IRQ_ENABLE, value);
          if (variant == 0 && acked && value[2:0] != next_value)
            fail($sformatf("acknowledged IRQ_ENABLE write lost by register port reset in cycle %0d", cycle));
          if (variant == 0 && value[2:0] != enable_value && value[2:0] != next_value)
            fail($sformatf("IRQ_ENABLE reads 0x%h after a write dropped in cycle %0d", value, cycle));
          if (variant == 1 && value[2:0] != enable_value)
            fail($sformatf("IRQ_ENABLE reads 0x%h after a read dropped in cycle %0d", value, cycle));
          enable_value = value[2:0];
          resets++;
        end
      end
    end while (!driver_done);
    note($sformatf("%0d register port resets done", resets));

    reg_write(ADDR_IRQ_ENABLE, 32'h0);
    wait (driver_done);
    if (!driver_completed) fail("input stopped early");
    wait_for_records();
    check_totals();
    for (int stream = 0; stream < STREAMS; stream++)
      reg_expect(ADDR_STREAM_CFG + 12'(4 * stream), {30'h0, stream_config[stream]}, $sformatf("STREAM_CFG[%0d]", stream));
  endtask

  task automatic test_reset_both();
    logic [31:0] value;
    bit done;
    bit taken;
    int run_cycles;

    // Random configuration and traffic
    for (int stream = 0; stream < STREAMS; stream++) begin
      if (random_below(4) != 0) begin
        reg_write(ADDR_STREAM_CFG + 12'(4 * stream), {30'h0, 1'(random_below(2)), 1'b0});
        reg_write(ADDR_STREAM_CFG + 12'(4 * stream), {30'h0, stream_config[stream][1], 1'b1});
      end
    end
    if (random_below(2) == 0) reg_write(ADDR_TIMEOUT, 32'(1 + random_below(3)));
    reg_write(ADDR_IRQ_ENABLE, 32'h7);
    ready_low_percent = 30;
    traffic_stop = 1'b0;
    register_noise_stop = 1'b0;
    run_cycles = 3000 + random_below(5000);
    note($sformatf("random traffic for %0d cycles", run_cycles));
    fork
      drive_random_traffic();
      register_noise();
    join_none
    repeat (run_cycles) @(posedge core_clk);
    note($sformatf("both resets after %0d beats and %0d records", accepted_beats, records_received));

    // Both resets at their minimum lengths, asserted together
    traffic_stop = 1'b1;
    register_noise_stop = 1'b1;
    #(core_period_ns * real'(1 + random_below(9)) / 10.0);
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    driver_abort = 1'b1;
    clear_mirror();
    ready_low_percent = 0;
    fork
      begin
        #(core_period_ns * CORE_RESET_CYCLES);
        core_rst_n = 1'b1;
        offer_beat(dropped_beat(), taken);
        if (!taken) fail("beat offered after the resets not taken");
        in_tvalid = 1'b0;
      end
      begin
        #(REG_PERIOD_NS * REG_RESET_CYCLES);
        wait (register_noise_done);
        reg_rst_n = 1'b1;
        reg_transfer(1'b0, ADDR_ID, 32'h0, value, done, 1'b1, 2 * ACK_LIMIT + 4);
        if (value !== ID_VALUE) fail($sformatf("ID reads 0x%h in the first cycle after the resets", value));
      end
    join
    wait (driver_done);
    reg_expect(ADDR_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after both resets");
    reg_expect(ADDR_TIMEOUT, 32'h0, "TIMEOUT after both resets");
    note("first access and beat after both resets done");

    run_case("small", 1'b1, 0, 0);
  endtask

  // Name the macros of a BIST failing mask (BIST bits 17:8)
  function automatic string bist_failures(input logic [31:0] value);
    string names;
    names = "";
    for (int macro = 0; macro < BIST_MACROS; macro++) begin
      if (value[8 + macro]) begin
        if (macro < 4) names = {names, $sformatf(" slice FIFO %0d", macro)};
        else if (macro < 8) names = {names, $sformatf(" damage bank %0d", macro - 4)};
        else if (macro == 8) names = {names, " state macro"};
        else names = {names, " error queue"};
      end
    end
    if (value[31:8 + BIST_MACROS] != 0) names = {names, $sformatf(" bits 31:%0d 0x%h", 8 + BIST_MACROS, value[31:8 + BIST_MACROS])};
    return names == "" ? " none" : names;
  endfunction

  // Start BIST from idle and wait for its end, checking that input stays closed
  task automatic bist_expect(input logic [BIST_MACROS-1:0] failing);
    logic [31:0] value;
    logic [31:0] expected;
    real last_active_ns;
    longint start_cycle;
    reg_write(ADDR_BIST, 32'h1);
    start_cycle = core_cycle;
    ready_seen_ns = -1.0;
    ready_watch = 1'b1;
    last_active_ns = $realtime;
    reg_read(ADDR_STATUS, value);
    if (!value[1]) fail($sformatf("STATUS 0x%h while BIST runs", value));

    // A second start while it runs is ignored
    reg_write(ADDR_BIST, 32'h1);
    forever begin
      real poll_ns;
      poll_ns = $realtime;
      reg_read(ADDR_BIST, value);
      if (!value[0]) break;
      last_active_ns = poll_ns;
      if (core_cycle - start_cycle > 4 * BIST_CYCLES) fail("BIST never ends");
      #(1000.0);
    end
    ready_watch = 1'b0;
    expected = failing == '0 ? 32'h6 : (32'h2 | (32'(failing) << 8));
    if (value !== expected)
      fail($sformatf("BIST reads 0x%h at its end, expected 0x%h; failing macros:%s, expected:%s", value, expected,
                     bist_failures(value), bist_failures(expected)));
    if (ready_seen_ns >= 0.0 && ready_seen_ns < last_active_ns)
      fail($sformatf("in_tready high at %0.1f ns while BIST was active", ready_seen_ns));

    // A march that skips or repeats elements ends far from the stated length
    if ((core_cycle - start_cycle) * 100 < BIST_CYCLES * (100 - BIST_SLACK_PERCENT)
        || (core_cycle - start_cycle) * 100 > BIST_CYCLES * (100 + BIST_SLACK_PERCENT))
      fail($sformatf("BIST took about %0d cycles, not within %0d%% of %0d", core_cycle - start_cycle,
                     BIST_SLACK_PERCENT, BIST_CYCLES));
    note($sformatf("BIST %s in about %0d cycles", failing == '0 ? "passed" : {"named", bist_failures(expected)},
                   core_cycle - start_cycle));
  endtask

  // Edge that raised the BIST active flag, seen as in_tready falling
  longint active_cycle = -1;

  // Start BIST on a quiet block and assert the core reset while BIST writes
  // word ADDRESS of every slice FIFO through its port B (the lane's read port).
  // The march writes word k of port B in the cycle that starts BIST_PORT_B_WRITE
  // + k edges after the edge that raised the BIST active flag. The case that
  // follows must give its records exactly.
  task automatic reset_in_port_b_write(input int address, input string name);
    full_core_reset();
    active_cycle = -1;
    fork
      begin
        while (in_tready) begin
          @(posedge core_clk);
          #(core_period_ns / 2.0);
        end
        active_cycle = core_cycle;
      end
    join_none
    reg_write(ADDR_BIST, 32'h1);
    wait (active_cycle >= 0);
    do begin
      @(posedge core_clk);
      #(core_drive_ns);
    end while (core_cycle < active_cycle + BIST_PORT_B_WRITE + address);
    note($sformatf("core reset while BIST writes word %0d through port B, %0d cycles after its start", address,
                   core_cycle - active_cycle));
    core_rst_n = 1'b0;
    clear_mirror();
    #(core_period_ns * CORE_RESET_CYCLES);
    core_rst_n = 1'b1;
    repeat (READY_HOLD_CYCLES + 4) @(posedge core_clk);
    #(core_drive_ns);
    run_case(name, 1'b1, 0, 0);
  endtask

  task automatic test_bist();
    int enabled;
    int waited;

    // BIST from an idle block
    reg_write(ADDR_IRQ_ENABLE, 32'h4);
    note("BIST from idle");
    bist_expect(faulty_macros);
    reg_expect(ADDR_IRQ_STATUS, 32'h4, "IRQ_STATUS after BIST");
    repeat (4) @(posedge reg_clk);
    if (!reg_irq) fail("reg_irq low after BIST done with its enable set");
    reg_write(ADDR_IRQ_STATUS, 32'h4);
    reg_expect(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS after clearing");
    repeat (4) @(posedge reg_clk);
    if (reg_irq) fail("reg_irq high after IRQ_STATUS was cleared");
    reg_write(ADDR_IRQ_ENABLE, 32'h0);

    // BIST start during traffic
    load_case("small");
    apply_config();
    arm_scoreboard();
    fork drive_case(1'b1, 0); join_none
    wait_for_beats();
    note($sformatf("BIST start during traffic, after %0d beats", accepted_beats));
    reg_write(ADDR_BIST, 32'h1);
    reg_expect(ADDR_BIST, 32'hE, "BIST after a start during traffic");
    wait (driver_done);
    if (!driver_completed) fail("input stopped early");
    wait_for_records();
    check_totals();

    // BIST start while records wait at the report port
    full_core_reset();
    scoreboard_match = 1'b0;
    apply_config();
    ready_hold_low = 1'b1;
    note("BIST start with records waiting");
    fork drive_case(1'b1, 0); join_none
    waited = 0;
    while (!(rpt_tvalid && (driver_done || core_cycle - last_activity_cycle > 3000))) begin
      @(posedge core_clk);
      waited++;
      if (waited > STALL_LIMIT) fail("no record came to the report port");
    end
    enabled = 0;
    for (int stream = 0; stream < STREAMS; stream++) begin
      if (stream_config[stream][0]) begin
        reg_write(ADDR_STREAM_CFG + 12'(4 * stream), {30'h0, stream_config[stream][1], 1'b0});
        enabled++;
      end
    end
    repeat (200) @(posedge core_clk);
    if (!rpt_tvalid) fail("no record waiting at the report port");
    reg_write(ADDR_BIST, 32'h1);
    reg_expect(ADDR_BIST, 32'h8, "BIST after a start with records waiting");
    note($sformatf("refused with %0d streams disabled and a record waiting", enabled));
    ready_hold_low = 1'b0;
    wait (driver_done);
    wait_for_quiet();
    note($sformatf("%0d records drained", records_received));
    bist_expect(faulty_macros);

    // Core reset while BIST writes through the lanes' read ports
    for (int address = 0; address < PORT_B_RESET_TRIES; address++)
      reset_in_port_b_write(address, "bitplane_reuse");
  endtask

  task automatic test_backpressure();
    string name;
    name = "errors_mpeg2";
    void'($value$plusargs("case=%s", name));
    run_stalled("crossbar");
    full_core_reset();
    note($sformatf("rpt_tready low at random, extra input gaps, case %s", name));
    run_case(name, 1'b1, 20, 45);
    test_fairness();
    note("rpt_tready low at random, case hops");
    run_case("hops", 1'b1, 10, 60);
  endtask

  // Drive a case with rpt_tready held low, so that the banks stall with
  // map requests waiting, then let the records out
  task automatic run_stalled(input string name);
    load_case(name);
    apply_config();
    arm_scoreboard();
    ready_hold_low = 1'b1;
    note($sformatf("rpt_tready held low while case %s is driven", name));
    drive_case(1'b1, 0);
    if (!driver_completed) fail("input stopped early");
    repeat (5000) @(posedge core_clk);
    ready_hold_low = 1'b0;
    wait_for_records();
    check_totals();
  endtask

  // Map records of two banks that wait together leave in turn. After a long
  // stall the output register and its skid buffer hold the first record,
  // and the four records after it alternate between the banks, which hold
  // two finished records each.
  task automatic test_fairness();
    localparam int BUFFERED = 1;
    localparam int ALTERNATING = 4;
    string order;
    load_case("fairness");
    apply_config();
    arm_scoreboard();
    ready_hold_low = 1'b1;
    note("rpt_tready held low while case fairness is parsed");
    drive_case(1'b0, 0);
    if (!driver_completed) fail("input stopped early");
    repeat (5000) @(posedge core_clk);
    if (!rpt_tvalid) fail("no record waiting at the report port after the stall");
    order_sources.delete();
    order_watch = 1'b1;
    ready_hold_low = 1'b0;
    wait_for_records();
    order_watch = 1'b0;
    order = "";
    foreach (order_sources[index]) order = {order, order_sources[index] < 0 ? " error" : $sformatf(" bank%0d", order_sources[index])};
    note($sformatf("record sources after the stall:%s", order));
    if (order_sources.size() < BUFFERED + ALTERNATING) fail("too few records after the stall");
    for (int index = BUFFERED + 1; index < BUFFERED + ALTERNATING; index++)
      if (order_sources[index] == order_sources[index - 1])
        fail($sformatf("records %0d and %0d after the stall come from the same source while another waited (sources:%s)",
                       index, index + 1, order));
    check_totals();
  endtask

  task automatic test_registers();
    logic [31:0] value;
    logic [11:0] unmapped [20] = '{12'h018, 12'h01C, 12'h030, 12'h034, 12'h040, 12'h080, 12'h0FC, 12'h140,
                                   12'h144, 12'h180, 12'h1FC, 12'h240, 12'h244, 12'h280, 12'h2FC, 12'h300,
                                   12'h400, 12'h800, 12'hC00, 12'hFFC};
    int stream;
    int drop_beats;

    // Reset values
    reg_expect(ADDR_ID, ID_VALUE, "ID");
    reg_expect(ADDR_STATUS, 32'h1, "STATUS");
    reg_expect(ADDR_BIST, 32'h0, "BIST");
    reg_expect(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS");
    reg_expect(ADDR_IRQ_ENABLE, 32'h0, "IRQ_ENABLE");
    reg_expect(ADDR_TIMEOUT, 32'h0, "TIMEOUT");
    reg_expect(ADDR_ERR_TOTAL, 32'h0, "ERR_TOTAL");
    reg_expect(ADDR_MAP_TOTAL, 32'h0, "MAP_TOTAL");
    reg_expect(ADDR_SEG_TOTAL, 32'h0, "SEG_TOTAL");
    reg_expect(ADDR_DROP_TOTAL, 32'h0, "DROP_TOTAL");
    for (int index = 0; index < STREAMS; index++) begin
      reg_expect(ADDR_STREAM_CFG + 12'(4 * index), 32'h0, $sformatf("STREAM_CFG[%0d]", index));
      reg_expect(ADDR_STREAM_COUNT + 12'(4 * index), 32'h0, $sformatf("STREAM_COUNT[%0d]", index));
    end
    note("reset values checked");

    // Read-only registers ignore writes
    reg_write(ADDR_ID, 32'hFFFF_FFFF);
    reg_expect(ADDR_ID, ID_VALUE, "ID after a write");
    reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
    reg_expect(ADDR_STATUS, 32'h1, "STATUS after a write");
    reg_write(ADDR_BIST, 32'hFFFF_FFFE);
    reg_expect(ADDR_BIST, 32'h0, "BIST after a write without bit 0");
    reg_write(ADDR_IRQ_STATUS, 32'hFFFF_FFFF);
    reg_expect(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS after writing ones");

    // Read-write registers keep their defined bits only
    reg_write(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF);
    reg_expect(ADDR_IRQ_ENABLE, 32'h7, "IRQ_ENABLE after writing ones");
    reg_write(ADDR_IRQ_ENABLE, 32'h5);
    reg_expect(ADDR_IRQ_ENABLE, 32'h5, "IRQ_ENABLE");
    reg_write(ADDR_TIMEOUT, 32'hFFFF_FFFF);
    reg_expect(ADDR_TIMEOUT, 32'h0000_FFFF, "TIMEOUT after writing ones");
    reg_write(ADDR_TIMEOUT + 12'h2, 32'h0000_1234);
    reg_expect(ADDR_TIMEOUT, 32'h0000_1234, "TIMEOUT written with address bits 1:0 set");
    reg_expect(ADDR_ID + 12'h3, ID_VALUE, "ID read with address bits 1:0 set");
    reg_write(ADDR_TIMEOUT, 32'h0);
    reg_write(ADDR_IRQ_ENABLE, 32'h0);
    note("access types checked");

    // Standard bit changes only while the stream is disabled or with its disable, on every stream
    for (stream = 0; stream < STREAMS; stream++) begin
      logic [11:0] address;
      address = ADDR_STREAM_CFG + 12'(4 * stream);
      reg_write(address, 32'h2);
      reg_expect(address, 32'h2, $sformatf("STREAM_CFG[%0d] standard written while disabled", stream));
      reg_write(address, 32'h1);
      reg_expect(address, 32'h1, $sformatf("STREAM_CFG[%0d] standard written with the enable rising", stream));
      reg_write(address, 32'h3);
      reg_expect(address, 32'h1, $sformatf("STREAM_CFG[%0d] standard written while enabled", stream));
      reg_write(address, 32'hFFFF_FFFE);
      reg_expect(address, 32'h2, $sformatf("STREAM_CFG[%0d] standard written with the enable falling", stream));
      reg_write(address, 32'h3);
      reg_expect(address, 32'h3, $sformatf("STREAM_CFG[%0d] enable rising from disabled takes the standard", stream));
      reg_write(address, 32'h0);
      reg_expect(address, 32'h0, $sformatf("STREAM_CFG[%0d] standard written with the enable falling to MPEG-2", stream));
    end
    note("standard bit rule checked on every stream");

    // Unmapped addresses read 0 and ignore writes
    for (int index = 0; index < 26; index++) begin
      logic [11:0] address;
      case (index)
        20, 21: address = ADDR_STREAM_CFG + 12'(4 * (STREAMS + random_below(64 - STREAMS)));
        22, 23: address = ADDR_STREAM_COUNT + 12'(4 * (STREAMS + random_below(64 - STREAMS)));
        24, 25: address = 12'h300 + 12'(4 * random_below(320));
        default: address = unmapped[index];
      endcase
      reg_expect(address, 32'h0, $sformatf("unmapped 0x%h", address));
      reg_write(address, 32'hFFFF_FFFF);
      reg_expect(address, 32'h0, $sformatf("unmapped 0x%h after a write", address));
    end
    reg_expect(ADDR_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after unmapped writes");
    reg_expect(ADDR_TIMEOUT, 32'h0, "TIMEOUT after unmapped writes");
    for (int index = 0; index < STREAMS; index++)
      reg_expect(ADDR_STREAM_CFG + 12'(4 * index), 32'h0, $sformatf("STREAM_CFG[%0d] after unmapped writes", index));
    note("unmapped addresses checked");

    // Traffic fills the counters, then a few beats of a disabled stream
    run_case("small", 1'b1, 0, 0);
    drop_beats = 2 + random_below(4);
    for (int beat = 0; beat < drop_beats; beat++) begin
      logic [95:0] word;
      bit taken;
      word = dropped_beat();
      word[80] = beat == drop_beats - 1;
      if (beat == drop_beats - 1) word[71:64] = 8'h07;
      offer_beat(word, taken);
      if (!taken) fail("dropped beat not taken");
    end
    in_tvalid = 1'b0;
    repeat (20) @(posedge core_clk);
    reg_expect(ADDR_DROP_TOTAL, 32'(dropped_bytes), "DROP_TOTAL after beats of a disabled stream");

    // Writes to STREAM_COUNT of streams 16 and up must not clear the counters of streams 0 to 15
    for (int index = 0; index < STREAMS; index++) begin
      if (stream_errors[index] != 0 || stream_maps[index] != 0) begin
        reg_write(ADDR_STREAM_COUNT + 12'(4 * (index + STREAMS)), 32'hFFFF_FFFF);
        reg_write(ADDR_STREAM_CFG + 12'(4 * (index + STREAMS)), 32'h0);
        reg_expect(ADDR_STREAM_COUNT + 12'(4 * index), {16'(stream_errors[index]), 16'(stream_maps[index])},
                   $sformatf("STREAM_COUNT[%0d] after a write to STREAM_COUNT[%0d]", index, index + STREAMS));
        reg_expect(ADDR_STREAM_CFG + 12'(4 * index), {30'h0, stream_config[index]},
                   $sformatf("STREAM_CFG[%0d] after a write to STREAM_CFG[%0d]", index, index + STREAMS));
      end
    end
    note("stream registers of streams 16 and up checked");

    // Counters clear on any write
    reg_write(ADDR_ERR_TOTAL, 32'hFFFF_FFFF);
    reg_expect(ADDR_ERR_TOTAL, 32'h0, "ERR_TOTAL after a write");
    reg_write(ADDR_MAP_TOTAL, 32'h1);
    reg_expect(ADDR_MAP_TOTAL, 32'h0, "MAP_TOTAL after a write");
    reg_write(ADDR_SEG_TOTAL, 32'h0);
    reg_expect(ADDR_SEG_TOTAL, 32'h0, "SEG_TOTAL after a write");
    reg_write(ADDR_DROP_TOTAL, 32'h5);
    reg_expect(ADDR_DROP_TOTAL, 32'h0, "DROP_TOTAL after a write");
    for (int index = 0; index < STREAMS; index++) begin
      if (stream_errors[index] != 0 || stream_maps[index] != 0) begin
        reg_write(ADDR_STREAM_COUNT + 12'(4 * index), 32'hFFFF_FFFF);
        reg_expect(ADDR_STREAM_COUNT + 12'(4 * index), 32'h0, $sformatf("STREAM_COUNT[%0d] after a write", index));
      end
    end
    note("write-clear counters checked");

    // IRQ_STATUS bits clear only where 1 is written, and drive reg_irq through their enables
    value = {30'h0, maps_received > 0, errors_received > 0};
    if (value == 0) fail("case small gives no record to raise IRQ_STATUS");
    reg_expect(ADDR_IRQ_STATUS, value, "IRQ_STATUS after the case");
    reg_write(ADDR_IRQ_STATUS, 32'h0);
    reg_expect(ADDR_IRQ_STATUS, value, "IRQ_STATUS after writing 0");
    for (int bit_index = 0; bit_index < 2; bit_index++) begin
      if (value[bit_index]) begin
        reg_write(ADDR_IRQ_ENABLE, 32'h1 << bit_index);
        repeat (4) @(posedge reg_clk);
        if (!reg_irq) fail($sformatf("reg_irq low with IRQ_STATUS bit %0d and its enable set", bit_index));
        reg_write(ADDR_IRQ_STATUS, 32'h1 << bit_index);
        value[bit_index] = 1'b0;
        reg_expect(ADDR_IRQ_STATUS, value, $sformatf("IRQ_STATUS after clearing bit %0d", bit_index));
        repeat (4) @(posedge reg_clk);
        if (reg_irq) fail($sformatf("reg_irq high after IRQ_STATUS bit %0d was cleared", bit_index));
      end
    end
    reg_write(ADDR_IRQ_ENABLE, 32'h0);
    note("IRQ_STATUS and reg_irq checked");
  endtask

  // Run selection
  initial begin
    $timeformat(-9, 1, " ns", 12);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_root));
    keep_going = $test$plusargs("keep_going");
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("sram_fault_a=%h", faulty_port_a));
    void'($value$plusargs("sram_fault_b=%h", faulty_port_b));
    faulty_macros = BIST_MACROS'(faulty_port_a | faulty_port_b);
    random_state = random_state ^ (seed * 32'h9E37_79B9);
    if (random_state == 0) random_state = 32'h1;
    clear_received();
    initial_reset();
    note($sformatf("seed %0d, core clock %0.3f ns", seed, core_period_ns));

    case (test_name)
      "workload": test_workload();
      "vc1_escapes": test_vc1_escapes();
      "idle": test_idle();
      // Reset before the full-size case, so that no timeout or picture number carries over
      "errors_mpeg2": begin
        run_case("errors_mpeg2", 1'b1, 0, 0);
        run_case("lone_error", 1'b1, 0, 0);
        initial_reset();
        run_case("mpeg2_full_size", 1'b1, 0, 0);
      end
      "tables": run_case("tables", 1'b1, 0, 0);
      // The VC-1 cases in one run, with a reset before each so that each starts from a cleared block
      "errors_vc1": begin
        run_case("errors_vc1", 1'b1, 0, 0);
        initial_reset();
        run_case("bitplane_reuse", 1'b1, 0, 0);
        initial_reset();
        run_case("vc1_slice_header", 1'b1, 0, 0);
      end
      "bitplanes": run_case("bitplane_reuse", 1'b1, 0, 0);
      "slice_headers": run_case("vc1_slice_header", 1'b1, 0, 0);
      "ordering": begin
        run_case("ordering", 1'b1, 0, 0);
        initial_reset();
        run_case("close_pending", 1'b1, 0, 0);
      end
      "small": run_case("small", 1'b1, 0, 0);
      "reset_core": test_reset_core();
      "reset_reg": test_reset_reg();
      "reset_both": test_reset_both();
      "bist": test_bist();
      "bist_fault": test_bist_fault();
      "backpressure": test_backpressure();
      "registers": test_registers();
      default: fail({"unknown test ", test_name});
    endcase

    note($sformatf("%0d records, %0d beats in, longest register transfer %0d cycles",
                   records_received, accepted_beats, reg_latency_max));
    if (!failed) $display("BENCH PASS");
    $finish;
  end

endmodule
