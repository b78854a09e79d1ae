module tx_reference #(
  parameter int COUNT_WIDTH = 3
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        restart,

  input  logic        stream_hold,
  input  logic [1:0]  offset,

  // transmit tones
  input  logic        map_valid,
  input  logic [31:0] map_data,
  input  logic        map_last,
  output logic        map_ready,

  // receive symbols from the tone path
  input  logic        rx_symbol_start,
  input  logic        rx_symbol_end,
  input  logic [2:0]  rx_symbol_tag,

  // reference bank of the current receive symbol
  output logic        ref_bank,
  output logic        ref_valid,

  // primary ports of the two reference banks
  output logic [1:0]  primary_request,
  output logic [1:0]  primary_write,
  output logic [8:0]  primary_address,
  output logic [31:0] primary_write_data,

  // events
  output logic        ref_late,
  output logic        ref_overwritten
);

  // transmit side: symbols alternate between the banks, and their numbers
  // restart at the first symbol that the mapper begins after a mode change
  logic transfer;
  logic [COUNT_WIDTH-1:0] tx_symbol_q;
  logic [9:0] position_q;
  logic tx_bank_q;
  logic bank_base_q;
  logic renumber_q;
  logic tx_start;
  logic tx_end;
  logic tx_bank_next;

  assign transfer = map_valid && map_ready;
  assign tx_start = transfer && (position_q == '0);
  assign tx_end = transfer && map_last;
  assign tx_bank_next = tx_bank_q ^ tx_end;

  // receive side pairing: a symbol with tag t takes transmit symbol t - offset,
  // both numbered modulo 8; the tags are counted on from the first bin after a
  // restart, and a symbol that counts below the offset has no partner
  logic first_q;
  logic [2:0] last_tag_q;
  logic [1:0] rx_early_q;
  logic [2:0] tag_step;
  logic [3:0] early_sum;
  logic [1:0] early;
  logic [COUNT_WIDTH-1:0] needed;
  logic paired;
  logic needed_bank;
  logic [1:0] complete_q;
  logic [COUNT_WIDTH-1:0] bank_symbol_q [2];
  logic bank_ready;
  logic hold_active_q;
  logic hold_bank_q;
  logic hold_active_next;
  logic hold_bank_next;

  assign tag_step = rx_symbol_tag - last_tag_q;
  assign early_sum = first_q ? {1'b0, rx_symbol_tag} : 4'(rx_early_q) + 4'(tag_step);
  assign early = (early_sum > 4'd3) ? 2'd3 : early_sum[1:0];
  assign needed = COUNT_WIDTH'(rx_symbol_tag) - COUNT_WIDTH'(offset);
  assign paired = early >= offset;
  assign needed_bank = needed[0] ^ bank_base_q;
  assign bank_ready = complete_q[needed_bank] && (bank_symbol_q[needed_bank] == needed);

  // distance from the needed symbol back to each bank's symbol
  logic [1:0] behind;

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      logic [COUNT_WIDTH-1:0] distance;
      distance = needed - bank_symbol_q[bank];
      behind[bank] = (distance != '0) && !distance[COUNT_WIDTH-1];
    end
  end

  // a new symbol releases the previous one; a first bin that is also the
  // last tone ends its own symbol at once
  always_comb begin
    hold_active_next = hold_active_q;
    hold_bank_next = hold_bank_q;
    if (rx_symbol_start) begin
      hold_active_next = paired && !rx_symbol_end;
      hold_bank_next = needed_bank;
    end else if (rx_symbol_end) begin
      hold_active_next = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_symbol_q <= '0;
      position_q <= '0;
      tx_bank_q <= 1'b0;
      bank_base_q <= 1'b0;
      renumber_q <= 1'b0;
      first_q <= 1'b1;
      last_tag_q <= '0;
      rx_early_q <= '0;
      complete_q <= '0;
      bank_symbol_q[0] <= '0;
      bank_symbol_q[1] <= '0;
      hold_active_q <= 1'b0;
      hold_bank_q <= 1'b0;
      ref_bank <= 1'b0;
      ref_valid <= 1'b0;
      ref_late <= 1'b0;
      ref_overwritten <= 1'b0;
      map_ready <= 1'b0;
      primary_request <= '0;
    end else begin
      hold_active_q <= hold_active_next;
      hold_bank_q <= hold_bank_next;
      map_ready <= !stream_hold && !(hold_active_next && (hold_bank_next == tx_bank_next));
      ref_late <= rx_symbol_start && paired && !bank_ready;
      ref_overwritten <= tx_start
                      && ((hold_active_q && (hold_bank_q == tx_bank_q))
                       || (rx_symbol_start && paired && (needed_bank == tx_bank_q)));

      // pairing at the first bin; banks left behind the stream go stale
      if (rx_symbol_start) begin
        first_q <= 1'b0;
        last_tag_q <= rx_symbol_tag;
        rx_early_q <= early;
        ref_bank <= needed_bank;
        ref_valid <= paired && bank_ready;
        if (paired) begin
          for (int bank = 0; bank < 2; bank++) begin
            if (behind[bank]) begin
              complete_q[bank] <= 1'b0;
            end
          end
        end
      end

      // mapper writes tones 0 to 511 into the banks in turn
      primary_request <= '0;
      if (transfer) begin
        if (!position_q[9]) begin
          primary_request[tx_bank_q] <= 1'b1;
          position_q <= position_q + 1'b1;
        end
        if (tx_start) begin
          complete_q[tx_bank_q] <= 1'b0;
          bank_symbol_q[tx_bank_q] <= tx_symbol_q;
        end
        if (map_last) begin
          position_q <= '0;
          tx_bank_q <= !tx_bank_q;
          if (renumber_q) begin
            renumber_q <= 1'b0;
            tx_symbol_q <= '0;
          end else begin
            complete_q[tx_bank_q] <= 1'b1;
            tx_symbol_q <= tx_symbol_q + 1'b1;
          end
        end
      end

      // a mode change empties the banks and restarts both numberings; a symbol
      // that the mapper has begun finishes in its bank without a number
      if (restart) begin
        first_q <= 1'b1;
        rx_early_q <= '0;
        complete_q <= '0;
        hold_active_q <= 1'b0;
        if (position_q == '0) begin
          tx_symbol_q <= '0;
          bank_base_q <= tx_bank_q;
        end else begin
          renumber_q <= 1'b1;
          bank_base_q <= !tx_bank_q;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (transfer && !position_q[9]) begin
      primary_address <= position_q[8:0];
      primary_write_data <= map_data;
    end
  end

  assign primary_write = primary_request;

endmodule
