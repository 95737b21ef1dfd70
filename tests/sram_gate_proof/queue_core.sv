// Proof core: tone RAM write queue

module queue_core (
  input  logic          clk,
  input  logic [1023:0] free,
  output logic          bad
);

  // Free inputs of the unit, new in every cycle
  typedef struct packed {
    logic reset;
    logic push;
    logic [9:0] push_word;
    logic [3:0] read_reserve;
  } free_t;

  free_t inputs;

  assign inputs = free[$bits(free_t)-1:0];

  logic starting;
  logic [3:0] write_enable;
  logic [3:0] write_access_next;

  tone_write_queue u_write_queue (
    .clk               (clk),
    .reset             (inputs.reset || starting),
    .push              (inputs.push),
    .push_word         (inputs.push_word),
    .push_data         (202'd0),
    .read_reserve      (inputs.read_reserve),
    .write_enable      (write_enable),
    .write_address     (),
    .write_data        (),
    .write_access_next (write_access_next)
  );

  access_check #(
    .WIDTH (4)
  ) u_access_check (
    .clk         (clk),
    .enable      (write_enable),
    .access_next (write_access_next),
    .starting    (starting),
    .bad         (bad)
  );

endmodule
