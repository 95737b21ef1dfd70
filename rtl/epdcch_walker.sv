// EPDCCH candidate RE walker

module epdcch_walker (
  input  logic        clk,
  input  logic        reset,
  input  logic        cancel,
  input  logic        start,
  input  logic [6:0]  n_rb,
  input  logic [1:0]  crs_residue,
  input  logic        distributed,
  input  logic [1:0]  pair_code,
  input  logic [7:0][6:0] pair_prb,
  input  logic [3:0]  start_symbol,
  input  logic [2:0]  level,
  input  logic [4:0]  first_ecce,
  input  logic [1:0][4:0] first_ecce_copy,
  input  logic [1:0]  rnti_low,
  input  logic        scramble_ready,
  input  logic [7:0]  scramble_bits,
  output logic        scramble_advance,
  input  logic        space,
  output logic        re_valid,
  output logic [9:0]  re_word,
  output logic [1:0]  re_slot,
  output logic [7:0]  re_serving_address,
  output logic [1:0]  re_scramble,
  output logic        re_last,
  output logic        finished,
  output logic [9:0]  re_count
);

  typedef enum logic [2:0] {
    Idle,
    Mask,
    Wait,
    Scan,
    Settle,
    Drain
  } state_t;

  state_t state;

  // Candidate geometry
  logic [2:0] pair_last;
  logic [5:0] ecce_end;
  logic [3:0][5:0] ecce_end_copy;
  logic [15:0] distributed_copy;
  logic [5:0][1:0] pair_code_copy;
  logic [1:0] localized_port;
  logic [7:0] pair_used;
  logic [2:0] mask_pair;
  logic [3:0][2:0] mask_pair_copy;
  logic [3:0] region_first;

  // Scan position: four subcarriers of one symbol of one pair
  logic [3:0] symbol;
  logic [1:0][3:0] symbol_copy;
  logic [2:0] pair;
  logic [7:0][2:0] pair_copy;
  logic [1:0] quad;

  // Scanned group waiting to be issued one RE a cycle
  logic [3:0] pending;
  logic [3:0][9:0] group_word;
  logic [3:0][1:0] group_slot;
  logic [3:0][7:0] group_serving_address;

  // Held RE, emitted once the next one or the end is known
  logic held_valid;
  logic [9:0] held_word;
  logic [1:0] held_slot;
  logic [7:0] held_serving_address;
  logic [1:0] held_scramble;

  assign region_first = (n_rb <= 7'd10) ? 4'd4 : 4'd3;

  // ECCE that owns an EREG of a pair
  function automatic logic [4:0] ecce_of(input logic [2:0] pair_index, input logic [3:0] ereg,
                                         input logic is_distributed, input logic [1:0] code);
    logic [2:0] shift;
    logic [2:0] offset;
    logic [2:0] wrapped;
    if (!is_distributed) begin
      return {pair_index, ereg[1:0]};
    end
    offset = (code == 2'd2) ? {ereg[3:2], 1'b0} : {1'b0, ereg[3:2]};
    shift = pair_index - offset;
    case (code)
      2'd0: wrapped = {2'd0, shift[0]};
      2'd1: wrapped = {1'b0, shift[1:0]};
      default: wrapped = shift;
    endcase
    case (code)
      2'd0: return {2'd0, ereg[1:0], wrapped[0]};
      2'd1: return {1'b0, ereg[1:0], wrapped[1:0]};
      default: return {ereg[1:0], wrapped};
    endcase
  endfunction

  function automatic logic owned(input logic [4:0] ecce, input logic [4:0] first, input logic [5:0] last);
    return ({1'b0, ecce} >= {1'b0, first}) && ({1'b0, ecce} < last);
  endfunction

  // Symbol properties
  logic dmrs_symbol;
  logic crs_symbol;
  logic [7:0] number_base;
  logic [6:0] prb;
  logic [9:0] symbol_base;
  logic [9:0] region_base;

  always_comb begin
    dmrs_symbol = (symbol_copy[0] == 4'd5) || (symbol_copy[0] == 4'd6) || (symbol_copy[0] == 4'd12)
                  || (symbol_copy[0] == 4'd13);
    crs_symbol = (symbol_copy[0] == 4'd0) || (symbol_copy[0] == 4'd4) || (symbol_copy[0] == 4'd7)
                 || (symbol_copy[0] == 4'd11);
    case (symbol_copy[0])
      4'd0: number_base = 8'd0;
      4'd1: number_base = 8'd12;
      4'd2: number_base = 8'd24;
      4'd3: number_base = 8'd36;
      4'd4: number_base = 8'd48;
      4'd5: number_base = 8'd60;
      4'd6: number_base = 8'd66;
      4'd7: number_base = 8'd72;
      4'd8: number_base = 8'd84;
      4'd9: number_base = 8'd96;
      4'd10: number_base = 8'd108;
      4'd11: number_base = 8'd120;
      4'd12: number_base = 8'd132;
      default: number_base = 8'd138;
    endcase
    case (symbol_copy[1][1:0])
      2'd1: symbol_base = {2'd0, n_rb, 1'b0};
      2'd2: symbol_base = {2'd0, n_rb, 1'b0} + {1'b0, n_rb, 2'b0} - {3'd0, n_rb};
      default: symbol_base = {n_rb, 3'b0};
    endcase
    region_base = 10'd800 + {2'd0, pair_copy[2], 5'd0} - {5'd0, pair_copy[2], 2'd0} - {7'd0, pair_copy[2]};
  end

  // Each pair copy selects a share of the PRB bits
  assign prb = {pair_prb[pair_copy[5]][6], pair_prb[pair_copy[4]][5:4], pair_prb[pair_copy[3]][3:2],
                pair_prb[pair_copy[0]][1:0]};

  // Test the four positions of the group
  logic [3:0] position_used;
  logic [3:0][9:0] position_word;
  logic [3:0][1:0] position_slot;
  logic [3:0][7:0] position_serving_address;

  always_comb begin
    for (int u = 0; u < 4; u++) begin
      logic [3:0] subcarrier;
      logic dmrs_subcarrier;
      logic [2:0] dmrs_index;
      logic [1:0] residue;
      logic [7:0] number;
      logic [7:0] stored;
      logic [1:0] port;
      subcarrier = {quad, 2'(u)};
      case (subcarrier)
        4'd0, 4'd1, 4'd5, 4'd6, 4'd10, 4'd11: dmrs_subcarrier = 1'b1;
        default: dmrs_subcarrier = 1'b0;
      endcase
      case (subcarrier)
        4'd2: dmrs_index = 3'd0;
        4'd3: dmrs_index = 3'd1;
        4'd4: dmrs_index = 3'd2;
        4'd7: dmrs_index = 3'd3;
        4'd8: dmrs_index = 3'd4;
        default: dmrs_index = 3'd5;
      endcase
      case (subcarrier)
        4'd0, 4'd3, 4'd6, 4'd9: residue = 2'd0;
        4'd1, 4'd4, 4'd7, 4'd10: residue = 2'd1;
        default: residue = 2'd2;
      endcase
      number = number_base + (dmrs_symbol ? {5'd0, dmrs_index} : {4'd0, subcarrier});
      stored = number - {1'b0, region_first, 3'b0} - {2'd0, region_first, 2'b0};
      port = distributed_copy[12 + u] ? {number[4], 1'b0} : localized_port;
      position_used[u] = !(dmrs_symbol && dmrs_subcarrier) &&
                         !(crs_symbol && residue == crs_residue) &&
                         owned(ecce_of(pair_copy[(u < 2) ? 1 : 6], number[3:0], distributed_copy[8 + u],
                                       pair_code_copy[4 + u / 2]), first_ecce, ecce_end);
      if (symbol_copy[1] < region_first) begin
        position_word[u] = symbol_base + {1'b0, prb, 1'b0} + {3'd0, prb} + {8'd0, quad};
        position_slot[u] = 2'(u);
      end else begin
        position_word[u] = region_base + {4'd0, stored[7:2]};
        position_slot[u] = stored[1:0];
      end
      position_serving_address[u] = 8'd128 + {3'd0, pair_copy[7], 2'd0} + {6'd0, port};
    end
  end

  // Next scan position
  logic [7:0] later_pairs;
  logic [2:0] next_pair;
  logic next_pair_found;
  logic [2:0] first_pair;
  logic scan_end;

  always_comb begin
    later_pairs = pair_used & ~((8'd2 << pair) - 8'd1);
    next_pair = pair;
    next_pair_found = 1'b0;
    for (int p = 7; p >= 0; p--) begin
      if (later_pairs[p]) begin
        next_pair = 3'(p);
        next_pair_found = 1'b1;
      end
    end
    first_pair = 3'd0;
    for (int p = 7; p >= 0; p--) begin
      if (pair_used[p]) begin
        first_pair = 3'(p);
      end
    end
  end

  assign scan_end = (quad == 2'd2) && !next_pair_found && (symbol == 4'd13);

  // Issue the lowest pending RE of the group
  logic [1:0] pick;
  logic [3:0] pending_after;
  logic issue;
  logic group_free;

  always_comb begin
    pick = 2'd0;
    for (int u = 3; u >= 0; u--) begin
      if (pending[u]) begin
        pick = 2'(u);
      end
    end
  end

  assign issue = space && (pending != 4'd0);
  assign pending_after = issue ? (pending & ~(4'd1 << pick)) : pending;
  assign group_free = space && (pending_after == 4'd0);

  // Emit the held RE when a new one is issued or the scan ends
  assign re_valid = held_valid && (issue || (state == Drain));
  assign re_last = (state == Drain);
  assign re_word = held_word;
  assign re_slot = held_slot;
  assign re_serving_address = held_serving_address;
  assign re_scramble = held_scramble;
  assign scramble_advance = issue && (re_count[1:0] == 2'd3);

  always_ff @(posedge clk) begin
    if (reset || cancel) begin
      state <= Idle;
      held_valid <= 1'b0;
      pending <= '0;
      finished <= 1'b0;
    end else begin
      finished <= 1'b0;

      if (issue) begin
        held_valid <= 1'b1;
        held_word <= group_word[pick];
        held_slot <= group_slot[pick];
        held_serving_address <= group_serving_address[pick];
        held_scramble <= scramble_bits[2 * re_count[1:0] +: 2];
        re_count <= re_count + 10'd1;
      end
      pending <= pending_after;

      case (state)
        Idle: begin
          if (start) begin
            state <= Mask;
            mask_pair <= '0;
            mask_pair_copy <= '0;
            pair_used <= '0;
            re_count <= '0;
            held_valid <= 1'b0;
            ecce_end <= {1'b0, first_ecce} + (6'd1 << level);
            ecce_end_copy <= {4{{1'b0, first_ecce} + (6'd1 << level)}};
            distributed_copy <= {16{distributed}};
            pair_code_copy <= {6{pair_code}};
            case (level)
              3'd0: localized_port <= first_ecce[1:0];
              3'd1: localized_port <= first_ecce[1:0] + {1'b0, rnti_low[0]};
              default: localized_port <= first_ecce[1:0] + rnti_low;
            endcase
            case (pair_code)
              2'd0: pair_last <= 3'd1;
              2'd1: pair_last <= 3'd3;
              default: pair_last <= 3'd7;
            endcase
          end
        end

        // Find the pairs that hold an EREG of the candidate, one a cycle
        Mask: begin
          for (int e = 0; e < 16; e++) begin
            if (owned(ecce_of(mask_pair_copy[e / 4], 4'(e), distributed_copy[e / 2], pair_code_copy[e / 4]),
                      first_ecce_copy[e / 8], ecce_end_copy[e / 4])) begin
              pair_used[mask_pair] <= 1'b1;
            end
          end
          mask_pair <= mask_pair + 3'd1;
          mask_pair_copy <= {4{mask_pair + 3'd1}};
          if (mask_pair == pair_last) begin
            state <= Wait;
          end
        end

        Wait: begin
          symbol <= start_symbol;
          symbol_copy <= {2{start_symbol}};
          pair <= first_pair;
          pair_copy <= {8{first_pair}};
          quad <= '0;
          if (scramble_ready) begin
            state <= Scan;
          end
        end

        Scan: begin
          if (group_free) begin
            pending <= position_used;
            group_word <= position_word;
            group_slot <= position_slot;
            group_serving_address <= position_serving_address;
            if (quad != 2'd2) begin
              quad <= quad + 2'd1;
            end else if (next_pair_found) begin
              quad <= '0;
              pair <= next_pair;
              pair_copy <= {8{next_pair}};
            end else begin
              quad <= '0;
              pair <= first_pair;
              pair_copy <= {8{first_pair}};
              symbol <= symbol + 4'd1;
              symbol_copy <= {2{symbol + 4'd1}};
            end
            if (scan_end) begin
              state <= Settle;
            end
          end
        end

        // Issue the last group
        Settle: begin
          if (pending_after == 4'd0) begin
            state <= Drain;
          end
        end

        Drain: begin
          state <= Idle;
          held_valid <= 1'b0;
          finished <= 1'b1;
        end

        default: begin
          state <= Idle;
        end
      endcase
    end
  end

  // The walk takes the mapping from its start, which holds through the EPDCCH
  // phase
  assert property (@(posedge clk) disable iff (reset !== 1'b0)
                   state != Idle |-> distributed_copy == {16{distributed}} && pair_code_copy == {6{pair_code}});

endmodule
