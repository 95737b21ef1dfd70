// Known control outputs in a four-state run

module x_check_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [11:0] CommitAddress = 12'h030;
  localparam int FabricSettle = 8;
  localparam int ReportLimit = 10;

  pdcch_frontend_tb u_bench ();

  // Arming points
  logic commit_seen;
  logic commit_pending;
  logic fabric_out_of_reset;
  int fabric_settle_count;
  longint core_samples;
  longint fabric_samples;
  longint beat_samples;
  int soft_misses;
  int ahb_misses;

  initial begin
    commit_seen = 1'b0;
    commit_pending = 1'b0;
    fabric_out_of_reset = 1'b0;
    fabric_settle_count = 0;
    core_samples = 0;
    fabric_samples = 0;
    beat_samples = 0;
    soft_misses = 0;
    ahb_misses = 0;
  end

  // Watch for the first COMMIT that gets OKAY
  always @(posedge u_bench.fabric_clk) begin
    if (commit_pending && u_bench.ahb_hready === 1'b1) begin
      commit_pending <= 1'b0;
      if (u_bench.ahb_hresp === 1'b0 && u_bench.ahb_hwdata[0] === 1'b1 && !commit_seen) begin
        commit_seen <= 1'b1;
        $display("x_check: first commit at %0t, control outputs checked from here", $time);
      end
    end
    if (u_bench.ahb_hsel === 1'b1 && u_bench.ahb_htrans[1] === 1'b1 && u_bench.ahb_hwrite === 1'b1 &&
        u_bench.ahb_hready === 1'b1 && u_bench.ahb_haddr === CommitAddress) begin
      commit_pending <= 1'b1;
    end
  end

  // Count fabric cycles after the power-up reset
  always @(posedge u_bench.fabric_clk) begin
    if (u_bench.fabric_rst_n === 1'b1 && fabric_settle_count < FabricSettle) begin
      fabric_settle_count <= fabric_settle_count + 1;
    end
    if (fabric_settle_count == FabricSettle - 1 && !fabric_out_of_reset) begin
      fabric_out_of_reset <= 1'b1;
      $display("x_check: fabric reset acted at %0t, AHB outputs checked from here", $time);
    end
  end

  // Soft outputs, sampled in the middle of the core cycle
  always @(negedge u_bench.core_clk) begin
    if (commit_seen) begin
      core_samples++;
      if ($isunknown({u_bench.soft_valid, u_bench.soft_first, u_bench.soft_last, u_bench.soft_tag})) begin
        soft_misses++;
        if (soft_misses <= ReportLimit) begin
          $display("x_check: MISS at %0t: soft_valid %b soft_first %b soft_last %b soft_tag %b", $time,
                   u_bench.soft_valid, u_bench.soft_first, u_bench.soft_last, u_bench.soft_tag);
        end
      end
      if (u_bench.soft_valid === 1'b1) begin
        beat_samples++;
        if ($isunknown(u_bench.soft_data)) begin
          soft_misses++;
          if (soft_misses <= ReportLimit) begin
            $display("x_check: MISS at %0t: soft_data %h while soft_valid is high", $time, u_bench.soft_data);
          end
        end
      end
    end
  end

  // AHB outputs, sampled in the middle of the fabric cycle
  always @(negedge u_bench.fabric_clk) begin
    if (fabric_out_of_reset || commit_seen) begin
      fabric_samples++;
      if ($isunknown({u_bench.ahb_hreadyout, u_bench.ahb_hresp})) begin
        ahb_misses++;
        if (ahb_misses <= ReportLimit) begin
          $display("x_check: MISS at %0t: ahb_hreadyout %b ahb_hresp %b", $time, u_bench.ahb_hreadyout,
                   u_bench.ahb_hresp);
        end
      end
    end
  end

  // Summary when the bench finishes
  final begin
    $display("x_check: %0d core samples, %0d with soft_valid high, %0d fabric samples", core_samples,
             beat_samples, fabric_samples);
    $display("x_check: %0d soft output misses, %0d AHB output misses", soft_misses, ahb_misses);
    if (!commit_seen || core_samples == 0 || beat_samples == 0 || fabric_samples == 0) begin
      $display("X CHECK FAIL: the run never reached a checked beat");
    end else if (soft_misses != 0 || ahb_misses != 0) begin
      $display("X CHECK FAIL");
    end else begin
      $display("X CHECK PASS");
    end
  end

endmodule
