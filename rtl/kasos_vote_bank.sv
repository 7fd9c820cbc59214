// Hough vote bank
module kasos_vote_bank #(
    parameter int BANK = 0
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        vote,
    input  logic [1:0]  page,
    input  logic [2:0]  row,
    input  logic        side,
    input  logic [17:0] base,
    input  logic [7:0]  distance,
    input  logic        ok,
    input  logic        close,
    input  logic        close_parity,

    input  logic        select,
    input  logic        select_parity,
    output logic [12:0] peak0,
    output logic [12:0] peak1
);

  // vote intake
  logic [7:0]  coarse;
  logic        in_range;
  logic [5:0]  bin;
  logic [5:0]  left_bin;
  logic        left_in_range;
  logic        suppressed;
  logic        counted;

  // address stage, which drives port 1
  logic        address_valid;
  logic [7:0]  address_word;
  logic [2:0]  address_nibble;
  logic        address_close;
  logic        address_close_parity;
  logic        forward;
  logic        written;

  // read stage, in which the macro reads the word
  logic        read_valid;
  logic [7:0]  read_word;
  logic [2:0]  read_nibble;
  logic        read_forward;
  logic        read_use_data;
  logic        read_close;
  logic        read_close_parity;
  logic [31:0] read_data;
  logic [31:0] source_word;
  logic [31:0] counted_word;

  // write stage 1, which drives port 0
  logic        write_valid;
  logic [7:0]  write_word;
  logic [2:0]  write_nibble;
  logic [31:0] write_data;
  logic        write_close;
  logic        write_close_parity;

  // written-word masks, tracker and hold, by frame parity
  logic [1:0][63:0] written_mask;
  logic [12:0]      pair0;
  logic [12:0]      pair1;
  logic [12:0]      next_pair0;
  logic [12:0]      next_pair1;
  logic [3:0]       new_count;
  logic [8:0]       new_key;
  logic [1:0][12:0] hold0;
  logic [1:0][12:0] hold1;

  logic gclk;
  logic clock_enable;

  // gate the bank while no vote, close or select is in flight
  assign clock_enable = (vote && ok) || close || select
                     || address_valid || address_close
                     || read_valid || read_close
                     || write_valid || write_close;

  kasos_clock_gate u_clock_gate (
      .clk     (clk),
      .enable  (clock_enable),
      .scan_en (scan_en),
      .gclk    (gclk)
  );

  // form the intercept's upper bits, which give the range and the bin
  always_comb begin
    if (side) begin
      coarse = 8'((base + 18'(distance)) >> 10);
    end else begin
      coarse = 8'((base - 18'(distance)) >> 10);
    end
    in_range = (coarse[7:6] == 2'b00);
    bin = coarse[5:0];
  end

  // suppress a right vote in the bin of its left vote
  assign suppressed = side && left_in_range && (bin == left_bin);
  assign counted = vote && ok && in_range && !suppressed;

  // remember the left vote, which is always one cycle ahead of its right vote
  always_ff @(posedge gclk) begin
    left_bin <= bin;
    left_in_range <= in_range;
  end

  // address stage
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      address_valid <= 1'b0;
      address_close <= 1'b0;
    end else begin
      address_valid <= counted;
      address_close <= close;
    end
  end

  always_ff @(posedge gclk) begin
    address_word <= {page, row, bin[5:3]};
    address_nibble <= bin[2:0];
    address_close_parity <= close_parity;
  end

  // look up the mask and compare with the vote ahead, a cycle before the read
  assign forward = read_valid && (address_word == read_word);
  assign written = written_mask[address_word[6]][address_word[5:0]];

  // set the mask in the read cycle, clear the next frame's mask at a close
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      written_mask <= '0;
    end else begin
      for (int parity = 0; parity < 2; parity++) begin
        if (address_close && (address_close_parity != 1'(parity))) begin
          written_mask[parity] <= '0;
        end else if (address_valid && (address_word[6] == 1'(parity))) begin
          written_mask[parity][address_word[5:0]] <= 1'b1;
        end
      end
    end
  end

  kasos_vote_ram u_ram (
      .clk          (clk),
      .read_enable  (address_valid),
      .read_addr    (address_word),
      .read_data    (read_data),
      .write_enable (write_valid),
      .write_addr   (write_word),
      .write_data   (write_data)
  );

  // read stage
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_close <= 1'b0;
    end else begin
      read_valid <= address_valid;
      read_close <= address_close;
    end
  end

  always_ff @(posedge gclk) begin
    read_word <= address_word;
    read_nibble <= address_nibble;
    read_forward <= forward;
    read_use_data <= !forward && written;
    read_close_parity <= address_close_parity;
  end

  // take the word from write stage 1, the macro or zero
  always_comb begin
    for (int nibble = 0; nibble < 8; nibble++) begin
      source_word[4*nibble +: 4] = (read_forward ? write_data[4*nibble +: 4] : 4'h0)
                                 | (read_use_data ? read_data[4*nibble +: 4] : 4'h0);
    end
  end

  // count the vote in its nibble
  // A count never exceeds eight, so the nibble needs no saturation.
  always_comb begin
    for (int nibble = 0; nibble < 8; nibble++) begin
      if (read_nibble == 3'(nibble)) begin
        counted_word[4*nibble +: 4] = source_word[4*nibble +: 4] + 4'd1;
      end else begin
        counted_word[4*nibble +: 4] = source_word[4*nibble +: 4];
      end
    end
  end

  // write stage 1
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_close <= 1'b0;
    end else begin
      write_valid <= read_valid;
      write_close <= read_close;
    end
  end

  always_ff @(posedge gclk) begin
    write_word <= read_word;
    write_nibble <= read_nibble;
    write_data <= counted_word;
    write_close_parity <= read_close_parity;
  end

  // update the peak tracker from write stage 1
  assign new_count = write_data[4*write_nibble +: 4];
  assign new_key = {write_word[5:0], write_nibble};

  // A bin held in the second pair always comes back with its count plus one,
  // so it passes the count test below and needs no key match of its own.
  always_comb begin
    next_pair0 = pair0;
    next_pair1 = pair1;
    if (write_valid) begin
      if (new_key == pair0[8:0]) begin
        next_pair0 = {new_count, new_key};
      end else if (new_count > pair1[12:9]) begin
        if (new_count > pair0[12:9]) begin
          next_pair0 = {new_count, new_key};
          next_pair1 = pair0;
        end else begin
          next_pair1 = {new_count, new_key};
        end
      end
    end
  end

  // move the pairs to the hold at a close, and hand a hold entry out at select
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      pair0 <= '0;
      pair1 <= '0;
      hold0 <= '0;
      hold1 <= '0;
      peak0 <= '0;
      peak1 <= '0;
    end else begin
      if (write_close) begin
        pair0 <= '0;
        pair1 <= '0;
      end else begin
        pair0 <= next_pair0;
        pair1 <= next_pair1;
      end
      if (select) begin
        peak0 <= hold0[select_parity];
        peak1 <= hold1[select_parity];
        hold0[select_parity] <= '0;
        hold1[select_parity] <= '0;
      end
      if (write_close) begin
        hold0[write_close_parity] <= next_pair0;
        hold1[write_close_parity] <= next_pair1;
      end
    end
  end

  // checks
  logic [1:0] hold_filled;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_filled <= '0;
    end else begin
      if (select) begin
        hold_filled[select_parity] <= 1'b0;
      end
      if (write_close) begin
        hold_filled[write_close_parity] <= 1'b1;
      end
      assert (!(address_valid && write_valid && (address_word == write_word)))
        else $error("bank %0d: port 1 reads word %h while port 0 writes it", BANK, address_word);
      assert (!select || hold_filled[select_parity])
        else $error("bank %0d: select of parity %0d before its frame closed", BANK, select_parity);
      assert (!(write_valid && (new_key == pair1[8:0]) && (pair1[12:9] != 4'd0))
              || (new_count == pair1[12:9] + 4'd1))
        else $error("bank %0d: bin %h counts %0d after %0d", BANK, new_key, new_count, pair1[12:9]);
    end
  end

endmodule
