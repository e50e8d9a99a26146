`timescale 1ns/1ps
// Round trips of the SECDED code at several widths, with every single flip and many double flips.
module secded_tb;

  localparam int N_WIDTH = 9;
  localparam int WIDTHS [N_WIDTH] = '{1, 4, 11, 12, 21, 26, 57, 96, 120};

  int               errors = 0;
  longint           checked = 0;
  logic [N_WIDTH-1:0] done = '0;

  for (genvar w = 0; w < N_WIDTH; w++) begin : g_width
    localparam int WIDTH = WIDTHS[w];
    localparam int CHECK = secded_pkg::check_bits(WIDTH);
    localparam int CODE  = WIDTH + CHECK;

    logic [WIDTH-1:0] data, decoded;
    logic [CHECK-1:0] check;
    logic [CODE-1:0]  flips;
    logic             corrected, uncorrectable;

    secded_enc #(.WIDTH(WIDTH)) u_enc (.data(data), .check(check));
    secded_dec #(.WIDTH(WIDTH)) u_dec (.code({check, data} ^ flips), .data(decoded),
                                       .corrected(corrected), .uncorrectable(uncorrectable));

    // A double flip must be flagged, and its data is not looked at.
    task automatic judge(input logic want_data, input logic want_corrected, input logic want_uncorrectable);
      #1;
      checked++;
      if ((want_data && decoded !== data) || corrected !== want_corrected || uncorrectable !== want_uncorrectable) begin
        errors++;
        if (errors <= 10)
          $display("ERROR width %0d: data %h flips %h decoded %h corrected %b uncorrectable %b",
                   WIDTH, data, flips, decoded, corrected, uncorrectable);
      end
    endtask

    initial begin
      for (int word = 0; word < 100; word++) begin
        data  = (word == 0) ? '0 : (word == 1) ? '1 : WIDTH'({$urandom, $urandom, $urandom, $urandom});
        flips = '0;
        judge(1'b1, 1'b0, 1'b0);
        for (int a = 0; a < CODE; a++) begin
          flips = CODE'(1) << a;
          judge(1'b1, 1'b1, 1'b0);
          for (int b = a + 1; b < CODE; b++)
            if (CODE < 40 || $urandom_range(0, 7) == 0) begin
              flips = (CODE'(1) << a) | (CODE'(1) << b);
              judge(1'b0, 1'b0, 1'b1);
            end
        end
      end
      $display("width %0d: %0d check bits", WIDTH, CHECK);
      done[w] = 1'b1;
    end
  end

  initial begin
    wait (&done);
    if (errors == 0) $display("secded_tb PASSED, %0d words", checked);
    else $display("secded_tb FAILED, %0d of %0d words", errors, checked);
    $finish;
  end

endmodule
