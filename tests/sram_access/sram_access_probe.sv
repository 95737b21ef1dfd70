// SRAM clock edges against accesses

module sram_access_probe (
  input logic clk,
  input logic enable,
  input logic access_ahead
);

  longint cycles;
  longint accesses;
  longint edges;
  longint uncovered;

  initial begin
    cycles = 0;
    accesses = 0;
    edges = 0;
    uncovered = 0;
  end

  // Count the rising edges of the wrapper's clock
  always @(posedge clk) begin
    cycles++;
    if (enable === 1'b1) begin
      accesses++;
    end
    if (access_ahead === 1'b1) begin
      edges++;
    end
    if (enable === 1'b1 && access_ahead !== 1'b1) begin
      uncovered++;
    end
  end

  final begin
    $display("sram_access: %m cycles %0d accesses %0d edges %0d uncovered %0d", cycles, accesses, edges, uncovered);
  end

endmodule

bind sram_256x256 sram_access_probe u_access_probe (
  .clk          (clk),
  .enable       (enable),
  .access_ahead (access_ahead)
);

bind sram_256x128 sram_access_probe u_access_probe (
  .clk          (clk),
  .enable       (enable),
  .access_ahead (access_ahead)
);
