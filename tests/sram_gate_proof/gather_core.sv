// Proof core: LLR gather reads

module gather_core (
  input  logic          clk,
  input  logic [1023:0] free,
  output logic          bad
);

  // Free inputs of the unit, new in every cycle
  typedef struct packed {
    logic reset;
    logic abort;
    logic request_valid;
    logic request_epdcch;
    logic request_buffer;
    logic [8:0] request_word;
    logic request_offset;
    logic [8:0] request_reads;
    logic [10:0] request_total;
    logic [6:0] request_length;
    logic beat_ready;
  } free_t;

  free_t inputs;

  assign inputs = free[$bits(free_t)-1:0];

  logic starting;
  logic [1:0] llr_read_enable;
  logic [1:0] llr_read_access_next;

  llr_gather #(
    .LANES     (16),
    .LLR_WIDTH (8),
    .DEPTH     (4)
  ) u_llr_gather (
    .clk                  (clk),
    .reset                (inputs.reset || starting),
    .abort                (inputs.abort),
    .scan_en              (1'b0),
    .request_valid        (inputs.request_valid),
    .request_ready        (),
    .request_epdcch       (inputs.request_epdcch),
    .request_buffer       (inputs.request_buffer),
    .request_word         (inputs.request_word),
    .request_offset       (inputs.request_offset),
    .request_reads        (inputs.request_reads),
    .request_total        (inputs.request_total),
    .request_length       (inputs.request_length),
    .request_tag          (10'd0),
    .done                 (),
    .llr_read_enable      (llr_read_enable),
    .llr_read_address     (),
    .llr_read_data        ('0),
    .llr_read_access_next (llr_read_access_next),
    .beat_valid           (),
    .beat_ready           (inputs.beat_ready),
    .beat_start           (),
    .beat_final           (),
    .beat_bank            (),
    .beat_group           (),
    .beat_select          (),
    .beat_sum_select_copy (),
    .beat_count           (),
    .beat_first           (),
    .beat_data_copy       (),
    .beat_length          (),
    .beat_tag             ()
  );

  access_check #(
    .WIDTH (2)
  ) u_access_check (
    .clk         (clk),
    .enable      (llr_read_enable),
    .access_next (llr_read_access_next),
    .starting    (starting),
    .bad         (bad)
  );

endmodule
