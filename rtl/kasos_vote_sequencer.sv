// Vote sequencer
module kasos_vote_sequencer (
    input  logic          clk,
    input  logic          rst_n,

    input  logic          acc_valid,
    input  logic [2:0]    acc_index,
    input  logic [1:0]    acc_slot,
    input  logic [7:0]    acc_frame,
    input  logic [7:0]    acc_wire,
    input  logic [2:0]    acc_layer,
    input  logic [9:0]    acc_time,
    input  logic          close_valid,
    input  logic [7:0]    close_frame,
    input  logic [1:0]    close_slot,
    input  logic [3:0]    close_count,

    input  logic [511:0]  drift_table,
    input  logic [8:0]    max_drift_time,
    input  logic [63:0]   layer_stagger,
    input  logic [1023:0] row_offset,

    output logic          dist_valid,
    output logic [1:0]    dist_slot,
    output logic [2:0]    dist_index,
    output logic [2:0]    dist_bank,
    output logic [7:0]    dist_value,
    output logic          dist_ok,

    output logic          bus_vote,
    output logic [1:0]    bus_page,
    output logic [2:0]    bus_row,
    output logic          bus_side,
    output logic [17:0]   bus_base,
    output logic [63:0]   bus_dist,
    output logic [7:0]    bus_ok,
    output logic          bus_close,
    output logic          bus_close_parity
);

  localparam int DEPTH = 16;

  typedef struct packed {
    logic       close;
    logic [1:0] page;
    logic [1:0] slot;
    logic [2:0] index;
    logic [7:0] wire_number;
    logic [2:0] layer;
    logic [9:0] drift_time;
  } entry_t;

  // hit and close queue
  entry_t     queue [DEPTH];
  entry_t     hit_entry;
  entry_t     close_entry;
  entry_t     head;
  logic [4:0] write_pointer;
  logic [4:0] read_pointer;
  logic [3:0] hit_position;
  logic       head_hit;
  logic       head_close;
  logic       pop;

  // evaluation of the next hit
  logic       eval_loaded;
  logic       eval_issuing;
  logic       eval_ready;
  logic [2:0] eval_hypothesis;
  logic [1:0] eval_page;
  logic [7:0] eval_wire;
  logic [2:0] eval_layer;
  logic [9:0] eval_time;
  logic [7:0][7:0] eval_dist;
  logic [7:0] eval_ok;
  logic       load_eval;
  logic       result_valid;
  logic [2:0] result_hypothesis;
  logic [7:0] result_distance;
  logic       result_ok;

  // issue stage, one cycle ahead of the bus
  logic       issue_vote;
  logic [2:0] issue_row;
  logic       issue_side;
  logic       issue_last;
  logic       issue_pending;
  logic       issue_pending_parity;
  logic [1:0] issue_page;
  logic [7:0] issue_wire;
  logic [2:0] issue_layer;
  logic       transfer;
  logic       close_go;
  logic [17:0] base;

  // write the queue, a close ahead of a hit of the next frame
  assign hit_entry = '{close: 1'b0, page: acc_frame[1:0], slot: acc_slot, index: acc_index,
                       wire_number: acc_wire, layer: acc_layer, drift_time: acc_time};

  always_comb begin
    close_entry = hit_entry;
    close_entry.close = 1'b1;
    close_entry.page = close_frame[1:0];
  end

  assign hit_position = write_pointer[3:0] + 4'(close_valid);

  always_ff @(posedge clk) begin
    if (close_valid) begin
      queue[write_pointer[3:0]] <= close_entry;
    end
    if (acc_valid) begin
      queue[hit_position] <= hit_entry;
    end
  end

  // read the head
  assign head = queue[read_pointer[3:0]];
  assign head_hit = (write_pointer != read_pointer) && !head.close;
  assign head_close = (write_pointer != read_pointer) && head.close;

  // move a hit to the issue stage once evaluated, and take the next one in
  assign issue_last = (issue_row == 3'd7) && issue_side;
  assign transfer = eval_ready && (!issue_vote || issue_last);
  assign load_eval = head_hit && (!eval_loaded || transfer);

  // a close waits until its frame's last hit is issued and rides on its last vote
  assign close_go = head_close && !eval_loaded && !(issue_vote && issue_pending);
  assign pop = load_eval || close_go;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      write_pointer <= write_pointer + 5'(close_valid) + 5'(acc_valid);
      read_pointer <= read_pointer + 5'(pop);
    end
  end

  // evaluate the eight hypotheses, one a cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eval_loaded <= 1'b0;
      eval_issuing <= 1'b0;
      eval_ready <= 1'b0;
      eval_hypothesis <= '0;
    end else begin
      if (eval_issuing) begin
        eval_hypothesis <= eval_hypothesis + 3'd1;
        if (eval_hypothesis == 3'd7) begin
          eval_issuing <= 1'b0;
        end
      end
      if (result_valid && (result_hypothesis == 3'd7)) begin
        eval_ready <= 1'b1;
      end
      if (load_eval) begin
        eval_loaded <= 1'b1;
        eval_issuing <= 1'b1;
        eval_hypothesis <= '0;
        eval_ready <= 1'b0;
      end else if (transfer) begin
        eval_loaded <= 1'b0;
        eval_ready <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_eval) begin
      eval_page <= head.page;
      eval_wire <= head.wire_number;
      eval_layer <= head.layer;
      eval_time <= head.drift_time;
      dist_slot <= head.slot;
      dist_index <= head.index;
    end
    if (result_valid) begin
      eval_dist[result_hypothesis] <= result_distance;
      eval_ok[result_hypothesis] <= result_ok;
    end
  end

  kasos_drift_unit u_drift (
      .clk            (clk),
      .rst_n          (rst_n),
      .in_valid       (eval_issuing),
      .drift_time     (eval_time),
      .hypothesis     (eval_hypothesis),
      .drift_table    (drift_table),
      .max_drift_time (max_drift_time),
      .out_valid      (result_valid),
      .out_hypothesis (result_hypothesis),
      .distance       (result_distance),
      .ok             (result_ok)
  );

  // pass each distance to the frame buffer
  assign dist_valid = result_valid;
  assign dist_bank = result_hypothesis;
  assign dist_value = result_distance;
  assign dist_ok = result_ok;

  // step through row 0 left to row 7 right
  // The issue stage runs one cycle ahead of the bus, so that the geometry
  // sum starts from flops and has the whole cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_vote <= 1'b0;
      issue_row <= '0;
      issue_side <= 1'b0;
      issue_pending <= 1'b0;
      issue_pending_parity <= 1'b0;
    end else begin
      if (transfer) begin
        issue_vote <= 1'b1;
        issue_row <= '0;
        issue_side <= 1'b0;
        issue_pending <= 1'b0;
      end else if (issue_vote) begin
        issue_side <= !issue_side;
        issue_row <= issue_row + 3'(issue_side);
        if (issue_last) begin
          issue_vote <= 1'b0;
          issue_pending <= 1'b0;
        end
      end
      if (close_go && issue_vote && !issue_last) begin
        issue_pending <= 1'b1;
        issue_pending_parity <= head.page[0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (transfer) begin
      issue_page <= eval_page;
      issue_wire <= eval_wire;
      issue_layer <= eval_layer;
    end
  end

  kasos_geometry u_geometry (
      .wire_number   (issue_wire),
      .layer         (issue_layer),
      .row           (issue_row),
      .layer_stagger (layer_stagger),
      .row_offset    (row_offset),
      .base          (base)
  );

  // drive the broadcast bus
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_vote <= 1'b0;
      bus_close <= 1'b0;
    end else begin
      bus_vote <= issue_vote;
      bus_close <= (issue_vote && issue_last && issue_pending)
                || (close_go && (!issue_vote || issue_last));
    end
  end

  always_ff @(posedge clk) begin
    bus_page <= issue_page;
    bus_row <= issue_row;
    bus_side <= issue_side;
    bus_base <= base;
    bus_close_parity <= (issue_vote && issue_pending) ? issue_pending_parity : head.page[0];
    // The next hit's first distance lands three cycles after the transfer,
    // so the evaluation registers still hold this hit's distances here.
    if (issue_vote && (issue_row == 3'd0) && !issue_side) begin
      bus_dist <= eval_dist;
      bus_ok <= eval_ok;
    end
  end

  // checks
  logic [4:0] queue_count;
  logic [5:0] queue_next;
  logic [3:0] frame_hits;
  logic [1:0] frame_slot;

  assign queue_count = write_pointer - read_pointer;
  assign queue_next = 6'(queue_count) + 6'(close_valid) + 6'(acc_valid) - 6'(pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_hits <= '0;
      frame_slot <= '0;
    end else begin
      if (close_valid) begin
        frame_hits <= 4'(acc_valid);
      end else if (acc_valid) begin
        frame_hits <= frame_hits + 4'd1;
      end
      if (acc_valid) begin
        frame_slot <= acc_slot;
      end
      assert (queue_next <= 6'(DEPTH))
        else $error("vote queue overflows");
      assert (!(acc_valid && close_valid && (acc_frame == close_frame)))
        else $error("hit of frame %0d arrives with its own close", acc_frame);
      assert (!close_valid || (close_count == frame_hits))
        else $error("close of frame %0d counts %0d hits, %0d were queued", close_frame, close_count, frame_hits);
      assert (!close_valid || (frame_hits == 4'd0) || (close_slot == frame_slot))
        else $error("close of frame %0d names slot %0d, its hits went to slot %0d", close_frame, close_slot, frame_slot);
    end
  end

endmodule
