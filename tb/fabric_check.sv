module fabric_check (
  input  logic         fab_clk,
  input  logic         enable,
  output logic [255:0] fab_in,
  input  logic [255:0] fab_out,
  output int           checked
);

  logic [255:0] before_last;
  int           driven;

  initial begin
    fab_in = '0;
    before_last = '0;
    driven = 0;
    checked = 0;
  end

  // The word on fab_in at negedge k was sampled at the rising edge just passed,
  // so fab_out now shows the word that was driven two negedges ago.
  always @(negedge fab_clk) begin
    if (enable) begin
      if (driven >= 2) begin
        checked++;
        if (fab_out !== before_last) begin
          $display("BENCH FAIL %t: fab_out %h, expected %h", $realtime, fab_out, before_last);
          $error("fabric output differs from the input two edges earlier");
        end
      end
      before_last = fab_in;
      for (int part = 0; part < 8; part++)
        fab_in[32 * part +: 32] = $urandom;
      driven++;
    end else begin
      driven = 0;
    end
  end

endmodule
