module fecd_syndrome
  import fecd_gf_pkg::*;
#(
  parameter int TAG_WIDTH = 16
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_enable,
  input  logic                  start,
  input  logic [TAG_WIDTH-1:0]  start_tag,
  input  logic [63:0]           virtual_word,
  input  logic [63:0]           real_word,
  output logic                  syndrome_valid,
  output logic                  clean,
  output logic [15:0][7:0]      syndrome,
  output logic [TAG_WIDTH-1:0]  tag
);

  logic       collecting;
  logic [3:0] column;
  logic       stage_clk;

  // column count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      collecting <= 1'b0;
      column <= '0;
      syndrome_valid <= 1'b0;
    end else begin
      syndrome_valid <= collecting && column == 4'd14;
      if (start) begin
        collecting <= 1'b1;
        column <= 4'd1;
      end else if (collecting) begin
        collecting <= column != 4'd14;
        column <= column + 4'd1;
      end
    end
  end

  fecd_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (start || collecting),
    .test_enable (test_enable),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    if (start) begin
      tag <= start_tag;
    end
  end

  // horner step by columns
  for (genvar i = 0; i < 16; i++) begin : g_syndrome
    localparam logic [7:0] COLUMN_STEP = gf_power(8 * i);

    logic [16:0][7:0] term;
    logic [7:0]       sum;

    assign term[16] = start ? 8'd0 : gf_multiply(syndrome[i], COLUMN_STEP);

    for (genvar k = 0; k < 8; k++) begin : g_symbol
      localparam logic [7:0] VIRTUAL_WEIGHT = gf_power(i * (127 - k));
      localparam logic [7:0] REAL_WEIGHT = gf_power(i * (7 - k));

      assign term[2 * k] = gf_multiply(virtual_word[8 * k +: 8], VIRTUAL_WEIGHT);
      assign term[2 * k + 1] = gf_multiply(real_word[8 * k +: 8], REAL_WEIGHT);
    end

    always_comb begin
      sum = '0;
      for (int n = 0; n < 17; n++) begin
        sum = sum ^ term[n];
      end
    end

    always_ff @(posedge stage_clk) begin
      syndrome[i] <= sum;
    end
  end

  assign clean = !(|syndrome);

endmodule
