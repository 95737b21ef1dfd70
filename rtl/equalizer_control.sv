// Equalizer control

module equalizer_control
  import pdcch_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        scan_en,

  // Phase control
  input  config_t                     pdcch_config,
  input  subframe_record_t            pdcch_record,
  input  config_t                     epdcch_config,
  input  subframe_record_t            epdcch_record,
  input  logic                        phase_abort,
  input  logic                        reg_map_start,
  output logic                        reg_map_done,
  output logic [6:0]                  pdcch_cce_count,
  input  logic                        pdcch_equalize_start,
  output logic                        pdcch_equalize_done,
  input  logic                        epdcch_candidate_start,
  input  logic                        epdcch_candidate_buffer,
  input  logic [2:0]                  epdcch_candidate_level,
  input  logic [4:0]                  epdcch_candidate_ecce,
  output logic                        epdcch_candidate_done,
  output logic [9:0]                  epdcch_candidate_res,

  // Tone RAM reads
  output logic [3:0]                  tone_read_reserve,
  output logic [3:0]                  tone_read_enable,
  output logic [1:0][3:0]             tone_read_select_copy,
  output logic [7:0]                  tone_read_address,
  input  logic [3:0][255:0]           tone_read_data,

  // Serving RAM reads, displaced by the writer's writes
  input  logic                        serving_write_busy,
  output logic                        serving_read_enable,
  output logic [7:0]                  serving_read_address,
  input  logic [127:0]                serving_read_data,
  output logic                        serving_read_access_next,

  // Map RAM
  output logic                        map_ram_enable,
  output logic                        map_ram_write,
  output logic [7:0]                  map_ram_address,
  output logic [127:0]                map_ram_write_data,
  input  logic [127:0]                map_ram_read_data,
  output logic                        map_ram_access_next,

  // LLR RAMs 0 and 1
  output logic [1:0]                  llr_write_enable,
  output logic [7:0]                  llr_write_address,
  output logic [127:0]                llr_write_data,
  output logic [1:0]                  llr_write_access_next,

  // Scrambling sequence
  output logic                        scramble_load,
  output logic [30:0]                 scramble_init,
  input  logic                        scramble_ready,
  output logic                        scramble_advance,
  input  logic [7:0]                  scramble_bits,

  // Equalizer lanes
  output logic [LANES-1:0]            lane_valid,
  output logic                        lane_single,
  output logic [LANES-1:0][47:0]      lane_re_0,
  output logic [LANES-1:0][47:0]      lane_re_1,
  output logic [LANES-1:0][47:0]      lane_estimate_0,
  output logic [LANES-1:0][47:0]      lane_estimate_1,
  output logic [LANES-1:0][15:0]      lane_mantissa_0,
  output logic [LANES-1:0][4:0]       lane_shift_0,
  output logic [LANES-1:0][15:0]      lane_mantissa_1,
  output logic [LANES-1:0][4:0]       lane_shift_1,
  output logic [LANES-1:0][3:0]       lane_scramble,
  output logic [LANES-1:0][15:0]      lane_tag,
  input  logic [LANES-1:0]            lane_out_valid,
  input  logic [LANES-1:0][31:0]      lane_out_llr,
  input  logic [LANES-1:0][15:0]      lane_out_tag,
  input  logic [LANES-1:0][3:0]       lane_out_valid_copy,
  input  logic [LANES-1:0][7:0]       lane_out_unused_copy,
  input  logic [LANES-1:0][1:0]       lane_out_write_copy,
  input  logic [LANES-1:0][1:0]       lane_out_write_next
);

  // Queue depth covers the walk's pipeline and the entries in flight at full rate
  localparam int Depth = (LANES == 3) ? 16 : 8;
  localparam int PointerWidth = $clog2(Depth);
  localparam int CountWidth = PointerWidth + 1;
  localparam int Horizon = 11;

  // Word period of a PDCCH LLR word
  localparam int PdcchPeriod = (LANES == 1) ? 8 : (LANES == 2) ? 4 : 3;
  localparam int EpdcchPeriod = 6;

  typedef enum logic [1:0] {
    Idle,
    MapBuild,
    Pdcch,
    Epdcch
  } mode_t;

  mode_t mode;
  logic epdcch_mode;
  logic scramble_wait;

  assign epdcch_mode = (mode == Epdcch);

  // Starts are taken only while idle
  logic map_accept;
  logic pdcch_accept;
  logic epdcch_accept;

  assign map_accept = reg_map_start && (mode == Idle);
  assign pdcch_accept = pdcch_equalize_start && (mode == Idle) && !reg_map_start;
  assign epdcch_accept = epdcch_candidate_start && (mode == Idle) && !reg_map_start && !pdcch_equalize_start;

  // ---------------------------------------------------------------------
  // REG map
  // ---------------------------------------------------------------------

  logic builder_write;
  logic builder_write_next;
  logic [7:0] builder_address;
  logic [127:0] builder_data;
  logic builder_done;
  logic [9:0] reg_count;
  logic [6:0] cce_count;
  logic [4:0] rows;
  logic [4:0] dummies;
  logic [31:0] dummy_mask;
  logic [9:0] cell_offset;

  reg_map_builder u_reg_map_builder (
    .clk            (clk),
    .reset          (reset),
    .start          (map_accept),
    .cancel         (phase_abort),
    .n_rb           (pdcch_config.n_rb),
    .cell_id        (pdcch_config.serving_cell_id),
    .phich_ng       (pdcch_config.phich_ng),
    .cfi            (pdcch_record.cfi),
    .map_write      (builder_write),
    .map_address    (builder_address),
    .map_write_data (builder_data),
    .map_write_next (builder_write_next),
    .done           (builder_done),
    .reg_count      (reg_count),
    .cce_count      (cce_count),
    .rows           (rows),
    .dummies        (dummies),
    .dummy_mask     (dummy_mask),
    .cell_offset    (cell_offset)
  );

  assign reg_map_done = builder_done;
  assign pdcch_cce_count = cce_count;

  // ---------------------------------------------------------------------
  // Entry queue
  // ---------------------------------------------------------------------

  // One entry is a quadruplet (PDCCH) or an RE (EPDCCH) with its serving word
  logic [9:0] entry_word [Depth];
  logic [1:0] entry_slot [Depth];
  logic [9:0] entry_index [Depth];
  logic [7:0] entry_serving_address [Depth];
  logic [7:0] entry_scramble [Depth];
  logic entry_last [Depth];
  logic [116:0] entry_serving [Depth];
  logic [Depth-1:0] entry_ready;

  logic [PointerWidth-1:0] tail;
  logic [PointerWidth-1:0] head;
  logic [PointerWidth-1:0] fetch_pointer;
  logic [PointerWidth-1:0] launch_pointer;
  logic [PointerWidth-1:0] launch_pointer_copy;
  logic [PointerWidth-1:0] read_pointer;
  logic [CountWidth-1:0] reserved;
  logic [CountWidth-1:0] unfetched;
  logic [CountWidth-1:0] waiting;

  logic push;
  logic [9:0] push_word;
  logic [1:0] push_slot;
  logic [9:0] push_index;
  logic [7:0] push_serving_address;
  logic [7:0] push_scramble;
  logic push_last;
  logic take;
  logic [1:0] pops;
  logic launch;
  logic [2:0] launch_count;
  logic read_now;

  // ---------------------------------------------------------------------
  // PDCCH quadruplet walk
  // ---------------------------------------------------------------------

  logic [9:0] quadruplet_total;
  logic [9:0] quadruplet;
  logic [4:0] column;
  logic [4:0] column_copy;
  logic [4:0] row;
  logic walk_go;

  logic stage1_valid;
  logic stage1_last;
  logic [31:0] stage1_masked;
  logic [9:0] stage1_partial;
  logic stage2_valid;
  logic stage2_last;
  logic [9:0] stage2_position;
  logic stage3_valid;
  logic stage3_last;
  logic [9:0] stage3_available;
  logic stage4_valid;
  logic stage4_last;
  logic [1:0] stage4_slot;
  logic stage5_valid;
  logic stage5_last;
  logic [1:0] stage5_slot;
  logic [9:0] stage5_quadruplet;
  logic [9:0] stage4_quadruplet;
  logic [9:0] stage3_quadruplet;
  logic [9:0] stage2_quadruplet;
  logic [9:0] stage1_quadruplet;

  logic [4:0] output_column;
  logic [5:0] removed;
  logic [10:0] shifted_position;

  // Invert the column permutation of TS 36.212 Table 5.1.4-2 (bit reversal, then XOR 16),
  // from a copy of the column counter that keeps each bit's fanout low
  assign output_column = {~column_copy[0], column_copy[1], column_copy[2], column_copy[3], column_copy[4]};
  assign walk_go = (mode == Pdcch) && !scramble_wait && (quadruplet != quadruplet_total) && (reserved < CountWidth'(Depth));

  always_comb begin
    removed = '0;
    for (int c = 0; c < 32; c++) begin
      removed = removed + {5'd0, stage1_masked[c]};
    end
  end

  assign shifted_position = {1'b0, stage2_position} - {1'b0, cell_offset};

  always_ff @(posedge clk) begin
    if (reset || phase_abort) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      stage4_valid <= 1'b0;
      stage5_valid <= 1'b0;
    end else begin
      stage1_valid <= walk_go;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
      stage4_valid <= stage3_valid;
      stage5_valid <= stage4_valid;
    end
  end

  // Interleaver position, cyclic shift and map read
  always_ff @(posedge clk) begin
    if (pdcch_accept) begin
      quadruplet <= '0;
      column <= dummies;
      column_copy <= dummies;
      row <= '0;
      quadruplet_total <= {cce_count, 3'd0} + {3'd0, cce_count};
    end else if (walk_go) begin
      quadruplet <= quadruplet + 10'd1;
      column <= column + 5'd1;
      column_copy <= column_copy + 5'd1;
      if (column == 5'd31) begin
        row <= row + 5'd1;
      end
    end
  end

  // Clock each stage only when it takes a quadruplet
  logic [5:1] stage_clk;
  logic [5:1] stage_enable;

  assign stage_enable = {stage4_valid, stage3_valid, stage2_valid, stage1_valid, walk_go};

  for (genvar k = 1; k <= 5; k++) begin : g_stage_gate
    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (stage_enable[k]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[k])
    );
  end

  always_ff @(posedge stage_clk[1]) begin
    stage1_masked <= dummy_mask & ((32'd2 << output_column) - 32'd1);
    stage1_partial <= 10'(output_column * rows) + {5'd0, row};
    stage1_last <= (quadruplet == quadruplet_total - 10'd1);
    stage1_quadruplet <= quadruplet;
  end

  always_ff @(posedge stage_clk[2]) begin
    stage2_position <= stage1_partial - {4'd0, removed};
    stage2_last <= stage1_last;
    stage2_quadruplet <= stage1_quadruplet;
  end

  always_ff @(posedge stage_clk[3]) begin
    stage3_available <= shifted_position[10] ? 10'(shifted_position + {1'b0, reg_count}) : shifted_position[9:0];
    stage3_last <= stage2_last;
    stage3_quadruplet <= stage2_quadruplet;
  end

  always_ff @(posedge stage_clk[4]) begin
    stage4_slot <= stage3_available[1:0];
    stage4_last <= stage3_last;
    stage4_quadruplet <= stage3_quadruplet;
  end

  always_ff @(posedge stage_clk[5]) begin
    stage5_slot <= stage4_slot;
    stage5_last <= stage4_last;
    stage5_quadruplet <= stage4_quadruplet;
  end

  assign map_ram_enable = builder_write | stage3_valid;
  assign map_ram_write = builder_write;
  assign map_ram_address = builder_write ? builder_address : stage3_available[9:2];
  assign map_ram_write_data = builder_data;

  // Flag the map accesses of the next cycle
  assign map_ram_access_next = builder_write_next | stage2_valid;

  // Map entry: tone word [9:0], PRB [16:10]
  logic [16:0] map_entry;

  assign map_entry = map_ram_read_data[32 * stage5_slot +: 17];

  // ---------------------------------------------------------------------
  // EPDCCH candidate walk
  // ---------------------------------------------------------------------

  logic walker_start;
  logic candidate_buffer;
  logic [2:0] candidate_level;
  logic [4:0] candidate_ecce;
  logic [1:0][4:0] candidate_ecce_copy;
  logic [3:0] candidate_start_symbol;
  logic [1:0] crs_residue;
  logic walker_advance;
  logic walker_valid;
  logic [9:0] walker_word;
  logic [1:0] walker_slot;
  logic [7:0] walker_serving_address;
  logic [1:0] walker_scramble;
  logic walker_last;
  logic walker_finished;
  logic [9:0] walker_count;
  logic walker_space;

  // Residue of the cell ID modulo 3 from its base-4 digits
  function automatic logic [1:0] modulo3(input logic [8:0] value);
    logic [3:0] digits;
    digits = {2'd0, value[1:0]} + {2'd0, value[3:2]} + {2'd0, value[5:4]} + {2'd0, value[7:6]} + {3'd0, value[8]};
    return 2'(digits % 4'd3);
  endfunction

  always_ff @(posedge clk) begin
    if (epdcch_accept) begin
      candidate_buffer <= epdcch_candidate_buffer;
      candidate_level <= epdcch_candidate_level;
      candidate_ecce <= epdcch_candidate_ecce;
      candidate_ecce_copy <= {2{epdcch_candidate_ecce}};
      crs_residue <= modulo3(epdcch_config.serving_cell_id);
      if (epdcch_config.epdcch_start_symbol != 3'd0) begin
        candidate_start_symbol <= {1'b0, epdcch_config.epdcch_start_symbol};
      end else begin
        candidate_start_symbol <= {2'd0, epdcch_record.cfi} + {3'd0, epdcch_config.n_rb <= 7'd10};
      end
    end
  end

  // Room for this cycle's RE and the candidate's last one
  assign walker_space = epdcch_mode && (reserved <= CountWidth'(Depth - 2));

  epdcch_walker u_epdcch_walker (
    .clk                (clk),
    .reset              (reset),
    .cancel             (phase_abort),
    .start              (walker_start),
    .n_rb               (epdcch_config.n_rb),
    .crs_residue        (crs_residue),
    .distributed        (epdcch_config.epdcch_distributed),
    .pair_code          (epdcch_config.epdcch_pair_code),
    .pair_prb           (epdcch_config.epdcch_prb),
    .start_symbol       (candidate_start_symbol),
    .level              (candidate_level),
    .first_ecce         (candidate_ecce),
    .first_ecce_copy    (candidate_ecce_copy),
    .rnti_low           (epdcch_record.rnti[1:0]),
    .scramble_ready     (scramble_ready),
    .scramble_bits      (scramble_bits),
    .scramble_advance   (walker_advance),
    .space              (walker_space),
    .re_valid           (walker_valid),
    .re_word            (walker_word),
    .re_slot            (walker_slot),
    .re_serving_address (walker_serving_address),
    .re_scramble        (walker_scramble),
    .re_last            (walker_last),
    .finished           (walker_finished),
    .re_count           (walker_count)
  );

  // ---------------------------------------------------------------------
  // Phases
  // ---------------------------------------------------------------------

  logic final_write;
  logic [3:0] drain;
  logic [9:0] re_index;

  assign scramble_load = pdcch_accept | epdcch_accept;
  assign scramble_init = epdcch_accept
                       ? {18'd0, epdcch_record.subframe, epdcch_config.epdcch_scrambling_id}
                       : {18'd0, pdcch_record.subframe, pdcch_config.serving_cell_id};
  assign scramble_advance = (stage5_valid && (mode == Pdcch)) || walker_advance;

  always_ff @(posedge clk) begin
    if (reset || phase_abort) begin
      mode <= Idle;
      walker_start <= 1'b0;
      scramble_wait <= 1'b0;
      pdcch_equalize_done <= 1'b0;
      epdcch_candidate_done <= 1'b0;
    end else begin
      walker_start <= 1'b0;
      pdcch_equalize_done <= 1'b0;
      epdcch_candidate_done <= 1'b0;

      // Wait two cycles after a load for the sequence to restart
      if (scramble_load) begin
        scramble_wait <= 1'b1;
      end else if (scramble_ready) begin
        scramble_wait <= 1'b0;
      end

      case (mode)
        Idle: begin
          if (map_accept) begin
            mode <= MapBuild;
          end else if (pdcch_accept) begin
            mode <= (cce_count == 7'd0) ? Idle : Pdcch;
            pdcch_equalize_done <= (cce_count == 7'd0);
          end else if (epdcch_accept) begin
            mode <= Epdcch;
            walker_start <= 1'b1;
          end
        end

        MapBuild: begin
          if (builder_done) begin
            mode <= Idle;
          end
        end

        Pdcch: begin
          if (final_write) begin
            mode <= Idle;
            pdcch_equalize_done <= 1'b1;
          end
        end

        default: begin
          if (final_write || (walker_finished && walker_count == 10'd0)) begin
            mode <= Idle;
            epdcch_candidate_done <= 1'b1;
            epdcch_candidate_res <= walker_count;
          end
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------
  // Queue writes and serving fetch
  // ---------------------------------------------------------------------

  assign push = (stage5_valid && (mode == Pdcch)) || walker_valid;
  assign push_word = epdcch_mode ? walker_word : map_entry[9:0];
  assign push_slot = epdcch_mode ? walker_slot : 2'd0;
  assign push_index = epdcch_mode ? re_index : stage5_quadruplet;
  assign push_serving_address = epdcch_mode ? walker_serving_address : {1'b0, map_entry[16:10]};
  assign push_scramble = epdcch_mode ? {6'd0, walker_scramble} : scramble_bits;
  assign push_last = epdcch_mode ? walker_last : stage5_last;

  // Fetch the serving word of the oldest entry without one
  logic fetch_stage1_valid;
  logic [PointerWidth-1:0] fetch_stage1_entry;
  logic fetch_stage2_valid;
  logic [PointerWidth-1:0] fetch_stage2_entry;

  assign take = (unfetched != '0) && !serving_write_busy;
  assign serving_read_enable = take;
  assign serving_read_address = entry_serving_address[fetch_pointer];

  // Flag a serving read for the next cycle while an entry still waits for its word
  assign serving_read_access_next = (unfetched > CountWidth'(1))
                                  || (unfetched == CountWidth'(1) && serving_write_busy) || push;

  always_ff @(posedge clk) begin
    if (reset || phase_abort) begin
      fetch_stage1_valid <= 1'b0;
      fetch_stage2_valid <= 1'b0;
    end else begin
      fetch_stage1_valid <= take;
      fetch_stage2_valid <= fetch_stage1_valid;
    end
    fetch_stage1_entry <= fetch_pointer;
    fetch_stage2_entry <= fetch_stage1_entry;
  end

  always_ff @(posedge clk) begin
    if (reset || phase_abort || pdcch_accept || epdcch_accept) begin
      tail <= '0;
      head <= '0;
      fetch_pointer <= '0;
      launch_pointer <= '0;
      launch_pointer_copy <= '0;
      read_pointer <= '0;
      reserved <= '0;
      unfetched <= '0;
      waiting <= '0;
      entry_ready <= '0;
      re_index <= '0;
    end else begin
      reserved <= reserved + CountWidth'(walk_go | walker_valid) - CountWidth'(pops);
      unfetched <= unfetched + CountWidth'(push) - CountWidth'(take);
      waiting <= waiting + CountWidth'(push) - CountWidth'(launch_count);
      if (pops != 2'd0) begin
        entry_ready[head] <= 1'b0;
      end
      if (pops == 2'd2) begin
        entry_ready[PointerWidth'(head + 1'b1)] <= 1'b0;
      end
      if (push) begin
        tail <= tail + 1'b1;
        entry_ready[tail] <= 1'b0;
        re_index <= re_index + 10'd1;
      end
      if (take) begin
        fetch_pointer <= fetch_pointer + 1'b1;
      end
      if (fetch_stage2_valid) begin
        entry_ready[fetch_stage2_entry] <= 1'b1;
      end
      head <= head + PointerWidth'(pops);
      launch_pointer <= launch_pointer + PointerWidth'(launch_count);
      launch_pointer_copy <= launch_pointer + PointerWidth'(launch_count);
      read_pointer <= read_pointer + PointerWidth'(read_now);
    end
  end

  // Clock each entry only when it is written, so no enable fans out over its bits
  for (genvar e = 0; e < Depth; e++) begin : g_entry
    logic push_clk;
    logic serving_clk;

    clock_gate u_push_clock_gate (
      .clk         (clk),
      .enable      (push && tail == PointerWidth'(e)),
      .test_enable (scan_en),
      .gated_clk   (push_clk)
    );

    clock_gate u_serving_clock_gate (
      .clk         (clk),
      .enable      (fetch_stage2_valid && fetch_stage2_entry == PointerWidth'(e)),
      .test_enable (scan_en),
      .gated_clk   (serving_clk)
    );

    logic [9:0] word;
    logic [1:0] slot;
    logic [9:0] index;
    logic [7:0] serving_address;
    logic [7:0] scramble;
    logic last;
    logic [116:0] serving;

    always_ff @(posedge push_clk) begin
      word <= push_word;
      slot <= push_slot;
      index <= push_index;
      serving_address <= push_serving_address;
      scramble <= push_scramble;
      last <= push_last;
    end

    always_ff @(posedge serving_clk) begin
      serving <= serving_read_data[116:0];
    end

    assign entry_word[e] = word;
    assign entry_slot[e] = slot;
    assign entry_index[e] = index;
    assign entry_serving_address[e] = serving_address;
    assign entry_scramble[e] = scramble;
    assign entry_last[e] = last;
    assign entry_serving[e] = serving;
  end

  // ---------------------------------------------------------------------
  // Launch and schedule
  // ---------------------------------------------------------------------

  // Schedule rows: bit d means the action is due in d cycles
  logic [Horizon:0] due_read;
  logic [Horizon:0] due_capture;
  logic [Horizon:0] due_both;
  logic [Horizon:0] due_first;
  logic [Horizon:0] due_second;
  logic [Horizon:0] due_pair;
  logic [Horizon:0] due_single;
  logic [Horizon:0] add_read;
  logic [Horizon:0] add_capture;
  logic [Horizon:0] add_both;
  logic [Horizon:0] add_first;
  logic [Horizon:0] add_second;
  logic [Horizon:0] add_pair;
  logic [Horizon:0] add_single;

  logic [3:0] launch_wait;

  // Entries available from the launch pointer, up to the first last entry
  logic [2:0] group_size;
  logic group_ready;

  always_comb begin
    logic stop;
    logic [2:0] limit;
    group_size = '0;
    group_ready = 1'b0;
    stop = 1'b0;
    limit = epdcch_mode ? 3'd4 : 3'd2;
    for (int e = 0; e < 4; e++) begin
      if (!stop && 3'(e) < limit) begin
        if (entry_ready[PointerWidth'(launch_pointer + PointerWidth'(e))] && CountWidth'(e) < waiting) begin
          group_size = 3'(e + 1);
          if (entry_last[PointerWidth'(launch_pointer_copy + PointerWidth'(e))] || 3'(e + 1) == limit) begin
            group_ready = 1'b1;
            stop = 1'b1;
          end
        end else begin
          stop = 1'b1;
        end
      end
    end
  end

  assign launch = group_ready && (launch_wait == 4'd0) && (mode == Pdcch || mode == Epdcch);
  assign launch_count = launch ? group_size : 3'd0;

  always_comb begin
    add_read = '0;
    add_capture = '0;
    add_both = '0;
    add_first = '0;
    add_second = '0;
    add_pair = '0;
    add_single = '0;
    if (launch) begin
      if (epdcch_mode) begin
        for (int e = 0; e < 4; e++) begin
          if (3'(e) < group_size) begin
            add_read[e] = 1'b1;
          end
        end
        add_capture[4] = 1'b1;
        add_pair[5] = (group_size >= 3'd2);
        add_single[5] = (group_size == 3'd1);
        add_capture[6] = (group_size >= 3'd3);
        add_pair[7] = (group_size == 3'd4);
        add_single[7] = (group_size == 3'd3);
      end else if (LANES == 1) begin
        add_read[0] = 1'b1;
        add_first[4] = 1'b1;
        add_second[6] = 1'b1;
        add_read[4] = (group_size == 3'd2);
        add_first[8] = (group_size == 3'd2);
        add_second[10] = (group_size == 3'd2);
      end else if (LANES == 2) begin
        add_read[0] = 1'b1;
        add_both[4] = 1'b1;
        add_read[1] = (group_size == 3'd2);
        add_both[6] = (group_size == 3'd2);
      end else begin
        add_read[0] = 1'b1;
        add_both[4] = 1'b1;
        add_read[1] = (group_size == 3'd2);
        add_first[5] = (group_size == 3'd2);
        add_second[6] = (group_size == 3'd2);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset || phase_abort) begin
      due_read <= '0;
      due_capture <= '0;
      due_both <= '0;
      due_first <= '0;
      due_second <= '0;
      due_pair <= '0;
      due_single <= '0;
      launch_wait <= '0;
    end else begin
      due_read <= (due_read >> 1) | (add_read >> 1);
      due_capture <= (due_capture >> 1) | (add_capture >> 1);
      due_both <= (due_both >> 1) | (add_both >> 1);
      due_first <= (due_first >> 1) | (add_first >> 1);
      due_second <= (due_second >> 1) | (add_second >> 1);
      due_pair <= (due_pair >> 1) | (add_pair >> 1);
      due_single <= (due_single >> 1) | (add_single >> 1);
      if (launch) begin
        launch_wait <= 4'(epdcch_mode ? EpdcchPeriod - 1 : PdcchPeriod - 1);
      end else if (launch_wait != 4'd0) begin
        launch_wait <= launch_wait - 4'd1;
      end
    end
  end

  // Reserve a tone RAM for the next cycle, then read it
  logic [9:0] read_word;
  logic [8:0] read_llr_word;
  logic [8:0] reserve_llr_word;
  logic [7:0] reserve_address;
  logic tone_read_fire;

  assign read_now = add_read[0] | due_read[0];
  assign read_word = entry_word[read_pointer];

  always_ff @(posedge clk) begin
    if (reset || phase_abort) begin
      tone_read_reserve <= '0;
      tone_read_enable <= '0;
      tone_read_select_copy <= '0;
    end else begin
      tone_read_reserve <= read_now ? (4'd1 << read_word[1:0]) : 4'd0;
      tone_read_enable <= tone_read_reserve;
      tone_read_select_copy <= {2{tone_read_reserve}};
    end
    if (read_now) begin
      reserve_address <= read_word[9:2];
      reserve_llr_word <= epdcch_mode ? {candidate_buffer, entry_index[read_pointer][9:2]}
                                      : {entry_index[read_pointer][1], entry_index[read_pointer][9:2]};
    end
    if (|tone_read_reserve) begin
      tone_read_address <= reserve_address;
      read_llr_word <= reserve_llr_word;
    end
  end

  assign tone_read_fire = |tone_read_enable;

  // ---------------------------------------------------------------------
  // Lane inputs
  // ---------------------------------------------------------------------

  logic [47:0] captured;
  logic [1:0] rotation;
  logic fire_both;
  logic fire_second;
  logic fire_pair;
  logic fire_single;
  logic [PointerWidth-1:0] head_next;
  logic [PointerWidth-1:0] second_next;
  logic [1:0] rotation_next;

  assign fire_both = due_both[0];
  assign fire_second = due_second[0];
  assign fire_pair = due_pair[0];
  assign fire_single = due_single[0];

  always_comb begin
    pops = '0;
    if (fire_both || fire_second || fire_single) begin
      pops = 2'd1;
    end
    if (fire_pair) begin
      pops = 2'd2;
    end
  end

  // Hold the first RE of an EPDCCH pair until the second arrives, selected one-hot
  logic [7:0][15:0] capture_select;
  logic [47:0] capture_data;

  logic capture_select_clk;
  logic capture_clk;

  clock_gate u_capture_select_clock_gate (
    .clk         (clk),
    .enable      (due_capture[1]),
    .test_enable (scan_en),
    .gated_clk   (capture_select_clk)
  );

  clock_gate u_capture_clock_gate (
    .clk         (clk),
    .enable      (due_capture[0]),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_select_clk) begin
    capture_select <= {8{16'd1 << {entry_word[head_next][1:0], entry_slot[head_next]}}};
  end

  always_comb begin
    capture_data = '0;
    for (int slice = 0; slice < 8; slice++) begin
      for (int source = 0; source < 16; source++) begin
        if (capture_select[slice][source]) begin
          capture_data[6 * slice +: 6] |= tone_read_data[source / 4][48 * (source % 4) + 6 * slice +: 6];
        end
      end
    end
  end

  always_ff @(posedge capture_clk) begin
    captured <= capture_data;
  end

  // Lane rotation for three lanes
  always_comb begin
    rotation_next = rotation;
    if (fire_second && LANES == 3) begin
      rotation_next = (rotation == 2'd2) ? 2'd0 : rotation + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || phase_abort || pdcch_accept) begin
      rotation <= '0;
    end else begin
      rotation <= rotation_next;
    end
  end

  // Tag: address [7:0], RAM [8], quarter [10:9], write [11], final [12], RE 1 unused [13]
  function automatic logic [15:0] pdcch_tag(input logic [9:0] index, input logic pair, input logic last);
    logic write;
    write = pair && (index[0] || last || LANES == 1);
    return {2'd0, 1'b0, last && write, write, index[0], pair, index[1], index[9:2]};
  endfunction

  function automatic logic [15:0] epdcch_tag(input logic [9:0] index, input logic last, input logic buffer,
                                             input logic single);
    logic write;
    write = index[1] || last;
    return {2'd0, single, last, write, 1'b0, index[1], buffer, index[9:2]};
  endfunction

  // Select the next cycle's lane operands one cycle ahead, as one-hot registers with
  // a copy for every 6 or 7 operand bits, to keep the pointer decode out of the RAM-to-lane path
  localparam int ToneSources = 17;
  localparam int CapturedSource = 16;

  logic [LANES-1:0] valid_next;
  logic [LANES-1:0][7:0][ToneSources-1:0] re_0_select_next;
  logic [LANES-1:0][7:0][ToneSources-1:0] re_1_select_next;
  logic [LANES-1:0][7:0][Depth-1:0] estimate_0_select_next;
  logic [LANES-1:0][7:0][2*Depth-1:0] estimate_1_select_next;
  logic [LANES-1:0][2:0][2*Depth-1:0] reciprocal_0_select_next;
  logic [LANES-1:0][2:0][2*Depth-1:0] reciprocal_1_select_next;
  logic [LANES-1:0][3:0] scramble_next;
  logic [LANES-1:0][15:0] tag_next;

  logic [LANES-1:0] valid_register;
  logic [LANES-1:0][7:0][ToneSources-1:0] re_0_select;
  logic [LANES-1:0][7:0][ToneSources-1:0] re_1_select;
  logic [LANES-1:0][7:0][Depth-1:0] estimate_0_select;
  logic [LANES-1:0][7:0][2*Depth-1:0] estimate_1_select;
  logic [LANES-1:0][2:0][2*Depth-1:0] reciprocal_0_select;
  logic [LANES-1:0][2:0][2*Depth-1:0] reciprocal_1_select;
  logic [LANES-1:0][3:0] scramble_register;
  logic [LANES-1:0][15:0] tag_register;
  logic single_register;

  always_comb begin
    logic next_both;
    logic next_first;
    logic next_second;
    logic next_pair;
    logic next_single;
    logic [1:0] lane_of_first;
    logic [1:0] rotation_after;
    logic [4:0] second_source;
    next_both = due_both[1];
    next_first = due_first[1];
    next_second = due_second[1];
    next_pair = due_pair[1];
    next_single = due_single[1];
    head_next = head + PointerWidth'(pops);
    second_next = head_next + 1'b1;
    lane_of_first = (LANES == 3) ? ((rotation_next == 2'd0) ? 2'd2 : rotation_next - 2'd1) : 2'd0;
    rotation_after = (rotation_next == 2'd2) ? 2'd0 : rotation_next + 2'd1;
    second_source = {entry_word[second_next][1:0], 2'd0} + 5'(entry_slot[second_next]);

    for (int i = 0; i < LANES; i++) begin
      logic both_here;
      logic pair_index;
      logic [4:0] pair_source;
      valid_next[i] = 1'b0;
      both_here = next_both && ((LANES == 3) ? (2'(i) == rotation_next || 2'(i) == rotation_after) : (i < 2));
      pair_index = (LANES == 3) ? (2'(i) != rotation_next) : (i == 1);
      if (both_here) begin
        valid_next[i] = 1'b1;
      end else if (next_first && 2'(i) == lane_of_first) begin
        valid_next[i] = 1'b1;
        pair_index = 1'b0;
      end else if (next_second && 2'(i) == ((LANES == 3) ? rotation_next : 2'd0)) begin
        valid_next[i] = 1'b1;
        pair_index = 1'b1;
      end
      pair_source = {entry_word[head_next][1:0], 2'd0} + {3'd0, pair_index, 1'b0};

      // PDCCH: one SFBC pair of the head quadruplet with its CRS word
      re_0_select_next[i] = {8{ToneSources'(1) << pair_source}};
      re_1_select_next[i] = {8{ToneSources'(1) << (pair_source + 5'd1)}};
      estimate_0_select_next[i] = {8{Depth'(1) << head_next}};
      estimate_1_select_next[i] = {8{(2 * Depth)'(1) << (Depth + int'(head_next))}};
      reciprocal_0_select_next[i] = {3{(2 * Depth)'(1) << (Depth + int'(head_next))}};
      reciprocal_1_select_next[i] = {3{(2 * Depth)'(1) << (Depth + int'(head_next))}};
      scramble_next[i] = entry_scramble[head_next][4 * pair_index +: 4];
      tag_next[i] = pdcch_tag(entry_index[head_next], pair_index, entry_last[head_next]);

      // EPDCCH: two REs on lane 0, each with its own DMRS word
      if (epdcch_mode) begin
        valid_next[i] = (i == 0) && (next_pair || next_single);
        re_0_select_next[i] = {8{ToneSources'(1) << CapturedSource}};
        re_1_select_next[i] = {8{ToneSources'(1) << second_source}};
        estimate_1_select_next[i] = {8{(2 * Depth)'(1) << second_next}};
        reciprocal_0_select_next[i] = {3{(2 * Depth)'(1) << head_next}};
        reciprocal_1_select_next[i] = {3{(2 * Depth)'(1) << second_next}};
        scramble_next[i] = {entry_scramble[second_next][1:0], entry_scramble[head_next][1:0]};
        if (next_single) begin
          tag_next[i] = epdcch_tag(entry_index[head_next], entry_last[head_next], candidate_buffer, 1'b1);
        end else begin
          tag_next[i] = epdcch_tag(entry_index[second_next], entry_last[second_next], candidate_buffer, 1'b0);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset || phase_abort) begin
      valid_register <= '0;
    end else begin
      valid_register <= valid_next;
    end
  end

  logic operand_clk;

  clock_gate u_operand_clock_gate (
    .clk         (clk),
    .enable      (|valid_next),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    re_0_select <= re_0_select_next;
    re_1_select <= re_1_select_next;
    estimate_0_select <= estimate_0_select_next;
    estimate_1_select <= estimate_1_select_next;
    reciprocal_0_select <= reciprocal_0_select_next;
    reciprocal_1_select <= reciprocal_1_select_next;
    scramble_register <= scramble_next;
    tag_register <= tag_next;
  end

  always_ff @(posedge clk) begin
    single_register <= epdcch_mode;
  end

  // Operands as AND-OR of the selected sources
  always_comb begin
    logic [20:0] lane_reciprocal_0;
    logic [20:0] lane_reciprocal_1;
    lane_single = single_register;
    for (int i = 0; i < LANES; i++) begin
      lane_valid[i] = valid_register[i];
      lane_scramble[i] = scramble_register[i];
      lane_tag[i] = tag_register[i];
      lane_re_0[i] = '0;
      lane_re_1[i] = '0;
      lane_estimate_0[i] = '0;
      lane_estimate_1[i] = '0;
      lane_mantissa_0[i] = '0;
      lane_shift_0[i] = '0;
      lane_mantissa_1[i] = '0;
      lane_shift_1[i] = '0;
      for (int slice = 0; slice < 8; slice++) begin
        for (int source = 0; source < 16; source++) begin
          if (re_0_select[i][slice][source]) begin
            lane_re_0[i][6 * slice +: 6] |= tone_read_data[source / 4][48 * (source % 4) + 6 * slice +: 6];
          end
          if (re_1_select[i][slice][source]) begin
            lane_re_1[i][6 * slice +: 6] |= tone_read_data[source / 4][48 * (source % 4) + 6 * slice +: 6];
          end
        end
        if (re_0_select[i][slice][CapturedSource]) begin
          lane_re_0[i][6 * slice +: 6] |= captured[6 * slice +: 6];
        end
        if (re_1_select[i][slice][CapturedSource]) begin
          lane_re_1[i][6 * slice +: 6] |= captured[6 * slice +: 6];
        end
        for (int e = 0; e < Depth; e++) begin
          if (estimate_0_select[i][slice][e]) begin
            lane_estimate_0[i][6 * slice +: 6] |= entry_serving[e][6 * slice +: 6];
          end
          if (estimate_1_select[i][slice][e]) begin
            lane_estimate_1[i][6 * slice +: 6] |= entry_serving[e][6 * slice +: 6];
          end
          if (estimate_1_select[i][slice][Depth + e]) begin
            lane_estimate_1[i][6 * slice +: 6] |= entry_serving[e][48 + 6 * slice +: 6];
          end
        end
      end

      // DMRS reciprocal in [68:48], CRS reciprocal in [116:96], each 7-bit slice
      // with its own select copy
      lane_reciprocal_0 = '0;
      lane_reciprocal_1 = '0;
      for (int slice = 0; slice < 3; slice++) begin
        for (int e = 0; e < Depth; e++) begin
          if (reciprocal_0_select[i][slice][e]) begin
            lane_reciprocal_0[7 * slice +: 7] |= entry_serving[e][48 + 7 * slice +: 7];
          end
          if (reciprocal_0_select[i][slice][Depth + e]) begin
            lane_reciprocal_0[7 * slice +: 7] |= entry_serving[e][96 + 7 * slice +: 7];
          end
          if (reciprocal_1_select[i][slice][e]) begin
            lane_reciprocal_1[7 * slice +: 7] |= entry_serving[e][48 + 7 * slice +: 7];
          end
          if (reciprocal_1_select[i][slice][Depth + e]) begin
            lane_reciprocal_1[7 * slice +: 7] |= entry_serving[e][96 + 7 * slice +: 7];
          end
        end
      end
      {lane_shift_0[i], lane_mantissa_0[i]} = lane_reciprocal_0;
      {lane_shift_1[i], lane_mantissa_1[i]} = lane_reciprocal_1;
    end
  end

  // ---------------------------------------------------------------------
  // LLR words from the lane outputs
  // ---------------------------------------------------------------------

  logic [3:0][31:0] assembly;
  logic [3:0][31:0] word_quarters;
  logic [LANES-1:0][3:0][31:0] quarter_llr;
  logic [LANES-1:0][3:0] quarter_hit;
  logic write_now;
  logic write_final;
  logic [1:0] write_quarter;
  logic write_ram;
  logic [7:0] write_address;

  // Each quarter reads its own copies of the lane's valid and RE 1 unused flags
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      for (int q = 0; q < 4; q++) begin
        quarter_llr[i][q][15:0] = lane_out_llr[i][15:0];
        quarter_llr[i][q][23:16] = lane_out_unused_copy[i][2 * q] ? 8'd0 : lane_out_llr[i][23:16];
        quarter_llr[i][q][31:24] = lane_out_unused_copy[i][2 * q + 1] ? 8'd0 : lane_out_llr[i][31:24];
        quarter_hit[i][q] = lane_out_valid_copy[i][q] && (lane_out_tag[i][10:9] == 2'(q));
      end
    end
  end

  always_comb begin
    write_now = 1'b0;
    write_final = 1'b0;
    write_quarter = '0;
    write_ram = 1'b0;
    write_address = '0;
    word_quarters = assembly;
    for (int i = 0; i < LANES; i++) begin
      for (int q = 0; q < 4; q++) begin
        if (quarter_hit[i][q]) begin
          word_quarters[q] = quarter_llr[i][q];
        end
      end
      if (lane_out_valid[i] && lane_out_write_copy[i][0]) begin
        write_now = 1'b1;
        write_final = lane_out_tag[i][12];
        write_quarter = lane_out_tag[i][10:9];
        write_ram = lane_out_tag[i][8];
      end
      if (lane_out_valid[i] && lane_out_write_copy[i][1]) begin
        write_address = lane_out_tag[i][7:0];
      end
    end
    for (int q = 0; q < 4; q++) begin
      if (2'(q) > write_quarter) begin
        word_quarters[q] = '0;
      end
    end
  end

  logic assembly_clk;

  clock_gate u_assembly_clock_gate (
    .clk         (clk),
    .enable      (|lane_out_valid),
    .test_enable (scan_en),
    .gated_clk   (assembly_clk)
  );

  always_ff @(posedge assembly_clk) begin
    for (int i = 0; i < LANES; i++) begin
      for (int q = 0; q < 4; q++) begin
        if (quarter_hit[i][q]) begin
          assembly[q] <= quarter_llr[i][q];
        end
      end
    end
  end

  // Drop the lanes' outputs of an abandoned phase
  always_ff @(posedge clk) begin
    if (reset) begin
      drain <= '0;
    end else if (phase_abort) begin
      drain <= 4'(Horizon + 1);
    end else if (drain != 4'd0) begin
      drain <= drain - 4'd1;
    end
  end

  assign llr_write_enable = (write_now && drain == 4'd0) ? (write_ram ? 2'b10 : 2'b01) : 2'b00;
  assign llr_write_address = write_address;
  assign llr_write_data = word_quarters;
  assign final_write = write_now && write_final && (drain == 4'd0);

  // Flag the LLR writes of the next cycle
  always_comb begin
    llr_write_access_next = '0;
    for (int i = 0; i < LANES; i++) begin
      llr_write_access_next = llr_write_access_next | lane_out_write_next[i];
    end
  end

  // ---------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------

  logic [8:0] written_llr_word;

  assign written_llr_word = {write_ram, write_address};

  // Every tone read reaches its LLR word write within 11 cycles
  assert property (@(posedge clk) disable iff (reset !== 1'b0)
    ($past(tone_read_fire, 11) && drain == 4'd0 && !phase_abort) |->
      ((|llr_write_enable) && written_llr_word == $past(read_llr_word, 11)) ||
      ($past(|llr_write_enable, 1) && $past(written_llr_word, 1) == $past(read_llr_word, 11)) ||
      ($past(|llr_write_enable, 2) && $past(written_llr_word, 2) == $past(read_llr_word, 11)) ||
      ($past(|llr_write_enable, 3) && $past(written_llr_word, 3) == $past(read_llr_word, 11)) ||
      ($past(|llr_write_enable, 4) && $past(written_llr_word, 4) == $past(read_llr_word, 11)) ||
      ($past(|llr_write_enable, 5) && $past(written_llr_word, 5) == $past(read_llr_word, 11)) ||
      ($past(|llr_write_enable, 6) && $past(written_llr_word, 6) == $past(read_llr_word, 11)) ||
      ($past(|llr_write_enable, 7) && $past(written_llr_word, 7) == $past(read_llr_word, 11)) ||
      ($past(|llr_write_enable, 8) && $past(written_llr_word, 8) == $past(read_llr_word, 11)) ||
      ($past(|llr_write_enable, 9) && $past(written_llr_word, 9) == $past(read_llr_word, 11)) ||
      ($past(|llr_write_enable, 10) && $past(written_llr_word, 10) == $past(read_llr_word, 11)));

  // No RAM is read in five cycles in a row
  for (genvar ram = 0; ram < 4; ram++) begin : g_read_run
    assert property (@(posedge clk) disable iff (reset !== 1'b0)
      !(tone_read_enable[ram] && $past(tone_read_enable[ram], 1) && $past(tone_read_enable[ram], 2) &&
        $past(tone_read_enable[ram], 3) && $past(tone_read_enable[ram], 4)));
  end

  // A RAM read in four cycles in a row stays free for the next two
  for (genvar ram = 0; ram < 4; ram++) begin : g_read_rest
    assert property (@(posedge clk) disable iff (reset !== 1'b0)
      !((tone_read_enable[ram] || $past(tone_read_enable[ram], 1)) && $past(tone_read_enable[ram], 2) &&
        $past(tone_read_enable[ram], 3) && $past(tone_read_enable[ram], 4) && $past(tone_read_enable[ram], 5)));
  end

  // Starts arrive only while the unit is idle
  assert property (@(posedge clk) disable iff (reset !== 1'b0)
    (reg_map_start || pdcch_equalize_start || epdcch_candidate_start) |-> (mode == Idle));

  // Lane inputs at most every other cycle
  for (genvar i = 0; i < LANES; i++) begin : g_lane_rate
    assert property (@(posedge clk) disable iff (reset !== 1'b0) lane_valid[i] |=> !lane_valid[i]);
  end

  // Lane output copies follow the lane's own flags
  for (genvar i = 0; i < LANES; i++) begin : g_lane_copies
    assert property (@(posedge clk) disable iff (reset !== 1'b0) lane_out_valid_copy[i] == {4{lane_out_valid[i]}});
    assert property (@(posedge clk) disable iff (reset !== 1'b0)
      lane_out_valid[i] |-> (lane_out_unused_copy[i] == {8{lane_out_tag[i][13]}})
                         && (lane_out_write_copy[i] == {2{lane_out_tag[i][11]}}));
  end

  // Launched entries are still in the queue when they fire
  assert property (@(posedge clk) disable iff (reset !== 1'b0) (pops != 2'd0) |-> (reserved >= CountWidth'(pops)));

endmodule
