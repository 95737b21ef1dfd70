// Rate de-matcher

module rate_dematcher #(
  parameter int LANES = 16,
  parameter int LLR_WIDTH = 8,
  parameter int SUM_WIDTH = 12
) (
  input  logic                            clk,
  input  logic                            reset,
  input  logic                            abort,
  input  logic                            scan_en,

  // Gathered beats
  input  logic                            beat_valid,
  output logic                            beat_ready,
  input  logic                            beat_start,
  input  logic                            beat_final,
  input  logic [1:0]                      beat_bank,
  input  logic [2:0]                      beat_group,
  input  logic [14:0]                     beat_select,
  input  logic [1:0][LANES-1:0][1:0][14:0] beat_sum_select_copy,
  input  logic [4:0]                      beat_count,
  input  logic                            beat_first,
  input  logic [1:0][LANES-1:0][LLR_WIDTH-1:0] beat_data_copy,
  input  logic [6:0]                      beat_length,
  input  logic [9:0]                      beat_tag,

  // Trellis steps: {tag, last, first, d2, d1, d0}
  output logic                            step_valid,
  output logic [35:0]                     step_data,
  input  logic                            step_ready,
  output logic                            idle
);

  // Per-buffer decode parameters
  logic write_select;
  logic [1:0] full;
  logic [1:0][6:0] length;
  logic [1:0][1:0] rows;
  logic [1:0][4:0] dummies;
  logic [1:0][31:0] null_columns;
  logic [1:0][9:0] tag;
  logic [1:0][2:0][6:0] written;

  logic write;
  logic [1:0] write_rows;
  logic [4:0] write_dummies;
  logic [31:0] write_null_columns;
  logic [6:0] write_end;

  // Stream stages
  logic advance;
  logic stream_active;
  logic stream_select;
  logic [5:0] stream_select_copy;
  logic advance_clk;
  logic [6:0] step;
  logic [4:0] column;
  logic [4:0] column_copy;
  logic [4:0] mask_index;
  logic [1:0] row;
  logic step_last;
  logic next_full;

  logic [4:0] step_index;
  logic [31:0] step_mask;

  logic a_valid;
  logic a_select;
  logic [1:0] a_row;
  logic a_first;
  logic a_last;
  logic [4:0] a_index;
  logic [31:0] a_mask;
  logic [5:0] a_count;

  logic b_valid;
  logic b_select;
  logic b_select_copy;
  logic [4:0] b_index;
  logic [1:0] b_row;
  logic [5:0] b_count;
  logic b_first;
  logic b_last;
  logic [6:0] b_address;

  logic c_valid;
  logic c_select;
  logic [3:0] c_select_copy;
  logic [1:0][6:0] c_read_address;
  logic [6:0] c_address;
  logic c_first;
  logic c_last;
  logic [1:0][2:0][SUM_WIDTH-1:0] buffer_data;
  logic [2:0][LLR_WIDTH-1:0] c_soft;
  logic c_release;

  logic d_valid;
  logic [35:0] d_data;

  // Accept beats into the buffer that is not full
  assign beat_ready = ~full[write_select];
  assign write = beat_valid & beat_ready;

  // Derive the interleaver shape of a new decode
  always_comb begin
    if (beat_length > 7'd64) begin
      write_rows = 2'd3;
    end else if (beat_length > 7'd32) begin
      write_rows = 2'd2;
    end else begin
      write_rows = 2'd1;
    end
    write_dummies = 5'(7'd32 * write_rows - beat_length);
  end

  // Mark columns that begin with a dummy bit. P(j) of the table for
  // convolutional codes equals bitreverse(j) ^ 1.
  for (genvar index = 0; index < 32; index++) begin : g_null_column
    localparam logic [4:0] Reversed = {index[0], index[1], index[2], index[3], index[4]};
    assign write_null_columns[index] = (Reversed ^ 5'd1) < write_dummies;
  end

  assign write_end = 7'(beat_group * LANES) + 7'(beat_count);

  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_buffer
    logic buffer_write;

    assign buffer_write = write & (write_select == buffer);

    soft_buffer #(
      .ENTRIES   (80),
      .LANES     (LANES),
      .LLR_WIDTH (LLR_WIDTH),
      .SUM_WIDTH (SUM_WIDTH)
    ) u_soft_buffer (
      .clk          (clk),
      .scan_en      (scan_en),
      .write_valid  (buffer_write),
      .write_select (beat_select),
      .sum_select   (beat_sum_select_copy[buffer]),
      .write_data   (beat_data_copy[buffer]),
      .read_address (c_read_address[buffer]),
      .read_data    (buffer_data[buffer])
    );

    // Latch parameters on the first beat
    always_ff @(posedge clk) begin
      if (buffer_write && beat_start) begin
        length[buffer] <= beat_length;
        rows[buffer] <= write_rows;
        dummies[buffer] <= write_dummies;
        null_columns[buffer] <= write_null_columns;
        tag[buffer] <= beat_tag;
      end
    end

    // Track entries written in the first pass
    for (genvar bank = 0; bank < 3; bank++) begin : g_written
      always_ff @(posedge clk) begin
        if (buffer_write && beat_first && beat_bank == bank) begin
          written[buffer][bank] <= write_end;
        end else if (buffer_write && beat_start) begin
          written[buffer][bank] <= 7'd0;
        end
      end
    end

    // Hold full from the last beat until the last step is read
    always_ff @(posedge clk) begin
      if (reset || abort) begin
        full[buffer] <= 1'b0;
      end else if (buffer_write && beat_final) begin
        full[buffer] <= 1'b1;
      end else if (c_release && c_select == buffer) begin
        full[buffer] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset || abort) begin
      write_select <= 1'b0;
    end else if (write && beat_final) begin
      write_select <= ~write_select;
    end
  end

  // Count steps, moving to the next full buffer without a gap
  assign advance = step_ready;
  assign step_last = step == length[stream_select_copy[4]] - 7'd1;
  assign next_full = full[~stream_select];

  always_ff @(posedge clk) begin
    if (reset || abort) begin
      stream_active <= 1'b0;
      stream_select <= 1'b0;
      stream_select_copy <= '0;
    end else if (advance) begin
      if (stream_active && step_last) begin
        stream_select <= ~stream_select;
        stream_select_copy <= {6{~stream_select}};
        stream_active <= next_full;
      end else if (!stream_active) begin
        stream_active <= full[stream_select];
      end
    end
  end

  // Clock the pipeline registers only when the steps advance
  clock_gate u_advance_clock_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (advance_clk)
  );

  always_ff @(posedge advance_clk) begin
    if (stream_active && !step_last) begin
      step <= step + 7'd1;
      if (column == 5'd31) begin
        column <= 5'd0;
        column_copy <= 5'd0;
        row <= row + 2'd1;
      end else begin
        column <= column + 5'd1;
        column_copy <= column + 5'd1;
      end
    end else begin
      step <= 7'd0;
      row <= 2'd0;
      column <= stream_active ? dummies[~stream_select_copy[5]] : dummies[stream_select_copy[5]];
      column_copy <= stream_active ? dummies[~stream_select_copy[5]] : dummies[stream_select_copy[5]];
    end
  end

  // Invert the permutation, j = bitreverse(c ^ 1), and keep the marked
  // columns up to j
  assign step_index = {~column[0], column[1], column[2], column[3], column[4]};
  assign mask_index = {~column_copy[0], column_copy[1], column_copy[2], column_copy[3], column_copy[4]};

  for (genvar index = 0; index < 32; index++) begin : g_step_mask
    assign step_mask[index] = null_columns[stream_select_copy[index / 8]][index] & (5'(index) <= mask_index);
  end

  // Stage A: dummy count
  always_ff @(posedge clk) begin
    if (reset || abort) begin
      a_valid <= 1'b0;
    end else if (advance) begin
      a_valid <= stream_active;
    end
  end

  always_ff @(posedge advance_clk) begin
    a_select <= stream_select;
    a_index <= step_index;
    a_mask <= step_mask;
    a_row <= row;
    a_first <= step == 7'd0;
    a_last <= step_last;
  end


  always_comb begin
    a_count = 6'd0;
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      a_count = a_count + 6'(a_mask[bit_index]);
    end
  end

  // Stage B: entry address
  always_ff @(posedge clk) begin
    if (reset || abort) begin
      b_valid <= 1'b0;
    end else if (advance) begin
      b_valid <= a_valid;
    end
  end

  always_ff @(posedge advance_clk) begin
    b_select <= a_select;
    b_select_copy <= a_select;
    b_index <= a_index;
    b_row <= a_row;
    b_count <= a_count;
    b_first <= a_first;
    b_last <= a_last;
  end

  always_comb begin
    case (rows[b_select])
      2'd3: b_address = 7'(b_index) * 7'd3;
      2'd2: b_address = {1'b0, b_index, 1'b0};
      default: b_address = 7'(b_index);
    endcase
    b_address = b_address + 7'(b_row) - 7'(b_count);
  end

  // Stage C: read, clear unwritten entries, saturate
  always_ff @(posedge clk) begin
    if (reset || abort) begin
      c_valid <= 1'b0;
    end else if (advance) begin
      c_valid <= b_valid;
    end
  end

  always_ff @(posedge advance_clk) begin
    c_select <= b_select;
    c_select_copy <= {4{b_select}};
    c_read_address[0] <= b_select_copy ? 7'h7f : b_address;
    c_read_address[1] <= b_select_copy ? b_address : 7'h7f;
    c_address <= b_address;
    c_first <= b_first;
    c_last <= b_last;
  end

  for (genvar bank = 0; bank < 3; bank++) begin : g_soft
    logic [SUM_WIDTH-1:0] sum;

    // The buffer not selected reads an entry past its end, which gives 0
    assign sum = c_address < written[c_select_copy[bank]][bank] ? buffer_data[0][bank] | buffer_data[1][bank] : '0;

    always_comb begin
      if (sum[SUM_WIDTH-1] && !(&sum[SUM_WIDTH-2:LLR_WIDTH-1])) begin
        c_soft[bank] = {1'b1, {(LLR_WIDTH-1){1'b0}}};
      end else if (!sum[SUM_WIDTH-1] && (|sum[SUM_WIDTH-2:LLR_WIDTH-1])) begin
        c_soft[bank] = {1'b0, {(LLR_WIDTH-1){1'b1}}};
      end else begin
        c_soft[bank] = sum[LLR_WIDTH-1:0];
      end
    end
  end

  assign c_release = advance & c_valid & c_last;

  // Stage D: to the skid buffer
  always_ff @(posedge clk) begin
    if (reset || abort) begin
      d_valid <= 1'b0;
    end else if (advance) begin
      d_valid <= c_valid;
    end
  end

  always_ff @(posedge advance_clk) begin
    d_data <= {tag[c_select_copy[3]], c_last, c_first, c_soft[2], c_soft[1], c_soft[0]};
  end

  assign step_valid = d_valid;
  assign step_data = d_data;
  assign idle = ~|full & ~stream_active & ~a_valid & ~b_valid & ~c_valid & ~d_valid;

endmodule
