// Input side: tone input, pilots, estimator and canceller

module input_side
  import pdcch_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         configured,
  input  config_t      tone_config,
  input  logic         estimator_restart,

  // Tones from the FFT
  input  logic         tone_valid,
  input  logic         tone_first,
  input  logic [3:0]   tone_symbol,
  input  logic [3:0]   tone_subframe,
  input  logic [47:0]  tone_data,

  // Symbol events
  output logic         symbol_start,
  output logic [3:0]   symbol_index,
  output logic [3:0]   subframe_index,
  output logic         aggressor_valid,

  // Tone RAM writes
  input  logic [3:0]   tone_read_reserve,
  output logic [3:0]   tone_write_enable,
  output logic [7:0]   tone_write_address,
  output logic [255:0] tone_write_data,
  output logic [3:0]   tone_write_access_next,

  // Scrambling sequence for the equalizer
  input  logic         scramble_load,
  input  logic [30:0]  scramble_init,
  output logic         scramble_ready,
  input  logic         scramble_advance,
  output logic [7:0]   scramble_bits,

  // Statistics and aggressor RAMs
  output logic         statistics_ram_enable,
  output logic         statistics_ram_write,
  output logic [7:0]   statistics_ram_address,
  output logic [127:0] statistics_ram_write_data,
  input  logic [127:0] statistics_ram_read_data,
  output logic         statistics_ram_access_next,
  output logic         aggressor_ram_enable,
  output logic         aggressor_ram_write,
  output logic [7:0]   aggressor_ram_address,
  output logic [127:0] aggressor_ram_write_data,
  input  logic [127:0] aggressor_ram_read_data,
  output logic         aggressor_ram_access_next
);

  logic ahead_valid;
  logic [3:0] ahead_subcarrier;
  logic [6:0] ahead_prb;
  logic ahead_valid_next;
  logic [3:0] ahead_subcarrier_next;
  logic symbol_begin;
  logic symbol_begin_next;
  logic begin_accepted;
  logic [3:0] begin_symbol;
  logic [3:0] begin_symbol_copy;
  logic [3:0] begin_subframe;
  logic re_valid;
  logic [3:0] re_subcarrier;
  logic [3:0] re_subcarrier_copy;
  logic [6:0] re_prb;
  logic [47:0] re_data;
  logic re_valid_next;
  logic [3:0] re_subcarrier_next;
  logic symbol_estimates_valid;
  logic estimates_usable;
  logic [3:0] symbol_number;
  config_t symbol_config;

  tone_input u_tone_input (
    .clk                    (clk),
    .reset                  (reset),
    .configured             (configured),
    .tone_config            (tone_config),
    .estimates_valid        (estimates_usable),
    .tone_valid             (tone_valid),
    .tone_first             (tone_first),
    .tone_symbol            (tone_symbol),
    .tone_subframe          (tone_subframe),
    .tone_data              (tone_data),
    .symbol_start           (symbol_start),
    .symbol_index           (symbol_index),
    .subframe_index         (subframe_index),
    .ahead_valid            (ahead_valid),
    .ahead_subcarrier       (ahead_subcarrier),
    .ahead_prb              (ahead_prb),
    .ahead_valid_next       (ahead_valid_next),
    .ahead_subcarrier_next  (ahead_subcarrier_next),
    .symbol_begin           (symbol_begin),
    .symbol_begin_next      (symbol_begin_next),
    .begin_accepted         (begin_accepted),
    .begin_symbol           (begin_symbol),
    .begin_symbol_copy      (begin_symbol_copy),
    .begin_subframe         (begin_subframe),
    .re_valid               (re_valid),
    .re_subcarrier          (re_subcarrier),
    .re_subcarrier_copy     (re_subcarrier_copy),
    .re_prb                 (re_prb),
    .re_data                (re_data),
    .re_valid_next          (re_valid_next),
    .re_subcarrier_next     (re_subcarrier_next),
    .symbol_estimates_valid (symbol_estimates_valid),
    .symbol_number          (symbol_number),
    .symbol_config          (symbol_config)
  );

  logic group_step;
  logic pilots_valid;
  logic [1:0] pilot_1;
  logic [1:0] pilot_2;

  pilot_generator u_pilot_generator (
    .clk              (clk),
    .reset            (reset),
    .scramble_load    (scramble_load),
    .scramble_init    (scramble_init),
    .scramble_ready   (scramble_ready),
    .scramble_advance (scramble_advance),
    .scramble_bits    (scramble_bits),
    .symbol_begin     (symbol_begin),
    .symbol_begin_next (symbol_begin_next),
    .symbol_accepted  (begin_accepted),
    .symbol           (begin_symbol),
    .subframe         (begin_subframe),
    .n_rb             (tone_config.n_rb),
    .aggressor_1_id   (tone_config.aggressor_1_id),
    .aggressor_2_id   (tone_config.aggressor_2_id),
    .group_step       (group_step),
    .pilots_valid     (pilots_valid),
    .pilot_1          (pilot_1),
    .pilot_2          (pilot_2)
  );

  logic estimate_read;
  logic [7:0] estimate_address;
  logic estimate_read_next;
  logic solver_write;
  logic carry_read;
  logic carry_write;
  logic [2:0] carry_pair;
  logic [95:0] carry_data;
  logic carry_access_next;
  logic carry_waiting;
  logic estimate_stale;
  logic estimates_skipped;
  logic correlate_valid;
  logic correlate_last;
  logic correlate_eleven;
  logic [3:0] correlate_subcarrier;
  logic [6:0] correlate_prb;
  logic [1:0][47:0] correlate_data;
  logic [1:0] correlate_hit;
  logic [1:0] correlate_port;
  logic [8:0][1:0] correlate_pilot_1;
  logic [8:0][1:0] correlate_pilot_2;
  logic correlate_cross;

  canceller u_canceller (
    .clk                    (clk),
    .reset                  (reset),
    .ahead_valid            (ahead_valid),
    .ahead_subcarrier       (ahead_subcarrier),
    .ahead_prb              (ahead_prb),
    .ahead_valid_next       (ahead_valid_next),
    .ahead_subcarrier_next  (ahead_subcarrier_next),
    .early_symbol           (symbol_index),
    .re_valid               (re_valid),
    .re_subcarrier          (re_subcarrier),
    .re_subcarrier_copy     (re_subcarrier_copy),
    .re_prb                 (re_prb),
    .re_data                (re_data),
    .re_valid_next          (re_valid_next),
    .re_subcarrier_next     (re_subcarrier_next),
    .symbol_estimates_valid (symbol_estimates_valid),
    .symbol_number          (symbol_number),
    .symbol_config          (symbol_config),
    .symbol_begin           (symbol_begin),
    .begin_symbol           (begin_symbol_copy),
    .tone_config            (tone_config),
    .pilots_valid           (pilots_valid),
    .pilot_1                (pilot_1),
    .pilot_2                (pilot_2),
    .group_step             (group_step),
    .estimates_skipped      (estimates_skipped),
    .estimate_read          (estimate_read),
    .estimate_address       (estimate_address),
    .estimate_read_next     (estimate_read_next),
    .estimate_data          (aggressor_ram_read_data),
    .estimate_stale         (estimate_stale),
    .solver_write           (solver_write),
    .carry_read             (carry_read),
    .carry_write            (carry_write),
    .carry_pair             (carry_pair),
    .carry_data             (carry_data),
    .carry_access_next      (carry_access_next),
    .carry_waiting          (carry_waiting),
    .correlate_valid        (correlate_valid),
    .correlate_last         (correlate_last),
    .correlate_eleven       (correlate_eleven),
    .correlate_subcarrier   (correlate_subcarrier),
    .correlate_prb          (correlate_prb),
    .correlate_data         (correlate_data),
    .correlate_hit          (correlate_hit),
    .correlate_port         (correlate_port),
    .correlate_pilot_1      (correlate_pilot_1),
    .correlate_pilot_2      (correlate_pilot_2),
    .correlate_cross        (correlate_cross),
    .tone_read_reserve      (tone_read_reserve),
    .tone_write_enable      (tone_write_enable),
    .tone_write_address     (tone_write_address),
    .tone_write_data        (tone_write_data),
    .tone_write_access_next (tone_write_access_next)
  );

  joint_estimator u_joint_estimator (
    .clk                        (clk),
    .reset                      (reset),
    .scan_en                    (scan_en),
    .estimator_restart          (estimator_restart),
    .symbol_config              (symbol_config),
    .symbol_start               (symbol_start),
    .symbol_index               (symbol_index),
    .subframe_index             (subframe_index),
    .correlate_valid            (correlate_valid),
    .correlate_last             (correlate_last),
    .correlate_eleven           (correlate_eleven),
    .correlate_subcarrier       (correlate_subcarrier),
    .correlate_prb              (correlate_prb),
    .correlate_data             (correlate_data),
    .correlate_hit              (correlate_hit),
    .correlate_port             (correlate_port),
    .correlate_pilot_1          (correlate_pilot_1),
    .correlate_pilot_2          (correlate_pilot_2),
    .correlate_cross            (correlate_cross),
    .estimate_read              (estimate_read),
    .estimate_address           (estimate_address),
    .estimate_read_next         (estimate_read_next),
    .estimate_stale             (estimate_stale),
    .solver_write               (solver_write),
    .carry_read                 (carry_read),
    .carry_write                (carry_write),
    .carry_pair                 (carry_pair),
    .carry_data                 (carry_data),
    .carry_access_next          (carry_access_next),
    .carry_waiting              (carry_waiting),
    .aggressor_valid            (aggressor_valid),
    .estimates_usable           (estimates_usable),
    .estimates_skipped          (estimates_skipped),
    .statistics_ram_enable      (statistics_ram_enable),
    .statistics_ram_write       (statistics_ram_write),
    .statistics_ram_address     (statistics_ram_address),
    .statistics_ram_write_data  (statistics_ram_write_data),
    .statistics_ram_read_data   (statistics_ram_read_data),
    .statistics_ram_access_next (statistics_ram_access_next),
    .aggressor_ram_enable       (aggressor_ram_enable),
    .aggressor_ram_write        (aggressor_ram_write),
    .aggressor_ram_address      (aggressor_ram_address),
    .aggressor_ram_write_data   (aggressor_ram_write_data),
    .aggressor_ram_access_next  (aggressor_ram_access_next)
  );

endmodule
