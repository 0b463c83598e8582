module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);
endmodule

module INVx1_ASAP7_75t_R (
  input  logic A,
  output logic Y
);
endmodule

module AO22x1_ASAP7_75t_R (
  input  logic A1,
  input  logic A2,
  input  logic B1,
  input  logic B2,
  output logic Y
);
endmodule

module AND2x2_ASAP7_75t_R (
  input  logic A,
  input  logic B,
  output logic Y
);
endmodule

module AO21x1_ASAP7_75t_R (
  input  logic A1,
  input  logic A2,
  input  logic B,
  output logic Y
);
endmodule

module OR3x1_ASAP7_75t_R (
  input  logic A,
  input  logic B,
  input  logic C,
  output logic Y
);
endmodule
