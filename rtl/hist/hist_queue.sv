// Vote queue of one way and one input port, held in distributed RAM.
module hist_queue #(
  parameter int HEAD_WIDTH = 10,
  parameter int MASK_WIDTH = 64,
  parameter int DEPTH      = 16,
  parameter int FULL_LEVEL = 13
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     flush,

  input  logic                     push,
  input  logic [HEAD_WIDTH-1:0]    push_head,
  input  logic [MASK_WIDTH-1:0]    push_mask,
  input  logic                     pop,
  output logic [HEAD_WIDTH-1:0]    head,
  output logic [$clog2(DEPTH)-1:0] head_slot,
  output logic                     empty,
  output logic                     nearly_full,

  input  logic [$clog2(DEPTH)-1:0] mask_slot,
  output logic [MASK_WIDTH-1:0]    mask
);

  localparam int PTR_W = $clog2(DEPTH);

  // STORAGE
  // The mask has its own read address, because it is read two cycles after
  // the pop. FULL_LEVEL keeps a popped slot unwritten until then.
  logic [HEAD_WIDTH-1:0] head_mem [DEPTH];
  logic [MASK_WIDTH-1:0] mask_mem [DEPTH];
  logic [PTR_W:0]        write_ptr, read_ptr, fill;

  always_ff @(posedge clk) begin
    if (push) begin
      head_mem[write_ptr[PTR_W-1:0]] <= push_head;
      mask_mem[write_ptr[PTR_W-1:0]] <= push_mask;
    end
  end

  assign head        = head_mem[read_ptr[PTR_W-1:0]];
  assign head_slot   = read_ptr[PTR_W-1:0];
  assign mask        = mask_mem[mask_slot];
  assign fill        = write_ptr - read_ptr;
  assign empty       = write_ptr == read_ptr;
  assign nearly_full = fill >= (PTR_W + 1)'(FULL_LEVEL);

  // POINTERS
  // The pointers carry a wrap bit. Their increments are formed from the
  // registers alone, so that the late pop only selects.
  function automatic logic [PTR_W:0] increment(logic [PTR_W:0] value);
    logic [PTR_W:0] result;
    for (int i = 0; i <= PTR_W; i++) result[i] = value[i] ^ &(value | ~(PTR_W + 1)'((1 << i) - 1));
    return result;
  endfunction

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      write_ptr <= '0;
      read_ptr  <= '0;
    end else if (flush) begin
      write_ptr <= '0;
      read_ptr  <= '0;
    end else begin
      if (push) write_ptr <= increment(write_ptr);
      if (pop)  read_ptr  <= increment(read_ptr);
    end
  end

endmodule
