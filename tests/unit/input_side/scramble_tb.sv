// Scrambling sequence testbench
`timescale 1ns/1ps

module scramble_tb;

  localparam int Cases = 16;
  localparam int Bytes = 40;

  logic clk = 1'b0;
  logic reset = 1'b1;
  logic scramble_load = 1'b0;
  logic [30:0] scramble_init = '0;
  logic scramble_ready;
  logic scramble_advance = 1'b0;
  logic [7:0] scramble_bits;

  logic [30:0] inits [Cases];
  logic [7:0] expected [Cases * Bytes];
  int errors = 0;

  pilot_generator u_dut (
    .clk              (clk),
    .reset            (reset),
    .scramble_load    (scramble_load),
    .scramble_init    (scramble_init),
    .scramble_ready   (scramble_ready),
    .scramble_advance (scramble_advance),
    .scramble_bits    (scramble_bits),
    .symbol_begin     (1'b0),
    .symbol_begin_next (1'b0),
    .symbol_accepted  (1'b0),
    .symbol           (4'd0),
    .subframe         (4'd0),
    .n_rb             (7'd100),
    .aggressor_1_id   (9'd0),
    .aggressor_2_id   (9'd0),
    .group_step       (1'b0),
    .pilots_valid     (),
    .pilot_1          (),
    .pilot_2          ()
  );

  always #1 clk = ~clk;

  string folder;

  // Drive and check on the falling edge
  initial begin
    if (!$value$plusargs("folder=%s", folder)) begin
      folder = "build/input_side";
    end
    $readmemh({folder, "/scramble_inits.hex"}, inits);
    $readmemh({folder, "/scramble_bytes.hex"}, expected);
    repeat (4) @(negedge clk);
    reset = 1'b0;
    for (int c = 0; c < Cases; c++) begin
      @(negedge clk);
      scramble_load = 1'b1;
      scramble_init = inits[c];
      @(negedge clk);
      scramble_load = 1'b0;
      scramble_init = '0;
      if (scramble_ready) begin
        $display("case %0d: ready did not fall after the load", c);
        errors++;
      end
      while (!scramble_ready) @(negedge clk);
      for (int b = 0; b < Bytes; b++) begin
        if (scramble_bits !== expected[c * Bytes + b]) begin
          $display("case %0d byte %0d: got %02x expected %02x", c, b, scramble_bits, expected[c * Bytes + b]);
          errors++;
        end
        // Pause on some cycles
        if ((b % 7) == 3) begin
          @(negedge clk);
        end
        scramble_advance = 1'b1;
        @(negedge clk);
        scramble_advance = 1'b0;
      end
      $display("case %0d checked", c);
    end
    if (errors == 0) begin
      $display("SCRAMBLE PASS");
    end else begin
      $display("SCRAMBLE FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
