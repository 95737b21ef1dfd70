// LLR gather and gearbox

module llr_gather #(
  parameter int LANES = 16,
  parameter int LLR_WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic                            clk,
  input  logic                            reset,
  input  logic                            abort,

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

  // Beats for the soft buffers
  output logic                            beat_valid,
  input  logic                            beat_ready,
  output logic                            beat_start,
  output logic                            beat_final,
  output logic [1:0]                      beat_bank,
  output logic [2:0]                      beat_group,
  output logic [14:0]                     beat_select,
  output logic [4:0]                      beat_count,
  output logic                            beat_first,
  output logic [LANES-1:0][LLR_WIDTH-1:0] beat_data,
  output logic [6:0]                      beat_length,
  output logic [9:0]                      beat_tag
);

  localparam int WORD = LANES * LLR_WIDTH;
  localparam int Groups = 80 / LANES;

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
  logic [1:0] return_ram;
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
  logic [2*WORD-1:0] window;
  logic [LANES-1:0][LLR_WIDTH-1:0] rotated;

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

  assign llr_read_address = epdcch ? read_pointer[7:0] : read_pointer[8:1];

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

  always_ff @(posedge clk) begin
    return_ram <= {return_ram[0], epdcch ? buffer : read_pointer[0]};
    return_odd <= {return_odd[0], epdcch & read_pointer[0]};
    return_last <= {return_last[0], reads_left == 9'd1};
  end

  // Pair EPDCCH half words into whole words
  always_comb begin
    push = 1'b0;
    push_word = llr_read_data[return_ram[1]];
    if (return_valid[1]) begin
      if (!epdcch) begin
        push = 1'b1;
      end else if (return_odd[1]) begin
        push = 1'b1;
        push_word = {llr_read_data[return_ram[1]][63:0], low_half};
      end else if (return_last[1]) begin
        push = 1'b1;
        push_word = {64'd0, llr_read_data[return_ram[1]][63:0]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (return_valid[1] && epdcch && !return_odd[1]) begin
      low_half <= llr_read_data[return_ram[1]][63:0];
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

  // Rotate the two head words to the beat lanes, unused lanes to 0
  assign window = {queue[1], queue[0]};

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    assign rotated[lane] = 5'(lane) < take ? window[8 * (lane + offset) +: LLR_WIDTH] : '0;
  end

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

  always_ff @(posedge clk) begin
    if (fire) begin
      beat_start <= !started;
      beat_final <= last_take;
      beat_bank <= bank;
      beat_group <= group;
      beat_select <= 15'd1 << (4'(bank) * 4'(Groups) + 4'(group));
      beat_count <= take;
      beat_first <= first_pass;
      beat_data <= rotated;
      beat_length <= length;
      beat_tag <= tag;
    end
  end

  assign done = fire & last_take;

endmodule
