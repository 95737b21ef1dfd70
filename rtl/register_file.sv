// AHB-Lite register file

module register_file
  import pdcch_pkg::*;
(
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,

  // AHB-Lite slave
  input  logic             ahb_hsel,
  input  logic [11:0]      ahb_haddr,
  input  logic [1:0]       ahb_htrans,
  input  logic             ahb_hwrite,
  input  logic [2:0]       ahb_hsize,
  input  logic [31:0]      ahb_hwdata,
  input  logic             ahb_hready,
  output logic [31:0]      ahb_hrdata,
  output logic             ahb_hreadyout,
  output logic             ahb_hresp,

  // Commit crossing
  output logic             commit_request,
  output config_t          commit_config,
  input  logic             commit_acknowledge,

  // Subframe record crossing
  output logic             record_request,
  output subframe_record_t record_bus,
  input  logic             record_acknowledge,

  // Status crossing
  input  logic             status_request,
  input  logic [20:0]      status_bus,
  output logic             status_acknowledge,
  input  logic             core_active
);

  localparam logic [31:0] IdValue = 32'h5044_4331;

  // Word offsets
  localparam logic [9:0] WordId = 10'd0;
  localparam logic [9:0] WordCell = 10'd1;
  localparam logic [9:0] WordAggressor1 = 10'd2;
  localparam logic [9:0] WordAggressor2 = 10'd3;
  localparam logic [9:0] WordEstimator = 10'd4;
  localparam logic [9:0] WordPdcch = 10'd5;
  localparam logic [9:0] WordEpdcch = 10'd6;
  localparam logic [9:0] WordEpdcchSizes = 10'd7;
  localparam logic [9:0] WordPrbLow = 10'd8;
  localparam logic [9:0] WordPrbHigh = 10'd9;
  localparam logic [9:0] WordCandidates = 10'd10;
  localparam logic [9:0] WordCommit = 10'd12;
  localparam logic [9:0] WordSubframe = 10'd13;
  localparam logic [9:0] WordStatus = 10'd16;
  localparam logic [9:0] WordEvents = 10'd17;
  localparam logic [9:0] WordPhases = 10'd18;

  // Staging reset values
  function automatic config_t config_default();
    config_t value;
    value = '0;
    value.n_rb = 7'd100;
    value.filter_shift = 3'd2;
    value.dci_size_1 = 7'd44;
    value.dci_size_2 = 7'd71;
    value.dci_size_common = 7'd31;
    value.common_enable = 1'b1;
    value.ue_enable = 1'b1;
    value.epdcch_pair_code = 2'd2;
    value.epdcch_dci_size_1 = 7'd46;
    value.epdcch_dci_size_2 = 7'd73;
    value.epdcch_candidates[0] = 4'd2;
    value.epdcch_candidates[1] = 4'd4;
    value.epdcch_candidates[2] = 4'd2;
    value.epdcch_candidates[3] = 4'd2;
    value.epdcch_candidates[4] = 4'd1;
    return value;
  endfunction

  function automatic logic size_valid(input logic [6:0] size);
    return size >= 7'd17 && size <= 7'd80;
  endfunction

  // Commit checks
  function automatic logic config_valid(input config_t value);
    logic valid;
    logic [3:0] pair_count;
    valid = (value.n_rb == 7'd6)
          | (value.n_rb == 7'd15)
          | (value.n_rb == 7'd25)
          | (value.n_rb == 7'd50)
          | (value.n_rb == 7'd75)
          | (value.n_rb == 7'd100);

    if (value.serving_cell_id > 9'd503) valid = 1'b0;
    if (value.aggressor_1_enable && value.aggressor_1_id > 9'd503) valid = 1'b0;
    if (value.aggressor_2_enable && value.aggressor_2_id > 9'd503) valid = 1'b0;

    if (value.common_enable && !size_valid(value.dci_size_1)) valid = 1'b0;
    if (value.common_enable && !size_valid(value.dci_size_common)) valid = 1'b0;
    if (value.ue_enable && !size_valid(value.dci_size_1)) valid = 1'b0;
    if (value.ue_enable && !size_valid(value.dci_size_2)) valid = 1'b0;

    if (value.epdcch_pair_code == 2'd3) valid = 1'b0;

    pair_count = 4'd2 << value.epdcch_pair_code[1:0];
    if (value.epdcch_enable) begin
      if (!size_valid(value.epdcch_dci_size_1)) valid = 1'b0;
      if (!size_valid(value.epdcch_dci_size_2)) valid = 1'b0;
      if (value.epdcch_start_symbol > 3'd4) valid = 1'b0;
      if (value.epdcch_scrambling_id > 9'd503) valid = 1'b0;
      for (int pair = 0; pair < MaxEpdcchPairs; pair++) begin
        if (pair < pair_count && value.epdcch_prb[pair] >= value.n_rb) valid = 1'b0;
      end
      for (int pair = 1; pair < MaxEpdcchPairs; pair++) begin
        if (pair < pair_count && value.epdcch_prb[pair] <= value.epdcch_prb[pair-1]) valid = 1'b0;
      end
    end
    return valid;
  endfunction

  // Synchronize the core side
  logic core_active_sync;
  logic commit_acknowledge_sync;
  logic record_acknowledge_sync;
  logic status_request_sync;

  synchronizer #(.WIDTH(4)) u_core_sync (
    .clk (clk),
    .d   ({core_active, commit_acknowledge, record_acknowledge, status_request}),
    .q   ({core_active_sync, commit_acknowledge_sync, record_acknowledge_sync, status_request_sync})
  );

  // Address phase
  logic transfer;
  logic [9:0] word;
  logic write_phase;
  logic [9:0] write_word;

  assign transfer = ahb_hsel & ahb_hready & ahb_htrans[1] & ahb_hreadyout & ~reset;
  assign word = ahb_haddr[11:2];

  // Staging registers and their next value
  config_t staging;
  config_t staging_next;
  logic staging_write;

  always_comb begin
    staging_next = staging;
    staging_write = 1'b0;
    if (write_phase) begin
      case (write_word)
        WordCell: begin
          staging_next.n_rb = ahb_hwdata[6:0];
          staging_next.serving_cell_id = ahb_hwdata[16:8];
          staging_next.phich_ng = ahb_hwdata[25:24];
          staging_write = 1'b1;
        end
        WordAggressor1: begin
          staging_next.aggressor_1_id = ahb_hwdata[8:0];
          staging_next.aggressor_1_enable = ahb_hwdata[16];
          staging_write = 1'b1;
        end
        WordAggressor2: begin
          staging_next.aggressor_2_id = ahb_hwdata[8:0];
          staging_next.aggressor_2_enable = ahb_hwdata[16];
          staging_write = 1'b1;
        end
        WordEstimator: begin
          staging_next.filter_shift = ahb_hwdata[2:0];
          staging_write = 1'b1;
        end
        WordPdcch: begin
          staging_next.dci_size_1 = ahb_hwdata[6:0];
          staging_next.dci_size_2 = ahb_hwdata[14:8];
          staging_next.dci_size_common = ahb_hwdata[22:16];
          staging_next.common_enable = ahb_hwdata[24];
          staging_next.ue_enable = ahb_hwdata[25];
          staging_write = 1'b1;
        end
        WordEpdcch: begin
          staging_next.epdcch_enable = ahb_hwdata[0];
          staging_next.epdcch_distributed = ahb_hwdata[1];
          staging_next.epdcch_pair_code = ahb_hwdata[5:4];
          staging_next.epdcch_start_symbol = ahb_hwdata[10:8];
          staging_next.epdcch_scrambling_id = ahb_hwdata[24:16];
          staging_write = 1'b1;
        end
        WordEpdcchSizes: begin
          staging_next.epdcch_dci_size_1 = ahb_hwdata[6:0];
          staging_next.epdcch_dci_size_2 = ahb_hwdata[14:8];
          staging_write = 1'b1;
        end
        WordPrbLow: begin
          for (int pair = 0; pair < 4; pair++) begin
            staging_next.epdcch_prb[pair] = ahb_hwdata[8*pair +: 7];
          end
          staging_write = 1'b1;
        end
        WordPrbHigh: begin
          for (int pair = 0; pair < 4; pair++) begin
            staging_next.epdcch_prb[pair+4] = ahb_hwdata[8*pair +: 7];
          end
          staging_write = 1'b1;
        end
        WordCandidates: begin
          for (int level = 0; level < 6; level++) begin
            staging_next.epdcch_candidates[level] = ahb_hwdata[4*level +: 4];
          end
          staging_write = 1'b1;
        end
        default: staging_write = 1'b0;
      endcase
    end
  end

  // Gate the staging clock between writes
  logic staging_clk;

  clock_gate u_staging_gate (
    .clk         (clk),
    .enable      (staging_write | reset),
    .test_enable (scan_en),
    .gated_clk   (staging_clk)
  );

  always_ff @(posedge staging_clk) begin
    if (reset) begin
      staging <= config_default();
    end else begin
      staging <= staging_next;
    end
  end

  // Commit request and held bus
  logic commit_fire;
  logic commit_pending;
  logic commit_busy;
  logic commit_clk;

  assign commit_fire = write_phase & (write_word == WordCommit) & ahb_hwdata[0] & ~reset;
  assign commit_pending = commit_request | commit_acknowledge_sync;
  assign commit_busy = commit_pending | commit_fire;

  clock_gate u_commit_gate (
    .clk         (clk),
    .enable      (commit_fire),
    .test_enable (scan_en),
    .gated_clk   (commit_clk)
  );

  // Hold the bus until the handshake is over, a fabric reset included
  always_ff @(posedge commit_clk) begin
    commit_config <= staging;
  end

  // Drop the request only when the core is in reset
  always_ff @(posedge clk) begin
    if (!core_active_sync) begin
      commit_request <= 1'b0;
    end else if (commit_fire) begin
      commit_request <= 1'b1;
    end else if (commit_acknowledge_sync) begin
      commit_request <= 1'b0;
    end
  end

  // Subframe record request
  logic record_fire;
  logic record_pending;
  logic record_busy;
  subframe_record_t record_next;

  assign record_fire = write_phase & (write_word == WordSubframe) & ~reset;
  assign record_pending = record_request | record_acknowledge_sync;
  assign record_busy = record_pending | record_fire;

  always_comb begin
    record_next = record_bus;
    if (record_fire) begin
      record_next.subframe = ahb_hwdata[3:0];
      record_next.cfi = ahb_hwdata[5:4];
      record_next.rnti = ahb_hwdata[31:16];
    end
  end

  // Keep a pending record through a fabric reset
  always_ff @(posedge clk) begin
    if (reset && !record_pending) begin
      record_bus <= '0;
    end else begin
      record_bus <= record_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_active_sync) begin
      record_request <= 1'b0;
    end else if (record_fire) begin
      record_request <= 1'b1;
    end else if (record_acknowledge_sync) begin
      record_request <= 1'b0;
    end
  end

  // Status copy
  logic status_capture;
  logic configured_copy;
  logic aggressor_valid_copy;
  logic [7:0] pdcch_count_copy;
  logic [7:0] epdcch_count_copy;
  logic [2:0] events;
  logic [2:0] events_next;

  assign status_capture = status_request_sync & ~status_acknowledge & core_active_sync;

  always_ff @(posedge clk) begin
    if (!core_active_sync) begin
      status_acknowledge <= 1'b0;
    end else begin
      status_acknowledge <= status_request_sync;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || !core_active_sync) begin
      configured_copy <= 1'b0;
      aggressor_valid_copy <= 1'b0;
      pdcch_count_copy <= '0;
      epdcch_count_copy <= '0;
    end else if (status_capture) begin
      configured_copy <= status_bus[19];
      aggressor_valid_copy <= status_bus[20];
      pdcch_count_copy <= status_bus[10:3];
      epdcch_count_copy <= status_bus[18:11];
    end
  end

  // Clear events on a write of 1, a new event wins
  always_comb begin
    events_next = events;
    if (write_phase && write_word == WordEvents) begin
      events_next = events_next & ~ahb_hwdata[2:0];
    end
    if (status_capture) begin
      events_next = events_next | status_bus[2:0];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      events <= '0;
    end else begin
      events <= events_next;
    end
  end

  // Decode the address phase
  logic mapped;
  logic read_only;
  logic access_error;

  always_comb begin
    mapped = 1'b1;
    read_only = 1'b0;
    case (word)
      WordId, WordStatus, WordPhases: read_only = 1'b1;
      WordCell, WordAggressor1, WordAggressor2, WordEstimator, WordPdcch: read_only = 1'b0;
      WordEpdcch, WordEpdcchSizes, WordPrbLow, WordPrbHigh, WordCandidates: read_only = 1'b0;
      WordCommit, WordSubframe, WordEvents: read_only = 1'b0;
      default: mapped = 1'b0;
    endcase
  end

  always_comb begin
    access_error = 1'b0;
    if (ahb_hsize != 3'd2 || ahb_haddr[1:0] != 2'd0 || !mapped) begin
      access_error = 1'b1;
    end
    if (ahb_hwrite && read_only) begin
      access_error = 1'b1;
    end
    if (ahb_hwrite && word == WordCommit) begin
      if (!core_active_sync || commit_busy || !config_valid(staging_next)) begin
        access_error = 1'b1;
      end
    end
    if (ahb_hwrite && word == WordSubframe) begin
      if (!core_active_sync || record_busy) begin
        access_error = 1'b1;
      end
    end
  end

  // Read value, writes in their data phase included
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    case (word)
      WordId: read_value = IdValue;
      WordCell: begin
        read_value[6:0] = staging_next.n_rb;
        read_value[16:8] = staging_next.serving_cell_id;
        read_value[25:24] = staging_next.phich_ng;
      end
      WordAggressor1: begin
        read_value[8:0] = staging_next.aggressor_1_id;
        read_value[16] = staging_next.aggressor_1_enable;
      end
      WordAggressor2: begin
        read_value[8:0] = staging_next.aggressor_2_id;
        read_value[16] = staging_next.aggressor_2_enable;
      end
      WordEstimator: read_value[2:0] = staging_next.filter_shift;
      WordPdcch: begin
        read_value[6:0] = staging_next.dci_size_1;
        read_value[14:8] = staging_next.dci_size_2;
        read_value[22:16] = staging_next.dci_size_common;
        read_value[24] = staging_next.common_enable;
        read_value[25] = staging_next.ue_enable;
      end
      WordEpdcch: begin
        read_value[0] = staging_next.epdcch_enable;
        read_value[1] = staging_next.epdcch_distributed;
        read_value[5:4] = staging_next.epdcch_pair_code;
        read_value[10:8] = staging_next.epdcch_start_symbol;
        read_value[24:16] = staging_next.epdcch_scrambling_id;
      end
      WordEpdcchSizes: begin
        read_value[6:0] = staging_next.epdcch_dci_size_1;
        read_value[14:8] = staging_next.epdcch_dci_size_2;
      end
      WordPrbLow: begin
        for (int pair = 0; pair < 4; pair++) begin
          read_value[8*pair +: 7] = staging_next.epdcch_prb[pair];
        end
      end
      WordPrbHigh: begin
        for (int pair = 0; pair < 4; pair++) begin
          read_value[8*pair +: 7] = staging_next.epdcch_prb[pair+4];
        end
      end
      WordCandidates: begin
        for (int level = 0; level < 6; level++) begin
          read_value[4*level +: 4] = staging_next.epdcch_candidates[level];
        end
      end
      WordCommit: read_value[0] = commit_busy;
      WordSubframe: begin
        read_value[3:0] = record_next.subframe;
        read_value[5:4] = record_next.cfi;
        read_value[31:16] = record_next.rnti;
        read_value[8] = record_busy;
      end
      WordStatus: begin
        read_value[0] = commit_busy;
        read_value[1] = record_busy;
        read_value[2] = core_active_sync;
        read_value[3] = configured_copy & core_active_sync;
        read_value[4] = aggressor_valid_copy & core_active_sync;
      end
      WordEvents: read_value[2:0] = events_next;
      WordPhases: begin
        read_value[7:0] = pdcch_count_copy;
        read_value[15:8] = epdcch_count_copy;
      end
      default: read_value = '0;
    endcase
  end

  // Response, zero wait for OKAY and two cycles for ERROR
  always_ff @(posedge clk) begin
    if (reset) begin
      write_phase <= 1'b0;
      write_word <= '0;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
      ahb_hrdata <= '0;
    end else begin
      write_phase <= transfer & ahb_hwrite & ~access_error;
      write_word <= word;
      ahb_hrdata <= '0;
      if (transfer && access_error) begin
        ahb_hreadyout <= 1'b0;
        ahb_hresp <= 1'b1;
      end else if (!ahb_hreadyout) begin
        ahb_hreadyout <= 1'b1;
      end else begin
        ahb_hresp <= 1'b0;
        if (transfer && !ahb_hwrite) begin
          ahb_hrdata <= read_value;
        end
      end
    end
  end

endmodule
