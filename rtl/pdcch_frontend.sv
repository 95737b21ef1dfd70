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
  logic [3:0] tone_read_reserve;
  logic [3:0] tone_read_enable;
  logic [7:0] tone_read_address;
  logic [3:0][255:0] tone_read_data;

  // LLR RAMs 0 and 1, written by the equalizer and read by the combiner
  logic [1:0] llr_write_enable;
  logic [7:0] llr_write_address;
  logic [127:0] llr_write_data;
  logic [1:0] llr_read_enable;
  logic [7:0] llr_read_address;
  logic [1:0][127:0] llr_read_data;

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
  logic aggressor_ram_enable;
  logic aggressor_ram_write;
  logic [7:0] aggressor_ram_address;
  logic [127:0] aggressor_ram_write_data;
  logic [127:0] aggressor_ram_read_data;
  logic serving_ram_enable;
  logic serving_ram_write;
  logic [7:0] serving_ram_address;
  logic [127:0] serving_ram_write_data;
  logic [127:0] serving_ram_read_data;
  logic map_ram_enable;
  logic map_ram_write;
  logic [7:0] map_ram_address;
  logic [127:0] map_ram_write_data;
  logic [127:0] map_ram_read_data;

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
    assign tone_ram_address[ram] = tone_read_enable[ram] ? tone_read_address : tone_write_address;
  end

  sram_256x256 u_tone_ram_0 (
    .clk        (core_clk),
    .enable     (tone_read_enable[0] | tone_write_enable[0]),
    .write      (tone_ram_write[0]),
    .address    (tone_ram_address[0]),
    .write_data (tone_write_data),
    .read_data  (tone_read_data[0])
  );

  sram_256x256 u_tone_ram_1 (
    .clk        (core_clk),
    .enable     (tone_read_enable[1] | tone_write_enable[1]),
    .write      (tone_ram_write[1]),
    .address    (tone_ram_address[1]),
    .write_data (tone_write_data),
    .read_data  (tone_read_data[1])
  );

  sram_256x256 u_tone_ram_2 (
    .clk        (core_clk),
    .enable     (tone_read_enable[2] | tone_write_enable[2]),
    .write      (tone_ram_write[2]),
    .address    (tone_ram_address[2]),
    .write_data (tone_write_data),
    .read_data  (tone_read_data[2])
  );

  sram_256x256 u_tone_ram_3 (
    .clk        (core_clk),
    .enable     (tone_read_enable[3] | tone_write_enable[3]),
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
    .enable     (llr_write_enable[0] | llr_read_enable[0]),
    .write      (llr_ram_write[0]),
    .address    (llr_ram_address[0]),
    .write_data (llr_write_data),
    .read_data  (llr_read_data[0])
  );

  sram_256x128 u_llr_ram_1 (
    .clk        (core_clk),
    .enable     (llr_write_enable[1] | llr_read_enable[1]),
    .write      (llr_ram_write[1]),
    .address    (llr_ram_address[1]),
    .write_data (llr_write_data),
    .read_data  (llr_read_data[1])
  );

  sram_256x128 u_llr_ram_2 (
    .clk        (core_clk),
    .enable     (map_ram_enable),
    .write      (map_ram_write),
    .address    (map_ram_address),
    .write_data (map_ram_write_data),
    .read_data  (map_ram_read_data)
  );

  sram_256x128 u_statistics_ram (
    .clk        (core_clk),
    .enable     (statistics_ram_enable),
    .write      (statistics_ram_write),
    .address    (statistics_ram_address),
    .write_data (statistics_ram_write_data),
    .read_data  (statistics_ram_read_data)
  );

  sram_256x128 u_aggressor_ram (
    .clk        (core_clk),
    .enable     (aggressor_ram_enable),
    .write      (aggressor_ram_write),
    .address    (aggressor_ram_address),
    .write_data (aggressor_ram_write_data),
    .read_data  (aggressor_ram_read_data)
  );

  sram_256x128 u_serving_ram (
    .clk        (core_clk),
    .enable     (serving_ram_enable),
    .write      (serving_ram_write),
    .address    (serving_ram_address),
    .write_data (serving_ram_write_data),
    .read_data  (serving_ram_read_data)
  );

  // ---------------------------------------------------------------------
  // Control and registers
  // ---------------------------------------------------------------------

  // ---------------------------------------------------------------------
  // Input side
  // ---------------------------------------------------------------------

  // ---------------------------------------------------------------------
  // Equalizer
  // ---------------------------------------------------------------------

  // ---------------------------------------------------------------------
  // Combiner
  // ---------------------------------------------------------------------

endmodule
