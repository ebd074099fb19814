// the integrated clock gate, whose Liberty function is a state table that read_liberty skips
module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);
  output GCLK;
  input GATE, CLK, SCE;
  reg enable;

  always @*
    if (!CLK)
      enable = GATE | SCE;

  assign GCLK = CLK & enable;
endmodule

module sg13g2_lgcp_1 (GCLK, GATE, CLK);
  output GCLK;
  input GATE, CLK;
  reg enable;

  always @*
    if (!CLK)
      enable = GATE;

  assign GCLK = CLK & enable;
endmodule

// bond pads are metal only
module bondpad_70x70 (pad);
  input pad;
endmodule

// pads as plain wires, with the signal pad's direction, since Verilator refuses an inout pad on an input port
module sg13g2_IOPadIn (iovdd, iovss, vdd, vss, pad, p2c);
  inout iovdd, iovss, vdd, vss;
  input pad;
  output p2c;

  assign p2c = pad;
endmodule

module sg13g2_IOPadOut4mA (iovdd, iovss, vdd, vss, pad, c2p);
  inout iovdd, iovss, vdd, vss;
  output pad;
  input c2p;

  assign pad = c2p;
endmodule

module sg13g2_IOPadOut16mA (iovdd, iovss, vdd, vss, pad, c2p);
  inout iovdd, iovss, vdd, vss;
  output pad;
  input c2p;

  assign pad = c2p;
endmodule

module sg13g2_IOPadOut30mA (iovdd, iovss, vdd, vss, pad, c2p);
  inout iovdd, iovss, vdd, vss;
  output pad;
  input c2p;

  assign pad = c2p;
endmodule

module sg13g2_IOPadVdd (iovdd, iovss, vdd, vss);
  inout iovdd, iovss, vdd, vss;
endmodule

module sg13g2_IOPadVss (iovdd, iovss, vdd, vss);
  inout iovdd, iovss, vdd, vss;
endmodule

module sg13g2_IOPadIOVdd (iovdd, iovss, vdd, vss);
  inout iovdd, iovss, vdd, vss;
endmodule

module sg13g2_IOPadIOVss (iovdd, iovss, vdd, vss);
  inout iovdd, iovss, vdd, vss;
endmodule

module sg13g2_Corner (iovdd, iovss, vdd, vss);
  inout iovdd, iovss, vdd, vss;
endmodule

module sg13g2_Filler200 (iovdd, iovss, vdd, vss);
  inout iovdd, iovss, vdd, vss;
endmodule

module sg13g2_Filler400 (iovdd, iovss, vdd, vss);
  inout iovdd, iovss, vdd, vss;
endmodule

module sg13g2_Filler1000 (iovdd, iovss, vdd, vss);
  inout iovdd, iovss, vdd, vss;
endmodule

module sg13g2_Filler2000 (iovdd, iovss, vdd, vss);
  inout iovdd, iovss, vdd, vss;
endmodule

module sg13g2_Filler4000 (iovdd, iovss, vdd, vss);
  inout iovdd, iovss, vdd, vss;
endmodule

module sg13g2_Filler10000 (iovdd, iovss, vdd, vss);
  inout iovdd, iovss, vdd, vss;
endmodule
