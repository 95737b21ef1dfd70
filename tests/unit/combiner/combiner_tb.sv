// Candidate combiner unit testbench

module combiner_tb;
  timeunit 1ns;
  timeprecision 1ps;
  import pdcch_pkg::*;

  localparam int MaxBeats = 4096;
  localparam int MaxCandidates = 64;

  logic clk = 1'b0;
  logic reset = 1'b1;

  // Case data
  logic [173:0] config_words [0:0];
  logic [21:0] record_words [0:0];
  logic [31:0] params [0:3];
  logic [35:0] expected [0:MaxBeats-1];
  logic [127:0] llr_ram [0:1][0:255];
  logic [127:0] llr_file [0:255];
  logic [31:0] candidate_info [0:MaxCandidates-1];
  logic [63:0] halves [0:MaxCandidates*256-1];

  // Unit ports
  config_t phase_config;
  subframe_record_t phase_record;
  logic [6:0] cce_count;
  logic pdcch_start = 1'b0;
  logic epdcch_start = 1'b0;
  logic abort = 1'b0;
  logic pdcch_done;
  logic epdcch_done;
  logic candidate_start;
  logic candidate_buffer;
  logic [2:0] candidate_level;
  logic [4:0] candidate_ecce;
  logic candidate_done = 1'b0;
  logic [9:0] candidate_res = '0;
  logic [1:0] read_enable;
  logic [7:0] read_address;
  logic [1:0][127:0] read_data;
  logic soft_valid;
  logic soft_ready = 1'b1;
  logic [23:0] soft_data;
  logic soft_first;
  logic soft_last;
  logic [9:0] soft_tag;

  candidate_combiner dut (
    .clk                     (clk),
    .reset                   (reset),
    .scan_en                 (1'b0),
    .pdcch_config            (phase_config),
    .pdcch_record            (phase_record),
    .epdcch_config           (phase_config),
    .epdcch_record           (phase_record),
    .pdcch_cce_count         (cce_count),
    .pdcch_combine_start     (pdcch_start),
    .epdcch_combine_start    (epdcch_start),
    .phase_abort             (abort),
    .pdcch_combine_done      (pdcch_done),
    .epdcch_combine_done     (epdcch_done),
    .epdcch_candidate_start  (candidate_start),
    .epdcch_candidate_buffer (candidate_buffer),
    .epdcch_candidate_level  (candidate_level),
    .epdcch_candidate_ecce   (candidate_ecce),
    .epdcch_candidate_done   (candidate_done),
    .epdcch_candidate_res    (candidate_res),
    .llr_read_enable         (read_enable),
    .llr_read_address        (read_address),
    .llr_read_data           (read_data),
    .soft_valid              (soft_valid),
    .soft_ready              (soft_ready),
    .soft_data               (soft_data),
    .soft_first              (soft_first),
    .soft_last               (soft_last),
    .soft_tag                (soft_tag)
  );

  always #0.5 clk = ~clk;

  // LLR RAMs: data two cycles after the request, held until the next read
  logic [1:0] read_pending;
  logic [7:0] read_latched;
  logic [1:0] filling = 2'b00;
  int errors = 0;

  always @(posedge clk) begin
    read_pending <= read_enable;
    read_latched <= read_address;
    for (int ram = 0; ram < 2; ram++) begin
      if (read_pending[ram]) begin
        read_data[ram] <= llr_ram[ram][read_latched];
      end
      if (read_enable[ram] && filling[ram]) begin
        $display("ERROR: read of candidate buffer %0d while it is filled", ram);
        errors++;
      end
    end
  end

  // Beat checks
  int beat_count = 0;
  int expected_beats;
  int held_valid = 0;
  logic [35:0] held_beat;
  int random_ready = 0;
  int seed = 1;

  always @(posedge clk) begin
    if (!reset && $isunknown({soft_valid, soft_data, soft_first, soft_last, soft_tag, pdcch_done,
                              epdcch_done, candidate_start, read_enable})) begin
      $display("ERROR: unknown output after reset: %b %h %b %b %h %b %b %b %b", soft_valid, soft_data,
               soft_first, soft_last, soft_tag, pdcch_done, epdcch_done, candidate_start, read_enable);
      errors++;
    end
    if (!reset) begin
      if (held_valid != 0 && (!soft_valid || {soft_tag, soft_last, soft_first, soft_data} != held_beat)) begin
        $display("ERROR: soft outputs changed while stalled");
        errors++;
      end
      held_valid <= soft_valid && !soft_ready;
      held_beat <= {soft_tag, soft_last, soft_first, soft_data};
      if (soft_valid && soft_ready) begin
        if (beat_count >= expected_beats) begin
          $display("ERROR: extra beat %09x", {soft_tag, soft_last, soft_first, soft_data});
          errors++;
        end else if ({soft_tag, soft_last, soft_first, soft_data} != expected[beat_count]) begin
          $display("ERROR: beat %0d is %09x, expected %09x", beat_count,
                   {soft_tag, soft_last, soft_first, soft_data}, expected[beat_count]);
          errors++;
        end
        beat_count <= beat_count + 1;
      end
    end
    if (random_ready != 0) begin
      soft_ready <= ($urandom % 4) != 0;
    end
  end

  // Equalizer stand-in for EPDCCH candidates
  int candidate_number = 0;
  int candidate_count;

  // The equalizer returns to idle on a reset or an abort, without an answer
  task automatic fill_candidate(input int number, input logic buffer, input logic [2:0] level,
                                input logic [4:0] ecce, output bit completed);
    logic [31:0] info;
    int delay;
    info = candidate_info[number];
    if (number >= candidate_count || level != info[17:15] || ecce != info[14:10]
        || buffer != 1'(number % 2)) begin
      $display("ERROR: candidate request %0d: level %0d ECCE %0d buffer %0d", number, level,
               ecce, buffer);
      errors++;
    end
    filling[buffer] = 1'b1;
    completed = 1'b0;
    delay = 10 + ($urandom % 120);
    repeat (delay) begin
      @(posedge clk);
      if (reset || abort) begin
        filling[buffer] = 1'b0;
        return;
      end
    end
    completed = 1'b1;
    for (int address = 0; address < 256; address++) begin
      llr_ram[buffer][address] = {64'd0, halves[number * 256 + address]};
    end
    filling[buffer] = 1'b0;
    candidate_res <= info[9:0];
    candidate_done <= 1'b1;
    @(posedge clk);
    candidate_done <= 1'b0;
  endtask

  initial begin
    bit completed;
    forever begin
      @(posedge clk);
      if (candidate_start && !reset && !abort) begin
        fill_candidate(candidate_number, candidate_buffer, candidate_level, candidate_ecce,
                       completed);
        if (completed) begin
          candidate_number++;
        end
      end
    end
  end

  // Run one phase and return its cycles, or stop it after a number of beats
  task automatic run_phase(input int stop_after, input int stop_by_reset, output int cycles);
    beat_count = 0;
    candidate_number = 0;
    cycles = 0;
    @(posedge clk);
    if (params[0] == 0) begin
      pdcch_start <= 1'b1;
    end else begin
      epdcch_start <= 1'b1;
    end
    @(posedge clk);
    pdcch_start <= 1'b0;
    epdcch_start <= 1'b0;
    while (!(pdcch_done || epdcch_done)) begin
      @(posedge clk);
      cycles++;
      if (cycles > 200000) begin
        $display("ERROR: phase did not end");
        errors++;
        return;
      end
      if (stop_after >= 0 && beat_count >= stop_after) begin
        if (stop_by_reset != 0) begin
          reset <= 1'b1;
          repeat (3) @(posedge clk);
          if (soft_valid) begin
            $display("ERROR: soft_valid during reset");
            errors++;
          end
          reset <= 1'b0;
        end else begin
          abort <= 1'b1;
          @(posedge clk);
          abort <= 1'b0;
          check_quiet();
        end
        return;
      end
    end
    if (pdcch_done == (params[0] != 0)) begin
      $display("ERROR: wrong done pulse");
      errors++;
    end
  endtask

  // After an abort at most the beat on the port may still go out
  task automatic check_quiet();
    int beats_before;
    beats_before = beat_count;
    repeat (300) @(posedge clk);
    if (beat_count > beats_before + 1) begin
      $display("ERROR: %0d beats after the abort", beat_count - beats_before);
      errors++;
    end
    if (soft_valid || pdcch_done || epdcch_done) begin
      $display("ERROR: combiner not idle after the abort");
      errors++;
    end
  endtask

  initial begin
    string directory;
    int cycles;
    int limit;
    int stop_after;
    int stop_by_reset;

    if (!$value$plusargs("case=%s", directory)) begin
      directory = "build/combiner/cases/pdcch_full";
    end
    void'($value$plusargs("random_ready=%d", random_ready));
    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("limit=%d", limit)) begin
      limit = 0;
    end
    if (!$value$plusargs("stop_after=%d", stop_after)) begin
      stop_after = -1;
    end
    if (!$value$plusargs("stop_by_reset=%d", stop_by_reset)) begin
      stop_by_reset = 0;
    end
    void'($urandom(seed));

    $readmemh({directory, "/config.hex"}, config_words);
    $readmemh({directory, "/record.hex"}, record_words);
    $readmemh({directory, "/params.hex"}, params);
    $readmemh({directory, "/expected.hex"}, expected);
    $readmemh({directory, "/llr0.hex"}, llr_file);
    for (int address = 0; address < 256; address++) llr_ram[0][address] = llr_file[address];
    $readmemh({directory, "/llr1.hex"}, llr_file);
    for (int address = 0; address < 256; address++) llr_ram[1][address] = llr_file[address];
    $readmemh({directory, "/candidates.hex"}, candidate_info);
    $readmemh({directory, "/halves.hex"}, halves);
    phase_config = config_t'(config_words[0]);
    phase_record = subframe_record_t'(record_words[0]);
    cce_count = 7'(params[1]);
    expected_beats = int'(params[2]);
    candidate_count = int'(params[3]);
    $display("run: case %s, %0d beats, random ready %0d", directory, expected_beats, random_ready);

    repeat (5) @(posedge clk);
    reset <= 1'b0;
    repeat (3) @(posedge clk);

    // Interrupted phase first, then a whole one
    if (stop_after >= 0) begin
      run_phase(stop_after, stop_by_reset, cycles);
      $display("run: phase stopped after %0d beats by %s", beat_count,
               stop_by_reset != 0 ? "reset" : "abort");
      @(posedge clk);
    end
    run_phase(-1, 0, cycles);
    repeat (5) @(posedge clk);
    $display("run: %0d of %0d beats in %0d cycles", beat_count, expected_beats, cycles);
    if (beat_count != expected_beats) begin
      $display("ERROR: beat count");
      errors++;
    end
    if (limit > 0) begin
      $display("FIGURE combine_cycles %0d", cycles);
      if (cycles > limit) begin
        $display("ERROR: %0d cycles exceed %0d", cycles, limit);
        errors++;
      end
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
      $error("combiner mismatches");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #2000000;
    $display("BENCH FAIL (watchdog)");
    $error("watchdog");
    $finish;
  end

endmodule
