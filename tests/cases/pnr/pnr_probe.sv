// Small design on the control pins for tests of the place-and-route gate.

/* verilator lint_off DECLFILENAME */
module pnr_probe #(
  parameter int STAGES = 2  // logic levels between the shift register and the last flip-flop
) (
  input  logic       clk_osc_i,
  input  logic       spi_mosi_i,
  output logic       spi_miso_o,
  output logic [3:0] status_o
);

  logic [3:0] shift;
  logic [STAGES:0] chain;
  logic last;

  tmr_reg #(.WIDTH(4)) u_shift (
    .clk      (clk_osc_i),
    .rst      (3'b000),
    .en       (1'b1),
    .d        ({shift[2:0], spi_mosi_i}),
    .q        (shift),
    .mismatch (spi_miso_o)
  );

  assign chain[0] = shift[3];
  for (genvar i = 0; i < STAGES; i++) begin : g_stage
    pnr_probe_stage u_stage (.a(chain[i]), .b(shift[i % 3]), .y(chain[i + 1]));
  end

  always_ff @(posedge clk_osc_i) last <= chain[STAGES];

  assign status_o = {last, shift[2:0]};

endmodule

// One logic level that synthesis cannot merge with its neighbours.
(* keep_hierarchy *)
module pnr_probe_stage (
  input  logic a,
  input  logic b,
  output logic y
);
  assign y = a ^ b;
endmodule
