module case_top (clk, in, out, spare);
  input clk;
  input in;
  output out;
  output spare;
  wire clk_engines;
  wire captured;
  wire middle;
  BUFx4_ASAP7_75t_R clock_buffer (.A(clk), .Y(clk_engines));
  DFFHQNx1_ASAP7_75t_R capture (.CLK(clk_engines), .D(in), .QN(captured));
  INVx1_ASAP7_75t_R spare_driver (.A(captured), .Y(spare));
  TAPCELL_ASAP7_75t_R tap ();
  case_engine u_engine0 (.clk(clk_engines), .d(captured), .q(middle));
  case_engine u_engine1 (.clk(clk_engines), .d(middle), .q(out));
endmodule
