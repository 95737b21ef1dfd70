// Equalizer lane unit testbench

`timescale 1ns / 1ps

module lane_tb;

  import pdcch_pkg::*;

  // Vector fields: [0] single, [7:4] scramble, [12:8] shift 0, [20:16] shift 1,
  // [47:32] mantissa 0, [63:48] mantissa 1, [79:64] tag, [111:80] expected LLRs,
  // [119:112] idle cycles after the pair, [175:128] RE 0, [223:176] RE 1,
  // [271:224] estimate 0, [319:272] estimate 1. Word 0 holds the count.
  localparam int MaxVectors = 16384;

  logic clk = 1'b0;
  logic reset = 1'b1;
  logic scan_en = 1'b0;
  logic in_valid = 1'b0;
  logic in_single = 1'b0;
  logic [47:0] in_re_0 = '0;
  logic [47:0] in_re_1 = '0;
  logic [47:0] in_estimate_0 = '0;
  logic [47:0] in_estimate_1 = '0;
  logic [15:0] in_mantissa_0 = '0;
  logic [4:0] in_shift_0 = '0;
  logic [15:0] in_mantissa_1 = '0;
  logic [4:0] in_shift_1 = '0;
  logic [3:0] in_scramble = '0;
  logic [15:0] in_tag = '0;
  logic out_valid;
  logic [31:0] out_llr;
  logic [15:0] out_tag;
  logic [3:0] out_valid_copy;
  logic [7:0] out_unused_copy;
  logic [1:0] out_write_copy;
  logic [1:0] out_write_next;

  equalizer_lane dut (.*);

  always #0.4445 clk = ~clk;

  logic [319:0] vectors [0:MaxVectors];
  int count;
  int errors = 0;
  int checked = 0;
  longint cycle = 0;

  // Expected outputs in order
  longint due_cycle [$];
  logic [31:0] due_llr [$];
  logic [15:0] due_tag [$];
  int due_index [$];

  logic reset_seen = 1'b1;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    reset_seen <= reset;
  end

  // Check every output against the queue, at exactly its latency
  always @(posedge clk) begin
    if (!reset) begin
      if (out_valid_copy !== {4{out_valid}}) begin
        $error("cycle %0d: valid copies %b, out_valid %b", cycle, out_valid_copy, out_valid);
        errors++;
      end
      if (out_valid && (out_unused_copy !== {8{out_tag[13]}} || out_write_copy !== {2{out_tag[11]}})) begin
        $error("cycle %0d: tag copies %b %b, tag %h", cycle, out_unused_copy, out_write_copy, out_tag);
        errors++;
      end
      if (out_valid) begin
        if (due_cycle.size() == 0) begin
          $error("unexpected out_valid in cycle %0d", cycle);
          errors++;
        end else begin
          if (due_cycle[0] != cycle) begin
            $error("vector %0d: output in cycle %0d, expected %0d", due_index[0], cycle, due_cycle[0]);
            errors++;
          end else if (out_llr !== due_llr[0] || out_tag !== due_tag[0]) begin
            $error("vector %0d: llr %h tag %h, expected llr %h tag %h", due_index[0], out_llr, out_tag,
                   due_llr[0], due_tag[0]);
            errors++;
          end
          checked++;
          void'(due_cycle.pop_front());
          void'(due_llr.pop_front());
          void'(due_tag.pop_front());
          void'(due_index.pop_front());
        end
      end else if (due_cycle.size() != 0 && due_cycle[0] <= cycle) begin
        $error("vector %0d: no output in cycle %0d", due_index[0], cycle);
        errors++;
        void'(due_cycle.pop_front());
        void'(due_llr.pop_front());
        void'(due_tag.pop_front());
        void'(due_index.pop_front());
      end
    end else if (reset_seen && out_valid) begin
      $error("out_valid during reset");
      errors++;
    end
  end

  task automatic drive(input int index);
    logic [319:0] word;
    int idle;
    word = vectors[index + 1];
    @(negedge clk);
    in_valid = 1'b1;
    in_single = word[0];
    in_scramble = word[7:4];
    in_shift_0 = word[12:8];
    in_shift_1 = word[20:16];
    in_mantissa_0 = word[47:32];
    in_mantissa_1 = word[63:48];
    in_tag = word[79:64];
    in_re_0 = word[175:128];
    in_re_1 = word[223:176];
    in_estimate_0 = word[271:224];
    in_estimate_1 = word[319:272];
    @(posedge clk);
    due_cycle.push_back(cycle + LaneLatency);
    due_llr.push_back(word[111:80]);
    due_tag.push_back(word[79:64]);
    due_index.push_back(index);
    idle = int'(word[119:112]);

    // Break the every-other-cycle rule once to show that the lane's assertion fires
    if (index == 10 && $test$plusargs("back_to_back")) begin
      idle = 0;
    end
    for (int k = 0; k < idle; k++) begin
      @(negedge clk);
      in_valid = 1'b0;
      in_single = 1'($urandom);
      in_re_0 = {$urandom, $urandom};
      in_re_1 = {$urandom, $urandom};
      in_estimate_0 = {$urandom, $urandom};
      in_estimate_1 = {$urandom, $urandom};
      in_mantissa_0 = 16'($urandom);
      in_mantissa_1 = 16'($urandom);
      in_shift_0 = 5'($urandom);
      in_shift_1 = 5'($urandom);
      in_scramble = 4'($urandom);
      in_tag = 16'($urandom);
      @(posedge clk);
    end
  endtask

  initial begin
    string directory;
    string path;
    int reset_at;
    if (!$value$plusargs("vectors_dir=%s", directory)) begin
      directory = "build/lanes";
    end
    path = {directory, "/lane_vectors.hex"};
    $readmemh(path, vectors);
    count = int'(vectors[0]);
    if (count <= 0 || count > MaxVectors) begin
      $error("no vectors in %s", path);
      $display("BENCH FAIL");
      $finish;
    end

    // Corrupt one expected value to show that the check fails
    if ($test$plusargs("corrupt")) begin
      vectors[6][80] = ~vectors[6][80];
    end
    $display("lane_tb: %0d vectors from %s", count, path);

    repeat (4) @(posedge clk);
    @(negedge clk);
    reset = 1'b0;
    reset_at = count / 2;

    for (int index = 0; index < count; index++) begin
      drive(index);

      // Reset with pairs in flight, which must not come out
      if (index == reset_at) begin
        @(negedge clk);
        in_valid = 1'b0;
        @(negedge clk);
        reset = 1'b1;
        due_cycle.delete();
        due_llr.delete();
        due_tag.delete();
        due_index.delete();
        repeat (3) @(negedge clk);
        reset = 1'b0;
        $display("lane_tb: reset with pairs in flight after vector %0d", index);
      end
      if (index % 2000 == 0) begin
        $display("lane_tb: %0d pairs driven, %0d checked", index, checked);
      end
    end
    @(negedge clk);
    in_valid = 1'b0;
    repeat (LaneLatency + 3) @(posedge clk);

    if (due_cycle.size() != 0) begin
      $error("%0d outputs missing", due_cycle.size());
      errors++;
    end
    $display("lane_tb: %0d outputs checked, %0d errors", checked, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #2ms;
    $error("watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
