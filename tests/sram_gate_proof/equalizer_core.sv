// Proof core: equalizer RAM accesses

module equalizer_core
  import pdcch_pkg::*;
(
  input  logic          clk,
  input  logic [1023:0] free,
  output logic          bad
);

  localparam int LANES = 2;

  // Free inputs of the units, new in every cycle
  typedef struct packed {
    logic reset;
    logic phase_abort;
    config_t pdcch_config;
    subframe_record_t pdcch_record;
    config_t epdcch_config;
    subframe_record_t epdcch_record;
    logic reg_map_start;
    logic pdcch_equalize_start;
    logic epdcch_candidate_start;
    logic epdcch_candidate_buffer;
    logic [2:0] epdcch_candidate_level;
    logic [4:0] epdcch_candidate_ecce;
    logic scramble_ready;
    logic [7:0] scramble_bits;
    logic [127:0] map_ram_read_data;
    logic configured;
    config_t tone_config;
    logic symbol_start;
    logic [3:0] symbol_index;
    logic serving_valid;
    logic serving_first;
    logic serving_kind;
  } free_t;

  free_t inputs;

  assign inputs = free[$bits(free_t)-1:0];

  logic starting;
  logic reset;

  assign reset = inputs.reset || starting;

  // Serving writer, whose writes displace the equalizer's reads
  logic serving_write_enable;
  logic serving_write_enable_next;

  serving_writer u_serving_writer (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (1'b0),
    .configured        (inputs.configured),
    .tone_config       (inputs.tone_config),
    .symbol_start      (inputs.symbol_start),
    .symbol_index      (inputs.symbol_index),
    .serving_valid     (inputs.serving_valid),
    .serving_first     (inputs.serving_first),
    .serving_kind      (inputs.serving_kind),
    .serving_data      (48'd0),
    .write_enable      (serving_write_enable),
    .write_address     (),
    .write_data        (),
    .write_enable_next (serving_write_enable_next),
    .crs_done          (),
    .dmrs_done         ()
  );

  // Equalizer control and its lanes
  logic [3:0] tone_read_reserve;
  logic [3:0] tone_read_enable;
  logic serving_read_enable;
  logic serving_read_access_next;
  logic map_ram_enable;
  logic map_ram_access_next;
  logic [1:0] llr_write_enable;
  logic [1:0] llr_write_access_next;

  logic [LANES-1:0] lane_valid;
  logic lane_single;
  logic [LANES-1:0][47:0] lane_re_0;
  logic [LANES-1:0][47:0] lane_re_1;
  logic [LANES-1:0][47:0] lane_estimate_0;
  logic [LANES-1:0][47:0] lane_estimate_1;
  logic [LANES-1:0][15:0] lane_mantissa_0;
  logic [LANES-1:0][4:0] lane_shift_0;
  logic [LANES-1:0][15:0] lane_mantissa_1;
  logic [LANES-1:0][4:0] lane_shift_1;
  logic [LANES-1:0][3:0] lane_scramble;
  logic [LANES-1:0][15:0] lane_tag;
  logic [LANES-1:0] lane_out_valid;
  logic [LANES-1:0][31:0] lane_out_llr;
  logic [LANES-1:0][15:0] lane_out_tag;
  logic [LANES-1:0][3:0] lane_out_valid_copy;
  logic [LANES-1:0][7:0] lane_out_unused_copy;
  logic [LANES-1:0][1:0] lane_out_write_copy;
  logic [LANES-1:0][1:0] lane_out_write_next;

  equalizer_control #(
    .LANES (LANES)
  ) u_equalizer_control (
    .clk                      (clk),
    .reset                    (reset),
    .scan_en                  (1'b0),
    .pdcch_config             (inputs.pdcch_config),
    .pdcch_record             (inputs.pdcch_record),
    .epdcch_config            (inputs.epdcch_config),
    .epdcch_record            (inputs.epdcch_record),
    .phase_abort              (inputs.phase_abort),
    .reg_map_start            (inputs.reg_map_start),
    .reg_map_done             (),
    .pdcch_cce_count          (),
    .pdcch_equalize_start     (inputs.pdcch_equalize_start),
    .pdcch_equalize_done      (),
    .epdcch_candidate_start   (inputs.epdcch_candidate_start),
    .epdcch_candidate_buffer  (inputs.epdcch_candidate_buffer),
    .epdcch_candidate_level   (inputs.epdcch_candidate_level),
    .epdcch_candidate_ecce    (inputs.epdcch_candidate_ecce),
    .epdcch_candidate_done    (),
    .epdcch_candidate_res     (),
    .tone_read_reserve        (tone_read_reserve),
    .tone_read_enable         (tone_read_enable),
    .tone_read_select_copy    (),
    .tone_read_address        (),
    .tone_read_data           ('0),
    .serving_write_busy       (serving_write_enable),
    .serving_read_enable      (serving_read_enable),
    .serving_read_address     (),
    .serving_read_data        ('0),
    .serving_read_access_next (serving_read_access_next),
    .map_ram_enable           (map_ram_enable),
    .map_ram_write            (),
    .map_ram_address          (),
    .map_ram_write_data       (),
    .map_ram_read_data        (inputs.map_ram_read_data),
    .map_ram_access_next      (map_ram_access_next),
    .llr_write_enable         (llr_write_enable),
    .llr_write_address        (),
    .llr_write_data           (),
    .llr_write_access_next    (llr_write_access_next),
    .scramble_load            (),
    .scramble_init            (),
    .scramble_ready           (inputs.scramble_ready),
    .scramble_advance         (),
    .scramble_bits            (inputs.scramble_bits),
    .lane_valid               (lane_valid),
    .lane_single              (lane_single),
    .lane_re_0                (lane_re_0),
    .lane_re_1                (lane_re_1),
    .lane_estimate_0          (lane_estimate_0),
    .lane_estimate_1          (lane_estimate_1),
    .lane_mantissa_0          (lane_mantissa_0),
    .lane_shift_0             (lane_shift_0),
    .lane_mantissa_1          (lane_mantissa_1),
    .lane_shift_1             (lane_shift_1),
    .lane_scramble            (lane_scramble),
    .lane_tag                 (lane_tag),
    .lane_out_valid           (lane_out_valid),
    .lane_out_llr             (lane_out_llr),
    .lane_out_tag             (lane_out_tag),
    .lane_out_valid_copy      (lane_out_valid_copy),
    .lane_out_unused_copy     (lane_out_unused_copy),
    .lane_out_write_copy      (lane_out_write_copy),
    .lane_out_write_next      (lane_out_write_next)
  );

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    equalizer_lane u_equalizer_lane (
      .clk             (clk),
      .reset           (reset),
      .scan_en         (1'b0),
      .in_valid        (lane_valid[i]),
      .in_single       (lane_single),
      .in_re_0         (lane_re_0[i]),
      .in_re_1         (lane_re_1[i]),
      .in_estimate_0   (lane_estimate_0[i]),
      .in_estimate_1   (lane_estimate_1[i]),
      .in_mantissa_0   (lane_mantissa_0[i]),
      .in_shift_0      (lane_shift_0[i]),
      .in_mantissa_1   (lane_mantissa_1[i]),
      .in_shift_1      (lane_shift_1[i]),
      .in_scramble     (lane_scramble[i]),
      .in_tag          (lane_tag[i]),
      .out_valid       (lane_out_valid[i]),
      .out_llr         (lane_out_llr[i]),
      .out_tag         (lane_out_tag[i]),
      .out_valid_copy  (lane_out_valid_copy[i]),
      .out_unused_copy (lane_out_unused_copy[i]),
      .out_write_copy  (lane_out_write_copy[i]),
      .out_write_next  (lane_out_write_next[i])
    );
  end

  // Tone reads, LLR writes, the map RAM and the serving RAM as the top joins them
  access_check #(
    .WIDTH (8)
  ) u_access_check (
    .clk         (clk),
    .enable      ({tone_read_enable, llr_write_enable, map_ram_enable, serving_write_enable | serving_read_enable}),
    .access_next ({tone_read_reserve, llr_write_access_next, map_ram_access_next,
                   serving_write_enable_next | serving_read_access_next}),
    .starting    (starting),
    .bad         (bad)
  );

endmodule
