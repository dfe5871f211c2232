module fecd_error_value
  import fecd_gf_pkg::*;
(
  input  logic             clk,
  input  logic [15:0]      root,
  input  logic [15:0][7:0] evaluator_value,
  input  logic [15:0][7:0] odd_value,
  output logic [63:0]      virtual_mask,
  output logic [63:0]      real_mask
);

  logic [15:0][7:0] error_value;

  // forney division, zero where there is no root
  for (genvar p = 0; p < 16; p++) begin : g_position
    logic [7:0] quotient;

    assign quotient = tower_multiply(evaluator_value[p], tower_inverse(odd_value[p]));
    assign error_value[p] = root[p] ? linear_map(FROM_TOWER, quotient) : 8'd0;
  end

  always_ff @(posedge clk) begin
    virtual_mask <= error_value[7:0];
    real_mask <= error_value[15:8];
  end

endmodule
