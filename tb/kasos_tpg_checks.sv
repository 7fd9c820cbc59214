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
