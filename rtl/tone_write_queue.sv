// Tone RAM write queue

module tone_write_queue #(
  parameter int DEPTH = 2
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         push,
  input  logic [9:0]   push_word,
  input  logic [201:0] push_data,
  input  logic [3:0]   read_reserve,
  output logic [3:0]   write_enable,
  output logic [7:0]   write_address,
  output logic [255:0] write_data,
  output logic [3:0]   write_access_next
);

  // Entries stay in their slots and remember the older entries of their RAM;
  // the bits above the PRB and symbol of a word are always 0
  logic [DEPTH-1:0] entry_valid;
  logic [DEPTH-1:0][9:0] entry_word;
  logic [DEPTH-1:0][201:0] entry_data;
  logic [DEPTH-1:0][DEPTH-1:0] entry_older;

  // A RAM reserved in the last cycle is read in this one
  logic [3:0] read_now;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_now <= '0;
    end else begin
      read_now <= read_reserve;
    end
  end

  // Write an entry whose RAM is not read now and that has no older entry of its RAM
  logic [DEPTH-1:0] eligible;
  logic pop;
  logic [$clog2(DEPTH)-1:0] pop_index;

  always_comb begin
    pop = 1'b0;
    pop_index = '0;
    for (int i = DEPTH - 1; i >= 0; i--) begin
      eligible[i] = entry_valid[i] & ~read_now[entry_word[i][1:0]] & ~|(entry_older[i] & entry_valid);
      if (eligible[i]) begin
        pop = 1'b1;
        pop_index = i[$clog2(DEPTH)-1:0];
      end
    end
  end

  // Push into the lowest free slot
  logic [DEPTH-1:0] free;
  logic [DEPTH-1:0] push_slot;

  always_comb begin
    push_slot = '0;
    for (int i = 0; i < DEPTH; i++) begin
      free[i] = ~entry_valid[i];
    end
    for (int i = DEPTH - 1; i >= 0; i--) begin
      if (free[i]) begin
        push_slot = '0;
        push_slot[i] = push;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid <= '0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (push_slot[i]) begin
          entry_valid[i] <= 1'b1;
        end else if (pop && pop_index == i[$clog2(DEPTH)-1:0]) begin
          entry_valid[i] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (push_slot[i]) begin
        entry_word[i] <= push_word;
        entry_data[i] <= push_data;
      end
    end
  end

  // A written entry is no longer older than anyone
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      for (int j = 0; j < DEPTH; j++) begin
        if (push_slot[i]) begin
          entry_older[i][j] <= entry_valid[j] & (entry_word[j][1:0] == push_word[1:0])
                               & ~(pop && pop_index == j[$clog2(DEPTH)-1:0]);
        end else if (pop && pop_index == j[$clog2(DEPTH)-1:0]) begin
          entry_older[i][j] <= 1'b0;
        end
      end
    end
  end

  // Write port
  always_comb begin
    write_enable = '0;
    if (pop) begin
      write_enable[entry_word[pop_index][1:0]] = 1'b1;
    end
  end

  assign write_address = entry_word[pop_index][9:2];
  assign write_data = {54'd0, entry_data[pop_index]};

  // Flag the RAMs with an entry waiting in the next cycle, which covers its write
  always_comb begin
    write_access_next = '0;
    if (push) begin
      write_access_next[push_word[1:0]] = 1'b1;
    end
    for (int i = 0; i < DEPTH; i++) begin
      if (entry_valid[i] && !(pop && pop_index == i[$clog2(DEPTH)-1:0])) begin
        write_access_next[entry_word[i][1:0]] = 1'b1;
      end
    end
  end

  // The queue must never overflow
  assert property (@(posedge clk) disable iff (reset !== 1'b0) push |-> |free);

endmodule
