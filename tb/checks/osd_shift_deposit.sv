`timescale 1ns/1ps

module osd_shift_deposit;

  int deposits = 0;

  // What a shift can leave in the ingress word and the reset stages: a write of all ones to
  // detector 20 (bank 0, word 5) that starts in the cycle in which scan_en falls
  always @(negedge osd_top_tb.scan_en) begin
    osd_top_tb.dut.u_ingress.d2f_valid = 1'b1;
    osd_top_tb.dut.u_ingress.word_bank = 2'd0;
    osd_top_tb.dut.u_ingress.word_address = 11'd5;
    osd_top_tb.dut.u_ingress.word = '1;
    osd_top_tb.dut.u_reset_pipe.stage = '1;
    deposits++;
    $display("deposit %0d in cycle %0d: d2f_valid 1, bank 0, word 5, all ones, reset stages 1, rst_n %0d",
             deposits, osd_top_tb.cycle + 1, osd_top_tb.rst_n);
  end

endmodule

bind osd_top_tb osd_shift_deposit u_deposit ();
