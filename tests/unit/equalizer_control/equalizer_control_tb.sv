// Equalizer control unit testbench

module equalizer_control_tb;
  import pdcch_pkg::*;

  parameter int LANES = 2;

  localparam int MaxCandidates = 8;
  localparam int BufferWords = 240;

  logic clk = 1'b0;
  logic reset = 1'b1;

  always #0.5 clk = ~clk;

  // Vectors
  logic [15:0] params [0:52];
  logic [255:0] tone_vector [0:1023];
  logic [127:0] serving_vector [0:255];
  logic [127:0] pdcch_vector [0:399];
  logic [127:0] candidate_vector [0:MaxCandidates*BufferWords-1];

  // Unit ports
  config_t pdcch_config;
  subframe_record_t pdcch_record;
  logic phase_abort = 1'b0;
  logic reg_map_start = 1'b0;
  logic reg_map_done;
  logic [6:0] pdcch_cce_count;
  logic pdcch_equalize_start = 1'b0;
  logic pdcch_equalize_done;
  logic epdcch_candidate_start = 1'b0;
  logic epdcch_candidate_buffer = 1'b0;
  logic [2:0] epdcch_candidate_level = '0;
  logic [4:0] epdcch_candidate_ecce = '0;
  logic epdcch_candidate_done;
  logic [9:0] epdcch_candidate_res;
  logic [3:0] tone_read_reserve;
  logic [3:0] tone_read_enable;
  logic [7:0] tone_read_address;
  logic [3:0][255:0] tone_read_data;
  logic serving_write_busy = 1'b0;
  logic serving_write_busy_next = 1'b0;
  logic serving_read_enable;
  logic serving_read_access_next;
  logic [7:0] serving_read_address;
  logic [127:0] serving_read_data;
  logic map_ram_enable;
  logic map_ram_write;
  logic [7:0] map_ram_address;
  logic [127:0] map_ram_write_data;
  logic [127:0] map_ram_read_data;
  logic map_ram_access_next;
  logic [1:0] llr_write_enable;
  logic [7:0] llr_write_address;
  logic [127:0] llr_write_data;
  logic scramble_load;
  logic [30:0] scramble_init;
  logic scramble_ready;
  logic scramble_advance;
  logic [7:0] scramble_bits;
  logic [LANES-1:0] lane_valid;
  logic lane_single;
  logic [LANES-1:0][47:0] lane_re_0;
  logic [LANES-1:0][47:0] lane_re_1;
  logic [LANES-1:0][47:0] lane_estimate_0;
  logic [LANES-1:0][47:0] lane_estimate_1;
  logic [LANES-1:0][15:0] lane_mantissa_0;
  logic [LANES-1:0][4:0] lane_shift_0;
  logic [LANES-1:0][15:0] lane_mantissa_1;
  logic [LANES-1:0][4:0] lane_shift_1;
  logic [LANES-1:0][3:0] lane_scramble;
  logic [LANES-1:0][15:0] lane_tag;
  logic [LANES-1:0] lane_out_valid;
  logic [LANES-1:0][31:0] lane_out_llr;
  logic [LANES-1:0][15:0] lane_out_tag;
  logic [LANES-1:0][3:0] lane_out_valid_copy;
  logic [LANES-1:0][7:0] lane_out_unused_copy;
  logic [LANES-1:0][1:0] lane_out_write_copy;
  logic [LANES-1:0][1:0] lane_out_write_next;

  equalizer_control #(.LANES(LANES)) dut (
    .clk                      (clk),
    .reset                    (reset),
    .scan_en                  (1'b0),
    .pdcch_config             (pdcch_config),
    .pdcch_record             (pdcch_record),
    .epdcch_config            (pdcch_config),
    .epdcch_record            (pdcch_record),
    .phase_abort              (phase_abort),
    .reg_map_start            (reg_map_start),
    .reg_map_done             (reg_map_done),
    .pdcch_cce_count          (pdcch_cce_count),
    .pdcch_equalize_start     (pdcch_equalize_start),
    .pdcch_equalize_done      (pdcch_equalize_done),
    .epdcch_candidate_start   (epdcch_candidate_start),
    .epdcch_candidate_buffer  (epdcch_candidate_buffer),
    .epdcch_candidate_level   (epdcch_candidate_level),
    .epdcch_candidate_ecce    (epdcch_candidate_ecce),
    .epdcch_candidate_done    (epdcch_candidate_done),
    .epdcch_candidate_res     (epdcch_candidate_res),
    .tone_read_reserve        (tone_read_reserve),
    .tone_read_enable         (tone_read_enable),
    .tone_read_address        (tone_read_address),
    .tone_read_data           (tone_read_data),
    .serving_write_busy       (serving_write_busy),
    .serving_read_enable      (serving_read_enable),
    .serving_read_address     (serving_read_address),
    .serving_read_data        (serving_read_data),
    .serving_read_access_next (serving_read_access_next),
    .map_ram_enable           (map_ram_enable),
    .map_ram_write            (map_ram_write),
    .map_ram_address          (map_ram_address),
    .map_ram_write_data       (map_ram_write_data),
    .map_ram_read_data        (map_ram_read_data),
    .map_ram_access_next      (map_ram_access_next),
    .llr_write_enable         (llr_write_enable),
    .llr_write_address        (llr_write_address),
    .llr_write_data           (llr_write_data),
    .scramble_load            (scramble_load),
    .scramble_init            (scramble_init),
    .scramble_ready           (scramble_ready),
    .scramble_advance         (scramble_advance),
    .scramble_bits            (scramble_bits),
    .lane_valid               (lane_valid),
    .lane_single              (lane_single),
    .lane_re_0                (lane_re_0),
    .lane_re_1                (lane_re_1),
    .lane_estimate_0          (lane_estimate_0),
    .lane_estimate_1          (lane_estimate_1),
    .lane_mantissa_0          (lane_mantissa_0),
    .lane_shift_0             (lane_shift_0),
    .lane_mantissa_1          (lane_mantissa_1),
    .lane_shift_1             (lane_shift_1),
    .lane_scramble            (lane_scramble),
    .lane_tag                 (lane_tag),
    .lane_out_valid           (lane_out_valid),
    .lane_out_llr             (lane_out_llr),
    .lane_out_tag             (lane_out_tag),
    .lane_out_valid_copy      (lane_out_valid_copy),
    .lane_out_unused_copy     (lane_out_unused_copy),
    .lane_out_write_copy      (lane_out_write_copy),
    .lane_out_write_next      (lane_out_write_next)
  );

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    equalizer_lane u_equalizer_lane (
      .clk             (clk),
      .reset           (reset),
      .scan_en         (1'b0),
      .in_valid        (lane_valid[i]),
      .in_single       (lane_single),
      .in_re_0         (lane_re_0[i]),
      .in_re_1         (lane_re_1[i]),
      .in_estimate_0   (lane_estimate_0[i]),
      .in_estimate_1   (lane_estimate_1[i]),
      .in_mantissa_0   (lane_mantissa_0[i]),
      .in_shift_0      (lane_shift_0[i]),
      .in_mantissa_1   (lane_mantissa_1[i]),
      .in_shift_1      (lane_shift_1[i]),
      .in_scramble     (lane_scramble[i]),
      .in_tag          (lane_tag[i]),
      .out_valid       (lane_out_valid[i]),
      .out_llr         (lane_out_llr[i]),
      .out_tag         (lane_out_tag[i]),
      .out_valid_copy  (lane_out_valid_copy[i]),
      .out_unused_copy (lane_out_unused_copy[i]),
      .out_write_copy  (lane_out_write_copy[i]),
      .out_write_next  (lane_out_write_next[i])
    );
  end

  // Memories
  for (genvar ram = 0; ram < 4; ram++) begin : g_tone
    sram_256x256 u_tone_ram (
      .clk        (clk),
      .test_enable (1'b0),
      .enable     (tone_read_enable[ram]),
      .access_next (tone_read_reserve[ram]),
      .write      (1'b0),
      .address    (tone_read_address),
      .write_data ('0),
      .read_data  (tone_read_data[ram])
    );
  end

  // The serving writer rewrites an unused word while busy
  sram_256x128 u_serving_ram (
    .clk        (clk),
    .test_enable (1'b0),
    .enable     (serving_write_busy | serving_read_enable),
    .access_next (serving_write_busy_next | serving_read_access_next),
    .write      (serving_write_busy),
    .address    (serving_write_busy ? 8'd127 : serving_read_address),
    .write_data (serving_vector[127]),
    .read_data  (serving_read_data)
  );

  sram_256x128 u_map_ram (
    .clk        (clk),
    .test_enable (1'b0),
    .enable     (map_ram_enable),
    .access_next (map_ram_access_next),
    .write      (map_ram_write),
    .address    (map_ram_address),
    .write_data (map_ram_write_data),
    .read_data  (map_ram_read_data)
  );

  // Scrambling sequence, 8 bits a step
  logic [30:0] x1;
  logic [30:0] x2;
  logic [1:0] load_delay;

  function automatic logic [61:0] gold_step(input logic [30:0] a, input logic [30:0] b, input int count);
    for (int n = 0; n < count; n++) begin
      a = {a[0] ^ a[3], a[30:1]};
      b = {b[0] ^ b[1] ^ b[2] ^ b[3], b[30:1]};
    end
    return {a, b};
  endfunction

  always_ff @(posedge clk) begin
    if (reset) begin
      scramble_ready <= 1'b0;
      load_delay <= '0;
    end else begin
      load_delay <= {load_delay[0], scramble_load};
      if (scramble_load) begin
        scramble_ready <= 1'b0;
        {x1, x2} <= gold_step(31'd1, scramble_init, 1600);
      end else if (load_delay[0]) begin
        scramble_ready <= 1'b1;
      end else if (scramble_advance) begin
        {x1, x2} <= gold_step(x1, x2, 8);
      end
    end
  end

  assign scramble_bits = x1[7:0] ^ x2[7:0];

  // Captured LLR writes
  logic [127:0] shadow [2][256];
  logic [255:0] written [2];
  logic clear_request = 1'b0;
  int errors = 0;
  int busy_percent = 0;
  int cycle = 0;

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
    for (int ram = 0; ram < 2; ram++) begin
      if (clear_request) begin
        written[ram] <= '0;
      end else if (llr_write_enable[ram]) begin
        shadow[ram][llr_write_address] <= llr_write_data;
        written[ram][llr_write_address] <= 1'b1;
      end
    end
    serving_write_busy_next <= !reset && ($urandom_range(99) < busy_percent);
    serving_write_busy <= !reset && serving_write_busy_next;
  end

  task automatic pulse(ref logic signal);
    @(negedge clk);
    signal = 1'b1;
    @(negedge clk);
    signal = 1'b0;
  endtask

  task automatic clear_shadow();
    @(negedge clk);
    clear_request = 1'b1;
    @(negedge clk);
    clear_request = 1'b0;
  endtask

  task automatic build_map();
    int start;
    start = cycle;
    pulse(reg_map_start);
    @(posedge clk iff reg_map_done);
    $display("map: built in %0d cycles", cycle - start);
    if (pdcch_cce_count !== 7'(params[18])) begin
      $display("BENCH FAIL CCE count %0d, expected %0d", pdcch_cce_count, params[18]);
      errors++;
    end else begin
      $display("map: %0d CCEs", pdcch_cce_count);
    end
  endtask

  task automatic run_pdcch(input bit check);
    int start;
    int words;
    int mismatches;
    clear_shadow();
    start = cycle;
    pulse(pdcch_equalize_start);
    @(posedge clk iff pdcch_equalize_done);
    if (!check) begin
      return;
    end
    words = int'(params[19]);
    mismatches = 0;
    for (int w = 0; w < words; w++) begin
      if (!written[w % 2][w / 2] || shadow[w % 2][w / 2] !== pdcch_vector[w]) begin
        if (mismatches < 5) begin
          $display("pdcch: word %0d got %032x expected %032x", w, shadow[w % 2][w / 2], pdcch_vector[w]);
        end
        mismatches++;
      end
    end
    for (int a = (words + 1) / 2; a < 256; a++) begin
      if (written[0][a] || (a >= words / 2 && written[1][a])) begin
        $display("pdcch: stray write at address %0d", a);
        mismatches++;
      end
    end
    errors += mismatches;
    $display("pdcch: %0d words, %0d mismatches, %0d cycles", words, mismatches, cycle - start);
    $display("FIGURE pdcch_cycles %0d", cycle - start);
  endtask

  task automatic run_candidate(input int k);
    int buffer;
    int res;
    int half_words;
    int mismatches;
    int start;
    start = cycle;
    buffer = int'(params[21 + 4 * k]);
    res = int'(params[24 + 4 * k]);
    half_words = (res + 3) / 4;
    clear_shadow();
    @(negedge clk);
    epdcch_candidate_buffer = buffer[0];
    epdcch_candidate_level = 3'(params[22 + 4 * k]);
    epdcch_candidate_ecce = 5'(params[23 + 4 * k]);
    pulse(epdcch_candidate_start);
    @(posedge clk iff epdcch_candidate_done);
    mismatches = 0;
    if (int'(epdcch_candidate_res) != res) begin
      $display("epdcch: RE count %0d, expected %0d", epdcch_candidate_res, res);
      mismatches++;
    end
    for (int h = 0; h < half_words; h++) begin
      if (!written[buffer][h] || shadow[buffer][h] !== candidate_vector[k * BufferWords + h]) begin
        if (mismatches < 5) begin
          $display("epdcch: half word %0d got %032x expected %032x", h, shadow[buffer][h],
                   candidate_vector[k * BufferWords + h]);
        end
        mismatches++;
      end
    end
    for (int a = 0; a < 256; a++) begin
      if (written[1 - buffer][a] || (a >= half_words && written[buffer][a])) begin
        $display("epdcch: stray write at RAM %0d address %0d", written[1 - buffer][a] ? 1 - buffer : buffer, a);
        mismatches++;
      end
    end
    errors += mismatches;
    $display("epdcch: candidate %0d level %0d ECCE %0d, %0d REs, %0d mismatches, %0d cycles", k,
             1 << params[22 + 4 * k], params[23 + 4 * k], res, mismatches, cycle - start);
  endtask

  string case_name;
  string folder;

  initial begin
    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = "wide";
    end
    if (!$value$plusargs("busy=%d", busy_percent)) begin
      busy_percent = 0;
    end
    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = "build/equalizer_control/vectors";
    end
    folder = {folder, "/", case_name, "/"};
    $display("bench: case %s, %0d lanes, serving writes in %0d%% of cycles", case_name, LANES, busy_percent);
    $readmemh({folder, "params.hex"}, params);
    $readmemh({folder, "tone.hex"}, tone_vector);
    $readmemh({folder, "serving.hex"}, serving_vector);
    $readmemh({folder, "pdcch.hex"}, pdcch_vector);
    $readmemh({folder, "candidates.hex"}, candidate_vector);

    for (int a = 0; a < 256; a++) begin
      g_tone[0].u_tone_ram.u_macro.memory[a] = tone_vector[4 * a];
      g_tone[1].u_tone_ram.u_macro.memory[a] = tone_vector[4 * a + 1];
      g_tone[2].u_tone_ram.u_macro.memory[a] = tone_vector[4 * a + 2];
      g_tone[3].u_tone_ram.u_macro.memory[a] = tone_vector[4 * a + 3];
      u_serving_ram.u_macro.memory[a] = serving_vector[a];
    end

    pdcch_config = '0;
    pdcch_config.n_rb = 7'(params[0]);
    pdcch_config.serving_cell_id = 9'(params[1]);
    pdcch_config.phich_ng = 2'(params[2]);
    pdcch_config.epdcch_distributed = params[6][0];
    pdcch_config.epdcch_pair_code = 2'(params[7]);
    pdcch_config.epdcch_start_symbol = 3'(params[8]);
    pdcch_config.epdcch_scrambling_id = 9'(params[9]);
    for (int p = 0; p < 8; p++) begin
      pdcch_config.epdcch_prb[p] = 7'(params[10 + p]);
    end
    pdcch_record.cfi = 2'(params[3]);
    pdcch_record.subframe = 4'(params[4]);
    pdcch_record.rnti = params[5];

    repeat (5) @(posedge clk);
    @(negedge clk);
    reset = 1'b0;

    // Abandon a phase part way, then run it in full
    build_map();
    fork
      run_pdcch(1'b0);
      begin
        repeat (40) @(posedge clk);
        pulse(phase_abort);
      end
    join_any
    disable fork;
    $display("abort: phase abandoned at cycle %0d", cycle);
    repeat (3) @(posedge clk);

    build_map();
    run_pdcch(1'b1);
    for (int k = 0; k < int'(params[20]); k++) begin
      run_candidate(k);
    end

    repeat (20) @(posedge clk);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  // Watchdog, far beyond the longest case
  initial begin
    #200000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
