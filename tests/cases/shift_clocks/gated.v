// Selftest netlist of scripts/shift_clocks.tcl: one clock gate whose SE is scan_en, a plain flop
// and a scan flop behind it, and a scan flop on the free clock.
module gated (clk, en, scan_en, d, si, q_plain, q_gated, q_free);
  input clk, en, scan_en, d, si;
  output q_plain, q_gated, q_free;
  wire gclk;
  ICGx1_ASAP7_75t_L u_icg (.CLK(clk), .ENA(en), .SE(scan_en), .GCLK(gclk));
  DFFHQNx1_ASAP7_75t_L u_plain (.CLK(gclk), .D(d), .QN(q_plain));
  SDFHx1_ASAP7_75t_L u_gated (.CLK(gclk), .D(d), .SE(scan_en), .SI(si), .QN(q_gated));
  SDFHx1_ASAP7_75t_L u_free (.CLK(clk), .D(d), .SE(scan_en), .SI(q_gated), .QN(q_free));
endmodule
