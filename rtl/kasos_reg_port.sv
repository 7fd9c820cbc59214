// Register port handshake
module kasos_reg_port (
    input  logic        reg_clk,
    input  logic        reg_rst_n,
    input  logic        reg_req,
    input  logic        reg_we,
    input  logic [7:0]  reg_addr,
    input  logic [15:0] reg_wdata,
    output logic        reg_ack,
    output logic [15:0] reg_rdata,

    input  logic        clk,
    input  logic        rst_n,
    output logic        access,
    output logic        access_we,
    output logic [7:0]  access_addr,
    output logic [15:0] access_wdata,
    input  logic [15:0] access_rdata
);

  // The reset's assertion passes the reset synchronizer at once. The
  // handshake that decides when the held fields load takes it through a
  // synchronizer of its own instead, so that it changes only at reg_clk edges
  // and a request is taken whole or not at all.
  logic reg_live;

  kasos_sync u_reg_live_sync (
      .clk   (reg_clk),
      .rst_n (1'b1),
      .d     (reg_rst_n),
      .q     (reg_live)
  );

  // reg_clk port registers
  logic        port_req;
  logic        port_we;
  logic [7:0]  port_addr;
  logic [15:0] port_wdata;

  always_ff @(posedge reg_clk) begin
    port_req <= reg_req;
    port_we <= reg_we;
    port_addr <= reg_addr;
    port_wdata <= reg_wdata;
  end

  // acknowledge into reg_clk
  logic ack_level;
  logic ack_seen;

  kasos_sync u_ack_sync (
      .clk   (reg_clk),
      .rst_n (1'b1),
      .d     (ack_level),
      .q     (ack_seen)
  );

  // take a request once the previous acknowledge has fallen
  logic        request;
  logic        take;
  logic        held_we;
  logic [7:0]  held_addr;
  logic [15:0] held_wdata;
  logic [15:0] read_data;

  assign take = port_req & reg_live & ~request & ~ack_seen;

  always_ff @(posedge reg_clk) begin
    if (!port_req || !reg_live) begin
      request <= 1'b0;
    end else if (take) begin
      request <= 1'b1;
    end
  end

  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else if (!port_req) begin
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else if (request && ack_seen && !reg_ack) begin
      reg_ack <= 1'b1;
      reg_rdata <= held_we ? 16'd0 : read_data;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (take) begin
      held_we <= port_we;
      held_addr <= port_addr;
      held_wdata <= port_wdata;
    end
  end

  // request into clk
  logic request_seen;

  // The request synchronizer and the acknowledge level are not cleared by
  // rst_n, so that an access already made is not made again after the reset.
  // They follow the request, which the reg_clk side drops in its reset.
  kasos_sync u_request_sync (
      .clk   (clk),
      .rst_n (1'b1),
      .d     (request),
      .q     (request_seen)
  );

  // Hold off accesses while rst_n is low. The access enable decides the
  // acknowledge, the read data and the table gates, which rst_n keeps, so it
  // takes the reset through a synchronizer and changes only at clk edges. An
  // access can still be made in the first clk cycles after rst_n falls.
  logic live;

  kasos_sync u_live_sync (
      .clk   (clk),
      .rst_n (1'b1),
      .d     (rst_n),
      .q     (live)
  );

  // make the access once per request
  assign access = request_seen & ~ack_level & live;
  assign access_we = held_we;
  assign access_addr = held_addr;
  assign access_wdata = held_wdata;

  always_ff @(posedge clk) begin
    ack_level <= request_seen & (ack_level | live);
  end

  always_ff @(posedge clk) begin
    if (access) begin
      read_data <= access_rdata;
    end
  end

endmodule
