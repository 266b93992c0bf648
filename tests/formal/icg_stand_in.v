// Clock-gate cell stand-in for the phase proof
// The proof reads only the gate's enable, so the cell passes the clock straight through.
module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA;
  input SE;
  input CLK;
  assign GCLK = CLK;
endmodule
