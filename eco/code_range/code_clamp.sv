// the -64 detector that the code-range ECO adds beside each code register;
// INVERTED is set where the kit's flops drive only QN
module code_clamp_lane #(
  parameter bit INVERTED = 0
) (
  input  logic       down_q,
  input  logic       up_q,
  input  logic [2:0] step_q,
  input  logic       reset,
  output logic       enable,
  output logic [2:0] step_down
);

  logic down;
  logic up;
  logic [2:0] step;

  assign down = down_q ^ INVERTED;
  assign up = up_q ^ INVERTED;
  assign step = step_q ^ {3{INVERTED}};

  // a result of -64 comes from a step down, or from a code already at -64
  // that no step moves
  assign enable = !reset && (down || !up || step == 3'd0);
  assign step_down = (down && !reset) ? step : 3'd0;

endmodule

module code_clamp #(
  parameter bit INVERTED = 0
) (
  input  logic [6:0] code_q,
  input  logic       enable,
  input  logic [2:0] step_down,
  output logic       minus_64
);

  logic [6:0] code;

  assign code = code_q ^ {7{INVERTED}};

  // codes -64 to -57 reach -64 when stepped down by at least their offset
  assign minus_64 = enable && code[6:3] == 4'b1000 && code[2:0] <= step_down;

endmodule
