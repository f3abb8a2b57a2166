module zoom_engine (clk);
  input clk;
endmodule
