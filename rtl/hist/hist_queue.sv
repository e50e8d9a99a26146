// Vote queue of one bank and one vote port, held in distributed RAM.
module hist_queue #(
  parameter int HEAD_WIDTH = 8,
  parameter int MASK_WIDTH = 64,
  parameter int DEPTH      = 16
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     flush,

  input  logic                     push,
  input  logic [HEAD_WIDTH-1:0]    push_head,
  input  logic [MASK_WIDTH-1:0]    push_mask,
  output logic                     full,
  input  logic                     pop,
  output logic [HEAD_WIDTH-1:0]    head,
  output logic [HEAD_WIDTH-1:0]    second,      // the entry behind the head
  output logic [$clog2(DEPTH)-1:0] head_slot,
  output logic [$clog2(DEPTH)-1:0] second_slot,
  output logic                     empty,
  output logic                     single,      // exactly one entry

  input  logic [$clog2(DEPTH)-1:0] mask_slot,
  output logic [MASK_WIDTH-1:0]    mask
);

  localparam int PTR_W = $clog2(DEPTH);

  // POINTERS
  // The increments are formed from the registers alone, and the fill is
  // found by equality, so no carry chain is needed. The read pointer of the
  // entry behind the head is a register of its own, to keep the increment
  // off the path to the choice.
  function automatic logic [PTR_W:0] increment(logic [PTR_W:0] value);
    logic [PTR_W:0] result;
    for (int i = 0; i <= PTR_W; i++) result[i] = value[i] ^ &(value | ~(PTR_W + 1)'((1 << i) - 1));
    return result;
  endfunction

  logic [PTR_W:0] write_ptr, read_ptr, write_next, read_next;

  assign write_next  = increment(write_ptr);
  assign empty       = write_ptr == read_ptr;
  assign single      = write_ptr == read_next;
  assign full        = write_next == {!read_ptr[PTR_W], read_ptr[PTR_W-1:0]};
  assign head_slot   = read_ptr[PTR_W-1:0];
  assign second_slot = read_next[PTR_W-1:0];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      read_next <= (PTR_W + 1)'(1);
    end else if (flush) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      read_next <= (PTR_W + 1)'(1);
    end else begin
      if (push && !full) write_ptr <= write_next;
      if (pop) begin
        read_ptr  <= read_next;
        read_next <= increment(read_next);
      end
    end
  end

  // STORAGE
  // The head memory has a second copy for the entry behind the head. The
  // mask is read two cycles after the pop, so a queue takes at most
  // DEPTH - 1 entries and the slot popped in cycle c is not written before
  // the end of c + 2.
  logic [HEAD_WIDTH-1:0] head_mem [DEPTH];
  logic [HEAD_WIDTH-1:0] second_mem [DEPTH];
  logic [MASK_WIDTH-1:0] mask_mem [DEPTH];

  always_ff @(posedge clk) begin
    if (push && !full) begin
      head_mem[write_ptr[PTR_W-1:0]]   <= push_head;
      second_mem[write_ptr[PTR_W-1:0]] <= push_head;
      mask_mem[write_ptr[PTR_W-1:0]]   <= push_mask;
    end
  end

  assign head   = head_mem[read_ptr[PTR_W-1:0]];
  assign second = second_mem[read_next[PTR_W-1:0]];
  assign mask   = mask_mem[mask_slot];

endmodule
