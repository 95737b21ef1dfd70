// Front-end package

package pdcch_pkg;

  // Sizes
  localparam int ToneWidth = 12;
  localparam int ReWidth = 48;
  localparam int ToneRamWidth = 256;
  localparam int SmallRamWidth = 128;
  localparam int RamAddressWidth = 8;
  localparam int MaxPrb = 100;
  localparam int MaxEpdcchPairs = 8;
  localparam int MaxCodeLength = 80;
  localparam int ScanChains = 8;

  // Equalizer lane: inputs sampled in cycle c give outputs in cycle c + LaneLatency
  localparam int LaneLatency = 6;

  // Tone word map
  localparam int RegWords = 800;
  localparam int EpdcchBase = 800;
  localparam int EpdcchWordsPerPair = 27;

  // Committed configuration
  typedef struct packed {
    logic [6:0] n_rb;
    logic [8:0] serving_cell_id;
    logic [1:0] phich_ng;
    logic [8:0] aggressor_1_id;
    logic aggressor_1_enable;
    logic [8:0] aggressor_2_id;
    logic aggressor_2_enable;
    logic [2:0] filter_shift;
    logic common_enable;
    logic ue_enable;
    logic [6:0] dci_size_1;
    logic [6:0] dci_size_2;
    logic [6:0] dci_size_common;
    logic epdcch_enable;
    logic epdcch_distributed;
    logic [1:0] epdcch_pair_code;
    logic [2:0] epdcch_start_symbol;
    logic [8:0] epdcch_scrambling_id;
    logic [6:0] epdcch_dci_size_1;
    logic [6:0] epdcch_dci_size_2;
    logic [5:0][3:0] epdcch_candidates;
    logic [MaxEpdcchPairs-1:0][6:0] epdcch_prb;
  } config_t;

  // Per-subframe record
  typedef struct packed {
    logic [3:0] subframe;
    logic [1:0] cfi;
    logic [15:0] rnti;
  } subframe_record_t;

  // Soft value tag
  typedef struct packed {
    logic [1:0] space;
    logic [2:0] level;
    logic [3:0] candidate;
    logic size;
  } soft_tag_t;

  localparam logic [1:0] SpaceCommon = 2'd0;
  localparam logic [1:0] SpaceUe = 2'd1;
  localparam logic [1:0] SpaceEpdcch = 2'd2;

endpackage
