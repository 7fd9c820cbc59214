// Hit input and frame phase
module kasos_hit_input
  import kasos_pkg::*;
(
    input  logic        clk,
    input  logic        rst_n,

    input  logic        hit_valid,
    input  logic        hit_sof,
    input  logic [31:0] hit_data,

    input  logic        enable,
    input  logic        resync,

    output logic        frame_start,
    output logic [7:0]  frame_number,
    output logic [1:0]  frame_slot,
    output logic        frame_enabled,
    output logic        start_enabled,

    output logic        acc_valid,
    output logic [2:0]  acc_index,
    output logic [1:0]  acc_slot,
    output logic [7:0]  acc_frame,
    output logic [7:0]  acc_wire,
    output logic [2:0]  acc_layer,
    output logic [9:0]  acc_time,

    output logic        close_valid,
    output logic [7:0]  close_frame,
    output logic [1:0]  close_slot,
    output logic [3:0]  close_count,

    output logic        aligned,
    output logic        resync_pending,

    output logic        count_accepted,
    output logic        count_drop_idle,
    output logic        count_drop_format,
    output logic        count_drop_overflow,
    output logic        count_sof_error,
    output logic        count_frame
);

  localparam int CYCLE_BITS = $clog2(FRAME_CYCLES);
  localparam int SLOTS = 3;

  // port registers, with the reserved bits reduced to one flag
  logic        port_valid;
  logic        port_sof;
  logic        port_reserved;
  logic [20:0] port_hit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      port_sof <= 1'b0;
    end else begin
      port_valid <= hit_valid;
      port_sof <= hit_sof;
    end
  end

  always_ff @(posedge clk) begin
    port_reserved <= |hit_data[31:21];
    port_hit <= hit_data[20:0];
  end

  // frame phase
  logic                  running;
  logic [CYCLE_BITS-1:0] cycle;
  logic                  pending;
  logic                  sof_start;
  logic                  start;
  logic                  last;
  logic                  misplaced;

  assign sof_start = port_sof & ~running;
  assign start = sof_start | (running & (cycle == '0));
  assign last = running & (cycle == CYCLE_BITS'(FRAME_CYCLES - 1));
  assign misplaced = port_sof & running & (cycle != '0);

  // current frame
  logic       enabled;
  logic [3:0] count;
  logic [7:0] number;
  logic [1:0] slot;

  // classify the sampled hit, first rule first
  logic open;
  logic eligible;
  logic full;
  logic accept;
  logic drop_idle;
  logic drop_format;
  logic drop_overflow;

  assign open = (running | sof_start) & (start ? enable : enabled);
  assign eligible = port_valid & open & ~port_reserved;
  assign full = ~start & (count == 4'(MAX_HITS));
  assign accept = eligible & ~full;
  assign drop_idle = port_valid & ~open;
  assign drop_format = port_valid & open & port_reserved;
  assign drop_overflow = eligible & full;

  // Frame numbering starts from the last value so that the first frame after
  // reset is frame 0 in slot 0.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      cycle <= '0;
      pending <= 1'b0;
      enabled <= 1'b0;
      count <= '0;
      number <= '1;
      slot <= 2'(SLOTS - 1);
    end else begin
      assert (count <= 4'(MAX_HITS))
      else $error("kasos_hit_input: %0d hits accepted in frame %0d", count, number);
      running <= sof_start | (running & ~(last & (pending | resync)));
      cycle <= running ? cycle + 1'b1 : CYCLE_BITS'(port_sof);
      pending <= (pending & ~sof_start) | (resync & (running | sof_start));
      if (start) begin
        enabled <= enable;
        count <= 4'(accept);
        number <= number + 1'b1;
        slot <= (slot == 2'(SLOTS - 1)) ? 2'd0 : slot + 1'b1;
      end else begin
        count <= count + 4'(accept);
      end
    end
  end

  // events, one cycle after the port registers
  logic ending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_start <= 1'b0;
      acc_valid <= 1'b0;
      ending <= 1'b0;
      close_valid <= 1'b0;
      count_drop_idle <= 1'b0;
      count_drop_format <= 1'b0;
      count_drop_overflow <= 1'b0;
      count_sof_error <= 1'b0;
    end else begin
      frame_start <= start;
      acc_valid <= accept;
      ending <= last;
      close_valid <= ending;
      count_drop_idle <= drop_idle;
      count_drop_format <= drop_format;
      count_drop_overflow <= drop_overflow;
      count_sof_error <= misplaced;
    end
  end

  // The close is one cycle behind the frame's last hit, so the frame's own
  // number and count are copied before the next frame overwrites them.
  always_ff @(posedge clk) begin
    acc_index <= start ? 3'd0 : count[2:0];
    acc_wire <= port_hit[20:13];
    acc_layer <= port_hit[12:10];
    acc_time <= port_hit[9:0];
    close_frame <= number;
    close_slot <= slot;
    close_count <= count;
  end

  // outputs of the current frame
  assign frame_number = number;
  assign frame_slot = slot;
  assign frame_enabled = enabled;
  assign start_enabled = start & enable;  // cycle 0 of an enabled frame
  assign acc_frame = number;
  assign acc_slot = slot;
  assign count_accepted = acc_valid;
  assign count_frame = frame_start;

  // A start from waiting shows in the status from its own cycle, one cycle
  // before running and pending change.
  assign aligned = running | sof_start;
  assign resync_pending = pending & ~sof_start;

endmodule
