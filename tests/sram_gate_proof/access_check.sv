// Access flags against the accesses a cycle later

module access_check #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] enable,
  input  logic [WIDTH-1:0] access_next,
  output logic             starting,
  output logic             bad
);

  // Reset the unit in its first two cycles, and start the check once the
  // registers of power-up have passed through its pipelines
  logic [2:0] settle = 3'd0;
  logic [WIDTH-1:0] access_ahead;

  assign starting = settle < 3'd2;

  always_ff @(posedge clk) begin
    if (settle != 3'd7) begin
      settle <= settle + 3'd1;
    end
    access_ahead <= access_next;
  end

  assign bad = (settle == 3'd7) && (enable & ~access_ahead) != '0;

endmodule
