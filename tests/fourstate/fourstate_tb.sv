// Kasos-TPG four-state run from an unknown start
`timescale 1ns / 1ps

module kasos_tpg_fourstate_tb;

  // register map
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_HITS_ACCEPTED = 8'h10;
  localparam logic [7:0] ADDR_STUBS_SENT = 8'h15;
  localparam logic [7:0] ADDR_FRAMES = 8'h18;
  localparam logic [15:0] ID_VALUE = 16'h4B54;

  // case file operations
  localparam logic [7:0] OP_REGW = 8'h01;
  localparam logic [7:0] OP_REGR = 8'h02;
  localparam logic [7:0] OP_DRIVE = 8'h03;
  localparam logic [7:0] OP_IDLE = 8'h04;
  localparam logic [7:0] OP_SEGMENT = 8'h05;

  // timing and limits
  localparam real CLK_PERIOD_NS = 12.475;
  localparam real REG_PERIOD_NS = 50.0;
  localparam int STIM_DEPTH = 65536;
  localparam int REG_TIMEOUT_CYCLES = 200;
  localparam int DRAIN_CYCLES = 360;
  localparam int WATCHDOG_CYCLES = 200000;
  localparam int ERROR_LIMIT = 10;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic hit_valid = 1'b0;
  logic hit_sof = 1'b0;
  logic [31:0] hit_data = '0;
  logic stub_valid;
  logic [63:0] stub_data;
  logic reg_clk = 1'b0;
  logic reg_rst_n = 1'b1;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [15:0] reg_wdata = '0;
  logic reg_ack;
  logic [15:0] reg_rdata;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [8:0] scan_in = '0;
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
  always #(CLK_PERIOD_NS / 2.0) clk = ~clk;

  initial begin
    #7.3;
    forever #(REG_PERIOD_NS / 2.0) reg_clk = ~reg_clk;
  end

  int cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // error reporting
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    $display("fourstate: FAIL %s (clk cycle %0d, %0t)", message, cycle, $time);
    $error("%s", message);
    if (errors >= ERROR_LIMIT) begin
      $display("fourstate: FAIL, stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    fail($sformatf("watchdog expired after %0d clk cycles", WATCHDOG_CYCLES));
    $finish;
  end

  // Sample the outputs at the falling edge, once reset has acted on their domain.
  bit clk_checks_on = 0;
  bit reg_checks_on = 0;
  int clk_cycles_checked = 0;
  int reg_cycles_checked = 0;
  int stubs_seen = 0;

  always @(negedge clk) begin
    if (clk_checks_on) begin
      clk_cycles_checked++;
      if ($isunknown(stub_valid) || $isunknown(stub_data)) begin
        fail($sformatf("stub_valid %b, stub_data %h", stub_valid, stub_data));
      end else if (stub_valid) begin
        stubs_seen++;
      end
    end
  end

  always @(negedge reg_clk) begin
    if (reg_checks_on) begin
      reg_cycles_checked++;
      if ($isunknown(reg_ack) || $isunknown(reg_rdata)) begin
        fail($sformatf("reg_ack %b, reg_rdata %h", reg_ack, reg_rdata));
      end
    end
  end

  // register port host
  task automatic reg_transfer(input bit write, input logic [7:0] addr, input logic [15:0] data,
                              output logic [15:0] rdata);
    int waited;
    rdata = 'x;
    @(posedge reg_clk);
    #1;
    reg_we = write;
    reg_addr = addr;
    reg_wdata = data;
    reg_req = 1'b1;

    // wait for the acknowledge
    waited = 0;
    do begin
      @(posedge reg_clk);
      #1;
      waited++;
    end while (reg_ack !== 1'b1 && waited < REG_TIMEOUT_CYCLES);
    if (reg_ack !== 1'b1) begin
      fail($sformatf("no reg_ack for the %s of 0x%02h", write ? "write" : "read", addr));
      reg_req = 1'b0;
      return;
    end
    rdata = reg_rdata;
    reg_req = 1'b0;

    // wait for the acknowledge to fall
    waited = 0;
    do begin
      @(posedge reg_clk);
      #1;
      waited++;
    end while (reg_ack !== 1'b0 && waited < REG_TIMEOUT_CYCLES);
    if (reg_ack !== 1'b0) fail($sformatf("reg_ack stuck after the access of 0x%02h", addr));
  endtask

  task automatic reg_write(input logic [7:0] addr, input logic [15:0] data);
    logic [15:0] rdata;
    reg_transfer(1'b1, addr, data, rdata);
  endtask

  task automatic reg_read(input logic [7:0] addr, output logic [15:0] data);
    reg_transfer(1'b0, addr, 16'h0, data);
  endtask

  // Drop both resets together and release each after its minimum length.
  task automatic apply_resets();
    rst_n = 1'b0;
    reg_rst_n = 1'b0;

    // The resets act asynchronously, so the outputs are known before any clock edge.
    // Wait 3 ns, past the unit delay of the cell models and short of the first edge.
    #3;
    if ($isunknown({stub_valid, stub_data, reg_ack, reg_rdata})) begin
      fail($sformatf("as the resets fall: stub_valid %b, stub_data %h, reg_ack %b, reg_rdata %h",
                     stub_valid, stub_data, reg_ack, reg_rdata));
    end

    fork
      begin
        @(posedge clk);
        clk_checks_on = 1;
        repeat (3) @(posedge clk);
        #1;
        rst_n = 1'b1;
      end
      begin
        @(posedge reg_clk);
        reg_checks_on = 1;
      end
      begin
        #(4 * REG_PERIOD_NS);
        reg_rst_n = 1'b1;
      end
    join
    $display("fourstate: resets released at clk cycle %0d, outputs checked from then on", cycle);
  endtask

  // case file
  logic [127:0] stim[STIM_DEPTH];

  task automatic run_frames(input string stim_name, input int frames);
    logic [127:0] word;
    logic [7:0] op;
    logic [15:0] value;
    int handle;
    int writes = 0;
    int started = 0;

    handle = $fopen(stim_name, "r");
    if (handle == 0) begin
      fail($sformatf("cannot read %s", stim_name));
      return;
    end
    $fclose(handle);
    foreach (stim[index]) stim[index] = 'x;
    $readmemh(stim_name, stim);

    for (int pc = 0; pc < STIM_DEPTH; pc++) begin
      word = stim[pc];
      op = word[127:120];
      if ($isunknown(word)) begin
        fail($sformatf("%s line %0d is not hex or the file ended", stim_name, pc + 2));
        return;
      end
      case (op)
        OP_REGW: begin
          reg_write(word[119:112], word[111:96]);
          writes++;
        end
        OP_REGR: begin
          reg_read(word[119:112], value);
          if ((value & word[95:80]) !== (word[111:96] & word[95:80])) begin
            fail($sformatf("register 0x%02h read %h, expected %h", word[119:112], value,
                           word[111:96]));
          end
        end
        OP_SEGMENT: begin
          reg_read(ADDR_FRAMES, value);
          $display("fourstate: %0d register writes made, FRAMES reads %h", writes, value);
        end
        OP_DRIVE: begin
          if (word[33]) begin
            if (started == frames) return;
            started++;
            $display("fourstate: frame %0d starts at clk cycle %0d", started, cycle + 1);
          end
          hit_sof = word[33];
          hit_valid = word[32];
          hit_data = word[31:0];
          @(posedge clk);
          #1;
          hit_sof = 1'b0;
          hit_valid = 1'b0;
          hit_data = '0;
        end
        OP_IDLE: begin
          repeat (int'(word[31:0])) @(posedge clk);
          #1;
        end
        default: begin
          fail($sformatf("%s line %0d: operation %02h is not used here", stim_name, pc + 2, op));
          return;
        end
      endcase
    end
  endtask

  // main sequence
  initial begin
    string stim_name;
    int frames;
    logic [15:0] value;

    stim_name = "tests/cases/workload.stim";
    void'($value$plusargs("stim=%s", stim_name));
    frames = 4;
    void'($value$plusargs("frames=%d", frames));
    $display("fourstate: start from an unknown state, %0d frames of %s", frames, stim_name);

    // Drop the resets at once, before any clock edge meets the unknown state.
    #1;
    apply_resets();
    repeat (4) @(posedge clk);

    run_frames(stim_name, frames);

    // drain the last frame's stubs
    repeat (DRAIN_CYCLES) @(posedge clk);
    #1;

    // read back through the port
    reg_read(ADDR_ID, value);
    if (value !== ID_VALUE) fail($sformatf("ID reads %h, expected %h", value, ID_VALUE));
    reg_read(ADDR_HITS_ACCEPTED, value);
    $display("fourstate: HITS_ACCEPTED reads %h", value);
    reg_read(ADDR_STUBS_SENT, value);
    $display("fourstate: STUBS_SENT reads %h, %0d stubs seen at the port", value, stubs_seen);
    if (value !== 16'(stubs_seen)) fail("STUBS_SENT differs from the stubs seen at the port");
    if (stubs_seen == 0) fail("no stub left the block");

    $display("fourstate: %0d clk and %0d reg_clk cycles checked", clk_cycles_checked,
             reg_cycles_checked);
    if (errors == 0) $display("fourstate: PASS");
    else $display("fourstate: FAIL, %0d errors", errors);
    $finish;
  end

endmodule
