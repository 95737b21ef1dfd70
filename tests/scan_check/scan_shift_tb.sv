// Scan shift testbench

module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int Chains = 8;
  localparam int Extra = 256;
  localparam real Period = 5.0;
  localparam real TimeLimit = 1.0e6;

  logic core_clk;
  logic fabric_clk;
  logic [Chains-1:0] scan_in;
  logic [Chains-1:0] scan_out;
  logic soft_valid;
  logic [23:0] soft_data;
  logic soft_first;
  logic soft_last;
  logic [9:0] soft_tag;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;

  // Functional inputs rest, scan_en high
  pdcch_frontend dut (
    .core_clk      (core_clk),
    .core_rst_n    (1'b1),
    .fabric_clk    (fabric_clk),
    .fabric_rst_n  (1'b1),
    .tone_valid    (1'b0),
    .tone_first    (1'b0),
    .tone_symbol   (4'd0),
    .tone_subframe (4'd0),
    .tone_data     (48'd0),
    .serving_valid (1'b0),
    .serving_first (1'b0),
    .serving_kind  (1'b0),
    .serving_data  (48'd0),
    .soft_valid    (soft_valid),
    .soft_ready    (1'b0),
    .soft_data     (soft_data),
    .soft_first    (soft_first),
    .soft_last     (soft_last),
    .soft_tag      (soft_tag),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd0),
    .ahb_hburst    (3'd0),
    .ahb_hprot     (4'd0),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Both clocks at the shift period, fabric_clk 1.3 ns behind
  initial begin
    core_clk = 1'b0;
    forever begin
      #(Period / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    fabric_clk = 1'b0;
    #1.3;
    forever begin
      #(Period / 2.0);
      fabric_clk = ~fabric_clk;
    end
  end

  // Chain descriptions from the netlist trace
  int length [Chains];
  int invert [Chains];
  int on_fabric [Chains];
  logic [Chains-1:0] chain_clock;
  logic [Chains-1:0] chain_done;
  int setup_errors;

  initial begin
    setup_errors = 0;
    for (int chain = 0; chain < Chains; chain++) begin
      if (!$value$plusargs($sformatf("length_%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("invert_%0d=%%d", chain), invert[chain]) ||
          !$value$plusargs($sformatf("fabric_%0d=%%d", chain), on_fabric[chain]) ||
          length[chain] <= 0) begin
        $display("scan: chain %0d has no length, inversion or clock", chain);
        setup_errors++;
      end
    end
  end

  for (genvar chain = 0; chain < Chains; chain++) begin : g_chain
    assign chain_clock[chain] = on_fabric[chain] ? fabric_clk : core_clk;

    // Shift a random pattern in and compare it at scan_out
    initial begin
      logic pattern [];
      int unsigned state;
      int compared;
      int mismatches;
      int unknown;

      scan_in[chain] = 1'b0;
      chain_done[chain] = 1'b0;
      compared = 0;
      mismatches = 0;
      unknown = 0;
      #0.5;
      if (length[chain] > 0) begin
        state = 32'h9E37_79B9 ^ (chain * 32'h85EB_CA6B) ^ 32'h1;
        pattern = new[length[chain] + Extra];
        for (int cycle = 0; cycle < length[chain] + Extra; cycle++) begin
          @(negedge chain_clock[chain]);

          // Check the bit shifted in length cycles ago
          if (cycle >= length[chain]) begin
            compared++;
            if ($isunknown(scan_out[chain])) begin
              unknown++;
            end else if (scan_out[chain] !== (pattern[cycle - length[chain]] ^ invert[chain][0])) begin
              mismatches++;
            end
            if ((mismatches + unknown) > 0 && (mismatches + unknown) <= 3 &&
                ($isunknown(scan_out[chain]) ||
                 scan_out[chain] !== (pattern[cycle - length[chain]] ^ invert[chain][0]))) begin
              $display("scan: chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain],
                       pattern[cycle - length[chain]] ^ invert[chain][0]);
            end
          end

          // Drive the next bit
          state = state ^ (state << 13);
          state = state ^ (state >> 17);
          state = state ^ (state << 5);
          pattern[cycle] = state[0];
          scan_in[chain] = state[0];
        end
      end
      $display("scan: chain %0d length %0d: %0d bits compared, %0d mismatches, %0d unknown", chain,
               length[chain], compared, mismatches, unknown);
      if (mismatches != 0 || unknown != 0 || compared == 0) begin
        setup_errors++;
      end
      chain_done[chain] = 1'b1;
    end
  end

  // Verdict
  initial begin
    #1.0;
    wait (&chain_done);
    if (setup_errors != 0) begin
      $display("SCAN SHIFT FAIL");
      $error("%0d chains failed", setup_errors);
    end else begin
      $display("SCAN SHIFT PASS");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(TimeLimit);
    $display("SCAN SHIFT FAIL");
    $error("time limit reached");
    $finish;
  end

endmodule
