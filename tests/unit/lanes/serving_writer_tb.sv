// Serving writer unit testbench

`timescale 1ns / 1ps

module serving_writer_tb;

  import pdcch_pkg::*;

  // Stream fields: [0] valid, [1] first, [2] kind, [3] configured, [5:4] pair code,
  // [6] symbol 13 start, [7] reset, [14:8] n_rb, [15] subframe start, [63:16] data. Event fields: [127:0] value, [135:128] address,
  // [137:136] kind (0 write, 1 CRS done, 2 DMRS done), [175:144] cycle. Word 0 holds the count.
  localparam int MaxCycles = 4096;

  logic clk = 1'b0;
  logic reset = 1'b1;
  logic scan_en = 1'b0;
  logic configured = 1'b0;
  config_t tone_config = '0;

  // Symbol starts are always symbol 13 starts, taken from the stream
  logic symbol_start = 1'b0;
  logic [3:0] symbol_index = 4'd13;
  logic subframe_start = 1'b0;
  logic serving_valid = 1'b0;
  logic serving_first = 1'b0;
  logic serving_kind = 1'b0;
  logic [47:0] serving_data = '0;
  logic write_enable;
  logic write_enable_next;
  logic [7:0] write_address;
  logic [127:0] write_data;
  logic crs_done;
  logic dmrs_done;

  serving_writer dut (.*);

  always #0.4445 clk = ~clk;

  logic [63:0] stream [0:MaxCycles];
  logic [191:0] events [0:MaxCycles];
  int stream_count;
  int event_count;
  int next_event = 0;
  int errors = 0;
  int start_cycle = -1;
  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Compare one observed event with the next expected one
  task automatic expect_event(input int kind, input logic [7:0] address, input logic [127:0] value);
    logic [191:0] word;
    int due;
    if (next_event >= event_count) begin
      $error("cycle %0d: unexpected event %0d at %0d", cycle, kind, address);
      errors++;
      return;
    end
    word = events[next_event + 1];
    due = int'(word[175:144]) + start_cycle;
    if (int'(word[137:136]) != kind || due != cycle
        || (kind == 0 && (word[135:128] !== address || word[127:0] !== value))) begin
      $error("event %0d: kind %0d address %0d value %h in cycle %0d, expected kind %0d address %0d value %h in cycle %0d",
             next_event, kind, address, value, cycle, word[137:136], word[135:128], word[127:0], due);
      errors++;
    end
    next_event++;
  endtask

  always @(posedge clk) begin
    if (!reset) begin
      if (crs_done) begin
        expect_event(1, '0, '0);
      end
      if (dmrs_done) begin
        expect_event(2, '0, '0);
      end
      if (write_enable) begin
        expect_event(0, write_address, write_data);
      end
    end
  end

  initial begin
    string directory;
    if (!$value$plusargs("vectors_dir=%s", directory)) begin
      directory = "build/lanes";
    end
    $readmemh({directory, "/serving_stream.hex"}, stream);
    $readmemh({directory, "/serving_events.hex"}, events);
    stream_count = int'(stream[0]);
    event_count = int'(events[0]);
    if (stream_count <= 0 || stream_count > MaxCycles || event_count <= 0) begin
      $error("no vectors in %s", directory);
      $display("BENCH FAIL");
      $finish;
    end

    // Corrupt one expected word to show that the check fails
    if ($test$plusargs("corrupt")) begin
      events[40][100] = ~events[40][100];
    end
    $display("serving_writer_tb: %0d cycles, %0d events", stream_count, event_count);

    repeat (4) @(posedge clk);
    @(negedge clk);
    reset = 1'b0;

    for (int index = 0; index < stream_count; index++) begin
      logic [63:0] word;
      word = stream[index + 1];
      @(negedge clk);
      if (index == 0) begin
        start_cycle = cycle;
      end
      serving_valid = word[0];
      serving_first = word[1];
      serving_kind = word[2];
      configured = word[3];
      tone_config.epdcch_pair_code = word[5:4];
      tone_config.n_rb = word[14:8];
      symbol_start = word[6];
      subframe_start = word[15];
      serving_data = word[63:16];
      reset = word[7];
    end
    @(negedge clk);
    serving_valid = 1'b0;
    repeat (4) @(posedge clk);

    if (next_event != event_count) begin
      $error("%0d of %0d events seen", next_event, event_count);
      errors++;
    end
    $display("serving_writer_tb: %0d events checked, %0d errors", next_event, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #1ms;
    $error("watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
