// LLR gather and gearbox

module llr_gather #(
  parameter int LANES = 16,
  parameter int LLR_WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic                            clk,
  input  logic                            reset,
  input  logic                            abort,
  input  logic                            scan_en,

  // Decode request
  input  logic                            request_valid,
  output logic                            request_ready,
  input  logic                            request_epdcch,
  input  logic                            request_buffer,
  input  logic [8:0]                      request_word,
  input  logic                            request_offset,
  input  logic [8:0]                      request_reads,
  input  logic [10:0]                     request_total,
  input  logic [6:0]                      request_length,
  input  logic [9:0]                      request_tag,
  output logic                            done,

  // LLR RAM reads
  output logic [1:0]                      llr_read_enable,
  output logic [7:0]                      llr_read_address,
  input  logic [1:0][127:0]               llr_read_data,
  output logic [1:0]                      llr_read_access_next,

  // Beats for the soft buffers
  output logic                            beat_valid,
  input  logic                            beat_ready,
  output logic                            beat_start,
  output logic                            beat_final,
  output logic [1:0]                      beat_bank,
  output logic [2:0]                      beat_group,
  output logic [14:0]                     beat_select,
  output logic [1:0][LANES-1:0][1:0][14:0] beat_sum_select_copy,
  output logic [4:0]                      beat_count,
  output logic                            beat_first,
  output logic [1:0][LANES-1:0][LLR_WIDTH-1:0] beat_data_copy,
  output logic [6:0]                      beat_length,
  output logic [9:0]                      beat_tag
);

  localparam int WORD = LANES * LLR_WIDTH;
  localparam int Groups = 80 / LANES;
  localparam int ReturnCopies = (WORD + 11) / 12;
  localparam int ReturnRamCopies = (WORD + 7) / 8;
  localparam int Shift1Bits = 7;
  localparam int ShiftBits = 6;
  localparam int Shift8Bits = 6;
  localparam int Shift1Copies = ((2 * LANES - 2) * LLR_WIDTH + Shift1Bits - 1) / Shift1Bits;
  localparam int Shift2Copies = ((2 * LANES - 4) * LLR_WIDTH + ShiftBits - 1) / ShiftBits;
  localparam int Shift4Copies = ((3 * LANES / 2) * LLR_WIDTH + ShiftBits - 1) / ShiftBits;
  localparam int Shift8Copies = (LANES * LLR_WIDTH + Shift8Bits - 1) / Shift8Bits;

  // Request state
  logic busy;
  logic epdcch;
  logic buffer;
  logic [8:0] read_pointer;
  logic [8:0] reads_left;
  logic [6:0] length;
  logic [9:0] tag;

  // Read issue and return
  logic [2:0] reserved;
  logic issue;
  logic credit;
  logic [1:0] return_valid;
  logic return_ram;
  logic [ReturnRamCopies-1:0] return_ram_copy;
  logic [WORD-1:0] read_word;
  logic [1:0] return_odd;
  logic [1:0] return_last;
  logic [63:0] low_half;
  logic push;
  logic [WORD-1:0] push_word;

  // Word queue
  logic [DEPTH-1:0][WORD-1:0] queue;
  logic [2:0] count;
  logic pop;

  // Gearbox
  logic [3:0] offset;
  logic [Shift1Copies-1:0] offset_0_copy;
  logic [Shift2Copies-1:0] offset_1_copy;
  logic [Shift4Copies-1:0] offset_2_copy;
  logic [Shift8Copies-1:0] offset_3_copy;
  logic epdcch_copy;
  logic [ReturnCopies-1:0] push_epdcch_copy;
  logic [ReturnCopies-1:0] return_odd_copy;
  logic [1:0] bank;
  logic [2:0] group;
  logic first_pass;
  logic started;
  logic [10:0] remaining;
  logic [6:0] segment_left;
  logic segment_small;
  logic remaining_small;
  logic [4:0] take;
  logic [6:0] needed;
  logic fire;
  logic last_take;
  logic segment_end;
  logic [4:0] offset_sum;
  logic [2*LANES-1:0][LLR_WIDTH-1:0] window;
  logic [2*LANES-3:0][LLR_WIDTH-1:0] shift_1;
  logic [2*LANES-5:0][LLR_WIDTH-1:0] shift_2;
  logic [3*LANES/2-1:0][LLR_WIDTH-1:0] shift_4;
  logic [LANES-1:0][LLR_WIDTH-1:0] shift_8;
  logic [LANES-1:0][LLR_WIDTH-1:0] rotated;
  logic [14:0] select_next;
  logic offset_clk;
  logic beat_clk;
  logic [14:0] sum_select_next;

  // Take one request at a time
  assign request_ready = ~busy;

  always_ff @(posedge clk) begin
    if (reset || abort) begin
      busy <= 1'b0;
    end else if (request_valid && !busy) begin
      busy <= 1'b1;
    end else if (fire && last_take) begin
      busy <= 1'b0;
    end
  end

  // Hold the request
  always_ff @(posedge clk) begin
    if (request_valid && !busy) begin
      epdcch <= request_epdcch;
      epdcch_copy <= request_epdcch;
      push_epdcch_copy <= {ReturnCopies{request_epdcch}};
      buffer <= request_buffer;
      length <= request_length;
      tag <= request_tag;
    end
  end

  // Issue reads while a word of queue space is free
  assign credit = reserved != 3'(DEPTH);
  assign issue = busy && reads_left != 9'd0 && (credit || (epdcch && read_pointer[0]));

  always_ff @(posedge clk) begin
    if (request_valid && !busy) begin
      read_pointer <= request_word;
      reads_left <= request_reads;
    end else if (issue) begin
      read_pointer <= read_pointer + 9'd1;
      reads_left <= reads_left - 9'd1;
    end
  end

  // Read the candidate buffer, or the two PDCCH RAMs in turn
  always_comb begin
    llr_read_enable = 2'b00;
    if (issue) begin
      if (epdcch) begin
        llr_read_enable[buffer] = 1'b1;
      end else begin
        llr_read_enable[read_pointer[0]] = 1'b1;
      end
    end
  end

  assign llr_read_address = epdcch_copy ? read_pointer[7:0] : read_pointer[8:1];

  // Flag the RAMs that the next cycle may read. The queue counts as full
  // next only when no word can leave it now, which keeps the gearbox's
  // compare off the gates' enables.
  logic start_odd;
  logic reads_follow;
  logic next_pointer_odd;
  logic pop_possible;
  logic full_next;

  assign start_odd = request_epdcch ? request_buffer : request_word[0];
  assign reads_follow = busy && (reads_left > 9'd1 || (reads_left == 9'd1 && !issue));
  assign next_pointer_odd = read_pointer[0] ^ issue;
  assign pop_possible = (!beat_valid || beat_ready) && (count != 3'd0);
  assign full_next = !pop_possible
                   && (reserved == 3'(DEPTH) || (reserved == 3'(DEPTH - 1) && issue && !(epdcch && read_pointer[0])));

  always_comb begin
    llr_read_access_next = '0;
    if (request_valid && !busy) begin
      llr_read_access_next[start_odd] = 1'b1;
    end
    if (reads_follow && (!full_next || (epdcch && next_pointer_odd))) begin
      if (epdcch) begin
        llr_read_access_next[buffer] = 1'b1;
      end else begin
        llr_read_access_next[next_pointer_odd] = 1'b1;
      end
    end
  end

  // Count words that are queued or on their way
  always_ff @(posedge clk) begin
    if (reset || abort || (fire && last_take)) begin
      reserved <= 3'd0;
    end else begin
      reserved <= reserved + 3'(issue && !(epdcch && read_pointer[0])) - 3'(pop);
    end
  end

  // Follow reads to their data, two cycles later
  always_ff @(posedge clk) begin
    if (reset || abort) begin
      return_valid <= 2'b00;
    end else begin
      return_valid <= {return_valid[0], issue};
    end
  end

  // Copy the RAM select of the returning word per 8 data bits, the others per 12
  always_ff @(posedge clk) begin
    return_ram <= epdcch ? buffer : read_pointer[0];
    return_ram_copy <= {ReturnRamCopies{return_ram}};
    return_odd <= {return_odd[0], epdcch & read_pointer[0]};
    return_odd_copy <= {ReturnCopies{return_odd[0]}};
    return_last <= {return_last[0], reads_left == 9'd1};
  end

  for (genvar bit_index = 0; bit_index < WORD; bit_index++) begin : g_read_word
    assign read_word[bit_index] = return_ram_copy[bit_index / 8] ? llr_read_data[1][bit_index]
                                                                : llr_read_data[0][bit_index];
  end

  // Pair EPDCCH half words into whole words
  always_comb begin
    push = 1'b0;
    if (return_valid[1]) begin
      if (!epdcch) begin
        push = 1'b1;
      end else if (return_odd[1]) begin
        push = 1'b1;
      end else if (return_last[1]) begin
        push = 1'b1;
      end
    end
  end

  // The pushed word, with copies of the channel and odd flags for every 12
  // bits; it matters only when pushed, so an EPDCCH word that is not odd is
  // the last half word
  for (genvar bit_index = 0; bit_index < WORD / 2; bit_index++) begin : g_push_low
    assign push_word[bit_index] = push_epdcch_copy[bit_index / 12] & return_odd_copy[bit_index / 12]
                                ? low_half[bit_index] : read_word[bit_index];
  end

  for (genvar bit_index = WORD / 2; bit_index < WORD; bit_index++) begin : g_push_high
    assign push_word[bit_index] = !push_epdcch_copy[bit_index / 12] ? read_word[bit_index]
                                : return_odd_copy[bit_index / 12] & read_word[bit_index - WORD / 2];
  end

  always_ff @(posedge clk) begin
    if (return_valid[1] && epdcch && !return_odd[1]) begin
      low_half <= read_word[63:0];
    end
  end

  // Queue words, the head word first
  always_ff @(posedge clk) begin
    if (reset || abort || (fire && last_take)) begin
      count <= 3'd0;
    end else begin
      count <= count + 3'(push) - 3'(pop);
    end
  end

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_queue
    always_ff @(posedge clk) begin
      if (push && 3'(entry) == count - 3'(pop)) begin
        queue[entry] <= push_word;
      end else if (pop) begin
        if (entry < DEPTH - 1) begin
          queue[entry] <= queue[(entry + 1) % DEPTH];
        end
      end
    end
  end

  // Size the next beat: the rest of the sub-block, at most one word
  assign segment_small = segment_left[6:4] == 3'd0;
  assign remaining_small = remaining[10:4] == 7'd0;

  always_comb begin
    if (remaining_small && (!segment_small || remaining[3:0] < segment_left[3:0])) begin
      take = {1'b0, remaining[3:0]};
    end else if (segment_small) begin
      take = {1'b0, segment_left[3:0]};
    end else begin
      take = 5'(LANES);
    end
  end

  assign needed = 7'(offset) + 7'(take);
  assign fire = busy && (!beat_valid || beat_ready) && {count, 4'd0} >= needed;
  assign last_take = remaining == 11'(take);
  assign segment_end = segment_left == 7'(take);
  assign offset_sum = 5'(offset) + take;
  assign pop = fire && offset_sum[4];

  always_ff @(posedge clk) begin
    if (request_valid && !busy) begin
      offset <= {request_offset, 3'd0};
      bank <= 2'd0;
      group <= 3'd0;
      segment_left <= request_length;
      first_pass <= 1'b1;
      started <= 1'b0;
      remaining <= request_total;
    end else if (fire) begin
      offset <= offset_sum[3:0];
      started <= 1'b1;
      remaining <= remaining - 11'(take);
      if (segment_end) begin
        group <= 3'd0;
        segment_left <= length;
        if (bank == 2'd2) begin
          bank <= 2'd0;
          first_pass <= 1'b0;
        end else begin
          bank <= bank + 2'd1;
        end
      end else begin
        group <= group + 3'd1;
        segment_left <= segment_left - 7'(LANES);
      end
    end
  end

  // Load the offset copies of the rotation behind their own clock gate
  clock_gate u_offset_clock_gate (
    .clk         (clk),
    .enable      ((request_valid & ~busy) | fire),
    .test_enable (scan_en),
    .gated_clk   (offset_clk)
  );

  always_ff @(posedge offset_clk) begin
    if (!busy) begin
      offset_0_copy <= '0;
      offset_1_copy <= '0;
      offset_2_copy <= '0;
      offset_3_copy <= {Shift8Copies{request_offset}};
    end else begin
      offset_0_copy <= {Shift1Copies{offset_sum[0]}};
      offset_1_copy <= {Shift2Copies{offset_sum[1]}};
      offset_2_copy <= {Shift4Copies{offset_sum[2]}};
      offset_3_copy <= {Shift8Copies{offset_sum[3]}};
    end
  end

  // Rotate the two head words to the beat lanes in four shift stages, each
  // stage with its own offset copies of a few multiplexer bits, unused
  // lanes to 0
  assign window = {queue[1], queue[0]};

  for (genvar lane = 0; lane < 2 * LANES - 2; lane++) begin : g_shift_1
    for (genvar bit_index = 0; bit_index < LLR_WIDTH; bit_index++) begin : g_bit
      assign shift_1[lane][bit_index] = offset_0_copy[(LLR_WIDTH * lane + bit_index) / Shift1Bits]
                                      ? window[lane + 1][bit_index] : window[lane][bit_index];
    end
  end

  for (genvar lane = 0; lane < 2 * LANES - 4; lane++) begin : g_shift_2
    for (genvar bit_index = 0; bit_index < LLR_WIDTH; bit_index++) begin : g_bit
      assign shift_2[lane][bit_index] = offset_1_copy[(LLR_WIDTH * lane + bit_index) / ShiftBits]
                                      ? shift_1[lane + 2][bit_index] : shift_1[lane][bit_index];
    end
  end

  for (genvar lane = 0; lane < 3 * LANES / 2; lane++) begin : g_shift_4
    for (genvar bit_index = 0; bit_index < LLR_WIDTH; bit_index++) begin : g_bit
      assign shift_4[lane][bit_index] = offset_2_copy[(LLR_WIDTH * lane + bit_index) / ShiftBits]
                                      ? shift_2[lane + 4][bit_index] : shift_2[lane][bit_index];
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    for (genvar bit_index = 0; bit_index < LLR_WIDTH; bit_index++) begin : g_bit
      assign shift_8[lane][bit_index] = offset_3_copy[(LLR_WIDTH * lane + bit_index) / Shift8Bits]
                                      ? shift_4[lane + 8][bit_index] : shift_4[lane][bit_index];
    end

    assign rotated[lane] = 5'(lane) < take ? shift_8[lane] : '0;
  end

  // Select the group, and the sums to add to outside the first pass
  assign select_next = 15'd1 << (4'(bank) * 4'(Groups) + 4'(group));
  assign sum_select_next = first_pass ? '0 : select_next;

  // Hand the beat to the soft buffers
  always_ff @(posedge clk) begin
    if (reset || abort) begin
      beat_valid <= 1'b0;
    end else if (fire) begin
      beat_valid <= 1'b1;
    end else if (beat_ready) begin
      beat_valid <= 1'b0;
    end
  end

  // Load the beat registers behind a clock gate, to keep the wide enable
  // off the gearbox path
  clock_gate u_beat_clock_gate (
    .clk         (clk),
    .enable      (fire),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_start <= !started;
    beat_final <= last_take;
    beat_bank <= bank;
    beat_group <= group;
    beat_select <= select_next;
    beat_sum_select_copy <= {(4 * LANES){sum_select_next}};
    beat_count <= take;
    beat_first <= first_pass;
    beat_data_copy <= {2{rotated}};
    beat_length <= length;
    beat_tag <= tag;
  end

  assign done = fire & last_take;

endmodule
