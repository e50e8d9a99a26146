// One spy channel: a ring of entries of WORDS coded 72-bit words, written in capture order.
module spy_ring #(
  parameter int WORDS = 1,
  parameter int DEPTH = 512
) (
  input  logic                        clk,
  input  logic                        rst,

  input  logic                        enable,
  input  logic                        we,
  input  logic [WORDS-1:0][71:0]      wcode,
  input  logic [1:0]                  inject,      // pulses: flip one or two bits on the next entry

  input  logic                        rd_en,
  input  logic [$clog2(DEPTH)-1:0]    rd_entry,
  output logic [WORDS-1:0][71:0]      rd_code,     // one cycle after rd_en
  output logic                        collision,   // rd_entry is the entry written in this cycle

  output logic [$clog2(DEPTH)-1:0]    pointer,     // next entry to be written
  output logic                        wrapped
);

  localparam int AW = $clog2(DEPTH);

  logic       write;
  logic [1:0] inject_pending;

  assign write     = enable && we && !rst;
  assign collision = rd_en && write && rd_entry == pointer;

  // ENTRY MEMORY
  // Read-during-write of one entry is left undefined in the RAM, so no bypass logic is built.
  // The read path replaces such a read by the entry being written.
  logic [WORDS-1:0][71:0] stored;

  for (genvar w = 0; w < WORDS; w++) begin : g_inject
    assign stored[w] = wcode[w] ^ {70'd0, inject_pending[1], |inject_pending};
  end

  (* no_rw_check *) logic [WORDS*72-1:0] mem [DEPTH];

  initial for (int i = 0; i < DEPTH; i++) mem[i] = '0;

  always_ff @(posedge clk) begin
    if (write) mem[pointer] <= stored;
    if (rd_en) rd_code <= mem[rd_entry];
  end

  // WRITE POINTER
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      pointer        <= '0;
      wrapped        <= 1'b0;
      inject_pending <= '0;
    end else begin
      if (write) begin
        pointer <= pointer + AW'(1);
        if (pointer == '1) wrapped <= 1'b1;
      end
      inject_pending <= (write ? 2'b00 : inject_pending) | inject;
    end

endmodule
