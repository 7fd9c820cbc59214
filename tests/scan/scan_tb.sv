// Kasos-TPG scan shift and exit from shift
`timescale 1ns / 1ps

module kasos_tpg_scan_tb;

  localparam int CHAINS = 9;
  localparam real SHIFT_PERIOD_NS = 50.0;
  localparam real CLK_PERIOD_NS = 12.475;
  localparam real REG_PERIOD_NS = 50.0;
  localparam int WALK_BITS = 32;
  localparam int EXTRA_BITS = 40;
  localparam int REG_TIMEOUT_CYCLES = 200;
  localparam int ERROR_LIMIT = 20;
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [15:0] ID_VALUE = 16'h4B54;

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
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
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

  // clocks in phase at the shift period, clk at its own period after shift
  real clk_half = SHIFT_PERIOD_NS / 2.0;

  initial forever #(clk_half) clk = ~clk;
  initial forever #(REG_PERIOD_NS / 2.0) reg_clk = ~reg_clk;

  // error reporting
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    $display("scan: FAIL %s (%0t)", message, $time);
    $error("%s", message);
    if (errors >= ERROR_LIMIT) begin
      $display("scan: FAIL, stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  // Give each chain its walking one at a place of its own, so that two
  // chains of one length crossed at their ends do not pass.
  function automatic logic pattern_bit(input int chain, input int index);
    if (index < WALK_BITS) return 1'(index == 4 + 3 * chain);
    return 1'((index + chain) % 2);
  endfunction

  // chain lengths from the chain file
  int length[CHAINS];
  int longest = 0;

  function automatic bit read_lengths();
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        fail($sformatf("no length given for chain %0d", chain));
        return 0;
      end
      if (length[chain] < 1) begin
        fail($sformatf("chain %0d has length %0d", chain, length[chain]));
        return 0;
      end
      if (length[chain] > longest) longest = length[chain];
    end
    return 1;
  endfunction

  // Shift the patterns in and compare each chain's output with its input
  // delayed by the chain's length.
  task automatic shift_patterns();
    int pattern_bits;
    int last_edge;
    int mismatches[CHAINS];
    int compared[CHAINS];
    int index;
    logic out_bit;

    pattern_bits = longest + EXTRA_BITS;
    last_edge = pattern_bits + longest - 1;
    foreach (mismatches[chain]) begin
      mismatches[chain] = 0;
      compared[chain] = 0;
    end
    $display("scan: shifting %0d pattern bits through chains of up to %0d flip-flops",
             pattern_bits, longest);

    // read what the last rising edge left at the outputs, then drive the next bit
    for (int edge_index = 0; edge_index <= last_edge; edge_index++) begin
      @(negedge clk);
      if (edge_index > 0) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          index = edge_index - length[chain];
          if (index < 0 || index >= pattern_bits) continue;
          out_bit = scan_out[chain];
          compared[chain]++;
          if (out_bit !== pattern_bit(chain, index)) begin
            mismatches[chain]++;
            if (mismatches[chain] == 1) begin
              fail($sformatf("chain %0d: pattern bit %0d reads %b at scan_out after %0d cycles, expected %b",
                             chain, index, out_bit, length[chain], pattern_bit(chain, index)));
            end
          end
        end
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = edge_index < pattern_bits ? pattern_bit(chain, edge_index) : 1'b0;
      end
      if (edge_index % 500 == 0) $display("scan: shift cycle %0d of %0d", edge_index, last_edge);
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] == 0 && compared[chain] == pattern_bits) begin
        $display("scan: chain %0d: %0d flip-flops, %0d bits out after %0d cycles", chain,
                 length[chain], compared[chain], length[chain]);
      end else begin
        fail($sformatf("chain %0d: %0d flip-flops, %0d of %0d bits wrong", chain, length[chain],
                       mismatches[chain], compared[chain]));
      end
    end
  endtask

  // register port host
  task automatic reg_read(input logic [7:0] addr, output logic [15:0] data);
    int waited;
    data = 'x;
    @(posedge reg_clk);
    #1;
    reg_we = 1'b0;
    reg_addr = addr;
    reg_req = 1'b1;

    // wait for the acknowledge
    waited = 0;
    do begin
      @(posedge reg_clk);
      #1;
      waited++;
    end while (reg_ack !== 1'b1 && waited < REG_TIMEOUT_CYCLES);
    if (reg_ack !== 1'b1) begin
      fail($sformatf("no reg_ack for the read of 0x%02h", addr));
      reg_req = 1'b0;
      return;
    end
    data = reg_rdata;
    reg_req = 1'b0;

    // wait for the acknowledge to fall
    waited = 0;
    do begin
      @(posedge reg_clk);
      #1;
      waited++;
    end while (reg_ack !== 1'b0 && waited < REG_TIMEOUT_CYCLES);
    if (reg_ack !== 1'b0) fail($sformatf("reg_ack stuck after the read of 0x%02h", addr));
  endtask

  // outputs after leaving shift: known, and no stub with ENABLE cleared
  bit exit_checks_on = 0;

  always @(negedge clk) begin
    if (exit_checks_on && (stub_valid !== 1'b0 || stub_data !== 64'h0)) begin
      fail($sformatf("after shift: stub_valid %b, stub_data %h", stub_valid, stub_data));
    end
  end

  always @(negedge reg_clk) begin
    if (exit_checks_on && ($isunknown(reg_ack) || $isunknown(reg_rdata))) begin
      fail($sformatf("after shift: reg_ack %b, reg_rdata %h", reg_ack, reg_rdata));
    end
  end

  // Leave shift as the interface requires: both resets low while test_mode falls.
  task automatic leave_shift();
    logic [15:0] value;

    @(negedge clk);
    scan_en = 1'b0;
    scan_in = '0;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    @(negedge clk);
    test_mode = 1'b0;
    clk_half = CLK_PERIOD_NS / 2.0;
    $display("scan: leaving shift, resets low while test_mode falls");

    // hold each reset for its minimum length
    fork
      begin
        repeat (4) @(posedge clk);
        #1;
        rst_n = 1'b1;
      end
      begin
        #(4 * REG_PERIOD_NS);
        reg_rst_n = 1'b1;
      end
    join
    repeat (3) @(posedge reg_clk);
    exit_checks_on = 1;

    // one register access through the port
    reg_read(ADDR_ID, value);
    if (value !== ID_VALUE) begin
      fail($sformatf("after shift: ID reads %h, expected %h", value, ID_VALUE));
    end else begin
      $display("scan: after shift, ID reads %h", value);
    end
    repeat (20) @(posedge clk);
  endtask

  // main sequence
  initial begin
    $display("scan: shift mode, both clocks at %0.1f ns, resets held high", SHIFT_PERIOD_NS);
    if (read_lengths()) begin
      shift_patterns();
      leave_shift();
    end
    if (errors == 0) $display("scan: PASS");
    else $display("scan: FAIL, %0d errors", errors);
    $finish;
  end

endmodule
