// Frame schedule
module kasos_frame_schedule
  import kasos_pkg::*;
#(
    parameter int ENGINES = 2
) (
    input  logic               clk,
    input  logic               rst_n,

    input  logic               frame_start,
    input  logic [7:0]         frame_number,
    input  logic [1:0]         frame_slot,
    input  logic               frame_enabled,
    input  logic               start_enabled,

    output logic               select_start,
    output logic [7:0]         select_frame,
    output logic [1:0]         select_slot,
    output logic [ENGINES-1:0] slot_emit,
    output logic               busy
);

  localparam int SLOTS = 3;

  // Frame start follows the sampled hit_sof by one edge, and the stub output
  // registers the slot and is sampled one edge later, so slot e is emitted at
  // age SLOT_CYCLE - 3 + e. Age a is frame cycle a + 1.
  localparam int EMIT_AGE = SLOT_CYCLE - 3;
  localparam int LAST_AGE = EMIT_AGE + ENGINES - 1;

  // The last slot is on the port at age LAST_AGE + 1 and is sampled at the
  // edge that begins age LAST_AGE + 2, frame cycle SLOT_CYCLE + ENGINES - 1,
  // which BUSY includes. A frame stays active, for BUSY alone, to that age.
  localparam int END_AGE = LAST_AGE + 2;
  localparam int AGE_BITS = $clog2(END_AGE + 1);

  // frames in flight, by frame-buffer slot
  logic [SLOTS-1:0] active;
  logic [SLOTS-1:0] enabled;
  logic [AGE_BITS-1:0] age [SLOTS];
  logic [7:0] number [SLOTS];

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic begins;

    assign begins = frame_start & (frame_slot == 2'(slot));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        active[slot] <= 1'b0;
        enabled[slot] <= 1'b0;
        age[slot] <= '0;
      end else if (begins) begin
        assert (!active[slot])
        else $error("kasos_frame_schedule: slot %0d reused at age %0d", slot, age[slot]);
        active[slot] <= 1'b1;
        enabled[slot] <= frame_enabled;
        age[slot] <= AGE_BITS'(1);
      end else if (active[slot]) begin
        active[slot] <= (age[slot] != AGE_BITS'(END_AGE));
        age[slot] <= age[slot] + 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (begins) begin
        number[slot] <= frame_number;
      end
    end
  end

  // events one cycle ahead, registered
  logic                select_next;
  logic [7:0]          select_frame_next;
  logic [1:0]          select_slot_next;
  logic [ENGINES-1:0]  emit_next;

  always_comb begin
    select_next = 1'b0;
    select_frame_next = '0;
    select_slot_next = '0;
    emit_next = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (active[slot] && age[slot] == AGE_BITS'(SELECT_CYCLE - 1)) begin
        select_next = 1'b1;
        select_frame_next = number[slot];
        select_slot_next = 2'(slot);
      end
      for (int engine = 0; engine < ENGINES; engine++) begin
        if (active[slot] && age[slot] == AGE_BITS'(EMIT_AGE - 1 + engine)) begin
          emit_next[engine] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_start <= 1'b0;
      slot_emit <= '0;
    end else begin
      select_start <= select_next;
      slot_emit <= emit_next;
    end
  end

  always_ff @(posedge clk) begin
    select_frame <= select_frame_next;
    select_slot <= select_slot_next;
  end

  // BUSY of each enabled frame from its cycle 0, the start decision that
  // frame_start registers, through age END_AGE
  assign busy = start_enabled | (frame_start & frame_enabled) | (|(active & enabled));

endmodule
