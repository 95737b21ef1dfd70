// Front-end top-level testbench

module pdcch_frontend_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // Case memory sizes
  localparam int ToneDepth = 1 << 18;
  localparam int ServingDepth = 1 << 14;
  localparam int ExpectDepth = 1 << 17;
  localparam int OpDepth = 1 << 12;
  localparam int FlagCount = 256;
  localparam int PowerUpFlag = 255;
  localparam int MaxBurst = 32;

  // Core stream operations
  localparam logic [7:0] CoreEnd = 8'h00;
  localparam logic [7:0] CoreTone = 8'h01;
  localparam logic [7:0] CoreServing = 8'h02;
  localparam logic [7:0] CoreIdle = 8'h03;
  localparam logic [7:0] CoreReset = 8'h04;
  localparam logic [7:0] CoreReady = 8'h05;
  localparam logic [7:0] CoreSignal = 8'h06;
  localparam logic [7:0] CoreWaitFlag = 8'h07;
  localparam logic [7:0] CoreWaitBeats = 8'h08;
  localparam logic [7:0] CoreFigure = 8'h09;
  localparam logic [7:0] CoreCut = 8'h0A;
  localparam logic [7:0] CoreWaitServing = 8'h0C;
  localparam logic [7:0] CoreFabricReset = 8'h0D;
  localparam logic [7:0] CoreQuiet = 8'h0E;

  // Fabric stream operations
  localparam logic [7:0] FabricEnd = 8'h00;
  localparam logic [7:0] FabricWrite = 8'h10;
  localparam logic [7:0] FabricRead = 8'h11;
  localparam logic [7:0] FabricPoll = 8'h12;
  localparam logic [7:0] FabricIdle = 8'h13;
  localparam logic [7:0] FabricSignal = 8'h14;
  localparam logic [7:0] FabricWaitFlag = 8'h15;
  localparam logic [7:0] FabricReset = 8'h16;
  localparam logic [7:0] FabricBurst = 8'h17;
  localparam logic [7:0] FabricBeat = 8'h18;
  localparam logic [7:0] FabricOther = 8'h19;
  localparam logic [7:0] FabricWaitBeats = 8'h1A;
  localparam logic [7:0] FabricWatch = 8'h1B;

  // AHB response codes in the case files
  localparam int RespOkay = 0;
  localparam int RespError = 1;
  localparam int RespAny = 2;

  // AHB transfer types
  localparam logic [1:0] TransIdle = 2'b00;
  localparam logic [1:0] TransBusy = 2'b01;
  localparam logic [1:0] TransNonseq = 2'b10;
  localparam logic [1:0] TransSeq = 2'b11;

  // Ports
  logic core_clk;
  logic core_rst_n;
  logic fabric_clk;
  logic fabric_rst_n;
  logic tone_valid;
  logic tone_first;
  logic [3:0] tone_symbol;
  logic [3:0] tone_subframe;
  logic [47:0] tone_data;
  logic serving_valid;
  logic serving_first;
  logic serving_kind;
  logic [47:0] serving_data;
  logic soft_valid;
  logic soft_ready;
  logic [23:0] soft_data;
  logic soft_first;
  logic soft_last;
  logic [9:0] soft_tag;
  logic ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [2:0] ahb_hburst;
  logic [3:0] ahb_hprot;
  logic [31:0] ahb_hwdata;
  logic ahb_hready;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  pdcch_frontend dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .fabric_clk    (fabric_clk),
    .fabric_rst_n  (fabric_rst_n),
    .tone_valid    (tone_valid),
    .tone_first    (tone_first),
    .tone_symbol   (tone_symbol),
    .tone_subframe (tone_subframe),
    .tone_data     (tone_data),
    .serving_valid (serving_valid),
    .serving_first (serving_first),
    .serving_kind  (serving_kind),
    .serving_data  (serving_data),
    .soft_valid    (soft_valid),
    .soft_ready    (soft_ready),
    .soft_data     (soft_data),
    .soft_first    (soft_first),
    .soft_last     (soft_last),
    .soft_tag      (soft_tag),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Case contents
  logic [47:0] tone_memory [ToneDepth];
  logic [47:0] serving_memory [ServingDepth];
  logic [39:0] expect_memory [ExpectDepth];
  logic [127:0] core_ops [OpDepth];
  logic [127:0] fabric_ops [OpDepth];
  logic [31:0] params [4];

  string test_name;
  string case_dir;
  real core_period;
  real fabric_period;
  int unsigned seed;
  int expect_count;
  longint watchdog_cycles;

  // Bench state
  int errors;
  longint core_cycle;
  longint fabric_cycle;
  logic [FlagCount-1:0] flags;
  logic core_done;
  logic fabric_done;
  logic configured_expected;
  int beat_index;
  longint beat_cycle [ExpectDepth];
  longint figure_start;
  int core_pc;
  int fabric_pc;

  // Clocks
  initial begin
    core_period = 0.889;
    fabric_period = 2.5;
    if ($value$plusargs("period_ns=%f", core_period)) begin
      $display("bench: core_clk period %0.3f ns", core_period);
    end
    core_clk = 1'b0;
    fabric_clk = 1'b0;
    #0.31;
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    #0.17;
    forever begin
      #(fabric_period / 2.0);
      fabric_clk = ~fabric_clk;
    end
  end

  // Cycle counters
  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
  end

  always @(posedge fabric_clk) begin
    fabric_cycle <= fabric_cycle + 1;
  end

  // Pseudo-random numbers, identical in every simulator
  int unsigned core_random_state;
  int unsigned ready_random_state;

  function automatic int unsigned next_random(inout int unsigned state);
    int unsigned x;
    x = state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    state = x;
    return x;
  endfunction

  // Inputs change a little after each edge, clear of gated clocks in the design
  localparam realtime DriveDelay = 0.1ns;

  task automatic step_core();
    @(posedge core_clk);
    #(DriveDelay);
  endtask

  task automatic step_fabric();
    @(posedge fabric_clk);
    #(DriveDelay);
  endtask

  // Error report
  function automatic void fail(string message);
    errors = errors + 1;
    if (errors <= 20) begin
      $display("bench: ERROR at %0.3f ns (core cycle %0d): %s", $realtime, core_cycle, message);
    end
  endfunction

  // Load the case
  initial begin
    errors = 0;
    core_cycle = 0;
    fabric_cycle = 0;
    flags = '0;
    core_done = 1'b0;
    fabric_done = 1'b0;
    configured_expected = 1'b0;
    beat_index = 0;
    figure_start = -1;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    seed = 1;
    if ($value$plusargs("seed=%d", seed)) begin
      $display("bench: seed %0d", seed);
    end
    core_random_state = 32'h1234_5678 ^ (seed * 32'h9E37_79B9);
    ready_random_state = 32'h0BAD_CAFE ^ (seed * 32'h85EB_CA6B);
    case_dir = {"tests/cases/", test_name, "/"};
    $display("bench: run %s from %s", test_name, case_dir);
    for (int i = 0; i < OpDepth; i++) begin
      core_ops[i] = '0;
      fabric_ops[i] = '0;
    end
    $readmemh({case_dir, "params.hex"}, params);
    $readmemh({case_dir, "core.hex"}, core_ops);
    $readmemh({case_dir, "fabric.hex"}, fabric_ops);
    $readmemh({case_dir, "tones.hex"}, tone_memory);
    $readmemh({case_dir, "serving.hex"}, serving_memory);
    $readmemh({case_dir, "expect.hex"}, expect_memory);
    expect_count = int'(params[0]);
    watchdog_cycles = longint'(params[1]);
    if ($isunknown(params[0]) || $isunknown(params[1]) || watchdog_cycles == 0) begin
      $display("bench: case files of %s missing or unreadable", test_name);
      $display("BENCH FAIL");
      $error("case files missing");
      $finish;
    end
    $display("bench: %0d expected soft beats, watchdog %0d core cycles", expect_count, watchdog_cycles);
  end

  // Watchdog
  always @(posedge core_clk) begin
    if (core_cycle > 10 && core_cycle >= watchdog_cycles) begin
      fail($sformatf("watchdog: core op %0d, fabric op %0d, beat %0d of %0d",
                     core_pc, fabric_pc, beat_index, expect_count));
      $display("BENCH FAIL");
      $error("watchdog expired");
      $finish;
    end
  end

  // Finish
  initial begin
    wait (core_done && fabric_done);
    repeat (4) @(posedge core_clk);
    $display("bench: %0d soft beats checked, %0d core cycles, %0d errors", beat_index, core_cycle, errors);
    if (errors != 0) begin
      $display("BENCH FAIL");
      $error("%0d mismatches", errors);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

  // ---------------------------------------------------------------------
  // Reset tracking
  // ---------------------------------------------------------------------

  // Count reset cycles so that outputs are judged only once a reset has acted
  int core_reset_low_cycles;
  logic core_reset_seen;

  initial begin
    core_reset_low_cycles = 0;
    core_reset_seen = 1'b0;
  end

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_reset_low_cycles <= core_reset_low_cycles + 1;
      if (core_reset_low_cycles >= 6) begin
        core_reset_seen <= 1'b1;
        configured_expected = 1'b0;
      end
    end else begin
      core_reset_low_cycles <= 0;
    end
  end

  // ---------------------------------------------------------------------
  // Soft value checker
  // ---------------------------------------------------------------------

  logic held_valid;
  logic [35:0] held_beat;
  logic [35:0] seen_beat;
  logic [35:0] wanted_beat;
  logic unknown_reported;

  initial begin
    held_valid = 1'b0;
    unknown_reported = 1'b0;
  end

  always @(posedge core_clk) begin
    seen_beat = {soft_tag, soft_last, soft_first, soft_data};
    if (core_reset_seen) begin

      // Known control outputs once reset has acted
      if ($isunknown(soft_valid) && !unknown_reported) begin
        fail("soft_valid unknown");
        unknown_reported = 1'b1;
      end

      // No beats in reset or before a commit
      if (soft_valid === 1'b1 && core_reset_low_cycles >= 6) begin
        fail("soft_valid while the core is in reset");
      end
      if (soft_valid === 1'b1 && !configured_expected) begin
        fail("soft_valid before any commit since the core reset");
      end

      // Offered beat stays until taken
      if (held_valid && core_rst_n) begin
        if (soft_valid !== 1'b1) begin
          fail("soft_valid dropped before soft_ready");
        end else if (seen_beat !== held_beat) begin
          fail($sformatf("soft beat changed while stalled: %09h to %09h", held_beat, seen_beat));
        end
      end

      // Compare every transfer
      if (soft_valid === 1'b1 && soft_ready) begin
        if ($isunknown(seen_beat)) begin
          fail($sformatf("soft beat %0d has unknown bits: %09h", beat_index, seen_beat));
        end
        if (beat_index >= expect_count) begin
          fail($sformatf("extra soft beat %0d: tag %03h first %0d last %0d data %06h",
                         beat_index, soft_tag, soft_first, soft_last, soft_data));
        end else begin
          wanted_beat = expect_memory[beat_index][35:0];
          if (seen_beat !== wanted_beat) begin
            fail($sformatf("soft beat %0d: got tag %03h first %0d last %0d data %06h, expected tag %03h first %0d last %0d data %06h",
                           beat_index, soft_tag, soft_first, soft_last, soft_data,
                           wanted_beat[35:26], wanted_beat[24], wanted_beat[25], wanted_beat[23:0]));
          end
        end
        beat_cycle[beat_index] = core_cycle;
        beat_index = beat_index + 1;
      end

      held_valid = (soft_valid === 1'b1) && !soft_ready && core_rst_n;
      held_beat = seen_beat;
    end
    if (!core_rst_n) begin
      held_valid = 1'b0;
    end
  end

  // ---------------------------------------------------------------------
  // Soft ready
  // ---------------------------------------------------------------------

  int ready_mode;
  int ready_percent;

  initial begin
    ready_mode = 0;
    ready_percent = 100;
    soft_ready = 1'b1;
  end

  always @(posedge core_clk) begin
    #(DriveDelay);
    case (ready_mode)
      0: soft_ready = 1'b1;
      1: soft_ready = (next_random(ready_random_state) % 100) < ready_percent;
      default: soft_ready = 1'b0;
    endcase
  end

  // ---------------------------------------------------------------------
  // Serving estimate driver
  // ---------------------------------------------------------------------

  int serving_pointer;
  int serving_request_count;
  logic serving_request_kind;
  logic serving_request_mark;
  int serving_request_gap;
  longint serving_request_cycle;
  logic serving_busy;
  int unsigned serving_random_state;

  initial begin
    serving_pointer = 0;
    serving_busy = 1'b0;
    serving_request_count = 0;
    serving_request_cycle = 0;
    serving_valid = 1'b0;
    serving_first = 1'b0;
    serving_kind = 1'b0;
    serving_data = '0;
    serving_random_state = 32'h2545_F491;
    forever begin
      step_core();
      if (serving_request_count > 0) begin
        serving_busy = 1'b1;

        // Hold a timed set until its first cycle
        while (core_cycle < serving_request_cycle) step_core();

        for (int i = 0; i < serving_request_count; i++) begin

          // Optional gap before a beat
          if (serving_request_gap > 0 && i > 0) begin
            while ((next_random(serving_random_state) % 100) < serving_request_gap) begin
              serving_valid <= 1'b0;
              step_core();
            end
          end

          serving_valid <= 1'b1;
          serving_first <= (i == 0);
          serving_kind <= serving_request_kind;
          serving_data <= serving_memory[serving_pointer];
          serving_pointer = serving_pointer + 1;
          step_core();
          if (i == 0 && serving_request_mark) begin
            figure_start = core_cycle - 1;
          end
        end
        serving_valid <= 1'b0;
        serving_first <= 1'b0;
        serving_request_count = 0;
        serving_busy = 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------
  // Delivery figure: first CRS beat to the last beat of a PDCCH phase
  // ---------------------------------------------------------------------

  int figure_target;
  longint figure_limit;
  longint figure_worst;

  initial begin
    figure_target = 0;
    figure_limit = 0;
    figure_worst = -1;
  end

  always @(posedge core_clk) begin
    if (figure_target > 0 && beat_index >= figure_target) begin
      if (figure_start < 0) begin
        fail("delivery figure has no start mark");
      end else begin
        $display("bench: delivery in %0d cycles", beat_cycle[figure_target - 1] - figure_start);
        if (beat_cycle[figure_target - 1] - figure_start > figure_worst) begin
          figure_worst = beat_cycle[figure_target - 1] - figure_start;
        end
      end
      figure_target = 0;
    end
  end

  // ---------------------------------------------------------------------
  // Fabric reset timed in core cycles
  // ---------------------------------------------------------------------

  int fabric_reset_request;
  int fabric_reset_flag;

  initial begin
    fabric_reset_request = 0;
    fabric_reset_flag = -1;
    forever begin
      step_core();
      if (fabric_reset_request > 0) begin
        fabric_rst_n <= 1'b0;
        repeat (fabric_reset_request) step_core();
        fabric_rst_n <= 1'b1;
        if (fabric_reset_flag >= 0) begin
          flags[fabric_reset_flag] = 1'b1;
        end
        fabric_reset_request = 0;
      end
    end
  end

  // ---------------------------------------------------------------------
  // Core stream: tones, estimates, resets and waits
  // ---------------------------------------------------------------------

  int tone_pointer;

  task automatic drive_symbol(input logic [3:0] symbol, input logic [3:0] subframe, input logic resume,
                              input int count, input int gap_percent, input int gap_length);
    int gap;
    for (int i = 0; i < count; i++) begin

      // Optional gap inside the burst
      if (gap_percent > 0 && i > 0 && (next_random(core_random_state) % 100) < gap_percent) begin
        gap = 1 + int'(next_random(core_random_state) % (gap_length > 0 ? gap_length : 1));
        tone_valid <= 1'b0;
        tone_first <= 1'b0;
        repeat (gap) step_core();
      end

      tone_valid <= 1'b1;
      tone_first <= (i == 0) && !resume;
      tone_symbol <= symbol;
      tone_subframe <= subframe;
      tone_data <= tone_memory[tone_pointer];
      tone_pointer = tone_pointer + 1;
      step_core();
    end
    tone_valid <= 1'b0;
    tone_first <= 1'b0;
  endtask

  initial begin
    logic [127:0] op;
    logic [7:0] code;
    logic [23:0] a;
    logic [31:0] b;
    logic [31:0] c;
    logic [31:0] d;
    int target;

    tone_pointer = 0;
    core_pc = 0;
    tone_valid = 1'b0;
    tone_first = 1'b0;
    tone_symbol = '0;
    tone_subframe = '0;
    tone_data = '0;
    scan_en = 1'b0;
    scan_in = '0;
    core_rst_n = 1'b0;

    // Power-up reset of the core
    repeat (2) step_core();
    repeat (20) step_core();
    core_rst_n <= 1'b1;
    step_core();
    flags[PowerUpFlag] = 1'b1;

    forever begin
      op = core_ops[core_pc];
      code = op[127:120];
      a = op[119:96];
      b = op[95:64];
      c = op[63:32];
      d = op[31:0];
      core_pc = core_pc + 1;
      case (code)
        CoreTone: begin
          drive_symbol(a[3:0], a[7:4], a[8], int'(b), int'(c), int'(d));
        end
        CoreServing: begin
          while (serving_busy || serving_request_count > 0) step_core();
          serving_request_kind = a[0];
          serving_request_mark = a[1];
          serving_request_gap = int'(c);
          serving_request_cycle = a[3] ? core_cycle + 2 : 0;
          serving_request_count = int'(b);
          if (a[2]) begin
            step_core();
            while (serving_busy || serving_request_count > 0) step_core();
          end
        end
        CoreWaitServing: begin
          while (serving_busy || serving_request_count > 0) step_core();
        end
        CoreIdle: begin
          repeat (int'(b)) step_core();
        end
        CoreReset: begin
          $display("bench: core reset for %0d cycles at core cycle %0d", b, core_cycle);
          core_rst_n <= 1'b0;
          repeat (int'(b)) step_core();
          core_rst_n <= 1'b1;
          if (a[8]) begin
            flags[a[7:0]] = 1'b1;
          end
        end
        CoreFabricReset: begin
          $display("bench: fabric reset for %0d core cycles at core cycle %0d", b, core_cycle);
          fabric_reset_request = int'(b);
          fabric_reset_flag = a[8] ? int'(a[7:0]) : -1;
        end
        CoreReady: begin
          ready_mode = int'(a[1:0]);
          ready_percent = int'(b);
        end
        CoreSignal: begin
          flags[a[7:0]] = 1'b1;
        end
        CoreWaitFlag: begin
          while (!flags[a[7:0]]) step_core();
        end
        CoreWaitBeats: begin
          while (beat_index < int'(b)) step_core();
        end
        CoreFigure: begin
          figure_target = int'(b);
          figure_limit = longint'(c);
        end
        CoreCut: begin
          target = beat_index;
          while (target < expect_count && !expect_memory[target][36]) target++;
          $display("bench: %0d beats of the interrupted phase skipped", target - beat_index);
          beat_index = target;
        end
        CoreQuiet: begin
          // No beat may arrive in this window
          target = beat_index;
          repeat (int'(b)) step_core();
          if (beat_index != target) begin
            fail($sformatf("%0d soft beats in a quiet window", beat_index - target));
          end
        end
        CoreEnd: begin
          while (beat_index < expect_count) step_core();
          repeat (int'(b)) step_core();
          if (figure_target > 0) begin
            fail("delivery figure never completed");
          end
          if (figure_worst >= 0) begin
            $display("FIGURE delivery_cycles %0d", figure_worst);
            if (figure_worst > figure_limit) begin
              fail($sformatf("delivery took %0d cycles, limit %0d", figure_worst, figure_limit));
            end
          end
          $display("bench: core stream done at core cycle %0d", core_cycle);
          core_done = 1'b1;
          break;
        end
        default: begin
          fail($sformatf("unknown core operation %02h at %0d", code, core_pc - 1));
          core_done = 1'b1;
          break;
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------
  // AHB-Lite master
  // ---------------------------------------------------------------------

  // Transfers of one pipelined sequence
  logic [11:0] transfer_address [MaxBurst];
  logic transfer_write [MaxBurst];
  logic transfer_self [MaxBurst];
  logic transfer_busy [MaxBurst];
  logic [1:0] transfer_type [MaxBurst];
  logic [2:0] transfer_size [MaxBurst];
  logic [2:0] transfer_burst [MaxBurst];
  logic [31:0] transfer_data [MaxBurst];
  int transfer_wait [MaxBurst];
  logic transfer_response [MaxBurst];
  logic [31:0] transfer_read_data [MaxBurst];

  // Bus ready: our data phase uses the slave's ready, another slave's its own wait states
  logic data_phase_self;
  logic other_ready;

  assign ahb_hready = data_phase_self ? ahb_hreadyout : other_ready;

  initial begin
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = TransIdle;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hburst = 3'd0;
    ahb_hprot = 4'b0011;
    ahb_hwdata = '0;
    data_phase_self = 1'b0;
    other_ready = 1'b1;
  end

  // Run transfers 0 .. count-1 back to back, address phase of one over the data phase of the last
  task automatic run_transfers(input int count);
    int next;
    int data_index;
    int wait_left;
    logic data_valid;
    logic error_first_seen;
    logic bus_ready;

    next = 0;
    data_valid = 1'b0;
    data_index = 0;
    wait_left = 0;
    error_first_seen = 1'b0;
    while (next < count || data_valid) begin

      // Address phase
      if (next < count) begin
        ahb_hsel <= transfer_self[next];
        ahb_haddr <= transfer_address[next];
        ahb_htrans <= transfer_busy[next] ? (transfer_type[next] == TransSeq ? TransBusy : TransIdle) : transfer_type[next];
        ahb_hwrite <= transfer_write[next];
        ahb_hsize <= transfer_size[next];
        ahb_hburst <= transfer_burst[next];
      end else begin
        ahb_hsel <= 1'b0;
        ahb_htrans <= TransIdle;
      end

      // Data phase
      if (data_valid) begin
        ahb_hwdata <= transfer_write[data_index] ? transfer_data[data_index] : 32'h0;
        data_phase_self <= transfer_self[data_index];
        other_ready <= transfer_self[data_index] ? 1'b1 : (wait_left == 0);
      end else begin
        data_phase_self <= 1'b0;
        other_ready <= 1'b1;
      end

      @(posedge fabric_clk);
      bus_ready = ahb_hready;

      // Complete the data phase
      if (data_valid) begin
        if (transfer_self[data_index]) begin
          if ($isunknown(ahb_hreadyout) || $isunknown(ahb_hresp)) begin
            fail("ahb_hreadyout or ahb_hresp unknown in a data phase");
          end
          if (ahb_hresp === 1'b1 && ahb_hreadyout === 1'b0) begin
            error_first_seen = 1'b1;
          end
          if (bus_ready === 1'b1) begin
            transfer_response[data_index] = ahb_hresp;
            transfer_read_data[data_index] = ahb_hrdata;
            if (ahb_hresp === 1'b1 && !error_first_seen) begin
              fail($sformatf("one-cycle ERROR response at %03h", transfer_address[data_index]));
            end
            error_first_seen = 1'b0;
            data_valid = 1'b0;
          end
        end else begin
          if (wait_left > 0) begin
            wait_left = wait_left - 1;
          end else begin
            data_valid = 1'b0;
          end
        end
      end

      // Accept the address phase
      if (next < count && bus_ready === 1'b1 && !data_valid) begin
        if (!transfer_busy[next]) begin
          data_valid = 1'b1;
          data_index = next;
          wait_left = transfer_wait[next];
        end
        next = next + 1;
      end else if (next < count && bus_ready === 1'b1 && data_valid) begin
        fail("bench: address phase accepted while a data phase is open");
      end
      #(DriveDelay);
    end
    ahb_hsel <= 1'b0;
    ahb_htrans <= TransIdle;
    data_phase_self <= 1'b0;
    other_ready <= 1'b1;
  endtask

  // One transfer on its own
  task automatic single_transfer(input logic write, input logic [11:0] address, input logic [31:0] data,
                                 input logic [2:0] size, output logic response, output logic [31:0] read_data);
    transfer_address[0] = address;
    transfer_write[0] = write;
    transfer_self[0] = 1'b1;
    transfer_busy[0] = 1'b0;
    transfer_type[0] = TransNonseq;
    transfer_size[0] = size;
    transfer_burst[0] = 3'd0;
    transfer_data[0] = data;
    transfer_wait[0] = 0;
    run_transfers(1);
    response = transfer_response[0];
    read_data = transfer_read_data[0];
    step_fabric();
  endtask

  // Check one response against the case
  function automatic void check_response(input int position, input logic [11:0] address, input int wanted,
                                         input logic response);
    if (wanted == RespOkay && response !== 1'b0) begin
      fail($sformatf("fabric op %0d: ERROR from %03h, expected OKAY", position, address));
    end
    if (wanted == RespError && response !== 1'b1) begin
      fail($sformatf("fabric op %0d: OKAY from %03h, expected ERROR", position, address));
    end
  endfunction

  // Fabric stream
  initial begin
    logic [127:0] op;
    logic [7:0] code;
    logic [23:0] a;
    logic [31:0] b;
    logic [31:0] c;
    logic [31:0] d;
    logic response;
    logic [31:0] read_data;
    int tries;
    int count;
    int first;

    fabric_pc = 0;
    fabric_rst_n = 1'b0;

    // Power-up reset of the fabric side
    repeat (10) step_fabric();
    fabric_rst_n <= 1'b1;
    repeat (2) step_fabric();
    wait (flags[PowerUpFlag]);
    step_fabric();

    forever begin
      op = fabric_ops[fabric_pc];
      code = op[127:120];
      a = op[119:96];
      b = op[95:64];
      c = op[63:32];
      d = op[31:0];
      fabric_pc = fabric_pc + 1;
      case (code)
        FabricWrite: begin
          tries = 0;
          do begin
            single_transfer(1'b1, a[11:0], b, a[18:16] == 3'd0 ? 3'd2 : a[18:16] - 3'd1, response, read_data);
            tries = tries + 1;
          end while (a[14] && response === 1'b1 && tries < int'(c));
          check_response(fabric_pc - 1, a[11:0], int'(a[13:12]), response);
          if (a[11:0] == 12'h030 && b[0] && response === 1'b0) begin
            configured_expected = 1'b1;
          end
        end
        FabricRead: begin
          single_transfer(1'b0, a[11:0], 32'h0, a[18:16] == 3'd0 ? 3'd2 : a[18:16] - 3'd1, response, read_data);
          check_response(fabric_pc - 1, a[11:0], int'(a[13:12]), response);
          if (response === 1'b0 && ((read_data ^ b) & c) != 0) begin
            fail($sformatf("fabric op %0d: read %03h gave %08h, expected %08h under mask %08h",
                           fabric_pc - 1, a[11:0], read_data, b, c));
          end
        end
        FabricPoll: begin
          tries = 0;
          do begin
            single_transfer(1'b0, a[11:0], 32'h0, 3'd2, response, read_data);
            tries = tries + 1;
            if (response !== 1'b0 || ((read_data ^ b) & c) != 0) begin
              repeat (8) step_fabric();
            end
          end while ((response !== 1'b0 || ((read_data ^ b) & c) != 0) && tries < int'(d));
          if (response !== 1'b0 || ((read_data ^ b) & c) != 0) begin
            fail($sformatf("fabric op %0d: poll of %03h never gave %08h under mask %08h (last %08h)",
                           fabric_pc - 1, a[11:0], b, c, read_data));
          end
        end
        FabricIdle: begin
          repeat (int'(b)) step_fabric();
        end
        FabricSignal: begin
          flags[a[7:0]] = 1'b1;
        end
        FabricWaitFlag: begin
          while (!flags[a[7:0]]) step_fabric();
        end
        FabricWaitBeats: begin
          while (beat_index < int'(b)) step_fabric();
        end
        FabricReset: begin
          $display("bench: fabric reset for %0d fabric cycles", b);
          fabric_rst_n <= 1'b0;
          repeat (int'(b)) step_fabric();
          fabric_rst_n <= 1'b1;
        end
        FabricBurst, FabricBeat, FabricOther: begin

          // Gather a pipelined sequence of transfers
          count = 0;
          first = fabric_pc - 1;
          fabric_pc = first;
          while (count < MaxBurst
                 && (fabric_ops[fabric_pc][127:120] == FabricBurst
                     || fabric_ops[fabric_pc][127:120] == FabricBeat
                     || fabric_ops[fabric_pc][127:120] == FabricOther)) begin
            op = fabric_ops[fabric_pc];
            a = op[119:96];
            b = op[95:64];
            transfer_address[count] = a[11:0];
            transfer_write[count] = a[15];
            transfer_self[count] = op[127:120] != FabricOther;
            transfer_busy[count] = a[19];
            transfer_type[count] = a[20] ? TransSeq : TransNonseq;
            transfer_size[count] = a[18:16] == 3'd0 ? 3'd2 : a[18:16] - 3'd1;
            transfer_burst[count] = a[23:21];
            transfer_data[count] = b;
            transfer_wait[count] = int'(op[31:0]);
            count = count + 1;
            fabric_pc = fabric_pc + 1;
          end
          run_transfers(count);
          step_fabric();

          // Check responses and read data
          for (int i = 0; i < count; i++) begin
            op = fabric_ops[first + i];
            a = op[119:96];
            b = op[95:64];
            c = op[63:32];
            if (op[127:120] != FabricOther && !a[19]) begin
              check_response(first + i, a[11:0], int'(a[13:12]), transfer_response[i]);
              if (!a[15] && transfer_response[i] === 1'b0 && ((transfer_read_data[i] ^ b) & c) != 0) begin
                fail($sformatf("fabric op %0d: burst read %03h gave %08h, expected %08h under mask %08h",
                               first + i, a[11:0], transfer_read_data[i], b, c));
              end
              if (a[15] && a[11:0] == 12'h030 && b[0] && transfer_response[i] === 1'b0) begin
                configured_expected = 1'b1;
              end
            end
          end
        end
        FabricWatch: begin

          // Read one address in back-to-back transfers
          count = int'(a[23:16]);
          if (count < 2 || count > MaxBurst) begin
            fail($sformatf("fabric op %0d: watch of %0d reads", fabric_pc - 1, count));
            count = 0;
          end
          for (int i = 0; i < count; i++) begin
            transfer_address[i] = a[11:0];
            transfer_write[i] = 1'b0;
            transfer_self[i] = 1'b1;
            transfer_busy[i] = 1'b0;
            transfer_type[i] = TransNonseq;
            transfer_size[i] = 3'd2;
            transfer_burst[i] = 3'd0;
            transfer_data[i] = 32'h0;
            transfer_wait[i] = 0;
          end
          $display("bench: watch of %03h, %0d reads from fabric cycle %0d", a[11:0], count, fabric_cycle);
          run_transfers(count);
          step_fabric();

          // Check every read from the first whose trigger bits are clear
          first = -1;
          for (int i = 0; i < count; i++) begin
            if (transfer_response[i] !== 1'b0) begin
              fail($sformatf("fabric op %0d: watch read %0d of %03h got ERROR", fabric_pc - 1, i, a[11:0]));
            end else begin
              if (first < 0 && (transfer_read_data[i] & d) == 0) begin
                first = i;
              end
              if (first >= 0 && ((transfer_read_data[i] ^ b) & c) != 0) begin
                fail($sformatf("fabric op %0d: watch read %0d of %03h gave %08h, expected %08h under mask %08h",
                               fabric_pc - 1, i, a[11:0], transfer_read_data[i], b, c));
              end
            end
          end
          if (count > 0 && first < 0) begin
            fail($sformatf("fabric op %0d: no watch read of %03h had bits %08h clear", fabric_pc - 1, a[11:0], d));
          end else if (first == 0) begin
            fail($sformatf("fabric op %0d: bits %08h of %03h were already clear at the first watch read",
                           fabric_pc - 1, d, a[11:0]));
          end else if (first > 0) begin
            $display("bench: watch of %03h: %08h before read %0d, checked from there to read %0d",
                     a[11:0], transfer_read_data[first - 1], first, count - 1);
          end
        end
        FabricEnd: begin
          $display("bench: fabric stream done at fabric cycle %0d", fabric_cycle);
          fabric_done = 1'b1;
          break;
        end
        default: begin
          fail($sformatf("unknown fabric operation %02h at %0d", code, fabric_pc - 1));
          fabric_done = 1'b1;
          break;
        end
      endcase
    end
  end

endmodule
