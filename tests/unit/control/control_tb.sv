// Control section unit testbench

`timescale 1ps / 1ps

module control_tb;
  import pdcch_pkg::*;

  // Clocks at their own periods
  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;

  always begin
    #444 core_clk = 1'b1;
    #445 core_clk = 1'b0;
  end

  always begin
    #1250 fabric_clk = 1'b1;
    #1250 fabric_clk = 1'b0;
  end

  // AHB-Lite master side
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'd0;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic other_ready = 1'b1;
  logic ahb_hready;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;

  assign ahb_hready = ahb_hreadyout & other_ready;

  // Core side stimulus
  logic scan_en = 1'b0;
  logic symbol_start = 1'b0;
  logic [3:0] symbol_index = '0;
  logic [3:0] subframe_index = '0;
  logic aggressor_valid = 1'b0;
  logic reg_map_done = 1'b0;
  logic serving_crs_done = 1'b0;
  logic serving_dmrs_done = 1'b0;
  logic pdcch_equalize_done = 1'b0;
  logic pdcch_combine_done = 1'b0;
  logic epdcch_combine_done = 1'b0;

  // Control section as wired in the top
  logic core_reset;
  logic fabric_reset;
  logic core_rst_n_sync;
  logic fabric_rst_n_sync;
  logic configured;
  config_t tone_config;
  logic estimator_restart;
  logic subframe_record_valid;
  subframe_record_t subframe_record;
  logic subframe_record_taken;
  config_t pdcch_config;
  subframe_record_t pdcch_record;
  config_t epdcch_config;
  subframe_record_t epdcch_record;
  logic phase_abort;
  logic reg_map_start;
  logic pdcch_equalize_start;
  logic pdcch_combine_start;
  logic epdcch_combine_start;
  logic pdcch_abandoned;
  logic epdcch_abandoned;
  logic record_stale;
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
  logic pdcch_completed;
  logic epdcch_completed;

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

  logic band_change;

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
    .band_change           (band_change),
    .estimator_restart     (estimator_restart),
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
    .subframe_start        (),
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

  // Offsets
  localparam logic [11:0] RegId = 12'h000;
  localparam logic [11:0] RegCell = 12'h004;
  localparam logic [11:0] RegAggressor1 = 12'h008;
  localparam logic [11:0] RegAggressor2 = 12'h00C;
  localparam logic [11:0] RegEstimator = 12'h010;
  localparam logic [11:0] RegPdcch = 12'h014;
  localparam logic [11:0] RegEpdcch = 12'h018;
  localparam logic [11:0] RegEpdcchSizes = 12'h01C;
  localparam logic [11:0] RegPrbLow = 12'h020;
  localparam logic [11:0] RegPrbHigh = 12'h024;
  localparam logic [11:0] RegCandidates = 12'h028;
  localparam logic [11:0] RegCommit = 12'h030;
  localparam logic [11:0] RegSubframe = 12'h034;
  localparam logic [11:0] RegStatus = 12'h040;
  localparam logic [11:0] RegEvents = 12'h044;
  localparam logic [11:0] RegPhases = 12'h048;

  localparam int StagingCount = 10;

  // Staging offsets, write masks and reset values
  logic [11:0] staging_offset [StagingCount] = '{
    RegCell, RegAggressor1, RegAggressor2, RegEstimator, RegPdcch,
    RegEpdcch, RegEpdcchSizes, RegPrbLow, RegPrbHigh, RegCandidates
  };
  logic [31:0] staging_mask [StagingCount] = '{
    32'h0301_FF7F, 32'h0001_01FF, 32'h0001_01FF, 32'h0000_0007, 32'h037F_7F7F,
    32'h01FF_0733, 32'h0000_7F7F, 32'h7F7F_7F7F, 32'h7F7F_7F7F, 32'h00FF_FFFF
  };
  logic [31:0] staging_default [StagingCount] = '{
    32'h0000_0064, 32'h0000_0000, 32'h0000_0000, 32'h0000_0002, 32'h031F_472C,
    32'h0000_0020, 32'h0000_492E, 32'h0000_0000, 32'h0000_0000, 32'h0001_2242
  };
  logic [31:0] expected_staging [StagingCount];

  // Failures and progress
  int failures = 0;
  string test_name;

  task automatic fail(input string message);
    failures++;
    $display("FAIL [%s] %0t ps: %s", test_name, $time, message);
  endtask

  task automatic check(input logic condition, input string message);
    if (!condition) begin
      fail(message);
    end
  endtask

  // Transfer list for the pipelined master
  localparam int MaxTransfers = 64;
  logic [11:0] transfer_address [MaxTransfers];
  logic transfer_write [MaxTransfers];
  logic [2:0] transfer_size [MaxTransfers];
  logic [1:0] transfer_kind [MaxTransfers];
  logic [31:0] transfer_wdata [MaxTransfers];
  logic transfer_error [MaxTransfers];
  logic [31:0] transfer_rdata [MaxTransfers];
  int transfer_count = 0;

  task automatic queue_transfer(input logic [11:0] address, input logic write, input logic [31:0] data,
                                input logic [2:0] size = 3'd2, input logic [1:0] kind = 2'd2);
    transfer_address[transfer_count] = address;
    transfer_write[transfer_count] = write;
    transfer_size[transfer_count] = size;
    transfer_kind[transfer_count] = kind;
    transfer_wdata[transfer_count] = data;
    transfer_count++;
  endtask

  // Run the queued transfers back to back, driving and sampling at the falling edge
  task automatic run_transfers(input logic immediate = 1'b0);
    int next;
    int data;
    int completed;
    int wait_cycles;
    logic first_error;
    next = 0;
    data = -1;
    completed = 0;
    first_error = 1'b0;
    wait_cycles = 0;
    while (completed < transfer_count) begin
      if (!immediate || wait_cycles > 0) begin
        @(negedge fabric_clk);
      end
      wait_cycles++;
      if (wait_cycles > 200) begin
        fail("AHB transfer list timed out");
        break;
      end
      if (data >= 0) begin
        ahb_hwdata = transfer_wdata[data];
        if (!ahb_hreadyout) begin
          check(ahb_hresp === 1'b1, "wait state without ERROR");
          check(!first_error, "more than one wait state");
          first_error = 1'b1;
        end else begin
          if (first_error) begin
            check(ahb_hresp === 1'b1, "ERROR second cycle without hresp");
          end else begin
            check(ahb_hresp === 1'b0, "one-cycle ERROR response");
          end
          transfer_error[data] = ahb_hresp;
          transfer_rdata[data] = ahb_hrdata;
          if (ahb_hresp || transfer_write[data] || transfer_kind[data] < 2'd2) begin
            check(ahb_hrdata === 32'd0, "read data outside an OKAY read");
          end
          first_error = 1'b0;
          completed++;
        end
      end else begin
        check(ahb_hreadyout === 1'b1 && ahb_hresp === 1'b0, "response without a transfer");
        check(ahb_hrdata === 32'd0, "read data without a transfer");
      end
      if (ahb_hready) begin
        if (next < transfer_count) begin
          ahb_hsel = 1'b1;
          ahb_haddr = transfer_address[next];
          ahb_hwrite = transfer_write[next];
          ahb_hsize = transfer_size[next];
          ahb_htrans = transfer_kind[next];
          data = next;
          next++;
        end else begin
          ahb_hsel = 1'b0;
          ahb_htrans = 2'd0;
          ahb_hwrite = 1'b0;
          data = -1;
        end
      end
    end
    @(negedge fabric_clk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'd0;
    transfer_count = 0;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data,
                                input logic expect_error = 1'b0, input logic [2:0] size = 3'd2,
                                input logic immediate = 1'b0);
    queue_transfer(address, 1'b1, data, size);
    run_transfers(immediate);
    if (transfer_error[0] !== expect_error) begin
      fail($sformatf("write 0x%03h got %s", address, transfer_error[0] ? "ERROR" : "OKAY"));
    end
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data,
                               input logic expect_error = 1'b0, input logic [2:0] size = 3'd2,
                               input logic immediate = 1'b0);
    queue_transfer(address, 1'b0, 32'd0, size);
    run_transfers(immediate);
    data = transfer_rdata[0];
    if (transfer_error[0] !== expect_error) begin
      fail($sformatf("read 0x%03h got %s", address, transfer_error[0] ? "ERROR" : "OKAY"));
    end
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected,
                                 input logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] value;
    read_register(address, value);
    if ((value & mask) !== (expected & mask)) begin
      fail($sformatf("read 0x%03h = 0x%08h, expected 0x%08h", address, value & mask, expected & mask));
    end
  endtask

  // Staging values as the configuration
  function automatic config_t staged_config();
    config_t value;
    value.n_rb = expected_staging[0][6:0];
    value.serving_cell_id = expected_staging[0][16:8];
    value.phich_ng = expected_staging[0][25:24];
    value.aggressor_1_id = expected_staging[1][8:0];
    value.aggressor_1_enable = expected_staging[1][16];
    value.aggressor_2_id = expected_staging[2][8:0];
    value.aggressor_2_enable = expected_staging[2][16];
    value.filter_shift = expected_staging[3][2:0];
    value.dci_size_1 = expected_staging[4][6:0];
    value.dci_size_2 = expected_staging[4][14:8];
    value.dci_size_common = expected_staging[4][22:16];
    value.common_enable = expected_staging[4][24];
    value.ue_enable = expected_staging[4][25];
    value.epdcch_enable = expected_staging[5][0];
    value.epdcch_distributed = expected_staging[5][1];
    value.epdcch_pair_code = expected_staging[5][5:4];
    value.epdcch_start_symbol = expected_staging[5][10:8];
    value.epdcch_scrambling_id = expected_staging[5][24:16];
    value.epdcch_dci_size_1 = expected_staging[6][6:0];
    value.epdcch_dci_size_2 = expected_staging[6][14:8];
    for (int pair = 0; pair < 4; pair++) begin
      value.epdcch_prb[pair] = expected_staging[7][8*pair +: 7];
      value.epdcch_prb[pair+4] = expected_staging[8][8*pair +: 7];
    end
    for (int level = 0; level < 6; level++) begin
      value.epdcch_candidates[level] = expected_staging[9][4*level +: 4];
    end
    return value;
  endfunction

  task automatic stage(input int index, input logic [31:0] data);
    write_register(staging_offset[index], data);
    expected_staging[index] = data & staging_mask[index];
  endtask

  task automatic stage_defaults();
    for (int index = 0; index < StagingCount; index++) begin
      expected_staging[index] = staging_default[index];
    end
  endtask

  // Stage a valid configuration with EPDCCH on
  task automatic stage_valid(input logic [6:0] n_rb, input logic [8:0] cell_id, input logic epdcch_on,
                             input logic [2:0] start_symbol = 3'd0);
    stage(0, {6'd0, 2'd1, 7'd0, cell_id, 1'b0, n_rb});
    stage(1, 32'h0001_0000 | 32'(cell_id + 9'd1));
    stage(2, 32'h0001_0000 | 32'(cell_id + 9'd3));
    stage(5, {7'd0, 9'd77, 5'd0, start_symbol, 2'd0, 2'd1, 2'd0, 1'b1, epdcch_on});
    stage(7, 32'h0504_0201);
  endtask

  task automatic wait_commit_done(input int limit = 10);
    logic [31:0] value;
    int cycles;
    cycles = 0;
    do begin
      read_register(RegCommit, value);
      cycles += 2;
    end while (value[0] && cycles < 4 * limit);
    check(!value[0], "commit still pending");
  endtask

  // Core symbol generator
  logic random_timing = 1'b0;
  int symbol_cycles = 40;
  logic symbols_on = 1'b0;
  logic [3:0] next_subframe = 4'd0;
  event subframe_event;

  // Drive at the falling edge to keep clear of the gated clocks
  initial begin
    forever begin
      @(negedge core_clk);
      if (symbols_on) begin
        for (int symbol = 0; symbol < 14 && symbols_on; symbol++) begin
          symbol_start = 1'b1;
          symbol_index = 4'(symbol);
          subframe_index = next_subframe;
          if (symbol == 0) begin
            ->subframe_event;
            if (random_timing) begin
              symbol_cycles = $urandom_range(250, 25);
            end
          end
          @(negedge core_clk);
          symbol_start = 1'b0;
          repeat (symbol_cycles - 1) @(negedge core_clk);
        end
        next_subframe = (next_subframe == 4'd9) ? 4'd0 : next_subframe + 4'd1;
      end
    end
  end

  // Unit responders in the core
  int map_delay = 10;
  int crs_delay = 5;
  int dmrs_delay = 5;
  int equalize_delay = 60;
  int combine_delay = 40;
  int epdcch_delay = 40;
  logic crs_on = 1'b1;
  logic dmrs_on = 1'b1;
  int map_count = -1;
  int crs_count = -1;
  int dmrs_count = -1;
  int equalize_count = -1;
  int combine_count = -1;
  int epdcch_count = -1;

  always @(posedge core_clk) begin
    reg_map_done <= 1'b0;
    serving_crs_done <= 1'b0;
    serving_dmrs_done <= 1'b0;
    pdcch_equalize_done <= 1'b0;
    pdcch_combine_done <= 1'b0;
    epdcch_combine_done <= 1'b0;

    if (map_count == 0) reg_map_done <= 1'b1;
    if (crs_count == 0) serving_crs_done <= 1'b1;
    if (dmrs_count == 0) serving_dmrs_done <= 1'b1;
    if (equalize_count == 0) pdcch_equalize_done <= 1'b1;
    if (combine_count == 0) pdcch_combine_done <= 1'b1;
    if (epdcch_count == 0) epdcch_combine_done <= 1'b1;

    if (map_count >= 0) map_count <= map_count - 1;
    if (crs_count >= 0) crs_count <= crs_count - 1;
    if (dmrs_count >= 0) dmrs_count <= dmrs_count - 1;
    if (equalize_count >= 0) equalize_count <= equalize_count - 1;
    if (combine_count >= 0) combine_count <= combine_count - 1;
    if (epdcch_count >= 0) epdcch_count <= epdcch_count - 1;

    if (random_timing) begin
      if (reg_map_start) map_count <= $urandom_range(60, 2);
      if (pdcch_equalize_start) equalize_count <= $urandom_range(400, 2);
      if (pdcch_combine_start) combine_count <= ($urandom_range(9, 0) == 0) ? $urandom_range(6000, 500) : $urandom_range(300, 2);
      if (epdcch_combine_start) epdcch_count <= $urandom_range(600, 2);
      if (symbol_start && symbol_index == 4'd4 && $urandom_range(9, 0) != 0) crs_count <= $urandom_range(300, 1);
      if (symbol_start && symbol_index == 4'd13 && $urandom_range(9, 0) != 0) dmrs_count <= $urandom_range(300, 1);
    end else begin
      if (reg_map_start) map_count <= map_delay;
      if (pdcch_equalize_start) equalize_count <= equalize_delay;
      if (pdcch_combine_start) combine_count <= combine_delay;
      if (epdcch_combine_start) epdcch_count <= epdcch_delay;
      if (symbol_start && symbol_index == 4'd4 && crs_on) crs_count <= crs_delay;
      if (symbol_start && symbol_index == 4'd13 && dmrs_on) dmrs_count <= dmrs_delay;
    end

    // Abort idles the units of the running phase
    if (phase_abort) begin
      map_count <= -1;
      equalize_count <= -1;
      epdcch_count <= -1;
    end
    if (core_reset) begin
      map_count <= -1;
      crs_count <= -1;
      dmrs_count <= -1;
      equalize_count <= -1;
      combine_count <= -1;
      epdcch_count <= -1;
    end
  end

  // Phase order and held copies
  int running_phases;
  config_t pdcch_config_held;
  config_t epdcch_config_held;
  logic pdcch_running = 1'b0;
  logic epdcch_running = 1'b0;
  int pdcch_starts = 0;
  int epdcch_starts = 0;
  int aborts = 0;
  logic [3:0] pdcch_subframe;

  always @(posedge core_clk) begin
    if (core_reset) begin
      pdcch_running <= 1'b0;
      epdcch_running <= 1'b0;
    end else begin
      if (reg_map_start) begin
        check(!pdcch_running && !epdcch_running, "PDCCH phase started over another phase");
        check(pdcch_record.subframe == u_phase_sequencer.latest_subframe, "record of another subframe");
        pdcch_running <= 1'b1;
        pdcch_config_held <= pdcch_config;
        pdcch_subframe <= pdcch_record.subframe;
        pdcch_starts++;
      end
      if (pdcch_running && !reg_map_start) begin
        check(pdcch_config == pdcch_config_held, "pdcch_config changed inside its phase");
      end
      if (pdcch_combine_done && pdcch_running) begin
        pdcch_running <= 1'b0;
      end
      if (epdcch_combine_start) begin
        check(!pdcch_running && !epdcch_running, "EPDCCH phase started over another phase");
        check(epdcch_config == pdcch_config_held, "EPDCCH phase without its subframe's copy");
        check(epdcch_record.subframe == pdcch_subframe, "EPDCCH record of another subframe");
        epdcch_running <= 1'b1;
        epdcch_config_held <= epdcch_config;
        epdcch_starts++;
      end
      if (epdcch_running && !epdcch_combine_start) begin
        check(epdcch_config == epdcch_config_held, "epdcch_config changed inside its phase");
      end
      if (epdcch_combine_done && epdcch_running) begin
        epdcch_running <= 1'b0;
      end
      if (phase_abort) begin
        check(pdcch_running || epdcch_running, "phase_abort without a running phase");
        pdcch_running <= 1'b0;
        epdcch_running <= 1'b0;
        aborts++;
      end
      if (pdcch_equalize_start) begin
        check(pdcch_running, "equalize start outside a PDCCH phase");
      end
    end
  end

  // Counts for the conservation checks
  int configured_subframes = 0;
  int pdcch_completions = 0;
  int pdcch_abandons = 0;
  int epdcch_completions = 0;
  int record_takes = 0;
  int record_stales = 0;
  int record_consumed = 0;
  int records_written = 0;
  logic dmrs_for_subframe [16];
  logic [3:0] last_symbol13_subframe;

  always @(posedge core_clk) begin
    if (core_reset) begin
      configured_subframes <= 0;
      pdcch_completions <= 0;
      pdcch_abandons <= 0;
      epdcch_completions <= 0;
      record_takes <= 0;
      record_stales <= 0;
      record_consumed <= 0;
    end else begin
      if (symbol_start && symbol_index == 4'd0 && shadow_ready) configured_subframes <= configured_subframes + 1;
      if (pdcch_completed) pdcch_completions <= pdcch_completions + 1;
      if (pdcch_abandoned) pdcch_abandons <= pdcch_abandons + 1;
      if (epdcch_completed) epdcch_completions <= epdcch_completions + 1;
      if (reg_map_start) record_takes <= record_takes + 1;
      if (record_stale) record_stales <= record_stales + 1;
      if (subframe_record_valid && subframe_record_taken) record_consumed <= record_consumed + 1;
    end

    // Estimates credited to the right subframe
    if (symbol_start && symbol_index == 4'd13) begin
      last_symbol13_subframe <= subframe_index;
      dmrs_for_subframe[subframe_index] <= 1'b0;
    end
    if (serving_dmrs_done) dmrs_for_subframe[last_symbol13_subframe] <= 1'b1;
    if (epdcch_combine_start) begin
      check(dmrs_for_subframe[epdcch_record.subframe], "EPDCCH started before its own DMRS estimates");
    end
    if (pdcch_equalize_start) begin
      check(u_phase_sequencer.crs_seen, "equalize started without CRS estimates");
      check(pdcch_record.subframe == u_phase_sequencer.latest_subframe, "equalize of an old subframe");
    end
  end

  // Held buses stay stable while their handshake runs
  config_t commit_seen;
  subframe_record_t record_seen;
  logic [20:0] status_seen;
  logic commit_request_seen = 1'b0;
  logic record_request_seen = 1'b0;
  logic status_request_seen = 1'b0;

  always @(posedge fabric_clk) begin
    if (commit_request && commit_request_seen) begin
      check(commit_config == commit_seen, "commit bus changed under its request");
    end
    commit_seen <= commit_config;
    commit_request_seen <= commit_request;
    if (record_request && record_request_seen) begin
      check(record_bus == record_seen, "record bus changed under its request");
    end
    record_seen <= record_bus;
    record_request_seen <= record_request;
  end

  always @(posedge core_clk) begin
    if (status_request && status_request_seen) begin
      check(status_bus == status_seen, "status bus changed under its request");
    end
    status_seen <= status_bus;
    status_request_seen <= status_request;
  end

  // Longest commit pending time in fabric cycles
  int commit_busy_cycles = 0;
  int commit_busy_max = 0;

  always @(posedge fabric_clk) begin
    if (u_register_file.commit_busy) begin
      commit_busy_cycles <= commit_busy_cycles + 1;
      if (commit_busy_cycles + 1 > commit_busy_max) commit_busy_max <= commit_busy_cycles + 1;
    end else begin
      commit_busy_cycles <= 0;
    end
  end

  // Measure the status crossing delay in fabric cycles
  int status_delay_max = 0;
  int stale_pending = -1;

  always @(posedge fabric_clk) begin
    if (stale_pending >= 0) begin
      stale_pending <= stale_pending + 1;
      if (u_register_file.events[2]) begin
        if (stale_pending + 1 > status_delay_max) status_delay_max = stale_pending + 1;
        stale_pending <= -1;
      end
    end
  end

  always @(posedge record_stale) begin
    if (!u_register_file.events[2]) begin
      stale_pending = 0;
    end
  end

  // Resets
  task automatic core_reset_pulse(input int cycles);
    @(posedge core_clk);
    core_rst_n <= 1'b0;
    repeat (cycles) @(posedge core_clk);
    core_rst_n <= 1'b1;
  endtask

  task automatic wait_core_active();
    logic [31:0] value;
    int tries;
    tries = 0;
    do begin
      read_register(RegStatus, value);
      tries++;
    end while (!value[2] && tries < 50);
    check(value[2], "core never became active");
  endtask

  task automatic wait_subframes(input int count);
    repeat (count) @(subframe_event);
  endtask

  task automatic clear_events();
    write_register(RegEvents, 32'h7);
  endtask

  // Tests
  task automatic test_registers();
    logic [31:0] value;
    test_name = "registers";
    $display("test registers: reset values, write and read back");
    expect_register(RegId, 32'h5044_4331);
    for (int index = 0; index < StagingCount; index++) begin
      expect_register(staging_offset[index], staging_default[index]);
    end
    expect_register(RegCommit, 32'd0);
    expect_register(RegSubframe, 32'd0);
    expect_register(RegStatus, 32'h0000_0004);
    expect_register(RegEvents, 32'd0);
    expect_register(RegPhases, 32'd0);

    // Random values, reserved bits read as 0
    for (int round = 0; round < 4; round++) begin
      for (int index = 0; index < StagingCount; index++) begin
        value = $urandom();
        stage(index, value);
      end
      for (int index = 0; index < StagingCount; index++) begin
        expect_register(staging_offset[index], expected_staging[index]);
      end
    end

    // Read in the cycle after a write to the same register
    $display("test registers: back-to-back write and read");
    for (int index = 0; index < StagingCount; index++) begin
      value = $urandom();
      queue_transfer(staging_offset[index], 1'b1, value);
      queue_transfer(staging_offset[index], 1'b0, 32'd0);
      run_transfers();
      expected_staging[index] = value & staging_mask[index];
      check(transfer_rdata[1] == expected_staging[index], "read after write missed the new value");
      check(!transfer_error[0] && !transfer_error[1], "error in back-to-back access");
    end

    // Burst of writes then reads
    for (int index = 0; index < StagingCount; index++) begin
      value = $urandom();
      queue_transfer(staging_offset[index], 1'b1, value, 3'd2, index == 0 ? 2'd2 : 2'd3);
      expected_staging[index] = value & staging_mask[index];
    end
    for (int index = 0; index < StagingCount; index++) begin
      queue_transfer(staging_offset[index], 1'b0, 32'd0, 3'd2, 2'd3);
    end
    run_transfers();
    for (int index = 0; index < StagingCount; index++) begin
      check(transfer_rdata[StagingCount + index] == expected_staging[index], "burst read back");
    end
  endtask

  task automatic test_errors();
    logic [31:0] value;
    logic [11:0] unmapped [6] = '{12'h02C, 12'h038, 12'h03C, 12'h04C, 12'h100, 12'hFFC};
    test_name = "errors";
    $display("test errors: sizes, alignment, unmapped and read-only");
    stage(3, 32'h5);
    write_register(RegEstimator, 32'h3, 1'b1, 3'd0);
    write_register(RegEstimator, 32'h3, 1'b1, 3'd1);
    write_register(RegEstimator, 32'h3, 1'b1, 3'd3);
    read_register(RegEstimator, value, 1'b1, 3'd1);
    write_register(RegEstimator + 12'd1, 32'h3, 1'b1, 3'd2);
    write_register(RegEstimator + 12'd2, 32'h3, 1'b1, 3'd2);
    expect_register(RegEstimator, 32'h5);
    foreach (unmapped[index]) begin
      read_register(unmapped[index], value, 1'b1);
      write_register(unmapped[index], 32'hFFFF_FFFF, 1'b1);
    end
    write_register(RegId, 32'h0, 1'b1);
    write_register(RegStatus, 32'h0, 1'b1);
    write_register(RegPhases, 32'h0, 1'b1);
    expect_register(RegId, 32'h5044_4331);

    // An error between two good transfers
    $display("test errors: error response inside a burst");
    queue_transfer(RegEstimator, 1'b1, 32'h6);
    queue_transfer(12'h02C, 1'b1, 32'h1);
    queue_transfer(RegEstimator, 1'b0, 32'h0);
    run_transfers();
    check(!transfer_error[0] && transfer_error[1] && !transfer_error[2], "error inside burst");
    check(transfer_rdata[2] == 32'h6, "read after an error");
    expected_staging[3] = 32'h6;

    // IDLE and BUSY transfers, and hready low, do nothing
    $display("test errors: IDLE, BUSY, unselected and stalled transfers are ignored");
    queue_transfer(RegEstimator, 1'b1, 32'h1, 3'd2, 2'd0);
    queue_transfer(RegEstimator, 1'b1, 32'h1, 3'd2, 2'd1);
    queue_transfer(12'h02C, 1'b1, 32'h1, 3'd2, 2'd0);
    run_transfers();
    check(!transfer_error[0] && !transfer_error[1] && !transfer_error[2], "IDLE or BUSY answered");
    @(negedge fabric_clk);
    ahb_hsel = 1'b0;
    ahb_haddr = RegEstimator;
    ahb_hwrite = 1'b1;
    ahb_htrans = 2'd2;
    @(negedge fabric_clk);
    ahb_hwdata = 32'h1;
    ahb_hsel = 1'b1;
    ahb_haddr = 12'h02C;
    other_ready = 1'b0;
    @(negedge fabric_clk);
    check(ahb_hreadyout && !ahb_hresp, "stalled transfer answered");
    other_ready = 1'b1;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'd0;
    ahb_hwrite = 1'b0;
    @(negedge fabric_clk);
    check(ahb_hreadyout && !ahb_hresp, "unselected transfer answered");
    expect_register(RegEstimator, 32'h6);
  endtask

  task automatic test_commit();
    logic [31:0] value;
    test_name = "commit";
    $display("test commit: invalid configurations are refused");
    stage_defaults();
    for (int index = 0; index < StagingCount; index++) begin
      write_register(staging_offset[index], staging_default[index]);
    end
    stage(0, 32'h0000_0007);
    write_register(RegCommit, 32'h1, 1'b1);
    stage(0, 32'h0000_0064 | (32'd504 << 8));
    write_register(RegCommit, 32'h1, 1'b1);
    stage(0, 32'h0000_0032);
    stage(4, 32'h031F_1010);
    write_register(RegCommit, 32'h1, 1'b1);
    stage(4, 32'h021F_1051);
    write_register(RegCommit, 32'h1, 1'b1);
    stage(4, 32'h0010_1011);
    write_register(RegCommit, 32'h1, 1'b0);
    wait_commit_done();
    stage(4, 32'h031F_472C);
    stage(5, 32'h0000_0030);
    write_register(RegCommit, 32'h1, 1'b1);
    stage(5, 32'h0000_0021);
    stage(8, 32'h0000_0032);
    write_register(RegCommit, 32'h1, 1'b1);
    stage(5, 32'h0000_0011);
    write_register(RegCommit, 32'h1, 1'b1);
    stage(7, 32'h0301_0200);
    write_register(RegCommit, 32'h1, 1'b1);
    stage(7, 32'h0302_0100);
    write_register(RegCommit, 32'h1, 1'b0);
    wait_commit_done();
    stage(8, 32'h0000_0000);
    stage(7, 32'h0000_3200);
    write_register(RegCommit, 32'h1, 1'b1);
    stage(7, 32'h0000_0000);
    stage(5, 32'h0000_0521);
    write_register(RegCommit, 32'h1, 1'b1);
    stage(5, 32'h01F8_0021);
    write_register(RegCommit, 32'h1, 1'b1);
    stage(5, 32'h0000_0020);
    stage(1, 32'h0001_01F8);
    write_register(RegCommit, 32'h1, 1'b1);
    stage(1, 32'h0000_01F8);
    expect_register(RegCommit, 32'd0);

    // Good commit and its timing
    $display("test commit: handshake and pending bit");
    stage_valid(7'd50, 9'd21, 1'b1);
    queue_transfer(RegCell, 1'b1, 32'h0001_0F32);
    queue_transfer(RegCommit, 1'b1, 32'h1);
    queue_transfer(RegCommit, 1'b0, 32'h0);
    queue_transfer(RegCommit, 1'b1, 32'h1);
    run_transfers();
    expected_staging[0] = 32'h0001_0F32;
    check(!transfer_error[1], "commit right after a staging write");
    check(transfer_rdata[2] == 32'h1, "COMMIT not pending after the write");
    check(transfer_error[3], "second commit while pending");
    while (u_register_file.commit_pending) @(negedge fabric_clk);
    check(u_config_shadow.staging == staged_config(), "core staging differs from the written registers");

    // Write of 0 does nothing
    write_register(RegCommit, 32'h0);
    expect_register(RegCommit, 32'h0);

    // Shadow loads at the next subframe start
    $display("test commit: shadow load at the subframe start");
    check(!configured, "configured before a subframe start");
    symbols_on = 1'b1;
    @(subframe_event);
    @(posedge core_clk);
    #1;
    check(configured, "configured did not rise with the first subframe start");
    check(tone_config == staged_config(), "shadow differs from the commit");
    check(estimator_restart, "no estimator restart at the first load");
    @(posedge core_clk);
    #1;
    check(!estimator_restart, "estimator restart longer than a cycle");
    symbols_on = 1'b0;
    repeat (20) @(negedge fabric_clk);
    expect_register(RegStatus, 32'h8, 32'h8);

    // Same cell set: no restart; new bandwidth: restart
    $display("test commit: estimator restart on a cell change only");
    stage(3, 32'h4);
    write_register(RegCommit, 32'h1);
    wait_commit_done();
    symbols_on = 1'b1;
    @(subframe_event);
    @(posedge core_clk);
    #1;
    check(!estimator_restart, "estimator restart without a cell change");
    check(tone_config.filter_shift == 3'd4, "filter shift not loaded");
    stage(0, 32'h0001_0F64);
    write_register(RegCommit, 32'h1);
    wait_commit_done();
    @(subframe_event);
    @(posedge core_clk);
    #1;
    check(estimator_restart, "no estimator restart on a bandwidth change");
    check(tone_config.n_rb == 7'd100, "bandwidth not loaded");
    symbols_on = 1'b0;
  endtask

  task automatic test_fabric_reset();
    logic [31:0] value;
    config_t committed;
    test_name = "fabric_reset";
    for (int offset = 0; offset < 10; offset++) begin
      $display("test fabric_reset: reset %0d fabric cycles after a commit", offset);
      stage_valid(7'd25, 9'(100 + offset), 1'b0);
      stage(3, 32'(offset & 7));
      committed = staged_config();
      write_register(RegCommit, 32'h1);
      repeat (offset) @(negedge fabric_clk);
      fabric_rst_n = 1'b0;
      repeat (3) @(negedge fabric_clk);
      fabric_rst_n = 1'b1;
      while (fabric_reset) @(negedge fabric_clk);

      // First cycle after the synchronized reset falls
      read_register(RegCell, value, 1'b0, 3'd2, 1'b1);
      check(value == 32'h0000_0064, "CELL not at its reset value after a fabric reset");
      stage_defaults();
      wait_commit_done();
      check(u_config_shadow.staging == committed, "core staging differs after a fabric reset");
      symbols_on = 1'b1;
      @(subframe_event);
      @(posedge core_clk);
      #1;
      symbols_on = 1'b0;
      check(tone_config == committed, "shadow took defaults or a mix after a fabric reset");
    end

    // Reset synchronized in the cycles around the commit's data phase
    for (int offset = 0; offset < 4; offset++) begin
      config_t previous;
      $display("test fabric_reset: reset %0d fabric cycles into the commit transfer", offset);
      previous = tone_config;
      stage_valid(7'd75, 9'(200 + offset), 1'b1, 3'(offset + 1));
      committed = staged_config();
      fork
        write_register(RegCommit, 32'h1);
        begin
          repeat (offset) @(negedge fabric_clk);
          fabric_rst_n = 1'b0;
        end
      join
      repeat (3) @(negedge fabric_clk);
      fabric_rst_n = 1'b1;
      while (fabric_reset) @(negedge fabric_clk);
      stage_defaults();
      wait_commit_done();
      symbols_on = 1'b1;
      @(subframe_event);
      @(posedge core_clk);
      #1;
      symbols_on = 1'b0;
      if (tone_config == committed) begin
        $display("test fabric_reset: commit completed");
      end else if (tone_config == previous) begin
        $display("test fabric_reset: commit dropped in the reset");
      end else begin
        fail("shadow took defaults or a mix after a fabric reset in the commit transfer");
      end
    end

    // A record in flight survives a fabric reset
    $display("test fabric_reset: record in flight");
    write_register(RegSubframe, 32'h1234_0010 | 32'((u_phase_sequencer.latest_subframe + 4'd1) % 4'd10));
    fabric_rst_n = 1'b0;
    repeat (3) @(negedge fabric_clk);
    fabric_rst_n = 1'b1;
    repeat (3) @(negedge fabric_clk);
    read_register(RegSubframe, value);
    check(value[8] && value[5:4] == 2'd1, "record lost in a fabric reset");
    check(subframe_record_valid && subframe_record.rnti == 16'h1234, "core record lost");
  endtask

  task automatic test_records();
    logic [31:0] value;
    test_name = "records";
    $display("test records: matching against the latest subframe");

    // Core reset clears the held record of the previous test
    core_reset_pulse(20);
    wait_core_active();
    read_register(RegSubframe, value);
    check(!value[8], "record pending after a core reset");

    stage_valid(7'd50, 9'd1, 1'b0);
    write_register(RegCommit, 32'h1);
    wait_commit_done();
    symbol_cycles = 200;
    next_subframe = 4'd3;
    crs_on = 1'b0;
    symbols_on = 1'b1;
    @(subframe_event);
    repeat (5) @(posedge core_clk);

    // Record for the following subframe is held
    write_register(RegSubframe, 32'h00AA_0014);
    write_register(RegSubframe, 32'h00AA_0015, 1'b1);
    repeat (10) @(negedge fabric_clk);
    read_register(RegSubframe, value);
    check(value[8], "record for the next subframe not held");
    @(subframe_event);
    repeat (20) @(negedge fabric_clk);
    read_register(RegSubframe, value);
    check(!value[8], "held record not taken at its subframe");
    check(pdcch_record.subframe == 4'd4 && pdcch_record.rnti == 16'h00AA, "wrong record taken");
    clear_events();

    // Stale records are discarded and flagged
    write_register(RegSubframe, 32'h00BB_0012);
    repeat (20) @(negedge fabric_clk);
    expect_register(RegEvents, 32'h4);
    clear_events();
    expect_register(RegEvents, 32'h0);
    write_register(RegSubframe, 32'h00BB_0014);
    repeat (20) @(negedge fabric_clk);
    expect_register(RegEvents, 32'h4, 32'h4);
    clear_events();
    write_register(RegSubframe, 32'h00BB_0017);
    repeat (20) @(negedge fabric_clk);
    expect_register(RegEvents, 32'h4, 32'h4);
    write_register(RegSubframe, 32'h00BB_001B);
    repeat (20) @(negedge fabric_clk);
    expect_register(RegEvents, 32'h4, 32'h4);
    $display("test records: status crossing took at most %0d fabric cycles", status_delay_max);
    check(status_delay_max <= 16, "status crossing slower than 16 fabric cycles");
    symbols_on = 1'b0;
    crs_on = 1'b1;
    symbol_cycles = 40;
    @(posedge core_clk);
  endtask

  task automatic record_for_this_subframe(input int delay = 30);
    @(subframe_event);
    repeat (delay) @(posedge core_clk);
    write_register(RegSubframe, 32'h0055_0020 | 32'(subframe_index));
  endtask

  task automatic test_phases();
    logic [31:0] value;
    logic [31:0] phases_before;
    test_name = "phases";
    $display("test phases: PDCCH and EPDCCH run in time");
    core_reset_pulse(10);
    wait_core_active();
    stage_valid(7'd100, 9'd5, 1'b1, 3'd2);
    write_register(RegCommit, 32'h1);
    wait_commit_done();
    clear_events();
    symbol_cycles = 400;
    next_subframe = 4'd7;
    symbols_on = 1'b1;
    aborts = 0;

    // Software writes each record early in its subframe
    repeat (4) record_for_this_subframe();
    wait (u_config_shadow.epdcch_count == 8'd4);
    repeat (20) @(negedge fabric_clk);
    read_register(RegPhases, value);
    $display("test phases: PHASES = 0x%04h", value[15:0]);
    check(value[7:0] == 8'd4 && value[15:8] == 8'd4, "phases not all completed");
    expect_register(RegEvents, 32'h0);
    check(aborts == 0, "abort in a good run");

    // No record: PDCCH and EPDCCH abandoned without abort
    $display("test phases: missing record");
    @(subframe_event);
    record_for_this_subframe();
    repeat (20) @(negedge fabric_clk);
    expect_register(RegEvents, 32'h3);
    check(aborts == 0, "abort without a started phase");
    clear_events();

    // Late CRS: PDCCH abandoned with an abort
    $display("test phases: late CRS estimates");
    @(posedge pdcch_combine_start);
    crs_on = 1'b0;
    record_for_this_subframe();
    record_for_this_subframe(1);
    crs_on = 1'b1;
    repeat (20) @(negedge fabric_clk);
    expect_register(RegEvents, 32'h3);
    check(aborts == 1, "no abort of the started PDCCH phase");
    clear_events();

    // Slow EPDCCH: abandoned at its deadline symbol with an abort
    $display("test phases: slow EPDCCH phase");
    @(posedge pdcch_combine_done);
    epdcch_delay = 2000;
    aborts = 0;
    repeat (20) @(negedge fabric_clk);
    read_register(RegPhases, phases_before);
    record_for_this_subframe();
    @(posedge phase_abort);
    check(symbol_index == 4'd2, "EPDCCH abandoned at the wrong symbol");
    epdcch_delay = 40;
    repeat (20) @(negedge fabric_clk);
    expect_register(RegEvents, 32'h2);
    check(aborts == 1, "no abort of the running EPDCCH phase");
    read_register(RegPhases, value);
    check(value[15:0] == phases_before[15:0], "abandoned EPDCCH phase counted");
    clear_events();

    // A commit in subframe n does not reach EPDCCH(n)
    $display("test phases: a commit during a subframe keeps that subframe's copy");
    record_for_this_subframe();
    @(posedge reg_map_start);
    stage(5, {7'd0, 9'd99, 5'd0, 3'd2, 2'd0, 2'd1, 2'd0, 1'b1, 1'b1});
    write_register(RegCommit, 32'h1);
    wait_commit_done();
    @(posedge epdcch_combine_start);
    check(epdcch_config.epdcch_scrambling_id == 9'd77, "EPDCCH used the new configuration");
    record_for_this_subframe();
    @(posedge epdcch_combine_start);
    check(epdcch_config.epdcch_scrambling_id == 9'd99, "EPDCCH missed the committed configuration");
    symbols_on = 1'b0;
    repeat (20) @(negedge fabric_clk);
    expect_register(RegEvents, 32'h0);
  endtask

  task automatic test_core_reset();
    logic [31:0] value;
    test_name = "core_reset";
    $display("test core_reset: reset in mid-traffic");
    stage_valid(7'd15, 9'd300, 1'b1, 3'd0);
    write_register(RegCommit, 32'h1);
    wait_commit_done();
    symbol_cycles = 300;
    symbols_on = 1'b1;
    record_for_this_subframe();
    @(posedge pdcch_equalize_start);
    core_rst_n = 1'b0;
    repeat (10) @(negedge fabric_clk);
    read_register(RegStatus, value);
    check(!value[2] && !value[3], "core shown active or configured in reset");
    write_register(RegCommit, 32'h1, 1'b1);
    write_register(RegSubframe, 32'h0055_0021, 1'b1);
    check(!configured && !reg_map_start && !phase_abort, "core outputs not idle in reset");
    check(tone_config == '0, "shadow not cleared by a core reset");

    // Access in the first cycle the fabric sees the core active
    $display("test core_reset: commit in the first cycle after the reset");
    core_rst_n = 1'b1;
    @(negedge fabric_clk);
    while (!u_register_file.core_active_sync) @(negedge fabric_clk);
    write_register(RegCommit, 32'h1, 1'b0, 3'd2, 1'b1);
    wait_commit_done();
    @(subframe_event);
    @(posedge core_clk);
    #1;
    check(configured, "not configured after a commit following a core reset");
    repeat (30) @(posedge core_clk);
    write_register(RegSubframe, 32'h0055_0020 | 32'(subframe_index));
    @(posedge pdcch_combine_start);
    symbols_on = 1'b0;
    $display("test core_reset: longest commit pending time %0d fabric cycles", commit_busy_max);
    check(commit_busy_max <= 10, "commit pending longer than 10 fabric cycles");
  endtask

  task automatic test_stress();
    logic [31:0] value;
    int choice;
    int unresolved;
    test_name = "stress";
    $display("test stress: random timing, estimates, records and commits");
    core_reset_pulse(10);
    wait_core_active();
    clear_events();
    stage_valid(7'd50, 9'd11, 1'b1, 3'd0);
    write_register(RegCommit, 32'h1);
    wait_commit_done();
    random_timing = 1'b1;
    symbols_on = 1'b1;
    records_written = 0;

    // Software acts once per subframe
    for (int subframe = 0; subframe < 300; subframe++) begin
      @(subframe_event);
      repeat ($urandom_range(2 * symbol_cycles, 1)) @(posedge core_clk);
      choice = $urandom_range(99, 0);
      if (choice < 65) begin
        value = 32'h0077_0000 | 32'({2'($urandom_range(3, 1)), subframe_index});
      end else if (choice < 75) begin
        value = 32'h0077_0000 | 32'({2'($urandom_range(3, 1)), 4'((subframe_index + 4'd1) % 4'd10)});
      end else if (choice < 85) begin
        value = 32'h0077_0000 | 32'($urandom_range(63, 0));
      end else begin
        value = 32'hFFFF_FFFF;
      end
      if (value != 32'hFFFF_FFFF) begin
        queue_transfer(RegSubframe, 1'b1, value);
        run_transfers();
        if (!transfer_error[0]) records_written++;
      end

      // Occasional commit of a new EPDCCH start and bandwidth
      if ($urandom_range(9, 0) == 0) begin
        stage(0, {6'd0, 2'd1, 7'd0, 9'd11, 1'b0, ($urandom_range(1, 0) == 0) ? 7'd50 : 7'd25});
        stage(5, {7'd0, 9'd77, 5'd0, 3'($urandom_range(4, 0)), 2'd0, 2'd1, 2'd0, 1'b1, 1'($urandom_range(1, 0))});
        queue_transfer(RegCommit, 1'b1, 32'h1);
        run_transfers();
      end
    end

    // Let the running phases drain
    symbols_on = 1'b0;
    random_timing = 1'b0;
    repeat (8000) @(posedge core_clk);
    repeat (20) @(negedge fabric_clk);

    unresolved = u_phase_sequencer.next_pending;
    if (u_phase_sequencer.state inside {u_phase_sequencer.PdcchWait, u_phase_sequencer.PdcchMap,
                                        u_phase_sequencer.PdcchEqualize, u_phase_sequencer.PdcchCombine}) begin
      unresolved++;
    end
    $display("test stress: %0d subframes, %0d PDCCH completed, %0d abandoned, %0d unresolved, %0d EPDCCH completed",
             configured_subframes, pdcch_completions, pdcch_abandons, unresolved, epdcch_completions);
    $display("test stress: %0d records written, %0d taken, %0d stale, %0d held",
             records_written, record_takes, record_stales, subframe_record_valid);
    check(configured_subframes == pdcch_completions + pdcch_abandons + unresolved,
          "a subframe's PDCCH phase ended twice or never");
    check(record_consumed == record_takes + record_stales, "a record was neither taken nor stale");
    check(records_written == record_consumed + int'(subframe_record_valid), "a record was lost or doubled");
    check(pdcch_completions > 20 && pdcch_abandons > 5 && epdcch_completions > 10 && record_stales > 5,
          "stress run reached too few outcomes");
    read_register(RegPhases, value);
    check(value[7:0] == 8'(pdcch_completions) && value[15:8] == 8'(epdcch_completions), "PHASES differs from the completions");
    read_register(RegEvents, value);
    check(value[0] == (pdcch_abandons > 0) && value[2] == (record_stales > 0), "EVENTS differs from the events");
  endtask

  // Sequence of tests
  initial begin
    string only;
    int seed;
    int value;
    stage_defaults();
    if (!$value$plusargs("test=%s", only)) begin
      only = "all";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      $display("seed %0d", seed);
      value = $urandom(seed);
    end
    repeat (6) @(negedge fabric_clk);
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    repeat (4) @(negedge fabric_clk);
    wait_core_active();

    if (only == "all" || only == "registers") test_registers();
    if (only == "all" || only == "errors") test_errors();
    if (only == "all" || only == "commit") test_commit();
    if (only == "all" || only == "fabric_reset") test_fabric_reset();
    if (only == "all" || only == "records") test_records();
    if (only == "all" || only == "phases") test_phases();
    if (only == "all" || only == "core_reset") test_core_reset();
    if (only == "all" || only == "stress") test_stress();

    if (failures == 0) begin
      $display("CONTROL PASS");
    end else begin
      $display("CONTROL FAIL (%0d failures)", failures);
      $error("control testbench failed");
    end
    $finish;
  end


  // No control output unknown once its reset has acted
  int core_reset_age = 0;
  int fabric_reset_age = 0;

  always @(posedge core_clk) begin
    core_reset_age <= core_reset ? 0 : core_reset_age + 1;
    if (core_reset_age > 2) begin
      if ($isunknown({configured, estimator_restart, reg_map_start, pdcch_equalize_start,
                      pdcch_combine_start, epdcch_combine_start, phase_abort,
                      pdcch_abandoned, epdcch_abandoned, record_stale,
                      subframe_record_valid, subframe_record_taken,
                      commit_acknowledge, record_acknowledge, status_request, core_active})) begin
        fail("unknown core control output");
      end
      if ($isunknown({tone_config, pdcch_config, pdcch_record, epdcch_config, epdcch_record,
                      subframe_record, status_bus})) begin
        fail("unknown core configuration output");
      end
    end
  end

  always @(posedge fabric_clk) begin
    fabric_reset_age <= fabric_reset ? 0 : fabric_reset_age + 1;
    if (fabric_reset_age > 2 || fabric_reset) begin
      if (fabric_reset_age > 2 && $isunknown({commit_request, record_request, status_acknowledge})) begin
        fail("unknown fabric handshake output");
      end
      if ($isunknown({ahb_hreadyout, ahb_hresp, ahb_hrdata}) && fabric_reset_age > 0) begin
        fail("unknown AHB output");
      end
    end
  end

  // Optional trace of the phase steps
  logic trace = 1'b0;

  initial begin
    trace = $test$plusargs("trace");
  end

  always @(posedge core_clk) begin
    if (trace) begin
      if (symbol_start && symbol_index == 4'd0) $display("trace %0t subframe %0d starts", $time, subframe_index);
      if (symbol_start && symbol_index != 4'd0) $display("trace %0t symbol %0d", $time, symbol_index);
      if (subframe_record_taken) $display("trace %0t record %h consumed", $time, subframe_record);
      if (reg_map_start) $display("trace %0t reg_map_start", $time);
      if (pdcch_equalize_start) $display("trace %0t pdcch_equalize_start", $time);
      if (pdcch_combine_start) $display("trace %0t pdcch_combine_start", $time);
      if (pdcch_combine_done) $display("trace %0t pdcch_combine_done", $time);
      if (serving_crs_done) $display("trace %0t serving_crs_done", $time);
      if (serving_dmrs_done) $display("trace %0t serving_dmrs_done", $time);
      if (epdcch_combine_start) $display("trace %0t epdcch_combine_start", $time);
      if (epdcch_combine_done) $display("trace %0t epdcch_combine_done", $time);
      if (phase_abort) $display("trace %0t phase_abort", $time);
      if (pdcch_abandoned) $display("trace %0t pdcch_abandoned", $time);
      if (epdcch_abandoned) $display("trace %0t epdcch_abandoned", $time);
      if (record_stale) $display("trace %0t record_stale", $time);
    end
  end

  // Watchdog
  initial begin
    #200ms;
    $display("CONTROL FAIL (watchdog)");
    $finish;
  end

endmodule
