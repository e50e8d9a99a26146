// Histogram bank: three ways that serve eight position bins of a superlayer.
module hist_bank #(
  parameter int BANK        = 0,
  parameter int QUEUE_DEPTH = 16
) (
  input  logic                 clk,
  input  logic                 rst,

  input  logic [1:0]           push_valid,
  input  logic [1:0][4:0]      push_way,
  input  logic [1:0][9:0]      push_head,
  input  logic [1:0][63:0]     push_mask,
  output logic [2:0][1:0]      nearly_full,
  input  logic                 flush,

  input  logic [24:0]          schedule_next,   // voted schedule of the next cycle
  input  logic                 sweep_busy_next,

  output logic [2:0]           vote_in_r,
  input  logic [2:0][1:0]      inject_flip,

  output logic [2:0]           scan_valid,
  output logic [2:0][3:0]      scan_pg,
  output logic [2:0][1:0]      scan_layer,
  output logic [2:0][63:0]     scan_flags,

  output logic [2:0]           evt_late,
  output logic [2:0]           evt_corrected,
  output logic [2:0]           evt_uncorrectable
);

  // SCHEDULE COPY
  // Registered behind the voters, so the voters are not in the issue path.
  // Synthesis merges the identical copies of the eight banks into one.
  logic [24:0] schedule;
  logic        sweep_busy;
  logic [2:0]  scan_cycle;
  logic [4:0]  scan_group, next_group;
  logic [11:0] scan_rotation;

  always_ff @(posedge clk) begin
    schedule   <= schedule_next;
    sweep_busy <= sweep_busy_next;
  end

  assign {scan_cycle, scan_group, scan_rotation, next_group} = schedule;

  // WAYS
  for (genvar i = 0; i < 3; i++) begin : g_way
    hist_way #(.WAY(3 * BANK + i), .QUEUE_DEPTH(QUEUE_DEPTH)) u_way (
      .clk               (clk),
      .rst               (rst),
      .push_valid        (push_valid),
      .push_way          (push_way),
      .push_head         (push_head),
      .push_mask         (push_mask),
      .nearly_full       (nearly_full[i]),
      .flush             (flush),
      .next_group        (next_group),
      .scan_rotation     (scan_rotation),
      .scan_cycle        (scan_cycle),
      .scan_group        (scan_group[3:0]),
      .scan_turn         (scan_group[4]),
      .sweep_busy        (sweep_busy),
      .vote_in_r         (vote_in_r[i]),
      .inject_flip       (inject_flip[i]),
      .scan_valid        (scan_valid[i]),
      .scan_pg           (scan_pg[i]),
      .scan_layer        (scan_layer[i]),
      .scan_flags        (scan_flags[i]),
      .evt_late          (evt_late[i]),
      .evt_corrected     (evt_corrected[i]),
      .evt_uncorrectable (evt_uncorrectable[i])
    );
  end

endmodule
