module tap_adapt_update #(
  parameter int NUM_LANES = 8,
  localparam int BANKS = 16 / NUM_LANES,
  localparam int BANK_WIDTH = (BANKS > 2) ? 2 : 1
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic [NUM_LANES-1:0][31:0] sum_i,
  input  logic [NUM_LANES-1:0][31:0] sum_q,
  input  logic                       last_c3,
  input  logic                       last_c4,
  input  logic                       last_c5,
  input  logic                       last_c6,
  input  logic [BANK_WIDTH-1:0]      bank_c6,
  input  logic [2:0]                 step,
  input  logic [27:0]                deadband,
  input  logic [3:0]                 dither_shift,
  input  logic                       dither_en,
  input  logic                       test_enable,
  output logic [15:0][6:0]           code_i,
  output logic [15:0][6:0]           code_q
);

  localparam int COMPONENTS = 2 * NUM_LANES;

  logic [15:0] lfsr_q;
  logic [COMPONENTS-1:0][31:0] gradient;
  logic [COMPONENTS-1:0] move_down_q;
  logic [COMPONENTS-1:0] move_up_q;

  function automatic logic [6:0] stepped(input logic signed [6:0] code, input logic down, input logic up, input logic [2:0] amount);
    logic signed [7:0] distance;
    logic signed [7:0] total;
    distance = '0;
    if (down) begin
      distance = -{5'b0, amount};
    end else if (up) begin
      distance = {5'b0, amount};
    end
    total = 8'(code) + distance;
    if (total[7] != total[6]) begin
      return {total[7], {6{!total[7]}}};
    end
    return total[6:0];
  endfunction

  // dither lfsr, advanced in the cycle after the thresholds took it
  always_ff @(posedge clk) begin
    if (rst) begin
      lfsr_q <= 16'hace1;
    end else if (last_c5) begin
      lfsr_q <= {lfsr_q[14:0], lfsr_q[15] ^ lfsr_q[13] ^ lfsr_q[12] ^ lfsr_q[10]};
    end
  end

  // components c = 2l (i) and 2l + 1 (q)
  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : gen_lane
    assign gradient[2 * lane] = sum_i[lane];
    assign gradient[2 * lane + 1] = sum_q[lane];
  end

  for (genvar component = 0; component < COMPONENTS; component++) begin : gen_component
    logic [15:0] rotation;
    logic [15:0] dither;
    logic [30:0] dither_scaled_q;
    logic [31:0] threshold_q;
    logic signed [32:0] gradient_wide;
    logic signed [32:0] threshold_wide;

    // c4 dither scaling
    assign rotation = 16'({lfsr_q, lfsr_q} >> (16 - component % 16));
    assign dither = dither_en ? rotation : '0;

    always_ff @(posedge clk) begin
      if (last_c3) begin
        dither_scaled_q <= 31'(dither) << dither_shift;
      end
    end

    // c5 threshold
    always_ff @(posedge clk) begin
      if (last_c4) begin
        threshold_q <= 32'(deadband) + 32'(dither_scaled_q);
      end
    end

    // c6 compare, g < -t taken as ~g >= t to keep the negation out of the path
    assign gradient_wide = {gradient[component][31], gradient[component]};
    assign threshold_wide = {1'b0, threshold_q};

    always_ff @(posedge clk) begin
      if (last_c5) begin
        move_down_q[component] <= gradient_wide > threshold_wide;
        move_up_q[component] <= ~gradient_wide >= threshold_wide;
      end
    end
  end

  // c7 step
  // the codes reset synchronously, so each bank's gate opens for the reset too
  logic [BANKS-1:0] code_load;
  logic [BANKS-1:0] code_clk;

  for (genvar bank = 0; bank < BANKS; bank++) begin : gen_code_gate
    assign code_load[bank] = last_c6 && bank_c6 == BANK_WIDTH'(bank);

    clock_gate u_code_gate (
      .clk        (clk),
      .enable     (rst || code_load[bank]),
      .test_enable(test_enable),
      .gated_clk  (code_clk[bank])
    );
  end

  for (genvar tap = 0; tap < 16; tap++) begin : gen_tap
    localparam int LANE = tap % NUM_LANES;
    localparam int BANK = tap / NUM_LANES;

    always_ff @(posedge code_clk[BANK]) begin
      if (rst) begin
        code_i[tap] <= '0;
        code_q[tap] <= '0;
      end else if (code_load[BANK]) begin
        code_i[tap] <= stepped(code_i[tap], move_down_q[2 * LANE], move_up_q[2 * LANE], step);
        code_q[tap] <= stepped(code_q[tap], move_down_q[2 * LANE + 1], move_up_q[2 * LANE + 1], step);
      end
    end
  end

endmodule
