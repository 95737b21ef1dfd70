// Small RAM wrapper

module sram_256x128 (
  input  logic         clk,
  input  logic         test_enable,
  input  logic         enable,
  input  logic         access_next,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  logic [127:0] macro_read_data;
  logic access_ahead;
  logic macro_clk;
  logic read_pending;
  logic read_clk;

  // Clock the macro only in the cycles that access it. The enable is
  // registered a cycle ahead, beside the gate, so that the gate's delay on
  // the macro's clock branch does not shorten the client logic's paths.
  always_ff @(posedge clk) begin
    access_ahead <= access_next;
  end

  clock_gate u_macro_gate (
    .clk         (clk),
    .enable      (access_ahead),
    .test_enable (test_enable),
    .gated_clk   (macro_clk)
  );

  fakeram_256x128 u_macro (
    .clk     (macro_clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (macro_read_data)
  );

  // Register read data in front of the macro, clocked only after a read
  always_ff @(posedge clk) begin
    read_pending <= enable & ~write;
  end

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= macro_read_data;
  end

  // Every access finds the macro's clock open. Only a known enable is
  // judged, because the client logic is unknown until its first reset.
  assert property (@(posedge clk) enable === 1'b1 |-> access_ahead === 1'b1);

endmodule
