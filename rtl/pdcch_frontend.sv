// PDCCH/EPDCCH front end

module pdcch_frontend
  import pdcch_pkg::*;
#(
  parameter int LANES = 2
) (
  // Clocks and resets
  input  logic                  core_clk,
  input  logic                  core_rst_n,
  input  logic                  fabric_clk,
  input  logic                  fabric_rst_n,

  // Tones from the FFT
  input  logic                  tone_valid,
  input  logic                  tone_first,
  input  logic [3:0]            tone_symbol,
  input  logic [3:0]            tone_subframe,
  input  logic [47:0]           tone_data,

  // Serving channel estimates
  input  logic                  serving_valid,
  input  logic                  serving_first,
  input  logic                  serving_kind,
  input  logic [47:0]           serving_data,

  // Soft values to the Viterbi decoder
  output logic                  soft_valid,
  input  logic                  soft_ready,
  output logic [23:0]           soft_data,
  output logic                  soft_first,
  output logic                  soft_last,
  output logic [9:0]            soft_tag,

  // AHB-Lite slave
  input  logic                  ahb_hsel,
  input  logic [11:0]           ahb_haddr,
  input  logic [1:0]            ahb_htrans,
  input  logic                  ahb_hwrite,
  input  logic [2:0]            ahb_hsize,
  input  logic [2:0]            ahb_hburst,
  input  logic [3:0]            ahb_hprot,
  input  logic [31:0]           ahb_hwdata,
  input  logic                  ahb_hready,
  output logic [31:0]           ahb_hrdata,
  output logic                  ahb_hreadyout,
  output logic                  ahb_hresp,

  // Scan
  input  logic                  scan_en,
  input  logic [ScanChains-1:0] scan_in,
  output logic [ScanChains-1:0] scan_out
);

  // Scan outputs are tied low until the chains are stitched
  assign scan_out = '0;

  // ---------------------------------------------------------------------
  // Unit boundaries (shared by the sections below)
  // ---------------------------------------------------------------------

  // Resets, synchronous in each domain
  logic core_reset;
  logic fabric_reset;

  // Configuration in the core domain
  logic configured;
  config_t tone_config;
  logic estimator_restart;
  logic subframe_record_valid;
  subframe_record_t subframe_record;
  logic subframe_record_taken;

  // Symbol events from the tone input
  logic symbol_start;
  logic [3:0] symbol_index;
  logic [3:0] subframe_index;
  logic aggressor_valid;

  // Tone RAM write side (canceller) and read side (equalizer control)
  logic [3:0] tone_write_enable;
  logic [7:0] tone_write_address;
  logic [255:0] tone_write_data;
  logic [3:0] tone_write_access_next;
  logic [3:0] tone_read_reserve;
  logic [3:0] tone_read_enable;
  logic [1:0][3:0] tone_read_select_copy;
  logic [7:0] tone_read_address;
  logic [3:0][255:0] tone_read_data;

  // LLR RAMs 0 and 1, written by the equalizer and read by the combiner
  logic [1:0] llr_write_enable;
  logic [7:0] llr_write_address;
  logic [127:0] llr_write_data;
  logic [1:0] llr_read_enable;
  logic [7:0] llr_read_address;
  logic [1:0][127:0] llr_read_data;
  logic [1:0] llr_write_access_next;
  logic [1:0] llr_read_access_next;

  // Phase control
  config_t pdcch_config;
  subframe_record_t pdcch_record;
  config_t epdcch_config;
  subframe_record_t epdcch_record;
  logic phase_abort;
  logic reg_map_start;
  logic reg_map_done;
  logic [6:0] pdcch_cce_count;
  logic serving_crs_done;
  logic serving_dmrs_done;
  logic pdcch_equalize_start;
  logic pdcch_equalize_done;
  logic pdcch_combine_start;
  logic pdcch_combine_done;
  logic epdcch_combine_start;
  logic epdcch_combine_done;

  // EPDCCH candidate requests from the combiner to the equalizer
  logic epdcch_candidate_start;
  logic epdcch_candidate_buffer;
  logic [2:0] epdcch_candidate_level;
  logic [4:0] epdcch_candidate_ecce;
  logic epdcch_candidate_done;
  logic [9:0] epdcch_candidate_res;

  // Scrambling sequence for the equalizer (8 bits a step)
  logic scramble_load;
  logic [30:0] scramble_init;
  logic scramble_ready;
  logic scramble_advance;
  logic [7:0] scramble_bits;

  // Private RAM ports of the input side and the equalizer
  logic statistics_ram_enable;
  logic statistics_ram_write;
  logic [7:0] statistics_ram_address;
  logic [127:0] statistics_ram_write_data;
  logic [127:0] statistics_ram_read_data;
  logic statistics_ram_access_next;
  logic aggressor_ram_enable;
  logic aggressor_ram_write;
  logic [7:0] aggressor_ram_address;
  logic [127:0] aggressor_ram_write_data;
  logic [127:0] aggressor_ram_read_data;
  logic aggressor_ram_access_next;
  logic serving_ram_enable;
  logic serving_ram_write;
  logic [7:0] serving_ram_address;
  logic [127:0] serving_ram_write_data;
  logic [127:0] serving_ram_read_data;
  logic serving_ram_access_next;
  logic map_ram_enable;
  logic map_ram_write;
  logic [7:0] map_ram_address;
  logic [127:0] map_ram_write_data;
  logic [127:0] map_ram_read_data;
  logic map_ram_access_next;

  // Status towards the registers
  logic pdcch_abandoned;
  logic epdcch_abandoned;
  logic record_stale;

  // ---------------------------------------------------------------------
  // Memories
  // ---------------------------------------------------------------------

  // Tone RAMs: a read reserved one cycle ahead wins over a write
  logic [3:0] tone_ram_write;
  logic [3:0][7:0] tone_ram_address;

  for (genvar ram = 0; ram < 4; ram++) begin : g_tone_port
    assign tone_ram_write[ram] = tone_write_enable[ram] & ~tone_read_enable[ram];
    assign tone_ram_address[ram][3:0] = tone_read_select_copy[0][ram] ? tone_read_address[3:0] : tone_write_address[3:0];
    assign tone_ram_address[ram][7:4] = tone_read_select_copy[1][ram] ? tone_read_address[7:4] : tone_write_address[7:4];
  end

  sram_256x256 u_tone_ram_0 (
    .clk        (core_clk),
    .test_enable (scan_en),
    .enable     (tone_read_enable[0] | tone_write_enable[0]),
    .access_next (tone_read_reserve[0] | tone_write_access_next[0]),
    .write      (tone_ram_write[0]),
    .address    (tone_ram_address[0]),
    .write_data (tone_write_data),
    .read_data  (tone_read_data[0])
  );

  sram_256x256 u_tone_ram_1 (
    .clk        (core_clk),
    .test_enable (scan_en),
    .enable     (tone_read_enable[1] | tone_write_enable[1]),
    .access_next (tone_read_reserve[1] | tone_write_access_next[1]),
    .write      (tone_ram_write[1]),
    .address    (tone_ram_address[1]),
    .write_data (tone_write_data),
    .read_data  (tone_read_data[1])
  );

  sram_256x256 u_tone_ram_2 (
    .clk        (core_clk),
    .test_enable (scan_en),
    .enable     (tone_read_enable[2] | tone_write_enable[2]),
    .access_next (tone_read_reserve[2] | tone_write_access_next[2]),
    .write      (tone_ram_write[2]),
    .address    (tone_ram_address[2]),
    .write_data (tone_write_data),
    .read_data  (tone_read_data[2])
  );

  sram_256x256 u_tone_ram_3 (
    .clk        (core_clk),
    .test_enable (scan_en),
    .enable     (tone_read_enable[3] | tone_write_enable[3]),
    .access_next (tone_read_reserve[3] | tone_write_access_next[3]),
    .write      (tone_ram_write[3]),
    .address    (tone_ram_address[3]),
    .write_data (tone_write_data),
    .read_data  (tone_read_data[3])
  );

  // LLR RAMs 0 and 1: the equalizer writes, the combiner reads
  logic [1:0] llr_ram_write;
  logic [1:0][7:0] llr_ram_address;

  for (genvar ram = 0; ram < 2; ram++) begin : g_llr_port
    assign llr_ram_write[ram] = llr_write_enable[ram];
    assign llr_ram_address[ram] = llr_write_enable[ram] ? llr_write_address : llr_read_address;
  end

  sram_256x128 u_llr_ram_0 (
    .clk        (core_clk),
    .test_enable (scan_en),
    .enable     (llr_write_enable[0] | llr_read_enable[0]),
    .access_next (llr_write_access_next[0] | llr_read_access_next[0]),
    .write      (llr_ram_write[0]),
    .address    (llr_ram_address[0]),
    .write_data (llr_write_data),
    .read_data  (llr_read_data[0])
  );

  sram_256x128 u_llr_ram_1 (
    .clk        (core_clk),
    .test_enable (scan_en),
    .enable     (llr_write_enable[1] | llr_read_enable[1]),
    .access_next (llr_write_access_next[1] | llr_read_access_next[1]),
    .write      (llr_ram_write[1]),
    .address    (llr_ram_address[1]),
    .write_data (llr_write_data),
    .read_data  (llr_read_data[1])
  );

  sram_256x128 u_llr_ram_2 (
    .clk        (core_clk),
    .test_enable (scan_en),
    .enable     (map_ram_enable),
    .access_next (map_ram_access_next),
    .write      (map_ram_write),
    .address    (map_ram_address),
    .write_data (map_ram_write_data),
    .read_data  (map_ram_read_data)
  );

  sram_256x128 u_statistics_ram (
    .clk        (core_clk),
    .test_enable (scan_en),
    .enable     (statistics_ram_enable),
    .access_next (statistics_ram_access_next),
    .write      (statistics_ram_write),
    .address    (statistics_ram_address),
    .write_data (statistics_ram_write_data),
    .read_data  (statistics_ram_read_data)
  );

  sram_256x128 u_aggressor_ram (
    .clk        (core_clk),
    .test_enable (scan_en),
    .enable     (aggressor_ram_enable),
    .access_next (aggressor_ram_access_next),
    .write      (aggressor_ram_write),
    .address    (aggressor_ram_address),
    .write_data (aggressor_ram_write_data),
    .read_data  (aggressor_ram_read_data)
  );

  sram_256x128 u_serving_ram (
    .clk        (core_clk),
    .test_enable (scan_en),
    .enable     (serving_ram_enable),
    .access_next (serving_ram_access_next),
    .write      (serving_ram_write),
    .address    (serving_ram_address),
    .write_data (serving_ram_write_data),
    .read_data  (serving_ram_read_data)
  );

  // ---------------------------------------------------------------------
  // Control and registers
  // ---------------------------------------------------------------------

  // Reset synchronizers
  logic core_rst_n_sync;
  logic fabric_rst_n_sync;

  synchronizer u_core_reset_sync (
    .clk (core_clk),
    .d   (core_rst_n),
    .q   (core_rst_n_sync)
  );

  synchronizer u_fabric_reset_sync (
    .clk (fabric_clk),
    .d   (fabric_rst_n),
    .q   (fabric_rst_n_sync)
  );

  assign core_reset = ~core_rst_n_sync;
  assign fabric_reset = ~fabric_rst_n_sync;

  // Crossings between the register file and the core
  logic commit_request;
  config_t commit_config;
  logic commit_acknowledge;
  logic record_request;
  subframe_record_t record_bus;
  logic record_acknowledge;
  logic status_request;
  logic [20:0] status_bus;
  logic status_acknowledge;
  logic core_active;
  logic shadow_ready;
  logic band_change;
  logic subframe_start;
  logic pdcch_completed;
  logic epdcch_completed;

  register_file u_register_file (
    .clk                (fabric_clk),
    .reset              (fabric_reset),
    .scan_en            (scan_en),
    .ahb_hsel           (ahb_hsel),
    .ahb_haddr          (ahb_haddr),
    .ahb_htrans         (ahb_htrans),
    .ahb_hwrite         (ahb_hwrite),
    .ahb_hsize          (ahb_hsize),
    .ahb_hwdata         (ahb_hwdata),
    .ahb_hready         (ahb_hready),
    .ahb_hrdata         (ahb_hrdata),
    .ahb_hreadyout      (ahb_hreadyout),
    .ahb_hresp          (ahb_hresp),
    .commit_request     (commit_request),
    .commit_config      (commit_config),
    .commit_acknowledge (commit_acknowledge),
    .record_request     (record_request),
    .record_bus         (record_bus),
    .record_acknowledge (record_acknowledge),
    .status_request     (status_request),
    .status_bus         (status_bus),
    .status_acknowledge (status_acknowledge),
    .core_active        (core_active)
  );

  config_shadow u_config_shadow (
    .clk                   (core_clk),
    .reset                 (core_reset),
    .scan_en               (scan_en),
    .commit_request        (commit_request),
    .commit_config         (commit_config),
    .commit_acknowledge    (commit_acknowledge),
    .record_request        (record_request),
    .record_bus            (record_bus),
    .record_acknowledge    (record_acknowledge),
    .status_request        (status_request),
    .status_bus            (status_bus),
    .status_acknowledge    (status_acknowledge),
    .core_active           (core_active),
    .symbol_start          (symbol_start),
    .symbol_index          (symbol_index),
    .configured            (configured),
    .shadow_ready          (shadow_ready),
    .tone_config           (tone_config),
    .estimator_restart     (estimator_restart),
    .band_change           (band_change),
    .subframe_record_valid (subframe_record_valid),
    .subframe_record       (subframe_record),
    .subframe_record_taken (subframe_record_taken),
    .aggressor_valid       (aggressor_valid),
    .pdcch_abandoned       (pdcch_abandoned),
    .epdcch_abandoned      (epdcch_abandoned),
    .record_stale          (record_stale),
    .pdcch_completed       (pdcch_completed),
    .epdcch_completed      (epdcch_completed)
  );

  phase_sequencer u_phase_sequencer (
    .clk                   (core_clk),
    .reset                 (core_reset),
    .scan_en               (scan_en),
    .symbol_start          (symbol_start),
    .symbol_index          (symbol_index),
    .subframe_index        (subframe_index),
    .shadow_ready          (shadow_ready),
    .tone_config           (tone_config),
    .band_change           (band_change),
    .subframe_start        (subframe_start),
    .subframe_record_valid (subframe_record_valid),
    .subframe_record       (subframe_record),
    .subframe_record_taken (subframe_record_taken),
    .pdcch_config          (pdcch_config),
    .pdcch_record          (pdcch_record),
    .epdcch_config         (epdcch_config),
    .epdcch_record         (epdcch_record),
    .reg_map_start         (reg_map_start),
    .reg_map_done          (reg_map_done),
    .serving_crs_done      (serving_crs_done),
    .serving_dmrs_done     (serving_dmrs_done),
    .pdcch_equalize_start  (pdcch_equalize_start),
    .pdcch_equalize_done   (pdcch_equalize_done),
    .pdcch_combine_start   (pdcch_combine_start),
    .pdcch_combine_done    (pdcch_combine_done),
    .epdcch_combine_start  (epdcch_combine_start),
    .epdcch_combine_done   (epdcch_combine_done),
    .phase_abort           (phase_abort),
    .pdcch_abandoned       (pdcch_abandoned),
    .epdcch_abandoned      (epdcch_abandoned),
    .record_stale          (record_stale),
    .pdcch_completed       (pdcch_completed),
    .epdcch_completed      (epdcch_completed)
  );

  // ---------------------------------------------------------------------
  // Input side
  // ---------------------------------------------------------------------

  input_side u_input_side (
    .clk                        (core_clk),
    .reset                      (core_reset),
    .scan_en                    (scan_en),
    .configured                 (configured),
    .tone_config                (tone_config),
    .estimator_restart          (estimator_restart),
    .tone_valid                 (tone_valid),
    .tone_first                 (tone_first),
    .tone_symbol                (tone_symbol),
    .tone_subframe              (tone_subframe),
    .tone_data                  (tone_data),
    .symbol_start               (symbol_start),
    .symbol_index               (symbol_index),
    .subframe_index             (subframe_index),
    .aggressor_valid            (aggressor_valid),
    .tone_read_reserve          (tone_read_reserve),
    .tone_write_enable          (tone_write_enable),
    .tone_write_address         (tone_write_address),
    .tone_write_data            (tone_write_data),
    .tone_write_access_next     (tone_write_access_next),
    .scramble_load              (scramble_load),
    .scramble_init              (scramble_init),
    .scramble_ready             (scramble_ready),
    .scramble_advance           (scramble_advance),
    .scramble_bits              (scramble_bits),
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
    .aggressor_ram_read_data    (aggressor_ram_read_data),
    .aggressor_ram_access_next  (aggressor_ram_access_next)
  );

  // ---------------------------------------------------------------------
  // Equalizer
  // ---------------------------------------------------------------------

  // Serving writer
  logic serving_write_enable;
  logic serving_write_enable_next;
  logic [7:0] serving_write_address;
  logic [127:0] serving_write_data;

  serving_writer u_serving_writer (
    .clk               (core_clk),
    .reset             (core_reset),
    .scan_en           (scan_en),
    .configured        (configured),
    .tone_config       (tone_config),
    .symbol_start      (symbol_start),
    .symbol_index      (symbol_index),
    .subframe_start    (subframe_start),
    .serving_valid     (serving_valid),
    .serving_first     (serving_first),
    .serving_kind      (serving_kind),
    .serving_data      (serving_data),
    .write_enable      (serving_write_enable),
    .write_address     (serving_write_address),
    .write_data        (serving_write_data),
    .write_enable_next (serving_write_enable_next),
    .crs_done          (serving_crs_done),
    .dmrs_done         (serving_dmrs_done)
  );

  // Serving RAM: a write wins over a read
  logic serving_read_enable;
  logic [7:0] serving_read_address;
  logic serving_read_access_next;

  assign serving_ram_enable = serving_write_enable | serving_read_enable;
  assign serving_ram_access_next = serving_write_enable_next | serving_read_access_next;
  assign serving_ram_write = serving_write_enable;
  assign serving_ram_address = serving_write_enable ? serving_write_address : serving_read_address;
  assign serving_ram_write_data = serving_write_data;

  // Lane connections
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
    .clk                      (core_clk),
    .reset                    (core_reset),
    .scan_en                  (scan_en),
    .pdcch_config             (pdcch_config),
    .pdcch_record             (pdcch_record),
    .epdcch_config            (epdcch_config),
    .epdcch_record            (epdcch_record),
    .phase_abort              (phase_abort),
    .reg_map_start            (reg_map_start),
    .reg_map_done             (reg_map_done),
    .pdcch_cce_count          (pdcch_cce_count),
    .pdcch_equalize_start     (pdcch_equalize_start),
    .pdcch_equalize_done      (pdcch_equalize_done),
    .epdcch_candidate_start   (epdcch_candidate_start),
    .epdcch_candidate_buffer  (epdcch_candidate_buffer),
    .epdcch_candidate_level   (epdcch_candidate_level),
    .epdcch_candidate_ecce    (epdcch_candidate_ecce),
    .epdcch_candidate_done    (epdcch_candidate_done),
    .epdcch_candidate_res     (epdcch_candidate_res),
    .tone_read_reserve        (tone_read_reserve),
    .tone_read_enable         (tone_read_enable),
    .tone_read_select_copy    (tone_read_select_copy),
    .tone_read_address        (tone_read_address),
    .tone_read_data           (tone_read_data),
    .serving_write_busy       (serving_write_enable),
    .serving_read_enable      (serving_read_enable),
    .serving_read_address     (serving_read_address),
    .serving_read_data        (serving_ram_read_data),
    .serving_read_access_next (serving_read_access_next),
    .map_ram_enable           (map_ram_enable),
    .map_ram_write            (map_ram_write),
    .map_ram_address          (map_ram_address),
    .map_ram_write_data       (map_ram_write_data),
    .map_ram_read_data        (map_ram_read_data),
    .map_ram_access_next      (map_ram_access_next),
    .llr_write_enable         (llr_write_enable),
    .llr_write_address        (llr_write_address),
    .llr_write_data           (llr_write_data),
    .llr_write_access_next    (llr_write_access_next),
    .scramble_load            (scramble_load),
    .scramble_init            (scramble_init),
    .scramble_ready           (scramble_ready),
    .scramble_advance         (scramble_advance),
    .scramble_bits            (scramble_bits),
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
      .clk             (core_clk),
      .reset           (core_reset),
      .scan_en         (scan_en),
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

  // ---------------------------------------------------------------------
  // Combiner
  // ---------------------------------------------------------------------

  candidate_combiner u_candidate_combiner (
    .clk                     (core_clk),
    .reset                   (core_reset),
    .scan_en                 (scan_en),
    .pdcch_config            (pdcch_config),
    .pdcch_record            (pdcch_record),
    .epdcch_config           (epdcch_config),
    .epdcch_record           (epdcch_record),
    .pdcch_cce_count         (pdcch_cce_count),
    .pdcch_combine_start     (pdcch_combine_start),
    .epdcch_combine_start    (epdcch_combine_start),
    .phase_abort             (phase_abort),
    .pdcch_combine_done      (pdcch_combine_done),
    .epdcch_combine_done     (epdcch_combine_done),
    .epdcch_candidate_start  (epdcch_candidate_start),
    .epdcch_candidate_buffer (epdcch_candidate_buffer),
    .epdcch_candidate_level  (epdcch_candidate_level),
    .epdcch_candidate_ecce   (epdcch_candidate_ecce),
    .epdcch_candidate_done   (epdcch_candidate_done),
    .epdcch_candidate_res    (epdcch_candidate_res),
    .llr_read_enable         (llr_read_enable),
    .llr_read_address        (llr_read_address),
    .llr_read_data           (llr_read_data),
    .llr_read_access_next    (llr_read_access_next),
    .soft_valid              (soft_valid),
    .soft_ready              (soft_ready),
    .soft_data               (soft_data),
    .soft_first              (soft_first),
    .soft_last               (soft_last),
    .soft_tag                (soft_tag)
  );

endmodule
