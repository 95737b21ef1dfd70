diff -ru a/rtl/candidate_combiner.sv b/rtl/candidate_combiner.sv
--- a/rtl/candidate_combiner.sv
+++ b/rtl/candidate_combiner.sv
@@ -61,6 +61,8 @@
   logic phase_ue_enable;
   logic [1:0] phase_pair_code;
   logic [5:0][3:0] phase_candidates;
+  logic [2:0] pdcch_carrier;
+  logic [2:0] epdcch_carrier;
 
   // Candidate list
   logic candidate_valid;
@@ -171,6 +173,10 @@
   assign {phase_rnti, phase_subframe, phase_common_enable, phase_ue_enable, phase_pair_code, phase_candidates}
     = phase_fields;
 
+  // Take n_CI from each channel's copy, 0 while the enable is clear
+  assign pdcch_carrier = pdcch_config.carrier_indicator_enable ? pdcch_config.carrier_indicator : 3'd0;
+  assign epdcch_carrier = epdcch_config.carrier_indicator_enable ? epdcch_config.carrier_indicator : 3'd0;
+
   // End when the list is done and the last beat has left
   assign phase_end = active & ~list_start & list_finished & ~|slot_filled & ~|slot_requested & ~gather_pending
                    & request_ready & ~beat_valid & dematcher_idle & output_empty;
@@ -198,6 +204,8 @@
     .ue_enable       (phase_ue_enable),
     .pair_code       (phase_pair_code),
     .epdcch_counts   (phase_candidates),
+    .pdcch_carrier   (pdcch_carrier),
+    .epdcch_carrier  (epdcch_carrier),
     .candidate_valid (candidate_valid),
     .candidate_ready (candidate_ready),
     .candidate_space (candidate_space),
@@ -307,6 +315,8 @@
       if (epdcch_copy[11 + part]) begin
         length_choice[part] = gather_size_copy[part] ? epdcch_config.epdcch_dci_size_2
                                                      : epdcch_config.epdcch_dci_size_1;
+      end else if (!gather_size_copy[part] && gather_space == SpaceCommon && pdcch_config.carrier_indicator_enable) begin
+        length_choice[part] = pdcch_config.common_dci_size_1;
       end else if (!gather_size_copy[part]) begin
         length_choice[part] = pdcch_config.dci_size_1;
       end else if (gather_space == SpaceCommon) begin
