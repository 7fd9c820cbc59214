// Kasos-TPG top-level testbench
`timescale 1ns / 1ps

module kasos_tpg_tb;

  // register map
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CONTROL = 8'h01;
  localparam logic [7:0] ADDR_STATUS = 8'h02;
  localparam logic [7:0] ADDR_VOTE_THRESHOLD = 8'h03;
  localparam logic [7:0] ADDR_MAX_DRIFT_TIME = 8'h04;
  localparam logic [7:0] ADDR_TZERO_SCALE = 8'h05;
  localparam logic [7:0] ADDR_CONFIG = 8'h06;
  localparam logic [7:0] ADDR_HITS_ACCEPTED = 8'h10;
  localparam logic [7:0] ADDR_FRAMES = 8'h18;
  localparam logic [7:0] ADDR_ROW_OFFSET = 8'h80;
  localparam logic [15:0] ID_VALUE = 16'h4B54;

  // case file operations
  localparam logic [7:0] OP_REGW = 8'h01;
  localparam logic [7:0] OP_REGR = 8'h02;
  localparam logic [7:0] OP_DRIVE = 8'h03;
  localparam logic [7:0] OP_IDLE = 8'h04;
  localparam logic [7:0] OP_SEGMENT = 8'h05;
  localparam logic [7:0] OP_WAIT_IDLE = 8'h06;
  localparam logic [7:0] OP_REGW_ASYNC = 8'h07;
  localparam logic [7:0] OP_FIGURES = 8'h08;
  localparam logic [7:0] OP_RESET = 8'h09;
  localparam logic [7:0] OP_END = 8'hFF;

  // limits
  localparam int STIM_DEPTH = 65536;
  localparam int EXPECT_DEPTH = 16384;
  localparam int SLOTS = 4;
  localparam int ROWS = 64;
  localparam real REG_PERIOD_NS = 50.0;
  localparam int REG_TIMEOUT_CYCLES = 2000;
  localparam int IDLE_TIMEOUT_CYCLES = 50000;
  localparam int WATCHDOG_CYCLES = 1000000;
  localparam int ERROR_LIMIT = 20;

  logic clk = 1'b0;
  logic rst_n;
  logic hit_valid;
  logic hit_sof;
  logic [31:0] hit_data;
  logic stub_valid;
  logic [63:0] stub_data;
  logic reg_clk = 1'b0;
  logic reg_rst_n;
  logic reg_req;
  logic reg_we;
  logic [7:0] reg_addr;
  logic [15:0] reg_wdata;
  logic reg_ack;
  logic [15:0] reg_rdata;
  logic test_mode;
  logic scan_en;
  logic [8:0] scan_in;
  logic [8:0] scan_out;

  kasos_tpg dut (
      .clk(clk),
      .rst_n(rst_n),
      .hit_valid(hit_valid),
      .hit_sof(hit_sof),
      .hit_data(hit_data),
      .stub_valid(stub_valid),
      .stub_data(stub_data),
      .reg_clk(reg_clk),
      .reg_rst_n(reg_rst_n),
      .reg_req(reg_req),
      .reg_we(reg_we),
      .reg_addr(reg_addr),
      .reg_wdata(reg_wdata),
      .reg_ack(reg_ack),
      .reg_rdata(reg_rdata),
      .test_mode(test_mode),
      .scan_en(scan_en),
      .scan_in(scan_in),
      .scan_out(scan_out)
  );

  // clocks
  real period_ns = 12.475;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Start reg_clk at an odd offset from clk.
  initial begin
    #7.3;
    forever #(REG_PERIOD_NS / 2.0) reg_clk = ~reg_clk;
  end

  int cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // error reporting
  int errors = 0;
  int stubs_checked = 0;
  int reads_checked = 0;
  string test_name = "workload";

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL %s: %s (clk cycle %0d, %0t)", test_name, message, cycle, $time);
    $error("%s", message);
    if (errors >= ERROR_LIMIT) begin
      $display("BENCH FAIL %s: stopped after %0d errors", test_name, errors);
      $finish;
    end
  endfunction

  // watchdog
  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    fail($sformatf("watchdog expired after %0d clk cycles", WATCHDOG_CYCLES));
    $finish;
  end

  // case files
  logic [127:0] stim[STIM_DEPTH];
  logic [159:0] expect_mem[EXPECT_DEPTH];
  bit expect_seen[EXPECT_DEPTH];
  int expect_at[bit [39:0]];
  int expect_count = 0;

  // stub port state
  bit stub_checks_on = 0;
  bit segment_active = 0;
  bit segment_pending = 0;
  logic [7:0] segment_id = '0;
  logic [7:0] segment_base = '0;
  logic [7:0] pending_id = '0;
  logic [7:0] pending_base = '0;
  int segment_zero = 0;
  int segment_stubs = 0;
  int latency_min[SLOTS];
  int latency_max[SLOTS];
  int latency_count[SLOTS];

  // Sample outputs at the falling edge, where they hold what the next rising edge sees.
  always @(negedge clk) begin
    if (stub_checks_on) check_stub_port();
  end

  function automatic void check_stub_port();
    int sample_cycle;
    int segment_cycle;
    bit [39:0] key;
    int index;
    logic [159:0] entry;
    logic [63:0] expected;
    int slot;
    int latency;

    sample_cycle = cycle + 1;
    if ($isunknown(stub_valid)) begin
      fail($sformatf("stub_valid is %b", stub_valid));
      return;
    end
    if (stub_valid === 1'b0 && stub_data !== 64'h0) begin
      fail($sformatf("stub_data %h while stub_valid is low", stub_data));
    end
    if (!segment_active) begin
      if (stub_valid) fail($sformatf("stub %h outside any segment", stub_data));
      return;
    end

    segment_cycle = sample_cycle - segment_zero;
    key = {segment_id, segment_cycle[31:0]};
    if (!expect_at.exists(key)) begin
      if (stub_valid) begin
        fail($sformatf("segment %0d cycle %0d: unexpected stub %h", segment_id, segment_cycle,
                       stub_data));
      end
      return;
    end

    index = expect_at[key];
    entry = expect_mem[index];
    expected = entry[63:0];
    expected[63:56] = entry[63:56] + segment_base;
    slot = int'(entry[143:136]);
    expect_seen[index] = 1'b1;
    if (!stub_valid) begin
      fail($sformatf("segment %0d cycle %0d: stub slot %0d of frame offset %0d missing, expected %h",
                     segment_id, segment_cycle, slot, entry[151:144], expected));
    end else if (stub_data !== expected) begin
      fail($sformatf("segment %0d cycle %0d: stub slot %0d of frame offset %0d: expected %h, got %h",
                     segment_id, segment_cycle, slot, entry[151:144], expected, stub_data));
    end else begin
      latency = segment_cycle - int'(entry[127:96]);
      if (latency_count[slot] == 0 || latency < latency_min[slot]) latency_min[slot] = latency;
      if (latency_count[slot] == 0 || latency > latency_max[slot]) latency_max[slot] = latency;
      latency_count[slot]++;
      stubs_checked++;
      segment_stubs++;
    end
  endfunction

  // report the stubs that a segment left unseen
  function automatic void close_segment();
    int missing = 0;
    if (!segment_active) return;
    for (int index = 0; index < expect_count; index++) begin
      if (expect_mem[index][159:152] == segment_id && !expect_seen[index]) begin
        missing++;
        expect_seen[index] = 1'b1;
        fail($sformatf("segment %0d: stub slot %0d of frame offset %0d at cycle %0d never checked",
                       segment_id, expect_mem[index][143:136], expect_mem[index][151:144],
                       expect_mem[index][95:64]));
      end
    end
    $display("segment %0d: base frame %0d, %0d stubs checked, %0d missing", segment_id,
             segment_base, segment_stubs, missing);
    segment_active = 0;
  endfunction

  // start a pending segment at its cycle 0
  function automatic void segment_cycle_begins();
    if (!segment_pending) return;
    close_segment();
    segment_active = 1;
    segment_pending = 0;
    segment_id = pending_id;
    segment_base = pending_base;
    segment_zero = cycle + 1;
    segment_stubs = 0;
  endfunction

  // register port host
  logic ack_sample = 1'b0;
  logic req_sample = 1'b0;
  logic [15:0] rdata_sample = '0;
  bit reg_checks_on = 0;
  bit reg_reset_seen = 0;
  bit xfer_read = 0;
  bit xfer_active = 0;
  bit xfer_acked = 0;
  bit host_abandon = 0;
  bit async_busy = 0;
  bit reg_reset_busy = 0;

  typedef enum {
    XFER_DONE,
    XFER_ABANDONED,
    XFER_TIMEOUT
  } xfer_status_t;

  always @(negedge reg_rst_n) reg_reset_seen = 1;

  // check the handshake rules at every reg_clk edge
  always @(negedge reg_clk) begin
    if (reg_checks_on) begin
      if ($isunknown(reg_ack) || $isunknown(reg_rdata)) begin
        fail($sformatf("reg_ack %b, reg_rdata %h", reg_ack, reg_rdata));
      end else begin
        if (!reg_rst_n && reg_ack) fail("reg_ack high during reg_rst_n");
        if (reg_ack && !ack_sample && !req_sample) fail("reg_ack rose while reg_req was low");
        if (!reg_ack && ack_sample && req_sample && reg_rst_n && !reg_reset_seen) begin
          fail("reg_ack fell while reg_req was high");
        end
        if (reg_rdata !== 16'h0 && !(reg_ack && xfer_read)) begin
          fail($sformatf("reg_rdata %h with reg_ack %b after a %s", reg_rdata, reg_ack,
                         access_name(!xfer_read)));
        end
      end
    end
    ack_sample = reg_ack;
    req_sample = reg_req;
    rdata_sample = reg_rdata;
    reg_reset_seen = !reg_rst_n;
  end

  // Each step acts just after a reg_clk edge, with reg_ack as sampled at that edge.
  task automatic reg_transfer(input bit write, input logic [7:0] addr, input logic [15:0] data,
                              output logic [15:0] rdata, output xfer_status_t status);
    int waited;

    xfer_active = 1;
    xfer_acked = 0;
    rdata = '0;
    @(posedge reg_clk);
    #1;
    xfer_read = !write;
    reg_we = write;
    reg_addr = addr;
    reg_wdata = data;
    reg_req = 1'b1;

    // wait for the acknowledge
    waited = 0;
    forever begin
      @(posedge reg_clk);
      #1;
      if (host_abandon) begin
        reg_req = 1'b0;
        status = XFER_ABANDONED;
        xfer_active = 0;
        return;
      end
      if (ack_sample) break;
      if (rst_n && reg_rst_n) waited++;
      if (waited > REG_TIMEOUT_CYCLES) begin
        fail($sformatf("no reg_ack for the %s of 0x%02h", access_name(write), addr));
        reg_req = 1'b0;
        status = XFER_TIMEOUT;
        xfer_active = 0;
        return;
      end
    end

    // Change the held fields once acknowledged, since the block must have captured them.
    xfer_acked = 1;
    rdata = rdata_sample;
    reg_req = 1'b0;
    reg_we = !write;
    reg_addr = ~addr;
    reg_wdata = ~data;

    // wait for the acknowledge to fall
    waited = 0;
    forever begin
      @(posedge reg_clk);
      #1;
      if (!ack_sample || host_abandon) break;
      waited++;
      if (waited > REG_TIMEOUT_CYCLES) begin
        fail($sformatf("reg_ack stuck high after the %s of 0x%02h", access_name(write), addr));
        status = XFER_TIMEOUT;
        xfer_active = 0;
        return;
      end
    end
    status = XFER_DONE;
    xfer_active = 0;
  endtask

  task automatic reg_write(input logic [7:0] addr, input logic [15:0] data);
    logic [15:0] rdata;
    xfer_status_t status;
    reg_transfer(1'b1, addr, data, rdata, status);
  endtask

  task automatic reg_read(input logic [7:0] addr, output logic [15:0] data);
    xfer_status_t status;
    reg_transfer(1'b0, addr, 16'h0, data, status);
  endtask

  task automatic reg_check(input logic [7:0] addr, input logic [15:0] expected,
                           input logic [15:0] mask, input string what);
    logic [15:0] data;
    reg_read(addr, data);
    reads_checked++;
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("%s: register 0x%02h read %h, expected %h (mask %h)", what, addr, data,
                     expected, mask));
    end
  endtask

  function automatic string access_name(input bit write);
    return write ? "write" : "read";
  endfunction

  task automatic wait_async();
    wait (!async_busy && !reg_reset_busy);
  endtask

  task automatic start_async_write(input logic [7:0] addr, input logic [15:0] data);
    async_busy = 1;
    fork
      begin
        automatic logic [7:0] write_addr = addr;
        automatic logic [15:0] write_data = data;
        reg_write(write_addr, write_data);
        async_busy = 0;
      end
    join_none
  endtask

  // clk-side helpers
  task automatic next_cycle();
    @(posedge clk);
    #1;
  endtask

  task automatic idle_inputs();
    hit_valid = 1'b0;
    hit_sof = 1'b0;
    hit_data = '0;
  endtask

  // Assert both resets from a clk edge and release them after their minimum lengths.
  task automatic reset_both(input int clk_cycles, input int reg_cycles);
    realtime start;
    next_cycle();
    start = $realtime;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    repeat (clk_cycles) next_cycle();
    rst_n = 1'b1;
    while ($realtime - start < reg_cycles * REG_PERIOD_NS) next_cycle();
    reg_rst_n = 1'b1;
    repeat (4) next_cycle();
  endtask

  // case file loading
  function automatic bit load_case(input string directory);
    string stim_name;
    string expect_name;
    int handle;
    bit [39:0] key;

    stim_name = {directory, "/", test_name, ".stim"};
    expect_name = {directory, "/", test_name, ".exp"};
    handle = $fopen(stim_name, "r");
    if (handle == 0) begin
      fail($sformatf("cannot read %s", stim_name));
      return 0;
    end
    $fclose(handle);
    handle = $fopen(expect_name, "r");
    if (handle == 0) begin
      fail($sformatf("cannot read %s", expect_name));
      return 0;
    end
    $fclose(handle);

    // fill with markers that no case line holds
    foreach (stim[index]) stim[index] = '0;
    foreach (expect_mem[index]) expect_mem[index] = '1;
    foreach (expect_seen[index]) expect_seen[index] = 1'b0;
    $readmemh(stim_name, stim);
    $readmemh(expect_name, expect_mem);

    // index the expected stubs by segment and cycle
    expect_count = 0;
    while (expect_count < EXPECT_DEPTH && expect_mem[expect_count] !== '1) begin
      logic [159:0] entry;
      entry = expect_mem[expect_count];
      key = {entry[159:152], entry[95:64]};
      if ($isunknown(entry) || entry[135:128] != 0 || int'(entry[143:136]) >= SLOTS) begin
        fail($sformatf("%s line %0d is malformed", expect_name, expect_count + 2));
        return 0;
      end
      if (expect_at.exists(key)) begin
        fail($sformatf("%s line %0d repeats segment %0d cycle %0d", expect_name,
                       expect_count + 2, entry[159:152], entry[95:64]));
        return 0;
      end
      expect_at[key] = expect_count;
      expect_count++;
    end
    $display("case %s: %0d stubs expected", test_name, expect_count);
    return 1;
  endfunction

  // case file execution
  task automatic run_case();
    logic [127:0] word;
    logic [7:0] op;
    logic [7:0] addr;
    logic [15:0] data;
    logic [15:0] mask;
    logic [63:0] arg;
    logic [15:0] value;
    int line;
    int start;

    next_cycle();
    for (int pc = 0; pc < STIM_DEPTH; pc++) begin
      word = stim[pc];
      op = word[127:120];
      addr = word[119:112];
      data = word[111:96];
      mask = word[95:80];
      arg = word[63:0];
      line = pc + 2;

      if ($isunknown(word)) begin
        fail($sformatf("case line %0d is not hex", line));
        return;
      end

      case (op)
        OP_REGW: begin
          idle_inputs();
          wait_async();
          reg_write(addr, data);
          next_cycle();
        end

        OP_REGR: begin
          idle_inputs();
          wait_async();
          reg_check(addr, data, mask, $sformatf("case line %0d", line));
          next_cycle();
        end

        OP_DRIVE: begin
          segment_cycle_begins();
          hit_sof = arg[33];
          hit_valid = arg[32];
          hit_data = arg[31:0];
          next_cycle();
        end

        OP_IDLE: begin
          idle_inputs();
          for (int count = 0; count < int'(arg[31:0]); count++) begin
            segment_cycle_begins();
            next_cycle();
          end
        end

        OP_SEGMENT: begin
          idle_inputs();
          wait_async();
          reg_read(ADDR_FRAMES, value);
          pending_base = value[7:0];
          pending_id = arg[7:0];
          segment_pending = 1;
          next_cycle();
        end

        OP_WAIT_IDLE: begin
          idle_inputs();
          wait_async();
          start = cycle;
          forever begin
            reg_read(ADDR_STATUS, value);
            if (value[0] == 1'b0 && value[2] == 1'b0) break;
            if (cycle - start > IDLE_TIMEOUT_CYCLES) begin
              fail($sformatf("case line %0d: STATUS %h, still not idle after %0d clk cycles",
                             line, value, IDLE_TIMEOUT_CYCLES));
              break;
            end
          end
          next_cycle();
        end

        OP_REGW_ASYNC: begin
          wait_async();
          start_async_write(addr, data);
        end

        OP_FIGURES: begin
          idle_inputs();
          wait_async();
          reg_read(ADDR_HITS_ACCEPTED, value);
          print_figures(int'(value), int'(arg[31:0]));
          next_cycle();
        end

        OP_RESET: begin
          idle_inputs();
          apply_reset(arg[0], arg[1], int'(arg[31:16]), line);
        end

        OP_END: begin
          idle_inputs();
          wait_async();
          // Watch one more frame latency for stubs that nothing expects.
          repeat (360) next_cycle();
          close_segment();
          for (int index = 0; index < expect_count; index++) begin
            if (!expect_seen[index]) begin
              fail($sformatf("segment %0d never ran: stub slot %0d of frame offset %0d unchecked",
                             expect_mem[index][159:152], expect_mem[index][143:136],
                             expect_mem[index][151:144]));
            end
          end
          return;
        end

        default: begin
          fail($sformatf("case line %0d: unknown operation %02h", line, op));
          return;
        end
      endcase
    end
    fail("the case file has no END");
  endtask

  task automatic apply_reset(input bit clk_domain, input bit reg_domain, input int length,
                             input int line);
    realtime start;
    if (length == 0 || !(clk_domain || reg_domain)) begin
      fail($sformatf("case line %0d: RESET with no length or no reset", line));
      return;
    end

    // rst_n takes clk cycles as IDLE does. reg_rst_n alone runs beside the clk-side operations.
    start = $realtime;
    if (clk_domain) begin
      segment_cycle_begins();
      rst_n = 1'b0;
      if (reg_domain) begin
        reg_reset_busy = 1;
        reg_rst_n = 1'b0;
      end
      repeat (length) next_cycle();
      rst_n = 1'b1;
      // Hold reg_rst_n to its own minimum in the background so that rst_n keeps its cycle.
      if (reg_domain) begin
        fork
          begin
            while ($realtime - start < 4 * REG_PERIOD_NS) next_cycle();
            reg_rst_n = 1'b1;
            reg_reset_busy = 0;
          end
        join_none
      end
    end else begin
      reg_reset_busy = 1;
      reg_rst_n = 1'b0;
      fork
        begin
          automatic realtime hold = length * REG_PERIOD_NS;
          #(hold);
          reg_rst_n = 1'b1;
          reg_reset_busy = 0;
        end
      join_none
    end
  endtask

  task automatic print_figures(input int hits, input int frames);
    int latency = 0;
    int jitter = 0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (latency_count[slot] == 0) continue;
      if (latency_max[slot] > latency) latency = latency_max[slot];
      if (latency_max[slot] - latency_min[slot] > jitter) begin
        jitter = latency_max[slot] - latency_min[slot];
      end
    end
    $display("FIGURE hits_per_frame %0.2f", frames == 0 ? 0.0 : real'(hits) / real'(frames));
    $display("FIGURE latency_max_cycles %0d", latency);
    $display("FIGURE latency_jitter_cycles %0d", jitter);
  endtask

  // directed reset sequences
  typedef enum {
    RESET_REG,
    RESET_REG_HOLD,
    RESET_CLK,
    RESET_CLK_READ,
    RESET_BOTH
  } reset_kind_t;

  localparam logic [15:0] TZERO_SCALE_RESET = 16'h0200;
  localparam logic [15:0] TZERO_SCALE_TEST = 16'h1357;

  logic [15:0] row_model[ROWS];
  int sequence_count = 0;
  realtime ack_delay = 0;
  int transfer_cycles = 0;

  function automatic string kind_name(input reset_kind_t kind);
    case (kind)
      RESET_REG: return "reg_rst_n, request dropped";
      RESET_REG_HOLD: return "reg_rst_n, request held";
      RESET_CLK: return "rst_n, write";
      RESET_CLK_READ: return "rst_n, read";
      default: return "both resets";
    endcase
  endfunction

  // Assert a reset at its minimum length. A host that abandons drops reg_req with it.
  task automatic inject_reset(input reset_kind_t kind);
    realtime start;
    case (kind)
      RESET_REG, RESET_REG_HOLD: begin
        if (kind == RESET_REG) begin
          host_abandon = 1;
          reg_req = 1'b0;
        end
        reg_rst_n = 1'b0;
        #(4 * REG_PERIOD_NS);
        next_cycle();
        reg_rst_n = 1'b1;
      end
      RESET_CLK, RESET_CLK_READ: begin
        next_cycle();
        rst_n = 1'b0;
        repeat (4) next_cycle();
        rst_n = 1'b1;
      end
      default: begin
        next_cycle();
        host_abandon = 1;
        reg_req = 1'b0;
        start = $realtime;
        rst_n = 1'b0;
        reg_rst_n = 1'b0;
        repeat (4) next_cycle();
        rst_n = 1'b1;
        while ($realtime - start < 4 * REG_PERIOD_NS) next_cycle();
        reg_rst_n = 1'b1;
      end
    endcase
  endtask

  // load the rows and measure a clean write
  task automatic prepare_rows();
    realtime raised;
    int start;
    logic [15:0] rdata;
    xfer_status_t status;

    for (int row = 0; row < ROWS; row++) begin
      row_model[row] = 16'h5A00 ^ 16'(row * 16'h0101);
      reg_write(ADDR_ROW_OFFSET + 8'(row), row_model[row]);
    end

    fork
      reg_transfer(1'b1, ADDR_ROW_OFFSET, row_model[0], rdata, status);
      begin
        wait (reg_req === 1'b1);
        raised = $realtime;
        start = cycle;
        wait (reg_ack === 1'b1);
        ack_delay = $realtime - raised;
        wait (!xfer_active);
        transfer_cycles = cycle - start;
      end
    join
    $display("directed: a write takes %0d clk cycles, reg_ack rises %0.1f ns after reg_req",
             transfer_cycles, ack_delay);
  endtask

  // One transfer with a reset asserted into it, then the checks and a clean transfer.
  task automatic reset_in_transfer(input reset_kind_t kind, input int trigger, input real delay,
                                   output string outcome);
    int row;
    logic [7:0] addr;
    logic [15:0] old_value;
    logic [15:0] new_value;
    logic [15:0] value;
    logic [15:0] rdata;
    xfer_status_t status;
    bit acked;
    string what;

    row = sequence_count % ROWS;
    sequence_count++;
    addr = ADDR_ROW_OFFSET + 8'(row);
    old_value = row_model[row];
    new_value = ~old_value;
    what = $sformatf("%s, trigger %0d", kind_name(kind), trigger);
    host_abandon = 0;
    if (kind == RESET_CLK_READ) reg_write(ADDR_TZERO_SCALE, TZERO_SCALE_TEST);

    fork
      begin
        if (kind == RESET_CLK_READ) reg_transfer(1'b0, ADDR_TZERO_SCALE, 16'h0, rdata, status);
        else reg_transfer(1'b1, addr, new_value, rdata, status);
      end
      begin
        wait (reg_req === 1'b1);
        case (trigger)
          -1: wait (reg_ack === 1'b1 || !xfer_active);
          -2: wait (xfer_acked || !xfer_active);
          default: ;
        endcase
        if (trigger < 0) #(delay);
        else begin
          #(delay);
          repeat (trigger) next_cycle();
        end
        inject_reset(kind);
      end
    join
    wait (!xfer_active);
    acked = xfer_acked;
    host_abandon = 0;

    case (kind)
      RESET_CLK, RESET_REG_HOLD: begin
        if (status != XFER_DONE) fail($sformatf("%s: the transfer did not complete", what));
      end
      RESET_CLK_READ: begin
        reads_checked++;
        if (status != XFER_DONE) fail($sformatf("%s: the transfer did not complete", what));
        else if (rdata !== TZERO_SCALE_TEST && rdata !== TZERO_SCALE_RESET) begin
          fail($sformatf("%s: TZERO_SCALE read %h, expected %h or %h", what, rdata,
                         TZERO_SCALE_TEST, TZERO_SCALE_RESET));
        end
      end
      default: ;
    endcase

    // the row holds the whole new value or the old one
    reg_read(addr, value);
    reads_checked++;
    if (kind == RESET_CLK_READ) outcome = rdata === TZERO_SCALE_RESET ? "after" : "before";
    else outcome = value === new_value ? "new" : "old";
    if (kind == RESET_CLK_READ) begin
      if (value !== old_value) fail($sformatf("%s: row %0d read %h, expected %h", what, row,
                                              value, old_value));
    end else if (kind == RESET_CLK || kind == RESET_REG_HOLD || acked) begin
      if (value !== new_value) begin
        fail($sformatf("%s: row %0d read %h, expected the new value %h", what, row, value,
                       new_value));
      end
    end else if (value !== new_value && value !== old_value) begin
      fail($sformatf("%s: row %0d read %h, expected the old %h or the new %h", what, row,
                     value, old_value, new_value));
    end
    row_model[row] = value;

    // a clean transfer works afterwards
    row_model[row] = value ^ 16'h0FF0;
    reg_write(addr, row_model[row]);
    reg_check(addr, row_model[row], 16'hFFFF, $sformatf("%s, the next transfer", what));
  endtask

  task automatic check_rows(input string what);
    for (int row = 0; row < ROWS; row++) begin
      reg_check(ADDR_ROW_OFFSET + 8'(row), row_model[row], 16'hFFFF, what);
    end
  endtask

  // registers cleared by rst_n, and tables and ID that it keeps
  task automatic check_reset_values(input string what);
    logic [15:0] value;
    reg_check(ADDR_ID, ID_VALUE, 16'hFFFF, what);
    reg_check(ADDR_CONTROL, 16'h0000, 16'hFFFF, what);
    reg_check(ADDR_STATUS, 16'h0000, 16'hFFFF, what);
    reg_check(ADDR_VOTE_THRESHOLD, 16'h0003, 16'hFFFF, what);
    reg_check(ADDR_MAX_DRIFT_TIME, 16'h01FF, 16'hFFFF, what);
    reg_check(ADDR_TZERO_SCALE, TZERO_SCALE_RESET, 16'hFFFF, what);
    reg_read(ADDR_CONFIG, value);
    reads_checked++;
    if (value[15:2] != 0 || value[1:0] == 0) fail($sformatf("%s: CONFIG reads %h", what, value));
    for (int addr = 16; addr <= 24; addr++) reg_check(8'(addr), 16'h0, 16'hFFFF, what);
  endtask

  // A request raised while a reset is low is taken after it ends.
  task automatic access_after_reset(input reset_kind_t kind, input int clk_cycles);
    logic [15:0] rdata;
    xfer_status_t status;
    realtime start;
    string what;

    case (kind)
      RESET_CLK: what = "access after rst_n";
      RESET_REG: what = "access after reg_rst_n";
      default: what = "access after both resets";
    endcase
    reg_write(ADDR_TZERO_SCALE, TZERO_SCALE_TEST);
    reg_write(ADDR_VOTE_THRESHOLD, 16'h000C);
    host_abandon = 0;

    // a read of a cleared register sees its reset value
    if (kind == RESET_CLK) begin
      next_cycle();
      rst_n = 1'b0;
      fork
        reg_transfer(1'b0, ADDR_TZERO_SCALE, 16'h0, rdata, status);
        begin
          repeat (clk_cycles) next_cycle();
          rst_n = 1'b1;
        end
      join
      reads_checked++;
      if (status != XFER_DONE || rdata !== TZERO_SCALE_RESET) begin
        fail($sformatf("%s of %0d cycles: TZERO_SCALE read %h, expected %h", what, clk_cycles,
                       rdata, TZERO_SCALE_RESET));
      end
    end

    // a write lands on top of the reset values
    next_cycle();
    start = $realtime;
    if (kind != RESET_REG) rst_n = 1'b0;
    if (kind != RESET_CLK) reg_rst_n = 1'b0;
    fork
      reg_transfer(1'b1, ADDR_VOTE_THRESHOLD, 16'h0009, rdata, status);
      begin
        repeat (clk_cycles) next_cycle();
        rst_n = 1'b1;
        while ($realtime - start < 4 * REG_PERIOD_NS && !reg_rst_n) next_cycle();
        reg_rst_n = 1'b1;
      end
    join
    if (status != XFER_DONE) fail($sformatf("%s: the held write did not complete", what));
    reg_check(ADDR_VOTE_THRESHOLD, 16'h0009, 16'hFFFF, what);
    reg_check(ADDR_TZERO_SCALE, kind == RESET_REG ? TZERO_SCALE_TEST : TZERO_SCALE_RESET,
              16'hFFFF, what);
    reg_check(ADDR_ID, ID_VALUE, 16'hFFFF, what);
    $display("directed: %s of %0d clk cycles completed", what, clk_cycles);
  endtask

  task automatic run_resets();
    string outcome;
    string phase_names[6];
    int triggers[6];
    real delays[6];
    reset_kind_t kinds[5];

    $display("directed: reset sequences");
    prepare_rows();

    // reset values, and what reg_rst_n alone keeps
    reset_both(4, 4);
    check_reset_values("after both resets");
    reg_write(ADDR_TZERO_SCALE, TZERO_SCALE_TEST);
    next_cycle();
    reg_rst_n = 1'b0;
    #(4 * REG_PERIOD_NS);
    reg_rst_n = 1'b1;
    reg_check(ADDR_TZERO_SCALE, TZERO_SCALE_TEST, 16'hFFFF, "after reg_rst_n alone");
    next_cycle();
    rst_n = 1'b0;
    repeat (4) next_cycle();
    rst_n = 1'b1;
    check_reset_values("after rst_n alone");
    check_rows("tables after the resets");
    $display("directed: reset values and kept registers checked");

    // phases of a transfer, found from the reg_req and reg_ack edges
    phase_names = '{"request raised", "request synchronized", "access made",
                    "acknowledge rising", "acknowledge high", "request dropped"};
    triggers = '{0, 0, 0, 0, -1, -2};
    delays = '{1.0, 0.35 * ack_delay, 0.6 * ack_delay, ack_delay - 20.0, 10.0, 1.0};
    kinds = '{RESET_REG, RESET_REG_HOLD, RESET_CLK, RESET_CLK_READ, RESET_BOTH};
    foreach (kinds[kind]) begin
      foreach (phase_names[phase]) begin
        reset_in_transfer(kinds[kind], triggers[phase], delays[phase], outcome);
        if (kinds[kind] == RESET_CLK_READ) outcome = {"access ", outcome, " the reset"};
        else outcome = {outcome, " value"};
        $display("directed: %s at %s: %s", kind_name(kinds[kind]), phase_names[phase], outcome);
      end
    end
    check_rows("tables after the phase sequences");

    // accesses in the first cycles after each reset
    access_after_reset(RESET_CLK, 4);
    access_after_reset(RESET_CLK, 40);
    access_after_reset(RESET_REG, 16);
    access_after_reset(RESET_BOTH, 4);
    access_after_reset(RESET_BOTH, 40);
    check_rows("tables at the end");
  endtask

  // assert a reset after every clk cycle of a write in turn
  task automatic run_reset_sweep();
    string outcome;
    string outcomes;
    reset_kind_t kinds[4];

    $display("directed: reset sweep");
    prepare_rows();
    kinds = '{RESET_REG, RESET_REG_HOLD, RESET_CLK, RESET_BOTH};
    foreach (kinds[kind]) begin
      outcomes = "";
      for (int offset = 0; offset <= transfer_cycles + 2; offset++) begin
        reset_in_transfer(kinds[kind], offset, 1.0, outcome);
        outcomes = {outcomes, outcome.substr(0, 0)};
      end
      $display("directed: %s at clk offsets 0 to %0d: %s", kind_name(kinds[kind]),
               transfer_cycles + 2, outcomes);
    end
    check_rows("tables after the sweep");
  endtask

  // main sequence
  initial begin
    string directory;

    // Start the resets high and drop them, so that the falling edge clears any start state.
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    idle_inputs();
    foreach (latency_count[slot]) begin
      latency_min[slot] = 0;
      latency_max[slot] = 0;
      latency_count[slot] = 0;
    end
    void'($value$plusargs("test=%s", test_name));
    directory = "tests/cases";
    void'($value$plusargs("cases=%s", directory));
    #1;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    $display("test %s, clk period %0.3f ns", test_name, period_ns);

    // power-up reset
    repeat (2) @(posedge clk);
    stub_checks_on = 1;
    reg_checks_on = 1;
    reset_both(8, 6);

    if (test_name == "resets") begin
      run_resets();
      reset_both(8, 6);
    end else if (test_name == "reset_sweep") begin
      run_reset_sweep();
      reset_both(8, 6);
    end

    if (load_case(directory)) run_case();

    $display("summary: %0d stubs checked, %0d register reads checked, %0d clk cycles",
             stubs_checked, reads_checked, cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    end
    $finish;
  end

endmodule
