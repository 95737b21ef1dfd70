// Circular soft buffer

module soft_buffer #(
  parameter int ENTRIES = 80,
  parameter int LANES = 16,
  parameter int LLR_WIDTH = 8,
  parameter int SUM_WIDTH = 12
) (
  input  logic                                clk,
  input  logic                                scan_en,

  // Beat write, one-hot over the groups of LANES entries in the three banks
  input  logic                                write_valid,
  input  logic [3*ENTRIES/LANES-1:0]          write_select,
  input  logic [LANES-1:0][1:0][3*ENTRIES/LANES-1:0] sum_select,
  input  logic [LANES-1:0][LLR_WIDTH-1:0]     write_data,

  // One entry of each bank
  input  logic [6:0]                          read_address,
  output logic [2:0][SUM_WIDTH-1:0]           read_data
);

  localparam int Groups = ENTRIES / LANES;
  localparam logic signed [SUM_WIDTH-1:0] SumMax = {1'b0, {(SUM_WIDTH-1){1'b1}}};
  localparam logic signed [SUM_WIDTH-1:0] SumMin = {1'b1, {(SUM_WIDTH-1){1'b0}}};

  logic [2:0][ENTRIES-1:0][SUM_WIDTH-1:0] sums;
  logic [LANES-1:0][SUM_WIDTH-1:0] old_sums;
  logic [LANES-1:0][SUM_WIDTH-1:0] new_sums;

  // Accumulate each lane
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic signed [SUM_WIDTH:0] total;

    // Select the addressed group, none in the first pass, with a select
    // copy for each half of each lane
    always_comb begin
      old_sums[lane] = '0;
      for (int bank = 0; bank < 3; bank++) begin
        for (int group = 0; group < Groups; group++) begin
          for (int bit_index = 0; bit_index < SUM_WIDTH; bit_index++) begin
            old_sums[lane][bit_index] = old_sums[lane][bit_index]
                                      | (sum_select[lane][bit_index * 2 / SUM_WIDTH][Groups * bank + group]
                                         & sums[bank][LANES * group + lane][bit_index]);
          end
        end
      end
    end

    assign total = $signed({old_sums[lane][SUM_WIDTH-1], old_sums[lane]})
                 + $signed({{(SUM_WIDTH-LLR_WIDTH+1){write_data[lane][LLR_WIDTH-1]}}, write_data[lane]});

    // Add to the old sum, or to 0 in the first pass, which cannot overflow
    always_comb begin
      if (total[SUM_WIDTH] != total[SUM_WIDTH-1]) begin
        new_sums[lane] = total[SUM_WIDTH] ? SumMin : SumMax;
      end else begin
        new_sums[lane] = total[SUM_WIDTH-1:0];
      end
    end
  end

  // Write whole groups, each behind its own clock gate. Lanes past the end
  // of a beat carry 0, so they keep their sum or fill entries never read.
  for (genvar bank = 0; bank < 3; bank++) begin : g_bank
    for (genvar group = 0; group < Groups; group++) begin : g_group
      logic group_clk;

      clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (write_valid & write_select[Groups * bank + group]),
        .test_enable (scan_en),
        .gated_clk   (group_clk)
      );

      logic [LANES-1:0][SUM_WIDTH-1:0] group_sums;

      always_ff @(posedge group_clk) begin
        group_sums <= new_sums;
      end

      assign sums[bank][LANES * group +: LANES] = group_sums;
    end

    // Read one entry
    always_comb begin
      read_data[bank] = '0;
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (read_address == 7'(entry)) begin
          read_data[bank] = sums[bank][entry];
        end
      end
    end
  end

endmodule
