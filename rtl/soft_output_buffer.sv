// Soft value skid buffer

module soft_output_buffer #(
  parameter int WIDTH = 36
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             abort,
  input  logic             scan_en,

  // Pipeline side
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_ready,

  // Port side
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready,
  output logic             empty
);

  logic valid_copy;
  logic spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic accept;
  logic out_load;
  logic out_clk;

  // Stall the pipeline on the registered spare occupancy
  assign in_ready = ~spare_valid;
  assign accept = in_valid & ~spare_valid & ~abort;
  assign empty = ~valid_copy & ~spare_valid;

  // Load the port register when it is empty or taken
  assign out_load = ~valid_copy | out_ready;

  // The late ready enables the port data through a clock gate instead of
  // selecting a hold multiplexer on every bit, to keep its fanout low. The
  // data loads only with a beat, so the ports stay known while idle.
  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      ((out_load & (spare_valid | accept)) | reset),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  // Clear the port data too, so that no output is unknown after a reset
  always_ff @(posedge out_clk) begin
    if (reset) begin
      out_data <= '0;
    end else begin
      out_data <= spare_valid ? spare_data : in_data;
    end
  end

  // Keep a copy of the port valid so that the port flop drives the port alone
  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      valid_copy <= 1'b0;
    end else if (out_load) begin
      out_valid <= (spare_valid & ~abort) | accept;
      valid_copy <= (spare_valid & ~abort) | accept;
    end
  end

  // Catch the beat sent while the port stalls
  always_ff @(posedge clk) begin
    if (reset) begin
      spare_valid <= 1'b0;
    end else if (abort) begin
      spare_valid <= 1'b0;
    end else if (spare_valid) begin
      spare_valid <= ~out_ready;
    end else begin
      spare_valid <= accept & valid_copy & ~out_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (~spare_valid) begin
      spare_data <= in_data;
    end
  end

endmodule
