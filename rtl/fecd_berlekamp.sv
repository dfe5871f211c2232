module fecd_berlekamp
  import fecd_gf_pkg::*;
#(
  parameter int TAG_WIDTH = 16
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_enable,
  input  logic                  load,
  input  logic [15:0][7:0]      syndrome,
  input  logic [TAG_WIDTH-1:0]  load_tag,
  output logic                  done,
  output logic [8:0][7:0]       locator,
  output logic [7:0][7:0]       evaluator,
  output logic [4:0]            length,
  output logic [TAG_WIDTH-1:0]  tag
);

  localparam int ELEMENTS = 25;

  logic       busy;
  logic [3:0] iteration;
  logic       stage_clk;

  logic [ELEMENTS-1:0][7:0] delta;
  logic [ELEMENTS-1:0][7:0] delta_above;
  logic [ELEMENTS-1:0][7:0] delta_next;
  logic [ELEMENTS-1:0][7:0] theta;
  logic [7:0]               gamma;
  logic [5:0]               balance;
  logic [5:0]               balance_next;
  logic                     swap;

  // iteration count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      iteration <= '0;
    end else if (load) begin
      busy <= 1'b1;
      iteration <= '0;
    end else if (busy) begin
      busy <= !done;
      iteration <= iteration + 4'd1;
    end
  end

  assign done = busy && iteration == 4'd15;

  // the last iteration goes straight to the search stage, so this stage is free for the next load
  fecd_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (load || (busy && !done)),
    .test_enable (test_enable),
    .gated_clk   (stage_clk)
  );

  // discrepancy taken over
  assign delta_above = {8'd0, delta[ELEMENTS-1:1]};
  assign swap = |delta[0] && !balance[5];
  assign balance_next = swap ? ~balance : balance + 6'd1;

  // processing elements
  for (genvar i = 0; i < ELEMENTS; i++) begin : g_element
    localparam logic [7:0] START_VALUE = i == ELEMENTS - 1 ? 8'd1 : 8'd0;

    logic [7:0] start_value;

    if (i < 16) begin : g_syndrome
      assign start_value = syndrome[i];
    end else begin : g_constant
      assign start_value = START_VALUE;
    end

    assign delta_next[i] = gf_multiply(gamma, delta_above[i]) ^ gf_multiply(delta[0], theta[i]);

    always_ff @(posedge stage_clk) begin
      if (load) begin
        delta[i] <= start_value;
        theta[i] <= start_value;
      end else begin
        delta[i] <= delta_next[i];
        if (swap) begin
          theta[i] <= delta_above[i];
        end
      end
    end
  end

  always_ff @(posedge stage_clk) begin
    if (load) begin
      gamma <= 8'd1;
      balance <= '0;
      tag <= load_tag;
    end else begin
      balance <= balance_next;
      if (swap) begin
        gamma <= delta[0];
      end
    end
  end

  // outputs of the last iteration
  assign evaluator = delta_next[7:0];
  assign locator = delta_next[16:8];

  // balance is the iteration count less twice the register length, in two's complement
  assign length = 5'((6'd16 - balance_next) >> 1);

endmodule