diff -ru a/rtl/pdcch_pkg.sv b/rtl/pdcch_pkg.sv
--- a/rtl/pdcch_pkg.sv
+++ b/rtl/pdcch_pkg.sv
@@ -23,6 +23,9 @@
 
   // Committed configuration
   typedef struct packed {
+    logic [2:0] carrier_indicator;
+    logic carrier_indicator_enable;
+    logic [6:0] common_dci_size_1;
     logic [6:0] n_rb;
     logic [8:0] serving_cell_id;
     logic [1:0] phich_ng;
diff -ru a/rtl/register_file.sv b/rtl/register_file.sv
--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -50,6 +50,7 @@
   localparam logic [9:0] WordPrbLow = 10'd8;
   localparam logic [9:0] WordPrbHigh = 10'd9;
   localparam logic [9:0] WordCandidates = 10'd10;
+  localparam logic [9:0] WordCarrier = 10'd11;
   localparam logic [9:0] WordCommit = 10'd12;
   localparam logic [9:0] WordSubframe = 10'd13;
   localparam logic [9:0] WordStatus = 10'd16;
@@ -101,6 +102,7 @@
     if (value.common_enable && !size_valid(value.dci_size_common)) valid = 1'b0;
     if (value.ue_enable && !size_valid(value.dci_size_1)) valid = 1'b0;
     if (value.ue_enable && !size_valid(value.dci_size_2)) valid = 1'b0;
+    if (value.carrier_indicator_enable && value.common_enable && !size_valid(value.common_dci_size_1)) valid = 1'b0;
 
     if (value.epdcch_pair_code == 2'd3) valid = 1'b0;
 
@@ -210,6 +212,12 @@
           end
           staging_write = 1'b1;
         end
+        WordCarrier: begin
+          staging_next.carrier_indicator = ahb_hwdata[2:0];
+          staging_next.carrier_indicator_enable = ahb_hwdata[8];
+          staging_next.common_dci_size_1 = ahb_hwdata[22:16];
+          staging_write = 1'b1;
+        end
         default: staging_write = 1'b0;
       endcase
     end
@@ -367,7 +375,7 @@
     case (word)
       WordId, WordStatus, WordPhases: read_only = 1'b1;
       WordCell, WordAggressor1, WordAggressor2, WordEstimator, WordPdcch: read_only = 1'b0;
-      WordEpdcch, WordEpdcchSizes, WordPrbLow, WordPrbHigh, WordCandidates: read_only = 1'b0;
+      WordEpdcch, WordEpdcchSizes, WordPrbLow, WordPrbHigh, WordCandidates, WordCarrier: read_only = 1'b0;
       WordCommit, WordSubframe, WordEvents: read_only = 1'b0;
       default: mapped = 1'b0;
     endcase
@@ -447,6 +455,11 @@
           read_value[4*level +: 4] = staging_next.epdcch_candidates[level];
         end
       end
+      WordCarrier: begin
+        read_value[2:0] = staging_next.carrier_indicator;
+        read_value[8] = staging_next.carrier_indicator_enable;
+        read_value[22:16] = staging_next.common_dci_size_1;
+      end
       WordCommit: read_value[0] = commit_busy;
       WordSubframe: begin
         read_value[3:0] = record_next.subframe;
diff -ru a/rtl/search_space.sv b/rtl/search_space.sv
--- a/rtl/search_space.sv
+++ b/rtl/search_space.sv
@@ -15,6 +15,8 @@
   input  logic            ue_enable,
   input  logic [1:0]      pair_code,
   input  logic [5:0][3:0] epdcch_counts,
+  input  logic [2:0]      pdcch_carrier,
+  input  logic [2:0]      epdcch_carrier,
 
   // Candidates in decode order
   output logic            candidate_valid,
@@ -164,14 +166,19 @@
   assign level_used = entry_enable && entry_size != 7'd0 && entry_count != 4'd0;
   assign level_ready = !hash_busy || entry_space == pdcch_pkg::SpaceCommon;
 
-  // Divide (Y + m) by the level size, or m times the level size by M
+  // Offset the UE-specific space by M(L) n_CI, with M(L) the level's count
+  logic [5:0] carrier_offset;
+
+  assign carrier_offset = entry_copy[3] < 3'd4 ? 6'(pdcch_carrier) * 6'd6 : 6'(pdcch_carrier) * 6'd2;
+
+  // Divide (Y + m + M(L) n_CI) by the level size, or m times the level size by M
   assign size_shift = 3'd3 + 3'(pair_code) - entry;
 
   always_comb begin
     if (epdcch_copy[1]) begin
       dividend = 17'(index) << size_shift;
     end else begin
-      dividend = (entry_space == pdcch_pkg::SpaceCommon ? 17'd0 : hash) + 17'(index);
+      dividend = (entry_space == pdcch_pkg::SpaceCommon ? 17'd0 : hash + 17'(carrier_offset)) + 17'(index);
     end
     if (epdcch_copy[4]) begin
       divisor = 7'(entry_count);
@@ -267,7 +274,7 @@
   logic [6:0] epdcch_first;
   logic [6:0] pdcch_first;
 
-  assign epdcch_first = 7'(5'(hash[4:0] + quotient[4:0]) & 5'(entry_size - 7'd1)) << entry_level;
+  assign epdcch_first = 7'(5'(hash[4:0] + quotient[4:0] + 5'(epdcch_carrier)) & 5'(entry_size - 7'd1)) << entry_level;
   assign pdcch_first = remainder << entry_level;
   assign candidate_first[3:0] = epdcch_copy[2] ? epdcch_first[3:0] : pdcch_first[3:0];
   assign candidate_first[6:4] = epdcch_copy[6] ? epdcch_first[6:4] : pdcch_first[6:4];
