// Input side unit testbench
`timescale 1ns/1ps

module input_side_tb
  import pdcch_pkg::*;
;

  localparam int MaxRes = 60000;
  localparam int MaxSubframes = 10;

  logic clk = 1'b0;
  logic reset = 1'b1;
  logic configured = 1'b0;
  config_t tone_config = '0;
  logic estimator_restart = 1'b0;
  logic tone_valid = 1'b0;
  logic tone_first = 1'b0;
  logic [3:0] tone_symbol = '0;
  logic [3:0] tone_subframe = '0;
  logic [47:0] tone_data = '0;
  logic symbol_start;
  logic [3:0] symbol_index;
  logic [3:0] subframe_index;
  logic aggressor_valid;
  logic [3:0] tone_read_reserve = '0;
  logic [3:0] tone_read_enable = '0;
  logic [3:0] tone_write_enable;
  logic [7:0] tone_write_address;
  logic [255:0] tone_write_data;
  logic scramble_ready;
  logic [7:0] scramble_bits;
  logic statistics_ram_enable;
  logic statistics_ram_write;
  logic [7:0] statistics_ram_address;
  logic [127:0] statistics_ram_write_data;
  logic [127:0] statistics_ram_read_data;
  logic statistics_ram_access_next;
  logic aggressor_ram_enable;
  logic aggressor_ram_write;
  logic [7:0] aggressor_ram_address;
  logic [127:0] aggressor_ram_write_data;
  logic [127:0] aggressor_ram_read_data;
  logic aggressor_ram_access_next;

  input_side u_dut (
    .clk                        (clk),
    .reset                      (reset),
    .scan_en                    (1'b0),
    .configured                 (configured),
    .tone_config                (tone_config),
    .estimator_restart          (estimator_restart),
    .tone_valid                 (tone_valid),
    .tone_first                 (tone_first),
    .tone_symbol                (tone_symbol),
    .tone_subframe              (tone_subframe),
    .tone_data                  (tone_data),
    .symbol_start               (symbol_start),
    .symbol_index               (symbol_index),
    .subframe_index             (subframe_index),
    .aggressor_valid            (aggressor_valid),
    .tone_read_reserve          (tone_read_reserve),
    .tone_write_enable          (tone_write_enable),
    .tone_write_address         (tone_write_address),
    .tone_write_data            (tone_write_data),
    .scramble_load              (1'b0),
    .scramble_init              (31'd0),
    .scramble_ready             (scramble_ready),
    .scramble_advance           (1'b0),
    .scramble_bits              (scramble_bits),
    .statistics_ram_enable      (statistics_ram_enable),
    .statistics_ram_write       (statistics_ram_write),
    .statistics_ram_address     (statistics_ram_address),
    .statistics_ram_write_data  (statistics_ram_write_data),
    .statistics_ram_read_data   (statistics_ram_read_data),
    .statistics_ram_access_next (statistics_ram_access_next),
    .aggressor_ram_enable       (aggressor_ram_enable),
    .aggressor_ram_write        (aggressor_ram_write),
    .aggressor_ram_address      (aggressor_ram_address),
    .aggressor_ram_write_data   (aggressor_ram_write_data),
    .aggressor_ram_read_data    (aggressor_ram_read_data),
    .aggressor_ram_access_next  (aggressor_ram_access_next)
  );

  sram_256x128 u_statistics_ram (
    .clk        (clk),
    .test_enable (1'b0),
    .enable     (statistics_ram_enable),
    .access_next (statistics_ram_access_next),
    .write      (statistics_ram_write),
    .address    (statistics_ram_address),
    .write_data (statistics_ram_write_data),
    .read_data  (statistics_ram_read_data)
  );

  sram_256x128 u_aggressor_ram (
    .clk        (clk),
    .test_enable (1'b0),
    .enable     (aggressor_ram_enable),
    .access_next (aggressor_ram_access_next),
    .write      (aggressor_ram_write),
    .address    (aggressor_ram_address),
    .write_data (aggressor_ram_write_data),
    .read_data  (aggressor_ram_read_data)
  );

  always #0.5 clk = ~clk;

  logic [63:0] res [MaxRes];
  logic [31:0] counts [3];
  logic [$bits(config_t)-1:0] config_value [MaxSubframes];
  logic [3:0] restart_flag [MaxSubframes];
  int subframes_seen = 0;
  int queue_peak = 0;
  int errors = 0;
  int cycle = 0;
  int collisions = 0;

  // Log tone RAM writes and check them against reads
  always @(posedge clk) begin
    cycle <= cycle + 1;
    for (int r = 0; r < 4; r++) begin
      if (tone_write_enable[r]) begin
        $display("W %0d %064x", 4 * tone_write_address + r, tone_write_data);
        if (tone_read_enable[r]) begin
          collisions++;
        end
      end
    end
  end

  // Equalizer reads: bursts of at most 4 on one RAM, then 2 free cycles for it
  int burst_ram = 0;
  int burst_left = 0;
  int free_cycles [4] = '{9, 9, 9, 9};
  bit harsh = $test$plusargs("harsh");

  always @(posedge clk) begin
    tone_read_enable <= tone_read_reserve;
    for (int r = 0; r < 4; r++) begin
      free_cycles[r] = tone_read_reserve[r] ? 0 : free_cycles[r] + 1;
    end
    if (burst_left == 0 && (harsh || ($urandom % 4) != 0)) begin
      burst_ram = $urandom % 4;
      // Aim at the RAM of a waiting word
      for (int e = 2; e >= 0; e--) begin
        if (harsh && u_dut.u_canceller.u_write_queue.entry_valid[e]) begin
          burst_ram = int'(u_dut.u_canceller.u_write_queue.entry_word[e][1:0]);
        end
      end
      if (free_cycles[burst_ram] >= 2) begin
        burst_left = harsh ? 4 : 1 + $urandom % 4;
      end
    end
    tone_read_reserve <= '0;
    if ($test$plusargs("block_writes")) begin
      tone_read_reserve <= 4'hf;
    end else if (burst_left > 0) begin
      tone_read_reserve[burst_ram] <= 1'b1;
      burst_left = burst_left - 1;
    end
  end

  // Shadow load in the cycle after each symbol 0 starts, as the control unit does it
  always @(posedge clk) begin
    estimator_restart <= 1'b0;
    if (reset) begin
      configured <= 1'b0;
    end else if (symbol_start && symbol_index == 4'd0) begin
      configured <= 1'b1;
      tone_config <= config_t'(config_value[subframes_seen]);
      estimator_restart <= restart_flag[subframes_seen] != 4'd0;
      subframes_seen <= subframes_seen + 1;
    end
    if ($countones(u_dut.u_canceller.u_write_queue.entry_valid) > queue_peak) begin
      queue_peak <= $countones(u_dut.u_canceller.u_write_queue.entry_valid);
    end
  end

  string case_folder;

  initial begin
    if (!$value$plusargs("case=%s", case_folder)) begin
      case_folder = "build/input_side/case";
    end
    $readmemh({case_folder, "/tones.hex"}, res);
    $readmemh({case_folder, "/count.hex"}, counts);
    $readmemh({case_folder, "/config.hex"}, config_value);
    $readmemh({case_folder, "/restart.hex"}, restart_flag);
    repeat (5) @(negedge clk);
    reset = 1'b0;
    repeat (5) @(negedge clk);
    for (int i = 0; i < counts[0]; i++) begin
      // Core reset between two symbols, once the pipeline is empty
      if (counts[2] != 0 && i == counts[2]) begin
        tone_valid = 1'b0;
        repeat (30) @(negedge clk);
        reset = 1'b1;
        repeat (3) @(negedge clk);
        reset = 1'b0;
        $display("core reset at cycle %0d", cycle);
      end
      // Gaps between symbols and a few inside them
      if (res[i][63] && ($urandom % 3) == 0) begin
        tone_valid = 1'b0;
        repeat ($urandom % 3 + 1) @(negedge clk);
      end
      if (($urandom % 97) == 0) begin
        tone_valid = 1'b0;
        @(negedge clk);
      end
      tone_valid = 1'b1;
      tone_first = res[i][63];
      tone_symbol = res[i][59:56];
      tone_subframe = res[i][55:52];
      tone_data = res[i][47:0];
      @(negedge clk);
      if (res[i][63] && (res[i][59:56] == 4'd0 || res[i][59:56] == 4'd11)) begin
        $display("subframe %0d symbol %0d starts at cycle %0d, estimates valid %0d", res[i][55:52], res[i][59:56],
                 cycle, aggressor_valid);
      end
    end
    tone_valid = 1'b0;
    tone_first = 1'b0;
    repeat (3000) @(negedge clk);
    for (int a = 0; a < 2 * counts[1] / 12; a++) begin
      $display("A %0d %032x", a, u_aggressor_ram.u_macro.memory[a]);
    end
    $display("V %0d", aggressor_valid);
    $display("write queue peak %0d", queue_peak);
    if (collisions != 0) begin
      $display("BENCH FAIL %0d writes met a read", collisions);
    end
    $display("DONE");
    $finish;
  end

  // Report each solve
  int solve_start = 0;

  always @(posedge clk) begin
    if (u_dut.u_joint_estimator.solver_start) begin
      solve_start <= cycle;
    end
    if (u_dut.u_joint_estimator.solver_done) begin
      $display("solve took %0d cycles, from cycle %0d", cycle - solve_start, solve_start);
    end
  end

  // Watchdog
  initial begin
    #2000000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
