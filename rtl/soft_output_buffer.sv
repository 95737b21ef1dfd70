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
  logic [3:0] spare_valid_copy;
  logic spare_clk;
  logic [WIDTH-1:0] spare_data;
  logic accept;
  logic out_load;
  logic out_clk;

  // Stall the pipeline on the registered spare occupancy
  assign in_ready = ~spare_valid_copy[3];
  assign accept = in_valid & ~spare_valid & ~abort;
  assign empty = ~valid_copy & ~spare_valid;

  // Load the port register when it is empty or taken
  assign out_load = ~valid_copy | out_ready;

  // The port data is clocked only while a beat waits, so the ports stay
  // known while idle. The late ready must not reach the clock gate's enable,
  // whose clock comes well before the registers' mean arrival, so it selects
  // a hold multiplexer on the port registers instead.
  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (spare_valid | accept | reset),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  // Clear the port data too, so that no output is unknown after a reset
  // Split the data select over three copies of the spare valid
  for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_out_data
    always_ff @(posedge out_clk) begin
      if (reset) begin
        out_data[bit_index] <= 1'b0;
      end else if (out_load) begin
        out_data[bit_index] <= spare_valid_copy[bit_index * 3 / WIDTH] ? spare_data[bit_index] : in_data[bit_index];
      end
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
      spare_valid_copy <= '0;
    end else if (abort) begin
      spare_valid <= 1'b0;
      spare_valid_copy <= '0;
    end else if (spare_valid) begin
      spare_valid <= ~out_ready;
      spare_valid_copy <= {4{~out_ready}};
    end else begin
      spare_valid <= accept & valid_copy & ~out_ready;
      spare_valid_copy <= {4{accept & valid_copy & ~out_ready}};
    end
  end

  // Load the spare data through a clock gate while the spare is free
  clock_gate u_spare_clock_gate (
    .clk         (clk),
    .enable      (~spare_valid),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_data <= in_data;
  end

endmodule
