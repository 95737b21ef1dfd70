// Proof core: input side RAM accesses

module input_side_core
  import pdcch_pkg::*;
(
  input  logic          clk,
  input  logic [1023:0] free,
  output logic          bad
);

  // Free inputs of the unit, new in every cycle
  typedef struct packed {
    logic reset;
    logic configured;
    config_t tone_config;
    logic estimator_restart;
    logic tone_valid;
    logic tone_first;
    logic [3:0] tone_symbol;
    logic [3:0] tone_subframe;
    logic [3:0] tone_read_reserve;
    logic scramble_load;
    logic scramble_advance;
    logic [127:0] statistics_ram_read_data;
    logic [127:0] aggressor_ram_read_data;
  } free_t;

  free_t inputs;

  assign inputs = free[$bits(free_t)-1:0];

  logic starting;
  logic [3:0] tone_write_enable;
  logic [3:0] tone_write_access_next;
  logic statistics_ram_enable;
  logic statistics_ram_access_next;
  logic aggressor_ram_enable;
  logic aggressor_ram_access_next;

  input_side u_input_side (
    .clk                        (clk),
    .reset                      (inputs.reset || starting),
    .scan_en                    (1'b0),
    .configured                 (inputs.configured),
    .tone_config                (inputs.tone_config),
    .estimator_restart          (inputs.estimator_restart),
    .tone_valid                 (inputs.tone_valid),
    .tone_first                 (inputs.tone_first),
    .tone_symbol                (inputs.tone_symbol),
    .tone_subframe              (inputs.tone_subframe),
    .tone_data                  (48'd0),
    .symbol_start               (),
    .symbol_index               (),
    .subframe_index             (),
    .aggressor_valid            (),
    .tone_read_reserve          (inputs.tone_read_reserve),
    .tone_write_enable          (tone_write_enable),
    .tone_write_address         (),
    .tone_write_data            (),
    .tone_write_access_next     (tone_write_access_next),
    .scramble_load              (inputs.scramble_load),
    .scramble_init              (31'd0),
    .scramble_ready             (),
    .scramble_advance           (inputs.scramble_advance),
    .scramble_bits              (),
    .statistics_ram_enable      (statistics_ram_enable),
    .statistics_ram_write       (),
    .statistics_ram_address     (),
    .statistics_ram_write_data  (),
    .statistics_ram_read_data   (inputs.statistics_ram_read_data),
    .statistics_ram_access_next (statistics_ram_access_next),
    .aggressor_ram_enable       (aggressor_ram_enable),
    .aggressor_ram_write        (),
    .aggressor_ram_address      (),
    .aggressor_ram_write_data   (),
    .aggressor_ram_read_data    (inputs.aggressor_ram_read_data),
    .aggressor_ram_access_next  (aggressor_ram_access_next)
  );

  access_check #(
    .WIDTH (6)
  ) u_access_check (
    .clk         (clk),
    .enable      ({tone_write_enable, statistics_ram_enable, aggressor_ram_enable}),
    .access_next ({tone_write_access_next, statistics_ram_access_next, aggressor_ram_access_next}),
    .starting    (starting),
    .bad         (bad)
  );

endmodule
