// Core configuration shadow

module config_shadow
  import pdcch_pkg::*;
(
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,

  // Commit crossing
  input  logic             commit_request,
  input  config_t          commit_config,
  output logic             commit_acknowledge,

  // Subframe record crossing
  input  logic             record_request,
  input  subframe_record_t record_bus,
  output logic             record_acknowledge,

  // Status crossing
  output logic             status_request,
  output logic [20:0]      status_bus,
  input  logic             status_acknowledge,
  output logic             core_active,

  // Shadow
  input  logic             symbol_start,
  input  logic [3:0]       symbol_index,
  output logic             configured,
  output logic             shadow_ready,
  output config_t          tone_config,
  output logic             estimator_restart,
  output logic             band_change,

  // Record towards the sequencer
  output logic             subframe_record_valid,
  output subframe_record_t subframe_record,
  input  logic             subframe_record_taken,

  // Status sources
  input  logic             aggressor_valid,
  input  logic             pdcch_abandoned,
  input  logic             epdcch_abandoned,
  input  logic             record_stale,
  input  logic             pdcch_completed,
  input  logic             epdcch_completed
);

  // Synchronize the fabric side
  logic commit_request_sync;
  logic record_request_sync;
  logic status_acknowledge_sync;

  synchronizer #(.WIDTH(3)) u_fabric_sync (
    .clk (clk),
    .d   ({commit_request, record_request, status_acknowledge}),
    .q   ({commit_request_sync, record_request_sync, status_acknowledge_sync})
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      core_active <= 1'b0;
    end else begin
      core_active <= 1'b1;
    end
  end

  // Commit acknowledge follows the request
  logic commit_capture;

  assign commit_capture = commit_request_sync & ~commit_acknowledge;

  always_ff @(posedge clk) begin
    if (reset) begin
      commit_acknowledge <= 1'b0;
    end else begin
      commit_acknowledge <= commit_request_sync;
    end
  end

  // Copy the held bus into core staging
  config_t staging;
  logic staging_valid;
  logic staging_clk;

  clock_gate u_staging_gate (
    .clk         (clk),
    .enable      (commit_capture),
    .test_enable (scan_en),
    .gated_clk   (staging_clk)
  );

  always_ff @(posedge staging_clk) begin
    staging <= commit_config;
  end

  // Load the shadow at a subframe start
  logic subframe_start;
  logic shadow_load;
  logic cell_change;
  logic shadow_clk;

  assign subframe_start = symbol_start & (symbol_index == 4'd0);
  assign shadow_load = subframe_start & staging_valid;
  assign shadow_ready = configured | staging_valid;

  // A load that changes n_rb moves the REG word bases
  assign band_change = shadow_load & (staging.n_rb != tone_config.n_rb);

  assign cell_change = (staging.n_rb != tone_config.n_rb)
                     | (staging.serving_cell_id != tone_config.serving_cell_id)
                     | (staging.aggressor_1_id != tone_config.aggressor_1_id)
                     | (staging.aggressor_1_enable != tone_config.aggressor_1_enable)
                     | (staging.aggressor_2_id != tone_config.aggressor_2_id)
                     | (staging.aggressor_2_enable != tone_config.aggressor_2_enable);

  always_ff @(posedge clk) begin
    if (reset) begin
      staging_valid <= 1'b0;
    end else begin
      staging_valid <= commit_capture | (staging_valid & ~subframe_start);
    end
  end

  clock_gate u_shadow_gate (
    .clk         (clk),
    .enable      (shadow_load | reset),
    .test_enable (scan_en),
    .gated_clk   (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    if (reset) begin
      tone_config <= '0;
    end else begin
      tone_config <= staging;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      configured <= 1'b0;
      estimator_restart <= 1'b0;
    end else begin
      configured <= configured | shadow_load;
      estimator_restart <= shadow_load & (cell_change | ~configured);
    end
  end

  // Hold a record until the sequencer takes or discards it
  logic record_capture;

  assign record_capture = record_request_sync & ~record_acknowledge & ~subframe_record_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      subframe_record_valid <= 1'b0;
      subframe_record <= '0;
      record_acknowledge <= 1'b0;
    end else if (record_capture) begin
      subframe_record_valid <= 1'b1;
      subframe_record <= record_bus;
    end else if (subframe_record_valid && subframe_record_taken) begin
      subframe_record_valid <= 1'b0;
      record_acknowledge <= 1'b1;
    end else if (!record_request_sync) begin
      record_acknowledge <= 1'b0;
    end
  end

  // Phase counts
  logic [7:0] pdcch_count;
  logic [7:0] epdcch_count;

  always_ff @(posedge clk) begin
    if (reset) begin
      pdcch_count <= '0;
      epdcch_count <= '0;
    end else begin
      pdcch_count <= pdcch_count + 8'(pdcch_completed);
      epdcch_count <= epdcch_count + 8'(epdcch_completed);
    end
  end

  // Load the status bus whenever the handshake is idle
  logic [2:0] new_events;
  logic [2:0] pending_events;
  logic status_load;

  assign new_events = {record_stale, epdcch_abandoned, pdcch_abandoned};
  assign status_load = ~status_request & ~status_acknowledge_sync;

  always_ff @(posedge clk) begin
    if (reset) begin
      status_request <= 1'b0;
      status_bus <= '0;
      pending_events <= '0;
    end else if (status_load) begin
      status_request <= 1'b1;
      status_bus[2:0] <= pending_events | new_events;
      status_bus[10:3] <= pdcch_count;
      status_bus[18:11] <= epdcch_count;
      status_bus[19] <= configured;
      status_bus[20] <= aggressor_valid;
      pending_events <= '0;
    end else begin
      pending_events <= pending_events | new_events;
      if (status_acknowledge_sync) begin
        status_request <= 1'b0;
      end
    end
  end

endmodule
