// Upset in one cell of a plain and of a voted distributed RAM, written through the fault hook.
module tb_ram_lut;

  localparam int WIDTH = 149;
  localparam int DEPTH = 16;

  // CLOCK
  // Time is in ps. Address a is written at the edge at 10000 (a + 1), so +fault_ps=10000 a + 5000
  // places the upset in the write of address a.
  logic clk = 1'b1;

  always #5000 clk = ~clk;

  // RAMS UNDER TEST
  logic             we = 1'b0;
  logic [3:0]       waddr = '0;
  logic [WIDTH-1:0] wdata = '0;
  logic [3:0]       raddr = '0;
  logic [WIDTH-1:0] plain_rdata;
  logic [WIDTH-1:0] tmr_rdata;

  ram_lut #(.WIDTH(WIDTH), .DEPTH(DEPTH)) u_plain (
    .clk, .we, .waddr, .wdata, .raddr, .rdata(plain_rdata)
  );

  ram_lut_tmr #(.WIDTH(WIDTH), .DEPTH(DEPTH)) u_tmr (
    .clk, .we, .waddr, .wdata, .raddr, .rdata(tmr_rdata)
  );

  logic [3:0]            apart;   // copies 0 to 2, plain
  logic [2:0][WIDTH-1:0] copy_rdata;

  assign apart = {u_plain.fault_apart, u_tmr.g_copy[2].u_ram.fault_apart,
                  u_tmr.g_copy[1].u_ram.fault_apart, u_tmr.g_copy[0].u_ram.fault_apart};
  assign copy_rdata = {u_tmr.g_copy[2].u_ram.rdata, u_tmr.g_copy[1].u_ram.rdata, u_tmr.g_copy[0].u_ram.rdata};

  // REFERENCE
  logic [WIDTH-1:0] expect_word [DEPTH];
  int               errors = 0;

  function automatic logic [WIDTH-1:0] random_word();
    logic [WIDTH-1:0] word;

    for (int i = 0; i < WIDTH; i += 32) word[i +: 32] = $urandom();
    return word;
  endfunction

  task automatic write(input int address, input logic [WIDTH-1:0] word);
    @(negedge clk);
    we    = 1'b1;
    waddr = 4'(address);
    wdata = word;
    expect_word[address] = word;
  endtask

  task automatic stop_write();
    @(negedge clk);
    we = 1'b0;
  endtask

  // Every address of both RAMs, with the upset word of the target expected at its bit.
  task automatic read_all(input string step, input int target, input int upset_address, input int upset_bit);
    for (int a = 0; a < DEPTH; a++) begin
      logic [WIDTH-1:0] flip;

      raddr = 4'(a);
      #1;
      flip = a == upset_address ? WIDTH'(1) << upset_bit : '0;
      if (tmr_rdata !== expect_word[a]) begin
        $display("FAIL %s: voted read of word %0d is %h, written %h", step, a, tmr_rdata, expect_word[a]);
        errors++;
      end
      if (plain_rdata !== (target == 3 ? expect_word[a] ^ flip : expect_word[a])) begin
        $display("FAIL %s: plain read of word %0d is %h, written %h", step, a, plain_rdata, expect_word[a]);
        errors++;
      end
      for (int k = 0; k < 3; k++)
        if (copy_rdata[k] !== (target == k ? expect_word[a] ^ flip : expect_word[a])) begin
          $display("FAIL %s: copy %0d of word %0d is %h, written %h", step, k, a, copy_rdata[k], expect_word[a]);
          errors++;
        end
    end
  endtask

  // TEST
  initial begin
    string  fault_reg;
    int     fault_bit;
    longint fault_ps;
    int     target;
    int     upset_address;

    if (!($value$plusargs("fault_reg=%s", fault_reg) && $value$plusargs("fault_bit=%d", fault_bit) &&
          $value$plusargs("fault_ps=%d", fault_ps)))
      $fatal(1, "FAIL +fault_reg, +fault_bit and +fault_ps are required");
    target = -1;
    for (int k = 0; k < 3; k++)
      if (fault_reg == $sformatf("tb_ram_lut.u_tmr.g_copy[%0d].u_ram", k)) target = k;
    if (fault_reg == "tb_ram_lut.u_plain") target = 3;
    if (target < 0) $fatal(1, "FAIL %s is not a RAM of the testbench", fault_reg);
    upset_address = int'((fault_ps - 1) / 10000);
    if (fault_ps < 1 || upset_address >= DEPTH) $fatal(1, "FAIL the upset at %0d ps falls outside the writes", fault_ps);

    // one word per address, one of them upset
    for (int a = 0; a < DEPTH; a++) write(a, random_word());
    stop_write();
    if (apart != 4'(1 << target)) begin
      $display("FAIL upset flags %b after the writes, expected one at %0d", apart, target);
      errors++;
    end
    read_all("after the upset", target, upset_address, fault_bit);

    // the upset word written again
    write(upset_address, random_word());
    stop_write();
    if (apart != '0) begin
      $display("FAIL upset flags %b after the word was written again", apart);
      errors++;
    end
    read_all("after the rewrite", -1, -1, 0);

    if (errors != 0) $fatal(1, "FAIL %s bit %0d of word %0d: %0d errors", fault_reg, fault_bit, upset_address, errors);
    if (target == 3) $display("PASS %s bit %0d of word %0d: plain read flipped", fault_reg, fault_bit, upset_address);
    else             $display("PASS %s bit %0d of word %0d: voted read masked", fault_reg, fault_bit, upset_address);
    $finish;
  end

endmodule
