// Kasos-TPG bound checks
`timescale 1ns / 1ps

// Frame phase of kasos_hit_input against its status outputs
module kasos_frame_phase_check (
    input logic clk,
    input logic rst_n,
    input logic hit_sof,
    input logic resync,
    input logic aligned,
    input logic resync_pending
);

  localparam int FRAME_CYCLES = 128;
  localparam int MESSAGE_LIMIT = 10;

  // reference state of the cycle after each edge, phase -1 while waiting
  int phase = -1;
  bit pending = 1'b0;
  bit armed = 1'b0;
  int resync_cycle = -1;
  int waiting = 0;
  bit after_reset = 1'b0;
  int mismatches = 0;
  int gapless_restarts = 0;
  string found;
  longint cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase = -1;
      pending = 1'b0;
      armed = 1'b1;
      resync_cycle = -1;
      waiting = 0;
      after_reset = 1'b1;
    end else begin
      // count a RESYNC only while a frame runs and none is pending
      if (resync && phase >= 0 && !pending) begin
        pending = 1'b1;
        resync_cycle = phase;
      end

      // step the phase, then end or restart at the frame's last cycle
      if (phase >= 0 && phase < FRAME_CYCLES - 1) begin
        phase++;
      end else if (phase == FRAME_CYCLES - 1 && !pending) begin
        phase = 0;
      end else if (hit_sof) begin
        report_start();
        phase = 0;
        pending = 1'b0;
        waiting = 0;
        after_reset = 1'b0;
      end else begin
        phase = -1;
        waiting++;
      end
    end
  end

  // report each start from waiting, in the clk cycle numbers of the bench
  function automatic void report_start();
    string cause;
    if (after_reset) cause = "the reset";
    else cause = $sformatf("a resynchronized end (RESYNC in frame cycle %0d)", resync_cycle);
    if (!after_reset && waiting == 0) gapless_restarts++;
    $display("frame phase: clk cycle %0d starts a frame %0d cycles after %s", cycle + 1, waiting,
             cause);
  endfunction

  // compare mid-cycle, where the outputs have settled
  always @(negedge clk) begin
    if (armed && rst_n === 1'b1) begin
      if (aligned !== (phase >= 0) || resync_pending !== pending) begin
        mismatches++;
        found = $sformatf("ALIGNED %b RESYNC_PENDING %b, expected %b %b", aligned, resync_pending,
                          phase >= 0, pending);
        if (mismatches <= MESSAGE_LIMIT) begin
          $error("frame phase: clk cycle %0d, frame cycle %0d: %s", cycle, phase, found);
        end
      end
    end
  end

  // The restarts case must reach a restart with no gap, which the bench's
  // timing decides, so fail if none was seen.
  final begin
    string test;
    if ($value$plusargs("test=%s", test) && test == "restarts" && gapless_restarts == 0) begin
      $error("frame phase: the restarts case gave no restart right at a resynchronized end");
    end
  end

endmodule

// Access enable of kasos_reg_port against the clk edges
module kasos_access_edge_check (
    input logic clk,
    input logic rst_n,
    input logic access
);

  localparam int MESSAGE_LIMIT = 10;

  realtime edge_time = -1.0;
  int late_changes = 0;
  int falls_in_access = 0;

  always @(posedge clk) edge_time = $realtime;

  // Skip changes before the first clk edge, since the start-up reset may
  // clear an access that no edge has made.
  always @(access) begin
    if (edge_time >= 0.0 && $realtime != edge_time) begin
      late_changes++;
      if (late_changes <= MESSAGE_LIMIT) begin
        $error("register port: access went to %b at %0.3f ns, %0.3f ns after the clk edge",
               access, $realtime, $realtime - edge_time);
      end
    end
  end

  // note each rst_n fall inside an access cycle
  always @(negedge rst_n) begin
    if (access === 1'b1) begin
      falls_in_access++;
      $display("register port: rst_n fell in an access cycle at %0.3f ns", $realtime);
    end
  end

  // The restarts case must put an rst_n fall inside an access cycle, which the
  // bench's reg_clk phase decides, so fail if none was seen.
  final begin
    string test;
    if ($value$plusargs("test=%s", test) && test == "restarts" && falls_in_access == 0) begin
      $error("register port: the restarts case put no rst_n fall inside an access cycle");
    end
  end

endmodule

// BUSY of kasos_regfile against the spans of enabled frames, every clk cycle
module kasos_busy_check #(
    parameter int ENGINES = 2
) (
    input logic clk,
    input logic rst_n,
    input logic enable,
    input logic aligned,
    input logic busy
);

  localparam int FRAME_CYCLES = 128;
  localparam int MESSAGE_LIMIT = 10;

  // An enabled frame's BUSY runs from its cycle 0 through the cycle that
  // begins at the edge where its last stub slot is sampled, SLOT_CYCLE +
  // ENGINES - 1 (interface specification, sections Registers and Stub output).
  localparam int SLOT_CYCLE = 350;
  localparam int LAST_SLOT = SLOT_CYCLE + ENGINES - 1;

  // Frames start where ALIGNED rises and every FRAME_CYCLES cycles while it
  // stays high; the frame-phase check holds ALIGNED to its own model.
  int phase = -1;
  bit armed = 1'b0;
  int busy_left = 0;
  longint enabled_start = -1;
  int mismatches = 0;
  int handovers [int];
  longint cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  always @(negedge rst_n) clear();

  // compare mid-cycle, where the outputs have settled; a reset that is low
  // from the start gives no falling edge, so clear here too
  always @(negedge clk) begin
    if (rst_n !== 1'b1) begin
      clear();
    end else if (armed) begin
      if (aligned !== 1'b1) phase = -1;
      else if (phase < 0) phase = 0;
      else phase = (phase + 1) % FRAME_CYCLES;

      // a frame takes ENABLE as it is in its cycle 0
      if (phase == 0 && enable === 1'b1) begin
        report_handover();
        enabled_start = cycle;
        if (busy_left < LAST_SLOT + 1) busy_left = LAST_SLOT + 1;
      end
      if (busy !== (busy_left > 0)) begin
        mismatches++;
        if (mismatches <= MESSAGE_LIMIT) begin
          $error("busy: clk cycle %0d, frame cycle %0d: BUSY %b, expected %b", cycle, phase, busy,
                 busy_left > 0);
        end
      end
      if (busy_left > 0) busy_left--;
    end
  end

  function automatic void clear();
    phase = -1;
    armed = 1'b1;
    busy_left = 0;
    enabled_start = -1;
  endfunction

  // note each enabled frame that starts from two cycles before to one cycle
  // after the last stub slot of the enabled frame before it
  function automatic void report_handover();
    longint offset;
    if (enabled_start < 0) return;
    offset = cycle - enabled_start - LAST_SLOT;
    if (offset >= -2 && offset <= 1) begin
      handovers[int'(offset)] = handovers.exists(int'(offset)) ? handovers[int'(offset)] + 1 : 1;
      $display("busy: clk cycle %0d starts an enabled frame %0d cycles from the last stub slot of the one before",
               cycle, offset);
    end
  endfunction

  // The handover case must start enabled frames at each of those offsets.
  final begin
    string test;
    if ($value$plusargs("test=%s", test) && test == "handover") begin
      for (int offset = -2; offset <= 1; offset++) begin
        if (!handovers.exists(offset)) begin
          $error("busy: the handover case started no enabled frame %0d cycles from the last stub slot of the one before",
                 offset);
        end
      end
    end
  end

endmodule

bind kasos_hit_input kasos_frame_phase_check u_frame_phase_check (
    .clk(clk),
    .rst_n(rst_n),
    .hit_sof(hit_sof),
    .resync(resync),
    .aligned(aligned),
    .resync_pending(resync_pending)
);

bind kasos_reg_port kasos_access_edge_check u_access_edge_check (
    .clk(clk),
    .rst_n(rst_n),
    .access(access)
);

bind kasos_regfile kasos_busy_check #(
    .ENGINES(ENGINES)
) u_busy_check (
    .clk(clk),
    .rst_n(rst_n),
    .enable(enable),
    .aligned(aligned),
    .busy(busy)
);
